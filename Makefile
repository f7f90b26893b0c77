# ============================================================================
# Makefile : build, test and sign-off entry points
# ============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -eu -o pipefail -c
.DEFAULT_GOAL := test
.DELETE_ON_ERROR:

LEVELS := iotlb_slice context_partition edasich_iommu

# flow stages, sign-off runs and protocol models
include flow/flow.mk
include flow/handoff.mk
include signoff/signoff.mk
include model/model.mk
include scripts/checks.mk
include tb/tb.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
.PHONY: test
test: signoff-function ci-flow signoff-early check-floorplan signoff-runs-bad
