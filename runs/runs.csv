run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
part-synth-first,mop_part,synthesis,3,0,,,,10907,28613,part-synth-first.rst
part-place-first,mop_part,3_place,85.3,0,37.1,0.099,,12355,33031,part-place-first.rst
part-outline,mop_part,3_place,46.0,0,37.3,,,12313,32687,part-outline.rst
top-run1,mop_top,5_1_grt,75.4,0,5.3,18296,,2260,17438,top-grt-first.rst
top-run2,mop_top,5_1_grt,,,,36422,,2785,23401,top-grt-regions.rst
top-run3,mop_top,5_1_grt,34.6,0,5.2,35405,,2775,23310,top-grt-regions.rst
top-run4,mop_top,5_1_grt,4.5,0,6.0,3379,,2730,22749,top-grt-pair-select.rst
top-run5,mop_top,5_1_grt,54.3,0,5.5,4922,,2705,22261,top-grt-pair-select.rst
top-run6,mop_top,5_1_grt,-98.6,-633.6,16.5,38930,,3137,24648,top-grt-scan.rst
top-run7,mop_top,5_1_grt,91.8,0,22.7,40765,,3120,24550,top-grt-scan.rst
top-run8,mop_top,5_1_grt,82.0,0,22.7,37382,,2913,22053,top-grt-scan.rst
part-rebase-width,mop_part,synthesis,2,0,,,,10914,28808,part-rebase-width.rst
top-run9,mop_top,5_1_grt,76.4,0,17.9,3114,,2880,21331,top-grt-pair-select.rst
part-route-first,mop_part,6_final,74.0,0,8.0,0,2,13059,38682,part-route-first.rst
part-route-reorder,mop_part,6_final,56.6,0,8.4,0,2,12876,36415,part-route-first.rst
top-run10,mop_top,5_1_grt,76.4,0,17.9,3114,,3034,,top-grt-committed.rst
part-signoff-gap,mop_part,6_final,25.0,0,10.6,0,0,12888,37016,part-signoff-gap.rst
top-run11,mop_top,5_1_grt,,,,5698,,,,top-grt-clock-scan.rst
top-run12,mop_top,5_1_grt,,,,7428,,,,top-grt-clock-scan.rst
top-run14,mop_top,5_1_grt,,,,3786,,,,top-grt-clock-scan.rst
top-run16,mop_top,5_1_grt,,,,3604,,,,top-grt-clock-scan.rst
top-run21,mop_top,5_1_grt,-0.3,-0.3,13.2,3344,,3947,32688,top-grt-clock-scan.rst
top-run23,mop_top,5_1_grt,-17.1,-103.4,15.7,2025,,4033,32123,top-grt-clock-scan.rst
top-run24,mop_top,5_1_grt,-56.4,-17366.5,-5.3,1058,,3917,31161,top-grt-clock-scan.rst
top-scan-domains,mop_top,5_1_grt,-8.7,-8.7,26.0,4904,,,,top-scan-domains.rst
part-signoff-pass,mop_part,6_final,25.0,0,10.6,0,0,12888,37016,part-signoff-gap.rst
part-outline-138,mop_part,6_final,,,,0,,12932,,part-outline-139.rst
part-outline-139,mop_part,6_final,30.3,0,11.0,0,0,12844,36563,part-outline-139.rst
top-spine-80,mop_top,6_final,,,,46,7,,,top-spine-80.rst
top-spine-80-grid,mop_top,6_final,,,,147,0,14902,28615,top-spine-80.rst
top-clock-eco,mop_top,6_final,17.3,0,6.8,0,0,3307,25864,top-clock-eco.rst
release-1.0-part,mop_part,6_final,30.3,0,11.0,,0,12844,36563,release-1.0.rst
release-1.0-top,mop_top,6_final,17.3,0,6.8,,0,,25864,release-1.0.rst
top-partition-clock,mop_top,6_final,110.7,0,6.1,0,0,3093,23603,top-partition-clock.rst
release-1.1-part,mop_part,6_final,30.3,0,11.0,,0,12844,36563,release-1.1.rst
release-1.1-top,mop_top,6_final,110.7,0,6.1,,0,3093,23603,release-1.1.rst
release-1.2-part,mop_part,6_final,30.3,0,11.0,,0,12844,36563,release-1.2.rst
release-1.2-top,mop_top,6_final,110.7,0,6.1,,0,3093,23603,release-1.2.rst
part-recovery-F,mop_part,6_final,51.4,0,2.5,,0,,33906,part-recovery.rst
part-recovery-G,mop_part,6_final,44.6,0,11.5,,0,,33337,part-recovery.rst
top-recovery-F,mop_top,6_final,54.5,0,5.3,,,3200,23639,part-recovery.rst
top-recovery-G,mop_top,6_final,31.9,0,0.1,,,3103,24590,part-recovery.rst
top-recovery-T3,mop_top,6_final,33.6,0,7.5,,,3013,24116,part-recovery.rst
release-1.3-part,mop_part,6_final,44.6,0,11.5,,0,12297,33337,release-1.3.rst
release-1.3-top,mop_top,6_final,33.6,0,7.5,,0,3013,24116,release-1.3.rst
outline-1.4-P1,mop_part,6_final,86.9,0,12.3,,,12297,33342,outline-1.4.rst
outline-1.4-L3,mop_top,6_final,15.5,0,2.5,,,3160,25522,outline-1.4.rst
outline-1.4-L8,mop_top,6_final,36.3,0,3.9,,,3056,24698,outline-1.4.rst
outline-1.4-L9,mop_top,6_final,23.4,0,0.2,,,3017,24132,outline-1.4.rst
release-1.4-part,mop_part,6_final,86.9,0,12.3,,0,12297,33342,release-1.4.rst
release-1.4-top,mop_top,6_final,23.4,0,0.2,,0,3017,24132,release-1.4.rst
clock-trunk-T8,mop_top,6_final,67.8,0,5.8,984,0,,,clock-trunk.rst
clock-trunk-T9,mop_top,6_final,62.0,0,1.5,24,0,,,clock-trunk.rst
part-tree-B,mop_part,6_final,79.7,0,13.1,,0,,,clock-trunk.rst
release-1.5-first-top,mop_top,eco,-155.3,,-1.8,,,,,clock-trunk.rst
release-1.5-part,mop_part,6_final,94.4,0,5.5,,0,12247,32646,release-1.5.rst
release-1.5-top,mop_top,6_final,76.0,0,8.9,713,0,14417,24013,release-1.5.rst
eco1-stand-in,mop_top,eco1,,,,,0,,,eco1-route.rst
spares-part,mop_part,6_final,109.6,0,4.5,,,12313,33391,spares.rst
spares-top-T1,mop_top,6_final,60.0,0,5.6,923,,14357,23334,spares.rst
spares-top-T2,mop_top,6_final,53.3,0,6.4,849,,14436,24193,spares.rst
spares-top-D,mop_top,6_final,55.6,,1.6,437,,14323,23295,spares.rst
spares-part-T3,mop_part,6_final,73.0,0,,,,,33114,spares.rst
spares-top-T3,mop_top,eco,32.3,0,7.3,1215,,,23754,spares.rst
eco1-trial,mop_top,eco1,,,,,0,,,eco1.rst
release-1.6-part,mop_part,6_final,79.0,0,6.0,,0,12294,33114,release-1.6.rst
release-1.6-top,mop_top,6_final,54.3,0,9.1,1102,0,14371,23754,release-1.6.rst
release-1.6-eco1,mop_top,eco1,54.3,0,9.1,,0,14371,23754,eco1.rst
scan-en-first,mop_top,6_final,49.2,0,10.1,354,0,14360,23534,scan-en.rst
release-1.7-part,mop_part,6_final,79.0,0,6.0,,0,12294,33114,release-1.7.rst
release-1.7-top,mop_top,6_final,49.2,0,10.1,354,0,14360,23534,release-1.7.rst
