run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
001,2026-12-23,7c7d048,placed,0.098,0.000,-0.010,,,18558,37654
002,2026-12-23,4a498e9,routed with violations,-3.594,-3.594,0.010,131,38,19474,46777
003,2026-12-23,e66b760,signed off (FAIL),0.082,0.000,-0.047,131,38,19587,46768
004,2026-12-23,2ad2cd3,placed; routed without violations,0.068,0.000,-0.010,0,0,18555,37699
005,2026-12-23,58718bb,signed off (FAIL),0.072,0.000,0.008,0,0,19487,47319
006,2026-12-24,084f1fe,routed with ECO; signed off before ECO (FAIL: ir),0.073,0.000,0.009,0,0,19431,46589
007,2026-12-24,958951d,routed; power ir grid routing placement signed off (PASS); flow timing,0.047,0.000,0.010,0,0,19459,46812
008,2026-12-24,958951d,signed off (PASS),0.069,0.000,0.010,0,0,19460,46803
009,2026-12-24,1eddbe3,signed off (PASS); scan chains in clock-tree order,0.079,0.000,0.010,0,0,19132,42988
010,2026-12-24,994a302,release 1.0: make signoff and --release on a clean clone (PASS),0.079,0.000,0.010,0,0,19132,42988
011,2026-12-24,4ed3b89,ECO nswp on release 1.0's layout: signed off (PASS); 9 cells added 3 removed,0.079,0.000,0.010,0,0,19132,42994
012,2026-12-24,1fd650d,release 1.1: make signoff (both releases) and --release on a clean clone (PASS),0.079,0.000,0.010,0,0,19132,42994
013,2026-12-24,47f3525,release 1.0 and 1.1 rebuilt with flow variables: checksums equal,0.064,0.000,0.007,0,0,19132,42994
014,2026-12-24,5160ce1,release 1.1 timed at 1.070 ns (gap): 317 failing at SS setup,-0.113,-9.593,0.011,0,0,19132,42994
015,2026-12-24,caa9b18,release 1.2 layout at 1.070 ns: routed without violations (flow figures),0.045,0.000,0.012,0,0,19223,43567
016,2026-12-24,d4c60e0,release 1.2: make signoff (three releases) and --release on a clean clone (PASS),0.044,0.000,0.010,0,0,19223,43558
017,2026-12-25,0f75715,spare-cell ECO on release 1.2: 43 groups routed without violations (flow figures),0.044,0.000,0.012,0,0,19303,44160
018,2026-12-25,c678760,release 1.3: make signoff (four releases) and --release on a clean clone (PASS),0.044,0.000,0.010,0,0,19303,44160
019,2026-12-25,ef16150,metal-only ECO on release 1.3: 23 nets routed on M2 to M5 with every other wire held (flow figures),0.044,0.000,0.012,0,0,19303,44160
020,2026-12-25,d911350,release 1.4: make signoff (five releases) and --release on a clean clone (PASS),0.044,0.000,0.010,0,0,19303,44160
021,2026-12-25,ad212aa,1066 MHz grade: release 1.4's RTL at 0.937 ns with fetch's clock gates split and synthesis at high effort; routed without violations and spare stage (flow figures),0.024,0.000,0.011,0,0,19289,44608
022,2026-12-25,1cba446,release 1.5: make signoff (six releases) and --release on a clean clone (PASS),0.024,0.000,0.008,0,0,19289,44608
023,2026-12-25,e60f3f5,Vt swap ECO on release 1.5: ports to RVT then 8694 SLVT to LVT and 34374 LVT to RVT under the guards; working-build sign-off (30 passed; record not yet written),0.016,0.000,0.011,0,0,19289,44608
024,2026-12-26,41dbb54,release 1.6: make signoff (seven releases; restarted once in the same clone) and --release on a clean clone (PASS),0.016,0.000,0.011,0,0,19289,44608
025,2026-12-26,2208324,release 1.7: mended RTL laid out anew with fetch's gates behind a buffer each and the Vt stage; working-build sign-off (31 passed; record not yet written),0.011,0.000,0.011,0,0,19263,44931
026,2026-12-26,be2625b,release 1.7: make signoff on a clean clone (SIGNOFF PASS; own scripts pass; --release not run),0.011,0.000,0.011,0,0,19263,44931
027,2026-12-26,d645229,release 1.8: pick rate mended; new layout with fetch's late-ready registers and slot gates clocked later and the Vt stage on the start's reference register; working-build sign-off (31 passed; record not yet written),0.010,0.000,0.011,0,0,19322,45899
028,2026-12-26,128825d,release 1.8: make signoff on a clean clone (SIGNOFF PASS; own scripts pass; figures equal the working build's) and --release on it (PASS),0.010,0.000,0.011,0,0,19322,45899
