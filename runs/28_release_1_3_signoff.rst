Release 1.3 sign-off: make signoff from a fresh clone
=====================================================

Runs S17 (``link_group``) and S18 (``lsync_top``) are ``make signoff`` on a
fresh clone of commit f32d4b2, beside the locked folder, with an empty
``build`` link and an empty HOME. The target synthesized both levels, built
both to GDS, built the hand-off views, ran both sign-offs with ``--record``,
then the floorplan, clock and own checks and the formal proofs. It took
1,794 s and ended with exit 2, because the top's sign-off refused its
output folder: a killed earlier run on another clone had left files there
(``SIGNOFF ERROR: ... holds files that signoff did not write``), and
``check-ir-share`` then found no top report. The folder was emptied and the
top's sign-off run again in the same clone (2,075 s), after which
``check-ir-share`` passed. ``make handoff`` (run H7) and ``signoff run
--release`` at both levels followed on the same clone.

Verdicts::

  SIGNOFF PASS link_group: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS lsync_top: 30 passed; not applicable: frozen, antenna, faults, record
  check_floorplan: link_group: PASS
  check_floorplan: lsync_top: PASS but for 1 open items of signoff/pending
  flat_timing: PASS, with 6006 driver pins on no net and so without parasitics
  ir_share: all levels VDD 1.607% (limit 3%): pass
  ir_share: all levels VSS 2.078% (limit 3%): pass
  spare_reach: link_group: ... worst 62.3 ps ..., 5 over 60 ps: OPEN
  spare_reach: lsync_top: ... worst 60.3 ps ..., 1 over 60 ps: OPEN
  check_dont_use: ... 0 listed cells found ... : pass   (both levels)
  17 as expected, 0 missed, 40 s on 2 jobs
  5 as expected, 0 missed, 156 s on 2 jobs

The final DEFs of both levels equal those of the candidate layouts R73 and
R75 in the working checkout, and the hand-off views equal the committed
ones, so every flow figure below is that of R73 and R75.

Candidates before it
--------------------

The partition's candidate sign-off on R73 (S15) passed with the figures of
S17. The top's candidate on R75 (S16) failed two checks. ``crossings`` took
the scan inputs as asynchronous in the functional mode, since their setup
is no longer timed there, and found them entering the first partition with
no ``[[crossing]]`` entry; the top's configuration now lists them, with the
reason that ``scan_en`` is held at 0 and the equivalence proof. ``levels``
found no partition run on the partition's GDS, which had been written
again by a flow run after S15; in the release run both levels were judged
on one GDS. A first release run on 7d722d8 was stopped for the crossing
entry.

Flat timing
-----------

Release 1.2 ended at -3.8 ps of flat setup at SS in the functional mode, on
``scan_in[2]`` into partition 0's first chain 2 register. With ``scan_en``
held at 0 that path carries nothing, so the functional mode's constraints
now give the scan inputs no setup check, with hold kept. The proof is the
equivalence run, which holds ``scan_en`` at 0, leaves the scan inputs free
and finds both final netlists equal to the RTL, which has no scan logic.

Two flat misses then appeared on the new top layouts, each a path that the
top met on its own:

====================================== ============ ============ ===========
path                                   top alone    flat         layout
====================================== ============ ============ ===========
``out_data[1610]``, hold at FF (R73)   met          -0.25 ps     output hold
                                                                 aimed 10 ps
                                                                 further
``core_reset`` into ``g_group[5]``,    +16.5 ps     -7.15 ps     paths into
setup at SS (R74)                                                partitions
                                                                 aimed 25 ps
                                                                 further
====================================== ============ ============ ===========

Flat timing refers the outputs' budget to the register nearest the whole
block's mean clock arrival, and it sees a path into a partition later than
the partition's timing view does, whose setup time leaves out the early
derate and spread of the partition's own tree. Both margins are in the top's
layout constraints only (``constraints/lsync_top.sdc``). On R75 flat setup
is +3.0 ps at SS (inside the partition) and flat hold +1.7 ps at FF on
``out_data[1059]``, thinner than release 1.2's +2.8 ps. The top's own
sign-off gives that port +37.9 ps of output hold at FF (S18), so the flat
figure is set by where flat timing takes the mean arrival, not by the
port's path. The margin put 1,137 hold buffers between the output registers
and their pins (90 on R64).

Figures
-------

================================== =========== =========== =========== ===========
figure                             S13 (1.2)   S17         S14 (1.2)   S18
                                   partition   partition   top         top
================================== =========== =========== =========== ===========
setup slack, worst mode and corner +20.3 ps    +0.9 ps     +11.7 ps    +29.4 ps
hold slack, worst mode and corner  +10.9 ps    +6.2 ps     +6.1 ps     +7.1 ps
clock latency, mean at SS          193 ps      198 ps      345 ps      343 ps
clock skew of the level's sinks    16.7 ps     11.8 ps     33.4 ps     51.2 ps
port register spread               8.2 ps      6.5 ps      18.4 ps     13.3 ps
worst clock pin slew, TT           24.7 ps     22.3 ps     24.2 ps     27.2 ps
static drop, VDD and VSS           0.46%,      0.40%,      1.20%,      1.20%,
                                   0.50%       0.55%       1.65%       1.53%
power at TT on the workload        95.68 mW    90.51 mW    600.18 mW   567.62 mW
mutants caught, all and control    100%, 95%   100%, 95%   96.7%, 95%  100%, 95%
lines and branches covered         100%, 100%  100%, 100%  100%, 100%  100%, 100%
router violations, DRC             0, pass     0, pass     0, pass     0, pass
placed cells                       44,808      43,946      68,205      72,101
================================== =========== =========== =========== ===========

The partition's setup slack is thin. Its worst path runs from
``core_reset_q`` into the slot valid bits, a fan-out that the routed repair
can no longer buffer behind the register, because every register keeps the
cell that the spare-reach step leaves it (run record *Cell rules and spare
reach in both levels*). The top's sinks spread 51.2 ps, the latest being the
history registers behind error lane 46's clock gate; the cause of the wider
spread was not isolated, and skew through the hierarchy with the SRAM clock
pins is 116.1 ps against 120 ps (113.6 ps in release 1.2).

Survivors: S17 printed mutant 108 (``comma_align.sv`` line 153, covered by
the proof ``align_restart_inverted``) and S18 mutant 97 (``frame_check.sv``
line 151, covered by ``check_step_unreset``).

Hand-off and release bars
-------------------------

``make handoff`` on the clone (H7) rebuilt every committed view byte for
byte, and ``scripts/compare_lef.py`` finds both abstracts equal to release
1.2's in outline, pins and pin order (804 and 4,179 pins). ``signoff run --release``
then passed at both levels::

  SIGNOFF PASS link_group: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS lsync_top: 31 passed; not applicable: frozen, antenna, faults

in 1,280 s and 3,135 s, with ``record`` comparing each run's figures with
the ones that S17 and S18 recorded.

The test command failed on the release commit's own tree in its first step:
the equivalence tests run the synthesis script without the dont-use list,
which the script now takes from the make files. The tests give it the list
since 2f6d134, and a local ``.ci/run`` on a fresh clone of that commit, with
an empty HOME, passed in 2,080 s with both final DEFs equal to the release
run's. ``make signoff`` does not run those tests.
