run,record,stage reached,setup WNS (ps),setup TNS (ps),hold WNS (ps),overflow (gcell edges),router DRC,cell and macro area (um2),utilization (%)
slice-tree-1,slice_tree_and_modes.rst,6_cts,29.7,0.0,10.0,,,3672,
slice-grt-1,slice_tree_and_modes.rst,7_grt (failed in SDC read),,,,,,,
slice-grt-2,slice_global_route.rst,7_grt,50.1,0.0,12.2,56,,3804,
slice-grt-3,slice_global_route.rst,7_grt,48.1,0.0,12.3,9,,3808,
slice-route-1,slice_global_route.rst,8_route (failed in fill),36.4,0.0,11.4,6,,,
slice-route-2,slice_global_route.rst,8_route,49.8,0.0,11.8,1,0,,
slice-final-1,slice_global_route.rst,final,60.7,0.0,11.1,3,0,,
slice-final-2,slice_global_route.rst,final,62.9,0.0,11.1,3,0,,
slice-final-3,slice_signoff_1.rst,final,61.1,0.0,11.2,0,0,,54.3
signoff-1,slice_signoff_1.rst,sign-off,62.1,0.0,9.7,,0,,54.3
slice-final-4,slice_signoff_1.rst,final,44.1,0.0,11.6,0,0,3780,53.8
signoff-2,slice_signoff_2.rst,sign-off,48.1,0.0,10.9,,0,,53.8
slice-final-5,slice_signoff_2.rst,final,45.9,0.0,11.5,0,0,3770,53.5
signoff-3,slice_signoff_2.rst,sign-off (stopped after electrical failed),45.9,0.0,11.5,,0,,53.5
slice-final-6,slice_signoff_2.rst,final (same checksums as slice-final-4),44.1,0.0,11.6,0,0,3780,53.8
signoff-4,slice_signoff_2.rst,sign-off (SIGNOFF PASS),48.1,0.0,10.9,,0,,53.8
