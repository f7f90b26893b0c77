# ============================================================================
# checks.mk : scan flush and four-state reset simulation
# ============================================================================

PYTHON        ?= python3
CHECKS_DIR    ?= $(BUILD)/checks
CHECK_THREADS ?= 3
ASAP7_DIR     ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
MODEL_FILES   := $(sort $(wildcard models/*.sv))

# ----------------------------------------------------------------------------
# Scan flush
# ----------------------------------------------------------------------------
# SCAN_FROM=eco reads the netlist that the flow writes from the routed and
# repaired database. SCAN_FROM=place writes one from each placed database
# first.
# SCAN_NETLIST_<level> names any other netlist of one level.
SCAN_FROM ?= eco

scan_chains_iotlb_slice       := 4
scan_chains_context_partition := 4
scan_chains_edasich_iommu     := 25
scan_clocks_iotlb_slice       := --clock core_clk=0-3
scan_clocks_context_partition := --clock core_clk=0-3
scan_clocks_edasich_iommu     := --clock core_clk=0-3,5-24 --clock fabric_clk=4 --fabric-clock

# The top is flushed with its partitions' netlists linked in, so that each of
# its 25 scan pins reaches its chain through both levels.
scan_levels_iotlb_slice       := iotlb_slice
scan_levels_context_partition := context_partition
scan_levels_edasich_iommu     := edasich_iommu context_partition iotlb_slice

scan_netlist = $(or $(SCAN_NETLIST_$(1)),$(if $(filter place,$(SCAN_FROM)),$(CHECKS_DIR)/netlist/$(1).place.v,$(BUILD)/$(1)/$(SCAN_FROM).v))

scan_write_netlist = test -f $(BUILD)/$(1)/place.odb || { echo "scan-flush: FAIL: no $(BUILD)/$(1)/place.odb"; exit 1; }; \
  mkdir -p $(CHECKS_DIR)/netlist; \
  ODB=$(BUILD)/$(1)/place.odb NETLIST=$(call scan_netlist,$(1)) $(OPENROAD) -exit -no_init scripts/scan_netlist.tcl \
    > $(CHECKS_DIR)/netlist/$(1).log 2>&1 || { tail -5 $(CHECKS_DIR)/netlist/$(1).log; exit 1; };

scan_flush = ( $(if $(filter place,$(SCAN_FROM)),$(foreach level,$(scan_levels_$(1)),$(if $(SCAN_NETLIST_$(level)),,$(call scan_write_netlist,$(level))))) \
  $(PYTHON) scripts/scan_flush.py --level $(1) --top $(1) \
  $(foreach level,$(scan_levels_$(1)),--netlist $(call scan_netlist,$(level))) \
  --chains $(scan_chains_$(1)) $(scan_clocks_$(1)) --kit $(ASAP7_DIR) \
  $(addprefix --model ,$(MODEL_FILES)) --threads $(CHECK_THREADS) --work $(CHECKS_DIR)/scan/$(1) )

.PHONY: $(addprefix scan-flush-,$(LEVELS))
$(addprefix scan-flush-,$(LEVELS)): scan-flush-%:
	@$(call scan_flush,$*)

# Every level runs, and the target fails afterwards if any level failed.
.PHONY: scan-flush
scan-flush:
	@failed=""; \
	$(foreach level,$(LEVELS),$(call scan_flush,$(level)) || failed="$$failed $(level)";) \
	if [ -n "$$failed" ]; then echo "scan-flush failed:$$failed"; exit 1; fi

# Each case in tests/cases/scan_bad_*.v names the error that it must raise.
# A missing netlist must fail too.
.PHONY: scan-flush-bad
scan-flush-bad:
	@mkdir -p $(CHECKS_DIR)/scan
	@for case in tests/cases/scan_bad_*.v; do \
	  name=$$(basename $$case .v); \
	  expect=$$(sed -n 's|^// expect: ||p' $$case); \
	  flags="--chains 2 --clock core_clk=0-1"; \
	  if grep -q fabric_clk $$case; then flags="$$flags --fabric-clock"; fi; \
	  log=$(CHECKS_DIR)/scan/$$name.log; \
	  if $(PYTHON) scripts/scan_flush.py --level $$name --top scan_case --netlist $$case $$flags \
	       --kit $(ASAP7_DIR) --threads $(CHECK_THREADS) --work $(CHECKS_DIR)/scan/$$name > $$log 2>&1; then \
	    echo "scan-flush-bad: $$name passed but must fail"; exit 1; \
	  fi; \
	  if ! grep -qF "$$expect" $$log; then \
	    echo "scan-flush-bad: $$name failed without \"$$expect\""; cat $$log; exit 1; \
	  fi; \
	  echo "scan-flush-bad: $$name fails as it must ($$expect)"; \
	done
	@log=$(CHECKS_DIR)/scan/scan_missing.log; \
	if $(PYTHON) scripts/scan_flush.py --level scan_missing --top scan_case --netlist tests/cases/no_such_netlist.v \
	     --chains 2 --kit $(ASAP7_DIR) --work $(CHECKS_DIR)/scan/scan_missing > $$log 2>&1; then \
	  echo "scan-flush-bad: a missing netlist passed"; exit 1; \
	fi; \
	grep -qF "FAIL: missing input" $$log || { echo "scan-flush-bad: a missing netlist failed for another reason"; cat $$log; exit 1; }; \
	echo "scan-flush-bad: scan_missing fails as it must (missing input)"

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------
FOUR_STATE_RTL := $(RTL_DIR)/edasich_pkg.sv $(sort $(filter-out $(RTL_DIR)/edasich_pkg.sv,$(wildcard $(RTL_DIR)/*.sv)))

four_state = $(PYTHON) scripts/four_state.py --top edasich_iommu $(addprefix --rtl ,$(FOUR_STATE_RTL)) \
  $(addprefix --model ,$(MODEL_FILES)) --package $(RTL_DIR)/edasich_pkg.sv --bench tb/four_state_tb.sv

.PHONY: four-state
four-state:
	@$(four_state) --work $(CHECKS_DIR)/four_state

# Without a core reset every core flop starts unknown, so the run must report
# unknown control outputs. A missing bench must fail too.
.PHONY: four-state-bad
four-state-bad:
	@mkdir -p $(CHECKS_DIR)
	@log=$(CHECKS_DIR)/four_state_no_reset.log; \
	if $(four_state) --plusarg skip_core_reset --work $(CHECKS_DIR)/four_state_no_reset > $$log 2>&1; then \
	  echo "four-state-bad: a run without core reset passed"; exit 1; \
	fi; \
	grep -q "four-state: unknown dev0_req_ready" $$log || \
	  { echo "four-state-bad: the run without core reset failed for another reason"; cat $$log; exit 1; }; \
	echo "four-state-bad: the run without core reset fails as it must"; \
	grep "four-state: unknown" $$log | head -3
	@log=$(CHECKS_DIR)/four_state_missing.log; \
	if $(PYTHON) scripts/four_state.py --rtl $(RTL_DIR)/edasich_pkg.sv --bench tb/no_such_bench.sv \
	     --work $(CHECKS_DIR)/four_state_missing > $$log 2>&1; then \
	  echo "four-state-bad: a missing bench passed"; exit 1; \
	fi; \
	grep -qF "FAIL: missing input" $$log || { echo "four-state-bad: a missing bench failed for another reason"; cat $$log; exit 1; }; \
	echo "four-state-bad: a missing bench fails as it must"
