# -----------------------------------------------------------------------------
# reset_x.mk : four-state reset simulation in poppy
# -----------------------------------------------------------------------------

POPPY        ?= poppy
FLOW_HOME    ?= /opt/orfs/flow
RTL_FILES    ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

RESET_X      := $(BUILD)/reset-x
RESET_X_BAD  := $(RESET_X)/bad/rce_config.sv
RESET_X_MODELS := tb/fakeram_256x64_model.sv \
                  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RESET_X_TB     := $(RESET_X_MODELS) tb/rce_reset_x_tb.sv

# poppy starts every register, latch and memory word at X unless --x-initial
# or --two-state says otherwise, so neither is given. The cell file brings
# the clock gate's latch as the kit models it.
RESET_X_SIM   = timeout 300 $(POPPY) sim --top rce_reset_x_tb --timescale 1ns/1ps --threads 2 --build-threads 2

.PHONY: reset-x reset-x-fails reset-x-final reset-x-final-fails reset-x-eco1 reset-x-eco1-fails

# $(1): sources, $(2): log, $(3): plusargs, $(4): bench, the base one if empty
define reset_x_run
	@mkdir -p $(dir $(2))
	@$(RESET_X_SIM) $(1) $(or $(4),$(RESET_X_TB)) $(3) > $(2) 2>&1; \
	  status=$$?; grep -E '^(INFO|ERROR|BENCH)' $(2); echo "poppy exit $$status"; \
	  test $$status -eq 0 && grep -qx 'BENCH PASS' $(2) && ! grep -q '^ERROR' $(2)
endef

# =============================================================================
# Reset from X
# =============================================================================

reset-x:
	$(call reset_x_run,$(RTL_FILES),$(RESET_X)/reset_x.log,)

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

# =============================================================================
# Final drop with ordered traffic
# =============================================================================

# Ports whose request carries the ordered bit. Half of each pipe's ports
# keep unordered requests, so both choices meet in one pipe.
RESET_X_ORDERED ?= a5a5
RESET_X_FINAL    = $(FINAL)/reset-x
RESET_X_TRAFFIC  = +ordered_ports=$(RESET_X_ORDERED)
RESET_X_EXIT    := response [0-9a-f]+ on port [0-9]+, expected [0-9a-f]+

reset-x-final: final-rtl
	$(call reset_x_run,$(FINAL_RTL_FILES),$(RESET_X_FINAL)/reset_x.log,$(RESET_X_TRAFFIC))

# $(1): case under tests/cases/reset_x, $(2): expected message
define reset_x_final_case
	@mkdir -p $(RESET_X_FINAL)/$(1)
	sed -f tests/cases/reset_x/$(1).sed $(FINAL)/rtl/rce_config.sv > $(RESET_X_FINAL)/$(1)/rce_config.sv
	! cmp -s $(FINAL)/rtl/rce_config.sv $(RESET_X_FINAL)/$(1)/rce_config.sv
	@if $(RESET_X_SIM) $(subst $(FINAL)/rtl/rce_config.sv,$(RESET_X_FINAL)/$(1)/rce_config.sv,$(FINAL_RTL_FILES)) \
	  $(RESET_X_TB) $(RESET_X_TRAFFIC) > $(RESET_X_FINAL)/$(1)/reset_x.log 2>&1; then \
	  echo "the ordered reset run passed the case $(1)"; exit 1; fi
	grep -m1 -E '$(2)' $(RESET_X_FINAL)/$(1)/reset_x.log
endef

# The run must fail on the CTRL gate without reset, on a down latch without
# reset, which only an ordered lookup reads, and on the base RTL, which
# routes an ordered request by score.
reset-x-final-fails: final-rtl
	$(call reset_x_final_case,ctrl_gate_without_reset,cycle [0-9]+: req_ready is unknown)
	$(call reset_x_final_case,down_latch_without_reset,cycle [0-9]+: rsp_data of port [0-9]+ is unknown)
	@mkdir -p $(RESET_X_FINAL)/ordered_on_base
	@if $(RESET_X_SIM) $(RTL_FILES) $(RESET_X_TB) $(RESET_X_TRAFFIC) > $(RESET_X_FINAL)/ordered_on_base/reset_x.log 2>&1; then \
	  echo "the ordered reset run passed the base RTL"; exit 1; fi
	grep -m1 -E 'cycle [0-9]+: $(RESET_X_EXIT)' $(RESET_X_FINAL)/ordered_on_base/reset_x.log

# =============================================================================
# Metal revision with ordered traffic
# =============================================================================

# The metal revision's copy of the bench reads STATUS after the requests.
RESET_X_ECO1    = $(ECO1)/reset-x
RESET_X_ECO1_TB = $(RESET_X_MODELS) $(ECO1_RESET_X_BENCH)

reset-x-eco1: eco1-rtl eco1-reset-x-bench
	$(call reset_x_run,$(ECO1_RTL_FILES),$(RESET_X_ECO1)/reset_x.log,$(RESET_X_TRAFFIC),$(RESET_X_ECO1_TB))

# The run must fail on a copy of the configuration unit whose no-route flag
# has no reset, and name the STATUS answer as unknown.
reset-x-eco1-fails: eco1-rtl eco1-reset-x-bench
	@mkdir -p $(RESET_X_ECO1)/no_route_flag_without_reset
	sed -f tests/cases/reset_x/no_route_flag_without_reset.sed $(ECO1)/rtl/rce_config.sv \
	  > $(RESET_X_ECO1)/no_route_flag_without_reset/rce_config.sv
	! cmp -s $(ECO1)/rtl/rce_config.sv $(RESET_X_ECO1)/no_route_flag_without_reset/rce_config.sv
	@if $(RESET_X_SIM) $(subst $(ECO1)/rtl/rce_config.sv,$(RESET_X_ECO1)/no_route_flag_without_reset/rce_config.sv,$(ECO1_RTL_FILES)) \
	  $(RESET_X_ECO1_TB) $(RESET_X_TRAFFIC) > $(RESET_X_ECO1)/no_route_flag_without_reset/reset_x.log 2>&1; then \
	  echo "the ordered reset run passed a no-route flag without reset"; exit 1; fi
	grep -m1 -E 'cycle [0-9]+: cfg_out_data is unknown' $(RESET_X_ECO1)/no_route_flag_without_reset/reset_x.log
