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
failing case, and the plan was changed before any RTL was written. The last
column names the bench run or flow run that covers it. Bench runs are named
by their ``+test`` argument.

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

2. Note on static IR drop
=========================

Static IR drop was found borderline rather than failing. Each back-to-back
SRAM pair draws 6 mW in 33 by 42 um. With the package bumps modelled as
single points at a 50 um pitch the drop reads about 4%, and with 16 um pads
on the M9 straps about 2.3 to 2.8%. The plan states the pad model. The first
static IR-drop run of the routed block must confirm it.
