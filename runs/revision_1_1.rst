..
   --------------------------------------------------------------------------
   revision_1_1.rst : revision 1.1 attempts, global route not reached
   --------------------------------------------------------------------------

=================================
Run Record: Revision 1.1 Attempts
=================================

1. What was run
===============

Revision 1.1 was to remove the cause of the global-route overflow over the
SRAM columns of release 1.0.1 and to give back the status inputs' setup
margin. Its plan and review are commit b338b67, the RTL of both revisions
20e102d, the directed bench of the configuration copies f37541e, and the
layout changes d16e09e. Each pipe keeps its own copy of the configuration
registers that it reads, written over the table bus. The local tables, the
copies and the decoder are held in their strips during global placement,
and the status inputs' hold is repaired with no margin over sign-off's
uncertainty.

On that tree the locked bench passed on both revisions (sign-off's design
and bench groups, 15 of 15 items each, 3.9946 routes per cycle, latency 6,
status age 3), and so did the directed bench with its four failing cases.
Both revisions were then built from synthesis through global routing, with
eight threads. Four variants of the placement regions followed in a
scratch copy of the flow, also through global routing of both revisions;
their scripts are not part of the repository. Detailed routing, sign-off,
mutants, coverage, equivalence and the scan shift simulation were not run
on the revision, because global routing did not end within capacity.

2. Results
==========

The table sets the first attempt against the layouts of release 1.0.1.
Slacks are at global routing, from its parasitic estimates, with setup at
SS and hold at FF in the functional mode. Band and cut are the tracks
wanted against those free at the three double SRAM columns, west to east
(``make route-demand`` and ``make route-demand-final``).

====================================  ==================  ==================  ==================  ==================
Figure                                1.0.1 base          1.1 base            1.0.1 final drop    1.1 final drop
====================================  ==================  ==================  ==================  ==================
Gcells over capacity, global route    1                   4                   763                 39
M6 over the SRAMs (band)              112, 105, 103%      114, 85, 94%        127, 128, 115%      116, 101, 121%
Whole height (cut)                    86, 70, 59%         85, 75, 53%         105% at worst       81, 70, 94%
Worst setup at global route (ps)      +17.8               +30.4               +3.1                +18.7
Worst hold at global route (ps)       +10.2               +2.1                +10.3               +0.9
Cells at global route                 47,175              48,280              50,764              51,288
Flip-flops                            6,216               6,506               6,586               7,086
Scan-inserted utilization             43.6%               45.0%               46.4%               48.4%
====================================  ==================  ==================  ==================  ==================

The copies took the final drop's worst cut from 105% to 94% and its
overflow from 763 to 39 gcells, but the base went from 1 to 4, every one a
single track into the 20% reserve. The scan-inserted netlists land 1.5
points over the 43.5% for which the outline was sized and 1.4 points over
the final drop's 47%, and ``make check-floorplan`` fails on the base at
45.0%.

The congestion maps of the first attempt are
``runs/rev_1_1_base_congestion.png`` and
``runs/rev_1_1_final_congestion.png``, written by
``scripts/congestion_image.py`` from each revision's congestion grid on
M2, M4, M6 and M7.

3. Attempts
===========

Each attempt answered what the maps and a placement census showed. The
census counted, for each pipe, the registers that lie outside the strip
between its SRAMs. In the first attempt 112 of pipe 0's 129 route-entry
registers lay under its east SRAM column in the base, and 62 of pipe 2's
121 LFSR and draw-start registers lay over its east column in the final
drop. Both units meet their pipe by few nets, as the local tables did.

==  =========================================================  ========  ===========  ==============
#   Change                                                     Base      Final drop   Setup (ps)
==  =========================================================  ========  ===========  ==============
1   Copies in each pipe; local table, copy and decoder         4         39           +30.4, +18.7
    regions; status hold margin
2   As 1, and each pipe's route entry, LFSR and table-bus      1,145     2,699        -17.0, +0.4
    registers held under its copy region
3   As 1, decoder free                                         3         387          +14.7, +10.1
4   As 1, every region filled to 85% rather than 60%           7         13           +15.4, +15.6
5   As 1, the new regions at 85%, the status copy regions      3         124          +31.2, +30.7
    at 60%
==  =========================================================  ========  ===========  ==============

Gcells are over the adjusted capacity at the end of the global-route
stage, and setup is the stage's figure for the base and the final drop.
A sixth variant, regions over each pipe's whole fan-in and fan-out cones
with the small regions dropped, was started and stopped at global
placement. Its cone labelling followed nets without direction and gave
pipes 0 to 2 little more than their registers, so it tested nothing and
was not judged.

The second attempt took a further 5 um of band height from each strip for
the regions, and since a region keeps other cells out, the pipes' other
logic left the band and the overflow grew everywhere. The third showed
that the decoder region helps the final drop. The fourth, which gives back
the room that the regions hold empty at 60%, moved the final drop's hot
spot off the columns into the pipes' interiors, where M2 and M4 round the
denser status copy regions ran full. The fifth kept the status copy
regions at 60% and lost that gain.

4. What limits it
=================

The band over each SRAM pin edge is still wanted at 114 to 121% of M6's
free tracks. At pipe 0's east column in the base, 482 nets cross the band
on M6: 316 of the status bus, 44 to the pins of pipe 0's east SRAM, which
the router reaches over M6 because it counts the M4 edge into the pin's
gcell as blocked, 13 of the table bus, and about 110 between pipe 0's
logic and cells that the placer put in the rows over the column. The
strips are full at the band's height, so whatever meets its pipe by few
nets goes into the rows over the columns, and every such unit adds
crossings. The router stops once every edge is within its raw tracks and
a round gains nothing, so the last gcells stay one track into the reserve.
Zero on both revisions needs the pipes' logic held in their strips without
taking band area from the rest, such as regions that take each pipe's
whole fan-in and fan-out cones, which the region trials of release 1.0
(run record Closure, Base Revision, section 3) did before the copies
removed the broadcast.

5. Hold repair
==============

The status inputs' capture registers are clocked 30 to 45 ps after the
register that their input delay counts from. On release 1.0.1's worst
status path the estimate at global routing read that skew as 40.1 ps at
FF, against 30.0 ps at the tree and 32.0 ps after extraction, and the
repair there added a second 20 ps delay cell on the input, shared with
other endpoints. Sign-off reads 40.4 ps of hold at FF on that path, and
each such cell costs about 50 ps of setup at SS. The
worst paths at global routing of the base, before and after the change,
are listed below.

=====================================================  =========  ===========  ======
Endpoint                                               Check      Layout       Slack
=====================================================  =========  ===========  ======
``u_status_capture.status_bus[236]``                   setup SS   1.0.1        +17.8
``u_status_capture.status_bus[250]``                   setup SS   1.0.1        +19.3
``u_pipe1.u_status_gather.status_copy[125]`` (SI)      hold FF    1.0.1        +10.2
``u_pipe1.u_select.response_word[3]``                  setup SS   1.1          +30.4
``u_pipe0.u_status_gather.g_score[2].stored[4]``       setup SS   1.1          +31.6
``u_status_capture.status_bus[120]``                   hold FF    1.1          +2.1
=====================================================  =========  ===========  ======

After the change no status input is among the five worst setup paths of
either revision, and their hold at global routing sits just above the
functional constraints' limit, which already holds sign-off's 8 ps
uncertainty. Sign-off was not run, so whether the routed layout keeps that
hold at FF is not known.

6. Decision
===========

Global routing does not end within capacity on either revision, so the
revision is not released, and main carries release 1.0.1's design again.
The plan, review findings R12 to R21, RTL, directed bench and layout
changes stay in the history at the commits above.
