# Layout picture of a stage, drawn from the stage's DEF

set platform $::env(FLOW_HOME)/platforms/asap7
set stage_dir $::env(PICTURE_STAGE_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $stage_dir/asrc_slice.def

# Cells and macros, without the power grid hiding them
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2400}]
set options [list -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false}]

# The routed block's signal wires cover the cells at a small size, so a picture can leave them out
if {[info exists ::env(PICTURE_WIRES)] && !$::env(PICTURE_WIRES)} {
  lappend options -display_option {{Nets/Signal} false} -display_option {{Nets/Clock} false}
}
set picture [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "$stage_dir/layout.png"}]
save_image -width $width {*}$options $picture
