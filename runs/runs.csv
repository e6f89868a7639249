run,netlist,cells without buffers,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
d1,development netlist,36065,power grid stopped (PDN-0179),,,,,not routed,,Rows between the raw buffers and the banks
d2,development netlist,36065,detailed placement; drop analysis stopped (PSM-0069),-13.28,-49079.70,-0.65,0.0994,not routed,1629517,Rails on the keep-out edges
d3,development netlist,36065,detailed placement,-12.67,-45918.40,-0.65,0.0992,not routed,1649385,Rails on the keep-out edges
t1,RTL with a stand-in combining unit,50749,detailed placement,-13.65,-94560.94,-0.63,0.0994,not routed,2036881,Test controls in the flow mode
t2,t1 with the flow mode's test controls bounded,50749,detailed placement (timing only),-12.87,-3982.07,-0.63,0.0994,not routed,2036881,Test controls in the flow mode
p1,RTL at CANDIDATES 8,51004,detailed placement,-15.73,-3959.68,-0.67,0.0994,not routed,2050150,Placed timing
p1r,p1 with setup repair after placement,51004,detailed placement (trial),-5.31,,,,not routed,2063166,Placed timing
p2,RTL at CANDIDATES 4,36951,detailed placement,-5.90,-689.32,-0.68,0.0995,not routed,1758418,Placed timing
p3,p2 with the partial blockage in the middle of the column,36951,detailed placement stopped (DPL-0036),,,,0.1000,not routed,,Density in the middle of the accumulator column
p4,p3 with the partial blockage removed before legalization,36951,detailed placement,-5.68,-728.29,-0.68,0.1000,not routed,1758654,Density in the middle of the accumulator column
p5,RTL with later changes to the input; transform and pairing units,39711,detailed placement,-4.21,-494.12,-0.67,0.0988,not routed,1799017,Placed timing
f1,commit 7b11cce (extraction loop closed in one cycle),39804,clock tree and repair,-0.026,-0.026,0.045,,not routed,1926317,First full pass
f1,commit 7b11cce,39804,global route and repair,-0.374,-1.852,0.051,0,not routed,1936340,First full pass
f1,commit 7b11cce,39804,detailed route stopped at 20% of the first iteration,,,,0,not finished,1936340,Detailed routing time
f1,commit 7b11cce,39804,detailed route in one pass and GDS (sign-off on it called for the f2 changes),-0.869,,-0.032,0,0,1936721,First routed pass and sign-off
f2,commit 59adbb6 (combine bank select at capture),39979,detailed placement with ideal clocks before repair (f3c shares this placement),-1.03,,,,not routed,,First routed pass and sign-off
f2,commit 59adbb6,39979,clock tree and repair,-0.001,-0.001,0.046,,not routed,1928322,First routed pass and sign-off
f2,commit 59adbb6,39979,global route and repair,-0.989,-2.950,0.050,0,not routed,1938894,First routed pass and sign-off
f2,commit 59adbb6,39979,GDS and whole sign-off (extracted),-0.205,-0.407,-0.031,0,0,1939330,First routed pass and sign-off
f2 eco,ECO stage on f2,39979,GDS and sign-off (140 clock nets open),-0.434,-1.505,-0.042,,0,,First routed pass and sign-off
f3,commit 0143cf9 (clock balancing after the tree),39979,global route stopped on a clock net with no load,,,,,not routed,,First routed pass and sign-off
f3b,f3 tree with clock moves at global route,39979,global route stopped (EST-0104),,,,,not routed,,First routed pass and sign-off
f3c,commit 3aedb35 (f3 tree; repair margins 35% and 0.08 ns),39979,global route and repair,-0.042,-0.076,0.080,0,not routed,,First routed pass and sign-off
f3c,commit 3aedb35,39979,GDS and whole sign-off (extracted),0.018,0,0.032,0,0,1944541,First routed pass and sign-off
f4,commit a1d71b6 flow without the clock moves (clock pins on Metal4),39979,global route and repair,-0.024,-0.024,0.077,0,not routed,1945477,Clock tree judged on global-route parasitics
f4,commit a1d71b6 flow without the clock moves (clock pins on Metal4),39979,GDS and whole sign-off (extracted),0.167,0,-0.027,0,,,Clock tree judged on global-route parasitics
B1,f4 placement; clock wires estimated at 0.33 ohm/um,39979,clock tree and global route (clk skew 0.791 ns),,,,0,not routed,,Clock tree judged on global-route parasitics
B2,f4 placement; as B1 with buffers 200 um apart,39979,clock tree and global route (clk skew 0.835 ns),,,,,not routed,,Clock tree judged on global-route parasitics
B3,f4 placement; -balance_levels,39979,clock tree (same tree as f4),,,,,not routed,,Clock tree judged on global-route parasitics
f5,commit d112623,39979,global route and repair,-0.083,-0.163,-0.030,0,not routed,,Clock tree judged on global-route parasitics
f5,commit d112623,39979,GDS and sign-off without drc (extracted),0.134,0,0.065,0,,,Clock tree judged on global-route parasitics
f5 eco,ECO stage on f5 with the trunk rule lifted,39979,routed (0 violations); extraction unreadable (STA-1670),,,,,0,,ECO stage on the routed database
f6,commit 05cc914,39979,global route and repair,-0.044,-0.044,-0.030,0,not routed,,Clock tree judged on global-route parasitics
f6,commit 05cc914,39977,GDS and whole sign-off (SIGNOFF PASS),0.016,0,0.065,0,0,1964777,Clock tree judged on global-route parasitics
f6 clean,commit 8facd7b from a clean checkout,39977,GDS and whole sign-off (SIGNOFF PASS; record within 2%),0.016,0,0.065,0,0,1964777,Clock tree judged on global-route parasitics
f6e,ECO stage of commit 9db4a72 on f6,39977,GDS and whole sign-off with chirp_acq_eco (SIGNOFF PASS; recorded),0.012,0,0.023,0,0,1964537,ECO stage on run f6: clock leaves and a full reroute
f6s,ECO stage of commit bcf59fb on f6 (clean clone),39977,GDS and whole sign-off with chirp_acq_eco (SIGNOFF PASS; recorded),0.028,0,0.047,0,0,1964692,ECO stage on run f6 in five passes: run f6s
f6t,ECO stage of commit d94ba1d on f6 (clean clone; f6s up to the diode pass),39977,GDS and whole sign-off with chirp_acq_eco (SIGNOFF PASS; recorded),0.030,0,0.047,0,0,1964692,ECO tidy passes on run f6s: run f6t
f6u,ECO stage of commit a4bbc58 on f6 (clean clone; f6s up to the diode pass),39977,GDS and whole sign-off with chirp_acq_eco (SIGNOFF PASS; recorded),0.031,0,0.047,0,0,1964692,ECO tidy passes with trunk groups and grown leaf obstructions: run f6u
f6v,ECO stage of commit da41922 on f6 (clean clone),39977,GDS and whole sign-off with chirp_acq_eco (SIGNOFF FAIL: setup; nets_rerouted 37836),-0.089,-0.149,0.045,0,0,1964726,Leaf buffers across the keep-out: runs f6v and f6w
f6w,ECO stage of commit 1f44e64 on f6 (clean clone; f6t's stage up to the diode pass),39977,GDS and sign-off routing check (SIGNOFF FAIL: 8 shorts),,,,0,8 shorts,1964828,Leaf buffers across the keep-out: runs f6v and f6w
f6x,ECO stage of commit f2c8467 on f6 (clean clone; f6w's stage up to the leaf pass),39977,GDS and own checks up to the clock-trunk report (1 finding; stopped before sign-off),,,,0,,1964828,Mend and corner passes after the leaf pass: runs f6x and f6y
f6y,ECO stage of commit 962af76 on f6 (clean clone; f6x's stage up to the mend pass),39977,GDS and whole sign-off with chirp_acq_eco (SIGNOFF PASS once its views were committed; recorded),0.030,0,0.047,0,0,1964828,Mend and corner passes after the leaf pass: runs f6x and f6y
f6z1,ECO stage of commit ef4b520 with frozen trunks kept (trial in a scratch clone),39977,ECO trunk routing (stopped at 85 markers after 21 iterations),,,,0,85 markers,,ECO stage that keeps the frozen trunks: trials f6z1 and f6z2
f6z2,f6z1 with the trunks over bare pins routed as well (trial in a scratch clone),39977,ECO mend pass (stopped in its third call with 8 violations between two nets),,,,0,8 violations,,ECO stage that keeps the frozen trunks: trials f6z1 and f6z2
f6y2,ECO stage of commit ef4ef56 from f6y's diode-pass database (tidy passes sort by name),39977,GDS and whole sign-off with chirp_acq_eco (SIGNOFF PASS; DEF equal to f6y's),0.030,0,0.047,0,0,1964828,ECO stage that keeps the frozen trunks: trials f6z1 and f6z2
f6y3,ECO stage of commit 85e38ea from f6y's diode-pass database (a later session than f6y2),39977,GDS and hand-off views (every database from the tidy pass on equal to f6y2's; sign-off not run),,,,0,,1964828,ECO stage that keeps the frozen trunks: trials f6z1 and f6z2
f6z3,ECO stage of commit 676c0d3 with trunks and signal nets routed in held sessions (trial in a scratch clone),39977,ECO routing (stopped: held signal sessions left 165 violations after five rounds and 58 nets had no wires),,,,0,165 violations,,ECO routing in held sessions: trials f6z3 and f6z4
f6z4,ECO stage of commit 676c0d3 with the trunks routed in held sessions and the flow split at the placed database (trial in a scratch clone),39977,GDS and whole sign-off with chirp_acq_eco (SIGNOFF FAIL: antenna 1 net and rebuilt; own clk skew 0.619 ns at slow; 1305 nets rerouted),0.032,0,0.032,0,0,,ECO routing in held sessions: trials f6z3 and f6z4
f6z5,ECO stage with the trunks routed in held sessions over signal nets held below Metal4 and antenna repair in the mend pass (scratch clone from f6z4's placed database),39977,GDS and whole sign-off with chirp_acq_eco (SIGNOFF FAIL: slack; own macro lead of u_acc2 0.308 ns; 2058 nets rerouted),-0.052,-0.085,0.050,0,0,,ECO trunks over displaced signal metal: runs f6z5 to f6z7
f6z6,f6z5's stage with the setup pass before the port pass (lead buffers routed as leaves),39977,GDS; sign-off stopped after its timing checks (setup and hold met); own clock-trunk report 5 findings,0.064,0,0.050,0,,,ECO trunks over displaced signal metal: runs f6z5 to f6z7
f6z7,f6z6 with the lead trunks routed in a held session (scratch clone; the delivered layout),39977,GDS and whole sign-off with chirp_acq_eco (SIGNOFF PASS; recorded; every own check passes; 2078 nets rerouted),0.057,0,0.050,0,0,1964804,ECO trunks over displaced signal metal: runs f6z5 to f6z7
f6z7r,f6z7 rebuilt by make signoff from an empty build folder on a fresh clone of commit eb15b8c (274 minutes; every database equal to f6z7's byte for byte),39977,GDS and whole sign-off with chirp_acq_eco (SIGNOFF PASS; record within 2%; every own check passes; 2078 nets rerouted),0.057,0,0.050,0,0,1964804,Clean rebuild of run f6z7: make signoff from an empty build folder
f6h,trial of the functional ECO stage on f6's routed database (script trial; not delivered),39977,routed; the stage's own wire check passed on its third attempt (clk and pclk shapes kept; 0 other nets changed); sign-off's logic group passed but for frozen whose start it lacked,,,,,,,Settings hold gate closed during presetn: functional ECO run f6z7h
f6z7h1,functional ECO on f6z7 (first layout: AND gate on a branch with 8 loads),39977,GDS; sign-off stopped during DRC after electrical failed (fanout 9 at fanout11705/X) and every other check that had run passed (slack among them),,,,0,,1964813,Settings hold gate closed during presetn: functional ECO run f6z7h
f6z7h,functional ECO on f6z7 (the delivered layout),39977,GDS and whole sign-off with chirp_acq_feco (SIGNOFF PASS; recorded; every own check passes; 1 cell added; 3 nets rerouted),0.057,0,0.050,0,0,1964813,Settings hold gate closed during presetn: functional ECO run f6z7h
