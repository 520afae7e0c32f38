# itq_top flow targets

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
TOP_WORK ?= $(TOP_ROOT)/build/itq_top
TOP_PROVISIONAL := $(TOP_ROOT)/build/itq_top/provisional

# Yosys would map every flop to DFFHQx4, which has no scan twin. The platform
# overwrites DONT_USE_CELLS, so it is given on the command line.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TOP_ORFS = $(MAKE) -j1 -C $(FLOW_HOME) --no-print-directory \
  DESIGN_CONFIG=$(TOP_ROOT)/flow/itq_top/config.mk \
  WORK_HOME=$(TOP_WORK) \
  DONT_USE_CELLS='$(TOP_DONT_USE)'

.PHONY: top-provisional top-pins top-synth top-floorplan top-place top-report top-picture top-clean top-sources \
  top-cts top-grt top-droute top-finish top-eco-hold top-eco top-route

# Write the stand-in slice views and SDC
top-provisional: $(TOP_PROVISIONAL)/itq_slice.lef

$(TOP_PROVISIONAL)/itq_slice.lef: $(TOP_ROOT)/flow/itq_top/provisional_slice.tcl
	@echo "top: writing provisional slice views"
	tclsh $< $(TOP_PROVISIONAL)

# Regenerate the pin order
top-pins:
	python3 $(TOP_ROOT)/flow/scripts/write_top_pins.py $(TOP_ROOT)/flow/itq_top/top_pins.tcl

# Run a stage when the content of its inputs has changed, whatever their dates
# Paths are relative to the repository, where the stages run. The slice is a black box in synthesis, but the
# synthesis database keeps the slice's abstract as it was then, and the later stages take the slice's outline and
# pins from that database, not from the LEF they are given. So the views count from synthesis on: a top
# synthesized before the slice's views were written kept the stand-in's 140.4 um height for a slice of 216.27 um
# through its route (top-place-28 to top-droute-11). The floorplan counts synthesis's stamp, so that a new
# synthesis database is laid out again even where the netlist came out the same.
TOP_STAGE = cd $(TOP_ROOT) && python3 flow/scripts/stage.py
TOP_STAMPS = build/itq_top/stamps
TOP_RESULTS_DIR = build/itq_top/results/asap7/itq_top/base
TOP_RTL = $(filter-out rtl/itq_slice.sv,$(patsubst $(TOP_ROOT)/%,%,$(sort $(wildcard $(TOP_ROOT)/rtl/*.sv))))
TOP_SETTINGS = flow/itq_top/config.mk constraints/itq_top_func.sdc
TOP_NETLIST = $(TOP_RESULTS_DIR)/1_2_yosys.v $(TOP_RESULTS_DIR)/1_2_yosys.sdc
TOP_SLICE_VIEWS = $(if $(wildcard $(TOP_ROOT)/build/itq_slice/views/itq_slice.lef), \
  build/itq_slice/views/itq_slice.lef build/itq_slice/views/itq_slice_WC.lib build/itq_slice/views/itq_slice_BC.lib, \
  build/itq_top/provisional/itq_slice.lef build/itq_top/provisional/itq_slice_slow.lib build/itq_top/provisional/itq_slice_fast.lib)

top-synth: top-provisional
	$(TOP_STAGE) $(TOP_STAMPS)/synth --result $(TOP_RESULTS_DIR)/1_synth.odb \
	  --run "$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth" \
	  $(TOP_RTL) build/itq_top/provisional/itq_slice_stub.sv $(TOP_SLICE_VIEWS) $(TOP_SETTINGS)

top-floorplan: top-synth
	$(TOP_STAGE) $(TOP_STAMPS)/floorplan --result $(TOP_RESULTS_DIR)/2_floorplan.odb \
	  --run "$(TOP_ORFS) do-floorplan" \
	  $(TOP_STAMPS)/synth $(TOP_NETLIST) $(TOP_SLICE_VIEWS) $(TOP_SETTINGS) flow/itq_top/floorplan.tcl flow/itq_top/geometry.tcl \
	  flow/itq_top/place_slices.tcl flow/itq_top/pdn.tcl flow/itq_top/pins.tcl flow/itq_top/top_pins.tcl

# Stop after global placement and the repair of long wires
top-place: top-floorplan
	$(TOP_STAGE) $(TOP_STAMPS)/place --result $(TOP_RESULTS_DIR)/3_4_place_resized.odb \
	  --run "$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized" \
	  $(TOP_STAMPS)/floorplan $(TOP_SETTINGS) flow/scripts/scan_insert.tcl \
	  flow/itq_top/fences.tcl flow/itq_top/notch.tcl flow/itq_top/post_place.tcl flow/itq_top/post_resize.tcl

# Draw the placed top
top-picture:
	@echo "top: writing runs/itq_top_place.png"
	mkdir -p $(TOP_ROOT)/runs
	QT_QPA_PLATFORM=offscreen ODB=$(TOP_WORK)/results/asap7/itq_top/base/3_4_place_resized.odb \
	  PNG=$(TOP_ROOT)/runs/itq_top_place.png openroad -exit -no_splash $(TOP_ROOT)/flow/itq_top/picture.tcl
	convert $(TOP_ROOT)/runs/itq_top_place.png -resize 420x -colors 16 PNG8:$(TOP_ROOT)/runs/itq_top_place.png

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/objects $(TOP_WORK)/reports

# Report the placed top at the slow corner only
top-report:
	@echo "top: placed timing report"
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/itq_top/report_place.tcl \
	  RUN_LOG_NAME_STEM=3_9_report_place CORNERS=slow

# Build the clock tree on the placed top
top-cts: top-place
	$(TOP_STAGE) $(TOP_STAMPS)/cts --result $(TOP_RESULTS_DIR)/4_cts.odb \
	  --run "$(TOP_ORFS) do-3_5_place_dp do-3_place do-3_place.sdc && $(TOP_ORFS) do-cts" \
	  $(TOP_STAMPS)/place $(TOP_SETTINGS) flow/scripts/pre_cts.tcl flow/itq_top/pre_cts.tcl flow/itq_top/post_cts.tcl flow/itq_top/clock_leaves.tcl \
	  flow/scripts/post_cts.tcl flow/itq_top/balance_ports.tcl flow/itq_top/balance_slices.tcl

# Route globally and repair
top-grt: top-cts
	$(TOP_STAGE) $(TOP_STAMPS)/grt --result $(TOP_RESULTS_DIR)/5_1_grt.odb \
	  --run "$(TOP_ORFS) do-5_1_grt" \
	  $(TOP_STAMPS)/cts $(TOP_SETTINGS) flow/scripts/pre_global_route.tcl flow/itq_top/notch.tcl

# Route in detail and fill
# The router's first iteration took 1 hour 44 minutes over the top at 8 threads, against 22 minutes over the
# slice, so the top's route gets the machine's other cores too. The count is pinned here so that runs repeat.
# The route runs longer than a session, so the project's script keeps the router's database after each
# iteration and takes the route up from the newest one when the stage runs again on the same inputs.
TOP_DROUTE_CORES = 14

# The router's iteration budget for one run, the flow's own for this design. It is given to the router as its
# last iteration (-droute_end_iter), which the router counts from zero and runs too: a budget of 1 runs two
# iterations (top-droute-7). A run with a smaller budget, given on make's command line, stops with the markers it
# has and lets the finish stage and sign-off run on that route; the budget is part of the stage's tag, so a later
# run with the full budget takes the route up again.
TOP_DROUTE_ITERATIONS = 64

top-droute: top-grt
	$(TOP_STAGE) $(TOP_STAMPS)/droute --result $(TOP_RESULTS_DIR)/5_route.odb --tag "iterations=$(TOP_DROUTE_ITERATIONS)" \
	  --run "$(TOP_ORFS) NUM_CORES=$(TOP_DROUTE_CORES) DETAILED_ROUTE_END_ITERATION=$(TOP_DROUTE_ITERATIONS) \
	    run RUN_SCRIPT=$(TOP_ROOT)/flow/itq_top/detail_route.tcl \
	    RUN_LOG_NAME_STEM=5_2_route && $(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc" \
	  $(TOP_STAMPS)/grt $(TOP_SETTINGS) flow/itq_top/detail_route.tcl flow/itq_top/off_access.tcl \
	  flow/itq_top/slice_edges.tcl

# Write the final database, repair its setup by Vt swaps, report it again and write the GDS
# The slice's GDS is merged in, since its abstract alone leaves the slice's cell empty and the merge then stops
# ("LEF Cell 'itq_slice' has no matching GDS/OAS cell"). The register files inside it have no layout in the kit,
# as in the slice's own merge, so their empty cells are allowed. Both are given on the merge's command line, as
# the top's settings are an input of every stage.
TOP_SLICE_GDS = build/itq_slice/results/asap7/itq_slice/base/6_final.gds

top-finish: top-droute
	$(TOP_STAGE) $(TOP_STAMPS)/finish --result $(TOP_RESULTS_DIR)/6_final.odb --result $(TOP_RESULTS_DIR)/6_final.gds \
	  --run "$(TOP_ORFS) do-finish && $(MAKE) -C $(TOP_ROOT) --no-print-directory top-eco-hold top-eco && \
	    $(TOP_ORFS) ADDITIONAL_GDS=$(TOP_ROOT)/$(TOP_SLICE_GDS) GDS_ALLOW_EMPTY='fake.*' do-gds" \
	  $(TOP_STAMPS)/droute $(TOP_SETTINGS) flow/itq_top/final_report.tcl flow/scripts/eco_hold.tcl flow/scripts/eco_timing.tcl \
	  $(TOP_SLICE_GDS)

# Hold ECO on the routed top, a step of its finish stage ahead of the Vt swaps
# The global route's mend stops after three rounds and left hold misses at FF (top-grt-15), so the routed top's
# inputs short of hold get delay cells, which are placed and routed in the filled database; the flow's final
# report then writes 6_final.* again, where the step inserted any. The router runs on the route's thread count.
top-eco-hold:
	$(TOP_ORFS) NUM_CORES=$(TOP_DROUTE_CORES) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=6_1_eco_hold
	test "$$(cat $(TOP_ROOT)/$(TOP_RESULTS_DIR)/6_eco_hold.count)" = 0 || $(TOP_ORFS) do-6_report

# Timing ECO on the routed top, a step of its finish stage, as on the slice
# The swaps are chosen on the final extraction at both corners and made in the filled database, from which the
# flow's final report writes the final database, netlist and extraction again.
top-eco:
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/eco_timing.tcl RUN_LOG_NAME_STEM=6_2_eco_choose ECO_STEP=choose
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/eco_timing.tcl RUN_LOG_NAME_STEM=6_3_eco_apply ECO_STEP=apply
	$(TOP_ORFS) do-6_report

top-route: top-finish

# Write the bump feed points into the top's sign-off configuration
top-sources:
	cd $(TOP_ROOT) && ODB=$(TOP_RESULTS_DIR)/2_floorplan.odb OUT=signoff/itq_top_sources.toml \
	  openroad -exit -no_splash flow/scripts/write_bump_sources.tcl
