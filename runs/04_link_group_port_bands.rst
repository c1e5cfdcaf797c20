Partition: port register bands and placement repair
===================================================

Every partition port is registered next to its pin, and the top's budgets
rest on that. Placement had pulled input registers to the middle of their
fan-out, so ``flow/port_registers.tcl`` now puts the registers that a west or
east port drives, and those that drive one, into a group with a region along
that edge.

With a fixed 8 um band (R07) the input side met, but the register paths
lost: the release slot register of lane 0 stood half way between the release
input register at the east edge and its logic in the lane, and the timing-driven
placer's repair chain cost 273 ps::

  g_lane[0].u_lane.u_buffer.release_slot[0]$_DFF_P_/QN
    load_slew18387 .. load_slew18391 (BUFx5_ASAP7_75t_R)   315.6
    ... 9 gates ...                                          714.9
  -60.5   slack (VIOLATED)   g_lane[0].u_lane.u_buffer.window_flag/D

The placement density map showed the bands nearly empty, since placement
keeps other cells out of a region, while the rest of the link band rose to
about 80%.

A setup-only repair after detailed placement (R08) took the partition to
+29.7 ps. The bands are now sized from their registers' area (R10: 70%,
later 50% to leave room for upsizing after the detailed placer failed to
fit 12 um2 of upsized output registers), which gave 3.0 um on the west edge
and 4.3 um on the east.

==================== ============ ============ ============
figure               R07          R08          R10
==================== ============ ============ ============
worst slack          -60.5 ps     +29.7 ps     +38.4 ps
total negative       -193.7 ps    0            0
placed utilization   70.03%       71.70%       71.92%
slew violations      82           0            3
pair channels        --           69.5-72.3%   72.0-79.0%
==================== ============ ============ ============

Hold was not repaired, since clocks are ideal before the tree. Congestion
was not examined in these runs.
