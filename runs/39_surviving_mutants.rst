Surviving mutants of release 1.7
================================

Sign-off's mutant check of the release 1.7 RTL (e475f62) left six survivors
at the top and one in the partition. Two of them were real gaps of the
testbench and now fail a run. Four are equivalent at the ports by the
reasoning below. One changes the ports only where the RTL disagrees with the
interface specification, and no test that passes on the RTL can catch it.
The RTL was not changed.

=========== ======= ============================================= =========================
mutant      level   change                                        outcome
=========== ======= ============================================= =========================
94          top     bit 2 of ``frame_slot`` stuck at 1 where a    caught by ``lock``
                    position without a comma loads
                    ``sweep_slot`` (link 7)
90          group   ``step_known`` loaded on the inverted         caught by ``release``
                    ``position_q`` (link 7)
21          top     ``comma_count_next != '0`` inverted in        not caught, see below
                    ``al_first`` (link 28)
24          top     ``valid_early || out_valid`` stuck at 1 in    equivalent
                    ``out_load``
97          top     the step line of ``frame_check`` without its  equivalent
                    reset (link 42)
108         top     the restart term of the aligner inverted      equivalent
                    (link 8)
109         top     ``head[0]`` stuck at 1 in ``head_busy``       equivalent
                    (link 18)
=========== ======= ============================================= =========================

A position without a comma at full depth
----------------------------------------

A locked position without a comma clears its own slot through the sweep
logic. Mutant 94 clears the slot with bit 2 set instead. The existing tests
look for a stale frame left in the missed slot, which a window only finds
after a stop of the windows, and link 7 had none. At a depth plus offset of
30 the wrong slot, four ahead, still holds a frame written 28 BX before,
whose window comes two BX after the miss.

``lock`` now ends by setting the release cycle to 35 and the depth to 30 and
sending, on every running link of offset 0, a frame without its comma at
slot 0, while slots 2, 4, 8 and 16 hold frames that wait for their windows.
Each window must release those frames unflagged. Slot 0 has no bit set, so
the test covers every bit of the load except bit 0, whose wrong slot is read
before the miss at this depth. The nine links whose offset ``lock`` writes to
1 without their frames' bunch count, and link 20, which stops, are left out
(38 links take part). With the mutant applied by hand to link 7 of a scratch
copy of the RTL::

  BENCH FAIL lock edge 16419: outputs differ from the specification
    window started at edge 16413, word 0: expected out_valid 1 out_bunch 400, seen 1 400
    link 7: expected flag 0 data a99e0701a53190bc (frame 419), seen flag 1 data 0000000000000000

An OFFSET fall onto a kept frame
--------------------------------

Mutant 90 differs only when a phase change reaches the buffer in the cycle
of a frame position, that is for the frame whose arrival sample is the first
of the new phase, which is kept. The original then drops the last offset,
and the mutant takes the position for a continuation. After an ``OFFSET``
fall at that position the mutant keeps the furthest slot one below the old
offset, and it steps back one slot a BX. A rise within that time clears too
few slots. The slot left uncleared holds a stored frame only if the furthest
slot stays ahead of the new offset for a whole round, which takes a fall of
33 or more, so the mutant is not equivalent, although it needs an unusual
sequence.

``release`` now ends with ``fall_at_phase_change`` on link 7: the windows
stop, the offset rises to 31, and a fall to -2 is aimed between two frames,
the later of which arrives on the first sample of a phase change. Both take
one slot, and the kept frame sets its bit. Some BX later the offset rises to
28, which must clear that slot, and the window at depth 3 that reads it must
flag the link. All three writes are aimed between a slot sample and the
next bunch-count sample, so that the model holds no more outcomes than
before (80 at most). While the offset is 31 the sum with the depth is 34,
which no window sees, since the windows stop and the phase change clears
the frames stored then. With the mutant applied by hand to link 7::

  BENCH FAIL release edge 32830: outputs differ from the specification
    window started at edge 32824, word 0: expected out_valid 1 out_bunch 30, seen 1 30
    link 7: expected flag 1 data 0000000000000000 (frame -1), seen flag 0 data 398e07036cbdeabc

The K check in the word of the third miss
-----------------------------------------

``al_first`` marks the word whose first symbol is symbol 0, where the
decoder allows a control character. In the word of a first or second miss
it is set, and in the word of the third miss it is clear, although the link
is still locked in that word. So the RTL counts one code violation for a
K28.0 in symbol 0 of the third miss, and none for one in the first two. The
*Erfurt-LSYNC interface*, section *Decoding*, counts a control character only
in symbols 1 to 63. Mutant 21 sets ``al_first`` in that word and counts
none, as the specification does. A probe kept outside the project sends
K28.0 as symbol 0 of three misses in a row on links 28 and 3, and of two on
link 12, and expects no code violation::

  real RTL    PROBE link 28 code total 1, model 0
              PROBE link 3 code total 1, model 0
              PROBE link 12 code total 0, model 0
  mutant 21   PROBE link 28 code total 0, model 0   (BENCH PASS)

A test from the specification therefore fails on the RTL and passes on the
mutant, and is not committed. The fault is minor: it adds at most one code
violation to a loss of lock by three misses. Either the RTL or the
specification must change. The run record *Formal proofs in sign-off* took
mutant 21 as equivalent. Its aligner case allows a difference wherever
``locked_next`` is low, and its decoder case assumes a difference only
where the decoder's lock input is low. The word of the third miss lies
between the two, so the proofs do not compose there.

Equivalent mutants
------------------

Sign-off's own proof ended undecided on each of these, so they stay
survivors in its count.

- 24: ``out_load`` is always high, so the output registers load the
  partitions' read data and flags in every cycle. A partition drives zeros
  on both outside its window words from the first core reset on, because
  its word registers load the lanes' zeros after the last read and on the
  reset, and ``out_bunch`` and ``out_valid`` load the same values either way.
  The outputs therefore differ only before the first core reset, where no
  output is defined. Only the RTL's assertions ``link_clock_open`` and
  ``bunch_clock_open`` see the extra loads.
- 97: ``step`` shifts ``start`` in every cycle, and ``start`` is low from the
  first edge of core reset on, so the line is zero four edges into the
  reset, which lasts at least 60 edges. Step pulses before that only load
  the bunch-count stages, which every later frame start loads again in order
  before its frame end.
- 108: the inverted term changes ``restart`` only while the aligner is not
  locked. Where the original restarts and the mutant does not, ``al_first``
  differs, and neither ``locked`` nor ``locked_next`` is high, so
  ``al_locked`` is low in that word. Where the mutant restarts in the
  counting branch, ``al_first`` is high in both. The decoder, the frame
  checker, the gearbox and the buffer use a frame mark of a pair that is not
  locked only for state that the next frame start loads again.
- 109: head and tail are one-hot and the busy entries run from the head,
  so an entry other than the head is busy only when the head is. Pushes
  come at least four cycles apart and pops stop only for the eight reads of
  a window, with windows at least 28 cycles apart, so the write stage never
  overflows and the order holds in every reachable state.

Runs
----

======== ================================================= ==================================
run      what                                              result
======== ================================================= ==================================
mutants  ``--only mutants -v -j 4`` on e475f62, top        survivors 21, 24, 94, 97, 108,
         (1,403 s)                                         109; 93.3%, 80%
mutants  the same on a clean clone of e475f62, partition   survivor 90; 100%, 95%
         (``-j 2``, 864 s)
bench    the twelve runs on e475f62, four at a time        all pass, 99.8 s
bench    the twelve runs on fee9808, four at a time        all pass, 94.2 s
mutants  ``--only mutants -v -j 4`` on fee9808, top        94 caught by ``lock``; survivors
         (1,817 s)                                         21, 24, 97, 109 and 113, 108 set
                                                           aside by rule and redrawn;
                                                           93.3%, 85%
mutants  the same, partition (579 s)                       90 caught by ``release``; no
                                                           survivor; 100%, 100%
======== ================================================= ==================================

The first partition run was started on the working tree while the new test
of ``release`` was still being written, and ended in an error on the run
without a mutant. It was repeated on a clean clone.

The machine was shared with a layout run, so the bench times vary by more
than the change. The new tests add 2,810 edges to ``lock`` (14,107 to
16,917) and 2,374 to ``release`` (30,501 to 32,875), about 2% of the
twelve runs' edges. ``+test=miss_full_depth`` and ``+test=fall_at_phase``
run each test alone. The four-state simulator ran ``lock``, ``release`` and
both tests alone on the real RTL, and the two mutants by hand, with the
same results.

Not checked
-----------

- ``--only bench,coverage`` was not run at either level on fee9808.
- Mutant 113 of the second top run (``sweep_slot`` never steps, link 11)
  survives. Only links 2, 3, 13 and 33 see a rise over stale slots.
- Bit 0 of the sweep slot's load: its wrong slot is read in the BX of the
  miss, so only a depth plus offset of 31 with early arrivals would show it.
- The equivalence of 24, 97, 108 and 109 rests on the reasoning above. The
  proofs of ``tb/formal`` were not run for this record.
- Mutant 90 is reached only through a fall of 33, which passes a sum of
  depth and offset outside the legal range while no window runs. The
  specification does not say whether such a step is allowed.
- The mutants were applied by hand for one link each, through a parameter
  in a scratch copy of the RTL. The sign-off runs above repeat them in its
  own form.
