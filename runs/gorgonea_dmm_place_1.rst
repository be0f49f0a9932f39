Top placement, first runs
=========================

These are the first placements of ``gorgonea_dmm`` at full size. The netlist
came from synthesis of the RTL as it stood after the feeder was added (73,538
cells, 17,302 flops, one lane a tile). Runs A and B used a planned tile
outline written by ``scripts/tile_plan_views.tcl``; run C used a LEF and slow
Liberty view written from the placed one-lane tile in the same way as the
tile flow's abstract step. Timing is at SS with ideal clocks, in the
functional mode, from the placement's parasitic estimate unless marked.

.. list-table::
   :header-rows: 1

   * - Run
     - Tile outline (um)
     - Die (um)
     - Spine (um)
     - Spine cells at floorplan / placed
     - WNS (ps)
     - TNS (ns)
     - SLVT
     - Overflow (all / column ends)
   * - A, request table in one row
     - 191.3 x 64.0 (planned)
     - 534.8 x 286.2
     - 140.8
     - 48.0% / 50.4%
     - -162.8
     - -133.8
     - 8.4%
     - 19 / 0
   * - B, four SRAM rows
     - 196.5 x 67.2 (planned)
     - 520.0 x 299.2
     - 115.8
     - 61.9% / 65.3%
     - -136.7
     - -127.7
     - 9.7%
     - 35 / 0
   * - C, four SRAM rows
     - 196.4 x 67.0 (placed tile)
     - 520.6 x 298.4
     - 116.2
     - 61.8% / 69.2%
     - -332.3 (-264.5 on global routes)
     - -421.1 (-280.5)
     - 18.7%
     - 17 / 0

Overflow counts gcell edges over 80% of their tracks (a 0.2 adjustment on
M2 to M7); the router reported free tracks on every one of them.

Spine width
-----------

With the three request-table SRAMs in one row, the widest SRAM row held the
spine to 140.8 um, and its cells filled 48% of the free area against the
62% target (DR-8). The one-lane tile made the die 286 um tall, which leaves
room for a fourth row, so the third request-table SRAM now faces the third
ray-intake SRAM and the commit register files have a row of their own. The
widest row is then 114.7 um and the spine is sized by its cells again.

On an earlier netlist (a stand-in feeder) the SRAMs touched the spine's long
edges, and the tiles' load and hit-return wires crossed them on M6 alone.
Lanes of logic along both edges cut the overflow from 802 to 90 tracks.

Static drop
-----------

The estimate at placement loads every SRAM with 1.5 mW and every tile with a
fixed figure, at SS with the timer's default activity, fed from the M9
straps. With M7 straps every 10.8 um the tiles' supply points dropped 2.2%;
at 5.4 um they drop 0.8% even at 236 mW a tile (the placed tile's own
estimate). The spine's own cells set the worst figure: 4.2% with M5 straps
every 5.4 um, 2.6% at 2.7 um (run A's netlist and tiles). In run C the worst
cells, at 6.4%, sit in the narrow rows of the east edge lane beside the third
request-table SRAM, where the drivers of the load bus and the east port
gather; the grid there is complete, so the figure follows their estimated
activity. Sign-off's drop at the workload's activity has not been run.

Failing paths
-------------

Run C's worst paths, and those of runs A and B, have causes in the RTL
rather than the placement:

* ``e_hit_ready`` enters with 50% of the period used and, after crossing
  the east tile column on M6, fans out through the release of a finished ray
  to the stored bits, the record-valid bits, ``last_seen`` and the HITS_OUT
  counter (-332 ps, and most of the failing ends of the commit, ray intake,
  request table and register port).
* ``s_req_valid`` into the REQUESTS_IN counter, for the same reason
  (-242 ps in run A before timing repair).
* The feeder's vertex generator and the ray loader's origin shear and FP32
  subtract: carry-save trees that end in five full adders in one stage
  (-230 ps before timing repair, -100 ps after it, all logic).
* The commit's compare and replace after the register file read (-76 ps in
  run A: 240 ps of derated read and 500 ps of compare logic).
* The request table's slot lookup into ``check_last`` and ``check_repeat``
  (-58 ps in run A, -215 ps in run C).

The constraints without a mode time ``scan_en`` at the core clock; its
17,000 loads failed by up to 100 ps and added 418 ns of TNS in run A, so
repair and the figures above take the functional mode.

Not run: clock tree, routing, hold, and the sign-off drop. Run C's tile
views were written from the tile's placement before its clock tree.

Clock tree, first try
---------------------

``flow/gorgonea_dmm/clock.tcl`` was run once on run C. The tile's clock pin
in views written before the tile's own tree loads the top's tree with the
tile's whole clock net (4.8 pF), so the builder made 92 levels, 2.3 to 3.2 ns
of latency and 7.8 ns slews on the eight nets into the tiles. With that pin
set to 2 fF by hand the tree had 7 levels, 243 to 376 ps of latency and
133 ps of skew, and WNS after setup repair was -524 ps. The top's tree must
wait for tile views written after the tile's clock tree; hold was not looked
at.
