Partition: clock tree, port hold and the SRAM clocks
====================================================

Runs R19 and R20 built the partition's clock tree from the placed layout of
R17's scripts (working tree on 843d337 and, for R20, on 9562358 to 2f11487,
with the same partition RTL). Each was judged at the clock tree stage, with
placed-wire estimates, and R20 also after routing.

First tree and port hold (R19)
------------------------------

The tree builder started at the east clock pin and went eight levels deep
with BUFx12f to BUFx24 cells: ``core_clk`` reached its 7,990 flip-flops in
250.3 to 255.8 ps at SS, with 5.5 ps of skew. The pin stands at the east
edge and the farthest flip-flops 230 um west of it, so about seven stages
of some 30 ps each are needed at the 30 ps sink edge. Giving the tree its
trunk layers (``set_routing_layers -clock M5-M6``) before it is built, so
that the estimate prices M5 and M6 rather than M4, took it to seven levels
and 236.6 ps. A 35 ps sink edge, a buffer list without BUFx12f, or
non-default rules on every level brought it no lower.

Hold repair then stopped with 154 endpoints failing by up to 67 ps::

  [INFO RSZ-0032] Inserted 1228 hold buffers.
  [WARNING RSZ-9913] No room was found in the rows for more hold cells.
  -67.1   slack (VIOLATED)   g_lane[2].u_lane.u_rx.rx_data[18]$_DFF_P_/D

Every failing endpoint was a port path. Port budgets count from the mean
arrival at the registers through a ``-reference_pin``, and the timer (the
flow's and OpenROAD's alike) credits no common clock path between that pin
and the capturing register, so the early and late derates act on the whole
latency: at SS 0.95 x 253 ps against 1.10 x 253 ps. Each input then needs
about 65 ps of delay at SS. The buffers belong between the pin and its
register, inside the port register band, and placement keeps other cells
out of the band. The bands have done their work once the registers are
placed, so the clock tree step lifts them. Hold repair then closed with
509 more buffers, at +10.0 ps (FF) and +28.1 ps (SS), setup at +36.8 ps.

Clock edges and the SRAM clocks (R20)
-------------------------------------

The SRAM clock pins are taken off the clock before the tree and hung on it
afterwards, each with a buffer of its own. Hung at the flip-flops' level,
on the input net of a leaf buffer, the extra load pushed three pins of that
net over the 40 ps limit once routed::

  sram_clock_231246/A                    40.00   40.70   -0.70 (VIOLATED)
  clkbuf_leaf_73_core_clk/A              40.00   40.19   -0.19 (VIOLATED)

The tree builder holds the sink edge to ``-max_slew`` but lets inner nets
reach the limit itself (36 ps estimated, 39.7 ps routed). It now builds to a
34 ps limit on clock paths, restored to 40 ps by the constraints after the
tree: the worst inner pin fell from 36.0 to 29.7 ps estimated, at a cost of
one level and 8 ps of latency.

The SRAM inputs need 50 ps of hold at every corner, and were clocked about
8 ps after their flip-flops at the leaf level. Hung one level higher, the
SRAMs are clocked a stage ahead of their flip-flops. The read and write
paths had the slack to give (at least +198 ps), and the SRAM input chains
shrank from 1,025 to 380 hold buffers. The SRAM buffer stands at the leaf
buffer's place, which its feeding net already reaches, rather than at the
SRAM pin, where the longer branch of that net had again reached 40.0 ps.

======================================== ========== ========== ==========
figure                                   leaf level one level   one level,
                                                    up, at pin  at leaf
======================================== ========== ========== ==========
flip-flop latency at SS (mean)           230.4 ps   231.1 ps   230.8 ps
SRAM latency at SS                       235 to 242 214 to 219 215 to 219
hold buffers                             2,387      1,737      1,837
of them on SRAM inputs                   1,025      380        --
setup slack, routed                      +47.1 ps   +53.8 ps   +38.2 ps
clock pins over 40 ps, routed            0          1          0
======================================== ========== ========== ==========

Latencies are the midpoint of early and late arrival, as the port budgets
count them. The last column is the configuration that the later runs use.
Setup slack moves by some 15 ps between runs with the repairs that follow
the tree, and met in all three.

Not checked
-----------

Hold in these runs was read with both corners in one session, where the
flow's constraints take the slow corner's derates (early 0.95) at FF too;
sign-off takes 0.90 at FF. The 10 ps hold margin covers 5% of a fast-corner
data path of up to 200 ps.
