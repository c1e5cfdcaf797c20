A control character in symbol 0 of the third miss
=================================================

A frame position of a locked link that holds no K28.5 is a miss. The
*Erfurt-LSYNC interface*, section *Decoding*, counts a control character as
a symbol error only in symbols 1 to 63, so a K28.3 or K28.0 in symbol 0 of a
position is a miss and no code violation. Section *Alignment and lock* keeps
the link locked in the word that brings the third miss, and the code
violations of that word count. A control character in its symbol 0 must
still count none.

Release 1.7 counted one code violation for it. The aligner marks the word
of each frame position with ``al_first``, and the decoder allows a control
character in the first symbol of a marked word. The mark was taken from the
lock state after the word (``locked_next``) or from a running comma count,
and both are clear in the word that loses lock, while ``al_locked`` still
marks that word as locked. The first two misses were marked and counted
nothing. Commit 541164c adds ``locked`` to the term, so that every frame
position of a locked link is marked. Sign-off's mutant 21 also set the mark
in that word, and the run record *Surviving mutants of release 1.7* left it
without a test for this reason.

Test
----

``third_miss_control`` in the ``errors`` run (a156189) sends control
characters in place of the comma on five links, within the same few BX of
one orbit. Every other symbol of those positions is a data character, and
each control character is encoded in the current running disparity. The
expected orbit counts follow from the two sections above.

====== ========== ========================================== ======== ===========
link   bit offset symbol 0 of three positions in a row       expected release 1.7
====== ========== ========================================== ======== ===========
0      4          K28.3, K28.4, K28.3                        0        1
44     4          K28.3, K28.0, then a comma (lock kept)     0        0
17     17         data, data, K28.0                          0        1
26     6          data, data, K28.4                          0        1
33     13         data, data, K28.4 with an invalid symbol 1 1        2
====== ========== ========================================== ======== ===========

Link 0 runs at bit offset 0 in the ``errors`` run, so the test first stops
it for more than 72 cycles, which loses lock, and starts it again at bit
offset 4 with its arrivals at the same cycle. It locks on three commas
before the orbit starts. An ``orb_reset`` at cycle 35 then starts an orbit,
and the next one comes 400 BX later, also at cycle 35, so neither moves the
phase. Links 0, 17, 26 and 33 lose lock in the third position and lock again
on the next three commas, which the model checks. The ring writes
``COUNT_LINK`` 0 and ``COUNT_KIND`` 0, reads ``COUNT_TOTAL_LO`` and
``COUNT_ORBIT``, and then reads the same pair for the other four links. The
readout ends about half-way through the orbit. After the orbit boundary
``COUNT_TOTAL_LO`` of link 0 must still read 0. The model judges every read
as well. The frame builder of the bench gained a control character for
symbol 0 of a frame without its comma, which it does not count as a code
violation.

The invalid symbol 1 is sent at bit offset 13, where the valid word of the
third miss holds the last bits of symbols 0 and 1, to keep it clear of the
difference below.

The bench was built on a scratch copy of ``rtl/`` under the build folder,
with ``comma_align.sv`` of f5c929d, release 1.7's RTL::

  BENCH FAIL errors edge 59009: node 0 returned 1 for address 2c (packet 183),
    which the specification does not allow
  [59016] link 0 code total 0, orbit count 1, expected 0 and 0
  BENCH FAIL errors edge 59016: link 0 code total read 0 and orbit count 1, expected 0 and 0
  [60387] link 44 code total 0, orbit count 0, expected 0 and 0
  BENCH FAIL errors edge 61758: link 17 code total read 0 and orbit count 1, expected 0 and 0
  BENCH FAIL errors edge 63129: link 26 code total read 0 and orbit count 1, expected 0 and 0
  BENCH FAIL errors edge 64499: link 33 code total read 0 and orbit count 2, expected 0 and 1
  BENCH FAIL errors with 8 errors

``+test=third_miss_control`` alone fails on the same reads (edges 2689 to
8179). The run ends at its eighth failure, before the total after the
orbit. On the current RTL::

  [59016] link 0 code total 0, orbit count 0, expected 0 and 0
  [60387] link 44 code total 0, orbit count 0, expected 0 and 0
  [64499] link 33 code total 0, orbit count 1, expected 0 and 1
  [72349] link 0 code total 0 after the orbit
  BENCH PASS

All twelve runs of ``make bench-verilator`` pass. The test adds 14,098
edges to ``errors``, 5.4% of the twelve runs' edges. The times were taken
back to back, four runs at a time, on a machine shared with a layout run,
and vary by more than the change.

===================== ====================== =====================
figure                before (541164c)       after (a156189)
===================== ====================== =====================
``errors`` edges      62,997                 77,095
``errors`` time       17.1 s                 22.8 s
twelve runs, edges    261,130                275,228
twelve runs, time     77.1 s                 88.7 s
===================== ====================== =====================

The four-state simulator ran ``errors``, ``release``,
``+test=third_miss_control`` and ``+test=stale_slots`` on the current RTL
and bench (fdc8ac9), and all four passed.

A difference left open
----------------------

The interface counts the code violations of the valid word that brings the
third miss, and section *Error accounting* places a code violation at the
sample of its symbol. At bit offsets 1 to 10 that word holds the last bits
of symbols 1 and 2 of the position. The decoder takes the lock state with
each aligned symbol pair, so it counts symbols 0 and 1 as locked and symbol
2 as not locked. A probe kept outside the project sends an invalid symbol 2
in the third of three plain misses::

  PROBE link 4 bit offset 4, invalid symbol 2 in the third miss: orbit count 0, model 1
  PROBE link 1 bit offset 1, invalid symbol 2 in the third miss: orbit count 0, model 1
  PROBE link 10 bit offset 10, invalid symbol 2 in the third miss: orbit count 0, model 1
  PROBE link 13 bit offset 13, invalid symbol 2 in the third miss: orbit count 0, model 0
  PROBE link 0 bit offset 0, invalid symbol 2 in the third miss: orbit count 0, model 0

Symbol 0 at those offsets lies in the word before, which is locked under
either reading. The RTL therefore misses at most one code violation for a
loss of lock by three misses. A test of the interface's reading fails on
the RTL and is not in the bench. Either the RTL or the interface must
change. Release 1.7's RTL tags the words in the same way.

Mutants at the top
------------------

Sign-off's mutant check ran once at the top on 01d9524, whose bench holds
the new test (``--only mutants -v -j 4``, 1,368 s). It caught 29 of 30 in
the whole draw (96.7%) and 18 of 20 in control logic (90%), with four
proved equivalent and 108 set aside by rule and redrawn. Three survived.

======= ============================================= =============================
mutant  change                                        outcome
======= ============================================= =============================
23      ``valid_early || out_valid`` stuck at 1 in     equivalent, as mutant 24 of
        ``out_load``                                   *Surviving mutants of release
                                                       1.7*
97      the step line of ``frame_check`` without its  equivalent, as mutant 97
        reset (link 42)                                there
113     ``sweep_clear`` stuck at 0 as the condition    caught by ``release`` (fdc8ac9)
        of ``sweep_slot``'s step (link 11)
======= ============================================= =============================

``out_stage.sv`` and ``frame_check.sv`` are unchanged since that record.
The step line still starts from ``start``, which is low through core reset,
because 541164c changes ``al_first`` only outside reset, so its reasoning
holds for 97.

With mutant 113 the sweep after a raised ``OFFSET`` clears the first
skipped slot again and again, and the other skipped slots keep their
frames. The *Erfurt-LSYNC interface*, section *Elastic buffer*, clears every
slot between the furthest slot taken and the new one. Only slots whose
windows did not run still hold a frame then, and link 11 never had its
offset raised over such slots. ``stale_after_stop`` in ``release`` now
raises link 11's offset from 0 to 6 as well, a BX or two after link 13's,
in the same stop of the windows, and sets it back to 0 after the stale-slot
cases. The write is aimed between two offset samples. A second write of
free landing time in the stop held 243 open outcomes in the model, against
its limit of 256, and made the run three times as long. The mutant was
applied by hand to link 11 alone in a scratch copy of the RTL. That copy
passes all twelve runs of the bench of a156189, as the mutant passed in
sign-off, and fails ``release`` with the new case::

  BENCH FAIL release edge 20591: outputs differ from the specification
    window started at edge 20585, word 0: expected out_valid 1 out_bunch 509, seen 1 509
    link 11: expected flag 1 data 0000000000000000 (frame -1), seen flag 0 data fd450b020a81ddbc

On the real RTL all twelve runs pass (91.5 s together, four at a time).
``release`` grows from 32,875 to 34,027 edges, and the model holds 90
outcomes at most against 80 before.

Not checked
-----------

- Only K28.0, K28.3 and K28.4 are sent in symbol 0. K28.1 and K28.7 hold
  the comma's bit pattern, and K28.7 can form a false comma with the next
  symbol. K28.2, K28.6, K23.7, K27.7, K29.7 and K30.7 are not sent either.
- The totals after the orbit are read for link 0 alone. Links 17, 26, 33
  and 44 are judged by their orbit counts within the orbit.
- Release 1.7's failing run stops before link 0's total after the orbit, so
  that read was seen only on the current RTL.
- The four-state simulator did not run release 1.7's RTL or the mutant.
- A control character in symbol 0 while the link is not locked, where no
  error counts, is not sent.
- Sign-off's mutant check was not run again after fdc8ac9, so mutant 113's
  catch rests on the copy made by hand. The equivalence of 23 and 97 rests
  on reasoning.
