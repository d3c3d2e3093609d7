# -----------------------------------------------------------------------------
# check_placed.tcl : constraints, macros and supplies after global placement
# -----------------------------------------------------------------------------

set failures 0
proc fail {message} { puts "FAIL: $message"; incr ::failures }
proc pass {message} { puts "ok:   $message" }

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
foreach flavour {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# =============================================================================
# Constraints
# =============================================================================

# Every name in the SDC must match an object, and the reader warns otherwise.
with_output_to_variable messages { read_sdc $::env(SDC) }
set unmatched [lsearch -all -inline -regexp [split $messages \n] {(?i)warning|error}]
foreach line $unmatched { fail "constraints: [string trim $line]" }
if {![llength $unmatched]} { pass "constraints read without a warning" }

# Endpoints without a check, other than scan inputs that are not yet
# stitched. The timer prints names without the escapes that the database keeps.
set instances {}
foreach inst [$block getInsts] { dict set instances [string map {\\ {}} [$inst getName]] $inst }
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
set open_pins 0
set untimed   {}
foreach line [split $report \n] {
  if {![regexp {^\s+(\S+)$} $line -> pin]} continue
  set slash [string last / $pin]
  set name  [string range $pin 0 [expr {$slash - 1}]]
  if {[dict exists $instances $name]} {
    set inst  [dict get $instances $name]
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} { incr open_pins; continue }

    # A pin that only a set_max_delay bounds, such as the reset synchronizer's
    # first stage, still has a path.
    set timer_pin [get_pins [$inst getName]/[string range $pin [expr {$slash + 1}] end]]
    with_output_to_variable paths { report_checks -to $timer_pin -format end }
    if {![string match "*No paths found*" $paths]} continue
  }
  lappend untimed $pin
}
foreach pin [lrange $untimed 0 19] { fail "unconstrained endpoint $pin" }
if {[llength $untimed] > 20} { fail "[expr {[llength $untimed] - 20}] more unconstrained endpoints" }
if {![llength $untimed]} { pass "no unconstrained endpoint ($open_pins open scan inputs left out)" }

# Clocks, loops and generated clocks
with_output_to_variable report { check_setup -no_clock -multiple_clock -loops -generated_clocks }
set warnings [lsearch -all -inline -regexp [split $report \n] {(?i)warning}]
foreach line $warnings { fail "check_setup: [string trim $line]" }
if {![llength $warnings]} { pass "every register clocked once, no loop" }

# =============================================================================
# Macros
# =============================================================================

set core     [$block getCoreArea]
set mfg_grid [expr {max(1, round([$tech getManufacturingGrid]))}]
set macros   {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set name   [$inst getName]
  set master [$inst getMaster]
  set box    [$inst getBBox]
  set orient [$inst getOrient]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] \
      || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $mfg_grid || [$box yMin] % $mfg_grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {($orient in {MY R180} && ![$master getSymmetryY] && ![$master getSymmetryX]) \
      || ($orient in {MX} && ![$master getSymmetryX])} {
    fail "macro $name has orientation $orient, which its LEF does not allow"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
pass "[llength $macros] macros checked for place, grid and overlap"

# =============================================================================
# Supplies
# =============================================================================

set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$floating < 20} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
      incr floating
    }
  }
}
if {$floating > 20} { fail "[expr {$floating - 20}] more supply pins not connected" }
if {!$floating} { pass "every supply pin on its net" }

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  # Cells are not yet on their rows, so the grid is checked on its own.
  if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
    fail "power grid of [$net getName]: $message"
  } else {
    pass "power grid of [$net getName] connected"
  }
}

if {$failures} {
  puts "check_placed: $failures failures"
  exit 1
}
puts "check_placed: all rules met"
