# Havelock-DCS

Havelock-DCS is the deferred-commit state-update serializer of one stateful
match-action stage of a switch NPU. Packet threads post counter and state
updates out of order on two lanes, each tagged with a 12-bit sequence
number. The block holds every update until the ordering unit's horizon shows
that no earlier sequence number can still arrive, and then commits it to one
of 2,048 64-bit counters, so each key's updates commit in sequence order. A
read lane returns a counter with every commit already made, and AXI4-Lite
gives access to status, statistics and the counters.

The design is built in ASAP7 at 850 MHz: four instances of one hardened
partition (`dcs_partition`, two buckets and six register files each) around
a spine that holds the top's own logic (`havelock_dcs`).

![Routed top, run top-9](runs/havelock_dcs_route.png)

## Status

The design is not signed off. Both levels have been taken once through the
whole flow to GDS and through sign-off, and every miss stands in
`signoff/pending` with its figure. Figures below come from the runs named
in each row, all built from the frozen RTL of commit 3ada7c9. Flow fixes
committed after those runs (see Open) have not been rebuilt yet. The run
records are in `runs/`.

Closed:

- Specification, review table, protocol models, reference model, RTL and
  testbench. All twelve bench runs pass at both levels, mutants and
  coverage pass at both levels, and CI runs them.
- Both levels placed at 850 MHz within 5% of the period, then routed with
  positive setup and hold slack at every corner and mode in sign-off, and
  flat across both levels at SS and FF (run F1).
- `FWD_DEPTH` set to 8 from the cell count.
- RTL frozen at commit 3ada7c9 (see the plan's RTL freeze section). The
  partition's whole sign-off run gives SIGNOFF OPEN (run S6, two listed
  misses).

Open:

- Partition static IR drop is over its share (listed). M5 straps at 1.8 um
  give 0.40% in our own analysis (run P20), not yet measured by sign-off.
- Top: clock pin slew at TT in the `clocks` check, slew at
  16 scan enable pins, one unbuffered scan input (listed; flow fixes made,
  not yet rebuilt). The top was built on partition views older than the
  final partition run, so `levels` is open.
- The partition lane carries 16 tag pins that the partition does not read
  (listed).
- Partition port budgets: flat setup and hold pass, but the partition's
  own 600 ps budgets miss on the scan pins and by up to 22 ps on the
  minimum of the lane inputs (run F1, listed).
- The top's scan shift, four-state netlist and `make flat-timing` runs
  trip on a name shared by a lockup latch and its net in the top-9 netlist;
  the flow names them apart since, and waits for the rebuild (listed).
- The top has not had a whole sign-off run with its bench, coverage,
  mutants and gate-level runs; those ran at the partition level (S6) on the
  same top bench.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1,176 ps | partition setup +78.0 ps; top setup +84.7 ps | S5; top-9 |
| hold at FF (and all corners) | 0 ps | partition +6.6 ps; top +5.9 ps | S5; top-9 |
| flat setup and hold, SS and FF, func and shift | 0 ps | setup +79.8 ps, hold +5.9 ps (worst of the four) | F1 |
| partition port budgets in all four placements | 600 ps in and out | miss: scan pins up to -151.5 ps, lane input minimum -22.2 ps at FF | F1 |
| throughput, keys spread | 2 updates and 1 read a cycle | 2.000 and 1.000 | bench `workload` |
| throughput, one hot key | 1 commit a cycle | 1.000 | bench `hotkey` |
| read latency | 8 planned, 10 at most | 8 cycles, north and south pairs | bench `workload`, `check-read-latency` |
| partition outline | 1.3:1, 54% start | 85.158 x 110.70 um (1.30:1), 54.0% of the synthesized area | P02, P05 |
| partition cells | about 24,000 | 27,704 at `FWD_DEPTH` = 8 (15% over, the smallest window allowed) | P02, S5 |
| top's own cells | about 16,000 | 6,582 after synthesis | top-4 |
| plain channels | at most 10 um | 8.148 um | `check-channels` on top-9 |
| SLVT share | at most 35% | partition 15.9%, top 7.0%, block 15.2% | `check-slvt` on P19, top-9 |
| static IR drop per rail | 3% (0.6% partition, 2.4% top) | partition 1.85% VDD, 1.29% VSS (over its share); top 0.70%, 0.84%; sum 2.54%, 2.13% | S5; top-9; `check-ir-sum` |
| south pin order | committed order | 255 pins, 0 out of place | `check-south-order` on top-9 |
| mutants | sign-off bars | pass at both levels | CI, S6 |
| coverage | 90% lines and branches | 99.8% lines, 99.0% branches (top) | CI |
| partition whole sign-off | SIGNOFF PASS | SIGNOFF OPEN, 25 groups pass, ir and structure listed | S6 |
| top sign-off | SIGNOFF PASS | slack, drc, lvs, ir and 16 more pass; clocks, electrical, levels open | top-9 |

Figures through the register files rest on their typical-only view with a
10% derate and are estimates.

## Documents

- `doc/plan.rst`: the specification, with the data flow, the pipeline, the
  clocking, both floorplans and the derived sizes and margins.
- `doc/interface.rst`: ports and registers, fully enough to verify from.
- `doc/integration.rst`: views, clocking of the AXI master, resets, pins
  and power for the chip team.
- `doc/design_review.rst`: the review table and the test or run of each row.
- `doc/verification.rst`: the testbench, its runs and what each covers.
- `doc/models.rst`: the protocol models.
- `doc/checks.rst`: the project's own checks and their results.
- `runs/`: the run table and records.

## Tools

The project needs the installed tools of this machine kind: `signoff` (the
project's sign-off command, required; only its SIGNOFF PASS is signed off),
OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout, `jq`, and Rumur (Debian package
`rumur`) for `make model`.

## Commands

```
make test        # signoff --only lock,design,bench,mutants,coverage at both levels
make ci          # test, partition and top flow through placement, early checks, floorplan and own checks
make model       # both protocol models (outside CI, about 5 minutes)
make signoff     # both levels to GDS, sign-off of each, the own checks, the hand-off views
make handoff     # copies GDS, LEF, Liberty, netlist, SPEF, SDC and the pin order to build/handoff
```

The test command is `make test`. CI (`.ci/run`) runs `make ci-function` and
`make ci-flow` side by side.
