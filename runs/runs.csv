run,date,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,note
001,2026-12-20,3_3_place,61.2,0.0,,0,,15940,62,first full netlist; floorplan as planned; all groups met in both modes; chains over 800 flops
002,2026-12-20,3_3_place,75.4,0.0,,6475,,16064,62,inclusive region per queue; placer kept other logic out of the east; rejected
003,2026-12-20,3_3_place,54.1,0.0,-11.2,0,,15911,62,run 001 floorplan with scan pins at the chain ends; kept
004,2026-12-20,3_3_place,-291.0,-291.0,-11.2,0,,16085,62,committed constraints; CI checks pass to the chain lengths; reset input delays break their 1 ns bound
005,2026-12-20,bench,,,,,,,,LINE_BUFFERS 2 against 3; workload 4.000 at both; 2 chosen
006,2026-12-20,3_3_place,54.0,0.0,-11.2,0,,15912,62,reset pins with zero input delay; every group met in both modes
007,2026-12-20,3_3_place,71.0,0.0,-11.2,0,,15913,62,queue flush with zeroed flags; every group met in both modes
