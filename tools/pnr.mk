# the stock flow runs on laypnr, which takes OpenROAD's commands and variables
export OPENROAD_EXE := /usr/local/bin/laypnr

# setup and hold repaired again on the extracted wires of the detailed route
export POST_DETAIL_ROUTE_TCL := $(PROJECT_DIR)/tools/routed_repair.tcl
