# HOLD ECO BY BUFFERS: THE PICKS
# After the swaps, a register or SRAM input pin can still be short of the hold margin where its worst path
# has no cell left to swap (eco_pick.tcl). Each such pin gets delay buffers of its own, inserted at the pin
# and routed by eco_buffer.tcl. A buffered pin leaves its net, whose driver then gets faster, so every other
# pin of that net short of the target is buffered too. This session, set up as sign-off's at the slow
# corner of one mode (eco_session.tcl, whose variables it takes), counts the buffers of each pin and checks
# that its worst setup path keeps ECO_SETUP_MARGIN ps once each buffer has added ECO_BUFFER_SETUP ps to it.
#   ECO_LISTS         the hold lists of the swapped database at every mode and corner, of the pins short of
#                     the target (eco_timing.tcl)
#   ECO_HOLD_MARGIN   a pin with less hold slack (ps) than this is buffered
#   ECO_HOLD_TARGET   the hold slack (ps) that a pin is brought to
#   ECO_BUFFER_HOLD   the hold delay (ps) counted for each buffer: less than a BUFx2 adds at FF
#   ECO_BUFFER_SETUP  the setup delay (ps) counted for each buffer: more than a BUFx2 adds at SS
#   ECO_SETUP_MARGIN  the setup slack (ps) that a buffered pin keeps at the slow corner
#   ECO_OUT           the picks: pin, buffers, setup slack now (ps); a pin left out has the count 0
source [file join [file dirname [info script]] eco_session.tcl]

set target $::env(ECO_HOLD_TARGET)
set per_hold $::env(ECO_BUFFER_HOLD)
set per_setup $::env(ECO_BUFFER_SETUP)
set margin $::env(ECO_SETUP_MARGIN)

# The worst hold slack of each pin over the lists
set worst [dict create]
foreach list $::env(ECO_LISTS) {
  set file [open $list r]
  while { [gets $file line] >= 0 } {
    lassign [split $line \t] pin slack
    if { ![dict exists $worst $pin] || $slack < [dict get $worst $pin] } {
      dict set worst $pin $slack
    }
  }
  close $file
}

# The pins under the margin, and the other listed pins of their nets
set chosen [dict create]
set short 0
dict for {pin slack} $worst {
  if { $slack >= $::env(ECO_HOLD_MARGIN) } {
    continue
  }
  incr short
  dict set chosen $pin $slack
  foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == input"] {
    set name [get_full_name $load]
    if { [dict exists $worst $name] } {
      dict set chosen $name [dict get $worst $name]
    }
  }
}

set out [open $::env(ECO_OUT) w]
set picked 0
set left 0
dict for {pin slack} $chosen {
  set count [expr { int(ceil(($target - $slack) / double($per_hold))) }]
  if { $count < 1 } {
    set count 1
  }
  set paths [find_timing_paths -path_delay max -to [get_pins $pin]]
  set setup [expr { [llength $paths] ? [get_property [lindex $paths 0] slack] : "INF" }]
  if { $setup eq "INF" } {
    set setup 1e6
  }
  if { $setup - $count * $per_setup < $margin } {
    puts [format "eco_buffer_pick: %s left as it is: %d buffers would leave %.1f ps of setup" $pin $count \
      [expr { $setup - $count * $per_setup }]]
    set count 0
    incr left
  } else {
    incr picked
  }
  puts $out [format "%s\t%d\t%.2f" $pin $count $setup]
}
close $out
puts [format "eco_buffer_pick: %s SS: %d pins short of %.1f ps of hold, %d of them or on their nets short of %.1f ps, %d to buffer, %d left for setup" \
  [file rootname [file tail $::env(ECO_SDC)]] $short $::env(ECO_HOLD_MARGIN) [dict size $chosen] $target $picked $left]
