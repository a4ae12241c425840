# SLEW AND HOLD ECO BY THRESHOLD VOLTAGE: THE SWAPS
# The flow's filled database (6_1_fill.odb of the frozen variant) gets every swap that eco_slew.tcl and
# eco_pick.tcl chose, except hold swaps of cells whose paths eco_setup.tcl found under ECO_SETUP_MARGIN ps
# of setup in some mode at the slow corner. Slew swaps only speed their cells up. Placement and wiring stay as they are; the result is written as 6_1_fill.odb of this
# variant, from which the flow's own final report and GDS steps follow.
#   ECO_BASE_ODB      the filled database
#   ECO_PICKS         the swap lists of eco_slew.tcl, then those of eco_pick.tcl
#   ECO_SETUPS        the setup lists of eco_setup.tcl
#   ECO_SETUP_MARGIN  setup slack (ps) that a swapped cell's paths keep at the slow corner
source $::env(SCRIPTS_DIR)/load.tcl
file copy -force $::env(ECO_BASE_ODB) $::env(RESULTS_DIR)/6_1_fill_base.odb
load_design 6_1_fill_base.odb 6_1_fill.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set margin $::env(ECO_SETUP_MARGIN)

set dropped {}
foreach list $::env(ECO_SETUPS) {
  set file [open $list r]
  while { [gets $file line] >= 0 } {
    lassign [split $line \t] cell setup
    if { $setup < $margin && [lsearch -exact $dropped $cell] < 0 } {
      lappend dropped $cell
      puts [format "eco_apply: %s kept as it is: setup %.2f ps at the slow corner (%s)" $cell $setup [file tail $list]]
    }
  }
  close $file
}
set swapped {}
foreach list $::env(ECO_PICKS) {
  set file [open $list r]
  while { [gets $file line] >= 0 } {
    lassign [split $line \t] cell old new
    if { [lsearch -exact $dropped $cell] >= 0 || [lsearch -exact $swapped $cell] >= 0 } {
      continue
    }
    set dbinst [sta::sta_to_db_inst [get_cells $cell]]
    set master [$db findMaster $new]
    if { $master eq "NULL" } {
      error "eco_apply: no master $new"
    }
    set before [$dbinst getMaster]
    if { [$before getWidth] != [$master getWidth] || [$before getHeight] != [$master getHeight] } {
      error "eco_apply: $new is not the size of [$before getName]"
    }
    $dbinst swapMaster $master
    lappend swapped $cell
    puts "eco_apply: $cell [$before getName] -> $new"
  }
  close $file
}
puts "eco_apply: [llength $swapped] cells swapped, [llength $dropped] kept for setup"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
