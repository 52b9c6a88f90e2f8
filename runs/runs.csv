run,date,commit,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,note
trial-l2,2026-12-20,6093356,place,0.917,0.000,,,,452546,LANES_PER_ROW 2; 26815 cells synthesized; func slow corner
trial-l3,2026-12-20,65dfa93,place,0.796,0.000,,,,558140,LANES_PER_ROW 3; 33991 cells synthesized; func slow corner
