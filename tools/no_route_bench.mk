# -----------------------------------------------------------------------------
# no_route_bench.mk : poppy run of the metal revision's no_route run
# -----------------------------------------------------------------------------

ECO1_POPPY = timeout 300 $(POPPY) sim --top rce_tb --timescale 1ns/1ps --threads 2 --build-threads 2 $(FINAL_MODELS)

.PHONY: eco1-bench-four-state

# The no_route run in four states, where an unknown reaching a response, a
# control output or a STATUS answer fails the run. The select stage's
# response_found register, which feeds the flag, has no reset.
eco1-bench-four-state: $(ECO1)/patched $(FINAL_MODELS)
	mkdir -p $(ECO1_BENCH)
	$(ECO1_POPPY) $(ECO1_RTL_FILES) $(ECO1_TB_FILES) $(ECO1_NO_ROUTE) +period_ns=$(ECO1_PERIOD) \
	  > $(ECO1_BENCH)/no_route_four_state.log 2>&1; \
	  status=$$?; last=$$(grep -v '^- ' $(ECO1_BENCH)/no_route_four_state.log | tail -1); \
	  echo "poppy no_route run: exit $$status, $$last"; \
	  test $$status -eq 0 && test "$$last" = "BENCH PASS" && ! grep -q 'BENCH FAIL' $(ECO1_BENCH)/no_route_four_state.log
