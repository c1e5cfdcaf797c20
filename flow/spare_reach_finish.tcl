# registers within reach of the spares, on the routed wires
# the routed repair may have sized or swapped the registers that the clock
# step left free, and the extracted wires raise some outputs' slews by a few
# ps over the placement's estimate. A register beyond the limit less
# SPARE_FINISH_MARGIN takes the next faster flavour of its own size, which
# has the same footprint and pins, so no wire changes; one whose paths
# would lose the hold margin of SPARE_FINISH_HOLD at the fast corner keeps
# its cell and is reported
source $::env(FLOW_DIR)/report_spares.tcl

proc faster_flavour {master_name} {
  foreach {slower faster} {_R _L _L _SL} {
    if {[regexp "^(.*_ASAP7_75t)${slower}\$" $master_name -> stem]} {
      set cell [lindex [get_lib_cells -quiet ${stem}${faster}] 0]
      if {$cell ne "" && ![get_property $cell dont_use]} {
        return $cell
      }
      return ""
    }
  }
  return ""
}

proc output_hold_slack {inst} {
  set slack ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set pin_slack [get_property [sta::db_to_sta_pin $iterm] slack_min]
      if {$slack eq "" || $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
  }
  return $slack
}

set centres [spare_centres]
set target [expr {$::env(SPARE_SLEW_LIMIT) - $::env(SPARE_FINISH_MARGIN)}]
set swapped {}
set held {}
foreach inst [expr {[llength $centres] ? [spare_registers] : {}}] {
  while {[lindex [spare_reach_of $inst $centres] 3] > $target} {
    set faster [faster_flavour [[$inst getMaster] getName]]
    set hold [output_hold_slack $inst]
    if {$faster eq "" || ($hold ne "" && $hold < $::env(SPARE_FINISH_HOLD))} {
      lappend held [format "%s %s %.1f ps" [$inst getName] [[$inst getMaster] getName] \
        [lindex [spare_reach_of $inst $centres] 3]]
      break
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell [get_cells [$inst getName]] $faster
    $inst setDoNotTouch $kept
    lappend swapped [$inst getName]
  }
}
puts "route: [llength [lsort -unique $swapped]] registers take a faster flavour to reach their spare group, [llength $held] cannot"
foreach line $held {
  puts "route: beyond reach: $line"
}
