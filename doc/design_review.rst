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
     - Every frame position of a locked link takes its slot: a position
       without a comma clears the slot's valid bit, and a raised offset
       clears the slots between the furthest slot taken and the new one. The
       release of a slot clears its bit, for windows that run and for
       dropped windows alike. 72 core cycles without ``lnk_valid`` lose lock.
     - testbench runs ``lock`` (a missing frame, a stop of ``lnk_valid``, an
       offset change) and ``release`` (windows stopped, a lower depth and
       missed commas, finding 38)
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
       low, and the core domain takes its reset values at the 98th core edge
       after the first low sample, after every node refuses. The minimum core reset length of 160 core cycles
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

History without synchronous clear
---------------------------------

Commits 91a29b3 and bab84c0 take the synchronous clear off the error
histories in ``error_lane``. A 3-bit count of the entries written since core
reset (``written_q``) gates the last entry, and the odd entries are held
inverted. The change was reviewed against the lane at 07ad199, whose
history core reset clears. The claim is that ``count_q``, ``total_q`` and
``over_q`` of every lane, and so the ports and the ring's counter readout,
are exactly the old lane's from core reset on. No case was found in which
they differ or become unknown. Findings 20 and 21 concern the records and
the proof's controls, and both are open.

The cases below were worked through with the RTL of bab84c0. Runs named
here were made for this review, and their harnesses and logs stay in the
build folder and are not committed. The four-state runs put one lane beside
``error_lane_cleared`` on the same inputs for 200,000 cycles, with every
input unknown before the first reset, and compare from the second edge after
it. A run counts an output cycle as unknown when any bit of ``count_q``,
``total_q``, ``over_q``, ``written_q`` or the leaving entry is unknown, and
as different when the outputs of the two lanes differ. The gate runs used a
netlist of the lane alone mapped to the kit's RVT cells by open synthesis
(Yosys), with the flip-flop that has only an inverted output
(``DFFHQNx1``). They ran on the kit's Verilog models with a clock-to-output
delay of 50 ps added, to keep the gated history clock from racing the data
in a zero-delay run.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 20
     - After bab84c0, *Erfurt-LSYNC plan* (section "Placed size", text
       below the table "error accounting, R33") still says that synthesis
       puts an inverter where each history bit's NOR2 was, so that these
       cells stay. The run record *History without synchronous clear* says
       that the inverted history (H4) was not committed, shows three proof
       cases where the script now has four, and gives 50,649 cells as the
       result. Synthesis of bab84c0 gives 43,181 cells. Entries 1 to 6 of
       every history take their input straight from the inverted output of
       the entry before (6,912 bits), entry 0 from an inverter (1,152) and
       entry 7 from an OR2 (1,152), in all 48 lanes. The routed figures of
       bab84c0 (75,683 to 68,884 cells, 4,781 to 3,269 hold buffers) are in
       no run record, and no output of that layout run was found in the
       build folder.
     - minor
     - Correct the plan's text and add the runs of bab84c0 (synthesis,
       proof, equivalence, function checks and layout) to the run record.
       Done: the run records *History without synchronous clear* and *Area
       recovery: repair buffers, scan enable trees and the error history*
       give the layouts R51 and R52 and the proof with its controls, and the
       plan's *Placed size* is redone on the layouts of release 1.1.
     - synthesis of the top at bab84c0 (``build/review_hist/synth``),
       43,181 cells, 3 ps to spare, with the drivers of every history
       input counted from its netlist
   * - 21
     - No control of ``tb/formal/prove_history.py`` removes the term
       ``!lane_reset_q`` from the gate on the last entry. Without it, a
       reset edge at which ``written_q`` still stands at seven moves entry 6,
       written before the reset, into entry 7, and the first orbit after
       the reset subtracts it. Only a lane reset of one cycle shows this,
       because the second reset edge finds ``written_q`` at 0 and clears
       entry 7. The locked testbench, whose resets are far longer, cannot
       see it. The miter does.
     - minor
     - Add this case to the proof script as a control that must end in a
       counterexample. Done: the control ``history_in_reset`` ends in a
       counterexample.
     - miter at the outputs alone on a copy of the lane without the term:
       counterexample at step 5 in 1 s. Four-state run of that copy with
       resets of 1 to 12 cycles: 13,332 different and 198,263 unknown
       cycles, and none with resets of 2 to 12 cycles. Its gate run fails
       too
   * - --
     - Outputs from core reset on, with every input free after a reset at
       the first edge, later resets of any length, ``scan_en`` free and
       every register free at the start.
     - no fault found
     - --
     - the proof script run again (``build/review_hist/formal``): equal
       case proved in 140 s, and the controls ``history_unwritten``,
       ``history_early`` and ``history_polarity`` refuted
   * - --
     - Resets of 1, 1 to 3, 1 to 12 and 10 to 300 cycles at random points of
       the orbit, back-to-back resets of 1 and 2 cycles (about 52,000 in a
       run), an orbit start on the first reset cycle and on the first cycle
       after it (95 to 336 of each a run, 19,600 in the back-to-back run),
       and orbits of 2 to 400 cycles, so that totals are read 7, 8 and 9
       orbits after a reset (where counted, 136 to 448 resets a run were
       followed by nine orbits or more). Counts stay at 255 for up to 603
       orbits a run, totals reach 2,040, and ``scan_en`` is high on up to
       2% of the cycles.
     - no fault found
     - --
     - 31 four-state runs of the RTL with 0 unknown and 0 different
       cycles. Four broken copies of the lane (the last entry ungated, its
       gate one entry early, the leaving entry's polarity flipped, the reset
       term removed) each give both unknown and different cycles
   * - --
     - Unknown values at the gates. Entry 6 and ``written_q`` are unknown
       at the first reset edge, and the cells of the gate on the last entry
       must block them with a controlling value.
     - no fault found
     - --
     - five gate runs as above with 0 unknown and 0 different cycles, and
       the ungated and reset-term copies seen to fail. In the netlist of the
       top at bab84c0, a three-valued evaluation of the input of every one of
       the 1,152 last-entry bits gives a known value in reset with entry 6
       and ``written_q`` unknown, and after reset with ``written_q`` at 0.
       With ``written_q`` unknown and no reset, every bit is unknown
   * - --
     - Polarity for other history lengths. Entry ``i`` is held inverted
       when ``i`` is odd, and the entry before the last, the last entry's
       input and the leaving entry each take the branch for the parity of
       ``HISTORY_ORBITS``. ``written_q`` has ``$clog2(HISTORY_ORBITS)``
       bits, which hold ``HISTORY_ORBITS - 1`` for every length of 2 or
       more. A length of 1 elaborates in neither the old lane nor the new
       one.
     - no fault found
     - --
     - by hand. Four-state runs with the package's ``HISTORY_ORBITS`` set to
       2, 3, 4, 5, 6, 7, 9, 12 and 16 in a copy, 0 unknown and 0 different.
       The miter proved for a length of 7 in 103 s. The control
       ``history_polarity`` edits the even branch only and would not
       apply to an odd length
   * - --
     - ``written_q`` is cleared by ``lane_reset_q`` on the history clock,
       whose gate opens on every reset cycle, stops at seven and counts
       every history clock edge out of reset, those that ``scan_en`` opens
       included, exactly as the old history shifted on them.
     - no fault found
     - --
     - by hand, and the proof and runs above
   * - --
     - Timing, the clock gate and the ring's counter readout. The clock
       gate's enable is unchanged. The latest path runs from ``count_q`` to
       ``total_q`` with 2.7 ps of slack, 3 ps to spare as before the
       change. The leaving entry reaches the total's adder straight from
       the inverted output of entry 7, which is held inverted. The gate on
       the last entry (in lane 0 an AO32, an AND4 and an inverter, and 24
       OR2) lies on the path from entry 6. The readout in ``error_acct``
       takes only ``count_q`` and ``total_q`` and did not change.
     - no fault found
     - --
     - synthesis of the top at bab84c0 as in finding 20, and the
       equivalence of its netlist with the RTL (exit 0, 4,660 of 4,660
       points, 16,611 registers on each side, 9.0 s)
   * - --
     - Scan. The history registers lost their reset and the 144 registers
       of ``written_q`` were added. The chains group registers by clock and
       find synchronizer pairs by their source on the other clock, so
       neither group is taken for a synchronizer and no chain end moves.
     - no fault found
     - --
     - by reading the stitch and reorder scripts of the flow. No layout,
       scan shift check or sign-off check of the layout was run
   * - --
     - The locked testbench on the top at bab84c0.
     - no fault found
     - --
     - the function check of sign-off with lock, design and bench only
       (``build/review_hist/function-top``), all three passing, bench 16 of
       16 items. Coverage and mutants were not run

Failing frames set no valid bit
-------------------------------

A frame that fails its CRC or bunch-count check is written to its slot but
sets no slot valid bit (*Erfurt-LSYNC interface*, sections "Frame checks"
and "Elastic buffer"). The rule came with release 1.2, and its
specification and RTL at 9295d87 had an independent review, which worked
the cases below through the RTL with the testbench's simulator on runs of
its own. Findings 22 and 23 led to changes of the specification at
7cb373d, and findings 24 to 26 to its wording. The partition has no pin for
the time base's aligned bit, so the rule takes the bunch-count check
whether or not the time base is aligned. This departs from a rule that
takes bunch-count mismatches only while aligned, in the one case that the
specification names.

The runs of this section were made on the sources of release 1.2, in which
the rule's RTL and bench were patches applied to a copy. Since e200753 the
RTL and the bench hold the rule themselves, and no run of the bench on
them has been recorded yet.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 22
     - The rule had no bench. With the release 1.1 reference model, the
       runs ``wrap`` (edge 9831, links 4 and 17), ``lock`` (edge 2750,
       link 28), ``errors`` (edge 2822, link 3) and ``reset_mid`` (edge
       11452) fail on the RTL with the rule at the first failing frame's
       window, which the RTL flags and the model releases.
     - serious
     - The testbench's model takes the rule, and a failing-frame sequence
       checks each case of the specification by frame. Done at 6d92481 as
       a patch of the bench, which the bench holds since e200753.
     - every bench run at both levels (``designs/link_group.json`` and
       ``designs/lsync_top.json``); the failing-frame sequence, which
       ``errors`` runs after its own sequence (``+test=failing`` runs it
       alone)
   * - 23
     - With the rule's first form, ``ARRIVAL_PHASE`` stayed at 63
       after core reset until the first ``orb_reset``, because every frame
       mismatched the unaligned time base and failing frames did not update
       it. A core reset with link bunch counts 1000 above the local count
       read 21, 32, 6, 26, 1, 12, 31 and 6 on links 0 to 7 in release 1.1
       and 63 on all eight with the rule.
     - serious
     - ``frame_stored`` takes the frame's completion before the checks, so
       a failing frame updates ``ARRIVAL_PHASE`` like a good one and only
       the slot valid bit sees the checks. Done at 7cb373d.
     - ``ARRIVAL_PHASE`` across failing frames in the failing-frame
       sequence
   * - 24
     - The specification placed the difference from an aligned-only rule
       at a frame's arrival. A frame that arrives before the first
       ``orb_reset`` after core reset and ends after it is judged against
       the aligned time base under both rules, since both take the check
       at the frame's end.
     - minor
     - The specification names the frame's last word and the first
       ``orb_reset`` after core reset. Done at 7cb373d.
     - the unaligned bunch-count case of the failing-frame sequence, with
       an aligning ``orb_reset`` that keeps the phase
   * - 25
     - "``MASK_STATUS`` does not show a failing frame" is wrong with
       ``THRESH_CRC`` at 0, where one failing frame's error masks the link
       at the next orbit boundary.
     - minor
     - Reworded: a failing frame reaches ``MASK_STATUS`` only through its
       counted errors and the thresholds. Done at 7cb373d.
     - ``errors``, thresholds of 0 at the end of its history sweep
   * - 26
     - The row "window and write of one slot" of the requests that meet
       still let every late last word set the valid bit again.
     - minor
     - The row names frames that passed their checks. Done at 7cb373d.
     - by reading; no run writes a failing frame's last word after its
       slot's window
   * - 27
     - The assertion ``failed_with_last_word``, the only check that the
       checks' result meets the frame's last word, had never been seen to
       fail.
     - note
     - In a copy with ``frame_failed`` registered one cycle late, the
       ``errors`` run stops at 1,781 ns on the assertion in
       ``g_group[0].u_group.g_lane[3]``. This is the assertion's control.
     - ``errors`` on that copy, run for the review and not committed
   * - --
     - The checks' result against the last word's acceptance, the valid
       bit's set from the SRAM pin registers at a depth plus offset of
       3 BX, a failing frame before and after a good one in one slot, a
       failing frame's last word waiting in the write stage during a window
       (16 to 969 such words a run), loss of lock and phase changes during
       a failing frame (by reading), core reset, error counts and the
       outputs, and a first ``orb_reset`` that moves the phase.
     - no fault found
     - --
     - the runs above on the RTL and model with the rule

Release 1.3 before chip integration
-----------------------------------

Release 1.3 was read as a block owner reads it before chip integration.
Five cases stood in the way, and release 1.4 answers each with the run or
check named below (run record *Timing models, margins and spare reach*).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 28
     - The Liberty models were written without the level's derates, and
       the level above derates delay arcs only, so every setup and hold
       check at an input was optimistic: by up to 31.7 ps at SS and
       18.2 ps at FF at the partition pins. The top's models carried the
       same fault to the chip.
     - serious
     - Checks come from a model written with the corner's derates, delay
       arcs from one without (``scripts/merge_timing_model.py``). The
       top's 25 ps of setup uncertainty on the partition clock pins is
       removed.
     - ``check-model-timing``, which fails on release 1.3's views and
       passes on R91 and R92 within 1.3 ps
   * - 29
     - The partition's setup slack was +0.9 ps at SS, because every
       register kept its cell after the spare-reach step.
     - serious
     - Registers that reach their group at any drive stay free, the
       repairs after the tree aim at 16 ps, and a flavour recovery after
       the routed repair takes back the leakage.
     - R86, sign-off timing on it (+17.8 ps at SS, +5.9 ps at FF)
   * - 30
     - Flat output hold at FF was +1.7 ps, with 1,137 hold buffers on the
       output paths, and the reference that the budgets mean was not
       stated.
     - serious
     - The plan states the reference (*Output hold and its reference*).
       The output registers' clock is later by a ``BUFx12f`` ahead of each
       late buffer, and the 10 ps hold aim is gone.
     - ``check-flat-timing`` on R91 and R92, the hold-buffer count of
       the run record
   * - 31
     - The top's sinks spread 51.2 ps at SS, and skew through the
       hierarchy with the SRAM clock pins was 116.1 ps.
     - minor
     - A clock gate is no register for the spare reach, so no reach
       buffer lands on a gated clock. The top's own spread fell, but the
       delay buffer that carries flat output hold made the output
       registers the latest sinks, and skew through the hierarchy stayed
       at 113.9 ps, over the release's aim of 110 ps and within 120 ps.
     - ``check-flat-timing`` on R81, R88 and R92 (113.9 ps on R92)
   * - 32
     - Spare reach was over the limit at both levels, and the metal-only
       stage had never run on a group with one shared tie.
     - minor
     - Registers within 1 ps of the limit after the routed repair take a
       faster flavour of the same footprint, and the top sizes and
       buffers with wider margins. The stage ran on R86 with a trial
       change that releases a shared tie.
     - ``check-spare-reach`` on R91 and R92, the trial of the run record

Release 1.5: register clock gating
----------------------------------

The plan's section on register clock gating was reviewed before its RTL
was written, against the requirements and the block's specification. Five
findings came out, four of them serious. Each is fixed in the plan and the
RTL and covered as below (run records *Register clock gating* and *Clock
trees through the gates*).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 33
     - A clock gate cannot drive its bank: an ``ICGx1`` driving one
       ``BUFx24`` root was already the top's worst clock pin at 39.2 ps at
       SS, and no stronger gate is in the cell models or the cell rules.
     - serious
     - Each gate stands at the middle of its bank and drives one buffer
       beside it, which the tree picks from ``BUFx6f`` to ``BUFx24`` and
       balances with; a gate still over 30 ps at the tree has its buffer
       resized. The gated sinks carry the gate's stage and the top
       balances to the partitions' new timing views.
     - ``check-clocks`` (every tree pin at every corner, gate outputs
       included), ``check-flat-timing`` with the 48 SRAM clock pins, the
       dont-use check, sign-off's clocks and electrical checks
   * - 34
     - Gating ``out_data`` alone would put a slower stage in front of
       3,072 output registers and leave ``out_flag``, ``out_bunch`` and
       ``out_valid`` on the old path, so the port registers would spread
       past 34.65 ps or flat output hold fall to about -3.6 ps at FF.
     - serious
     - Every output register is behind a gate of one structure
       (``out_flag[k]`` with link ``k``, ``out_bunch`` with
       ``out_valid``), and the late and delay buffers stand below the
       gate.
     - sign-off's port register spread on the routed top,
       ``check-flat-timing`` (output hold at FF on every ``out_*`` bit)
   * - 35
     - A mutant that widens a gate's enable is invisible at the ports for
       banks whose input holds still outside their window (about 240
       sites), so the change's purpose would be checked by nothing.
     - serious
     - Each gated module asserts that its enables are low outside their
       windows except in reset, and that each gated clock rises only after
       its enable. The second assertion came from the check below, on
       which a gate tied open at its pin passed every run.
     - ``check-gate-windows`` (an ``out_data`` and an SRAM write-data gate
       tied open and the ``out_load`` net widened fail the bench),
       ``gate-activity``. Sign-off's mutant run is not a cover: it
       simulates a netlist without the RTL's assertions, and its mutant 24
       (``out_load`` widened) survived in S22
   * - 36
     - The two read-data registers were given one load condition, and the
       partition's output register has no reset, so it would show word 7
       after a window or lose word 0, and keep its power-up value after a
       core reset with a release cycle of 36 or more.
     - serious
     - The partition output register opens three and four cycles after
       its lane's read strobe, one cycle after the masked read register,
       and on the core reset.
     - ``check-compare``: four states from power-up, a core reset at each
       of 36 cycles of a window, release cycles of 36, 40 and 63
   * - 37
     - The power estimate counted every banked flip-flop as idle on every
       cycle.
     - minor
     - The plan's estimate uses the banks' rates and the gates' own power,
       and is marked as an estimate.
     - sign-off's power check on the routed layouts with the workload

Release 1.6: lane faults
------------------------

Release 1.5 released frames older than the buffer's 32 BX after ordinary
register sequences, and four smaller faults of the lane and its checks came
to light with it. Each row names the test that fails on the release 1.5 RTL
and passes on release 1.6's.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 38
     - A slot that no window read kept its valid bit, and a later window
       released its frame unflagged when no frame rewrote the slot: windows
       stopped by a release cycle of 36 or more, or slots skipped by a lower
       depth, met an offset raised by 6 or 4, or commas missed while locked.
     - serious
     - Every frame position takes its slot, with or without a frame (row 16),
       so a slot holds a valid frame only for the BX of its next window.
     - ``release``: the stale-slot cases A, B and C (standalone
       ``+test=stale_slots``), and an offset that falls by 20 and rises
       again (``+test=offset_dip``)
   * - 39
     - The code violations of the word that brings the third miss were not
       counted, because the word was decoded as not locked.
     - minor
     - Each word carries the lock state that it belongs to into the decoder.
     - ``errors``: a third miss with an invalid symbol 1, a K28.x, an invalid
       symbol 0, and two errors (``+test=third_miss``)
   * - 40
     - A comma at bit offset 0 in the word sampled on the core reset's exit
       edge was not searched, so the link locked one frame late and flagged
       its third comma's frame.
     - minor
     - Shift position 20, which lies wholly in the newest word, is searched
       from the first valid word.
     - ``reset_exit``: the comma on the exit edge and in the first valid
       word (``+test=exit_word``)
   * - 41
     - An ``orb_reset`` that shortens a BX let a legal window at depth 3
       read the slot of a frame whose last words still waited in the write
       stage, and the assertion ``read_write_conflict`` stopped the
       simulation, although the frame could no longer set its bit.
     - minor
     - The assertion drops such frames from its view at the phase change.
     - ``release`` with the assertions on (``+test=phase_conflict``)
   * - 42
     - The clock trunk share counted a clock gate's clock pin as a sink,
       which leaves the nets from the tree to the gates out of the measure.
     - minor
     - The count follows the tree through the gates, and the nets that feed
       the gates are routed on the trunk layers.
     - ``check-clocks`` on both routed levels


Release 1.7: a shared slot
--------------------------

After an ``OFFSET`` lowered by one, two consecutive frames share a slot. The
row names the test that fails on the release 1.6 RTL and passes on release
1.7's.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 43
     - A window that held the earlier frame's last word in the write stage
       let its set land after the later frame's first word had cleared the
       slot. Where the later frame failed its checks, its words were released
       unflagged, for windows that start from one edge before to five edges
       after the later frame's arrival sample.
     - serious
     - A first word cancels the set of every waiting last word of its slot,
       also of one that the SRAM takes in the same cycle.
     - ``errors``: a step of ``OFFSET`` from 0 to -1 on 36 links, one for
       each release cycle relative to arrival, with every odd frame's CRC
       wrong (standalone ``+test=shared_slot``)


Release 1.8: the third miss and the SRAM clocks
-----------------------------------------------

The rows name the test or run that fails on release 1.7 and passes on
release 1.8.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 44
     - A control character other than K28.5 in symbol 0 of the third missed
       frame position counted a code violation, because the aligner did not
       mark the word that lost lock as a frame position.
     - minor
     - The aligner marks every frame position of a locked link.
     - ``errors``: K28.3, K28.4 and K28.0 in symbol 0 of missed positions
       on five links, one of them a control (standalone
       ``+test=third_miss_control``)
   * - 45
     - The routed repair buffered 7 of 8 SRAM clock nets of the partition,
       whose buffers stood up to 60 um from their pins. Those SRAMs came
       about 20 ps late, their write data pins took 1,375 hold buffers, and
       the block missed its cell count and skew.
     - minor
     - Each SRAM's buffer stands 0.6 of the way from its tree buffer to the
       pin, and an SRAM more than 7 ps ahead of the aim takes a second
       buffer.
     - R139 and R142 with ``check-flat-timing`` (run record *Skew and the
       SRAM clocks of release 1.8*)
