# -----------------------------------------------------------------------------
# no_route.mk : patched copies, reference netlist and metal change of the
#               STATUS.no_route revision
# -----------------------------------------------------------------------------

ECO1           ?= build/eco1
ECO1_DESIGN    := designs/rce_eco1.json
ECO1_RTL_PATCH := eco/no_route/rtl.patch
ECO1_TB_PATCH  := eco/no_route/tb.patch
ECO1_RTL_FILES  = $(addprefix $(ECO1)/,$(RTL_FILES))
ECO1_TB_FILES   = $(addprefix $(ECO1)/,$(BENCH_FILES))

.PHONY: eco1-rtl eco1-synth

# =============================================================================
# Patched copies
# =============================================================================

# The change is a patch over the final drop's patched copy, so that the
# final drop and the base revision rebuild unchanged.
$(ECO1)/inputs.sha: $(FINAL)/patched FORCE
	$(call content_stamp,$(FINAL_RTL_FILES) $(FINAL_TB_FILES) $(ECO1_RTL_PATCH) $(wildcard $(ECO1_TB_PATCH)),)

$(ECO1)/patched: $(ECO1)/inputs.sha
	rm -rf $(ECO1)/rtl $(ECO1)/tb $@
	mkdir -p $(ECO1)
	cd $(FINAL) && cp --parents $(RTL_FILES) $(BENCH_FILES) $(abspath $(ECO1))/
	patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(ECO1) -i $(abspath $(ECO1_RTL_PATCH))
	if [ -f $(ECO1_TB_PATCH) ]; then \
	  patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(ECO1) -i $(abspath $(ECO1_TB_PATCH)); fi
	touch $@

eco1-rtl: $(ECO1)/patched

# The base revision's reset bench, with a STATUS read at the end
ECO1_RESET_X_PATCH := eco/no_route/reset_x.patch
ECO1_RESET_X_BENCH  = $(ECO1)/reset-x/tb/rce_reset_x_tb.sv

.PHONY: eco1-reset-x-bench

$(ECO1_RESET_X_BENCH): tb/rce_reset_x_tb.sv $(ECO1_RESET_X_PATCH)
	rm -rf $(@D) && mkdir -p $(@D)
	cp tb/rce_reset_x_tb.sv $@
	patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(ECO1)/reset-x -i $(abspath $(ECO1_RESET_X_PATCH))

eco1-reset-x-bench: $(ECO1_RESET_X_BENCH)

# =============================================================================
# Reference netlist
# =============================================================================

# The project's synthesis rule and settings on the changed RTL. Its netlist
# is the reference of the change; it is never laid out.
eco1-synth: $(ECO1)/patched
	$(MAKE) --no-print-directory synth BUILD=$(ECO1) RTL_FILES="$(ECO1_RTL_FILES)"

# The patch reads the reference, which the synthesis rule keeps up to date
# by content. A make whose BUILD is this folder has that rule itself.
ifneq ($(BUILD),$(ECO1))
$(ECO1)/synth/rce.v: $(ECO1)/patched FORCE
	$(MAKE) --no-print-directory synth BUILD=$(ECO1) RTL_FILES="$(ECO1_RTL_FILES)"
endif

# =============================================================================
# Patch
# =============================================================================

# The registers that the change adds or changes, and their logic mapped onto
# the final drop's spare cells, proved against the reference.
ECO1_PREFIX  := eco1
ECO1_LIBS     = $(foreach flavour,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
                  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*))) \
                $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

# The final drop's layout comes first, from its own flow.
$(ECO1)/patch/inputs.sha: $(ECO1)/synth/rce.v final-layout FORCE
	$(call content_stamp,$(ECO1)/synth/rce.v $(FINAL)/final/rce.v $(FINAL)/final/rce.def runs/rce_final_spares.csv \
	  $(FINAL)/place/scan_chains.txt scripts/eco_patch.py,$(ECO1_PREFIX))

# The new registers join the scan chains, whose table the patch rewrites.
# The proofs take a SAT solver from PyPI, installed where it is missing.
$(ECO1)/patch/patch.txt: $(ECO1)/patch/inputs.sha
	python3 -c 'import pysat' 2>/dev/null || python3 -m pip install --quiet -r requirements.txt
	python3 scripts/eco_patch.py --liberty $(ECO1_LIBS) --reference $(ECO1)/synth/rce.v \
	  --routed $(FINAL)/final/rce.v --def $(FINAL)/final/rce.def --spares runs/rce_final_spares.csv \
	  --chains $(FINAL)/place/scan_chains.txt --chains-out $(@D)/scan_chains.txt --threads $(NUM_CORES) \
	  --inserted 'scan_out*' --prefix $(ECO1_PREFIX) --report $(@D)/report.txt --patch $@ \
	  > $(@D)/patch.log 2>&1 || { tail -20 $(@D)/patch.log; exit 1; }
	grep -E '^(added|changed|patch:|spares used|proved|FAIL)' $(@D)/report.txt

# =============================================================================
# Layout
# =============================================================================

# The change routes on M2 to M6 and the cuts up to them, the budget that
# its nets need (Block Specification, section 4.6.2).
ECO1_ROUTE_LAYERS := M2-M6

$(ECO1)/eco/inputs.sha: $(ECO1)/patch/patch.txt FORCE
	$(call content_stamp,$(FINAL)/final/rce.odb $(ECO1)/patch/patch.txt eco/no_route/metal_change.tcl \
	  flow/rce_rc.tcl flow/rce_route_layers.tcl constraints/rce_func.sdc tools/no_route.mk tools/metal_route.tcl,\
	  threads $(NUM_CORES) layers $(ECO1_ROUTE_LAYERS))

$(ECO1)/final/inputs.sha: $(ECO1)/eco/rce.odb FORCE
	$(call content_stamp,$(ECO1)/eco/rce.odb $(FINAL)/route/rce.sdc $(FLOW_FILES) tools/no_route.mk tools/report_stage.tcl,threads $(NUM_CORES))

.PHONY: eco1-patch eco1-patch-fails eco1-layout
eco1-patch: $(ECO1)/patch/patch.txt
eco1-layout: $(ECO1)/final/rce.odb

# The proof must fail on a copy of the patch with the data nets of two
# changed registers swapped.
eco1-patch-fails: $(ECO1)/patch/patch.txt
	python3 -c 'import pysat' 2>/dev/null || python3 -m pip install --quiet -r requirements.txt
	awk -f tests/cases/eco_patch/swapped_data.awk $< > $(ECO1)/patch/swapped_data.txt
	! cmp -s $< $(ECO1)/patch/swapped_data.txt
	@if python3 scripts/eco_patch.py --liberty $(ECO1_LIBS) --reference $(ECO1)/synth/rce.v \
	  --routed $(FINAL)/final/rce.v --def $(FINAL)/final/rce.def --spares runs/rce_final_spares.csv \
	  --inserted 'scan_out*' --threads $(NUM_CORES) --report $(ECO1)/patch/swapped_data.log \
	  --verify $(ECO1)/patch/swapped_data.txt > $(ECO1)/patch/swapped_data.out 2>&1; then \
	  echo "the patch proof passed swapped data nets"; exit 1; fi
	grep -m1 -F 'FAIL: u_config.packet_low[0]$$_SDFF_PP0_ differs from the reference after the patch' $(ECO1)/patch/swapped_data.log

include tools/no_route.mk

# =============================================================================
# Checks of the changed layout
# =============================================================================

.PHONY: spare-check-eco1 spare-check-eco1-fails eco1-layers eco1-layers-fails eco1-budget

# The spares that the change leaves must still be spares, and those that it
# uses must be wired as the patch says.
spare-check-eco1:
	$(SPARE_TABLE) --def $(ECO1)/final/rce.def --check --used $(ECO1)/patch/patch.txt

# Without the patch the same layout must fail, on a used spare's input.
spare-check-eco1-fails:
	@if $(SPARE_TABLE) --def $(ECO1)/final/rce.def --check > $(ECO1)/spare_check_unlisted.log 2>&1; then \
	  echo "the spare check passed used spares that no patch lists"; exit 1; fi
	grep -m1 -E '^FAIL: spare_\S+ \S+ is on net \S+, driven by .*not only by a tie cell' \
	  $(ECO1)/spare_check_unlisted.log

# Routing shapes of each layer against the final drop's: the masks that the
# change costs. Every layer outside the budget must be the final drop's.
ECO1_HELD_LAYERS := M1 V6 M7 V7 M8 V8 M9

eco1-layers:
	python3 scripts/layer_diff.py $(FINAL)/final/rce.def $(ECO1)/final/rce.def --held $(ECO1_HELD_LAYERS) \
	  | tee $(ECO1)/layers.txt; test $${PIPESTATUS[0]} = 0

# The same comparison must fail where the budget's top layer is held too.
eco1-layers-fails:
	@if python3 scripts/layer_diff.py $(FINAL)/final/rce.def $(ECO1)/final/rce.def --held $(ECO1_HELD_LAYERS) M6 \
	  > $(ECO1)/layers_m6_held.txt; then echo "the layer comparison passed a changed M6"; exit 1; fi
	grep -m1 -x 'FAIL: M6 differs' $(ECO1)/layers_m6_held.txt

# Layers that each net of the change needs, from the patch, the SRAM
# columns and the free tracks at the spare clusters
eco1-budget: $(ECO1)/patch/patch.txt
	python3 scripts/eco_budget.py --patch $< --def $(FINAL)/final/rce.def --room runs/rce_final_spare_room.csv \
	  --output runs/rce_eco1_budget.csv

include eco/no_route_bench.mk

# The routed layout with every net that the change routed again drawn over it
.PHONY: eco1-picture
eco1-picture:
	PLACED_DEF=$(ECO1)/final/rce.def IMAGE=$(ECO1)/layout.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init scripts/layout_image.tcl > $(ECO1)/layout_image.log 2>&1 \
	  || { tail -5 $(ECO1)/layout_image.log; exit 1; }
	python3 scripts/change_picture.py $(ECO1)/final/rce.def $(ECO1)/eco/changed_nets.txt $(ECO1)/layout.png \
	  runs/rce_eco1_change.png
