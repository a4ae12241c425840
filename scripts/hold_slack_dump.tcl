# HOLD SLACK OF EVERY ENDPOINT, AS THE FLOW TIMES IT
# Writes each endpoint under 60 ps of hold at each of the flow's corners, on a database of the flow with
# its own SDC and either the global-route estimate (GAP_SPEF=grt) or an extraction (GAP_SPEF=file). Two
# such dumps of one run, at global route and routed, give what the estimate misses against extraction
# (run record *Hold at global route*). Run inside the flow, for example:
#   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/flow run \
#     RUN_SCRIPT=$PWD/scripts/hold_slack_dump.tcl GAP_ODB=5_1_grt.odb GAP_SDC=5_1_grt.sdc GAP_SPEF=grt \
#     GAP_OUT=/tmp/grt
# GAP_OUT is a path prefix; the lists are GAP_OUT_slow.tsv and GAP_OUT_fast.tsv (endpoint, slack in ps).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(GAP_ODB) $::env(GAP_SDC)
if { $::env(GAP_SPEF) eq "grt" } {
  estimate_parasitics -global_routing
} else {
  foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(GAP_SPEF) }
}
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  set out [open $::env(GAP_OUT)_$corner.tsv w]
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 -endpoint_path_count 1 -slack_max 60] {
    set pin [get_property $path endpoint]
    puts $out "[get_full_name $pin]\t[get_property $path slack]"
  }
  close $out
}
puts "gap: done"
