run,netlist_cells,core_um,m5_width_um,m6_pitch_um,feed_model,power_mw,drop_vdd_pct,drop_vss_pct,wns_core_ps,wns_pb_ps,tns_core_ns,chains,equivalence,record,stage,hold_ps,overflow,drc,cell_area_um2
p01,85905,259.31x162.27,0.12,5.4,one point per strap and bump,84.5,3.19,3.41,-519.5,304.9,-1585.9,,not run (loop in RTL),place_grid.rst,,,,,
p02a,85905,259.31x162.27,0.12,5.4,points every 2 um under a 16 um pad,102,2.71,2.79,-384.0,316.3,-365.5,,not run,place_grid.rst,,,,,
p02b,85905,259.31x162.27,0.216,4.5,points every 2 um under a 16 um pad,102,2.09,1.80,-77.0,289.6,-46.5,,not run,place_grid.rst,,,,,
c03,66717,244.13x152.82,0.216,4.5,,,,,,,1248-1249,no answer after 18 min (x of the reference held to every value),equivalence.rst,,,,,,
c04,60550,244.13x152.82,0.216,4.5,,,,,,,1336-1337,equal in about 1 min (x of the reference any one value),equivalence.rst,,,,,,
p05,60550,239.49x149.85,0.216,4.5,points every 2 um under a 16 um pad,82.6,1.88,2.22,33.1,300.5,0.0,1336-1337,equivalent,place_first_closed.rst,,,,,
p06c,57859,239.49x149.85,0.216,4.545,one point under each bump,82.2,4.41,4.77,58.2,303.9,0.0,1336-1337,not run,place_feed.rst,,,,,
p06d,57859,239.49x149.85,0.216,4.545 (M7 11 pairs),one point under each bump,81.4,4.17,4.52,39.6,302.3,0.0,1336-1337,not run,place_feed.rst,,,,,
p06e,57859,239.49x149.85,0.312,4.5,points every 2 um under a 16 um pad,79.2,1.82,2.06,48.4,313.9,0.0,1336-1337,not run,place_feed.rst,,,,,
p06f,57859,239.49x149.85,0.216 at 2.7 um,4.5,points every 2 um under a 16 um pad,79.3,1.58,1.75,55.4,281.5,0.0,1336-1337,not run,place_feed.rst,,,,,
p07,57049,239.49x149.85,0.216 at 2.7 um,4.545,points every 2 um under a 16 um pad,84.1,1.78,1.90,33.5,291.0,0.0,1336-1337,equivalent,place_feed.rst,,,,,
r01,56773,239.49x149.85,0.216 at 2.7 um,4.545,points every 2 um under a 16 um pad,,,,50.7,,0.0,1294-1295,not run,route_first.rst,final (GDS),11.4,0,0,10252
r02,56773,239.49x149.85,0.216 at 2.7 um,4.545,points every 2 um under a 16 um pad,,,,62.9,,0.0,1294-1295,not run,route_clock_slew.rst,final (GDS),10.7,0,0,10078
r03,56773,239.49x149.85,0.216 at 2.7 um,4.545,points every 2 um under a 16 um pad,,,,68.8,,0.0,1294-1295,not run,route_kept_guides.rst,final (GDS),10.5,0,0,10078
r04,78719,239.49x149.85,0.216 at 2.7 um,4.545,points every 2 um under a 16 um pad,,,,12.5,254.3,0.0,1408-1409,equivalent (flow-check of design 3),route_backref.rst,final (GDS),12.1,0,0,12854
r05,78719,258.66x161.73,0.216 at 2.7 um,4.545,points every 2 um under a 16 um pad,59.6,1.56,1.57,52.3,269.2,0.0,1408-1409,equivalent (sign-off equiv),route_outline.rst,final (GDS),12.3,0,0,12926
r06,78719,258.66x161.73,0.216 at 2.7 um,4.545,points every 2 um under a 16 um pad,59.6,1.56,1.57,44.1,273.8,0.0,1408-1409,equivalent (sign-off equiv of release 1.1),route_outline.rst,final (GDS),11.9,0,0,12964
r07,78719,258.66x161.73,0.216 at 2.7 um,4.545,points every 2 um under a 16 um pad,,,,16.5 (flow routed),,,1408-1409,not run,recovery.rst,routed (flow only),,,,
r08,78719,258.66x161.73,0.216 at 2.7 um,4.545,points every 2 um under a 16 um pad,,,,48.5,,,1408-1409,not run,recovery.rst,final (GDS); sign-off slack and electrical only,-3.2,,,
r09,78719,258.66x161.73,0.216 at 2.7 um,4.545,points every 2 um under a 16 um pad,59.3,,,23.6,231.8,0.0,1408-1409,not run,recovery.rst,final (GDS); sign-off slack electrical power clocks only,5.6,,,
r10,78719,258.66x161.73,0.216 at 2.7 um,4.545,points every 2 um under a 16 um pad,59.3,1.56,1.57,31.5,238.4,0.0,1408-1409,equivalent (sign-off equiv of release 1.2),recovery.rst,final (GDS),6.2,0,0,12644
e01,79898,258.66x161.73,0.216 at 2.7 um,4.545,points every 2 um under a 16 um pad,59.3,1.56,1.57,31.6,238.4,0.0,1408-1412,equivalent (sign-off equiv of the ECO configuration),eco_list_limit.rst,ECO on r10 (GDS),6.2,0,0,12655
r11,81113,258.66x161.73,0.216 at 2.7 um,4.545,points every 2 um under a 16 um pad,59.3,,,32.1,213.7,,,not run,clock_gating.rst,final (GDS); sign-off slack clocks power only,6.0,,,
r12,76921,258.66x161.73,0.216 at 2.7 um,4.545,points every 2 um under a 16 um pad,57.274,,,35.8,224.8,,,not run,clock_gating.rst,final (GDS); sign-off slack power only,6.3,,,
r13,77109,258.66x161.73,0.216 at 2.7 um,4.545,points every 2 um under a 16 um pad,57.11,,,32.8,234.1,0.0,1409-1410,equivalent (sign-off equiv),clock_gating.rst,final (GDS),4.0,0,0,12324
r14,77109,258.66x161.73,0.216 at 2.7 um,4.545,points every 2 um under a 16 um pad,57.11,1.54,1.56,32.8,234.1,0.0,1409-1410,equivalent (sign-off equiv),clock_gating.rst,final (GDS),6.6,0,0,12325
r15a,96683,272.754x170.640,0.216 at 2.7 um,4.545,points every 2 um under a 16 um pad,58.675,,,14.8,,,,not run,wide_lanes_layout.rst,final (GDS); sign-off slack power only,5.3,,,
r15d,97755,272.754x170.640,0.216 at 2.7 um,4.545,points every 2 um under a 16 um pad,58.2,,,27.9,,,,not run,wide_lanes_layout.rst,final (GDS); sign-off slack power only,5.05,,,
r15g,97755,272.754x170.640,0.216 at 2.7 um,4.545,points every 2 um under a 16 um pad,58.516,,,30.0,,,1459-1460,not run,wide_lanes_layout.rst,final (GDS); sign-off slack power only,6.6,,,
r15l,99490,272.754x170.640,0.216 at 2.7 um,4.545,points every 2 um under a 16 um pad,58.617,,,33.5,,,1460-1461,not run,wide_lanes_layout.rst,final (GDS); sign-off slack power only,6.0,,,
r15m,99490,272.754x170.640,0.216 at 2.7 um,4.545,points every 2 um under a 16 um pad,58.525,,,33.3,,,1460-1461,not run,wide_lanes_layout.rst,final (GDS); sign-off slack power only,7.8,,,
r15n,99490,272.754x170.640,0.216 at 2.7 um,4.545,points every 2 um under a 16 um pad,58.076,1.57,1.52,30.4,251.8,0.0,1460-1461,equivalent (sign-off equiv at four times its time-outs),wide_lanes_layout.rst,final (GDS); whole sign-off in the release 1.5 checkout,7.7,0,0,16025.5
r16a,100131,272.754x170.640,0.216 at 2.7 um,4.545,points every 2 um under a 16 um pad,,,,-201.0,,-3.947,1463-1464,not run,release_1_6.rst,eco (stopped at the leakage stage's guard),,,,
r16b,100131,272.754x170.640,0.216 at 2.7 um,4.545,points every 2 um under a 16 um pad,58.396,,,29.9,,,1463-1464,equivalent (sign-off equiv),release_1_6.rst,final (GDS); whole sign-off in a clean checkout of its commit,5.8,,,16712.7
r16c,110298,272.754x170.640,0.216 at 2.7 um,4.545,points every 2 um under a 16 um pad,,,,-46.4,,,,not run,release_1_6.rst,eco (stopped by hand),,,,
r16d,100131,272.754x170.640,0.216 at 2.7 um,4.545,points every 2 um under a 16 um pad,,,,21.4,,,,not run,release_1_6.rst,leakage (stopped at its guard),,,,
r16e,104355,272.754x170.640,0.216 at 2.7 um,4.545,points every 2 um under a 16 um pad,,,,15.6,,,,not run,release_1_6.rst,final (GDS); flow figures only,,,,
r16f,104355,272.754x170.640,0.216 at 2.7 um,4.545,points every 2 um under a 16 um pad,58.265,,,32.0,,,,equivalent (equivalence tool on the stitched netlist; sign-off rtl failed),release_1_6.rst,final (GDS); sign-off slack power electrical rtl gatesim only,7.6,,,
r16g,103957,272.754x170.640,0.216 at 2.7 um,4.545,points every 2 um under a 16 um pad,58.23,,,30.2,,,,not run,release_1_6.rst,final (GDS); sign-off slack power size placement only,4.9,,,17014
r16h,103957,272.754x170.640,0.216 at 2.7 um,4.545,points every 2 um under a 16 um pad,58.23,,,30.2,,,,not run,release_1_6.rst,final (GDS); sign-off slack power only,4.9,,,
r16i,103948,272.754x170.640,0.216 at 2.7 um,4.545,points every 2 um under a 16 um pad,58.23,1.57,1.52,30.2,224.6,0.0,1483-1484,equivalent (sign-off equiv),release_1_6.rst,"final (GDS); whole sign-off in a clean checkout (release 1.5 outline, 50.1% placed; CI failed there)",8.1,0,0,17018
r16j,103948,278.100x173.880,0.216 at 2.7 um,4.545,points every 2 um under a 16 um pad,58.366,1.66,1.45,30.5,,0.0,1483-1484,equivalent (sign-off equiv),release_1_6.rst,final (GDS); whole sign-off in a clean checkout of 0777765,9.1,0,0,17443.2
r16k,100916,276.480x172.800,0.216 at 2.7 um,4.545,points every 2 um under a 16 um pad,,,,22.9,,,1483-1484,not run,release_1_6.rst,final (GDS); sign-off size and slack only,9.6,,,
r16l,103948,278.100x173.880,0.216 at 2.7 um,4.545,points every 2 um under a 16 um pad,,,,3.7,,,,not run,release_1_6.rst,eco (stopped at the leakage stage on an untouchable port buffer),12.2,,,
r16m,98602,278.100x173.880,0.216 at 2.7 um,4.545,points every 2 um under a 16 um pad,,,,-9.9,,,,not run,release_1_7.rst,global route (stopped in detailed routing),,,,
r16n,98602,278.100x173.880,0.216 at 2.7 um,4.545,points every 2 um under a 16 um pad,,,,1.2,,,,not run,release_1_7.rst,global route (stopped in detailed routing),,,,
r16o,98602,278.100x173.880,0.216 at 2.7 um,4.545,points every 2 um under a 16 um pad,,,,3.7,,,,not run,release_1_7.rst,final (GDS); flow figures only,12.3,,,17455.5
r16p,98602,278.100x173.880,0.216 at 2.7 um,4.545,points every 2 um under a 16 um pad,,,,22.4,,,,not run,release_1_7.rst,final (GDS); flow figures only,12.1,,,17155.0
r16q,98635,278.100x173.880,0.216 at 2.7 um,4.545,points every 2 um under a 16 um pad,,,,24.5,,,,not run,release_1_7.rst,final (GDS); flow figures only,12.0,,,17383.1
r16r,98602,278.100x173.880,0.216 at 2.7 um,4.545,points every 2 um under a 16 um pad,,,,-17.3,,,,not run,release_1_7.rst,clock tree only (from r16o's placement),,,,
r16s,98602,278.100x173.880,0.216 at 2.7 um,4.545,points every 2 um under a 16 um pad,,,,2.1,,,,not run,release_1_7.rst,global route only (from r16p's clock tree),,,,
r16t,98635,278.100x173.880,0.216 at 2.7 um,4.545,points every 2 um under a 16 um pad,,,,25.1,,,,not run,release_1_7.rst,final (GDS); eco stage's figures kept,12.2,,,17399.3
r16u,98635,278.100x173.880,0.216 at 2.7 um,4.545,points every 2 um under a 16 um pad,,,,24.5,,,,not run,release_1_7.rst,leakage (from r16t's placement); flow figures only,12.0,,,16800.8
r16v,98635,278.100x173.880,0.216 at 2.7 um,4.545,points every 2 um under a 16 um pad,,,,23.3,,,,not run,release_1_7.rst,leakage (from r16t's placement); flow figures only,12.0,,,16758.9
r16w,98635,278.100x173.880,0.216 at 2.7 um,4.545,points every 2 um under a 16 um pad,58.091,,,30.3,,,,not run,release_1_7.rst,finish (from r16t's placement); sign-off size slack power only,7.0,,,16523.7
r18a,99260,278.100x173.880,0.216 at 2.7 um,4.545,points every 2 um under a 16 um pad,,,,24.5,,,,not run,release_1_8.rst,leakage; flow figures only,12.0,,,16948.9
r18b,100300,278.100x173.880,0.216 at 2.7 um,4.545,points every 2 um under a 16 um pad,,,,-41.9,,,,not run,release_1_8.rst,eco (stopped); flow figures only,11.9,,,16743.3
r18c,99581,278.100x173.880,0.216 at 2.7 um,4.545,points every 2 um under a 16 um pad,58.151,1.65,1.45,31.8,201.8,0.0,1547-1548,equivalent (sign-off equiv),release_1_8.rst,final (GDS); whole sign-off in a clean checkout of 6088e4e,7.8,0,0,16526.6
r19a,100935,278.100x173.880,0.216 at 2.7 um,4.545,points every 2 um under a 16 um pad,,,,10.4,,,,not run,release_1_9.rst,leakage; first form of the dedup change; flow figures only,11.9,,,16899.8
r19b,100854,278.100x173.880,0.216 at 2.7 um,4.545,points every 2 um under a 16 um pad,58.215,1.66,1.45,31.8,,0.0,1549-1550,equivalent (sign-off equiv),release_1_9.rst,final (GDS); whole sign-off in a clean checkout of 5e89a91,9.7,0,0,16639.2
