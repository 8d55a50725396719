# Layout picture

set platform [file join $::env(FLOW_HOME) platforms asap7]

# Read the views and the placed design
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
read_lef [file join $platform lef fakeram7_256x256.lef]
read_def $::env(DEF)

# Save the picture without the supply nets, wide enough that the cells are drawn
save_image -width 3000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
