# SLEW ECO BY THRESHOLD VOLTAGE
# Every pin whose slew at this corner comes within ECO_SLEW_MARGIN percent of its limit gets the driver of
# its net swapped to a faster threshold flavour of the same size (RVT to LVT, then SLVT), the slowest that
# brings every pin of the net under that mark. The routed estimates of the repair in the flow read a few
# percent below extraction, so a few nets end up over the limit only after routing. Data pins are held to
# their Liberty and SDC limits, and only data-network cells are swapped for them. With ECO_CLOCK_SLEW_LIMIT
# set, register clock pins are held to that limit instead (sign-off's clock-pin slew at the typical corner),
# and only clock-network cells are swapped. A pin that no swap mends stops the stage. The session is set up
# as sign-off's (eco_session.tcl). With ECO_SLEW_CHECK set, nothing is swapped and any pin over the limit
# fails.
#   ECO_SLEW_MARGIN       percent of the limit kept free
#   ECO_CLOCK_SLEW_LIMIT  clock-pin limit in ps, for the clock pass
#   ECO_OUT               the swaps: instance, old master, new master, pin, slew before, slew after (ps)
source [file join [file dirname [info script]] eco_session.tcl]
set db [ord::get_db]
set check [expr { [info exists ::env(ECO_SLEW_CHECK)] && $::env(ECO_SLEW_CHECK) }]
set fraction [expr { $check ? 1.0 : 1.0 - $::env(ECO_SLEW_MARGIN) / 100.0 }]

proc pin_slew { pin } {
  return [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
}

proc net_slew { pins } {
  return [tcl::mathfunc::max {*}[lmap pin $pins { pin_slew $pin }]]
}

# Pins over the mark, from the timer's own check against each pin's limit
proc slew_violators { fraction } {
  set limit [sta::max_slew_check_limit]
  set_max_transition [expr { $limit * $fraction }] [current_design]
  set report [file join [pwd] eco_slew_[pid].rpt]
  report_check_types -max_slew -violators > $report
  set file [open $report r]
  set pins {}
  while { [gets $file line] >= 0 } {
    if { [regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \(VIOLATED\)$} $line -> pin limit slew slack] } {
      lappend pins [list $pin $limit $slew]
    } elseif { [regexp {^\S+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+} $line] } {
      error "eco_slew: cannot read '$line'"
    }
  }
  close $file
  file delete $report
  return $pins
}

# Register clock pins over the mark, against the clock-pin limit
proc clock_violators { limit fraction } {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set slew [pin_slew $pin]
    if { $slew > $limit * $fraction } {
      lappend pins [list [get_full_name $pin] [expr { $limit * $fraction }] $slew]
    }
  }
  return [lsort -real -decreasing -index 2 $pins]
}

set clocks [expr { [info exists ::env(ECO_CLOCK_SLEW_LIMIT)] && $::env(ECO_CLOCK_SLEW_LIMIT) ne "" }]
if { $clocks } {
  set violators [clock_violators $::env(ECO_CLOCK_SLEW_LIMIT) $fraction]
  set kind "clock pins"
} else {
  set violators [slew_violators $fraction]
  set kind "pins"
}
set mode [file rootname [file tail $::env(ECO_SDC)]]
if { $check } {
  foreach entry $violators {
    puts "eco_slew: [lindex $entry 0] at [lindex $entry 2] ps against [lindex $entry 1]"
  }
  puts [format "eco_slew: %s %s: %d %s over their slew limit" $mode $::env(ECO_CORNER) [llength $violators] $kind]
  if { [llength $violators] } {
    exit 1
  }
  exit 0
}

set out [open $::env(ECO_OUT) w]
set swapped {}
set left 0
foreach entry $violators {
  lassign $entry name mark slew
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  if { $driver eq "" } {
    puts [format "eco_slew: %s (%.2f ps against %.2f) is driven by a port" $name $slew $mark]
    incr left
    continue
  }
  set inst [get_cells -of_objects $driver]
  set dbinst [sta::sta_to_db_inst $inst]
  if { [lsearch -exact $swapped [get_full_name $inst]] >= 0 } {
    continue
  }
  set loads [get_pins -of_objects $net]
  set before [net_slew $loads]
  set master [$dbinst getMaster]
  set done 0
  set on_clock [expr { [[sta::sta_to_db_net $net] getSigType] eq "CLOCK" }]
  if { $on_clock == $clocks
       && [regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem flavour] } {
    set faster [lrange {R L SL} [expr { [lsearch {R L SL} $flavour] + 1 }] end]
    foreach twin $faster {
      set other [$db findMaster $stem$twin]
      if { $other eq "NULL" } {
        continue
      }
      $dbinst swapMaster $other
      set after [net_slew $loads]
      if { $after <= $mark } {
        puts $out [format "%s\t%s\t%s\t%s\t%.2f\t%.2f" [get_full_name $inst] [$master getName] \
          [$other getName] $name $before $after]
        lappend swapped [get_full_name $inst]
        set done 1
        break
      }
    }
    if { !$done } {
      $dbinst swapMaster $master
    }
  }
  if { !$done } {
    puts [format "eco_slew: %s (%.2f ps against %.2f) cannot be mended by a threshold swap of %s" \
      $name $slew $mark [get_full_name $inst]]
    incr left
  }
}
close $out

puts [format "eco_slew: %s %s: %d %s over %.0f%% of their limit, %d drivers swapped, %d pins left" \
  $mode $::env(ECO_CORNER) [llength $violators] $kind [expr { 100 * $fraction }] [llength $swapped] $left]
if { $left } {
  exit 1
}
