global sram_clock_pins
set flow_dir [file dirname [file normalize [info script]]]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# SPLIT CLOCK GATES
# The parts of a split gate (cts.tcl) drive their flops directly, so the
# buffers and dummy loads that the tree builder put below them are taken out.
set removed 0
foreach name $::split_gate_nets {
  set net [$block findNet $name]
  set pending [list $net]
  while { [llength $pending] } {
    set pending [lassign $pending below]
    foreach iterm [$below getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
        set output [[$inst findITerm Y] getNet]
        if { [string match INV* [[$inst getMaster] getName]] && $output ne "NULL" } {
          error "An inverter [$inst getName] lies below the split gate net $name."
        }
        odb::dbInst_destroy $inst
        incr removed
        if { $output ne "NULL" } {
          lappend pending $output
        }
      } elseif { $below ne $net } {
        $iterm disconnect
        $iterm connect $net
      }
    }
    if { $below ne $net } {
      odb::dbNet_destroy $below
    }
  }
  $net setNonDefaultRule NULL
}
puts "Tree buffers removed below split clock gates: $removed"

# SCAN_CLK LEG
# The tree builder gives scan_clk a root buffer and a second level of two
# buffers with a dummy load, although its only sinks are the five mux gates
# within 13 um of each other. The second level adds one stage to every shift
# insertion delay, so the gates are hung on the root buffer directly and the
# root goes to their centre.
set scan_loads [[[$block findBTerm scan_clk] getNet] getITerms]
set scan_root [[lindex $scan_loads 0] getInst]
if { [llength $scan_loads] != 1 || ![string match BUF* [[$scan_root getMaster] getName]] } {
  error "scan_clk does not drive exactly one buffer."
}
set root_net [[$scan_root findITerm Y] getNet]
set mux_pins {}
set removed_cells {}
set removed_nets {}
set pending [list $root_net]
while { [llength $pending] } {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match u_*_clock_mux/* [$inst getName]] } {
      lappend mux_pins $iterm
      continue
    }
    if { ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
      error "scan_clk tree reaches [$inst getName], which is no buffer."
    }
    lappend removed_cells $inst
    set output [[$inst findITerm Y] getNet]
    if { $output ne "NULL" } {
      lappend removed_nets $output
      lappend pending $output
    }
  }
}
if { [llength $mux_pins] != 5 } {
  error "scan_clk reaches [llength $mux_pins] mux pins, not 5."
}
set sum_x 0
set sum_y 0
foreach iterm $mux_pins {
  lassign [$iterm getAvgXY] found x y
  set sum_x [expr { $sum_x + $x }]
  set sum_y [expr { $sum_y + $y }]
  if { [$iterm getNet] ne $root_net } {
    $iterm disconnect
    $iterm connect $root_net
  }
}
foreach inst $removed_cells {
  odb::dbInst_destroy $inst
}
foreach net $removed_nets {
  odb::dbNet_destroy $net
}
$scan_root setLocation [expr { $sum_x / 5 }] [expr { $sum_y / 5 }]
$scan_root setPlacementStatus PLACED
puts "[$scan_root getName] drives the mux gates, [llength $removed_cells] scan_clk tree cells removed"
estimate_parasitics -placement

# MUX OUTPUT DRIVERS
# The tree builder places its first buffers at the centre of their sinks, up
# to 80 um from the mux, and the AO21x2 of the mux then drives that wire
# itself. A BUFx16f right at each mux output takes the wire over. It saves
# 8 to 15 ps below the mux but costs each leg 4 to 14 ps.
foreach mux {u_core_clock_mux u_rx0_clock_mux u_rx1_clock_mux u_tx_clock_mux u_hclk_clock_mux} {
  set output ""
  foreach inst [$block getInsts] {
    if { ![string match "$mux/*" [$inst getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if { ![string match "$mux/*" [[$load getInst] getName]] } {
          set output $iterm
        }
      }
    }
  }
  if { $output eq "" } {
    error "No output of $mux drives the clock tree."
  }
  lassign [$output getAvgXY] found x y
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -net [[$output getNet] getName] \
    -location [list [expr { double($x) / $units }] [expr { double($y) / $units }]] \
    -buffer_name ${mux}_driver -net_name ${mux}_out
  puts "[[$output getInst] getName] drives ${mux}_driver"
}

# SRAM CLOCK GATES
# Each SRAM clock gate is fed one tree level above the leaf of its domain's
# tree whose buffer is nearest the macro pin, among the leaves that drive
# registers and lie behind no other clock gate: from the input net of the
# buffer that drives that leaf's input net. On the leaf's own input net, with
# 9 to 13 other loads, the gate's clock came 37 to 45 ps after that of the
# write-data registers at FF, against the macro's 50 ps hold time, and two
# receive FIFO pins stayed under zero after the hold ECO. Hung on the leaf
# itself, a 25 fF pin took seven leaf nets over the 60 ps clock slew limit at
# TT. The gate stays at the macro's pin edge and drives its pin alone.
proc leaf_drivers { root_name } {
  set block [ord::get_db_block]
  set pending [list [$block findNet $root_name]]
  set leaves {}
  while { [llength $pending] } {
    set pending [lassign $pending net]
    set drives_register 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [string match BUF* [$master getName]] } {
        # dummy loads of the tree builder drive nothing
        set output [[[$iterm getInst] findITerm Y] getNet]
        if { $output ne "NULL" } {
          lappend pending $output
        }
      } elseif { [$master isSequential] && ![string match ICG* [$master getName]] } {
        set drives_register 1
      }
    }
    set driver [$net getFirstOutput]
    if { $drives_register && $driver ne "NULL" } {
      lappend leaves $driver
    }
  }
  return $leaves
}

set leaves [dict create]
set taken [dict create]
foreach entry $sram_clock_pins {
  lassign $entry inst_name pin gate_name root_name
  if { ![dict exists $leaves $root_name] } {
    dict set leaves $root_name [leaf_drivers $root_name]
  }
  lassign [[[$block findInst $inst_name] findITerm $pin] getAvgXY] found x y
  set nearest ""
  foreach driver [dict get $leaves $root_name] {
    if { [dict exists $taken [$driver getId]] } {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr { abs($dx - $x) + abs($dy - $y) }]
    if { $nearest eq "" || $distance < $best } {
      set nearest $driver
      set best $distance
    }
  }
  if { $nearest eq "" } {
    error "No leaf of the $root_name tree for $inst_name/$pin."
  }
  dict set taken [$nearest getId] 1
  set feed [[[$nearest getInst] findITerm A] getNet]
  set parent_driver [$feed getFirstOutput]
  if { $parent_driver ne "NULL" && [string match BUF* [[[$parent_driver getInst] getMaster] getName]] } {
    set feed [[[$parent_driver getInst] findITerm A] getNet]
  }
  [[$block findInst $gate_name] findITerm CLK] connect $feed
  [[[$block findInst $inst_name] findITerm $pin] getNet] setSigType CLOCK
  puts [format "%s/%s: its gate fed from %s, above the leaf buffer %.1f um away" $inst_name $pin \
    [$feed getName] [expr { $best / double($units) }]]
}

# CLOCK DRIVER SIZING
# Sign-off holds every register clock pin to 60 ps at TT. On the clean run of release 1.0, the extracted
# slew at TT of every clock pin over 30 ps was at most 0.834 of this stage's estimate at SS, so each clock
# driver is sized until its clock pins read at most 68 ps here (60 ps less 5%, over 0.834). Larger drives of
# the same threshold flavour are tried first, then faster flavours.
set clock_slew_limit 68.0
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc pin_slew { pin } {
  return [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
}

proc driver_options { master } {
  if { ![regexp {^(.+)x(\d+)f?_ASAP7_75t_(R|L|SL)$} [$master getName] -> kind size flavour] } {
    return {}
  }
  set flavours [lrange {R L SL} [lsearch {R L SL} $flavour] end]
  set options {}
  foreach twin $flavours {
    set sizes {}
    foreach lib [[ord::get_db] getLibs] {
      foreach other [$lib getMasters] {
        if { [regexp "^${kind}x(\\d+)f?_ASAP7_75t_${twin}\$" [$other getName] -> other_size]
             && $other_size >= $size && $other ne $master } {
          lappend sizes [list $other_size $other]
        }
      }
    }
    foreach entry [lsort -integer -index 0 $sizes] {
      lappend options [lindex $entry 1]
    }
  }
  return $options
}

set clock_pins [all_registers -clock_pins]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    foreach pin {wclk rclk} {
      lappend clock_pins [get_pins [$inst getName]/$pin]
    }
  }
}
set drivers [dict create]
set worst_before 0.0
foreach pin $clock_pins {
  set slew [pin_slew $pin]
  set worst_before [expr { max($worst_before, $slew) }]
  if { $slew > $clock_slew_limit } {
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if { $driver eq "" } {
      error "The clock pin [get_full_name $pin] is driven by a port."
    }
    dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_nets -of_objects $pin]
  }
}
set sized 0
set unmet {}
dict for {name net} $drivers {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set done 0
  foreach option [driver_options $master] {
    $inst swapMaster $option
    if { [tcl::mathfunc::max {*}[lmap pin $loads { pin_slew $pin }]] <= $clock_slew_limit } {
      puts "  $name: [$master getName] to [$option getName]"
      incr sized
      set done 1
      break
    }
  }
  if { !$done } {
    $inst swapMaster $master
    lappend unmet $name
  }
}
global_connect
detailed_placement
estimate_parasitics -placement
set worst_after [tcl::mathfunc::max {*}[lmap pin $clock_pins { pin_slew $pin }]]
puts [format "Clock drivers sized: %d of %d over %.0f ps, worst clock-pin slew %.1f ps before and %.1f ps after" \
  $sized [dict size $drivers] $clock_slew_limit $worst_before $worst_after]

# FAR SINKS
# The tree builder can hang a register on a leaf far from it, and no driver size then brings its pin under
# the limit (one rx1 register 96 um from its leaf buffer read 72.2 ps here and 63.3 ps extracted at TT). A
# pin still over the limit moves to the nearest leaf buffer of the same tree, and the stage stops if any pin
# stays over.
if { [llength $unmet] } {
  puts "Clock drivers that no size or flavour brings under $clock_slew_limit ps: $unmet"
  set moved 0
  foreach pin $clock_pins {
    if { [pin_slew $pin] <= $clock_slew_limit } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if { ![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> tree] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    set best 0
    foreach other [$block getNets] {
      if { $other eq $net || ![regexp "^clknet_leaf_\\d+_${tree}\$" [$other getName]] } {
        continue
      }
      foreach driver [$other getITerms] {
        if { [$driver isOutputSignal] } {
          lassign [$driver getAvgXY] found driver_x driver_y
          set distance [expr { abs($x - $driver_x) + abs($y - $driver_y) }]
          if { $nearest eq "" || $distance < $best } {
            set nearest $other
            set best $distance
          }
        }
      }
    }
    if { $nearest eq "" } {
      continue
    }
    $iterm disconnect
    $iterm connect $nearest
    incr moved
    puts [format "  %s: from %s to %s, %.1f um from its buffer" [get_full_name $pin] [$net getName] \
      [$nearest getName] [expr { double($best) / $units }]]
  }
  estimate_parasitics -placement
  set over {}
  foreach pin $clock_pins {
    if { [pin_slew $pin] > $clock_slew_limit } {
      lappend over [format "%s %.1f ps" [get_full_name $pin] [pin_slew $pin]]
    }
  }
  set worst_after [tcl::mathfunc::max {*}[lmap pin $clock_pins { pin_slew $pin }]]
  puts [format "Far sinks moved to a nearer leaf: %d, worst clock-pin slew %.1f ps" $moved $worst_after]
  if { [llength $over] } {
    error "Clock pins over $clock_slew_limit ps after sizing and moving far sinks: [join $over {, }]"
  }
}

# DELAY BUFFER TRIM
# The tree builder balances each register tree against its clock-gate tree with
# delay buffers, judged on its own wire model, and the latest sinks of a domain
# often sit behind them. A delay buffer is bypassed where that brings the
# domain's latest sink at least 2 ps earlier and keeps its skew within 65 ps,
# one buffer a round.
proc clock_tree_below { net } {
  set pending [list $net]
  set sinks {}
  set delay_buffers {}
  while { [llength $pending] } {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [[$inst getMaster] isBlock] || [regexp {^(SDF|DFF)} $master] } {
        if { $pin in {CLK wclk rclk} } {
          lappend sinks "[$inst getName]/$pin"
        }
        continue
      }
      if { [string match ICG* $master] } {
        if { $pin ne "CLK" } {
          continue
        }
        set output [[$inst findITerm GCLK] getNet]
      } elseif { [regexp {^(BUF|INV)} $master] } {
        set output [[$inst findITerm Y] getNet]
        if { [string match *delaybuf* [$inst getName]] } {
          lappend delay_buffers $inst
        }
      } else {
        continue
      }
      if { $output ne "NULL" } {
        lappend pending $output
      }
    }
  }
  return [list $sinks $delay_buffers]
}

proc rise_arrival { name } {
  return [get_property [get_pins $name] arrival_max_rise]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach mux {u_core_clock_mux u_rx0_clock_mux u_rx1_clock_mux u_tx_clock_mux u_hclk_clock_mux} {
  set driver [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] "$mux/*_driver*"] 0]
  set root [[[$block findInst $driver] findITerm Y] getNet]
  lassign [clock_tree_below $root] sinks delay_buffers
  set below [dict create]
  foreach inst $delay_buffers {
    dict set below [$inst getName] [lindex [clock_tree_below [[$inst findITerm Y] getNet]] 0]
  }
  while { 1 } {
    set arrivals [dict create]
    foreach sink $sinks {
      dict set arrivals $sink [rise_arrival $sink]
    }
    set late [tcl::mathfunc::max {*}[dict values $arrivals]]
    set early [tcl::mathfunc::min {*}[dict values $arrivals]]
    set best ""
    foreach inst $delay_buffers {
      set name [$inst getName]
      set delay [expr { [rise_arrival $name/Y] - [rise_arrival $name/A] }]
      set moved [dict create]
      foreach sink [dict get $below $name] {
        dict set moved $sink 1
      }
      set new_late -1e9
      set new_early 1e9
      dict for {sink time} $arrivals {
        if { [dict exists $moved $sink] } {
          set time [expr { $time - $delay }]
        }
        set new_late [expr { max($new_late, $time) }]
        set new_early [expr { min($new_early, $time) }]
      }
      if { $new_late - $new_early > 65.0 || $new_late > $late - 2.0 } {
        continue
      }
      if { $best eq "" || $new_late < [lindex $best 1] } {
        set best [list $inst $new_late]
      }
    }
    puts [format "%s: latest sink %.1f ps, skew %.1f ps, %d delay buffers" $mux $late [expr { $late - $early }] \
      [llength $delay_buffers]]
    if { $best eq "" } {
      break
    }
    set inst [lindex $best 0]
    puts "  [$inst getName] bypassed"
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if { [$iterm getInst] ne $inst } {
        $iterm disconnect
        $iterm connect $input
      }
    }
    set delay_buffers [lsearch -all -inline -not -exact $delay_buffers $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    estimate_parasitics -placement
  }
}

# SCAN ORDER BY LEAF
source $flow_dir/scan_reorder.tcl
estimate_parasitics -placement

# SCAN INPUT BUFFERS
# The reorder can hang a chain's first flop straight on its scan_in port, and
# every port must drive a buffer, so each such port gets one beside it.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach name [lsort -dictionary [lmap port [get_ports scan_in*] { get_full_name $port }]] {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if { ![string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set direct 1
    }
  }
  if { !$direct } {
    continue
  }
  regexp {\[(\d+)\]} $name -> index
  set box [$bterm getBBox]
  set x [expr { min(max([$box xCenter], [$core xMin] + $dbu), [$core xMax] - $dbu) }]
  set y [expr { min(max([$box yCenter], [$core yMin] + $dbu), [$core yMax] - $dbu) }]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $name \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -buffer_name scan_in_${index}_buffer -net_name scan_in_${index}_buffered
  puts "$name drives scan_in_${index}_buffer"
}
detailed_placement

# CONSTRAINTS AFTER THE TREE
# The port budgets now count from a register at the mean clock arrival.
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
estimate_parasitics -placement

# XSBI CAPTURE DELAY
source $flow_dir/xsbi_hold.tcl

# TIMING REPAIR
# The SRAM inputs need about 50 ps of hold at every corner, and with 16
# macros that alone takes several thousand buffers, so hold repair may add
# buffers up to 15% of the instances. A stop at that cap (RSZ-0060) is
# reported and passed over.
repair_timing_helper -setup
if { [catch { repair_timing_helper -hold -max_buffer_percent 15 } message] } {
  puts "Hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
