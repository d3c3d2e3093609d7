# -----------------------------------------------------------------------------
# final_drop.mk : poppy runs of the final drop's ordered run
# -----------------------------------------------------------------------------

POPPY         ?= poppy
FINAL_ORDERED  = $(shell python3 -c 'import json; print([p for p in json.load(open("$(FINAL_DESIGN)"))["bench"]["plusargs"] if "test=ordered" in p][0])')
FINAL_POPPY    = timeout 300 $(POPPY) sim --top rce_tb --timescale 1ns/1ps --threads 2 --build-threads 2 $(FINAL_MODELS)

.PHONY: final-bench-four-state final-bench-fails

# The ordered run in four states, where an unknown reaching a response or a
# control output fails the run
final-bench-four-state: $(FINAL)/patched $(FINAL_MODELS)
	mkdir -p $(FINAL_BENCH)
	$(FINAL_POPPY) $(FINAL_RTL_FILES) $(FINAL_TB_FILES) $(FINAL_ORDERED) +period_ns=$(FINAL_PERIOD) \
	  > $(FINAL_BENCH)/ordered_four_state.log 2>&1; \
	  status=$$?; last=$$(grep -v '^- ' $(FINAL_BENCH)/ordered_four_state.log | tail -1); \
	  echo "poppy ordered run: exit $$status, $$last"; \
	  test $$status -eq 0 && test "$$last" = "BENCH PASS" && ! grep -q 'BENCH FAIL' $(FINAL_BENCH)/ordered_four_state.log

# The ordered run must fail on the base revision's RTL, both on the ID and on
# the exit of a flow.
final-bench-fails: $(FINAL)/patched $(FINAL_MODELS)
	mkdir -p $(FINAL_BENCH)
	if $(FINAL_POPPY) $(RTL_FILES) $(FINAL_TB_FILES) $(FINAL_ORDERED) +period_ns=$(FINAL_PERIOD) \
	  > $(FINAL_BENCH)/ordered_on_base.log 2>&1; then echo "the ordered run passed the base RTL"; exit 1; fi
	grep -m1 'BENCH FAIL .*ID reads 52430100' $(FINAL_BENCH)/ordered_on_base.log
	grep -m1 'BENCH FAIL .*hash slot: port' $(FINAL_BENCH)/ordered_on_base.log
