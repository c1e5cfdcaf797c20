# leakage recovery by threshold flavour
# the routed repair reaches its setup margin largely with SLVT cells, which
# leak about six times as much as LVT and forty times as much as RVT, and
# its own recovery leaves them. Each logic cell whose paths keep more than
# LEAKAGE_SLACK at SS takes the next slower flavour of its own size, which
# has the same footprint and pins, so no wire changes; the swap is undone
# where the cell's paths drop below that slack or an edge at its pins passes
# LEAKAGE_SLEW. Registers keep their flavour for their reach to the spares,
# and the clock tree and every cell kept from repair are left alone.
proc slower_flavour {master_name} {
  foreach {faster slower} {_SL _L _L _R} {
    if {[regexp "^(.*_ASAP7_75t)${faster}\$" $master_name -> stem]} {
      set cell [lindex [get_lib_cells -quiet ${stem}${slower}] 0]
      if {$cell ne "" && ![get_property $cell dont_use]} {
        return $cell
      }
      return ""
    }
  }
  return ""
}

proc cell_pins {inst} {
  set outputs {}
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs [sta::db_to_sta_pin $iterm]
    } elseif {[$iterm isInputSignal]} {
      lappend inputs [sta::db_to_sta_pin $iterm]
    }
  }
  return [list $outputs $inputs]
}

# the least setup slack over a cell's outputs, and the largest edge at any
# of its pins, since a slower input also loads its driver's net
proc cell_state {pins} {
  lassign $pins outputs inputs
  set slack ""
  set slew 0.0
  foreach pin $outputs {
    set pin_slack [get_property $pin slack_max]
    if {$slack eq "" || $pin_slack < $slack} {
      set slack $pin_slack
    }
  }
  foreach pin [concat $outputs $inputs] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return [list $slack $slew]
}

set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$inst isDoNotTouch] || [$master isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst isFixed]
      || [slower_flavour [$master getName]] eq ""} {
    continue
  }
  set pins [cell_pins $inst]
  if {![llength [lindex $pins 0]] || 1 in [lmap pin [lindex $pins 0] {sta::is_clock $pin}]} {
    continue
  }
  set slack [lindex [cell_state $pins] 0]
  if {$slack > $::env(LEAKAGE_SLACK)} {
    lappend candidates [list $slack $inst $pins]
  }
}

set swapped 0
set undone 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  lassign $candidate - inst pins
  while {1} {
    set original [[$inst getMaster] getName]
    set slower [slower_flavour $original]
    if {$slower eq ""} {
      break
    }
    replace_cell [get_cells [$inst getName]] $slower
    lassign [cell_state $pins] slack slew
    if {$slack < $::env(LEAKAGE_SLACK) || $slew > $::env(LEAKAGE_SLEW)} {
      replace_cell [get_cells [$inst getName]] [get_lib_cells $original]
      incr undone
      break
    }
    incr swapped
  }
}
puts "route: [llength $candidates] logic cells above $::env(LEAKAGE_SLACK) ps, $swapped swaps to a slower flavour, $undone undone"

# paths that sign-off's extraction reads slower
# on R139 sign-off's own extraction read 7.6 ps of setup at SS on the reset
# path into g_lane[2].u_lane.u_align.window[25], where the flow read 17.4 ps
# after this recovery had slowed its cells. The logic cells of the worst
# path into each endpoint of ROUTED_FAST_ENDPOINTS take the SLVT flavour of
# their footprint, which changes no wire
set fast 0
foreach name $::env(ROUTED_FAST_ENDPOINTS) {
  set endpoint [get_pins -quiet $name]
  if {[llength $endpoint] != 1} {
    utl::error FLW 991 "ROUTED_FAST_ENDPOINTS: no pin $name"
  }
  foreach path_end [find_timing_paths -to $endpoint -path_delay max -group_path_count 1] {
    foreach point [get_property $path_end points] {
      set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [get_property $point pin]]]]
      set master [[$inst getMaster] getName]
      if {[$inst findITerm CLK] ne "NULL" || ![regexp {^(.*_ASAP7_75t)_(L|R)$} $master -> stem]} {
        continue
      }
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells ${stem}_SL] 0]
      incr fast
    }
  }
}
puts "route: $fast cells on the paths into [llength $::env(ROUTED_FAST_ENDPOINTS)] endpoints take the SLVT flavour"
