..
   --------------------------------------------------------------------------
   place_first.rst : first placement at the real clock
   --------------------------------------------------------------------------

=================================
Run record: first placement (R8)
=================================

1. What was run
===============

The full-size RTL with four candidates was synthesized and placed on the
provisional 320 x 64 um core at 959.6 ps, with the scan swap after the
floorplan, the clock gates of the RTL, 5% derates and 30 ps uncertainty.
A global route was tried on the placed database to read the congestion.

2. Result
=========

Setup met at placement, and the gather stage held the worst paths.

.. code-block:: text

   worst slack max  +50.7 ps
   u_pipe0.u_random_exit.g_draws.later_offset[0]
     -> u_pipe0.u_status_gather.g_score[6].stored[1]   21 stages
   standard cells 33,208   area 4,842.9 um2   utilization 32.6%   SLVT 2.0%

Global route left 142 tracks over capacity (M6 77, M4 49, M2 15). The
worst spot, at 113% of capacity, lay in the rows below the SRAMs next to a
pin edge, and 1.9% of the die was over 100%. The nets there were the
status broadcast from the capture registers at the south edge to each
pipe's copy.

3. Diagnosis and fix
====================

This is review finding R8. Nothing yet kept the 320-bit bus out of the rows
below the SRAMs, where the capture logic needs the few horizontal tracks.
The flow now places each pipe's 320 copy registers in a region across the
middle of the SRAM band, between the pipe's two SRAMs, so the bus from the
capture registers runs east-west at that height over the SRAMs, where M6
carries it, and not in the rows below them. The M6 straps leave 550 tracks
free across the SRAM band (at least 400 are needed). The
utilization of 32.6% showed that the provisional outline was too large, and
the outline was fixed from the measured netlist (``place_outline``).

4. Not checked
==============

The global route of this run was a trial on a scratch database. Its picture
and congestion map were not kept.
