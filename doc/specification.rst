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
outline with the same pins.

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

Every flip-flop is a scan flip-flop. The chains are stitched by location
after global placement into 16 chains of 387 to 390 of the 6,216 flip-flops, chains 0 to
7 with their pins on the west edge and 8 to 15 on the east edge. No chain
ends on the first stage of the reset synchronizer. ``scan_en`` is buffered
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
configuration unit sits at the west end. Its table bus runs the length of
the strip with one register in every pipe, so every pipe sees a table access
in the same cycle.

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
