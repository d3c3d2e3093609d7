# -----------------------------------------------------------------------------
# rce_spares.tcl : spare cells of the final drop, after global placement
# -----------------------------------------------------------------------------

# Each spare goes on a free site next to its cluster's centre, FIRM, so
# that no later legalisation moves it, and do-not-touch with its tie net,
# so that no sizing, buffering or removal touches it.

source $::env(RCE_SPARE_PLAN)

set block      [ord::get_db_block]
set db         [ord::get_db]
set site       [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set dbu        [$block getDefUnits]

# Sites taken in each row, as x intervals: every fixed cell (taps, SRAMs
# with their halos) and each spare as it is placed. Cells that global
# placement left unlegalised move round the spares at detailed placement.
set taken [dict create]
proc rce_spare_take {taken_name y x0 x1} {
  upvar 1 $taken_name taken
  dict lappend taken $y [list $x0 $x1]
}
proc rce_spare_free {taken y x0 x1} {
  if {![dict exists $taken $y]} { return 1 }
  foreach span [dict get $taken $y] {
    lassign $span a b
    if {$x0 < $b && $x1 > $a} { return 0 }
  }
  return 1
}

foreach inst [$block getInsts] {
  if {![$inst isFixed]} { continue }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set x0 [$box xMin]; set x1 [$box xMax]; set y0 [$box yMin]; set y1 [$box yMax]
  if {$halo ne "NULL"} {
    set x0 [expr {$x0 - [$halo xMin]}]; set x1 [expr {$x1 + [$halo xMax]}]
    set y0 [expr {$y0 - [$halo yMin]}]; set y1 [expr {$y1 + [$halo yMax]}]
  }
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox yMin] < $y1 && [$rbox yMax] > $y0} {
      rce_spare_take taken [$rbox yMin] $x0 $x1
    }
  }
}

# Rows by their distance from a cluster's centre, then sites outward from
# the centre along each row: the first free place that fits takes the cell.
proc rce_spare_place {taken_name block inst cx cy} {
  upvar 1 $taken_name taken
  set master [$inst getMaster]
  set width  [$master getWidth]
  set rows   [lsort -real -index 0 [lmap row [$block getRows] {
    set rbox [$row getBBox]
    list [expr {abs(([$rbox yMin] + [$rbox yMax]) / 2.0 - $cy)}] $row
  }]]
  foreach entry [lrange $rows 0 23] {
    set row  [lindex $entry 1]
    set rbox [$row getBBox]
    set step [[$row getSite] getWidth]
    set origin [$rbox xMin]
    set centre [expr {$origin + round(($cx - $width / 2.0 - $origin) / $step) * $step}]
    for {set k 0} {$k < 200} {incr k} {
      foreach x [list [expr {$centre + $k * $step}] [expr {$centre - $k * $step}]] {
        if {$x < [$rbox xMin] || $x + $width > [$rbox xMax]} { continue }
        if {[rce_spare_free $taken [$rbox yMin] $x [expr {$x + $width}]]} {
          $inst setOrient [$row getOrient]
          $inst setLocation $x [$rbox yMin]
          $inst setPlacementStatus FIRM
          rce_spare_take taken [$rbox yMin] $x [expr {$x + $width}]
          return
        }
      }
    }
  }
  error "no free site for [$inst getName] within 24 rows of ($cx, $cy)"
}

set clock [$block findNet clk]
if {$clock eq "NULL"} { error "no net clk for the spare flip-flops" }
set tielo_master [$db findMaster TIELOx1_ASAP7_75t_R]

set spares    0
set ties      0
set protected {}
foreach {cluster x y part} $rce_spare_clusters {
  set cx [expr {round($x * $dbu)}]
  set cy [expr {round($y * $dbu)}]
  set held {}
  foreach {kind cell count} $rce_spare_kinds {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} { error "no cell $cell for spare kind $kind" }
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_$i]
      rce_spare_place taken $block $inst $cx $cy
      lappend protected $inst
      incr spares
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT"} { continue }
        if {[$mterm getSigType] eq "CLOCK"} {
          $iterm connect $clock
        } elseif {[$mterm getSigType] eq "SIGNAL"} {
          lappend held $iterm
        }
      }
    }
  }
  # Holding ties, each for a share of the cluster's inputs
  set groups [expr {([llength $held] + $rce_spare_tie_fanout - 1) / $rce_spare_tie_fanout}]
  for {set g 0} {$g < $groups} {incr g} {
    set tie [odb::dbInst_create $block $tielo_master spare_${cluster}_hold_$g]
    rce_spare_place taken $block $tie $cx $cy
    lappend protected $tie
    set net [odb::dbNet_create $block spare_${cluster}_low_$g]
    [$tie findITerm L] connect $net
    foreach iterm [lrange $held [expr {$g * $rce_spare_tie_fanout}] [expr {($g + 1) * $rce_spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend protected $net
    incr ties
  }
}

global_connect

# The tree builder moves each flip-flop's clock pin onto a leaf net, which
# a do-not-touch cell refuses, so the spare flip-flops get theirs once the
# tree is built.
foreach object $protected {
  if {![string match "spare_*_dff_*" [$object getName]]} {
    $object setDoNotTouch 1
  }
}

puts "Spares: $spares cells in [expr {[llength $rce_spare_clusters] / 4}] clusters, inputs held by $ties tie cells"
