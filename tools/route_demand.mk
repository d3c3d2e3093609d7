# -----------------------------------------------------------------------------
# route_demand.mk : tracks wanted and free across the SRAM columns
# -----------------------------------------------------------------------------

# The router's option for unlimited capacity gives the tracks wanted, and a
# route with no signal net the tracks free. The last lines give the gcells
# over capacity of a first route, with no repair, of each set of nets.
$(BUILD)/cts/demand.txt: $(BUILD)/cts/rce.odb tools/route_demand.tcl scripts/route_demand.py \
                         scripts/congestion_grid.tcl flow/rce_route_layers.tcl
	mkdir -p $(@D)/demand
	LAYOUT_DB=$< DEMAND_DIR=$(@D)/demand NUM_CORES=$(NUM_CORES) BROADCAST_REGISTERS='$(BROADCAST_REGISTERS)' \
	  $(LAYPNR) -exit tools/route_demand.tcl > $(@D)/demand/route_demand.log 2>&1 \
	  || { tail -20 $(@D)/demand/route_demand.log; exit 1; }
	grep 'broadcast trees' $(@D)/demand/route_demand.log > $@
	python3 scripts/route_demand.py $(@D)/demand/free.txt $(@D)/demand/all.txt $(@D)/demand/local.txt >> $@
	for nets in all local; do \
	  python3 scripts/route_overflow.py $(@D)/demand/$${nets}_routed.txt | tail -1 | sed "s/^/routed, $$nets nets: /" >> $@; \
	done
