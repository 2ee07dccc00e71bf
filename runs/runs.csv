run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
bank_placed_1,rcc_bank,placed,0.0,0.0,-16.2,0,,2883.1
bank_placed_2,rcc_bank,placed,-3.0,-4.3,-16.2,0,,3479.8
reqtab_placed_1,rcc_reqtab,placed,0.0,0.0,-16.7,0,,1920.7
reqtab_placed_2,rcc_reqtab,placed,0.0,0.0,-16.3,0,,1920.1
top_pdn_1,rcc_top,pdn (failed),,,,,,
top_placed_1,rcc_top,placed,-266.1,-26961.8,-541.5,,,2674.9
top_placed_2,rcc_top,placed,0.0,0.0,-2.1,43686,,2667.3
top_placed_3,rcc_top,placed,0.0,0.0,-2.1,0,,2692.0
reqtab_route_1,rcc_reqtab,final,0.0,0.0,2.1,0,0,2131.7
reqtab_route_2,rcc_reqtab,final,0.0,0.0,2.4,0,0,2135.0
bank_route_1,rcc_bank,final,-143.6,-38949.7,0.2,0,0,4151.6
top_cts_1,rcc_top,cts,-9.3,-76.1,10.0,,,3384.0
top_groute_1,rcc_top,groute (stopped),,,,166606,,
top_cts_2,rcc_top,cts,-9.3,-76.1,-16.9,,,3367.4
bank_placed_3,rcc_bank,placed,-3.2,-14.6,-15.9,0,,3569.1
top_groute_2,rcc_top,groute (stopped),-1742.6,-151685.2,-1255.1,0,,
reqtab_route_3,rcc_reqtab,final,0.0,0.0,3.3,0,0,2158.2
bank_route_2,rcc_bank,final,-30.0,-422.7,1.8,0,0,4233.1
top_placed_4,rcc_top,placed,-6.4,-6.4,-2.2,,,2920.4
bank_route_3,rcc_bank,final,-17.0,-87.7,3.2,0,0,4234.6
reqtab_route_4,rcc_reqtab,final,2.0,0.0,1.1,0,0,2140.8
reqtab_route_5,rcc_reqtab,final,2.1,0.0,-0.8,0,0,2142.6
top_placed_5,rcc_top,placed,0.0,0.0,-11.4,,,2936.0
top_groute_3,rcc_top,groute (0.25 overflow; 0.15 converged),-2096.8,-50582.8,-194.2,0,,
top_groute_4,rcc_top,groute (rejected at the setup floor),-218.6,-1322.6,-187.7,0,,3562.8
top_groute_5,rcc_top,groute (resistance-aware last route; stopped before save),-678.9,-2339.2,-185.1,0,,
reqtab_route_6,rcc_reqtab,final,0.0,0.0,-1.0,0,0,2157.0
bank_route_4,rcc_bank,final,-16.7,-190.4,2.3,0,0,4231.3
top_groute_6,rcc_top,groute,-130.3,-747.1,-186.3,0,,3598.4
bank_route_5,rcc_bank,final,-4.8,-65.0,1.2,0,0,4190.1
bank_route_6,rcc_bank,final,-8.4,-62.7,2.5,0,0,
top_route_1,rcc_top,final,-229.5,-2852.5,-186.1,0,1,3598.4
top_eco_1,rcc_top,final (from the ECO stage; not used),-582.3,-7954.1,-185.9,0,1,
reqtab_route_7,rcc_reqtab,final (from eco),15.8,0.0,4.6,0,0,
top_groute_7,rcc_top,groute (east staging trial; overflow 253),,,,253,,
bank_route_6_eco,rcc_bank,final (from eco),7.0,0.0,2.6,0,0,
reqtab_route_8,rcc_reqtab,final (from eco; clean rebuild),15.8,0.0,6.3,0,0,2157.1
bank_route_7,rcc_bank,final (from eco; clean rebuild),4.8,0.0,3.3,0,0,4091.2
top_route_2,rcc_top,final (from route; rcc_top.s6),26.7,0.0,-6.4,0,0,4001.3
top_route_2_eco,rcc_top,final (from eco; rcc_top.s9),25.8,0.0,6.4,0,0,4034.4
top_route_2_eco3,rcc_top,final (from eco; trial of the slew split and port-buffer moves; flat -14.6 / -2.5),21.8,0.0,6.4,0,0,
bank_route_7_release,rcc_bank,final (from eco; release run top_route_3; same as bank_route_7),4.8,0.0,3.3,0,0,4091.2
reqtab_route_8_release,rcc_reqtab,final (from eco; release run top_route_3; same as reqtab_route_8),15.8,0.0,6.3,0,0,2157.1
top_route_3,rcc_top,final (from eco; release run; SIGNOFF PASS),21.5,0.0,7.0,0,0,4040.9
bank_route_8,rcc_bank,final (from eco; first build at 54%; sign-off FAIL setup -1.3 ps),-1.3,-2.0,1.7,0,0,4101.2
reqtab_route_9,rcc_reqtab,final (from eco; first build at 52%; sign-off FAIL IR drop 1.00%),8.4,0.0,7.2,0,0,2154.5
top_route_4,rcc_top,final (from eco; first top at the outline; slew 0.4424 ns and clock table miss),18.1,0.0,6.5,0,0,
bank_route_9,rcc_bank,final (from eco with Vt swaps; release run top_route_5; SIGNOFF PASS),14.8,0.0,2.9,0,0,4110.3
reqtab_route_10,rcc_reqtab,final (from eco; release run top_route_5; SIGNOFF PASS),26.7,0.0,6.5,0,0,2151.0
top_route_5,rcc_top,final (from eco; release run; register hold cells),26.2,0.0,8.4,0,0,4056.1
bank_route_10,rcc_bank,final (from eco with Vt swaps; release run top_route_6 at 23b740f; SIGNOFF PASS),14.8,0.0,2.9,0,0,4110.3
reqtab_route_11,rcc_reqtab,final (from eco; release run top_route_6 at 23b740f; SIGNOFF PASS),26.7,0.0,6.5,0,0,2151.0
top_route_6,rcc_top,final (from eco; release run at 23b740f; make signoff uninterrupted; SIGNOFF PASS),23.6,0.0,8.9,0,0,4054.9
top_repeat_1,rcc_top,final (fixed flow without mirroring; release build and a second build on the same partitions equal; SIGNOFF PASS),25.9,0.0,7.3,0,0,4061.0
top_eco_1,rcc_top_eco,final (HIGH_WATER ECO on top_repeat_1; every net routed again; release 1.1; SIGNOFF FAIL on one clock pin slew at TT),18.3,0.0,2.9,0,0,4148.2
bank_route_11a,rcc_bank,final (release 1.2 build at 54.5%; figures of the final stage's report; sign-off stopped after timing: hold -1.7 ps at FF at three input registers),6.7,0.0,-1.8,0,,4229.7
bank_route_11b,rcc_bank,final (delay cells on those paths one size larger; sign-off FAIL on DRC alone: two M4.AUX.3 markers at a memory bar patch),3.7,0.0,3.2,0,2,4230.1
bank_route_11,rcc_bank,final (memory bar patches taken off; release 1.2; SIGNOFF PASS),3.7,0.0,3.2,0,0,4230.1
reqtab_route_12a,rcc_reqtab,floorplan (queues of sent slots; outline 57.46 x 158.22 um over the 8900 um2 goal; stopped),,,,,,
reqtab_route_12,rcc_reqtab,final (fragments-at-retire counters; release 1.2; SIGNOFF PASS),15.9,0.0,4.4,0,0,2165.1
top_route_7a,rcc_top,final (release 1.2 build on the final partition views; sign-off FAIL on one clock pin slew at TT (74.4 ps) and clock table bank pins 16.6 ps at FF),21.4,0.0,,0,0,4030.0
top_route_7b,rcc_top,final (clock buffer beside the far pin and SLVT west H-tree cells; sign-off FAIL on LVS gds/wires (short stub) then on routing (patches dropped by extraction)),18.2,0.0,,0,0,4035.6
top_route_7,rcc_top,final (patches kept and swaps in a second session; release 1.2; sign-off FAIL on DRC M4.S.2 at bank memory bar ends and on levels),18.2,0.0,8.2,0,92,4035.6
bank_route_12,rcc_bank,final (bank_route_11's final stage again with one-row vias onto the memory bars; release 1.2; SIGNOFF PASS),3.7,0.0,3.2,0,0,4230.1
reqtab_route_13,rcc_reqtab,final (reqtab_route_12's final stage again; release 1.2; SIGNOFF PASS),15.9,0.0,4.4,0,0,2165.1
top_route_8,rcc_top,final (top_route_7's final stage again on the new partition GDS; release 1.2; SIGNOFF PASS),18.2,0.0,8.2,0,0,4035.6
full_1,rcc_bank,final (make signoff from an empty build folder; SIGNOFF PASS),3.7,0.0,3.2,0,0,4230.1
full_1,rcc_reqtab,final (make signoff from an empty build folder; SIGNOFF PASS),15.9,0.0,4.4,0,0,2165.1
full_1,rcc_top,final (make signoff from an empty build folder; SIGNOFF PASS),18.2,0.0,8.2,0,0,4035.6
bank_route_13,rcc_bank,final (make signoff-bank from an empty build folder at 4719cbe; final stage again at d591a07 with no flavor swap; SIGNOFF PASS),3.7,0.0,3.2,0,0,4230.1
reqtab_route_14,rcc_reqtab,final (as bank_route_13; SIGNOFF PASS),15.9,0.0,4.4,0,0,2165.1
bank_route_14,rcc_bank,final (stand-in: bank_route_13's final stage with a 12 ps hold margin; 204 RVT cells; SIGNOFF PASS),3.7,0.0,3.2,0,0,4230.1
bank_route_14,rcc_reqtab,final (stand-in: reqtab_route_14's final stage with a 12 ps hold margin; 91 RVT cells; SIGNOFF PASS),15.9,0.0,4.7,0,0,2165.1
top_route_9,rcc_top,final (top from synthesis on the partitions of bank_route_13 and reqtab_route_14 at d591a07; SIGNOFF PASS),18.2,0.0,8.2,0,0,4035.6
top_route_10,rcc_top,final (stand-in: top from its floorplan stage on the partitions of bank_route_14 at d59c6c9; views and hand-off read-back PASS; SIGNOFF PASS),30.5,0.0,9.5,0,0,4031.6
