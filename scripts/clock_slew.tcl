# openroad reads no script arguments, so the inputs come in CLOCK_SLEW_* variables

proc fail {message} {
  puts "clock_slew: FAIL: $message"
  exit 1
}

foreach name {CLOCK_SLEW_LABEL CLOCK_SLEW_LEFS CLOCK_SLEW_LIBS CLOCK_SLEW_DEF CLOCK_SLEW_SDC
              CLOCK_SLEW_SPEF CLOCK_SLEW_LIMIT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set label $::env(CLOCK_SLEW_LABEL)
set limit $::env(CLOCK_SLEW_LIMIT)
if {![string is double -strict $limit] || $limit <= 0} {
  fail "limit '$limit' is no time"
}
foreach path [concat $::env(CLOCK_SLEW_LEFS) $::env(CLOCK_SLEW_LIBS) $::env(CLOCK_SLEW_DEF) \
                $::env(CLOCK_SLEW_SDC) $::env(CLOCK_SLEW_SPEF)] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# layout, one corner, one mode, extracted wires
if {[catch {
  foreach lef $::env(CLOCK_SLEW_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(CLOCK_SLEW_LIBS) {
    read_liberty $lib
  }
  read_def $::env(CLOCK_SLEW_DEF)
  set ::clock_tree_built 1
  read_sdc $::env(CLOCK_SLEW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(CLOCK_SLEW_SPEF)
} message]} {
  fail $message
}
if {[llength [all_clocks]] == 0} {
  fail "the SDC defines no clock"
}

# the tree's pins, from each clock's source through every cell whose
# output carries the clock (buffers, inverters, gates, muxes) to the
# clock pins of registers and macros
set tree [dict create]
set drivers {}
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
      if {[llength $net] == 0 || $name ni [lmap port [get_ports -quiet -of_objects $net] {get_full_name $port}]} {
        fail "$label: cannot find the net of the clock port $name"
      }
    } else {
      set net [get_nets -of_objects $source]
    }
    lappend queue $net
  }
}
set seen [dict create]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set name [get_full_name $net]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  foreach pin [get_pins -quiet -of_objects $net] {
    dict set tree [get_full_name $pin] $pin
    if {[get_property $pin direction] eq "output"} {
      lappend drivers [get_full_name $pin]
      continue
    }
    foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        dict set tree [get_full_name $output] $output
        lappend queue [get_nets -of_objects $output]
      }
    }
  }
}
if {[dict size $tree] == 0} {
  fail "$label: no pins on the clock trees"
}

# every net of the trees carries extracted wires
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare 0
foreach line [split $annotation "\n"] {
  set word [lindex [string trim $line] 0]
  if {$word ne "" && [lsearch -exact $drivers $word] >= 0} {
    puts "clock_slew: $label: no parasitics on the net of $word"
    incr bare
  }
}
if {$bare} {
  fail "$label: $bare clock nets without parasitics"
}

# slew at each pin against the limit
set over {}
set worst 0.0
set worst_pin ""
dict for {name pin} $tree {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    fail "$label: no slew at $name"
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$slew > $limit} {
    lappend over [list $slew $name]
  }
}
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
  puts [format "clock_slew: %s: %.1f ps at %s" $label {*}$entry]
}
set verdict [expr {[llength $over] ? "FAIL" : "PASS"}]
puts [format "clock_slew: %s: %d pins, worst %.1f ps at %s, %d over the %.0f ps limit: %s" \
  $label [dict size $tree] $worst $worst_pin [llength $over] $limit $verdict]
exit [expr {[llength $over] ? 1 : 0}]
