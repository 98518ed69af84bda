Havelock-DCS verification
=========================

One self-checking testbench, ``havelock_dcs_tb``, drives the pins of
``havelock_dcs`` and checks everything that the interface note specifies at
the ports and registers. It is written from the interface note and the plan,
not from the RTL. The partition level has no bench of its own: sign-off runs
the same bench and judges ``dut.u_part_nw``, so every directed case is
repeated in all eight buckets rather than placed in one.

Each run is chosen by ``+test=NAME``. Sign-off runs twelve of them on
Verilator at both levels, and every run ends with ``BENCH PASS`` or
``BENCH FAIL``. The bench reads the window depth and every size from
``dcs_pkg`` and overrides no parameter.

Bench structure
---------------

The bench files are ``tb/havelock_dcs_tb.sv`` (clocks, drivers, monitors,
register access and the case reader), ``tb/havelock_dcs_tests.svh`` (the
runs) and ``tb/dcs_ref_model.sv`` (the reference model).

- The core clock takes its period from ``+period_ns``. Every input moves on
  the falling edge or at a fraction of a cycle after a rising edge, never on
  it, because flops behind clock gates can see a change on the edge itself.
- The AXI4-Lite master runs on the ``clk`` edges of its own phase and drives
  ``div_align`` high on them, as the interface note's Clocks section says.
  It never looks at the divider inside the design.
- A traffic generator stands in for the thread array and the ordering unit.
  It hands out sequence numbers from a pool (skipping 3%), posts them up to
  8 places out of order, keeps every update inside [C, C + 128), and raises
  ``ord_horizon`` to the oldest number not yet transferred, one cycle late.
  Directed steps may also raise it on the very edge that transfers an
  update, which the ordering contract allows.
- Stimulus comes from a random generator of the bench's own, seeded by
  ``+seed``, so that a netlist run sees the same traffic as the RTL run.
- A watchdog ends any run that passes 200,000 cycles.
- A measured rate below the stated throughput fails its run, so the goals
  are also held by every bench run and mutant run.

Monitors check in every cycle of every run:

- No ``ready`` or ``valid`` output is high while its domain is in reset. The
  bench keeps its own copy of each two-stage synchronizer, so the edge at
  which a reset takes effect and ends is known exactly.
- Core outputs change only at rising edges of ``clk``, AXI outputs only at
  rising edges of the master's clock.
- ``ord_committed`` never falls and never passes the horizon. In reset and
  in the counter clear it equals the horizon of 8 cycles before.
- No lane is ready before the clear has run 128 cycles, and all are ready
  within 150 cycles of the reset pin rising.
- ``rdq_ready`` is low for exactly one cycle after four reads in a row to
  one bank, and otherwise only in reset and clear.
- Every read returns after 8 cycles with its tag, in order, and its value
  passes the read rule below. The worst latency is kept per partition pair
  (north: NW and NE, south: SW and SE).
- ``rdr_data`` does not change while ``rdr_valid`` is low, except at the
  edge at which a core reset takes effect and the edge after it.
- The AXI slave holds one access at a time, never takes a read and a write
  on one edge, takes address and data of a write on one edge, holds a
  response until it is taken, and answers each access exactly once.

Reference model
---------------

The model keeps, for each key, a base value and a list of events not yet
folded into it: updates in sequence order and counter writes placed between
them. It applies the opcodes of the interface note's Opcodes table.

- An update is classified in the cycle after its transfer, against the
  ``ord_committed`` value of that cycle: dropped by the window check, dropped
  for its opcode, dropped by its bucket (a duplicate), or committed.
- A read accepted in cycle 0 must return the value after some prefix of the
  key's events that holds every update below ``ord_committed`` of cycle 0.
  A counter read must also hold every counter write already answered.
- A counter write is placed when its command is taken, after every update
  below the horizon of that cycle. Updates between ``ord_committed`` and the
  horizon may fall on either side, so the key is not checked until it is
  settled again.
- Events are folded into the base once no open read can stop before them.
- The model also counts commits, drops, reads and lane drops for each bucket,
  and holds the first dropped update for ``ERROR_INFO`` and ``ERROR_KEY``.

A key whose outcome the interface note leaves open (a counter write cut off
by an AXI reset, an update sent below the horizon) is marked undecided. Reads
of it are counted and reported, and the bench settles the key from a later
counter read where it needs the value.

Runs
----

.. list-table:: Runs
   :header-rows: 1
   :widths: 14 56 30

   * - run
     - what it does and checks
     - interface note, review rows
   * - ``workload``
     - Spread keys, both lanes and the read lane valid in every cycle,
       2,000-cycle window after warm-up, across the sequence wrap. Prints
       the rates, the worst read latency and the run length. Its activity is
       the one used for power.
     - Update lanes, Reads; R2, R3
   * - ``hotkey``
     - Every update to one key, posted in order, reads to the same key in
       every cycle, over 1,000 cycles. Then the same with lane 1 carrying
       the older of each pair, so that the bucket queue receives them out of
       order, on a key of each bucket, then two keys of one bucket. The commit rate is the rise of
       ``ord_committed``.
     - Update lanes; R2
   * - ``errors``
     - Starts at horizon 4000. Updates below C, at C + 128, far below C and
       with opcodes 5 to 7, a clearing write of ``ERROR_INFO`` followed by
       two drops in later cycles, two drops on one edge, a duplicate in one
       bucket, duplicates to another bucket ahead of and behind its pointer
       while a backlog holds C back. Checks lane and bucket drop counts, both
       capture registers, later commits, and then runs traffic across the
       wrap.
     - Update lanes, Ordering interface; R4, R10
   * - ``directed``
     - In every bucket: counter A, then n other counters of the bucket back
       to back, then A, for n = 0 to ``FWD_DEPTH`` + 2; an older update
       held behind a burst that uses up one bucket's credits while the
       horizon passes it on its transfer edge, for the same bucket and for
       another; a ring filled to 127 slots with order-sensitive operations,
       with ``POINTER`` held at the full slot of the horizon. A sweep puts
       one update in every bucket and one a ring later, freed by a horizon
       three rings ahead, 128 times with the start moved by nine slots,
       reads every key as soon as ``ord_committed`` passes it, and reads
       ``POINTER`` of the bucket whose update sits at the horizon. Slot
       reuse in all 128 slots of all eight buckets: the pointer rests on
       its last commit, an update 128 later lands in the same slot, the
       horizon then passes it, and the key is read as soon as
       ``ord_committed`` does. With the pointer loaded on slot 127, a single
       update in slot 126 of the next ring, in every bucket. From a core
       reset, each lane's skid buffer filled to two entries behind a bucket
       out of credits, alone and with the other lane, with the oldest
       update in each entry in turn and the horizon past all of them on
       their transfer edge. Commits k, k with a counter write or read of j
       due between them, swept over 28 offsets, gaps of 1 to 3 cycles and
       all buckets. 60 commits to one bank under reads to that bank in
       every cycle. Edge operands on eight counters. The case files.
     - Ordering interface, and the plan's Ordering and Commit pipeline; R1,
       R2, R7, R11, R14, S1
   * - ``axi``
     - ``ID``, ``STATUS``, ``SCRATCH`` with every partial strobe, 12
       unmapped addresses, read-only and strobe writes on the core side,
       ``RING_HWM``, ``QUEUE_STALLS`` and ``POINTER`` of every bucket with
       40 updates held in one ring, counter access registers, invalid
       commands, a read and a write offered together, counter writes and
       reads in each bucket under a hot key, then 3,000 cycles of counter and
       register accesses in traffic.
     - Registers; R7
   * - ``reset_core``
     - Core reset alone in traffic, with ``STATUS``, ``ID``, a statistics
       read and a counter read during the reset and a counter write during
       the clear. Then every counter, statistic, capture and counter access
       register is made nonzero and every window is filled before a reset
       of minimum length, and all of them must read 0 after it, through
       registers, a sweep of all 2,048 counters and counter reads. Last, the horizon is walked through a reset
       and held at 3000 through the clear, with updates at the horizon
       offered from inside the reset.
     - Resets; R5, S3
   * - ``reset_axi``
     - AXI reset alone six times in traffic with register and counter
       accesses, then six counter writes cut off at 0 to 10 cycles after
       the command is taken.
     - Resets
   * - ``reset_first``
     - Each reset alone and both together, with lanes and reads offered
       from inside the reset and AXI accesses offered in the first cycle
       after each reset ends.
     - Resets; R5
   * - ``reset_min``
     - Power-up with both resets at their minimum lengths from the
       simulator's random start state, then nine more resets at minimum
       length (core, AXI, both) at random points of traffic.
     - Resets; R6
   * - ``reset_xfer``
     - A core reset and an AXI reset asserted at each of 16 cycle offsets
       after the slave takes a core-side access (statistics read or counter
       write), in traffic.
     - Resets; R6, S4
   * - ``phase``
     - ``div_align`` on every master edge, then on none, then a new phase
       set under an AXI reset, four times in traffic with register and
       counter accesses.
     - Clocks; R9, S2
   * - ``test_mode``
     - Power-up under ``test_mode`` with both resets held for 200 cycles
       while updates, a read and AXI accesses are offered, then
       ``test_mode`` falls under the resets, the block starts, and a short
       run of traffic with counter accesses follows.
     - Ports, Resets; R8

The review table maps each review row to these runs.

Case files
----------

Directed inputs stand in ``tests/cases/*.vec`` and are played by the
``directed`` run. Before each file, the bench resets the core and walks the
horizon to the next multiple of 4096, so sequence numbers in a file count
from 0 and every counter starts at 0. The bench plays its own files by name,
then ``model_1.vec`` to ``model_99.vec`` (also written with two digits)
where they exist. The run fails if fewer than its own four files are played.

Each line is one event, ``WAIT KIND FIELDS``, and ``#`` starts a comment.
WAIT counts cycles from the issue of the event before. An event on a lane or
the counter port is issued once that resource is free. Numbers are decimal,
values hexadecimal.

.. list-table:: Case file events
   :header-rows: 1

   * - kind
     - fields
     - event
   * - ``upd``
     - lane, seq, key, op, operand
     - offer an update on lane 0 or 1
   * - ``hzn``
     - seq
     - raise ``ord_horizon``
   * - ``rd``
     - key
     - offer a read, checked by the model
   * - ``cnt_write``
     - key, value
     - counter write over AXI
   * - ``cnt_read``
     - key
     - counter read over AXI, checked by the model
   * - ``check``
     - key, value
     - after the file, read the key and expect the value

.. list-table:: Own case files
   :header-rows: 1

   * - file
     - content
   * - ``r1_commit.vec``
     - k, j, k back to back in each bucket, then k, k, k and k, j, j, k
   * - ``s1_window_edge.vec``
     - reuse distances 7 to 10 and 15 to 18
   * - ``arith_edges.vec``
     - add wrap, saturation, unsigned min and max, compare-and-set hit and
       miss, on counters set by counter writes
   * - ``duplicates.vec``
     - a sequence number used twice in one bucket

Results
-------

Run with ``signoff run signoff/havelock_dcs.toml --only lock,design,bench``
and the same for ``signoff/dcs_partition.toml``: all twelve runs print
``BENCH PASS`` at both levels, 4.0 s of simulation in all at the top.

.. list-table:: Figures
   :header-rows: 1

   * - figure
     - value
     - goal
     - run
   * - ``update_rate``
     - 2.000 a cycle
     - at least 1.99
     - ``workload``
   * - ``read_rate``
     - 1.000 a cycle
     - at least 0.99
     - ``workload``
   * - ``read_latency_max``
     - 8 cycles (north and south pairs)
     - at most 10
     - ``workload``
   * - ``hot_commit_rate``
     - 1.000 a cycle
     - at least 0.99
     - ``hotkey``
   * - ``cycles``
     - 2872
     -
     - ``workload``

Under reads to one bank in every cycle, 60 commits to that bank took 310
cycles in ``directed``, one commit in about 5.2 cycles, within the four-cycle
wait that the plan allows. Reads of the hot key ran at 0.800 a cycle, as the
bank gap requires.

Mutants
-------

The counts below come from the two commands of ``make mutants``, run one
after the other with 4 jobs each:
``signoff run signoff/havelock_dcs.toml --only lock,design,bench,mutants,coverage``
with ``--out build/signoff/mutants_havelock_dcs``, and the same for
``signoff/dcs_partition.toml`` with ``--out build/signoff/mutants_dcs_partition``.
The RTL and the mutant draw are those of the release. Every bench run passed
with no mutant at both levels.

.. list-table:: Mutants caught
   :header-rows: 1

   * - level
     - caught of drawn
     - bar
     - control caught of drawn
     - bar
     - before these tests
   * - ``havelock_dcs``
     - 28 of 30 (2 more proved equivalent)
     - 85 %, 26
     - 20 of 20
     - 70 %, 14
     - 26 of 30, 19 of 20
   * - ``dcs_partition``
     - 29 of 30 (1 more proved equivalent)
     - 85 %, 26
     - 20 of 20
     - 70 %, 14
     - 28 of 30, 20 of 20

Four survivors of the earlier draw are now caught, all in ``directed``
except the last:

- ``dcs_ingress``, a skid entry leaving the horizon when its buffer holds
  two. Our earlier reason, that no run fills a skid buffer to two, was
  wrong. A probe bound into ``dcs_ingress`` outside the repository saw two
  entries in ``hotkey``, ``errors``, ``directed`` and ``axi``, but never
  with the oldest update in the entry that stays, which the mutant needs.
  The skid case now puts it there in each entry of each lane. The mutant
  fails only the fourth mode, the one for lane 0's first entry (key 325
  reads 0x300, expected 0x400). Builds outside the repository with the
  term removed from each of the four entries in turn also fail
  ``directed``. The second entry is
  reachable, so no proof was written and no logic is listed for removal.
- ``dcs_reorder_ring`` in NE bucket 0, the pointer's own slot as the next
  ring's slot (slot 45). Caught by the slot reuse in every slot of every
  bucket (key 362).
- ``dcs_reorder_ring`` at the partition level, bucket 0, slot 126 never
  found in the next ring's search. Its run log shows the slot reuse round
  of slot 126 failing first (key 1008), and then the case with the pointer
  loaded on slot 127 in all four partitions (keys 2000 to 2003 read 0
  instead of 1 to 4).
- ``dcs_read_return``, clock gate of the ``rdr_`` register always enabled
  (control). The new hold check fails ``test_mode`` on it: "rdr_data
  changed from 020000000000000006 to 000000000000000000 with rdr_valid
  low". This is also the check's run on a bad input. Without its reset
  exception the check fails ``reset_core``, ``reset_min`` and
  ``reset_xfer`` on the design itself, always at the edge at which a core
  reset takes effect and the edge after it, which the interface note
  therefore allows.

The survivors and why no test at the pins reaches them:

.. list-table:: Survivors
   :header-rows: 1
   :widths: 15 35 50

   * - level
     - mutant
     - reason
   * - ``havelock_dcs``
     - ``dcs_bucket_queue`` in SE bucket 0: lane terms of the bucket
       horizon
     - Redundant below the spine: the horizon that reaches the partition
       with an update already holds that update (plan, Ordering). Only a
       bench of the partition alone could show it.
   * - ``havelock_dcs``
     - ``dcs_state_table`` in NW bucket 0: bit 3 of the next clear address
       inverted
     - The clear then visits the 128 addresses in another order, still
       ending on address 127, so all are cleared in the same 128 cycles.
   * - ``dcs_partition``
     - ``dcs_forward_window``, bucket 0: a read no longer sees the result
       pushed in its lookup cycle
     - The read then returns the value one commit older, which the read
       rule allows, because ``ord_committed`` of the read's cycle 0 cannot
       yet cover that commit.

The runs took 4.0 s of simulation at the top and 3.2 s at the partition
level (signoff's ``rtl_simulation_s``), against 40 s for all runs together.
The ``directed`` run grew from 78 to 96 us of simulated time. Coverage stayed
at 99.8 % of lines and 99.0 % of branches at the top, and 99.6 % and 98.0 %
at the partition level (bar 90 %). The netlist runs of the bench (gatesim)
passed with the new cases in sign-off runs S9, top-12 and M4 at both
levels.

Not covered
-----------

- ``scan_en`` and the scan chains are held at 0, and ``test_mode`` is high
  only at the start of its own run. The scan shift simulation and the
  four-state reset simulation are separate scripts (R8).
- Whether the counter operation of the k, j, k sweep lands exactly between
  the two commits cannot be seen at the pins. The sweep only makes it likely.
- The turn of the lanes at the last credit of a bucket is not visible at the
  pins and is not checked beyond the commit results.
- A counter command cut off by an AXI reset is accepted whether or not it
  was carried out, because the pins do not show whether it had reached the
  core.
- ``QUEUE_STALLS`` is checked only for zero and nonzero, since the bench has
  no exact model of the queue.
- The bench's gate-level runs and coverage run in sign-off at both levels,
  and the AXI ports are timed in flat timing (run M2). The bench itself
  does not check timing at the AXI ports.

Release 1.2.1 bench
-------------------

The change's bench is the base bench with ``eco/bench.patch`` applied, on
the RTL with ``eco/rtl.patch`` applied, both copied under ``build/eco1`` by
``make eco-sources``. The base files stay locked. The patch changes the
bench only where the function changed:

- The reference model holds ``VALID``, ``MORE`` and the captured drop. A
  clearing write counts ahead of the drops of its own cycle, and of two
  drops in one cycle lane 0's is captured.
- The capture check also compares ``MORE`` and the fields that read 0
  while ``VALID`` is 0.
- In ``errors`` a write of 0 now clears nothing, and a write of all ones
  clears both bits.
- The reference model keeps, for each partition, whether ``CNT_INDEX``,
  ``CNT_DATA_LO`` and ``CNT_DATA_HI`` have been loaded since core reset. The
  response check expects SLVERR and read data 0 where the rule refuses an
  access, so the reads of the three registers after the reset of minimum
  length in ``reset_core`` now expect SLVERR. An access that a reset cuts
  off leaves its registers unknown until a later response settles them.

Sign-off allows twelve runs, and the base has twelve, so each new test
follows an existing one in the same run (``+test=errors +then=error_info``,
``+test=axi +then=ring_hwm`` and ``+test=reset_core +then=counter_access``).
Before the second test the bench stops its traffic, lets every posted update
commit, asserts both resets for 31 and 28 cycles (minimums 16 and 8),
returns its own state to that of power-up and walks the horizon on, since it
never decreases. Every check stays on through that restart.

.. list-table:: New tests
   :header-rows: 1

   * - test
     - what it checks
   * - ``error_info``
     - each of ``VALID`` and ``MORE`` cleared alone and together, and by a
       write-back of the value read; writes of 0 and of 0x6FFF_FFFF clear
       nothing; writes with a byte strobe low answer SLVERR; ``MORE`` from
       two drops in one cycle with ``VALID`` 0 and 1, and from a drop while
       ``VALID`` is set; drops meeting a clearing write a cycle before, in
       and after the write's own cycle, against the cycles the interface
       note gives; a clearing write during core reset (SLVERR) and in the
       first cycle after it; a write-back across a core reset, which clears
       the unseen capture
   * - ``ring_hwm``
     - each of the eight marks written while idle with the other seven
       busy, which keep their marks; the mark rising again after the write;
       a write under spread traffic; writes while the occupancy rises at
       the write and while the ring drains, swept over 31 positions and
       each read equal to the occupancy of the write's cycle 5; a write
       with a strobe low, during core reset and in the first cycle after it
   * - ``counter_access``
     - in every partition, a counter write and a counter read set up before a
       core reset of 16 cycles and issued after it, and a counter read split
       by the reset, each refused with SLVERR and no effect, with counter 0
       of bucket 0 and the named counter read back on the read lane and by
       counter reads; each register loaded alone, both data registers loaded
       by a counter read, and commands refused until every register they
       need is loaded; a write during core reset and one in the first cycle
       after it; the loaded registers kept through an AXI reset

Results of ``make eco-bench`` and ``make eco-mutants``: every run passes
(lock, design, bench), and mutants and coverage pass at both levels with the
same figures and survivors as the base (partition 29 of 30, top 28 of 30,
every control mutant; lines 99.6 % and 99.8 %, branches 98.0 % and 99.0 %).
The draw put four mutants into the new logic, and each was caught. Hand-made
mutants of the new logic, applied to a scratch copy only, were caught too,
among them a mark that loads 0 and rises a cycle later, and a load whose
enable also runs in the next cycle. One hand mutant, a fall of the
occupancy ignored in the cycle after a load, cannot change any output,
because the mark's clock only fires in that cycle on another load, a rise
or a reset, none of which the register bus allows in that cycle.

With the loaded rule, ``make eco-bench`` and the partition's bench pass
every run, and ``make eco-mutants`` gives the figures above at both levels.
The draw put one mutant into the rule, a counter write that ignores the
data registers' flags, and ``counter_access`` caught it. Hand-made mutants
in a scratch copy were caught too: a ``CNT_DATA_HI`` read never refused, a
counter read that does not load ``CNT_DATA_LO``, and a counter write that
ignores ``CNT_INDEX`` (the last by ``counter_access`` alone). On the release
1.2.1 RTL without the rule, the run ``+test=reset_core +then=counter_access``
fails with 134 errors (12 in ``reset_core`` and 122 in ``counter_access``,
in all six of its parts) and the other eleven runs pass.
