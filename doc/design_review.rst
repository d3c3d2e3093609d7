..
   --------------------------------------------------------------------------
   design_review.rst : findings against the plan and their cover
   --------------------------------------------------------------------------

=============================
Route-Compute Engine: Review
=============================

1. Findings
===========

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each finding below was shown with a
failing case, and the plan was changed before any RTL was written. Findings
R9 to R11 come from a second review of the plan, made after the RTL of the
base revision and of the final drop existed, and each of them was shown
failing on that RTL by the bench run that covers it. Findings R12 to R21
come from a review of the plan of revision 1.1, which gave each pipe its
own copy of the configuration registers that it reads, made before its
RTL. That revision was not released (run record Revision 1.1 Attempts).
Its plan, with the sections that these rows cite, its RTL and the directed
bench named in the last column are at commits b338b67, 20e102d and
f37541e. Findings R22 to R28 come from a review of the spare-cell plan of
the final drop (specification, section 4.5) against the requirements, made
on the first layouts with spares. Findings R29 to R37 come from a review of
the plan of the metal revision (STATUS.no_route), given the requirements,
the Interface Datasheet and the RTL patch, made before its netlist or layout
existed, with a directed simulation of the patched RTL. The last column names
the bench run or flow run that covers a finding. Bench runs are named by
their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A terminal request to group 100 has one alive minimal exit (port 40,
       hops 1, load 1) and idle non-minimal exits with hops 3. A score of
       cost times hops gives 1 against 0, so the packet takes two global
       hops where one would do.
     - Serious
     - Score is (cost+1) times hops, a configured bias is added to
       non-minimal scores, and ties go to the minimal candidate, then the
       lower slot.
     - ``test=routing``, light-load case
   * - R2
     - Configuration registers, the LFSR and the pointers sit behind clock
       gates opened only by their functional enables. At power-up the gate
       stays closed, so the synchronous reset never acts.
     - Serious
     - The synchronized reset opens every clock gate.
     - Four-state reset simulation, ``test=reset``
   * - R3
     - ``rst_n`` falls in cycle t. ``req_ready`` was registered before the
       internal reset asserts, so a request is taken in the cycle the port
       register is cleared, and lost.
     - Serious
     - Each ready output is its register ANDed with the inverted internal
       reset. A reset drops requests in flight without a response, and the
       tiles are reset with the engine.
     - ``test=reset``, every ready checked in every cycle of reset
   * - R4
     - A reset between a table-write header and its data words leaves the
       management tile sending a data word, which the decoder reads as a
       header. Every later packet is misread, as after a truncated packet.
     - Serious
     - ``cfg_in_last`` and ``cfg_out_last`` are on the pins. The decoder
       discards words up to the next last word and answers with an error
       code.
     - ``test=config`` (malformed packets), ``test=reset`` (reset in
       mid-packet)
   * - R5
     - SRAMs are not reset. An unwritten entry has valid set and good parity
       one time in four, so a request to an unconfigured group goes to an
       arbitrary port. Scan shift fills the SRAMs with random writes.
     - Serious
     - After each reset the configuration unit clears every address of all
       eight SRAMs in 256 cycles before routing can be enabled. The SRAM
       enables are held off while ``test_mode`` is 1.
     - ``test=tables``, from random SRAM contents
   * - R6
     - Final drop. Minimal exits P40 to P43 are alive and a flow hashes to 6,
       so 6 mod 4 selects P42. P40 dies, 6 mod 3 selects P41, and the flow
       leaves P42 while it is alive, so packets can overtake.
     - Serious
     - The hash selects a fixed table slot. If that slot is not eligible,
       the next eligible slot in a fixed cyclic order is taken.
     - ``test=ordered`` of the final drop, killing and reviving another
       exit of the same entry
   * - R7
     - Random picks registered from the status copy one stage early are four
       cycles old at the select. A global port that comes alive is not
       offered although status three cycles old shows it.
     - Serious
     - Random candidates are drawn in the gather stage from the same status
       copy that the gather reads. Only the LFSR start points are drawn a
       cycle earlier.
     - ``test=status_age``, with a global port that comes alive
   * - R8
     - With a 64 um core and centred 42 um SRAMs, the rows below the SRAMs
       hold 11 um, about 300 usable tracks. All 320 bus bits cross every cut
       between pipe 0 and pipe 3, so that band overflows before any capture
       logic is routed.
     - Serious
     - The status bus runs east-west on M6 across the SRAM band, over the
       SRAMs and the pipe logic. The M6 straps leave at least 400 tracks of
       that band free.
     - Global-route congestion of the placed runs (run records
       ``place_first`` and ``place_outline``)
   * - R9
     - Routers A, B and C of one group each list their own global link to
       group G (2 hops) and their links to the other two (3 hops) as
       minimal exits. With the global links busy and the local links idle,
       a packet goes from A to B to C and back to A on VC 0, and the group
       deadlocks once the buffers of the loop fill.
     - Serious
     - Outside its destination group, a request that arrived on a local
       port may leave only on a global port, so each packet makes at most
       one local hop per group and VC.
     - ``test=local_hop``, and a check of every response in every run
   * - R10
     - Final drop. A gateway's only minimal exit to a group is its own
       global link. When the link dies, the ordered packets of one flow take
       the detour with the lowest score, so consecutive packets leave on
       different exits and can overtake one another.
     - Serious
     - The ordered detour follows the hash alone: table slot 4+h[0], then
       5-h[0], then the first open global port from a start given by the
       hash.
     - ``test=ordered_detour`` of the final drop, and the flow check of
       every run of the final drop
   * - R11
     - Final drop. A flow on hash slot 1 moves to slot 2 when the exit of
       slot 1 dies. The exit comes back and the flow returns to it at once,
       ahead of its packets still queued on slot 2.
     - Serious
     - A down bit per port, set by a dead status or by a reroute and cleared
       only by software, keeps ordered flows off the exit until they have
       drained.
     - ``test=ordered_recover`` of the final drop, and the flow check of
       every run of the final drop
   * - R12
     - Revision 1.1. The copies add 381 flip-flops (base) and 591 (final
       drop) at 0.36 um2, which takes the final drop's scan-inserted
       netlist from 46.4% to 48.2%, over the 47% starting utilization, and
       the base from 43.6% to 44.8%, in a frozen outline.
     - Serious
     - The seed is not copied, since the LFSR reloads from the bus data
       register (289 and 499 flip-flops). The excess over 43.5% and 47% is
       stated as the cost of routability, with each revision's measured
       utilization, and no unit is shrunk.
     - ``make check-floorplan`` on each revision's placement, figures in
       the revision's run record
   * - R13
     - Revision 1.1, final drop. A read of DOWN_LO committing at ``Et+6``,
       the edge of a preceding clear, would return the bits just cleared.
     - Minor
     - None needed once stated: a register write commits at ``Et+3``, the
       next header comes in ``t+5`` and a read commits at ``Et+8`` or later.
       The decoder's timing is given in section 2.5 of that plan.
     - ``make directed-final``, clear followed at once by a read
   * - R14
     - Revision 1.1. The bound "next data word at ``t+6``" that the read-back
       and the clear data rest on was not derived.
     - Minor
     - Section 2.5 gives the answer timing of a register write and the
       edges at which the pipes' bus data registers load.
     - ``make directed``, ``make directed-final``, back-to-back packets
   * - R15
     - Final drop. The plan said the down mask is registered twice but
       counted one 64-bit register.
     - Minor
     - One new register; the second use is the existing draw mask. Text
       corrected in the final drop's plan of both releases.
     - Final drop plan, section 2
   * - R16
     - Revision 1.1, final drop. The plan's register count still put the
       latch in the decoder, 210 flip-flops short.
     - Minor
     - Count rewritten with the latch in every pipe's copy.
     - Final drop plan, section 2
   * - R17
     - Revision 1.1. The chains were said to grow by about 32, which counts
       four copies added rather than three.
     - Minor
     - About 18 (base) and 31 (final drop); measured lengths come from the
       stitch.
     - ``make check-floorplan`` on revision 1.1's first placement: chains
       of 406 to 407 flip-flops (base, 387 to 390 before) and 442 to 444
       (final drop, 411 to 412 before)
   * - R18
     - Revision 1.1. A reload strobe behind SEED's clock gate would stay at
       1 and reload the LFSR at every edge.
     - Minor
     - The reload strobe is a flip-flop of its own with no gate.
     - ``make directed``, SEED write; every bench run that writes SEED
   * - R19
     - Revision 1.1. The read-back path from pipe 0's copy to the decoder
       was not among the nets that cross an SRAM column.
     - Minor
     - The read multiplexer sits in pipe 0 and returns 32 bits; the decoder
       is held in pipe 0's strip, so the path crosses no column.
     - Net census over pipe 0's east SRAM column, first attempt of
       revision 1.1
   * - R20
     - The specification gated every stage register of a pipe, while the
       final drop's plan said the gather-stage registers load every cycle.
     - Minor
     - Section 3.3 names the gated registers; the registers into the
       gather stage load every cycle.
     - Block Specification, section 3.3
   * - R21
     - The final drop's plan cited finding R6 for the ordered rules, the
       specification R10 and R11.
     - Minor
     - Both cite R10 and R11, in both releases.
     - Final drop plan, section 1
   * - R22
     - The spare stage skipped every input whose type is not signal, and
       the library marks a flip-flop's CLK as a clock pin. All 52 spare
       flip-flops were left with open clock pins, and the tree builder
       saw 6,586 sinks.
     - Serious
     - Clock pins are put on ``clk`` before the tree, which places them on
       its leaves (6,636 sinks).
     - ``make spare-check`` (52 failures on the first layout, none now);
       cases ``tied_clock`` and ``root_clock``
   * - R23
     - The floorplan check counted the spare flip-flops as scan flops and
       failed the final drop's placement with 6,586 of 6,638 flops chained.
     - Minor
     - Spare flip-flops are counted apart.
     - Chain lines of ``make check-floorplan-final``
   * - R24
     - A status-band cluster at x = 151 um, under a double SRAM column, had
       0.54 free M2, 0.27 free M4 and 0.14 free M6 tracks per gcell, with
       421, 516 and 600 of its 702 gcells full on those layers.
     - Minor
     - The status band is left bare under the double columns, and the
       clusters stand where release 1.0.1's routing left free tracks. The
       free tracks of every layer at each cluster are tabled.
     - ``make spare-table`` (free tracks by cluster)
   * - R25
     - The spare check passed a spare flip-flop on the clock port's net,
       ahead of the tree, or on an inverted leaf.
     - Minor
     - A spare's clock must come from a buffer on a leaf that also clocks
       registers of the design.
     - Case ``root_clock`` of ``make spare-check-fails``
   * - R26
     - A register built from a spare is on no scan chain, so its set and
       clear terms are not scan-tested.
     - Minor
     - Section 4.5 gives the stitch that the change itself makes and the
       chain table that it updates. The metal revision stitches its five
       flip-flops (R31).
     - ``make scan-shift`` on the metal revision's layout
   * - R27
     - A sticky flag set from four pipes needs two address decodes and a
       four-way OR, which the first kinds built only from NAND3 and NOR3
       chains; and sign-off had not seen 52 extra registers and 572 gates
       with constant outputs.
     - Minor
     - An AND4 and an OR4 join each cluster. The final drop's whole
       sign-off runs on the layout with spares.
     - Sign-off of the final drop, release 1.2 (run record Spare Cells)
   * - R28
     - The specification put the configuration unit at the west end
       (placed at x = 57 to 186 um), gave the base revision's chains for
       both, compared cell counts of two runs, and measured the reach to
       cluster centres only.
     - Minor
     - Sections 3.5, 4.2 and 4.5 corrected; the reach is given with the
       clusters' extent.
     - Block Specification, sections 3.5, 4.2 and 4.5
   * - R29
     - The change asked for ID 0x5243_0101, which the final drop already
       reports, so software could not tell the two revisions apart.
     - Serious
     - The metal revision reports 0x5243_0102 (datasheet, sections 5.6 and
       9).
     - ``no_route``; ``make eco1-bench-fails`` (the run fails on the final
       drop's RTL on the ID)
   * - R30
     - The final drop's bench fails on the changed RTL: its ID check, the
       STATUS value 0x3 expected after a parity error (whose no-route answer
       now sets bit 2 too) and every random STATUS read, which compares bit 2.
     - Serious
     - The bench patch models the flag cycle by cycle, expects the new ID
       and bit 2 after a parity error, and adds the ``no_route`` run.
     - ``make eco1-bench-runs``; bench of the sign-off of ``rce_eco1``
   * - R31
     - The plan left the five new flip-flops on their ties, off the scan
       chains, against section 4.5, so their set and clear terms had no scan
       test and a capture of ``packet_low[2]`` read a flop that no pattern
       controls.
     - Serious
     - Each new flip-flop joins the chain link ahead of the nearest chain
       flop on its own clock leaf, with that flop's ``scan_en`` leaf net, and
       the chain table gains it with one more inversion.
     - ``make scan-shift`` on the metal revision; hold in the ``shift`` mode
       of its sign-off
   * - R32
     - Each pipe's ``response_valid`` register sits at the north edge, up to
       200 um from the configuration unit, twice the longest parity-error
       path, and a metal change has only x1 and x2 cells to drive it.
     - Minor
     - The new logic is placed by logic depth, so the late clear and read
       terms pass few cells near their sources and the early pipe terms take
       the long wires. Only the pipes' new terms cross the block.
     - Setup, slew and load at SS in the sign-off of ``rce_eco1``; paths
       through the change in its run record
   * - R33
     - ``route_found`` may not exist as one net of the routed netlist, and
       the plan's pipe clusters are up to 45 um from each pipe's select
       output logic.
     - Minor
     - The patch script looks for a net equal to each reference net and
       proves it by SAT; each pipe's flip-flop is the spare nearest the
       driver of its data.
     - Patch report of ``make eco1-patch`` (each ``response_found`` takes an
       existing net, no gate)
   * - R34
     - New short paths (the clear and reset terms, a flag's own loop and the
       new scan links) may miss hold at FF, and only spare buffers can delay
       them.
     - Minor
     - Scan links stay on one clock leaf. Hold at FF is judged in both modes.
     - Hold at FF in both modes of the sign-off of ``rce_eco1``
   * - R35
     - ``make spare-check`` fails on every spare that a change uses, since it
       wants their inputs tied and outputs open.
     - Minor
     - The check takes the change's patch and holds each used pin to the net
       that the patch names, and every other spare to the old rules.
     - ``make spare-check-eco1``; ``spare-check-eco1-fails`` (the same layout
       without the patch)
   * - R36
     - The datasheet defines the no-route answer by the own port number, the
       RTL by the select stage's ``route_found``. While a write of ENGINE
       takes effect the two can differ.
     - Minor
     - Section 9.1 leaves the flag free for such a response, as the window
       of section 5.5 leaves the response.
     - Scoreboard of the ``no_route`` and ``mix`` runs, which allow either
       value in that window
   * - R37
     - The parity flag of a lookup sets one cycle before its no-route flag,
       so a clear of both bits can meet one and not the other.
     - Minor
     - Section 9.1 says so.
     - ``no_route`` (bits 1 and 2 cleared in both orders)

2. Note on static IR drop
=========================

Static IR drop was found borderline rather than failing. Each back-to-back
SRAM pair draws 6 mW in 33 by 42 um. With the package bumps modelled as
single points at a 50 um pitch the drop reads about 4%, and with 16 um pads
on the M9 straps about 2.3 to 2.8%. The plan states the pad model. The first
static IR-drop run of the routed block must confirm it.
