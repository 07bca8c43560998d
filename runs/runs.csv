run,stage,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2)
first_placement (scan_en held),place,-4.6,-4.6,29.8,,,17775.2
first_placement (scan_en free in the flow),place,-160.1,-42114.6,29.4,0.30%,,17831.2
place 661fe53 (clean clone after CI),place,-9.9,-24.1,29.5,,,17752.6
first full pass d98ff4c (scan stitched; ideal clocks),place,-80.1,-24638.2,13.7,,,17801.7
first full pass d5486bf (clock tree; placement parasitics; both corners),cts,0.1,0.0,15.0,,,
first full pass d5486bf (global route parasitics; both corners),grt,-9.2,-119.5,15.0,0.00%,,
first full pass d5486bf (signoff; extracted; SS setup and SS shift hold),route,-14.4,-29.0,-147.6,,2,19781
place 7dbaa99 (4 lanes; scan stitched; ideal clocks),place,-57.2,-2249.4,14.4,,,16516.3
place 650a556 (4 lanes; scan stitched; ideal clocks),place,14.9,0.0,12.9,,,16291.2
place d50c014 (4 lanes; scan stitched; ideal clocks; RTL frozen),place,44.4,0.0,10.3,,,16252.1
clock tree 7dbaa99 (trunk and H to eight taps; placement parasitics; both corners),cts,11.3,0.0,15.0,,,
place 4b644c7 (paired-strap grid; RTL of d50c014; ideal clocks),place,36.1,0.0,9.9,,,16251.8
trial 4b644c7 (trunk and H; placement parasitics; both corners),cts,,,,,,
trial 4b644c7 (global route parasitics after repair; both corners),grt,10.5,0.0,,0.00%,,
trial 4b644c7 (detailed route stopped at iteration 60; Rect Only on M5 of the clock H),route,,,,,24-64,
full pass 486e0bf (global route parasitics after repair; both corners),grt,10.2,0.0,,0.00%,,
full pass 486e0bf (detailed route; 12 threads; iteration 10),route,,,,,0,
full pass 486e0bf (sign-off; SS func setup; FF hold),signoff,11.6,0.0,7.0,,0,17202.3
closing pass 424e67f (global route parasitics after repair; both corners),grt,10.3,0.0,,0.00%,,
closing pass 424e67f (detailed route; 12 threads; iteration 12),route,,,,,0,
closing pass 424e67f at 7fee013 (sign-off; SS func setup; FF hold),signoff,22.3,0.0,2.9,,0,17234.9
clock tree ad486e1 (split pclk leaf; global route parasitics after repair; both corners),grt,10.3,0.0,,0.00%,,
verdict run db492a9 (global route parasitics after repair; both corners),grt,10.3,0.0,,0.00%,,
verdict run db492a9 (detailed route; 12 threads; iteration 19),route,,,,,0,
verdict run db492a9 at 910a3d1 (sign-off; SS func setup; FF hold),signoff,22.3,0.0,1.5,,0,17235.4
fanout limit 0ca045e (global route parasitics after repair; both corners),grt,10.3,0.0,,0.00%,,
fanout limit 0ca045e (detailed route; 12 threads; routed ECO's reading: 3043 slew violations),route,11.4,,2.9,,0,
global route of the verdict run db492a9 rebuilt (make grt; 8 threads; grt-report SS setup; FF hold),grt,8.3,,10.3,0.00%,,
fitted wire figures c6617b8 (worktree; 8 threads; grt-report SS setup; FF hold),grt,-3.7,,14.6,0.00%,,
verdict run ed14731 (global route; the worktree's database; grt-report SS setup; FF hold),grt,-3.7,,14.6,0.00%,,
verdict run ed14731 (detailed route; 12 threads; iteration 10),route,,,,,0,
verdict run ed14731 (sign-off; SS func setup; FF hold),signoff,11.1,0.0,5.8,,0,17555.9
ICGx8DC swap 1b3b3f0 (worktree; 4 threads; tree stage; latest clk register 404.9 ps against 398.7),cts,,,,,,
ICG clone groups of 16 (worktree only; 4 threads; tree stage; latest clk register 398.9 ps against 398.7),cts,,,,,,
clock nets on M6 and M7 (worktree; from the floorplan; 8 threads; grt-report SS setup; FF hold; clk latest 383.3 ps against 421.3 at SS),grt,10.3,,14.6,0.00%,,
clock nets on M6 and M7 bef13c2 (clean clone; make final and check-clock; clk insertion 331.6 ps SS; ECO reading setup and FF hold),route,13.4,,3.0,,0,
verdict run 9c002a5 (detailed route; 12 threads; iteration 11; routed ECO's reading of setup and FF hold),route,13.4,,3.0,,0,
verdict run 9c002a5 of release 1.1 (sign-off; SS func setup; FF hold),signoff,12.2,0.0,3.6,,0,17543.6
release run of release 1.1 (signoff run --release on the verdict run's database; SS func setup; FF hold),signoff,12.2,0.0,3.6,,0,17543.6
plain sign-off of the release commit e485412 (make signoff without --record; SS func setup; FF hold),signoff,12.2,0.0,3.6,,0,17543.6
verdict run 0b0c026 of release 1.2 (sign-off; SS func setup; FF hold; final database equal to 1.1's),signoff,12.2,0.0,3.6,,0,17543.6
release run of release 1.2 (signoff run --release on the verdict run's database; SS func setup; FF hold),signoff,12.2,0.0,3.6,,0,17543.6
plain sign-off of the release commit 834a051 (make signoff without --record; SS func setup; FF hold),signoff,12.2,0.0,3.6,,0,17543.6
1.2 rebuilt on the development build of the watermark ECO (signoff run --record; SS func setup; FF hold; runs/signoff.csv unchanged),signoff,12.2,0.0,3.6,,0,17543.6
watermark ECO first route (incremental global route window; 756 new nets left without wires),route,,,,,0,
watermark ECO with a 30% slew margin (detailed route; 12 threads; iteration 10; 1064 nets),route,,,,,0,
watermark ECO sign-off with a 30% slew margin (SS func setup; FF hold),signoff,-14.1,-18.0,3.6,,0,17634.7
watermark ECO with a 40% slew margin (detailed route; 12 threads; iteration 7; 1079 nets),route,,,,,0,
watermark ECO sign-off with a 40% slew margin (SS func setup; FF hold; nets rerouted 1637 open),signoff,12.1,0.0,3.6,,0,17637.2
layout of 84db2d3 with the frame-start and sample_last repairs (detailed route; 12 threads; iteration 10),route,,,,0,0,
verdict run of 84db2d3's layout (sign-off at 0364003; SS func setup; FF func hold),signoff,13.4,0.0,0.6,,0,17489.4
verdict run of 84db2d3's layout (shift mode with scan_en timed; SS setup; FF hold; both pending),signoff,-280.1,-16720.0,-3.9,,0,17489.4
scan enable tree trial on 84db2d3's placed design (make scan-enable-trial; latest SE pin 5913 ps before and 908 ps after),place,,,,,,
