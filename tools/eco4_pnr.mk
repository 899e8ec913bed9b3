# the layout tool's hook that keeps ECO 4's changed nets to their layers (flow/scripts/eco4.tcl),
# apart from pnr.mk so that the stages of releases 1.0 to 1.4 keep their inputs
export ECO4_ROUTE_SETTINGS := $(PROJECT_DIR)/tools/eco4_route.tcl
