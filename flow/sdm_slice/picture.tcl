set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $::env(TILE_LEF)
read_def $::env(PICTURE_DEF)

# Cells and macros alone, without the supply mesh, the wires and the fences drawn over them. At
# 0.12 um a pixel a cell row is two pixels tall, enough for the cells to be drawn. The README's
# picture is drawn at 0.45 um a pixel, about 1,000 pixels wide, where cells are too small to
# show, so it draws the signal wires instead (PICTURE_WIRES).
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.12}]
set wires [expr {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)}]
save_image -resolution $resolution \
  -display_option [list Layers/* [expr {$wires ? "true" : "false"}]] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Regions false} \
  -display_option {Instances/Physical/* false} \
  $::env(PICTURE_PNG)
