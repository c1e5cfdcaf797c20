Erfurt-LSYNC release 1.7
========================

Release 1.7 mends one more way for a frame that failed its checks to be
released unflagged, after an ``OFFSET`` lowered by one. It keeps release
1.6's outline, pins, pin order, port budgets, clocks, modes, limits and
latencies. It is built from commit 75efe09 (run record *Release 1.7
sign-off*).

What changed from 1.6
---------------------

================================== =========================================== ==============================
change                             reason                                      run record (title)
================================== =========================================== ==============================
a frame's first word cancels the   after an offset lowered by one, an earlier  A shared slot after a lowered
set of every waiting last word of  frame's set landed after the later frame's  offset
its slot                           clear, and a failing later frame was
                                   released unflagged
================================== =========================================== ==============================

What the chip sees
------------------

Where two consecutive frames share a slot after an ``OFFSET`` lowered by
one, the window of that slot releases the later frame, flagged with zeros if
it failed its checks (*Erfurt-LSYNC interface*, section "Elastic buffer").
Release 1.6 released the failing frame's words unflagged when the window
started from one edge before to five edges after that frame's arrival
sample. Everything else at the ports is as in release 1.6. The hand-off
views keep release 1.5's outline, pins and pin order.

Figures
-------

Power at TT on the workload, from the sign-off's power check (S25, S26),
against release 1.6 (S23, S24):

================================== ========== ========== ========== ==========
power, mW                          1.6        1.7        1.6 top    1.7 top
                                   partition  partition  (own)      (own)
================================== ========== ========== ========== ==========
SRAMs                              56.71      56.59      --         --
clock tree and gates               5.55       5.55       4.91       5.21
flip-flops                         11.38      11.41      5.29       5.29
other cells                        9.80       10.03      5.26       5.23
total                              83.43      83.58      15.46      15.73
================================== ========== ========== ========== ==========

The block draws 517.22 mW, within release 1.5's 540 mW, and the partition
83.58 mW, within 86.0 mW. The SRAM row is the macro's typical view with
the sign-off configuration's allowance, so every total is an estimate.

Leakage of the standard cells at SS, by ``scripts/vt_leakage.py`` on the
final DEFs, is 650.7 uW a partition and 5,478.6 uW for the block (626.1
and 5,255.8 uW in release 1.6), against release 1.5's target of 4,387 uW.

Timing at sign-off: setup at SS +18.9 ps in the partition and +18.6 ps at
the top (+17.9 and +17.7 ps in release 1.6), hold at FF +7.4 and +3.3 ps
(+7.1 and +7.0 ps). The top's hold misses release 1.5's +5 ps on a path
from a partition's ``rd_data`` into an output register, read on the
partition's model, where flat timing gives +6.5 ps. Flat timing through the
hierarchy gives +10.8 ps of setup at SS and +6.5 ps of hold at FF, and
skew of 134.6 ps, 156.7 ps with the SRAM clock pins (121.1 and 129.9 ps in
release 1.6).

Clock trees at SS, from the flow's reports of R128 and R129 and of release
1.6's R121 and R122:

=============================== ============ ============ ============ ============
figure at SS                    1.6          1.7          1.6 top      1.7 top
                                partition    partition
=============================== ============ ============ ============ ============
flip-flop latency, mean         212.4 ps     217.8 ps     379.2 ps     387.6 ps
flip-flop spread                27.5 ps      34.8 ps      44.3 ps      44.6 ps
SRAM or partition pin latency   190.3 to     179.5 to     164.0 to     155.3 to
                                210.1 ps     229.6 ps     169.6 ps     166.5 ps
worst tree pin edge             37.4 ps      37.6 ps      34.8 ps      35.2 ps
trunk on the named layers,      96.9%        96.7%        93.3%        93.4%
through the gates
=============================== ============ ============ ============ ============

The routed repair put a BUFx24 on seven of the partition's eight SRAM
clock nets, whose buffers stood 50 to 60 um from their pins, and those
SRAMs came about 20 ps later than in release 1.6. Their write data pins
took 1,375 hold buffers (683 in release 1.6), and the block places 341,340
standard cells (330,891 in release 1.6) against release 1.5's 334,599.
Spares are 1.97% of the partition's cells and 1.42% of the top's, and
every register reaches its spare group within 57.2 ps by the metal-only
change's slew model, with 2 ps kept for the change's routed wire.

Open items
----------

- The release run did not pass in full: both sign-offs and every own check
  passed, and the formal control ``lane_failed_codes`` found no
  counterexample within its 1,800 s (run record *Release 1.7 sign-off*).
  It is a listed miss of ``make check-formal``.

- Skew through the hierarchy at SS: 134.6 ps for the flip-flops and
  156.7 ps with the SRAM clock pins against 120 ps (``signoff/pending``).
- Leakage at SS, 5,478.6 uW for the block against 4,387 uW.
- Placed cells, 341,340 against release 1.5's 334,599.
- The top's hold at FF, +3.3 ps against release 1.5's +5 ps.
- Sign-off's mutant 24, ``out_load`` widened, survives at the top, as in
  releases 1.5 and 1.6. Survivor 90 of S25 and 21, 94, 97, 108 and 109 of
  S26 have no test or proof yet.
- The partition's floorplan utilization, 60.88% against 62%, with the
  outline frozen (``signoff/pending``).

Rebuilding
----------

From a fresh clone, with ``build`` an empty folder or a link to one:

.. code-block:: sh

   make signoff     # both levels to GDS, hand-off views, both sign-offs, own checks, proofs
   make handoff     # the hand-off views, the small ones into views/
   signoff run signoff/link_group.toml --release
   signoff run signoff/lsync_top.toml --release

Release 1.6 rebuilds the same way from a clone checked out at c3c2fd4,
release 1.5 from c03b3c0, release 1.4 from 53ce91d, release 1.3 from
f9d5742, and release 1.2 from 2821109, with ``make signoff`` building its
base and its metal-only change from the patches of ``eco/``. Release 1.1
rebuilds from b106ae0 and release 1.0 from b09f423 (*Erfurt-LSYNC release
1.6* and the release notes before it).
