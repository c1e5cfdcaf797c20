Erfurt-LSYNC integration
========================

Erfurt-LSYNC is placed on the chip as one hard block, ``lsync_top``, which
holds the six ``link_group`` partitions and the shared logic. The 48 links
from the SerDes enter at the west edge, the aligned frames leave for the
clustering engine at the east edge, and the clocks enter at mid-height of the
east edge. The timing system, the resets, the register ring and the scan
ports are on the north edge. This document gives what the chip needs to
place, connect, clock, reset, supply and test the block. Ports and registers
are specified in *Erfurt-LSYNC interface*, and the sizes and budgets are
derived in *Erfurt-LSYNC plan*.

Release 1.8 keeps the outline, pins, pin order, port budgets, clocks and
modes of release 1.3 and the clock gating of release 1.5, and mends the lane
faults that *Erfurt-LSYNC release 1.6*, *Erfurt-LSYNC release 1.7* and
*Erfurt-LSYNC release 1.8* list. Its layouts are runs R139 of the partition
and R142 of the top. Its timing models hold each level's derates in their
checks, and the chip derates only their delay arcs (section "Views and
corners"). In shift mode ``scan_en`` opens every clock gate. The clock
figures below are those of R139 and R142.
A figure that has not been measured on these layouts names the earlier run
that gave it.

Outline
-------

================================ ==================================================
item                             value
================================ ==================================================
die, origin at the lower left    273.792 x 518.4 um, (0, 0) to (273.792, 518.4) (R34)
orientation                      N, as built
placement grid                   0.192 um, the least common multiple of the M4 to
                                 M7 pitches, on which the die and every pin lie
signal layers used               M1 to M7
supply layers                    M8 and M9 over the whole die
partitions                       six, 4.032 um from the west, north and south
                                 edges, stacked from north to south with channels
                                 of 8.064 um (R34)
standard cells of the top        in the east strip, whose rows are 34.884 um wide
                                 from x = 238.356 um, and in a column of rows
                                 1.458 um wide in the west margin, from x = 0.540
                                 to 1.998 um, which holds the link inputs'
                                 buffers (R34)
================================ ==================================================

The block's tracks start at its own origin with the kit's offsets, so its
origin must lie on a multiple of 0.192 um of the chip's grid to keep its pins
on the chip's tracks. The outline is fixed in the level's configuration, so
it does not follow the netlist.

Pins
----

The pins lie on the die edge. Each west pin drives one ``BUFx4_ASAP7_75t_L``
of the top, placed beside it in the west column of rows, and the buffer
drives the partition pin straight across. The outputs of each partition's
eight links lie on the east edge beside that partition, each link's
``out_flag`` bit followed by its 64 ``out_data`` bits. Neighbouring pins
alternate between the two layers of their edge. Counts and places are those
of the routed layout of R34.

======= =================================================== ====== ============== ===================
edge    ports                                               pins   layers         span (um)
======= =================================================== ====== ============== ===================
west    ``lnk_data``, ``lnk_valid`` (in)                    1,008  504 M4, 504 M6 y 4.688 to 469.692
east    ``out_data``, ``out_flag``, ``out_bunch``,          3,133  1,567 M4,      y 4.112 to 514.284
        ``out_valid`` (out)                                        1,566 M6
east    ``core_clk`` (in)                                   1      M6             y 259.408
east    ``ring_clk`` (in)                                   1      M6             y 259.024
north   ``orb_reset``, ``core_rst_n``, ``ring_rst_n``,      19     M5             x 238.860 to 266.220
        ``ring_in_data``, ``ring_in_frame``, ``scan_en``,
        ``scan_in`` (in)
north   ``ring_out_data``, ``ring_out_frame``,              15     M5             x 251.004 to 272.268
        ``scan_out`` (out)
south   none                                                0
======= =================================================== ====== ============== ===================

``out_bunch`` and ``out_valid`` lie around the two clock pins, between
y 255.900 and 262.476 um. From west to east the north pins are
``orb_reset``, ``core_rst_n``, ``ring_rst_n``, ``ring_in_data``,
``ring_in_frame``, ``ring_out_data``, ``ring_out_frame``, ``scan_en``,
``scan_in`` and ``scan_out``, about 1.01 um apart. A pin is
0.084 x 0.024 um on M4, 0.024 x 0.084 um on M5 and 0.070 x 0.032 um on M6.
The pins were counted on the flow's final DEF of R33, and those of R34 are
the same.

Port timing
-----------

Port budgets count from the mean clock arrival at the block's registers, at
every corner, and not from the clock pin. The mean arrival of ``core_clk``
at the top's flip-flops lies 363.2 ps after the edge at the pin at SS and
243.0 ps at FF (R142), so the chip's registers that exchange data with the
block are clocked close to that arrival. A budget is the time that the chip may take outside the block.
Every input is timed with a ``BUFx4_ASAP7_75t_L`` driver and every output
with a 5 fF load.

=============================== ===== =========== ==================== =================
ports                           edge  clock       setup, outside       hold, outside
=============================== ===== =========== ==================== =================
``lnk_data``, ``lnk_valid``     west  core_clk    input 245 ps         input 0 ps
``out_*``                       east  core_clk    output 310 ps        output 0 ps
``orb_reset``                   north core_clk    input 280 ps         input 0 ps
``ring_in_*``                   north ring_clk    input 5 ns           input 0 ns
``ring_out_*``                  north ring_clk    output 5 ns          output 0 ns
``scan_in``, ``scan_out``       north chain's     half its clock's     0
                                      clock       period
``scan_en``                     north core_clk    half the period      0
``core_rst_n``, ``ring_rst_n``  north none        asynchronous         none
=============================== ===== =========== ==================== =================

An input with a setup budget of 245 ps must be stable at its pin 245 ps
after the mean arrival of the edge that launched it, and an input with a
hold budget of 0 ps must not change at its pin before the mean arrival of
that edge. An output with a budget of 310 ps leaves the chip 310 ps of the
period for its wire and the capturing register's setup, and it may change
at its pin as early as the mean arrival of the edge that launches it. A
link input passes its buffer in the top and is registered in the partition
(``link_rx``), within the 245 ps (R142). A reset pin reaches only its
synchronizer, within one core cycle.

Clocks
------

``core_clk`` (693 ps) and ``ring_clk`` (10 ns) are asynchronous to each other,
and the block assumes no phase between them. Both enter at mid-height of the
east edge, and each reaches every register of the block, the partitions'
included, through one tree of SLVT buffers. The tree is balanced except at
the output registers, which hang one buffer stage behind their leaves
(*Erfurt-LSYNC plan*, section "Latency targets").

.. list-table::
   :header-rows: 1
   :widths: 52 17 17 14

   * - figure
     - SS
     - FF
     - run
   * - ``core_clk``, pin to mean arrival at the top's flip-flops
     - 363.2 ps
     - 243.0 ps
     - R142
   * - ``core_clk``, pin to the partitions' clock pins
     - 150.7 to 156.0 ps
     - 102.9 to 107.2 ps
     - R142
   * - ``ring_clk``, pin to mean arrival at the top's flip-flops
     - 191.4 ps
     - 132.4 ps
     - R142
   * - arrival spread over the top's flip-flops, latest less earliest
     - 41.9 ps
     - 26.5 ps
     - R142
   * - port registers from the clock's mean
     - within 25.8 ps
     - within 16.1 ps
     - R142
   * - skew through the hierarchy, flip-flops
     - 118.2 ps
     - 75.0 ps
     - R139, R142
   * - skew through the hierarchy with the 48 SRAM clock pins
     - 132.2 ps, **over** the 120 ps limit
     - 79.1 ps
     - R139, R142
   * - worst transition at a pin of the clock tree at any corner, top and
       partition
     - 33.7 ps and 38.0 ps
     -
     - R142, R139

The arrivals and spreads are those of the flow's final report, which gives
the arrival midway between the early and the late reading and reports no TT
corner. The skew of ``core_clk`` through the hierarchy is limited to
120 ps and is measured by flat timing of both layouts
(``check-flat-timing``). It meets the limit at SS for the flip-flops and
misses it by 12.2 ps with the SRAM clock pins, which the chip must allow
for at the block's registers (*Erfurt-LSYNC plan*, section "Clock skew budget").
The chip's skew to the block's clock pin is not part of that budget. It
enters the port budgets instead, because they count from the block's own
mean arrival. Each clock is timed with 21 ps of setup and 8 ps of hold
uncertainty, and no other allowance is made for jitter at the pin. Every pin
of a clock tree keeps a transition of at most 40 ps. In the ``shift`` mode
both clocks run at 10 ns.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low, may be
asserted at any time, alone or together, and are synchronized inside the
block. The logic behind the synchronizers resets synchronously, so each
clock must run for the whole time that its reset is low.

============== =================== ==================================================
reset          low for at least    sequence
============== =================== ==================================================
``core_rst_n`` 160 core cycles     the ring nodes refuse transfers within two ring
                                   cycles; the core domain of every level takes
                                   its reset values on the 98th core edge after
                                   the first low sample, on one cycle; it leaves
                                   reset on the fourth core edge after the first
                                   high sample
``ring_rst_n`` 8 ring cycles       clears the ring's packet and handshake state; the
                                   ring side leaves reset on the fourth ring edge
                                   after the first high sample, and bytes sampled
                                   on ``ring_in_*`` before that edge are lost
============== =================== ==================================================

After power-up both resets must be held low for their minimum lengths with
the clocks running. Run C2 released them from an unknown start in four-state
simulation of the RTL and the synthesized netlists and found every control
output defined. After core reset the time base runs but is not aligned, and
every link is masked until the first ``orb_reset``. The ring nodes accept
transfers again some ring cycles after the core domain leaves reset, and
``out_valid`` stays low while it is in reset.

Power
-----

The block has one supply, VDD, and its ground, VSS, at 0.7 V nominal. In
the layout of R34 each rail's pin is its set of M9 straps over the whole
height of the die, 2 um wide, which is the widest that the rules allow, and
8 um apart. VSS has 34 of them from x = 8.54 to 272.54 um, and VDD has 33
from x = 12.54 to 268.54 um, each 4 um east of a VSS strap. M8 below them
carries straps of the same width and pitch across the die, VSS from
y = 4.54 um and VDD from y = 8.54 um. The chip's bump array feeds the M9
straps at the points that the sign-off configuration of the top lists as its
power sources, which lie at strap centres on a 40 um pitch.

===== ====== ===== ============================ ============================
rail  points layer x (um)                       y (um)
===== ====== ===== ============================ ============================
VDD   91     M9    28.54 to 268.54, every 40    12.864 to 492.864, every 40
VSS   84     M9    8.54 to 248.54, every 40     32.864 to 472.864, every 40
===== ====== ===== ============================ ============================

.. list-table::
   :header-rows: 1
   :widths: 50 22 28

   * - figure
     - value
     - run
   * - power of the block, workload at TT
     - 507.7 mW
     - S22, on R111 and R112
   * - power of one partition, of which its SRAMs
     - 82.0 mW, 56.6 mW
     - S21, on R111
   * - power of the top's own cells, of which leakage
     - 15.8 mW, 0.26 mW
     - S22, on R112
   * - current of each rail at 0.7 V
     - 725 mA
     - S22
   * - mean current a feed point, VDD and VSS
     - 7.97 mA and 8.63 mA
     - S22
   * - largest current in one grid segment, VDD and VSS
     - 5.48 mA and 6.35 mA
     - S22
   * - leakage of the standard cells of all levels, SS and TT
     - 5,735.0 uW and 824.1 uW
     - R111 and R112
   * - static drop of a partition, VDD and VSS
     - 0.43% and 0.55%
     - S21
   * - static drop of the top, VDD and VSS
     - 1.15% and 1.34%
     - S22
   * - share of the 3% left to the chip, VDD and VSS
     - 1.42% and 1.11%
     - S21, S22

The power is that of the workload simulation at TT on the layouts of release
1.5, and the top counts each partition with the 82.0 mW of the partition's
own run. The current rows are read from the top's drop check in
S22 by ``scripts/rail_currents.py``, from the check's segment currents of
each rail (``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` of the run's
folder, column ``Current``). A feed point's current is the sum over the
segments that leave its box, because every node inside the box is held at
the supply, and the boxes and the supply are those of the check's own script
for the net (``ir/VDD.tcl``, ``ir/VSS.tcl``). The mean divides the rail's
sum by its feed points, and the largest segment is the largest value of
the column. The feed points of each rail carry the power over 0.7 V to
within 0.01%, and the script fails where they differ by more than 1%.
The simulation has no cell delays, so glitch power is left out. The power
check weighs each cell's leakage states by the simulated activity. The
leakage row is the kit's leakage figures summed without activity
(``scripts/vt_leakage.py``), fill, decap and taps left out.

The top's drop check in S22 takes the power of its own cells and each
partition's power from the partition's run S21, 507.7 mW in all, from which
the currents follow (725.2 mA a rail). It spreads each partition's load
along the partition's M6 supply pins. The busiest feed points are in the
northern row, 10.11 mA on VDD at (68.54, 492.864 um) and 11.97 mA on VSS at
(208.54, 472.864 um), and the largest segment currents lie in the M9 straps
just north of them. The worst points of the drop are core-clock buffers of
the strip, at (241.4, 21.3 um) on VDD and (250.8, 517.3 um) on VSS. A
partition's own segment currents were not read again for release 1.5; in
release 1.3 (S17, 90.5 mW) each rail carried 129.3 mA over the 645 pieces
of its M6 pins, and no segment more than 0.51 mA. VSS reads the larger
drop, and its feed points stop 20 um further south and 20 um further west than
those of VDD. A partition's drop is measured from ideal sources at its own
pins.

The static drop of each rail is limited to 3% from ideal sources at the feed
points, 1% inside a partition and 2% in the top's grid. The two levels take
1.58% of VDD and 1.89% of VSS (S21, S22), which leaves 1.42% (9.9 mV) on VDD
and 1.11% (7.8 mV) on VSS to the chip for the package and the bumps. These
shares are lower bounds, because the top's worst point is one of its own
cells and not a partition pin, so no cell sees both levels' worst drop. The
power of the SRAMs is only what the kit's model and the sign-off
configuration state, so the currents and drops are estimates. The power of
release 1.5 stands 10.6% below release 1.4's 567.8 mW (*Erfurt-LSYNC release
1.5*, section "Figures").

Scan
----

The block has six scan chains, stitched by location after placement. No
chain mixes clocks or ends on a synchronizer's first stage.

===== ========== =================================================== ========
chain clock      content                                             length
===== ========== =================================================== ========
0     core_clk   the first core chain of every partition, in order   16,008
1     core_clk   the second, likewise                                16,008
2     core_clk   the third, likewise                                 16,020
3     ring_clk   the ring chain of every partition, then 89 top      581
                 registers
4     core_clk   core registers of the top                           8,166
5     core_clk   core registers of the top                           8,164
===== ========== =================================================== ========

The lengths were traced from each ``scan_in`` pin on the flow's final DEF of
R32 and R34, and they add up to the 64,947 flip-flops of the block (8,088 a
partition and 16,419 in the top). Each partition's core chains hold 2,668,
2,668 and 2,670 flip-flops and its ring chain 82. In the ``shift`` mode
``scan_en`` is 1 and both clocks run at 10 ns. In the ``func`` mode
``scan_en`` must be held at 0. The scan flip-flops have inverting outputs,
so a chain's output polarity follows its stitching. Run C2 shifted every
chain of the layouts of commit 50e30bf, in the polarity of each, with ones,
zeros and a 64-bit pattern, and every chain passed. No shift check has been
recorded on R32, R33 or R34.

Spare cells and metal-only changes
----------------------------------

Both levels carry groups of spare cells (*Erfurt-LSYNC plan*, section
"Spare cells"). Each group holds two ``INVx1``, a ``BUFx2``, a
``NAND2x1``, a ``NOR2x1``, an ``AOI21x1``, an ``OAI21x1``, an ``AO21x1``, an
``OA21x2``, an ``XOR2x1`` and an ``SDFHx1``, with every input on one
``TIELOx1``. Instances are named ``spare_<group>_<index>``, the tie
``spare_<group>_tie`` on the net ``spare_<group>_low``. Every register lies
where a new wire from its output to the centre of its nearest group keeps
60 ps by the slew model below, except those that ``signoff/pending``
lists.

============ ====== ============ ====== ============================
level        groups gates, flops ties   worst new wire, model (R73,
                                        R75)
============ ====== ============ ====== ============================
link_group   59     649          59     62.3 ps, 5 registers over 60
lsync_top    85     935          85     60.3 ps, 1 register over 60
============ ====== ============ ====== ============================

A later functional fix is made on the released routed database of the level
as a stage of its own, in the flow variant ``eco``:

1. Synthesize the changed RTL and list the registers whose next state
   changes (``make eco-registers``, which compares the two synthesized
   netlists register by register with ``scripts/register_changes.py``).
2. Write the change script on the procedures of ``flow/eco_spares.tcl``.
   It loads ``6_0_base.odb`` with its SDC and parasitics, calls
   ``eco_start``, takes free spares by kind and distance (``eco_take``,
   ``eco_nearest``, ``eco_gate``, ``eco_inverter``), moves their inputs off
   the tie onto the signal (``eco_wire``), cuts a long wire with free
   ``BUFx2`` spares (``eco_carry``), calls ``eco_reroute`` and
   ``eco_write_reports``, and writes ``6_1_fill.odb``. No cell is added,
   removed, moved or resized. A tie stays in place when its inputs are taken.
3. Run ``make eco-link_group ECO_SCRIPT=<script> ECO_BASE=<released
   partition>``, then ``make views-link_group_eco`` and ``make eco-lsync_top
   ECO_TOP_BASE=<released top>``. ``ECO_WORK`` and ``ECO_TOP_WORK`` move the
   work folders away from ``build/flow``. Without ``ECO_SCRIPT`` the targets
   stop before anything is built.
4. Check the stage's reports in ``reports/asap7/link_group/eco``: no router
   marker or antenna fault, no slew or capacitance violation, setup and hold
   met into the endpoints after the touched nets (before and after the
   change), 0 cells added, removed, moved or resized in the DEF comparison
   (``6_eco_layers.txt``, whose last line lists the changed layers and so
   the masks that a respin needs), and only the touched nets rerouted.
5. Sign the change off in a configuration of its own, a copy of
   ``signoff/link_group.toml`` whose files name the change's DEF, GDS and
   synthesized netlist, with a ``[frozen]`` table that keeps the base's
   layers, pins, pin order and outline against the released DEF. The top's
   configuration takes the changed partition's views and the merged GDS.

The slew model of a new wire adds 2.3 ps a um and 7 ps for its pin, both
divided by the driver's drive, to the slew that the driver has in the base.
A spare far from the logic that it serves can leave a pin over the
transition limit, which the stage report and sign-off's ``electrical``
check show. Release 1.2 made the failing-frame rule in this way from 29
spares of its partition, rerouting 116 nets on M1 to M6. The stage has
been run on the partition of release 1.4 with the trial change
``eco/trial_spares.tcl``, which wires one spare of every kind of the group
nearest the worst-reach register and moves 22 of the group's 25 inputs off
its shared tie (run record *Timing models, margins and spare reach*). It
routed with no marker and no antenna fault. The worst-reach register's
net, 59.0 ps by the model, reached 60.9 ps with the four pins that the
change added, so a change that reads a register near the limit takes it
through a ``BUFx2`` spare (``eco_read_at``). The trial was not kept. The top
merge, ``make eco-registers``, the equivalence run on a change's netlist and
sign-off of a change have not been run in this form since release 1.2.

Views and corners
-----------------

The block is signed off at three corners of the kit, with one set of RC
rules for all of them.

====== ============= ============================================
corner conditions    used for
====== ============= ============================================
SS     0.63 V, 100 C setup, with 10% late derate (5% OCV, 5%
                     aging), and hold
TT     0.7 V, 25 C   power, static drop, clock transition
FF     0.77 V, 0 C   hold, with 10% early derate
====== ============= ============================================

The top's Liberty models hold the block's own derates in their setup and
hold checks, and none in their delay arcs. The chip applies its usual derates
to the models' delay arcs, as it does to its own cells, and adds no derate or
margin to their checks. A check joins the block's late data path and early
clock path into one value that no derate of the chip can reach, so the checks
must carry them already (the hand-off notes, section *Timing models*).

The SRAMs have a typical view only and take a 10% derate for it with the
aging derate on top, so every path through them is an estimate. The views
that the chip reads, their files and the runs that wrote them are listed in
*Hand-off views*. The committed views are those of hand-off run H8, built
on the layouts of R91 and R92 (release 1.4).

Known limits
------------

The release candidate run on R32 and R33 passed every check of the partition
that applies to it. In the top every such check passed except the static
drop, which read 6.54% on VDD and 5.98% on VSS through the old M8 and M9
straps of R33.
On R34 only the top's drop check has been run. The list of pending sign-off
items is empty. The run record *Closure of both levels: supply, port
buffers, clock trees and hold* gives the checks that these layouts pass. The
figures below have small margins or were not measured on the present
layouts:

.. list-table::
   :header-rows: 1
   :widths: 56 30 14

   * - item
     - figure
     - run
   * - flat setup at SS, worst on the first partition's scan input in the
       ``func`` mode
     - +8.44 ps
     - R32, R33
   * - flat hold at FF
     - +4.21 ps
     - R32, R33
   * - trunk wire of the top's tree on M6 and M7, against at least 90%
     - 93.7%
     - R34
   * - port registers' spread from the clock's mean, against 34.65 ps
     - 21.3 ps at SS
     - R34
   * - ``core_clk`` latency at TT
     - 263.1 ps on R33, not measured on R34
     - release candidate run on R32 and R33
   * - sign-off of the top other than its static drop
     - not run on R34
     - R34
   * - static drop left to the chip on VSS
     - 0.86% (6.0 mV)
     - R32, R34
   * - scan shift
     - not recorded on these layouts
     - C2

The SRAM of the kit has no layout, so its cell is empty in the GDS of both
levels, and the kit has no LVS deck and no antenna rules. The scan check
shifts only, so capture and the scan paths' hold are left to timing, and the
chains' polarities are not tabulated here. The hold budget of 0 ps at the
ports costs 3,415 hold buffers on R32 and R34, 535 between the top's output
registers and its pins and 480 between each partition's ``lnk_data`` pins and
their registers. The plan lists these groups for recovery once chip
integration confirms a larger budget, with 4,311 buffers on R32 and R33
(*Erfurt-LSYNC plan*, section "Placed size"). The top holds 5,431 hold
buffers on R34 against 4,688 on R33, and 2,089 of them now lie in front of
the output registers, where R33 had 1,066.
