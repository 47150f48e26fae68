Protocol models
===============

Ordering is a main job of the store coalescing unit, so we check its protocols with two small
Murphi models before trusting the bank and drain RTL. Both are written at the smallest size at
which requests collide, run with rumur, and are in ``protocol/``:

- ``scu_link.m`` holds the messages between the units: the flush handshake, the bank-to-drain
  victim requests, grants and reads, and the L2 credit link with its NoC stop.
- ``scu_bank_pipeline.m`` holds one bank cycle by cycle: entries, slot pool, victim queue,
  stage W and the drain reads.

Each model has one rule per clk_core edge. The rule takes the inputs of that cycle from the
environment (stores, flush level, credits, grants, register writes) and computes every flop
from the state of the cycle, as the RTL does. A receiver that gets a message its state does
not expect stops the check with an assertion.

``make model`` runs both (see `Running the models`_).

Link model
----------

Contents
~~~~~~~~

- Intake with a two-entry skid buffer and ``st_ready`` from a flop.
- Two banks, each with an input register, one write-combining entry and a victim queue of two
  half-lines. Every store is its own line here, so a store evicts the previous one. Merging is
  left to the pipeline model.
- ``grp_ready`` as a flop, the grant rule of the specification on ``vic_req`` and
  ``vic_req_multi``, ``vic_grant`` from a top flop, and ``vic_valid`` exactly
  ``VIC_LATENCY`` (3) cycles after the cycle in which ``vic_grant`` was high.
- A drain arbiter that may grant any bank that the grant rule allows, and only while the FIFO
  has a place not yet reserved. The place is reserved at the grant.
- A drain FIFO of two flits, the ``l2w_valid`` flop, a live credit count, and a NoC stop with a
  buffer of two flits that forwards flits and returns credits at any time.
- ``CREDIT_INIT`` writes of 1 or 2, applied only while the live count equals ``CREDIT_INIT``
  and the drain FIFO is empty, as the register map states.
- ``rst_core_n``, which clears the unit and the NoC stop together and reloads the credit count.
  The load-store unit is not reset, so ``flush_req`` may stay high across it.
- A four-phase flush requester.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - kind
   * - no overflow of the skid buffer, a victim queue, the drain FIFO or the NoC stop
     - assertion
   * - no ``vic_grant`` to a bank with no victim waiting, no ``vic_valid`` without a reserved place
     - assertion
   * - no credit returned beyond ``CREDIT_INIT``
     - assertion
   * - ``flush_ack`` rises only when no store accepted up to the first cycle of ``flush_req`` is
       left in the unit, and never falls while ``flush_req`` is held
     - assertion
   * - no store accepted after the first cycle of ``flush_req``
     - assertion
   * - stores accepted minus flits sent equals the stores held in the unit (no flit lost or
       duplicated)
     - invariant
   * - live count + NoC stop occupancy + credits owed + a flit on the link equals ``CREDIT_INIT``
     - invariant
   * - FIFO occupancy + reserved places never exceed the FIFO depth
     - invariant
   * - from every state, everything can drain and every credit return
     - liveness
   * - from every state, a flush in progress can complete
     - liveness

The core reset can be taken once in a run. From the state after it the model repeats every
behavior of the start state, so the liveness properties also hold without a reset's help.

Pipeline model
--------------

Contents
~~~~~~~~

- Stage P on the top side, the bank input register (T), stage M and stage W, at the edges of
  the specification's pipeline. A group is launched from G only while ``grp_ready`` is high.
- Entries with valid, tag (line), a mask bit per half-line and a slot, and a round-robin pointer
  to the oldest. A miss with every entry valid evicts the oldest. Otherwise it takes the entry
  after the newest.
- The slot pool as a free bitmap with the next free slot picked one cycle ahead, and the SRAM
  as one byte per row.
- The victim queue with the state of each half-line (empty, waiting, granted, read), the
  eligibility rule, and zero-mask evictions that free their slot at once.
- Drain reads: a grant is answered with the oldest waiting half-line, half 0 first. The read
  address is registered, the SRAM is read at the next edge, and ``vic_valid`` follows. The
  slot is freed at the edge of its last read.
- ``flush_req`` from the top, held until ``bank_empty``.
- ``grp_ready``, ``vic_req``, ``vic_req_multi`` and ``bank_empty`` as flops computed from the
  state after the edge.

Groups carry one byte of one half-line with a mask bit, and zero-mask groups are allowed so
that the empty-mask eviction is exercised. We check data with one marked store: at most one
store in a run writes 1 and every other store writes 0. A lost, stale or reordered write of any
byte then shows up for the run in which the newest store to that byte is the marked one, and
the data values stop multiplying the states.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - configuration
     - entries
     - lines
     - slots
     - victim queue
     - stream
   * - ``scu_bank_pipeline``
     - 2
     - 3
     - 5
     - 3
     - 4 groups
   * - one entry
     - 1
     - 2
     - 4
     - 3
     - 6 groups

Three lines are the fewest at which two entries see a miss that evicts. The two-entry size
cannot fill ``GRP_INFLIGHT`` slots behind ``grp_ready`` within four groups, so ``make model``
also runs a one-entry copy, in which the stream is long enough to do so. Five groups with two
entries reached about 7 million states and had not finished the liveness check after five
minutes, so the stream was cut to four.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - kind
   * - no miss without a free slot, no victim queue overflow
     - assertion
   * - no allocation of an owned slot, no write or drain read of a free slot, no slot freed twice
     - assertion
   * - no read and write of one SRAM row at one edge
     - assertion
   * - no ``vic_grant`` with no half-line waiting, no drain read of an unwritten byte
     - assertion
   * - half 0 of a line is granted before half 1, and a line's earlier eviction before a later one
     - assertion
   * - every slot is free, owned by one entry or owned by one victim, and free + owned = ``SLOTS``
     - invariant
   * - when the bank and stage P are empty, every byte in the L2 equals the last store to it
     - invariant
   * - from every state, the bank can drain and ``grp_ready`` can rise
     - liveness

Decisions
---------

These were open in the specification, or had to be fixed to write the models. The RTL follows
them, and the specification should state them.

- ``flush_ack`` waits also for a store accepted in the same cycle. ``st_ready`` is a flop, so it
  is still high in the first cycle of ``flush_req`` and a store can be taken then. The intake
  accepts nothing from the second cycle of ``flush_req`` on, and the store taken in the first
  cycle counts as accepted before the flush.
- ``bank_empty`` is a flop. It falls at the edge that captures a group in the input register,
  and rises at the edge after the one at which ``vic_valid`` falls for the bank's last read.
- ``vic_req`` and ``vic_req_multi`` count the grants that the bank has seen on ``vic_grant`` up
  to the previous cycle. With ``vic_grant`` from a top flop, the specification's grant rule is
  then exactly what is needed.
- The drain reserves its FIFO place in the cycle it grants, counting places already reserved.
- ``grp_ready`` computed from the state after the edge needs ``GRP_INFLIGHT`` = 3 for the
  specification's pipeline. Computed from the state before the edge, it needs 4, the value in
  ``scu_pkg``. Either is safe. ``SLOTS`` must be at least ``ENTRIES`` + ``GRP_INFLIGHT``, or a
  bank with every entry valid and no victim keeps ``grp_ready`` low until a flush. This follows
  from the rule and was not run as a model. At 32 slots and up to 15 entries it holds.
- Flush evicts one entry an edge, the oldest, and only at an edge with no group in stage M. A
  group that hits an entry at the edge that flush evicts it would otherwise set a mask bit in an
  entry that has already left.
- A miss into a free entry takes the entry after the newest, so the round-robin pointer stays
  the oldest. With two entries any free entry is that one, so the model does not check it.
- A slot is freed at the edge of its last SRAM read, and the next free slot is picked from the
  bitmap before that edge.
- ``CREDIT_INIT`` needs a legal range. A write of 0 deadlocks the link (see below), so it is
  ignored. Writes of 1 to 127 are taken, and software must not write more than the NoC stop's
  buffer (32), which would overflow the stop.

Counterexamples
---------------

Each trace below is short, and each should become a testbench case.

.. list-table::
   :header-rows: 1

   * - model and fault
     - trace
     - testbench case
   * - link, ``flush_ack`` computed without the store accepted in the same cycle
     - Edge 1: ``st_ready`` rises. Cycle 2: ``flush_req`` and ``st_valid`` are high, the store
       is accepted at the edge at which ``flush_ack`` rises (14 states).
     - Raise ``flush_req`` in a cycle with ``st_valid`` and ``st_ready`` high on an idle unit.
       ``flush_ack`` must wait for that store's flit.
   * - link, the intake rule read as "nothing accepted while ``flush_req`` is high"
     - The same first cycle of ``flush_req`` accepts a store (14 states). This is unavoidable
       with ``st_ready`` from a flop, so the rule was changed as above.
     - Hold ``st_valid`` high across the rise of ``flush_req``. At most the store of the first
       cycle is accepted, and none after it until ``flush_ack`` falls.
   * - link, ``bank_empty`` registered from the state before the edge
     - Edge 2: a store is accepted. Edge 3: it is launched into bank 0's input register and
       ``flush_req`` rises. Edge 4: the top's stages are empty and ``bank_empty`` is still
       high, so ``flush_ack`` rises while the store moves into its entry (129 states).
     - Accept one store, then raise ``flush_req`` in each of the ten cycles that follow, one
       run each. ``flush_ack`` must never rise before that store's flit is on the link.
   * - link, ``CREDIT_INIT`` written to 0
     - On an idle unit ``CREDIT_INIT`` is written to 0. A store reaches the drain FIFO, no
       credit exists, and every later write is refused because the FIFO is not empty. The flush
       never completes (deadlock, 111,915 states).
     - Write 0 to ``CREDIT_INIT``, read it back, then send a store and a flush. With the proposed
       range the write is ignored and the flush completes.
   * - link, grant rule without "not granted in the previous cycle"
     - A bank with one victim is granted in two consecutive cycles and sees ``vic_grant`` with
       nothing waiting (8,129 states).
     - Bank assertion on every ``vic_grant``, with a workload of single-victim evictions.
   * - link, FIFO place not reserved at the grant
     - Three grants in consecutive cycles, two to bank 0 and one to bank 1, while the FIFO of
       two places is still empty: more reads in flight than places (7,589 states).
     - Throughput run with credits withheld until the FIFO fills, with an assertion on the FIFO
       occupancy.
   * - pipeline, ``GRP_INFLIGHT`` = 2 (one entry)
     - Six groups are launched back to back with no grants. The last one reaches stage M with
       no free slot (14,583 states).
     - Stream misses to distinct lines with the NoC stop returning no credits, so that
       ``grp_ready`` falls with groups in flight. No group may be lost or stalled.
   * - pipeline, slot freed at the last grant instead of the last read
     - The slot pool invariant fails when the freed slot is still owned by its victim (119,805
       states).
     - Bank assertion that free + owned slots is 32 in every cycle.
   * - pipeline, the youngest waiting half-line read first
     - A line evicted twice reaches the L2 with its older value (895,733 states).
     - Store to one byte, evict the line, store again, evict again, then flush. The L2 model
       must hold the second value.

The first three rows are faults in the specification as first written, and the fixes above
are in the models. The other rows are changes to the models that we made to see that each
check fails when its rule is broken.

Running the models
------------------

``make model`` needs rumur (Debian package ``rumur``) and a C compiler. It generates each
verifier in ``build/model/``, compiles it with ``cc -O2 -mcx16``, runs it with four threads and
fails if a verifier reports an error, a failed liveness property or a deadlock. It runs
outside CI. The link model uses stuttering deadlock detection. The pipeline model uses stuck
detection, because its finite store stream ends in an idle state, and relies on its liveness
properties instead.

Measured with four threads on a shared 15-core machine (rumur 2025.02.02). The whole of
``make model`` took 4 min 15 s.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
   * - ``scu_link``
     - 293,623
     - 2,059,495
     - 55 s
   * - ``scu_bank_pipeline``
     - 737,011
     - 1,830,527
     - 63 s
   * - one-entry configuration
     - 1,715,489
     - 5,526,948
     - 123 s

Left out
--------

- Link model: merging of stores, slots and data, addresses, more than two banks, the drain
  FIFO's SRAM read latency, a credit count above 2, the register port's clock crossing (a write
  is taken in one clk_core cycle), ``CTRL.ENABLE``, and the reset's length and synchronizers
  (a reset is one step and is taken once in a run).
- Pipeline model: more than one byte per half-line, the intake, grouper and placement, the drain
  FIFO and credits (grants come from an environment that keeps the grant rule), resets,
  register writes, and streams longer than four groups with two entries or six with one entry.
- Neither model has scan, clock gating or the feedthrough.
