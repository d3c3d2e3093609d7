..
   --------------------------------------------------------------------------
   route_r8.rst : status bus on M6 across the SRAM band, at global route
   --------------------------------------------------------------------------

=====================================================
Run record: status bus at global route (finding R8)
=====================================================

1. What was run
===============

Two runs of the flow through global routing, with its repairs, on the
frozen outline (300.24 x 58.32 um core) and six candidates. Run a is the
flow without the measures below: the copy registers are placed freely, the
macro placer keeps its soft blockages, the SRAMs' row halo is 2.16 um, and
global routing keeps 25% of every layer in reserve. Run b is the flow as it
stands. Each status bus net, from a capture register through its buffers to
the copy registers, was counted where its route guides cross the three pipe
boundaries (``scripts/status_bus_routes.tcl``).

2. Diagnosis
============

In run a the placer put the copy registers in the rows below the SRAMs
(median y 4 um, the SRAMs start at 9.3 um), next to the capture registers,
so most bus bits ran east-west there on M2, M4 and M6. Global routing ended 180 tracks over
capacity, 151 of them on M4, below the SRAMs and in the middle of each
pipe.

.. code-block:: text

   run a, cut at x = 151.2 um    below  M2 77, M4 95, M6 55     across  M6 106
   run b, cut at x = 151.2 um    below  M2 12, M4 17, M6 14     across  M6 262

Taking capacity out of the rows below the SRAMs in the router alone (M6 at
0.5 or 0.9, and M4 at 0.5 as well) raised the overflow of the first
outline's placement from 122 tracks to between 456 and 3,018, since the
bus's own registers stayed in those rows. The cause was where the copy
registers stood.

Two more causes showed once the copy registers were moved. The macro placer
soft-blocks about 10 um round each SRAM, which left each pipe's logic a
column of 22 um between its SRAMs, filled to 76%. The last tracks over
capacity stood in gcells that a column of supply vias (M2 rails up to the
M5 straps) or an SRAM's pin edge narrows.

3. Fix
======

* Each pipe's 320 copy registers are held in a region across the middle of
  the SRAM band, between its SRAMs, sized at 60% fill
  (``flow/rce_status_regions.tcl``). The bus then runs at that height over
  the SRAMs, where M6 is the only horizontal layer.
* The macro placer's soft blockages are removed after it runs; the rows'
  halo keeps the SRAMs clear.
* The row halo beside the SRAMs' pin edges is 2.70 um, the placer aims at a
  routing demand of 90% of capacity, and global routing keeps 20% of every
  layer in reserve. Detailed routing had closed with no violation on an
  earlier run that was 135 tracks over the 25% reserve.

===============================================  ===========  ===========
Figure                                           Run a        Run b
===============================================  ===========  ===========
Tracks over capacity, first global route         221          3
Tracks over capacity after repair                180          1
First route by layer (M2 / M4 / M6)              45/151/25    0/1/2
Bus nets below the SRAMs, M2+M4+M6, per cut      120 to 227   34 to 49
Bus nets on M6 across the band, per cut          63 to 106    260 to 278
===============================================  ===========  ===========

``rce_route_congestion_before.png`` and ``rce_route_congestion.png`` map
runs a and b after the repairs, each gcell coloured by use over raw
capacity (red over full), with the SRAMs outlined. M6 in run b is busiest
over the SRAM pairs, where the bus crosses the pipe boundaries.

4. Not closed
=============

One gcell edge of run b, in a supply-via column below pipe 1's east SRAM,
stays one track over the adjusted capacity after repair. The router reports
free tracks there, and detailed routing closed with no violation. Run a was
not detail routed.
