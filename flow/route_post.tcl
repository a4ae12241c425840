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

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
