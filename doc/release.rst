Gorgonea-DMM releases
=====================

Release 1.3
-----------

Release 1.3 mends four faults of the top's spine logic (``dmm_north``,
``dmm_reg_port``, ``dmm_scheduler``, and the intake's store event, now a
port of ``dmm_ray_intake``) and lays the top out again from the mended RTL.
``n_rd_valid`` closes the moment ``rst_n`` falls and ``w_ack`` the moment
``cfg_rst_n`` falls, each gated by its reset's port copy (``u_port_reset``,
and the new ``u_cfg_port_reset``). A pass start reads the displacement
buffer first, and a beat returned in that cycle waits in a held write
register, so returns no longer delay passes. A request whose ray comes late
is matched against each stored ray after one lookup of its slots, so it
starts a fixed delay after the ray. The tile, its layout and its sign-off
are those of release 1.2. The top's chain is that of release 1.2 (flow,
supply trim, power recovery), with the flow changes that the run record
gives (Spine mend, release 1.3): SRAM clocks only from leaves of the free
tree, the commit register files' ``rclk`` a tree level ahead of their
``wclk``, the core port reset copy clocked a tree level above its leaf, hold
padding taken off ends that miss setup in the ECO, and the recovery's guard
band and sign-off goals taken from the new top before its recovery.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 1.3
   * - Top synthesized cells
     - 81,091
     - 82,225
   * - ``l3_batch_cycles`` with L1 returns on pass starts (sustained test)
     - 129 (the test run on the 1.2 RTL)
     - 128
   * - Top setup at SS and hold at FF, sign-off
     - +3.770 and +11.151 ps
     - +3.770 and +8.438 ps
   * - Flat timing, setup at SS and hold at FF
     - +1.0 and +11.7 ps
     - +5.1 and +9.7 ps
   * - Top power (TT, the bench's workload)
     - 379.268 mW
     - 383.614 mW, on the longer workload of the mended bench
   * - Spine cells moved by the recovery; SLVT share of the spine's cells
     - 9,550; 9.6%
     - 8,808; 8.0%
   * - Spine fill at the floorplan and placed
     - 62.2% and 65.8%
     - 63.3% and 67.0%

Release 1.3 is commit f7dae59. ``make signoff RECORD=1`` from a clean
checkout of f086cf7, which differs from it in records and documents only,
rebuilt both levels from an empty build folder and gave SIGNOFF PASS at
``dmm_tile_recover`` (28 checks) and at ``gorgonea_dmm_recover`` (30 checks,
frozen 7 of 7, goals 5 of 5), with every own check passing
(``signoff-all: 18 passed, 0 failed``, 92 minutes). Its figures equal the
record committed in 79a34a1. The release bars on that build gave
``SIGNOFF PASS dmm_tile_recover: 29 passed`` (record 14 of 14) and
``SIGNOFF PASS gorgonea_dmm_recover: 31 passed`` (record 18 of 18, frozen 7
of 7, goals 5 of 5). The hand-off is what ``make handoff`` builds from these
layouts; built at 2614ac0 from a stage-by-stage build whose figures the
clean rebuild equals, it passed the outline check on its six LEF, DEF and
GDS files, and ``make check-handoff-sdc`` found every compared slack within
0.001 ps in all eight cases. The run record (Spine mend, release 1.3) gives
each run.

What stays open in 1.3:

* Every open item of 1.2 (below). The spine's fill now misses the
  specification's 62% at the floorplan as well (63.3%), because the mend
  added 1,134 cells and the outline is frozen by the die-area goal.
* The new tests' weaknesses, listed in the run record: the all-hit pattern
  cannot catch the third fault, the sustained test returns IDs in sorted
  order only, the power-up checks can fail only from a random start, which
  sign-off's bench does not use, the fixed start delay is checked for
  missing rays only, and the first fault's test does not check tag reuse.
* Flat timing reads the tiles' D pins up to 102.3 ps below the tile's own
  sign-off on the new top, against the 58.3 ps that the tile's recovery
  allowed for; flat timing passes, but the tile's recovery was not run
  again with the new gap.

Release 1.2
-----------

Release 1.2 recovers power on the signed-off 1.1 layouts of both levels. It
changes no RTL, constraint, place, wire, pin, port or clock-tree cell. A
scripted ECO on each level's final database (``eco/dmm_tile_recover.tcl``,
``make tile-recover``, on the 1.1 tile; ``eco/gorgonea_dmm_recover.tcl``,
``make top-recover``, on the 1.1 top after its supply trim, timed with the
recovered tile's views) moves logic and repair cells to their higher
threshold-voltage twin in place. It works on sign-off's own parasitics of
the 1.1 layout, and a cell changes only where its paths keep a setup floor
(59.5 ps at the tile, 32.6 ps at the top), where the fanout cones of its
input nets reach no pin under that floor, and where hold, slew and the
drivers' hold stay as the run record sets out (Power recovery, release 1.2).
The 1.1 scripts and configurations stayed, so ``make`` at that release still
rebuilt the 1.1 layouts.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - Final layouts
     - ``build/dmm_tile/``, ``build/gorgonea_dmm_trim/``
     - ``build/dmm_tile_recover/``, ``build/gorgonea_dmm_recover/``
   * - Sign-off configurations
     - ``signoff/dmm_tile.toml``, ``signoff/gorgonea_dmm_trim.toml``
     - ``signoff/dmm_tile_recover.toml``, ``signoff/gorgonea_dmm_recover.toml``,
       each with a ``[frozen]`` table against the 1.1 final DEF and goals
   * - Cells changed
     - 
     - tile 1,359, spine 9,550, threshold voltage only
   * - SLVT share of the cells
     - tile 20.8%, top 15.3%
     - tile 20.2%, top 9.6%
   * - Power (TT, each level's workload)
     - tile 30.734 mW, top 379.667 mW
     - tile 30.722 mW (-0.04%), top 379.268 mW (-0.11%)
   * - Setup at SS and hold at FF, sign-off
     - tile +10.064 and +9.574 ps, top +3.770 and +11.151 ps
     - the same at both levels
   * - Flat timing, setup at SS and hold at FF
     - +1.0 and +11.7 ps, the same
     - +1.0 and +11.7 ps
   * - Outline check
     - its own LEF and DEF parser
     - on the layout viewer's readers (254 lines, was 1,264)

Release 1.2 is prepared from commit fc9ce56. ``make signoff RECORD=1`` from
a clean checkout of it, with an empty build folder, rebuilt the 1.1 layouts
and both recoveries and gave SIGNOFF PASS at ``dmm_tile_recover`` (28
checks) and at ``gorgonea_dmm_recover`` (30 checks), each with its frozen
check passing (cells resized only: 1,359 and 9,550) and its goals met.
Every own check of the run passed, flat timing at +1.0 ps setup and +11.7
ps hold. It ended ``signoff-all: 18 passed, 0 failed`` after 196 minutes.
The first such run, at 3e792c5, failed the tile's power goal by 2 uW and
was stopped, because that goal had been rounded below its prediction. With
the record committed (70f2887), the release bars: ``signoff run
signoff/dmm_tile_recover.toml --release`` on that build gave ``SIGNOFF PASS
dmm_tile_recover: 29 passed`` in 22 minutes, its record check passing all 14
items. Then, with that tile run in place and the checkout at 8d97288, which
differs from fc9ce56 in records and documents only, ``signoff run
signoff/gorgonea_dmm_recover.toml -j 8 --release`` on the same build gave
``SIGNOFF PASS gorgonea_dmm_recover: 31 passed`` in 103 minutes: frozen 7 of
7, goals 5 of 5, levels 1 of 1 (the tile's power from its whole passing
run), and its record check passing all 18 items. Release 1.2 is commit
fc9ce56, with its record in 70f2887 and the hand-off that ``make handoff``
builds from them.

The hand-off is made as for 1.1 (``make handoff``), now from the recovered
layouts (``build/dmm_tile_recover/``, ``build/gorgonea_dmm_recover/``).
On the recorded build, at 70f2887, it took 15 minutes, and the outline check
passed on all six of its LEF, DEF and GDS files.

What stays open in 1.2:

* Power falls by 0.04% at the tile and 0.11% at the top, far short of the 5% target. Registers and the
  clock network draw 90% of a tile's power, and the flops can't be clocked
  less without an RTL change, so even every cell changed at once could take
  at most 3.9% of a tile and 2.9% of the top. The breakdown estimates what
  clock gating (3.0 to 20.7 mW a tile) and operand isolation would save, as
  input for a later RTL change.
* The spine's cells fill 73.6% of its rows on the final database, against
  the specification's 62% for the top. Threshold-voltage swaps don't change
  area, and the one attempt that took area (smaller drives, nets routed
  again) took 0.8% and lost 31 ps of setup.
* Flat timing reads some endpoints up to 58 ps below the levels' own
  sign-off. The gap was traced to the router's timer, in which flat timing
  runs and which reads some full-adder paths more slowly than sign-off's
  timer on the same parasitics, and to the flow's extraction (5 ps). The
  recovery's floors still allow for the whole gap.
* Every known limitation of 1.1 (below) stays.

Release 1.1
-----------

Release 1.1 changes the top's layout in one respect. Its M9 straps, which
are the block's supply pins, now end exactly at the die's south and north
edges, and the supply pins hold no shape but those straps. In 1.0 the straps
and pins ran 9 nm past both edges, and the pins also held 40 nm shapes at
the ends of the M8 straps and of one M6 VSS strap at the west and east edges.
The change is a metal-only ECO, the supply trim, on the 1.0 top's final
database (``eco/gorgonea_dmm_trim.tcl``, ``make top-trim``). It cuts 98 M9
straps and 98 M9 pin shapes back to the die and takes 224 edge shapes off the
pins. Cells, nets, placement, clock tree, signal pins, the outline and every
wire and via from M1 to M8 are those of 1.0. The tile, the RTL and the
constraints were unchanged, and ``make`` at that release still rebuilt the
1.0 top in ``build/gorgonea_dmm/`` with its configuration
``signoff/gorgonea_dmm.toml``.
The cause and the checks are in the run record (Supply trim of the top,
release 1.1).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - Top's final layout
     - ``build/gorgonea_dmm/`` (ECO stage)
     - ``build/gorgonea_dmm_trim/`` (supply trim of the ECO stage)
   * - Top's sign-off configuration
     - ``signoff/gorgonea_dmm.toml``
     - ``signoff/gorgonea_dmm_trim.toml``, with a ``[frozen]`` table against
       the 1.0 DEF
   * - Shapes outside the outline (``make check-outline``)
     - LEF 147, DEF 196, GDS 196, all M9
     - none in any view of either level
   * - Supply pin shapes of the top
     - M9 straps, and 222 M8 and 2 M6 edge shapes
     - M9 straps only
   * - Nine-cycle stream
     - no end-to-end check
     - checked by the top bench's stream probes in all 12 tests
       (``make check-stream``)

Release 1.1 is prepared from commit 154c6c9. ``make signoff RECORD=1`` from
a clean checkout of it, with an empty build folder, rebuilt the tile, the
1.0 top and the supply trim and gave SIGNOFF PASS at ``dmm_tile`` (27 checks)
and at ``gorgonea_dmm_trim`` (30 checks, its frozen check passing with no
change to cells, nets, placement, clock tree, signal pins, outline or any
wire and via from M1 to M8). Every own check of the run passed, the outline
check failing as it must on the 1.0 top's views. The static drop is the
same before and after the trim (0.927% VDD and 0.928% VSS), and so is every
recorded figure of the top. With the record committed (fcb3b95), the release
bars: ``signoff run signoff/gorgonea_dmm_trim.toml -j 8 --release`` on that
build gave ``SIGNOFF PASS gorgonea_dmm_trim: 31 passed`` in 120 minutes, its
record check passing all 18 items and its frozen check 25 of 25. Then
``signoff run signoff/dmm_tile.toml --release`` on the same build gave
``SIGNOFF PASS dmm_tile: 28 passed`` in 19 minutes, its record check passing
all 14 items. Release 1.1 is commit 154c6c9, with the hand-off that ``make
handoff`` builds from it.

Every known limitation of release 1.0 (below) stays open in 1.1, except two.
The supply pins at the die edge are fixed. The nine-cycle stream is now
checked end to end by the top bench's stream probes (``make check-stream``),
which are our own check: sign-off's bench runs leave them out, because its
rules forbid a bench that reaches inside the design.

The hand-off is made as for 1.0 (``make handoff``), with the top's files from
``build/gorgonea_dmm_trim/``. On the build of the recorded run, at fcb3b95,
it took 12 minutes, and the outline check passed on all six of its LEF, DEF
and GDS files.

Release 1.0
-----------

Release 1.0 hands Gorgonea-DMM to chip integration as one hard block,
``gorgonea_dmm``, with its hardened tile ``dmm_tile``. It is prepared from
commit 2b8bca8, where ``make signoff RECORD=1`` from a clean checkout gave
SIGNOFF PASS at both levels (Sign-off of both levels, recorded run from a
clean checkout). With that run's record committed, the tile's ``signoff run
--release`` gave SIGNOFF PASS (28 checks), and the top's gave SIGNOFF PASS
(30 checks).

Contents of the hand-off
~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~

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
