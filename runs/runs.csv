run,level,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,die area (um2)
slice-floorplan-0,slice,floorplan repair,-4596,-14951294,not run,not run,not run,11599
slice-place-1,slice,detailed placement,0,0,not run,0,not run,11599
feed-place-1,feed,detailed placement,0,0,not run,0,not run,19409
top-place-1,top,detailed placement,0,0,not run,0,not run,84756
