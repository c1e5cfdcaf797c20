Erfurt-LSYNC release 1.4
========================

Release 1.4 lays both levels out again for margin, with release 1.3's
outline, pins, pin order, port budgets, clocks, modes, limits, RTL and
testbench. Its timing models now carry each level's derates in their
checks, setup at SS keeps at least 15 ps at each level, the output
registers' clock rather than hold buffers carries the output hold, and every
register reaches its spare group within the metal-only change's slew limit.
It is built from commit 53ce91d, the flow of caff61a with its hand-off
views (run record *Release 1.4 sign-off*).

What changed from 1.3
---------------------

================================== =========================================== ==============================
change                             reason                                      run record (title)
================================== =========================================== ==============================
checks of each Liberty model from  a check at an input joins the level's late  Timing models, margins and
a model written with the corner's  data path and early clock path, which no    spare reach
derates, delay arcs from one       derate of the level above reaches; the 1.3
without                            models were up to 31.7 ps optimistic
``check-model-timing`` in the own  holds every partition pin and every port of same
checks                             the block to within 3 ps of the reference
no 25 ps on the partition clock    the models now carry the difference         same
pins, no 10 ps output hold aim
repairs after the tree aim at      the partition ended at +0.9 ps with         same
16 ps of setup; flavour recovery   repairs aimed at 0 ps; the margin alone
after the routed repair            took its leakage from 417.5 to 623.7 uW
registers that reach their spare   every register kept its cell in 1.3, so     same
group at any drive stay free       the repair could neither size nor buffer
                                   behind one
a register near the reach limit    the routed wires raise a few outputs'       same
after routing takes a faster       slews by some ps over the tree's estimate
flavour of its footprint; wider
reach margins at the top
clock gates are no registers for   reach buffers on 13 gated clocks made       same
the spare reach                    2,964 registers 20 to 40 ps late
a ``BUFx12f`` ahead of each late   flat output hold at FF, without the 1,137   same
buffer of the output registers     hold buffers of release 1.3
================================== =========================================== ==============================

What the chip does differently
------------------------------

The chip applies its own derates to the delay arcs of ``lsync_top``'s
models, as it does to its own cells, and adds nothing to their setup and
hold checks, which hold the block's derates. Release 1.3's models needed a
margin on every input check that the notes did not give. The resets
``core_rst_n`` and ``ring_rst_n`` keep their bound from the hand-off SDC on
the block's netlist, since a model folds the clock latency into its checks.
The output budgets count from the late arrival of a register near the
block's mean, with no common path below ``core_clk`` (*Erfurt-LSYNC plan*,
section "Output hold and its reference").

Figures
-------

Power at TT on the workload, from the sign-off's power check (S19, S20),
against release 1.3 (S17, S18):

================================== ========== ========== ========== ==========
power, mW                          1.3        1.4        1.3 top    1.4 top
                                   partition  partition  (own)      (own)
================================== ========== ========== ========== ==========
SRAMs                              56.68      56.68      --         --
clock tree                         7.30       7.30       8.02       8.75
flip-flops                         16.93      16.92      11.54      11.84
other cells                        9.60       9.55       4.98       4.51
total                              90.51      90.44      24.55      25.10
================================== ========== ========== ========== ==========

The block draws 567.75 mW (567.62 mW in release 1.3) and the partition
90.44 mW. The top's clock tree draws 0.73 mW more for the delay buffer
ahead of each late buffer of the output registers, and its other cells
0.47 mW less with 627 fewer hold buffers. Leakage of the standard cells at
SS is 410.6 uW a partition and 4,177.7 uW for the block (417.5 and
4,941.9 uW in release 1.3), by ``scripts/vt_leakage.py`` on the final DEFs:
the flavour recovery after the routed repair left the top 8.6% SLVT cells
(17.1% in release 1.3) and the partition 1.4% (1.6%).

Timing at sign-off, in the worst mode and corner: setup at SS +17.8 ps in
the partition and +19.1 ps at the top (+0.9 and +29.4 ps in release 1.3),
hold at FF +5.9 and +6.5 ps (+6.2 and +7.1 ps). Flat timing through the
hierarchy gives +18.4 ps of setup at SS and +6.4 ps of hold at FF (+3.0 and
+1.7 ps), and skew with the SRAM clock pins of 113.9 ps (116.1 ps). Every
partition pin and every port of the block is timed by the models within
1.3 ps of the reference (``check-model-timing``).

Spares: 59 groups of 12 cells in the partition and 84 at the top, 1.72% and
1.66% of the standard cells at placement. A new wire from every register to
its nearest group keeps 60 ps by the metal-only change's slew model, at
59.0 ps in the partition and 57.6 ps at the top. The block places 334,599
standard cells (335,777 in release 1.3).

Open items
----------

- The top's strip utilization, 46.98% at the floorplan against the plan's
  50%, with the outline frozen (``signoff/pending``).
- Skew through the hierarchy is 113.9 ps at SS, within the specification's
  120 ps but over the release's aim of 110 ps. The output registers' delay
  buffer, which carries flat output hold at FF (+6.4 ps), makes the latest
  sink (run record *Timing models, margins and spare reach*, section
  "Skew").
- The top's worst clock pin edge at SS is 39.2 ps, within the plan's 40 ps
  but over the release's aim of 38 ps (same run record, section "Clock
  transition").

Rebuilding
----------

From a fresh clone, with ``build`` an empty folder or a link to one:

.. code-block:: sh

   make signoff     # both levels to GDS, hand-off views, both sign-offs, own checks, proofs
   make handoff     # the hand-off views, the small ones into views/
   signoff run signoff/link_group.toml --release
   signoff run signoff/lsync_top.toml --release

Release 1.3 rebuilds the same way from a clone checked out at f9d5742, whose
layouts equal those of its figures' commit f32d4b2. Release 1.2 rebuilds
from 2821109 (the README and records of 2687020), with ``make signoff``
building its base and its metal-only change from the patches of ``eco/``.
Release 1.1 rebuilds from b106ae0 and release 1.0 from b09f423
(*Erfurt-LSYNC release 1.3*, *Erfurt-LSYNC release 1.2*, *Erfurt-LSYNC
release 1.1*, *Erfurt-LSYNC release 1.0*).
