Whole sign-off runs of both levels
==================================

Runs S1 and S2 are ``signoff run signoff/link_group.toml`` on the routed
partition, S1 on the layout before the port buffers of commit 3f99a36 and
S2 on the layout of runs R23 and R24 (commit f74eff8), with the testbench of
commit dd49319. Run S3 is ``signoff run signoff/lsync_top.toml`` on the top
of R24, against the partition's views and GDS of R23. S2 and S3 were made
with ``--record``, which wrote ``runs/signoff.csv``.

Partition
---------

S1 failed on three checks: the mutant score (80% of all and 65% of the
control mutants caught, against 85% and 70%), one port without a buffer
(``lnk_valid[1]`` fed a gate directly) and the missing record. The flow now
buffers every port that placement leaves on a gate or register (207 in the
partition), and the testbench gained stimulus for the survivors (a ten-bit
slip while a link regains lock, an offset change while locked, held read
values cut by a ring reset). S2 then passed::

  PASS  mutants      2 of 2 items passed, 919 s
  SIGNOFF PASS link_group: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

============================ =============== ===============
figure                       S1              S2
============================ =============== ===============
setup slack, SS              +41.1 ps        +40.9 ps
hold slack, FF               +9.7 ps         +9.1 ps
clock latency, skew          235 ps, 10.4 ps 236 ps, 10.2 ps
clock pin slew               22.9 ps         22.8 ps
static IR drop               0.82%           0.80%
power                        95.5 mW         95.6 mW
lines, branches covered      100%, 100%      100%, 100%
mutants, all and control     80%, 65%        96.7%, 90%
port buffers                 1 port missing  all
============================ =============== ===============

Top
---

S3 passed setup and hold at every corner and mode, the clocks, routing,
LVS, gate-level simulation, coverage, mutants and the power estimate, and
failed three checks::

  FAIL  crossings    9 of 10 items passed, 386 s
        fail other/core_rst_n: core_rst_n, ring_rst_n: matches no crossing ...
  FAIL  electrical   12 of 13 items passed, 444 s
        fail port_buffers: 1008 ports meet logic with no buffer or pad between: lnk_data[0], ...
  FAIL  ir           0 of 2 items passed, 1121 s
        fail drop/VDD: 19.901 % (at most 2), 139 mV at g_group[5].u_group (120.078, 43.269)

The crossing entry for the resets in shift mode matched nothing, because
sign-off does not search the shift mode; it was removed from the top's
configuration after S3. The 1,008 link inputs run straight to the
partitions' west pins, where each partition buffers them, and the top has no
rows west of the partitions for a buffer of its own. The static drop of the
top is ten times its share: each partition counts with the 95.6 mW of its
own run, drawn through the top's M7 straps (10.8 um pitch) and the
partition's M6 supply pins, and the cause inside that path has not been
found yet. All three stand in ``signoff/pending``.

Not run or not judged
---------------------

The fakeram macros have no layout in the kit, so DRC and LVS treat them as
black boxes, and ASAP7 has no LVS deck and no antenna rules. The top is
timed through the partition's Liberty views, not flat; the flat run is the
project's own check. Three mutants survived in S3 and three in S2 although both scores passed.
They have no test, and no proof that they are unreachable: in the top run,
21 (the aligner's ``al_first`` term, which changes only words while lock is
not held), 97 (the frame checker's step line not reset, which carries only
frame starts that reset holds at zero) and 110 (the write stage's
``head_busy`` term, since entries in use always start at the head); in the
partition run, 18 (a frame's first word not clearing its slot's valid bit,
which no release within the legal depth range meets), 93 (the same
``head_busy`` term) and 107 (the aligner's restart term while unlocked).

The three runs were made on the RTL before commit 98961a4 changed the
aligner (below), so their RTL, equivalence and testbench items stand for
the earlier RTL.

After the runs
--------------

The ``reset_exit`` run with the core reset's exit moved one edge earlier
(``+exit_shift=-1``) showed four links locking a frame early: after core
reset the aligner searched its first word with the other half of its window
cleared, and K28.5 begins with two zeros, so a comma at bit offsets 0, 18
and 19 was completed by reset's zeros. The aligner now searches only once
both halves of the window hold received words, and all twelve runs and the
shifted exits of -2, -1 and +1 pass on the changed RTL.

Run S4 is the partition's whole sign-off again, with ``--record``, on the
layout that ``make ci-flow`` built from the fixed RTL (commit 98961a4)::

  SIGNOFF PASS link_group: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its setup slack at SS is +21.5 ps (against +40.9 ps in S2, from the new
placement), hold at FF +9.3 ps, static IR drop 0.99% against the 1% share,
clock pin slew 22.3 ps, lines and branches 100%, and 96.7% and 85% of the
mutants caught. The top has not been run again on the new partition.

