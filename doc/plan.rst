Havelock-DCS plan
=================

Havelock-DCS serializes counter and state updates for one stateful
match-action stage of the switch NPU. Packet threads post updates out of
order on two lanes, each with a 12-bit sequence number. The block holds each
update until the ordering unit's horizon shows that no earlier sequence
number can still arrive, then commits it to a 64-bit counter, so that each
key's updates commit in sequence order. A third lane reads counters
speculatively and sees every commit already made.

The block is built in ASAP7 and runs at 850 MHz (1176 ps), or at 900 MHz
(1111 ps) in its faster grade from the same layout. Four instances of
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
to 24, and the value is set by the cell count (see Partition floorplan).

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
paths at the core period, and there are no asynchronous clock domains.

Speed grades
~~~~~~~~~~~~

One layout serves two grades. It is closed at the faster one, and signed
off at both under the configuration names ``dcs_partition`` and
``havelock_dcs`` (850 MHz) and ``dcs_partition_900`` and
``havelock_dcs_900`` (900 MHz). Each SDC holds both grades in one table at
its top, and the variable ``GRADE`` (850 or 900, 850 where unset) selects
the row. The flow builds with ``GRADE`` = 900.

.. list-table:: Grades (ps)
   :header-rows: 1

   * - item
     - 850 MHz
     - 900 MHz
   * - ``core_clk``
     - 1176.5
     - 1111.1
   * - ``axi_clk``
     - 2353
     - 2222.2
   * - lane inputs, ``div_align``, ``scan_in`` in ``func``
     - 470
     - 444
   * - read data, lane ``ready``, ``scan_out`` in ``func``
     - 590
     - 558
   * - ordering unit, both ways
     - 640
     - 605
   * - AXI4-Lite, each way
     - 940
     - 888
   * - partition ports in ``func``
     - 600
     - 576

The 900 MHz delays keep the share of the cycle that the outside has at
850 MHz, rounded up to the picosecond. Uncertainty, hold at FF, the shift
mode at 100 MHz, the read latency in cycles and every floorplan figure are
the same at both grades.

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

Partition floorplan
-------------------

Size and forwarding window
~~~~~~~~~~~~~~~~~~~~~~~~~~

We set ``FWD_DEPTH`` from the first synthesis of ``dcs_partition`` (ORFS,
hierarchical, clock gates kept as instantiated, LVT first with SLVT
allowed, slow corner). The window is the only unit whose size moves, and
each entry costs about 580 cells in the partition (75 flops and their
compare and select logic, in both buckets).

.. list-table:: Partition cell count against ``FWD_DEPTH``
   :header-rows: 1

   * - ``FWD_DEPTH``
     - cells after synthesis
     - cell area (um2, macros excluded)
     - run
   * - 16
     - 32,245
     - 4,079
     - P01
   * - 8
     - 27,581
     - 3,378
     - P02
   * - 8 (later RTL)
     - 27,180
     - 3,359
     - P12

The estimate of 24,000 cells would need a window of about two entries,
below the architecture's range of 8 to 24. We take 8, the nearest value in
range, and leave the count 15% over the estimate. Nothing is padded or cut.
Eight entries still cover the minimum depth of 2 that the commit and read
paths need, and the throughput does not depend on the depth.

Outline
~~~~~~~

The outline is the standard-cell area of run P02 plus the six register
files (8.36 x 33.6 um each, 1,685 um2 in all) over 0.54, at 1.3 tall to 1
wide. That gives 9,376 um2. On the site grid (0.054 um) and an even number
of rows (0.54 um for a pair) the core is 85.158 x 110.16 um, which holds
exactly 54.0% at the P02 area. The die is one row taller at the north and
south edges (85.158 x 110.70 um), because pdngen drops the vias of a rail
that lies on the die edge (run P04). Scan flops, taps and the repair buffers
come on top of the synthesized area, so the placed utilization is higher:
56% after placement, 58% after the clock tree (run P12) and 60.3% when
routed (cells, taps and macros over the core, run S3).

Macros
~~~~~~

Bucket 0 holds the north half and bucket 1 the south half. Each bucket's
ring and its two state banks stand side by side from the west end, flush
with the core's north or south edge. The ring is at the west end and the
banks are next to the commit logic. The north row is mirrored about the
vertical axis (MY) and the south row is rotated (R180), so every macro has
its pins on its east edge and the two rows are mirror images, with the read
and write data pins towards the middle of the partition. Each row stands
within 48 nm of its core edge, moved off it just enough for the macro's M4
pins to sit on the M4 tracks (0.048 um pitch). With the rows exactly flush,
the pins fell between tracks and the detailed router found no path to the
write-mask pins (run P16).

.. list-table:: Macro placement (lower-left corner, um)
   :header-rows: 1

   * - macro
     - x
     - y
     - orientation
   * - ``u_bucket0/u_ring``
     - 0.000
     - 76.800
     - MY
   * - ``u_bucket0/u_state/u_bank0``
     - 17.388
     - 76.800
     - MY
   * - ``u_bucket0/u_state/u_bank1``
     - 34.776
     - 76.800
     - MY
   * - ``u_bucket1/u_ring``
     - 0.000
     - 0.312
     - R180
   * - ``u_bucket1/u_state/u_bank0``
     - 17.388
     - 0.312
     - R180
   * - ``u_bucket1/u_state/u_bank1``
     - 34.776
     - 0.312
     - R180

The channels between neighbours are 9.03 um (9 um rounded up to the site
grid). The M1 to M4 blockage of each macro leaves the channel's 250 M3 and
188 M5 tracks for the 146 to 210 nets of an inner macro. Rows stop 1 um
from each macro, so every channel keeps 7 um of rows for hold buffers at the
macro pins. The logic fills the middle band (43 um tall, full width) and the
42 um east of each macro row. Global route on M2 to M6 has no overflow on
any layer, with M3 the fullest at 52% (run P15).

Pins
~~~~

All signal pins are on the east edge, which faces the spine in the west
copies and, mirrored, in the east copies. They sit on M4 and M6, neighbours
alternating between the layers, each on the free track nearest to its even
share of its span. M6 pins keep clear of the M6 supply straps. Interfaces are
grouped in the order in which the spine's flow meets the partition: the
lanes from the spine's foot at the south end, the register bus from its
north end at the north end.

.. list-table:: East edge pins, south to north
   :header-rows: 1

   * - span (fraction of the edge)
     - ports
     - pins
   * - 0.02 to 0.48
     - ``upd0_valid``, ``upd0_data``, ``upd1_valid``, ``upd1_data``,
       ``hzn_value``, ``upd_credit``, ``rdq_valid``, ``rdq_data``,
       ``rdr_valid``, ``rdr_data``, ``cmt_pointer``, ``cmt_ready``
     - 232
   * - 0.50
     - ``clk`` (M4)
     - 1
   * - 0.52 to 0.98
     - ``rst_n``, ``reg_req``, ``reg_write``, ``reg_addr``,
       ``reg_wdata``, ``reg_ack``, ``reg_err``, ``reg_rdata``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - 96

The north, south and west edges have no signal pins. The lane span is
50.9 um, so lane pins are 0.219 um apart, 0.44 um on each layer (9.1 M4 or
6.9 M6 tracks). The update lanes carry 56 bits each (operand, opcode,
``key[10:2]`` and sequence number). The thread tag of an update stays in the
spine, since a commit returns nothing to the thread.

Power grid
~~~~~~~~~~

M1 and M2 rails follow the rows. M5 straps run at a pitch of 2.7 um and M6
straps at 5.4 um (M5 0.12 um wide, M6 0.288 um wide, in VDD and VSS pairs),
and the M6 straps are the partition's supply pins, on which the top's M7
straps land. The register files bring their supplies on M4, which the M5
straps cross over each macro.

The static IR limit of 3% per rail is shared between the levels, since the
drops add. The partition has 0.6% and the top 2.4%, as the architecture
fixes. The partition's drop is measured by sign-off's ir check on the routed
partition, fed at its M6 pins. The first full sign-off run of the routed
partition (run S5) measured 1.85% on VDD and 1.29% on VSS with M5 at 5.4 um,
both worst in the channel between the first two macros of a row. The rails
stop at the macro halos, so a channel row was fed only from the one M5 strap
that missed the halos. The M5 straps are therefore offset by 2.55 um, which
puts three via stacks into each macro channel (at 10.65, 13.35 and 16.05 um,
and at 26.85, 29.55 and 32.25 um), each within 1.5 um of a row end. Straps at
1.8 um drop about as little but take a third of M5's tracks, and M5 is the
only vertical layer over the register files, so global routing overflowed
above the south macro row (run P22). The rebuilt partition drops 0.42% on
VDD and 0.41% on VSS (run S7), worst at the ring register file's supply
pins.

Clock tree
~~~~~~~~~~

The tree is built by the flow from the ``clk`` pin at mid-height of the east
edge, with clock wires estimated on M5. Every clock gate and register file
hangs on the first levels of the tree, and the tree builder delays the
direct registers to match the gated branches. In the routed partition the
mean clock arrival at the registers is 260 ps at SS and 162 ps at FF, with
46 ps of skew and 20 ps between the port registers (run S3). The top
balances its own registers to this insertion delay, which the partition's
Liberty views carry.

Clock gate enables lose about 160 ps against flop-to-flop paths, because the
gates are clocked that much earlier than the registers behind them. The
ring's gate enables were the partition's worst paths after the tree (run
P12), so the pointer and C1 gates now take their enables from registers.

Scan
~~~~

Every flop is swapped for its scan twin after the floorplan (3,412 flops in
run P12). After global placement the flops are cut by height into 8 bands,
one chain each, and each chain runs west along the lower half of its band
and back east along the upper half, so it starts and ends near the pin edge.
Within a half band the flops are taken by clock net first, because a hop
between two gated branches needs hold delay for their skew. This cut the
hold buffers after the tree from 3,947 to 1,075 (runs P11 and P12). The
chains are balanced to within one flop (428 or 429 flops in run P18), well
under the limit of 600. The scan flops give only QN, so every chain
inverts at each stage. The ports ``scan_out`` are tied low in the RTL, and
the stitch moves each onto a buffer after its chain's last flop.

The ``shift`` mode of sign-off holds ``test_mode`` high and leaves
``scan_en`` free, with the scan ports' tester timing. It therefore times the
shift, the functional D paths of a stuck-at pattern's capture cycle (the
scan flop has a D check with no condition on SE), and the scan enable tree
to every SE pin of the flops and clock gates, which a constant would leave
untimed (runs C1 to C4).

Port budgets
~~~~~~~~~~~~

Every partition port is registered next to its pin, so the budgets are set
by the top's wires. They count from the mean clock arrival at the
registers, like the top's own budgets.

The longest distance from a partition pin to the spine register at its other
end, in any of the four placements, is about 205 um:

- A lane pin of a north partition (0.02 to 0.48 of its edge, 122.8 to
  173.7 um up the die) and a spine register at the spine's foot: 174 um up
  and up to 30 um across the spine.
- A register bus pin of a south partition (0.52 to 0.98 of its edge, 57.6
  to 108.5 um up the die) and ``dcs_regs`` at the spine's north end
  (229.5 um): 172 um down and up to 30 um across.

The east copies are mirror images and have the same distances.

.. list-table:: Port budget, slow corner
   :header-rows: 1

   * - item
     - ps
     - basis
   * - spine register clock to output
     - 72
     - ``SDFHx1`` (LVT) at SS, 2.7 fF, with the 5% derate (run P08)
   * - 205 um of repeated wire
     - 164
     - ``BUFx4`` every 50 um, about 0.76 ps/um, with the 5% derate
   * - skew between the spine and partition registers
     - 30
     - the port register skew that sign-off allows on ASAP7
   * - top total
     - 266
     -
   * - partition, pin to register or register to pin
     - 190
     - worst port path of run P08 (``scan_out`` through its stitch buffer)
   * - uncertainty
     - 35
     -
   * - spare
     - 686
     - 1,176.5 ps less the lines above

We split the spare evenly and round, which gives 600 ps for every input and
every output of the partition in ``func``. The top then has 334 ps in hand
at the longest distance, and the partition 352 ps. At 900 MHz the spare is
620 ps (1,111.1 ps less the same lines), and the same split gives 576 ps,
with 310 ps in hand on each side.

The minimum delay is 0 for outputs and -40 ps for inputs. The spine's
registers are balanced to the partitions' mean insertion delay, but the
early derate on that latency and the spine's own skew let them launch up to
30 ps (SS) and 25 ps (FF) ahead of it (run F1). An input may therefore
change 40 ps before the partition's mean clock arrival, and the partition's
hold repair pads its input paths for that.

The scan ports carry data only in ``shift``. There they run to the top's
scan ports, which take 2.0 ns outside the block, and the spine gives the
wire up to 2.0 ns more, so the partition's scan pins have 4.0 ns each way at
10 ns. A scan input may change 10 ps before the partition's mean clock,
because the top's scan ports also count from the spine's registers; one
arrived 0.2 ps early against a minimum of 0 (run F4), and -40 ps would have
needed hold padding that the laid-out partition does not have (run S8). Their ``func`` budgets serve the partition's own timing only, since
``scan_en`` holds the scan inputs off every path and ``scan_out`` feeds no
register. In ``shift`` the other ports keep their functional budgets, so
that hold is checked at every pin. Drivers are ``BUFx4_ASAP7_75t_L`` and
loads 10 fF, as for the top's own ports.

Top floorplan
-------------

The four partitions are placed from one abstract around a vertical spine
that holds the top's own logic. ``u_part_sw`` and ``u_part_nw`` stand on
the west edge in R0, and ``u_part_se`` and ``u_part_ne`` are their mirror
images (MY) on the east edge, so every partition's ports face the spine. The
south pair stands on the south edge. The die is derived from the partition
outline (85.158 x 110.700 um in the abstract of run top-4):

- width: two partitions and a spine of 30.024 um (556 sites), 200.340 um;
- height: two partitions and a channel of at least 8 um, rounded up to
  whole rows, 229.770 um.

The north pair must sit on the common grid of the partition's M4 and M6 pin
tracks (0.192 um), or its ports miss the top's tracks. We therefore take
the first channel width from 8 um that puts it there (8.148 um), and the
north pair ends 0.222 um below the die edge. The flow derives both sizes
from the abstract, so a new partition outline needs no edit.

The spine width is set by the pins and the wires that cross at its foot,
not by cells. The south row of 255 pins is 24.5 um long, and the north row
of 195 pins is 18.7 um. The spine's cells fill 15% of the area outside the
partitions in run top-4, and a trial global route of that placement on M2 to
M7 shows no overflow, at the foot of the spine or elsewhere.

Channels
~~~~~~~~

The channel between each stacked pair is plain: it carries supply straps
and nothing else. Its rows are cut back to the spine before tapcell, so no
cell, tap or rail lands in it. We hold it to 10 um at most. The rows at the
north and south die edges are removed as well, because pdngen drops the vias
of a rail that lies on the die edge.

Pins
~~~~

.. list-table:: Top pins by edge
   :header-rows: 1

   * - edge
     - pins
     - content
   * - south
     - 255
     - ``div_align``, the lane handshakes and the interleaved buses, in the
       committed order
   * - north
     - 195
     - AXI4-Lite (114) west of ``clk``; ``rst_n``, ``rst_axi_n``,
       ``test_mode``, ``scan_en``, ``scan_in`` (38) and ``scan_out`` (38)
       east of it
   * - east, west
     - 0
     -

Pins alternate between M5 and M7, 0.096 um apart, and each row is centred
on the spine. The south edge order is written once, in
``flow/pin_order/south_edge.order``, by ``flow/pin_order/make_pin_order.tcl``
from the package widths (``make top-pin-order``). Its first line is a
comment that names the generator, and every reader skips it. From west to east it holds ``div_align``, the
handshakes (``upd0_valid``, ``upd0_ready``, ``upd1_valid``, ``upd1_ready``,
``rdq_valid``, ``rdq_ready``, ``rdr_valid``), then for bit i from 0 to 71
bit i of ``upd0_data``, ``upd1_data``, ``rdq_data``, ``rdr_data``,
``ord_horizon`` and ``ord_committed``, each where the bus has that bit.
``div_align`` has lane input timing, so it stands with the lanes. Its wire
runs the height of the spine to the divider at the north end, within the
706 ps left after its input delay. The pin placement script reads the file,
and the floorplan check compares the placed south row with it pin by pin.

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

The AXI4-Lite reset synchronizer stands at the north end of the spine, with
``rst_axi_n`` and the AXI4-Lite slave. The core reset synchronizer stands at
the foot of the spine instead. Its output gates ``upd0_ready``,
``upd1_ready``, ``rdq_ready`` and ``rdr_valid`` in the same cycle, and
those pins leave only 586 ps after the clock edge on the south edge. From
the north end, that wire of about 230 um was the top's worst path (+63.7 ps
in run M3), and its slack moved with the router's choices (+85.6 ps in run
R1). The flow holds the two stages and the bypass mux 5 um above the centre
of those four pins during global placement, so that the placer builds the
reset's buffer tree from there, and then releases them for legalization
(``flow/havelock_dcs/place_reset_sync.tcl``). The wire from ``rst_n``
crosses the spine instead, where it has a whole cycle (its
``set_max_delay`` of one core period). The rest of the core reset's loads are
registers with a whole cycle as well.

``test_mode``'s inverter serves the bypass muxes of both synchronizers, so
its net now spans the spine. It is constant under ``func``'s case analysis,
so the repair after placement runs with that case analysis lifted, or it
would see no slew on the net.

Clock
~~~~~

``clk`` enters at the middle of the north edge and runs down a trunk in the
spine to a root at the midpoint of the four partition clock pins
(100.17, 114.78 um, 0.1 um below the die centre). Each partition's ``clk``
pin stands at the middle of its spine-facing edge, so the four pins are
59.4 um above or below the root and 15.0 um to its side. The top's own
registers are balanced to the partitions' insertion delay once the routed
partition views exist.

Power
~~~~~

M8 and M9 carry the mesh: strap pairs 1.6 um wide every 10 um, so every
16 um pad covers a strap of its own rail. M7 straps 0.544 um wide every
10.24 um cross the whole die and land on each partition's M6 supply straps
(M6 to M7 vias at a cut pitch of 0.078 um). The spine has M1 and M2 rails
and M5 and M6 straps like the partition. The top is fed at bump sites, each
rail's bumps 50 um apart, on the M9 straps under each pad. We take VDD bumps
at (25 + 50i, 25 + 50j) um and VSS bumps at (50i, 50j) um in the block's
frame, each with a 16 um pad that feeds the M9 straps of its rail that it
covers. Sign-off is given these feed points (three on each strap under a
pad), because the grid's own pins lie only at the die's west and east
edges. The static drop limit of 3% is shared as 0.6% inside the partition
and 2.4% at the top, because the drops of the two levels add.

Sign-off counts each partition with the power of its own whole run
(51.35 mW, run S7), which is mostly the register files: their Liberty power
plus the 3 mW of each that the limits add. The block then draws 209 mW,
about 4.5 W/mm2. Fed at the die-edge pins, the top dropped 3.48% (run
top-10); fed at the bump sites, 1.24% on VDD and 1.85% on VSS.

Size
~~~~

The top's own logic is 6,582 cells after synthesis and 7,144 after
placement, taps left out (run top-4), against an estimate of 16,000. SLVT
cells are 7.7% of them. Placed at the slow corner in func, with ideal
clocks, the top has 129 ps of setup slack (run top-4).

Clock tree
~~~~~~~~~~

The tree is built in three parts. Our own script places the trunk and the
branches before the tree builder runs, the builder grows the leaf trees, and
a second script then brings the spine's registers to the partitions'
latency.

- Trunk: three buffers (``BUFx12f``), 38 um apart, run from the ``clk`` pin
  down the spine's centre to the root at (100.17, 114.78) um, the midpoint
  of the four partition clock pins.
- Branches: one buffer 59.4 um above the root drives the north pair's clock
  pins, and one 59.4 um below it drives the south pair's. The four wires from
  these buffers are mirror images, 15.0 um long.
- Taps: the spine's 31 core clock gates and its 192 plain flops each hang on
  a tap buffer at the root. The tree builder balances neither group against
  the other, so each tap gets its own delay after the tree is built.
- Leaves: the tree builder can leave a leaf buffer at its branch point, far
  from a thin group of sinks. In run top-9 one buffer at the die centre drove
  10 registers at the spine's north end with 116 ps of clock slew at TT.
  The sinks of each leaf net that reaches further than 40 um are split up
  the spine into groups no taller than 30 um, and each group gets a buffer
  (``BUFx12f``) at its centre before the taps are balanced. One buffer at
  the centre of all of a net's sinks was not enough, since the sinks of one
  net lay between 130 and 227 um (124 ps at TT, run top-10).
- Divider: the divider flop hangs on the first trunk net, so that
  ``axi_clk`` starts about 45 ps after the pin. Its 134 registers then come
  at the core's latency with one or two delay buffers, where a divider on the
  register tree left them 0.8 to 1 ns late (run top-5-cts-b). The test-mode
  clock mux has five delay buffers in front of it, which stand in for the
  divider flop, so that the AXI registers are not ahead of the core in shift.

The partitions' registers sit behind their clock pins by the clock tree path
in the partition's slow view (202.5 ps minimum, 275.7 ps maximum, rise). We
balance the spine to the middle of the two, 239 ps. After the tree, delay
buffers are added behind each tap, one at a time, until the mean arrival of
its registers is within half a buffer of the partition pins' mean arrival
plus 239 ps.

The divider flop runs about 360 ps ahead of every other core register on
purpose. It is stitched first in chain 0, and a lockup latch on its own clock
follows it, as between the AXI and core flops of the same chain.

.. list-table:: Clock arrival at SS, func (run top-8, built tree, placement parasitics)
   :header-rows: 1

   * - sinks
     - arrival (ps)
   * - partition clock pins (four)
     - 166 to 168
   * - target for the spine (pins plus 239 ps)
     - 407
   * - plain flops behind their tap (mean)
     - 404
   * - flops behind core clock gates (mean)
     - 405
   * - AXI registers (mean)
     - 396

Sign-off of the routed top (run top-11, extracted parasitics) gives a mean
arrival of 354 ps over the spine's core registers at SS (268 ps at TT), a
port skew of 35 ps for ``core_clk`` (limit 59 ps) and 9 ps for ``axi_clk``
(limit 118 ps), and a worst clock pin slew of 32.9 ps at TT against the
kit's 60 ps. The mean counts the spine's registers only, and the port skew
is the largest distance of a port register from that mean. The divider flop
is left out of the port skew by its listed offset, since it stands about
320 ps ahead of the mean at SS on purpose.

Flat timing
-----------

The block is timed flat once both levels are routed, with the top's SDC of
each mode and no partition SDC, so the top's clocks run through the
partition clock pins to every partition register. Each session holds one
corner. The partition's port nets are joined to the top's nets at each pin
before the SPEF files are read, because OpenSTA keeps one parasitic network
for each driver and would otherwise drop the partition's side of every
boundary wire. ``make flat-timing`` fails on a missing input, an unresolved
cell, a driver with a load but no parasitics, an ideal clock, or a negative
setup or hold slack.

.. list-table:: Flat timing of the top with four copies of P31 (runs S14 and M6), ps
   :header-rows: 1

   * - mode
     - corner
     - setup WNS, 850 MHz
     - setup WNS, 900 MHz
     - hold WNS
   * - ``func``
     - SS
     - +95.2
     - +29.8
     - +40.2
   * - ``func``
     - FF
     - +314.2
     - +283.8
     - +13.0
   * - ``shift``
     - SS
     - +4,579.7
     - 
     - +40.2
   * - ``shift``
     - FF
     - +4,791.4
     - 
     - +13.0

TNS is 0 in every case. Hold does not depend on the grade, and ``shift``
runs at 100 MHz in both. The worst setup path is inside the partitions, the
same as in the partition's own sign-off. Figures that pass through the register file
rest on its typical-only view with 10% derate and are estimates.

Port budgets in the four placements
-----------------------------------

``make check-port-budgets`` measures each partition pin in the flat design
against the partition's budgets, counted from the mean clock arrival over
the instance's registers: the functional pins in ``func`` (600 ps in and
out at 850 MHz, 576 ps at 900 MHz, minimum -40 ps in and 0 out), the scan
pins in ``shift`` (4.0 ns, minimum -10 ps in and 0 out). Input arrivals are
read at the first cell inside the partition and output required times at
the partition's own driver, so the partition's wire to its pin counts
against the top.

.. list-table:: Worst functional margin over the four placements, runs S14 and M6 (ps)
   :header-rows: 1

   * - grade
     - corner
     - input, max
     - output, max
     - input, min
     - output, min
   * - 850 MHz
     - SS
     - +342.4
     - +203.9
     - +51.4
     - +111.4
   * - 850 MHz
     - FF
     - +436.2
     - +369.2
     - +33.3
     - +64.0
   * - 900 MHz
     - SS
     - +318.4
     - +179.9
     - +51.4
     - +111.4
   * - 900 MHz
     - FF
     - +412.2
     - +345.2
     - +33.3
     - +64.0

One set of functional budgets for each grade therefore holds in all four
placements, each pin at least 10 ps inside its limits. The smallest output
maximum margin is ``u_part_nw/reg_ack``, the smallest input minimum margin
``u_part_se/upd1_data[26]`` and the smallest output minimum margin
``u_part_sw/cmt_ready``, both at FF. In ``shift`` the scan pins keep over
1.8 ns of their 4.0 ns, and the smallest minimum margin is +28.0 ps
(``u_part_sw/scan_in[5]`` at FF). ``scan_en`` arrives with over 1.3 ns of
its 4.0 ns to spare and at least +172 ps over its minimum
(``u_part_ne/scan_en`` at FF), on the rebuilt base (run E4) and on the
release 1.2.1 change (runs E5 and M7) alike. Release 1.1 had +7.5 ps at an output
minimum and +0.7 ps at a scan input, before the budgets became hold
targets of the top's flow (see "ECO readiness").

ECO readiness
-------------

From release 1.2 the layout is a base for a later change in metal only.
Such a change is not known yet, so both levels carry spare cells that can
serve any small change of control logic (a register field with its flop, a
decode, a mux input, an enable), and every timing figure keeps a margin
that a reroute of neighbouring nets will not use up. Function, RTL,
outlines, pin order, read latency and both grades are those of release
1.1.

Spare cells
~~~~~~~~~~~

Every spare instance is named ``spare_<kind>_<cluster>_<cell>_<index>``,
so that scripts and checks find it by name. Two kinds of cluster are used,
all in LVT.

.. list-table:: Spare clusters
   :header-rows: 1

   * - cluster
     - cells
     - where
   * - plain
     - 2 ``INVx2``, 2 ``BUFx2``, 2 ``NAND2x1``, 2 ``NOR2x1``, 1 ``AOI22x1``,
       1 ``OAI22x1``, 1 ``XOR2x1``, 1 ``SDFHx1``, 1 ``TIELOx1`` (13 cells
       in two rows, 3.1 um wide)
     - a grid over the standard-cell area
   * - register
     - twice the NAND2, NOR2, AOI22 and OAI22 of a plain cluster, 3
       ``SDFHx1``, a ``TIELOx1`` and a ``TIEHIx1`` (22 cells in three rows,
       4.1 um wide)
     - beside ``dcs_part_regs`` and each bucket's statistics in the
       partition, beside ``dcs_regs`` and ``dcs_axi_slave`` in the spine

Every spare input is tied inside its cluster, so no tie net leaves it, and
the outputs are open. A register cluster hangs its NAND2 and AOI22 inputs
on the tie-high cell and the rest on the tie-low cell, which halves the
load on each. Spare gates and tie cells are ``dont_touch``, so repair
neither sizes nor removes them. The flops are not, since the tree builder
stops at a ``dont_touch`` sink. Each flop's clock pin is on the ungated
clock of its area (``clk`` at both levels, the divided clock beside the
AXI4-Lite slave), so the tree reaches it and a change that uses it moves no
clock net. Full scan covers every flop except the reset synchronizers and
the spares: SI, SE and D of a spare flop stay on its tie-low net, and a
spare flop taken into use can be stitched into a chain in metal.

The clusters are made after global placement and after the scan stitch,
which skips ``spare_*`` flops, and are legalized with the rest of the
cells (``flow/scripts/place_spares.tcl``). The script finds the rows, the
macros or partitions, and the pin band (1 um inside each signal pin) by
query, and a spot is free where rows cover it, since the rows stop at each
macro's halo. A register cluster goes to the free spot nearest the centre
of its block's cells. The plain clusters take a regular grid over the span
of the logic cells with a pitch of about 16 um. Each grid point moves to
the nearest free spot within half a pitch, points that reach no cell are
dropped, and any cell still farther than 16.5 um from a cluster's centre
gets a cluster of its own. Last, in the partition, a plain cluster goes
where every cell in its reach is also in the reach of another, which thins
the grid beside the macro rows. The top keeps every grid point, because its
clock trunk and repair buffers come after the clusters, and with rows
thinned by the cells placed so far a trunk buffer stood 21.8 um from the
nearest spare flop (run S11).

Reach is measured as a route would run, in Manhattan distance from cell
centre to cell centre. A square grid of pitch p leaves p at its worst
point, a cluster's cells lie within about 1.7 um of its centre, and
legalization moves a spare by a micron or two, so 16 um leaves each kind
within 20 um of every cell. ``make check-spares`` holds the final database
of each level to that (see the checks note).

.. list-table:: Spares as placed (runs P31 and top-18)
   :header-rows: 1

   * - level
     - clusters
     - cells
     - area
     - grid
     - worst reach
   * - ``dcs_partition``
     - 33 plain, 3 register
     - 495 (42 flops)
     - 57.8 um2
     - 6 x 7 points over 84 x 110 um, 9 dropped
     - 16.9 um (OAI22)
   * - ``havelock_dcs`` (spine)
     - 30 plain, 2 register
     - 434 (36 flops)
     - 50.4 um2
     - 2 x 15 points over 29 x 230 um, none dropped
     - 15.7 um (XOR2)

The spares are 1.4% of the partition's cell area and 3.1% of the spine's.
With them and the larger hold repair, the routed partition fills 62.8% of
its core (54.7% in standard cells), against 60.7% (52.1%) in release 1.1,
and it routed with no overflow and no DRC error (run P31).

Both counts stay far below the locked cell ceilings. The synthesized-size
check counts only the synthesized netlist, which holds no spares.

Margins for a later change
~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change reroutes its own nets, moves its neighbours' wires and
may have to reroute nets that it does not touch. On ASAP7 slack then moved
by up to about 7 ps, and a change cannot add a hold buffer except from the
spares. The base therefore keeps at least 10 ps of setup and of hold slack
at sign-off, at both grades, in every mode and corner of both levels, in
flat timing at SS and FF, and at every partition pin in the port budgets
(10 ps over each pin's minimum of -40 ps in ``func``, -10 ps on the scan
inputs and 0 at outputs, and 10 ps under each maximum). Sign-off holds the
first as goals on ``setup_slack_ns`` and ``hold_slack_ns`` of all four
names, and ``make flat-timing`` and ``make check-port-budgets`` the
others.

The flow is set for these margins as follows.

- Functional repair after the tree keeps 18 ps of hold in the partition
  and 22 ps at the top, and 10 ps of setup in the partition. At 15 ps
  sign-off read 9.3 to 12.3 ps at FF (runs P28 and P29), and a 22 ps margin
  for the whole partition took 3,200 hold buffers where 15 ps took 1,464,
  after which global routing overflowed at the top of the south macro row
  (run P26).
- The register files' clock pins carry more uncertainty in the flow's
  constraints than in sign-off's: 4 ps more for hold, since their write
  data kept only 9.0 ps at FF in release 1.1 (run M5), and 30 ps more for
  setup, since at 900 MHz the ring's write enable missed by 9.0 ps in
  sign-off where the flow's global route had read over 10 ps (run P28).
  With them the routed partition kept +32.8 ps at 900 MHz with the sign-off
  SDC (run P29).
- Hold is then repaired in both modes. The database after the tree is read
  into a session of its own with the ``shift`` constraints (scan inputs
  that may change 10 ps before the mean clock arrival, ``scan_en`` free,
  the test clocks), repaired for hold to the same margin, and handed to
  global routing in place of the tree's database. The functional timing of
  the result is reported from the flow's constraints, so that a setup loss
  shows. The shift margin is the functional one, because ``shift`` times
  the functional paths too, and 22 ps there took 1,790 more buffers (run
  P27).
- In the partition's flow ``scan_en`` arrives with the clock. Its setup
  counts only in ``shift``, at 10 ns, and at the functional budget the
  shift repair's delay at the port gave the flow alone a 38 ps miss at the
  clock gates' SE pins (run P25).
- At the top, ``scan_en`` is timed and repaired for hold like any input.
  Its hold was cut from the flow before, and sign-off read +0.6 ps on it
  in ``shift`` (run M5).
- At the top, the partition port budgets are hold targets. The budget
  check reads each input's arrival at the partition pin, which only the
  top's wire sets, and repair inside the partition cannot move it. Each
  partition input gets a minimum output delay and each output a minimum
  input delay against the spine register whose clock arrival is nearest
  the partitions' mean (1.9 ps from it in run top-15). A pin repaired to
  the flow's 22 ps then stands 20 ps over its budget minimum: 10 ps for the
  change and 10 ps for routing and extraction.

Metal-only change (release 1.2.1)
---------------------------------

Release 1.2.1 makes three register fixes on the layout of release 1.2 in
metal only, from its spares. Software asked for the first two (see the
interface note, sections "Error capture" and "Ring high-water mark"). The
third mends a fault of release 1.2: core reset cleared the counter access
registers while the AXI side ran on, so a counter command after the reset
acted on counter 0 of bucket 0, and a counter read split by the reset gave
halves of two values.

- ``ERROR_INFO`` (spine, ``dcs_regs``): ``VALID`` and a new bit 28
  ``MORE`` are write-1-to-clear, and ``MORE`` marks a drop that was not
  captured. This is a change of the clear path, the capture condition, one
  new flop and bit 28 of the read multiplexer.
- ``RING_HWM`` (each partition, each bucket): a write loads the ring's
  present occupancy. This is a write decode of the two ``RING_HWM`` words in
  the area of ``dcs_part_regs`` and one more term in the enable of each
  bucket's high-water-mark clock gate, whose data is already the occupancy.
  The spine already forwards writes at every bucket statistics offset, so
  no port of the partition changes and the four copies share one changed
  partition.
- Counter access (each partition, ``dcs_part_regs``): a flag for each of
  ``CNT_INDEX``, ``CNT_DATA_LO`` and ``CNT_DATA_HI`` says whether it was
  loaded since core reset, and an access that needs an unloaded register
  answers SLVERR with no effect. This is three new flops, their next state,
  one more term in the command check and a read refusal into the error
  port register. The spine passes a partition's error on any acknowledged
  access, reads included, to the AXI response as SLVERR, so the spine does
  not change.

The base's RTL, scripts and databases stay those of release 1.2. The RTL
and the testbench change through the patches in ``eco/``, which make
applies to a copy under ``build/eco1``. The patched RTL is synthesized with
each level's own synthesis settings, and that netlist is what sign-off's
``equiv`` compares the changed layout with.

Method
~~~~~~

Each level's change is two scripted steps on that level's final database
of release 1.2.

- The logic step (``flow/dcs_partition/eco1.tcl``,
  ``flow/havelock_dcs/eco1.tcl``, with ``flow/scripts/eco_spares.tcl``)
  finds the existing logic by query from named registers and clock gates,
  takes spares from the register cluster beside the changed logic and then,
  for each gate, from the plain cluster nearest the pins of its inputs,
  so that a chain of gates stays together, cuts each used input from its tie
  net, connects it, and moves the pins where the new logic enters (the
  mark gates' enables, one input of the capture AOI21, one input of the bit
  28 result mux) to the new nets. An input left on its tie net sets the
  gate's function: in a register cluster the NAND2 and AOI22 inputs hang on
  the tie-high cell, so a NAND2 with one input left there is an inverter,
  and an OAI22 with one input of each pair left on tie-low is a NAND2. No
  cell is added, removed, moved or resized. The step writes the list of
  changed nets and the list of used spares, and removes the changed nets'
  wiring.
- The route step (``flow/scripts/eco_route.tcl``) reads the patched design
  from DEF in a scratch session, turns every other net into a special net
  with its wiring as special wires, so that the detailed router moves
  nothing of it, routes the changed nets on M2 and M3 (M2 to M4 in the
  partition, where M2 and M3 left 30 violations after 20 passes), checks
  antennas and DRC, and writes the changed nets' wiring back into the
  patched database. Every held net is then compared with its released
  wiring, shape by shape. The detailed router applies neither corner
  spacing nor the end-of-line rules against special wires, so the spliced
  design is checked again with every net regular (``drt::check_drc`` over
  the changed nets' area). Each marker on a changed net becomes a routing
  obstruction in a new scratch session, and only the nets it names are
  routed again, until no marker is left on a changed net. Markers between
  two held nets are the base's and are only counted. In the scratch
  session a repair pass that removes no violation ends the repairs, since
  what is left there lies against obstructions and special wires that the
  router cannot move, and the check decides.
- From the fourth round on, a held signal or clock net that a marker names
  is routed again with the changed nets, when its wiring lies on M1 to the
  change's top layer, and is then checked and spliced as a changed net. The
  router then sees both nets of the violation with every rule. Without
  this, a spare's output pin under a clock leaf wire gave the same short in
  every round. Clock nets keep their cells and sinks, so ``frozen``'s
  ``clock_tree`` holds, and their new wiring is timed in sign-off like any
  other. The held net check covers every other net.
- A route stopped between rounds goes on from the last round that left
  markers when the patched design, the changed nets and the settings are
  the same, since the router repeats exactly at a fixed thread count.
- The flow's own final report and GDS merge run on the result, and the
  views are written from it as on the base.

A tapped net is rerouted whole, including branches that ran on M4 in the
base, so the change alters M1 to M4 and V1 to V3 in both levels. Each tap
is the copy of its signal nearest the cluster that runs below M5 (for
example a hold buffer's output in place of a flop's QN), so that M5 and
every layer above it stay as released. The frozen tables of the four change
names hold those layers unchanged: M5, M6, V4 and V5 in the partition, and
M5 to M9 with V4 to V8 at the top.

``MORE`` is the first spare flop of the ``dcs_regs`` register cluster. Its
clock pin is already a sink of the ungated tree, and its reset is
synchronous, through its data logic. It is stitched into the spine chain at
the SI of the nearest chain flop whose scan net drives that SI alone (a
hold buffer's output), so that no functional net is tapped: the scan net
feeds ``MORE``'s SI through two spare buffers, SE comes from the nearest
``scan_en`` net, and ``MORE``'s QN feeds that SI. That chain grows by one
flop. With a direct
wire the SI pin missed hold at FF by 0.9 ps, because ``MORE``'s clock
arrives later than that of the flop before it.

The partition's three counter access flags are the first two spare flops
of the ``dcs_part_regs`` register cluster and the first of bucket 0's
statistics cluster, since a cluster gives at most two. Each flag's next
state is its own value or its register's clock gate enable, held low in
reset, because each enable is already the register's load term or reset.
The command check, whose net feeds the error port register's AND5 and the
start term, is found by the port registers behind it and replaced at both
loads, so that the start, the acknowledge and the error follow the flags
together. Each flag is stitched like ``MORE`` (in run E5 before
``u_bucket0/u_window/entry_value[0][52]`` and ``[0][56]`` and before
``u_bucket0/u_stats/stat_drops[19]``), so the partition's chains grow by
three flops in all.

Spares used
~~~~~~~~~~~

.. list-table:: Spares used by the change (logic steps of runs E5 and M7)
   :header-rows: 1

   * - level
     - cluster
     - cells
     - function
   * - ``dcs_partition``
     - ``spare_register_u_regs``
     - 3 NAND2, 3 NOR2, 1 AOI22, 1 OAI22, 1 INV, 2 SDFH, 1 BUF
     - write decode of word b x 0x40 + 0x04 from the register bus input
       registers, the ``CNT_INDEX`` and ``CNT_DATA_LO`` flags, scan data
       delay
   * - ``dcs_partition``
     - ``spare_register_u_bucket0_u_stats``
     - 1 INV, 1 OAI22, 1 SDFH, 2 NOR2, 1 BUF
     - the load as one more term of bucket 0's mark gate enable, the
       ``CNT_DATA_HI`` flag and its next state, scan data delay
   * - ``dcs_partition``
     - ``spare_register_u_bucket1_u_stats``
     - 1 INV, 1 OAI22
     - the load as one more term of bucket 1's mark gate enable
   * - ``dcs_partition``
     - twelve plain clusters from ``spare_plain_grid_2_3`` to ``_6_5``
     - 12 NAND2, 9 NOR2, 5 INV, 4 BUF
     - the rest of the decode, the flags' next state, the command and read
       refusals, the error port register's OR, scan data delay
   * - ``havelock_dcs``
     - ``spare_register_u_regs``
     - 1 SDFH, 3 NAND2, 3 NOR2, 1 AOI22, 1 OAI22, 1 INV, 1 BUF
     - ``MORE`` and its next state, the clear qualified by data bits 31
       and 28, scan data delay
   * - ``havelock_dcs``
     - ``spare_plain_grid_8_1``, ``_8_0``, ``_7_1``, ``_7_0``, ``_6_1``
     - 2 INV, 3 NOR2, 1 NAND2, 1 BUF
     - the ``ERROR_INFO`` word decode, ``MORE`` into bit 28 of the top
       word mux, scan data delay

The partition uses 50 spares (15 for ``RING_HWM`` and 35 for the counter
access flags) and the spine 18. A cluster gives up its last
spare of a kind to no change, so that every cell stays within reach of a
free spare of each kind for the next one. The first record run (E2) took
every NAND2, NOR2 and OAI22 of the partition's ``dcs_part_regs`` cluster,
whose plain neighbours the grid had thinned, and the reach of those kinds
grew to 22.0 um there (20.4 um for OAI22 in the spine). With the rule the
worst reach of every kind is that of release 1.2 (see the checks note).

RTL freeze
----------

The RTL is frozen at commit 3ada7c9, the last commit that changed ``rtl/``
or ``models/``. The first full pass of both levels (partition run P19, top
run top-9) was built from it. From here an RTL change needs a reason from a
report, a review or a failing test.

.. list-table:: RTL changes after the freeze
   :header-rows: 1

   * - commit
     - change
     - reason
   * - 0edf3aa
     - the partition update lanes lose the 8-bit thread tag (16 pins,
       ``PUPD_W`` 64 to 56)
     - the partition never read them (sign-off structure check, unread
       inputs, run S6)

The 900 MHz grade needed no RTL change. On release 1.0.1's layout the
900 MHz report showed the ring's read address, the bucket horizon register
and one C1 register failing by up to 31.6 ps (run B1), and the flow working
to 1111.1 ps closed each of them by placement and repair (run P24).

.. list-table:: Outlines at the freeze
   :header-rows: 1

   * - level
     - die (um)
     - ``die_area_um2``
   * - ``dcs_partition``
     - 85.158 x 110.700
     - 9,427
   * - ``havelock_dcs``
     - 200.340 x 229.770
     - 46,032

