# the stock flow runs on laypnr, which takes OpenROAD's commands and variables
export OPENROAD_EXE := /usr/local/bin/laypnr

# setup and hold repaired again on the extracted wires of the detailed route
export POST_DETAIL_ROUTE_TCL := $(PROJECT_DIR)/tools/routed_repair.tcl

# the layout tool's pricing for the scripted repair on the routed database
export ROUTED_ECO_SETTINGS := $(PROJECT_DIR)/tools/eco_settings.tcl

# the layout tool's settings for every repair after placement, kept in the database
export PLACE_SETTINGS := $(PROJECT_DIR)/tools/place_settings.tcl
