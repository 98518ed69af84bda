Top runs
========


All runs on this machine with 4 threads, ORFS at /opt/orfs/flow, build in build/havelock_dcs.

Table
-----


.. list-table::
   :header-rows: 1

   * - run
     - command
     - stage reached
     - top cells (own)
     - WNS / TNS at SS, func
     - overflow
     - notes
   * - top-synth-1 (23:43)
     - ``make top-synth``
     - synthesis
     - 6,457
     - n/a
     - n/a
     - partition black box, first RTL
   * - standin-1..6 (23:45 to 00:20)
     - ``make top-place TOP_BUILD=<scratch> PARTITION_RESULTS=<stand-in LEF>``
     - placement (5 of 6)
     - n/a
     - not timed
     - not run
     - flow development only, on a stand-in partition LEF with no Liberty
   * - top-1 (00:25 to 00:33)
     - ``make top-synth top-place top-report``
     - placement
     - 6,633 synthesized, 7,163 placed (taps left out)
     - +149.6 ps / 0.0 ps
     - 0 (trial global route)
     - partition abstract of about 00:23 (LEF, slow and fast Liberty)
   * - top-2 (00:44 to 00:48)
     - ``make top-place top-report``
     - placement
     - 6,633 synthesized, 7,294 placed (taps left out)
     - +149.2 ps / 0.0 ps
     - 0 (trial global route)
     - partition abstract of 00:39, same top netlist
   * - top-3 (00:50 to 00:54)
     - ``make top-synth top-place top-report``
     - placement
     - 7,308 placed
     - +162.8 ps / 0.0 ps
     - 0
     - ``scan_en`` gets a lane input budget in the flow SDC
   * - top-4 (00:56 to 01:01)
     - ``rm -rf build/havelock_dcs; make top-synth top-place top-report top-check top-picture``
     - placement
     - 6,582 synthesized, 7,144 placed
     - +129.0 ps / 0.0 ps
     - 0
     - clean rebuild with the spine RTL of the 00:31 commit; current figures
   * - top-5 (01:17 to 01:25)
     - ``make top-synth top-place top-report top-check``
     - placement
     - 7,146 placed
     - +129.3 ps / 0.0 ps (hold -9.0 ps, ideal clocks)
     - 0 (trial)
     - spine chains stitched (6 of 320 to 321 flops, 1 lockup latch); two failed starts, see records
   * - top-5-cts-a (01:28)
     - ``make top-cts``, own trunk by insert_buffer, stock tree below
     - clock tree, no tree below the root
     - n/a
     - not timed
     - n/a
     - CTS-0105 skipped every net driven by an inserted buffer
   * - top-5-cts-b (01:33)
     - ``make top-cts``, stock tree, no trunk
     - clock tree
     - 9,264 with the tree and 47 hold buffers
     - hold -445 ps after repair
     - n/a
     - AXI registers 0.8 to 1 ns after the core ones
   * - top-6 (01:36 to 01:52)
     - ``make top-cts``, own trunk, branches and taps, balance after the tree (five tries)
     - clock tree
     - 7,176 before repair
     - func SS setup +71.8 ps, FF hold +0.3 ps; shift hold -94.8 ps (SS)
     - n/a
     - reset pins in shift, divider flop in the chain
   * - top-7 (01:53 to 02:02)
     - ``make top-place top-cts``
     - clock tree
     - 1,232 hold buffers
     - func SS setup +54.9 ps / TNS 0, hold +17.6 ps SS, +14.7 ps FF; shift hold +19.9 ps SS, +15.0 ps FF
     - n/a
     - lockup latch after the divider flop, reset hold cells, test-mode clock delay
   * - top-7 route (02:10 to 02:39)
     - ``make top-grt top-route``
     - stopped in detailed routing
     - 1,232 + 161 hold buffers
     - GRT: func SS setup +38.9 ps, FF hold +14.7 ps; shift hold +15.4 ps FF
     - 0 (M3 34.4%, 17.6% in all)
     - five M5 violations left from the 4th iteration on (pins against the ends of VDD straps), stopped at iteration 15
   * - top-8 (02:40 to 02:49)
     - ``make top-place top-cts top-grt``
     - global route
     - 7,176 placed before the tree
     - GRT: func SS setup +69.0 ps, TNS 0, FF hold +15.0 ps; shift hold +15.0 ps FF, +41.7 ps SS
     - 0 (17.6% in all)
     - M5 pins kept 0.1 um from the M5 straps; detailed route stopped at iteration 12 with 3 violations (two M5 pins at the north edge, one M3 short to a VDD via), see records
   * - top-9 (03:12 to 03:41)
     - ``make top-place top-cts top-grt top-route``, then ORFS ``do-finish do-gds``
     - GDS (partition GDS of 03:25 merged)
     - 6,582 synthesized; 9,688 timed endpoints
     - sign-off: setup +84.7 ps, hold +5.9 ps over func and shift at SS, TT and FF (slack 30 of 30)
     - 0 (17.6%)
     - 0 router violations after 20 iterations; sign-off results below
   * - top-10 (04:14 to 04:22)
     - ``make top-synth top-place top-cts top-grt TOP_BUILD=<scratch>``
     - global route
     - 1,924 scan flops, 2 lockup latches
     - GRT: func SS setup +79.8 ps, TNS 0, hold +31.1 ps SS, +15.0 ps FF; no slew violation in func at SS
     - 0 (17.6%)
     - every flow fix of top-9 in a rebuild, on the partition views of 03:31: scan_in ports buffered, divider buffer on VDD and VSS, SLEW_MARGIN 20; not routed


In more detail (partition abstract from build/dcs_partition/results). At placement, top-4 gave 6,582 own cells synthesized and 7,144 placed (45% of 16,000), 7.7% SLVT, setup WNS +129.0 ps slow and +289.5 ps fast, TNS 0, hold +11.5 ps slow and +0.2 ps fast, trial global route 0 overflow at 15.8% usage, floorplan check 0 failed, ``--early`` PARTIAL on both the netlist and 3_place.odb (with the scratch typical view). Its worst path is again ``u_core_reset_sync/stage2`` to ``upd0_ready``.

.. list-table::
   :header-rows: 1

   * - figure
     - top-1
     - top-2
   * - die
     - 200.340 x 229.770 um (partition 85.158 x 110.700 um, spine 30.024 um, channel 8.148 um)
     - same
   * - own cells, synthesized
     - 6,633 (996 um2; 1,928 flops)
     - same netlist
   * - own cells, placed (taps and end caps, 2,125, left out)
     - 7,163 (45% of the 16,000 estimate)
     - 7,294 (46%)
   * - SLVT
     - 7.7% of own cells
     - 4.9%
   * - utilization outside the partitions
     - 15.0% of 8,324 um2
     - 15.2%
   * - setup WNS, slow / fast (ideal clocks, placement parasitics)
     - +149.6 ps / +299.3 ps
     - +149.2 ps / +309.1 ps
   * - setup TNS
     - 0.0 ps
     - 0.0 ps
   * - hold WNS, slow / fast (before the tree and hold repair, not judged here)
     - +11.4 ps / -0.1 ps
     - +11.1 ps / -0.2 ps
   * - worst register-to-register path
     - +252.8 ps, lane pin register to ``u_ingress/credit_count[6]``, 19 cells
     - not re-read
   * - trial global route M2 to M7
     - 0 overflow, 15.9% usage (M3 33.6%, M5 21.6%), 125,873 um
     - 0 overflow, 15.9% (M3 31.5%, M5 23.6%), 126,358 um
   * - floorplan check (``make top-check``)
     - 0 failed
     - 0 failed
   * - ``signoff run --early`` on 3_place.odb
     - PARTIAL (lock, placement, constrained, exceptions, sdc pass)
     - PARTIAL, same; both with a typical partition view written outside the build folder, see open items


Records
-------


Scan swap took the reset synchronizers (standin-1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``[INFO FLW-0923] Scan swap: 1925 flops replaced by scan flops.`` The synchronizer flops were swapped too. SCAN_SKIP named ``u_core_reset_sync/*``, but the database keeps the flattened name with an escaped divider (``u_core_reset_sync\/stage1$_DFF_P_``), so the pattern never matched. Fix: patterns ``u_core_reset_sync*stage*`` and ``u_axi_reset_sync*stage*``. After: 1,924 scan flops and 4 plain ones, which the floorplan check now holds.

North pair off the die edge (standin-1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``[INFO MPL-0035] Macro u_part_nw placed. Bounding box (0.000um, 120.384um) ...`` where 120.42 was asked. place_macro puts a block on the common grid of its M4 and M6 pin tracks (0.192 um), so the north pair moved 36 nm down and the channel shrank. Fix: the channel is the first width from 8 um that lands the north pair on that grid, and the die height is rounded up to whole rows. The north pair then sits less than a row below the die edge (0.222 um in top-1).

Taps in the plain channels (standin-2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``[ERROR DPL-0033] detailed placement checks failed.`` with ``TAP_TAPCELL_ROW_445_*`` listed. A placement blockage over each channel kept cells out, but tapcell still filled the channel rows, and the taps then sat in the blockage. Fix: the rows at the channels' height are cut back to the spine before tapcell, and the blockage is gone. After: no cell in either channel, and no row there.

Rails on the die edge (standin-1 to standin-6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``[WARNING PDN-0195] Removing 774 via(s) between M1 and M2 at (101.4120 um, 0.0010 um) for VSS`` left the first row's VSS rail unconnected. Moving the core in by a row stopped macro placement (``[ERROR MPL-0034] Cannot place u_part_sw at (0, 0) ... outside of the core``), because the partitions stand on the die edges. Fix: the core stays the die, and the rows at the north and south edges are removed. After: the remaining PDN-0195 warnings are 7 vias each where an M5 strap meets the first rail under a south or north pin.

Partition macros on their track grid (partition-check, 01:10)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the partition's 3_place.odb of 01:08 the check failed 8 items, ``FAIL  macros: u_bucket0/u_ring/u_sram/u_macro is flush with neither the north nor the south edge`` and the like. The partition flow now puts each macro on its pins' track grid, so the rows stand 42 nm above the core's south edge and 30 nm below its north edge. The check demanded exact equality. Fix: flush means less than a row from the core edge, as for the north pair at the top. After: 0 failed at both levels, and all 14 planted faults still fail as expected.

top-1 to top-4
~~~~~~~~~~~~~~

top-2 repeats top-1 on the partition abstract rewritten at 00:39. top-3 adds a budget on ``scan_en`` in the flow SDC, so that its fanout to 1,924 scan enables is built and timed in the flow (sign-off holds it by case analysis). top-4 is a clean rebuild after the spine RTL changed in the 00:31 commit (6,633 to 6,582 synthesized cells). The WNS moves between +129 and +163 ps from run to run with the same floorplan, always on the same path. The paths with least slack are the reset synchronizer at the north end to the ``ready`` outputs at the south pins (+149.6 ps in top-1, 126 ps of it on one 230 um wire), then the lane input check into the credit counters (+252.8 ps in top-1). Nothing needs an RTL change. The trial global route has no overflow at the foot of the spine, where the 255 south pins and the two south partitions' ports meet.

Spine scan stitch (top-5)
~~~~~~~~~~~~~~~~~~~~~~~~~

``[ERROR FLW-0972] Scan stitch: clock net u_clock_divider\/divided comes from AO21x1_ASAP7_75t_L.`` The stitch finds each flop's clock tree by walking up from its clock pin, and the odb name of the divider buffer has an escaped divider, so the match on ``u_clock_divider/u_axi_clk_buf`` failed and the walk went on into the clock mux. Fix: compare the name without the escape.

``[ERROR FLW-0951] Constraint check: check_setup found unconstrained or unclocked logic.`` with ``rst_axi_n``, ``rst_n`` and the two synchronizer first stages listed. The reset pins have a bounded delay and no input delay, as sign-off wants for asynchronous inputs, so the partition's constraint check (any line of check_setup fails) cannot serve the top. Fix: flow/havelock_dcs/check_constraints.tcl, which accepts exactly those four lines and stops on any other. After: 1,924 flops in 6 chains of 320 to 321, one lockup latch where chain 0 passes from axi_clk to core_clk, floorplan check 0 failed (new item: no hop between clock trees without a lockup latch; planted case top_lockup fails as expected).

Clock trunk and the tree builder (top-5-cts-a, top-5-cts-b)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With trunk buffers inserted from the clk pin to the root, TritonCTS built nothing below them:

::

    [WARNING CTS-0105] Net "clk_trunk_11599" already has clock buffer clk_root1603. Skipping...

The stock tree (no trunk) hung the divider flop on its register tree at about 500 ps, so axi_clk started at 586 to 673 ps and reached the AXI registers at 1,290 to 1,497 ps against 372 to 535 ps for the core registers (SS). ``[WARNING CTS-0179] No paths found for pin u_axi_slave\/...`` shows that the builder could not see the divided clock's latency. Hold repair stopped at -445 ps (``u_axi_slave/strobe_q[2]``). The partition pins came at 194 to 205 ps from leaf buffers of a tree rooted at (100.2, 103.4) um, fed by an unbuffered 126 um wire from the pin.

Fix (flow/havelock_dcs/clock_trunk.tcl, PRE_CTS_TCL): the trunk (three BUFx12f, 38 um apart) runs from the pin to a root at the midpoint of the four partition clock pins, (100.17, 114.78) um. One buffer above and one below the root drive the north and south pairs at their pins' height. The spine's clock gates and its plain flops get a tap each at the root. The divider flop, its lockup latch and the test-mode mux hang on the first trunk net. The inserted cells are marked as netlist cells, so the builder accepts their nets, and it is given the taps, axi_clk and every gated net (-clk_nets). After the tree, flow/havelock_dcs/post_cts.tcl adds BUFx2 cells behind each tap until the mean arrival of its registers meets the partitions' registers (pin arrival plus the middle of the view's min and max clock tree path, 239 ps at SS).

Hold after the tree (top-6, top-7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Shift: ``rst_n`` to ``u_core_reset_sync/stage1`` missed hold by 94.8 ps (SS) and 71.8 ps (FF). In shift the synchronizers are bypassed and the reset pins are tester inputs, but the flow only sees the functional false path. Fix: four HB4xp67 cells ahead of each first stage.
- Func: ``u_clock_divider/phase`` to the next flop's SI missed hold by 63.7 ps (FF). The divider flop runs 370 ps ahead of the core registers on purpose. Fix: it is stitched first in chain 0, followed by a lockup latch on its own clock.
- Shift: ``axi_arready`` missed output hold by 3.5 ps (FF), because the test-mode mux bypasses the divider flop and the AXI registers ran 56 ps ahead of the core mean. Fix: five BUFx2 cells in front of the mux's clock input.
- The flow no longer repairs hold at the SE pins from ``scan_en`` (flow SDC only): sign-off holds scan_en constant in both modes.

.. list-table::
   :header-rows: 1

   * - figure (SS unless noted)
     - top-5-cts-b (stock)
     - top-7
   * - partition clk pins
     - 194 to 205 ps
     - 166.0 to 167.6 ps
   * - spine registers, core
     - 372 to 535 ps
     - mean 401 to 402 ps per tap (target 408)
   * - AXI registers
     - 1,290 to 1,497 ps
     - mean 402 ps
   * - hold after repair (func, FF)
     - -445 ps
     - +14.7 ps
   * - setup (func)
     - not read
     - +54.9 ps


M5 pins against the strap ends (top-7 route)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Detailed routing came down from 3,381 violations to 5 in four iterations and stayed there:

::

    violation type: Short
        srcs: net:VDD net:rdr_data[35]
        bbox = (103.1510, 0.2480) - (103.1530, 0.2490) on Layer M5
    violation type: Metal Spacing
        srcs: net:upd1_data[54] net:VDD

The M5 straps run to the first rail at 0.25 um, and the router's access to an M5 pin at the die edge meets the strap's end. The floorplan check saw no pin on a strap, since the two do not overlap. We stopped the run at iteration 15. Fix: the pin rows skip M5 slots within 0.1 um of an M5 strap (strap geometry now in the configuration, read by the grid and the pin script alike). The south row grows from 24.5 to about 26.7 um and stays within the spine. After (top-8): the same global-route picture, see its route.

Strap keep-out measured from the strap's centre (top-8 route)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two north-edge M5 pins (``axi_rdata[10]``, ``scan_in[22]``) again met VSS strap ends. The pin script took the grid's offset as the strap's edge, but pdngen places the first strap's centre there, so the keep-out sat 60 nm east of the straps. Fix: the band starts half a strap width earlier. The run was stopped at iteration 12, and ``DETAILED_ROUTE_END_ITERATION = 20`` now bounds a run that does not converge. top-9 routed with 0 violations.

Sign-off of top-9
~~~~~~~~~~~~~~~~~

``signoff run signoff/havelock_dcs.toml --only <all but drc and the function group> -j 4 -D partition_typical=<typical view written from the partition's 6_final.odb and 6_final.spef of 03:24> --out build/flow-top2/signoff/top9``, then ``--only structure,grid,ir,clocks,electrical`` (top9_fix) and ``--only drc`` (top9_drc). Before the second run we fixed these in the routed database (logical only, no wire moved) and in the flow:
- ``ERROR power/ir: yosys ... Cannot add cell \scan_lockup_0_0 because a signal with the same name was already created``: the lockup latch and its output net shared a name. The nets were renamed to ``scan_lockup_0_*_q`` in 5_route, 6_1_fill and 6_final.odb; the stitch now names them so.
- ``fail pins: 2 supply pins are on no net of their kind: u_clock_divider/u_axi_clk_buf/VDD, VSS``: global_connect skips a dont_touch cell. Connected in the database; pdn.tcl now releases the buffer around global_connect.
- ``fail unread_input: axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1]``: byte address bits below the word, listed under [[allow]].
- ``fail port_skew/func/SS/core_clk: 0.32025 ns ... u_clock_divider/phase$_DFF_P_/CLK at 0.03989, mean 0.3601``: the divider flop captures ``div_align`` and is clocked early on purpose; listed under [[timing.offset]]. div_align still meets its 470 ps budget (+131 ps at global route, top-7).

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure
   * - slack (func, shift; SS, TT, FF)
     - pass
     - setup +84.7 ps, hold +5.9 ps
   * - routing, lvs, macros, placement, corners, parasitics, sdc, constrained, exceptions, crossings, equiv, rtl, size, power
     - pass
     - 4.05 mW, 123,740 um of wire
   * - structure, grid (after the fixes)
     - pass
     - 
   * - ir
     - pass
     - 0.84% (5.9 mV), limit 2.4%
   * - clocks
     - fail
     - port skew 27 ps core, 9 ps AXI (pass); clock pin slew 116 ps at TT against 60 ps, 19 of 1,930 pins
   * - electrical
     - fail
     - 16 SE pins at up to 342 ps against 320 ps; scan_in[0] without a port buffer
   * - levels
     - fail
     - the partition has no passing run of its own on this GDS
   * - record
     - error
     - no row in runs/signoff.csv
   * - goals
     - error
     - bench figures not measured, since bench was not in --only
   * - drc (top9_drc)
     - pass
     - deck on 97 of 483 windows; 56,206 markers in 18 rules that stock blocks break too, not judged
   * - bench, coverage, mutants, gatesim
     - not run
     - 


The clock pin slew misses come from two leaf nets of the plain-flop tap, ``clknet_4_6__leaf_clk_plain1545`` and ``clknet_4_7__leaf_clk_plain1545`` (9 and 11 sinks, BUFx24), which reach the reset synchronizer, ``u_regs`` and ``u_commit_track`` registers along the spine's north end: 117 ps at SS, 116 ps at TT. The scan enable misses are one BUFx10 net of 70 SE pins among the lane pin registers; a swap of it and its driver to SLVT moved the worst pin only from 342.3 to 339.6 ps at FF, so the net must be split.

Checks of the flow seen to fail
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Top constraint check (flow/havelock_dcs/check_constraints.tcl): on 3_place.odb of top-9 with a copy of the func SDC without the ``ord_horizon`` delays, ``[ERROR FLW-0976] Constraint check: 24 items: {There are 14 input ports missing set_input_delay. ord_horizon[0]} ...``, make exit 2 (scratch folder, not part of the project). The two reset pins are left out of the count as intended.
- Floorplan check: all 15 planted cases fail as expected on the placed databases of top-9 and the partition, including the new top_lockup case (``FAIL  scan: 1 hops between clock trees without a lockup latch {u_axi_slave\/axi_rdata\[30\]$_DFF_P_ (axi_clk to clk)}``).

Not run or not checked
----------------------

- bench, coverage, mutants and gatesim of the top were not run in this pass (time). goals therefore had no bench figures.
- The stitch's scan_in port buffers and SLEW_MARGIN 20 are in the flow but no rebuild has used them yet. The two database fixes of top-9 (lockup net names, divider buffer supplies) are in the flow too and were not rebuilt either.
- Flat timing across both levels was run afterwards as F1 (see ``flat_timing.rst``).
- The partition flow wrote no typical view at that time, so top-9's sign-off used one written outside the build folder from the partition's 6_final.odb and 6_final.spef of 03:24 (``-D partition_typical=...``). ``make partition-abstract`` now writes it. Without it, sdc, constrained and exceptions stop with "error run: a macro's lib has no entry for TT, typical or typical".
- top-9 was placed on the partition views of 02:40; the partition rewrote its LEF and views at 03:31 and its GDS at 03:25 (the GDS in top-9 is the 03:25 one). The top must be rebuilt from its floorplan on the partition's final views.



top-10: rebuilt on the signed-off partition (make signoff, run M1)
------------------------------------------------------------------

``make signoff`` built the top from synthesis on the views and GDS of
partition run P23, after the partition's own run S7 gave SIGNOFF PASS. The
stitch's port buffers, the lockup net names, ``SLEW_MARGIN`` 20 and the
divider buffer's supplies from after top-9 are all in it. New in the clock
tree: every leaf net that reaches more than 40 um from its driver gets a
buffer at the centre of its sinks (10 nets). Detailed routing ended with 0
violations.

::

    FAIL  clocks       11 of 13 items passed
            fail slew/func/TT: 124.32 ps (at most 60), u_core_reset_sync/stage1$_DFF_P_/CLK; 2 of 1834 pins over
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.4813 % (at most 2.4), 24.4 mV at clkbuf_3_4__f_u_ingress/g_lane_pin[0].data_clk (100.98, 4.59)
            fail drop/VSS: 3.3587 % (at most 2.4), 23.5 mV at u_part_ne (140.613, 174.366)
    FAIL  levels       1 of 2 items passed
            fail pending/*: nothing fails under the pending row havelock_dcs:levels: remove the row
    SIGNOFF FAIL havelock_dcs (not signed off): 25 passed; failed: ir, clocks, levels

25 groups passed, bench, coverage, mutants and gatesim of the top among
them, and electrical, which had failed in top-9.

- ``levels`` now finds the partition's passing run. The pending row was
  stale.
- The static drop grew from 0.84% to 3.48% because sign-off now counts each
  partition with the 51.35 mW of its own run (209 mW in all, against
  4.05 mW in top-9, where the partition had no passing run). The supplies
  were fed only at the grid's pins, the ends of the M8 straps on the west
  and east die edges, so the current crossed half the die on M8. The plan
  feeds the top at bump sites, each rail's bumps 50 um apart, which the
  sign-off configuration never stated. ``scripts/bump_sources.py`` now
  writes them as ``[power] sources``: three points on each strap of the
  rail under a 16 um pad, VDD bumps from (25, 25) um and VSS bumps from
  (0, 0) um, both every 50 um. ``signoff run --only ir`` on the same
  database then gave VDD 1.24% at ``u_part_sw`` and VSS 1.85% at
  ``u_part_ne``.
- The reset synchronizer at the north end of the spine still hung on a
  leaf buffer 95 um away: its net's sinks lay at 130 to 227 um, so the
  buffer at their centre sat at 132.7 um. The leaf step now splits such a
  net's sinks up the spine into groups no taller than 30 um and gives each
  group its own buffer (top-11).

.. list-table:: top-9 and top-10
   :header-rows: 1

   * - figure
     - top-9
     - top-10
   * - verdict
     - not a whole run
     - FAIL (ir, clocks, levels)
   * - setup slack, func SS
     - +84.7 ps
     - +94.7 ps (reset synchronizer to ``upd1_ready``)
   * - hold slack, worst
     - +5.9 ps
     - +11.2 ps (FF)
   * - clock pin slew at TT
     - 116 ps, 19 pins over 60 ps
     - 124 ps, 2 pins over
   * - electrical
     - 16 SE pins over, one input without buffer
     - pass
   * - power (workload, partitions at their own runs)
     - 4.05 mW
     - 209.3 mW
   * - static drop VDD / VSS
     - 0.70% / 0.84% (die-edge pins)
     - 3.48% / 3.36% (die-edge pins); 1.24% / 1.85% (bump sites)
   * - cells after synthesis / placed
     - 6,582 / 8,897
     - 6,553 / 8,570
   * - coverage lines / branches
     - 
     - 99.8% / 99.0%


top-11: sign-off PASS
---------------------

The same ``make signoff`` run (M1) rebuilt the top with the leaf groups,
fed the grid at the bump sites in sign-off, and dropped the stale
``levels`` row. The leaf step split 9 nets into 20 groups. The partition's
run (S7, repeated with the 4.0 ns scan budgets of ``shift``) passed again
first. Detailed routing ended with 0 violations.

::

    PASS  clocks       13 of 13 items passed
            slew/func/TT: 32.906 ps (at most 60), u_horizon/horizon_sampled[7]$_DFF_P_/CLK; 0 of 1834 pins over
    PASS  ir           2 of 2 items passed
            drop/VDD: 1.242 % (at most 2.4), 8.69 mV at u_part_sw (60.071, 55.331)
            drop/VSS: 1.8451 % (at most 2.4), 12.9 mV at u_part_ne (140.613, 174.366)
    SIGNOFF PASS havelock_dcs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table:: top-10 and top-11
   :header-rows: 1

   * - figure
     - top-10
     - top-11
   * - verdict
     - FAIL (ir, clocks, levels)
     - PASS
   * - setup slack, func SS
     - +94.7 ps
     - +63.7 ps (reset synchronizer to ``upd1_ready``)
   * - hold slack, worst
     - +11.2 ps (FF)
     - +10.9 ps (FF, shift)
   * - clock pin slew at TT
     - 124.3 ps
     - 32.9 ps
   * - clock latency SS, port skew core / AXI
     - 360 ps, 27 / 10 ps
     - 354 ps, 35 / 9 ps
   * - static drop VDD / VSS
     - 3.48% / 3.36% (die-edge pins)
     - 1.24% / 1.85% (bump sites), limit 2.4%
   * - power (workload)
     - 209.3 mW
     - 209.3 mW
   * - placed cells (own), cell area
     - 8,570, 1,398 um2
     - 8,599, 1,403 um2
   * - coverage lines / branches, mutants
     - 99.8% / 99.0%, pass
     - 99.8% / 99.0%, pass
   * - stock DRC markers (not judged)
     - 
     - 65,912

The setup slack fell by 31 ps on the reset synchronizer's output path to
``upd1_ready`` at the south pins, which now starts from a flop behind its own
leaf buffer. It still has 64 ps in hand.


top-12: a layout that repeats between hosts
-------------------------------------------

Run R1 rebuilt release 1.0 (``make signoff JOBS=8 NUM_CORES=8 RELEASE=1``
from a clean clone of 73cef38) on another machine of the same kind, 17:14
to 19:25 UTC on 2026-12-25, exit 0. The partition repeated M3 exactly, and
the top's placement and tree repeated in every figure, but its route did
not:

.. list-table:: M3 and R1
   :header-rows: 1

   * - figure
     - M3
     - R1
   * - top setup, func SS (``u_core_reset_sync/stage2`` to ``upd1_ready``)
     - +63.7 ps
     - +85.6 ps
   * - top hold, shift FF (``scan_in[25]`` to ``u_part_ne/scan_in[3]``)
     - +10.9 ps
     - +10.8 ps
   * - top wire length
     - 120,713 um
     - 120,686 um
   * - top clock pin slew at TT
     - 32.9 ps
     - 32.4 ps
   * - flat func FF, setup
     - +277.7 ps
     - +297.0 ps
   * - flat shift SS, setup
     - +4,607.1 ps
     - +4,608.1 ps
   * - flat shift FF, setup / hold
     - +4,800.3 / +3.0 ps
     - +4,801.0 / +3.2 ps

Placed cells (8,599), cell area, clock latency (354 ps), the divided
clock's latency, power, IR drop and every partition figure were equal. The
setup figure moved by 21.9 ps against the 23.5 ps that ``record`` allows.

Where the runs part (H1)
~~~~~~~~~~~~~~~~~~~~~~~~

We built the top of 73cef38 three times at once on this machine, each from
a clean clone with the partition of M3, changing only the host's conditions:
H1a under ``taskset -c 0-3`` in /var/cache, H1b under ``taskset -c 4-11`` in
/var/cache, H1c under ``taskset -c 12-14`` in /dev/shm (tmpfs) with another
HOME. The thread count stayed pinned at 4. ``make stage-digests`` (new, see
below) gives the SHA-256 of each stage's DEF:

.. list-table:: Stage digests, first 8 digits (H1)
   :header-rows: 1

   * - stage
     - M3
     - H1a, H1c
     - H1b
   * - 1_synth to 4_cts
     - equal
     - equal to M3
     - equal to M3
   * - 5_1_grt
     - 4b32c678
     - 4b32c678
     - 4b32c678
   * - 5_2_route
     - 2c3671c6
     - 2c3671c6
     - 2d85b1ca
   * - 6_final
     - 417c2261
     - 417c2261
     - 7f7abd60

H1b reproduces R1 here: its sign-off setup slack is +95.8 ps against M3's
+63.7 (``signoff run ... --only timing``), on the same path, with hold
+10.7 ps and a wire length of 120,688 um. The databases part earlier than
the DEFs. H1b's ``3_3_place_gp.odb`` differs from H1a's in 40 bytes while
its DEF is equal; placing H1a's floorplan again twice under
``taskset -c 4-11`` in another folder gave a third database, equal in both
tries. These bytes are lists of freed identifiers that the placer's repairs
leave behind, and no layout shows them. After global routing, repair adds
six wire buffers (``wire1490`` to ``wire1495``) with the same names, places
and nets in H1a and H1b, but they reuse freed identifiers in another order:

::

    H1a: I wire1492 6558   N net1490 6759 {u_ingress/g_skid[0].g_entry[1].stored[1]/SI} wire1492/Y
    H1b: I wire1491 6558   N net1489 6759 wire1490/A wire1491/Y

The detailed router takes cells and nets in database order, so from there
its result follows the host. The cause is in the tool; the project pins the
thread count, and nothing in it reads the host.

Fix
~~~

- The globally routed database is read back from its own DEF before
  detailed routing (``flow/havelock_dcs/reload_db.tcl``, make target
  ``top-reload``). DEF lists cells and nets by name, and every net's pins
  are connected again in name order. The router then sees the same
  database whatever identifiers were reused. Guides are carried in their
  own file and dont_touch flags in a list.
- The core reset synchronizer is held at the foot of the spine during
  global placement (``place_reset_sync.tcl``), so that the wire whose
  slack followed the route leaves the worst path (plan, Reset
  synchronizers).
- ``make stage-digests`` writes each stage's DEF digest at both levels, with
  every net's pins in name order, to ``build/digests/stages.tsv``. It runs
  in ``make signoff`` and joins the hand-off set.

Runs X1 and X2 (commit 69fcd64, the synchronizer moved after placement)
and Y1 and Y2 (commit bcbb8e9, held during placement) were each built
under two conditions: /var/cache under ``taskset -c 0-7`` or ``0-14``, and
/dev/shm under ``taskset -c 8-14`` with another HOME and a padded
environment. In both pairs the databases still differ at ``3_3_place_gp``
and ``4_1_cts``, and are equal byte for byte from the read-back
``5_1_grt.odb`` through ``5_2_route.odb`` and ``6_final.odb``; every stage
digest is equal.

X1 left the reset's buffer tree where the placer had built it, at the north
end, so the path ran south, north and south again (+12.6 ps at global route).
Holding the cells during placement (Y1) fixed that: sign-off setup
+156.3 ps. Y1 failed two other checks, both from the move:

::

    fail hold/shift/SS: -0.001712 ns (at least 0), axi_wdata[31] to u_axi_slave/core_wdata[31]$_DFF_P_/D; 6 of 4484 endpoints miss
    fail slew/func/SS: 5 pins over; worst _7936_/A1 0.6794 ns (at most 0.32), _7935_/A 0.6794 ns (at most 0.32)

- ``test_mode``'s inverter serves both synchronizers' bypass muxes, so its
  net now spans the spine. It is constant under func's case analysis, and
  repair saw no slew on it. The repair after placement now runs with that
  case analysis lifted (``resize_test_mode.tcl``).
- In shift the tester drives the AXI4-Lite inputs on the core clock, and
  their hold at SS is 44 ps worse than in func, which is all the flow
  times. The flow's constraints give these inputs the core clock as a
  second hold reference (at SS the flow then read +4.6 ps on Y1's routed
  top, against -1.7 ps in sign-off's shift).
- Hold at FF from ``scan_in[9]`` to ``u_part_nw`` was +1.5 ps: routing took
  up to 20 ps from the scan inputs' long wires after repair at global route
  had left 15. A hold margin of 30 ps for the whole top (Y3) ran repair out
  of buffers at the clock tree (``[ERROR RSZ-0060] Max buffer count
  reached`` after 1,922 hold buffers on 2,341 endpoints), so the margin
  stays 15 ps and the scan inputs alone get 15 ps more in the flow's
  constraints.

Y4 (commit a135ef3) passed slack (setup +171.8 ps, hold +9.4 ps) but a full
top sign-off of it found four faults, three of them in the read-back:

::

    fail pins: 46902 supply pins are on no net of their kind (global_connect ties cells that were added late): hold2890/VDD, ...
    fail top_layer: 12 nets above M7: clk on M8 at 100.176 229.476 um, ord_committed[8] on M8 at 93.584 0.276 um, ...
    fail rule/M8.S.5: 1 of 'Min. spacing between two M8' edges ... at (96.06, 0.24) in havelock_dcs
    fail slew/func/SS: 2 pins over; worst place1463/A 0.34 ns (at most 0.32), place1422/A 0.335 ns (at most 0.32)

DEF carries neither the block's routing layers nor the supply connection
rules that later stages apply to new cells, so the router used M8 and the
fill cells stayed off the supplies. The core area (DEF gives only the
rows, which span the spine alone) and the block's properties and locked
placements were lost as well. The read-back now lists all of these
beside the dont_touch flags and sets them again; a read-back of H1a's
database then matched the original in every block setting we compared
(rows, tracks, rules, global connections, properties, placement status,
layers, core area). The slew misses are on the scan enable tree, which
came out 20 ps over the limit with repair buffering to 80% of it; repair
now buffers to 70%.

Z1 and Z2 (commit d32e41a) were equal at every stage, but 35 scan enable
pins came out over the slew limit (0.379 ns at SS). The flow's own
constraints gave ``scan_en`` a lane input's 470 ps, and its deeper tree
made a flow-only path to ``u_read_return/g_return[0].u_return_gate``
miss by 32 ps at global route. Repair met it by taking buffers out of the
scan enable tree and cloning a driver, after slew repair had run. Sign-off
holds ``scan_en`` constant in both modes, so that path does not exist
there; the flow now gives ``scan_en`` an input delay of 0, which still has
its tree built and timed.

Z4 and Z5 (commit 69eb18e) were built under the two conditions of each
pair before (/var/cache under ``taskset -c 0-5``; /dev/shm under
``taskset -c 6-10`` with another HOME and a padded environment) and gave
the same digest at every stage:

::

    havelock_dcs  3_place    cabe419a93792e84...
    havelock_dcs  4_cts      d508c0690f47b8d6...
    havelock_dcs  5_1_grt    4d1e541767c714ca...
    havelock_dcs  5_2_route  04c74c49a178b0...
    havelock_dcs  6_final    73ffdfd3d2f46dc1...

The record was renewed from sign-off of these builds: the partition's own
run (S9, commit 50b5041, the partition of M3 with the new bench, SIGNOFF
PASS with 27 passed; its figures equal the record's, so its rows stay)
and the top's run on Z4 (top-12, ``signoff run --record``, SIGNOFF PASS
with 28 passed). Flat timing and the port budgets passed on the same
outputs.

.. list-table:: M3, R1 and top-12
   :header-rows: 1

   * - figure
     - M3
     - R1
     - top-12
   * - top setup, func SS, worst
     - +63.7 ps (reset synchronizer to ``upd1_ready``)
     - +85.6 ps (the same path)
     - +167.1 ps (``u_part_sw/scan_out[0]`` to ``scan_out[14]``)
   * - reset synchronizer to ``upd0_ready`` / ``upd1_ready``
     - +71.8 / +63.7 ps
     - 
     - +233.8 / +255.6 ps
   * - top hold, worst
     - +10.9 ps (shift FF, ``scan_in[25]``)
     - +10.8 ps
     - +9.7 ps (FF, a scan hop in ``u_ingress``)
   * - clock pin slew at TT
     - 32.9 ps
     - 32.4 ps
     - 31.2 ps
   * - placed cells, cell area
     - 8,599, 1,402.6 um2
     - 8,599
     - 8,907, 1,434.6 um2
   * - wire length
     - 120,713 um
     - 120,686 um
     - 122,028 um
   * - IR drop VDD / VSS
     - 1.242% / 1.845%
     - 1.242% / 1.845%
     - 1.242% / 1.845%
   * - power (workload)
     - 209.34 mW
     - 209.34 mW
     - 209.33 mW
   * - flat func SS, setup / hold
     - +38.8 / +35.9 ps
     - 
     - +38.8 / +24.7 ps
   * - flat func FF
     - +277.7 / +10.2 ps
     - +297.0 ps setup
     - +318.5 / +9.7 ps
   * - flat shift SS
     - +4,607.1 / +35.9 ps
     - +4,608.1 ps setup
     - +4,593.0 / +24.7 ps
   * - flat shift FF
     - +4,800.3 / +3.0 ps
     - +4,801.0 / +3.2 ps
     - +4,796.5 / +7.9 ps

The reset paths to the lane pins gained 170 to 190 ps. The worst setup path
is now a partition's scan output through the spine to its top pin in
``func``, where the scan outputs keep the lane budget. Hold at the top
lost 1.2 ps and the thinnest flat hold margin gained 4.9 ps. The flow's
own report still shows hold repair stopping 15 ps above zero at global
route and detailed routing taking most of that back on some scan hops;
those margins are now the same on every host.
