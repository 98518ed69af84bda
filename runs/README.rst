Havelock-DCS runs
=================

One row for each run that decided something, failed ones included. Runs P01
to P23 and S1 to S9 are the partition's (records in ``dcs_partition.rst``),
top-1 to top-12 the top's (``havelock_dcs.rst``), F1 to F5 the flat timing
across both levels (``flat_timing.rst``). M1 to M7 are ``make signoff``
runs, described below; M2 closed sign-off in one run, M3 is the release
run of 1.0, M4 that of 1.0.1, M5 that of 1.1, M6 that of 1.2 and M7 that
of 1.2.1. R1 rebuilt release 1.0 on another machine,
and R2 rebuilt release 1.0.1 in a later session,
and H1a to Z5 are builds of the top under changed host conditions, recorded
under top-12 in ``havelock_dcs.rst``. B1, P24, top-13 and S10 are the
900 MHz grade's (``grade_900.rst``), C1 to C4 time the scan capture
cycle (``capture.rst``), and P25 to P31, top-15 to top-18 and S11 to S14
are release 1.2's (``eco_readiness.rst``). E1 to E5 make the metal-only
change of release 1.2.1 on M6's databases (``metal_change.rst``). WNS and TNS are setup at SS in ``func``; hold is the worst over the
corners that the run judged. Placement figures use placement parasitics and
ideal clocks, global route figures global-route parasitics, and sign-off
figures extracted parasitics.

.. list-table:: Runs
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - P02
     - partition synthesis, ``FWD_DEPTH`` = 8
     - 
     - 
     - 
     - 
     - 
     - 27,581 cells, 3,378 um2
   * - P03, P04
     - partition floorplan, failed (open scan inputs; rail on the die edge)
     - 
     - 
     - 
     - 
     - 
     - 
   * - P07
     - partition placement
     - +67.7
     - 0
     - 
     - 
     - 
     - 26,250 cells
   * - P11
     - partition clock tree, 3,947 hold buffers
     - +1.2
     - 0
     - +7.2
     - 
     - 
     - 30,746 cells
   * - P12
     - partition clock tree, chains ordered by clock net
     - +2.1
     - 0
     - +9.3
     - 
     - 
     - 27,869 cells
   * - P15
     - partition global route
     - +2.0
     - 0
     - +2.9
     - 0
     - 
     - 28,031 cells
   * - P16
     - partition detailed route, failed (macro pins off track)
     - 
     - 
     - 
     - 
     - 
     - 
   * - P17, S1
     - partition GDS, sign-off of 13 groups
     - +29.4
     - 0
     - +9.2
     - 0
     - 
     - 28,374 cells
   * - P18, S2
     - partition GDS, slew 1% over at 7 pins
     - +64.7
     - 0
     - +8.2
     - 0
     - 
     - 28,326 cells
   * - P19, S3, S4
     - partition GDS, sign-off incl. drc and lvs
     - +78.0
     - 0
     - +6.6
     - 0
     - 0
     - 28,332 cells, die 9,427 um2
   * - S5
     - partition, whole sign-off on P19 (ir, structure, gatesim missed)
     - +78.0
     - 0
     - +6.6
     - 0
     - 0
     - 9,427 um2
   * - S6
     - partition, whole sign-off on P19, recorded: SIGNOFF OPEN (ir and
       structure listed)
     - +78.0
     - 0
     - +6.6
     - 0
     - 0
     - 9,427 um2
   * - P20
     - partition with M5 straps at 1.8 um, stopped in detailed routing (not measured)
     - +9.5 (global route)
     - 0
     - 
     - 0
     - 
     - 
   * - P21
     - partition in ``make signoff`` (M1), stopped after the clock tree (scan enable hold)
     - 
     - 
     - -68.7 (flow)
     - 
     - 
     - 
   * - P22
     - partition, M5 at 1.8 um, failed global route
     - 
     - 
     - +15.0 (flow)
     - 22
     - 
     - 
   * - P23, S7
     - partition GDS, M5 at 2.7 um by the channels, sign-off PASS
     - +38.8
     - 0
     - +10.2
     - 0
     - 0
     - 28,524 cells, 3,923 um2
   * - top-4
     - top placement
     - +129.0
     - 0
     - 
     - 0 (trial)
     - 
     - 7,144 own cells, die 200.340 x 229.770 um
   * - top-5-cts-b
     - top clock tree, stock builder (divided clock 0.8 to 1 ns late)
     - 
     - 
     - -445
     - 
     - 
     - 
   * - top-7
     - top detailed route, stopped (M5 pins against strap ends)
     - +38.9
     - 0
     - +14.7
     - 0
     - 
     - 
   * - top-8
     - top global route, detailed route stopped with 3 violations
     - +69.0
     - 0
     - +15.0
     - 0
     - 
     - 
   * - top-9
     - top GDS with the partition merged, sign-off
     - +84.7
     - 0
     - +5.9
     - 0
     - 0
     - die 46,032 um2
   * - F1
     - flat timing, four copies of P19 in top-9, SS and FF, func and shift
     - +79.8
     - 0
     - +5.9
     - 
     - 
     - 
   * - top-10
     - top GDS on P23, sign-off FAIL (ir, clocks, stale levels row)
     - +94.7
     - 0
     - +11.2
     - 0
     - 0
     - 8,570 own cells, die 46,032 um2
   * - F2
     - flat timing, four copies of P23 in top-10
     - +38.8
     - 0
     - +7.1
     - 
     - 
     - 
   * - top-11
     - top GDS on P23, sign-off PASS
     - +63.7
     - 0
     - +10.9
     - 0
     - 0
     - 8,599 own cells, die 46,032 um2
   * - F3
     - flat timing, four copies of P23 in top-11; functional port budgets pass
     - +38.8
     - 0
     - +6.0
     - 
     - 
     - 
   * - F4
     - flat timing and budgets on top-11 and P23, clock gates open in shift; one scan pin misses its budget by 0.2 ps
     - +38.8
     - 0
     - +3.0
     - 
     - 
     - 
   * - S8, F5
     - partition sign-off PASS with a -10 ps scan input minimum; flat timing and every port budget pass
     - +38.8
     - 0
     - +3.0
     - 
     - 
     - 
   * - M2, first attempt
     - ``make signoff RELEASE=1`` at 2b7b0ac; stopped at the partition's sign-off (``--record`` with ``--release`` refused)
     - 
     - 
     - 
     - 
     - 
     - 
   * - M2
     - ``make signoff RELEASE=1`` at dd5eb2d, uninterrupted from a clean clone; both levels SIGNOFF PASS under the release bars; every own check, flat timing, budgets, views and hand-off pass
     - +38.8 (partition), +63.7 (top)
     - 0
     - +3.0 (flat), +8.2 (partition), +10.9 (top)
     - 0
     - 0
     - 27,703 synthesized cells a partition, 6,553 top; dies 9,427 and 46,032 um2
   * - M3
     - ``make signoff RELEASE=1`` at b0c20ad, the release run, uninterrupted from a clean clone; the same outputs and figures as M2
     - +38.8 (partition), +63.7 (top)
     - 0
     - +3.0 (flat), +8.2 (partition), +10.9 (top)
     - 0
     - 0
     - as M2
   * - R1
     - ``make signoff RELEASE=1`` of 73cef38 on another machine of the same kind (top record, section top-12); SIGNOFF PASS at both levels
     - +85.6 (top)
     - 0
     - +3.2 (flat), +10.8 (top)
     - 0
     - 0
     - top wire 120,686 um
   * - H1a, H1b, H1c
     - top of 73cef38 built three times under other CPU sets and folders; H1a and H1c equal M3 at every stage, H1b parts at detailed routing
     - +63.7 (H1a), +95.8 (H1b)
     - 0
     - +10.9 (H1a), +10.7 (H1b)
     - 
     - 
     - H1b wire 120,688 um
   * - X1, X2
     - top at 69fcd64 (read-back before detailed routing, synchronizer moved after placement) under two conditions; equal from global route on
     - +12.6 (flow, global route)
     - 
     - 
     - 
     - 
     - 
   * - Y1, Y2
     - top at bcbb8e9 (synchronizer held during placement), two conditions, equal from global route on; failed slew (``test_mode`` net) and shift hold
     - +156.3
     - 0
     - -1.7 (shift SS)
     - 
     - 
     - 
   * - Y3
     - top with a 30 ps hold margin; stopped at the clock tree (RSZ-0060, buffer limit)
     - 
     - 
     - 
     - 
     - 
     - 
   * - Y4
     - top at a135ef3; slack passes, slew on the scan enable tree, and the read-back lost the routing layers and supply rules (12 nets on M8, fill cells off the supply)
     - +171.8
     - 0
     - +9.4
     - 0
     - 1 (M8.S.5)
     - 
   * - Z1, Z2
     - top at d32e41a, two conditions, equal at every stage; 35 scan enable pins over the slew limit after repair took buffers out of that tree
     - +136.5
     - 0
     - +1.5
     - 
     - 
     - wire 122,150 um
   * - Z4, Z5
     - top at 69eb18e (``scan_en`` input delay 0 in the flow), two conditions, equal at every stage; flat timing and port budgets pass
     - +167.1
     - 0
     - +9.7 (top), +7.9 (flat)
     - 0
     - 0
     - top 8,907 cells, 1,434.6 um2
   * - S9
     - partition sign-off with ``--record`` at 50b5041 on M3's partition and the new bench; figures equal the record
     - +38.8
     - 0
     - +8.2
     - 0
     - 0
     - as M3
   * - top-12
     - top sign-off with ``--record`` on Z4's top; renews the top's record
     - +167.1
     - 0
     - +9.7
     - 0
     - 0
     - 8,907 cells, 1,434.6 um2
   * - M4
     - ``make signoff RELEASE=1`` at 1458e3c, the release run of 1.0.1, uninterrupted from a clean clone; the top equals Z4 and the partition M3 at every stage
     - +38.8 (partition), +167.1 (top)
     - 0
     - +7.9 (flat), +8.2 (partition), +9.7 (top)
     - 0
     - 0
     - as top-12 and M3
   * - B1
     - release 1.0.1's layouts timed at 900 MHz with the register file's check derate (``--only timing`` at both levels, flat)
     - -31.6 (partition and flat at 900 MHz), +133.7 (top)
     - -140.4 (partition), -475.2 (flat)
     - +5.2 (partition), +9.7 (top)
     - 
     - 
     - as M4
   * - C1 to C4
     - scan capture timing on M4's layouts: a third mode (C1, C2), flat (C3), ``shift`` with ``scan_en`` free (C4)
     - +4,593.0 (top, shift)
     - 0
     - +1.8 (top, ``scan_en``), +5.2 (partition)
     - 
     - 
     - as M4
   * - P24
     - partition at 900 MHz (``GRADE`` = 900 in the flow), NUM_CORES=4, commit b947e51
     - +13.6 at 900 MHz, +79.0 at 850 MHz (sign-off timing)
     - 0
     - +2.5
     - 0
     - 0
     - 30,926 cells, 4,007.2 um2
   * - top-13
     - top at 900 MHz on P24's partition, commit b947e51
     - +111.9 (flow report, 900 MHz)
     - 0
     - 
     - 0
     - 
     - 
   * - S10, top-14
     - sign-off with ``--record`` of P24 and top-13 under all four names; renews the record for release 1.1
     - +13.6 (partition), +114.2 (top) at 900 MHz; +79.0, +153.6 at 850 MHz
     - 0
     - +2.5 (partition), +0.6 (top)
     - 0
     - 0
     - partition 3,942.9 um2; top 1,431.7 um2, wire 121,840 um
   * - M5
     - ``make signoff RELEASE=1`` at c79b07a, the release run of 1.1, uninterrupted from a clean clone, all four names; the partition equals P24 and the top top-13 at every stage
     - +13.6 / +79.0 (partition, 900 / 850 MHz), +114.2 / +153.6 (top), +15.6 / +81.0 (flat)
     - 0
     - +9.0 (flat), +2.5 (partition), +0.6 (top)
     - 0
     - 0
     - as S10 and top-14
   * - R2
     - ``make signoff RELEASE=1`` at 1458e3c again, from a clean clone in a later session; every stage digest of both levels equals M4's
     - +38.8 (partition), +167.1 (top)
     - 0
     - +7.9 (flat), +8.2 (partition), +9.7 (top)
     - 0
     - 0
     - as M4
   * - P25
     - partition with spares, hold margin 22 ps, shift hold session; stopped in global route (a flow-only 38 ps miss on ``scan_en``)
     - 
     - 
     - 
     - 
     - 
     - 
   * - P26
     - partition, hold margin 22 ps; failed global route
     - 
     - 
     - 
     - 6 (M3 1, M5 5)
     - 
     - 3,200 hold buffers after the tree
   * - P27
     - partition, hold 15 ps with more at the register files, shift session at 22 ps; stopped
     - 
     - 
     - 
     - 
     - 
     - 1,790 buffers in the shift session
   * - P28, S11
     - partition with the shift session at 15 ps, and sign-off; top-16 on its views
     - +56.4 / -9.0 (partition, 850 / 900 MHz), +179.4 (top)
     - -9.6 (900 MHz)
     - +12.3 (partition), +19.4 (top), +11.6 (flat)
     - 0
     - 0
     - 29,367 cells (partition), 10,866 (top)
   * - top-15
     - top with spares and budget targets on M5's partition views, to global route
     - 
     - 
     - 
     - 0
     - 
     - 2,851 hold buffers after the tree
   * - P29, S12
     - partition with 30 ps more setup uncertainty at the register files; sign-off of the partition only
     - +58.9 / +17.5
     - 0
     - +9.3 (goal 10 missed)
     - 0
     - 0
     - 29,576 cells
   * - P30, S13
     - partition with hold margin 18 ps; sign-off
     - +55.7 / +14.3
     - 0
     - +15.1
     - 0
     - 0
     - 30,636 cells; slew 2.5% over at FF (13 pins)
   * - top-17
     - top on P30's views with every spare grid point kept (in S13); flat timing of S13
     - +180.8 (top), +91.5 / +26.1 (flat, 850 / 900 MHz)
     - 0
     - +18.3 (top), +15.1 (flat)
     - 0
     - 0
     - 10,965 cells
   * - P31
     - partition repaired 30% under the slew limit; sign-off of the partition alone, every check passed but ``record``
     - +65.3 / +23.9
     - 0
     - +13.0
     - 0
     - 0
     - 30,630 cells, 4,143.5 um2
   * - top-18, S14
     - top on P31's views, and sign-off with ``--record`` of all four names; renews the record for release 1.2, every own check passed
     - +65.3 / +23.9 (partition, 850 / 900 MHz), +163.2 / +132.0 (top), +95.2 / +29.8 (flat)
     - 0
     - +13.0 (partition, flat), +14.4 (top)
     - 0
     - 0
     - 10,966 cells, 1,651.8 um2 (top)
   * - M6
     - ``make signoff RELEASE=1`` at 914d1b7, the release run of 1.2, uninterrupted from a clean clone, all four names; the partition equals P31 and the top top-18 at every stage
     - +23.9 / +65.3 (partition, 900 / 850 MHz), +132.0 / +163.2 (top), +29.8 / +95.2 (flat)
     - 0
     - +13.0 (flat, partition), +14.4 (top)
     - 0
     - 0
     - as S14
   * - E1
     - release 1.2.1 change from spares on M6's databases, changed nets routed with the rest held; sign-off of the change names failed routing (21 partition, 4 top), partition DRC (8) and top hold at ``MORE``'s scan input
     - +65.3 (partition), +163.0 (top)
     - 0
     - +13.0 (partition), -0.9 (top)
     - 0
     - 21 and 4 (routing), 8 (DRC deck)
     - 15 and 15 spares, no cell added
   * - E2
     - the change with check rounds in the route step and two scan buffers; all four change names SIGNOFF PASS with ``--record``, flat timing and budgets pass; the spare reach failed (22.0 um partition, 20.4 um spine) and the IR sum read the wrong names
     - +65.3 / +23.9 (partition), +161.1 / +127.7 (top), +29.8 / +95.2 (flat, 900 / 850 MHz)
     - 0
     - +13.0 (partition, flat), +14.4 (top)
     - 0
     - 0
     - 15 and 17 spares, no cell added
   * - E3
     - the change with every cluster keeping its last spare of a kind, record of the four change names: all SIGNOFF PASS, every own check of the change passes (spare reach 16.9 / 15.7 um as in release 1.2), flat timing and budgets pass
     - +65.3 / +23.9 (partition), +159.3 / +125.9 (top), +95.2 / +29.8 (flat, 850 / 900 MHz)
     - 0
     - +13.0 (partition, flat), +14.4 (top)
     - 0
     - 0
     - 15 and 18 spares, no cell added
   * - E4
     - base rebuilt (top equal to M6), the change with the counter access flags: logic steps of both levels, top route clean; the partition's route stopped in round 6 on two markers that recurred (a tapped QN net at an OAI21 pin, a 62 um gate chain beside a clock wire); no sign-off
     -
     -
     -
     -
     - 2 markers on changed nets after round 5 (partition), 0 (top)
     - 50 and 18 spares, no cell added
   * - E5
     - spares by each gate's inputs, stitches at scan nets, and from the fourth check round the held nets that a marker names routed again (19 in the partition): both routes clean (partition after 8 check rounds, top after 2), record of the four change names: all SIGNOFF PASS, the change's own checks, flat timing, budgets and slack comparison pass
     - +65.4 / +24.0 (partition), +157.4 / +124.0 (top), +95.1 / +29.7 (flat, 850 / 900 MHz)
     - 0
     - +13.0 (partition, flat), +14.4 (top)
     - 0
     - 0
     - 50 and 18 spares, no cell added
   * - M7
     - ``make signoff RELEASE=1`` at 58e08cb, the release run of 1.2.1, uninterrupted from a clean clone: release 1.2 rebuilt (stage digests equal E4's base) and the change on it (every check round and hand-off file as in E5); all eight names SIGNOFF PASS under the release bars, every own check passes
     - +65.3 / +23.9 (base partition), +163.2 / +132.0 (base top); change +65.4 / +24.0 (partition), +157.4 / +124.0 (top), +95.1 / +29.7 (flat, 850 / 900 MHz)
     - 0
     - +13.0 (partition, flat), +14.4 (top)
     - 0
     - 0
     - 50 and 18 spares, no cell added


M1: make signoff
----------------

``make signoff JOBS=8 NUM_CORES=8`` ran in a clean clone of the project with
its own build folder from 05:36 to 09:25 UTC on 2026-12-25. It was stopped,
fixed and started again in the same folder several times. Each fix was
committed and pulled into the clone, and each restart redid every stage
whose inputs had changed:

.. list-table:: Steps of M1
   :header-rows: 1

   * - commit
     - what ran
     - outcome
   * - 0edf3aa
     - partition from synthesis (P21)
     - stopped at the clock tree: -40 ps minimum on ``scan_en``
   * - 1aab9d5, 58d0b89
     - partition again (P22), then global route with 15% M5 adjustment
     - global route overflow (22, then 20 gcells)
   * - da1f4c0 to 6530a6d
     - clean clone, partition to GDS and views (P23)
     - routed with 0 violations; the sub-make for the two levels named a
       target that the pulled Makefile had renamed, so the run went on
       without them
   * - 6530a6d, d7d13fd
     - partition sign-off (S7, PASS) beside the top flow; the flow's own
       makefile broke under two jobs
     - top stopped at its floorplan, fixed by ``-j1``
   * - d7d13fd
     - views, S7 again, top from synthesis (top-10), top sign-off, own
       checks, flat timing (F2), budgets, hand-off
     - top FAIL (ir, clocks, levels); checks pass but IR sum; budgets fail
       in ``shift``
   * - f35b312
     - views, S7 again (PASS), top from synthesis (top-11), top
       sign-off, own checks, flat timing (F3), budgets, hand-off
     - both levels SIGNOFF PASS; own checks pass; budgets fail in
       ``shift`` (listed)

The partition's layout came from one uninterrupted pass (P23) and was not
rebuilt by the later steps, since none of its inputs changed. The last step
is the one whose figures the README gives. ``make signoff`` exits non-zero
because ``check-port-budgets`` fails in ``shift``. Those misses came mostly
from a fault of the flat session, which left every register behind a clock
gate untimed in ``shift``; run F4 repeated the flat timing and the budget
check on the same outputs once it was corrected, and after the partition's
scan input minimum changed, S8 and F5 repeated the partition's sign-off and
the flat checks (``make partition-signoff-run``, ``flat-timing``,
``check-port-budgets``, ``flat-cases``) on the same layouts. Every sign-off
level and every project check passes on those outputs. M1 was therefore
not one uninterrupted run; M2 below is.


M2: make signoff, release
-------------------------

``make signoff JOBS=8 NUM_CORES=8 RELEASE=1 RUN_NAME=M2`` ran once, without a
stop, in a clean clone of commit dd5eb2d with an empty build folder, from
12:36:09 to 14:18:07 UTC on 2026-12-25 (1 h 42 min, peak 11.9 GB). The
partition flow ran at 8 threads, the top's at 4, and each sign-off run at
``-j 8``. It exited with status 0.

A first attempt at commit 2b7b0ac stopped at the partition's sign-off:

::

    signoff run signoff/dcs_partition.toml -j 8 --record --release --out build/signoff/dcs_partition
    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run compares its figures with ``runs/signoff.csv`` instead of
writing them, so ``make signoff RELEASE=1`` now passes ``--release`` alone
and a run without the switch passes ``--record``. That attempt was stopped
and M2 started again from a clean clone. Before M2 reached its sign-off,
both levels' release runs were tried on M1's outputs in a scratch clone,
and both passed.

.. list-table:: Stages of M2 (UTC)
   :header-rows: 1

   * - stage
     - time
     - result
   * - partition synthesis to GDS and views (P23 again)
     - 12:36 to 13:23
     - 0 routing violations; netlist, DEF, LEF and all three Liberty views
       equal M1's byte for byte
   * - partition sign-off, release
     - 13:23 to 13:32
     - SIGNOFF PASS, 28 passed, record 19 of 19 within 2%
   * - top synthesis to GDS (top-11 again), beside the partition's sign-off
     - 13:23 to 13:51
     - netlist and DEF equal M1's; the SPEF differs only in its date line
   * - top sign-off, release
     - 13:51 to 14:05
     - SIGNOFF PASS, 29 passed, record 20 of 20, goals 6 of 6 (die area
       included)
   * - own checks
     - 14:05 to 14:08
     - all pass
   * - flat timing and port budgets
     - 14:08 to 14:18
     - all pass
   * - top views, ``check-views``, bad cases, hand-off
     - 14:18
     - all pass; 32 files and the manifest under ``build/handoff``

Sign-off's ``lock`` check is not applicable in a clone outside the project
folder, which has no lock to compare; ``signoff lock`` in the working
checkout gives LOCK PASS on the same limits.

Every stage repeated M1 at the same thread counts, and every figure of both
levels' sign-off reports equals M1's (S8, top-11), except the run time of
the RTL bench. ``runs/signoff.csv`` therefore stays as S8 and top-11 wrote
it; the release runs compared against it and passed.

.. list-table:: M2 against M1
   :header-rows: 1

   * - figure
     - M1
     - M2
   * - partition setup / hold (ps)
     - +38.8 / +8.2 (S8)
     - +38.8 / +8.2
   * - top setup / hold (ps)
     - +63.7 / +10.9 (top-11)
     - +63.7 / +10.9
   * - flat ``func`` SS, setup / hold (ps)
     - +38.8 / +35.9 (F5)
     - +38.8 / +35.9
   * - flat ``func`` FF
     - +277.7 / +10.2
     - +277.7 / +10.2
   * - flat ``shift`` SS
     - +4,607.1 / +35.9
     - +4,607.1 / +35.9
   * - flat ``shift`` FF
     - +4,800.3 / +3.0
     - +4,800.3 / +3.0
   * - worst budget margin, functional pins
     - +10.6 ps (FF, output minimum)
     - +10.6 ps
   * - worst budget margin, scan pins
     - +9.8 ps (``u_part_ne/scan_in[7]``, FF)
     - +9.8 ps
   * - IR drop, VDD / VSS (partition + top)
     - 1.662% / 2.258%
     - 1.662% / 2.258%
   * - SLVT, partition / top / block
     - 15.80% / 4.90% / 15.04%
     - 15.80% / 4.90% / 15.04%
   * - power (top)
     - 209.342 mW
     - 209.342 mW
   * - scan shift
     - 8 and 38 chains clean
     - 8 and 38 chains clean

From the log of M2:

::

    SIGNOFF PASS dcs_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS havelock_dcs: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    scan shift pass: havelock_dcs, 38 chains
    flat shift FF setup WNS 4800.3 TNS 0.0 hold WNS 3.0 TNS 0.0 ps
    BUDGET PASS: shift FF, input -10 to 4000 ps, output 0 to 4000 ps
    VIEWS PASS: havelock_dcs slow in OpenSTA
    handoff: 32 files under build/handoff, manifest build/handoff/MANIFEST.tsv, run M2, commit dd5eb2dea0f8fc5bcb9a1c6ba188e24211513c69
    HANDOFF PASS

The two thin hold margins stand as before: +3.0 ps in flat timing
(``shift``, FF) and +8.2 ps inside the partition (FF).

Registers behind clock gates in ``shift``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's own ``shift`` sessions time the registers behind clock gates,
which the flat session did only from F4 on. In M2's ``shift`` session at
SS, every register clock pin of each level has a clock arrival, except the
register files' read clocks in the partition and the partition instances'
clock pins at the top, which are macro pins: 3,426 of 3,432 in the
partition and 1,834 of 1,838 at the top, the same counts as in ``func``.
The ``constrained`` check finds no unclocked register and no unconstrained
endpoint in ``shift`` at either level. Two registers behind gates, from
``timing/shift/SS/sta.tsv``:

::

    dcs_partition, stat_ring_hwm behind u_bucket0/u_stats/u_hwm_gate
    sink   core_clk  u_bucket0/u_stats/stat_ring_hwm[6]$_SDFF_PN0_/CLK  0.263068
    slack  max  setup  0  9.504958  u_bucket0/u_stats/stat_ring_hwm[6]$_SDFF_PN0_/D  u_ingress/rst_n$_DFF_P_/QN
    slack  min  hold   0  0.083496  u_bucket0/u_stats/stat_ring_hwm[6]$_SDFF_PN0_/D  u_bucket0/u_ring/occupancy[6]$_SDFF_PN0_/QN

    havelock_dcs, SCRATCH behind u_axi_slave/u_scratch_gate
    sink   core_clk  u_axi_slave/scratch[5]$_SDFF_PN0_/CLK  0.351803
    slack  max  setup  0  9.876834  u_axi_slave/scratch[5]$_SDFF_PN0_/SI  u_axi_slave/scratch[0]$_SDFF_PN0_/QN
    slack  min  hold   0  0.042279  u_axi_slave/scratch[5]$_SDFF_PN0_/SI  u_axi_slave/scratch[0]$_SDFF_PN0_/QN

The hand-off views and their reading are recorded in ``handoff.rst``.


M3: the release run
-------------------

CI's floorplan check of the top, which ``make signoff`` does not run, failed
at commit dd5eb2d on the new first line of the pin order file:

::

    FAIL  order: south pin 1 is div_align, the order gives # Generated by flow/pin_order/make_pin_order.tcl from rtl/dcs_pkg.sv; do not edit.

The check now skips that line, as the pin placement and the routed order
check do (commit b0c20ad, where CI passed in 18 min). Since the release
commit must pass CI, ``make signoff JOBS=8 NUM_CORES=8 RELEASE=1
RUN_NAME=M3`` ran once more, without a stop, in a clean clone of b0c20ad
with an empty build folder, from 14:48:19 to 16:37:35 UTC (1 h 49 min, with
CI beside it for the first 18 min). It exited with status 0. Both levels
give SIGNOFF PASS under the release bars (28 and 29 checks passed, records
19 of 19 and 20 of 20), and every own check, flat timing, the port budgets,
the views check with its bad cases and the hand-off pass. The netlists, DEFs
and views of both levels equal M2's byte for byte, and every figure of both
sign-off reports equals M2's but the bench's run time. The hand-off manifest
names run M3 and commit b0c20ad.


M4: the release run of 1.0.1
----------------------------

After the record was renewed (S9, top-12) at commit 1458e3c, ``make signoff
JOBS=8 NUM_CORES=8 RELEASE=1 RUN_NAME=M4`` ran once, without a stop, in a
clean clone of 1458e3c with an empty build folder, from 23:23:04 to
00:59:02 UTC (1 h 36 min, with CI beside it for the first 21 min). It
exited with status 0. Both levels give SIGNOFF PASS under the release bars
(28 and 29 checks passed, each record compared and passed), and every own
check, flat timing, the port budgets, the views check with its bad cases,
the stage digests and the hand-off (33 files) pass. CI (``.ci/run`` on a
clean clone with an empty HOME) passed on the same commit.

Every stage digest of the top equals Z4's, and every stage digest of the
partition equals M3's; every figure of both sign-off reports equals S9's
and top-12's except the bench's run time.

::

    SIGNOFF PASS dcs_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS havelock_dcs: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    flat shift FF setup WNS 4796.5 TNS 0.0 hold WNS 7.9 TNS 0.0 ps
    BUDGET PASS: func SS, input -40 to 600 ps, output 0 to 600 ps
    havelock_dcs  6_final  73ffdfd3d2f46dc17fe8e72b07b290d756ff173a7e3683ad75a0998497ac7991
    handoff: 33 files under build/handoff, manifest build/handoff/MANIFEST.tsv, run M4, commit 1458e3c37ec46e0475a19e28e275d3d0e0fb65d8
    HANDOFF PASS

Sign-off's ``lock`` check is not applicable in a clone outside the project
folder; ``signoff lock`` in the working checkout gives LOCK PASS.


R2: release 1.0.1 rebuilt
-------------------------

``make signoff JOBS=8 NUM_CORES=8 RELEASE=1 RUN_NAME=R2`` ran in a clean
clone of commit 1458e3c with an empty build folder, on 2026-12-26 from
01:32:37 to 03:08:11 UTC (1 h 36 min), beside other work on the machine
(15 cores reported as ``AMD EPYC`` at 2.45 GHz, 47 GiB, Linux 7.3.0). It
exited with status 0: both levels SIGNOFF PASS under the release bars, and
every own check, flat timing, the port budgets, the views and the hand-off
pass. Every stage digest of both levels, from synthesis to ``6_final``,
equals M4's, so no stage differs::

    $ diff R2/build/digests/stages.tsv M4/build/digests/stages.tsv && echo DIGESTS EQUAL
    DIGESTS EQUAL

R2 ran on a machine of the same kind as M4's, in another session, and the
two cannot be told apart from inside. The release's weakness on
repeatability therefore stands as stated: shown under changed CPU sets,
folders, HOME, environment and now across sessions, not on a machine of
another kind.

M5: the release run of 1.1
--------------------------

After the record was renewed under all four names (S10, top-14) at commit
c79b07a, ``make signoff JOBS=8 NUM_CORES=4 RELEASE=1 RUN_NAME=M5`` ran once,
without a stop, in a clean clone of c79b07a with an empty build folder,
from 04:24:22 to 06:51:28 UTC (2 h 27 min, with CI beside it for the first 17
min). It exited with status 0. ``dcs_partition``, ``dcs_partition_900``,
``havelock_dcs`` and ``havelock_dcs_900`` each give SIGNOFF PASS under the
release bars, each record compared and passed, and every own check at both
grades, flat timing, the port budgets, the views check with its bad cases,
the stage digests and the hand-off pass. CI (``.ci/run`` on a clean clone
with an empty HOME) passed on the same commit in 17 minutes.

Every stage digest of the partition equals P24's, and every stage digest of
the top equals top-13's. The partition's synthesis and floorplan digests
also equal M4's, since the RTL and the floorplan did not change; the builds
part from placement on, where the flow first times 1111.1 ps.

::

    SIGNOFF PASS dcs_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dcs_partition_900: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS havelock_dcs: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS havelock_dcs_900: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    flat func_900 SS setup WNS 15.6 TNS 0.0 hold WNS 33.5 TNS 0.0 ps
    BUDGET PASS: func_900 SS, input -40 to 576 ps, output 0 to 576 ps
    havelock_dcs	6_final	29466974dfe61452ed1fc28f40567c0b395ac1be7a2367d80c42a2478eb6be9e
    handoff: 40 files under build/handoff, manifest build/handoff/MANIFEST.tsv, run M5, commit c79b07ae9924da15add410a7aaf7b1dfa2d538ba
    HANDOFF PASS

Sign-off's ``lock`` check is not applicable in a clone outside the project
folder; ``signoff lock`` in the working checkout gives LOCK PASS on the
limits and the bench that M5 used.

The layout pictures ``havelock_dcs.png`` and ``dcs_partition.png`` are drawn
by ``make pictures`` from the final databases of run S14 (P31 and top-18),
which M6 repeats at every stage.

M6: the release run of 1.2
--------------------------

After the record was renewed under all four names (S14) at commit
914d1b7, ``make signoff JOBS=8 NUM_CORES=8 RELEASE=1 RUN_NAME=M6`` ran once,
without a stop, in a clean clone of 914d1b7 with an empty build folder,
from 14:43:07 to 16:52:56 UTC (2 h 10 min, with CI beside it for the first 19
min). It exited with status 0. ``dcs_partition``, ``dcs_partition_900``,
``havelock_dcs`` and ``havelock_dcs_900`` each give SIGNOFF PASS under the
release bars, each record compared and passed, and every own check at both
grades, the spare check among them, flat timing, the port budgets, the
views check with its bad cases, the stage digests and the hand-off pass.
CI (``.ci/run`` on a clean clone with an empty HOME) passed on the same
commit in 19 minutes.

Every stage digest of the partition equals P31's, and every stage digest of
the top equals top-18's, both built in S14. Every figure of the four
sign-off reports equals S14's, and the own checks print the same lines.

::

    SIGNOFF PASS dcs_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dcs_partition_900: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS havelock_dcs: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS havelock_dcs_900: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    flat func_900 SS setup WNS 29.8 TNS 0.0 hold WNS 40.2 TNS 0.0 ps
    BUDGET PASS: shift FF, input -10 to 4000 ps, output 0 to 4000 ps, 10 ps over each
    havelock_dcs    6_final    279cf12347b564c959b1beed853e8e4f242303ccdb289863691b7d7316ba15d4
    handoff: 42 files under build/handoff, manifest build/handoff/MANIFEST.tsv, run M6, commit 914d1b73a1b217bf7b0a28a1a96cc6f55fc6c2cd
    HANDOFF PASS

Sign-off's ``lock`` check is not applicable in a clone outside the project
folder; ``signoff lock`` in the working checkout gives LOCK PASS on the
limits and the bench that M6 used.

M7: the release run of 1.2.1
----------------------------

``make signoff`` was first made to run its steps as their inputs become
ready, four at a time (commit 58e08cb): the change's partition route, the
longest step, now starts beside the base's top layout instead of after
the base's top sign-off, and each level's two grades are signed off side
by side. Each step logs to ``build/signoff_steps``. At commit 58e08cb,
``make signoff JOBS=8 NUM_CORES=8 ECO_ROUTE_THREADS=8 RELEASE=1
RUN_NAME=M7`` ran once, without a stop, in a clean clone of 58e08cb beside
the project folder with an empty build folder, from 15:18:26 to 18:06:18
UTC (2 h 48 min, with CI beside it for the first 18 min). It exited with
status 0::

    step top-final passed 16:31:00
    step partition-850 passed 16:41:22
    step top-850 passed 16:58:05
    step base-checks passed 17:23:59
    step eco-partition passed 17:34:00
    step eco-top passed 17:42:11
    step eco-partition-850 passed 17:45:21
    step eco-top-900 passed 18:00:23
    step eco-checks passed 18:06:17
    step eco-end passed 18:06:18
    make signoff: every step passed

All eight names give SIGNOFF PASS under the release bars, each record
compared and passed. Because the clone lies beside the project folder,
``lock`` was applicable and passed in every run, and ``frozen`` in the
four change names::

    SIGNOFF PASS dcs_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dcs_partition_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS havelock_dcs: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS havelock_dcs_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dcs_partition_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dcs_partition_eco1_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS havelock_dcs_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS havelock_dcs_eco1_900: 31 passed; not applicable: antenna, rebuilt, faults

Every stage digest of release 1.2's layouts equals that of the base
rebuilt in E4, whose top's final DEF has M6's digest (``279cf123...``),
and the four base names give M6's figures. The change's partition route
repeated E5's check rounds exactly (57, 34, 10, 7, 9, 2, 1 and 0 markers
on changed nets, 30,470 held nets compared and none differing at the
end), in 5,185 s at 8 threads, against about 2 h 8 min in E5, which was
stopped and resumed twice. The top's route came clean in two rounds as
before. Every figure of the four change names equals E5's, apart from the
bench's run time, and so do the slack comparison's summary and the flat
timing and budget reports. Of the 42 files of the change's hand-off set,
36 have E5's SHA-256; the GDS and SPEF of both levels differ only in the
dates of their headers, and the flat timing summary and budget table only
in the run and commit of their first line::

    flat func SS setup WNS 95.1 TNS 0.0 hold WNS 37.0 TNS 0.0 ps
    flat func_900 SS setup WNS 29.7 TNS 0.0 hold WNS 37.0 TNS 0.0 ps
    flat func FF setup WNS 313.6 TNS 0.0 hold WNS 13.0 TNS 0.0 ps
    BUDGET PASS: shift FF, input -10 to 4000 ps, output 0 to 4000 ps, 10 ps over each
    slack move havelock_dcs_eco1_850_slow setup 4543 -12.0 u_regs/core_resp[1]$_DFF_P_/D 428.7 416.7
    spare cells pass: dcs_partition, 36 clusters (3 register), 495 cells, 57.78 um2, worst reach in um ... oai22 16.9 ...
    handoff: 42 files under build/handoff_eco1, manifest build/handoff_eco1/MANIFEST.tsv, run M7, commit 58e08cb7e996c44caaf0b6d02cd8cc0a58f9dbb3
    HANDOFF PASS

The change's manifest, as ``make eco-handoff`` wrote it in M7, is kept
in ``handoff_eco1_M7.tsv``. CI (``.ci/run`` on a clean clone with an empty
HOME) passed on the same commit in 18 minutes.

Not run in M7: stage digests of the change's layouts, which ``make
stage-digests`` does not cover.
