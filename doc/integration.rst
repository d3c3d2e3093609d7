..
   --------------------------------------------------------------------------
   integration.rst : notes for chip integration of rce
   --------------------------------------------------------------------------

=======================================
Route-Compute Engine: Integration Notes
=======================================

1. Placement in the chip
========================

The block is a 5:1 strip of 302.40 x 60.48 um that lies between the ingress
tiles to the north and the crossbar to the south. Its pins face those
neighbours as listed below. The pin order is written in the flow's pin
order script and is held by both revisions.

======  ======  =========================================================
Edge    Layer   Pins
======  ======  =========================================================
North   M5      Port interfaces 0 (west) to 15 (east), each port together
South   M5      Status bytes of switch ports 0 (west) to 63, ``clk`` at
                the middle
West    M4      Configuration streams, ``rst_n``, ``test_mode``,
                ``scan_en``, scan chains 0 to 7
East    M4      Scan chains 8 to 15
======  ======  =========================================================

Signals inside the block route on M2 to M7. The supply grid reaches M9, and
the chip's bumps feed it on the M9 straps.

2. Clock and reset
==================

``clk`` carries the 1.042 GHz core clock in functional operation and the
tester's 125 MHz shift clock in scan shift, both from the chip's clock
controller. The two are asynchronous and never run together. Port timing
budgets count from the mean clock arrival at the block's registers, so the
chip's clock tree should deliver ``clk`` to the pin with the latency that
its neighbours' registers see.

``rst_n`` is asynchronous and is synchronized inside the block. The clock
must run while it is low. The ingress tiles and the management tile must be
reset together with the engine, because a reset drops every request and
configuration packet in flight without an answer.

3. Bring-up
===========

After each reset the engine clears all eight SRAMs, which takes 256 cycles,
and then raises ``cfg_in_ready``. The management tile then writes, through
the configuration stream, in this order:

#. ENGINE, LOCATION, TERMINAL, GLOBAL_LO, GLOBAL_HI and ROUTING.
#. SEED, if the default is not wanted.
#. The route-table entries of every reachable group, with correct parity,
   and the local-table entries of every router of the group.
#. CTRL.enable, after which ``req_ready`` rises on every port.

Each packet is answered on the return stream, and the next packet is taken
only after the answer has been sent. The Interface Datasheet gives the
packet formats, the register map and the timing of writes during traffic.

The final drop latches every port that is seen dead, or named as the dead
port of a re-issued request, in DOWN_LO and DOWN_HI, and its ordered flows
avoid those ports. Before ordered traffic starts, and once the links are
up, the management tile writes all ones to both registers. After a link
recovers it clears that port's bit only when the flows that moved away from
it have drained.

A request that arrives from another router of the same group leaves the
group on a global port in both revisions, so route tables may list local
exits as minimal exits without forming a loop.

4. Test
=======

``test_mode`` is 1 in every test mode and holds the SRAM enables off, so
scan shift cannot write the tables. ``scan_en`` selects the shift path of
every flip-flop and enables every clock gate. The 16 chains hold about 390
flip-flops each. ASAP7's scan flip-flop has only an inverted output, so the
data inverts at every stage, and the pattern seen at ``scan_out`` follows
from the chain's order and length, which the flow records for each build.
A reset must follow scan before functional operation, because the SRAM contents and every
register are then unknown.

5. Views
========

Each revision is handed over with its GDS, LEF abstract, Liberty timing
model for the slow and fast corners, netlist, SPEF and constraints by mode.
These views are not yet built. The base revision and the final drop have
the same outline, pins and pin order.
