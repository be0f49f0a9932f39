Top closure, first series: static drop, feeder reads and port buffers
=====================================================================

The first whole sign-off run of the top (Sign-off of both levels, first top
run) failed on the static drop, gave no answer from the four checks that
share the timing audit, and had no record. This series mends the drop at its
cause, removes the x from the feeder's RTL, and rebuilds the top to the
layout that went to the recorded sign-off run. Every top run below used eight
threads, the tile of 623f74d (rebuilt at 54407c8 with identical netlist, DEF
and views), and the top's synthesis of the RTL at 298acbb (81,091 cells).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Clock stage WNS / TNS (ps)
     - Route WNS / hold (ps)
     - ECO WNS / hold (ps)
     - Router violations
   * - 1 (5655fee)
     - M7 pairs over the tile columns, M8 every 5.4 um with 1.0 um gaps,
       frozen outline
     - -49.1 / -3,233
     - -7.7 / +10.4
     - +1.3 / +10.5
     - 0
   * - 2 (f22f5bb)
     - M8 gaps of 1.1 um
     - -56.1 / -5,669
     - +1.6 / +3.5
     - +5.9 / +8.1
     - 0
   * - 3 (not committed)
     - port buffers dont_touch after repair_design
     - -103.1 / -13,076
     - stopped
     -
     -
   * - 4 (8db0bb4)
     - port nets dont_touch from placement
     - -44.4 / -55
     - -10.3 / +10.3
     - +1.0 / +11.7
     - 0

WNS is setup at SS in ``func`` on the stage's wires (extracted from the
route on), hold is at FF without a mode.

Static drop
-----------

The first top run read 1.61% on VDD and 1.62% on VSS against the top's 1.5%
share, always at a tile. The sign-off's solver draws each tile's current at
the midpoint of each of its twenty M6 supply straps (98.415 um from the
tile's west edge in R0, and from its east edge in R180). The top's M7 grid
was uniform, with pairs every 5.4 um from 1.35 um, so over the west column
the nearest VDD strap stood 0.27 um from the midpoints and the nearest VSS
strap 0.82 um, and over the east column both stood about 2 um away. At 4.4 mA
a strap, the M6 run between the midpoint and the M7 via set most of the
drop. That is why VSS was worse than VDD in the west column, and why the
east column was worst on both nets:

::

  VDD worst 11.28 mV  u_tile6 11.28, u_tile5 11.25, u_tile4 11.20, u_tile7 11.10, u_tile2 10.23, ...
  VSS worst 11.36 mV  u_tile7 11.36, u_tile5 11.29, u_tile4 11.17, u_tile6 11.14, u_tile1 6.58, ...

The M7 pitch is now the distance between the two columns' strap midpoints
(333.114 um) in 61 steps, 5.461 um, with a VSS and a VDD strap 0.544 um on
either side of each column's midpoint line (``flow/gorgonea_dmm/pdn.tcl``
derives both from the tiles' pins). With the M6 run that short, the M7 run
up to M8 came next, so the M8 pairs now stand every 5.4 um. The estimates
below were made with a scratch script that reads a DEF into OpenROAD, gives
the layers the sign-off's sheet resistances and each tile its sign-off power
(30.73 mW), and takes the M9 straps as sources. On the first top run's DEF it
gave the sign-off's own figures (1.61% and 1.62%).

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Source
   * - M7 every 5.4 um, M8 every 10.8 um (first top run)
     - 1.61%
     - 1.62%
     - sign-off, eb40d74
   * - M7 pairs from each tile's own grid (pdngen macro grid)
     - 0.97%
     - 1.43%
     - estimate, floorplan
   * - M7 pairs straddling the midpoints, M8 every 10.8 um
     - 1.22%
     - 1.24%
     - estimate, floorplan
   * - M7 pairs straddling the midpoints, M8 every 5.4 um
     - 0.92%
     - 0.93%
     - estimate, floorplan (run 1)
   * - the same, on routed run 1, tiles drawing nothing
     - 0.67%
     - 0.74%
     - sign-off ``--only slack,electrical,ir`` at 5655fee
   * - the same, on routed run 4
     - 0.93%
     - 0.93%
     - sign-off, recorded run of ``make signoff`` at 2b8bca8

The macro grid gave the M7 pairs an offset relative to each tile, but it
placed the east column's pairs 0.43 um off their midpoints, so the VSS strap
stayed 0.82 um away; a die-wide pitch derived from both columns holds them
exactly.

The sign-off run with ``--only`` on run 1 read its worst drop at the spine's
commit register files (4.69 mV VDD at bank 1's ``u_record_low``, 5.21 mV VSS
at bank 0's ``u_record_high``). That run had no power figure of the tile's
own run in its folder, and its solver script gave each tile 0 W, so its
0.67% and 0.74% leave the tiles out and understate the drop. The recorded
whole run, with each tile at 30.73 mW, read 6.49 mV (0.93%) on VDD at tile 2
and 6.50 mV (0.93%) on VSS at tile 7, as the floorplan estimate had.

Outline
-------

The feeder's read fix added a few cells, and the spine width rule (cells at
62% of the rows that the SRAMs leave) stepped up by one 0.432 um grid, which
would have put the die at 159,419 um2, over the die-area goal. The outline
is the specification's goal since the RTL freeze, so the floorplan now keeps
the spine at 124.848 um and reports the rule beside it (125.280 um, 62.2% at
the floorplan).

Feeder reads past the end of their arrays
-----------------------------------------

The reference writer of the equivalence check warned of two reads that can
pass the end of their array, where simulation gives x:

::

  Warning: [SV-276] rtl/top/dmm_vertex_generator.sv:147: this read of codes can pass the end of [494:0]
  Warning: [SV-276] rtl/top/dmm_vertex_store.sv:54: this read of entry can pass the end of [0:44]

A probe bound into the top bench counted, in each cycle out of reset, the
store fetches past entry 44 and those whose data the emitter loaded in the
next cycle (every active cycle loads the fetch of the one before), and the
generator's code reads past code 44 while a point was valid. On the RTL of
3792a06, with seed 1:

.. list-table::
   :header-rows: 1

   * - Test
     - Cycles
     - Fetches past the end
     - Of them used
     - Code reads past the end
   * - workload
     - 4,550
     - 547
     - 0
     - 0
   * - mixed
     - 8,970
     - 12
     - 0
     - 0
   * - flush
     - 2,970
     - 481
     - 0
     - 0
   * - short_batches
     - 6,567
     - 3
     - 0
     - 0

So no such value reached a register that is read, or an output, but the
fetch register took x. The closing step of a level-3 pass fetched the vertex
after the apex, and an idle emitter went on fetching from its finished walk.
The code index never passed 44, because ``row_start`` saturates there.

At 298acbb the emitter fetches entry 0 whenever no walk step follows, and
both reads are defined over every index value, with zero past the last
entry. The assertions ``fetch_in_store`` (emitter) and ``code_in_table``
(generator) hold in all twelve top bench tests, and the probe counted no
fetch past the end in any of them. ``make check-equivalence`` now runs the
top with ``golden_x: free``: the ECO netlist of run 1 was proved equal to its
RTL in 34 s, and the tile as before in 21 s.

Port buffers
------------

The sign-off's electrical check on run 1 failed one port:

::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: s_req_valid

The placement buffered every port, but the setup repair after it removed
``s_req_valid``'s buffer, since the port could drive its two gates directly.
Keeping the buffers themselves from repair (run 3) froze them at the size
that repair_design gave, and the port budgets then missed by up to 103 ps at
the clock stage. Run 4 keeps the nets between the ports and their buffers
instead: a buffer can be resized but not removed, and hold buffers go behind
it. All 1,578 signal ports keep a buffer.

``e_hit_ready``
---------------

In the last session's scratch trial of centred M7 pairs, the worst path
after the ECO came from ``e_hit_ready`` (-14.4 ps). That trial's layout was
not kept, so the path could not be read again. The port sits on the die's
east edge, and its wire crosses the east tile column on a reserved M6 band
(25 fF), where no buffer can stand. The input buffer therefore sees 112 ps of
slew and takes 105 to 115 ps, and the path then passes two AND gates into
``head_valid`` and ``release_valid`` of the east unit. In run 4 it missed by
10 ps on the route's wires, before the ECO resized the input buffer to a
BUFx4 and the path reached +30.9 ps on extracted wires. Its margin rests on
that buffer's size and on the capture flops standing at the spine's east
edge.

Timing audit
------------

The clocks, sdc, constrained and exceptions checks share one timing audit a
mode. In the first top run the audit of ``func`` at SS ran out of the
default 60 minutes. It was run again alone, with the committed patience of 3,
on the same layout (``signoff run --only clocks,sdc,constrained,exceptions
-j 3``). The ``func`` audit then finished after 87 minutes (16:58 to 18:25
on a machine shared with layout runs), well inside its 180. Its log is the
first run's, with the warning below repeated past its limit of 1,000:

::

  [WARNING STA-1010] No common period was found between clocks clk and cfg_clk.

Stacks sampled with gdb during both audits were all in the timer's search
for path ends (``Search::findPathEnds``, ``PathGroups::makeGroupPathEnds``,
``VisitPathEnds::visitPathEnds``). The audit asks for the paths from and to
each group of ports, once before and once after the exceptions, and every
such query visits every timing end of the block, some 110,000 with the
tiles' pins and the spine's scan flops. The early run on the placed top asks
the same questions on a block without a clock tree or extracted wires, and
answered in 5 minutes; which of the two makes each query slower on the
routed top was not measured. The ``shift`` audit had run 69 minutes when it was stopped
to leave memory to the recorded run, which answers both audits.

Own checks on run 1
-------------------

``make check-floorplan``, ``make checks``, ``make check-faults`` (every bad
input caught), ``make check-scan`` (11 chains) and ``make fault-equivalence``
passed. ``make flat-timing`` gave +3.6 ps setup at SS in ``func`` and +10.5
ps hold at FF.

Not checked here
----------------

The floorplan-level estimates above come from a scratch script that is not
kept; the sign-off figures are the ones that count. Run 3 was stopped after
its clock stage.
