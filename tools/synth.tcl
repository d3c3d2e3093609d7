# -----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of rce
# -----------------------------------------------------------------------------

# Output folder, SDC file, thread count and the RTL in compile order
lassign $argv output sdc threads
set sources [lrange $argv 3 end]

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

# =============================================================================
# Libraries
# =============================================================================

# RVT comes first and sets the time unit (ps). Synthesis maps to RVT and LVT
# only, and SLVT is left to the layout's repair so that it stays a small share.
foreach flavour {RVT LVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
  }
}

# The SRAM's view is in ns, so it must come last.
read_liberty $lib_dir/fakeram_256x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef

# Plain flops only: the layout swaps each one for its scan twin, and DFFHQx4
# has none. Clock gates come only from the clock-gate wrapper.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

# =============================================================================
# Design
# =============================================================================

set_thread_count $threads

# Registers pair with the RTL by name, in their own polarity, for the
# equivalence check and for the floorplan's queries by hierarchy name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top rce {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# =============================================================================
# Build and write
# =============================================================================

file mkdir $output
synthesize -stages $output/stages

report_results                > $output/results.txt
report_cell_usage             > $output/cell_usage.txt
report_estimate               > $output/estimate.txt
report_checks -path_count 5   > $output/checks.txt
write_netlist $output/rce.v
