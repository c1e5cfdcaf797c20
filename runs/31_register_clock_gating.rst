Register clock gating
=====================

Release 1.5 puts the register banks of the plan's clock gating table
(*Erfurt-LSYNC plan*, section "Register clock gating") behind their own
``clock_gate`` wrappers and takes their enable multiplexers out. Outline,
pins, pin order, port budgets, clocks, modes, limits and latencies are those
of release 1.4. This record covers the RTL and its verification; the layouts
are in the run record *Clock trees through the gates*.

Banks and enables
-----------------

============================== ======= ====== ========================================================
bank                           bits    gates  enable
============================== ======= ====== ========================================================
write-stage entry ``i``        72      3      ``push && tail[i]``
SRAM write data                64      1      ``pop``
gearbox word slice ``k``       16      4      the slice's load condition, also while unlocked
frame start registers          26      1      ``start``
received CRC low half          16      1      the CRC pair of a frame
bunch count steps 0 to 3       8 to 38 4      ``step[k]``
masked read register           64      1      ``reset || read_done || read_done_q``
partition output register      64      1      three and four cycles after the lane's read strobe, or
                                              ``core_reset_q`` and its copy a cycle later
``out_data[k]``, ``out_flag``  65      48     ``valid_early || out_valid || core_reset``
``out_bunch``, ``out_valid``   13      1      the same
``count_q`` of a lane          24      48     ``lane_reset_q || lane_orbit_q`` or an error report
============================== ======= ====== ========================================================

The first seven rows are per link (16 gates a link, 128 a partition), the
last three at the top (97 gates beside the 48 error-history gates). The
partition output register has no reset, so its enable carries the core
reset: with a release cycle of 36 or more no window ever comes, and it
would keep its power-up value (review finding 19). Synthesis gives the
partition 27,712 cells against 33,005 in release 1.4, with 41 flip-flops
more (``read_done_q`` and the read strobe lines of the output registers).

Each gated module asserts, written from the block's timing, that every
enable is low outside its window except in reset (``*_gate_window``), and,
in each gated clock domain outside shift, that the enable net was high when
the gated clock rose (``*_clock_open``). The second kind came from the
widened-enable check below, which found that a gate tied open at its pin
passed every run while the first kind watched only the enable nets.

Comparison with release 1.4
---------------------------

``make check-compare`` (``scripts/compare_rtl.py``) builds release 1.4's RTL
from commit c6a03a7 beside the working tree's, both under one wrapper with
the top's ports, and compares every top port and every port of the six
partitions at every core and ring edge in four states. The locked bench
drives the plain runs; in the stimulus runs a third copy of release 1.5
drives the bench while the compared pair takes the extra resets and ring
writes.

================ ======= =====================================================
run              time s  covers
================ ======= =====================================================
12 bench runs    2 to 14 every run of the locked bench, from power-up
sweep_0_11       8.8     core reset entering at each cycle 0 to 35 of a window
sweep_12_23      8.8     (three runs), each after a window carrying data
sweep_24_35      8.6
sweep_errors     16.3    the 36 offsets again during error counting
resets_workload  9.7     core, ring and both resets in mid-traffic
release_36       6.4     ``RELEASE_CYCLE`` 36, 63 and 40 (no windows) between
                         3 and 35
================ ======= =====================================================

All 17 runs pass on commit cc8797a (50 s of wall time, 2 at a time) and
in the own checks of the release run (run record *Release 1.5 sign-off*).
``make check-compare-bad`` builds a copy whose output stage misses the
clearing cycle after a window and fails every run it is given:

.. code-block:: text

   COMPARE FAIL lsync_top port out_flag at 175676 ps, core edge 254 ...
   1.4 0000000000000000 1.5 0000ffffffffffff

Other wrong copies tried by hand failed as well: the partition output
register without its reset terms (``rd_data`` X against 0 at edge 98), the
masked read register without ``read_done_q`` (partition 5 at edge 1994) and
the error count without the orbit start (``msk_link`` in the ``errors`` run).
The bench never raises ``scan_en``, so the gates' test enable is exercised
only by the scan checks.

Widened enables
---------------

``make check-gate-windows`` builds two copies with one gate tied open at
its enable pin, link 0's ``out_data`` gate and the SRAM write-data gate,
and runs the 12 runs of the locked bench and the four-state ``reset_min``
run on each. On commit 59aa363, before the clock domain assertions, both
copies passed all 13 runs: the registers reload the value they hold. On
cc8797a every run of both copies fails on ``*_clock_open`` (the first at
78 ns), and the unedited RTL passes all 13. The clock domain assertions
first fired in the project's four-state reset check, which starts from
unknowns with assertions on: a gate whose enable is still unknown passes
unknown edges. They hold outside reset since afa7c43, which leaves the
synthesized netlists unchanged.

Activity on the workload
------------------------

``make gate-activity`` counts each gate's open cycles in the workload run
with a counting model of ``clock_gate`` (913 gates, 15,147 cycles after the
core reset; on commit c03b3c0, the release's RTL). The stated rates follow from the link format: 32 valid pairs a
BX of 36 cycles, eight words a frame, one window of eight reads a BX, and
the workload's orbit start every 8 BX.

===================== ===== ======== ======== ======== ========
bank                  gates stated   mean     min      max
===================== ===== ======== ======== ======== ========
write-stage entry     144   7.41%    7.36%    7.35%    7.37%
SRAM write data       48    22.22%   22.07%   22.05%   22.10%
gearbox slice         192   22.22%   22.21%   22.05%   22.69%
frame start           48    2.78%    2.76%    2.76%    2.77%
frame CRC low         48    2.78%    2.76%    2.75%    2.76%
frame check step      192   2.78%    2.76%    2.76%    2.77%
masked read           48    25.00%   24.96%   24.96%   24.96%
partition output      48    25.00%   24.96%   24.96%   24.96%
out data              48    25.00%   24.96%   24.96%   24.96%
out bunch             1     25.00%   24.96%   24.96%   24.96%
error count           48    0.35%    0.32%    0.32%    0.32%
error history         48    0.35%    0.32%    0.32%    0.32%
===================== ===== ======== ======== ======== ========

The lock-dependent banks sit 0.7% under their rate because the links lock
about 3 BX after the reset. Slice 0 takes every pair until lock, so the
slices' mean meets the rate. The orbit banks sit 9% under because the first
orbit start follows the ring's configuration writes. The workload carries no
errors, so the count gates open only at the orbit start. With the real orbit
of 3,564 BX they would open on about one cycle in 128,000.

Proofs, bench and mutants
-------------------------

The formal proofs read the clock gate and its model, run on gated clocks
(sby's multiclock) and hold ``scan_en`` low, since they are of functional
operation; the history proof keeps it free, as before. ``prove_equal``
gives its 17 cases and ``prove_history`` its 5 as expected, in 311 s and
182 s (52 s and 203 s in release 1.4). The two-clock model makes the
controls' counterexamples about twice as deep.

The first sign-off bench failed every run on ``entry_gate_window``: the
assertion took ``$past`` of one element inside a loop, which the simulator
sampled at the wrong index, while the project's own bench build passed. The
assertions now compare whole vectors. The locked bench passes at both levels
(sign-off's bench, 16 of 16). Its runs take 50 to 60 s in all against 34 s
in release 1.4, over the 40 s past which sign-off says gatesim and mutants
slow down, because the simulator evaluates the gated clocks apart.

A sign-off mutant run of the partition on 59aa363 (``--only``) caught all
but one mutant, mutant 107, the aligner's restart condition, which
``align_restart_inverted`` proves equivalent. The release run's mutant
figures are in the run record *Release 1.5 sign-off*.
