# Hand-off views for chip integration

HANDOFF ?= build/handoff
HANDOFF_WORK := $(HANDOFF)-work
HANDOFF_SPEF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# Built levels, and the sign-off runs whose extracted parasitics are handed
# off
HANDOFF_COMPLEX_BUILD ?= build/bct_complex
HANDOFF_CLUSTER_BUILD ?= build/bct_cluster
HANDOFF_COMPLEX_SIGNOFF ?= build/signoff/bct_complex
HANDOFF_CLUSTER_SIGNOFF ?= build/signoff/bct_cluster

# Copy a view unless the copy is already the same: $(call handoff_copy,SOURCE)
define handoff_copy
	@mkdir -p $(@D)
	@cmp -s $(1) $@ || { cp $(1) $@.new && mv $@.new $@ && echo "handoff: copied $(1)"; }
endef

# Content stamp of files that are hashed but never named as prerequisites,
# so that the hand-off never starts a layout flow: $(call handoff_stamp,FILES)
define handoff_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Views of one level:
# $(call handoff_level,LEVEL,BUILD,SIGNOFF,LIB_CORNERS,SETTINGS,OPEN_SCRIPT)
define handoff_level
$(1)_HANDOFF_VIEWS := $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef \
	$(foreach corner,$(4),$(HANDOFF)/$(1)/$(1)_$(corner).lib) \
	$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_lvs.v \
	$(foreach corner,$(HANDOFF_SPEF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc) $(HANDOFF)/$(1)/$(1)_scan_chains.txt

# Layout, abstract, timing views and the netlist of the final stage
$(HANDOFF)/$(1)/$(1).gds: FORCE | handoff-inputs
	$$(call handoff_copy,$(2)/6_final.gds)
$(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v $(foreach corner,$(4),$(HANDOFF)/$(1)/$(1)_$(corner).lib): \
	$(HANDOFF)/$(1)/%: FORCE | handoff-inputs
	$$(call handoff_copy,$(2)/$$*)

# Scan chains in shift order, for test pattern generation
$(HANDOFF)/$(1)/$(1)_scan_chains.txt: FORCE | handoff-inputs
	$$(call handoff_copy,$(2)/scan_chains.txt)

# Parasitics as sign-off extracts them
$(HANDOFF)/$(1)/$(1)_%.spef: FORCE | handoff-inputs
	$$(call handoff_copy,$(3)/parasitics/$$*.spef)

# Netlist with taps and fillers
$(HANDOFF_WORK)/$(1)/layout.inputs: flow/common/handoff_netlist.tcl $(5) flow/common/scan_settings.tcl $(6) flow/common/open.tcl FORCE | handoff-inputs
	$$(call handoff_stamp,$(2)/6_final.odb)
$(HANDOFF)/$(1)/$(1)_lvs.v: $(HANDOFF_WORK)/$(1)/layout.inputs
	@echo "handoff: $(1) netlist for LVS"
	@HANDOFF_OPEN=$(6) $$(call pnr_stage,$(2)/6_final.odb,$(HANDOFF_WORK)/$(1)/$(1)_lvs.v,flow/common/handoff_netlist.tcl,$(5))
	@grep -h "^handoff:" $(HANDOFF_WORK)/$(1)/$(1)_lvs.log
	@mkdir -p $$(@D)
	@mv $(HANDOFF_WORK)/$(1)/$(1)_lvs.v $$@

# Constraints of each mode on the built tree, written with every port delay
# resolved and then read back alone, which must give the same times at
# every port
$(1)_HANDOFF_SPEF := SS $(3)/parasitics/SS.spef FF $(3)/parasitics/FF.spef
$(HANDOFF_WORK)/$(1)/constraints.inputs: flow/common/handoff_sdc.tcl $(5) flow/common/scan_settings.tcl $(6) flow/common/open.tcl $(wildcard constraints/$(1)_*.sdc) FORCE | handoff-inputs
	$$(call handoff_stamp,$(2)/6_final.odb $(3)/parasitics/SS.spef $(3)/parasitics/FF.spef)
$(HANDOFF)/$(1)/$(1)_%.sdc: $(HANDOFF_WORK)/$(1)/constraints.inputs
	@echo "handoff: $(1) constraints of mode $$*"
	@HANDOFF_OPEN=$(6) HANDOFF_SDC=constraints/$(1)_$$*.sdc HANDOFF_SPEF="$$($(1)_HANDOFF_SPEF)" \
	    $$(call pnr_stage,$(2)/6_final.odb,$(HANDOFF_WORK)/$(1)/$(1)_$$*.sdc,flow/common/handoff_sdc.tcl,$(5))
	@HANDOFF_OPEN=$(6) HANDOFF_SDC=$(HANDOFF_WORK)/$(1)/$(1)_$$*.sdc HANDOFF_SPEF="$$($(1)_HANDOFF_SPEF)" \
	    HANDOFF_REFERENCE=$(HANDOFF_WORK)/$(1)/$(1)_$$*.ports \
	    $$(call pnr_stage,$(2)/6_final.odb,$(HANDOFF_WORK)/$(1)/$(1)_$$*_readback.txt,flow/common/handoff_sdc.tcl,$(5))
	@grep -h "^handoff: PASS" $(HANDOFF_WORK)/$(1)/$(1)_$$*_readback.log
	@mkdir -p $$(@D)
	@cp $(HANDOFF_WORK)/$(1)/$(1)_$$*.sdc $$@
endef

$(eval $(call handoff_level,bct_complex,$(HANDOFF_COMPLEX_BUILD),$(HANDOFF_COMPLEX_SIGNOFF),SS TT FF,flow/bct_complex/settings.tcl,flow/common/open.tcl))
$(eval $(call handoff_level,bct_cluster,$(HANDOFF_CLUSTER_BUILD),$(HANDOFF_CLUSTER_SIGNOFF),SS FF,flow/bct_cluster/settings.tcl,flow/bct_cluster/open.tcl))

# Every input must already be built, and each sign-off run must have judged
# the layout that is handed off
HANDOFF_LEVELS ?= bct_complex bct_cluster
.PHONY: handoff-inputs
handoff-inputs:
	@python3 scripts/handoff_inputs.py \
	    $(if $(filter bct_complex,$(HANDOFF_LEVELS)),--level bct_complex $(HANDOFF_COMPLEX_BUILD) $(HANDOFF_COMPLEX_SIGNOFF) "SS TT FF") \
	    $(if $(filter bct_cluster,$(HANDOFF_LEVELS)),--level bct_cluster $(HANDOFF_CLUSTER_BUILD) $(HANDOFF_CLUSTER_SIGNOFF) "SS FF") \
	    --spef-corners "$(HANDOFF_SPEF_CORNERS)"

# Both levels and the manifest beside them
.PHONY: handoff handoff-complex handoff-cluster
handoff-complex: $(bct_complex_HANDOFF_VIEWS)
handoff-cluster: $(bct_cluster_HANDOFF_VIEWS)
handoff: $(bct_complex_HANDOFF_VIEWS) $(bct_cluster_HANDOFF_VIEWS)
	@python3 scripts/handoff_manifest.py $(HANDOFF) bct_complex:$(HANDOFF_COMPLEX_SIGNOFF) bct_cluster:$(HANDOFF_CLUSTER_SIGNOFF) --patches $(PATCHES)
	@echo "handoff: $$(grep -c '^bct_' $(HANDOFF)/MANIFEST) files in $(HANDOFF), listed in $(HANDOFF)/MANIFEST"

# The read-back check seen to fail: one damaged copy of the partition's
# functional constraints has a port delay 1 ps short, and another sources
# the arrival script again
HANDOFF_DAMAGED := $(HANDOFF_WORK)/damaged
.PHONY: handoff-sdc-bad
handoff-sdc-bad: $(HANDOFF)/bct_complex/bct_complex_func.sdc
	@mkdir -p $(HANDOFF_DAMAGED)
	@awk '!done && /^set_input_delay [0-9.]+ .* -max / { $$2 = sprintf("%.4f", $$2 - 1); done = 1 } { print } END { if (!done) exit 1 }' \
	    $< > $(HANDOFF_DAMAGED)/short_delay.sdc || { echo "handoff: the damaged copy is not damaged"; exit 1; }
	@{ echo "source /opt/signoff/sdc.tcl"; cat $<; } > $(HANDOFF_DAMAGED)/arrival_script.sdc
	@for damage in short_delay arrival_script; do \
	    if ( HANDOFF_OPEN=flow/common/open.tcl HANDOFF_SDC=$(HANDOFF_DAMAGED)/$$damage.sdc HANDOFF_SPEF="$(bct_complex_HANDOFF_SPEF)" \
	        HANDOFF_REFERENCE=$(HANDOFF_WORK)/bct_complex/bct_complex_func.ports \
	        $(call pnr_stage,$(HANDOFF_COMPLEX_BUILD)/6_final.odb,$(HANDOFF_DAMAGED)/$$damage.txt,flow/common/handoff_sdc.tcl,flow/bct_complex/settings.tcl) ) > /dev/null; \
	    then echo "handoff: the damaged copy $$damage passed"; exit 1; fi; \
	    grep -h "^handoff: FAIL" $(HANDOFF_DAMAGED)/$$damage.log | cut -c1-160 | head -3; \
	done
	@grep -q "^handoff: FAIL 2 of [0-9]* port times differ" $(HANDOFF_DAMAGED)/short_delay.log \
	    && grep -q "^handoff: FAIL arrival_script.sdc refers to the arrival script" $(HANDOFF_DAMAGED)/arrival_script.log \
	    && echo "handoff: both damaged copies failed on their damage, as they must"

# Integration tables of the top from its built views and the port times of
# its hand-off constraints
.PHONY: handoff-tables
handoff-tables: $(HANDOFF)/bct_cluster/bct_cluster_func.sdc $(HANDOFF)/bct_cluster/bct_cluster_shift.sdc
	@python3 scripts/pin_map.py --def $(HANDOFF_CLUSTER_BUILD)/6_final.def --lef $(HANDOFF_CLUSTER_BUILD)/bct_cluster.lef \
	    --liberty $(HANDOFF_CLUSTER_BUILD)/bct_cluster_SS.lib $(HANDOFF_CLUSTER_BUILD)/bct_cluster_FF.lib \
	    --ports $(HANDOFF_WORK)/bct_cluster/bct_cluster_func.ports $(HANDOFF_WORK)/bct_cluster/bct_cluster_shift.ports \
	    --chains $(HANDOFF_CLUSTER_BUILD)/scan_chains.txt \
	    --settings flow/bct_cluster/settings.tcl --out doc/integration_tables.rst
