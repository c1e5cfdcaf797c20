Erfurt-LSYNC design review
==========================

The plan was reviewed before design work by engineers who had no part in it
and who had only the requirements and the plan. They worked concrete cases
through it (area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards), recomputed its budgets and reported only faults that they could
show with a failing case. Findings 1 to 15 come from the first review and
were fixed in the plan. Findings 16 to 19 come from a second review of the
plan. Each of them held for the plan and was fixed in the specification
(*Erfurt-LSYNC plan* and *Erfurt-LSYNC interface*). Every finding was fixed
before design work.

The last column names the testbench run, or the flow run and its run record,
that covers the case. Every testbench run named here passes on the RTL, and
the run records in ``runs/`` give the layout figures.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A link one BX late had bunch-count offset 3563, which passes the check
       modulo 3564, but its slot moved by 3563 mod 32 = 11 instead of -1
       (3564 mod 32 is 12). Its frames were released 12 BX off their tag with
       no error and no flag, and were overwritten early at depths of 21 and
       more.
     - serious
     - A signed 6-bit offset in BX. The slot is the low five bits of the BX
       sequence plus the offset, and the expected count is the local count
       plus the offset wrapped into 0 to 3563. The legal range of depth plus
       offset (3 to 31) is specified.
     - testbench run ``wrap`` (one link 1 BX early and one 1 BX late across
       an orbit wrap, links at both ends of the legal range)
   * - 2
     - The platform's SRAM model ORs a write into the stored word and drives X
       on a cycle without a read, so the second frame in a slot read back as
       the OR of both frames and the first read after reset was unknown.
     - serious
     - The project's own overwrite model of the macro in every simulation.
       The masked read register loads only in the cycle after a read.
     - testbench run ``wrap`` (all ones then all zeros written to one address
       and read back), and every run's check of zero ``out_data`` on idle
       cycles
   * - 3
     - With depth plus offset 6 and lock in BX 10, the release for BX 11 read
       the slot of BX 5, never written since reset, and released it unmasked.
       After a loss of lock and relock, frames from before the loss were
       released as good.
     - serious
     - One valid bit per slot, cleared by core reset and loss of lock, cleared
       by a frame's first word and set by its last word if the link stayed
       locked. It joins the mask for that release.
     - testbench run ``lock`` (every release checked from the first window
       after reset and lock, and again after a loss of lock and relock)
   * - 4
     - An ``orb_reset`` loading cycle 0 when the count stood at 8 with release
       cycle 0, or a change of release cycle from 10 to 18 during a window,
       gave 16 reads in a row. Up to 5 words then waited against 3 entries,
       the wait reached 16 cycles against the 9 that the minimum depth
       assumes, and words were lost on every link.
     - serious
     - Window starts at least 28 cycles apart. Changes of release cycle,
       depth and phase take effect at a BX boundary and drop at most one
       window, with ``out_valid`` low.
     - testbench run ``release`` (early ``orb_reset`` and a release-cycle change
       during a window, no word lost, at most one window dropped)
   * - 5
     - With the configuration held in the ring nodes and copied to the core,
       a core reset alone returned the core copies to their reset values
       while ring readback still showed the programmed values, and nothing
       sent them again.
     - serious
     - Every configuration register exists once, in the core domain, cleared
       only by core reset and read back from there. Ring reset clears only
       the ring side's packet and handshake state.
     - testbench run ``reset_mid`` (core reset alone in mid-traffic followed by
       readback and traffic, ring reset alone with traffic unchanged)
   * - 6
     - During a core reset, or with two writes to one node closer than the
       handshake's round trip, a node had either to drop a packet silently or
       to change held data under a request, which can tear an address from
       its data.
     - serious
     - A status byte in every packet. The addressed node accepts a write only
       when its request is idle and its core side is out of reset, and marks
       it refused otherwise. Held data changes only while the request is
       idle.
     - testbench run ``ring`` (a write during a core reset, a write in the
       first ring cycle after core reset ends, two back-to-back writes to one
       node)
   * - 7
     - An 8 um SRAM pair channel has 336 um2, and 168 um2 of rows after the
       2 um macro halos. It was to hold 586 scan flip-flops (214 um2), the
       write queue select, the mask AND, hold buffers for 148 SRAM input pins
       and clock buffers, about 278 um2 of cells.
     - serious
     - The write stage moved into the link band under its SRAM, and the
       channel was widened to 12 um (336 um2 of rows for about 78 um2 of
       cells).
     - run R15, record *Both levels placed at full size* (pair channels at
       67% to 70% of their rows), and the floorplan check
   * - 8
     - The SRAMs block M1 to M4 and M5 is vertical, so only M6 runs east over
       the SRAM row, about 420 usable tracks in 42 um. All 520 read-data and
       flag wires crossed the easternmost SRAM, 124% of them.
     - serious
     - About half of the read data runs over the SRAM row on M6, and the rest
       down the pair channels on M5 and east through the link band on M4 and
       M6, with a per-layer track budget in *Erfurt-LSYNC plan* (section
       "Track budget").
     - runs R15 and R23, records *Both levels placed at full size* and
       *Both levels routed to GDS* (206 nets over the SRAM row on M6 of its 656
       tracks; the routed partition's global route ends 3 gcell edges one
       track over the adjusted capacity, with free tracks left, and the
       router finishes with no violation), and the floorplan check
   * - 9
     - With the clock root at the north pin, the southmost partition's
       flip-flops sat about 345 ps down the tree at SS. The difference
       between the 1.10 late and 0.95 early derates on that path cost about
       50 ps on paths that do not share it, and 3,133 output registers spread
       over 508 um had to stay close to their mean.
     - serious
     - ``core_clk`` and ``ring_clk`` pins at mid-height of the east edge, and
       the output registers as one balanced group. The latency targets are
       those of finding 19.
     - runs R23 and R24, records *Top: the clock tree against the
       partitions' views* and *Both levels routed to GDS* (port registers within
       5.6 ps of the clock's mean), and the flat timing check
   * - 10
     - The first valid cycle holds the comma and symbol 1, so a 16-bit CRC
       engine preset to 0xFFFFFFFF sums the comma byte, fails every good
       frame and masks every link within an orbit.
     - minor
     - The preset 0xF0958F65, which the comma byte (0xBC) turns into the
       standard start, checked against zlib and stated in
       *Erfurt-LSYNC interface* (section "Link format").
     - the reference model's CRC test against a standard library over known
       frames, and testbench run ``workload`` counting no CRC errors
   * - 11
     - With the window {newest, previous}, shift position 0 selects the
       previous word whole, so a link locked there reached the write stage
       one or two cycles later than the others.
     - minor
     - Shift positions 1 to 20.
     - testbench run ``workload``, with links locked at bit offsets 0, 1 and 19
       in its latency measurement
   * - 12
     - Measured to the SRAM array write, the input latency of two links can
       differ by 8 or 9 cycles.
     - minor
     - The buffer write point is the write stage's acceptance, stated in
       *Erfurt-LSYNC interface* (section "Elastic buffer"), and the release
       depth covers the 0 to 9 cycles to the array.
     - testbench run ``workload`` (equal input latency on every link)
   * - 13
     - After a core reset the local count is unaligned until the first
       ``orb_reset``, so every frame failed the bunch check and the counts
       saturated, masking the links for about 9 orbits.
     - minor
     - An aligned bit set by the first ``orb_reset``. No bunch-count error is
       counted and every link is masked until then.
     - testbench run ``reset_mid`` (traffic before the first ``orb_reset``,
       no bunch-count error counted)
   * - 14
     - Partition pins were all on M6. M6 is horizontal, so north and south
       pins cannot use it, and the east edge carries about 605 pins on 76 um.
     - minor
     - North and south pins on M5, east and west pins on M4 and M6.
     - the floorplan check of pin sides and layers, and run R15, record
       *Both levels placed at full size*
   * - 15
     - The east strip was sized at 0.12 um2 an instance, but the top is mostly
       flip-flops (about 15,500, 5,650 um2, about 7,050 um2 of cells in all).
     - minor
     - A strip about 28 um wide at 50%, a die of about 258 x 508 um, and the
       middle units spread over the two middle bands.
     - run R16, record *Both levels placed at full size* (strip at 68% to
       69% beside each partition, channels empty), and the floorplan check
   * - 16
     - A frame that never arrived left the slot's valid bit set from the frame
       32 BX earlier, which was then released as good. The same happened when
       ``lnk_valid`` stopped for good, because a frame position counted in
       valid cycles never reaches a miss and the link stayed locked, and when
       an offset changed from 0 to +1, which skips a slot.
     - serious
     - The release of a slot clears its valid bits, for windows that run and
       for dropped windows alike. 72 core cycles without ``lnk_valid`` lose
       lock.
     - testbench run ``lock`` (a missing frame, a stop of ``lnk_valid``, an
       offset change)
   * - 17
     - After an ``orb_reset`` that moved the phase, frames buffered under the
       old phase were released together under one bunch tag and unflagged,
       for about as many windows as the depth.
     - serious
     - A phase change clears every slot valid bit in every partition, and a
       frame that arrived before it sets none.
     - testbench run ``release`` (a phase-moving ``orb_reset`` with frames
       buffered)
   * - 18
     - The ring nodes saw a core reset only through a ring-clock
       synchronizer, so they accepted writes during its first part.
     - serious
     - ``core_busy`` goes to every node as soon as ``core_rst_n`` is sampled
       low, and the core domain enters reset 96 core cycles later, after
       every node refuses. The minimum core reset length of 160 core cycles
       includes that delay.
     - testbench run ``ring`` (a write sent in the first ring cycles after
       ``core_rst_n`` falls), and testbench runs ``reset_min``, ``cut_core``
       and ``cut_ring`` (resets of the least length)
   * - 19
     - Latency targets of 200 ps at the output registers and 300 ps at the
       partition flip-flops, with the 10% late and 5% early derates, gave
       arrivals of 330 ps and 190 ps. That used up the 120 ps skew limit
       before any real spread.
     - serious
     - One latency target of about 300 ps for both, and the 120 ps divided
       among partition spread, top spread and the derate difference before
       the partition is hardened (*Erfurt-LSYNC plan*, section "Clock skew
       budget").
     - runs R23 and R24 and the flat timing check. Open: the tree reaches
       the flip-flops of both levels at about 395 ps at SS rather than
       300 ps, because the partition's own tree takes about 230 ps from its
       pin, and flat hold at FF misses by 8.8 ps on the top's outputs
       (``signoff/pending``)
