Havelock-DCS protocol models
============================

Ordering is the main job of the block, so its protocol is checked in two
Murphi models. The message model follows
updates, horizons and pointers as messages between the ordering unit, the
spine and two buckets. The pipeline model follows one bucket cycle by cycle,
from its queue through the ring and C0 to C3 to the state table, the
forwarding window and the read port. Both are checked with Rumur, and both
are kept at the smallest size at which requests still collide.

Both models run one bounded sequence of updates and then idle, so every
state space is finite without a wrap of the sequence numbers. Serial
arithmetic is not modelled, and neither is the 4096-number space. Ghost
variables record where each update is and which counter version every
commit must see.

Message model
-------------

The model holds:

- the ordering unit, which posts updates on two lanes and moves the horizon
  past numbers that it has posted or will never use;
- one register per lane that runs the input check against
  ``ord_committed`` and then waits for a credit;
- the spine horizon, the minimum of the horizon and every update in a lane
  that passes its check, sent to each bucket in the same queue as the
  updates;
- per bucket a credit count, the queue, a ring, the commit pointer, the
  bucket horizon (the last received value and every update still queued),
  and one commit whose result is not yet in the window;
- ``ord_committed``, the minimum of the reported pointers as the spine last
  sampled them.

Every step is one atomic rule, and the rules interleave freely, so any
delay between units is covered. A message that its receiver does not expect
is an error: a credit with no update outstanding, a reported pointer below
the last one, or a legal update that the input check or a bucket drops.

.. list-table:: Message model sizes
   :header-rows: 1

   * - item
     - model
     - design
     - why this size
   * - sequence numbers in a run
     - 3
     - 4096
     - number 2 shares ring slot 0 with number 0 and is outside the window
       while ``ord_committed`` is 0
   * - window and ring slots
     - 2
     - 128
     - the smallest span with a slot collision
   * - buckets, keys per bucket
     - 2, 1
     - 8, 256
     - ``ord_committed`` is a minimum, and a duplicate can go to another
       bucket
   * - credits per bucket
     - 1
     - 8
     - both lanes then contend for the last credit
   * - posts outside the contract
     - 1
     - any
     - one duplicate, late number, number outside the window or reserved
       opcode in each run

A run with four sequence numbers (``NSEQ`` = 4) explored 29.7 million
states in 234 s and had not finished its liveness pass at 300 s, so we cut
the model to three.

The checks are:

- ownership: every legal update is committed exactly once, and no ring
  entry lies below its bucket's pointer;
- order: each key commits in sequence order;
- the read rule: every legal update below ``ord_committed`` has its result
  in the window, and no commit is made below ``ord_committed``, so a read
  accepted at any time sees every update below the value of its cycle;
- pointers and ``ord_committed`` never move back;
- deadlock: from every state, a state can be reached in which
  ``ord_committed`` has caught up with the horizon and no update is pending
  (a Rumur liveness property).

The model leaves out cycle timing, the commit pipeline beyond one stage,
counter values, AXI counter operations, reads as messages (the read rule is
checked as above), core reset and the counter clear.

Pipeline model
--------------

The model holds one bucket cycle by cycle:

- the partition input register with up to two updates and its horizon;
- the queue, which writes one update a cycle into the ring, and the
  registered bucket horizon;
- the ring valid bits and the pointer search of C0 below the bucket
  horizon, which never moves the pointer back;
- C1 with its match flags against the index in C2 and the window, and the
  state read unless the index hits;
- C2 with the bypass select (result register, newest window match, or SRAM
  data), the result register and the window push on one edge;
- C3, the state write from the result register;
- the state table, in which a read and a write of one address on one edge
  give an unknown word;
- the read port, whose bank address in cycle 4 takes the bank from a
  commit in C1, and whose merge in cycle 5 takes the newest window match
  over the SRAM data;
- AXI counter reads and writes, which enter C1 in a cycle that C0 leaves
  empty.

Reads may arrive in any cycle, up to four in a row, after which the
``rdq_ready`` gap leaves one cycle free. The model holds only the stalls and
bypasses that the plan states: a commit that needs its bank while a read has
it waits in C1, and C0 holds meanwhile.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - item
     - model
     - design
     - why this size
   * - updates in a run
     - 4
     - unbounded
     - the fewest for a key to meet its own result as the oldest entry of a
       two-entry window while C2 writes (A, x, y, A)
   * - counters
     - 2, both in bank 0
     - 256 in two banks
     - another key must push a result through the window, and with one bank
       every read competes with every commit that reads the state table
   * - ``FWD_DEPTH``
     - 2
     - 8 (8 to 24 allowed)
     - the minimum that the plan derives
   * - queue entries
     - 2
     - 8
     - two updates arrive in one cycle
   * - AXI counter operations
     - 1
     - any
     - one write or read between commits
   * - reads in a row to one bank
     - 4
     - 4
     - as specified

A run with three counters in two banks (``NKEYS`` = 3) had explored 7.6
million states at 289 s without finishing, so we kept two.

The checks are:

- every commit and every counter read sees the latest value of its key,
  never an unknown word;
- each key commits in sequence order;
- every read returns a value that some prefix of the key's events made,
  never an unknown word, and holds every update below the reported pointer
  of the cycle in which its bank address is at the SRAM;
- the reported pointer never passes a sequence number whose result is not
  yet in the window;
- the state table holds every result that has left C3;
- the pointer never moves back or passes a waiting update, and a ring slot
  is never written twice;
- an operation waits in C1 no longer than one run of reads;
- deadlock: the stuck-state check, and a liveness property that every
  update is committed.

The reported pointer in cycle 4 of a read is never below the
``ord_committed`` that the read was accepted against, so the read check is
stronger than the read rule.

The model leaves out the sequence wrap and the 128-slot ring (one slot per
number, since slot reuse is in the message model), the credits (free queue
space stands in for them), opcodes (a result is the next counter version),
the other buckets, reset and the counter clear, and the 16-cycle bound on a
waiting counter operation.

Running the models
------------------

``make model`` from the top, or ``make -C model all``, generates C with
``rumur --threads 3``, compiles it with ``cc -O2 -mcx16``, and runs each
verifier for at most 300 s. A model that reports an error or runs out of
time fails the target. Logs are in ``build/model/``. The models run outside
CI, since together they take about five minutes.

.. list-table:: Results of ``make -C model all``, three threads
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - message model
     - 5,513,128
     - 25,982,688
     - 162 s
     - no error
   * - pipeline model
     - 847,024
     - 9,041,676
     - 118 s
     - no error

Most of each run is the liveness pass. The pipeline model also passes with
a window of three entries (``make -C model pipeline FWD_DEPTH=3``, 848,034
states, 116 s), in which a counter write and four commits reach the
oldest-entry case.

``make -C model faults`` checks the models on three faulty designs, and
passes only when each of them fails:

.. list-table:: Results of ``make -C model faults``
   :header-rows: 1

   * - model
     - variant
     - make variable
     - error found
   * - message
     - reported pointer taken from the search pointer
     - ``REPORT_PIPE=false``
     - ``ord_committed`` passed an update that is not visible
   * - pipeline
     - window one entry below the minimum
     - ``FWD_DEPTH=1``
     - read returns an unknown word
   * - pipeline
     - no oldest-entry rule
     - ``OLDEST_RULE=false``
     - operand is an unknown word

Findings
--------

- **A duplicate can overtake its first copy.** The message model's first
  run failed: an update waits for a credit in lane 0, a second update with
  the same number is accepted later on lane 1, gets the credit first and
  takes the ring slot, and the bucket drops the first copy. The rule for a
  number used twice in one bucket therefore has to be that exactly one copy
  is committed and either may be. The model keeps whichever copy reached
  the ring first (``model_03.vec``).
- **The read path needs the second window entry.** With ``FWD_DEPTH`` = 1
  the pipeline model finds a counter write to k whose result enters the
  window, a commit to j behind it whose result pushes k out on the edge at
  which k is written to the SRAM, and a read of k whose bank address is
  sampled on that edge. The SRAM word is unknown and the window no longer
  holds k. The result of the edge before is therefore second at the read's
  lookup, not first, when C2 also writes. The minimum of 2 stands
  (``model_02.vec``).
- **The oldest-entry rule also covers counter writes.** Without the rule,
  the model finds a counter write to A, two commits to another key, and a
  commit to A whose match is on the oldest entry that is shifted out as it
  enters C2 (``model_01.vec``).

What we had to decide while writing the pipeline model:

- The compare against C2 counts only writing operations, commits and
  counter writes. A counter read in C2 neither hits nor loads the result
  register.
- A counter write needs no operand, so it never reads the state table and
  never waits for a read.
- While an operation waits in C1, C0 holds and the pointer stays.
- The reported pointer skips counter operations, which carry no sequence
  number.
- The read's window lookup is in cycle 5 on the window after the SRAM edge,
  as the plan states. A lookup whose flags are registered in cycle 4 needs
  the oldest-entry rule for reads as well.
- A counter operation that enters C1 only when C0 leaves it empty can wait
  as long as a hot key keeps the ring busy. The 16-cycle bound needs C0 to
  pause for a waiting operation. The models do not check that bound.

Directed tests
--------------

Each counterexample that raised a design question is a case file that the
testbench plays after a core reset:

.. list-table::
   :header-rows: 1

   * - case
     - model and counterexample
     - what the case does
   * - ``model_01.vec``
     - pipeline, ``OLDEST_RULE=false``
     - a counter write to A, then n commits of other counters back to back,
       then a commit to A, for n from 7 to 25, so that every window depth
       from 8 to 24 meets the oldest-entry case
   * - ``model_02.vec``
     - pipeline, ``FWD_DEPTH=1``
     - two counters committed alternately back to back with a read of one
       of them in every cycle, then the same with that counter committed
       twice in a row
   * - ``model_03.vec``
     - message model, first run
     - lane 0 streams updates to one bucket and lane 1 repeats every second
       one with the same number, key and operand, so that either copy may
       win; each number must be committed exactly once

The ``directed`` bench run plays all three cases and passes
(``signoff run signoff/havelock_dcs.toml --only bench``). On a copy of the
RTL whose window counts a match on the oldest entry as a hit while C2
writes, the same run fails on ``model_01.vec`` at n = 8, the package's
``FWD_DEPTH``, and passes at n = 7 and n = 9. ``model_03.vec`` cannot show
which copy of a number won, only that exactly one was committed.
