Erfurt-LSYNC release 1.5
========================

Release 1.5 gates the clocks of the register banks that load on a small
share of cycles, for power, with release 1.4's outline, pins, pin order,
port budgets, clocks, modes, limits, latencies and testbench. Every output
of both levels is the same as in release 1.4 on every cycle, from power-up.
It is built from commit c03b3c0, the flow of 69be1d8 with the hand-off views of R111 and R112 (run record *Release 1.5 sign-off*).

What changed from 1.4
---------------------

================================== =========================================== ==============================
change                             reason                                      run record (title)
================================== =========================================== ==============================
128 clock gates a partition and 97  a flip-flop that holds its value drew       Register clock gating
more at the top, each bank's        about 1.7 uW for its clock pin, against
enable multiplexer removed          0.02 uW behind a gate
assertions on every gate's          a widened enable is invisible at the        same
window and on each gated clock      ports of banks whose input holds still
the partition output register       it has no reset, and a release cycle of     same
opens on the core reset             36 or more brings no window
each gate at the middle of its      the placer left gates up to 190 um from     Clock trees through the gates
bank, one root buffer beside it,    their banks, and a ``BUFx24`` root loaded
picked from ``BUFx6f`` to           the gate's output past 40 ps
``BUFx24``
SRAMs hung by arrival               the free tree's nearest leaves stood at     same
                                    every level once the banks took their own
a guard for one-drive outputs       a full adder's sum reached 81 ps at a       same
before the detailed route           wire buffer 8 um away
a buffer ahead of each partition    the partitions' flip-flops came before      same
clock pin at the top                the top's, which set the block's skew
trunk share with a gate's clock     the router lays a net that reaches a gate   same
pin as a sink                       on the signal layers
spare reach with 2 ps for the       release 1.4's trial routed 1.9 ps over      same
change's wire                       the model
================================== =========================================== ==============================

What the chip sees
------------------

Nothing at the ports changes. The hand-off views have release 1.4's
outline, pins and pin order; the partition's clock latency grew by about
30 ps at SS, which its timing model carries, and the top balances to it.
In shift mode ``scan_en`` opens every gate, so the chains shift as before.

Figures
-------

Power at TT on the workload, from the sign-off's power check (S21,
S22), against release 1.4 (S19, S20):

================================== ========== ========== ========== ==========
power, mW                          1.4        1.5        1.4 top    1.5 top
                                   partition  partition  (own)      (own)
================================== ========== ========== ========== ==========
SRAMs                              56.68      56.60      --         --
clock tree and gates               7.30       5.23       8.75       5.44
flip-flops                         16.92      10.88      11.84      5.25
other cells                        9.55       9.27       4.51       5.08
total                              90.44      81.98      25.10      15.77
================================== ========== ========== ========== ==========

The block draws 507.67 mW (567.75 mW in release 1.4), within the
release's 540 mW, and the partition 81.98 mW, within 86.0 mW. Against
release 1.4 the partition's flip-flops draw 6.04 mW less and its clock tree
with its 128 gates 2.07 mW less; the top's flip-flops draw 6.59 mW less and
its clock tree 3.31 mW less, and its other cells 0.57 mW more for the enable
logic and hold buffers. The plan had estimated 515 to 530 mW for the block.
The SRAM row is the macro's typical view with the sign-off configuration's
allowance, so every total is an estimate.

Leakage of the standard cells at SS, by ``scripts/vt_leakage.py`` on the
final DEFs, is 638.1 uW a partition and 5,735.0 uW for the block (410.6 and
4,177.7 uW in release 1.4), against the release's 4,387 uW. SLVT cells hold
69.5% of the partition's leakage and 72.1% of the block's:

=============== ========== ========== =========== ===========
leakage at SS,  1.4        1.5        1.4 block   1.5 block
uW              partition  partition
=============== ========== ========== =========== ===========
flip-flops      143.6      241.6      1,517.7     1,939.2
logic           61.6       113.7      647.2       1,223.2
clock           151.0      233.3      1,382.6     1,958.5
hold            3.3        5.2        27.1        43.9
repair          32.6       25.8       446.2       412.8
port, scan      11.6       11.8       105.8       107.0
enable
spare           6.9        6.8        51.2        50.4
total           410.6      638.1      4,177.7     5,735.0
=============== ========== ========== =========== ===========

Timing at sign-off, in the worst mode and corner: setup at SS +19.3 ps in
the partition and +7.2 ps at the top (+17.8 and +19.1 ps in release 1.4),
hold at FF +7.2 and +6.1 ps (+5.9 and +6.5 ps). The top's setup misses the
release's +15 ps on a path from a gated error count to a running total on
the history gate. Flat timing through the hierarchy gives +3.0 ps of setup
at SS and +7.4 ps of hold at FF (+18.4 and +6.4 ps), and skew of 131.4 ps,
143.4 ps with the SRAM clock pins (113.9 ps). Every partition pin and every
port of the block is timed by the models within 1.1 ps of the reference
(``check-model-timing``). The port registers spread 30.3 ps from the top's
mean at SS (34.65 ps allowed), and 476 hold buffers stand between the
output registers and ``out_*`` (35 in release 1.4).

Clock trees at SS, from the flow's reports of R111 and R112 and of release
1.4's R91 and R92:

=============================== ============ ============ ============ ============
figure at SS                    1.4          1.5          1.4 top      1.5 top
                                partition    partition
=============================== ============ ============ ============ ============
flip-flop latency, mean         201.7 ps     228.6 ps     323.5 ps     387.5 ps
flip-flop spread                10.7 ps      21.9 ps      49.2 ps      44.8 ps
SRAM or partition pin latency   192.6 to     202.2 to     139.7 to     148.5 to
                                206.8 ps     220.8 ps     150.0 ps     167.7 ps
clock gates, worst output edge  none         37.3 ps      39.2 ps      34.5 ps
worst tree pin edge             36.9 ps      38.2 ps      39.2 ps      35.6 ps
flat skew, flip-flops           --           --           113.9 ps     131.4 ps
flat skew, with SRAM clock pins --           --           113.9 ps     143.4 ps
=============================== ============ ============ ============ ============

At FF the flat skew is 83.5 ps, and 84.6 ps with the SRAM clock pins.

Spares: 58 groups of 12 cells in the partition and 83 at the top, 1.97% and 1.63% of the standard cells at placement. A new wire from every register to its nearest group
keeps 58 ps by the metal-only change's slew model, 2 ps below the limit for
what the change's routed wire adds: 57.0 ps in the partition and 57.6 ps at
the top. The trial change on R99 rewired the worst-reach register with 10
spares and 16 nets, with no router, antenna or slew violation, and 57.1 ps
routed at the register (run record *Clock trees through the gates*). The
block places 320,969 standard cells with its spares (334,599 in release
1.4).

Open items
----------

- Skew through the hierarchy at SS: 131.4 ps for the flip-flops and
  143.4 ps with the SRAM clock pins against 120 ps (``signoff/pending``).
  Behind the gates the partition's latency is about 27 ps longer and its
  sinks spread twice as wide, and the derates grow with the latency.
- The top's setup slack at SS, +7.2 ps against +15 ps, and flat setup,
  +3.0 ps against +10 ps.
- Leakage at SS, 5,735.0 uW for the block against 4,387 uW: more SLVT
  clock buffers behind the gates, faster flip-flops for the reach, and the
  SLVT guard buffers. No layout tried to take it back.
- Sign-off's mutant 24, ``out_load`` widened, survives at the top: the
  mutants run on a netlist without the RTL's assertions. The widened-enable
  check fails it on the RTL.
- The aim of 38 ps for a clock pin edge at SS is missed by 0.2 ps at one
  SRAM clock pin of the partition (38.2 ps); the gates' outputs stay at
  37.3 ps.
- The partition's floorplan utilization (59.27% against 62%) and the
  top's strip utilization (47.27% against 50%), with the outline frozen
  (``signoff/pending``).

Rebuilding
----------

From a fresh clone, with ``build`` an empty folder or a link to one:

.. code-block:: sh

   make signoff     # both levels to GDS, hand-off views, both sign-offs, own checks, proofs
   make handoff     # the hand-off views, the small ones into views/
   signoff run signoff/link_group.toml --release
   signoff run signoff/lsync_top.toml --release

Release 1.4 rebuilds the same way from a clone checked out at 53ce91d,
release 1.3 from f9d5742, and release 1.2 from 2821109, with ``make
signoff`` building its base and its metal-only change from the patches of
``eco/``. Release 1.1 rebuilds from b106ae0 and release 1.0 from b09f423
(*Erfurt-LSYNC release 1.4*, *Erfurt-LSYNC release 1.3*, *Erfurt-LSYNC
release 1.2*, *Erfurt-LSYNC release 1.1*, *Erfurt-LSYNC release 1.0*).
