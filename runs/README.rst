Havelock-DCS runs
=================

One row for each run that decided something, failed ones included. Runs
P01 to P23 and S1 to S8 are the partition's (records in
``dcs_partition.rst``), top-1 to top-11 the top's (``havelock_dcs.rst``), F1
to F5 the flat timing across both levels (``flat_timing.rst``). M1 is the
first ``make signoff`` run, described below. WNS and TNS are
setup at SS in ``func``; hold is the worst over the corners that the run
judged. Placement figures use placement parasitics and ideal clocks, global
route figures global-route parasitics, and sign-off figures extracted
parasitics.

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
level and every project check passes on those outputs. A fresh
``make signoff`` from a clean clone at the final commit has not been run.
