..
   --------------------------------------------------------------------------
   specification.rst : block plan, floorplan and clocking of rce
   --------------------------------------------------------------------------

=========================================
Route-Compute Engine: Block Specification
=========================================

1. Design
=========

The route-compute engine ``rce`` serves 16 of the 64 ports of a dragonfly
switch. Four engines serve the switch. Each cycle an engine takes up to four
route requests from its ingress tiles, looks up the destination group in one
of four replicated route tables, weighs the live candidates against the
crossbar's port status and returns an output port and a virtual channel. Its
ports, registers and routing rules are given in the Interface Datasheet.

The block is one flat level, ``rce``, in ASAP7 with eight ``fakeram_256x64``
SRAMs. With ``NONMIN_CANDIDATES`` at 6, the top of its range, synthesis gives
34,532 cells, and scan, the clock tree, hold repair and taps bring the routed
block to 45,084 (whole sign-off run of commit 933d4e7). That measured size
replaces the first estimate of about 48,000 cells as the plan. A hierarchy
would add boundary budgets for one clock and four identical pipes without
shortening the run time. Synthesis keeps the instance names ``u_pipe0`` to ``u_pipe3`` and
their units, so that the floorplan scripts can find each pipe's cells.

Two revisions are delivered. The base revision ignores the ``ordered``
request bit. The final drop adds the ordered-delivery class to the select
stage (Interface Datasheet, section 8) and is implemented in the same
outline with the same pins. The metal revision is the final drop's layout
with the STATUS.no_route flag wired from its spare cells in metal and vias
(Interface Datasheet, section 9, and section 4.6 below).

2. Sizing
=========

2.1 Rates
---------

The ports run at 200 Gb/s over a 192-bit bus, which sets the core clock.

.. code-block:: text

   f_clk  = 200 Gb/s / 192 bit          = 1.042 GHz, period 959.6 ps
   t_pkt  = 96 B * 8 / 200 Gb/s         = 3.84 ns = 4 cycles
   routes = 16 ports / 4 cycles         = 4 per cycle = 4 pipes at 1 per cycle

A port issues one request per minimum packet, so four pipes, each with one
lookup per cycle, sustain line rate. A configuration table access takes one
cycle of every pipe, so the sustained rate is ``4 * (1 - w)`` routes per
cycle at ``w`` table accesses per cycle. The limit of 3.98 allows one table
access in 200 cycles.

2.2 Units
---------

Each port ``i`` is served by pipe ``i/4``, so each pipe lies under its four
ingress tiles. The units and their modules are listed below.

=============================================  ========================  ======
Unit                                           Module                    Copies
=============================================  ========================  ======
Port holding, ready and response registers     ``rce_port``              16
Intake, round-robin over four ports            ``rce_intake``            4
Group route table, 2 x 256 x 64 SRAM           ``rce_route_table``       4
Local-router table, 32 entries in flops        ``rce_local_table``       4
Status capture and cost reduction              ``rce_status_capture``    1
Status copy and gather                         ``rce_status_gather``     4
Random non-minimal candidates (LFSR)           ``rce_random_exit``       4
Candidate select                               ``rce_select``            4
VC assigner                                    ``rce_vc_assign``         4
Lookup pipe                                    ``rce_pipe``              4
Configuration decoder, registers, table bus    ``rce_config``            1
SRAM wrapper                                   ``rce_sram_256x64``       8
Clock gate wrapper                             ``rce_clock_gate``
Reset synchronizer                             ``rce_reset_sync``        1
=============================================  ========================  ======

The parameter ``NONMIN_CANDIDATES`` sets the non-minimal candidates of a
lookup: the table's two preferred exits and ``NONMIN_CANDIDATES-2`` random
alive global ports. It may range from 2 to 6, and the area grows with it
while the throughput does not. A lookup weighs ``4+NONMIN_CANDIDATES``
candidates.

2.3 Memories
------------

A route table holds 512 entries of 64 bits, split over two 256-word SRAMs by
``dst_group[8]``. Each pipe has its own copy, so the block holds eight
SRAMs. Configuration writes go to all four copies in one cycle. The
local-router table holds 32 entries of 7 bits in flip-flops in each pipe.

2.4 Pipeline
------------

The pipeline registers of a lookup granted in cycle ``g`` are listed below,
with the status registers that feed it. Section 3 of the Interface Datasheet
gives the rules.

===========  ===========  ===================================================
Stage        Edge         Work
===========  ===========  ===================================================
Port         ``Eg-1``     Request captured at the north edge, ready registered
Intake       ``Eg``       Grant, SRAM address, local-table index
Table        ``Eg+1``     SRAM entry, local-table entry, LFSR start points
Gather       ``Eg+2``     Random draws, status gather, eligibility, score
Select       ``Eg+3``     Minimum score, VC, response word
Return       ``Eg+4``     Response at the port, ``rsp_valid`` in cycle ``g+5``
Capture      ``Es``       Status of cycle ``s`` reduced and registered
Copy         ``Es+1``     Status copied into every pipe
===========  ===========  ===================================================

The latency is six cycles against a limit of eight, and the status age at
the select is three cycles against a limit of three. The gather and select
stages therefore stay back to back, and the capture and copy registers are
the only two on the 320-bit broadcast. No register can be added to the
broadcast without breaking the status-age limit.

3. Clocks, modes and reset
==========================

3.1 Clocks and modes
--------------------

Both modes use the one clock pin. In scan shift the chip's clock controller
drives ``clk`` from the tester's 125 MHz clock, which is asynchronous to the
core clock. The clocks and modes are fixed as follows.

========  ===================  ==========  =============  ===========
Mode      Clock on ``clk``     Period      ``test_mode``  ``scan_en``
========  ===================  ==========  =============  ===========
func      ``clk``              959.6 ps    0              0
shift     ``scan_clk``         8 ns        1              1
========  ===================  ==========  =============  ===========

Setup is signed off at SS 0.63 V 100 C and hold at SS and FF, with 5% OCV
derates on cells and nets and an uncertainty of 30 ps for setup and 8 ps
for hold. The SRAMs have only a typical timing view, so they carry a 10%
derate.

3.2 Port budgets
----------------

Port delays count from the mean clock arrival at the registers. The inside
budget of each interface is what remains of the period.

=====================  ========  =================================================
Interface              Outside   Inside budget (959.6 ps less outside and 30 ps)
=====================  ========  =================================================
Requests, responses    385 ps    544.6 ps
Crossbar status        480 ps    449.6 ps, which holds the cost reduction
Configuration          430 ps    499.6 ps
=====================  ========  =================================================

Every port is driven by ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF. The
registers on port paths must be clocked within 5% of the period (48 ps) of
the mean arrival at every corner, so the tree is balanced across the whole
strip rather than to each pipe.

3.3 Clock tree
--------------

The clock enters at the middle of the south edge, halfway along the strip,
so that the registers at both ends are equally far from the pin and the port
registers at the north edge are only the strip's 60 um height further. The SRAM clock pins hang on the register tree,
not on a separate macro tree, so that the SRAMs and the registers that feed
and take their data are clocked together. Clock gates sit in front of the
port holding registers, the configuration registers, every local-table
entry, the LFSRs, and the intake's request registers, the route entry and
the select-stage registers of each pipe, which load only with a valid
lookup. The registers that carry a lookup into the gather stage load every
cycle.
The synchronized reset opens every gate in front of a register that has a
reset, so that gated registers see it. The test enable of every gate is
``scan_en``.

The tree is built from the pin by the flow's tree builder, with its wires
estimated on M5 and its skew bounded to 30 ps, which keeps it from trading
skew for slack. The eight SRAM clock pins are taken off ``clk`` for the
build, and each is then driven by its own copy of the nearest leaf buffer,
fed from that leaf's input, so that it is clocked at the registers' depth
and its 25 fF pin does not slow the leaf's edges. Port budgets count from
the mean clock arrival at the registers, and the registers on port paths
must lie within 5% of the period (48 ps) of that mean at every corner. The
table below gives the targets and the figures of the base revision's
sign-off run (run record ``signoff_first``, run d).

==================================  ==============  ==================
Figure                              Target          Base revision
==================================  ==============  ==================
Skew at the registers               30 ps           29.7 ps
Mean insertion delay, SS            None            304.5 ps
Port registers from the mean        48 ps           11.3 ps at SS
Clock slew at the pins              60 ps           35.9 ps
==================================  ==============  ==================

3.4 Reset
---------

``rst_n`` is asynchronous and passes a two-flop synchronizer. Resets are
synchronous, because ASAP7 has no scan flip-flop with an asynchronous reset.
Every control and state register has one. Datapath registers that load with
every valid lookup, and the status capture and copy registers that load
every cycle, have none, and are never read before a valid bit says so. Each ready output is its register ANDed with the
inverted internal reset. Section 6 of the Interface Datasheet gives the
behaviour seen at the ports.

3.5 Scan
--------

Every flip-flop of the design is a scan flip-flop. The chains are stitched
by location after global placement into 16 chains, chains 0 to 7 with their
pins on the west edge and 8 to 15 on the east edge. The base revision has
chains of 387 to 390 of its 6,216 flip-flops, the final drop chains of 411
to 413 of its 6,586. The final drop's spare flip-flops are on no chain
(section 4.5). The metal revision puts its five new flip-flops on chains 0,
5, 7, 11 and 14, one each, which gives chains of 411 to 414 of 6,591. No
chain ends on the first stage of the reset synchronizer. ``scan_en`` is buffered
as a tree. While ``test_mode`` is 1 the SRAM enables are held off.

4. Floorplan
============

4.1 Outline
-----------

The block is a 5:1 east-west strip between the ingress tiles (north) and
the crossbar (south). Utilization is defined as standard-cell area over core
area less macro area, with tap cells left out. The outline was fixed at RTL
freeze from the measured cell area of the base revision's scan-inserted
netlist.

.. code-block:: text

   SRAM area    = 8 * 16.72 um * 42.0 um                  = 5,617.9 um2
   cell area    = scan-inserted netlist, taps left out     = 5,186.0 um2
   core needed  = 5,617.9 + 5,186.0 / 0.435                = 17,540 um2
   core         = 5,560 sites * 216 rows = 300.24 * 58.32  = 17,510 um2
   die          = core + 1.08 um each side = 302.40 * 60.48 = 18,289.2 um2

The core changes in steps of 25 sites by one row to keep the 5:1 ratio, and
the step above comes nearest 43.5% (43.6%). The scan-inserted netlist is the
synthesized netlist after every flip-flop is swapped for its scan twin,
before placement adds port buffers, repair buffers and the ``scan_en`` tree.
The rows above and below the SRAMs are (58.32 - 42.0) / 2 = 8.2 um high.

The final drop, with the ordered detour and the down latch of review
findings R10 and R11, adds 6.2% of logic area at synthesis (36,969 cells
against 34,540, 295.1 um2 more). Its own scan-inserted netlist, measured
as above by the floorplan check on the final drop's placement, lands at
46.4% in this outline, against the 47% that the requirements give for it.
No logic is added to reach a size, and the outline stays the base
revision's. After placement, the tree and routing the final drop holds
48,673 cells at 54.6% utilization (layout of commit c3415a4).

4.1.1 RTL freeze
----------------

The RTL is frozen from this outline on. An RTL change from then on needs a
reason from a report, a review or a failing test.

One change followed, for review finding R9: outside its destination group, a
request that arrived on a local port may use only global table exits. It
adds one term to each table slot's usable flag in the gather stage, and the
synthesized base went from 34,590 to 34,540 cells. The scan-inserted netlist
still lands at 43.6% in the frozen outline.

4.2 Macros
----------

Each pipe holds a strip a quarter of the core's width. Its two SRAMs sit at
the pipe's west and east ends, centred vertically. The SRAM pins all lie on
one edge, so the west SRAM of a pipe is mirrored and both face the pipe's
logic. SRAMs of neighbouring pipes stand back to back, which leaves the pin
edges free and pairs the 6 mW of each back-to-back pair under one set of
straps.

The rows above the SRAMs hold the port registers and the intake, and the
rows below hold the status capture registers and the cost reduction. The
configuration pins are on the west edge, and placement puts the
configuration unit's registers in the middle of the strip (x = 57 to
186 um in the final drop), near the four pipes that read them. Its table
bus runs the length of the strip with one register in every pipe, so every
pipe sees a table access in the same cycle.

4.3 Pins
--------

The pin counts per edge follow from the port list.

======  ======  ======================================================  =====
Edge    Layer   Pins                                                    Count
======  ======  ======================================================  =====
North   M5      Ports 0 (west) to 15 (east), 59 pins each               944
South   M5      Status bytes of switch ports 0 (west) to 63, ``clk``    513
West    M4      Configuration, ``rst_n``, ``test_mode``, ``scan_en``,   89
                scan chains 0 to 7
East    M4      Scan chains 8 to 15                                     16
======  ======  ======================================================  =====

On a 300 um edge the 944 north pins stand about 0.32 um apart, more than six M5
tracks each. The pin order is written by the team in the flow and held by
the final drop.

4.4 Routing and status bus
--------------------------

Signals route on M2 to M7, and the cells use M1. The 320-bit status bus runs
east-west on M6 across the SRAM band, over the SRAMs and the pipe logic, and
drops into each pipe's copy register. The band below the SRAMs is
8.2 um high and holds about 128 M6 and 170 M4 tracks, which the capture
logic needs. The SRAM band is 42 um high and holds 656 M6
tracks, of which the M6 straps leave at least 400 free for the bus.

4.5 Spare cells
---------------

The final drop is the revision whose base layers go to manufacture, so a
later change to it must be made in metal and vias alone. Its layout carries
clusters of unused cells for such a change. The base revision has none.

The kinds follow the final drop's own cell census and the changes that a
block of this kind most often gets: a gate or two in a decode or a select
term, a sticky status flag, a changed constant, and a signal carried from a
pipe to the configuration unit. Inverters are the most common cell of the
census (over 10,000), and the AO and OA gates that synthesis uses most
(AO32, AO221, OA332) are built from the two-level forms below. The netlist
holds no tie cell of its own, because synthesis folds every constant (the ID
among them) into the read multiplexer, so a changed constant needs a new
decode term and an XOR or a tie cell. The library has no 2:1 multiplexer, so
an AO22 with a spare inverter on its select takes that role. Every
flip-flop of the design, configuration and pipe registers alike, is an
SDFHx1 to SDFHx4 with a synchronous reset made in logic, so the spare
flip-flop is an SDFHx1, and a reset term takes a spare AND2 or NOR2. Each
cluster holds the following cells.

=======  ===============  =====  ===============================================
Kind     Cell             Count  Use
=======  ===============  =====  ===============================================
inv      INVx2            3      Polarity, select of the AO22 multiplexer
buf      BUFx2            2      Repeater on a long new wire
nand2    NAND2x1          2      Decode and select terms
nor2     NOR2x1           2      Decode terms, reset term
nand3    NAND3x1          1      Three-input decode
nor3     NOR3x1           1      Three-input decode
and4     AND4x1           1      Address decode
or4      OR4x1            1      Set terms of four pipes
and2     AND2x2           1      Enable or reset term
or2      OR2x2            1      Set term of a sticky flag
aoi21    AOI21x1          1      Sticky flag, set and hold
oai21    OAI21x1          1      Sticky flag, clear
aoi22    AOI22x1          1      Two-way select, inverted
oai22    OAI22x1          1      Two-way select
xor2     XOR2x2           1      Changed constant, comparison
xnor2    XNOR2x2          1      Changed constant, comparison
mux      AO22x1           1      2:1 multiplexer
dff      SDFHx1           2      Flag or pipeline register
tiehi    TIEHIx1          1      New constant 1
tielo    TIELOx1          1      New constant 0
=======  ===============  =====  ===============================================

The clusters sit in every part of the floorplan that a change can touch:
the status capture band below the SRAMs, the port rows above them, each
pipe's logic between its SRAMs (above and below its status copy region),
and the configuration corner at the west edge, next to the configuration
pins. The configuration unit's registers are placed in the middle of the
strip (section 4.2), where the port and pipe clusters of pipes 1 and 2
serve them. The positions follow the free tracks of release 1.0.1's
routed final drop. The status band is left bare under the three double
SRAM columns and over x = 62 to 110, 134 to 170 and 200 to 236 um, where
12 um wide windows of the band had 0.2 to 2.6 free M2 tracks and 0.1 to
1.3 free M4 tracks per gcell on average, and no cluster stands over pipe 1's
west SRAM column (x = 76 to 93 um), the most crowded place of the block.

==========  =============  =========================================================
Part        Centre y (um)  Centres x (um)
==========  =============  =========================================================
Status      4.6            8.0, 30.0, 52.0, 122.0, 182.0, 246.0, 268.0, 290.0
Ports       55.8           8.0, 38.5, 66.0, 113.5, 151.0, 188.5, 226.0, 263.5, 293.0
Pipe        18.0 and 42.5  38.5, 113.6, 188.7, 263.7
==========  =============  =========================================================

The clusters at x = 8.0 um serve the configuration corner. The 25 clusters
hold 650 spares, 26 each, in 83.5 um2 with their tie cells. A cluster's
cells lie within 6.3 um of its centre. No point of a standard-cell row lies
more than 38.3 um (Manhattan) from the nearest cluster centre; the farthest
are in the status band under pipe 1's west SRAM column, which is left bare
for its lack of free tracks. A change that takes a spare that far away and
back adds two such wires to its path. At SS a BUFx2 with 20 ps input slew
takes 30 ps into 1.4 fF and 45 ps into 5.8 fF, and 38 um of signal wire is
6.6 fF and 1.2 kohm at the flow's wire estimate (Elmore term 4 ps), so each
such wire costs about 25 ps and the round trip about 50 ps (estimate from
Liberty and the flow's wire model, not from a routed change).

Each cluster's data inputs are held low by TIELOx1 cells of their own, one
for each 16 inputs (four a cluster, 100 in all), never by a supply rail, so
that a metal change can cut a spare's input from its tie net and wire it
elsewhere. Outputs are left open. The tie nets carry up to 16 loads, which
the repair passes report as constant outputs that they leave alone; the
constraints and the libraries set no fanout limit. A spare flip-flop's clock
pin is on the free-running clock tree, on a leaf buffer that also clocks
registers of the design, where the tree builder balances it with them, so
that a flag made from it is clocked at register depth without a new clock
wire. Its D, SE and SI are held low. It has no reset pin.

The spare flip-flops are on no scan chain: the chains and ``make
scan-shift`` hold the same 6,586 flip-flops as without spares. A register
that a change builds from a spare is put on a chain by the same change:
its SE goes to the nearest ``scan_en`` leaf net, one link of the nearest
chain is cut, the earlier flop's QN drives the spare's SI and the spare's
QN the later flop's SI, and the chain table of ``make scan-shift`` gains
the flop and its inversion.

The spares are placed by a stage of the final drop's flow after global
placement and scan stitching, on free sites nearest their cluster's centre.
They are FIRM, so no later detailed placement moves them, and the cells and
their tie nets are marked do-not-touch, so no sizing, buffering, hold
repair or removal changes them. The spare flip-flops get their
do-not-touch mark once the clock tree has put their clock pins on its
leaves. Fill cells go round them. The spare table (``make spare-table``)
lists every spare with its place and tie nets from the routed layout, with
the free tracks of every layer at each cluster, and ``make spare-check``
holds the layout to this section.

The spares and their ties add 0.7% of the area less SRAMs. The final drop's
scan-inserted netlist lands at 46.4% of that area, and with the spares at
47.1%, against the 47% of the requirements for the netlist alone. The
spares are 1.35% of the 48,189 placed standard cells of the routed final
drop, fill, decap and taps left out.

4.6 Metal changes
-----------------

A metal change keeps every cell of the final drop's routed layout, fill
included, where it is and as it is, and rewires spare cells and existing
logic in metal and vias. It is made in four steps, each a make target that
runs from committed files.

1. The change is written as an RTL patch, with a bench patch that tests it,
   over the final drop's patched copy. Both patches go in a folder of their
   own under ``eco/``.
2. The changed RTL is synthesized with the flow's own settings. That
   netlist is the reference, and it is never laid out.
3. A script (``scripts/eco_patch.py``) compares the reference with the
   routed netlist register by register, both simulated and then proved by
   SAT over shared register states. It lists the registers added and the
   registers whose next state changed. For a changed register it first
   looks for one input of the gate that makes the old data (behind at most
   two inverters or buffers of one load) that can carry the change alone,
   such as the C1 input of an OA331, whose term an AND gate can then clear.
   The old data's path then passes no new cell. Failing that, it looks for
   the new data as a function of the old data net, or of the input of the
   inverter that drives it, and at most two more nets (an added register's
   output among them), so that the change reuses the terms that the layout
   already has. The nets that the reference's logic starts from are tried
   first, then those driven nearest the register. For an added register it
   takes the reference's logic back to the nearest nets that the layout
   has, each proved equal, as one function, and builds it again from spare
   kinds one cell at a time over the nearest inputs first, so that the
   terms of one place are joined there. Logic of more than 14 inputs, and a
   changed register with no such form, is copied gate by gate instead. The
   cells are placed by the logic depth of their inputs, so that late
   signals pass few cells, and each takes the nearest free spare of its
   kind, latest first. A net of the layout is read at its pin nearest the
   reader. A wire longer than its driver's reach (25 um from a spare
   flip-flop, 50 um from an x1 cell or a net of the layout, 80 um from an
   x2 cell) gets a spare buffer within that reach, the one on the shortest
   way to the far readers. An added register takes a spare flip-flop and
   joins the scan chain ahead of a near chain flop on the same clock leaf.
   The script proves every added and changed register of the patched
   netlist equal to the reference and writes the patch as a list of new
   nets and pins to move.
4. A metal stage in the router's session moves each pin of the patch, so a
   used spare input leaves its tie net, routes the changed nets on the
   layers of the change's budget with every other wire held (section
   4.6.1), and writes the database. The flow's last stage writes the DEF,
   netlist and GDS from it.

The change is signed off with the final drop's limits and modes, with the
reference as the synthesized netlist and a frozen table that holds base
layers, pins, pin order and outline to the final drop's database.

4.6.1 Layers of a change
------------------------

A metal change is priced by the masks that it opens, so each change has a
budget: the set of layers that it may alter. M1 and every layer outside
the budget stay as the final drop's, shape for shape. The budget is
derived net by net from the patch, the final drop's DEF and the free
tracks at each spare cluster (``make eco1-budget``, which writes
``runs/rce_eco1_budget.csv``), by the following rules.

* Every pin of the library is on M1 and is reached through V1, so every
  change opens V1 and M2, and a tie cut takes the V1 and M2 stub of the
  moved input off its tie net.
* In the standard-cell rows a net runs on M2 to M4 and the cuts between
  them. Every cluster has free M4 tracks (0.7 to 3.8 a gcell in
  ``runs/rce_final_spare_room.csv``), so a net between two clusters, or
  between a cluster and the logic next to it, stays below M5.
* The SRAMs block M1 to M4. A net whose pins all lie in the SRAM band with
  a column between them must cross it on M5 and M6, through V4 and V5. A
  net with a pin in the port rows or the status band crosses the columns in
  those rows instead.
* A net of the layout that keeps only one of its own pins has no load left
  on its old wire, which must then be taken away whole, so it needs every
  layer of that wire. Where another pin or spare avoids that, and the
  delay allows it, the change takes it.

The metal stage holds every wire and via of every net outside the change:
those nets are special for the router, which then neither rips them up
nor reroutes them, and the length and shape count of each one's wire are
compared after the route. The change's own nets are the new nets, the tie
nets that a used spare leaves and the nets of the layout that gain or lose
a pin. Those whose wire keeps to the budget are routed again on the
budget's layers alone. One whose wire leaves the budget is held as well:
each of its new pins is routed with its nearest pin as a branch net in
the budget and joined to it afterwards, and a pin that it loses is cut off
by a trim route with every other net held. A last route on the flow's
layers mends what the first left beside the branches' joints. The stage
fails, and names the net, the layer and the place, where a shape of a
changed net off the budget is added or lost, where a held net changed,
where a held net would keep no pin of its own, or where the router leaves
a violation or a fault of the wiring. It never widens the budget or frees
a neighbour on its own. ``make eco1-layers`` compares every layer's shapes
with the final drop's and fails on a difference outside the budget.

4.6.2 STATUS.no_route
---------------------

The metal revision adds STATUS.no_route. Each pipe's select stage gets a
register of whether the response holds a route, loaded in every cycle, and
the configuration unit a sticky flag set by any pipe's valid response
without a route, cleared by a STATUS write with bit 2, and read in bit 2.
The ID becomes 0x5243_0102.

Its patch changes 77 nets, whose layers are summarized in the following
table.

=================================  =====  ==================  ===========================================
Nets                               Count  Layers              Reason
=================================  =====  ==================  ===========================================
New nets                           30     V1 to M4            Between clusters and the logic next to them
Tie nets that a used spare leaves  19     V1 to M4            Tie cut and the rest of the tie net
Nets of the layout                 26     V1 to M4            New pins and lost pins in the rows
``net11634``                       1      V1 to M3            Keeps one pin, old wire on M2 and M3
``_08447_``                        1      V1 to M6            Keeps one pin, old wire on M5 and M6
=================================  =====  ==================  ===========================================

No net of the change has all its pins in the SRAM band with a column
between them, so none needs M5 and M6 to pass over the macros. The top of
the budget is set by ``_08447_`` alone. The new data of ``packet_low[1]``
enters at C1 of the OA331 ``_38961_``, through the spare AND2 of cluster
s182, so the old wire of ``_08447_`` from ``_38960_`` to that pin, 10.7 um
on M6 at y = 3.15 um, loses its load and is taken away. The budget is
therefore V1 to M6, ten masks. The same change without that pin fits in V1
to M4, six masks, but its new gate then sits 17 um from the register on
the late path from ``cfg_in_data[1]``, which misses setup at SS (run
record Metal Revision, section 7). M1 and the layers from V6 up are held.

5. Power grid
=============

The grid is fed from the package bumps, modelled as 16 um pads at a 50 um
pitch for each rail in one row at the die's mid-height. The static drop is
limited to 3% of the supply on each rail, with 3 mW for each SRAM at one
access per cycle. The block is flat, so the whole limit is its own. The
layers of the grid are listed in the following table.

=====  ===========  ==========  ====================================================
Layer  Direction    Width (um)  Placement
=====  ===========  ==========  ====================================================
M1/M2  East-west    0.018       Rails on every row
M5     North-south  0.12        A pair of straps every 5.4 um
M6     East-west    0.288       A pair of straps every 5.4 um, about 12 of 84 tracks
M7     North-south  0.544       A strap of either rail every 10 um
M8     East-west    1.6         A strap of either rail every 5.4 um
M9     North-south  1.6         Three straps of a rail under each pad
=====  ===========  ==========  ====================================================

M8 and M9 carry no signals, so they are dense. The M7 straps keep every M6
run to 10 um or less and stay under M7's 0.64 um width limit, and the M9
bundle brings the pad's current down over its full width. The SRAMs' M4
supply bars are joined to the M5 straps that cross them. The sign-off run of
the base revision put the drop at 2.1% on VDD and 2.5% on VSS, at the
typical corner with 60.7 mW, of which 47.6 mW are the SRAMs (run record
``signoff_first``, run d). Sign-off adds the 3 mW of each SRAM to the power
that its typical view gives, so the figure is higher than the specification
asks, and it is an estimate because that view is typical only.

6. Verification and sign-off
============================

The Interface Datasheet and a SystemVerilog reference model precede the RTL.
The self-checking testbench predicts every response exactly, so the
datasheet fixes the LFSR, the rotating VC pointer and the tie-breaks. The
bench prints three figures, each from one run only.

==============================  ============  ===============
Figure                          Run           Limit
==============================  ============  ===============
``FIGURE routes_per_cycle``     workload      at least 3.98
``FIGURE latency_cycles``       latency       at most 8
``FIGURE status_age_cycles``    status_age    at most 3
==============================  ============  ===============

The final drop is a patch to the select stage that the Makefile applies to a
copy of the RTL. It is signed off with the same limits and a table that
holds pins, pin order and outline to the base revision's routed layout.
