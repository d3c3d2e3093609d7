..
   --------------------------------------------------------------------------
   synth_candidates.rst : first synthesis and the candidate count
   --------------------------------------------------------------------------

=============================================
Run record: first synthesis, candidate count
=============================================

1. What was run
===============

The full-size RTL was synthesized at SS 0.63 V 100 C with RVT and LVT
cells, registers kept under their own names, and the functional constraints
at 959.6 ps. ``NONMIN_CANDIDATES`` was set to 2, 4 and 6 by a parameter
override of the top, in three runs on commit f38fcd3. Nothing else changed
between the runs.

2. Result
=========

The counts below come from the synthesis summary of each run. Area includes
the eight SRAMs (5,617.9 um2). The slack is the synthesis estimate with
ideal clocks, before any repair.

==========  ======  =========  ============  ==========
Candidates  Cells   Registers  Area (um2)    Worst (ps)
==========  ======  =========  ============  ==========
2           21,836  5,251      8,721.8       -73.1
4           29,626  5,928      9,650.5       -66.5
6           34,590  6,216      10,236.7      -83.2
==========  ======  =========  ============  ==========

Each pair of candidates adds a random draw to every pipe: a 64-bit cyclic
search, a 64:1 gather of its cost and a score, about 2,500 to 3,900 cells
over the four pipes. The planned 48,000 cells was an estimate. No setting in
the allowed range reaches it, and six comes nearest, so the build constant
``BUILD_NONMIN_CANDIDATES`` is 6 from commit 528b683 on. The reference model
takes the same constant.

At four candidates the placed design met setup with 50.7 ps to spare at SS,
with scan flip-flops, clock gates and 5% derates, so the synthesis estimate
above is pessimistic by about 120 ps. The gather stage holds the worst
paths at every setting.

3. Not checked
==============

The counts at 2 and 4 were not carried through placement with six
candidates' outline. The final drop's growth is measured separately.
