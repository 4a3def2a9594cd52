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
tdu_synth_1,tdu,synthesis,,,,,,213632,,tdu_place.rst
tdu_place_1,tdu,legalization (failed),,,,,,,,tdu_place.rst
tdu_place_2,tdu,placement,-0.300,-0.578,,,,263863,50.7,tdu_place.rst
