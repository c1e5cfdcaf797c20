Release sign-off: make signoff from a fresh clone
=================================================

Runs S5 (``link_group``) and S6 (``lsync_top``) are ``make signoff`` on a
fresh clone of commit b09f423, with an empty ``build`` link and an empty
HOME. The target synthesized both levels, built them to GDS, built the
hand-off views, ran each level's whole sign-off with ``--record`` (the
partition first) and then every own check. It took 2,574 s (43 minutes) and
ended with exit 0. The DEFs it built are equal to those of runs R32 and R34,
so the flow rebuilds the layouts bit for bit from the commit, and the
committed views of hand-off run H3 passed the ``rebuilt`` check at both
levels.

A first candidate on commit 9269c8d (the layout of R33) passed the
partition and every check of the top but ``ir``, at 6.54% and 5.98%, and
with it the IR share. That run was the first to give the top the
partitions' load (run record *Closure of both levels*), and the grid of R34
followed from it.

Verdicts::

  SIGNOFF PASS link_group: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
  SIGNOFF PASS lsync_top: 29 passed; not applicable: lock, frozen, antenna, faults, record
  own-checks: all passed

``lock`` is not applicable in a clone that has no locked folder beside it,
and ``record`` is not judged in a run that records. ``antenna`` has no rules
on this kit, and ``frozen`` and ``faults`` have nothing to judge.

Figures
-------

================================== =============== ===============
figure                             S5 link_group   S6 lsync_top
================================== =============== ===============
setup slack, worst mode and corner +37.0 ps        +23.8 ps
hold slack, worst mode and corner  +9.1 ps         +2.7 ps
clock latency, mean at SS          202 ps          340 ps
clock skew of the level's sinks    14.9 ps         36.6 ps
port register spread               6.6 ps          22.2 ps
worst clock pin slew, TT           23.3 ps         22.8 ps
static drop, worst rail            0.52%           1.62%
power at TT on the workload        96.1 mW         601.5 mW
leakage of the standard cells      1.09 mW         0.25 mW
mutants caught, all and control    100%, 95%       100%, 100%
lines and branches covered         100%, 100%      100%, 100%
router violations, DRC             0, pass         0, pass
placed cells                       48,538          77,399
die area                           18,199 um2      141,934 um2
================================== =============== ===============

The bench gave 8 words per link per bunch crossing, a release latency of 6
cycles with no spread, and no spread of the input latency over the links, at
both levels.

Own checks
----------

=========================================== =========================== ========
check                                       result                      limit
=========================================== =========================== ========
flat timing, SS, functional mode            setup +12.6 ps, hold        0
                                            +21.8 ps
flat timing, FF                             hold +3.3 ps                0
skew through the hierarchy                  101.0 ps at SS, 69.8 at FF  120 ps
clock trunk on the named layers             98.4% (M5, M6), 93.7%       90%
                                            (M6, M7)
clock pin slew, every corner and mode       34.8 ps partition, 39.3 ps  40 ps
                                            top (SS)
drop shares, VDD and VSS                    0.51%, 0.52% partition;     1%, 2%,
                                            1.19%, 1.62% top; 1.70%,    3%
                                            2.14% together
SLVT share of all levels                    6.6% of 368,627 cells       32%
partition utilization at the floorplan      61.98%                      62%
scan shift                                  10 chains, 0 failed         pass
four-state reset, RTL and netlists          0 unknown bits              pass
floorplan, pins, chains, layers             pass at both levels         pass
=========================================== =========================== ========

The flat figures were timed with 3,241 drivers without parasitics. Each
is the carry output of a full adder that drives nothing, on a one-pin net
or on no net, so no timed path crosses them and the figures stand (run
record *Flat timing: drivers without parasitics*).

Thin figures
------------

- The top's hold slack at sign-off is +2.7 ps. The flow repairs hold to
  4 ps of margin at the top, so this is the expected result, and the flow
  and sign-off agree to about 1 ps.
- The top's worst clock pin slew in the project's own check is 39.3 ps at
  SS against 40 ps (sign-off reads 22.8 ps at its typical corner).
- The flat hold at FF is +3.3 ps.

Release bars
------------

On the same clone, ``make handoff`` (run H4) built every view again, and
the committed views it copied were equal to those of H3. Then
``signoff run --release`` ran at each level, the partition first, in
2,129 s together::

  SIGNOFF PASS link_group: 29 passed; not applicable: lock, frozen, antenna, levels, faults
  SIGNOFF PASS lsync_top: 30 passed; not applicable: lock, frozen, antenna, faults

These runs judge ``record`` too (19 figures within 2% of
``runs/signoff.csv`` at each level), ``rebuilt`` (6 views at each level)
and, at the top, ``levels`` against the partition's release run.

Not run
-------

Neither run checks antenna rules, which ASAP7 has none of. ``lock`` was not
compared, because the clone has no locked folder beside it; it passes in
the working checkout. H4's manifest differs from the committed one only in
the GDS checksums, since each GDS carries the time it was written, and in
its run and commit fields.
