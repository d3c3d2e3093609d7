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
up, the management tile writes all ones to both registers. After that it
clears a port's bit only once the port is alive again and every ordered flow
that the bit has kept off the port has drained, whether that flow moved away
from the port or started while the bit was set.

A request that arrives from another router of the same group leaves the
group on a global port in both revisions, so route tables may list local
exits as minimal exits without forming a loop.

4. Test
=======

``test_mode`` is 1 in every test mode and holds the SRAM enables off, so
scan shift cannot write the tables. ``scan_en`` selects the shift path of
every flip-flop and enables every clock gate. The 16 chains hold about 390
flip-flops each in the base revision and 412 in the final drop. ASAP7's
scan flip-flop has only an inverted output, so the data inverts at every
stage, and the pattern seen at ``scan_out`` follows from the chain's order
and length, which the flow records for each build. A reset must follow scan
before functional operation, because the SRAM contents and every register
are then unknown. ``test_mode`` must be 0 before ``rst_n`` rises and must
stay 0 in functional operation, because the clearing sweep writes nothing
while it is 1.

5. Views
========

Each revision is handed over as the set of views below. ``make views``
builds them under ``build/rce/views`` for the base revision and
``build/final/views`` for the final drop, from the routed layouts, and
nothing built is kept in the repository.

==============================  ==============================================================
View                            Use
==============================  ==============================================================
``rce.gds``                     Merged and filled layout, for the chip's GDS merge and its decks
``rce.lef``                     Abstract with pins and blockages, for the chip's floorplan
``rce_SS.lib``, ``_TT``,        Timing model at each corner, each written in a session of its
``_FF``                         own from the routed layout and that corner's SPEF
``rce.v``                       Routed netlist, for flat timing and gate-level simulation
``rce_SS.spef``, ``_TT``,       Parasitics of the routed layout at each corner
``_FF``
``rce_func.sdc``,               The block's constraints in each mode, as signed off
``rce_shift.sdc``
``rce_model.sdc``               The functional constraints without the driving cell, from
                                which the timing models are written
``rce_pins.txt``,               Pin table (port, edge, order, layer, position) made from the
``rce_pin_order.tcl``           routed layout, beside the flow's pin order script
==============================  ==============================================================

The two revisions' abstracts have the same 1,564 pins in name, direction,
layer and shape, and each abstract's pins equal its layout's
(``make lef-pins``). Their outline, SRAMs, rows and power grid are the same
(``make floorplan-frozen``). Both layouts route clean in detail and pass
the sign-off routing, DRC and LVS checks, though their global route ends
over capacity (base 1 gcell, final drop 965 in release 1.2, over the SRAM
columns), which leaves little free metal over pipe 1's west SRAM column of
the final drop for a later metal change.

From release 1.2 the final drop carries 650 spare cells in 25 clusters for
a change in metal and vias only (Block Specification, section 4.5). They
stand in its routed netlist and GDS with their inputs on tie cells and
their outputs open, and the 50 spare flip-flops hang on the clock tree's
leaves, so they add load to the tree but no port, arc or path to the
views. The spare table and the free tracks at each cluster are committed
with the run records.

The metal revision is built into ``build/eco1`` and its views into
``build/eco1/views``. Its base layers, pins and outline are the final
drop's, so the chip keeps the final drop's masks below the first via and
the same abstract pins (``make lef-pins``). It reads STATUS bit 2 and ID
0x5243_0102, and its five new flip-flops are on the scan chains, so
chains 0, 5, 7, 11 and 14 are one flip-flop and one inversion longer than
the final drop's, which the chain table of its build records. Software
that tells the revisions apart reads ID.

5.1 Timing model
----------------

The clock-to-output and the setup and hold arcs of the timing models count
from the ``clk`` pin, so they hold the block's clock tree (about 300 ps of
insertion at SS). The chip's tree must not balance the block's registers a
second time. The models were written without a driving cell on the ports.
They carry the block's 5% derates in the setup and hold arcs but not in the
clock-to-output arcs, to which the chip applies its own derate as to any
cell. At SS, with a sharp clock edge and 5 fF, the model gives 462.1 ps
from ``clk`` to ``rsp_data[0]``, and a flat timing of the routed netlist
gives 462.7 ps without derates. The arcs of one port are listed below for 20 ps slews and 5 fF.

======  =================================  =============================
Corner  ``rsp_data[0]`` clock to output    ``req_data[0]`` setup / hold
        (late rise / fall, ps)             (rise, ps)
======  =================================  =============================
SS      469.5 / 465.0                      -88.5 / 178.0
TT      327.0 / 325.1                      -73.4 / 133.5
FF      246.1 / 245.5                      -63.2 / 105.7
======  =================================  =============================

The figures are those of the base revision's models. The block's own
sign-off timed it at SS and FF with maximum and minimum RC and 30 ps of
setup and 8 ps of hold uncertainty. The SPEF of the views is the layout
tool's own extraction, which gives about 8% more total capacitance than the
sign-off run's.

5.2 Port budgets by mode
------------------------

The budgets below are the outside delays that the block was signed off
with, counted from the mean clock arrival at its registers. They hold in
both modes, since the neighbouring tiles launch and capture on either
clock.

=====================================  ==========  ==========  ==========
Interface                              func (ps)   shift (ps)  Minimum
=====================================  ==========  ==========  ==========
Requests and responses                 385         385         0
Crossbar status (inputs)               480         480         0
Configuration streams                  430         430         0
Scan chain ends                        430         4,000       0
=====================================  ==========  ==========  ==========

5.3 Supplies
------------

The block's supply pins are its M9 straps, in bundles of three under each
16 um bump, with a rail's bumps 50 um apart in one row at mid-height. Sign-off
modelled each bump as three feed points on each of its three straps. The
static drop at the typical corner was 2.1% on VDD and 2.5% on VSS for the
base revision, against a limit of 3% for the block alone.

5.4 Typical-only SRAM view
--------------------------

The SRAM has a typical timing and power view only. Its paths were timed at
every corner from that view with a 10% derate each way, and its power was
taken as the view's own plus the specification's 3 mW at one access per
cycle. The SRAM paths, the power and the IR drop are therefore estimates
until the SRAM has views at the slow and fast corners.
