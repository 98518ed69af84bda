Havelock-DCS integration notes
==============================

``havelock_dcs`` is a hard macro of 200.340 x 229.770 um that serializes the
counter and state updates of one stateful match-action stage. The chip
carries sixteen copies, one for each stage. These notes are for the chip
team that places them. What the ports do is in the interface note, and the
floorplan, clocking and budgets are derived in the plan.

One layout serves two speed grades, 850 MHz and 900 MHz. It is closed at
900 MHz and signed off at both, under the configurations ``dcs_partition``
and ``havelock_dcs`` (850 MHz) and ``dcs_partition_900`` and
``havelock_dcs_900`` (900 MHz). GDS, LEF, netlists and SPEF are the same
for both grades. The grades differ in the clock, the port budgets and
the top's Liberty.

Views
-----

``make signoff`` rebuilds both levels from the checkout, runs sign-off and
the project's checks, and gathers the set below under ``build/handoff``
(``make handoff``, release 1.2's layouts) and under ``build/handoff_eco1``
(``make eco-handoff``, release 1.2.1's), each with a manifest
(``MANIFEST.tsv``) that names each file, its level, the run and the commit
that made it, and its SHA-256. The target fails when a file is missing or
a port budget is not met.

.. list-table:: Hand-off views
   :header-rows: 1

   * - view
     - ``havelock_dcs``
     - ``dcs_partition``
   * - GDS
     - routed top with the four partitions merged
     - routed partition
   * - LEF
     - outline, signal pins on the north and south edges (M5 and M7), M1
       to M7 obstructed over the block, VDD and VSS as the M8 and M9 straps
     - outline, pins on the east edge as drawn (M4 and M6), M1 to M6
       obstructed, VDD and VSS on the M6 straps and the rail ends
   * - Liberty
     - slow (SS, 0.63 V, 100 C), typical and fast at each grade, one
       corner a session (``havelock_dcs_slow.lib`` and
       ``havelock_dcs_900_slow.lib``)
     - slow, typical and fast, one corner a session
   * - netlist
     - final netlist, the partitions as instances
     - final netlist
   * - SPEF
     - the top's own nets
     - the partition's nets
   * - SDC
     - ``func`` at both grades, and ``shift``
     - ``func`` at both grades, and ``shift``, which are also its port
       budgets
   * - spare cells
     - list of the spine's spare cells (instance, master, cluster, centre
       in um), for a later metal-only change
     - list of the partition's spare cells

For the block as a whole the set holds ``south_edge.order``, the partition
port budgets as measured in the four placements at both grades
(``port_budgets.txt``), the flat timing summary with the worst setup and
hold paths of each mode, grade and corner, the lines of the view check
below, and ``stage_digests.tsv``, the SHA-256 of each flow stage's DEF at
both levels. A rebuild of the release that gives other digests shows at
which stage it parted from it.

Each ``func`` SDC holds both grades in one table at its top, with the
period and the port delays of each, and the variable ``GRADE`` (850 or
900, from the environment or a Tcl variable) selects the row. An unset
``GRADE`` gives the 850 MHz row, so a chip flow that times the 900 MHz
grade must set it. The ``shift`` SDCs are the same at both grades.

The views are written from the routed database with the grade's row of
the functional SDC and no driving cell on ``clk``, because the model writer
would add that cell's delay to every arc. Each grade and corner is written
in a session of its own, since with several corners loaded the fast view
gets the slow clock-to-output delays and hides hold misses. The top's LEF
is written once. Both grades' Liberty files hold one cell named
``havelock_dcs``, and the library name gives the grade and corner
(``havelock_dcs_900_slow``). The chip links the files of one grade.

Every arc counts from the ``clk`` pin, so the block's own clock insertion
delay is inside it: a setup or hold arc is the data path less the capture
clock's latency, and a clock-to-output arc is the launch clock's latency
plus the path. The chip's tree must therefore deliver the clock at the
``clk`` pin and add no latency model of its own for the block.

The block's registers are reached well after the ``clk`` pin: in the top's
sign-off at SS (run M2) the register clock pins of the spine are reached 335
to 404 ps after it (median 351 ps), all but the divider's flop and its
lockup latch at 43 ps, and the partitions' registers about 390 ps after it,
since the spine is balanced to them. The port budgets count from the mean
clock arrival at the port registers, so the neighbours' registers should be
clocked at about that time. The ``min_clock_tree_path`` and ``max_clock_tree_path``
attributes of ``clk`` (26 and 130 ps at slow) are what the model writer
reports and do not describe that tree; they should not be used to balance
it.

``axi_clk`` is divided inside the block and has no pin of its own, and the
model writer drops every arc of a clock without a pin. For the top's views
the divider's output is cut in the writing session and driven from a
temporary pin with a clock of its own; its latency up to the cut, measured
before the cut at a register that ``axi_clk`` captures, becomes that
clock's source latency (153 ps early and 182 ps late at slow), and the arcs
are then moved to ``clk``. The AXI4-Lite arcs are therefore relative to
those rising edges of ``clk`` at which ``axi_clk`` rises. At the chip, paths
between the AXI4-Lite master and these pins need a multicycle of two
``clk`` cycles for setup and one for hold, the relation that the top's
generated clock gives. The pessimism that the common part of the
two clock paths would remove is kept.

Pins without an arc in the top's views are ``scan_en`` and ``test_mode``,
which the functional mode holds constant, and the two low address bits of
``axi_araddr`` and ``axi_awaddr``, which the slave does not read. In the
partition's views only ``scan_en`` has none.

The register files inside each partition have a typical view only, which
serves every corner with a 10% derate each way. Every arc that passes
through one, and every timing figure through them, is an estimate.

Reading the views
~~~~~~~~~~~~~~~~~

``make check-views`` reads each level's LEF and each Liberty corner in
OpenROAD around one instance of the block, in a wrapper with a port for
each signal pin, and then links the same Liberty with the wrapper netlist
in OpenSTA alone. The top's Liberty is read at both grades. It fails on a
view that the chip could not use: a wrong outline, a signal pin off its
edges, a supply pin off its layers, an unobstructed routing layer, a pin
that the LEF and the Liberty do not share, a signal pin without an arc that
is not listed as such, or a library not named for its view and corner. It
then times the instance with the clock on the wrapper's ``clk`` at the
grade's period and every other port at zero delay, which only shows that
paths are found in both directions. At that zero delay, hold into the top
misses by up to 106 ps at slow, as it should: its input registers are
clocked about 350 ps after the ``clk`` pin, and its budgets count from
them. Three bad views, cut from the top's own views at run time (a LEF
without one pin, a Liberty without one pin's arcs, supply pins without
their M9 shapes), a missing Liberty and the 850 MHz slow Liberty read as
the 900 MHz one must make it fail. Its results are in the run records.

Placing the copies
------------------

``havelock_dcs`` was built, timed and checked in R0. R0 and MY (mirrored
about the vertical axis) keep the thread array and the ordering unit on the
south edge and the AXI4-Lite master on the north edge. Only R0 presents the
committed pin order from west to east; an MY copy presents it from east to
west and suits a stage whose thread array is mirrored as well. R180 and MX
turn the south edge to the north and are not foreseen. The IR figures were
measured in R0 on the bump map given under Power, so a copy in any other
orientation or offset on the chip's map needs its drop measured again.

.. list-table:: Edges
   :header-rows: 1

   * - edge
     - faces
     - pins
   * - south
     - the thread array and the ordering unit
     - ``div_align``, the lane handshakes, then the update, read and
       ordering buses interleaved bit by bit (255 pins)
   * - north
     - the AXI4-Lite master, the clock and reset sources, the test
       controller
     - AXI4-Lite (114 pins) west of ``clk``, then ``rst_n``, ``rst_axi_n``,
       ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` (195 pins)
   * - east, west
     - neighbouring stages
     - none

The south edge holds exactly the order of ``south_edge.order``, from west
to east. The thread array and the ordering unit connect in that order
without crossing, and none of those pins may be reordered or moved. The
pins alternate between M5 and M7, 0.096 um apart, centred on the spine
(24.5 um long on the south edge, 18.7 um on the north).

Clocks
------

``clk`` is the core clock at 850 MHz (1,176.5 ps), or 900 MHz (1,111.1 ps)
in the faster grade, with 35 ps of setup and 8 ps of hold uncertainty at
both. ``axi_clk`` is made inside the block by dividing ``clk`` by two
(2,353 or 2,222.2 ps), and the AXI4-Lite master outside must run on exactly
its edges:

- Clock the master from the same ``clk`` net, on every second rising edge.
- Drive ``div_align`` high for one cycle on a rising edge of ``clk`` at
  which the master's clock rises, at least once after ``clk`` starts and
  before ``rst_axi_n`` is released. Driving it on every rising edge of the
  master's clock is also allowed and keeps the phase.
- Never drive ``div_align`` high on two consecutive edges of ``clk``, and
  never move the phase while ``rst_axi_n`` is released.

``div_align`` has the timing of an update lane input. There are no
asynchronous clock domains inside the block.

Resets
------

Both resets are active low and may change at any time. Each passes a
two-stage synchronizer in its own domain, for assertion and release alike.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - minimum length
     - note
   * - ``rst_n``
     - 16 cycles of ``clk``
     - the lanes are ready within 150 cycles of its release, after the
       counter clear
   * - ``rst_axi_n``
     - 8 cycles of ``clk``
     - 4 cycles of ``axi_clk``

Assert both together at power-up. While the core is reset,
``ord_committed`` follows ``ord_horizon`` 8 cycles late, so a running
ordering unit sees no jump. The pins have a bounded delay of one core cycle
to their synchronizer and no hold check.

Port budgets
------------

The top's port budgets count from the mean clock arrival at the port
registers, as in its SDC. Drivers are ``BUFx4_ASAP7_75t_L`` and loads
10 fF.

.. list-table:: Port budgets of ``havelock_dcs``, outside the block, in and out
   :header-rows: 1

   * - ports
     - clock
     - 850 MHz
     - 900 MHz
     - minimum
   * - ``upd*``, ``rdq*`` inputs, ``div_align``, ``scan_in`` in ``func``
     - ``core_clk``
     - 470 ps
     - 444 ps
     - 0
   * - ``rdr*``, the lane ``ready`` outputs, ``scan_out`` in ``func``
     - ``core_clk``
     - 590 ps
     - 558 ps
     - 0
   * - ``ord_horizon``, ``ord_committed``
     - ``core_clk``
     - 640 ps
     - 605 ps
     - 0
   * - ``axi*``
     - ``axi_clk``
     - 940 ps
     - 888 ps
     - 0
   * - ``scan_en``, ``scan_in``, ``scan_out`` in ``shift``
     - ``core_clk`` at 10 ns
     - 2.0 ns
     - 2.0 ns
     - 0

The partition's own budgets (600 ps in and out in ``func`` at 850 MHz and
576 ps at 900 MHz, with -40 ps minimum on the inputs; 4.0 ns on the scan
pins in ``shift``, with -10 ps minimum on the scan inputs) are measured in
all four placements in the flat design at both grades. They concern the
chip team only if a partition is reused on its own.

Scan and test mode
------------------

Every flop but the reset synchronizers is on a scan chain. The block has
38 chains: ``scan_in[5:0]`` and ``scan_out[5:0]`` are the spine's six
chains, and each partition's eight chains follow in the order
``u_part_nw`` (``[13:6]``), ``u_part_sw`` (``[21:14]``), ``u_part_ne``
(``[29:22]``) and ``u_part_se`` (``[37:30]``). The spine's chains hold 304
or 305 cells and the partitions' 428 or 429, 15,532 in all. The scan flops
give only an inverted output, so each chain inverts at every stage, and the
pattern generator must work from the netlist. Spine chain 0 holds two
lockup latches: one after the divider's flop, which is clocked ahead of the
core registers, and one where the chain passes from the ``axi_clk``
registers to the ``core_clk`` registers.

Shift runs with ``test_mode`` and ``scan_en`` high and ``clk`` at up to
100 MHz. ``test_mode`` bypasses the divider, so ``axi_clk`` is ``clk``, and
the reset synchronizers, so both resets reach the registers directly.
``scan_en`` opens every clock gate. In ``shift`` the tester drives and
strobes every other pin with the scan ports' timing (2.0 ns outside the
block at 10 ns). The capture cycle of a stuck-at pattern runs at the same
clock with ``scan_en`` low. The ``shift`` mode leaves ``scan_en`` free with
that timing, and sign-off therefore times the shift, the capture cycle and
the scan enable tree to the SE pin of each flop and clock gate. The test
controller must drive ``scan_en`` within the same 2.0 ns. Scan is the same
at both grades. Hold both resets while ``test_mode`` falls, because the
registers hold scan data until reset.

Power
-----

The mesh is on M8 and M9, strap pairs 1.6 um wide every 10 um, and the LEF
gives those straps as the supply pins. The sign-off IR figures assume VDD
bumps at (25 + 50i, 25 + 50j) um and VSS bumps at (50i, 50j) um in the
block's frame, each with a 16 um pad on the M9 straps of its rail. The
chip's bump map must place bumps so, or the drop must be measured again on
the chip's own map. The static drop limit of 3% per rail is shared as 0.6%
inside the partition and 2.4% at the top. Each register file counts with
its Liberty power and 3 mW more, which gives 210.3 mW for the block on the
workload at 850 MHz and 218.0 mW at 900 MHz (run M6).

Later metal-only changes
------------------------

From release 1.2 both levels carry spare cells and keep at least 10 ps of
setup and hold slack everywhere, so that a later change of control logic
can be made in metal only. Such a change keeps the base layers, the
outlines, the pins and the abstracts of both levels: the partition's LEF,
the top's LEF and every Liberty view stay valid for the chip, and only the
routed metal, the GDS, the netlists, the SPEF and, where an arc changes,
the Liberty are issued again. The spare lists of the hand-off set
(``spares_dcs_partition.csv`` and ``spares_havelock_dcs.csv``) give every
spare instance, its master, its cluster and its centre in um, in the
level's own frame. A partition spare is present in each of the four copies,
at the position of its copy's placement and orientation. A new register
word of a partition is a change at both levels, since the spine's decode
must accept it too.

Release 1.2.1
-------------

Release 1.2.1 changes ``ERROR_INFO``, ``RING_HWM`` and counter access in
metal only, at both levels, from the spares of release 1.2. Its views are
those of run M7 at commit 58e08cb, which ``make eco-handoff`` gathers
under ``build/handoff_eco1`` with a manifest like release 1.2's. Cells,
places, outlines, pins, the south pin order and the read latency stay
those of release 1.2, and so do M5 and every layer above it.

.. list-table:: Views of release 1.2.1
   :header-rows: 1

   * - view
     - ``dcs_partition``
     - ``havelock_dcs``
   * - LEF
     - still valid: byte-equal to release 1.2's
     - still valid: byte-equal to release 1.2's
   * - GDS
     - issued again (M1 to M4 and V1 to V3 changed)
     - issued again (M1 to M4 and V1 to V3 changed, the changed partition
       merged)
   * - netlist, SPEF
     - issued again
     - issued again
   * - Liberty
     - issued again: same pins and arcs, values within 5 ps of release
       1.2's at SS, except ``scan_out[4]``, whose clock-to-output is up
       to 78 ps later, because one of the change's address taps is a hold
       buffer on the chain that ends there
     - issued again at both grades, same pins and arcs
   * - SDC, port budgets, south pin order
     - unchanged
     - unchanged
   * - spare lists
     - issued again: free spares, and the 50 used ones apart
     - issued again: free spares, and the 18 used ones apart

A chip that was built with release 1.2 takes the new GDS and netlists of
both levels, and times again with the new Liberty and SPEF. Its
floorplan, power grid, bumps and routing above the block stay as they are.

Software sees three changes, all in the interface note:

- ``ERROR_INFO`` bits 31 (``VALID``) and 28 (``MORE``) are write-1-to-clear.
  Read ``ERROR_INFO`` and ``ERROR_KEY``, then write back the value read,
  which clears the bits set at the read. ``MORE`` set means at least one
  drop was not captured. A drop in between that finds ``VALID`` set is left
  unmarked when ``MORE`` was set at the read, and ``LANE0_DROPS`` and
  ``LANE1_DROPS`` count every drop. A write-back can span a core reset that
  ``STATUS`` no longer shows and clear a capture made after it. Software
  that must know loads ``CNT_INDEX`` before its read and reads it back after
  the write-back, which ends with SLVERR if a core reset came between.
  Release 1.2 cleared the capture on any write.
- A write of any value to ``RING_HWM`` loads the bucket's present ring
  occupancy, so a later read gives the peak since that write. Release 1.2
  ignored the write.
- After a core reset, ``CNT_INDEX``, ``CNT_DATA_LO`` and ``CNT_DATA_HI``
  are not loaded until written, and a counter command or read that needs
  one of them answers SLVERR with no effect. Software writes the registers
  again and repeats the access. Release 1.2 answered OKAY and acted on the
  cleared registers.

Estimates and what was not checked
----------------------------------

- Every timing figure through a register file rests on its typical-only
  view and is an estimate.
- The IR figures rest on the assumed bump map above.
- The AXI4-Lite arcs in the top's views carry the divided clock's latency
  as a fixed source latency, without the removal of common path
  pessimism.
- The views were read in OpenROAD and OpenSTA around one instance, not in
  a chip context, and no chip-level DRC, LVS or IR analysis with
  neighbouring blocks was run.
- ``check-views`` times the instance only against ports at zero delay.

Flat timing reports
-------------------

``make flat-timing`` times both levels flat, with the top's SDC of each mode
and the extracted parasitics of both levels, one corner a session at SS and
FF. ``func`` is timed at each grade, with the grade's row of the SDC and
against the grade's locked limits, and ``shift`` once, because both grades
shift at 10 ns. Every session is given ``GRADE``, and one without it fails.
The reports are in ``build/flat/timing/RUN_CORNER`` and, in the hand-off
set, under ``block/flat_timing``: a summary of each run and corner, and
the worst setup and hold paths.

.. list-table:: Flat timing runs
   :header-rows: 1

   * - run
     - mode
     - grade
     - core clock
   * - ``func``
     - ``func``
     - 850 MHz
     - 1,176.5 ps
   * - ``func_900``
     - ``func``
     - 900 MHz
     - 1,111.1 ps
   * - ``shift``
     - ``shift``
     - both
     - 10 ns

``make check-port-budgets`` measures the partition pins in the same flat
design, ``func`` at both grades and the scan pins and ``scan_en`` in
``shift``, and its
lines are in ``block/budgets/port_budgets.txt``, a section for each run and
corner.
