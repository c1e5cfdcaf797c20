Timing models, margins and spare reach
======================================

Release 1.4 keeps release 1.3's outline, pins, RTL and testbench, and lays
both levels out again for five cases that release 1.3 left: optimistic
timing models, a partition setup slack of +0.9 ps, a flat output hold of
+1.7 ps, skew through the hierarchy of 116.1 ps, and spare reach over the
limit. Runs R76 to R94 are in ``runs/runs.csv``, on the working trees on
f9d5742 and caff61a; R92 and the partition of R86, rebuilt equal as R91,
are the release candidates. Flow figures are the final report's, at SS for
setup and FF for hold, on the flow's own extraction.

Timing models
-------------

A Liberty model's setup and hold values at an input join the level's late
data path and its early clock path into one number. The level above
derates delay arcs, never checks, so a model written without the level's
derates was optimistic at every input. ``scripts/model_timing.py`` (make
``check-model-timing``) times every partition pin with the partition's
models in the top against flat timing, and every port of the block with the
top's hand-off model in a wrapper against the top's own timing. Run on
release 1.3's layouts (R73, R75) and views (H7), it fails:

=========================== ========== ======== =========================================
group                       compared   failed   worst, model less reference
=========================== ========== ======== =========================================
partition pins, SS setup    4,787      1,417    +31.7 ps, ``g_group[3].u_group/scan_out[0]``
partition pins, FF hold     4,794      1,421    +18.2 ps, ``g_group[0].u_group/scan_in[0]``
=========================== ========== ======== =========================================

At the top's ports the 1.3 model gave the inputs a median of 9.9 ps too much
at SS, and ``ring_in_*`` about 42 ps.

``core_reset`` into ``g_group[5]`` gives +23.5 ps there, the case that
release 1.3 met with 25 ps of setup uncertainty on the partitions' clock
pins. Each model is now written twice in its session, with and without the
corner's derates, and ``scripts/merge_timing_model.py`` takes the checks
from the first and the delay arcs from the second. The top's blanket
25 ps is gone. The two resets enter the top's synchronizers under
``set_max_delay -ignore_clock_latency``, which a model cannot carry, and
are listed by the check without a verdict. On R91 and R92 with the views of
their hand-off, every group passes within 1.3 ps:

========================= ========== ==========================================
group                     compared   worst, model less reference
========================= ========== ==========================================
partition pins, SS setup  4,787      +0.5 ps, ``g_group[5].u_group/scan_out[3]``
partition pins, FF hold   4,794      +1.3 ps, ``g_group[0].u_group/scan_in[2]``
top ports, SS setup       4,160      +0.1 ps, ``lnk_data[216]``
top ports, FF hold        4,172      +1.2 ps, ``ring_in_frame``
========================= ========== ==========================================

The layout constraints of the top gave the scan inputs no setup check, so
the top's model had none either. They keep the false path in layout and
drop it while a model is written.

Partition setup
---------------

Release 1.3 kept every register at the cell that the spare-reach step left
it. R76 freed the 13 registers whose own paths had less than 40 ps of
slack after the tree, and ended at +2.7 ps, on the same ``core_reset_q``
fan-out. The routed repair had aimed at 0 ps, and the flow's setup fell by
about 20 ps from the tree's placement estimate to the extracted wires. R77
gave the repairs after the tree a setup margin of 16 ps (``SETUP_SLACK_MARGIN``
and the routed repair's ``-setup_margin``). The flow ended at +35.1 ps and
sign-off (``--only timing,power``) at +44.2 ps, but the repair had taken
SLVT cells for most of it, and the partition leaked 623.7 uW at SS against
417.5 uW in release 1.3.

=============== ======= ========= ========= ========= =========== ==========
run             setup   hold FF   SLVT      leakage   power TT    free regs
=============== ======= ========= ========= ========= =========== ==========
R73 (1.3)       +3.0    +10.7     1.6%      417.5 uW  90.51 mW    none
R76             +2.7    +10.0     1.6%      428.2 uW  -           13
R77             +35.1   +9.3      4.5%      623.7 uW  91.08 mW    74
R79             +19.9   +9.3      1.5%      431.5 uW  -           74
R86             +18.4   +10.3     1.4%      410.6 uW  90.44 mW    376
=============== ======= ========= ========= ========= =========== ==========

R79 added a leakage recovery after the routed repair
(``flow/leakage_recovery.tcl``): each logic cell whose outputs keep more than
20 ps of setup slack takes the next slower flavour of its own size, with the
same footprint and pins, and the swap is undone where the slack or an edge
at its pins crosses the limits. It made 4,396 swaps in the partition in
16 s and brought the leakage back to 431.5 uW at +19.9 ps. On the top of
R81 the first form, which looked at a cell's first output only, left 9 slew
violations on full adders' second outputs, and R83's still 2 on the
driving side of a swapped cell; it now checks every output and the edges
at the inputs too.

Register freedom
----------------

A register that would reach its spare group within 52 ps even at
``SDFHx1`` RVT, the weakest flip-flop that the repairs may give it, now
stays free; every other register keeps its cell. The first form, freeing
registers by slack, let the routed repair take 12 of the top's registers to
x1 drives beyond their reach (R83, 996 free at 60 ps; R85, 4 at 30 ps). The
partition of R86 has 376 free registers and the top of R88 261. Sign-off on
R86 (``--only timing,power,electrical``) gives +17.8 ps of setup at SS and
+5.9 ps of hold at FF, at 90.44 mW. The worst setup path is no longer the
reset's fan-out. No RTL change was needed.

After the routed repair ``flow/spare_reach_finish.tcl`` gives any register
still within 1 ps of the limit the next faster flavour of its own size,
where its hold allows: 11 registers in R86 and 1 in R88. At the top the
registers gain more load between the tree and the routed wires than in the
partition, and R87 ended with five over 60 ps (up to 65.4 ps) at the
partition's margins of 8 and 2 ps; R88 sizes the top's registers to 48 ps
and buffers them beyond 54 ps.

Output hold
-----------

The 36 ps between the top's own output hold and flat hold at FF on
``out_data[1059]`` in release 1.3 has two parts, measured on R73 and R75:

====================================================== ===========
part                                                   ps
====================================================== ===========
reference in the partitions, common path credit 24.3   18.0
against 5.8 ps, in the place-and-route timer
sign-off's timer: reference's early arrival and no     about 18
credit, against the late arrival with credit
====================================================== ===========

The hand-off SDC writes the budgets against a literal top register, and the
model folds the whole insertion into its arcs. The chip's registers share
nothing with the block below ``core_clk``, so flat timing in the
place-and-route timer, which takes the late arrival of a reference with
little common path, is the measure that the plan now names (*Erfurt-LSYNC
plan*, section "Output hold and its reference").

R81 was to put a ``BUFx2_ASAP7_75t_SL`` ahead of each late buffer of the
output registers and dropped the 10 ps hold aim. The clock step looked the
late buffer up by the name that it had asked for, but the tool had added a
number to it, so no delay buffer was placed in R81 to R90 and the log line
that claimed one was wrong. Without the aim and without the buffer, flat
hold at FF was +6.17 ps on R81 and +2.49 ps on R88 (``out_data[775]``), as
the register nearest the mean, and with it the common path credit, moved
between layouts. R90 added a second buffer to groups more than 8 ps below
the output registers' mean at SS; at the clock step none was, and its DEF
equals R88's. R92 takes the buffer that the insertion returns and places a
``BUFx12f_ASAP7_75t_SL`` ahead of every late buffer. Of the cells timed for
the step on release 1.3's layout it adds the least, 7.8 ps at FF and
14.7 ps at SS (``BUFx2_ASAP7_75t_SL`` 9.9 and 21.7 ps).
Flat hold at FF is then +6.38 ps, inside a partition, and the output ports
keep more. 34 hold buffers stand on the output paths (1,137 in release 1.3),
counted by walking the final netlist back from the 3,133 output ports.

Skew
----

In release 1.3 the spare-reach step had counted the 48 clock gates of the
error history as registers and put a reach buffer on 13 gated clocks, whose
2,964 registers then ran 20 to 40 ps late. A trial on release 1.3's
placement that moved those 13 gates back up their branches took the top's
sinks from 50.0 to 37.5 ps and skew through the hierarchy from 116.1 to
102.4 ps. The change that stands is at the cause: a clock gate is no
register for the reach, so no reach buffer lands on a gated clock.

================================ ========= ========= ========= =========
figure, SS unless named          R75 (1.3) R81       R88       R92
================================ ========= ========= ========= =========
top's sink spread (flow)         51.2      36.0      35.5      49.2
flat skew, flip-flops            115.8     102.2     102.6     113.9
flat skew with SRAM clock pins   116.1     109.7     103.2     113.9
flat setup                       +3.0      +10.8     +18.4     +18.4
flat hold at FF                  +1.7      +6.2      +2.5      +6.4
hold buffers on output paths     1,137     398       not
                                                     counted   34
================================ ========= ========= ========= =========

The two targets meet on the output registers. Their clock must be later
for flat hold at FF, and on R92 the latest of them set the skew (an output
register at 391.0 ps, against a top history register at 277.1 ps, the
earliest). Without the delay buffer the skew is 103 ps and flat hold rests
on which register stands nearest the mean, 2.5 to 6.2 ps in three layouts.
The release keeps the delay buffer, with flat hold at +6.4 ps and skew at
113.9 ps, within the specification's 120 ps and 3.9 ps over the release's
aim of 110 ps.

Clock transition
----------------

The top's worst clock pin edge at SS is 39.2 ps on R92
(``scripts/clock_slew.tcl`` in ``make check-clocks``), at the input of the
root buffer behind a clock gate: the tree builder roots each gated branch
with a ``BUFx24``, which an ``ICGx1`` drives. The partition's worst is
36.9 ps. R94 gave each buffer behind a clock gate a ``BUFx12f`` instead.
The gated branches then came earlier, the top's sinks spread 50.7 ps, and
the output registers stood 35.4 ps from the clock's mean at SS, over the
34.65 ps that sign-off allows for port registers, so R94 was not kept and
the release keeps R92's 39.2 ps, within the 40 ps limit of the plan and
over this release's aim of 38 ps.

Trial metal-only change
-----------------------

The general metal-only stage ran once on a copy of R86's routed partition
with ``eco/trial_spares.tcl``, which is not released. The script takes the
register with the highest model slew from the reach table
(``g_lane[2].u_lane.u_align.search_data[10]``, 59.0 ps), three more
registers of its group, and wires one spare of every kind in group 52 into
a four-input function that a spare flip-flop counts. 22 of the group's 25
inputs leave the shared tie, which keeps the second inverter and the
flip-flop's scan pins. The stage took 39 s on two threads.

================================== ==================================
item                               result
================================== ==================================
router violations                  0
antenna violations                 0
new and reconnected nets           16, of them 10 new
setup at SS, touched endpoints     +52.9 ps
hold at FF, touched endpoints      +21.3 ps
slew violations                    7, all on the worst-reach
                                   register's net, 60.9 ps
================================== ==================================

The model gave that register 59.0 ps for a wire to its group's centre; with
the four pins that the change adds to its net it reached 60.9 ps routed,
as on release 1.3's layout (61.5 ps by the model, 61.7 ps routed). A
change that reads a register near the limit takes it through a ``BUFx2``
spare, as ``eco_read_at`` does. The same script on release 1.3's partition
also routed clean; the shared tie needed no change to ``flow/eco_spares.tcl``.
