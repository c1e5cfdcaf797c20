Formal proofs in sign-off
=========================

The formal proofs of ``tb/formal`` were run by hand until now. Two of them
stand behind mutants that the testbench does not catch, and one is the only
check of the error history's record of entries written since reset (run
records *History without synchronous clear* and *Release 1.1 sign-off*), so
a release could go out without them. ``make check-formal`` now runs every
case of both scripts, and ``make signoff`` runs it after the own checks.
``make ci`` runs it after the tests.

How it runs
-----------

``check-formal`` runs ``tb/formal/prove_equal.py`` and then
``tb/formal/prove_history.py``, each on 2 jobs, into ``build/formal``. Both
always run, and the target fails if either missed a case. A proof must end
in ``DONE (PASS, rc=0)`` and a control in ``DONE (FAIL, rc=2)``, a
counterexample. The answer is read from the last line of the proof's
output alone, and only when its status, its ``rc`` and the exit code agree.
Every other ending is a miss: an error, ``UNKNOWN`` or ``TIMEOUT``, a line
that cannot be read (a crash), sby missing from the path, a case over its
time-out, or a case not started because the run's budget is spent.

==================== ================ =========================================
setting              default          meaning
==================== ================ =========================================
``FORMAL_JOBS``      2                cases run at once, one engine each
``FORMAL_TIMEOUT``   600              seconds for one case
``FORMAL_BUDGET``    600              seconds for each script's whole run
``FORMAL_BUILD``     ``build/formal`` output folder, one folder a case
==================== ================ =========================================

A case over its time-out is stopped through sby, which ends its engines.
The former history script killed sby's process group, but sby starts each
engine in a process group of its own, and a probe showed ``yosys-abc``
still running after that kill.

Every case runs on ``abc pdr``. The widest adder in any case's model is 20
bits (the aligner's lowest hit), and the error lane's totals have 11 bits, so
no case covers a 64-bit sum. Each case still sets ``aigsmt z3``, so that
the counterexamples of the controls are replayed with z3 and no case rests
on Yices.

Cases
-----

Every proof names its controls in the script, and a test fails if a proof
has none or a control belongs to no proof. The surviving mutants of release
1.1 map onto the aligner proofs as follows:

====== ========= ================================== ========================== ==========================
mutant level     change                             proof                      own control
====== ========= ================================== ========================== ==========================
21     top       ``comma_align.sv`` line 210,       ``align_count_inverted``   ``align_lock_inverted``
                 ``comma_count_next != '0``
                 inverted in ``al_first``
110    top       ``comma_align.sv`` line 153, the   ``align_restart_inverted`` ``align_restart_locked``
                 restart condition inverted
108    partition the same change as 110             ``align_restart_inverted`` ``align_restart_locked``
====== ========= ================================== ========================== ==========================

Mutants 110 and 108 are one change of one module, drawn at both levels, so
one proof and one control serve both. ``restart`` and the expression of
line 210 drive ``al_first`` alone, so each proof sees the whole effect of
its mutant on the aligner. The new controls change the same expressions in
a way that shows while lock is held: ``align_lock_inverted`` inverts
``locked_next`` in ``al_first``, and ``align_restart_locked`` takes the
restart term while locked in place of while not locked. The decoder and
gearbox miters had no control. Each now has one that leaves the frame marks
of the two copies free while locked.

Run F2, ``make check-formal`` on a fresh clone of ff381b1 (the time is each
case's, from start to sby's answer)::

  align_count_inverted     expected equal     ok   DONE (PASS, rc=0)           0.6 s
  align_restart_inverted   expected equal     ok   DONE (PASS, rc=0)           0.6 s
  align_restart_locked     expected different ok   DONE (FAIL, rc=2)           3.6 s
  align_lock_inverted      expected different ok   DONE (FAIL, rc=2)           6.3 s
  ...
  13 as expected, 0 missed, 13 s on 2 jobs
  ...
  history_equal       expected equal     ok   DONE (PASS, rc=0)         141.2 s
  5 as expected, 0 missed, 141 s on 2 jobs

========================== ================================ ========== ======== =======
case                       control of                       expected   result   time
========================== ================================ ========== ======== =======
``align_count_inverted``   (proof, mutant 21)               PASS       PASS     0.6 s
``align_lock_inverted``    ``align_count_inverted``         FAIL       FAIL     6.3 s
``align_restart_inverted`` (proof, mutants 110 and 108)     PASS       PASS     0.6 s
``align_restart_locked``   ``align_restart_inverted``       FAIL       FAIL     3.6 s
``align_first_stuck``      both aligner proofs              FAIL       FAIL     6.6 s
``decode_first_unlocked``  (proof)                          PASS       PASS     0.7 s
``decode_first_free``      ``decode_first_unlocked``        FAIL       FAIL     1.1 s
``check_first_unlocked``   (proof)                          PASS       PASS     0.6 s
``check_first_free``       ``check_first_unlocked``         FAIL       FAIL     0.8 s
``gearbox_first_unlocked`` (proof)                          PASS       PASS     0.8 s
``gearbox_first_free``     ``gearbox_first_unlocked``       FAIL       FAIL     0.7 s
``check_step_unreset``     (proof)                          PASS       PASS     1.5 s
``check_step_lost``        ``check_step_unreset``           FAIL       FAIL     1.1 s
``history_equal``          (proof)                          PASS       PASS     141.2 s
``history_unwritten``      ``history_equal``                FAIL       FAIL     1.8 s
``history_early``          ``history_equal``                FAIL       FAIL     10.8 s
``history_polarity``       ``history_equal``                FAIL       FAIL     1.7 s
``history_in_reset``       ``history_equal``                FAIL       FAIL     1.7 s
========================== ================================ ========== ======== =======

The aligner proofs close in the second frame, since the changed and the
original ``al_first`` differ only where ``locked_next`` is low, in any
state. The counterexamples of their controls run through lock (73 to 102
steps in F2).

Runs
----

===== ================================================================== ======================================
run   what                                                               result
===== ================================================================== ======================================
F1    both scripts as they stood on 9295d87, by hand, one case at a time all 14 as expected, 179 s for the
                                                                         history script (``history_equal``
                                                                         166 s)
F2    ``make check-formal`` on a fresh clone of ff381b1                  18 of 18 as expected, exit 0, 154 s
F3    as F2, with ``align_restart_locked`` edited to take the restart    ``align_restart_locked`` MISS,
      term while not locked, as the design does                          ``DONE (PASS, rc=0)``, check-formal
                                                                         failed, exit 2
F4    as F2, with sby off the path                                       every case MISS ``sby not found``,
                                                                         exit 2
F5    as F2, with ``FORMAL_TIMEOUT=60``                                  ``history_equal`` MISS ``time-out
                                                                         after 60 s``, exit 2, no engine left
                                                                         running
F6    ``python3 -m pytest -q tests/test_formal.py``                      22 passed
===== ================================================================== ======================================

F3 to F5 are the check seen to fail. The tests of F6 run a small design
through the same runner and show a missed proof, a missed control, an
error, a crash, a time-out, a spent budget and a missing tool each failing,
and the reading of the last line refusing an unknown status or an exit code
that disagrees with it.

The whole set takes 154 s on 2 jobs (F2, and 161 and 181 s in two runs of
the working tree), well within 5 minutes, so it runs in ``make ci``. Note
that ``.ci/run`` already took 2,525 s on release 1.1 (run record *Release
1.1 sign-off*), above the 30 minutes that CI aims at.

Not covered
-----------

- ``make ci`` and ``make signoff`` were not run as a whole here. The order
  of ``make ci`` was read from ``make -n ci``, and ``check-formal`` ran on
  its own.
- The mutant proofs end at the lane's glue. That ``dec_frame``,
  ``arrival``, ``err_code`` and ``lock_clear`` in ``link_lane`` read
  ``dec_first`` and ``dec_errors`` only together with ``dec_locked`` was read
  when the proofs were written (run record *Surviving mutants and requests
  that meet*), not proved. The release 1.2 patch adds ``frame_failed``
  from the frame checker's errors to that glue, and it was neither proved
  nor read for this.
- Each aligner case holds its mutant in the form that the script already
  had. That form was not compared again with sign-off's mutant listing.
- The proofs run on ``rtl/``. The release 1.2 patch changes
  ``elastic_buf`` and ``link_lane``, which no case reads.
- The history controls are checked at the outputs alone, without the
  lemmas that close the equal case.
