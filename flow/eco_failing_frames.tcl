source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/util.tcl
load_design 6_0_base.odb 6_0_base.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_base.spef
}
source $::env(PLATFORM_DIR)/fastroute.tcl

set block [ord::get_db_block]

# cells and nets
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc inputs {inst} {
  return [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
}

proc output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc sequential {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]}]
}

proc kind_of {inst} {
  regexp {^([A-Z]+[0-9]*?)x[0-9p]} [[$inst getMaster] getName] -> kind
  return $kind
}

# the drive of a cell, from the x in its name (xp33 counts as a third)
proc drive {inst} {
  if {![regexp {x([0-9]*)(p([0-9]+))?[a-z]*_} [[$inst getMaster] getName] -> whole - part]} {
    return 1.0
  }
  return [expr {($whole eq "" ? 0.0 : double($whole)) + ($part eq "" ? 0.0 : double("0.$part"))}]
}

# a signal may be read from its own net or from any net that buffers copy
# it to. The copy is taken whose driver's slew, as the base has it, grows
# least when a wire to the point is added (about 2.3 ps a um and 7 ps a pin
# for an x1 cell, less for a stronger one).
proc added_slew {iterm point} {
  set inst [$iterm getInst]
  set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
  return [expr {$slew + (2.3 * [um [distance $inst $point]] + 7.0) / [drive $inst]}]
}

proc tap {net point} {
  set best $net
  set best_slew [added_slew [driver $net] $point]
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach copy $front {
      foreach iterm [$copy getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [kind_of $inst] ne "BUF" || [[output $inst] getNet] eq "NULL"} {
          continue
        }
        set out [[output $inst] getNet]
        lappend next $out
        set slew [added_slew [output $inst] $point]
        if {$slew < $best_slew} {
          set best $out
          set best_slew $slew
        }
      }
    }
    set front $next
  }
  return $best
}

proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + [$box xCenter]}]
    set y [expr {$y + [$box yCenter]}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc distance {inst point} {
  lassign [centre [list $inst]] x y
  lassign $point px py
  return [expr {hypot($x - $px, $y - $py)}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# registers by their RTL name
set registers [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] ne "NULL" && [regexp {^([^$]+)\$} [plain [$inst getName]] -> register]} {
    dict set registers $register $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    utl::error FLW 850 "no register $name"
  }
  set inst [dict get $::registers $name]
  set master [$inst getMaster]
  if {[$master findMTerm QN] eq "NULL" || [$master findMTerm Q] ne "NULL" || [$master findMTerm D] eq "NULL"} {
    utl::error FLW 851 "$name is a [$master getName], not a flip-flop with D and QN alone"
  }
  return $inst
}

proc qn {inst} {
  return [[$inst findITerm QN] getNet]
}

set lanes {}
foreach name [lsort -dictionary [dict keys $registers]] {
  if {[regexp {^(.*)u_buffer\.frame_stored$} $name -> lane]} {
    lappend lanes $lane
  }
}
if {![llength $lanes]} {
  utl::error FLW 852 "no u_buffer.frame_stored register"
}

# push_complete in the netlist
# the change makes push_set = push_complete && !frame_failed in each lane's
# elastic buffer, where push_set alone was, and push_set is read by the next
# state of entry_set[i] alone, push_complete by entry_set[i] and frame_stored.
# Synthesis leaves push_complete, or its complement, as a net without its
# name: the net nearest those registers that every one of them reads and
# that reaches no other register, port or macro.
proc fan_in {net depth} {
  set nets [dict create]
  set front [list $net]
  for {set level 0} {$level < $depth && [llength $front]} {incr level} {
    set next {}
    foreach item $front {
      if {[dict exists $nets [$item getName]]} {
        continue
      }
      dict set nets [$item getName] $level
      set out [driver $item]
      if {$out eq "" || [sequential [$out getInst]]} {
        continue
      }
      foreach iterm [inputs [$out getInst]] {
        lappend next [$iterm getNet]
      }
    }
    set front $next
  }
  return $nets
}

proc fan_out {net} {
  set reached {}
  set seen [dict create]
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach item $front {
      if {[dict exists $seen [$item getName]]} {
        continue
      }
      dict set seen [$item getName] 1
      if {[llength [$item getBTerms]]} {
        lappend reached port
      }
      foreach iterm [$item getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[sequential $inst]} {
          lappend reached "[$inst getName]/[[$iterm getMTerm] getName]"
        } elseif {[output $inst] ne "" && [[output $inst] getNet] ne "NULL"} {
          lappend next [[output $inst] getNet]
        }
      }
    }
    set front $next
  }
  return [lsort -unique $reached]
}

# the value a net must take while frame_failed is 1 so that a register's
# next state is 0, found along a path of plain gates from its D pin; empty
# where the path holds another cell
proc forced {register target} {
  set net [[$register findITerm D] getNet]
  set value 0
  while {[$net getName] ne [$target getName]} {
    set out [driver $net]
    if {$out eq ""} {
      return ""
    }
    set cell [$out getInst]
    set kind [kind_of $cell]
    set reaching [lmap iterm [inputs $cell] {
      expr {[dict exists [fan_in [$iterm getNet] 8] [$target getName]] ? [$iterm getNet] : [continue]}}]
    if {[llength $reaching] != 1} {
      return ""
    }
    set next [lindex $reaching 0]
    switch -regexp -matchvar match $kind {
      {^BUF$} {}
      {^INV$} {set value [expr {!$value}]}
      {^(N?)(AND|OR)[2-5]$} {
        lassign $match - inverted family
        set controlling [expr {$family eq "OR"}]
        # a value other than the output's controlled one cannot be forced
        if {($inverted eq "N") == ($value == $controlling)} {
          return ""
        }
        set value $controlling
      }
      default {return ""}
    }
    set net $next
  }
  return $value
}

set points [dict create]
foreach lane $lanes {
  set stored [register ${lane}u_buffer.frame_stored]
  set entries {}
  for {set i 0} {[dict exists $registers ${lane}u_buffer.entry_set\[$i\]]} {incr i} {
    lappend entries [register ${lane}u_buffer.entry_set\[$i\]]
  }
  if {![llength $entries]} {
    utl::error FLW 853 "no ${lane}u_buffer.entry_set register"
  }
  set readers [concat $entries [list $stored]]
  set ends [lsort [lmap inst $readers {expr {"[$inst getName]/D"}}]]
  set cones [lmap inst $readers {fan_in [[$inst findITerm D] getNet] 8}]

  set candidates {}
  dict for {name level} [lindex $cones 0] {
    set depth $level
    foreach cone [lrange $cones 1 end] {
      if {![dict exists $cone $name]} {
        set depth ""
        break
      }
      set depth [expr {max($depth, [dict get $cone $name])}]
    }
    set net [$block findNet $name]
    if {$depth ne "" && [driver $net] ne "" && ![sequential [[driver $net] getInst]]} {
      lappend candidates [list $depth $net]
    }
  }
  set found ""
  foreach candidate [lsort -integer -index 0 $candidates] {
    set net [lindex $candidate 1]
    if {[fan_out $net] eq $ends} {
      set found $net
      break
    }
  }
  if {$found eq ""} {
    utl::error FLW 854 "no net of ${lane}u_buffer that reaches only [join [lmap inst $readers {plain [$inst getName]}]]"
  }

  # frame_stored is push && push_complete, so the value that forces it to 0
  # is push_complete's 0: the net's own polarity
  set value [forced $stored $found]
  if {$value eq ""} {
    utl::error FLW 855 "no plain path from [plain [$stored getName]] to [plain [$found getName]]"
  }

  # the gate takes the loads that lead to entry_set alone
  set entry_ends [lsort [lmap inst $entries {expr {"[$inst getName]/D"}}]]
  set pins {}
  foreach iterm [$found getITerms] {
    if {[$iterm isInputSignal] && [output [$iterm getInst]] ne ""} {
      set reached [fan_out [[output [$iterm getInst]] getNet]]
      if {[llength $reached] && [lsort -unique [concat $reached $entry_ends]] eq $entry_ends} {
        lappend pins $iterm
      }
    }
  }
  set covered {}
  foreach iterm $pins {
    lappend covered {*}[fan_out [[output [$iterm getInst]] getNet]]
  }
  if {[lsort -unique $covered] ne $entry_ends} {
    utl::error FLW 859 "the loads of [plain [$found getName]] that lead to entry_set alone do not reach every entry_set of $lane"
  }
  dict set points $lane [dict create net $found value $value pins $pins registers $entries]
}

# the registers gated here must be those whose next state the changed RTL
# changes, as the comparison of the two synthesized netlists lists them
if {![info exists ::env(ECO_REGISTERS)] || ![file exists $::env(ECO_REGISTERS)]} {
  utl::error FLW 862 "no list of the registers that the change changes (ECO_REGISTERS)"
}
set stream [open $::env(ECO_REGISTERS)]
set listed [lsort [split [string trim [read $stream]] \n]]
close $stream
set gated [lsort [concat {*}[lmap lane $lanes {lmap inst [dict get $points $lane registers] {
  regsub {\$.*$} [plain [$inst getName]] {}}}]]]
if {$listed ne $gated} {
  utl::error FLW 863 "the synthesized netlists change [llength $listed] registers, and the script would gate [llength $gated]: [join [lrange [concat [lmap name $listed {expr {$name in $gated ? [continue] : $name}}] [lmap name $gated {expr {$name in $listed ? [continue] : $name}}]] 0 3]]"
}

# free spares
# a spare is free while every input sits on a tie net and its output drives nothing
proc tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_[0-9]+_[0-9]+$} [$inst getName]]} {
    continue
  }
  set open 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![tie_net [$iterm getNet]]} {
      set open 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      set open 0
    }
  }
  if {$open} {
    lappend free $inst
  }
}
set spares_before [dict create]
foreach inst $free {
  dict incr spares_before [[$inst getMaster] getName]
}

# the nearest free spare of one of some kinds to a point
set used {}
proc take {kinds role point} {
  set best ""
  foreach inst $::free {
    if {[kind_of $inst] in $kinds && ($best eq "" || [distance $inst $point] < [distance $best $point])} {
      set best $inst
    }
  }
  if {$best eq ""} {
    utl::error FLW 856 "no free [join $kinds " or "] spare left for $role"
  }
  set ::free [lsearch -all -inline -not -exact $::free $best]
  lassign $point x y
  lappend ::used [list $role [$best getName] [[$best getMaster] getName] [format %.2f [um $x]] \
    [format %.2f [um $y]] [format %.2f [um [distance $best $point]]]]
  return $best
}

# rewiring
# spares and their tie nets are dont_touch, so the flag is lifted for the
# edit and put back after it
set touched [dict create]
proc wire {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    set keep_net [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $keep_net
  }
  $iterm connect $net
  $inst setDoNotTouch $keep
  dict set ::touched [$net getName] $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    utl::error FLW 857 "net $name exists already"
  }
  return $net
}

# a spare cell of one of some kinds, with its inputs in pin order as its
# kind gives them; an inverter may also be a NAND2 or NOR2 with both inputs
# on its one signal
proc make {choices role point} {
  set cell [take [dict keys $choices] $role $point]
  set inputs [dict get $choices [kind_of $cell]]
  set pins [lsort [lmap iterm [$cell getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getMTerm] getName] : [continue]}}]]
  foreach pin $pins input $inputs {
    wire $cell $pin $input
  }
  set net [new_net $role]
  wire $cell [[[output $cell] getMTerm] getName] $net
  return $net
}

proc inverter {x role point} {
  return [make [dict create INV [list $x] NAND2 [list $x $x] NOR2 [list $x $x]] $role $point]
}

# a wire may run for some 20 um a unit of drive of the cell at its end, less
# 4 um for each pin on it (an x1 cell moves about 5 fF within the 60 ps
# slew limit); a longer one is cut by the free BUFx2 that leaves the shorter
# of the two wires, each against its drive, where that gains and the detour
# stays under 10 um
set reach_per_drive [dbu 20]
set reach_per_pin [dbu 4]
set detour [dbu 10]

proc stretch {inst point {pins 1}} {
  return [expr {([distance $inst $point] + $::reach_per_pin * $pins) / ($::reach_per_drive * [drive $inst])}]
}

proc carry {net point role {pins 1}} {
  set source [[driver $net] getInst]
  set best ""
  set best_stretch [stretch $source $point $pins]
  if {$best_stretch <= 1} {
    return $net
  }
  set direct [distance $source $point]
  foreach inst $::free {
    if {[kind_of $inst] eq "BUF" && [distance $source [centre [list $inst]]] + [distance $inst $point] < $direct + $::detour} {
      set cost [expr {max([stretch $source [centre [list $inst]]], [stretch $inst $point $pins])}]
      if {$cost < $best_stretch} {
        set best $inst
        set best_stretch $cost
      }
    }
  }
  if {$best eq ""} {
    return $net
  }
  set copy [make [dict create BUF [list $net]] "${role}_[llength $::used]" [centre [list $best]]]
  return [carry $copy $point $role $pins]
}

# the free spare of a kind that leaves the least of the slews, as the base
# has them plus the new wire, of the nets that it reads (within 55 ps) and
# of the wire that it drives to a point, each against its limit
proc nearest_for {kind nets sink} {
  set best ""
  foreach inst $::free {
    if {[kind_of $inst] ne $kind} {
      continue
    }
    set point [centre [list $inst]]
    set cost [stretch $inst $sink]
    foreach net $nets {
      set cost [expr {max($cost, [added_slew [driver [tap $net $point]] $point] / 55.0)}]
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  return $best
}

# a signal at a point, from its best copy, carried there
proc read_at {net point role} {
  return [carry [tap $net $point] $point $role]
}

# the gate on a net x: where x must be 1 while frame_failed is,
# x | !good = NAND2(!x, good) or OAI21(!x, !x, good); where it must be 0,
# x & good = OA21(good, good, x)
proc gate {x value role point good} {
  if {$value} {
    set cell [take {NAND2 OAI21} $role $point]
    set x_n [inverter $x ${role}_n [centre [list $cell]]]
    set net [new_net $role]
    if {[kind_of $cell] eq "NAND2"} {
      wire $cell A $x_n
      wire $cell B $good
    } else {
      wire $cell A1 $x_n
      wire $cell A2 $x_n
      wire $cell B $good
    }
    wire $cell Y $net
    return $net
  }
  return [make [dict create OA21 [list $good $good $x]] $role $point]
}

global_route -start_incremental

# push_set
# the loads of push_complete toward entry_set take push_complete gated by
# good = !(err_crc | err_bunch), which an OA21 with both OR inputs on
# err_crc makes for its double drive, where the longer wire from the two
# registers, against their drive, is the shortest
set changed {}
foreach lane $lanes {
  set point [dict get $points $lane]
  set p [dict get $point net]
  set value [dict get $point value]
  set pins [dict get $point pins]
  set here [centre [lmap iterm $pins {$iterm getInst}]]

  # the gate first, near the pins it feeds, with good still to come
  set good_here [new_net ${lane}frame_good_here]
  set gated [gate $p $value ${lane}u_buffer.push_set $here $good_here]
  set gated [carry $gated $here ${lane}u_buffer.push_set_copy [llength $pins]]
  foreach iterm $pins {
    wire [$iterm getInst] [[$iterm getMTerm] getName] $gated
  }
  dict set goods $lane [list $good_here $here]
  lappend changed [list $lane [plain [$p getName]] $value [join [lmap iterm $pins {plain [$iterm getName]}] " "] \
    [join [lmap inst [dict get $point registers] {plain [$inst getName]}] " "]]
}

foreach lane $lanes {
  lassign [dict get $goods $lane] good_here here
  set err_crc [register ${lane}u_check.err_crc]
  set err_bunch [register ${lane}u_check.err_bunch]
  set best [nearest_for OA21 [list [qn $err_crc] [qn $err_bunch]] $here]
  if {$best eq ""} {
    utl::error FLW 856 "no free OA21 spare left for ${lane}frame_good"
  }
  set cell [take OA21 ${lane}frame_good [centre [list $best]]]
  set at [centre [list $cell]]
  set crc_n [read_at [qn $err_crc] $at ${lane}u_check.err_crc_copy]
  set bunch_n [read_at [qn $err_bunch] $at ${lane}u_check.err_bunch_copy]
  set good [new_net ${lane}frame_good]
  wire $cell A1 $crc_n
  wire $cell A2 $crc_n
  wire $cell B $bunch_n
  wire $cell [[[output $cell] getMTerm] getName] $good
  set good [carry $good $here ${lane}frame_good_copy]

  # the gate's good input moves onto the carried net
  foreach iterm [$good_here getITerms] {
    wire [$iterm getInst] [[$iterm getMTerm] getName] $good
  }
  dict unset touched [$good_here getName]
  odb::dbNet_destroy $good_here
}

# the touched nets lose their wires and are routed anew, within their
# guides where the global router keeps them
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args
if {![design_is_routed]} {
  utl::error FLW 858 "the change left unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.rpt

# records: spares taken, the gated nets and the touched nets
set stream [open $::env(REPORTS_DIR)/6_eco_spares.tsv w]
puts $stream "role\tspare\tcell\tnear_x_um\tnear_y_um\tdistance_um"
foreach row $used {
  puts $stream [join $row \t]
}
close $stream

set stream [open $::env(REPORTS_DIR)/6_eco_push_set.tsv w]
puts $stream "lane\tpush_complete_net\tforced_to\tgated_pins\tregisters"
foreach row $changed {
  puts $stream [join $row \t]
}
close $stream

set stream [open $::env(REPORTS_DIR)/6_eco_nets.txt w]
foreach name [lsort -dictionary [dict keys $touched]] {
  puts $stream [plain $name]
}
close $stream

set spares_left [dict create]
foreach inst $free {
  dict incr spares_left [[$inst getMaster] getName]
}
set stream [open $::env(REPORTS_DIR)/6_eco_spare_count.tsv w]
puts $stream "cell\tbefore\tused\tleft"
dict for {master count} $spares_before {
  set left [expr {[dict exists $spares_left $master] ? [dict get $spares_left $master] : 0}]
  puts $stream "$master\t$count\t[expr {$count - $left}]\t$left"
}
close $stream
puts "eco: push_set made in [llength $changed] lanes, [llength $used] spares used, [dict size $touched] nets routed anew"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
