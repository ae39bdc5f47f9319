run,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,area um2,utilization %
first_placement trial outline 163 x 213 um,placement,-101.2,-1139,,,,,65
placement after reset and AHB-Lite fixes,placement,-487.9,-13499,,,,22311,36
placement after page increment fix,placement,-117.5,-3257,,,,22318,51
placement after staging and tracker fixes,placement,-53.1,-241,,,,22427,51
first_route functional mode only,final,50.6,0.0,5.0,0,0,22914,52
first_route all modes,final,80.3,0.0,12.5,0,0,22934,52
first_route port buffers,final,47.5,0.0,12.4,0,0,23008,52
frozen outline A,final,88.5,0.0,10.2,0,0,23016,54
frozen outline B bump array and SRAM clock buffers,final,103.9,0.0,4.7,0,0,23021,54
frozen outline C1 macro straps at 1.68 um,final,84.6,0.0,4.0,0,0,23015,54
frozen outline C macro straps at 1.12 um,final,90.4,0.0,3.6,0,0,23037,54
frozen outline D mesh straps at 1.96 um,final,85.6,0.0,5.4,0,0,23001,54
closure run from a clean checkout (layout D rebuilt),final,85.6,0.0,5.4,0,0,23001,54
link window RTL fix trial (not adopted),final,76.6,0.0,13.8,0,0,22933,54
release run from a clean checkout (layout D rebuilt),final,85.6,0.0,5.4,0,0,23001,54
1.1 collar gates only on the 1.0 outline,final,62.0,0.0,9.6,0,,22826,53
1.1 fully gated on the 1.0 outline,final,58.6,0.0,9.4,0,0,22580,53
1.1 outline first whole sign-off (005c949),final,65.5,0.0,9.3,0,0,22456,54
1.1 packed tables with 10 ps repair margin,final,41.7,0.0,10.1,0,,22556,54
1.1 release layout with 60 ps repair margin (656caaa),final,102.4,0.0,7.8,0,0,22585,54
1.1 shift constraints without values on the gates' pins (9dfe528),final,139.0,0.0,10.4,0,0,22585,54
1.2 link-window ECO on the 1.1 routed database (ed729f7 and later),final,139.0,0.0,10.4,0,0,22586,54
1.3 reset-window ECO on the 1.2 routed database (5f5bdc5 and later),final,139.0,0.0,10.4,0,0,22588,54
1.4 speed ECO on the 1.3 routed database (66ba3f8 and later),final,189.6,0.0,10.4,0,0,22588,54
1.4 speed ECO at 1,066.7 MHz in the stage's own timing (66ba3f8 and later),final,55.1,0.0,10.4,0,0,22588,54
2.0 run 1 flow of 1.1 at 937.5 ps with the spare stage (pins moved),final,59.2,0.0,7.5,0,0,22735,54
2.0 run 2 spare flops' clock pins tied,global route,,,,1,,22753,54
2.0 run 3 up to 2 tracks over after the repair (pins moved),final,57.2,0.0,15.2,1,0,22891,55
2.0 run 4 pins from the committed pin order,final,19.9,0.0,17.6,0,0,22905,55
2.0 run 5 hold repair keeps 55 ps of setup and LVT swaps in the ECO stage,final,50.1,0.0,11.1,0,0,22903,55
2.0 run 6 hold padded to 10 ps,final,33.0,0.0,11.5,0,0,22806,54
2.0 run 7 root cells for 1.4's insertion,final,49.2,0.0,5.1,0,0,22796,54
2.0 run 8 LVT delay cells only (stopped),route,31.7,0.0,4.8,0,0,22927,55
2.0 run 9 RVT delay cells again (stopped),route,38.0,0.0,5.4,0,0,22665,54
2.0 run 10 hold padded to 5 ps,final,42.3,0.0,8.8,0,0,22738,54
2.0 run 11 swap stage on run 10 (4696422 and later),final,55.1,0.0,8.8,0,0,22738,54
2.0 run 12 repaired RTL with run 11's root cells,final,49.8,0.0,5.7,0,0,22679,54
2.0 run 13 root cells chosen again,final,55.2,0.0,5.9,0,0,22686,54
2.0 run 14 ahb_hwdata[5] padded in the ECO stage,final,55.2,0.0,10.3,0,0,22821,54
