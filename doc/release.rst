Gorgonea-DMM release 1.0
========================

Release 1.0 hands Gorgonea-DMM to chip integration as one hard block,
``gorgonea_dmm``, with its hardened tile ``dmm_tile``. It is prepared from
commit 2b8bca8, where ``make signoff RECORD=1`` from a clean checkout gave
SIGNOFF PASS at both levels (Sign-off of both levels, recorded run from a
clean checkout). With that run's record committed, the tile's ``signoff run
--release`` gave SIGNOFF PASS (28 checks), and the top's gave SIGNOFF PASS
(30 checks).

Contents of the hand-off
------------------------

``make handoff`` builds the hand-off of both levels from the final layouts
into ``build/handoff/``. Nothing of it is committed, and ``MANIFEST.txt`` in
the folder names every file, its source in the build folder and the commit it
was made at. The Gorgonea-DMM integration notes describe each view.

.. list-table::
   :header-rows: 1

   * - View
     - Tile
     - Top
   * - Routed database
     - ``dmm_tile.odb`` (ECO stage)
     - ``gorgonea_dmm.odb`` (ECO stage)
   * - Layout
     - ``dmm_tile.def``, ``dmm_tile.gds``
     - ``gorgonea_dmm.def``, ``gorgonea_dmm.gds`` with the tile merged in
   * - Abstract
     - ``dmm_tile.lef``
     - ``gorgonea_dmm.lef``
   * - Timing views
     - Liberty at the slow, typical and fast corners
     - Liberty at the slow, typical and fast corners
   * - Netlist and parasitics
     - ``dmm_tile.v``, ``dmm_tile.spef``
     - ``gorgonea_dmm.v``, ``gorgonea_dmm.spef``
   * - Constraints
     - hand-off SDC for ``func`` and ``shift`` at the slow and fast corners
     - hand-off SDC for ``func`` and ``shift`` at the slow and fast corners

One SPEF serves every corner, because the kit has one set of RC rules.

Known limitations
-----------------

These checks were skipped, estimated or left open, each for the reason
given.

.. list-table::
   :header-rows: 1

   * - Item
     - State
     - Reason
   * - SRAM timing and power
     - estimated
     - The kit's SRAM views are typical only. The sign-off times paths at the
       SRAMs with those views and 10% derates, and the power and static drop
       take 1.5 mW an SRAM.
   * - Static drop
     - estimated
     - Computed at the sign-off's power corner (typical, 0.7 V) with the
       workload's activity from a simulation without cell delays, so glitch
       power is left out.
   * - Antennas
     - not judged
     - The kit has no antenna rules.
   * - LVS
     - traced only
     - The kit has no LVS deck. The sign-off traces the GDS's metal and vias
       to the cells' pins and extracts no devices; the SRAMs are black boxes
       taken as their LEF pins, and the tile is traced to its pins at the
       top.
   * - DRC
     - sampled
     - The sign-off's deck runs on a share of the top's windows, and
       markers in the 18 rules that stock blocks break too are not judged.
   * - Equivalence at the top
     - crossings unchecked
     - ``clk`` and ``cfg_clk`` are asynchronous, so the checker runs with
       its control rule off, and glitches and crossings are left to the
       crossing check and the bench.
   * - Scan
     - shift only
     - Every chain shifts in a zero-delay simulation of the final netlists.
       Capture at speed and fault coverage are not measured.
   * - Nine-cycle stream
     - no end-to-end check
     - Each tile's one-cycle hop is checked by the tile bench and timed; no
       test checks the nine cycles from the feeder to tile 7 as a whole.
   * - Equivalent mutants
     - two survivors
     - The top's fp32 subtractor mutant (``sum1[25]`` stuck at 0 in an
       addition) and the result unit's ``winner_valid`` mutant are
       equivalent: the first can't change any value, the second only while
       the tile's two holding registers would overflow, which the tile bench
       now checks never happens.
   * - Size
     - over plan
     - The tile has 50,869 synthesized cells and the top 81,091, against the
       planned 38,000 and 31,000 (specification, Size).
   * - Spine utilization
     - over plan
     - 62.2% of the spine's rows at the floorplan, about 66% after
       placement, against 62%.
   * - Supply pins at the die edge
     - not fixed
     - The top's M9 straps, which are its supply pins, run 9 nm past the
       die's south and north edges as the grid generator draws them, and the
       top's LEF abstract adds 40 nm pin slivers where the M8 straps and two
       M6 VSS shapes meet the west and east edges. The sign-off accepts the
       layout; an integrator's tools may flag the overhang.
