..
   --------------------------------------------------------------------------
   interface.rst : ports, registers and routing rules of rce
   --------------------------------------------------------------------------

==========================================
Route-Compute Engine: Interface Datasheet
==========================================

1. Overview
===========

The route-compute engine ``rce`` serves 16 ports of a 64-port dragonfly
switch. Each ingress tile sends a 40-bit route request and receives a 16-bit
response naming an output port and a virtual channel (VC). Port ``i`` of the
engine is switch port ``engine_base*16+i`` and is served by pipe ``i/4``.
Each of the four pipes completes one lookup per cycle.

All timing in this document counts rising edges of ``clk``. Cycle ``k`` ends
at edge ``Ek``. A transfer on a valid/ready interface happens in cycle ``k``
when valid and ready are both 1 at ``Ek``. A register written at ``Ek`` shows
its new value in cycle ``k+1``.

2. Ports
========

2.1 Port list
-------------

The top-level ports are listed in the following table.

================  =====  =====  ====================================================
Port              Dir    Width  Description
================  =====  =====  ====================================================
clk               in     1      Core clock, 1.042 GHz; the scan clock in scan shift
rst_n             in     1      Reset, active low, asynchronous to ``clk``
req_valid         in     16     Request valid, one bit per port
req_data          in     640    Request word of port ``i`` at ``[40i+39:40i]``
req_ready         out    16     Request ready, one bit per port
rsp_valid         out    16     Response valid, one bit per port
rsp_data          out    256    Response word of port ``i`` at ``[16i+15:16i]``
xbar_status       in     512    Status byte of switch port ``j`` at ``[8j+7:8j]``
cfg_in_valid      in     1      Configuration stream in, valid
cfg_in_last       in     1      Last word of a packet
cfg_in_data       in     32     Configuration word
cfg_in_ready      out    1      Configuration stream in, ready
cfg_out_valid     out    1      Configuration return stream, valid
cfg_out_last      out    1      Last word of an answer
cfg_out_data      out    32     Answer word
cfg_out_ready     in     1      Configuration return stream, ready
test_mode         in     1      1 in every test mode, 0 in functional operation
scan_en           in     1      Scan shift enable
scan_in           in     16     Scan chain inputs
scan_out          out    16     Scan chain outputs
================  =====  =====  ====================================================

2.2 Request word
----------------

The request word has the fields below. Bit 31 is ignored.

=======  ================  ===================================================
Bits     Field             Meaning
=======  ================  ===================================================
8:0      ``dst_group``     Destination group
13:9     ``dst_router``    Destination router within the group
17:14    ``dst_endpoint``  Destination endpoint at that router
20:18    ``tclass``        Traffic class, not used for routing
21       ``ordered``       Ordered-delivery class (see section 8)
23:22    ``cur_vc``        VC on which the packet arrived
24       ``reroute``       Re-issue after the chosen exit died
30:25    ``dead_port``     The exit that died, valid with ``reroute``
39:32    ``tag``           Returned unchanged in the response
=======  ================  ===================================================

2.3 Response word
-----------------

The response word is ``{tag[7:0], vc[1:0], out_port[5:0]}``. When no exit is
eligible, ``out_port`` is the requesting port's own switch port number and
``vc`` is ``cur_vc``. No route uses that port, so the tile treats it as "no
route", holds the packet and re-issues the request later.

2.4 Status byte
---------------

The status byte of switch port ``j`` is
``{credits[2:0], load[3:0], alive}``. The engine reduces it to an alive bit
and a 4-bit cost:

.. code-block:: text

   cost = min(15, load + ((7 - credits) >> 1))

3. Request and response timing
==============================

3.1 Handshake
-------------

``req_ready[i]`` is a registered output, forced low while the internal reset
is asserted. Port ``i`` holds at most one accepted request that the intake has
not yet granted. ``req_ready[i]`` is 1 in cycle ``k+1`` exactly when, after
``Ek``, that holding register is empty, ``CTRL.enable`` is 1, the clearing
sweep has finished and the internal reset is deasserted. A request granted in
cycle ``g`` therefore lets the port accept again in cycle ``g+1``.

Responses have no ready signal. ``rsp_valid[i]`` is high for one cycle per
response. Responses of one port return in request order.

3.2 Intake
----------

Each pipe grants at most one of its four ports per cycle. A port is
requesting in cycle ``g`` when its holding register is full. The grant goes
to the first requesting port at or after the pipe's round-robin pointer, in
the order ``4p``, ``4p+1``, ``4p+2``, ``4p+3`` cyclically. After a grant to
local port ``k`` (0 to 3) the pointer becomes ``(k+1) mod 4``. The pointer
is 0 after reset. No port is granted in a cycle in which the pipe's tables
are accessed by the configuration unit (section 5.4) or swept.

3.3 Pipeline and latency
------------------------

A request granted in cycle ``g`` is answered with ``rsp_valid`` high in cycle
``g+5``. Without contention a request accepted in cycle ``c`` is granted in
cycle ``c+1`` and answered in cycle ``c+6``, a latency of six cycles.

============  ============  ==========================================================
Stage         Registered    Work
============  ============  ==========================================================
Port          ``Ec``        Request captured in the port's holding register
Intake        ``Eg``        Round-robin grant, SRAM address, local-table index
Table         ``Eg+1``      Route-table entry and local-table entry registered
Gather        ``Eg+2``      Random candidates drawn, each candidate's status gathered
Select        ``Eg+3``      Minimum score, VC, response word
Return        ``Eg+4``      Response registered at the port, visible in cycle ``g+5``
============  ============  ==========================================================

3.4 Status age
--------------

The status on ``xbar_status`` in cycle ``s`` is captured at ``Es`` and copied
into every pipe at ``Es+1``. A lookup granted in cycle ``g`` uses the status
of cycle ``s = g`` for every candidate, random candidates included. The
response to that lookup appears in cycle ``g+5``, so a response in cycle
``r`` reflects the status on the pins in cycle ``r-5``. The status age at the
select is the number of edges from capture to the select register,
``(g+3) - s = 3``.

4. Routing rules
================

4.1 Notation
------------

The rules below use these names for one lookup.

================  =============================================================
Name              Meaning
================  =============================================================
``own``           ``{engine_base, i}``, the requesting port's switch port
``alive[j]``      Alive bit of switch port ``j`` from the status of cycle ``g``
``cost[j]``       Cost of switch port ``j`` from the same status
``global[j]``     Bit ``j`` of the GLOBAL_LO and GLOBAL_HI registers
``excluded[j]``   ``j == own``, or ``reroute == 1`` and ``j == dead_port``
``terminal[j]``   ``((j - terminal_base) mod 64) < 16``, a terminal port of this router
``local[j]``      Neither ``global[j]`` nor ``terminal[j]``, a link to another router of the group
``terminal_in``   ``terminal[own]``
``local_in``      ``local[own]``, the request arrived from another router of this group
``source``        ``terminal_in`` and ``cur_vc == 0``
================  =============================================================

4.2 Destination in this group
-----------------------------

When ``dst_group`` equals LOCATION.group, there is exactly one candidate.

* If ``dst_router`` equals LOCATION.router, the candidate is the terminal
  port ``(terminal_base + dst_endpoint) mod 64``.
* Otherwise the candidate is the port of local-table entry ``dst_router``.
  An entry with its valid bit clear gives no route.

The candidate is eligible when ``alive`` is set and it is not ``excluded``.
The response VC is chosen from ``cur_vc`` to 3 by the pipe's rotating VC
pointer ``vp`` (2 bits, 0 after reset):

.. code-block:: text

   vc = cur_vc + (vp mod (4 - cur_vc))

The pointer advances by one (mod 4) after every lookup of this kind that
finds its candidate eligible, and only then. Each pipe has its own pointer,
used in the order in which that pipe grants its lookups.

4.3 Destination in another group
--------------------------------

When ``dst_group`` differs from LOCATION.group, the candidates come from the
route-table entry of ``dst_group`` and from the random draw. An entry whose
valid bit is clear, or whose parity is wrong, gives no route. A parity error
also sets STATUS.parity_error.

The candidates occupy slots in this order.

=====================  ======================  ==========================================
Slots                  Kind                    Port and hop count
=====================  ======================  ==========================================
0 to 3                 Minimal                 Entry exits 0 to 3
4 and 5                Non-minimal, table      Entry exits 4 and 5
6 to ``3+N``           Non-minimal, random     Random draw ``k = slot-6``, ROUTING.random_hops
=====================  ======================  ==========================================

``N`` is the parameter ``NONMIN_CANDIDATES`` (2 to 6, 6 in this build), so a
lookup has ``4+N`` slots and ``N-2`` random draws.

A table slot (0 to 5) is usable when its hop count is not 0, its table alive
bit is set, ``alive[port]`` is set, the port is not ``excluded``, its VC
window is not empty, and the port is global if ``local_in`` holds. The
window is empty only for a global port when ``cur_vc`` is 3. A random slot is usable when its draw found a port,
ROUTING.random_hops is not 0 and ``cur_vc`` is at most 2.

A request with ``local_in`` has made its local hop in this group on its
current VC, so it leaves on a global port, minimal or not. Without this rule
three routers of one group that list each other as minimal exits can pass
packets round a loop on one VC, and the group deadlocks once the loop's
buffers fill. In the destination group the local table names one router,
so no loop can form there.

Minimal slots are eligible when usable. Non-minimal slots are eligible when
usable and non-minimal routing is on:

.. code-block:: text

   any_minimal = some minimal slot is eligible
   nonmin_on   = source or (not any_minimal and cur_vc <= 1)

When ``source`` holds, non-minimal paths are weighed against minimal ones by
load. Otherwise they serve only as a detour when no minimal exit is eligible.

4.4 Score and choice
--------------------

Each eligible slot has a score:

.. code-block:: text

   score = (cost[port] + 1) * hops                  slots 0 to 3
   score = (cost[port] + 1) * hops + nonmin_bias    slots 4 and up

The lowest score wins. A tie goes to the lowest slot number, so a minimal
candidate wins a tie against a non-minimal one. With no eligible slot the
response is the no-route answer of section 2.3.

The response VC is ``cur_vc + 1`` when the chosen port is global and
``cur_vc`` otherwise. A route therefore changes VC only at a group change and
uses VC 0 to 3: one non-minimal global hop, one minimal global hop and one
detour.

4.5 Random draw
---------------

Each pipe has a 32-bit Galois LFSR. The lookup granted in cycle ``g`` uses the
LFSR value ``L`` that the pipe holds for its next lookup, and the LFSR then
steps once. It steps once for every granted lookup, whatever the request.

.. code-block:: text

   step(L) = (L >> 1) ^ (L[0] ? 32'h8020_0003 : 0)

Draw ``k`` (0 to ``N-3``) starts at port ``s = L[6k+5:6k]`` and takes the
first port ``q`` in the order ``s, s+1, ..., s+63`` (mod 64) for which
``global[q]`` and ``alive[q]`` are set and ``q`` is not ``excluded``. If no
port qualifies, the draw finds none. The status used is the lookup's own
(section 3.4).

After reset, and whenever SEED is written, pipe ``p`` loads its LFSR with
SEED rotated left by ``8p`` bits. An all-zero value stays zero, so every
draw then starts at port 0.

5. Configuration
================

5.1 Streams
-----------

Configuration packets arrive on the ``cfg_in`` stream, one 32-bit word per
transfer, with ``cfg_in_last`` set on the last word of each packet. Every
packet is answered by exactly one packet on the ``cfg_out`` stream, with
``cfg_out_last`` on its last word. Packets are handled one at a time. The
decoder accepts the header of the next packet only after the previous answer
has been sent completely. ``cfg_in_ready`` is low from the cycle after a
packet's last word is accepted, and is 1 again in the cycle after the
answer's last word is taken. ``cfg_out_valid`` stays high and the answer
word stays unchanged until ``cfg_out_ready`` takes it.

5.2 Packets
-----------

The header word of a request packet has these fields.

=======  ================================================================
Bits     Field
=======  ================================================================
31:28    Opcode
27:26    Pipe, which copy a table read returns
25:16    Ignored
15:0     Address: register address, group (0 to 511) or router (0 to 31)
=======  ================================================================

The opcodes and their lengths are listed below. Table writes go to all four
pipes' copies in the same cycle.

========  ===============  =======  ============================================================
Opcode    Name             Words    Data words
========  ===============  =======  ============================================================
1         ``REG_WRITE``    2        Register value
2         ``REG_READ``     1        None
3         ``ROUTE_WRITE``  3        Entry bits 31:0, then entry bits 63:32
4         ``ROUTE_READ``   1        None
5         ``LOCAL_WRITE``  2        ``{valid, port[5:0]}`` in bits 6:0, bits 31:7 ignored
6         ``LOCAL_READ``   1        None
========  ===============  =======  ============================================================

5.3 Answers and errors
----------------------

An answer starts with a header word. A successful read follows it with its
data words: one for ``REG_READ`` and ``LOCAL_READ`` (local entry in bits 6:0,
bits 31:7 zero), two for ``ROUTE_READ`` (bits 31:0, then 63:32). Every other
answer is the header alone.

=======  ===============================================
Bits     Field of the answer header
=======  ===============================================
31:28    Opcode of the request
27:26    Pipe field of the request
25:20    Zero
19:16    Result code
15:0     Address field of the request
=======  ===============================================

The result codes are checked in the order of the table. A packet with any
error writes nothing.

=====  ===============  ==========================================================================
Code   Name             Cause
=====  ===============  ==========================================================================
0      ``OK``           The packet was carried out
1      ``BAD_OPCODE``   Opcode 0 or 7 to 15
2      ``BAD_LENGTH``   ``cfg_in_last`` came before the opcode's last word, or not on it
3      ``BAD_ADDRESS``  Register address not in the map, a write to ID, group above 511, router above 31
=====  ===============  ==========================================================================

A packet with a bad opcode, or whose expected last word arrives without
``cfg_in_last``, is discarded word by word up to and including the next word
with ``cfg_in_last`` set, and then answered. A packet whose last flag comes
early is answered after that word. After a reset the first word accepted is
taken as a header, so the stream is in step again after the next word that
carries ``cfg_in_last``.

Let the last word of a packet, the one with ``cfg_in_last``, be accepted in
cycle ``t``. The answer header is valid from cycle ``t+4`` for a register
packet or any packet answered with an error, and from cycle ``t+8`` for a
table packet.

5.4 Table access timing
-----------------------

Let the last word of a table packet be accepted in cycle ``t``. The tables
are read or written in a single cycle ``a`` with ``t+1 <= a <= t+8``, and no
port of any pipe is granted in cycle ``a``. A table packet answered with an
error has no cycle ``a``, so no grant is lost. A lookup granted before ``a``
sees the old entry and one granted after ``a`` sees the new one. Seen from
the ports, a response in cycle ``t+5`` or earlier reflects the old entry, a
response in cycle ``t+14`` or later reflects the new entry, and a response in
between may reflect either. The answer's header is sent after cycle ``a``.

5.5 Register access timing
--------------------------

A register write whose data word is accepted in cycle ``t`` takes effect in
one cycle between ``t+4`` and ``t+8``. Responses in cycle ``t+5`` or earlier
use the old value, and responses in cycle ``t+14`` or later the new value.
For a response in between, each use of a field by its lookup may take the
old value or the new one, and two uses in the same lookup can differ. For
example, a GLOBAL bit can be old for a random draw and new for a table slot
or for the response VC, and ENGINE can be old for the no-route decision and
new for the port that the no-route response names. When CTRL.enable is
cleared, ``req_ready`` falls within the same bounds, and every request
already accepted is still answered.

A ``REG_READ`` whose last word is accepted in cycle ``t`` returns the
register as it stands in cycle ``t+3``, so it reflects every write whose
answer came before it. A read of DOWN_LO or DOWN_HI returns the bits that a
lookup granted in cycle ``t+2`` sees (section 8.2), which cover the events
of cycles up to ``t+1``.

5.6 Register map
----------------

All registers are 32 bits. Bits not listed read as 0 and ignore writes.

=======  ==========  ======  ===============  ===========================================================
Addr     Name        Access  Reset            Fields
=======  ==========  ======  ===============  ===========================================================
0x00     CTRL        RW      0                [0] enable: routing on, ports may accept requests
0x01     STATUS      RO/W1C  0                [0] sweep_done (RO), [1] parity_error (write 1 to clear),
                                              [2] no_route (write 1 to clear), metal revision only
0x02     ENGINE      RW      0                [1:0] engine_base
0x03     LOCATION    RW      0                [8:0] group, [20:16] router
0x04     TERMINAL    RW      0                [5:0] terminal_base, first terminal port of this router
0x05     GLOBAL_LO   RW      0                [31:0] global ports 31 to 0
0x06     GLOBAL_HI   RW      0                [31:0] global ports 63 to 32
0x07     ROUTING     RW      0                [5:0] nonmin_bias, [9:8] random_hops
0x08     SEED        RW      0x0000_0001      [31:0] LFSR seed; a write reloads every pipe's LFSR
0x09     DOWN_LO     RO/W1C  0                [31:0] down bits of ports 31 to 0 (section 8.2),
                                              final drop and metal revision only, BAD_ADDRESS
                                              in the base revision
0x0A     DOWN_HI     RO/W1C  0                [31:0] down bits of ports 63 to 32 (section 8.2),
                                              final drop and metal revision only, BAD_ADDRESS
                                              in the base revision
0x0F     ID          RO      see below        Engine identity and revision
=======  ==========  ======  ===============  ===========================================================

A parity error in the same cycle as a write that clears STATUS.parity_error
leaves the flag set.

ID reads 0x5243_0100 in the base revision, 0x5243_0101 in the final drop
(section 8.1) and 0x5243_0102 in the metal revision (section 9). STATUS bit
2 reads 0 in the base revision and the final drop.

5.7 Table formats
-----------------

A route-table entry is 64 bits. Exit ``k`` (0 to 5) occupies bits
``[9k+8:9k]`` as ``{hops[1:0], alive, port[5:0]}``. Exits 0 to 3 are the
minimal exits, 4 and 5 the preferred non-minimal exits.

=======  ==============================================================
Bits     Field
=======  ==============================================================
53:0     Exits 0 to 5
54       Valid
62:55    Reserved, stored and returned, covered by parity
63       Parity, chosen so that the 64 bits have even parity
=======  ==============================================================

A local-table entry is ``{valid, port[5:0]}``. Group ``g`` is held at
address ``g[7:0]`` of SRAM bank ``g[8]`` in every pipe.

6. Reset, sweep and test inputs
===============================

6.1 Reset
---------

``rst_n`` passes a two-flop synchronizer. The internal reset is asserted from
the second rising edge after ``rst_n`` falls until the second rising edge
after it rises, and ``m`` denotes the first cycle after it. The clock must
run during reset. While the internal reset is asserted, ``req_ready``,
``cfg_in_ready``, ``rsp_valid`` and ``cfg_out_valid`` are 0. A reset drops
every request in flight and every configuration packet in progress without
an answer. Registers return to their reset values, both pointers of every
pipe return to 0, the LFSRs reload from the SEED reset value and every
local-table entry becomes 0 (valid clear, port 0), so ``LOCAL_READ`` returns
0 until the entry is written. The ingress tiles and the management tile are
reset with the engine.

6.2 Clearing sweep
------------------

After each reset the configuration unit writes zero to every address of all
eight SRAMs, one address of both banks of every pipe per cycle. The sweep
starts in cycle ``m`` and takes 256 cycles. An all-zero entry has its valid
bit clear and correct parity. STATUS.sweep_done and ``cfg_in_ready`` are 1
from cycle ``m+258``. ``req_ready`` stays low until then, and rises only
after CTRL.enable has been written to 1.

6.3 Test inputs
---------------

While ``test_mode`` is 1 the SRAM enables are held off, so scan shift cannot
write the tables. ``test_mode`` must be 0 before ``rst_n`` rises and must
stay 0 in functional operation, because a sweep run with ``test_mode`` at 1
writes nothing but still sets STATUS.sweep_done. ``scan_en`` must be 0 in
functional operation. The scan chains are inserted in the layout. In the RTL
``scan_out`` is 0.

7. Ordering where requests meet
===============================

The outcomes of requests that meet on one resource are summarized below.

===================================================  ==============================================================
Case                                                 Outcome
===================================================  ==============================================================
Ports of one pipe requesting in one cycle            Round-robin order of section 3.2
Ports of different pipes                             Independent, one lookup per pipe per cycle
Lookups of one pipe and the LFSR and VC pointer      Used in grant order, one step per lookup (sections 4.2, 4.5)
Table write and a lookup of the same entry           Old or new entry by the window of section 5.4
Table read and a lookup                              The lookup is not disturbed, the read returns the stored entry
Register write during traffic                        Window of section 5.5, free inside it
Two configuration packets                            Strictly in order, one answer each, in order
Parity error and a clear of the flag in one cycle    The flag stays set
Reset in mid-traffic                                 Requests in flight dropped without a response
Reset in mid-packet                                  Packet dropped without an answer, stream resynchronized at last
Clearing sweep                                       No request or packet is accepted until it ends
Down bit set and cleared in one cycle (final drop)   The bit stays set (section 8.2)
No-route response and a clear of STATUS.no_route     The flag stays set (section 9.1)
===================================================  ==============================================================

8. Final drop: ordered delivery
===============================

8.1 Rules
---------

The base revision ignores the ``ordered`` bit. The final drop changes the
routing of requests with ``ordered`` set, as follows, and reports ID
0x5243_0101. An ordered flow is the set of ordered requests of one engine
port ``i`` with one ``cur_vc`` to one destination ``{dst_group, dst_router,
dst_endpoint}``. Requests that differ only in ``cur_vc`` can take different
exits, because the VC window of a global exit and the detour depend on it.
Each flow keeps one exit for as long as that exit is alive and software
clears the down bits by the rule of section 8.2, so its packets cannot
overtake one another.

* In another group, a slot whose port is down (section 8.2) is not usable
  for an ordered request. Only the minimal slots 0 to 3 are weighed, and
  the minimal exit is chosen by a hash, not by score:

  .. code-block:: text

     h = (dst_group[1:0] ^ dst_group[3:2] ^ dst_group[5:4] ^ dst_group[7:6]
          ^ {1'b0, dst_group[8]} ^ dst_router[1:0] ^ dst_router[3:2]
          ^ {1'b0, dst_router[4]} ^ dst_endpoint[1:0] ^ dst_endpoint[3:2]
          ^ i[1:0] ^ i[3:2])

  Slot ``h`` is taken if it is eligible, else the first eligible slot of
  ``h+1``, ``h+2``, ``h+3`` (mod 4).

* When no minimal slot is eligible and ``cur_vc`` is at most 1, the request
  takes a detour chosen by the hash alone, with neither load nor the LFSR.
  The first of these that qualifies is taken: table slot ``4 + h[0]``, table
  slot ``5 - h[0]``, then the first port ``q`` in the order ``d, d+1, ...,
  d+63`` (mod 64) for which ``global[q]`` and ``alive[q]`` are set, ``q`` is
  not down and not ``excluded``, where

  .. code-block:: text

     d = dst_group[5:0] ^ {dst_group[8:6], dst_router[4:2]}
         ^ {dst_router[1:0], dst_endpoint[3:0]} ^ {i[3:0], 2'b00}

  A table slot qualifies when it is usable. The port scan qualifies only
  when ROUTING.random_hops is not 0 and ``cur_vc`` is at most 2. With none
  of them the response is the no-route answer of section 2.3.

* The response VC of an ordered request in another group follows section
  4.4. In the destination group it is ``cur_vc``, and the rotating VC
  pointer does not advance.

8.2 Down latch
--------------

The engine keeps one down bit for each switch port in the registers
DOWN_LO (0x09, ports 31 to 0) and DOWN_HI (0x0A, ports 63 to 32), which
read the bits and clear each bit written with 1 (W1C). Bit ``j`` is set by
the status of every cycle ``s`` in which ``alive[j]`` is clear, and by every
lookup granted in a cycle ``s``, in any pipe, with ``reroute`` set and
``dead_port`` equal to ``j``. A lookup granted in cycle ``g`` sees port
``j`` as down when such an event of a cycle ``s`` before ``g`` has set the
bit and no clear of it has taken effect in a cycle after ``s`` and before
``g``. A clear written by a ``REG_WRITE`` whose last word is accepted in
cycle ``t`` takes effect in cycle ``t+5``, inside the window of section 5.5.
A lookup granted in cycle ``t+5`` therefore still sees the bits that the
clear removes, and an event of cycle ``t+5`` leaves its bit set. Reset
clears the bits. The status of the last cycle of the internal reset,
``m-1``, already sets them, and the status of earlier cycles does not.

Unordered requests ignore the down bits. The engine keeps no state for each
flow, so when a bit is cleared every ordered flow that the bit kept off the
port moves onto it. Software therefore clears a port's bit only once the
port is alive again and every ordered flow that the bit has kept off the
port has drained, whether that flow moved away from the port or started
while the bit was set. Otherwise a flow can return to the port while its
earlier packets are still queued on another exit. At bring-up every port
that was not yet alive is down, so software clears both registers once the
links are up, before ordered traffic starts.

9. Metal revision: no-route flag
================================

The metal revision is the final drop with one change, made in metal and
vias alone on the final drop's layout: STATUS bit 2 and ID 0x5243_0102.
Routing, response timing, pins and every other register are those of the
final drop.

9.1 STATUS.no_route
-------------------

STATUS bit 2, ``no_route``, is read-only, cleared by writing 1 and 0 after
reset. It is set by every response that is the no-route answer of section
2.3, whatever its cause: no eligible slot (sections 4.2 to 4.4 and 8.1), a
table or local entry whose valid bit is clear, or a parity error. A
response that a reset drops (section 6.1) leaves the flag 0 once that reset
ends.

The flag is set at the clock edge that starts the cycle in which the
no-route response appears at its port, with ``rsp_valid`` high, so it is 1
in that cycle. A ``REG_WRITE`` of STATUS whose last word is accepted in
cycle ``t`` and whose data has bit 2 set clears the flag at the edge that
starts cycle ``t+4``, inside the window of section 5.5. A no-route response
that appears at its port in cycle ``t+4`` leaves the flag set, as for
``parity_error``. Bits 1 and 2 clear independently, each by its own data
bit. A parity error sets ``parity_error`` one cycle before its no-route
response sets ``no_route``, so a clear of both can meet the one and not the
other.

A response counts as the no-route answer by the rule that chose it, so
while a write of ENGINE takes effect (the window of section 5.5) a response
that names the new own port number may or may not set the flag.

The flag is on a scan chain. The reset that follows scan clears it.

