..
   --------------------------------------------------------------------------
   closure.rst : closing sign-off run of the base revision
   --------------------------------------------------------------------------

=====================================
Run Record: Closure, Base Revision
=====================================

1. What was run
===============

The locked limits gained port budgets for every interface in scan shift,
budgets for the scan chain ends and the outline goal (``die_area_um2`` at
most 18,289.2). Both modes' constraints already held those figures, so the
eight pending rows that the missing budgets had caused were removed and
nothing else changed.

``make signoff`` then ran in a fresh clone of commit 933d4e7 with an empty
build folder and eight threads: synthesis, the flow to GDS, the whole
sign-off command and the own checks. The layout was later rebuilt from the
commits that split global routing into a stage of its own, and the routed
DEF and netlist came out bit for bit the same, so the figures below stand
for every later commit that leaves the flow's inputs alone.

2. Results
==========

The run ended ``SIGNOFF PASS rce: 28 passed``. Lock, frozen, antenna,
rebuilt, levels and faults had nothing to judge: the fresh clone had no
locked copy beside it, the base revision freezes nothing, ASAP7 has no
antenna rules, and no view, hardened block or fault is listed. The record
check found all 18 figures equal to those of run d (run record First Whole Sign-off, Base RTL),
so the run repeats exactly.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 333 s
   PASS  clocks       10 of 10 items passed, 1697 s
   PASS  sdc          20 of 20 items passed, 1699 s
   PASS  ir           2 of 2 items passed, 1339 s
   PASS  drc          3 of 3 items passed, 1363 s
           note: the deck ran on 44 of the die's 217 windows; --seed draws others
           note: 28067 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The worst slack of each mode and corner is listed below.

=====  ======  ==============  =============
Mode   Corner  Setup (ps)      Hold (ps)
=====  ======  ==============  =============
func   SS      +18.9           +19.8
func   TT      +167.1          +15.8
func   FF      +244.1          +8.8
shift  SS      +807.9          +19.8
shift  TT      +860.6          +15.8
shift  FF      +888.5          +8.8
=====  ======  ==============  =============

The own checks passed on the same layout: scan shift of 512 bits through
each of the 16 chains, the port registers within 11.5, 9.5 and 9.8 ps of
the mean clock arrival at SS, TT and FF, SLVT at 4.2% of the cells, the IR
drop at 2.09% on VDD and 2.49% on VSS, no instance named as a net, and the
four-state reset run. The route-overflow check, added for this closure,
fails (section 3).

3. Global route overflow
========================

The last global route of the layout ends one track over the adjusted
capacity on one M6 gcell edge, at (208.6, 41.0) um. That is the pin edge of
pipe 2's east SRAM, where the status bus leaves the SRAM column. The map
below shows M2, M4, M6 and M7 of that global route. The SRAM outlines are
white, and full gcells are red. M6 is full over all three double SRAM
columns and at their exits, and nearly empty over the two single SRAMs at
the die's ends, which no bus crosses.

.. image:: rce_route_congestion.png

Over an SRAM only M6 runs east and west. The column carries the 320 nets of
the status bus, about a hundred configuration and table nets and the 16 M6
straps, and its exit edges are at 650 to 651 of 650 tracks in every run.
Each change listed below was made to remove the excess at its cause. None
did, and several moved it to the next column or to the rows outside the
band, which shows that the demand to cross is elastic and the columns are
full. Figures are gcell edges over capacity at the end of global routing.

=========================================================  ==========================  ======
Change                                                     Measured on                 Edges
=========================================================  ==========================  ======
None (closing layout)                                      flow, 8 threads             1
None                                                       one global route, 2 thr.    4
M6 straps halved over the SRAMs                            one global route            15
M6 straps halved over the SRAMs and their halos            one global route            4
M6 straps cut at each SRAM's pin edge                      one global route            3
SRAMs moved so their pin edge leaves its gcell             one global route            3
M6 reserve 0.10 over SRAMs and halos, 0.20 elsewhere       one global route            0
Same reserve, placed and routed again                      flow, 4 threads             4
M6 reserve 0.10 or 0.25 on the whole layer                 one global route            2, 13
M2 and M4 reserve 0.15                                     one global route            2
Configuration nets (422) kept off M6                       one global route            4
Status copy regions taller (fill 0.45)                     flow, 4 threads             1
Copy regions split to the band's quarter heights           flow, 4 threads             2
Split regions and M6 straps halved                         flow, 4 threads             5
Placement's routability target 0.80 (from 0.90)            flow, 4 threads             35
=========================================================  ==========================  ======

Detailed routing ends with no violation on the closing layout, and
sign-off's routing check passes. The excess stays listed in
``signoff/pending`` under ``route-overflow``, with this cause. Removing it
would need fewer nets across the SRAM columns, which the four status copies
of the RTL fix at 320, or more horizontal layers over the SRAMs, which the
routing limit of M7 and the M8 and M9 supply mesh rule out.

Regions for the pipes and their local tables
--------------------------------------------

A later census of the global routes of both layouts (base and final drop,
as ``make signoff`` builds them) counted, at each double SRAM column, the
nets whose guides cross it, by the first register or port behind their
buffers. Both layouts carry the 320 status bus nets across every column,
and the configuration registers that feed all four pipes add about 160
nets in the base and about 200 in the final drop (its down-port mask adds
65). At x = 92 um, over pipe 1's west SRAM, 1,031 nets cross in the base
and 1,288 in the final drop, on all layers and at all heights.

Synthesis keeps names on registers only, so the registers of each pipe
were counted where they lie. In the final drop all 263 local-table
registers of pipe 1 lie in pipe 0's strip, beyond pipe 1's west SRAM
column, and all 263 of pipe 2 in pipe 3's strip; in the base 134 of pipe
1's lie in pipe 2's strip. The local table (32 entries of 8 bits and their
clock gates) meets its pipe only by a write bus, a read address and the
candidate registers, so the placer moves it whole, with its read
multiplexer. About 690 of the final drop's 763 gcells over capacity lie
over pipe 1's west SRAM column and its pin edge (x = 76 to 96 um), which
pipe 1's table
wires cross; holding the tables in their pipes halves the excess (table
below).

Placement was then bounded by pipe. The variants below were run in a
scratch copy of the flow, from floorplan to global route, on the netlists
of the closing layout (8 threads) and of the final drop (4 threads); their
scripts are not part of the repository. A cell belongs to pipe p when it
is a register of the pipe, or a logic cell whose fan-in and fan-out cones,
followed through logic as far as the next register, reach the registers of
no other pipe (a port's registers count as its pipe's); about 7,400 cells
a pipe. Past the first variant the port registers stayed free, under their
pins, and the regions held their cells during global placement only,
which then added no buffers: they were removed before the port, tree and
repair buffers went in, since a region keeps every other cell out.
Figures are gcells over the adjusted capacity at the end of the global
route stage, and the base's setup slack at the tree's estimate (SS).

======================================================  =====  ===========  ======
Variant                                                 Base   Final drop   Setup
======================================================  =====  ===========  ======
None (the closing layouts)                              1      763          +31.6
Pipe regions over the whole strip, shared rows south,   1027   not run      -48.0
kept to the end (buffers pushed into the south rows)
Pipe regions over the SRAM band only                    16     stopped,     +12.1
                                                               congestion
Band, and 8 rows above and 12 below between the SRAMs   20     306          +24.6
Band, and 16 above and 20 below; copy fill 0.45         114    not run      not kept
Whole strip, less 12 rows south and 12 rows north       121    2229         +9.2
Band over the strip, full height between the SRAMs      13     153          +16.0
Whole strip, rows over the columns held to 40% density  53     638          +8.1
Local table regions only, above each copy region,       2      stopped by   +23.1
placement buffering as before                                  scan stitch
Local table regions only, no placement buffering        2      316          +15.5
======================================================  =====  ===========  ======

In the run that stopped at the scan stitch, global placement had put an
inverter on scan_en, which the stitch script refuses.

The final drop's excess falls by more than half once its local tables stay
home, and to 153 gcells once every pipe stays between its SRAMs. The base
does not improve: its excess was never a placement spill. Holding a pipe
between its SRAMs fills the room there to 60% (base) or 65% (final drop)
at placement, and the middle pipes' interiors, which every broadcast net
also crosses, then fill on M4 and M6 (the excess moves from the columns to
x = 100 to 120 um and 180 to 200 um). No variant reached zero on both revisions, so the
flow is unchanged, both layouts stay as signed off, and the item stays in
``signoff/pending``. The cause now stated for it is two-fold: the
essential traffic across each column (status bus and configuration
broadcast, 480 to 530 nets) fills the columns' M6, and the pipes' own
logic cannot be kept off the columns without crowding the pipes
themselves. Local-table regions are the change to take into a next
floorplan revision, together with a change that thins the broadcast across
the columns (configuration copies per pipe, in the RTL).

Tracks wanted against tracks free
---------------------------------

The tracks that the nets want across each SRAM column were then set
against the tracks free there (``make route-demand`` and ``make
route-demand-final``, on the clock-tree databases of both closing layouts,
eight threads). Tracks wanted are those of a global route without a
capacity limit. Tracks free are what the straps, rails, SRAM blockages and
the 20% reserve leave, read from a global route with no signal net. Both
are counted on the horizontal layers over the SRAMs (the band, where only
M6 is open) and over the whole height of the die (the cut), at the gcell
column of each double SRAM column where the band wants most. The second
line of each column leaves out the fan-out trees, through buffers and
inverters, of the configuration registers that all four pipes read (128
registers and 1,019 nets in the base, 192 and 1,435 in the final drop).

The band has 409 free tracks at every column. The cut has 1,159, 1,177 and
1,186 in the base and 1,201, 1,163 and 1,143 in the final drop, west to
east. The tracks wanted are listed below, with their share of those free.

======================  =================  ===========  ===========  ===========  ===========
Double SRAM column      Nets               Base band    Base cut     Final band   Final cut
======================  =================  ===========  ===========  ===========  ===========
x = 59.3 to 92.9 um     all                458 (112%)   1002 (86%)   520 (127%)   1261 (105%)
\                       without broadcast  417 (102%)   877 (76%)    450 (110%)   1086 (90%)
x = 134.4 to 167.9 um   all                431 (105%)   827 (70%)    523 (128%)   1010 (87%)
\                       without broadcast  388 (95%)    700 (59%)    430 (105%)   819 (70%)
x = 209.5 to 243.0 um   all                423 (103%)   695 (59%)    472 (115%)   894 (78%)
\                       without broadcast  390 (95%)    578 (49%)    404 (99%)    761 (67%)
======================  =================  ===========  ===========  ===========  ===========

At pipe 1's west column the final drop wants 105% of the free tracks of the
whole cut, so that layout cannot be routed within capacity as it is
placed. In the base the band of every column wants 103 to 112% of its M6
tracks while the cut keeps 14 to 41% free, so the router has to move 14 to
49 nets a column from the band to the rows above and below. The same make
targets also route both sets of nets within capacity, as a first route
without repair. With every net it ends 4 gcells over in the base and 1,076
in the final drop, and without the broadcast trees 3 and 6. The gcells
left over lie on M6 at the SRAMs' pin edges (x = 92.3, 208.6 and 242.3 um),
where the column's through traffic meets the pipe's long nets, which the
router puts on M6 by their length.

Further changes were run on the same databases in a scratch copy of the
flow, whose scripts are not part of the repository. The moved SRAM pairs
put every pin edge where the router's M4 edge into the pins' gcell is
open, and 33,351 nets of the base and 34,187 of the final drop cross no
SRAM column. Figures are gcells over capacity, after a first route or
after the whole global-route stage with its repair, as named.

=====================================================  ===========  =====  ===========
Change                                                 Measured on  Base   Final drop
=====================================================  ===========  =====  ===========
None                                                   first route  4      1076
None (the closing layouts)                             stage        1      763
SRAM pairs moved by 1 to 5 sites                       first route  4      1109
Nets that cross no SRAM column kept to M2 to M5        first route  4      1107
M6 straps off over two double columns (497 free)       first route  43     not run
M6 reserve 0.10 over SRAMs and halos, 0.20 elsewhere   stage        1      87
Global route without timing weights                    stage        1      744
Capacity cut by 30% round each gcell over, 5 rounds    first route  45     17824
=====================================================  ===========  =====  ===========

Demand follows capacity. Where tracks are added, nets that had gone round
come back, and the router ends once every edge is within its tracks and a
round gains nothing, a few tracks over the reserve. Where tracks are taken
away, the excess moves to the next gcells and grows. In the final drop the
broadcast trees are the excess (1,076 gcells to 6). In the base the excess
is the router's last tracks at the pin edges and stays with or without
them. A route with no gcell over on both revisions therefore needs fewer
nets across the columns than the frozen RTL gives (configuration copies in
each pipe take 14% off the final drop's cut at pipe 1's west column and
leave 90%), and a margin in the band that none of the changes above gave.
The item stays in ``signoff/pending``.

4. Worst paths
==============

``scripts/worst_paths.tcl`` read the closing layout with the sign-off run's
parasitics. The five worst setup paths at SS in the functional mode are
listed below. Every one runs from a crossbar status port into the cost
reduction of the status capture unit, in the strip of pipe 3. Wire delay
here is the RC delay of the nets. The wires' load is in the cell delays.

======================  ====================================  =====  ======  ==========  =========
Start                   End                                   Slack  Stages  Cell (ps)   Wire (ps)
======================  ====================================  =====  ======  ==========  =========
``xbar_status[454]``    ``u_status_capture.status_bus[281]``  18.9   10      344.5       0.7
``xbar_status[401]``    ``u_status_capture.status_bus[250]``  19.7   11      356.4       0.7
``xbar_status[377]``    ``u_status_capture.status_bus[236]``  20.7   11      357.3       0.8
``xbar_status[401]``    ``u_status_capture.status_bus[251]``  21.1   11      356.8       0.8
``xbar_status[409]``    ``u_status_capture.status_bus[256]``  22.4   11      355.7       0.8
======================  ====================================  =====  ======  ==========  =========

The worst path starts at the mean clock arrival (331.7 ps) plus the 480 ps
outside the block. Of its 344.5 ps of cells, 157 ps are the cost logic (a
full adder and five gates), 40.7 ps the port buffer and 146.7 ps three hold
buffers. The capture register is clocked 282.3 ps after the edge, 49 ps
before the mean. At FF the same endpoint holds with 38.2 ps to spare, and
its last two hold buffers give 42 ps of that. The flow's hold repair, which
loads both corners in one session, over-fixed these inputs, and that sets
the setup margin. The next trial would take one of the two buffers out by
an ECO on the routed layout, which gives about 50 ps at SS and leaves about
17 ps of hold at FF, and repair hold in the flow with the fast corner alone.

The five worst hold paths at FF are listed below. All five are scan
stitches, a flip-flop's output straight into the next flip-flop's scan
input with no cell between, timed in the functional mode too.

=======================================================  =========================================================  =====  ======
Start                                                    End (scan input)                                           Slack  Strip
=======================================================  =========================================================  =====  ======
``u_pipe0.u_route_table.entry[37]``                      ``u_pipe0.gather_port[0]``                                  8.8   0
``u_pipe0.u_status_gather.draw_allowed[16]``             ``u_pipe0.u_local_table.g_entry[28].stored[5]``             10.2  0
``u_pipe0.u_status_gather.draw_allowed[35]``             ``u_pipe0.u_status_gather.draw_allowed[33]``                10.2  0
``u_pipe2.u_status_gather.select_tag[6]``                ``u_pipe2.u_select.response_word[14]``                      10.4  2, 3
``u_pipe2.u_status_gather.status_copy[190]``             ``u_pipe2.u_status_gather.status_copy[167]``                10.4  2
=======================================================  =========================================================  =====  ======

Each has one stage, the launching flip-flop's clock to output (29 to 44 ps),
and 0.1 ps of wire. The margin is set by the flow's hold margin of 10 ps,
which these paths reach and sign-off reads 1 to 2 ps lower. The next trial
would stitch each chain in the order of the clock tree's leaves, so that
neighbours share a leaf buffer and their skew falls.

5. Strap pitch against setup and IR drop
========================================

From run c to run d setup at SS fell from +31.2 to +18.9 ps while the M7
straps went to one of each rail every 20 um and took about 6% of M7's
tracks. The worst paths above carry under 1 ps of wire delay, and M7 is
21.8% used at global routing, so the straps take no track that a critical
path needs. The fall came with the new placement and hold repair of that
build, and it shows on a port path whose margin hold buffers set. A wider
M7 pitch would give back no setup. It would lengthen the M6 runs to the M8
mesh from 10 to 20 um, and VSS already stands at 2.49% of the 3% limit.
The straps stay at a 20 um pitch.

6. What sign-off does not judge
===============================

The rule deck checks a sample of the die's 10 um windows, 44 of 217 in
this run, and leaves out 28,067 markers in 13 rules that stock ASAP7 blocks
break too. ASAP7 has no antenna rules. The SRAM has a typical view only, so
the figures that rest on it are estimates: the SRAM paths (timed with a 10%
derate each way), the power (47.6 of the 60.7 mW are the SRAMs', with the
specification's 3 mW each added to the view's own) and the IR drop.
