Erfurt-LSYNC release 1.8
========================

Release 1.8 mends the count of a control character in symbol 0 of the
third missed frame position, and regains release 1.6's cell count and the
top's hold with a partition whose SRAM clock nets the routed repair no
longer buffers. It keeps release 1.7's outline, pins, pin order, port
budgets, clocks, modes, limits and latencies. It is built from commit
df7ac4a (run record *Release 1.8 sign-off*).

What changed from 1.7
---------------------

================================== =========================================== ==============================
change                             reason                                      run record (title)
================================== =========================================== ==============================
the aligner marks every frame      a control character other than K28.5 in     A control character in symbol
position of a locked link first,   symbol 0 of the word that lost lock counted 0 of the third miss
the third miss's included          a code violation, which the interface
                                   counts only in symbols 1 to 63
each SRAM's clock buffer stands    the routed repair buffered 7 of 8 SRAM      Skew and the SRAM clocks of
0.6 of the way from its tree       clock nets, those SRAMs came about 20 ps    release 1.8
buffer to its pin, and an early    late, and their write data pins took 1,375
SRAM takes a second buffer         hold buffers
the cells of the reset path into   sign-off's extraction read +7.6 ps of setup Skew and the SRAM clocks of
lane 2's aligner window take the   at SS there, where the flow read +17.4 ps   release 1.8
SLVT flavour in the routed stage
================================== =========================================== ==============================

What the chip sees
------------------

A link that loses lock by three missed commas counts no code violation for
a control character other than K28.5 in symbol 0 of its third missed
position, as in its first two (*Erfurt-LSYNC interface*, sections
"Decoding" and "Alignment and lock"). Release 1.7 counted one there, in
``COUNT_ORBIT`` and the total of the link's code violations. Everything else
at the ports is as in release 1.7. The hand-off views keep release 1.5's
outline, pins and pin order.

Figures
-------

Flow figures are from R146 and R142, flat timing from ``make
check-flat-timing`` on them, against release 1.7's R128 and R129:

================================== ============ ============ ============
figure                             limit        1.7          1.8
================================== ============ ============ ============
skew through the hierarchy at SS,  120 ps       134.6 ps     118.2 ps
flip-flops
the same with the 48 SRAM clock    120 ps       156.7 ps     132.2 ps
pins
placed standard cells, block       334,599      341,340      332,652
hold buffers, partition and top                 3,200,       2,182,
                                                7,507        6,056
SRAM clock pins at SS, partition                179.5 to     179.2 to
                                                229.6 ps     215.0 ps
flat setup at SS and hold at FF    +10, +5 ps   +10.8, +6.5  +18.1, +8.0
leakage at SS, standard cells,     4,387 uW     5,478.6 uW   5,363.1 uW
block
================================== ============ ============ ============

Leakage is by ``scripts/vt_leakage.py`` on the final DEFs, 635.7 uW a
partition. At sign-off (S29, S30, against release 1.7's S25 and S26):

================================== ============ ============ ============
figure                             limit        1.7          1.8
================================== ============ ============ ============
setup at SS, partition and top     +15 ps       +18.9, +18.6 +17.2, +17.7
hold at FF, partition and top      +5 ps        +7.4, +3.3   +9.7, +7.9
power at TT, partition and block   86.0, 540 mW 83.58,       83.07,
                                                517.22 mW    513.73 mW
static IR drop, partition and top  1%, 2%       0.58%, 1.34% 0.49%, 1.35%
================================== ============ ============ ============

Open items
----------

- The release run did not pass in full: the partition's spares are 2.02%
  of its placed cells against at most 2% (756 of 37,508): the cover of the
  registers' reach takes 63 spare groups where release 1.7's took 62.
- Skew through the hierarchy with the 48 SRAM clock pins, 132.2 ps against
  120 ps (``signoff/pending``).
- Leakage at SS, 5,363.1 uW for the block against 4,387 uW.
- At bit offsets 1 to 10, an invalid symbol 2 in the third missed position
  counts no code violation, where *Erfurt-LSYNC interface* counts the code
  violations of the word that brings the third miss, which holds that
  symbol's last bits. The RTL or the interface must change (run record *A
  control character in symbol 0 of the third miss*).
- Sign-off's mutant 23, ``out_load`` widened, survives at the top, as in
  releases 1.5 to 1.7, and survivors 97 and 108 are equivalent at the ports
  by reasoning only.
- The partition's floorplan utilization, 60.85% against 62%, with the
  outline frozen (``signoff/pending``).

Rebuilding
----------

From a fresh clone, with ``build`` an empty folder or a link to one:

.. code-block:: sh

   make signoff     # both levels to GDS, hand-off views, both sign-offs, own checks, proofs
   make handoff     # the hand-off views, the small ones into views/
   signoff run signoff/link_group.toml --release
   signoff run signoff/lsync_top.toml --release

Release 1.7 rebuilds the same way from a clone checked out at 75efe09,
release 1.6 from c3c2fd4, release 1.5 from c03b3c0, release 1.4 from
53ce91d, release 1.3 from f9d5742, and release 1.2 from 2821109, with ``make
signoff`` building its base and its metal-only change from the patches of
``eco/``. Release 1.1 rebuilds from b106ae0 and release 1.0 from b09f423.
The trial of R130 and R131, ``flow/trials/sram_buffer_beside_pin.patch``,
applies at 75efe09 and is kept outside the build and CI.
