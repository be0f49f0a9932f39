Gorgonea-DMM integration notes
==============================

Gorgonea-DMM is delivered as one hard block, ``gorgonea_dmm``, and the GPU
places one in each ray-tracing core. The block contains eight placements of one
hardened tile (``dmm_tile``) and twelve SRAMs. Its ports, registers and the
rules that L1 and traversal must keep are in the Gorgonea-DMM interface.

Views
-----

``make handoff`` collects the final layouts of both levels into
``build/handoff/`` and writes a hand-off SDC for each level, mode and corner. The
tile's files come with the top's, because the top's netlist, DEF and SPEF hold
the eight tiles as instances of ``dmm_tile``. The targets are in
``scripts/handoff.mk``.

.. list-table::
   :header-rows: 1

   * - Files (tile, top)
     - Contents
     - Made by
   * - ``dmm_tile.odb``, ``gorgonea_dmm.odb``
     - routed database of the final layout
     - each level's power recovery (``make tile-recover``,
       ``make top-recover``)
   * - ``dmm_tile.def``, ``gorgonea_dmm.def``
     - final layout
     - the same stage
   * - ``dmm_tile.v``, ``gorgonea_dmm.v``
     - netlist of the final layout
     - the same stage
   * - ``dmm_tile.spef``, ``gorgonea_dmm.spef``
     - extracted parasitics, one file for all three corners, because the
       kit has one set of RC rules
     - the same stage
   * - ``dmm_tile.gds``, ``gorgonea_dmm.gds``
     - GDS, the top's with the tile's merged in
     - ``make tile-recover``, ``make top-recover``
   * - ``dmm_tile.lef``, ``gorgonea_dmm.lef``
     - abstract
     - ``make tile-recover``, ``make top-recover``
   * - ``*_slow.lib``, ``*_typical.lib``, ``*_fast.lib``
     - Liberty timing view of each corner
     - ``make tile-recover``, ``make top-recover``, one corner a session
   * - ``*_func_slow.sdc``, ``*_func_fast.sdc``, ``*_shift_slow.sdc``,
       ``*_shift_fast.sdc``
     - hand-off SDC of each mode and corner
     - ``scripts/handoff_sdc.tcl``
   * - ``MANIFEST.txt``
     - list of the folder
     - ``scripts/handoff_manifest.py``

The final layouts, from release 1.2 on, are each level's power recovery
(``eco/dmm_tile_recover.tcl`` and ``eco/gorgonea_dmm_recover.tcl``, in
``build/dmm_tile_recover/`` and ``build/gorgonea_dmm_recover/``). It moves
cells on paths with slack to spare to their higher threshold-voltage twin in
place and changes no place, wire, pin or port (Power recovery, release 1.2).
The top's recovery starts from the release 1.1 supply trim of its ECO
database (``eco/gorgonea_dmm_trim.tcl``), which cut the M9 straps and supply
pins back to the die (Power, below). The 1.1 layouts stay in
``build/dmm_tile/`` and ``build/gorgonea_dmm_trim/``.

The Liberty views are written from each level's final database with its
extracted wires and propagated clocks, at the functional periods, so the
clock arcs include the block's insertion delay. They are made from a copy of
the constraints without the input drivers, because a driving cell on the
clock port would be counted into every arc. Each corner's view is written
in a session that loads that corner alone, since with several corners loaded
the fast view takes the slow corner's delays and hides hold misses at the
top. In the recovered tile's views of the 1.2 sign-off build (``make
signoff`` at fc9ce56) the rising-edge arcs to the outputs read 351 to 424 ps
at the slow corner, 244 to 293 ps at the typical and 184 to 221 ps at the
fast one (630 arcs each). No view covers the shift mode,
which is timed with the netlist, the SPEF and the shift SDC. The tile's LEF is
closed over its core on every routing layer except the reserved M6 bands and
its supply pins.

Each hand-off SDC stands alone, with every value written out.
``scripts/handoff_sdc.tcl`` reads the level's final netlist and SPEF at one
corner into OpenROAD's timer, applies the sign-off constraints of the mode
and writes the clocks, the mode's constant on ``scan_en``, the crossing
and reset exceptions, the derates, the drivers and loads and the port budgets
as plain commands. The port budgets are the only part that changes in form
(Port budgets, below). ``MANIFEST.txt`` names every file with its size and
contents, the file in the build folder it was copied or generated from, that
file's date, and the commit that the hand-off was made at, marked when the
working tree held uncommitted changes. The budgets' reference arrival moves
by about 100 ps between the slow and fast corners (top ``clk``: 438.0 ps
early and 505.8 ps late at SS, 246.2 and 282.8 ps at FF), so each corner has
its own file, and there is no typical one. ``make check-handoff-sdc`` times
each level, mode and corner under the sign-off SDC and under the hand-off SDC
and compares the worst setup and hold slacks, the worst 20 ends of every path
group and the slack at every port that a path passes. On the layouts of
release 1.3 (hand-off made at 2614ac0) the largest difference was 0.001 ps
in all eight cases (top ``func`` at SS: +3.731 and +3.730 ps setup, +30.386
ps hold). ``make
fault-handoff-sdc`` gives it a copy of the top's ``func`` SDC with the east
output budget at 40% instead of 50%, which it rejects (129 ports, up to
71.4 ps apart). Neither check is in CI; the check takes about 27 minutes.

Outline, pins and layers
------------------------

The block is a rectangle of 530.064 x 300.51 um, or 159,290 um2 (Sign-off of
both levels, first top run, eb40d74). Two columns of four tiles stand beside a
central spine 124.848 um wide, which holds all of the block's own logic and
SRAMs (Gorgonea-DMM floorplan, Die and channels). Signals are routed on M2 to
M7 and clocks on M4 to M7. M8 and M9 carry only the power grid. No routing
layer is left free over the block, so the parent must not route signals across
it, and the block is timed with no wire above it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Pins
   * - ``s_req_*``, ``s_ray_*``
     - south, over the spine
     - M5
     - 1,028
   * - ``n_rd_*``, ``n_ret_*``
     - north, over the spine
     - M5
     - 316
   * - ``clk``, ``rst_n``
     - north, within 4 um of the spine's middle
     - M5
     - 2
   * - ``scan_in[k]``, ``scan_out[k]`` of tile k
     - south for tiles 0, 1, 6 and 7, north for tiles 2 to 5, within 24 um of
       the spine's end on the tile's side
     - M5
     - 16
   * - ``scan_en``, ``scan_in[10:8]``, ``scan_out[10:8]``
     - north, over the spine
     - M5
     - 7
   * - ``e_hit_*``
     - east die edge, at the height of tiles 5 and 6
     - M6
     - 130
   * - ``w_*``, ``cfg_clk``, ``cfg_rst_n``
     - west die edge, at the height of tiles 1 and 2
     - M6
     - 81
   * - ``VDD``, ``VSS``
     - M9 straps over the whole die (Power, below)
     - M9
     - 49 pairs

Every signal port, 1,578 in all, drives or is driven by a buffer of its own
inside the block. The placement keeps the net between a port and its buffer
out of repair, so the buffer can be resized but never removed (Top closure,
first series, run 4, 8db0bb4).

Reserved M6 bands
-----------------

Each tile keeps a third of its M6 tracks free for the top: 352 of its 1,055
horizontal tracks, in 11 bands of 32 tracks spread evenly over its height
(Tile layout, route at 7b251ca). The tile's wires and power grid stay out of
the bands, and the tile's LEF leaves them open. The top takes the east and
west buses from the spine across the tile columns on these bands, one pin on
every second track, which gives 16 pins a band and 176 a tile. The tracks
nearest the die's middle height are used first (Gorgonea-DMM floorplan,
Reserved M6 tracks and Top pins). The bands are part of the block, and none of
their tracks is left for the parent.

No buffer can stand over a tile, so each east and west net is one M6 wire
from its pin across the tile column to its buffer in the spine. The wire of
``e_hit_ready`` loads 25 fF, and its input buffer sees 112 ps of slew. That
path met its budget only after the ECO resized the buffer to a BUFx4, at
+30.9 ps on extracted wires (Top closure, first series, run 4, 8db0bb4), so
its margin rests on that buffer.

Power
-----

The block's supply pins are its M9 straps, which run the full height of the
die, from the south edge to the north edge. Under them, M8 straps run
east-west across the whole width and join every M9 strap. M7 pairs carry the
supply down to the tiles' M6 straps and to the spine's grid. The parent's
grid must connect to every M9 pair. The M9 straps are the only pin shapes of
``VDD`` and ``VSS`` in the DEF, the LEF and the GDS, and no shape of any view
lies outside the outline (``make check-outline``).

Supply metal reaches the outline in three places, and the LEF shows it as
obstruction: the M9 straps at the south and north edges, the M8 straps at the
west and east edges, and the one M6 VSS strap that runs along the south edge
(y 0.369 to 0.657 um) at the west and east edges. A neighbour that abuts the
block must keep its own metal on these layers one spacing from the edge.

In release 1.0 the M9 straps and their pins ran 9 nm past the south and north
edges, and the supply pins also held a 40 nm shape at each end of every M8
strap and a 32 nm shape at each end of the M6 VSS strap. The release 1.1
supply trim removed both (Supply trim of the top, release 1.1).

.. list-table::
   :header-rows: 1

   * - Layer
     - Width, spacing (um)
     - Pitch (um)
     - First strap
     - Extent
   * - M9
     - 1.6, 1.6
     - 10.8
     - VSS centred 5.4 um from the west edge, then VDD
     - full height, edge to edge, the supply pins
   * - M8
     - 1.6, 1.1
     - 5.4
     - VSS centred 2.7 um from the south edge, then VDD
     - full width
   * - M7
     - 0.544, 0.544
     - 5.461
     - a pair straddling each tile column's strap midpoints
     - full height, inside the block

The block's static drop limit is 2% of the supply per rail, measured from the
M9 straps. The block holds the whole 2% itself: 0.5% inside the tiles and 1.5%
in the top's grid (Gorgonea-DMM floorplan, Static drop). The parent's grid
must therefore deliver the full supply at the M9 straps, and any drop on the
way there belongs to the parent's budget. The top's figures rest on the
assumption of 1.5 mW in every SRAM and on the SRAMs' typical-only power
views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Part
     - Share
     - Figure
     - Run
   * - Inside a tile
     - 0.5%
     - 0.25%
     - Tile sign-off, first whole run (d6ee9ca)
   * - Top grid, from the M9 straps
     - 1.5%
     - 0.93% VDD, 0.93% VSS, at tiles 2 and 7 (estimate)
     - recorded sign-off run of ``make signoff`` (2b8bca8)
   * - Block power at the workload's activity
     -
     - 379.7 mW, each tile 30.7 mW (estimate)
     - Sign-off of both levels, first top run (eb40d74)

The drop is computed at the power corner (typical, 0.7 V).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Drives
   * - ``clk``
     - 714 ps (1.4 GHz)
     - 10 ns
     - the spine, the SRAMs and the tiles
   * - ``cfg_clk``
     - 4 ns (250 MHz)
     - 10 ns
     - the configuration side of the register port

The two clocks are asynchronous to each other.

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronized on
     - Resets
   * - ``rst_n``
     - ``clk``
     - every core register, and the tiles
   * - ``cfg_rst_n``
     - ``cfg_clk``, and ``clk`` for the core end of the register crossing
     - the register port

Both resets are active low and asynchronous at the pins, and either may be
asserted alone at any time. Each two-flop synchronizer clears as soon as its
pin falls and releases two clock edges after the pin rises. ``clk`` must run
for a core reset to take effect, and a configuration reset needs both clocks,
because the core end of the register crossing resets on ``clk``. The paths
from the reset pins to the synchronizers are bounded to one ``clk`` period
without clock latency and have no hold check. What each reset does alone is in
the Gorgonea-DMM interface (Resets). The setup uncertainty is 20 ps and the
hold uncertainty 8 ps on both clocks.

The clock insertion delay was last measured by flat timing of both levels'
netlists and parasitics on run 6 of Top routing, second series (fdd91a9). The
arrivals at the register clock pins, counted from the ``clk`` pin, were:

.. list-table::
   :header-rows: 1

   * - Registers
     - SS min / mean / max (ps)
     - FF min / mean / max (ps)
   * - Spine flops
     - 516.0 / 527.2 / 550.8
     - 241.0 / 249.2 / 263.0
   * - Tile flops, all eight tiles
     - 493.3 / 519.4 / 539.8
     - 236.9 / 253.3 / 268.0

The flops of ``clk`` therefore span 57.5 ps at SS. Inside one tile, its
own tree adds 246 ps at SS with 23 ps of skew (Tile sign-off, first whole run,
d6ee9ca). The closure series (Top closure, first series) changed the top's
grid and placement and did not measure the arrivals again, and no run record
gives the insertion delay of ``cfg_clk``. The Liberty views of the delivered
layout carry both clocks' insertion delays as clock-tree-path arcs, so a tree
builder that reads them balances the block against the parent's own
registers.

Port budgets
------------

Each share is the part of the port clock's period that the parent may use
outside the block. It holds in both directions of the interface's handshake,
so a ready output on the south side is held to 40% as well. The minimum delays
are zero. The block's side is timed with a ``BUFx4_ASAP7_75t_R`` driving each
input and 4 fF on each output, and a weaker driver or a larger load comes out
of the parent's share. The shares are those of ``constraints/gorgonea_dmm.sdc``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Inputs
     - Outputs
     - Clock
     - Share
     - Outside in ``func``
   * - South
     - ``s_req_valid``, ``s_req_data``, ``s_ray_valid``, ``s_ray_data``
     - ``s_req_ready``, ``s_ray_ready``
     - ``clk``
     - 40%
     - 285.6 ps
   * - North
     - ``n_rd_ready``, ``n_ret_valid``, ``n_ret_data``
     - ``n_rd_valid``, ``n_rd_data``, ``n_ret_ready``
     - ``clk``
     - 55%
     - 392.7 ps
   * - East
     - ``e_hit_ready``
     - ``e_hit_valid``, ``e_hit_data``
     - ``clk``
     - 50%
     - 357 ps
   * - West
     - ``w_req``, ``w_write``, ``w_addr``, ``w_wdata``
     - ``w_ack``, ``w_rdata``
     - ``cfg_clk``
     - 45%
     - 1.8 ns
   * - Scan, chains 0 to 9
     - ``scan_en``, ``scan_in[9:0]``
     - ``scan_out[9:0]``
     - ``clk``
     - 50%
     - 357 ps, 5 ns in ``shift``
   * - Scan, chain 10
     - ``scan_in[10]``
     - ``scan_out[10]``
     - ``cfg_clk``
     - 50%
     - 2 ns, 5 ns in ``shift``

The sign-off counts every budget from the clock's arrival at one reference
register of the block, the one nearest the mean arrival of the block's
registers at both corners. For ``clk`` the mean over the spine's flops was
527.2 ps at SS and 249.2 ps at FF (Top routing, second series, run 6,
fdd91a9). A 40% input budget therefore means that the parent's launch, wire
and pin must deliver the data within 285.6 ps after the block's own registers
are clocked, not after the edge at the ``clk`` pin. The parent's registers
that face the block should be clocked at about the block's mean arrival, and
any difference comes out of the parent's share. The reference register can sit
tens of picoseconds off the mean at SS, because latency does not scale evenly
from FF to SS (36 ps in Top clock tree and routing, first run, 633e623).

The hand-off SDC writes the reference register's arrival into every port
delay. The late arrival is added to each ``-max`` input delay and taken from
each ``-max`` output delay, and the early arrival does the same for ``-min``.
The file names the reference register of each clock and both arrivals in a
comment. Each file's values hold at its own corner.

``n_ret_data[263]`` is a reserved bit that nothing reads, and it is the one
unconstrained endpoint (Top routing, second series, run 6, fdd91a9).

Scan
----

The block has 11 chains. Each stays within one clock domain, and each has a
``scan_in`` and a ``scan_out`` bit. For shift, ``scan_en`` is high and both
clocks run at 100 MHz.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Pins
   * - 0 to 7
     - ``clk``
     - 10,982 each, every flop of tile k
     - edge nearest tile k (Outline, pins and layers)
   * - 8
     - ``clk``
     - 10,674, spine
     - north
   * - 9
     - ``clk``
     - 10,674, spine
     - north
   * - 10
     - ``cfg_clk``
     - 86, configuration side of the register port
     - north

The scan shift check (``make check-scan``) traced and shifted all 11 chains,
109,290 flops, on the recovered top of Spine mend, release 1.3 (build of
6a7a5ed). The kit's scan flops have only a QN output, so each link inverts,
and timing repair can add inverter pairs. Whether a chain returns the pattern
inverted therefore follows the inversions traced in the delivered netlist,
not the chain's length (Gorgonea-DMM clocking, Scan). The eight flops of the
reset synchronizers and of the two reset copies that gate the ports are on no
chain.

``scan_en`` is a constant in both modes, so its transition is not timed. The
tester must leave time for its tree (17,000 loads in the spine) to settle
between shift and capture, and that time has not been measured. Capture at
speed is not signed off.

Register port
-------------

The west port configures the block and reads its status. The host raises
``w_req`` with ``w_write``, ``w_addr`` (12-bit byte address) and ``w_wdata``
(32 bits) stable, waits for ``w_ack``, takes ``w_rdata`` on a read, lowers
``w_req`` and waits for ``w_ack`` to fall. All of it runs on ``cfg_clk`` with
45% of its period outside the block. ID and CFG_STATUS answer from the
configuration domain. Every other register lives on ``clk``, and its access
crosses into the core through two-flop synchronizers with the address and
data held, which takes about six cycles of each clock. The paths between the
two clocks are bounded to one ``clk`` period without clock latency and have no
hold check, and both hand-off SDCs carry these exceptions. The register map
is in the Gorgonea-DMM interface (Register port).

Sign-off state
--------------

The block's sign-off state is given in the README.
