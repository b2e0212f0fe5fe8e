run,level,rtl,stage,setup_slack_ns,tns_ns,hold_slack_ns,overflow,drc,cells,cell_area_um2,utilization_pct,record
engine_synth_1,rld_engine,a013e40,synthesis,0.00,0.00,,,,13855,250319,,engine_outline
engine_place_1,rld_engine,a013e40,3_5 detailed placement,1.23,0.00,-0.39,,,,309876,48.5,engine_outline
engine_synth_2,rld_engine,6c9d9a2,synthesis,0.04,0.00,,,,13781,253927,,engine_outline
engine_place_2,rld_engine,6c9d9a2,3_5 detailed placement,1.44,0.00,,,,,315150,48.2,engine_outline
engine_place_3,rld_engine,6c9d9a2,3_5 detailed placement,1.23,0.00,-0.67,,,16092,315272,48.2,engine_ci_checks
engine_synth_3,rld_engine,dd13107,synthesis,0.06,0.00,,,,15100,274956,,engine_outline
engine_place_4,rld_engine,dd13107,3_5 detailed placement,1.34,0.00,-0.52,,,17628,341706,47.6,engine_outline
slice_synth_1,rld_slice,91e1059,synthesis,0.01,,,,,18139,386984,,slice_floorplan
slice_place_1,rld_slice,91e1059,3_5 detailed placement,-7.95,-253.57,-0.54,,,,535101,84.3,slice_placement
slice_place_2,rld_slice,91e1059,3_5 detailed placement,-3.06,-203.33,-0.51,,,,508306,83.9,slice_placement
slice_place_3,rld_slice,91e1059,3_5 detailed placement,-1.59,-67.65,-0.55,,,,525541,84.2,slice_placement
slice_place_4,rld_slice,91e1059,3_5 detailed placement,-2.80,-108.76,-0.52,,,,517705,84.0,slice_placement
slice_place_5,rld_slice,91e1059,3_5 detailed placement,0.84,0.00,-0.54,,,,522680,84.1,slice_placement
slice_synth_2,rld_slice,edc0db8,synthesis,0.33,,,,,18611,398218,,slice_floorplan
slice_place_6,rld_slice,edc0db8,3_5 detailed placement,1.05,0.00,-0.52,8,,24753,530273,84.9,slice_placement
slice_synth_3,rld_slice,edc0db8,synthesis,0.39,,,,,18534,397286,,slice_placement
slice_place_7,rld_slice,edc0db8,3_5 detailed placement,1.09,0.00,-0.47,1,,24954,528330,84.9,slice_placement
slice_place_8,rld_slice,edc0db8,3_5 detailed placement,0.83,0.00,-0.49,1,,24952,529340,84.5,slice_floorplan
engine_cts_1,rld_engine,dd13107,4_1 clock tree and repair,1.36,0.00,0.10,,,,,,engine_outline
engine_final_1,rld_engine,dd13107,6 routed (sign-off timing),1.48,0.00,0.056,0,0,18209,351442,48.6,engine_outline
engine_place_5,rld_engine,dd13107,3_5 detailed placement,1.23,0.00,,,,,340862,50.8,engine_outline
engine_final_2,rld_engine,dd13107,6 routed (sign-off timing),1.32,0.00,0.064,0,0,18283,351005,51.9,engine_outline
engine_signoff_1,rld_engine,ca40424,6 routed (whole sign-off run),1.318,0.00,0.064,0,0,18283,351005,51.9,engine_signoff_1
engine_signoff_2,rld_engine,ca40424,6 routed (whole sign-off run),1.318,0.00,0.064,0,0,18283,351005,51.9,engine_signoff_2
slice_place_9,rld_slice,edc0db8,3_5 detailed placement (flow),0.69,0.00,,,,25630,532862,84.2,slice_route
slice_cts_1,rld_slice,edc0db8,4_1 clock tree and repair (flow),-0.52,-2.10,0.10,,,,,,slice_route
slice_cts_2,rld_slice,edc0db8,4_1 clock tree and repair,0.22,0.00,0.10,,,,,,slice_route
slice_cts_3,rld_slice,edc0db8,4_1 clock tree and repair,1.14,0.00,0.10,,,27122,554417,84.5,slice_route
slice_route_1,rld_slice,edc0db8,6 routed (sign-off timing),0.76,0.00,0.079,30,0,,575570,84.9,slice_route
slice_route_2,rld_slice,edc0db8,6 routed (sign-off timing),1.02,0.00,0.059,41,0,27167,555205,84.6,slice_route
slice_cts_4,rld_slice,edc0db8,4_1 clock tree and repair,1.19,0.00,0.10,,,27451,555745,84.6,slice_route
slice_route_3,rld_slice,edc0db8,6 routed (sign-off timing),1.17,0.00,0.048,74,0,28463,568007,84.7,slice_route
slice_signoff_1,rld_slice,edc0db8,6 routed (whole sign-off run),1.172,0.00,0.048,74,5120,28463,568007,84.7,slice_signoff_1
slice_route_4,rld_slice,edc0db8,6 routed (flow; scan segments ahead of the engines),0.62,0.00,0.065,59,0,27360,556359,84.6,slice_route
slice_route_5,rld_slice,edc0db8,6 routed (flow; padding and reserves 0.5 and 0.4),0.84,0.00,0.092,4,0,,,,slice_route
slice_signoff_2,rld_slice,edc0db8,6 routed (whole sign-off run of slice_route_4),0.911,0.00,0.057,59,0,,556360,84.6,slice_drc_grid
engine_final_3,rld_engine,edc0db8,6 routed and ECO (unchanged),1.28,0.00,0.077,0,0,18283,351005,51.9,eco
slice_route_6,rld_slice,edc0db8,6 routed and ECO (unchanged; segments behind the engines),1.24,0.00,0.074,3,0,,557380,84.6,slice_route
engine_signoff_3,rld_engine,edc0db8,6 routed (whole sign-off run in make signoff),1.318,0.00,0.064,0,0,18283,351005,51.9,signoff_3
slice_signoff_3,rld_slice,edc0db8,6 routed (whole sign-off run in make signoff),1.164,0.00,0.073,3,0,,557380,84.6,signoff_3
engine_final_4,rld_engine,edc0db8,6 routed and ECO (unchanged; 0.25 pF outputs and slow-edge input drivers in the constraints),1.257,0.00,0.088,0,0,18163,351629,52.0,signoff_4
slice_route_7,rld_slice,edc0db8,6 routed and ECO (unchanged; engine input buffers; read-data stitch at the bank pins; extracted engine views),0.683,0.00,0.079,3,0,27549,563157,84.7,signoff_4
engine_signoff_4,rld_engine,edc0db8,6 routed (whole sign-off run in make signoff),1.338,0.00,0.081,0,0,18163,351629,52.0,signoff_4
slice_signoff_4,rld_slice,edc0db8,6 routed (whole sign-off run in make signoff),0.771,0.00,0.082,3,0,27549,563157,84.7,signoff_4
engine_signoff_5,rld_engine,edc0db8,6 routed (whole sign-off run in make signoff; layout of engine_final_4 rebuilt byte for byte),1.338,0.00,0.081,0,0,18163,351629,52.0,signoff_5
slice_signoff_5,rld_slice,edc0db8,6 routed (whole sign-off run in make signoff; layout of slice_route_7 rebuilt byte for byte),0.771,0.00,0.082,3,0,27549,563157,84.7,signoff_5
slice_threshold_1,rld_slice,eco/ patches on edc0db8,6 functional ECO on slice_route_7 (three gate inputs moved; 0 cells added or moved; hold not in the flow report),0.68,0.00,,3,0,27549,563157,84.7,eco_threshold
slice_eco_signoff_5,rld_slice,eco/ patches on edc0db8,6 routed ECO (whole sign-off run of rld_slice_eco in make signoff),0.771,0.00,0.082,3,0,27549,563157,84.7,signoff_5
engine_cts_1,rld_engine,7ee5cbb (release 1.1 RTL),6 routed ECO (new tree; signoff --only slack clocks electrical as ec_try),1.328,0.00,0.090,,,,,,engine_clock_tree
engine_cts_2,rld_engine,e235c88 (release 1.2 RTL),6 routed ECO (five-pin clusters cut one by one; ec_try2),1.198,0.00,0.078,,,,,,engine_clock_tree
engine_cts_3,rld_engine,3ccd0aa,6 routed ECO (even clusters of 8 pins and 30 fF; ec_try3),1.118,0.00,0.090,7,0,19297,380851,55.2,engine_clock_tree
slice_clock_1,rld_slice,fab01e1,6 routed and ECO (top registers' own tree with early engine and bank branches; sign-off slack electrical clocks),0.694,0.00,0.091,2,0,,,,slice_clock_tree
slice_clock_2,rld_slice,fab01e1,5 global route (final hooks: nominal balance and grouped branches),0.403,0.00,,5,,,,,slice_clock_tree
slice_clock_3,rld_slice,dd2a96a,6 routed and ECO (gated RTL with split gates and the rebuilt engine's flow views; sign-off slack electrical clocks),1.047,0.00,0.087,23,0,,,,slice_clock_tree
slice_clock_4,rld_slice,dd2a96a,5 global route (gated RTL with release 1.1's tree hooks),-0.223,,,10,,,,,slice_clock_tree
slice_clock_5,rld_slice,a151979,6 routed and ECO (gated RTL; trunk delay of delay cells; sign-off slack electrical clocks),0.729,0.00,0.084,17,0,,,,slice_clock_tree
slice_clock_6,rld_slice,e4d117d,5 global route (gated RTL; gates split to 8 pins and 30 fF),0.306,,,21,,,,,slice_clock_tree
engine_cts_4,rld_engine,04fabaf,6 routed ECO (tree skew limit 40 ps; signoff --only slack clocks electrical goals),1.114,0.00,0.020,,,,,,engine_clock_tree
slice_clock_7,rld_slice,adce6e2,6 routed and ECO (early branches end at their pins; single-load runs cut to two; setup repair margin 2.5 ns; sign-off slack electrical clocks),1.574,0.00,0.027,6,0,,,,signoff_6
slice_clock_8,rld_slice,e9ac1da,6 routed and ECO (reset synchronizer's second stage behind a flop on the free clock in its chain; sign-off slack electrical clocks),1.307,0.00,0.090,3,0,,,,signoff_6
engine_signoff_6,rld_engine,1124b51,6 routed (whole sign-off run in make signoff; SIGNOFF PASS; own checks of the slice failed),1.114,0.00,0.020,,0,13356,335524,50.2,signoff_6
slice_signoff_6,rld_slice,1124b51,6 routed (whole sign-off run; SIGNOFF PASS; equivalence undecided and flat clock run and engine pin check failed),1.036,0.00,0.105,11,0,26242,579877,84.9,signoff_6
engine_signoff_7,rld_engine,1124b51,6 routed (whole sign-off run in make signoff; SIGNOFF PASS),1.114,0.00,0.020,,0,13356,335524,50.2,signoff_7
slice_signoff_7,rld_slice,1124b51,6 routed (whole sign-off run; SIGNOFF FAIL on parasitics of one net that the DEF reading cut),1.307,0.00,0.090,3,0,26530,595497,85.2,signoff_7
engine_signoff_8,rld_engine,1124b51,6 routed (whole sign-off run in make signoff; SIGNOFF PASS; every own check passed),1.114,0.00,0.020,,0,13356,335524,50.2,signoff_8
slice_signoff_8,rld_slice,1124b51,6 routed (whole sign-off run in make signoff; SIGNOFF PASS; every own check passed),1.307,0.00,0.090,3,0,26530,595497,85.2,signoff_8
engine_signoff_9,rld_engine,1124b51,6 routed (whole sign-off run in make signoff; SIGNOFF PASS; every own check passed; same layout as signoff_8),1.114,0.00,0.020,,0,13356,335524,50.2,signoff_9
slice_signoff_9,rld_slice,1124b51,6 routed (whole sign-off run in make signoff; SIGNOFF PASS; every own check passed; same layout as signoff_8),1.307,0.00,0.090,3,0,26530,595497,85.2,signoff_9
engine_signoff_14,rld_engine,3f218b6,6 routed (whole sign-off run in make signoff at 8.5 ns; SIGNOFF PASS; every own check passed),1.155,0.00,0.141,,0,14342,353334,52.2,signoff_14
engine_143_signoff_14,rld_engine,3f218b6,6 routed (same layout at 7.0 ns; SIGNOFF PASS),0.655,0.00,0.141,,0,14342,353334,52.2,signoff_14
slice_signoff_14,rld_slice,3f218b6,6 routed (whole sign-off run in make signoff at 8.5 ns; SIGNOFF PASS; every own check passed),1.265,0.00,0.071,15,0,26513,600410,85.2,signoff_14
slice_143_signoff_14,rld_slice,3f218b6,6 routed (same layout at 7.0 ns; SIGNOFF PASS),0.473,0.00,0.071,15,0,26513,600410,85.2,signoff_14
engine_2k_synth_1,rld_engine_2k,0022ba6,synthesis,0.12,0.00,,,,10090,250767,,engine_2k_outline
engine_2k_place_1,rld_engine_2k,0022ba6,3_5 detailed placement (outline of the plan 1140 x 923),0.95,0.00,-0.54,,,14758,375773,51.0,engine_2k_outline
engine_2k_final_1,rld_engine_2k,0022ba6,6 routed and ECO (outline of the plan; sign-off slack clocks electrical),1.214,0.00,0.144,0,0,15539,383620,51.8,engine_2k_outline
engine_2k_final_2,rld_engine_2k,0022ba6,6 routed and ECO (outline kept at 238 rows; rebuilt from an empty folder with the same DEF and netlists; sign-off timing layout logic and deck groups),1.214,0.00,0.144,0,0,15539,383620,51.8,engine_2k_outline
slice_2k_synth_1,rld_slice_2k,0022ba6,synthesis,-0.13,,,,,16144,379340,,slice_2k_floorplan
slice_2k_place_1,rld_slice_2k,0022ba6,3_5 detailed placement (flow; gaps beside the pairs open to global placement),-0.52,-0.68,-0.34,,,,581002,78.6,slice_2k_floorplan
slice_2k_grt_1,rld_slice_2k,0022ba6,5_1 global route (flow),0.84,0.00,0.03,301,,,615358,79.0,slice_2k_floorplan
slice_2k_place_2,rld_slice_2k,0022ba6,3_5 detailed placement (flow; gaps and pair channels kept out of global placement),-0.12,-0.32,-0.33,,,26371,583596,78.7,slice_2k_floorplan
slice_2k_trial_1,rld_slice_2k,0022ba6,route trial on slice_2k_place_2 (bank engine and pin nets alone),,,,0,,,,,slice_2k_floorplan
slice_2k_cts_1,rld_slice_2k,0022ba6,4_1 clock tree (stopped: no trunk net could take the branch of u_bank5),,,,,,,,,slice_2k_floorplan
slice_2k_grt_2,rld_slice_2k,0022ba6,5_1 global route (flow; two extra clock taps),0.60,0.00,0.02,3,,28838,620240,79.1,slice_2k_floorplan
slice_2k_signoff_1,rld_slice_2k,0022ba6,6 routed and ECO (first whole sign-off run; SIGNOFF FAIL on the extra clock taps' nets named as their cells),,,,,0,,,,slice_2k_closure
slice_2k_signoff_2,rld_slice_2k,0022ba6,6 routed and ECO from the clock tree with the tap nets renamed (SIGNOFF PASS; flat timing failed on 736 top tree cells),1.140,0.00,0.121,,0,,623617,,slice_2k_closure
engine_signoff_16,rld_engine,3f218b6,6 routed (whole sign-off run in make signoff at 8.5 ns; SIGNOFF PASS; same figures as signoff_14),1.155,0.00,0.141,,0,14342,353334,52.2,signoff_16
engine_143_signoff_16,rld_engine,3f218b6,6 routed (same layout at 7.0 ns; SIGNOFF PASS),0.655,0.00,0.141,,0,14342,353334,52.2,signoff_16
slice_signoff_16,rld_slice,3f218b6,6 routed (whole sign-off run in make signoff at 8.5 ns; SIGNOFF PASS; same figures as signoff_14),1.265,0.00,0.071,15,0,26513,600410,85.2,signoff_16
slice_143_signoff_16,rld_slice,3f218b6,6 routed (same layout at 7.0 ns; SIGNOFF PASS),0.473,0.00,0.071,15,0,26513,600410,85.2,signoff_16
engine_2k_signoff_16,rld_engine_2k,0022ba6,6 routed (whole sign-off run in make signoff at 8.5 ns; SIGNOFF PASS),1.214,0.00,0.144,0,0,15539,383620,51.8,signoff_16
slice_2k_signoff_16,rld_slice_2k,0022ba6,6 routed (whole sign-off run in make signoff at 8.5 ns with the leaves aimed at 150 ps; SIGNOFF PASS; own equivalence proof undecided),1.100,0.00,0.121,9,0,27292,604767,78.9,signoff_16
engine_spare_trial,rld_engine,0022ba6,3_5 detailed placement (spare base; 16 clusters placed ahead of the stitch; floorplan check PASS),,,,,,,,51.4,spare_cells
slice_2k_spare_trial,rld_slice_2k,0022ba6,3_5 detailed placement (spare base before the segment fix; top chains 1052 and 1053 against 1050),,,,,,,,78.7,spare_cells
engine_signoff_17,rld_engine,0022ba6,6 routed (spare base; whole sign-off run in make signoff at 8.5 ns; SIGNOFF PASS),1.182,0.00,0.144,,0,14604,355561,52.4,signoff_18
slice_signoff_17,rld_slice,0022ba6,6 routed (spare base at 8.5 ns; SIGNOFF PASS; flat timing failed on 742 top tree cells),1.407,0.00,0.111,6,0,27714,618968,85.5,signoff_18
slice_2k_signoff_17,rld_slice_2k,0022ba6,6 routed (spare base at 8.5 ns; SIGNOFF PASS; own equivalence proof equal),1.120,0.00,0.105,13,0,28236,623952,79.1,signoff_18
engine_signoff_18,rld_engine,0022ba6,6 routed (spare base; whole sign-off run in make signoff at 8.5 ns; SIGNOFF PASS; same layout as signoff_17),1.182,0.00,0.144,,0,14604,355561,52.4,signoff_18
engine_143_signoff_18,rld_engine,0022ba6,6 routed (same layout at 7.0 ns; SIGNOFF PASS),0.682,0.00,0.144,,0,14604,355561,52.4,signoff_18
slice_signoff_18,rld_slice,0022ba6,6 routed (spare base at 8.5 ns with the leaves aimed at 150 ps; SIGNOFF PASS),1.365,0.00,0.100,4,0,27515,605712,85.3,signoff_18
slice_143_signoff_18,rld_slice,0022ba6,6 routed (same layout at 7.0 ns; SIGNOFF PASS),0.466,0.00,0.100,4,0,27515,605712,85.3,signoff_18
engine_2k_signoff_18,rld_engine_2k,0022ba6,6 routed (spare base at 8.5 ns; SIGNOFF PASS; same layout as signoff_17),1.105,0.00,0.146,,0,15932,386917,52.2,signoff_18
slice_2k_signoff_18,rld_slice_2k,0022ba6,6 routed (spare base at 8.5 ns; SIGNOFF PASS; same layout as signoff_17),1.120,0.00,0.105,13,0,28236,623952,79.1,signoff_18
slice_eco_signoff_19,rld_slice,9c84292 patched,6 no_prior ECO at 8.5 ns (SIGNOFF FAIL: fanout 9 of 8 on the reset net the flag flop joined),1.365,0.00,0.100,,0,27515,605712,85.3,signoff_19
slice_eco_143_signoff_19,rld_slice,9c84292 patched,6 no_prior ECO at 7.0 ns (SIGNOFF FAIL: same fanout pin),0.466,0.00,0.100,,0,27515,605712,85.3,signoff_19
slice_2k_eco_signoff_19,rld_slice_2k,9c84292 patched,6 no_prior ECO at 8.5 ns (SIGNOFF PASS; reset of bit 59's net),1.120,0.00,0.105,,0,28236,623952,79.1,signoff_19
slice_eco_no_prior_2,rld_slice,9c84292 patched,6 no_prior ECO with the reset fix of 4b7543c at 8.5 ns (SIGNOFF PASS),1.365,0.00,0.100,,0,27515,605712,85.3,eco_no_prior_2
slice_eco_143_no_prior_2,rld_slice,9c84292 patched,6 same layout at 7.0 ns (SIGNOFF PASS),0.466,0.00,0.100,,0,27515,605712,85.3,eco_no_prior_2
slice_2k_eco_no_prior_2,rld_slice_2k,9c84292 patched,6 no_prior ECO with the reset fix at 8.5 ns (SIGNOFF PASS),1.120,0.00,0.105,,0,28236,623952,79.1,eco_no_prior_2
engine_signoff_20,rld_engine,0022ba6,6 routed (release 1.5 base rebuilt in the whole make signoff of release 1.6 at 8.5 ns; SIGNOFF PASS; DEF the same file as signoff_18's),1.182,0.00,0.144,,0,14604,355561,52.4,signoff_20
engine_143_signoff_20,rld_engine,0022ba6,6 routed (same layout at 7.0 ns; SIGNOFF PASS),0.682,0.00,0.144,,0,14604,355561,52.4,signoff_20
engine_2k_signoff_20,rld_engine_2k,0022ba6,6 routed (release 1.5 base at 8.5 ns; SIGNOFF PASS; DEF the same file as signoff_18's),1.105,0.00,0.146,,0,15932,386917,52.2,signoff_20
slice_signoff_20,rld_slice,0022ba6,6 routed (release 1.5 base at 8.5 ns; SIGNOFF PASS; DEF the same file as signoff_18's),1.365,0.00,0.100,4,0,27515,605712,85.3,signoff_20
slice_143_signoff_20,rld_slice,0022ba6,6 routed (same layout at 7.0 ns; SIGNOFF PASS),0.466,0.00,0.100,4,0,27515,605712,85.3,signoff_20
slice_2k_signoff_20,rld_slice_2k,0022ba6,6 routed (release 1.5 base at 8.5 ns; SIGNOFF PASS; DEF the same file as signoff_18's),1.120,0.00,0.105,13,0,28236,623952,79.1,signoff_20
slice_eco_signoff_20,rld_slice,bc1dc9d patched,6 no_prior ECO at 8.5 ns in the whole make signoff (SIGNOFF PASS; DEF the same file as eco_no_prior_2's),1.365,0.00,0.100,,0,27515,605712,85.3,signoff_20
slice_eco_143_signoff_20,rld_slice,bc1dc9d patched,6 same layout at 7.0 ns (SIGNOFF PASS),0.466,0.00,0.100,,0,27515,605712,85.3,signoff_20
slice_2k_eco_signoff_20,rld_slice_2k,bc1dc9d patched,6 no_prior ECO at 8.5 ns in the whole make signoff (SIGNOFF PASS; DEF the same file as eco_no_prior_2's),1.120,0.00,0.105,,0,28236,623952,79.1,signoff_20
slice_fold_bf11ae8,rld_slice,adfa9ee,6 routed (first build of the folded top; sign-off without --record: levels failed on the older engine report; no other fail),1.267,0.00,0.106,5,0,,631300,,fold_no_prior
slice_2k_fold_bf11ae8,rld_slice_2k,adfa9ee,6 routed (first build of the folded top; sign-off without --record: levels failed on the older engine report; no other fail),1.083,0.00,0.096,6,0,,615880,,fold_no_prior
slice_grt_r17ref,rld_slice,adfa9ee,5_1 global route at 4 threads (reference for the overflow attempts; flow slack at 7.0 ns),-0.050,,,2,,,,,route_overflow_17
slice_grt_pad_o21ai,rld_slice,adfa9ee,5_1 global route at 4 threads (o21ai_1 padded by instance; not kept),-0.377,-1.04,,3,,,,,route_overflow_17
slice_2k_grt_r17ref,rld_slice_2k,adfa9ee,5_1 global route at 4 threads (reference for the overflow attempts),0.148,,,4,,,,,route_overflow_17
slice_2k_grt_pad_o21ai,rld_slice_2k,adfa9ee,5_1 global route at 4 threads (o21ai_1 padded by instance; not kept),0.247,,,10,,,,,route_overflow_17
slice_2k_grt_band_50,rld_slice_2k,adfa9ee,5_1 global route at 4 threads (density limit of 50% over the spine band; not kept),-0.003,,,4,,,,,route_overflow_17
slice_2k_grt_band_85,rld_slice_2k,adfa9ee,5_1 global route at 4 threads (density limit of 85% over the spine band; not kept),0.080,,,4,,,,,route_overflow_17
engine_signoff_21,rld_engine,adfa9ee,6 routed (release 1.7 base at 8.5 ns in its whole make signoff; SIGNOFF PASS; DEF the same file as signoff_18's),1.182,0.00,0.144,,0,14604,355561,52.4,signoff_21
engine_143_signoff_21,rld_engine,adfa9ee,6 routed (same layout at 7.0 ns; SIGNOFF PASS),0.682,0.00,0.144,,0,14604,355561,52.4,signoff_21
engine_2k_signoff_21,rld_engine_2k,adfa9ee,6 routed (release 1.7 base at 8.5 ns; SIGNOFF PASS; DEF the same file as signoff_18's),1.105,0.00,0.146,,0,15932,386917,52.2,signoff_21
slice_signoff_21,rld_slice,adfa9ee,6 routed (release 1.7 base at 8.5 ns; SIGNOFF PASS),1.288,0.00,0.108,5,0,28526,631948,85.7,signoff_21
slice_143_signoff_21,rld_slice,adfa9ee,6 routed (same layout at 7.0 ns; SIGNOFF PASS),0.518,0.00,0.108,5,0,28526,631948,85.7,signoff_21
slice_2k_signoff_21,rld_slice_2k,adfa9ee,6 routed (release 1.7 base at 8.5 ns; SIGNOFF PASS),1.084,0.00,0.097,6,0,27734,616031,79.0,signoff_21
slice_signoff_22,rld_slice,47b5f17,6 routed (release 1.8 at 8.5 ns; SIGNOFF FAIL: gatesim on the bench's edge check; levels),0.995,0.00,0.084,4,0,28215,610226,85.4,signoff_23
slice_2k_signoff_22,rld_slice_2k,47b5f17,6 routed (release 1.8 at 8.5 ns; SIGNOFF FAIL: gatesim on the bench's edge check; levels),1.149,0.00,0.089,15,0,28306,618190,79.1,signoff_23
engine_signoff_23,rld_engine,47b5f17,6 routed (release 1.8 at 8.5 ns; SIGNOFF PASS; DEF the same file as signoff_22's),1.182,0.00,0.144,,0,14604,355561,52.4,signoff_23
engine_143_signoff_23,rld_engine,47b5f17,6 routed (same layout at 7.0 ns; SIGNOFF PASS),0.682,0.00,0.144,,0,14604,355561,52.4,signoff_23
engine_2k_signoff_23,rld_engine_2k,47b5f17,6 routed (release 1.8 at 8.5 ns; SIGNOFF PASS),1.105,0.00,0.146,,0,15932,386917,52.2,signoff_23
slice_signoff_23,rld_slice,47b5f17,6 routed (release 1.8 at 8.5 ns; SIGNOFF PASS),0.995,0.00,0.084,4,0,28215,610226,85.4,signoff_23
slice_143_signoff_23,rld_slice,47b5f17,6 routed (same layout at 7.0 ns; SIGNOFF PASS),0.382,0.00,0.084,4,0,28215,610226,85.4,signoff_23
slice_2k_signoff_23,rld_slice_2k,47b5f17,6 routed (release 1.8 at 8.5 ns; SIGNOFF PASS),1.149,0.00,0.089,15,0,28306,618190,79.1,signoff_23
