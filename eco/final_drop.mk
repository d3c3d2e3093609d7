# -----------------------------------------------------------------------------
# final_drop.mk : patched copies, bench and sizing of the final drop
# -----------------------------------------------------------------------------

FINAL           ?= build/final
FINAL_DESIGN    := designs/rce_final.json
FINAL_RTL_PATCH := eco/final_drop/rtl.patch
FINAL_TB_PATCH  := eco/final_drop/tb.patch
VERILATOR       ?= verilator

BENCH_FILES      = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
FINAL_RTL_FILES  = $(addprefix $(FINAL)/,$(RTL_FILES))
FINAL_TB_FILES   = $(addprefix $(FINAL)/,$(BENCH_FILES))

.PHONY: final-rtl final-rtl-fails final-bench final-bench-runs final-synth final-layout

# =============================================================================
# Patched copies
# =============================================================================

$(FINAL)/inputs.sha: FORCE
	$(call content_stamp,$(RTL_FILES) $(BENCH_FILES) $(FINAL_RTL_PATCH) $(FINAL_TB_PATCH),)

# With no fuzz a hunk applies only where its whole context still stands, so
# a change of the base revision under a hunk stops the build.
$(FINAL)/patched: $(FINAL)/inputs.sha
	rm -rf $(FINAL)/rtl $(FINAL)/tb $@
	cp --parents $(RTL_FILES) $(BENCH_FILES) $(FINAL)/
	patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(FINAL) -i $(abspath $(FINAL_RTL_PATCH))
	patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(FINAL) -i $(abspath $(FINAL_TB_PATCH))
	touch $@

final-rtl: $(FINAL)/patched

# The patch must refuse a base whose select stage has one changed line of
# context under a hunk, which the default fuzz would let through.
final-rtl-fails:
	rm -rf $(FINAL)/fails && mkdir -p $(FINAL)/fails
	cp --parents $(RTL_FILES) $(FINAL)/fails/
	sed -i -f tests/cases/final_drop/changed_context.sed $(FINAL)/fails/rtl/rce_select.sv
	! cmp -s rtl/rce_select.sv $(FINAL)/fails/rtl/rce_select.sv
	if patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(FINAL)/fails -i $(abspath $(FINAL_RTL_PATCH)) \
	  > $(FINAL)/fails/patch.log 2>&1; then echo "the patch applied to a changed base"; exit 1; fi
	grep 'FAILED' $(FINAL)/fails/patch.log

# =============================================================================
# Bench
# =============================================================================

FINAL_BENCH     := $(FINAL)/bench
FINAL_MODELS    := tb/fakeram_256x64_model.sv $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
FINAL_PERIOD     = $(shell python3 -c 'import json; print(json.load(open("$(FINAL_DESIGN)"))["clocks"][0]["period_ns"])')
BENCH_OPTIONS   := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module rce_tb

$(FINAL_BENCH)/inputs.sha: $(FINAL)/patched FORCE
	$(call content_stamp,$(FINAL_MODELS) $(FINAL_RTL_FILES) $(FINAL_TB_FILES),$(BENCH_OPTIONS))

$(FINAL_BENCH)/obj/rce_tb: $(FINAL_BENCH)/inputs.sha
	rm -rf $(FINAL_BENCH)/obj
	$(VERILATOR) $(BENCH_OPTIONS) -j $(NUM_CORES) --Mdir $(FINAL_BENCH)/obj -o rce_tb \
	  $(FINAL_MODELS) $(FINAL_RTL_FILES) $(FINAL_TB_FILES) \
	  > $(FINAL_BENCH)/build.log 2>&1 || { tail -20 $(FINAL_BENCH)/build.log; exit 1; }

# Every run of the final design description, from the project's root. A run
# passes when the last line that the bench prints is BENCH PASS and no line
# says BENCH FAIL. All runs together must take less than 40 seconds.
final-bench-runs: $(FINAL_BENCH)/obj/rce_tb
	@status=0; start=$$(date +%s%N); \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	  log=$(FINAL_BENCH)/$$name.log; \
	  timeout 60 $< $$plusargs +period_ns=$(FINAL_PERIOD) > $$log 2>&1; \
	  code=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "pass $$name"; \
	  else \
	    echo "FAIL $$name, exit $$code, see $$log"; status=1; \
	  fi; \
	done < <(python3 -c 'import json; print("\n".join(json.load(open("$(FINAL_DESIGN)"))["bench"]["plusargs"]))'); \
	milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	echo "runs took $$milliseconds ms"; \
	if [ $$milliseconds -ge 40000 ]; then echo "FAIL the runs take 40 s or more"; status=1; fi; \
	exit $$status

final-bench: final-bench-runs final-bench-four-state

# =============================================================================
# Sizing and layout
# =============================================================================

# The project's synthesis rule, on the patched copy
final-synth: $(FINAL)/patched
	$(MAKE) --no-print-directory synth BUILD=$(FINAL) RTL_FILES="$(FINAL_RTL_FILES)"

# The base revision's flow, settings, outline and pins on the patched copy
final-layout: $(FINAL)/patched
	$(MAKE) --no-print-directory final BUILD=$(FINAL) RTL_FILES="$(FINAL_RTL_FILES)"

include tools/final_drop.mk
