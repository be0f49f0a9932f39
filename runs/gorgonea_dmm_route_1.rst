Top clock tree and routing, first run
=====================================

The top was placed from a clean clone at 633e623 (``make top-place``, which
again gave +0.7 ps with ideal clocks and 19 tracks of overflow) and then taken
through ``flow/gorgonea_dmm/clock.tcl`` and ``route.tcl`` as committed in
1dfa146 and 5be2b9c (``make top-clock`` and ``make top-route``). The route
reaches detailed routing but does not close. It leaves 613 violations, and
setup misses by 32.5 ps at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Clock tree
     - Route
   * - WNS at SS (``func``)
     - +0.7 ps (ideal clocks)
     - -60.5 ps
     - -32.5 ps (global-route wires)
   * - TNS at SS
     - 0
     - -423.1 ps
     - -436.0 ps
   * - Hold WNS at FF (no mode)
     -
     - +3.7 ps
     - +7.2 ps
   * - Global-route overflow
     - 19
     -
     - 51 (54 gcell edges, all with free tracks)
   * - Router violations
     -
     -
     - 613
   * - Cells, SLVT share
     - 88,085, 6.0%
     - 100,991, 9.2%
     - 106,087, 17.9%

Route timing is on the global-route estimate. Extraction refuses a layout
whose wires short (RCX-0577), so ``route.tcl`` then times the global routes
instead. No extracted, flat or sign-off timing exists yet.

Clock tree
----------

The builder balances the spine's flops against the tiles' insertion delay,
which it takes from the ``max_clock_tree_path`` arcs of the tile views. On
placement wires at SS, the tile clock pins see 234 to 243 ps and the tile
views add 249 to 264 ps, so the tiles' flops are clocked at 483 to 507 ps
against a mean of 489.3 ps at the spine's flops. At FF the pins see 134 to
143 ps, plus 140 to 146 ps inside, against a mean of 270.8 ps. The tiles
therefore sit where the port budgets in the clocking notes assume.

::

  [INFO CTS-0901]  Latency 238.7 - 509.4 ps, skew 270.7 ps, largest slew at a register 33.7 ps, wire 42648 um
  [WARNING CTS-0912] The tree of clk has a skew of 19.4 ps, and routing may add 35.9 ps. That passes -max_skew.
  [WARNING CTS-0928] By the timer the registers of clk lie 98.6 ps apart, over all ways and edges, derates included.

The clk tree has 1,856 buffers on 14 levels. The 270.7 ps counts the tile
pins without their inner delay. With ``-max_skew 40`` the tree itself holds
19.4 ps, but the timer spreads the registers over 98.6 ps once derates and the
clock gates are counted. The clock-gate pins sit higher in the tree on
purpose. They head the skew report (a generator flop at 567.9 ps against a
gate at 335.3 ps on global-route wires) and overstate the skew between
registers. On global-route wires the register clock pins, SRAMs included,
span 452 to 594 ps at SS (spine mean 512.3 ps) and 252 to 335 ps at FF.

The SRAM clock pins are disconnected before the tree is built and hung on
the nearest leaf buffer afterwards. In the first try, a leaf was any buffer
that drove a sequential cell. That let clock-gate drivers count, and one
request-table SRAM was clocked at 363 ps, 126 ps before the mean. Leaves are
now the buffers that drive flops alone. The SRAMs are still late. On
placement wires they reach up to 582 ps, against the mean of 489 ps. On
global-route wires, the eight SRAM clock pins that the report read see 529 to
555 ps, against 512 ps. Each SRAM adds its pin and a long wire to a leaf that
also drives about 20 flops. We also tried giving each SRAM a BUFx4 of its
own, placed at its pin and fed from the leaf's input net. Before
legalization, some SRAM clock pins then read 1.0 to 2.1 ns at SS. The run
was stopped, and the cause has not been found. This costs the SRAM read paths
(``u_record_high`` into ``last_win``, -30.9 ps after the tree).

Repair
------

Setup is repaired in the functional mode (scan_en held at 0). Hold is
repaired without a mode, so that the QN-to-SI shift links are timed too, and
setup is then repaired once more in ``func``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS
     - TNS
     - Hold WNS
     - Hold buffers
   * - Clock tree, first try
     - hold margin 20 ps, clock-gate drivers as SRAM leaves
     - -146.5 ps
     - -3,692.9 ps
     - +10.1 ps
     - 16,496
   * - Clock tree, committed
     - hold margin 10 ps, flop-only leaves, setup again after hold
     - -60.5 ps
     - -423.1 ps
     - +3.7 ps
     - 11,116
   * - Route, first try
     - hold repair without a mode
     - -154.0 ps
     - -8,071.6 ps
     - +8.3 ps
     - 1,784
   * - Route, committed
     - scan_en setup set aside for hold repair, setup again after hold
     - -32.5 ps
     - -436.0 ps
     - +7.2 ps
     - 5,023

In the first route, hold repair without a mode saw 20,717 setup misses. These
were almost all scan_en, which is timed at the core clock there and cannot
meet it with 17,000 loads. The repair chased them across the spine with 5,854
buffers and 11,567 resized cells:

::

  [INFO RSZ-0094] Found 20717 endpoints with setup violations.
      final |    5255 |   11567 |     5854 |      0 |     0 |    +0.0% | -395.632 | -1480601.4 |  18349 | u_reg_port.link_wdata\[21\]$_DFFE_PP_/SE

``route.tcl`` now sets ``set_false_path -setup -from scan_en`` before hold
repair, because shift runs at 10 ns. Hold repair then used 5,023 buffers
and left setup at -32.5 ps. The first try also left 874 router violations,
against 613 now. The clock stage's hold repair did not
start such a chase, but it would need the same line.

The worst ends after routing, at SS on global-route wires:

::

  n_ret_data[38] -> u_north.return_data[38]                          -32.5
  u_ray_loader.g_axis[2].u_sub.s1_a[23] -> s2_near_diff[23]           -25.6
  u_request_table.pick_id[7] -> check_last                            -22.5
  u_feeder.u_emitter.row_last[2] -> fetched[10]                       -21.4
  scan_in[0] -> u_tile0/scan_in                                       -19.1

Two of these groups come from the constraints rather than the layout:

* Input ports are counted from a reference register that
  ``at_mean_arrival`` picks as closest to the mean at both corners. Latency
  does not scale evenly from FF to SS, so the register picked sits at
  525 ps at SS against a mean of 489 ps. Every input port loses about 36 ps
  at SS from this, and every output gains about as much. The ``n_ret_data``
  ends are of this kind.
* The scan feedthroughs from ``scan_in[k]`` to tile k, and from tile k to
  ``scan_out[k]``, cross the die and are timed at 714 ps in ``func``. They
  missed by 60 ps after the tree. They only work in ``shift``, which runs at
  10 ns.

Routing
-------

Global and detailed routing use M2 to M7, with clocks on M4 to M7. M8 and M9
carry only the power grid. The e_* and w_* buses cross the tile columns on the
tiles' free M6 tracks, as the floorplan intends. For example, ``e_hit_data[4]``
runs as one M6 segment from x = 325.5 um to its pin at the die's east edge.
Global routing with the placement's 0.2 adjustment leaves 51 tracks of
overflow on 54 gcell edges, all with raw tracks free. The detailed router
started at 12,574 violations and stopped after five rounds:

::

  [WARNING DRT-9910] 613 violations are left after 5 rounds; this layout does not close.
  [INFO DRT-9984] Why: the count no longer falls. Cure: move what is fixed at the places above (obstructions, straps, pins), or give the pins there room.
  18 at ( 255.25 198.92 ) - ( 255.30 200.18 ): pins or wires hemmed in by obstructions or supply wires

The violations gather in two places, and both are fixed by the floorplan:

* 270 lie between x = 250 and 265 um, in front of the east edge of tiles 2
  and 3 (y = 184 to 250 um). The tiles' M4 pins at x = 255.25 um are hemmed
  in by obstructions and supply wires, and a few microns further in, more
  nets than tracks run to them. A 1.5 um placement blockage in front of the
  tile edges moved no cell, because the rows already stop 1.08 um short of
  the tiles, so it was taken out again.
* 266 lie along the die's south edge (y < 0.05 um). There the ``s_req_data``
  and ``s_ray_data`` pins on M4 break corner spacing and end-of-line rules
  against VSS and against each other.

The other 77 are spread over the spine. Most of the 613 are end-of-line,
spacing and short violations on M4 and M5.

Not checked
-----------

The following have not been run: extraction, flat timing with the tiles'
parasitics, timing in ``shift``, antennas, sign-off slack and the clock slew
limits at sign-off. Each stage took about three minutes on eight threads.

Next
----

* Pins and grid: keep the south pins clear of the VSS shapes at the die edge,
  and give the pins on the east edges of tiles 2 and 3 room to be reached
  (pitch, layer, or the top's straps in front of them). Route again, then
  extract.
* Give each SRAM clock pin a leaf buffer of its own near the pin, so that it
  is not up to 95 ps late. The first attempt at this is described under
  Clock tree.
* Set aside scan_en setup in the clock stage's hold repair as well.
* Constraints: decide whether the scan feedthroughs are timed in ``func``,
  and how the port reference register is chosen when latency does not scale
  evenly between corners.
