# cells no step may choose: the platform's thin drives, flops without a scan
# twin and clock gates. Scan flops stay free so that repair can size them,
# but for SDFHx4, whose clock pin takes a third more than x1 to x3: repair
# had made 5,600 of a partition's 8,088 flip-flops x4, at about 1 mW
FLOW_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* ICG* SDFHx4_*
