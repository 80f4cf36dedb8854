run,level,stage reached,WNS (ns),TNS (ns),hold WNS (ns),overflow,DRC count,area (um2)
001,tile,synthesis (estimate),0.06,n/a,n/a,n/a,n/a,188245
002,tile,global placement and scan stitch (8 lanes),0.21,0.00,-0.76,n/a,n/a,240863
002,tile,global placement and scan stitch (10 lanes),0.139,0.000,-0.759,n/a,n/a,n/a
003,tile,sign-off (routed GDS),-1.13,-460.7,0.03,0,0,303867
004,tile,sign-off (routed GDS),0.032,0.000,0.048,0,0,303736
005,top,global placement,-0.800,-0.950,-0.589,541,n/a,n/a
005,top,sign-off (routed GDS),0.251,0.000,0.059,0,0,894376
006,tile,sign-off on the frozen RTL,0.032,0.000,0.048,0,0,303736
006,top,sign-off on the frozen RTL,0.251,0.000,0.059,0,0,894376
