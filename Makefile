# Instance traversal queue

PYTHON ?= python3

.PHONY: test model-test lock vectors

test: lock model-test

lock:
	signoff lock

model-test:
	$(PYTHON) -m pytest -q tests

vectors:
	$(PYTHON) model/gen_fma_vectors.py

include model/model.mk

# Testbench
SIM_DIR = build/sim
RTL_FILES = $(sort $(wildcard rtl/*.sv)) rtl/macros/fakeregfile_128x64.sv tb/models/ICGx1_ASAP7_75t_R.sv
TB_FILES = tb/itq_tb_fp_pkg.sv tb/itq_tb_memory.sv tb/itq_tb.sv
BENCH_RUNS = basic stalls:1 stalls:2:93 workload latency hitstall smallbatch reopen core_reset ring_reset ring

.PHONY: sim-build sim

sim-build:
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module itq_tb \
	  --Mdir $(SIM_DIR)/obj $(TB_FILES) $(RTL_FILES) -o ../itq_tb > $(SIM_DIR)/build.log 2>&1 || \
	  { tail -40 $(SIM_DIR)/build.log; exit 1; }

# Run every bench run and list the verdicts
sim: sim-build
	@for run in $(BENCH_RUNS); do \
	  test=$${run%%:*}; rest=$${run#$$test}; seed=$$(echo $$rest | cut -d: -f2); station=$$(echo $$rest | cut -d: -f3); \
	  args="+test=$$test"; [ -n "$$seed" ] && args="$$args +seed=$$seed"; [ -n "$$station" ] && args="$$args +station=$$station"; \
	  timeout 120 $(SIM_DIR)/itq_tb $$args +period_ns=1.149 > $(SIM_DIR)/$$test$$seed.log 2>&1; \
	  printf '%-22s %s\n' "$$args" "$$(grep -E 'BENCH (PASS|FAIL)|FIGURE' $(SIM_DIR)/$$test$$seed.log | tr '\n' ' ')"; \
	done

# Sign-off checks that need no layout
CHECKS = build/checks
SLICE_RESULTS = build/itq_slice/results/asap7/itq_slice/base
TOP_RESULTS = build/itq_top/results/asap7/itq_top/base
SIGNOFF_THREADS ?= 4

.PHONY: bench bench-top bench-slice mutants mutants-top mutants-slice early early-slice early-top \
  floorplan-check floorplan-check-slice floorplan-check-top scan-shift-slice scan-shift-top

bench: bench-top bench-slice

# Run the testbench on each level's RTL
bench-top:
	signoff run signoff/itq_top.toml --only lock,design,bench -j $(SIGNOFF_THREADS) --out $(CHECKS)/itq_top-bench

bench-slice:
	signoff run signoff/itq_slice.toml --only lock,design,bench -j $(SIGNOFF_THREADS) --out $(CHECKS)/itq_slice-bench

mutants: mutants-top mutants-slice

# Plant mutants in each level's RTL
mutants-top:
	signoff run signoff/itq_top.toml --only mutants -j $(SIGNOFF_THREADS) --out $(CHECKS)/itq_top-mutants

mutants-slice:
	signoff run signoff/itq_slice.toml --only mutants -j $(SIGNOFF_THREADS) --out $(CHECKS)/itq_slice-mutants

early: early-slice early-top

# Check constraints and taps on the placed slice, after slice-place
early-slice:
	signoff run signoff/itq_slice.toml --early $(SLICE_RESULTS)/3_4_place_resized.odb -j $(SIGNOFF_THREADS) --out $(CHECKS)/itq_slice-early

# Check the top's constraints on its netlist
early-top: top-synth
	signoff run signoff/itq_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(SIGNOFF_THREADS) --out $(CHECKS)/itq_top-early

floorplan-check: floorplan-check-slice

# Hold the placed slice to its floorplan and scan targets, after slice-place
floorplan-check-slice:
	LEVEL=itq_slice ODB=$(SLICE_RESULTS)/3_4_place_resized.odb CONFIG=flow/itq_slice/config.mk \
	  openroad -exit -no_splash flow/scripts/check_floorplan.tcl

# Shift a random pattern through every scan chain, on the placed database unless SCAN_STAGE names another
SCAN_STAGE ?= 3_4_place_resized

scan-shift-slice:
	ODB=$(SLICE_RESULTS)/$(SCAN_STAGE).odb NETLIST=build/itq_slice/scan_$(SCAN_STAGE).v \
	  openroad -exit -no_splash flow/scripts/write_netlist.tcl
	python3 flow/scripts/scan_shift.py build/itq_slice/scan_$(SCAN_STAGE).v --module itq_slice --chains 4

scan-shift-top:
	ODB=$(TOP_RESULTS)/$(SCAN_STAGE).odb NETLIST=build/itq_top/scan_$(SCAN_STAGE).v \
	  openroad -exit -no_splash flow/scripts/write_netlist.tcl
	python3 flow/scripts/scan_shift.py build/itq_top/scan_$(SCAN_STAGE).v --module itq_top --chains 5

floorplan-check-top:
	LEVEL=itq_top ODB=$(TOP_RESULTS)/3_4_place_resized.odb CONFIG=flow/itq_top/config.mk \
	  openroad -exit -no_splash flow/scripts/check_floorplan.tcl

include flow/slice.mk
include flow/top.mk
include tb/fourstate/fourstate.mk
include flow/scripts/targets/targets.mk

# Checks of the continuous integration
# The bench, coverage and mutant checks of both levels run beside the layout steps.
.PHONY: ci-checks ci-checks-top ci-checks-slice ci-layout ci-slice ci-top ci-fourstate

ci-checks: ci-checks-top ci-checks-slice ci-layout ci-fourstate

ci-fourstate:
	$(MAKE) fourstate

ci-checks-top:
	signoff run signoff/itq_top.toml --only lock,design,bench,coverage,mutants -j 3 --out $(CHECKS)/itq_top-ci

ci-checks-slice:
	signoff run signoff/itq_slice.toml --only lock,design,bench,coverage,mutants -j 3 --out $(CHECKS)/itq_slice-ci

ci-layout: ci-slice ci-top

ci-slice:
	$(MAKE) slice-place
	$(MAKE) floorplan-check-slice
	$(MAKE) scan-shift-slice
	$(MAKE) early-slice

ci-top:
	$(MAKE) early-top

# Sign-off
# Every level is rebuilt to GDS, the slice's views are written from its final database, and signoff
# judges both levels in both modes. The project's own checks follow.
.PHONY: signoff signoff-build signoff-run signoff-own

signoff: signoff-build signoff-run signoff-own

signoff-build:
	$(MAKE) slice-place
	$(MAKE) slice-route
	$(MAKE) slice-abstract
	$(MAKE) top-place
	$(MAKE) top-route

# Run every check, and fail at the end if any failed
signoff-run:
	@status=0; \
	for level in itq_slice itq_top; do \
	  echo "signoff: $$level"; signoff run signoff/$$level.toml -j $(SIGNOFF_THREADS) || status=1; \
	done; exit $$status

signoff-own:
	@status=0; \
	for target in targets fourstate "scan-shift-slice SCAN_STAGE=6_final" "scan-shift-top SCAN_STAGE=6_final" flat-timing; do \
	  echo "own check: $$target"; $(MAKE) --no-print-directory $$target || { echo "own check failed: $$target"; status=1; }; \
	done; exit $$status

# Time the whole top flat in sta, both netlists with each slice's parasitics by instance
FLAT_DIR = build/flat
.PHONY: flat-timing

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for corner in slow fast; do for mode in func shift; do \
	  echo "flat timing: $$corner corner, $$mode mode"; \
	  CORNER=$$corner MODE=$$mode SLICE_RESULTS=$(SLICE_RESULTS) TOP_RESULTS=$(TOP_RESULTS) \
	    sta -no_splash -exit flow/scripts/flat_timing.tcl > $(FLAT_DIR)/$$corner-$$mode.log 2>&1 || status=1; \
	  grep -E "^(FLAT|Error)" $(FLAT_DIR)/$$corner-$$mode.log || { echo "flat timing: no result, see $(FLAT_DIR)/$$corner-$$mode.log"; status=1; }; \
	done; done; exit $$status
