Area recovery: repair buffers, scan enable trees and the error history
======================================================================

Release 1.0 placed 48,538 cells a partition and 77,591 at the top, 368,819
in all, and a third of them served no function of their own (plan, *Placed
size*, on R32 and R33). Runs R41 to R54 trace the large classes to the nets
and limits that put them there and remove the causes. Every run starts from
the release placement inputs, and each was judged at global route or at
the routed stage, since the flow of both levels takes about six minutes.
The table of runs has a row for each. The scan order by clock leaf (run
record *Scan chains ordered by clock leaf*) and the history without clear
(run record *Error history without synchronous clear*) are counted here
where they move the totals.

Baseline by class
-----------------

The classes of release 1.0, from ``scripts/size_breakdown.py`` on the routed
DEFs of R32 and R33, and the cells in each by the names layout gave them:

============================ ========== ======= =====================================
class                        partition  top     where and why
============================ ========== ======= =====================================
repair (``rebuffer``)            7,440        0 setup, see below
repair (``load_slew``)           5,591  18,471  slew (60 ps) and load
scan enable tree                 1,487   2,240  slew at the tree's own leaves
hold                             2,182   5,431  scan inputs, SRAM pins, ports
============================ ========== ======= =====================================

The partition's ``rebuffer`` cells came from the timing-driven global
placement, which kept its own repairs (15,176 buffers and inverter pairs in
``3_3_place_gp``). The repair after detailed placement removes buffers
before it rebuilds them, but it takes out no inverter pair, so 5,543 of
them stayed, on the nets of ``u_buffer``, ``u_check`` and ``u_align`` that
were late when the placement was young (for example the read address
registers ``rel_addr_q[*]``, 8 to 17 cells each, and the input registers
``u_rx.rx_data[*]``, 9 to 10 each). Setup repair then left 3,267 buffers of
its own, and the placement stage ended with 7,449. The slack at the end of
the flow was +35.0 ps, so none of them was needed by the end.

The ``load_slew`` cells are the slew and load repair. After the synthesis
buffers were removed, 5,069 nets broke the 60 ps data transition at SS and
13 a capacitance limit, and 6,012 buffers went into 4,712 nets. The roots
are spread: no single net carried more than 70 of them in the partition.
At the top, 13,810 of the 18,471 sit on nets with fewer than five repair
cells each (the long wires from the partition pins into the strip, the
output registers' wires to the east pins, and full adder outputs of the
running totals); the rest are broadcast controls: each lane's
``lane_reset_q`` drove about 190 reset gates of its history, totals and
counts (about 25 buffers a lane), ``u_reset_ctrl.core_reset`` drove the
3,299 reset gates of the output registers (305 buffers), and the thresholds
in ``u_top_regs`` fan out to 48 lanes.

The scan enable trees had ``BUFx4f`` leaves with 24 loads each, found by
halving the loads until a group fitted, so a leaf held 12 to 24 loads. With
the wire of a leaf, a ``BUFx4f`` broke the 60 ps limit, and the slew repair
added 569 buffers in the partition and 1,095 at the top; setup repair on
the functional clock added another 334 in the partition. 584 and 1,170
buffers of the tree itself stood beside them.

Of the hold buffers, 731 in the partition and 2,865 at the top were on scan
inputs, between registers whose clock paths part high in the tree. The run
record *Scan chains ordered by clock leaf* has that count by endpoint.

Scan enable trees
-----------------

The enable is held constant in both sign-off modes, so its tree has only
the 60 ps data transition to meet, and in the layout's constraints one
functional cycle from the port (693 ps, with the shift mode's 10 ns period
the only one in which it switches). The tree is now built to that budget:
leaves of ``BUFx24_ASAP7_75t_R`` with at most 28 loads, the loads split into
the fewest clusters of equal size, and a cluster over 40 um of width and
height together cut once more; ``BUFx16f_ASAP7_75t_R`` at 6 and then 4
loads above them; and one root beside the port. The leaves' nets are kept
from repair, and the few longer nets above them are left to it. RVT is
used because the enable does not switch in functional mode, so only
leakage counts.

================================= ============ ============ =====
figure                            R32 and R33  R53 and R54  limit
================================= ============ ============ =====
cells, partition                  1,487        374
cells, top                        2,240        734
worst enable slew at SS, GRT, ps  44.8         58.3         60
================================= ============ ============ =====

A first tree of ``BUFx12f`` leaves at 32 loads (R41) broke the limit on
7,410 pins (89 ps), and ``BUFx24`` leaves at 28 without the width rule (R42)
reached 60.3 ps.

Repair buffers
--------------

Three changes remove the repair that served no slack:

* The partition's global placement no longer keeps its own repairs
  (``GPL_KEEP_OVERFLOW = 0``). The placement stage now ends with 44,231
  cells in place of 49,611, and setup at placement is closed by sizing
  alone (-445 ps to +28 ps, no buffer inserted). At the top the same setting
  left the running totals' adders 83 ps short at the clock tree (R48, from
  -20 ps), so the top keeps the default.
* Setup is repaired after the clock tree only where the tree left a miss.
  On a partition that met by 19.5 ps, the repair resized for area, lost
  the slack it aimed to keep in hand and inserted 8,832 buffers to win it
  back (R43; 8,535 with ``-skip_size_down``, R44), and the routed slack
  came out below the slack it started from. The top still misses at that
  point and is repaired as before.
* Each SRAM's clock buffer now stands beside the buffer whose input net
  feeds it, not beside the leaf near the SRAM. The old place lengthened the
  upper net by up to 35 um, which was harmless on the release placement
  but, once three SRAMs shared one net in R45, gave 48.3 ps at an SRAM
  buffer's input against the 40 ps clock limit. Sizing that net's driver
  up to ``BUFx24`` gave 47.1 ps (R46) and was dropped.

================================= ============ ============
figure                            R32          R53
================================= ============ ============
repair cells, partition           12,128       6,902
of them ``rebuffer``              7,440        0
cells at placement                49,611       40,481
setup at the routed stage, ps     +35.0        +12.0
hold at FF, routed, ps            +11.2        +10.3
================================= ============ ============

The worst setup paths of R53 are ``u_align.hit`` into ``u_align.offset``
(register to register, +12.0 ps), ``rd_data`` to its pin (+15.3 ps) and
``bx_bunch`` into its input register (+19.8 ps); R32's were the decoder's
error outputs into ``err_code`` (+42.9 ps at global route) and ``rd_data``
(+28.5 ps). The partition's flow slack fell from +52.5 ps (R47, tree order
as placed) to +12.0 ps once the chains were ordered by clock leaf, because
the clock tree step now starts at +9.4 ps, after the reorder's mirroring
and slew repair, and is not repaired further.

Top
---

With the history held without clear and odd entries inverted, synthesis
gives 43,181 cells for the top in place of 50,852, and the history group of
the error accounting falls from 9,348 logic cells to 2,174. The top keeps
its repair of the running totals, which still set its worst setup path
(``count_q`` into ``total_q``, +14.7 ps in R54).

========================== ======= ======= ========
cells                      R33     R54     change
========================== ======= ======= ========
logic                      34,846  29,270  -5,576
repair                     17,371  16,228  -1,143
hold                        4,688   3,438  -1,250
scan enable                 2,240     734  -1,506
level                      77,591  68,242  -9,349
========================== ======= ======= ========

Result
------

============================== ========== ========== =======
cells                          R32, R34   R53, R54   limit
============================== ========== ========== =======
partition                      48,538     42,188
top                            77,399     68,242
block (six partitions, top)    368,627    321,370    340,000
============================== ========== ========== =======

R32 and R34 are the layouts of release 1.0; the breakdown above reads R33,
the top's layout before R34's supply and clock changes, as the plan does.

Not run here
------------

The layouts of R53 and R54 were checked with the sign-off command's timing
and layout groups (partition) and timing group (top) only; the whole
sign-off is in the run record of release 1.1. The top's remaining repair on
its long input wires and the output registers' reset broadcast were not
changed.
