run,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,area um2,utilization %
first_placement trial outline 163 x 213 um,placement,-101.2,-1139,,,,,65
placement after reset and AHB-Lite fixes,placement,-487.9,-13499,,,,22311,36
placement after page increment fix,placement,-117.5,-3257,,,,22318,51
placement after staging and tracker fixes,placement,-53.1,-241,,,,22427,51
first_route functional mode only,final,50.6,0.0,5.0,0,0,22914,52
first_route all modes,final,80.3,0.0,12.5,0,0,22934,52
first_route port buffers,final,47.5,0.0,12.4,0,0,23008,52
