Top bring-up: counter readout, reset distribution and scan ports
================================================================

Run R05 placed the first top netlist (50,528 cells, 16,157 registers) around
six copies of the placed partition's abstract and slow and fast views. The
outline came out at 273.984 x 505.728 um with a 36.2 um strip, and the
channels held no cells. Three classes failed::

  report: worst register_to_register = -417.0 ps u_top_regs.count_kind[1]$_DFFE_PP_/QN -> u_error_acct.block_total_q[45]$_DFF_P_/D
  report: worst into_macro = -111.0 ps u_reset_ctrl.group_core_reset$_DFF_P_/QN -> g_group[5].u_group/core_reset
  report: worst scan_enable = -1427.5 ps scan_en -> g_group[5].u_group/scan_en
  report: worst scan_output = -848.3 ps g_group[5].u_group/scan_out[0] -> scan_out[0]

The counter readout select ran from the top register file through 36 stages
to a mux over lanes spread along the 500 um strip, as the floorplan places
each block of error lanes beside its partition. The error lanes then got
their own reset, orbit and aligned registers (R06: -191.5 ps), and the
readout select was registered beside each block of eight lanes, after which
the class met.

The reset into the southmost partition missed because the partition's core
reset register had drifted 128 um from its pin toward its fan-out, which
gave the partition view a 182.4 ps setup at that port against the budget's
assumption of a register at the pin. Port registers are now held in bands at
their pins (see "Partition: port register bands and placement repair").

The scan enable and the chain ends cross the whole die, and the partition
views carry the partition's own enable tree, so neither can meet the
functional period. The top's layout constraints now time them for hold only;
sign-off's shift mode times them at 10 ns.

==================== ============ ============
figure               R05          R06
==================== ============ ============
register paths       -417.0 ps    -191.5 ps
into partitions      -111.0 ps    -57.3 ps
placed cells         78,893       78,365
strip density        63.3%        64.1%
==================== ============ ============

R06 ran on the netlist with per-lane error controls. Congestion was not
examined in these runs.
