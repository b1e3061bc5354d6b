# Baelo-BSA common flow settings

export PLATFORM = asap7
export FLOW_VARIANT = base

# Kit cells
# LVT comes first, so flops and clock buffers are LVT. SLVT must stay at or below 28% of the cells.
export ASAP7_USE_VT = LVT RVT SLVT

# Keep DFFHQx4 out, because it has no scan twin, and let the SDFH scan flops be sized, which the platform's
# list forbids. The platform assigns DONT_USE_CELLS after this file is read, so override it here.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDFL* ICG*
export DONT_USE_CELLS

# Corners
# Synthesis maps at the slow corner, and every later stage times slow and fast together.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_FAST_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_TYP_LIBS)

# Synthesis
# The stock adder map (FAx1, HAxp5) and the generic ABC pass give slow carry chains at this size.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Parasitics estimate with the clock on M5
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/common/set_rc.tcl

# Scan flops
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree
# Port budgets follow the built tree, so the SDC is read again after CTS and repair runs from the hook.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/common/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Final report
# The stock report reads its SPEF once, which misreads the fast corner, so the hook reads it at each.
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/common/final_spef.tcl
