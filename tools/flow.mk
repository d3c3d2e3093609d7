# -----------------------------------------------------------------------------
# flow.mk : synthesis, layout and equivalence tool rules
# -----------------------------------------------------------------------------

GATESYN      ?= gatesyn
LAYPNR       ?= /usr/local/bin/laypnr
EQCHECK      ?= eqcheck

ASAP7        := $(FLOW_HOME)/platforms/asap7
ASAP7_LIBS   := $(ASAP7)/lib/NLDM

# =============================================================================
# Synthesis
# =============================================================================

$(BUILD)/synth/rce.v: $(BUILD)/synth/inputs.sha
	rm -rf $(BUILD)/synth/stages
	$(GATESYN) tools/synth.tcl $(BUILD)/synth constraints/rce_func.sdc $(NUM_CORES) $(RTL_FILES) \
	  > $(BUILD)/synth/gatesyn.log 2>&1 || { tail -30 $(BUILD)/synth/gatesyn.log; exit 1; }
	grep -E 'FLOW-040|FLOW-042' $(BUILD)/synth/gatesyn.log

# =============================================================================
# Layout flow
# =============================================================================

# The flow's own make runs in its work folder. It would redo every stage at
# each call, since it copies the netlist with a new date, unless -o names the
# netlist and constraints that it keeps.
ORFS_WORK    := $(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/rce/base
ORFS_LOGS    := $(ORFS_WORK)/logs/asap7/rce/base
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/rce/base
ORFS_KEEP    := -o $(abspath $(ORFS_RESULTS))/1_2_yosys.v -o $(abspath $(ORFS_RESULTS))/1_2_yosys.sdc

# The tree builder trades skew for slack unless -max_skew bounds it. The
# bound of 30 ps keeps the port registers well within 48 ps of the mean.
LAYPNR_CTS   := -repair_clock_nets -max_skew 30

ORFS          = cd $(ORFS_WORK) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make \
                  -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(abspath flow/config.mk) \
                  WORK_HOME=$(abspath $(ORFS_WORK)) \
                  OPENROAD_EXE=$(LAYPNR) \
                  NUM_CORES=$(NUM_CORES) \
                  SYNTH_NETLIST_FILES=$(abspath $(BUILD)/synth/rce.v) \
                  CTS_ARGS="$(LAYPNR_CTS)" \
                  $(ORFS_VARS)

# A stage's database passes to other tools as DEF.
define write_def
	LAYOUT_DB=$(1) LAYOUT_DEF=$(2) $(LAYPNR) -exit tools/write_def.tcl > $(dir $(2))write_def.log 2>&1 \
	  || { tail -20 $(dir $(2))write_def.log; exit 1; }
endef

# Timing at both corners, cells and utilization of a stage after the tree
define report_stage
	LAYOUT_DB=$@ REPORT_DIR=$(@D) STAGE=$(1) SDC=constraints/rce_func.sdc $(LAYPNR) -exit tools/report_stage.tcl \
	  > $(@D)/report.log 2>&1 || { tail -20 $(@D)/report.log; exit 1; }
endef

# Runs the flow's make up to the named results and keeps its log. A second
# argument adds options, such as -o for a result that another stage wrote.
define orfs_stage
	$(ORFS) $(ORFS_KEEP) $(2) $(addprefix $(abspath $(ORFS_RESULTS))/,$(1)) > $(abspath $(@D))/flow.log 2>&1 \
	  || { tail -40 $(abspath $(@D))/flow.log; exit 1; }
endef

$(BUILD)/floorplan/rce.odb: $(BUILD)/floorplan/inputs.sha
	rm -rf $(ORFS_WORK) && mkdir -p $(ORFS_WORK) $(@D)
	$(ORFS) $(abspath $(ORFS_RESULTS))/2_floorplan.odb > $(abspath $(@D))/flow.log 2>&1 \
	  || { tail -40 $(abspath $(@D))/flow.log; exit 1; }
	cp $(ORFS_RESULTS)/2_floorplan.odb $@
	$(call write_def,$@,$(@D)/rce.def)

$(BUILD)/place/rce.odb: $(BUILD)/place/inputs.sha
	mkdir -p $(@D) && rm -f $(ORFS_RESULTS)/3_* $(ORFS_RESULTS)/4_* $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_*
	$(call orfs_stage,3_3_place_gp.odb)
	cp $(ORFS_RESULTS)/3_3_place_gp.odb $@
	cp $(ORFS_RESULTS)/scan_chains.txt $(@D)/scan_chains.txt
	$(call write_def,$@,$(@D)/rce.def)
	LAYOUT_DB=$@ REPORT_DIR=$(@D) $(LAYPNR) -exit tools/report_place.tcl > $(@D)/report.log 2>&1 \
	  || { tail -20 $(@D)/report.log; exit 1; }

# Resizing, detailed placement and the clock tree
$(BUILD)/cts/rce.odb: $(BUILD)/cts/inputs.sha
	mkdir -p $(@D) && rm -f $(ORFS_RESULTS)/3_4_* $(ORFS_RESULTS)/3_5_* $(ORFS_RESULTS)/3_place.* \
	  $(ORFS_RESULTS)/4_* $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_*
	$(call orfs_stage,4_cts.odb)
	cp $(ORFS_RESULTS)/4_cts.odb $@
	$(call write_def,$@,$(@D)/rce.def)
	$(call report_stage,cts)

# Global routing is kept as a stage of its own, with its congestion grid
# and the gcells over capacity, which make route-overflow reports.
$(BUILD)/route/global_route.odb: $(BUILD)/route/inputs.sha
	mkdir -p $(@D) && rm -f $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_* $(@D)/congestion_grid.txt
	$(ORFS) $(ORFS_KEEP) $(abspath $(ORFS_RESULTS))/5_1_grt.odb > $(abspath $(@D))/global_route.log 2>&1 \
	  || { tail -40 $(@D)/global_route.log; exit 1; }
	grep -h -E 'GRT-9010|GRT-9038' $(ORFS_LOGS)/5_1_grt.log > $(@D)/global_route_overflow.txt || true
	LAYOUT_DB=$(ORFS_RESULTS)/5_1_grt.odb CONGESTION_GRID=$(@D)/congestion_grid.txt STATUS_BUS_ROUTES=$(@D)/status_bus_routes.txt \
	  $(LAYPNR) -exit tools/report_congestion.tcl > $(@D)/congestion.log 2>&1 || { tail -20 $(@D)/congestion.log; exit 1; }
	python3 scripts/route_overflow.py $(@D)/congestion_grid.txt > $(@D)/overflow.log || tail -3 $(@D)/overflow.log
	cp $(ORFS_RESULTS)/5_1_grt.odb $@

# Detailed routing, antenna check and fill cells
$(BUILD)/route/rce.odb: $(BUILD)/route/global_route.odb
	$(call orfs_stage,5_route.odb 5_route.sdc)
	cp $(ORFS_RESULTS)/5_route.odb $@
	cp $(ORFS_RESULTS)/5_route.sdc $(@D)/rce.sdc
	cp $(ORFS_REPORTS)/5_route_drc.rpt $(ORFS_REPORTS)/drt_antennas.log $(@D)/
	grep -h -E 'DRT-0199' $(ORFS_LOGS)/5_2_route.log | tail -1 > $(@D)/detailed_route_violations.txt
	$(call write_def,$@,$(@D)/rce.def)
	$(call report_stage,route)

# A revision's ECO on the routed database, with its own timing reports
$(BUILD)/eco/rce.odb: $(BUILD)/eco/inputs.sha
	mkdir -p $(@D)
	LAYOUT_DB=$(BUILD)/route/rce.odb ECO_DB=$@ REPORT_DIR=$(@D) SDC=constraints/rce_func.sdc \
	  $(LAYPNR) -threads $(NUM_CORES) -exit $(ECO_SCRIPT) > $(@D)/eco.log 2>&1 || { tail -30 $(@D)/eco.log; exit 1; }
	grep -h -E 'Status hold|DRT-0199' $(@D)/eco.log | tail -2

# Final report, GDS merge and netlist, from the ECO's database where the
# revision has one. The flow's make takes that database and the routed
# constraints as they are, even where an earlier stage left it no other
# results.
$(BUILD)/final/rce.odb: $(BUILD)/final/inputs.sha
	mkdir -p $(@D) && rm -f $(ORFS_RESULTS)/6_* $(ORFS_LOGS)/6_*
	$(if $(ECO_SCRIPT),cp $(ROUTED) $(ORFS_RESULTS)/5_route.odb && cp $(BUILD)/route/rce.sdc $(ORFS_RESULTS)/5_route.sdc)
	$(call orfs_stage,6_final.gds 6_final.v,$(if $(ECO_SCRIPT),$(addprefix -o $(abspath $(ORFS_RESULTS))/,5_route.odb 5_route.sdc)))
	cp $(ORFS_RESULTS)/6_final.odb $@
	cp $(ORFS_RESULTS)/6_final.gds $(@D)/rce.gds
	cp $(ORFS_RESULTS)/6_final.v $(@D)/rce.v
	$(call write_def,$@,$(@D)/rce.def)
	$(call report_stage,final)

# =============================================================================
# Equivalence of the placed netlist with the RTL
# =============================================================================

# The checker refuses inputs in its working folder and paths through links,
# so it runs in the real folder with its inputs one level down.
EQ_DIR       := $(BUILD)/equivalence
EQ_LIBS      := $(foreach flavour,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
                  $(wildcard $(ASAP7_LIBS)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*))) \
                $(ASAP7_LIBS)/fakeram_256x64.lib

$(EQ_DIR)/inputs.sha: $(BUILD)/place/rce.odb FORCE
	$(call content_stamp,$(BUILD)/place/rce.odb $(RTL_FILES) tools/eqcheck_job.tcl tools/write_netlist.tcl,)

$(EQ_DIR)/pass: $(EQ_DIR)/inputs.sha
	rm -rf $(EQ_DIR)/in $(EQ_DIR)/work && mkdir -p $(EQ_DIR)/in $(EQ_DIR)/work
	@echo "gatesyn ref, scan_out removed: $(EQ_DIR)/in/ref.v"
	@$(GATESYN) ref --top rce $(addprefix --lib ,$(EQ_LIBS)) \
	  --remove-port scan_out -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/findings.txt $(RTL_FILES) \
	  > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	LAYOUT_DB=$(BUILD)/place/rce.odb NETLIST=$(EQ_DIR)/in/net.v $(LAYPNR) -exit tools/write_netlist.tcl \
	  > $(EQ_DIR)/netlist.log 2>&1 || { tail -20 $(EQ_DIR)/netlist.log; exit 1; }
	cp -r $(BUILD)/synth/stages $(EQ_DIR)/in/stages
	@tclsh tools/eqcheck_job.tcl $(NUM_CORES) $(EQ_LIBS) > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; test $$status -eq 0
	touch $@

.PHONY: eqcheck eqcheck-fails equivalence tool-versions
eqcheck: $(EQ_DIR)/pass
equivalence: eqcheck eqcheck-fails

# The check must find the placed netlist with one inverted output unequal.
eqcheck-fails: $(EQ_DIR)/pass
	rm -rf $(EQ_DIR)/fails && mkdir -p $(EQ_DIR)/fails/in
	cp -r $(EQ_DIR)/in/ref.v $(EQ_DIR)/in/ref.v.boxes $(EQ_DIR)/in/stages $(EQ_DIR)/fails/in/
	sed -f tests/cases/equivalence/inverted_output.sed $(EQ_DIR)/in/net.v > $(EQ_DIR)/fails/in/net.v
	! cmp -s $(EQ_DIR)/in/net.v $(EQ_DIR)/fails/in/net.v
	cp $(EQ_DIR)/job.yaml $(EQ_DIR)/fails/job.yaml && mkdir -p $(EQ_DIR)/fails/work
	cd $$(realpath $(EQ_DIR)/fails) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -2 eqcheck.log; test $$status -eq 1

tool-versions:
	@$(GATESYN) --version; $(LAYPNR) --version; $(EQCHECK) --version; poppy --version
