Havelock-DCS releases
=====================

Release 1.2.1
-------------

Release 1.2.1 of ``havelock_dcs`` is release 1.2 with three register
fixes made in metal only, from the spares of release 1.2, at both levels.
It is the design at commit 58e08cb as built and signed off by run M7, one
uninterrupted ``make signoff RELEASE=1`` from a clean clone, which builds
release 1.2 and then the change, and CI passed on the same commit. Under
the release bars the four change names (``dcs_partition_eco1``,
``dcs_partition_eco1_900``, ``havelock_dcs_eco1``,
``havelock_dcs_eco1_900``) give SIGNOFF PASS with ``frozen``, ``equiv``
and ``rtl`` among the checks, as do release 1.2's four names on the base.
The project's own checks, flat timing, the port budgets and the slack
comparison with the base pass on the changed layouts at both grades.

Changes since 1.2
~~~~~~~~~~~~~~~~~

- ``ERROR_INFO``: ``VALID`` (bit 31) and a new ``MORE`` (bit 28) are
  write-1-to-clear, and ``MORE`` marks a drop that was not captured. The
  reason: software that read the capture and then cleared it lost a drop
  captured between the two, and a drop that was not captured left no mark.
- ``RING_HWM``: a write of any value loads the bucket's ring occupancy. The
  reason: software can measure the peak of an interval without a core
  reset.
- Counter access: ``CNT_INDEX``, ``CNT_DATA_LO`` and ``CNT_DATA_HI`` each
  carry a flag that core reset clears and a load sets, and a counter
  command or a read that needs an unloaded register answers SLVERR with no
  effect. This mends a fault of release 1.2, whose core reset cleared the
  three registers while the AXI side ran on: a counter command after the
  reset answered OKAY and acted on counter 0 of bucket 0 with cleared
  data, and a counter read split by the reset gave halves of two values.
- The RTL and testbench change through ``eco/rtl.patch`` and
  ``eco/bench.patch``, applied by ``make eco-sources`` to a copy under
  ``build/eco1``. ``rtl/``, ``tb/`` and ``tests/cases/`` stay those of
  release 1.2, so ``make`` still builds release 1.2.
- The change in metal: ``make eco`` rewires spares on each level's final
  database of release 1.2 (``flow/*/eco1.tcl``), routes only the changed
  nets with every other net held (``flow/scripts/eco_route.tcl``), and
  runs the flow's final report, GDS merge and views on the result. No cell
  is added, removed, moved or resized.
- The spare and floorplan checks read each level's list of used spares,
  which they count as used and leave out of the free list and the reach
  figure, and the hand-off set gives the used spares apart.

Spares used and layers changed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition uses 50 spares (35 of them for the counter access flags) and
the spine 18 (plan, section "Spares used"), each cluster keeping its last
spare of a kind. ``MORE`` is a spare flop of the ``dcs_regs`` register
cluster, stitched into a spine chain at a scan net that drives one SI
alone, through two spare buffers, so that chain grows by one flop. The three flags
are spare flops of the ``dcs_part_regs`` cluster and of bucket 0's
statistics cluster, stitched the same way into the partition's chains.

.. list-table:: Layers of the change
   :header-rows: 1

   * - level
     - routed on
     - changed
     - held unchanged (frozen table)
   * - ``dcs_partition``
     - M1 to M4
     - M1 to M4, V1 to V3
     - M5, M6, V4, V5
   * - ``havelock_dcs``
     - M1 to M3
     - M1 to M4, V1 to V3 (M4 where rerouted nets ran before)
     - M5 to M9, V4 to V8

Both LEF files are byte-equal to release 1.2's, so pins and obstructions
are as the other level uses them.

Margins
~~~~~~~

.. list-table:: Margins of release 1.2.1 (run M7, ps)
   :header-rows: 1

   * - figure
     - release 1.2 (M6)
     - release 1.2.1 (M7)
   * - partition setup, 850 / 900 MHz; hold
     - +65.3 / +23.9, +13.0
     - +65.4 / +24.0, +13.0
   * - top setup, 850 / 900 MHz; hold
     - +163.2 / +132.0, +14.4
     - +157.4 / +124.0, +14.4
   * - flat ``func`` setup at SS, 850 / 900 MHz; hold
     - +95.2 / +29.8, +13.0
     - +95.1 / +29.7, +13.0
   * - partition pins over their budget minimum
     - +28.0 (scan), +33.3 (functional)
     - +27.7 (scan), +32.5 (functional), +172.0 (``scan_en``)
   * - largest move of an untouched endpoint, partition
     -
     - -7.7 setup (452.9 ps left), -3.1 hold (50.7 ps left)
   * - largest move of an untouched endpoint, top
     -
     - -12.0 setup (416.7 ps left), +6.0 hold
   * - worst changed endpoint, setup at SS 900 MHz / hold at FF
     -
     - partition +29.7 / +13.7, top +116.4 / +16.2

Where the base had under 100 ps of slack, no untouched endpoint moved by
more than 4.4 ps. The two hold figures of the changed endpoints are new
scan hops, a flag's or ``MORE``'s QN into the next chain flop's SI.

Known weaknesses of the change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A tapped net is rerouted whole, so the change alters M4 and V3 where the
  tapped nets ran in release 1.2, although its own wiring stays on M1 to M3
  at the top. M5 and everything above stay as released.
- The route step keeps the changed nets clear of violations that the
  detailed router does not see against held wires (corner spacing and
  end-of-line rules) by checking the spliced design with every net regular
  and routing again around each marker, and from the fourth round it also
  routes again the held nets that a marker names. The partition took eight
  check rounds, 86 minutes at 8 threads, and 19 held nets were routed
  again, two of them clock leaf nets (run M7).
- ``MORE`` and the three counter access flags are on the ungated clock,
  so they draw clock power in every cycle.
- A refused read returns 0 because core reset clears each counter access
  register on the same edge as its flag; the read data is not forced to 0
  on a refusal.
- The counter access flags' logic spreads over twelve plain clusters
  around ``dcs_part_regs``, because every cluster keeps its last spare of a
  kind.
- The change's sign-off configurations repeat the settings of the base's
  common files (power sources, scan, crossings, port budgets), because the
  base's configurations stay as released and an included file cannot be
  overridden.
- The partition's ``scan_out[4]`` lost 81 ps of setup at SS (347 to 266
  ps), because one address tap is a hold buffer on the chain that ends
  there.

Hand-off set of release 1.2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-handoff`` gathers the set under ``build/handoff_eco1`` with a
manifest that names each file, its level, run M7 and commit 58e08cb, and
gives its size and SHA-256. M7's manifest is kept as
``runs/handoff_eco1_M7.tsv``. It
holds the files of release 1.2's set, taken from the changed databases,
flat timing and budgets, and each level's used spares in a list of their
own beside the free ones. Two files of release 1.2's set are not in it:
the stage digests, which cover release 1.2's layouts only, and the record
of ``make check-views``, which reads release 1.2's views around one
instance and was not run on the change's. The change's LEFs are checked
byte-equal to release 1.2's instead. The integration notes say which
views a chip built with release 1.2 takes again.

Release 1.2
-----------

Release 1.2 of ``havelock_dcs`` is the design at commit 914d1b7 as built and
signed off by run M6, one uninterrupted ``make signoff RELEASE=1`` from a
clean clone, on which CI also passed. It is release 1.1 made ready for a
later change in metal only: both levels carry spare cells, and every
timing figure keeps at least 10 ps of setup and hold slack. Function, RTL,
testbench, outlines, south pin order, read latency and both speed grades
are those of release 1.1, which stays buildable from its commit c79b07a.
At 850 MHz (``dcs_partition``, ``havelock_dcs``) and at 900 MHz
(``dcs_partition_900``, ``havelock_dcs_900``) each level gives SIGNOFF
PASS under the release bars, with nothing open, and the project's own
checks, the spare reach check among them, flat timing, the partition port
budgets, the reading of the views and the hand-off set pass at both grades
on the same outputs. The figures are in the README and the run records.

Changes since 1.1
~~~~~~~~~~~~~~~~~

- Spare clusters at both levels, made after global placement and after the
  scan stitch by ``flow/scripts/place_spares.tcl``: a plain cluster of 13
  cells (two inverters, two buffers, two NAND2, two NOR2, an AOI22, an
  OAI22, an XOR2, a scan flop and a tie-low cell) on a grid of about 16 um,
  and a register cluster of 22 cells beside each register block
  (``dcs_part_regs`` and each bucket's statistics in the partition,
  ``dcs_regs`` and ``dcs_axi_slave`` in the spine). Inputs are tied inside
  the cluster and outputs are open. Gates and ties are ``dont_touch``, and
  each flop is a sink of the ungated clock of its area. The reason: a
  change after tape-out can use only cells that are already placed.
- The scan stitch skips ``spare_*`` flops, and the floorplan check in CI
  counts them apart, with SI, SE and D on their cluster's tie net. The
  reason: spares made before the stitch would lose their tie to a chain,
  and spares made after it failed the check that every scan flop is on a
  chain.
- ``make check-spares`` reads each level's final database and fails where
  a cell lies more than 20 um (Manhattan) from a spare of any kind, or a
  spare lost its tie, ``dont_touch``, clock or place. It writes each
  level's spare list, which the hand-off set carries.
- Hold is repaired in both modes. After the functional repair, the tree's
  database is repaired for hold under the ``shift`` constraints in a
  session of its own, and the functional timing of the result is
  reported. The reason: the flow timed ``func`` alone and left +2.5 ps on a
  scan input in the partition and +0.6 ps on ``scan_en`` at the top.
- The top's flow times and repairs ``scan_en``, whose hold it cut before.
- The top's flow treats the partition port budgets as hold targets: each
  partition input must arrive 20 ps after its budget minimum once the
  flow's 22 ps margin is met, and each output is timed as if it changed at
  the partitions' mean clock arrival. The reason: the budget check reads
  the arrival at the partition pin, which only the top's wire sets.
- Repair margins: 22 ps of hold at the top, 18 ps in the partition in
  both modes, 10 ps of setup in the partition, and at the register files'
  clock pins 4 ps more hold and 30 ps more setup uncertainty (flow
  constraints only). The reasons: at 15 ps sign-off read 9.3 ps at FF on a
  scan hop (run P29), a 22 ps margin for the whole partition took 3,200
  hold buffers and overflowed global routing (run P26), and at 900 MHz the
  ring's write enable missed setup by 9.0 ps in sign-off while the flow
  read over 10 ps on it (run P28).
- The partition's repair aims 30% under the slew limit, since a buffer in
  the ring drove 75 loads at 0.328 ns at FF against 0.32 ns (run P30).
- In the partition's flow ``scan_en`` arrives with the clock, since its
  setup counts only in ``shift``.
- Sign-off holds ``setup_slack_ns`` and ``hold_slack_ns`` to at least 10
  ps at both levels and grades as goals, flat timing requires 10 ps at SS
  and FF in every mode and grade, and the port budget check 10 ps at every
  partition pin.
- The README's pictures are drawn from the final databases by
  ``make pictures``: the block with its partitions, register files, spine
  cells, pin bands, spare clusters and power straps, and the partition.

Cost of the spares
~~~~~~~~~~~~~~~~~~

.. list-table:: Spare cells (run M6)
   :header-rows: 1

   * - level
     - clusters
     - cells
     - area
   * - ``dcs_partition``
     - 36 (3 register)
     - 495 (42 flops)
     - 57.8 um2 (1.4% of its cells)
   * - ``havelock_dcs`` (spine)
     - 32 (2 register)
     - 434 (36 flops)
     - 50.4 um2 (3.1% of its cells)

Across the block the spares are 2,414 cells and 281.6 um2. The routed
partition fills 62.8% of its core (54.7% in standard cells), against 60.7%
(52.1%) in release 1.1, with the larger hold repair counted. The spares
draw 0.22 mW at 850 MHz and 0.23 mW at 900 MHz on the workload, nearly all
of it at the spare flops' clock pins (sign-off's power of each instance, at
TT), not counting the clock buffers that drive them. The block draws
210.3 mW at 850 MHz and 218.0 mW at 900 MHz, 0.9 mW more than release 1.1,
each register file counted with its Liberty power plus 3 mW.

.. list-table:: Margins of release 1.2 (run M6, ps)
   :header-rows: 1

   * - figure
     - release 1.1 (M5)
     - release 1.2 (M6)
   * - partition setup, 850 / 900 MHz
     - +79.0 / +13.6
     - +65.3 / +23.9
   * - partition hold, every mode and corner
     - +2.5
     - +13.0
   * - top setup, 850 / 900 MHz
     - +153.6 / +114.2
     - +163.2 / +132.0
   * - top hold
     - +0.6
     - +14.4
   * - flat ``func`` setup at SS, 850 / 900 MHz
     - +81.0 / +15.6
     - +95.2 / +29.8
   * - flat hold, every mode, SS and FF
     - +9.0
     - +13.0
   * - partition pins over their budget minimum
     - +0.7 (scan input)
     - +28.0 (scan input), +33.3 (functional input), +41.6 (output)

Hand-off set
~~~~~~~~~~~~

``make handoff`` gathers the set under ``build/handoff`` with a manifest
that names each file, its level, run M6 and commit 914d1b7:

- ``havelock_dcs``: GDS with the partitions merged, LEF, Liberty at slow,
  typical and fast for each grade, final netlist, SPEF of the top's own
  nets, SDC for ``func`` and ``shift`` (both grades, ``GRADE`` selects),
  and the spine's spare list;
- ``dcs_partition``: GDS, LEF, Liberty at three corners, final netlist,
  SPEF, SDC for ``func`` and ``shift``, and the partition's spare list;
- the block: the south-edge pin order, the partition port budgets of both
  grades (the SDC by mode and the table measured in the four placements),
  the flat timing summary with the worst setup and hold paths of each mode,
  corner and grade, and the stage digests.

The integration notes describe each view, how ``GRADE`` is set, how the
clock is modelled in the timing views, how the copies are placed, and what
a later metal-only change keeps.

Assumptions
~~~~~~~~~~~

- The register files have a typical view only, used at every corner with a
  10% derate each way on arcs and checks. Every timing figure and every arc
  through them is an estimate.
- The IR figures assume VDD bumps at (25 + 50i, 25 + 50j) um and VSS bumps
  at (50i, 50j) um in the block's frame in R0, each with a 16 um pad. The
  drop must be measured again on the chip's own bump map.
- Power counts each register file with its Liberty power plus 3 mW.
- The 10 ps margins rest on a change that moves slack by up to about 7 ps.
  A change that reroutes much more than its own nets can move more.

Known weaknesses
~~~~~~~~~~~~~~~~

- Counter access across a core reset is faulty. Core reset clears
  ``CNT_INDEX``, ``CNT_DATA_LO`` and ``CNT_DATA_HI`` while the AXI side
  runs on, and nothing tells software. A counter command after the reset
  answers OKAY and acts on counter 0 of bucket 0 (a counter write writes
  0 there), and a counter read split by the reset returns a high half of 0
  with OKAY. Release 1.2.1 carries the mend. On release 1.2 no order of
  accesses avoids the fault, because a core reset can fall between any two
  accesses of the sequence and nothing shows it afterwards. Writing the
  registers just before each command only narrows it.
- The partition keeps the least hold margin, +13.0 ps at FF between two
  registers of the forwarding window on two leaves of one gated tree. A
  change there has 3 ps over the 10 ps that the plan sets aside.
- A spare flop, once used, is a functional register on the ungated clock.
  A change that needs a gated register must gate its enable in logic.
- The spare clusters serve small changes of control logic. A change wider
  than a cluster's gates near one spot, or one that needs a datapath
  width of new flops, needs spares from several clusters and longer wires.
- The reach check measures from cell centre to cell centre and counts
  every cell with a signal pin. It does not check that a spare's free
  routing tracks suffice for a given change.
- The flow's constraints carry margins that sign-off's do not (more setup
  and hold uncertainty at the register files, the partition budgets as hold
  targets at the top). They are written in the flow's own SDC files and
  never reach the hand-off SDC.
- Repeatability was shown on machines of this kind, under other CPU sets,
  folders and sessions, not on a machine of another kind.
- In the top's timing views the AXI4-Lite arcs carry the divided clock's
  latency as a fixed source latency, so the pessimism of the common clock
  path is kept, and the chip needs a two-cycle multicycle path on them. The
  views of both grades differ only in their names, because no arc depends
  on the period.
- The views were read around one instance in OpenROAD and OpenSTA only,
  not in a chip context. No chip-level DRC, LVS or IR analysis was run.
- Mutants that survive the bench: two at the top and one in the partition,
  each redundant or allowed by the read rule, as the verification note
  gives. The skid buffer case relies on the credit round trip and the lane
  turn after a reset to fill the second entry, which the bench cannot see.
- ``axi_rdata`` may change while ``axi_rvalid`` is low, and the bench does
  not check what it holds then.
- ``reset_axi`` passes at the bench seed that sign-off runs (1) but fails
  at seeds 3, 5, 6, 7 and 8. At seeds 3, 5 and 7 the reference model drops
  a counter write sequence cut by an AXI reset whose write the design still
  carried out, and at 6 and 8 a ``SCRATCH`` read after the AXI reset
  differs from the model, which has not been diagnosed. This was found by a
  probe with other seeds and is not mended.
- The partition holds 27,703 cells against an estimate of 24,000 at the
  smallest forwarding window allowed.
- The whole design was built and checked in R0; MY presents the south pin
  order from east to west.
- A 9-line Liberty list is repeated between ``scripts/flat_timing.tcl`` and
  ``scripts/report_endpoints.tcl``.
