# ============================================================================
# signoff.mk : sign-off runs of every level
# ============================================================================

SIGNOFF         ?= signoff
STA             ?= sta
SIGNOFF_CORES   ?= 3
FUNCTION_CHECKS ?= lock,design,bench

# The top's mutants are drawn from every module, the partitions' included,
# and one level's draw takes about 18 minutes, so CI runs them at the top only.
# Coverage of the whole RTL, read at the top, runs in CI since the RTL freeze.
FUNCTION_CHECKS_edasich_iommu ?= lock,design,bench,mutants,coverage

# CI places the context partition only, so the other levels are judged on
# their synthesized netlists
EARLY_iotlb_slice       ?= build/iotlb_slice/synth.v
EARLY_context_partition ?= build/context_partition/gplace.odb
EARLY_edasich_iommu     ?= build/edasich_iommu/synth.v

# signoff exits 0 for PASS, OPEN and PARTIAL, 1 for FAIL and 2 for ERROR.
# Every level is run, and the target fails afterwards if any level failed.
# A whole run signs a level off only with the verdict PASS, so the whole runs
# are judged by the verdict in their report and not by the exit status.

# ----------------------------------------------------------------------------
# Bench and design on the RTL
# ----------------------------------------------------------------------------
.PHONY: signoff-function
signoff-function:
	@failed=""; \
	$(foreach level,$(LEVELS),$(SIGNOFF) run signoff/$(level).toml --only $(or $(FUNCTION_CHECKS_$(level)),$(FUNCTION_CHECKS)) \
	  --out build/signoff/$(level).function -j $(SIGNOFF_CORES) || failed="$$failed $(level)";) \
	if [ -n "$$failed" ]; then echo "signoff-function failed:$$failed"; exit 1; fi

# ----------------------------------------------------------------------------
# Constraints before routing
# ----------------------------------------------------------------------------
.PHONY: signoff-early
signoff-early: $(foreach level,$(LEVELS),$(EARLY_$(level)))
	@failed=""; \
	$(foreach level,$(LEVELS),$(SIGNOFF) run signoff/$(level).toml --early $(EARLY_$(level)) \
	  -j $(SIGNOFF_CORES) || failed="$$failed $(level)";) \
	if [ -n "$$failed" ]; then echo "signoff-early failed:$$failed"; exit 1; fi

# ----------------------------------------------------------------------------
# Whole runs
# ----------------------------------------------------------------------------
# Each level's run writes build/signoff/LEVEL, renews the level's figures in
# runs/signoff.csv and leaves its verdict in LEVEL.status. A run repeats
# only when the content of what it reads changes, so that a partition can be
# signed off while the top is built, and a build that stops keeps the runs
# that it finished. The top's levels check reads the partitions' reports, so
# their runs come first. An ERROR (2) leaves no status, and the run repeats.
SIGNOFF_VERSION := $(shell $(SIGNOFF) --version 2>/dev/null)

signoff_inputs = $(wildcard rtl/*.sv tb/* models/*.sv tests/cases/*) designs/$(1).json \
  signoff/$(1).toml signoff/$(1).limits.toml signoff/pending $(wildcard $(SDC_DIR)/$(1).*.sdc) \
  $(BUILD)/$(1)/synth.v $(BUILD)/$(1)/eco.odb $(BUILD)/$(1)/final.gds
signoff_partition_inputs = $(foreach block,$(PARTITIONS),$(BUILD)/signoff/$(block)/report.json \
  $(BUILD)/$(block)/abstract/$(block).lef \
  $(BUILD)/$(block)/abstract/$(block).typical.lib $(views_$(block)))

define signoff_rules
$(BUILD)/signoff/$(1).stamp: $(call signoff_inputs,$(1)) $(if $(filter edasich_iommu,$(1)),$(signoff_partition_inputs)) FORCE
	$$(call write_stamp,signoff=$(SIGNOFF_VERSION) cores=$(SIGNOFF_CORES))

$(BUILD)/signoff/$(1).status: $(BUILD)/signoff/$(1).stamp
	status=0; $(SIGNOFF) run signoff/$(1).toml --record -j $(SIGNOFF_CORES) || status=$$$$?; \
	if [ $$$$status -eq 2 ]; then echo "signoff: ERROR at $(1)"; exit 1; fi; \
	python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
	  $(BUILD)/signoff/$(1)/report.json > $$@.new; \
	mv $$@.new $$@

$(BUILD)/signoff/$(1)/report.json: $(BUILD)/signoff/$(1).status ;
endef

$(foreach level,$(LEVELS),$(eval $(call signoff_rules,$(level))))

# every level's verdict PASS, from the status files in folder $(1)
verdicts_pass = failed=""; \
  $(foreach level,$(LEVELS),verdict=$$(cat $(1)/$(level).status) || verdict=missing; \
    [ "$$verdict" = PASS ] || failed="$$failed $(level):$$verdict";) \
  if [ -n "$$failed" ]; then echo "not signed off:$$failed"; exit 1; fi

.PHONY: signoff signoff-runs signoff-runs-bad
signoff-runs: $(foreach level,$(LEVELS),$(BUILD)/signoff/$(level).status)
	@$(call verdicts_pass,$(BUILD)/signoff)

# The judgement must fail on a level that is only SIGNOFF OPEN.
signoff-runs-bad:
	@mkdir -p $(BUILD)/checks/verdict_bad
	@for level in $(LEVELS); do echo PASS > $(BUILD)/checks/verdict_bad/$$level.status; done
	@echo OPEN > $(BUILD)/checks/verdict_bad/iotlb_slice.status
	@if ( $(call verdicts_pass,$(BUILD)/checks/verdict_bad) ); then \
	  echo "signoff-runs passed a level left OPEN"; exit 1; \
	else \
	  echo "signoff-runs rejected a level left OPEN, as it must"; \
	fi

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# Targets that signoff does not measure. Each line runs even when an earlier
# one failed, and the target fails at the end if any did.
CHECK_DIR   := $(BUILD)/checks
FLAT_CASES  := slow.func fast.func slow.shift fast.shift
check_env    = FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS)

.PHONY: flat-timing flat-timing-bad check-targets check-targets-bad
flat-timing:
	@mkdir -p $(CHECK_DIR)
	@failed=""; \
	$(foreach case,$(FLAT_CASES),$(check_env) CORNER=$(basename $(case)) MODE=$(subst .,,$(suffix $(case))) \
	  SIGNOFF_DIR=build/signoff LATENCY_DIR=$(BUILD) REPORT=$(CHECK_DIR)/flat_$(case).rpt \
	  $(STA) -no_init -threads $(THREADS) -exit scripts/flat_timing.tcl > $(CHECK_DIR)/flat_$(case).log 2>&1 \
	  || failed="$$failed $(case)"; tail -1 $(CHECK_DIR)/flat_$(case).log;) \
	if [ -n "$$failed" ]; then echo "flat timing failed:$$failed"; exit 1; fi

# The check must fail when each partition's published latency is 60 ps later
# than its own run gave.
flat-timing-bad:
	@mkdir -p $(CHECK_DIR)/latency_bad
	@for level in $(PARTITIONS); do \
	  mkdir -p $(CHECK_DIR)/latency_bad/$$level/abstract; \
	  awk '{printf "%s %.1f\n", $$1, $$2 + 60}' $(BUILD)/$$level/abstract/$$level.slow.latency \
	    > $(CHECK_DIR)/latency_bad/$$level/abstract/$$level.slow.latency; \
	done
	@if $(check_env) CORNER=slow MODE=func SIGNOFF_DIR=build/signoff LATENCY_DIR=$(CHECK_DIR)/latency_bad \
	  REPORT=$(CHECK_DIR)/flat_bad.rpt $(STA) -no_init -threads $(THREADS) -exit scripts/flat_timing.tcl \
	  > $(CHECK_DIR)/flat_bad.log 2>&1; then \
	  echo "flat timing passed latencies 60 ps off"; exit 1; \
	fi
	@grep "^FAIL: latency" $(CHECK_DIR)/flat_bad.rpt

# Starting utilization on the scan database, hold buffers, threshold mix and
# cell count on the final one, then the cell count over all levels, each
# slice counted four times.
check-targets: $(foreach level,$(LEVELS),$(BUILD)/$(level)/eco.odb)
	@mkdir -p $(CHECK_DIR)
	@failed=""; \
	$(foreach level,$(LEVELS),\
	  $(check_env) LEVEL=$(level) STAGE=start DATABASE=$(BUILD)/$(level)/scan.odb \
	    $(OPENROAD) -exit -no_init scripts/check_targets.tcl > $(CHECK_DIR)/start_$(level).log 2>&1 \
	    || failed="$$failed start_$(level)"; \
	  $(check_env) LEVEL=$(level) STAGE=final DATABASE=$(BUILD)/$(level)/eco.odb \
	    COUNT_FILE=$(CHECK_DIR)/cells_$(level).txt \
	    $(OPENROAD) -exit -no_init scripts/check_targets.tcl > $(CHECK_DIR)/final_$(level).log 2>&1 \
	    || failed="$$failed final_$(level)"; \
	  grep -h -E "^(pass|FAIL|note|cells)" $(CHECK_DIR)/start_$(level).log $(CHECK_DIR)/final_$(level).log || true;) \
	total=$$(cat $(foreach level,$(LEVELS),$(CHECK_DIR)/cells_$(level).txt) \
	  | awk '$$1 == "iotlb_slice" {n += 4 * $$2} $$1 != "iotlb_slice" {n += $$2} END {print n + 0}'); \
	if [ "$$total" -ge 108000 ] && [ "$$total" -le 132000 ]; then \
	  echo "pass: $$total placed cells over all levels, about 120,000 (within 10%)"; \
	else \
	  echo "FAIL: $$total placed cells over all levels, about 120,000 (within 10%)"; failed="$$failed all_levels_cells"; \
	fi; \
	if [ -n "$$failed" ]; then echo "own targets failed:$$failed"; exit 1; fi

# The check must fail on a slice's database judged as the context partition.
check-targets-bad: $(BUILD)/iotlb_slice/scan.odb
	@mkdir -p $(CHECK_DIR)
	@if $(check_env) LEVEL=context_partition STAGE=start DATABASE=$(BUILD)/iotlb_slice/scan.odb \
	  $(OPENROAD) -exit -no_init scripts/check_targets.tcl > $(CHECK_DIR)/targets_bad.log 2>&1; then \
	  echo "check_targets passed a wrong database"; exit 1; \
	fi
	@grep "^FAIL" $(CHECK_DIR)/targets_bad.log

.PHONY: signoff
signoff:
	@failed=""; \
	for step in signoff-runs scan-flush four-state flat-timing check-targets; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi
