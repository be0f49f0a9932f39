Runs
====

One row for each run that decided something, newest last. Timing is at SS
with 5% derate and 20 ps setup uncertainty, hold at FF; "placed" figures use
ideal clocks and the placement's wire estimate. Overflow counts global-route
edges over capacity. The commit is the one the run was built from; the
records beside this table give the paths and the reasons.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - Router DRC
     - Cells / area
     - Record
   * - First synthesis, one lane
     - 968dca2 (parent)
     - tile
     - synthesis
     - -200 (estimate)
     - -65.9
     - 
     - 
     - 
     - 48,860 / 7,528 um2
     - DR-10 in the design review table
   * - First synthesis, two lanes
     - 968dca2 (parent)
     - tile
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 99,078 / 15,055 um2
     - DR-10 in the design review table
   * - Top placement A
     - c3a0eb7
     - top
     - placement
     - -162.8
     - -133.8
     - 
     - 19
     - 
     - spine 48% at floorplan
     - Top placement, first runs
   * - Top placement B
     - c3a0eb7
     - top
     - placement
     - -136.7
     - -127.7
     - 
     - 35
     - 
     - spine 61.9% at floorplan
     - Top placement, first runs
   * - Top placement C
     - c3a0eb7
     - top
     - placement
     - -332.3
     - -421.1
     - 
     - 17 (0 at the column ends)
     - 
     - 73,538 cells
     - Top placement, first runs
   * - Tile route, first
     - 8b33cfc
     - tile
     - detailed route
     - -26.7
     - -0.62
     - 13.3
     - 
     - 0
     - 79% utilization
     - Tile layout
   * - Tile route
     - 7b251ca
     - tile
     - detailed route, GDS
     - 4.9
     - 0
     - 7.0
     - 
     - 0
     - 62,241 placed cells, 75% utilization
     - Tile layout
   * - Top placement, clean clone
     - 657a0ec
     - top
     - placement
     - -141.5
     - -104.2
     - 
     - 39 (0 at the column ends)
     - 
     - 75,394 cells synthesized
     - Top placement, second run
   * - Top placement, baseline
     - ba17b26
     - top
     - placement
     - -173.8
     - -132.8
     - 
     - 104 (0 at the column ends)
     - 
     - 82,798 placed cells
     - Top placement, third run
   * - Top placement, third
     - 3792a06
     - top
     - placement
     - +0.7
     - 0
     - 
     - 19 (0 at the column ends)
     - 
     - 88,085 placed cells, spine 65.5%
     - Top placement, third run
   * - Tile sign-off, whole run
     - d6ee9ca
     - tile
     - SIGNOFF PASS
     - +10.1
     - 0
     - 9.6
     - 
     - 0
     - 50,869 synthesized, 75.2%
     - Tile sign-off, first whole run
   * - Top route, first trial
     - 633e623 and 5be2b9c
     - top
     - detailed route (not clean)
     - -32.5 (global-route wires)
     - -0.44
     - 7.2
     - 51
     - 613
     - 106,087 cells, SLVT 17.9%
     - Top clock tree and routing, first run
   * - Top route, second run
     - 88805ca with the rows, scan pins and SRAM pins of 623f74d
     - top
     - detailed route (not clean)
     - -16.4 (global-route wires)
     - -0.34
     - 10.9
     - 21
     - 1,373
     - 
     - Top routing, second series
   * - Top route, third run
     - 623f74d
     - top
     - detailed route (not clean)
     - -7.6 (extracted)
     - -0.02
     - 2.0
     - 25
     - 3
     - 99,606 cells
     - Top routing, second series
   * - Top route, fifth run, with its ECO
     - 6239ff4
     - top
     - ECO (clean)
     - +9.8 (extracted)
     - 0
     - 6.6
     - 10
     - 0
     - 102,997 cells, 16,102 um2, SLVT 13.1%
     - Top routing, second series
   * - Top route, sixth run, with its ECO
     - fdd91a9
     - top
     - ECO (clean)
     - +0.1 (extracted)
     - 0
     - 8.0
     - 9
     - 0
     - 105,838 cells, 16,325 um2, SLVT 13.6%
     - Top routing, second series
   * - Tile sign-off, second whole run
     - 6239ff4 (tile unchanged since d6ee9ca)
     - tile
     - SIGNOFF PASS
     - +10.1
     - 0
     - 9.6
     - 
     - 0
     - 50,869 synthesized
     - Sign-off of both levels, first top run
   * - Top sign-off, first whole run
     - eb40d74
     - top
     - SIGNOFF FAIL (ir; four timing checks timed out; record)
     - +5.2
     - 0
     - 7.8
     - 
     - 0
     - 80,982 synthesized, 16,342 um2 of cells
     - Sign-off of both levels, first top run
   * - Top closure, run 1, with its ECO
     - 5655fee
     - top
     - ECO (clean); sign-off ``--only slack,electrical,ir``
     - +1.3 (extracted); +2.8 at sign-off
     - 0
     - 10.5; +10.3 at sign-off
     - 27
     - 0
     - s_req_valid unbuffered
     - Top closure, first series
   * - Top closure, run 2, with its ECO
     - f22f5bb
     - top
     - ECO (clean)
     - +5.9 (extracted)
     - 0
     - 8.1
     - 29
     - 0
     - 
     - Top closure, first series
   * - Top closure, run 4, with its ECO
     - 8db0bb4
     - top
     - ECO (clean)
     - +1.0 (extracted)
     - 0
     - 11.7
     - 5
     - 0
     - every signal port buffered
     - Top closure, first series
   * - Tile sign-off, recorded run of ``make signoff``
     - 2b8bca8 (clean checkout)
     - tile
     - SIGNOFF PASS
     - +10.1
     - 0
     - 9.6
     - 
     - 0
     - 50,869 synthesized
     - Sign-off of both levels, recorded run from a clean checkout
   * - Top sign-off, recorded run of ``make signoff``
     - 2b8bca8 (clean checkout)
     - top
     - SIGNOFF PASS
     - +3.8
     - 0
     - 11.2
     - 
     - 0
     - 81,071 synthesized, 16,297 um2 of cells, drop 0.93%
     - Sign-off of both levels, recorded run from a clean checkout
   * - Tile release bars
     - b6987d0 (record committed)
     - tile
     - SIGNOFF PASS (``--release``)
     - +10.1
     - 0
     - 9.6
     - 
     - 0
     - record within 2% on 14 figures
     - Sign-off of both levels, recorded run from a clean checkout
   * - Top release bars
     - 9a569e0 (record committed at b6987d0)
     - top
     - SIGNOFF PASS (``--release``)
     - +3.8
     - 0
     - 11.2
     - 
     - 0
     - record: 18 of 18 items
     - Sign-off of both levels, recorded run from a clean checkout
   * - Top supply trim, release 1.1 (``make top-trim``)
     - 154c6c9 (clean checkout)
     - top
     - metal-only ECO on the ECO database
     - 
     - 
     - 
     - 
     - 
     - 98 M9 straps and 98 M9 pins cut to the die, 224 edge pin shapes removed
     - Supply trim of the top, release 1.1
   * - Tile sign-off, recorded run of ``make signoff``
     - 154c6c9 (clean checkout)
     - tile
     - SIGNOFF PASS
     - +10.1
     - 0
     - 9.6
     - 
     - 0
     - 50,869 synthesized
     - Supply trim of the top, release 1.1
   * - Trimmed top sign-off, recorded run of ``make signoff``
     - 154c6c9 (clean checkout)
     - top
     - SIGNOFF PASS, frozen 25 of 25
     - +3.8
     - 0
     - 11.2
     - 
     - 0
     - 81,071 synthesized, 16,297 um2 of cells, drop 0.93%
     - Supply trim of the top, release 1.1
   * - Trimmed top release bars
     - fcb3b95 (record committed)
     - top
     - SIGNOFF PASS (``--release``), frozen 25 of 25
     - +3.8
     - 0
     - 11.2
     - 
     - 0
     - record: 18 of 18 items
     - Supply trim of the top, release 1.1
   * - Tile release bars, release 1.1
     - fcb3b95 (record committed)
     - tile
     - SIGNOFF PASS (``--release``)
     - +10.1
     - 0
     - 9.6
     - 
     - 0
     - record: 14 of 14 items
     - Supply trim of the top, release 1.1
   * - Power recovery by the router's own power repair
     - 0c5387a (work tree)
     - tile
     - ECO, no cell changed
     - +9.7 (ECO timer)
     - 0
     - 9.1
     - 
     - 
     - 60,073 cells, 9,514.9 um2
     - Power recovery, release 1.2
   * - Power recovery with smaller twins, nets routed again
     - 0c5387a (work tree)
     - tile
     - ECO and route
     - -31.1 (flow's extraction)
     - -0.21
     - 7.0
     - 
     - 0
     - 9,440.1 um2 (-0.8%)
     - Power recovery, release 1.2
   * - Power recovery, threshold voltage, floor at the registers' worst
     - ee5f467
     - both
     - ECO; flat timing
     - -6.1 (flat)
     - -0.018 (flat)
     - 11.5 (flat)
     - 
     - 
     - tile 15,472, top 19,061 cells swapped
     - Power recovery, release 1.2
   * - Power recovery, release 1.2 (flat floors, driver hold)
     - 6fe64ba
     - tile
     - sign-off, all 28 judged checks passed but record (no row yet)
     - +10.1
     - 0
     - 9.6
     - 
     - 0
     - 6,953 cells swapped, 30.65 mW
     - Power recovery, release 1.2
   * - Power recovery, release 1.2 (flat floors, driver hold)
     - 6fe64ba
     - top
     - ECO; flat timing
     - +1.0 (flat)
     - 0
     - 11.7 (flat)
     - 
     - 
     - 10,949 spine cells swapped
     - Power recovery, release 1.2
   * - Power recovery, first list, top sign-off slack
     - 8699d5a
     - top
     - partial sign-off (parasitics, slack, goals), goal missed
     - +3.761 (goal +3.770)
     - 0
     - 11.2
     - 
     - 
     - 10,949 spine cells swapped
     - Power recovery, release 1.2
   * - Power recovery, cone rule turned off (fault of the stage's own check)
     - 3e792c5 (work tree copy)
     - top
     - ECO, stopped by its check
     - 
     - 
     - 
     - 
     - 
     - 10,942 swapped, 27 endpoints lost slack
     - Power recovery, release 1.2
   * - Power recovery, release 1.2 (cone rule)
     - 3e792c5 (work tree)
     - both
     - ECO; partial sign-off (parasitics, slack); flat timing
     - tile +10.064, top +3.770; flat +1.0
     - 0
     - tile 9.574, top 11.151; flat 11.7
     - 
     - 
     - tile 1,359, spine 9,550 cells swapped
     - Power recovery, release 1.2
   * - Release 1.2, ``make signoff RECORD=1`` from a clean checkout, first
     - 3e792c5
     - tile
     - sign-off: 27 passed, goals failed (power 30.722 mW against 30.72), stopped after the tile
     - +10.064
     - 0
     - 9.574
     - 
     - 0
     - 9,527.1 um2 (sign-off's cell area)
     - Power recovery, release 1.2
   * - Release 1.2, ``make signoff RECORD=1`` from a clean checkout
     - fc9ce56
     - tile
     - sign-off: SIGNOFF PASS dmm_tile_recover, 28 checks, 30.722 mW
     - +10.064
     - 0
     - 9.574
     - 
     - 0
     - 9,527.1 um2, 1,359 cells swapped
     - Power recovery, release 1.2
   * - Release 1.2, ``make signoff RECORD=1`` from a clean checkout
     - fc9ce56
     - top
     - sign-off: SIGNOFF PASS gorgonea_dmm_recover, 30 checks, 379.268 mW; flat timing +1.0 / +11.7 ps
     - +3.770
     - 0
     - 11.151
     - 
     - 0
     - 16,297 um2, 9,550 cells swapped
     - Power recovery, release 1.2
   * - Release 1.2, release bars of the tile
     - 70f2887
     - tile
     - ``signoff run --release``: SIGNOFF PASS dmm_tile_recover, 29 checks, record 14 of 14
     - +10.064
     - 0
     - 9.574
     - 
     - 0
     - 9,527.1 um2
     - Power recovery, release 1.2
   * - Release 1.2, release bars of the top
     - 8d97288 (build of fc9ce56)
     - top
     - ``signoff run -j 8 --release``: SIGNOFF PASS gorgonea_dmm_recover, 31 checks, record 18 of 18, 103 minutes
     - +3.770
     - 0
     - 11.151
     - 
     - 0
     - 16,297 um2
     - Power recovery, release 1.2
   * - Spine mend, run 1: release 1.2 flow on the mended RTL
     - eba4c8d
     - top
     - ECO; partial sign-off (parasitics, slack)
     - -13.8 (ECO); -8.79 (sign-off)
     - -0.357 (ECO)
     - 5.7 (sign-off)
     - 17
     - 
     - 82,225 synthesized cells
     - Spine mend, release 1.3
   * - Spine mend, run 3: SRAMs on leaves of the free tree, hold trim
     - work tree of 25aa8a2
     - top
     - ECO
     - -18.8
     - -0.058
     - 9.6
     - 47
     - 0
     - 
     - Spine mend, release 1.3
   * - Spine mend, run 4: register files read a tree level early
     - 2e7e50c
     - top
     - ECO; partial sign-off (parasitics, slack); flat timing
     - +0.1 (ECO); +4.352 (sign-off); -3.2 (flat)
     - 0
     - 5.2 (ECO); 3.299 (sign-off); 7.5 (flat)
     - 42
     - 0
     - 
     - Spine mend, release 1.3
   * - Spine mend, run 5: port reset copy clocked a level early
     - 5a3ed52
     - top
     - ECO; supply trim; partial sign-off (parasitics, slack); flat timing
     - +3.1 (ECO); +3.770 (sign-off); +5.1 (flat)
     - 0
     - 8.7 (ECO); 6.987 (sign-off); 8.7 (flat)
     - 62
     - 0
     - 108,111 cells after the ECO; spine 63.3% at floorplan, 67.0% placed
     - Spine mend, release 1.3
   * - Spine mend, power recovery of run 5
     - 6a7a5ed
     - top
     - ECO; flat timing; own checks
     - +5.1 (flat)
     - 0
     - 9.7 (flat)
     - 
     - 
     - 8,808 spine cells swapped, SLVT 12.2% to 8.0%
     - Spine mend, release 1.3
   * - Release 1.3, tile sign-off with ``--record``
     - 2e7e50c
     - tile
     - sign-off: SIGNOFF PASS dmm_tile_recover, 28 checks, 30.722 mW
     - +10.064
     - 0
     - 9.574
     - 
     - 0
     - 9,527.1 um2, figures as in release 1.2
     - Spine mend, release 1.3
   * - Release 1.3, top sign-off with ``--record``
     - f7dae59 (build of 6a7a5ed)
     - top
     - sign-off: SIGNOFF PASS gorgonea_dmm_recover, 30 checks, 383.614 mW, 58 minutes
     - +3.770
     - 0
     - 8.438
     - 
     - 0
     - 16,767.6 um2, 8,808 spine cells swapped
     - Spine mend, release 1.3
   * - Release 1.3, release bars of the tile
     - c6fc5bf (build of 6a7a5ed)
     - tile
     - ``signoff run --release``: SIGNOFF PASS dmm_tile_recover, 29 checks, record 14 of 14, 10 minutes
     - +10.064
     - 0
     - 9.574
     - 
     - 0
     - 9,527.1 um2
     - Spine mend, release 1.3
   * - Release 1.3, release bars of the top
     - 5ec61d2 (build of 6a7a5ed)
     - top
     - ``signoff run -j 8 --release``: SIGNOFF PASS gorgonea_dmm_recover, 31 checks, record 18 of 18, 58 minutes
     - +3.770
     - 0
     - 8.438
     - 
     - 0
     - 16,767.6 um2
     - Spine mend, release 1.3
   * - Release 1.3, ``make signoff RECORD=1`` from a clean checkout, first
     - 1accb7e
     - tile
     - sign-off: SIGNOFF PASS dmm_tile_recover, 27 checks, the lock check not applicable in the clone's folder; stopped in the top's sign-off
     - +10.064
     - 0
     - 9.574
     - 
     - 0
     - 9,527.1 um2
     - Spine mend, release 1.3
   * - Release 1.3, ``make signoff RECORD=1`` from a clean checkout
     - f086cf7
     - tile
     - sign-off: SIGNOFF PASS dmm_tile_recover, 28 checks, 30.722 mW
     - +10.064
     - 0
     - 9.574
     - 
     - 0
     - 9,527.1 um2, 1,359 cells swapped
     - Spine mend, release 1.3
   * - Release 1.3, ``make signoff RECORD=1`` from a clean checkout
     - f086cf7
     - top
     - sign-off: SIGNOFF PASS gorgonea_dmm_recover, 30 checks, 383.61 mW, 55 minutes; flat timing +5.1 / +9.7 ps; ``signoff-all: 18 passed, 0 failed`` in 92 minutes
     - +3.770
     - 0
     - 8.438
     - 62 (route, before the ECO)
     - 0
     - 16,767.6 um2, 8,808 spine cells swapped
     - Spine mend, release 1.3
   * - Release 1.3, release bars of the tile on the ``make signoff`` build
     - f086cf7
     - tile
     - ``signoff run --release``: SIGNOFF PASS dmm_tile_recover, 29 checks, record 14 of 14, 9 minutes
     - +10.064
     - 0
     - 9.574
     - 
     - 0
     - 9,527.1 um2
     - Spine mend, release 1.3
   * - Release 1.3, release bars of the top on the ``make signoff`` build
     - f086cf7
     - top
     - ``signoff run -j 8 --release``: SIGNOFF PASS gorgonea_dmm_recover, 31 checks, record 18 of 18, frozen 7 of 7, goals 5 of 5, 56 minutes
     - +3.770
     - 0
     - 8.438
     - 
     - 0
     - 16,767.6 um2
     - Spine mend, release 1.3
