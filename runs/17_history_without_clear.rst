History without synchronous clear
=================================

The size breakdown of the top's layout (*Erfurt-LSYNC plan*, section
"Placed size", table "error accounting, R33", row "history
(``history_q``)") gives the error histories 9,216 flip-flops and 9,348 logic
cells. That logic was read as one gate a bit for the synchronous clear that
core reset applies to ``history_q`` in ``error_lane``. Commit 91a29b3 takes
the clear away and leaves every count, total, threshold flag and ring
readout as it was.

The change
----------

The history registers keep their clock gate and lose their reset. Each lane
counts the history entries written since core reset in ``written_q`` (3 bits,
cleared by core reset, stopping at seven). The last entry of each history
takes the entry before it only while ``written_q`` is seven and the lane is
not in reset, and takes 0 otherwise, so the total never subtracts an entry
from before the reset. ``total_q``, ``count_q`` and ``over_q`` keep their
resets, and ``error_acct`` is unchanged.

A first form of the change, a gate on the leaving entry in front of the
total's adder (E3), put that gate on the top's latest path and left no
spare time by the synthesis estimate. The gate therefore sits on the input
of the last entry, where the path from the entry before it is short.

Cause of the small gain
-----------------------

The gate a bit does not go away. In the synthesized netlist of the old RTL
(E1) and in the top's final layout netlist of ``build/flow``, 8,510 history
flip-flops take their input from a NOR2 and 705 from an AND2. The NOR2 both
clears the entry and inverts the output of the flip-flop before it, because
the flip-flops in use have only an inverted output and every register keeps
its polarity. Without the clear, synthesis puts an inverter in its place
(E2). The cell count hardly changes, and the area falls by 340 um2.

=================================== ==================== ====================
top at synthesis                    before (E1)          after (E2)
=================================== ==================== ====================
cells                               50,852               50,649
flip-flops                          16,419               16,563
area                                7,997.9 um2          7,658.2 um2
spare by the layout estimate        3 ps                 3 ps
worst slack, ideal clocks           -24.0 ps             -25.2 ps
total negative slack, ideal clocks  -788.1 ps            -336.9 ps
history inputs driven by            8,510 NOR2, 705 AND2 8,064 INV,
                                                         1,152 NOR2
=================================== ==================== ====================

A history that stores every second entry inverted lets each flip-flop's
inverted output feed the next one directly. Its synthesis (E4) gave 42,447
cells and 7,269.4 um2 with 2 ps to spare. These bare register-to-register
hops are the paths most likely to need hold buffers, so the form was
judged on a layout before it was taken. The routed top of R52 held 3,269
hold buffers against 4,781 in R51 with the form of 91a29b3, and 68,884
cells against 75,683, so commit bab84c0 holds the odd entries inverted
(run record *Area recovery: repair buffers, scan enable trees and the
error history*). The miter's lemmas read each entry in its polarity there,
the equal case passes again, and a fourth control, with the leaving
entry's polarity broken, ends in a counterexample.

Runs
----

===== ================================================================ ================================
run   what                                                             result
===== ================================================================ ================================
E1    ``make synth-lsync_top SYNTH_DIR=build/rtl_hist/synth-base`` on  50,852 cells, 3 ps to spare
      a worktree of 07ad199
E2    ``make synth-lsync_top SYNTH_DIR=build/rtl_hist/synth``          50,649 cells, 3 ps to spare
E3    as E2 with the leaving entry gated in front of the adder         50,566 cells, 7,666.3 um2,
      (``build/rtl_hist/synth-a``)                                     0 ps to spare
E4    as E2 with every second entry stored inverted                    42,447 cells, 7,269.4 um2,
      (``build/rtl_hist/exp_c``)                                       2 ps to spare
E5    ``tools/equiv.py`` as ``tools/equiv.mk`` runs it, on the E2      EQUIVALENT, exit 0, no x finding
      netlist and stages (``--work build/rtl_hist/equiv/lsync_top``)
E6    ``tb/formal/prove_history.py --out build/rtl_hist/formal``       3 of 3 as expected, 162 s
E7    ``signoff run signoff/lsync_top.toml --only lock,design,bench,   PASS design, bench, coverage,
      mutants,coverage -j 4 --out build/rtl_hist/function-top-base``   mutants, lock not applicable
      on the worktree of 07ad199
E8    the same on 91a29b3, ``--out build/rtl_hist/function-top``       PASS all five
E9    ``make check-reset-sim-rtl CHECKS_BUILD=build/rtl_hist/checks``, pass, 0 unknown bits in both
      and the reset check on the E2 netlist with the partition's
      netlist of ``build/synth``
E10   the reset check with 100 cycles of reset and 140,000 checked,    pass for both
      on 91a29b3 and on a copy whose last entry is not gated
E11   one lane beside ``error_lane_cleared`` in the four-state         see below
      simulator, 200,000 cycles, 4,825 orbit starts and 58 resets
      of 1 to 12 cycles at random (harness in ``build/rtl_hist/xsim``,
      not committed)
===== ================================================================ ================================

The equivalence of E5 read::

  equiv lsync_top: EQUIVALENT (exit 0) in 8.1 s (7.3 s proving, 1145 MB); 4660 of 4660 points compared (3142 outputs and 1374 box pins in all); 16611 registers in the RTL, 16611 in the netlist

Its reference findings hold only ``box link_group`` and ``warning the
output scan_out is left out``.

Formal proof
------------

``tb/formal/history_miter.sv`` runs ``error_lane`` beside
``error_lane_cleared``, the lane as it was before 91a29b3, on the same
inputs. The proof runs in sby with abc pdr on the gated history clock
(multiclock, with the project's model of the kit's clock gate). Every
register starts free, core reset is asserted at the first edge, and every
input, ``scan_en`` included, is free after it. The counts, totals and flags
of both lanes are equal from the second edge on. With these three
assertions alone the proof had not closed after 1,800 s. Lemmas that tie the
old history entries to the new ones and ``written_q`` close it, and are
proved with it.

::

  history_equal      expected equal     ok   DONE (PASS, rc=0)
  history_unwritten  expected different ok   DONE (FAIL, rc=2)
  history_early      expected different ok   DONE (FAIL, rc=2)
  3 passed, 0 failed

On bab84c0, with the lemmas reading each entry in its polarity, the equal
case passed again, and two further controls, the leaving entry's polarity
broken and the last entry's gate without its hold in reset (design review
finding 21), end in counterexamples::

  history_equal      expected equal     ok   DONE (PASS, rc=0)
  history_polarity   expected different ok   DONE (FAIL, rc=2)
  history_in_reset   expected different ok   DONE (FAIL, rc=2)

The proof took 153 s. Both controls are checked at the outputs alone. In
``history_unwritten`` the last entry takes the entry before it without the
condition on ``written_q``, and the totals and flags differ at step 9. In
``history_early`` the condition holds one entry early, and they differ at
step 19.

Function check of sign-off
--------------------------

E8::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 18 s
  PASS  bench        16 of 16 items passed, 136 s
  PASS  coverage     3 of 3 items passed, 146 s
  PASS  mutants      2 of 2 items passed, 1055 s

========================= ============================ ============================
figure                    before (E7)                  after (E8)
========================= ============================ ============================
lines                     948 of 948                   954 of 954
branches                  380 of 380                   383 of 383
mutants, all              30 of 30, 1 equivalent       30 of 30, 1 equivalent
mutants, control          20 of 20, 4 equivalent,      20 of 20, 3 equivalent,
                          1 set aside (97)             2 set aside (97, 110)
========================= ============================ ============================

No mutant survives. Both runs drew the same mutants, and none of them lies
in the new logic. Mutant 110 (``comma_align``, line 153) was proved
equivalent in E7 and set aside by rule in E8. ``comma_align`` did not
change, and the cause was not looked into. E7 ran outside the main
checkout, so its lock check had nothing to compare.

Reset in four states
--------------------

E9 passes, but it cannot see this change. With idle links no lane is locked,
so every link is masked whatever its threshold flag, and no ring fetch reads
a total. E10 passes with and without the gate on the last entry.

The locked testbench cannot see it either. Every core reset at the pins
lasts at least 160 cycles, and the lanes then stay in reset for more than
nine cycles. The history clock runs through the reset and shifts the
cleared counts into every entry, so the history is all zero after nine
reset cycles, with or without ``written_q``. E11 shows both sides:

==================================== =============== ============ ===========
lane in E11                          resets          unknown      different
==================================== =============== ============ ===========
91a29b3                              1 to 12 cycles  0            0
91a29b3                              10 to 21 cycles 0            0
last entry not gated                 1 to 12 cycles  526          149,155
last entry not gated                 10 to 21 cycles 0            0
==================================== =============== ============ ===========

Weaknesses and what was not run
-------------------------------

- ``written_q`` and the gate on the last entry matter only for a lane reset
  shorter than nine cycles, which the pins cannot give within the reset
  rule of *Erfurt-LSYNC interface* (section "Core reset"). Only the formal
  proof (E6) and the probe of E11 check them. A fault that keeps the gate
  open, in the testbench or in a mutant, would go unseen at the pins. A
  fault that keeps it closed would stop the totals from falling, which the
  ``errors`` test reads back. No such mutant was drawn.
- The same argument means that a history with no reset and no
  ``written_q`` would behave the same at the pins. It was not adopted,
  because the lane would then rest on the length of the reset.
- An unbounded proof of that claim for resets of ten cycles or more, on the
  copy without the gate, had not closed after 900 s and was stopped.
- Neither the layout flow nor the sign-off checks of the layout were run,
  nor the partition. The sizes of *Erfurt-LSYNC plan* (section "Placed
  size") are those of R33.
- ``make check-reset-sim-synth`` reads ``build/synth``, so the reset check
  of E9 on the new netlist was run with ``scripts/reset_sim.py`` directly.
