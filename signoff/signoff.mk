# ============================================================================
# signoff.mk : sign-off runs of every level
# ============================================================================

SIGNOFF         ?= signoff
SIGNOFF_CORES   ?= 3
FUNCTION_CHECKS ?= lock,design,bench

# The top's mutants are drawn from every module, the partitions' included,
# and one level's draw takes about 18 minutes, so CI runs them at the top only.
FUNCTION_CHECKS_edasich_iommu ?= lock,design,bench,mutants

# CI places the context partition only, so the other levels are judged on
# their synthesized netlists
EARLY_iotlb_slice       ?= build/iotlb_slice/synth.v
EARLY_context_partition ?= build/context_partition/gplace.odb
EARLY_edasich_iommu     ?= build/edasich_iommu/synth.v

# signoff exits 0 for PASS, OPEN and PARTIAL, 1 for FAIL and 2 for ERROR.
# Every level is run, and the target fails afterwards if any level failed.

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
# The partitions run ahead of the top, whose levels check reads their reports.
.PHONY: signoff
signoff:
	@failed=""; \
	$(foreach level,$(LEVELS),$(SIGNOFF) run signoff/$(level).toml -j $(SIGNOFF_CORES) \
	  || failed="$$failed $(level)";) \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi
