# -----------------------------------------------------------------------------
# rce_pin_order.tcl : pin order of rce on its four edges
# -----------------------------------------------------------------------------

# Each segment is {edge layer span groups}. The span is the whole edge, or the
# part of a west or east edge above or below the SRAM band. Groups take shares
# of the span by weight, in order west to east on the north and south edges
# and north to south on the west and east edges. A group of weight 0 stands at
# the boundary between its neighbours.

proc rce_bus {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

set ::rce_pin_order {}

# =============================================================================
# North: the 16 port interfaces, port 0 at the west end
# =============================================================================

set groups {}
for {set port 0} {$port < 16} {incr port} {
  set pins [list "req_valid\[$port\]"]
  lappend pins {*}[rce_bus req_data [expr {40 * $port}] [expr {40 * $port + 39}]]
  lappend pins "req_ready\[$port\]" "rsp_valid\[$port\]"
  lappend pins {*}[rce_bus rsp_data [expr {16 * $port}] [expr {16 * $port + 15}]]
  lappend groups [list 1 $pins]
}
lappend ::rce_pin_order [list north M5 edge $groups]

# =============================================================================
# South: status bytes in crossbar port order, clk in the middle
# =============================================================================

set groups {}
for {set port 0} {$port < 64} {incr port} {
  if {$port == 32} { lappend groups [list 0 clk] }
  lappend groups [list 1 [rce_bus xbar_status [expr {8 * $port}] [expr {8 * $port + 7}]]]
}
lappend ::rce_pin_order [list south M5 edge $groups]

# =============================================================================
# West: configuration streams, reset, test controls and chains 0 to 7
# =============================================================================

set pins [list rst_n cfg_in_valid cfg_in_last]
lappend pins {*}[rce_bus cfg_in_data 0 31] cfg_in_ready test_mode scan_en
lappend ::rce_pin_order [list west M4 above [list [list 1 $pins]]]

set pins [list cfg_out_valid cfg_out_last]
lappend pins {*}[rce_bus cfg_out_data 0 31] cfg_out_ready
for {set chain 0} {$chain < 8} {incr chain} { lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]" }
lappend ::rce_pin_order [list west M4 below [list [list 1 $pins]]]

# =============================================================================
# East: chains 8 to 15
# =============================================================================

set pins {}
for {set chain 8} {$chain < 16} {incr chain} { lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]" }
lappend ::rce_pin_order [list east M4 below [list [list 1 $pins]]]
