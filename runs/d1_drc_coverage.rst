D1: DRC on other windows of the final layout
============================================

Sign-off's DRC deck runs on 92 of the die's 459 windows, drawn by the run's
seed. D1 runs the drc check alone with seeds 1 to 6 on the final layout of run
F11 (commit 0faf02e, the layout of release run R2), each with an output folder
of its own:

.. code-block:: text

   signoff run signoff/teslin_xbar.toml --only drc --seed N -j 3 --out build/drc_seedN

Each took 18 to 27 minutes beside the release run. ``make drc-coverage`` then
places every window's layout on the 27 by 17 grid of the die and counts the
places drawn (``checks/drc_coverage.py``; ``make drc-coverage-case`` shows it
failing on a folder with one window's layout taken out).

.. list-table:: Verdicts and coverage
   :header-rows: 1

   * - Seed
     - Verdict
     - Markers in the stock blocks' rules, not judged
     - New windows
     - Covered so far
   * - 1
     - PASS, 3 of 3
     - 94,414 in 13 rules
     - 92
     - 92 (20.0%)
   * - 2
     - PASS, 3 of 3
     - 93,941 in 13 rules
     - 67
     - 159 (34.6%)
   * - 3
     - PASS, 3 of 3
     - 99,312 in 15 rules
     - 52
     - 211 (46.0%)
   * - 4
     - PASS, 3 of 3
     - 94,884 in 15 rules
     - 38
     - 249 (54.2%)
   * - 5
     - PASS, 3 of 3
     - 93,532 in 15 rules
     - 30
     - 279 (60.8%)
   * - 6
     - PASS, 3 of 3
     - 96,225 in 15 rules
     - 21
     - 300 (65.4%)

Release run R2 ran the deck on its own draw of 92 windows of the same layout
and passed (97,981 markers in 14 of the stock blocks' rules, not judged). With
it, the seven draws cover 320 of the 459 windows (69.7% of the die), and every
one passed:

.. code-block:: text

   make drc-coverage DRC_RUNS="build/signoff_release build/drc_seed1 ... build/drc_seed6"
   drc coverage: build/signoff_release: 92 windows, 92 new, 92 of 459 so far (20.0%)
   drc coverage: build/drc_seed1: 92 windows, 72 new, 164 of 459 so far (35.7%)
   ...
   drc coverage: build/drc_seed6: 92 windows, 16 new, 320 of 459 so far (69.7%)

No window of any draw broke a rule outside the classes that stock blocks break
too. The remaining 139 windows were not run. Seeds 1 and 2 drew the same windows
on the layout before 0faf02e, so the draw follows the seed and not the layout.
