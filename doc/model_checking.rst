Protocol model checking
=======================

The consistency of the tags, the vertex data and in-order commit is
checked in two Murphi models before the tag, builder and commit RTL is
finalised. ``model/messages.m`` models the messages between the batch
builder, dispatch, the shader cores, the return filter, commit and
assembly. ``model/lookup.m`` models the lookup pipeline one clock edge at
a time, with the tag banks, the registered hit result, the write buffer
and the ring slot and region tables. Both are checked with rumur (Debian
package ``rumur``), whose generated C is compiled with
``cc -O2 -mcx16`` and run on 4 threads.

Running the models
------------------

You run both models with::

    make -f model/model.mk model

The target installs nothing. It fails if ``rumur`` or ``cc`` is missing,
builds each verifier in ``build/model/``, and fails on any error, on a
deadlock, on an unproven liveness property or when a run exceeds five
minutes. The log of each run is left in ``build/model/NAME.log``.

You run the seeded faults with::

    make -f model/model.mk model-faults

Each variant is made by setting one constant in a copy of the model in
``build/model/``. The target fails unless every variant stops with its
expected error.

What is checked
---------------

Both models check the same properties:

- A ring slot is allocated only when no live batch can still read it and
  no window bank holds it. A region has one owner and is freed at
  retirement.
- A return beat is written only into a row of the batch that owns the
  slot, and never into a row that a live batch will still read.
- Every triangle at assembly reads, for each corner, a row that holds the
  shaded vertex of that index in the same draw. The messages model tags
  each row with the batch that inserted it. The lookup model tags it with
  the index plus the draw parity.
- Triangles leave in index-stream order and batches commit in order.
- No state other than the final idle state lacks a successor (rumur
  ``--deadlock-detection stuck``, with an ``idle`` rule enabled only in
  the final state), and the end of the walk is reachable from every
  state (rumur ``liveness``).

Idle fields (slots, regions, rows, stores, registers) are undefined with
``undefine`` to keep the state space small.

Sizes
-----

Every size is scaled down to the smallest value at which requests meet.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Design
     - ``messages.m``
     - ``lookup.m``
   * - Banks in the window (``TAG_SLOTS``)
     - 8
     - 1
     - 1
   * - Entries per bank, new vertices per batch
     - 16
     - 2
     - 2
   * - Ring slots
     - 16
     - 2
     - 3
   * - Primitive regions
     - 8
     - 2
     - 3
   * - Triangles per batch
     - 32
     - 2
     - 2
   * - Triangles per walk
     - unbounded
     - 3
     - 3
   * - Index values
     - 2^32
     - not modelled
     - 2
   * - Index beats per packet
     - 1 to 4
     - 1
     - 1
   * - Stray or duplicate beats per walk
     - any
     - 1
     - not modelled

The slot count of the messages model is one more than the window, so the
next slot is always one that is released against a recent batch. The
lookup model has more regions than banks, as at ``TAG_SLOTS`` of 6 or 7,
because with fewer regions the region stall hides the bank reuse hazard.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Check time
     - Result
   * - ``messages.m``
     - 785,992
     - 4,767,599
     - 19 s
     - no error, liveness proved
   * - ``lookup.m``
     - 130,798
     - 2,177,584
     - 18 s
     - no error, liveness proved

The whole ``model`` target takes about 95 s, most of it compiling the
generated C. ``model-faults`` takes about 170 s.

What the messages model leaves out
----------------------------------

A triangle is built in one step from three handles, each a hit in the
window bank, a hit in the open batch or its next new vertex. The corners
are taken in one canonical order (window hits first), and a triangle has
at most two new vertices because a batch holds only two. The shader
cores are one pool, so ``disp_core`` and the core chosen are not
modelled. The write buffer drains in any order of cycles, and assembly
reads one primitive row and then its three vertex rows. The return
register, ``ret_ready`` and the vertex store port are not modelled.

What the lookup model leaves out
--------------------------------

The index queue and fetch are replaced by an input that offers one index
or nothing in every cycle. A batch's returns complete in one step, oldest
dispatched batch first, so the return filter is left to the messages
model. Assembly reads a whole triangle (its row and three vertices) in
one cycle when setup takes it, so DR2 and the six-cycle latency are not
checked here. Throughput is not checked.

The model was written for the plan's pipeline, in which every decision is
taken in the cycle of the compare. For timing, the RTL takes every decision
but the open batch's valid bits one cycle later, from the registered hit,
and drops and replays the lookup made in between (`Microarchitecture
<microarchitecture.html>`__). The model has no such decide stage and no
dropped lookups, and it has not been run again on that structure. The
stage is covered by the testbench and by assertions in the RTL only.

Decisions where the plan is silent
----------------------------------

The models take these decisions, and the RTL must follow them.

- When a bank leaves the window, its slot is released against the batch
  whose close moved it, which is the last batch that can hold a handle
  into it. Releasing it against the next batch is also safe but holds
  the slot one batch longer.
- The bank that leaves the window keeps its ring slot field until the
  new batch's first miss writes it. The handle encoder reads that field a
  cycle after the lookup, and a hit registered in the close cycle still
  needs the old slot.
- The close takes the cycle after the last lookup of the batch, and the
  next batch opens in that cycle if its region is free and its bank's
  batch has sent its last dispatch beat. Otherwise the builder waits.
- An index that stalls at a first miss is taken from the queue into the
  builder's triangle registers, so the same index is presented again.
  In the RTL it is presented two cycles after its lookup, because the
  stall is decided a cycle after the compare.
- A full-batch miss records no handle and drops the partial triangle
  row, including a handle that the encoder produced in the same cycle.
- A batch commits only when no row of it is in the write buffer or in
  the encoder register.

Findings
--------

**Late duplicate beats are accepted into a reused slot.** The return
handle carries no batch number. A duplicate beat that arrives after its
batch has committed, retired and lost its slot, once the next owner of
the slot has sent its header beat, passes every rule of the return filter
and is written as the new batch's vertex. The genuine beat is then
dropped as a duplicate. The messages model shows this with
``LATE_DUPLICATE`` set to 1:

.. code-block:: text

   batch 0 (slot 0) and batch 1 (slot 1) built, dispatched, returned
   batch 0 commits and retires after its last vertex read
   batch 2 takes slot 0 and sends its header beat
   duplicate beat 0 of batch 0, entry 0
   -> "return written over a vertex of another batch"

The models assume that a shader core sends a beat of a batch only while
it holds that batch, from its header beat to its commit. The interface
specification must state this rule for the shader cluster, because
``RETURN_ERRORS`` cannot count such a beat.

No other counterexample was found in the plan with the faults switched
off.

Seeded faults
-------------

Each fault of the design review is reintroduced by one constant and is
caught. The traces are shortened to the steps that matter, and each one
can be run as a directed bench test.

.. list-table::
   :header-rows: 1

   * - Fault
     - Switch
     - Error
     - States
   * - DR2, retire at the last primitive read
     - ``messages.m`` ``FAULT: 2``
     - slot allocated while a live batch can read it
     - 96,036
   * - DR10, commit before the last row leaves the write buffer
     - ``messages.m`` ``FAULT: 10``
     - primitive row read before it was written
     - 325
   * - DR3, bank reused before the last dispatch beat
     - ``lookup.m`` ``FAULT: 3``
     - vertex read holds another vertex
     - 20,147
   * - DR10, commit before the last row leaves the write buffer
     - ``lookup.m`` ``FAULT: 10``
     - primitive row read before it was written
     - 22,492
   * - DR11, next-free write wraps at 16
     - ``lookup.m`` ``FAULT: 11``
     - index matches two tag entries
     - 62

**DR2.** Batch 0 inserts two vertices in slot 0. Batch 1 hits vertex 1
of batch 0, inserts two vertices in slot 1 and closes at a miss with a
full batch, so batch 0's bank leaves the window and slot 0 is released
against batch 1. Both batches complete and commit. With the fault, batch
1 retires at its primitive read, and batch 2 takes slot 0 while batch
1's vertex read of slot 0, entry 1 is still to come. The bench test
holds ``setup_ready`` low after the last primitive read of a batch that
hits the previous batch, while the builder waits for a slot.

**DR10.** A batch of two triangles closes at the end of a draw, is
dispatched and returned, and commits while its rows are still in the
write buffer. Assembly's first primitive read finds the region's old
row. In the lookup model the same happens to a batch of hits when the
queue is empty between triangles. The bench test starves the index
queue between triangles and returns vertices at once.

**DR3.** Two batches that both insert vertices close at the ends of
their draws while ``disp_ready`` is low. With the fault, the second close
makes the first batch's bank the open bank at once, and the third batch
writes its own indices into it. The first batch's index beat then sends
those indices, and assembly reads a vertex shaded for another index. The
bench test holds ``disp_ready`` low across three closes that add
vertices.

**DR11.** Triangle (0, 0, 0) inserts 0 and triangle (1, 1, 1) inserts 1,
which fills the batch. With the fault, the following hit on 1 is written
into entry 0, which is still valid, and index 1 then matches entries 0
and 1. The bench test fills a batch with 16 new vertices, sends hits and
then a miss.
