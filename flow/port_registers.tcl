source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/pins.tcl

# every port is registered next to its pin: the registers that a port
# drives, and those that drive a port, are kept in a band along its edge.
# Placement keeps other cells out of the band, so it is made just deep
# enough for its registers at the given density, with room to size them up.
set block [ord::get_db_block]
lassign [box_um [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2
lassign [die_box] die_x1 die_y1 die_x2 die_y2
set site_width [um [[site] getWidth]]

set members [dict create]
set spans [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] == 0} {
    continue
  }
  lassign [box_um [$bterm getBBox]] x1 y1 x2 y2
  if {$x1 <= $die_x1} {
    set side west
  } elseif {$x2 >= $die_x2} {
    set side east
  } else {
    continue
  }
  if {$side ni $::env(PORT_REGISTER_SIDES)} {
    continue
  }
  if {[dict exists $spans $side]} {
    lassign [dict get $spans $side] low high
    dict set spans $side [list [expr {min($low, $y1)}] [expr {max($high, $y2)}]]
  } else {
    dict set spans $side [list $y1 $y2]
  }
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    set nets [list $net]
    for {set step 0} {$step < 4 && [llength $nets]} {incr step} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {![$iterm isInputSignal]} {
            continue
          }
          if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            lappend next [[$inst findITerm Y] getNet]
          } elseif {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
            dict set members $side $inst 1
          }
        }
      }
      set nets $next
    }
  } else {
    lassign [net_source $net] kind inst
    if {$kind eq "register"} {
      dict set members $side $inst 1
    }
  }
}

# the band spans the side's pins, and is at least two of its widest
# registers deep, beside the taps at the row ends
dict for {side insts} $members {
  lassign [dict get $spans $side] low high
  set low [expr {max($core_y1, $low - 1.0)}]
  set high [expr {min($core_y2, $high + 1.0)}]
  set area 0.0
  set widest 0.0
  foreach inst [dict keys $insts] {
    set area [expr {$area + [master_area [$inst getMaster]]}]
    set widest [expr {max($widest, [um [[$inst getMaster] getWidth]])}]
  }
  set depth [expr {max(2 * $widest + 4 * $site_width, $area / $::env(PORT_REGISTER_DENSITY) / ($high - $low))}]
  set depth [snap_up $depth [expr {4 * $site_width}]]
  set region [odb::dbRegion_create $block "port_registers_$side"]
  $region setRegionType INCLUSIVE
  if {$side eq "west"} {
    odb::dbBox_create $region [dbu $core_x1] [dbu $low] [dbu [expr {$core_x1 + $depth}]] [dbu $high]
  } else {
    odb::dbBox_create $region [dbu [expr {$core_x2 - $depth}]] [dbu $low] [dbu $core_x2] [dbu $high]
  }
  set group [odb::dbGroup_create $region "port_registers_$side"]
  foreach inst [dict keys $insts] {
    $group addInst $inst
  }
  puts [format "port registers: %d on the %s edge, in a band of %.3f um" [dict size $insts] $side $depth]
}
