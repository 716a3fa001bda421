run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
tile-01,tile,synthesis,,,,,,3421,28063,uncommitted
tile-02,tile,floorplan (stopped),-86713,,,,,,,uncommitted
tile-03,tile,global placement (failed),,,,,,,,uncommitted
tile-04,tile,global placement (failed),,,,,,,,uncommitted
tile-05,tile,floorplan (failed),,,,,,,,uncommitted
tile-06,tile,global placement (stopped),,,,,,,,uncommitted
tile-07,tile,detailed placement,-389.8,-124330,12.0,0.10,,3812,27945,uncommitted
tile-08,tile,detailed placement,-368.1,,,,,3812,27945,uncommitted
tile-09,tile,detailed placement (tile-07 database timed again),-110.7,-30034,,,,3812,27945,aa49652
tile-10,tile,detailed placement (prototype of 1dc8511; segment script worst),-142.1,,,,,3965,28744,1dc8511
tile-11,tile,detailed placement,-138.6,-17524,12.0,,,3999,28744,5bd9d89
top-01,top,synthesis,,,,,,33032,20596,uncommitted
top-02,top,detailed placement,-527.0,-94390,-51.4,0.10,,3013,22579,uncommitted
top-03,top,detailed placement (failed),,,,0.10,,,,uncommitted
top-04,top,detailed placement,-783.1,-156988,-60.0,0.10,,2802,19983,uncommitted
top-05,top,detailed placement,-772.1,-150147,-61.4,0.22,,2798,19941,uncommitted
top-06,top,detailed placement,-740.9,-148784,-66.5,0.10,,2790,19908,uncommitted
top-07,top,detailed placement,-743.0,-158564,-68.1,,,2831,20329,cf7d022
top-08,top,clock tree,-528.6,-130926,-16.8,,,3294,24132,cf7d022
top-09,top,clock tree (balanced),-539.5,-163171,-39.1,,,3597,28165,cf7d022
top-09,top,global route,,,,0,,3597,28165,cf7d022
top-10,top,detailed route (stopped in the first pass),,,,0,28091,3597,28165,cf7d022
tile-12,tile,detailed placement with scan,-137.9,-18363,12.2,,,3966,28754,e636500
tile-12,tile,clock tree,-134.1,-22866,-21.7,,,4247,31091,06da7f1
tile-12,tile,global route,,,,0,,4247,31091,06da7f1
tile-12,tile,final (sign-off timing),-142.1,-23670,-34.0,0,0,4247,31091,06da7f1
tile-13,tile,hold ECO (stopped in the second route pass),,,-35.4,,997,,,fb6637a
tile-14,tile,supply pins joined on tile-12 (connect),,,,,,4247,31091,389027b
tile-14,tile,hold ECO on tile-12 (eco; sign-off timing),-142.1,-23600,6.3,,0,4247,31099,389027b
top-11,top,clock tree (frozen RTL; routed tile views; placement RC),-9.3,,-106.6,,,3369,25820,eb4deb2
top-11,top,global route,-168.1,-6821,-117.7,0,,3369,25820,eb4deb2
top-11,top,detailed route (stopped in the second pass),,,,0,25726,3369,25820,eb4deb2
top-12,top,global route (regions lifted before legalisation),-90.9,-2009,-106.7,0,,3331,25486,eb4deb2
top-12,top,final (sign-off timing),-158.4,-2515,-95.5,0,0,3331,25486,eb4deb2
tile-15,tile,clean rebuild to the ECO (detailed route 7 passes),,,,0,0,,,f2da2ab
top-13,top,clock tree (cfg_shift per group; BUFx4 balance; slew repair),0.2,0,-108.7,,,,,4a0c159
top-13,top,global route,,,,0,,,,4a0c159
top-13,top,detailed route and GDS (7 passes),,,,0,0,,,4a0c159
tile-16,tile,clean rebuild to the ECO views (views without driving cells),,,,0,0,,,3b6cf45
top-14,top,clock tree (fixed balance target; buffer chains; hold endpoints),24,0,10.0,,,,,3b6cf45
top-14,top,global route,,,,0,,,,3b6cf45
tile-16,tile,sign-off on the ECO database,-142.1,-23600,6.3,0,0,4247.2,,3b6cf45
top-14,top,detailed route and GDS (7 passes),,,,0,0,,,3b6cf45
top-14,top,sign-off on the routed database,-12.6,-22.4,-6.6,0,0,3338.4,24562,3b6cf45
top-14,top,ECO on the routed database (route not clean: 749 markers; failed),6.9,,0.2,,749,,,uncommitted
top-15,top,"clock tree (repair with slew, setup and hold margins; balance chains at their registers)",41.0,0,20.0,,,,,uncommitted
top-15,top,global route,,,,0,,,,uncommitted
top-15,top,detailed route and GDS (7 passes),,,,0,0,,,uncommitted
top-15,top,sign-off on the routed database (tile-16 views; no DRC run),-43.4,-74.5,-2.8,0,,3610,,uncommitted
tile-17,tile,ECO first try (SLVT and upsizing before the route; 7 markers on its nets; failed),-15.6,-230.7,6.3,,7,,,uncommitted
tile-17,tile,ECO second try (SLVT before the route; sign-off found 36 shorts; failed),-16.6,-390.9,6.3,0,173,,,uncommitted
tile-17,tile,ECO third try (SLVT after the route),-16.6,-390.9,6.3,0,0,4247.2,31099,d2ae801
tile-17,tile,sign-off on the ECO database,-16.6,-399.8,6.3,0,0,4247.2,31099,d2ae801
top-16,top,clock tree (far registers split; scan ports against fab_clk),40.1,0,20.0,,,,,d2ae801
top-16,top,global route,,,,0,,,,d2ae801
top-16,top,detailed route and GDS (5 passes; first start killed for memory),,,,0,0,,,d2ae801
top-16,top,sign-off on the routed database (tile-17 views),-19.0,-19.0,-15.9,0,0,3633.3,28782,d2ae801
top-17,top,clock tree trial 1 from top-16's placement (late groups moved at their own driver; 165 of 216 moves undone),40.3,0,15.0,,,,,uncommitted
top-17,top,clock tree trial 2 (a gate's group moved by its clock gate),40.3,0,15.0,,,,,uncommitted
top-17,top,clock tree trial 3 (and the kit's HB cells in hold repair; the own hold loop's HB4 broke setup),-48.0,,15.0,,,,,uncommitted
top-17,top,clock tree trial 4 (late subtrees moved at their root; 2100 hold cells),40.2,0,15.0,,,3392.6,,6455527
tile-18,tile,ECO trial (load splits on the capture paths; stopped before its route),-94.4,-4014.0,6.3,,,,,uncommitted
top-17,top,clock tree,37.3,0,15.0,,,3392.3,,6455527
top-17,top,global route,,,,0,,,,6455527
top-17,top,detailed route and GDS (5 passes in 60 minutes; markers 7833 965 495 4 0),,,,0,0,,,6455527
top-17,top,sign-off on the routed database (tile-17b views),5.6,0,-22.6,0,,3404.1,24841,6455527
top-17,top,ECO first start (seven route passes; stopped after the first),,,,,709,,,54d59c1
top-17,top,ECO (18 hold buffers at 7 endpoints; 2 route passes; 0 markers on its nets),3.8,0,0.6,,697,3405.5,24859,54d59c1
top-17,top,sign-off on the ECO database (tile-17b views),5.6,0,1.7,0,,3405.5,24859,54d59c1
tile-19,tile,routed (flop bank D inputs as cells; the ECO stopped on 1 marker on its nets),-146.2,-27057.1,-11.8,0,,,,3723687
tile-20,tile,global route (reset folded into the data gates; stopped in detailed route),-203.2,-36432.9,-8.4,,,,,uncommitted
tile-21,tile,routed (enable and reset into the flop bank's cells; stopped before the ECO),-116.5,-30801.7,,0,0,,,0228545
tile-22,tile,routed (reset inverter x4; route_en -129.6 ps at one switch block; data -115.5 ps; the ECO stopped on 1 marker on its 8 nets),-129.6,-31975.5,,0,0,,,73bb6e1
top-18,top,detailed route and GDS (frame engine lane drain; 5 passes in 58 minutes),-3.7,-7.3,-14.7,0,0,,,ac5b96d
top-18,top,ECO (hold buffers and 12 SLVT swaps; 2 route passes; 0 markers on its nets),15.0,0,0.1,,703,3450.9,,e14b532
top-18,top,sign-off on the ECO database (tile-17b views; crossings electrical clocks fail),15.0,0,0.035,0,,3450.9,,e14b532
tile-23,tile,ECO first try (4 route passes; stopped twice in the third pass on pins without access),,,,,,,,uncommitted
tile-23,tile,ECO second try (marked net routed again in the same session; 1654 markers counted twice; stopped),,,,,,,,uncommitted
tile-23,tile,ECO (6 hold buffers; 1684 SLVT swaps; 1 marker on its nets let through),-15.8,-194.3,5.5,,827,,31320,uncommitted
tile-23,tile,sign-off on the ECO database (routing fails on the 1 V4 marker; slack open),-15.8,-190.6,6.3,0,1,4285.7,,uncommitted
tile-24,tile,routed base built again (same figures as tile-22),-129.6,-31975.5,,0,0,,,c04dea8
tile-24,tile,ECO built again with the flow of c04dea8 (same figures as tile-23; 1 marker let through),-15.8,-194.3,5.5,,827,,31320,c04dea8
tile-24,tile,ECO with the marker clearing stage (826 markers on the die; 0 on the net routed again),-15.8,-194.3,5.5,,826,,31320,3f4e589
tile-24,tile,sign-off on the ECO database (routing and DRC pass; slack open at -15.8 ps),-15.8,-190.6,6.3,0,0,4285.7,,3f4e589
top-19,top,detailed route and GDS (flop bank tile; built again from a clean build folder; 57 min on 7 threads),-9.0,,-16.0,0,0,,,3f4e589
top-19,top,ECO first try (32 slew buffers; DRT-1231 then a route started again in the session; 596 markers on its nets; stopped),,,,,1968,,,3f4e589
top-19,top,ECO second try (no slew buffers; DRT-1231 then a route started again in the session; 1306 markers after its first pass; stopped),,,,,1306,,,3f4e589
top-19,top,ECO (18 cells; net1218 routed again from the start; 2 M2 shorts on its nets let through),11.3,0,1.1,,689,,25311,484487f
top-19,top,sign-off on the routed base database (DRC and LVS pass; hold and setup miss; slew over),-10.5,,-16.0,0,0,3459.7,25285,484487f
top-19,top,sign-off on the ECO database (routing fails on 2 shorts; hold misses in shift and capture; slew over),13.7,,-11.4,0,2,3461.0,25303,484487f
top-19,top,DRC and LVS on the ECO database (DRC passes; LVS fails on the 2 shorts),13.7,,-11.4,0,0,3461.0,25303,484487f
top-20,top,ECO first try (ring ports against scan_clk_3; wire1179 moved; 7 shorts on its nets with 4 allowed; stopped),,,,,693,,,c9626e1
top-20,top,ECO second try (12 allowed) and clearing stage on its own 7 nets (11 markers left on them; stopped),11.3,0,1.1,,697,,25328,c62f823
top-20,top,clearing stage on both nets of each marker (14 nets; 0 markers left on them),11.3,0,1.1,,686,,25320,f7cde8e
top-20,top,"sign-off on the ECO database (routing, slack, electrical, DRC, LVS, power and IR pass; gatesim fails from random starts; levels open)",15.6,,1.1,0,0,3462.2,25320,f7cde8e
tile-24,tile,ECO run again with the flow of f7cde8e (final database identical); power and IR pass; cluster path passes,-15.8,-190,6.3,0,0,4285.7,31320,f7cde8e
top-20,top,ECO stage run again with the committed script (variant ecocheck; database identical in its SHA-256; 7 markers on its nets as before),11.3,0,1.1,,693,,25328,f7cde8e
tile-25,tile,a try on tile-24's ECO database: 13 copies of the x1 cells on failing paths (make tile-eco-clone; 6 markers on its nets; not used),-24.1,-225,6.3,,832,,,ddcbcb4
top-20,top,gate simulation with the cut cells delayed (signoff/efpga_top-gatesim.toml; gatesim PASS 20 of 20; the main configuration OPEN on two tool rows),15.6,,1.1,0,0,3462.2,25320,f7cde8e
top-20,top,whole sign-off run (SIGNOFF OPEN: 27 passed; open gatesim and levels on their rows; figures recorded),15.6,,1.1,0,0,3462.2,25320,0aa9474
tile-24,tile,whole sign-off run (SIGNOFF OPEN: 23 passed; open slack and two tool rows; figures recorded; bench of d34475b),-15.8,-190,6.3,0,0,4285.7,31320,d34475b
top-20,top,electrical check on the views with pin limits (views_eco21; 66 input pins over 320 ps and 53 output pins over 10 fF at SS),15.6,,1.1,,,3462.2,25320,58b456b
top-21,top,ECO try on top-19's routed base with repair_design on the views with pin limits (variant eco21; 147 buffers; clearing stage stopped on 17 markers; flat shift +31.9 ps against -53.8; not used),15.2,0,1.0,,699,3473.3,,58b456b
top-21,top,new base on the views with pin limits (make top-final TOP_WORK=build/flow/efpga_top21; 1399 placement repair buffers; hold -3.9 ps left after the tree; judged at global route; detailed route not read),,,-3.9,0,,,,85b8897
tile-26,tile,routed base on the RTL with Wilton turns and scan_en timed (clean build folder; global route 168012 um; detailed route 0 violations),,,,0,0,,,bf547bd
tile-26,tile,ECO (6 hold cells; 1550 cells to SLVT; no marker on its nets); whole sign-off run: slack fails (setup -8.2 ps and hold -1.8 ps in func and config),-8.2,-107,-1.8,,0,4314.7,31711,3fdbc5d
top-22,top,first base on the new RTL and tile-26's views (scan_en on the placement-repair chain; judged at global route: u_tile_7/scan_en -171.5 ps; detailed route stopped),-171.5,-612,-4.9,0,,,,056f83d
top-22,top,base with the scan enable tree (build folder efpga_top_trunk; global route worst setup +0.14 ps; detailed route 0 violations); sign-off main group: setup +16.7 ps; hold -5.4 ps; port skew 62.7 ps; 14 pins over the slew limit,16.7,0,-5.4,0,0,3473.3,,3fdbc5d
top-22,top,ECO on the routed base (2 hold endpoints and 4 cells; no pin access at two lane scan enables on scan enable tree nets; 18 markers on its nets against 12 allowed; stopped before the clearing stage; not used),,,,,18,,,3fdbc5d
tile-27,tile,ECO on tile-26's routed base (61 hold cells at the pins with the most setup slack; endpoints under 5 ps; 1550 cells to SLVT; 5 markers cleared); sign-off groups: setup -8.2 ps; hold +3.0 ps,-8.2,-106,3.0,,0,4318.7,31766,1097068
top-23,top,base on the frame engine's drain (build folder efpga_top_t23; scan enable leaves of 24; global route worst setup -1.8 ps and hold -6.5 ps; detailed route 0 violations); sign-off main group: setup +22.8 ps; hold -22.2 ps; port skew 44.4 ps; 13 pins over the slew limit and 1 over the capacitance limit,22.8,0,-22.2,0,0,3463.6,,1097068
top-23,top,ECO (repair_design at no margin with 2 buffers; 31 hold cells; 1 marker cleared); sign-off: setup +22.6 ps; hold +5.1 ps; 5 pins over the slew limit (up to 324.3 ps); 1 over the capacitance limit (10.29 fF),22.6,0,5.1,,0,3466.1,25381,2b76a63
tile-27,tile,built again from an empty build folder at eight threads (make tile-final tile-eco tile-eco-views FLOW_CORES=8; 61 ECO cells and 5 markers cleared as before); sign-off size and slack: setup -8.2 ps; hold +3.0 ps,-8.2,-106,3.0,,,,,f2a124a
top-24,top,the defaults from an empty build folder at eight threads on tile-27's ECO views (late port leaves moved at the clock tree; port registers 11.5 ps after and 32.9 ps before their mean on global route parasitics; no port balance buffer; global route 0 overflow; detailed route not finished in this record),,,,0,,,,4f17a77
top-24,top,routed base again at eight threads (detailed route 2 h 49 min; 0 violations); sign-off groups on the routed base: fab_clk port skew 35.4 ps at SS; setup +2.0 ps; hold -16.8 ps; slew 331.9 ps at FF; 17 exceptions over 5080 endpoints; ECO failed (22 markers on its nets; 12 allowed),2.0,,-16.8,0,0,3494.6,,7eeabbb
