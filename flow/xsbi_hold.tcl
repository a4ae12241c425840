# XSBI CAPTURE DELAY
# The XSBI inputs are timed at the pins, so every capture flop sees its whole
# clock insertion delay as a hold requirement (about 290 ps at FF and 350 ps
# at SS). Hold repair stalled on these paths after two buffers, so each
# capture flop gets a chain of BUFx2 cells of its own in front of its D pin,
# added one per round until hold has the flow's margin at both corners.
set xsbi_margin [expr { $::env(HOLD_SLACK_MARGIN) + 5.0 }]
set xsbi_cell BUFx2_ASAP7_75t_R
set xsbi_inserted 0
set units [[ord::get_db_block] getDbUnitsPerMicron]

proc xsbi_short_endpoints { margin } {
  set short [dict create]
  foreach corner {fast slow} {
    foreach path [find_timing_paths -from [get_ports {xsbi_rx0_data* xsbi_rx1_data*}] -path_delay min \
        -corner $corner -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
      dict set short [get_full_name [get_property $path endpoint]] 1
    }
  }
  return [dict keys $short]
}

for { set round 0 } { $round < 60 } { incr round } {
  set endpoints [xsbi_short_endpoints $xsbi_margin]
  if { [llength $endpoints] == 0 } {
    break
  }
  foreach name $endpoints {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell $xsbi_cell -net [get_full_name $net] -load_pins [list $name] \
      -location [list [expr { double($x) / $units }] [expr { double($y) / $units }]] \
      -buffer_name xsbi_hold_${xsbi_inserted}
    incr xsbi_inserted
  }
  estimate_parasitics -placement
}
set left [llength [xsbi_short_endpoints $xsbi_margin]]
puts "XSBI capture delay: $xsbi_inserted $xsbi_cell cells in $round rounds, $left endpoints still short"
