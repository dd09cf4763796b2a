run,design,netlist,stage,wns_dma_ps,tns_dma_ps,wns_fabric_ps,tns_fabric_ps,hold_wns_ps,overflow_tracks,drc,cell_area_um2,utilization_pct,record
place_01,tdma,3a9a12d1,place,-124.5,-36698.6,224.6,0.0,-9.8,2,,15878.1,44.0,place_01.rst
place_01,tdma_b,3a9a12d1,place,-36.2,-130.6,259.8,0.0,-9.5,14,,15916.0,47.8,place_01.rst
cts_01,tdma,3a9a12d1,cts,-1.6,-1.6,266.1,0.0,12.8,,,17858.9,49.5,cts_01.rst
cts_02,tdma,3a9a12d1,cts,12.3,0.0,253.8,0.0,9.5,,,17951.4,49.7,cts_01.rst
cts_03,tdma,3a9a12d1,cts,4.9,0.0,253.8,0.0,10.0,,,17752.1,49.2,cts_01.rst
route_01,tdma,3a9a12d1,route,16.5,0.0,218.9,0.0,10.3,2,0,18053.5,50.0,cts_01.rst
place_02,tdma,3a9a12d1,place,-123.3,-36144.8,223.8,0.0,-9.8,0,,15877.7,44.0,place_01.rst
place_02,tdma_b,3a9a12d1,place,-37.3,-129.3,260.1,0.0,-9.6,19,,15915.3,47.8,place_01.rst
cts_04,tdma,3a9a12d1,cts,0.1,0.0,265.0,0.0,9.6,,,17855.8,49.5,cts_01.rst
