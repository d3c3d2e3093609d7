..
   --------------------------------------------------------------------------
   release.rst : release runs of both revisions, version 1.0
   --------------------------------------------------------------------------

==========================
Run Record: Release 1.0
==========================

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
