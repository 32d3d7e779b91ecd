CI run time
===========

CI runs ``make -j 3 ci`` since commit b169b1c. The lock, design, bench and coverage checks, and the mutants after
them, no longer wait for the flow, which runs beside them to global placement and then feeds the early sign-off run
and the floorplan check.

Clean checkout
--------------

``bash .ci/run`` in a fresh ``git clone`` of commit 77f749f, with an empty HOME, ``env -i`` and no build folder,
ended with exit 0 after 2,015 s (33.6 min). The machine was not idle: a detailed ECO route on four threads and
the first stages of the release run on eight ran beside it, so the figure is high by an unknown amount.

.. list-table::
   :header-rows: 1

   * - Part
     - Time (s)
   * - Lock, design, bench and coverage (signoff -j 4)
     - 153
   * - Mutants, after them
     - 598
   * - Synthesis
     - 407
   * - Floorplan, scan replacement, power grid
     - 251
   * - Global placement
     - 1,101
   * - Early sign-off run and floorplan check, after global placement
     - 255

The flow side is the long one, 1,759 s to the end of global placement against 751 s for the function side.
Running them side by side took the function side's 12.5 minutes off the total, and CI still misses its aim of
20 minutes.

Global placement
----------------

The placement log has no times of its own, so global placement was run once more from the CI power grid
database with its line count sampled every 4 s. It took 1,281 s on the loaded machine:

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - Initial placement and Nesterov iterations to 63% overflow
     - 76
   * - Timing-driven pass 1 (1,947 slew violations, 6,942 buffers, then removed)
     - 317
   * - Routability iterations 1 to 19
     - 462
   * - Timing-driven pass 2 (39 slew violations)
     - 326
   * - Last Nesterov iterations, then the stage's own timing estimate
     - 100

Half of the time goes to the two timing-driven passes, each a full repair_design and timing update on 129,000
instances. A third goes to nineteen routability iterations of about 24 s each, which end with
``GPL-0089 Routability finished. Reverting to minimal observed routing congestion, could not reach target``.
The congestion never reached the placer's target, so these iterations leave the placement at the least
congested snapshot.

Not done
--------

- Any change to global placement changes every later stage, so it was left out of this release. Limiting the
  routability iterations, or one timing-driven pass in place of two, would save five to ten minutes, to be
  judged by the placed result and the global route overflow of a full run.
- Stopping CI at the power grid database would bring it near 20 minutes, but the port buffers are placed by the
  global placement stage, so the floorplan check fails its port check there. That was tried on the CI database
  and not taken.

After the routability change
----------------------------

With global placement out of routability mode (run record global-place-routability) and the list unit's
smaller netlist, ``bash .ci/run`` in a fresh clone of commit da0bffe, with build/ linked to an empty folder,
exited 0 after 1,759 s (29.3 minutes). The machine had a load of about eight from other work.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit 77f749f (s)
     - Commit da0bffe (s)
   * - Synthesis
     - 407
     - 491
   * - Floorplan, scan and power grid
     - 251
     - 313
   * - Global placement
     - 1,101
     - 697
   * - Bench and coverage, then mutants (beside the flow)
     - 153, then 598
     - 201, then 645
   * - Whole CI run
     - 2,015
     - 1,759

A second run, in a fresh clone of commit 17bc44c on an idle machine (load under 1), exited 0 after 1,631 s
(27.2 minutes), with synthesis 430 s, floorplan to power grid 296 s and global placement 645 s.

A third run, ``bash .ci/run`` with an empty HOME in a fresh clone of commit b2d62da on an otherwise idle machine,
exited 0 after about 1,390 s (23.2 minutes, from the clone at 18:07:34 UTC to the log's last write at 18:30:44),
with synthesis 369 s, floorplan to power grid 214 s and global placement 573 s. The flow files that CI runs are
those of 17bc44c apart from the flow library's new procedures, so the four minutes saved most likely lie in
the machine, which replaced the one of the earlier runs. This was not measured further.

The flow is the longest branch, and it alone takes 23 to 29 minutes, so the 20-minute aim is still missed by
three to nine. Global placement and synthesis are two thirds of it. One timing-driven pass in place of two halves global
placement again but left 20 slew misses after placement (global-place-routability), so it was not taken.

A fourth run, ``bash .ci/run`` under ``env -i`` in a fresh clone of commit 7e836ee on the machine of release 1.2,
exited 0 after 802 s (13.4 minutes), with synthesis 150 s, floorplan to power grid 141 s, global placement 391 s,
the new hazard bench 80 s, bench and coverage 67 s, then mutants 442 s. Two layout runs (release-1.2 and
release-1.3) ran beside it, so the machine was loaded. This machine runs the flow about twice as fast as the one
of the third run, and that, not a change of the flow, brings CI within its 20-minute aim. On a machine like the
earlier ones CI would still take over 20 minutes.

The project's CI ran ``bash .ci/run`` on commit 23f27dc, which it reported as passed in 887 s (14.8 minutes).
Its log was not kept, so the parts were not timed and the machine's load is not known.
