Gorgonea-DMM clocking
=====================

The block has two clocks. ``clk`` drives the datapath, the SRAMs and the
tiles, and ``cfg_clk`` drives only the configuration side of the west register
port. The two clocks are asynchronous to each other. The only paths between
them are the register port's qualified crossing and a status bit. Each clock
domain has a reset pin. The block has one functional mode and one scan shift
mode.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Loads
   * - ``clk``
     - 714 ps
     - 10 ns
     - spine flops, 16 SRAM clock pins, 8 tile clock pins
   * - ``cfg_clk``
     - 4 ns
     - 10 ns
     - configuration side of the register port

``scan_en`` is held at 0 in ``func`` and at 1 in ``shift``. The constraints
apply this as a constant in each mode, so each mode times only the paths that
it uses. Synthesis and layout run without a mode. They use the functional
periods and leave ``scan_en`` free, so its buffer tree is built and repaired
along with the rest. In both modes the setup uncertainty is 20 ps, the hold
uncertainty is 8 ps, and a 5% derate is applied early and late. The kit has
only a typical view of each SRAM, so the SRAMs' cell delays are derated by 10%
both ways in place of 5%, and their setup checks by 10% as well. All SRAM
timing is therefore an estimate.

Stage budget
------------

Each pipeline stage is designed to fit the following budget at SS.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 714
   * - Setup uncertainty
     - -20
   * - Setup of the capturing flop
     - about -38
   * - Left for the launching flop and the logic, derated
     - 656
   * - The same before the 5% late derate (656 / 1.05)
     - 625
   * - Clock-to-output of the launching scan flop (SDFH)
     - -97 to -118
   * - Logic and wire
     - 507 to 528

This leaves about 520 ps of logic per stage. A multiplier's partial-product
tree fills one stage and ends in a carry-save register, and its final add
merges into the next stage. A 16-bit multiplier with its adder takes about
800 ps in RVT and 500 ps in SLVT, so one stage could not hold both while the
SLVT share stays at or below 28% (DR-9).

The commit's compare-and-replace is the tightest loop. The register file's
read takes 218 ps in its typical-only view, or 240 ps with the late derate,
and its 50 ps setup becomes 55 ps, so these figures are estimates. That leaves
(714 - 20 - 55 - 240) / 1.05, about 380 ps, for the bypass, the compare and
the write enable. For this reason the compare drives only the write enable
(DR-11).

In run C of the first top placements (Top placement, first runs), setup failed
by 332 ps at SS with ideal clocks. The worst paths have their causes in the
RTL: ``e_hit_ready`` fanning out to the release of a finished ray,
``s_req_valid`` into a counter, carry-save trees in the vertex generator and
the ray loader, the commit compare and the request table's slot lookup.

Tile port budgets
-----------------

Each tile port's delay is a share of the period spent outside the tile,
counted from the mean clock arrival at the tile's registers. The shares are
split so that each hop that crosses a tile edge closes in one cycle when the
top and the tiles are timed flat.

.. list-table::
   :header-rows: 1

   * - Port
     - Outside
     - Inside
     - Inside covers
   * - ``st_in``
     - 60%
     - 40%
     - wire to the tile's stream register and each lane's copy of it
   * - ``st_out``
     - 65%
     - 35%
     - the stream register's clock-to-output and the wire to the north edge
   * - ``ld_valid``, ``ld_lane``, ``ld_data``
     - 45%
     - 55%
     - most of the tile's width to the lane's shadow register
   * - ``hr_valid``, ``hr_data``, ``hr_ready``
     - 50%
     - 50%
     - result unit to and from the east edge
   * - ``rst_n``
     - 50%
     - 50%
     - synchronous reset to the tile's registers
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 50%
     - 50%
     -

From tile to tile, the stream uses 35% of the period inside the launching tile
and 40% inside the capturing tile. The remaining 25% (178 ps, Tile layout)
covers the 4.32 um channel and the clock skew between the two tiles. Each
tile's check also subtracts the 20 ps setup uncertainty, which flat timing
subtracts only once, so the hop has another 20 ps to spare.

From the spine to a tile, the feeder output register and the turn register
drive the 100 to 160 um of wire to the tile pins (Gorgonea-DMM floorplan, Die
and channels). Their clock-to-output, that wire and the skew between the
spine and the tile must fit in the 60% that the tile leaves outside its
``st_in``. On the way from tile 3 to the turn register, the 65% outside the
tile's ``st_out`` covers the wire and the turn register's setup. No
constraint splits these paths. Flat timing checks them whole.

For the load bus, the spine's 45% covers the loader's output register and the
bus along the spine edge. The loader keeps one output register for each tile
column, so each set of wires runs along one spine edge to four tiles, with a
valid bit for each tile. The tile's 55% covers the wire from its east
edge to the lane's shadow register. These two shares add up to the whole
period, as do those of the hit return and the reset. Such a hop closes in flat
timing when each side meets its share and the mean clock arrivals at the
spine's and the tile's registers differ by less than the 20 ps that the two
checks together subtract twice. The top's clock tree must deliver that
(below). In flat timing of the top's ECO netlist the two means differ by
7.8 ps at SS, and the worst path of the whole block, an SRAM read and so an
estimate, met setup by 4.5 ps (Top routing, second series, run 6). On run 1
of Top closure, first series, flat timing gave +3.6 ps.

Top port budgets
----------------

The top's budgets are those of the interfaces (Gorgonea-DMM integration notes,
Port budgets). Like the tile's, they are counted from the mean clock arrival
at the block's registers, and each share applies to both directions of its
handshake. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs drive 4 fF
in both modes. The table below gives what is left inside the block, after
the 20 ps uncertainty.

.. list-table::
   :header-rows: 1

   * - Interface
     - Share outside
     - Left inside
     - Failing path at placement
   * - South (``s_*``)
     - 40%
     - 408 ps
     - ``s_req_valid`` into the REQUESTS_IN counter, -242 ps (run A, before
       repair)
   * - North (``n_*``)
     - 55%
     - 301 ps
     - none reported
   * - East (``e_*``)
     - 50%
     - 337 ps
     - ``e_hit_ready`` across the east tile column on M6, then the release of
       a finished ray, -332 ps (run C)
   * - West (``w_*``, on ``cfg_clk``)
     - 45%
     - 2.18 ns
     - none reported
   * - Scan (chain 10 on ``cfg_clk``)
     - 50%
     - 337 ps (chain 10: 1.98 ns) in ``func``, 4.98 ns in ``shift``
     - none; ``scan_out[0]`` and ``scan_out[7]`` worst at +0.7 ps (Top
       placement, third run)

Register port crossing
----------------------

The configuration side of the register port holds the direction, address and
write data in flops. It then raises a request level, which two flops
synchronize into ``clk``. The core end performs the access once, holds the
read data and raises an acknowledge level, which two flops synchronize back
into ``cfg_clk``. The core end reads the held bits only after it sees the
synchronized request, which is at least one ``clk`` period after the request
reached the first synchronizer flop. Every path between the two clocks is
therefore bounded to one ``clk`` period (714 ps), measured without clock
latency, and hold is not checked on these paths. The read data travel the
other way under the same bound and have two ``cfg_clk`` periods (8 ns) before
they are read. The core's reset status for CFG_STATUS crosses into
``cfg_clk`` through a two-flop synchronizer under the same bound. An access
takes about six cycles of each clock.

Resets
------

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - Pin
     - Clock
     - Resets
   * - core
     - ``rst_n``
     - ``clk``
     - every core register, and the tiles through their ``rst_n`` port
   * - configuration
     - ``cfg_rst_n``
     - ``cfg_clk``
     - the configuration side of the register port
   * - link
     - ``cfg_rst_n``
     - ``clk``
     - the core end of the register crossing

Both reset pins are active low and asynchronous. Each synchronizer has two
flops that clear asynchronously, so the reset is asserted as soon as the pin
falls, even while the clock is stopped. The port handshakes are gated by a
copy of the synchronized reset one flop later, which clears with the pin too,
so they close at the same moment: ``u_port_reset`` on ``clk`` gates
``s_req_ready``, ``s_ray_ready``, ``n_ret_ready``, ``n_rd_valid`` and
``e_hit_valid``, and ``u_cfg_port_reset`` on ``cfg_clk`` gates ``w_ack``.
The reset is released two clock edges after the pin rises. Every other flop
uses the synchronized reset synchronously, because the kit's scan flops have
no asynchronous reset. The
paths from the pins to the synchronizers are bounded to one ``clk`` period,
and hold is not checked on them.

Either reset may be asserted alone:

* ``rst_n`` alone clears the core. The core ports close, rays, requests, tags
  and records are lost, and the registers, including CONTROL and BASE, return
  to their reset values. The configuration side keeps running. CFG_STATUS
  reports the core reset, and an access to a core register waits without an
  acknowledge until the core leaves reset.
* ``cfg_rst_n`` alone clears the configuration side and, through the link
  synchronizer, the core end of the crossing. The core keeps its traffic. An
  access in progress is abandoned and its outcome is unknown to the host.

The port-level outcomes, and the rule that a transfer in the first cycle after
a reset ends is accepted normally, are in the Gorgonea-DMM interface
(Resets).

Clock trees
-----------

The ``clk`` tree starts at a ``BUFx16f`` root and uses RVT buffers from
``BUFx4`` to ``BUFx12f``. It is routed on M4 to M7 and estimated with M5's
resistance. Its sinks are the spine's flops, the clock pins of the eight
tiles and the SRAMs' clock pins.

If the tree builder were given the SRAMs, it would put them on a tree of their
own and clock them well ahead of the flops, and each SRAM input would then
need hold buffers. The SRAMs' clock pins are therefore disconnected while the
tree is built. Afterwards each SRAM gets a BUFx16f of its own in the lane
before its pin edge, fed from the net one level above the leaf buffer nearest
its pins. A leaf here is a buffer that drives flop clock pins alone and whose
chain of tree buffers leads back to ``clk`` with no clock gate on the way, so
that no SRAM is clocked from a gated branch. Each SRAM clock pin loads 25 fF,
as much as 50 flops, so hanging the SRAM on the leaf itself gave up to 108 ps
of slew and clocked it 100 ps after the flops that capture its read data (Top
routing, second series). The four commit register files have separate read
and write clock pins. Their ``wclk`` is clocked as above, and their ``rclk``
by a second BUFx16f fed one tree level higher, so their reads start about a
buffer level before their writes: the read data (240 ps from ``rclk`` at SS)
feed the commit compare into ``last_win`` and into both files' ``wen_in``,
while the write inputs have over 240 ps of setup slack (Spine mend, release
1.3). The flop of the core port reset copy (``u_port_reset``) is also
clocked from one tree level above its leaf: it gates five port handshakes,
whose output budgets count from the spine's mean arrival, and as a flop with
an asynchronous clear it takes 105 ps from clock to output at SS.

Inside each tile, the tile's tree distributes the clock. The top's arrival
at a tile's clock pin plus the tile's insertion delay must equal the mean
arrival at the spine's flops, because the tile port budgets above only add up
under that condition. The top's tree is therefore built on tile views
written from the tile's final layout, the database of its ECO stage. In those
views, the clock pin shows the tile's root buffer, and the timing arcs include
the insertion delay (246 ps at SS in Tile sign-off, first whole run).

The flat timing script (``make flat-timing``) measures the arrival at every
register clock pin with both levels' netlists and parasitics. On the top's
ECO netlist of run 6 (Top routing, second series, fdd91a9), the last run
whose record gives the arrivals:

.. list-table::
   :header-rows: 1

   * - Registers
     - SS min / mean / max (ps)
     - FF min / mean / max (ps)
   * - Tile flops, all eight tiles
     - 493.3 / 519.4 / 539.8
     - 236.9 / 253.3 / 268.0
   * - Spine flops
     - 516.0 / 527.2 / 550.8
     - 241.0 / 249.2 / 263.0

The tiles' flops are clocked 7.8 ps before the spine's on average at SS and
4.1 ps after them at FF. Within one tile the flops span about 25 ps at SS.

The first try, on run C's views (Top placement, first runs, Clock tree, first
try), shows why this is needed. Those views were written before the tile's own
tree, so each tile's clock pin carried the tile's whole clock net (4.8 pF).
The builder made 92 levels, with 2.3 to 3.2 ns of latency and 7.8 ns slews
into the tiles. With that pin set to 2 fF by hand, the tree had 7 levels, 243
to 376 ps of latency and 133 ps of skew, and WNS after setup repair was
-524 ps. Hold was not checked.

The ``cfg_clk`` tree reaches only the configuration side of the register port.

Scan
----

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Stitched by
   * - 0 to 7
     - ``clk``
     - every flop of tile k, on ``scan_in[k]`` and ``scan_out[k]``
     - the tile flow, then the top's RTL to the top's ports
   * - 8 and 9
     - ``clk``
     - the spine's ``clk`` flops, split evenly
     - the top's placement stage
   * - 10
     - ``cfg_clk``
     - the flops of the configuration side
     - the top's placement stage

The tile's floorplan stage and the top's placement stage replace every flop
with its scan twin (``DFFHQN`` to ``SDFH`` of the same drive) and tie the
twin's scan enable to ``scan_en``. After a first placement, the chains are
stitched in a serpentine over vertical strips 10 um wide, which keeps the
links short. The kit's scan flops have only a QN output, so each link inverts,
and the shift simulation takes this into account. A synchronizer's first flop
never ends a chain, because its output is not a settled value at capture. The
eight flops that clear asynchronously have no scan twin and are on no chain:
the two flops of each of the three reset synchronizers (``u_core_reset``, and
``u_cfg_reset`` and ``u_link_reset`` in the register port) and the two reset
copies that gate the ports (``u_port_reset``, and ``u_cfg_port_reset`` in the
register port). ``scan_en`` also holds the clock gates
open during shift. Each chain stays within one clock domain, so shift has no
crossing.

The scan shift check (``make check-scan``) traces every chain in the netlist
and shifts a pseudo-random pattern through it in a zero-delay gate
simulation. With the recovered tile in every tile, it gave these lengths,
which add up to the 109,290 flops that it shifted on the recovered top of
Spine mend, release 1.3 (``make check-scan``, build of 6a7a5ed):

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops each
     - Returns the pattern
   * - 0 to 7 (tiles)
     - 10,982
     - as shifted in
   * - 8 and 9 (spine, ``clk``)
     - 10,674
     - as shifted in
   * - 10 (``cfg_clk``)
     - 86
     - as shifted in

Timing repair put inverter pairs on some links, so the parity of a chain
follows its traced inversions, not its length alone. The simulation checks no
timing, so hold in shift rests on the sign-off timing of the shift mode.

Shift runs at 100 MHz on both clocks. The scan ports get 50% of the 10 ns
period outside the block, and 50% of their clock's period in ``func`` as well,
where the tile chains' ports are timed as feedthroughs to the tiles. Because
``scan_en`` is a constant in both modes, its transition is not timed. In
run A, when it was timed at the core clock, its 17,000 loads failed by up to
100 ps. Capture at speed is not signed off.
