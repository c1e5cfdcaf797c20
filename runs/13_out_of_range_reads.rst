Out-of-range reads and x constants in the RTL
=============================================

The equivalence check (run record *Equivalence of the final netlists and
the RTL*) treated an x of the RTL as any value (don't-care unknowns),
because the reference that synthesis writes from the RTL held x. Commit 0b2291b removes every x from the
reference of both levels, and commit e1206b2 makes ``tools/equiv.py`` always
use free unknowns and fail a reference that holds one. The RTL freeze
candidate was 98961a4.

Findings before
---------------

``build/equiv/*/in/ref.findings`` (the run of 11, 13:28) and the same
reference written again from the RTL of 98961a4 gave, apart from the names
in use and ``scan_out`` being left out:

- ``link_group``: ``x Const in link_group``.
- ``lsync_top``: ``x Const in lsync_top``, ``x Index in lsync_top``, and
  ``rtl/error_acct.sv:91: this read of total can pass the end of [2:0]``,
  the same for ``count`` at line 92.

The x Index is the readout of the error counters: ``total[link][kind]`` and
``count[link][kind]`` with a 2-bit kind into 3 entries. The guard ``kind <
ERROR_TYPES`` keeps the value from being used, but the read is still written
past the end (96 muxes with an x arm in the reference).

The x Const has one cause in three places. An ``if`` / ``else if`` chain
with no ``else``, whose two conditions the reader finds exclusive, is
written as a ``$pmux`` whose default, taken when neither holds, is x. The
register's enable keeps that default from ever being loaded, so it is not
reachable. The places:

============================ ============================ ===================================
file                         register                     exclusive conditions
============================ ============================ ===================================
``rtl/elastic_buf.sv``       ``sram_address`` (8 lanes)   ``rel_read``, ``pop`` (= ``!rel_read
                                                          && head_busy``)
``rtl/ring_node.sv``         ``request_write_q`` (both    ``perform && status_q ==
                             levels)                      WRITE_OK``, ``... == PENDING``
``rtl/release_ctrl.sv``      ``gap_q`` (top)              ``window_start`` (holds ``gap_q ==
                                                          GAP_READY``), ``gap_q != GAP_READY``
============================ ============================ ===================================

The change
----------

RTL, commit 0b2291b:

- ``error_acct``: a loop over the three kinds reads each one by its own
  constant index (``block_kind_q[b] == 2'(k)``). A kind of 3 still reads 0.
- ``elastic_buf``: the address loads ``head_address`` on ``head_busy``, which
  equals ``pop`` once ``rel_read`` is out.
- ``ring_node``: a write and a read request are taken in one arm,
  ``request_take``, and ``request_write_q`` takes ``status_q ==
  RING_STATUS_WRITE_OK``.
- ``release_ctrl``: ``gap_q`` counts while it is below ``GAP_READY`` and is
  cleared by a start hit at ``GAP_READY``, which is exactly ``window_start``.

The reference of both levels now has no x finding and no x constant. Its
only other finding is ``warning the output scan_out is left out``, as
before.

Tools, commit e1206b2: ``tools/equiv.py`` writes free unknowns always.
A finding of kind x, z, undriven, full_case or parallel_case, or a warning
that a read can pass the end of an array, makes it print each finding,
write ``FAIL (not run)`` to ``summary.txt`` and exit 1 before the checker
runs.
``tests/test_equiv.py`` covers a clean read that proves, a read past the end
and an x constant that fail, and the job text.

Runs
----

All runs were made on the working tree of 0b2291b plus e1206b2, with the
testbench as committed (``tb/lsync_tb.sv`` at 1cad14f). The results are
under ``build/synth_rtlfix``, ``build/equiv_rtlfix``,
``build/bench_rtlfix`` and ``build/signoff/rtlfix_*``.

===== ================================================================ ================================
run   what                                                             result
===== ================================================================ ================================
X1    ``make bench-rtl BENCH_BUILD=build/bench_rtlfix``                12 of 12 Verilator runs pass
                                                                       (21.2 s in all, alongside X2);
                                                                       four-state ``reset_min`` exit
                                                                       0, BENCH PASS
X2    ``make synth SYNTH_DIR=build/synth_rtlfix``                      both levels built (9 s)
X3    ``tools/equiv.py`` as the recipe of ``tools/equiv.mk`` runs it,  both EQUIVALENT, exit 0,
      on the X2 netlists (``--work build/equiv_rtlfix/<level>``,       free unknowns
      ``--stages build/synth_rtlfix/<level>/stages``, 4 threads,
      ``scan_out`` removed, ``scan_en=0``)
X4    bad input: the X3 command with the new ``tools/equiv.py`` on a   both FAIL before the equivalence
      copy of the RTL of 98961a4, netlists of ``build/synth``          checker runs, exit 1
      (``build/equiv_rtlfix/before_98961a4/new_<level>``)
X5    the old ``tools/equiv.py`` of 98961a4 on the same copy           both EQUIVALENT under
      (``before_98961a4/old_<level>``)                                 don't-care unknowns
X6    X5's jobs with free unknowns (``before_98961a4/free_*``)         both EQUIVALENT, exit 0
X7    the reference of 98961a4 against the X2 netlists, free           both EQUIVALENT, exit 0
      unknowns (``old_rtl_vs_new_netlist_<level>``)
X8    the new ``tools/equiv.py`` on the final netlists of the layout   both EQUIVALENT, exit 0
      build folder (``final_<level>``), stages of ``build/synth``
X9    ``signoff run signoff/<level>.toml --only lock,design,bench -j   PASS lock, design, bench for
      4 --out build/signoff/rtlfix_<level>``, one level at a time      both levels
X10   ``python3 -m pytest -q tests``                                   146 passed
===== ================================================================ ================================

Equivalence before and after
----------------------------

Before, ``build/equiv/*/summary.txt`` (run E1 of the record *Equivalence of the final netlists and the RTL*,
final netlists of that time, RTL before 98961a4, don't-care
unknowns)::

  equiv link_group: EQUIVALENT (exit 0) in 6.6 s (5.7 s proving, 1062 MB); 1169 of 1169 points compared (569 outputs and 600 box pins in all); 8078 registers in the RTL, 8072 in the netlist
  equiv lsync_top: EQUIVALENT (exit 0) in 11.0 s (10.3 s proving, 1481 MB); 4660 of 4660 points compared (3142 outputs and 1374 box pins in all); 16467 registers in the RTL, 16467 in the netlist

Before, the same at 98961a4 (X5, ``build/synth`` netlists, don't-care
unknowns)::

  equiv link_group: EQUIVALENT (exit 0) in 5.4 s (4.7 s proving, 1067 MB); 1169 of 1169 points compared (569 outputs and 600 box pins in all); 8094 registers in the RTL, 8088 in the netlist
  equiv lsync_top: EQUIVALENT (exit 0) in 8.6 s (7.7 s proving, 1517 MB); 4660 of 4660 points compared (3142 outputs and 1374 box pins in all); 16467 registers in the RTL, 16467 in the netlist

After (X3, free unknowns)::

  equiv link_group: EQUIVALENT (exit 0) in 4.5 s (3.9 s proving, 934 MB); 1169 of 1169 points compared (569 outputs and 600 box pins in all); 8094 registers in the RTL, 8088 in the netlist
  equiv lsync_top: EQUIVALENT (exit 0) in 6.3 s (5.7 s proving, 1166 MB); 4660 of 4660 points compared (3142 outputs and 1374 box pins in all); 16467 registers in the RTL, 16467 in the netlist

The partition now has 16 more registers in the RTL than in E1. These are
``u_align.window_fill``, two bits in each of the eight lanes, which 98961a4
added. This change adds no register. The X2 netlists have sha256
206ff7dae080 (partition) and bebd6a12d1eb (top).

X8 shows that the final netlists of the layout (sha256 d41c88bc1300 and
2aa56d56dde6, made after 98961a4) also prove equal to the new RTL with
free unknowns, with the same points and registers as X3.

Bad input
---------

X4, the new script on the RTL of 98961a4, exits 1 for each level::

  equiv link_group: finding: x Const in link_group
  equiv: link_group not proved: the reference findings name x, an x of the RTL that the proof would have to take as any value; remove it from the RTL

  equiv lsync_top: finding: x Const in lsync_top
  equiv lsync_top: finding: x Index in lsync_top
  equiv lsync_top: finding: warning rtl/error_acct.sv:91: this read of total can pass the end of [2:0]: ...
  equiv lsync_top: finding: warning rtl/error_acct.sv:92: this read of count can pass the end of [2:0]: ...
  equiv: lsync_top not proved: the reference findings name x, a read past an array's end, an x of the RTL that the proof would have to take as any value; remove it from the RTL

No ``job.yaml`` is written and the checker does not run. ``summary.txt`` reads
``equiv <level>: FAIL (not run): the reference findings name x[, a read
past an array's end]; see .../in/ref.findings``. The old script (X5) passes
the same input with don't-care unknowns.

Behaviour
---------

No port or register that ``doc/interface.rst`` defines changes. X7 proves
the netlists of the new RTL equal to the reference of 98961a4 at all 1,169
and 4,660 points with free unknowns. Together with X3, this makes the
old and the new RTL agree at every output and box pin, with ``scan_en`` at 0
and ``scan_out`` off. X6 shows why this holds: the old reference also
proves with free unknowns, because none of its x values could reach an
output. So the refusal of X4 is a rule against x in the reference, not a
difference that was hidden. The testbench (X1) and the bench check of
sign-off (X9) pass.

Sign-off, X9::

  link_group: PASS lock 2 of 2, PASS design 14 of 14, PASS bench 16 of 16 (56 s)
  lsync_top:  PASS lock 2 of 2, PASS design 14 of 14, PASS bench 16 of 16 (67 s)

Both end ``SIGNOFF PARTIAL`` (not signed off), since only the three checks
were asked for.

Synthesis estimate
------------------

These are the FLOW-040 figures of X2 against ``build/synth`` (the RTL of
98961a4). The layout was not rerun.

============================== ================== ==================
figure                         link_group         lsync_top
============================== ================== ==================
cells                          32,880 -> 33,163   50,505 -> 50,852
area                           10,231 -> 10,253   7,954 -> 7,998
spare by the layout estimate   8 ps -> 0 ps       13 ps -> 3 ps
worst slack, ideal clocks      -72.0 -> -72.7 ps  -20.1 -> -24.0 ps
============================== ================== ==================

Both levels still meet the clock by the estimate, with less to spare. The
worst paths of both runs stay where they were, in logic that was not
changed: the CRC of ``frame_check`` in the partition and the adder from
``count_q`` to ``total_q`` in ``error_lane`` at the top. The top's total
negative slack with ideal clocks went from -267 to -788 ps, all of it on
those ``error_lane`` adders.

Not run
-------

- Mutants (``--only mutants``) of both levels, which another engineer runs.
  The mutants of the four changed files differ from those of 98961a4.
- The layout flow, GDS and the sign-off checks of the layout. The final
  netlists in ``build/flow`` are those of 98961a4. The next ``make synth``
  into ``build/synth`` sees the RTL change, and the flow then rebuilds both
  levels from the new netlists.
- ``make ci-equiv`` itself, which writes to ``build/equiv``. X8 ran its
  recipe on the same netlists into ``build/equiv_rtlfix``.
- Coverage, gate-level simulation and the other sign-off checks that
  ``--only lock,design,bench`` leaves out.
