# Tool commands of the flow

THREADS ?= 4

# Synthesis: $(call synthesize,TOP,OUT_DIR,SDC,FILES)
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) $(THREADS) $(4) > $(2)/synth.log 2>&1 \
	|| { tail -20 $(2)/synth.log; exit 1; }

# Place and route: $(call pnr_stage,INPUT,OUTPUT,SCRIPT,SETTINGS)
pnr_stage = STAGE_IN=$(1) STAGE_OUT=$(2) LEVEL_SETTINGS=$(4) \
	laypnr -exit -no_splash -threads $(THREADS) -log $(basename $(2)).log $(3) > /dev/null 2>&1 \
	|| { tail -20 $(basename $(2)).log; exit 1; }

# Equivalence of a layout netlist with the RTL:
# $(call equivalence,TOP,NETLIST,STAGES,OUT_DIR,SCAN_ENABLE,SCAN_OUT,FILES)
equivalence = tools/equivalence.sh $(1) $(2) $(3) $(4) $(5) $(6) $(THREADS) $(7)

# Lines of a place-and-route log that tell of a constraint that matches nothing
unmatched_constraint = STA-0(36[0-9]|47[0-9])|not found\.|does nothing

# Tools that the checks need on the path
TOOL_COMMANDS := signoff verilator openroad gatesyn laypnr eqcheck poppy

.PHONY: tools-check
tools-check:
	@for tool in $(TOOL_COMMANDS); do \
	    command -v $$tool > /dev/null || { echo "tools: $$tool not found"; exit 1; }; \
	done; echo "tools: all found"
