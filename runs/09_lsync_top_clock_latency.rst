Top: the clock tree against the partitions' views
==================================================

Run R22 built the top (working tree on 0bb9286) against the views of the
routed partition of R21. The views carry the partition's clock insertion
(``max_clock_tree_path`` 228 to 243 ps at SS, by input slew), and the tree
builder balanced the top's 16,330 flip-flops and 48 clock gates to the six
partition clock pins plus that insertion, from the ``core_clk`` pin at
mid-height of the east edge:

======================================== ====================
figure at SS (midpoint of early, late)   R22, routed
======================================== ====================
partition clock pins                     191.4 to 196.7 ps
partition flip-flops through the views   about 425 ps
top flip-flops                           423.0 to 436.4 ps
top skew                                 13.4 ps
output registers (3,135)                 mean 429.2 ps,
                                         4.0 ps from the
                                         clock's mean at most
clock levels                             16, 840 buffers
clock trunk on M6 and M7                 90.1% (core_clk),
                                         98.9% (ring_clk)
======================================== ====================

The top's registers and the partitions' flip-flops thus meet one target, as
the plan asks, but at about 430 ps rather than 300. The partition pins are
reached in seven stages, since the upper levels of the tree are shared
with the strip's flip-flops (place in um, late arrival at SS in ps as
estimated at the tree stage)::

  clkbuf_0_core_clk       BUFx24   (273,259)   35
  clkbuf_1_0_0_core_clk   BUFx12f  (239,241)   64
  clkbuf_2_0_0_core_clk   BUFx12f  (239,222)   90
  clkbuf_3_0_0_core_clk   BUFx24   (239,165)  131
  clkbuf_4_0_0_core_clk   BUFx12f  (240,89)   163
  clkbuf_5_0__f_core_clk  BUFx24   (240,68)   193
  clkbuf_leaf_0_core_clk  BUFx12f  (239,41)   217   -> g_group[5].u_group/core_clk

A trial built a tree for the six partition pins alone first: it took
158 ps, over the 210 um from the root to the farthest pin at the 34 ps
build edge, and the tree built around it reached 419 ps against 435 ps for
the shared tree (the tree builder's own estimates). With the partition's
own 230 ps from its east pin (R19), no tree of this floorplan reaches the
partition flip-flops in much under 390 ps, so a 300 ps target is out of
reach. The shared tree was kept: it keeps about 190 ps of the path to each
partition common with the nearby top registers, where the trial shared only
the root.

Port hold
---------

Hold repair added 9,730 buffers, mostly on the 3,133 output ports. Each
output's hold counts from the mean arrival through its reference pin, with
no common path credited, so the derate difference acts on the whole
430 ps. The top's hold met at +10.5 ps (FF) and +25.3 ps (SS).

Not checked
-----------

The partition's latency through the views was read from the Liberty views
and the top's arrival at the partition pins; flat timing across the
hierarchy was not run on these layouts (see the final run). The 30 ps share
of the skew budget for the derate difference on the uncommon path assumes
at most 200 ps uncommon; here the uncommon path is about 240 ps, so that
share is exceeded (0.15 x 240 = 36 ps).
