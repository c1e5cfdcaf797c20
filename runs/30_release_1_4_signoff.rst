Release 1.4 sign-off
====================

Release 1.4 was signed off by ``make signoff`` on a fresh clone of commit
53ce91d, with the locked folder beside it, an empty build link and an empty
HOME. Commit 53ce91d holds the flow of caff61a and the hand-off views of
R91 and R92. Both levels were rebuilt to GDS in the clone, and their final
DEFs are equal to those of R91 and R92. The sign-off runs are S19
(partition) and S20 (top):

.. code-block:: text

   SIGNOFF PASS link_group: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS lsync_top: 30 passed; not applicable: frozen, antenna, faults, record
   own-checks: all passed
   17 as expected, 0 missed, 39 s on 2 jobs
   5 as expected, 0 missed, 123 s on 2 jobs

The own checks passed with the strip utilization open (46.98%, listed in
``signoff/pending``); the spare reach rows of release 1.3 were taken off the
list, because both levels now pass. The model check passed at both levels
within 1.3 ps, and flat timing passed with +18.4 ps of setup at SS, +6.4 ps
of hold at FF and 113.9 ps of skew.

A first release run on caff61a was stopped after the partition's sign-off
had failed ``rebuilt``: the committed views were still release 1.3's, so
the views of R91 and R92 were committed first (53ce91d). The stopped run's
last sign-off had written its closing lines into the new run's log and a
report into the new clone's empty ``build/signoff/lsync_top``, which was
emptied before the top's sign-off began.

Figures
-------

================================== =========== =========== =========== ===========
figure                             S17 (1.3)   S19         S18 (1.3)   S20
                                   partition   partition   top         top
================================== =========== =========== =========== ===========
setup slack, worst mode and corner +0.9 ps     +17.8 ps    +29.4 ps    +19.1 ps
hold slack, worst mode and corner  +6.2 ps     +5.9 ps     +7.1 ps     +6.5 ps
clock latency, mean at SS          198 ps      198 ps      343 ps      324 ps
clock skew of the level's sinks    11.8 ps     12.4 ps     51.2 ps     49.9 ps
port register spread               6.5 ps      7.0 ps      13.3 ps     32.8 ps
worst clock pin slew, TT           22.3 ps     22.2 ps     27.2 ps     26.0 ps
static drop, VDD and VSS           0.40%,      0.40%,      1.20%,      1.22%,
                                   0.55%       0.55%       1.53%       1.60%
power at TT on the workload        90.51 mW    90.44 mW    567.62 mW   567.75 mW
mutants caught, all and control    100%, 95%   100%, 95%   100%, 95%   100%, 95%
lines and branches covered         100%, 100%  100%, 100%  100%, 100%  100%, 100%
router violations, DRC             0, pass     0, pass     0, pass     0, pass
placed cells                       43,946      43,951      72,101      70,893
================================== =========== =========== =========== ===========

The top's sinks spread 49.9 ps and its port registers 32.8 ps from the mean
(34.65 ps allowed), both set by the output registers, whose clock passes a
delay buffer and a late buffer after its leaf. Without the reach buffers
on the gated clocks of release 1.3 the rest of the top's sinks spread about
35 ps (R88).

Survivors: S19 printed mutant 108 (``comma_align.sv`` line 153, covered by
the proof ``align_restart_inverted``) and S20 mutant 97 (``frame_check.sv``
line 151, covered by ``check_step_unreset``), as in release 1.3.

Hand-off and release bars
-------------------------

``make handoff`` on the clone (H8) rebuilt every committed view byte for
byte; only the manifest's run and commit columns changed.
``scripts/compare_lef.py`` finds both abstracts equal to release 1.3's in
outline, pins and pin order (804 and 4,179 pins). ``signoff run --release``
then ran at both levels:

.. code-block:: text

   SIGNOFF PASS link_group: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS lsync_top: 31 passed; not applicable: frozen, antenna, faults

in about 730 s and 2,070 s, with ``record`` comparing each run's figures
with the ones that S19 and S20 recorded.

On the working tree's layouts, which equal the release's, the test
command's equivalence step found both final netlists equivalent to their
RTL, its slack gate and early sign-off passed, and the 379 tests of
``make ci-tests`` passed.
A whole ``.ci/run`` was not run locally for this release.
