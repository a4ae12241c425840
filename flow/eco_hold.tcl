# HOLD ECO ON THE ROUTED DATABASE
# The flow repairs hold with both modes in one session, and sign-off times each
# mode alone. In shift at FF that left a few scan_in paths just short of hold.
# Here the mode is timed alone at the fast corner on parasitics extracted from
# the routing, a BUFx2 goes in front of every endpoint under the margin, and
# only the changed nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb eco_none.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin $::env(ECO_HOLD_MARGIN)
set eco_cell BUFx2_ASAP7_75t_R

# PARASITICS AND CONSTRAINTS
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_extracted.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_extracted.spef
}
set ::clock_tree_built 1
source $::env(ECO_SDC_FILE)
set_propagated_clock [all_clocks]

proc hold_misses { margin } {
  set pins {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    if { ![$pin is_top_level_port] } {
      lappend pins [list [get_full_name $pin] [get_property $path slack]]
    }
  }
  return $pins
}

set misses [hold_misses $margin]
puts "ECO: [llength $misses] endpoints under $margin ps of hold at the fast corner"
foreach miss $misses {
  puts [format "ECO:   %-70s %7.1f ps" {*}$miss]
}
if { [llength $misses] == 0 } {
  puts "ECO: nothing to repair"
}

# EDITS
# Fill is taken out so that the new cells find room, and every other cell is
# locked while they are legalized.
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# Each endpoint gets as many cells as bring it to the target at this
# extraction. Sign-off's extraction read the worst scan_in path 3.5 ps
# shorter than this one, so the target stands above the margin.
set target $::env(ECO_HOLD_TARGET)
set step 10.0
set index 0
set touched {}
foreach miss $misses {
  lassign $miss name slack
  set count [expr { max(1, int(ceil(($target - $slack) / $step))) }]
  for { set stage 0 } { $stage < $count } { incr stage } {
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    lappend touched [$net getName]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $eco_cell -net [get_full_name [get_nets -of_objects $pin]] -load_pins [list $name] \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    # The tool appends a number to the names that it is given.
    set new_net [$iterm getNet]
    lappend touched [$new_net getName]
    set name "[[[$new_net getFirstOutput] getInst] getName]/A"
    incr index
  }
}

set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![string match eco_hold_* [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# ROUTING OF THE CHANGED NETS
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# CHECK
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_extracted.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_extracted.spef
}
set left [hold_misses 0.0]
puts "ECO: $index buffers inserted, [llength $left] hold misses left at the fast corner"
report_worst_slack -min -corner fast -digits 1
report_worst_slack -max -corner slow -digits 1
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
