# ROUTING LAYERS
# M8 and M9 carry only the supply. Clock nets stay on M4 and above, where the
# tree was sized.
set_routing_layers -signal M2-M7 -clock M4-M7

# PORT BUDGETS FOR THE HOLD REPAIR
# A port budget counts from the register nearest the mean clock arrival (at_mean_arrival). The tree stage
# fixed that register in the SDC from its own parasitics; sign-off chooses it again on the routed tree, and
# on the first full pass took one whose early arrival at FF was 7.2 ps earlier, which the scan_in paths
# lost as hold slack. Global route's hold repair therefore sees every minimum port delay that counts from a
# register PORT_HOLD_ALLOWANCE ps tighter. route_post.tcl restores the budgets before the SDC is written.
set ::port_min_delays {}
set sdc_file [open $::env(RESULTS_DIR)/4_cts.sdc r]
while { [gets $sdc_file line] >= 0 } {
  if { [regexp {^set_(input|output)_delay (\S+) (.* -min .*-reference_pin .*)$} $line -> kind value rest] } {
    lappend ::port_min_delays [list $kind $value $rest]
    eval "set_${kind}_delay [expr { $value - $::env(PORT_HOLD_ALLOWANCE) }] $rest"
  }
}
close $sdc_file
if { ![llength $::port_min_delays] } {
  error "route_pre: no minimum port delay counted from a register in 4_cts.sdc"
}
puts "route_pre: [llength $::port_min_delays] minimum port delays $::env(PORT_HOLD_ALLOWANCE) ps tighter for the hold repair"
