# HOLD TIMING OF ONE MODE AT ONE CORNER
# Lists the register and SRAM input pins short of a hold margin, in a session set up as sign-off's
# (eco_session.tcl, whose variables it takes), and gives the worst hold and setup slack.
#   ECO_MARGIN    endpoints with less hold slack than this (ps) are listed
#   ECO_OUT       the list: endpoint, hold slack (ps), setup slack (ps)
source [file join [file dirname [info script]] eco_session.tcl]

set margin $::env(ECO_MARGIN)
# Path ends are read out before the next search, which reuses their storage.
set short {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $margin] {
  set pin [get_property $path endpoint]
  if { ![$pin is_top_level_port] } {
    lappend short [list [get_full_name $pin] [get_property $path slack]]
  }
}
set out [open $::env(ECO_OUT) w]
foreach entry $short {
  lassign $entry name slack
  set paths [find_timing_paths -path_delay max -to $name]
  set setup [expr { [llength $paths] ? [get_property [lindex $paths 0] slack] : "" }]
  if { $setup eq "" || $setup eq "INF" } {
    set setup 1e6
  }
  puts $out [format "%s\t%.2f\t%.2f" $name $slack $setup]
}
close $out

proc worst { side } {
  set worst ""
  foreach slack [lmap path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      get_property $path slack }] {
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}
set worst_hold [worst min]
set worst_setup [worst max]
puts [format "eco_timing: %s %s: worst hold %.1f ps, worst setup %.1f ps, %d register endpoints under %.1f ps of hold" \
  [file rootname [file tail $::env(ECO_SDC)]] $::env(ECO_CORNER) $worst_hold $worst_setup [llength $short] $margin]
