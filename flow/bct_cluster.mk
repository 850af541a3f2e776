# ---------------------------------------------------------------------------
# Cluster top

CL := build/bct_cluster
CL_SETTINGS := flow/bct_cluster/settings.tcl

# Patched copy of the RTL, bench and model
# rtl/, tb/ and the model packages keep the frozen contents that the sign-off
# lock holds. Later changes are patches, applied in order to a copy, and the
# top is built and signed off from that copy.
SRC := build/src
PATCHES := patches/status_topology.patch patches/start_behind_error.patch
FROZEN_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SRC_COPIED := $(FROZEN_RTL) $(wildcard tb/*.sv tb/models/*.sv) model/bct_asm_pkg.sv model/bct_model_pkg.sv model/bct_kernels_pkg.sv
$(SRC)/src.inputs: $(PATCHES) $(SRC_COPIED) FORCE
	$(stamp)

$(SRC)/applied: $(SRC)/src.inputs
	@echo "make: patched copy"
	@rm -rf $(SRC)/rtl $(SRC)/tb $(SRC)/model $@
	@cp -r --parents $(SRC_COPIED) $(SRC)/
	@for patch in $(PATCHES); do \
	    patch -p1 --no-backup-if-mismatch -d $(SRC) < $$patch > $(SRC)/patch.log 2>&1 \
	        || { cat $(SRC)/patch.log; echo "patches: $$patch does not apply"; exit 1; }; \
	    echo "patches: $$patch changes $$(grep -c '^patching file' $(SRC)/patch.log) files"; \
	done
	@touch $@

CL_RTL ?= $(addprefix $(SRC)/,$(FROZEN_RTL))
$(CL_RTL): $(SRC)/applied ;

.PHONY: src
src: $(SRC)/applied
CL_SDC := constraints/bct_cluster_func.sdc constraints/bct_cluster_shift.sdc constraints/bct_cluster_common.sdc
# The top's settings read the partition's shares of the clock budgets from
# the partition's settings
CL_OPEN := $(CL_SETTINGS) flow/bct_complex/settings.tcl flow/common/scan_settings.tcl flow/bct_cluster/open.tcl flow/common/open.tcl flow/common/save.tcl $(CL_SDC)
CL_SRAM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib

# Partition views
# The partition's own abstract and SS timing view once the partition flow
# has written them, else an outline of the partition's frozen size with its
# ports on their edges and no timing; the outline's size is the partition
# settings' core and margins
CL_PARTITION_DIR := build/bct_complex
CL_PARTITION_OUTLINE ?= $(shell echo 'source flow/bct_complex/settings.tcl; \
    puts [format "%.3f %.3f" [expr {$$core_width + 2 * $$core_margin}] [expr {$$core_height + 2 * $$core_margin}]]' | tclsh)
CL_PARTITION_LEF ?= $(firstword $(wildcard $(CL_PARTITION_DIR)/bct_complex.lef) $(CL)/bct_complex_outline.lef)
CL_PARTITION_LIBS ?= $(wildcard $(CL_PARTITION_DIR)/bct_complex_SS.lib)
CL_PARTITION_TYPICAL ?= $(wildcard $(CL_PARTITION_DIR)/bct_complex_TT.lib)
CL_PARTITION_FAST ?= $(wildcard $(CL_PARTITION_DIR)/bct_complex_FF.lib)
CL_PARTITION_GDS ?= $(wildcard $(CL_PARTITION_DIR)/6_final.gds)
CL_PARTITION_CHAINS ?= $(wildcard $(CL_PARTITION_DIR)/scan_chains.txt)
export PARTITION_LEF = $(abspath $(CL_PARTITION_LEF))
export PARTITION_LIBS = $(abspath $(CL_PARTITION_LIBS))
export PARTITION_FAST_LIBS = $(abspath $(CL_PARTITION_FAST))
export PARTITION_CHAINS = $(abspath $(CL_PARTITION_CHAINS))
CL_OUTLINE := $(filter $(CL)/bct_complex_outline.lef,$(CL_PARTITION_LEF))

$(CL)/bct_complex_outline.lef: flow/bct_cluster/partition_outline.tcl rtl/bct_complex.sv flow/bct_complex/settings.tcl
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

# Layout stages: $(call cluster_stage,STAGE,HASHED_INPUT,SCRIPT,MORE_INPUTS,READ_INPUT,MORE_VIEWS)
define cluster_stage
$(CL)/$(1).inputs: $(2) $(3) $(4) $(CL_OPEN) $(CL_OUTLINE) FORCE
	$$(call cluster_stamp,$(CL_PARTITION_LEF) $(CL_PARTITION_LIBS) $(6))

$(CL)/$(1).odb $(CL)/$(1).def &: $(CL)/$(1).inputs
	@echo "make: bct_cluster $(1)"
	@$$(call pnr_stage,$(5),$(CL)/$(1).odb,$(3),$(CL_SETTINGS))
	@grep -h "^flow:\|^floorplan:\|^pin_order:\|^scan:" $(CL)/$(1).log | grep -v "flow: saved\|flow: [^ ]* from " || true
endef

$(eval $(call cluster_stage,2_1_floorplan,$(CL)/1_synth.v,flow/bct_cluster/floorplan.tcl,,$(CL)/1_synth.v))
$(eval $(call cluster_stage,2_2_pins,$(CL)/2_1_floorplan.def,flow/bct_cluster/pins.tcl,scripts/pin_order.tcl,$(CL)/2_1_floorplan.odb))
$(eval $(call cluster_stage,2_3_grid,$(CL)/2_2_pins.def,flow/bct_cluster/grid.tcl,flow/common/supply_nets.tcl,$(CL)/2_2_pins.odb))
$(eval $(call cluster_stage,3_1_global_place,$(CL)/2_3_grid.def,flow/bct_cluster/global_place.tcl,,$(CL)/2_3_grid.odb))
$(eval $(call cluster_stage,3_2_detail_place,$(CL)/3_1_global_place.def,flow/bct_cluster/detail_place.tcl,flow/bct_cluster/setup_repair.tcl flow/common/timing_report.tcl,$(CL)/3_1_global_place.odb))

.PHONY: cluster-synth cluster-floorplan cluster-global-place cluster-place
cluster-synth: $(CL)/1_synth.v
cluster-floorplan: $(CL)/2_3_grid.def
cluster-global-place: $(CL)/3_1_global_place.def
cluster-place: $(CL)/3_2_detail_place.def

# Scan and clock tree. The stages after the tree also time the FF corner,
# from the partition's FF view.
CL_SCAN := flow/common/scan_swap.tcl flow/bct_cluster/scan_stitch.tcl flow/common/scan_links.tcl flow/bct_cluster/setup_repair.tcl \
	flow/common/timing_report.tcl
CL_AFTER_TREE := $(CL_PARTITION_FAST)
$(eval $(call cluster_stage,3_3_scan,$(CL)/3_2_detail_place.def,flow/bct_cluster/scan.tcl,$(CL_SCAN),$(CL)/3_2_detail_place.odb,$(CL_PARTITION_CHAINS)))
$(eval $(call cluster_stage,4_1_cts,$(CL)/3_3_scan.def,flow/bct_cluster/cts.tcl,flow/bct_cluster/clock_report.tcl flow/bct_cluster/clock_common.tcl flow/common/boundary_registers.tcl flow/common/route_report.tcl flow/common/scan_order.tcl,$(CL)/3_3_scan.odb,$(CL_AFTER_TREE)))

.PHONY: cluster-scan cluster-cts
cluster-scan: $(CL)/3_3_scan.def
cluster-cts: $(CL)/4_1_cts.def

# Routing stages, on the settings of the stages after the tree
CL_ROUTE := flow/bct_cluster/route_settings.tcl flow/common/route_report.tcl flow/bct_cluster/clock_report.tcl flow/bct_cluster/clock_common.tcl \
	flow/common/boundary_registers.tcl
$(eval $(call cluster_stage,5_1_global_route,$(CL)/4_1_cts.def,flow/common/global_route.tcl,$(CL_ROUTE),$(CL)/4_1_cts.odb,$(CL_AFTER_TREE)))
$(eval $(call cluster_stage,5_2_detail_route,$(CL)/5_1_global_route.def,flow/common/detail_route.tcl,$(CL_ROUTE),$(CL)/5_1_global_route.odb,$(CL_AFTER_TREE)))
$(eval $(call cluster_stage,5_3_fill,$(CL)/5_2_detail_route.def,flow/common/fill.tcl,$(CL_ROUTE),$(CL)/5_2_detail_route.odb,$(CL_AFTER_TREE)))
$(eval $(call cluster_stage,5_4_eco,$(CL)/5_3_fill.def,flow/common/eco.tcl,$(CL_ROUTE) flow/common/eco_round.tcl flow/common/limit_repair.tcl flow/bct_cluster/supply_patches.tcl flow/bct_cluster/clock_plan.tcl,$(CL)/5_3_fill.odb,$(CL_AFTER_TREE)))
$(eval $(call cluster_stage,6_final,$(CL)/5_4_eco.def,flow/common/final.tcl,$(CL_ROUTE),$(CL)/5_4_eco.odb,$(CL_AFTER_TREE)))

.PHONY: cluster-global-route cluster-detail-route cluster-route cluster-eco cluster-final
cluster-global-route: $(CL)/5_1_global_route.def
cluster-detail-route: $(CL)/5_2_detail_route.def
cluster-route: $(CL)/5_3_fill.def
cluster-eco: $(CL)/5_4_eco.def
cluster-final: $(CL)/6_final.def

# GDS: the routed DEF merged with the cells' layouts and the partition's GDS.
# The SRAMs have no layout and keep their LEF pins.
CL_PLATFORM = $(FLOW_HOME)/platforms/asap7
CL_LEFS = $(CL_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(CL_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(CL_PLATFORM)/lef/fakeram7_256x32.lef $(abspath $(CL_PARTITION_LEF))
CL_GDS_CELLS = $(foreach vt,L R SL,$(CL_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(CL)/6_final_gds.inputs: $(CL)/6_final.def flow/common/gds_merge.py FORCE
	$(call cluster_stamp,$(CL_PARTITION_GDS) $(CL_PARTITION_LEF))
$(CL)/6_final.gds: $(CL)/6_final_gds.inputs
	@echo "make: bct_cluster GDS"
	@[ -n "$(CL_PARTITION_GDS)" ] || { echo "gds: no partition GDS in $(CL_PARTITION_DIR)"; exit 1; }
	@klayout -zz -rd def_file=$(CL)/6_final.def -rd tech_file=$(CL_PLATFORM)/KLayout/asap7.lyt -rd lef_files="$(CL_LEFS)" \
	    -rd gds_files="$(CL_GDS_CELLS)" -rd partition_gds=$(abspath $(CL_PARTITION_GDS)) -rd partition=bct_complex \
	    -rd sram_cells=fakeram7_256x32 -rd top=bct_cluster -rd out_file=$@ -r flow/common/gds_merge.py \
	    > $(CL)/6_final_gds.log 2>&1 || { tail -20 $(CL)/6_final_gds.log; exit 1; }
	@grep -h "^gds:" $(CL)/6_final_gds.log

.PHONY: cluster-gds
cluster-gds: $(CL)/6_final.gds

# Trace of every scan chain in the final layout against its record
# Hand-off views of the cluster: abstract, and a timing view for each corner,
# each written in a session of its own from constraints without the input
# drivers, as for the partition. The functional file's lines stand around
# the shared file, which it sources.
CL_VIEW_OPEN := VIEW_OPEN=flow/bct_cluster/open.tcl
$(CL)/views/bct_cluster_view.sdc: constraints/bct_cluster_func.sdc constraints/bct_cluster_common.sdc
	@mkdir -p $(@D)
	@grep -q "^set_driving_cell" $(word 2,$^) || { echo "views: no set_driving_cell line found in $(word 2,$^)"; exit 1; }
	@grep -q "^source .*bct_cluster_common.sdc" $< || { echo "views: $< does not source the shared file"; exit 1; }
	@sed -n '/^source /q;p' $< > $@
	@grep -v "^set_driving_cell" $(word 2,$^) >> $@
	@sed '1,/^source /d' $< >> $@
$(CL)/bct_cluster.lef: $(CL)/6_final.def flow/common/abstract.tcl
	@echo "make: bct_cluster abstract"
	@$(CL_VIEW_OPEN) $(call pnr_stage,$(CL)/6_final.odb,$@,flow/common/abstract.tcl,$(CL_SETTINGS))
$(CL)/bct_cluster_%.lib: $(CL)/6_final.def $(CL)/views/bct_cluster_view.sdc flow/common/timing_view.tcl
	@echo "make: bct_cluster timing view $*"
	@$(CL_VIEW_OPEN) VIEW_CORNER=$* VIEW_SDC=$(CL)/views/bct_cluster_view.sdc VIEW_SPEF=$(CL)/bct_cluster.spef \
	    $(call pnr_stage,$(CL)/6_final.odb,$@,flow/common/timing_view.tcl,$(CL_SETTINGS))
	@grep -h "^flow: $*" $(CL)/bct_cluster_$*.log

CL_VIEWS := $(CL)/6_final.gds $(CL)/bct_cluster.lef $(CL)/bct_cluster_SS.lib $(CL)/bct_cluster_FF.lib
.PHONY: cluster-views
cluster-views: $(CL_VIEWS)
	@ls -s --block-size=K $(CL_VIEWS) $(CL)/bct_cluster.v $(CL)/bct_cluster.spef

.PHONY: cluster-scan-check cluster-scan-check-bad
cluster-scan-check: $(CL)/6_final.def flow/bct_cluster/scan_check.tcl
	@mkdir -p $(CL)/checks
	@$(call pnr_stage,$(CL)/6_final.odb,$(CL)/checks/scan_check.odb,flow/bct_cluster/scan_check.tcl,$(CL_SETTINGS)); \
	    status=$$?; grep -h "^scan:" $(CL)/checks/scan_check.log; exit $$status

# The damaged record swaps the first two top flops after the partition in
# chain 0
cluster-scan-check-bad: $(CL)/6_final.def flow/bct_cluster/scan_check.tcl
	@mkdir -p $(CL)/checks/damaged
	@awk '$$1 == 0 && $$3 !~ /^u_core/ && $$2 > 0 && n < 2 { line[n++] = NR } { text[NR] = $$0 } \
	    END { if (n < 2) exit 1; swap = text[line[0]]; text[line[0]] = text[line[1]]; text[line[1]] = swap; \
	    for (i = 1; i <= NR; i++) print text[i] }' $(CL)/scan_chains.txt > $(CL)/checks/damaged/scan_chains.txt \
	    || { echo "scan: the damaged record is not damaged"; exit 1; }
	@( SCAN_RECORD=$(CL)/checks/damaged/scan_chains.txt \
	    $(call pnr_stage,$(CL)/6_final.odb,$(CL)/checks/damaged/scan_check.odb,flow/bct_cluster/scan_check.tcl,$(CL_SETTINGS)) ) \
	    > /dev/null; status=$$?; grep -h "FAIL\|differs" $(CL)/checks/damaged/scan_check.log; \
	    if [ $$status -eq 0 ]; then echo "scan: the damaged record passed"; exit 1; fi; \
	    grep -q "^scan: chain 0, .* record differs" $(CL)/checks/damaged/scan_check.log \
	    && grep -q "^scan: FAIL, 1 chains" $(CL)/checks/damaged/scan_check.log \
	    && echo "scan: the damaged record failed on chain 0, as it must"

# Whole sign-off of the routed top, one run at a time, once the partition has
# passed its own
.PHONY: cluster-signoff
cluster-signoff: $(CL)/6_final.gds
	@signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) signoff/bct_cluster.toml --out build/signoff/bct_cluster \
	    > $(CL)/signoff.log 2>&1; status=$$?; tail -3 $(CL)/signoff.log; exit $$status

# Pictures
CL_PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/bct_cluster/image.tcl
.PHONY: cluster-pictures
cluster-pictures: runs/bct_cluster_floorplan.png runs/bct_cluster_placement.png runs/bct_cluster_route.png
runs/bct_cluster_floorplan.png: $(CL)/2_3_grid.def flow/bct_cluster/image.tcl
	@PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) PICTURE_DENSITY=0 $(CL_PICTURE) > $(CL)/picture_floorplan.log 2>&1
	@ls -s --block-size=K $@
runs/bct_cluster_placement.png: $(CL)/3_2_detail_place.def flow/bct_cluster/image.tcl
	@PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) PICTURE_DENSITY=1 $(CL_PICTURE) > $(CL)/picture_placement.log 2>&1
	@ls -s --block-size=K $@
runs/bct_cluster_route.png: $(CL)/6_final.def flow/bct_cluster/image.tcl
	@PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) PICTURE_DENSITY=0 PICTURE_WIDTH=520 $(CL_PICTURE) > $(CL)/picture_route.log 2>&1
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

# Floorplan check of the placed top, and the same check seen to fail on a
# damaged copy with two south pins swapped and core 2 mirrored. The check
# reads the legal placement: global placement left tie cells at the north
# pins up to 2 nm beyond the core's edge.
CL_CHECK_STAGE := 3_2_detail_place
CL_CHECKS := $(CL)/checks
CL_FLOORPLAN_CHECK = FLOORPLAN_DEF=$(CL)/2_3_grid.def LEVEL=bct_cluster \
	openroad -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl
.PHONY: cluster-floorplan-check cluster-floorplan-check-bad ci-floorplan-cluster
cluster-floorplan-check: $(CL)/2_3_grid.def $(CL)/$(CL_CHECK_STAGE).def scripts/check_floorplan.tcl
	@mkdir -p $(CL_CHECKS)
	@PLACED_DEF=$(CL)/$(CL_CHECK_STAGE).def $(CL_FLOORPLAN_CHECK) > $(CL_CHECKS)/floorplan.log 2>&1; \
	    status=$$?; grep "^floorplan:" $(CL_CHECKS)/floorplan.log; \
	    [ $$status -eq 0 ] && grep -q "^floorplan: \(PASS\|OPEN, .*\)$$" $(CL_CHECKS)/floorplan.log \
	    || { grep -v "^floorplan:" $(CL_CHECKS)/floorplan.log | tail -5; exit 1; }

cluster-floorplan-check-bad: $(CL)/2_3_grid.def $(CL)/$(CL_CHECK_STAGE).def scripts/check_floorplan.tcl
	@mkdir -p $(CL_CHECKS)/damaged
	@sed -e '/^    - smp_data_i\[[01]\] + NET /{s/\[0\]/[x]/g; s/\[1\]/[0]/g; s/\[x\]/[1]/g}' \
	    -e 's/^\(    - u_core2 bct_complex + [A-Z]* ( [0-9]* [0-9]* )\) N ;$$/\1 FN ;/' \
	    $(CL)/$(CL_CHECK_STAGE).def > $(CL_CHECKS)/damaged/placed.def
	@[ $$(cmp -l $(CL)/$(CL_CHECK_STAGE).def $(CL_CHECKS)/damaged/placed.def 2>/dev/null | wc -l) -gt 0 ] \
	    || { echo "floorplan: the damaged copy is not damaged"; exit 1; }
	@PLACED_DEF=$(CL_CHECKS)/damaged/placed.def $(CL_FLOORPLAN_CHECK) > $(CL_CHECKS)/damaged/check.log 2>&1; \
	    status=$$?; grep "FAIL" $(CL_CHECKS)/damaged/check.log | cut -c1-160 | head -5; \
	    if [ $$status -eq 0 ]; then echo "floorplan: the damaged copy passed"; exit 1; fi; \
	    grep -q "^floorplan: FAIL, " $(CL_CHECKS)/damaged/check.log \
	    && grep -q "FAIL pins" $(CL_CHECKS)/damaged/check.log && grep -q "FAIL partitions" $(CL_CHECKS)/damaged/check.log \
	    && echo "floorplan: the damaged copy failed on its pins and partitions, as it must"

ci-floorplan-cluster:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j1 cluster-place cluster-floorplan-check cluster-floorplan-check-bad \
	&& echo "ci-floorplan-cluster: passed in $$(( $$(date +%s) - start )) s"

# Clock tree tables of both levels at the tree stage and routed, read from
# the layouts in the build as they stand (nothing is rebuilt), for the run
# record; CLOCK_TABLE_ESTIMATES=layers estimates the tree stages from the
# layer values alone, as release 1.2's flow did
CLOCK_TABLES := $(CL)/clock_tables
CLOCK_TABLE_OUT ?= runs/clock_tree_tables.rst
CLOCK_TABLE_TITLE ?= Clock tree tables
CLOCK_TABLE_ESTIMATES ?= rules
.PHONY: clock-tables
clock-tables:
	@mkdir -p $(CLOCK_TABLES)
	@for stage in $(CX)/4_1_cts:complex_tree:$(CX_SETTINGS) $(CX)/6_final:complex_routed:$(CX_SETTINGS) \
	    $(CL)/4_1_cts:cluster_tree:$(CL_SETTINGS) $(CL)/5_3_fill:cluster_fill:$(CL_SETTINGS) \
	    $(CL)/6_final:cluster_routed:$(CL_SETTINGS); do \
	    IFS=: read layout name settings <<< "$$stage"; \
	    test -f $$layout.odb || { echo "clock tables: FAIL missing $$layout.odb"; exit 1; }; \
	    echo "clock tables: $$layout"; \
	    TABLE_ESTIMATES=$(CLOCK_TABLE_ESTIMATES) $(call pnr_stage,$$layout.odb,$(CLOCK_TABLES)/$$name.odb,scripts/clock_tree_table.tcl,$$settings) || exit 1; \
	    grep -h "^table:" $(CLOCK_TABLES)/$$name.log; \
	done
	@python3 scripts/clock_tree_summary.py \
	    --pair "Partition:$(CLOCK_TABLES)/complex_tree:$(CLOCK_TABLES)/complex_routed:$(CX)/6_final.def" \
	    --pair "Top:$(CLOCK_TABLES)/cluster_tree:$(CLOCK_TABLES)/cluster_fill:$(CL)/5_3_fill.def" \
	    "$(CLOCK_TABLE_TITLE)" "partition, tree stage=$(CLOCK_TABLES)/complex_tree" \
	    "partition, routed=$(CLOCK_TABLES)/complex_routed" "top, tree stage=$(CLOCK_TABLES)/cluster_tree" \
	    "top, routed before the ECO=$(CLOCK_TABLES)/cluster_fill" "top, routed=$(CLOCK_TABLES)/cluster_routed" \
	    > $(CLOCK_TABLE_OUT)
	@echo "clock tables: wrote $(CLOCK_TABLE_OUT)"
