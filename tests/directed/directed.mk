# -----------------------------------------------------------------------------
# directed.mk : directed bench of the configuration copies
# -----------------------------------------------------------------------------

FINAL            ?= build/final
VERILATOR        ?= verilator

DIRECTED         := build/directed
DIRECTED_FINAL   := build/directed-final
DIRECTED_FAILS   := build/directed-fails
DIRECTED_BENCH   := tests/directed/rce_copy_tb.sv
DIRECTED_MODELS  := tb/fakeram_256x64_model.sv \
                    $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
DIRECTED_SEED    ?= 1

# The C++ is compiled without optimization, since the build takes most of
# the time and the run only a few seconds.
DIRECTED_OPTIONS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module rce_copy_tb \
                    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

.PHONY: directed directed-final directed-fails

# $(1): build folder, $(2): RTL files, $(3): defines
define directed_build
	rm -rf $(1)/obj
	$(VERILATOR) $(DIRECTED_OPTIONS) $(3) -j $(NUM_CORES) --Mdir $(1)/obj -o rce_copy_tb \
	  $(DIRECTED_MODELS) $(2) $(DIRECTED_BENCH) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

# A run passes when the bench exits 0 and the last line it prints, before
# the simulator's own report, is PASS.
# $(1): build folder
define directed_run
	@timeout 60 $(1)/obj/rce_copy_tb +seed=$(DIRECTED_SEED) > $(1)/run.log 2>&1; \
	  status=$$?; last=$$(grep -v '^- ' $(1)/run.log | tail -1); grep -m10 '^ERROR' $(1)/run.log; echo "$$last"; \
	  test $$status -eq 0 && [[ "$$last" == "PASS rce_copy_tb: "* ]]
endef

# =============================================================================
# Base and final drop
# =============================================================================

# Base revision
$(DIRECTED)/inputs.sha: FORCE
	$(call content_stamp,$(DIRECTED_MODELS) $(RTL_FILES) $(DIRECTED_BENCH),$(DIRECTED_OPTIONS))

$(DIRECTED)/obj/rce_copy_tb: $(DIRECTED)/inputs.sha
	$(call directed_build,$(DIRECTED),$(RTL_FILES),)

directed: $(DIRECTED)/obj/rce_copy_tb
	$(call directed_run,$(DIRECTED))

# Final drop
$(DIRECTED_FINAL)/inputs.sha: $(FINAL)/patched FORCE
	$(call content_stamp,$(DIRECTED_MODELS) $(FINAL_RTL_FILES) $(DIRECTED_BENCH),$(DIRECTED_OPTIONS) -DFINAL_DROP)

$(DIRECTED_FINAL)/obj/rce_copy_tb: $(DIRECTED_FINAL)/inputs.sha
	$(call directed_build,$(DIRECTED_FINAL),$(FINAL_RTL_FILES),-DFINAL_DROP)

directed-final: $(DIRECTED_FINAL)/obj/rce_copy_tb
	$(call directed_run,$(DIRECTED_FINAL))

# =============================================================================
# Failing cases
# =============================================================================

# Each case is a sed on one file of a revision's RTL, and an ERROR
# line that the bench must print for it, with dots for spaces and
# parentheses.
DIRECTED_CASES := copy_step_late:base:rce_config.sv:.register.writes.:.pipe.0.[A-Z_]+.copy.[0-9a-f]+,.expected \
                  pipe3_copy_late:base:rce.sv:.register.writes.:.copies.differ:.pipe.3.[A-Z_]+.copy \
                  bus_strobe_without_reset:base:rce_intake.sv:.reset.at.t.0,.1-cycle.pulse,.[A-Z_]+.write.:.pipe.0.[A-Z_]+.copy \
                  clear_over_set:final:rce_pipe_config.sv:.down.latch.clear.cycle,.DOWN_[LH][OI].:.DOWN_[LH][OI].read.*set.in.the.clear.s.cycle

directed-fails: $(FINAL)/patched
	@set -f; for entry in $(DIRECTED_CASES); do \
	  IFS=: read -r name revision file expected <<< "$$entry"; \
	  folder=$(DIRECTED_FAILS)/$$name; rm -rf $$folder; mkdir -p $$folder; \
	  source=.; defines=; \
	  if [ $$revision = final ]; then source=$(FINAL); defines=-DFINAL_DROP; fi; \
	  (cd $$source && cp --parents $(RTL_FILES) $(CURDIR)/$$folder/); \
	  sed -i -f tests/cases/directed/$$name.sed $$folder/rtl/$$file; \
	  if cmp -s $$source/rtl/$$file $$folder/rtl/$$file; then echo "$$name.sed changed nothing"; exit 1; fi; \
	  echo "case $$name: building"; \
	  $(VERILATOR) $(DIRECTED_OPTIONS) $$defines -j $(NUM_CORES) --Mdir $$folder/obj -o rce_copy_tb \
	    $(DIRECTED_MODELS) $(addprefix $$folder/,$(RTL_FILES)) $(DIRECTED_BENCH) \
	    > $$folder/build.log 2>&1 || { tail -20 $$folder/build.log; exit 1; }; \
	  if timeout 60 $$folder/obj/rce_copy_tb +seed=$(DIRECTED_SEED) > $$folder/run.log 2>&1; then \
	    echo "the bench passed the case $$name"; exit 1; fi; \
	  grep -m1 -E "^ERROR cycle [0-9]+ $$expected" $$folder/run.log || { echo "case $$name failed for another reason"; exit 1; }; \
	done
