set odb $::env(ODB)
if { ![file exists $odb] } {
  puts "sram_gates: FAIL, no database $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]

# SOURCE OF A PIN
# Buffers added by repair and hold fixing are looked through, so a pin's source is the first driver that is
# not a buffer, or a port.
proc source_of { iterm } {
  set net [$iterm getNet]
  while { 1 } {
    if { $net eq "NULL" } {
      return ""
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      set bterms [$net getBTerms]
      if { [llength $bterms] == 1 } {
        return "port [[lindex $bterms 0] getName]"
      }
      return ""
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc source_name { source } {
  if { $source eq "" || [string match "port *" $source] } {
    return $source
  }
  return "[[$source getInst] getName]/[[$source getMTerm] getName]"
}

# Repair can clone a driver, so two sources are the same enable when they are one pin, or the same output of
# two cells of one function whose inputs have the same sources.
proc same_enable { first second } {
  if { $first eq "" || $second eq "" } {
    return 0
  }
  if { [source_name $first] eq [source_name $second] } {
    return 1
  }
  if { [string match "port *" $first] || [string match "port *" $second] } {
    return 0
  }
  set function_a [regsub {x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} [[[$first getInst] getMaster] getName] ""]
  set function_b [regsub {x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} [[[$second getInst] getMaster] getName] ""]
  if { $function_a ne $function_b || [[$first getMTerm] getName] ne [[$second getMTerm] getName] } {
    return 0
  }
  foreach iterm [[$first getInst] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set twin [[$second getInst] findITerm [[$iterm getMTerm] getName]]
    if { [source_name [source_of $iterm]] ne [source_name [source_of $twin]] } {
      return 0
    }
  }
  return 1
}

# MACRO CLOCK PINS
set pins 0
set faults {}
set gates_seen [dict create]
puts [format "%-44s %-4s %-20s %s" "Macro" "Pin" "Gate" "Enable"]
foreach inst [lsort -command { apply { {a b} { string compare [$a getName] [$b getName] } } } [$block getInsts]] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach {pin enable_pin} {wclk wen_in rclk ren_in} {
    incr pins
    set where "[$inst getName]/$pin"
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      lappend faults "$where is not connected"
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]
         || [[$driver getMTerm] getName] ne "GCLK" } {
      lappend faults "$where is not driven by a clock gate"
      continue
    }
    set gate [$driver getInst]
    set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
    if { [llength $loads] != 1 || [llength [$net getBTerms]] != 0 } {
      lappend faults "$where shares its gate [$gate getName] with [expr { [llength $loads] - 1 }] other loads"
    }
    if { [dict exists $gates_seen [$gate getName]] } {
      lappend faults "$where shares its gate [$gate getName] with [dict get $gates_seen [$gate getName]]"
    }
    dict set gates_seen [$gate getName] $where
    set enable [source_of [$gate findITerm ENA]]
    set sampled [source_of [$inst findITerm $enable_pin]]
    if { ![same_enable $enable $sampled] } {
      lappend faults "$where: gate enable from [source_name $enable], $enable_pin from [source_name $sampled]"
    }
    set test_enable [source_of [$gate findITerm SE]]
    if { $test_enable ne "port scan_en" } {
      lappend faults "$where: gate SE from [source_name $test_enable], not scan_en"
    }
    set clock_net [[$gate findITerm CLK] getNet]
    if { $clock_net eq "NULL" || ([$clock_net getFirstOutput] eq "NULL" && [llength [$clock_net getBTerms]] == 0) } {
      lappend faults "$where: gate [$gate getName] has no clock"
    }
    puts [format "%-44s %-4s %-20s %s" [$inst getName] $pin [[$gate getMaster] getName] [source_name $enable]]
  }
}

if { $pins != 32 } {
  lappend faults "found $pins macro clock pins, not 32"
}
foreach fault $faults {
  puts "  $fault"
}
if { [llength $faults] } {
  puts "sram_gates: FAIL, [llength $faults] faults on $pins macro clock pins"
  exit 1
}
puts "sram_gates: pass, each of the $pins macro clock pins is driven by its own gate on the bank's enable"
