set block [ord::get_db_block]
set pin_table [file join [file dirname [file normalize [info script]]] pins.txt]
set db [ord::get_db]

proc um { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc to_um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc snap { value grid } {
  return [expr { round($value / $grid) * $grid }]
}

proc insts_under { prefixes } {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    foreach prefix $prefixes {
      if { [string first $prefix $name] == 0 } {
        lappend insts $inst
        break
      }
    }
  }
  return $insts
}

# Plain flops count at their scan twins' area, since the scan script has
# swapped them by the time they are placed.
proc cell_area { insts } {
  set db [ord::get_db]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if { [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt] } {
      set master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
    }
    set area [expr { $area + [to_um [$master getWidth]] * [to_um [$master getHeight]] }]
  }
  return $area
}

proc make_region { name box insts } {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  set area [expr { ($x1 - $x0) * ($y1 - $y0) }]
  puts [format "Region %-14s %6d cells, %5.0f%% of %7.1f um2 at %s" $name [llength $insts] \
    [expr { 100 * [cell_area $insts] / $area }] $area [lmap v $box { format %.2f $v }]]
}

proc center { box } {
  lassign $box x0 y0 x1 y1
  return [list [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }]]
}

proc inside { x y box } {
  lassign $box x0 y0 x1 y1
  return [expr { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 }]
}

# DIE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [to_um [$die xMax]]
set die_height [to_um [$die yMax]]
set core_x0 [to_um [$core xMin]]
set core_y0 [to_um [$core yMin]]
set core_x1 [to_um [$core xMax]]
set core_y1 [to_um [$core yMax]]
set keepout $::env(KEEPOUT_UM)
set density $::env(PLACE_DENSITY)

# TIE CELLS
# Tie cells that the floorplan step put beside the still unplaced SRAMs
# start again from nowhere, like every other cell.
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus NONE
  }
}

# SRAM blocks sit on a 2.16 um grid, the common multiple of the row height
# and of the M4 track pitch, so that every pin lands on a track.
set macro_grid 2.16
set sram_master [$db findMaster fakeregfile_128x64]
set sram_width [to_um [$sram_master getWidth]]
set sram_height [to_um [$sram_master getHeight]]
set channel 8.64
set row_gap 6.48
set gap 2.16
set sram_block_width [expr { 4 * $sram_width + 2 * $channel }]
set sram_block_height [expr { 2 * $sram_height + $row_gap }]

# BANDS
# Port 0 takes the north half and port 1 the south half.
set band_split [snap [expr { $die_height / 2 }] $macro_grid]
set band(0) [list $band_split $core_y1]
set band(1) [list $core_y0 $band_split]
set band_height [expr { $core_y1 - $band_split }]

# EAST STRIP
# The engines of each port sit beside their mapper pins. The register file
# sits above port 0's engines, under the AHB pins.
set regs_insts [insts_under u_regs/]
set regs_area [expr { [cell_area $regs_insts] / $density }]
foreach port {0 1} {
  set engine_insts($port) [insts_under [list u_rx_engine$port/ u_tx_engine$port/]]
  set engine_area($port) [expr { [cell_area $engine_insts($port)] / $density }]
}
set east_width [expr { max(($engine_area(0) + $regs_area) / $band_height, \
  $engine_area(1) / $band_height) }]
set east_x0 [expr { $core_x1 - $east_width }]
set regs_y0 [expr { $core_y1 - $regs_area / $east_width }]
set regs_box [list $east_x0 $regs_y0 $core_x1 $core_y1]
set engine_box(0) [list $east_x0 $band_split $core_x1 $regs_y0]
set engine_box(1) [list $east_x0 $core_y0 $core_x1 $band_split]

# SONET AREAS
# The keep-out takes its area from port 1, so port 1's SONET logic reaches
# further east and its SRAM block moves east with it.
set keepout_area [expr { ($keepout - $core_x0) * ($keepout - $core_y0) }]
set keepout_shift [snap [expr { $keepout_area / $band_height }] $macro_grid]
set sram_x0(0) [snap [expr { $east_x0 - $gap - $sram_block_width - $keepout_shift }] $macro_grid]
set sram_x0(1) [expr { $sram_x0(0) + $keepout_shift }]
foreach port {0 1} {
  set sonet_x1($port) [expr { $sram_x0($port) - $gap }]
}
puts [format "Floorplan: bands split at y %.2f, SRAM blocks from x %.2f and %.2f, east strip from x %.2f" \
  $band_split $sram_x0(0) $sram_x0(1) $east_x0]

# SRAMS
# Each port's FIFOs take two rows of two pairs. Within a pair the left SRAM
# is mirrored so that both pin edges face the shared channel.
proc by_name { a b } {
  return [string compare [$a getName] [$b getName]]
}
foreach port {0 1} {
  set srams {}
  foreach fifo [list u_tx_fifo$port u_rx_fifo$port] {
    set found {}
    foreach inst [insts_under $fifo/] {
      if { [[$inst getMaster] getName] == "fakeregfile_128x64" } {
        lappend found $inst
      }
    }
    lappend srams {*}[lsort -command by_name $found]
  }
  if { [llength $srams] != 8 } {
    error "Port $port has [llength $srams] SRAMs, expected 8."
  }
  lassign $band($port) band_y0 band_y1
  set block_y0 [snap [expr { ($band_y0 + $band_y1 - $sram_block_height) / 2 }] $macro_grid]
  set sram_block($port) [list $sram_x0($port) $block_y0 \
    [expr { $sram_x0($port) + $sram_block_width }] [expr { $block_y0 + $sram_block_height }]]
  set slot 0
  foreach inst $srams {
    set row [expr { $slot / 4 }]
    set column [expr { $slot % 4 }]
    set x [expr { $sram_x0($port) + ($column / 2) * (2 * $sram_width + $channel) }]
    set orient MY
    if { $column % 2 == 1 } {
      set x [expr { $x + $sram_width + $channel }]
      set orient R0
    }
    # The receive pair takes the row next to the other port.
    if { $port == 0 } {
      set row [expr { 1 - $row }]
    }
    set y [expr { $block_y0 + $row * ($sram_height + $row_gap) }]
    $inst setOrient $orient
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus FIRM
    puts [format "SRAM %-44s %s at %.3f %.3f" [$inst getName] $orient $x $y]
    incr slot
  }
}

# B2 RING GROUPS
# The two largest registers of a SONET unit are its B2 ring and result bank.
# Both, with the gates that feed only them, form one compact group.
proc register_key { name } {
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  regsub -all {\\?\[[0-9]+\\?\]} $name {} name
  return $name
}

proc ring_group { unit } {
  set flops [dict create]
  foreach inst [insts_under $unit/] {
    if { [[$inst getMaster] isSequential] } {
      dict lappend flops [register_key [$inst getName]] $inst
    }
  }
  set sizes {}
  dict for {key insts} $flops {
    lappend sizes [list $key [llength $insts]]
  }
  set members {}
  set member_set [dict create]
  foreach entry [lrange [lsort -integer -decreasing -index 1 $sizes] 0 1] {
    foreach inst [dict get $flops [lindex $entry 0]] {
      lappend members $inst
      dict set member_set [$inst getName] 1
    }
  }
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net == "NULL" } {
        continue
      }
      set driver [$net getFirstOutput]
      if { $driver == "NULL" } {
        continue
      }
      set gate [$driver getInst]
      if { [dict exists $member_set [$gate getName]] || [[$gate getMaster] isSequential] } {
        continue
      }
      set feeds_only_ring 1
      foreach load [$net getITerms] {
        if { [$load isInputSignal] && ![dict exists $member_set [[$load getInst] getName]] } {
          set feeds_only_ring 0
          break
        }
      }
      if { $feeds_only_ring } {
        dict set member_set [$gate getName] 1
        lappend members $gate
      }
    }
  }
  return $members
}

# SONET REGIONS
# Each port's SONET area has three strips across its width: the transmit
# ring group on the outer side, the receive ring group next to the other
# port, and the rest of the terminator and builder between them. The strip
# heights share the band so that all three have one density. Port 1's
# transmit strip starts east of the keep-out and is at least as tall as it.
foreach port {0 1} {
  lassign $band($port) band_y0 band_y1
  set x1 $sonet_x1($port)
  set width [expr { $x1 - $core_x0 }]
  set rx_ring [ring_group u_rx_term$port]
  set tx_ring [ring_group u_tx_build$port]
  set rings [dict create]
  foreach inst [concat $rx_ring $tx_ring] {
    dict set rings [$inst getName] 1
  }
  set rest {}
  foreach inst [insts_under [list u_rx_term$port/ u_tx_build$port/]] {
    if { ![dict exists $rings [$inst getName]] } {
      lappend rest $inst
    }
  }
  set room [expr { $band_y1 - $band_y0 - 2 * $gap }]
  set tx_x0 $core_x0
  if { $port == 1 } {
    set tx_x0 [expr { $keepout + $gap }]
  }
  set need [expr { [cell_area $rx_ring] / $width + [cell_area $tx_ring] / ($x1 - $tx_x0) \
    + [cell_area $rest] / $width }]
  set rx_height [expr { [cell_area $rx_ring] / $width / $need * $room }]
  set tx_height [expr { [cell_area $tx_ring] / ($x1 - $tx_x0) / $need * $room }]
  if { $port == 1 && $band_y0 + $tx_height < $keepout } {
    set share [expr { ($room - ($keepout - $band_y0)) / ($room - $tx_height) }]
    set tx_height [expr { $keepout - $band_y0 }]
    set rx_height [expr { $rx_height * $share }]
  }
  if { $port == 0 } {
    set tx_box [list $tx_x0 [expr { $band_y1 - $tx_height }] $x1 $band_y1]
    set rx_box [list $core_x0 $band_y0 $x1 [expr { $band_y0 + $rx_height }]]
    set rest_box [list $core_x0 [expr { $band_y0 + $rx_height + $gap }] \
      $x1 [expr { $band_y1 - $tx_height - $gap }]]
  } else {
    set tx_box [list $tx_x0 $band_y0 $x1 [expr { $band_y0 + $tx_height }]]
    set rx_box [list $core_x0 [expr { $band_y1 - $rx_height }] $x1 $band_y1]
    set rest_box [list $core_x0 [expr { $band_y0 + $tx_height + $gap }] \
      $x1 [expr { $band_y1 - $rx_height - $gap }]]
  }
  make_region b2_rx$port $rx_box $rx_ring
  make_region b2_tx$port $tx_box $tx_ring
  make_region sonet$port $rest_box $rest
  make_region engines$port $engine_box($port) $engine_insts($port)
  set sonet_box($port) [list $core_x0 $band_y0 $x1 $band_y1]
}
make_region regs $regs_box $regs_insts

# CLOCK MUXES AND SCAN CLOCK
# The five clock muxes stand around the legal point whose farthest domain
# centre is nearest, and scan_clk enters at the edge point closest to it.
# The muxes form a V that opens towards that pin, each a pitch further along
# the edge and a pitch nearer to it, so that the five scan_clk legs are equal.
lassign [center $sonet_box(0)] rx0_x rx0_y
lassign [center $sonet_box(1)] rx1_x rx1_y
lassign [center $sram_block(0)] sram0_x sram0_y
lassign [center $sram_block(1)] sram1_x sram1_y
lassign [center $engine_box(0)] engine0_x engine0_y
lassign [center $engine_box(1)] engine1_x engine1_y
set domain_center [dict create \
  rx0 [list $rx0_x $rx0_y] \
  rx1 [list $rx1_x $rx1_y] \
  tx [list [expr { ($rx0_x + $rx1_x) / 2 }] [expr { ($rx0_y + $rx1_y) / 2 }]] \
  core [list [expr { ($sram0_x + $sram1_x + $engine0_x + $engine1_x) / 4 }] \
    [expr { ($sram0_y + $sram1_y + $engine0_y + $engine1_y) / 4 }]] \
  hclk [center $regs_box]]

set mux_pitch 3.24
set mux_reach [expr { 2 * $mux_pitch + $gap }]
set blocked [list [list 0 0 [expr { $keepout + $mux_reach }] [expr { $keepout + $mux_reach }]]]
foreach port {0 1} {
  lassign $sram_block($port) x0 y0 x1 y1
  lappend blocked [list [expr { $x0 - $mux_reach }] [expr { $y0 - $mux_reach }] \
    [expr { $x1 + $mux_reach }] [expr { $y1 + $mux_reach }]]
}
set hub_reach 1e9
for { set x [expr { $core_x0 + $mux_reach }] } { $x < $core_x1 - $mux_reach } { set x [expr { $x + 1.0 }] } {
  for { set y [expr { $core_y0 + $mux_reach }] } { $y < $core_y1 - $mux_reach } { set y [expr { $y + 1.0 }] } {
    set legal 1
    foreach box $blocked {
      if { [inside $x $y $box] } {
        set legal 0
        break
      }
    }
    if { !$legal } {
      continue
    }
    set farthest 0.0
    dict for {domain xy} $domain_center {
      lassign $xy cx cy
      set farthest [expr { max($farthest, abs($cx - $x) + abs($cy - $y)) }]
    }
    if { $farthest < $hub_reach } {
      set hub_reach $farthest
      set hub [list $x $y]
    }
  }
}
lassign $hub hub_x hub_y
puts [format "Clock muxes: hub at %.2f %.2f, farthest domain centre %.2f um away" \
  $hub_x $hub_y $hub_reach]

# PINS
# The pins keep release 1.0's places: each goes to the centre of its
# rectangle in flow/pins.txt, which scripts/pin_table.py wrote from that
# release's LEF. A port without a row, or a row without a port, stops here.
set pin_rows [dict create]
set table [open $pin_table]
while { [gets $table line] >= 0 } {
  if { [string match "#*" $line] || [string trim $line] == "" } {
    continue
  }
  if { [llength $line] != 6 } {
    error "Pin table line is not 'name layer x0 y0 x1 y1': $line"
  }
  dict set pin_rows [lindex $line 0] [lrange $line 1 end]
}
close $table
set signal_ports {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    lappend signal_ports [$bterm getName]
  }
}
set missing {}
foreach name $signal_ports {
  if { ![dict exists $pin_rows $name] } {
    lappend missing $name
  }
}
set extra {}
foreach name [dict keys $pin_rows] {
  if { $name ni $signal_ports } {
    lappend extra $name
  }
}
if { [llength $missing] || [llength $extra] } {
  error "Pin table and ports differ: no row for [llength $missing] ports ([lrange $missing 0 4]),\
 no port for [llength $extra] rows ([lrange $extra 0 4])."
}
proc pin_point { name } {
  lassign [dict get $::pin_rows $name] layer x0 y0 x1 y1
  return [list [expr { ($x0 + $x1) / 2.0 }] [expr { ($y0 + $y1) / 2.0 }]]
}

# The muxes form a V that opens towards the scan_clk pin's edge.
lassign [pin_point scan_clk] sx sy
set edge_distance [dict create north [expr { $die_height - $sy }] south $sy west $sx \
  east [expr { $die_width - $sx }]]
set scan_edge [lindex [lsort -real -stride 2 -index 1 $edge_distance] 0]

# The mux cells only get a location here. Before global placement they are
# put on free sites there and fixed, since a region of their own would cut
# into the SONET regions.
set offset -2
foreach domain {rx0 rx1 tx core hclk} {
  set along [expr { $offset * $mux_pitch }]
  set toward [expr { abs($offset) * $mux_pitch }]
  switch $scan_edge {
    north { set point [list [expr { $hub_x + $along }] [expr { $hub_y + $toward }]] }
    south { set point [list [expr { $hub_x + $along }] [expr { $hub_y - $toward }]] }
    west { set point [list [expr { $hub_x - $toward }] [expr { $hub_y + $along }]] }
    east { set point [list [expr { $hub_x + $toward }] [expr { $hub_y + $along }]] }
  }
  set mux_point($domain) $point
  set name [dict get {rx0 u_rx0_clock_mux core u_core_clock_mux rx1 u_rx1_clock_mux \
    tx u_tx_clock_mux hclk u_hclk_clock_mux} $domain]
  foreach inst [insts_under $name/] {
    $inst setLocation [um [snap [lindex $point 0] 0.054]] [um [snap [lindex $point 1] 0.27]]
    $inst setPlacementStatus PLACED
  }
  incr offset
}

foreach {domain clock} {rx0 rx_clk0 rx1 rx_clk1 tx tx_clk core core_clk hclk hclk} {
  lassign $mux_point($domain) mx my
  lassign [pin_point $clock] px py
  lassign [dict get $domain_center $domain] cx cy
  puts [format "Clock mux %-5s at %6.2f %6.2f: functional leg %6.2f um, scan_clk leg %6.2f um,\
 domain centre %6.2f um" $domain $mx $my [expr { abs($px - $mx) + abs($py - $my) }] \
    [expr { abs($sx - $mx) + abs($sy - $my) }] [expr { abs($cx - $mx) + abs($cy - $my) }]]
}

set placed [dict create]
dict for {name row} $pin_rows {
  lassign $row layer
  place_pin -pin_name $name -layer $layer -location [pin_point $name] -force_to_die_boundary
  dict incr placed $layer
}
puts "Pins: [dict size $pin_rows] placed from $pin_table ([dict get $placed M4] on M4,\
 [dict get $placed M5] on M5)"
