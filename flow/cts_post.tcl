global sram_clock_pins
set flow_dir [file dirname [file normalize [info script]]]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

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

# SRAM CLOCK PINS
# Each SRAM clock pin gets a BUFx12f of its own, fed from the input net of the
# leaf of its domain's tree whose buffer is nearest, among the leaves that
# drive registers and lie behind no clock gate. The pin then sits one buffer
# below the same net as that leaf's registers. Hung on the leaf itself, its
# 25 fF took seven leaf nets over the 60 ps clock slew limit at TT, and the
# leaf wire to a distant pin cost rx_clk0 about 20 ps of skew. A feed net
# takes one SRAM pin at most. The buffer goes 2 um left of the pin, since the
# SRAM clock pins lie on the macro's left edge.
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
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
foreach entry $sram_clock_pins {
  lassign $entry inst_name pin root_name
  if { ![dict exists $leaves $root_name] } {
    dict set leaves $root_name [leaf_drivers $root_name]
  }
  set iterm [[$block findInst $inst_name] findITerm $pin]
  lassign [$iterm getAvgXY] found x y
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
  set distance [expr { $best / double($units) }]
  set feed [[[$nearest getInst] findITerm A] getNet]
  set buffer [odb::dbInst_create $block $master "${inst_name}_${pin}_driver"]
  set net [odb::dbNet_create $block "${inst_name}_${pin}"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr { $x - 2 * $units }] $y
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s on a buffer of its own fed from %s, %.1f um from the leaf buffer" $inst_name $pin \
    [$feed getName] $distance]
}

# SUPPLY PINS OF THE NEW BUFFERS
global_connect
detailed_placement

# SCAN ORDER BY LEAF
source $flow_dir/scan_reorder.tcl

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
