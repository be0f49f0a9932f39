Tile sign-off, first whole run
==============================

A whole sign-off run of ``dmm_tile`` (``signoff run signoff/dmm_tile.toml
--record``) on the tile built from a clean clone at commit d6ee9ca with
``make tile tile-timing``. It passed.

::

   PASS  bench        9 of 9 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        5 of 5 items passed
   PASS  rtl          5 of 5 items passed
   PASS  slack        30 of 30 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       10 of 10 items passed
   SIGNOFF PASS dmm_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +10.1 ps
   * - Hold slack, worst mode and corner
     - +9.6 ps
   * - Clock latency, skew, slew
     - 246 ps, 23 ps, 27 ps
   * - Synthesized / placed cells
     - 50,869 / 60,352
   * - Utilization
     - 75.2%
   * - Power at the workload's activity (SS)
     - 30.7 mW
   * - Static drop
     - 0.25% (limit 0.5%)
   * - Mutants caught
     - 100% over all modules, 95% in control logic
   * - Router and DRC violations
     - 0 and 0 (25,892 stock markers in rules that stock blocks break)

An earlier whole run on the tile at commit 82441a1 failed only gate
simulation from an all-ones start. The cause was in the testbench: it read
its stream schedule at cycles with no word, which inserted a default word,
so from all ones every idle cycle carried a one-word pass. The bench now
drives zeros where no word is scheduled (commit a17be27).

The ``--record`` run wrote ``runs/signoff.csv``. Not judged by this run:
flat timing with the top, and the top's use of the tile's views.
