Sign-off of both levels, first top run
======================================

Both levels were signed off on layouts built in one session. The tile was
rebuilt from a clean build folder at 623f74d (its RTL and flow are unchanged
since d6ee9ca, and its figures came out the same). The top was the sixth
route with its ECO (Top routing, second series), at eb40d74. Each level had a
whole ``signoff run``, the tile first, one at a time.

Tile
----

``signoff run signoff/dmm_tile.toml -j 8``, SIGNOFF PASS in 27 minutes:

::

  PASS  slack        30 of 30 items passed, 495 s
  PASS  lvs          7 of 7 items passed, 464 s
  PASS  routing      6 of 6 items passed, 1222 s
  PASS  mutants      2 of 2 items passed, 1628 s
  PASS  record       14 of 14 items passed, 0 s
  SIGNOFF PASS dmm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Setup +10.1 ps at SS, hold +9.6 ps at FF, shift setup +3,286 ps, clock
latency 246 ps and skew 23 ps at SS, drop 0.25%, 30.7 mW, utilisation 75.2%,
coverage 100% of lines and branches, mutants 100% and 95%. These equal the
figures in ``runs/signoff.csv``.

Top, first try
--------------

A first whole run on route 5 of the series stopped after 75 minutes with
three failures, which were mended before the second try:

::

  fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": n_ret_data[263]
  fail unlisted/func: 1349 crossings with no [[crossing]] entry: u_core_reset.rst_n (clk) to
       u_reg_port.u_core_reset_sync.meta (cfg_clk), u_reg_port.core_ack (clk) to ...
  fail port_buffers: 377 ports meet logic with no buffer or pad between: n_ret_valid, ...

Bit 263 of a North return is reserved and ignored, as the interface page
says, so it is listed under ``[[allow]]``. The register port's crossings are
listed as their schemes: two synchronizers (request and acknowledge), the
core reset state's synchronizer, and the held address, data and read data
as qualified crossings. The top's placement now buffers every port (route 6).
That run was stopped before DRC, so its remaining checks did not report.

Top, second try
---------------

``signoff run signoff/gorgonea_dmm.toml -j 6`` on route 6:

It took 88 minutes and ended SIGNOFF FAIL. A CI run and DRC windows shared
the machine during it.

::

  PASS  structure    7 of 7 items passed, 110 s
  PASS  crossings    7 of 7 items passed, 360 s
  PASS  electrical   13 of 13 items passed, 1087 s
  PASS  slack        42 of 42 items passed, 1112 s
  PASS  coverage     8 of 8 items passed, 1471 s
  PASS  lvs          7 of 7 items passed, 2021 s
  PASS  routing      6 of 6 items passed, 2454 s
  FAIL  ir           0 of 2 items passed, 2942 s
  PASS  gatesim      24 of 24 items passed, 3487 s
  ERROR sdc          0 of 1 items passed, 5283 s
          error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
  ERROR exceptions, constrained, clocks (the same time-out)
  PASS  mutants      2 of 2 items passed, 5766 s
  PASS  drc          3 of 3 items passed, 8226 s
  PASS  levels       1 of 1 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for gorgonea_dmm: run once with --record, and commit it
  SIGNOFF FAIL gorgonea_dmm (not signed off): 24 passed; failed: ir, clocks, sdc, constrained, exceptions, record

Its figures: setup slack +5.2 ps and hold slack +7.8 ps (``func``, tiles by
their Liberty views), ``shift`` setup +4,184 ps, 379.7 mW with each tile at
its own run's 30.7 mW, die 159,290 um2, 16,342 um2 of cells, 1.13 m of wire.
Lock, size, design, placement, grid, equiv, parasitics, corners, rtl, power,
macros, bench and goals passed as well.

Four timing checks gave no answer. They share one audit session of ``func``
at SS, which had written 7.5 MB of results when the default 60-minute
time-out stopped it. Its log is full of ``No common period was found between
clocks clk and cfg_clk`` (714 ps and 4 ns). The top's configuration now sets
``patience = 3``. These checks have not been rerun, and they stand in
``signoff/pending``. The record check fails until a top run with
``--record`` writes the top's row.

The static drop misses the top's share:

::

  fail drop/VDD: 1.6111 % (at most 1.5), 11.3 mV at u_tile6 (431.529, 114.158)
  fail drop/VSS: 1.6221 % (at most 1.5), 11.4 mV at u_tile7 (431.529, 42.734)

The solver draws each tile's 30.7 mW at the midpoint of each of its M6
supply straps. The largest currents of the run are the M6 segments next to
the tile centres, about 3.7 mA each. We reran the sign-off's own solver
script on its exported database with one layer's resistance halved at a
time:

.. list-table::
   :header-rows: 1

   * - Resistance halved
     - VDD drop
   * - none (as signed off)
     - 1.61%
   * - M6
     - 0.99%
   * - M7
     - 1.49%
   * - M8 and M9
     - 1.57%
   * - vias V6 to V8
     - 1.55%

The M6 run from the nearest top M7 via (1.2 um from the tile centre) to the
midpoint sets most of the drop. The tile's own sign-off puts its internal
drop at 0.25%.

We then tried M7 pairs that straddle each tile's centre line, with the M7
pitch changed from 5.4 um to 5.372 um so that a whole number of pitches fits
between the two columns' centre lines. On the floorplan alone, with the
sign-off's solver script and the same instance powers, the drop went from
1.61% to 0.92% on VDD and to 1.34% on VSS. The same floorplan baseline gave
1.61%, as the sign-off run did, because the tiles set the drop. The whole top
flow on that grid (a scratch run, not committed) routed clean after its ECO,
but setup missed by 14.4 ps at ``e_hit_ready`` (placement varied, hold
+4.8 ps). That grid is therefore not in the committed flow, and the miss
stands in ``signoff/pending``. The next run should take the centred M7 pairs
together with a fix for the ``e_hit_ready`` input path.

Not run
-------

Antennas have no rules in this kit. The SRAMs have typical views only, so
every figure on a path or a supply that touches them is an estimate.
