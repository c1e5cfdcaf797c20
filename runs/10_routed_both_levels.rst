Both levels routed to GDS
=========================

Runs R23 (partition) and R24 (top) are ``make ci-flow`` from an empty
layout build folder on commit f74eff8, with the synthesized netlists of
that commit's RTL: floorplan, placement, clock tree, global and detailed
routing, the routed repair, finish and GDS of both levels, the partition's
views written from its routed layout, the floorplan check and the clock
checks. The top was built against the views of R23. These runs, with the
flat timing of the same layouts, cover finding 9 of the design review
(clock root and latency targets).

Figures
-------

Timing is read on the extracted wires, setup at SS and hold at SS and FF,
with the layout constraints (uncertainty, OCV and aging derates).
Latencies are the midpoint of early and late arrival at SS.

=================================== ===================== =====================
figure                              link_group (R23)      lsync_top (R24)
=================================== ===================== =====================
setup slack                         +39.8 ps              +5.2 ps
total negative slack                0                     0
hold slack at FF / SS               +11.0 / +31.9 ps      +10.1 / +23.0 ps
overflow after global route         3 gcell edges, 1      none
                                    track each, with
                                    free tracks
router markers, antenna faults      0, 0                  0, 0
slew and load violations            0, 0                  0, 0
cells, cell area                    49,292, 7,287.6 um2   79,270, 12,968.2 um2
utilization                         72.96%                86.51% of the strip
clock buffers, hold buffers         355, 2,249            740, 7,905
=================================== ===================== =====================

Clocks
------

=================================== ===================== =====================
figure at SS                        link_group            lsync_top
=================================== ===================== =====================
flip-flop latency                   226.4 to 237.4 ps,    388.5 to 407.1 ps,
                                    mean 231.5            mean 394.8
skew within the level               11.1 ps               18.7 ps
port registers (779; 3,135)         within 5.0 ps of the  within 5.6 ps of the
                                    clock's mean          clock's mean
SRAM or partition clock pins        215.5 to 220.5 ps     173.1 to 175.9 ps
trunk wire on the named layers      98.4% on M5 and M6    91.3% on M6 and M7
                                    (ring_clk 99.7%)      (ring_clk 98.4%)
clock pin slew, worst of SS, TT, FF 38.1 ps (SS)          35.4 ps (SS)
and both modes
=================================== ===================== =====================

The partition's flip-flops are reached through the views at about 175 +
220 = 395 ps, the same target as the top's registers, so the top's output
registers and every partition flip-flop form one balanced group. The target
is about 395 ps rather than the 300 ps of the plan, for the reasons given
with R22.

Flat timing of the hierarchy (``make check-flat-timing CHECKS_STAGE=final``,
both netlists with each partition copy's own parasitics, derates included)
gave:

=================================== ===================== =====================
figure                              SS                    FF
=================================== ===================== =====================
spread of the flip-flops' clock     97.8 ps (349.7 early  62.0 ps
arrival over every level            to 447.4 late)
setup slack, func                   +0.55 ps              +163.9 ps
hold slack                          +0.64 ps              -8.79 ps
=================================== ===================== =====================

The spread stays within the 120 ps skew limit of the plan. The flat run
fails hold at FF on the top's ``out_data`` outputs by up to 8.8 ps
(``out_data[2447]``), which the top alone meets: ``out_data[2493]``, for
example, by 27.8 ps. At the top alone the output budget counts from a top
register near the mean, whose clock path shares the strip's tree with the
output registers, so 35.6 ps of common path are credited. Flat, the
reference is the register nearest the mean of all 64,270 flip-flops, a
partition flip-flop that shares only the root stages with them, so the
credit shrinks and the outputs' hold fails.

R25 repeated the top with a 20 ps hold margin in place of 10 ps (commit
f74eff8 with that setting). Hold buffers rose from 7,905 to 15,286 and the
top alone met hold by 17.1 ps at FF, but the flat run still failed by
7.8 ps on the same outputs and by 0.3 ps of setup at SS on a scan path,
so the setting was not kept.

Sign-off, partition timing groups
---------------------------------

``signoff run signoff/link_group.toml --only slack,electrical,clocks -j 4``
on R23's partition (6 min 26 s)::

  PASS  electrical   13 of 13 items passed, 191 s
  PASS  slack        36 of 36 items passed, 192 s
  PASS  clocks       16 of 16 items passed, 384 s
  figures: period_ns=0.693 setup_slack_ns=0.040862 hold_slack_ns=0.009059

Its clock figures are a latency of 235.5 ps at SS, 10.2 ps of skew, 4.5 ps
of port register spread and 22.8 ps of clock pin slew at TT. An earlier
run of the same groups had failed ``electrical`` on one port that met a
gate without a buffer (``lnk_valid[1]``); the clock tree step now gives
such ports a buffer (207 in the partition, 4 at the top).

Run time
--------

``make ci-flow`` took 6 min 51 s of wall time on 8 threads from an empty
layout build folder, with the netlists of synthesis up to date: both
levels from the floorplan to GDS, the partition's views, the floorplan
check and the 14 clock checks, these four at a time. A second run gave the
same figures to the last digit.

Not checked
-----------

The whole sign-off was not run on either level. The top's groups of
sign-off were not run. The plan's 300 ps latency target, its 30 ps share of
the skew budget for the derate difference on the uncommon clock path (the
uncommon path is about 240 ps here) and zero overflow before detailed
routing of the partition are not met. The flat hold miss at FF stands
open. The SRAM has no GDS in the kit, so its cell is empty in both GDS
files. ASAP7 has no antenna rules, so the antenna check finds nothing by
construction.
