..
   --------------------------------------------------------------------------
   spares.rst : final drop with spare cells and the status hold ECO
   --------------------------------------------------------------------------

=====================================================
Run Record: Final Drop with Spare Cells (Release 1.2)
=====================================================

1. What was run
===============

``make final-layout`` built the final drop again from synthesis in the
frozen outline, with eight threads. Two stages are new. After global
placement and the scan stitch, the spare stage placed the 25 clusters of
``flow/rce_spare_plan.tcl`` (Block Specification, section 4.5). After
detailed routing, the ECO stage ``eco/final_drop/status_hold.tcl`` trimmed
the status inputs' hold cells on the extracted routed database and routed
the changed nets again. The base revision's flow names no spare plan and no
ECO, and ``make final`` rebuilt its DEF, netlist and database bit for bit
as release 1.0.1's (the GDS differs in the dates of its records only).
``signoff run signoff/rce_final.toml --record`` then ran whole on the new
layout. The layout of this record is that of commit 3d429c2.

Three layouts came before it. The first placed the spare flip-flops with
open clock pins, which the review of the plan found (finding R22). The
second had clusters in the status band under the double SRAM columns, where
the room table showed the horizontal layers nearly full (R24). The third
ran the first form of the ECO stage, which judged each delay cell by the
endpoint's own hold path. Its sign-off run, stopped after the timing, LVS
and logic checks had passed, read the worst setup path at SS as +18.6 ps,
against release 1.0.1's +27.3 ps, and that led to the second form below.

2. Spare cells
==============

The spare check passes on the routed layout.

.. code-block:: text

   ok:   1475 inputs of 650 spares each on a net driven by one tie cell alone
   ok:   50 clock pins of spares on 43 leaf nets of the register tree, each driven by a buffer
   ok:   650 outputs of spares open, none drives a load
   ok:   100 holding ties drive spare inputs alone
   ok:   25 clusters each hold the planned 26 spares of 20 kinds with the planned cells, 650 in all
   ok:   every spare and holding tie within 8 um of its cluster's centre, farthest 6.26 um (spare_s246_hold_3)
   ok:   650 spares and 100 holding ties FIRM (FIXED in the DEF)
   ok:   650 spares of 48189 placed standard cells without fill, decap and taps: 1.35%, at least 1%

The tree builder took 6,636 sinks, the 6,586 registers of the design and
the 50 spare flip-flops. The picture below shows the routed layout's cells
with each cluster framed (``make spare-picture``). The spare table
(``runs/rce_final_spares.csv``) lists every spare, and
``runs/rce_final_spare_room.csv`` the free tracks of each layer at each
cluster.

.. image:: rce_final_spares.png

The room that a metal change finds differs by cluster. The vertical layers
M3, M5 and M7 keep 2.0 to 9.1 free tracks per gcell at every cluster. On
the horizontal layers the clusters at the block's ends and in the port rows
keep the most (``cfg_s``, ``s290``, ``n293``: 3.3 to 6.6 free M2, M4 and M6
tracks per gcell). The least is at ``n114`` in the port rows over pipe 1
(1.68 M2, 0.71 M4 and 0.49 M6) and at ``s122`` and ``s182`` in the status
band (0.87 to 2.58 on those layers). These are averages over each cluster's
box grown by 5 um, from the global route of the final drop.

3. Status-input hold
====================

The flow repairs hold before routing, from the global route's estimate of
the wires and the clock tree. On the status inputs that estimate read the
capture registers' clock as earlier than it is once extracted (release
1.0.1's worst status path: a skew of 40.1 ps at FF against 32.0 ps, run
record Revision 1.1 Attempts, section 5), so the
capture paths carried more delay than hold needs, and that delay set the
worst setup paths at SS. The ECO stage reads the routed database with
extracted parasitics. For each status capture register whose setup slack
at SS is under 60 ps, it takes the delay cells on the setup path that drive
one pin and judges each by the hold paths through it at SS and FF. It
takes out the longest cell that leaves 10 ps of hold at both corners, the
flow's own hold margin, or else puts the smallest HB cell that keeps that
margin in place of the longest. The changed nets are routed again by the
incremental router, and the gaps are filled.

On this layout it took out 40 cells and made 13 smaller (HB3 and HB2 to
HB1), with no routing violation. The five worst paths at the stage's
extraction are given below (``build/final/eco/before.txt`` and
``after.txt``; the asynchronous reset's path, with 899.9 ps of slack, left
out). A blank is a path that was not among the five of that report.

=======================================================  ==========  ==========
Setup at SS                                              Before      After
=======================================================  ==========  ==========
``xbar_status[201]`` to ``status_bus[125]``              +18.5       over +32.8
``xbar_status[310]`` to ``status_bus[192]``              +19.0       over +32.8
``xbar_status[265]`` to ``status_bus[166]``              +19.2       over +32.8
``xbar_status[270]`` to ``status_bus[167]``              +20.2       over +32.8
``xbar_status[233]`` to ``status_bus[145]``              +20.4       over +32.8
Pipe 0 ``entry[19]`` to ``g_score[2].stored[4]``                     +26.3
Pipe 2 ``draw_allowed[1]`` to ``g_score[9].stored[3]``               +27.6
Pipe 2 ``draw_allowed[16]`` to ``g_score[9].stored[4]``              +29.5
Pipe 2 ``draw_allowed[16]`` to ``g_score[9].stored[5]``              +32.0
Pipe 0 ``entry[19]`` to ``g_score[2].stored[5]``                     +32.8
=======================================================  ==========  ==========

===================================================  ==========  ==========
Hold at FF                                           Before      After
===================================================  ==========  ==========
``xbar_status[156]`` to ``status_bus[98]``           +6.8        +6.8
``req_data[137]`` to port 3 ``request_word[17]``     +7.0        +7.0
``xbar_status[488]`` to ``status_bus[309]``          +9.0
Pipe 2 ``bus_write_data[41]`` to ``nonmin_bias[2]``  +9.1
``req_data[130]`` to port 3 ``request_word[10]``     +9.2
``xbar_status[195]`` to ``status_bus[122]``                      +8.1
``xbar_status[284]`` to ``status_bus[177]``                      +8.2
``xbar_status[302]`` to ``status_bus[185]``                      +8.3
===================================================  ==========  ==========

After the ECO the worst setup paths are inside the pipes' gather stage, and
no status path is among the five. The worst hold paths, on status and
request inputs, are those that the flow repaired to its margin, which the
ECO does not touch.

4. Sign-off
===========

``signoff run signoff/rce_final.toml --record`` passed whole on the new
layout, and wrote its figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 301 s
   PASS  equiv        6 of 6 items passed, 347 s
   PASS  slack        36 of 36 items passed, 385 s
   PASS  lvs          7 of 7 items passed, 477 s
   PASS  rtl          6 of 6 items passed, 1166 s
   PASS  gatesim      24 of 24 items passed, 1576 s
   PASS  drc          3 of 3 items passed, 1604 s
   SIGNOFF PASS rce_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check of the final drop passed on it (``make
own-checks-final``), the spare check and its failing cases among them.
The structure, equivalence and RTL checks took the 50 spare flip-flops and
the 600 gates with constant outputs with no entry of their own. The five
worst setup paths at SS and hold paths at FF of the sign-off run are given
below, in ps.

==========================================================  =======
Setup at SS, sign-off                                       Slack
==========================================================  =======
Pipe 0 ``entry[19]`` to ``g_score[2].stored[4]``            +38.7
Pipe 2 ``draw_allowed[16]`` to ``g_score[9].stored[4]``     +40.2
Pipe 3 ``draw_allowed[2]`` to ``g_score[7].stored[3]``      +40.7
Pipe 2 ``draw_allowed[1]`` to ``g_score[9].stored[3]``      +41.2
``xbar_status[313]`` to ``status_bus[196]``                 +41.9
==========================================================  =======

==========================================================  =======
Hold at FF, sign-off                                        Slack
==========================================================  =======
Pipe 2 ``bus_write_data[41]`` to ``nonmin_bias[2]``         +8.0
``req_data[137]`` to port 3 ``request_word[17]``            +8.3
``xbar_status[156]`` to ``status_bus[98]``                  +8.7
Port 9 ``rsp_data[15]`` to port 10 ``request_valid``        +9.6
``down_ports[43]`` to ``packet_high[15]``                   +9.6
==========================================================  =======

The figures of the final drop before and after are compared below. Release
1.0.1's are those of its layout (run record Final Drop in Frozen Outline,
section 2, rebuilt bit for bit in that release).

============================================  ========================  ========================
Figure                                        Release 1.0.1             Release 1.2
============================================  ========================  ========================
Routed cells (tie cells included)             48,673                    48,189
Spare cells and their tie cells               none                      650 and 100
Cell area, sign-off                           6,493.5 um2               6,660.0 um2
Scan-inserted utilization (routed)            46.4% (54.6%)             46.4% (56.0%)
Setup SS / TT / FF (ps)                       +27.3 / +170.3 / +246.1   +38.7 / +184.9 / +250.8
Hold SS / TT / FF (ps)                        +21.2 / +15.2 / +8.3      +16.8 / +11.5 / +8.0
Port registers from the mean arrival, SS      41.9 ps                   21.8 ps
IR drop VDD / VSS                             2.12% / 2.56%             2.13% / 2.55%
Power at TT                                   63.2 mW                   63.0 mW
Global route, gcells over capacity            763                       965
Detailed route violations                     0                         0
============================================  ========================  ========================

The worst setup path at SS moved from the status inputs into the pipes'
gather stage, 11.4 ps better than release 1.0.1's. Hold at FF keeps the
flow's margin on request, status and configuration paths that the ECO
does not touch. Routed, the final drop holds 484 fewer cells than release
1.0.1 but 166.5 um2 more area, of which 83.5 um2 are the spares and their
ties. The rest follows from the repairs on another placement, which were
not broken down.

5. Global route and route demand
================================

Global routing of the final drop ends 965 gcells over capacity, against
763 in release 1.0.1 (``make route-overflow-final``): 683 on M6, 146 on
M2, 126 on M4 and 10 on M3, M5 and M7. Each is one track over the
router's reserve, on an edge that is within its raw tracks. Detailed
routing is clean. ``make route-demand-final`` on the clock-tree database
gives the tracks that the nets want across each double SRAM column, at
the column where the band over the SRAMs wants most, against the 409 free
M6 tracks of the band and the free tracks of the whole cut.

======================  =================  ============  ============  ============  ============
Double SRAM column      Nets               1.0.1 band    1.0.1 cut     1.2 band      1.2 cut
======================  =================  ============  ============  ============  ============
x = 59.3 to 92.9 um     all                520 (127%)    1261 (105%)   473 (116%)    1266 (105%)
\                       without broadcast  450 (110%)    1086 (90%)    430 (105%)    1113 (92%)
x = 134.4 to 167.9 um   all                523 (128%)    1010 (87%)    288 (70%)     1023 (88%)
\                       without broadcast  430 (105%)    819 (70%)     233 (57%)     847 (73%)
x = 209.5 to 243.0 um   all                472 (115%)    894 (78%)     414 (101%)    900 (79%)
\                       without broadcast  404 (99%)     761 (67%)     369 (90%)     778 (68%)
======================  =================  ============  ============  ============  ============

The cut at pipe 1's west column is wanted at 105% in both releases, so the
final drop's excess over that column stays. The band over the middle
column is wanted far less than before (70% against 128%): placement moved
more of the crossing nets into the rows above and below the SRAMs there,
which the cut figures, nearly unchanged, show. A first route of every net
within capacity, with no repair, ends 1,207 gcells over (1,076 in release
1.0.1), and without the broadcast trees 12 (6).

6. Not run, and open
====================

- No metal change was made on the spares yet, so their use is reasoned
  from the kinds and the room table, not shown. The first change will show
  whether a cluster's kinds and free tracks serve it.
- A register built from a spare flip-flop is on no scan chain until the
  change that uses it stitches it in (review finding R26).
- The ECO keeps 10 ps of hold at the flow's extraction. Sign-off read the
  status paths' hold within 2 ps of the stage on this layout (``status_bus[98]``
  +8.7 against +6.8 ps), but the margin was not tried smaller.
- Global routing of the final drop ends further over capacity than in
  release 1.0.1 (965 against 763 gcells). It is a reported figure, and
  detailed routing is clean.
