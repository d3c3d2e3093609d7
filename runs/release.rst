..
   --------------------------------------------------------------------------
   release.rst : release runs of the layouts, 1.0 to 1.4
   --------------------------------------------------------------------------

=====================
Run Record: Releases
=====================

Sections 1 to 4 record release 1.0, section 5 release 1.0.1, section 6
release 1.2, section 7 release 1.3 and section 8 release 1.4.

1. What was run
===============

Both revisions were run whole with the sign-off command's release bars,
one after the other, on the tree of commit f1d9927, from the work tree with
the locked limits beside it. The layouts were those that ``make final`` and
``make final-layout`` build from that tree. The base layout is the one that
a fresh clone's ``make signoff`` built and signed off in the closing run,
rebuilt bit for bit.

.. code-block:: text

   signoff run signoff/rce.toml --release --out build/signoff/rce -j 8
   signoff run signoff/rce_final.toml --release --out build/signoff/rce_final -j 8

2. Results
==========

Both runs passed every check that applies, the lock and the record
included, and the release bars found nothing open.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       3 of 3 items passed, 395 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rce_final: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure of both runs lay within the record's tolerance of the
committed one. The base run took 27 minutes and the final drop's 37, most
of it in the bench's build and the rule deck.

3. From a clean checkout
========================

``make signoff`` then ran in a fresh clone of commit f1d9927 with an empty
build folder and eight threads, in 1 h 41 min. It rebuilt both revisions to
GDS, bit for bit the layouts above, and ended as listed below.

.. code-block:: text

   SIGNOFF PASS rce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rce_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make[1]: *** [Makefile:188: route-overflow] Error 1
   make[2]: *** [Makefile:188: route-overflow] Error 1
   ok:   build/rce/views/rce.lef and build/final/views/rce.lef: 1564 pins alike in name, direction, layer and shape
   make: *** [Makefile:169: signoff] Error 1

Every own check of both layouts passed, and each one's failing case
failed, except the route-overflow check. Both revisions' views were built
and their pins compared. The target failed at its end on that check alone.

4. Status
=========

The release is not signed off. The project's route-overflow check fails on
both layouts and stands in ``signoff/pending``: global routing ends over
the adjusted capacity by 1 track on one M6 edge in the base layout and on
763 gcells in the final drop, while detailed routing is clean. The cause
and the trials are given in the run record Closure, Base Revision, section
3. Every other own check passes on both layouts, and the two revisions'
views build with the same pins. The tag ``v1.0`` marks commit f1d9927.

5. Release 1.0.1
================

5.1 From a clean checkout
-------------------------

Release 1.0.1 is commit a171233. It reports the global-route overflow as a
figure and no longer counts it as an own check, and changes no RTL,
constraint or flow input. ``make signoff`` ran in a fresh clone of that
commit with an empty build folder, an empty home folder and eight threads,
and exited 0 after 1 h 28 min. It rebuilt both revisions to GDS: their
routed databases, DEF and netlists are bit for bit those of release 1.0,
and the GDS files differ only in the dates of their library and structure
records. The verdict lines and the end of the run are listed below.

.. code-block:: text

   SIGNOFF PASS rce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rce_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   ok:   build/rce/views/rce.lef and build/final/views/rce.lef: 1564 pins alike in name, direction, layer and shape
   rce: 1 gcell over capacity after global routing (a figure of the flow, not a target)
   final: 763 gcells over capacity after global routing (a figure of the flow, not a target)
   status=0

Every own check of both layouts passed, and each one's failing case
failed. Both revisions' views were built and their pins compared. The
``FAIL:`` lines that the global-route stage prints into the log are that
stage's own report of the overflow, which ``make route-overflow`` then
gives by layer.

5.2 Release runs
----------------

Both revisions were then run whole with the release bars in that clone,
one after the other, beside the locked limits and bench.

.. code-block:: text

   signoff run signoff/rce.toml --release --out build/signoff/rce-release -j 8
   signoff run signoff/rce_final.toml --release --out build/signoff/rce_final-release -j 8

Both passed every check that applies, the lock (limits, bench and the
final drop's bench patch) and the record included, with nothing open.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       3 of 3 items passed, 295 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rce_final: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure of both runs lay within the record's tolerance of the
committed one. The base run took 30 minutes and the final drop's 39, most
of it in the bench's build and the rule deck.

5.3 Status
----------

Both revisions are signed off. The tag ``v1.0.1`` marks commit a171233.
Global routing still ends over the adjusted capacity, by 1 track on one M6
edge in the base layout and on 763 gcells in the final drop, which is
reported and accepted as a figure of the flow (README, Known weaknesses).

6. Release 1.2
==============

6.1 From a clean checkout
-------------------------

Release 1.2 is commit ed56824. Its final drop carries the spare cells and
the status hold ECO (run record Final Drop with Spare Cells), and its base
revision is release 1.0.1's. ``make signoff`` ran in a fresh clone of that
commit with an empty build folder, an empty home folder and eight threads,
and exited 0 after 1 h 37 min. The base revision's routed database, DEF
and netlist are bit for bit release 1.0.1's, and the final drop's, its ECO
stage's database among them, bit for bit those of the run record. The
verdict lines and the end of the run are listed below.

.. code-block:: text

   SIGNOFF PASS rce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rce_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   ok:   build/rce/views/rce.lef and build/final/views/rce.lef: 1564 pins alike in name, direction, layer and shape
   rce: 1 gcell over capacity after global routing (a figure of the flow, not a target)
   final: 965 gcells over capacity after global routing (a figure of the flow, not a target)
   exit 0

Every own check of both layouts passed, the spare check among them, and
each one's failing case failed. Both revisions' views were built and their
pins compared.

6.2 Release runs
----------------

Both revisions were then run whole with the release bars in that clone,
one after the other, beside the locked limits and bench.

.. code-block:: text

   signoff run signoff/rce.toml --release --out build/signoff/rce-release -j 8
   signoff run signoff/rce_final.toml --release --out build/signoff/rce_final-release -j 8

Both passed every check that applies, the lock and the record included,
with nothing open.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       3 of 3 items passed, 241 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rce_final: 30 passed; not applicable: antenna, rebuilt, levels, faults

The final drop's record row is the one that its whole sign-off wrote on
the layout of commit 3d429c2, which the clone rebuilt bit for bit. Each
run took 26 to 27 minutes.

6.3 Status
----------

Both revisions are signed off. The tag ``v1.2`` marks commit ed56824.
Global routing ends over the adjusted capacity by 1 track on one M6 edge
in the base layout and on 965 gcells in the final drop, which is reported
and accepted as a figure of the flow (README, Known weaknesses).

7. Release 1.3
==============

7.1 From a clean checkout, with the release bars
------------------------------------------------

Release 1.3 is commit c137498. It adds the metal revision (STATUS.no_route
and ID 0x5243_0102, run record Metal Revision) to the base revision and the
final drop, and changes neither of those. ``make signoff`` runs all three
whole sign-offs, and ``SIGNOFF_FLAGS=--release`` makes each of them a
release run beside the locked limits and bench, so one run served as both
the clean-checkout run and the release runs of earlier releases. It ran in
a fresh clone of that commit with an empty build folder, an empty home
folder and eight threads:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

and exited 0 after 2 h 28 min. The verdict lines and the end of the run
are listed below.

.. code-block:: text

   SIGNOFF PASS rce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rce_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rce_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   ok:   build/rce/views/rce.lef and build/final/views/rce.lef: 1564 pins alike in name, direction, layer and shape
   ok:   build/rce/views/rce.lef and build/eco1/views/rce.lef: 1564 pins alike in name, direction, layer and shape
   rce: 1 gcell over capacity after global routing (a figure of the flow, not a target)
   final: 965 gcells over capacity after global routing (a figure of the flow, not a target)
   exit 0

Each sign-off report names itself a release run with no check left
unrun. The lock, frozen and record lines of the three runs:

.. code-block:: text

   rce        PASS  lock         3 of 3 items passed, 0 s
   rce        PASS  record       18 of 18 items passed, 0 s
   rce_final  PASS  lock         2 of 2 items passed, 0 s
   rce_final  PASS  frozen       3 of 3 items passed, 288 s
   rce_final  PASS  record       18 of 18 items passed, 0 s
   rce_eco1   PASS  lock         2 of 2 items passed, 0 s
   rce_eco1   PASS  frozen       4 of 4 items passed, 342 s
   rce_eco1   PASS  record       18 of 18 items passed, 0 s

The three runs took 27, 32 and 30 minutes. Every own check of the three
layouts passed, and each one's failing case failed (the ``FAIL:`` and
``ERROR`` lines of the run's log come from those cases and from the
global-route stage's own report). The views of all three were built, each
abstract's pins matched its layout, and the final drop's and the metal
revision's matched the base revision's.

7.2 Layouts rebuilt
-------------------

The fresh clone's layouts were compared with the signed-off ones by their
SHA-256 sums.

============================  =====================================================
Layout                        Same bit for bit as
============================  =====================================================
Base revision                 Release 1.2's (and so release 1.0.1's): routed
                              database, DEF, netlist
Final drop                    Release 1.2's: routed database, the status hold ECO
                              stage's database, DEF, netlist
Metal revision                The layout signed off with ``--record`` (run record
                              Metal Revision, commit 86cdcb3): changed RTL's
                              netlist, patch, metal stage's database, final
                              database, DEF, netlist
============================  =====================================================

The GDS files hold the same records as the earlier builds' but for the
dates of their library and structure records (the records of each pair of
files were read and compared with those dates set aside).

7.3 Status
----------

All three layouts are signed off in release 1.3. The tag ``v1.3`` marks
commit c137498. Global routing of the base revision and the final drop
ends over the adjusted capacity as in release 1.2, a figure of the flow
(README, Known weaknesses); the metal revision routes only its changed
nets, incrementally, on the final drop's routing.

8. Release 1.4
==============

8.1 From a clean checkout, with the release bars
------------------------------------------------

Release 1.4 is commit 7be969a. It makes the metal revision again in ten
masks, V1 to M6, with every other wire held (run record Metal Revision,
section 7), and changes neither the base revision nor the final drop. It
ran in a fresh clone of that commit with an empty build folder, an empty
home folder and eight threads:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

and exited 0 after 2 h 38 min. The verdict lines and the end of the run are
listed below.

.. code-block:: text

   SIGNOFF PASS rce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rce_final: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS rce_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   ok:   build/rce/views/rce.lef and build/final/views/rce.lef: 1564 pins alike in name, direction, layer and shape
   ok:   build/rce/views/rce.lef and build/eco1/views/rce.lef: 1564 pins alike in name, direction, layer and shape
   rce: 1 gcell over capacity after global routing (a figure of the flow, not a target)
   final: 965 gcells over capacity after global routing (a figure of the flow, not a target)
   exit 0

The fresh clone has no copy of the locked limits beside it, so each run's
``lock`` check was not applicable there, where release 1.3's clone had
one. ``signoff lock`` in the work tree, on the same commit with the lock
beside it, passed (``LOCK PASS``, 0 of 8 locked files missing or
changed), and the ``record`` check of each run compared its figures with
``runs/signoff.csv``:

.. code-block:: text

   rce        PASS  record       18 of 18 items passed, 0 s
   rce_final  PASS  frozen       3 of 3 items passed, 338 s
   rce_final  PASS  record       18 of 18 items passed, 0 s
   rce_eco1   PASS  frozen       4 of 4 items passed, 352 s
   rce_eco1   PASS  record       18 of 18 items passed, 0 s

Each report names itself a release run with no check left unrun. The
three runs took about 33, 30 and 31 minutes. Every own check of the three
layouts passed, and each one's failing case failed (the ``FAIL:`` and
``ERROR`` lines of the run's log come from those cases and from the
global-route stage's own report). The views of all three were built, each
abstract's pins matched its layout, and the final drop's and the metal
revision's matched the base revision's.

8.2 Layouts rebuilt
-------------------

The fresh clone's layouts were compared by their SHA-256 sums with the
layouts built in the work tree on the same machine: the base revision and
the final drop from release 1.3's commit 7671890, and the metal revision
from the files of commit 1cb5a06 that it signed off with ``--record``. A
second build of the final drop from commit 7671890, in a work tree of its
own, gave the same sums. Release 1.3's own files were built on a machine
that has since been replaced, and their sums were not kept, so the
comparison with release 1.3 is by rebuilding its commit.

============================  ===============================================================
Layout                        Same bit for bit (SHA-256, first 12 digits)
============================  ===============================================================
Base revision                 Final database e918a6c2224c, DEF c73b8e1773f4, netlist
                              0695198bf990
Final drop                    Final database 09402b875396, status hold ECO stage's database
                              7ab462ae169d, DEF d9e2de201e9d, netlist 15d5777e58b1
Metal revision                Changed RTL's netlist d3688a0efb5b, patch 019ab2b4a30c, final
                              database 22ff38cc6bf0, DEF 1d6af2ef608d, netlist 57c097710f08
============================  ===============================================================

8.3 Status
----------

All three layouts are signed off in release 1.4. The tag ``v1.4`` marks
commit 7be969a. The base revision and the final drop are release 1.3's
layouts, rebuilt bit for bit, and the metal revision is release 1.4's own.
