# cells no step may choose: the platform's thin drives, flops without a scan
# twin and clock gates, and SDFHx4, whose clock pin takes 0.626 fF against
# 0.47 fF for x1 to x3 (the repairs had made 5,600 of a partition's 8,088
# flip-flops x4). Synthesis, every repair, the clock tree and the spares
# apply this list; synthesis adds its own rules to it.
FLOW_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* ICG* SDFHx4_*
