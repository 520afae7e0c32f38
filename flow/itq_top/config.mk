# itq_top ORFS configuration

export DESIGN_NAME = itq_top
export DESIGN_NICKNAME = itq_top
export PLATFORM = asap7

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(TOP_ROOT)/flow/itq_top
TOP_BUILD := $(TOP_ROOT)/build/itq_top

# Slice views
#
# The provisional abstract stands in until the slice flow has written its own.
SLICE_VIEWS := $(TOP_ROOT)/build/itq_slice/views
PROVISIONAL := $(TOP_BUILD)/provisional
ifneq ($(wildcard $(SLICE_VIEWS)/itq_slice.lef),)
  SLICE_LEF := $(SLICE_VIEWS)/itq_slice.lef
  SLICE_SLOW_LIB := $(firstword $(wildcard $(SLICE_VIEWS)/itq_slice*slow*.lib $(SLICE_VIEWS)/itq_slice*WC*.lib $(SLICE_VIEWS)/itq_slice*SS*.lib $(SLICE_VIEWS)/itq_slice.lib))
  SLICE_FAST_LIB := $(firstword $(wildcard $(SLICE_VIEWS)/itq_slice*fast*.lib $(SLICE_VIEWS)/itq_slice*BC*.lib $(SLICE_VIEWS)/itq_slice*FF*.lib) $(SLICE_SLOW_LIB))
else
  SLICE_LEF := $(PROVISIONAL)/itq_slice.lef
  SLICE_SLOW_LIB := $(PROVISIONAL)/itq_slice_slow.lib
  SLICE_FAST_LIB := $(PROVISIONAL)/itq_slice_fast.lib
endif

# RTL
#
# The slice is a black box here, so its own file stays out and a port-only
# stub takes its place. Modules that only the slice uses are never elaborated.
export VERILOG_FILES = $(filter-out $(TOP_ROOT)/rtl/itq_slice.sv,$(sort $(wildcard $(TOP_ROOT)/rtl/*.sv))) \
  $(PROVISIONAL)/itq_slice_stub.sv
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = itq_slice
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# The stock adder map builds counters as ripple chains of half adders, so ABC maps the adders instead.
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# Constraints
TOP_SDC := $(TOP_ROOT)/constraints/itq_top_func.sdc
export SDC_FILE = $(if $(wildcard $(TOP_SDC)),$(TOP_SDC),$(PROVISIONAL)/itq_top.sdc)

# Macros
REGFILE_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
REGFILE_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(SLICE_LEF) $(REGFILE_LEF)
export ADDITIONAL_LIBS = $(SLICE_SLOW_LIB) $(REGFILE_LIB)

# Threshold flavours
# LVT comes first, so flops, taps and clock buffers are LVT. SLVT stays out of the base database and is left to the timing ECO.
export ASAP7_USE_VT = LVT RVT

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_SLOW_LIB) $(REGFILE_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_FAST_LIB) $(REGFILE_LIB)

# Floorplan
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/place_slices.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/pins.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
# Signals route to M7, and M8 and M9 carry the supply mesh. The global router's range still ends at M8, because
# the router closes the top layer of its range over a macro that obstructs the layer below, which with M7 last
# closed M7 over the slices; the hook before global routing closes M8 to signals, and the top's detailed route
# stops at M7 (flow/itq_top/detail_route.tcl).
export MAX_ROUTING_LAYER = M8
export ITQ_SIGNAL_TOP_LAYER = M7

# The strip's width
# On the first routed top, with a 70 um strip, 2,250 to 2,390 wires crossed the middle cuts of the strip on M4,
# M6 and M8, 370 to 580 of them on M8, against 2,548 tracks of M4 and M6 (flow/scripts/strip_cuts.py on
# top-droute-7's final DEF, top-strip-cuts-1). Without M8, a 90 um strip gives 3,281 tracks of M4 and M6, so the
# busiest cut fills about three quarters of them. On the RTL with the repaired register crossings, the detailed
# route of the 90 um strip stalled near 12,000 markers, most of them on M2 and M3 at the strip's middle, where the
# global route's guides filled 80% of M4's tracks across the strip and derating M2 further left overflow
# (top-cutline-1, top-grt-16). A 110 um strip brings that to 70% (top-cutline-2) without lengthening the tree
# (top-strip-probe-3).
export ITQ_STRIP_WIDTH = 110

# Placement
# Scan
# Flip-flops become scan flip-flops after global placement, once the fenced blocks and the pin registers have been
# moved, so that the chains are stitched by their final locations.
export ITQ_SCAN_CHAINS = clk {0 1 2 3} ring_clk {4}

# The placer's target density
# At 0.55 the tree and the repairs took 81 tiles of 8 um to 60% of cells and more, and the router left 76% of
# its markers in them (top-droute-7). With 0.45, the directory's box at 210 um and the cells of no fence spread
# in the boxes, 35 tiles were left after the tree, at equal slack (top-density-probe-3).
export PLACE_DENSITY = 0.45
export HOLD_SLACK_MARGIN = 15
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/post_place.tcl
export POST_RESIZE_TCL = $(TOP_FLOW)/post_resize.tcl

# Reports
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_report.tcl

# Run
export NUM_CORES = 8

# Clock tree
# The slices stay on the tree, which is balanced against the insertion delay in their timing views. The flow's
# own repair after the tree is skipped, because the port budgets follow the built tree. The top's completion of the
# tree moves far clock sinks to a near leaf of their own tree before the steps that it shares with the slice
# (flow/itq_top/clock_leaves.tcl).
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export ITQ_SDC = $(SDC_FILE)
export SETUP_SLACK_MARGIN = 0

# Routing
# Global routing derates the layers by 15% in place of the platform's 25 to 32%, as in the slice. With the
# platform's derating, the top's first global route had not removed its overflow after 13 extra iterations
# (top-grt-1).
export PRE_GLOBAL_ROUTE_TCL = $(TOP_ROOT)/flow/scripts/pre_global_route.tcl
export SKIP_REPORT_METRICS = 1
