Gorgonea-DMM floorplan
======================

The block has two columns of four tiles, one on each side of a central spine.
The spine holds the request table, the ray intake, the feeder, the ray loader,
the commit and all twelve SRAMs. The stream enters tile 0 at the south end of
the west column and runs north through tiles 0 to 3. It then crosses to the
east column through the turn register in the spine's north strip and runs
south through tiles 4 to 7. Every tile turns its short east edge, which holds
its load, hit-return, clock, reset and scan pins, towards the spine. The east
column is rotated by 180 degrees to achieve this.

The floorplan scripts compute all sizes from the netlist and the tile's
views. The die outline below is that of the frozen RTL (530.064 x 300.51 um).
Figures marked run A or run C come from the first top placements (Top
placement, first runs), before the freeze, and explain the arrangement.

.. figure:: figures/gorgonea_dmm_routed.png
   :width: 100%

   The routed top after its ECO with its four SRAM rows, drawn from its DEF
   (Top routing, second series, run 6).

Tile
----

Outline
~~~~~~~

The tile's floorplan stage sizes the core from the synthesized netlist. Every
flop is counted at the area of its scan twin, because the scan swap comes
after the floorplan. The cell area is divided by the 68% utilization target,
and the core is made three times as wide as it is tall, in whole rows
(0.27 um) and sites. A margin of 1.08 um goes on each side. Width and height
are then rounded up to an odd number of half M5 pitches so that a copy turned
by 180 degrees keeps its M4 and M5 pins on the top's tracks.

The plan assumed 38,000 cells of about 0.1 um2, which gives a core of
5,590 um2 and an outline of about 130 x 43 um. At one lane, the first synthesis
gave 48,860 cells (Gorgonea-DMM specification, Size). The placed one-lane tile
of run C is 196.4 x 67.0 um. Its core is 240 rows (64.8 um) tall and about
194.2 um wide, or 12,590 um2, which at 68% holds about 8,560 um2 of cells.
That is 2.25 times the planned core area. The tile has 29% more cells than
planned, and with their scan flops they average about 0.17 um2 each, so each
side of the outline grew by a factor of 1.5. The CI floorplan check holds the
placed tile's utilization to at most 76%.

Reserved M6 tracks
~~~~~~~~~~~~~~~~~~

A third of the tile's M6 tracks are left for the top, which uses them to take
the east and west buses across the tile columns. The frozen tile is
67.512 um tall and has 1,055 horizontal M6 tracks at the 64 nm pitch. A third
of that, rounded up, is 352. The floorplan spreads this share over
round(67.512 / 6.1) = 11 equal bands of 32 tracks each, 352 tracks in all
(33.4%). Each band is about 2.0 um tall, and the bands are centred at equal
steps over the height. A tile turned by 180 degrees therefore offers the same
bands.

During the tile's layout, each band is a routing obstruction on M6 across
the whole width, so the tile's router and its power grid stay out of the bands.
The abstract step removes these obstructions before it writes the LEF, and the
top's router then sees the bands as free M6 tracks over the tile.

The requirements name this reservation as a risk to the routing that the
tile's slices need. The tile routed with the bands closed, at 75%
utilization and with no router violation (Tile layout, route at 7b251ca), and
its sign-off passed routing and DRC (Tile sign-off, first whole run,
d6ee9ca). The slice check, which holds the stream, sheared-vertex and
edge-function registers within two rows of their slots in the routed tile,
passed in the own checks of Top closure, first series (run 1). On the top's
side, no buffer can stand on a band, so each east or west port is one long
M6 wire to its buffer in the spine (Gorgonea-DMM integration notes, Reserved
M6 bands).

.. figure:: figures/dmm_tile_routed.png
   :width: 100%

   The signed-off tile. The eleven horizontal stripes are the reserved M6 bands.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, in order
   * - South (long)
     - M5
     - ``st_in[184:0]``, in bit order, centred on the middle of the edge
   * - North (long)
     - M5
     - ``st_out[184:0]``, bit k at the same x as ``st_in[k]``
   * - East (short, faces the spine)
     - M4
     - from south to north: ``hr_data``, ``hr_valid``, ``hr_ready``,
       ``scan_out``, ``scan_in``, ``scan_en``, ``rst_n``, ``clk`` at the
       middle of the edge, ``ld_valid``, ``ld_lane``, ``ld_data``
   * - West
     -
     - none

Pins are placed two tracks apart (96 nm on M4 and on M5). The 185 stream pins
use 17.8 um in the middle of each long edge. Because ``st_out[k]`` of one tile
faces ``st_in[k]`` of the next, each stream hop is a straight M5 wire across
the channel. The 354 pins on the east edge use 34.0 um of its 67.512 um.

Top
---

Die and channels
~~~~~~~~~~~~~~~~

The die is as tall as a tile column and as wide as two tiles, the spine and
the two channels beside it. Every channel is at most 10 um wide. The figures
below are those of the frozen RTL (Top routing, second series), and the die area
that they give is the die-area goal.

.. list-table:: Die outline at RTL freeze
   :header-rows: 1

   * - Step
     - Measured or chosen
     - Result
   * - Tile cells
     - 50,869 synthesized cells, 8,649 um2 with every flop at its scan twin's
       area
     - core 12,719 um2 at 68%, 194.67 x 65.34 um (3:1, whole rows and sites)
   * - Tile outline
     - 1.08 um margin on each side, odd multiple of half an M5 pitch
     - 196.872 x 67.512 um (13,291 um2)
   * - Die height
     - 2 end channels of 8.64 um, 4 tiles, 3 channels of 4.32 um
     - 300.288 um, 300.51 um in whole rows (1,113)
   * - Spine cells
     - 80,982 synthesized cells (21,129 flops), 13,760 um2 with scan twins
     - 22,194 um2 of rows at 62%
   * - Spine SRAMs
     - 12 SRAMs with 1.08 um keep-outs
     - 15,053 um2
   * - Spine width
     - (22,194 + 15,053) um2 over 298.35 um of row height (4 rows kept free at
       each die edge); the widest SRAM row needs 114.73 um
     - 124.848 um on the 0.432 um grid
   * - Die width
     - 196.872 + 5.736 + 124.848 + 5.616 + 196.872 um, edges on the 0.432 um
       grid
     - 530.064 um
   * - Die area
     - 530.064 x 300.51 um
     - 159,290 um2

Since the freeze the outline stays as it is. The floorplan keeps the spine at
124.848 um and reports the width rule beside it. After the feeder's read fix
(298acbb) the rule asked for 125.280 um, one grid step more, which would have
put the die over its goal (Top closure, first series). The floorplan then
counted 81,071 standard cells, 13,762 um2 with scan twins, and synthesis
81,091 cells, the tiles and SRAMs included. After the spine mend (fbec487)
the floorplan counts 82,205 standard cells (21,434 flops), 14,005 um2 with
scan twins, and synthesis 82,225 cells; the rule asks for 126.576 um, four
grid steps more, and the spine's cells fill 63.3% of its rows at the
floorplan (Spine mend, release 1.3).

The die-area goal is therefore 159,290 um2 for the top (die_area_um2) and
13,291 um2 for the tile. The tile figure is the die area that the tile's
sign-off run reports. The top's rows stop four rows (1.08 um) short of the
south and north die edges, because a row at the edge put its rail's via
stack up to M5 beside the pins there (Top routing, second series).

The end channels (DR-13) take the stream to and from the columns:

* 185 wires run west under tile 0, about 100 um from the feeder output
  register in the spine's south-west corner to the middle of tile 0's south
  edge.
* About 160 um of wire runs from the middle of tile 3's north edge to the turn
  register in the middle of the north strip. Another 160 um runs from there to
  the middle of tile 4's north edge, where its ``st_in`` lies after the
  rotation.

An 8.64 um channel (32 rows) has 180 horizontal M4 tracks and 135 on M6. That
is 315 tracks for the 185 wires, or 252 once the router derates capacity by
20%. Runs A to C had no global-route overflow at the column ends. Tile 7's
``st_out`` drives nothing, so the channel below the east column carries no
stream. It is as wide as the others so that the two columns match.

Spine width
~~~~~~~~~~~

The spine must hold its SRAM rows, and its standard cells must fill no more
than 62% of the area that the SRAMs leave free (DR-8). The floorplan takes the
larger of two widths:

* The widest SRAM row is the ray intake row, which holds three 256x128 SRAMs
  and one 64x256 SRAM (3 x 16.72 + 33.25 um). It also needs a 7.56 um lane and
  a 10.8 um lane between facing pin edges, keep-outs of 1.08 um outside the
  outer SRAMs and a 5.4 um logic lane along each spine edge. This gives
  114.7 um.
* The cell area divided by 0.62, plus the SRAMs with their 1.08 um keep-outs
  (15,050 um2), divided by the die height. Every flop is counted at its scan
  twin's area.

In run C the top's netlist had 73,538 cells, 17,302 of them flops. As SDFHx1
cells the flops alone take about 6,300 um2 (about 0.36 um2 each), roughly half
of the spine's cell area. The spine came out 116.2 um wide, which is more than
the SRAM row needs, so the cells set the width. An area of 116.2 x 298.4 um
less the SRAMs leaves about 19,600 um2 of rows. The cells, about 12,100 um2,
filled 61.8% of them at the floorplan. Placement and repair raised this to
69.2%. The CI check accepts that figure (its ceiling is 70%), but it is above
the 62% target. In the frozen layout the cells filled 62.2% at the floorplan
and 65.8% once placed (Top routing, second series, run 6), and since the
spine mend they fill 63.3% at the floorplan and 67.0% once placed (Spine
mend, release 1.3, run 5), so DR-8 is not met. The outline stays frozen,
because a wider spine would put the die over its area goal.

The first arrangement (run A) had all three request-table SRAMs in one row.
That row held the spine to 140.8 um and left its cells at 48%. With the third
request-table SRAM moved beside the third ray-intake SRAM, the cells set the
width again.

Tile positions
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Tile
     - Column (x of the west edge)
     - Orientation
     - South edge (um)
     - Stream
   * - 0
     - west (0)
     - R0
     - 8.640
     - from the feeder output register
   * - 1
     - west
     - R0
     - 80.448
     - from tile 0
   * - 2
     - west
     - R0
     - 152.304
     - from tile 1
   * - 3
     - west
     - R0
     - 224.112
     - from tile 2, on to the turn register
   * - 4
     - east (333.072)
     - R180
     - 224.112
     - from the turn register
   * - 5
     - east
     - R180
     - 152.304
     - from tile 4
   * - 6
     - east
     - R180
     - 80.448
     - from tile 5
   * - 7
     - east
     - R180
     - 8.640
     - from tile 6

The tiles are spaced 71.832 um apart (67.512 + 4.32), starting 8.64 um from
the south edge. After placement, each tile is moved by less than one track
pitch so that its ``clk`` pin lies on an M4 track and ``st_in[0]`` on an M5
track. The table gives the positions after that move. The tile columns and
channels are placement blockages, and the top has rows only in the spine.

SRAM rows
~~~~~~~~~

Each SRAM has all its pins on its west edge on M4. For all three macros this is
the long edge (84.0, 46.8 and 33.6 um). The SRAMs are placed in facing pairs,
one in MY and one in R0, so that both pin edges face a lane of logic that holds
their registers and hold buffers. No pin edge faces another SRAM's back, and
no SRAM touches a spine edge.

.. list-table::
   :header-rows: 1

   * - Row, south to north
     - SRAMs, west to east
     - Lane between the pins
   * - Request table, on the south strip
     - two 64x256 (MY, R0) in the middle
     - 10.8 um
   * - Ray intake
     - two 256x128 (MY, R0) at the west end, and the third 256x128 (MY) and the
       third request-table 64x256 (R0) at the east end
     - 7.56 um (west pair), 10.8 um (east pair)
   * - Commit
     - four 128x64 register files as two facing pairs in the middle, one pair
       per bank
     - 7.56 um
   * - Displacement buffer, under the north strip
     - two 64x256 (MY, R0) in the middle
     - 10.8 um

The south strip (8.64 um) holds the South port registers. At its west end,
beside tile 0's south edge, it also holds the feeder output register. The
north strip (8.64 um, 9.6 in run C after rounding) holds the North port
registers and, in its middle, the turn register. The placement stage keeps
both stream registers in their boxes, and it finds them by the tile pins that
they drive. The ray intake and commit rows divide the height between the
request-table row and the displacement-buffer row evenly, so about 22 um of
logic lies between any two rows in run C. A 5.4 um lane of logic runs along
each spine edge for the tiles' load and hit-return ports. On an interim
netlist these lanes cut the global-route overflow from 802 tracks to 90.

Top pins
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Layer
     - Pins
   * - South
     - ``s_req_*``, ``s_ray_*``
     - south, over the spine
     - M5
     - 1,028
   * - North
     - ``n_rd_*``, ``n_ret_*``
     - north, over the spine
     - M5
     - 316
   * - Core clock and reset
     - ``clk``, ``rst_n``
     - north, within 4 um of the spine's middle
     - M5
     - 2
   * - Scan, tile chains
     - ``scan_in[k]``, ``scan_out[k]`` for tile k
     - south for tiles 0, 1, 6 and 7, north for tiles 2 to 5, within 24 um of
       the spine end on the tile's side
     - M5
     - 16
   * - Scan, spine chains
     - ``scan_en``, ``scan_in[10:8]``, ``scan_out[10:8]``
     - north, over the spine
     - M5
     - 7
   * - East
     - ``e_hit_*``
     - east die edge, at the height of tiles 5 and 6
     - M6
     - 130
   * - West
     - ``w_*``, ``cfg_clk``, ``cfg_rst_n``
     - west die edge, at the height of tiles 1 and 2
     - M6
     - 81

Pins on the south and north edges are placed at least two tracks apart and
ordered by the cells that they connect to. The South pins are the tightest
fit: 1,028 pins at 96 nm need 98.7 um of the spine's 124.848 um. The east and
west buses leave the spine over the tile columns on the reserved M6 tracks.
Their pins use every second track of each band, which is 16 a band and 176 a
tile, so the two tiles of each bus offer 352 tracks. The tracks nearest the
die's middle height, where the commit and the register port sit, are taken
first.

Every signal port, 1,578 in all, gets a buffer of its own at placement. Setup
repair removed such a buffer wherever the port could drive its logic
directly, so the placement keeps the nets between the ports and their buffers
from repair: a buffer can be resized but not removed, and no other cell joins
the net (Top closure, first series, run 4).

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Clock
     - Power
   * - Tile
     - M2 to M6, without the reserved M6 bands
     - M4 to M6
     - M1 and M2 rails, M5 and M6 straps
   * - Top
     - M2 to M7
     - M4 to M7
     - M1 and M2 rails in the spine, M5 to M9 straps

The top's router can cross a tile column only on the reserved M6 bands. M8
and M9 carry no signals. The CI check reads the placed top and tile to confirm
the highest signal layer of each level and that M8 and M9 hold power only.

Power grid
----------

The tile's grid has M1 and M2 rails (18 nm), M5 straps (0.12 um wide, 72 nm
apart, every 2.7 um, centred on the core) and one VDD and VSS pair of M6
straps (0.288 um wide, 96 nm apart) halfway between two neighbouring reserved
bands. That makes ten pairs in a tile with eleven bands, and these M6 straps
are the tile's supply pins. Vias join M1 to M2, M2 to M5 and M5 to M6.

.. list-table::
   :header-rows: 1

   * - Top layer
     - Width, spacing (um)
     - Pitch (um)
     - Covers
   * - M1, M2
     - 0.018 rails
     - 0.54
     - spine rows
   * - M5
     - 0.12, 0.072
     - 2.7
     - spine
   * - M6
     - 0.288, 0.096
     - 5.4
     - spine
   * - M7
     - 0.544, 0.544
     - 5.461
     - die, joins the tiles' M6 straps
   * - M8
     - 1.6, 1.1
     - 5.4
     - die
   * - M9
     - 1.6, 1.6
     - 10.8
     - die, the block's supply pins

A halo around each tile reaches across the channels. It keeps the spine's M5
and M6 straps out of the channels and off the reserved M6 tracks. The SRAMs'
M4 supply pins join the M5 straps that cross them. The spine's M5 straps
stand 2.7 um apart, as the tile's do, because at 5.4 um the rails between
straps set the spine's drop (4.2% against 2.6% in the placement estimate of
run A, Top placement, first runs).

Grid over the tiles
~~~~~~~~~~~~~~~~~~~

The top's grid is designed from the tile's supply straps. Each tile has ten
VDD and ten VSS straps on M6, 0.288 um wide and 194.67 um long, whose
midpoints lie 98.415 um from the tile's west edge (east edge for the R180
column). The tile draws 30.73 mW in its sign-off run, 43.9 mA a rail at 0.7
V, or 4.4 mA a strap, and the sign-off's drop solver draws each strap's share
at its midpoint. The current then runs along M6 to the nearest M7 strap of
its net, up M7 to the nearest M8 strap, along M8 to an M9 strap, which is a
supply pin.

The M6 run is the most resistive part (0.38 ohm a square on a 0.288 um
strap, 1.3 ohm an um), so one VSS and one VDD M7 strap straddle the
midpoint line of each tile column, their centres 0.544 um to either side.
The two columns' midpoint lines are 333.114 um apart, and the M7 pitch is
that distance in whole steps of at least 5.4 um: 61 steps of 5.461 um. The
M8 pairs stand every 5.4 um, so no M7 run up to M8 is longer than 2.7 um.
``flow/gorgonea_dmm/pdn.tcl`` derives the pitch and offset from the tiles'
pins.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Via array
     - Cuts
   * - M6 tile strap and M7
     - 4 x 7, 78 nm pitch
     - 28
   * - M7 and M8
     - 21 x 7, 78 nm pitch
     - 147
   * - M8 and M9
     - 14 x 14, 114 nm pitch
     - 196

Each tile is crossed by 36 M7 pairs, so each of its straps has 36 via arrays
to the top's grid. The two arrays nearest a strap's midpoint carry most of
its 4.4 mA, about 0.6 mV across 28 cuts of 8.2 ohm each.

Static drop
~~~~~~~~~~~

The block's limit is 2% of the supply per rail. The drop inside a tile adds
to the top's drop at the tile's supply straps, so the limit is split between
the levels: 0.5% inside the tile and 1.5% in the top's grid, measured from
the M9 straps. Every SRAM is assumed to draw 1.5 mW. The sign-off computes
the drop at its power corner (typical, 0.7 V) with the workload's activity,
and each tile draws the power of its own sign-off run. The top's figures rest
on the SRAM assumption and on the SRAMs' typical-only views, so they are
estimates. The tile has no SRAM.

.. list-table::
   :header-rows: 1

   * - Where
     - Grid
     - Budget
     - Figure
     - Run
   * - Inside the tile
     - tile grid
     - 0.5%
     - 0.25%
     - tile sign-off, 623f74d
   * - Top
     - M7 every 5.4 um, M8 every 10.8 um
     - 1.5%
     - 1.61% VDD, 1.62% VSS, at the east tiles (estimate)
     - top sign-off, eb40d74
   * - Top
     - M7 pairs over the tile columns every 5.461 um, M8 every 5.4 um
     - 1.5%
     - 0.93% VDD (6.49 mV, tile 2), 0.93% VSS (6.50 mV, tile 7) (estimate)
     - top sign-off, recorded run of ``make signoff`` at 2b8bca8

With the grid over the tiles designed from their straps, the tiles' drop
fell from 11.4 to 6.5 mV, and the spine's worst (beside the commit register
files of banks 0 and 1) is about 5 mV. The placement stage also writes its own estimate (``reports/place_ir_*.csv``),
with 236 mW a tile at SS and the timer's default activity, which reads about
1.1% on both nets; only the sign-off figure counts.
