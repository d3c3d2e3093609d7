..
   --------------------------------------------------------------------------
   no_route.rst : metal revision, STATUS.no_route on the final drop's spares
   --------------------------------------------------------------------------

============================================
Run Record: Metal Revision (STATUS.no_route)
============================================

1. What was run
===============

``make eco1-layout`` made the change on release 1.2's final-drop database
(``build/final/final/rce.odb``), rebuilt from committed files. It patched
the final drop's RTL and bench (``eco/no_route``), synthesized the changed
RTL with the flow's settings into the reference, derived and proved the
patch (``scripts/eco_patch.py``), rewired the spares and routed the changed
nets (``eco/no_route/metal_change.tcl``) and wrote the final database, DEF,
netlist and GDS with the flow's last stage. ``signoff run
signoff/rce_eco1.toml --record`` then ran whole on that layout. The layout
of this record is that of commit 86cdcb3. Release 1.3 (commit c137498) rebuilt
it bit for bit in a fresh clone and signed it off again with the release
bars (run record Releases, section 7).

Three layouts came before it, each judged at the flow's extraction or at
sign-off, and each failure led to a change of the patch script.

===  ===================================================  ==========================================
Run  What it showed                                       Change that followed
===  ===================================================  ==========================================
1    The read data of STATUS was copied from the          The changed registers are rectified on
     reference gate by gate (22 gates), and the ID        their old data: the new data as a
     and flag gates took spares up to 36 um away:         function of the old data net and at most
     setup -211 ps at SS (``cfg_in_data[1]`` to           two existing nets or a new register,
     ``packet_low[1]``), -108 ps into the flag            proved by SAT; cells placed by the logic
                                                          depth of their inputs, latest first
2    Setup +3.6 ps at the flow's extraction, then         Wires longer than the driver's reach get
     SIGNOFF FAIL on ``electrical`` alone: 10 pins over   spare buffers; the flag's logic is built
     the 320 ps slew limit at SS, worst 722 ps at the     again as one function, pipe terms joined
     flag's pipe 3 input, where an x1 spare drove         beside their pipes
     150 um and a layout net gained a long branch
3    A repeater chain ran out of spare buffers            Reach judged by the star length from each
     buffers between the port row and the status band     driver, one buffer beside a weak driver
     after the flag's logic crossed the block twice       for all far readers
===  ===================================================  ==========================================

2. Patch
========

The reference and the routed final drop differ in eight registers and in no
output but the scan outputs, which only the layout drives (``make
eco1-patch``, ``build/eco1/patch/report.txt``). Every register of both
netlists was compared, by simulation where they differ and by SAT where
they agree on 16,384 random states, and each of the eight was proved equal
to the reference after the patch.

.. code-block:: text

   added register u_config.no_route_flag$_SDFF_PP0_
   added register u_pipe0.u_select.response_found$_DFF_P_   (and pipes 1 to 3)
   changed register u_config.packet_low[0]$_SDFF_PP0_
   changed register u_config.packet_low[1]$_SDFF_PP0_
   changed register u_config.packet_low[2]$_SDFF_PP0_
     rectified: new data = table 0x8 of _08433_, _08571_
     rectified: new data = table 0xb of _08449_, _08571_
     rectified: new data = table 0xaaab of _08458_, u_config.no_route_flag$_SDFF_PP0_, _08410_, _08434_

The new data of ``packet_low[0]`` is its old data and the existing ID-read
term ``_08571_``, ``packet_low[1]`` its old data or the inverse of that
term, and ``packet_low[2]`` its old data or the flag with two existing
terms of the STATUS read. Each pipe's ``response_found`` takes
``route_found`` from an existing net, with no gate.

The change uses 35 of the 650 spares, in 13 of the 25 clusters.

==========  =====  ===================================================
Kind        Used   Clusters
==========  =====  ===================================================
dff         5      s30, n114, n226, p3_b (``response_found``), n151 (flag)
nand2       9      p0_b, n66, n114, n151, n188, n226, n264 (2), p1_a
buf         11     s30, n66, n114, n151 (2), n188 (2), n264, p1_a (2), p2_a
inv         3      n151, p1_a, p1_b
nor2        2      n151, p1_a
or2         2      s182, p2_a
nand3       1      p1_a
and2        1      p1_a
nor3        1      s182
==========  =====  ===================================================

The five flip-flops join chains 0, 5, 7, 11 and 14, each ahead of a chain
flop on its own clock leaf, with that flop's ``scan_en`` leaf net. The
metal stage routed 81 nets again: the 35 new nets, the 19 tie nets whose
spares left them, and 27 nets of the layout that gained or lost a pin (the
old data of the three changed registers, the terms that the patch reads,
five ``scan_en`` leaves and the five chain links). Detailed routing ended
with no violation.

3. Masks
========

``make eco1-layers`` compares the routing shapes of each layer with the
final drop's, as geometry whatever the net. The cells and fill are the
final drop's (sign-off ``frozen``: base layers, pins, pin order and
outline kept, 0 cells added, removed, resized or moved).

=======  ===============  =======  =======
Layer    Shapes before    Removed  Added
=======  ===============  =======  =======
M1       706              0        0
V1       179,792          161      200
M2       232,205          339      682
V2       231,108          247      857
M3       194,311          283      777
V3       98,502           152      488
M4       89,600           159      440
V4       68,398           58       226
M5       83,154           123      350
V5       34,556           57       148
M6       33,218           56       162
V6       29,339           25       134
M7       15,120           17       73
V7-M9    410              0        0
=======  ===============  =======  =======

The change costs the twelve masks from V1 to M7. M1 and the layers from V7
up are unchanged, and so is every base layer.

4. Timing
=========

The metal stage times the layout before and after the change at the flow's
own extraction (``build/eco1/eco/before.txt``, ``after.txt``), and sign-off
times both layouts in both modes at SS, TT and FF. The final drop's figures
are release 1.2's sign-off.

======================================  ===========  ==============
Worst slack (ps)                        Final drop   Metal revision
======================================  ===========  ==============
Setup at SS, flow's extraction          +26.3        +11.9
Hold at FF, flow's extraction           +6.8         +6.8
Setup at SS, sign-off                   +38.7        +15.3
Setup at TT, sign-off                   +184.9       +164.5
Setup at FF, sign-off                   +250.8       +246.5
Hold at SS, sign-off                    +16.8        +16.8
Hold at TT, sign-off                    +11.5        +13.1
Hold at FF, sign-off                    +8.0         +8.0
======================================  ===========  ==============

The worst setup path of the metal revision at SS runs through the change:
the read data of ``packet_low[2]``, whose old data comes from the input
port ``cfg_in_data[2]`` with its 430 ps input delay, now passes the spare
OR2 at p2_a. The next is ``packet_low[1]``'s. The worst hold paths are the
final drop's, outside the change. Sign-off's report at SS reads as below.

.. code-block:: text

   Startpoint: cfg_in_data[2] (input port clocked by clk)
   Endpoint: u_config.packet_low[2]$_SDFF_PP0_
      0.9852 ^ input23/Y (HB1xp67_ASAP7_75t_SL)
      1.0310 v _38967_/Y (INVx2_ASAP7_75t_SL)
      1.1271 v _38970_/Y (OA331x1_ASAP7_75t_R)
      1.1596 ^ _38971_/Y (INVx1_ASAP7_75t_L)
      1.2100 ^ spare_p2_a_or2_0/Y (OR2x2_ASAP7_75t_R)
      1.2115 ^ u_config.packet_low[2]$_SDFF_PP0_/D (SDFHx4_ASAP7_75t_R)
                                        0.0153   slack (MET)

At the flow's extraction the paths through the change, each endpoint's
worst, read as follows. The pipes' terms into the flag keep more than
100 ps, and the new scan links more than 27 ps of hold.

.. code-block:: text

   setup SS  cfg_in_data[1]                    -> u_config.packet_low[1]      +11.9 ps
   setup SS  cfg_in_data[2]                    -> u_config.packet_low[2]      +13.9 ps
   setup SS  u_config.address[2]               -> u_config.packet_low[1]      +24.3 ps
   setup SS  u_reset_sync.release_second       -> u_config.packet_low[0]      +34.5 ps
   setup SS  u_pipe1.u_select.response_valid   -> flag (spare_n151_dff_0)    +117.3 ps
   hold  FF  spare_s30_dff_1 (pipe 0 flop)     -> status_bus[29], scan link   +27.0 ps

5. Checks
=========

The whole sign-off ended as follows; every locked limit was judged, and
the record check wrote the metal revision's figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS rce_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` counts 0 cells added, removed, resized or moved and 155 nets
rerouted, against the final drop's DEF: the 81 nets that the stage routed
again and 74 neighbours whose wires the detailed router moved to make room. The project's own checks of the
layout (``make own-checks-eco1``) passed, each failing case among them
failing as it must.

======================================  ====================================================
Check                                   Result
======================================  ====================================================
``floorplan-frozen``                    Die, SRAMs, rows and grid alike with the base's
``eco1-patch-fails``                    Proof fails on the patch with two data nets swapped
``spare-check-eco1``                    615 spares as planned, 35 used as the patch names;
                                        fails on the same layout without the patch
``eco1-layers``                         M1 held, V1 to M7 differ
``scan-shift``                          16 chains with the new table, 512 bits each
``port-clocks``                         Port registers within 21.8 ps of the mean at SS
``vt-share``                            SLVT 4.6% of 48,189 cells
``ir-drop``                             VDD 2.13%, VSS 2.55%
``netlist-names``                       No instance named as a net
======================================  ====================================================

The bench of the change (``make eco1-bench-runs``, ``eco1-range``,
``eco1-bench-fails``, ``eco1-mutants``, ``eco1-bench-four-state``) passed in
the work tree and runs in CI. ``make views-eco1`` wrote the metal
revision's hand-off views, and ``make lef-pins`` found its abstract's 1,564
pins alike with its layout's and with the base revision's. A fresh clone of
commit 7181e58 with an empty build folder and home ran ``make eco1-layout``
in 19 minutes, the final drop's flow included, and rebuilt the metal
revision's database, DEF and netlist bit for bit (the GDS differs in the
dates of its records). A release of the three layouts from a fresh clone,
with their sign-offs, has not been run.

6. Picture
==========

The picture shows the routed metal revision with the 81 nets that the
change routed again drawn over it (``make eco1-picture``).

.. image:: rce_eco1_change.png
