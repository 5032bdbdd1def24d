# Broken partition floorplan

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# Turn lane 1 in place so that its pins face the check memory
set lane [lindex [instances_of fakeram_256x64] 1]
set before [[$lane getBBox] xMin]
$lane setPlacementStatus PLACED
$lane setOrient MY
lassign [$lane getLocation] x y
$lane setLocation [expr {$x + $before - [[$lane getBBox] xMin]}] $y
$lane setPlacementStatus FIRM

# Move one data pin to the south edge
set bterm [$block findBTerm {wr_data[0]}]
set bpin [lindex [$bterm getBPins] 0]
set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {20 * $units}] 0 [expr {20 * $units + 24}] 48
$bpin setPlacementStatus PLACED

# Push one cell into the check memory's keep-out
set check [lindex [instances_of fakeram7_256x32] 0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    set box [$check getBBox]
    $inst setLocation [$box xMax] [expr {[$box yMin] + 270}]
    break
  }
}

# Find the first scan input that a net reaches through port buffers
proc first_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set found [first_scan_input [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Join the four chains into one of 1,880 flops
# Each chain's last flop reaches scan_out through its port buffer, and the next chain's first SI is
# taken off its scan_in buffer and hung on that buffer's output.
foreach port {0 1 2} {
  set out [$block findBTerm "scan_out\[$port\]"]
  set tail [$out getNet]
  set head [first_scan_input [[$block findBTerm "scan_in\[[expr {$port + 1}]\]"] getNet]]
  if {$head eq ""} {
    error "floorplan_bad_bank: no scan input behind scan_in\[[expr {$port + 1}]\]"
  }
  $out disconnect
  $head disconnect
  $head connect $tail
}
