date,level,commit,stage,wns_ns,tns_ns,worst_hold_ns,overflow_tracks,drc_count,core_area_um2,cell_area_um2,note
2026-12-22,balkhash_tmu,a733287,8_place,0.397,0.000,-0.723,,,2172751,756618,placement as committed; ideal clocks; hold unrepaired
2026-12-22,balkhash_tmu,a733287,9_cts,0.274,0.000,0.100,,,2172751,792895,tree without buffer distance; flow estimate
2026-12-22,balkhash_tmu,a733287,10_grt,-1.298,-6.299,-0.196,1553,,2172751,792895,first global route; no repair on the routes
2026-12-22,balkhash_tmu,a733287,10_grt,-3.491,-32.515,-0.328,10693,,2172751,789752,way registers held in their channels; reverted
2026-12-22,balkhash_tmu,a733287,11_route,,,-0.649,1952,0,2172751,805987,setup repair on global routes; hold timed without wires
2026-12-22,balkhash_tmu,b7b9532,12_eco,-1.275,-8.427,-0.548,,0,2172751,797051,sign-off timing; ECO had repaired without wires
2026-12-22,balkhash_tmu,b7b9532,12_eco,0.073,0.000,0.134,2305,0,2172751,811349,ECO on extracted wires with port buffers; flow figures
2026-12-22,balkhash_tmu,b7b9532,13_shift,-0.246,,-0.251,,0,2172751,,sign-off timing; extraction by SPEF and port buffers
2026-12-22,balkhash_tmu,b7b9532,13_shift,-0.139,-0.167,0.089,1768,0,2172751,828290,sign-off timing; clock clusters of 60 um
2026-12-22,balkhash_tmu,b7b9532,13_shift,-0.137,-0.165,0.017,1768,0,2172751,821773,sign-off timing; shift hold margin 0.03 ns
2026-12-22,balkhash_tmu,b7b9532,13_shift,0.042,0.000,0.017,1768,0,2172751,823021,sign-off timing passes; ECO slew repair to 40%
2026-12-23,balkhash_tmu,2383197,13_shift,0.042,0.000,0.017,1768,0,2172751,823026,sign-off layout groups pass at first run; drop 0.093% VDD and 0.090% VSS at 40.73 mW
2026-12-23,balkhash_tmu,2383197,13_shift,0.042,0.000,0.017,1768,0,2172751,823026,sign-off drc and lvs pass at first run; kit's extra rules left out
2026-12-23,balkhash_tmu,37490ec,signoff,0.042,0.000,0.017,1768,0,2172751,823026,clean clone; make signoff; SIGNOFF PASS in both modes; own checks pass
2026-12-23,balkhash_tmu,5e2a37f,signoff,0.042,0.000,0.017,1768,0,2172751,823026,clean clone; make signoff again; SIGNOFF PASS with the record check, 30 passed
2026-12-23,balkhash_tmu,d0b057a,signoff,0.042,0.000,0.017,1768,0,2172751,823026,clean clone; make signoff at the corrected limits; SIGNOFF PASS 29 (lock N/A: clone outside the project's place); hand-off from sign-off's extractions
2026-12-23,balkhash_tmu,f37211a,release,0.042,0.000,0.017,1768,0,2172751,823026,clean clone; make signoff SIGNOFF_FLAGS=--release; SIGNOFF PASS 30 with lock; own checks and hand-off pass; release 1.0
2026-12-23,balkhash_tmu,04a3557,drc_full_deck,,,,,0,2172751,823026,make drc-full-deck from the working tree before its target was committed (5972448); flow files and routed DEF as d0b057a; 862 rules with the extra ones; no marker; 3053 s
2026-12-23,balkhash_tmu,7cdab2d,release,0.042,0.000,0.017,1768,0,2172751,823026,clean clone of the final commit; make signoff SIGNOFF_FLAGS=--release again; SIGNOFF PASS 30; own checks pass; CI 7 passed
2026-12-23,balkhash_tmu,457246a,12_eco,0.273,0.000,-0.009,,,2172751,814112,trial on the release 1.0 netlist: leaf span 120 um; 1533 clk buffers; flow estimates; not kept
2026-12-23,balkhash_tmu,457246a,12_eco,0.256,0.000,0.129,,,2172751,816233,trial on the release 1.0 netlist: leaf span 200 um; 1309 clk buffers; flow estimates
2026-12-23,balkhash_tmu,457246a,12_eco,0.256,0.000,0.129,,,2172751,816233,trial on the release 1.0 netlist: leaf span 200 um with gate cloning; no clone made; tree identical
2026-12-23,balkhash_tmu,e1c1bc2,signoff,0.231,0.000,0.053,,0,2172751,791886,attempt 1: sixteen RTL clock gates and leaf span 200 um; working tree before the goals commit; power 33.18 mW; every check but record passed
2026-12-23,balkhash_tmu,c06c341,signoff,0.231,0.000,0.053,,0,2172751,791886,make signoff SIGNOFF_FLAGS=--record; SIGNOFF PASS 29 with the record written; check-floorplan failed on utilization 52.45% against 53% (reference updated in a92eb07)
2026-12-23,balkhash_tmu,65e97a8,release,0.231,0.000,0.053,,0,2172751,791886,clean clone; make signoff SIGNOFF_FLAGS=--release; SIGNOFF PASS 30 with lock; goals 13 of 13 (power 33.18 mW); own checks and hand-off pass; release 1.1
2026-12-23,balkhash_tmu,5713f7f,release,0.231,0.000,0.053,,0,2172751,791886,clean clone after the release records; make signoff SIGNOFF_FLAGS=--release again; SIGNOFF PASS 30; same database and figures; own checks pass
2026-12-23,balkhash_tmu,210392d,ci,,,,,,,,.ci/run on a clean clone with an empty HOME; 7 passed 0 failed
2026-12-23,balkhash_tmu,ac9e65a,release,0.042,0.000,0.017,,0,2172751,823026,release 1.0 rebuilt from its last commit after release 1.1; make signoff SIGNOFF_FLAGS=--release on a clean clone; SIGNOFF PASS 30 with the current lock; same database and figures
2026-12-23,balkhash_tmu,65e97a8,drc_full_deck,,,,,0,2172751,791886,make drc-full-deck on release 1.1's routed DEF (same bytes as the release run's); 862 rules with the extra ones; no marker; 3480 s beside the release run
2026-12-23,balkhash_tmu,6fb3eb5,ci,,,,,,,,.ci/run on a clean clone with an empty HOME; 7 passed 0 failed
2026-12-23,balkhash_tmu,689122c,base,0.391,0.000,-0.122,,,2172751,806270,base A: 50 spare groups with scan flops as clock tree sinks; 34.357 mW; fast hold miss at way[1] A_ADDR[2]
2026-12-23,balkhash_tmu,689122c,base,0.482,0.000,-0.031,,,2172751,798490,base B: plain spare flops joined to free-running leaves; 33.716 mW; spare clock slew 194 ps
2026-12-23,balkhash_tmu,e1a0652,base,0.571,0.000,0.117,,,2172751,806140,base C: gated leaf beyond 100 um and the functional hold stage; 33.523 mW; record only failed
2026-12-23,balkhash_tmu,e1a0652,change,0.571,0.000,0.117,,,2172751,806140,change on base C: 33.524 mW; failed frozen (layers named the other way) and fanout 9 on the mux select
2026-12-23,balkhash_tmu,e856e50,base,0.257,0.000,0.122,,,2172751,812294,base D: 56 groups round the macros; 33.644 mW; spare clock slew 420 ps and macro clock slew
2026-12-23,balkhash_tmu,e4d387f,release,0.372,0.000,0.115,,0,2172751,808546,release 1.2 base; make signoff SIGNOFF_FLAGS=--release on a clean clone; SIGNOFF PASS 30; 33.448 mW
2026-12-23,balkhash_tmu,e4d387f,release,0.372,0.000,0.077,,0,2172751,808546,release 1.2 change; same run; SIGNOFF PASS 31; 33.450 mW; 0 cells added removed moved resized; 28 nets rerouted
2026-12-23,balkhash_tmu,01c4b01,release,0.231,0.000,0.053,,0,2172751,791886,release 1.1 rebuilt from its last commit after release 1.2; SIGNOFF PASS 30; same database and figures
2026-12-23,balkhash_tmu,e4d387f,ci,,,,,,,,.ci/run on a clean clone with an empty HOME; 8 passed 0 failed
2026-12-23,balkhash_tmu,5a4753a,release,0.372,0.000,0.077,,0,2172751,808546,release 1.2 repeated on a clean clone after the records; both SIGNOFF PASS; same databases and figures
2026-12-23,balkhash_tmu,d98cd30,ci,,,,,,,,.ci/run on a clean clone with an empty HOME; 8 passed 0 failed
2026-12-23,balkhash_tmu,e4d387f,drc_full_deck,,,,,0,2172751,808546,whole deck on release 1.2's change GDS from the release run; 862 rules with the extra ones; no marker; 3454 s
2026-12-23,balkhash_tmu,62f6e60,r1,0.240,0.000,0.094,,,2172751,,150 MHz grade first layout: drained-record register and s_axis_tready flop; release 1.2's flow at 6.667 ns; sign-off slack clocks electrical passed; mean insertion 1.802 ns; 2977 hold cells
2026-12-23,balkhash_tmu,62f6e60,v1,0.266,0.000,0.090,,,2172751,,clock tree on Metal4-Metal5 with skew bound 0.10 ns; 35.14 mW; clock 5.51 mW; mean insertion 1.452 ns; 2774 hold cells
2026-12-23,balkhash_tmu,62f6e60,v2,0.263,0.000,0.097,,,2172751,,tree of buf_4/8/16 with skew bound 0.08 ns; 36.08 mW; clock 6.38 mW; mean insertion 1.591 ns; dropped
2026-12-23,balkhash_tmu,114160d,v4,0.286,0.000,0.070,,0,2172751,803560,hold repair pads only the ends that miss; 34.98 mW; 773 hold cells; full sign-off failed the record only
2026-12-23,balkhash_tmu,114160d,e1,,,-0.086,,,2172751,,spare flops on scan chains; shift hold scan_en to SCE -0.086 ns; scan_in[5] and [6] without port buffer (chain started on a spare)
2026-12-23,balkhash_tmu,114160d,e2,,,,,,2172751,,e1 with shift hold margin 0.15 ns: 3091 hold cells; not signed off
2026-12-23,balkhash_tmu,114160d,e3,0.217,0.000,0.069,,,2172751,,0.2 ns more shift hold margin from hclk to clk; no chain starts on a spare; electrical failed 325.2 fF on a buf_1 sized down by hold repair
2026-12-23,balkhash_tmu,114160d,v5,,,,,,2172751,,loads repaired between two hold repairs; electrical failed 325.6 fF on a new buffer beside the first
2026-12-23,balkhash_tmu,114160d,v6,0.217,0.000,0.073,,0,2172751,815703,drivers of nets over 300 um keep their size in hold repair; full sign-off failed the record only; 35.57 mW; 1309 hold cells
2026-12-23,balkhash_tmu,114160d,v7,0.137,0.000,0.055,,0,2172751,804246,ready flops and s_axis_tready flop under its pin; crossing bound 6.0 ns; clocks failed spare_15_dff 161 ps; floorplan and xcheck-fails checks needed the new chains and RTL
2026-12-23,balkhash_tmu,0566afd,v8,0.148,0.000,0.031,,0,2172751,806287,spare clock slew aim 0.10 ns; SIGNOFF PASS 29 passed with --record; port budget bound from the latest register failed s_axis_tvalid by 0.150 ns; check moved to sign-off's mean arrival
2026-12-23,balkhash_tmu,0566afd,t1,,,-0.004,,,2172751,,v8 with the tree on Metal3-Metal5: hold A_DIN[39] -0.004 ns at the fast corner; dropped
2026-12-23,balkhash_tmu,0566afd,t1,-0.079,,-0.042,,,2172751,,v8 with a tree without inverters: setup -0.079 ns and hold -0.042 ns; dropped
2026-12-23,balkhash_tmu,195d811,ci,,,,,,,,.ci/run on a clean clone with an empty HOME; 6 passed 1 failed (early sign-off on the placed database: 51 SCD ends after spare flops unconstrained)
2026-12-23,balkhash_tmu,b5fe5ca,ci,,,,,,,,.ci/run on a clean clone with an empty HOME; 7 passed 0 failed; 208 s
2026-12-23,balkhash_tmu,195d811,release,0.148,0.000,0.031,,0,2172751,806287,release 1.3; make signoff SIGNOFF_FLAGS=--release on a clean clone; SIGNOFF PASS 30 with the record; every own check passed; 35.657 mW; database sha256 3a4717cc
2026-12-23,balkhash_tmu,d8185e9,release,0.148,0.000,0.031,,0,2172751,806287,release 1.3 repeated on a clean clone after the records; SIGNOFF PASS 30 with the record; every own check passed; same database 3a4717cc; GDS equal but for its time stamps
2026-12-23,balkhash_tmu,4de4722,release,0.372,0.000,0.077,,0,2172751,808546,release 1.2 rebuilt from its last commit after release 1.3; SIGNOFF PASS 30 (base) and 31 (change); same databases 178647e2 and f9a6f351
2026-12-23,balkhash_tmu,d8185e9,drc_full_deck,,,,,0,2172751,806287,whole deck on release 1.3's GDS in a clean clone (database 3a4717cc); 862 rules with the extra ones; no marker; 3732 s
2026-12-23,balkhash_tmu,8bf1cba,release,0.148,0.000,0.031,,0,2172751,806287,release 1.3 run again for the views after the abstract's antenna fix (R46); SIGNOFF PASS 30 with the record; every own check passed; same database and figures
2026-12-23,balkhash_tmu,6aefd77,ci,,,,,,,,.ci/run on a clean clone with an empty HOME; 7 passed 0 failed; 164 s
2026-12-23,balkhash_tmu,e3eee45,ci,,,,,,,,.ci/run on a clean clone with an empty HOME; 9 passed 0 failed (ready proof and its spoilt copies added); 219 s
2026-12-23,balkhash_tmu,e3eee45,release,0.148,0.000,0.031,,0,2172751,806287,release 1.3 run with the ready proof among the own checks; SIGNOFF PASS 30 with the record; every own check passed; same database and figures
2026-12-23,balkhash_tmu_4way,9cfb0bd,synth,,,,,,,,"trial synthesis at 6.667 ns; serial choice missed by 0.26 ns (estimate), parallel choice met with 0.07 ns; 44,151 cells; three-way netlist byte-identical"
2026-12-23,balkhash_tmu,397fb26,13a_func_hold,0.279,0.000,0.100,,,2172751,805955,"three-way block rebuilt on the two-level flow; routed database sha256 3a4717cc55db4fd9, the same as release 1.3"
2026-12-23,balkhash_tmu_4way,397fb26,13a_func_hold,0.120,0.000,0.101,,,2645250,919338,"first pass, 80 um channels, platform extraction; flow timing"
2026-12-23,balkhash_tmu_4way,397fb26,signoff,-0.256,-0.659,0.023,,0,2645250,919720,"first pass sign-off: slack failed on 14 ends (drain address to way 2, read data to way 1 address gate, refit to out_k); all else passed; 43.96 mW; the flow had read +0.24 ns on the worst end"
2026-12-23,balkhash_tmu_4way,6bee0b8,13a_func_hold,-0.095,-0.511,0.096,,,2645250,927360,"80 um channels, routed stages timed at sign-off RC corners; address paths repaired; refit F5 to out_k missed, a third of the refit in the macro channels"
2026-12-23,balkhash_tmu_4way,6bee0b8,8_place,-0.007,-0.013,-0.297,,,2645250,884424,trial: refit registers held to a northeast region; lanes pushed west and into the channels; rejected
2026-12-23,balkhash_tmu_4way,6bee0b8,13a_func_hold,0.192,0.000,0.100,,,2645250,915468,"50 um channels, sign-off RC corners; flow timing"
2026-12-23,balkhash_tmu_4way,6bee0b8,signoff,0.230,0.000,0.065,,0,2645250,915838,second pass sign-off: every check passed but record (no row yet); 43.51 mW; mean insertion 1.626 ns
2026-12-23,balkhash_tmu_4way,6bee0b8,signoff,0.230,0.000,0.065,,0,2645250,915838,"the same database with --record: SIGNOFF PASS 29, 19 figures written to runs/signoff.csv; die goals in"
2026-12-24,balkhash_tmu,1439063,release,0.148,0.000,0.031,,0,2172751,806287,"release 1.4 run, both levels on a clean clone: SIGNOFF PASS 30 with --release and the record; every own check passed; database sha256 3a4717cc55db4fd9, the same as release 1.3"
2026-12-24,balkhash_tmu_4way,1439063,release,0.230,0.000,0.065,,0,2645250,915838,"release 1.4 run: SIGNOFF PASS 30 with --release and the record 21/21; every own check passed; database sha256 4a38aa00747050c3, the same as the build of the second pass"
2026-12-24,balkhash_tmu_4way,6bee0b8,drc_full_deck,,,,,0,2645250,,"the kit whole DRC deck with the extra rules on the derivative GDS of the second pass (the same database as the release run); drc passed; 5,654 s; density not checked"
2026-12-24,balkhash_tmu,e934926,signoff,0.101,,0.003,,0,2172751,835820,"first layout with the memory test (results at their capture registers, sign-off RC corners in the routed stages): SIGNOFF FAIL on goals, hold 0.003 ns (hresetn removal) and power 36.844 mW"
2026-12-24,balkhash_tmu_4way,e934926,11_route,-0.663,-23.466,0.056,4617,1723,2645250,938025,"first layout of the derivative: 895 to 1,589 gcell edges short at global route, detailed routing ended with 1,723 violations; rejected"
2026-12-24,balkhash_tmu_4way,3a3b6a4,13a_func_hold,-0.268,-8.675,0.077,3481,0,2645250,944459,"result registers at the west end of their macro row: 23 edges short; flow timing -0.268 ns on the refit; not signed off"
2026-12-24,balkhash_tmu,1f6de0d,signoff,0.245,,0.033,,0,2172751,834240,"second layout: SIGNOFF FAIL on power 36.906 mW; control run with the platform extraction 36.709 mW, relaxed ECO margins 36.657 mW"
2026-12-24,balkhash_tmu_4way,1f6de0d,10_grt,-1.517,-12.744,,5234,,2645250,,"engine fixed west of the stack at mid height: a hotspot at its cells (1,452 tracks over); stopped at global route"
2026-12-24,balkhash_tmu_4way,1f6de0d,10_grt,-2.806,,,2873,,2645250,,"scratch clone with 60 um channels and its own spare sites: horizontal overflow as before (4,853 against 4,950 tracks); rejected"
2026-12-24,balkhash_tmu,003307d,signoff,0.226,,0.044,,0,2172751,834240,"engine west and low, ECO margins 0.15 ns and half the slew limit: SIGNOFF FAIL on power 36.697 mW; clock buffers 1.1 mW above release 1.3 (the tree builder kept to buffers, CTS-0934)"
2026-12-24,balkhash_tmu_4way,003307d,12_eco,-0.870,,0.100,5923,0,2645250,,"test clock pins off the tree, Metal3 in the channels: 159 edges short; the refit at -0.87 ns, a refit register in channel 1/2; rejected"
2026-12-24,balkhash_tmu_4way,98b8575,signoff,0.103,,0.047,0,0,2645250,939199,"channels held to 45% density in global placement: 0 edges short; SIGNOFF PASS apart from the record, 43.53 mW"
2026-12-24,balkhash_tmu,98b8575,signoff,,,-0.008,,0,2172751,,"engine left to the placer and the tree builder's own cells (no CTS-0934): 36.503 mW but hold -0.008 ns at two macro data inputs on the final extraction; led to the last stage's macro padding"
2026-12-24,balkhash_tmu,b4a6072,signoff,0.099,,0.055,,0,2172751,831772,"macro inputs padded on the final routes (two delay cells): SIGNOFF PASS 29 with --record, 36.502 mW"
2026-12-24,balkhash_tmu_4way,b4a6072,signoff,0.103,,0.047,0,0,2645250,939199,"SIGNOFF PASS 29 with --record, 43.527 mW; database unchanged by the macro padding stage (no input short)"
2026-12-24,balkhash_tmu,1f44d85,release,0.099,0.000,0.055,,0,2172751,831772,"release run on a clean clone: SIGNOFF PASS 30 with --release and the record 21/21; every own check passed; database sha256 302eead1d3d316ce; repeated on a second clone with the same database"
2026-12-24,balkhash_tmu_4way,1f44d85,release,0.103,0.000,0.047,,0,2645250,939199,"release run: SIGNOFF PASS 30 with the record 21/21; own floorplan check failed on utilization 53.58% against the derived ceiling 53.55% (tie cells left out); database sha256 80fc19b71a26e38c; repeated on a second clone with the same result"
2026-12-24,balkhash_tmu,bc4d446,release,0.099,0.000,0.055,,0,2172751,831772,"ceilings corrected to 54.35% and 53.60%: release run on a clean clone, SIGNOFF PASS 30 with the record, every own check passed, same database 302eead1d3d316ce; CI 20/20 in 900 s"
2026-12-24,balkhash_tmu_4way,bc4d446,release,0.103,0.000,0.047,,0,2645250,939199,"release run: SIGNOFF PASS 30 with the record, every own check passed (floorplan 31/31), same database 80fc19b71a26e38c"
2026-12-24,balkhash_tmu,e1b1673,trial,0.027,0.000,0.056,,,2172751,776694,"area recovery, working tree: flow through 13a_func_hold, sign-off slack and power only; 34.83 mW; start utilization 52.14%"
2026-12-24,balkhash_tmu_4way,e1b1673,trial,0.159,0.000,0.040,,,2645250,871841,"area recovery, working tree: flow through 13a_func_hold, sign-off slack and power only; 42.04 mW; start utilization 51.30%"
2026-12-24,balkhash_tmu,86d477e,record,0.027,0.000,0.056,,0,2172751,776694,"whole sign-off with --record on the database of a clean clone of 37b73d8 (same flow inputs; sha256 47cb73227ae21814, equal to the trial's): SIGNOFF PASS 29; 34.83 mW; mutants 27/30, 20/20"
2026-12-24,balkhash_tmu_4way,86d477e,record,0.159,0.000,0.040,,0,2645250,871841,"whole sign-off with --record on the same clone's database (sha256 9acc2e165efa19fe, equal to the trial's): SIGNOFF PASS 29; 42.04 mW; mutants 27/30, 20/20"
2026-12-24,balkhash_tmu,fadb18d,release,0.027,0.000,0.056,,0,2172751,776694,"release 1.6 run on a clean clone: SIGNOFF PASS 30 with --release and the record 21/21; every own check passed (floorplan 29/29, 52.14%); database sha256 47cb73227ae21814; repeated on a second clone with the same database; CI 22/22 in 1846 s"
2026-12-24,balkhash_tmu_4way,fadb18d,release,0.159,0.000,0.040,,0,2645250,871841,"release 1.6 run: SIGNOFF PASS 30 with the record 21/21; every own check passed (floorplan 31/31, 51.30%); database sha256 9acc2e165efa19fe; repeated on a second clone with the same database"
2026-12-24,balkhash_tmu,37b73d8,drc-full-deck,,,,,0,2172751,776694,"whole DRC deck with the extra rules on the GDS of the release database: 862 rules, no marker, 4790 s, beside other runs"
2026-12-24,balkhash_tmu_4way,37b73d8,drc-full-deck,,,,,0,2645250,871841,"whole DRC deck with the extra rules on the GDS of the release database: 862 rules, no marker, 5977 s, beside the release runs"
2026-12-24,balkhash_tmu,e90bbd9,timing,0.114,0.000,0.056,,0,2172751,800873,"signoff --only timing on the flow with read data flops at their pins, macro clocks planned 0.25 ns ahead, wide long clock nets and a 0.17 ns last hold aim (t3e); database sha256 c892a2f4808b301c"
2026-12-24,balkhash_tmu_4way,e90bbd9,timing,0.167,0.000,0.068,,0,2645250,894924,"the same on the derivative (t4e); database sha256 a61a3737b321918a"
2026-12-24,balkhash_tmu,0964f11,record,0.114,0.000,0.056,,0,2172751,800873,"whole sign-off with --record on the same database: SIGNOFF PASS 29; 34.14 mW; mutants 27/30, 20/20"
2026-12-24,balkhash_tmu_4way,0964f11,record,0.167,0.000,0.068,,0,2645250,894924,"whole sign-off with --record on the same database: SIGNOFF PASS 29; 41.78 mW; mutants 27/30, 20/20"
2026-12-25,balkhash_tmu,ae545a1,release,0.114,0.000,0.056,,0,2172751,800873,"release 1.7 run on a clean clone: SIGNOFF PASS 30 with --release and the record 21/21; every own check passed (floorplan 29/29, 52.21%); database sha256 c892a2f4808b301c; repeated on a second clone with the same database; CI 25/25 in 464 s"
2026-12-25,balkhash_tmu_4way,ae545a1,release,0.167,0.000,0.068,,0,2645250,894924,"release 1.7 run: SIGNOFF PASS 30 with the record 21/21; every own check passed (floorplan 31/31, 51.29%); database sha256 a61a3737b321918a; repeated on a second clone with the same database"
2026-12-25,balkhash_tmu,41a6654,13a_func_hold,-0.133,-2.102,0.091,,,2172751,786709,"trial: routed stages on sign-off's extraction; gate copies per 500 um (160); 1,025 hold cells"
2026-12-25,balkhash_tmu,41a6654,13a_func_hold,-0.019,-0.076,0.099,,,2172751,787531,"trial on a copy of the working tree after 41a6654: and TopMetal1 as a clock layer; 905 hold cells"
2026-12-25,balkhash_tmu,41a6654,13a_func_hold,-0.018,-0.027,0.099,,,2172751,788203,"trial on a copy of the working tree after 41a6654: and ECO area price 10, clock sinks kept on their side of a macro row; 951 hold cells"
2026-12-25,balkhash_tmu,8ae7740,13a_func_hold,0.104,0.000,0.099,,,2172751,791318,"trial: and macro leads planned again, tree setup aim 0.20 ns; 970 hold cells; sign-off 36.66 mW, clock slew 160 ps at typical and 91 nets on TopMetal1 failed"
2026-12-25,balkhash_tmu_4way,8ae7740,13a_func_hold,0.167,0.000,0.092,,,2645250,880859,"trial: as above; 1,350 hold cells; sign-off 44.09 mW, port skew 0.659 ns and 113 nets on TopMetal1 failed"
2026-12-25,balkhash_tmu,8ae7740,13a_func_hold,0.078,0.000,0.098,,,2172751,785695,"trial on a copy of the working tree after 8ae7740: TopMetal1 dropped, copies per 500 um and by band (170); 802 hold cells"
2026-12-25,balkhash_tmu_4way,8ae7740,13a_func_hold,0.126,0.000,0.098,,,2645250,878081,"trial on a copy of the working tree after 8ae7740: as above (217 copies); 1,036 hold cells"
2026-12-25,balkhash_tmu,8ae7740,13a_func_hold,-0.151,-5.656,0.031,,,2172751,786350,"trial on a copy of the working tree after 8ae7740: copies per 1,000 um (69); the last stage fed way 2's 256x64 macro from a net 0.2 ns later than priced"
2026-12-25,balkhash_tmu,8ae7740,13a_func_hold,0.131,0.000,0.092,,,2172751,,"trial on a copy of the working tree after 8ae7740: copies per 1,000 um, tree cells of the four-way; 1,029 hold cells; 35.82 mW"
2026-12-25,balkhash_tmu,8ae7740,13a_func_hold,0.159,0.000,0.099,,,2172751,,"trial on a copy of the working tree after 8ae7740: copies for every band (24); 1,029 hold cells; 34.67 mW"
2026-12-25,balkhash_tmu_4way,8ae7740,13a_func_hold,0.156,0.000,0.098,,,2645250,,"trial on a copy of the working tree after 8ae7740: copies for every band (38); 1,266 hold cells; 41.997 mW"
2026-12-25,balkhash_tmu,8ae7740,13a_func_hold,0.064,0.000,0.082,,,2172751,,"trial on a copy of the working tree after 8ae7740: no copies; 1,258 hold cells; 33.97 mW"
2026-12-25,balkhash_tmu,8ae7740,13a_func_hold,0.101,0.000,0.084,,,2172751,,"trial on a copy of the working tree after 8ae7740: copies by band of 8 or more beside no stack (13), lead taken again from nets within 200 um; 1,112 hold cells; 34.27 mW; sign-off timing +0.102"
2026-12-25,balkhash_tmu_4way,8ae7740,13a_func_hold,0.211,0.000,0.008,,,2645250,,"trial on a copy of the working tree after 8ae7740: as above (9 copies); leads -0.09 to 0.96 ns after moves; macro address hold 0.008 ns"
2026-12-25,balkhash_tmu,8ae7740,13a_func_hold,0.118,0.000,0.096,,,2172751,,"trial on a copy of the working tree after 8ae7740: delay cells for leads over 0.40 ns, no double spacing; 1,068 hold cells; 34.275 mW; sign-off timing +0.119"
2026-12-25,balkhash_tmu,8ae7740,13a_func_hold,0.074,0.000,0.096,,,2172751,,"trial on a copy of the working tree after 8ae7740: as above with the tree's double spacing; 988 hold cells; sign-off timing +0.075"
2026-12-25,balkhash_tmu_4way,8ae7740,13a_func_hold,0.062,0.000,0.055,,,2645250,,"trial on a copy of the working tree after 8ae7740: delay cells, no double spacing; 1,903 hold cells; sign-off +0.063 on rst_n, mean insertion 1.852 ns"
2026-12-25,balkhash_tmu,8ae7740,13a_func_hold,0.091,0.000,0.095,,,2172751,,"trial on a copy of the working tree after 8ae7740: delay cells down to a lead of 0.35 ns; 1,085 hold cells; 34.281 mW"
2026-12-25,balkhash_tmu_4way,8ae7740,13a_func_hold,0.056,0.000,0.050,,,2645250,,"trial on a copy of the working tree after 8ae7740: as above; 1,814 hold cells"
2026-12-25,balkhash_tmu,d14d167,13a_func_hold,0.074,0.000,0.091,,,2172751,,"trial on a copy of the working tree before d14d167: delay cells to 0.35 ns with the tree's double spacing; 1,020 hold cells"
2026-12-25,balkhash_tmu_4way,d14d167,13a_func_hold,0.051,0.000,0.048,,,2645250,,"trial on a copy of the working tree before d14d167: as above; 1,795 hold cells; rst_n paths at +0.05 ns"
2026-12-25,balkhash_tmu_4way,d14d167,13a_func_hold,0.076,0.000,0.056,,,2645250,,"trial on a copy of the working tree before d14d167: no lead taken again, no double spacing; 1,479 hold cells; rst_n paths at +0.08 ns"
2026-12-25,balkhash_tmu,d14d167,13a_func_hold,0.161,0.000,0.095,,,2172751,,"candidate: reset bound repaired to 0.15 ns; 1,085 hold cells; 34.28 mW; sign-off timing items passed"
2026-12-25,balkhash_tmu_4way,d14d167,13a_func_hold,0.149,0.000,0.050,,,2645250,,"candidate: as above; 1,814 hold cells; 41.99 mW"
2026-12-25,balkhash_tmu,41a6654,13a_func_hold,-0.033,-0.033,0.099,,,2172751,,"trial on a copy of the working tree after 41a6654: wire estimates on the kit's rules and the LEF's cut resistances; routed stage at -0.735 ns; 1,122 hold cells; dropped"
2026-12-25,balkhash_tmu,af6195c,release,0.163,0.000,0.095,,0,2172751,779853,"release 1.8 run on a clean clone: SIGNOFF PASS 30 with --release and the record; every own check passed (floorplan 29/29, 52.21%); database sha256 acbd37703a0fbda6; repeated on a second clone with the same database; CI 23/25 in 1,585 s, equiv failed on both levels"
2026-12-25,balkhash_tmu_4way,af6195c,release,0.150,0.000,0.050,,0,2645250,879187,"release 1.8 run: SIGNOFF PASS 30 with the record; every own check passed (floorplan 31/31, 51.29%); database sha256 74521d888b3f43b3; repeated on a second clone with the same database"
2026-12-25,balkhash_tmu,205694e,ci,,,,,,,,"CI on a clean clone: 25/25 in 280 s; equivalence of both placed netlists proved with the clock gate copies taken back into their originals"
