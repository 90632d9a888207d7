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
