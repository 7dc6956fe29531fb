run,stage,WNS_ps,TNS_ps,hold_ps,overflow,DRC,area_um2
lane_place_1,lane placement (32.4 x 172.8 um trial),-4.76,-56.8,48.2,,,1449
lane_place_2,lane placement (15.552 x 172.8 um),-5.75,-30.2,48.6,,,1450
top_place_1,top placement (lanes and SRAMs as macros),-9.42,-20.3,48.1,,,41327
lane_place_3,lane placement with scan (21.6 x 172.8 um),-0.70,-0.8,29.9,,,1952
lane_cts_1,lane clock tree,-6.25,-25.8,10.0,,,2013
lane_final_1,lane routed and filled (flow's extraction),124.41,0.0,1.09,0,0,2014
lane_signoff_2,lane whole sign-off run (SIGNOFF OPEN),24.0,0.0,0.6,0,0,1974
top_place_2,top placement with scan and routed lane views,-94.32,-690.5,49.0,,,51189
top_cts_5,top clock tree at SS only (flow's estimate),-347.08,-4873.9,-245.3,,,51602
lane_place_4,lane placement with spread pins and SE groups,-5.70,-27.1,57.5,,,1948
lane_final_3,lane routed with ECO and filled (flow's extraction),127.79,0.0,14.19,0,0,2064
lane_signoff_3,lane whole sign-off run (SIGNOFF PASS),1.5,0.0,5.7,0,0,2064
top_place_3,top placement with spread lane pins and soft blockages,0.00,0.0,59.4,,,51191
top_cts_7,top clock tree (SS session) and hold repair (FF session),-12.63,-152.1,10.0,,,52189
top_groute_1,top global route after repair on placement parasitics (congestion allowed),-90.90,-7235.3,-198.5,5721,,
top_droute_1,top detailed route stopped at 20% of the first pass (DRT-0255 at the R0 SRAM pins),,,,,,
top_place_4,top placement with the SRAMs on the routing tracks (14 threads),-5.32,-34.9,59.2,,,51186
top_cts_8,top clock tree (SS session) and hold repair (FF session),-5.44,-10.7,10.0,,,52190
top_groute_2,top global route after repair on placement parasitics (congestion allowed),-78.70,-793.7,-128.0,5845,,
top_droute_2,top detailed route stopped after 13 passes (14 threads),,,,,3045,
top_droute_diag,top detailed route of four passes from the same global route (12 threads),,,,,3246,
top_place_5,top placement on the lane with spread north and south pins (third pass),-2.22,-14.6,58.4,,,51183
top_cts_9,top clock tree (SS session) and hold repair (FF session),-8.12,-131.4,10.0,,,52208
top_groute_3,top global route after repair on placement parasitics (congestion allowed),-96.33,-7797.2,-144.7,4847,,
top_droute_3,top detailed route of 64 passes (10 threads),,,,,14,
top_pins_1,pin ECO on the detailed route (layer minimum spacing; build/top_b),,,,,24,
top_signoff_1,top whole sign-off run on the pin-ECO database (SS setup; FF hold),-138.47,-14500,-148.1,,24,
top_eco_2,top timing ECO on the detailed route (SS; margin 2 ps): stopped by DRT-1231 in the third routing pass,,,,,,
top_eco_3,top timing ECO (SS; hold margin 30 ps; pin moves): stopped by DRT-1231 in the third routing pass,,,,,,
top_eco_4,top timing ECO (SS; hold margin 30 ps; pin moves; one retry after DRT-1231; 10 passes; build/top_eco),-1730.4,-40860,-485.2,,1645,52341
top_cts_try_a,top clock tree on the third pass's placement: clusters of 20 within 40 um and long clock wires repaired (SS; no hold repair),-10.10,-141.55,-70.33,,,51642
top_cts_try_b,top clock tree on the third pass's placement: the tool's own clustering and long clock wires repaired (SS; no hold repair),-1.33,-2.52,-59.13,,,51701
top_cts_try_c,top clock tree on the third pass's placement: clusters of 20 within 40 um with buffers every 40 um and long clock wires repaired (SS; no hold repair),-11.94,-24.56,-54.17,,,51641
top_cts_try_d,top clock tree as try_b with a BUFx16f after each divided clock's multiplexer (SS; no hold repair),-3.44,-3.44,-55.90,,,51702
top_gr_try_b_m2,global route of try_b with clocks on M2 to M7 (SS; global-route parasitics),-114.61,,-163.74,5028,,
top_gr_try_b_m4,global route of try_b with clocks on M4 to M7 (SS; global-route parasitics),-79.14,,-142.00,5117,,
top_gr_try_a_m4,global route of try_a with clocks on M4 to M7 (SS; global-route parasitics),-133.27,,-172.30,4917,,
top_place_6,top placement of the fourth pass (M7 at 5.4 um; pins moved at the floorplan),-12.03,-299.47,60.12,,,51188
top_cts_6,top clock tree of the fourth pass (SS; hold repaired at FF in its own session to +10.0 ps with 5094 buffers),-21.58,-36.88,-99.09,,,52108
top_gr_6,top global route of the fourth pass with clocks on M4 to M7 (SS; global-route parasitics),-116.85,-12134.71,-103.97,5504,,
top_route_6,top detailed route of the fourth pass (14 threads; fill and extraction; flow's report at SS),19.01,0.00,-131.85,,0,
top_signoff_6,top whole sign-off run of the fourth pass (SS setup; FF hold),-188.96,-29220,-139.3,,0,
lane_place_5,lane placement at the fixed outline 24.0 x 167.4 um with routed-top output loads and 60 um repeaters,-12.34,-123.04,60.57,,,1942
lane_signoff_5a,lane whole sign-off run of the first build at the fixed outline (SIGNOFF FAIL: slew on a FIFO select; scan-shift hold -5.1 ps at FF; load under 5 fF),14.2,0.0,-5.1,0,0,2036
lane_route_5,lane routed at the fixed outline (global-route parasitics; buffers kept),-6.21,,24.42,,0,
lane_signoff_5,lane whole sign-off run of the fifth build (SIGNOFF PASS; 27 checks),16.2,0.0,6.2,0,0,2046
top_place_8,top placement at the fixed outline 432 x 172.8 um with the clock regions placed by name (SS; ideal clocks),-16.08,-1582.79,42.57,,,54482
top_cts_8,top clock tree of the designed distribution: script-built clk_lane trunk to 14 regions and local trees behind 164 gates and on clk_ring (SS; hold repaired at FF in its own session to +10.0 ps with 6088 buffers),-14.50,-14.50,10.0,,,55612
top_gr_8,top global route with clocks on M4 to M7 (SS; global-route parasitics),-66.61,-214.61,-29.57,11255,,
top_route_8,top detailed route of the fifth pass (14 threads; fill and extraction; flow's report at SS setup and FF hold),105.10,0.00,-215.79,,0,
top_signoff_8,top whole sign-off run of the fifth pass (SS setup; FF hold; SIGNOFF FAIL with 23 passed),-60.68,-283.2,-113.95,,0,
top_place_9,top placement of the sixth pass: scan chains stitched by clock region (SS; ideal clocks),-2.30,-2.30,42.00,,,54496
top_cts_9,top clock tree of the sixth pass: same trunk and balance (SS; hold repaired at FF in its own session to +10.0 ps with 5887 buffers),-17.60,-18.53,10.0,,,55609
top_gr_9,top global route of the sixth pass (SS; global-route parasitics),-407.01,-822.65,-73.30,11403,,
top_route_9,top detailed route of the sixth pass (14 threads; 34712 markers after the first pass and none after the seventh in 39 minutes; a first attempt was stopped by the kernel's out-of-memory kill at 80% of its second pass while an ECO trial ran beside it),,,,,0,
top_eco_9,top timing ECO on the sixth pass's routed database (SS; WNS before the repair and hold after it on estimates; hold and slew only; 118 lane outputs buffered; 3101 nets rerouted; routing stopped at 13590 markers after its eleven passes; not used),-391.88,,30.02,,13590,
top_signoff_9,top whole sign-off run of the sixth pass (SS setup; FF hold; SIGNOFF FAIL with 23 passed; crossings pass alone with two entries added),-137.03,,-108.98,,0,
top_eco_10,top timing ECO round at SS on the sixth pass's routed database (slew and hold with 10 ps; 745 buffers in 686 nets and 380 cells resized for slew; 105 hold buffers; 2728 nets rerouted; detailed routing in a session of its own after DRT-1231 stopped the first: 32889 markers after its first pass and none after its seventh; WNS before the repair and hold after it on estimates; clock and scan enable nets of resized cells rerouted around the congestion; not used),-391.88,,10.38,,0,
top_eco_10b,top timing ECO round at SS again with registers latches and clock gates kept at their size and clock drivers left alone (1066 buffers in 724 nets; 78 cells resized; 104 hold buffers; 2309 nets rerouted; 25754 markers after the first pass and none after the fifth; a timing trial on its extraction at FF: setup -317.2 ps through a new BUFx2 net routed at 85 fF and 273 pins over the slew limit; not used),-317.20,,-88.25,,0,
top_eco_10c,top timing ECO round at FF repairing hold only (1349 endpoints under the 10 ps margin at FF; worst -118.6 ps at u_lane5/pipe_rx_data[36]; the hold repair legalized every cell and stopped with GRT-0232 in its own update of the global routing; twice; not used),7.63,,-118.62,,,
top_eco_10d,top hold ECO by delay cells at the failing pins on the sixth pass's routed database (FF; 1645 hold buffers in five rounds; 67 PHY inputs of lane 5 left within their setup slack at SS; 2965 nets rerouted globally; detailed routing stopped by hand at 40% of its first pass to free memory for the seventh pass; not used),7.63,,-118.62,,,
top_gr_trial_11,top global route trials on the sixth pass's clock tree database (SS; M6 without a default via; overflow 11300 as routed and 9 with the change; M6 resources 1083605 and 1555505),,,,9,,
top_place_11,top placement of the seventh pass: chains continued beside their lanes and ended within 200 um of their ports; glue cells moved with their regions; no gate cloning (SS; ideal clocks),-7.76,-79.46,43.03,,,54474
top_cts_11,top clock tree of the seventh pass: same trunk and balance (SS; hold repaired at FF in its own session to +10.0 ps with 6067 buffers),0.00,0.00,10.0,,,55604
top_gr_11,top global route of the seventh pass with M6 left without a default via (SS; repair on placement estimates; global-route parasitics),0.00,0.00,-70.82,16,,
top_route_11,top detailed route of the seventh pass (14 threads; 23299 markers after the first pass and none after the eighth in 31 minutes; SS on the flow's extraction; hold -102.83 ps at FF; 1054 pins over the slew limit at SS),-8.08,-15.27,-67.23,,0,
top_eco_11a,top hold ECO round func_FF on the seventh pass's routed database (1533 hold buffers; 2895 nets rerouted; detailed routing 8858 markers after the first pass and none after the sixth in 18 minutes; hold before the repair),63.31,,-102.83,,0,
top_eco_11b,top hold ECO round scan_shift_FF (96 hold buffers; 164 nets rerouted; 320 markers after the first pass and none after the fourth in 14 minutes; FF hold before the repair),,,-52.42,,0,
top_eco_11c,top ECO round func_SS with slew repair (144 lane outputs buffered; 1060 repair buffers in 757 nets; 77 resized; 99 upsizes; 2 hold buffers; 2210 nets rerouted; 22527 markers after the first pass and none after the seventh; then a func_FF round with 79 hold buffers; its whole sign-off run read setup -333.0 ps at SS and 404 slew pins; dropped),-333.01,,,,0,
top_eco_11d,top ECO rounds func_SS and func_FF without slew repair on the round-b database (nothing to repair; SS setup before the round),-11.56,,10.00,,,
top_signoff_11,top whole sign-off run of the seventh pass (SS setup; worst hold over modes and corners; SIGNOFF OPEN with 24 passed; open: size ir slack clocks electrical),-11.56,-13.44,10.01,,0,
top_place_12,top placement of the eighth pass: lane input chains moved to or copied at their site registers (24 moved; 8 copied) (SS; ideal clocks),-7.76,-79.48,43.03,,,54473
top_cts_12,top clock tree of the eighth pass: same trunk and balance; 58 sinks over 60 um from their tree buffer given a buffer of their own (SS; hold repaired at FF in its own session to +10.0 ps with 6143 buffers),0.00,0.00,10.0,,,55619
top_gr_12,top global route of the eighth pass with slew repaired on global-route parasitics in three rounds (733 then 145 then 28 pins over the limit; 674 buffers; 348 resized; 15 pins left) (SS; global-route parasitics),0.00,0.00,-51.62,12,,
top_route_12,top detailed route of the eighth pass (14 threads; 23909 markers after the first pass and none after the twentieth in 52 minutes; SS setup on the flow's extraction; hold -90.12 ps at FF; 91 pins over the slew limit at SS),23.66,0.00,-90.12,,0,
top_eco_12a,top hold ECO round func_FF on the eighth pass's routed database (1653 hold buffers; 3109 nets rerouted; 13083 markers after the first pass and none after the sixth in 20 minutes; FF setup and hold before the repair),53.00,,-90.12,,0,
top_eco_12b,top hold ECO round scan_shift_FF (143 hold buffers; 257 nets rerouted; 473 markers after the first pass and none after the fifth in 15 minutes; FF hold before the repair),,,-65.63,,0,
top_eco_12c,top ECO rounds func_SS and func_FF on the round-b database (nothing to repair; SS setup and hold before the func_SS round),0.00,,16.41,,,
top_signoff_12,top whole sign-off run of the eighth pass (SS setup at a borrowing lockup latch; worst hold over modes and corners; SIGNOFF OPEN with 25 passed; open: size ir clocks electrical; a first run on the same database read SIGNOFF FAIL for a pending row with nothing under it),0.00,0.00,10.01,,0,
top_eco_13a,top ECO round func_SS:clock on the eighth pass's routed database (flow of commit 188829f; 5 clock pads taken out ahead of the east stack's three gates and the assembly's clk_dec gate; 9 pads ahead of the lockup latches' gate copy; 52 hold buffers; 113 nets rerouted; 638 markers after the first pass and none after the seventh in 18 minutes; SS setup and hold before the repair),0.00,,-54.24,,0,
top_eco_13b,top hold ECO round func_FF (1655 hold buffers; 3150 nets rerouted; 14307 markers after the first pass and none after the eleventh in 25 minutes; FF setup and hold before the repair),139.86,,-78.08,,0,
top_eco_13c,top hold ECO round scan_shift_FF (138 hold buffers; 247 nets rerouted; 317 markers after the first pass and none after the fourth in 16 minutes; FF hold before the repair),,,-65.22,,0,
top_eco_13d,top ECO rounds func_SS (nothing to repair) and func_FF (4 hold buffers; 8 nets rerouted; 11 markers after the first pass and none after the second) on the round-c database (SS setup and hold before the func_SS round),0.00,,19.51,,0,
top_signoff_13,top whole sign-off run of the eighth pass's second ECO (SS setup at a borrowing lockup latch; worst hold over modes and corners; SIGNOFF OPEN with 25 passed; open: size ir clocks electrical),0.00,0.00,10.01,,0,
top_eco_14a,top ECO round func_SS:clock on the eighth pass's routed database (flow of commit 0520fc8; global routing without reserves; 7 clock pads taken out including one pair ahead of lane 4's gates; 200 clk_ring pads at the lanes' pins and the top's ring registers; 52 hold buffers; 321 nets rerouted; 655 markers after the first pass and none after the fifth; SS setup and hold before the repair),0.00,,-54.24,,0,
top_eco_14b,top hold ECO round func_FF (1725 hold buffers; 192 over 10 um from their pins; 3254 nets rerouted; 12553 markers after the first pass and none after the eighth; FF setup and hold before the repair),140.22,,-79.62,,0,
top_eco_14c,top hold ECO round scan_shift_FF (258 hold buffers; 514 nets rerouted; 250 markers after the first pass and none after the sixth; FF hold before the repair),,,-49.77,,0,
top_eco_14d,top ECO rounds func_SS (nothing to repair) and func_FF (2 hold buffers; 4 nets rerouted; 3 markers after the first pass and none after the second) on the round-c database (SS setup and hold before the func_SS round),0.00,,18.51,,0,
top_signoff_14a,top whole sign-off run of the eighth pass's third ECO before its open nets were routed (2 clk_ring pad nets without wires; SIGNOFF FAIL with 22 passed; failed: routing lvs parasitics; open: size ir clocks electrical),0.00,0.00,9.98,,0,
top_eco_14e,top ECO last session on the round-d database (flow/top_eco_opens.tcl; 2 clk_ring pad nets without wires given guides over their pins and routed in detail; none left; no marker),,,,,0,
top_signoff_14,top whole sign-off run of the eighth pass's third ECO (SS setup at a borrowing lockup latch; worst hold over modes and corners; SIGNOFF OPEN with 25 passed; open: size ir clocks electrical),0.00,0.00,9.98,,0,
lane_signoff_6,lane whole sign-off run of the sixth build (control writes held across a lane reset; 60 ps more hold margin on the ring crossings in scan shift; SIGNOFF PASS; 28 checks),19.0,0.0,10.7,0,0,2062
top_place_13,top placement of the ninth pass: top mapped flat (50881 logic cells at synthesis); sixth lane build's views (SS; ideal clocks),-1.35,-5.22,43.17,,,54243
top_cts_13,top clock tree of the ninth pass: gates whose sinks span over 200 um fed in 50 um zones (the assembly's clk_flit gate in 27); pads legalized before each balance round (SS; hold repaired at FF in its own session to +10.0 ps with 7107 buffers),0.00,0.00,10.0,,,55549
top_gr_13,top global route of the ninth pass with slew repaired on global-route parasitics in three rounds (430 then 57 then 35 pins over the limit; 20 pins left) (SS; global-route parasitics),-10.39,-10.39,0.84,31,,
top_route_13,top detailed route of the ninth pass (14 threads on 11 cores; 24389 markers after the first pass and none at the end in 32 minutes; 1081348 um of wire; SS setup and hold on the ECO's first extraction),0.00,,0.89,,0,
top_eco_15a,top ECO round func_SS:clock on the ninth pass's routed database (flow of commit 3073915; 64 clk_ring pads at the lanes' pins and 25 groups of the top's ring registers padded; no region gate pad taken out; 9 hold buffers; 247 nets rerouted; 430 markers after the first pass of a second session after a pin without an access point; SS setup and hold before the repair),0.00,,0.89,,0,
top_eco_15b,top hold ECO round func_FF (716 hold buffers; 13 over 10 um from their pins; 1429 nets rerouted; 2031 markers after the first pass and none at the end; FF setup and hold before the repair),161.60,,-20.00,,0,
top_eco_15c,top hold ECO round scan_shift_FF (44 hold buffers; 84 nets rerouted; 74 markers after the first pass and none at the end; FF hold before the repair),,,-36.41,,0,
top_eco_15d,top ECO rounds func_SS and func_FF on the round-c database (nothing to repair; SS setup and hold before the func_SS round) and a last session that routed 5 clk_ring pad nets left without wires,0.00,,20.62,,0,
top_signoff_15a,top whole sign-off run of the ninth pass before its crossing listing was mended (scan chain 0 ending on a ring node register; no clock tree copy of a lane gate; stopped after the failure was read),0.00,0.00,10.03,,,
top_signoff_15,top whole sign-off run of the ninth pass (SS setup at a borrowing lockup latch; worst hold over modes and corners; SIGNOFF OPEN with 26 passed; open: ir clocks electrical),0.00,0.00,10.03,,0,
lane_signoff_7,lane whole sign-off run of the seventh build (the top's clk_flit pin offset as 45 ps more setup margin from clk_flit to clk_lane and hold margin from clk_lane to clk_flit; SIGNOFF PASS; 27 checks),25.3,0.0,11.7,0,0,2099
lane_signoff_8,lane whole sign-off run of the eighth build (scan_en timed as an input in scan shift with a minimum delay of -30 ps and repaired in the lane's scan-shift ECO; SIGNOFF PASS; 27 checks),25.3,0.0,11.5,0,0,2100
top_place_16,top placement of the tenth pass: a tie cell for each constant load (40 TIELO and 12 TIEHI); seventh lane build's views (SS; ideal clocks),-6.93,-72.60,43.46,,,54252
top_cts_16,top clock tree of the tenth pass: lockup latches after lane chains clocked from top gates; balance target over zones (546.7 ps); one-level launch tap and entry gate CLK pads (crossing into the entry gates 106.9 to 59.8 ps) (SS; hold repaired at FF in its own session to +10.0 ps with 6937 buffers),0.00,0.00,10.00,,,55560
top_route_16,top detailed route of the tenth pass (14 threads; none at the end; 1084224 um of wire; SS setup and hold on the ECO's first extraction; 30% slew margin in the global-route repair),-3.20,,-31.03,,0,
top_eco_16a,top ECO round func_SS:clock on the tenth pass's routed database (flow of commit 83068eb; 64 clk_ring pads at the lanes' pins and 24 groups of the top's ring registers padded; no region gate pad taken out; 1 clock pad for setup at lane 0's start_copy; 16 hold buffers; 218 nets rerouted; two routing sessions after scan enable pins without an access point),-3.20,,-31.03,,0,
top_eco_16b,top hold ECO round func_FF (747 hold buffers; 20 over 10 um from their pins; 1486 nets rerouted; FF setup and hold before the repair),76.28,,-25.58,,0,
top_eco_16c,top hold ECO round scan_shift_FF (38 hold buffers; 74 nets rerouted; FF hold before the repair),,,-38.47,,0,
top_eco_16d,top ECO rounds func_SS and func_FF on the round-c database (nothing to repair; SS setup and hold before the func_SS round) and a last session that routed 7 clk_ring pad nets left without wires,0.00,,15.96,,0,
top_signoff_16a,top whole sign-off run of the tenth pass before its crossing listing was mended (scan chain 0 ending on the RENAK control's acknowledge synchroniser; SIGNOFF FAIL on crossings alone; open: ir clocks electrical),0.00,0.00,10.02,,,
top_signoff_16,top whole sign-off run of the tenth pass (SS setup at a borrowing lockup latch; worst hold over modes and corners; SIGNOFF OPEN with 26 passed; open: ir clocks electrical),0.00,0.00,10.02,,0,
top_place_17,top placement of the eleventh pass: the slot table's taken slot held in clk_dec registers (RTL); eighth lane build's views (SS; ideal clocks; the worst paths at SE pins from scan_en),-86.47,-362.70,43.24,,,54263
top_cts_17,top clock tree of the eleventh pass: no launch taps or entry gate pads; 227 leaf buffers moved to the middle of their sinks; balance target 543.2 ps (SS; hold repaired at FF in its own session to +10.0 ps with 7001 buffers),-14.75,-22.86,10.01,,,55569
top_route_17,top detailed route of the eleventh pass (14 threads; none at the end; 1085701 um of wire; SS setup and hold on the ECO's first extraction; 30% slew margin in the global-route repair),-4.29,,6.94,,0,
top_eco_17a,top ECO round func_SS:clock on the eleventh pass's routed database (flow of commit 7b3c1b1; 62 clk_ring pads at the lanes' pins and 26 groups of the top's ring registers padded; 3 clock pads for setup; 2 hold buffers; four detailed routing sessions),-4.29,,6.94,,0,
top_eco_17b,top hold ECO round func_FF (574 hold buffers; 13 over 10 um from their pins; 1141 nets rerouted; FF setup and hold before the repair),97.82,,-16.99,,0,
top_eco_17c,top hold ECO round scan_shift_FF (67 hold buffers; FF hold before the repair),,,-25.85,,0,
top_eco_17d,top ECO round func_SS on the round-c database (nothing to repair; SS setup and hold before it),0.00,,22.80,,0,
top_eco_17e,top ECO round func_FF on the round-d database (4 hold buffers at 4 endpoints under the 10 ps margin; FF setup and hold before the repair) and a last session that routed 4 clk_ring pad nets left without wires,97.66,,6.14,,0,
top_signoff_17,top whole sign-off run of the eleventh pass (SS setup at a borrowing lockup latch; worst hold over modes and corners; SIGNOFF OPEN with 26 passed; open: ir clocks electrical),0.00,0.00,9.70,,0,
lane_place_9a,lane placement with the marker search of the receive-path mends written into the read multiplexer (deskew_start budget 400 ps; build stopped),-466.92,-110045.10,36.33,,,2053
lane_place_9b,lane placement with the search registered at clk_lane and a binary read select (build stopped),-216.97,-16635.05,37.93,,,2043
lane_place_9c,lane placement with the search registered at clk_lane and a one-hot read select (build stopped),-12.66,-130.81,49.19,,,1973
lane_place_9,lane placement of the ninth build: one-hot select prepared for both values of deskew_start and its budget 250 ps,-4.45,-40.14,39.69,,,1959
lane_cts_9,lane clock tree of the ninth build,-3.16,-31.66,2.32,,,2049
lane_eco_9,lane timing ECO of the ninth build (SS setup and hold before the repair; 42 nets routed again in scan shift),4.79,,5.18,,0,
lane_signoff_9a,lane whole sign-off run of the ninth build (SIGNOFF FAIL: crossings listed the toggle synchronizer; mutants 24 of 30 drawn),12.3,0.0,5.0,0,0,2121
lane_signoff_9,lane whole sign-off run of the ninth build with the lane unit bench and the crossing entry (SIGNOFF PASS; 27 checks; mutants 29 of 30 and 20 of 20),12.3,0.0,5.0,0,0,2121
top_place_18,top placement of the twelfth pass: RTL of the receive-path mends with the SRAM channels' copies inverted; ninth lane build's views (SS; ideal clocks),-27.72,-394.46,42.14,,,54186
top_cts_18,top clock tree of the twelfth pass: 238 leaf buffers moved to the middle of their sinks (SS; hold repaired at FF in its own session to +10.0 ps with 6954 buffers),-0.32,-0.32,10.00,,,55482
top_groute_18,top global route of the twelfth pass after three slew repair rounds (521; 138 and 42 pins; 21 left; global-route parasitics),-14.11,,-1.77,,,
top_route_18,top detailed route of the twelfth pass (14 threads; none at the end; 1116107 um of wire; SS setup and hold on the ECO's first extraction; setup at lane 1's deskew start copy),-20.41,,-11.92,,0,
top_place_19,top placement of the thirteenth pass: the deskew start copies loaded from one sum of products (RTL); ninth lane build's views, the lane built again from an empty build folder (SS; ideal clocks),-4.95,-4.95,49.20,,,54146
top_cts_19,top clock tree of the thirteenth pass: 183 leaf buffers moved to the middle of their sinks; balance target 527.8 ps (SS; hold repaired at FF in its own session to +10.0 ps with 6631 buffers),0.00,0.00,10.00,,,55385
top_route_19,top detailed route of the thirteenth pass (14 threads; none at the end; 1091772 um of wire; 23 edges of global-route overflow before it; SS setup and hold on the ECO's first extraction; setup at lane 7's scan_in pin from the scan_in[14] port; start copies +32.5 ps),-17.59,,-4.88,23,0,
top_eco_19a,top ECO round func_SS:clock on the thirteenth pass's routed database (6 to 8 clk_ring pads at each lane's pin; 25 of the top's 26 groups of ring registers padded; no clock pad for setup; 57 hold buffers; two detailed routing sessions after a scan enable pin without an access point; SS setup and hold before the repair; setup at lane 7's scan_in pin left),-17.59,,-4.88,,0,
top_eco_19b,top hold ECO round func_FF on the thirteenth pass (886 hold buffers; 47 over 10 um from their pins; 1731 nets rerouted in one detailed routing session; FF setup and hold before the repair),125.74,,-26.76,,0,
lane_place_10,lane placement of the tenth build: the deskew FIFO keeps a waiting marker pair at an overflow flush (RTL),-4.93,-40.62,40.96,,,1960
lane_cts_10,lane clock tree of the tenth build,-5.03,-13.26,5.85,,,2048
lane_signoff_10a,lane whole sign-off run of the tenth build (SIGNOFF FAIL: func setup from rst_lane through a scan-shift hold cell on its port net; unit bench on the old flush model),-51.8,,7.2,0,0,2123
lane_eco_10,lane timing ECO of the tenth build with the functional input cones kept from the scan-shift hold repair and setup repaired in func (SS setup and hold before the repair; 10 nets for setup; 1 delay cell at a pin in scan shift),-2.19,,6.31,,0,
lane_signoff_10,lane whole sign-off run of the tenth build (SIGNOFF PASS; 27 checks; mutants 29 of 30 and 20 of 20; 25 of 30 by the design's own bench),5.6,0.0,7.2,0,0,2123
top_place_20a,top placement of the fourteenth pass with the late mask loaded from the next cycle's count and base (build stopped; SS; ideal clocks),-509.72,-5254.47,36.67,,,54237
top_place_20b,top placement of the fourteenth pass: learned deskew offsets with the base and late mask settled over a round's first cycles (RTL); tenth lane build's views; each lane chain entered from a top flop (clock stage then read lane 0's start copy at -41.8 ps; build stopped; SS; ideal clocks),-13.87,-13.87,39.46,,,54247
top_place_20c,top placement of the fourteenth pass: the timeout comparison registered a cycle ahead (RTL); tenth lane build's views; each lane chain entered from a top flop (clock stage then read lane 0's start copy at -17.5 ps through the settled flag; build stopped; SS; ideal clocks; -7.3 ps at lane 0's start copy),-10.81,-42.31,41.10,,,54240
top_place_20,top placement of the fourteenth pass: the round's settled flag registered (RTL 4cbde8c); tenth lane build's views; each lane chain but chain 0 entered from a top flop (SS; ideal clocks; worst at scan enables),-1.58,-13.25,38.81,,,54237
top_cts_20,top clock tree of the fourteenth pass: 197 leaf buffers moved to the middle of their sinks; start copies +0.6 to +241.8 ps on placement parasitics (SS; hold repaired at FF in its own session to +10.0 ps with 7466 buffers),0.00,0.00,10.00,,,55591
top_groute_20,top global route of the fourteenth pass (17 overflowed edges after the extra iterations; repair rounds of 425 35 and 18 pins with 11 left; SS setup and hold on global-route parasitics),-7.23,-7.23,-7.82,17,,
lane_place_11,lane placement of the eleventh build: the lane flags a corrupted SKP on lane_skp_lost (RTL),-11.77,-331.69,39.75,,,1954
lane_cts_11,lane clock tree of the eleventh build,-5.23,-7.52,3.67,,,2044
lane_eco_11,lane timing ECO of the eleventh build (SS setup and hold before the repair; no delay cell at a pin in scan shift),13.22,,2.36,,0,
lane_signoff_11,lane whole sign-off run of the eleventh build (SIGNOFF PASS; 27 checks; mutants 29 of 30 and 20 of 20; 25 of 30 by the design's own bench),13.6,0.0,6.3,0,0,2130
top_place_21,top placement of the fifteenth pass: the lane flags a corrupted SKP on lane_skp_lost and the deskew control keeps no offsets (RTL 69f9bb2); eleventh lane build's views (SS; ideal clocks; worst at the DESKEW_TIMEOUTS counter),-4.35,-4.35,37.35,,,54193
top_cts_21,top clock tree of the fifteenth pass: 230 leaf buffers moved to the middle of their sinks (SS; hold repaired at FF in its own session to +10.0 ps with 7426 buffers),0.00,0.00,10.00,,,55560
top_groute_21,top global route of the fifteenth pass (28 overflowed edges after the extra iterations; repair rounds of 525 130 and 5 pins with 8 left; SS setup and hold on global-route parasitics),-9.54,-16.83,-4.20,28,,
top_route_21,top detailed route of the fifteenth pass (0 violations; 1102868 um of wire; SS setup and hold on the ECO's first extraction),-9.60,,-5.96,,0,
top_eco_21a,top ECO round func_SS:clock on the fifteenth pass's routed database (third build; 45 clk_ring pads at the lanes' pins and 24 of 25 groups of the top's ring registers padded; 2 clock pads for setup; 26 hold buffers; two detailed routing sessions; SS setup and hold before the repair),-9.60,,-5.96,,0,
top_eco_21b,top hold ECO round func_FF on the fifteenth pass (third build; 750 hold buffers; 26 over 10 um from their pins; 1484 nets rerouted; FF setup and hold before the repair),74.44,,-26.15,,0,
top_eco_21c,top hold ECO round scan_shift_FF on the fifteenth pass (third build; 229 hold buffers; 457 nets rerouted; FF hold before the repair),,,-30.38,,0,
top_eco_21d,top ECO round func_SS on the round-c database (third build; nothing to repair; SS setup and hold before it),0.00,,12.47,,0,
top_eco_21e,top ECO round func_FF on the round-d database (third build; 2 hold buffers; stopped in its detailed routing; FF setup and hold before the repair),74.31,,8.69,,,
top_route_22,top detailed route of the fifteenth pass (fourth build from an empty folder; 1102868 um; the ECO stopped in its second round),,,,,0,
top_eco_22,top ECO of the fifteenth pass (fourth build resumed from its first round; four more rounds with 981 delay cells; 1007 in all; seven pad nets routed),74.31,,8.69,,0,
top_signoff_22,top whole sign-off run of the fifteenth pass (fourth build; SIGNOFF FAIL on rtl and record with 24 passed; record written; setup at a borrowing lockup latch; hold at FF in scan shift),0.00,,4.70,,0,11838
