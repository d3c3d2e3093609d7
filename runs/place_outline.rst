..
   --------------------------------------------------------------------------
   place_outline.rst : placement on the frozen outline, from a clean clone
   --------------------------------------------------------------------------

=============================================
Run record: placement on the frozen outline
=============================================

1. What was run
===============

Both runs are the CI flow from a clean clone with an empty build folder:
synthesis with six candidates, floorplan, scan swap, global placement with
scan stitching, the checks of the placed design, the equivalence proof and
the early sign-off check. Run a used commit d68f884, run b the same flow
with the changes of commit beec780.

2. Run a
========

The outline had been derived from the cell area as placed (309 x 62 um).
The CI checks failed on four counts.

.. code-block:: text

   FAIL: unconstrained endpoint scan_out[0] ... scan_out[15]
   FAIL: supply pin scan_en_branch_0/VDD is not on a POWER net   (+ 590 more)
   FAIL: utilization 45.0%, target 43.5% within 0.5 points
   early: constrained  16 inputs have no set_input_delay: scan_in[0] ...
   early: exceptions   2 of 10 exceptions match no path in any mode

The scan ports had false paths in the functional mode, which remove no
port from the early check's demand for a delay. The buffers of the
``scan_en`` tree were made after the grid's connection step. The equivalence
failing case no longer matched, since the output driver of ``cfg_in_ready``
had been resized. The utilization moved from 43.5% to 45.0% between two
flow changes, because global placement adds about 7,100 cells (1,345 port
buffers, the ``scan_en`` tree and timing repair) that the placed figure
counts.

3. Fix
======

The scan ports keep the configuration budget in the functional mode, and
the locked limits' lack of a scan-port budget stands in ``signoff/pending``.
The stitching step runs the grid's connection rules after its buffers. The
failing case inverts the driver whatever its size. Utilization is taken on
the scan-inserted netlist, after the swap and before placement, as the
specification defines it: 5,186.0 um2, which asks for a core of 17,540 um2.
The core of 5,560 sites by 216 rows (17,510 um2) was taken.

4. Run b
========

Every check passed, including each failing case of each check.

.. code-block:: text

   ok:   utilization 43.6%, target 43.5% within 0.5 points
   ok:   550 free M6 tracks across the SRAM band, at least 400 needed
   ok:   6216 flops, every one a scan flop
   ok:   SLVT 3.0% of 41045 cells, at most 35%
   equivalence: EQUIVALENT, scan_en held at 0
   worst slack max -46.4 ps   tns -196.3 ps

===========================  ==========  ==========
Figure                       Run a       Run b
===========================  ==========  ==========
Core (um)                    307 x 60    300 x 58
Utilization, netlist         40.8%       43.6%
Utilization, placed          45.0%       47.7%
Cells placed                 41,683      41,045
Worst setup slack (ps)       not kept    -46.4
CI checks failed             4           0
===========================  ==========  ==========

A global route of the placed database, made by the placement report with
congestion allowed, left 3 tracks over capacity on 3 gcell edges (one each
on M4 and M6 in the picture's titles), against 142 in the first placement.
Its map, ``rce_place_congestion.png``, shows M6 busiest across the SRAM band,
where the status bus runs.

.. code-block:: text

   Total   resource 2253898   demand 893950   usage 39.66%   congestion 3 / 0 / 3
   [INFO GRT-0018] Total wirelength: 619401 um

The worst paths end at ``u_pipe2.u_select.response_word[0]`` from the
gather stage's score registers, through the pairwise compare of the select
stage, 46.4 ps short before the repair that follows placement. The plan
allows about 48 ps at this stage.

5. Run c
========

The whole CI script ran from a clean clone of commit 7f864ce with an empty
home folder, and passed in 14 min 46 s. The layout constraints there no
longer cap every transition at 200 ps, which had made the placer's repair
add buffers, and the placed design met setup.

.. code-block:: text

   worst slack max 23.5       rsp_valid[7] (output)
                              u_pipe1.u_select.response_word[6]   +23.9
   standard cells 38753   area 5483.2 um2   SLVT 2.7%
   [INFO GRT-9038] Overflow: 4 tracks on 4 gcell edges, 0 edges short of tracks.
   equivalence: EQUIVALENT
   early sign-off: SIGNOFF PARTIAL, sdc open in both modes (pending)

6. Not checked
==============

Hold, the clock tree, routing and every sign-off check after placement were
not run on this outline in these runs.
