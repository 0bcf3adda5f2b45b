CI in lanes
===========

At release 1.2.1, ``bash .ci/run`` ran its 29 steps one after another and passed them in 22 minutes, on a clean clone of 6926456 beside the end of ``make signoff`` at low priority (release 1.2.1 run record). The step times add up to 1347 s. The two function checks of the sign-off command (``--only`` on the release 1.0 configuration and on the patched copy) took 540 s of that and the two ``--early`` runs 254 s, so those four took 59%. The next release adds about four steps of 6 to 8 minutes in all, which would have taken CI to about 30 minutes.

Cause and change
----------------

No step waits for another beyond a short chain: the patched copy, its kit and the shared bench cell models come before everything of release 1.1, synthesis comes before its placement, and a placement before its proof, early run and checks. The steps now run in six lanes side by side after the install and the patched copy, each lane a chain of dependent steps with its own log under ``build/ci/``:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Lane
     - Steps
   * - ``function``
     - the function checks of release 1.0 (``-j 4``), started with ``layout`` before the patched copy
   * - ``layout``
     - synthesis, placement, proof, early run (``-j 4``), floorplan cases, scan flush, four-state run, cell counts
   * - ``function-1.1``
     - the function checks of the patched copy (``-j 8``)
   * - ``bench``
     - gate comparison, flush check and its cases, the protocol cases, the seeds on release 1.0 and its bad case
   * - ``bench-1.1``
     - placed writes, the wake case, the ``ERR`` bound case, the seeds on the patched copy at 833 ps
   * - ``grade``
     - the grade's synthesis, placement, floorplan check, proof, early run (``-j 4``) and random-start comparison with its case

No step is dropped, merged or weakened. The proofs run on 4 threads in place of 8, and the placements keep their recorded thread counts, so they repeat exactly. Each step writes its verdict and time to a file of its own, and the run counts those files. A lane that does not reach its end, or ends with a failure that none of its steps recorded, counts as one failure more, and no status passes through a pipe. A line is printed as each step ends, and each lane's log is printed, with the lane's name in front of every line, once the lane has ended. With step commands replaced by ``sleep`` and one by ``false``, a copy of the script counted 29 passes and 1 failure and exited 1, and with an unset variable in one lane it also counted that lane as failed.

Run
---

``taskset -c 0-11 bash .ci/run`` on a clean clone of bdda885, with a plain build folder, passed 30 of 30 steps in 680 s (11 minutes 20 seconds), the new wake case included. The run was held to 12 of the machine's 15 cores. The load average reached 21, so steps took longer than alone, most of all the four sign-off steps. Other work on the machine at the time was not measured. The lane of the patched copy's function checks ended last, at 680 s, and the lanes ``function`` and ``layout`` ended at 558 s.

.. list-table::
   :header-rows: 1
   :widths: 34 18 24 24

   * - Step
     - Lane
     - Release 1.2.1, one at a time (s)
     - In lanes (s)
   * - ``install``
     - first
     - 0
     - 0
   * - ``patch-copy``
     - first
     - 38
     - 44
   * - ``signoff-function``
     - function
     - 197
     - 558
   * - ``signoff-function-1.1``
     - function-1.1
     - 343
     - 636
   * - ``synthesis``
     - layout
     - 12
     - 16
   * - ``place``
     - layout
     - 21
     - 32
   * - ``equivalence``
     - layout
     - 11
     - 22
   * - ``signoff-early``
     - layout
     - 130
     - 337
   * - ``floorplan-bad-cases``
     - layout
     - 3
     - 5
   * - ``scan-flush``
     - layout
     - 15
     - 35
   * - ``four-state``
     - layout
     - 1
     - 3
   * - ``cells``
     - layout
     - 2
     - 4
   * - ``grade-synthesis``
     - grade
     - 42
     - 80
   * - ``grade-place``
     - grade
     - 20
     - 45
   * - ``grade-floorplan``
     - grade
     - 1
     - 2
   * - ``grade-equivalence``
     - grade
     - 10
     - 26
   * - ``grade-signoff-early``
     - grade
     - 124
     - 342
   * - ``grade-start-compare``
     - grade
     - 25
     - 30
   * - ``grade-start-case``
     - grade
     - 25
     - 37
   * - ``gate-compare``
     - bench
     - 54
     - 102
   * - ``flush-check``
     - bench
     - 13
     - 24
   * - ``flush-bad-cases``
     - bench
     - 7
     - 26
   * - ``bench-bad-cases``
     - bench
     - 3
     - 5
   * - ``seeds``
     - bench
     - 52
     - 131
   * - ``seeds-bad-case``
     - bench
     - 2
     - 8
   * - ``protocol-bad-cases``
     - bench
     - 4
     - 7
   * - ``placed-writes``
     - bench-1.1
     - 30
     - 62
   * - ``wake-case``
     - bench-1.1
     - (new)
     - 55
   * - ``err-bound-case``
     - bench-1.1
     - 85
     - 209
   * - ``seeds-1.1-833``
     - bench-1.1
     - 77
     - 162
   * - Sum of the steps
     - 
     - 1347
     - 3045
   * - Wall time
     - 
     - about 1350 (22 minutes)
     - 680

What is left
------------

The wall time is set by the function checks of the patched copy, 343 s alone and 636 s beside the other lanes, and their bench check alone spends about two minutes building the bench. The four steps of the next release were not run, so their share is an estimate: 6 to 8 minutes of work spread over the lanes that end early, or one lane of their own, should keep CI near 20 minutes on 12 to 15 cores, since the machine was already loaded to about 20 runnable jobs. A full CI run was timed once, on this clone only.

Release 1.3 steps
-----------------

Release 1.3 adds a lane for the function checks of its patched copy and one for its seed runs, and takes the spare-cell variant through global placement with its floorplan check and bad plans in the grade's lane. On a clean clone of a8e2e66, with the function check and the seed runs one after the other in one lane, CI passed 36 of 36 steps in 1291 s on ten cores, beside ``make signoff``. With the two in lanes of their own, on a clean clone of 0c8da1e, it passed 36 of 36 steps in 637 s on twelve cores, beside a sign-off run.

.. list-table::
   :header-rows: 1

   * - Step
     - One lane (s)
     - Two lanes (s)
   * - signoff-function-1.3
     - 866
     - 605
   * - seeds-1.3-833
     - 386
     - 113
   * - spare-place, spare-floorplan, spare-floorplan-cases
     - 44, 2, 4
     - 28, 2, 2
   * - Wall time
     - 1291
     - 637

Release 1.4 lanes
-----------------

Release 1.4 moves the function checks and the seed runs of the release 1.1 and release 1.3 copies to the release 1.4 copies of both (``signoff-function-1.4``, ``signoff-function-1.4-grade``, ``seeds-1.4-943``, ``seeds-1.4-833``), and adds ``fix-copy``, ``fix-before-cases`` and ``fix-mark-cases``. On a clean clone of 61a1a0c, ``bash .ci/run`` passed 39 of 39 steps in 582 s. The longest lane was the grade copy's function checks (``signoff-function-1.4-grade``, 542 s), ahead of those of the 943 ps copy (317 s) and the base's (285 s). ``fix-before-cases`` took 142 s and ``fix-mark-cases`` 9 s.
