source $::env(FLOW_DIR)/util.tcl
source $::env(FLOW_DIR)/pins.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
lassign [box_um $core] core_x1 core_y1 core_x2 core_y2
set sram_height [um [[[lindex [macros] 0] getMaster] getHeight]]
set halo $::env(MACRO_ROWS_HALO_Y)
set sram_bottom [expr {$core_y2 - $sram_height}]
set band_top [expr {$sram_bottom - $halo}]
set links [llength [port_bits lnk_valid]]
set data [port_bits lnk_data]
set words [port_bits rd_data]
set flags [port_bits rd_flag]
set raw_bits [expr {[llength $data] / $links}]
set word_bits [expr {[llength $words] / $links}]

# west: link inputs, one group a link, below the SRAM row
set west {}
for {set link 0} {$link < $links} {incr link} {
  lappend west [lindex [port_bits lnk_valid] $link]
  lappend west {*}[lreverse [lrange $data [expr {$link * $raw_bits}] [expr {($link + 1) * $raw_bits - 1}]]]
}
place_edge $west west {M4 M6} $band_top $core_y1

# east over the SRAM row: only M6 passes, so it takes the read data of
# the eastern links
proc link_outputs {first last} {
  upvar words words flags flags word_bits word_bits
  set names {}
  for {set link $first} {$link >= $last} {incr link -1} {
    lappend names [lindex $flags $link]
    lappend names {*}[lreverse [lrange $words [expr {$link * $word_bits}] [expr {($link + 1) * $word_bits - 1}]]]
  }
  return $names
}
place_edge [link_outputs [expr {$links - 1}] [expr {$links / 2}]] east {M6} $core_y2 $sram_bottom

# east below the SRAM row: the other read data, status and the inputs
# from the top, with the clocks at the middle
set east [link_outputs [expr {$links / 2 - 1}] 0]
foreach base {err_code err_crc err_bunch sts_lock rel_read rel_clear rel_addr msk_link
              bx_cycle bx_bunch bx_seq bx_clear core_reset ring_reset core_busy} {
  lappend east {*}[port_bits $base]
}
set middle [expr {($band_top + $core_y1) / 2.0}]
set half [expr {[llength $east] / 2}]
place_edge [lrange $east 0 [expr {$half - 1}]] east {M4 M6} $band_top [expr {$middle + 0.5}]
place_edge [lrange $east $half end] east {M4 M6} [expr {$middle - 0.5}] $core_y1
place_pin -pin_name core_clk -layer M6 -location [list $core_x2 [expr {$middle + 0.192}]] -force_to_die_boundary
place_pin -pin_name ring_clk -layer M6 -location [list $core_x2 [expr {$middle - 0.192}]] -force_to_die_boundary

# north and south: ring and scan at the east end, near the top's strip,
# each output straight below its input so that stacked copies join across
# the channel; the top's north and south margins hold no cells to buffer
# longer wires
set north [concat [port_bits ring_in_data] [port_bits ring_in_frame] [port_bits scan_in] [port_bits scan_en]]
set south [concat [port_bits ring_out_data] [port_bits ring_out_frame] [port_bits scan_out] {{}}]
set east_end [expr {$core_x2 - $halo}]
set east_start [expr {$east_end - 0.96 * [llength $north]}]
place_edge $north north {M5} $east_start $east_end
place_edge $south south {M5} $east_start $east_end

if {[pins_unplaced]} {
  utl::error FLW 931 "pins left unplaced"
}
