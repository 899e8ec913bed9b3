# the layout tool's hook that keeps ECO 2's changed nets to their layers (flow/scripts/eco2.tcl),
# apart from pnr.mk so that the stages of releases 1.0 to 1.2 keep their inputs
export ECO2_ROUTE_SETTINGS := $(PROJECT_DIR)/tools/eco2_route.tcl
