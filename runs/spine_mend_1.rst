Spine mend, release 1.3
=======================

Release 1.3 mends four faults of the top's spine logic in ``dmm_north``,
``dmm_reg_port`` and ``dmm_scheduler`` (and the intake's store event, now a
port of ``dmm_ray_intake``), adds a test of each to the top-level testbench,
and lays the top out once more from the changed RTL, through the same chain
as release 1.2: the top's flow, the supply trim and the power recovery. The
tile's RTL, netlist and layout are unchanged. The RTL and testbench are those
of fbec487; the layout runs below are built from the commits they name, each
on eight threads, in an empty build folder of this machine.

The faults
----------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
     - Test (run of the top bench) and result before / after
   * - ``n_rd_valid`` stayed high after ``rst_n`` fell, so an offered read
       transferred at the first edge of the reset (or stayed valid while
       ``clk`` was stopped), and the core handed its tag out again after the
       release
     - a flop with only the synchronous core reset, not gated by the
       asynchronously cleared port copy of the reset, unlike ``e_hit_valid``
     - the port is ``read_pending && port_rst_n``; the issue logic keeps the
       flop
     - ``core_reset``, ``read_held_in_reset`` with a running and a stopped
       clock, and a power-up check: before, ``n_rd_valid`` was 1 after
       ``rst_n`` fell; after, 0 at once
   * - ``w_ack`` stayed high after ``cfg_rst_n`` fell, until the next
       ``cfg_clk`` edge, or while ``cfg_clk`` was stopped
     - a ``cfg_clk`` flop with only the synchronous configuration reset
     - a port copy of the configuration reset (``u_cfg_port_reset``, two
       flops that clear with the pin) gates ``w_ack``
     - ``cfg_reset``, ``ack_held_in_reset`` on ID and RAYS_IN, running and
       stopped ``cfg_clk``, and a power-up check: before, ``w_ack`` was 1
       after ``cfg_rst_n`` fell; after, 0 at once
   * - a displacement beat written in the cycle when a pass was due pushed
       the pass back a cycle, and the 64-cycle spacing counted from the late
       start
     - the pass start reads both buffer SRAMs, and the North unit refused
       that read in every cycle in which a beat was written
     - the buffer read goes first; a displaced beat waits in a held write
       register, and the read waits only when a second beat would be
       displaced or the held beat belongs to the tag being read
     - ``workload``, ``sustained_requests``, 16-ray level-3 requests at one
       lane with returns that fall on pass starts, in three patterns (hits
       and misses, all hits, all misses): before, 129.00, 129.00 and 128.01
       cycles a request; after, 128.00, 128.00 and 128.02. The run's
       ``FIGURE l3_batch_cycles`` is now the worst of the three (128 after,
       129 before); the older 28-request measurement stays as a check of at
       most 128
   * - a request whose ray came late started on an 18-cycle grid behind the
       ray
     - the scheduler re-ran its 16-slot stored check in laps through a
       three-stage lookup, and a ray stored during a lap was seen only by the
       next one
     - one lookup lap, then every ray that the intake stores is matched
       against the slots found missing
     - ``ray_late``, ``late_ray_start``, alone and behind a running request:
       before, records 84 to 101 cycles after the ray (23 of 24 lateness
       steps off the fixed delay); after, 69 cycles for every lateness

The tests went into the existing runs of the top bench, which keeps its
twelve runs. Sign-off's bench check passed all twelve on the mended RTL, and
coverage and mutants passed (``signoff run signoff/gorgonea_dmm_trim.toml
--only design,bench,coverage,mutants``, at fbec487). Each new test was also
run on the RTL before the mend, and failed there as the table gives.

What the tests leave out:

- The all-hit pattern of ``sustained_requests`` cannot catch the third
  fault (it measured 128.00 cycles a request before the mend too); the
  mixed pattern is constructed, not drawn at random.
- The sustained test returns the ray IDs in sorted order; with shuffled
  returns the old RTL measured 128.54 cycles a request, so the sorted order
  is the stronger case, and shuffled returns are not run.
- The power-up checks of ``n_rd_valid`` and ``w_ack`` can fail only from a
  random start state. The simulator's random start (``--two-state=random``)
  shows the fault; sign-off's bench runs from zeros, where those two checks
  cannot fail.
- The fixed delay of ``late_ray_start`` (69 cycles from the ray to the
  record) is checked for rays that miss only.
- The test of the first fault checks the port; it does not check that the
  tag of a read withdrawn by the reset is not handed out twice.
- The existing ``core_reset`` check fails at ``+seed=3`` on the RTL before
  the mend and passes on the mended RTL; the sign-off seeds did not show it.

Layout
------

Every run below starts from the top's synthesis of fbec487 (82,225 cells,
21,442 registers; 81,091 and 21,136 before the mend), on the tile of release
1.2, which this release rebuilds unchanged (its recovery changes the same
1,359 cells, and its sign-off gives the same figures). ECO figures are the
flow's own, on the route's extraction; flat timing is ``make flat-timing``
on the ECO netlist with the recovered tile.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Route WNS (ps) / overflow
     - ECO WNS / TNS / hold (ps)
     - Other
   * - 1 (eba4c8d)
     - none: the release 1.2 flow
     - -21.1 / 17
     - -13.8 / -357 / +5.7 (sign-off's)
     - partial sign-off (parasitics, slack): setup -8.79 ps at bank 0 of the
       commit unit, 31 endpoints; an ``n_ret_data`` input kept 37 ps of hold
       slack behind six hold buffers and missed setup by 12 ps
   * - 1a (work tree)
     - ECO takes hold padding off ends that miss setup
     - as run 1
     - -13.8 / -34.8 / 
     - 52 buffers off 29 ends; the ``n_ret_data`` ends met setup, the rest
       lay at the commit unit
   * - 2 (work tree)
     - a placement region holding each commit bank's compare, last and
       bypass registers (289 a bank) over its SRAM pair
     - -57.0 / 122
     - stopped: the ECO's new hold trim looked up a port end as a pin
     - placement -105.9 ps at the ray loader (131 ends); the region was
       dropped
   * - CI (eba4c8d)
     - 
     - 
     - 
     - equivalence of the top failed: the nearest-leaf search had hung a
       request-table SRAM's clock on a leaf below a feeder clock gate
   * - 3 (work tree of 25aa8a2)
     - SRAMs only on leaves of the free tree; hold trim
     - -26.6 / 47
     - -18.8 / -58.2 / +9.6
     - all at bank 0: ``u_record_high`` read into ``last_win`` -18.8 ps and
       into the two files' ``wen_in`` -9.7 and -18.5 ps; the files' clock
       pins at about 505 ps against the spine's mean of 481 ps, the write
       inputs at +245 to +306 ps
   * - 4 (2a81db5, 2e7e50c)
     - the register files' ``rclk`` a tree level above their ``wclk``
     - -6.8 / 42
     - +0.1 / 0 / +5.2
     - partial sign-off (parasitics, slack): setup +4.352 ps, hold +3.299
       ps; flat timing -3.2 ps setup, ``u_port_reset`` into ``n_rd_valid``
       (its clock 45 ps after the mean), +7.5 ps hold
   * - 5 (5a3ed52)
     - the core port reset copy clocked a tree level above its leaf
     - -6.6 / 62
     - +3.1 / 0 / +8.7
     - flat timing +5.1 ps setup at SS, +8.7 ps hold at FF

Run 1 kept the release 1.2 flow. Its setup misses lay at bank 0 of the
commit unit, and at ``n_ret_data`` inputs that hold repair on estimated
wires had padded far past their margin. The ECO now takes such padding off
ends that miss setup before it repairs setup (2e7e50c). Run 2 tried to pull
bank 0's compare logic to its SRAMs with a placement region; the region cost
the ray loader 106 ps at placement and the run was dropped. CI on eba4c8d
then found the layout of run 1 not equivalent to its RTL: the SRAM clock
step took the nearest leaf buffer, and for a request-table SRAM that was a
leaf below a feeder clock gate. The step now takes only leaves whose chain
of tree buffers leads back to the SRAM's own clock net (2a81db5).

Run 3 read bank 0's paths in full. They start at the register files' read
data, 240 ps after ``rclk`` at SS, and end at ``last_win`` and at both files'
``wen_in``; the files' clock pins sat at about 505 ps against the spine's
mean of 481 ps, while their write inputs had 245 to 306 ps of setup and 13
to 27 ps of hold to spare. The files' ``rclk`` now hangs on a buffer fed one
tree level above the ``wclk`` buffer (2a81db5), and run 4 met setup at the
ECO. Flat timing of run 4 then missed by 3.2 ps from ``u_port_reset`` to
``n_rd_valid``, the handshake that the first fault's mend gates with the
port reset copy: that flop clears asynchronously, takes 105 ps from clock to
output at SS, and was clocked 45 ps after the mean. Its clock pin now hangs
one tree level above its leaf (5a3ed52), and run 5 met setup everywhere.

Run 5 is the layout of this release. Its supply trim cut the same shapes as
in release 1.1 (98 M9 straps and 98 M9 pin shapes back to the die, 224 edge
shapes off the pins), so
``eco/gorgonea_dmm_trim.tcl`` is still needed and runs on it. Its power
recovery starts from a partial sign-off run of the trimmed top (setup
+3.770 ps at an ``n_ret_data`` input, hold +6.987 ps). The recovery's floor
comes from flat timing of the trimmed top: its worst was +5.1 ps, and
``scripts/flat_gap.py`` read the spine's D pins up to 33.0 ps lower there
than in that sign-off run (release 1.1: +1.0 and 29.4 ps), so the floor is
38.89 ps (6a7a5ed). The recovery moved 8,808 spine cells to a higher
threshold voltage (SLVT 12.2% to 8.0% of the spine's cells). The same
measure gives up to 102.3 ps at the tiles' D pins, against the 58.3 ps that
the tile's recovery allowed for in release 1.1; the tile's recovery, which
this release rebuilds unchanged, was not run again with it, and flat timing
of the recovered top passes with its worst tile path at +10.8 ps.

A partial power run of the trimmed top (``--only parasitics,power`` on
``signoff/gorgonea_dmm_trim.toml``) gave 138.17 mW for the spine and its
SRAMs: that configuration names no tile report, so the tiles count only what
their Liberty views state. With the tile before its recovery (8 x 30.734 mW)
the top before its recovery takes 384.04 mW on the mended bench's workload,
which is longer than release 1.2's (the sustained test adds three patterns
of 130 requests). The recovery's goals are now that figure (at most 384.0
mW) and that layout's setup and hold (at least +3.770 and +6.987 ps).

The throughput figure is the sustained test's: 128 cycles a 16-ray level-3
request at one lane, the worst of its three patterns, so
``l3_batch_cycles x lanes_per_tile`` = 128 x 1 = 128, at the limit.

Own checks on the build of 6a7a5ed (the tile, run 5 and its trim and
recovery), all passed: both flow gates, the floorplan check, the outline
check of both levels' LEF, DEF and GDS and its failure on the 1.0 top's
views, ``make checks`` (stream latency in all 12 top tests,
threshold-voltage, slice and four-state reset checks), ``make check-faults``
(each own check on its bad input), flat timing (+5.1 ps setup at SS, +9.7
ps hold at FF), scan shift through all 11 chains (109,290 flops), and the
equivalence of both levels' final netlists with their RTL (top: 21,557
reference and 21,532 netlist register bits) with its bad inputs.

Sign-off
--------

Both runs were made in this release's build folder, each with ``--record``.

.. list-table::
   :header-rows: 1

   * - Run
     - Checkout / build
     - Verdict
     - Figures
   * - ``signoff run signoff/dmm_tile_recover.toml --record``
     - 2e7e50c / the tile and its recovery, unchanged since release 1.2
     - SIGNOFF PASS dmm_tile_recover, 28 checks
     - setup +10.064 ps, hold +9.574 ps, 30.722 mW, 9,527.1 um2: the
       figures of release 1.2, so the record is unchanged
   * - ``signoff run signoff/gorgonea_dmm_recover.toml -j 8 --record``
     - f7dae59 / 6a7a5ed, run 5 with its trim and recovery
     - SIGNOFF PASS gorgonea_dmm_recover, 30 checks, 58 minutes; frozen 7
       of 7, goals 5 of 5, levels 1 of 1
     - setup +3.770 ps (``n_ret_data[209]`` into ``u_north.return_data``),
       hold +8.438 ps, 383.614 mW (384.04 before the recovery, -0.11%),
       static drop 0.93%, 16,767.6 um2 of cells, coverage 100% of lines
       and 99.7% of branches, mutants with the two known survivors (0 in
       ``dmm_fp32_sub``, 96 in ``dmm_result_unit``)

The record of both runs is committed in 79a34a1. The release bars then ran
on the same build: ``signoff run signoff/dmm_tile_recover.toml --release``
at c6fc5bf gave ``SIGNOFF PASS dmm_tile_recover: 29 passed`` in 10 minutes
(record 14 of 14), and ``signoff run signoff/gorgonea_dmm_recover.toml -j 8
--release`` at 5ec61d2 gave ``SIGNOFF PASS gorgonea_dmm_recover: 31
passed`` in 58 minutes (frozen 7 of 7, goals 5 of 5, record 18 of 18). Both
checkouts differ from f7dae59 in records and documents only.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 410 s
   PASS  frozen       7 of 7 items passed, 428 s
   PASS  drc          3 of 3 items passed, 3507 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: bench_l3_batch_cycles=128 bench_lanes_per_tile=1 synth_cells=82205 ... power_mw=383.61 period_ns=0.714 setup_slack_ns=0.00377 hold_slack_ns=0.008438 ...
   SIGNOFF PASS gorgonea_dmm_recover: 30 passed; not applicable: antenna, rebuilt, faults, record

Hand-off
--------

``make handoff`` at 2614ac0 built the hand-off of both levels from the
recovered layouts in 8 minutes. ``make check-outline
OUTLINE_VIEWS=build/handoff`` passed on its LEF, DEF and GDS of each level,
and ``make check-handoff-sdc`` compared each level, mode and corner under the
sign-off SDC and under the hand-off SDC: the largest difference was 0.001 ps
in all eight cases (top ``func`` at SS: setup +3.731 and +3.730 ps, hold
+30.386 ps; at FF hold +9.743 ps under both).

Sign-off in one command
-----------------------

``make signoff RECORD=1`` ran once from a clean clone of f086cf7, with an
empty build folder, on eight threads a step; f086cf7 differs from f7dae59 in
records and documents only. It took 92 minutes and ended with
``signoff-all: 18 passed, 0 failed``. A first such run, from a clone in a
folder where sign-off's lock check found no lock to compare, was stopped in
the top's sign-off: its layouts had given the figures below, and its tile
sign-off gave SIGNOFF PASS with the lock check not applicable. The run was
then made again from a clone where the lock is compared.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make tile tile-timing``
     - passed
     - 187 s
   * - ``make top-eco top-gds top-views``
     - passed: route WNS -6.6 ps, overflow 62; ECO setup +3.1 ps, hold
       +8.7 ps, router DRC 0 (as run 5)
     - 386 s
   * - ``make top-trim trim-gds trim-views``
     - passed
     - 51 s
   * - ``make tile-recover``
     - passed
     - 148 s
   * - ``make top-recover``
     - passed: 8,808 spine cells swapped, SLVT 12.2% to 8.0% (as run 5)
     - 472 s
   * - ``signoff run signoff/dmm_tile_recover.toml --record``
     - SIGNOFF PASS dmm_tile_recover, 28 checks: setup +10.064 ps, hold
       +9.574 ps, 30.722 mW
     - 502 s
   * - ``signoff run signoff/gorgonea_dmm_recover.toml -j 8 --record``
     - SIGNOFF PASS gorgonea_dmm_recover, 30 checks (frozen 7 of 7, goals 5
       of 5, levels 1 of 1): setup +3.770 ps, hold +8.438 ps, 383.61 mW
     - 3,275 s
   * - Flow gates of both levels, floorplan, outline (and its failure on the
       1.0 top), ``make checks``, ``make check-faults``
     - passed
     - 146 s
   * - ``make flat-timing``
     - passed: setup +5.1 ps at SS, hold +9.7 ps at FF
     - 62 s
   * - ``make check-scan``
     - passed: 11 chains, 109,290 flops
     - 31 s
   * - ``make check-equivalence``, ``make fault-equivalence``
     - passed at both levels (top: 21,557 reference and 21,532 netlist
       register bits), and failed on each bad input as it should
     - 241 s

Every figure equals that of the stage-by-stage build of run 5, and both
sign-off runs wrote into ``runs/signoff.csv`` the figures it already held,
so the record committed in 79a34a1 stands unchanged.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 344 s
   PASS  frozen       7 of 7 items passed, 420 s
   PASS  drc          3 of 3 items passed, 3260 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: bench_l3_batch_cycles=128 bench_lanes_per_tile=1 synth_cells=82205 ... power_mw=383.61 period_ns=0.714 setup_slack_ns=0.00377 hold_slack_ns=0.008438 ...
   SIGNOFF PASS gorgonea_dmm_recover: 30 passed; not applicable: antenna, rebuilt, faults, record

The release bars then ran on that build, from the same clone:
``signoff run signoff/dmm_tile_recover.toml --release`` gave ``SIGNOFF PASS
dmm_tile_recover: 29 passed`` in 9 minutes, its record check passing all 14
items (while the own checks of the run still shared the machine), and
``signoff run signoff/gorgonea_dmm_recover.toml -j 8 --release`` gave
``SIGNOFF PASS gorgonea_dmm_recover: 31 passed`` in 56 minutes, with lock 2
of 2, frozen 7 of 7, goals 5 of 5, levels 1 of 1 and its record check
passing all 18 items.
