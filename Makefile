# Lechwe-BCT build

include tools/tools.mk
-include flow/bct_cluster.mk

SHELL := /bin/bash
.DEFAULT_GOAL ?= complex-place
.DELETE_ON_ERROR:
.PHONY: FORCE
FORCE:

# Content stamps
# A stage depends on the stamp of its inputs, which holds their SHA-256 sums
# and is rewritten only when a sum changes: a stage is redone when what it
# reads changes, never for a date alone.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $(basename $(@F)) changed"; fi
endef

# Core complex partition

CX := build/bct_complex
CX_SETTINGS := flow/bct_complex/settings.tcl
CX_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('designs/bct_complex.json'))['files']))")
CX_SDC := constraints/bct_complex_func.sdc constraints/bct_complex_shift.sdc constraints/bct_complex_common.sdc
CX_OPEN := $(CX_SETTINGS) flow/common/open.tcl flow/common/save.tcl constraints/bct_complex_common.sdc

# Synthesis
$(CX)/1_synth.inputs: $(CX_RTL) $(CX_SDC) tools/synth.tcl FORCE
	$(stamp)

$(CX)/1_synth.v: $(CX)/1_synth.inputs
	@echo "make: bct_complex synthesis"
	@mkdir -p $(CX)/synth
	@$(call synthesize,bct_complex,$(CX)/synth,constraints/bct_complex_func.sdc,$(CX_RTL))
	@cp $(CX)/synth/synth.v $@
	@grep -h "^synthesis:" $(CX)/synth/synth.log

# Layout stages: $(call complex_stage,STAGE,HASHED_INPUT,SCRIPT,MORE_INPUTS,READ_INPUT)
define complex_stage
$(CX)/$(1).inputs: $(2) $(3) $(4) $(CX_OPEN) FORCE
	$$(stamp)

$(CX)/$(1).odb $(CX)/$(1).def &: $(CX)/$(1).inputs
	@echo "make: bct_complex $(1)"
	@$$(call pnr_stage,$(5),$(CX)/$(1).odb,$(3),$(CX_SETTINGS))
	@grep -h "^flow:" $(CX)/$(1).log | grep -v "flow: saved\|flow: [^ ]* from " || true
endef

$(eval $(call complex_stage,2_1_floorplan,$(CX)/1_synth.v,flow/bct_complex/floorplan.tcl,flow/common/tracks.tcl,$(CX)/1_synth.v))
$(eval $(call complex_stage,2_2_scan_swap,$(CX)/2_1_floorplan.def,flow/bct_complex/scan_swap.tcl,flow/common/scan_swap.tcl,$(CX)/2_1_floorplan.odb))
$(eval $(call complex_stage,2_3_pins,$(CX)/2_2_scan_swap.def,flow/bct_complex/pins.tcl,,$(CX)/2_2_scan_swap.odb))
$(eval $(call complex_stage,2_4_taps,$(CX)/2_3_pins.def,flow/bct_complex/taps.tcl,,$(CX)/2_3_pins.odb))
$(eval $(call complex_stage,2_5_grid,$(CX)/2_4_taps.def,flow/bct_complex/grid.tcl,,$(CX)/2_4_taps.odb))
$(eval $(call complex_stage,3_1_global_place,$(CX)/2_5_grid.def,flow/bct_complex/global_place.tcl,flow/common/scan_stitch.tcl,$(CX)/2_5_grid.odb))
$(eval $(call complex_stage,3_2_detail_place,$(CX)/3_1_global_place.def,flow/bct_complex/detail_place.tcl,flow/common/timing_report.tcl,$(CX)/3_1_global_place.odb))
$(eval $(call complex_stage,4_1_cts,$(CX)/3_2_detail_place.def,flow/bct_complex/cts.tcl,flow/common/timing_report.tcl,$(CX)/3_2_detail_place.odb))

.PHONY: complex-synth complex-floorplan complex-global-place complex-place complex-cts
complex-synth: $(CX)/1_synth.v
complex-floorplan: $(CX)/2_5_grid.def
complex-global-place: $(CX)/3_1_global_place.def
complex-place: $(CX)/3_2_detail_place.def
complex-cts: $(CX)/4_1_cts.def

# Checks of a stage against each mode's constraints. A constraint that
# matches nothing only warns while it is read, so its lines in the log fail.
CX_CHECK_STAGE ?= 3_1_global_place
.PHONY: complex-checks
complex-checks: $(CX)/$(CX_CHECK_STAGE).def flow/common/checks.tcl
	@for mode in func shift; do \
	    log=$(CX)/checks/$(CX_CHECK_STAGE).$$mode.log; mkdir -p $(CX)/checks; \
	    CHECK_SDC=constraints/bct_complex_$$mode.sdc CHECK_LEGAL=$(if $(filter 2_% 3_1%,$(CX_CHECK_STAGE)),0,1) \
	    $(call pnr_stage,$(CX)/$(CX_CHECK_STAGE).odb,$(CX)/checks/$(CX_CHECK_STAGE).$$mode.odb,flow/common/checks.tcl,$(CX_SETTINGS)); \
	    grep -h "^check:" $$log; \
	    if grep -E "$(unmatched_constraint)" $$log; then echo "check: FAIL constraints of $$mode match nothing"; exit 1; fi; \
	done

# Equivalence of the last netlist of the CI flow with the RTL, scan enable
# held at 0 and scan outputs removed
.PHONY: complex-equivalence
$(CX)/$(CX_CHECK_STAGE).func.v: $(CX)/$(CX_CHECK_STAGE).def flow/common/functional_netlist.tcl
	@$(call pnr_stage,$(CX)/$(CX_CHECK_STAGE).odb,$@,flow/common/functional_netlist.tcl,$(CX_SETTINGS))
complex-equivalence: $(CX)/$(CX_CHECK_STAGE).func.v $(CX)/1_synth.v
	@$(call equivalence,bct_complex,$<,$(CX)/synth/stages,$(CX)/equivalence,scan_en_i,scan_out_o,$(CX_RTL))

# Sign-off of constraints and taps before routing
.PHONY: complex-early
complex-early: $(CX)/$(CX_CHECK_STAGE).def
	@signoff run -j $(THREADS) signoff/bct_complex.toml --early $< --out build/signoff/bct_complex.early > $(CX)/early.log 2>&1; \
	    status=$$?; tail -3 $(CX)/early.log; \
	    [ $$status -eq 0 ] && grep -q "^SIGNOFF PARTIAL" $(CX)/early.log

# Floorplan check, and the same check seen to fail on a damaged copy whose
# die is twice as high
.PHONY: complex-floorplan-check complex-floorplan-check-bad
complex-floorplan-check: $(CX)/2_5_grid.def $(CX)/$(CX_CHECK_STAGE).def scripts/check_floorplan.tcl
	@FLOORPLAN_DEF=$(CX)/2_5_grid.def PLACED_DEF=$(CX)/$(CX_CHECK_STAGE).def LEVEL=bct_complex \
	    openroad -exit -no_splash scripts/check_floorplan.tcl 2>&1 | grep "^floorplan:"; exit $${PIPESTATUS[0]}
complex-floorplan-check-bad: $(CX)/2_5_grid.def $(CX)/$(CX_CHECK_STAGE).def scripts/check_floorplan.tcl
	@mkdir -p $(CX)/damaged
	@awk '/^DIEAREA/ { $$8 = $$8 * 2 } { print }' $(CX)/$(CX_CHECK_STAGE).def > $(CX)/damaged/placed.def
	@FLOORPLAN_DEF=$(CX)/2_5_grid.def PLACED_DEF=$(CX)/damaged/placed.def LEVEL=bct_complex \
	    openroad -exit -no_splash scripts/check_floorplan.tcl > $(CX)/damaged/check.log 2>&1; \
	    status=$$?; grep "FAIL" $(CX)/damaged/check.log | head -5; \
	    if [ $$status -eq 0 ]; then echo "floorplan: the damaged copy passed"; exit 1; fi; \
	    grep -q "FAIL outline" $(CX)/damaged/check.log && grep -q "FAIL pins" $(CX)/damaged/check.log \
	    && echo "floorplan: the damaged copy failed on its outline and pins, as it must"

# Pictures
.PHONY: complex-pictures
complex-pictures: runs/bct_complex_floorplan.png runs/bct_complex_placement.png
runs/bct_complex_floorplan.png: $(CX)/2_5_grid.def flow/common/picture.tcl
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=400 \
	    openroad -exit -no_splash flow/common/picture.tcl > $(CX)/picture_floorplan.log 2>&1
	@ls -s --block-size=K $@
runs/bct_complex_placement.png: $(CX)/3_2_detail_place.def flow/common/picture.tcl
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=400 \
	    openroad -exit -no_splash flow/common/picture.tcl > $(CX)/picture_placement.log 2>&1
	@ls -s --block-size=K $@

# What CI runs of this level
.PHONY: ci-flow-complex
ci-flow-complex:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j1 complex-global-place complex-checks complex-equivalence \
	    complex-early complex-floorplan-check complex-floorplan-check-bad \
	&& echo "ci-flow-complex: passed in $$(( $$(date +%s) - start )) s"
