# ============================================================================
# backend.mk : clock tree, routing and hand-off views of every level
# ============================================================================

PYTHON_EXE ?= python3
TCLSH      ?= tclsh

backend_files = $(call load_files,$(1)) $(FLOW_DIR)/backend.tcl

image_env = QT_QPA_PLATFORM=offscreen $(tool_env)

# Setup repair after the tree and at global route works on this share of the
# failing endpoints, and 0 leaves it out.
setup_repair_iotlb_slice       := 20
setup_repair_context_partition := 20
setup_repair_edasich_iommu     := 20

# Hold repair at global route, 1 or 0. Global routing detoured clock nets:
# one beside a tag SRAM's pin edge in the slice put its leaves 110 ps late
# (74 ps after the detailed route), and a leaf net around the context
# partition's replay register file left 204 ps of hold at FF after repair.
# Hold cells sized on that skew cost up to 290 ps of setup at SS on the
# slice's walk request registers (route-slice-s8), so the partitions leave
# hold to the clock-tree stage and to the ECO stage, which reads the routed
# extraction.
groute_hold_iotlb_slice       := 0
groute_hold_context_partition := 0
groute_hold_edasich_iommu     := 0

# Setup repair in the ECO stage, on this share of the failing endpoints. On
# the context partition's earlier layout it took 25 minutes and cut the
# failing endpoints from 3,737 to 955, and the reroute after it peaked at
# 33 GB at 11 threads.
eco_setup_repair_iotlb_slice       := 20
eco_setup_repair_context_partition := 20
eco_setup_repair_edasich_iommu     := 20

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------
define backend_rules
$(BUILD)/$(1)/cts.stamp: $(BUILD)/$(1)/place.odb $(call backend_files,$(1)) $(FLOW_DIR)/cts.tcl \
    $(latencies_$(1)) FORCE
	$$(call write_stamp,threads=$(call level_threads,$(1)) setup_repair=$(setup_repair_$(1)))

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.stamp
	export SETUP_REPAIR_PERCENT=$(setup_repair_$(1)); $$(call run_openroad,$(1),cts,cts.tcl)
	grep "Design area" $(BUILD)/$(1)/logs/cts.log | tail -1 >> $(BUILD)/$(1)/reports/cts_summary.rpt
	cat $(BUILD)/$(1)/reports/cts_summary.rpt $(BUILD)/$(1)/reports/cts_clock_tree.rpt

$(BUILD)/$(1)/groute.stamp: $(BUILD)/$(1)/cts.odb $(call backend_files,$(1)) $(FLOW_DIR)/groute.tcl FORCE
	$$(call write_stamp,threads=$(call level_threads,$(1)) setup_repair=$(setup_repair_$(1)) \
	  hold_repair=$(groute_hold_$(1)))

$(BUILD)/$(1)/groute.odb: $(BUILD)/$(1)/groute.stamp
	export SETUP_REPAIR_PERCENT=$(setup_repair_$(1)) GROUTE_HOLD_REPAIR=$(groute_hold_$(1)); \
	  $$(call run_openroad,$(1),groute,groute.tcl)
	grep "Design area" $(BUILD)/$(1)/logs/groute.log | tail -1 >> $(BUILD)/$(1)/reports/groute_summary.rpt
	grep -A14 "Final congestion report" $(BUILD)/$(1)/logs/groute.log | tail -15 \
	  > $(BUILD)/$(1)/reports/groute_overflow.rpt
	cat $(BUILD)/$(1)/reports/groute_summary.rpt $(BUILD)/$(1)/reports/groute_overflow.rpt

$(BUILD)/$(1)/reports/groute.png: $(BUILD)/$(1)/groute.odb $(FLOW_DIR)/route_image.tcl
	$(image_env) IMAGE_STAGE=groute $(OPENROAD) -no_init -exit \
	  -log $(BUILD)/$(1)/logs/groute_image.log $(FLOW_DIR)/route_image.tcl > /dev/null 2>&1

$(BUILD)/$(1)/route.stamp: $(BUILD)/$(1)/groute.odb $(call backend_files,$(1)) $(FLOW_DIR)/route.tcl FORCE
	$$(call write_stamp,threads=$(call level_threads,$(1)))

$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef &: \
    $(BUILD)/$(1)/route.stamp
	export SETUP_REPAIR_PERCENT=$(setup_repair_$(1)); $$(call run_openroad,$(1),route,route.tcl)
	grep "DRT-0199" $(BUILD)/$(1)/logs/route.log | tail -1 >> $(BUILD)/$(1)/reports/route_summary.rpt
	grep "Design area" $(BUILD)/$(1)/logs/route.log | tail -1 >> $(BUILD)/$(1)/reports/route_summary.rpt
	cat $(BUILD)/$(1)/reports/route_summary.rpt $(BUILD)/$(1)/reports/route_clock_tree.rpt

# The ECO stage repairs on the routed extraction and reroutes what it
# changed (repair), and the threshold voltage trim, which keeps every wire,
# takes what setup it can (trim). Two rounds, each on the extraction of the
# step before, take the last misses and route what they change (fix, then
# eco); a level that the trim closes skips them. Each step keeps its
# database, so that a change to a later step starts from the earlier one's.
# The stage's layout is the one that every later view and sign-off read,
# and its timing is reported one corner and mode a session, as sign-off does.
$(BUILD)/$(1)/repair.stamp: $(BUILD)/$(1)/groute.odb $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef \
    $(call backend_files,$(1)) $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_util.tcl FORCE
	$$(call write_stamp,threads=$(call level_threads,$(1)) setup_repair=$(eco_setup_repair_$(1)))

$(BUILD)/$(1)/repair.odb $(BUILD)/$(1)/repair.spef &: $(BUILD)/$(1)/repair.stamp
	export SETUP_REPAIR_PERCENT=$(eco_setup_repair_$(1)); $$(call run_openroad,$(1),eco,eco.tcl)

$(BUILD)/$(1)/trim.stamp: $(BUILD)/$(1)/repair.odb $(BUILD)/$(1)/repair.spef $(call backend_files,$(1)) \
    $(FLOW_DIR)/eco_trim.tcl FORCE
	$$(call write_stamp,threads=$(call level_threads,$(1)))

$(BUILD)/$(1)/trim.odb $(BUILD)/$(1)/trim.spef &: $(BUILD)/$(1)/trim.stamp
	export SETUP_REPAIR_PERCENT=0 TRIM_INPUT=repair TRIM_OUTPUT=trim; \
	  $$(call run_openroad,$(1),eco_trim,eco_trim.tcl)

$(BUILD)/$(1)/fix.stamp: $(BUILD)/$(1)/trim.odb $(BUILD)/$(1)/trim.spef $(BUILD)/$(1)/groute.odb \
    $(call backend_files,$(1)) $(FLOW_DIR)/eco_fix.tcl $(FLOW_DIR)/eco_util.tcl FORCE
	$$(call write_stamp,threads=$(call level_threads,$(1)))

$(BUILD)/$(1)/fix.odb $(BUILD)/$(1)/fix.spef &: $(BUILD)/$(1)/fix.stamp
	export SETUP_REPAIR_PERCENT=0 FIX_INPUT=trim FIX_OUTPUT=fix FIX_ROUND=fix; \
	  $$(call run_openroad,$(1),eco_fix,eco_fix.tcl)

$(BUILD)/$(1)/eco.stamp: $(BUILD)/$(1)/fix.odb $(BUILD)/$(1)/fix.spef $(BUILD)/$(1)/groute.odb \
    $(call backend_files,$(1)) $(FLOW_DIR)/eco_fix.tcl $(FLOW_DIR)/eco_util.tcl \
    $(FLOW_DIR)/final_report.tcl FORCE
	$$(call write_stamp,threads=$(call level_threads,$(1)))

$(BUILD)/$(1)/eco.odb $(BUILD)/$(1)/eco.def $(BUILD)/$(1)/eco.v $(BUILD)/$(1)/eco.spef &: \
    $(BUILD)/$(1)/eco.stamp
	export SETUP_REPAIR_PERCENT=0 FIX_INPUT=fix FIX_OUTPUT=eco FIX_ROUND=refix; \
	  $$(call run_openroad,$(1),eco_refix,eco_fix.tcl)
	$(foreach case,$(report_cases),export STAGE=eco SDC_DIR=$(SDC_DIR) MODE=$(lastword $(subst ., ,$(case))); \
	  $$(call run_openroad,$(1),report_eco_$(case),final_report.tcl,$(firstword $(subst ., ,$(case))))
	)
	# A round with no miss copies its input and routes nothing, so its no-miss
	# line stands in for the router's count.
	{ grep "eco:\|DRT-0199" $(BUILD)/$(1)/logs/eco.log | tail -2; \
	  grep "trim: round\|trim: .* cells on\|trim: clock" $(BUILD)/$(1)/logs/eco_trim.log; \
	  for round in fix refix; do grep "^fix: [^r]" $(BUILD)/$(1)/logs/eco_$$$$round.log; \
	    grep "DRT-0199\|^fix: no miss" $(BUILD)/$(1)/logs/eco_$$$$round.log | tail -1; done; \
	  cat $(foreach case,$(report_cases),$(BUILD)/$(1)/reports/eco_$(lastword $(subst ., ,$(case))).$(firstword $(subst ., ,$(case))).rpt); \
	  cat $(BUILD)/$(1)/logs/eco.log $(BUILD)/$(1)/logs/eco_fix.log $(BUILD)/$(1)/logs/eco_refix.log \
	    | grep "Design area" | tail -1; } \
	  > $(BUILD)/$(1)/reports/eco_summary.rpt
	cat $(BUILD)/$(1)/reports/eco_before.rpt $(BUILD)/$(1)/reports/eco_summary.rpt

runs/images/$(1)_route.png: $(BUILD)/$(1)/eco.odb $(FLOW_DIR)/route_image.tcl
	$(image_env) IMAGE_STAGE=eco $(OPENROAD) -no_init -exit \
	  -log $(BUILD)/$(1)/logs/route_image.log $(FLOW_DIR)/route_image.tcl > /dev/null 2>&1
	mkdir -p runs/images
	cp $(BUILD)/$(1)/reports/eco.png $$@
	convert $$@ -resize 800x800 runs/images/$(1)_small.png

$(BUILD)/$(1)/gds.stamp: $(BUILD)/$(1)/eco.def $(PLATFORM) $(FLOW_DIR)/gds.tcl \
    $(foreach block,$(blocks_$(1)),$(BUILD)/$(block)/final.gds) FORCE
	$$(call write_stamp,threads=$(call level_threads,$(1)))

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.stamp
	$(tool_env) PYTHON_EXE=$(PYTHON_EXE) FLOW_HOME=$(FLOW_HOME) $(TCLSH) $(FLOW_DIR)/gds.tcl \
	  > $(BUILD)/$(1)/logs/gds.log 2>&1 || { tail -5 $(BUILD)/$(1)/logs/gds.log; exit 1; }
	grep "ERROR\|WARNING" $(BUILD)/$(1)/logs/gds.log || true

.PHONY: cts-$(1) groute-$(1) route-$(1) eco-$(1) gds-$(1) final-$(1)
cts-$(1):    $(BUILD)/$(1)/cts.odb
groute-$(1): $(BUILD)/$(1)/groute.odb $(BUILD)/$(1)/reports/groute.png
route-$(1):  $(BUILD)/$(1)/final.odb
eco-$(1):    $(BUILD)/$(1)/eco.odb runs/images/$(1)_route.png
gds-$(1):    $(BUILD)/$(1)/final.gds
final-$(1):  $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/reports/groute.png runs/images/$(1)_route.png \
  $(views_$(1))
endef

# ----------------------------------------------------------------------------
# Routed partition views
# ----------------------------------------------------------------------------
# The routed views overwrite the placed ones in the same folder, which the
# top and its sign-off read, so they are written after those (order-only).
# Each corner is written in a session of its own.
corners := slow fast typical
report_cases := slow.func fast.func slow.shift fast.shift

$(foreach block,$(PARTITIONS),$(eval views_$(block) := \
  $(foreach corner,$(corners),$(BUILD)/$(block)/abstract/$(block).$(corner).latency)))
latencies_edasich_iommu := $(foreach block,$(PARTITIONS),$(views_$(block)))

define view_rules
$(BUILD)/$(1)/views.stamp: $(BUILD)/$(1)/eco.odb $(BUILD)/$(1)/eco.spef $(call load_files,$(1)) \
    $(FLOW_DIR)/views.tcl $(FLOW_DIR)/abstract.tcl FORCE
	$$(call write_stamp,threads=$(call level_threads,$(1)))

$(views_$(1)) &: $(BUILD)/$(1)/views.stamp | $(BUILD)/$(1)/abstract/$(1).lef
	$(foreach corner,$(corners),$$(call run_openroad,$(1),views_$(corner),views.tcl,$(corner))
	)
	cat $(views_$(1))

.PHONY: views-$(1)
views-$(1): $(views_$(1))
endef

$(foreach level,$(LEVELS),$(eval $(call backend_rules,$(level))))
$(foreach block,$(PARTITIONS),$(eval $(call view_rules,$(block))))

# The top is floorplanned on the routed partition views.
$(BUILD)/edasich_iommu/floorplan.stamp: $(latencies_edasich_iommu)

# ----------------------------------------------------------------------------
# Entry points
# ----------------------------------------------------------------------------
.PHONY: backend
backend: $(foreach level,$(LEVELS),final-$(level))
