# -----------------------------------------------------------------------------
# bench_agree.mk : poppy runs of the base bench for the agreement check
# -----------------------------------------------------------------------------

POPPY       ?= poppy
AGREE_POPPY  = timeout 300 $(POPPY) sim --top rce_tb --timescale 1ns/1ps --threads 2 --build-threads 2

# poppy compiles and runs in one call, so each run takes the sources as they
# stand.
$(AGREE)/four_state/%.log: $(AGREE_FILES) FORCE
	@mkdir -p $(@D)
	@$(AGREE_POPPY) $(AGREE_FILES) +test=$(basename $*) +seed=$(patsubst .%,%,$(suffix $*)) > $@ 2>&1; \
	  status=$$?; test $$status -eq 0 || { tail -5 $@; echo "poppy run $* exit $$status"; exit 1; }
