Flat timing: drivers without parasitics
=======================================

The flat timing check times ``lsync_top`` with its six copies of
``link_group``. It reads the top's SPEF once and the partition's SPEF once
for each copy (``read_spef -path``), and times SS and FF in the ``func`` and
``shift`` modes. On the release layouts (R32 for the partition, R34 for the
top) every corner and mode logged ``Found 3241 unannotated drivers``, and
the check passed without saying so. That is about 540 for each copy, close
to the partition's 573 outputs, so the boundary nets were the first suspect.

========= ======================================================= ==============
run       what                                                    check
========= ======================================================= ==============
C3        ``make check-flat-timing`` on R32 and R34               commit 07ad199
C4        the same, with the strict check                         commit 479c8d0
C5        ``CHECKS_STAGE=place CHECKS_ESTIMATED=--estimated``     commit 07ad199
          on the placed levels of R32 and R34
C6        the same, with the strict check                         commit 479c8d0
========= ======================================================= ==============

Every run used 3 timer threads and one corner at a time, with its own
``CHECKS_BUILD`` folder.

Cause
-----

The list from ``report_parasitic_annotation -report_unannotated`` names 540
pins in each copy and one in the top, and every one of them is the ``CON``
output of a full adder (``FAx1``) whose inverted carry is not used. 3,235 of
them drive a net that has no other pin (539 in the partition, one in the
top). The router has nothing to route there, so the DEF holds the net with
its one pin and no wire, and the extractor writes no net for it::

  - _10452_ ( _36221_ CON ) + USE SIGNAL ;

The other six are the ``CON`` pin of ``_51478_`` in each copy, which the
netlist leaves unconnected. None of these pins drives a load or starts a
timed path, so their missing parasitics moved no figure.

The boundary nets were all annotated on both sides. A one-off timer run
read both SPEFs as the check does and compared, for each of the 4,747 top
nets on a partition pin, the timer's wire capacitance with the sum of the
top's net and the partition's port nets in the two SPEF files. They agree
to within 0.0001 fF on every net. The timer joins the two halves at the
partition pin, as the count of partially annotated drivers shows:

=================================== ================= =================================
SPEF read                           wire capacitance  partially annotated drivers
                                    of ``_016420_``
=================================== ================= =================================
top only                            1.636 fF          4,747
partition only, each copy           0.303 fF          802
both                                1.939 fF          0
=================================== ================= =================================

``_016420_`` is the top net of ``g_group[0].u_group/rd_data[0]``. The flat
setup figure was therefore not optimistic on paths from the partitions into
the top.

Fix
---

The check now takes each level's DEF of the same stage (``--def``, which
the make target passes). Every net of the DEF with one cell pin and no
wire, where Liberty gives that pin as an output, gets a net of no
capacitance in ``LEVEL_one_pin.spef`` in the check's folder. The timer reads
that file after the level's own SPEF, the partition's once for each copy.
These are 539 nets in the partition and one in the top.

The timer then lists every driver still without parasitics together with
its net. A driver on a net fails the check. A pin on no net cannot carry
parasitics, so it is named in the verdict and in the check's README. A
missing or unreadable ``Found N unannotated drivers`` line fails, and so
does a listing whose length differs from that count. The check also reports
the worst paths from the partitions' outputs to the top's registers and
outputs. New tests show the check passing with a one-pin net and an open
pin, and failing on a driver whose net is missing from the SPEF, on a
one-pin net with a wire but no parasitics, on a boundary net without its
top half, and on a log without the count or with an unreadable count.

Results
-------

The figures are unchanged, as the cause predicts (ps):

====== ====== ======== ======== ======= ======= ======== ======== =============
corner mode   setup    setup    hold    hold    skew     skew     unannotated
              C3       C4       C3      C4      C3       C4       C3, C4
====== ====== ======== ======== ======= ======= ======== ======== =============
ss     func   +12.55   +12.55   +21.76  +21.76  100.95   100.95   3,241, 6
ss     shift  +423.60  +423.60  +21.76  +21.76  100.95   100.95   3,241, 6
ff     func   +153.39  +153.39  +3.32   +3.32   69.80    69.80    3,241, 6
ff     shift  +568.27  +568.27  +3.32   +3.32   69.80    69.80    3,241, 6
====== ====== ======== ======== ======= ======= ======== ======== =============

The worst paths from the partitions into the top are the same in both runs.
For C3 they come from a one-off timer run on C3's inputs with the command
that the strict check now runs (ps):

====== ====== ========= ======== ================================================
corner mode   setup     hold     worst paths
====== ====== ========= ======== ================================================
ss     func   +136.79   +56.17   setup from ``g_group[1].u_group/err_code[1]``
                                 to ``u_error_acct.g_lane[8].u_lane.code_q[1]``,
                                 hold from ``g_group[0].u_group/rd_data[148]``
                                 to ``u_out_stage.out_data[148]``
ss     shift  +4100.97  +56.17   setup from the aligner of lane 4 in
                                 ``g_group[5].u_group`` to ``scan_out[0]``,
                                 hold as in ``func``
ff     func   +411.54   +10.85   setup from ``g_group[3].u_group/err_code[6]``
                                 to ``u_error_acct.g_lane[27].u_lane.code_q[0]``,
                                 hold from ``g_group[4].u_group/rd_data[204]``
                                 to ``u_out_stage.out_data[2252]``
ff     shift  +4511.63  +10.85   setup as in ``ss shift``, hold as in ``func``
====== ====== ========= ======== ================================================

The flat worst at SS (+12.55 ps) runs the other way, from ``scan_in[0]``
through a port buffer and eight buffers in ``g_group[0].u_group`` to the
scan input of a flip-flop. Its boundary net is one of the 4,747 above.

From the logs of C4 at SS in ``func``::

  Found 6 unannotated drivers.
  Found 0 partially unannotated drivers.
  flat: unannotated g_group\[0\].u_group/_51478_/CON -
  flat: block_to_top max 136.789672 g_group[1].u_group/err_code[1]$_SDFF_PP0_/QN u_error_acct.g_lane[8].u_lane.code_q[1]$_DFF_P_/D
  flat_timing: PASS, with 6 driver pins on no net and so without parasitics

At the placement (C5 and C6) the estimate also leaves out the one-pin nets.
The count went from 3,241 to the same six open pins, with 539 and one
one-pin nets taken from the placed DEFs. Both runs fail on hold,
-6.8 ps at SS and -20.5 ps at FF, as a placement before hold repair does.

Not run or not checked
----------------------

- Only the release layouts were checked again. The flat figures of earlier
  runs (R31, and R32 with R33, whose check logged 3,554 unannotated
  drivers) were timed the same way, but their drivers were never listed,
  so it is not known that they were all of this kind.
- The comparison of the boundary nets' capacitance was a one-off run and is
  not part of the check. The check's guard against a missing half is the
  count of partially annotated drivers, which the new test shows failing.
- The six open ``CON`` pins stay without parasitics. A pin of a cell that
  the Liberty files do not hold (a partition pin in the top, for example)
  gets no zero net, and would fail the check if it drove a one-pin net.
- ``make signoff`` was not run, and ``doc/release_1.0.rst`` and
  ``doc/integration.rst``, which quote the flat figures, were not changed.

Follow-up: the SRAMs' clock pins
--------------------------------

The judged skew was the spread of ``core_clk`` over the flip-flops alone,
and the 48 SRAM clock pins were left out with the clock gates. The SRAMs
capture the write paths of the link pipeline and launch the read paths to
the partitions' outputs, so their clock arrival counts like a
flip-flop's. Since commit 301ffa3 the check judges the spread a second
time with the SRAM clock pins among the sinks, against the same 120 ps,
and fails when it does not find exactly the 48 that the make target
expects. New tests show the pass, a memory clocked eight buffers ahead of
every flip-flop that takes the spread over the limit while the flip-flops
stay within it, and a wrong count of memory clock pins.

Run C7 is ``make check-flat-timing`` on the release 1.1 results of S9 and
S10: the netlists that the own checks wrote from the final databases, and
the SPEF and DEF of R53 and R54. It set ``checks_netlist`` and
``checks_results`` to those files, left ``CHECKS_FLAT_DEPENDS`` empty and
ran one timer thread. It passed, and every other figure equals that of
the own checks of S10 (ps)::

  flat: sink_early 294.983734 u_error_acct.g_lane[45].u_lane.lane_reset_q$_DFF_P_/CLK
  flat: sink_late 393.123322 u_out_stage.out_data[615]$_DFF_P_/CLK
  flat: macros 48
  flat: macro_early 288.385590 g_group[3].u_group/g_lane[6].u_lane.u_buffer.u_sram.u_macro/clk
  flat: macro_late 380.161926 g_group[5].u_group/g_lane[0].u_lane.u_buffer.u_sram.u_macro/clk

====== ====== =============== ================= =======
corner mode   flip-flops      with the SRAMs    limit
====== ====== =============== ================= =======
ss     func   98.1            104.7             120
ff     func   65.6            65.6              120
====== ====== =============== ================= =======

The ``shift`` mode gives the same spreads. At SS the earliest SRAM clock
pin is 6.6 ps earlier than the earliest flip-flop, so the spread grows by
that much and keeps 15.3 ps of the limit. At FF every SRAM lies within the
flip-flops' spread. ``make signoff`` has not been run with the changed
check, and the README and the integration notes still give the spread of
the flip-flops alone.
