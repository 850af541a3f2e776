# Own checks beside sign-off

CHECKS := build/checks

# Inputs: each level's final netlist, parasitics, routed layout and chain
# description, and the top's design with the patched RTL. The checks fail on
# any that is missing; give interim files on the command line to try a check
# before the flows reach the end.
CHECK_PARTITION_NETLIST ?= build/bct_complex/bct_complex.v
CHECK_PARTITION_SPEF ?= build/bct_complex/bct_complex.spef
CHECK_PARTITION_LEF ?= build/bct_complex/bct_complex.lef
CHECK_PARTITION_CHAINS ?= build/bct_complex/scan_chains.txt
CHECK_TOP_NETLIST ?= build/bct_cluster/bct_cluster.v
CHECK_TOP_SPEF ?= build/bct_cluster/bct_cluster.spef
CHECK_TOP_CHAINS ?= build/bct_cluster/scan_chains.txt
CHECK_DESIGN ?= designs/bct_cluster.json
CHECK_FEEDER ?= build/src/rtl/bct_feeder.sv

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
CHECK_TOP_IR ?= build/signoff/bct_cluster/ir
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
	@status=0; for check in vt x-reset scan-shift flat-timing skew ir bench-unmended; do \
	    $(MAKE) --no-print-directory check-$$check || status=1; done; exit $$status
checks-bad:
	@status=0; for check in vt x-reset scan-shift flat-timing skew skew-pending ir clock-share bench-unmended; do \
	    $(MAKE) --no-print-directory check-$$check-bad || status=1; done; exit $$status

# The patched bench on the design without the decoder's START hold (the
# frozen bct_cfg_decoder.sv, which no patch before it changes): it must fail
# in the held run alone, and there only after the part that queues a START
# behind a core's own failing START has begun
UNMENDED := $(CHECKS)/bench_unmended
UNMENDED_PART := phase START held behind a failing kernel
.PHONY: check-bench-unmended check-bench-unmended-bad bench-unmended-judge
check-bench-unmended: $(SRC)/applied
	@mkdir -p $(UNMENDED)
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    files = [("rtl/bct_cfg_decoder.sv" if name.endswith("/bct_cfg_decoder.sv") else name) for name in design["files"]]; \
	    files != design["files"] or sys.exit("bench unmended: FAIL no bct_cfg_decoder.sv in " + sys.argv[1]); \
	    design["files"] = files; json.dump(design, open(sys.argv[2], "w"), indent=2)' designs/bct_cluster.json $(UNMENDED)/design.json
	@sed 's|^design = .*|design = "$(UNMENDED)/design.json"|' signoff/bct_cluster.toml > $(UNMENDED)/run.toml
	@$(MAKE) --no-print-directory bench-unmended-judge UNMENDED_RUN=$(UNMENDED)

# The mended design in the same check: the bench passes there, so the check
# must fail
check-bench-unmended-bad: $(SRC)/applied
	@mkdir -p $(CHECKS)/damaged/bench_unmended
	@sed 's|^design = .*|design = "designs/bct_cluster.json"|' signoff/bct_cluster.toml > $(CHECKS)/damaged/bench_unmended/run.toml
	@$(MAKE) --no-print-directory bench-unmended-judge UNMENDED_RUN=$(CHECKS)/damaged/bench_unmended \
	    > $(CHECKS)/damaged/bench_unmended.log 2>&1; status=$$?; grep "FAIL" $(CHECKS)/damaged/bench_unmended.log | head -2; \
	    if [ $$status -eq 0 ]; then echo "bench unmended: the mended design passed the check"; exit 1; fi; \
	    grep -q "^bench unmended: FAIL the bench did not fail" $(CHECKS)/damaged/bench_unmended.log \
	    && echo "bench unmended: the mended design failed the check, as it must"

# Run the bench of $(UNMENDED_RUN)/run.toml and judge its logs
bench-unmended-judge:
	@signoff run -j 4 $(UNMENDED_RUN)/run.toml --only bench --out $(UNMENDED_RUN)/signoff \
	    > $(UNMENDED_RUN)/signoff.log 2>&1; grep -h "^[A-Z]*  *bench" $(UNMENDED_RUN)/signoff.log | head -3
	@grep -q "^FAIL  bench" $(UNMENDED_RUN)/signoff.log || { echo "bench unmended: FAIL the bench did not fail"; exit 1; }
	@logs=$$(grep -rl "^BENCH FAIL" $(UNMENDED_RUN)/signoff --include=*.log); \
	    [ "$$(echo $$logs | wc -w)" -eq 1 ] || { echo "bench unmended: FAIL $$(echo $$logs | wc -w) run logs fail, not the held run's alone"; exit 1; }; \
	    awk -v part="$(UNMENDED_PART)" 'index($$0, part) { inside = 1 } /ERROR/ && !inside { early++ } \
	        /^BENCH FAIL test=held/ { held = 1 } /: MISMATCH$$/ { rounds++ } \
	        END { printf "bench unmended: %d rounds mismatched, %d errors ahead of the part\n", rounds, early; \
	              exit !(held && inside && rounds > 0 && !early) }' $$logs \
	    || { echo "bench unmended: FAIL the failing log is not the held run failing in that part alone"; exit 1; }
	@echo "bench unmended: PASS, the bench fails on the unmended decoder in the held run's part alone"

# Where the base top's hold cells sit, by the path that each guards, with the
# clock arrivals of those paths at FF (generated into runs/)
.PHONY: hold-table
hold-table: build/bct_cluster/6_final.def scripts/hold_cell_table.tcl
	@mkdir -p $(CHECKS)/hold_table
	@HOLD_TABLE=runs/hold_cells_1_3.rst \
	    $(call pnr_stage,build/bct_cluster/6_final.odb,$(CHECKS)/hold_table/hold.odb,scripts/hold_cell_table.tcl,$(CL_SETTINGS))
	@grep -h "^hold cells:" $(CHECKS)/hold_table/hold.log | tail -3
