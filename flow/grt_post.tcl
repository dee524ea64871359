# ----------------------------------------------------------------------
# grt_post.tcl    Test mode nets repaired on the global routes
# ----------------------------------------------------------------------

# The repair before this hook held test_mode constant and passed over its
# nets, as at placement (resize_pre.tcl)
global_route -start_incremental
unset_case_analysis [get_ports test_mode]
estimate_parasitics -global_routing
repair_design_helper
set_case_analysis 0 [get_ports test_mode]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# The detailed router reads the guides, which the stage wrote before
write_guides $::env(RESULTS_DIR)/route.guide
