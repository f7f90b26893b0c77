# ============================================================================
# tb.mk : testbench line and branch coverage of the RTL
# ============================================================================

COVERAGE_DIR     ?= build/coverage
COVERAGE_JOBS    ?= 3
COVERAGE_MINIMUM ?= 90

TB_DESIGN   := designs/edasich_iommu.json
TB_PACKAGES := rtl/edasich_pkg.sv rtl/context_pkg.sv rtl/slice_pkg.sv
TB_RTL      := $(TB_PACKAGES) $(filter-out $(TB_PACKAGES),$(wildcard rtl/*.sv))
TB_SOURCES  := tb/edasich_reference.sv tb/edasich_tb.sv \
               models/fakeram_256x64.sv models/fakeram_256x128.sv models/fakeregfile_64x64.sv

.PHONY: coverage
coverage: $(COVERAGE_DIR)/summary.txt

# ----------------------------------------------------------------------------
# Coverage build
# ----------------------------------------------------------------------------
$(COVERAGE_DIR)/obj/Vedasich_tb: $(TB_RTL) $(TB_SOURCES)
	@mkdir -p $(COVERAGE_DIR)
	verilator --binary --timing -j $(COVERAGE_JOBS) -Wno-fatal -Wno-lint -Wno-style --coverage-line \
	  --top-module edasich_tb -Mdir $(COVERAGE_DIR)/obj $(TB_RTL) $(TB_SOURCES) \
	  > $(COVERAGE_DIR)/build.log 2>&1 || (tail -n 20 $(COVERAGE_DIR)/build.log; exit 1)

# ----------------------------------------------------------------------------
# Bench runs, merge and summary
# ----------------------------------------------------------------------------
# The runs are the bench's plusargs in the design file, each at the core
# clock's 1 ns period. A run that fails is listed but still counted.
$(COVERAGE_DIR)/summary.txt: $(COVERAGE_DIR)/obj/Vedasich_tb tb/coverage_summary.py
	rm -f $(COVERAGE_DIR)/run_*.dat $(COVERAGE_DIR)/run_*.log
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(TB_DESIGN) \
	  > $(COVERAGE_DIR)/runs.txt
	number=0; \
	while read -r plusargs; do \
	  number=$$((number + 1)); \
	  $(COVERAGE_DIR)/obj/Vedasich_tb $$plusargs +period_ns=1 +verilator+coverage+file+$(COVERAGE_DIR)/run_$$number.dat \
	    > $(COVERAGE_DIR)/run_$$number.log 2>&1 || true; \
	  result=$$(grep -m 1 -E '^BENCH (PASS|FAIL)' $(COVERAGE_DIR)/run_$$number.log || echo 'no verdict'); \
	  printf '%-22s %s\n' "$$plusargs" "$$result"; \
	  test -s $(COVERAGE_DIR)/run_$$number.dat; \
	done < $(COVERAGE_DIR)/runs.txt
	verilator_coverage --write $(COVERAGE_DIR)/merged.dat $(COVERAGE_DIR)/run_*.dat
	verilator_coverage --annotate $(COVERAGE_DIR)/annotated $(COVERAGE_DIR)/merged.dat > /dev/null
	python3 tb/coverage_summary.py $(COVERAGE_DIR)/merged.dat --minimum $(COVERAGE_MINIMUM) \
	  --uncovered $(COVERAGE_DIR)/uncovered.txt > $(COVERAGE_DIR)/summary.tmp || (cat $(COVERAGE_DIR)/summary.tmp; exit 1)
	mv $(COVERAGE_DIR)/summary.tmp $@
	tail -n 1 $@
