run,level,stage reached,WNS (ns),TNS (ns),hold WNS (ns),overflow,DRC count,area (um2)
001,tile,synthesis (estimate),0.06,n/a,n/a,n/a,n/a,188245
002,tile,global placement and scan stitch,0.21,0.00,-0.76,n/a,n/a,240863
003,tile,sign-off (routed GDS),-1.13,-460.7,0.03,0,0,303867
004,tile,sign-off (routed GDS),0.032,0.000,0.048,0,0,303736
005,top,sign-off (routed GDS),0.251,0.000,0.059,0,0,894376
006,top,sign-off (routed GDS),0.251,0.000,0.059,0,0,894376
