Gorgonea-DMM integration notes
==============================

Gorgonea-DMM is delivered as one hard block, ``gorgonea_dmm``, and the GPU
places one per ray-tracing core. The block contains eight placements of one
hardened tile (``dmm_tile``) and twelve SRAMs. With the frozen RTL it
measures 530.064 x 300.51 um (159,290 um2), which is the die-area goal
(Gorgonea-DMM floorplan, Die and channels). The block is not signed off yet
(see the last section).

Hand-over
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Level
     - Built by
   * - Routed database
     - tile, top
     - ``make tile-route`` (``build/dmm_tile/route.odb``), ``make top-eco``
       (``build/gorgonea_dmm/eco.odb``, the routed top after its ECO)
   * - GDS
     - tile, top
     - ``make tile-gds``, ``make top-gds`` (``final.gds``; the top merges the
       tile's GDS into its own)
   * - LEF abstract
     - tile
     - ``make views``, from the routed tile, with the reserved M6 bands left
       open for the top
   * - LEF abstract
     - top
     - ``make top-views``, from the routed top
   * - Liberty, slow, typical and fast
     - tile, top
     - ``make views`` and ``make top-views``, one corner a session, from
       extracted wires and a copy of the constraints without the input
       drivers
   * - Netlist
     - tile, top
     - ``final.v`` of the tile's route stage and of the top's ECO stage
   * - SPEF
     - tile, top
     - the tile's views (``dmm_tile_CORNER.spef``) and the top's ECO stage
       (``final.spef``)
   * - SDC
     - tile, top
     - the constraints by mode (``constraints/``), and the copy for the views
       without input drivers (``views/abstract.sdc``)

The constraints take the mean clock arrival at the block's registers from a
procedure of the sign-off installation. The hand-off SDC must therefore be
written with plain delays.

Outline, pins and layers
------------------------

The block is a rectangle. Its pins are on all four edges
(Gorgonea-DMM floorplan, Top pins):

* South: the ``s_*`` ports, on M5, over the spine.
* North: the ``n_*`` ports, ``clk``, ``rst_n``, ``scan_en`` and the spine's
  scan chains, on M5, over the spine.
* Scan chains of the tiles: on M5 at the south edge for tiles 0, 1, 6 and 7 and
  at the north edge for tiles 2 to 5, at the spine's end beside the tile.
* East: the ``e_*`` ports, on M6 at the die edge.
* West: the ``w_*`` ports, ``cfg_clk`` and ``cfg_rst_n``, on M6 at the die
  edge.

Signals use M2 to M7. M8 and M9 carry only power. Inside the block, no layer
is left free for the chip. The block's timing assumes that no chip wires pass
over it, so the chip must not route signals over the block.

Power
-----

The block's supply pins are its M9 straps. Each is a VDD and VSS pair, 1.6 um
wide and 1.6 um apart, repeated every 10.8 um (from 5.4 um off the west edge)
across the full width and running the full height of the die. Under them, M8
straps of the same size run east-west. The chip's grid must connect to each M9
pair. The block's static drop limit of 2% per rail is measured from these
straps: 0.5% inside the tiles and 1.5% in the top's grid (Gorgonea-DMM
floorplan, Static drop). Any drop in the chip's grid up to the straps belongs
to the chip's budget.

The supply is 0.63 V at SS. The drop estimate assumes 1.5 mW in each SRAM and
236 mW in each tile, the placed tile's figure at the timer's default
activity. The spine's power and the block's total are not yet measured.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Function mode
     - Shift mode
     - What the chip provides
   * - ``clk``
     - 1.4 GHz (714 ps)
     - 100 MHz
     - the core clock
   * - ``cfg_clk``
     - 250 MHz (4 ns)
     - 100 MHz
     - the register port's clock, asynchronous to ``clk``
   * - ``rst_n``
     - 
     - 
     - core reset, active low, asynchronous at the pin
   * - ``cfg_rst_n``
     - 
     - 
     - configuration reset, active low, asynchronous at the pin

Either reset may be asserted alone, at any time. Each is synchronized inside
the block, and the block is held in reset until two clock edges after the pin
rises. ``clk`` must run for a core reset to take effect. For a configuration
reset, both ``clk`` and ``cfg_clk`` must run, because the core end of the
register crossing resets on ``clk``. What each reset does alone is given in
the Gorgonea-DMM interface (Resets).

The port budgets are counted from the mean clock arrival at the block's
registers. The chip must therefore allow for the block's clock insertion
delay when it times its side of the ports. That delay is not yet
measured.

Port budgets
------------

Each share is the part of the port clock's period that the chip may use
outside the block. It applies to both directions of the interface's handshake
(a ready output on the south side, for example, is held to 40% as well). The
block's side is timed with a ``BUFx4_ASAP7_75t_R`` driving each input and
4 fF on each output.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Share
     - Time outside
   * - South
     - ``s_req_*``, ``s_ray_*``
     - ``clk``
     - 40%
     - 286 ps
   * - North
     - ``n_rd_*``, ``n_ret_*``
     - ``clk``
     - 55%
     - 393 ps
   * - East
     - ``e_hit_*``
     - ``clk``
     - 50%
     - 357 ps
   * - West
     - ``w_*``
     - ``cfg_clk``
     - 45%
     - 1.8 ns
   * - Scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``, or ``cfg_clk`` for chain 10, in shift
     - 50%
     - 5 ns

Obligations of L1 and traversal
-------------------------------

The block relies on its neighbours to keep the following rules (Gorgonea-DMM
interface, Ray, Request and Displacement read and return). The block cannot
detect every break of them.

L1 (north port):

* L1 is reset with the core. When ``rst_n`` falls it drops every read that it
  holds, and it sends no beat of such a read afterwards.
* L1 may repeat a beat of a read only until it has sent both of that read's
  beats, and sends nothing for that read after that. A tag is freed and may
  be issued again at once, so a late beat would be taken as the new read's
  data.

Traversal (south port):

* Traversal picks kz as the axis of the ray's largest direction component, so
  that Sx and Sy are at most 1 in magnitude.
* It keeps every ray origin, moved into the request's box frame, within the
  Q24.4 range of the fixed origin (magnitude below 2^24 box units). The block
  saturates beyond that (Gorgonea-DMM specification, Ray transform).
* To finish a ray whose last request did not carry its last flag, traversal
  sends a flush request that names the ray with last set.

Scan
----

The block has 11 chains, each with a ``scan_in`` and a ``scan_out`` bit.
Chains 0 to 7 run through tiles 0 to 7 and have their ports on the edge
nearest their tile. Chains 8 and 9 run through the spine's ``clk`` flops and
chain 10 through the register port's configuration side on ``cfg_clk``. Their
ports are on the north edge. For shift, ``scan_en`` is high and both clocks
run at 100 MHz. Chain 9 returns the pattern inverted and the others return it
as shifted in. The lengths are given in the Gorgonea-DMM clocking page
(Scan). ``scan_en`` is not timed as a
transition: the tester must leave time for its tree (17,000 loads in the
spine) to settle between shift and capture, and that time is not yet measured.
Capture at speed is not signed off (Gorgonea-DMM clocking, Scan).

Sign-off state
--------------

The tile is signed off (SIGNOFF PASS, Sign-off of both levels, first top
run). The top's first whole sign-off run passed 24 checks, DRC, LVS, setup,
hold, electrical and gate-level simulation among them. The static drop reads
1.61% on VDD and 1.62% on VSS against the top's 1.5% share, at the centres of
the east column's tiles. The clocks, sdc, constrained and exceptions checks
gave no answer, because their timing audit ran out of its time-out. The
causes and the runs behind them are in that record, and each miss stands in
``signoff/pending``. The block is therefore not signed off.

* Setup at SS +5.2 ps and hold at FF +7.8 ps at sign-off, with the tiles timed
  by their Liberty views. Flat timing with both levels' netlists gives
  +4.5 ps and +10.5 ps.
* Equivalence of both levels' last netlists with their RTL, the scan shift
  through all 11 chains and the four-state reset check pass in CI.
* All SRAM timing and power rest on the kit's typical-only views and are
  estimates.
* Capture at speed is not signed off, and ``scan_en``'s settling time between
  shift and capture is not measured.
