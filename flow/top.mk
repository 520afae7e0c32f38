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

.PHONY: top-provisional top-pins top-synth top-floorplan top-place top-report top-picture top-clean

# Write the stand-in slice views and SDC
top-provisional: $(TOP_PROVISIONAL)/itq_slice.lef

$(TOP_PROVISIONAL)/itq_slice.lef: $(TOP_ROOT)/flow/itq_top/provisional_slice.tcl
	@echo "top: writing provisional slice views"
	tclsh $< $(TOP_PROVISIONAL)

# Regenerate the pin order
top-pins:
	python3 $(TOP_ROOT)/flow/scripts/write_top_pins.py $(TOP_ROOT)/flow/itq_top/top_pins.tcl

top-synth: top-provisional
	@echo "top: synthesis"
	$(TOP_ORFS) synth

top-floorplan: top-synth
	@echo "top: floorplan"
	$(TOP_ORFS) floorplan

# Stop after global placement and the repair of long wires
top-place: top-floorplan
	@echo "top: global placement"
	$(TOP_ORFS) 3_4_place_resized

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
