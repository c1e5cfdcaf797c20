Erfurt-LSYNC interface
======================

Erfurt-LSYNC takes 48 links of 8b/10b frames, aligns each to the local
bunch-crossing (BX) time base, buffers 32 BX of every link and releases the
frames of one BX from all 48 links on the same eight cycles. This document
gives what is seen at the ports and in the registers of ``lsync_top``, and
the partition boundary of ``link_group``. It is the reference for the
testbench and the reference model.

Clocks and time
---------------

``core_clk`` has a period of 693 ps, 36 cycles to a BX. ``ring_clk`` has a
period of 10 ns and is asynchronous to ``core_clk``. In the shift mode both
run at 10 ns with ``scan_en`` at 1. In the functional mode ``scan_en`` is 0.

Edges of ``core_clk`` are counted as integers. An input "sampled at edge
``n``" is the value that the block's input register captures at rising edge
``n``. Every input sample has a local time TB(n), made of the cycle in the BX
(0 to 35), the bunch count (0 to 3563), the BX sequence number (5 bits, free
running) and the orbit number. From one edge to the next the cycle
increments. After cycle 35 it returns to 0, the bunch count increments (3563
is followed by 0) and the sequence number increments modulo 32.

When ``orb_reset`` is sampled high at edge ``n``, TB(n+1) has cycle 0 and
the bunch count ``ORBIT_BUNCH``, and the sequence number increments at edge
``n+1`` as at any BX start. An ``orb_reset`` after which TB(n+1) would have
had cycle 0 anyway leaves the cycle phase unchanged. Any other
``orb_reset`` moves the phase (see `Phase changes`_).

After core reset the time base runs from cycle 0, bunch 0 and sequence 0 but
is not aligned. The last edge in core reset has cycle 0, bunch 0 and
sequence 0, so the sample at the exit edge has cycle 1. The first ``orb_reset`` after core reset aligns it. Until
then every link is masked and no bunch-count error is counted.

An orbit boundary is each edge ``n+1`` after an ``orb_reset`` sampled at
edge ``n``, and each edge at which the bunch count wraps from 3563 to 0.

Ports of ``lsync_top``
----------------------

Link ``i`` (0 to 47) lies in partition ``g_group[i / 8].u_group`` as its local link
``i mod 8``.

============================ ===== ====== =========================================================
port                         dir   width  function
============================ ===== ====== =========================================================
``core_clk``                 in    1      core clock, 693 ps
``ring_clk``                 in    1      register-ring clock, 10 ns
``core_rst_n``               in    1      core reset, asynchronous, active low
``ring_rst_n``               in    1      ring reset, asynchronous, active low
``lnk_data``                 in    960    link ``i`` on bits ``20i+19:20i``, bit ``20i`` first on the wire
``lnk_valid``                in    48     link ``i`` word valid
``orb_reset``                in    1      orbit reset from the timing system, one-cycle pulse
``out_data``                 out   3072   link ``i`` on bits ``64i+63:64i``
``out_flag``                 out   48     link ``i`` masked or slot not valid
``out_bunch``                out   12     bunch tag of the released BX
``out_valid``                out   1      one of the eight words of a release window
``ring_in_data``             in    8      ring byte in, on ``ring_clk``
``ring_in_frame``            in    1      ring byte in is part of a packet
``ring_out_data``            out   8      ring byte out
``ring_out_frame``           out   1      ring byte out is part of a packet
``scan_en``                  in    1      scan shift enable
``scan_in``                  in    6      scan chain inputs
``scan_out``                 out   6      scan chain outputs
============================ ===== ====== =========================================================

Port timing is given in the plan. Inputs on ``core_clk`` are sampled at the
rising edge, and outputs change after it.

Link format
-----------

The SerDes delivers 20 raw bits a cycle with ``lnk_valid`` high on 32 of
every 36 cycles. The testbench drives ``lnk_valid`` low on one cycle in
every nine (8 valid, 1 not). While a link is locked, ``lnk_valid`` keeps
this pattern, except for a stop, which loses lock after 72 cycles. A shorter
pause is not allowed. Bit ``20i`` of a word is earlier on the wire
than bit ``20i+1``, and all bits of a word are earlier than those of the
next valid word. Data on cycles with ``lnk_valid`` low is ignored.

The bit stream carries 10-bit symbols at any bit offset. Within a symbol the
first bit on the wire is bit ``a`` of the code group ``abcdeifghj``. A frame
is 64 symbols, one frame per BX:

======== ====================================================================
symbol   content
======== ====================================================================
0        comma K28.5, either disparity
1, 2     bunch count: symbol 1 holds bits 7 to 0, symbol 2 bits 3 to 0 hold bits 11 to 8, its bits 7 to 4 are not checked
3 to 59  payload, data characters
60 to 63 CRC-32 of the decoded bytes of symbols 1 to 59, symbol 60 holding bits 7 to 0
======== ====================================================================

The CRC is the one of IEEE 802.3 and ``zlib.crc32``: reflected polynomial
0xEDB88320, bytes taken least significant bit first, initial value
0xFFFFFFFF and final inversion. The block processes two bytes a valid cycle,
and the first cycle of a frame holds the comma and symbol 1. Its CRC
register therefore starts at 0xF0958F65, which the comma byte (0xBC) turns
into 0xFFFFFFFF.

The decoded frame is eight 64-bit words. Word ``w`` holds the decoded bytes
of symbols ``8w`` to ``8w+7``, symbol ``8w`` in bits 7 to 0. All eight words
are delivered, the comma byte (0xBC) and the CRC included.

Decoding
~~~~~~~~

Every symbol is decoded by the code tables of IEEE 802.3 clause 36. The
running disparity is updated after each sub-block by the usual rule: it
becomes positive after a sub-block with more ones than zeros, or the 6-bit
sub-block 000111, or the 4-bit sub-block 0011 (bits in wire order); it
becomes negative after one with more zeros than ones, or 111000, or 1100;
otherwise it is unchanged. This holds for every sub-block, valid or not.
The running disparity carries from the first symbol of a cycle to the second
and across cycles.

A symbol error is a code group that is not in the tables for either
disparity, a sub-block that the current running disparity does not allow,
or a control character (K) in symbols 1 to 63. Each symbol counts at most
one error, so a cycle adds 0, 1 or 2 code-violation errors.

Alignment and lock
~~~~~~~~~~~~~~~~~~

Each valid word is appended to a window of the last two valid words (40
bits). The aligner looks for K28.5 at the 20 positions at which the symbol
pair formed by the comma and the next symbol ends in the newest word. So a
frame arrives with the valid sample that holds the last bit of symbol 1, at
any bit offset from 0 to 19, and that sample is called the frame's arrival
sample. Its local time is the frame's arrival time.

A valid cycle count modulo 32 gives each comma a frame position. The link
locks on the third of three commas at the same bit offset and the same frame
position, each 32 valid words after the one before. A comma at another
offset or position while not locked starts the count again at one, and a
counted position that holds no comma ends the count, so the next comma
starts it again at one. Where one
window holds commas at several offsets, the one at the counted offset and
position is taken, and otherwise the one earliest on the wire. The frame of
the third comma is the first one stored.

While locked, each expected comma position that holds no comma is a miss,
and a comma resets the miss count. The third miss in a row loses lock, and
so do 72 consecutive core cycles with ``lnk_valid`` low. A comma in the word
that brings the third miss does not count towards a new lock, because the
link is still locked in that word. Errors are counted only while the link is
locked, so the code violations of that word count. While locked, a frame
position without a comma starts no frame: nothing is written or checked for
it and only its code violations count, so its window flags the link.

Lock and its loss reach the slot valid bits, the mask and ``LOCK_STATUS``,
and an error reaches its count, within 12 cycles of the sample or idle cycle
that brings them.

Frame checks
~~~~~~~~~~~~

At the end of each frame the CRC is compared with symbols 60 to 63, and a
mismatch counts one CRC error. The frame's bunch count is compared with the
expected count, which is the bunch count of the frame's arrival time plus
the link's offset, wrapped into 0 to 3563. A mismatch counts one bunch-count
error while the time base is aligned.

A frame fails its checks when its CRC mismatches or its bunch count
mismatches. A failing frame is written to its slot like any other, but it
sets no valid bit (see `Elastic buffer`_), so its release window flags the
link and outputs zeros, as for a slot that no frame filled. Its errors are
counted as above. Latency, throughput and the input latency are the same for
failing and good frames. Of the registers only ``ARRIVAL_PHASE`` reads
stored frames, and a failing frame updates it like a good one (see
`Elastic buffer`_). ``MASK_STATUS`` gives the mask without the slot valid
bit, so a failing frame reaches it only through its error counts and the
thresholds.

The bunch-count mismatch that keeps a frame from setting its valid bit is
taken whether or not the time base is aligned, because a partition does not
see the aligned bit. Until the first ``orb_reset`` after core reset every
link is masked, and an ``orb_reset`` that moves the phase clears every
valid bit. The difference from a rule that takes bunch-count mismatches
only while aligned therefore shows only when that first ``orb_reset``
leaves the cycle phase unchanged, for a frame whose last word is accepted
before it and which is released after it. Such a frame is flagged if its
bunch count mismatched the unaligned time base. A frame whose last word is
accepted after that ``orb_reset`` is judged against the aligned time base
either way.

Elastic buffer
--------------

Each link has a signed offset ``OFFSET`` (-32 to 31) in BX. A frame with
arrival sequence number ``q`` is stored in slot ``(q + OFFSET) mod 32`` of
the link's buffer. Word ``w`` of slot ``s`` is SRAM address ``{s, w}``.

Each slot has a valid bit, and a set bit always belongs to the frame stored
for the next window that reads the slot. While a link is locked, every frame
position takes the slot of its arrival sequence number and the offset, with
or without a frame:

- a frame's first word clears the slot's bit, and its last word sets it if
  the link was locked from the frame's arrival to its last word, no phase
  change happened in that time and the frame passed both frame checks,
- a frame position without a comma clears the slot's bit,
- where a raised ``OFFSET`` puts a position's slot more than one beyond the
  furthest slot taken since lock, the slots in between are cleared within
  32 cycles of the position. Slots that positions took before a lowered
  offset are therefore not cleared when the offset rises again.

Core reset, loss of lock and a phase change clear all of a link's bits, and
the release of a slot clears its bit, whether that window is issued or
dropped. A slot that no window reads, because no windows are issued or a
lower depth skips it, is therefore cleared or written again one round later,
and never released with the frame of an earlier round. The frame checks end
in the cycle in which the write stage accepts the frame's last word, so a
failing frame's last word is accepted without setting the bit, and the slot
stays clear from the frame's first word on. The bits follow the order in
which the write stage accepts the words. Where two consecutive frames share
a slot, after an ``OFFSET`` lowered by one, the later frame's first word
also cancels the set of the earlier frame's last word while that word still
waits for the SRAM port.

The buffer's single SRAM port serves reads in the eight cycles of a release
window and writes at all other cycles. A word accepted by the write stage in
a window waits, at most 9 cycles, for the first free cycle. The input
latency is measured from the sample that holds the last bit of a word's
last symbol to the write stage's acceptance of that word. It is the same on
every link, for every bit offset and every offset value, and at most 16
cycles. The register ``ARRIVAL_PHASE`` gives the local cycle in which the
write stage accepted the last word of the link's latest stored frame. A
stored frame is one whose last word is accepted with the link locked since
its arrival and no phase change in that time, whether or not it passed its
checks, so a failing frame updates ``ARRIVAL_PHASE`` and a frame cut by
loss of lock or dropped by a phase change does not.

A frame stays in the buffer for ``RELEASE_DEPTH + OFFSET`` BX, whose legal
range is 3 to 31. With a sum in that range no read meets a word of a frame
that can still set its valid bit. A frame dropped by a phase change can meet
its window, which flags the link. Outside the range the words that are
released are not defined (see `Requests that meet`_).

Release
-------

``RELEASE_CYCLE`` and ``RELEASE_DEPTH`` are copied to an active pair at
each edge with cycle 0. A window starts at the edge ``m`` whose local cycle
equals the active release cycle. It reads slot ``(q - D) mod 32`` of every
link, where ``q`` is TB(m)'s sequence number and ``D`` the active depth, one
word a cycle from word 0 to word 7. Word ``w`` is on ``out_data`` after edge
``m + 6 + w``, with ``out_valid`` high. ``out_bunch`` holds the bunch count
of TB(m) minus ``D``, wrapped into 0 to 3563, on the same eight cycles. A
release cycle of 36 or more issues no windows.

A window is dropped when it would start less than 28 cycles after the start
of the previous window. A window that has started always runs its eight
reads. A dropped window's cycles have ``out_valid`` low, and the valid bits
of its slot are cleared. A change of release cycle or depth, or a phase
change, therefore drops at most one window.

While ``out_valid`` is low, ``out_data``, ``out_flag`` and ``out_bunch``
are zero.

Masking
~~~~~~~

The mask of link ``i`` is high when any of these holds:

- ``MASK_FORCE`` bit ``i`` is set,
- the error total of any of the three kinds is over its threshold and
  ``MASK_OVERRIDE`` bit ``i`` is clear,
- the link is not locked,
- the time base is not aligned.

The mask is taken at the start of each window and holds for the whole
window. A window that starts up to 10 cycles after an orbit boundary takes
its mask from the totals before the boundary, and one that starts 11 or
more cycles after takes it from the new totals. ``out_flag`` of a link is high when its mask is high or the slot's
valid bit was clear at the window's first read. A flagged link's
``out_data`` is zero.

Phase changes
~~~~~~~~~~~~~

An ``orb_reset`` that moves the cycle phase clears every slot valid bit of
every link, and a frame whose arrival sample came before it sets no valid
bit. Windows keep the 28-cycle rule across it.

Error accounting
----------------

Each link has three counters: code violations, CRC errors and bunch-count
errors. Each counts the errors of the current orbit and saturates at 255. At
each orbit boundary the count enters an 8-orbit history, the oldest entry
leaves it, the total becomes total plus entering minus leaving, and the
count starts again from the errors of that cycle. The total (0 to 2040) is
the sum of the last eight completed orbits. A total over its threshold
(``THRESH_*``, 11 bits) masks the link.

Core reset clears every count, total and threshold flag. The history
registers are not cleared, but no entry written before the reset is ever
subtracted from a total. Until eight orbits have been completed after the
reset, each total is the sum of the orbits completed since the reset, as if
the history had been cleared.

A frame whose last symbol is sampled in the last two BX before an orbit
boundary may count its errors in either orbit. Every other error counts in
the orbit in which its frame's last symbol was sampled, and code violations
in the orbit of their symbol's sample.

Register ring
-------------

The ring is an 8-bit chain on ``ring_clk``: the pins feed the top node (hop
0), which feeds partition ``g_group[0].u_group`` (hop 1) and so on to
``g_group[5].u_group``
(hop 6), whose output drives the ring output pins. Every node delays the
ring by two ring cycles, so a byte sampled on ``ring_in_*`` at ring edge
``t`` is sampled from ``ring_out_*`` at ring edge ``t + 14``. A node drives
``ring_out_data`` to zero while its input frame is low.

Packets
~~~~~~~

A packet is five consecutive bytes with the frame bit high. Packets may
follow each other with no gap. A frame that falls before the fifth byte
ends the packet, and the addressed node ignores it. The data byte passes
unchanged except in a read that the node answers with ``read_ok``. That
decision is made at byte 3, so a read packet cut after byte 3 may carry the
value, which the node still holds.

====== ======================================================================
byte   content
====== ======================================================================
0      hop count: the node that receives 0 is addressed, and every node forwards it decremented by one modulo 256
1      command: 0 none, 1 write, 2 read, others none
2      register address
3      data: the value to write; on a read the addressed node returns the value here
4      status, sent as 0 and set by the addressed node
====== ======================================================================

============ ========== =================================================================
status       name       meaning
============ ========== =================================================================
0x00         none       no node was addressed, or the command was none
0x01         write_ok   the write was accepted and will take effect
0x02         busy       refused, the node's request to its core side is not idle
0x03         in_reset   refused, the node sees its core side in reset
0x04         read_ok    byte 3 holds the value of the address
0x05         pending    a read of the address was started; send the read again
============ ========== =================================================================

Transfers into the core domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every configuration register exists once, in the core domain, and only core
reset clears it. A node accepts a write only when its request is idle (the
previous request and its acknowledge have both returned low) and it does
not see its core side in reset. It then holds address and data, raises its
request and marks the packet ``write_ok``. The core side writes the register
and acknowledges. Held data changes only while the request is idle.

A read of an address whose value the node holds from an earlier fetch
returns ``read_ok`` with the value, once. Otherwise a node whose request is
idle starts a fetch of the address and returns ``pending``, and one whose
request is not idle returns ``busy``. An accepted write discards a held
value. A read returns the value of the core register at the time of the
fetch. A fetch replaces the held value, so a sender finishes each read at a
node with ``read_ok`` before it reads another address there.

Two writes to one node closer together than the handshake's round trip (up
to 8 ring cycles) are in order: the second is refused with ``busy``. The
sender repeats a refused transfer.

Registers of the top node (hop 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============ ===================== ===== ====== =========================================
address      name                  bits  reset  function
============ ===================== ===== ====== =========================================
0x00         ``RELEASE_CYCLE``     6     0      cycle of the window start; 36 to 63 issue none
0x01         ``RELEASE_DEPTH``     5     8      release depth in BX
0x02         ``ORBIT_BUNCH_LO``    8     0      bunch count loaded by ``orb_reset``, bits 7 to 0
0x03         ``ORBIT_BUNCH_HI``    4     0      bits 11 to 8
0x04, 0x05   ``THRESH_CODE``       11    2047   code-violation total threshold, low byte first
0x06, 0x07   ``THRESH_CRC``        11    2047   CRC error total threshold
0x08, 0x09   ``THRESH_BUNCH``      11    2047   bunch-count error total threshold
0x10 to 0x15 ``MASK_FORCE``        48    0      byte ``k`` holds links ``8k`` to ``8k+7``
0x18 to 0x1D ``MASK_OVERRIDE``     48    0      1 ignores the error thresholds of the link
0x20 to 0x25 ``MASK_STATUS``       48    read   the mask of each link, without the slot valid bit
0x26         ``STATUS``            1     read   bit 0: time base aligned
0x28         ``COUNT_LINK``        6     0      link of the counter readout (0 to 47)
0x29         ``COUNT_KIND``        2     0      0 code violations, 1 CRC, 2 bunch count
0x2A         ``COUNT_TOTAL_LO``    8     read   total, bits 7 to 0; its fetch also takes a snapshot for 0x2B and 0x2C
0x2B         ``COUNT_TOTAL_HI``    3     read   total, bits 10 to 8, from the snapshot
0x2C         ``COUNT_ORBIT``       8     read   count of the current orbit, from the snapshot
============ ===================== ===== ====== =========================================

Addresses not listed read as 0, and writes to them or to read-only
registers are accepted and have no effect. ``COUNT_LINK`` 48 to 63 and
``COUNT_KIND`` 3 select a total and a count of 0, and ``COUNT_TOTAL_HI`` and
``COUNT_ORBIT`` read 0 until the first ``COUNT_TOTAL_LO`` fetch after core
reset. Bits above a register's width
read as 0. An ``ORBIT_BUNCH`` above 3563 is not legal: the count then runs
to 4095 and wraps to 0.

Registers of a partition node (hop 1 to 6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============ ===================== ===== ====== =========================================
address      name                  bits  reset  function
============ ===================== ===== ====== =========================================
0x00 to 0x07 ``OFFSET``            6     0      signed offset of local link 0 to 7, in BX
0x08         ``LOCK_STATUS``       8     read   bit ``k``: local link ``k`` locked
0x10 to 0x17 ``ARRIVAL_PHASE``     6     63     cycle of the last word's acceptance of the latest stored frame
============ ===================== ===== ====== =========================================

Resets
------

Both resets are asynchronous inputs, synchronized inside the block. Either
may be asserted at any time, alone or with the other.

Core reset
~~~~~~~~~~

``core_rst_n`` must be low for at least 160 core cycles. The block first
makes every ring node refuse transfers with ``in_reset``, and then resets
the core domain of the top and of every partition on the same cycle: the
core domain takes its reset values at the 98th core edge after the one that
first samples ``core_rst_n`` low, and a window in flight keeps its outputs
through the 97th. The core domain stays in reset while ``core_rst_n`` is low
and leaves it everywhere on the same cycle, the fourth core edge after the
one that first samples ``core_rst_n`` high (two synchronizer stages and two
distribution registers). The ring nodes accept
transfers again some ring cycles later, once they see the core side out of
reset.

Core reset returns every configuration register to its reset value, clears
lock, slot valid bits, error counts and totals and the alignment of the time
base, and ends any window. The error histories keep their contents, but no
entry written before the reset counts in a total (see `Error accounting`_).
While the core domain is in reset, ``out_valid`` is 0. The ring side keeps
forwarding packets.

A write accepted before the nodes refuse is written before the core domain
enters reset, and the reset then clears it. No transfer is accepted while
the core side is in reset, and none taken before it is served after it.

Ring reset
~~~~~~~~~~

``ring_rst_n`` must be low for at least 8 ring cycles. It clears only the
ring side's packet and handshake state: a packet in flight is lost, a held
read value is discarded, and a request in flight may or may not be written.
A node that had a request in flight answers ``busy`` until its core side's
acknowledge has returned low. Configuration, traffic and outputs are
unchanged. The ring side leaves reset at the fourth ring edge after the one
that first samples ``ring_rst_n`` high (two synchronizer stages and two
distribution registers), and bytes sampled on ``ring_in_*`` before that edge
are lost. A packet whose first byte is sampled at that edge or later is
handled normally. The sender holds ``ring_in_frame`` low from the assertion
of ``ring_rst_n`` to the exit edge, because a node takes the first byte with
the frame bit high after the exit as byte 0 of a packet.

Requests that meet
------------------

A ring write acts at one core edge, its write edge, at which the core side
writes the register. Where the hardware samples a register at the write
edge, it takes the value held before the write. The write edge follows the
packet by the node's handshake and the two clocks' phase, so a sender
cannot choose it, and to the sender the order against the hardware is free
within that latency. The table gives the outcome wherever two requests can
meet on one register, slot or node. Two transfers to one node, a ring reset
during a transfer and an ``orb_reset`` during a window are given in their
own sections.

==================================== ====================================================== ==========================================
meeting                              outcome                                                bench run and check
==================================== ====================================================== ==========================================
ring write and hardware update       No register is written by both. A write to a read-only ``ring``: ``STATUS`` written with 0xFF
                                     register (``MASK_STATUS``, ``STATUS``,                 reads 0
                                     ``COUNT_TOTAL_*``, ``COUNT_ORBIT``, ``LOCK_STATUS``,
                                     ``ARRIVAL_PHASE``) has no effect, so the hardware's
                                     value stands.
``RELEASE_*`` written at cycle 0     A write of ``RELEASE_CYCLE`` or ``RELEASE_DEPTH`` on   ``release``: writes aimed at the copy
                                     an edge with cycle 0 is not copied there, so the BX    edge; the window of that BX at the old
                                     that starts on it uses the old pair. The new value is  cycle and none at the new, and
                                     copied at the next edge with cycle 0.                  ``out_bunch`` from the old depth
``ORBIT_BUNCH`` written at its load  A write on the edge ``n+1`` that loads the bunch count ``release``: a write aimed at the load;
                                     after an ``orb_reset`` sampled at ``n`` leaves the     ``out_bunch`` from the old count
                                     edge with the count before the write.
``MASK_*`` written at a window start A ``MASK_FORCE`` or ``MASK_OVERRIDE`` write on a       ``release``: a ``MASK_FORCE`` write aimed
                                     window's start edge or on the edge before it does not  at the start edge; that window keeps the
                                     act on that window, one two edges before does. A       old flags and the next takes the new. The
                                     ``THRESH_*`` write reaches the mask one edge later     edge before and the thresholds are not
                                     than these.                                            aimed at.
``COUNT_*`` select and a readout     A ``COUNT_LINK`` or ``COUNT_KIND`` write never meets a ``errors``: a select write and a readout
                                     readout: the node serves one request at a time, and    of eight links in turn, each total checked
                                     the readout follows a select write within three core
                                     cycles.
readout across an orbit boundary     The fetch of ``COUNT_TOTAL_LO`` samples the total and  ``errors``: six fetches of link 9 swept
                                     the orbit count on one edge and holds both for         over a boundary; each triple is from one
                                     ``COUNT_TOTAL_HI`` and ``COUNT_ORBIT``. It returns the side, and both sides are seen
                                     total without the orbit just ended and that orbit's
                                     count, or the total with it and the count of the new
                                     orbit, never a mix.
``OFFSET`` write, frame in flight    A frame takes ``OFFSET`` for its expected bunch count  ``lock``: an offset change on one link of
                                     at the sixth core edge after its arrival sample and    each lane while locked; each frame's slot
                                     for its slot at the seventh. A write before the sixth  and release are followed on both sides of
                                     edge applies to both, one on the sixth edge gives the  the write. The split case is not checked.
                                     frame the new slot and the old expected bunch count,
                                     and one on the seventh edge or later applies to
                                     neither.
miss after a lowered offset          A frame position without a comma whose slot the frame  not checked
                                     before it took (an offset lowered by one between them)
                                     clears the slot before or after that frame's last word
                                     sets it, so the window flags the link or releases that
                                     frame. The order is free.
phase change, frame in flight        A frame whose arrival sample comes before the first    ``release``: phase changes at cycles 24,
                                     sample of the new phase sets no valid bit, although    29 and 3 with arrivals spread over 18
                                     its words are still written to its slot, and its bunch cycles of the BX; flags and words checked,
                                     count is checked against its arrival time. A frame     error counts not
                                     whose arrival sample is the first of the new phase is
                                     kept.
window and write of one slot         In the legal range a read meets only the words of a    ``release``: depths 0 and 1 at cycle 30
                                     frame dropped by a phase change, whose window flags    with offsets of 0; windows before a
                                     the link. At a sum outside it, the flag follows the    frame's first word release the frame of 32
                                     slot's valid bit at the window's first read, so a      BX before, 32 windows just after a first
                                     frame whose first word was accepted before that read   word (one a slot) flag it, and a slot
                                     is flagged, and otherwise the window releases what the released just after its last word and read
                                     slot held. A frame that passed its checks and whose    again is flagged. Reads that meet a
                                     last word is written after the window has released its waiting word are not made.
                                     slot sets the valid bit again. A read that meets a
                                     word of its slot still waiting in the write stage
                                     gives undefined words, and the design's simulation
                                     model reports it as an assertion failure when the
                                     frame can still set its valid bit.
transfer at a core reset's start     The node decides a transfer at its data byte. One      ``ring``: writes 0 to 3 ring cycles after
                                     decided before the node sees the core side busy, a few ``core_rst_n`` falls (``write_ok`` or
                                     cycles after ``core_rst_n`` falls, is accepted, and    ``in_reset``, then the reset value), and a
                                     its write lands before the core domain enters reset,   value fetched before a core reset, which
                                     which then clears it. A value still held from a fetch  the first read after it does not return;
                                     is discarded when the node sees the core side busy.    ``cut_core``: writes cut at ring cycles 0
                                     Later transfers get ``in_reset``.                      to 13
transfer at a core reset's end       A transfer decided before the node sees the core side  ``ring``: a write in the first ring cycle
                                     out of reset gets ``in_reset``, one decided after it   after the reset ends, repeated until
                                     acts on the registers out of reset, and a read starts  accepted and then read back;
                                     a fetch of its own.                                    ``reset_min``: an access in the first ring
                                                                                            cycle after each reset
==================================== ====================================================== ==========================================

Scan
----

Scan chain 0 to 2 pass through the core-domain chains of every partition,
chain 3 through their ring-domain chains and the top's ring-domain
registers, and chains 4 and 5 through the top's core-domain registers. No
chain mixes clocks. In the RTL the scan outputs are tied low, and the chains
are stitched after placement.

Partition boundary
------------------

``link_group`` holds eight links and their SRAMs. All its ports are
registered next to their pins.

=================== ===== ===== ====== ==============================================
port                dir   width edge   function
=================== ===== ===== ====== ==============================================
``core_clk``        in    1     east   core clock
``ring_clk``        in    1     east   ring clock
``core_reset``      in    1     east   synchronous core reset, active high
``core_busy``       in    1     east   core reset pending or active, for the ring node
``ring_reset``      in    1     east   synchronous ring reset, active high
``lnk_data``        in    160   west   local link ``k`` on bits ``20k+19:20k``
``lnk_valid``       in    8     west   local link word valid
``bx_cycle``        in    6     east   local cycle, delayed by the broadcast
``bx_bunch``        in    12    east   local bunch count, delayed alike
``bx_seq``          in    5     east   local sequence number, delayed alike
``bx_clear``        in    1     east   phase change
``rel_read``        in    1     east   release read
``rel_clear``       in    1     east   clear the valid bits of slot ``rel_addr[7:3]``
``rel_addr``        in    8     east   release address ``{slot, word}``
``msk_link``        in    8     east   mask of each local link for the current window
``rd_data``         out   512   east   masked read data, local link ``k`` on bits ``64k+63:64k``
``rd_flag``         out   8     east   flag of each local link
``err_code``        out   16    east   code violations of local link ``k`` this cycle, bits ``2k+1:2k``
``err_crc``         out   8     east   CRC error of a frame
``err_bunch``       out   8     east   bunch-count error of a frame
``sts_lock``        out   8     east   lock of each local link
``ring_in_data``    in    8     north  ring byte in
``ring_in_frame``   in    1     north  ring frame in
``ring_out_data``   out   8     south  ring byte out
``ring_out_frame``  out   1     south  ring frame out
``scan_en``         in    1     north  scan enable
``scan_in``         in    4     north  chains 0 to 2 core domain, chain 3 ring domain
``scan_out``        out   4     south  as ``scan_in``
=================== ===== ===== ====== ==============================================

The top drives ``bx_*``, ``rel_*``, ``msk_link``, the resets and
``core_busy`` of all six partitions through the same number of registers,
so every partition sees them on the same cycle. The partition's input
register captures TB(n - 2) on ``bx_*`` at edge ``n``, and ``bx_clear`` is
high with the first value of a new phase. For a window that starts at edge
``m``, the partition captures the read of word ``w`` on ``rel_*`` at edge
``m + 1 + w``, with ``msk_link`` held for the window, and its output
register holds word ``w`` on ``rd_data`` and ``rd_flag`` after edge
``m + 5 + w``. ``rd_data`` and ``rd_flag`` are zero at other cycles. A
dropped window sends ``rel_clear`` alone at edge ``m + 1``, or after the
last read of a window still in progress. The partition's
internal delays are its own, and it compensates them so that the behaviour
at the top's ports holds.
