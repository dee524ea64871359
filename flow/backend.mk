# ----------------------------------------------------------------------
# backend.mk    ORFS settings from the clock tree to the final views
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

export SETUP_SLACK_MARGIN = 0
# Hold repaired at global route with a 3 ps margin lost up to 9.7 ps in
# detailed routing, so the margin covers that and a little more
export HOLD_SLACK_MARGIN  = 12
export TNS_END_PERCENT    = 100

# The routed ECO times on extracted parasitics, so it needs no allowance
# for routing beyond a few ps for the changed nets
export ECO_HOLD_MARGIN    = 4

# With the source constraints read again, the routed stage's view of the
# worst setup endpoint stood within 2 ps of sign-off's on run P11's
# database, in either direction, since the flow loads both corners and
# its own extraction
export ECO_SETUP_MARGIN   = 2

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# Leaf clusters of 10 to 15 registers spread over 40 to 70 um gave clock
# pin slews up to 103 ps at TT once routed, against a 60 ps limit
export CTS_CLUSTER_DIAMETER   = 25

export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

export FASTROUTE_TCL          = $(FLOW_SCRIPTS)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_post.tcl

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/layer_rc.tcl
