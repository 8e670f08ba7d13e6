run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
2026-12-20-first-placement,a867036,place,0.638,0.000,-0.068,0.0995,not routed,1510727
2026-12-20-placement-zones-32,21f3e82,place,0.572,0.000,-0.490,0.0998,not routed,1443803
2026-12-20-clock-trees,66326f1,cts,0.612,0.000,0.100,0.0998,not routed,1463716
2026-12-20-first-route,b45c1ec,route,0.454,0.000,0.118,0,0 router markers,1476515
2026-12-20-signoff,9956b7e,final,0.323,0.000,0.071,0,0 drc markers,2320296
