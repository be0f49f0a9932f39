Gorgonea-DMM interface
======================

Gorgonea-DMM takes rays and test requests from traversal on the south side,
reads displacement blocks from L1 on the north side, returns one hit record per
finished ray on the east side, and is configured through a register port on the
west side. Every port except the west port is on ``clk``. This page gives each
port, field and register, and what happens when two requests meet on one ray,
tag, bank or register. Arithmetic is in the specification (Gorgonea-DMM
specification, Lane arithmetic). Bit positions are also in ``rtl/dmm_pkg.sv``.

Ports
-----

All data ports use valid/ready. A transfer happens on a rising edge of the
port's clock where valid and ready are both high. A sender holds valid and data
until the transfer. Ready may depend on valid in no port.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Budget (share of period)
   * - ``clk``, ``rst_n``
     - 1
     - in
     - 
     - 
   * - ``cfg_clk``, ``cfg_rst_n``
     - 1
     - in
     - 
     - 
   * - ``s_req_valid``, ``s_req_ready``, ``s_req_data``
     - 640
     - in
     - clk
     - 40%
   * - ``s_ray_valid``, ``s_ray_ready``, ``s_ray_data``
     - 384
     - in
     - clk
     - 40%
   * - ``n_rd_valid``, ``n_rd_ready``, ``n_rd_data``
     - 48
     - out
     - clk
     - 55%
   * - ``n_ret_valid``, ``n_ret_ready``, ``n_ret_data``
     - 264
     - in
     - clk
     - 55%
   * - ``e_hit_valid``, ``e_hit_ready``, ``e_hit_data``
     - 128
     - out
     - clk
     - 50%
   * - ``w_req``, ``w_write``, ``w_addr``, ``w_wdata``
     - 1, 1, 12, 32
     - in
     - cfg_clk
     - 45%
   * - ``w_ack``, ``w_rdata``
     - 1, 32
     - out
     - cfg_clk
     - 45%
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 11, 11
     - in, in, out
     - clk, cfg_clk (chain 10)
     - 50%, used in shift only

Both resets are active low and asynchronous at the pins. Each is synchronized
with two flops into every domain that it resets (``cfg_rst_n`` into
``cfg_clk`` and, for the core end of the register crossing, into ``clk``), and
the logic uses the synchronized reset synchronously.

Ray (``s_ray_data``, 384 bits)
------------------------------

Floating-point fields are IEEE FP32. Denormal inputs are read as zero of the
same sign. A field of several parts holds them from its lowest bits up, in
the order named.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - id
     - ray ID, 0 to 255
   * - 103:8
     - origin
     - x at 39:8, y at 71:40, z at 103:72, world frame
   * - 199:104
     - direction
     - x at 135:104, y at 167:136, z at 199:168, world frame (stored, not used by the test)
   * - 231:200
     - tmin
     - nearest accepted t
   * - 263:232
     - tmax
     - farthest accepted t
   * - 269:264
     - kx, ky, kz
     - axis permutation, 2 bits each (0 = x, 1 = y, 2 = z): kx at 265:264, ky at 267:266, kz at 269:268
   * - 365:270
     - Sx, Sy, Sz
     - shear constants, Sx = d[kx]/d[kz], Sy = d[ky]/d[kz], Sz = 1/d[kz]: Sx at 301:270, Sy at 333:302, Sz at 365:334
   * - 383:366
     - 
     - reserved, ignored

Traversal chooses kz as the axis of the largest direction component, so
the magnitudes of Sx and Sy are at most 1. It also keeps every ray's origin, moved into the
box frame of each request that names the ray, below 2^24 box units in each
axis; the block saturates a larger origin, and the result is then the
specification's saturated one rather than the true hit. A ray is accepted when its ID is free (not stored).
A ray whose ID is still stored is accepted and dropped, and the error
``ray_in_use`` is logged, because stalling the port on it could block traversal
behind a ray that is waiting for its own requests.

Request (``s_req_data``, 640 bits)
----------------------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - base_id
     - base triangle ID
   * - 33:32
     - level
     - subdivision level, 0 to 3
   * - 37:34
     - count_m1
     - number of rays minus one (1 to 16 rays)
   * - 38
     - flush
     - no triangle: the named rays are counted and get a miss (see below)
   * - 166:39
     - ray_id
     - slot k at 39+8k, 8 bits
   * - 182:167
     - last
     - slot k at 167+k: this is the ray's last request
   * - 326:183
     - vertex
     - V0, V1, V2, x y z each, signed 16-bit integers in the box frame; vertex k axis a at 183+16(3k+a)
   * - 470:327
     - direction
     - D0, D1, D2, signed Q2.14 in the box frame; direction k axis a at 327+16(3k+a)
   * - 486:471
     - scale
     - signed 16-bit integer, box units
   * - 502:487
     - bias
     - signed 16-bit integer, box units
   * - 598:503
     - offset
     - FP32 world position of the box frame's origin: x at 534:503, y at 566:535, z at 598:567
   * - 606:599
     - exponent
     - signed 8 bits, s: box coordinate = (world - offset) x 2^s
   * - 639:607
     - block
     - displacement block index, 33 bits

Slots from count_m1+1 to 15 are ignored. A request is accepted when a tag is
free and the previous request has been counted (about one cycle a slot) and
has offered its North read, so while ``n_rd_ready`` holds a read back the port
takes one more request and then waits. A ray named in two slots of one request is counted once, in its first
slot; the last flags of all its slots are ORed into that slot, the later
slots get no lane and return no result, and the error ``duplicate_ray`` is
logged. A slot naming a ray whose last request has already
been seen is dropped and ``ray_finished`` is logged, because the ray's result
may already be on its way out.

A flush request (flush = 1) carries no triangle. It takes a tag, is counted
against its rays like any request, reads nothing from L1 and streams nothing.
When it is scheduled, each named ray receives one miss in the commit. Traversal
sends one when a ray's stack empties after a request that did not carry last.

The block's North address is ``base + block`` modulo 2^42, where base is the
42-bit register pair BASE_LO and BASE_HI. A read takes BASE as it stands when
the read is offered on ``n_rd``; a later BASE write leaves it unchanged.

Displacement read and return (north)
------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Bits
     - Field
   * - ``n_rd_data``
     - 5:0
     - tag
   * - 
     - 47:6
     - block address, in 64-byte units
   * - ``n_ret_data``
     - 255:0
     - data: beat 0 holds values 0 to 22, beat 1 values 23 to 44, value k at 11(k - 23 x beat); bits 255:253 of beat 0 and 255:242 of beat 1 are ignored
   * - 
     - 261:256
     - tag
   * - 
     - 262
     - beat
   * - 
     - 263
     - reserved, ignored

Each request issues one read. The two beats of its block may return in any
order, and beats of different tags may interleave freely. A beat is accepted
and used only when its tag has a read outstanding (from the cycle its read is
offered on ``n_rd`` until both beats have arrived) and that beat has not yet
arrived. Any other beat is accepted, dropped and logged as
``unexpected_beat``, and RETURNS_DROPPED counts it. ``n_ret_ready`` is high
whenever the core ports are open (see Resets).

L1 is reset together with the core and drops every read it holds when
``rst_n`` falls. A beat of such a read that still arrived after its tag was
issued again would be taken as the new read's beat, so L1 must never send one.
A beat that arrives while its tag is idle is dropped and logged.

L1 may repeat a beat only until it has sent both beats of the read, and sends
nothing for that read afterwards. A repeat that arrives while the read is
outstanding is dropped and logged. A tag is freed when its request's last pass
starts, and may be issued again at once, which is why a late repeat would be
taken for the next read.

Displacement value k belongs to level-3 grid point (I, J) with
k = 9J - J(J-1)/2 + I, I + J at most 8. Values are UNORM11: code c means c/2047.

Hit record (``e_hit_data``, 128 bits)
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - id
     - ray ID
   * - 8
     - hit
     - 1 when any micro-triangle was hit
   * - 40:9
     - t
     - FP32 hit distance, +inf on a miss
   * - 72:41
     - base_id
     - base triangle of the nearest hit, 0 on a miss
   * - 78:73
     - index
     - micro-triangle index within the base triangle, 0 on a miss
   * - 102:79
     - u
     - micro-barycentric of the micro-triangle's second vertex, 24-bit fraction
   * - 126:103
     - v
     - micro-barycentric of its third vertex
   * - 127
     - 
     - 0

A ray's record is sent once, when its last request has been seen and every
request that names it has been resolved. The nearest hit is the least key
(t, base_id, index) in the order of the specification; records do not depend
on the order of returns or of tiles. Records of different rays leave in any
order, at most one record every two cycles. Once a record has left, the ray's
ID is free again, and a ray or request naming it may follow in the next
cycle.

Register port (west)
--------------------

The port is four-phase. The host raises ``w_req`` with ``w_write``,
``w_addr`` and ``w_wdata`` stable, waits for ``w_ack``, takes ``w_rdata`` on
a read, lowers ``w_req`` and waits for ``w_ack`` to fall before the next
access. Addresses are byte addresses of 32-bit registers. An unmapped address
reads 0 and ignores writes. Only the listed addresses are mapped (an address
that is not a multiple of 4 is unmapped), and bits outside the listed fields
read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - R
     - 0x444D4D01
     - block identifier (configuration domain)
   * - 0x004
     - CFG_STATUS
     - R
     - 
     - bit 0: core in reset (configuration domain, always answers)
   * - 0x010
     - CONTROL
     - RW
     - 0x1
     - bit 0: accept (0 holds ``s_req_ready`` and ``s_ray_ready`` low)
   * - 0x014
     - BASE_LO
     - RW
     - 0
     - displacement base address bits 31:0
   * - 0x018
     - BASE_HI
     - RW
     - 0
     - bits 9:0: base address bits 41:32
   * - 0x020
     - STATUS
     - R
     - 
     - bits 8:0 rays stored, bits 22:16 requests held, bit 31 idle (no ray
       stored or waiting to be stored and no request held)
   * - 0x030
     - ERROR
     - RW1C
     - 0
     - bit 0 duplicate_ray, 1 unexpected_beat, 2 ray_in_use, 3 ray_finished
   * - 0x034
     - ERROR_INFO
     - R
     - 0
     - first error since ERROR was zero: bits 3:0 error bit number, 15:8 ray
       ID or tag. An error in the same cycle as a write that clears ERROR
       counts as the first error. The value is kept until the next first
       error, also after ERROR is cleared. Errors are ordered by the cycle in
       which they are logged, and errors of one cycle are taken lowest bit
       first. A slot's error is logged when the request's slots are counted,
       up to 20 cycles after the request is accepted, so errors from different
       ports may be logged in either order
   * - 0x040
     - RAYS_IN
     - R
     - 0
     - rays accepted, wraps
   * - 0x044
     - REQUESTS_IN
     - R
     - 0
     - requests accepted, wraps
   * - 0x048
     - HITS_OUT
     - R
     - 0
     - hit records sent, wraps
   * - 0x04C
     - RETURNS_DROPPED
     - R
     - 0
     - unexpected beats, wraps

ID and CFG_STATUS live in the configuration domain and answer in a few
``cfg_clk`` cycles. Every other register lives in the core domain; the request
crosses into ``clk`` through a synchronizer with address and data held, and the
acknowledge crosses back the same way, so an access takes about six cycles of
each clock.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Core domain
     - Configuration domain
   * - ``rst_n`` low, ``cfg_rst_n`` high
     - all state cleared; ``s_*_ready``, ``n_ret_ready``, ``n_rd_valid``,
       ``e_hit_valid`` low; rays, requests, tags and records are lost
     - CFG_STATUS bit 0 reads 1; an access to a core register waits without
       acknowledge until the core leaves reset, then completes normally. A
       core-register write in progress when ``rst_n`` falls takes effect
       either before the reset, which then clears it, or after the core
       leaves reset; it is acknowledged either way
   * - ``cfg_rst_n`` low, ``rst_n`` high
     - traffic continues; the core end of the register crossing is cleared
       (it is reset by ``cfg_rst_n`` synchronized into ``clk``)
     - ``w_ack`` low; an access in progress is abandoned. A write whose
       request the core had already seen has taken effect; one it had not
       seen has not. The host must treat the outcome as unknown
   * - both low
     - as above
     - as above

An access to a core register in the first ``cfg_clk`` cycle after
``cfg_rst_n`` rises completes normally. The core ports' readies come from a copy of the synchronized core reset one
flop later, which keeps the heavily loaded reset net off the port paths, so
they open in the second ``clk`` cycle after ``rst_n``'s synchronized release.
A transfer offered from the first cycle is accepted then and is not lost. Core registers take their reset values at every core reset,
including CONTROL and BASE.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - One ray in several requests
     - Each request counts once against the ray. The record is the least key
       over all of them. The ray finishes when its pending count is zero and
       a last flag has been seen, whichever order the requests resolve in.
   * - Request sent before its ray
     - Accepted. It is not scheduled until every ray it names is stored.
   * - Ray ID reused after its record left
     - The new ray starts with no hit; nothing of the old record is visible.
   * - Two returns for one tag
     - The first of each beat is used; later copies are dropped and logged.
   * - Two lane results for one ray in one cycle
     - Impossible: a ray occupies one lane in a batch.
   * - Results for two rays of one commit bank in one cycle
     - Served one per cycle in arrival order; the other waits in the
       collector.
   * - Results for one ray in consecutive cycles
     - The second compares with the first's winner (bypass); no stall.
   * - A record finishing while ``e_hit_ready`` is low
     - It waits in the commit; the commit keeps accepting other results.
   * - Host write and core update to one counter
     - Counters are read-only; ERROR write-one-to-clear and a new error in the
       same cycle leave the new error set.
