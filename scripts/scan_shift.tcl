# Scan shift bench writer

# Arguments: level, netlist, its chain list, output folder, then for a top the partition chain list
# and the partitions' instances in the order of their scan ports
lassign $argv level netlist chain_file out_dir partition_chain_file partitions
file mkdir $out_dir

proc fail {text} {
  puts "scan shift $::level: FAIL ($text)"
  exit 1
}

# Read a chain list: chain number, clock and length
proc read_chains {file} {
  if {![file readable $file]} {
    fail "no chain list $file"
  }
  set chains {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+)$} $line -> port clock length]} {
      lappend chains [list $port $clock $length]
    } elseif {![regexp {^\s+\S} $line] && [string trim $line] ne ""} {
      fail "unparsed line in $file: $line"
    }
  }
  close $channel
  if {[llength $chains] == 0} {
    fail "no chains in $file"
  }
  return $chains
}

# Collect the chains that the bench flushes
set chains {}
foreach chain [read_chains $chain_file] {
  lassign $chain port clock length
  lappend chains [list $port $length "$level chain $port ($clock)"]
}
if {$partition_chain_file ne ""} {
  set partition_chains [read_chains $partition_chain_file]
  set first_port [llength $chains]
  set index 0
  foreach instance $partitions {
    foreach chain $partition_chains {
      lassign $chain number clock length
      set port [expr {$first_port + [llength $partition_chains] * $index + $number}]
      lappend chains [list $port $length "$instance chain $number ($clock)"]
    }
    incr index
  }
}
puts "scan shift $level: [llength $chains] chains to flush"

# Read the level's ports from its netlist
if {![file readable $netlist]} {
  fail "no netlist $netlist"
}
set channel [open $netlist]
set text [read $channel]
close $channel
set start [string first "module $level " $text]
if {$start < 0} {
  set start [string first "module $level(" $text]
}
if {$start < 0} {
  fail "no module $level in $netlist"
}
set text [string range $text $start [string first endmodule $text $start]]
set inputs {}
set scan_width 0
foreach {all direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([A-Za-z_]\w*)\s*;} $text] {
  if {$name eq "scan_out"} {
    regexp {\[(\d+):0\]} $range -> msb
    set scan_width [expr {$msb + 1}]
  }
  if {$direction eq "input"} {
    lappend inputs $name
  }
}
if {$scan_width == 0} {
  fail "no scan_out port on $level"
}
foreach chain $chains {
  if {[lindex $chain 0] >= $scan_width} {
    fail "chain [lindex $chain 0] has no port ([lindex $chain 2])"
  }
}

# Hold every other input low
set connections {}
foreach name $inputs {
  switch -glob -- $name {
    clk_* {lappend connections ".$name\(clk\)"}
    rst_* - scan_en - scan_mode {lappend connections ".$name\(1'b1\)"}
    scan_in {lappend connections ".scan_in\(scan_in\)"}
    default {lappend connections ".$name\('0\)"}
  }
}
lappend connections ".scan_out\(scan_out\)"

set ports [lmap chain $chains {lindex $chain 0}]
set lengths [lmap chain $chains {lindex $chain 1}]
set names [lmap chain $chains {format {"%s"} [lindex $chain 2]}]
set longest [tcl::mathfunc::max {*}$lengths]

# Write the bench
# Every clock toggles together at 100 MHz; each chain stays in one domain, so no chain crosses clocks.
set bench [open [file join $out_dir scan_tb.sv] w]
puts $bench [string map [list \
  @LEVEL@ $level @WIDTH@ $scan_width @CHAINS@ [llength $chains] @LONGEST@ $longest \
  @PORTS@ [join $ports ", "] @LENGTHS@ [join $lengths ", "] @NAMES@ [join $names ",\n    "] \
  @CONNECTIONS@ [join $connections ",\n    "]] {// Scan shift bench for @LEVEL@
`timescale 1ns / 1ps
module scan_tb;

  localparam int CHAINS = @CHAINS@;
  localparam int LONGEST = @LONGEST@;
  localparam int PATTERN_BITS = 64;

  int port [CHAINS] = '{@PORTS@};
  int length [CHAINS] = '{@LENGTHS@};
  string name [CHAINS] = '{
    @NAMES@};

  logic clk = 1'b0;
  logic [@WIDTH@-1:0] scan_in = '0;
  wire [@WIDTH@-1:0] scan_out;
  logic [PATTERN_BITS-1:0] pattern [CHAINS];
  int errors [CHAINS];
  int checked [CHAINS];

  always #5 clk = ~clk;

  @LEVEL@ dut (
    @CONNECTIONS@
  );

  initial begin
    int total_errors;
    int total_checked;
    int index;

    // Pick one random pattern for each chain
    foreach (pattern[c]) begin
      pattern[c] = {$urandom, $urandom};
      errors[c] = 0;
      checked[c] = 0;
    end
    $display("scan shift @LEVEL@: shifting %0d bits through %0d chains, the longest %0d flops", PATTERN_BITS, CHAINS, LONGEST);

    // Shift the patterns in, then zeros behind them
    // Each SDFH flop passes its input on inverted at QN, so a chain of odd length returns the complement.
    for (int cycle = 0; cycle < LONGEST + PATTERN_BITS; cycle++) begin
      @(negedge clk);
      foreach (port[c]) begin
        scan_in[port[c]] = (cycle < PATTERN_BITS) ? pattern[c][cycle] : 1'b0;
      end
      @(posedge clk);
      #2;
      foreach (port[c]) begin
        index = cycle - length[c] + 1;
        if (index >= 0 && index < PATTERN_BITS) begin
          checked[c]++;
          if (scan_out[port[c]] !== (pattern[c][index] ^ length[c][0])) begin
            errors[c]++;
            if (errors[c] <= 3) begin
              $display("scan shift @LEVEL@: %s bit %0d after %0d edges: got %b, expected %b",
                       name[c], index, cycle + 1, scan_out[port[c]], pattern[c][index] ^ length[c][0]);
            end
          end
        end
      end
      if (cycle % 256 == 255) begin
        $display("scan shift @LEVEL@: %0d edges", cycle + 1);
      end
    end

    // Report each chain
    total_errors = 0;
    total_checked = 0;
    foreach (port[c]) begin
      $display("scan shift @LEVEL@: %s on scan_out[%0d], %0d flops, %0d of %0d bits wrong",
               name[c], port[c], length[c], errors[c], checked[c]);
      total_errors += errors[c];
      total_checked += checked[c];
    end
    if (total_errors != 0 || total_checked != CHAINS * PATTERN_BITS) begin
      $display("scan shift @LEVEL@: FAIL (%0d of %0d bits wrong in %0d chains)", total_errors, total_checked, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("scan shift @LEVEL@: PASS (%0d chains, %0d bits at the expected edge)", CHAINS, total_checked);
    end
    $finish;
  end

endmodule}]
close $bench
puts "scan shift $level: wrote [file join $out_dir scan_tb.sv]"
