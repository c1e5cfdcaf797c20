run,level,stage reached,WNS ps (setup at SS),TNS ps (setup at SS),hold ps (worst at FF; before the clock tree at placement),overflow (global route; a trial route at placement),DRC count (router markers),cell area um2 (at the stage reached),commit
R01,link_group,placement,-324.9,-716092.9,-9.9,not run,not run,6428.4,working tree on 8631897
R02,link_group,placement,-352.2,-959531.9,-18.1,not run,not run,6270.1,working tree on 8631897
R03,link_group,placement,-248.8,-641246.9,-18.5,not run,not run,6293.4,working tree on 55fcf98
R04,link_group,placement,1.5,0.0,-18.5,4 edges 4 tracks,not run,6291.2,working tree on 65b86be
R05,lsync_top,placement,-1427.5,-4664792.0,-9.8,not run,not run,11563.6,working tree on c9e66fe
R06,lsync_top,placement,-1036.2,-772202.9,-10.4,not run,not run,11701.8,working tree on 932942d
R07,link_group,placement,-60.5,-193.7,-18.2,not run,not run,6361.2,working tree on 932942d
R08,link_group,placement,29.7,0.0,-18.3,not run,not run,6649.1,working tree on 932942d
R09,lsync_top,placement,4.5,0.0,-9.6,155 edges 156 tracks,not run,13126.2,working tree on 932942d
R10,link_group,placement,38.4,0.0,-18.4,not run,not run,6687.3,91bf0b6
R11,lsync_top,placement,2.0,0.0,-10.0,not run,not run,12441.5,91bf0b6
R12,lsync_top,placement,-4.5,-8.7,-10.3,not run,not run,12398.7,working tree on fcdd459
R13,lsync_top,placement,-155.8,-4170.9,-10.6,not run,not run,12001.4,working tree on 4203830
R14,lsync_top,placement,26.6,0.0,-9.4,not run,not run,12490.1,d5a8546
R15,link_group,placement,41.0,0.0,-18.4,6 edges 7 tracks,not run,7032.2,2833b4b
R16,lsync_top,placement,26.5,0.0,-10.2,6 edges 6 tracks,not run,12503.7,2833b4b
R17,link_group,placement,54.7,0.0,-18.0,not run,not run,7010.2,1d61b4b
R18,lsync_top,placement,26.5,0.0,-10.5,not run,not run,12473.1,1d61b4b
R19,link_group,clock tree,48.9,0.0,-45.7,not run,not run,not recorded,working tree on 843d337
R20,link_group,final,53.8,0.0,9.3,6 edges 6 tracks,0,not recorded,working tree on 2f11487
R21,link_group,detailed route and routed repair,38.2,0.0,11.6,2 edges 2 tracks,0,not recorded,working tree on f8976eb
R22,lsync_top,final,7.8,0.0,10.5,2 edges 2 tracks,0,13340.4,working tree on 0bb9286 (repeated on 41b849d)
R23,link_group,final and GDS,39.8,0.0,11.0,3 edges 3 tracks,0,7287.6,f74eff8
R24,lsync_top,final and GDS,5.2,0.0,10.1,none,0,12968.2,f74eff8
R25,lsync_top,final and GDS,4.9,0.0,17.1,none,0,13496.9,working tree on f74eff8
R26,link_group,final and GDS,22.6,0.0,11.2,3 edges,0,7331.9,working tree on 61e348c
R27,lsync_top,final and GDS,6.7,0.0,10.3,not recorded,0,not recorded,working tree on 61e348c
R28,lsync_top,final and GDS,7.2,0.0,4.6,not recorded,0,not recorded,working tree on 61e348c
R29,lsync_top,final and GDS,5.1,0.0,7.0,none,0,13170.8,working tree on 61e348c
R30,lsync_top,final and GDS,7.7,0.0,6.6,not recorded,0,not recorded,working tree on 61e348c
R31,lsync_top,final and GDS,3.9,0.0,6.7,not recorded,0,not recorded,d2e265e
R32,link_group,final and GDS,35.0,0.0,11.2,6 edges,0,7288.3,23c0ba0
R33,lsync_top,final and GDS,15.5,0.0,5.4,1 edge,0,12814.3,23c0ba0
R34,lsync_top,final and GDS,21.6,0.0,4.6,1 edge,0,12902.0,5400331
R35,link_group,detailed route and routed repair,43.4,0.0,12.2,2 edges,0,7222.0,f4a80e7 with the stage list on the command line
R36,lsync_top,detailed route and routed repair,10.0,0.0,6.2,1 edge,0,12684.6,f4a80e7 with the stage list on the command line
R37,link_group,global route,39.7,0.0,10.1,2 edges,not run,7213.7,91ded88
R38,lsync_top,global route,7.4,0.0,4.1,1 edge,not run,12684.4,91ded88
R39,link_group,global route,13.9,0.0,10.1,3 edges,not run,7200.2,f4a80e7 without the mirroring step
R40,lsync_top,global route,6.1,0.0,6.5,1 edge,not run,12686.5,f4a80e7 without the mirroring step
R41,link_group,global route,46.2,0.0,10.0,2 edges,not run,7208.5,working tree on 07ad199 (enable tree of BUFx12f leaves at 32 loads)
R42,link_group,global route,38.7,0.0,10.0,4 edges,not run,not recorded,working tree on 07ad199 (BUFx24 leaves at 28 loads)
R43,link_group,global route,11.6,0.0,10.0,3 edges,not run,not recorded,working tree on 07ad199 (placer's repairs not kept; leaf width rule)
R44,link_group,global route,8.8,0.0,9.8,2 edges,not run,not recorded,working tree on 07ad199 (clock step repair without downsizing)
R45,link_group,final and GDS,56.9,0.0,10.7,2 edges,0,not recorded,working tree on 07ad199 (setup repaired after the tree only on a miss)
R46,link_group,final and GDS,21.6,0.0,10.5,not recorded,0,not recorded,working tree on 07ad199 (SRAM feed driver sized up)
R47,link_group,final and GDS,52.5,0.0,11.5,not recorded,0,6973.1,21a9ff5
R48,lsync_top,final and GDS,2.6,0.0,4.7,not recorded,0,not recorded,working tree on 07ad199 (placer's repairs not kept at the top)
R49,lsync_top,final and GDS,3.0,0.0,6.5,not recorded,0,not recorded,21a9ff5
R50,lsync_top,final and GDS,0.5,0.0,7.3,not recorded,0,not recorded,working tree on 21a9ff5 (setup and hold repaired together on a miss)
R51,lsync_top,final and GDS,41.3,0.0,6.8,not recorded,0,not recorded,working tree on 21a9ff5 with the RTL of 91a29b3
R52,lsync_top,final and GDS,27.8,0.0,7.0,not recorded,0,not recorded,working tree on 21a9ff5 with the RTL of bab84c0
R53,link_group,final and GDS,12.0,0.0,10.3,2 edges,0,6937.4,working tree on f914ef2
R54,lsync_top,final and GDS,14.7,0.0,7.5,1 edge,0,12562.2,working tree on f914ef2 with the RTL of bab84c0
R55,link_group,final and GDS,17.7,0.0,10.1,not recorded,not recorded,7077.5,working tree on 9295d87 (spares with one tie a group)
R56,lsync_top,final and GDS,29.9,0.0,6.8,not recorded,not recorded,12351.1,working tree on 9295d87 (spares with one tie a group)
R57,link_group,final and GDS,46.1,0.0,10.3,not recorded,not recorded,7303.2,working tree on 9295d87 (a tie for each spare input)
R58,link_group,final and GDS,41.5,0.0,11.6,not recorded,not recorded,not recorded,working tree on 7cb373d (placement repair without buffering)
R59,lsync_top,final and GDS,4.6,0.0,7.2,not recorded,not recorded,not recorded,working tree on 7cb373d
R60,link_group,final and GDS,14.9,0.0,10.4,2 edges,0,7040.3,221324f
R61,lsync_top,final and GDS,16.0,0.0,7.4,1 edge,0,12662.8,221324f
P4,lsync_top,final,4.1,0.0,7.1,0 edges,0,12687.0,working tree on b106ae0 with the top netlist of the RTL of 47714d7
M1,link_group,metal-only change to GDS,17.6,0.0,10.1,not run,0,7077.5,working tree on 7cb373d on the base of R55 (new next states at the D pins; 165 pins over the transition limit)
M2,link_group,metal-only change to GDS,28.2,0.0,10.3,not run,0,7181.5,working tree on 2108388 on a base of the working tree on 2108388 (push_complete gated toward frame_stored too)
M3,link_group,metal-only change to GDS,28.2,0.0,10.3,not run,0,7181.5,4dc893e on a base of the working tree on 2108388
M4,link_group,metal-only change to GDS,12.0,0.0,12.5,not run,0,7072.7,4dc893e on a base of the working tree on 03b18e8
R62,link_group,final and GDS,24.2,0.0,10.8,not recorded,0,not recorded,working tree on 221324f (SRAM clock buffers six rows apart)
R63,link_group,final and GDS,28.2,0.0,10.3,not recorded,0,7181.5,2905c77
R63,lsync_top,final and GDS,18.9,0.0,6.4,not recorded,0,not recorded,2905c77
R64,link_group,final and GDS,12.0,0.0,12.5,not recorded,0,7072.7,working tree on 2905c77 (routed repair recovers area)
R64,lsync_top,final and GDS,9.6,0.0,7.0,not recorded,0,12520.4,working tree on 2905c77 (routed repair recovers area)
R65,link_group,final and GDS,1.8,0.0,11.1,not recorded,0,6927.6,99527fa
R65,lsync_top,final and GDS,2.1,0.0,8.3,not recorded,0,12129.7,99527fa
R66,link_group,final and GDS,14.1,0.0,11.4,4 edges,0,6775.5,062addc
R66,lsync_top,final and GDS,1.5,0.0,8.7,1 edge,0,12053.5,062addc
M5,link_group,metal-only change to GDS,14.1,0.0,11.4,not run,0,6775.5,4dc893e on the base of R66 (23 pins over the transition limit)
M6,link_group,metal-only change to GDS,14.1,0.0,11.4,not run,0,6775.5,working tree on 802b512 on the base of R66 (stricter slew model; 11 pins over the transition limit)
M7,link_group,metal-only change to GDS,-13.2,not recorded,11.6,not run,0,not recorded,working tree on 802b512 on the base of R66 (new buffers with the base cells kept in place; no pin over the limit)
M8,link_group,metal-only change to GDS,6.5,0.0,12.5,not run,0,7072.7,ce73945 on the base of R64 (stricter slew model; 16 pins over the transition limit)
E1,lsync_top,final and GDS,-16.0,-16.0,7.8,not recorded,0,11964.1,working tree on dbd9884 (the top's flow SDC aims scan_in[0] to [2] 40 ps further; the partition as R64)
R67,link_group,final and GDS,0.9,0.0,12.1,2 edges,0,6726.0,d97b56d (one dont-use list in every step; spares by reach at placement with a 14 um floor and one tie a group)
R67,lsync_top,final and GDS,5.4,0.0,8.4,not recorded,0,12170.5,d97b56d
R68,link_group,final and GDS,2.4,0.0,11.4,not recorded,0,6743.9,working tree on ecc8722 (registers out of the spares' reach sized up to x3 after the clock tree and kept)
R69,link_group,final and GDS,57.3,0.0,11.9,not recorded,0,6982.8,fdf58bf (as R68 and a BUFx4 behind each register still out of reach)
R69,lsync_top,final and GDS,7.9,0.0,8.6,not recorded,0,12397.2,fdf58bf
R70,link_group,final and GDS,7.1,0.0,12.7,not recorded,0,6781.2,working tree on fdf58bf (spare group of 12 cells; sizing aims at 56 ps and buffering at 58 ps)
R70,lsync_top,final and GDS,3.9,0.0,8.2,not recorded,0,12187.0,working tree on fdf58bf
R71,link_group,final and GDS,8.6,0.0,12.5,not recorded,0,6780.6,working tree on fdf58bf (as R70 and every register that keeps its own load kept at its cell after the reach step)
R71,lsync_top,final and GDS,12.9,0.0,8.5,not recorded,0,12175.1,working tree on fdf58bf
R72,link_group,final and GDS,3.7,0.0,10.2,not recorded,0,6820.2,working tree on fdf58bf (as R71 with the buffered registers kept at their cells too)
R72,lsync_top,final and GDS,3.1,0.0,8.3,not recorded,0,12309.4,working tree on fdf58bf
R73,link_group,final and GDS,3.0,0.0,10.7,not recorded,0,6850.5,working tree on fdf58bf (as R72 with the sizing aimed at 52 ps)
R73,lsync_top,final and GDS,4.0,0.0,8.8,not recorded,0,12189.0,working tree on fdf58bf
R74,lsync_top,final and GDS,1.0,0.0,7.2,not recorded,0,12216.6,working tree on 05b1a9d (outputs' hold aimed 10 ps beyond their budget in layout; the partition as R73)
R75,lsync_top,final and GDS,25.1,0.0,8.5,not recorded,0,12274.3,7e1902b (as R74 and paths into the partitions aimed 25 ps beyond setup; scan inputs without setup in layout; the partition rebuilt equal to R73)
R76,link_group,final and GDS,2.7,0.0,10.0,not recorded,not recorded,6844.0,working tree on f9d5742 (models with their derates in the checks; registers with less than 40 ps after the tree left free)
R77,link_group,final and GDS,35.1,0.0,9.3,not recorded,not recorded,6957.4,working tree on f9d5742 (repairs after the tree aim at 16 ps; registers with less than 60 ps left free)
R78,lsync_top,final and GDS,26.3,0.0,8.1,not recorded,not recorded,12487.1,working tree on f9d5742 (on R77; no 25 ps on the partition clock pins)
R79,link_group,final and GDS,19.9,0.0,9.3,not recorded,not recorded,6957.4,working tree on f9d5742 (as R77 with the flavour recovery after the routed repair)
R80,link_group,final and GDS,19.9,0.0,9.3,not recorded,not recorded,not recorded,working tree on f9d5742 (R79 rebuilt from the tree after a script change of the top)
R81,lsync_top,final and GDS,-23.6,-23.6,8.0,not recorded,not recorded,12388.2,working tree on f9d5742 (on R80; no output hold aim; clock gates out of the reach; the worst path scan_in[0] without its layout false path; functional +18.9)
R82,link_group,final and GDS,19.9,0.0,9.3,not recorded,not recorded,not recorded,working tree on f9d5742 (flavour recovery checks every output)
R83,lsync_top,final and GDS,17.0,0.0,8.4,not recorded,not recorded,11942.9,working tree on f9d5742 (on R82)
R84,link_group,final and GDS,19.9,0.0,9.3,not recorded,not recorded,not recorded,working tree on f9d5742 (flavour recovery checks the edges at the inputs too)
R85,lsync_top,final and GDS,18.8,0.0,7.5,not recorded,not recorded,12056.8,working tree on f9d5742 (on R84; registers with less than 30 ps left free)
R86,link_group,final and GDS,18.4,0.0,10.3,not recorded,0,6829.3,working tree on f9d5742 (registers that reach their group at SDFHx1 RVT left free)
R87,lsync_top,final and GDS,19.4,0.0,7.5,not recorded,not recorded,12112.0,working tree on f9d5742 (on R86)
R88,lsync_top,final and GDS,19.0,0.0,7.7,not recorded,not recorded,12315.0,working tree on f9d5742 (as R87 with reach margins of 12 and 6 ps)
R89,link_group,final and GDS,18.4,0.0,10.3,not recorded,0,6829.3,working tree on f9d5742 (R86 rebuilt from the tree; DEF equal)
R90,lsync_top,final,19.0,0.0,7.7,not recorded,not recorded,12315.0,working tree on f9d5742 (second delay buffer for early output groups; none taken; DEF equal to R88; stopped before GDS)
R91,link_group,final and GDS,18.4,0.0,10.3,not recorded,0,6829.3,working tree on f9d5742 (R86 rebuilt from the tree; DEF equal)
R92,lsync_top,final and GDS,18.7,0.0,8.1,not recorded,0,12312.1,working tree on 813436a with the flow that caff61a commits (on R91; BUFx12f_ASAP7_75t_SL ahead of every late buffer of the output registers)
R93,link_group,final and GDS,18.4,0.0,10.3,not recorded,0,6829.3,working tree on caff61a (R91 rebuilt from the tree for R94; a copy of the build folder)
R94,lsync_top,final and GDS,18.7,0.0,8.0,not recorded,not recorded,12306.7,working tree on caff61a (BUFx12f roots behind the clock gates; port registers 35.4 ps from the mean at SS; not kept)
R95,link_group,final and GDS,19.8,0.0,12.2,3,0,6518.0,working tree on f5396f7 with the flow that 82ace54 commits (gates at the middle of their banks; branch roots BUFx6f to BUFx24)
R96,lsync_top,final and GDS,18.5,0.0,8.9,1,0,12839.8,working tree on 82ace54 (on R95; trunk share 86.5% by the former count; two slew violations at a full adder's sum)
R97,lsync_top,final and GDS,19.4,0.0,8.8,1,0,12824.9,working tree on 59aa363 (on R95; no wide rules on the clock nets; buffers with slow inputs moved beside their drivers; trunk share 89.2% by the former count; the full adder's sum still at 80.6 ps)
R98,link_group,final and GDS,19.8,0.0,12.0,3,0,6373.7,working tree on cc8797a (one-drive outputs over 55 ps behind a buffer; reach finish 3 ps below the limit; a gate output at 40.4 ps behind a BUFx16f root)
R99,link_group,final and GDS,19.7,0.0,11.5,2,0,6364.3,working tree on cc8797a with the flow that d1a9cca commits (branch roots resized where a gate passes 30 ps; gates 37.5 ps at most; SRAMs 152.9 to 239.8 ps at SS)
R100,lsync_top,final and GDS,19.5,0.0,8.0,1,0,13170.9,working tree on d1a9cca (on R99; 10,040 hold buffers; flat setup -18.5 ps at the outputs, flat skew 134.6 ps and 192.5 ps with the SRAM clock pins)
R101,link_group,final and GDS,19.4,0.0,8.5,2,0,6439.2,working tree on 654fc32 (each SRAM beside the free tree buffer nearest the mean less 5 ps; SRAMs 216.3 to 241.0 ps at SS; a partition output register at 59.4 ps of reach)
R102,link_group,final and GDS,16.4,0.0,11.7,1,0,6432.1,working tree on 654fc32 (SRAM aim 20 ps ahead; reach aims 2 ps lower; SRAMs 202.6 to 221.8 ps at SS)
R103,lsync_top,final and GDS,18.9,0.0,5.0,1,0,13351.2,working tree on 654fc32 (on R102; flat skew 140.4 ps and 152.7 ps with the SRAM clock pins; flat hold +3.0 ps at FF into the output registers; 8,114 hold buffers)
R104,lsync_top,final and GDS,19.1,0.0,8.3,1,0,13074.8,working tree on 654fc32 (on R102 rebuilt equal; two BUFx12f ahead of each partition clock pin; flat skew 121.6 ps and 129.4 ps; flat output hold +3.2 ps at FF)
R105,link_group,clock tree,-12.9,not recorded,8.5,not recorded,not recorded,not recorded,working tree on 4e7fc38 (SRAM aim 12 ps ahead; an SRAM at 253.9 ps at SS; stopped after the tree)
R106,lsync_top,final and GDS,18.9,0.0,7.7,1,0,13205.6,working tree on 4e7fc38 (on R102 rebuilt equal; one BUFx12f ahead of each partition clock pin; flat skew 127.4 ps and 139.8 ps; flat hold +6.1 ps at FF; a full adder's sum at 67.8 ps)
R107,link_group,final and GDS,16.3,0.0,11.7,not recorded,0,not recorded,working tree on 1a38799 (one-drive outputs guarded from 48 ps and buffers moved from 48 ps: 144 moved; a clock gate at 39.5 ps; its top stopped)
R108,lsync_top,clock tree,not recorded,not recorded,not recorded,not recorded,not recorded,not recorded,working tree on 1a38799 (on R107; stopped when the move limit was split off)
R109,link_group,final and GDS,16.8,0.0,11.7,1,0,not recorded,working tree on 1a38799 (buffers moved only past 55 ps; gates 38.6 ps at most)
R110,lsync_top,final and GDS,18.1,0.0,9.7,1,0,13095.3,working tree on 1a38799 (on R109; flat skew 112.8 ps and 125.1 ps with the SRAM clock pins; flat setup +5.9 ps; a full adder's sum at 61.7 ps)
R111,link_group,final and GDS,18.4,0.0,12.2,1,0,6482.9,working tree on 1a38799 with the flow that 69be1d8 commits (one-drive outputs guarded from 40 ps: 730; gates 37.3 ps at most; reach 57.0 ps)
R112,lsync_top,final and GDS,3.0,0.0,8.7,1,0,13140.7,working tree on 1a38799 with the flow that 69be1d8 commits (on R111; the worst path from a gated count to a total on the history clock; flat skew 131.4 ps and 143.4 ps; flat setup +3.0 ps)
R113,link_group,global route (stopped in detailed routing),-11.2,not recorded,not recorded,not recorded,not run,not recorded,working tree on fd755be (the offset step and the slot adder in one cycle: sweep_slot 11.2 ps short; stopped for aa16afe)
R114,link_group,final and GDS,19.1,0.0,10.4,not recorded,0,6881.1,"working tree on aa16afe (43,483 cells: 1,634 more rebuffers than R111 and 1,344 more synthesized cells)"
R115,lsync_top,final and GDS,-2.1,-2.1,7.8,not recorded,0,13284.7,working tree on aa16afe (on R114; a gated error count to a running total through a full-adder chain with a guard buffer at each stage)
R116,link_group,final and GDS,18.8,0.0,12.3,not recorded,0,6810.5,"working tree on 389d0af (42,899 cells; hold buffers 2,591)"
R117,lsync_top,final and GDS,-87.7,not recorded,4.6,not recorded,0,not recorded,"working tree on 389d0af (on R116; 81,053 cells and 6,689 hold buffers; the error totals' full-adder chains with a guard and a repair buffer at each stage)"
R118,link_group,final and GDS,16.8,0.0,12.3,not recorded,0,not recorded,working tree on d2b834a with the gate nets on the trunk layers (trunk 97.0% through the gates; spares 2.03% at placement: 63 groups)
R119,lsync_top,final and GDS,-120.6,not recorded,not recorded,not recorded,0,not recorded,"working tree on b316ec8 (on R118; synthesized with 40 ps more setup margin and the full adder: 86,585 cells; -126.0 ps at global route)"
R120,lsync_top,final and GDS,19.3,0.0,7.0,1,0,13113.6,"working tree on b316ec8 with the top synthesized without the full adder (on R118; 46,683 synthesized and 77,103 placed cells; strip 49.80%)"
R121,link_group,final and GDS,17.4,0.0,12.1,2,0,6940.0,"7bd945f (spare cover points that later points reach dropped: 61 groups and 1.96%; 42,158 cells; trunk 96.9%; clock pins 37.4 ps at most)"
R122,lsync_top,final and GDS,19.7,0.0,8.6,1,0,13186.2,"7bd945f (on R121; 77,943 cells and 7,398 hold buffers; trunk 93.3%; clock pins 34.8 ps at most)"
R123,link_group,final and GDS,19.1,0.0,11.5,not recorded,0,not recorded,fd755be in a worktree of its own at 4 threads (trunk 91.3% through the gates and 95.6% with a gate's pin as a sink; gate nets 83.5% on M5 and M6)
R124,link_group,final and GDS,17.0,0.0,11.6,not recorded,0,not recorded,fd755be in a worktree of its own at 4 threads with the gate nets on the trunk layers (from R123's clock tree; trunk 97.0%; gate nets 99.4% on M5 and M6)
R125,lsync_top,final and GDS,4.9,0.0,8.7,not recorded,0,not recorded,fd755be in a worktree of its own at 4 threads (on R124; trunk 86.9% through the gates; gate nets 66.9% on M6 and M7)
R126,lsync_top,final and GDS,6.0,0.0,7.0,not recorded,0,not recorded,fd755be in a worktree of its own at 4 threads with the gate nets on the trunk layers (from R125's clock tree; trunk 93.9%; a full adder's sum output at 62.1 ps)
R127,link_group,final and GDS,18.4,0.0,not recorded,not recorded,0,6482.9,"c03b3c0 rebuilt in a worktree of its own at 4 threads (40,382 cells and 2,168 hold buffers: R111's figures; the comparison base of release 1.6's partition)"
R128,link_group,final and GDS,20.0,0.0,9.8,1,0,7074.9,"305b886 (the shared-slot mend; 43,919 cells and 3,200 hold buffers, 1,375 of them at the SRAM write data pins; SRAM clock pins 179.5 to 229.6 ps; trunk 96.7%)"
R129,lsync_top,final and GDS,19.3,0.0,8.5,1,0,13174.5,"305b886 (on R128; 77,826 cells and 7,507 hold buffers; trunk 93.4%; flat setup +10.8 ps, flat skew 134.6 ps)"
R130,link_group,final and GDS,17.7,0.0,12.3,1,0,6997.0,"75efe09 with flow/trials/sram_buffer_beside_pin.patch: each SRAM's clock buffer beside its clock pin (42,923 cells and 2,211 hold buffers; SRAM clock pins 177.4 to 205.0 ps, none buffered by the routed repair); not kept"
R131,lsync_top,final and GDS,19.1,0.0,7.2,1,0,13414.2,"75efe09 with flow/trials/sram_buffer_beside_pin.patch (on R130; 80,910 cells and 9,396 hold buffers; flat setup -9.8 ps, flat hold -0.5 ps at FF, flat skew 144.7 ps); not kept"
R132,link_group,final and GDS,19.5,0.0,6.2,not recorded,0,6990.6,"541164c with release 1.7's flow (43,202 cells and 2,733 hold buffers; SRAM clock pins 173.5 to 219.9 ps)"
R133,lsync_top,final and GDS,18.8,0.0,7.3,not recorded,0,12994.5,"541164c on R132 (75,763 cells and 5,445 hold buffers; partition clock pins 11.8 ps apart; flat skew 127.7 ps, 147.2 ps with the SRAMs, flat hold +5.0 ps)"
R134,link_group,final and GDS,18.3,0.0,10.4,not recorded,0,6950.5,"541164c with each SRAM's buffer beside its clock pin (42,646 cells and 2,124 hold buffers; 4 SRAM buffer inputs over the 40 ps clock edge limit, up to 46.8 ps); not kept"
R135,lsync_top,final and GDS,19.3,0.0,6.2,not recorded,0,12863.7,"541164c on R134 without the output registers' delay buffer (74,422 cells; flat skew 115.6 ps and 130.2 ps, flat output hold +1.3 ps); not kept"
R136,link_group,final and GDS,17.8,0.0,11.8,not recorded,0,6972.1,"541164c with each SRAM's buffer 0.6 of the way to its pin (42,696 cells and 2,159 hold buffers; two SRAM buffers on one feed at 42.2 ps); not kept"
R137,lsync_top,final and GDS,19.1,0.0,5.1,not recorded,0,13236.7,"541164c on R136, partition pins and the output registers' late leaves balanced on the global route (77,609 cells and 7,083 hold buffers; flat skew 127.3 ps and 140.8 ps); not kept"
R138,link_group,final and GDS,16.7,0.0,8.4,not recorded,0,6994.6,"541164c with each SRAM's buffer 0.3 of the way to its pin (42,856 cells and 2,385 hold buffers; the routed repair buffered 5 of 8 SRAM clock nets); not kept"
R139,link_group,final and GDS,19.4,0.0,11.4,not recorded,0,6965.8,"541164c with the flow of 83f5e03: 0.6 of the way, no shared feed within 30 ps of the aim (42,703 cells and 2,182 hold buffers; SRAM clock pins 179.2 to 215.0 ps, none buffered by the routed repair)"
R140,lsync_top,final and GDS,17.8,0.0,9.6,not recorded,0,13032.5,"541164c on R139 with the partition pins balanced on the global route (76,404 cells; one balanced pin came 12 ps late once routed; flat skew 121.4 ps, flat setup +2.2 ps); not kept"
R141,lsync_top,final and GDS,16.8,0.0,7.5,not recorded,0,13200.5,"541164c on R139 without the output delay buffer and the outputs' hold held in layout at 1.10 times the mean at FF (79,281 cells; flat skew 116.0 ps, flat setup -20.6 ps); not kept"
R142,lsync_top,final and GDS,18.1,0.0,9.5,not recorded,0,13035.6,"541164c on R139 with release 1.7's top flow (76,434 cells and 6,056 hold buffers; flat skew 118.2 ps, 132.2 ps with the SRAMs, flat setup +18.1 ps, flat hold +8.0 ps)"
R143,lsync_top,final and GDS,19.1,0.0,5.6,not recorded,0,12866.2,"541164c on R139 without the output delay buffer, the outputs' hold from sign-off's register and at 1.10 times the mean less 10 ps (74,988 cells; flat skew 112.5 ps, flat setup -16.3 ps, flat hold +4.2 ps); not kept"
R144,link_group,final and GDS,16.8,0.0,7.2,not recorded,0,6950.8,"541164c with a second SRAM buffer for every 8 ps of lead (42,692 cells and 2,231 hold buffers; SRAM clock pins 185.9 to 212.9 ps); not kept"
R145,lsync_top,final and GDS,17.2,0.0,8.5,not recorded,0,13110.3,"541164c on R144 with release 1.7's top flow (76,726 cells; top mean latency 381.2 ps at SS against 363.2 ps in R142; flat skew 127.8 ps and 136.0 ps); not kept"
R146,link_group,final and GDS,19.4,0.0,11.4,not recorded,0,6965.8,"8b6e2c4: R139 with the nine cells of the reset path into g_lane[2].u_lane.u_align.window[25] in the SLVT flavour (timing views and abstract byte for byte those of R139; the release layout, rebuilt by the release run)"
R147,link_group,final and GDS,18.3,0.0,12.3,not recorded,not recorded,6999.9,"64e3d3e: every register over a block taken at the nearest row in the spare cover (61 groups, 732 of 37,479 cells, 1.95%; 43,226 cells); an SRAM buffer's input edge 41.1 ps at SS routed, over 40; not kept"
R148,lsync_top,final and GDS,19.4,0.0,9.2,not recorded,not recorded,12930.2,"64e3d3e on R147 (74,334 cells; partition 2's clock pin 16.4 ps ahead of the latest; flat skew 127.4 ps and 135.1 ps, flat setup +18.3 ps, flat hold +3.2 ps); not kept"
R149,link_group,final and GDS,17.2,0.0,6.1,not recorded,not recorded,7018.2,"64e3d3e with the SRAM buffers 0.5 of the way (43,298 cells; the routed repair buffered four SRAM clock nets; worst clock edge 39.1 ps); not kept"
R150,lsync_top,final and GDS,18.7,0.0,8.4,not recorded,not recorded,13093.1,"64e3d3e on R149 (76,694 cells; flat skew 122.6 ps and 130.1 ps, flat setup +16.7 ps, flat hold +2.2 ps); not kept"
R151,link_group,final and GDS,18.0,0.0,11.6,not recorded,not recorded,6879.8,"64e3d3e with the stronger SRAM feeds of 81be4e3 (43,352 cells, 2,845 hold buffers against R146's 2,182; worst clock edge 38.1 ps); not kept"
R152,lsync_top,final and GDS,17.0,0.0,8.7,not recorded,not recorded,12978.5,"64e3d3e with 81be4e3's levelling on R151 (76,032 cells; two pins took a buffer; flat skew 117.0 ps and 125.4 ps, flat setup +11.6 ps, flat hold +5.5 ps; block 336,144 cells, over 334,599); not kept"
R153,link_group,final and GDS,7.6,0.0,11.5,not recorded,0,6995.6,"81be4e3: release 1.8's cover with the off-row register judged at the nearest row (62 groups, 744 of 37,529 cells, 1.98%; 42,606 cells; worst setup on the rd_data output ports against their budget); the release layout"
R154,lsync_top,final and GDS,18.6,0.0,8.1,not recorded,0,13052.1,"81be4e3 on R153 (77,008 cells, no pin levelled; flat skew 120.1 ps and 136.5 ps, flat setup +17.05 ps, flat hold +6.47 ps; block 332,644 cells); the release layout"
