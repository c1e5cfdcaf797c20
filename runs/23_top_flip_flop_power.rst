Top flip-flop power: output registers sized up at placement
=============================================================

The power check of release 1.1 gives the top's own flip-flops 13.24 mW on
the workload at TT (S10), against 11.94 mW in release 1.0 (S6), while its
total fell (run record *Release 1.1 sign-off*, section "Figures"). The RTL
of the top changed only in ``error_lane``, whose history lost its
synchronous clear, gained ``written_q`` (3 bits a lane, 144 flip-flops) and
holds its odd entries inverted. The rise does not come from these
registers. It comes from the cells that the placement repair chose for
registers whose RTL and activity did not change, above all the output
registers ``u_out_stage.out_data``.

Runs
----

===== ============================================================== ===============================
run   what                                                           result
===== ============================================================== ===============================
P1    synthesis of the top from the RTL of 47714d7 (release 1.0) and  50,852 and 43,181 cells, 16,419
      of b106ae0 (release 1.1), each in a scratch worktree            and 16,563 flip-flops
P2    the flow of 47714d7 to the final stage, both levels             the top as R34: 77,399 cells,
                                                                      12,902.0 um2, +21.6 ps setup,
                                                                      5,431 hold buffers
P3    the flow of b106ae0 to the final stage, both levels             R53 and R54, both final DEFs
                                                                      equal to those of S9 and S10
P4    the flow of b106ae0 with the top netlist of P1 from the RTL     73,892 cells, 12,687.0 um2,
      of 47714d7, and the partition of P3                             +4.1 ps setup, 3,598 hold buffers
P5    power of every register of the tops of P2, P3 and P4 at TT,     11.96, 13.26 and 12.14 mW
      one timer session each, with the activity of S10's workload
===== ============================================================== ===============================

P5 reads each top's DEF and extracted parasitics from its flow, the flow's
constraints with the port drivers taken from the TT libraries, and the pin
activity that S10 simulated, applied by pin name. It gives 13.26 mW on R54
against the 13.24 mW of S10, and 11.96 mW on the rebuilt R34 against the
11.94 mW of S6. The activity of S10 holds for the registers of R34 and P4,
because apart from the history the RTL and the testbench are those of
release 1.1 and their registers take the same values cycle by cycle.

New and changed registers
-------------------------

At synthesis (P1) the two tops differ in their flip-flops only by the 144
``written_q`` flip-flops and the drive of 70 others. Every history, total
and ``written_q`` flip-flop is clocked through the lane's history clock
gate, 10,800 flip-flops in release 1.0 and 10,944 in 1.1, and 5,619 are on
the ungated clocks in both. On the workload the gated clock makes 2.91e7
transitions a second against 2.886e9 for ``core_clk``, 1% of the edges. In
the instance power of S10 the 144 ``written_q`` flip-flops take 0.004 mW,
and the 10,800 history and total flip-flops 0.25 mW::

  u_error_acct.g_lane[0].u_lane.written_q[0]$_DFFE_PP_  SDFHx4_ASAP7_75t_R  ...  2.757917627604911e-8
  u_out_stage.out_data[0]$_DFF_P_                        SDFHx2_ASAP7_75t_L  ...  2.0683107777585974e-6
  u_out_stage.out_data[615]$_DFF_P_                      SDFHx4_ASAP7_75t_L  ...  3.0521146072715055e-6

Cause
-----

Matched by instance name between R34 and R54 (P5), the 6,006 flip-flops
that kept their cell changed by +0.0003 mW, so clock slew, load and
activity moved nothing. The 10,413 that changed cell rose by 1.301 mW,
1.278 mW of it on the ungated clocks. The output registers alone rose by
1.01 mW. In R34, 102 of the 3,072 were ``SDFHx4`` and 49 were SLVT, in R54
839 and 521. An output register draws about 2.03 uW as ``SDFHx1`` LVT and
3.13 uW as ``SDFHx4`` LVT. The core registers of the table are the 5,418
on the ungated ``core_clk``.

====================================== =========== =========== ===========
flip-flops, mW (P5)                    R34 (P2)    P4          R54 (P3)
====================================== =========== =========== ===========
output registers, 3,072                6.461       6.486       7.472
error accounting on ungated clocks        3.635       3.791       3.850
other core registers                   1.347       1.333       1.398
history and totals, gated              0.424       0.439       0.447
``written_q``, gated                   none        none        0.004
ring registers                         0.089       0.093       0.090
all                                    11.956      12.142      13.261
``SDFHx4`` of the 5,418 core           1,078       1,269       2,189
SLVT of the 5,418 core                 328         351         735
====================================== =========== =========== ===========

P4 puts the netlist of release 1.0 through the flow and partition of
release 1.1, and its flip-flops take 12.14 mW, 0.19 mW above R34. The
RTL of release 1.1 in the same flow adds the other 1.12 mW. The sizes are
set by the repair after placement (``flow/repair_place.tcl``), which sizes
the whole netlist at once for slack and area, the met paths included.
After it, 94 output registers are ``SDFHx4`` in R34, 92 in P4 and 611 in
R54, and after the clock step 102, 118 and 836. On R54 that repair sized 2,353 cells down against 8,864
on R34 and 8,652 on P4, and it rebuilt 1,133 logic cones that it left
alone on the other two. In R54, 1,658 output registers drive a buffer
(233 in R34), and 370 the small inverter that synthesis put behind each
of them (2,298 in R34). Their mean load rose from 1.76 to 2.40 fF. The
paths from the output registers to the pins kept at least +135.8 ps at
placement on R54, so setup did not ask for the larger cells.

So 1.12 mW of the rise follows the change of the error lane through the
netlist that the placement repair sized, and 0.19 mW follows the flow and
partition of release 1.1. The new registers themselves draw 0.004 mW.

Not run or not checked
----------------------

- Why the repair sized fewer cells down on the netlist of release 1.1 was
  not traced inside it. No setting of the flow that keeps met registers
  small was tried.
- P5 is a timer session of its own, not sign-off. Sign-off was not run on
  P2 or P4, and the activity of release 1.0 was not simulated. The
  history's data pins of R34 and P4 carry the activity of release 1.1,
  and their group differs by 0.02 mW between the runs.
- The partition's flip-flops, which fell from 21.13 to 20.54 mW, were not
  examined. Glitch power is left out, as in sign-off.
- P2 to P4 ran in scratch worktrees with two threads and were removed
  afterwards. P2 and P3 only rebuild R32, R34, R53 and R54, so only P4 has
  a row of its own in the table of runs. P4 was not streamed to GDS.
