source $::env(FLOW_DIR)/util.tcl
source $::env(FLOW_DIR)/pins.tcl
source $::env(LEVEL_DIR)/macros.tcl

set block [ord::get_db_block]
lassign [die_box] die_x1 die_y1 die_x2 die_y2
set partitions [macros]

# west: each link input straight across from its partition pin, on the
# same layer
set placed 0
foreach base {lnk_data lnk_valid} {
  foreach name [port_bits $base] {
    set net [[$block findBTerm $name] getNet]
    set target ""
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set target $iterm
      }
    }
    if {$target eq ""} {
      utl::error FLW 972 "$name reaches no partition"
    }
    lassign [[$target getInst] getLocation] origin_x origin_y
    set mpin [lindex [[$target getMTerm] getMPins] 0]
    set box [lindex [$mpin getGeometry] 0]
    set layer [[$box getTechLayer] getName]
    set y [um [expr {$origin_y + ([$box yMin] + [$box yMax]) / 2}]]
    place_pin -pin_name $name -layer $layer -location [list $die_x1 $y] -force_to_die_boundary
    incr placed
  }
}
puts "pins: $placed link inputs across from the partitions"

# east: the outputs of each partition's links beside it
set links [llength [port_bits out_flag]]
set per_group [expr {$links / [llength $partitions]}]
set words [port_bits out_data]
set word_bits [expr {[llength $words] / $links}]
set flags [port_bits out_flag]
set group 0
foreach partition $partitions {
  lassign [box_um [$partition getBBox]] x1 y1 x2 y2
  set names {}
  for {set k 0} {$k < $per_group} {incr k} {
    set link [expr {$group * $per_group + $k}]
    lappend names [lindex $flags $link]
    lappend names {*}[lreverse [lrange $words [expr {$link * $word_bits}] [expr {($link + 1) * $word_bits - 1}]]]
  }
  place_edge $names east {M4 M6} $y2 $y1
  incr group
}

# east, at mid-height in the middle channel: the clocks, with the bunch
# tag and the valid beside them
set middle [expr {($die_y1 + $die_y2) / 2.0}]
place_pin -pin_name core_clk -layer M6 -location [list $die_x2 [expr {$middle + 0.192}]] -force_to_die_boundary
place_pin -pin_name ring_clk -layer M6 -location [list $die_x2 [expr {$middle - 0.192}]] -force_to_die_boundary
set tag [concat [port_bits out_bunch] [port_bits out_valid]]
set half [expr {[llength $tag] / 2}]
place_edge [lrange $tag 0 [expr {$half - 1}]] east {M4 M6} [expr {$middle + 3.5}] [expr {$middle + 0.6}]
place_edge [lrange $tag $half end] east {M4 M6} [expr {$middle - 0.6}] [expr {$middle - 3.5}]

# north, over the strip: timing, resets, ring and scan
set strip_x1 [lindex [box_um [[lindex $partitions 0] getBBox]] 2]
set north {}
foreach base {orb_reset core_rst_n ring_rst_n ring_in_data ring_in_frame ring_out_data
              ring_out_frame scan_en scan_in scan_out} {
  lappend north {*}[port_bits $base]
}
place_edge $north north {M5} [expr {$strip_x1 + 2}] [expr {$die_x2 - 1}]

if {[pins_unplaced]} {
  utl::error FLW 931 "pins left unplaced"
}
