# the layout tool's hook that keeps ECO 3's changed nets to their layers (flow/scripts/eco3.tcl),
# apart from pnr.mk so that the stages of releases 1.0 to 1.4 keep their inputs
export ECO3_ROUTE_SETTINGS := $(PROJECT_DIR)/tools/eco3_route.tcl
