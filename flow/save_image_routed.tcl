set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
if {$::env(LEVEL) eq "lsync_top"} {
  read_lef $::env(VIEW_DIR)/link_group.lef
}
read_def $::env(DEF_FILE)

# cells and signal wires; the supply grid would hide them
set options [list \
  {Nets/Power false} \
  {Nets/Ground false} \
  {Misc/Instances/Names false} \
  {Misc/Instances/Pins false}]
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
save_image -width 600 {*}$arguments $::env(IMAGE)

# a few microns where cells show under their wires: the east end of the
# partition's link band, and the middle of the top's strip
set detail [dict get {link_group {196 31 202 35} lsync_top {250 256 256 260}} $::env(LEVEL)]
save_image -width 500 -area $detail {*}$arguments $::env(IMAGE_DETAIL)
