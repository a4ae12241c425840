# ONE MODE AT ONE CORNER, AS SIGN-OFF TIMES IT
# Sourced by the hold ECO's sessions (eco_timing.tcl, eco_pick.tcl, eco_setup.tcl). Sign-off times each
# mode alone, with one corner loaded and the port budgets counted from the register nearest that corner's
# mean clock arrival. The flow times both modes and both corners in one session, which chose another
# reference register for the scan ports. These sessions are set up as sign-off's:
#   ECO_CORNER    SS, TT or FF
#   ECO_SDC       the mode's SDC, read from the project's root
#   ECO_ODB       the routed database
#   ECO_SPEF      its parasitics
#   ECO_LIB_DIR   run-time copies of the register libraries (see the Makefile)
#   ECO_PROJECT_DIR  the project's root
# The clock-gate libraries in ECO_LIB_DIR have the 'when' condition of the
# clock arc removed: OpenSTA passes no clock edge through an ICG whose SE is
# held at 1, and in shift mode every SE is.
set corner $::env(ECO_CORNER)
set platform_lib $::env(PLATFORM_DIR)/lib/NLDM
set libs {}
foreach vt {R L SL} {
  foreach group {AO OA SIMPLE} {
    lappend libs $platform_lib/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz
  }
  lappend libs $platform_lib/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  lappend libs $::env(ECO_LIB_DIR)/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
lappend libs $platform_lib/fakeregfile_128x64.lib
foreach lib $libs {
  if { ![file exists $lib] } {
    error "eco_session: library $lib is missing"
  }
  read_liberty $lib
}
read_db $::env(ECO_ODB)
read_spef $::env(ECO_SPEF)

# SWAPS ALREADY CHOSEN
# The hold sessions see the slew ECO's swaps (ECO_PRESWAPS, lists of eco_slew.tcl), and eco_pick.tcl leaves
# those cells alone.
set ::eco_preswapped {}
if { [info exists ::env(ECO_PRESWAPS)] } {
  foreach list $::env(ECO_PRESWAPS) {
    set file [open $list r]
    while { [gets $file line] >= 0 } {
      lassign [split $line \t] cell old new
      set master [[ord::get_db] findMaster $new]
      if { $master eq "NULL" } {
        error "eco_session: no master $new in $list"
      }
      [sta::sta_to_db_inst [get_cells $cell]] swapMaster $master
      lappend ::eco_preswapped $cell
    }
    close $file
  }
}

set here [pwd]
cd $::env(ECO_PROJECT_DIR)
set ::clock_tree_built 1
source $::env(ECO_SDC)
cd $here
set_propagated_clock [all_clocks]
