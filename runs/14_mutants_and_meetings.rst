Surviving mutants and requests that meet
========================================

The mutant check of sign-off (``signoff run signoff/<level>.toml --only
lock,design,bench,mutants -j 4``) was run on the RTL of commit 0b2291b for
both levels, before and after the testbench changes of commits 455fbcb and
de3c5af. The RTL did not change between the runs. The mutant draw
is sign-off's own and was not changed.

Survivors before
----------------

::

  link_group  96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
              85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
  lsync_top   93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
              90 % (at least 70), 18 of 20 caught (4 others proved equivalent, 1 set aside)

========= ====== ========================================================================
level     number change
========= ====== ========================================================================
partition 18     ``elastic_buf.sv:239``: a frame's first word does not clear one slot's
                 valid bit
partition 93     ``elastic_buf.sv:89``: ``head_busy`` stuck at 1
partition 101    ``comma_align.sv:43``: ``window_fill`` leaves reset at 01
partition 108    ``comma_align.sv:153``: the restart term inverted for ``al_first``
top       14     ``error_acct.sv:93``: bit 7 of link 18's code total stuck at 0 in the
                 readout
top       19     ``link_rx.sv:18``: ``rx_valid`` of link 38 not reset
top       103    ``comma_align.sv:45``: ``window_fill`` of link 17 shifts on every cycle
top       114    ``comma_align.sv:114``: link 32 never loses lock to 72 idle cycles
top       97     ``frame_check.sv:151``: the step line not reset, set aside by sign-off's
                 rule without a proof
========= ====== ========================================================================

Of the survivors named in the record *Whole sign-off runs of both levels*,
sign-off now proves the top's 21, 110 (now numbered 110 for the restart
term) and 111 (``head[0]`` in ``head_busy``) equivalent itself.

Causes and tests
----------------

101, 103 and 19 reopen the aligner fault of 98961a4 in different ways: each
lets the comma search run before both halves of the window hold received
words. The ``reset_exit`` run ended the core reset one edge after the
arrival sample only. It now ends it at -2, -1, 0 and +1 edges from the
sample and then six more times at -1, with every link restarted during the
reset at bit offset 0, 18 or 19 and its cycle without a valid word one or
two edges after the sample. These are the offsets at which reset's zeros
can complete a comma.

114 keeps lock through an idle link. Only link 20 had stopped in the
``lock`` run. Every running link now pauses in mid-frame for 60 cycles
(lock kept) and then for 80 (lock lost), two links a BX, because the model
holds each loss of lock open for 24 edges and its outcomes multiply.

14 lies in a readout multiplexer input that no run read. The ``errors`` run
now saturates the code count of one link in each block and each place in a
block (links 0, 9, 18, 27, 36, 45, 6 and 15) and reads 255 back from each.

18 and 93 change the valid bit of a slot only while a window meets the
write of the same slot, which needs a depth sum below the legal range. Such a
window must not read a word of its slot that still waits in the write stage,
because the RTL's ``read_write_conflict`` assertion stops the simulation
(Verilator compiles it with ``--binary``). The ``release`` run now sets
release cycle 30 and depth 0 with the links' arrivals moved after cycle 30
by pauses, so every window reads its slot before the frame's first word.
Then, once for each of the 32 slots, a pause moves one frame's arrival to
about cycle 5 and a second pause from arrival + 6 holds its later words back
past the window: the window follows the first word and must flag every link.
At depth 1 with arrivals near cycle 15, a missing frame leaves the last word
of the frame before it in the write stage past the window's release of its
slot, and a second missing frame 31 BX later leaves the slot to be read
again, flagged.

108 was not killed. It is equivalent at the lane's buffer inputs, proved by
``python3 tb/formal/prove_equal.py`` (sby, ``abc pdr``, from a start of
zeros with reset in the first cycle):

::

  align_restart_inverted   expected equal     ok   DONE (PASS, rc=0)
  align_count_inverted     expected equal     ok   DONE (PASS, rc=0)
  align_first_stuck        expected different ok   DONE (FAIL, rc=2)
  decode_first_unlocked    expected equal     ok   DONE (PASS, rc=0)
  check_first_unlocked     expected equal     ok   DONE (PASS, rc=0)
  check_first_free         expected different ok   DONE (FAIL, rc=2)
  gearbox_first_unlocked   expected equal     ok   DONE (PASS, rc=0)
  check_step_unreset       expected equal     ok   DONE (PASS, rc=0)
  check_step_lost          expected different ok   DONE (FAIL, rc=2)
  9 passed, 0 failed

The aligner's mutant changes ``al_first`` only in words where lock is not
held next, the decoder carries that difference only into pairs not locked,
and the frame checker and the gearbox ignore frame marks of such pairs. The
lane's own glue between them (``dec_frame``, ``arrival``, ``err_code``,
``lock_clear``) reads ``dec_first`` and ``dec_errors`` only together with
``dec_locked``, which was read, not proved. ``check_step_unreset`` proves
97 equivalent where it is read. The same miters under ``smtbmc z3``
k-induction at depth 12 ended undecided and are not used.

Requests that meet
------------------

The interface document gained the section *Requests that meet*, with the
outcome that the RTL gives for each meeting and the run that checks it. New
checks:

- ``release``: four ring writes aimed at the edge where the hardware samples
  the register, RELEASE_CYCLE and RELEASE_DEPTH on the copy at cycle 0,
  ORBIT_BUNCH_LO on an ``orb_reset``'s load and MASK_FORCE on a window's
  start edge, each checked for the old value. The aim uses the top node's
  write edge, measured at 52.09 to 52.75 ns after the packet's first byte
  over 35 writes of the ``release`` run. A probe of the RTL (not committed)
  showed each of the four writes on its edge (edges 4807, 5196, 5586 and
  6509). The checks alone tell only that a write did not act early. A copy
  of ``release_ctrl`` that takes the pair at cycle 1 fails the run at its
  own check (edge 4990).
- ``errors``: six fetches of link 9's total swept over an orbit boundary;
  each (low byte, high bits, orbit count) is from one side, and both sides
  are seen.
- ``ring``: a value fetched before a core reset is not returned after it.

Before and after
----------------

==================================== =========== =========== =========== ===========
figure                               partition   partition   top before  top after
                                     before      after
==================================== =========== =========== =========== ===========
mutants caught, all                  29 of 30    30 of 30    28 of 30    30 of 30
mutants caught, control              17 of 20    19 of 20    18 of 20    20 of 20
score, all and control               96.7%, 85%  100%, 95%   93.3%, 90%  100%, 100%
survivors                            18, 93,     108         14, 19,     none
                                     101, 108                103, 114
twelve runs in Verilator             19.6 s      25.5 s      19.6 s      25.5 s
==================================== =========== =========== =========== ===========

From the runs after the changes::

  link_group  PASS  mutants      2 of 2 items passed, 251 s
              100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
              95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
              note: survivor 108 (control): rtl/comma_align.sv:153: ... restart
  lsync_top   PASS  mutants      2 of 2 items passed, 947 s
              100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
              100 % (at least 70), 20 of 20 caught (4 others proved equivalent, 1 set aside)
              note: control: set aside by rule, without proof, and redrawn: 97

The former survivors fall to ``release`` (18, 93), ``reset_exit`` (101, 19,
103), ``lock`` (114) and ``errors`` (14). All twelve runs pass (``make
bench-rtl BENCH_BUILD=build/bench_tb``, 25.5 s), and so does the four-state
``reset_min`` run.

Open and unchecked
------------------

- 108 stays a survivor in sign-off's count, with the proof above.
- The readout of the other 40 links and of the CRC and bunch-count totals
  is not read bit by bit, so a later draw there can survive.
- An OFFSET write on the edge between a frame's two samples of the offset
  gives the frame the new slot and the old expected bunch count. The
  document states it. No run aims at that edge, and the bench's model does
  not hold that outcome.
- MASK_OVERRIDE, the THRESH_* registers and writes on the edge before a
  window's start are not aimed at. The aimed writes depend on the top
  node's present latency, and a change of it will fail their checks.
- No run reads a slot while a word of it waits in the write stage, since
  the RTL's assertion forbids it although the interface document only calls
  the words undefined there.
- The bench's stated run time in ``designs/*.json`` (17 s) is below the
  25.5 s now measured. Sign-off's bench check passed with it.
