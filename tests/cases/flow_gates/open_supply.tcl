# Takes one register off VDD once the placement stage has read the floorplan
proc hook_after_constraints {} {
  if {$::env(LAYOUT_IN) eq ""} {
    return
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential]} {
      [$inst findITerm VDD] disconnect
      return
    }
  }
}
