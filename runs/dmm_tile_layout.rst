Tile layout
===========

The one-lane tile was taken from synthesis through detailed routing and GDS
with the tile flow (``make tile tile-timing``). The first route (commit
8b33cfc) missed setup by 26.7 ps at SS; the run at commit 7b251ca met both
corners with no router violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - First route (8b33cfc)
     - Route (7b251ca)
   * - Placed WNS, ideal clocks
     - +21.4 ps
     - +34.1 ps
   * - Setup WNS at SS after routing
     - -26.7 ps (TNS -624 ps)
     - +4.9 ps
   * - Hold WNS at FF after routing
     - +13.3 ps
     - +7.0 ps
   * - Utilization, placed / routed
     - 74% / 79%
     - 73% / 75%
   * - Router violations
     - 0
     - 0

What changed between them:

* Timing repair stopped 40 to 50 ps short because the router weighs period
  against area. The repair now prices 1% of the period at 20% of area, which
  took a placement from -38.9 ps to +13 ps.
* ``st_in`` valid and first drove the 217 enables of each lane's active ray
  straight from the port. The tile now gives ``st_in`` 40% of the period
  inside and the lane registers the enables first.
* ``stream_q`` to ``st_out`` left from a fixed scan flop clocked about 20 ps
  late. ``st_out`` now has 35% of the period inside the tile, which still
  leaves 178 ps for the channel and skew in a tile-to-tile hop.
* The lane's SRT divider and shear stages were shortened in the RTL
  (commit 6f4697c).
* The static drop at the east edge was 0.72% with M5 straps every 5.4 um and
  the last strap 4.9 um from the core edge; straps every 2.7 um, centred on
  the core, gave 0.26% against the tile's 0.5% share.

Sign-off's checks on the routed tile, by ``--only`` runs of the layout and
timing groups: slack, electrical, clocks, sdc, constrained, exceptions,
placement, routing, grid, drc, lvs, structure, size and crossings passed, with
setup slack +7.4 ps and hold slack +6.7 ps in both modes (run of
build/signoff/tile_timing on the route at 7b251ca's parent). Not run then:
coverage, mutants, gate simulation, equivalence, the RTL check, power and
drop at the workload's activity. The two-lane tile placed at -39.6 ps and was
not routed.
