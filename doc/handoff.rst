Hand-off views
==============

Both levels of Erfurt-LSYNC, the partition ``link_group`` and the top
``lsync_top``, are handed to chip integration as a set of views built from
each level's final routed database. Each level has one layout, and
``make handoff`` builds its views from that layout into
``build/handoff/<level>/``, lists every view in a manifest and copies the
small views that integration reads into the committed folder ``views/``.

The committed views and the manifest are those of release 1.8, hand-off run
H13, built in the working tree from the layouts R139 of the partition and
R142 of the top (run record *Release 1.8 sign-off*). Their abstracts are byte for byte release 1.5's,
so the outline, pins and pin order are release 1.3's, and their timing
models hold each level's derates in their checks (see `Timing models`_).
Behind the clock gates of release 1.5 on the partition's clock arrives
about 27 ps later at SS than in release 1.4, which the partition's model
carries in its clock tree path and its checks.

Views
-----

Every file name starts with the level's name. The corners are SS, TT and FF
of the ASAP7 NLDM libraries (LVT, RVT and SLVT), tagged ``ss``, ``tt`` and
``ff``. The SRAM has a typical view only, which is read at every corner.

========================= ==================== ============== =========
view                      file                 corner or mode committed
========================= ==================== ============== =========
layout                    ``.gds``                            no
layout as DEF             ``.def``                            no
database of the router    ``.odb``                            no
abstract                  ``.lef``                            yes
timing model              ``_<corner>.lib``    SS, TT, FF     yes
parasitics                ``_<corner>.spef``   SS, TT, FF     no
netlist                   ``.v``                              no
netlist with supplies     ``_pg.v``                           no
constraints               ``_<mode>.sdc``      func, shift    yes
========================= ==================== ============== =========

The GDS, the DEF and the database are copies of the flow's final results
(``build/flow/<level>/results/asap7/<level>/base``).
The GDS of the top holds the partition's layout, and the SRAM cells in both
are empty. Only the router reads its database, so other tools take the DEF.

The netlist leaves out the cells that have no logic (taps, decaps and fill),
as the flow's final netlist does. The netlist with supplies keeps them and
connects ``VDD`` and ``VSS``, for LVS.

ASAP7 has one set of extraction rules. Each corner's SPEF is extracted in a
session of its own with that corner's libraries loaded, so the three files
carry the same parasitics.

Every committed view begins with a comment line that names the script that
wrote it. ``views/manifest.csv`` lists every view of both levels with its
size, SHA-256 checksum, generator, commit and run. Sign-off's ``rebuilt``
check holds each committed view equal to the one last built in
``build/handoff/``, with the Liberty figures to within 1%.

Timing models
-------------

The timing model of each level and corner is written by
``write_timing_model`` in a session that loads that corner alone. With
several corners loaded, the fast model takes the slow corner's
clock-to-output, which hides hold misses at the level above. The session
reads the corner's SPEF and the layout constraints of the level
(``constraints/<level>.sdc``, with the scan enable free), and the clocks are
propagated.

The models carry no port drivers. The port drivers are left out, because the
model would otherwise count the clock port's driving cell into every arc. The
partition's constraints have a view form without them. The top's
constraints have none, so ``set_driving_cell`` is ignored while they are
read.

Each model is written twice in its session, once with the corner's derates
(and in the partition the SRAM's own derate) and once without, and
``scripts/merge_timing_model.py`` joins the two:

- The checks at the inputs (setup, hold, pulse width and period) come from
  the derated model. A check joins the level's own late data path and early
  clock path into one value, and a derate set by the level above acts on
  delay arcs, never on checks. Without the level's derates in the check, the
  partition's setup times at SS were about 0.10 times its internal data path
  plus 0.05 times its clock latency too small (release 1.3 gave ``core_reset``
  into the southmost partition 24 ps more slack than flat timing did).
- The delay arcs (clock to output and the combinational arcs) come from the
  model without derates, because the level above derates them itself, on
  the same terms as its own cells.

The level above therefore applies its usual derates to every cell, the
models included, and adds none to the checks. This is what the top does with
the partition's models, and what the chip must do with the top's.

The models leave out exceptions given with ``-to`` or ``-through``. Where such
an exception relaxes a port path (the clock-crossing bounds, and the top's
scan outputs in the functional mode), the model is tighter than the
constraints.

``lsync_top`` is timed with the partition's models of the same hand-off and
corner. Its constraints set the following, which the chip also applies to
the top's models:

=============================== ===========================================
item                            value
=============================== ===========================================
on-chip variation               0.95 early and 1.05 late, cells and nets
aging at SS                     1.10 late, in place of 1.05
aging at FF                     0.90 early, in place of 0.95
clock uncertainty               21 ps setup, 8 ps hold
port drivers and loads          ``BUFx4_ASAP7_75t_L``, 5 fF
=============================== ===========================================

Constraints
-----------

The constraints of each mode (``constraints/<level>_func.sdc`` and
``constraints/<level>_shift.sdc``) source the level's common file, which in
turn sources the corner derates and the sign-off helper that places the port
budgets at the mean clock arrival. A standalone file can rely on none of
these. The hand-off SDC of each mode is therefore written by ``write_sdc``
from the routed design with its SS parasitics, as plain commands on ports,
clocks and leaf pins. The port delays count from the register clock pin that
the helper picks at SS (``-reference_pin``), and the port drivers and loads
are kept. The derates are left out, because one file serves every corner,
and the reader applies those of the table above. The written reasons for the
exceptions stand in the source files.

The reference pin is exact at SS only. Each hand-off SDC and its source, read
on the routed design of run H1 with the derates removed, gave equal slack at
SS. At FF the top's core-clock port paths read 2.2 ps apart in the func mode
(inputs earlier, so setup reads better and hold worse), and the partition's
0.8 ps.

Rebuilding
----------

``make handoff`` depends on the final stage and GDS of both levels, and
starts the layout flow where either is out of date. To build the views from
the databases that are there, without starting the flow:

.. code-block:: sh

   make handoff -o $PWD/build/flow/link_group/stamps/gds.done \
     -o $PWD/build/flow/lsync_top/stamps/gds.done HANDOFF_RUN=H3

The flow's database, DEF and GDS are copied first, and the hand-off fails if
they have changed by its end. After a run, the changed files in ``views/``
are committed together.

======================= ==================== ==============================
variable                default              use
======================= ==================== ==============================
``HANDOFF_DIR``         ``build/handoff``    where the views are built
``HANDOFF_COMMITTED``   ``views``            where the small views and the
                                             manifest are copied
``HANDOFF_RUN``         time of the run      run name in the manifest
``HANDOFF_THREADS``     4                    threads of each session
======================= ==================== ==============================

Run H1 built the 28 views of both levels, 1,047 MB in all, in 52 s with four
threads per session. Of these, 41.3 MB were committed, 34.4 MB of them for
the top, mostly its three timing models of about 10 MB each. A second build
on the same databases gave byte-equal committed views, SPEF and netlists.
Run H2 built the same 28 views on the layouts of R32 and R33, 1,027 MB in
all, of which 42.1 MB were committed and 35.2 MB of those were the top's.
Run H3 built them again on the layouts of R32 and R34, 1,028 MB in all, of
which 42.1 MB are committed and 35.2 MB of those are the top's. The
partition's 14 views of H3 are byte-equal to those of H2, so only the top's
views changed. The manifest gives the checksum of every view, and the DEF of
each level equals the flow's final DEF of its run. Run H8, in the clone of
the release 1.4 sign-off, built the 28 views on the layouts of R91 and R92,
1,010 MB in all, of which 41.2 MB are committed and 34.2 MB of those are the
top's. Its committed views are byte-equal to those that a hand-off of the
same layouts in the working tree had built before the release run. Run H9
built the views of release 1.5 on R111 and R112 in the working tree, and
the release run's own hand-off equalled its committed views (sign-off's
rebuilt check). Runs H11, H12 and H13 built the views of releases 1.6, 1.7
and 1.8 on R121 and R122, on R128 and R129 and on R139 and R142 in the
working tree the same way.
