# Moves the first SRAM onto the second once the top's placement stage has read the floorplan
proc hook_after_constraints {} {
  if {![info exists ::sram_master] || $::env(LAYOUT_IN) eq ""} {
    return
  }
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master} {
      lappend srams $inst
    }
  }
  lassign [[lindex $srams 1] getOrigin] x y
  set moved [lindex $srams 0]
  $moved setPlacementStatus PLACED
  $moved setLocation [expr {$x + 1000}] $y
  $moved setPlacementStatus FIRM
}
