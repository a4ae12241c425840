# HOLD ECO BY THRESHOLD VOLTAGE: SETUP OF THE SWAPPED CELLS
# Applies every swap that eco_pick.tcl chose in any mode and corner, and gives the worst setup slack of the
# paths through each swapped cell in this mode at this corner (the slow corner), in a session set up as
# sign-off's (eco_session.tcl). A swap whose paths fall under ECO_SETUP_MARGIN is dropped by eco_apply.tcl.
#   ECO_PICKS   the swap lists of eco_pick.tcl
#   ECO_OUT     cell, worst setup slack (ps) through it after the swaps
source [file join [file dirname [info script]] eco_session.tcl]
set db [ord::get_db]
set cells {}
foreach list $::env(ECO_PICKS) {
  set file [open $list r]
  while { [gets $file line] >= 0 } {
    lassign [split $line \t] cell old new
    set dbinst [sta::sta_to_db_inst [get_cells $cell]]
    if { [[$dbinst getMaster] getName] ne $new } {
      $dbinst swapMaster [$db findMaster $new]
    }
    if { [lsearch -exact $cells $cell] < 0 } {
      lappend cells $cell
    }
  }
  close $file
}
set out [open $::env(ECO_OUT) w]
foreach cell $cells {
  set worst 1e6
  set inst [get_cells $cell]
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  set inputs [get_pins -of_objects $inst -filter "direction == input"]
  # Path ends are read out before the next search, which reuses their storage.
  foreach path [find_timing_paths -path_delay max -through $outputs] {
    set worst [expr { min($worst, [get_property $path slack]) }]
  }
  foreach input $inputs {
    foreach path [find_timing_paths -path_delay max -to $input] {
      set worst [expr { min($worst, [get_property $path slack]) }]
    }
  }
  puts $out [format "%s\t%.2f" $cell $worst]
}
close $out
set worst 1e6
foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
  set worst [expr { min($worst, [get_property $path slack]) }]
}
puts [format "eco_setup: %s %s: %d swapped cells, worst setup %.1f ps" \
  [file rootname [file tail $::env(ECO_SDC)]] $::env(ECO_CORNER) [llength $cells] $worst]
