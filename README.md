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

![Routed top, run top-11](runs/havelock_dcs_route.png)

## Status

Both levels give SIGNOFF PASS on the outputs of one `make signoff` run
(M1), built from a clean clone to GDS: the partition in runs S7 and S8 and
the top in run top-11, with the partition's GDS merged into the top's. The
project's own checks pass on the same outputs, flat timing across both
levels passes in both modes at SS and FF, and one set of partition port
budgets holds in all four placements (run F5). No item is pending.
M1 was stopped, fixed and resumed several times, and its last steps (S8,
F5) were rerun one target at a time after the partition's scan input
minimum changed, so an uninterrupted `make signoff` from a clean clone at
the final commit has not been run yet. Figures below come from M1 at commit
f35b312 and from S8 and F5 at commit 99f07d8. The run records are in
`runs/`.

Closed:

- Specification, review table, protocol models, reference model, RTL and
  testbench. All twelve bench runs, mutants, coverage and gate-level runs
  pass at both levels, and CI runs the RTL ones.
- `dcs_partition`: SIGNOFF PASS, 26 groups (S7). The static drop fits its
  0.6% share after the M5 straps were set by the macro channels (P23).
- `havelock_dcs`: SIGNOFF PASS, 28 groups (top-11), fed at the bump sites;
  clock pin slew fixed by leaf buffers near their sinks.
- Flat timing at SS and FF in `func` and `shift`; the port budgets in all
  four placements;
  SLVT share, channels, south pin order, read latency, IR sum, scan shift
  and four-state runs at both levels.
- RTL frozen at commit 3ada7c9; one change since, with its reason from a
  report (the unread tag pins, commit 0edf3aa). See the plan's RTL freeze
  section.

Open:

- An uninterrupted `make signoff` from a clean clone at the final commit.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1,176 ps | partition setup +38.8 ps; top setup +63.7 ps | S7; top-11 |
| hold at FF (and all corners) | 0 ps | partition +8.2 ps; top +10.9 ps | S8; top-11 |
| flat setup and hold, SS and FF, func and shift | 0 ps | setup +38.8 ps, hold +3.0 ps (worst of the four) | F5 |
| partition port budgets in all four placements | 600 ps in and out, input minimum -40 ps (func); 4.0 ns, scan input minimum -10 ps (shift) | every pin passes at SS and FF (worst +9.8 ps) | F5 |
| throughput, keys spread | 2 updates and 1 read a cycle | 2.000 and 1.000 | bench `workload`, top-11 |
| throughput, one hot key | 1 commit a cycle | 1.000 | bench `hotkey`, top-11 |
| read latency | 8 planned, 10 at most | 8 cycles, north and south pairs | top-11, `check-read-latency` |
| partition outline | 1.3:1, 54% start | 85.158 x 110.70 um (1.30:1), 54.0% of the synthesized area | P02, P05 |
| partition cells | about 24,000 | 27,703 at `FWD_DEPTH` = 8 (15% over, the smallest window allowed) | S7 |
| top's own cells | about 16,000 | 6,553 after synthesis | top-11 |
| plain channels | at most 10 um | 8.148 um | `check-channels`, M1 |
| SLVT share | at most 35% | partition 15.8%, top 4.9%, block 15.0% | `check-slvt`, M1 |
| static IR drop per rail | 3% (0.6% partition, 2.4% top) | partition 0.42% VDD, 0.41% VSS; top 1.24%, 1.85%; sum 1.66%, 2.26% | S7; top-11; `check-ir-sum` |
| clock pin slew at TT | 60 ps | partition 26.7 ps; top 32.9 ps | S7; top-11 |
| south pin order | committed order | 255 pins, 0 out of place | `check-south-order`, M1 |
| scan | chains at most 600 flops, within 10% | partition 8 chains of 428 to 429; spine 6 chains of 304 to 305; all 38 chains of the block shifted clean | `check-scan-shift`, M1 |
| mutants, coverage | sign-off bars; 90% lines and branches | pass at both levels; 99.8% lines, 99.0% branches (top) | S7; top-11; CI |
| partition sign-off | SIGNOFF PASS | PASS | S7, S8 |
| top sign-off | SIGNOFF PASS | PASS | top-11 |

Figures through the register files rest on their typical-only view with a
10% derate and are estimates. Power (209 mW for the block on the workload)
counts each register file with its Liberty power plus 3 mW.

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
