set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)

# LIBRARIES
# Several corners in one session give the fast view the slow corner's clock-to-output, so each session holds
# the Liberty of one corner only. The register libraries come from VIEWS_LIB_DIR, run-time copies without the
# 'when' condition on the clock gates' clock arc (see the Makefile), because OpenSTA passes no clock edge
# through a gate whose SE is held at 1.
set platform_lib $::env(PLATFORM_DIR)/lib/NLDM
set libs {}
foreach vt {R L SL} {
  foreach group {AO OA SIMPLE} {
    lappend libs $platform_lib/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz
  }
  lappend libs $platform_lib/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  lappend libs $::env(VIEWS_LIB_DIR)/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
# The register file has a typical view only, and the SDC derates it.
lappend libs $platform_lib/fakeregfile_128x64.lib
foreach lib $libs {
  if { ![file exists $lib] } {
    error "views_liberty: library $lib is missing"
  }
  read_liberty $lib
}

# DESIGN
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
source constraints/views/ondangwa_wis_$mode.sdc
set_propagated_clock [all_clocks]

# DERATED FIGURES
# write_timing_model sets the SDC's derates aside, so its arcs read as flat timing without them, and no derate
# that a top puts on the model's arcs can restore a check that subtracts the clock from the data. The derated
# figures are therefore taken here and written into the model, measured as write_timing_model measures.
# Every register clocks on the rising edge, so only rising clock edges are kept.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Latest and earliest arrival at each output from each clock edge, as from the edge at time 0
proc output_arrivals {} {
  sta::worst_slack_cmd max
  set found {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach rf {rise fall} {
      foreach side {max min} {
        set paths [$vertex path_iterator $rf $side]
        while { [$paths has_next] } {
          set path [$paths next]
          set tag [$path tag]
          if { [llength $tag] < 5 || [lindex $tag 4] ne "^" } {
            continue
          }
          set clock [sta::find_clock [lindex $tag 3]]
          if { $clock eq "NULL" } {
            continue
          }
          set arrival [sta::time_sta_ui [expr { [$path arrival] - [$clock time rise] }]]
          set key [list $name [get_name $clock] $rf $side]
          if { [dict exists $found $key] } {
            set arrival [tcl::mathfunc::$side $arrival [dict get $found $key]]
          }
          dict set found $key $arrival
        }
        $paths finish
      }
    }
  }
  return $found
}

# Setup and hold needed at each input for each clock (timed): the data delay from the pin against the capture
# clock's latency, plus the check's own margin, on the worst path to each clock. Every endpoint of one input and
# clock shares the clock edges, so the worst path is the one that needs most. Each endpoint is searched, since
# core_rst_n also reaches four outputs, whose paths would otherwise hide its synchronizer's path in the capture
# clock's group. Inputs that the SDC bounds with a
# path delay instead of a budget (bounded) are only listed, because their worst slack does not mark the path
# that needs most.
proc input_checks { clock_ports } {
  set found {timed {} bounded {}}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if { $name in $clock_ports } {
      continue
    }
    foreach rf {rise fall} {
      set ends [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 100 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
      foreach end $ends {
        if { [$end is_output_delay] || [$end is_unconstrained] } {
          continue
        }
        set edge [$end target_clk_edge]
        if { $edge eq "NULL" || [$edge transition] ne "^" } {
          continue
        }
        set check [expr { [$end min_max] eq "max" ? "setup" : "hold" }]
        set key [list $name [get_name [$edge clock]] $check $rf]
        if { [$end is_path_delay] } {
          dict set found bounded $key 1
          continue
        }
        set start [sta::time_ui_sta [get_property [lindex [get_property $end points] 0] arrival]]
        set data [sta::time_sta_ui [expr { [$end data_arrival_time] - $start }]]
        set latency [sta::time_sta_ui [$end target_clk_delay]]
        set margin [sta::time_sta_ui [$end margin]]
        if { $check eq "setup" } {
          set needed [expr { $data - $latency + $margin }]
        } else {
          set needed [expr { $latency - $data + $margin }]
        }
        if { [dict exists $found timed $key] } {
          set needed [expr { max($needed, [dict get $found timed $key]) }]
        }
        dict set found timed $key $needed
      }
    }
  }
  return $found
}

set derated_outputs [output_arrivals]
set derated_checks [input_checks $clock_ports]
unset_timing_derate
set plain_outputs [output_arrivals]
set plain_checks [input_checks $clock_ports]

# MODEL
set name ondangwa_wis_${mode}_$corner
set out $::env(VIEWS_OUT)/$name.lib
write_timing_model -library_name $name -cell_name ondangwa_wis $out.tmp

set model [open $out.tmp]
set lines [split [read $model] "\n"]
close $model

# DERATES INTO THE MODEL
# Setup and hold arcs of budgeted inputs take the derated figures themselves, once the figure without derates
# matches the arc that write_timing_model wrote. Arcs of bounded inputs stay as written. The tool writes one
# clock-to-output arc with the latest arrival, which a top would also use for hold, so each gets early arcs
# beside it (min_delay_flag), one for each output edge, because OpenSTA keeps only one of two timing groups with
# the same pins, type and edges. The tables are moved so that the top's own cell derate on the block (top_late,
# top_early), which also covers the nets inside the arc, gives the derated arrival, the register file's larger
# derate included.
set top_late 1.05
set top_early 0.95

proc shift_values { line offset } {
  if { ![regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail] } {
    error "views_liberty: cannot read the table line '$line'"
  }
  set shifted {}
  foreach value [split $values ,] {
    lappend shifted [format %.5f [expr { [string trim $value] + $offset }]]
  }
  return "$head[join $shifted ,]$tail"
}

proc figure { figures key } {
  if { ![dict exists $figures $key] } {
    error "views_liberty: no timing found for the model arc '$key'"
  }
  return [dict get $figures $key]
}

set text {}
set pin ""
set checks_written 0
set checks_bounded 0
set outputs_written 0
for { set index 0 } { $index < [llength $lines] } { incr index } {
  set line [lindex $lines $index]
  regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin
  if { ![regexp {^(\s*)timing\(\) \{$} $line -> indent] } {
    lappend text $line
    continue
  }

  set group [list $line]
  while { [lindex $lines $index] ne "$indent\}" } {
    incr index
    if { $index >= [llength $lines] } {
      error "views_liberty: timing group of pin $pin does not close"
    }
    lappend group [lindex $lines $index]
  }
  set related ""
  set type ""
  foreach entry $group {
    regexp {related_pin : "([^"]+)";} $entry -> related
    regexp {timing_type : ([a-z_]+);} $entry -> type
  }

  switch $type {
    setup_rising -
    hold_rising {
      set check [expr { $type eq "setup_rising" ? "setup" : "hold" }]
      set table ""
      foreach entry $group {
        regexp {^\s*(rise|fall)_constraint\(} $entry -> table
        if { [regexp {^(\s*values\(")([^"]*)("\);)$} $entry -> head value tail] } {
          set key [list $pin $related $check $table]
          if { ![dict exists $derated_checks timed $key] && [dict exists $derated_checks bounded $key] } {
            incr checks_bounded
            lappend text $entry
            continue
          }
          set plain [figure [dict get $plain_checks timed] $key]
          if { abs($plain - $value) > 0.01 } {
            error "views_liberty: $key reads $plain ps without derates, against $value ps in the model"
          }
          set entry "$head[format %.5f [figure [dict get $derated_checks timed] $key]]$tail"
          incr checks_written
        }
        lappend text $entry
      }
    }
    rising_edge {
      foreach copy {max min_rise min_fall} {
        set side [lindex [split $copy _] 0]
        set derate [expr { $side eq "max" ? $top_late : $top_early }]
        set edge [lindex [split $copy _] 1]
        set table ""
        set depth 0
        foreach entry $group {
          if { $depth == 1 } {
            set table ""
            regexp {^\s*([a-z_]+)\(.*\{$} $entry -> table
          }
          set depth [expr { $depth + [regexp -all {\{} $entry] - [regexp -all {\}} $entry] }]
          if { $edge ne "" && $table ne "" && ![string match *$edge* $table] } {
            continue
          }
          if { $side eq "min" && [regexp {^(\s*)timing_type : rising_edge;$} $entry -> inner] } {
            lappend text $entry "${inner}min_delay_flag : true;"
            continue
          }
          if { [regexp {^\s*values\(} $entry] && $table in {cell_rise cell_fall} } {
            set rf [string range $table 5 end]
            set plain [figure $plain_outputs [list $pin $related $rf max]]
            set derated [figure $derated_outputs [list $pin $related $rf $side]]
            if { $side eq "max" && $derated < $plain * $top_late - 0.01 } {
              error "views_liberty: $pin from $related ($rf) is derated by less than $top_late"
            }
            set entry [shift_values $entry [expr { $derated / $derate - $plain }]]
          }
          lappend text $entry
        }
        incr outputs_written
      }
    }
    default {
      lappend text {*}$group
    }
  }
}
if { $checks_written == 0 || $outputs_written == 0 } {
  error "views_liberty: no setup, hold or output arc was rewritten"
}

set view [open $out w]
puts $view "/* Written by flow/views_liberty.tcl (make views) from the routed database, mode $mode, corner $corner */"
puts -nonewline $view [join $text "\n"]
close $view
file delete $out.tmp
puts "views_liberty: $out, $checks_written check values and $outputs_written clock-to-output arcs with derates,\
  $checks_bounded check values of bounded inputs as written"
