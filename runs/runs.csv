run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
r01,2d7b7c8,synthesis,,,,,,307335,r01_trial_synthesis.rst
r02,6ac4b9e,placement,1.219,0,0.165,,,3313163,r02_trial_placement.rst
r03,7560b36,clock tree,0.123,0,0.101,,,3333059,r03_clock_tree.rst
r04,1648ca7,signoff,0.489,0,-0.263,0,0,446180,r04_first_full_signoff.rst
r05,a06d193,signoff,0.234,0,-0.178,0,0,495910,r05_balanced_tree.rst
r06,6676c79,signoff,0.158,0,0.107,0,0,520740,r06_balanced_tree_strong_leaves.rst
r07,35eb560,signoff,0.391,0,0.137,0,,480632,r07_closure_flow.rst
r08,35eb560,signoff,0.253,0,0.138,0,0,481173,r08_make_signoff_clean.rst
r09,35eb560,eco trial,,,,0,,,r09_tree_and_eco_trial.rst
r10,3c9f03d,signoff,0.375,0,0.175,0,0,482291,r10_tree_rules_and_eco_rounds.rst
r11,50cc1a9,eco trial,0.375,0,0.175,0,,483115,r11_eco_slew_round.rst
r12,50cc1a9,make signoff,0.066,0,0.128,0,0,483957,r12_r13_clean_checkout_runs.rst
r13,e22bb21,make signoff,0.199,0,0.132,0,0,484373,r12_r13_clean_checkout_runs.rst
r14,118c161,make signoff,0.410,0,0.131,0,0,484584,r14_clean_checkout.rst
r16,77939c5,make signoff,0.412,0,0.131,0,0,484331,r16_r17_repeat_runs.rst
r17,77939c5,make signoff,0.412,0,0.131,0,0,484331,r16_r17_repeat_runs.rst
r18,e85a7c6,make signoff,0.412,0,0.131,0,0,484331,r18_clean_checkout.rst
r19,f5a2036,make signoff,0.412,0,0.131,0,0,484331,r19_release_rebuild.rst
r20,f5a2036,global route (rdn_compact),,,,52,,,r20_r32_compact_floorplan.rst
r21,9e9b73f,placement (rdn_compact),,,,,,,r20_r32_compact_floorplan.rst
r22,9e9b73f,global route (rdn_compact),,,,42,,,r20_r32_compact_floorplan.rst
r23,9e9b73f,global route (rdn_compact),,,,167,,,r20_r32_compact_floorplan.rst
r24,9e9b73f,global route (rdn_compact),,,,236,,,r20_r32_compact_floorplan.rst
r25,9e9b73f,global route (rdn_compact),,,,5420,,,r20_r32_compact_floorplan.rst
r26,9e9b73f,global route (rdn_compact),,,,7497,,,r20_r32_compact_floorplan.rst
r27,148d3a1,global route (rdn_compact),,,,,,,r20_r32_compact_floorplan.rst
r28,148d3a1,global route (rdn_compact),,,,31,,,r20_r32_compact_floorplan.rst
r29,46c7da4,global route (rdn_compact),,,,69,,,r20_r32_compact_floorplan.rst
r30,46c7da4,global route (rdn_compact),,,,0,,,r20_r32_compact_floorplan.rst
r31,46c7da4,global route (rdn_compact),,,,0,,,r20_r32_compact_floorplan.rst
r32,169c647,global route (rdn_compact),-0.477,-1.424,,0,,,r20_r32_compact_floorplan.rst
r32,169c647,routed and ECO setup rounds (rdn_compact),0.144,0,0.069,0,0,444170,r20_r32_compact_floorplan.rst
r33,8d44aa5,global route with the step's repair (rdn_compact),,,,0,,,r33_r40_compact_global_route_repair.rst
r34,8d44aa5,global route with the step's repair (rdn_compact),,,,0,,,r33_r40_compact_global_route_repair.rst
r35,8d44aa5,tree stage with a refitted wire model (rdn_compact),-0.182,,0.141,,,,r33_r40_compact_global_route_repair.rst
r36,8d44aa5,global route with far macro pins buffered (rdn_compact),,,,24,,,r33_r40_compact_global_route_repair.rst
r37,8d44aa5,global route allowing congestion (rdn_compact),,,,24,,,r33_r40_compact_global_route_repair.rst
r38,8d44aa5,global route with lower layer adjustments (rdn_compact),,,,10,,,r33_r40_compact_global_route_repair.rst
r39,8d44aa5,global route with repairs after the step (rdn_compact),,,,0,,,r33_r40_compact_global_route_repair.rst
r40,8d44aa5,global route with repairs after the step (rdn_compact),-0.115,-1.230,,0,,,r33_r40_compact_global_route_repair.rst
r41,2c81f83,global route (rdn_compact),-0.115,-1.230,,0,,,r41_compact_full_run.rst
r41,2c81f83,final (rdn_compact),0.376,0,0.166,0,0,455215,r41_compact_full_run.rst
r42,84abf27,ECO setup rounds (rdn_compact),0.115,0,,0,0,,r42_compact_trunk_repeaters.rst
r43,dd7a287,final (rdn_compact),0.245,0,0.170,0,0,457147,r43_compact_trunk_without_rules.rst
r44,07adaa5,final (rdn; clean checkout of four levels),0.412,0,0.131,0,0,484331,r44_clean_checkout_four_levels.rst
r44,07adaa5,final (rdn_compact; clean checkout of four levels),0.207,0,0.170,0,0,455961,r44_clean_checkout_four_levels.rst
r45,64a29e7,final (rdn; clean checkout of four levels),0.412,0,0.131,0,0,484331,r45_clean_checkout_four_levels.rst
r45,64a29e7,final (rdn_revb; clean checkout of four levels),0.402,0,0.131,0,0,484531,r45_clean_checkout_four_levels.rst
r45,64a29e7,final (rdn_compact; clean checkout of four levels),0.349,0,0.144,0,0,455914,r45_clean_checkout_four_levels.rst
r45,64a29e7,final (rdn_compact_revb; clean checkout of four levels),0.338,0,0.144,0,0,456176,r45_clean_checkout_four_levels.rst
r46,4e7157e,clock tree (rdn trial 46a; derivative's trunk values),-0.031,0.000,0.198,,,,r46_rdn_trunk_trials.rst
r46,4e7157e,clock tree (rdn trial 46b; taps balanced),0.048,0.000,0.191,,,,r46_rdn_trunk_trials.rst
r46,4e7157e,global route (rdn trial 46b),0.078,0.000,,0,,,r46_rdn_trunk_trials.rst
r46,7b7fddc,clock tree (rdn trial 46d; clone first and far-load repeaters),0.488,0.000,0.195,,,,r46_rdn_trunk_trials.rst
r46,7b7fddc,global route (rdn trial 46d),-0.102,-0.102,,0,,,r46_rdn_trunk_trials.rst
r47,04f56d2,final (rdn; clean checkout of four levels),0.429,0,0.104,0,0,461449,r47_clean_checkout_four_levels.rst
r47,04f56d2,final (rdn_revb; clean checkout of four levels),0.429,0,0.104,0,0,461649,r47_clean_checkout_four_levels.rst
r47,04f56d2,final (rdn_compact; clean checkout of four levels),0.349,0,0.144,0,0,455914,r47_clean_checkout_four_levels.rst
r47,04f56d2,final (rdn_compact_revb; clean checkout of four levels),0.338,0,0.144,0,0,456176,r47_clean_checkout_four_levels.rst
r48,7b7fddc,final (rdn trial 46d; trial folder),0.405,0,0.162,0,0,465105,r48_rdn_trunk_46d_routed.rst
r48,7b7fddc,final (rdn_revb on trial 46d; trial folder),0.406,0,0.162,0,0,465313,r48_rdn_trunk_46d_routed.rst
r49,63e7c30,final (rdn; clean checkout of four levels; release 1.2),0.405,0,0.162,0,0,465105,r49_clean_checkout_release_1_2.rst
r49,63e7c30,final (rdn_revb; clean checkout of four levels; release 1.2),0.406,0,0.162,0,0,465313,r49_clean_checkout_release_1_2.rst
r49,63e7c30,final (rdn_compact; clean checkout of four levels),0.349,0,0.144,0,0,455914,r49_clean_checkout_release_1_2.rst
r49,63e7c30,final (rdn_compact_revb; clean checkout of four levels),0.338,0,0.144,0,0,456176,r49_clean_checkout_release_1_2.rst
r50,6d3ceed,clock tree (rdn trial 50d with spare cells; estimate from placement),0.186,0,0.196,,,,r50_spare_cell_trials.rst
r50,6d3ceed,detailed route (rdn trial 50g with spare cells),,,,0,0,,r50_spare_cell_trials.rst
r50,6d3ceed,metal-only ECO (rdn_revb on trial 50g's routed database; changed endpoints),3.829,0,0.986,,0,,r50_spare_cell_trials.rst
r50,c955b4c,final (rdn trial 50g with spare cells; post-route ECO rounds' own reports),0.436,0,0.108,0,0,,r50_spare_cell_trials.rst
r50,c955b4c,metal-only ECO (rdn_revb on trial 50g's final database; frozen passed),3.795,0,0.991,,0,,r50_spare_cell_trials.rst
r51,f260980,global route (rdn; clean checkout),,,,0,,,r51_clean_checkout_fifo_reset_repair.rst
r51,f260980,final (rdn; sign-off stopped at crossings FAIL and own clock check FAIL at ss),0.232,0,0.143,0,,,r51_clean_checkout_fifo_reset_repair.rst
r52,aa722bf,final (rdn; sign-off FAIL on record alone; own checks pass),0.411,0,0.118,0,0,469191,r52_fifo_reset_repair.rst
r53,1a71e0e,route (both outlines; clean checkout; stopped in rdn's hold round),,,,,,,r53_r54_fifo_reset_repair.rst
r54,927f053,final (rdn; resumed on r53's routed databases; clocks FAIL port skew 0.603 ns),0.226,0,0.163,0,,,r53_r54_fifo_reset_repair.rst
r54,927f053,final (rdn_compact; slack FAIL setup at ss; record FAIL),-0.283,0.283,0.080,0,0,444397,r53_r54_fifo_reset_repair.rst
r55,093f64f/bafd292,final (rdn; routed at 093f64f, ECO on at bafd292; record FAIL alone),0.053,0,0.076,0,0,449735,r55_release_1_3_layout.rst
r55,093f64f/bafd292,final (rdn_compact; electrical FAIL 54 pins; record FAIL),0.211,0,0.065,0,0,444015,r55_release_1_3_layout.rst
r55b,4561f28,final (rdn_compact; routed database of r55; record FAIL alone),0.216,0,0.066,0,0,443846,r55_release_1_3_layout.rst
