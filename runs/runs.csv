run,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,area um2,utilization %
first_route functional mode only,final,50.6,0.0,5.0,0,0,22914,52
first_route all modes,final,80.3,0.0,12.5,0,0,22934,52
first_route port buffers,final,47.5,0.0,12.4,0,0,23008,52
