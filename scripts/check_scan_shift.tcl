# Writes a shift bench for the stitched netlist from the chain report and runs it in
# Icarus Verilog with the kit's combinational models: scan_en high, both clocks at one
# period with their rising edges aligned, a random pattern into every chain, checked at
# its scan_out from the chain's length on. Each SDFH drives only QN, so a chain inverts
# once per flop; lockup latches neither invert nor add a cycle.
if {[llength $argv] != 4} {
  puts stderr "usage: tclsh scripts/check_scan_shift.tcl NETLIST CHAIN_REPORT KIT_MODELS OUT_DIR"
  exit 2
}
lassign $argv netlist report kit_models out
set here [file dirname [file normalize [info script]]]
source [file join $here read_cells.tcl]
set margin 256                          ;# checked cycles after the longest chain is full

proc fail {text} {
  puts "FAIL  scan shift: $text"
  exit 1
}

if {![file readable $report]} { fail "chains not stitched (no chain report $report)" }
foreach path [list $netlist $kit_models] {
  if {![file readable $path]} { fail "cannot read $path" }
}

# CHAIN REPORT
set chains [dict create]
set declared [dict create]
set members [dict create]
set file [open $report]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {$line eq {} || [string match #* $line] || [string match {scan_en *} $line]} continue
  if {[regexp {^chain\s+([0-9]+)\s+in\s+(\S+)\s+out\s+(\S+)\s+flops\s+([0-9]+)\s+lockups\s+([0-9]+)$} $line -> chain in_port out_port flops]} {
    if {$in_port ne "scan_in\[$chain\]" || $out_port ne "scan_out\[$chain\]"} { fail "chain $chain runs from $in_port to $out_port" }
    dict set declared $chain $flops
    dict set chains $chain 0
    continue
  }
  if {![regexp {^([0-9]+)\s+([0-9]+)\s+(flop|lockup)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> chain position kind instance cell clock]} {
    close $file
    fail "cannot parse report line: $line"
  }
  set instance [string map {\\ {}} $instance]
  if {$kind eq "flop"} {
    dict incr chains $chain
    if {[dict exists $members $instance]} { fail "$instance is in chains [dict get $members $instance] and $chain" }
    dict set members $instance $chain
  }
}
close $file
if {![dict size $chains]} { fail "chains not stitched (no chain in $report)" }
dict for {chain length} $chains {
  if {![dict exists $declared $chain] || [dict get $declared $chain] != $length} {
    fail "chain $chain lists $length flops against its header"
  }
}

# EVERY SCAN FLOP ON A CHAIN
if {[catch { set cells [read_cells $netlist] } message]} { fail $message }
set scan_flops 0
dict for {name cell} $cells {
  if {![string match SDF* $cell]} continue
  incr scan_flops
  if {![dict exists $members $name]} { fail "$name ($cell) is on no chain" }
}
if {$scan_flops != [dict size $members]} {
  fail "[dict size $members] flops in the report against $scan_flops in $netlist"
}

# BENCH
set count [dict size $chains]
set lengths [lmap chain [lsort -integer [dict keys $chains]] { dict get $chains $chain }]
set longest [tcl::mathfunc::max {*}$lengths]
set index -1
file mkdir $out
set bench [open $out/scan_shift_tb.sv w]
puts $bench "`timescale 1ns / 1ps
module scan_shift_tb;
  localparam int CHAINS = $count;
  localparam int CYCLES = [expr {$longest + $margin}];
  int LENGTH \[CHAINS\];

  logic core_clk = 0;
  logic cfg_clk = 0;
  logic \[7:0\] scan_in = '0;
  logic \[7:0\] scan_out;
  logic \[CYCLES-1:0\] pattern \[CHAINS\];
  int seed = 1;
  int errors = 0;
  int checked = 0;

  orache_rast dut (
    .core_clk(core_clk), .cfg_clk(cfg_clk), .core_rst_n(1'b1), .cfg_rst_n(1'b1),
    .tri_valid(1'b0), .tri_ready(), .tri_data('0), .depth_valid(1'b0), .depth_ready(), .depth_data('0),
    .stamp0_valid(), .stamp0_ready(1'b0), .stamp0_data(), .stamp1_valid(), .stamp1_ready(1'b0), .stamp1_data(),
    .axi_awvalid(1'b0), .axi_awready(), .axi_awaddr('0), .axi_awprot('0), .axi_wvalid(1'b0), .axi_wready(),
    .axi_wdata('0), .axi_wstrb('0), .axi_bvalid(), .axi_bready(1'b0), .axi_bresp(), .axi_arvalid(1'b0),
    .axi_arready(), .axi_araddr('0), .axi_arprot('0), .axi_rvalid(), .axi_rready(1'b0), .axi_rdata(),
    .axi_rresp(), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out));

  initial begin
[join [lmap length $lengths { format "    LENGTH\[%d\] = %d;" [incr index] $length }] \n]
    for (int k = 0; k < CHAINS; k++) begin
      for (int t = 0; t < CYCLES; t++) pattern\[k\]\[t\] = \$urandom(seed) % 2;
    end
    for (int t = 0; t < CYCLES; t++) begin
      for (int k = 0; k < CHAINS; k++) scan_in\[k\] = pattern\[k\]\[t\];
      #4;
      for (int k = 0; k < CHAINS; k++) begin
        if (t >= LENGTH\[k\]) begin
          checked++;
          if (scan_out\[k\] !== (pattern\[k\]\[t - LENGTH\[k\]\] ^ LENGTH\[k\]\[0\])) begin
            errors++;
            if (errors <= 10) \$display(\"chain %0d cycle %0d: scan_out %b, expected %b\", k, t, scan_out\[k\],
                                       pattern\[k\]\[t - LENGTH\[k\]\] ^ LENGTH\[k\]\[0\]);
          end
        end
      end
      #1;
      core_clk = 1;
      cfg_clk = 1;
      #5;
      core_clk = 0;
      cfg_clk = 0;
    end
    \$display(\"SHIFT %0d %0d\", checked, errors);
    \$finish;
  end
endmodule"
close $bench

# SIMULATION
set sources [list $kit_models [file join $here sequential_cells.sv] {*}[glob [file join $here .. rtl macros fake*.sv]] \
  $netlist $out/scan_shift_tb.sv]
if {[catch { exec iverilog -g2012 -o $out/scan_shift.vvp -s scan_shift_tb {*}$sources >& $out/build.log } message]} {
  fail "the netlist bench did not build: see $out/build.log"
}
catch { exec vvp -n $out/scan_shift.vvp >& $out/run.log }
set log [open $out/run.log]
set text [read $log]
close $log
if {![regexp {SHIFT ([0-9]+) ([0-9]+)} $text -> checked errors]} { fail "no result in $out/run.log" }

puts "FIGURE scan_chains $count"
puts "FIGURE scan_chain_max_length $longest"
puts "FIGURE scan_shift_mismatches $errors"
set text "$count chains of [tcl::mathfunc::min {*}$lengths] to $longest flops, $checked bits checked at scan_out, $errors wrong"
if {$errors || !$checked} { fail $text }
puts "PASS  scan shift: $text"
