# -----------------------------------------------------------------------------
# write_corner_views.tcl : parasitics and timing model at one corner
# -----------------------------------------------------------------------------

set_thread_count 2

set corner   $::env(CORNER)
set folder   $::env(VIEWS_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

# =============================================================================
# Libraries and layout
# =============================================================================

# This corner's cells only
foreach flavour {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    # The kit has two releases of the fast regular-Vt gates, and the first is
    # the one that sign-off reads.
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(LAYOUT_DB)

# =============================================================================
# Parasitics
# =============================================================================

# Without the wire values of M8 and M9, which the platform lacks, the
# extraction guesses the resistance of the grid's top vias and warns.
set ::env(PLATFORM_DIR) $platform
source flow/rce_rc.tcl

# The kit has one set of extraction rules, so the three corners' files differ
# only in rounding.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $folder/rce_$corner.spef
read_spef $folder/rce_$corner.spef

# =============================================================================
# Timing model
# =============================================================================

set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
write_timing_model -library_name rce_$corner -cell_name rce $folder/rce_$corner.lib
