source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set report_dir $::env(REPORTS_DIR)
set corner slow
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]

# SLACK BY CLOCK
# Each clock's endpoints at the slow corner, setup and hold.
set summary [open $report_dir/3_timing_by_clock.txt w]
puts $summary [format "%-10s %10s %12s %10s %10s %10s" clock setup_wns_ps setup_tns_ps failing \
  hold_wns_ps endpoints]
foreach clock $clocks {
  # Each search frees the paths of the one before, so setup is summed first.
  set setup_paths [find_timing_paths -to [get_clocks $clock] -path_delay max -corner $corner \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set endpoints [llength $setup_paths]
  set wns 1e9
  set tns 0.0
  set failing 0
  foreach path $setup_paths {
    set slack [get_property $path slack]
    set wns [expr { min($wns, $slack) }]
    if { $slack < 0 } {
      set tns [expr { $tns + $slack }]
      incr failing
    }
  }
  set hold_paths [find_timing_paths -to [get_clocks $clock] -path_delay min -corner $corner \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  set hold [expr { [llength $hold_paths] ? [get_property [lindex $hold_paths 0] slack] : 0.0 }]
  if { $endpoints == 0 } {
    set wns 0.0
  }
  set line [format "%-10s %10.1f %12.1f %10d %10.1f %10d" $clock $wns $tns $failing $hold \
    $endpoints]
  puts $line
  puts $summary $line
}
close $summary

# WORST PATHS
report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} \
  -digits 1 > $report_dir/3_timing_paths.txt
foreach clock $clocks {
  report_checks -path_delay max -corner $corner -to [get_clocks $clock] -fields {fanout} \
    -digits 1 >> $report_dir/3_timing_paths.txt
}

# MAPPER READY
# The one single-cycle input of the architecture: ready must stop the receive output stage at the next edge.
report_checks -path_delay max -corner $corner -from [get_ports {map_rx0_ready map_rx1_ready}] \
  -fields {fanout} -digits 1 > $report_dir/3_timing_ready.txt

# SRAM GATE ENABLES
# Each macro clock pin's gate takes the bank's enable, and the read enables are decoded in the cycle of the
# access.
set gate_file [open $report_dir/3_timing_sram_gates.txt w]
set enable_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    foreach pin {wclk rclk} {
      set gate [[[[$inst findITerm $pin] getNet] getFirstOutput] getInst]
      lappend enable_pins [get_pins [$gate getName]/ENA]
    }
  }
}
set worst 1e9
foreach pin $enable_pins {
  set path [lindex [find_timing_paths -to $pin -path_delay max -corner $corner] 0]
  set slack [get_property $path slack]
  set worst [expr { min($worst, $slack) }]
  puts $gate_file [format "%-60s %8.1f" [get_full_name $pin] $slack]
}
puts $gate_file [format "worst of %d gate enables %.1f ps" [llength $enable_pins] $worst]
close $gate_file
puts [format "SRAM gate enables: worst setup slack %.1f ps over %d gates" $worst [llength $enable_pins]]
report_checks -path_delay max -corner $corner -to $enable_pins -fields {fanout} -digits 1 \
  >> $report_dir/3_timing_paths.txt

report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# CONGESTION
# A global route of the placed cells gives the overflow to expect.
if { [env_var_equals REPORT_CONGESTION 1] } {
  source $::env(FASTROUTE_TCL)
  global_route -congestion_report_file $report_dir/3_congestion.rpt -allow_congestion -verbose
}
