Top placement, third run
========================

After the second run, the spine's RTL was changed at each failing group and
the top placed again from a clean clone at commit 3792a06 (``make
top-place``). A baseline at ba17b26, before these changes but with the newer
tile views, gave -173.8 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run (657a0ec)
     - Baseline (ba17b26)
     - Third run (3792a06)
   * - WNS, ideal clocks
     - -141.5 ps
     - -173.8 ps
     - +0.7 ps
   * - TNS
     - -104.2 ns
     - -132.8 ns
     - 0
   * - Failing ends
     - 1,700
     - 1,579
     - 0
   * - Global-route overflow (column ends)
     - 39 (0)
     - 104 (0)
     - 19 (0)
   * - Spine utilization, SLVT
     - 
     - 65.4%, 5.7%
     - 65.5%, 6.0%
   * - Cells, flops
     - 75,394 synthesized
     - 82,798, 18,695 placed
     - 88,085, 21,226 placed

The changes, each at its cause:

* ``e_hit_ready`` now reaches two flops. The release of a finished ray is
  registered in the east unit, and the east output register loads only while
  it is empty, so the port sends at most one record every two cycles.
* The scheduler's stored-ray check is a three-stage lookup in laps of 16
  slots, and the commit's bypass compares are made a cycle ahead.
* The feeder's generator keeps running sums along its walk instead of adder
  trees, and its emitter reads the vertex store a cycle ahead.
* The loader's fixed-point conversion takes three stages, and its subtract
  and origin shear one more each. It has one load-bus register for each tile
  column, so loads reach the tiles 17 cycles after the previous pass's first
  word, against the ten that the specification asks.
* The collector registers its grant, and the north unit writes its buffer
  SRAMs from a register after the beat check.

The worst ends left are ``scan_out[0]`` and ``scan_out[7]`` at +0.7 ps (the
tiles' scan outputs timed at half the period in the functional mode), then
the generator's and loader's datapath at +8 to +20 ps. Placement wires take
the margin that synthesis leaves, so the clock tree and routing will need a
few picoseconds from repair.

Not run: clock tree, routing, hold.
