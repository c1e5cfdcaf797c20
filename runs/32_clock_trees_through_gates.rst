Clock trees through the gates
=============================

Release 1.5's RTL (run record *Register clock gating*) puts 128 clock gates
in each partition and 145 in the top. Runs R95 to R112 in
``runs/runs.csv`` lay both levels out with them; R111 of the partition and
R112 of the top are the release layouts. Flow figures are the final
report's, at SS for setup and FF for hold, on the flow's own extraction;
flat figures come from ``check-flat-timing``.

Gates at their banks
--------------------

The first tree (a CTS trial on the working tree of f5396f7) left the gates
where the placer had put them, pulled by their enable logic: the entry gate
of lane 1 stood at x = 222 um, its 72 registers at x = 27 to 56 um. The
tree then ran a branch of up to 14 buffers and six levels behind each gate,
and it diverged from the rest of the tree 190 ps before the last register:

=============================== ============= ============= =============
partition after the tree        release 1.4   gates placed  gates at bank
=============================== ============= ============= =============
clock buffers                   297           654           531
hold buffers                    1,193         3,135         967
setup at SS, ps                 +23.1         +5.4          +36.4
latency at SS, mean, ps         201.7         256.6         254.7
=============================== ============= ============= =============

The clock step now moves each gate to the middle of its bank before the
tree. Each gate then drives one buffer beside it, the root of its branch,
and banks of up to about 40 registers hang on that buffer. The tree picked
``BUFx24`` for 116 of the 128 roots, whose input loads the gate's x1 output
past the limit, so the roots come from ``BUFx6f`` to ``BUFx24`` and the tree
balances with them. R98 still left one gate at 40.4 ps routed behind a
``BUFx16f``; from R99 a gate whose output passes 30 ps at the tree has its
root resized to the cell that gives the sharper of the gate's and the
root's loads' edges. The gates end at 37.3 ps at most in the partition and
34.5 ps at the top in R111 and R112, under the release's aim of 38 ps.

SRAM clocks
-----------

With the banks behind gates on their own leaves, the free tree's nearest
leaf stood 26 to 59 um from an SRAM's clock pin, and the step that hangs
each SRAM one level above a leaf found none within its 25 um reach. At
60 um it found them, but at every level of the tree: R99's SRAMs clocked at
152.9 to 239.8 ps at SS against the flip-flops' mean of 230.6 ps, which took
flat skew with the SRAM clock pins to 192.5 ps (R100). The SRAM buffer is
now hung beside the free tree buffer whose output comes nearest the
flip-flops' mean less 20 ps at the tree; R102's SRAMs clock at 202.6 to
221.8 ps against a mean of 229.4 ps.

Trunk share and slow edges at the top
-------------------------------------

The router takes a clock net that reaches a gate's clock pin as a leaf net
and routes it on the signal layers. The top's first layout (R96) put 13.5%
of its trunk wire below M6, against at most 10%. Without the wide clock
rule (R97) it was 10.8%. The trunk share now counts a gate's clock pin as
a sink of the tree that feeds it and follows the gate's branch as a tree of
its own (``scripts/clock_layers.py``), which gives R97 92.3%.

R96 and R97 also left a full adder's sum output at 81 ps against 60 ps: the
adder has one drive, the sum reaches about 60 ps with a single gate load,
and the routed repair had put a wire buffer 8 um away. Before the detailed
route, an output of a one-drive cell now drives a ``BUFx2`` beside it, kept
from later repairs, and a buffer with a slow input moves beside its driver
(``flow/slew_guard.tcl``). From 55 ps a sum passed at 54 ps still reached
67.8 ps (R106), and from 48 ps one reached 61.7 ps (R110); moving buffers
from 48 ps moved 144 of them in the partition and raised a gate's edge to
39.5 ps (R107). The guard now buffers one-drive outputs from 40 ps (730 in
the partition, R111) and moves buffers only past 55 ps, and neither level
has a slew violation.

Spare reach
-----------

The reach check keeps 2 ps for what a change's routed wire adds over the
model, the 1.9 ps that release 1.4's trial showed, and the flow's reach
steps aim 2 ps lower as well. The trial change (``eco/trial_spares.tcl``)
ran on R99 and rewired the worst-reach register,
``g_lane[1].u_lane.u_buffer.entry_data[79]`` at 57.0 ps by the model, with
10 spares and 16 nets: 0 router violations, 0 antenna violations, 0 slew
violations, and 57.1 ps routed at the register's output. It is not released.

Skew through the hierarchy
--------------------------

The plan's budget for skew through the hierarchy is 120 ps at SS, with the
48 SRAM clock pins. Release 1.4 measured 113.9 ps. Behind the gates the
partition's clock arrives about 28 ps later at SS (229.4 against 201.7 ps)
and spreads 22 ps against 11 ps, and the top, balanced to the partition's
latest sink, ended about 10 ps after the partitions' flip-flops on average
where release 1.4 had it 23 ps before. The derates of a long-life grade
part widen every uncommon path, so the extra latency costs skew too. Three
layouts were compared with ``check-flat-timing``:

========================================= ======= ======= ======= ======= ======= ======= =======
flat figure at SS (setup) and FF (hold)   R100    R103    R104    R106    R110    R112    1.4
========================================= ======= ======= ======= ======= ======= ======= =======
skew of the flip-flops, ps                134.6   140.4   121.6   127.4   112.8   131.4   113.9
skew with the SRAM clock pins, ps         192.5   152.7   129.4   139.8   125.1   143.4   113.9
setup, ps                                 -18.5   +10.6   +12.6   +13.5   +5.9    +3.0    +18.4
hold, ps                                  +5.5    +3.0    +3.2    +6.1    +7.7    +7.4    +6.4
========================================= ======= ======= ======= ======= ======= ======= =======

R100 hung the SRAMs at any level of the tree. R103 hung them by arrival.
R104 put two ``BUFx12f`` ahead of each partition clock pin, which brought
the partitions' early flip-flops later but moved the block's mean arrival
with them, so the output registers' hold at FF fell to +3.2 ps; R106 and
the later runs take one. R110 and R112 differ only in the slew guard's
limit, which reshaped the top's tree: its mean latency at SS was 359.4 ps
in R110 and 387.5 ps in R112. The latest sinks are the output registers,
whose late and delay buffers carry the flat output hold, and the earliest
the frame checker's bunch-count steps in the partitions. No layout held
120 ps with the SRAM clock pins. The plan's remedies, banks that share an
enable under one gate or a gate in place of a buffer level, change the
trees' structure again and are left to a later release. The items stay
open in ``signoff/pending`` with R112's figures.

R112's worst setup path at SS, +3.0 ps by the flow, runs from a gated
error count (``count_q``, on its count gate) to a running total on the
history gate; in release 1.4 the counts were on the free tree. R110 met
it by +18.1 ps on a tree of the same structure, so the two branches'
relative arrival decides it, and the release keeps R112 as it is.
