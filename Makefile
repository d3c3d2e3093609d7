# -----------------------------------------------------------------------------
# Makefile : rce synthesis, layout, checks and CI
# -----------------------------------------------------------------------------

BUILD       ?= build/rce
NUM_CORES   ?= 8
FLOW_HOME   ?= /opt/orfs/flow
OPENROAD    ?= openroad
SIGNOFF     ?= signoff

export FLOW_HOME

SHELL := /bin/bash
.DELETE_ON_ERROR:

# The final drop's flow places the spares of its plan after global
# placement and has an ECO stage on the routed database. Every target that
# builds or reads its layout gets the same settings, so that none restarts
# its flow without them.
FINAL       ?= build/final
ifeq ($(BUILD),$(FINAL))
ORFS_VARS   := RCE_SPARE_PLAN=$(abspath flow/rce_spare_plan.tcl)
ECO_SCRIPT  := eco/final_drop/status_hold.tcl
ROUTED       = $(BUILD)/eco/rce.odb
else
ROUTED       = $(BUILD)/route/rce.odb
endif

RTL_FILES    = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_FILES   = flow/config.mk $(wildcard flow/*.tcl) constraints/rce_func.sdc constraints/rce_layout.sdc
REPORT_SCRIPTS = scripts/congestion_grid.tcl scripts/status_bus_routes.tcl scripts/route_overflow.py

.PHONY: all function synth floorplan place cts route final check-floorplan check-floorplan-fails \
        check-placed check-placed-fails early picture congestion route-demand timing ci FORCE

all: place

# =============================================================================
# Content stamps
# =============================================================================

# A stage's inputs.sha is rewritten only when the content of its inputs or
# its settings change, so make redoes a stage for content, not for dates.
# The new stamp is written under the shell's process ID and renamed over
# the old one, since the CI lanes check the patched copies' stamps at once.
define content_stamp
	@mkdir -p $(@D)
	@new=$@.$$$$; { sha256sum $(1); echo '$(2)'; } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(@D): inputs changed"; fi
endef

$(BUILD)/synth/inputs.sha: FORCE
	$(call content_stamp,$(RTL_FILES) constraints/rce_func.sdc tools/synth.tcl,)

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/rce.v FORCE
	$(call content_stamp,$(BUILD)/synth/rce.v $(FLOW_FILES) tools/flow.mk,threads $(NUM_CORES)$(if $(ORFS_VARS), $(ORFS_VARS)))

$(BUILD)/place/inputs.sha: $(BUILD)/floorplan/rce.odb FORCE
	$(call content_stamp,$(BUILD)/floorplan/rce.odb $(FLOW_FILES) tools/flow.mk tools/report_place.tcl $(REPORT_SCRIPTS),threads $(NUM_CORES)$(if $(ORFS_VARS), $(ORFS_VARS)))

$(BUILD)/cts/inputs.sha: $(BUILD)/place/rce.odb FORCE
	$(call content_stamp,$(BUILD)/place/rce.odb $(FLOW_FILES) tools/flow.mk tools/report_stage.tcl,threads $(NUM_CORES)$(if $(ORFS_VARS), $(ORFS_VARS)))

$(BUILD)/route/inputs.sha: $(BUILD)/cts/rce.odb FORCE
	$(call content_stamp,$(BUILD)/cts/rce.odb $(FLOW_FILES) tools/flow.mk tools/report_stage.tcl tools/report_congestion.tcl $(REPORT_SCRIPTS),threads $(NUM_CORES)$(if $(ORFS_VARS), $(ORFS_VARS)))

$(BUILD)/eco/inputs.sha: $(BUILD)/route/rce.odb FORCE
	$(call content_stamp,$(BUILD)/route/rce.odb $(ECO_SCRIPT) $(FLOW_FILES) tools/flow.mk,threads $(NUM_CORES))

$(BUILD)/final/inputs.sha: $(ROUTED) FORCE
	$(call content_stamp,$(ROUTED) $(FLOW_FILES) tools/flow.mk tools/report_stage.tcl,threads $(NUM_CORES)$(if $(ORFS_VARS), $(ORFS_VARS)))

include tools/flow.mk
include tools/reset_x.mk
include tools/scan_shift.mk
include eco/final_drop.mk
include eco/no_route.mk
include tools/views.mk
include tools/route_demand.mk

# =============================================================================
# Stages
# =============================================================================

synth: $(BUILD)/synth/rce.v
floorplan: $(BUILD)/floorplan/rce.odb
place: $(BUILD)/place/rce.odb
cts: $(BUILD)/cts/rce.odb
route: $(BUILD)/route/rce.odb
final: $(BUILD)/final/rce.odb

# =============================================================================
# Checks of the placed design
# =============================================================================

PLACED_DEF   = $(BUILD)/place/rce.def
FLOORPLAN    = FLOW_CONFIG=flow/config.mk NETLIST_DEF=$(BUILD)/floorplan/rce.def $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

check-floorplan: $(BUILD)/place/rce.odb
	PLACED_DEF=$(PLACED_DEF) $(FLOORPLAN) > $(BUILD)/place/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(ok|FAIL|check_floorplan)' $(BUILD)/place/check_floorplan.log; exit $$status

# The check must fail on each case: one SRAM turned back to R0, and two
# chains that end on each other's scan_out port.
FLOORPLAN_CASES = flipped_sram:u_pipe1.u_route_table.u_bank0.u_ram.orientation.R0 \
                  crossed_chains:chain.3.ends.on.scan_out.12.

check-floorplan-fails: $(BUILD)/place/rce.odb
	@mkdir -p $(BUILD)/place/cases
	@for entry in $(FLOORPLAN_CASES); do \
	  IFS=: read name expected <<< "$$entry"; \
	  def=$(BUILD)/place/cases/$$name.def; sed -f tests/cases/check_floorplan/$$name.sed $(PLACED_DEF) > $$def; \
	  if cmp -s $(PLACED_DEF) $$def; then echo "$$name.sed changed nothing"; exit 1; fi; \
	  if PLACED_DEF=$$def $(FLOORPLAN) > $(BUILD)/place/cases/$$name.log 2>&1; then \
	    echo "check_floorplan passed the case $$name"; exit 1; fi; \
	  grep -m1 -E "^FAIL: .*$$expected" $(BUILD)/place/cases/$$name.log || { echo "case $$name failed for another reason"; exit 1; }; \
	done

check-placed: $(BUILD)/place/rce.odb
	PLACED_DEF=$(PLACED_DEF) SDC=constraints/rce_func.sdc $(OPENROAD) -exit -no_init scripts/check_placed.tcl \
	  > $(BUILD)/place/check_placed.log 2>&1; \
	  status=$$?; grep -E '^(ok|FAIL|check_placed)' $(BUILD)/place/check_placed.log; exit $$status

# The check must fail on each case: a misspelt port and a missing budget in
# the SDC, and two SRAMs overlapping or cells cut off VDD in the DEF.
PLACED_CASES = unmatched_port:sdc:cfg_in_vaild \
               missing_output_delay:sdc:unconstrained.endpoint.rsp_ \
               overlapping_sram:def:overlaps \
               floating_supply:def:VDD.*is.not.on.a.POWER.net

check-placed-fails: $(BUILD)/place/rce.odb
	@mkdir -p $(BUILD)/place/cases
	@for entry in $(PLACED_CASES); do \
	  IFS=: read name kind expected <<< "$$entry"; \
	  sdc=constraints/rce_func.sdc; def=$(PLACED_DEF); \
	  if [ $$kind = sdc ]; then sdc=$(BUILD)/place/cases/$$name.sdc; sed -f tests/cases/check_placed/$$name.sed constraints/rce_func.sdc > $$sdc; \
	  else def=$(BUILD)/place/cases/$$name.def; sed -f tests/cases/check_placed/$$name.sed $(PLACED_DEF) > $$def; fi; \
	  if PLACED_DEF=$$def SDC=$$sdc $(OPENROAD) -exit -no_init scripts/check_placed.tcl > $(BUILD)/place/cases/$$name.log 2>&1; then \
	    echo "check_placed passed the case $$name"; exit 1; fi; \
	  grep -m1 -E "^FAIL: .*$$expected" $(BUILD)/place/cases/$$name.log || { echo "case $$name failed for another reason"; exit 1; }; \
	done

early: $(BUILD)/place/rce.odb
	$(SIGNOFF) run signoff/rce.toml --early $(PLACED_DEF) --out $(BUILD)/early -j $(NUM_CORES)

# =============================================================================
# Pictures and sign-off timing of the routed layout
# =============================================================================

# The renderer's picture is cut to 16 colours, which keeps it small.
define layout_picture
	PLACED_DEF=$(1) IMAGE=$(BUILD)/$(notdir $(2)) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init scripts/layout_image.tcl > $(BUILD)/$(notdir $(2)).log 2>&1 \
	  || { tail -5 $(BUILD)/$(notdir $(2)).log; exit 1; }
	convert $(BUILD)/$(notdir $(2)) -colors 16 PNG8:$(2)
endef

picture: $(BUILD)/place/rce.odb $(BUILD)/route/rce.odb
	$(call layout_picture,$(PLACED_DEF),runs/rce_place.png)
	$(call layout_picture,$(BUILD)/route/rce.def,runs/rce_route.png)

# Global-route congestion of the placed design and of the routing stage
congestion: $(BUILD)/place/rce.odb $(BUILD)/route/rce.odb
	python3 scripts/congestion_image.py $(BUILD)/place/congestion_grid.txt runs/rce_place_congestion.png M2 M4 M6 M7
	python3 scripts/congestion_image.py $(BUILD)/route/congestion_grid.txt runs/rce_route_congestion.png M2 M4 M6 M7

# Horizontal tracks wanted and free across the SRAM columns, with every net
# and without the trees of the configuration registers that all four pipes
# read
BROADCAST_REGISTERS := ^u_config\.(seed|global_low|global_high|my_group|my_router|terminal_base|nonmin_bias|random_hops|engine_base|sweep_done|down_ports)

route-demand: $(BUILD)/cts/demand.txt
	cat $<

timing: $(BUILD)/final/rce.odb
	$(SIGNOFF) run signoff/rce.toml --only slack,electrical,clocks --out build/signoff/rce-timing -j $(NUM_CORES)

# =============================================================================
# Sign-off and the checks that it does not make
# =============================================================================

SIGNOFF_OUT := build/signoff/rce
CORNERS     := SS TT FF
PORT_CLOCKS  = FINAL_DEF=$(BUILD)/final/rce.def SPEF_DIR=$(SIGNOFF_OUT)/parasitics SDC=constraints/rce_func.sdc \
               $(OPENROAD) -exit -no_init scripts/check_port_clocks.tcl

# Every revision runs these on its own netlist, layout and sign-off run, and
# adds the four-state runs of its own RTL.
LAYOUT_CHECKS := netlist-names netlist-names-fails scan-shift scan-shift-fails port-clocks port-clocks-fails \
                 vt-share vt-share-fails ir-drop ir-drop-fails
OWN_CHECKS    := $(LAYOUT_CHECKS) reset-x reset-x-fails

.PHONY: signoff signoff-base signoff-final signoff-eco1 own-checks $(OWN_CHECKS) route-overflow route-overflow-fails

# SIGNOFF_FLAGS=--release makes each sign-off a release run.
SIGNOFF_FLAGS ?=

# The three layouts, one whole sign-off at a time, then the views. Each command
# runs first and its checks read its parasitics and figures. An open or
# failed verdict does not stop them, but fails the target at the end. The
# overflow reports print a figure of the flow and never fail the target.
signoff: signoff-base signoff-final signoff-eco1
	$(MAKE) --no-print-directory views lef-pins lef-pins-fails
	-$(MAKE) --no-print-directory route-overflow route-overflow-final
	test "$$(cat build/signoff/rce.status)" = 0 && test "$$(cat build/signoff/rce_final.status)" = 0 \
	  && test "$$(cat build/signoff/rce_eco1.status)" = 0 \
	  && test "$$(cat build/signoff/rce.checks)" = 0 && test "$$(cat build/signoff/rce_final.checks)" = 0 \
	  && test "$$(cat build/signoff/rce_eco1.checks)" = 0

signoff-base: $(BUILD)/final/rce.odb
	@mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF) run signoff/rce.toml --out $(SIGNOFF_OUT) -j $(NUM_CORES) $(SIGNOFF_FLAGS) > build/signoff/rce.log 2>&1; \
	  echo $$? > build/signoff/rce.status; grep -E '^(PASS|FAIL|ERROR|OPEN|N/A|SIGNOFF)' build/signoff/rce.log
	$(MAKE) --no-print-directory -k own-checks; echo $$? > build/signoff/rce.checks

signoff-final: final-layout signoff-base
	@mkdir -p $(FINAL_SIGNOFF_OUT)
	$(SIGNOFF) run signoff/rce_final.toml --out $(FINAL_SIGNOFF_OUT) -j $(NUM_CORES) $(SIGNOFF_FLAGS) > build/signoff/rce_final.log 2>&1; \
	  echo $$? > build/signoff/rce_final.status; grep -E '^(PASS|FAIL|ERROR|OPEN|N/A|SIGNOFF)' build/signoff/rce_final.log
	$(MAKE) --no-print-directory -k own-checks-final; echo $$? > build/signoff/rce_final.checks

signoff-eco1: eco1-layout signoff-final
	@mkdir -p $(ECO1_SIGNOFF_OUT)
	$(SIGNOFF) run signoff/rce_eco1.toml --out $(ECO1_SIGNOFF_OUT) -j $(NUM_CORES) $(SIGNOFF_FLAGS) > build/signoff/rce_eco1.log 2>&1; \
	  echo $$? > build/signoff/rce_eco1.status; grep -E '^(PASS|FAIL|ERROR|OPEN|N/A|SIGNOFF)' build/signoff/rce_eco1.log
	$(MAKE) --no-print-directory -k own-checks-eco1; echo $$? > build/signoff/rce_eco1.checks

own-checks: $(OWN_CHECKS)

# Gcells over capacity after the last global route, by layer. A figure of
# the flow, read to judge a placement; the report fails only on a grid that
# it cannot read.
OVERFLOW_REPORT = python3 scripts/overflow_report.py

route-overflow: $(BUILD)/route/rce.odb
	$(OVERFLOW_REPORT) $(notdir $(BUILD)) $(BUILD)/route/congestion_grid.txt

# The report must count a copy of the grid with one M2 gcell given more
# wires than tracks, and fail on a grid cut short.
route-overflow-fails: $(BUILD)/route/rce.odb
	sed -f tests/cases/route_overflow/full_gcell.sed $(BUILD)/route/congestion_grid.txt > $(BUILD)/route/full_gcell.txt
	! cmp -s $(BUILD)/route/congestion_grid.txt $(BUILD)/route/full_gcell.txt
	$(OVERFLOW_REPORT) full_gcell $(BUILD)/route/full_gcell.txt > $(BUILD)/route/full_gcell.log
	grep -m1 '^full_gcell: M2: 1 gcell over capacity, 85 tracks over in all, worst 85 at (0.00, 0.00) um' $(BUILD)/route/full_gcell.log
	head -n 200 $(BUILD)/route/congestion_grid.txt > $(BUILD)/route/short_grid.txt
	@if $(OVERFLOW_REPORT) short_grid $(BUILD)/route/short_grid.txt > $(BUILD)/route/short_grid.log 2>&1; then \
	  echo "the overflow report read a grid cut short"; exit 1; fi
	grep -m1 '^FAIL: short_grid: .* gcell rows, expected' $(BUILD)/route/short_grid.log

# A netlist with an instance named as a net cannot be read back.
netlist-names: $(BUILD)/final/rce.odb
	python3 scripts/check_netlist_names.py $(BUILD)/final/rce.v

netlist-names-fails: $(BUILD)/final/rce.odb
	sed -f tests/cases/netlist_names/root_as_net.sed $(BUILD)/final/rce.v > $(BUILD)/final/root_as_net.v
	! cmp -s $(BUILD)/final/rce.v $(BUILD)/final/root_as_net.v
	@if python3 scripts/check_netlist_names.py $(BUILD)/final/root_as_net.v > $(BUILD)/final/root_as_net.log 2>&1; then \
	  echo "the name check passed a buffer named as its net"; exit 1; fi
	grep -m1 '^FAIL: .*scan_en_root_0' $(BUILD)/final/root_as_net.log

# Clock arrival at the port registers, one corner a run
port-clocks:
	@test -d $(SIGNOFF_OUT)/parasitics || { echo "no parasitics in $(SIGNOFF_OUT): run make signoff"; exit 1; }
	@status=0; for corner in $(CORNERS); do \
	  CORNER=$$corner $(PORT_CLOCKS) > $(BUILD)/port_clocks_$$corner.log 2>&1 || status=1; \
	  grep -E '^(ok|FAIL|no clock)' $(BUILD)/port_clocks_$$corner.log; \
	done; exit $$status

# The check must fail with the clock leaf of one request register built
# from a delay cell.
port-clocks-fails:
	@if CORNER=SS CASE=tests/cases/port_clocks/late_register.tcl $(PORT_CLOCKS) > $(BUILD)/port_clocks_late.log 2>&1; then \
	  echo "the port clock check passed a late register"; exit 1; fi
	grep -m1 -E '^FAIL: SS: .* port registers' $(BUILD)/port_clocks_late.log

# Threshold-voltage share of the routed cells
vt-share: $(BUILD)/final/rce.odb
	python3 scripts/vt_share.py $(BUILD)/final/rce.def

vt-share-fails: $(BUILD)/final/rce.odb
	sed -f tests/cases/vt_share/all_slvt.sed $(BUILD)/final/rce.def > $(BUILD)/final/all_slvt.def
	@if python3 scripts/vt_share.py $(BUILD)/final/all_slvt.def > $(BUILD)/final/all_slvt.log 2>&1; then \
	  echo "the Vt share check passed a layout of SLVT cells"; exit 1; fi
	grep -m1 '^FAIL: .* SLVT' $(BUILD)/final/all_slvt.log

# Static IR drop of each rail, from the voltages of the sign-off run
ir-drop:
	python3 scripts/ir_drop.py $(SIGNOFF_OUT)/ir signoff/rce.limits.toml

# The check must fail on a copy of the results without the ground rail.
ir-drop-fails:
	rm -rf $(BUILD)/ir_cases && tests/cases/ir_drop/no_ground.sh $(SIGNOFF_OUT)/ir $(BUILD)/ir_cases
	@if python3 scripts/ir_drop.py $(BUILD)/ir_cases signoff/rce.limits.toml > $(BUILD)/ir_cases.log 2>&1; then \
	  echo "the IR-drop check passed results without VSS"; exit 1; fi
	grep -m1 '^FAIL: VSS: .* is missing' $(BUILD)/ir_cases.log

# =============================================================================
# Own checks of the final drop
# =============================================================================

FINAL_LAYOUT      ?= $(FINAL)
FINAL_SIGNOFF_OUT ?= build/signoff/rce_final
FLOORPLAN_FROZEN   = python3 scripts/floorplan_frozen.py
FROZEN_BASE        = $(BASE_BUILD)/final/rce.def
FROZEN_FINAL       = $(FINAL_BUILD)/final/rce.def
FROZEN_CASES       = $(FINAL_BUILD)/frozen

OWN_CHECKS_FINAL  := floorplan-frozen floorplan-frozen-fails spare-check spare-check-fails $(LAYOUT_CHECKS) \
                     reset-x-final reset-x-final-fails final-bench-four-state final-bench-fails

.PHONY: own-checks-final floorplan-frozen floorplan-frozen-fails

# The checks of the base layout run on the final drop's layout and sign-off
# run. The layout is taken as it stands (-o), so that no check starts the
# flow, and a missing file fails the check that reads it.
own-checks-final:
	$(MAKE) --no-print-directory -k $(foreach file,route/rce.odb eco/rce.odb final/rce.odb,-o $(FINAL_LAYOUT)/$(file)) \
	  BUILD=$(FINAL_LAYOUT) FINAL_BUILD=$(FINAL_LAYOUT) SIGNOFF_OUT=$(FINAL_SIGNOFF_OUT) $(OWN_CHECKS_FINAL)

# The final drop keeps the base layout's SRAMs, rows and power grid.
floorplan-frozen:
	$(FLOORPLAN_FROZEN) $(FROZEN_BASE) $(FROZEN_FINAL)

# The check must fail on a copy of the final DEF with one SRAM moved up by
# four rows, and on a DEF that is missing.
floorplan-frozen-fails:
	@mkdir -p $(FROZEN_CASES) && rm -f $(FROZEN_CASES)/missing.def
	sed -f tests/cases/floorplan_frozen/moved_sram.sed $(FROZEN_FINAL) > $(FROZEN_CASES)/moved_sram.def
	! cmp -s $(FROZEN_FINAL) $(FROZEN_CASES)/moved_sram.def
	@if $(FLOORPLAN_FROZEN) $(FROZEN_BASE) $(FROZEN_CASES)/moved_sram.def > $(FROZEN_CASES)/moved_sram.log 2>&1; then \
	  echo "the floorplan check passed a moved SRAM"; exit 1; fi
	grep -m1 -E '^FAIL: SRAM: u_pipe2\.u_route_table\.u_bank1\.u_ram is placed at \(209\.466 9\.264\) N in \S+ and at \(209\.466 10\.344\) N' \
	  $(FROZEN_CASES)/moved_sram.log
	@if $(FLOORPLAN_FROZEN) $(FROZEN_BASE) $(FROZEN_CASES)/missing.def > $(FROZEN_CASES)/missing.log 2>&1; then \
	  echo "the floorplan check passed a missing DEF"; exit 1; fi
	grep -m1 -E '^FAIL: \S+/missing.def is missing' $(FROZEN_CASES)/missing.log

# =============================================================================
# Own checks of the metal revision
# =============================================================================

ECO1_SIGNOFF_OUT ?= build/signoff/rce_eco1
OWN_CHECKS_ECO1  := floorplan-frozen eco1-patch-fails spare-check-eco1 spare-check-eco1-fails eco1-layers eco1-layers-fails \
                    $(LAYOUT_CHECKS) reset-x-eco1 reset-x-eco1-fails eco1-bench-four-state

.PHONY: own-checks-eco1

# The base layout's checks and the spare check run on the metal revision's
# layout, patch and sign-off run, which they take as they stand: with BUILD
# set to the metal revision's folder, synthesis would read the base RTL.
own-checks-eco1:
	$(MAKE) --no-print-directory -k $(foreach file,synth/rce.v patch/patch.txt eco/rce.odb final/rce.odb,-o $(ECO1)/$(file)) \
	  BUILD=$(ECO1) FINAL_BUILD=$(ECO1) SIGNOFF_OUT=$(ECO1_SIGNOFF_OUT) SCAN_CHAINS=$(ECO1)/patch/scan_chains.txt \
	  $(OWN_CHECKS_ECO1)

# =============================================================================
# Hand-off views
# =============================================================================

BASE_BUILD   ?= build/rce
FINAL_BUILD  ?= build/final
ECO1_BUILD   ?= build/eco1
LAYOUT_FILES  = $(addprefix $(1)/final/rce.,odb def v gds)
VIEW_FILES    = $(addprefix $(1)/views/,layout.sha rce.gds rce.v rce.lef rce_pins.txt rce_pin_order.tcl \
                  rce_func.sdc rce_shift.sdc rce_model.sdc \
                  $(foreach corner,$(VIEW_CORNERS),rce_$(corner).lib rce_$(corner).spef))
LEF_PINS      = python3 scripts/check_lef_pins.py

.PHONY: views views-base views-final views-eco1 lef-pins lef-pins-fails

views-base: $(call VIEW_FILES,$(BASE_BUILD))
views-final: $(call VIEW_FILES,$(FINAL_BUILD))
views-eco1: $(call VIEW_FILES,$(ECO1_BUILD))

# BUILD given on the command line names the one revision to write.
ifeq ($(origin BUILD),command line)
views: $(call VIEW_FILES,$(BUILD))
else
views: views-base views-final views-eco1
endif

# The views only read the layout, so it is no prerequisite, and make never
# runs the flow from here. Its content decides when they are written again.
%/views/layout.sha: FORCE
	@for file in $(call LAYOUT_FILES,$*); do \
	  test -f $$file || { echo "FAIL: $$file is missing"; exit 1; }; done
	$(call content_stamp,$(call LAYOUT_FILES,$*),)

%/views/rce.gds: %/views/layout.sha
	cp $*/final/rce.gds $@

%/views/rce.v: %/views/layout.sha
	cp $*/final/rce.v $@

%/views/rce_pins.txt: %/views/layout.sha scripts/pin_table.py scripts/layout_pins.py
	python3 scripts/pin_table.py $*/final/rce.def $@

%/views/rce_pin_order.tcl: flow/rce_pin_order.tcl
	@mkdir -p $(@D)
	cp $< $@

%/views/rce_func.sdc: constraints/rce_func.sdc
	@mkdir -p $(@D)
	cp $< $@

%/views/rce_shift.sdc: constraints/rce_shift.sdc
	@mkdir -p $(@D)
	cp $< $@

# The timing models are written from the functional constraints without
# the driving cell, since a model writer can count its delay into every arc
# (about 25 ps from the clock port).
%/views/rce_model.sdc: constraints/rce_func.sdc
	@mkdir -p $(@D)
	grep -v -E '^\s*set_driving_cell' $< > $@
	! grep -n set_driving_cell $@

# Pins of the revisions' abstracts, and of each against its layout. The
# check builds no view, so a missing one fails it.
lef-pins:
	$(LEF_PINS) $(BASE_BUILD)/views/rce.lef $(BASE_BUILD)/final/rce.def \
	  $(FINAL_BUILD)/views/rce.lef $(FINAL_BUILD)/final/rce.def
	$(LEF_PINS) $(BASE_BUILD)/views/rce.lef $(BASE_BUILD)/final/rce.def \
	  $(ECO1_BUILD)/views/rce.lef $(ECO1_BUILD)/final/rce.def

# The check must fail on a copy of the base abstract with rsp_data[17] moved
# along its edge, both against the base abstract and against the layout,
# and on an abstract that is missing.
LEF_CASES := $(BASE_BUILD)/views/cases

lef-pins-fails: $(BASE_BUILD)/views/rce.lef
	@mkdir -p $(LEF_CASES) && rm -f $(LEF_CASES)/missing.lef
	awk -f tests/cases/lef_pins/moved_pin.awk $< > $(LEF_CASES)/moved_pin.lef
	! cmp -s $< $(LEF_CASES)/moved_pin.lef
	@if $(LEF_PINS) $< $(BASE_BUILD)/final/rce.def $(LEF_CASES)/moved_pin.lef $(BASE_BUILD)/final/rce.def \
	  > $(LEF_CASES)/moved_pin.log 2>&1; then echo "the LEF pin check passed a moved pin"; exit 1; fi
	grep -m1 -E '^FAIL: \S+ against \S+: pin rsp_data\[17\] has other shapes' $(LEF_CASES)/moved_pin.log
	grep -m1 -E '^FAIL: \S+ and \S+: pin rsp_data\[17\] has other shapes' $(LEF_CASES)/moved_pin.log
	@if $(LEF_PINS) $< $(BASE_BUILD)/final/rce.def $(LEF_CASES)/missing.lef $(BASE_BUILD)/final/rce.def \
	  > $(LEF_CASES)/missing.log 2>&1; then echo "the LEF pin check passed a missing abstract"; exit 1; fi
	grep -m1 -E '^FAIL: \S+/missing.lef is missing' $(LEF_CASES)/missing.log

# =============================================================================
# Bench agreement between simulators
# =============================================================================

AGREE         := build/agree
AGREE_RUNS    := workload.1 mix.11
AGREE_FILES    = tb/fakeram_256x64_model.sv $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                 $(RTL_FILES) $(BENCH_FILES)
AGREE_LOGS     = $(foreach run,$(AGREE_RUNS),$(AGREE)/verilator/$(run).log $(AGREE)/four_state/$(run).log)

# The C++ is compiled without optimization, which cuts the build from about
# nine minutes to one and a half and still runs each short run in seconds.
AGREE_OPTIMIZE := -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

.PHONY: bench-agree bench-agree-fails

$(AGREE)/inputs.sha: FORCE
	$(call content_stamp,$(AGREE_FILES),$(BENCH_OPTIONS) $(AGREE_OPTIMIZE))

$(AGREE)/obj/rce_tb: $(AGREE)/inputs.sha
	rm -rf $(AGREE)/obj
	$(VERILATOR) $(BENCH_OPTIONS) $(AGREE_OPTIMIZE) -j 2 --Mdir $(AGREE)/obj -o rce_tb $(AGREE_FILES) \
	  > $(AGREE)/build.log 2>&1 || { tail -20 $(AGREE)/build.log; exit 1; }

# A run name is the test and the seed, as in workload.1
$(AGREE)/verilator/%.log: $(AGREE)/obj/rce_tb FORCE
	@mkdir -p $(@D)
	@timeout 60 $< +test=$(basename $*) +seed=$(patsubst .%,%,$(suffix $*)) > $@ 2>&1; \
	  status=$$?; test $$status -eq 0 || { tail -5 $@; echo "Verilator run $* exit $$status"; exit 1; }

# Every figure that the bench prints for a run must be the same in both
# simulators.
bench-agree: $(AGREE_LOGS)
	@status=0; for run in $(AGREE_RUNS); do \
	  python3 scripts/compare_bench_logs.py Verilator $(AGREE)/verilator/$$run.log \
	    four-state $(AGREE)/four_state/$$run.log || status=1; \
	done; exit $$status

# The comparison must fail on a copy of the four-state workload log with one
# figure changed and on one without its run line.
AGREE_CASES = altered_figure:routes_per_cycle.differs \
              missing_run_line:0.run.lines

bench-agree-fails: $(AGREE)/verilator/workload.1.log $(AGREE)/four_state/workload.1.log
	@mkdir -p $(AGREE)/cases
	@for entry in $(AGREE_CASES); do \
	  IFS=: read name expected <<< "$$entry"; \
	  log=$(AGREE)/cases/$$name.log; sed -f tests/cases/bench_agree/$$name.sed $(AGREE)/four_state/workload.1.log > $$log; \
	  if cmp -s $(AGREE)/four_state/workload.1.log $$log; then echo "$$name.sed changed nothing"; exit 1; fi; \
	  if python3 scripts/compare_bench_logs.py Verilator $(AGREE)/verilator/workload.1.log four-state $$log \
	    > $(AGREE)/cases/$$name.out 2>&1; then echo "the comparison passed the case $$name"; exit 1; fi; \
	  grep -m1 -E "^FAIL: .*$$expected" $(AGREE)/cases/$$name.out || { echo "case $$name failed for another reason"; exit 1; }; \
	done

include tools/bench_agree.mk

# =============================================================================
# CI
# =============================================================================

# The bench, coverage and mutants need only the sources.
function:
	$(SIGNOFF) run signoff/rce.toml --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff-function -j $(NUM_CORES)

# The checks run in lanes side by side, each a make of its own that builds
# its targets one at a time on the threads given here: 15 in all with
# NUM_CORES at 8. The flow lane keeps NUM_CORES, which the stage stamps
# hold. The patched copies that two lanes read are built before either
# starts, so no two lanes build the same target.
CI_LANES := ci-flow ci-function ci-final ci-eco1

.PHONY: $(CI_LANES)

ci-flow:     LANE_THREADS = $(NUM_CORES)
ci-flow:     LANE_TARGETS = place check-placed check-placed-fails check-floorplan check-floorplan-fails \
                            equivalence early
ci-function: LANE_THREADS = 2
ci-function: LANE_TARGETS = function reset-x reset-x-fails
ci-final:    LANE_THREADS = 2
ci-final:    LANE_TARGETS = reset-x-final reset-x-final-fails final-bench-four-state final-bench-fails \
                            reset-x-eco1 reset-x-eco1-fails eco1-bench-four-state \
                            final-range final-extra eco1-bench-runs
ci-eco1:     LANE_THREADS = 3
ci-eco1:     LANE_TARGETS = eco1-range eco1-bench-fails eco1-mutants

ci-final ci-eco1: $(ECO1)/patched

# A lane's make gets -j 1, which takes it out of the job server of make ci
# (make warns of it once a lane), so that only the lane's own -j options
# set what runs at once. Each lane's output is printed whole when it ends.
$(CI_LANES):
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j 1 $(LANE_TARGETS) NUM_CORES=$(LANE_THREADS); status=$$?; \
	echo "$@: exit $$status after $$(( $$(date +%s) - start )) s on $(LANE_THREADS) threads"; exit $$status

# Lanes side by side
ci:
	$(MAKE) --no-print-directory -j $(words $(CI_LANES)) --output-sync=recurse $(CI_LANES)
