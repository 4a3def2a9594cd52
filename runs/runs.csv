run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,record
tdu_rx_synth_1,tdu_rx,synthesis,,,,,,296515,,tdu_rx_synth.rst
tdu_rx_synth_2,tdu_rx,synthesis,,,,,,249385,,tdu_rx_synth.rst
tdu_rx_grid_1,tdu_rx,power grid (stopped),,,,,,,56.0,tdu_rx_grid.rst
tdu_rx_place_1,tdu_rx,placement,0.531,0.000,,,,,57.4,tdu_rx_place.rst
tdu_rx_place_2,tdu_rx,placement,0.531,0.000,,,,,57.4,tdu_rx_place.rst
tdu_rx_place_3,tdu_rx,placement,0.504,0.000,,,,331888,57.3,tdu_rx_place.rst
tdu_rx_place_4,tdu_rx,placement,0.500,0.000,,,,279547,57.4,tdu_rx_place.rst
tdu_rx_route_trial,tdu_rx,detailed route (trial),,,,,0,,,tdu_rx_bank1.rst
tdu_rx_flow_checks,tdu_rx,global placement (damaged copies),,,,,,,,tdu_rx_flow_checks.rst
tdu_rx_cts_1,tdu_rx,clock tree,0.356,0.000,0.050,,,298703,59.3,tdu_rx_cts.rst
tdu_rx_route_1,tdu_rx,detailed route (stopped),,,,0,,,,tdu_rx_route.rst
tdu_rx_route_2,tdu_rx,GDS and views,0.340,0.000,0.051,0,,298922,59.3,tdu_rx_route.rst
tdu_rx_signoff_1,tdu_rx,sign-off (full),0.360,0.000,-0.058,0,0,298922,59.3,tdu_rx_signoff.rst
tdu_rx_route_3,tdu_rx,detailed route,0.339,0.000,0.101,0,,301475,59.5,tdu_rx_route.rst
tdu_rx_eco_trial,tdu_rx,hold ECO (trial on tdu_rx_route_2),0.362,0.000,0.025,,,299178,59.3,tdu_rx_eco.rst
tdu_rx_eco_1,tdu_rx,hold ECO with GDS and views,0.374,0.000,0.033,0,,301530,59.5,tdu_rx_eco.rst
tdu_rx_signoff_2,tdu_rx,sign-off (full),0.374,0.000,0.033,0,0,301530,59.5,tdu_rx_signoff.rst
tdu_rx_eco_2,tdu_rx,skew trim and hold ECO with GDS and views,0.374,0.000,0.035,0,,301550,59.5,tdu_rx_eco.rst
tdu_rx_signoff_3,tdu_rx,sign-off (full),0.374,0.000,0.035,0,0,301550,59.5,tdu_rx_signoff.rst
tdu_rx_signoff_4,tdu_rx,sign-off (bench and gatesim),,,,,,,,tdu_rx_signoff.rst
tdu_synth_1,tdu,synthesis,,,,,,213632,,tdu_place.rst
tdu_place_1,tdu,legalization (failed),,,,,,,,tdu_place.rst
tdu_place_2,tdu,placement,-0.300,-0.578,,,,263863,50.7,tdu_place.rst
tdu_place_3,tdu,placement (row-gap filling),-0.314,-0.773,,,,,,tdu_route.rst
tdu_place_4,tdu,placement,-1.006,-58.279,,,,254441,,tdu_route.rst
tdu_cts_1,tdu,clock tree,,,,,,,,tdu_route.rst
tdu_clock_repair_1,tdu,clock tree repair,-0.796,-44.564,-0.006,,,,,tdu_route.rst
tdu_global_route_1,tdu,global route (stopped),-13.361,,-4.461,174226,,,,tdu_route.rst
tdu_global_route_2,tdu,global route,-4.722,-236.202,-0.915,54335,,,,tdu_route.rst
tdu_route_1,tdu,detailed route (stopped),,,,,25916,,,tdu_route.rst
tdu_route_2,tdu,detailed route (first pass),,,,,146999,,,tdu_route.rst
tdu_place_5,tdu,"placement (arms 321.30 um, spread evenly)",-2.528,-188.066,,,,253784,,tdu_outline.rst
tdu_cts_2,tdu,clock tree,,,,,,,,tdu_outline.rst
tdu_global_route_3,tdu,global route,-1.051,-52.345,0.002,28,,,,tdu_outline.rst
tdu_global_route_4,tdu,global route (rebuffer chains removed),-0.909,-43.366,0.002,17,,,,tdu_outline.rst
tdu_route_3,tdu,detailed route of tdu_global_route_4,,,,,62,,,tdu_outline.rst
tdu_place_6,tdu,placement (packed at 56%),-0.043,-0.104,,,,248903,,tdu_outline.rst
tdu_cts_3,tdu,clock tree,,,,,,,,tdu_outline.rst
tdu_clock_repair_2,tdu,clock tree repair,0.049,0.000,0.050,,,,,tdu_outline.rst
tdu_global_route_5,tdu,global route,-0.619,-17.524,0.017,23,,282538,,tdu_outline.rst
tdu_route_4,tdu,detailed route of tdu_global_route_5,2.064,,-0.212,,50,,,tdu_outline.rst
tdu_eco_1,tdu,ECO (stopped on GRT-0116),,,,,,,,tdu_outline.rst
tdu_global_route_6,tdu,global route (trial: arms 238.14 um),-0.691,-25.206,-0.025,165,,,,tdu_outline.rst
tdu_rx_signoff_5,tdu_rx,sign-off (full),0.374,0.000,0.035,0,0,301550,59.5,tdu_rx_signoff.rst
tdu_route_5,tdu,detailed route (south pins 0.2 um),,,,,0,,,tdu_outline.rst
tdu_eco_2,tdu,ECO (stopped on DRT-1010),,,,,,,,tdu_outline.rst
tdu_eco_3,tdu,ECO rerouting the pin nets (stopped),,,,,129205,,,tdu_outline.rst
tdu_route_6,tdu,detailed route (memory hold margin),,,,,0,,,tdu_outline.rst
tdu_signoff_1,tdu,sign-off (full),-0.265,-1.872,0.063,,18101,,,tdu_outline.rst
tdu_eco_5,tdu,ECO (10% slew and 0.10 ns setup margin),,,,,0,,,tdu_outline.rst
tdu_signoff_2,tdu,sign-off (full),-0.405,-2.406,0.063,,1,,,tdu_outline.rst
tdu_eco_7,tdu,ECO (30% slew and 0.50 ns setup margin),,,,,0,,,tdu_outline.rst
tdu_signoff_3,tdu,sign-off (full),0.151,0.000,0.063,,4,288208,,tdu_outline.rst
tdu_signoff_4,tdu,sign-off (full),0.151,0.000,0.063,,0,288208,,tdu_outline.rst
tdu_eco_8,tdu,ECO second round,0.152,0.000,0.063,,0,,,tdu_outline.rst
tdu_signoff_5,tdu,sign-off (stopped on a stale pending row),,,,,,,,tdu_outline.rst
tdu_signoff_6,tdu,sign-off (full),0.275,0.000,0.063,,0,288354,,tdu_outline.rst
tdu_place_7,tdu,placement (timing-driven trial: pilot_addr[0] held; test inputs free),0.589,0.000,,,,247212,,tdu_rsz2008.rst
tdu_place_8,tdu,placement (timing-driven trial: every net over 8 loads held),-0.054,-0.195,,,,261546,,tdu_rsz2008.rst
tdu_place_9,tdu,placement (timing-driven trial: pilot_addr[0] and test inputs held),0.498,0.000,,,,247286,,tdu_rsz2008.rst
tdu_eco_9,tdu,ECO round 1 with spine clock balance (trial on the route of tdu_signoff_6),0.494,,0.033,,0,,,tdu_clock_balance.rst
tdu_channels_1,tdu,global route (trial: upright memories; units along the data flow),-0.386,-19.35,-0.005,0,,,,tdu_channels.rst
tdu_channels_2,tdu,global route (trial: 37-row horizontal arm),-0.620,-35.70,-0.002,0,,,,tdu_channels.rst
tdu_channels_3,tdu,placement (trial: row spreading without a limit; stopped),-1.667,,,,,,,tdu_channels.rst
tdu_channels_4,tdu,global route (trial: spreading capped at 40 um),-0.510,-26.08,-0.027,0,,,,tdu_channels.rst
tdu_channels_5,tdu,global route (trial: sample fences at the arm ends),-1.013,-37.33,0.002,54,,,,tdu_channels.rst
tdu_channels_6,tdu,global route (trial: fences cut after placement; own sample trees),-0.492,-18.80,0.053,0,,,,tdu_channels.rst
tdu_channels_7,tdu,global route (trial: density 0.60 with padding),-0.591,-30.67,0.021,0,,,,tdu_channels.rst
tdu_channels_8,tdu,global route (trial: spreading cap 120 um; 323 stretches),-0.585,-22.80,0.042,0,,,,tdu_channels.rst
tdu_channels_9,tdu,global route (repeat of tdu_channels_8),-0.585,-22.80,0.042,0,,,,tdu_channels.rst
tdu_channels_10,tdu,global route (tdu_channels_8 on the current flow and partition views),-0.539,-22.31,0.044,0,,,,tdu_channels.rst
tdu_channels_11,tdu,global route (trial: collector strip at 40%; register port fence; ties at memory pins),-0.578,-21.38,0.035,0,,,,tdu_channels.rst
tdu_channels_12,tdu,global route (trial: collector strip at 56%; 251 stretches),-0.507,-17.92,0.060,0,,,,tdu_channels.rst
tdu_channels_13,tdu,global route (repeat of tdu_channels_12),-0.507,-17.92,0.060,0,,,,tdu_channels.rst
tdu_channels_14,tdu,final and sign-off trial of tdu_channels_12 (crossings; electrical; routing failed),0.493,,0.035,,,,,tdu_channels.rst
make_signoff_1,both,clean make signoff (stopped by machine shutdown in top detailed routing),,,,,,,,make_signoff.rst
make_signoff_2,both,clean make signoff (both built; record; port_budgets and views failed),0.385,0.000,0.039,,0,288967,,make_signoff.rst
tdu_rx_signoff_6,tdu_rx,sign-off with --record on the layout of make_signoff_2,0.364,0.000,0.029,,0,303558,59.74,make_signoff.rst
antenna_strict_1,both,stricter antenna deck on the GDS of make_signoff_2 (2 partition nets over 200),,,,,,,,antenna_strict.rst
tdu_eco_10,tdu,final (top of make_signoff_2 from its floorplan with the partition hop repeaters),0.358,,0.039,,0,,,make_signoff.rst
tdu_signoff_7,tdu,sign-off with --record on the layout of tdu_eco_10 (port_budgets passes),0.391,0.000,0.039,,0,288981,,make_signoff.rst
make_signoff_3,both,clean make signoff (both levels SIGNOFF PASS; channels fails),0.391,0.000,0.039,,0,288981,,make_signoff.rst
antenna_strict_2,both,make antenna-strict on the GDS of make_signoff_3 (the same 2 partition nets over 200),,,,,,,,antenna_strict.rst
track_hold_eco_1,tdu,track-hold ECO on the release top (stopped in repair_design: RSZ-3006),,,,,,,,track_hold_eco.rst
track_hold_eco_2,tdu,track-hold ECO (routed clean; SPEF nodes read as pins),0.155,,0.041,,0,,,track_hold_eco.rst
track_hold_eco_3,tdu,track-hold ECO (fill check: repair_design resized locked start cells),0.353,,0.041,,0,,,track_hold_eco.rst
track_hold_eco_4,tdu,track-hold ECO (equivalence fails on read_data[8..11]),-0.094,,0.041,,0,,,track_hold_eco.rst
track_hold_eco_5,tdu,track-hold ECO (routed clean; adopted),0.379,0.000,0.041,,0,,,track_hold_eco.rst
track_hold_signoff_1,tdu,sign-off with --record of the track-hold top on track_hold_eco_5 (SIGNOFF PASS),0.373,0.000,0.039,,0,290043,,track_hold_eco.rst
make_signoff_4,both,"clean make signoff of releases 1.0 and 1.1 (tdu_rx, tdu, tdu_track_hold SIGNOFF PASS; channels fails at both tops)",0.373,0.000,0.039,,0,290043,,make_signoff.rst
make_signoff_5,both,"clean make signoff of releases 1.0 and 1.1 with the planted faults (tdu_rx, tdu, tdu_track_hold SIGNOFF PASS; channels fails at both tops)",0.373,0.000,0.039,,0,290043,,make_signoff.rst
make_signoff_6,both,"clean make signoff of releases 1.0 and 1.1 after the shared check and finish code (tdu_rx, tdu, tdu_track_hold SIGNOFF PASS; channels fails at both tops)",0.373,0.000,0.039,,0,290043,,make_signoff.rst
spares_1,tdu,spare-cell islands (legalizer and router free; 131 existing nets moved),,,,,0,,,release_1_2.rst
spares_2,tdu,spare-cell islands (clock and Metal5 nets held; stopped at 59 violations),,,,,59,,,release_1_2.rst
spares_3,tdu,spare-cell islands (Metal2 keep-out; 4 flops not placed),,,,,,,,release_1_2.rst
spares_4,tdu,spare-cell islands (Metal2 keep-out; tie nets on Metal5),,,,,0,,,release_1_2.rst
spares_5,tdu,spare-cell islands (tie nets globally routed below Metal5; one still above),,,,,0,,,release_1_2.rst
spares_6,tdu,spare-cell islands (router below Metal5; adopted),0.366,0.000,0.041,,0,,,release_1_2.rst
spares_signoff_1,tdu,sign-off of spares_1 (frozen and nets_rerouted fail),0.354,0.000,0.039,,0,295559,,release_1_2.rst
spares_signoff_2,tdu,sign-off with --record of layout A on spares_6 (SIGNOFF PASS),0.361,0.000,0.039,,0,295559,,release_1_2.rst
hold_sync_1,tdu,metal-only change on spares_1 (touched nets on every layer; Via4 changes),,,,,0,,,release_1_2.rst
hold_sync_2,tdu,metal-only change (all other nets held; stopped at 4 shorts),,,,,4,,,release_1_2.rst
hold_sync_3,tdu,metal-only change (Metal5 nets held; track_hold nets lose their Via4),0.358,0.000,0.042,,0,,,release_1_2.rst
hold_sync_4,tdu,metal-only change on spares_4 (tie nets lose their Via4),,,,,0,,,release_1_2.rst
hold_sync_5,tdu,metal-only change on spares_6 (adopted),0.326,0.000,0.041,,0,,,release_1_2.rst
hold_sync_signoff_1,tdu,sign-off with --record of layout B on hold_sync_5 (SIGNOFF PASS),0.326,0.000,0.039,,0,295559,,release_1_2.rst
make_signoff_7,both,clean make signoff of releases 1.0 1.1 and 1.2 (tdu_rx tdu tdu_track_hold tdu_spares tdu_hold_sync SIGNOFF PASS; channels fails at every top),0.326,0.000,0.039,,0,295559,,make_signoff.rst
fold_rebuild_1,tdu,"1.1 ECO, layout A and layout B rebuilt after commit 9529609 (final DEFs, netlists and change logs equal make_signoff_7)",0.326,0.000,0.041,,0,,,make_signoff.rst
rx_power_measure_1,tdu_rx,power of release 1.0's partition by group and unit from the make_signoff_7 sign-off run (20.30 mW),,,,,,303558,,rx_power.rst
rx_power_stream_1,tdu_rx,power of release 1.0's partition over the workload's streaming stretch (27.69 mW),,,,,,303558,,rx_power.rst
lp_tree_a,tdu_rx,clock tree trial on 1.0's placement: release 1.0 settings (clock 8.88 mW default activity),,,,,,,,rx_power.rst
lp_tree_b,tdu_rx,clock tree trial: BUF2 and BUF4 with BUF4 leaves and 200 um repeaters and no dummy loads (5.71 mW),,,,,,,,rx_power.rst
lp_tree_c,tdu_rx,clock tree trial: as b with 100 um repeaters (6.29 mW),,,,,,,,rx_power.rst
lp_tree_d,tdu_rx,clock tree trial: as b with dummy loads (6.11 mW),,,,,,,,rx_power.rst
lp_tree_e,tdu_rx,clock tree trial: as b with a BUF8 trunk (6.14 mW; adopted),,,,,,,,rx_power.rst
lp_tree_f,tdu_rx,clock tree trial: as b with a 40 um cluster diameter (6.00 mW),,,,,,,,rx_power.rst
lp_tree_g,tdu_rx,clock tree trial: BUF4 and BUF8 with 200 um repeaters and no dummy loads (7.15 mW),,,,,,,,rx_power.rst
lp_1,tdu_rx,release 1.3 trial layout of a draft patch (gates without the reset term; bench failed in its sign-off run; stopped),0.319,0.000,0.033,,0,300349,,rx_power.rst
lp_2,tdu_rx,release 1.3 layout with 12 gates (SIGNOFF PASS 16.21 mW; block port budgets failed at ring_out_data DR-55),0.214,0.000,0.035,,0,302818,59.7,rx_power.rst
lp_3,tdu_rx,release 1.3 layout with 11 gates (SIGNOFF PASS with --record 16.51 mW; adopted),0.398,0.000,0.033,,0,299801,59.4,rx_power.rst
rx_power_stream_2,tdu_rx,power of lp_3 over the workload's streaming stretch (23.80 mW),,,,,,299801,,rx_power.rst
tdu_lp_record,tdu,sign-off with --record of layout B with lp_3's views (SIGNOFF PASS 31 checks; block 74.37 mW),0.326,0.000,0.039,,0,295559,,rx_power.rst
make_signoff_8,both,"clean make signoff of releases 1.0 to 1.3 at f1a9a45, 6964 s (tdu_rx tdu tdu_track_hold tdu_spares tdu_hold_sync SIGNOFF PASS; tdu_rx_lp FAIL frozen start missing and tdu_lp FAIL levels from the run sequence; fourstate-rx-power compile fail; channels fails at every top)",0.326,0.000,0.039,,0,295559,,make_signoff.rst
make_signoff_8_rx_lp,tdu_rx,tdu_rx_lp sign-off run again on make_signoff_8's build with its frozen start present (SIGNOFF PASS 31 checks),0.398,0.000,0.033,,0,299801,59.4,make_signoff.rst
make_signoff_8_lp,tdu,tdu_lp sign-off run again on make_signoff_8's build after make_signoff_8_rx_lp (SIGNOFF PASS 32 checks; block 74.37 mW),0.326,0.000,0.039,,0,295559,,make_signoff.rst
reset_safe_1,tdu,"release 1.4 top without the memory gates: flow, spares and slew repair (wire4222 to buf_2); sign-off fails design (13 bench runs), crossings (3 entries) and electrical (3 slews at 1.02 ns) before the fixes, then all but design; own check of the clear arcs -2.767 ns to A_MEN",0.390,0.000,0.024,,0,,,reset_safe.rst
reset_safe_2,tdu,"release 1.4 top with the memory gates: flow, spares, slew and fanout repair (wire4194 to buf_2, clkbuf_0_u_regs.interp_clk split); own checks pass but channels (1011 stretches); memory_gate setup +3.113 hold +0.883",0.367,0.000,0.024,,0,289304,,reset_safe.rst
reset_safe_2_record,tdu,"sign-off with --record of reset_safe_2 with lp_3's views (SIGNOFF PASS 32 checks; faults 6 of 6; block 74.52 mW)",0.367,0.000,0.035,,0,289304,,reset_safe.rst
make_signoff_9,both,"clean make signoff of release 1.4 at 35c393c, 5440 s (tdu_rx_lp SIGNOFF PASS 31 checks, tdu_reset_safe SIGNOFF PASS 33 checks with faults 6 of 6; every own check passes but channels, 1011 stretches; top DEF and netlist equal reset_safe_2's)",0.367,0.000,0.024,,0,289304,,make_signoff.rst
antenna_strict_3,both,"make antenna-strict on release 1.4 rebuilt at e1e2162 (partition net3064 to bank 1 B_ADDR[7] at 230.7; top net2770 into u_rx1/ip_offset[8] at 240.2)",,,,,,,,antenna_strict.rst
rx_lp_diodes_1,tdu_rx,"partition with diodes beside the SRAM inputs only: stricter deck reads no net over 200, but the ECO's incremental global route stopped on congestion and, allowed, left fast hold at -0.005 ns (bank 1 A_DIN[23])",0.310,0.000,-0.005,,0,300448,,antenna_strict.rst
make_signoff_10,both,"clean make signoff of release 1.5 at 809e3fa (tdu_rx_lp SIGNOFF PASS 31 checks; tdu_reset_safe fails only record, 1602 excepted endpoints against 1598 recorded; every own check passes but channels, 1014 stretches; stricter antenna deck passes both levels)",0.310,0.000,0.026,,0,289203,,make_signoff.rst
make_signoff_10_record,both,"sign-off with --record of make_signoff_10's build (tdu_reset_safe SIGNOFF PASS 32 checks, faults 6 of 6; tdu_rx_lp SIGNOFF PASS 30 checks); runs/signoff.csv renewed for both",0.459,0.000,0.038,,0,289203,,make_signoff.rst
