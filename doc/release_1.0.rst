Erfurt-LSYNC release 1.0
========================

Release 1.0 is the block as it is handed to chip integration: the partition
``link_group`` and the top ``lsync_top`` at full size, 48 links and 48
SRAMs, on ASAP7 at 1.443 GHz, built from commit b09f423.

Contents
--------

================================= ==============================================
item                              where
================================= ==============================================
RTL, one module a file            ``rtl/``, with ``designs/*.json`` listing each
                                  level's files
testbench and its models          ``tb/``, runs listed in ``tools/bench.mk``
constraints by mode               ``constraints/``
synthesis, floorplan, scan, grid, ``tools/`` (make includes, synthesis script,
placement, clock tree, routing    hooks) and ``flow/`` (the layout scripts)
and repair scripts
own checks                        ``scripts/`` and ``tests/``
sign-off configurations           ``signoff/``
hand-off views (LEF, Liberty at   ``views/``, with ``views/manifest.csv`` for
SS, TT and FF, SDC of each mode)  every view that ``make handoff`` builds
documents                         ``doc/``
run records                       ``runs/``
================================= ==============================================

The GDS, DEF, netlists with and without supply pins, SPEF of each corner and
the databases are built by ``make handoff`` and not committed. The manifest
gives each view's size and checksum.

Figures
-------

The figures come from ``make signoff`` on a fresh clone of b09f423, runs
S5 (``link_group``) and S6 (``lsync_top``) with the project's own checks
after them (run record *Release sign-off*), and are recorded in
``runs/signoff.csv``.

================================== ================ ================
figure                             ``link_group``   ``lsync_top``
================================== ================ ================
sign-off verdict                   SIGNOFF PASS     SIGNOFF PASS
setup slack, worst                 +37.0 ps         +23.8 ps
hold slack, worst                  +9.1 ps          +2.7 ps
static drop, worst rail            0.52%            1.62%
power at TT on the workload        96.1 mW          601.5 mW (block)
placed cells                       48,538           77,399
die                                232.320 x        273.792 x
                                   78.336 um        518.400 um
================================== ================ ================

Across the hierarchy the flat timing check gives +12.6 ps of setup at SS
and +3.3 ps of hold at FF, and a skew of 101.0 ps against 120 ps. The block
releases eight words per link every 36 cycles, 6 cycles from release to
output on every link, with the same input latency on every link.

Open items
----------

``signoff/pending`` is empty, and ``signoff run --release`` gave SIGNOFF
PASS at both levels after ``make handoff`` on the same clone (run record
*Release sign-off*). The thin
figures and the weaknesses that remain are listed in the README and in the
run record *Closure of both levels*: the top's hold slack of +2.7 ps, flat
hold of +3.3 ps at FF, a worst clock pin slew of 39.3 ps at the top against
40 ps, and the hold buffers on the scan inputs.

Rebuilding
----------

From a fresh clone, with ``build`` an empty folder or a link to one:

.. code-block:: sh

   make signoff     # both levels to GDS, hand-off views, sign-off, own checks
   make handoff     # the hand-off views, the small ones into views/
   signoff run signoff/link_group.toml --release
   signoff run signoff/lsync_top.toml --release

The flow rebuilds the same layouts from the same commit: the release run's
DEFs are equal to those of runs R32 and R34.
