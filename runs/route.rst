..
   --------------------------------------------------------------------------
   route.rst : base revision to GDS on the frozen outline, sign-off timing
   --------------------------------------------------------------------------

=================================================
Run record: base revision to GDS, sign-off timing
=================================================

1. What was run
===============

``make final`` on the work tree after commit 009c796, on the frozen outline
(300.24 x 58.32 um core), then ``make timing``, which runs the sign-off
command with ``--only slack,electrical,clocks`` on the final DEF and GDS. The
flow was run a second time from the floorplan after comments in its
settings changed, and wrote the same placed, routed and final DEF, byte for
byte.

The clock tree starts at ``clk`` in the middle of the south edge, with its
skew bounded to 30 ps and its wires estimated as M5. The eight SRAM clock
pins were taken off ``clk`` for the build and each hung on its own copy of
the nearest leaf buffer after it. Port budgets were read again on the built
tree before timing repair, and hold was repaired at SS and FF with 10 ps of
margin, after the tree and again after global routing.

2. Results by stage
===================

Setup and hold of the placement, tree and route stages are the stage
report's, with the functional constraints at SS and FF; those of the last
row are the sign-off command's, worst over both modes and three corners.
Cells leave out taps and fill.

=====================  =========  ========  ========  ==========  ===========  =====
Stage                  Setup      Hold      Cells     Area (um2)  Utilization  SLVT
=====================  =========  ========  ========  ==========  ===========  =====
Global placement       +23.5      no tree   38,753    5,483.2     46.1%        2.7%
Clock tree, repaired   +31.5      +6.4      43,335    5,965.5     50.2%        3.7%
Routed, extracted      +34.2      +5.0      44,705    6,071.1     51.1%        4.4%
Sign-off               +38.5      +7.5
=====================  =========  ========  ========  ==========  ===========  =====

Utilization here counts every placed cell. Counted on the scan-inserted
netlist, as the outline was derived, it is 43.6%.

Global routing ended with its first route 3 tracks over the adjusted
capacity (M4 1, M6 2) and 1 after repair. Detailed routing on M2 to M7
finished with no violation, the antenna check found none, and the rows were
filled before the GDS merge.

3. Sign-off figures
===================

The sign-off command passed all three groups.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   setup/func/SS    +0.03847 ns   xbar_status[81] to u_status_capture.status_bus[50]/D
   hold/func/FF     +0.007531 ns  u_pipe1.u_status_gather.select_exit_port[41]/QN
                                  to u_pipe1.u_random_exit.g_draws.start_group[1]/SI
   port_skew/func/SS/clk  0.010238 ns (at most 0.04798), mean arrival 0.3253 ns

The setup and hold slack of each mode and corner is given below, in ps.

======  ============  ===========  =============  ============
Corner  Setup, func   Hold, func   Setup, shift   Hold, shift
======  ============  ===========  =============  ============
SS      +38.5         +21.6        +884.3         +21.6
TT      +178.5        +14.6        +911.1         +14.6
FF      +251.2        +7.5         +923.6         +7.5
======  ============  ===========  =============  ============

The mean clock arrival at the registers is 325 ps at SS, 228 ps at TT and
173 ps at FF. The registers on port paths lie within 10.7 ps of it at every
corner, against 48 ps allowed, and the worst clock pin slew at TT is 26.8 ps,
against 60 ps.

4. Not checked
==============

The other sign-off groups were not run: placement, routing, grid, IR drop,
DRC, LVS, power, crossings and equivalence of the final netlist among them.
Paths through the SRAMs rest on their typical-only timing view and are
estimates. No scan shift simulation has yet run through the chains.
