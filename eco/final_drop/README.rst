..
   --------------------------------------------------------------------------
   README.rst : the final drop, its patches and their checks
   --------------------------------------------------------------------------

=================================
Final Drop: Ordered Delivery
=================================

1. Design
=========

The final drop adds the ordered-delivery class to the select stage of
``rce`` and reports ID 0x5243_0101. Routing of unordered requests, the pins,
the pipeline and the six-cycle latency are those of the base revision. The
rules for ordered requests are given in the Interface Datasheet, section 8,
and the failing case behind them in the Review, finding R6.

The drop is held as two patches against the base revision. ``rtl.patch``
changes the RTL and ``tb.patch`` the reference model and the bench. The
files under ``rtl/`` and ``tb/`` are never edited for the drop, so the base
revision rebuilds unchanged.

2. Operation
============

The ``ordered`` request bit is registered by the intake and carried to the
select stage with the lookup. The hash of destination and engine port is
formed in the table stage from registered request fields and follows the
lookup as two bits, so the select stage only picks the first eligible
minimal slot from the hash slot on. The gather and select stages stay back
to back, and no stage is added.

==========  =====================================  ==============================================
Stage       Registers added in each pipe           Change
==========  =====================================  ==============================================
Intake      ``lookup_ordered``                     Ordered bit kept with the granted request
Table       ``gather_ordered``, ``gather_hash``    Hash of group, router, endpoint and port
Gather      ``select_ordered``, ``select_hash``    Carried beside the scores
Select      None                                   Hash choice of the minimal exit, no weighing
                                                   of non-minimal exits by load, and in the
                                                   destination group VC ``cur_vc`` with the VC
                                                   pointer held
==========  =====================================  ==============================================

The configuration unit returns the new ID. Seven registers are added to each
pipe, 28 in all.

The reference model routes ordered requests by the same rules from reset
on, and the bench fails any ID other than 0x5243_0101. The runs of the base
bench stay as they are, and their random traffic already holds ordered
requests.

3. Applying the drop
====================

``make final-rtl`` copies the base RTL and bench into ``build/final`` and
applies both patches there with ``patch -p1`` and no fuzz, so a hunk whose
context has changed fails the build. The copies are made again only when
the content of a patch or of a base file changes.

``designs/rce_final.json`` describes the patched design for sign-off. The
base bench already has twelve runs, the most that sign-off takes, so the
final list gives the place of the second ``mix`` seed to the ``ordered``
run and keeps the others. The description names the copies in
``build/final``, which exist only after ``make final-rtl``. Sign-off reads
them when it checks the design, so ``make final-rtl`` must come first.

4. Checks
=========

The ``ordered`` run covers the cases below.

=======================================  =========================================================
Case                                     Check
=======================================  =========================================================
Hash slot                                Ten flows with slots worked out by hand take their slot
                                         while it is the busiest exit, and the same request
                                         unordered takes another
Another exit dies (R6)                   Each other minimal exit dies and revives, then all three
                                         die, and the flow stays on its exit
Own exit dies (R6)                       The flow takes the next eligible slot in cyclic order,
                                         through three dead exits, and returns as they revive
Own exit out of use                      Table alive bit cleared, and the exit named as the dead
                                         port of a reroute
Non-minimal exits                        Not weighed by load at the source, taken by score as a
                                         detour at ``cur_vc`` 0 and 1 only
Destination group                        VC ``cur_vc`` at every ``cur_vc``, and the VC pointer
                                         continues after 16 ordered lookups as if none had passed
Line rate                                Each port alternates its own ordered flow with random
                                         requests while loads change every cycle. Exits die and
                                         revive in mid-traffic, and every ordered response is
                                         compared with the exit that its hash slot gives
=======================================  =========================================================

The make targets below run the checks.

======================  ==================================================================
Target                  Passes when
======================  ==================================================================
``final-bench``         Every run of ``designs/rce_final.json`` passes in Verilator, all
                        runs together within 40 s, and the ``ordered`` run passes in the
                        four-state simulator
``final-bench-fails``   The ``ordered`` run fails on the base RTL, both on the ID and on
                        the exit of a flow
``final-rtl-fails``     The RTL patch refuses a base with one changed line of context
``final-synth``         The patched RTL synthesizes with the project's script into
                        ``build/final/synth``
======================  ==================================================================

5. Sizing
=========

Synthesis at SS, before scan and layout, gives the figures below for the
base revision (``make synth``) and the final drop (``make final-synth``).
The area includes the eight SRAMs, 5,503.8 um2 in both.

======================================  ==========  ==========  ==========
Figure                                  Base        Final       Change
======================================  ==========  ==========  ==========
Cells                                   34,590      34,779      +189
Registers                               6,216       6,260       +44
Area (um2)                              10,236.7    10,272.0    +35.3
Area without SRAMs (um2)                4,732.9     4,768.2     +0.75%
Slack by the layout estimate (ps)       4           4
======================================  ==========  ==========  ==========

Of the 44 registers, 28 are the ordered bit and hash in the pipes. The other
16 hold the ordered bit in each port's holding register, which synthesis
removes from the base revision because nothing there reads it.
