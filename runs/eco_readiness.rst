ECO readiness runs
=================

These runs made release 1.1's layout a base for a later metal-only change
(plan, "ECO readiness"): spare clusters at both levels, hold repaired in
both modes, the partition port budgets as hold targets of the top's flow,
and 10 ps of setup and hold everywhere. The partition runs use
``NUM_CORES=8``; the top's flow is pinned at 4 threads.

P25 to P28: the partition with spares and the new repair
---------------------------------------------------------

All four runs place the same 36 clusters after the stitch::

    [INFO FLW-0963] Scan stitch: 3426 flops in 8 chains of 428 to 429.
    [INFO FLW-0994] Spares: 36 clusters (3 register, 42 of a 6 x 7 grid of 16.0 um, 0 more for cells beyond 16.5 um, 9 dropped as redundant), 495 cells, 57.8 um2.
    [INFO FLW-0952] Constraint check: check_setup is clean.

P25 repaired hold to 22 ps everywhere and then, in a session of its own,
under the ``shift`` constraints, where 111 endpoints took 25 buffers and
the worst shift hold at FF went from +4.5 to +22.0 ps. The functional
report of the result then showed a miss that only the flow sees::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_bucket1/u_window/u_window_gate/u_icg
    ...
     576.00  852.10 v input external delay
      81.25  934.70 v hold6280/Y (HB4xp67_ASAP7_75t_L)
    ...
                                -37.77   slack (VIOLATED)

The flow gave ``scan_en`` the functional input budget of 576 ps, and the
shift repair had put a hold cell at the port. Sign-off holds ``scan_en`` at
0 in ``func``, and ``shift`` runs at 10 ns, so the flow's constraints now
let ``scan_en`` arrive with the clock. The run was stopped in global
routing and repeated from the tree as P26.

P26 kept the 22 ps hold margin. The tree's repair needed 3,200 hold buffers
(2,778 endpoints), against 1,254 at 15 ps in P24, and global routing then
overflowed::

    M3              253619        136610           53.86%             0 /  1 /  1
    M5              227157         48220           21.23%             0 /  1 /  5
    [ERROR GRT-0116] Global routing finished with congestion.

Both overflowing gcells lie at (16.0 to 17.1, 33.1 to 33.6) um, at the top
of the south macro row where the channel between ``ring 1`` and
``state 1.0`` opens, the spot that needed M5's adjustment in run P22. In
sign-off of M5 only the register files' write data (+9.0 ps at FF) and the
scan inputs in ``shift`` (+2.5 ps) had less than 10 ps of hold, so P27 went
back to 15 ps and gave the register files' clock pins 8 ps more hold
uncertainty in the flow's constraints. The tree's repair then took 1,464
buffers (963 endpoints). The shift repair at 22 ps took 1,790 more, since
``shift`` times every functional path as well, so P27 was stopped and P28
repaired ``shift`` at the functional 15 ps.

.. list-table:: Repair stages of P28, worst slack from the flow's own reports (ps)
   :header-rows: 1

   * - stage
     - mode
     - setup before / after, slow
     - hold before / after, fast
     - buffers
   * - tree (``func``, 15 ps, register files 23 ps)
     - ``func``
     - +57.5 / +51.9
     - -102.9 / +14.5
     - 1,464
   * - shift session (15 ps)
     - ``shift``
     - +5,246.6 / +5,179.7
     - +12.5 / +15.0
     - 2
   * - after the shift session
     - ``func`` (flow constraints, slow only)
     - +43.2
     - +37.8 (slow)
     - 
   * - global route (``func``, setup 10 ps, hold 15 ps)
     - ``func``
     - no setup miss at 10 ps
     - +8.7 / +15.0
     - 4 for slew, 86 for hold

P28's global route has no overflow on any layer.

top-15: the top's new repair on release 1.1's partition
-------------------------------------------------------

Before the partition was rebuilt, the top's flow ran to global routing on
the partition views of M5 (outside the release, in a build folder of its
own), to see what the budget targets and the 22 ps margin cost. The spine
took 28 clusters::

    [INFO FLW-0994] Spares: 28 clusters (2 register, 30 of a 2 x 15 grid of 16.0 um, 0 more for cells beyond 16.5 um, 4 dropped as redundant), 382 cells, 44.5 um2.
    [INFO FLW-0986] Partition budgets: hold targets against u_horizon/part_hzn_value[32]$_DFF_P_/CLK, 1.9 ps from the mean.

The first attempt stopped in the tree's repair at the resizer's default
cap of 2,000 buffers (``RSZ-0060``), so the repair may now add buffers up
to 40% of the instances. The worst hold before repair was in the AXI4-Lite
slave (-99.0 ps at FF) and at ``u_regs`` (-90.7 ps at slow), as in earlier
runs. With the budget targets first written as the budget minimum plus
10 ps plus the flow's 22 ps, 2,515 endpoints missed, and 2,498 with the
targets at 20 ps over each budget minimum once the flow's margin is met.
Most of them are the spine's own paths under the 22 ps margin.

.. list-table:: Repair stages of top-15 (ps)
   :header-rows: 1

   * - stage
     - setup before / after, slow
     - hold before / after, fast
     - buffers
   * - tree (``func``, 22 ps)
     - +97.2 / +89.2
     - -99.0 / +21.3
     - 2,851
   * - shift session (22 ps)
     - +4,623.6 / +4,623.6
     - +20.3 / +22.0
     - 2
   * - global route
     - 
     - 
     - 15 for slew, 26 for hold

Global routing had no overflow, and the top's area rose from 39,202 to
39,400 um2 of cells and partitions against M5.

S11: sign-off of P28 and top-16
-------------------------------

``make signoff JOBS=8 NUM_CORES=8 RUN_NAME=S11`` ran on P28 and built the
top on its views (top-16), with ``--record`` (figures not kept, since two
names failed). The partition passed at 850 MHz and missed at 900 MHz::

    fail setup/func/SS: -0.009034 ns (at least 0), u_bucket0/u_queue/head[0]$_SDFF_PN0_/QN to u_bucket0/u_ring/u_sram/u_macro/wen_in; 2 of 7334 endpoints miss
    SIGNOFF FAIL dcs_partition_900 (not signed off): 26 passed; failed: slack, goals

Only the two ring register files' write pins were under 10 ps at 900 MHz
(-9.0, -0.5, +11.9 ps). The flow's own timing of the routed partition with
its extracted parasitics and the sign-off SDC gave the same -9.03 ps, while
its global route had read more than 10 ps on the path, so the gap lies in
the global route's estimate of the three high-fanout nets on it (54, 40
and 15 loads). P29 gives the register files' clock pins 30 ps more setup
uncertainty in the flow's constraints. The top passed at 850 MHz, and at
900 MHz failed only ``levels``, which reads the failed partition report.
The other checks on S11:

- flat timing: ``func`` SS +58.1 ps (850 MHz) and -7.3 ps (900 MHz, the
  same path), FF hold +11.6 ps, ``shift`` hold +12.3 ps;
- port budgets: every pin passes with 10 ps, the smallest input minimum
  margin +19.1 ps (``u_part_ne/rdq_data[13]``, FF), output minimum +54.8
  ps, and in ``shift`` the scan inputs +44.5 ps (+0.7 ps in M5);
- spare check: the partition passes (every kind within 16.4 um), the top
  fails on one cell, the clock trunk buffer ``clk_trunk_11512`` at (100.66,
  191.57) um, 20.0 to 21.8 um from the spares, where grid row 12 had been
  dropped as redundant by the cells placed before the trunk existed. The
  top now keeps every grid point.

.. list-table:: Sign-off of P28 and top-16 against M5 (ps, mW)
   :header-rows: 1

   * - figure
     - M5
     - S11
   * - partition setup, 850 / 900 MHz
     - +79.0 / +13.6
     - +56.4 / -9.0
   * - partition hold, all modes and corners
     - +2.5
     - +12.3
   * - top setup, 850 / 900 MHz
     - +153.6 / +114.2
     - +179.4 / +140.0
   * - top hold
     - +0.6
     - +19.4
   * - placed cells, partition / top
     - 28,720 / 8,862
     - 29,367 / 10,866
   * - power, partition / block, 850 MHz
     - 51.37 / 209.39
     - 51.48 / 209.98

P29: register files with more setup uncertainty
-----------------------------------------------

P29 ran from synthesis with the register files' clock pins at 65 ps of
setup and 12 ps of hold uncertainty in the flow (35 and 8 elsewhere). The
tree's repair met its targets with 621 hold buffers and 858 cells of setup
repair, and the routed partition timed at 900 MHz with the sign-off SDC and
its own extraction showed +32.8 ps, the register files clear. Its sign-off
(S12, stopped after the partition) passed setup at both grades (+58.9 and
+17.5 ps) but missed the hold goal::

    fail hold_slack_ns: 0.009265 (at least 0.01)

The worst hold at FF is a scan hop between two flops of the window on two
leaves of one gated tree, 32 ps apart in clock arrival, at +9.3 ps; the
register files' write data follow at +11.2 and +11.8 ps. At the 15 ps
hold margin sign-off thus read 9.3 to 12.3 ps in two runs, so P30 repairs
hold to 18 ps in both modes.

P30 and S13: hold margin 18 ps
-------------------------------

P30 repaired hold to 18 ps in both the tree's repair and the shift
session, with the register files' uncertainties of P29. The tree's repair
took 1,562 hold buffers, the shift session 61 and global routing 235, and
global routing had no overflow. Sign-off (S13) met both margins at both
grades and missed only the electrical check::

    fail slew/func/FF: 13 pins over; worst u_bucket0/u_ring/_3978_/A 0.3281 ns (at most 0.32)
    SIGNOFF FAIL dcs_partition (not signed off): 26 passed; failed: electrical

The 13 pins are loads of one net, ``u_bucket0/u_ring/net2701``, which a
``BUFx10`` drives to 75 inputs of the ring's decode, many of them SLVT
gates that the repair for 900 MHz sized up. The flow's repair aims 20%
under the limit with estimated parasitics, and the extracted net came out
2.5% over it. Run S2 had met the same kind of miss at 1%. P31 repairs to
30% under the limit.

.. list-table:: Partition sign-off of P29 and P30 (ps)
   :header-rows: 1

   * - figure
     - P29 (S12)
     - P30 (S13)
   * - setup, 850 / 900 MHz
     - +58.9 / +17.5
     - +55.7 / +14.3
   * - hold, every mode and corner
     - +9.3
     - +15.1
   * - placed cells
     - 29,576
     - 30,636
   * - power at 850 / 900 MHz (mW)
     - 51.51 / 53.39
     - 51.54 / 53.42
   * - spare reach, worst kind (um)
     - 
     - 17.0 (OAI22)

The top of S13 (top-17), built on P30's views with every spare grid point
kept, passed sign-off at both grades but for ``levels``, which reads the
failed partition reports (setup +180.8 ps at 850 MHz, hold +18.3 ps, 32
clusters with every kind within 15.4 um). Flat timing on P30 and top-17
passed with the 10 ps margin everywhere:

.. list-table:: Flat timing of S13 (ps)
   :header-rows: 1

   * - mode
     - corner
     - setup, 850 MHz
     - setup, 900 MHz
     - hold
   * - ``func``
     - SS
     - +91.5
     - +26.1
     - +43.5
   * - ``func``
     - FF
     - +323.3
     - +283.9
     - +15.1
   * - ``shift``
     - SS
     - +4,579.6
     - 
     - +43.5
   * - ``shift``
     - FF
     - +4,790.8
     - 
     - +15.1

P31: repair 30% under the slew limit
------------------------------------

P31 is P30 with ``SLEW_MARGIN`` at 30. The tree's repair took 2,480 hold
buffers, global routing 214, with no overflow. Sign-off of the partition
alone, without ``--record``, passed every check but ``record``, which
compares with the figures of release 1.1 (cell area 4,143.5 against 3,942.9
um2, wire 199,660 against 190,080 um) until the record is renewed::

    SIGNOFF FAIL dcs_partition_900 (not signed off): 27 passed; failed: record

.. list-table:: Partition sign-off of P31 (ps, mW)
   :header-rows: 1

   * - figure
     - 850 MHz
     - 900 MHz
   * - setup
     - +65.3
     - +23.9
   * - hold, every mode and corner
     - +13.0
     - +13.0
   * - power
     - 51.56
     - 53.44
   * - IR drop
     - 0.42%
     - 0.435%

The top has not yet been built on P31's views.

S14: the record on P31 and top-18
---------------------------------

``make signoff JOBS=8 NUM_CORES=8 RUN_NAME=S14`` ran at e77671e in P31's
build folder (13:14 to 14:42 UTC, exit 0). The partition was up to date, so
the run rewrote its views, built the top on them (top-18, 4 threads) and
signed off all four names with ``--record``. Its figures are the record at
914d1b7, the commit of run M6::

    SIGNOFF PASS dcs_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dcs_partition_900: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS havelock_dcs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS havelock_dcs_900: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every own check passed: scan shift of 8 and 38 chains, both four-state
runs, SLVT share, channels, south pin order, read latency, the IR sum at
both grades, spares at both levels, flat timing and its bad cases, the port
budgets at both grades, the views and the hand-off set (42 files).

The repair stages, from the flow's own messages (worst slack in ps; the
tree's session runs ``func`` with both corners loaded, the shift session
``shift``):

.. list-table:: Repair stages of P31 and top-18 (ps)
   :header-rows: 1

   * - level and stage
     - setup before / after, slow
     - hold before / after, fast
     - buffers
   * - P31 tree (``func``, hold 18, setup 10)
     - -6.9 / +9.3
     - -94.7 / +14.9
     - 2,480
   * - P31 shift session (18)
     - +5,318.9 / +5,238.2
     - -3.0 / +18.0
     - 62
   * - P31 after the shift session (``func``, flow constraints, slow)
     - +9.3
     - +42.9 (slow)
     - 
   * - P31 global route
     - 8 endpoints repaired
     - 177 endpoints repaired
     - 13 for slew, 2 for setup, 214 for hold
   * - top-18 tree (``func``, hold 22)
     - +82.7 / +80.9
     - -112.1 / +12.6
     - 2,947
   * - top-18 shift session (22)
     - +4,594.0 / +4,594.0
     - +20.4 / +22.0
     - 6
   * - top-18 global route
     - 
     - 39 endpoints repaired
     - 19 for slew, 51 for hold

The top's budget targets were timed against a spare flop's clock pin
(``spare_plain_grid_12_1_sdfh_12/CLK``, 0.3 ps from the partitions' mean
arrival), which is a sink of the ungated tree like any plain register. The
top's report after the shift session lists three pins of the reset input's
hold chain over the slew limit (409 ps against 320 ps at ``_7935_/B``);
the repair at global routing cleared them, and sign-off's electrical check
passed at every corner.

.. list-table:: Sign-off of S14 against M5 (ps, mW, um2)
   :header-rows: 1

   * - figure
     - M5
     - S14
   * - partition setup, 850 / 900 MHz
     - +79.0 / +13.6
     - +65.3 / +23.9
   * - partition hold, every mode and corner
     - +2.5
     - +13.0
   * - top setup, 850 / 900 MHz
     - +153.6 / +114.2
     - +163.2 / +132.0
   * - top hold
     - +0.6
     - +14.4
   * - placed cells, partition / top
     - 28,720 / 8,862
     - 30,630 / 10,966
   * - cell area, partition / top
     - 3,942.9 / 1,431.7
     - 4,143.5 / 1,651.8
   * - partition utilization of the core, routed (all cells / standard cells)
     - 60.7% / 52.1%
     - 62.8% / 54.7%
   * - power, partition / block, 850 MHz
     - 51.37 / 209.39
     - 51.56 / 210.27
   * - power, partition / block, 900 MHz
     - 53.24 / 217.1
     - 53.44 / 218.03
   * - IR drop sum VDD / VSS, 850 MHz
     - 1.66% / 2.26%
     - 1.67% / 2.27%
   * - SLVT share, partition / top / block
     - 15.69% / 4.75% / 14.91%
     - 14.76% / 3.91% / 13.87%

The utilization figures are ORFS's final report (``6_report.json``); the
rest are sign-off's. Flat timing and the port budgets of S14:

.. list-table:: Flat timing of S14 (ps)
   :header-rows: 1

   * - mode
     - corner
     - setup, 850 MHz
     - setup, 900 MHz
     - hold
   * - ``func``
     - SS
     - +95.2
     - +29.8
     - +40.2
   * - ``func``
     - FF
     - +314.2
     - +283.8
     - +13.0
   * - ``shift``
     - SS
     - +4,579.7
     - 
     - +40.2
   * - ``shift``
     - FF
     - +4,791.4
     - 
     - +13.0

In the port budgets the smallest margins over a pin's minimum are +33.3 ps
on the functional inputs (``u_part_se/upd1_data[26]``, FF), +28.0 ps on the
scan inputs (``u_part_sw/scan_in[5]``, FF) and +41.6 ps on the outputs
(``u_part_ne/scan_out[7]``, FF). Under each maximum the smallest are
+318.4 ps at the inputs and +179.9 ps at the outputs (``func`` at
900 MHz, SS).

The spares cost, from the spare check and sign-off's power table of each
instance (``power/instances.tsv``, TT):

.. list-table:: Cost of the spares in S14
   :header-rows: 1

   * - level
     - clusters
     - cells
     - area (um2)
     - share of cell area
     - power, 850 / 900 MHz (uW)
   * - ``dcs_partition``
     - 36 (3 register)
     - 495 (42 flops)
     - 57.8
     - 1.4%
     - 45.2 / 47.8
   * - ``havelock_dcs`` (spine)
     - 32 (2 register)
     - 434 (36 flops)
     - 50.4
     - 3.1%
     - 37.4 / 39.5
   * - block
     - 176
     - 2,414
     - 281.6
     - 
     - 218.2 / 230.7

Nearly all of that power is the spare flops' clock pins (44.8 of 45.2 uW
in the partition). The clock buffers that drive them are not counted. The
block's power rose by 0.88 mW from M5, of which the spares' own pins are
0.22 mW.
The worst reach is 16.9 um in the partition (OAI22) and 15.7 um in the
spine (XOR2).

M6, the release run of 1.2 from a clean clone of 914d1b7, repeated P31 and
top-18 at every stage, and every sign-off figure and own check line of S14
(Havelock-DCS runs, "M6: the release run of 1.2").
