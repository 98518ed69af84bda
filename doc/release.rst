Havelock-DCS release 1.0
========================

Release 1.0 of ``havelock_dcs`` is the design at commit b0c20ad as built and
signed off by run M3, one uninterrupted ``make signoff RELEASE=1`` from a
clean clone, on which CI also passed. Both levels give SIGNOFF PASS under
the release bars, with nothing open, and the project's own checks, flat
timing, the partition port budgets and the reading of the views pass on the
same outputs. The figures are in the README and the run records. Commits
after b0c20ad change documents only.

Hand-off set
------------

``make handoff`` gathers the set under ``build/handoff`` with a manifest
that names each file, its level, run M3 and commit b0c20ad:

- ``havelock_dcs``: GDS with the partitions merged, LEF, Liberty at slow,
  typical and fast, final netlist, SPEF of the top's own nets, SDC for
  ``func`` and ``shift``;
- ``dcs_partition``: GDS, LEF, Liberty at three corners, final netlist,
  SPEF, SDC for ``func`` and ``shift``;
- the block: the south-edge pin order, the partition port budgets (its SDC
  by mode and the table measured in the four placements), and the flat
  timing summary with the worst setup and hold paths of each mode and
  corner.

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

- Hold margins are thin in two places: +3.0 ps in flat timing (``shift``,
  FF) and +8.2 ps inside the partition (FF). Both pass.
- In the top's timing views the AXI4-Lite arcs carry the divided clock's
  latency as a fixed source latency, so the pessimism of the common clock
  path is kept, and the chip needs a two-cycle multicycle path on them.
- The views were read around one instance in OpenROAD and OpenSTA only,
  not in a chip context. No chip-level DRC, LVS or IR analysis was run.
- Mutants that survive the bench: five at the top and two in the
  partition, each listed with its reason in the verification note. One of
  them (slot 126 of the next ring in the partition's search) is a case that
  the bench sets up but has not been seen to reach.
- The partition holds 27,703 cells against an estimate of 24,000 at the
  smallest forwarding window allowed.
- The whole design was built and checked in R0; MY presents the south pin
  order from east to west.
