run,date,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
r001,2026-12-20,placement,61.1,0.0,-1.0,,,4660.8,29806
r002,2026-12-20,placement,49.5,0.0,21.7,0.0988,,4813.2,31252
r003,2026-12-20,synthesis,3,0.0,,,,17111.4,32720
