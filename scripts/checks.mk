# Own checks beside sign-off

CHECKS := build/checks

# Inputs: each level's final netlist, parasitics, routed layout and chain
# description. The top is the ECO'd top of the release, with the patched
# RTL; give the base top's files on the command line to check the base. The
# checks fail on any that is missing; give interim files on the command line
# to try a check before the flows reach the end.
CHECK_PARTITION_NETLIST ?= build/bct_complex/bct_complex.v
CHECK_PARTITION_SPEF ?= build/bct_complex/bct_complex.spef
CHECK_PARTITION_LEF ?= build/bct_complex/bct_complex.lef
CHECK_PARTITION_CHAINS ?= build/bct_complex/scan_chains.txt
CHECK_TOP_NETLIST ?= build/bct_cluster_eco/bct_cluster.v
CHECK_TOP_SPEF ?= build/bct_cluster_eco/bct_cluster.spef
CHECK_TOP_CHAINS ?= build/bct_cluster_eco/scan_chains.txt
CHECK_DESIGN ?= designs/bct_cluster_eco.json
CHECK_FEEDER ?= build/bct_cluster_eco/src/rtl/bct_feeder.sv

# Interim top netlist, written from the last layout stage of the top
CHECK_INTERIM_DEF ?= $(lastword $(sort $(wildcard build/bct_cluster/[3-6]_*.def)))
.PHONY: check-interim-netlist
check-interim-netlist:
	@[ -n "$(CHECK_INTERIM_DEF)" ] || { echo "netlist: no placed top layout"; exit 1; }
	@mkdir -p $(CHECKS)/interim
	@NETLIST_DEF=$(CHECK_INTERIM_DEF) NETLIST_OUT=$(CHECKS)/interim/bct_cluster.v NETLIST_PARTITION_LEF=$(CHECK_PARTITION_LEF) \
	    openroad -exit -no_splash -threads 1 scripts/check_write_netlist.tcl > $(CHECKS)/interim.log 2>&1; \
	    status=$$?; grep "^netlist:" $(CHECKS)/interim.log; exit $$status

# Flat timing of both modes at SS and FF
FLAT_INPUTS = $(CHECK_TOP_NETLIST) $(CHECK_TOP_SPEF) $(CHECK_PARTITION_NETLIST)
.PHONY: check-flat-timing check-flat-timing-bad
check-flat-timing:
	@tclsh scripts/check_flat_timing.tcl $(FLAT_INPUTS) $(CHECK_PARTITION_SPEF) $(CHECKS)/flat_timing

# The damaged copy gives the partition's parasitics ten times their
# capacitance, so its paths miss setup by far
check-flat-timing-bad:
	@mkdir -p $(CHECKS)/damaged
	@[ -f $(CHECK_PARTITION_SPEF) ] || { echo "flat_timing: FAIL missing input $(CHECK_PARTITION_SPEF)"; exit 1; }
	@sed 's/^\*C_UNIT 1 \([PF]F\)$$/*C_UNIT 10 \1/' $(CHECK_PARTITION_SPEF) > $(CHECKS)/damaged/bct_complex.spef
	@grep -q "^\*C_UNIT 10 [PF]F$$" $(CHECKS)/damaged/bct_complex.spef || { echo "flat_timing: the damaged copy is not damaged"; exit 1; }
	@tclsh scripts/check_flat_timing.tcl $(FLAT_INPUTS) $(CHECKS)/damaged/bct_complex.spef $(CHECKS)/damaged/flat_timing \
	    > $(CHECKS)/damaged/flat_timing.log 2>&1; status=$$?; tail -1 $(CHECKS)/damaged/flat_timing.log; \
	    if [ $$status -eq 0 ]; then echo "flat_timing: the damaged copy passed"; exit 1; fi; \
	    grep -q "^flat_timing: FAIL, worst slack" $(CHECKS)/damaged/flat_timing.log \
	    && grep -q "^flat_timing: func SS setup -" $(CHECKS)/damaged/flat_timing.log \
	    && echo "flat_timing: the damaged copy failed on its setup slack, as it must"

# Clock skew against the clock budgets at SS and FF
.PHONY: check-skew check-skew-bad
check-skew:
	@tclsh scripts/check_skew.tcl $(FLAT_INPUTS) $(CHECK_PARTITION_SPEF) $(CHECKS)/skew

# The same damage delays every partition's tree against the top's
check-skew-bad:
	@mkdir -p $(CHECKS)/damaged
	@[ -f $(CHECK_PARTITION_SPEF) ] || { echo "skew: FAIL missing input $(CHECK_PARTITION_SPEF)"; exit 1; }
	@sed 's/^\*C_UNIT 1 \([PF]F\)$$/*C_UNIT 10 \1/' $(CHECK_PARTITION_SPEF) > $(CHECKS)/damaged/bct_complex.spef
	@grep -q "^\*C_UNIT 10 [PF]F$$" $(CHECKS)/damaged/bct_complex.spef || { echo "skew: the damaged copy is not damaged"; exit 1; }
	@tclsh scripts/check_skew.tcl $(FLAT_INPUTS) $(CHECKS)/damaged/bct_complex.spef $(CHECKS)/damaged/skew \
	    > $(CHECKS)/damaged/skew.log 2>&1; status=$$?; tail -1 $(CHECKS)/damaged/skew.log; \
	    if [ $$status -eq 0 ]; then echo "skew: the damaged copy passed"; exit 1; fi; \
	    grep -q "^skew: FF sinks FAIL" $(CHECKS)/damaged/skew.log && grep -q "^skew: FAIL, worst" $(CHECKS)/damaged/skew.log \
	    && echo "skew: the damaged copy failed on its sink range, as it must"

# The pending list seen to fail the skew check: a row for a budget that
# passes (every sink within 100 ps) and a row in the old form with colons
.PHONY: check-skew-pending-bad
check-skew-pending-bad:
	@mkdir -p $(CHECKS)/damaged
	@for row in "skew.FF.sinks|still names" "skew:FF:sinks|unparsed pending row"; do \
	    key=$${row%%|*}; expected=$${row##*|}; \
	    printf '%s  the damaged row\n' "$$key" > $(CHECKS)/damaged/pending; \
	    PENDING_FILE=$(CHECKS)/damaged/pending tclsh scripts/check_skew.tcl $(FLAT_INPUTS) $(CHECK_PARTITION_SPEF) \
	        $(CHECKS)/damaged/skew_pending > $(CHECKS)/damaged/skew_pending.log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] || ! grep -q "FAIL.*$$expected" $(CHECKS)/damaged/skew_pending.log; then \
	        echo "skew: the pending row $$key did not fail the check"; exit 1; fi; \
	    echo "skew: the pending row $$key failed the check ($$expected), as it must"; \
	done

# SLVT share of each level
.PHONY: check-vt check-vt-bad
check-vt:
	@tclsh scripts/check_vt.tcl bct_complex $(CHECK_PARTITION_NETLIST) bct_cluster $(CHECK_TOP_NETLIST)

# The damaged copy of the partition has every RVT cell renamed to SLVT
check-vt-bad:
	@mkdir -p $(CHECKS)/damaged
	@[ -f $(CHECK_PARTITION_NETLIST) ] || { echo "vt: FAIL missing input $(CHECK_PARTITION_NETLIST)"; exit 1; }
	@sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(CHECK_PARTITION_NETLIST) > $(CHECKS)/damaged/bct_complex.v
	@tclsh scripts/check_vt.tcl bct_complex $(CHECKS)/damaged/bct_complex.v > $(CHECKS)/damaged/vt.log 2>&1; \
	    status=$$?; grep "FAIL" $(CHECKS)/damaged/vt.log; \
	    if [ $$status -eq 0 ]; then echo "vt: the damaged copy passed"; exit 1; fi; \
	    grep -q "^vt: bct_complex FAIL [0-9]* cells" $(CHECKS)/damaged/vt.log \
	    && echo "vt: the damaged copy failed on its SLVT share, as it must"

# Control outputs after reset from an unknown start, in the simulator
.PHONY: check-x-reset check-x-reset-bad
check-x-reset:
	@tclsh scripts/check_x_reset.tcl $(CHECK_DESIGN) $(CHECKS)/x_reset

# The damaged copy of the feeder never resets its held flag
check-x-reset-bad:
	@mkdir -p $(CHECKS)/damaged/x_reset
	@sed 's/^      held_q  <= 1.b0;$$/      held_q  <= held_q;/' $(CHECK_FEEDER) > $(CHECKS)/damaged/x_reset/bct_feeder.sv
	@! cmp -s $(CHECK_FEEDER) $(CHECKS)/damaged/x_reset/bct_feeder.sv || { echo "x_reset: the damaged copy is not damaged"; exit 1; }
	@sed 's|"$(CHECK_FEEDER)"|"$(CHECKS)/damaged/x_reset/bct_feeder.sv"|' $(CHECK_DESIGN) > $(CHECKS)/damaged/x_reset/design.json
	@! cmp -s $(CHECK_DESIGN) $(CHECKS)/damaged/x_reset/design.json || { echo "x_reset: the damaged description names no damaged file"; exit 1; }
	@tclsh scripts/check_x_reset.tcl $(CHECKS)/damaged/x_reset/design.json $(CHECKS)/damaged/x_reset \
	    > $(CHECKS)/damaged/x_reset.log 2>&1; status=$$?; grep "FAIL\|unknown at edge [0-9]*$$" $(CHECKS)/damaged/x_reset.log; \
	    if [ $$status -eq 0 ]; then echo "x_reset: the damaged copy passed"; exit 1; fi; \
	    grep -q "^x_reset: smp_ready_o unknown at edge" $(CHECKS)/damaged/x_reset.log \
	    && echo "x_reset: the damaged copy failed on smp_ready_o, as it must"

# Scan shift through every chain, the partition first
.PHONY: check-scan-shift check-scan-shift-bad
check-scan-shift:
	@tclsh scripts/check_scan_shift.tcl bct_complex $(CHECK_PARTITION_CHAINS) $(CHECKS)/scan_shift $(CHECK_PARTITION_NETLIST)
	@tclsh scripts/check_scan_shift.tcl bct_cluster $(CHECK_TOP_CHAINS) $(CHECKS)/scan_shift $(CHECK_TOP_NETLIST) \
	    $(CHECK_PARTITION_NETLIST) tb/models/fakeram7_256x32.sv

# The damaged copy of the partition ties the scan input of one flop low
check-scan-shift-bad:
	@mkdir -p $(CHECKS)/damaged/scan_shift
	@[ -f $(CHECK_PARTITION_NETLIST) ] || { echo "scan_shift: FAIL missing input $(CHECK_PARTITION_NETLIST)"; exit 1; }
	@sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(CHECK_PARTITION_NETLIST) > $(CHECKS)/damaged/scan_shift/bct_complex.v
	@! cmp -s $(CHECK_PARTITION_NETLIST) $(CHECKS)/damaged/scan_shift/bct_complex.v || { echo "scan_shift: the damaged copy is not damaged"; exit 1; }
	@tclsh scripts/check_scan_shift.tcl bct_complex $(CHECK_PARTITION_CHAINS) $(CHECKS)/damaged/scan_shift \
	    $(CHECKS)/damaged/scan_shift/bct_complex.v > $(CHECKS)/damaged/scan_shift.log 2>&1; status=$$?; grep "FAIL" $(CHECKS)/damaged/scan_shift.log; \
	    if [ $$status -eq 0 ]; then echo "scan_shift: the damaged copy passed"; exit 1; fi; \
	    grep -q "^scan_shift: bct_complex chain [0-9] FAIL, [0-9]* flops, [0-9]* bits checked, [1-9]" $(CHECKS)/damaged/scan_shift.log \
	    && echo "scan_shift: the damaged copy failed on a chain, as it must"

# Static IR drop of both levels, from the sign-off runs' voltage files
CHECK_PARTITION_IR ?= build/signoff/bct_complex/ir
CHECK_TOP_IR ?= build/signoff/bct_cluster_eco/ir
.PHONY: check-ir check-ir-bad
check-ir:
	@tclsh scripts/check_ir.tcl $(CHECK_PARTITION_IR) $(CHECK_TOP_IR) $(CHECKS)/ir

# The damaged copy of the top's files lowers the VDD at every partition by
# 30 mV, 4.3% of the supply
check-ir-bad:
	@mkdir -p $(CHECKS)/damaged/ir
	@for file in VDD.log VSS.log VSS.voltage.csv; do \
	    [ -f $(CHECK_TOP_IR)/$$file ] || { echo "ir: FAIL missing input $(CHECK_TOP_IR)/$$file"; exit 1; }; \
	    cp $(CHECK_TOP_IR)/$$file $(CHECKS)/damaged/ir/; done
	@awk -F, -v OFS=, '$$1 ~ /^u_core[0-7]$$/ { $$6 = sprintf("%.6f", $$6 - 0.03); damaged++ } { print } \
	    END { if (!damaged) exit 1 }' $(CHECK_TOP_IR)/VDD.voltage.csv > $(CHECKS)/damaged/ir/VDD.voltage.csv \
	    || { echo "ir: the damaged copy is not damaged"; exit 1; }
	@tclsh scripts/check_ir.tcl $(CHECK_PARTITION_IR) $(CHECKS)/damaged/ir $(CHECKS)/damaged/ir_work \
	    > $(CHECKS)/damaged/ir.log 2>&1; status=$$?; grep "FAIL" $(CHECKS)/damaged/ir.log; \
	    if [ $$status -eq 0 ]; then echo "ir: the damaged copy passed"; exit 1; fi; \
	    grep -q "^ir: VDD FAIL" $(CHECKS)/damaged/ir.log && grep -q "^ir: FAIL, VDD" $(CHECKS)/damaged/ir.log \
	    && echo "ir: the damaged copy failed on the sum at the partitions, as it must"

# The partition's clock report, which stops the tree stage and the final
# stage above the partition's shares, seen to stop the routed partition at a
# share of 1 ps
.PHONY: check-clock-share-bad
check-clock-share-bad:
	@mkdir -p $(CHECKS)/damaged
	@[ -f build/bct_complex/6_final.odb ] || { echo "clock share: FAIL missing input build/bct_complex/6_final.odb"; exit 1; }
	@STAGE_IN=build/bct_complex/6_final.odb STAGE_OUT=$(CHECKS)/damaged/clock_share.odb \
	    LEVEL_SETTINGS=flow/bct_complex/settings.tcl SHARE_SPEF=build/bct_complex/bct_complex.spef \
	    tools/timing_session.sh scripts/clock_share_damaged.tcl $(CHECKS)/damaged/clock_share.log; \
	    status=$$?; grep "^flow:" $(CHECKS)/damaged/clock_share.log; \
	    if [ $$status -eq 0 ]; then echo "clock share: the damaged share passed"; exit 1; fi; \
	    grep -q "clock report: SS boundary registers spread .* above the partition's share of 1.0 ps" \
	        $(CHECKS)/damaged/clock_share.log \
	    && echo "clock share: the damaged share stopped the report, as it must"

# Every check, and every check seen to fail on its damaged input
.PHONY: checks checks-bad
checks:
	@status=0; for check in vt x-reset scan-shift flat-timing skew ir eco-points eco-bench-base; do \
	    $(MAKE) --no-print-directory check-$$check || status=1; done; exit $$status
checks-bad:
	@status=0; for check in vt x-reset scan-shift flat-timing skew skew-pending ir clock-share eco-points eco-bench-base; do \
	    $(MAKE) --no-print-directory check-$$check-bad || status=1; done; exit $$status

# The ECO'd top's netlist against the base top's, registers paired by name:
# it must differ exactly at the points that the ECO's change names, the
# drain's skid entries in word 0 bit 16 and the STATUS read's bit 16. The
# base netlist is the one that the base top's sign-off proves equal to its RTL.
ECO_CHECK_BASE ?= build/bct_cluster/bct_cluster.v
ECO_CHECK_NETLIST ?= build/bct_cluster_eco/bct_cluster.v
ECO_CHECK_POINTS := eco/status_topology.points
ECO_CHECK_RTL = $(CL_RTL)
define eco_points_check
	@mkdir -p $(2)
	@status=0; THREADS=$(THREADS) tools/eco_equivalence.sh $(ECO_CHECK_BASE) $(1) $(2)/run $(ECO_CHECK_RTL) \
	    > $(2)/run.log 2>&1 || status=$$?; grep "^eco equivalence" $(2)/run.log; \
	    [ $$status -le 1 ] || { echo "eco points: FAIL, the equivalence run gave no answer"; exit 1; }; \
	    touch $(2)/run/points.txt; sort $(2)/run/points.txt > $(2)/found.txt; sort $(ECO_CHECK_POINTS) > $(2)/named.txt; \
	    if cmp -s $(2)/found.txt $(2)/named.txt; then \
	        echo "eco points: PASS, the netlists differ at exactly the $$(wc -l < $(2)/named.txt) named points"; \
	    else \
	        comm -13 $(2)/named.txt $(2)/found.txt | sed 's/^/eco points: differs at an unnamed point /'; \
	        comm -23 $(2)/named.txt $(2)/found.txt | sed 's/^/eco points: equal at a named point /'; \
	        echo "eco points: FAIL"; exit 1; fi
endef
.PHONY: check-eco-points check-eco-points-bad
check-eco-points:
	$(call eco_points_check,$(ECO_CHECK_NETLIST),$(CHECKS)/eco_points)

# The damaged ECO also drives word 0 bit 17 of skid entry 0 from the new bit
check-eco-points-bad:
	@mkdir -p $(CHECKS)/damaged/eco_points
	@[ -f $(ECO_CHECK_NETLIST) ] || { echo "eco points: FAIL missing input $(ECO_CHECK_NETLIST)"; exit 1; }
	@net=$$(awk '/u_drain.entry_word_q\[0\]\[0\]\[16\]/ { inside = 1 } inside && /\.D\(/ { sub(/.*\.D\(/, ""); sub(/\).*/, ""); print; exit }' \
	    $(ECO_CHECK_NETLIST)); [ -n "$$net" ] || { echo "eco points: the damaged copy is not damaged"; exit 1; }; \
	    awk -v net="$$net" '/u_drain.entry_word_q\[0\]\[0\]\[17\]/ { inside = 1 } \
	        inside && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(" net ")"); inside = 0; damaged = 1 } { print } \
	        END { if (!damaged) exit 1 }' $(ECO_CHECK_NETLIST) > $(CHECKS)/damaged/eco_points/bct_cluster.v \
	    || { echo "eco points: the damaged copy is not damaged"; exit 1; }
	@$(MAKE) --no-print-directory check-eco-points ECO_CHECK_NETLIST=$(CHECKS)/damaged/eco_points/bct_cluster.v \
	    CHECKS=$(CHECKS)/damaged > $(CHECKS)/damaged/eco_points.log 2>&1; status=$$?; \
	    grep "eco points" $(CHECKS)/damaged/eco_points.log; \
	    if [ $$status -eq 0 ]; then echo "eco points: the damaged copy passed"; exit 1; fi; \
	    grep -q "^eco points: differs at an unnamed point u_drain.entry_word_q\[0\]\[0\]\[17\]" $(CHECKS)/damaged/eco_points.log \
	    && echo "eco points: the damaged copy failed on bit 17, as it must"

# The patched bench on 1.3's netlists, the synthesized one and the routed
# one, in the sign-off command's gate simulation: it must fail, and every
# error must be a difference in bit 16 alone
ECO_BENCH_BASE := $(CHECKS)/eco_bench_base
.PHONY: check-eco-bench-base check-eco-bench-base-bad
check-eco-bench-base:
	@mkdir -p $(ECO_BENCH_BASE)
	@sed -e 's|^synth = .*|synth = "build/bct_cluster/1_synth.v"|' -e 's|^def = .*|def = "build/bct_cluster/6_final.def"|' \
	    -e 's|^gds = .*|gds = "build/bct_cluster/6_final.gds"|' signoff/bct_cluster_eco.toml > $(ECO_BENCH_BASE)/base_netlists.toml
	@grep -q '^synth = "build/bct_cluster/1_synth.v"' $(ECO_BENCH_BASE)/base_netlists.toml \
	    && grep -q '^def = "build/bct_cluster/6_final.def"' $(ECO_BENCH_BASE)/base_netlists.toml \
	    || { echo "bit16: FAIL the configuration does not name the base netlists"; exit 1; }
	@signoff run -j $(SIGNOFF_THREADS) $(ECO_BENCH_BASE)/base_netlists.toml --only gatesim --out $(ECO_BENCH_BASE)/signoff \
	    > $(ECO_BENCH_BASE)/signoff.log 2>&1; grep -h "gatesim" $(ECO_BENCH_BASE)/signoff.log | head -3
	@grep -q "^FAIL  gatesim" $(ECO_BENCH_BASE)/signoff.log || { echo "bit16: FAIL the bench did not fail on 1.3's netlists"; exit 1; }
	@logs=$$(find $(ECO_BENCH_BASE)/signoff -name "*.log" -path "*gatesim*" | xargs grep -l "BENCH \(PASS\|FAIL\)"); \
	    [ -n "$$logs" ] || { echo "bit16: FAIL no run log of the gate simulation found"; exit 1; }; \
	    python3 scripts/check_bit16_only.py $$logs | tail -4

# The damaged log differs in bit 17 as well
check-eco-bench-base-bad:
	@mkdir -p $(CHECKS)/damaged/bit16
	@log=$$(find $(ECO_BENCH_BASE)/signoff -name "*.log" -path "*gatesim*" | xargs grep -l "BENCH FAIL" | head -1); \
	    [ -n "$$log" ] || { echo "bit16: FAIL missing input, run make check-eco-bench-base first"; exit 1; }; \
	    sed -E '0,/(expected [0-9a-f]*)0001([0-9a-f]{4} \(care)/s//\10003\2/' $$log > $(CHECKS)/damaged/bit16/run.log; \
	    ! cmp -s $$log $(CHECKS)/damaged/bit16/run.log || { echo "bit16: the damaged copy is not damaged"; exit 1; }
	@python3 scripts/check_bit16_only.py $(CHECKS)/damaged/bit16/run.log > $(CHECKS)/damaged/bit16.log 2>&1; status=$$?; \
	    grep "FAIL" $(CHECKS)/damaged/bit16.log | head -2 | cut -c1-160; \
	    if [ $$status -eq 0 ]; then echo "bit16: the damaged copy passed"; exit 1; fi; \
	    grep -q "differs beyond bit 16" $(CHECKS)/damaged/bit16.log && echo "bit16: the damaged copy failed on bit 17, as it must"

# Where the base top's hold cells sit, by the path that each guards, with the
# clock arrivals of those paths at FF (generated into runs/)
.PHONY: hold-table
hold-table: build/bct_cluster/6_final.def scripts/hold_cell_table.tcl
	@mkdir -p $(CHECKS)/hold_table
	@HOLD_TABLE=runs/hold_cells_1_3.rst \
	    $(call pnr_stage,build/bct_cluster/6_final.odb,$(CHECKS)/hold_table/hold.odb,scripts/hold_cell_table.tcl,$(CL_SETTINGS))
	@grep -h "^hold cells:" $(CHECKS)/hold_table/hold.log | tail -3
