read_db $::env(ODB)
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [$inst getName]
  }
}
set first [$block findInst [lindex [lsort $macros] 0]]
set second [$block findInst [lindex [lsort $macros] 1]]

switch $::env(FAULT) {
  bypass {
    # the macro pin moves from the gate's output to the gate's clock input
    set pin [$first findITerm wclk]
    set gate [[[$pin getNet] getFirstOutput] getInst]
    $pin disconnect
    $pin connect [[$gate findITerm CLK] getNet]
    puts "break_gate: [$first getName]/wclk bypasses [$gate getName]"
  }
  enable {
    # the read gates of two macros swap their enables
    set gate_a [[[[$first findITerm rclk] getNet] getFirstOutput] getInst]
    set gate_b [[[[$second findITerm rclk] getNet] getFirstOutput] getInst]
    set net_a [[$gate_a findITerm ENA] getNet]
    set net_b [[$gate_b findITerm ENA] getNet]
    [$gate_a findITerm ENA] disconnect
    [$gate_b findITerm ENA] disconnect
    [$gate_a findITerm ENA] connect $net_b
    [$gate_b findITerm ENA] connect $net_a
    puts "break_gate: [$gate_a getName] and [$gate_b getName] swap enables"
  }
}
write_db $::env(TEST_ODB)
