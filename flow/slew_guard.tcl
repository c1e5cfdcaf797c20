source $::env(FLOW_DIR)/util.tcl

# slow edges that repair cannot size away
# a cell with one drive only, such as a full adder, reaches about 60 ps at SS
# on its sum output with a single gate a few um away, and the routed repair
# put a wire buffer 8 um from one such output at the top of release 1.5
# (81 ps against 60 ps). Before the detailed route, such an output whose
# edge passes SLEW_GUARD_LIMIT drives a small buffer beside it, kept from
# later repairs, and a buffer whose input edge passes SLEW_GUARD_MOVE_LIMIT
# moves beside its driver; the nets touched are routed again
proc single_drive {master_name} {
  if {![regexp {^(.*x)([0-9]+)(_ASAP7_.*)$} $master_name -> stem strength flavour]} {
    return 0
  }
  set sizes [lsort -unique [lmap cell [get_lib_cells -quiet $stem*$flavour] {get_name $cell}]]
  return [expr {[llength $sizes] == 1}]
}

set block [ord::get_db_block]
set limit $::env(SLEW_GUARD_LIMIT)
set move_limit $::env(SLEW_GUARD_MOVE_LIMIT)
global_route -start_incremental
set guarded {}
set moved {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [$inst isDoNotTouch]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $limit && [$iterm isOutputSignal] && [single_drive [$master getName]]} {
      set box [$inst getBBox]
      set buffer [insert_buffer -buffer_cell $::env(SLEW_GUARD_BUFFER) -net [get_nets [$net getName]] \
        -location [list [um [$box xMax]] [um [$box yMin]]] -buffer_name slew_guard -net_name slew_guard_net]
      set_dont_touch $buffer
      lappend guarded [$inst getName]
    } elseif {$slew > $move_limit && [$iterm isInputSignal] && [regexp {^BUF} [$master getName]]} {
      set source [driver $net]
      if {$source ne "" && ![[[$source getInst] getMaster] isBlock]} {
        set box [[$source getInst] getBBox]
        $inst setLocation [$box xMax] [$box yMin]
        lappend moved [$inst getName]
      }
    }
  }
}
puts "slew guard: [llength $guarded] outputs of one-drive cells behind a buffer, [llength $moved] buffers moved beside their drivers"

detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
