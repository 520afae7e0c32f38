# Project targets beside sign-off

TARGETS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TARGETS_ROOT := $(abspath $(TARGETS_DIR)/../../..)
TARGETS_MAKEFILE := $(abspath $(firstword $(MAKEFILE_LIST)))
FLOW_HOME ?= /opt/orfs/flow

# Databases, 6_final unless a stage is given (TARGETS_STAGE=4_cts)
TARGETS_VARIANT ?= base
TARGETS_STAGE ?= 6_final
TARGETS_SLICE_ODB ?= $(TARGETS_ROOT)/build/itq_slice/results/asap7/itq_slice/$(TARGETS_VARIANT)/$(TARGETS_STAGE).odb
TARGETS_TOP_ODB ?= $(TARGETS_ROOT)/build/itq_top/results/asap7/itq_top/$(TARGETS_VARIANT)/$(TARGETS_STAGE).odb

# Limits
SLVT_MAX_PCT ?= 28
SLVT_BASE_MAX_PCT ?= 15
UTILIZATION_START_PCT ?= 54
UTILIZATION_MAX_PCT ?= 62
CHANNEL_MIN_UM ?= 10
CHANNEL_MAX_UM ?= 12
EDGE_MIN_UM ?= 5
# The west leg keeps its spare height along the south edge (55.6 um with the 110 um strip), so die margins are held
# only to 70 um.
EDGE_MAX_UM ?= 70
PORT_OFFSET_MAX_PS ?= 30
SLICE_BALANCE_MAX_PS ?= 30
IR_TOTAL_PCT ?= 3.0

TARGETS_OPENROAD = openroad -exit -no_splash -threads 2

# Load the clock tree stages through the flow, so the libraries follow each level's corner
# SLVT is added to the libraries because the ECO database may hold SLVT cells.
TARGETS_ORFS = $(MAKE) -C $(FLOW_HOME) --no-print-directory FLOW_VARIANT=$(TARGETS_VARIANT) \
  WORK_HOME=$(TARGETS_ROOT)/build/targets NUM_CORES=2 ASAP7_USE_VT='LVT RVT SLVT' \
  RUN_SCRIPT=$(TARGETS_DIR)/clock_arrival.tcl

.PHONY: targets targets-slvt targets-utilization targets-channels targets-clock targets-ir

# Run every target script and fail at the end if one failed
targets:
	@status=0; \
	for target in targets-slvt targets-utilization targets-channels targets-clock targets-ir; do \
	  $(MAKE) -f $(TARGETS_MAKEFILE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

targets-slvt:
	@status=0; \
	LEVEL=itq_slice ODB=$(TARGETS_SLICE_ODB) SLVT_MAX_PCT=$(SLVT_MAX_PCT) SLVT_BASE_MAX_PCT=$(SLVT_BASE_MAX_PCT) \
	  $(TARGETS_OPENROAD) $(TARGETS_DIR)/slvt_share.tcl || status=1; \
	LEVEL=itq_top ODB=$(TARGETS_TOP_ODB) SLVT_MAX_PCT=$(SLVT_MAX_PCT) SLVT_BASE_MAX_PCT=$(SLVT_BASE_MAX_PCT) \
	  $(TARGETS_OPENROAD) $(TARGETS_DIR)/slvt_share.tcl || status=1; \
	exit $$status

targets-utilization:
	ODB=$(TARGETS_SLICE_ODB) UTILIZATION_START_PCT=$(UTILIZATION_START_PCT) UTILIZATION_MAX_PCT=$(UTILIZATION_MAX_PCT) \
	  $(TARGETS_OPENROAD) $(TARGETS_DIR)/slice_utilization.tcl

targets-channels:
	ODB=$(TARGETS_TOP_ODB) CHANNEL_MIN_UM=$(CHANNEL_MIN_UM) CHANNEL_MAX_UM=$(CHANNEL_MAX_UM) \
	  EDGE_MIN_UM=$(EDGE_MIN_UM) EDGE_MAX_UM=$(EDGE_MAX_UM) \
	  $(TARGETS_OPENROAD) $(TARGETS_DIR)/channels.tcl

# Time the port registers at the slow corner of each level
targets-clock:
	@status=0; \
	LEVEL=itq_slice ODB=$(TARGETS_SLICE_ODB) PORT_OFFSET_MAX_PS=$(PORT_OFFSET_MAX_PS) \
	  $(TARGETS_ORFS) DESIGN_CONFIG=$(TARGETS_ROOT)/flow/itq_slice/config.mk CORNERS=WC \
	  RUN_LOG_NAME_STEM=clock_arrival run || status=1; \
	LEVEL=itq_top ODB=$(TARGETS_TOP_ODB) PORT_OFFSET_MAX_PS=$(PORT_OFFSET_MAX_PS) SLICE_BALANCE_MAX_PS=$(SLICE_BALANCE_MAX_PS) \
	  $(TARGETS_ORFS) DESIGN_CONFIG=$(TARGETS_ROOT)/flow/itq_top/config.mk CORNERS=slow \
	  RUN_LOG_NAME_STEM=clock_arrival run || status=1; \
	exit $$status

# Add the drops of both levels from the last whole sign-off runs
targets-ir:
	python3 $(TARGETS_DIR)/ir_split.py --variant $(TARGETS_VARIANT) --total-pct $(IR_TOTAL_PCT)
