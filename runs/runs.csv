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
place_03,tdma,7ec9ead1,place,-257.7,-765.4,197.1,0.0,-8.8,12,,15915.6,43.9,route_02.rst
cts_05,tdma,7ec9ead1,cts,21.0,0.0,225.6,0.0,9.6,,,17991.4,49.6,route_02.rst
cts_06,tdma,7ec9ead1,cts,24.9,0.0,185.1,0.0,10.0,,,17030.1,47.0,route_02.rst
route_02,tdma,7ec9ead1,route,11.1,0.0,177.9,0.0,11.2,12,0,17357.8,47.9,route_02.rst
route_03,tdma,7ec9ead1,route,20.6,0.0,167.8,0.0,10.3,20,0,17297.7,47.7,route_02.rst
route_04,tdma,7ec9ead1,route,12.0,0.0,219.9,0.0,10.2,19,0,17221.1,47.5,route_06.rst
route_05,tdma,7ec9ead1,route,7.6,0.0,238.3,0.0,10.2,13,0,17431.8,48.1,route_06.rst
place_04,tdma,9da1c4e5,place,-118.9,-3832.5,249.7,0.0,-8.9,27,,16095.6,43.7,route_06.rst
route_06,tdma,9da1c4e5,route,14.0,0.0,326.7,0.0,11.1,66,0,17433.5,47.3,route_06.rst
place_04,tdma_b,9da1c4e5,place,-52.1,-69.1,269.5,0.0,-8.9,30,,16128.9,47.5,route_06.rst
route_06,tdma_b,9da1c4e5,route,-0.6,-0.6,331.4,0.0,10.1,58,0,17721.1,52.2,route_06.rst
route_03,tdma,7ec9ead1,signoff,40.5,0.0,,,2.6,,,,,route_02.rst
route_06,tdma,9da1c4e5,signoff,40.5,0.0,337.7,0.0,3.9,,,17433.5,47.3,route_06.rst
route_07,tdma,9da1c4e5,route,12.5,0.0,326.7,0.0,10.6,66,0,17422.7,47.3,route_06.rst
route_07,tdma,d8494a2c,final,17.5,0.0,314.7,0.0,10.1,,0,17564.0,47.1,route_07.rst
route_07,tdma_b,d8494a2c,final,-15.8,-19.8,316.0,0.0,10.1,,0,17695.3,51.4,route_07.rst
route_08,tdma,9da1c4e5,route,14.0,0.0,326.7,0.0,10.1,49,0,17440.8,47.4,route_06.rst
route_09,tdma,d8494a2c,route,10.6,0.0,309.5,0.0,10.0,,0,17630.7,47.3,route_09.rst
route_09,tdma_b,d8494a2c,route,-9.7,-9.7,316.3,0.0,10.1,,0,17702.2,51.4,route_09.rst
route_10,tdma,d8494a2c,eco,18.0,0.0,322.5,0.0,9.7,,,17578.5,,route_09.rst
route_10,tdma_b,d8494a2c,eco,-9.0,-11.1,234.8,0.0,11.6,,,17793.0,,route_09.rst
route_12,tdma_b,a767b6d9,eco,1.3,0.0,291.2,0.0,11.6,,,17696.2,52.4,route_09.rst
route_13,tdma,a767b6d9,eco,19.0,0.0,298.2,0.0,6.3,,,17632.0,48.1,route_09.rst
route_12,tdma_b,a767b6d9,signoff,23.6,0.0,,,12.0,,,,,signoff_02.rst
route_13,tdma,a767b6d9,signoff,44.4,0.0,,,12.0,,,,,signoff_02.rst
route_14,tdma,a767b6d9,eco,19.2,0.0,298.2,0.0,11.8,,,17618.2,48.1,route_09.rst
route_10,tdma,d8494a2c,signoff,47.7,0.0,,,12.1,,,17579.0,,signoff_02.rst
route_15,tdma,a767b6d9,eco,0.1,0.0,295.0,0.0,11.4,,,17618.4,48.1,route_15.rst
route_12,tdma_b,a767b6d9,signoff,23.6,0.0,,,12.0,,,17696.0,,signoff_04.rst
route_15,tdma,a767b6d9,signoff,21.3,0.0,,,12.1,,,,,signoff_04.rst
route_16,tdma,a767b6d9,eco,-11.6,-36.3,310.1,0.0,12.4,,0,17369.9,47.4,route_16.rst
route_16,tdma_b,a767b6d9,eco,-11.7,-11.7,305.1,0.0,10.3,,0,17504.8,51.8,route_16.rst
route_16,tdma,a767b6d9,signoff,24.9,0.0,,,12.0,,0,17369.9,,signoff_06.rst
route_16,tdma_b,a767b6d9,signoff,23.7,0.0,,,12.0,,0,17504.8,,signoff_06.rst
route_19,tdma,6c590432,signoff,17.4,0.0,,,8.1,,,,,route_20.rst
route_19,tdma_b,6c590432,signoff,-0.04,-0.04,,,11.9,,,,,route_20.rst
route_20,tdma,6c590432,eco,10.5,0.0,318.1,0.0,8.5,,,17901.0,48.9,route_20.rst
route_20,tdma_b,6c590432,eco,-10.2,-12.0,315.1,0.0,12.6,,,18161.1,53.8,route_20.rst
route_20,tdma,6c590432,signoff,46.3,0.0,,,11.7,,,,,route_20.rst
route_20,tdma_b,6c590432,signoff,28.3,0.0,,,12.4,,,,,route_20.rst
signoff_07,tdma,6c590432,signoff,46.3,0.0,,,11.7,,,,,signoff_07.rst
signoff_07,tdma_b,6c590432,signoff,28.3,0.0,,,12.4,,,,,signoff_07.rst
signoff_08,tdma,6c590432,signoff,46.3,0.0,,,11.7,,0,17901.0,,signoff_08.rst
signoff_08,tdma_b,6c590432,signoff,28.3,0.0,,,12.4,,0,18161.1,,signoff_08.rst
signoff_09,tdma,6c590432,signoff,46.3,0.0,,,11.7,,0,17901.0,,signoff_09.rst
signoff_09,tdma_b,6c590432,signoff,28.3,0.0,,,12.4,,0,18161.1,,signoff_09.rst
route_21,tdma,6c590432,eco,1.7,0.0,331.6,0.0,10.3,,,18134.8,48.7,route_21.rst
route_21,tdma_b,6c590432,eco,-31.1,-390.2,285.4,0.0,8.6,,,18080.5,52.5,route_21.rst
route_21,tdma,6c590432,signoff,29.2,0.0,,,10.4,,,,,route_21.rst
route_21,tdma_b,6c590432,signoff,22.0,0.0,,,8.9,,,,,route_21.rst
signoff_10,tdma,6c590432,signoff,29.2,0.0,,,10.4,,0,18134.8,,signoff_10.rst
signoff_10,tdma_b,6c590432,signoff,22.0,0.0,,,8.9,,0,18080.5,,signoff_10.rst
signoff_11,tdma,cab49c53,slack,32.0,0.0,,,11.8,55,0,18086.6,48.5,signoff_11.rst
signoff_11,tdma_b,cab49c53,slack,26.1,0.0,,,11.3,596,0,18040.2,52.4,signoff_11.rst
signoff_12,tdma,cab49c53,signoff,32.0,0.0,,,11.8,,0,18086.6,,signoff_12.rst
signoff_12,tdma_b,cab49c53,signoff,26.1,0.0,,,11.3,,0,18040.2,,signoff_12.rst
route_22,tdma_b,6beb029f,final,15.8,0.0,,,12.1,,0,17985.3,52.9,signoff_13.rst
signoff_13,tdma,6beb029f,signoff,20.5,0.0,,,11.9,,0,17632.3,,signoff_13.rst
signoff_13,tdma_b,6beb029f,signoff,25.7,0.0,,,11.9,,0,17985.3,,signoff_13.rst
arbiter_01,tdma,3cedc840,floorplan,,,,,,,,16373.5,43.2,arbiter_01.rst
arbiter_01,tdma,ccab3331,floorplan,,,,,,,,16341.3,43.1,arbiter_01.rst
arbiter_01,tdma,6e6d47e4,floorplan,,,,,,,,16230.3,42.8,arbiter_01.rst
arbiter_01,tdma,6e6d47e4,route,8.0,0.0,344.7,0.0,10.0,,,18237.5,48.1,arbiter_01.rst
arbiter_01,tdma,6e6d47e4,eco,-18.9,-115.5,346.2,0.0,5.2,,,18266.4,48.2,arbiter_01.rst
arbiter_01,tdma,6e6d47e4,slack,13.8,0.0,,,11.5,,,,,arbiter_01.rst
arbiter_01,tdma_b,6e6d47e4,route,8.3,0.0,224.0,0.0,10.0,,,18227.2,52.6,arbiter_01.rst
arbiter_01,tdma_b,6e6d47e4,eco,-4.3,-4.3,224.1,0.0,12.3,,,18313.7,52.8,arbiter_01.rst
signoff_14,tdma,6e6d47e4,signoff,15.4,0.0,,,11.2,,,,,signoff_14.rst
signoff_14,tdma_b,6e6d47e4,signoff,18.4,0.0,,,12.2,,,,,signoff_14.rst
signoff_15,tdma,6e6d47e4,signoff,12.4,0.0,,,12.0,,0,18264.9,,signoff_15.rst
signoff_15,tdma_b,6e6d47e4,signoff,29.3,0.0,,,11.9,,0,18303.9,,signoff_15.rst
signoff_16,tdma,b1918a79,signoff,21.3,0.0,,,11.6,,0,19212.6,,signoff_16.rst
signoff_16,tdma_b,b1918a79,signoff,22.8,0.0,,,12.3,,0,19381.4,,signoff_16.rst
signoff_17,tdma,b1918a79,signoff,21.8,0.0,,,11.8,,0,19195.1,,signoff_17.rst
