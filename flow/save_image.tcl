set platform /opt/orfs/flow/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
if {$::env(LEVEL) eq "lsync_top"} {
  read_lef $::env(VIEW_DIR)/link_group.lef
}
read_def $::env(DEF_FILE)

# macros, pins and the placement density; at this size single cells are
# not drawn, and the supply grid would cover them
save_image -width 800 \
  -display_option {{Heat Maps/Placement Density} true} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(IMAGE)
