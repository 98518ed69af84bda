Havelock-DCS release 1.0.1
==========================

Release 1.0.1 of ``havelock_dcs`` is the design at commit 1458e3c as
built and signed off by run M4, one uninterrupted ``make signoff
RELEASE=1`` from a clean clone, on which CI also passed. Both levels give
SIGNOFF PASS under the release bars, with nothing open, and the project's
own checks, flat timing, the partition port budgets, the reading of the
views and the hand-off set pass on the same outputs. The figures are in the
README and the run records. The RTL is that of release 1.0.

Changes since 1.0
-----------------

- The top's layout no longer depends on the host. Release 1.0 rebuilt on
  another machine (run R1) gave the same placement and tree but another
  route, and the top's setup slack moved by 21.9 ps. The cause is in the
  tool: repairs reuse freed database identifiers in an order that follows
  the host, and the detailed router takes objects in database order. The
  globally routed database is now read back from its DEF in name order
  before detailed routing, and two builds under different CPU sets,
  folders and environments give the same databases from there on (run
  records, top-12).
- ``make stage-digests`` records the SHA-256 of each stage's DEF at both
  levels, in ``make signoff`` and in the hand-off set, so that a rebuild
  shows at which stage it parts from this release.
- The core reset synchronizer stands at the foot of the spine, by the lane
  pins whose ``ready`` and ``valid`` it gates, instead of at the north end.
  Its 230 um wire was the top's worst path and the one whose slack followed
  the route. The top's setup slack is now +167.1 ps (+63.7 ps in 1.0).
- Flow settings that follow from the move: the repair after placement sees
  ``test_mode``'s constant nets, the flow's constraints give the AXI4-Lite
  inputs a hold check on the core clock as in ``shift`` and the scan inputs
  15 ps more hold, and repair buffers nets to 70% of the slew limit. None
  of these changes a sign-off constraint.
- The testbench catches the four mutants that survived in 1.0 (the second
  skid entry, the ring's own slot and slot 126 of the next ring's search,
  and the ``rdr_`` clock gate). The interface note now states that
  ``rdr_data`` holds while ``rdr_valid`` is low.

Hand-off set
------------

``make handoff`` gathers the set under ``build/handoff`` with a manifest
that names each file, its level, run M4 and commit 1458e3c:

- ``havelock_dcs``: GDS with the partitions merged, LEF, Liberty at slow,
  typical and fast, final netlist, SPEF of the top's own nets, SDC for
  ``func`` and ``shift``;
- ``dcs_partition``: GDS, LEF, Liberty at three corners, final netlist,
  SPEF, SDC for ``func`` and ``shift``;
- the block: the south-edge pin order, the partition port budgets (its SDC
  by mode and the table measured in the four placements), the flat timing
  summary with the worst setup and hold paths of each mode and corner, and
  the stage digests.

The integration notes describe each view, how the clock is modelled in the
timing views, and how the copies are placed.

Assumptions
-----------

- The register files have a typical view only, used at every corner with a
  10% derate each way. Every timing figure and every arc through them is an
  estimate.
- The IR figures assume VDD bumps at (25 + 50i, 25 + 50j) um and VSS bumps
  at (50i, 50j) um in the block's frame in R0, each with a 16 um pad. The
  drop must be measured again on the chip's own bump map.
- Power counts each register file with its Liberty power plus 3 mW.

Known weaknesses
----------------

- Hold margins are thin in places: +4.2 ps at a partition output minimum in the port budgets (``u_part_se/cmt_pointer[11]``, SS), +7.9 ps in flat timing (``shift``, FF), +8.2 ps inside the partition (FF) and +9.7 ps at the top (FF, a scan hop in ``u_ingress``). All pass.
- Repeatability was shown on one machine, under other CPU sets, folders,
  HOME and environment sizes, not on a second machine. The databases still
  differ in freed identifiers up to the clock tree; the layouts agree there
  and the read-back makes them equal. A host that changed a placement or
  tree decision would show in the stage digests.
- In the top's timing views the AXI4-Lite arcs carry the divided clock's
  latency as a fixed source latency, so the pessimism of the common clock
  path is kept, and the chip needs a two-cycle multicycle path on them.
- The views were read around one instance in OpenROAD and OpenSTA only,
  not in a chip context. No chip-level DRC, LVS or IR analysis was run.
- Mutants that survive the bench: two at the top and one in the partition,
  each redundant or allowed by the read rule, as the verification note
  gives. The skid buffer case relies on the credit round trip and the lane
  turn after a reset to fill the second entry, which the bench cannot see,
  so a change of pipeline depth could leave it short without a failure.
- ``axi_rdata`` may change while ``axi_rvalid`` is low, and the bench does
  not check what it holds then.
- The flow's own constraints give ``scan_en`` a lane input budget so that
  its tree is built and timed, and the flow's report shows a setup miss on
  it at one clock gate. Sign-off holds ``scan_en`` constant in both modes,
  so the path does not exist there.
- The partition holds 27,703 cells against an estimate of 24,000 at the
  smallest forwarding window allowed.
- The whole design was built and checked in R0; MY presents the south pin
  order from east to west.
