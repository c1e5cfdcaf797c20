Erfurt-LSYNC plan
=================

Erfurt-LSYNC is the link front end of a calorimeter trigger processor. It
receives 48 serial links from SerDes outside the block, aligns every link to
the local bunch-crossing (BX) time base, holds 32 BX of each link in an SRAM
and releases the frames of one BX from all 48 links on the same eight cycles
to the clustering engine. It is built on ASAP7 as six copies of one hardened
partition, ``link_group`` (instances ``g_group[0].u_group`` to ``g_group[5].u_group``, made by a
generate loop over the partition count), and a top
level, ``lsync_top``, which holds the shared logic and the output stage. The
core clock ``core_clk`` runs at 36 times the 40.079 MHz BX clock, which is
1,442.8 MHz or a period of 693 ps. The register ring runs on ``ring_clk``
with a period of 10 ns, asynchronous to the core. The block has two modes,
``func`` and ``shift``.

What is seen at the ports and in the registers is specified in
*Erfurt-LSYNC interface*. This document gives the implementation and derives
its sizes and margins. Figures that rest on estimates, or on the typical-only
timing view of the SRAM, are marked as estimates. The floorplan
sizes are resized from the trial synthesis, and measured figures are entered
from the runs that produce them.

Levels and names
----------------

=============================================== ==========================================
item                                            name
=============================================== ==========================================
partition, eight links and eight SRAMs          ``link_group``, ``g_group[0..5].u_group``
top level, shared logic and output stage        ``lsync_top``
core clock, 693 ps                              ``core_clk``
register-ring clock, 10 ns, asynchronous        ``ring_clk``
modes                                           ``func``, ``shift``
design package                                  ``lsync_pkg``
SRAM, clock gate and synchronizer wrappers      ``sram_256x64``, ``clock_gate``, ``sync_cell``
=============================================== ==========================================

The partition size is set by ``LINKS_PER_GROUP`` in the design package. It is
8, which gives six partitions. The accepted range is 5 to 8, and within it
only 8 and 6 divide 48, so the only other value is 6 (eight partitions). The
top derives the partition count as 48 / ``LINKS_PER_GROUP`` and instantiates
the partition without a parameter override, so every copy is the same
hardened block.

Link pipeline
-------------

Each link delivers 20 raw bits on 32 of every 36 cycles, 640 bits a BX or
25.65 Gb/s. After decoding this is 16 bits a valid cycle, a 64-bit word every
four valid cycles and eight words a frame. Every stage advances on every
cycle and carries its valid bit, so the pipeline depth is the same for every
comma offset, every link and every partition.

=============== ================ ===========================================================
unit            module           function
=============== ================ ===========================================================
input register  ``link_rx``      registers ``lnk_data`` and ``lnk_valid`` next to the west pins
comma aligner   ``comma_align``  40-bit window, K28.5 search at shift positions 1 to 20, lock and loss of lock, barrel shift to the locked offset
decoder         ``dec_8b10b``    two symbols a cycle, running disparity carried across symbols and cycles, 0 to 2 code violations a cycle
frame checker   ``frame_check``  CRC-32 over 16 bits a valid cycle, bunch count against the expected count
gearbox         ``gearbox``      16-bit symbol pairs to 64-bit words, word index 0 to 7
elastic buffer  ``elastic_buf``  write stage, slot valid bits, ``sram_256x64``, read address register, masked read register
=============== ================ ===========================================================

Shift positions 1 to 20 are used so that every selected group ends in the
newest input word, which keeps the latency the same at every bit offset. The
aligner's search and its shift are in separate pipeline stages, so no
comparator drives the 20-way selection in the same cycle. The lock, miss and
idle rules, the CRC preset and the slot valid-bit rules are those of the
"Link format" and "Elastic buffer" sections of *Erfurt-LSYNC interface*. The
slot valid bits are 32 flip-flops a link and lie in the link's own logic.
The frame checker's result reaches the write stage with the frame's last
word, so a frame that fails its checks is written like any other and only
its valid bit is withheld.

Elastic buffer schedule
~~~~~~~~~~~~~~~~~~~~~~~

The SRAM is single-port. The release window takes 8 fixed cycles of every 36
for reads, and the link's eight words a BX are written in the other 28, at
the link's own phase. A word that the write stage accepts is written in the
next cycle unless that cycle is a read.

The worst wait is that of a word accepted in the cycle before a window
starts. It waits through the eight reads and is written 9 cycles after its
acceptance. Words are at least four cycles apart, so two more words are
accepted during the window, four and eight cycles after the first. Three
words then wait when the window ends, so the write stage holds three words.
They are written in the first three free cycles, and the next word is
accepted four cycles after the last one, so three cycles after a window the
stage again holds at most one word.

The release controller never starts a window less than 28 cycles after the
previous one started, which leaves at least 20 free cycles between windows.
The drain needs 3 of them, and the rest is margin, so the bounds of three
words and 9 cycles hold for every window, including the first one after a
change of release cycle, depth or phase. A window that would come earlier is
dropped, and since windows are otherwise 36 cycles apart, a change drops at
most one window.

Depth and offset range
~~~~~~~~~~~~~~~~~~~~~~

A frame that arrives in BX ``q`` with offset ``O`` is released by the window
of BX ``q + D + O``, where ``D`` is the release depth. With the window at
release cycle ``c_r`` and the arrival sample at cycle ``c_a`` of its BX, the
window starts 36(D + O) + c_r - c_a cycles after the arrival sample. The
worst arrival phase is c_a = 35 with c_r = 0, which makes the distance
36(D + O) - 35 cycles.

The frame must be in the array, with its valid bit set, before the window's
first read. Its last symbol is sampled 31 valid cycles after the arrival
sample, because the frame spans 32 valid cycles, and with the valid pattern
these take up to 36 cycles, so the last sample comes at most 35 cycles after
the arrival sample. The input latency to the write stage is at most 16
cycles and the write waits at most 9 cycles, so the last word is in the array
at most 35 + 16 + 9 = 60 cycles after the arrival sample.

======== ================================ ===========================
D + O    window start after arrival       against 60 cycles
======== ================================ ===========================
2        72 - 35 = 37 cycles              23 cycles short
3        108 - 35 = 73 cycles             13 cycles of margin
======== ================================ ===========================

The lower bound is therefore 3. The first read reaches the SRAM three cycles
after the window starts, which adds to the margin and is left out here.

The upper bound comes from the next frame to the same slot, which arrives
32 BX (1,152 cycles) after the first. With D + O = 31 and the latest window
phase (c_r - c_a = 35), the window starts 36 x 31 + 35 = 1,151 cycles after
the first arrival, one cycle before the next frame's arrival sample. Word
``w`` is read 3 + w cycles after the window starts, while the next frame's
word ``w`` cannot reach the write stage before 4w + 3 cycles after its own
arrival sample, so every word is read before it is overwritten. With
D + O = 32 the window falls in the BX in which the next frame arrives, and
its words can be overwritten before they are read. The legal range of
depth plus offset is therefore 3 to 31.

Shared logic
------------

=================== ================== ==========================================================
unit                module             function
=================== ================== ==========================================================
time base           ``bx_counter``     cycle in BX, bunch count, 5-bit BX sequence, orbit count, alignment by ``orb_reset``
time-base broadcast ``bx_counter``     cycle, bunch count and sequence to every partition through the same number of registers
release controller  ``release_ctrl``   eight reads of slot (sequence minus depth) at the release cycle, bunch tag, 28-cycle window spacing
link masking        ``link_mask``      mask per link from force, threshold, override, lock and alignment, fixed for each window
error accounting    ``error_acct``     48 lanes of three counters, 8-orbit history, running totals and thresholds
register ring       ``ring_node``      top node for the shared registers, one node in every partition
output stage        ``out_stage``      one register per output bit next to the east pins
=================== ================== ==========================================================

The history of each counter is a shift register of eight 8-bit entries that
a clock gate advances once an orbit. The total is updated as total plus
entering minus leaving, the moving sum of the reference document
"Programming FPGA using Haskell" (section "There is better"), so each total
needs one 11-bit adder instead of a sum over eight entries. The largest total
is 8 x 255 = 2,040, which fits in 11 bits.

Core reset clears the counts, totals and threshold flags, but not the
history. The clock gate also opens on every cycle of core reset, and each
lane keeps a 3-bit count of the history entries written since the reset
(``written_q``), which core reset clears and which stops at seven. The last
entry takes the entry before it only while that count is at seven and the
lane is not in reset, and takes 0 otherwise. An entry written before the
reset therefore never reaches the last entry, and the total subtracts 0 until
the first entry written after the reset leaves, as it would with a cleared
history. The gate of each last-entry bit lies on the short path from the
entry before it, not on the total's adder. Odd entries are held inverted,
so that each entry loads the one before it from that flip-flop's inverted
output; the scan flip-flops have no true output, and a shift in one
polarity would take an inverter a bit.

Release latency
~~~~~~~~~~~~~~~

Release to output pins takes 6 core cycles for every link, one less than the
limit of 7.

===== ============================================ ==========================================
edge  register                                     place
===== ============================================ ==========================================
0     release command (``release_ctrl``)           top, middle of the east strip
1     release input register                       every partition, east edge
2     read address register, one per SRAM          beside the SRAM pins, in the pair channel
3     SRAM array captures the address              SRAM
4     masked read register                         beside the SRAM pins, in the pair channel
5     partition output register                    every partition, east edge
6     output register (``out_stage``)              top, at the east pins
===== ============================================ ==========================================

The release command travels up to about 210 um from the middle of the strip
to the farthest partition between edges 0 and 1, and up to about 226 um
across the partition to the eight read address registers between edges 1
and 2. Each hop has a whole cycle of 577 ps. The top drives one pin on each of the
six partitions, and each partition fans the command out to its eight SRAMs
after its own input register.

The bunch tag and ``out_valid`` pass through a delay line of the same length
in the top, so they reach the pins with their words. The seventh cycle that
the limit allows is kept for one repeater register on the release command in
the top, in case placement shows that the strobe needs it. Spending it moves
every output one cycle later and must be entered in *Erfurt-LSYNC interface*
(section "Release") first.

Timing budget
-------------

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF. The usable logic
time of a core register-to-register path at SS is the period less the fixed
costs.

======================================== ==========
item                                     ps
======================================== ==========
period                                   693
setup uncertainty                        -21
setup time                               -20
clock to output                          -55
local skew                               -20
left for derated logic and wire          577
the same before the 10% late derate      525
======================================== ==========

The late derate at SS is 10%, made of 5% OCV and 5% aging, so a path may
hold about 577 / 1.10 = 525 ps of library delay and wire. The aging derate
alone costs about 35 ps of a full-period path (5% of 693 ps).

SRAM read path
~~~~~~~~~~~~~~

The path from edge 3 to edge 4 holds the SRAM access, the wire to the masked
read register and the mask AND. The access is 218 ps in the typical-only
view. With the 10% typical-view derate and the 5% aging derate it is
218 x 1.15 = 251 ps (estimate). The SRAM's access replaces a flip-flop's
clock-to-output time, so the path has 693 - 21 - 20 - 20 = 632 ps, and
632 - 251 = 381 ps remain for the wire and the AND, about 345 ps before the
late derate. The mask is held for the whole window and the slot's valid bit
is selected and registered by edge 3, so only the data input of the AND is
on this path.

The SRAM's inputs have a setup and a hold time of 50 ps in the typical view.
The hold time needs hold buffers on every input pin, and they cost setup time
on the path from edge 2 to edge 3. That path has
693 - 21 - 55 - 20 - 50 x 1.15 = 539 ps (estimate), which leaves room for
them.

One-cycle loops
~~~~~~~~~~~~~~~

Three loops must close in one cycle because their state feeds itself on
every update. Their depth is estimated with about 40 ps a stage, which is an
XOR2 or a 2:1 select of the SS LVT library at 20 ps input transition and a
few fF of load. These figures are estimates before placement.

.. list-table::
   :header-rows: 1
   :widths: 24 56 10 10

   * - loop
     - logic in the loop
     - stages
     - ps (est.)
   * - CRC-32, 16 bits a cycle
     - preset select, parity of up to 20 state and data bits with at most 10 state bits, hold select
     - 7
     - 280
   * - running disparity, two symbols
     - four sub-block steps, each a select of the next disparity, hold select
     - 5
     - 200
   * - running total, 11 bits
     - total + entering - leaving as a carry-save stage and an 11-bit prefix adder, orbit-boundary select
     - 8
     - 340

Each CRC next-state bit is one parity of state and data bits, at most 20 of
them and at most 10 of them state bits. The data bits come from the
decoder's output register, so a balanced XOR tree takes the state through at
most five XOR2 levels. In the
disparity chain each sub-block's effect (force positive, force negative or
keep) is decoded from its bits in parallel, so only the four selects are in
the loop, and the error checks that use the chained disparity are outside
it. The running total is computed as total + entering + NOT leaving + 1.
Every loop stays under the 525 ps budget, the running total with the least
margin. The per-orbit error count is a shorter loop (8-bit saturating add of
0 to 2).

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival of the port registers. Every
port is driven by ``BUFx4_ASAP7_75t_L`` and loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 10 26 34

   * - ports
     - edge
     - budget
     - left for the pin's wire
   * - ``lnk_data``, ``lnk_valid``
     - west
     - input 245 ps
     - 693 - 245 - 21 - 20 = 407 ps
   * - ``out_data``, ``out_flag``, ``out_bunch``, ``out_valid``
     - east
     - output 310 ps
     - 693 - 310 - 21 - 55 - 15 = 292 ps
   * - ``orb_reset``
     - north
     - input 280 ps
     - 693 - 280 - 21 - 20 = 372 ps
   * - ring ports
     - north
     - 50% of the 10 ns period
     - about 5 ns
   * - ``core_rst_n``, ``ring_rst_n``
     - north
     - asynchronous
     - synchronizer in the top
   * - scan ports
     - north
     - ``shift`` mode only
     - 10 ns period

The output figure takes off half of the 30 ps spread allowed within the
output group (see `Clock skew budget`_). The link inputs are captured by
``link_rx`` inside the partitions, which stand 4 um from the west edge.
The time base lies about 250 um from the ``orb_reset`` pin, in the middle of
the east strip, so its input register is placed next to the north pin and
the following cycle (577 ps) carries the pulse to the time base.

Floorplan
---------

Partition
~~~~~~~~~

The first floorplan assumes 0.12 um2 a placed instance. A partition of about
42,000 instances then holds 42,000 x 0.12 = 5,040 um2 of cells, about
5,000 um2. Its eight SRAMs (``fakeram_256x64``, 16.72 x 42.0 um) cover
8 x 702 = 5,620 um2. At 62% utilization (cells, taps and macros over the
core) the core is (5,040 + 5,620) / 0.62 = 17,200 um2.

The height is chosen so that the die comes out about twice as tall as wide.
With six partitions of height ``H`` stacked with five 8 um channels and 6 um
at the north and south edges, and a width of 4 + 17,200 / H + 28 um, a 2:1
outline needs H of about 77 um. The partition is made 76 um tall, the 42 um
SRAM row and a 34 um link band, and 17,200 / 76 = 226 um wide. These are
estimates, resized from the trial synthesis.

Inside a partition data flows from west to east. The SRAMs stand along the
north edge, flush with the core, in four facing pairs with one of each pair
mirrored, so that the pin edges of a pair face a shared 12 um channel. Four
pairs take 4 x (2 x 16.72 + 12) = 182 um of the 226 um width. The east end
holds the port registers over the full height. The link logic lies in the
band below the SRAMs, each link and its write stage under its own SRAM, with
the input registers and aligners near the west edge.

Pair channel
~~~~~~~~~~~~

The channel holds the read address and masked read registers, the mask AND,
the hold buffers for the SRAM input pins and the local clock buffers. The
write stage lies in the link band. After the 2 um halo of each macro the
channel has 12 - 2 x 2 = 8 um of rows, 8 x 42 = 336 um2.

================================================ ===== =========
cells of one pair channel (estimate)             count um2
================================================ ===== =========
read address registers (8 a SRAM, scan)          16    5.8
masked read registers (64 a SRAM, scan)          128   46.7
mask AND (``AND2x2``)                            128   11.2
hold buffers, one for each SRAM input pin        148   8.6
clock buffers and gates                                about 5
total                                                  about 78
================================================ ===== =========

A pair has 2 x (64 + 8 + 2) = 148 SRAM input pins. The cells fill about a
quarter of the rows (78 / 336 = 23%), which leaves room for a second hold
buffer on every pin and for timing repair within a third of the rows.
The 8 um channel first planned had only 8 - 4 = 4 um of rows, 168 um2, for
586 scan flip-flops (214 um2), the write queue select, the mask AND, the hold
buffers for 148 SRAM input pins and clock buffers, about 278 um2 in all, so
the write stage moved into the link band and the channel was widened to
12 um.

Track budget
~~~~~~~~~~~~

The SRAMs block M1 to M4 and M5 is vertical, so only M6 runs east over the
SRAM row. All 520 read-data and flag wires (8 x 64 + 8) must reach the east
edge, and at the easternmost SRAM they all cross the row. The row's 42 um hold
42 / 0.064 = 656 M6 tracks, about 420 of them usable after the power straps
and the router's capacity adjustment, so all 520 wires would need 124% of
them. About half of the read data therefore runs east over the SRAM row on
M6, and the rest goes down the pair channels on M5 and east through the link
band on M4 and M6.

The table takes 64% of every layer's tracks as usable, the ratio assumed
over the SRAM row, and counts the wires that pass through each cut at its most
loaded point. The 68 status, time-base and reset wires of the link band are
split evenly between M4 and M6. The link band's remaining tracks serve the link logic's own
routing. All figures are estimates until the partition's global route.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 8 8 42 8

   * - cut
     - layer
     - tracks
     - usable
     - wires
     - through wires
     - use
   * - SRAM row, 42 um
     - M6
     - 656
     - 420
     - 277
     - 260 read data and flags east, 17 release and mask west
     - 66%
   * - pair channel, 12 um
     - M5
     - 250
     - 160
     - 85
     - 65 read data and flags south, 20 write address and enables north
     - 53%
   * - pair channel, 12 um
     - M3
     - 333
     - 210
     - 128
     - 128 write data north
     - 61%
   * - link band, 34 um
     - M4
     - 708
     - 450
     - 164
     - 130 read data and flags east, 34 status, time base and resets
     - 36%
   * - link band, 34 um
     - M6
     - 531
     - 340
     - 164
     - 130 read data and flags east, 34 status, time base and resets
     - 48%

Partition pins
~~~~~~~~~~~~~~

North and south pins are on M5, and east and west pins on M4 and M6. The
partition's ports are listed in *Erfurt-LSYNC interface* (section "Partition
boundary"), and every one is registered next to its pin. The east edge
carries 607 pins (47 in, 560 out) on 76 um. Split between M4 (1,583 tracks)
and M6 (1,187 tracks) they take one track in five on M4 and one in four on
M6. On M6 alone they would take every second track, which the M6 power
straps do not leave. The west edge carries 168 link pins along the link band.
The north edge has 14 pins and the south edge 13, aligned so that
neighbouring partitions join straight across the channel.

Top level and die
~~~~~~~~~~~~~~~~~

The top's cells are mostly flip-flops, so its strip is sized from them and
not from the instance estimate (33,000 x 0.12 = 3,960 um2 would undersize
it).

=================================================== =========== ===========
top cells (estimate)                                flip-flops  um2
=================================================== =========== ===========
error accounting, 48 x 3 x (8 + 64 + 11)            11,952
output stage, 3,072 + 48 + 12 + 1                   3,133
time base, release, masking, ring node, delay lines about 400
flip-flops at 0.3645 um2 (``SDFHx1``)               15,500      5,650
logic                                                           1,400
total                                                           7,050
=================================================== =========== ===========

At 50% the strip needs 7,050 / 0.5 = 14,100 um2, which over the die height of
508 um is 28 um wide. The die is 4 + 226 + 28 = 258 um wide and
6 + 6 x 76 + 5 x 8 + 6 = 508 um tall, 1.97 times its width. The six
partitions are stacked from north to south, 4 um from the west edge, with
8 um plain routing channels between them that hold no cells, within the
10 um limit. The strip holds the output stage at the east pins, each error
accounting lane beside the partition that feeds it, and the release
controller, time base and top ring node spread over the two middle bands.

The top's west edge carries 1,008 link pins in line with the partitions'
west pins, and its east edge 3,133 output pins and the two clock pins over
508 um, one track in seven on M4 and one in five on M6. These pins are on M4
and M6, and the 34 north pins on M5.

Routing layers and power
~~~~~~~~~~~~~~~~~~~~~~~~

Partitions route signals on M1 to M6 and the top on M1 to M7. M8 and M9
carry power only.

A partition's grid uses M1 and M2 for the rails and M5 and M6 for straps,
M5 every 2.7 um and M6 every 5.4 um a rail, with its power pins on the M6
straps. The pins are given as abutting pieces of 5.4 um, because the level
above takes a block's current at the middle of each pin shape (run record
*Closure of both levels*). The top's grid adds M7 over the whole die, 0.544
um every 10.8 um a rail, which meets the partitions' M6 pins at each
crossing, and M8 and M9 of 2 um, the widest the rules allow, every 8 um a
rail. The six partitions draw about 820 mA from each rail, which straps of
1.6 um every 20 um (M8) and 40 um (M9) carried with 6.5% of drop (run R33).
The feed points are on M9 in a 40 um array for each rail, 91 for VDD and 84
for VSS, standing for the chip's bump array.

The static drop limit of 3% a rail is shared between the levels, because a
partition's drop is measured from its own pins and adds to the top's drop
to those pins. The partition takes 1% and the top 2%. Each SRAM is taken as
3 mW, 24 mW a partition and 144 mW for all 48.

Clocking
--------

Each partition's clock tree starts at its clock pin on the east edge and has
its trunk on M5 and M6. The top's tree starts at the ``core_clk`` pin at
mid-height of the east edge, runs north and south along the strip with its
trunk on M6 and M7, and is balanced to the partitions' clock pins with the
latency of their timing views. The root at mid-height keeps the farthest
partition clock pin about 210 um away (measured from the south edge, from
254 um to the centres of ``g_group[0].u_group`` and ``g_group[5].u_group`` at 464 um and 44 um).
M7 is vertical, so the top's trunk runs along the strip on M7 and branches
to the partitions' clock pins on M6. The output pins route on M4 and M6, so
the trunk takes M6 only at its branches. ``ring_clk`` enters beside
``core_clk`` and follows the same structure. At 10 ns its skew matters only
for hold, so it is not balanced to ``core_clk``, but it keeps the transition
limit and the trunk layers.

Latency targets
~~~~~~~~~~~~~~~

The latency follows from the floorplan. A partition's flip-flops lie up to
231 um west of its clock pin on the east edge, and the top's tree runs from
the ``core_clk`` pin at mid-height to six partition pins, the farthest
about 210 um away. With trees of LVT buffers these two stretches took about
234 ps and 175 ps at SS (runs R23 and R24), about 410 ps together, and no
tree of this floorplan reached the partition flip-flops in much under
390 ps: a tree built for the six pins alone took 158 ps (run R22). The
first plan's single target of 300 ps assumed 100 ps less than the
partition's own insertion. The trees are therefore built of SLVT buffers,
which are about 15% faster a stage, and the targets at SS are these:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - sinks
     - target, ps
     - R32 and R33, ps (mean)
   * - partition pins, from the ``core_clk`` pin
     - 145
     - 143
   * - partition flip-flops, from the partition pin
     - 200
     - 199
   * - partition flip-flops and the top's registers, from the ``core_clk`` pin
     - 345
     - 342
   * - output registers, one buffer stage behind their leaves
     - 360
     - 354

The output registers form one group, a buffer stage later than the rest,
with a ``BUFx12f_ASAP7_75t_SL`` ahead of each late buffer since release 1.4.
The group stays within the port registers' allowed spread of 34.65 ps (5% of
the period) around the mean.

Output hold and its reference
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output budgets count from the register nearest the mean clock arrival
(``at_mean_arrival``). Which register that is depends on how much of the
block is seen. The top's own sign-off times the partitions as models, so its
reference is a top register. Flat timing sees every register of the block,
and its reference is a partition flip-flop. In release 1.3 the two gave
``out_data[1059]`` at FF +37.9 ps and +1.7 ps. The difference has two parts,
measured on the layouts of R73 and R75:

- The references stand in different parts of the tree. A top reference
  shares the tree down to a leaf branch with the output registers, a
  partition reference only the root stages, so the common path credit
  falls from 24.3 ps to 5.8 ps. Within one timer this costs 18.0 ps.
- The timers read a reference pin differently. The place-and-route timer
  takes the reference's late arrival for a hold check and credits the
  common path. The sign-off timer takes its early arrival and credits
  nothing, which on this tree comes out 18 to 19 ps more generous at FF.

The chip's registers share nothing with the block below the ``core_clk``
port, so the budget that the chip can rely on is the one counted from the
late arrival of a reference with no common path, which is what flat timing
in the place-and-route timer gives. The hand-off SDC writes the reference as
a literal register pin of the top, which exists only where the chip reads
the block's netlist. The hand-off model folds the block's whole insertion
into its arcs from ``core_clk``.

Release 1.3 closed the gap by aiming the outputs' hold 10 ps beyond the
budget in layout, which put 1,137 hold buffers on the output paths. Release
1.4 moves the output registers' clock about 10 ps later at FF (21 ps at SS)
by the small buffer ahead of each late buffer, and drops the aim. The output
setup budget has room for it, since flat setup at SS on the outputs was
+77.9 ps before. The SLVT clock
buffers are 2,820 cells of 368,819 (309 in each partition and 966 at the
top, runs R32 and R33), and they took the SLVT share from 5.2% to 6.3%.

Clock skew budget
~~~~~~~~~~~~~~~~~

The skew within the core is limited to 120 ps through the hierarchy. It is
measured flat, as the latest late arrival at any sink less the earliest
early arrival, with the derates and without common path credit, so the
derate difference on the whole latency is part of it. At SS the late
derate is 1.10 and the early one 0.95, which with the slower edges of the
late reading costs about 0.2 L for a latency L. The budget is divided as
follows (the present figures from the project's flat timing check on the
layouts of runs R32 and R33).

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - component
     - budget, ps
     - R32 and R33, ps
   * - derate difference at the mean latency (late less early mean of the top's registers)
     - 75
     - 67.3
   * - the output group above the mean (latest output register, late, less the late mean)
     - 30
     - 23.7
   * - earliest sink below the mean (early mean less the earliest early arrival)
     - 15
     - 6.9
   * - total
     - 120
     - 97.9

The derate share grows with the latency, about 2 ps for every 10 ps, so the
latency targets above are also limits: with LVT trees at 415 ps the
layout of run R31 measured 121.2 ps. The first plan gave the derate difference 30 ps
on an uncommon path of at most 200 ps, but the flat measure counts the
whole latency, and about 240 ps of it is uncommon between a partition
flip-flop and a top register (run R22), so that share could not hold.

In release 1.3 the top's own sinks spread 51.2 ps at SS, against 33.4 ps
in release 1.2, and skew through the hierarchy with the SRAM clock pins
reached 116.1 ps. The spare reach step after the tree had counted the 48
clock gates of the error history among the registers, and where a gate's
output could not reach its spare group it put a reach buffer on the gated
clock. Below 13 gates, 2,964 registers then ran 20 to 40 ps late, under
branches that the tree builder had balanced. A metal-only change never
reads a gated clock as data, so since release 1.4 a clock gate is no
register for the reach, and its branch keeps the builder's balance.

Behind the clock gates of release 1.5 the partition's latency is about
27 ps longer at SS and its own sinks spread twice as wide, and the derate
share grows with the latency. On release 1.8's R139 and R142 the flat check
measures 118.2 ps for the flip-flops, within the budget, and 132.2 ps with
the SRAM clock pins, which misses it (134.6 and 156.7 ps in release 1.7).
The latest sinks are the output registers and the earliest the frame
checker's bunch-count steps in a partition, and lane 2's SRAM arrives about
14 ps before those (run record *Skew and the SRAM clocks of release 1.8*).
The top's tree moves by some 10 ps between layouts of nearly the same
inputs, and the skew with it. The review's remedies, banks that share an
enable under one gate or a gate in place of a buffer level, shorten the
partition's tree, and are left to a later release; the item with the SRAM
clock pins is open in ``signoff/pending``.

Transitions and trunks
~~~~~~~~~~~~~~~~~~~~~~

Every pin of a clock tree (buffers, gates, muxes and clock pins) keeps a
transition of at most 40 ps at every corner, and the trees are built to meet
it at SS. At least 90% of the trunk wire above the last buffer level is on
the named layers, M5 and M6 in the partitions and M6 and M7 in the top.
A clock gate does not end the tree. The root buffer behind a gate is the
last buffer level of its bank, so the net from the tree to the gate's clock
pin lies above that level and is trunk. The nets behind the gate are
counted as any other part of the tree, trunk up to the bank's last buffer
level and leaf from there to the registers. The router takes a gate's clock
pin for a register's and would give the nets into the gates the signal
layers, as it gives the leaf nets, so each level holds them to its trunk
layers by name before the global route (``CLOCK_GATE_LAYERS``).

Register clock gating
~~~~~~~~~~~~~~~~~~~~~

Since release 1.5 the banks below take their clock from their own
``clock_gate`` wrapper, an ``ICGx1_ASAP7_75t_L`` with its test enable on
``scan_en``, in place of an enable multiplexer. An enable is true in every
cycle in which release 1.4's register could take a new value, reset
included. For a register that loaded on every cycle this is its input's
window, delayed as its input is, the cycle that loads the clearing zeros,
and its reset, or the level's core reset where it has none.

=============================== ======================= ======= =========== ========
bank                            level                   bits    gates       workload
=============================== ======================= ======= =========== ========
write-stage entry               partition, per link     72      3           7.4%
SRAM write data                 partition, per link     64      1           22.2%
gearbox word slice              partition, per link     16      4           22.2%
frame checker, per frame        partition, per link     8 to 38 6           2.8%
masked read register            partition, per link     64      1           25.0%
partition output register       partition, per link     64      1           25.0%
``out_data[k]``, ``out_flag``   top, per link           65      48          25.0%
``out_bunch``, ``out_valid``    top                     13      1           25.0%
``count_q``                     top, per lane           24      48          orbit
error history                   top, per lane           192     48          orbit
=============================== ======================= ======= =========== ========

The workload column is the share of cycles in which a gate opens, from the
link format: 32 valid pairs and eight words a BX of 36 cycles, and one
window of eight reads and a clearing cycle a BX. The count and history
gates open at the orbit start and, for the count, on an error report. A
bank of fewer than 8 bits, a register that loads on most cycles (aligner,
decoder, CRC, input registers) and single-bit state stay ungated. Every
enable comes from registers of ``core_clk`` through a few gates.

The placer leaves a gate where its enable logic pulls it, which was up to
190 um from its bank, so the clock step moves each gate to the middle of
its bank before the tree is built. The tree then reaches the gate near its
leaf level, and the gate drives one buffer beside it, the root of its
branch, which the tree picks from ``BUFx6f`` to ``BUFx24`` and balances
with. A bank of up to about 40 flip-flops hangs on that buffer; a larger
one takes a second level of leaf buffers. Behind a ``BUFx24`` the gate's
x1 output reached 39.2 ps at SS in release 1.4; the smaller roots, and a
resize of the root where a gate still passes 30 ps at the tree, keep it at
37.3 ps or less in the partition and 34.5 ps at the top (R111, R112). The
branches are balanced against the free tree, so the gated sinks carry the
gate's stage, and the partition's mean latency at SS grew from 201.7 ps to
228.6 ps.

The tree builder balances a partition by its view's latest sink, about
11 ps after the mean of its flip-flops, and behind the gates the top's own
registers came after the partitions' where release 1.4 had them before.
The top therefore puts one ``BUFx12f`` ahead of each partition's
``core_clk`` pin. Two moved the partitions' early flip-flops later, but the
block's mean arrival with them, and the output registers' flat hold at FF
fell to +3.2 ps (R104).

The output registers stay one balanced group: every one of them is behind a
gate of the same structure, and the late buffer and delay buffer that carry
flat output hold stand below the gate, on each leaf of its branch.

In shift mode ``scan_en`` opens every gate, so every chain shifts as before
and the shift clock runs through the gates. Each gated module asserts that
its enables are low outside their windows except in reset, and that each
gated clock rises only after its enable; the bench fails on a gate tied
open (run record *Register clock gating*).

SRAM clocks
~~~~~~~~~~~

The eight ``fakeram_256x64`` macros of a partition take ``core_clk`` on
every cycle. ``sram_256x64`` connects the clock and the enable straight to
the macro's ``clk`` and ``ce_in``, and the enable comes from the SRAM pin
registers of ``elastic_buf``, which are set in the cycle after a release
read (``rel_read``) or after the write stage hands a word to the port.
Reads take the 8 cycles of the release window in every 36, and a link
writes one word every four valid cycles, eight a BX, so the array is
enabled on about 16 cycles of every 36 and idle on the rest.

The power check reads the macro's typical-only view, whose power charges
every clock edge, enabled or not. This gives the eight SRAMs 56.7 mW of the
partition's 90.5 mW (S17), about 7.1 mW a macro against the 3 mW that the
supply plan takes. The figure is an estimate, because the
macro has no other view, and what an edge without the enable draws in the
macro is not known.

The SRAM clocks stay ungated in release 1.5, for three reasons. The
macro's only view charges every clock edge whether ``ce_in`` is set or not,
and what a real macro draws on an edge without its enable is not known, so
a gain there would be the model's. Their pins are inside the 120 ps skew
budget through the hierarchy (`Clock skew budget`_), and a clock gate in
front of a macro adds its insertion delay and its own spread at those pins.
Each SRAM read also carries its wire and the link mask in one cycle (`SRAM
read path`_), which the requirements name as a risk, and any latency or
skew added to the macro clock comes out of that path.

Since the banks behind gates take their own leaves, the nearest leaf of the
free tree stood 26 to 59 um from an SRAM's clock pin in release 1.5, against
at most 25 um before; an SRAM now hangs on a free tree buffer up to 60 um
away. Its own buffer stands 0.6 of the way from that buffer to the pin, so
that neither wire is long enough for the routed repair to buffer it, and an
SRAM whose tree buffer comes more than 7 ps ahead of the aim takes a second
buffer in series. In R139 the SRAMs arrive at 179.2 to 215.0 ps at SS
against the flip-flops' mean of 212.0 ps.

Resets and modes
----------------

``core_rst_n`` and ``ring_rst_n`` are asynchronous, active-low inputs. Each
is synchronized once in the top (``sync_cell``) and then distributed as a
synchronous reset through the same number of registers to every partition,
so every partition enters and leaves reset on the same cycle. ASAP7 scan
flip-flops have no asynchronous reset, so the logic uses synchronous resets
only. The rules that a reset of one domain follows, and the minimum lengths,
are given in *Erfurt-LSYNC interface* (section "Resets").

When ``core_rst_n`` is sampled low the top raises ``core_busy`` to every ring
node, and the core domain takes its reset values at the 98th core edge after
the one that first samples ``core_rst_n`` low. The delay covers the last
write that a node can accept. A node sees ``core_busy``
through its two-stage ring-clock synchronizer and refuses within two ring
cycles (20 ns). A write that it accepted just before raises its request one
ring cycle later, and the core side writes it about five core cycles after
that. With about four core cycles for the top's synchronizer and the
distribution registers, the write lands about 30 ns (43 core cycles) plus
9 core cycles, about 52 core cycles, after ``core_rst_n`` is sampled low.
The 98 edges leave about 46 core cycles of margin. At the minimum core
reset length of 160 core cycles the core domain then stays in reset for 66
edges, to the exit edge, far more than the distribution registers need. The ring reset's
minimum of 8 ring cycles covers its synchronizer and distribution registers
with margin.

In the ``func`` mode ``scan_en`` is 0. In the ``shift`` mode ``scan_en`` is 1
and both clocks run at 10 ns.

Scan
~~~~

Full scan covers both clock domains. Chains never mix clocks and never end on
a synchronizer's first stage. Every partition has three core-domain chains
and one ring-domain chain, and the top joins them as given in
*Erfurt-LSYNC interface* (section "Scan"). Clock gates are ASAP7 ICG cells
behind the ``clock_gate`` wrapper with the test enable on ``scan_en``, so the
gated history registers shift with the rest of the chain. Chains are stitched
by location after global placement and ordered again by clock leaf once the
clock tree is built, before hold repair, so that a scan path joins two
registers on one leaf wherever the chain allows. Each chain keeps its
registers, ports and synchronizer pairs, and the top's output registers stay
last in their chains.

The scan enable is constant in both sign-off modes, so its tree has only the
60 ps data transition to meet, and in the layout's constraints one
functional cycle from the port. Its leaves are ``BUFx24_ASAP7_75t_R`` with at
most 28 loads, in clusters of equal size no more than 40 um across in width
and height together, with ``BUFx16f_ASAP7_75t_R`` at 6 and then 4 loads
above them and one root beside the port. The tree is RVT, since the enable
does not switch in functional mode. It holds 374 cells in a partition and
734 at the top, with a worst load slew of 58 ps at SS on global routes.

Spare cells
~~~~~~~~~~~

Both levels carry groups of spare cells, so that a later functional fix can
be made in metal and via layers alone. A group holds the cells that such a
fix most often needs: inverters and a buffer for polarity and drive, NAND2
and NOR2 as general gates (a NAND2 or NOR2 with both inputs on one net is
an inverter), AOI21 and OAI21 with their non-inverting forms AO21 and OA21
for an enable or a clear on a register's next state, an XOR2 for a
comparison or parity, and one scan flip-flop for a state bit that a fix
adds. An OA21x2 with its three inputs on one net is also a repeater of twice
a BUFx2's drive. Groups stand about 14 um apart, so a fix that needs a second
cell of one kind takes it from the next group.

============== ===== ===========================================
cell           count use
============== ===== ===========================================
``INVx1``      2     polarity
``BUFx2``      1     drive, long wires
``NAND2x1``    1     gate, inverter
``NOR2x1``     1     gate, inverter
``AOI21x1``    1     and-or-invert
``OAI21x1``    1     or-and-invert
``AO21x1``     1     and-or
``OA21x2``     1     or-and, repeater
``XOR2x1``     1     compare, parity
``SDFHx1``     1     an added register, in RVT
``TIELOx1``    1     one for every input of the group
============== ===== ===========================================

Every input of a group is held low by one tie cell, and every output is
open. The tie's net and the group's gates are kept from repair, resizing and
buffer removal. The routed repair warns about such a tie (a constant output
that holds too many pins) and leaves it, as the dont-touch asks. In release
1.2 each input had a tie of its own (30 of a group's 43 cells), because the
routed repair of that time undid its first round for ties that held several
pins. The flip-flop is not kept, because a kept flip-flop stops the clock
tree builder, and nothing reaches its pins.

Groups are placed right after global placement (``flow/spares.tcl``), at
points that the script finds from the rows and the placed registers. Each
register's reach is the longest new wire from its output that keeps the
60 ps slew limit by the slew model of a metal-only change. The model adds
2.3 ps a um of wire and 7 ps for the new pin, both divided by the output's
drive, to the output's present slew. At placement the reach is taken from
the slew on the placed wires, and it is never less than 14 um nor more than
25 um. The candidates lie on a 2.5 um grid over the rows and off every
block and macro, and a greedy cover takes the point that brings the most
registers within their reach until every register of the level has a group
(a margin of 1.5 um allows for legalization). A register is every instance
with a clock pin other than the spares, blocks, SRAMs and clock gates.

Note that at placement nearly every flip-flop is still the x1 drive that
synthesis gave it, with an output slew that leaves less than 14 um, so the
cover is set by the 14 um floor. A group beside every weak register would
need more cells than the spares' share of 2%. Each stage's report therefore
lists every register with its nearest group and the model's slew
(``STAGE_spare_reach.tsv``), and ``scripts/spare_reach.py`` holds the final
layouts to 60 ps. The floorplan check measures each register's distance to
the centre of the nearest group after placement.

The figures below are those of the release 1.4 layouts (R91 of the
partition, R92 of the top), from ``scripts/check_floorplan.py``,
``scripts/size_breakdown.py``, ``scripts/vt_leakage.py`` (leakage of the
standard cells at SS, 0.63 V and 100 C) and ``scripts/spare_reach.py``.

=============================== ============ ============ ===========
figure                          partition    top          block
=============================== ============ ============ ===========
groups                          59           84           438
gates and flip-flops            649          924          4,818
ties                            59           84           438
cells                           708          1,008        5,256
share of the routed cells       1.61%        1.42%        1.57%
share at placement              1.72%        1.66%
area, um2                       79.1         112.7        587.3
leakage at SS, uW               6.9          9.8          51.2
farthest register, placed, um   12.38        14.27
worst model slew, routed, ps    59.0         57.6
registers over 60 ps, routed    0            0
=============================== ============ ============ ===========

After the clock tree each register whose reach is short takes the next
drive of its kind until the model gives at most 52 ps (48 ps at the top),
and one still beyond 58 ps (54 ps) drives a ``BUFx4`` beside it. A register
that would reach its group within that figure even at ``SDFHx1`` RVT, the
weakest flip-flop that the repairs may give it, stays free for the repairs;
every other register keeps its cell. Release 1.3 kept every register, which
left the routed repair no way to size or buffer behind one, and the
partition ended at +0.9 ps of setup. After the routed repair
(``flow/spare_reach_finish.tcl``) a register still within 1 ps of the limit
takes the next faster flavour of its own size, which has the same footprint
and pins, unless its paths would keep less than 10 ps of hold at FF. The
top's registers gain more load between the tree and the routed wires than
the partition's, hence its wider margins.

The model is a little optimistic on a net that gains several pins. The
trial metal-only change on R86 took the worst register, 59.0 ps by the
model, to 60.9 ps with four pins added, so a change that reads a register
near the limit takes it through a ``BUFx2`` spare.

A metal-only change takes free spares by kind and distance, lifts their
dont-touch flag for the edit, moves each used input off its tie (which then
drives nothing) onto the signal, gives the output a net, and routes only the
nets whose connections changed. Release 1.2 made the failing-frame rule
this way, from 29 of the partition's spares (run record *Release 1.2 as a
metal-only change of the partition*), before the rule entered the RTL.

Library and derates
-------------------

RVT is the main flavour of the logic and the flip-flops. Clock buffers are
SLVT and clock gates LVT, timing repair uses LVT and SLVT cells where its
paths need them, and SLVT stays at or below 32% of cells (see `Threshold
flavours`_).

The block is built to a long-life grade, because it serves a fifteen-year
run without replacement. On top of the 5% OCV, setup at SS takes an extra 5%
late derate and hold at FF an extra 5% early derate. The SRAM, which has only
a typical view, takes its 10% typical-view derate and the aging derate on top.
The maximum transition is 60 ps on data nets and 40 ps on clock nets. Setup
uncertainty is 21 ps and hold uncertainty 8 ps. All of these are set in the
constraints by corner from the installed kit.

Each level keeps at least 15 ps of setup slack at SS and 5 ps of hold
slack at FF at sign-off, and flat timing through the hierarchy 10 ps and
5 ps, so that a later metal-only change, which adds wire to a register's
output, does not start from a spent margin. The repairs after the clock
tree aim at 16 ps of setup slack. They reach most of it with SLVT cells, so
after the routed repair each logic cell whose outputs keep more than 20 ps
takes the next slower flavour of its own size, which has the same footprint
and pins and needs no new wire (``flow/leakage_recovery.tcl``). In the
partition of R86 that made 1,695 swaps and left 410.6 uW of leakage at SS,
below release 1.3's 417.5 uW, at +18.4 ps in the flow.

Cell rules
~~~~~~~~~~

One list of cells that no step may choose stands in ``flow/cells.mk``
(``FLOW_DONT_USE_CELLS``). Synthesis, global placement, the placement repair,
the clock tree and its hold repair, global routing and the routed repair all
apply it, and the spare insertion stops on a spare master that it names.
The detailed placement and detailed routing steps set no list of their own,
so the placement repair and the routed repair, which run in them, set it
themselves.

================================ =============================================
cells                            reason
================================ =============================================
``*x1p*``, ``*xp*``              the platform's thin drives, as in its own list
``DFFHQx4``, ``DFFLQx4``         no scan twin for the swap after the floorplan
``DFFASRHQNx1``                  asynchronous set and reset, which the design
                                 does not use
``ICG*``                         clock gates only by instance, behind the
                                 ``clock_gate`` wrapper
``SDFHx4``                       clock pin of 0.626 fF against 0.466 to
                                 0.477 fF for x1 to x3; the repairs had made
                                 5,600 of a partition's 8,088 flip-flops x4,
                                 at about 1 mW a partition
================================ =============================================

Synthesis adds rules of its own: scan flip-flops, latches and flip-flops
other than LVT are kept from it, since the scan swap after the floorplan
puts every register on the scan twin of its LVT flip-flop. The platform's
own list also bars every scan flip-flop (``SDF*``). The project lets in
``SDFH`` and ``SDFL`` of x1 to x3, because every register becomes one and
the repairs must size them.

Two masters of the list stand in the layouts by name. ``ICGx1_ASAP7_75t_L``
is the cell that the ``clock_gate`` wrapper instantiates (instance
``u_icg``), in the 48 history gates of error accounting at the top.
``FILLERxp5`` is the platform's filler, the only one that closes a gap of a
single site, and holds no logic. ``scripts/check_dont_use.py`` reads each
final DEF and the list, allows these two by master and instance name, and
fails on any other cell of the list. It runs in CI after the flow and among
the own checks of ``make signoff``.

Threshold flavours
~~~~~~~~~~~~~~~~~~

Synthesis reads the LVT, RVT and SLVT libraries at SS. It maps the logic
mostly to RVT and every flip-flop to an LVT ``DFFHQN``, because the other
flip-flop flavours and the scan flip-flops are kept from it. After the
floorplan each flip-flop is swapped for its scan twin, the LVT ``SDFH`` of
the same drive, and timing repair then sizes cells and changes their flavour
by slack. The synthesized netlists of commit 98961a4 are 71.0% RVT
(partition) and 59.0% RVT (top) by ``scripts/vt_mix.py``, with every
flip-flop at LVT. After repair most flip-flops are RVT. Clock gates, port
buffers and taps stay LVT, as the flow chooses them, and hold buffers are
RVT. The clock trees are built of SLVT buffers (``BUFx12f``, ``BUFx16f`` and
``BUFx24``), which are about 15% faster a stage than LVT. They took the flat
skew from 121.2 ps (R31) to 97.9 ps (R32 and R33), as derived in `Latency
targets`_, and their cost is the leakage given below.

The shares below are the output of ``scripts/vt_leakage.py`` on the layouts
of R32 (partition) and R33 (top), read as in `Placed size`_, with the cells
of each class and their flavours in percent. Taps, fill and decap are left
out of the level's share.

================= ========= ===== ===== ===== ========= ===== ===== =====
class             partition LVT % RVT % SLVT% top       LVT % RVT % SLVT%
================= ========= ===== ===== ===== ========= ===== ===== =====
flip-flops            8,088  14.9  83.8   1.2    16,419  26.0  71.8   2.3
logic                24,135   8.6  86.8   4.5    34,846  15.1  72.2  12.6
clock                   309   0.0   0.0 100.0     1,014   4.7   0.0  95.3
hold                  2,182   0.0 100.0   0.0     4,688   0.0 100.0   0.0
repair               12,128  13.6  77.9   8.5    17,371   9.4  77.4  13.2
port                    209 100.0   0.0   0.0     1,013 100.0   0.0   0.0
scan enable           1,487  40.6  57.9   1.5     2,240  52.1  47.9   0.0
level                48,538  11.9  82.9   5.3    77,591  17.3  72.4  10.4
================= ========= ===== ===== ===== ========= ===== ===== =====

The whole block, six partitions and the top, is 13.0% LVT, 80.7% RVT and
6.3% SLVT of 368,819 cells, against the limit of 32% SLVT. The clock trees
hold 2,820 SLVT buffers (309 in each partition and 966 at the top, of
which 131 form the output registers' late stage), 0.8% of the cells. The
top's 48 LVT clock cells are its clock gates. On the layouts of R23 and
R24, with LVT trees, the block was 5.2% SLVT. On the layouts of release 1.1
(R53 and R54) it is 11.8% LVT, 81.8% RVT and 6.4% SLVT of 321,370 cells,
and its standard cells leak 5,282.3 uW at SS and 744.0 uW at TT, against
5,611.4 uW and 789.6 uW on the layouts of release 1.0 (R32 and R34).

The same script sums the leakage of the standard cells at SS (0.63 V,
100 C) and TT (0.7 V, 25 C) from the kit's Liberty, for the build and for
the same netlist with every cell moved to one flavour. The kit gives no
``cell_leakage_power``, so each cell's ``leakage_power`` group without a
state is taken, or the mean of its states where it has none. Taps, fill and
decap have no Liberty and are not counted, nor are the SRAMs. The top alone
gives 260.1 uW at TT on R33. On R24 it gave 200.5 uW, against 193 uW in the
power check of S3, which weighs the states by the simulated activity. No
power check has been recorded on R33.

=================================== ======= ======= =======
leakage of all levels, uW            build  all LVT all RVT
=================================== ======= ======= =======
SS, flip-flops                        888.3 2,989.2   437.6
SS, clock trees and gates           1,473.1   232.6    34.0
SS, every standard cell             5,467.7 7,462.8 1,093.7
TT, flip-flops                         90.8   308.3    31.9
TT, clock trees and gates             244.2    24.2     2.5
TT, every standard cell               766.4   768.8    79.3
=================================== ======= ======= =======

The clock cells are now the class that leaks most. They take 1,473.1 uW
at SS, 27% of the build, where the same trees at LVT would leak 232.6 uW,
so the SLVT trees cost about 1,240 uW at SS and 220 uW at TT. The build's
leakage rose from 4,157.8 uW at SS and 535.8 uW at TT on R23 and R24 to
5,467.7 uW and 766.4 uW, and at TT it is now about that of the whole
netlist at LVT. SLVT cells are 6.3% of the cells but carry 67.9% of
the build's leakage at SS and 79.9% at TT, and LVT cells, 13.0% of the
cells, carry 16.0% at SS. With the flip-flops at LVT and every other cell
as built, as the plan first had it, the leakage at SS would be 7,569 uW,
38% above the build.

The flavour buys clock-to-output time. An ``SDFHx1`` at SS, with a 10 ps
clock transition and 1.44 fF of load, takes about 60 ps from clock to QN at
LVT and 81 ps at RVT in the kit's Liberty, so an RVT flip-flop costs about
20 ps on each path that it launches. The build closes with RVT flip-flops
where the slack allows it. The flow's final report gives +35.0 ps of setup
slack at SS in the partition (R32) and +15.5 ps at the top (R33), where the
worst path, an error lane's running total, starts at an RVT flip-flop, and
the flat timing of R32 and R33 gives +8.44 ps. That check left 3,554
drivers without parasitics and did not name them (run record *Flat timing:
drivers without parasitics*). LVT flip-flops throughout
would add 2,101 uW at SS for clock-to-output time that the met paths do not
need, so RVT stays the main flavour. The leakage is small beside the
block's 595.7 mW at TT (S3, on R24), of which the 48 SRAMs take about
340 mW (S4), and it matters most at the hot slow corner. Neither the
all-LVT nor the all-RVT netlist has been timed, so how much of the margin
rests on the LVT and SLVT cells that repair chose is not known.

Sizing
------

``LINKS_PER_GROUP`` is set from the first full-size synthesis, to the value
(8 or 6) whose partition comes nearest 42,000 placed instances. The floorplan
sizes above are then resized from the measured area. Should a partition of
eight links exceed what sign-off can handle in one level (about 110,000
synthesized cells), the parameter may go below the accepted range.

The first full-size synthesis gave the counts below. Eight links place as
46,275 cells (run R15), and six links would place as about 34,000 (scaled by
the synthesis ratio of a trial with the parameter at 6, 23,200 cells and
5,745 flip-flops), so ``LINKS_PER_GROUP`` stays at 8.

.. list-table::
   :header-rows: 1
   :widths: 20 20 15 15 30

   * - level
     - cells
     - flip-flops
     - cell area (um2)
     - run
   * - ``link_group``
     - 30,938 and 8 SRAMs
     - 7,593
     - 4,397 and 5,504 of SRAM
     - first synthesis, working tree before commit 4203830
   * - ``lsync_top``
     - 50,872 and 6 partitions
     - 16,299
     - 7,957
     - first synthesis, working tree before commit 4203830

The outlines that 62% partition utilization gives, as the floorplan scripts
derive them from the synthesized cell area, are 231.9 x 78.3 um for
``link_group`` and 273.8 x 518.4 um for ``lsync_top`` (run R17 and R18, with
an east strip of 35.3 um). Placement, scan, clock tree and hold repair raise
the partition to 72.9% once routed (runs R23 and R32).

The RTL was frozen at commit 98961a4. It changed in commit 0b2291b,
because the equivalence reference found reads that could leave their arrays
and x constants (run record *Out-of-range reads and x constants in the
RTL*), and in commits 91a29b3 and bab84c0, which took the synchronous clear
out of the error history (run record *History without synchronous clear*).
Commit e200753 brought in the rule that a frame failing its checks sets no
slot valid bit, which release 1.2 had made in metal and via layers alone.
Commits f5396f7, 59aa363 and cc8797a put the register banks of `Register
clock gating`_ behind their own clock gates for power, after the review of
that change (*Design review of the architecture plan*, section "Release
1.5"), which sign-off's power figures of release 1.4 motivated: a
flip-flop that holds its value drew about 1.7 uW for its clock pin.
Commits fd755be, aa16afe and 389d0af mended the lane faults that *Design
review of the architecture plan*, section "Release 1.6: lane faults",
lists, among them the slot valid bits that let a window release a frame
of an earlier round. Commit 305b886 mended the shared slot that section
"Release 1.7: a shared slot" of that review lists, and commit 541164c the
code violation that a control character in symbol 0 of the third miss
counted (run record *A control character in symbol 0 of the third miss*).
The outlines are fixed in the level configurations at
232.320 x 78.336 um for ``link_group`` (18,199 um2, within the 18,200 um2
goal) and 273.792 x 518.400 um for ``lsync_top`` (141,934 um2, within
142,200 um2), on the top's track grid. The partition's is what the
derivation gave in run R23. The top's is the 273.8 um of run R18 on the
track grid; the derivation on the netlist of run R24 gave 274.368 um, 32 um2
over the goal. The floorplan no longer derives the outlines from each
netlist. Later RTL changes need a reason from a report, a
review or a failing test.

Placed size
~~~~~~~~~~~

The requirements estimated about 42,000 placed instances a partition and
33,000 at the top, about 285,000 in all.

The routed layouts of release 1.8, R139 of the partition and R142 of the
top, place 42,703 cells a partition and 76,434 at the top, 332,652 in all,
spare cells counted and taps, fill, decap and macros not, within the
334,599 of release 1.4, which later releases keep as a target. The
partition holds 2,182 hold buffers (3,200 in release 1.7's R128, where the
routed repair buffered the SRAMs' clock nets and their write data pins
came late). The top, synthesized without the full adder, holds 4,867 hold
buffers on its output registers' inputs and 485 on their paths to the pins
(35 in release 1.4). The tables below are release 1.4's.

The routed layouts of release 1.4, R91 of the partition and R92 of the top,
place 43,951 cells a partition and 70,893 at the top, 334,599 in all with
5,256 spare cells, taps, fill, decap and macros not counted. Release 1.3
(R73 and R75) placed 43,946 and 72,101 cells, 335,777 in all with 5,268
spares, release 1.2 (R64) 44,808 and 68,205, 337,053 in all with 6,493
spares, release 1.1 (R53 and R54) 42,188 and 68,242, 321,370 in all with no
spares, and release 1.0 (R32 and R34) 368,627. The run records *Area
recovery: repair buffers, scan enable trees and the error history*, *Spare
cells in the base of both levels*, *Cell rules and spare reach in both
levels* and *Timing models, margins and spare reach* trace the differences.

The tables are the output of ``scripts/size_breakdown.py`` on the flow's
final DEFs of R91 and R92, read with the kit's LEF, the SRAM's LEF and the
partition's abstract. They count every cell of a level by the RTL unit that
it serves and by its class. A register, clock gate or macro belongs to the
unit in its instance name, and the copies of a generate loop share one row.
Every other cell is counted with the nearest register or macro that it
feeds. A cell that feeds none, such as the inverter and buffers between an
output register and its pin, is counted with the nearest one that drives
it, in the row marked "to the pins", and a cell equally near to two units is
counted as shared. Clock and scan enable buffers are found by the pins that
they reach, hold, repair and port buffers by the names that layout gives
them, and spare cells by their names. Logic is every other standard cell,
including the buffers and inverters of synthesis, the gates that timing
repair restructured and the buffers that give a register its reach to the
spares.

====================================== ========== ====== ===== ===== ====== ==== =========== ===== ======
unit                                   flip-flops  logic clock  hold repair port scan enable spare  total
====================================== ========== ====== ===== ===== ====== ==== =========== ===== ======
g_lane[*].u_lane                               16     81     0     1     10    0           0     0    108
g_lane[*].u_lane.u_align                    1,336  4,824     0    14  1,509    0           0     0  7,683
g_lane[*].u_lane.u_align, to the pins           0      0     0     0     12    0           0     0     12
g_lane[*].u_lane.u_buffer                   3,384  9,052     0   589  2,101    0           0     0 15,126
g_lane[*].u_lane.u_buffer, to the pins          0      1     0     0      0    0           0     0      1
g_lane[*].u_lane.u_check                    1,296  5,503     0     6  1,348    0           0     0  8,153
g_lane[*].u_lane.u_decode                     408  2,834     0     4    322    0           0     0  3,568
g_lane[*].u_lane.u_gearbox                    592    954     0     0    174    0           0     0  1,720
g_lane[*].u_lane.u_rx                         168      8     0   630     11  163           0     0    980
link_group itself                             666    615     0   174    795   45           0     0  2,295
link_group itself, to the pins                  0    559     0     0    433    0           0     0    992
u_node                                        110    356     0     0    104    0           0     0    570
u_node, to the pins                             0      9     0     0      9    0           0     0     18
u_regs                                        112    259     0     2     73    0           0     0    446
shared by several units                         0    661     0     0    240    0           0     0    901
clock trees                                     0      0   299     0      0    0           0     0    299
scan enable tree                                0      0     0     0      0    0         371     0    371
spare cells                                     0      0     0     0      0    0           0   708    708
link_group, all                             8,088 25,716   299 1,420  7,141  208         371   708 43,951
====================================== ========== ====== ===== ===== ====== ==== =========== ===== ======

========================= ========== ====== ===== ===== ====== ===== =========== ===== ======
unit                      flip-flops  logic clock  hold repair  port scan enable spare  total
========================= ========== ====== ===== ===== ====== ===== =========== ===== ======
g_group[*]                         0     91     0   383    634 1,008           0     0  2,116
g_group[*], to the pins            0      0     0     0    168     0           0     0    168
u_bx_counter                      51    120     0     0     24     0           0     0    195
u_error_acct                  12,757 22,631    48   453  8,098     2           0     0 43,989
u_link_mask                      144    331     0    13    400     0           0     0    888
u_out_stage                    3,133  3,182     0 1,931  1,408     0           0     0  9,654
u_out_stage, to the pins           0  3,133     0    35  5,432     0           0     0  8,600
u_release_ctrl                    78    262     0     1     53     0           0     0    394
u_reset_ctrl                     104    150     0     2     26     2           0     0    284
u_reset_ctrl, to the pins          0      0     0     0      2     0           0     0      2
u_ring_node                      117    342     0     0    127     0           0     0    586
u_top_regs                       179    677     0     0    435     0           0     0  1,291
shared by several units            0     53     0     0     42     0           0     0     95
clock trees                        0      0   890     0      0     0           0     0    890
scan enable tree                   0      0     0     0      0     0         733     0    733
spare cells                        0      0     0     0      0     0           0 1,008  1,008
lsync_top, all                16,563 30,972   938 2,818 16,849 1,012         733 1,008 70,893
========================= ========== ====== ===== ===== ====== ===== =========== ===== ======

On R91 and R92, flip-flops, logic and clock cells, the cells that carry the
function, are 34,103 of a partition's cells (78%) and 48,473 of the top's
(68%). Hold, repair and port buffers are 8,769 (20%) and 20,679 (29%), the
scan enable trees 371 and 733, and the spares 708 and 1,008. Against release
1.3 the top holds 627 fewer hold buffers and 2,421 fewer repair cells. The
output registers' clock is later by two buffer stages, so only 35 hold
buffers stand between them and ``out_*`` (1,137 in release 1.3, whose layout
aimed the outputs' hold 10 ps beyond their budget). Of the top's 1,012 port
buffers, 1,008 stand in the ``g_group[*]`` row, the ``BUFx4`` on each of the
1,008 link inputs in the column of rows west of the partitions.
The error accounting still holds most of the top's cells. Its
register groups are given below as release 1.1 had them, summed from the
same script with ``--split u_error_acct`` on R54; the RTL of the top did
not change in release 1.2.

=================================== ========== ====== ===== ===== ====== ======
error accounting, R54               flip-flops  logic clock  hold repair  total
=================================== ========== ====== ===== ===== ====== ======
history (``history_q``)                  9,216  2,174     0   350    689 12,429
entries written (``written_q``)            144    341     0     1      7    493
running totals (``total_q``)             1,584 10,718     0    31  3,260 15,593
orbit counts (``count_q``)               1,152  3,608     0    15    462  5,237
threshold compare (``over_q``)             144  1,939     0    29    887  2,999
readout (``block_*``, ``select_*``)        169  1,626     0     1  1,234  3,030
input, control and clock gates             348    267    48    13    365  1,041
shared by several groups                     0    468     0     0    834  1,302
total                                   12,757 21,141    48   440  7,738 42,124
=================================== ========== ====== ===== ===== ====== ======

The history's logic fell from 9,348 cells (R33) to 2,174. Its entries 1 to
6 load straight from the inverted output of the entry before, since odd
entries are held inverted, and the 2,174 cells are an inverter on each bit
of entry 0, which loads the count in its true polarity, and a gate on each
bit of entry 7, which holds 0 until an entry written after core reset
reaches it. The split counts the history's two port buffers with its
repair cells.

The port hold buffers that the release 1.0 plan named as recoverable
changed with the scan order, the clock step and the top's layout margin:
1,137 hold buffers lie between the output registers and ``out_*`` on R75
(90 on R64 of release 1.2, 250 in R54, 1,431 in R33), and the ``u_rx`` row
of the partition holds 625, most of them between a ``lnk_data`` pin and its
input register. Both groups are there because each port's hold budget is
0 ps outside the block, counted from the mean clock arrival at the port
registers, with no part of the clock path taken as common. On R75 the top's
layout adds 10 ps to the outputs' hold budget, because flat timing refers
it to the whole block's mean arrival (run record *Release 1.3 sign-off*). A
chip register on the same clock adds its clock-to-output and wire outside
the block on the input side, and its wire on the output side, so a hold
budget that chip integration confirms should let repair leave them out.
This has not been tried, since the 0 ps is set in the specification's port
limits.

The other cells outside the function stay. The repair buffers serve setup,
slew and load limits, and one of them on each output drives the pin and is
the buffer that sign-off asks for at every port. Of the top's repair cells
on R75, 5,351 drive the 3,133 output pins from their registers across the
strip, and the rest mostly lie on the long wires from the partition pins
into the strip and on the running totals' adders. The hold buffers in front
of the output registers (1,630) serve the paths from the partitions into
the output registers, which are clocked a stage late.
