..
   --------------------------------------------------------------------------
   route_first.rst : first run to GDS and its sign-off timing
   --------------------------------------------------------------------------

=========================================
Run record: first run to GDS
=========================================

1. What was run
===============

The flow from synthesis to GDS on the work tree, on the first derived
outline (306.99 x 59.67 um core) with the status copy regions, scan
stitching, the clock tree with the SRAMs on the register tree, and hold
repair with the HB delay cells. The sign-off command then ran
``--only slack,electrical,clocks`` on its DEF and GDS.

2. Failures
===========

.. code-block:: text

   fail hold/shift/FF: -0.009805 ns, scan_in[11] to u_status_capture.status_bus[214]/SI
   fail slew/func/SS:  22 pins over; worst hold8271/Y 0.445 ns (at most 0.32)
   fail slew/func/TT:  84.519 ps (at most 60), u_pipe0.u_random_exit.g_draws.seed_reload/CLK;
                       31 of 6216 pins over
   pass setup/func/SS: 0.019068 ns
   pass port_skew/func/SS/clk: 0.040851 ns (at most 0.04798)

3. Diagnosis
============

* Shift hold. In the shift mode the sign-off picks the register nearest the
  mean arrival at every corner as its reference. At FF it was clocked at
  147 ps, against a functional mean of 160 ps, so the scan inputs arrived
  13 ps earlier than the flow had timed them.
* Slew. The failing pins are HB1 hold cells added after global routing,
  such as the one that drives write-data bit 4 into both SRAMs of pipe 1,
  43 um apart (19.5 fF). They were sized for the estimated wires, and the
  extracted ones were slower.
* Clock slew. The worst register sat on a leaf net that also took an SRAM's
  clock pin, which is 25 fF, about as much as the rest of the leaf.

4. Fix
======

* The layout constraints give the scan inputs a hold budget 20 ps earlier
  than the functional one.
* After the tree, repairs keep every slew under 200 ps on estimated wires.
  Set in the layout constraints from the start, the same limit made the
  placer add about 2,500 buffers, so it is set only in the step after the
  tree.
* Each SRAM's clock pin hangs on its own copy of the nearest leaf buffer,
  fed from the leaf's input net, so that the SRAM is clocked at the
  registers' depth without loading their leaf.

The run also showed 0.02 um between the M4 obstructions of back-to-back
SRAMs, three spacing markers in detailed routing. The east SRAM of each
pipe now steps one site west when its back would stand closer than the M4
spacing to the next pipe's SRAM.

5. Not checked
==============

The clock tree's figures other than slew and port skew, and every other
sign-off check. The outline was changed afterwards to the one derived from
the netlist's cell area, so these figures are not those of the final
layout.
