Partition: scan enable tree, scan pins and the layout constraints
=================================================================

Runs R02 to R04 placed the partition with the chains stitched after global
placement. The register paths met, and the scan ports became the worst
ends.

In R02 the clustered enable tree had 512, 64 and 8 buffers, but slew repair
strung eight buffers (330 ps) from the enable pin at the north-east corner to
the eight top-level buffers spread over the partition::

  346.0  356.5 v scan_en (in)
          ... load_slew17904 to load_slew17915 (BUFx5 to BUFx12, R)
          734.0 v scan_en_tree_2_1/Y (BUFx12f_ASAP7_75t_L)
  -352.2   slack (VIOLATED)   g_lane[1].u_lane.u_buffer.entry_data[56]/SE

The scan outputs missed by 87.6 ps, because all scan pins stood at the east
end while chain 0 covers the west third. R03 put each core chain's pins over
the middle of its third and the enable at mid-width, which took the scan
outputs to +93.5 ps and the enable to -248.8 ps.

The enable's path at the functional period, with half the period taken
outside, cannot be met over a 230 um partition with 7,600 loads: about 190 um
of wire and three tree levels come after 356 ps of input delay, with 73 ps
of SDFHx1 setup. No mode needs it, since the enable switches only around
shifts at 10 ns. The layout form of the constraints now gives the enable the
whole cycle (R04, with the netlist of the same time)::

  report: setup_wns_ps = 1.5
  report: setup_tns_ps = 0.0
  report: worst scan_enable = 6.0 ps scan_en -> g_lane[7].u_lane.u_gearbox.word_data[1]$_DFFE_PP_/SE

A trial global route of R04 (``make congestion-link_group``) left 4 gcell
edges 4 tracks over the adjusted capacity, all with free tracks, at x 200 um
just under the SRAM row. On a cut through the easternmost SRAM, 212 nets cross
the SRAM row on M6 (656 tracks), and 306 on M4 and 162 on M6 cross the link
band below it.

==================== ========== ========== ==========
figure               R02        R03        R04
==================== ========== ========== ==========
worst slack          -352.2 ps  -248.8 ps  +1.5 ps
register paths       +7.7 ps    -7.3 ps    +1.5 ps
scan enable          -352.2 ps  -248.8 ps  +6.0 ps
scan outputs         -87.6 ps   +93.5 ps   +156.5 ps
placed cells         45,218     45,245     45,238
==================== ========== ========== ==========

R04 ran on a newer netlist than R02 and R03 (the core reset gained a
register at the pin). Later runs moved the scan pins back to the east end
for the top's sake (see "Top: strip density and buffer chains").
