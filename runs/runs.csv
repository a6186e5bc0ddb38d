# runs.csv    flow runs of raid_engine, one row a run and stage reached
# commit: the flow commit of the run
run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,logic_cells,cell_area_um2,record
r1,7a83bfd,place (stopped by margin),-2.344,,,,,,,004
r2,c704b6c,place,-0.35,-15.43,-0.19 (ideal clocks),,,42803,569299,005
r2,6963788,cts,-0.269,,+0.07 (fast corner),,,,,006
r2,6963788,global route (stopped: overflow),,,,18089,,,,007
d35,9c2d83a,cts (stopped by margin),-1.435,,,not converged,,,,007
d40r,9c2d83a,cts (stopped by margin),-1.738,,,not converged,,,,007
r50,9c2d83a,cts (stopped by margin),-1.137,,,not converged,,,,007
r2,6963788,global route (adjustments 0.20 0.20 0.10 0.10; stopped in round 11),,,,5041,,,,007
r2,6963788,global route (adjustments 0.10 0.10 0.05 0.05; stopped in round 6),,,,2964,,,,007
r3,cb0f6d3,place,-0.333,,,,,,,008
r3,cb0f6d3,cts,-0.061,,+0.100 (fast corner),,,,,008
r3,cb0f6d3,global route (adjustments 0.20 0.20 0.10 0.10; stopped in iteration 22),,,,about 6800 (report sum),,,,008
v1,cb0f6d3,cts (density 0.50 routability; stopped by margin),-0.527,,,,,,,008
v2,cb0f6d3,place (density 0.42 routability; stopped by margin),-1.066,,,,,,,008
v3,2b815b0,place (density 0.45),-0.456,,,,,,,008
v3,2b815b0,cts,-0.113,,,,,,,008
v3,2b815b0,global route (no repair; stopped by margin),-2.196,,,201,,,,009
v3,this commit,global route (repaired; stopped by margin),-0.519,-6.1,+0.083 (fast corner),201,,,,009
v3,943ab2d,detailed route (6 iterations; antennas not repaired),,,,201,21818,,,010
v3,943ab2d,sign-off (extracted),-1.593,-348.5,met,,21818,,,010
p1,this commit,place (density 0.38; margin measured only),-0.512,,,,,,,011
p2,this commit,place (density 0.40 and padding 1; margin measured only),-0.420,,,,,,,011
p3,this commit,cts (scan order by clock net; c8 tree options),-0.261,,,,,,,011
p4,this commit,cts (p3 with subtree balance and clock slew repair),-0.631,,,,,,,011
p3,1345c76,global route (adjustments 0.20 0.20 0.10 0.10; repaired),-1.374,,,417,,,,012
p7,bc46903,global route (repaired; margin measured only),-1.289,,,330,,,,012
p7,bc46903,detailed route (0 markers at iteration 46; antenna repair then started the route again),,,,,0,,,013
q1,bc46903 and trial,global route before repair (clock gates cloned per 20 registers; cells after the tree),-2.852,,,1306,,49861,,013
q2,bc46903 and trial,global route after setup repair (core_clk trunk to the middle channel),-1.270,,,325,,,,013
p8,acc53f2,detailed route and sign-off (global route of p7; no antenna repair after routing),-0.807,-30.15,met,330,0,,696520,014
p8_eco,f08c940,ECO round with repair (route stuck at 3159 markers; run ended on a script error),,,,,3159,,,014
p8_fix,70daeb9,ECO round without repair and sign-off (nets renamed; fill back),-0.697,-27.37,met,,1690 (deck),,696520,014
r1,f3f1462 (scratch names),global route after repair (ungated registers in regional groups),-0.875,-37.44,,300,,,,014
r2,c1dda4c,global route after repair (register groups and antenna jumpers),-1.200,-80.92,,,,,,014
ms1,6a069ea,place (clean checkout; stopped by the placement margin),-0.557,,,,,,,015
t1,741d4cc and trial,place (head register; placement repair to the margin),-0.204,,,,,,,015
t2,1a25784,place (t1 and waiter sizes in the wait list),0.165,,,,,,,015
t3,b69cd91,place (t2 and splitter step flops),-0.003,,,,,,,015
p9,b69cd91,place (clean checkout; measurement switch),-0.003,,,,,,,015
p9,b69cd91,cts,-0.541,,,,,,,015
p9,b69cd91,global route (stopped in repair at -1.526 ns),,,,422,,,,015
t4,b69cd91 and trial,cts (head data selected by the pop; not kept),-0.928,,,,,,,015
t5,e66252e,place,0.203,,,,,,,015
t5,e66252e,cts,-0.239,,,,,,,015
p10,e66252e,place (clean checkout; measurement switch),0.203,,,,,,,015
p10,e66252e,cts,-0.239,,,,,,,015
p10,e66252e,global route (repaired),-1.990,,,3007,,,,015
t6,e66252e and trial,global route (inputs only moved onto pins; no repair),,,,3952,,,,015
p8_h1,eco.tcl of ef80dde (scratch copy),ECO round with repair (stopped at pass 9),,,,,416,,,015
p8_h2,scratch,ECO round with repair and met1 rule (stalled),,,,2298,80,,,015
p8_h3,0c8276c,ECO round without repair (sign-off of routing DRC antenna and timing),-0.709,,met,,0,,,015
p8_ant2,7c1cab1,ECO round without repair and one antenna round (stopped),,,,,83266,,,015
p8_ant3,1d85773 and trial,ECO antenna round with cells locked (stopped on DPL-0033),,,,,,,,015
p8_ant4,1d85773,ECO antenna round with cells locked (stopped; same markers as p8_ant2),,,,,19173 (30% of pass 0),,,015
p11,7487d52,place (clean clone; measurement switch),-0.049,,,,,45407,,016
p11,7487d52,cts,-0.050,,,,,50797,,016
p11,7487d52,global route (repaired; stopped),-1.033,,0.022,2900,,52591,,016
t7,7d86b18 on p11,global route with diodes (scratch session),,,,,,64314,,016
t7,7d86b18 on p11,detailed route (stopped after pass 0),,,,,146244,,,016
t8a,scratch on p11,global route (clock nets met2 to met4; no repair; stopped at round 27),,,,3459 (round 25),,,,016
t8b,eb4af2f,place,0.201,,,,,45431,,016
t8b,eb4af2f,cts,-0.041,,,,,,,016
t8b,eb4af2f,global route (30 rounds; no repair; scratch session),,,,1864,,,,016
t8c,eb4af2f,global route (15 rounds; no repair; scratch session),,,,1060,,,,016
p12,eb4af2f from t8b,global route (repaired; with diodes),-1.142,,0.086,1207,,63404,,016
p12,eb4af2f from t8b,detailed route (stopped in pass 1),,,,,83472 (pass 0),,,016
t10e,scratch on t8b,global route (adjustments 0.45 0.35 0.2 0.15; stopped at round 10),,,,22957 (round 10),,,,016
p13,1c624ff from t8b,global route (stopped by EST-0104 in the repair after the diodes),,,,1207,,,,016
p13,d095b1c from t8b,global route (repaired after the diodes in a session of its own),-0.285,,0.086,1207,,63850,,016
p14,2345644 and d095b1c,global route (clean clone; measurement switch; stopped in detailed routing),-0.285,,,1207,,,,016
t13,d095b1c and trial,place (scan chains by location alone; not kept),0.101,,,,,,,016
t13,d095b1c and trial,cts,-0.049,,,526 (scratch route),,52633,,016
t13,d095b1c and trial,global route (repair ended at -0.397 ns; hold repair over 1200 iterations),,,,355,,,,016
p13,d095b1c from t8b,detailed route (running at pass 9 when committed),,,,,4351 (pass 8),,,016
p15,c3694e7,place (clean clone; measurement switch),0.201,,,,,,,017
p15,c3694e7,cts,-0.041,,,,,,,017
p15,c3694e7,global route,-0.285,,,1207,,,,017
p15,c3694e7,detailed route (stopped at pass 16),,,,,552 (pass 15),,,017
p16,c3694e7 (global route of p15),detailed route capped at 9 passes and sign-off,-0.354,-2.432,0.048,,4090 (router) 754 (deck),51197,757160,017
p8_r1,c3694e7 (ECO stage on p8),ECO round with repair (clean after 43 passes; stopped in the antenna round),-0.416 (estimate),,,,0,,,017
k17,200a6d1 (branch clock-leaves; trial),cts,0.002,0,,,,,,017
k17,200a6d1 (branch clock-leaves; trial),global route,-0.426,,,950,,,,017
k17r,200a6d1 (global route of k17),detailed route capped at 4 passes and sign-off timing,-0.886,-7.563,-0.022,,17567 (router),,,017
p17,040f733,sign-off (make signoff; detailed route clean after 52 passes),-0.528,-3.456,0.009,884,0,51286,757220,018
p16_eco,6b81dd4 (ECO stage on p16),ECO round on sign-off's parasitics and sign-off,-0.665,-6.730,0.078,,4 (router) 1 (deck),51380,759312,018
p17_eco,42b5a7f (ECO stage on p17),ECO round with clock-leaf split (repair on estimates) and sign-off,-0.566,-9.596,-0.036,,0,51727,763480,018
p16_eco2,42b5a7f (ECO stage on p16_eco),ECO round with clock-leaf split and an antenna round (stopped in the antenna round's route),,,,,2 (router; pass 45 of the antenna round),,,018
p17_eco3,9fe535e (ECO stage on p17),ECO round on sign-off's parasitics with clock-leaf split and port-register step; sign-off,-1.205,-8.656,-0.037,,0,51770,764210,019
p17_eco4,c2f4dc5 (ECO stage on p17; ECO_SETUP_REPAIR=0),ECO round as p17_eco3 without setup repair; sign-off,-1.289,-11.890,-0.045,,0,51761,764060,019
p17_eco5,bfdd545 (ECO stage on p17; ECO_CLOSE_MARGINS=1),ECO round as p17_eco3 with margin rows closed; the adjustment changed no resource and the route repeated p17_eco3's (stopped),,,,,184 (router; pass 11),,,019
p18cap,964f393 (global route of p18),detailed route capped at 9 passes and sign-off timing-side checks,-0.381,-3.985,0.025,,3134 (router),51341,,019
p18,964f393,global route (make signoff); detailed route stopped at 20 markers after pass 46,-0.141,-1.900,,1132,20 (router; pass 46),51341,,019
p18r,964f393 (global route of p18),detailed route of p18's global route again; repeated p18's markers pass for pass (stopped after pass 11),,,,,771 (router; pass 11),,,020
e1,7bb0ef8 with cell padding of one site,global route and repair (4 threads),-0.992,-136.84,,594,,52538,,020
e3,7bb0ef8 with REMOVE_ABC_BUFFERS=1,global route and repair (4 threads),-1.759,-224.36,,756,,51201,,020
e5,7bb0ef8 with padding and REMOVE_ABC_BUFFERS=1,clock tree (stopped at -0.885 ns),-0.885,,,,,,,020
e6,5b18efa (4 threads),global route and repair,-0.012,-0.01,,519,,50663,,020
e7,5b18efa with delay cells barred from setup repair (4 threads),global route and repair,-0.051,-1.17,,529,,50841,,020
p19,5b18efa,routed base; sign-off (variant p19),-0.119,-0.150,0.031,519,0,50663,757802,020
p19_eco,5b18efa (ECO stage on p19),ECO round on sign-off's parasitics with clock-leaf split and port-register step; sign-off,-1.369,-20.47,-1.022,,0,,,020
c1,trial tree scripts before d4ecf90 on p19's placement (4 threads),clock tree: copies of 12 within 60 um with buffers every 150 um,-1.515,,,,,,,022
c2,trial tree scripts before d4ecf90 on p19's placement (4 threads),clock tree: copies of 12 within 80 um; global route stopped on GRT-0029,0.009,,,,,,,022
c3,trial tree scripts before d4ecf90 on p19's placement (4 threads),clock tree: branch sinks moved to leaves,0.005,,,,,,,022
c4,trial tree scripts before d4ecf90 on p19's placement (4 threads),global route and repair: SRAM clock pins on leaf drivers,-0.356,,,678,,,,022
c5,trial tree scripts before d4ecf90 with 5c5ab8c on p19's placement (4 threads),clock tree: early gates delayed; per-corner RC (stopped in global route),0.005,,,,,,,022
c7,d4ecf90 with jumpers on p19's placement (4 threads),global route with jumpers before diodes; no repair in the route step,-0.652,,,709,,,,022
c9,d4ecf90 on c7's tree,global route with CUGR (no repair): 33061 nets with overflow,,,,,,,,022
p20a,a1bdf64,clock tree (stopped on DPL-0033: root buffers off the site grid),,,,,,,,022
c10,917e4c4 floorplan trial on p20's netlist (4 threads),global route and repair: row A's channel face held within 0.3 um of its routing-cell residue,,,,221,,,,022
eco1,fc3dc94 ECO stage on p19's routed base with sign-off's parasitics (4 threads),ECO round without clock edits; its own extraction,-0.837,-1.124,0.077,,0,,,022
p20,d93cee4,global route and repair; detailed route stopped at the session's end (44 markers after 29 passes),-0.047,,,405,,50890,,022
p21,d2e708a,routed base; sign-off failed on a net named like its buffer (clock figures all pass),-0.161,-1.559,-0.002,221,0,50970,792520,023
eco1s,fc3dc94 ECO trial eco1 on p19 signed off for timing (4 threads),ECO round without clock edits; sign-off timing,-1.122,,0.077,,0,,,023
eco2,d4ff6d6 ECO stage on p19's routed base with sign-off's parasitics (4 threads),ECO round keeping wires at worker edges; sign-off timing,-0.965,,0.077,,0,,,023
eco3,eco2 with setup repair without pin swaps; clones or buffer removal (4 threads),ECO round; sign-off timing,-2.421,,0.077,,0,,,023
f1,e79bf1f,make signoff (8 threads; margins enforced) on a new machine: SIGNOFF PASS (29 passed) with e27's figures; make checks: scan shift and four-state runs pass; correlation fails (+11.16%),0.121,0,0.078,40,0,50641,787834,026
p21r,d2e708a (p21's routed base with 215 nets named like a cell renamed),sign-off of the routed base: OPEN (antenna; slack; electrical; record),-0.162,-1.728,-0.002,221,0,50970,792520,023
p22,dc27c67,detailed route stopped at 72 markers after 29 passes (3 h 7 min),-0.035,,,33,,,,023
p23,a2d9665,global route and repair; stopped in detailed routing once p24 had passed global routing,-0.014,,,34,,,,024
p24,d4c0c06,sign-off of the routed base: FAIL (electrical: pending row with nothing under it; open: antenna; slack; record),-0.235,-0.893,0.080,40,0,50641,786452,024
a1,d2e708a (p21's routed base) with one antenna round on its detailed routes by a scratch script; the round that drt_antenna.tcl makes a stage in 36b8c87 (4 threads),antenna round and detailed route: 0 markers; 39 antenna nets,,,,,0,,,024
e24,ef0b4ba ECO round on p24's base with sign-off's parasitics; setup repair by resizing only (4 threads),stopped at its first resize (signal 11 in the global router's callback),-0.235,-0.893,0.053,,,,,024
e24b,ef0b4ba ECO round on p24's base with sign-off's parasitics; every move (2 threads),stopped at its first resize (signal 11 in the global router's callback),-0.235,-0.893,0.053,,,,,024
p25,36b8c87,sign-off of the routed base after the antenna stage (signoff run --record; make signoff's own run was killed): OPEN (antenna; slack),-0.296,-0.964,0.078,40,0,50641,787778,024
e24c,423412b ECO round on p24's base with sign-off's parasitics; setup repair by resizing only (4 threads),repair (estimate +0.130 ns) and route of 87 nets clean; stopped in its first antenna round at 1085 markers; not signed off,,,,,0,,,024
g25,db91b52,global route (p25 repeated from synthesis with grt_repair.tcl's repairs in one procedure; 8 threads; logs equal to p25's but for run times),0.095 (global-route exit),,,40,,,,025
e25,fefda8e ECO round on p25's base with sign-off's parasitics; resizing only; the ECO's own guides; 6 threads,sign-off: FAIL (antenna and slack rows with nothing to hold; electrical: 14 slew and 3 capacitance pins at ss; record); changed nets rerouted 4.73 mm longer,-3.281,-15.82,0.094,,0,50671,788180,025
e26,079fb80 ECO round as e25 with the source's guides on the changed nets; 6 threads,sign-off: FAIL (antenna and slack rows with nothing to hold; electrical: 7 slew and 1 capacitance pins; record); 20 nets lost their wires in the repair (one on the worst path),-1.772,-1.772,0.094,,0,50671,788170,025
e27,b789755 ECO round as e26 with the source's wires on unchanged nets and hold repaired to 0.0 ns; 6 threads,sign-off: FAIL only on the antenna and slack rows with nothing to hold and on the record (p25's setup); every other check passes,0.121,0,0.078,,0,50641,787834,025
f2,576bdee (p25's netlist; rows cut along the deep macro faces),global route (6 threads),-0.125 (global-route exit),,,0,,,,025
c26,7f6df09,antenna stage on the detailed route (measurement run; stopped by DRT-1231 in its first round),,,,0,0 (detailed route),,,025
c26b,584f14d (d975ab8 with the cut rows),antenna stage of c26 resumed with the in-session retry after DRT-1231: round 1 ended at 1340 router markers (those of the stopped pass kept); stopped before its finish,,,,0,1340 (markers),,,025
e27rec,d975ab8,sign-off of e27's database with --record (6 threads): SIGNOFF PASS (28 passed; record not applicable),0.121,0,0.078,,0,50641,787834,025
f1,e79bf1f,make signoff (8 threads) on a new machine: global route reproduced p25 (exits 0.332 / 0.137 / 0.095); detailed route gave the RC fit's database; ECO stage and sign-off still running when record 026 was written,0.095 (global-route exit),,,40,,,,026
g1,53fa510 (RTL; flow of e79bf1f),global route and repair (measurement run; 6 threads); would stop at the grt margin; violations all in the child ports' ready cone,-0.457 (global-route exit),-21.04,,39,,,,026
r1,f412156,RC fit of f1's detailed route (5_2_route.odb; 46573 nets) with the tech LEF's cuts: max rules 9.65% / 1.35% residual; min rules 8.09% / 1.35%,,,,,,,,026
g2,f412156,global route and repair (measurement run; 6 threads); would stop at the grt margin; violations all in the ready cone,-0.609 (global-route exit),-21.59,,61,,,,026
g3,56f9c02,make signoff (8 threads): place / cts / grt exits 0.629 / 0.132 / 0.068 against margins 0.211 / 0.016 / -0.026; detailed route in 54 min; stopped in antenna round 1 by DRT-1231 (u_counters/snapshot_count[166] RESET_B),0.068 (global-route exit),0,,70,,,,026
g3r,c81b4fa (g3's build; flow of f4a1c83),antenna stage resumed with the new-session retry after DRT-1231: rounds to 23 / 5 / 3 antenna nets with 0 markers; net969 left with 2 of 53 pins reached; finish; sign-off parasitics failed on net969,,,,,0 (markers),,,027
x1,scratch session on g3r,detailed route of g3r's routed base with net969's wires off (4 threads): stopped on DRT-1231 at u_cmd_channel/readback[42] RESET_B,,,,,,,,027
x2,scratch session on g3r,x1 with flop snapshot_count[166] moved two sites and its six nets' wires off: the same DRT-1231,,,,,,,,027
x3,scratch session on g3r,x1 with the wires of 136 nets ending on a worker edge inside a pin removed: no DRT-1231; 0 markers; net969 fully routed,,,,,0 (markers),,,027
g3b,56f9c02 to global route then 445df0a,make signoff (8 threads) from g3's global route: detailed route 54 min; antenna stage with worker-edge clearing 238 / 27 / 13 / 9 antenna nets and 0 markers; ECO stage 35 resized and 10 antenna nets to 0; own extraction +0.002 ns and 26 slew misses,0.068 (global-route exit),0,,70,0 (markers),,,027
g3s,445df0a,signoff run -D variant=base_eco --record (7 threads) of g3b's ECO database: SIGNOFF FAIL (26 passed; failed slack and electrical: 13 slew pins at ss; DRC and LVS clean); make checks: scan shift and four-state pass and correlation fails at +10.29%,-0.080,-0.151,0.033,70,0,41087,826588,027
s1,scratch session on g3's ECO database,sign-off's parasitics read in OpenROAD (4 threads): the 13 slew pins on two nets (u_cpl_ingress/g_bank[3].u_queue/_0724_ from a buf_1 over 268 um; iss_set[344] from a scan flop over 504 um with 13 diodes); repair_design repaired none; the residue pass's findInst missed the escaped name,-0.080,,,,,,,028
s2,scratch session on g3's ECO database,slew residue pass of 95e0302 at 90% of the limit: 3 resized and 10 buffered; slew pins 13 to 0 on its timing,,,,,,,,028
s3,scratch session on g3's routed base,repair_timing with buffering allowed on sign-off's parasitics: stopped with RSZ-0074 (global routes rebuilt from guides miss pins),-0.138,,,,,,,028
s5,scratch session on g3's ECO database,buffers after slow drivers of f14a5e0: 9 kept and 1 removed; setup -0.080 to +0.102 ns on its estimates,,,,,,,,028
p1,f14a5e0 (ECO stage) on g3's routed base,one ECO round on sign-off's parasitics (8 threads): 8 slew buffers; 29 resized; 1 buffer after _6094_; antenna 9 to 0; own extraction +0.028 ns; sign-off stopped before DRC: setup -0.052 ns on 4 endpoints; 17 slew pins on iss_set[344]; gatesim; power and IR stopped on a net named like a buffer,-0.052,-0.174,,,,,,028
p2,93f87c8 on p1,second round on p1's sign-off parasitics: the net of a removed trial buffer kept the buffer's net name and was routed again (37.7 to 70.9 fF); sign-off stopped before DRC,-0.712,-4.562,,,,,,028
p3,f5d2f27 on p1,second round: the trial buffer's net gets its own name back; sign-off in full: slew; DRC and LVS pass; setup -0.039 ns on 1 endpoint through a buffer whose new net grew from 638 to 1113 um,-0.039,-0.039,0.033,,0,,826794,028
p4,46a66ec on p1,second round: a buffer's long net also gets the source's guides (620 um); own extraction +0.077 ns; sign-off 27 passed and failed only on g3's two pending rows (nothing under them),0.021,0,0.033,,0,,826794,028
h1,95e0302,make final (8 threads) in a clean checkout: place / cts / grt exits 0.629 / 0.132 / 0.068 against margins 0.211 / 0.016 / -0.026; global-route residue pass 3 resized and 1 buffered; detailed route 58 min; antenna stage 247 / 25 / 3 / 1 antenna nets with 0 markers,0.068 (global-route exit),0,,70,0 (markers),,,028
h1e,ddce10d,make signoff (8 threads) from h1's base: base at sign-off's parasitics -0.105 ns and no slew miss; ECO round 1 (10 cells added and 18 resized; after +0.074 ns) and round 2 on round 1's sign-off parasitics (-0.014 ns before; 2 added and 17 resized; after +0.220 ns; own extraction),0.220 (own extraction),0,0.028,,0 (markers),,,028
h1s,ddce10d,sign-off of h1's base_eco in make signoff: SIGNOFF PASS raid_engine (29 passed); make checks: scan shift and four-state pass and correlation fails at +9.66%,0.065,0,0.030,70,0,41087,826834,028
