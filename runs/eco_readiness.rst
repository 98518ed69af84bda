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
