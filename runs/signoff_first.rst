..
   --------------------------------------------------------------------------
   signoff_first.rst : first whole sign-off runs of the base revision
   --------------------------------------------------------------------------

===========================================
Run Record: First Whole Sign-off, Base RTL
===========================================

1. What was run
===============

The sign-off command ran whole four times, each with its own output folder,
on routed builds of the frozen outline. Each build came from ``make final``
with eight threads, and each fix below went into the next build.

===  ===============================================  =============================
Run  Layout                                           RTL
===  ===============================================  =============================
a    ``route.rst`` (after 009c796), bumps as sources  As frozen
b    After c2fa947, grid above M6 changed             As frozen
c    After cf21e3e, buffers renamed                   R9 change (cf21e3e)
d    After b667417, grid fed through bundles          R9 change
===  ===============================================  =============================

2. Results
==========

The verdict of each group that did not pass in every run is listed below.
The lock, design, bench (15 items), coverage, mutants, slack, electrical,
placement, routing, grid, macros, size, LVS and goals groups passed in all
four runs.

============  ====================  ===============  ==============  =============
Group         Run a                 Run b            Run c           Run d
============  ====================  ===============  ==============  =============
drc           fail, 341 markers     pass             pass            pass
parasitics    fail, 281 nets        fail, 8 nets     pass            pass
rtl, equiv,   error, netlist        error, netlist   pass            pass
gatesim,      not readable          not readable
crossings
structure     error                 error            fail, 144       pass
                                                     unread inputs
power         error                 error            pass            pass
ir            error                 error            fail, 6.9%      pass, 2.5%
sdc           open                  open             open            open
Verdict       FAIL                  FAIL             FAIL            OPEN
============  ====================  ===============  ==============  =============

The figures of run d, the command's own, are below. Setup and hold are the
worst over both modes.

=================================  =========================================
Figure                             Run d
=================================  =========================================
Setup slack, SS / TT / FF          +18.9 / +167.1 / +244.1 ps
Hold slack, SS / TT / FF           +19.8 / +15.8 / +8.8 ps
Clock arrival, mean at SS          304.5 ps, port registers within 11.3 ps
Clock skew, worst clock slew       29.7 ps, 35.9 ps
Placed cells, cell area            45,084, 6,023.4 um2 (50.6% of the free core)
Power at TT                        60.7 mW, of which SRAMs 47.6 mW
Static IR drop, VDD / VSS          2.09% (14.6 mV) / 2.49% (17.4 mV)
Wire length                        492,734 um
=================================  =========================================

Setup and hold slack of run d by mode and corner are given below, in ps.
No path fails, so the total negative slack is 0 in every mode and corner.

======  ============  ===========  =============  ============
Corner  Setup, func   Hold, func   Setup, shift   Hold, shift
======  ============  ===========  =============  ============
SS      +18.9         +19.8        +807.8         +19.8
TT      +167.1        +15.8        +860.6         +15.8
FF      +244.1        +8.8         +888.5         +8.8
======  ============  ===========  =============  ============

Global routing of run d's layout ended 1 track over the adjusted capacity
after repair, and detailed routing with no violation.

.. code-block:: text

   PASS  ir           2 of 2 items passed
   drop/VDD: 2.0893 % (at most 3), 14.6 mV at u_pipe0.u_route_table.u_bank0.u_ram (9.44, 30.432)
   drop/VSS: 2.4927 % (at most 3), 17.4 mV at u_pipe3.u_route_table.u_bank1.u_ram (292.886, 30.048)
   SIGNOFF OPEN rce (not signed off): 27 passed; open: sdc

3. Causes and fixes
===================

Netlist names (runs a and b). The netlist that the router writes could not
be read back:

.. code-block:: text

   ERROR: Cannot add cell `\scan_en_branch_0' because a signal with the
   same name was already created

The scan stitch named each scan_en buffer as the net it drives, and the
tree step did the same for the SRAM clock buffers. Every check that reads
the netlist stopped at the first such name, and the parasitics check missed
those nets. Run a failed on the scan_en buffers and run b, after they were
renamed, on the eight SRAM clock buffers. Both scripts now give a buffer a
name of its own (commit 8ae54cb), and ``make netlist-names`` fails on any
instance named as a net. It was seen to fail on run b's netlist.

Grid above M6 (run a). The rule deck failed the stacks from the M6 straps
straight to the M9 straps:

.. code-block:: text

   fail rule/M7.W.2: 35 of 'Max. horizontal width of M7 : 640nm'
   fail rule/V6.S.1-2-3: 306 of 'Min. spacing between V6 : 45nm'

Their M7 pads were as wide as the 1.6 um M9 strap and their V6 cuts too
close. M7 straps of 0.544 um took their place, with their own connections
from M6 (cut pitch 0.078 um), to M8 and on to M9 (commit c2fa947).

Unread inputs (run c). The first readable netlist showed 144 inputs that
nothing reads: the traffic class, the ordered bit and bit 31 of each request
word, and the least credit bit of each status byte, which the cost's shift
drops. The datasheet leaves them unread in the base revision, so they are
listed in the configuration with that reason.

IR drop (run c). With one M9 strap under each bump and M7 straps only under
the M9 straps, the drop read 6.7% on VDD and 6.9% on VSS, against 3%. The
voltages showed a drop of 17 to 30 mV over the whole strip and 47 mV at the
ends, where one rail's nearest bump is 38 um away. Estimated from the
layers' resistance, about 12 mV lay along the M9 strap between the pad and
the die's edge, about 10 mV in the M7 straps and 6 mV in M6 runs of up to
25 um. Three M9 straps now run under each pad, M8 straps alternate every
5.4 um, and an M7 strap of either rail comes every 10 um (commit b667417).
Run d read 2.1% and 2.5%.

4. Own checks
=============

``make own-checks`` ran on run d's layout and its sign-off folder. Each
check passed, and each failed on its bad input from ``tests/cases``.

=====================  ========================================================  ===============================
Check                  Run d                                                     Bad input, seen to fail
=====================  ========================================================  ===============================
``netlist-names``      45,092 instances, none named as a net                     scan_en root named as its net
``scan-shift``         512 bits through each of the 16 chains (387 to 390         chain 3 taken one flop short
                       flops), no unknown at ``scan_out``
``port-clocks``        port registers within 11.5, 9.5 and 9.8 ps of the mean     a delay cell on one register's
                       late arrival (329.7, 235.6, 182.3 ps) at SS, TT, FF        clock leaf (238.6 ps)
``vt-share``           SLVT 4.2% of 45,084 cells                                 every RVT cell made SLVT
``ir-drop``            VDD 14.6 mV (2.09%), VSS 17.4 mV (2.49%)                  results without the VSS rail
``reset-x``            no control output unknown after reset                     CTRL clock gate without reset
=====================  ========================================================  ===============================

5. Not judged
=============

The ``sdc`` group stays open on the port budgets that the locked limits do
not give (signoff/pending). The SRAM has a typical-only timing view, so paths
through it, its power and the IR drop are estimates. The rule deck ran on 44
of the die's 217 windows. Setup at SS fell from +31.2 ps in run c to +18.9 ps
in run d, with the M7 straps taking about 6% of the layer's tracks.
