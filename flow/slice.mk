# Slice flow targets

SLICE_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
ITQ_ROOT := $(abspath $(dir $(SLICE_MAKEFILE))/..)
FLOW_HOME ?= /opt/orfs/flow

SLICE_WORK = $(ITQ_ROOT)/build/itq_slice
SLICE_VIEWS = $(SLICE_WORK)/views
SLICE_ORFS = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ITQ_ROOT)/flow/itq_slice/config.mk \
  WORK_HOME=$(SLICE_WORK) FLOW_VARIANT=base

.PHONY: slice-synth slice-floorplan slice-place slice-report slice-abstract \
  slice-cts slice-grt slice-droute slice-finish slice-route

slice-synth:
	$(SLICE_ORFS) synth

slice-floorplan: slice-synth
	$(SLICE_ORFS) floorplan

# Stop after global placement and the repair of long wires, before detailed placement and the clock tree
slice-place: slice-floorplan
	$(SLICE_ORFS) 3_4_place_resized
	$(MAKE) -f $(SLICE_MAKEFILE) slice-report

# Report the placed slice at the slow corner only
# A constraint that matches no object only warns in STA, so the floorplan log is searched for it first.
slice-report:
	@if grep -nE "WARNING STA-[0-9]+\] .*'[^']*' not found" $(SLICE_WORK)/logs/asap7/itq_slice/base/2_1_floorplan.log; then \
	  echo "slice: a constraint matches nothing"; exit 1; fi
	$(SLICE_ORFS) run RUN_SCRIPT=$(ITQ_ROOT)/flow/itq_slice/report_place.tcl \
	  RUN_LOG_NAME_STEM=3_9_report_place CORNERS=WC \
	  SLICE_PICTURE=$(ITQ_ROOT)/runs/itq_slice_place.png
	convert $(ITQ_ROOT)/runs/itq_slice_place.png -resize 420x -colors 16 PNG8:$(ITQ_ROOT)/runs/itq_slice_place.png

# Write the top's views of the placed slice, one corner a session
slice-abstract:
	mkdir -p $(SLICE_VIEWS)
	$(SLICE_ORFS) run RUN_SCRIPT=$(ITQ_ROOT)/flow/itq_slice/views.tcl \
	  RUN_LOG_NAME_STEM=3_9_views_WC CORNERS=WC SLICE_VIEWS=$(SLICE_VIEWS)
	$(SLICE_ORFS) run RUN_SCRIPT=$(ITQ_ROOT)/flow/itq_slice/views.tcl \
	  RUN_LOG_NAME_STEM=3_9_views_BC CORNERS=BC SLICE_VIEWS=$(SLICE_VIEWS)
	$(SLICE_ORFS) run RUN_SCRIPT=$(ITQ_ROOT)/flow/itq_slice/views.tcl \
	  RUN_LOG_NAME_STEM=3_9_views_TC CORNERS=TC SLICE_VIEWS=$(SLICE_VIEWS)

# Build the clock tree on the placed slice
# Each stage restarts from the database the stage before saved, whatever the file dates.
slice-cts:
	$(SLICE_ORFS) do-3_5_place_dp do-3_place do-3_place.sdc
	$(SLICE_ORFS) do-cts

# Route globally and repair
slice-grt:
	$(SLICE_ORFS) do-5_1_grt

# Route in detail and fill
slice-droute:
	$(SLICE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Write the final database, its reports and the GDS
slice-finish:
	$(SLICE_ORFS) do-finish
	$(SLICE_ORFS) do-gds

slice-route: slice-cts slice-grt slice-droute slice-finish
