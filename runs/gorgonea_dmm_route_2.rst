Top routing, second series: clean route and ECO
=================================================

The first route trial (Top clock tree and routing, first run) left 613 router
violations and -32.5 ps on global-route wires. Five runs of the top, on the
routed tile of the same session, brought it to a clean route with positive
slack on extracted wires. Run 6 is the one that went to sign-off. All runs used eight threads and the
committed synthesis netlist of the frozen RTL (80,982 cells).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Clock stage WNS / TNS (ps)
     - Route WNS (ps)
     - Route hold (ps)
     - Overflow
     - Router violations
   * - 2
     - rows off the die edges, scan pins beside their tiles, SRAM pins
       centred on M5 tracks
     - -50.2 / -2,601
     - -16.4 (global-route wires)
     - +10.9
     - 21
     - 1,373
   * - 3 (623f74d)
     - SRAM pins halfway between M5 tracks, SRAM clocks hung on flop leaves
       only
     - -19.8 / -279
     - -7.6 (extracted)
     - +2.0
     - 25
     - 3
   * - 4
     - a BUFx4 of its own at each SRAM's clock pins
     - -36.6 / -256
     - stopped
     -
     -
     -
   * - 5 (6239ff4)
     - BUFx16f in place of the BUFx4
     - -17.0 / -27
     - +9.8 (extracted)
     - -0.6
     - 10
     - 6
   * - 6 (fdd91a9)
     - a buffer at every port, M5 kept off the SRAM pin edges in the route
     - -49.8 / -2,637
     - -7.2 (extracted)
     - +8.2
     - 9
     - 0

Pins at the die edges
---------------------

In the first trial 266 violations lay at the south edge. Every one was a
corner-spacing or end-of-line fault on M4 within 50 nm of the die edge,
between an ``s_*`` net and VSS:

::

  violation type: Corner Spacing
      srcs: net:s_ray_data[201] net:VSS
      bbox = (224.3390, 0.0120) - (224.3480, 0.0480) on Layer M4

The rows started at the die edge, so the lowest VSS rail and its via stack up
to each M5 strap lay at y = 0, beside the M5 pins. The rows now stop four rows
(1.08 um) short of the south and north edges. The spine width allows for the
lost rows, so the spine cells still fill 62.2% of the rows at the floorplan.
From run 2 on, no violation lies at either die edge.

SRAM pins
---------

The other cluster lay at one commit register file, ``u_record_low`` of bank 0,
at x = 255.25 um. The first record placed it in front of tiles 2 and 3, but
that x is in the middle of the spine. The register files have 24 nm square
pins on M4 at their pin edge, and their M4 supply pins start 48 nm inside it.
The bank 0 file sat so that an M5 track touched the edge of each pin, which
gave the router an access point there. Its via's M4 enclosure then reached
the supply pin. The other three files had no track over their pins and were
clean.

Run 2 put every SRAM's pins on the centre of an M5 track. All four register
files then failed, with 1,260 violations between them. Run 3 puts the pins
halfway between two tracks, and the router reaches them on M4 from the lane.
Three violations were left at one ``wmask_in`` pin of bank 0's file, where the
router came down from an M5 track over the SRAM. The ECO keeps M5 off a
0.25 um strip over each SRAM's pin edge, and routes the faulty nets and every
net with a pin within 3 um of a violation again.

SRAM clocks
-----------

While testing the flat timing script, we found that run 2 had hung eight SRAM
clock pins on buffers of the ``scan_en`` tree. A "leaf" was any buffer whose
loads were all flops, and the ``scan_en`` tree's buffers drive only flops
too. Those SRAMs were unclocked, and the equivalence check of that netlist
failed with 1,995 differing points. Leaves now count flop clock pins only.

Hung on the nearest leaf, an SRAM was still clocked late. In run 3 the worst
path after the ECO started at a register file's ``rclk``, with 108 ps of slew
at 555.7 ps, against 430.5 ps at the flop that captures its read data. Each
SRAM clock pin loads 25 fF, as much as 50 flops. Each SRAM now gets a buffer
of its own in the lane before its pins, fed from the net above its nearest
leaf. A BUFx4 (run 4) gave 152 ps of slew and a later clock, so the run was
stopped. The BUFx16f of run 5 removed the SRAM paths from the worst list, and
the clock stage went from -19.8 to -17.0 ps and from -279 to -27 ps of TNS.

Port buffers
------------

The first whole sign-off run of the top, on run 5, failed ``electrical`` on
377 ports that met the spine's logic with no buffer between:

::

  fail port_buffers: 377 ports meet logic with no buffer or pad between:
  n_ret_valid, s_ray_valid, s_req_data[0], s_req_data[102], s_req_data[103] and 372 more

The tile's placement buffers its ports, but the top's did not. Run 6 buffers
every port after timing-driven placement. It placed differently: the clock
stage read -49.8 ps (the ray loader's subtractors), but repair at the global
route and the ECO recovered it. Run 6 also keeps M5 off the SRAM pin edges
from the route stage on. Without that the route had left three violations,
one of them a short, at a ``wmask_in`` pin of bank 0's file, and extraction
refused the layout.

ECO
---

The ECO stage (``flow/gorgonea_dmm/eco.tcl``) reads the routed database and
the route's extracted wires. It repairs setup in ``func`` and hold without a
mode, with margins of 5 ps, then legalizes new and resized cells only and
routes again every net whose pins changed or moved, plus the nets near each
violation. On run 5 it inserted 3,391 hold buffers and resized 704 cells, and
7,582 nets were routed again. On run 6 it inserted 775 hold buffers and
resized 192 cells, and 1,931 nets were routed again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route, run 5
     - ECO, run 5
     - Route, run 6
     - ECO, run 6
   * - WNS at SS, ``func``, extracted
     - +9.8 ps
     - +9.8 ps
     - -7.2 ps
     - +0.1 ps
   * - Hold WNS at FF, no mode
     - -0.6 ps
     - +6.6 ps
     - +8.2 ps
     - +8.0 ps
   * - Router violations
     - 6
     - 0
     - 0
     - 0
   * - Cells, SLVT share
     - 99,606, 13.5%
     - 102,997, 13.1%
     - 105,063
     - 105,838, 13.6%
   * - Cell area
     - 15,836 um2
     - 16,102 um2
     - 16,266 um2
     - 16,325 um2

After run 6's ECO the worst setup ends are North return inputs
(``n_ret_data[31]``, +0.1 ps), timed from the reference register that the
port budgets use.

A first ECO on run 3 (before the SRAM clock buffers) left the same three
violations and -6.1 ps, because it had no M5 strip and routed only the faulty
net again.

Own checks on the ECO netlist of run 6
--------------------------------------

* Flat timing (``make flat-timing``, routed tiles with their SPEF at each
  instance, the top's ECO SPEF): ``func`` setup +4.5 ps at SS (an SRAM read
  into the other register file of bank 0), hold +10.5 ps at FF. ``shift`` has
  the same hold, because scan_en does not remove the D and SI checks. Tile
  flops reach 493.3 to 539.8 ps at SS (mean 519.4), and spine flops 516.0 to
  550.8 ps (mean 527.2). At FF the ranges are 236.9 to 268.0 ps and 241.0 to
  263.0 ps. One endpoint is unconstrained: ``n_ret_data[263]``, the reserved
  return bit that nothing reads.
* Scan shift (``make check-scan``): all 11 chains pass, 108,985 flops.
* Equivalence (``make check-equivalence``): both levels are proved equal to
  their RTL.

Not checked here
----------------

Antennas are not judged for this kit. Timing in ``shift`` at SS is only in
the flat script and in sign-off.
