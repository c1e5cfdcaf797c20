Erfurt-LSYNC release 1.3
========================

Release 1.3 is the all-layer revision that follows release 1.2's
metal-only change. The failing-frame rule of release 1.2 is now part of the
RTL and the testbench, every step of the flow applies one list of cells that
it may not choose, and both levels are laid out anew for power, with spare
groups placed by the reach of each register. The outline, pins, pin order,
port budgets, clocks, modes and limits are those of release 1.2, so chip
integration changes nothing. It is built from commit f32d4b2 (run
record *Release 1.3 sign-off*).

What changed from 1.2
---------------------

================================== =========================================== ==============================
change                             reason                                      run record (title)
================================== =========================================== ==============================
the failing-frame rule in ``rtl/`` release 1.2 kept it as patches applied to a Release 1.3 sign-off
and ``tb/``; ``eco/`` and the      copy; one configuration a level again
change's configurations retired
one dont-use list in synthesis,    the placement and routed repairs chose      Cell rules and spare reach in
placement, the repairs, the clock  48,174 cells of the list in release 1.2,    both levels
tree and the spares, with          and ``SDFHx4`` costs clock power
``SDFHx4`` on it; a check of the
final DEFs
spare groups of 12 cells and one   the cover's 25 um did not keep a new wire   same
tie, placed by each register's     within 60 ps, and 30 ties a group took the
reach; registers sized or buffered spares over 2%
after the clock tree to reach
their group, and kept
functional mode: no setup check on with ``scan_en`` low they reach no register Release 1.3 sign-off
the scan inputs                    (equivalence with the scan inputs free);
                                   flat setup was -3.8 ps there
top layout aims outputs' hold 10   flat timing refers to the whole block's     same
ps and paths into the partitions   mean arrival and sees a path into a
25 ps beyond their budgets         partition later than its timing view
a formal proof of the lane's glue  the mutant proofs ended at the lane's glue  Release 1.3 sign-off
(``lane_marks_unlocked``) with
three controls
the general metal-only stage       kept for a later change; the failing-frame  Release 1.3 sign-off
(``flow/eco_spares.tcl``,          script retired
``tools/eco.mk``)
================================== =========================================== ==============================

Figures
-------

Power at TT on the workload, from the sign-off's power check (S17, S18),
against release 1.2 (S13, S14):

================================== ========== ========== ========== ==========
power, mW                          1.2        1.3        1.2 top    1.3 top
                                   partition  partition  (own)      (own)
================================== ========== ========== ========== ==========
SRAMs                              56.72      56.68      --         --
clock tree                         8.21       7.30       8.43       8.02
flip-flops                         21.55      16.93      13.16      11.54
other cells                        9.19       9.60       4.53       4.98
total                              95.68      90.51      26.12      24.55
================================== ========== ========== ========== ==========

The block draws 567.62 mW (600.18 mW in release 1.2), 5.4% less, and the
partition 90.51 mW, 5.4% less. No flip-flop is ``SDFHx4`` any more (5,597
of a partition's 8,088 in release 1.2), which takes 4.6 mW from the
partition's flip-flops and 0.9 mW from its clock tree. Other cells rise by
0.4 mW with the buffers that give registers their reach to the spares and
the ``BUF`` cells that hold repair uses in place of the platform's delay
cells. The SRAMs are unchanged, because the macro's view charges every
clock edge and their clocks stay ungated (*Erfurt-LSYNC plan*, section
"SRAM clocks"). Leakage of the standard cells at SS is 417.5 uW a partition
and 4,941.9 uW for the block (385.6 and 4,250.2 uW in release 1.2), most of
the rise in the top's SLVT cells.

Spares: 59 groups of 12 cells in the partition and 85 at the top, 1.72% and
1.69% of the standard cells at placement. A new wire from every register to
its nearest group keeps 60 ps by the metal-only change's slew model but for
5 registers of the partition (62.3 ps at worst) and 1 of the top (60.3 ps),
which stand open.

Open items
----------

- Spare reach of 6 registers over 60 ps by the model (above), after six
  layouts (run record *Cell rules and spare reach in both levels*).
- The top's strip utilization, 46.92% against the plan's 50%, with the
  outline frozen.


Rebuilding
----------

From a fresh clone, with ``build`` an empty folder or a link to one:

.. code-block:: sh

   make signoff     # both levels to GDS, hand-off views, both sign-offs, own checks, proofs
   make handoff     # the hand-off views, the small ones into views/
   signoff run signoff/link_group.toml --release
   signoff run signoff/lsync_top.toml --release

Release 1.2 rebuilds from a clone checked out at its release commit 2821109
(the README and records of 2687020), with ``make signoff`` building its base
and its metal-only change from the patches of ``eco/``. Release 1.1 rebuilds
the same way from b106ae0 and release 1.0 from b09f423 (*Erfurt-LSYNC
release 1.2*, *Erfurt-LSYNC release 1.1*, *Erfurt-LSYNC release 1.0*).
