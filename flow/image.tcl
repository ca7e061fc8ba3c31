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

# Only the macros and the named cells, such as the spare cells
if {[info exists ::env(IMAGE_ONLY)] && $::env(IMAGE_ONLY) ne ""} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match $::env(IMAGE_ONLY) [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}

# Display controls reach save_image only through its own option outside the GUI
save_image -width $::env(IMAGE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_PNG)
