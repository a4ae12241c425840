# DETAILED ROUTE OF THE AHB ECO'S CHANGED NETS
# The nets that flow/ahb_eco.tcl rerouted globally have no wires; every other net keeps its own.
#   AHB_DRT_ARGS   more detailed_route options, for a diagnosis run
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_ahb_grt.odb 6_0_ahb_grt.sdc
set block [ord::get_db_block]
set report [open $::env(RESULTS_DIR)/ahb_eco.txt a]

# NON-DEFAULT RULES
# Read back from the database, the routed wires of the tree's root nets are flagged against their own
# double-spacing rule (about 800 spacing markers to the rails on untouched nets, none of which the
# first routing had), and the router then rips those nets up. Every net that keeps its wires loses its
# rule here, so the router leaves it alone; the nets to route keep theirs.
set cleared 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts $report "non-default rules taken off $cleared routed nets"
puts "ahb_route: non-default rules taken off $cleared routed nets"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set drt_args [list -output_drc $::env(REPORTS_DIR)/6_0_ahb_route_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER] } {
  lappend drt_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if { [env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER] } {
  lappend drt_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
if { [env_var_exists_and_non_empty AHB_DRT_ARGS] } {
  lappend drt_args {*}$::env(AHB_DRT_ARGS)
}
detailed_route {*}$drt_args

# ANTENNAS
for { set round 0 } { $round < 3 && [check_antennas] } { incr round } {
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_route {*}$drt_args
}
if { [check_antennas] } {
  error "ahb_route: antenna violations remain after three repairs"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
set fillers [llength [lmap inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } { set inst } else { continue } }]]
puts $report "fillers placed again: $fillers"
puts "ahb_route: $fillers fillers placed again"
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
