run,date,commit,stage,clk_wns_ps,clk_tns_ps,aclk_wns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,note
001,2026-12-19,ce52d8b,detailed place,-9.4,-9.4,met,-6.4 (ideal clock),n/a,n/a,4062,28491,first full RTL; outline 207.792 x 159.840 um
002,2026-12-20,4860e38,clock tree,-45.0,-140.7,88.1,5.3,n/a,n/a,n/a,n/a,SRAM gates left to the tree builder on leaf nets; 5033 hold buffers; aclk 173 ps ahead of clk
003,2026-12-20,4860e38,clock tree,-51.0,-207.2,148.6,7.2,n/a,n/a,n/a,n/a,SRAM gates beside their SRAMs and hung early; aclk balanced by 7 cells; 1487 hold buffers
004,2026-12-20,4860e38,global route,-54.1,-220.5,168.9,10.5,2815,n/a,4428,n/a,stock reserve 0.25; overflow in both read bands
005,2026-12-20,4860e38,global route,-54.7,-177.8,162.7,10.3,78,n/a,4413,n/a,reserve 0.18 on M2 and 0.10 above; one track over at the slice columns
006,2026-12-20,4860e38,detailed route,n/a,n/a,n/a,n/a,78,19,4413,n/a,side halos on inner SRAM faces; markers at SRAM bottom corners and stacked M4 supply bars
007,2026-12-20,4860e38,detailed route,n/a,n/a,n/a,n/a,89,33,4490,n/a,rows below each column and 0.072 um stack gap; markers left at the upper SRAM top corners
008,2026-12-20,4860e38,final,-30.2,-76.5,185.5,5.2,92,0,4470,29945,rows within a row of SRAM top and bottom cut; sign-off setup -29.2 ps and shift removal -47.9 ps
009,2026-12-20,4860e38,final,-28.8,-102.9,190.2,2.9,72,0,4476,30134,reset pin delays; sign-off setup func SS -27.5 ps (4 ends) and hold +2.3 ps; recorded in runs/signoff.csv
010,2026-12-20,cd08955,sign-off,15.7,0,152.8,4.9,92,0,4424,28826,gate enables off the ports; sign-off passes all but a stale pending row and record
011,2026-12-20,09d2231,sign-off,15.7,0,152.8,4.9,92,0,4424,28826,frozen RTL and outline; SIGNOFF PASS; figures recorded in runs/signoff.csv
012,2026-12-20,f4408ee,sign-off,15.7,0,152.8,4.9,92,0,4424,28826,make signoff in a clean clone with an empty HOME; SIGNOFF PASS (29 passed); figures equal to run 011
013,2026-12-20,6c37068,sign-off,15.7,0,152.8,4.9,92,0,4424,28826,make signoff in a clean clone after the bench answered the mutant survivors; SIGNOFF PASS; mutants 96.7% and 100%
014,2026-12-20,436b6c8+fence,final (scratch),-58.5,-1446.7,136.1,5.6,n/a,0,n/a,n/a,capture and request registers fenced to the south band; worse; not kept
015,2026-12-20,14a1d04+wip,sign-off slack,-16.1,-174.0,132.1 (flow),6.0,n/a,n/a,n/a,n/a,reset synchronizers assert at an edge; 25 ps pin skew in the constraints; fill_req_ready paths miss (runs/015 and runs/022)
016,2026-12-20,14a1d04+wip,sign-off slack,8.4,0,120.7 (flow),-0.4,n/a,n/a,n/a,n/a,gates of port registers delayed to the mean less 10 ps; scan_in[7] timed against clk misses hold
017,2026-12-20,14a1d04+wip,sign-off slack,-14.7,-116.9,133.9 (flow),6.0,n/a,n/a,n/a,n/a,scan chain 7 against aclk; hold repair margin 10 ps
018,2026-12-20,14a1d04+wip,sign-off slack,-9.5,-28.2,133.9 (flow),6.6,n/a,n/a,n/a,n/a,via cuts with the kit's resistance; repair on the routed design
019,2026-12-20,14a1d04+wip,sign-off slack,-2.7,-2.7,67.7 (flow),6.8,n/a,n/a,n/a,n/a,repair settings: area priced at 20% and ends within reach closed
020,2026-12-20,14a1d04+wip,sign-off slack,-2.7,-2.7,n/a,6.8,n/a,n/a,n/a,n/a,more rounds of the routed repair; no change
021,2026-12-20,14a1d04+wip,sign-off slack,0.8,0,n/a,6.5,n/a,n/a,n/a,n/a,gates of port registers aimed at the mean itself
022,2026-12-20,feb8381,sign-off,14.4,0,112.8 (flow),6.9,75,0,4420,28736,all 13 gates of port registers judged; SIGNOFF PASS (28 passed) with --record; figures in runs/signoff.csv
023,2026-12-20,3abb424,sign-off,14.4,0,112.8 (flow),6.9,75,0,4420,28736,make signoff in a clean clone with an empty HOME; SIGNOFF PASS (29 passed); figures equal to run 022
024,2026-12-20,7dc7a84+wip,global route,-17.8 to +25.5 (flow),n/a,n/a,n/a,0 to 538,n/a,n/a,n/a,"trials a to n of global routing alone: read and rotate register gaps, select cells beside them, M2 out of the count over the slice columns, rotate column heights, without the stock repair after global routing; see runs/024"
025,2026-12-20,78aa9ff,sign-off,27.4,0,45.4 (flow),8.1,0,0,4590.8,31719,"fill request port stage, south port band, full scan, routed clock trees evened; all checks pass but record, figures then written with --record"
026,2026-12-20,72dbc56,sign-off,27.4,0,45.4 (flow),8.1,0,0,4590.0,31702,"make signoff in a clean clone with an empty HOME; SIGNOFF PASS (29 passed, record included); CI passed in another clean clone"
027,2026-12-20,72dbc56,sign-off,27.4,0,45.4 (flow),8.1,0,0,4590.0,31702,"signoff --release on the build of run 026; SIGNOFF PASS (29 passed), nothing open: release 1.0"
028,2026-12-20,9b4378f,sign-off (power only),27.4 (run 026),0,45.4 (flow),8.1 (run 026),0,n/a,4590.0,31702,"release 1.0 rebuilt; workload power 41.494 mW at SS against the new 40.0 mW goal; power by class and unit, workload activity counts and candidate fixes"
029,2026-12-20,0763e40+wip,sign-off (power slack clocks electrical),30.1,0,n/a,9.9,0,n/a,n/a,n/a,"per-bank SRAM enables (offset-0 second bank, 16-wide g0+3 write left out), per-bank write register gates, per-texel read gates, SSD operand AND (folded away by synthesis); 39.395 mW"
030,2026-12-20,0763e40+wip,global route,n/a,n/a,n/a,n/a,21,n/a,n/a,n/a,"run 029 with held-word compare per SRAM and a lane operand register; 12,296 SRAM clocks on the workload; flow stopped on overflow"
031,2026-12-20,0763e40+wip,global route,n/a,n/a,n/a,n/a,20,n/a,n/a,n/a,"one eight-texel read register, column spread over the read band"
032,2026-12-20,0763e40+wip,global route,n/a,n/a,n/a,n/a,32,n/a,n/a,n/a,"merged read register at the even SRAMs' pins"
033,2026-12-20,0763e40+wip,global route,n/a,n/a,n/a,n/a,35,n/a,n/a,n/a,"bank selected within each half before the half select"
034,2026-12-20,0763e40+wip,global route,n/a,n/a,n/a,n/a,31,n/a,n/a,n/a,"run 033 without the lane operand register"
035,2026-12-20,0763e40+wip,global route,n/a,n/a,n/a,n/a,18,n/a,n/a,n/a,"even and odd texels at their own SRAMs' pins as two slices"
036,2026-12-20,0763e40+wip,global route,n/a,n/a,n/a,n/a,44,n/a,n/a,n/a,"run 035 with the bank selects placed beside the SRAM pins"
037,2026-12-20,0763e40+wip,global route,n/a,n/a,n/a,n/a,25,n/a,n/a,n/a,"run 035 with the half selected first (experiment copy)"
038,2026-12-20,0763e40+wip,global route,n/a,n/a,n/a,n/a,13,n/a,n/a,n/a,"release 1.0's two read registers with per-texel gates, held-bank flag from the pass sequencer"
039,2026-12-20,0763e40+wip,global route,n/a,n/a,n/a,n/a,17,n/a,n/a,n/a,"run 038 with release 1.0's two read register gates"
040,2026-12-20,0763e40+wip,GDS (power),n/a,n/a,n/a,n/a,0,0,n/a,n/a,"run 039 with the upper-layer reserve at 0.05; 38.952 mW"
041,2026-12-20,0763e40+wip,global route,n/a,n/a,n/a,n/a,9,n/a,n/a,n/a,"run 038 with the upper-layer reserve at 0.05 (experiment copy)"
042,2026-12-20,22f6159,sign-off,11.9,0,141.2 (flow),7.3,0,0,4276.7,27521,"run 040 with the hold buffers swapped for delay cells on the routed design; 38.796 mW"
043,2026-12-20,b552e79,sign-off,11.9,0,141.2 (flow),7.3,0,0,4276.7,27521,"make signoff in a clean clone with an empty HOME; SIGNOFF PASS (29 passed, record included), 38.796 mW; CI passed in another clean clone"
044,2026-12-20,b552e79,sign-off,11.9,0,141.2 (flow),7.3,0,0,4276.7,27521,"signoff --release on the build of run 043; SIGNOFF PASS (29 passed), nothing open: release 1.1"
045,2026-12-20,cbbfabb+reserve,global route,n/a,n/a,n/a,n/a,17,n/a,n/a,n/a,"release 1.1 with the upper-layer reserve at 0.10: 29 edges at the first route, 17 after the second (experiment copy)"
046,2026-12-20,cbbfabb+wip,global route,n/a,n/a,n/a,n/a,30,n/a,n/a,n/a,"run 045 with the result registers held south of the reference SRAMs: 17, then 30 (experiment copy)"
047,2026-12-20,cbbfabb+wip,global route,n/a,n/a,n/a,n/a,33,n/a,n/a,n/a,"run 045 with the rotate column against the inner SRAM face: 18, then 33 (experiment copy)"
048,2026-12-20,cbbfabb+wip,global route,n/a,n/a,n/a,n/a,25,n/a,n/a,n/a,"run 047 with the rotate registers in the rows between the read and write pin bands: 22, then 25 (experiment copy)"
049,2026-12-20,cbbfabb+wip,global route,n/a,n/a,n/a,n/a,32,n/a,n/a,n/a,"runs 046 and 048 together: 24, then 32 (experiment copy)"
050,2026-12-20,c7a908f,GDS,21.4 (flow),0,141.2 (flow),8.0 (flow),0,0,n/a,n/a,"release 1.1 with hold buffers kept on paths short of setup slack (16 of 2,233); fill_req_ready +16.1 to +20.4 ps (timer on the final netlist)"
051,2026-12-20,72dbc56,sign-off (slack),27.4,0,n/a,8.1,0,0,n/a,n/a,"release 1.0 rebuilt at 8 threads for the setup analysis; equals run 026's slack figures"
052,2026-12-20,9464dec+wip,global route,n/a,n/a,n/a,n/a,22,n/a,n/a,n/a,"run 045 with the write registers in bit order beside their wd_in pins: 17, then 22; a region over each channel instead failed global routing with 8,519 edges over (experiment copies)"
053,2026-12-20,c7a908f+wip,GDS,21.4 (flow),0,141.2 (flow),8.0 (flow),0,0,n/a,n/a,"spare groups in free sites of the routed design with the hold-buffer keep of run 050: 12 port figures of the views moved by up to 29 ps, so that keep was reverted; a first build with the spare flip-flops on clock leaves failed hold by 3.7 ps (experiment copies)"
054,2026-12-20,fa286fb,GDS and views,17.1 (flow),0,141.2 (flow),8.3 (flow),0,0,4339.8,28015,"release candidate: release 1.1's flow with 38 spare groups after the routed repair; views within 0.5 ps of release 1.1's; route checks and check-selftest passed"
055,2026-12-20,fa286fb,ECO variant sign-off,11.9,0,n/a,7.3,n/a,0,4339.8,28015,"make eco-test on run 054: 0 cells added or moved, 7 nets rerouted, SIGNOFF PARTIAL with 22 checks passed (function group not run), 11 min 8 s"
056,2026-12-20,fa286fb,sign-off,11.9,0,141.2 (flow),7.3,0,0,4339.8,28015,"make signoff in a clean clone with an empty HOME: SIGNOFF PASS, 30 passed, 38.797 mW; the same DEF as run 054, byte for byte"
052a,2026-12-20,5785a9d+wip,global route,n/a,n/a,n/a,n/a,11,n/a,n/a,n/a,"M6 straps out of the SRAM pin bands at a 32.4 um pitch: 12/11, 9/9, 3/5 at 0.10 over three densities; not taken (experiment copies)"
052b,2026-12-20,5785a9d+wip,global route,n/a,n/a,n/a,n/a,2,n/a,n/a,n/a,"run 052a with the half selects beside the read registers: 1/2, 9/11, 5/5 at 0.10; not taken (experiment copies)"
057,2026-12-20,fa286fb,sign-off (record),11.9,0,n/a,7.3,0,0,4339.8,28015,"sign-off with --record on run 056's build: SIGNOFF PASS, 29 passed; runs/signoff.csv now holds release 1.2's figures"
058,2026-12-20,1fc70db,ECO variant sign-off,11.9,0,n/a,7.3,n/a,0,4339.8,28015,"make eco-test again with the flow's routing layers in the stage and the digest check: same spares, edits and 7 nets, SIGNOFF PARTIAL with 22 checks passed, 15 min 6 s beside two sign-off runs"
059,2026-12-20,2177107,sign-off,11.9,0,141.2 (flow),7.3,0,0,4339.8,28015,"make signoff in a clean clone with an empty HOME: SIGNOFF PASS (30 passed, record included), 38.797 mW, 15 min 15 s; the same DEF as runs 054 and 056; .ci/run passed in another clean clone in 6 min 21 s"
060,2026-12-20,2177107,sign-off,11.9,0,141.2 (flow),7.3,0,0,4339.8,28015,"signoff --release on the build of run 059: SIGNOFF PASS (30 passed), nothing open: release 1.2"
061,2026-12-20,22bb99f,sign-off timing (grade's clocks on release 1.2),-79.2,n/a,n/a,7.3,n/a,n/a,4339.8,28015,"release 1.2's layout timed at 833 ps with the grade's configuration: 294 endpoints fail setup at SS (lanes -79.2, adder tree -68.0, gate enables -67.7); hold and other corners pass"
062a,2026-12-20,22bb99f+wip,global route (grade),-96.7 (flow),n/a,n/a,n/a,5,n/a,n/a,n/a,"grade's synthesis at 833 ps, flow as the 1.06 GHz part: repair chased the free scan enable at the clock gates' SE pins"
062c,2026-12-20,22bb99f+wip,global route (grade),5.9 (flow),n/a,n/a,n/a,3,n/a,n/a,n/a,"scan enable timed from the edge, SLVT loaded: 5,689 threshold changes after the tree"
062d,2026-12-20,22bb99f+wip,global route (grade),12.0 (flow),n/a,n/a,n/a,3,n/a,n/a,n/a,"scan enable timed from the edge, RVT and LVT only"
062f-062y,2026-12-20,22bb99f+wip,global route (grade),n/a,n/a,n/a,n/a,6 to 26,n/a,n/a,n/a,"M6 gap, untimed routing, column scan chains, taller rotate column, 1.06 GHz netlist, write-register regions: none reached 0 edges (run 062's record)"
062z1,2026-12-20,22bb99f+wip,sign-off timing and layout (grade),18.9,0,n/a,7.8,3,0,4437.4,29822,"run 062d routed past 3 global-route edges: 0 DRT markers, 41.7 mW, 0 SLVT; clk 13.5 ps after aclk"
063,2026-12-20,a8fc625,final and own checks (grade),20.5 (flow),0,n/a,9.1 (flow),3,0,n/a,29838,"make final GRADE=fast with the routed aclk balance (gap -3.3 ps); own route checks pass but grt-check (3 edges); views read back within budget"
064,2026-12-20,24d9706,sign-off (1.06 GHz),11.9,0,n/a,7.3,0,0,4339.8,28015,"make signoff --record in a clean clone: SIGNOFF PASS (29 passed), release 1.2's DEF byte for byte, views within 0.5 ps of 1.1, 21 min 50 s beside another run"
068,2026-12-20,24d9706,ECO variant sign-off (grade),20.3,0,n/a,7.9,n/a,0,4438.8,29838,"make eco-test GRADE=fast: 0 cells added or moved, 7 nets rerouted, frozen 4 of 4, SIGNOFF PARTIAL with 22 checks passed, 16 min 18 s"
065,2026-12-20,6a18734,sign-off (1.20 GHz grade),19.3,0,n/a,6.6,3,0,4438.8,29838,"make signoff GRADE=fast --record in a clean clone, third attempt: SIGNOFF PASS (29 passed), run 063's DEF by the release digest, 41.70 mW, 17 min 2 s; grt-check fails (3 edges), the listed miss"
069,2026-12-20,02d55ce,sign-off (1.06 GHz),11.9,0,n/a,7.3,0,0,4339.8,28015,"make signoff in a clean clone of release 1.3: SIGNOFF PASS (30 passed, record included), release 1.2's DEF by the digest with wiring, 19 min 17 s"
070,2026-12-20,02d55ce,sign-off --release (1.20 GHz grade),19.3,0,n/a,6.6,3,0,4438.8,29838,"signoff --release on run 065's build: SIGNOFF PASS (30 passed), nothing open, 11 min 43 s"
071,2026-12-20,02d55ce,CI,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,".ci/run in a clean clone with an empty HOME: passed in 12 min 4 s beside two sign-off runs, the grade's synthesis, proof, placement and early checks included"
072,2026-12-20,02d55ce,sign-off --release (1.06 GHz),11.9,0,n/a,7.3,0,0,4339.8,28015,"signoff --release on run 069's build: SIGNOFF PASS (30 passed), nothing open, 9 min 1 s"
073,2026-12-20,bc73753..4c0918f,global route (compact candidates),n/a,n/a,n/a,n/a,1 to 681,n/a,n/a,n/a,"twenty compact floorplans through global routing: outline 208.170 x 127.980 um kept (073a), channels 26.4 um (073j), accumulators below the pin bands (073o); first route / flow figure at 0.05 from 1/16 to 681/561; runs/073"
074,2026-12-20,126f481..b43c6e1,final (compact candidates),+15.5 to +20.6 (flow),0,n/a,+7.8 to +8.2 (flow FF),4 to 24,0,n/a,n/a,"five candidates to GDS: 074d (M6 out of the pin bands, kept for run 075) and 074e (released grid, kept for release 1.4) passed every own check; 074b failed the own clock skew (70.8 ps)"
075,2026-12-20,6724bb7,sign-off (compact; set aside),3.9,0,n/a,6.9,16,0,4428.8,30060,"make signoff PART=compact --record in a clean clone (second attempt; the first at da3d3d5 stopped in check-selftest): SIGNOFF PASS (29), 39.54 mW, drop 2.43% VDD and 2.48% VSS, 35 min 34 s; set aside for the drop"
076,2026-12-20,6724bb7,sign-off (1.06 GHz),11.9,0,n/a,7.3,0,0,4339.8,28015,"make signoff --record in a clean clone: SIGNOFF PASS (29), release 1.2's DEF by the digest, 36 min 22 s"
077,2026-12-20,6724bb7,sign-off (1.20 GHz grade),19.3,0,n/a,6.6,3,0,4438.8,29838,"make signoff GRADE=fast --record in a clean clone: SIGNOFF PASS (29), release 1.3's DEF by the digest, 35 min 51 s"
078,2026-12-20,712463a,sign-off --release (1.06 GHz),11.9,0,n/a,7.3,0,0,4339.8,28015,"signoff --release on run 076's build: SIGNOFF PASS (30), 26 min 38 s; superseded by run 085"
079,2026-12-20,712463a,sign-off --release (1.20 GHz grade),19.3,0,n/a,6.6,3,0,4438.8,29838,"signoff --release on run 077's build: SIGNOFF PASS (30), 26 min 45 s; superseded by run 086"
080,2026-12-20,712463a,ECO test (compact; set aside),4.2,0,n/a,6.9,n/a,0,4428.8,30060,"make eco-test PART=compact on run 075's build: SIGNOFF PARTIAL (22 passed), frozen 4 of 4, 28 min 32 s; set aside with run 075"
081,2026-12-21,b43c6e1,sign-off ir and power (compact 074e),n/a,n/a,n/a,n/a,23,n/a,4351.4,28653,"signoff --only ir,power on run 074e: drop 1.14% VDD and 1.02% VSS, 39.48 mW"
082,2026-12-21,b43c6e1,sign-off (compact),25.7,0,n/a,7.0,23,0,4351.4,28653,"make signoff PART=compact --record in a clean clone: SIGNOFF PASS (29), 39.48 mW, drop 1.14% and 1.02%, grt-check fails (23 edges), the listed miss; 34 min 16 s"
083,2026-12-21,b43c6e1,sign-off (1.06 GHz),11.9,0,n/a,7.3,0,0,4339.8,28015,"make signoff --record in a clean clone: SIGNOFF PASS (29), release 1.2's DEF by the digest, 34 min 20 s"
084,2026-12-21,b43c6e1,sign-off (1.20 GHz grade),19.3,0,n/a,6.6,3,0,4438.8,29838,"make signoff GRADE=fast --record in a clean clone: SIGNOFF PASS (29), release 1.3's DEF by the digest, 34 min 38 s"
085,2026-12-21,eef75d2,sign-off --release (1.06 GHz),11.9,0,n/a,7.3,0,0,4339.8,28015,"signoff --release on run 083's build: SIGNOFF PASS (30), nothing open, 36 min 6 s beside runs 086 and 087"
086,2026-12-21,eef75d2,sign-off --release (1.20 GHz grade),19.3,0,n/a,6.6,3,0,4438.8,29838,"signoff --release on run 084's build, second attempt: SIGNOFF PASS (30), nothing open, 12 min 42 s; the first ended with the routing check killed for memory beside five other jobs"
087,2026-12-21,eef75d2,sign-off --release (compact),25.7,0,n/a,7.0,23,0,4351.4,28653,"signoff --release on run 082's build: SIGNOFF PASS (30), nothing open, 35 min 13 s"
088,2026-12-21,eef75d2,ECO test (compact),25.7,0,n/a,7.0,n/a,0,4351.4,28653,"make eco-test PART=compact on run 082's build, second attempt: SIGNOFF PARTIAL (22 passed), 0 cells added, removed, resized or moved, 7 nets rerouted, frozen 4 of 4, 14 min 32 s; the first was killed for memory"
089,2026-12-21,fcd430b,final (compact rebuild),n/a,n/a,n/a,n/a,23,0,4351.4,28653,"make final PART=compact and make release-digest in a clean clone: layout_digest PASS against run 082's release digest, 5 min 33 s"
090,2026-12-21,8357f35,CI,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,".ci/run in a clean clone with an empty HOME: passed in 10 min 43 s, the compact part's synthesis (equal to the 1.06 GHz part's netlist), placement and early checks included"
091a,2026-12-21,a62398f,ECO trial (1.06 GHz),11.9,0,n/a,7.3,0,0,4339.8,28015,"revision B's change mapped onto 17 spares of the base layout rebuilt from 2177107 (digest PASS); 38 nets with changed pins, 53 with changed wires; sign-off --only logic,timing,layout,decks: SIGNOFF PARTIAL, 22 passed"
091b,2026-12-21,a62398f,ECO trial (1.20 GHz grade),19.3,0,n/a,6.6,3,0,4438.8,29838,"revision B on the base rebuilt from 02d55ce (digest PASS); 39 and 45 nets; sign-off --only logic,timing,layout,decks: SIGNOFF PARTIAL, 22 passed"
091c,2026-12-21,a62398f,ECO trial (compact),25.7,0,n/a,6.8,23,0,4351.4,28653,"revision B on the base rebuilt from 8357f35 (digest PASS); 39 and 64 nets; sign-off --only logic,timing,layout,decks: SIGNOFF PARTIAL, 22 passed"
092,2026-12-21,5f37075,sign-off (1.06 GHz),11.9,0,n/a,7.3,0,0,4339.8,28015,"make signoff --record in a clean clone: base from 2177107 (digest PASS), revision B ECO, views, own checks; first sign-off SIGNOFF FAIL (28) with the routing rule deck killed for memory, 37 min 12 s; the sign-off step again alone: SIGNOFF PASS (29), 11 min 37 s; 59 nets rerouted, 0 cells changed"
093,2026-12-21,5f37075,sign-off (1.20 GHz grade),19.3,0,n/a,6.6,3,0,4438.8,29838,"make signoff GRADE=fast --record in a clean clone: base from 02d55ce (digest PASS), revision B: SIGNOFF PASS (29), 38 min 1 s; 47 nets rerouted, 0 cells changed"
094,2026-12-21,5f37075,sign-off (compact),25.7,0,n/a,6.8,23,0,4351.4,28653,"make signoff PART=compact --record in a clean clone: base from 8357f35 (digest PASS), revision B: SIGNOFF PASS (29), 36 min 26 s; 66 nets rerouted, 0 cells changed"
095,2026-12-21,bcd032a,rebuild (three parts),n/a,n/a,n/a,n/a,n/a,0,n/a,n/a,"make base eco eco-digest for each part in clean clones: release digests 1.2, 1.3, 1.4 and revision B's 1.5 digests matched, wiring included; 7 min 9 s, 7 min 29 s, 7 min 26 s"
096,2026-12-21,7d7e214,sign-off --release (1.06 GHz),11.9,0,n/a,7.3,0,0,4339.8,28015,"signoff --release on run 092's build: SIGNOFF PASS (30), nothing open, 21 min 47 s"
097,2026-12-21,7d7e214,sign-off --release (1.20 GHz grade),19.3,0,n/a,6.6,3,0,4438.8,29838,"signoff --release on run 093's build: SIGNOFF PASS (30), nothing open, 21 min 48 s"
098,2026-12-21,7d7e214,sign-off --release (compact),25.7,0,n/a,6.8,23,0,4351.4,28653,"signoff --release on run 094's build: SIGNOFF PASS (30), nothing open, 14 min 46 s, alone"
099,2026-12-21,d8bc445,CI,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,".ci/run in a clean clone of release 1.5 with an empty HOME, alone: passed in 12 min 8 s (the same at bcd032a beside two sign-off runs: 18 min 12 s)"
100,2026-12-21,574e04f,ECO test (1.06 GHz),11.9,0,n/a,7.3,0,0,4339.8,28015,"make eco-test in run 092's clone: the case of run 055 in the base folder with release 1.2's scripts; case test FAIL on the release RTL and PASS patched; SIGNOFF PARTIAL (22 passed), 10 min 50 s"
101,2026-12-21,142948b,global route (deep candidates),-11.8,-11.8,504.5,n/a,0,n/a,n/a,n/a,"seven floorplan candidates of the deep part through global route on the frozen outline and netlist, 4 threads; kept H (read column gap 1.62 um): 0 gcell edges at 0.05 and 3 at 0.10, placed setup -11.8 ps at ideal clocks; A 23/26, B 30/21, C 28/20, D 16/27, G 9/8; the hook's stale-marker fault found and fixed"
102a,2026-12-21,142948b,GDS (deep),6.0,0,n/a,6.9,0,0,n/a,39037,"floorplan H to GDS, 8 threads: sign-off slack, electrical, power (40.32 mW) and ir (0.73%) PASS; own route checks PASS; views' port check FAIL (fill return -13.5 ps, command -3.6 ps)"
102b,2026-12-21,142948b,GDS (deep),n/a,n/a,n/a,9.0,2,0,n/a,n/a,"25-ps port margin in the layout flow only: views fill request -9.4 ps, fill return -7.5 ps; 2 gcell edges; dropped"
102c,2026-12-21,628160e,GDS (deep),14.8,0,n/a,2.6,0,0,n/a,n/a,"flow figures; port trim at 10 ps of hold kept: 349 hold cells off, views fill return -3.9 ps"
102d,2026-12-21,628160e,GDS (deep),25.5,0,n/a,6.9,0,0,5646.2,38544,"port trim at 6 ps of hold kept: 493 hold cells off, views worst +4.2 ps; sign-off slack, electrical, routing, drc, lvs PASS; own route checks and grt-check PASS"
103,2026-12-21,4824637,sign-off (deep),25.5,0,n/a,6.9,0,0,5646.2,38544,"make signoff PART=deep --record in a clean clone: layout from this tree, own checks and self-tests, SIGNOFF PASS (28), 51 min 1 s beside run 104; largest process 9.9 GB, machine at most 39.2 GB"
104,2026-12-21,4824637,sign-off (1.06 GHz),11.9,0,n/a,7.3,0,0,4339.8,28015,"make signoff --record in a clean clone: base from 2177107 (digest PASS), revision B ECO, views, own checks; SIGNOFF PASS (29), 46 min 43 s beside run 103"
105,2026-12-21,4824637,sign-off (1.20 GHz grade),19.3,0,n/a,6.6,3,0,4438.8,29838,"make signoff GRADE=fast --record in a clean clone: base from 02d55ce (digest PASS), revision B: SIGNOFF PASS (29), 43 min 11 s beside run 106"
106,2026-12-21,4824637,sign-off (compact),25.7,0,n/a,6.8,23,0,4351.4,28653,"make signoff PART=compact --record in a clean clone: base from 8357f35 (digest PASS), revision B: SIGNOFF PASS (29), 39 min 35 s beside run 105"
107,2026-12-21,17e5c77,rebuild (four parts),n/a,n/a,n/a,n/a,n/a,0,n/a,n/a,"clean clones: make base PART=deep from 4824637 matched the release 1.6 digest (8 min 23 s); make base eco eco-digest of the released parts matched their release and 1.5 digests, wiring included (10 min 24 s, 13 min 58 s, 5 min 48 s)"
108,2026-12-21,e4a269c,sign-off --release (deep),25.5,0,n/a,6.9,0,0,5646.2,38544,"signoff --release on run 103's build: SIGNOFF PASS (29), nothing open, 34 min 15 s beside run 109"
109,2026-12-21,e4a269c,sign-off --release (1.06 GHz),11.9,0,n/a,7.3,0,0,4339.8,28015,"signoff --release on run 104's build: SIGNOFF PASS (30), nothing open, 28 min 47 s beside run 108"
110,2026-12-21,e4a269c,sign-off --release (1.20 GHz grade),19.3,0,n/a,6.6,3,0,4438.8,29838,"signoff --release on run 105's build: SIGNOFF PASS (30), nothing open, 32 min 34 s beside runs 109 and 111 and CI"
111,2026-12-21,e4a269c,sign-off --release (compact),25.7,0,n/a,6.8,23,0,4351.4,28653,"signoff --release on run 106's build: SIGNOFF PASS (30), nothing open, 28 min 23 s beside run 110 and CI"
112,2026-12-21,e4a269c,CI,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,".ci/run in a clean clone of release 1.6 with an empty HOME, beside runs 110 and 111: passed in 34 min 56 s"
113,2026-12-21,ff6a681,CI,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,".ci/run alone in a clean clone of ff6a681 (records after release 1.6) with an empty HOME: passed in 22 min 33 s"
114,2026-12-21,0a17422,CI,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,".ci/run alone in a clean clone of release 1.6 with each line time-stamped: passed in 25 min 17 s; step times in the record"
115,2026-12-21,"2177107, 02d55ce, 8357f35",global route (revision B),-2.5,n/a,n/a,n/a,0,n/a,n/a,n/a,"revision B's bases routed again with the fixed hook: 0, 3 and 23 edges at 0.05 (the released counts), 20, 8 and 34 at 0.10; setup is placed, 1.06 GHz part"
116,2026-12-21,44f55cb+,global route (candidates),18.7,0,n/a,n/a,9,n/a,n/a,n/a,"revision C floorplan candidates A to G and c A to c C; B kept (9 edges at 0.05, placed setup +18.7 ps), c A for the compact part (10)"
117,2026-12-21,316941c,final (closure),20.8,0,110.5,8.2,11,0,n/a,n/a,"closure builds of the three parts; port gates nearest the mean fixed the clk skew (63.4 to 34.5 ps); a compact build passed the whole sign-off; frozen failed on a moved pin"
118,2026-12-21,e1674e0 to 4685eaa,tests and proofs,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"bench against revision B, two proofs against revision B's RTL, mutant proofs, scan-then-functional runs, make revb (digests matched), the metal change with its frozen and equivalence checks, CI in lanes (11.1 min under load)"
119,2026-12-21,316941c,sign-off (1.06 GHz),15.7,0,n/a,5.6,11,0,4407.2,29085,"make signoff --record, revision C: SIGNOFF PASS (29), 47 min 5 s beside run 120"
120,2026-12-21,316941c,sign-off (1.20 GHz grade),17.0,0,n/a,8.0,14,0,4384.1,28637,"make signoff --record, revision C: SIGNOFF PASS (29), 45 min 27 s beside run 119"
121,2026-12-21,316941c,sign-off (compact),29.8,0,n/a,4.3,10,0,4385.3,29057,"make signoff --record, revision C: SIGNOFF PASS (29), 1 h 13 min 30 s, its sign-off step held for 31 min"
122,2026-12-21,316941c,sign-off (deep),25.5,0,n/a,6.9,0,0,5646.2,38544,"make signoff PART=deep --record: SIGNOFF PASS (28), layout matched the release 1.6 digest, 1 h 5 min 37 s"
123,2026-12-21,316941c,final + slack/power (attempts),15.7,0,n/a,7.6,n/a,n/a,n/a,n/a,"1.06 GHz attempts: delay cells at SRAM pins (no change, 39.578 mW), hold margin 10 ps (+7.6 ps at FF, same setup and power); not released"
124,2026-12-21,c7dd119,sign-off --release (1.06 GHz),15.7,0,n/a,5.6,11,0,4407.2,29085,"signoff --release on run 119's build: SIGNOFF PASS (30), 31 min 55 s beside run 125"
125,2026-12-21,c7dd119,sign-off --release (1.20 GHz grade),17.0,0,n/a,8.0,14,0,4384.1,28637,"signoff --release on run 120's build: SIGNOFF PASS (30), 30 min 53 s beside run 124"
126,2026-12-21,c7dd119,sign-off --release (compact),29.8,0,n/a,4.3,10,0,4385.3,29057,"signoff --release on run 121's build: SIGNOFF PASS (30), 26 min 5 s beside run 127"
127,2026-12-21,c7dd119,sign-off --release (deep),25.5,0,n/a,6.9,0,0,5646.2,38544,"signoff --release on run 122's build: SIGNOFF PASS (29), 30 min 45 s beside run 126"
128,2026-12-21,c7dd119,rebuilds,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"make final layout-digest of the four parts (all matched their release digests) and make revb of the three released parts (1.2/1.3/1.4 and 1.5 digests matched, wiring included)"
129,2026-12-21,c7dd119,CI,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,".ci/run alone in a clean clone of release 1.7 with an empty HOME: passed in 6 min 57 s, 26 steps in six lanes"
130,2026-12-21,c7dd119,metal change (1.06 GHz),n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"make eco of metal revision bit 0 on the release 1.7 layout: frozen (base_layers, pins, pin_order, outline: 0 changes; 2 nets rerouted), equiv and rtl passed"
131,2026-12-22,3168d69,power trace,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"sign-off power of revision B's rebuild (38.797 mW) against release 1.7 (39.579 mW) by unit, class and net group: the fill select nets into the write registers in their channels +1.03 mW, write nets -0.29 mW"
132,2026-12-22,3168d69,global-route trace,n/a,n/a,n/a,n/a,11/14/10,n/a,n/a,n/a,"every edge over at 0.05 is M6 across the reference inner SRAMs' read band; the line carries 1139 of 1181 tracks (revision B 1142), two thirds of the band rotated outputs"
133,2026-12-22,3168d69,worst paths,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"five worst setup at SS and hold at FF of each part, release 1.7 and revision B, with causes"
134,2026-12-22,3168d69,drop trace,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"worst drop at clock gates in a 21.6-um gap of M7 to M9; one M7 pair in each gap keeps every part within its share by the grid analysis"
135,2026-12-22,d8592f2,candidates (global route and routed),+18.5 to +37.1,0,n/a,+0.2 to +13.9,0 to 49,0,n/a,n/a,"candidates over 4 to 12 draws: medians 2.5 to 33.5 edges at 0.05; zero-edge draws taken (1.06 GHz D 0, grade G 8, compact G 9); drop within shares with M7 at 10.8 um; write registers south drew more power"
136,2026-12-22,97f2666,sign-off (1.06 GHz),28.7,0,n/a,15.2,0,0,4471.5,30352,"make signoff --record, release 1.8: SIGNOFF PASS (29), 49 min 2 s; earlier runs at cb519d5 (own clock check, draw 0) and 1316b22 (tie-cell self-test) failed"
137,2026-12-22,cb519d5,sign-off (1.20 GHz grade),22.5,0,n/a,8.3,0,0,4436.5,29425,"make signoff GRADE=fast --record, release 1.8: SIGNOFF PASS (29), 41 min 4 s; the first run was killed when memory ran out"
138,2026-12-22,cb519d5,sign-off (compact),18.5,0,n/a,9.0,0,0,4379.2,28973,"make signoff PART=compact --record, release 1.8: SIGNOFF PASS (29), 41 min 43 s"
139,2026-12-22,1316b22,sign-off (deep),25.5,0,n/a,6.9,0,0,5646.2,38544,"make signoff PART=deep --record: SIGNOFF PASS (28), layout matched the release 1.6 digest; the first run was killed when memory ran out"
140,2026-12-22,95a0554,sign-off --release (1.06 GHz),28.7,0,n/a,15.2,0,0,4471.5,30352,"signoff --release on run 136's build: SIGNOFF PASS (30), 27 min 45 s beside run 141"
141,2026-12-22,95a0554,sign-off --release (1.20 GHz grade),22.5,0,n/a,8.3,0,0,4436.5,29425,"signoff --release on run 137's build: SIGNOFF PASS (30), 27 min 53 s beside run 140"
142,2026-12-22,95a0554,sign-off --release (compact),18.5,0,n/a,9.0,0,0,4379.2,28973,"signoff --release on run 138's build: SIGNOFF PASS (30), 22 min 36 s beside run 143"
143,2026-12-22,95a0554,sign-off --release (deep),25.5,0,n/a,6.9,0,0,5646.2,38544,"signoff --release on run 139's build: SIGNOFF PASS (29), 28 min 7 s beside run 142"
144,2026-12-22,94e5c08,rebuilds,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"make final layout-digest of the four parts (release 1.8 and 1.6 digests matched), make rel17 of the three released parts (release 1.7 digests matched, that release's metal change ran) and make revb (1.2/1.3/1.4 and 1.5 digests matched), wiring included; commits 1316b22 to 94e5c08"
145,2026-12-22,95a0554,metal change (1.06 GHz),n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"make eco of metal revision bit 0 on the release 1.8 layout: frozen (base_layers, pins, pin_order, outline: 0 changes; 2 nets rerouted), equiv and rtl passed; new wire 1.96 um (32.89 um at release 1.7)"
146,2026-12-22,95a0554,CI,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,".ci/run alone in a clean clone of release 1.8 with an empty HOME: passed in 7 min 0 s, 26 steps in six lanes"
147,2026-12-22,e2fd795,candidates (global route and routed),+14.9 to +28.4,0,n/a,+2.4 to +13.3,0 to 42,0,n/a,n/a,"three forms of the AXI reset's response enable judged by sign-off's crossings and the views; revision D's layouts over 9 to 11 placement draws and 24 tie cell draws each: zero-edge draws at 0.05 in the grade (placement 6) and compact part (7), fewest 6 and 1 in the 1.06 GHz and deep parts"
148,2026-12-22,edbe347,sign-off (1.06 GHz),25.3,0,n/a,8.0,6,0,4367.7,28685,"make signoff --record, release 1.9: 28 checks passed, coverage killed when memory ran out beside three runs; coverage alone then passed on the build; drop within share"
149,2026-12-22,c57e473,sign-off (deep),21.5,0,n/a,5.9,1,0,5550.4,37527,"make signoff PART=deep --record at c57e473, stopped at the own clock report (FF mean latency 24.8 ps apart) and spare count (2.01%); the rest by hand, the sign-off step at ea5612a after the first was killed when memory ran out: SIGNOFF PASS (28), drop within share"
150,2026-12-22,93e1df8,sign-off (1.20 GHz grade),14.9,0,n/a,7.2,0,0,4374.2,28593,"make signoff GRADE=fast --record, release 1.9: SIGNOFF PASS (29), drop within share; the first run at edbe347 failed shift-mode hold at FF by 3.9 ps, mended by the routed delay cell swap"
151,2026-12-22,edbe347,sign-off (compact),27.6,0,n/a,10.1,0,0,4364.4,28788,"make signoff PART=compact --record, release 1.9: SIGNOFF PASS (29), drop within share"
152,2026-12-22,939a971,sign-off --release (1.06 GHz),25.3,0,n/a,8.0,6,0,4367.7,28685,"signoff --release on run 148's build: SIGNOFF PASS (30), 37 min 21 s beside two runs"
155,2026-12-23,42281d5,sign-off --release (compact),27.6,0,n/a,10.1,0,0,4364.4,28788,"signoff --release on run 151's build: SIGNOFF PASS (30), 29 min 10 s beside one run"
156,2026-12-22,edbe347,metal change (1.06 GHz),n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"make eco of metal revision bit 0 on run 148's release 1.9 layout, make eco-synth and make eco-checks: 2 nets rerouted, 0.43 um new wire (1.96 um at release 1.8), own route checks passed; its own sign-off (make eco-signoff) not run"
153,2026-12-23,7685e2c,sign-off --release (deep),n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"signoff --release on run 149's build: killed by the kernel when memory ran out beside run 154, after 6 min 34 s and 12 passed checks; not run again"
154,2026-12-23,299d5b2,sign-off --release (1.20 GHz grade),n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"signoff --release on run 150's build: killed by the kernel when memory ran out beside run 153, after 7 min 14 s and 13 passed checks; not run again"
157,2026-12-23,8fcfcb5,CI,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,".ci/run alone in a clean clone with an empty HOME: passed in 8 min 18 s, 29 steps in six lanes; an earlier run at edbe347 beside four other runs lost its two bench lanes when memory ran out"
158,2026-12-23,7b4510a,candidates (global route and routed),+3.8 to +23.1,0,n/a,+4.0 to +9.3,0 to 132,0,n/a,n/a,"1.06 GHz: vertical wires kept 2 and 4 um off the reference inner SRAMs' pin face over the read band: 3 and 0 edges at 0.05 at placement draw 1 (release 1.9's setting 6), 1 and 24 at draws 2 and 3; deep: aclk chain of LVT buffers balanced at both corners (clock report -3.1 and +5.3 ps) and spare groups at 32 um (1.71%), 1 to 15 edges over eight draws; face keep-out, M6 cut over the read columns and M2 counted over them at 0.8 left 2, 3 and 132; draw 8 kept with 6; 0.10 reserve: compact 18, deep 4"
159,2026-12-23,c872763,sign-off --release (1.20 GHz grade),14.9,0,n/a,7.2,0,0,4374.2,28593,"release 1.9's grade rebuilt in a clean clone (digest matched) and signoff --release: SIGNOFF PASS (30), 25 min 41 s alone; 8 edges at 0.10"
160,2026-12-23,7b4510a,sign-off (1.06 GHz),18.3,0,n/a,9.5,0,0,4374.5,28626,"make signoff --record, release 1.10: no edge over at 0.05 (36 at 0.10), SIGNOFF PASS (29) in 43 min 9 s, drop within share (least margin 0.066%)"
165,2026-12-23,c872763,mutant proofs (revision D),n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"make mutant-proofs (six proofs PASS, 5 min 48 s), make mutant-proofs-selftest (four miters FAIL on their bad inputs as intended), make equiv-mutant-id-select (PASS) on revision D's RTL in a clean clone"
161,2026-12-23,7b4510a,metal change (1.06 GHz),18.3,0,n/a,9.5,0,0,4374.5,28626,"make eco of metal revision bit 0 on run 160's release 1.10 layout, make eco-synth, make eco-checks: 2 nets rerouted, 0.43 um new wire, own route checks passed; make eco-signoff failed only sign-off's record check (no row for baeza_bms_eco), and again with --record: SIGNOFF PASS (29) in 33 min 35 s, drop within share (least margin 0.066%)"
162,2026-12-23,a5ecf13,sign-off --release (1.06 GHz),18.3,0,n/a,9.5,0,0,4374.5,28626,"release 1.10's 1.06 GHz part rebuilt in a clean clone (digest matched) and signoff --release: SIGNOFF PASS (30), 35 min 56 s beside one run"
163,2026-12-23,09f16a0,sign-off (deep),3.8,0,n/a,5.5,6,0,5608.3,37830,"make signoff PART=deep --record, release 1.10: digest matched, stopped at grt-check (6 edges over at 0.05, listed); the rest of the target by hand in the same clone: 4 edges at 0.10, every own check and self-test passed (clock report -3.1 and +5.3 ps, spares 1.71%), SIGNOFF PASS (28) in 34 min 35 s, drop within share (least margin 0.0019%)"
166,2026-12-23,e43f7b5,CI,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,".ci/run in a clean clone with an empty HOME, beside the deep part's release build: passed in 9 min 40 s, 29 steps in six lanes"
167,2026-12-23,e43f7b5,rebuild (grade and compact),n/a,n/a,n/a,n/a,0,n/a,n/a,n/a,"make final and make layout-digest of the grade and the compact part in clean clones of the release commit: both match their release 1.9 digests, wiring included"
164,2026-12-23,e43f7b5,sign-off --release (deep),3.8,0,n/a,5.5,6,0,5608.3,37830,"release 1.10's deep part rebuilt in a clean clone (digest matched) and signoff --release: SIGNOFF PASS (29), 22 min 21 s beside CI and two rebuilds; the part's own global-route target (6 edges at 0.05) stays missed"
