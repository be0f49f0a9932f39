Model checking
==============

Two parts of the block keep state that a later event reads back: the request
table, whose tags and beats come back from L1 in any order, and the commit,
which reads a ray's record and writes it again one cycle later. Both were
model-checked in Murphi before their RTL was written. The models are in
``model/``, and ``make model`` builds them with Rumur (2025.02.02, Debian
package ``rumur``), compiles the verifiers with ``-O2 -mcx16`` and runs them.
It is not part of CI. A run longer than five minutes fails.

Every model checks four things:

* ownership: no tag is held by two reads, and no record is used after its ray
  ID has been reused,
* data: a pass streams its own block, and the record sent east is the least key
  of all results of that ray,
* order: the above holds for every order of returns and results,
* progress: every ray whose last request has been seen is returned, and every
  tag is freed.

An event that a state does not expect (a lane result for a ray with nothing
pending, a read on a tag that L1 still holds) is an error. Idle fields are
undefined, so a read of a free tag's entry or of an invalid record is an error
as well.

North return protocol
---------------------

``model/north.m`` runs traversal, the request table, the scheduler, L1 and the
commit's counting as atomic steps in any interleaving. Traversal sends rays and
requests of one or two slots, with any last flags, as flush requests or not,
and may name one ray in both slots. A request takes any free tag and issues one
read. L1 returns the two beats in any order, may repeat a beat, and may send a
beat for a tag on which it holds no read. The scheduler starts the oldest
request when its beats are in and its rays are stored, checks that both beats
are the request's own, frees the tag and sends one result token per ray. The
commit takes the tokens in any order, counts the ray down, and the record
leaves once the count is zero and a last flag has been seen. One core reset,
with L1, can come at any point.

Size: 2 tags, 2 rays, 3 requests, 1 reset. This is the smallest size at which a
tag is reused and a request waits for a tag. Progress is checked with Rumur's
liveness properties (from every state, a state where the property holds is
reachable). A reset would reach such a state trivially, but the reset is
allowed in the first state too, so every behaviour also occurs with the reset
already spent, where it cannot help.

Left out: the pass spacing, the feeder and the ray loader, the ray intake
timing (a ray is stored at once), the error log and the counters, a slot that
names a ray whose last request was seen (traversal never sends one), and the
drop of a ray whose ID is still stored.

Commit pipeline
---------------

``model/commit.m`` fires one rule per clock cycle. Each bank (ray ID bit 0)
has its register file with a one-cycle read, where a read and a write of one
row on the same edge return the old row. The record-valid bits are sampled at
the read edge, so the compare stage sees them with the read data. The compare
takes last cycle's winner, valid bit included, when it was for the same ray,
and writes the incoming record when it is a hit with a strictly smaller key. A
result lowers the ray's pending count, and the request table's slot of the same
cycle raises it at the same edge. A finished ray joins the finished-ray queue.
The east read takes the head's bank in a cycle with no result for that bank,
the record goes into the east register, and the east port may hold ready low
for any number of cycles. When the record leaves, the ray's valid bit and last
flag are cleared and traversal may reuse the ID in the next cycle. The RTL
registers the release, so the state clears one cycle after the record leaves;
the intake and the request table take a new ray or request for that ID in
that cycle as new, which the model's one-step release stands for. The
collector may present one result a bank each cycle, for any ray it owes one,
with any key.

Size: 2 rays a bank, keys from a set of 3 hits plus the miss, 4 request slots
over the run. Four slots let one ray get three results and be reused, or two
rays of one bank interleave. Rumur's liveness check took over seven minutes at
this size, so progress is checked by an invariant instead: from every state,
traversal stops, the collector presents what it owes and the east port is held
ready, and every ray whose last request was seen must leave within 40 cycles.
That path is a witness that a state with no such ray is reachable.

Left out: record contents beyond the key (the barycentrics follow the key), the
core reset (the register files are don't-care wherever a valid bit is clear,
so the state after a reset is the start state), east throughput (an east read
waits until the east register is empty), and the collector's own queue.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time (15 threads)
     - Result
   * - north
     - 126,174
     - 870,455
     - 5 s
     - no error
   * - commit
     - 2,104,797
     - 12,542,341
     - 92 s
     - no error

Each model has switches that break one rule. ``make -C model
counterexamples`` sets each in a copy of its model and passes when every copy
fails. The table gives the shortest failing case that each switch produces.
Run against the RTL with an L1 that keeps its rules, each case is a testbench
case.

.. list-table::
   :header-rows: 1

   * - Switch
     - Failing case
     - Error
   * - ``L1_KEEPS_READS_OVER_RESET``
     - Requests A and B take tags 0 and 1 and issue their reads. The core is
       reset, L1 is not. Request C takes tag 0 and issues its read. L1 returns
       C's beat 0, then A's beat 1, which is accepted for C.
     - pass streams a block that is not its own
   * - ``L1_LATE_COPIES``
     - Request A (rays 0 and 1) on tag 0 gets both beats and starts its pass,
       which frees tag 0. Request B takes tag 0. B's beat 0 returns, then L1
       repeats A's beat 1, which is accepted for B.
     - pass streams a block that is not its own
   * - ``DUPLICATE_DROPS_LAST``
     - A request names ray 1 in slots 0 and 1, with last only in slot 1.
       Slot 1 is dropped with its flag, so ray 1 counts to zero without a last
       flag and is never returned.
     - liveness
   * - ``DUPLICATE_KEEPS_LANE``
     - A request names ray 0 in slots 0 and 1, with last in slot 1. The count
       is raised once but both slots get a lane, so the second result finds
       nothing pending.
     - lane result for a ray with nothing pending
   * - ``NO_BYPASS``
     - Ray 0 gets a hit with key 0 and, in the next cycle, a hit with key 1.
       The second read returns the row before the first write, which is not
       valid, so key 1 is written and sent.
     - record is not the nearest
   * - ``BYPASS_WITHOUT_VALID``
     - The same two results for a ray with no record yet. The winner's key is
       taken from the bypass but the valid bit from the read, which is still
       clear, so key 1 overwrites key 0.
     - record is not the nearest
   * - ``BYPASS_HELD``
     - Ray 1 gets one hit with key 2 and its record leaves. The ID is reused
       and the new ray gets a hit with key 2, with no other result in bank 1
       in between. The compare takes the old winner from a bypass that was
       never cleared, does not write, and a miss is sent.
     - record is not the nearest
   * - ``NO_RECORD_VALID``
     - Ray 1 gets a hit with key 0 and its record leaves. The reused ID gets
       a miss, and the old key 0 is sent.
     - record is not the nearest
   * - ``EAST_READ_SAME_EDGE``
     - Ray 0 has one request, with last, and gets a hit. The east read is
       launched at the edge that writes the hit, returns the old row, and a
       miss is sent.
     - record is not the nearest

Failing cases of the commit end with the invariant's drain cycles, in which
the collector's results are misses and the east port is ready.

Decisions
---------

The models had to fix these points, which the specification leaves open or
states loosely. Where a switch is named, the model fails without the rule.

* L1 sends no copy of a beat once it has sent both beats of the read. The
  return port is in order, so every copy then arrives while the read is
  outstanding and is dropped (``L1_LATE_COPIES``).
* A read issued before a core reset is never returned after it. A late beat
  can otherwise be taken by the next read on the same tag, since the block
  cannot tell the two apart (``L1_KEEPS_READS_OVER_RESET``).
* A tag is freed when its pass starts. Results carry the ray ID, never the tag.
* A repeated ray ID in a request keeps only its first slot, which takes the
  last flags of all its slots. The later slots get no lane and no result
  (``DUPLICATE_DROPS_LAST``, ``DUPLICATE_KEEPS_LANE``).
* The bypass holds last cycle's winner only. A winner kept across an idle cycle
  can be used for a reused ID (``BYPASS_HELD``).
* The bypass carries the valid bit (``BYPASS_WITHOUT_VALID``).
* The east read uses the bank's read port in a cycle without a result for that
  bank. Results never wait for it.
* A ray enters the finished-ray queue at the edge that writes its last result,
  and its east read comes at a later edge (``EAST_READ_SAME_EDGE``).
* An increment from the request table and a decrement from the commit on one
  count at one edge are added, and the ray finishes only when the sum is zero.

Equivalent mutants
------------------

Two mutants survive the sign-off's mutant check, and both are equivalent to
the design, so no test can catch them. ``make -C model mutant-proofs`` proves
each on copies of its module that ``model/mutants/copies.py`` writes from the
RTL, one renamed as the original and one with the mutant's change, compared
in a miter by SymbiYosys.

* The top's subtractor, ``far_carry = up_add_carry & sum1[25]`` with
  ``sum1[25]`` stuck at 0. In an addition ``sum1`` is two 24-bit mantissas
  plus 1, at most 2^25 - 1, so bit 25 is always 0. k-induction at depth 6 and
  ABC's PDR both prove the miter. The same miter with the bit stuck at 1 fails
  at step 4.
* The tile's result unit, ``if (winner_valid[l])`` stuck at 1 for
  ``hold_bary_q``, which then takes a value every cycle. The write lands only
  in a holding register that is empty or whose record the dividers have
  already taken, as long as a winner never finds both holding registers
  full. With the RTL's own overflow assertion as an assumption, and
  invariants that describe the two registers as a two-entry queue,
  k-induction at depth 2 proves the miter. Without the assumption the
  induction step fails. The tile testbench checks that no more than two
  records ever wait in the tile, so the assumption holds in every test.

All five runs took 24 s in all.
