# Layout picture of a level, 800 pixels wide unless PICTURE_WIDTH says otherwise

set kit $::env(KIT)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply straps hidden, so that the cells and macros show
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 800}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Misc/Detailed view} true} $::env(PICTURE_OUT)
