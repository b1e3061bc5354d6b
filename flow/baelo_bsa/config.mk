# Baelo-BSA top-level flow settings

include $(PROJECT_ROOT)/flow/common/common.mk

export DESIGN_NAME = baelo_bsa
export DESIGN_NICKNAME = baelo_bsa

# Sources and constraints
# The tile is hardened alone, so its RTL stays out and its Liberty view stands for it.
TILE_SOURCES = $(wildcard $(PROJECT_ROOT)/rtl/bsa_tile*.v)
export VERILOG_FILES = $(filter-out $(TILE_SOURCES), $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v)))
export VERILOG_INCLUDE_DIRS = $(PROJECT_ROOT)/rtl
export SDC_FILE = $(PROJECT_ROOT)/constraints/baelo_bsa.sdc
export BSA_SDC = $(SDC_FILE)

# Macros
# The tile's LEF and Liberty views are the committed ones, and its GDS comes from the tile's build of the
# variant that is handed to the top (the root Makefile passes both). SRAMs have a typical view only, which
# serves both corners.
export TILE_VIEWS ?= $(PROJECT_ROOT)/views/bsa_tile
export TILE_GDS ?= $(TILE_VIEWS)/6_final.gds
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib
export ADDITIONAL_LEFS = $(TILE_VIEWS)/bsa_tile.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/bsa_tile_slow.lib $(SRAM_LIBS)
export ADDITIONAL_SLOW_LIBS = $(TILE_VIEWS)/bsa_tile_slow.lib $(SRAM_LIBS)
export ADDITIONAL_FAST_LIBS = $(TILE_VIEWS)/bsa_tile_fast.lib $(SRAM_LIBS)
export ADDITIONAL_GDS = $(TILE_GDS)

# Synthesis
export ABC_CLOCK_PERIOD_IN_PS = 943.4

# Scan flops
# The TAP is clocked by tck and cleared by trst_n, so none of its flops is scanned, the status
# synchronizer's included.
export SCAN_EXCLUDE = u_tap.*

# Parasitics, with M8 and M9 for power grid analysis
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/baelo_bsa/set_rc.tcl

# Floorplan
# Two rows of four tiles around the spine channel, an SRAM row outside each tile row, and logic bands
# along the south and north edges. floorplan.tcl derives the outline from these and the masters' sizes.
# The channel stays a little under the 12 um limit, so that track snapping of the macros cannot exceed it.
export BSA_CHANNEL = 11.88
export BSA_SIDE_BAND = 8.64
export BSA_SOUTH_BAND = 21.6
export BSA_NORTH_BAND = 19.44
export BSA_SRAM_GAP = 6.48
export BSA_STORE_INSET = 4.32
export BSA_CORE_MARGIN = 2.16
# The west port logic is fenced in the south band's west end, this wide (about 10% full with its cells).
export BSA_WEST_FENCE_WIDTH = 38.88
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/baelo_bsa/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/baelo_bsa/macro_place.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(PROJECT_ROOT)/flow/baelo_bsa/pdn.tcl

# Pins
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/baelo_bsa/pins.tcl

# Routing
# Signals and clock stay at or below M7. M8 and M9 carry power only.
export MAX_ROUTING_LAYER = M7

# Placement
# The top's cells take about 6% of its free area, and on release 1.0 the routability mode inflated them by
# 0.13% only. With the west fence, that mode went back to its snapshot every 300 iterations and the
# placement never converged, so the top is placed for timing and wire length alone.
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 0

# Scan chains
# Stitched by placement after the first global placement, before the pins are placed, so that the pin
# placer and the timing-driven placement see the chains and their lockup latches.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/baelo_bsa/scan_stitch.tcl

# Port cells
# Every port net reaches one cell at its pin (port_cells.tcl), placed there after global placement and again
# after each repair that can add cells.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/baelo_bsa/post_gpl.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/baelo_bsa/pre_dpl.tcl

# Clock tree
# The SRAM clock pins stay off the tree while it is built and are joined to the register tree afterwards.
# The tiles' clk pins are joined to it again after the build, each where the tile's registers meet the top's
# mean arrival, and the tile's insertion delay is its sign-off figure at the slow corner
# (clock_arrival_clk_func_SS_ns of the tile's run).
export BSA_TILE_LATENCY = 226
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/baelo_bsa/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/baelo_bsa/post_cts.tcl

# Repair margins
# The first routed top read 50 slew misses on long nets, setup misses of up to 30 ps on the SRAM write-data
# paths and hold misses of up to 9 ps against sign-off's extraction, with every one met by the global-route
# estimate. Repair after the tree and after global routing works to these margins instead.
export SLEW_MARGIN = 20
export SETUP_SLACK_MARGIN = 25
export HOLD_SLACK_MARGIN = 15

# Global routing
# The scan enable and test_mode are buffered here, after the clock tree, because case analysis holds them
# in every mode.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/baelo_bsa/pre_grt.tcl
