# HOLD ECO BY THRESHOLD VOLTAGE: CELLS TO SWAP
# Every pin in ECO_LIST (a list of eco_timing.tcl) is short of the hold margin in this mode at this corner.
# On its worst hold path the capture register, the launch register and the cells between them are swapped,
# one at a time and in that order, to whichever other threshold flavour (RVT, LVT or SLVT) raises the pin's
# slack most, and the worst path is found again after each swap, until the pin reaches ECO_HOLD_TARGET ps.
# The flavours of a cell have the same size, pins and wiring layers; only the threshold layers differ, so
# a swap needs no new placement or routing and the extraction stands. An RVT register has a later
# clock-to-output and a shorter hold time on D than the LVT one (SDFHx1 at FF, the first full pass: 37.4
# against 30.0 ps, 0.8 against 4.8 ps); on SI its hold time can be the longer. A swap that lowers the hold
# slack of the paths that start at the cell under the target (or under what they had) is not made.
# Clock-network cells are never swapped. The session is set up as sign-off's (eco_session.tcl).
#   ECO_LIST         endpoints of this mode and corner: name, hold slack, setup slack
#   ECO_HOLD_TARGET  hold slack (ps) that each endpoint is brought to
#   ECO_OUT          the swaps: instance, old master, new master, endpoint, slack before, slack after
source [file join [file dirname [info script]] eco_session.tcl]
set db [ord::get_db]
set target $::env(ECO_HOLD_TARGET)

proc worst_hold { pin } {
  set paths [find_timing_paths -path_delay min -to $pin]
  if { ![llength $paths] } {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# Worst hold slack of the paths through the outputs of an instance
proc worst_hold_from { inst } {
  set worst 1e6
  foreach path [find_timing_paths -path_delay min -through [get_pins -of_objects $inst -filter "direction == output"]] {
    set worst [expr { min($worst, [get_property $path slack]) }]
  }
  return $worst
}

# The other threshold flavours of an instance, RVT first, if it drives no clock net.
proc twins { inst } {
  if { [lsearch -exact $::eco_preswapped [get_full_name $inst]] >= 0 } {
    return {}
  }
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if { ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem flavour] } {
    return {}
  }
  foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK" } {
      return {}
    }
  }
  set names {}
  foreach other {R L SL} {
    if { $other ne $flavour && [[ord::get_db] findMaster $stem$other] ne "NULL" } {
      lappend names $stem$other
    }
  }
  return $names
}

set swaps {}
set tried [dict create]
set short 0
set file [open $::env(ECO_LIST) r]
set names {}
while { [gets $file line] >= 0 } {
  lappend names [lindex [split $line \t] 0]
}
close $file
foreach name $names {
  set pin [get_pins $name]
  set before [worst_hold $pin]
  if { $before eq "" } {
    error "eco_pick: $name has no hold path"
  }
  # Candidates on the worst path: the capture register, then the launch register, then the cells from the
  # capture side back. The first with a twin is swapped, and the worst path is found again.
  set slack $before
  while { $slack < $target } {
    set path [lindex [find_timing_paths -path_delay min -to $pin] 0]
    set cells {}
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      if { ![$point_pin is_top_level_port] } {
        set cell [get_full_name [get_cells -of_objects $point_pin]]
        if { [lsearch -exact $cells $cell] < 0 } {
          lappend cells $cell
        }
      }
    }
    set order [list [get_full_name [get_cells -of_objects $pin]]]
    if { [llength $cells] } {
      lappend order [lindex $cells 0]
    }
    lappend order {*}[lreverse [lrange $cells 1 end]]
    set swapped 0
    foreach cell $order {
      if { [dict exists $tried $cell] } {
        continue
      }
      dict set tried $cell 1
      set inst [get_cells $cell]
      set dbinst [sta::sta_to_db_inst $inst]
      set old [$dbinst getMaster]
      set best ""
      set best_slack $slack
      set onward [expr { min($target, [worst_hold_from $inst]) }]
      foreach flavour [twins $inst] {
        $dbinst swapMaster [$db findMaster $flavour]
        set after [worst_hold $pin]
        if { $after > $best_slack && [worst_hold_from $inst] >= $onward } {
          set best $flavour
          set best_slack $after
        }
      }
      $dbinst swapMaster $old
      if { $best eq "" } {
        continue
      }
      $dbinst swapMaster [$db findMaster $best]
      set slack $best_slack
      lappend swaps [list $cell [$old getName] $best $name $before $slack]
      set swapped 1
      break
    }
    if { !$swapped } {
      break
    }
  }
  if { $slack < $target } {
    incr short
    puts [format "eco_pick: %s stays at %.2f ps (from %.2f ps): no more cells to swap on its worst path" \
      $name $slack $before]
  }
}
set out [open $::env(ECO_OUT) w]
foreach swap $swaps {
  lassign $swap cell old new name before after
  puts $out [format "%s\t%s\t%s\t%s\t%.2f\t%.2f" $cell $old $new $name $before $after]
}
close $out
puts [format "eco_pick: %s %s: %d endpoints, %d swaps, %d endpoints still under %.1f ps" \
  [file rootname [file tail $::env(ECO_SDC)]] $::env(ECO_CORNER) [llength $names] [llength $swaps] $short $target]
