# -----------------------------------------------------------------------------
# views.mk : laypnr sessions that write the hand-off views
# -----------------------------------------------------------------------------

LAYPNR        ?= /usr/local/bin/laypnr
VIEW_CORNERS  := SS TT FF

# Each rule takes the stem as a build folder, such as build/rce, and reads
# the routed database in its final/ folder.

# =============================================================================
# Parasitics and timing model, one laypnr session a corner
# =============================================================================

# With several corners loaded in one session, the fast model got the slow
# corner's clock-to-output, so every corner has a process of its own.
define corner_views
%/views/rce_$(1).lib %/views/rce_$(1).spef: %/views/layout.sha %/views/rce_model.sdc \
    scripts/write_corner_views.tcl flow/rce_rc.tcl
	CORNER=$(1) LAYOUT_DB=$$*/final/rce.odb MODEL_SDC=$$*/views/rce_model.sdc VIEWS_DIR=$$*/views \
	  $$(LAYPNR) -exit scripts/write_corner_views.tcl > $$*/views/rce_$(1).log 2>&1 \
	  || { tail -20 $$*/views/rce_$(1).log; exit 1; }
	@grep -E '^\[(WARNING|ERROR)' $$*/views/rce_$(1).log || true
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_views,$(corner))))

# =============================================================================
# Abstract
# =============================================================================

%/views/rce.lef: %/views/layout.sha scripts/write_abstract.tcl
	LAYOUT_DB=$*/final/rce.odb ABSTRACT_LEF=$@ $(LAYPNR) -exit scripts/write_abstract.tcl \
	  > $*/views/rce_lef.log 2>&1 || { tail -20 $*/views/rce_lef.log; exit 1; }
