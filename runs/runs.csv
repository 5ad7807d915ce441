run,date,commit,level,stage,wns_setup_ps,tns_setup_ps,wns_hold_ps,overflow,drc,cells,utilisation_pct,note
depth20-place,2026-12-20,3f27c23+depth20,proj_tile,place,-36.1,-318.8,,,,22434,52.4,LIST_DEPTH trial; flow working copy; ideal clocks
depth22-place,2026-12-20,3f27c23+depth22,proj_tile,place,-54.2,-402.4,,,,23855,52.3,LIST_DEPTH trial; flow working copy; ideal clocks
depth24-place,2026-12-20,3f27c23+depth24,proj_tile,place,-53.6,-520.3,,,,26506,52.2,LIST_DEPTH trial; flow working copy; ideal clocks
tile-place-1,2026-12-20,6c6f282,proj_tile,place,17.1,0.0,,,,24297,51.7,SS with OCV and uncertainty; ideal clocks; 8 threads
tile-place-2,2026-12-20,see runs/placement.rst,proj_tile,place,38.2,0.0,,,,24139,51.9,SS with OCV and uncertainty; ideal clocks; tile_id registered
top-place-2,2026-12-20,see runs/placement.rst,proj_top,place,28.9,0.0,,0,,15098,,SS; ideal clocks; tile views from the tile's clock-tree database
tile-route-3,2026-12-21,535ed43,proj_tile,final,12.1,0.0,10.8,0,0,26555,56.5,SS setup and FF hold from sign-off (tile-signoff-3: SIGNOFF PASS); RTL of 3561751; see runs/first_pass.rst
top-cts-check,2026-12-21,535ed43,proj_top,cts,0.9,0.0,-12.6,,,,,clock-tree stage alone on top-route-1's placement; estimated wires; port registers 23.1 ps from their mean at SS
top-cts-corner,2026-12-21,7560f54,proj_top,cts,0.1,0.0,-14.4,,,,,clock-tree stage alone on top-route-1's placement; estimated wires; port registers 16.2/12.5/13.1 ps from their mean at SS/TT/FF
top-route-1,2026-12-21,242da84,proj_top,final,-5.6,-5.6,-69.7,0,0,18198,,flow's extraction; views of the tile before the list hold; see runs/first_pass.rst
top-grt-2,2026-12-21,7560f54,proj_top,grt,-50.8,-230.8,-43.0,0,,,,repeated H-tree balanced at three corners; views of tile-route-3; stopped at global routing; hold repair stopped with RSZ-0064
top-signoff-1p,2026-12-21,adbaab3,proj_top,signoff,-5.6,-5.6,-69.7,0,0,18198,,signoff --only layout and timing groups on top-route-1 with tile-route-2's views; 566 hold endpoints at FF; see runs/first_pass.rst
