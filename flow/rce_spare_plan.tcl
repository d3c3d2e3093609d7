# -----------------------------------------------------------------------------
# rce_spare_plan.tcl : spare cells of the final drop, by kind and cluster
# -----------------------------------------------------------------------------

# The final drop's flow reads this plan after global placement; the spare
# table's check reads it again from the routed layout. One entry a line.
# The specification's floorplan chapter gives the reasons for each figure.

# Kinds of a cluster: kind, cell, count. Every data input of a spare is held
# by a TIELO cell of its cluster. A spare flip-flop's clock is on clk, and
# its D, SE and SI are held low. The two constant cells are spares too, with
# their outputs open.
set rce_spare_kinds {
  inv     INVx2_ASAP7_75t_R     3
  buf     BUFx2_ASAP7_75t_R     2
  nand2   NAND2x1_ASAP7_75t_R   2
  nor2    NOR2x1_ASAP7_75t_R    2
  nand3   NAND3x1_ASAP7_75t_R   1
  nor3    NOR3x1_ASAP7_75t_R    1
  and4    AND4x1_ASAP7_75t_R    1
  or4     OR4x1_ASAP7_75t_R     1
  and2    AND2x2_ASAP7_75t_R    1
  or2     OR2x2_ASAP7_75t_R     1
  aoi21   AOI21x1_ASAP7_75t_R   1
  oai21   OAI21x1_ASAP7_75t_R   1
  aoi22   AOI22x1_ASAP7_75t_R   1
  oai22   OAI22x1_ASAP7_75t_R   1
  xor2    XOR2x2_ASAP7_75t_R    1
  xnor2   XNOR2x2_ASAP7_75t_R   1
  mux     AO22x1_ASAP7_75t_R    1
  dff     SDFHx1_ASAP7_75t_R    2
  tiehi   TIEHIx1_ASAP7_75t_R   1
  tielo   TIELOx1_ASAP7_75t_R   1
}

# Inputs a holding TIELO cell drives at most
set rce_spare_tie_fanout 16

# Clusters: name, centre x and y in um, and the part of the floorplan. The
# status capture band is the rows below the SRAMs, the port rows those above;
# the pipe clusters sit in each pipe's logic between its SRAMs, above and
# below its status copy region. The status band is left bare under the three
# double SRAM columns, where its horizontal layers are nearly full.
set rce_spare_clusters {
  cfg_s    8.0   4.6  configuration
  s30     30.0   4.6  status
  s52     52.0   4.6  status
  s122   122.0   4.6  status
  s182   182.0   4.6  status
  s246   246.0   4.6  status
  s268   268.0   4.6  status
  s290   290.0   4.6  status
  cfg_n    8.0  55.8  configuration
  n38     38.5  55.8  ports
  n66     66.0  55.8  ports
  n114   113.5  55.8  ports
  n151   151.0  55.8  ports
  n188   188.5  55.8  ports
  n226   226.0  55.8  ports
  n264   263.5  55.8  ports
  n293   293.0  55.8  ports
  p0_a    38.5  18.0  pipe
  p0_b    38.5  42.5  pipe
  p1_a   113.6  18.0  pipe
  p1_b   113.6  42.5  pipe
  p2_a   188.7  18.0  pipe
  p2_b   188.7  42.5  pipe
  p3_a   263.7  18.0  pipe
  p3_b   263.7  42.5  pipe
}
