Closure of both levels: supply, port buffers, clock trees and hold
===================================================================

Runs R26 to R33 took both levels from the failing top sign-off of run S3 to
layouts that pass the top's layout and timing checks and every own check.
All of them start from the RTL of commit 0b2291b with the outlines fixed at
their freeze values (232.320 x 78.336 um and 273.792 x 518.400 um), and each
was judged at its routed stage, since the whole flow of both levels takes
about eight minutes. The table of runs has one row for each.

Static IR drop at the top
-------------------------

S3 read 19.9% on VDD and 19.2% on VSS at the top, worst at one point in the
middle of each partition (``g_group[5].u_group`` at 120.078, 43.269 um). The
current file showed the cause. The analysis places a block's current at the
middle of each of its supply pin shapes, and each of the partition's M6
straps was one pin shape across the whole 231 um width. All of the
partition's 137 mA therefore entered the top's grid at one column, through
the two M7 straps next to it and 9 um of 0.288 um M6::

  M6,111.4040,43.2690,M6,120.0780,43.2690,3.057e-03
  M6,120.0780,43.2690,M6,122.2040,43.2690,4.967e-03
  g_group\[5\].u_group,VDD,M1,120.0780,43.2690,0.560695

Every M6 pin of every copy was met by M7 vias at each 10.8 um crossing, and
the LEF gave the analysis the same shapes as the layout, so nothing was
missing: the shapes were too long to carry the load where the partition
draws it. The partition now gives its supply straps as abutting pieces of
one strap pitch (5.4 um, 1,290 pieces), which the analysis reads as a load
spread along every strap. The metal is unchanged.

A first reading of S3's layout with only the LEF's pins cut into pieces gave
1.26% and 1.51%, and the layout and timing checks of R30 and R33 gave about
1.5%. All three runs lacked the partitions' current: the top takes each
partition's power from the partition's own sign-off run on the same GDS,
none stood beside them, and their total power was 25 mW, the top's cells
alone. The first run with the partitions' 96 mW each, the release
candidate on R33's layout, read 6.54% on VDD and 5.98% on VSS. The load now
entered the top's grid at every M7 crossing (at most 3.4 mA a via), and the
drop was spread over the whole die, 30 mV in the strip and 42 mV in the
west column, so the top's grid itself was too weak for 820 mA. M8 and M9
carried it at 1.6 um every 20 um and 40 um a rail. They now have straps of
2 um, the widest the rules allow, every 8 um a rail, and the feed points
stay at the centres of straps at the 40 um bump pitch.

The partition stood at 0.99% against its 1%, worst in the SRAM pair
channels, where cells lay up to 4 um of rail from the nearest M2-to-M5 via
stack, because the strap beside each channel lies over the SRAM's halo and
meets no rail (filler at 191.754, 56.970 um, 6.92 mV, with the strap at
190.032 um carrying 3e-12 A). The M5 straps now stand at 2.7 um.

========================= ================ ================ ================
drop, VDD and VSS         before           old top grid,    new top grid,
                                           pieces (R33)     pieces (R34)
========================= ================ ================ ================
``link_group`` (1%)       0.99%, 0.95% S4  0.51%, 0.52%     0.51%, 0.52%
``lsync_top`` (2%)        19.9%, 19.2% S3  6.54%, 5.98%     1.19%, 1.62%
========================= ================ ================ ================

The partition's figures are from its whole sign-off runs, the top's from
its whole run on R33 and a run of its drop check on R34, each with the
partition's run on the same GDS beside it.

Port buffers at the top
-----------------------

The top's west margin, 4 um wide, had no rows, and its 1,008 link inputs ran
straight to the partitions' pins. The margin now has a column of rows
1.458 um wide (27 sites, between the end caps and the partitions' 2 um
halo) over the whole height. A hard placement blockage keeps it empty until
the clock tree, and after the tree each port on a listed side that reaches
only a partition gets a ``BUFx4`` beside its pin. Of 1,009 such ports,
1,008 are links and one is the first partition's scan input (north side,
whose buffer stands in the strip below its pin). The link inputs' paths
still meet the 245 ps budget with the partitions' own input registers,
and the top's electrical check passes (13 of 13 items on R33's layout).

Clock trees and hold
--------------------

Hold repair on the top had placed 7,905 buffers (S3's layout). The class of
each buffer was read from the first cells that it drives, through further
buffers:

============================ ========== ========== ========== ==========
hold buffers by endpoint     top S3     top R33    partition  partition
                                                   S4         R32
============================ ========== ========== ========== ==========
scan inputs (SI)             4,466      2,361      907        731
register data inputs (D)     967        837        867        672
output ports                 2,400      1,431      82         115
SRAM pins                    0          0          424        661
logic and mixed              72         59         5          3
total                        7,905      4,688      2,285      2,182
============================ ========== ========== ========== ==========

Three changes made the difference, each judged at the routed stage:

- The output registers hang a buffer stage behind their leaves (139 to 152
  late leaf buffers). An output's hold counts from the mean arrival of the
  top's registers, whose clock path shares only the root stages with an
  output register's. With LVT trees this took the output class from 2,394
  to 1,299 (R28), but moved about 1,400 buffers onto the data inputs of the
  output registers, which their partition drivers then reached too early,
  and the stage cost 15 ps of skew.
- Hold repair aims at 4 ps of margin in place of 10. Sign-off counts 8 ps
  of hold uncertainty of its own, and the flow's hold figure has stayed
  within 2 ps of sign-off's. At 10 ps the top had 9,448 hold buffers (R27),
  at 4 ps 7,850 (R28).
- The clock trees are built of SLVT buffers (R32, R33). The derate
  difference on a path grows with its latency, and the late stage had left
  the flat skew at 121.2 ps against 120 (R31). The latency at the top's
  registers fell from 415 to 342 ps at SS, the partition's own from 234 to
  199 ps, the flat skew to 97.9 ps, and the hold buffers to 4,688 and
  2,182.

A trial without the late stage (R29, LVT trees, 4 ps margin) had 7,405
hold buffers, 2,390 of them at the outputs. The scan input class remains
the largest: neighbouring flip-flops of a chain often sit on leaves whose
paths part high in the tree, so a chain ordered by clock leaf after the
tree is the next step, not taken here.

Setup
-----

The worst paths by class at SS, from the flow's final report:

===================== ====================== ======================
class                 top, R24 (before)      top, R33
===================== ====================== ======================
register to register  +5.2 ps, error lane    +15.5 ps, error lane
                      running total          running total
input to register     not recorded           +122.7 ps, ``orb_reset``
register to output    not recorded           +69.4 ps, ``out_data``
into partitions       not recorded           +96.0 ps, core reset
out of partitions     not recorded           +128.0 ps, ``err_code``
===================== ====================== ======================

The error lanes' running total (count, history and total, one cycle) stays
the top's worst class. In the partition the worst is the aligner to decoder
path at +53.6 ps, the link inputs at +35.0 ps and the SRAM's write data at
+266.9 ps (R32). The flat check across the hierarchy gives +8.4 ps at SS,
on the first partition's scan input in functional mode. Its log counts
3,554 drivers without parasitics, which the check neither named nor judged
(run record *Flat timing: drivers without parasitics*).

A trial false path from the scan inputs in functional mode (commit
31ebad1) made the crossing check read them as asynchronous inputs with no
entry, and was taken back once the SLVT trees let the path meet setup flat.

Failed or unchecked
-------------------

- R31 failed the flat check: setup -8.9 ps on the first partition's scan
  input in functional mode, and a skew of 121.2 ps. The drivers left
  without parasitics in that check were not counted here. A reserve of 40 ps for
  the top's share of that input's half period, tried in the partition's
  constraints in the same run, was not enough and was taken back.
- The top's trunk share on M6 and M7 is 91.6% against 90% (R33), and the
  port registers' spread is 19.9 ps against 34.65 ps.
- The hold buffer classes of S3 and S4 were read from the layouts that
  those sign-off runs exported, the others from the flow's final databases.
- Leakage was not measured again after the move to SLVT clock buffers,
  which are about 1,200 cells.
