source $::env(FLOW_DIR)/util.tcl

# buffers of a tree whose output reaches register clock pins, from its root net
proc clock_leaf_buffers {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {$output eq "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
          continue
        }
        set load_net [$output getNet]
        if {$load_net eq "NULL"} {
          continue
        }
        foreach load [$load_net getITerms] {
          if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK"} {
            lappend leaves $inst
            break
          }
        }
        lappend next $load_net
      }
    }
    set nets $next
  }
  return [lsort -unique $leaves]
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  return [list $x $y]
}

# buffers behind the clock gates
# a gate whose output edge passes CLOCK_GATE_SLEW has its buffer resized to
# the cell that gives the sharper of the two edges, the gate's output or the
# buffer's slowest load; the routed wires add about 6 ps to the placement's
# estimate at a gate's output, which came to 40.4 ps behind a BUFx16f (R98)
set block [ord::get_db_block]
set resized_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gate_pin [get_pins [$inst getName]/GCLK]
  if {[get_property $gate_pin slew_max] <= $::env(CLOCK_GATE_SLEW)} {
    continue
  }
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    set buffer [$iterm getInst]
    if {![$iterm isInputSignal] || [$buffer findITerm Y] eq "NULL"} {
      continue
    }
    set cell [get_cells [$buffer getName]]
    set loads {}
    foreach load [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      }
    }
    set best ""
    foreach master $::env(CLOCK_GATE_BUFFERS) {
      replace_cell $cell [lindex [get_lib_cells $master] 0]
      set slew [tcl::mathfunc::max [get_property $gate_pin slew_max] {*}[lmap pin $loads {get_property $pin slew_max}]]
      if {$best eq "" || $slew < $best} {
        set best $slew
        set choice $master
      }
    }
    replace_cell $cell [lindex [get_lib_cells $choice] 0]
    incr resized_gates
  }
}
puts "clock: $resized_gates buffers behind clock gates resized for the gates' edges"

# SRAM clock pins
# each SRAM gets a buffer of its own, hung on the free tree where the clock
# arrives at about the flip-flops' mean less CLOCK_SRAM_LEAD: its inputs
# need 50 ps of hold at every corner, and its read and write paths have the
# setup slack to give. Since the banks behind clock gates take their own
# leaves, the free tree's nearest buffers stand at every level, and hanging
# an SRAM one level above a leaf put it anywhere from 80 ps early to level
# with the flip-flops (R99: 152.9 to 239.8 ps at SS against a mean of
# 230.6 ps). So the buffer is chosen by its arrival: among the free tree's
# buffers within CLOCK_LEAF_REACH of the pin, the one whose output comes
# nearest that aim, and of equals the one with the sharper input edge. The
# SRAM buffer takes the chosen buffer's input net, so it arrives about as
# that buffer's output does, and stands CLOCK_SRAM_BUFFER_SHARE of the way
# from the chosen buffer to the SRAM's clock pin. Beside the chosen buffer,
# up to 60 um from the pin, its routed output edge reached 69 ps and the
# routed repair buffered 7 of 8 SRAM clock nets, which made those SRAMs late
# (R128). Beside the pin, its input edge reached 46.8 ps at the far end of
# the feed (R134), and at 0.3 of the way the repair buffered 5 of 8 again
# (R138). Two SRAM buffers on one feed took its edge to 42.2 ps (R136), so a
# buffer that already feeds an SRAM is taken only where no other comes
# within CLOCK_SRAM_SHARED_COST ps of the aim. The SRAM buffers of a pair
# stand a few rows above and below their line: two SRAM buffers side by
# side in one row of a pair channel gave the partition's worst static drop
# (1.01% on VSS). An SRAM whose chosen buffer comes more than
# CLOCK_SRAM_EARLY ps ahead of the aim takes a second buffer in series
# beside the chosen one, since the earliest SRAM sets the skew with the SRAM
# clock pins (lane 7 of R130 came 14 ps ahead).
proc free_tree_buffers {net} {
  set buffers {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {$output eq "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
          continue
        }
        lappend buffers $inst
        if {[$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    set nets $next
  }
  return $buffers
}

proc rise_arrival {pin} {
  sta::with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

set block [ord::get_db_block]
set reach [dbu $::env(CLOCK_LEAF_REACH)]
set index 0
set fed [dict create]
set trees [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry iterm root_name
  if {![dict exists $trees $root_name]} {
    set buffers [free_tree_buffers [$block findNet $root_name]]
    set leaves [clock_leaf_buffers [$block findNet $root_name]]
    set leaf_times [lmap leaf $leaves {rise_arrival [get_pins [$leaf getName]/Y]}]
    set aim [expr {[tcl::mathop::+ {*}$leaf_times] / double([llength $leaf_times]) - $::env(CLOCK_SRAM_LEAD)}]
    set timed {}
    foreach buffer $buffers {
      set time [rise_arrival [get_pins [$buffer getName]/Y]]
      if {$time ne ""} {
        lappend timed [list $buffer $time]
      }
    }
    dict set trees $root_name [list $aim $timed]
    puts [format "clock: SRAMs on %s aim at %.1f ps at SS, %d free tree buffers" $root_name $aim [llength $timed]]
  }
  lassign [dict get $trees $root_name] aim timed
  lassign [pin_location $iterm] pin_x pin_y
  set choice ""
  set best ""
  foreach entry_timed $timed {
    lassign $entry_timed buffer time
    set box [$buffer getBBox]
    set distance [expr {abs([$box xCenter] - $pin_x) + abs([$box yCenter] - $pin_y)}]
    if {$distance > $reach || [$buffer findITerm A] eq "NULL"} {
      continue
    }
    set miss [expr {abs($time - $aim)}]
    if {[dict exists $fed [$buffer getName]]} {
      set miss [expr {$miss + $::env(CLOCK_SRAM_SHARED_COST)}]
    }
    set slew [get_property [get_pins [$buffer getName]/A] slew_max]
    if {$best eq "" || $miss < $best - 1.0 || ($miss < $best + 1.0 && $slew < $choice_slew)} {
      set best $miss
      set choice $buffer
      set choice_time $time
      set choice_slew $slew
      set choice_distance $distance
    }
  }
  if {$choice eq ""} {
    utl::error FLW 990 "no buffer of $root_name within $::env(CLOCK_LEAF_REACH) um of [[$iterm getInst] getName]"
  }
  dict incr fed [$choice getName]
  set feed [[$choice findITerm A] getNet]
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  $iterm connect $feed
  set macro_box [[$iterm getInst] getBBox]
  set side [expr {$pin_x < [$macro_box xCenter] ? -1 : 1}]
  set box [$choice getBBox]
  set share $::env(CLOCK_SRAM_BUFFER_SHARE)
  set x [expr {[$box xCenter] + $share * ($pin_x + $side * [dbu $::env(CLOCK_SRAM_BUFFER_GAP)] - [$box xCenter])}]
  set rows [expr {($index % 2 ? 1 : -1) * $::env(CLOCK_SRAM_BUFFER_ROWS)}]
  set y [expr {[$box yCenter] + $share * ($pin_y - [$box yCenter]) + $rows * [[site] getHeight]}]
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  set buffer [insert_buffer -buffer_cell $::env(CLOCK_LEAF_MACRO_BUFFER) -load_pins $pin \
    -location [list [um $x] [um $y]] -buffer_name sram_clock_$index -net_name sram_clock_$index]
  if {$choice_time < $aim - $::env(CLOCK_SRAM_EARLY)} {
    insert_buffer -buffer_cell $::env(CLOCK_LEAF_MACRO_BUFFER) -load_pins [get_pins [get_full_name $buffer]/A] \
      -location [list [um [$box xCenter]] [um [expr {[$box yCenter] + $rows * [[site] getHeight]}]]] \
      -buffer_name sram_delay_$index -net_name sram_delay_$index
    puts [format "clock: %s takes a second buffer, %.1f ps ahead of the aim" [[$iterm getInst] getName] [expr {$aim - $choice_time}]]
  }
  puts [format "clock: %s hangs beside %s, %.1f um away, whose output arrives at %.1f ps at SS, input edge %.1f ps" \
    [[$iterm getInst] getName] [$choice getName] [um $choice_distance] $choice_time $choice_slew]
  incr index
}

# the feeds of the SRAM buffers
# an SRAM buffer taps its chosen tree buffer's input net 0.6 of the way to
# the SRAM's clock pin, and where that net's driver already feeds seven
# leaves the edge at the tap came to 41.1 ps at SS on the routed wires
# (lane 3 of R147; 41.5 ps on the placement's estimate, against the limit
# of 40). Moving the buffer to 0.5 of the way took it only to 39.1 ps and
# let the routed repair buffer four SRAM clock nets again. So the driver of
# such a feed takes the next stronger cell of CLOCK_BUFFERS until every
# SRAM buffer's input edge keeps CLOCK_SRAM_FEED_SLEW on the estimate: a
# BUFx16f for that BUFx12f took the estimate to 37.4 ps and moved its own
# output by 0.6 ps.
set strengthened {}
if {$index} {
  estimate_parasitics -placement
  foreach inst [$block getInsts] {
    if {![regexp {^sram_(clock|delay)_} [$inst getName]]} {
      continue
    }
    set pin [get_pins [$inst getName]/A]
    while {[get_property $pin slew_max] > $::env(CLOCK_SRAM_FEED_SLEW)} {
      set feed_driver [driver [[$inst findITerm A] getNet]]
      if {$feed_driver eq ""} {
        break
      }
      set feed_inst [$feed_driver getInst]
      set at [lsearch -exact $::env(CLOCK_BUFFERS) [[$feed_inst getMaster] getName]]
      if {$at < 0 || $at == [llength $::env(CLOCK_BUFFERS)] - 1 || [$feed_inst isDoNotTouch]} {
        puts [format "clock: %s keeps a %.1f ps input edge behind %s" [$inst getName] \
          [get_property $pin slew_max] [[$feed_inst getMaster] getName]]
        break
      }
      replace_cell [get_cells [$feed_inst getName]] \
        [lindex [get_lib_cells [lindex $::env(CLOCK_BUFFERS) [expr {$at + 1}]]] 0]
      estimate_parasitics -placement
      lappend strengthened [$feed_inst getName]
    }
  }
}
puts "clock: [llength [lsort -unique $strengthened]] SRAM buffer feeds take a stronger driver, [llength $strengthened] steps"

# a clock with ten registers or fewer may be left without a tree, and
# sign-off wants a built tree on every clock
foreach clock [all_clocks] {
  foreach source [get_ports -quiet [get_full_name [lindex [get_property $clock sources] 0]]] {
    set net [$block findNet [get_full_name $source]]
    if {$net eq "NULL"} {
      continue
    }
    set direct 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        incr direct
      }
    }
    if {$direct} {
      insert_buffer -buffer_cell [lindex $::env(CLOCK_BUFFERS) 0] -net [get_nets [$net getName]] \
        -buffer_name [$net getName]_root -net_name [$net getName]_root
      puts "clock: [get_full_name $clock] drove $direct clock pins with no tree, now behind a buffer"
    }
  }
}
global_connect

# output registers a stage late
# hold at an output counts from the mean arrival, whose path shares only
# the root with an output register's, so the derates' spread over the
# rest of the tree must be made up. One more buffer between each leaf and
# its output registers makes it up, within the spread that port registers
# may have around the mean. A second buffer ahead of it (CLOCK_LATE_DELAY_BUFFER)
# adds about 8 ps at FF: flat timing takes the late arrival of a partition
# register as the reference for output hold, with little common path, and
# without it the output paths needed some 1,100 hold buffers (R75).
set late 0
if {[llength $::env(CLOCK_LATE_REGISTERS)]} {
  set leaves [dict create]
  foreach pattern $::env(CLOCK_LATE_REGISTERS) {
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]]} {
        continue
      }
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
      }
      dict lappend leaves [[$clock_pin getNet] getName] $clock_pin
    }
  }
  set index 0
  dict for {net_name clock_pins} $leaves {
    set xs 0.0
    set ys 0.0
    foreach iterm $clock_pins {
      lassign [pin_location $iterm] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
    set count [llength $clock_pins]
    set pins [lmap iterm $clock_pins {get_pins [[$iterm getInst] getName]/CLK}]
    set location [list [um [expr {$xs / $count}]] [um [expr {$ys / $count}]]]
    set buffer [insert_buffer -buffer_cell [lindex $::env(CLOCK_BUFFERS) 0] -load_pins $pins \
      -location $location -buffer_name late_clock_$index -net_name late_clock_$index]
    if {$::env(CLOCK_LATE_DELAY_BUFFER) ne ""} {
      insert_buffer -buffer_cell $::env(CLOCK_LATE_DELAY_BUFFER) -load_pins [get_pins [get_full_name $buffer]/A] \
        -location $location -buffer_name late_delay_$index -net_name late_delay_$index
    }
    incr index
    incr late $count
  }
  puts "clock: $late registers behind $index late leaf buffers, each behind [expr {$::env(CLOCK_LATE_DELAY_BUFFER) eq "" ? "no" : $::env(CLOCK_LATE_DELAY_BUFFER)}]"
}

# partitions' clock pins a little later
# the tree balances a partition by its view's latest sink, while the
# partition's flip-flops sit about 11 ps below it on average, and behind
# the gates the top's own registers came about 10 ps after the partitions'
# (R103), where release 1.4 had them 23 ps before. The partitions' early
# flip-flops then set the block's skew, and the paths from their outputs
# into the output registers met hold by 3 ps at FF. Each partition's clock
# pin takes the buffers of CLOCK_PARTITION_DELAY in front of it, beside the
# pin, which move the partitions' flip-flops later by about 20 ps at SS
set delayed 0
if {[llength $::env(CLOCK_PARTITION_DELAY)]} {
  set clock_pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach name $::env(CLOCK_PARTITION_PINS) {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend clock_pins $iterm
      }
    }
  }
  foreach iterm $clock_pins {
    lassign [pin_location $iterm] x y
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    foreach cell $::env(CLOCK_PARTITION_DELAY) {
      insert_buffer -buffer_cell $cell -load_pins $pin -location [list [um $x] [um $y]] \
        -buffer_name partition_clock_delay -net_name partition_clock_delay
      incr delayed
    }
  }
  puts "clock: [llength $clock_pins] partition clock pins behind $delayed delay buffers"
}

# partitions' clock pins level
# the tree reaches the six partitions' clock pins through branches of
# unequal depth: R147's top put partition 2's pin 16.4 ps ahead of the
# latest at SS, and partition 2's flip-flops then set the skew through the
# hierarchy (127.4 ps against 118.2 ps on R142, whose pins lay within 5.4 ps).
# A pin more than CLOCK_PARTITION_BALANCE ps ahead of the latest on the
# placement's estimate takes one more buffer of the last cell of
# CLOCK_PARTITION_DELAY beside it, about 15 ps at SS, until it is within
# that margin; a half buffer's delay keeps the rounding to whole buffers
# nearest.
set levelled 0
if {[llength $::env(CLOCK_PARTITION_DELAY)] && $::env(CLOCK_PARTITION_BALANCE) ne ""} {
  estimate_parasitics -placement
  set pin_times {}
  foreach iterm $clock_pins {
    lappend pin_times [rise_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
  }
  if {"" in $pin_times} {
    utl::error FLW 991 "no arrival at a partition's clock pin"
  }
  set latest [tcl::mathfunc::max {*}$pin_times]
  foreach iterm $clock_pins time $pin_times {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set start $time
    set added 0
    while {$latest - $time > $::env(CLOCK_PARTITION_BALANCE) && $added < 3} {
      lassign [pin_location $iterm] x y
      insert_buffer -buffer_cell [lindex $::env(CLOCK_PARTITION_DELAY) end] -load_pins [get_pins $name] \
        -location [list [um $x] [um $y]] -buffer_name partition_clock_level -net_name partition_clock_level
      incr levelled
      incr added
      estimate_parasitics -placement
      set time [rise_arrival [get_pins $name]]
    }
    puts [format "clock: %s at %.1f ps at SS, %.1f ps after levelling, the latest %.1f ps" $name $start $time $latest]
  }
}
puts "clock: $levelled buffers level the partitions' clock pins"

# ports
# sign-off wants a buffer or an inverter at every port that switches; a
# port that placement left on a gate or a register gets a buffer, kept from
# later buffer removal. A port on a side named in PORT_BUFFER_ROWS that
# only reaches a partition's pin gets one too, in that side's rows beside
# the port, since the partition's own buffer belongs to the partition's
# level.
proc port_side {bterm} {
  lassign [box_um [$bterm getBBox]] x1 y1 x2 y2
  lassign [box_um [[ord::get_db_block] getDieArea]] die_x1 die_y1 die_x2 die_y2
  if {$x1 <= $die_x1} {
    return west
  } elseif {$x2 >= $die_x2} {
    return east
  } elseif {$y2 >= $die_y2} {
    return north
  }
  return south
}

lassign [box_um [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2
set buffered 0
set beside 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set bare 0
  set partition_pin 0
  set own_buffer 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      set partition_pin 1
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      set own_buffer 1
    } else {
      set bare 1
    }
  }
  if {$bare} {
    set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets [$net getName]] \
      -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    incr buffered
  } elseif {$partition_pin && !$own_buffer && [port_side $bterm] in $::env(PORT_BUFFER_ROWS)} {
    lassign [box_um [$bterm getBBox]] x1 y1 x2 y2
    set x [expr {min(max(($x1 + $x2) / 2, $core_x1), $core_x2)}]
    set y [expr {min(max(($y1 + $y2) / 2, $core_y1), $core_y2)}]
    set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets [$net getName]] \
      -location [list $x $y] -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    incr buffered
    incr beside
  }
}
puts "clock: $buffered ports given a buffer, $beside of them beside a port that reaches only a partition"

# clock buffers off the row ends at macros
# a row that ends at a macro's halo meets no strap for its last few um, and
# a clock buffer there, which switches every cycle, sends its current along
# the thin rails alone: the partition's worst static drop (1.01% on VSS)
# lay under clock buffers at such row ends in the SRAM pair channels
set keep [dbu $::env(CLOCK_ROW_END_KEEP)]
set core [$block getCoreArea]
set moved 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $::env(CLOCK_BUFFERS) && $master ne $::env(CLOCK_LEAF_MACRO_BUFFER)} {
    continue
  }
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] != [$box yMin] || [$box xMin] < [$row_box xMin] || [$box xMax] > [$row_box xMax]} {
      continue
    }
    set x [$box xMin]
    if {[$row_box xMax] < [$core xMax] && [$row_box xMax] - [$box xMax] < $keep} {
      set x [expr {[$row_box xMax] - $keep - [$box dx]}]
    } elseif {[$row_box xMin] > [$core xMin] && [$box xMin] - [$row_box xMin] < $keep} {
      set x [expr {[$row_box xMin] + $keep}]
    }
    if {$x != [$box xMin] && $x >= [$row_box xMin] && $x + [$box dx] <= [$row_box xMax]} {
      $inst setLocation $x [$box yMin]
      incr moved
    }
    break
  }
}
puts "clock: $moved clock buffers moved off the row ends at macros"

# scan chains in the order of the tree
source $::env(FLOW_DIR)/scan_reorder.tcl

# port budgets follow the tree: the constraints give each port's delay
# against the mean arrival at the registers once the tree is marked built
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup is repaired here only where the tree left a miss: on a design that
# meets, the repair resizes and buffers for area and margin, which added
# about 8,000 buffers a partition and left less slack than it found. A
# narrow miss gets the repair that changes a few cells at a time, since
# the full repair took 6,764 buffers to mend 1.5 ps on one endpoint
set tree_slack [worst_slack -max]
if {$tree_slack < -$::env(CTS_NARROW_MISS)} {
  repair_timing_helper -setup
} elseif {$tree_slack < 0} {
  repair_timing_helper -setup -few_cells
}
repair_timing_helper -hold

# registers within reach of the spares
# a register whose output cannot reach its nearest spare group within the
# slew limit less SPARE_SIZE_MARGIN, by the metal-only change's model, takes
# the next drive of its kind while one is free, and is then kept from the
# later repairs, whose area recovery would give the drive back
source $::env(FLOW_DIR)/report_spares.tcl
set centres [spare_centres]
set target [expr {$::env(SPARE_SLEW_LIMIT) - $::env(SPARE_SIZE_MARGIN)}]
set sized {}
foreach inst [expr {[llength $centres] ? [spare_registers] : {}}] {
  while {[lindex [spare_reach_of $inst $centres] 3] > $target} {
    if {![regexp {^(.*x)([0-9]+)(_ASAP7_.*)$} [[$inst getMaster] getName] -> stem strength flavour]} {
      break
    }
    set stronger [lindex [get_lib_cells -quiet $stem[expr {$strength + 1}]$flavour] 0]
    if {$stronger eq "" || [get_property $stronger dont_use]} {
      break
    }
    replace_cell [get_cells [$inst getName]] $stronger
    lappend sized [$inst getName]
  }
}
set sized [lsort -unique $sized]

# a register that its load keeps beyond the limit less SPARE_BUFFER_MARGIN
# at its strongest drive drives a buffer beside it instead, which takes the
# load over, so that a new wire from its output starts from a light net at
# any drive
set target [expr {$::env(SPARE_SLEW_LIMIT) - $::env(SPARE_BUFFER_MARGIN)}]
set buffered {}
foreach inst [expr {[llength $centres] ? [spare_registers] : {}}] {
  if {[lindex [spare_reach_of $inst $centres] 3] <= $target} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set buffer [insert_buffer -buffer_cell $::env(SPARE_REACH_BUFFER) -net [get_nets [[$iterm getNet] getName]] \
      -location [list [um [$box xCenter]] [um [$box yCenter]]] -buffer_name reach_buffer -net_name reach_net]
    set_dont_touch $buffer
  }
  lappend buffered [$inst getName]
}


# registers kept at their cell
# the later repairs would give drive back or swap a register to a slower
# flavour where setup has slack, which took 298 registers of a partition
# past the limit again (R70), so a register whose reach needs its cell
# keeps the cell that this step leaves it. One that would reach its group
# within the limit less SPARE_SIZE_MARGIN even at SPARE_FREE_CELL, the
# weakest flip-flop that the repairs may choose, stays free for them
set weakest [lindex [get_lib_cells $::env(SPARE_FREE_CELL)] 0]
set target [expr {$::env(SPARE_SLEW_LIMIT) - $::env(SPARE_SIZE_MARGIN)}]
set kept {}
set free 0
foreach inst [expr {[llength $centres] ? [spare_registers] : {}}] {
  set master [[$inst getMaster] getName]
  set cell [get_cells [$inst getName]]
  if {![string match [regsub {x[0-9]+_.*$} $::env(SPARE_FREE_CELL) {x*}] $master]} {
    lappend kept [$inst getName]
    continue
  }
  replace_cell $cell $weakest
  set model [lindex [spare_reach_of $inst $centres] 3]
  replace_cell $cell [lindex [get_lib_cells $master] 0]
  if {$model <= $target} {
    incr free
  } else {
    lappend kept [$inst getName]
  }
}
if {[llength $kept]} {
  set_dont_touch [get_cells $kept]
}
puts "clock: [llength $sized] registers take a stronger drive and [llength $buffered] a buffer to reach their spare group, [llength $kept] keep their cell, $free reach it at any drive and stay free"
detailed_placement
estimate_parasitics -placement
