# -----------------------------------------------------------------------------
# no_route.mk : laypnr rules of the metal revision's layout
# -----------------------------------------------------------------------------

ECO1_ORFS_WORK    := $(ECO1)/orfs
ECO1_ORFS_RESULTS := $(ECO1_ORFS_WORK)/results/asap7/rce/base
ECO1_ORFS_LOGS    := $(ECO1_ORFS_WORK)/logs/asap7/rce/base

# =============================================================================
# Metal change
# =============================================================================

# A make whose BUILD is this folder, as the own checks run, takes the
# layout as it stands.
ifneq ($(BUILD),$(ECO1))

# The final drop's last database is the start. Its routed constraints serve
# the flow's last stage as they did for the final drop.
$(ECO1)/eco/rce.odb: $(ECO1)/eco/inputs.sha
	mkdir -p $(@D)
	LAYOUT_DB=$(FINAL)/final/rce.odb ECO_DB=$@ REPORT_DIR=$(@D) SDC=constraints/rce_func.sdc \
	  PATCH=$(ECO1)/patch/patch.txt ROUTE_LAYERS=$(ECO1_ROUTE_LAYERS) ROUTE_HOOKS=tools/metal_route.tcl \
	  $(LAYPNR) -threads $(NUM_CORES) -exit eco/no_route/metal_change.tcl > $(@D)/eco.log 2>&1 \
	  || { tail -30 $(@D)/eco.log; exit 1; }
	grep -h -E 'Metal change|DRT-0199' $(@D)/eco.log | tail -2

# The flow's last stage reads the changed database as its filled one, and
# writes the final database, DEF, netlist and GDS from it.
ECO1_ORFS = cd $(ECO1_ORFS_WORK) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make \
              -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(abspath flow/config.mk) \
              WORK_HOME=$(abspath $(ECO1_ORFS_WORK)) \
              OPENROAD_EXE=$(LAYPNR) \
              NUM_CORES=$(NUM_CORES) \
              SYNTH_NETLIST_FILES=$(abspath $(ECO1)/synth/rce.v) \
              RCE_SPARE_PLAN=$(abspath flow/rce_spare_plan.tcl)

$(ECO1)/final/rce.odb: $(ECO1)/final/inputs.sha
	rm -rf $(ECO1_ORFS_WORK) && mkdir -p $(ECO1_ORFS_RESULTS) $(@D)
	cp $(ECO1)/eco/rce.odb $(ECO1_ORFS_RESULTS)/6_1_fill.odb
	cp $(FINAL)/route/rce.sdc $(ECO1_ORFS_RESULTS)/6_1_fill.sdc
	cp $(FINAL)/route/rce.sdc $(ECO1_ORFS_RESULTS)/6_final.sdc
	$(ECO1_ORFS) do-6_report do-gds > $(abspath $(@D))/flow.log 2>&1 || { tail -40 $(@D)/flow.log; exit 1; }
	cp $(ECO1_ORFS_RESULTS)/6_final.odb $@
	cp $(ECO1_ORFS_RESULTS)/6_final.gds $(@D)/rce.gds
	cp $(ECO1_ORFS_RESULTS)/6_final.v $(@D)/rce.v
	LAYOUT_DB=$@ LAYOUT_DEF=$(@D)/rce.def $(LAYPNR) -exit tools/write_def.tcl > $(@D)/write_def.log 2>&1 \
	  || { tail -20 $(@D)/write_def.log; exit 1; }
	LAYOUT_DB=$@ REPORT_DIR=$(@D) STAGE=final SDC=constraints/rce_func.sdc $(LAYPNR) -exit tools/report_stage.tcl \
	  > $(@D)/report.log 2>&1 || { tail -20 $(@D)/report.log; exit 1; }

endif
