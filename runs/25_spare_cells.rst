Spare cells in the base of both levels
======================================

Release 1.2 puts groups of spare cells into both levels after global
placement (``flow/spares.tcl``), so that a later functional fix can be made
with metal and via layers alone. The first layouts with spares moved figures
that release 1.1 had met by a small margin, and each run below traced one of
them to its cause. Runs R55 to R65 are in ``runs/runs.csv``.

Ties
----

R55 tied every input of a group to one ``TIELOx1`` (about 40 pins). The
routed repair then counted each of the 20 ties as a pin over its limits
(``RSZ-9918``), undid its first round for it, and left two slew misses on
a weak hold buffer (``hold77837/Y`` at 73.4 ps against 60 ps), which
sign-off's electrical check failed. A scratch session on the placed
partition gave 20 such ties with one tie a group, 220 with one tie a spare
cell and none with one tie an input, so each input now has a tie of its own
(R57 on). A group of 13 cells then takes 30 ties.

Placement and clock-step repair
-------------------------------

With the new ties the groups are placed by a cover of the registers rather
than a 35 um grid (19 groups in the partition and 21 at the top on R60, 21
and 25 on R64, against 27 and 27 when a 5 um grid with a larger margin
was tried on the R57 placement). The partition's placement repair then met
setup by sizing at +27.2 ps, buffered on to +35.7 ps and left 6,585 more
buffers (R57, 48,242 cells). With buffering kept out of that repair the
setup was met by sizing and logic rebuilding alone (R58), but the clock step
found a 1.5 ps miss on one endpoint and its full repair inserted 6,764
buffers to mend it. A miss under 14 ps (2% of the period) now gets the repair
that changes a few cells at a time (R60, 43,177 cells).

Static drop in the pair channels
--------------------------------

R60 failed sign-off's drop check on VSS at 1.009% against the partition's
1%, 7.06 mV under ``clkbuf_6_15__f_core_clk`` at (86.56, 64.26 um). The
node map showed the drop at the east end of a row in an SRAM pair channel,
where the row meets the SRAM's halo and no strap: two SRAM clock buffers and
their feed stood side by side in that last um, and a second spot of the same
kind lay at (220.5, 65.9 um). Moving only the SRAM clock buffers six rows apart
(R62) left the feed at the row end and gave 40.2 ps at an SRAM
buffer's input against the 40 ps clock limit. Clock buffers now stand at
least 3 um from a row end at a macro (83 moved in the partition, 46 at the
top) and SRAM buffers of one feed two rows apart. R63 passed the drop
check, and R64, with the same rules, drops 0.497% on VSS and 0.457% on VDD.

Partition outputs into the next partition
-----------------------------------------

R62's top broke the partition view's input limit on five pins such as
``g_group[4].u_group/ring_in_frame`` (47.5 ps allowed, 8% over). The ring
and scan outputs of one partition reach the next one's pins straight across
the channel, with no top cell that the top's repair could size. The
partition's constraints now give those outputs 10 fF and 40 ps.

Power
-----

R63 passed sign-off (the record check aside) but drew 96.35 mW at TT, 1.8%
over release 1.1's 94.66 mW, against a target of 1%. The rise was in the
flip-flops (21.61 against 20.54 mW) and the clock tree (8.21 against 7.88
mW). Three changes were tried:

1. The routed repair recovers area where setup has more than 1% of the
   period to spare (R64): cell area 7,181.5 to 7,072.7 um2, 95.67 mW, 1.07%
   over release 1.1.
2. ``SDFHx4`` in the flow's dont-use list (R65). The placement repair had
   made 5,731 of the 8,088 flip-flops ``SDFHx4`` (4,342 in release 1.1),
   whose clock pin takes 0.626 fF against 0.466 to 0.477 fF for x1 to x3.
   The list did not reach that repair: the detailed placement step, in which
   it runs as a hook, sets no dont-use list, and 4,242 stayed x4. The power
   fell to 94.33 mW, but the partition's scan input missed setup in the
   functional mode by 8.4 ps.
3. The placement and routed repairs apply the list themselves (R66). No
   flip-flop is x4 and no cell has the platform's thin drives: 6,775.5 um2,
   90.46 mW, setup +25.5 ps and hold +6.3 ps in sign-off. On this base the
   frame checker's registers of lanes 0 and 1 lie 14 um from the nearest
   spare group, and their outputs (x1 to x3 flip-flops) could not reach it
   within 60 ps: the metal-only change left 23 pins over the limit, 11 after
   its slew model was made stricter, and buffers of its own (with every
   cell of the base kept in place) mended the slews but missed setup by 13
   ps on the new logic.

The release keeps R64, the only base on which the change is metal-only and
meets every limit, and lists its power, 0.07 mW over the target, as open
(``README``). Its placement and routed repairs still take the platform's
thin drives and ``SDFHx4``, which the flow's dont-use list names.

================== ======== ======== ======== ======== ======== ========
figure             R55      R60      R63      R64      R65      R66
================== ======== ======== ======== ======== ======== ========
partition cells    42,905   43,177   44,614   44,808   43,166   43,190
spare cells        360      817      not read 903      903      903
cell area, um2     7,077.5  7,040.3  7,181.5  7,072.7  6,927.6  6,775.5
setup, flow, ps    +17.7    +14.9    +28.2    +12.0    +1.8     +14.1
power at TT, mW    --       95.26    96.35    95.67    94.33    90.46
static drop, VSS   --       1.009%   passed   0.497%   --       --
================== ======== ======== ======== ======== ======== ========

Power figures are from sign-off runs on each layout (the partition's
configuration, working trees), drops from the same runs where they were
read. Not run on R55, R57 and R62: a whole sign-off.
