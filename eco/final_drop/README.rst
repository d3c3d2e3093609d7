..
   --------------------------------------------------------------------------
   README.rst : the final drop, its patches and their checks
   --------------------------------------------------------------------------

=================================
Final Drop: Ordered Delivery
=================================

1. Design
=========

The final drop adds the ordered-delivery class and the down latch to
``rce`` and reports ID 0x5243_0101. Routing of unordered requests, the pins,
the pipeline and the six-cycle latency are those of the base revision. The
rules for ordered requests and the down latch are given in the Interface
Datasheet, section 8, and the failing cases behind them in the Review,
findings R10 and R11.

The drop is held as two patches against the base revision. ``rtl.patch``
changes the RTL and ``tb.patch`` the reference model and the bench. The
files under ``rtl/`` and ``tb/`` are never edited for the drop, so the base
revision rebuilds unchanged.

2. Operation
============

The ``ordered`` request bit is registered by the intake and carried with the
lookup. In the table stage each pipe forms the hash ``h`` and the scan start
``d`` from registered request fields. ``h`` follows the lookup as two bits,
so the select stage only picks the first eligible minimal slot from the hash
slot on, or for a detour table slot ``4+h[0]``, then ``5-h[0]``, then the
port scan.

The port scan is the first random draw run from ``d``. For an ordered lookup
in the table stage the first draw's start registers load ``d`` in place of
the LFSR bits, so no port finder is added. The LFSR itself is not touched
and steps once in the gather stage of every lookup as before, and that step
loads the start registers from the LFSR again for the next lookup.

With ``NONMIN_CANDIDATES`` of 2 there is no draw, and each pipe has a port
finder of its own for the scan. Its start registers hold ``d`` in the
predecoded form of a draw and load in every cycle, as the other registers
of the gather stage do, so they need no clock gate. The scan takes slot 6,
after the table slots. The slot is usable only for an ordered lookup and
has no score, so the select stage leaves it out of the score compare and
unordered lookups route as in the base revision. From 3 candidates on,
the first draw runs the scan as above. The build uses 6.

The down latch is a 64-bit register in the configuration unit. Each cycle it
is set from the alive bits of the status bus, which hold the status of the
previous cycle, and from the dead port of every pipe's lookup in the table
stage with ``reroute`` set, which was granted in the previous cycle. A
lookup granted in cycle ``g`` therefore finds in the latch in cycle ``g+1``
exactly the events of the cycles before ``g``. A write of DOWN_LO or DOWN_HI
whose data word is accepted in cycle ``t`` clears its bits at the edge that
ends cycle ``t+6``, which is a clear taking effect in cycle ``t+5`` in the
terms of the datasheet. A setting event of that cycle is merged at the same
edge, so it wins over the clear.

In its table stage each pipe masks the latch to zero unless the lookup is
ordered and in another group, and the gather stage takes the result in two
places. A new 64-bit register removes down ports from the alive gather of
the table slots, and the existing draw mask register folds them into the
ports that a draw may take. The status
to score path of the gather stage gains no logic, and the alive gather gains
one gate. The stage registers added in each pipe are listed in the following
table.

==========  ======================================  =============================================
Stage       Registers added in each pipe            Change
==========  ======================================  =============================================
Intake      ``lookup_ordered``                      Ordered bit kept with the granted request
Table       ``gather_ordered``, ``gather_hash``,    Hash ``h``, scan start ``d`` into the first
            ``down`` (64 bits)                      draw's start registers, down ports of an
                                                    ordered lookup in another group
Gather      ``select_ordered``, ``select_hash``     Down ports taken out of the table slots and
                                                    the draws, first draw scans from ``d``
Select      None                                    Hash choice of the minimal exit, the ordered
                                                    detour, and in the destination group VC
                                                    ``cur_vc`` with the VC pointer held
==========  ======================================  =============================================

Each pipe gains 71 registers and one clock gate for the start registers,
284 registers in all. The configuration unit gains the 64-bit latch and two
3-bit delay lines for the clears of DOWN_LO and DOWN_HI, 70 registers, and
returns the new ID. At 2 candidates each pipe has no clock gate for the
start registers and gains 29 registers more: the finder's 22 start
registers and the scan slot's usable bit and port in the select stage.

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

``designs/rce_final.json`` describes the patched design for sign-off. Sign-off
takes twelve bench runs at most, so the final list drops the ``tables`` run
and two random seeds of the base list to make room for the ``ordered``,
``ordered_detour`` and ``ordered_recover`` runs. The three runs left out
still run on the final drop in CI. The description names the copies in
``build/final``, which exist only after ``make final-rtl``. Sign-off reads
them when it checks the design, so ``make final-rtl`` must come first.

4. Checks
=========

Every run checks each ordered flow, which is the ordered requests of one
port to one destination. A flow may leave its exit only once that exit was
seen not alive in the status, or named as the dead port of a reroute, since
the flow's last response. It may return to an exit only once a clear of the
exit's down bit can have taken effect, and it never takes an exit whose down
bit is surely set. No-route answers and the windows of table and register
writes are allowed for. The runs below cover the rest.

=======================================  =========================================================
Case                                     Check
=======================================  =========================================================
Hash slot (``ordered``)                  Ten flows with slots worked out by hand take their slot
                                         while it is the busiest exit, and the same request
                                         unordered takes another
Another exit dies (R6)                   Each other minimal exit dies and revives, then all three
                                         die, and the flow stays on its exit
Own exit dies (R6, R11)                  The flow takes the next eligible slot in cyclic order
                                         and stays there when its exit revives, until software
                                         clears the exit's down bit (``ordered_recover``)
Own exit out of use                      Table alive bit cleared, and the exit named as the dead
                                         port of a reroute
Detour (R10)                             With no minimal exit alive, the flow takes table slot
                                         ``4 + h[0]``, then ``5 - h[0]``, then the global port
                                         scan from ``d``, whatever the loads and the LFSR, and
                                         keeps it while it is alive (``ordered_detour``)
Down registers                           Reads, W1C clears, a write of 0, a clear while the port
                                         is still dead, and a set by a reroute in another pipe
Destination group                        VC ``cur_vc`` at every ``cur_vc``, and the VC pointer
                                         continues after 16 ordered lookups as if none had passed
Line rate                                Each port alternates its own ordered flow with random
                                         requests while loads change every cycle. Exits die and
                                         revive in mid-traffic, and every ordered response is
                                         compared with the reference model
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
``final-range``         The ``ordered`` and ``ordered_detour`` runs pass in Verilator
                        with ``NONMIN_CANDIDATES`` set to 2 and to 6, each setting
                        built in its own folder
``final-extra``         The runs of ``design.json`` that the final list leaves out pass
                        at the build's setting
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
Cells                                   34,540      36,969      +2,429
Registers                               6,216       6,586       +370
Area (um2)                              10,241.7    10,536.8    +295.1
Area without SRAMs (um2)                4,737.9     5,033.0     +6.2%
Slack by the layout estimate (ps)       3           9
======================================  ==========  ==========  ==========

Of the 370 registers, 256 are the copies of the down latch in the pipes and
70 the latch and its clear delay in the configuration unit. Another 28 are
the ordered bit and hash in the pipes. The last 16 hold the ordered bit in
each port's holding register, which synthesis removes from the base revision
because nothing there reads it.

6. Layout and sign-off
======================

``make final-layout`` runs the base revision's flow on the patched copy,
from synthesis to GDS, into ``build/final``. Its settings, floorplan, SRAM
places, pin order and power grid are the base revision's, and no logic is
added to reach a size. Two stages are the final drop's own. After global
placement it places the spare cells of ``flow/rce_spare_plan.tcl`` for a
later metal-only change (Block Specification, section 4.5), and after
detailed routing ``status_hold.tcl`` here takes out the status inputs' hold
cells that extracted parasitics show are not needed and routes the changed
nets again. ``make spare-check`` and ``make spare-table`` read the spares
back from the routed layout. ``signoff/rce_final.toml`` signs it off with the same
locked limits, modes and corners as the base. Its frozen table takes the
base revision's routed DEF as the start and holds the pins, their order
and the outline. ``make floorplan-frozen`` holds the SRAMs, rows and grid
to the base as well. The figures of the first run are given in the run
record Final Drop in Frozen Outline, section 2.
