run,level,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,die area (um2)
slice-floorplan-0,slice,floorplan repair,-4596,-14951294,not run,not run,not run,11599
slice-place-1,slice,detailed placement,0,0,not run,0,not run,11599
feed-place-1,feed,detailed placement,0,0,not run,0,not run,19409
top-place-1,top,detailed placement,0,0,not run,0,not run,84756
partition-cts-1,slice,clock tree,0,0,14.6,not run,not run,11599
partition-cts-1,feed,clock tree,0,0,12.9,not run,not run,19409
partition-route-1,slice,detailed route (stopped),0,0,15.0,0,813,11599
partition-route-1,feed,detailed route (DRT-0255),0.7,0,15.0,0,not run,19409
slice-signoff-1,slice,GDS,46.0,0,1.5,0,0,11599
top-cts-1,top,global route,-4.9,-4.9,15.0,0,not run,84756
feed-signoff-1,feed,GDS,24.5,0,-18.1,0,0,19409
feed-signoff-2,feed,GDS,24.5,0,3.2,0,0,19409
top-signoff-1,top,GDS,43.8,0,-180.5,0,not run,84756
top-signoff-2,top,GDS,43.8,0,7.3,0,not run,84756
slice-signoff-pass,slice,GDS,46.0,0,1.5,0,0,11599
feed-signoff-pass,feed,GDS,24.5,0,3.2,0,0,19409
top-cts-2,top,clock tree (five-stage trunk rejected),not run,not run,not run,not run,not run,84756
top-cts-3,top,clock tree,-126.7,-844.1,13.7,not run,not run,84756
top-cts-5,top,global route,0,0,15.0,0,not run,84756
top-signoff-3,top,GDS,86.4,0,7.5,0,not run,84756
slice-rebuild-1,slice,GDS,45.9,0,1.8,0,0,11599
feed-rebuild-1,feed,GDS,28.0,0,2.9,0,0,19409
top-signoff-5,top,GDS,-8.0,-8.0,9.8,0,3 (sampled windows),84756
top-signoff-6,top,GDS,25.0,0,6.8,0,2 (sampled windows),84756
top-signoff-7,top,GDS,20.9,0,11.5,0,0 (sampled windows),84756
make-signoff-1,slice,GDS,45.9,0,1.8,0,0,11599
make-signoff-1,feed,GDS,28.0,0,2.9,0,0,19409
make-signoff-1,top,GDS,20.9,0,11.5,0,0 (sampled windows),84756
slice-hold-margin-1,slice,global route,0,0,8.0 (estimate),0,not run,11599
scan-order-1,slice,GDS,65.8,0,6.3,0,0 (router),11599
scan-order-1,feed,GDS,27.6,0,3.7,0,0 (router),19409
top-clock-target-1,top,GDS,24.7,0,11.6,0,not run,84756
top-scan-ports-1,top,GDS,132.8,0,9.5,0,0 (sampled windows),84756
slice-eco-2,slice,ECO routed and signed off in part,41.7,0,11.6,not run,0,11599
slice-eco-3,slice,ECO detailed route (stopped),not run,not run,not run,not run,269 (router; stopped),11599
closure-1,slice,GDS,67.4,0,6.7,0,0,11599
closure-1,feed,GDS,25.2,0,1.2,0,0,19409
closure-1,top,GDS,124.2,0,6.0,0,0 (sampled windows),84756
closure-1,slice ECO,GDS,8.9,0,6.9,0,0,11599
closure-1,top ECO,GDS (streamed again),124.2,0,5.6,0,0 (sampled windows),84756
make-signoff-2,all levels,GDS and sign-off,8.9 (ECO'd slice),0,1.2 (feed),0,0 (sampled windows at the top),84756
make-signoff-3,all levels,stopped in the top's sign-off,17.8 (ECO'd slice),0,1.2 (feed),0,not run at the top,84756
make-signoff-4,all levels,GDS and sign-off (release 1.1 first candidate),17.8 (ECO'd slice),0,1.2 (feed),0,0 (sampled windows at the top),84756
slice-eco-5,slice,ECO detailed route (double spacing on M4),16.4,0,6.7,0,0 (router),11599
make-signoff-5,all levels,GDS and sign-off (release 1.1),16.4 (ECO'd slice),0,1.2 (feed),0,0 (sampled windows at the top),84756
make-signoff-6,all levels,GDS and sign-off (release 1.2 first candidate; record and feed clock slew failed),23.4 (feed),0,0.2 (ECO'd slice),0,0 (sampled windows at the top),84756
gated-build-2,feed and top,GDS and sign-off with --record (feed and top rebuilt with the clock fix),28.1 (feed),0,0.2 (ECO'd slice; from make-signoff-6),0,0 (feed; top not run),84756
make-signoff-7,all levels,GDS and sign-off (release 1.2; SIGNOFF PASS on all five configurations),28.1 (feed),0,0.2 (ECO'd slice),0,0 (sampled windows at every level),84756
make-signoff-8,all levels,GDS and sign-off (port changes; record failed at the feed and the tops and was renewed),6.7 (feed),0,0.2 (ECO'd slice),0,0 (sampled windows at every level),84756
make-signoff-9,all levels,GDS and sign-off (release 1.3; SIGNOFF PASS on all five configurations; databases byte-identical to make-signoff-8),6.7 (feed),0,0.2 (ECO'd slice),0,0 (sampled windows at every level),84756
