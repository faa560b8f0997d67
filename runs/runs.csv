run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
placement_1,placement,0.144,0.000,-0.179,,,1940858
placement_2,placement,0.183,0.000,-0.154,,,1939944
placement_3,placement and trial global route,0.188,0.000,-0.149,452,,1939071
floorplan_2,placement and trial global route,0.187,0.000,-0.154,21,,1941214
cts_1,clock tree with a buffer distance of 160 um,-0.216,-2.490,0.100,,,2024469
cts_1,clock tree,0.218,0.000,0.100,,,2009392
route_1,detailed routing,0.210,0.000,0.040,18,0,2014392
route_1,ECO and sign-off timing,0.182,0.000,0.119,18,0,2027452
power_grid_2,ECO on the flow's extraction,0.205,0.000,0.138,17,0,2026529
power_grid_2,ECO on sign-off parasitics and sign-off timing,0.055,0.000,0.124,17,0,2026534
signoff_1,whole sign-off (layout of 8d05855),0.182,0.000,0.119,18,0,2027452
floorplan_3,RTL-freeze outline with full-width via stacks (flow after ECO),0.132,0.000,0.135,186,0,2009486
floorplan_3,stacks of 8 cuts (flow after ECO),0.128,0.000,0.130,33,0,2013316
route_2,sign-off slack of the 8-cut layout,-0.178,-0.470,0.089,33,,2013316
route_2,corner capacitance in the flow (flow after ECO),0.021,0.000,0.130,33,0,2014323
route_2,sign-off slack with corner capacitance,-0.058,-0.118,,33,,2014323
route_2,synthesis at a late derate of 1.10 (flow after ECO),0.111,0.000,0.132,6,0,2021757
signoff_2,whole sign-off run A with --record (layout of 4c98886),0.110,0.000,0.104,6,0,2021757
signoff_2,whole sign-off run B: SIGNOFF PASS (layout of 4c98886),0.110,0.000,0.104,6,0,2021757
floorplan_4,run a: bars over the macro rows (flow after ECO),0.018,0.000,0.136,1,5052,2018449
floorplan_4,run b: vias on the grid (flow after ECO),0.021,0.000,0.123,2,0,
floorplan_4,run c: macro clock on a branch with room (flow after ECO),0.091,0.000,0.138,2,0,
floorplan_4,run d: LEF cut resistance and ECO margin 0.15 ns (flow after ECO),0.161,0.000,0.136,2,0,2021978
floorplan_4,run e: side margin 13.92 um (flow after ECO),0.151,0.000,0.137,1,0,2021902
floorplan_4,Metal2 adjustment 0.2 on run e (flow after ECO; dropped),0.095,0.000,0.138,1,0,2021710
floorplan_4,run f: slit bridges at every strap (flow after ECO),0.104,0.000,0.138,1,0,2020989
floorplan_4,run g: north VDD band and odd slots (flow after ECO),0.152,0.000,0.134,0,0,2022120
floorplan_4,run g: sign-off slack (quick run),0.043,0.000,0.132,0,,2022120
floorplan_4,stacks of 6 cuts on run g (flow after ECO; dropped),0.146,0.000,0.136,1,0,2021706
floorplan_4,ECO margin 0.25 ns on run g (flow after ECO; dropped),0.168,0.000,0.134,0,0,
floorplan_4,ECO margin 0.25 ns on run g: sign-off slack (quick run),0.044,0.000,0.133,0,,
floorplan_4,run h: constraints after extraction (flow after ECO),0.151,0.000,0.134,0,0,2022671
floorplan_4,run h: sign-off slack (quick run),0.165,0.000,0.132,0,,2022671
signoff_3,release run A: SIGNOFF PASS --release; own current-density check failed (commit 6ec1bae),0.165,0.000,0.132,0,0,2022671
floorplan_4,straps at 53 um with 6 cuts (flow after ECO; trial),0.148,0.000,0.135,2,1,
floorplan_4,straps at 60.48 um with 8 cuts (flow after ECO; trial),0.125,0.000,0.138,2,0,
floorplan_4,straps at 53 um with 4 cuts (flow after ECO; trial),0.141,0.000,0.135,0,1,
floorplan_4,run i: straps at 53 um and 4 cuts with Metal5 straps clear of the halos (flow after ECO),0.152,0.000,0.134,2,0,
signoff_3,release run B: SIGNOFF PASS --release and the project's checks pass (commit 63dd483),0.195,0.000,0.133,2,0,2022054
routing_3,region cut of Metal2 and Metal4 at the macros' edge gcells (global route only; trial),,,,2,,
routing_3,timing-driven placement without -skip_io (global route; trial),,,,47,,
routing_3,timing-driven and routability-driven placement (global route; trial),,,,50,,
routing_3,corner blockages of 30 um at 40% density (global route; trial),,,,1,,
routing_3,corner blockages of 20 um without cells (flow after ECO),0.098,0.000,0.136,0,0,2022909
signoff_4,release run C: SIGNOFF PASS --release and the project's checks pass (commit 5378235),0.151,0.000,0.135,0,0,2022909
eco_1,first patch reusing nets by synthesis instance names (trial; equiv failed on s1_peak),,,,,,
eco_1,new cells at the centre of their neighbours (flow after ECO; trial),-5.280,-7.704,0.133,2,0,2024143
eco_1,swept places and averaging with setup repair at 0.3 ns (flow after ECO; trial),-0.027,-0.038,0.134,1,0,
eco_1,revision 1.2 ECO with setup repair at 0.5 ns (flow after ECO),0.097,0.000,0.134,0,0,2024566
eco_1,release run D: SIGNOFF PASS --release for release 1.1 and revision 1.2 (commit 5c295f9),0.150,0.000,0.134,0,0,2024566
recovery_1,shared tie cells with buffers of synthesis kept (flow after ECO; trial),0.069,0.000,0.101,,0,1977251
recovery_1,shared tie cells with buffers of synthesis removed (flow after ECO; trial),0.084,0.000,0.096,,0,1982738
recovery_1,macro clock lead 0.55 to 0.85 ns (flow after ECO; trial),0.168,0.000,0.123,,0,2018593
floorplan_5,release 2.0 outline with ECO setup margin 0.15 ns (flow after ECO; trial),0.183,0.000,0.102,10,0,2028610
floorplan_5,release 2.0 outline with slew bound at routing and the ECO (flow after ECO; trial),0.065,0.000,0.104,0,0,2011925
floorplan_5,release 2.0 flow with reserves 20/10/5/5% (flow after ECO),0.051,0.000,0.104,0,0,2017740
signoff_5,release run E: SIGNOFF FAIL --release on the goals alone (commit 2445364),0.036,0.000,0.105,0,0,2022091
recovery_2,sg13g2_buf_2 in the clock tree (flow after ECO),0.054,0.000,0.108,0,0,2012454
recovery_3,registers merged in synthesis and outline sized again (flow after ECO),0.114,0.000,0.089,0,0,1958157
signoff_6,release run F: SIGNOFF FAIL --release on cell area and die (commit 3c3083b),0.108,0.000,0.110,0,0,2012454
signoff_6,release run G: SIGNOFF PASS --release (commit 3b7e103),0.146,0.000,0.108,0,0,1958157
eco_2,first search with unserved states allowed (trial; fresh states refuted entry 1),,,,,,
eco_2,nearest spares without buffers (stage; trial; worst rerouted slew 2.23 ns),0.114,0.000,0.089,0,0,1958157
eco_2,fanout and inverter-pair buffers (stage; worst rerouted slew 0.95 ns),0.114,0.000,0.089,0,0,1958157
eco_2,revision sign-off before the fanout fix: SIGNOFF FAIL on electrical (fanout 9) and record,0.146,0.000,0.108,0,0,1958157
eco_2,release run H: SIGNOFF PASS --release for release 2.0 and revision 2.1 (commit 951f61d),0.146,0.000,0.108,0,0,1958157
release_3_layout,probe: release 2.0's final layout timed at 5.555 ns by sign-off (func and bist; 523 and 510 failing endpoints),-0.549,,0.108,0,0,1958157
release_3_layout,release 2.0's RTL with macro leads of 0.9 to 1.6 ns and repeaters at 5.555 ns (sign-off slack only),0.105,0.000,0.106,0,0,1973800
release_3_layout,first front-end fixes with two more normalizer stages and one more divider stage (placement only),0.343,0.000,,,,2021409
release_3_layout,frozen RTL at release 2.0's width with rows 10 um from the macros' sides (flow ECO; one gcell beside CS3 over),0.076,0.000,0.111,1,0,2000438
release_3_layout,commit 9031e52: frozen RTL at the new outline with rows 14 um from the macros' sides (flow ECO),0.092,0.000,0.112,0,0,1996646
signoff_7,release run J: SIGNOFF PASS --release under the 160 MHz limits (commit 1ce6970),0.808,0.000,0.108,0,0,1996646
signoff_7,release run J: SIGNOFF PASS --release under the 180 MHz grade (commit 1ce6970),0.113,0.000,0.108,0,0,1996646
release_3_1_layout,one-lane derivative at its frozen outline with release 3.0's stack space (flow ECO),0.057,0.000,0.112,10,0,1569621
release_3_1_layout,one-lane derivative with CS3 level with the channel of LB13 and LB14 (flow ECO; sign-off grid lvs and ir failed on VDD in the band),0.027,0.000,0.086,0,0,1570367
release_3_1_layout,one-lane derivative keeping every stack on rail pieces left without one (flow ECO; only overflow and router violations were read),,,,1,0,
release_3_1_layout,one-lane derivative with the columns 5 um further from the core edges (flow ECO),0.340,0.000,0.109,1,8,1566069
release_3_1_layout,one-lane derivative keeping one stack on each rail and Metal5 piece left without one (flow ECO),0.122,0.000,0.090,0,0,1571120
signoff_8,release run M: SIGNOFF PASS --release under the 160 MHz limits (commit 3885095),0.808,0.000,0.108,0,0,1996646
signoff_8,release run M: SIGNOFF PASS --release under the 180 MHz grade (commit 3885095),0.113,0.000,0.108,0,0,1996646
signoff_8,release run M: SIGNOFF PASS --release of the one-lane derivative (commit 3885095),0.209,0.000,0.094,0,0,1571120
release_3_2_layout,two-lane block with the four-entry peak slice (flow reports at 5.555 ns),0.113,0.000,0.109,3,0,1993646
release_3_2_layout,one-lane derivative with the four-entry peak slice (flow reports at 6.25 ns),0.298,0.000,0.107,0,0,1566567
release_3_2_layout,two-lane block with the pixel port registers at their pins (flow reports at 5.555 ns),0.064,0.000,0.054,0,0,1994597
release_3_2_layout,one-lane derivative with the pixel port registers at their pins (flow reports at 6.25 ns),0.171,0.000,0.107,1,0,1565825
signoff_9,release run N: SIGNOFF PASS --release under the 160 MHz limits (commit 99a265a),0.775,0.000,0.058,0,0,1994597
signoff_9,release run N: SIGNOFF PASS --release under the 180 MHz grade (commit 99a265a),0.080,0.000,0.058,0,0,1994597
signoff_9,release run N: SIGNOFF PASS --release of the one-lane derivative (commit 99a265a),0.409,0.000,0.105,0,0,1566567
