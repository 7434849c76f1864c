date,run,netlist,cells,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,utilization_pct
2026-12-23,place-1,stand-in,46072,2_place,-12.808,-3741.430,0.172,not read,not run,2281189,80
2026-12-23,place-2,first synthesis,19968,2_place,-0.004,-0.004,0.170,0,not run,1950642,73
2026-12-23,place-3,synthesis of the current RTL,21414,2_place,-8.753,-67.520,0.160,0,not run,1975249,74
2026-12-23,synth-1 LANES=6,rtl,19746,synth,,,,,,203855,
2026-12-23,synth-1 LANES=8,rtl,21414,synth,,,,,,216285,
2026-12-23,synth-1 LANES=10,rtl,22966,synth,,,,,,227269,
2026-12-23,place-4 channel sized at 45%,synthesis of the current RTL,23016,2_place,0.844,0.000,0.144,2544,not run,,
2026-12-23,place-5 crossbar density 40% and swelling capped at 0.85,synthesis of the current RTL,23016,2_place,1.011,0.000,0.122,1503,not run,,
2026-12-23,place-6 at 38% (45% does not route),synthesis of the current RTL,23016,4_groute,-1.959,-100.273,0.032,0,not run,,
2026-12-23,cts-1 planned trunk and branches with 120 um west column,synthesis of the current RTL,22966,3_cts,0.712,0.000,0.101,not read,not run,1996859,77
2026-12-23,route-1 estimates from LEF layer values,synthesis of the current RTL,22966,6_final,-2.024,not read,0.047,0,0,not read,not read
2026-12-23,route-1 estimates from the extraction rules,synthesis of the current RTL,22966,6_final,0.316,0.000,0.090,0,0,2024581,78
2026-12-23,route-2 40 um west column,synthesis of the current RTL,23016,4_groute,0.080,0.000,0.101,1374,not run,2020753,85
2026-12-23,route-2 soft blockages at the gap mouths (not kept),synthesis of the current RTL,23016,4_groute,0.101,0.000,0.101,4930,not run,2021245,85
2026-12-23,route-2 60 um west column at 38% with 50 um margins,synthesis of the current RTL,23016,4_groute,-5.590,-96.161,-0.033,1158,not run,,
2026-12-23,place-7 30% 120 um,synthesis of the current RTL,23016,6_final,1.409,0.000,0.088,0,0,,
2026-12-23,place-7 34% 100 um,synthesis of the current RTL,23016,6_final,0.798,0.000,0.096,0,0,,
2026-12-23,place-7 36% 80 um,synthesis of the current RTL,23016,6_final,0.466,0.000,0.111,0,0,,
2026-12-23,place-7 38% 80 um,synthesis of the current RTL,23016,3_cts,,,,,,,
2026-12-23,place-7 40% 80 um,synthesis of the current RTL,23016,4_groute,,,,overflow,,,
2026-12-24,route-3 antenna stage on the routed 36% layout,synthesis of the current RTL,not read,6_final,0.871,not read,0.077,not read,0,not read,not read
2026-12-24,route-3 whole run with the run-time cell LEF and the margin blockage,synthesis of the current RTL,not read,6_final,0.351,not read,0.084,not read,0,not read,not read
2026-12-24,signoff-1 final layout of 2af98c3,synthesis of the current RTL,23001,6_final,0.806,0.000,0.083,0,0,320814,80
2026-12-24,signoff-2 final layout of 8ac70f5,synthesis of the current RTL,23001,6_final,1.187,0.000,0.095,0,0,319419,80
2026-12-24,place-8 old netlist on the 45% outline,synthesis before the bit groups,23007,2_place,not read,not read,not read,747,not run,2376329,45
2026-12-24,place-8 p45a bit groups held in boxes,synthesis of the bit groups,22694,2_place,-0.666,-6.587,0.166,47182,not run,2376329,45
2026-12-24,place-8 v1 bit groups placed freely,synthesis of the bit groups,22694,3_cts,0.730,0.000,0.100,615,not run,2376329,45
2026-12-24,place-8 keep lanes held between the dictionary columns,synthesis of 23a351a,22727,2_place,not read,not read,not read,11557,not run,2376329,45
2026-12-24,place-8 a3 west column at 15% density,synthesis of 23a351a,22727,2_place,not read,not read,not read,2405,not run,2376329,45
2026-12-24,place-8 u42 west column at 15% density at 42%,synthesis of 23a351a,22727,2_place,not read,not read,not read,1633,not run,not read,42
2026-12-24,place-8 oh lane slice one-hot,synthesis of the one-hot lane select,22934,3_cts,0.124,0.000,0.100,998,not run,2381000,45
2026-12-24,cts-6 f35 35% outline with the bit groups,synthesis of 23a351a,22727,6_final,1.052,0.000,0.091,0,0,not read,35
2026-12-24,cts-6 w15 west column at 15% density,synthesis of 23a351a,22727,6_final,0.554,0.000,0.089,0,0,not read,35
2026-12-24,cts-6 w30 west column at 30% density,synthesis of 23a351a,22727,6_final,0.834,0.000,0.090,0,0,not read,35
2026-12-24,place-8 a6 one-hot lanes with a 90 um west column at 45%,synthesis of the one-hot lane select,22934,3_cts,not read,not read,not read,833,not run,2389000,45
2026-12-24,cts-6 c1 west column taps,synthesis of 23a351a,22727,6_final,0.809,0.000,0.104,0,0,not read,35
2026-12-24,cts-6 c2 sink slew 0.15 ns,synthesis of 23a351a,22727,4_groute,-0.134,-0.211,0.092,12,not run,not read,35
2026-12-24,cts-6 c3 leaf clusters of 24 within 60 um,synthesis of 23a351a,22727,6_final,not read,not read,not read,0,0,not read,35
2026-12-24,signoff-3 final layout of 2b434c8,synthesis of 23a351a,22721,6_final,0.889,0.000,0.098,0,0,317779,35
2026-12-24,cts-6 enabled chain ends counted back along the chain,synthesis of 8055eae,22727,4_groute,-0.238,-0.440,0.073,1,not run,not read,35
2026-12-24,cts-6 enabled chain ends nearest the scan_out pin,synthesis of 8055eae,22727,6_final,0.609,0.000,0.101,0,0,not read,35
2026-12-24,signoff-4 released base layout,synthesis of 8055eae,22721,6_final,0.520,0.000,0.091,0,0,321750,35
2026-12-24,eco-2 short run pair on the released base,synthesis of the patched RTL,22692,6_final,0.520,0.000,0.091,0,0,322620,35
2026-12-24,release-1 both levels under the release bars,synthesis of 8055eae and of the patched RTL,22721,6_final,0.520,0.000,0.091,0,0,321750,35
2026-12-24,cts-7 exp1 gates driven from their taps,synthesis of 8055eae,22721,6_final,0.673,0.000,0.088,0,0,not read,35
2026-12-24,cts-7 exp2 and no delay cells before the gates' taps,synthesis of 8055eae,22721,6_final,0.566,0.000,0.094,0,0,not read,35
2026-12-24,cts-7 exp3 and delay cells before shallow gates,synthesis of 8055eae,22721,6_final,1.105,0.000,0.087,0,0,not read,35
2026-12-24,cts-7 exp4 and copies of spread gates,synthesis of 8055eae,22721,4_groute,not read,not read,not read,1,not run,not read,35
2026-12-24,release-2 make signoff on a clean checkout of a2bbcc3,synthesis of 8055eae and of the patched RTL,22721,6_final,0.520,0.000,0.091,0,0,321767,35
2026-12-24,cts-8 fx1 gates in parts at their registers,synthesis of 8055eae,22721,5_closure,0.827,0.000,0.099,1,0,not read,35
2026-12-24,cts-8 fx2 and a gates' branch buffer per column,synthesis of 8055eae,22721,5_closure,1.165,0.000,0.101,1,0,not read,35
2026-12-24,cts-8 fx3 and copies of gates spread over 400 um,synthesis of 8055eae,22721,5_closure,1.198,0.000,0.099,1,0,not read,35
2026-12-24,cts-8 fx4 rows 30 um from the edges and strips fed from the trunk,synthesis of 8055eae,22721,5_closure,0.937,0.000,0.099,0,0,not read,35
2026-12-24,cts-8 fx5 parts within 400 um,synthesis of 8055eae,22721,5_closure,0.431,0.000,0.105,1,0,not read,35
2026-12-24,cts-8 base through make at 9e561fe,synthesis of 8055eae,22721,6_final,0.925,0.000,0.098,0,0,not read,35
2026-12-24,release-3 make signoff on a clean checkout of d2e92f7,synthesis of 8055eae and of the patched RTL,22721,6_final,0.935,0.000,0.099,0,0,313770,35
2026-12-24,reset-1 r1 reset clusters of 32 with the root beside the synchronizer,synthesis of 8055eae,22721,6_final,0.416,0.000,0.106,0,0,not read,35
2026-12-24,reset-1 a reset clusters within 200 um with double spacing,synthesis of 8055eae,22721,4_groute,not read,not read,not read,overflow,not run,not read,35
2026-12-24,reset-1 b reset clusters of 56 with double spacing,synthesis of 8055eae,22721,6_final,0.010,0.000,0.101,0,0,not read,35
2026-12-24,reset-1 b2 b without double spacing,synthesis of 8055eae,22721,4_groute,not read,not read,not read,overflow,not run,not read,35
2026-12-24,reset-1 e reset root at its branches' centre with a feed and repeaters,synthesis of 8055eae,22721,6_final,0.509,0.000,0.105,0,0,not read,35
2026-12-24,reset-1 f e without double spacing,synthesis of 8055eae,22721,4_groute,not read,not read,not read,overflow,not run,not read,35
2026-12-24,route-4 make final at 14155e2 with a congestion check after every global route,synthesis of 8055eae,22721,5_route stopped on the routed repair's report,0.937,0.000,0.099,76,not run,not read,35
2026-12-24,place-9 attempt 1 cells named by unit and the row builder held in regions,synthesis of 8055eae with the hierarchy kept,22764,2_place,not read,not read,not read,85382,not run,not read,45
2026-12-24,place-9 attempt 2 bit groups built in place,synthesis of 8055eae with the groups in place,26558,4_groute,1.238,0.000,0.100,1,not run,not read,45
2026-12-24,place-9 2b dictionary beside the lanes and 35 um margins,synthesis of 8055eae with the groups in place,26558,2_place,not read,not read,not read,6642,not run,not read,45
2026-12-24,place-9 attempt 3 c4 35 um margins,synthesis of 8055eae with the groups in place,26558,5_route,0.909,0.000,0.105,0,0,not read,45
2026-12-24,place-9 attempt 3 c6 west end's units in regions and gate copies within 150 um,synthesis of 8055eae with the groups in place,26558,5_route,0.360,0.000,0.096,0,0,not read,45
2026-12-24,place-9 attempt 3 full6 with the reset tree and the chain-end and gap-tap fixes,synthesis of 8055eae with the groups in place,26564,6_final,0.676,0.000,0.099,0,0,not read,45
2026-12-24,place-9 x1 parser flat and four units in place,synthesis of 8055eae with four units in place,26424,4_groute,not read,not read,not read,1034 gcells,not run,not read,45
2026-12-24,release-4 make signoff on a clean checkout of a1d1eaa (files of 59deddc),synthesis of 8055eae and of the patched RTL,22721,6_final,0.390,0.000,0.092,0,0,314998,35
2026-12-25,eco-3 base rebuilt with the decode nets held from placement,synthesis of 8055eae with the groups in place,26558,6_final,0.821,0.000,0.092,0,0,321859,45
2026-12-25,eco-3 ECO on that base with each hook its own net and the capacitance relief,synthesis of the patched RTL with the groups in place,26569,6_final,0.481,0.000,0.092,0,0,322776,45
2026-12-25,release-5 make signoff on a clean checkout of 9545fa0,synthesis of 8055eae with the groups in place and of the patched RTL,26558,6_final,0.821,0.000,0.092,0,0,321859,45
2026-12-25,release-6 make signoff with the reset report steps on a clean checkout of de8b5b6,synthesis of 8055eae with the groups in place and of the patched RTL,26558,6_final,0.821,0.000,0.092,0,0,321859,45
2026-12-25,spares-1 build 1 base with 530 spares on 409 rows,synthesis of 8055eae with the groups in place,26558,6_final,1.246,0.000,0.101,0,0,339390,45
2026-12-25,spares-1 build 2 base with 551 spares on 410 rows and the tap and SRAM clock leaf rules,synthesis of 8055eae with the groups in place,26558,6_final,0.764,0.000,0.068,0,0,334346,45
2026-12-25,eco-4 attempt 1 metal-only ECO with the spare flops under their spare names,synthesis of the patched RTL with the groups in place,26569,6_final,0.764,0.000,-0.399,0,0,334346,45
2026-12-25,eco-5 attempt 2 metal-only ECO with the used spare flops renamed,synthesis of the patched RTL with the groups in place,26569,6_final,0.764,0.000,0.067,0,0,334346,45
2026-12-25,release-7 make signoff on a clean checkout of f0d8d99 with the spares and the metal-only ECO,synthesis of 8055eae with the groups in place and of the patched RTL,26558,6_final,0.764,0.000,0.068,0,0,334346,45
2026-12-25,spares-2 equivalence of the placed base with the unused spares taken out of the proof's copy,synthesis of 8055eae with the groups in place,26558,2_place,not read,not read,not read,not read,not run,not read,45
2026-12-25,crosstalk-3 attempt 3 make signoff on a clean checkout of a060210 with the crosstalk fixes and the reset trees on met3 and met4,synthesis of 8055eae with the groups in place,26558,6_final,1.678,0.000,0.153,0,0,384286,45
2026-12-25,crosstalk-3 attempt 3b make signoff on a clean checkout of e80810d with the test trees on met3 and met4 as well,synthesis of 8055eae with the groups in place,26558,6_final,1.495,0.000,0.150,0,0,382158,45
2026-12-25,crosstalk-4 make signoff on a clean checkout of 6221cb6 with release 1.2's flow and the crosstalk checks,synthesis of 8055eae with the groups in place,26558,6_final,0.764,0.000,0.068,0,0,334346,45
2026-12-25,release-8 build 733fc45 with signal slews held to 0.75 ns and 0.15 ns of extra hold margin,synthesis of 8055eae with the groups in place,26558,6_final,1.356,0.000,0.155,0,1 in sign-off,376121,45
2026-12-25,release-8 build d91dba2 with the cell LEF's hidden contacts and every clock net at twice the spacing,synthesis of 8055eae with the groups in place,26558,6_final,0.564,0.000,0.157,0,0,374881,45
2026-12-25,release-8 build 722ee8a with 0.25 ns of extra hold margin,synthesis of 8055eae with the groups in place,26558,6_final,1.254,0.000,0.275,0,0,401756,45
2026-12-25,release-8 build ef44094 with 0.25 ns of extra hold margin and every clock net at twice the spacing,synthesis of 8055eae with the groups in place,26558,6_final,1.499,0.000,0.278,0,0,402488,45
2026-12-25,release-8 build 722ee8a with slews held to 0.6 ns,synthesis of 8055eae with the groups in place,26558,6_final,0.393,0.000,0.279,0,0,419681,45
2026-12-25,release-8 build 722ee8a with the clock trunk at three times the spacing,synthesis of 8055eae with the groups in place,26558,6_final,1.393,0.000,0.254,0,0,409722,45
2026-12-25,release-8 build 9db17a1 with slews held to 0.6 ns and the clock trunk at three times the spacing,synthesis of 8055eae with the groups in place,26558,6_final,1.652,0.000,0.254,0,0,415770,45
2026-12-25,crosstalk-5 attempt 4 build 4a (1406426) with planned test trees and wider rules on the reset tree,synthesis of 8055eae with the groups in place,26558,6_final,1.538,0.000,0.165,0,0,414704,45
2026-12-25,crosstalk-5 attempt 4 build 4b (22019a6) with every clock net at twice the spacing,synthesis of 8055eae with the groups in place,26558,6_final,1.059,0.000,0.151,0,0,413125,45
2026-12-25,crosstalk-5 attempt 4 build 4c (14cc1d3) with the clock trunk and quiet ports under the wide rule,synthesis of 8055eae with the groups in place,26558,6_final,0.987,0.000,0.261,0,0,434972,45
2026-12-25,crosstalk-5 attempt 4 build 4d (113472b) with gap repeaters and held reset port buffers,synthesis of 8055eae with the groups in place,26558,6_final,0.472,0.000,0.254,0,0,444145,45
2026-12-25,release-8 make signoff on a clean checkout of f9d1b03 and 30d3340 with release 1.3's flow,synthesis of 8055eae with the groups in place,26558,6_final,1.652,0.000,0.254,0,0,415770,45
2026-12-25,release-9 build 14a with the critical nets at 0.6 ns and hold padded from the coupling table,synthesis of 8055eae with the groups in place,26558,6_final,0.329,0.000,0.102,0,0,338439,45
2026-12-25,release-9 build 14b with the critical nets marked through the database and setup margins,synthesis of 8055eae with the groups in place,26558,6_final,1.896,0.000,0.099,0,0,348071,45
2026-12-25,release-9 build 14c with the critical nets held again after the routed repairs,synthesis of 8055eae with the groups in place,26558,6_final,1.658,0.000,0.099,0,0,348144,45
2026-12-25,release-9 build 14d with the critical nets at 0.9 ns,synthesis of 8055eae with the groups in place,26558,6_final,2.165,0.000,0.068,0,0,344164,45
2026-12-25,release-9 build 14e with no setup margin at the clock-tree stage,synthesis of 8055eae with the groups in place,26558,6_final,1.952,0.000,0.068,0,0,347084,45
2026-12-25,release-9 build 14f with the setup ends raised from the coupling table,synthesis of 8055eae with the groups in place,26558,6_final,2.115,0.000,0.097,0,0,344785,45
2026-12-25,release-9 build 14g with lower setup margins,synthesis of 8055eae with the groups in place,26558,6_final,1.977,0.000,0.101,0,0,344187,45
2026-12-25,release-9 build 14h with hold padded from the repair's own timing (release 1.4 flow),synthesis of 8055eae with the groups in place,26558,6_final,1.673,0.000,0.102,0,0,347455,45
2026-12-25,release-9 build 14i with the critical set within 3.0 ns,synthesis of 8055eae with the groups in place,26558,6_final,1.635,0.000,0.100,0,0,345423,45
2026-12-26,release-10 build 141a (commit a2c0933),synthesis of a2c0933 with the groups in place,26747,5_closure stopped on 2 gcell edges that repair nets cross,1.697,0.000,0.051,2 gcell edges,0,not read,45
2026-12-26,release-10 build 141b with a clean detailed route accepted over a full edge,synthesis of a2c0933 with the groups in place,26747,6_final with 1 wiring fault (a loop),1.689,0.000,0.130,0,1 loop,not read,45
2026-12-26,release-10 build 141c with the nets of cells within 5 um of a loop rerouted,synthesis of a2c0933 with the groups in place,26747,5_closure stopped on 8 gcell edges,not read,not read,not read,8 gcell edges,not read,not read,45
2026-12-26,release-10 build 141d with the nets of the cells under a loop rerouted (crosstalk delay missed by 0.684 ns),synthesis of a2c0933 with the groups in place,26747,6_final,1.689,0.000,0.130,0,0,341417,45
2026-12-26,release-10 build 141d ECO stopped (no spare of the configuration register's flop),build 141d,26747,eco stopped,not read,not read,not read,not read,not read,not read,45
2026-12-26,release-10 build 141e ECO with cfg[4] on a tied-reset spare flop,build 141d,26747,eco 6_final,1.516,0.000,0.130,0,0,not read,45
2026-12-26,release-10 build 141f with setup repaired again after the slew repair (crosstalk delay passes),synthesis of a2c0933 with the groups in place,26747,6_final,1.688,0.000,0.130,0,0,not read,45
2026-12-26,release-10 build 141f-1 ECO (electrical check failed on the ring ports' input buffers),build 141f,26747,eco 6_final,1.521,0.000,0.130,0,0,not read,45
2026-12-26,release-10 build 141g with the ring held in the west column (antenna stopped on a tie net; crosstalk delay missed by 0.548 ns once mended; dropped),synthesis of a2c0933 with the groups in place,26747,6_final,1.568,0.000,0.133,0,0,not read,45
2026-12-26,release-10 build 141f-2 ECO with the ring commands taken where they reach the ring,build 141f,26747,eco 6_final,1.577,0.000,0.130,0,0,not read,45
2026-12-26,release-10 clean make signoff of 39e86a9 (release 1.4.1; DEFs equal to builds 141f and 141f-2),synthesis of a2c0933 with the groups in place,26747,6_final,1.688,0.000,0.130,0,0,341445,45
2026-12-26,grade80-1 release 1.4.1 timed at 12.5 ns on sign-off's parasitics (no build; crosstalk delay -0.839 bound / -0.666 windows),release 1.4.1,26747,6_final,0.983,0.000,0.124,0,0,341445,45
2026-12-26,grade80-1 build 150a: the flow with the 80 MHz constraints,synthesis of 7f56ea2 at 12.5 ns,26584,2_place,-0.597,-9.241,0.150,not read,not run,not read,45
2026-12-26,grade80-1 build 150a,synthesis of 7f56ea2 at 12.5 ns,26584,3_cts,1.966,0.000,0.101,not read,not run,not read,45
2026-12-26,grade80-1 build 150a (crosstalk delay -0.116 bound / +0.150 windows),synthesis of 7f56ea2 at 12.5 ns,26584,6_final,1.853,0.000,0.127,0,0,340140,45
2026-12-26,grade80-1 build 150a ECO (77 spares and 2 spare flops),build 150a,26584,eco 6_final,1.853,0.000,0.127,0,0,not read,45
2026-12-26,grade80-1 build 150b: release 1.4.1's pins from the table,synthesis of 7f56ea2 at 12.5 ns,26584,2_place,0.154,0.000,0.175,not read,not run,not read,45
2026-12-26,grade80-1 build 150b,synthesis of 7f56ea2 at 12.5 ns,26584,3_cts,1.765,0.000,0.100,not read,not run,not read,45
2026-12-26,grade80-2 build 150b (antenna stage stopped on a clock leaf to an SRAM clock pin; moved beside the pin by faa7525),synthesis of 7f56ea2 at 12.5 ns,26584,6_final,1.556,0.000,0.127,0,0,343453,45
2026-12-26,grade80-2 build 150b-1 ECO (electrical failed: parser buffer registers at 122.5 fF with the relief among the loads),build 150b,26584,eco 6_final,1.555,0.000,0.126,0,0,not read,45
2026-12-26,grade80-2 build 150b-2 ECO with the relief beside the driver (frozen failed: the router's antenna cure put a diode in place of a filler),build 150b,26584,eco 6_final,not read,not read,not read,0,0,not read,45
2026-12-26,grade80-2 build 150b-3 ECO with antennas cured in metal (SIGNOFF PASS),build 150b,26584,eco 6_final,1.555,0.000,0.126,0,0,343453,45
2026-12-26,lead-1 build 160 (75 MHz): START_LEAD = 4 and release 1.4.1's pins from the table,synthesis of 4133d1c at 13.333 ns,26685,2_place,-0.025,-0.092,0.136,not read,not run,not read,45
2026-12-26,lead-1 build 160 (75 MHz),synthesis of 4133d1c at 13.333 ns,26685,3_cts,2.001,0.000,0.100,not read,not run,not read,45
2026-12-26,lead-1 build 160 (75 MHz),synthesis of 4133d1c at 13.333 ns,26685,6_final,1.669,0.000,0.134,0,0,338027,45
2026-12-26,lead-1 build 160 (75 MHz) ECO,build 160,26685,eco 6_final,1.674,0.000,0.134,0,0,338027,45
2026-12-26,lead-1 build 160 (80 MHz): START_LEAD = 4,synthesis of 4133d1c at 12.5 ns,26753,2_place,-0.403,-10.101,0.168,not read,not run,not read,45
2026-12-26,lead-1 build 160 (80 MHz),synthesis of 4133d1c at 12.5 ns,26753,3_cts,1.783,0.000,0.103,not read,not run,not read,45
2026-12-26,lead-1 build 160 (80 MHz),synthesis of 4133d1c at 12.5 ns,26753,6_final,1.645,0.000,0.131,0,0,346029,45
2026-12-26,lead-1 build 160-1 (80 MHz) ECO (equivalence failed: a diode on the length's shift path made two readers of length bit 0 look like row readers),build 160,26753,eco 6_final,1.560,0.000,0.131,0,0,346029,45
2026-12-26,lead-1 build 160-2 (80 MHz) ECO with diodes left out of the readers' sinks (1b94571),build 160,26753,eco 6_final,1.563,0.000,0.131,0,0,346029,45
