# -----------------------------------------------------------------------------
# spares.mk : spare table and check of the final drop's layout
# -----------------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
FINAL_SPARES ?= flow/rce_spare_plan.tcl

SPARE_DEF     = $(FINAL)/final/rce.def
SPARE_GRID    = $(FINAL)/route/congestion_grid.txt
SPARE_CASES  ?= $(FINAL)/spares
# The DEF holds neither pin directions nor cell classes, so the check
# reads them from the library.
SPARE_LEFS    = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
                  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef)
SPARE_TABLE   = python3 scripts/spare_table.py --plan $(FINAL_SPARES) $(addprefix --lef ,$(SPARE_LEFS))

.PHONY: spare-table spare-check spare-check-fails spare-picture

# The targets read the layout as it stands and never start the flow; a
# missing DEF or grid fails them.
spare-table:
	$(SPARE_TABLE) --def $(SPARE_DEF) --grid $(SPARE_GRID) \
	  --table runs/rce_final_spares.csv --room runs/rce_final_spare_room.csv

spare-check:
	$(SPARE_TABLE) --def $(SPARE_DEF) --check

# The check must fail on each copy of the routed DEF that a case writes:
# a spare input moved onto a functional net, a spare output joined to one,
# a spare taken out of its cluster, a spare moved 40 um off its cluster, a
# spare left PLACED, a spare of a kind outside the plan, and a spare
# flip-flop clocked from a tie net or from the clock port ahead of the tree.
# It must fail on a missing DEF too.
SPARE_FAILS = functional_input:spare_p1_a_nand2_1.B.is.on.net._00002_,.driven.by.*QN.*not.only.by.a.tie.cell \
              loaded_output:spare_p2_b_inv_2.Y.drives.net._00001_,.which.has.[0-9]+.other.pins \
              missing_spare:cluster.n38.holds.0.spares.of.kind.nor3.*planned.1 \
              far_spare:spare_s122_xor2_0.lies.[0-9]+.[0-9]+.um.from.the.centre.*of.cluster.s122 \
              placed_spare:spare_cfg_n_oai22_0.is.PLACED,.not.FIRM \
              unknown_kind:spare_n151_nand4_0.is.of.kind.nand4,.which.the.plan.does.not.know \
              tied_clock:spare_p2_a_dff_0.CLK.is.on.tie.net.spare_p2_a_low_0,.not.on.the.clock \
              root_clock:spare_p2_b_dff_1.CLK.is.on.net.clk.driven.by.port.clk,.not.a.buffer.of.the.clock.tree

spare-check-fails:
	@test -f $(SPARE_DEF) || { echo "FAIL: $(SPARE_DEF) is missing"; exit 1; }
	@mkdir -p $(SPARE_CASES) && rm -f $(SPARE_CASES)/missing.def
	@for entry in $(SPARE_FAILS); do \
	  IFS=: read name expected <<< "$$entry"; \
	  def=$(SPARE_CASES)/$$name.def; script=tests/cases/spares/$$name; \
	  if [ -f $$script.awk ]; then awk -f $$script.awk $(SPARE_DEF) > $$def; else sed -f $$script.sed $(SPARE_DEF) > $$def; fi \
	    || { echo "case $$name could not be written"; exit 1; }; \
	  if cmp -s $(SPARE_DEF) $$def; then echo "case $$name changed nothing"; exit 1; fi; \
	  if $(SPARE_TABLE) --def $$def --check > $(SPARE_CASES)/$$name.log 2>&1; then \
	    echo "the spare check passed the case $$name"; exit 1; fi; \
	  grep -m1 -E "^FAIL: $$expected" $(SPARE_CASES)/$$name.log || { echo "case $$name failed for another reason"; exit 1; }; \
	done
	@if $(SPARE_TABLE) --def $(SPARE_CASES)/missing.def --check > $(SPARE_CASES)/missing.log 2>&1; then \
	  echo "the spare check passed a missing DEF"; exit 1; fi
	grep -m1 -E '^FAIL: \S+/missing.def is missing' $(SPARE_CASES)/missing.log

# The routed final drop's cells with each cluster's spares framed
spare-picture: runs/rce_final_spares.csv
	PLACED_DEF=$(SPARE_DEF) IMAGE=$(FINAL)/spare_cells.png CELLS_ONLY=1 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init scripts/layout_image.tcl > $(FINAL)/spare_cells.log 2>&1 \
	  || { tail -5 $(FINAL)/spare_cells.log; exit 1; }
	python3 scripts/spare_picture.py $< $(FINAL)/spare_cells.png runs/rce_final_spares.png
