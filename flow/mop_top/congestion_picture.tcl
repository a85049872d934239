# Picture of the congested gcells of the top's first global route, drawn on
# its DEF from the router's congestion report
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(RESULTS_DIR)/$::env(STAGE).def
set congestion [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] congestion $::env(REPORTS_DIR)/congestion.rpt]

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::select_marker_category $congestion
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]
save_image -area $area -width 900 $::env(REPORTS_DIR)/spine_congestion.png
exit
