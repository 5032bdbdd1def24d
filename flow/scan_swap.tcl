# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no net scan_en in $design"
}

# Swap each plain flop for the scan flop of the same drive
# Flops inside the reset synchronizers keep their asynchronous reset and no scan twin.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $name -> drive suffix]} {
    continue
  }
  if {[matches_any [$inst getName] $scan_exclude]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_$suffix]
  if {$scan_master eq "NULL"} {
    error "scan swap: no scan twin for [$inst getName] ($name)"
  }

  # Rebuild the instance under its own name, since the masters differ in pin count
  set inst_name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

# Report what stays out of the chains
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} [$master getName]]} {
    lappend others "[$inst getName] ([$master getName])"
  }
}
puts "scan swap: $swapped flops swapped, $kept excluded by name, [llength $others] other sequential cells"
foreach line [lrange $others 0 19] {
  puts "scan swap: not in a chain: $line"
}
