Release 1.2 sign-off: make signoff from a fresh clone
=====================================================

Runs S11 (``link_group``, the base with spares), S12 (``lsync_top``, the
base), S13 (``link_group_eco``, the metal-only change) and S14
(``lsync_top_eco``, the top with the changed partition) are ``make
signoff`` on a fresh clone of commit 2821109, with an empty ``build`` link
and an empty HOME. The target synthesized both levels, built both bases to
GDS, made the change on the partition's routed base, merged the top with it,
built the hand-off views of the change, ran the four sign-offs with
``--record`` and then the floorplan check, the clock checks and the own
checks on the base and on the change, and the formal proofs. It took
6,565 s (109 minutes) and ended with exit 0. ``make handoff`` (run H6) and ``signoff run
--release`` on ``link_group_eco`` and ``lsync_top_eco`` followed on the same
clone.

Verdicts::

  SIGNOFF PASS link_group: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS lsync_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS link_group_eco: 29 passed; not applicable: lock, antenna, levels, faults, record
  SIGNOFF PASS lsync_top_eco: 29 passed; not applicable: lock, frozen, antenna, faults, record
  check_floorplan: link_group: PASS but for 1 open items of signoff/pending
  check_floorplan: lsync_top: PASS but for 1 open items of signoff/pending
  flat_timing: PASS, with 2845 driver pins on no net and so without parasitics, but for 1 open items of signoff/pending
  own-checks: all passed
  flat_timing: PASS, with 2671 driver pins on no net and so without parasitics, but for 1 open items of signoff/pending
  own-checks: all passed
  13 as expected, 0 missed, 16 s on 2 jobs
  5 as expected, 0 missed, 120 s on 2 jobs

``lock`` is not applicable in a clone that has no locked folder beside it,
and ``record`` is not judged in a run that records. ``antenna`` has no rules
on this kit, ``faults`` has nothing to judge, and ``levels`` is judged at the
top. The base configurations freeze nothing, and the top of the change has
no ``[frozen]`` table, since its DEF is the base's, copied unchanged, which
the frozen check refuses as a start.

The flow's figures of both bases equal those of runs R64 (partition 44,808
cells, 7,072.7 um2, setup +12.0 ps and hold +12.5 ps at FF; top 68,205
cells, setup +9.6 ps, hold +7.0 ps), and a second build of the partition
from the same inputs in another checkout (run E1) wrote a DEF equal to the
candidate's below.

A candidate before it
---------------------

The same target on a fresh clone of dbd9884 (114 minutes, exit 0) gave
SIGNOFF PASS on all four configurations with the figures below, but the
change's draw of mutants at the top left mutant 99 alive
(``comma_align.sv`` line 111, ``comma_here`` stuck at 1 in the aligner of
link 28). A probe with the same fault planted by hand showed why: the link
never counts a frame without a comma as a miss, so it keeps lock through
the ``lock`` run's missing frames and its ten-bit slip. Its symbols stay
aligned, since the slip is one whole symbol, and the frames that it stores
at the old word offset fail their CRC check; with the change such frames set
no slot valid bit, so their windows are flagged, as are those of the
unlocked link that the model expects. Release 1.1 released them unflagged,
which caught the mutant. The ``lock`` run now ends with every running link
missing 48 frames, two links a BX, and reads ``LOCK_STATUS`` of every node
in the gap (``eco/lock_status_bench.patch``). On the candidate's mutated
bench, rebuilt with that run, mutant 99 fails it (node 4 returns 16 for
address 0x08, the bit of link 28) and the design passes. Nothing else moved
between the candidate and the release commit but that patch, the open
items' rows and a shared reader of them in the own checks; the final DEFs of
both levels, base and change, are equal in both runs, and so are the figures
below but for the mutants.

Figures
-------

================================== =========== =========== =========== ===========
figure                             S11         S12         S13         S14
                                   partition   top         partition   top
                                   base        base        change      change
================================== =========== =========== =========== ===========
setup slack, worst mode and corner +20.4 ps    +11.7 ps    +20.3 ps    +11.7 ps
hold slack, worst mode and corner  +10.9 ps    +6.1 ps     +10.9 ps    +6.1 ps
clock latency, mean at SS          193 ps      345 ps      193 ps      345 ps
clock skew of the level's sinks    16.7 ps     33.4 ps     16.7 ps     33.4 ps
port register spread               8.2 ps      18.4 ps     8.2 ps      18.4 ps
worst clock pin slew, TT           24.7 ps     24.2 ps     24.7 ps     24.2 ps
static drop, VDD and VSS           0.46%,      1.20%,      0.46%,      1.20%,
                                   0.50%       1.65%       0.50%       1.65%
mutants caught, all and control    100%, 95%   96.7%, 95%   100%, 95%   96.7%, 95%
lines and branches covered         100%, 100%  100%, 100%  100%, 100%  100%, 100%
router violations, DRC             0, pass     0, pass     0, pass     0, pass
DRC markers of stock rules         20,655      279,943     20,709      280,006
placed cells                       44,808      68,205      44,808      68,205
cells added, removed, moved,       --          --          0, 0, 0, 0  --
resized against the base
nets rerouted against the base     --          --          116         --
================================== =========== =========== =========== ===========

Power at TT on the workload, from the sign-off's power check (the top counts
each partition with the power of the partition's own run):

================================== =========== =========== =========== =========== ===========
power, mW                          S9 (1.1)    S11         S13         S10 (1.1)   S14
                                   partition   partition   partition   top         top
================================== =========== =========== =========== =========== ===========
SRAMs (partitions at the top)      56.72       56.72       56.72       567.97      574.06
clock tree (own cells)             7.88        8.21        8.21        8.19        8.43
flip-flops (own cells)             20.54       21.55       21.55       13.24       13.16
other cells (own cells)            9.52        9.19        9.19        4.65        4.53
of which leakage (own cells)       1.08        1.06        1.06        0.26        0.26
total                              94.66       95.67       95.68       594.05      600.18
================================== =========== =========== =========== =========== ===========

The partition stands 1.07% and the block 1.03% above release 1.1, against
the target of at most 1%; both are open (``signoff/pending``, and the run
record *Spare cells in the base of both levels*, section "Power", for the
three attempts). The top's own cells draw 26.12 mW, as in release 1.1
(26.08 mW); the block's rise is six times the partition's. The change adds
0.003 mW to the partition.

Leakage of the standard cells by ``scripts/vt_leakage.py`` on the DEFs of the
change (fill, decap, taps and SRAMs left out): 385.6 uW a partition and
1,936.6 uW for the top's own cells at SS, 4,250.2 uW for the block; 48.4,
285.0 and 575.4 uW at TT. The block is 11.7% LVT, 84.5% RVT and 3.8% SLVT of
337,053 cells.

Mutants
-------

The partition's draw is that of release 1.1 at both the base and the change,
and its one survivor is mutant 108 (control), which the proof case
``align_restart_inverted`` of ``tb/formal`` shows equivalent. At the top,
the base's draw (S12) printed 21 and 110 as survivors and set 97 aside by
rule (the candidate printed 97 as a survivor there), and the change's draw
(S14) printed 21 and 97; the candidate's S14 had proved 21 equivalent within
its time and printed 97 and 99. Mutant 21 and 110 are covered by the proof cases
``align_count_inverted`` and ``align_restart_inverted``, and 97 by
``check_step_unreset``, each with its control, in ``make signoff``'s
``check-formal`` (results below). Mutant 13 of release 1.1 (a bit of history
entry 1 of link 4 stuck at 0 in the shift) is caught in the base's draw by
the ``errors`` run, which since commit 43fbdd0 ends with counts of one bit
each in eight orbits on every link, then eight orbits without errors and
thresholds of 0, so that an entry that loses or gains a bit leaves a total
that masks its link; link 4's code total is read at 255 and back at 0.

Own checks
----------

Both variants passed the floorplan check but for the open items, the clock
checks and every own check. The figures of the change:

=========================================== =========================== ========
check                                       result                      limit
=========================================== =========================== ========
flat timing, SS, functional mode            setup -3.8 ps (open), hold  0
                                            +18.9 ps
flat timing, SS, shift mode                 setup +415.7 ps             0
flat timing, FF                             hold +2.8 ps                0
skew through the hierarchy, SS              102.5 ps over the           120 ps
                                            flip-flops, 113.6 ps with
                                            the 48 SRAM clock pins
clock trunk on the named layers             98.1% core, 99.3% ring      90%
                                            (partition); 91.9% core,
                                            90.6% ring (top)
clock pin slew, every corner and mode       38.7 ps partition (SS, an   40 ps
                                            SRAM clock pin), 36.3 ps
                                            top (SS)
drop shares, VDD and VSS                    0.457%, 0.497% partition;   1%, 2%,
                                            1.199%, 1.652% top; 1.656%, 3%
                                            2.149% both
SLVT share                                  3.8% of the block           32%
partition utilization at the floorplan      61.98%                      62 +- 1
spares                                      2.10% of the partition's    about 2%
                                            cells at placement (open);
                                            1.75% of the top's; every
                                            register within 21.6 and
                                            23.8 um of a group          25 um
scan chains shifted on the final netlists   4 chains partition, 6 top,  no fault
                                            no wrong or unknown bit
reset release from unknown state            0 unknown bits, RTL and     0
                                            synthesized netlist
=========================================== =========================== ========

Flat setup on the base is -3.3 ps on the same path, and flat hold at FF
+6.0 ps. The flat hold on the change is set by the top's ``out_data``
ports: their output budget refers to the register nearest the mean clock
arrival, which the change's slightly other arrivals move from a register of
partition 5 to one of partition 3, with 8.2 ps of common clock path in
place of 15.9 ps (``report_checks`` on both, by hand).

The failing flat path, traced at SS on the base::

  input external delay (the top's half period)      346.00 from 369.22 ps
  port_buffer60841/Y (BUFx4, the top's port buffer)  41.12
  wire to partition 0                                 3.79
  load_slew62910/Y (BUFx4, in the partition)         49.44
  hold74603, hold74604, hold74669 (hold buffers)    142.27
  sram_wdata[34] SI arrival 954.56, required 951.28 (clock at 311.58 ps), slack -3.28

The same path has +26.3 ps of flat hold at FF. The three hold buffers are
the partition's own need against its budget at FF, where this register's
clock comes 54 ps after the top's reference. Run E1 gave the top's flow
constraints a 40 ps margin on ``scan_in[0]`` to ``[2]``; the top's flow then
ended at -16.0 ps on this path and re-placed the whole top (65,225 cells),
so it was dropped. The path is not mended in this release.

Formal proofs
-------------

``check-formal`` ran every case of both scripts after the own checks, each
proof with its controls::

  align_count_inverted     expected equal     ok   DONE (PASS, rc=0)           0.6 s
  align_restart_inverted   expected equal     ok   DONE (PASS, rc=0)           0.7 s
  align_restart_locked     expected different ok   DONE (FAIL, rc=2)           4.5 s
  align_lock_inverted      expected different ok   DONE (FAIL, rc=2)          10.8 s
  check_step_unreset       expected equal     ok   DONE (PASS, rc=0)           1.6 s
  check_step_lost          expected different ok   DONE (FAIL, rc=2)           1.3 s
  ...
  13 as expected, 0 missed, 16 s on 2 jobs
  history_equal       expected equal     ok   DONE (PASS, rc=0)         120.4 s
  5 as expected, 0 missed, 120 s on 2 jobs

The proofs read ``rtl/``, the RTL of the base; the change's ``elastic_buf``
and ``link_lane`` are read by none of them.

Release bars and hand-off
-------------------------

On the same clone, ``make handoff`` (run H6, 46 s) rebuilt the hand-off
views of the change; every small view equals the committed one, and only the
manifest's run fields and the GDS checksums moved (``views/manifest.csv``).
Then the release bars::

  SIGNOFF PASS link_group_eco: 30 passed; not applicable: lock, antenna, levels, faults     (643 s)
  SIGNOFF PASS lsync_top_eco: 30 passed; not applicable: lock, frozen, antenna, faults      (1,946 s)

``record`` is judged here against the ``runs/signoff.csv`` that the same
clone had just written, and passed at both levels. ``make pictures`` on the
same clone afterwards drew every picture of ``doc/images`` equal, byte for
byte, to the committed ones.

Continuous integration
----------------------

``.ci/run`` on a fresh clone of c0ff579 (the release record's commit) with
an empty HOME took 1,956 s (33 minutes) and ended with exit 0: 266 tests,
18 proofs as expected, the function checks of both base levels, both levels
to GDS, the floorplan and clock checks, equivalence, early sign-off and the
slack gate.

Not covered
-----------

- The release bars were run on the change's configurations, which are
  release 1.2; the base configurations were signed off in the same ``make
  signoff`` but not run with ``--release``.
- The hold paths of the top's ``out_data`` ports were read by hand on the
  candidate, not on the release run's layouts, which are equal to them.
