run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
001-first-synthesis,2026-12-23,f8cadd0 with uncommitted RTL,placement (3_5),-26.04,-83.77,-0.52,0.0998,not routed,14543
002-two-units,2026-12-23,f8cadd0 with uncommitted RTL,placement (3_5),-2.26,-4.28,4.26,0.0991,not routed,11358
003-clock-tree-trial,2026-12-23,f8cadd0 with uncommitted RTL,clock tree (4_1),15.70,0.00,10.16,,not routed,11611
004-reworked-units,2026-12-23,4e4ceb9,placement (3_5),4.80,0.00,0.85,0.0998,not routed,9031
004-reworked-units,2026-12-23,4e4ceb9,clock tree (4_1),15.36,0.00,10.45,,not routed,
