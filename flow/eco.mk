# ---------------------------------------------------------------------------
# Status topology ECO on the routed top of release 1.3

ECO := build/bct_cluster_eco
ECO_PATCH := eco/status_topology.patch
ECO_BASE := $(CL)/6_final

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
