Design review
=============

Before design work the architecture was reviewed by working concrete cases
through it: rays, requests and returns step by step, area and pin counts
against the floorplan, and timing budgets across boundaries and corners. Its
findings are DR-1 to DR-13 of the Gorgonea-DMM design review of the
architecture. The specification then changed the architecture in places (pass
spacing instead of result credits, the flush request, the block address), and
those changes were reviewed the same way, which gave four more cases, SR-1 to
SR-4.

Each row gives the failing case, its severity, the fix as the specification and
the interface now have it, and the test or run that covers it. A testbench test
is named by its ``+test`` name; "passing" means it passed in the sign-off
command's bench check at commit ba17b26. Model runs are those of the Gorgonea-DMM model
checking page.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 30

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Ray 37 meets micro-triangles 3 and 40 at exact depths that round to
       the same FP32 t. The hit order wants index 3, but a lane that keeps its
       winner on the unrounded depth keeps 40. The same happens at tmax.
     - serious
     - Each lane rounds t to FP32 before its depth test and keeps the least
       (t, index) (specification, Lane arithmetic).
     - Tile testbench ``+test=directed`` (two depths that round to one t, t
       equal to tmax and one step over it), passing. Top testbench ``mixed``
       (ties broken by base ID), passing.
   * - DR-2
     - Ray 37 finishes with a hit at t = 2.0. Its ID is reused and the new
       ray's only hit is at t = 5.0, but the compare reads the old record and
       2.0 is sent. A core reset alone, power-up and scan shift leave the same
       stale rows.
     - serious
     - A record-valid bit per ray in flops, cleared by reset and when the
       record leaves. An invalid record, also from the bypass, compares as a
       miss (specification, Hit order and commit).
     - Commit model (switch ``NO_RECORD_VALID`` fails on a reused ID). Top
       testbench ``reuse``, ``ray_late`` and ``core_reset`` (ID reuse with a
       farther hit or a miss, also after a mid-traffic core reset), passing.
       Gate-level runs from three random starts and from all ones pass at
       both levels (sign-off gatesim, Sign-off of both levels, first top
       run).
   * - DR-3
     - A new ray waits for the intake SRAM while a request naming it is
       accepted, gets its beats and is loaded before the ray is written. A
       request sent ahead of its ray fails the same way.
     - serious
     - A stored bit per ray. A request is started only when all its rays are
       stored (specification, Data flow; interface, Where requests meet).
     - North model (a pass waits for its rays; ray write timing left out).
       Top testbench ``ray_late`` (request ahead of its ray, then 20 IDs
       reused at once with zero-latency returns), passing.
   * - DR-4
     - Credits taken at hand-off are held for at least 130 cycles, so a pool
       of 32 allows one 64-cycle batch per 65 cycles or more.
     - serious
     - No credits. Pass starts are at least 64 cycles apart, which bounds the
       results of every tile and the collector, and a finished ray waits in
       the commit's queue by ID, so the commit never waits for the east port
       (specification, Data flow and Hit order and commit).
     - Commit model (east port held not ready for any number of cycles,
       results never wait). Tile testbench ``+test=back_to_back``. Top
       testbench ``workload`` (``l3_batch_cycles`` 128 at one lane, so 128
       lane-cycles) and ``east_stall``, passing.
   * - DR-5
     - A read on tag 0 is outstanding when the core is reset. After the reset
       a new request takes tag 0 and accepts the old read's beat, so it
       streams the wrong block. A duplicated beat or a beat for a tag never
       issued does the same.
     - serious
     - Per-tag outstanding and per-beat bits. Any other beat is dropped and
       logged, and L1 is reset with the core (interface, Displacement read
       and return).
     - North model (switches ``L1_KEEPS_READS_OVER_RESET`` and
       ``L1_LATE_COPIES`` fail). Top testbench ``errors`` (a beat repeated
       before and after its twin, a beat for an idle tag) and ``core_reset``
       (a stale beat after the reset is dropped and counted), passing.
   * - DR-6
     - A request names ray 9 in slots 3 and 11 with last set. The count goes
       to 1, the first result frees the ray, the second wraps the count, and
       the next ray 9 never finishes.
     - serious
     - A repeated ray ID is counted once, in its first slot, and logged as
       ``duplicate_ray`` (interface, Request).
     - North model (switch ``DUPLICATE_KEEPS_LANE`` fails). Top testbench
       ``errors`` (one record, ``duplicate_ray`` logged, the ID then reused),
       passing.
   * - DR-7
     - A write to a core register during a core reset is acknowledged and
       lost, and a read whose acknowledge is cleared by the core reset
       returns zero or mixed data.
     - serious
     - The core end of the crossing is reset from ``cfg_rst_n``, holds
       acknowledge and data until the request falls, and waits while the core
       is in reset. CFG_STATUS shows the core's reset (interface, Resets).
     - Top testbench ``core_reset``, ``cfg_reset`` and ``reg_in_reset``
       (each reset alone in mid-access, an access in the first cycle after
       each, an access held through a core reset), passing.
   * - DR-8
     - A 95 um spine less its SRAMs leaves 5,883 um2, and its flops and
       logic need 65% of it before hold buffers.
     - serious
     - The spine is sized from its cells, about 115 um wide.
     - Top placement, first runs (run C): spine cells at 61.8% at floorplan
       and 69.2% once placed. Top routing, second series (run 6): 62.2% at
       floorplan and 65.8% placed, against 62%. Spine mend, release 1.3
       (run 5): 63.3% at floorplan and 67.0% placed. Not met.
   * - DR-9
     - About 520 ps of logic a stage at SS, and a 16-bit multiplier with its
       adder takes about 800 ps in RVT.
     - serious
     - Every multiplier takes two cycles, about 14 lane stages.
     - Tile layout: the routed tile meets 714 ps at SS (+4.9 ps) with 20.8%
       SLVT. The top meets it at sign-off (+5.2 ps at SS, 13.6% SLVT after its
       ECO; Sign-off of both levels, first top run), where the SRAM paths
       rest on typical-only views and are estimates.
   * - DR-10
     - The lane's partial products alone need 12,000 to 15,000 cells, so a
       two-lane tile is 52,000 to 64,000 cells, not 38,000.
     - serious
     - Both lane counts are synthesized and ``LANES_PER_TILE`` takes the one
       nearest 38,000. One lane streams a 16-ray request as two passes.
     - First synthesis: 48,860 cells at one lane and 99,078 at two, so
       ``LANES_PER_TILE`` is 1.
   * - DR-11
     - A derated 240 ps read leaves 385 ps, and bypass, compare, a 128-bit
       winner select and wire need 435 ps in RVT.
     - minor
     - The compare drives the write enable and the incoming record is
       written. The winner is registered for the bypass.
     - Top placement, first runs (run A): the compare after the read fails by
       76 ps. At sign-off the top meets setup (+5.2 ps), the SRAM paths
       included, on the SRAMs' typical views (an estimate).
   * - DR-12
     - A hit at t = -0 compares above the miss's +inf as an unsigned key.
     - minor
     - t = -0 is sent as +0 (specification, Lane arithmetic).
     - Tile testbench ``+test=directed`` (zero depth with a negative
       determinant).
   * - DR-13
     - Four tiles and three channels fill 202 of 205 um, which leaves about
       95 tracks for about 183 stream wires at each column end.
     - minor
     - Channels of about 8 um at the column ends, die about 220 um tall.
     - Top placement, first runs (A to C): no overflow at the column ends.
   * - SR-1
     - Level-0 passes are one micro-triangle long and could start a few cycles
       apart. The credits covered the commit's queues only, so a tile's
       result unit, which takes 26 cycles a result, got two lanes' results
       every few cycles and lost them.
     - serious
     - Pass starts are at least 64 cycles apart and the credit pool is gone.
       A lane can still end two passes back to back, so each lane has two
       holding registers in front of the result unit, and an assertion
       shows that none is overwritten (specification, Data flow).
     - Tile testbench ``+test=back_to_back`` (passes back to back with no
       gap, hit-return port ready half the time), passing. Top testbench
       ``short_batches`` (60 two-ray level-0 requests back to back), passing.
   * - SR-2
     - Traversal sends a request for ray 9 without last, then finds no further
       triangle for it. Ray 9's count reaches zero with no last flag, so the
       ray is never returned and its ID never freed.
     - serious
     - The flush request: no triangle, counted against its rays like any
       request, no read and no stream, one miss for each named ray
       (interface, Request).
     - North model (flush requests with and without last). Top testbench
       ``flush``, passing.
   * - SR-3
     - A request names ray 9 in slots 3 and 11 with last only in slot 11.
       Dropping slot 11 drops the flag, and ray 9 is never returned.
     - serious
     - The last flags of all slots of a repeated ray go into its first slot
       (interface, Request).
     - North model (switch ``DUPLICATE_DROPS_LAST`` fails). Top testbench
       ``errors`` (ray in slots 3 and 11, last only in 11, returns once),
       passing.
   * - SR-4
     - A North read carries a 42-bit block address, but no unit made one and
       the request had 33 bits left, not 42.
     - serious
     - The request carries a 33-bit block index, and the address is
       BASE_HI:BASE_LO plus the index modulo 2^42 (interface, Request and
       Register port).
     - Top testbench ``reg_in_reset`` (BASE written, addresses wrap modulo
       2^42) and every run's check of each read's address, passing.

Known risks
-----------

The requirements name four known risks. Each row gives the design's answer
and what covers it. "Every test" of the tile testbench means all six:
``+test=random +seed=1``, ``+test=random +seed=2``, ``+test=back_to_back
+seed=3``, ``+test=wide_rays +seed=5``, ``+test=directed`` and ``+test=reset
+seed=4``.

.. list-table::
   :header-rows: 1
   :widths: 18 37 45

   * - Risk
     - Answer
     - Covered by
   * - Shared stream register: the lanes' multipliers hang off one forwarded
       stream register.
     - One lane a tile (DR-10). The tile's stream register only forwards the
       word, and each lane registers its own copy of ``st_in`` in the same
       cycle (specification, Tile ports).
     - Tile testbench, every test: ``st_out`` must repeat the previous
       cycle's ``st_in``, and every lane's records are checked, passing in
       Tile sign-off, first whole run (d6ee9ca). Timing: Tile layout (route
       at 7b251ca, where the lane now registers the enables that ``st_in``
       drove), and +10.1 ps at SS in the tile's sign-off. The slice check
       (``make check-slices``, run by ``make checks`` in CI) holds the stream
       registers within two rows of their slots in the routed tile, and it
       passed in the own checks of Top closure, first series (run 1,
       5655fee).
   * - M6 reservation: a third of the tile's M6 tracks are not available to
       the slices.
     - 352 of 1,055 tracks in 11 bands, closed to the tile's router and grid
       (floorplan, Reserved M6 tracks).
     - Tile layout: the route at 7b251ca has no router violation at 75%
       utilization. Tile sign-off, first whole run (d6ee9ca): routing and
       DRC pass. The top's buses cross the bands with no router violation in
       Top routing, second series (run 6, fdd91a9) and Top closure, first
       series (run 4, 8db0bb4). The slice check is as above.
   * - Nine-cycle stream: a micro-triangle reaches tile 7's input register
       at most nine cycles after the feeder output register.
     - One register a hop: eight tiles and the turn register
       (specification, Data flow).
     - Top testbench with its stream probes (``make check-stream``, in
       ``make checks``): in all 12 tests, every triangle that leaves the
       feeder's output register is in tile 7's stream register, unchanged
       and in order, at most nine cycles later, and the turn register
       presents each word exactly one cycle after it took it (3,584
       triangles in the workload test). ``make fault-stream`` adds a
       register between tile 3 and the turn register in a copy, and the
       workload test fails. Sign-off's own bench runs leave the probes out,
       because its rules forbid a bench that reaches inside the design.
       Tile testbench, every test: each tile's hop is one cycle. Flat timing
       meets 714 ps on every path (Top routing, second series, run 6; Top
       closure, first series, run 1).
   * - One-cycle commit: compare-and-replace, with the bypass of the previous
       write to the same ray, never stalls on back-to-back hits.
     - A pipelined read and compare in each bank, a bypass of the previous
       result's compares, and no ready signal (specification, Hit order and
       commit; DR-11).
     - Top testbench ``+test=many_requests`` (six cases of one ray's results in
       consecutive cycles of its bank), passing in Sign-off of both levels,
       first top run (eb40d74). Commit model switches ``NO_BYPASS``,
       ``BYPASS_WITHOUT_VALID`` and ``BYPASS_HELD`` fail. Timing: +5.2 ps at
       SS in the same sign-off run, on the register files' typical-only view
       (an estimate).
