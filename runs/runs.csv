run,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,drc,core_um2,cell_um2,slvt_pct,record
2026-12-19T23:00,scratch netlist,pdn,,,,,,,,,runs/2026-12-19-grid.rst
2026-12-19T23:50,2026-12-19T23:47,legalize,-2.2,-2.2,not timed,0,not routed,17995,7321,8.7,runs/2026-12-19-first-placement.rst
2026-12-20T00:05,2026-12-20T00:01,synth (window 48 and 64),,,not timed,not placed,not routed,,6957,,runs/2026-12-20-window-size.rst
2026-12-20T00:02,2026-12-20T00:01,legalize,-48.2,-5424,not timed,0,not routed,23132,8161,10.5,runs/2026-12-20-outline-definition.rst
2026-12-20T01:05,2026-12-20T01:03,legalize,-0.5,-1.1,not timed,0,not routed,23202,8177,12.0,runs/2026-12-20-timing-repair.rst
2026-12-20T01:15,2026-12-20T01:03,legalize,-0.5,-1.1,not timed,0,not routed,23202,8177,12.0,runs/2026-12-20-grid-drop.rst
2026-12-20T03:20,2026-12-20T01:10,bench coverage mutants (RTL),,,,,,,,,runs/2026-12-20-bench-mutants.rst
2026-12-20T02:40,2026-12-20T01:10,logic checks on legalize.def,-0.5,-1.1,not timed,0,not routed,23202,8177,12.0,runs/2026-12-20-placed-logic-checks.rst
2026-12-20T03:58,2026-12-20T01:10,sign-off (routed),31.5,0,10.8,0,0,23202,8342,14.1,runs/2026-12-20-first-routed.rst
2026-12-20T07:18,2026-12-20T05:33,sign-off (routed),15.4,0,11.0,0,0,23804,8901,14.2,runs/2026-12-20-rtl-freeze.rst
2026-12-20T09:05,2026-12-20T05:33,sign-off (routed; clean rebuild),15.4,0,11.0,0,0,23804,8901,14.2,runs/2026-12-20-handoff-views.rst
2026-12-20T09:45,2026-12-20T05:33,sign-off (routed; clean rebuild),15.4,0,11.0,0,0,23804,8901,14.2,runs/2026-12-20-handoff-views.rst
2026-12-20T10:44,2026-12-20T05:33,legalize (pin plan before its review),-33.6,-2007,not timed,0,not routed,23804,8443,10.4,runs/2026-12-20-closure.rst
2026-12-20T10:51,2026-12-20T05:33,legalize (pin plan),0.0,0,not timed,0,not routed,23804,8535,13.6,runs/2026-12-20-closure.rst
2026-12-20T10:53,2026-12-20T05:33,grt (pin plan),-1.3,-1.3,11.7,0,not routed,23804,not read,not read,runs/2026-12-20-closure.rst
2026-12-20T11:46,2026-12-20T05:33,sign-off (routed; pin plan; clean rebuild),20.1,0,6.5,0,0,23804,8785,13.1,runs/2026-12-20-closure.rst
2026-12-20T12:52,2026-12-20T05:33,sign-off (routed; pin plan; hold margin 16 ps; clean rebuild),20.1,0,16.1,0,0,23804,8865,12.9,runs/2026-12-20-closure.rst
2026-12-20T13:39,2026-12-20T05:33,sign-off --release (layout of run 12:52),20.1,0,16.1,0,0,23804,8865,12.9,runs/2026-12-20-release-1.0.rst
2026-12-20T13:44,2026-12-20T05:33,sign-off (routed; clean rebuild after the release; DEF equal),20.1,0,16.1,0,0,23804,8865,12.9,runs/2026-12-20-release-1.0.rst
2026-12-20T15:45,2026-12-20T05:33,flow to views (tool commands in tools/layout; clean rebuild; DEF equal),,,17.2 (flow),0,0,23804,8865,12.9,runs/2026-12-20-layout-tool-commands.rst
2026-12-20T17:44,2026-12-20T05:33,sign-off (release 1.0 layout rebuilt from f649dd9; DEF equal),20.1,0,16.1,0,0,23804,8865,12.9,runs/2026-12-20-release-1.1.rst
2026-12-20T18:28,2026-12-20T05:33 with eco/ild_1.1.patch,sign-off (release 1.1 ECO on the release 1.0 layout),19.3,0,15.6,0,0,23804,8869,12.9,runs/2026-12-20-release-1.1.rst
2026-12-20T19:01,2026-12-20T05:33 with eco/ild_1.1.patch,sign-off --release (release 1.1; layout of run 18:28),19.3,0,15.6,0,0,23804,8869,12.9,runs/2026-12-20-release-1.1.rst
2026-12-20T22:13,2026-12-20T05:33 with eco/ild_1.1.patch,sign-off (release 1.2 dev layout of attempt 3; goals missed: cells_moved 460 and nets_rerouted 10291),17.4,0,1.9,0,0,23804,8639,7.1,runs/2026-12-21-release-1.2.rst
2026-12-20T23:50,2026-12-20T05:33,sign-off (release 1.0 layout rebuilt from cf0d254; DEF equal),20.1,0,16.1,0,0,23804,8865,12.9,runs/2026-12-21-release-1.2.rst
2026-12-20T23:50,2026-12-20T05:33 with eco/ild_1.1.patch,sign-off (release 1.1 layout rebuilt from cf0d254; DEF equal),19.3,0,15.6,0,0,23804,8869,12.9,runs/2026-12-21-release-1.2.rst
2026-12-21T00:47,2026-12-20T05:33 with eco/ild_1.1.patch,sign-off (release 1.2 recovery on the release 1.1 layout),17.3,0,2.0,0,0,23804,8639,6.5,runs/2026-12-21-release-1.2.rst
2026-12-21T00:58,2026-12-20T05:33 with eco/ild_1.1.patch,sign-off --release (release 1.2; layout of run 00:47),17.3,0,2.0,0,0,23804,8639,6.5,runs/2026-12-21-release-1.2.rst
2026-12-21T02:40,2026-12-20T05:33 with eco/ild_1.1.patch at 1.111 ns,legalize (grade trial),-113.3,-33626,not timed,not routed,not routed,23804,7698,11.3,runs/2026-12-21-grade-trial.rst
2026-12-21T02:40,2026-12-20T05:33 with eco/ild_1.1.patch at 1.111 ns,grt (grade trial),-74.7,-28170,4.2,1,not routed,23804,7698,11.3,runs/2026-12-21-grade-trial.rst
2026-12-21T02:50,2026-12-20T05:33 with eco/ild_1.1.patch at 1.111 ns,finish (grade before the timing settings),-68.4,-23901,4.5,0,0,23804,8475,15.7,runs/2026-12-21-grade-timing-settings.rst
2026-12-21T03:00,2026-12-20T05:33 with eco/ild_1.1.patch at 1.111 ns,finish (grade with the timing settings),-71.3,-27697,9.1,0,0,23804,8453,16.7,runs/2026-12-21-grade-timing-settings.rst
2026-12-21T03:00,2026-12-20T05:33 with eco/ild_1.1.patch at 1.111 ns,sign-off slack only (grade with the timing settings),-62.6,-21850,9.0,0,0,23804,8453,16.7,runs/2026-12-21-grade-timing-settings.rst
2026-12-21T04:13,2026-12-20T05:33 with eco/ild_1.1.patch and grade/ild_900.patch at 1.111 ns,finish (grade RTL without the timing settings; grade-measure 28.8 and 16.5),23.0,0,17.0,0,0,23804,8774,10.0,runs/2026-12-21-grade-timing-settings.rst
2026-12-21T04:15,2026-12-20T05:33 with eco/ild_1.1.patch and grade/ild_900.patch at 1.111 ns,finish (grade RTL with the timing settings; grade-measure 29.6 and 7.4),22.3,0,7.7,0,0,23804,8660,11.6,runs/2026-12-21-grade-timing-settings.rst
2026-12-21T03:45,2026-12-20T05:33 with eco/ild_1.1.patch,sign-off (release 1.1 layout rebuilt from ddd4c52; DEF equal),19.3,0,15.6,0,0,23804,8869,12.9,runs/2026-12-21-clean-rebuild.rst
2026-12-21T04:45,2026-12-20T05:33,sign-off (release 1.0 layout rebuilt from ddd4c52; DEF equal),20.1,0,16.1,0,0,23804,8865,12.9,runs/2026-12-21-clean-rebuild.rst
2026-12-21T04:45,2026-12-20T05:33 with eco/ild_1.1.patch,sign-off (release 1.2 layout rebuilt from ddd4c52; DEF equal),17.3,0,2.0,0,0,23804,8639,6.5,runs/2026-12-21-clean-rebuild.rst
2026-12-21T05:45,2026-12-20T05:33 with eco/ild_1.1.patch and grade/ild_900.patch at 1.111 ns,sign-off (release 2.0; clean make signoff build of 0f5ae38),29.6,0,7.4,0,0,23804,8660,11.6,runs/2026-12-21-release-2.0.rst
2026-12-21T05:47,2026-12-20T05:33,sign-off (release 1.0 layout rebuilt from 0f5ae38; DEF equal),20.1,0,16.1,0,0,23804,8865,12.9,runs/2026-12-21-release-2.0.rst
2026-12-21T06:23,2026-12-20T05:33 with eco/ild_1.1.patch,sign-off (release 1.1 layout rebuilt from 0f5ae38; DEF equal),19.3,0,15.6,0,0,23804,8869,12.9,runs/2026-12-21-release-2.0.rst
2026-12-21T06:34,2026-12-20T05:33 with eco/ild_1.1.patch,sign-off (release 1.2 recovery rebuilt from 0f5ae38; DEF equal),17.3,0,2.0,0,0,23804,8639,6.5,runs/2026-12-21-release-2.0.rst
2026-12-21T06:34,2026-12-20T05:33 with eco/ild_1.1.patch and grade/ild_900.patch at 1.111 ns,sign-off --release (release 2.0; layout of run 05:45),29.6,0,7.4,0,0,23804,8660,11.6,runs/2026-12-21-release-2.0.rst
2026-12-21T08:32,2026-12-20T05:33 with eco/ild_1.1.patch and grade/ild_900.patch at 1.111 ns,legalize (release 2.1 spare grids on the grade's stitched database; radius 15 um chosen),0.0,0,not timed,not routed,not routed,23804,,,runs/2026-12-21-spare-design.rst
2026-12-21T08:36,2026-12-20T05:33 with eco/ild_1.1.patch and grade/ild_900.patch at 1.111 ns,finish (release 2.1 first build; spare flops' clock pins open),0.0,0,7.0,0,0,23804,,,runs/2026-12-21-spare-design.rst
2026-12-21T08:43,2026-12-20T05:33 with eco/ild_1.1.patch and grade/ild_900.patch at 1.111 ns,finish (release 2.1 second build),0.0,0,7.5,0,0,23804,8783,11.5,runs/2026-12-21-spare-design.rst
2026-12-21T08:47,2026-12-20T05:33 with eco/ild_1.1.patch and grade/ild_900.patch at 1.111 ns,sign-off (release 2.1 development run on the second build; record item failed for want of a row),32.8,0,7.5,0,0,23804,8783,11.5,runs/2026-12-21-spare-design.rst
2026-12-21T09:17,2026-12-20T05:33 with eco/ild_1.1.patch and grade/ild_900.patch at 1.111 ns,make signoff (clean clone of 57d7612; five layouts built; 1.0 to 2.0 DEFs equal to their releases; stopped in the check step by a stamp race),,,,,,,,,runs/2026-12-21-spare-design.rst
2026-12-21T11:02,2026-12-20T05:33 with eco/ild_1.1.patch and grade/ild_900.patch at 1.111 ns,make signoff (clean clone of bb73a78; stopped by its process group id at 11:40 in release 1.2's recovery; no time left that day for the runs),,,,,,,,,runs/2026-12-21-spare-design.rst
2026-12-21T12:44,2026-12-20T05:33 with eco/ild_1.1.patch and grade/ild_900.patch at 1.111 ns,make signoff (clean clone of f0c2b16; five layouts built and 1.0 to 2.0 DEFs equal to their releases; checks passed; the first round of three runs ran out of memory and the kernel stopped ild-2.1 at 15:30),,,,,,,,,runs/2026-12-21-release-2.1.rst
2026-12-21T14:47,2026-12-20T05:33 with eco/ild_1.1.patch and grade/ild_900.patch at 1.111 ns,sign-off (release 2.0 rebuilt from f0c2b16; DEF equal),29.6,0,7.4,0,0,23804,8660,11.6,runs/2026-12-21-release-2.1.rst
2026-12-21T14:47,2026-12-20T05:33,sign-off (release 1.0 rebuilt from f0c2b16; DEF equal),20.1,0,16.1,0,0,23804,8865,12.9,runs/2026-12-21-release-2.1.rst
2026-12-21T16:04,2026-12-20T05:33 with eco/ild_1.1.patch and grade/ild_900.patch at 1.111 ns,sign-off --record (release 2.1 on the clean build of f0c2b16; started by hand after the stopped round),32.8,0,7.5,0,0,23804,8783,11.5,runs/2026-12-21-release-2.1.rst
2026-12-21T16:09,2026-12-20T05:33 with eco/ild_1.1.patch,sign-off (release 1.1 rebuilt from f0c2b16; DEF equal; started by hand after the stopped round),19.3,0,15.6,0,0,23804,8869,12.9,runs/2026-12-21-release-2.1.rst
2026-12-21T17:22,2026-12-20T05:33 with eco/ild_1.1.patch and grade/ild_900.patch at 1.111 ns,sign-off --release (release 2.1; layout of run 16:04),32.8,0,7.5,0,0,23804,8783,11.5,runs/2026-12-21-release-2.1.rst
2026-12-22T02:11,2026-12-20T05:33 with eco/ild_1.1.patch and grade/ild_900.patch and a first grade/ild_2.2.patch at 1.111 ns,eco (development; one synthesis build of 54053 cells; start 46.7%; 56 spare clusters; flow's timing),28.1,0,8.7,0,,23804,,,runs/2026-12-22-release-2.2.rst
2026-12-22T02:16,2026-12-20T05:33 with eco/ild_1.1.patch and grade/ild_900.patch and grade/ild_2.2.patch at 1.111 ns,eco (trial; best of two synthesis builds; 53 spare clusters; flow's timing; hold of scan_en into a clk flop's SE in the layout mode),21.1,0,-21.5,0,,23804,,,runs/2026-12-22-release-2.2.rst
2026-12-22T02:19,2026-12-20T05:33 with eco/ild_1.1.patch and grade/ild_900.patch and grade/ild_2.2.patch at 1.111 ns,eco (trial; best of four synthesis builds; 54 spare clusters; flow's timing),21.2,0,7.1,0,,23804,,,runs/2026-12-22-release-2.2.rst
2026-12-22T02:22,2026-12-20T05:33 with eco/ild_1.1.patch and grade/ild_900.patch and grade/ild_2.2.patch at 1.111 ns,eco (development build; best of four synthesis builds; flow's timing),21.2,0,7.1,0,0,23804,8805,11.7,runs/2026-12-22-release-2.2.rst
2026-12-22T02:33,2026-12-20T05:33 with eco/ild_1.1.patch and grade/ild_900.patch and grade/ild_2.2.patch at 1.111 ns,sign-off (development build; before the three bench runs; failed only its record),28.8,0,7.1,0,0,23804,8805,11.7,runs/2026-12-22-release-2.2.rst
2026-12-22T03:02,2026-12-20T05:33 with eco/ild_1.1.patch and grade/ild_900.patch and grade/ild_2.2.patch at 1.111 ns,make signoff --record (clean clone of 4a7ea6f; SIGNOFF FAIL: the bench held 15 runs and reached inside the design; its builds for gatesim power ir and mutants failed),28.8,0,7.1,0,0,23804,8805,11.7,runs/2026-12-22-release-2.2.rst
2026-12-22T05:13,2026-12-20T05:33 with eco/ild_1.1.patch and grade/ild_900.patch and grade/ild_2.2.patch at 1.111 ns,sign-off --record (make signoff by make alone from a clean clone of 701031c; DEF equal to the development build's),28.8,0,7.1,0,0,23804,8805,11.7,runs/2026-12-22-release-2.2.rst
2026-12-22T05:41,2026-12-20T05:33 with eco/ild_1.1.patch and grade/ild_900.patch and grade/ild_2.2.patch at 1.111 ns,sign-off --release (release 2.2; layout of run 05:13),28.8,0,7.1,0,0,23804,8805,11.7,runs/2026-12-22-release-2.2.rst
2026-12-22T06:11,2026-12-20T05:33 with eco/ild_1.1.patch and grade/ild_900.patch and grade/ild_2.2.patch at 1.111 ns,.ci/run rehearsal (clean clone of b2d1315; empty HOME; passed in 2648 s),,,,,,,,,runs/2026-12-22-release-2.2.rst
