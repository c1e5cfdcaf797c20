Cell rules and spare reach in both levels
=========================================

Release 1.3 lays both levels out anew with the failing-frame rule in the
RTL, one dont-use list in every step, and spare groups placed by the reach
of each register's output. Runs R67 to R75 are in ``runs/runs.csv``. The
spare reach is the slew that the metal-only change's model gives for a new
wire from a register's output to the centre of its nearest group, from the
stage report's ``STAGE_spare_reach.tsv``.

Cell rules
----------

R67 applied the flow's list in synthesis, global placement, the placement
repair, the clock step, global routing and the routed repair, with
``SDFHx4`` added to it. The final DEFs of both levels hold no cell of the
list but the 48 clock gates of the top's error accounting and the
platform's filler (``scripts/check_dont_use.py``). Release 1.2's final DEFs
held 7,048 and 5,886 such cells in the partition and the top, and 5,597 of
the partition's flip-flops were ``SDFHx4``. Without the platform's delay
cells the hold repair uses ``BUF`` cells: the top's buffers rose from
19,354 to 24,503 and its ``HB1`` cells fell from 1,243 to none.

Ties
----

R67 tied every input of a group to one tie cell whose net is kept from
repair. The routed repair warns about the 59 ties (a constant output that
holds too many pins), leaves them as the dont-touch asks, and kept both of
its rounds, the second with no pin at or over its limits. A group is then
14 cells in place of 43, and the partition's 59 groups are 826 cells, 1.99%
of its standard cells at placement.

Reach
-----

At placement nearly every flip-flop is still the x1 drive of synthesis,
with an output slew that leaves less than 14 um, so the cover is set by its
14 um floor. The final layouts then had registers whose own load kept them
out of reach:

============================ ======== ======== ======== ======== ======== ======== ========
figure                       R67      R68      R69      R70      R71      R72      R73
============================ ======== ======== ======== ======== ======== ======== ========
partition, over 60 ps        674      529      5        298      143      4        5
partition, worst, ps         72.3     70.7     65.2     69.5     66.2     61.0     62.3
top, over 60 ps              not read --       45       0        10       11       3
top, worst, ps               84.8     --       67.0     60.0     63.1     63.4     60.9
partition cells              43,203   43,218   44,201   43,942   43,964   43,961   43,946
top cells                    70,266   --       72,339   69,856   69,819   71,731   69,884
partition setup, flow, ps    +0.9     +2.4     +57.3    +7.1     +8.6     +3.7     +3.0
partition power at TT, mW    --       --       91.07    --       --       90.35    90.51
============================ ======== ======== ======== ======== ======== ======== ========

R68 sized every register that could not reach its group within 58 ps by the
model after the clock tree up to x3 and kept it there. The worst registers
drive long or heavy nets (the CRC, the bunch comparison and the write stage
of each lane) at 45 to 52 ps already, which x3 does not bring down far
enough. R69 added a ``BUFx4`` beside each register still out of reach, which
takes the load over. That left 5 registers over, but the partition's cells
rose by 983 and the block to 337,545, 492 over release 1.2's 337,053. R70 took one
``NAND2x1`` and one ``OA21x2`` out of the group (groups stand about 14 um
apart, so a second cell of a kind is in the next group) and sized with 4 ps
of margin. The routed repair then gave drive back or swapped registers to
RVT where setup had slack, and 298 registers passed 60 ps again. R71 kept
every register that drives its own load at its cell. The 143 left over were
buffered registers that the routed repair made x1, whose output reaches
about 10 um even on a light net. R72 keeps every register at the cell that
the reach step leaves.
R73 aims the sizing at 52 ps, which sizes 4,287 of the partition's 8,088
registers and 4,969 of the top's 16,611, and buffers those still over
58 ps. It leaves 5 and 3 registers over 60 ps, where the extracted wires
raise an output's slew by 1 to 5 ps over the placement estimate that the
clock step sizes by. R73 of the partition is kept: R72 left one register
fewer but 8 more at the top, and a wider margin buffers more registers,
which the block's cell count leaves little room for. The remaining
registers stand in ``signoff/pending`` with their figures.

Power
-----

Power at TT on the workload, from sign-off's power check of each layout:

========================= ========= ========= ========= =========
partition, mW             S11 (1.2) R69       R72       R73
========================= ========= ========= ========= =========
SRAMs                     56.72     56.68     56.68     56.68
clock tree                8.21      7.09      7.27      7.30
flip-flops                21.55     16.91     16.79     16.93
other cells               9.19      10.38     9.61      9.60
total                     95.67     91.07     90.35     90.51
========================= ========= ========= ========= =========

The flip-flops fall by 4.6 to 4.8 mW and the clock tree by 0.9 to 1.1 mW
against release 1.2, because no flip-flop is ``SDFHx4`` (5,597 in R64),
whose clock pin takes 0.626 fF against 0.466 to 0.477 fF. Other cells rise
by 0.4 to 1.2 mW with the buffers that give registers their reach and the
``BUF`` cells that hold repair uses in place of the platform's delay cells.
The SRAMs draw what they drew in release 1.2, because the macro's view
charges every clock edge (*Erfurt-LSYNC plan*, section "SRAM clocks").

Not run on R67, R68, R70 and R71: a sign-off. The partition's candidate
sign-off on R73 passed (SIGNOFF PASS, setup +0.9 ps, hold +6.2 ps).
