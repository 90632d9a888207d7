run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,area_um2,utilization_pct,cells
eq_top-standin-4,eq_top,detailed placement,47.2,0,,0.0925,,1514,1.4,10420
eq_top-standin-5,eq_top,detailed placement,112.5,0,,0.0925,,1585,1.4,10730
eq_top-part-1,eq_top,detailed placement,21.1,0,,0.0855,,1523,2.0,10259
eq_top-part-2,eq_top,detailed placement,66.2,0,,0.0855,,1571,2.1,10277
eq_channel-rtl-base,eq_channel,detailed placement,12.0,0,,0.0985,,11510,68.3,81641
eq_channel-rtl-timing,eq_channel,detailed placement,6.2,0,,0.1000,,11721,67.4,82465
eq_channel-vt-1,eq_channel,detailed placement,-90.6,-48136,,,,,67.4,88450
eq_channel-vt-2,eq_channel,detailed placement,-67.1,-29339,,,,,67.3,82908
eq_channel-vt-3,eq_channel,detailed placement,-10.7,-164,,0.0995,,12800,70.1,90975
eq_channel-vt-4,eq_channel,detailed placement,2.4,0,,0.0999,,11914,68.3,82921
eq_channel-spread-pins,eq_channel,detailed placement,8.6,0,,0.0988,,11721,67.4,82724
eq_top-ci-trial,eq_top,detailed placement,-379.2,-445,,0.0987,,1608,1.2,10709
eq_top-repair-round,eq_top,detailed placement,13.0,0,,0.0987,,1694,62.5,11419
eq_channel-tree-sources,eq_channel,clock tree,1.9,0,11.1,,,,,
eq_channel-tree-own-trunk,eq_channel,clock tree,-118.6,,-189.5,,,,,
eq_channel-tree-1,eq_channel,clock tree,3.5,0,10.8,,,12077,69.4,85839
eq_channel-route-1,eq_channel,detailed route,5.6,0,12.2,0,0,12151,69.8,86794
eq_channel-route-2,eq_channel,detailed route,5.7,0,12.5,0,0,12315,70.8,88106
eq_channel-route-3,eq_channel,detailed route,-5.6,-9,14.2,0,0,12279,70.6,88166
eq_channel-route-5,eq_channel,detailed route,-169.8,-11971,11.4,0,0,,,
eq_channel-route-7,eq_channel,detailed route,-7.1,-13,12.9,0,0,12236,70.3,87626
eq_channel-route-8,eq_channel,detailed route,3.8,0,10.5,0,0,12256,70.4,87818
eq_channel-v1-table,eq_channel,detailed route,3.8,0,10.5,0,0,,,
eq_channel-grid-1,eq_channel,detailed route,-0.2,,,0,0,,,
eq_channel-grid-2,eq_channel,detailed route,-1.0,,,0,0,,,
eq_channel-grid-3,eq_channel,detailed route,0.6,0,10.7,0,0,,,
eq_top-first-tree,eq_top,clock tree,-365.9,-16529.1,-216.8,,,,,
eq_top-branches,eq_top,clock tree,-43.7,-78.2,5.2,,,,,
eq_top-route-1,eq_top,detailed route,-666.6,-52789.2,10.2,0,3,,,
eq_top-route-2,eq_top,detailed route,-311.1,-6310.6,12.0,0,3,,,
eq_top-route-3,eq_top,detailed route,2.4,0,10.2,0,3,,,
eq_top-route-4,eq_top,detailed route,0.0,0,10.4,0,3,,,
eq_top-route-5,eq_top,detailed route,9.2,0,10.1,0,,,,
eq_top-route-6,eq_top,detailed route,5.5,0,10.2,0,3,,,
eq_top-route-7,eq_top,detailed route,-86.2,-2020.9,10.3,0,,,,
eq_top-route-8,eq_top,detailed route,-7.7,-41.5,10.2,0,,,,
eq_top-route-9,eq_top,detailed route,-36.7,-470.6,10.2,0,,,,
eq_top-route-10,eq_top,detailed route,3.2,0,10.5,0,0,,,
eq_top-route-11,eq_top,detailed route,-24.5,-181.6,10.8,0,0,,,
eq_channel-signoff-1,eq_channel,sign-off,10.6,,7.1,,,,,
eq_channel-signoff-2,eq_channel,sign-off,8.7,,4.8,,0,12312,,
eq_top-route-12,eq_top,detailed route,11.9,0,10.8,0,0,,,
eq_top-signoff-1,eq_top,sign-off,-19.6,,-70.2,,596,2371,,
closure-1,eq_top,detailed route,4.9,0,11.0,,272,,,
closure-2,eq_top,detailed route,-20.1,,5.2,,0,,,
closure-3,eq_channel,detailed route,-33.2,-2887,11.9,,0,,,
closure-3,eq_top,detailed route,28.7,0,11.5,,0,,,
closure-4,eq_channel,detailed route,2.0,0,6.5,,0,,,
closure-4,eq_top,detailed route,28.8,0,8.4,,0,,,
eq_channel-signoff-3,eq_channel,sign-off,22.2,,7.7,,0,13025,71.6,92950
eq_top-signoff-2,eq_top,sign-off,34.7,,8.8,,17,2256,62.9,17536
closure-5,eq_channel,detailed route,19.0,0,5.8,,0,,,
closure-6,eq_channel,detailed route,-3.9,-4,10.4,,0,,,
closure-6,eq_top,detailed route,22.7,0,8.5,,0,,,
closure-7,eq_channel,detailed route,14.7,0,4.9,,0,,,
closure-8,eq_channel,detailed route,11.0,0,9.5,,0,,,
closure-9,eq_top,detailed route,30.5,0,9.7,,0,,,
closure-10,eq_top,detailed route,27.5,0,11.3,,0,,,
closure-11,eq_top,detailed route,22.4,0,7.7,,0,,,
abstract-1,eq_top,detailed route,6.1,0,3.7,,0,,,
closure-12,eq_top,detailed route,-360.6,-11752.4,6.0,,0,,,
closure-13,eq_top,detailed route,-121.2,-600.3,9.9,,0,,,
closure-14,eq_top,detailed route,26.7,0,7.8,,0,,,
closure-15,eq_channel,detailed route,20.1,0,0.1,,0,,,
closure-15,eq_top,detailed route,14.5,0,9.5,,0,,,
closure-16,eq_channel,detailed route,16.5,0,4.8,,0,,,
closure-16,eq_top,detailed route,8.2,0,0.5,,6,,,
closure-17,eq_channel,detailed route,20.1,0,2.8,,0,,,
closure-17,eq_top,detailed route,19.7,0,2.8,,2,,,
closure-18,eq_top,detailed route,20.1,0,8.3,,0,,,
eq_channel-signoff-4,eq_channel,sign-off,22.4,,4.6,,0,18016,74.9,92116
eq_channel-signoff-5,eq_channel,sign-off,22.4,,4.6,,0,18016,74.9,92116
eq_top-signoff-3,eq_top,sign-off,26.9,,11.9,,0,137710,,
eq_channel-signoff-7,eq_channel,sign-off,23.4,,0.1,,0,18016,75.2,93981
eq_channel-signoff-8,eq_channel,sign-off,23.4,,0.1,,0,18016,75.2,93981
eq_top-signoff-4,eq_top,sign-off,20.9,,10.7,,0,137710,63.0,17773
eq_top-signoff-5,eq_top,sign-off,20.9,,10.7,,0,137710,63.0,17773
eq_channel-signoff-9,eq_channel,sign-off,23.4,,0.1,,0,18016,75.2,93981
eq_channel-signoff-10,eq_channel,sign-off,23.4,,0.1,,0,18016,75.2,93981
eq_top-signoff-6,eq_top,sign-off,20.9,,10.7,,0,137710,63.0,17773
eq_top-signoff-7,eq_top,sign-off,20.9,,10.7,,0,137710,63.0,17773
flat-1,eq_top,flat timing,22.9,0,10.1,,,,,
eq_channel-signoff-11,eq_channel,sign-off,12.7,,12.3,,0,18845,71.6,93559
eq_top-signoff-8,eq_top,sign-off,7.4,,10.3,,6,143178,63.0,17871
outline-5,eq_channel,detailed placement,9.8,0,,0.0987,,12312,67.6,86840
closure-22,eq_top,detailed placement,52.6,0,,0.0986,,1587,62.3,10565
eq_channel-signoff-12,eq_channel,sign-off,15.0,,11.0,,0,18845,71.1,93152
eq_top-signoff-9,eq_top,sign-off,33.8,,9.4,,0,143178,63.0,17447
eq_channel-signoff-13,eq_channel,sign-off,15.0,,11.0,,0,18845,71.1,93152
eq_top-signoff-10,eq_top,sign-off,33.8,,9.4,,0,143178,63.0,17447
eq_channel-signoff-14,eq_channel,sign-off,4.7,,6.5,,0,18845,71.2,91772
eq_top-signoff-11,eq_top,sign-off,33.6,,8.8,,47,143178,,
eq_top-signoff-12,eq_top,sign-off,-3.1,,9.7,,12,143178,,
closure-23,eq_top,detailed route,22.6,0,9.9,,0,,,
eq_channel-signoff-15,eq_channel,sign-off,4.7,,6.5,,0,18845,71.2,91772
eq_top-signoff-13,eq_top,sign-off,33.6,,10.0,,0,143178,63.0,18693
eq_top-signoff-14,eq_top,sign-off,33.6,,10.0,,0,143178,63.0,18693
eq_channel-signoff-16,eq_channel,sign-off,4.7,,6.5,,0,18845,71.2,91772
eq_top-signoff-15,eq_top,sign-off,33.6,,10.0,,0,143178,63.0,18693
