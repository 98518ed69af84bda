Havelock-DCS plan
=================

Havelock-DCS serializes counter and state updates for one stateful
match-action stage of the switch NPU. Packet threads post updates out of
order on two lanes, each with a 12-bit sequence number. The block holds each
update until the ordering unit's horizon shows that no earlier sequence
number can still arrive, then commits it to a 64-bit counter, so that each
key's updates commit in sequence order. A third lane reads counters
speculatively and sees every commit already made.

The block is built in ASAP7 and runs at 850 MHz (1176 ps). Four instances of
one hardened partition, each with two buckets, sit around a spine that holds
the top's own logic. This plan is the specification of the design. The ports
and registers are specified in the Havelock-DCS interface note, which this
plan does not repeat.

Data flow
---------

An update passes these registers on its way to a counter:

- the lane's input register at the south pins, where the window and opcode
  check runs in the next cycle;
- a two-entry skid buffer behind the registered lane ``ready``;
- steering by key[1:0] to a partition and key[2] to a bucket, with a credit
  counter of 8 per bucket, into one spine register per partition;
- the partition's input register at its pin;
- the bucket's 8-entry queue, which writes at most one update a cycle into
  the ring SRAM at slot seq[6:0];
- the commit pipeline (C0 to C3).

A read passes the spine and the partition on a fixed path. The cycle after
the transfer is cycle 1.

.. list-table:: Read latency
   :header-rows: 1

   * - cycle
     - register or step
     - unit
   * - 1
     - top input register
     - ``dcs_ingress``
   * - 2
     - steering, spine register
     - ``dcs_ingress``
   * - 3
     - partition input register
     - ``dcs_part_ingress``
   * - 4
     - state bank read address register
     - ``dcs_read_port``
   * - 5
     - SRAM data, window lookup and merge
     - ``dcs_read_port``
   * - 6
     - partition output register
     - ``dcs_part_ingress``
   * - 7
     - spine register
     - ``dcs_read_return``
   * - 8
     - ``rdr_`` register
     - ``dcs_read_return``

The path is the same for the north and the south pairs, so every read
returns in cycle 8. That leaves two cycles against the limit of ten. A read
never waits, because the read wins its state bank's read port in cycle 4.

Ordering
--------

The horizon travels with the updates. ``dcs_horizon`` registers
``ord_horizon`` in cycle 1, alongside the lanes' input registers. It then
takes the serial minimum of that value and the sequence numbers of every
legal update in the input registers and skid buffers, and registers it in
step with the spine registers. A horizon value in a stage is therefore at or
below every legal update that has not yet passed that stage. The partition
registers it at its pin, and each bucket's queue registers the minimum of
that value, the bucket's updates in the partition input register and the
queue entries that stay. Every update below the bucket horizon is in the
ring.

The commit pointer P of a bucket moves each cycle to one past the first full
ring slot at or after P whose sequence number is below the bucket horizon,
or to the bucket horizon when there is none. It never moves backwards. While
the core is in reset or clearing its counters, P loads the bucket horizon in
every cycle. While the partition is in reset, the queue entries and the
input register are left out of the bucket horizon, because the reset
discards them, so the bucket horizon is exactly the received horizon. A bucket's reported pointer is the sequence number of the
writing commit in C2, else of the commit in C1, else P. It is the oldest
sequence number whose result is not yet in the forwarding window. The
partition registers the minimum of its two buckets, the spine registers the
four partitions' values, and ``dcs_commit_track`` registers their minimum as
``ord_committed``.

These registers have no reset, so the whole path keeps following the horizon
through a core reset. ``ord_committed`` then shows ``ord_horizon`` from 8
cycles before (cycle 1 horizon register, spine horizon register, partition
input register, bucket horizon, P, partition output register, spine
register, ``ord_committed``). After the clear the pointers move on from
there, so ``ord_committed`` never jumps, and the input check of the lanes
uses a value that matches the buckets' pointers.

Commit pipeline
---------------

Each bucket commits at most one update a cycle:

- C0: pointer search over the 128 valid bits and the below-horizon flags,
  ring read address.
- C1: ring data. The counter index is compared against the index in C2 and
  the forwarding window, and the match flags are registered. The state read
  address goes to the SRAM unless the index hits.
- C2: state data. The operand is the result register for a writing
  operation one behind, the newest matching window entry for two or more behind, or else
  the SRAM data. The ALU result goes into the result register and the
  window on the same edge.
- C3: state write from the result register.

The loop from the result register through the bypass select, the ALU and
the result select back to the result register is one cycle. The pointer
search is the second one-cycle loop.

A match on the oldest window entry does not count as a hit when C2 holds a
writing operation, because that entry is shifted out on the edge at which
the flags are registered. The commit then reads the SRAM, which has held that
value for at least ``FWD_DEPTH`` - 1 edges.

A commit that needs the SRAM and finds its bank taken by a read in cycle 4
of the read path waits in C1. ``rdq_ready`` drops for one cycle after four
reads in four consecutive cycles to one bank, so that wait is four cycles
at most. A commit that hits the result register or the window never waits.

An AXI counter operation enters C1 in a cycle that C0 leaves empty. A
waiting operation makes C0 pause for one cycle, so it enters within the
bound of the register section of the interface note even while a hot key
keeps the ring busy. It passes through the same bypass, so it is ordered
between two commits. A counter write enters the window and the SRAM like a
commit, needs no operand and never waits for a bank. A counter read in C2
neither hits nor loads the result register. While an operation waits in C1
for its bank, C0 holds and the pointer does not move. The reported pointer
counts commits only, since counter operations carry no sequence number.

Minimum window depth
~~~~~~~~~~~~~~~~~~~~

A result enters the window at the edge that ends its C2 and reaches the SRAM
one edge later. A read of the SRAM on the edge of that write returns an
unknown word. Both the commit path and the read path must therefore still
find a result in the window when their SRAM read fell on its write edge:

- Commit path: the commit in C1 reads the SRAM at edge e. A result pushed at
  e - 1 is written at e, so the C2 operand must come from the window after
  the push at e. That result is then at position 1, or at position 2 when
  C2 also writes at e.
- Read path: the read address is sampled at edge e, and the read's match
  flags are registered on the same edge, under the same oldest-entry rule as
  a commit's. A result pushed at e - 1 is at position 1 after edge e, or at
  position 2 when C2 also writes at e.

``FWD_DEPTH`` must therefore be at least 2. A larger window serves
throughput, not correctness: a commit that hits the window skips its state
read and cannot be held up by reads to its bank. The architecture allows 8
to 24, and the value is set by the cell count (see Sizes).

Credits
-------

A credit is taken when an update leaves the skid buffer and returned by the
partition when the update leaves its queue for the ring. The round trip is
steering (cycle s), spine register (s + 1), partition input register
(s + 2), queue (s + 3), partition credit register (s + 4), spine register
(s + 5) and the credit counter, usable again in s + 6. A bucket that drains
one update a cycle therefore needs 6 credits to stay busy. We keep 8, equal
to the queue depth, so the queue never overflows and a hot key still keeps
its bucket busy with two credits in hand.

Clocks
------

``core_clk`` enters at the north edge, runs down a trunk to a root at the
die centre, and reaches each partition's ``clk`` pin at the middle of its
spine-facing edge. The four partition clock pins are symmetric about the
root. The top's own registers are balanced to the partitions' insertion
delay.

``axi_clk`` is ``core_clk`` divided by two in ``dcs_clock_divider`` at the
north end of the spine. The divider's phase is set by the ``div_align``
input, as the interface note specifies. Without it, the phase would depend
on the power-up state of the divider flop, and an outside AXI master clocked
on the other phase would see every ``ready`` one core cycle late and could
repeat a transfer. The AXI master is clocked from ``clk`` by the same rule,
so the two sides share edges. Paths between the two clocks are single-cycle
paths at 1176 ps, and there are no asynchronous clock domains.

Every register group with a common enable is behind ``dcs_clock_gate``, an
ICG with the scan enable as its test enable.

Resets
------

Each reset pin passes through a two-stage synchronizer of plain non-scan
flops in its own domain. Assertion is synchronized as well as release. An
asynchronous assertion would otherwise reach ``upd0_ready`` in mid-cycle,
far outside its 590 ps output budget, and neighbours sampling it could see a
half-taken transfer. Every ``ready`` and ``valid`` output is gated by its
domain's synchronized reset flop. The core reset reaches the partitions as
``rst_n`` through one spine register, and each partition registers it again
at its pin.

Under ``test_mode`` the divider and the synchronizers are bypassed. Both
resets are held while ``test_mode`` falls, so no scan-loaded state is handed
to the functional logic.

The AXI domain reads the core's reset and ready state from core-domain flops.
The clocks are related, so this is a synchronous path. Core-side accesses
cross on a four-phase handshake, which leaves both sides consistent when
either domain is reset alone.
