source $::env(FLOW_DIR)/util.tcl

# the platform estimates clock wires at its 51 ohm/um average; the trunks
# run on the upper layers, so the tree is sized for those
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -clock $::env(CLOCK_TRUNK_LAYERS)

# the tree is built to a sharper edge than the limit, which holds for the
# sinks alone otherwise and leaves inner nets close to it once routed; the
# constraints restore the limit after the tree
set_max_transition $::env(CLOCK_BUILD_SLEW) -clock_path [all_clocks]

# the port register bands kept other cells out during placement; hold
# repair puts its buffers between the pins and these registers, so the
# bands are lifted
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# the column kept free for the port buffers opens
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# the tree builder would put the SRAMs on a tree of their own, clocked
# apart from the flip-flops, so their clock pins leave the clock before
# the tree and join the register tree once it stands
set ::sram_clock_pins {}
foreach inst [macros] {
  if {[[$inst getMaster] getName] ni $::env(CLOCK_LEAF_MACROS)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend ::sram_clock_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "clock: [llength $::sram_clock_pins] macro clock pins held off the tree"

# clock gates beside their banks
# the placer leaves a gate where its enable logic pulls it, up to 190 um
# from its registers, and the tree then runs a long branch behind the gate
# whose path shares little with the rest. A gate stands at the middle of
# its bank instead, so that the tree reaches it at the level of a leaf and
# it drives its bank through one buffer beside it
set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set xs {}
  set ys {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if {![llength $xs]} {
    continue
  }
  set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
  $inst setLocation [expr {$x - [[$inst getBBox] dx] / 2}] [expr {$y - [[$inst getBBox] dy] / 2}]
  incr moved_gates
}
detailed_placement
puts "clock: $moved_gates clock gates moved to the middle of their banks"
