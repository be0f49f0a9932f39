Supply trim of the top, release 1.1
===================================

Release 1.0's top had supply metal outside its outline. Every M9 strap, and
the M9 supply pin on it, ran from y = -0.009 to 300.519 um, 9 nm past the
south and north edges of the 530.064 x 300.51 um die, in the DEF, the GDS and
the LEF abstract (147 rectangles in the LEF: 49 in ``VDD``, 49 in ``VSS`` and
49 in the obstructions). The supply pins also held 40 nm shapes at both ends
of every M8 strap and 32 nm shapes at both ends of the M6 VSS strap along the
south edge, which the abstract wrote as pins on the west and east edges. The
release 1.1 supply trim removes both as a metal-only ECO on the 1.0 top's
final database. The tile had no shape outside its outline and is unchanged.

Cause
-----

We rebuilt the top's grid on its floorplan database in a scratch session
(``pdngen -ripup``, then the stage's own ``flow/gorgonea_dmm/pdn.tcl``), with
and without parts of it:

.. list-table::
   :header-rows: 1

   * - Grid
     - M9 strap and pin, y (nm)
   * - as in the flow
     - -9 to 300,519
   * - without the M1 and M2 rails
     - 0 to 300,510
   * - M8 and M9 alone
     - 0 to 300,510

The grid generator grows the area it covers by half the width of the
follow-pin rails (0.018 um, so 9 nm) past the core, so that the rails on
the core's outer rows fit, and it runs the straps of the pin layer to that
area's edge. The top's floorplan sets its core equal to its die
(``initialize_floorplan -core_area`` in ``flow/gorgonea_dmm/floorplan.tcl``),
so the M9 straps and pins end 9 nm outside the die. It is no snap to a grid:
with the rails left out, the M9 straps end exactly on the die's edges.

The same rebuild, from a database with no supply terminal, creates the
terminals with 49 M9 pins each and adds a pin shape to them wherever a strap
of a lower layer meets the die edge: 110 M8 shapes in ``VDD``, 112 in
``VSS`` and 2 M6 shapes in ``VSS``. The abstract writer then writes them as
pins. They lie inside the outline but invite a connection at the block's
side edges, which the parent's grid must not make.

The tile's core is inset from its die on every side, so its grid's area,
9 nm past the core, stays inside the die, and so do its M6 pin straps. Its
views have no shape outside the outline (``make check-outline``, below).

Fix
---

``eco/gorgonea_dmm_trim.tcl`` (``make top-trim``) reads the top's ECO
database, the final 1.0 layout, and

* cuts each M9 strap of ``VDD`` and ``VSS`` back to the die, keeping its
  shape type and direction,
* cuts each M9 pin shape back to the die,
* removes the pin shapes on other layers from both supply terminals, whose
  metal stays as it is,

and then writes ``eco.odb``, ``final.def``, ``final.v`` and ``final.spef`` to
``build/gorgonea_dmm_trim/``. It stops if a via, or a strap of another
layer, lies past the die, and if anything is left outside after the cut. No
via was under a cut end: the topmost M8 strap ends at y = 300.5 um and the
lowest starts at 1.9 um, so every M8-M9 via array lies inside the die.
``make trim-views`` and ``make trim-gds`` write the LEF and Liberty views
and the merged GDS from it with the top's own scripts. Its report
(``trim_report.txt``):

::

  net,layer,change,shapes,area_um2
  VDD,M9,strap cut to the die,49,1.4112
  VSS,M9,strap cut to the die,49,1.4112
  VDD,M9,pin cut to the die,49,1.4112
  VDD,M8,edge pin shape removed,110,7.0400
  VSS,M9,pin cut to the die,49,1.4112
  VSS,M6,edge pin shape removed,2,0.0184
  VSS,M8,edge pin shape removed,112,7.1680

The netlist it writes equals the 1.0 top's byte for byte, and the DEF differs
only in the M9 straps, which now follow the other special wires of their
net, and in the pins.

Outline before and after
------------------------

``scripts/check_outline.py`` reads a level's LEF, DEF and GDS and fails on
any shape outside the outline. ``make check-outline`` runs it on the final
views of both levels, and ``make fault-outline-1.0`` on the 1.0 top's, where
it must fail. In the recorded run below (commit 154c6c9):

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.0 top
     - Release 1.1 top
   * - LEF
     - FAIL, 147 shapes outside (M9 OBS, VDD and VSS 49 each)
     - PASS, 473,832 shapes inside
   * - DEF
     - FAIL, 196 shapes outside (M9 straps and pins, 49 each in VDD and VSS)
     - PASS, 5,046,155 shapes inside
   * - GDS
     - FAIL, 196 shapes outside (M9 98, M9 pin 98)
     - PASS, 46 layers inside

The tile's three views pass (48,834 shapes in the LEF). ``make
fault-outline`` gives the check a small generated block with one pin moved
9 nm past its north edge, in each view in turn, and the check fails on each.

Frozen layout
-------------

The ECO's sign-off configuration, ``signoff/gorgonea_dmm_trim.toml``,
includes the locked limits of the top and the same body as the 1.0
configuration (``signoff/gorgonea_dmm.base.toml``). Its ``[frozen]`` table
starts from the 1.0 top's final DEF and keeps ports, netlist, logic,
placement, base layers, clock tree, signal pins, pin order and outline, and
every wire and via from M1 to M8 (V1 to V8). The check compares the
instances (name, master, place and orientation), the signal pins' shapes,
the die and core, and the wires and vias of each listed layer as written
to DEF. The supply pins are not among the pins it compares, and M9 is the
only layer left out, so no exception was needed.

Sign-off
--------

``make signoff RECORD=1`` ran from a clean clone of commit 154c6c9 with an
empty build folder. It rebuilt the tile, the 1.0 top and the supply trim to
GDS, then ran ``signoff run signoff/dmm_tile.toml --record`` and
``signoff run signoff/gorgonea_dmm_trim.toml -j 6 --record``, then the own
checks, and ended ``signoff-all: 16 passed, 0 failed`` after 227 minutes on
15 cores. A CI dry run from another clean clone shared the machine during
the layout and the tile's sign-off.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make tile tile-timing``
     - routed tile, its ECO, views and GDS
     - 350 s
   * - ``make top-eco top-gds top-views``
     - the 1.0 top
     - 949 s
   * - ``make top-trim trim-gds trim-views``
     - the supply trim, 420 shapes as in the report above
     - 114 s
   * - tile sign-off
     - ``SIGNOFF PASS dmm_tile: 27 passed``
     - 1,481 s
   * - top sign-off
     - ``SIGNOFF PASS gorgonea_dmm_trim: 30 passed``
     - 9,744 s

The top's run, in part:

::

  PASS  frozen       25 of 25 items passed, 870 s
  PASS  grid         7 of 7 items passed, 563 s
  PASS  ir           2 of 2 items passed, 3210 s
  PASS  slack        42 of 42 items passed, 1578 s
  PASS  lvs          7 of 7 items passed, 2411 s
  PASS  drc          3 of 3 items passed, 9718 s
  PASS  levels       1 of 1 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS gorgonea_dmm_trim: 30 passed; not applicable: antenna, rebuilt, faults, record

Frozen gave 0 changes in all 25 items, with ``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` at 0 and
``nets_rerouted`` at 2 (``VDD`` and ``VSS``). The tile's recorded figures
equal those already in ``runs/signoff.csv``, and the trimmed top's equal the
1.0 top's in every one of its 16 figures.

Drop before and after
---------------------

The drop is solved with each supply fed over its pin shapes, which were the
49 M9 straps of each net in both releases, so the trim leaves it where it
was. The 1.0 figures are from the 1.0 top's release run on the layout of
2b8bca8 (Sign-off of both levels, recorded run from a clean checkout).

.. list-table::
   :header-rows: 1

   * - Rail
     - Release 1.0
     - Release 1.1
   * - VDD
     - 0.927%, 6.49 mV at ``u_tile2``
     - 0.927%, 6.49 mV at ``u_tile2``
   * - VSS
     - 0.928%, 6.50 mV at ``u_tile7``
     - 0.928%, 6.50 mV at ``u_tile7``

The other figures of the top's run: setup +3.8 ps at SS (an SRAM-to-SRAM
path on typical-only views, an estimate), hold +11.2 ps at FF, clock latency
467 ps and skew 34 ps, 379.7 mW, lines 100% and branches 99.7%, mutants
96.7% and 95%. The DRC deck reported no violation. Its markers in the 17
rules that stock blocks break too, which are not judged, went from 586,263
in the 1.0 release run to 586,274, on 335 windows in both runs; we did not
look into which 11 are new.

Release bars
------------

With the record committed (fcb3b95), ``signoff run
signoff/gorgonea_dmm_trim.toml -j 8 --release`` on the same build:

::

  PASS  frozen       25 of 25 items passed, 999 s
  PASS  ir           2 of 2 items passed, 2791 s
  PASS  drc          3 of 3 items passed, 7189 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS gorgonea_dmm_trim: 31 passed; not applicable: antenna, rebuilt, faults

It took 120 minutes, with ``make handoff`` beside it for 12. Then
``signoff run signoff/dmm_tile.toml --release`` on the same build gave
``SIGNOFF PASS dmm_tile: 28 passed`` in 19 minutes, its record check passing
all 14 items.

Own checks
----------

Every own check of ``make signoff`` passed. Those new in this release:

::

  outline gorgonea_dmm.lef: PASS 473832 shapes inside 0 0 530.064 300.51; 1760 on the edge (...)
  outline final.def: PASS 5046155 shapes inside 0 0 530.064 300.51; 3474 on the edge (...)
  outline final.gds: PASS 46 layers inside 0 0 530.064 300.51; 3477 on the edge (...)
  fault outline_release_1.0_lef: caught, outline gorgonea_dmm.lef: FAIL 147 shapes outside 0 0 530.064 300.51 (M9 OBS 49, M9 VDD 49, M9 VSS 49)
  fault outline_release_1.0_def: caught, outline final.def: FAIL 196 shapes outside 0 0 530.064 300.51 (M9 VDD 49, M9 VDD pin 49, M9 VSS 49, M9 VSS pin 49)
  fault outline_release_1.0_gds: caught, outline final.gds: FAIL 196 shapes outside 0 0 530.064 300.51 (M9 98, M9.PIN 98)
  stream workload: PASS 3584 triangles reached tile 7 within 9 cycles, 3584 passed the turn register in one cycle
  fault stream_extra_stage: caught, stream workload: FAIL ERROR: tb/gorgonea_dmm_tb.sv:1004: stream: base_id 3217227776 index 0 left the feeder at cycle 490 and was not in tile 7 within 9 cycles

Shapes that touch the outline from inside are listed for information. In
the trimmed top they are the signal pins and their wires on M5 and M6, the
supply straps on M6, M8 and M9 (Gorgonea-DMM integration notes, Power), four
of the tiles, whose outlines meet the die edge, and the two placement
blockages over the tile columns.

Hand-off
--------

``make handoff`` on the same build, at fcb3b95 with the record committed,
copied the views of the tile and of the trimmed top and wrote the eight
hand-off SDC files in 12 minutes, beside the top's release run.
``MANIFEST.txt`` gives ``build/gorgonea_dmm_trim/`` as the source of every
top file. ``make check-outline OUTLINE_VIEWS=build/handoff`` then passed on
all six files of the hand-off. ``make check-handoff-sdc`` was not run again:
the trim changed no signal wire, the netlist is the 1.0 top's, and its new
extraction gives every one of its 113,601 nets the same total capacitance
as the 1.0 top's but one, whose total differs in its last digit (0.00652717
against 0.00652718 pF).

Not checked
-----------

The outline check judges polygons and diagonal wires by their bounding box
and does not read REGIONS, GROUPS, ROW or TRACKS. Antennas are not judged,
because the kit has no antenna rules.
