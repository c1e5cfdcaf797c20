Partition: repair on the routed wires
=====================================

Run R21 routed the partition of R20 (working tree on f8976eb). Global
routing left two gcell edges one track over the adjusted capacity, both
with free tracks, and the detailed router ended with no markers after five
iterations. On the extracted wires one data net broke the 60 ps limit::

  load_slew23445/A                       60.00   60.08   -0.08 (VIOLATED)
  _34310_/Y                              60.00   60.08   -0.08 (VIOLATED)

Its driver is an ``INVxp33`` from synthesis, which the flow may not choose
but does not replace. The global-route estimate gave it 59.8 ps. A 10% slew
margin on the repair at global route left the net as it was, because setup
repair later downsizes cells to the limit itself.

The routed design is now repaired once more on its extracted wires, by the
place-and-route tool's own routed repair (a hook in ``tools/``), which
mends setup, hold and the slew and load limits, reroutes what it changed
and keeps a round only where it gains. It took 10 s:

========================== ============ ============
figure (routed, extracted) before        after
========================== ============ ============
setup slack at SS          +38.2 ps     +38.2 ps
hold slack at FF           +9.5 ps      +11.6 ps
hold slack at SS           +26.3 ps     +26.2 ps
slew violations            2            0
router markers             0            0
========================== ============ ============

Before this, the slew margin was tried at global route only, and the
overflow was rerouted in full after the repairs: both left the figures as
they were, so neither is kept.

Not checked
-----------

The two overflowed gcell edges lie at the west edge of the east SRAM of the
last pair, where read data wires of lanes 6 and 7 cross the SRAM on M6 to
the mask gates that placement put east of the SRAM row rather than in the
pair channel. The placement was not changed.
