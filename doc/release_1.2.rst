Erfurt-LSYNC release 1.2
========================

Release 1.2 does two things on the outline, pins, port budgets, clocks,
modes and limits of release 1.1. Both levels carry spare cells in their
base layout, and the partition makes its first functional change with
them in metal and via layers alone: a frame that fails its CRC check, or
its bunch-count check, sets no slot valid bit, so that its release window
flags the link and outputs zeros. It is built from commit 2821109 (run
record *Release 1.2 sign-off*).

What changed from 1.1
---------------------

================================== =========================================== ==============================
change                             reason                                      run record (title)
================================== =========================================== ==============================
spare cell groups in both levels,  a functional fix after tape-out needs       Spare cells in the base of
placed after global placement so   gates and a flip-flop within reach of every both levels
that every register lies within    register, or new base layers
25 um of a group
a failing frame sets no slot valid the clustering engine got the words of a    Release 1.2 as a metal-only
bit (specification, model, bench   frame that failed its checks unflagged      change of the partition
and RTL)
the change made on the routed base no cell added, removed, moved or resized,   same
of the partition from 29 spares,   so that a respin needs only the metal and
116 nets routed again              via masks of the partition
a bench run that carries history   mutant 13 of the top survived release 1.1   Release 1.2 sign-off
entry 1 to a total (``errors``)
the formal proofs in sign-off and  no release may go out without them          Formal proofs in sign-off
in CI, each proof with its
control
the routed repair recovers area    the spares and the change cost power; this  Spare cells in the base of
where setup has 1% of the period   took the partition from 96.35 to 95.67 mW   both levels
to spare
the top's flip-flop power traced   1.3 mW more than in release 1.0 in release  Top flip-flop power: output
                                   1.1                                         registers sized up at
                                                                               placement
flat timing judges the skew with   the SRAMs' clock pins were left out         Flat timing: drivers without
the 48 SRAM clock pins too                                                     parasitics
================================== =========================================== ==============================

The change of behaviour is specified in *Erfurt-LSYNC interface*, section
*Frame checks*, with what a failing frame does to every register that reads
stored frames: ``ARRIVAL_PHASE`` is still updated by a failing frame. The
model follows it with a release switch, and the bench runs the cases of
the change inside its ``errors`` run (``+test=failing`` runs them alone). It had a design review of its own
(*Erfurt-LSYNC design review*, findings 22 to 27). The RTL of ``rtl/`` stays
release 1.1's, which the base is built from; the change is the patch set in
``eco/``, which ``make eco-source`` applies to a copy.

Spare cells
-----------

A group holds two ``INVx1``, a ``BUFx2``, two ``NAND2x1``, a ``NOR2x1``, an
``AOI21x1``, an ``OAI21x1``, an ``AO21x1``, two ``OA21x2``, an ``XOR2x1`` and
an ``SDFHx1``, each input on a ``TIELOx1`` of its own (*Erfurt-LSYNC plan*,
section *Spare cells*).

============================== ============ ============ ===========
figure (R64)                   partition    top          block
============================== ============ ============ ===========
groups                         21           25           151
gates and flip-flops           273          325          1,963
ties                           630          750          4,530
cells                          903          1,075        6,493
share of the routed cells      2.02%        1.58%        1.93%
area, um2                      58.8         70.0         422.8
leakage at SS, uW              3.0          3.3          21.3
used by the release 1.2 change 29           0            174 (29 in each partition)
============================== ============ ============ ===========

How the change was made and checked
-----------------------------------

``make eco-registers`` compares the synthesized netlists of the base and of
the changed RTL with every register as a cut: 24 next states differ, those
of ``entry_set[0..2]`` in the elastic buffer of each lane. ``make
eco-link_group`` copies the routed base into a flow variant of its own and
runs ``flow/eco_failing_frames.tcl``, which gates ``push_complete`` toward
those registers alone with the nearest free spares (two inverters, five
NAND2, five NOR2, four OAI21, eight OA21x2 and five BUFx2), moves the used
inputs off their ties, routes the 116 nets whose connections changed, and
streams the GDS. The top keeps its base layout and takes the changed
partition's views and GDS.

Sign-off checks it. The partition's configuration for the change holds the
base's cells, fill, pins, pin order and outline in ``[frozen]`` against the
base's DEF: 0 cells added, removed, moved or resized, 116 nets rerouted. Its
equivalence check proves the final netlist equal to the synthesized changed
RTL, and its rtl check that netlist equal to the RTL. The layers that differ
from the base are M1 to M6 and V1 to V5 (``scripts/def_changes.py``), so a
respin needs every metal and via mask of the partition and none of its base
layers.

Figures
-------

The figures come from ``make signoff`` on a fresh clone of 2821109: runs
S11 (``link_group``, the base) and S12 (``lsync_top``, the base), S13
(``link_group_eco``, the change) and S14 (``lsync_top_eco``, the top with the
change), with the project's own checks after them (run record *Release 1.2
sign-off*), recorded in ``runs/signoff.csv``.

================================== ============ ============ ============ ============ ============ ============
figure                             1.1          1.2 base     1.2 change   1.1 top      1.2 base     1.2 change
                                   partition    partition    partition                 top          top
================================== ============ ============ ============ ============ ============ ============
sign-off verdict                   PASS         PASS         PASS         PASS         PASS         PASS
setup slack, worst                 +17.7 ps     +20.4 ps     +20.3 ps     +13.5 ps     +11.7 ps     +11.7 ps
hold slack, worst                  +6.3 ps      +10.9 ps     +10.9 ps     +6.1 ps      +6.1 ps      +6.1 ps
static drop, worst rail            0.53%        0.50%        0.50%        1.65%        1.65%        1.65%
power at TT on the workload        94.66 mW     95.67 mW     95.68 mW     594.05 mW    600.16 mW    600.18 mW
                                                                          (block)      (block)      (block)
placed cells                       42,188       44,808       44,808       68,242       68,205       68,205
mutants caught, all and control    100%, 95%    100%, 95%    100%, 95%    93.3%, 95%   96.7%, 95%   96.7%, 95%
================================== ============ ============ ============ ============ ============ ============

Leakage of the standard cells at SS (0.63 V, 100 C) by ``scripts/vt_leakage.py``
on the routed DEFs, fill, decap, taps and SRAMs left out: 385.6 uW a
partition and 4,250.2 uW for the block on R64 with the change, against 557.2
and 5,282.3 uW in release 1.1; the spares leak 21.3 uW of it. The power
check splits the changed partition's 95.68 mW into 56.72 mW for the SRAMs,
8.21 mW for the clock tree, 21.55 mW for the flip-flops and 9.19 mW for the
other cells, against 56.72, 7.88, 20.54 and 9.52 mW in release 1.1.

The change costs nothing measurable in timing: setup at SS moves from
+20.4 to +20.3 ps and hold is unchanged. Its worst path runs through the
spares of lane 7, with +19.6 ps at SS in the flow's report (run record
*Release 1.2 as a metal-only change of the partition*). Across the hierarchy
the flat timing check gives -3.8 ps of setup at SS (open, below) and +2.8 ps
of hold at FF, and a skew of 102.5 ps over the flip-flops and 113.6 ps with
the 48 SRAM clock pins against 120 ps. The block releases eight words per
link every 36 cycles, 6 cycles from release to output on every link, with
the same input latency on every link.

Open items
----------

Each stands in ``signoff/pending`` with its cause, and the README lists it.

- The power at TT stands 1.07% (partition, 95.68 mW) and 1.03% (block,
  600.18 mW) above release 1.1, against at most 1%. Three attempts were made
  (run record *Spare cells in the base of both levels*, section "Power"):
  area recovery in the routed repair, kept; ``SDFHx4`` kept out of the
  flow, 94.33 mW, but a scan input missed setup by 8.4 ps; the dont-use list
  in every repair, 90.46 mW, but the metal-only change could then not reach
  the frame checker's registers of two lanes within the 60 ps slew limit.
  The release keeps the base on which the change is metal-only and meets
  every limit.
- Flat setup through the hierarchy, -3.8 ps at SS in the functional mode on
  the scan input of partition 0's first chain 2 register, a path that
  carries data only while shifting, where it meets by 416 ps. A layout
  margin at the top (run E1) could not mend it, since the top holds only
  the port buffer and the wire of it.
- The partition's spares are 2.10% of its standard cells at placement, over
  the plan's about 2%, because each spare input has a tie of its own.
- The top's strip utilization, 47.37% against 50% at the floorplan, as in
  release 1.1.

The project's own check of the floorplan and the flat timing check print
their items as open; the sign-off command does not read them and passes
both levels.

Rebuilding
----------

From a fresh clone, with ``build`` an empty folder or a link to one:

.. code-block:: sh

   make signoff     # both bases and the change to GDS, hand-off views, four sign-offs, own checks, proofs
   make handoff     # the hand-off views of the change, the small ones into views/
   signoff run signoff/link_group_eco.toml --release
   signoff run signoff/lsync_top_eco.toml --release

Release 1.1 rebuilds the same way from a clone checked out at b106ae0 and
release 1.0 from one checked out at b09f423, their release commits
(*Erfurt-LSYNC release 1.1*, *Erfurt-LSYNC release 1.0*). The flow rebuilds
the same layouts from the same inputs: the release 1.2 run's DEFs of both
levels, base and change, are equal to those of the candidate run on dbd9884,
and its flow figures equal those of runs R64 (run record *Release 1.2
sign-off*).
