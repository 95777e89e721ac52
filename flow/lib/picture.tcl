# ============================================================================
# picture.tcl  Layout picture of a stage from its DEF
# ============================================================================

set platform $::env(PLATFORM_DIR)
set kit      $::env(KIT_DIR)
set def      $::env(PICTURE_DEF)
set image    $::env(PICTURE_PNG)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef [glob $kit/lef/*.lef] {
  read_lef $lef
}
if {[info exists ::env(PICTURE_LEFS)]} {
  foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
  }
}
read_def $def

set width 1200
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Misc/Instances/Names false} $image
