# -----------------------------------------------------------------------------
# scan_shift.mk : scan shift of the routed netlist in poppy
# -----------------------------------------------------------------------------

POPPY          ?= poppy
FLOW_HOME      ?= /opt/orfs/flow

SCAN_SHIFT     := $(BUILD)/scan-shift
SCAN_THREADS   ?= 4
SCAN_NETLIST   ?= $(BUILD)/final/rce.v
SCAN_CHAINS    ?= $(BUILD)/place/scan_chains.txt
CELL_MODELS    := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))

# Zero-delay netlist run from X, so a broken or unclocked stage shows as X
# at scan_out.
SCAN_SHIFT_SIM  = timeout 900 $(POPPY) sim --top rce_scan_shift_tb --timescale 1ns/1ps -nospecify \
                  --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS)

.PHONY: scan-shift scan-shift-fails

# =============================================================================
# Run-time inputs
# =============================================================================

# The kit ships models of its regular-Vt cells only. The low and super-low
# Vt cells share their logic, so copies are made with the names renamed and
# the shared primitives left out.
$(SCAN_SHIFT)/cells.v: $(CELL_MODELS)
	@mkdir -p $(@D)
	{ cat $(CELL_MODELS); \
	  for flavour in L SL; do \
	    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(CELL_MODELS); \
	  done; } > $@

# $(1): chain report, $(2): include file
define scan_chain_table
	@mkdir -p $(dir $(2))
	awk '$$1 == "chain" { flops[$$2] = $$3; inversions[$$2] = $$4; count++ } \
	  END { if (count != 16) { print "expected 16 chains, found " count > "/dev/stderr"; exit 1 } \
	        printf "localparam int CHAIN_FLOPS [16] = '"'"'{"; \
	        for (c = 0; c < 16; c++) printf "%s%d", (c ? ", " : ""), flops[c]; print "};"; \
	        printf "localparam int CHAIN_INVERTS [16] = '"'"'{"; \
	        for (c = 0; c < 16; c++) printf "%s%d", (c ? ", " : ""), inversions[c]; print "};" }' $(1) > $(2)
endef

# =============================================================================
# Shift through every chain
# =============================================================================

scan-shift: $(SCAN_SHIFT)/cells.v $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(call scan_chain_table,$(SCAN_CHAINS),$(SCAN_SHIFT)/scan_chains.svh)
	@$(SCAN_SHIFT_SIM) -I$(SCAN_SHIFT) $(SCAN_SHIFT)/cells.v tb/fakeram_256x64_model.sv $(SCAN_NETLIST) \
	  tb/rce_scan_shift_tb.sv > $(SCAN_SHIFT)/scan_shift.log 2>&1; \
	  status=$$?; grep -E '^(INFO|ERROR|BENCH)' $(SCAN_SHIFT)/scan_shift.log | head -40; echo "poppy exit $$status"; \
	  test $$status -eq 0 && grep -qx 'BENCH PASS' $(SCAN_SHIFT)/scan_shift.log && ! grep -q '^ERROR' $(SCAN_SHIFT)/scan_shift.log

# =============================================================================
# Failing case
# =============================================================================

# With chain 3 taken as one flop shorter than built, the run must fail at
# scan_out[3].
scan-shift-fails: $(SCAN_SHIFT)/cells.v $(SCAN_NETLIST) $(SCAN_CHAINS)
	@mkdir -p $(SCAN_SHIFT)/short
	awk -f tests/cases/scan_shift/short_chain.awk $(SCAN_CHAINS) > $(SCAN_SHIFT)/short/scan_chains.txt
	! cmp -s $(SCAN_CHAINS) $(SCAN_SHIFT)/short/scan_chains.txt
	$(call scan_chain_table,$(SCAN_SHIFT)/short/scan_chains.txt,$(SCAN_SHIFT)/short/scan_chains.svh)
	@if $(SCAN_SHIFT_SIM) -I$(SCAN_SHIFT)/short $(SCAN_SHIFT)/cells.v tb/fakeram_256x64_model.sv $(SCAN_NETLIST) \
	  tb/rce_scan_shift_tb.sv > $(SCAN_SHIFT)/short/scan_shift.log 2>&1; then \
	  echo "the scan shift passed a chain one flop short"; exit 1; fi
	grep -m1 -E '^ERROR cycle [0-9]+: scan_out\[3\]' $(SCAN_SHIFT)/short/scan_shift.log
