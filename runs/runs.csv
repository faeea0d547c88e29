run,commit,level,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,area_um2
001-level-first-placement,uncommitted,lpm_level,place,-5.005,-1391.45,-0.591,,,300318
001-level-first-placement,uncommitted,lpm_level,place,-4.624,-748.59,-0.551,,,305471
002-level-outline,uncommitted,lpm_level,place,-3.631,-801.80,-0.556,,,318458
003-level-registered-bist-select,d3db1da,lpm_level,place,0.134,0.00,-0.567,,,305160
004-top-placement,d3db1da,lpm_top,place,0.098,0.00,-0.701,,,361042
007-window-depth,d3db1da,lpm_level,synth,,,,,,234812
005-level-clock-tree,uncommitted,lpm_level,cts,-0.296,-2.42,0.035,,,352567
005-level-clock-tree,uncommitted,lpm_level,cts,0.059,0.00,0.037,,,366694
006-level-route,uncommitted,lpm_level,global_route,-0.209,-0.97,0.048,0,,368359
006-level-route,uncommitted,lpm_level,detail_route_pass0,-0.209,-0.97,0.048,0,27479,368359
008-level-outline-and-pins,bb358fa,lpm_level,place,0.558,0.00,-0.518,,,310244
008-level-outline-and-pins,bb358fa,lpm_level,cts,0.009,0.00,0.050,,,346068
008-level-outline-and-pins,bb358fa,lpm_level,global_route,0.023,0.00,0.013,0,,347543
008-level-outline-and-pins,bb358fa,lpm_level,detail_route_pass8_stopped,0.023,0.00,0.013,0,130,347543
008-level-outline-and-pins,5aa53fd,lpm_level,place,0.305,0.00,-0.511,,,310025
008-level-outline-and-pins,5aa53fd,lpm_level,cts,0.165,0.00,0.047,,,346578
008-level-outline-and-pins,5aa53fd,lpm_level,global_route,0.066,0.00,0.050,0,,348227
009-top-route,1232763,lpm_top,place,0.032,0.00,-0.647,,,360015
009-top-route,1232763,lpm_top,cts,0.141,0.00,0.050,,,377270
009-top-route,1232763,lpm_top,global_route,-2.231,-130.78,0.058,0,,386473
010-top-walker-register,95568d1,lpm_top,place,0.070,0.00,-0.696,,,360625
010-top-walker-register,95568d1,lpm_top,cts,0.155,0.00,0.044,,,377974
010-top-walker-register,95568d1,lpm_top,global_route,-4.165,-341.44,0.083,0,,387612
010-top-walker-register,95568d1+second-repair-round,lpm_top,global_route_trial,0.047,0.00,0.083,0,,388002
011-first-full-pass,642c7f5,lpm_level,detailed_route_14_passes,,,,,16,
011-first-full-pass,0fa39a3,lpm_level,final,-0.774,-7.57,-0.019,,16,348358
011-first-full-pass,0fa39a3,lpm_level,signoff_fail,-1.342,,-0.043,,2,348358
011-first-full-pass,642c7f5,lpm_top,detailed_route_pass_11_running,,,,,990,
011-first-full-pass,8ff6a41,lpm_level,signoff_open,-1.342,,-0.043,,2,348358
012-eco-and-top,b17dda7,lpm_level,eco_first_form_14_passes,-0.129,-0.31,-0.185,,3,
012-eco-and-top,b17dda7,lpm_level,signoff_fail_eco_first_form,-0.515,,-0.131,,365,351540
012-eco-and-top,49be680,lpm_level,signoff_open_run011_final,-1.342,,-0.043,,2,348358
012-eco-and-top,b17dda7,lpm_top,detailed_route_10_passes,,,,,1797,
012-eco-and-top,b17dda7,lpm_top,final,-0.657,-52.34,0.082,,1797,
013-wire-estimates-and-grid,1dbcfab,lpm_level,place,0.070,0.00,-0.514,,,312213
013-wire-estimates-and-grid,1dbcfab,lpm_level,cts,0.060,0.00,0.046,,,349323
013-wire-estimates-and-grid,1dbcfab,lpm_level,global_route,-0.021,-0.02,0.097,0,,356660
013-wire-estimates-and-grid,1dbcfab,lpm_level,detailed_route_14_passes,,,,,40,
013-wire-estimates-and-grid,1dbcfab,lpm_level,final,0.088,0.00,-0.005,,40,356747
013-wire-estimates-and-grid,1dbcfab,lpm_level,signoff_fail,-0.176,,-0.035,,6,356747
013-wire-estimates-and-grid,9cac783,lpm_top,place,-0.019,-0.02,-0.666,,,368140
013-wire-estimates-and-grid,9cac783,lpm_top,cts,0.069,0.00,0.051,,,386347
013-wire-estimates-and-grid,9cac783,lpm_top,global_route,-0.334,-7.92,0.059,0,,397640
013-wire-estimates-and-grid,bd3a3fd,lpm_top,signoff_fail_run012_database_drc_error,-1.283,,0.084,,,388111
013-wire-estimates-and-grid,9cac783,lpm_top,detailed_route_10_passes,,,,,383,
013-wire-estimates-and-grid,9cac783,lpm_top,final,-0.055,-0.11,0.037,,383,397810
013-wire-estimates-and-grid,9cac783,lpm_top,signoff_only_without_drc,-0.543,,0.047,,29,397810
014-fence-stage-and-corner-rc,f7be3a8,lpm_level,global_route,0.054,0,0.106,0,,373151
014-fence-stage-and-corner-rc,f7be3a8,lpm_level,detailed_route_14_passes,,,,,1,
014-fence-stage-and-corner-rc,f7be3a8,lpm_level,final,-0.279,-0.28,0.011,,1,373277
014-fence-stage-and-corner-rc,f7be3a8,lpm_level,signoff_only_without_drc,-0.279,,0.011,,0,373277
014-fence-stage-and-corner-rc,f7be3a8 flow a3825b1 RTL,lpm_top,global_route_trial_run013_partition_old_fence,-0.242,-6.76,0.051,0,,400817
014-fence-stage-and-corner-rc,f7be3a8,lpm_top,global_route_trial_run013_partition,0.318,0,0.093,0,,397775
014-fence-stage-and-corner-rc,f7be3a8,lpm_top,global_route,0.315,0,0.063,0,,398299
015-pin-field-and-eco,ba83618 on run 014's partition,lpm_level,eco_signoff_only_without_drc,0.072,,0.027,,0,
015-pin-field-and-eco,3bf2c68,lpm_level,place,0.167,0,-0.581,,,312463
015-pin-field-and-eco,3bf2c68,lpm_level,global_route,0.121,0,0.143,0,,374140
015-pin-field-and-eco,3bf2c68 with max_wire_um 400,lpm_level,global_route_trial,0.019,0,0.140,0,,390481
015-pin-field-and-eco,3bf2c68,lpm_top,place_trial_on_abstract,0.309,0,-0.923,,,371930
015-pin-field-and-eco,3bf2c68,lpm_top,global_route_trial_on_abstract,-0.813,-0.81,0.072,0,,400424
015-pin-field-and-eco,3bf2c68,lpm_top,detailed_route_trial_on_abstract_10_passes,,,,,63,
015-pin-field-and-eco,b1381f3,lpm_top,global_route_trial2_on_abstract,-0.876,-0.88,0.055,0,,401340
015-pin-field-and-eco,b1381f3,lpm_top,detailed_route_trial2_on_abstract_10_passes,,,,,2,
015-pin-field-and-eco,3bf2c68,lpm_level,detailed_route_14_passes,,,,,80,
016-link-pins-straps-chains,e516fee,lpm_level,cts,0.103,0.00,0.045,,,352119
016-link-pins-straps-chains,e516fee,lpm_level,global_route,-0.098,-0.17,0.147,0,,375693
016-link-pins-straps-chains,e516fee,lpm_level,detailed_route_14_passes,,,,,4,
016-link-pins-straps-chains,e516fee,lpm_level,eco_routed_extracted,-0.234,-0.77,-0.025,,,
016-link-pins-straps-chains,e516fee,lpm_level,eco_final_extracted,-0.247,-0.49,0.036,,0,
016-link-pins-straps-chains,f00fd7c with the floorplans of e516fee,lpm_top,global_route_trial_on_abstract,0.317,0.00,0.016,0,,400754
016-link-pins-straps-chains,f00fd7c with the floorplans of e516fee,lpm_top,detailed_route_trial_on_abstract,,,,,0,
016-link-pins-straps-chains,f00fd7c with the floorplans of e516fee,lpm_top,eco_trial_on_abstract,0.200,0.00,0.011,,0,
016-link-pins-straps-chains,f00fd7c with the top's north pins of e516fee,lpm_top,global_route_trial_on_run_015_abstract,-0.686,-30.28,0.065,0,,403588
016-link-pins-straps-chains,8055bb0,lpm_level,eco_final_extracted_with_1ns_transition_limit,-0.722,-3.17,0.041,,3,
017-weak-drivers-and-clock-spacing,00ad752,lpm_level,cts,0.103,0.00,0.045,,,352119
017-weak-drivers-and-clock-spacing,00ad752,lpm_level,global_route_repaired,0.237,0.00,0.147,0,,376102
017-weak-drivers-and-clock-spacing,00ad752,lpm_level,detailed_route_14_passes,,,,,0,
017-weak-drivers-and-clock-spacing,4e7c6a2,lpm_level,eco_routed_extracted,-0.028,-0.06,-0.003,,,
017-weak-drivers-and-clock-spacing,4e7c6a2,lpm_level,eco_final_extracted,0.137,0.00,0.049,,0,
017-weak-drivers-and-clock-spacing,4e7c6a2,lpm_level,signoff_record_pass,0.187,,0.049,,0,376546
017-weak-drivers-and-clock-spacing,4e7c6a2,lpm_top,cts,-0.003,-0.00,0.042,,,391609
017-weak-drivers-and-clock-spacing,4e7c6a2,lpm_top,global_route_repaired,0.321,0.00,0.057,0,,401322
017-weak-drivers-and-clock-spacing,4e7c6a2,lpm_top,detailed_route_9_passes,,,,,0,
017-weak-drivers-and-clock-spacing,4e7c6a2,lpm_top,eco_routed_extracted,0.110,0.00,0.072,,,
017-weak-drivers-and-clock-spacing,4e7c6a2,lpm_top,eco_final_extracted,-0.755,-37.21,0.072,,0,
017-weak-drivers-and-clock-spacing,e1dbf09,lpm_top,eco_final_extracted_buf_1_2_left_out,-0.641,-25.52,0.072,,0,
017-weak-drivers-and-clock-spacing,e1dbf09,lpm_top,signoff_fail_slack_electrical,-0.641,,0.072,,0,
017-weak-drivers-and-clock-spacing,9c42331,lpm_top,eco_final_extracted_buffers_and_delay_cells_left_out,0.109,0.00,0.072,,0,
017-weak-drivers-and-clock-spacing,9c42331,lpm_top,signoff_record_pass,0.109,,0.081,,0,402080
018-release,755efb3,lpm_level,cts,0.103,0.00,0.045,,,352119
018-release,755efb3,lpm_level,global_route_repaired,0.237,0.00,0.147,0,,376102
018-release,755efb3,lpm_level,detailed_route_14_passes,,,,,0,
018-release,755efb3,lpm_level,eco_routed_extracted,-0.028,-0.06,-0.003,,,
018-release,755efb3,lpm_level,eco_final_extracted,0.137,0.00,0.049,,0,
018-release,755efb3,lpm_level,signoff_pass,0.187,,0.049,,0,376546
018-release,755efb3,lpm_top,cts,-0.003,-0.00,0.042,,,391609
018-release,755efb3,lpm_top,global_route_repaired,0.321,0.00,0.057,0,,401322
018-release,755efb3,lpm_top,detailed_route_9_passes,,,,,0,
018-release,755efb3,lpm_top,eco_routed_extracted,0.110,0.00,0.072,,,
018-release,755efb3,lpm_top,eco_final_extracted,0.109,0.00,0.072,,0,
018-release,755efb3,lpm_top,signoff_pass,0.109,,0.081,,0,402078
018-release,755efb3,lpm_level,signoff_release_pass,0.187,,0.049,,0,376546
018-release,755efb3,lpm_top,signoff_release_pass,0.109,,0.081,,0,402078
018-release,755efb3,lpm_top,extra_drc_rules,,,,,0,
018-release,755efb3,lpm_level,extra_drc_rules,,,,,0,
018-release,755efb3,lpm_top,antenna_strict_deck,,,,,92,
018-release,755efb3,lpm_level,antenna_strict_deck,,,,,72,
019-antenna-eco,4ada94b,lpm_level,eco_final_extracted,0.121,0.00,0.049,,0,
019-antenna-eco,4ada94b,lpm_level,signoff_pass,0.170,,0.049,,0,376688
019-antenna-eco,4ada94b,lpm_level,antenna_strict_deck,,,,,0,
020-handoff-trials,615406d,lpm_top,grt_repaired,0.316,0.00,0.060,0,,397058
020-handoff-trials,615406d,lpm_top,eco_final_extracted,0.110,0.00,0.072,,0,
021-release-candidate,5b87a36,lpm_level,grt_repaired,0.237,0.00,0.147,0,,376102
021-release-candidate,5b87a36,lpm_level,eco_final_extracted,0.099,0.00,0.049,,0,
021-release-candidate,5b87a36,lpm_level,signoff_pass,0.149,,0.049,,0,376693
021-release-candidate,5b87a36,lpm_top,grt_repaired,0.327,0.00,0.051,0,,397085
021-release-candidate,5b87a36,lpm_top,eco_final_extracted,0.300,0.00,0.067,,0,
021-release-candidate,5b87a36,lpm_top,signoff_fail_record,0.300,,0.082,,0,398018
022-release,7851146,lpm_level,grt_repaired,0.237,0.00,0.147,0,,376102
022-release,7851146,lpm_level,detailed_route_14_passes,,,,,0,
022-release,7851146,lpm_level,eco_final_extracted,0.099,0.00,0.049,,0,
022-release,7851146,lpm_level,signoff_pass,0.149,,0.049,,0,376693
022-release,7851146,lpm_top,grt_repaired,0.327,0.00,0.051,0,,397085
022-release,7851146,lpm_top,detailed_route_10_passes,,,,,0,
022-release,7851146,lpm_top,eco_final_extracted,0.300,0.00,0.067,,0,
022-release,7851146,lpm_top,signoff_pass,0.300,,0.082,,0,398018
022-release,7851146,lpm_level,signoff_release_pass,0.149,,0.049,,0,376693
022-release,7851146,lpm_top,signoff_release_pass,0.300,,0.082,,0,398018
022-release,7851146,lpm_level,antenna_strict_deck,,,,,0,
022-release,7851146,lpm_top,antenna_strict_deck,,,,,20,
022-release,7851146,lpm_level,extra_drc_rules,,,,,0,
022-release,7851146,lpm_top,extra_drc_rules,,,,,0,
023-bist-mode,8e43f15,lpm_level,grt_repaired,0.231,0.00,0.131,0,,375526
023-bist-mode,1aa04c9,lpm_level,detailed_route_14_passes,,,,,6,
023-bist-mode,1aa04c9,lpm_level,eco_final_extracted,0.118,0.00,0.054,,0,
023-bist-mode,1aa04c9,lpm_level,signoff_pass,0.118,,0.054,,0,376091
023-bist-mode,1aa04c9,lpm_top,grt_repaired,0.338,0.00,0.088,0,,397649
023-bist-mode,1aa04c9,lpm_top,detailed_route_9_passes,,,,,0,
023-bist-mode,1aa04c9,lpm_top,eco_final_extracted,0.303,0.00,0.081,,0,
023-bist-mode,1aa04c9,lpm_top,signoff_pass,0.303,,0.077,,0,398596
023-bist-mode,1aa04c9,lpm_level,antenna_strict_deck,,,,,0,
023-bist-mode,1aa04c9,lpm_top,antenna_strict_deck,,,,,50,
024-repeat,db446e9,lpm_level,signoff_pass,0.118,,0.054,,0,376091
024-repeat,db446e9,lpm_top,signoff_pass,0.303,,0.077,,0,398596
024-repeat,db446e9,lpm_top,antenna_strict_deck,,,,,50,
025-antenna-layers,aaf44b8,lpm_level,signoff_pass,0.118,,0.054,,0,376091
025-antenna-layers,aaf44b8,lpm_top,eco_final_extracted,0.212,,0.081,,0,
025-antenna-layers,aaf44b8,lpm_top,signoff_pass,0.212,,0.078,,0,400414
025-antenna-layers,aaf44b8,lpm_level,antenna_strict_deck,,,,,0,
025-antenna-layers,aaf44b8,lpm_top,antenna_strict_deck,,,,,8,
026-gate-trial,fadf92b,lpm_top,eco_final_extracted,0.278,,0.084,,0,
026-gate-trial,fadf92b,lpm_top,antenna_strict_deck,,,,,20,
