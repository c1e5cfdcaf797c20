source $::env(FLOW_DIR)/util.tcl

# the scan enable pins join after global placement, so the tree is built
# here, level by level over clusters of loads by location. The enable is
# constant in both sign-off modes, so the tree has only the 60 ps data
# transition to meet, and a cycle of the functional clock in the layout's
# constraints. Its buffers are kept from later buffer removal, and the
# leaves' nets from repair, so the leaves stay as sized here; the few
# longer nets above them are left to the slew repair.
set block [ord::get_db_block]
set net [$block findNet $::env(SCAN_EN_PORT)]

# split loads into the fewest clusters of at most fanout loads, of equal
# size, by cutting across the longer side in proportion to the counts; a
# cluster wider and taller than span together is cut once more
proc enable_clusters {loads count span} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= 1} {
    if {$wide + $tall <= $span || [llength $loads] < 2} {
      return [list $loads]
    }
    set count 2
  }
  set sorted [lsort -real -index [expr {$wide >= $tall ? 1 : 2}] $loads]
  set first_count [expr {$count / 2}]
  set first [expr {[llength $sorted] * $first_count / $count}]
  return [concat [enable_clusters [lrange $sorted 0 [expr {$first - 1}]] $first_count $span] \
                 [enable_clusters [lrange $sorted $first end] [expr {$count - $first_count}] $span]]
}

proc enable_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
      }
      lappend loads [list $iterm $x $y]
    }
  }
  return $loads
}

proc enable_buffer {block master name loads x y} {
  set buffer [odb::dbInst_create $block $master $name]
  # the net takes a name of its own: a SPEF reader takes a node of a net
  # named as an instance for a pin of that instance
  set branch [odb::dbNet_create $block ${name}_net]
  foreach load $loads {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm Y] connect $branch
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set buffers {}
set level 0
while 1 {
  set index [expr {min($level, [llength $::env(SCAN_ENABLE_FANOUT)] - 1)}]
  set fanout [lindex $::env(SCAN_ENABLE_FANOUT) $index]
  set master [[ord::get_db] findMaster [lindex $::env(SCAN_ENABLE_BUFFERS) $index]]
  set loads [enable_loads $net]
  if {[llength $loads] <= $fanout} {
    break
  }
  set count 0
  set span [expr {$level == 0 ? [dbu $::env(SCAN_ENABLE_LEAF_SPAN)] : 1e12}]
  foreach cluster [enable_clusters $loads [expr {([llength $loads] + $fanout - 1) / $fanout}] $span] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $cluster {lindex $load 1}]] / [llength $cluster]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $cluster {lindex $load 2}]] / [llength $cluster]}]
    set buffer [enable_buffer $block $master "scan_en_tree_${level}_$count" $cluster $x $y]
    [$buffer findITerm A] connect $net
    lappend buffers $buffer
    incr count
  }
  puts "scan: enable tree level $level has $count buffers of [$master getName], at most $fanout loads each"
  incr level
}

# root beside the port, so that the port's own driver sees one short net
set master [[ord::get_db] findMaster $::env(SCAN_ENABLE_ROOT)]
set bterm [lindex [$net getBTerms] 0]
lassign [box_um [$bterm getBBox]] x1 y1 x2 y2
lassign [box_um [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2
set x [dbu [expr {min(max(($x1 + $x2) / 2, $core_x1), $core_x2)}]]
set y [dbu [expr {min(max(($y1 + $y2) / 2, $core_y1), $core_y2)}]]
set root [enable_buffer $block $master scan_en_tree_root [enable_loads $net] $x $y]
[$root findITerm A] connect $net
lappend buffers $root
puts "scan: enable tree root [$master getName] beside [$bterm getName], [llength $buffers] buffers in all"

foreach buffer $buffers {
  $buffer setDoNotTouch 1
  if {[string match scan_en_tree_0_* [$buffer getName]]} {
    [[$buffer findITerm Y] getNet] setDoNotTouch 1
  }
}
global_connect
