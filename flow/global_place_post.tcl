source [file join [file dirname [info script]] keepout.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

# REGIONS
# The regions have shaped the global placement. Repair buffers, port buffers
# and clock buffers belong to no group, and the legaliser keeps such cells out
# of every region, which fails where regions fill the east strip to the edge.
# So the regions end here; legalisation moves cells only a little.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# SRAM CLOCK GATES
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    foreach pin {wclk rclk} {
      [[[[$inst findITerm $pin] getNet] getFirstOutput] getInst] setPlacementStatus PLACED
    }
  }
}
