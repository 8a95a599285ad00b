D2: DRC on other windows of F13's layout
========================================

Sign-off's DRC deck runs on 92 of the die's 459 windows, drawn by the run's
seed. D2 runs the drc check alone with seeds 1 to 12 on the final layout of run
F13 (commit 510dec3, the layout of run R4), each with an output folder of its
own, beside R4's constraint audits:

.. code-block:: text

   signoff run signoff/teslin_xbar.toml --only drc --seed N -j 4 --out /var/cache/teslin/drc_seedN

Each took 26 to 35 minutes. ``make drc-coverage DRC_RUNS=...`` then places
every window's layout on the 27 by 17 grid of the die and counts the places
drawn (``checks/drc_coverage.py``).

.. list-table:: Verdicts and coverage
   :header-rows: 1

   * - Seed
     - Verdict
     - Markers in the stock blocks' rules, not judged
     - New windows
     - Covered so far
   * - 1
     - PASS, 3 of 3
     - 94,884 in 13 rules
     - 92
     - 92 (20.0%)
   * - 2
     - PASS, 3 of 3
     - 94,466 in 13 rules
     - 63
     - 155 (33.8%)
   * - 3
     - PASS, 3 of 3
     - 99,771 in 15 rules
     - 57
     - 212 (46.2%)
   * - 4
     - PASS, 3 of 3
     - 93,413 in 13 rules
     - 35
     - 247 (53.8%)
   * - 5
     - PASS, 3 of 3
     - 95,288 in 14 rules
     - 31
     - 278 (60.6%)
   * - 6
     - PASS, 3 of 3
     - 95,341 in 13 rules
     - 23
     - 301 (65.6%)
   * - 7
     - PASS, 3 of 3
     - 92,467 in 13 rules
     - 22
     - 323 (70.4%)
   * - 8
     - PASS, 3 of 3
     - 94,744 in 13 rules
     - 16
     - 339 (73.9%)
   * - 9
     - PASS, 3 of 3
     - 96,005 in 13 rules
     - 4
     - 343 (74.7%)
   * - 10
     - PASS, 3 of 3
     - 97,709 in 13 rules
     - 9
     - 352 (76.7%)
   * - 11
     - PASS, 3 of 3
     - 97,317 in 13 rules
     - 9
     - 361 (78.6%)
   * - 12
     - PASS, 3 of 3
     - 99,554 in 14 rules
     - 6
     - 367 (80.0%)

R4 ran the deck on its own draw of 92 windows of the same layout and passed
(96,798 markers in 16 of the stock blocks' rules, not judged), adding 4 new
windows. The thirteen draws cover 371 of the 459 windows (80.8% of the die),
and every one passed. The other 88 windows were not run; the later draws added
ever fewer new windows (4 to 9 each from seed 9 on).
