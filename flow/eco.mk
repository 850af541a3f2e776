# ---------------------------------------------------------------------------
# Status topology ECO on the routed top of release 1.3

ECO := build/bct_cluster_eco
ECO_PATCH := eco/status_topology.patch
ECO_BASE := $(CL)/6_final
# The release whose routed top the ECO starts from
ECO_BASE_COMMIT := 49cca71

# Patched copy of the frozen RTL, bench and model
ECO_COPIED := $(CL_RTL) $(wildcard tb/*.sv tb/models/*.sv) model/bct_asm_pkg.sv model/bct_model_pkg.sv model/bct_kernels_pkg.sv
$(ECO)/src.inputs: $(ECO_PATCH) $(ECO_COPIED) FORCE
	$(stamp)

$(ECO)/src/applied: $(ECO)/src.inputs
	@echo "make: ECO patched copy"
	@rm -rf $(ECO)/src && mkdir -p $(ECO)/src
	@cp -r --parents $(ECO_COPIED) $(ECO)/src/
	@patch -p1 --no-backup-if-mismatch -d $(ECO)/src < $(ECO_PATCH) > $(ECO)/src/patch.log 2>&1 \
	    || { cat $(ECO)/src/patch.log; echo "eco: $(ECO_PATCH) does not apply"; exit 1; }
	@grep -q "^patching file" $(ECO)/src/patch.log && touch $@
	@echo "eco: $$(grep -c '^patching file' $(ECO)/src/patch.log) files patched"

.PHONY: eco-src
eco-src: $(ECO)/src/applied

# Synthesis of the patched copy, as the base top's
ECO_RTL := $(addprefix $(ECO)/src/,$(CL_RTL))
$(ECO)/1_synth.inputs: $(ECO)/src/applied $(CL_SDC) tools/synth.tcl FORCE
	$(call cluster_stamp,$(ECO_RTL) $(CL_PARTITION_LIBS))

$(ECO)/1_synth.v: $(ECO)/1_synth.inputs
	@echo "make: ECO synthesis"
	@mkdir -p $(ECO)/synth
	@SYNTH_BLACKBOXES=bct_complex SYNTH_MACRO_LIBS="$(CL_SRAM_LIB) $(PARTITION_LIBS)" \
	    $(call synthesize,bct_cluster,$(ECO)/synth,constraints/bct_cluster_func.sdc,$(ECO_RTL))
	@cp $(ECO)/synth/synth.v $@
	@grep -h "^synthesis:" $(ECO)/synth/synth.log

.PHONY: eco-synth
eco-synth: $(ECO)/1_synth.v

# Registers whose inputs differ between the base and the patched netlist
ECO_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
$(ECO)/points.inputs: $(CL)/1_synth.v $(ECO)/1_synth.v tools/eco_equivalence.sh FORCE
	$(stamp)
$(ECO)/points.txt: $(ECO)/points.inputs
	@echo "make: ECO points"
	@status=0; THREADS=$(THREADS) tools/eco_equivalence.sh $(CL)/1_synth.v $(ECO)/1_synth.v $(ECO)/points $(ECO_RTL) \
	    > $(ECO)/points.log 2>&1 || status=$$?; cat $(ECO)/points.log; \
	    [ $$status -eq 1 ] || { echo "eco: the netlists do not differ by a listed set of points"; exit 1; }
	@cp $(ECO)/points/points.txt $@

# The patch: the cones of those inputs, down to nets that the layout has
$(ECO)/patch.inputs: $(ECO)/points.txt $(CL)/1_synth.v $(ECO)/1_synth.v $(ECO_BASE).def flow/eco/netlist_diff.py FORCE
	$(stamp)
$(ECO)/patch.tcl: $(ECO)/patch.inputs
	@echo "make: ECO patch"
	@python3 flow/eco/netlist_diff.py $(CL)/1_synth.v $(ECO)/1_synth.v $(ECO)/points.txt $(ECO_BASE).def $@ \
	    --lib-dir $(ECO_LIB_DIR) > $(ECO)/patch.log 2>&1 || { tail -5 $(ECO)/patch.log; exit 1; }
	@grep "^eco:" $(ECO)/patch.log | grep -v "^eco: add"

# The patch applied to the routed base, only new and touched nets routed
$(ECO)/5_1_apply.inputs: $(ECO)/patch.tcl $(ECO_BASE).def $(CL)/bct_cluster.spef flow/eco/apply.tcl $(CL_ROUTE) $(CL_OPEN) FORCE
	$(call cluster_stamp,$(CL_PARTITION_LEF) $(CL_PARTITION_LIBS) $(CL_AFTER_TREE))
$(ECO)/5_1_apply.odb $(ECO)/5_1_apply.def &: $(ECO)/5_1_apply.inputs
	@echo "make: ECO apply"
	@ECO_PATCH=$(ECO)/patch.tcl ECO_BASE_SPEF=$(CL)/bct_cluster.spef $(call pnr_stage,$(ECO_BASE).odb,$(ECO)/5_1_apply.odb,flow/eco/apply.tcl,$(CL_SETTINGS))
	@grep -h "^eco: \(added\|remove\|place\|tap\|repair\|base nets\|worst\)" $(ECO)/5_1_apply.log

.PHONY: eco-points eco-patch eco-apply
eco-points: $(ECO)/points.txt
eco-patch: $(ECO)/patch.tcl
eco-apply: $(ECO)/5_1_apply.def

# Final reports, netlist and parasitics of the ECO'd top
$(ECO)/6_final.inputs: $(ECO)/5_1_apply.def flow/common/final.tcl $(CL_ROUTE) $(CL_OPEN) FORCE
	$(call cluster_stamp,$(CL_PARTITION_LEF) $(CL_PARTITION_LIBS) $(CL_AFTER_TREE))
$(ECO)/6_final.odb $(ECO)/6_final.def &: $(ECO)/6_final.inputs
	@echo "make: ECO final"
	@$(call pnr_stage,$(ECO)/5_1_apply.odb,$(ECO)/6_final.odb,flow/common/final.tcl,$(CL_SETTINGS))
	@grep -h "^flow:" $(ECO)/6_final.log | grep -v "flow: saved\|flow: [^ ]* from " || true

# GDS, as the base top's
$(ECO)/6_final_gds.inputs: $(ECO)/6_final.def flow/common/gds_merge.py FORCE
	$(call cluster_stamp,$(CL_PARTITION_GDS) $(CL_PARTITION_LEF))
$(ECO)/6_final.gds: $(ECO)/6_final_gds.inputs
	@echo "make: ECO GDS"
	@[ -n "$(CL_PARTITION_GDS)" ] || { echo "gds: no partition GDS in $(CL_PARTITION_DIR)"; exit 1; }
	@klayout -zz -rd def_file=$(ECO)/6_final.def -rd tech_file=$(CL_PLATFORM)/KLayout/asap7.lyt -rd lef_files="$(CL_LEFS)" \
	    -rd gds_files="$(CL_GDS_CELLS)" -rd partition_gds=$(abspath $(CL_PARTITION_GDS)) -rd partition=bct_complex \
	    -rd sram_cells=fakeram7_256x32 -rd top=bct_cluster -rd out_file=$@ -r flow/common/gds_merge.py \
	    > $(ECO)/6_final_gds.log 2>&1 || { tail -20 $(ECO)/6_final_gds.log; exit 1; }
	@grep -h "^gds:" $(ECO)/6_final_gds.log

.PHONY: eco-final eco-gds
eco-final: $(ECO)/6_final.def
eco-gds: $(ECO)/6_final.gds

# Hand-off views of the ECO'd top, as the base top's: abstract and a timing
# view for each corner, each in a session of its own; the scan chains are
# the base's, which the ECO leaves as they are
$(ECO)/bct_cluster.lef: $(ECO)/6_final.def flow/common/abstract.tcl
	@echo "make: ECO abstract"
	@$(CL_VIEW_OPEN) $(call pnr_stage,$(ECO)/6_final.odb,$@,flow/common/abstract.tcl,$(CL_SETTINGS))
$(ECO)/bct_cluster_%.lib: $(ECO)/6_final.def $(CL)/views/bct_cluster_view.sdc flow/common/timing_view.tcl
	@echo "make: ECO timing view $*"
	@$(CL_VIEW_OPEN) VIEW_CORNER=$* VIEW_SDC=$(CL)/views/bct_cluster_view.sdc VIEW_SPEF=$(ECO)/bct_cluster.spef \
	    $(call pnr_stage,$(ECO)/6_final.odb,$@,flow/common/timing_view.tcl,$(CL_SETTINGS))
	@grep -h "^flow: $*" $(ECO)/bct_cluster_$*.log
$(ECO)/scan_chains.txt: $(CL)/scan_chains.txt
	@cp $< $@

ECO_VIEWS := $(ECO)/6_final.gds $(ECO)/bct_cluster.lef $(ECO)/bct_cluster_SS.lib $(ECO)/bct_cluster_FF.lib $(ECO)/scan_chains.txt
.PHONY: eco-views
eco-views: $(ECO_VIEWS)
	@ls -s --block-size=K $(ECO_VIEWS) $(ECO)/bct_cluster.v $(ECO)/bct_cluster.spef

# Whole sign-off of the ECO'd top
.PHONY: eco-signoff
eco-signoff: $(ECO_VIEWS)
	@signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) signoff/bct_cluster_eco.toml --out build/signoff/bct_cluster_eco \
	    > $(ECO)/signoff.log 2>&1; status=$$?; tail -3 $(ECO)/signoff.log; exit $$status

# Trace of every scan chain in the ECO'd layout against the base's record
.PHONY: eco-scan-check
eco-scan-check: $(ECO)/6_final.def $(ECO)/scan_chains.txt flow/bct_cluster/scan_check.tcl
	@mkdir -p $(ECO)/checks
	@SCAN_RECORD=$(ECO)/scan_chains.txt \
	    $(call pnr_stage,$(ECO)/6_final.odb,$(ECO)/checks/scan_check.odb,flow/bct_cluster/scan_check.tcl,$(CL_SETTINGS)); \
	    status=$$?; grep -h "^scan:" $(ECO)/checks/scan_check.log; exit $$status

# Pictures of the ECO'd top with the added cells and their nets marked
.PHONY: eco-pictures
eco-pictures: runs/bct_cluster_eco.png
runs/bct_cluster_eco.png: $(ECO)/6_final.def $(ECO)/5_1_apply.changes flow/eco/picture.tcl
	@PARTITION_LEF=$(abspath $(CL_PARTITION_LEF)) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_CHANGES=$(ECO)/5_1_apply.changes \
	    PICTURE_PNG=$@ PICTURE_ZOOM_PNG=runs/bct_cluster_eco_cells.png \
	    openroad -exit -no_splash flow/eco/picture.tcl > $(ECO)/picture.log 2>&1 || { tail -5 $(ECO)/picture.log; exit 1; }
	@grep "^picture:" $(ECO)/picture.log
	@ls -s --block-size=K $@ runs/bct_cluster_eco_cells.png
