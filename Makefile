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
