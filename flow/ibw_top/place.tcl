# Top placement

source [file join [file dirname [info script]] setup.tcl]

open_stage pdn
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# Keep the east output registers in a band at the east end of the spine
# The east outputs have 320 ps after their port budget, so their registers stand by the pins.
set spine_low 0
set spine_high [[$block getDieArea] yMax]
foreach bank [instances_of ibw_bank] {
  set box [$bank getBBox]
  if {[$bank getOrient] eq "MX"} {
    set spine_high [expr {min($spine_high, [$box yMin])}]
  } else {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  }
}
set core [$block getCoreArea]
set outputs [dict create]
foreach bterm [$block getBTerms] {
  if {[string match rd_* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
    set found [port_registers $bterm 2]
    if {[llength $found] == 0} {
      error "layout: no register drives [$bterm getName]"
    }
    dict set outputs $bterm $found
  }
}

# Span the band over the rd_ pins alone
# Spare groups stand in the spine beyond the pins at either end, out of the band.
set pins_low $spine_high
set pins_high $spine_low
dict for {bterm found} $outputs {
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set pins_low [expr {min($pins_low, [$pin yMin])}]
  set pins_high [expr {max($pins_high, [$pin yMax])}]
}
set band_low [expr {max($spine_low / $dbu, $pins_low / $dbu - $output_band_margin)}]
set band_high [expr {min($spine_high / $dbu, $pins_high / $dbu + $output_band_margin)}]
keep_in_box east_outputs [lsort -unique [concat {*}[dict values $outputs]]] [list \
  [expr {[$core xMax] / $dbu - $output_register_band}] $band_low [expr {[$core xMax] / $dbu}] $band_high]

# Keep the request input registers in a band beside the output registers
# The request inputs have 350 ps after their port budget, and the placer took their registers up to
# 175 um west toward their loads, which have a whole cycle.
set output_registers [lsort -unique [concat {*}[dict values $outputs]]]
set inputs {}
foreach bterm [$block getBTerms] {
  if {[string match rd_* [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
    foreach register [port_registers $bterm 2] {
      if {$register ni $output_registers} {
        lappend inputs $register
      }
    }
  }
}
if {[llength $inputs] == 0} {
  error "layout: no register takes an rd_ input"
}
keep_in_box east_inputs [lsort -unique $inputs] [list \
  [expr {[$core xMax] / $dbu - $output_register_band - $input_register_band}] [expr {$spine_low / $dbu}] \
  [expr {[$core xMax] / $dbu - $output_register_band}] [expr {$spine_high / $dbu}]]

# Keep a site free on each side of the widest complex gates
set_placement_padding -masters [get_lib_cells $padded_masters] -left 1 -right 1

# Place for the spares and the stitch
global_placement -timing_driven -density $place_density

# Fix the spare groups in place
# The constraint check waits for the stitch, since the scan inputs are open until then.
source [file join $flow_dir common spares.tcl]

# Fix the revision ties beside the register read multiplexer
# The ties stand where the bits join the read value, so that a metal-only change rewires a bit with a
# short wire. They are kept whole through repair.
set revision_cells {}
foreach inst [$block getInsts] {
  if {[string match $revision_pattern [$inst getName]]} {
    lappend revision_cells $inst
  }
}
if {[llength $revision_cells] == 0} {
  puts "layout: no revision ties match $revision_pattern"
} else {
  set loads {}
  foreach inst $revision_cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            set box [[$load getInst] getBBox]
            lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
          }
        }
      }
    }
  }
  if {[llength $loads] == 0} {
    error "layout: the revision ties drive nothing"
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap point $loads {lindex $point 0}]] / [llength $loads])}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $loads {lindex $point 1}]] / [llength $loads])}]
  set revision_cells [lmap name [lsort -dictionary [lmap inst $revision_cells {$inst getName}]] {$block findInst $name}]
  set width [expr {round($revision_width * $dbu)}]
  set row_count [spare_rows_needed [lmap inst $revision_cells {$inst getMaster}] $width]
  set spot [spare_spot [expr {$x - $width / 2}] [expr {$y - $row_count * $row_height / 2}] $width $row_count $reach]
  if {$spot eq ""} {
    error "layout: no room for the revision ties near [format {%.1f %.1f} [expr {$x / $dbu}] [expr {$y / $dbu}]]"
  }
  spare_lay $revision_cells {*}$spot $width
  set_dont_touch [get_cells [lmap inst $revision_cells {$inst getName}]]
  foreach inst $revision_cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set_dont_touch [get_nets [[$iterm getNet] getName]]
      }
    }
  }
  puts [format "layout: %d revision ties fixed at %.1f %.1f, %d loads centred at %.1f %.1f" [llength $revision_cells] \
    [expr {[lindex $spot 0] / $dbu}] [expr {[lindex $spot 1] / $dbu}] [llength $loads] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# Stitch the chains, then place again with them
source [file join $flow_dir scan_stitch.tcl]
global_placement -incremental -timing_driven -density $place_density
check_constraints

# Buffer the ports, scan_en freed
# Sign-off wants a buffer between every port and the logic that it meets. The functional SDC holds
# scan_en at 0, so a repair under it sees no slew on the scan_en tree, which sign-off holds to the
# limit in both modes. It stays free until the design repair is done.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs

# Move each east output register level with its pin before legalizing
dict for {bterm found} $outputs {
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  foreach register $found {
    set width [[$register getMaster] getWidth]
    $register setLocation [expr {[$core xMax] - $width - round(2.0 * $dbu)}] $y
  }
}

# Repair and legalize
# Gate pins stay as synthesized, so that the equivalence check stays short.
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# Keep the scan_en tree, which later repairs would thin out
keep_buffer_tree scan_en
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage place
save_stage place
