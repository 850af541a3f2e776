# Scan shift through every chain

# Arguments: level, chain description, work folder, the level's final
# netlist, then the netlists and models of what it instantiates
lassign $argv level chain_file work netlist
set more_files [lrange $argv 4 end]
if {[llength $argv] < 4} {
    puts "scan_shift: FAIL, give the level, its chain description, a work folder, its netlist and those below it"
    exit 1
}
foreach file [list $chain_file $netlist {*}$more_files] {
    if {![file exists $file]} {
        puts "scan_shift: $level FAIL missing input $file"
        exit 1
    }
}
file mkdir $work
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Read the chain lengths
set lengths {}
set channel [open $chain_file]
gets $channel header
if {$header ne "chain position instance stored"} {
    puts "scan_shift: $level FAIL unexpected header in $chain_file: $header"
    exit 1
}
set line_number 1
while {[gets $channel line] >= 0} {
    incr line_number
    if {![regexp {^(\d+) (\d+) (\S+) (same|inverted)$} $line -> chain position instance stored]} {
        puts "scan_shift: $level FAIL unparsed line $line_number of $chain_file: $line"
        exit 1
    }
    if {$position != ([dict exists $lengths $chain] ? [dict get $lengths $chain] : 0)} {
        puts "scan_shift: $level FAIL chain $chain skips to position $position at line $line_number"
        exit 1
    }
    dict incr lengths $chain
}
close $channel
set chains [dict size $lengths]
set numbers {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend numbers $chain
}
if {!$chains || [lsort -integer [dict keys $lengths]] ne $numbers} {
    puts "scan_shift: $level FAIL chains in $chain_file are not numbered 0 to [expr {$chains - 1}]"
    exit 1
}
puts "scan_shift: $level $chains chains of [join [lmap chain [lsort -integer [dict keys $lengths]] { dict get $lengths $chain }] {, }] flops"

# Make the cell models from the kit's Liberty. The clock gates have no
# function there, so they get a latch-and-gate model of their own.
set cells $work/cells.v
if {![file exists $cells]} {
    puts "scan_shift: $level writing cell models"
    set libraries [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT,RVT}_SS_nldm_*.lib*]
    set reads [join [lmap library $libraries { string cat "read_liberty -ignore_miss_func " $library }] "; "]
    if {[catch {exec yosys -q -p "$reads; write_verilog -noattr $cells.new" > $work/cells.log 2>@1}]} {
        puts "scan_shift: $level FAIL no cell models, see $work/cells.log"
        exit 1
    }
    file rename -force $cells.new $cells
}
set gates $work/clock_gates_$level.v
set names {}
foreach file [list {*}$more_files $netlist] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    lappend names {*}[regexp -all -inline {ICG\w+_ASAP7_75t_\w+} $text]
}
set output [open $gates w]
foreach gate [lsort -unique $names] {
    puts $output "module $gate (input CLK, input ENA, input SE, output GCLK);"
    puts $output "  reg enable;"
    puts $output "  always_latch if (!CLK) enable = ENA | SE;"
    puts $output "  assign GCLK = CLK & enable;"
    puts $output "endmodule"
}
close $output

# Find the ports of the level
if {![regexp {module\s+(\w+)\s*\(} $text -> module] || $module ne $level} {
    puts "scan_shift: $level FAIL $netlist does not hold module $level"
    exit 1
}
set connections {}
foreach {match direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $text] {
    switch -- $name {
        clk_i { lappend connections ".clk_i(clock)" }
        rst_ni { lappend connections ".rst_ni(1'b1)" }
        scan_en_i { lappend connections ".scan_en_i(1'b1)" }
        scan_in_i { lappend connections ".scan_in_i(scan_in)" }
        scan_out_o { lappend connections ".scan_out_o(scan_out)" }
        default {
            lappend connections [expr {$direction eq "input" ? ".$name\('0)" : ".$name\()"}]
        }
    }
}
unset text
if {[llength [lsearch -all -glob $connections {.scan_*(scan_*)}]] != 2} {
    puts "scan_shift: $level FAIL $netlist has no scan_in_i or scan_out_o port"
    exit 1
}

# Write the testbench: a random pattern goes into every chain at once, and
# each scan output must repeat its input exactly its chain's length later
set length_list [join [lmap chain [lsort -integer [dict keys $lengths]] { dict get $lengths $chain }] ", "]
set longest [tcl::mathfunc::max {*}[dict values $lengths]]
set bench $work/scan_tb_$level.sv
set output [open $bench w]
puts $output [string map [list @CHAINS@ $chains @LENGTHS@ $length_list @LONGEST@ $longest @LEVEL@ $level \
    @PORTS@ [join $connections ",\n    "]] {
module scan_tb;
  localparam int CHAINS = @CHAINS@;
  localparam int LONGEST = @LONGEST@;
  localparam int CYCLES = 2 * LONGEST + 256;
  localparam int LENGTH [CHAINS] = '{@LENGTHS@};

  logic clock = 0;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  int checked [CHAINS];
  int wrong [CHAINS];
  int inverted [CHAINS];

  @LEVEL@ dut (
    @PORTS@
  );

  always #5 clock = ~clock;

  // Drive each bit on the falling edge and read each output before the next
  initial begin
    scan_in = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent_cycle;
        sent_cycle = cycle - LENGTH[chain];
        if (sent_cycle >= 0) begin
          checked[chain]++;
          if (scan_out[chain] !== sent[sent_cycle][chain]) wrong[chain]++;
          if (scan_out[chain] === ~sent[sent_cycle][chain]) inverted[chain]++;
        end
      end
      scan_in = CHAINS'($urandom);
      sent[cycle] = scan_in;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d length %0d checked %0d wrong %0d inverted %0d",
               chain, LENGTH[chain], checked[chain], wrong[chain], inverted[chain]);
    end
    $finish;
  end
endmodule
}]
close $output

# Simulate it in four states, so that every flop starts unknown
set file_list $work/scan_$level.f
set output [open $file_list w]
foreach file [list $cells $gates {*}$more_files $netlist $bench] {
    puts $output $file
}
close $output
puts "scan_shift: $level shifting [expr {2 * $longest + 256}] cycles"
if {[catch {exec tools/simulate.sh $file_list scan_tb $work/run_$level.log} message]} {
    puts "scan_shift: $level FAIL the simulation stopped, see $work/run_$level.log"
    exit 1
}

# Judge each chain
set channel [open $work/run_$level.log]
set results [regexp -all -inline -line {^scan_shift: chain (\d+) length (\d+) checked (\d+) wrong (\d+) inverted (\d+)$} [read $channel]]
close $channel
set failed 0
set seen 0
foreach {match chain length checked wrong inverted} $results {
    incr seen
    set verdict [expr {$checked > 0 && $wrong == 0 ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} {
        set failed 1
    }
    puts "scan_shift: $level chain $chain $verdict, $length flops, $checked bits checked, $wrong wrong, $inverted inverted"
}
if {$seen != $chains} {
    puts "scan_shift: $level FAIL $seen of $chains chains reported, see $work/run_$level.log"
    exit 1
}
puts "scan_shift: $level [expr {$failed ? {FAIL} : {PASS}}], $chains chains, longest $longest flops"
exit $failed
