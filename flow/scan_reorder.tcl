# SCAN REORDER AFTER THE TREE
# The chains were stitched by location before the tree existed, so neighbours
# in a chain often hang on different leaves, and a stitch has no logic to
# absorb the skew between two leaves. Each chain keeps its flops and its
# ports and is walked again leaf by leaf: the flops of one leaf net follow
# each other, and the leaves follow in nearest-neighbour order from the
# chain's start. A synchronizer run moves as one unit, so that each stage is
# still followed by the stage that it feeds (the rule of the stitching).
# The chains are traced from the database itself, so the stage can be rerun.
set block [ord::get_db_block]

proc scan_reorder_si_load { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"
      && [[[$iterm getInst] getMaster] isSequential] } {
      return $iterm
    }
  }
  return NULL
}

# The SI that a flop's QN feeds. Placement's repair may have put buffers
# between them on a net with a large fan-out, such as a reset synchronizer's
# output, so buffers are followed for a few levels.
proc scan_reorder_next_si { net } {
  set pending [list $net]
  set level 0
  while { [llength $pending] && $level <= 4 } {
    set next {}
    foreach net $pending {
      set si [scan_reorder_si_load $net]
      if { $si ne "NULL" } {
        return $si
      }
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
          set output [[[$iterm getInst] findITerm Y] getNet]
          if { $output ne "NULL" } {
            lappend next $output
          }
        }
      }
    }
    set pending $next
    incr level
  }
  return NULL
}

proc scan_reorder_loads { net } {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  return $loads
}

proc scan_reorder_parent { name } {
  return [string range $name 0 [string last / $name]]
}

# The stage that a synchronizer stage feeds: a flop of the same parent whose
# D takes QN directly or through one gate.
proc scan_reorder_feeds { flop next } {
  if { ![regexp {/stage\\?\[\d+\\?\]} [$flop getName]] } {
    return 0
  }
  if { [scan_reorder_parent [$flop getName]] ne [scan_reorder_parent [$next getName]] } {
    return 0
  }
  set d_net [[$next findITerm D] getNet]
  set qn_net [[$flop findITerm QN] getNet]
  if { $d_net eq "NULL" || $qn_net eq "NULL" } {
    return 0
  }
  if { $d_net eq $qn_net } {
    return 1
  }
  set driver [$d_net getFirstOutput]
  if { $driver eq "NULL" } {
    return 0
  }
  foreach iterm [[$driver getInst] getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] eq $qn_net } {
      return 1
    }
  }
  return 0
}

proc scan_reorder_point { inst } {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

proc scan_reorder_distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# Nearest-neighbour walk over items {point payload} from a start point.
proc scan_reorder_walk { items start } {
  set order {}
  set here $start
  while { [llength $items] } {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
      set distance [scan_reorder_distance $here [lindex $item 0]]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order [lindex $item 1]
    set here [lindex $item 0]
  }
  return $order
}

set reorder_list [open $::env(RESULTS_DIR)/scan_chains_cts.txt w]
set total_stitches 0
set total_same_leaf_before 0
set total_same_leaf_after 0
set shared_tails 0
foreach bterm [lsort -dictionary [lmap port [get_ports scan_in*] { get_full_name $port }]] {
  regexp {\[(\d+)\]} $bterm -> index
  # The chain starts on the port's net or on the output of the buffer behind it.
  set start_net [[$block findBTerm $bterm] getNet]
  set hops 0
  while { [scan_reorder_si_load $start_net] eq "NULL" } {
    set next_net ""
    foreach iterm [$start_net getITerms] {
      if { [$iterm isInputSignal] } {
        set output [[$iterm getInst] getFirstOutput]
        if { $output ne "NULL" && [$output getNet] ne "NULL" } {
          set next_net [$output getNet]
        }
      }
    }
    if { $next_net eq "" || [incr hops] > 4 } {
      error "scan_reorder: no chain starts at $bterm"
    }
    set start_net $next_net
  }
  # Trace the chain through SI and QN.
  set flops {}
  set net $start_net
  while { [set si [scan_reorder_next_si $net]] ne "NULL" } {
    set flop [$si getInst]
    if { [llength $flops] > 5000 } {
      error "scan_reorder: chain from $bterm does not end"
    }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  set end_net $net
  # What the last flop drives towards scan_out: the port itself, or the first
  # of the buffers that placement put in front of it. A buffer whose input
  # net also feeds the function (a long-wire buffer of the last flop's QN net)
  # stays where it is, and the stitch moves only below it. Moving that buffer
  # once gave the function the new last flop's output.
  set out_name "scan_out\[$index\]"
  set sink [$block findBTerm $out_name]
  set out_net [$sink getNet]
  set exclusive 1
  set hops 0
  while { $out_net ne $end_net } {
    set driver [$out_net getFirstOutput]
    if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]
      || [incr hops] > 8 } {
      error "scan_reorder: the chain from $bterm does not reach $out_name"
    }
    if { [scan_reorder_loads $out_net] != 1 } {
      set exclusive 0
    }
    set input [[$driver getInst] findITerm A]
    if { $exclusive } {
      set sink $input
    }
    set out_net [$input getNet]
  }
  if { !$exclusive } {
    incr shared_tails
  }

  # Units: single flops or synchronizer runs, in traced order.
  set units {}
  set unit {}
  foreach flop $flops {
    if { [llength $unit] && ![scan_reorder_feeds [lindex $unit end] $flop] } {
      lappend units $unit
      set unit {}
    }
    lappend unit $flop
  }
  if { [llength $unit] } {
    lappend units $unit
  }

  # Group the units by the leaf net of their first flop.
  set groups [dict create]
  foreach unit $units {
    set leaf [[[lindex $unit 0] findITerm CLK] getNet]
    dict lappend groups [$leaf getName] $unit
  }
  set items {}
  dict for {leaf members} $groups {
    set sx 0.0
    set sy 0.0
    foreach unit $members {
      lassign [scan_reorder_point [lindex $unit 0]] x y
      set sx [expr { $sx + $x }]
      set sy [expr { $sy + $y }]
    }
    set n [llength $members]
    lappend items [list [list [expr { $sx / $n }] [expr { $sy / $n }]] $members]
  }
  set here [scan_reorder_point [lindex $flops 0]]
  set order {}
  foreach members [scan_reorder_walk $items $here] {
    set unit_items [lmap unit $members { list [scan_reorder_point [lindex $unit 0]] $unit }]
    foreach unit [scan_reorder_walk $unit_items $here] {
      lappend order {*}$unit
      set here [scan_reorder_point [lindex $unit end]]
    }
  }
  if { [llength $order] != [llength $flops] } {
    error "scan_reorder: chain from $bterm lost flops"
  }

  # Count stitches whose two ends share a leaf, before and after.
  foreach {list counter} [list $flops total_same_leaf_before $order total_same_leaf_after] {
    set previous ""
    foreach flop $list {
      set leaf [[$flop findITerm CLK] getNet]
      if { $previous ne "" && $previous eq $leaf } {
        incr $counter
      }
      set previous $leaf
    }
  }
  incr total_stitches [expr { [llength $order] - 1 }]

  # Stitch again. SDFH has QN only, so every stage still inverts.
  set previous $start_net
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $sink disconnect
  $sink connect $previous

  puts $reorder_list "chain $index $bterm $out_name [llength $order]"
  foreach flop $order {
    puts $reorder_list "  [$flop getName]"
  }
}
close $reorder_list
puts "Scan reorder: $total_stitches stitches, $total_same_leaf_before within one leaf before,\
  $total_same_leaf_after after, $shared_tails chain ends behind a shared buffer"
