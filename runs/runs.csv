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
007,top,global route (narrow spine; trial 3),-1.343,-13.358,0.039,0,n/a,n/a
007,top,global route (narrow spine with the scan_en tree; trial 4),-0.301,-0.783,0.072,858,n/a,n/a
007,top,global route (wide spine; trial 3),-5.505,-84.099,0.022,92,n/a,n/a
007,top,global route (wide spine; trial 10),0.186,0.000,0.083,3,n/a,n/a
008,tile,sign-off (scan_en tree and port diodes),0.079,0.000,0.030,0,0,307655
008,top,global route (final L),0.244,0.000,0.059,1,n/a,n/a
008,top,sign-off on the L,0.220,0.000,0.085,0,0,892607
009,tile,release 1.0 (clean clone; --release),0.079,0.000,0.030,0,0,307655
009,top,release 1.0 (clean clone; --release),0.220,0.000,0.085,0,0,892607
010,top,ECO 1 on the routed top (release 1.1 layout),0.223,0.000,0.085,0,0,894907
011,top,release 1.1 (clean clone; ECO --release),0.223,0.000,0.085,0,0,894907
012,top,power of release 1.1 by group and unit (no layout run),n/a,n/a,n/a,n/a,n/a,894907
013,top,release 1.2 RTL: synthesis and goals (no layout run),n/a,n/a,n/a,n/a,n/a,627283
014,top,release 1.2 laid out again from the revised RTL (whole sign-off PASS),0.239,0.000,0.018,0,12,865128
015,both,release 1.2 (clean clone of 65919b3; --release at both),0.239,0.000,0.018,0,12,865128
016,both,release 1.3 goals (no layout run),n/a,n/a,n/a,n/a,n/a,n/a
017,tile,release 1.3 tile with 24 spare clusters and fill (sign-off OPEN: area goal),0.096,0.000,0.046,0,0,319171
017,top,release 1.3 top with 85 spare clusters and fill (slack check after the scan-port repair),0.380,0.000,0.103,5,12,888290
018,top,trial of a metal-only change on the spares (frozen routing antenna lvs pass),n/a,n/a,n/a,n/a,12,888290
019,both,release 1.3 (clean clone of d7e9f02; OPEN at both: tile area goal and the density windows over the notch),0.380,0.000,0.103,5,12,888290
020,tile,release 1.3 tile by group before release 1.4 (no layout run),n/a,n/a,n/a,n/a,n/a,319171
021,both,release 1.4 goals and chain input window (no layout run),n/a,n/a,n/a,n/a,n/a,n/a
022,tile,release 1.4 tile on the -0.40 ns chain window (SIGNOFF PASS; --release),0.250,0.000,0.036,0,0,294648
022,top,release 1.4 top on the new tile views (OPEN: density windows over the notch only),0.327,0.000,0.090,2,12,888172
023,both,release 1.4 (clean clone of a3ad750; tile PASS and --release; top OPEN: density windows over the notch),0.327,0.000,0.090,2,12,888172
024,top,release 1.5 pre-edit record on release 1.4's routed top (no layout run),n/a,n/a,n/a,n/a,n/a,n/a
025,top,release 1.5 ECO on release 1.4's routed top (OPEN: density windows over the notch only; frozen 0 cells changed and 29 nets rerouted),0.327,0.000,0.090,n/a,12,888172
026,both,release 1.5 (clean clone of dd42eee; tile PASS and --release; both tops OPEN: density windows over the notch),0.327,0.000,0.090,n/a,12,888172
027,top,release 1.6 merge of the flag into the RTL (RTL checks and CI only; no layout run),n/a,n/a,n/a,n/a,n/a,n/a
028,tile,release 1.6 breakdown on release 1.4's tile (no layout run; 310 forward branches predicted from -0.025 to +0.112 ns hold),n/a,n/a,n/a,n/a,n/a,n/a
029,both,spare pin access on release 1.4 (42 tile and 94 top pins without access) and a route trial from its global routes with pin keep-outs (none without access; no sign-off run),n/a,n/a,n/a,n/a,12,n/a
030,top,global route of release 1.4's netlist and tile views with the channel repeaters moved (no edge in the bank pin channels),0.138,0.000,0.082,2,n/a,n/a
030,top,global route of the first release 1.6 top with the channel repeaters moved,-0.554,-0.554,0.090,1,n/a,n/a
031,tile,proof of release 1.6's tile against release 1.4 (RTL and netlist proofs only; no layout run),n/a,n/a,n/a,n/a,n/a,n/a
032,tile,release 1.6 tile with the forward buffer gated and the outline derived again (SIGNOFF PASS),0.192,0.000,0.074,0,0,289246
032,top,release 1.6 top inside the frozen outline on the new tile views (OPEN: density windows over the notch and the cell area goal by 199 um2),0.332,0.000,0.088,1,12,890899
033,both,release 1.6 (clean clone of eb5201b; tile PASS and --release; top OPEN: density windows over the notch and the cell area goal),0.332,0.000,0.088,1,12,890899
034,tile,breakdown of the forward data branches' hold on release 1.6's routed tile (no layout),n/a,n/a,0.075,n/a,n/a,289246
035,top,global route of release 1.6's layout with the fresh route kept to the tracks (no edge over; none in 8 other layouts either),-2.317,-24.860,0.075,0,n/a,889243
035,top,release 1.6's layout through the final stage with the change (flow's own timing; sign-off not run),0.421,0.000,0.111,0,12,891224
036,tile,release 1.7 tile with the early bound per corner and power recovery at global route (SIGNOFF PASS),0.251,0.000,0.069,0,0,286487
036,top,release 1.7 top on the new tile views with the fresh route on the tracks and the spare escape stage (OPEN: density windows over the notch),0.312,0.000,0.094,0,12,878667
037,both,release 1.7 (clean clone of d0bcc42; tile PASS and --release; top OPEN on the density windows over the notch alone; make handoff written),0.312,0.000,0.094,0,12,878667
038,tile,release 1.7's routed tile timed at the 150 MHz grade (breakdown; no end short; view minimum_period 6.787 ns),0.075,0.000,0.069,n/a,n/a,286487
038,top,release 1.7's top and flat netlist timed at the 150 MHz grade (breakdown; 146 setup and 16 recovery ends short; TNS with recovery),-0.322,-19.337,0.094,n/a,n/a,878667
039,tile,release 1.7's netlist through the tree stage at 6.666 ns (reference),0.105,0.000,0.061,n/a,n/a,282847
039,top,release 1.7's netlist through the tree stage at 6.666 ns (reference),0.327,0.000,0.100,n/a,n/a,876733
040,tile,release 2.0 tile at 150 MHz with release 1.7's core and the tree margin at 0.20 ns (SIGNOFF PASS in both grades),0.244,0.000,0.051,0,0,287091
040,top,release 2.0 top at 150 MHz (layout I: early SRAM clocks and the tree's slew aim; OPEN on the density windows over the notch in both grades),0.295,0.000,0.100,0,12,886799
041,both,release 2.0 (clean clone of f4f0134; tile PASS and --release in both grades; top OPEN on the density windows over the notch alone in both grades; make handoff written),0.295,0.000,0.100,0,12,886799
042,top,layout A of the mended RTL at 150 MHz (electrical failed on cfg_clk's port fanout; slack and electrical only),0.292,0.000,0.105,0,n/a,n/a
042,top,layout A with the clock port's buffers (slack and electrical only),0.319,0.000,0.106,0,n/a,n/a
042,top,layout B (registers out of the reset domain reset at a clock edge): global route 4 edges over at the west strip,n/a,n/a,n/a,4,n/a,n/a
042,top,layout C (the test bypass off the slave's data inputs; slack and electrical only),0.334,0.000,0.087,0,12,n/a
043,tile,release 2.1 tile (SIGNOFF PASS in both grades),0.223,0.000,0.055,0,0,288263
043,top,release 2.1 top at 150 MHz (layout D; OPEN on the density windows over the notch in both grades),0.295,0.000,0.100,0,12,887653
043,both,release 2.1 (clean clone of 76f9367; tile PASS and --release in both grades; top OPEN on the density windows over the notch alone in both grades; make handoff written),0.295,0.000,0.100,0,12,887653
