# Layout picture from a DEF, with the power grid hidden

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Only the macros and the named cells, such as the spare cells. Each named cell also gets a
# region of IMAGE_MARK um about it in the picture's session, which the picture fills, so that
# small cells can be seen on a whole level.
if {[info exists ::env(IMAGE_ONLY)] && $::env(IMAGE_ONLY) ne ""} {
  set block [ord::get_db_block]
  set mark [expr {[info exists ::env(IMAGE_MARK)] ? round($::env(IMAGE_MARK) * [$block getDefUnits]) : 0}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {![string match $::env(IMAGE_ONLY) [$inst getName]]} {
      odb::dbInst_destroy $inst
    } elseif {$mark > 0} {
      set box [$inst getBBox]
      set region [odb::dbRegion_create $block mark_[$inst getName]]
      odb::dbBox_create $region [expr {[$box xMin] - $mark}] [expr {[$box yMin] - $mark}] \
        [expr {[$box xMax] + $mark}] [expr {[$box yMax] + $mark}]
    }
  }
}

# Display controls reach save_image only through its own option outside the GUI
set display {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
if {[info exists ::env(IMAGE_ONLY)] && $::env(IMAGE_ONLY) ne ""} {
  lappend display -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}
save_image -width $::env(IMAGE_WIDTH) {*}$display $::env(IMAGE_PNG)
