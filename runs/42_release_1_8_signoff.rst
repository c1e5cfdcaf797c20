Release 1.8 sign-off
====================

Release 1.8's release run was ``make signoff`` on a fresh clone of commit
df7ac4a, with the locked folder beside it, an empty build link and an empty
HOME. Commit df7ac4a holds the RTL of 541164c, the bench of e93000a, the
flow of 8b6e2c4 and the hand-off views of R139 and R142 (H13). Both levels
were rebuilt to GDS in the clone, and their final DEFs are byte for byte
those of the working tree's build of 8b6e2c4, whose top equals R142. The
sign-off runs are S29 (partition) and S30 (top):

.. code-block:: text

  SIGNOFF PASS link_group: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS lsync_top: 30 passed; not applicable: frozen, antenna, faults, record
  check_floorplan: FAIL: spares are 2.02% of the standard cells, over 2%
  check-gate-windows: pass
  own-checks: all passed
  lane_marks_unlocked      expected equal     ok   DONE (PASS, rc=0)         175.4 s
  16 as expected, 0 missed, 229 s on 3 jobs
  lane_failed_codes   expected different ok   DONE (FAIL, rc=2)         653.7 s
  5 as expected, 0 missed, 187 s on 3 jobs
  signoff: not signed off
  make signoff exit 2 after 6484 s

The run did not pass in full. Both sign-offs passed, the clock checks and
every own check passed, and every formal case ended as expected, the listed
control ``lane_failed_codes`` included, which found its counterexample in
654 s where release 1.7's run reached its 1,800 s without one. The
floorplan check failed on the partition's spare share.

A first release run on 537ecde, which had the flow of 83f5e03, was stopped
after its sign-offs. Its partition (S27) passed with +7.6 ps of setup at
SS, against release 1.5's +15 ps, on the reset path into
``g_lane[2].u_lane.u_align.window[25]``, which the flow had read at
+17.4 ps. Commit 8b6e2c4 gives that path's cells the SLVT flavour in the
routed stage (run record *Skew and the SRAM clocks of release 1.8*). The top
(S28) passed with +17.7 ps of setup at SS and +7.9 ps of hold at FF on the
same layout as S30.

Figures
-------

================================== =========== =========== =========== ===========
figure                             S25 (1.7)   S29         S26 (1.7)   S30
                                   partition   partition   top         top
================================== =========== =========== =========== ===========
setup slack, worst mode and corner +18.9 ps    +17.2 ps    +18.6 ps    +17.7 ps
hold slack, worst mode and corner  +7.4 ps     +9.7 ps     +3.3 ps     +7.9 ps
port register spread               11.6 ps     14.5 ps     28.7 ps     25.7 ps
static drop                        0.58%       0.49%       1.34%       1.35%
power at TT on the workload        83.58 mW    83.07 mW    517.22 mW   513.73 mW
mutants caught, all and control    100%, 95%   100%, 100%  93.3%, 80%  96.7%, 90%
lines and branches covered         100%, 100%  100%, 100%  100%, 100%  100%, 100%
router violations, DRC             0, pass     0, pass     0, pass     0, pass
placed cells                       43,919      42,703      77,826      76,434
================================== =========== =========== =========== ===========

The top's survivors are 23 (``out_load`` widened, a gate enable), 97 (the
frame checker's step line without its reset) and 108 (the aligner's restart
term inverted); the last two were judged equivalent at the ports by
reasoning in the run record *Surviving mutants of release 1.7*. The
partition has none.

The own checks gave flat timing +18.1 ps of setup at SS and +8.0 ps of hold
at FF, skew through the hierarchy of 118.2 ps for the flip-flops and 132.2 ps
with the SRAM clock pins (open in ``signoff/pending``), the models within
+1.8 ps of flat timing, spare reach within 57.0 ps and 57.5 ps, clock edges
of at most 38.0 ps in the partition (an SRAM buffer's input) and 33.7 ps at
the top, trunks of 97.1% and 93.5% on their layers, an SLVT share of 5.1%,
and static drop of 1.46% on VDD and 1.84% on VSS for both levels together.
The floorplan check failed:

.. code-block:: text

   check_floorplan: spares: 756 of 37508 standard cells, 2.02% (at most 2%)
   check_floorplan: FAIL: spares are 2.02% of the standard cells, over 2%

The cover of the registers' reach takes 63 spare groups in R139, where
release 1.7's R128 took 62 (744 of 37,793 cells, 1.97%), and the partition
places 37,508 cells. The check stops ``make check-floorplan`` before the
top, whose spares were counted with the same script on the clone at 1.42%
(900 of 63,443).