# laypnr in a routed ECO round of the top (flow/mop_top/eco.tcl): its own
# command repairs hold, then setup, on extracted parasitics and routes the
# changes. The hold repair pads only the ends that miss (ECO_HOLD_ARGS).
set hold_args {}
if {[info exists ::env(ECO_HOLD_ARGS)] && $::env(ECO_HOLD_ARGS) ne ""} {
  set hold_args [list -hold_args $::env(ECO_HOLD_ARGS)]
}
repair_routed_timing -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) \
  -extract_args "-exact -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules" {*}$hold_args
