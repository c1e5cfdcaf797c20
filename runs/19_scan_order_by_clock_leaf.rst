Scan chains ordered by clock leaf
=================================

Both levels stitch their chains after global placement, by location, and
build the clock tree later. Hold repair follows the tree, so two
neighbouring flip-flops of a chain that the tree builder puts on branches
that part high in the tree need hold buffers on the scan path between them,
with the OCV and long-life derates applied to every stage that the two
clock paths do not share. The chains are now walked again once the tree
stands, leaf by leaf, before hold repair. Runs R35 (``link_group``) and R36
(``lsync_top``) rebuilt the clock tree stage and the stages after it up to
the detailed route from the release placement, and hold buffers fell from
2,182 to 1,441 in the partition and from 5,431 to 3,718 at the top.

Cause
-----

The release layouts (the flow results of release 1.0, read without change)
were read with ``scripts/scan_hops.tcl`` in the router's shell. Each
``hold*`` buffer is classed by the pins it ends on, followed through further
buffers and inverters. A buffer ending on more than one kind of pin is
counted under logic and mixed.

===================== ======= ======= ======= ======= ======= =======
hold buffers by end   part.   part.   part.   top     top     top
                      tree    global  routed  tree    global  routed
===================== ======= ======= ======= ======= ======= =======
scan inputs (SI)      206     318     731     1,559   2,865   2,865
data inputs (D)       599     645     672     238     1,835   1,835
SRAM pins             525     553     647     0       0       0
output ports          0       1       115     240     535     535
logic and mixed       2       2       17      36      196     196
total                 1,332   1,519   2,182   2,073   5,431   5,431
===================== ======= ======= ======= ======= ======= =======

For every scan input the script also finds the register that drives it,
through buffers, and the level above the leaf at which the two clock paths
meet. Level 0 is a shared leaf net, and level 1 two leaves under one
buffer. The top's tree is deeper than the partition's, because further
trees hang below its leaf buffers (``clknet_leaf_11_core_clk`` drives
history clock gates and the first buffer of another tree).

================ ================== ================== ================== ==================
paths meet at    partition, release partition, R35     top, release       top, R36
                 hops (hold bufs)   hops (hold bufs)   hops (hold bufs)   hops (hold bufs)
================ ================== ================== ================== ==================
level 0          5,986 (1)          7,810 (3)          10,817 (0)         15,587 (0)
level 1          1,355 (20)         234 (0)            2,178 (1)          527 (4)
level 2          313 (52)           28 (1)             652 (38)           146 (9)
level 3          175 (64)           7 (0)              224 (103)          37 (11)
level 4 to 7     255 (179)          5 (3)              2,149 (1,659)      107 (73)
level 10 to 14   none               none               396 (1,092)        12 (34)
port or block    4 (2)              4 (0)              3 (11)             3 (7)
================ ================== ================== ================== ==================

The figures are at the global route. Port or block counts the first
register of a chain, whose scan input comes from a port or from the last
partition. On the release layouts 26% of the partition's scan paths
and 34% of the top's ran between leaves, and those paths carried all but a
few of the scan input class. The top's 396 paths that meet at levels 10 to
14, next to the root, carried 1,092 buffers.

Change
------

``flow/scan_reorder.tcl`` is sourced by the clock tree stage's finishing
script once the SRAMs, the late leaf buffers and the port buffers are in,
and before the constraints are read again and timing is repaired. For each
chain it does the following:

- reads the chain back from its ``scan_out`` port to the net that feeds its
  first register, through any buffers
- groups the registers into the units of ``scan_units`` over all scan
  registers, so that each synchronizer first stage stays with its second
- keeps the last unit last, because the path from its output to the scan
  output can share buffers with functional loads
- orders the other units by their clock tree, so that every net of the tree
  is taken whole before the next, the branches of a net in the shortest
  path through their centres, and the registers of a leaf in the
  serpentine of the stitch, turned towards the next group
- puts the late output registers of the top after the others, from the one
  farthest from the end of the chain
- connects each scan input to the previous register's own ``QN`` net,
  removes the buffers that were left without a load, and reads the chain
  back to compare it with the order

Every chain keeps its registers, so the counts and clocks are those of the
stitch, and the nets at both ends and the scan enable are not touched.
Detailed placement had mirrored the registers for the old order, so the
script mirrors them again, and it repairs slew and load, since a hop between
distant leaves leaves a long wire on an x1 output that the repair at
placement never saw. Builds of R35 and R36 without that repair reported 60
and 94 slew violations at the clock tree stage, against 7 and 6 on the
release layouts and 7 and 2 with it. ``tools/flow.mk`` lists the script
among the inputs of the clock tree stage.

Runs
----

==== ============ ======================================================================
run  level        what
==== ============ ======================================================================
R35  link_group   copy of the release build, clock tree stage to detailed route with the
                  scripts of f4a80e7, the stage list given on the command line
R36  lsync_top    as R35, against the release partition views
R37  link_group   copy of the release build, floorplan to global route on 91ded88
R38  lsync_top    as R37, against the release partition views
R39  link_group   as R35 to global route, without the mirroring step (trial)
R40  lsync_top    as R36 to global route, without the mirroring step (trial)
==== ============ ======================================================================

The make include is an input of every stage, so 91ded88 rebuilds every
level from the floorplan. R35 and R36 therefore ran with the make include of
07ad199 and ``FLOW_CTS_SCRIPTS`` on the command line, which reran only the
clock tree stage and those after it::

  make grt-link_group FLOW_BUILD=.../build/scanorder/flow FLOW_THREADS=4 \
    FLOW_CTS_SCRIPTS="route.mk util.tcl clock_prepare.tcl clock_finish.tcl scan_reorder.tcl \
    report.tcl report_timing.tcl report_clock.tcl report_stage.tcl write_def.tcl"

Every run was made from a copy of the repository in ``build/scanorder/src``
with its own flow folder beside it, so that changes made meanwhile in the
working copy stayed out of the stage hashes. R37 and R38 rebuilt the
floorplan and placement on the committed make include. Their placed
databases are equal to the release's, and their clock tree and global route
databases equal to those of R35 and R36, so the figures below hold for a
build from the commit. The table of runs has a row for each.

Results
-------

Before is the release layout, after is R35 and R36. Chain length is the sum
over all scan inputs of the distance from the driving register's output pin
to the input, and from the last register to each scan output.

================================== =============== =============== =============== ===============
figure                             partition,      partition,      top,            top,
                                   before          after           before          after
================================== =============== =============== =============== ===============
hold buffers, clock tree           1,332           1,110           2,073           268
hold buffers, global route         1,519           1,193           5,431           3,718
hold buffers, routed               2,182           1,441           5,431           3,718
of them on scan inputs, routed     731             64              2,865           137
scan paths on one leaf             74.0%           96.6%           65.9%           94.9%
chain length                       16,453 um       15,633 um       28,834 um       32,372 um
setup WNS at SS, clock tree        +30.5 ps        +18.3 ps        +8.2 ps         +3.5 ps
setup WNS at SS, global route      +28.5 ps        +39.7 ps        +19.7 ps        +7.4 ps
setup WNS at SS, routed            +35.0 ps        +43.4 ps        +21.6 ps        +10.0 ps
hold WNS at FF, clock tree         +10.0 ps        +10.1 ps        +4.2 ps         +4.5 ps
hold WNS at FF, global route       +10.0 ps        +10.1 ps        +4.5 ps         +4.1 ps
hold WNS at FF, routed             +11.2 ps        +12.2 ps        +4.6 ps         +6.2 ps
cell area, routed                  7,288.3 um2     7,222.0 um2     12,902.0 um2    12,684.6 um2
router violations                  0               0               0               0
clock tree stage (4_1_cts)         6.9 s           11.8 s          14.2 s          18.2 s
global route stage (5_1_grt)       5.9 s           5.2 s           8.5 s           12.2 s
================================== =============== =============== =============== ===============

The timing figures are the stage reports' own (``4_cts``, ``5_1_grt`` and
``5_route`` summaries, placement parasitics, global routes and extraction).
The stage times are the flow logs' elapsed times on four threads, with other
work on the machine. The ordering and stitching took 0.1 s and 0.3 s when
run alone on the release clock tree databases, and the repair after it
0.9 s and 1.5 s. Most of the longer clock tree stage is its timing repair
(6.4 s against 3.2 s in the partition).

From the clock tree stage log of R35 and R36::

  scan: chain 0 of 2668 registers on 92 leaves, 697 hops between leaves before and 91 after, 5179 um before and 4485 um after
  scan: chain 4 of 8166 registers on 421 leaves, 3175 hops between leaves before and 420 after, 12787 um before and 15185 um after
  scan: 124 buffers without a load removed
  [INFO RSZ-0046] Found 549 endpoints with hold violations.
  [INFO RSZ-0046] Found 77 endpoints with hold violations.

The release had found 764 and 929 such endpoints at the same step. The
lengths in these lines are between register centres, before mirroring.

The trials without the mirroring step gave 1,194 and 3,688 hold buffers at
the global route (R39, R40), against 1,193 and 3,718, with chains of
16,730 um and 34,574 um. The mirroring shortens the chains by 6% to 7% and
leaves the hold figures within the spread of the repair.

Checks
------

The project's scan shift check ran on netlists written from the routed
databases of R35 and R36, with the top read together with the partition of
R35::

  make check-scan-shift CHECKS_BUILD=.../build/scanorder/checks \
    'checks_results=.../build/scanorder/flow/$(1)/results/asap7/$(1)/base' checks_stem=5_route

Every chain passed with no unknown and no wrong bit (4 chains of 2,668,
2,668, 2,670 and 82 registers, and 6 top chains of 16,008, 16,008, 16,020,
581, 8,166 and 8,164). The floorplan check read the chains of the clock tree
DEFs of R35 and R36. Every chain ran from its ports on one clock, no chain
ended on a first stage and every first stage was followed by its second.
The partition passed. The top failed on 1,008 cells west of the strip,
which are the port buffers that the clock tree stage places beside the
link inputs, and the release's clock tree DEF fails the same way. A reading
of the top's chains found the 240 and 2,893 late output registers at the
ends of chains 4 and 5, with no other register after them.

A first version of the script formed the synchronizer pairs from each
chain's own registers, which cannot find a first stage whose source sits
in a chain of the other clock. The floorplan check failed it on three pairs
in the partition and two at the top::

  check_floorplan: FAIL: chain 3: first stage u_node.u_sync_acknowledge.stage\[0\]$_DFF_P_ is followed by u_node.read_value_q\[4\]$_DFFE_PP_, not its second stage

The script now stops where a chain holds a second stage apart from its
first. On a copy of the release partition database with the request
synchronizer's two stages swapped in their chain, it stopped as it should::

  [ERROR FLW-0916] chain 2 holds the second stage u_node.u_sync_request.stage\[1\]$_DFF_P_ apart from its first

Open points and what was not run
--------------------------------

- The top's global route repair pads the data inputs of the output
  registers (``u_out_stage.out_data``) and the output ports to the 4 ps
  margin. That padding took 1,666 buffers on those data inputs in the
  release and 2,232 in R36 (2,150 in R40), and the port class went from
  535 to 866. Only the scan input class was traced to the chain order. The
  rise on the data inputs is not explained.
- The top's chains are 12% longer, because many leaves of the top overlap
  in the narrow strip and each is now walked whole. The partition's are 5%
  shorter.
- Setup WNS moved within about 12 ps in both directions at the partition
  and fell at the top to +3.5, +7.4 and +10.0 ps. It stays positive at
  every stage.
- The final stage, the GDS, the partition views, the hand-off views,
  sign-off, the flat timing check, the equivalence check and the other own
  checks were not run. The top of R36 was built against the release
  partition views, not against the partition of R35.
- A stage hash sorts its input files by their full paths. The stamps of a
  copied build therefore hold only where the flow folder sorts before the
  repository's own files, as ``build`` does inside the repository, and a
  copy run from another folder rebuilt the top from its floorplan at the
  first attempt.
- The floorplan check cannot read a DEF that holds a global route
  (``cannot parse 'GCELLGRID Y 0 DO 137 STEP'``), so it read the clock tree
  DEFs only.
