# AHB ERROR RESPONSE AND ID REVISION 2 ON RELEASE 1.2'S FINAL DATABASE
#   AHB_START_ODB     release 1.2's final database
#   AHB_START_SDC     its SDC
#   AHB_PATCH_CELLS   the mapped patch (scripts/eco_patch_cells.py on eco/ahb_patch.v)
#   AHB_CHAINS        the start database's scan chain list (scan_chains_cts.txt)
#   AHB_HOLD_TARGET   hold slack (ps) on the placement estimate that the new pins and ports are brought to
source $::env(SCRIPTS_DIR)/load.tcl
file copy -force $::env(AHB_START_ODB) $::env(RESULTS_DIR)/6_0_ahb_start.odb
file copy -force $::env(AHB_START_SDC) $::env(RESULTS_DIR)/6_0_ahb_start.sdc
load_design 6_0_ahb_start.odb 6_0_ahb_start.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(RESULTS_DIR)/ahb_eco.txt w]

proc say { text } {
  puts "ahb_eco: $text"
  puts $::report $text
  flush $::report
}

proc master { name } {
  set found [$::db findMaster $name]
  if { $found eq "NULL" } {
    error "ahb_eco: no master $name"
  }
  return $found
}

proc find_inst { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    error "ahb_eco: no instance $name"
  }
  return $inst
}

proc iterm { inst pin } {
  set term [$inst findITerm $pin]
  if { $term eq "NULL" } {
    error "ahb_eco: [$inst getName] has no pin $pin"
  }
  return $term
}

proc driver { net } {
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      return $term
    }
  }
  return ""
}

proc input_terms { net } {
  return [lmap term [$net getITerms] { if { [$term isInputSignal] } { set term } else { continue } }]
}

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# START STATE
# Every cell's place is kept to show at the end that no start cell moved.
set start_places [dict create]
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [$inst getLocation]
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set start_count [llength [$block getInsts]]
say "start: $::env(AHB_START_ODB), $start_count instances"

# The flow's routing layers: clock nets on M4 and above, as the tree was built
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# FILLERS
# Free sites next to the loads are under filler cells, which are placed again after the ECO.
set fillers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    lappend fillers [$inst getName]
  }
}
remove_fillers
say "fillers: [llength $fillers] taken out"

# NETS OF THE CHANGE
# An input port reaches the logic through its hold and input buffers, and the patch taps the net after them.
proc logic_net { port } {
  set net [[$::block findBTerm $port] getNet]
  while { 1 } {
    set loads [input_terms $net]
    if { [llength $loads] != 1 } {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if { ![string match BUFx* [[$inst getMaster] getName]] } {
      return $net
    }
    set net [[driver_of_inst $inst] getNet]
  }
}

proc driver_of_inst { inst } {
  foreach term [$inst getITerms] {
    if { [$term isOutputSignal] } {
      return $term
    }
  }
  error "ahb_eco: [$inst getName] drives nothing"
}

proc find_net { name } {
  set net [$::block findNet $name]
  if { $net eq "NULL" } {
    error "ahb_eco: no net $name"
  }
  return $net
}

set patch_nets [dict create]
dict set patch_nets transfer [find_net u_regs/transfer]
dict set patch_nets rst [find_net ahb_rst]
dict set patch_nets write [logic_net ahb_hwrite]
for { set bit 2 } { $bit <= 11 } { incr bit } {
  dict set patch_nets "address\[$bit\]" [logic_net "ahb_haddr\[$bit\]"]
}
foreach name [dict keys $patch_nets] {
  say "tap: $name on [[dict get $patch_nets $name] getName]"
}

# The address and write nets also feed the read multiplexer's worst paths, so each reaches the patch
# through one buffer of its own, which loads it like a single gate input.
set tap_buffers {}
foreach name [dict keys $patch_nets] {
  if { ![regexp {^(address\[\d+\]|write)$} $name] } {
    continue
  }
  regsub -all {[][]} $name {} suffix
  set buffer [odb::dbInst_create $block [master BUFx2_ASAP7_75t_R] "u_regs/eco_tap_$suffix"]
  set tapped [odb::dbNet_create $block "u_regs/eco_tap_net_$suffix"]
  [iterm $buffer A] connect [dict get $patch_nets $name]
  [iterm $buffer Y] connect $tapped
  dict set patch_nets $name $tapped
  lappend tap_buffers $buffer
}
say "tap buffers: [llength $tap_buffers]"

# CONSTANT DRIVERS
# Each response port's output buffer takes its input from a tie cell, whose net becomes the patch's output.
set removed {}
foreach { port patch_port } { ahb_hreadyout ready ahb_hresp resp } {
  set buffer [[driver [[$block findBTerm $port] getNet]] getInst]
  set net [[iterm $buffer A] getNet]
  set tie [[driver $net] getInst]
  if { ![string match TIE* [[$tie getMaster] getName]] } {
    error "ahb_eco: $port is driven from [$tie getName], not a tie cell"
  }
  lappend removed "[$tie getName] [[$tie getMaster] getName]"
  odb::dbInst_destroy $tie
  dict set patch_nets $patch_port $net
  dict set output_buffers $port $buffer
  say "constant: [lindex $removed end] removed, [$buffer getName] now driven by the patch's $patch_port"
}

# READ DATA BITS 0 AND 1
# Each flop's QN reaches its port through an odd number of inverters, so the flop holds the bit as read.
proc port_polarity { flop port } {
  set net [[iterm $flop QN] getNet]
  set inverters 0
  for { set depth 0 } { $depth < 8 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] eq $port } {
        return [expr { $inverters % 2 }]
      }
    }
    set next ""
    foreach term [input_terms $net] {
      set name [[[$term getInst] getMaster] getName]
      if { [regexp {^(INV|BUF)x} $name] } {
        set probe [[driver_of_inst [$term getInst]] getNet]
        if { [path_reaches $probe $port 8] } {
          set next $probe
          if { [string match INV* $name] } {
            incr inverters
          }
          break
        }
      }
    }
    if { $next eq "" } {
      break
    }
    set net $next
  }
  error "ahb_eco: no buffer path from [$flop getName] to $port"
}

proc path_reaches { net port depth } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getName] eq $port } {
      return 1
    }
  }
  if { $depth == 0 } {
    return 0
  }
  foreach term [input_terms $net] {
    if { [regexp {^(INV|BUF)x} [[[$term getInst] getMaster] getName]] } {
      if { [path_reaches [[driver_of_inst [$term getInst]] getNet] $port [expr { $depth - 1 }]] } {
        return 1
      }
    }
  }
  return 0
}

foreach bit { 0 1 } {
  set flop [find_inst "u_regs/ahb_hrdata\\\[$bit\\\]\$_SDFF_PP0_"]
  if { [port_polarity $flop "ahb_hrdata\[$bit\]"] != 1 } {
    error "ahb_eco: ahb_hrdata\[$bit\] is the inverse of its flop's D"
  }
  set old [[iterm $flop D] getNet]
  dict set patch_nets data${bit}_old $old
  set new [odb::dbNet_create $block "u_regs/eco_data${bit}_next"]
  [iterm $flop D] disconnect
  [iterm $flop D] connect $new
  dict set patch_nets data${bit}_next $new
  set data_flops($bit) $flop
  say "read data: [$flop getName] D moved from [$old getName] to [$new getName]"
}

# CLOCK LEAF
# The leaf of the ahb_hrdata flops. Every driver up to the root must be a buffer or an inverter, since a
# flop behind a clock gate loads only when the gate opens and the bus would wait on it.
proc reaches_port { net port depth } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getName] eq $port } {
      return 1
    }
  }
  set term [driver $net]
  if { $depth == 0 || $term eq "" } {
    return 0
  }
  foreach input [[$term getInst] getITerms] {
    if { [$input isInputSignal] && [$input getNet] ne "NULL" && [reaches_port [$input getNet] $port [expr { $depth - 1 }]] } {
      return 1
    }
  }
  return 0
}

set leaf [[iterm $data_flops(0) CLK] getNet]
set net $leaf
set trail {}
while { 1 } {
  if { [llength [$net getBTerms]] } {
    lappend trail "port [[lindex [$net getBTerms] 0] getName]"
    break
  }
  set term [driver $net]
  if { $term eq "" } {
    error "ahb_eco: clock net [$net getName] has no driver"
  }
  set inst [$term getInst]
  set name [[$inst getMaster] getName]
  lappend trail "[$inst getName] $name"
  if { [string match ICG* $name] } {
    error "ahb_eco: leaf [$leaf getName] is behind the clock gate [$inst getName]"
  }
  set inputs [lmap term [$inst getITerms] {
    if { [$term isInputSignal] && [$term getNet] ne "NULL" } { set term } else { continue } }]
  if { [llength $inputs] != 1 && ![regexp {^(BUF|INV|CKINV|HB)} $name] } {
    # a clock mux: follow the input that comes from hclk
    set picked ""
    foreach term $inputs {
      if { [reaches_port [$term getNet] hclk 12] } {
        set picked $term
      }
    }
    if { $picked eq "" } {
      error "ahb_eco: cannot follow the clock through [$inst getName] ($name)"
    }
    set net [$picked getNet]
  } else {
    set net [[lindex $inputs 0] getNet]
  }
}
say "clock leaf: [$leaf getName], up to the root: [join $trail {, }]"

# NEW FLOPS
set flop_master [master [[$data_flops(0) getMaster] getName]]
set enable_net [[iterm $data_flops(0) SE] getNet]
foreach { name patch_q patch_d } {
  {u_regs/ahb_hreadyout$_SDFF_PP1_} ready_flop_n ready_next
  {u_regs/ahb_hresp$_SDFF_PP0_} resp_flop_n resp_next
} {
  set flop [odb::dbInst_create $block $flop_master $name]
  set q [odb::dbNet_create $block "u_regs/eco_${patch_q}"]
  set d [odb::dbNet_create $block "u_regs/eco_${patch_d}"]
  [iterm $flop QN] connect $q
  [iterm $flop D] connect $d
  [iterm $flop CLK] connect $leaf
  [iterm $flop SE] connect $enable_net
  dict set patch_nets $patch_q $q
  dict set patch_nets $patch_d $d
  lappend new_flops $flop
}

# PATCH CELLS
set new_cells [concat $new_flops $tap_buffers]
set file [open $::env(AHB_PATCH_CELLS) r]
set index 0
while { [gets $file line] >= 0 } {
  set words [split $line " "]
  if { [lindex $words 0] eq "ports" } {
    foreach entry [lrange $words 1 end] {
      lassign [split $entry :] port direction width
      set bits [expr { $width == 1 ? [list $port] : [lmap bit [lsearch -all -inline \
        [dict keys $patch_nets] "$port\\\[*"] { set bit }] }]
      if { $width == 1 && ![dict exists $patch_nets $port] } {
        error "ahb_eco: the patch's port $port has no net"
      }
      if { $width != 1 && [llength $bits] != $width } {
        error "ahb_eco: the patch's port $port has [llength $bits] nets for $width bits"
      }
    }
    continue
  }
  set cell_master [master [lindex $words 1]]
  set inst [odb::dbInst_create $block $cell_master "u_regs/eco_patch_$index"]
  incr index
  foreach pin_net [lrange $words 2 end] {
    lassign [split $pin_net =] pin net_name
    if { ![dict exists $patch_nets $net_name] } {
      dict set patch_nets $net_name [odb::dbNet_create $block "u_regs/eco_$net_name"]
    }
    [iterm $inst $pin] connect [dict get $patch_nets $net_name]
  }
  lappend new_cells $inst
}
close $file
say "patch: [llength $new_cells] cells added, two flops among them"

# SCAN CHAIN
# Both flops go between the two neighbours of an hclk chain nearest the read-data flops, in the order
# first neighbour, ahb_hreadyout, ahb_hresp, second neighbour. Each scan flop inverts, so two more keep
# the chain's polarity.
# The stitch list (scan_chains.txt) gives each chain's clock, the tree stage's list (scan_chains_cts.txt)
# its order after reordering. Both are written again with the two flops.
proc read_chains { path } {
  set chains {}
  set file [open $path r]
  while { [gets $file line] >= 0 } {
    if { [regexp {^chain } $line] } {
      lappend chains [list $line {}]
    } elseif { [string trim $line] ne "" } {
      lset chains end 1 [concat [lindex $chains end 1] [list [string trim $line]]]
    }
  }
  close $file
  return $chains
}
set chain_dir [file dirname $::env(AHB_CHAINS)]
set chains [read_chains $chain_dir/scan_chains_cts.txt]
set stitch_chains [read_chains $chain_dir/scan_chains.txt]
foreach entry $stitch_chains {
  set words [split [lindex $entry 0] " "]
  set chain_clock([lindex $words 1]) [lindex $words 2]
}
lassign [inst_center $data_flops(0)] anchor_x anchor_y
set best ""
for { set chain 0 } { $chain < [llength $chains] } { incr chain } {
  lassign [lindex $chains $chain] header members
  if { $chain_clock([lindex [split $header " "] 1]) ne "hclk" } {
    continue
  }
  for { set position 0 } { $position + 1 < [llength $members] } { incr position } {
    set first [$block findInst [lindex $members $position]]
    set second [$block findInst [lindex $members [expr { $position + 1 }]]]
    if { $first eq "NULL" || $second eq "NULL" } {
      error "ahb_eco: chain member [lindex $members $position] or its successor is not in the database"
    }
    set cost 0
    foreach inst [list $first $second] {
      lassign [inst_center $inst] x y
      set cost [expr { $cost + abs($x - $anchor_x) + abs($y - $anchor_y) }]
    }
    if { $best eq "" || $cost < [lindex $best 0] } {
      set best [list $cost $chain $position]
    }
  }
}
if { $best eq "" } {
  error "ahb_eco: no hclk chain in $::env(AHB_CHAINS)"
}
lassign $best cost chain position
lassign [lindex $chains $chain] header members
set first [find_inst [lindex $members $position]]
set second [find_inst [lindex $members [expr { $position + 1 }]]]
# The stitch may hold hold buffers, which stay between the first neighbour and the new flops.
set link [[iterm $second SI] getNet]
set source [driver $link]
while { $source ne "" && [$source getInst] ne $first && [string match BUFx* [[[$source getInst] getMaster] getName]] } {
  set source [driver [[iterm [$source getInst] A] getNet]]
}
if { $source eq "" || [$source getInst] ne $first } {
  error "ahb_eco: [$second getName] SI does not come from [$first getName] through buffers"
}
[iterm $second SI] disconnect
[iterm [lindex $new_flops 0] SI] connect $link
[iterm [lindex $new_flops 1] SI] connect [dict get $patch_nets ready_flop_n]
[iterm $second SI] connect [dict get $patch_nets resp_flop_n]
if { [[iterm $second SE] getNet] ne $enable_net } {
  [iterm [lindex $new_flops 0] SE] disconnect
  [iterm [lindex $new_flops 1] SE] disconnect
  [iterm [lindex $new_flops 0] SE] connect [[iterm $second SE] getNet]
  [iterm [lindex $new_flops 1] SE] connect [[iterm $second SE] getNet]
}
set members [linsert $members [expr { $position + 1 }] [[lindex $new_flops 0] getName] [[lindex $new_flops 1] getName]]
set words [split $header " "]
set header "[join [lrange $words 0 end-1] " "] [llength $members]"
lset chains $chain [list $header $members]
set new_names [list [[lindex $new_flops 0] getName] [[lindex $new_flops 1] getName]]
for { set index 0 } { $index < [llength $stitch_chains] } { incr index } {
  lassign [lindex $stitch_chains $index] stitch_header stitch_members
  set after [lsearch -exact $stitch_members [$first getName]]
  if { $after >= 0 } {
    set stitch_members [linsert $stitch_members [expr { $after + 1 }] {*}$new_names]
    set words [split $stitch_header " "]
    lset stitch_chains $index [list "[join [lrange $words 0 end-1] " "] [llength $stitch_members]" $stitch_members]
  }
}
foreach { list_name entries } [list scan_chains_cts.txt $chains scan_chains.txt $stitch_chains] {
  set file [open $::env(RESULTS_DIR)/$list_name w]
  foreach entry $entries {
    puts $file [lindex $entry 0]
    foreach member [lindex $entry 1] {
      puts $file "  $member"
    }
  }
  close $file
}
say "scan: $header, both flops after [$first getName]"

# PLACEMENT OF THE NEW CELLS
# Each new cell starts at the mean of the pins it connects to, ignoring the clock and scan enable nets,
# and the detailed placer puts it in the nearest free sites with every start cell locked.
set skip_nets [list $leaf $enable_net [[iterm $second SE] getNet]]
foreach inst $new_cells {
  set places([$inst getName]) [inst_center $data_flops(0)]
}
for { set round 0 } { $round < 30 } { incr round } {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if { $net eq "NULL" || [lsearch -exact $skip_nets $net] >= 0 || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if { $other_inst eq $inst } {
          continue
        }
        if { [info exists places([$other_inst getName])] } {
          lassign $places([$other_inst getName]) x y
        } else {
          lassign [inst_center $other_inst] x y
        }
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2 }]
        set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2 }]
        incr count
      }
    }
    if { $count } {
      set places([$inst getName]) [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
    }
  }
}
foreach inst $new_cells {
  lassign $places([$inst getName]) x y
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
}

proc place_new_cells { } {
  foreach inst [$::block getInsts] {
    if { [dict exists $::start_places [$inst getName]] } {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    if { [dict exists $::start_status [$inst getName]] } {
      $inst setPlacementStatus [dict get $::start_status [$inst getName]]
    }
  }
}
place_new_cells

# HOLD ON THE NEW PATHS
# The release's hold step only swaps threshold flavours, so the new flops' data and scan inputs, the
# scan successor's input and the two ports get delay buffers of their own, on the placement estimate.
set hold_pins {}
foreach flop $new_flops {
  lappend hold_pins "[$flop getName]/D" "[$flop getName]/SI"
}
lappend hold_pins "[$second getName]/SI"
foreach bit { 0 1 } {
  lappend hold_pins "[$data_flops($bit) getName]/D"
}
set hold_target $::env(AHB_HOLD_TARGET)
set buffer_master BUFx2_ASAP7_75t_R
set hold_count 0

proc hold_slack { endpoint } {
  if { [string match */* $endpoint] } {
    set paths [find_timing_paths -to [get_pins $endpoint] -path_delay min -group_path_count 1]
  } else {
    set paths [find_timing_paths -to [get_ports $endpoint] -path_delay min -group_path_count 1]
  }
  if { ![llength $paths] } {
    error "ahb_eco: no hold path to $endpoint"
  }
  return [get_property [lindex $paths 0] slack]
}

set_propagated_clock [all_clocks]
for { set round 0 } { $round < 6 } { incr round } {
  estimate_parasitics -placement
  set short {}
  foreach endpoint [concat $hold_pins { ahb_hreadyout ahb_hresp }] {
    set slack [hold_slack $endpoint]
    say [format "hold round %d: %s %.2f ps" $round $endpoint $slack]
    if { $slack < $hold_target } {
      lappend short $endpoint
    }
  }
  if { ![llength $short] } {
    break
  }
  foreach endpoint $short {
    if { [string match */* $endpoint] } {
      set pin [get_pins $endpoint]
      set net [get_nets -of_objects $pin]
      set load $pin
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    } else {
      set buffer [dict get $output_buffers $endpoint]
      set load [get_pins "[$buffer getName]/A"]
      set net [get_nets -of_objects $load]
      set inst $buffer
    }
    lassign [inst_center $inst] x y
    set name "u_regs/eco_hold_$hold_count"
    insert_buffer -buffer_cell $buffer_master -net $net -load_pins $load \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $name -net_name "u_regs/eco_hold_net_$hold_count"
    incr hold_count
    set added [$block findInst $name]
    if { $added eq "NULL" } {
      set added [lindex [lsort [lmap candidate [$block getInsts] {
        if { [string match "${name}*" [$candidate getName]] } { set candidate } else { continue } }]] 0]
    }
    if { $added eq "" || $added eq "NULL" } {
      error "ahb_eco: the hold buffer $name was not created"
    }
    lappend new_cells $added
    say "hold buffer [$added getName] before $endpoint"
  }
  place_new_cells
}
foreach endpoint [concat $hold_pins { ahb_hreadyout ahb_hresp }] {
  if { [hold_slack $endpoint] < 0 } {
    error "ahb_eco: hold at $endpoint stays negative on the placement estimate"
  }
}

# CLOCK PIN SLEW OF THE LEAF
# Sign-off's limit at the typical corner is 60 ps. The leaf is read here on the placement estimate at the
# worst of the flow's corners, which is the slow one.
set worst_clock_slew 0
foreach term [$leaf getITerms] {
  if { [$term isInputSignal] } {
    set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    set slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
    set worst_clock_slew [expr { max($worst_clock_slew, $slew) }]
  }
}
say [format "clock leaf %s: %d sinks, slew at most %.1f ps on the placement estimate" [$leaf getName] \
  [llength [input_terms $leaf]] $worst_clock_slew]

# MOVED CELLS
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation] } {
    say "moved: $name"
    incr moved
  }
}

# REROUTE
# Every net with a new or moved pin loses its wires and is routed again; the rest keep theirs.
set changed {}
foreach inst $new_cells {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if { $net ne "NULL" && [$net getSigType] in { SIGNAL CLOCK } && [lsearch -exact $changed $net] < 0 } {
      lappend changed $net
    }
  }
}
foreach bit { 0 1 } {
  set net [dict get $patch_nets data${bit}_old]
  if { [lsearch -exact $changed $net] < 0 } {
    lappend changed $net
  }
}
foreach port { ahb_hreadyout ahb_hresp } {
  set net [[iterm [dict get $output_buffers $port] A] getNet]
  if { [lsearch -exact $changed $net] < 0 } {
    lappend changed $net
  }
}
foreach net $changed {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
say "reroute: [llength $changed] nets: [join [lsort [lmap net $changed { $net getName }]] { }]"

global_route -end_incremental
orfs_write_db $::env(RESULTS_DIR)/6_0_ahb_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_ahb_grt.sdc
# SUMMARY
set added {}
set removed_names [lmap entry $removed { lindex $entry 0 }]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start_places $name] && [[$inst getMaster] getType] ne "CORE_SPACER" } {
    lappend added "$name [[$inst getMaster] getName]"
  }
}
say "cells added: [llength $added]"
foreach entry $added {
  say "  added $entry"
}
say "cells removed: [llength $removed]"
foreach entry $removed {
  say "  removed $entry"
}
say "start cells moved: $moved"
say "fillers: [llength $fillers] taken out, placed again after routing"
say "nets to reroute: [llength $changed]"
close $report
if { $moved } {
  error "ahb_eco: $moved start cells moved"
}

