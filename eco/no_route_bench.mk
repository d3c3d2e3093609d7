# -----------------------------------------------------------------------------
# no_route_bench.mk : bench runs, settings, failing RTL and mutants of the
#                     STATUS.no_route revision
# -----------------------------------------------------------------------------

ECO1_BENCH     = $(ECO1)/bench
ECO1_PERIOD    = $(shell python3 -c 'import json; print(json.load(open("$(ECO1_DESIGN)"))["clocks"][0]["period_ns"])')
ECO1_NO_ROUTE  = $(shell python3 -c 'import json; print([p for p in json.load(open("$(ECO1_DESIGN)"))["bench"]["plusargs"] if "test=no_route" in p][0])')

.PHONY: eco1-bench-runs eco1-range eco1-range-benches eco1-bench-fails eco1-mutants

# One run of the bench in the shell variable folder, from the shell
# variable run: its plusargs with commas for spaces, which name its log. It
# passes when the bench exits 0, its last line is BENCH PASS and no line
# says BENCH FAIL, as in final-bench-runs.
define eco1_run
  plusargs="$${run//,/ }"; name=$${run#+}; name=$${name//,+/,}; log=$$folder/$$name.log; \
  timeout 60 $$folder/obj/rce_tb $$plusargs +period_ns=$(ECO1_PERIOD) > $$log 2>&1; \
  code=$$?; last=$$(grep -v '^- ' $$log | tail -1); \
  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
    echo "pass $$label$$name"; \
  else \
    echo "FAIL $$label$$name, exit $$code, see $$log"; status=1; \
  fi
endef

# =============================================================================
# Bench
# =============================================================================

# The whole bench, without C++ optimization: the testbench's initial block
# compiles as one function of about 200,000 lines.
$(ECO1_BENCH)/inputs.sha: $(ECO1)/patched FORCE
	$(call content_stamp,$(FINAL_MODELS) $(ECO1_RTL_FILES) $(ECO1_TB_FILES),$(RANGE_OPTIONS))

$(ECO1_BENCH)/obj/rce_tb: $(ECO1_BENCH)/inputs.sha
	rm -rf $(ECO1_BENCH)/obj
	$(VERILATOR) $(RANGE_OPTIONS) -j $(NUM_CORES) --Mdir $(ECO1_BENCH)/obj -o rce_tb \
	  $(FINAL_MODELS) $(ECO1_RTL_FILES) $(ECO1_TB_FILES) \
	  > $(ECO1_BENCH)/build.log 2>&1 || { tail -20 $(ECO1_BENCH)/build.log; exit 1; }

# Every run of the metal revision's design description, and every run of the
# base revision's and the final drop's that it leaves out, judged as
# final-bench-runs judges the final drop's. All runs together must take less
# than 40 seconds.
eco1-bench-runs: $(ECO1_BENCH)/obj/rce_tb
	@status=0; folder=$(ECO1_BENCH); label=; start=$$(date +%s%N); \
	while read -r run; do \
	  run=$${run// /,}; \
	  $(eco1_run); \
	done < <(python3 -c 'import json; runs = json.load(open("$(ECO1_DESIGN)"))["bench"]["plusargs"]; \
	  others = [run for name in ("design.json", "$(FINAL_DESIGN)") for run in json.load(open(name))["bench"]["plusargs"]]; \
	  print("\n".join(runs + [run for index, run in enumerate(others) if run not in runs and run not in others[:index]]))'); \
	milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	echo "runs took $$milliseconds ms"; \
	if [ $$milliseconds -ge 40000 ]; then echo "FAIL the runs take 40 s or more"; status=1; fi; \
	exit $$status

# =============================================================================
# Benches of the final drop's and the metal revision's runs
# =============================================================================

# The checks below run only the ordered and no_route runs. Their benches are
# built with RCE_TB_ECO_RUNS, which leaves the base revision's runs out of
# the testbench and so builds in less than half the time. They are
# verilated without output groups, with every signal kept public and without
# the data-flow optimizer's temporaries, so that a change of the RTL that
# leaves a signal unused still gives the same headers, and compiled by the
# generated make file with the settings of RANGE_OPTIONS.
ECO1_OWN_OPTIONS := $(filter-out --binary,$(BENCH_OPTIONS)) --cc --exe --main --output-groups 0 --public-flat-rw \
                    -fno-dfg +define+RCE_TB_ECO_RUNS
ECO1_OWN_MAKE    := OPT_FAST=-O0 OPT_GLOBAL=-O0
ECO1_REFERENCE    = $(ECO1_BENCH)/eco_runs

# $(call eco1_build,FOLDER,SOURCES) builds the bench of SOURCES in
# FOLDER/obj. A bench other than the reference, the metal revision's own,
# takes the reference's object of every C++ file that is the same in both,
# when all headers and make files of the two are the same too: the same
# source under the same headers and flags compiles to the same object. A
# mutant then compiles only the files of the code that it changes.
define eco1_build
	rm -rf $(1)/obj && mkdir -p $(1)
	$(VERILATOR) $(ECO1_OWN_OPTIONS) --Mdir $(1)/obj -o rce_tb $(FINAL_MODELS) $(2) \
	  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
	$(if $(filter-out $(ECO1_REFERENCE),$(1)),@reference=$(ECO1_REFERENCE)/obj; obj=$(1)/obj; same=yes; taken=0; \
	  for file in $$reference/*.h $$reference/*.mk; do cmp -s $$file $$obj/$${file##*/} || same=no; done; \
	  for file in $$obj/*.h $$obj/*.mk; do test -f $$reference/$${file##*/} || same=no; done; \
	  if [ $$same = yes ]; then \
	    cp $$reference/*.gch $$reference/verilated*.o $$obj/; \
	    for file in $$obj/*.cpp; do \
	      object=$${file##*/}; object=$${object%.cpp}.o; \
	      if [ -f $$reference/$$object ] && cmp -s $$file $$reference/$${file##*/}; then \
	        cp $$reference/$$object $$obj/; taken=$$((taken + 1)); \
	      fi; \
	    done; \
	    touch $$obj/*.o; \
	  fi; \
	  echo "$$taken objects taken from $$reference" >> $(1)/build.log)
	make -C $(1)/obj -f Vrce_tb.mk -j $(NUM_CORES) $(ECO1_OWN_MAKE) rce_tb >> $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; exit 1; }
endef

$(ECO1_REFERENCE)/inputs.sha: $(ECO1)/patched FORCE
	$(call content_stamp,$(FINAL_MODELS) $(ECO1_RTL_FILES) $(ECO1_TB_FILES),$(ECO1_OWN_OPTIONS) $(ECO1_OWN_MAKE))

$(ECO1_REFERENCE)/obj/rce_tb: $(ECO1_REFERENCE)/inputs.sha
	$(call eco1_build,$(ECO1_REFERENCE),$(ECO1_RTL_FILES) $(ECO1_TB_FILES))

# =============================================================================
# Other settings
# =============================================================================

# Each NONMIN_CANDIDATES setting gets a copy of the patched RTL with the
# package's one setting line rewritten, as in final-range, and the copy is
# refused if the line is not found. The bench files have no such line and
# are taken from the patched copy as they are.
ECO1_RANGE_RUNS     := $(RANGE_RUNS) +test=no_route,+seed=23
ECO1_RANGE_BENCHES   = $(foreach setting,$(RANGE_SETTINGS),$(ECO1_BENCH)/nonmin_$(setting)/obj/rce_tb)

.PRECIOUS: $(ECO1_BENCH)/nonmin_%/patched

$(ECO1_BENCH)/nonmin_%/patched: $(ECO1)/patched
	rm -rf $(@D) && mkdir -p $(@D)
	cd $(ECO1) && cp --parents $(RTL_FILES) $(abspath $(@D))/
	sed -i 's/^\(  localparam int BUILD_NONMIN_CANDIDATES = \)[0-9]*;/\1$*;/' $(@D)/rtl/rce_pkg.sv
	grep -qx '  localparam int BUILD_NONMIN_CANDIDATES = $*;' $(@D)/rtl/rce_pkg.sv \
	  || { echo "no setting line in $(@D)/rtl/rce_pkg.sv"; exit 1; }
	touch $@

$(ECO1_BENCH)/nonmin_%/obj/rce_tb: $(ECO1_BENCH)/nonmin_%/patched $(ECO1_REFERENCE)/obj/rce_tb
	$(call eco1_build,$(ECO1_BENCH)/nonmin_$*,$(addprefix $(ECO1_BENCH)/nonmin_$*/,$(RTL_FILES)) $(ECO1_TB_FILES))

# Both settings' benches build side by side, each on half the cores.
eco1-range-benches: $(ECO1_REFERENCE)/obj/rce_tb
	$(MAKE) --no-print-directory -j 2 $(ECO1_RANGE_BENCHES) NUM_CORES=$$(( $(NUM_CORES) > 1 ? $(NUM_CORES) / 2 : 1 ))

# The ordered runs of final-range and a no_route run at the lowest setting
# and at 6
eco1-range: eco1-range-benches
	@status=0; for setting in $(RANGE_SETTINGS); do for run in $(ECO1_RANGE_RUNS); do \
	  folder=$(ECO1_BENCH)/nonmin_$$setting; label="nonmin_$$setting "; \
	  $(eco1_run); \
	done; done; exit $$status

# =============================================================================
# The final drop's RTL
# =============================================================================

# The no_route run must fail on the final drop's RTL, on the ID, on the
# scoreboard's judgement of STATUS.no_route and on the run's own check that
# a no-route response sets the flag.
$(ECO1_BENCH)/on_final/obj/rce_tb: $(ECO1_REFERENCE)/obj/rce_tb $(FINAL)/patched
	$(call eco1_build,$(ECO1_BENCH)/on_final,$(FINAL_RTL_FILES) $(ECO1_TB_FILES))

eco1-bench-fails: $(ECO1_BENCH)/on_final/obj/rce_tb
	if timeout 60 $< $(ECO1_NO_ROUTE) +period_ns=$(ECO1_PERIOD) > $(ECO1_BENCH)/on_final/no_route.log 2>&1; then \
	  echo "the no_route run passed the final drop's RTL"; exit 1; fi
	grep -m1 'BENCH FAIL .*ID reads 52430101' $(ECO1_BENCH)/on_final/no_route.log
	grep -m1 'BENCH FAIL .*STATUS.no_route reads 0 ' $(ECO1_BENCH)/on_final/no_route.log
	grep -m1 'BENCH FAIL .*no_route pipe 0, no eligible slot, set: ' $(ECO1_BENCH)/on_final/no_route.log

# =============================================================================
# Mutants
# =============================================================================

# One mutant of each line of eco/no_route/rtl.patch that carries function,
# as NAME:FILE for tests/cases/no_route/NAME.sed and rtl/FILE.sv: the
# no-route term and its OR of the pipes, the configuration unit's and the
# pipes' hookups, the select stage's register, the clear term, the flag's
# reset and next state, the read-mux entry and the ID, and the re-aligned
# lines of the parity flag and the SEED reload. The reset line of the SEED
# reload has no mutant: with the pipes' LFSRs loaded from the SEED reset
# value in reset, any value there behaves the same. The first two change a
# header of the generated C++ and build from scratch, so they start first.
NO_ROUTE_MUTANTS := id_of_final_drop:rce_pkg clear_without_result:rce_config \
                    found_uninverted:rce and_of_pipes:rce valid_dropped:rce config_hookup:rce \
                    pipes_0_1_swapped:rce pipes_1_2_swapped:rce pipes_2_3_swapped:rce pipes_3_0_swapped:rce \
                    select_hookup_open:rce_pipe load_usable:rce_select load_unordered:rce_select \
                    clear_by_bit1:rce_config clear_by_any_write:rce_config hold_dropped:rce_config \
                    clear_wins:rce_config flag_reset_high:rce_config mux_dropped:rce_config \
                    mux_swapped:rce_config parity_cleared_by_bit2:rce_config parity_reset_high:rce_config \
                    seed_load_stuck:rce_config
ECO1_VERDICTS     = $(foreach entry,$(NO_ROUTE_MUTANTS),$(ECO1_BENCH)/mutant_$(firstword $(subst :, ,$(entry)))/verdict)
mutant_file       = rtl/$(word 2,$(subst :, ,$(filter $(1):%,$(NO_ROUTE_MUTANTS)))).sv

.PRECIOUS: $(ECO1_BENCH)/mutant_%/obj/rce_tb

# A mutant is the patched RTL with one sed script applied to one file,
# which must change it. Its folder lies as deep as the reference's, whose
# generated make file names the project's root relative to it.
$(ECO1_BENCH)/mutant_%/obj/rce_tb: $(ECO1_REFERENCE)/obj/rce_tb tests/cases/no_route/%.sed
	rm -rf $(ECO1_BENCH)/mutant_$* && mkdir -p $(ECO1_BENCH)/mutant_$*
	cd $(ECO1) && cp --parents $(RTL_FILES) $(abspath $(ECO1_BENCH)/mutant_$*)/
	sed -i -f tests/cases/no_route/$*.sed $(ECO1_BENCH)/mutant_$*/$(call mutant_file,$*)
	if cmp -s $(ECO1)/$(call mutant_file,$*) $(ECO1_BENCH)/mutant_$*/$(call mutant_file,$*); then \
	  echo "mutant $*: tests/cases/no_route/$*.sed changed nothing in $(call mutant_file,$*)"; exit 1; fi
	$(call eco1_build,$(ECO1_BENCH)/mutant_$*,$(addprefix $(ECO1_BENCH)/mutant_$*/,$(RTL_FILES)) $(ECO1_TB_FILES))

# The no_route run on one mutant. The verdict is written whatever the run
# gives, and eco1-mutants judges it: killed when the run fails as
# eco1-bench-runs judges runs.
$(ECO1_BENCH)/mutant_%/verdict: $(ECO1_BENCH)/mutant_%/obj/rce_tb
	@log=$(@D)/no_route.log; \
	timeout 60 $< $(ECO1_NO_ROUTE) +period_ns=$(ECO1_PERIOD) > $$log 2>&1; \
	code=$$?; last=$$(grep -v '^- ' $$log | tail -1); \
	if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	  echo "survives" > $@; \
	else \
	  { echo "killed"; grep -m1 'BENCH FAIL' $$log || echo "exit $$code without a BENCH FAIL line"; } > $@; \
	fi

# Every mutant must be killed by the no_route run. The mutants build and run
# side by side, NUM_CORES at a time, each on one core, so that they take
# NUM_CORES threads in all.
eco1-mutants: $(ECO1_REFERENCE)/obj/rce_tb
	-$(MAKE) --no-print-directory -k -j $(NUM_CORES) $(ECO1_VERDICTS) NUM_CORES=1
	@status=0; for entry in $(NO_ROUTE_MUTANTS); do \
	  name=$${entry%%:*}; verdict=$(ECO1_BENCH)/mutant_$$name/verdict; \
	  if [ ! -f $$verdict ]; then \
	    echo "FAIL mutant $$name was not judged: its bench was not built"; status=1; \
	  elif [ "$$(head -1 $$verdict)" = killed ]; then \
	    echo "killed $$name: $$(sed -n 2p $$verdict)"; \
	  else \
	    echo "FAIL mutant $$name survives the no_route run"; status=1; \
	  fi; \
	done; exit $$status

include tools/no_route_bench.mk
