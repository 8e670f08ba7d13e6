run,revision,commit,stage,wns_ns,tns_ns,hold_ns,placement_overflow,route_overflow_edges,drc,instance_area_um2
2026-12-20-first-placement,base,a867036,place,0.638,0.000,-0.068,0.0995,not routed,not routed,1510727
2026-12-20-placement-zones-32,base,21f3e82,place,0.572,0.000,-0.490,0.0998,not routed,not routed,1443803
2026-12-20-clock-trees,base,66326f1,cts,0.612,0.000,0.100,0.0998,not routed,not routed,1463716
2026-12-20-first-route,base,b45c1ec,route,0.454,0.000,0.118,not recorded,0,0 router markers,1476515
2026-12-20-signoff,base,9956b7e,sign-off,0.323,0.000,0.071,not recorded,25,0 drc markers,1477562
2026-12-20-final-first-route,final,7a78801,final,0.373,0.000,0.109,not recorded,20,0 router markers,1514409
2026-12-20-signoff-final,final,48f8454,sign-off,0.441,0.000,0.097,not recorded,20,0 drc markers,1514409
2026-12-20-release,base,48f8454,sign-off,0.323,0.000,0.071,not recorded,25,0 drc markers,1477562
2026-12-21-eco1,base-eco1,4a7c8a9,sign-off,0.322,0.000,0.063,not run,not run,0 drc markers,1477694
2026-12-21-eco1,final-eco1,3382a7f,sign-off,0.441,0.000,0.097,not run,not run,0 drc markers,1514552
2026-12-21-release-1.1,base-eco1,3382a7f,sign-off,0.322,0.000,0.063,not run,not run,0 drc markers,1477694
2026-12-21-release-1.1,final-eco1,3382a7f,sign-off,0.441,0.000,0.097,not run,not run,0 drc markers,1514552
2026-12-21-release-1.1,base,3382a7f,sign-off,0.323,0.000,0.071,not recorded,25,0 drc markers,1477562
2026-12-21-release-1.1,final,3382a7f,sign-off,0.441,0.000,0.097,not recorded,20,0 drc markers,1514409
2026-12-21-grade-first-layout,164-base,719467c,final,-0.081,-0.161,0.109,0.0987,not recorded,0 router markers,1483560
2026-12-21-grade-first-layout,164-final,719467c,final,-0.183,-0.183,0.128,0.0991,not recorded,0 router markers,1511241
2026-12-21-grade-first-layout,164-base,7eaf337,final,0.188,0.000,0.109,0.0987,not recorded,0 router markers,1483379
2026-12-21-grade-first-layout,164-final,7eaf337,final,0.110,0.000,0.126,0.0991,not recorded,0 router markers,1512681
2026-12-21-grade-layout,164-base,7f42c07,final,-0.491,-12.376,0.106,0.0991,not recorded,0 router markers,1498573
2026-12-21-grade-layout,164-final,7f42c07,final,0.121,0.000,0.122,0.0994,not recorded,0 router markers,1533779
2026-12-21-grade-layout,164-base,d96ff2e,final,0.110,0.000,0.109,0.0991,not recorded,0 router markers,1501247
2026-12-21-grade-layout,164-final,d96ff2e,final,0.212,0.000,0.126,0.0994,not recorded,0 router markers,1532917
2026-12-21-grade-signoff,164-base,56fa45f,sign-off,0.104,0.000,0.045,not recorded,not recorded,0 drc markers,1501247
2026-12-21-grade-signoff,164-final,0e8d38a,sign-off,0.205,0.000,0.044,not recorded,not recorded,0 drc markers,1532917
2026-12-21-release-2.0,base-eco1,2546c45,sign-off,0.322,0.000,0.063,not run,not run,0 drc markers,1477694
2026-12-21-release-2.0,final-eco1,2546c45,sign-off,0.441,0.000,0.097,not run,not run,0 drc markers,1514552
2026-12-21-release-2.0,base,2546c45,sign-off,0.323,0.000,0.071,not recorded,25,0 drc markers,1477562
2026-12-21-release-2.0,final,2546c45,sign-off,0.441,0.000,0.097,not recorded,20,0 drc markers,1514409
2026-12-21-release-2.0,164-base,2546c45,sign-off,0.104,0.000,0.045,not recorded,not recorded,0 drc markers,1501247
2026-12-21-release-2.0,164-final,2546c45,sign-off,0.205,0.000,0.044,not recorded,not recorded,0 drc markers,1532917
2026-12-21-spares,164-base,421ec8f,sign-off,0.396,0.000,0.043,not recorded,not recorded,0 drc markers,927663
2026-12-21-spares,164-final,421ec8f,sign-off,0.078,0.000,0.060,not recorded,not recorded,0 drc markers,961550
2026-12-21-eco2,164-base-eco2,421ec8f,sign-off,0.396,0.000,0.044,not recorded,not recorded,0 drc markers,927663
2026-12-21-release-2.1,164-base,4efe975,sign-off,0.396,0.000,0.043,not recorded,not recorded,0 drc markers,927663
2026-12-21-release-2.1,164-final,4efe975,sign-off,0.078,0.000,0.060,not recorded,not recorded,0 drc markers,961550
2026-12-21-release-2.1,164-base-eco2,4efe975,sign-off,0.396,0.000,0.044,not recorded,not recorded,0 drc markers,927663
2026-12-21-release-2.1,164-final-eco2,4efe975,sign-off,0.078,0.000,0.060,not recorded,not recorded,0 drc markers,961550
2026-12-21-eco2-reference,164-base-eco2,f70d656,sign-off,0.396,0.000,0.044,not recorded,not recorded,0 drc markers,927663
2026-12-21-eco2-reference,164-final-eco2,f70d656,sign-off,0.078,0.000,0.060,not recorded,not recorded,0 drc markers,961550
2026-12-21-release-2.2,base,0025d1a,sign-off,0.323,0.000,0.071,not recorded,not recorded,0 drc markers,883700
2026-12-21-release-2.2,final,0025d1a,sign-off,0.441,0.000,0.097,not recorded,not recorded,0 drc markers,920547
2026-12-21-release-2.2,base-eco1,0025d1a,sign-off,0.322,0.000,0.063,not recorded,not recorded,0 drc markers,883832
2026-12-21-release-2.2,final-eco1,0025d1a,sign-off,0.441,0.000,0.097,not recorded,not recorded,0 drc markers,920690
2026-12-21-release-2.2,164-base,0025d1a,sign-off,0.396,0.000,0.043,not recorded,not recorded,0 drc markers,927663
2026-12-21-release-2.2,164-final,0025d1a,sign-off,0.078,0.000,0.060,not recorded,not recorded,0 drc markers,961550
2026-12-21-release-2.2,164-base-eco2,0025d1a,sign-off,0.396,0.000,0.044,not recorded,not recorded,0 drc markers,927663
2026-12-21-release-2.2,164-final-eco2,0025d1a,sign-off,0.078,0.000,0.060,not recorded,not recorded,0 drc markers,961550
2026-12-21-release-2.2,164-base-eco2,5ba555b,sign-off,0.396,0.000,0.044,not recorded,not recorded,0 drc markers,927663
2026-12-21-release-2.2,164-final-eco2,5ba555b,sign-off,0.078,0.000,0.060,not recorded,not recorded,0 drc markers,961550
2026-12-22-release-2.3,base,0b4cbf6,sign-off,0.323,0.000,0.071,not recorded,not recorded,0 drc markers,883700
2026-12-22-release-2.3,final,0b4cbf6,sign-off,0.441,0.000,0.097,not recorded,not recorded,0 drc markers,920547
2026-12-22-release-2.3,base-eco1,0b4cbf6,sign-off,0.322,0.000,0.063,not recorded,not recorded,0 drc markers,883832
2026-12-22-release-2.3,final-eco1,0b4cbf6,sign-off,0.441,0.000,0.097,not recorded,not recorded,0 drc markers,920690
2026-12-22-release-2.3,164-base,0b4cbf6,sign-off,0.396,0.000,0.043,not recorded,not recorded,0 drc markers,927663
2026-12-22-release-2.3,164-final,0b4cbf6,sign-off,0.078,0.000,0.060,not recorded,not recorded,0 drc markers,961550
2026-12-22-release-2.3,164-base-eco2,0b4cbf6,sign-off,0.396,0.000,0.044,not recorded,not recorded,0 drc markers,927663
2026-12-22-release-2.3,164-final-eco2,0b4cbf6,sign-off,0.078,0.000,0.060,not recorded,not recorded,0 drc markers,961550
2026-12-23-release-3.1,base,54d644a,sign-off,0.674,0.000,0.070,not recorded,not recorded,0 drc markers,889450
2026-12-23-release-3.1,final,54d644a,sign-off,0.591,0.000,0.013,not recorded,not recorded,0 drc markers,919699
2026-12-23-release-3.1,base-eco1,54d644a,sign-off,0.563,0.000,0.070,not recorded,not recorded,0 drc markers,889589
2026-12-23-release-3.1,final-eco1,54d644a,sign-off,0.522,0.000,0.013,not recorded,not recorded,0 drc markers,919835
2026-12-23-release-3.1,164-base,54d644a,sign-off,0.257,0.000,0.081,not recorded,not recorded,0 drc markers,922011
2026-12-23-release-3.1,164-final,54d644a,sign-off,0.082,0.000,0.034,not recorded,not recorded,0 drc markers,962321
2026-12-23-release-3.1,164-base-eco2,54d644a,sign-off,0.257,0.000,0.081,not recorded,not recorded,0 drc markers,922011
2026-12-23-release-3.1,164-final-eco2,54d644a,sign-off,0.082,0.000,0.034,not recorded,not recorded,0 drc markers,962321
2026-12-23-release-3.1,lp-base,54d644a,sign-off,0.341,0.000,0.064,not recorded,not recorded,0 drc markers,900646
2026-12-23-release-3.1,lp-final,54d644a,sign-off,0.035,0.000,0.067,not recorded,not recorded,0 drc markers,930589
2026-12-23-release-3.1,lp-base,892010a,sign-off,0.353,0.000,0.108,not recorded,not recorded,0 drc markers,901125
2026-12-23-release-3.1,lp-final,892010a,sign-off,0.362,0.000,0.034,not recorded,not recorded,0 drc markers,930089
2026-12-23-release-3.1,base,892010a,sign-off,0.674,0.000,0.070,not recorded,not recorded,0 drc markers,889450
2026-12-23-release-3.1,final,892010a,sign-off,0.591,0.000,0.013,not recorded,not recorded,0 drc markers,919699
2026-12-23-release-3.1,base-eco1,892010a,sign-off,0.563,0.000,0.070,not recorded,not recorded,0 drc markers,889589
2026-12-23-release-3.1,final-eco1,892010a,sign-off,0.522,0.000,0.013,not recorded,not recorded,0 drc markers,919835
2026-12-23-release-3.1,164-base,892010a,sign-off,0.257,0.000,0.081,not recorded,not recorded,0 drc markers,922011
2026-12-23-release-3.1,164-final,892010a,sign-off,0.082,0.000,0.034,not recorded,not recorded,0 drc markers,962321
2026-12-23-release-3.1,164-base-eco2,892010a,sign-off,0.257,0.000,0.081,not recorded,not recorded,0 drc markers,922011
2026-12-23-release-3.1,164-final-eco2,892010a,sign-off,0.082,0.000,0.034,not recorded,not recorded,0 drc markers,962321
