Cattail-MIC continuous integration
==================================

``bash .ci/run`` installs the Python test packages, empties ``build/`` and
runs ``make ci``. ``make ci`` (``mk/ci.mk``) runs its steps in ten lanes. Each
lane is a make of its own with a fixed thread count, and the lanes share the
machine's 15 cores as 8, 3 and 4 threads. A lane starts once the lanes whose
files it reads have passed and the lane before it on the same share has
finished, so no more than 15 threads are busy at any time.

.. list-table::
   :header-rows: 1

   * - Share
     - Lane
     - Steps
     - Starts after
   * - 8
     - ``ci-quad-flow``
     - quadrant flow to fill (8 threads), with the spare check at every stage, its timing, views and
       floorplan check
     - the start
   * - 8
     - ``ci-top-place``
     - top flow to global route (4 threads), with the spare check at every stage
     - ``ci-quad-flow`` (views and insertion)
   * - 8
     - ``ci-top-route``
     - top's detailed route, repair, fill and timing (4 threads)
     - ``ci-top-place``
   * - 8
     - ``ci-checks``
     - slack and router markers of both levels, the top's floorplan check, the top's scan shift (4
       threads), the spare check and base-layout digest of both final layouts, and the spare and digest
       checks on broken copies
     - ``ci-top-route``
   * - 3
     - ``ci-bench``
     - model tests, the stamp's unit bench and its bad copy, then bench and coverage at both levels
       (``-j 3``)
     - the start
   * - 3
     - ``ci-quad-early``
     - early sign-off of the placed quadrant (``-j 3``)
     - ``ci-quad-flow``, ``ci-bench``
   * - 3
     - ``ci-top-early``
     - early sign-off of the top's global route (``-j 3``)
     - ``ci-top-place``, ``ci-quad-early``
   * - 4
     - ``ci-mutants``
     - mutants (``-j 4``)
     - the start
   * - 4
     - ``ci-quad-checks``
     - the quadrant's scan shift and equivalence, the reset check, the top's equivalence reference (4 threads)
     - ``ci-quad-flow``, ``ci-mutants``
   * - 4
     - ``ci-eqcheck-top``
     - equivalence of the routed top (4 threads)
     - ``ci-top-route``, ``ci-quad-checks``

Each lane writes its output to ``build/ci/LANE.log`` and a PASS or FAIL line
with its seconds to ``build/ci/lanes.txt``, and a failed lane prints the last
40 lines of its log. The other lanes go on, and ``make ci`` then fails and
names every lane that failed or never started. Note that a lane waits for the
one before it on its share even where it needs none of its files, so a failed
bench also leaves both early sign-off runs unstarted. ``make ci-flow`` runs
the three flow lanes alone.

The top's flow keeps 4 of its share's 8 threads, because every top layout on
record was made on 4 and a layout repeats exactly only at the same thread
count. The base-layout digests in ``tools/base_layout/`` rely on that: the
quadrant is built on 8 threads and the top on 4, in CI and in ``make
signoff``.

Runs
----

Times of ``bash .ci/run`` from a clean clone, in seconds by lane
(``build/ci/lanes.txt``). ``ci-lanes-1`` to ``ci-lanes-5`` ran the lanes of
releases 1.0 and 1.1 (ten lanes, and thirteen in ``ci-lanes-4`` and
``ci-lanes-5`` with release 1.1's ECO lanes).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Time
     - Beside
   * - ``ci-lanes-1``
     - 6d3dd0e
     - 11 min 47 s
     - ``clean-signoff-1`` on 8 threads, at a lower priority
   * - ``ci-lanes-2``
     - c0ea8e4
     - 16 min 24 s
     - a release run that was cut off
   * - ``ci-lanes-3``
     - 7d01620
     - 15 min 27 s
     - nothing
   * - ``ci-lanes-4``
     - a62ba12
     - 24 min 42 s
     - a whole sign-off run of release 1.1's ECO, at the lowest priority
   * - ``ci-lanes-5``
     - 38c863a
     - 39 min 48 s
     - the release run of release 1.1 (up to 14 threads), at the lowest priority
   * - ``ci-lanes-6``
     - 92a466b
     - 22 min 3 s; ``ci-checks`` failed
     - the top's whole sign-off run (``-j 8``), at a lower priority
   * - ``ci-lanes-7``
     - 4883be1
     - 17 min 14 s, all ten lanes pass
     - nothing
   * - ``ci-lanes-8``
     - 37ae7a5
     - 28 min 36 s, all ten lanes pass
     - nothing
   * - ``ci-lanes-9``
     - 1382720
     - 30 min 28 s, all ten lanes pass
     - nothing

In ``ci-lanes-6``, the first run of release 2.0's ten lanes, nine passed:
``ci-bench`` 291 s, ``ci-quad-flow`` 365 s, ``ci-top-place`` 213 s,
``ci-mutants`` 726 s, ``ci-quad-early`` 370 s, ``ci-quad-checks`` 28 s,
``ci-top-route`` 455 s, ``ci-eqcheck-top`` 18 s and ``ci-top-early`` 587 s.
``ci-checks`` stopped after 66 s on ``No rule to make target '/final.def'``,
since ``mk/spares.mk`` named a folder of ``mk/top.mk`` before that file was
read. With that fixed (9e85b86), the lane's steps passed in the same clone:
``make spare-checks`` (85 s) found both rebuilt layouts equal to their
committed digests, and the spare and digest checks failed on their broken
copies as they must. In ``ci-lanes-7``, alone on the machine with an empty
``HOME``, every lane passed: ``ci-quad-flow`` 212 s, ``ci-bench`` 248 s,
``ci-top-place`` 209 s, ``ci-quad-early`` 317 s, ``ci-mutants`` 642 s,
``ci-quad-checks`` 20 s, ``ci-top-route`` 384 s, ``ci-eqcheck-top`` 13 s,
``ci-checks`` 124 s and ``ci-top-early`` 469 s. The critical path is
``ci-quad-flow``, ``ci-quad-early`` and ``ci-top-early``.

The same steps ran up to two thirds slower beside other runs (the quadrant's
flow lane took 132, 208 and 222 s in the first three), and the cause was not
looked into. In ``ci-lanes-3`` the critical path was ``ci-quad-flow``,
``ci-quad-early`` and ``ci-top-early``.

In ``ci-lanes-8``, the top laid out again with the slot budgets of each corner
(``runs/slot_window.rst``), every lane passed and both rebuilt layouts matched
their digests: ``ci-quad-flow`` 113 s, ``ci-bench`` 145 s, ``ci-top-place``
121 s, ``ci-quad-early`` 206 s, ``ci-mutants`` 512 s, ``ci-quad-checks`` 10 s,
``ci-top-early`` 289 s, ``ci-top-route`` 1,406 s, ``ci-eqcheck-top`` 12 s and
``ci-checks`` 76 s. The top's detailed route now needs a second call, and its
lane sets the critical path (``ci-quad-flow``, ``ci-top-place``,
``ci-top-route``, ``ci-checks``). The run stays 1 min 24 s inside the
30-minute aim.

In ``ci-lanes-9``, on the commit after the bench's new reset checks, every
lane passed and both rebuilt layouts matched their digests again:
``ci-quad-flow`` 128 s, ``ci-bench`` 163 s, ``ci-top-place`` 122 s,
``ci-quad-early`` 196 s, ``ci-mutants`` 563 s, ``ci-quad-checks`` 13 s,
``ci-top-early`` 362 s, ``ci-top-route`` 1,511 s, ``ci-eqcheck-top`` 11 s and
``ci-checks`` 66 s, 1,828 s in all. The top's route lane took 105 s longer
than in ``ci-lanes-8`` on the same layout, and the run ended 28 s over the
30-minute aim. The route's thread count is fixed at 4, since the digests hold
the layout that this count gives.
