run,level,netlist,flow,stage,wns_func_ns,wns_shift_ns,wns_capture_ns,wns_mbist_ns,tns_worst_ns,hold_ns,overflow,drc,area_um2,record
stub,dre_stripe,port stub with five SRAMs,func repair,placed,0.67,not run,not run,not run,0.000,-0.43,0.151,not run,489437,dre_stripe_floorplan.rst
stripe_1,dre_stripe,first RTL,func repair,placed,0.935,0.422,43.930,0.935,0.000,-0.349,0.099,not run,835363,scan_modes.rst
top_1,dre_top,adapted top RTL,func repair,placed,0.984,-4.063,-0.505,0.984,-1191.072,0.196,0.098,not run,6705848,scan_modes.rst
stripe_2,dre_stripe,first RTL,four-mode repair,placed,0.933,2.461,43.928,0.933,0.000,-0.469,0.099,not run,835810,scan_modes.rst
top_2,dre_top,adapted top RTL,four-mode repair,placed,1.060,1.751,1.751,1.060,0.000,0.196,0.099,not run,6702981,dre_top_video_edge.rst
stripe_3,dre_stripe,first RTL,stitch tree route reserve 0.3,routed,1.165,2.891,44.160,1.165,0.000,0.071,221,0,853420,dre_stripe_route.rst
stripe_4,dre_stripe,first RTL,vertical reserve 0.2,routed with 1 open,not run,not run,not run,not run,not run,not run,710,1,not run,dre_stripe_route.rst
stripe_5,dre_stripe,first RTL,TopMetal1 reserve 0.1 port buffers ties,GDS,1.201,3.226,44.196,1.201,0.000,0.083,3,0,861924,dre_stripe_route.rst
top_3,dre_top,committed top RTL,routed partition views,GDS,0.128,1.559,1.559,0.128,0.000,0.036,13,0,6735579,dre_top_route.rst
signoff_stripe_2,dre_stripe,d92784d,whole sign-off,GDS,1.087,3.489,44.082,1.087,0.000,0.102,not recorded,0,394576,signoff_first.rst
signoff_top_3,dre_top,4077572,sign-off without drc,GDS,0.559,1.254,1.254,0.559,0.000,0.016,not recorded,not run,284770,signoff_first.rst
signoff_stripe_3,dre_stripe,c5c530c,whole sign-off with record,GDS,1.087,3.489,44.082,1.087,0.000,0.102,not recorded,0,394576,mutants.rst
top_4,dre_top,0d5539a,scan outputs gated,GDS,0.793,1.968,1.968,0.793,0.000,0.042,not recorded,0,281883,group_ir.rst
top_5,dre_top,0c4e3b5 first try,28 um TopMetal2 straps,GDS,0.704,1.965,1.965,0.704,0.000,0.016,not recorded,0,281649,group_ir.rst
top_6,dre_top,0c4e3b5 second try,VSS joint in a 50 um strip,routed with markers,0.880,1.581,1.581,0.880,0.000,0.011,not recorded,1344,282377,group_ir.rst
top_7,dre_top,0c4e3b5,core margin follows the strip,GDS,0.608,2.070,2.070,0.608,0.000,0.058,not recorded,0,283404,group_ir.rst
signoff_top_4,dre_top,27df2e6,whole sign-off,GDS,0.584,1.813,1.813,0.584,0.000,0.048,not recorded,0,283404,signoff_second.rst
flat_1,both,27df2e6,flat timing,GDS,0.228,-0.748,1.677,0.228,-52.222,-0.050,not run,0,not run,signoff_second.rst
top_8,dre_top,9a8d5a2,scan_en arcs in partition views,GDS,0.841,1.379,2.310,0.841,0.000,0.061,not recorded,0,284652,signoff_second.rst
flat_2,both,9a8d5a2,flat timing,GDS,0.729,1.121,2.227,0.729,0.000,0.066,not run,0,not run,signoff_second.rst
signoff_top_5,dre_top,355c667,whole sign-off,GDS,0.653,not kept,not kept,0.653,0.000,0.017,not recorded,0,284652,signoff_second.rst
top_9,dre_top,port buffers held,every port buffer held,GDS,0.782,1.831,1.831,0.782,0.000,0.036,not recorded,0,286285,signoff_second.rst
top_10,dre_top,ECO first try,whole design at 0.85 ns slew,GDS,0.388,1.866,1.988,0.388,0.000,-0.196,not recorded,0,337128,signoff_second.rst
top_11,dre_top,9bc9e5f,test inputs held and their trees raised,GDS,0.840,1.040,1.595,0.840,0.000,0.066,not recorded,0,283810,signoff_second.rst
flat_3,both,9bc9e5f,flat timing,GDS,0.716,0.798,1.433,0.716,0.000,0.009,not run,0,not run,signoff_second.rst
signoff_stripe_4,dre_stripe,355c667,whole sign-off,GDS,1.087,3.489,44.082,1.087,0.000,0.102,not recorded,0,394576,mutants.rst
signoff_top_6,dre_top,9bc9e5f,whole sign-off,GDS,0.664,0.936,1.344,0.664,0.000,0.027,not recorded,0,283810,signoff_second.rst
signoff_stripe_5,dre_stripe,1ab7820,whole sign-off after synthesis clock gating,GDS,1.154,2.279,44.149,1.154,0.000,0.099,not recorded,0,394182,clock_gating.rst
top_12,dre_top,df97716 trial,group 4 cut into four equal chains,GDS,0.802,1.305,1.716,0.802,0.000,0.023,not recorded,0,283658,signoff_third.rst
top_13,dre_top,df97716 trial,50 ps hold margin,GDS,0.815,1.391,1.788,0.815,0.000,0.084,not recorded,0,283921,signoff_third.rst
top_14,dre_top,3e6e926,clock gates in the top's RTL,GDS,0.808,0.799,0.799,0.808,0.000,0.050,not recorded,0,274521,clock_gating.rst
signoff_top_7,dre_top,3e6e926,whole sign-off after clock gating,GDS,0.786,0.668,0.668,0.786,0.000,0.026,not recorded,0,274520,signoff_third.rst
top_15,dre_top,7dc7679,100 ps hold margin,GDS,0.769,0.761,0.761,0.769,0.000,0.141,not recorded,0,277745,signoff_third.rst
signoff_stripe_6,dre_stripe,9068689,whole sign-off with the partition's own bench,GDS,1.154,2.279,44.149,1.154,0.000,0.099,1,0,394182,signoff_third.rst
signoff_top_8,dre_top,9068689,whole sign-off,GDS,0.557,0.594,0.594,0.557,0.000,0.132,not recorded,0,277745,signoff_third.rst
flat_4,both,9068689,flat timing,GDS,0.556,0.109,0.652,0.556,0.000,0.085,not run,0,not run,signoff_third.rst
release_stripe,dre_stripe,ad76550,clean build and whole sign-off (make signoff),GDS,1.154,2.279,44.149,1.154,0.000,0.099,1,0,394182,release.rst
release_top,dre_top,ad76550,clean build and whole sign-off (make signoff),GDS,0.842,1.293,1.293,0.842,0.000,0.086,6,0,280621,release.rst
release_flat,both,ad76550,flat timing in make signoff,GDS,0.787,0.138,1.356,0.787,0.000,0.105,not run,0,not run,release.rst
eco_top,dre_top,68b5b6d,scene-cut ECO on release 1.0's routed top and whole sign-off,GDS,0.463,1.293,1.293,0.463,0.000,0.122,3,0,287708,eco_scene_cut.rst
eco_flat,both,68b5b6d,flat timing of the ECO'd top (make eco-flat-timing),GDS,0.338,0.098,1.356,0.338,0.000,0.105,not run,0,not run,eco_scene_cut.rst
release11_top,dre_top,bc3794c,clean build and whole sign-off of the ECO'd top (make signoff),GDS,0.463,1.293,1.293,0.463,0.000,0.122,3,0,287708,release_1.1.rst
release11_flat,both,bc3794c,flat timing of the ECO'd top in make signoff,GDS,0.338,0.098,1.356,0.338,0.000,0.105,not run,0,not run,release_1.1.rst
release12_stripe,dre_stripe,7281245,release 1.2 partition with spares: whole sign-off with --record (layouts of ee95ce5),GDS,1.222,1.580,44.217,1.222,0.000,0.094,2,0,401340,release_1.2.rst
release12_top,dre_top,7281245,release 1.2 top with spares: whole sign-off with --record (layouts of ee95ce5),GDS,0.387,1.201,1.496,0.387,0.000,0.122,3,0,292645,release_1.2.rst
release12_flat,both,ee95ce5,flat timing of release 1.2 (make r12-flat-timing),GDS,0.453,1.289,1.552,0.453,0.000,0.087,not run,0,not run,release_1.2.rst
release12_clean_stripe,dre_stripe,316418d,clean make signoff of release 1.2: partition whole sign-off,GDS,1.222,1.580,44.217,1.222,0.000,0.094,2,0,401340,release_1.2.rst
release12_clean_top,dre_top,316418d,clean make signoff of release 1.2: top whole sign-off and own checks,GDS,0.387,1.201,1.496,0.387,0.000,0.122,3,0,292645,release_1.2.rst
release13_top,dre_top,ab8a276,release 1.3 top (metal-only change on spares): whole sign-off with --record,GDS,0.387,1.201,1.496,0.387,0.000,0.122,0,0,292645,eco_scene_cut_irq.rst
release13_flat,both,ab8a276,flat timing of release 1.3 (make r13-flat-timing),GDS,0.453,1.289,1.552,0.453,0.000,0.087,not run,0,not run,eco_scene_cut_irq.rst
release13_release_top,dre_top,bbe542b,release 1.3 top: signoff --release,GDS,0.387,1.201,1.496,0.387,0.000,0.122,0,0,292645,eco_scene_cut_irq.rst
release13_clean_stripe,dre_stripe,ee29590,clean make signoff of release 1.3: release 1.2 partition whole sign-off,GDS,1.222,1.580,44.217,1.222,0.000,0.094,2,0,401340,eco_scene_cut_irq.rst
release13_clean_top,dre_top,ee29590,clean make signoff of release 1.3: top whole sign-off and own checks,GDS,0.387,1.201,1.496,0.387,0.000,0.122,0,0,292645,eco_scene_cut_irq.rst
release14_stripe,dre_stripe,5b74f07,release 1.4 partition (laid out inside release 1.2's abstract): whole sign-off with --record (OPEN: mutants pending),GDS,1.163,0.576,44.158,1.163,0.000,0.091,26,0,407806,power_1.4.rst
release14_top,dre_top,93e4973,release 1.4 block (release 1.3's top over the new partition): whole sign-off with --record (OPEN: frozen and its goals tool rows),GDS,0.016,0.279,1.078,0.016,0.000,0.110,0,0,292645,power_1.4.rst
release14_release_stripe,dre_stripe,5b74f07,release 1.4 partition: signoff --release (FAIL: mutants 25 of 30),GDS,1.163,0.576,44.158,1.163,0.000,0.091,26,0,407806,power_1.4.rst
release14_release_top,dre_top,d377a23,release 1.4 block: signoff --release (FAIL: frozen refuses its start and its five goals are unmeasured; levels since the partition is OPEN),GDS,0.016,0.279,1.078,0.016,0.000,0.110,0,0,292645,power_1.4.rst
release14_clean,both,7970938,clean make signoff of release 1.4 (partition and block OPEN as recorded; own checks PASS; releases 1.0 to 1.3 equal to their tables),GDS,0.016,0.279,1.078,0.016,0.000,0.091,0,0,not run,power_1.4.rst
release14_final_stripe,dre_stripe,293bba9,release 1.4 partition on the final sources: whole sign-off with --record (OPEN: mutants pending),GDS,1.163,0.576,44.158,1.163,0.000,0.091,26,0,407806,power_1.4.rst
release14_final_top,dre_top,293bba9,release 1.4 block on the final sources without a frozen table: whole sign-off with --record (OPEN: levels since the partition is OPEN),GDS,0.016,0.279,1.078,0.016,0.000,0.110,0,0,292645,power_1.4.rst
release14_final_release_stripe,dre_stripe,293bba9,release 1.4 partition on the final sources: signoff --release (FAIL: mutants 25 of 30),GDS,1.163,0.576,44.158,1.163,0.000,0.091,26,0,407806,power_1.4.rst
release14_final_release_top,dre_top,293bba9,release 1.4 block on the final sources: signoff --release (FAIL: levels alone; 31 passed),GDS,0.016,0.279,1.078,0.016,0.000,0.110,0,0,292645,power_1.4.rst
release14_clean_final,both,0495c26,clean make signoff of release 1.4 on the final sources (partition OPEN on mutants and block OPEN on levels as recorded; own checks PASS; releases 1.0 to 1.3 equal to their tables; 3298 s),GDS,0.016,0.279,1.078,0.016,0.000,0.091,0,0,not run,power_1.4.rst
release15_timing_stripe,dre_stripe,47d71c2,release 1.2's routed partition at 6.734 ns before any change: sign-off's timing group alone (PASS),GDS,0.951,1.580,44.217,0.951,0.000,0.094,not run,not run,401340,release_1.5.rst
release15_timing_top,dre_top,47d71c2,release 1.3's routed top at 6.734 ns before any change: sign-off's timing group alone (PASS),GDS,0.116,1.201,1.496,0.116,0.000,0.122,not run,not run,292645,release_1.5.rst
release15_record_stripe,dre_stripe,47d71c2,release 1.5 partition (release 1.2's layout at 6.734 ns): whole sign-off with --record (PASS; mutants 26 of 30),GDS,0.951,1.580,44.217,0.951,0.000,0.094,not run,0,401340,release_1.5.rst
release15_record_top,dre_top,01ca3be,release 1.5 block (release 1.3's layout at 6.734 ns): whole sign-off with --record (PASS; 31 passed),GDS,0.116,1.201,1.496,0.116,0.000,0.122,not run,0,292645,release_1.5.rst
release15_release_stripe,dre_stripe,e7b362a,release 1.5 partition: signoff --release (PASS; 31 passed),GDS,0.951,1.580,44.217,0.951,0.000,0.094,not run,0,401340,release_1.5.rst
release15_release_top,dre_top,e7b362a,release 1.5 block: signoff --release (PASS; 32 passed with the release hashes),GDS,0.116,1.201,1.496,0.116,0.000,0.122,not run,0,292645,release_1.5.rst
release16_stripe_free,dre_stripe,0c2e2bc,release 1.6 partition first layout (free placement): sign-off slack and electrical groups,GDS,0.860,1.251,44.126,0.860,0.000,0.103,not recorded,not run,not recorded,release_1.6.rst
release16_top_free,dre_top,0c2e2bc,release 1.6 top on the first partition: sign-off slack and electrical groups,GDS,0.323,1.674,1.720,0.323,0.000,0.117,not recorded,not run,not recorded,release_1.6.rst
release16_stripe,dre_stripe,68d3bb8,release 1.6 partition (seeded placement): whole sign-off with --record (PASS; 30 passed),GDS,0.751,1.422,44.017,0.751,0.000,0.097,3,0,398836,release_1.6.rst
release16_top,dre_top,68d3bb8,release 1.6 top: whole sign-off with --record (PASS; 31 passed),GDS,0.364,1.069,1.069,0.364,0.000,0.119,14,0,295214,release_1.6.rst
release16_flat,both,68d3bb8,flat timing of release 1.6 (make r16-flat-timing),GDS,0.386,1.178,1.178,0.386,0.000,0.108,not run,0,not run,release_1.6.rst
