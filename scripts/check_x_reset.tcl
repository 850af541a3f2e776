# Control outputs known after reset

# Arguments: design description, work folder
lassign $argv design work
if {[llength $argv] != 2 || ![file exists $design]} {
    puts "x_reset: FAIL, give the design description and a work folder"
    exit 1
}
file mkdir $work

# Reset for ten cycles from an unknown start, then idle for a hundred. Edges
# count from the first one that samples rst_ni low, as edge 0. Every region
# is in reset from edge 4 at the latest and holds its reset values after it,
# so checking starts right after edge 4.
set reset_cycles 10
set check_from 4
set idle_cycles 100

# Signals judged: the top's control outputs and the status, request and
# valid signals at every partition's ports, in both directions
set top_outputs {smp_ready_o res_valid_o scan_out_o}
set partition_ports {
    sts_running_o sts_error_o imem_req_o lsu_req_valid_o dsq_req_valid_o qnext_valid_o qprev_credit_o
    cfg_valid_i lsu_req_credit_i lsu_rsp_valid_i dsq_rsp_valid_i qprev_valid_i qnext_credit_i
}
set signals {}
foreach name $top_outputs {
    lappend signals $name
}
for {set core 0} {$core < 8} {incr core} {
    foreach port $partition_ports {
        lappend signals "dut.u_core$core.$port"
    }
}

# Write the testbench. Stream data is unknown throughout, since nothing may
# take it while its valid is low.
set checks {}
set starts {}
foreach signal $signals {
    lappend starts "      if (\$isunknown($signal)) unknown_at_start++;"
    lappend checks [string map [list @SIGNAL@ $signal] {      if ($isunknown(@SIGNAL@)) begin
        if (unknown_cycles["@SIGNAL@"] == 0) $display("x_reset: @SIGNAL@ unknown at edge %0d", edge_count);
        unknown_cycles["@SIGNAL@"]++;
      end}]
}
set bench $work/x_reset_tb.sv
set output [open $bench w]
puts $output [string map [list @RESET@ $reset_cycles @FROM@ $check_from @IDLE@ $idle_cycles \
    @SIGNALS@ [llength $signals] @CHECKS@ [join $checks "\n"] @STARTS@ [join $starts "\n"]] {`timescale 1ns/1ps
module x_reset_tb;
  logic clk_i = 1'b0;
  logic rst_ni = 1'b0;
  logic [15:0] scan_out_o;
  logic smp_ready_o;
  logic [127:0] res_data_o;
  logic res_valid_o;
  int edge_count = -1;
  int checked = 0;
  int unknown_at_start = 0;
  int unknown_cycles [string];

  bct_cluster dut (
    .clk_i       (clk_i),
    .rst_ni      (rst_ni),
    .scan_en_i   (1'b0),
    .scan_in_i   (16'h0000),
    .scan_out_o  (scan_out_o),
    .smp_data_i  ({128{1'bx}}),
    .smp_valid_i (1'b0),
    .smp_ready_o (smp_ready_o),
    .res_data_o  (res_data_o),
    .res_valid_o (res_valid_o),
    .res_ready_i (1'b1)
  );

  always #5 clk_i = ~clk_i;

  // Count edges and release the reset
  always @(posedge clk_i) begin
    edge_count <= edge_count + 1;
    if (edge_count + 2 == @RESET@) rst_ni <= 1'b1;
  end

  // Look at every signal between edges
  initial begin
    repeat (@RESET@ + @IDLE@) begin
      @(negedge clk_i);
      if (edge_count == 0) begin
@STARTS@
      end
      if (edge_count >= @FROM@) begin
        checked++;
@CHECKS@
      end
    end
    $display("x_reset: %0d of @SIGNALS@ signals unknown at edge 0", unknown_at_start);
    $display("x_reset: checked @SIGNALS@ signals over %0d cycles, %0d unknown", checked, unknown_cycles.num());
    $finish;
  end
endmodule
}]
close $output

# List the RTL, the macro models and the testbench
package require json
set channel [open $design]
set description [json::json2dict [read $channel]]
close $channel
set file_list $work/x_reset.f
set output [open $file_list w]
foreach file {tb/models/fakeram7_256x32.sv tb/models/ICGx1_ASAP7_75t_L.sv} {
    puts $output $file
}
foreach file [dict get $description files] {
    puts $output $file
}
puts $output $bench
close $output

# Simulate
puts "x_reset: simulating [dict get $description top] from an unknown start"
set log $work/x_reset.log
if {[catch {exec tools/simulate.sh $file_list x_reset_tb $log} message]} {
    puts "x_reset: FAIL the simulation stopped, see $log"
    exit 1
}

# Judge
set channel [open $log]
set text [read $channel]
close $channel
foreach line [regexp -all -inline -line {^x_reset: \S+ unknown at edge \d+$} $text] {
    puts $line
}
# The start must have been unknown, or the run proves nothing
if {![regexp -line {^x_reset: (\d+) of \d+ signals unknown at edge 0$} $text -> at_start] || $at_start == 0} {
    puts "x_reset: FAIL no signal was unknown before the reset took effect, so the start was not unknown"
    exit 1
}
puts "x_reset: $at_start of [llength $signals] signals unknown at edge 0, before the reset takes effect"
if {![regexp -line {^x_reset: checked (\d+) signals over (\d+) cycles, (\d+) unknown$} $text -> count cycles unknown]} {
    puts "x_reset: FAIL no summary in $log"
    exit 1
}
if {$count != [llength $signals] || $cycles != $reset_cycles + $idle_cycles - $check_from} {
    puts "x_reset: FAIL checked $count signals over $cycles cycles, expected [llength $signals] over [expr {$reset_cycles + $idle_cycles - $check_from}]"
    exit 1
}
set verdict [expr {$unknown ? "FAIL" : "PASS"}]
puts "x_reset: $verdict, $unknown of $count signals unknown after reset, $cycles cycles after edge $check_from"
exit [expr {$unknown != 0}]
