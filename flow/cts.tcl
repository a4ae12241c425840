global sram_clock_pins
set block [ord::get_db_block]

# TREE BUFFERS
# SLVT clock buffers take 29 to 40 ps off every domain's insertion at SS and
# leave fewer hold misses at both corners than LVT ones. They replace the
# stock CTS_ARGS, since the flow reads them after this hook.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx16f_ASAP7_75t_SL -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, a mix of the lower layers.
# A fit of the routed and extracted clock nets to their placement estimate
# gives 13 ohm/um and 0.18 fF/um, the capacitance including the pin access
# wiring of the leaf nets, so the tree is built and balanced for that.
set_wire_rc -clock -resistance 0.013 -capacitance 0.18

# SRAM CLOCK GATES
# The tree builder would give the SRAMs a macro tree of their own, clocked far
# ahead of the registers. The clock input of each macro pin's own gate is taken
# off here, and joins its domain's register tree once it is built, while the
# gate keeps driving its pin.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach pin {wclk rclk} {
    set net [[$inst findITerm $pin] getNet]
    set gate [[$net getFirstOutput] getInst]
    if { ![string match ICG* [[$gate getMaster] getName]] || [llength [$net getITerms]] != 2 } {
      error "[$inst getName]/$pin is not driven by a clock gate of its own."
    }
    set clock_input [$gate findITerm CLK]
    lappend sram_clock_pins [list [$inst getName] $pin [$gate getName] [[$clock_input getNet] getName]]
    $clock_input disconnect
  }
}
puts "SRAM clock gates taken off the tree: [llength $sram_clock_pins]"

# SPLIT CLOCK GATES
# The register file's 30 counter gates drive 32 flops each, and the placer
# lines those flops up by bit, so every gate's flops cover the whole register
# file and all 30 gated trees start on one spot. A gate of at most 48 flops
# that spread more than 20 um both ways is therefore split by area, halving
# the longer side at the median until each part has 8 flops at most. Each
# part gets its own copy of the gate (same inputs), placed at the centre of
# its flops, and drives them without a tree.
proc split_sinks { sinks } {
  if { [llength $sinks] <= 8 } {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set index [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_sinks [lrange $sorted 0 [expr { $half - 1 }]]] \
    [split_sinks [lrange $sorted $half end]]]
}

set units [$block getDbUnitsPerMicron]
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
set ::split_gate_nets {}
set split_count 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if { [llength $sinks] > 48 } {
    continue
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  if { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] <= 20 * $units
       || [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= 20 * $units } {
    continue
  }
  set name [$inst getName]
  set part 0
  foreach group [split_sinks $sinks] {
    if { $part == 0 } {
      set gate $inst
      set net $output
      $gate swapMaster $gate_master
    } else {
      set gate [odb::dbInst_create $block $gate_master "${name}_part$part"]
      set net [odb::dbNet_create $block "[$output getName]_part$part"]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$gate findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
    }
    set x [expr { round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]]] / [llength $group]) }]
    set y [expr { round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]]] / [llength $group]) }]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    lappend ::split_gate_nets [$net getName]
    incr part
  }
  incr split_count
}
global_connect
detailed_placement
puts "Clock gates split by area: $split_count into [llength $::split_gate_nets] parts"
