run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2
r01-standin,groute,-2.33,-137.39,0.12,73905,n/a,1145198
r02-rows6-base,groute,0.44,0.00,0.05,54426,n/a,1169634
r03-rows6-adjust,groute,0.44,0.00,0.05,11536,n/a,1169634
r04-rows6-channel,groute,0.49,0.00,0.05,12774,n/a,1172952
r05-rows6-tallgaps,groute,0.44,0.00,0.05,1431,n/a,1169007
r06-rows6-gaps248,groute,-0.17,-0.20,0.05,6071,n/a,1166610
r07-rows6-corridor22,groute,-0.59,-8.97,0.05,8132,n/a,1165505
r08-rows6-regions,groute,0.36,0.00,0.05,5289,n/a,1170199
r09-rows6-fences,groute,-2.07,-8.86,0.05,9622,n/a,1179415
r10-rows6-stacked,groute,-1.00,-4.72,0.05,338,n/a,1172724
r11-rows6-legalfirst,groute,0.49,0.00,0.05,261,n/a,1169967
r12-rows4-first,groute,0.42,0.00,0.05,32,n/a,984518
r13-rows4-seed0,groute,0.33,0.00,0.05,758,n/a,985965
r14-rows4-mirror-seed0,groute,0.68,0.00,0.05,21,n/a,985092
r15-rows4-mirror-seed2,groute,0.59,0.00,0.05,979,n/a,986060
r16-rows4-mirror-seed3,groute,0.90,0.00,0.05,18,n/a,988297
r17-rows4-mirror-seed4,groute,0.49,0.00,0.05,145,n/a,997850
r18-rows4-mirror-seed5,groute,0.65,0.00,0.05,59,n/a,985156
r19-rows4-mouths-seed0,groute,0.37,0.00,0.05,50,n/a,985487
r20-rows4-mouths-seed2,groute,0.41,0.00,0.05,24,n/a,992238
r21-rows4-mouths-seed3,groute,0.61,0.00,0.05,50,n/a,984015
r22-rows4-mouths-seed4,groute,0.67,0.00,0.05,25,n/a,989464
r23-rows4-final-seed0,groute,0.37,0.00,0.05,215,n/a,980501
r24-rows4-final-seed3,groute,0.38,0.00,0.05,752,n/a,983744
r25-rows4-final-seed4,groute,0.76,0.00,0.05,1243,n/a,986192
r26-rows4-final,groute,0.37,0.00,0.05,33,n/a,979278
r27-rows4-tree-default,cts,-2.61,-2.61,0.07,n/a,n/a,1005391
r28-rows4-tree-buf16,cts,-1.31,-7.90,0.05,n/a,n/a,999316
r29-rows4-route,route,-0.95,-1.02,0.06,12,0,1001606
r30-bus-route,route,-2.59,-3.23,0.04,890,0,n/a
r31-bus-route,route,-2.62,-3.84,0.02,441,0,1027972
r31-bus-eco,eco,-1.51,-1.51,0.07,n/a,0,1034168
r32-bus-route,route,-2.57,-6.21,-0.06,419,0,1037800
r32-bus-eco,eco,-1.52,-1.52,0.10,296,0,1037958
r33-fence-join-route,route,-0.05,-0.18,0.10,475,0,n/a
r33-fence-join-eco,eco,-0.69,-2.32,0.13,n/a,0,n/a
r34-tree-in-fences-route,route,-0.06,-0.12,0.11,149,0,n/a
r34-tree-in-fences-eco,eco,-0.08,n/a,0.13,8,0,n/a
r35-eco-rounds,eco,0.05,0.00,0.12,n/a,0,n/a
r36-and2-padding-route,route,-0.08,-0.23,0.08,149,0,n/a
r36-and2-padding-eco,eco,-0.03,-0.03,0.14,64,0,n/a
r37-clean-build-eco-skew,eco,0.05,0.00,0.14,75,0,n/a
r38-decap-swap,eco,0.05,0.00,0.14,75,0,n/a
r39a-tiers-edge-strips,groute,-2.66,-208.86,0.06,29518,n/a,n/a
r39b-tiers-center-strips,groute,-3.59,-148.12,0.06,8291,n/a,n/a
r39c-tiers-middle-corridor,groute,-2.52,-182.41,0.06,16962,n/a,n/a
r39d-tiers-spread-up,groute,-2.20,-55.08,0.06,12076,n/a,n/a
r39e-tiers-spread-down,groute,-2.58,-274.49,0.06,21957,n/a,n/a
r39f-tiers-center-gap-routability,groute,-2.47,-109.13,0.06,5615,n/a,n/a
r39-center-gap,route,-0.15,-0.26,0.09,10294,0,n/a
r39-center-gap-eco,eco,0.06,0.00,0.15,10294,0,n/a
r40-read-outputs-eco-margin,route,-0.04,-0.10,0.08,6979,0,n/a
r40-read-outputs-eco-margin-eco,eco,0.15,0.00,0.12,6979,0,n/a
r41-eco-limit-margin-30-eco,eco,-2.19,n/a,0.11,6979,0,n/a
r42-eco-slew-mending-eco,eco,0.115,0.00,0.114,6979,0,n/a
r43-eco-slew-mend-75-eco,eco,0.151,0.00,0.129,6979,0,n/a
r44-eco-slew-free-controls-eco,eco,0.103,0.00,0.117,6979,0,n/a
r45-eco-six-rounds-eco,eco,0.106,0.00,0.117,6979,0,n/a
r46-release-eco,eco,0.106,0.00,0.117,6979,0,n/a
r47-release-1-1-eco,eco,0.05,0.00,0.12,n/a,0,n/a
r48-release-1-2-first-trunk,route,-0.92,-34.11,-0.05,7903,0,n/a
r49-release-1-2-third-attempt,eco,-2.33,-107.15,0.10,9533,n/a,n/a
r50-release-1-2-signoff,eco,0.18,0.00,0.06,9533,0,n/a
r51-release-1-3-draw-2,route,n/a,n/a,n/a,24906,1715,n/a
r52-release-1-3-draw-4,route,-1.20,-23.04,-0.05,8139,0,n/a
r53-release-1-3-draw-1,route,-0.48,-12.36,0.02,7013,0,n/a
r54-release-1-3-signoff,eco,0.14,0.00,0.06,7013,0,n/a
r55-release-1-4-small-groups,route,-1.06,-30.45,0.00,n/a,0,n/a
r56-release-1-4-pclk-levels,route,-0.68,-8.73,0.01,n/a,0,n/a
r57-release-1-4-pads,route,-0.99,-24.56,0.00,12930,0,n/a
r58-release-1-4-skew-bound,route,-1.55,-45.97,0.01,12492,0,n/a
r59-release-1-4-signoff,eco,0.23,0.00,0.07,12492,0,n/a
r60-release-1-4-skew-bound-0-04,eco,0.22,0.00,0.08,12634,0,n/a
r61-release-1-4-1-pclk-sizes-router,eco,0.21,0.00,0.08,12492,0,n/a
r62-release-1-4-1-cut-resistances,eco,0.28,0.00,0.08,12492,0,n/a
r63-release-1-4-1-openroad-extraction,eco,0.16,0.00,0.08,12492,0,n/a
r64-release-1-4-1-pad-trim,eco,0.20,0.00,0.08,12492,0,n/a
r65-release-1-4-1-two-trims,eco,0.15,0.00,0.07,12492,0,n/a
r66-release-1-4-1-pads-router-pclk-openroad,eco,0.18,0.00,0.08,12492,0,n/a
r67-release-1-4-1-trim-without-clkbuf-1,eco,0.06,0.00,0.08,12492,0,n/a
r68-release-1-4-1-signoff,eco,0.20,0.00,0.08,12492,0,n/a
r69-release-1-4-2-eco-connection-mean,eco-route,-9.17,n/a,0.08,n/a,n/a,n/a
r70-release-1-4-2-eco-twinless-cones,eco-route,-3.77,n/a,0.08,n/a,n/a,n/a
r71-release-1-4-2-eco,eco-route,0.19,0.00,0.08,12492,0,n/a
