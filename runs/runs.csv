# runs.csv    flow runs of raid_engine, one row a run and stage reached
run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,logic_cells,cell_area_um2,record
r1,7a83bfd,place (stopped by margin),-2.344,,,,,,,004
r2,d220da9,place,-0.35,-15.43,-0.19 (ideal clocks),,,42803,569299,005
