D3: DRC on other windows of F16's layout
========================================

Sign-off's DRC deck runs on 92 of the die's 459 windows, drawn by the run's
seed. D3 runs the drc check alone with seeds 1 to 6 on the final layout of run
F16 (commit 0816932, the layout of run R5), three at a time beside R5's
constraint audits, each with an output folder of its own:

.. code-block:: text

   signoff run signoff/teslin_xbar.toml --only drc --seed N -j 3 --out /var/cache/teslin/drc_seedN

Each took 20 to 23 minutes. ``make drc-coverage DRC_RUNS=...`` then counts the
windows drawn over R5's output and the six (``checks/drc_coverage.py``).

.. list-table:: Verdicts and coverage
   :header-rows: 1

   * - Draw
     - Verdict
     - Markers in the stock blocks' rules, not judged
     - New windows
     - Covered so far
   * - R5
     - PASS, 3 of 3
     - 100,819 in 14 rules
     - 92
     - 92 (20.0%)
   * - 1
     - PASS, 3 of 3
     - 96,648 in 14 rules
     - 70
     - 162 (35.3%)
   * - 2
     - PASS, 3 of 3
     - 96,326 in 14 rules
     - 56
     - 218 (47.5%)
   * - 3
     - PASS, 3 of 3
     - 99,012 in 16 rules
     - 41
     - 259 (56.4%)
   * - 4
     - PASS, 3 of 3
     - 95,301 in 14 rules
     - 32
     - 291 (63.4%)
   * - 5
     - PASS, 3 of 3
     - 99,383 in 14 rules
     - 21
     - 312 (68.0%)
   * - 6
     - PASS, 3 of 3
     - 95,458 in 14 rules
     - 14
     - 326 (71.0%)

Every draw passes. The other 133 windows of F16's layout were not run, so the
DRC result covers 71.0% of the die.
