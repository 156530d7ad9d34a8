run,commit,level,stage,synthesized_cells,placed_cells,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,record
trial-1,09a4b1c (flow scripts uncommitted),mlsd_partition,placed,80421,94650,-2.384,-1327.461,-0.37,not routed,not routed,1415165,2026-12-22-partition-area-timing.rst
area-2,working tree between 7ef13bc and 853c2eb,mlsd_partition,placed,72507,80084,-0.787,-115.236,,not routed,not routed,1219545,2026-12-22-partition-area-timing.rst
area-6,working tree between 7ef13bc and 853c2eb,mlsd_partition,placed,66331,74768,-0.320,-21.351,,not routed,not routed,1170596,2026-12-22-partition-area-timing.rst
area-11,RTL of 853c2eb,mlsd_partition,placed,65301,73330,-0.109,-3.114,-0.17,not routed,not routed,1012127,2026-12-22-partition-area-timing.rst
top-trial,working tree before 853c2eb,mlsd,placed,21034,25690,0.469,0.000,-0.62,not routed,not routed,422327,2026-12-22-first-placement.rst
place-1,ac92e09,mlsd_partition,placed,65301,73330,-0.109,-3.114,-0.17,not routed,not routed,1012127,2026-12-22-first-placement.rst
place-1,ac92e09,mlsd,placed,20803,25505,0.037,0.000,-0.68,not routed,not routed,421888,2026-12-22-first-placement.rst
place-2,f6182a2,mlsd_partition,placed,65301,84729,-1.595,-415.930,-0.27,not routed,not routed,1212534,2026-12-23-repipeline-and-floorplan.rst
place-3,f6182a2 RTL with cores sized for grown area,mlsd_partition,placed,65301,89571,-1.826,-749.287,-0.20,not routed,not routed,1285029,2026-12-23-repipeline-and-floorplan.rst
place-4,07b517b,mlsd_partition,placed,65728,93316,-0.066,-0.233,-0.21,not routed,not routed,1312595,2026-12-23-repipeline-and-floorplan.rst
cts-1,ebc3a97,mlsd_partition,clock tree,65728,96691,-0.523,-17.387,0.031,not routed,not routed,1421254,2026-12-23-clock-tree-and-global-route.rst
grt-1,0d113b7,mlsd_partition,global route,65728,96691,,,,1804,not routed,,2026-12-23-clock-tree-and-global-route.rst
cts-1,ebc3a97,mlsd,clock tree,19715,30490,-0.270,-0.606,0.037,not routed,not routed,537374,2026-12-23-clock-tree-and-global-route.rst
grt-1,0d113b7,mlsd,global route,19715,,-0.258,-0.258,0.050,0,not routed,,2026-12-23-clock-tree-and-global-route.rst
route-1,56345e8 (five capped detailed-route passes),mlsd,routed,19715,31611,-0.699,-26.15,0.017,0,322,544511,2026-12-23-signoff-first-pass.rst
grt-E1,d947e0e without the Metal4 pitch (timing from the clock tree),mlsd_partition,global route,65728,97216,-0.308,-3.207,,3340,not routed,1423168,2026-12-23-partition-congestion.rst
grt-E4,d947e0e with lane bands fenced (timing from the clock tree),mlsd_partition,global route,65728,102782,-7.503,-1634.962,,23745,not routed,1500621,2026-12-23-partition-congestion.rst
grt-E3,d947e0e,mlsd_partition,global route,65728,96495,-0.344,-1.259,-0.134,0,not routed,1412910,2026-12-23-partition-congestion.rst
route-E3,d947e0e (stopped after two detailed-route passes),mlsd_partition,detailed route,65728,,,,,0,221813,,2026-12-23-partition-congestion.rst
route-T1,1a599f2 (early views of d947e0e),mlsd,detailed route,19715,75446,,,,0,0,,2026-12-23-partition-vertical-wiring.rst
grt-E5,a66b3b4,mlsd_partition,global route,65728,96272,0.535,0.000,0.046,0,not routed,1407942,2026-12-23-partition-vertical-wiring.rst
route-E5,a66b3b4 (stopped after the first detailed-route pass),mlsd_partition,detailed route,65728,96272,,,,0,146849,1407942,2026-12-23-partition-vertical-wiring.rst
grt-G1,a66b3b4 with 0.5 of Metal2 held back (clock tree of E5),mlsd_partition,global route,65728,96272,,,,2047,not routed,1407942,2026-12-23-partition-vertical-wiring.rst
grt-G2,a66b3b4 with 0.6 of Metal2 held back (clock tree of E5),mlsd_partition,global route,65728,96272,,,,35749,not routed,1407942,2026-12-23-partition-vertical-wiring.rst
grt-G3,50c82e0 (clock tree of E5),mlsd_partition,global route,65728,96272,0.414,0.000,0.007,0,not routed,1407942,2026-12-23-partition-vertical-wiring.rst
route-G3,50c82e0 (after the eighth detailed-route pass; not ended),mlsd_partition,detailed route,65728,96272,,,,0,6328,1407942,2026-12-23-partition-vertical-wiring.rst
place-E6,a66b3b4 with lanes seeded in quadrants,mlsd_partition,placed,65728,103449,-1.065,-150.588,,not routed,not routed,1430451,2026-12-23-partition-vertical-wiring.rst
grt-E7,50c82e0 with one site of padding each side,mlsd_partition,global route,65728,96258,0.314,0.000,0.015,0,not routed,1408551,2026-12-23-partition-vertical-wiring.rst
grt-T2,a66b3b4 (early views of E5),mlsd,global route,19715,75225,0.375,0.000,0.051,0,not routed,921599,2026-12-23-partition-vertical-wiring.rst
grt-G4,50c82e0 with signals on Metal1 too (clock tree of E5),mlsd_partition,global route,65728,96272,,,,0,not routed,1407942,2026-12-23-partition-vertical-wiring.rst
route-T2,a66b3b4 (early views of E5),mlsd,detailed route,19715,75225,,,,0,0,921599,2026-12-23-partition-vertical-wiring.rst
grt-R1,50c82e0 rebuilt on a new machine (65831 synthesized cells),mlsd_partition,global route,65831,95985,,,,25,not routed,,2026-12-23-first-routed-pass.rst
place-R2,36ed03c,mlsd_partition,placed,65831,97812,-0.990,-167.361,,not routed,not routed,1360956,2026-12-23-first-routed-pass.rst
grt-R2,36ed03c,mlsd_partition,global route,65831,99581,0.374,0.000,0.014,0,not routed,1438669,2026-12-23-first-routed-pass.rst
route-R2,36ed03c (0 markers after 33 passes; 260 antenna nets; first antenna round not ended),mlsd_partition,detailed route,65831,99581,,,,0,0,1438669,2026-12-23-first-routed-pass.rst
grt-T3,36ed03c (early views of R2),mlsd,global route,19715,75091,0.247,0.000,0.051,0,not routed,921599,2026-12-23-first-routed-pass.rst
route-T3,36ed03c (0 markers after 39 passes; first antenna round not ended),mlsd,detailed route,19715,75091,,,,0,0,921599,2026-12-23-first-routed-pass.rst
cts-C1,98b90cb on the placement of 36ed03c (400 um repeaters; SRAMs in name order from 04f572f gave the same),mlsd_partition,clock tree,65831,99360,-0.610,-21.531,0.031,not routed,not routed,1430438,2026-12-24-detailed-route-and-clock-trees.rst
grt-C1,98b90cb clock tree of cts-C1 with an antenna margin of 50%,mlsd_partition,global route,65831,,0.103,0.000,-0.071,0,not routed,,2026-12-24-detailed-route-and-clock-trees.rst
cts-C2,04f572f trunk on the top placement of 36ed03c (clock port at the south-west corner; early views of cts-C1),mlsd,clock tree,19715,30998,-1.299,-394.936,0.010,not routed,not routed,546310,2026-12-24-detailed-route-and-clock-trees.rst
cts-C3,04f572f placed again with the clock port at the middle of the south edge (early views of cts-C1),mlsd,clock tree,19715,30900,-0.873,-165.084,0.042,not routed,not routed,544846,2026-12-24-detailed-route-and-clock-trees.rst
route-T4,8303de1 on the global route of 36ed03c (0 markers after 39 passes in 13838 s at 4 threads; one antenna round to 0 markers and 0 antenna nets),mlsd,detailed route,19715,75091,,,,0,0,921599,2026-12-24-detailed-route-and-clock-trees.rst
route-R3,8303de1 on the global route of 36ed03c (0 markers after 33 passes in 17209 s at 11 threads; antenna repair not run),mlsd_partition,detailed route,65831,99581,,,,0,0,1438669,2026-12-24-detailed-route-and-clock-trees.rst
route-R4,36b8831 antenna stage on the detailed route of 36ed03c (3 rounds: 260 then 6 then 2 nets; 4009 s at 9 threads),mlsd_partition,antenna repair,65831,,,,,0,0 markers; 1 antenna net,,2026-12-24-antennas-and-extracted-timing.rst
eco-R4,36b8831 ECO timing on routed.spef of route-R4 before repair (after repair -0.302 estimated; route not ended at landing),mlsd_partition,extracted routed,65831,100474,-1.846,-191.915,-0.041,0,not ended,1446697,2026-12-24-antennas-and-extracted-timing.rst
eco-T4,26759f6 ECO on routed.spef of route-T4 (early views; after repair -0.148 estimated; 0 markers after 35 passes in 10335 s; 2 antenna nets; database deleted by make),mlsd,extracted routed,19715,75091,-0.917,-138.461,-0.003,0,0 markers; 2 antenna nets,921599,2026-12-24-antennas-and-extracted-timing.rst
signoff-P5,whole signoff run on the routes of 36ed03c without the ECO (FINAL_FROM=routed; flow of 911cdcb for finish and views),mlsd_partition,signoff,65831,100474,-2.169,-290.7,met,0,0 (DRC and LVS clean; 1 antenna net),1446697,2026-12-24-wire-values-and-whole-signoff.rst
signoff-T5,whole signoff run on the routes of 36ed03c without the ECO (early views),mlsd,signoff,19715,32384,-1.177,,0.030,0,DRC not ended,559251,2026-12-24-wire-values-and-whole-signoff.rst
place-P6,911cdcb flow (Steiner factor 1.46) on the frozen RTL from global placement at 5 threads,mlsd_partition,placed,65831,107388,-1.312,-319.382,,not routed,not routed,1532787,2026-12-24-wire-values-and-whole-signoff.rst
cts-P6,911cdcb flow on place-P6,mlsd_partition,clock tree,65831,108968,-1.139,-294.426,0.040,not routed,not routed,1605002,2026-12-24-wire-values-and-whole-signoff.rst
grt-P6,911cdcb flow on cts-P6 (fitted wire values; before hold repair; repair stopped),mlsd_partition,global route,65831,,-2.286,-594.829,-0.729,0,not routed,,2026-12-24-wire-values-and-whole-signoff.rst
place-L1,lane change on b7033bd flow at 5 threads,mlsd_partition,placed,65254,101386,-0.456,-18.581,,not routed,not routed,1462397,2026-12-24-wire-values-and-whole-signoff.rst
cts-L1,lane change on b7033bd flow,mlsd_partition,clock tree,65254,103059,-0.579,-30.434,0.040,not routed,not routed,1532587,2026-12-24-wire-values-and-whole-signoff.rst
grt-L1,lane change on b7033bd flow (fitted wire values; after two hold rounds),mlsd_partition,global route,65254,,-0.476,-22.330,0.050,0,not routed,,2026-12-24-wire-values-and-whole-signoff.rst
place-T6,911cdcb flow (Steiner factor 1.36) on the frozen RTL at 4 threads (global route overflowed by 65),mlsd,placed,19715,32103,-1.423,-140.639,,65,not routed,568270,2026-12-24-wire-values-and-whole-signoff.rst
route-L1,637c9ae flow: grt-L1 routed at 11 threads (0 markers in 5505 s); extracted on drouted.odb before antenna repair,mlsd_partition,extracted drouted,65254,,-0.009,-0.009,0.036,0,0 markers,,2026-12-24-setup-at-global-route.rst
grt-L2,93670a6 flow (setup rounds at global route) on cts-L1,mlsd_partition,global route,65254,,-0.014,-0.014,0.050,0,not routed,,2026-12-24-setup-at-global-route.rst
grt-L3,794606b flow (setup rounds without buffer removal) on cts-L1,mlsd_partition,global route,65254,,-0.043,-0.137,0.050,0,not routed,,2026-12-24-setup-at-global-route.rst
place-T7,637c9ae flow on the frozen top RTL with the lane change's early views at 4 threads,mlsd,placed,19715,32170,-0.842,-228.306,,not routed,not routed,576366,2026-12-24-setup-at-global-route.rst
cts-T7,637c9ae flow on place-T7,mlsd,clock tree,19715,32845,-1.809,-421.425,0.040,not routed,not routed,608778,2026-12-24-setup-at-global-route.rst
grt-T7,637c9ae flow on cts-T7 (detailed route stopped after 3 passes),mlsd,global route,19715,,-0.521,-70.126,0.051,0,not routed,,2026-12-24-setup-at-global-route.rst
grt-T8,794606b flow on cts-T7 (early views),mlsd,global route,19715,,-0.030,-0.048,0.051,0,not routed,,2026-12-24-setup-at-global-route.rst
route-L2,93670a6 flow: grt-L2 routed at 10 threads (0 markers in 5550 s); extracted on drouted.odb before antenna repair,mlsd_partition,extracted drouted,65254,,0.377,0.000,0.021,0,0 markers,,2026-12-24-setup-at-global-route.rst
final-L2,9de5cab flow: antennas (0 nets after 2 rounds in 1220 s) and ECO (1 buffer and 37 hold cells; 76 nets rerouted in 559 s) on route-L2,mlsd_partition,final,65254,103542,0.255,0.000,0.050,0,0 markers; 0 antenna nets,1537653,2026-12-24-setup-at-global-route.rst
signoff-P6,whole signoff run on final-L2 (-j 6): DRC and LVS clean; IR 0.219% at 126.1 mW; rtl 759 registers differ; size open,mlsd_partition,signoff,65254,103542,0.409,,0.077,0,0 (DRC and LVS clean),1537653,2026-12-24-setup-at-global-route.rst
place-T9,9de5cab flow on the frozen top RTL with the partition's final views of final-L2 at 4 threads,mlsd,placed,19715,32276,-0.948,-164.135,,not routed,not routed,576288,2026-12-24-setup-at-global-route.rst
cts-T9,9de5cab flow on place-T9 (skew 0.774 ns over every sink on the estimate),mlsd,clock tree,19715,32997,-1.455,-219.858,0.038,not routed,not routed,610333,2026-12-24-setup-at-global-route.rst
grt-T9,9de5cab flow on cts-T9 (-0.699 ns before the setup rounds),mlsd,global route,19715,,0.002,0.000,0.052,0,not routed,,2026-12-24-setup-at-global-route.rst
signoff-P10,whole signoff run on final-L2 with the RTL of 9e06e2e (-j 6 with the top's detailed route beside): SIGNOFF OPEN; open size and rtl (685 registers); runs/signoff.csv recorded,mlsd_partition,signoff,65254,103542,0.409,,0.077,0,0 (DRC and LVS clean),1537653,2026-12-25-top-route-and-rtl-match.rst
route-T10,9de5cab flow at 11 threads on grt-T9 (final views),mlsd,detailed route,19715,,,,,0,0 markers in 16908 s,,2026-12-25-top-route-and-rtl-match.rst
final-T10,9de5cab flow: antennas (25 nets to 0 in one round; 202 s) and ECO (2 slew buffers and 20 hold cells; 43 nets rerouted; 1 antenna net left) on route-T10,mlsd,final,19715,34168,0.097,0.000,0.051,0,0 markers; 1 antenna net,617781,2026-12-25-top-route-and-rtl-match.rst
signoff-T10,signoff run on final-T10 without drc (-j 10): 25 passed; antenna (1 net) and parasitics (tie_net_731) failed; lvs failed only on its stale pending row,mlsd,signoff,19715,34168,0.153,,0.071,0,LVS clean; DRC not run,617781,2026-12-25-top-route-and-rtl-match.rst
place-P11,de19f0f RTL with the 6e6ebb3 flow at 5 threads (3414 tie cells),mlsd_partition,placed,65530,99713,-0.132,-0.766,,not routed,not routed,1421575,2026-12-25-schedule-and-rebuild.rst
cts-P11,6e6ebb3 flow on place-P11,mlsd_partition,clock tree,65530,101311,-0.408,-13.193,0.031,not routed,not routed,1491241,2026-12-25-schedule-and-rebuild.rst
grt-P11,13d7411 flow on cts-P11 (setup rounds without buffering: -0.633/-0.286/-0.239 ns; with buffering they read -2.490/-2.639/-2.283 ns),mlsd_partition,global route,65530,,-0.282,-3.283,0.029,0,not routed,,2026-12-25-schedule-and-rebuild.rst
route-P11,13d7411 flow: grt-P11 at 10 threads; 4592 markers after eleven passes (107441 at the first); still running at the session's end,mlsd_partition,detailed route,65530,,,,,0,not finished,,2026-12-25-schedule-and-rebuild.rst
place-T11,13d7411 flow on the de19f0f top netlist with the early views of cts-P11 at 4 threads,mlsd,placed,19254,31615,-3.983,-3604.197,,not routed,not routed,554575,2026-12-25-schedule-and-rebuild.rst
cts-T11,13d7411 flow on place-T11 (global route then overflowed by 29 at the history SRAMs' east end),mlsd,clock tree,19254,32427,-4.315,-3641.635,0.035,29,not routed,589524,2026-12-25-schedule-and-rebuild.rst
grt-T12,51d1456 top netlist (space flag registered) with the early views of cts-P11 at 4 threads (placed -2.998 ns; clock tree -3.363 ns),mlsd,global route,19549,,-1.016,-368.439,0.051,0,not routed,,2026-12-25-schedule-and-rebuild.rst
drc-T12,signoff --only drc on final-T10 with the 4f9c2dc ECO: 0 markers in 1736 s (partitions and SRAMs as black boxes),mlsd,signoff,19715,34168,,,,0,0 (DRC clean),617781,2026-12-25-schedule-and-rebuild.rst
place-P13,de19f0f RTL with the 1085641 flow at 5 threads on a new machine (same as place-P11),mlsd_partition,placed,65530,99713,-0.132,-0.766,,not routed,not routed,1421575,2026-12-25-strip-registers-and-partition-area.rst
route-P13,1085641 flow on place-P13 (global route -0.282 ns; 92951 and 82889 markers after passes 0 and 1; stopped),mlsd_partition,detailed route,65530,,,,,0,not finished,,2026-12-25-strip-registers-and-partition-area.rst
place-P14,9720f58 flow (core for 1.75 growth) on de19f0f RTL at 5 threads,mlsd_partition,placed,65530,104436,-1.020,-90.513,,not routed,not routed,1487209,2026-12-25-strip-registers-and-partition-area.rst
grt-P14,9720f58 flow on place-P14 (clock tree -0.843 ns),mlsd_partition,global route,65530,,-0.490,-4.816,0.050,0,not routed,,2026-12-25-strip-registers-and-partition-area.rst
place-T14,e1b47fc top netlist on the early views of grt-P14's clock tree at 4 threads (clock tree -0.444 ns; global route overflowed by 171),mlsd,placed,21347,37807,-0.068,-0.085,,171,not routed,647057,2026-12-25-strip-registers-and-partition-area.rst
route-P14,9720f58 flow on grt-P14 at 12 threads (0 markers in 4207 s; antenna stage and ECO clean),mlsd_partition,detailed route,65530,,,,,0,0,,2026-12-25-strip-registers-and-partition-area.rst
signoff-P14,whole signoff run on the final database of route-P14 (SIGNOFF FAIL: slack and clocks and record fail; size open),mlsd_partition,signoff,65530,106540,-0.102,-0.193,0.078,0,0 (DRC clean),1571947,2026-12-25-strip-registers-and-partition-area.rst
eco-P14b,second ECO on route-P14 with a setup margin of 0.3 ns (not kept; signoff slack -0.114 ns),mlsd_partition,signoff,65530,,-0.114,,,0,,,2026-12-25-strip-registers-and-partition-area.rst
eco-P15,e53632d flow (two ECO rounds) on route-P14's antenna-stage database (flop sizing; 70 clock pins moved and 6 far pins buffered; 213 and 25 nets rerouted),mlsd_partition,signoff,65530,106559,0.108,0.000,0.078,0,0 (DRC clean),1572386,2026-12-25-eco-rounds-and-strip-density.rst
place-T15a,99cf051 strip for 2.0 with the fitted wire resistance at density 0.41 (not kept),mlsd,placed,21347,41333,-2.431,-93.898,,not routed,not routed,700988,2026-12-25-eco-rounds-and-strip-density.rst
grt-T15b,99cf051 strip for 2.0 with the layers' resistance at density 0.41 (placed -0.323 ns; clock tree -0.376 ns; not kept),mlsd,global route,21347,42470,-0.376,-4.550,0.047,342,not routed,713085,2026-12-25-eco-rounds-and-strip-density.rst
route-T15c,99cf051 at density 0.60 on the views of the ECO of 9720f58 (placed +0.026 ns; clock tree +0.092 ns; 0 markers in 5266 s; hierarchy skew 0.993 ns),mlsd,final,21347,34068,0.092,0.000,0.052,0,0,599683,2026-12-25-eco-rounds-and-strip-density.rst
route-T15d,flow of this record from the floorplan on eco-P15's views (placed +0.313 ns; clock tree +0.180 ns; global route +0.010 ns; 0 markers in 5123 s; fanout split in the ECO),mlsd,signoff,21347,34123,0.067,0.000,0.071,0,0 (DRC clean),603112,2026-12-25-eco-rounds-and-strip-density.rst
trial-T16a,bd282c8 ECO centring alone on route-T15d's routed database with eco-P15's views (first round only; hierarchy skew 0.707 ns; not kept),mlsd,eco,21347,,,,,0,0,,2026-12-26-hierarchy-skew-and-port-diodes.rst
eco-P16a,bd282c8 flow on route-P14's antenna-stage database (far pins kept at their depth; 129 input diodes; 340 and 12 nets rerouted; not kept),mlsd_partition,final,65530,106689,-0.028,-0.043,0.050,0,0,1573081,2026-12-26-hierarchy-skew-and-port-diodes.rst
eco-T16b,bd282c8 flow on route-T15d's routed database with eco-P16a's views (+1 delay buffer at the free clock's root; 98 input diodes; hierarchy skew 0.547 ns; not kept),mlsd,final,21347,34232,0.005,0.000,0.050,0,0,603918,2026-12-26-hierarchy-skew-and-port-diodes.rst
eco-P16b,second round of eco-P16a again with a setup margin of 0.05 ns (sign-off with the kit's Liberty -0.008 ns; not kept),mlsd_partition,signoff,65530,106689,-0.008,-0.008,0.050,0,0,1573094,2026-12-26-hierarchy-skew-and-port-diodes.rst
eco-P16c,second round of eco-P16a again with a setup margin of 0.1 ns (not kept),mlsd_partition,final,65530,106689,-0.008,-0.008,0.050,0,0,1573101,2026-12-26-hierarchy-skew-and-port-diodes.rst
eco-P16d,second round of eco-P16a again with a margin of 0.05 ns and the two missing registers clocked a buffer later (not kept),mlsd_partition,final,65530,106691,-0.035,-0.035,0.050,0,0,1573128,2026-12-26-hierarchy-skew-and-port-diodes.rst
eco-P16e,858a8b2 second round of eco-P16a with a margin of 0.05 ns and the four registers within it clocked a buffer later (15 nets rerouted; SIGNOFF OPEN with the kit's Liberty; hierarchy skew 0.547 ns),mlsd_partition,signoff,65530,106693,0.054,0.000,0.050,0,0 (DRC clean),1573176,2026-12-26-hierarchy-skew-and-port-diodes.rst
eco-T16c,858a8b2 flow on route-T15d's routed database with eco-P16e's views (+1 delay buffer at the free clock's root; 98 input diodes; 239 and 36 nets rerouted; SIGNOFF OPEN with the kit's Liberty),mlsd,signoff,21347,34233,0.084,0.000,0.050,0,0 (DRC clean),603941,2026-12-26-hierarchy-skew-and-port-diodes.rst
flow-P17a,3725f8f (band-ordered chains stitched once; layer resistance in the pre-route estimate; stopped at the clock tree),mlsd_partition,placed,65530,89709,-0.192,-1.194,,not routed,not routed,1277016,2026-12-26-register-reset-scan-order-and-wire-estimate.rst
flow-P17b,5ae37f0 (chains stitched again after the timing-driven placement; stopped in detailed route),mlsd_partition,grouted,65530,90857,-1.188,-18.933,0.051,0,not routed,,2026-12-26-register-reset-scan-order-and-wire-estimate.rst
flow-P17c,96689f6 (slew repair on the global routes; stopped in detailed route),mlsd_partition,grouted,65530,,-1.409,-36.397,0.044,0,not routed,,2026-12-26-register-reset-scan-order-and-wire-estimate.rst
flow-T17a,659e68f RTL and flow on flow-P17d's clock-tree views (trial; not routed),mlsd,grouted,21295,33121,0.082,0.000,0.050,0,not routed,597531,2026-12-26-register-reset-scan-order-and-wire-estimate.rst
flow-P17d,7e36ae1 flow (chains stitched again without loadless buffers) on de19f0f RTL,mlsd_partition,grouted,65530,90789,-1.186,-19.766,0.050,0,not routed,1332653,2026-12-26-register-reset-scan-order-and-wire-estimate.rst
flow-P17d,the same: detailed route in 2125 s at 10 threads and antenna stage; extracted,mlsd_partition,routed,65530,91247,-0.865,-11.610,-0.019,0,0,,2026-12-26-register-reset-scan-order-and-wire-estimate.rst
flow-P17d,the same: both ECO rounds (471 and 81 nets rerouted; 15 registers clocked a buffer later) and final,mlsd_partition,final,65530,91539,-0.659,-8.202,0.045,0,0,1346717,2026-12-26-register-reset-scan-order-and-wire-estimate.rst
flow-T17b,659e68f RTL and 7e36ae1 flow on flow-P17d's final views,mlsd,placed,21295,32173,0.398,0.000,,not routed,not routed,559169,2026-12-26-register-reset-scan-order-and-wire-estimate.rst
flow-T17b,the same,mlsd,grouted,21295,33146,0.010,0.000,0.051,0,not routed,598485,2026-12-26-register-reset-scan-order-and-wire-estimate.rst
flow-T17b,the same: detailed route in 3935 s at 10 threads and antenna stage; extracted,mlsd,routed,21295,34492,0.223,0.000,-0.007,0,0,,2026-12-26-register-reset-scan-order-and-wire-estimate.rst
flow-T17b,the same: both ECO rounds (the second found nothing to repair) and final,mlsd,final,21295,34661,0.234,0.000,0.024,0,0,608094,2026-12-26-register-reset-scan-order-and-wire-estimate.rst
flow-P17d,"whole signoff run --record on the final database (SIGNOFF FAIL: slack, electrical, mutants; size open)",mlsd_partition,signoff,65530,91539,-0.659,-8.202,0.045,0,0 (DRC clean),1346717,2026-12-26-register-reset-scan-order-and-wire-estimate.rst
flow-T17b,whole signoff run --record on the final database (SIGNOFF OPEN: levels),mlsd,signoff,21295,34661,0.234,0.000,0.024,0,0 (DRC clean),608094,2026-12-26-register-reset-scan-order-and-wire-estimate.rst
flow-P18,ebeda4f flow (configuration registers held; growth 1.54; refit wire values) on de19f0f RTL,mlsd_partition,placed,65530,83880,-0.069,-0.099,,not routed,not routed,1189615,2026-12-26-request-synchronizer-and-partition-placement.rst
flow-P18,the same,mlsd_partition,cts,65530,85312,-0.084,-0.084,0.034,not routed,not routed,1248986,2026-12-26-request-synchronizer-and-partition-placement.rst
flow-P18,the same (4 SRAM input drivers strengthened),mlsd_partition,grouted,65530,85312,-0.006,-0.006,0.029,0,not routed,,2026-12-26-request-synchronizer-and-partition-placement.rst
flow-P18,the same: detailed route in 2262 s at 10 threads and antenna stage; extracted,mlsd_partition,routed,65530,85505,0.064,0.000,-0.010,0,0,1252350,2026-12-26-request-synchronizer-and-partition-placement.rst
flow-P18,the same: both ECO rounds (375 and 74 nets rerouted; no register clocked later) and final,mlsd_partition,final,65530,85800,0.087,0.000,0.047,0,0,1256262,2026-12-26-request-synchronizer-and-partition-placement.rst
flow-T18a,313c612 RTL and ebeda4f flow on flow-P18's clock-tree views (trial; not routed),mlsd,grouted,21063,33655,-0.054,-0.216,-0.006,0,not routed,,2026-12-26-request-synchronizer-and-partition-placement.rst
flow-T18b,313c612 RTL and ebeda4f flow on flow-P18's final views,mlsd,placed,21063,33741,-0.177,-0.713,,not routed,not routed,554325,2026-12-26-request-synchronizer-and-partition-placement.rst
flow-T18b,the same,mlsd,cts,21063,34699,-0.079,-0.163,0.043,not routed,not routed,593966,2026-12-26-request-synchronizer-and-partition-placement.rst
flow-T18b,the same (SRAM input drivers strengthened after the repairs),mlsd,grouted,21063,34699,-0.003,-0.005,0.052,0,not routed,,2026-12-26-request-synchronizer-and-partition-placement.rst
flow-P18,whole signoff run --record on the final database (SIGNOFF OPEN: mutants and size; a first run failed ir on the old feed points),mlsd_partition,signoff,65530,85800,0.067,0.000,0.047,0,0 (DRC clean),1256262,2026-12-26-request-synchronizer-and-partition-placement.rst
flow-P19a,3db228b (clock gates at the median of their registers and held through the tree; 27 pitches at a growth of 1.42),mlsd_partition,placed,65530,83451,-0.167,-0.711,,not routed,not routed,1183876,2026-12-27-traceback-clock-and-narrower-partition.rst
flow-P19a,the same: sinks 2.342 to 2.917 ns on the estimate (0.9 ns of delay buffers ahead of the gates),mlsd_partition,cts,65530,,-0.029,-0.043,0.036,not routed,not routed,,2026-12-27-traceback-clock-and-narrower-partition.rst
flow-P19a,the same; stopped in detailed route,mlsd_partition,grouted,65530,,-0.173,-1.045,-0.054,0,not routed,,2026-12-27-traceback-clock-and-narrower-partition.rst
flow-P19,5cdd547 flow (traceback registers held under the decision memory; later flow commits change only the top and comments),mlsd_partition,placed,65530,83669,-0.104,-0.375,,not routed,not routed,1187855,2026-12-27-traceback-clock-and-narrower-partition.rst
flow-P19,the same: sinks 1.400 to 1.820 ns on the estimate,mlsd_partition,cts,65530,85061,-0.053,-0.135,0.043,not routed,not routed,1246591,2026-12-27-traceback-clock-and-narrower-partition.rst
flow-P19,the same (283 hold cells; 8 SRAM input drivers strengthened),mlsd_partition,grouted,65530,85344,-0.197,-0.604,-0.017,0,not routed,,2026-12-27-traceback-clock-and-narrower-partition.rst
flow-P19,the same: detailed route 0 markers in 4073 s at 8 threads; antenna stage; extracted,mlsd_partition,routed,65530,85412,-0.076,-0.258,-0.038,0,0,1253195,2026-12-27-traceback-clock-and-narrower-partition.rst
flow-P19,the same: both ECO rounds (275 and 19 nets rerouted) and final; 3cb27bf's final stage renames scan_out[1]'s stray net,mlsd_partition,final,65530,85607,0.033,0.000,0.038,0,0,1255091,2026-12-27-traceback-clock-and-narrower-partition.rst
flow-T18b-diag,flow-T18b's global-routed database routed again for five passes at 6 threads (diagnostic),mlsd,drouted,21063,34699,,,,0,3992 markers,,2026-12-27-traceback-clock-and-narrower-partition.rst
flow-T19a,88c9498 flow on flow-P19's clock-tree views (queues over 720 um; trial); detailed route stopped after its first pass (36561 markers),mlsd,placed,21063,33754,-0.220,-0.591,,not routed,not routed,554281,2026-12-27-traceback-clock-and-narrower-partition.rst
flow-T19b,the same with one site of padding (trial); detailed route stopped after its second pass (37269 then 16955 markers),mlsd,grouted,21063,34571,-0.361,-2.175,0.052,0,not routed,,2026-12-27-traceback-clock-and-narrower-partition.rst
flow-P19,whole signoff run --record on the final database (SIGNOFF OPEN: mutants and size; a first run failed structure on scan_out[1] before 3cb27bf),mlsd_partition,signoff,65530,85607,0.029,0.000,0.043,0,0 (DRC clean),1255091,2026-12-27-traceback-clock-and-narrower-partition.rst
flow-T19,8a004c5 flow (queues over 720 um; one site of padding) on flow-P19's final views,mlsd,placed,21063,33764,-0.418,-6.525,,not routed,not routed,554842,2026-12-27-traceback-clock-and-narrower-partition.rst
flow-T19,the same,mlsd,cts,21063,34598,-0.350,-1.586,0.035,not routed,not routed,590932,2026-12-27-traceback-clock-and-narrower-partition.rst
flow-T19,the same; detailed route still running at the landing (775 markers after nine passes),mlsd,grouted,21063,,-0.016,-0.018,-0.026,0,not routed,,2026-12-27-traceback-clock-and-narrower-partition.rst
flow-T19,3cb27bf flow from flow-T19's saved global-routed database (detailed route restarted at 11 threads; 19 passes),mlsd,drouted,21063,,,,,0,0 markers,,2026-12-27-top-route-on-narrower-partition.rst
flow-T19,the same: antenna stage (9 nets repaired); final database built from it (FINAL_FROM=routed) before the ECO rounds,mlsd,routed,21063,35983,-0.511,-11.065,0.029,0,0 markers,601064,2026-12-27-top-route-on-narrower-partition.rst
flow-T19,whole signoff run on that database before the ECO rounds (SIGNOFF FAIL: slack, electrical, record),mlsd,signoff,21063,35983,-0.511,-11.065,0.029,0,0 (DRC clean),601064,2026-12-27-top-route-on-narrower-partition.rst
flow-T19,first ECO round; routed to 0 markers after 23 passes and stopped by the landing in its antenna repair (3 nets),mlsd,eco,21063,,,,,0,0 markers before the antenna repair,,2026-12-27-top-route-on-narrower-partition.rst
flow-P20,a62b7bb global route (with 6ecd5be's delay cell before an SRAM input that a strengthened driver takes under the hold margin); the stages before it (0dec9fa) repeat flow-P19 exactly,mlsd_partition,grouted,65530,,-0.197,-0.583,0.050,0,not routed,,2026-12-28-top-placement-and-partition-hold.rst
flow-P20,the same: detailed route 0 markers in 2237 s at 10 threads; antenna stage; extracted,mlsd_partition,routed,65530,,-0.035,-0.084,-0.016,0,0,,2026-12-28-top-placement-and-partition-hold.rst
flow-P20,first ECO pass on a62b7bb (273 and 17 nets rerouted) and final; its whole signoff run failed electrical (3 lane clock gate SCE pins at 2.54 ns against 2.507) and was stopped,mlsd_partition,final,65530,85630,0.050,0.000,0.040,0,0,1255195,2026-12-28-top-placement-and-partition-hold.rst
flow-P20,c673046 ECO rounds from the antenna stage (1 slew driver strengthened; 275 and 17 nets rerouted) and final,mlsd_partition,final,65530,85630,0.050,0.000,0.040,0,0,1255196,2026-12-28-top-placement-and-partition-hold.rst
trial-T20a,17d8b8d flow on flow-P20's clock-tree views (global placement with the padding; setup repair after legalizing),mlsd,placed,21063,,0.014,,,not routed,not routed,,2026-12-28-top-placement-and-partition-hold.rst
trial-T20a,the same,mlsd,grouted,21063,,-0.034,,0.051,0,not routed,,2026-12-28-top-placement-and-partition-hold.rst
trial-T20b,dd5cb28 flow on the same views (grant gates moved to the merge; fanout split in groups of eight; clock nets split at the tree),mlsd,placed,21063,,0.029,,,not routed,not routed,,2026-12-28-top-placement-and-partition-hold.rst
trial-T20b,the same; detailed route at 4 threads stopped after two passes (34982 then 13496 markers),mlsd,grouted,21063,,-0.029,,0.054,0,not routed,,2026-12-28-top-placement-and-partition-hold.rst
flow-T20,c673046 flow on flow-P20's final views,mlsd,placed,21063,33852,0.018,0.000,,not routed,not routed,570805,2026-12-28-top-placement-and-partition-hold.rst
flow-T20,the same,mlsd,cts,21063,34727,-0.194,-0.457,0.043,not routed,not routed,607679,2026-12-28-top-placement-and-partition-hold.rst
flow-T20,the same,mlsd,grouted,21063,,-0.193,-0.200,0.051,0,not routed,,2026-12-28-top-placement-and-partition-hold.rst
trial-T20c,003d024 flow on flow-P20's clock-tree views (decided-word slices held under the dispatch queues),mlsd,grouted,21063,,-0.119,-0.232,0.052,0,not routed,,2026-12-28-top-placement-and-partition-hold.rst
trial-T20d,1047888 flow on the same views (fanout split before the routes are timed),mlsd,grouted,21063,,0.001,0.000,0.050,0,not routed,,2026-12-28-top-placement-and-partition-hold.rst
flow-T21,1047888 flow on flow-P20's final views,mlsd,placed,21063,33529,0.018,0.000,,not routed,not routed,568433,2026-12-28-top-placement-and-partition-hold.rst
flow-T21,the same,mlsd,cts,21063,34375,-0.109,-0.210,0.040,not routed,not routed,604602,2026-12-28-top-placement-and-partition-hold.rst
flow-T21,the same,mlsd,grouted,21063,,0.002,0.000,0.052,0,not routed,,2026-12-28-top-placement-and-partition-hold.rst
flow-T20,the same: detailed route 0 markers after 12 passes in 4786 s at 9 threads,mlsd,drouted,21063,,,,,0,0 markers,,2026-12-28-top-placement-and-partition-hold.rst
flow-T20,the same: antenna stage (15 nets repaired; 0 antenna nets); extracted,mlsd,routed,21063,36160,-0.175,-0.885,0.016,0,0,616785,2026-12-28-top-placement-and-partition-hold.rst
flow-T20,the same: ECO rounds (155 and 39 nets rerouted) and final,mlsd,final,21063,36288,-0.004,-0.004,0.050,0,0,617965,2026-12-28-top-placement-and-partition-hold.rst
flow-T20,whole signoff run --record on the final database (SIGNOFF FAIL: slack on one endpoint; levels open),mlsd,signoff,21063,36288,-0.004,-0.004,0.050,0,0 (DRC clean),617965,2026-12-28-top-placement-and-partition-hold.rst
flow-P20,whole signoff run --record on the final database (SIGNOFF OPEN: mutants and size),mlsd_partition,signoff,65530,85630,0.050,0.000,0.050,0,0 (DRC clean),1255196,2026-12-28-top-placement-and-partition-hold.rst
flow-T21,the same: detailed route at 8 threads stopped for the landing after four passes (37361 14560 14518 1988 markers),mlsd,drouted,21063,,,,,0,1988 markers,,2026-12-28-top-placement-and-partition-hold.rst
flow-P21,64d7909 (RTL 313c612): SRAM and port-gate diodes at global route,mlsd_partition,grouted,65530,85379,-0.139,-0.316,0.049,0,not routed,,2026-12-28-stream-antennas-and-restart-run.rst
flow-P21,the same: detailed route (10 threads) 1986 s and antenna stage (31 then 2 nets),mlsd_partition,routed,65530,,0.022,0.000,-0.018,0,0,,2026-12-28-stream-antennas-and-restart-run.rst
flow-P21,the same: ECO rounds (214 and 37 nets) and final,mlsd_partition,final,65530,85839,0.053,0.000,0.040,0,0,1256646,2026-12-28-stream-antennas-and-restart-run.rst
flow-P21,whole signoff run --record on the final database (SIGNOFF FAIL: slew on u_decision_memory B_ADDR[4] 0.6695 ns; size open),mlsd_partition,signoff,65530,85839,0.053,0.000,0.040,0,0 (DRC clean),1256646,2026-12-28-stream-antennas-and-restart-run.rst
flow-P21b,b500480 ECO rounds (216 and 35 nets; 1 pin buffered) and final on flow-P21's routed database (6 threads),mlsd_partition,final,65530,85839,0.053,0.000,0.040,0,0,1256644,2026-12-28-stream-antennas-and-restart-run.rst
flow-T22,64d7909 on flow-P21's final views: placed,mlsd,placed,21063,33693,0.039,0.000,,not routed,not routed,570484,2026-12-28-stream-antennas-and-restart-run.rst
flow-T22,the same: clock tree and global route (1026 partition 256 SRAM and 100 port-gate diodes),mlsd,grouted,21063,,-0.032,-0.032,0.051,0,not routed,,2026-12-28-stream-antennas-and-restart-run.rst
flow-T22,the same: detailed route (9 threads) 0 markers after 14 passes in 3187 s; antenna stage 18 then 1 net,mlsd,routed,21063,36047,-0.248,-1.252,0.033,0,0,,2026-12-28-stream-antennas-and-restart-run.rst
flow-T22,the same: ECO rounds (77 and 24 nets) and final,mlsd,final,21063,36084,-0.061,-0.061,0.057,0,0,616520,2026-12-28-stream-antennas-and-restart-run.rst
flow-P21b,whole signoff run --record again on the same final database in this record's folder (SIGNOFF OPEN: size),mlsd_partition,signoff,65530,85839,0.063,0.000,0.050,0,0 (DRC clean),1256640,2026-12-29-top-readback-skew-and-stream-merge.rst
flow-T23,1329ba1 (code of 07efb48 for these stages) on flow-P21b's final views: placed,mlsd,placed,21063,33579,0.036,0.000,,not routed,not routed,569442,2026-12-29-top-readback-skew-and-stream-merge.rst
flow-T23,the same: clock tree and global route,mlsd,grouted,21063,,0.043,0.000,0.053,0,not routed,,2026-12-29-top-readback-skew-and-stream-merge.rst
flow-T23,the same: detailed route (9 threads) 0 markers in 3437 s; antenna stage 12 nets,mlsd,routed,21063,,-0.187,-0.739,0.009,0,0,614604,2026-12-29-top-readback-skew-and-stream-merge.rst
flow-T23,07efb48 ECO rounds 1 and 2 (buf_1 allowed) and final,mlsd,final,21063,35951,-0.611,-3.170,0.051,0,0,,2026-12-29-top-readback-skew-and-stream-merge.rst
flow-T23,734dd9e ECO rounds 1 and 2 (buf_1 barred) and final,mlsd,final,21063,35950,-0.258,-0.558,0.051,0,0,,2026-12-29-top-readback-skew-and-stream-merge.rst
flow-T23,1329ba1 third ECO round and final; whole signoff run --record: SIGNOFF FAIL on the stale pending row of slack only (setup met),mlsd,signoff,21063,35956,0.052,0.000,0.051,0,0 (DRC clean),615401,2026-12-29-top-readback-skew-and-stream-merge.rst
