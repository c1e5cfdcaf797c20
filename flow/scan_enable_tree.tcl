source $::env(FLOW_DIR)/util.tcl

# the scan enable pins join after global placement, so the tree is built
# here, level by level over clusters of loads by location; its buffers
# are kept from later buffer removal
set block [ord::get_db_block]
set net [$block findNet $::env(SCAN_EN_PORT)]

proc enable_clusters {loads fanout} {
  if {[llength $loads] <= $fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide >= $tall ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [enable_clusters [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
                 [enable_clusters [lrange $sorted $half end] $fanout]]
}

set buffers {}
set level 0
while 1 {
  set index [expr {min($level, [llength $::env(SCAN_ENABLE_FANOUT)] - 1)}]
  set fanout [lindex $::env(SCAN_ENABLE_FANOUT) $index]
  set master [[ord::get_db] findMaster [lindex $::env(SCAN_ENABLE_BUFFERS) $index]]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      set box [$inst getBBox]
      lappend loads [list $iterm [$box xCenter] [$box yCenter]]
    }
  }
  if {[llength $loads] <= $fanout} {
    break
  }
  set count 0
  foreach cluster [enable_clusters $loads $fanout] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $cluster {lindex $load 1}]] / [llength $cluster]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $cluster {lindex $load 2}]] / [llength $cluster]}]
    set name "scan_en_tree_${level}_$count"
    set buffer [odb::dbInst_create $block $master $name]
    # the net takes a name of its own: a SPEF reader takes a node of a net
    # named as an instance for a pin of that instance
    set branch [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    foreach load $cluster {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $branch
    }
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    incr count
  }
  puts "scan: enable tree level $level has $count buffers"
  incr level
}
foreach buffer $buffers {
  $buffer setDoNotTouch 1
}
global_connect
