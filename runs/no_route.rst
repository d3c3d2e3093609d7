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
bars (run record Releases, section 7). Sections 2 to 5 are the record of
that layout. Release 1.4 made the same change again on the same database,
in ten masks with every other wire held (section 7).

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
the work tree. Section 8 gives the runs of the metal revision's RTL that CI
and its own checks make. ``make views-eco1`` wrote the metal
revision's hand-off views, and ``make lef-pins`` found its abstract's 1,564
pins alike with its layout's and with the base revision's. A fresh clone of
commit 7181e58 with an empty build folder and home ran ``make eco1-layout``
in 19 minutes, the final drop's flow included, and rebuilt the metal
revision's database, DEF and netlist bit for bit (the GDS differs in the
dates of its records). Release 1.3 then rebuilt all three layouts in a
fresh clone of commit c137498 with ``make signoff
SIGNOFF_FLAGS=--release``, which signed each of them off with the release
bars (run record Releases, section 7).

6. Picture
==========

The picture shows release 1.4's routed metal revision with the 77 nets
that the change routed again drawn over it (``make eco1-picture``).
Release 1.3's picture, with its 81 nets, is the file of commit c137498.

.. image:: rce_eco1_change.png

7. Release 1.4
==============

7.1 What was run
----------------

Release 1.4 makes the same change (STATUS.no_route, ID 0x5243_0102, the
same RTL and bench patches) on the same final-drop database, routes it on
the layers of a budget derived net by net (Block Specification, section
4.6.1), and holds every other wire. ``make eco1-layout`` built it from
commit 1cb5a06 (the changed patch script, metal stage and make rules), and
``signoff run signoff/rce_eco1.toml --record`` ran whole on it. A rebuild
from the patch with its entry-pin lines (commit 74a44c9 onwards) gave the
same metal-stage database, final database, DEF and netlist bit for bit.

The comparisons with release 1.3 below come from release 1.3's layout
rebuilt from commit 7671890 on the same machine. Its metal stage again
routed 81 nets and reported +11.9 ps of setup and +6.8 ps of hold at the
flow's extraction, as in section 4. Paths through the change were read on
both databases with the metal stage's own commands (the flow's extraction,
the change's new nets as through points).

7.2 Attempts
------------

Each attempt ran the committed metal stage on the final drop's database.

===  =======================  ===================================================  ===================================
Run  Patch, layers            What the stage reported                              Change that followed
===  =======================  ===================================================  ===================================
a    Release 1.3's patch,     81 nets routed, 49,584 held, no routing fault; then  The changed registers take their
     V1 to M4                 stopped on setup, -2.0 ps at SS: ``cfg_in_data[2]``  new data at a gate input that can
                              through ``_38970_`` (OA331) and the spare OR2 of     carry it, off the late path
                              p2_a to ``packet_low[2]``
b    New patch, V1 to M4      Stopped before routing: ``net _08447_ loses its      The budget takes the layers of
                              last load, and its wire has M5 at (176.208, 3.167)   ``_08447_``'s old wire
                              off the budget V1 M2 V2 M3 V3 M4``
c    New patch, V1 to M6      77 nets routed, 49,583 held, no violation or wiring  Signed off
                              fault; setup +25.9 ps at SS, hold +6.6 ps at FF
===  =======================  ===================================================  ===================================

In run a the late paths of release 1.3 keep their new cells, and with
their wires held to M2 to M4 the path from ``cfg_in_data[2]`` lost 15.9 ps
against release 1.3's route (+13.9 ps).
In run b the new data of ``packet_low[1]`` enters at C1 of the OA331
``_38961_``, so ``_08447_``, which carried C1 from ``_38960_`` over 10.7 um
of M6, keeps only its driver. A trial that cut that wire at its via to C1
alone left dead ends on M1 to M6, which the route check counts as faults,
so its old wire must be taken away whole, on M5 and M6 too. Two findings of
trial runs of the stage, not kept, set its design: a do-not-touch mark on
a net does not stop the router from moving its wire, while a special net
is held as it is, and the router does not join a new wire to a special
net's wire, so a held net's new pins are routed as a branch from one of
its pins.

7.3 Patch and spares
--------------------

The patch proves the same eight registers. It now uses 30 spares in 12
clusters, against 35 in 13, listed by kind below.

=======  ==========  ==========  =====================================================
Kind     Release     Release     Clusters (release 1.4)
         1.3         1.4
=======  ==========  ==========  =====================================================
nand2    9           9           n226, n264 (2), n114, p1_a, p0_b, n66, n188, n151
buf      11          7           s30, n226, n114 (2), n151, p1_a, s182
dff      5           5           n151 (flag), s30, n114, n226, p3_b
nor2     2           2           p1_a, n151
inv      3           2           n151, p1_b
and2     1           2           p1_a (``packet_low[0]``), s182 (``packet_low[1]``)
or2      2           1           p1_a
mux      0           1           s182 (``packet_low[2]``)
nand3    1           1           p1_a
nor3     1           0
=======  ==========  ==========  =====================================================

.. code-block:: text

   rectified: new data = table 0x8 of _08433_, _08571_
   rectified: new data = table 0x8 of _08447_, _08571_
   rectified at _38961_/C1, the input of OA331x1_ASAP7_75t_R that carries the change
   rectified: new data = table 0xaaa8 of _08456_, u_config.no_route_flag$_SDFF_PP0_, _08410_, _08434_
   rectified at _38970_/C1, the input of OA331x1_ASAP7_75t_R that carries the change

The five flip-flops join the same chains as in release 1.3.

7.4 Masks and nets
------------------

``make eco1-layers`` compared every layer with the final drop's.

=======  ===============  =======  =======  ==================
Layer    Shapes before    Removed  Added    Release 1.3
                                            (removed, added)
=======  ===============  =======  =======  ==================
M1       706              0        0        0, 0
V1       179,792          48       80       161, 200
M2       232,205          90       201      339, 682
V2       231,108          26       257      247, 857
M3       194,311          32       268      283, 777
V3       98,502           13       235      152, 488
M4       89,600           11       250      159, 440
V4       68,398           2        231      58, 226
M5       83,154           4        278      123, 350
V5       34,556           2        107      57, 148
M6       33,218           1        54       56, 162
V6       29,339           0        0        25, 134
M7       15,120           0        0        17, 73
V7-M9    410              0        0        0, 0
=======  ===============  =======  =======  ==================

The change costs the ten masks from V1 to M6, against twelve. Sign-off's
``frozen`` check counted 77 nets rerouted, the 77 that the stage routed
again (30 new nets, 19 tie nets, 28 nets of the layout), and 0 cells added,
removed, resized or moved. The stage's own comparison found every one of
the 49,583 held nets' wires unchanged, so no neighbour moved, against 74
in release 1.3. The layouts carry no metal fill, and the fill cells stay
as they were, so no fill changed.

7.5 Timing through the change
-----------------------------

The five worst setup paths at SS through the change's new nets, one per
endpoint, at the flow's extraction, are listed below.

=======================================  ====================  ======================  =======
Endpoint                                 Release 1.3           Release 1.4             Change
                                         (start, slack ps)     (start, slack ps)       (ps)
=======================================  ====================  ======================  =======
``packet_low[1]``                        ``cfg_in_data[1]``,   ``address[2]``,         +35.1
                                         +11.9                 +47.0
``packet_low[2]``                        ``cfg_in_data[2]``,   ``release_second``,     +53.0
                                         +13.9                 +66.9
``packet_low[0]``                        ``release_second``,   ``release_second``,     -0.8
                                         +34.5                 +33.7
Flag (``spare_n151_dff_0``)              pipe 1's              pipe 1's                -48.4
                                         ``response_valid``,   ``response_valid``,
                                         +117.3                +68.9
``status_copy[72]`` (pipe 3 scan link)   +751.6                +740.6                  -11.0
=======================================  ====================  ======================  =======

The paths from ``cfg_in_data`` no longer pass the change, since the new
data of ``packet_low[1]`` and ``[2]`` enters at C1 of their OA331 gates,
and they keep the final drop's figures. The flag's set path from pipe 1
is longer on M2 to M6 but keeps 68.9 ps. The five worst hold paths at FF
through the change are the new scan links.

=============================================  ===========  ===========
Scan link (spare flip-flop to chain flop)      Release 1.3  Release 1.4
=============================================  ===========  ===========
s30 to ``status_bus[29]``                      +27.0        +27.8
n114 to ``g_port[5]`` ``response_valid``       +30.3        +29.3
n226 to pipe 2's ``select_valid``              +31.7        +31.1
n151 (flag) to ``table_local``                 +37.5        +37.5
p3_b to pipe 3's ``status_copy[72]``           +44.8        +47.8
=============================================  ===========  ===========

7.6 Sign-off
------------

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

The worst setup path at SS is the final drop's own (pipe 0's route table
to its status scores, +38.7 ps, as in the final drop). The worst hold path
at FF is ``req_data[137]`` to ``g_port[3]``'s ``request_word[17]``, +6.5
ps, which has +8.3 ps in the final drop (sign-off of the final drop's
``slack`` alone, on the same machine). No wire of it moved. The clock
trunk net ``clknet_1_0_0_clk`` now runs beside two new nets on the same
layers (``eco1_net_12`` for 19.6 um and ``eco1_net_0`` for 7.5 um, within
0.4 um), gained 2.4 fF at FF, and clocks that register 2.9 ps later and
the input delay's reference register 1 ps later. Hold is met, and the
route keeps no spacing from clock nets beyond their own rule. The make targets of
the layout's own checks (``make own-checks-eco1``) passed, with each
failing case failing as it must.

7.7 Release 1.3 against release 1.4
-----------------------------------

The two metal revisions are compared in the following table. Sign-off
figures are from each one's whole sign-off, flow figures from the metal
stage.

=====================================  ================================  ================================
Figure                                 Release 1.3                       Release 1.4
=====================================  ================================  ================================
Masks                                  12, V1 to M7                      10, V1 to M6
Layers held                            M1, V7 to M9                      M1, V6 to M9
Nets rerouted (sign-off ``frozen``)    155                               77
Nets that the change routed            81                                77
Neighbours moved                       74                                0
Spares used                            35 in 13 clusters                 30 in 12 clusters
Setup at SS, sign-off                  +15.3                             +38.7
Hold at FF, sign-off                   +8.0                              +6.5
Worst setup path through the change    ``cfg_in_data[1]`` to             ``release_second`` to
(SS, flow's extraction)                ``packet_low[1]``, +11.9          ``packet_low[0]``, +33.7
Worst hold path through the change     s30 scan link, +27.0              s30 scan link, +27.8
(FF, flow's extraction)
=====================================  ================================  ================================

8. Four-state runs and the base bench runs
==========================================

8.1 Cause
---------

Until commit 7ecf0a0 the metal revision's own checks were the base
revision's list with the four-state reset run and its failing case filtered
out, and nothing took their place. The final drop's list put
``reset-x-final`` back at the same point. ``eco1-bench-four-state``, the
metal revision's ``no_route`` run in the four-state simulator, and the final
drop's ``final-bench-four-state`` and ``final-bench-fails`` were reached by
no aggregate target, neither by ``make signoff`` nor by CI. The metal
revision's bench runs took the final drop's runs that its design
description leaves out, but not the base revision's, so ``test=tables``
(random SRAM contents, review finding R5), ``random`` seed 9 and ``mix``
seed 12 never ran on its RTL. No failure had been shown. Section 5 said
that the whole bench of the change ran in CI, which was true of all but
``eco1-bench-four-state``.

8.2 Fix
-------

The three lists now share the layout checks, and each adds the four-state
runs of its own RTL. The metal revision's reset run uses a copy of the
locked reset bench, patched by make (``eco/no_route/reset_x.patch``), that
reads STATUS after the requests, since the locked bench reads no register
in which the change's flag could show. It runs with ordered traffic on
ports ``a5a5``, as the final drop's does, and expects ``no_route`` clear.
Its failing case takes the reset out of the flag
(``tests/cases/reset_x/no_route_flag_without_reset.sed``). The select
stages' four ``response_found`` registers have no reset by design, so none
of them is a failing case.

==================================  ================================  ==============================================
Run                                 List                              Result
==================================  ================================  ==============================================
``reset-x-eco1``                    Metal revision, CI                16 responses by cycle 296, STATUS reads
                                                                      ``00000001`` in cycle 302
``reset-x-eco1-fails``              Metal revision, CI                Fails in cycle 302, ``cfg_out_data`` bit 2
                                                                      unknown
``eco1-bench-four-state``           Metal revision, CI                ``no_route`` run passes
``final-bench-four-state``          Final drop, CI                    ``ordered`` run passes
``final-bench-fails``               Final drop, CI                    Fails on the base RTL: ID reads
                                                                      ``52430100``, hash slot of port 0 answered
                                                                      on port 41, expected 42
``eco1-bench-runs``                 CI                                16 runs pass in 18.9 s, ``tables`` among them
==================================  ================================  ==============================================

The results of the first five runs are from the sign-off run of section
8.3. ``eco1-bench-runs`` ran in the work tree on commit 908e6c8, and all six
ran again in CI (section 8.4).

The reset bench's copy was also run by hand without traffic, where the
request to a group that the sweep left unconfigured gets the no-route
answer: STATUS read ``00000005`` and the run passed. That run is not in a
list.

8.3 Sign-off
------------

``make signoff NUM_CORES=8`` ran on commit 7ecf0a0 in the work tree, with
the build folder rebuilt from committed files on this machine, and exited
0 after 49 min 49 s. Later commits changed documents only.

.. code-block:: text

   SIGNOFF PASS rce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rce_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rce_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks of each layout passed (``make own-checks``,
``own-checks-final``, ``own-checks-eco1``), with each failing case failing
as it must. The metal revision's figures are those of section 7: setup
+38.7 ps at SS and hold +6.5 ps at FF, 37,007 cells after synthesis and
63.1 mW at TT. The layouts' SHA-256 sums, which no earlier record kept,
begin as follows.

=================  ====================  ====================  ====================
Layout             Database              DEF                   Netlist
=================  ====================  ====================  ====================
Base revision      ``e918a6c2224ccb5c``  ``c73b8e1773f4b94e``  ``0695198bf990ec84``
Final drop         ``09402b8753967fb1``  ``d9e2de201e9d8c24``  ``15d5777e58b1ec59``
Metal revision     ``22ff38cc6bf099c2``  ``1d6af2ef608d7b7d``  ``57c097710f08fa65``
=================  ====================  ====================  ====================

8.4 CI
------

``.ci/run`` on a clean clone of commit 316b138, with an empty home folder
and nothing else running, exited 0 after 366 s. The final drop's lane ran
the new four-state runs and their failing cases first and then the bench
runs, the metal revision's 16 of them in 16.3 s.

.. code-block:: text

   ci-final: exit 0 after 223 s on 2 threads
   ci-function: exit 0 after 234 s on 2 threads
   ci-flow: exit 0 after 258 s on 8 threads
   ci-eco1: exit 0 after 364 s on 3 threads
