level,run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit,record
swc_slice,synth-1,synthesis,-0.362,-0.362,,,,553204,bedad50,first_synthesis.rst
swc_top,synth-1,synthesis,0.309,0.000,,,,299816,bedad50,first_synthesis.rst
swc_slice,place-1,3_place,-0.947,,,,,,a485ed6,first_placement.rst
swc_slice,place-2,3_place,0.259,0.000,-0.448,,,610477,3358dfb,first_placement.rst
swc_top,place-1,3_place,-1.140,-31.394,,,,,a485ed6,first_placement.rst
swc_top,place-2,3_place,1.346,0.000,-0.249,,,4981550,3358dfb,first_placement.rst
swc_slice,route-1,4_cts,-0.575,,0.100,,,,,slice_route.rst
swc_slice,route-2,5_1_grt,0.040,0.000,0.101,193,,622478,,slice_route.rst
swc_slice,route-16,5_1_grt,0.391,0.000,0.101,0,0,615469,,slice_route.rst
swc_slice,signoff-1,6_final,-0.412,-6.680,0.036,0,0,620696,,slice_signoff.rst
swc_slice,signoff-2,6_final,0.286,0.000,0.027,0,0,615055,,slice_signoff.rst
swc_slice,signoff-3,6_final,0.345,0.000,0.026,0,0,615474,,slice_signoff.rst
swc_slice,signoff-4,6_final,0.324,0.000,0.023,0,0,615422,,slice_signoff.rst
swc_top,route-1,5_route,,,,11,0,5001119,195cb74,top_route.rst
swc_top,route-2,5_1_grt,1.603,0.000,0.104,44,0,4999460,bb4461c,top_route.rst
swc_top,route-3,5_1_grt,,,,1,,,bb4461c,top_route.rst
swc_top,route-4,6_final,1.119,0.000,0.082,0,0,4981280,bb4461c,top_route.rst
swc_top,signoff-1,6_final,-17.029,-17.029,0.073,0,0,4981280,bb4461c,top_route.rst
swc_top,route-6,6_final,0.763,0.000,0.079,0,0,4977070,bb4461c,top_route.rst
swc_top,signoff-2,6_final,-16.865,-16.865,0.064,0,0,4977070,bb4461c,top_route.rst
swc_top,route-8,6_final,0.953,0.000,0.107,0,0,4989950,bb4461c,top_route.rst
swc_top,signoff-4,6_final,-17.148,-17.148,0.115,0,0,4989950,bb4461c,top_route.rst
swc_slice,signoff-full-1,6_final,0.209,0.000,0.036,0,0,1231100,0c249bf,slice_signoff_full.rst
swc_top,signoff-full-1,6_final,0.512,0.000,0.053,0,0,8326200,c965b70,top_signoff_full.rst
swc_top,route-9,6_final,0.460,0.000,0.070,0,0,,27a5ee0,top_drc.rst
swc_top,drc-1,6_final,,,,0,16384,,68e32ca,top_drc.rst
swc_top,route-10,6_final,0.620,0.000,0.100,0,0,,68e32ca,top_drc.rst
swc_top,signoff-only-1,6_final,0.715,0.000,0.096,0,,8326200,68e32ca,top_drc.rst
swc_top,mutants-1,bench,,,,,,,0c87bbb,mutants.rst
swc_slice,mutants-1,bench,,,,,,,1364fb3,mutants.rst
swc_slice,signoff-full-2,6_final,0.209,0.000,0.036,0,0,1231100,61dbcd0,clean_signoff.rst
swc_top,signoff-full-2,6_final,0.715,0.000,0.096,0,0,8326200,61dbcd0,clean_signoff.rst
swc_slice,signoff-full-3,6_final,0.209,0.000,0.036,0,0,1231100,cf0ec06,signoff_3.rst
swc_top,signoff-full-3,6_final,0.715,0.000,0.096,0,0,8326200,cf0ec06,signoff_3.rst
swc_slice,signoff-slice-4,6_final,0.209,0.000,0.036,0,0,1231100,e70bd36,signoff_3.rst
swc_top,signoff-top-4,6_final,0.715,0.000,0.096,0,0,8326200,e70bd36,signoff_3.rst
swc_slice,signoff-full-4,6_final,0.209,0.000,0.036,0,0,1231100,8eff78a,release_1_0.rst
swc_top,signoff-full-4,6_final,0.715,0.000,0.096,0,0,8326200,8eff78a,release_1_0.rst
swc_slice,release-1,6_final,0.209,0.000,0.036,0,0,1231100,8eff78a,release_1_0.rst
swc_top,release-1,6_final,0.715,0.000,0.096,0,0,8326200,8eff78a,release_1_0.rst
swc_slice,signoff-full-5,6_final,0.209,0.000,0.036,0,0,1231100,887073a,release_1_0.rst
swc_top,signoff-full-5,6_final,0.715,0.000,0.096,0,0,8326200,887073a,release_1_0.rst
swc_top_eco1,eco-round-1,eco_repair,-1.777,,,,,,7bbc42f,eco1_round.rst
swc_top_eco1,eco-round-2,6_final,0.715,0.000,0.115,,0,8326200,7bbc42f,eco1_round.rst
swc_top_eco1,eco-round-3,6_final,0.715,0.000,0.115,,0,8326200,fd37213,eco1_round.rst
swc_slice,signoff-full-6,6_final,0.209,0.000,0.036,0,0,1231100,30170b2,release_1_1.rst
swc_top,signoff-full-6,6_final,0.715,0.000,0.096,0,0,8326200,30170b2,release_1_1.rst
swc_top_eco1,signoff-full-6,6_final,0.715,0.000,0.115,0,0,8326200,30170b2,release_1_1.rst
swc_top_eco1,release-2,6_final,0.715,0.000,0.115,0,0,8326200,30170b2,release_1_1.rst
swc_slice,signoff-base-12,6_final,0.209,0.000,0.036,0,0,1231100,36632bf,release_1_2.rst
swc_top,signoff-base-12,6_final,0.299,0.000,0.099,0,0,8326200,36632bf,release_1_2.rst
swc_slice,power-probe-1,6_final,,,,,,,e4e94b8,release_1_2.rst
swc_slice,power-probe-2,6_final,,,,,,,8903e92,release_1_2.rst
swc_slice,power-probe-3,6_final,0.236,,0.033,,,,95e4ff6,release_1_2.rst
swc_slice,power-probe-5,6_final,0.236,,0.033,,,,b009808,release_1_2.rst
swc_top,join-trial,global_route,,,,,,,,release_1_2.rst
swc_slice,signoff-full-7,6_final,0.272,0.000,0.046,0,0,1231100,df70c20,release_1_2.rst
swc_top,signoff-full-7,6_final,1.019,0.000,0.027,0,0,8326200,df70c20,release_1_2.rst
swc_slice,mutants-s2-slice-12,bench,,,,,,,5e379c8,mutants.rst
swc_top,mutants-s2-top-12,bench,,,,,,,5e379c8,mutants.rst
swc_slice,signoff-full-8,6_final,0.272,0.000,0.046,0,0,1231100,5e379c8,release_1_2.rst
swc_top,signoff-full-8,6_final,1.019,0.000,0.027,0,0,8326200,5e379c8,release_1_2.rst
swc_slice,baseline-2,6_final,0.209,0.000,0.036,,,1231100,36632bf,release_1_2.rst
swc_top,baseline-2,6_final,0.299,0.000,0.099,,,8326200,36632bf,release_1_2.rst
swc_slice,signoff-full-9,6_final,0.272,0.000,0.046,0,0,1231100,a49717b,release_1_2.rst
swc_top,signoff-full-9,6_final,1.019,0.000,0.027,0,0,8326200,a49717b,release_1_2.rst
swc_slice,release-3,6_final,0.272,0.000,0.046,0,0,1231100,5e379c8,release_1_2.rst
swc_top,release-3,6_final,1.019,0.000,0.027,0,0,8326200,5e379c8,release_1_2.rst
swc_slice,release-4,6_final,0.272,0.000,0.046,0,0,1231100,a49717b,release_1_2.rst
swc_top,release-4,6_final,1.019,0.000,0.027,0,0,8326200,a49717b,release_1_2.rst
swc_top,top-trial-1,6_final,0.399,0.000,0.040,0,,,1416346,release_1_3.rst
swc_top,top-trial-2,6_final,,,,0,,,,release_1_3.rst
swc_top,top-trial-3,6_final,,,,0,,,1b9b381,release_1_3.rst
swc_top,top-trial-4,6_final,,,,0,,,4b70a10,release_1_3.rst
swc_slice,top-trial-5,6_final,0.147,0.000,0.018,0,,,,release_1_3.rst
swc_top,top-trial-5,6_final,0.394,0.000,0.033,0,,,,release_1_3.rst
swc_slice,top-trial-6,6_final,0.385,0.000,0.047,0,,,e221920,release_1_3.rst
swc_top,top-trial-6,6_final,0.180,0.000,0.026,0,,,e221920,release_1_3.rst
swc_top,top-trial-7,6_final,0.260,0.000,0.036,0,,,646e3c6,release_1_3.rst
swc_slice,signoff-full-10,6_final,0.385,0.000,0.047,0,0,1231100,9b4abee,release_1_3.rst
swc_top,record-top-13,6_final,0.260,0.000,0.036,0,,8326200,9b4abee,release_1_3.rst
swc_slice,rebuild-1.2-a,6_final,0.272,0.000,0.046,0,0,1231100,5e379c8,release_1_3.rst
swc_slice,rebuild-1.2,6_final,0.272,0.000,0.046,0,0,1231100,5e379c8,release_1_3.rst
swc_top,rebuild-1.2,6_final,1.019,0.000,0.027,0,0,8326200,5e379c8,release_1_3.rst
swc_top,signoff-full-10,6_final,0.260,0.000,0.036,0,,8326200,9b4abee,release_1_3.rst
swc_top,drc-fill8,6_final,,,,,0,8326200,f59d0e6,release_1_3.rst
swc_slice,signoff-full-11,6_final,0.385,0.000,0.047,0,0,1231100,f9a7ab9,release_1_3.rst
swc_top,signoff-full-11,6_final,0.260,0.000,0.036,0,0,8326200,f9a7ab9,release_1_3.rst
swc_slice,signoff-full-12,6_final,0.385,0.000,0.047,0,0,1231100,f202467,release_1_3.rst
swc_top,signoff-full-12,6_final,0.260,0.000,0.036,0,0,8326200,f202467,release_1_3.rst
swc_slice,rebuild-1.3,6_final,0.385,0.000,0.047,0,0,1231100,f202467,release_1_3.rst
swc_top,rebuild-1.3,6_final,0.260,0.000,0.036,0,0,8326200,f202467,release_1_3.rst
swc_top,top-trial-8,5_1_grt,0.34,,,1,,,b54bb44,release_1_4.rst
swc_top,rebuild-1.3-top,6_final,,,,0,0,,f202467,release_1_4.rst
swc_top,top-trial-9,6_final,0.86,,,0,0,,451bfab,release_1_4.rst
swc_top,top-trial-10,6_final,,,,0,0,,451bfab,release_1_4.rst
swc_top,top-trial-11,6_final,,,,0,0,,451bfab,release_1_4.rst
swc_top,top-trial-12,6_final,0.427,0.000,0.006,0,0,,3a27cb8,release_1_4.rst
swc_top,top-trial-13,6_final,0.427,0.000,0.002,0,0,,e8d36dd,release_1_4.rst
swc_slice,signoff-full-13,6_final,0.385,0.000,0.047,0,0,1231100,9ca6b97,release_1_4.rst
swc_top,signoff-full-13,6_final,-0.358,-0.459,0.001,0,0,8326200,9ca6b97,release_1_4.rst
swc_top,top-trial-14,6_final,-0.363,,0.001,0,0,,9ca6b97,release_1_4.rst
swc_top,top-trial-16,6_final,0.322,0.000,0.002,0,0,,9ca6b97,release_1_4.rst
swc_top,top-trial-18,6_final,0.322,0.000,0.001,0,0,,1ddbfd1,release_1_4.rst
swc_top,skew-trial-c,6_final,0.322,0.000,0.011,0,0,,1ddbfd1,release_1_4.rst
swc_top,top-trial-19,6_final,0.333,0.000,0.014,0,0,,1ddbfd1,release_1_4.rst
swc_top,top-trial-23,6_final,0.333,0.000,0.014,0,0,,51d6aad,release_1_4.rst
swc_top,top-trial-25,6_final,0.332,0.000,0.015,0,0,,0332197,release_1_4.rst
swc_slice,signoff-full-15,6_final,0.385,0.000,0.047,0,0,1231100,0332197,release_1_4.rst
swc_top,signoff-full-15,6_final,0.332,0.000,0.015,0,0,8326200,0332197,release_1_4.rst
