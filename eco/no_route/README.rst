..
   --------------------------------------------------------------------------
   README.rst : the metal revision, its patches and its metal change
   --------------------------------------------------------------------------

==================================
Metal Revision: STATUS.no_route
==================================

1. Design
=========

The metal revision is the final drop with STATUS bit 2, ``no_route``, and
ID 0x5243_0102 (Interface Datasheet, section 9). It is made on release
1.2's routed final-drop database in metal and vias: every cell keeps its
master and place, fill included, and the change rewires spare cells and
existing logic.

Each pipe's select stage gains one register, ``response_found``, loaded in
every cycle from ``route_found`` beside the response register. The top
takes ``no_route`` as the OR over the pipes of ``response_valid`` and not
``response_found``, so the flag sets at the edge that starts the cycle in
which the response appears at its port. The configuration unit's flag
``no_route_flag`` has the parity flag's form: a set wins over a clear,
the clear is a STATUS write with data bit 2, and reset clears it. The
read multiplexer returns it in bit 2 of STATUS.

Like the final drop, the change is held as two patches: ``rtl.patch`` and
``tb.patch`` go over the final drop's patched copy in ``build/final``, so
that neither the base revision nor the final drop changes. ``make
eco1-rtl`` makes the copy in ``build/eco1``.

2. Bench
========

The bench patch models the flag cycle by cycle: set in the cycle in which a
no-route response appears, cleared at the edge that starts cycle ``t+4`` of
a STATUS write whose last word is accepted in ``t``, kept by a no-route
response of cycle ``t+4``, and cleared by reset. Every STATUS read is judged
against the flag of cycle ``t+3``. Inside the window of an ENGINE write a
response that names the new own port may count either way. The ID is
checked as the literal 0x5243_0102.

The ``no_route`` run takes each pipe in turn with five causes of a no-route
answer: no eligible slot at ``cur_vc`` 2 with usable non-minimal exits, a
route entry with its valid bit clear, a local entry with its valid bit
clear, a parity error, and an ordered request with no eligible slot. For
each it checks that routed traffic leaves the flag 0, that the flag sets and
holds across routed responses of every pipe, that writes without bit 2
leave it, that a write of 4 clears it, and that bits 1 and 2 clear
independently. It moves a read across the response and a response across
the clear one cycle at a time, so that both bounds of section 9.1 are hit,
runs 1,000 cycles of random traffic with reads and clears against the
model, and resets with no-route responses in flight.

=========================  =================================================================
Target                     Passes when
=========================  =================================================================
``eco1-bench-runs``        Every run of ``designs/rce_eco1.json`` and the final drop's runs
                           that it leaves out pass in Verilator, within 40 s together
``eco1-range``             The ``ordered``, ``ordered_detour`` and ``no_route`` runs pass
                           with ``NONMIN_CANDIDATES`` set to 2 and to 6
``eco1-bench-fails``       The ``no_route`` run fails on the final drop's RTL, on the ID
                           and on the flag
``eco1-mutants``           Each of 23 mutants of the RTL patch's lines
                           (``tests/cases/no_route``) makes the ``no_route`` run fail
``eco1-bench-four-state``  The ``no_route`` run passes in the four-state simulator
=========================  =================================================================

Sign-off takes twelve bench runs at most, so ``designs/rce_eco1.json``
leaves out the final drop's ``random`` run for ``no_route``, and
``eco1-bench-runs`` runs it in CI. The reset value of the SEED reload,
whose line the patch realigns, has no mutant that a bench can catch,
since every reset loads the LFSRs from SEED's reset value anyway.

3. Metal change
===============

``make eco1-layout`` runs the four steps of the Block Specification,
section 4.6. Synthesis of the changed RTL with the flow's settings gives the
reference (``build/eco1/synth``), and ``scripts/eco_patch.py`` compares it
with the final drop's routed netlist. Five registers are added and three
are changed, and no other register or output differs.

===============================================  =============================================
Register                                         Change
===============================================  =============================================
``u_pipe0..3.u_select.response_found``           Added, data is a net that the layout has
``u_config.no_route_flag``                       Added, its set, hold and reset logic built
                                                 again from spares, each pipe's term beside
                                                 its pipe
``u_config.packet_low[0]``                       Old data AND an existing ID-read term
``u_config.packet_low[1]``                       C1 of its OA331 (``_38961_``) AND that term,
                                                 so the old data rises on an ID read
``u_config.packet_low[2]``                       C1 of its OA331 (``_38970_``) from its old
                                                 net, the flag and two existing STATUS read
                                                 terms
===============================================  =============================================

The new data of ``packet_low[1]`` and ``[2]`` enters at an input of the
gate that makes the old data, off the late path from ``cfg_in_data``, so
that path passes no new cell. Long new wires get spare buffers, so that
none breaks the slew limit and no net of the layout gains a long branch.
The five new flip-flops join the scan chains.

The metal stage routes the 77 changed nets on V1 to M6, the budget that
``make eco1-budget`` derives net by net (Block Specification, section
4.6.2), and holds every other wire. ``make eco1-layers`` compares every
layer's shapes with the final drop's and fails on a difference in M1 or
from V6 up; ``make eco1-layers-fails`` shows it failing with M6 held too.

``make eco1-patch-fails`` shows the patch proof failing on a copy of the
patch with two data nets swapped. ``make spare-check-eco1`` holds the used
spares to the patch and the rest to the spare rules, and fails on the same
layout without the patch (``spare-check-eco1-fails``). The run record Metal
Revision gives the spares used, the nets and masks changed, and the timing.
