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
BENCH_RUNS = basic stalls:1 stalls:2:93 workload latency hitstall smallbatch reopen core_reset ring_reset ring reset_reads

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
SIGNOFF_THREADS ?= 6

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
include tb/handshake/handshake.mk
include flow/scripts/targets/targets.mk

# Checks of the continuous integration
# The bench, coverage and mutant checks of both levels run beside the layout steps.
.PHONY: ci-checks ci-checks-top ci-checks-slice ci-layout ci-slice ci-top ci-fourstate ci-handshake

ci-checks: ci-checks-top ci-checks-slice ci-layout ci-fourstate ci-handshake

ci-fourstate:
	$(MAKE) fourstate

ci-handshake:
	$(MAKE) handshake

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
# judges both levels in both modes, side by side with the project's own checks. The IR split adds the two
# levels' drops once both runs have ended. Every check runs even when another fails.
.PHONY: signoff signoff-build signoff-run signoff-slice signoff-top signoff-own \
  own-targets own-fourstate own-handshake own-scan-slice own-scan-top own-flat

signoff:
	$(MAKE) --no-print-directory signoff-build
	@status=0; \
	$(MAKE) --no-print-directory -k -j3 signoff-run signoff-own || status=1; \
	echo "own check: targets-ir"; $(MAKE) --no-print-directory targets-ir || status=1; \
	[ $$status -eq 0 ] || echo "signoff: a check failed"; \
	exit $$status

signoff-build:
	$(MAKE) slice-place
	$(MAKE) slice-route
	$(MAKE) slice-abstract
	$(MAKE) top-place
	$(MAKE) top-route

# Run every check of each level
signoff-run: signoff-slice signoff-top

signoff-slice:
	@echo "signoff: itq_slice"
	signoff run signoff/itq_slice.toml -j $(SIGNOFF_THREADS) > build/signoff-itq_slice.log 2>&1; \
	  status=$$?; tail -3 build/signoff-itq_slice.log; exit $$status

signoff-top:
	@echo "signoff: itq_top"
	signoff run signoff/itq_top.toml -j $(SIGNOFF_THREADS) > build/signoff-itq_top.log 2>&1; \
	  status=$$?; tail -3 build/signoff-itq_top.log; exit $$status

# Run the project's own checks of the final databases, one after another
signoff-own:
	@status=0; \
	for target in own-targets own-fourstate own-handshake own-scan-slice own-scan-top own-flat; do \
	  echo "own check: $$target"; $(MAKE) --no-print-directory $$target || { echo "own check failed: $$target"; status=1; }; \
	done; exit $$status

own-targets:
	@status=0; \
	for target in targets-slvt targets-utilization targets-channels targets-clock; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; exit $$status

own-fourstate:
	$(MAKE) --no-print-directory fourstate

own-handshake:
	$(MAKE) --no-print-directory handshake

own-scan-slice:
	$(MAKE) --no-print-directory scan-shift-slice SCAN_STAGE=6_final

own-scan-top:
	$(MAKE) --no-print-directory scan-shift-top SCAN_STAGE=6_final

own-flat:
	$(MAKE) --no-print-directory flat-timing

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
