# HOLD ECO BY BUFFERS: INSERTION AND ROUTING
# The swapped and filled database of this variant (eco_apply.tcl), which the Makefile moves to
# 6_1_fill_swapped.odb, gets the buffers that eco_buffer_pick.tcl
# counted: each picked pin gets a chain of its own BUFx2 RVT cells, the last one driving the pin alone.
# Only the new cells are placed, every other cell locked where it stands. The nets whose pins changed lose
# their wires and are routed again from incremental global routes; every other wire stays, and the
# detailed router then repairs what the new wires break. Fill follows, and the result is written as
# 6_1_fill.odb of this variant, from which the flow's own final report and GDS steps follow.
#   ECO_BUFFER_PICKS  the picks of eco_buffer_pick.tcl, one list for each mode
#   ECO_BUFFER_CELL   the buffer's master
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill_swapped.odb 6_1_fill.sdc
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# A pin gets the largest count of any mode; a pin that some mode left out for setup gets none.
set counts [dict create]
set vetoed [dict create]
foreach list $::env(ECO_BUFFER_PICKS) {
  set file [open $list r]
  while { [gets $file line] >= 0 } {
    lassign [split $line \t] pin count
    if { $count == 0 } {
      dict set vetoed $pin 1
    } elseif { ![dict exists $counts $pin] || $count > [dict get $counts $pin] } {
      dict set counts $pin $count
    }
  }
  close $file
}
foreach pin [dict keys $vetoed] {
  dict unset counts $pin
}
if { ![dict size $counts] } {
  error "eco_buffer: no pin to buffer in $::env(ECO_BUFFER_PICKS)"
}

remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
set touched {}
set inserted 0
foreach pin [lsort [dict keys $counts]] {
  set sta_pin [get_pins -quiet $pin]
  if { [llength $sta_pin] != 1 } {
    error "eco_buffer: no pin $pin"
  }
  set iterm [sta::sta_to_db_pin $sta_pin]
  lappend touched [[$iterm getNet] getName]
  lassign [$iterm getAvgXY] found x y
  set location [list [expr { double($x) / $units }] [expr { double($y) / $units }]]
  for { set i 0 } { $i < [dict get $counts $pin] } { incr i } {
    insert_buffer -buffer_cell $::env(ECO_BUFFER_CELL) -load_pins [get_pins $pin] -location $location \
      -buffer_name eco_hold_$inserted -net_name eco_hold_net_$inserted
    lappend touched [[$iterm getNet] getName]
    incr inserted
  }
  puts "eco_buffer: $pin gets [dict get $counts $pin] buffers"
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set destroyed 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    error "eco_buffer: no net $name"
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_buffer.rpt
puts "eco_buffer: $inserted buffers at [dict size $counts] pins, [dict size $vetoed] pins left for setup,\
  wires of $destroyed nets destroyed"

# The router can stop with DRT-1231 at a pin of a net that the ECO did not touch, since it takes the pin
# access of every instance again. The wires of each such pin's net are then destroyed as well, and the
# routing starts again, at most five times.
set attempt 0
while { 1 } {
  utl::teeStringBegin
  set failed [catch { detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_buffer_drc.rpt -droute_end_iter 64 \
    -verbose 1 } message]
  set text [utl::teeStringEnd]
  if { !$failed } {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if { [incr attempt] > 5 || ![string match *DRT-1231* $message] || ![llength $pins] } {
    error "eco_buffer: detailed routing stopped: $message"
  }
  global_route -start_incremental
  foreach {match name} $pins {
    set inst [$block findInst [string range $name 0 [expr { [string last / $name] - 1 }]]]
    if { $inst eq "NULL" } {
      error "eco_buffer: the router names the pin $name, whose instance is not in the database"
    }
    set net [[$inst findITerm [string range $name [expr { [string last / $name] + 1 }] end]] getNet]
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco_buffer: the router found no access to $name; the wires of [$net getName] are destroyed"
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_buffer_$attempt.rpt
}
set violations [detailed_route_num_drvs]
check_antennas -report_file $::env(REPORTS_DIR)/eco_buffer_antennas.log
if { ![design_is_routed] } {
  error "eco_buffer: the design has unrouted nets"
}
if { $violations != 0 } {
  error "eco_buffer: detailed routing left $violations violations"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
puts "eco_buffer: routed with 0 violations"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
