# KEEP-OUT
# The global placer counts the unusable sites of the whole core against each
# region and then stops (GPL-0301), so the keep-out's rows are whole again and
# its blockage is lifted while it runs. The keep-out is closed again right
# after, and detailed placement moves out any cell left in it.
set block [ord::get_db_block]
set keepout [expr { round($::env(KEEPOUT_UM) * [$block getDbUnitsPerMicron]) }]
set core_x0 [[$block getCoreArea] xMin]

foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= $keepout || [$box xMin] < $keepout || [$box xMin] > $keepout + 1000 } {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set origin_y [$box yMin]
  set orient [$row getOrient]
  set end_x [$box xMax]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $core_x0 $origin_y $orient HORIZONTAL \
    [expr { ($end_x - $core_x0) / $site_width }] $site_width
}

# CLOCK MUXES
# Each mux's cells go side by side on the first free sites of the row at the
# location that the floorplan gave them, and stay fixed from here on.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set taken {}
foreach inst [$block getInsts] {
  if { [$inst isFixed] && ![[$inst getMaster] isBlock] } {
    lappend taken [$inst getBBox]
  }
}

proc free_at { x y width taken } {
  foreach box $taken {
    if { [$box yMin] <= $y && [$box yMax] > $y && [$box xMin] < $x + $width && [$box xMax] > $x } {
      return [$box xMax]
    }
  }
  return -1
}

foreach mux {u_rx0_clock_mux u_rx1_clock_mux u_tx_clock_mux u_core_clock_mux u_hclk_clock_mux} {
  set cells {}
  foreach inst [$block getInsts] {
    if { [string first $mux/ [$inst getName]] == 0 } {
      lappend cells $inst
    }
  }
  lassign [[lindex $cells 0] getLocation] x y
  set y [expr { ($y / $row_height) * $row_height }]
  set x [expr { ($x / $site_width) * $site_width }]
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    while { [set blocked_to [free_at $x $y $width $taken]] >= 0 } {
      set x [expr { (($blocked_to + $site_width - 1) / $site_width) * $site_width }]
    }
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend taken [$inst getBBox]
    set x [expr { $x + $width }]
  }
}

# SRAM CLOCK GATES
# Each macro clock pin has a gate of its own, sized for the 25 fF pin. The gates are held just outside the
# macro's pin edge through global placement, so that their enable logic is placed towards them, and
# global_place_post.tcl frees them for legalisation.
set units [$block getDbUnitsPerMicron]
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
set gate_pitch [expr { [$gate_master getWidth] + 2 * $site_width }]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set offset 0
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]
         || [llength [$net getITerms]] != 2 } {
      error "[$inst getName]/$pin is not driven by a clock gate of its own."
    }
    set gate [$driver getInst]
    $gate swapMaster $gate_master
    lassign [$iterm getAvgXY] found x y
    if { $x - [$box xMin] < [$box xMax] - $x } {
      set x [expr { [$box xMin] - 2 * $units - $offset }]
    } else {
      set x [expr { [$box xMax] + $units + $offset }]
    }
    set y [expr { ($y / $row_height) * $row_height }]
    set x [expr { ($x / $site_width) * $site_width }]
    $gate setOrient [dict get $row_orient $y]
    $gate setLocation $x $y
    $gate setPlacementStatus FIRM
    set offset [expr { $offset + $gate_pitch }]
  }
}
