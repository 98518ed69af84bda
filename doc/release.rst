Havelock-DCS release 1.1
========================

Release 1.1 of ``havelock_dcs`` is the design at commit c79b07a as built and
signed off by run M5, one uninterrupted ``make signoff RELEASE=1`` from a
clean clone, on which CI also passed. It is one layout in two speed grades.
At 850 MHz (``dcs_partition``, ``havelock_dcs``) and at 900 MHz
(``dcs_partition_900``, ``havelock_dcs_900``) each level gives SIGNOFF PASS
under the release bars, with nothing open, and the project's own checks,
flat timing, the partition port budgets, the reading of the views and the
hand-off set pass at both grades on the same outputs. The figures are in
the README and the run records. The RTL and the testbench are those of
release 1.0.1.

Changes since 1.0.1
-------------------

- A 900 MHz grade. Each SDC holds both grades in one table at its top (core
  clock 1111.1 ps, AXI4-Lite clock 2222.2 ps, lane inputs 444 ps, read data
  and lane ``ready`` 558 ps, ordering unit 605 ps, AXI4-Lite 888 ps, partition
  ports 576 ps), and ``GRADE`` selects the row. The flow builds at 900 MHz.
  Release 1.0.1's layout missed 900 MHz by 31.6 ps inside the partition (run
  B1): the ring's read address, the bucket horizon register and one C1
  register, all in bucket 0. Synthesis, placement and repair working to the
  faster clock closed every class with no change of RTL or floorplan (run
  P24), for 196 more cells in each partition.
- The register file's setup and hold checks carry the same 10% derate as its
  delays, at both grades. This cost 5.0 ps of setup and 3.0 ps of hold on
  release 1.0.1's partition.
- The ``shift`` mode leaves ``scan_en`` free at both levels, so sign-off now
  times the scan enable tree to every SE pin of the scan flops and clock
  gates (3,470 in a partition, 1,862 at the top), which a constant left
  untimed in both modes. The functional D paths of the capture cycle were
  already timed in ``shift`` (runs C1 to C4).
- Sign-off, flat timing, the port budgets, the IR sum and the top's views
  run at both grades. The 900 MHz configurations run the power workload at
  1.1111 ns.
- Release 1.0.1 rebuilt in a later session (run R2) equals M4 at every stage
  of both levels.

Power on the workload: 209.4 mW at 850 MHz and 217.1 mW at 900 MHz
for the block (run M5, each register file with its Liberty power plus
3 mW).

Hand-off set
------------

``make handoff`` gathers the set under ``build/handoff`` with a manifest
that names each file, its level, run M5 and commit c79b07a:

- ``havelock_dcs``: GDS with the partitions merged, LEF, Liberty at slow,
  typical and fast for each grade (the 900 MHz views with the 900 MHz
  divided clock), final netlist, SPEF of the top's own nets, SDC for
  ``func`` and ``shift`` (both grades, ``GRADE`` selects);
- ``dcs_partition``: GDS, LEF, Liberty at three corners, final netlist,
  SPEF, SDC for ``func`` and ``shift``;
- the block: the south-edge pin order, the partition port budgets of both
  grades (the SDC by mode and the table measured in the four placements),
  the flat timing summary with the worst setup and hold paths of each mode,
  corner and grade, and the stage digests.

The integration notes describe each view, how ``GRADE`` is set, how the
clock is modelled in the timing views, and how the copies are placed.

Assumptions
-----------

- The register files have a typical view only, used at every corner with a
  10% derate each way on arcs and checks. Every timing figure and every arc
  through them is an estimate.
- The IR figures assume VDD bumps at (25 + 50i, 25 + 50j) um and VSS bumps
  at (50i, 50j) um in the block's frame in R0, each with a 16 um pad. The
  drop must be measured again on the chip's own bump map.
- Power counts each register file with its Liberty power plus 3 mW.

Known weaknesses
----------------

- Hold margins are thin: +0.6 ps at the top in ``shift`` at FF
  (``scan_en`` to ``u_regs/part_reg_req[0]``), +2.5 ps inside the partition
  (``scan_in[3]`` in ``shift`` at FF), +0.7 ps at a partition scan input minimum in the port
  budgets (``u_part_ne/scan_in[7]``, SS), +7.5 ps at a partition output
  minimum (``u_part_sw/cmt_pointer[8]``, SS) and +9.0 ps in flat timing (FF). All pass. The flow times
  ``func`` alone, so it sees neither the scan inputs' -10 ps minimum at the
  partition pin nor the scan enable's paths under the test clocks, and does
  not repair them.
- Setup at 900 MHz keeps +13.6 ps inside the partition, on the register
  file's derated write check, and the margin rests on its typical-only view.
- Repeatability was shown on machines of this kind, under other CPU sets,
  folders, HOME, environment sizes and sessions (R2), not on a machine of
  another kind. The databases still differ in freed identifiers up to the
  clock tree; the layouts agree there and the read-back makes them equal.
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
- The partition holds 27,703 cells against an estimate of 24,000 at the
  smallest forwarding window allowed.
- The whole design was built and checked in R0; MY presents the south pin
  order from east to west.
