# WORST PATH OF EACH CLOCK
# Reports the worst setup or hold path of every clock (one path group each) of one mode at one corner, in a
# session set up as sign-off's (flow/eco_session.tcl, whose variables it takes):
#   PATHS_CHECK  setup or hold
#   PATHS_OUT    the report file
# make paths runs it for setup at SS and hold at FF in both modes.
source [file join $::env(ECO_PROJECT_DIR) flow eco_session.tcl]
set delay [dict get {setup max hold min} $::env(PATHS_CHECK)]
set count 0
set out [open $::env(PATHS_OUT) w]
puts $out "# Worst $::env(PATHS_CHECK) path of each clock, mode [file rootname [file tail $::env(ECO_SDC)]],\
corner $::env(ECO_CORNER), database $::env(ECO_ODB) (scripts/worst_paths.tcl)"
close $out
foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
  incr count
}
if { !$count } {
  error "worst_paths: no $::env(PATHS_CHECK) path"
}
report_checks -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -fields {slew cap} \
  -digits 2 >> $::env(PATHS_OUT)
puts "worst_paths: $count path groups written to $::env(PATHS_OUT)"
