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

Release 1.2.1, commit 58e08cb, run M7, is the current release. It is
release 1.2 with three register fixes made in metal only, from the spares
of release 1.2, at both levels: `ERROR_INFO` write-1-to-clear with a new
`MORE` bit, `RING_HWM` reloaded by a write, and a loaded flag for each of
`CNT_INDEX`, `CNT_DATA_LO` and `CNT_DATA_HI`, which mends the counter
access fault of release 1.2 given below. Run M7, one uninterrupted
`make signoff RELEASE=1` from a clean clone of commit 58e08cb, built
release 1.2 and then the change. All eight names give SIGNOFF PASS under
the release bars with nothing open: `dcs_partition`, `dcs_partition_900`,
`havelock_dcs` and `havelock_dcs_900` on the layouts of release 1.2, and
`dcs_partition_eco1`, `dcs_partition_eco1_900`, `havelock_dcs_eco1` and
`havelock_dcs_eco1_900` on the changed layouts. Every own check, flat
timing and the port budgets pass on both, at both grades, and the slack
comparison of the change with the base passes. No cell is added, removed,
moved or resized. CI passed on the same commit. The targets table below
gives release 1.2.1's figures from M7.

Release 1.2 (commit 914d1b7, run M6) keeps a fault in counter access
across a core reset. Core reset clears `CNT_INDEX`, `CNT_DATA_LO` and
`CNT_DATA_HI` while the AXI side runs on, so a counter command after the
reset answers OKAY and acts on counter 0 of bucket 0 with the cleared
data, and a counter read split by the reset returns halves of two values
with OKAY. No order of accesses avoids it on release 1.2 (release note).
Release 1.2.1 carries the mend: an access that needs a register not loaded
since core reset answers SLVERR with no effect (interface note,
"Registers").

Release 1.2 made release 1.1 ready for a change in metal only: spare
clusters at both levels on a grid of about 16 um, with register clusters
beside the register blocks (`flow/scripts/place_spares.tcl`, checked by
`make check-spares`), hold repaired in both modes, and 10 ps of setup and
hold slack required in sign-off, flat timing and at every partition pin.
Function, RTL, testbench, outlines, south pin order, read latency and both
grades are those of release 1.1 (commit c79b07a). The release note gives
each release's changes and figures.

### Release 1.2.1

What changed (release note `doc/release.rst`, plan section "Metal-only
change (release 1.2.1)"):

- `ERROR_INFO` bits 31 (`VALID`) and 28 (`MORE`) are write-1-to-clear;
  `MORE` marks a drop that was not captured. A write of any value to
  `RING_HWM` loads the bucket's ring occupancy. The interface note gives
  every same-cycle meeting.
- Counter access: core reset marks `CNT_INDEX`, `CNT_DATA_LO` and
  `CNT_DATA_HI` not loaded, and a counter command or read that needs an
  unloaded register answers SLVERR with no effect. Three spare flops hold
  the flags in each partition.
- RTL, reference model and testbench change only through `eco/rtl.patch`
  and `eco/bench.patch`, which make applies to a copy under `build/eco1`,
  so `rtl/`, `tb/` and `tests/cases/` build release 1.2. The bench runs
  the three new tests (`error_info`, `ring_hwm`, `counter_access`) after
  `errors`, `axi` and `reset_core` in the same runs, since sign-off allows
  twelve runs. `counter_access` covers cases A, B and C of the fault in
  every partition and fails with 134 errors on the RTL without the mend.
- `make eco`: spares rewired on each level's final database of release 1.2
  (`flow/*/eco1.tcl`), only the changed nets routed with every other net
  held (`flow/scripts/eco_route.tcl`), then the flow's final report, GDS
  and views. Held nets that a check marker names from the fourth check
  round on are routed again with the changed nets. `make signoff` builds
  release 1.2 and routes the change beside the base's top.
- Spares used: 50 in the partition and 18 in the spine, from the register
  clusters beside the changed logic and the plain clusters nearest each
  gate's inputs, each cluster keeping its last spare of a kind. `MORE` and
  the three flags are spare flops stitched into chains.
- Layers changed: M1 to M4 and V1 to V3 at both levels (the change routes
  on M1 to M4 in the partition and M1 to M3 at the top, and the nets it
  reroutes ran on M4 before); M5 and everything above as released, which
  sign-off's `frozen` check holds. Both LEFs are byte-equal to release
  1.2's.

| figure | release 1.2 (M6) | release 1.2.1 (M7) |
|---|---|---|
| partition setup, 850 / 900 MHz; hold | +65.3 / +23.9, +13.0 ps | +65.4 / +24.0, +13.0 ps |
| top setup, 850 / 900 MHz; hold | +163.2 / +132.0, +14.4 ps | +157.4 / +124.0, +14.4 ps |
| flat `func` setup SS, 850 / 900 MHz; hold | +95.2 / +29.8, +13.0 ps | +95.1 / +29.7, +13.0 ps |
| worst partition pin over its budget minimum | +28.0 ps (scan), +33.3 ps (func) | +27.7 ps (scan), +32.5 ps (func); `scan_en` +172.0 ps |
| largest move of an untouched endpoint, setup / hold | | partition -7.7 / -3.1 ps; top -12.0 / +6.0 ps (at most 4.4 ps where the base had under 100 ps) |
| worst slack of a changed endpoint, setup (SS, 900 MHz) / hold (FF) | | partition +29.7 / +13.7 ps; top +116.4 / +16.2 ps |
| cells added, removed, moved, resized; nets rerouted (sign-off) | | 0, 0, 0, 0; partition 115, top 40 |
| block power, 850 MHz | 210.3 mW | 210.3 mW |

### Open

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
- `make stage-digests` covers the stages of release 1.2's layouts only.
  The change's layouts have no stage digests. In M7 the change's GDS,
  netlists, SPEF, LEFs and Liberty equal those of run E5, apart from the
  dates in the GDS and SPEF headers.
- `make check-views` reads release 1.2's views around one instance. The
  change's Liberty views were not read so, and its LEFs are checked
  byte-equal to release 1.2's instead.
- The known weaknesses of the release note (`doc/release.rst`): the IR
  figures rest on an assumed bump map, figures through the register files
  rest on their typical-only view, and repeatability was shown on machines
  of one kind only.

Closed in earlier releases and unchanged since:

- Specification, review table, protocol models, reference model, RTL and
  testbench. All twelve bench runs, mutants, coverage and gate-level runs
  pass at both levels, and CI runs the RTL ones.
- The 900 MHz grade from the same layout, with the register file's checks
  derated and `scan_en` timed in `shift`.
- RTL frozen at commit 3ada7c9; one change since, with its reason from a
  report (the unread tag pins, commit 0edf3aa).

## Targets

Measured in run M7 at commit 58e08cb on release 1.2.1's layouts, except
where a row names release 1.2's, which the change leaves as they are.

| target | limit, 850 MHz | limit, 900 MHz | measured, release 1.2.1 (run M7) |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1,176.5 ps | 1,111.1 ps | partition setup +65.4 / +24.0 ps; top +157.4 / +124.0 ps (850 / 900 MHz) |
| hold at FF (and all corners) | 0 ps | 0 ps | partition +13.0 ps; top +14.4 ps |
| flat setup and hold, SS and FF, func and shift | 0 ps | 0 ps | setup +95.1 / +29.7 ps (func SS, 850 / 900 MHz), hold +13.0 ps (worst of all) |
| margin for a later change | 10 ps setup and hold at sign-off, in flat timing and at every partition pin | same | every figure in the three rows above and the budget row below over 10 ps |
| port delays: lanes in, read data and `ready` out, ordering unit, AXI4-Lite | 470, 590, 640, 940 ps | 444, 558, 605, 888 ps | in each SDC's grade table (sign-off `sdc` check) |
| partition port budgets in all four placements | 600 ps in and out, input minimum -40 ps (func); 4.0 ns, scan input minimum -10 ps (shift) | 576 ps (func); shift as at 850 MHz | every pin passes at SS and FF with 10 ps over; worst +27.7 ps over a minimum (`u_part_sw/scan_in[5]`, FF), +32.5 ps in func (`u_part_se/upd1_data[26]`); `scan_en` at least +172.0 ps over its minimum (`u_part_ne`, FF) and 1,402.8 ps inside its maximum |
| spare cells | a spare of each kind within 20 um (Manhattan) of every cell | same | 50 used in the partition, 18 in the spine; the free ones within 16.9 um (partition) and 15.7 um (spine) |
| throughput, keys spread | 2 updates and 1 read a cycle | same | 2.000 and 1.000 (bench `workload`) |
| throughput, one hot key | 1 commit a cycle | same | 1.000 (bench `hotkey`) |
| read latency | 8 planned, 10 at most | same | 8 cycles, north and south pairs |
| outlines at the RTL freeze | `die_area_um2` 9,426.9 to 9,427.0 and 46,032.0 to 46,032.2 | same | 85.158 x 110.700 um (9,427), 200.340 x 229.770 um (46,032) |
| partition outline | 1.3:1, 54% start | same | 1.30:1, 54.0% of the synthesized area (run P05) |
| partition cells | about 24,000 | same | 27,703 at `FWD_DEPTH` = 8 (15% over, the smallest window allowed); 30,630 placed |
| top's own cells | about 16,000 | same | 6,553 after synthesis of release 1.2, 10,966 placed |
| plain channels | at most 10 um | same | 8.148 um |
| SLVT share | at most 35% | same | partition 14.76%, top 3.91%, block 13.87% |
| static IR drop per rail | 3% (0.6% partition, 2.4% top) | same | 850 MHz: sum 1.67% VDD, 2.27% VSS; 900 MHz: 1.73%, 2.35% |
| clock pin slew at TT | 60 ps | same | partition 24.3 ps; top 36.3 ps |
| south pin order | committed order | same | 255 pins, 0 out of place |
| scan | chains at most 600 flops, within 10% | same | partition 8 chains of 428 to 430; spine 6 chains of 304 to 306; all 38 chains of the block shifted clean |
| mutants, coverage | sign-off bars; 90% lines and branches | same | top 28 of 30 and 20 of 20 control, partition 29 of 30 and 20 of 20; 99.8% lines, 99.0% branches (top) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | all eight names PASS under the release bars |
| layout repeat | the same build on any host | same | every stage digest of release 1.2's layouts equals that of the base rebuilt in run E4, whose top's final DEF has M6's digest; the change's hand-off files equal E5's apart from header dates, and have no stage digests |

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
make signoff      # release 1.2 at both levels to GDS, then the change on its layouts; sign-off of all eight names, own checks, flat timing, budgets, views, both hand-off sets
make signoff RELEASE=1 RUN_NAME=M7   # the same with the release bars at both grades; compares with runs/signoff.csv
make signoff RELEASE=1 GRADE_900_OPEN=1   # release bars on the 850 MHz names alone
make handoff      # release 1.2's hand-off set and its manifest under build/handoff, after make signoff
make stage-digests   # SHA-256 of each stage's DEF at both levels, build/digests/stages.tsv
make pictures     # runs/havelock_dcs.png and runs/dcs_partition.png from both final databases
make check-spares # spare reach, ties and clock sinks of both levels, and their spare lists
make eco-bench    # the release 1.2.1 change's bench (patched RTL and bench under build/eco1)
make eco          # the change in metal on both levels' final databases, with its views
make eco-signoff  # the change's layouts, sign-off of its four names, own checks, flat timing, slack against the base, hand-off
make eco-handoff  # release 1.2.1's hand-off set and its manifest under build/handoff_eco1, after make signoff
```

The test command is `make test`. CI (`.ci/run`) runs `make ci-function` and
`make ci-flow` side by side.
