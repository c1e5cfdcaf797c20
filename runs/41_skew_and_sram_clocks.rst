Skew and the SRAM clocks of release 1.8
=======================================

Release 1.7's layouts (R128, R129) measured 134.6 ps of skew through the
hierarchy at SS for the flip-flops and 156.7 ps with the 48 SRAM clock
pins, against 120 ps and release 1.6's 121.1 and 129.9 ps. They placed
341,340 standard cells against 334,599, and the top's hold at FF was
+3.3 ps against +5 ps. The aligner mend of 541164c changes a few gates, so
every run below starts from its netlist.

Cause
-----

Each SRAM hangs on the partition's free tree, on the buffer whose output
comes nearest an aim 20 ps ahead of the flip-flops' mean. Its own buffer
stood beside the chosen tree buffer, up to 60 um from the SRAM's clock pin.
On the routed wires those nets reached 69 ps edges, and the routed repair
put a BUFx24 on seven of the eight SRAM clock nets. Those SRAMs came about
20 ps late and their write data pins took 1,375 hold buffers. The rebuild
of release 1.7's flow on the new netlist (R132, R133) showed the same
(SRAMs from 173.5 to 219.9 ps, 2,733 hold buffers a partition), and left
the partitions' clock pins 11.8 ps apart at the top, which put skew at
127.7 ps and 147.2 ps.

Flat timing lists the sinks at both ends. On R133 the latest were the
output registers (442.2 ps late at SS), which stand a late buffer and a
delay buffer below their leaves for flat output hold, and the earliest
were the flip-flops of the earliest partition (314.5 ps early) and lane
2's and lane 0's SRAMs, which hang on tree buffers 12 to 19 ps ahead of
the aim.

Fix
---

Commit 83f5e03 places each SRAM's buffer 0.6 of the way from the chosen
tree buffer to the SRAM's clock pin, so that neither its input nor its
output wire is long. A tree buffer that already feeds one SRAM is taken for
a second only where no other comes within 30 ps of the aim, and an SRAM
whose tree buffer comes more than 7 ps ahead of the aim takes a second
buffer in series. The top's flow is unchanged.

Runs
----

All runs are at 8 or 4 threads on 541164c's netlist; flat figures are from
``make check-flat-timing``.

===== ====================================================== ======== ======== ======== ======== ========
runs  change from release 1.7's flow                         skew     with     flat     flat     cells,
                                                             SS, ps   SRAMs    setup    hold     block
===== ====================================================== ======== ======== ======== ======== ========
R132, none                                                   127.7    147.2    +16.3    +5.0     334,975
R133
R134, SRAM buffer beside its pin; no output delay buffer     115.6    130.2    +18.3    +1.3     330,298
R135
R136, SRAM buffer 0.6 of the way; output registers' late     127.3    140.8    +17.4    +3.8     333,785
R137  leaves lifted on the global route
R139, 0.6 of the way, no shared feed within 30 ps; top as    118.2    132.2    +18.1    +8.0     332,652
R142  release 1.7
R139, the same, partition pins balanced on the global route  121.4    135.3    +2.2     +7.6     332,622
R140
R139, no output delay buffer; outputs' hold held in layout   116.0    129.9    -20.6    +5.8     335,499
R141  at 1.10 times the mean at FF
R139, no output delay buffer; outputs' hold from sign-off's  112.5    126.5    -16.3    +4.2     331,206
R143  register and at 1.10 times the mean less 10 ps
R144, second buffers by lead, one a step of 8 ps             127.8    136.0    +16.8    +5.9     332,878
R145
===== ====================================================== ======== ======== ======== ======== ========

The release keeps R139, as R146 with the reset path below, and R142. Its
SRAMs arrive at 179.2 to 215.0 ps, no repair buffer lies on an SRAM clock
net, and the partition places 2,182 hold buffers and 42,703 cells (R128:
3,200 and 43,919). The top places 6,056 hold buffers and 76,434 cells. Flat
timing lists the ends:

::

  flat: sink_early 308.349487 g_group[2].u_group/g_lane[3].u_lane.u_check.bunch_up[4]$_DFF_P_/CLK
  flat: sink_late 426.559021 u_out_stage.out_data[2270]$_DFF_P_/CLK
  flat: macro_early 294.378571 g_group[2].u_group/g_lane[2].u_lane.u_buffer.u_sram.u_macro/clk
  flat: macro_late 400.232635 g_group[5].u_group/g_lane[7].u_lane.u_buffer.u_sram.u_macro/clk

The release run on 537ecde signed the partition off with +7.6 ps of setup
at SS against release 1.5's +15 ps, on one path: the synchronous reset
from ``core_reset_q`` into ``g_lane[2].u_lane.u_align.window[25]``.
Sign-off's own extraction read that path 10 ps slower than the flow's
(+17.4 ps), after the leakage recovery had given five of its cells the RVT
flavour and four the LVT one. Commit 8b6e2c4 gives the cells of the worst path
into each endpoint listed in the partition's configuration the SLVT flavour
of their footprint at the end of the routed stage, which changes no wire.
Nine cells changed. The timing views, the abstract and the top's layout
came out byte for byte those of R139 and R142, and on the same extraction
the partition's worst setup at SS is +17.4 ps, on ``release_first`` of
lane 0. The partition with those cells is R146, and S29 signed it off at
+17.2 ps (run record *Release 1.8 sign-off*).

Without the output registers' delay buffer (R134, R135) the skew fell to
115.6 ps, but their outputs then met hold by 1.3 ps in flat timing and by
0.7 ps from sign-off's register at FF, because the flow's session of both
corners takes another register for the output budgets, whose common path
with the output registers read up to 35 ps more generous. Holding the
outputs in layout against the mean (R141, R143) put up to five hold
buffers on an output path and missed flat output setup by up to 20.6 ps.
Lifting the early late leaves after the global route (R137), or balancing
the partitions' clock pins there (R140), moved those arrivals the wrong way
by the routed wires: on R140 the one partition pin that the global route
read as early came 12 ps later than the others once routed. None of these
was kept.

The top's tree moves far between runs of nearly the same inputs: its mean
flip-flop latency at SS was 363.2 ps in R142 and 381.2 ps in R145, whose
partitions differ only in two SRAM buffers, and the skew with it.

Not checked
-----------

- Lane 2's SRAM still hangs 9 ps ahead of lanes 3 to 6 and sets the skew
  with the SRAM clock pins; a third buffer by lead (R144) was not kept,
  since the top it led to (R145) was worse.
- The skew with the SRAM clock pins, 132.2 ps, misses 120 ps and release
  1.6's 129.9 ps.
- The runs compare single layouts of a top whose figures move by some
  10 ps between runs; no run was repeated to measure that spread.
