# Lechwe-BCT build

include tools/tools.mk
-include flow/bct_cluster.mk
include flow/handoff.mk
include scripts/checks.mk
include scripts/mutants.mk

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
CX_OPEN := $(CX_SETTINGS) flow/common/scan_settings.tcl flow/common/open.tcl flow/common/save.tcl constraints/bct_complex_common.sdc

# Synthesis
$(CX)/1_synth.inputs: $(CX_RTL) $(CX_SDC) tools/synth.tcl FORCE
	$(stamp)

$(CX)/1_synth.v: $(CX)/1_synth.inputs
	@echo "make: bct_complex synthesis"
	@mkdir -p $(CX)/synth
	@$(call synthesize,bct_complex,$(CX)/synth,constraints/bct_complex_func.sdc,$(CX_RTL))
	@cp $(CX)/synth/synth.v $@
	@grep -h "^synthesis:" $(CX)/synth/synth.log

# The clock report of the tree stage and the final stage
CX_CLOCK_REPORT := flow/bct_complex/clock_report.tcl flow/common/boundary_registers.tcl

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
$(eval $(call complex_stage,2_5_grid,$(CX)/2_4_taps.def,flow/bct_complex/grid.tcl,flow/common/supply_nets.tcl,$(CX)/2_4_taps.odb))
$(eval $(call complex_stage,3_1_global_place,$(CX)/2_5_grid.def,flow/bct_complex/global_place.tcl,flow/common/scan_stitch.tcl flow/common/scan_links.tcl,$(CX)/2_5_grid.odb))
$(eval $(call complex_stage,3_2_detail_place,$(CX)/3_1_global_place.def,flow/bct_complex/detail_place.tcl,flow/common/timing_report.tcl,$(CX)/3_1_global_place.odb))
$(eval $(call complex_stage,4_1_cts,$(CX)/3_2_detail_place.def,flow/bct_complex/cts.tcl,flow/common/timing_report.tcl flow/common/scan_order.tcl $(CX_CLOCK_REPORT),$(CX)/3_2_detail_place.odb))

.PHONY: complex-synth complex-floorplan complex-global-place complex-place complex-cts
complex-synth: $(CX)/1_synth.v
complex-floorplan: $(CX)/2_5_grid.def
complex-global-place: $(CX)/3_1_global_place.def
complex-place: $(CX)/3_2_detail_place.def
complex-cts: $(CX)/4_1_cts.def

# Routing stages, on the settings of the stages after the tree
CX_ROUTE := flow/bct_complex/route_settings.tcl flow/common/route_report.tcl $(CX_CLOCK_REPORT)
$(eval $(call complex_stage,5_1_global_route,$(CX)/4_1_cts.def,flow/common/global_route.tcl,$(CX_ROUTE),$(CX)/4_1_cts.odb))
$(eval $(call complex_stage,5_2_detail_route,$(CX)/5_1_global_route.def,flow/common/detail_route.tcl,$(CX_ROUTE),$(CX)/5_1_global_route.odb))
$(eval $(call complex_stage,5_3_fill,$(CX)/5_2_detail_route.def,flow/common/fill.tcl,$(CX_ROUTE),$(CX)/5_2_detail_route.odb))
$(eval $(call complex_stage,5_4_eco,$(CX)/5_3_fill.def,flow/common/eco.tcl,$(CX_ROUTE) flow/common/eco_round.tcl flow/common/limit_repair.tcl,$(CX)/5_3_fill.odb))
$(eval $(call complex_stage,6_final,$(CX)/5_4_eco.def,flow/common/final.tcl,$(CX_ROUTE) flow/common/power_estimate.tcl,$(CX)/5_4_eco.odb))

.PHONY: complex-global-route complex-detail-route complex-route complex-eco complex-final
complex-global-route: $(CX)/5_1_global_route.def
complex-detail-route: $(CX)/5_2_detail_route.def
complex-route: $(CX)/5_3_fill.def
complex-eco: $(CX)/5_4_eco.def
complex-final: $(CX)/6_final.def

# GDS: the routed DEF merged with the cells' layouts
CX_PLATFORM = $(FLOW_HOME)/platforms/asap7
CX_LEFS = $(CX_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(CX_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CX_GDS_CELLS = $(foreach vt,L R SL,$(CX_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(CX)/6_final.gds: $(CX)/6_final.def flow/common/gds_merge.py
	@echo "make: bct_complex GDS"
	@klayout -zz -rd def_file=$< -rd tech_file=$(CX_PLATFORM)/KLayout/asap7.lyt -rd lef_files="$(CX_LEFS)" \
	    -rd gds_files="$(CX_GDS_CELLS)" -rd top=bct_complex -rd out_file=$@ -r flow/common/gds_merge.py \
	    > $(CX)/6_final_gds.log 2>&1 || { tail -20 $(CX)/6_final_gds.log; exit 1; }
	@grep -h "^gds:" $(CX)/6_final_gds.log

# Hand-off views: abstract, a timing view for each corner, each written in a
# session of its own from constraints without the input drivers, whose delay
# the view would otherwise count into every arc; the final stage writes the
# netlist and the parasitics
$(CX)/views/bct_complex_view.sdc: constraints/bct_complex_common.sdc
	@mkdir -p $(@D)
	@grep -q "^set_driving_cell" $< || { echo "views: no set_driving_cell line found in $<"; exit 1; }
	@grep -v "^set_driving_cell" $< > $@
$(CX)/bct_complex.lef: $(CX)/6_final.def flow/common/abstract.tcl
	@echo "make: bct_complex abstract"
	@$(call pnr_stage,$(CX)/6_final.odb,$@,flow/common/abstract.tcl,$(CX_SETTINGS))
$(CX)/bct_complex_%.lib: $(CX)/6_final.def $(CX)/views/bct_complex_view.sdc flow/common/timing_view.tcl
	@echo "make: bct_complex timing view $*"
	@VIEW_CORNER=$* VIEW_SDC=$(CX)/views/bct_complex_view.sdc VIEW_SPEF=$(CX)/bct_complex.spef \
	    $(call pnr_stage,$(CX)/6_final.odb,$@,flow/common/timing_view.tcl,$(CX_SETTINGS))
	@grep -h "^flow: $*" $(CX)/bct_complex_$*.log

CX_VIEWS := $(CX)/6_final.gds $(CX)/bct_complex.lef $(CX)/bct_complex_SS.lib $(CX)/bct_complex_TT.lib $(CX)/bct_complex_FF.lib
.PHONY: complex-gds complex-views
complex-gds: $(CX)/6_final.gds
complex-views: $(CX_VIEWS)
	@ls -s --block-size=K $(CX_VIEWS) $(CX)/bct_complex.v $(CX)/bct_complex.spef

# Whole sign-off of the routed partition, one run at a time
SIGNOFF_THREADS ?= 8
SIGNOFF_RECORD ?=
.PHONY: complex-signoff
complex-signoff: $(CX_VIEWS)
	@signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) signoff/bct_complex.toml --out build/signoff/bct_complex \
	    > $(CX)/signoff.log 2>&1; status=$$?; tail -3 $(CX)/signoff.log; exit $$status

# Routed layout picture
runs/bct_complex_route.png: $(CX)/6_final.def flow/common/picture.tcl
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=460 \
	    openroad -exit -no_splash flow/common/picture.tcl > $(CX)/picture_route.log 2>&1
	@ls -s --block-size=K $@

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

# The pending list seen to fail the check: a row for an item that passes,
# a row in the old form with colons, and a row for an item that the check
# does not judge
.PHONY: complex-floorplan-check-pending-bad
complex-floorplan-check-pending-bad: $(CX)/2_5_grid.def $(CX)/$(CX_CHECK_STAGE).def scripts/check_floorplan.tcl
	@mkdir -p $(CX)/damaged
	@for row in "floorplan.bct_complex.start_utilization|still names" \
	    "floorplan:bct_complex:start_utilization|unparsed pending row" \
	    "floorplan.bct_complex.core_shape|does not judge"; do \
	    key=$${row%%|*}; expected=$${row##*|}; \
	    printf '%s  the damaged row\n' "$$key" > $(CX)/damaged/pending; \
	    FLOORPLAN_DEF=$(CX)/2_5_grid.def PLACED_DEF=$(CX)/$(CX_CHECK_STAGE).def LEVEL=bct_complex \
	        PENDING_FILE=$(CX)/damaged/pending openroad -exit -no_splash scripts/check_floorplan.tcl \
	        > $(CX)/damaged/pending.log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] || ! grep -q "^floorplan: FAIL.*$$expected" $(CX)/damaged/pending.log; then \
	        echo "floorplan: the pending row $$key did not fail the check"; exit 1; fi; \
	    echo "floorplan: the pending row $$key failed the check ($$expected), as it must"; \
	done

# Pictures
.PHONY: complex-pictures
complex-pictures: runs/bct_complex_floorplan.png runs/bct_complex_placement.png runs/bct_complex_route.png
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
	    complex-early complex-floorplan-check complex-floorplan-check-bad complex-floorplan-check-pending-bad \
	&& echo "ci-flow-complex: passed in $$(( $$(date +%s) - start )) s"

# Tests that CI runs
.PHONY: test
test: tools-check
	@scripts/run_tests.sh

# Protocol models, run outside CI
-include model/model.mk

# Every level to GDS from a clean checkout, the sign-off command on each, the
# hand-off views, the own checks and the mutant proofs. A level's sign-off
# exits 0 only at PASS or OPEN. The top's layout and views are built, from
# the partition's views, while the partition is signed off; the top is
# signed off after it, since its levels check reads the partition's verdict.
# The hand-off takes the parasitics of both levels' sign-off runs. Each step
# is a make of its own, so that the next finds the views that the step
# before wrote. SIGNOFF_RECORD=--record lets the runs write runs/signoff.csv,
# and SIGNOFF_RECORD=--release applies the release bars, which compare the
# figures with that record, so a release takes a recorded run of its own
# first.
.PHONY: signoff
signoff:
	@status=0; \
	for target in complex-views "-k -j2 complex-signoff cluster-views" cluster-signoff \
	    cluster-scan-check cluster-scan-check-bad handoff handoff-sdc-bad checks checks-bad \
	    mutant-proofs mutant-proofs-bad; do \
	    echo "signoff: $$target"; $(MAKE) --no-print-directory $$target || { status=1; echo "signoff: $$target FAILED"; }; \
	done; exit $$status
