Havelock-DCS project checks
===========================

Sign-off judges function, timing, layout and power at each level. A few
targets of the block are outside what it measures, and short scripts in
``scripts/`` cover them. Each runs on the database, netlist or report that a
make variable names, prints one line per item and a last line with ``pass``
or ``FAIL``, and exits non-zero on a miss. A script that cannot find its
input, a report section or a figure fails in the same way. ``make checks``
runs the first nine, and ``make checks-cases`` runs each on a bad input and
expects it to fail with a given line. Flat timing and the port budgets need
both levels routed, and ``check-views`` and ``handoff`` need the top's
views. These run at the end of ``make signoff``.

The block is signed off at 850 MHz and at 900 MHz from one layout, as the
plan's section "Speed grades" sets out. A check whose figure depends on the
clock runs at both grades: the IR drop sum, flat timing, the port budgets
and the top's views. The others do not depend on the grade and run once.

By default the database checks read ``6_final.odb`` of a level where the
flow has written it, else ``3_place.odb``, and the simulations read
``6_final.v``, else a netlist that the script writes from the placed
database.

Checks
------

.. list-table:: Project checks
   :header-rows: 1
   :widths: 18 47 35

   * - target
     - what it does
     - limit
   * - ``check-scan-shift``
     - Traces every chain from ``scan_out[i]`` back to ``scan_in[i]`` in the
       netlist, through buffers, inverters, lockup latches and (at the top)
       the partition instances, and counts its flops and inversions. Each
       SDFH flop inverts, because it has only QN. With ``scan_en`` and
       ``test_mode`` high, Icarus shifts a random pattern through all chains
       at once. Both resets are then asserted, ``scan_en`` and ``test_mode``
       fall, the resets are released, and a short functional run follows:
       lanes ready, ``ord_committed`` at the horizon, eight reads that return
       0, and an add of 5 that commits and reads back.
     - every bit arrives at ``scan_out[i]`` exactly the chain length after
       it entered, inverted as traced; no scan-loaded state survives the
       reset (R8)
   * - ``check-reset-xstate``
     - Four-state Icarus run of the RTL from unknown flops and memories.
       Both resets are asserted at power-up and released at their minimum
       lengths (16 and 8 cycles), with ``div_align`` sampled high at edge 2.
       All lanes stay idle for 300 cycles, through the counter clear.
     - every ready and valid output known and low inside the resets from
       edge 6, where the AXI reset has taken effect; no ready, valid,
       ``axi_*resp`` or ``ord_committed`` output X or Z in any cycle after
       both resets end (R6, R8)
   * - ``check-reset-xstate-netlist``
     - The same run on the synthesized netlists of both levels with the kit
       cell models.
     - as above
   * - ``check-slvt``
     - Counts standard cells (taps, fillers and decaps aside) and SLVT cells
       in the partition and in the top's own logic. The whole block is the
       top's cells plus four times the partition's.
     - at most 35% at each level and over the block
   * - ``check-channels``
     - Measures from the placed partition instances the plain channels
       between stacked partitions and between a partition and the die edge.
       The spine is reported but not judged, because it holds the top's
       logic.
     - at most 10 um
   * - ``check-south-order``
     - Reads the pins whose shapes touch the south die edge, west to east,
       from the routed top database.
     - exactly the order in ``flow/pin_order/south_edge.order``
   * - ``check-read-latency``
     - Reads the bench's ``read_latency_max`` from the top's sign-off
       report (or a bench log).
     - 8 cycles as planned, and never more than 10
   * - ``check-ir-sum``
     - Adds the static drop of each rail (``drop/VDD``, ``drop/VSS`` of the
       ir check) of the partition's and the top's sign-off reports, once for
       ``dcs_partition`` and ``havelock_dcs`` and once for
       ``dcs_partition_900`` and ``havelock_dcs_900``. Each grade is summed
       from its own pair, because power rises with the clock, and a report
       whose configuration name is not the expected one fails.
     - at most 3% of the supply on each rail, at each grade
   * - ``check-spares``
     - Reads the database of each level and finds the spare cells by their
       ``spare_`` prefix. Reach is the Manhattan distance from the centre
       of each standard cell to the centre of the nearest spare of each
       kind (inverter, buffer, NAND2, NOR2, AOI22, OAI22, XOR2 and the scan
       flop). A standard cell is here every instance that is no spare,
       macro or partition and has a signal pin, so taps, fillers and
       decaps do not count. The clock pin of each spare flop is traced back
       through buffers and inverters to its root, which is ``clk`` at both
       levels and, for the register cluster beside ``u_axi_slave``, the
       output of ``u_clock_divider/u_axi_clk_buf``. The spare list of each
       level (instance, master, cluster, centre in um) is written to
       ``build/checks/spares_<level>.csv`` and is part of the hand-off
       set.
     - every standard cell within 20 um of a spare of each kind; each
       plain cluster with 2 INV, 2 BUF, 2 NAND2, 2 NOR2, 1 AOI22, 1 OAI22,
       1 XOR2, 1 SDFH and 1 TIELO, each register cluster with 4 NAND2,
       4 NOR2, 2 AOI22, 2 OAI22, 3 SDFH and 1 TIEHI instead; every input
       but a flop clock on a tie net of its own cluster, which no other pin
       and no port reaches and exactly one tie cell drives; outputs open;
       gates and tie cells ``dont_touch``; each flop clock at its root with
       no clock gate on the way; every spare placed inside the core area
   * - ``flat-timing``
     - Times both levels flat in OpenSTA with the top's SDC and the
       extracted parasitics of both levels, one corner a session at SS and
       FF: ``func`` at 850 MHz (``func``) and at 900 MHz (``func_900``),
       each against its grade's locked limits, and ``shift`` once, since
       both grades shift at 10 ns. Every session is given ``GRADE``.
     - setup and hold slack of at least 10 ps (``FLAT_MARGIN``), the base
       margin for a later metal-only change; ``GRADE`` set and in the SDC's
       table; a core clock no slower than the mode's clock in the limits;
       every output port timed
   * - ``check-port-budgets``
     - Measures each partition pin in the four placements in the flat
       design from the mean clock arrival over the instance's registers:
       the functional pins in ``func`` at each grade, the scan pins and
       ``scan_en`` in ``shift``, with a line for each ``scan_en`` pin.
     - the partition's budgets (plan, "Port budgets"): 600 ps in and out at
       850 MHz and 576 ps at 900 MHz, minimum -40 ps in and 0 out; 4.0 ns
       on the scan pins and ``scan_en``, minimum -10 ps in; every pin at
       least 10 ps inside
       each bound (``FLAT_BUDGET_MARGIN``)
   * - ``check-views``
     - Reads each level's hand-off LEF and each Liberty corner in OpenROAD
       around one instance in a wrapper with a port for each signal pin,
       then links the same Liberty with the wrapper netlist in OpenSTA
       alone. The top's Liberty is read at both grades, which makes nine
       sessions. The clock is on the wrapper's ``clk`` at the grade's
       period and every other port is at zero delay.
     - the outline of the freeze; signal pins on the named edges (top north
       and south, partition east); VDD and VSS on the named layers only
       (top M8 and M9); M1 to M7 (partition M1 to M6) obstructed over the
       block; the same pins in LEF and Liberty; an arc at every signal pin
       but the listed ones, which have none; paths found in both
       directions; each Liberty's library named for its view and corner
       (``havelock_dcs_900_slow``), so that one grade's view cannot stand
       in for the other's
   * - ``handoff``
     - Gathers the hand-off set of ``flow/handoff.tsv`` under
       ``build/handoff`` and writes its manifest.
     - every file present; every port budget verdict a pass, ``func`` at
       both grades

The floorplan check that CI runs already holds the placed top to the south
pin order and to the channel between each stacked pair. The two scripts here
repeat those measurements on the routed database, and the channel check also
covers the gaps to the die edge. The latency bound of 10 cycles is also a
goal of the top's sign-off configuration, so the script adds only the
planned value. The cell models of the ASAP7 platform are copied into the run
folder at run time, with their timing checks removed and one copy for each
threshold voltage. Flops and latches get 10 ps from clock to output there.
The clock buffers have no delay in these models, so without it a flop deep
in the top's tree sampled the new output of a partition flop nearer the
root in the same edge, and reads after the scan shift returned zeros.

Results
-------

``make signoff RELEASE=1`` (run M7 at commit 58e08cb, one uninterrupted
run from a clean clone) ran ``make -k checks`` on its own outputs for
release 1.2's layouts: the routed databases and final netlists of both
levels, whose stage digests equal those of the base rebuilt in run E4 (the
top's final DEF has the digest of release run M6), and its own sign-off
reports under the four base names. Every line equals M6's.

.. list-table:: Results of run M7 on release 1.2's layouts
   :header-rows: 1
   :widths: 26 50 24

   * - check
     - result
     - status
   * - scan shift, partition
     - 8 chains of 428 to 429 flops, 529 shift cycles, no wrong bit; ready
       after reset; reads 0; the add of 5 read back
     - pass
   * - scan shift, top
     - 38 chains of 304 to 429 flops (15,532), no wrong bit; reads after
       the reset 0; the add of 5 read back
     - pass
   * - four-state, RTL
     - ready and valid low from edge 6 in reset, no unknown control output
       in the 314 cycles after release
     - pass
   * - four-state, netlists
     - the same, on the final netlists of both levels
     - pass
   * - SLVT share
     - partition 14.76% of 30,630 cells, top's own 3.91% of 10,966, block
       13.87% of 133,486
     - pass
   * - channels
     - stacked channels 8.148 um, north pair 0.222 um below the die edge
     - pass
   * - south pin order
     - 255 pins on the routed top, 0 positions differ
     - pass
   * - read latency
     - 8 cycles (the bench of M7)
     - pass
   * - IR drop sum, 850 MHz
     - VDD 0.420% + 1.247% = 1.667%, VSS 0.413% + 1.853% = 2.266%
     - pass
   * - IR drop sum, 900 MHz
     - VDD 0.435% + 1.293% = 1.728%, VSS 0.427% + 1.920% = 2.347%
     - pass
   * - spares, partition
     - 36 clusters (3 register), 495 cells, 42 flops traced to ``clk``;
       every kind within 16.9 um of every cell (OAI22 worst)
     - pass
   * - spares, top
     - 32 clusters (2 register), 434 cells, 36 flops traced to their
       roots; every kind within 15.7 um (XOR2 worst)
     - pass
   * - flat timing
     - ``func`` SS setup +95.2 ps (850 MHz) and +29.8 ps (900 MHz),
       ``shift`` +4,579.7 ps; hold +13.0 ps at FF (worst of all), each at
       least 10 ps
     - pass
   * - port budgets
     - every pin of the four placements at both grades at least 10 ps over
       its limits; worst +28.0 ps over a minimum (scan input,
       ``u_part_sw/scan_in[5]``, FF), +33.3 ps in ``func``
     - pass
   * - views
     - both levels' LEF and each Liberty corner, the top's at both grades,
       read around one instance in OpenROAD and in OpenSTA
     - pass
   * - hand-off
     - every file of the set (42) and the manifest under ``build/handoff``,
       the stage digests and both spare lists among them
     - pass

An earlier netlist run found ``axi_bresp`` and ``axi_rresp`` unknown after
reset while the RTL run passed. The response register has no reset and is
loaded through its clock gate, whose enable is unknown in reset. Icarus took
the gated clock's change from 0 to X as a rising edge in the RTL run, and the
kit's flop model kept X. The outputs are now gated by ``axi_bvalid`` and
``axi_rvalid``. The RTL run alone is therefore not enough, and ``make
checks`` runs both.

Bad inputs
----------

.. list-table:: Bad inputs in ``tests/cases/checks``
   :header-rows: 1
   :widths: 32 40 28

   * - case
     - fault
     - failure seen
   * - ``scan_shift_gate_test_enable.tie``
     - test enable of every clock gate tied low
     - all 8 chains wrong
   * - ``scan_shift_flop_enable.tie``
     - ``SE`` of one flop in bucket 0's commit engine tied low
     - 1 chain wrong (101 of 101 bits)
   * - (no file)
     - netlist that does not exist
     - cannot read the netlist or database
   * - ``reset_xstate_divider.sv``
     - divider without ``div_align``, its flop stays unknown
     - every AXI ready and valid output not low in reset, and unknown
       after it
   * - ``slvt_share_swap.tcl``
     - every LVT cell of the partition swapped to its SLVT twin
     - partition 100%, block 94%
   * - ``channels_taller_die.tcl``
     - die 4 um taller, north pair moved up
     - stacked channels 12.148 um
   * - ``channels_wider_die.tcl``
     - die 12 um wider on the east
     - 12 um between the east pair and the die edge
   * - ``south_order_swap.tcl``
     - ``upd0_data[5]`` and ``upd1_data[5]`` trade places
     - positions 39 and 40 differ
   * - ``latency_nine.json``
     - ``bench_read_latency_max`` of 9
     - 9 cycles, the plan gives 8
   * - ``latency_missing.json``
     - no latency figure
     - gives no ``read_latency_max``
   * - ``ir_partition.json`` with ``ir_top_over.json``
     - VDD 0.52% and 2.55%
     - VDD sum 3.07%
   * - ``ir_partition.json`` with ``ir_top_missing.json``
     - the top's ir check has no measured drop
     - no measured ``drop/NET`` item
   * - ``ir_partition.json`` with ``ir_top_over.json``, summed as the
       900 MHz pair
     - an 850 MHz report given as the ``dcs_partition_900`` one
     - the report of ``dcs_partition``, not ``dcs_partition_900``
   * - ``spares_cluster_removed.tcl``
     - every cell and the tie net of the plain spare cluster nearest the
       partition's south-east corner removed
     - cells more than 20 um from a spare scan flop (61, worst 26.4 um, in
       CI at 914d1b7 on the placed partition)
   * - ``spares_tie_lost.tcl``
     - input A of the first spare NAND2 of a plain cluster moved to the
       tie-low net of another cluster
     - the input is not on a tie net of its own cluster

``make checks-cases`` runs all fifteen (about a minute) and fails when a
case passes or fails without its line. Note that the SLVT case clears
``dont_touch`` around each swap, because the spare gates would otherwise
stop it.

The views check and the hand-off have bad inputs of their own, cut from the
top's views at run time or named in ``tests/cases/checks``, which
``make handoff-cases`` runs. The first five failed as expected in runs M2,
M3 and M4. The case of the swapped grade is new in release 1.1.

.. list-table:: Bad inputs of the views check and the hand-off
   :header-rows: 1
   :widths: 32 40 28

   * - case
     - fault
     - failure seen
   * - ``views_drop_lef_pin.awk``
     - the top's LEF without ``div_align``
     - pins of the LEF and the Liberty differ
   * - ``views_drop_arcs.awk``
     - the top's slow Liberty without the arcs of ``div_align``
     - 1 signal pin has no timing arc
   * - ``views_supply_m8_only.awk``
     - the top's LEF without the M9 shapes of its supply pins
     - supply pin VDD has no shape on M9
   * - (no file)
     - a Liberty that does not exist, read in OpenSTA
     - missing input
   * - (no file)
     - the top's 850 MHz slow Liberty read as the 900 MHz one
     - holds the library ``havelock_dcs_slow``, not
       ``havelock_dcs_900_slow``
   * - ``handoff_missing.tsv``
     - a hand-off spec naming a file that does not exist
     - 1 of 2 files missing

Flat timing and the port budget check have bad inputs too, which ``make
flat-cases`` runs on the flat design's own netlists and parasitics, as
part of ``make signoff`` but not of CI.

.. list-table:: Bad inputs of flat timing and the port budgets
   :header-rows: 1
   :widths: 32 40 28

   * - case
     - fault
     - failure seen
   * - (cut at run time)
     - a partition SPEF that holds one net
     - drivers and loads without parasitics
   * - (no file)
     - a partition SPEF that does not exist
     - missing input
   * - ``flat_untimed_output.sdc``
     - the ``func`` SDC with ``rdr_data[0]`` cut from timing
     - 1 output port without a timed path (``rdr_data[0]``)
   * - ``port_budgets_tight.env``
     - partition budgets of 300 ps in and out
     - pin budgets missed
   * - ``port_budgets_scan_en.env``
     - ``scan_en`` alone in ``shift`` against an input maximum of 1,000 ps
     - 4 pin budgets missed
   * - (no file)
     - a slack margin of 5,000 ps at FF
     - under the 5000 ps margin
   * - (no file)
     - a budget margin of 200 ps
     - pin budgets missed
   * - (no file)
     - ``GRADE`` of 875
     - GRADE 875 is not one of 850 900
   * - (no file)
     - ``GRADE`` not set
     - GRADE is not set for the ``func`` run
   * - (no file)
     - the 850 MHz row timed against the 900 MHz limits
     - ``core_clk`` at 1176.5 ps is slower than the 1111.1 ps of the
       limits

The spare check
---------------

``check-spares`` is new in release 1.2. It fails on the layouts of run
M5, which hold no spare cells. In ``make signoff`` it has run on the routed
layouts of run S11 (P28 and top-16), where the partition passed with every
kind within 16.4 um and the top failed on one clock trunk buffer, 20.0 to
21.8 um from the spares where a grid row had been dropped, and on P30 on
its own (every kind within 17.0 um). The top now keeps every grid point,
and both levels passed in S14, M6 and M7 (results above). Before any clock
tree it was run on both levels placed with their spares:

.. list-table:: Worst reach on the placed levels (um)
   :header-rows: 1

   * - level
     - INV
     - BUF
     - NAND2
     - NOR2
     - AOI22
     - OAI22
     - XOR2
     - SDFH
   * - ``dcs_partition``
     - 16.2
     - 15.5
     - 15.0
     - 16.0
     - 15.9
     - 15.4
     - 15.0
     - 15.7
   * - ``havelock_dcs``
     - 15.5
     - 15.0
     - 15.4
     - 16.0
     - 15.9
     - 16.1
     - 17.2
     - 16.5

Both bad cases failed as expected on the partition. The clock trace through
a built tree was tried on the ungated flops of run M5's routed databases
(474 in the partition, 193 on ``clk`` and 17 on ``axi_clk`` at the top),
which all reach their roots, while the gated flops stop at their clock
gates, and it passed on the spare flops of S11 at both levels.

Checks of the metal-only change
-------------------------------

Release 1.2.1 is built from spares on the final databases of release 1.2,
and every used spare keeps its ``spare_`` name. The change's script writes,
for each level, the list of spares that it used, a tab-separated file with
one row per cell under the header line::

   instance	master	cluster	role

The role is free text (``decode NOR``, ``MORE flop``). The spare check and
the floorplan check read this list from ``SPARES_USED``. Without it, or with
an empty value, no spare is used, which is how both run on release 1.2.

.. list-table:: Make variables of the change's checks (``flow/checks.mk``)
   :header-rows: 1
   :widths: 36 64

   * - variable
     - default
   * - ``CHECK_PARTITION_ECO_DB``
     - ``build/dcs_partition_eco1/results/6_final.odb``
   * - ``CHECK_TOP_ECO_DB``
     - ``build/havelock_dcs_eco1/results/6_final.odb``
   * - ``CHECK_PARTITION_ECO_NETLIST``
     - ``build/dcs_partition_eco1/results/6_final.v``
   * - ``CHECK_TOP_ECO_NETLIST``
     - ``build/havelock_dcs_eco1/results/6_final.v``
   * - ``CHECK_PARTITION_ECO_USED``
     - ``build/dcs_partition_eco1/results/spares_used.tsv``
   * - ``CHECK_TOP_ECO_USED``
     - ``build/havelock_dcs_eco1/results/spares_used.tsv``

.. list-table:: Targets of the change
   :header-rows: 1
   :widths: 26 74

   * - target
     - what it runs
   * - ``check-spares-eco``
     - the spare check on both changed databases with their lists
   * - ``check-scan-shift-eco``
     - the scan shift simulation on both changed netlists, the top's with
       the changed partition
   * - ``floorplan-check-eco``
     - the floorplan check on both changed databases with their lists, then
       the bad inputs in ``tests/cases/floorplan_eco``
   * - ``checks-eco-cases``
     - the bad inputs of the spare check and the scan shift on the changed
       databases and netlists

A used spare must be a spare of that level, of the listed master and
cluster, and must have at least one input other than a flop clock off its
cluster's tie nets (a tie cell counts as used where its net reaches a pin of
no free spare). Used cells keep the clock and placement tests and skip the
tie, open-output and ``dont_touch`` tests. A used tie cell's net may leave
the cluster. Reach is measured to free spares only. The free list keeps its
name and columns (``build/checks_eco1/spares_<level>_eco1.csv`` under
``make eco-checks``), and the used
spares go to a separate file beside it
(``spares_<level>_eco1_used.csv``), with the role as a sixth column. A spare
that is off its tie net but not on the list still fails as before.

In the floorplan check a used spare flop is a scan flop. Its SI, SE and D
must be off its cluster's tie nets, its SE must be on a net that drives SE
of other scan flops, and the chain trace must pass through it, so the
chain lengths and the count of scan flops on the chains include it and the
count of spare flops apart leaves it out. The check leaves fillers and
decaps out of the utilization, because it reads the routed database here
(release 1.2's placed databases hold none, so their figures do not change).

The scan shift script needed no change. It takes every chain's length and
inversion from its own trace of the netlist and assumes no count of flops
or spares, so the lengthened spine chain is shifted at its new length.

.. list-table:: Bad inputs of the change's checks
   :header-rows: 1
   :widths: 32 40 28

   * - case
     - fault
     - failure seen
   * - (no file)
     - the top read without its list
     - inputs of the used gates not on a tie net
   * - ``spares_used_unlisted.tcl``
     - the first used gate left off the partition's list
     - its input not on a tie net of its cluster
   * - ``spares_used_idle.tcl``
     - a free NOR2 of a used spare's cluster added to the list
     - listed as used, but every pin still on its tie net
   * - ``spares_used_not_spare.tcl``
     - a standard NAND2 added to the list
     - listed as used, but not a spare
   * - ``scan_shift_eco_flop_enable.tie``
     - SE of the spare flops beside ``u_regs`` tied low at the top
     - 1 chain wrong
   * - ``floorplan_eco/top_used_flop_off_chain.tcl``
     - the used flop cut out of its chain again
     - 0 of 1 used spare flops on a chain
   * - ``floorplan_eco/top_used_flop_enable_tied.tcl``
     - SE of the used flop back on its tie net
     - 1 scan or data pin on a tie net
   * - ``floorplan_eco/top_used_list_missing.tcl``
     - the top read without its list
     - 3 scan or data pins off their tie net

The cases need a used flop in the top's list and a used gate in the
partition's list.

Before the change's databases existed, the targets were run on copies of
release 1.2's final databases in which two spare gates of the ``u_regs``
register cluster were rewired at each level (NAND2 input A to a register
output, its output to NOR2 input A) and, at the top, the cluster's first
spare flop was stitched between ``u_regs/lane_drops[59]`` and
``u_regs/lane_drops[63]`` with SE on their scan enable and D from the NOR2.

.. list-table:: The change's checks on the rewired copies
   :header-rows: 1
   :widths: 30 52 18

   * - check
     - result
     - status
   * - spares, partition
     - 2 used, 493 free; every kind within 16.9 um of every cell
     - pass
   * - spares, top
     - 3 used, 431 free, 36 flop clocks traced; every kind within 15.7 um
     - pass
   * - floorplan, partition
     - 3,426 scan flops on 8 chains of 428 to 429, 62.8% utilization
       routed
     - pass
   * - floorplan, top
     - 1,829 scan flops on 6 chains of 304 to 306 with the used flop, 35
       spare flops apart
     - pass
   * - scan shift, partition
     - 8 chains of 428 to 429 flops, no wrong bit
     - pass
   * - scan shift, top
     - 38 chains of 304 to 429 flops (15,533), no wrong bit
     - pass

Every bad input above failed as expected on the same copies.

On the changed layouts of run M7 (``make eco-checks``), with each level's
list of used spares:

.. list-table:: The change's checks in run M7
   :header-rows: 1
   :widths: 30 52 18

   * - check
     - result
     - status
   * - spares, partition
     - 50 used, 445 free; worst reach 16.9 um (OAI22), as in release 1.2
     - pass
   * - spares, top
     - 18 used, 416 free; worst reach 15.7 um (XOR2), as in release 1.2
     - pass
   * - floorplan, partition
     - 3,429 scan flops on 8 chains of 428 to 430 with the three flags, 3
       of 3 used spare flops on a chain
     - pass
   * - floorplan, top
     - 1,829 scan flops on 6 chains of 304 to 306 with ``MORE``, 1 of 1
       used spare flops on a chain, no hop between clock trees without a
       lockup latch
     - pass
   * - scan shift, both levels
     - 8 partition chains and 38 block chains, no wrong bit
     - pass
   * - four-state reset, RTL and netlists; SLVT share; channels; south pin
       order; read latency; IR sum at both grades
     - as in release 1.2 (IR sum 1.67% VDD and 2.27% VSS at 850 MHz, 1.73%
       and 2.35% at 900 MHz)
     - pass
   * - bad inputs of the change
     - the eight cases above, each failing with its line
     - pass

Before the rule that a cluster keeps its last spare of each kind, the
check failed on run E2's layouts, where the change had taken every NAND2,
NOR2 and OAI22 of the partition's ``dcs_part_regs`` cluster (worst reach
22.0 um) and the spine's last OAI22 near ``dcs_regs`` (20.4 um).
