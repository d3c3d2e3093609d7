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

.PHONY: final-rtl final-rtl-fails final-bench final-bench-runs final-synth final-layout check-floorplan-final congestion-final \
        route-demand-final route-overflow-final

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

# The placement checks on the final drop, whose synthesis must read the
# patched copy: a BUILD given alone would synthesize the base RTL there.
check-floorplan-final: $(FINAL)/patched
	$(MAKE) --no-print-directory check-floorplan BUILD=$(FINAL) RTL_FILES="$(FINAL_RTL_FILES)"

# Global-route congestion of the final drop's routing stage
congestion-final: final-layout
	python3 scripts/congestion_image.py $(FINAL)/route/congestion_grid.txt runs/rce_final_route_congestion.png M2 M4 M6 M7

# Gcells over capacity after the final drop's global route, by layer: a
# report of the layout as it stands, which never starts the flow
route-overflow-final:
	$(MAKE) --no-print-directory -o $(FINAL)/route/rce.odb route-overflow BUILD=$(FINAL)

# Tracks wanted and free across the SRAM columns of the final drop
route-demand-final: $(FINAL)/patched
	$(MAKE) --no-print-directory route-demand BUILD=$(FINAL) RTL_FILES="$(FINAL_RTL_FILES)"

# =============================================================================
# Other settings and the runs left out of sign-off
# =============================================================================

# NONMIN_CANDIDATES comes from a package constant that the RTL and the
# reference model both read, and the bench's top has no parameter to pass
# it on. Each setting therefore gets its own copy of the patched sources with
# that one line rewritten, and the copy is refused if the line is not found.
RANGE_SETTINGS := 2 6
RANGE_RUNS     := +test=ordered,+seed=21 +test=ordered_detour,+seed=22
BUILD_SETTING  := $(shell sed -n 's/^ *localparam int BUILD_NONMIN_CANDIDATES *= *\([0-9]*\);.*/\1/p' rtl/rce_pkg.sv)
EXTRA_RUNS      = $(shell python3 -c 'import json; final = json.load(open("$(FINAL_DESIGN)"))["bench"]["plusargs"]; \
                    print(" ".join(p.replace(" ", ",") for p in json.load(open("design.json"))["bench"]["plusargs"] if p not in final))')
RANGE_OPTIONS  := $(BENCH_OPTIONS) -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_GLOBAL=-O0
RANGE_BENCHES   = $(foreach setting,$(sort $(RANGE_SETTINGS) $(BUILD_SETTING)),$(FINAL)/nonmin_$(setting)/obj/rce_tb)

.PHONY: final-range final-extra final-range-benches
.PRECIOUS: $(FINAL)/nonmin_%/patched

$(FINAL)/nonmin_%/patched: $(FINAL)/patched
	rm -rf $(@D) && mkdir -p $(@D)
	cd $(FINAL) && cp --parents $(RTL_FILES) $(BENCH_FILES) nonmin_$*/
	sed -i 's/^\(  localparam int BUILD_NONMIN_CANDIDATES = \)[0-9]*;/\1$*;/' $(@D)/rtl/rce_pkg.sv
	grep -qx '  localparam int BUILD_NONMIN_CANDIDATES = $*;' $(@D)/rtl/rce_pkg.sv \
	  || { echo "no setting line in $(@D)/rtl/rce_pkg.sv"; exit 1; }
	touch $@

# The C++ is compiled without optimization. The testbench's initial block
# becomes one function of about 200,000 lines, which had not compiled after
# 15 minutes at the default -Os, and these runs are short.
$(FINAL)/nonmin_%/obj/rce_tb: $(FINAL)/nonmin_%/patched $(FINAL_MODELS)
	rm -rf $(@D)
	$(VERILATOR) $(RANGE_OPTIONS) -j $(NUM_CORES) --Mdir $(@D) -o rce_tb \
	  $(FINAL_MODELS) $(addprefix $(FINAL)/nonmin_$*/,$(RTL_FILES) $(BENCH_FILES)) \
	  > $(FINAL)/nonmin_$*/build.log 2>&1 || { tail -20 $(FINAL)/nonmin_$*/build.log; exit 1; }

# One run of a setting's bench, named by its plusargs with commas for
# spaces. It passes when the bench exits 0, its last line is BENCH PASS and
# no line says BENCH FAIL, as in final-bench-runs.
define range_run
  plusargs="$${run//,/ }"; name=$${run#+}; name=$${name//,+/,}; log=$(FINAL)/nonmin_$$setting/$$name.log; \
  timeout 60 $(FINAL)/nonmin_$$setting/obj/rce_tb $$plusargs +period_ns=$(FINAL_PERIOD) > $$log 2>&1; \
  code=$$?; last=$$(grep -v '^- ' $$log | tail -1); \
  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
    echo "pass nonmin_$$setting $$name"; \
  else \
    echo "FAIL nonmin_$$setting $$name, exit $$code, see $$log"; status=1; \
  fi
endef

# Both settings' benches build side by side, each on half the cores, since
# the testbench's initial block compiles as one large function on one core.
final-range-benches: $(FINAL)/patched
	$(MAKE) --no-print-directory -j $$(( $(NUM_CORES) > 1 ? 2 : 1 )) $(RANGE_BENCHES) NUM_CORES=$$(( $(NUM_CORES) > 1 ? $(NUM_CORES) / 2 : 1 ))

# The ordered runs at the lowest setting and at 6
final-range: final-range-benches
	@status=0; for setting in $(RANGE_SETTINGS); do for run in $(RANGE_RUNS); do \
	  $(range_run); \
	done; done; exit $$status

# The runs of design.json that the final design description leaves out, at
# the build's setting
final-extra: final-range-benches
	@test -n "$(EXTRA_RUNS)" || { echo "no runs left out of $(FINAL_DESIGN)"; exit 1; }
	@status=0; setting=$(BUILD_SETTING); for run in $(EXTRA_RUNS); do \
	  $(range_run); \
	done; exit $$status

include tools/final_drop.mk
include eco/spares.mk
