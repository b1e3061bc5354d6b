# Baelo-BSA tile flow settings

include $(PROJECT_ROOT)/flow/common/common.mk

export DESIGN_NAME = bsa_tile
export DESIGN_NICKNAME = bsa_tile

# Sources and constraints
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/bsa_tile*.v)) $(PROJECT_ROOT)/rtl/bsa_icg.v
export VERILOG_INCLUDE_DIRS = $(PROJECT_ROOT)/rtl
export SDC_FILE = $(PROJECT_ROOT)/constraints/bsa_tile.sdc
export BSA_SDC = $(SDC_FILE)

# Synthesis
export ABC_CLOCK_PERIOD_IN_PS = 943.4

# Floorplan
# The outline hook sizes a square core from the synthesized area at this utilization.
export TILE_UTILIZATION = 58
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/bsa_tile/outline.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/bsa_tile/pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/bsa_tile/pins.tcl
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY_LB_ADDON = 0.10

# Repair
# Sign-off's extraction reads slews up to 8% above the flow's estimate, so the flow repairs to 15% under the
# Liberty limit. A hold margin of 15 ps ran out of buffers (RSZ-0060 at 4,898), so the tile keeps the common
# 10 ps.
export SLEW_MARGIN = 15

# Global routing
# The repair after global routing found every hold endpoint at 8.6 ps or more and added 162 buffers for the
# last 1.4 ps of margin, after which the incremental route ended with congestion (GRT-0116). It is skipped.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/bsa_tile/pre_grt.tcl

# Scan chains
# Stitched by placement once the cells have places and before the pins are placed, so that the pin placer
# and the timing-driven placement see the chains.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
