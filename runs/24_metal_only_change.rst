Release 1.2 as a metal-only change of the partition
===================================================

Release 1.2 (*Erfurt-LSYNC interface*, section *Frame checks*) lets a
frame that fails its CRC or bunch-count check be written without setting
its slot valid bit. In the partition this is one term in each lane's elastic buffer:
``push_set`` becomes ``push_complete && !frame_failed``, with
``frame_failed = err_crc || err_bunch`` from the frame checker's registers.
After the design review of the change, ``frame_stored`` (ARRIVAL_PHASE)
still reads ``push_complete``. The change is made on the routed base of
the partition with spare cells (R64 in the release) from those spares, with
metal and vias alone (runs M1 to M4 of the table of runs).

Registers that change
---------------------

``make eco-registers`` compares the synthesized netlists of the base and of
the patched RTL with every register as a cut (``scripts/register_changes.py``,
in runs M3 and M4). 24 of 8,088 next states differ, those of
``entry_set[0..2]`` of ``u_buffer`` in each of the eight lanes. Every other
next state is proved equal, ``frame_stored`` included. The layout script
gates these registers by name and stops if the list differs from them.

How the change is made
----------------------

``make eco-link_group`` copies the base's final database into the flow
variant ``eco`` and runs ``flow/eco_failing_frames.tcl``. In each lane it
finds ``push_complete`` as the net nearest ``entry_set`` and
``frame_stored`` that all of them read and that reaches no other register,
port or macro. In every lane this is the output of an OR5 that carries the
complement. Its polarity follows from the plain gates between it and
``frame_stored``. The loads of that net that lead to ``entry_set`` alone
(two to four OA33 inputs in each lane, one of them through a buffer in lane
2) then read ``push_complete_n | !good`` instead. A spare NAND2 or OAI21
with a spare inverter makes it, and ``good`` comes from a spare OA21x2 with
both OR inputs on ``err_crc``'s QN and its AND input on ``err_bunch``'s QN.
Each spare is the free one nearest the cells it serves. The OA21 is chosen
by the slews that the frame checker's nets would reach, and a wire longer
than its driver can carry within the 60 ps transition limit takes the
nearest spare BUFx2. No cell is added, removed, moved or resized. The 116
nets whose connections changed lose their wires and are routed again by an
incremental global route and a detailed route. The router left no
violation and no antenna fault, and DRT-1231 did not occur. The flow's own
final report, the stage report and the GDS merge then run as for the base.

Two earlier forms did not hold. Run M1 built each register's new next
state at its D pin from the nearest spares. It was logically right, but the
cells that drive those D pins (mostly NOR2xp33) are sized for one short
wire, and the wires to spares 5 to 20 um away broke the 60 ps transition at
SS on 165 pins (worst 180 ps, signoff ``electrical``). Run M2 gated
``push_complete`` for all its loads, as the first form of the patch asked;
after the review kept ``frame_stored`` on ``push_complete``, the ``equiv``
and ``rtl`` checks failed on the eight ``frame_stored`` registers. Run M3
gates only the loads toward ``entry_set``.

Results
-------

Runs M3 and M4 are the same scripts (commit 4dc893e) on two bases of the
partition, routed from the working trees on 2108388 and 03b18e8 with the
same 21 spare groups. Both used the same 29 spares:

================= ====== ==== ====
cell              before used left
================= ====== ==== ====
INVx1                 42    2   40
NAND2x1               42    5   37
NOR2x1                21    5   16
OAI21x1               21    4   17
OA21x2                42    8   34
BUFx2                 21    5   16
AOI21x1               21    0   21
AO21x1                21    0   21
XOR2x1                21    0   21
SDFHx1                21    0   21
================= ====== ==== ====

The NOR2 and the second NAND2 of a lane serve as inverters with both inputs
on one net.

Timing from the stage report and ``flow/eco_report.tcl`` on each base and
its change (ps); the changed registers are the 24 ``entry_set``:

=============================================== ======= ======= ======= =======
figure                                          base    M3      base    M4
=============================================== ======= ======= ======= =======
setup, worst, SS                                  +28.2   +28.2   +12.0   +12.0
setup, worst, FF                                 +140.4  +140.5  +130.2  +130.2
hold, worst, SS                                   +28.3   +28.3   +33.5   +33.5
hold, worst, FF                                   +10.3   +10.3   +12.5   +12.5
setup into the changed registers, SS             +153.8   +60.8  +113.7   +19.6
setup into the changed registers, FF             +377.4  +342.5  +374.6  +331.1
hold into the changed registers, SS               +93.0   +93.7   +94.0   +94.1
hold into the changed registers, FF               +43.8   +43.8   +43.7   +43.7
pins over the 60 ps transition (stage report)         0       0       0       0
=============================================== ======= ======= ======= =======

Sign-off timed M3 at +34.1 ps setup (SS) and +7.1 ps hold (FF), and M4 at
+20.3 ps and +10.9 ps. The worst path through the new logic is the worst
into the changed registers, in both runs in lane 7; in M4, at SS::

  g_lane[7].u_lane.u_decode.dec_locked$_SDFF_PP0_/QN    307.1
  _56929_/Y (OR5x2, push_complete_n)                    605.8
  spare_1_5/Y (NOR2x1 as inverter)                      640.8
  spare_1_7/Y (OAI21x1)                                 657.6
  spare_1_2/Y (BUFx2)                                   697.2
  _58859_/Y (OA33x2)                                    776.5
  g_lane[7].u_lane.u_buffer.entry_set[1]$_SDFFE_PP0P_/D 798.6, required 818.2, slack +19.6

The spares add 91 ps to it, because lane 7's nearest group lies 13 um
from its elastic buffer. The worst hold path through them has +67.3 ps at
FF (+63.7 ps in M3).

``scripts/def_changes.py`` on each pair of DEFs: no cell, pin or supply
wire differs. 116 nets have other wiring, 29 of them new and 87
reconnected, and no other net moved. The layers that differ are M1 to M6
and V1 to V5, so a respin needs every metal and via mask of the partition,
M1 included because the new vias to the cells' pins land on it. The cell
layers below M1 are unchanged, and M7 and above belong to the top.

Sign-off of ``signoff/link_group_eco.toml`` ran ``--only logic,timing`` and
then ``--only layout,decks`` on M3 and on M4. In both runs size,
structure, frozen, equiv, rtl, crossings, parasitics, electrical, slack,
corners, exceptions, clocks, constrained, sdc, placement, grid, macros,
lvs, routing, power, ir and drc passed, and antenna has no rules on this
kit. The frozen check counted 0 cells added, removed, resized or moved and
116 nets rerouted. Power on the workload was 96.4 mW for M3 and 95.7 mW
for M4.

Other bases and other slew models
---------------------------------

The base of M4 is R64, which the release keeps. On R66, whose repairs kept
the platform's thin drives and ``SDFHx4`` out (run record *Spare cells in
the base of both levels*), the frame checker's registers of lanes 0 and 1
lie 14 um from the nearest spare group, and the same script left 23 pins
over 60 ps (M5). A stricter slew model (twice the slope of a new wire, a
flip-flop's output taken as a third of its drive, a NOR2 on the inverters
that the base drives from the error registers, an OA21x2 as a repeater)
left 11 (M6). Buffers added beside the weak drivers, with every base cell
kept in place and the fill laid again, mended the slews but missed setup by
13 ps on the new logic (M7), so that fallback was not kept. The stricter
model then left 16 pins over the limit on R64 (M8), where the script of
4dc893e leaves none, and the release keeps 4dc893e's script.

Not checked
-----------

The function group (bench, gatesim, coverage, mutants) was not run on this
configuration, nor the whole sign-off in one run. The top was not timed or
signed off with the changed partition's views (``make
views-link_group_eco``). The GDS was not compared layer by layer; the layer
list comes from the DEFs, from which the GDS is streamed. The spares are
chosen by distance and by estimated slews, so a base with other spare
places can leave pins over the transition limit: the stage report's
``slew_violations`` shows it, and sign-off's ``electrical`` fails on it.
