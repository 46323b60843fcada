run,netlist_cells,stage_reached,setup_wns_ss_ps,setup_tns_ss_ps,hold_wns_ff_ps,overflow,router_violations,cell_area_um2,change
001-L1,30351,synthesis,3,0,,,,,trial synthesis at LANES 1 (slack by synthesis estimate; area with macros 12387.5 um2)
001-L2,44047,synthesis,2,0,,,,,trial synthesis at LANES 2 (area with macros 14289.5 um2); chosen
001-L3,58191,synthesis,0,0,,,,,trial synthesis at LANES 3 (area with macros 16253.4 um2)
002a,44037,detailed route,15.6,0,10.1,0,1494,8169,first pass through the tree and routing; banks on the macro grid
002b,44037,detailed route,,,,0,1474,,macro grid M5 straps moved off the bank edge
002c,44037,final,14.8,0,10.6,0,0,8110.6,west-facing banks placed off the grid by 0.128 um
003a,44640,final,17.4,0,2.0,0,0,8214.4,port buffers; scan_en tree repaired; reset removal padded; macro pins on leaf nets
003b,44640,final,15.4,0,8.3,0,0,8031.6,each macro on a clock buffer of its own
004a,44262,final,13.4,0,6.4,0,0,8044.4,macro clock buffer input and size chosen for the flops' mean arrival
004b,44262,final,13.7,0,6.4,0,0,8045.7,slew and load limits repaired with the scan controls' case analysis lifted
006-placed,44252,detailed placement,8.0,0,,,,7538.1,frozen RTL placed on the frozen outline (SS func with scan flops and clock gates)
006,44252,final,13.7,0,6.4,0,0,8045.7,rebuilt from a clean checkout with the outline frozen; whole sign-off passed (sign-off setup +20.9 ps and hold +3.6 ps)
007,44252,final,23.4,0,6.8,0,0,8132.2,inputs padded for hold 18 ps beyond their budgets in the repair stages (sign-off setup +31.4 ps and hold +6.1 ps)
008,44252,final,23.4,0,6.8,0,0,8132.2,clean checkout of 417a732 through make signoff; SIGNOFF PASS without --record (sign-off setup +31.4 ps and hold +6.1 ps)
009,44252,final,23.4,0,6.8,0,0,8132.2,release 1.0: clean checkout of a8f1680 through make release; SIGNOFF PASS with the release bars
010,44022,final,23.6,0,6.8,0,0,8161.9,release 1.1 ECO on the 1.0 database: 207 cells added none moved; record run of signoff/pse-status.toml (sign-off setup +31.4 ps and hold +6.1 ps)
011,44022,final,23.6,0,6.8,0,0,8161.9,release 1.1: clean checkout of 904758c through make release; SIGNOFF PASS with the release bars on pse and pse-status
012,44022,final,23.7,0,6.8,0,0,8258.0,release 1.2 on the 1.1 database: 656 spare cells and the clock repair; 624 cells added and eco_clkbuf_0 removed; record run of signoff/pse-spares.toml (sign-off setup +31.1 ps and hold +6.2 ps)
013,44022,final,23.7,0,6.8,0,0,8258.0,release 1.2: clean checkout of 7efc0bb through make release; SIGNOFF PASS with the release bars on pse and pse-status and pse-spares
014,44286,final,23.7,0,6.8,0,0,8258.0,release 1.3 on the 1.2 database with fill: 11 spares wired in metal and vias alone; 0 cells added and 23 nets rerouted; record run of signoff/pse-stall.toml (sign-off setup +31.1 ps and hold +6.2 ps)
015,44286,final,23.7,0,6.8,0,0,8258.0,release 1.3: clean checkout of 9bf06d1 through make release; SIGNOFF PASS with the release bars on pse and pse-status and pse-spares and pse-stall
016-T1,45791,final,29.0,0,2.0,,0,8464.9,release 2.0 trial at 842 ps: balanced mapping; synthesised area 6771.7 um2 over the outline's budget of 6734.4 (placed WNS -13.1 ps)
016-T2,45237,final,19.1,0,2.3,,0,8356.5,release 2.0 trial: area-first mapping (6712.7 um2); pins placed by the flow (placed WNS +15.9 ps)
016-T3,45237,final,18.2,0,6.3,,0,,release 2.0 trial: pins from the released abstract (placed WNS -8.0 ps); sign-off fails electrical on the dec_ready port buffer
017,45237,final,17.4,0,5.5,,0,8286.1,release 2.0 layout (trial T4): port buffers held from the repair; record run of signoff/pse-fast.toml at 842 ps (sign-off setup +29.0 ps and hold +4.3 ps); thirteen DRC draws clean
018,45237,final,17.4,0,5.5,,0,8286.1,release 2.0: clean checkout of f77c1eb through make release; SIGNOFF PASS with the release bars on pse and pse-status and pse-spares and pse-stall and pse-fast
019-T1,44330,final,25.1,0,8.3,,0,8238.0,release 1.4 trial: 18 macro clock gates each behind a pin buffer and a macro buffer on a tree net (placed WNS +5.2 ps); power 56.48 mW at sign-off against 56.7 predicted; clock check fails at 35.7 ps of skew
019-T2,44330,final,26.6,0,8.8,,0,8235.8,release 1.4 trial: the macro buffers on one branch off the root buffer's net; skew 22.3 ps
020,44330,final,26.6,0,8.8,,0,8235.8,release 1.4 layout (trial T2): record run of signoff/pse-power.toml (sign-off setup +34.8 ps and hold +7.7 ps and 56.5 mW); thirteen DRC draws clean
021,44330,final,26.6,0,8.8,,0,8235.8,release 1.4: clean checkout of 7e8bceb through make release; SIGNOFF PASS with the release bars on pse and pse-status and pse-spares and pse-stall and pse-fast and pse-power
022-T1,44994,final,21.0,0,8.1,,0,8286.1,release 2.1 trial: 1.4 sources at 842 ps with the area goal (placed WNS +12.6 ps); macro pins aimed 10 ps ahead with SLVT twins; routed pins -7.4 to +10.6 ps from the flops' mean
022-T2,44994,final,12.3,0,7.0,,0,8286.7,release 2.1 trial: aim 13 ps ahead with SLVT and RVT twins; routed pins -11.3 to -0.9 ps
022-T3,44994,final,15.9,0,7.5,,0,8267.8,release 2.1 trial: aim 8 ps ahead; pins -3.8 to +7.2 ps; every sign-off check but record passes (62.72 mW); cand_ready transition 45.6 ps
022-T4,44994,final,21.2,0,8.2,,0,8322.9,release 2.1 trial: every output buffered; pins -2.0 to +7.1 ps; output transitions at most 30.0 ps
023,44994,final,21.2,0,8.2,,0,8322.9,release 2.1 layout (trial T4): record run of signoff/pse-fast-power.toml (sign-off setup +25.0 ps and hold +8.5 ps and 62.8 mW)
024,44994,final,21.2,0,8.2,,0,8322.9,release 2.1: clean checkout of 4df7ca6 through make release; SIGNOFF PASS with the release bars on pse and pse-status and pse-spares and pse-stall and pse-fast and pse-power and pse-fast-power
025-1.5,43834,final,22.9,0,8.4,,0,8278.3,release 1.5 layout: the 1.4 function with the register port mended across a core reset; record run of signoff/pse-reg.toml (sign-off setup +34.9 ps and hold +7.0 ps and 57.2 mW)
025-2.2,44956,final,34.6,0,8.7,,0,8437.0,release 2.2 layout: the 1.5 function at 842 ps with the 2.1 settings; record run of signoff/pse-fast-reg.toml (sign-off setup +40.4 ps and hold +7.9 ps and 63.6 mW)
026,43834,final,22.9,0,8.4,,0,8278.3,"releases 1.5 and 2.2: clean checkout of e04f9a8 through make release; SIGNOFF PASS with the release bars on pse-reg and pse-fast-reg (2.2: 44956 cells, setup +34.6 ps, hold +8.7 ps, 8437.0 um2)"
027-1.6,44081,final,32.3,0,8.8,,0,8388.4,release 1.6 layout: the 1.5 function with headers held for a waiting table or mask write; record run of signoff/pse-admit.toml (sign-off setup +37.8 ps and hold +8.0 ps and 57.2 mW)
027-2.3,44486,final,16.1,0,7.0,,0,8377.7,release 2.3 layout: the 1.6 function at 842 ps with the 2.2 settings and the clock root within 60 um of the pin; record run of signoff/pse-fast-admit.toml (sign-off setup +21.3 ps and hold +8.0 ps and 63.5 mW)
028,44081,final,32.3,0,8.8,,0,8388.4,"releases 1.6 and 2.3: clean checkout of b230f56 (the build files of 4411cfe) through make release; SIGNOFF PASS with the release bars on pse-admit and pse-fast-admit (2.3: 44486 cells, setup +16.1 ps, hold +7.0 ps, 8377.7 um2)"
