run,level,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2),sign-off setup (ps),sign-off hold (ps),record
lane-1,fvit_lane,final,4.2,0,8.4,0,0,13373,3.0,-10.8,lane-1.rst
lane-2,fvit_lane,final,6.1,0,6.0,0,0,13356,12.6,3.7,lane-2.rst
top-1,fvit_top,clock tree,,,,,,,,,top-trunk.rst
top-2,fvit_top,clock tree,14.9,0,10.3,,,160829,,,top-trunk.rst
top-3,fvit_top,clock tree,14.7,0,10.5,,,160825,,,top-trunk.rst
top-4,fvit_top,detailed route (stopped),49.0,0,11.0,0,566,,,,top-route-pins.rst
top-5,fvit_top,detailed route,63.5,0,10.1,0,522,,,,top-route-pins.rst
top-6,fvit_top,placement (stopped),-663.9,-100778,,,,,,,top-place-stages.rst
top-7,fvit_top,detailed route (stopped),24.7,0,9.8,0,232,,,,top-route-pins.rst
top-8,fvit_top,final,4.8,0,6.7,0,0,160994,-8.2,8.3,top-route-pins.rst
top-9,fvit_top,final,8.6,0,3.3,0,0,160956,,,top-place-stages.rst
top-10,fvit_top,final,25.3,0,9.9,0,0,160960,18.2,9.6,top-trunk.rst
top-11,fvit_top,final,19.8,0,9.6,0,0,160955,16.8,9.2,top-trunk.rst
top-12,fvit_top,final,19.8,0,9.6,0,0,160958,16.8,9.2,top-port-hold.rst
top-13,fvit_top,final,19.3,0,10.3,0,0,160947,,,top-grid.rst
top-14,fvit_top,final,30.0,0,9.9,0,0,,,,top-grid.rst
top-15,fvit_top,final,1.7,0,9.9,0,0,,,,top-grid.rst
top-16,fvit_top,final,5.0,0,9.9,0,0,,,,top-grid.rst
top-17,fvit_top,final,17.6,0,9.9,0,0,,,,top-grid.rst
top-18,fvit_top,final,45.0,0,10.1,0,0,161041,44.5,10.0,top-grid.rst
top-18-matches,fvit_top,ECO (release 1.1),10.7,0,10.0,0,0,161064,24.1,10.0,eco-matches.rst
lane-3,fvit_lane,final,6.1,0,6.0,0,0,13356,12.6,3.7,spares.rst
top-19,fvit_top,final,20.3,0,9.0,1,0,160988,,,spares.rst
lane-4,fvit_lane,final,0.1,0,8.4,2,0,13349,4.5,7.1,release-2.0.rst
top-20,fvit_top,final,37.3,0,10.2,1,0,161138,37.0,9.9,release-2.0.rst
top-20-status,fvit_top,metal-only ECO (release 2.1),34.2,0,10.2,0,0,161138,37.0,9.9,eco-status.rst
top-21,fvit_top,final,50.6,0,10.3,1,0,161018,,,layout-repairs.rst
lane-5,fvit_lane,final,12.0,0,8.2,1,0,13366,12.8,7.3,layout-repairs.rst
top-22,fvit_top,final,25.3,0,9.9,1,0,161088,,,layout-repairs.rst
lane-6,fvit_lane,final,0.8,0,10.1,3,0,13378,3.9,9.7,layout-repairs.rst
top-23,fvit_top,final,39.0,0,11.0,1,0,161094,,,layout-repairs.rst
top-24,fvit_top,final,34.4,0,10.5,1,0,161046,,,layout-repairs.rst
top-25,fvit_top,final,22.7,0,10.5,1,0,161059,,,layout-repairs.rst
top-26,fvit_top,final,60.5,0,10.0,3,0,161092,59.6,9.9,matching-repairs.rst
