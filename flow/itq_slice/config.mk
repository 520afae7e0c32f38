# Slice flow settings

SLICE_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
ITQ_ROOT := $(abspath $(SLICE_DIR)/../..)

export PLATFORM = asap7
export DESIGN_NAME = itq_slice
export DESIGN_NICKNAME = itq_slice
export NUM_CORES = 8

# Sources
# Every module file but the top's. slang elaborates only what itq_slice instantiates, and the macro model stays out.
export VERILOG_FILES = $(filter-out $(ITQ_ROOT)/rtl/itq_top%.sv, $(sort $(wildcard $(ITQ_ROOT)/rtl/*.sv)))
export SDC_FILE = $(ITQ_ROOT)/constraints/itq_slice_func.sdc

# Register file macro
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Corners
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TC_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Threshold flavours
# LVT comes first, so flops, taps and clock buffers are LVT. SLVT stays out of the base database and is left to the timing ECO.
export ASAP7_USE_VT = LVT RVT

# Cells kept out
# The platform assigns this list with '=', so override is needed. DFFHQx4 has no scan twin, while the DFFHQN flops swap one for one.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# Floorplan
export PRE_FLOORPLAN_TCL = $(SLICE_DIR)/outline.tcl
export FOOTPRINT_TCL = $(SLICE_DIR)/pins.tcl
export SLICE_PIN_ORDER = $(SLICE_DIR)/pin_order.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(SLICE_DIR)/pdn.tcl
export MAX_ROUTING_LAYER = M6

# Placement
# Scan
# Flip-flops become scan flip-flops after the first coarse placement, and the chains are stitched by location there.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ITQ_ROOT)/flow/scripts/scan_insert.tcl
export ITQ_SCAN_CHAINS = clk {0 1 2 3}

export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 1

# Clock tree
# The flow's own repair after the tree is skipped, because the port budgets follow the built tree. The hook
# sources the constraints again and repairs then.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(ITQ_ROOT)/flow/scripts/pre_cts.tcl
export POST_CTS_TCL = $(ITQ_ROOT)/flow/scripts/post_cts.tcl
export ITQ_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 15
# Setup came out 10 ps worse at sign-off than at global route, on register file to register file paths.
export SETUP_SLACK_MARGIN = 20

# Routing
# Repair slew to 30% under the limit. A 107-load select net in the result FIFO read 0.27 ns at placement and
# 0.38 ns once routed, while the limit is 0.32.
export SLEW_MARGIN = 30
export PRE_GLOBAL_ROUTE_TCL = $(ITQ_ROOT)/flow/scripts/pre_global_route.tcl
export SKIP_REPORT_METRICS = 1
