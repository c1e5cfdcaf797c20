Own checks on the placed and routed levels
==========================================

The project's own checks cover what sign-off does not measure: the scan
chains through the hierarchy, the reset of the whole block in four states,
the threshold mix, the partition's utilization, timing across the hierarchy
and the split of the static drop between the levels. Each is a target of
``make own-checks``, and the targets are listed in ``tools/checks.mk``.

========= ================================================== =================================
run       what                                               layouts
========= ================================================== =================================
C0        reset check on the RTL of commit 843d337           none
          and on its synthesized netlists
C1        ``make own-checks CHECKS_STAGE=place               placed levels in the build folder
          CHECKS_ESTIMATED=--estimated`` on commit 75db598   at that commit
C2        ``make own-checks CHECKS_STAGE=final`` on commit   routed levels of commit 50e30bf
          fb41c2a
========= ================================================== =================================

Results
-------

========================= ============================ ============================
check                     C1, placed                   C2, routed
========================= ============================ ============================
scan shift, partition     4 chains pass                4 chains pass
scan shift, top           6 chains pass                6 chains pass
reset, RTL                fail (see C0)                pass, 0 unknown bits
reset, synthesized        not run (fail at C0)         pass, 0 unknown bits
SLVT share, all levels    6.9% of 363,501 cells        5.6% of 380,103 cells
partition utilization     61.88% floorplan, 71.46%     61.88% floorplan, 72.91%
                          placed                       routed
flat timing               fail: hold (estimate)        fail: hold at ports
drop shares               fail: no sign-off report     fail: no sign-off report
========================= ============================ ============================

Scan chains
-----------

Every chain was traced from its ``scan_in`` port to its ``scan_out`` port,
through the partitions in order, and then shifted in the kit's cell models
with ``scan_en`` at 1 and both clocks at 10 ns: ones, then zeros, each for
the chain's length and 16 cycles, then a 64-bit pattern. Each output was
compared from the cycle at which the first bit could arrive, in the polarity
that the chain's inverting scan outputs give.

========= ============ ============ ===========================================
chain     partition    top (C2)     content
========= ============ ============ ===========================================
0         2,663        15,978       six partitions
1         2,663        15,978       six partitions
2         2,664        15,984       six partitions
3         82           581          six partitions and 89 ring registers
4                      8,166        core registers of the top
5                      8,164        core registers of the top
========= ============ ============ ===========================================

At C1 chains 4 and 5 held 8,122 and 8,121 registers. The top's run took
48,047 cycles in 11 s. On a copy of the placed partition netlist with one
scan enable tied low, chain 0 gave 5,425 unknown bits; with one scan input
cut, the trace stopped::

  scan_shift: FAIL: chain 0 stops at net _05904_ after 930 registers

Reset
-----

Both resets fall at time 0 from a start of unknowns, ``core_rst_n`` rises
after 160 core cycles and ``ring_rst_n`` after 8 ring cycles, and every
control output is then sampled for 400 core cycles with the links, orbit
reset, ring and scan idle. At C0 the core reset of the partitions never
acted, because the warning count of the reset controller started unknown
and a saturating count cannot leave that state in four-state simulation::

  reset_sim: SIGNAL out_flag: 19152 unknown bits, the last at 387387 ps
  reset_sim: SIGNAL rd_flag: 19152 unknown bits, the last at 387387 ps
  reset_sim: SIGNAL sts_lock: 19152 unknown bits, the last at 387387 ps

A second reset of the same length cleared every output, so the fault was the
power-up state alone. The synthesized netlists of that time also left
``out_valid`` unknown. Commit 0bb9286 made the warning a shift register that
fills from any start, and C2 passed on the RTL and on both synthesized
netlists.

Flat timing
-----------

Both levels' netlists were timed as one design at SS and FF in both modes,
the partition's parasitics read once for each of its six instances. At C1
the parasitics were estimated from the placement and the clocks were ideal,
so the skew was not measured, and hold had not been repaired.

====== ====== =============== =============== ============ ============
corner mode   setup ps C1     setup ps C2     hold ps C1   hold ps C2
====== ====== =============== =============== ============ ============
SS     func   +35.6           +12.2           -6.8         -4.5
SS     shift  +381.1          +426.0          -6.8         -4.5
FF     func   +160.1          +160.8          -20.4        -11.6
FF     shift  +551.5          +568.9          -20.4        -11.6
====== ====== =============== =============== ============ ============

Every net of both SPEFs found its netlist net, and the 4,010 drivers that
have no parasitics at C2 are all CON and SN outputs of full and half adders.

At C2 the spread of the core clock's arrival over the 64,270 flip-flops of
all levels was 107.7 ps at SS and 66.3 ps at FF, within the 120 ps of the
plan (section "Clock skew budget"). The earliest flip-flop is in a partition
(371.7 ps) and the latest is a history register of the error accounting
behind its clock gate (479.4 ps). The timer's own pair skew read 177.6 ps at
SS, but its worst pair is a register against the clock pin of a clock gate,
which stands early in the tree.

Every hold miss at C2 is on a port path. The port budgets count from the
mean clock arrival of the registers, and in the flat design that mean takes
in the partitions' registers, so the reference falls on a partition register
with a later arrival than the top's own::

  out_data[2344] (output)  278.11  266.48  -11.63 (VIOLATED)
     ...
  g_group[3].u_group/g_lane[7].u_lane.u_buffer.sram_wdata[44]$_DFFE_PP_/CLK   278.91

Separate sessions on the routed netlists (not part of the check) found
``g_group[5].u_group/g_lane[6].u_lane.u_rx.rx_data[10]`` 1.8 ps short from
``lnk_data[930]``, and register-to-register hold across the hierarchy at
+9.0 ps (FF) and +25.3 ps (SS). The flow's final report of the top alone
gives +25.3 ps and +10.5 ps, against the top's own registers. The check is
left failing.

Threshold mix and utilization
-----------------------------

======================== =========== =========== =========== ===========
level (C2)               cells       LVT         RVT         SLVT
======================== =========== =========== =========== ===========
link_group               49,336      11.6%       84.4%       4.0%
lsync_top alone          84,087      16.8%       72.1%       11.1%
lsync_top with blocks    380,103     12.8%       81.6%       5.6%
======================== =========== =========== =========== ===========

Taps, fill and decap cells are left out of the shares, and macros are
counted apart. RVT and not LVT is the main flavour, against the plan
(section "Library and derates"), which this check does not judge.

The partition's floorplan holds 61.88% of its 17,838.7 um2 core in cells,
taps and macros, within a point of 62%. Placement brought it to 71.46% and
routing to 72.91%, with 3,140.8 um2 of fill and decap beside it.

Not run
-------

The drop shares need each level's full sign-off report, which neither level
had at C2, so ``check-ir-share`` failed on the missing file. Flat timing
reads one extracted SPEF at both corners, because the flow extracts one.
The scan check shifts only and simulates without delays, so capture and
hold on the scan paths are left to timing.
