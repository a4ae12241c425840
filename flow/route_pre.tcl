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

# RECEIVE FIFO WRITE PINS
# At the receive FIFOs' write-data pins the extraction took 21.8 to 22.9 ps more hold at FF than this
# stage's estimate, on two layouts of the repaired RTL with different SRAM gate feeds, and the hold ECO's
# swaps could not make up for it. The write clock pins of those SRAMs therefore get ROUTE_SRAM_HOLD_EXTRA ps
# of hold uncertainty on top of the clock's 8 ps for the hold repair alone. route_post.tcl takes it off
# before the SDC is written.
set ::sram_hold_pins [get_pins {u_rx_fifo*/gen_bank*.u_sram/u_macro/wclk}]
if { [llength $::sram_hold_pins] != 4 } {
  error "route_pre: [llength $::sram_hold_pins] receive FIFO write clock pins, 4 expected"
}
set_clock_uncertainty -hold [expr { 8.0 + $::env(ROUTE_SRAM_HOLD_EXTRA) }] $::sram_hold_pins
puts "route_pre: 4 receive FIFO write clock pins with [expr { 8.0 + $::env(ROUTE_SRAM_HOLD_EXTRA) }] ps of hold uncertainty"
