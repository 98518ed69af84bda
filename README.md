# Havelock-DCS

Havelock-DCS is the deferred-commit state-update serializer of one stateful
match-action stage of a switch NPU. Packet threads post counter and state
updates out of order on two lanes, each tagged with a 12-bit sequence
number. The block holds every update until the ordering unit's horizon shows
that no earlier sequence number can still arrive, and then commits it to one
of 2,048 64-bit counters, so each key's updates commit in sequence order. A
read lane returns a counter with every commit already made, and AXI4-Lite
gives access to status, statistics and the counters.

The design is built in ASAP7 in two speed grades from one layout, 850 MHz
and 900 MHz: four instances of one hardened partition (`dcs_partition`, two
buckets and six register files each) around a spine that holds the top's
own logic (`havelock_dcs`).

![Havelock-DCS as built in run S14 (P31 and top-18) with spare cells: four partitions, their register files, the spine cells, spare clusters, pins and power mesh](runs/havelock_dcs.png)

## Status

Release 1.2.1 changes three registers in metal only, from the spares of
release 1.2, at both levels: `ERROR_INFO` write-1-to-clear with a new
`MORE` bit, `RING_HWM` reloaded by a write, and a loaded flag for each of
`CNT_INDEX`, `CNT_DATA_LO` and `CNT_DATA_HI`, which mends the counter
access fault of release 1.2 given below. Run E5 (the change's steps on
the base rebuilt from commit 800e402, whose top equals M6 bit for bit;
route step at commit e5f02d4, run record E5) gives SIGNOFF
PASS for `dcs_partition_eco1`, `dcs_partition_eco1_900`,
`havelock_dcs_eco1` and `havelock_dcs_eco1_900`, and the change's own
checks, flat timing, port budgets and slack comparison pass at both
grades. No cell is added, removed, moved or resized. Release 1.2.1 is not
declared: its release run M7, one uninterrupted `make signoff RELEASE=1`
from a clean clone, has not been made.

Release 1.2, commit 914d1b7, run M6, is the current release. Both levels
give SIGNOFF PASS under the release bars at both grades, with nothing
open: `dcs_partition` and `havelock_dcs` at 850 MHz, `dcs_partition_900`
and `havelock_dcs_900` at 900 MHz, all four on the same outputs of run M6,
one uninterrupted `make signoff RELEASE=1` from a clean clone of commit
914d1b7. Every own check passes at both grades, the spare reach check
among them. CI passed on the same commit. The targets table below gives
its figures.

Release 1.2 as declared keeps a fault in counter access across a core
reset. Core reset clears `CNT_INDEX`, `CNT_DATA_LO` and `CNT_DATA_HI` while
the AXI side runs on, so a counter command after the reset answers OKAY and
acts on counter 0 of bucket 0 with the cleared data, and a counter read
split by the reset returns halves of two values with OKAY. Release 1.2.1
carries the mend: an access that needs a register not loaded since core
reset answers SLVERR with no effect (interface note, "Registers"). The
release note gives what software must do on release 1.2.

Release 1.2 is release 1.1 made ready for a later change in metal only.
Function, RTL, testbench, outlines, south pin order, read latency and both
grades are unchanged, and release 1.1 stays buildable from its commit
c79b07a. What changed:

- Spare clusters at both levels, made after the scan stitch on a grid of
  about 16 um, with register clusters beside the register blocks
  (`flow/scripts/place_spares.tcl`). The stitch skips them and CI's
  floorplan check counts them apart.
- `make check-spares` holds every cell within 20 um (Manhattan) of a spare
  of each kind and checks ties, `dont_touch`, clock sinks and places. It
  writes each level's spare list into the hand-off set, and fails on a
  database with one cluster taken out and on a spare input moved off its
  tie net.
- Hold is repaired in both modes (a `shift` session after the tree),
  `scan_en` is timed at the top, and the partition port budgets are hold
  targets of the top's flow.
- Sign-off, flat timing and the port budget check require 10 ps of setup
  and hold slack everywhere.
- The pictures, drawn from the final databases by `make pictures`.

Against release 1.1 (M5), measured in M6:

| figure | release 1.1 (M5) | release 1.2 (M6) |
|---|---|---|
| partition setup, 850 / 900 MHz | +79.0 / +13.6 ps | +65.3 / +23.9 ps |
| partition hold, every mode and corner | +2.5 ps | +13.0 ps |
| top setup, 850 / 900 MHz; hold | +153.6 / +114.2, +0.6 ps | +163.2 / +132.0, +14.4 ps |
| flat `func` setup SS, 850 / 900 MHz; hold | +81.0 / +15.6, +9.0 ps | +95.2 / +29.8, +13.0 ps |
| worst partition pin over its budget minimum | +0.7 ps (scan input) | +28.0 ps (scan input), +33.3 ps (functional) |
| spare clusters, cells, area | none | partition 36, 495, 57.8 um2; spine 32, 434, 50.4 um2 |
| partition cell area, routed utilization | 3,942.9 um2, 60.7% | 4,143.5 um2, 62.8% |
| block power, 850 / 900 MHz | 209.4 / 217.1 mW | 210.3 / 218.0 mW (spares 0.22 / 0.23 mW) |

Open:

- The 10 ps margins rest on a change that moves slack by up to about 7 ps.
  Release 1.2.1's change moved an untouched endpoint by 12.0 ps where 416.7
  ps were left, and by at most 4.4 ps where under 100 ps were left (run
  E5).
- The known weaknesses of the release note (`doc/release.rst`): the IR
  figures rest on an assumed bump map, figures through the register files
  rest on their typical-only view, and repeatability was shown on machines
  of one kind only.

### Release 1.2.1 (signed off in run E5, not declared)

What changed (release note `doc/release.rst`, plan section "Metal-only
change (release 1.2.1)"):

- `ERROR_INFO` bits 31 (`VALID`) and 28 (`MORE`) are write-1-to-clear;
  `MORE` marks a drop that was not captured. A write of any value to
  `RING_HWM` loads the bucket's ring occupancy. The interface note gives
  every same-cycle meeting and what release 1.2 did.
- Counter access: core reset marks `CNT_INDEX`, `CNT_DATA_LO` and
  `CNT_DATA_HI` not loaded, and a counter command or read that needs an
  unloaded register answers SLVERR with no effect. Three spare flops hold
  the flags in each partition.
- RTL, reference model and testbench change only through `eco/rtl.patch`
  and `eco/bench.patch`, which make applies to a copy under `build/eco1`.
  The bench runs the three new tests (`error_info`, `ring_hwm`,
  `counter_access`) after `errors`, `axi` and `reset_core` in the same
  runs, since sign-off allows twelve runs. `counter_access` covers cases A,
  B and C of the fault in every partition and fails with 134 errors on the
  RTL without the mend.
- `make eco`: spares rewired on each level's released database
  (`flow/*/eco1.tcl`), only the changed nets routed with every other net
  held (`flow/scripts/eco_route.tcl`), then the flow's final report, GDS
  and views. Held nets that a check marker names from the fourth check
  round on are routed again with the changed nets (19 in the partition in
  E5, two of them clock leaf nets; none at the top). `make signoff` builds
  the base and then the change.
- Spares used: 50 in the partition and 18 in the spine, from the register
  clusters beside the changed logic and the plain clusters nearest each
  gate's inputs, each cluster keeping its last spare of a kind. `MORE` and
  the three flags are spare flops stitched into chains.
- Layers changed: M1 to M4 and V1 to V3 at both levels (the change routes
  on M1 to M4 in the partition and M1 to M3 at the top, and the nets it
  reroutes ran on M4 before); M5 and everything above as released, which
  sign-off's `frozen` check holds.

| figure | release 1.2 (M6) | release 1.2.1 (E5) |
|---|---|---|
| partition setup, 850 / 900 MHz; hold | +65.3 / +23.9, +13.0 ps | +65.4 / +24.0, +13.0 ps |
| top setup, 850 / 900 MHz; hold | +163.2 / +132.0, +14.4 ps | +157.4 / +124.0, +14.4 ps |
| flat `func` setup SS, 850 / 900 MHz; hold | +95.2 / +29.8, +13.0 ps | +95.1 / +29.7, +13.0 ps |
| worst partition pin over its budget minimum | +28.0 ps (scan), +33.3 ps (func) | +27.7 ps (scan), +32.5 ps (func); `scan_en` +172.0 ps |
| largest move of an untouched endpoint, setup / hold | | partition -7.7 / -3.1 ps; top -12.0 / +6.0 ps (at most 4.4 ps where the base had under 100 ps) |
| worst slack of a changed endpoint, setup (SS, 900 MHz) / hold (FF) | | partition +29.7 / +13.7 ps; top +116.4 / +16.2 ps |
| spare reach after the change, worst kind | partition 16.9 um, spine 15.7 um | partition 16.9 um, spine 15.7 um |
| cells added, removed, moved, resized; nets rerouted (sign-off) | | 0, 0, 0, 0; partition 115, top 40 |
| block power, 850 MHz | 210.3 mW | 210.3 mW |

Open:

- The release run M7 and CI on its commit; then release 1.2.1 is declared,
  with the change's hand-off manifest from M7. The E5 sign-off ran the four
  names from two clones that share one build folder, so its `lock` check
  was not applicable there; `signoff lock` in the project passed.
- `reset_axi` fails at bench seeds 3, 5, 6, 7 and 8 (sign-off runs seed 1),
  on release 1.2's bench and on the change's. At seeds 3, 5 and 7 the
  reference model drops a counter write sequence cut by an AXI reset whose
  write the design still carried out, so a later read of that key is
  reported wrong; at seeds 6 and 8 a `SCRATCH` read after the AXI reset
  differs from the model, which has not been diagnosed. Seen by a probe
  with other seeds, not yet mended.
- The largest move of an untouched endpoint, -12.0 ps of setup at the
  top's `u_regs/core_resp[1]` (416.7 ps of slack left), is more than the
  7 ps that the base's margins assume. Where the base had under 100 ps of
  slack no endpoint moved by more than 4.4 ps, and every endpoint keeps
  over 10 ps in sign-off.
- The two clock leaf nets that the partition's route laid again move the
  clock arrival of their sinks, which sign-off and the slack comparison
  time; the comparison counts their endpoints as untouched.

Closed in earlier releases and unchanged since:

- Specification, review table, protocol models, reference model, RTL and
  testbench. All twelve bench runs, mutants (top 28 of 30, partition 29 of
  30; every control mutant at both levels), coverage and gate-level runs
  pass at both levels, and CI runs the RTL ones.
- The 900 MHz grade from the same layout, with the register file's checks
  derated and `scan_en` timed in `shift`.
- Flat timing at SS and FF in `func` at both grades and in `shift`; one set
  of partition port budgets for each grade holds in all four placements;
  SLVT share, channels, south pin order, read latency, IR sum at both
  grades, scan shift and four-state runs at both levels.
- Hand-off: GDS, LEF, Liberty at three corners (the top's for each grade),
  netlist, SPEF and SDC of both levels, the spare lists, the partition
  budgets, the south pin order, the flat timing reports of both grades and
  the stage digests, with a manifest (`make handoff`); each level's views
  read around one instance in OpenROAD and OpenSTA (`make check-views`).
- RTL frozen at commit 3ada7c9; one change since, with its reason from a
  report (the unread tag pins, commit 0edf3aa).

## Targets

The first measured column is release 1.2 (run M6 at commit 914d1b7, whose
sign-off figures equal those of the record run S14). The second is release
1.2.1 on its changed layouts (run E5, with the route step of commit
e5f02d4), which is not declared.

| target | limit, 850 MHz | limit, 900 MHz | measured (run M6) | measured, release 1.2.1 (run E5) |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1,176.5 ps | 1,111.1 ps | partition setup +65.3 / +23.9 ps; top +163.2 / +132.0 ps (850 / 900 MHz) | partition +65.4 / +24.0 ps; top +157.4 / +124.0 ps |
| hold at FF (and all corners) | 0 ps | 0 ps | partition +13.0 ps; top +14.4 ps | partition +13.0 ps; top +14.4 ps |
| flat setup and hold, SS and FF, func and shift | 0 ps | 0 ps | setup +95.2 / +29.8 ps (func SS, 850 / 900 MHz), hold +13.0 ps (worst of all) | setup +95.1 / +29.7 ps, hold +13.0 ps |
| margin for a later change (release 1.2) | 10 ps setup and hold at sign-off, in flat timing and at every partition pin | same | every figure in the three rows above and the budget row below over 10 ps | every figure in the three rows above and the budget row below over 10 ps |
| port delays: lanes in, read data and `ready` out, ordering unit, AXI4-Lite | 470, 590, 640, 940 ps | 444, 558, 605, 888 ps | in each SDC's grade table (sign-off `sdc` check) | the same SDCs (sign-off `sdc` check) |
| partition port budgets in all four placements | 600 ps in and out, input minimum -40 ps (func); 4.0 ns, scan input minimum -10 ps (shift) | 576 ps (func); shift as at 850 MHz | every pin passes at SS and FF with 10 ps over; worst +28.0 ps over a minimum (`u_part_sw/scan_in[5]`, FF), +33.3 ps in func (`u_part_se/upd1_data[26]`); `scan_en`, measured from run E4 on the rebuilt base, at least +172.0 ps over its minimum (`u_part_ne`, FF) and 1,399.0 ps inside its maximum | every pin passes at SS and FF with 10 ps over; worst +27.7 ps (`u_part_sw/scan_in[5]`, FF), +32.5 ps in func (`u_part_se/upd1_data[26]`); `scan_en` at least +172.0 ps over its minimum (`u_part_ne`, FF) and 1,402.8 ps inside its maximum |
| spare cells | a spare of each kind within 20 um (Manhattan) of every cell | same | partition 36 clusters, 495 cells, worst 16.9 um; spine 32 clusters, 434 cells, worst 15.7 um | 50 used in the partition, 18 in the spine; the free ones within 16.9 um and 15.7 um |
| throughput, keys spread | 2 updates and 1 read a cycle | same | 2.000 and 1.000 (bench `workload`) | 2.000 and 1.000 |
| throughput, one hot key | 1 commit a cycle | same | 1.000 (bench `hotkey`) | 1.000 |
| read latency | 8 planned, 10 at most | same | 8 cycles, north and south pairs | 8 cycles |
| outlines at the RTL freeze | `die_area_um2` 9,426.9 to 9,427.0 and 46,032.0 to 46,032.2 | same | 85.158 x 110.700 um (9,427), 200.340 x 229.770 um (46,032) | unchanged (`frozen` outline) |
| partition outline | 1.3:1, 54% start | same | 1.30:1, 54.0% of the synthesized area (run P05) | unchanged |
| partition cells | about 24,000 | same | 27,703 at `FWD_DEPTH` = 8 (15% over, the smallest window allowed); 30,630 placed | no cell added, removed, moved or resized |
| top's own cells | about 16,000 | same | 6,553 after synthesis, 10,966 placed | no cell added, removed, moved or resized |
| plain channels | at most 10 um | same | 8.148 um | 8.148 um |
| SLVT share | at most 35% | same | partition 14.76%, top 3.91%, block 13.87% | partition 14.76%, top 3.91%, block 13.87% |
| static IR drop per rail | 3% (0.6% partition, 2.4% top) | same | 850 MHz: partition 0.42% VDD, 0.41% VSS, top 1.25%, 1.85%, sum 1.67%, 2.27%; 900 MHz: sum 1.73%, 2.35% | 850 MHz: sum 1.67% VDD, 2.27% VSS; 900 MHz: 1.73%, 2.35% |
| clock pin slew at TT | 60 ps | same | partition 24.2 ps; top 36.3 ps | partition 24.3 ps; top 36.3 ps |
| south pin order | committed order | same | 255 pins, 0 out of place | 255 pins, 0 out of place |
| scan | chains at most 600 flops, within 10% | same | partition 8 chains of 428 to 429; spine 6 chains of 304 to 305; all 38 chains of the block shifted clean | partition 8 chains of 428 to 430 (three flags); spine 6 chains of 304 to 306 (`MORE`); all 38 chains of the block shifted clean |
| mutants, coverage | sign-off bars; 90% lines and branches | same | top 28 of 30 and 20 of 20 control, partition 29 of 30 and 20 of 20; 99.8% lines, 99.0% branches (top) | top 28 of 30 and 20 of 20 control, partition 29 of 30 and 20 of 20; 99.8% lines, 99.0% branches (top) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | all four names PASS, release | all four change names PASS, record (release run M7 not made) |
| layout repeat | the same build on any host | same | every stage digest of M6 equals P31 and top-18 | not run for the change (M7) |

Figures through the register files rest on their typical-only view with a
10% derate on arcs and checks and are estimates. Power for the block on the
workload is 210.3 mW at 850 MHz and 218.0 mW at 900 MHz, counting each
register file with its Liberty power plus 3 mW.

![dcs_partition as built in run P31 with spare cells: register files, cells by unit, spare clusters, east pin band and power straps](runs/dcs_partition.png)

## Documents

- `doc/plan.rst`: the specification, with the data flow, the pipeline, the
  clocking, both floorplans and the derived sizes and margins.
- `doc/interface.rst`: ports and registers, fully enough to verify from.
- `doc/integration.rst`: views, placing the copies, clocking of the AXI
  master, resets, budgets, scan and power for the chip team.
- `doc/release.rst`: release 1.2.1 (the metal-only change) and release
  1.2, what changed, the cost of the spares, the hand-off sets,
  assumptions and known weaknesses.
- `doc/design_review.rst`: the review table and the test or run of each row.
- `doc/verification.rst`: the testbench, its runs and what each covers.
- `doc/models.rst`: the protocol models.
- `doc/checks.rst`: the project's own checks and their results.
- `runs/`: the run table and records (`runs/metal_change.rst` for release
  1.2.1).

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
make signoff      # both levels to GDS, sign-off of each at both grades, own checks, flat timing, budgets, views, hand-off
make signoff RELEASE=1 RUN_NAME=M6   # the same with the release bars at both grades; compares with runs/signoff.csv
make signoff RELEASE=1 GRADE_900_OPEN=1   # release bars on the 850 MHz names alone
make handoff      # the hand-off set and its manifest under build/handoff, after make signoff
make stage-digests   # SHA-256 of each stage's DEF at both levels, build/digests/stages.tsv
make pictures     # runs/havelock_dcs.png and runs/dcs_partition.png from both final databases
make check-spares # spare reach, ties and clock sinks of both levels, and their spare lists
make eco-bench    # the release 1.2.1 change's bench (patched RTL and bench under build/eco1)
make eco          # the change in metal on both levels' final databases, with its views
make eco-signoff  # the change's layouts, sign-off of its four names, own checks, flat timing, slack against the base, hand-off
```

The test command is `make test`. CI (`.ci/run`) runs `make ci-function` and
`make ci-flow` side by side.
