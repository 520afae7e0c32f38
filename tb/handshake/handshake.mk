# Handshake synchronizer testbench

HANDSHAKE_DIR = build/handshake
HANDSHAKE_FILES = rtl/itq_sync_bit.sv rtl/itq_reset_sync.sv rtl/itq_handshake_sync.sv tb/handshake/itq_handshake_tb.sv

.PHONY: handshake

# The last line of the run is its verdict. A run that is stopped or ends without one fails.
handshake:
	@mkdir -p $(HANDSHAKE_DIR)
	@echo "handshake: building with $$(iverilog -V 2>&1 | head -1)"
	@iverilog -g2012 -s itq_handshake_tb -o $(HANDSHAKE_DIR)/itq_handshake_tb.vvp $(HANDSHAKE_FILES) \
	  > $(HANDSHAKE_DIR)/build.log 2>&1 || { tail -20 $(HANDSHAKE_DIR)/build.log; echo "HANDSHAKE FAIL the build stopped"; exit 1; }
	@echo "handshake: running"
	@rm -f $(HANDSHAKE_DIR)/run.log
	@timeout 120 vvp -n -l $(HANDSHAKE_DIR)/run.log $(HANDSHAKE_DIR)/itq_handshake_tb.vvp; status=$$?; \
	  verdict="$$(tail -n 1 $(HANDSHAKE_DIR)/run.log 2> /dev/null)"; \
	  case "$$verdict" in \
	    "HANDSHAKE PASS") [ $$status -eq 0 ] && exit 0 ;; \
	    "HANDSHAKE FAIL"*) exit 1 ;; \
	  esac; \
	  echo "HANDSHAKE FAIL the run ended without a verdict (status $$status)"; exit 1
