# cells no step may choose: the platform's thin drives, flops without a scan
# twin and clock gates; scan flops stay free, so repair can size them
FLOW_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* ICG*
