Partition bring-up: scan stitched before timing-driven placement
================================================================

Run R01 placed the first full-size partition netlist (30,946 cells, 7,593
registers) with the scan enable joined at the register swap and the chains
stitched after a wire-length placement, ahead of the timing-driven one.

The timing-driven placement then saw every scan input as a load on a
critical register output and every scan enable pin on one net. It isolated
them with buffers and built the enable tree as chains::

  report: cells = 51033
  report: setup_wns_ps = -324.9
  report: worst input_to_register = -324.9 ps scan_en -> g_lane[0].u_lane.u_align.hit[18]$_DFF_P_/SE
  report: worst register_to_register = -29.1 ps u_regs.offset[42]$_SDFFE_PP0P_/QN -> ...bunch_sum[11]$_DFFE_PP_/D

Of the 28,851 buffers and inverters in the placed partition, 7,176 drove scan
inputs, 1,031 scan enables and 20,644 data pins; 7,691 of the placer's own
buffers hung behind SDFHx1 outputs. The enable reached the westmost lanes
through 25 buffers (547 ps).

The register swap now leaves the scan enable and scan input pins open. The
chains are stitched by location after the timing-driven placement, and the
scan enable gets a clustered tree of its own (``flow/scan_enable_tree.tcl``),
so that placement sees the functional netlist alone.

================== ================ =====================
figure             R01              R02 (stitch after)
================== ================ =====================
placed cells       51,033           45,218
utilization        70.42%           69.50%
register paths     -29.1 ps         +7.7 ps
scan enable paths  -324.9 ps        -352.2 ps
================== ================ =====================

Hold, congestion and routing were not examined in this run.
