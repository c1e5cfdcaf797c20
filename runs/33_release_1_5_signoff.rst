Release 1.5 sign-off
====================

Release 1.5 was signed off by ``make signoff`` on a fresh clone of commit
c03b3c0, with the locked folder beside it, an empty build link and an empty
HOME; it took 82 minutes and exited 0. Commit c03b3c0 holds the flow of 69be1d8 and the hand-off views of
R111 and R112 (H9). Both levels were rebuilt to GDS in the clone, and their
final DEFs are equal to those of R111 and R112. The sign-off runs are S21
(partition) and S22 (top):

.. code-block:: text

   SIGNOFF PASS link_group: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS lsync_top: 30 passed; not applicable: frozen, antenna, faults, record
   own-checks: all passed
   17 as expected, 0 missed, 398 s on 2 jobs
   5 as expected, 0 missed, 179 s on 2 jobs

The own checks passed with five items open in ``signoff/pending``: the
partition's floorplan utilization (59.27% against 62%, under the floorplan
and the utilization checks), the top's strip utilization (47.27% against
50%), and the flat skew at SS in both modes, 131.4 ps for the flip-flops
and 143.4 ps with the SRAM clock pins against 120 ps. Flat timing gave
+3.0 ps of setup at SS and +7.4 ps of hold at FF, and the models stayed
within 1.1 ps of the reference. The comparison with release 1.4 passed its
17 runs, and the widened-enable check failed the bench on both tied gates
and passed the unedited RTL.

Figures
-------

================================== =========== =========== =========== ===========
figure                             S19 (1.4)   S21         S20 (1.4)   S22
                                   partition   partition   top         top
================================== =========== =========== =========== ===========
setup slack, worst mode and corner +17.8 ps    +19.3 ps    +19.1 ps    +7.2 ps
hold slack, worst mode and corner  +5.9 ps     +7.2 ps     +6.5 ps     +6.1 ps
clock latency, mean at SS          198 ps      230 ps      324 ps      389 ps
clock skew of the level's sinks    12.4 ps     21.3 ps     49.9 ps     45.4 ps
port register spread               7.0 ps      5.9 ps      32.8 ps     30.3 ps
static drop, VDD and VSS           0.40%,      0.43%,      1.22%,      1.15%,
                                   0.55%       0.55%       1.60%       1.34%
power at TT on the workload        90.44 mW    81.98 mW    567.75 mW   507.67 mW
mutants caught, all and control    100%, 95%   100%, 95%   100%, 95%   96.7%, 95%
lines and branches covered         100%, 100%  100%, 100%  100%, 100%  100%, 100%
router violations, DRC             0, pass     0, pass     0, pass     0, pass
placed cells                       43,951      40,382      70,893      78,677
================================== =========== =========== =========== ===========

The top's setup slack at SS, +7.2 ps, misses the release's +15 ps, on the
path from a gated error count to a running total on the history gate
(run record *Clock trees through the gates*). The block draws 507.67 mW,
the partition 81.98 mW and the top's own cells 15.77 mW.

Survivors: S21 printed mutant 107 (``comma_align.sv`` line 153, the
restart condition, covered by the proof ``align_restart_inverted``). S22
printed mutant 96 (``frame_check.sv`` line 188, the step line's reset,
covered by ``check_step_unreset``) and mutant 24 (``out_stage.sv`` line 24,
``valid_early || out_valid`` stuck at 1 in the output stage's gate enable).
Sign-off simulates its mutants on a netlist that Yosys writes from the RTL
without assertions, and the locked bench cannot see a widened enable at the
ports, so mutant 24 survives a gate enable, against the release's target.
``check-gate-windows`` now builds the same edit on the RTL, where the
workload run fails on ``out_gate_window`` at 142 ns (commits eae3996 and
ae0f195, after the release run).

Hand-off and release bars
-------------------------

``make handoff`` on the clone (H10) rebuilt every committed view byte for
byte; only the manifest's run and commit columns changed. The abstracts are
release 1.4's byte for byte, so their outline, pins and pin order are
equal. ``signoff run --release`` then ran at both levels:

.. code-block:: text

   SIGNOFF PASS link_group: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS lsync_top: 31 passed; not applicable: frozen, antenna, faults

in about 16 and 37 minutes, with ``record`` comparing each run's figures
with the ones that S21 and S22 recorded. The top's release run printed the
same survivors as S22.

On the working tree's layouts, which equal the release's, the test
command's equivalence step found both final netlists equivalent to their
RTL, and the 423 tests of ``make ci-tests`` passed. A whole ``.ci/run`` was
not run locally for this release.
