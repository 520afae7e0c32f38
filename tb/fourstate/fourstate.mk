# Four-state reset check

FOURSTATE_DIR = build/fourstate
FOURSTATE_TRANSLATED = rtl/itq_directory.sv rtl/itq_directory_input.sv rtl/itq_directory_credit.sv
FOURSTATE_FILES = $(filter-out $(FOURSTATE_TRANSLATED),$(sort $(wildcard rtl/*.sv))) $(FOURSTATE_DIR)/itq_directory.v \
  rtl/macros/fakeregfile_128x64.sv tb/models/ICGx1_ASAP7_75t_R.sv tb/fourstate/itq_fourstate_tb.sv

.PHONY: fourstate

# Icarus takes a variable index only in the last dimension of a packed array, and the directory
# indexes its packed arrays of entries that way. The directory, its credit counters and its input
# stage are therefore passed through Yosys as plain Verilog, with the clock gates left as instances.
# Concurrent assertions are left out, because Icarus has no support for them.
fourstate:
	@mkdir -p $(FOURSTATE_DIR)
	@echo "fourstate: writing the directory as plain Verilog"
	@yosys -q -l $(FOURSTATE_DIR)/yosys.log -p "read_slang $(FOURSTATE_TRANSLATED) rtl/itq_clock_gate.sv \
	  tb/models/ICGx1_ASAP7_75t_R.sv --top itq_directory --blackboxed-module itq_clock_gate; write_verilog -noattr $(FOURSTATE_DIR)/itq_directory.v" > /dev/null
	@echo "fourstate: building with $$(iverilog -V 2>&1 | head -1)"
	@iverilog -g2012 -gsupported-assertions -s itq_fourstate_tb -o $(FOURSTATE_DIR)/itq_fourstate_tb.vvp \
	  $(FOURSTATE_FILES) > $(FOURSTATE_DIR)/build.log 2>&1 || { grep -v "sorry: constant selects" \
	  $(FOURSTATE_DIR)/build.log | tail -20; echo "FOURSTATE FAIL the build stopped"; exit 1; }
	@echo "fourstate: running"
	@vvp -n -l $(FOURSTATE_DIR)/run.log $(FOURSTATE_DIR)/itq_fourstate_tb.vvp
