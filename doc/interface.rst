Havelock-DCS interface
======================

Havelock-DCS takes counter and state updates from the thread array on two
update lanes, holds them until the ordering unit's horizon shows that no
earlier sequence number can still arrive, and commits them to 64-bit
counters in sequence order for each key. A read lane returns a counter value
with every commit already made. AXI4-Lite gives access to status, statistics
and the counters themselves.

This note gives everything that is seen at the ports and registers of
``havelock_dcs``. Times are in cycles of ``clk`` unless ``axi_clk`` is named.
A transfer on a valid/ready interface happens on a rising edge of its clock
at which both are high. The cycle after the edge of a transfer is cycle 1.

Ports
-----

.. list-table:: Ports of ``havelock_dcs``
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 850 or 900 MHz (``core_clk``, 1176.5 or 1111.1 ps)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_axi_n``
     - in
     - 1
     - async
     - AXI domain reset, active low
   * - ``div_align``
     - in
     - 1
     - ``clk``
     - phase of the ``axi_clk`` divider (see Clocks)
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test mode; bypasses the divider and the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable
   * - ``scan_in``
     - in
     - 38
     - ``clk``
     - scan chain inputs (6 for the spine, 8 for each partition)
   * - ``scan_out``
     - out
     - 38
     - ``clk``
     - scan chain outputs
   * - ``upd0_valid``, ``upd1_valid``
     - in
     - 1
     - ``clk``
     - update lane valid
   * - ``upd0_ready``, ``upd1_ready``
     - out
     - 1
     - ``clk``
     - update lane ready, registered
   * - ``upd0_data``, ``upd1_data``
     - in
     - 66
     - ``clk``
     - {tag[7:0], operand[31:0], op[2:0], key[10:0], seq[11:0]}
   * - ``rdq_valid``
     - in
     - 1
     - ``clk``
     - read request valid
   * - ``rdq_ready``
     - out
     - 1
     - ``clk``
     - read request ready, registered
   * - ``rdq_data``
     - in
     - 19
     - ``clk``
     - {tag[7:0], key[10:0]}
   * - ``rdr_valid``
     - out
     - 1
     - ``clk``
     - read return valid, no back-pressure
   * - ``rdr_data``
     - out
     - 72
     - ``clk``
     - {tag[7:0], value[63:0]}
   * - ``ord_horizon``
     - in
     - 12
     - ``clk``
     - sequence horizon from the ordering unit
   * - ``ord_committed``
     - out
     - 12
     - ``clk``
     - committed-through sequence number
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[15:0]``
     - in, out, in
     -
     - ``axi_clk``
     - write address channel
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     -
     - ``axi_clk``
     - write data channel
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     -
     - ``axi_clk``
     - write response channel
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[15:0]``
     - in, out, in
     -
     - ``axi_clk``
     - read address channel
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     -
     - ``axi_clk``
     - read data channel

Every output is driven from a register. Every ``ready`` and ``valid`` output
is low while its domain is in reset. ``axi_rdata`` carries no meaning while
``axi_rvalid`` is low and may change then. What ``rdr_data`` shows while
``rdr_valid`` is low is given under Reads.

Clocks
------

``axi_clk`` is ``clk`` divided by two inside the block. Its phase is set by
``div_align``, which is sampled on every rising edge of ``clk``:

- ``axi_clk`` rises at the rising edge of ``clk`` at which ``div_align`` is
  sampled high, and at every second rising edge of ``clk`` after that.
- With ``div_align`` low, ``axi_clk`` keeps toggling in the phase it has.
- The AXI4-Lite master clocks its interface on the rising edges of ``clk``
  at which it drives ``div_align`` high, and on every second edge after
  them. Driving ``div_align`` high on every such edge is allowed and changes
  nothing. Driving it high on two consecutive edges is not allowed.
- ``div_align`` must be high on at least one edge after ``clk`` starts and
  before ``rst_axi_n`` is released. A change of phase while ``rst_axi_n`` is
  released is not allowed.
- ``div_align`` has the timing of an update lane input (470 ps input delay
  against ``clk``). Its pin is on the south edge, at the west end of the
  lane pins, next to the neighbour that drives the lanes.

Under ``test_mode`` the divider is bypassed and ``axi_clk`` is ``clk``.

Update lanes
------------

An update carries a 12-bit sequence number, an 11-bit key, an opcode, a
32-bit operand and an 8-bit thread tag. The key selects a partition
(key[1:0]: 0 NW, 1 SW, 2 NE, 3 SE), a bucket (key[2]) and a counter
(key[10:3]).

.. list-table:: Opcodes
   :header-rows: 1

   * - op
     - name
     - new counter value
   * - 0
     - add
     - counter + sign-extended operand, modulo 2^64
   * - 1
     - saturating add
     - counter + zero-extended operand, or 2^64 - 1 where the sum overflows
   * - 2
     - min
     - unsigned minimum of counter and zero-extended operand
   * - 3
     - max
     - unsigned maximum of counter and zero-extended operand
   * - 4
     - compare-and-set
     - zero-extended operand[15:0] if the counter equals zero-extended
       operand[31:16] (a 64-bit compare), else unchanged
   * - 5 to 7
     - reserved
     - dropped at the input check

Sequence numbers compare in serial arithmetic modulo 4096: a is below b when
(b - a) mod 4096 lies in 1 to 2047. The input check of each lane runs in
cycle 1 against C, the value that ``ord_committed`` shows in cycle 1. An
update is legal when (seq - C) mod 4096 is below 128 and op is at most 4.
C can only have grown since the cycle of the transfer, and every legal
update that the ordering unit posts against an earlier C still passes.

An update that fails the check is dropped. It increments ``LANE0_DROPS`` or
``LANE1_DROPS``, is captured in ``ERROR_INFO`` and ``ERROR_KEY`` or marked
in ``ERROR_INFO`` bit 28 (see Error capture), and never holds back the
horizon.

A legal update is committed exactly once, after every legal update of its
bucket with a lower sequence number, unless a core reset discards it or its
bucket drops it:

- A bucket drops an update whose sequence number is not in [P, P + 128) of
  its own commit pointer P, checked when the update enters the ring.
- A bucket drops an update whose ring slot (seq[6:0]) is already full.

Both cases arise only from a sequence number used twice. When both copies
go to one bucket, exactly one of them is committed, and which one is free:
the bucket keeps the copy that reaches its ring first, which under credit
back-pressure can be the second. When the first went to another bucket, the
second is committed if its bucket's pointer has not passed it, and dropped
otherwise. Bucket
drops count in the bucket's ``DROPS`` register.

Both lanes may carry updates for one key, or one bucket, in one cycle. Both
are committed, in sequence order. When both lanes want the last credit of
one bucket in one cycle, the lanes take it in turn, starting with lane 0
after reset.

With keys spread evenly and ``ord_horizon`` keeping up, both lanes are ready
in every cycle. Each bucket commits at most one update per cycle, so a
single hot key is committed once per cycle, and the lanes are back-pressured
to that rate.

``upd0_ready`` and ``upd1_ready`` are low while the core is in reset or
clearing its counters (see Resets).

Ordering interface
------------------

``ord_horizon`` = H in cycle t promises that every update with a sequence
number below H was transferred on a lane in cycle t or earlier. H never
decreases, and H - C stays below 1024. An update with a sequence number
that no thread uses is never posted.

``ord_committed`` = C is the smallest of the eight buckets' pointers, where
a bucket's pointer is the oldest sequence number whose result is not yet
visible to reads. Every update below C that was not dropped or discarded
by a core reset has a result that a read can see. C never decreases.

While the core is in reset and while it clears its counters, every bucket
pointer follows the horizon, so ``ord_committed`` shows ``ord_horizon``
delayed by 8 cycles. It therefore never jumps, and an ordering unit that
keeps running through a core reset sees a window that moves on from its own
horizon.

Reads
-----

A read request names a key and a tag. A request transferred in cycle 0
returns in cycle 8 on ``rdr_valid`` with the same tag, whatever the
partition. Reads return in the order of their requests, one a cycle at most.

While ``rdr_valid`` is low, ``rdr_data`` keeps the tag and value of the last
return. A return that a core reset cuts off is the only exception. It can
still load ``rdr_data`` at the edge at which the reset takes effect and at
the edge after it, with ``rdr_valid`` low. Until the first return after
power-up the value is undefined.

The value is that of the key after some prefix of the key's events. The
events are its committed updates, in sequence order, with AXI counter writes
ordered between two commits. The prefix holds at least every update below
the value of ``ord_committed`` in cycle 0. Which later events it includes is
free.

``rdq_ready`` is registered. After four reads transferred in four
consecutive cycles to one state bank (the same key[3:0]), ``rdq_ready`` is
low for one cycle, cycle 1 after the fourth transfer, so that a commit to
that bank waits four cycles at most.
``rdq_ready`` is low while the core is in reset or clearing its counters.

Registers
---------

The AXI4-Lite slave has a 16-bit byte address and 32-bit data. Addresses
0x0000 to 0x00FF are on the AXI side and the rest of the map is on the core
side. Bits that a register table does not list read 0, and writes to them
are ignored (for example ``CNT_INDEX`` bits 31:9). The slave handles one
access at a time. A write needs both its address and its data, which it
takes on one edge. When a read and a write are both waiting, they are taken
in turn.

.. list-table:: Responses
   :header-rows: 1

   * - case
     - response
   * - access to a mapped address
     - OKAY
   * - write with a byte strobe low, at any address, unmapped ones included
     - SLVERR, no effect
   * - access to a core-side address, mapped or not, while the core is in
       reset
     - SLVERR, no effect
   * - core-side access while the counters are cleared
     - waits for the clear to end, then as above
   * - ``CNT_COMMAND`` write of a value other than 1 or 2
     - SLVERR, no effect
   * - counter access that needs a ``CNT_*`` register not loaded since core
       reset (see the partition registers)
     - SLVERR, no effect; reads return 0
   * - unmapped address, in the AXI or the core-side range
     - DECERR, no effect; reads return 0

AXI-side registers answer at once, also while the core is in reset.

.. list-table:: AXI-side registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x0000
     - ``ID``
     - RO
     - 0x44435301
     - block identifier
   * - 0x0004
     - ``STATUS``
     - RO
     -
     - bit 0 core in reset, bit 1 core ready (out of reset and counters
       cleared)
   * - 0x0008
     - ``SCRATCH``
     - RW
     - 0
     - free for software; reset by ``rst_axi_n``

Core-side registers are reached over a register bus on ``clk``. Writes to
read-only registers have no effect and complete OKAY. Statistics count
modulo 2^32 and clear at core reset.

With the slave idle and the core ready, the core side takes a write in
cycle 3 after the edge at which the write transfers, and the write takes
effect at the edge that ends cycle 3. A partition takes the write two
cycles later, in cycle 5, because the register bus passes a register in the
spine and the partition's input register.

.. list-table:: Core-side registers of the spine
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x0100
     - ``LANE0_DROPS``
     - RO
     - updates on lane 0 dropped by the input check
   * - 0x0104
     - ``LANE1_DROPS``
     - RO
     - updates on lane 1 dropped by the input check
   * - 0x0108
     - ``ERROR_INFO``
     - RW1C
     - captured drop: bit 31 ``VALID`` (write 1 to clear), bit 30 lane,
       bit 29 reason (0 window, 1 opcode, 0 when both checks fail), bit 28
       ``MORE`` (write 1 to clear), bits 14:12 op, bits 11:0 seq. Bits 30,
       29, 14:12 and 11:0 read 0 while ``VALID`` is 0.
   * - 0x010C
     - ``ERROR_KEY``
     - RO
     - bits 23:16 tag, bits 10:0 key of the captured drop, 0 while
       ``VALID`` is 0
   * - 0x0110
     - ``COMMITTED``
     - RO
     - bits 11:0 the value of ``ord_committed``
   * - 0x0114
     - ``HORIZON``
     - RO
     - bits 11:0 the last ``ord_horizon`` sampled

Partition p (key[1:0] = p) occupies 0x1000 + p x 0x1000. Bucket b within it
has its statistics at offset b x 0x100.

.. list-table:: Core-side registers of each partition (offsets)
   :header-rows: 1

   * - offset
     - name
     - access
     - content
   * - b x 0x100 + 0x00
     - ``COMMITS``
     - RO
     - updates committed by bucket b, counter commands not counted
   * - b x 0x100 + 0x04
     - ``READS``
     - RO
     - read-lane requests served by bucket b, counter commands not counted
   * - b x 0x100 + 0x08
     - ``DROPS``
     - RO
     - updates dropped by bucket b
   * - b x 0x100 + 0x0C
     - ``QUEUE_STALLS``
     - RO
     - cycles in which bucket b's queue holds two or more updates (the
       queue passes one a cycle to the ring)
   * - b x 0x100 + 0x10
     - ``RING_HWM``
     - RW
     - the most ring slots full at once since core reset or the last write,
       0 to 128 (see Ring high-water mark)
   * - b x 0x100 + 0x14
     - ``POINTER``
     - RO
     - bits 11:0 the bucket's pointer
   * - 0x800
     - ``CNT_INDEX``
     - RW
     - bit 8 bucket, bits 7:0 counter index (key[10:3])
   * - 0x804
     - ``CNT_DATA_LO``
     - RW
     - counter bits 31:0
   * - 0x808
     - ``CNT_DATA_HI``
     - RW
     - counter bits 63:32
   * - 0x80C
     - ``CNT_COMMAND``
     - WO
     - 1 reads the counter into ``CNT_DATA_*``; 2 writes ``CNT_DATA_*`` into
       the counter. A read returns 0.

A counter command enters the bucket's commit pipeline between two commits,
within 16 cycles of the core being ready, and its write response is given
once it has left the pipeline. A counter write is then an event of the key
between two commits and is seen by later reads as such. A counter read
returns the value after every commit that entered the pipeline before it.

Core reset clears ``CNT_INDEX``, ``CNT_DATA_LO`` and ``CNT_DATA_HI`` and
marks each of them not loaded. A write loads the register that it names,
and a counter read loads both data registers when it completes. Until a
register is loaded again, the accesses that need it end with SLVERR and
have no effect:

- a read of that register, which returns 0
- a counter read (command 1) while ``CNT_INDEX`` is not loaded
- a counter write (command 2) while any of the three is not loaded

A counter access sequence split by a core reset therefore fails at its
first access that needs a register that the reset cleared, instead of
acting on, or returning, what the reset left. An AXI
reset alone leaves the three registers and their loaded state as they are,
but a write cut by it may or may not have loaded its register, so software
starts a counter access sequence again from its first write after an AXI
reset. Release
1.2 answered these accesses OKAY with the cleared registers.

Error capture
-------------

``ERROR_INFO`` and ``ERROR_KEY`` hold one dropped update at a time, and
``MORE`` (``ERROR_INFO`` bit 28) marks that a drop was not captured. A
write to ``ERROR_INFO`` clears ``VALID`` where write data bit 31 is 1 and
``MORE`` where bit 28 is 1. Every other data bit is ignored, and a bit whose
data bit is 0 is left alone. Reading ``ERROR_INFO`` and writing the value
back therefore clears the bits that were set at the read. A drop between
the read and the write-back that finds ``VALID`` set only sets ``MORE``.
When ``MORE`` was already set at the read, the write-back clears it and
leaves that drop unmarked, because a one-bit mark cannot tell a set before
the read from one after it. ``LANE0_DROPS`` and ``LANE1_DROPS`` count every
drop.

In each cycle the input checks drop zero, one or two updates, and the
register takes the outcome below at the next edge. A drop counts in cycle 2
after its update's transfer, and a clearing write counts in the cycle in
which the core side takes it from the AXI4-Lite slave.

.. list-table:: Outcome of one cycle
   :header-rows: 1

   * - drops
     - ``VALID`` before
     - write clears ``VALID``
     - capture
     - ``MORE``
   * - none
     - any
     - any
     - none
     - kept, or cleared by a write with bit 28
   * - one
     - 0
     - any
     - the drop
     - kept, or cleared by a write with bit 28
   * - one
     - 1
     - no
     - none, the old capture stays
     - set
   * - one
     - 1
     - yes
     - the drop
     - kept, or cleared by a write with bit 28
   * - two
     - 0, or 1 and cleared
     - any
     - lane 0's drop
     - set
   * - two
     - 1
     - no
     - none, the old capture stays
     - set

A set of ``MORE`` wins over a clear of ``MORE`` in the same cycle. ``MORE``
reads as set whatever ``VALID`` is. Core reset clears ``VALID``, ``MORE``
and the capture, and a write during core reset ends with SLVERR and clears
nothing, like every core-side access.

A write-back of a value read before a core reset can clear a capture made
after the reset, because the reset cleared ``MORE`` too, and the drop
counters still count that drop. ``STATUS`` bit 0 is high only during the
reset and the statistics start again from 0, so a write-back, or the
difference of two reads of a statistic, can span a core reset that neither
shows. A ``CNT_*`` register loaded before the read does show it, since a
read of it then ends with SLVERR.

Release 1.2 cleared ``VALID`` and the capture on any write to
``ERROR_INFO``, whatever the data, also captured a drop in the cycle of
such a write, and had no ``MORE`` bit (bit 28 read 0).

Ring high-water mark
--------------------

``RING_HWM`` of bucket b holds the most ring slots full at once since core
reset or since the last write to it. A write of any value loads the ring's
occupancy as it stands in the cycle in which the partition takes the write,
and from the next cycle on the mark rises with the occupancy as before. A
write to one bucket's ``RING_HWM`` leaves the other seven marks alone.

The occupancy is registered, so a change of occupancy in the cycle of the
write reaches the mark one cycle later, and the mark never misses a peak.
A write during core reset ends with SLVERR and loads nothing, and core reset
clears the mark.

When ``ord_horizon`` first passes a bucket's held updates in cycle 0, and
the bucket has no read or counter command in progress, the bucket commits
one of them a cycle and its occupancy falls by one in each cycle from
cycle 7 on.

Release 1.2 took a write to ``RING_HWM`` with OKAY and no effect, and the
mark counted only from core reset.

Resets
------

Each reset pin passes through a two-stage synchronizer in its own domain.
Assertion and release are both synchronous. A domain's reset takes effect at
the second rising edge of its clock after the pin falls, and ends at the
second rising edge after the pin rises. At power-up ``axi_clk`` has no
defined phase until ``div_align`` is first sampled high, so the AXI reset
takes effect at the second rising edge of ``axi_clk`` after that. With
``div_align`` high at one of the first two edges of ``clk``, that is edge 6
at the latest, and the AXI outputs are undefined before it. The core
outputs are likewise undefined until the core reset first takes effect.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``rst_n``
     - 16 cycles of ``clk``
     - every update and read in flight, the counters (by a clear of 128
       cycles after release), the forwarding windows, the statistics, the
       spine registers and the counter access registers
   * - ``rst_axi_n``
     - 8 cycles of ``clk`` (4 of ``axi_clk``)
     - the AXI slave, ``SCRATCH`` and any access in progress

The minimum length of ``rst_n`` covers the synchronizer, the register stage
to the partitions and the 8-cycle path by which the horizon reaches
``ord_committed``. That of ``rst_axi_n`` covers its synchronizer at the
slower clock. Both resets are asserted together at power-up, and both are
held while ``test_mode`` falls.

Core reset alone:

- Transfers on the lanes and the read lane complete as usual up to and
  including the edge at which the reset takes effect. Every update not yet
  committed and every read not yet returned is then discarded.
- After release the counters are cleared, which takes 128 cycles. No lane
  is ready before the clear ends and the loaded bucket pointers have reached
  ``ord_committed``. The lanes are ready within 150 cycles of the release,
  and ``STATUS`` bit 1 rises with them.
- An AXI access to a core-side register while the core is in reset ends with
  SLVERR, also one that was already in progress. One that arrives during
  the clear waits for it to end.

AXI reset alone:

- The slave's ``ready`` and ``valid`` outputs fall when the reset takes
  effect, and an access in progress gets no response. A counter command
  whose write the slave took before the reset took effect may or may not
  be carried out, so the counter then holds either its old value or the
  written one. Nothing at the pins shows which.
- The core keeps running. After release, the slave waits for the core side
  to finish any access of the old transfer before it takes a new one.

An access in the first cycle after a reset ends is held off by the low
``ready`` outputs, and is taken once they rise.
