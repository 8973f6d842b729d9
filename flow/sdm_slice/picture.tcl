set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $::env(TILE_LEF)
read_def $::env(PICTURE_DEF)

# Cells, tiles and macros, without the supply mesh, the fences and, unless PICTURE_WIRES is set,
# the signal wires drawn over them. A cell row must be at least one pixel tall to be drawn, so
# the README's picture is drawn at 0.25 um a pixel and scaled down afterwards. The layers stay
# on, so that the tiles' and macros' obstructions fill their outlines.
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.12}]
set wires [expr {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES) ? "true" : "false"}]
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list Nets/Signal $wires] \
  -display_option [list Nets/Clock $wires] \
  -display_option [list Nets/Reset $wires] \
  -display_option [list Nets/Scan $wires] \
  -display_option [list Nets/Analog $wires] \
  -display_option {Misc/Regions false} \
  -display_option {Instances/Physical/* false} \
  $::env(PICTURE_PNG)
