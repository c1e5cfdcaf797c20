Both levels placed at full size
===============================

Runs R15 (partition) and R16 (top) are ``make ci-flow`` from an empty
build folder on commit 2833b4b, with the netlists that synthesis made from
the RTL of that time: 33,000 partition cells with 8,049 registers and 49,862
top cells with 16,332 registers. Both levels passed the floorplan check. The
pictures of the placed levels come from these runs.

Sizes
-----

=========================== ======================== ========================
figure                      link_group               lsync_top
=========================== ======================== ========================
die                         231.936 x 78.336 um      273.792 x 518.400 um
core                        230.688 x 77.220 um      272.700 x 517.320 um
cells as scan registers     5,291.8 um2              9,084.8 um2
utilization, floorplan      61.86%                   49.80% of the strip
utilization, placed         71.63%                   68.54% of the strip
placed cells                46,275                   90,989
SLVT share                  3.9%                     13.2%
=========================== ======================== ========================

The top's strip is 35.3 um wide, and the six partitions stand 4.032 um from
the west edge with 8.064 um channels, on the grid common to the M4 to M7
tracks.

Timing at placement
-------------------

Setup is read at the slow corner with the layout constraints, which carry
the uncertainty, OCV and aging derates, with scan registers and clock gates
in the netlist and ideal clocks. Hold is not repaired before the tree.

=========================== ======================== ========================
class                       link_group               lsync_top
=========================== ======================== ========================
worst setup slack           +41.0 ps                 +26.5 ps
total negative slack        0                        0
inputs to registers         +133.7 ps                +150.2 ps
registers to outputs        +102.0 ps                +95.4 ps
registers to registers      +41.0 ps                 +26.5 ps
into SRAMs or partitions    +314.3 ps                +73.0 ps
out of SRAMs or partitions  +148.9 ps                +216.6 ps
scan enable                 +176.8 ps                timed for hold only
worst hold, fast corner     -18.4 ps                 -10.2 ps
slew violations             0                        5
=========================== ======================== ========================

Channels and congestion
-----------------------

The pair channels (finding 7 of the design review) hold the SRAM address
and masked read registers at 67.3%, 68.7%, 69.5% and 69.6% of their rows.

A trial global route (``make congestion-LEVEL``) left 6 gcell edges 7 tracks
over the adjusted capacity in the partition, at x 220 um under the SRAM row,
and 6 edges 6 tracks over at the top, at the north end of the strip; all
had free tracks. On a cut through the easternmost SRAM (finding 8), 206 nets
cross the SRAM row on M6, of its 656 tracks, and 336 on M4 and 183 on M6
cross the link band below it.

The strip (finding 15) is placed at 68.2% to 69.2% beside each partition,
and the channels hold no cells. The pins (finding 14) stand as planned:

=========================== ============================ =====================
level                       side and layer               pins
=========================== ============================ =====================
link_group                  west M4 / M6                 84 / 84
link_group                  east M4 / M6                 173 / 434
link_group                  north M5, south M5           14, 13
lsync_top                   west M4 / M6                 504 / 504
lsync_top                   east M4 / M6                 1,567 / 1,568
lsync_top                   north M5                     34
=========================== ============================ =====================

Repeat on the final scripts
---------------------------

R17 and R18 repeat ``make ci-flow`` on commit 1d61b4b, which names the layout
constraints in the configurations, with a partition netlist of 32,806 cells
from newer RTL. The partition placed at +54.7 ps and the top at +26.5 ps,
both with no negative slack; the top kept 10 slew violations. The early
sign-off (``signoff run --early`` on each placed DEF) passed lock, placement
(taps), sdc, constrained and exceptions at both levels.

In R18 the error accounting lanes stand beside the partitions that feed
them (lanes 0 to 7 at y 436 to 517 um, beside the northmost partition at 436
to 514 um; lanes 40 and 47 at 66 to 83 and 1 to 28 um, beside the southmost
at 4 to 83 um), found by placement alone. The release controller and the
time base stand at y 328 to 349 um, at the north edge of the two middle
bands (177 to 342 um) rather than at mid-height (259 um); their paths meet.

Not checked
-----------

The clock tree, routing, detailed-route DRC, hold repair, IR drop and the
full sign-off were not run on these layouts. The partition views are written
from the placed partition with ideal clocks, so the top sees no partition
insertion delay yet. The five slew violations left at the top were not
examined, nor were the 10 left in R18.
