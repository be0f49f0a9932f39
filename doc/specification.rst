Gorgonea-DMM specification
==========================

Gorgonea-DMM resolves rays against displaced micro-meshes for one ray-tracing
core. Traversal sends rays and test requests; each request names one base
triangle, its subdivision level and up to 16 rays. The block reads the
triangle's displacement block from L1, expands the triangle into
micro-triangles, streams them past the ray lanes of eight tiles, and keeps the
nearest hit of every ray. When traversal has marked a ray's last request and
every request naming it is resolved, the ray's 128-bit record leaves on the
east port. Ports, fields and registers are in the Gorgonea-DMM interface page.

The block is built in ASAP7 at 1.4 GHz (714 ps) at SS, 0.63 V, 100 C with 5%
OCV, and hold is met at FF as well.

Levels and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Contents
   * - top
     - ``gorgonea_dmm``
     - spine units, twelve SRAMs, eight ``dmm_tile`` instances
   * - tile
     - ``dmm_tile``
     - stream register, ``LANES_PER_TILE`` lanes, result unit

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func)
     - Period (shift)
     - Domain
   * - ``clk``
     - 714 ps
     - 10 ns
     - datapath, SRAMs, tiles
   * - ``cfg_clk``
     - 4 ns
     - 10 ns
     - west register port, asynchronous to ``clk``

Setup uncertainty is 20 ps and hold uncertainty 8 ps on both clocks in both
modes. In mode ``func`` ``scan_en`` is 0; in mode ``shift`` it is 1 and both
clocks run at 100 MHz. Capture at speed is not signed off. Clocks, resets,
scan and the timing budgets are planned in the Gorgonea-DMM clocking page, the
outline, pins, layers and power grid in the Gorgonea-DMM floorplan page, and
what the chip receives in the Gorgonea-DMM integration notes.

Size
----

The first synthesis of both lane counts gave 48,860 cells a tile at one lane
and 99,078 at two. One lane is the count nearest the planned 38,000, so
``LANES_PER_TILE`` is 1 and a 16-ray request streams as two passes. The top's
own cells, without the tiles, were 73,538 in the netlist of the first top
placement (Top placement, first runs). The design was neither padded nor cut
to reach the planned figures. The measured counts replace the planned 38,000
cells a tile and 31,000 at the top, which makes 464,418 synthesized cells
(8 x 48,860 + 73,538) against the planned 335,000. One lane takes 51% off the
tile, where the requirements expected about 40%.

The die-area goal is derived from these measured areas in the Gorgonea-DMM
floorplan (Die and channels). At RTL freeze the tile has 50,869 synthesized
cells and the top's own netlist 80,982, and the die is 530.064 x 300.51 um
(159,290 um2). The feeder's read fix after the freeze (below, Data flow) took
the top to 81,091 cells (Top closure, first series), and the spine mend of
release 1.3 to 82,225 (Spine mend, release 1.3); the die kept its outline.

Data flow
---------

A ray is written into the ray intake SRAMs at the row of its ID and marked
stored. A request takes a free tag from the request table, is written into the
table SRAMs, and is counted against each ray it names (pending count and last
flag per ray). It then issues one North read. Returned beats are written into
the displacement buffer at the tag. A pass start reads both beats of its tag
from the buffer, and that read goes ahead of a beat's write, which waits in a
held write register and is written in the next cycle without a read. The
read waits only when the held beat and a new beat would both have to wait,
or when the held beat is its own tag's. Either takes an unbroken run of
returned beats of one beat number since the previous pass start.

The scheduler takes requests in acceptance order. The oldest request is
started when both of its beats have arrived, all of its rays are stored, the
feeder's free vertex buffer is available, and at least 64 cycles have passed
since the previous pass started. A flush request needs only its rays stored;
it takes no pass, so it neither waits for nor restarts the 64-cycle spacing.
The scheduler looks up the stored bits of the oldest request's rays once, one
slot a cycle, and then matches each ray that the intake stores against the
slots found missing. A request whose last ray comes after that lookup
therefore starts a fixed few cycles after the ray is stored, however late it
comes, when the other conditions already hold.

A request is streamed in passes of ``8 x LANES_PER_TILE`` ray slots, so a
16-ray request is one pass at two lanes and two back-to-back passes at one
lane. The pass data
go to the feeder and the ray loader by value, so a request's tag is freed when
its last pass starts; results carry the ray ID, not the tag. Slot r of pass p
(r counted from p x 8 x LANES_PER_TILE) is tested by tile r mod 8, lane
r div 8.

For each pass the ray loader reads the pass's rays, moves them into the base
triangle's box frame and sends each to its lane's shadow register over the
tile's load port. The feeder generates the level's micro-vertices into its free
vertex buffer, then streams the micro-triangles, one per cycle, into the feeder
output register. The stream passes tile 0 to tile 3, the turn register, and
tile 4 to tile 7, one cycle per hop, so the last tile's input register is
reached nine cycles after the feeder output register. The first word of a
pass copies each lane's shadow ray into its active ray. Every lane with an
active ray sends exactly one result for the pass, a hit or a miss, to its
tile's result unit, which adds the barycentrics and returns it to the spine's
collector. The commit merges it into the ray's record.

The tile testbench checks in each of its tests that ``st_out`` repeats the
previous cycle's ``st_in``, so every tile's hop takes one cycle, and flat
timing of both levels meets 714 ps on every path, the hops included (Top
routing, second series, run 6; Top closure, first series, run 1). No test or
run checks the nine cycles from the feeder output register to tile 7 as a
whole, or the single cycle of the turn register. Both rest on the RTL, which
the equivalence check carries to each level's netlist.

The feeder's vertex store holds 45 entries a bank, and the generator reads
one of 45 displacement codes a point. Both reads return zero past the last
entry, and the emitter reads entry 0 whenever no walk step follows, so no
read in the feeder gives x in simulation (Top closure, first series, commit
298acbb). The assertions ``fetch_in_store`` (emitter) and ``code_in_table``
(generator) check both indices.

The 64-cycle pass spacing bounds the result rate. It spaces pass starts, not
pass ends, so a one-word pass can end one cycle after a 64-word pass and a lane
can deliver two winners back to back, but never a third within the next 64
cycles. Each lane therefore has two holding registers in front of the result
unit (one result per 26 cycles), which drains both long before the next pair
can arrive, and no credit is needed. Level-3
passes are 64 micro-triangles long, so at two lanes a 16-ray level-3 request
completes every 64 cycles and at one lane every 128, and the throughput goal
``l3_batch_cycles x lanes_per_tile <= 128`` is met either way. Shorter levels
run at one pass per 64 cycles.

Micro-vertices
--------------

Level L has n = 2^L segments per edge. Grid point (i, j) of level L, with
i + j <= n, lies at level-3 point (I, J) = (i, j) x 2^(3-L), with barycentric
weights w = 8 - I - J, I and J (in eighths) on V0, V1 and V2. With displacement
code c of point (I, J), the exact micro-vertex is

.. code-block:: text

   N = 2047 x 2^14 x (w V0 + I V1 + J V2) + (2047 x bias + scale x c) x (w D0 + I D1 + J D2)
   P = N / (8 x 2047 x 2^14)

per axis, which is the base point plus (bias + scale x c/2047) times the
interpolated direction. P is rounded to the nearest integer, ties to even, and
saturated to the signed 16-bit range. Level L generates (n+1)(n+2)/2 vertices
(3, 6, 15 or 45), one per cycle. Every micro-triangle that shares a grid point
receives the same 16-bit vertex.

Micro-triangles are numbered in this order:

.. code-block:: text

   index = 0
   for j in 0 .. n-1:
     for i in 0 .. n-1-j:
       upright  (i, j), (i+1, j), (i, j+1)            -> index++
       if i < n-1-j:
         inverted (i+1, j), (i+1, j+1), (i, j+1)      -> index++

The three grid points are the micro-triangle's vertices A, B and C.

Ray transform (ray loader)
--------------------------

Inputs are FP32 with denormals read as zero. Every FP32 result below that is
denormal becomes zero of its sign.

1. Box-frame origin: ``Ob[a] = (o[a] - offset[a]) x 2^s``, one FP32
   subtraction rounded to nearest even, then an exact exponent change
   (overflow gives infinity of the sign).
2. Fixed origin: ``O[a] = round(Ob[a] x 16)``, to nearest even, saturated to
   the signed 29-bit range (Q24.4; infinity saturates).
3. Shear: ``sx = round(Sx x 2^16)``, ``sy = round(Sy x 2^16)``, to nearest
   even, saturated to signed 18 bits.
4. Sheared origin: ``cx = round((O[kx] x 2^16 - sx x O[kz]) / 2^17)``, to
   nearest even, saturated to signed 21 bits; cy the same with ky and sy.
   Units are 1/8.
5. Depth origin: ``oz = O[kz]``.
6. Depth scale: ``lz = Sz x 2^(-s-4)``, FP32, exact exponent change (underflow
   gives zero of the sign, overflow infinity).
7. tmin and tmax pass unchanged (denormals read as zero).

Saturating cx changes no result: when the sheared origin lies more than 2^17
box units from every vertex, all sheared x of the triangle share one sign and
the test misses either way.

Lane arithmetic
---------------

For a micro-vertex P with components (Px, Py, Pz) along (kx, ky, kz), in units
of 1/8:

.. code-block:: text

   X = round((Px x 2^16 - sx x Pz) / 2^13) - cx          22-bit signed
   Y = round((Py x 2^16 - sy x Pz) / 2^13) - cy
   Z = Pz x 16 - oz                                      30-bit signed, units of 1/16

Rounding is to nearest even. For micro-triangle A, B, C:

.. code-block:: text

   U = XC x YB - YC x XB        44-bit signed, exact
   V = XA x YC - YA x XC
   W = XB x YA - YB x XA
   det = U + V + W              46-bit signed
   num = U x ZA + V x ZB + W x ZC   77-bit signed, exact

The triangle is a candidate when det is not zero and U, V and W are all at
least zero or all at most zero. A zero edge value counts as inside, so a ray
through a shared edge or vertex hits every micro-triangle that touches it, and
the hit order below picks one.

.. code-block:: text

   q = fp32(num / det)          exact quotient, rounded to nearest even (0 when num is 0)
   t = fp32(q x lz)             rounded to nearest even

A denormal t becomes zero and t = -0 becomes +0. A candidate is a hit when t
is finite and tmin <= t <= tmax in FP32 order (+0 equals -0; any comparison
with a NaN is false).

The lane keeps its pass's first hit with the least t. Because micro-triangles
arrive in index order, this is the least (t, index) of the pass. The lane
compares t after rounding, so two micro-triangles at different exact depths
that round to one t are ordered by index.

Barycentrics of the kept hit, in the result unit:

.. code-block:: text

   u = min(2^24 - 1, floor(|V| x 2^24 / |det|))
   v = min(2^24 - 1, floor(|W| x 2^24 / |det|))

A lane with no hit returns a miss: hit 0, t = +inf, base_id, index, u and v 0.

Hit order and commit
--------------------

A record is nearer than another when its key (t, base_id, index) is less,
compared field by field: t in FP32 order, then base_id and index as unsigned
integers. A miss has the greatest t (+inf), and a stored record that is not
valid compares as a miss. The lanes, the commit and the reference model use
this one order.

The commit holds one 128-bit record per ray in two banks (ray ID bit 0), each
of two 64-bit register files, and a record-valid bit per ray in flops. Each
bank completes one compare-and-replace per cycle: it reads the stored record
(or the previous cycle's winner for the same ray, valid bit included) and
writes the incoming record when it is a hit and strictly nearer. Every result,
hit or miss, lowers the ray's pending count by one. When the count reaches
zero and a last flag has been seen, the ray is marked finished. A finished
ray's record is read from the register file and sent east (a miss record when
it is not valid), after which its stored, valid, pending and last state is
cleared and the ID is free.

The record-valid bit is read with the row, and the bypass carries it. The
bypass holds only the previous cycle's winner and is cleared in a cycle
without a result for that bank. The east read uses a bank's read port only in
a cycle in which no result enters that bank, so results never wait for it. A
ray enters the finished-ray queue at the edge that writes its last result, and
its east read comes at a later edge. When the request table raises a ray's
count and the commit lowers it in the same cycle, both apply, and the ray
finishes only when the sum is zero and a last flag has been seen.

A bank has no ready signal, so a result never waits in it, and two results
for one ray in consecutive cycles are merged through the bypass. The top
testbench's ``many_requests`` test (``+test=many_requests``) makes one ray's
two results enter its bank in consecutive cycles in six cases, with misses
and with a second hit that is nearer or farther than the stored one, and
checks each record. It passed in the bench check of Sign-off of both levels,
first top run (eb40d74). The commit model fails with the bypass removed or
mishandled (Gorgonea-DMM model checking, switches ``NO_BYPASS``,
``BYPASS_WITHOUT_VALID`` and ``BYPASS_HELD``). The compare-and-replace loop
met 714 ps at sign-off (+5.2 ps at SS, same run), but its read comes from the
register files' typical-only view, so that margin is an estimate.

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``clk``, ``rst_n``
     - 1
     - in
     - ``rst_n`` is synchronous, from the top's core reset synchronizer
   * - ``st_in``
     - 185
     - in
     - stream word into the tile's stream register
   * - ``st_out``
     - 185
     - out
     - the stream register, forwarded unchanged
   * - ``ld_valid``, ``ld_lane``, ``ld_data``
     - 1, 1, 217
     - in
     - lane ray into lane ``ld_lane``'s shadow register
   * - ``hr_valid``, ``hr_ready``, ``hr_data``
     - 1, 1, 128
     - out, in, out
     - result record to the collector
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1
     - in, in, out
     - one scan chain

The tile's stream register only forwards the word on ``st_out``. Each lane
registers its own copy of ``st_in`` in the same cycle, so ``st_in`` drives
only registers and no lane's multipliers hang off the forwarded register. The
tile testbench checks the forwarding in each of its tests (``st_out`` equal
to the previous cycle's ``st_in``) and each lane's records against the
reference model. The tile's bench check passed in Tile sign-off, first whole
run (d6ee9ca), and the tile met setup there by +10.1 ps at SS.

Stream word: bit 0 valid, 1 first, 2 last, 8:3 index, 40:9 base_id, 184:41
vertices (vertex k axis a at 41 + 16(3k + a)). Lane ray: 7:0 ray ID, 9:8 kx,
11:10 ky, 13:12 kz, 31:14 sx, 49:32 sy, 70:50 cx, 91:71 cy, 120:92 oz,
152:121 lz, 184:153 tmin, 216:185 tmax.

The load for a pass reaches a tile no earlier than ten cycles after the
previous pass's first word left the feeder, so the shadow register is never
overwritten before its ray has been copied.
