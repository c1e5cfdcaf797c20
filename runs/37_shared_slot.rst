A shared slot after a lowered offset
====================================

Release 1.6 could release a frame that failed its checks unflagged. After an
``OFFSET`` lowered by one, two consecutive frames take the same slot. A
window that starts about on the later frame's arrival sample holds the
earlier frame's last words in the write stage for its eight reads. The
earlier frame's last word then reaches the SRAM in about the cycle in which
the write stage accepts the later frame's first word. The buffer cleared the
slot's bit at that acceptance but set it for a last word only at the SRAM
write, one edge after the pop, so the earlier frame's set landed after the
later frame's clear. The later frame's words overwrote the earlier frame's,
and when the later frame failed a check the window of the slot released its
words unflagged.

Fix
---

Commit 305b886 lets a frame's first word cancel the set of every waiting
entry of the write stage whose address lies in the same slot, and of the
entry that the SRAM takes in the same cycle (``entry_overwritten``,
``head_overwritten`` in the elastic buffer). A set now lands only while no
later frame of its slot has started, so the bits follow the write stage's
order of acceptance. A set already on its way to the slot bits in the cycle
of the clear loses to the clear, as before. The other clears were read for
the same race. A window's clear cannot meet a waiting set of its slot at a
legal depth, which the assertion ``read_write_conflict`` checks, and a
skipped slot lies beyond every slot that a waiting frame took. Loss of lock
takes the sets of the waiting entries, and a phase change clears all of the
link's bits again when it reaches the decoder's output. The cost
is three 5-bit comparators a lane: synthesis gives the partition 29,694
cells against 29,473 in release 1.6.

Test
----

``shared_slot`` in the ``errors`` run (1e02c3a) spreads 36 links over every
arrival cycle at ``RELEASE_CYCLE`` 1 and ``RELEASE_DEPTH`` 12, makes every
odd frame's CRC wrong on those links, and sends one ``OFFSET`` write a link
(0 to -1), each aimed between the offset samples of an even frame and the
odd frame after it. The window that reads each shared slot must flag the
link with zeros on all eight words, and the test fails unless all 36 links
and all 36 release cycles relative to arrival reach such a window. On
release 1.6's buffer with the rest of the RTL current:

::

  BENCH FAIL shared_slot edge 2093: window at edge 2087, word 0: link 32
    (arrival cycle 32) released flag 0 data 0f6820002ad024bc from a shared
    slot whose frame 45 failed
  BENCH FAIL errors edge 58081: ... link 1 (arrival cycle 1) released flag 0
    data 130401063cf07bbc ...

A copy of the bench that runs on past a mismatch, kept outside the project,
shows 7 of the 36 relations failing on release 1.6: windows that start from
one edge before to five edges after the failing frame's arrival sample. On
the mended RTL all twelve sign-off runs pass, in 104.3 s together at four
runs at a time (121.2 s before, on a busier machine). The errors run grows
from 56,808 to 62,997 edges.

The test aims each write at a measured landing time, the top node's
52.07 ns plus 20 ns a hop, and the model lands it within eight edges of
that time. Without the aim, 36 writes of free landing time pass the model's
limit of 256 open outcomes. A design whose write latency differs but stays
legal can move a landing past an offset sample, and the test then fails at
the comparison rather than passing.

Comparison and proofs
---------------------

``make check-compare`` with release 1.6's and 1.7's lane change applied to
release 1.4's RTL (``--old-change 699da65:305b886``) passes all 17 runs
(204 s, two at a time). Against release 1.4 as released, 10 runs pass and 7
end on a difference at a release 1.6 mend: ``release`` at ``rd_data``
(edge 16532), ``errors`` at ``err_code`` (edge 53015, the third miss's code
violation), and ``reset_exit``, the three workload sweeps and the errors
sweep at ``sts_lock``. Release 1.6's RTL ends the ``release`` and
``errors`` runs on the same differences at the same edges; the record *Lane
faults of release 1.5* counted six and left out ``errors``.

``make check-formal`` on 305b886: 17 and 5 cases as expected in 814 s and
395 s on three jobs. The lane proof ``lane_marks_unlocked`` holds in 360 s
with its lemmas unchanged, since the mend adds no register, and its control
``lane_failed_codes`` ends in a counterexample in 726 s of its 1,800 s.

Not checked
-----------

- One release cycle, one depth and one step of ``OFFSET`` (0 to -1). Other
  offsets, a step across the slot wrap and a write that lands on the
  seventh edge itself are not tested.
- A miss whose slot the frame before it took, after an offset lowered by
  one, clears the slot before or after that frame's last word sets it. The
  interface gives that order as free, and no test makes it.
- The four-state run of the bench was not run on the new test.
