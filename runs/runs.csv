run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
001-first-synthesis,2026-12-23,f8cadd0 with uncommitted RTL,placement (3_5),-26.04,-83.77,-0.52,0.0998,not routed,14543
002-two-units,2026-12-23,f8cadd0 with uncommitted RTL,placement (3_5),-2.26,-4.28,4.26,0.0991,not routed,11358
003-clock-tree-trial,2026-12-23,f8cadd0 with uncommitted RTL,clock tree (4_1),15.70,0.00,10.16,,not routed,11611
004-reworked-units,2026-12-23,4e4ceb9,placement (3_5),4.80,0.00,0.85,0.0998,not routed,9031
004-reworked-units,2026-12-23,4e4ceb9,clock tree (4_1),15.36,0.00,10.45,,not routed,
005-first-route,2026-12-23,8d0d0df with uncommitted layout scripts,global route (5_1),-145.09,-1128.55,,0,not routed,
005-first-route,2026-12-23,240c3b6 RTL with uncommitted layout scripts,routed (5_2),10.24,0.00,5.91,0,6,9363
005-first-route,2026-12-23,240c3b6 RTL with uncommitted layout scripts,routed (5_2),13.71,0.00,7.42,0,0,9359
007-sram-clock-buffers,2026-12-23,240c3b6 RTL with uncommitted layout scripts,routed (5_2),17.89,0.00,9.83,0,0,9327
008-outline-and-wire-rc,2026-12-23,0f9eaec with uncommitted layout scripts,routed (5_2),15.40,0.00,6.56,0,0,9348
008-outline-and-wire-rc,2026-12-23,0f9eaec with uncommitted layout scripts,routed (5_2),3.71,0.00,9.44,0,0,9298
008-outline-and-wire-rc,2026-12-23,0f9eaec with uncommitted layout scripts,routed (5_2),22.60,0.00,9.45,0,0,9299
009-full-signoff,2026-12-23,c67db86 with uncommitted layout scripts,sign-off (whole run),31.43,0.00,9.10,0,0,9299
009-full-signoff,2026-12-23,c67db86 with uncommitted layout scripts and sign-off entries,sign-off (third whole run: PASS),31.43,0.00,9.10,0,0,9299
010-make-signoff,2026-12-23,86e27e9 (clean checkout),make signoff (whole run: PASS),31.43,0.00,9.10,0,0,9299
011-rebuild,2026-12-23,92afdcd (another machine),routed (6_final),30.16,0.00,not recorded,0,0,not recorded
012-rc-and-register-clock,2026-12-23,2e9bfdd,sign-off (slack and clocks only),30.70,0.00,9.10,0,0,not recorded
013-crosstalk-cures (013a),2026-12-23,6ffa347 with the wire load of run 011,sign-off (slack only),78.70,0.00,11.28,6 tracks,0,9398
013-crosstalk-cures (013b),2026-12-23,fb8d3f6,sign-off (slack only),69.67,0.00,10.55,1 track,0,9444
014-whole-signoff,2026-12-23,7ac1bc2 (layout of run 013),sign-off (whole run: PASS),69.67,0.00,10.55,1 track,0,9444
015-release-clean-checkout,2026-12-23,336c631 (release 1.0; clean checkout),make signoff --release (whole run: PASS),69.67,0.00,10.55,1 track,0,9444
015b-release-bars-with-pending,2026-12-23,3d8243d (release 1.0 build),signoff --release with pending rows (whole run: PASS),69.67,0.00,10.55,1 track,0,9444
016-eco1-report-interrupt,2026-12-23,37514b5 (ECO 1 on the routed database of run 013),ECO to GDS; sign-off layout and timing checks,69.67,0.00,10.55,not reported (incremental),0,9449
017-record-release-1.1,2026-12-23,a841780 to 277d632 (release 1.0 and ECO 1),make signoff --record (both levels: PASS; own checks open on correlation),69.67,0.00,10.55,1 track (release 1.0),0,9449
018-release-1.1-clean-checkout,2026-12-23,26cf622 (release 1.1; clean checkout),make signoff --release (both levels: PASS; own checks open on correlation),69.67,0.00,10.55,1 track (release 1.0),0,9449
019-power-report-release-1.1,2026-12-24,4ac654c (release 1.1; ECO 1 database of runs 017 and 018),sign-off power only (PASS; 94.855 mW) and power split,69.67,0.00,10.55,1 track (release 1.0),0,9449
020-release-1.2-layout,2026-12-24,c676bd0 (release 1.2 layout of record),layout to GDS; whole sign-off without release 1.2's committed views (PASS but rebuilt and record) and own checks,51.87,0.00,8.49,not reported,0,9274
021-record-release-1.2,2026-12-24,f388414 to 80bbef6 (release 1.2; layout of c676bd0),make signoff --record (PASS: 30 passed; own checks open on correlation),51.87,0.00,8.49,not reported,0,9274
022-release-1.2-clean-checkout,2026-12-24,80bbef6 (release 1.2; clean checkout),make signoff --release (PASS: 31 passed; own checks open on correlation),51.87,0.00,8.49,not reported,0,9274
023-eco2-stored-slot-layout,2026-12-24,6bf24ff (layout of record; DEF 121e2cfb... and the same at fc984f0),ECO 2 on release 1.2's routed database; whole ECO sign-off without committed views and record row (29 passed; rebuilt and record open),51.38,0.00,8.49,not run (incremental),0,9274
024-record-release-1.3,2026-12-24,85e2783 to 429d6b1 (release 1.3; layouts of runs 020 and 023),make signoff --record (PASS at both levels: 30 and 30 passed; own checks open on correlation for release 1.2 and pass for ECO 2),51.38,0.00,8.49,not reported,0,9274
025-release-1.3-clean-checkout,2026-12-24,9b1c87f (release 1.3; clean checkout),make signoff --release (PASS at both levels: 31 and 31 passed; own checks open on correlation for release 1.2 and pass for ECO 2),51.38,0.00,8.49,not reported,0,9274
026-release-1.4-layouts bfr,2026-12-24,2177449 (layout of record; DEF 22bf8611...),routed and finished (flow's final report),13.04,0.00,not reported,10 tracks on 10 edges,0,9397
026-release-1.4-layouts bfr-tri,2026-12-24,2177449 (layout of record; DEF fcfac0da...),routed and finished (flow's final report),18.14,0.00,not reported,1 track on 1 edge,0,9446
027-record-release-1.4 bfr,2026-12-24,e679e1f (layouts of run 026),make signoff --record (PASS: 30 passed; own checks fail on spares-register-bad's crash and open on correlation),52.8,0.00,12.4,not reported,0,9397
027-record-release-1.4 bfr-tri,2026-12-24,e679e1f (layouts of run 026),make signoff --record (PASS: 29 passed; own checks open on tri-correlation),72.2,0.00,11.1,not reported,0,9446
028-release-1.4-clean-checkout bfr,2026-12-24,8b72b3b (release 1.4; clean checkout),make signoff --release (PASS: 31 passed; own checks fail on spares-register-bad's crash and open on correlation),52.8,0.00,12.4,not reported,0,9397
028-release-1.4-clean-checkout bfr-tri,2026-12-24,8b72b3b (release 1.4; clean checkout),make signoff --release (PASS: 30 passed; own checks open on tri-correlation),72.2,0.00,11.1,not reported,0,9446
029-release-1.4.1-clean-checkout bfr,2026-12-24,973a9b4 (release 1.4.1; clean checkout),make signoff --release (PASS: 31 passed; own checks of both levels passed up to the base-layer digest with correlation open; bfr-only checks ended unseen by the machine's replacement),not recorded (DEF of run 028),not recorded,not recorded,0 (10 tracks on 10 edges before the extra passes),0 (read from its kept logs),9397
029-release-1.4.1-clean-checkout bfr-tri,2026-12-24,973a9b4 (release 1.4.1; clean checkout),make signoff --release (PASS: 30 passed; own checks open on tri-correlation),not recorded (DEF of run 028),not recorded,not recorded,0 (13 tracks on 13 edges before the extra passes),0 (read from its kept logs),9446
030-release-1.4-at-1.28-ghz bfr,2026-12-24,5c777c6 (release 1.4's routed bfr; DEF 22bf8611...),routed timed at 781.25 ps (func SS; crosstalk -134.0 ps on 1413 endpoints),-102.0,not reported,33.8,not reported,not routed again,not measured
031-bfr-fast-layouts bfr-fast,2026-12-24,61b228a (third layout of record; DEF 1be76ea2...),routed and finished (crosstalk analysis: setup SS +18.5 ps),49.6,0.00,11.7,not reported,0,not measured
032-record-release-1.5 bfr-fast,2026-12-25,62e9c5e (layout of run 031 rebuilt; DEF 1be76ea2...),make signoff --record (PASS: 30 passed in sign-off run again alone after an out-of-memory kill; own checks open on fast-correlation),53.2,0.00,11.6,0 (14 tracks on 14 edges before the extra passes),0,9566
032-record-release-1.5 bfr,2026-12-25,62e9c5e (release 1.4's layout rebuilt; DEF 22bf8611...),make signoff --record (PASS: 30 passed; own checks open on correlation),52.8,0.00,12.4,0 (10 tracks on 10 edges before the extra passes),0,9397
032-record-release-1.5 bfr-tri,2026-12-25,62e9c5e (release 1.4's layout rebuilt; DEF fcfac0da...),make signoff --record (PASS: 29 passed in sign-off run again alone after a netlist run timed out; own checks open on tri-correlation),72.2,0.00,11.1,0 (13 tracks on 13 edges before the extra passes),0,9446
033-release-1.5-clean-checkout bfr-fast,2026-12-25,c47d8ee (release 1.5; clean checkout),make signoff --release (PASS: 31 passed; own checks open on fast-correlation),53.2,0.00,11.6,0 (14 tracks on 14 edges before the extra passes),0,9566
033-release-1.5-clean-checkout bfr,2026-12-25,c47d8ee (release 1.5; clean checkout),make signoff --release (PASS: 31 passed; own checks open on correlation),52.8,0.00,12.4,0 (10 tracks on 10 edges before the extra passes),0,9397
033-release-1.5-clean-checkout bfr-tri,2026-12-25,c47d8ee (release 1.5; clean checkout),make signoff --release (PASS: 30 passed; own checks open on tri-correlation),72.2,0.00,11.1,0 (13 tracks on 13 edges before the extra passes),0,9446
034-mixed-corner-models,2026-12-25,065257e with the mixed-corner model check (views of run 032's build),timing-model check on an FF model from a session of SS and FF at each level (MISS at each as required; not a layout run),not measured,not measured,not measured,not measured,not routed again,not measured
035-release-1.5.1-clean-checkout bfr-fast,2026-12-25,cc06d6b (release 1.5.1; clean checkout),make signoff --release (PASS: 31 passed; own checks open on fast-correlation),53.2,0.00,11.6,0 (14 tracks on 14 edges before the extra passes),0,9566
035-release-1.5.1-clean-checkout bfr,2026-12-25,cc06d6b (release 1.5.1; clean checkout),make signoff --release (PASS: 31 passed; own checks open on correlation),52.8,0.00,12.4,0 (10 tracks on 10 edges before the extra passes),0,9397
035-release-1.5.1-clean-checkout bfr-tri,2026-12-25,cc06d6b (release 1.5.1; clean checkout),make signoff --release (PASS: 30 passed; own checks open on tri-correlation),72.2,0.00,11.1,0 (13 tracks on 13 edges before the extra passes),0,9446
036-one-corner-hold-and-power-summaries,2026-12-25,d4fcb4f on run 035's build,make corner-hold and make power-summary at each level (not a layout run; corner-hold PASS at each; FF-alone routed hold 10.38 / 5.69 / 10.38 ps at bfr / bfr-fast / bfr-tri),not measured,not measured,not measured,not routed again,not routed again,not measured
037-release-1.5.2-clean-checkout bfr-fast,2026-12-25,a536bf5 (release 1.5.2; clean checkout),make signoff --release (PASS: 31 passed; own checks open on fast-correlation),53.2,0.00,11.6,0 (14 tracks on 14 edges before the extra passes),0,9566
037-release-1.5.2-clean-checkout bfr,2026-12-25,a536bf5 (release 1.5.2; clean checkout),make signoff --release (PASS: 31 passed; own checks open on correlation),52.8,0.00,12.4,0 (10 tracks on 10 edges before the extra passes),0,9397
037-release-1.5.2-clean-checkout bfr-tri,2026-12-25,a536bf5 (release 1.5.2; clean checkout),make signoff --release (PASS: 30 passed; own checks open on tri-correlation),72.2,0.00,11.1,0 (13 tracks on 13 edges before the extra passes),0,9446
038-release-1.6-layouts bfr,2026-12-26,fb88b25 with uncommitted configuration (committed in 852a076),make signoff --record (FAIL on rebuilt alone: 29 passed; own checks rc-fit and correlation only),82.4,0.00,11.4,0 (12 tracks on 12 edges before the extra passes),0,9384
038-release-1.6-layouts bfr-fast,2026-12-26,fb88b25 with uncommitted configuration (committed in 852a076),make signoff --record (FAIL on rebuilt alone: 29 passed; own checks rc-fit and correlation only),59.4,0.00,9.1,0 (17 tracks on 16 edges before the extra passes),0,9587
038-release-1.6-layouts bfr-tri,2026-12-26,f33a711 with uncommitted configuration (committed in 852a076),make signoff-level --record after the tree stage stopped short of a macro lead (FAIL on rebuilt alone: 28 passed; own checks rc-fit and correlation only),65.8,0.00,10.3,0 (20 tracks on 20 edges before the extra passes),0,9377
039-release-1.6-clean-checkout bfr,2026-12-26,852a076 (release 1.6; clean checkout),make signoff --release (PASS: 31 passed; own checks open on correlation-capacitance),82.4,0.00,11.4,0 (12 tracks on 12 edges before the extra passes),0,9384
039-release-1.6-clean-checkout bfr-fast,2026-12-26,852a076 (release 1.6; clean checkout),make signoff --release (PASS: 31 passed; own checks FAIL on fast-standby-leakage and open on fast-correlation-capacitance; stopped during macro-access-check),59.4,0.00,9.1,0 (17 tracks on 16 edges before the extra passes),0,9587
039-release-1.6-clean-checkout bfr-tri,2026-12-26,852a076 (release 1.6; clean checkout),make signoff --release (PASS: 30 passed; own checks open on tri-correlation-capacitance),65.8,0.00,10.3,0 (20 tracks on 20 edges before the extra passes),0,9377
040-bfr-fast-routed-recovery-bounds bfr-fast,2026-12-26,852a076 work tree with BFR_ROUTED_RECOVERY_MARGIN 5 and BFR_ROUTED_RECOVERY_LOSS 15 (not committed),layout and standby-leakage; sign-off stopped after 25 checks passed,not timed,not timed,not timed,0,not checked,not read
041-bfr-fast-release-1.7-layout bfr-fast,2026-12-26,65ddd87 with the digest release per level uncommitted (committed in 0d94339 with the views and record),layout from the floorplan; signoff run --record (FAIL on rebuilt alone: 29 passed) and own checks OPEN on fast-correlation-capacitance (27 of 28),58.9,0.00,9.1,0 (17 tracks on 16 edges before the extra passes),0,9587
042-release-1.7-clean-checkout bfr,2026-12-26,f1cd635 (release 1.7; clean checkout),make signoff --release (PASS: 31 passed; own checks open on correlation-capacitance with 35 of 36 passed),82.4,0.00,11.4,0 (12 tracks on 12 edges before the extra passes),0,9384
042-release-1.7-clean-checkout bfr-fast,2026-12-26,f1cd635 (release 1.7; clean checkout),make signoff --release (PASS: 31 passed; own checks open on fast-correlation-capacitance with 27 of 28 passed),58.9,0.00,9.1,0 (17 tracks on 16 edges before the extra passes),0,9587
042-release-1.7-clean-checkout bfr-tri,2026-12-26,f1cd635 (release 1.7; clean checkout),make signoff --release (PASS: 30 passed; own checks open on tri-correlation-capacitance with 24 of 25 passed),65.8,0.00,10.3,0 (20 tracks on 20 edges before the extra passes),0,9377
