run,level,rtl,stage,cells,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,minutes,record
synth-slice-1,iotlb_slice,37f1c89,synth,22145,,,,,,,2860,0.4,first_synthesis.rst
synth-top-1,edasich_iommu,37f1c89,synth,58288,,,,,,,7523,1.8,first_synthesis.rst
place-slice-1,iotlb_slice,37f1c89,place,22462,53,-142.1,-1775,not timed,not routed,not run,9057,4.4,slice_first_placement.rst
synth-slice-2,iotlb_slice,8ba035a,synth,22798,,,,,,,2921,0.9,first_synthesis.rst
synth-top-2,edasich_iommu,8ba035a,synth,46384,,,,,,,6328,1.3,first_synthesis.rst
place-slice-2,iotlb_slice,8ba035a,place,,53,-104.9,-1871,not timed,not routed,not run,,6.0,slice_first_placement.rst
pdn-top-1,edasich_iommu,8ba035a,pdn,46384,,,,,,,,1.5,power_grid_edges.rst
gplace-top-1,edasich_iommu,8ba035a,gplace,,,-268.2,-234421,not timed,,not run,,13.7,
synth-context-1,context_partition,ac75494,synth,95521,,,,,,,11389,3.5,first_synthesis.rst
place-slice-3,iotlb_slice,8ba035a,place,23457,53,-142.5,-2115,not timed,not routed,not run,9210,2.0,slice_first_placement.rst
gplace-context-1,context_partition,ac75494,gplace,,51.2,-253.3,-628384,not timed,,not run,,22,context_first_placement.rst
place-context-1,context_partition,ac75494,place,,52,-124.3,-332571,not timed,not routed,not run,22119,9,context_first_placement.rst
place-slice-4,iotlb_slice,dfe7f3f,place,22619,53,-74.7,-3551,not timed,not routed,not run,9172,2.0,slice_first_placement.rst
gplace-top-2,edasich_iommu,8ba035a + abstracts,gplace,,,-437.1,-293445,not timed,,not run,,12,top_first_placement.rst
place-top-1,edasich_iommu,8ba035a + abstracts,place,,74,-232.1,-211357,not timed,not routed,not run,122557,9,top_first_placement.rst
gplace-context-2,context_partition,dfe7f3f,gplace,90332,,-274.3,-11467,not timed,,not run,,,context_first_placement.rst
place-context-2,context_partition,dfe7f3f,place,90332,51,-127.3,-1556,not timed,not routed,not run,21444,,context_first_placement.rst
place-top-2,edasich_iommu,dfe7f3f,place,46493,74,-260.4,-235010,not timed,not routed,not run,121168,16,top_first_placement.rst
place-slice-5,iotlb_slice,640a6f0,place,22492,53.4,-61.3,-1380,not timed,not routed,not run,9167,,flow_640a6f0.rst
place-context-3,context_partition,640a6f0,place,76635,51.5,-120.0,-1842,not timed,not routed,not run,20214,,flow_640a6f0.rst
place-top-3,edasich_iommu,640a6f0,place,32734,73.6,-32.0,-383,not timed,not routed,not run,118243,,flow_640a6f0.rst
place-slice-6,iotlb_slice,ac83d43,place,22041,53,-28.6,-849,not timed,not routed,not run,9151,,flow_throughput.rst
place-context-4,context_partition,ac83d43,place,70884,51,-83.2,-1126,not timed,not routed,not run,19569,,flow_throughput.rst
place-top-4,edasich_iommu,ac83d43,place,29492,74,-110.7,-876,not timed,not routed,not run,117334,,flow_throughput.rst
place-top-5,edasich_iommu,5b56f03,place,29492,74,-77.8,-1043,not timed,not routed,not run,,,flow_throughput.rst
place-slice-7,iotlb_slice,8c6aeef,place,22638,53,-43.0,-1290,not timed,not routed,not run,9159,,flow_throughput.rst
place-context-5,context_partition,8c6aeef,place,92209,51,-89.4,-3239,not timed,not routed,not run,22123,,flow_throughput.rst
place-top-6,edasich_iommu,8c6aeef,place,32586,74,-95.7,-1107,not timed,not routed,not run,123135,,flow_throughput.rst
place-slice-8,iotlb_slice,6022a87,place,22336,53,-31.1,-710,not timed,not routed,not run,9156,,flow_channel_gates.rst
place-context-6,context_partition,6022a87,place,92067,51,-48.5,-618,not timed,not routed,not run,21986,,flow_channel_gates.rst
place-top-7,edasich_iommu,6022a87,place,32654,74,29.8,0,not timed,not routed,not run,122897,,flow_channel_gates.rst
place-slice-9,iotlb_slice,ba0d1ab,place,22082,53,-17.9,-157,not timed,not routed,not run,9122,,context_area.rst
place-context-7,context_partition,ba0d1ab,place,59354,52,-41.9,-2302,not timed,not routed,not run,19528,,context_area.rst
cts-slice-1,iotlb_slice,0e0ba5f,cts,,56,-48.3,-8370,-29.1,,,9686,8,slice_first_route.rst
groute-slice-1,iotlb_slice,0e0ba5f,groute,,57,-58.5,-10438,-31.0,0,,9716,12,slice_first_route.rst
route-slice-1,iotlb_slice,0e0ba5f,route,,,-57.6,-10245,-27.2,0,1,,45,slice_first_route.rst
cts-context-1,context_partition,b57d9ed,cts,,56,-320.7,-357592,-64.6,,,23937,20,context_clock_gates.rst
groute-context-1,context_partition,b57d9ed,groute,,,-1251.5,-1543927,-275.8,0,not run,,10,context_clock_gates.rst
cts-context-2,context_partition,4089112,cts,58738,,-57.7,-96802,-43.2 (FF),not routed,not run,,,context_gate_tree.rst
groute-context-1,context_partition,4089112,groute,58738,,-210.2 (before repair),,,0,not run,,,context_gate_tree.rst
place-slice-s3a,iotlb_slice,d293f55,place,,53,-17.5,-143,not timed,not routed,not run,,8,port_registers.rst
place-context-s3a,context_partition,d293f55,place,,,-49.6,-18715,not timed,not routed,not run,,20,port_registers.rst
place-slice-s3b,iotlb_slice,d293f55,place,,,-2.1,-17,not timed,not routed,not run,,8,port_registers.rst
place-context-s3b,context_partition,d293f55,place,,,-77.1,-5552,not timed,not routed,not run,,20,port_registers.rst
cts-slice-s3b,iotlb_slice,d293f55,cts,,57,-35.2,-2078,-20.4 (FF),not routed,not run,9731,10,port_registers.rst
cts-context-s3b,context_partition,d293f55,cts,,57,-52.3,-16201,-31.8 (FF),not routed,not run,21422,60,port_registers.rst
groute-slice-s3b,iotlb_slice,d293f55,groute,,57,-90.0,-14223,-0.5 (FF),95 (kept),not run,9801,35,port_registers.rst
groute-context-s3b,context_partition,d293f55,groute,,58,-600.1,-587742,-125.4 (FF),0,not run,21572,45,port_registers.rst
route-slice-s3b,iotlb_slice,d293f55,route,,,,,,,1 after 43 passes (stopped),,,port_registers.rst
route-context-s3b,context_partition,d293f55,route,,,,,,,37517 after the first pass (stopped),,,port_registers.rst
place-top-trial,edasich_iommu,d293f55,place,32511,,+45.9 (estimate),0,not timed,not routed,not run,117178,4,top_clock_trial.rst
route-slice-s4,iotlb_slice,d293f55,route,,57,-44.6,-2292,-24.5 (FF),0,0 after 8 passes,9755,67,routability_placement.rst
signoff-slice-s4,iotlb_slice,d293f55,signoff,20001,,-34.2,,-25.9 (FF),,drc pass,4074,19,routability_placement.rst
groute-context-s4,context_partition,d293f55,groute,,57,-103.5,-134649,-71.1 (FF),0,not run,21478,56,routability_placement.rst
route-context-s4,context_partition,d293f55,route,,57,-98.3,-94069,-59.6 (FF),0,0 after 17 passes,21478,137,routability_placement.rst
eco-slice-trial,iotlb_slice,d293f55,eco,,,,,,,stopped (DRT-1231),,,slice_eco_trial.rst
place-top-s4,edasich_iommu,d293f55,place,41754,,-210.4 (ideal clocks),-1343,not timed,not routed,not run,,3,top_clock_taps.rst
cts-top-s4,edasich_iommu,d293f55,cts,,75,-340.3,-14748,-157.4 (FF),not routed,not run,119184,48,top_clock_taps.rst
groute-top-s4,edasich_iommu,d293f55,groute,,,,,,still removing overflow after 41 of 50 extra iterations (stopped),not run,,>100,top_clock_taps.rst
groute-top-s5-probe,edasich_iommu,d293f55,groute,,,,,,38729 after 30 extra iterations (no tree rule; stopped),not run,,25,top_strip_routing.rst
place-top-s5a,edasich_iommu,d293f55,place,43079,,-692.2 (ideal clocks),-183259,not timed,not routed,not run,,12,top_strip_routing.rst
groute-top-s5b,edasich_iommu,d293f55,groute,,74,-1005.8 (before repair),-229482,-442.3 (FF),0,not run,,35,top_strip_routing.rst
place-top-s5,edasich_iommu,d293f55,place,42084,73,-7.4 (ideal clocks),-83,not timed,not routed,not run,117358,14,top_strip_routing.rst
cts-top-s5,edasich_iommu,d293f55,cts,,74,-101.1,-14772,-69.2 (FF),not routed,not run,119419,49,top_strip_routing.rst
groute-top-s5,edasich_iommu,d293f55,groute,,74,-284.6,-38044,-124.5 (FF),0,not run,119498,17,top_strip_routing.rst
route-slice-s6,iotlb_slice,d293f55,route,28810,57,-44.6,-2292,-24.5 (FF),0,0 after 8 passes,9755,37,top_first_route.rst
signoff-slice-s6,iotlb_slice,d293f55,signoff,20001,,-34.2,,-25.9 (FF),,drc pass,4074,32,top_first_route.rst
route-context-s6,context_partition,d293f55,route,81224,57,-98.3,-94069,-59.6 (FF),0,0 after 17 passes,21478,80,top_first_route.rst
signoff-context-s6,context_partition,d293f55,signoff,,,-75.4,,-40.4 (FF),,drc pass,,86,top_first_route.rst
cts-top-s6,edasich_iommu,d293f55,cts,,74,-101.0,-11663,-41.6 (FF),not routed,not run,119439,19,top_first_route.rst
groute-top-s6,edasich_iommu,d293f55,groute,,74,-106.3,-11842,-73.0 (FF),0,not run,119480,20,top_first_route.rst
route-top-s6,edasich_iommu,d293f55,route,56040,74,-137.3,-31370,-50.0 (FF),0,0,119480,33,top_first_route.rst
cts-slice-trial-s7,iotlb_slice,d293f55,cts,,56,-27.8,-990,-47.0 (FF),not routed,not run,9538,9,hold_buffers.rst
cts-slice-s7,iotlb_slice,d293f55,cts,,56,-49.2,-1084,-11.2 (FF),not routed,not run,9542,5,hold_buffers.rst
groute-slice-s7,iotlb_slice,d293f55,groute,,56,-36.8,-1563,-21.7 (FF),0,not run,9558,9,hold_buffers.rst
route-slice-s7,iotlb_slice,d293f55,route,,56,-30.7,-1466,-23.4 (FF),0,0 after 4 passes,9558,52,flow_signoff_correlation.rst
eco-slice-s7,iotlb_slice,d293f55,eco,25398,56,-34.7,-1661,-14.5 (FF),0,0 after 4 passes,9559,37,flow_signoff_correlation.rst
eco-context-s7,context_partition,d293f55,eco,81230,57,-75.4,-78864,-23.9 (FF),0,0 after 4 passes,21478,39,flow_signoff_correlation.rst
cts-top-trial-s7,edasich_iommu,d293f55,cts,,,-20.2,-94,+3.2 (FF),not routed,not run,,13,top_completion_floorplan.rst
groute-top-trial-s7,edasich_iommu,d293f55,groute,,,,,,still removing overflow after 47 of 50 extra iterations (stopped),not run,,125,top_completion_floorplan.rst
signoff-slice-s7,iotlb_slice,d293f55,signoff,25398,,-34.7,,-14.5 (FF),,drc pass,,27,flow_signoff_correlation.rst
signoff-context-s7,context_partition,d293f55,signoff,81230,,-75.4,,-23.9 (FF),,drc pass,,92,flow_signoff_correlation.rst
place-top-s7,edasich_iommu,d293f55,place,,,-5.1 (ideal clocks),-25,not timed,not routed,not run,,6,top_completion_floorplan.rst
cts-top-s7,edasich_iommu,d293f55,cts,,74,-26.7,-131,+3.7 (FF),not routed,not run,119201,8,top_completion_floorplan.rst
groute-top-s7,edasich_iommu,d293f55,groute,,,,,,486 after 50 extra iterations (stopped in repair),not run,,65,top_completion_floorplan.rst
cts-top-trial2-s7,edasich_iommu,d293f55,cts,,,-71.7,-4562,+3.9 (FF),not routed,not run,,17,top_completion_floorplan.rst
groute-top-trial2-s7,edasich_iommu,d293f55,groute,,74,-365.6,-96582,-26.6 (FF),0 after 15 extra iterations,not run,119333,22,top_completion_floorplan.rst
route-slice-s8a,iotlb_slice,73bfdfd,route,,56,-114.7,-1990.8,+1.6 (FF),0,0,9598,,partition_rebuild_s8.rst
eco-slice-s8a,iotlb_slice,73bfdfd,eco,,56,-61.5,-452.4,+4.6 (FF),0,0,9602,,partition_rebuild_s8.rst
groute-context-s8a,context_partition,73bfdfd,groute,,56,-199.2,-282557.4,-204.7 (FF),0,not run,21096,,partition_rebuild_s8.rst
groute-context-s8-trial,context_partition,73bfdfd,groute,,,-26.8,-7900.9,-29.4 (FF),0,not run,,62,partition_rebuild_s8.rst
groute-slice-s8b,iotlb_slice,73bfdfd,groute,,56,-34.1,-810.6,-20.0 (FF),,not run,9565,,partition_rebuild_s8.rst
route-slice-s8b,iotlb_slice,73bfdfd,route,,56,-34.4,-1071.1,-11.4 (FF),0,0,9565,,partition_rebuild_s8.rst
eco-slice-s8b,iotlb_slice,73bfdfd,eco,,56,-28.6,-497.2,-11.4 (FF),0,0,9565,,partition_rebuild_s8.rst
cts-top-s8,edasich_iommu,73bfdfd,cts,,74,-102.7,-6037.4,-0.4 (FF),not routed,not run,119291,,top_route_s8.rst
groute-top-s8,edasich_iommu,73bfdfd,groute,,74,-119.1,-2376.0,-45.7 (FF),0,not run,119316,,top_route_s8.rst
route-top-s8,edasich_iommu,73bfdfd,route,,74,-182.3,-28755.1,-43.7 (FF),0,0,119316,,top_route_s8.rst
eco-slice-s8c,iotlb_slice,73bfdfd,eco,,56,-34.2,-578.1,+3.6 (FF),0,not run,,,partition_rebuild_s8.rst
cts-slice-s9,iotlb_slice,73bfdfd,cts,,56,-10.7,-44.4,+5.0 (FF),not routed,not run,9559,,partition_rebuild_s9.rst
groute-slice-s9,iotlb_slice,73bfdfd,groute,,56,-26.1,-84.3,-18.6 (FF),19,not run,9566,,partition_rebuild_s9.rst
route-slice-s9,iotlb_slice,73bfdfd,route,,56,-27.6,-207.3,-12.0 (FF),0,0,9566,,partition_rebuild_s9.rst
eco-slice-s9,iotlb_slice,73bfdfd,eco,,56,-24.9,-84.2,+3.9 (FF),0,0,9584,,partition_rebuild_s9.rst
cts-context-s9,context_partition,73bfdfd,cts,,55,-36.5,-7851.9,+1.0 (FF),not routed,not run,20746,,partition_rebuild_s9.rst
groute-context-s9,context_partition,73bfdfd,groute,,56,-21.2,-3997.5,-34.5 (FF),0,not run,20812,,partition_rebuild_s9.rst
cts-top-s9-trial,edasich_iommu,73bfdfd,cts,,74,-84.4,-3090.1,-3.0 (FF),not routed,not run,119292,,top_clock_estimate.rst
groute-top-s9-trial,edasich_iommu,73bfdfd,groute,,74,-60.0,-296.4,-32.1 (FF),0,not run,119317,,top_clock_estimate.rst
groute-top-s9-trial-m6,edasich_iommu,73bfdfd,groute,,74,+0.1,0.0,-28.8 (FF),0,not run,119320,,top_clock_estimate.rst
route-context-s9,context_partition,73bfdfd,route,,56,-24.9,-2994.3,-33.0 (FF),0,0,20812,,partition_rebuild_s9.rst
eco-context-s9,context_partition,73bfdfd,eco (stopped in detailed route),,56,-8.3 (before reroute),-854.6,+5.0 (before reroute),0,not run,,,partition_rebuild_s9.rst
eco-slice-s10,iotlb_slice,73bfdfd,eco (set aside),,56,-43.9,-765.2,-22.0 (FF),0,600,9585,,partition_eco_s10.rst
eco-slice-s9-trim,iotlb_slice,73bfdfd,eco trim,,56,-6.0,-6.0,+3.9 (FF),0,0,9584,,partition_eco_s10.rst
eco-context-s10,context_partition,73bfdfd,eco,,56,-14.1,-1020.8,+1.1 (FF),0,0,20840,,partition_eco_s10.rst
eco-context-s10-trim,context_partition,73bfdfd,eco trim,,56,-14.7,-99.1,+0.4 (FF),0,0,20840,,partition_eco_s10.rst
cts-top-s10-trial,edasich_iommu,73bfdfd,cts,,74,-105.2,-14279.5,+1.4 (FF),not routed,not run,119357,,top_wire_estimate.rst
groute-top-s10-trial,edasich_iommu,73bfdfd,groute,,74,-116.7,-9611.3,-12.7 (FF),0,not run,119407,,top_wire_estimate.rst
route-top-s10-trial,edasich_iommu,73bfdfd,route,,74,-134.5,-22067.0,-15.5 (FF),0,0,119407,,top_wire_estimate.rst
eco-top-s11-trial-a,edasich_iommu,73bfdfd,eco trim,,75,-231.7,-23524.2,-3.1 (FF),0,1,119696,,top_eco_s11.rst
eco-top-s11-trial,edasich_iommu,73bfdfd,eco trim,,75,-154.4,-10754.7,-2.4 (FF),0,3,119696,,top_eco_s11.rst
route-slice-rel1,iotlb_slice,73bfdfd,route,,56,-27.6,-207.3,-12.0 (FF),0,0,9566,,release_build.rst
eco-slice-rel1,iotlb_slice,73bfdfd,eco trim,,56,-1.4,-1.4,+3.8 (FF),0,0,9584,,release_build.rst
route-context-rel1,context_partition,73bfdfd,route,,56,-24.9,-2994.3,-33.0 (FF),0,0,20812,,release_build.rst
eco-context-rel1,context_partition,73bfdfd,eco trim,,56,-8.4,-90.7,+1.5 (FF),0,0,20840,,release_build.rst
place-top-rel1,edasich_iommu,73bfdfd,place,,73,-71.7 (ideal clocks),-796.6,not timed,not routed,not run,117517,,release_build.rst
cts-top-rel1,edasich_iommu,73bfdfd,cts,,74,-120.1,-8950.4,-4.1 (FF),not routed,not run,119329,,release_build.rst
groute-top-rel1,edasich_iommu,73bfdfd,groute,,74,-112.0,-5146.3,-17.5 (FF),0,not run,119383,,release_build.rst
route-top-rel1,edasich_iommu,73bfdfd,route,,74,-115.1,-12154.8,-13.5 (FF),0,0,119383,,release_build.rst
eco-top-rel1,edasich_iommu,73bfdfd,eco trim,,75,-233.8,-32748.8,-3.5 (FF),0,0,119689,,release_build.rst
eco-slice-s13-a,iotlb_slice,73bfdfd,eco trim,,56,-0.5,-0.8,+3.8 (FF),0,0,9584,47,eco_reroute.rst
eco-top-s13-a,edasich_iommu,73bfdfd,eco (stopped in detailed route on DRT-1231),,,not reached,,,,stopped,,,eco_reroute.rst
eco-top-s13-b,edasich_iommu,73bfdfd,eco (stopped in setup repair),,,not reached,,,overflow (not counted),not run,,,eco_reroute.rst
eco-slice-rel1b,iotlb_slice,73bfdfd,eco trim,,56,-0.4,-0.6,+4.0 (FF),0,0 (67 nets unrouted),9584,86,eco_reroute.rst
eco-top-s13-c,edasich_iommu,73bfdfd,eco (detailed route not finished),,,-107.6 (repair's estimate),-8761.2 (estimate),-3.8 (estimate),,81 in pass 8,,,eco_reroute.rst
route-slice-rel2,iotlb_slice,73bfdfd,route,,56,-27.6,-207.3,-12.0 (FF),0,0,9566,55,release_build.rst
eco-slice-rel2,iotlb_slice,73bfdfd,eco trim (SIGNOFF PASS),25421,56,+0.6,0,+3.7 (FF),0,0,9584,66,release_build.rst
place-context-rel2,context_partition,7e55f01,place,,,-44.4,-48756.1,not timed,not routed,not run,,,release_build.rst
cts-context-rel2,context_partition,7e55f01,cts,,56,-53.2,-18810.3,+3.5 (FF),not routed,not run,21035,,release_build.rst
groute-context-rel2,context_partition,7e55f01,groute,,56,-29.8,-19743.8,-18.5 (FF),0,not run,21046,77,release_build.rst
route-context-rel2,context_partition,7e55f01,route,,56,-36.3,-10513.4,-20.6 (FF),0,0,21046,59,release_build.rst
eco-context-rel2,context_partition,7e55f01,eco trim (SIGNOFF FAIL: electrical; slack OPEN),73377,56,-22.8,-581.2,-3.2 (FF),0,0,21078,80,release_build.rst
place-top-rel2,edasich_iommu,7e55f01,place,,73,-4.7,-53.3,not timed,not routed,not run,117531,4,release_build.rst
cts-top-rel2,edasich_iommu,7e55f01,cts,,74,-39.5,-2084.1,-2.4 (FF),not routed,not run,119393,8,release_build.rst
groute-top-rel2,edasich_iommu,7e55f01,groute,,74,-96.1,-3235.6,-25.1 (FF),0,not run,119440,31,release_build.rst
route-top-rel2,edasich_iommu,7e55f01,route,,74,-64.9,-4195.4,-17.8 (FF),0,0,119440,42,release_build.rst
eco-top-rel2,edasich_iommu,7e55f01,eco trim,54271,75,-19.9,-333.0,+1.5 (FF),0,0,119739,81,release_build.rst
place-top-rel3,edasich_iommu,a780227,place,,73,-3.8,-17.3,not timed,not routed,not run,117567,6,release_build.rst
cts-top-rel3,edasich_iommu,a780227,cts,,74,-35.3,-2118.4,+3.4 (FF),not routed,not run,119364,12,release_build.rst
groute-top-rel3,edasich_iommu,a780227,groute,,74,-174.2,-5081.4,-16.2 (FF),0,not run,119415,43,release_build.rst
route-top-rel3,edasich_iommu,a780227,route,,74,-100.9,-10637.2,-17.7 (FF),0,0,119415,55,release_build.rst
eco-top-rel3,edasich_iommu,a780227,eco,,75,-66.1,-1714.3,-0.8 (FF),0,0,119725,87,release_build.rst
fix-context-t1,context_partition,7e55f01,eco_fix trial,,56,-8.4,-170.6,-2.2 (FF),0,0,21083,62,eco_fix_trials.rst
fix-top-t3,edasich_iommu,a780227,eco_fix trial (stopped in detailed route),,75,,,,,6478,,51,eco_fix_trials.rst
fix-context-t4,context_partition,7e55f01,eco_fix trial,,56,-8.6,-30.4,-2.2 (FF),0,0,21095,53,eco_fix_trials.rst
fix-context-t5,context_partition,7e55f01,eco_fix second round trial,,56,-7.9,-13.2,-3.4 (FF),0,0,21098,47,eco_fix_trials.rst
trim-context-t6,context_partition,7e55f01,eco_trim trial,,56,-7.3,-43.4,-2.2 (FF),0,0 (wires of t4),21095,9,eco_fix_trials.rst
repair-context-rel3,context_partition,7e55f01,eco repair (before its rounds and trim),,56,-23.9,-4930.5,-3.2 (FF),0,0,21078,88,eco_fix_trials.rst
fix-context-rel3,context_partition,7e55f01,eco fix (first round; before the trim),,56,-55.3,-3332.9,+1.1 (FF),0,0,21096,58,eco_fix_trials.rst
groute-slice-rel4,iotlb_slice,73bfdfd,groute,,56,-26.1,-84.3,-18.6 (FF),19,not run,9566,4,release_build_4.rst
route-slice-rel4,iotlb_slice,73bfdfd,route,,56,-27.6,-207.3,-12.0 (FF),,0,9566,47,release_build_4.rst
repair-slice-rel4,iotlb_slice,73bfdfd,eco repair,,56,-14.3,-26.1,+3.8 (FF),,0,9584,57,release_build_4.rst
trim-slice-rel4,iotlb_slice,73bfdfd,eco trim,,56,-8.0,-8.6,+3.8 (FF),,0 (wires of repair),9584,1,release_build_4.rst
eco-slice-rel4,iotlb_slice,73bfdfd,eco second round (flow cfa71d2),,56,-6.8,-7.3,+4.8 (SS),,0,9586,54,release_build_4.rst
groute-context-rel4,context_partition,7e55f01,groute,,56,-29.8,-19743.8,-18.5 (FF),0,not run,21046,71,release_build_4.rst
route-context-rel4,context_partition,7e55f01,route,,56,-36.3,-10513.4,-20.6 (FF),,0,21046,62,release_build_4.rst
repair-context-rel4,context_partition,7e55f01,eco repair,,56,-23.9,-4930.5,-3.2 (FF),,0,21078,79,release_build_4.rst
trim-context-rel4,context_partition,7e55f01,eco trim (flow 3e751b2),,56,-19.4,-801.6,-3.2 (FF),,0 (wires of repair),21078,11,release_build_4.rst
fix-context-rel4,context_partition,7e55f01,eco first round (flow cfa71d2),,56,-8.8,-67.0,+2.9 (FF),,0,21094,55,release_build_4.rst
groute-slice-rel5,iotlb_slice,73bfdfd,groute,,56,-26.1,-84.3,-18.6 (FF),19,not run,9566,10,release_build_5.rst
route-slice-rel5,iotlb_slice,73bfdfd,route,,56,-27.6,-207.3,-12.0 (FF),,0,9566,105,release_build_5.rst
repair-slice-rel5,iotlb_slice,73bfdfd,eco repair,,56,-14.3,-26.1,+3.8 (FF),,0,9584,138,release_build_5.rst
trim-slice-rel5,iotlb_slice,73bfdfd,eco trim (flow 5b4f24b),,56,-1.3,-1.3,+3.8 (FF),,0 (wires of repair),9584,5,release_build_5.rst
cts-context-rel5,context_partition,7e55f01,cts,,56,-53.2,-18810.3,+3.5 (FF),,not run,21035,73,release_build_5.rst
groute-context-rel5,context_partition,7e55f01,groute,,56,-29.8,-19743.8,-18.5 (FF),0,not run,21046,153,release_build_5.rst
route-context-rel5,context_partition,7e55f01,route,,56,-36.3,-10513.4,-20.6 (FF),,0,21046,163,release_build_5.rst
fix-slice-rel5,iotlb_slice,73bfdfd,eco first round (flow 5b4f24b),,56,0.0,0.0,+5.0 (FF),,0,9586,80,release_build_5.rst
