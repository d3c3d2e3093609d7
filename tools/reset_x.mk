# -----------------------------------------------------------------------------
# reset_x.mk : four-state reset simulation in poppy
# -----------------------------------------------------------------------------

POPPY        ?= poppy
FLOW_HOME    ?= /opt/orfs/flow
RTL_FILES    ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

RESET_X      := build/reset-x
RESET_X_BAD  := $(RESET_X)/bad/rce_config.sv
RESET_X_TB   := tb/fakeram_256x64_model.sv \
                $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                tb/rce_reset_x_tb.sv

# poppy starts every register, latch and memory word at X unless --x-initial
# or --two-state says otherwise, so neither is given. The cell file brings
# the clock gate's latch as the kit models it.
RESET_X_SIM   = timeout 300 $(POPPY) sim --top rce_reset_x_tb --timescale 1ns/1ps --threads 2 --build-threads 2

.PHONY: reset-x reset-x-fails

# =============================================================================
# Reset from X
# =============================================================================

reset-x:
	@mkdir -p $(RESET_X)
	@$(RESET_X_SIM) $(RTL_FILES) $(RESET_X_TB) > $(RESET_X)/reset_x.log 2>&1; \
	  status=$$?; grep -E '^(INFO|ERROR|BENCH)' $(RESET_X)/reset_x.log; echo "poppy exit $$status"; \
	  test $$status -eq 0 && grep -qx 'BENCH PASS' $(RESET_X)/reset_x.log && ! grep -q '^ERROR' $(RESET_X)/reset_x.log

# =============================================================================
# Failing case
# =============================================================================

# The run must fail on a copy of the configuration unit whose CTRL clock gate
# ignores reset, and name req_ready as unknown.
reset-x-fails:
	@mkdir -p $(RESET_X)/bad
	sed -f tests/cases/reset_x/ctrl_gate_without_reset.sed rtl/rce_config.sv > $(RESET_X_BAD)
	! cmp -s rtl/rce_config.sv $(RESET_X_BAD)
	@if $(RESET_X_SIM) $(subst rtl/rce_config.sv,$(RESET_X_BAD),$(RTL_FILES)) $(RESET_X_TB) \
	  > $(RESET_X)/bad/reset_x.log 2>&1; then echo "the reset simulation passed a CTRL gate without reset"; exit 1; fi
	grep -m1 -E 'cycle [0-9]+: req_ready is unknown' $(RESET_X)/bad/reset_x.log
