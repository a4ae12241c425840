# PORT BUDGETS
# The hold repair is over: the minimum port delays that route_pre.tcl tightened get their values again.
# A minimum delay given with -add_delay only ever lowers the one that stands, so each is unset first.
foreach entry $::port_min_delays {
  lassign $entry kind value rest
  if { ![regexp {^-clock (\[get_clocks \{[^\}]*\}\]) .* (\[get_ports \{[^\}]*\}\])$} $rest -> clock port] } {
    error "route_post: cannot read the port delay '$rest'"
  }
  eval "unset_${kind}_delay -min -clock $clock $port"
  eval "set_${kind}_delay $value $rest"
}
puts "route_post: [llength $::port_min_delays] minimum port delays restored"
unset_clock_uncertainty -hold $::sram_hold_pins
puts "route_post: hold uncertainty of the receive FIFO write clock pins taken off"

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# SLEW REPAIR WITH MARGIN
# Hold buffers and antenna diodes join their nets after the stage's own slew repair, and on the clean run of
# release 1.0 four nets read over their limit at SS once extracted (up to 337.8 ps against 320). The repair
# is therefore run again on the final global routes, to ROUTE_SLEW_MARGIN percent below each limit.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
