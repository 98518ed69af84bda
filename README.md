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

![Routed top, run M4](runs/havelock_dcs_route.png)

## Status

Release 1.0.1, commit 1458e3c, run M4. Both levels give SIGNOFF PASS
under the release bars, with nothing open, in run M4: one uninterrupted
`make signoff RELEASE=1` from a clean clone of commit 1458e3c, which
built both levels to GDS, ran `signoff run --release` at each level, the
project's own checks, flat timing, the port budget check, the top's views
and their reading, the stage digests and `make handoff` (1 h 36 min). The
die-area goals at both levels pass. CI passed on the same commit. The RTL
is that of release 1.0 (commit b0c20ad, run M3).

Changes since 1.0, each in the release note (`doc/release.rst`):

- The top's layout repeats between hosts. Release 1.0 rebuilt on another
  machine (run R1) routed the top differently, and its setup slack moved by
  21.9 ps, because the detailed router follows database identifiers that
  earlier repairs reuse in a host-dependent order. The globally routed
  database is now read back from its DEF in name order before detailed
  routing. Builds under other CPU sets, folders and environments give the
  same DEF at every stage (runs X1/X2, Y1/Y2, Z1/Z2, Z4/Z5 and M4 against
  Z4; record top-12). Each run now records a SHA-256 of every stage's DEF
  (`make stage-digests`, in the hand-off set).
- The core reset synchronizer stands at the foot of the spine, by the lane
  pins it gates, so the 230 um wire whose slack followed the route left the
  top's worst path: setup +167.1 ps against +63.7 ps in 1.0.
- The testbench now catches the four mutants that survived in 1.0, and the
  interface note states that `rdr_data` holds while `rdr_valid` is low.

How far a figure can move between hosts: not at all in the runs that show
it. With the read-back, every stage digest of the top was equal in each
pair of builds under different conditions, and the partition repeated M3
in every run, R1 included. Before it, the top's setup slack took +63.7,
+85.6 and +95.8 ps for one commit (M3, R1, H1b) and its hold +10.7 to
+10.9 ps. The databases still differ in freed identifiers up to the clock
tree, where the layouts agree, so a host that changed a placement or tree
decision would show in the digests; none did.

Every figure below comes from M4 at commit 1458e3c unless another run is
named. Sign-off's lock check has no lock to compare in a clone outside the
project folder; `signoff lock` in the working checkout gives LOCK PASS on
the limits that M4 used. The run records are in `runs/`.

Closed:

- Specification, review table, protocol models, reference model, RTL and
  testbench. All twelve bench runs, mutants (top 28 of 30, partition 29 of
  30; every control mutant at both levels), coverage and gate-level runs
  pass at both levels, and CI runs the RTL ones.
- `dcs_partition`: SIGNOFF PASS under the release bars.
- `havelock_dcs`: SIGNOFF PASS under the release bars, fed at the assumed
  bump sites.
- Flat timing at SS and FF in `func` and `shift`; one set of partition port
  budgets holds in all four placements; SLVT share, channels, south pin
  order, read latency, IR sum, scan shift and four-state runs at both
  levels.
- Hand-off: GDS, LEF, Liberty at three corners, netlist, SPEF and SDC of
  both levels, the partition budgets, the south pin order, the flat timing
  reports and the stage digests, with a manifest (`make handoff`); each
  level's views read around one instance in OpenROAD and OpenSTA (`make
  check-views`).
- RTL frozen at commit 3ada7c9; one change since, with its reason from a
  report (the unread tag pins, commit 0edf3aa). See the plan's RTL freeze
  section.

Open: none. The assumptions and known weaknesses are listed in the release
note: the IR figures rest on an assumed bump map, figures through the
register files rest on their typical-only view, some hold margins are thin
(+4.2 ps at a partition output minimum in the port budgets, +7.9 ps in flat timing, +8.2 ps in the partition, +9.7 ps at the top), repeatability was shown on this machine only, and the
top's AXI4-Lite arcs carry a fixed divider latency.

## Targets

| target | limit | measured (run M4) |
|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1,176 ps | partition setup +38.8 ps; top setup +167.1 ps |
| hold at FF (and all corners) | 0 ps | partition +8.2 ps; top +9.7 ps |
| flat setup and hold, SS and FF, func and shift | 0 ps | setup +38.8 ps, hold +7.9 ps (worst of the four) |
| partition port budgets in all four placements | 600 ps in and out, input minimum -40 ps (func); 4.0 ns, scan input minimum -10 ps (shift) | every pin passes at SS and FF (worst +4.2 ps, output minimum) |
| throughput, keys spread | 2 updates and 1 read a cycle | 2.000 and 1.000 (bench `workload`) |
| throughput, one hot key | 1 commit a cycle | 1.000 (bench `hotkey`) |
| read latency | 8 planned, 10 at most | 8 cycles, north and south pairs |
| outlines at the RTL freeze | `die_area_um2` 9,426.9 to 9,427.0 and 46,032.0 to 46,032.2 | 85.158 x 110.700 um (9,427), 200.340 x 229.770 um (46,032) |
| partition outline | 1.3:1, 54% start | 1.30:1, 54.0% of the synthesized area (run P05) |
| partition cells | about 24,000 | 27,703 at `FWD_DEPTH` = 8 (15% over, the smallest window allowed) |
| top's own cells | about 16,000 | 6,553 after synthesis, 8,907 placed |
| plain channels | at most 10 um | 8.148 um |
| SLVT share | at most 35% | partition 15.80%, top 4.85%, block 15.01% |
| static IR drop per rail | 3% (0.6% partition, 2.4% top) | partition 0.42% VDD, 0.41% VSS; top 1.24%, 1.85%; sum 1.66%, 2.26% |
| clock pin slew at TT | 60 ps | partition 26.7 ps; top 31.2 ps |
| south pin order | committed order | 255 pins, 0 out of place |
| scan | chains at most 600 flops, within 10% | partition 8 chains of 428 to 429; spine 6 chains of 304 to 305; all 38 chains of the block shifted clean |
| mutants, coverage | sign-off bars; 90% lines and branches | top 28 of 30 and 20 of 20 control, partition 29 of 30 and 20 of 20; 99.8% lines, 99.0% branches (top) |
| partition sign-off | SIGNOFF PASS | PASS, release (28 passed) |
| top sign-off | SIGNOFF PASS | PASS, release (29 passed) |
| layout repeat between hosts | the same build on any host | every stage digest equal in each pair of builds under other conditions (Z4/Z5, M4 against Z4) |

Figures through the register files rest on their typical-only view with a
10% derate and are estimates. Power (209 mW for the block on the workload)
counts each register file with its Liberty power plus 3 mW.

## Documents

- `doc/plan.rst`: the specification, with the data flow, the pipeline, the
  clocking, both floorplans and the derived sizes and margins.
- `doc/interface.rst`: ports and registers, fully enough to verify from.
- `doc/integration.rst`: views, placing the copies, clocking of the AXI
  master, resets, budgets, scan and power for the chip team.
- `doc/release.rst`: release 1.0.1, what changed since 1.0, its hand-off
  set, assumptions and known weaknesses.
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
make test         # signoff --only lock,design,bench,mutants,coverage at both levels
make ci           # test, partition and top flow through placement, early checks, floorplan and own checks
make model        # both protocol models (outside CI, about 5 minutes)
make signoff      # both levels to GDS, sign-off of each, own checks, flat timing, budgets, views, hand-off
make signoff RELEASE=1 RUN_NAME=M4   # the same with the release bars; compares with runs/signoff.csv
make handoff      # the hand-off set and its manifest under build/handoff, after make signoff
make stage-digests   # SHA-256 of each stage's DEF at both levels, build/digests/stages.tsv
```

The test command is `make test`. CI (`.ci/run`) runs `make ci-function` and
`make ci-flow` side by side.
