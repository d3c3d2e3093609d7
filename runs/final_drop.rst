..
   --------------------------------------------------------------------------
   final_drop.rst : layout and first sign-off of the final drop
   --------------------------------------------------------------------------

=========================================
Run Record: Final Drop in Frozen Outline
=========================================

1. What was run
===============

``make final-layout`` applied ``eco/final_drop/rtl.patch`` to a copy of the
RTL and ran the base revision's synthesis, scan, floorplan, SRAM placement,
pin order, grid, placement, tree, routing and GDS scripts on it, with eight
threads, in the frozen outline. The patch was then changed so that the
ordered port scan holds at two non-minimal candidates. At the build's
setting of six it gives the same netlist, so the layout was not rebuilt.
``signoff run signoff/rce_final.toml`` then ran whole on that layout, with
the same limits, modes and corners as the base and the base's routed DEF
as the start of its frozen pins, pin order and outline.

2. Results
==========

Every check passed but the record, which had no row for ``rce_final`` yet.

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 355 s
   PASS  slack        36 of 36 items passed, 395 s
   PASS  drc          3 of 3 items passed, 1604 s
           note: the deck ran on 44 of the die's 217 windows; --seed draws others
           note: 29409 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1695 s
   PASS  sdc          20 of 20 items passed, 2144 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rce_final: run once with --record, and commit it
   SIGNOFF FAIL rce_final (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The figures of the two revisions are compared below.

============================================  ========================  ======================
Figure                                        Base (closing run)        Final drop
============================================  ========================  ======================
Synthesized cells                             34,532                    36,961
Routed cells                                  45,084                    48,673
Scan-inserted utilization (routed)            43.6% (50.6%)             46.4% (54.6%)
Setup SS / TT / FF (ps)                       +18.9 / +167.1 / +244.1   +27.3 / +170.3 / +246.1
Hold SS / TT / FF (ps)                        +19.8 / +15.8 / +8.8      +21.2 / +15.2 / +8.3
Port registers from the mean arrival, SS      11.3 ps                   41.9 ps
Clock slew                                    35.9 ps                   29.3 ps
IR drop VDD / VSS                             2.09% / 2.49%             2.12% / 2.56%
Power at TT                                   60.7 mW                   63.2 mW
Global route, edges over capacity             1                         763
Detailed route violations                     0                         0
============================================  ========================  ======================

The requirements give 47% for the final drop's scan-inserted netlist. The
floorplan check measures 46.4% in the frozen outline, and no logic was
added to reach 47%. The worst setup path is again a crossbar status input
into the cost reduction. The port registers spread further from the mean
arrival (41.9 of 48 ps at SS), at ``g_port[4]``'s response register, and
that margin is the one to watch in an ECO.

3. Global route
===============

The final drop's global route ends 763 gcells over capacity: 440 on M6,
167 on M4, 141 on M2 and 15 on the vertical layers. The 9% more logic fills
the same pipe strips to 54.6%. Of the 763, 688 lie over pipe 1's west SRAM
column and its pin edge (x = 76 to 96 um), on every horizontal layer, as
the map of that global route shows (``make congestion-final``; full gcells
red, SRAM outlines white).

.. image:: rce_final_route_congestion.png

A later census of this layout found all 263 local-table registers of pipe 1
placed in pipe 0's strip and all 263 of pipe 2 in pipe 3's strip, so that
the tables' wires cross the SRAM columns; with the tables held in regions
of their own pipes the excess halved, and with every pipe held between its
SRAMs it fell to 153, but no variant reached zero on either revision
(run record Closure, Base Revision, section 3). Detailed routing closed
with no violation and sign-off's routing, DRC and LVS checks pass. The
excess stands in ``signoff/pending`` with the base revision's.

The tracks that this layout's nets want were then counted against those
free (``make route-demand-final``, run record Closure, Base Revision,
section 3). Across pipe 1's west column the whole height of the die wants
1,261 horizontal tracks where 1,201 are free (105%), and M6 over the SRAMs
520 of 409 (127%), so no router can fit this placement within capacity.
Without the fan-out trees of the 192 configuration registers that all four
pipes read, the cut there wants 90% and a first route ends 6 gcells over
instead of 1,076.

4. Own checks
=============

The own checks ran on the final layout and this run's parasitics and
voltages (``make own-checks-final``): the floorplan against the base (8
SRAMs, 708 rows and every grid wire and via alike), scan shift of 512 bits
through each of the 16 chains of 411 to 413 flip-flops, the port
registers within 17.6, 13.0 and 10.9 ps of the mean clock arrival over all
registers at SS, TT and FF, the Vt share (SLVT 4.4%), the IR drop of each rail, the netlist names and the
four-state reset run with ordered traffic on eight ports. Each one's
failing case failed. The route-overflow check fails, as listed above. The
two revisions' abstracts have the same 1,564 pins, and each abstract's pins
are its layout's (``make lef-pins``).
