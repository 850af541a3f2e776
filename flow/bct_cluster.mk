# ---------------------------------------------------------------------------
# Cluster top

CL := build/bct_cluster
CL_SETTINGS := flow/bct_cluster/settings.tcl
CL_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
CL_SDC := constraints/bct_cluster_func.sdc constraints/bct_cluster_shift.sdc constraints/bct_cluster_common.sdc
CL_OPEN := $(CL_SETTINGS) flow/bct_cluster/open.tcl flow/common/save.tcl $(CL_SDC)
CL_SRAM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib

# Partition views
# The partition's own abstract and SS timing view once the partition flow
# has written them, else an outline of the partition's frozen size with its
# ports on their edges and no timing
CL_PARTITION_DIR := build/bct_complex
CL_PARTITION_OUTLINE ?= 83.43 72.90
CL_PARTITION_LEF ?= $(firstword $(wildcard $(CL_PARTITION_DIR)/bct_complex.lef) $(CL)/bct_complex_outline.lef)
CL_PARTITION_LIBS ?= $(wildcard $(CL_PARTITION_DIR)/bct_complex_SS.lib)
CL_PARTITION_TYPICAL ?= $(wildcard $(CL_PARTITION_DIR)/bct_complex_TT.lib)
CL_PARTITION_FAST ?= $(wildcard $(CL_PARTITION_DIR)/bct_complex_FF.lib)
CL_PARTITION_GDS ?= $(wildcard $(CL_PARTITION_DIR)/6_final.gds)
export PARTITION_LEF = $(abspath $(CL_PARTITION_LEF))
export PARTITION_LIBS = $(abspath $(CL_PARTITION_LIBS))
CL_OUTLINE := $(filter $(CL)/bct_complex_outline.lef,$(CL_PARTITION_LEF))

$(CL)/bct_complex_outline.lef: flow/bct_cluster/partition_outline.tcl rtl/bct_complex.sv
	@mkdir -p $(@D)
	@tclsh $< $(CL_PARTITION_OUTLINE) $@

# Content stamp that also holds the partition views: $(call cluster_stamp,VIEWS).
# The views are hashed, never named as prerequisites, so that a top stage
# never starts the partition flow.
define cluster_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $(basename $(@F)) changed"; fi
endef

# Synthesis, with the partition as a black box and the SRAM by its Liberty
$(CL)/1_synth.inputs: $(CL_RTL) $(CL_SDC) tools/synth.tcl FORCE
	$(call cluster_stamp,$(CL_PARTITION_LIBS))

$(CL)/1_synth.v: $(CL)/1_synth.inputs
	@echo "make: bct_cluster synthesis"
	@mkdir -p $(CL)/synth
	@SYNTH_BLACKBOXES=bct_complex SYNTH_MACRO_LIBS="$(CL_SRAM_LIB) $(PARTITION_LIBS)" \
	    $(call synthesize,bct_cluster,$(CL)/synth,constraints/bct_cluster_func.sdc,$(CL_RTL))
	@cp $(CL)/synth/synth.v $@
	@grep -h "^synthesis:" $(CL)/synth/synth.log

# Layout stages: $(call cluster_stage,STAGE,HASHED_INPUT,SCRIPT,MORE_INPUTS,READ_INPUT)
define cluster_stage
$(CL)/$(1).inputs: $(2) $(3) $(4) $(CL_OPEN) $(CL_OUTLINE) FORCE
	$$(call cluster_stamp,$(CL_PARTITION_LEF) $(CL_PARTITION_LIBS))

$(CL)/$(1).odb $(CL)/$(1).def &: $(CL)/$(1).inputs
	@echo "make: bct_cluster $(1)"
	@$$(call pnr_stage,$(5),$(CL)/$(1).odb,$(3),$(CL_SETTINGS))
	@grep -h "^flow:\|^floorplan:\|^pin_order:" $(CL)/$(1).log | grep -v "flow: saved\|flow: [^ ]* from " || true
endef

$(eval $(call cluster_stage,2_1_floorplan,$(CL)/1_synth.v,flow/bct_cluster/floorplan.tcl,,$(CL)/1_synth.v))
$(eval $(call cluster_stage,2_2_pins,$(CL)/2_1_floorplan.def,flow/bct_cluster/pins.tcl,scripts/pin_order.tcl,$(CL)/2_1_floorplan.odb))
$(eval $(call cluster_stage,2_3_grid,$(CL)/2_2_pins.def,flow/bct_cluster/grid.tcl,,$(CL)/2_2_pins.odb))
$(eval $(call cluster_stage,3_1_global_place,$(CL)/2_3_grid.def,flow/bct_cluster/global_place.tcl,,$(CL)/2_3_grid.odb))
$(eval $(call cluster_stage,3_2_detail_place,$(CL)/3_1_global_place.def,flow/bct_cluster/detail_place.tcl,flow/common/timing_report.tcl,$(CL)/3_1_global_place.odb))

.PHONY: cluster-synth cluster-floorplan cluster-global-place cluster-place
cluster-synth: $(CL)/1_synth.v
cluster-floorplan: $(CL)/2_3_grid.def
cluster-global-place: $(CL)/3_1_global_place.def
cluster-place: $(CL)/3_2_detail_place.def

# Pictures
CL_PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/bct_cluster/image.tcl
.PHONY: cluster-pictures
cluster-pictures: runs/bct_cluster_floorplan.png runs/bct_cluster_placement.png
runs/bct_cluster_floorplan.png: $(CL)/2_3_grid.def flow/bct_cluster/image.tcl
	@PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) PICTURE_DENSITY=0 $(CL_PICTURE) > $(CL)/picture_floorplan.log 2>&1
	@ls -s --block-size=K $@
runs/bct_cluster_placement.png: $(CL)/3_2_detail_place.def flow/bct_cluster/image.tcl
	@PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) PICTURE_DENSITY=1 $(CL_PICTURE) > $(CL)/picture_placement.log 2>&1
	@ls -s --block-size=K $@

# Bump feed points of the power grid, as lines for the sign-off configuration
.PHONY: cluster-bumps
cluster-bumps: $(CL)/2_3_grid.def flow/bct_cluster/bumps.tcl
	@mkdir -p $(CL)/bumps
	@$(call pnr_stage,$(CL)/2_3_grid.odb,$(CL)/bumps/bumps.odb,flow/bct_cluster/bumps.tcl,$(CL_SETTINGS))
	@cat $(CL)/bumps/bumps.toml

# Sign-off of constraints and taps on the globally placed top
.PHONY: cluster-early ci-early-cluster
cluster-early: $(CL)/3_1_global_place.def
	@signoff run -j $(THREADS) signoff/bct_cluster.toml --early $< -D partition_lef=$(CL_PARTITION_LEF) \
	    -D partition_slow=$(CL_PARTITION_LIBS) -D partition_typical=$(CL_PARTITION_TYPICAL) \
	    -D partition_fast=$(CL_PARTITION_FAST) -D partition_gds=$(CL_PARTITION_GDS) \
	    --out build/signoff/bct_cluster.early > $(CL)/early.log 2>&1; \
	    status=$$?; tail -3 $(CL)/early.log; \
	    [ $$status -eq 0 ] && grep -q "^SIGNOFF PARTIAL" $(CL)/early.log

ci-early-cluster:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory cluster-early \
	&& echo "ci-early-cluster: passed in $$(( $$(date +%s) - start )) s"

# Floorplan check of the globally placed top, and the same check seen to fail
# on a damaged copy with two south pins swapped and core 2 mirrored
CL_CHECKS := $(CL)/checks
CL_FLOORPLAN_CHECK = FLOORPLAN_DEF=$(CL)/2_3_grid.def LEVEL=bct_cluster \
	openroad -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl
.PHONY: cluster-floorplan-check cluster-floorplan-check-bad ci-floorplan-cluster
cluster-floorplan-check: $(CL)/2_3_grid.def $(CL)/3_1_global_place.def scripts/check_floorplan.tcl
	@mkdir -p $(CL_CHECKS)
	@PLACED_DEF=$(CL)/3_1_global_place.def $(CL_FLOORPLAN_CHECK) > $(CL_CHECKS)/floorplan.log 2>&1; \
	    status=$$?; grep "^floorplan:" $(CL_CHECKS)/floorplan.log; \
	    [ $$status -eq 0 ] && grep -q "^floorplan: PASS$$" $(CL_CHECKS)/floorplan.log \
	    || { grep -v "^floorplan:" $(CL_CHECKS)/floorplan.log | tail -5; exit 1; }

cluster-floorplan-check-bad: $(CL)/2_3_grid.def $(CL)/3_1_global_place.def scripts/check_floorplan.tcl
	@mkdir -p $(CL_CHECKS)/damaged
	@sed -e '/^    - smp_data_i\[[01]\] + NET /{s/\[0\]/[x]/g; s/\[1\]/[0]/g; s/\[x\]/[1]/g}' \
	    -e 's/^\(    - u_core2 bct_complex + [A-Z]* ( [0-9]* [0-9]* )\) N ;$$/\1 FN ;/' \
	    $(CL)/3_1_global_place.def > $(CL_CHECKS)/damaged/placed.def
	@[ $$(cmp -l $(CL)/3_1_global_place.def $(CL_CHECKS)/damaged/placed.def 2>/dev/null | wc -l) -gt 0 ] \
	    || { echo "floorplan: the damaged copy is not damaged"; exit 1; }
	@PLACED_DEF=$(CL_CHECKS)/damaged/placed.def $(CL_FLOORPLAN_CHECK) > $(CL_CHECKS)/damaged/check.log 2>&1; \
	    status=$$?; grep "FAIL" $(CL_CHECKS)/damaged/check.log | cut -c1-160 | head -5; \
	    if [ $$status -eq 0 ]; then echo "floorplan: the damaged copy passed"; exit 1; fi; \
	    grep -q "^floorplan: FAIL, " $(CL_CHECKS)/damaged/check.log \
	    && grep -q "FAIL pins" $(CL_CHECKS)/damaged/check.log && grep -q "FAIL partitions" $(CL_CHECKS)/damaged/check.log \
	    && echo "floorplan: the damaged copy failed on its pins and partitions, as it must"

ci-floorplan-cluster:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j1 cluster-global-place cluster-floorplan-check cluster-floorplan-check-bad \
	&& echo "ci-floorplan-cluster: passed in $$(( $$(date +%s) - start )) s"
