run,date,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
r001,2026-12-20,placement,61.1,0.0,-1.0,,,4660.8,29806
r002,2026-12-20,placement,49.5,0.0,21.7,0.0988,,4813.2,31252
r003,2026-12-20,synthesis,3,0.0,,,,17111.4,32720
r004,2026-12-20,global route,18.0,0.0,10.6,0,3,5422.2,
r005,2026-12-20,routed,37.4,0.0,18.3,0,0,5505.5,32720
r006,2026-12-20,routed,60.7,0.0,8.7,0,0,5509.8,32720
r007,2026-12-20,routed,33.4,0.0,9.4,0,0,5471.9,32720
r008,2026-12-20,signoff (clean checkout),46.1,0.0,8.9,0,0,5474.9,32710
r009,2026-12-20,signoff (clean checkout),35.6,0.0,6.3,0,0,5488.8,32826
r010,2026-12-20,signoff (clean checkout),104.4,0.0,8.6,0,0,5453.5,32658
r011,2026-12-21,release 1.0 (clean checkout),104.4,0.0,8.6,0,0,5453.5,32658
r012,2026-12-21,mutant check alone (patience 10 and 30),,,,,,,
r013,2026-12-21,ECO route and layout checks (working copy),104.4,0.0,4.9,0,0,5483.5,32649
r014,2026-12-21,bench attempts at mutants 23 and 3,,,,,,,
r015,2026-12-21,release 1.1 ECO (clean checkout),104.4,0.0,4.9,0,0,5483.5,32649
r016,2026-12-21,mutant retry and ECO trial of the stepped acknowledgement (working copy),104.4,0.0,4.8,0,0,,
r017,2026-12-21,release 1.1 ECO with the stepped acknowledgement (clean checkout),104.4,0.0,4.8,0,0,5482.8,32671
r018,2026-12-21,release 1.1 bench monitors with the link down (no layout),,,,,,,
r019,2026-12-21,release 1.1 ECO from the last code commit (clean checkout),104.4,0.0,4.8,0,0,5482.8,32671
r020,2026-12-21,release 1.1 alone on the machine (clean checkout),104.4,0.0,4.8,0,0,5482.8,32671
r021,2026-12-21,900 MHz grade routed with release 1.1's settings (working copy),12.1,0.0,11.2,1,0,5582.2,33674
r022,2026-12-21,900 MHz grade routed with ports timed in synthesis (working copy),28.8,0.0,10.4,4,0,5534.3,33510
r023,2026-12-21,900 MHz grade routed with input buffers kept (clean checkout),14.1,0.0,9.1,2,0,5571.1,33510
r024,2026-12-21,900 MHz grade routed with routed hold at 15 ps (clean checkout),10.9,0.0,13.4,2,0,5581.9,33510
r025,2026-12-21,release 1.2 attempt (clean checkout) stopped: the grade's pins were not release 1.1's,,,,,,,
r026,2026-12-21,900 MHz grade routed on release 1.1's pins (working copy),8.0,0.0,13.8,2,0,5582.1,33510
r027,2026-12-22,release 1.2 (clean checkout): releases 1.0 and 1.1 and the 900 MHz grade,8.0,0.0,13.8,2,0,5585.3,33500
r028,2026-12-22,mutant check of release 1.1 and the 900 MHz grade again (working copy; no layout),,,,,,,
r029,2026-12-22,release 1.1 signed off (clean checkout; sign-off with --release -j 4),104.4,0.0,4.8,0,0,5482.8,32671
r030,2026-12-22,release 1.2 signed off and release 1.1 again (clean checkout; every configuration; --release -j 4 for 1.1 and the grade),8.0,0.0,13.8,,0,5585.3,33500
r031,2026-12-22,release 1.3 spare cells on release 1.1's routed database (working copy; sign-off --record -j 4),104.3,0.0,4.8,,0,5598.7,32671
r032,2026-12-23,release 1.4 trial layouts of the repaired RTL (working copy; flow timing; release and 900 MHz grade),38.0,0.0,12.8,,0,,34123
r033,2026-12-23,release 1.4 and its 900 MHz grade (working copy; sign-off --record -j 4 each; mutants 25 of 30 in both),51.0,0.0,10.7,,0,5667.7,34113
r034,2026-12-23,release 1.4 and its 900 MHz grade signed off (working copy; sign-off --record -j 4 each; 26 of 30 mutants),51.0,0.0,10.7,,0,5667.7,34113
r035,2026-12-23,release 1.4 and its 900 MHz grade signed off for release (fresh clone; make signoff with --release -j 4 each; 27 of 30 mutants),51.0,0.0,10.7,,0,5667.7,34113
r036,2026-12-24,make signoff with own checks judged (fresh clone; --release -j 4 each; release 1.4 passes the sign-off command with its schedule check open; grade signed off; 26 of 30 mutants),51.0,0.0,10.7,,0,5667.7,34113
