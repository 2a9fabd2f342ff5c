run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,record
synth_lanes8,cf3b6ab,synthesis,,,,,,360656,trial_synthesis.rst
synth_lanes4,cf3b6ab,synthesis,,,,,,343264,trial_synthesis.rst
bench_first,cf3b6ab,bench,,,,,,,bench_bringup.rst
bench_mutants,16add48,bench,,,,,,,mutant_tests.rst
place_no_setup_repair,cf3b6ab,placement,-2.30,,,,,,first_placement.rst
place_trial,cf3b6ab,placement,-0.365,-1.788,,0,,443361,first_placement.rst
place_ee27ec1,ee27ec1,placement,-0.760,-2.401,,,,443287,first_placement.rst
place_egress_latency,335b155,placement,0.026,0.000,,,,442790,first_placement.rst
cts_first,e3082db,clock tree,-1.36,-332,-1.37,,,,first_clock_tree.rst
global_route_first,e3082db,global route,-1.72,-3.2,-3.14,0,,,first_clock_tree.rst
cts_gates_at_sinks,2a7c54c,clock tree,-0.809,-375.0,-0.012,,,,first_clock_tree.rst
global_route_second,2a7c54c,global route (failed in repair),-5.209,-3083.8,-2.022,,,,first_clock_tree.rst
place_outline,dd566e4,placement,,,,,,442423,clock_tree_rework.rst
cts_r1,6e2e41d with the new route repair,clock tree,0.086,0.000,-0.913,,,549719,clock_tree_rework.rst
global_route_r1,6e2e41d with the new route repair,global route,-0.198,-0.198,-2.011,0,,,clock_tree_rework.rst
cts_r2,between 6e2e41d and dd566e4,clock tree,0.072,0.000,0.025,,,534034,clock_tree_rework.rst
cts_r3,dd566e4,clock tree,0.052,0.000,0.025,,,527450,clock_tree_rework.rst
global_route_r3,dd566e4,global route,-0.017,-0.017,-0.027,0,,,clock_tree_rework.rst
signoff_r1,6e2e41d tree with later constraints,sign-off rehearsal,-0.948,,-1.397,0,,556750,signoff_rehearsal.rst
cts_release,667777f,clock tree,0.130,0.000,-0.088,,,530061,full_signoff.rst
global_route_release,667777f,global route,0.041,0.000,-0.196,0,,,full_signoff.rst
route_release,667777f,detailed route,,,,0,0,560045,full_signoff.rst
signoff_release,089808c,sign-off,-0.336,,-0.418,0,911,560045,full_signoff.rst
global_route_close,58ac9bb,global route,0.311,0.000,-0.877,0,,,closure.rst
route_close,8733dfe,detailed route,,,,0,0,,closure.rst
eco_close,6a325b1,eco,0.422,0.000,0.007,0,0,,closure.rst
signoff_close,6a325b1,sign-off,0.265,,-0.014,0,0,581562,closure.rst
global_route_final,187937c,global route,0.246,0.000,-0.761,0,,,closure.rst
route_final,187937c,detailed route,,,,0,0,,closure.rst
eco_final,996c618,eco,0.226,0.000,0.049,0,0,,closure.rst
signoff_final,37b5f0d,sign-off,0.281,,0.074,0,1,586307,closure.rst
eco_closing,00c2afd,eco,0.239,0.000,0.049,0,0,,closure.rst
signoff_closing,106bb51,sign-off,0.290,,0.071,0,,586470,closure.rst
release_1_0,cfb9c23,release,0.290,,0.071,0,0,586470,release.rst
rebuild,18b0583,sign-off (make signoff from an empty folder),0.290,,0.071,0,0,586470,release.rst
release_1_0_rebuild,18b0583,release,0.290,,0.071,0,0,586470,release.rst
place_tie_sharing,171f159,placement,0.563,0.000,,,,422267,tie_sharing.rst
tree_trial,e4db1e4,clock tree (make cts),,,,,,,power_recovery.rst
recovery,c7976a2,sign-off (make signoff from an empty folder),0.553,,0.058,0,0,494395,release_1_1.rst
window_trial,c7976a2,sign-off timing and crossings (signoff run --only),-0.052,,-0.017,,,,release_1_1.rst
finishing_trial,230a859,sign-off timing and crossings (signoff run --only),0.549,,0.078,,,494830,release_1_1.rst
rebuild_1_1,230a859,sign-off (make signoff from an empty folder),0.549,,0.078,0,0,494830,release_1_1.rst
release_1_1,393cc9b,release,0.549,,0.078,0,0,494830,release_1_1.rst
trial_1_2,bed4a51,sign-off timing and crossings (signoff run --only),0.291,,0.085,0,0,496801,release_1_2.rst
rebuild_1_2,55dd762,sign-off (make signoff from an empty folder),0.291,,0.085,0,0,496801,release_1_2.rst
release_1_2,72e674e,release,0.291,,0.085,0,0,496801,release_1_2.rst
trial_1_3,b192d58,sign-off timing and crossings (signoff run --only),0.246,,0.074,0,0,516580,release_1_3.rst
rebuild_1_3,fd7f648,sign-off (make gds views from an empty folder at b192d58; then make signoff),0.246,,0.074,0,0,516580,release_1_3.rst
release_1_3,01e0abc,release,0.246,,0.074,0,0,516580,release_1_3.rst
