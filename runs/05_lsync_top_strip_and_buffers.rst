Top: strip density and buffer chains
====================================

Runs R09 to R14 settled the top's placement. The strip is sized at 50% of the
synthesized cell area; placement repair then adds about 40%.

R09 held the output stage in an 8 um band at the east pins, as the partition
holds its port registers. The band took 1,140 um2 of registers in 4,040 um2
and kept every other cell out, so the middle of the strip reached about 90%
on the placement density map, and a trial global route left 155 gcell edges
over the adjusted capacity at x 260 to 270 um. The output registers find the
pins unaided (their paths had +136.8 ps without a band), so the top keeps no
band. R11 then had a strip density of 68.1% and met (+2.0 ps), with 150 slew
violations.

The slew violations sat on wires from the strip to partition pins farther
west: the partition's scan and enable pins stood over the middle of each
chain's third, and the top's north and south margins have no rows for a
buffer::

  g_group[0].u_group/scan_in[0]     57.40  298.51  -241.11 (VIOLATED)
  g_group[5].u_group/scan_out[0]    60.00  173.54  -113.54 (VIOLATED)
  g_group[1].u_group/scan_en        53.89  162.03  -108.14 (VIOLATED)

The partition's scan and ring pins now stand together at its east end. In
R13 the long broadcast nets of the time base then showed what the
timing-driven placer's buffering does to them::

  u_bx_counter.bx_bunch[10]$_DFF_P_/QN    50.7
    18 buffers (rebuffer, load_slew; BUFx2 to BUFx8, mostly R)   800.6
  -155.8   slack (VIOLATED)   g_group[5].u_group/bx_bunch[10]
  failing paths: buffer 721.5 ps, wire 24.0 ps, distance 242.0 um, best wire 76.7 ps

A trial in a scratch session removed every buffer of the placed top but the
scan enable tree and rebuilt them by slew, load and setup repair: -155.8 ps
became +21.5 ps. The placement step now does the same on both levels
(``flow/repair_place.tcl``).

================== ========== ========== ========== ========== ==========
figure             R09        R11        R12        R13        R14
================== ========== ========== ========== ========== ==========
worst slack        +4.5 ps    +2.0 ps    -4.5 ps    -155.8 ps  +26.6 ps
total negative     0          0          -8.7 ps    -4170.9    0
strip density      71.9%      68.1%      67.9%      66.0%      68.6%
placed cells       95,318     90,750     90,039     78,373     90,313
slew violations    21         150        167        5          0
SLVT share         15.0%      12.3%      12.9%      12.1%      13.1%
================== ========== ========== ========== ========== ==========

R12 and R13 ran on newer top netlists than R09 and R11 (the readout select
registered per block); R14 on the partition netlist of 32,150 cells. Hold is
not repaired before the clock tree.
