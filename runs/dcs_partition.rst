Partition runs
==============


All runs on this machine with NUM_CORES=8 (4 where noted), ORFS in /opt/orfs/flow, build folder build/dcs_partition. Timing is read by ``make partition-timing`` (the mode's own SDC as sign-off reads it, one corner a session, placement parasitics up to 4_cts and global-route parasitics at 5_1_grt). The partition RTL changed between runs (bug and timing fixes), and every ``make`` target then rebuilt from synthesis; the synthesis time is given for each run.

Run table
---------


.. list-table::
   :header-rows: 1

   * - run
     - command
     - stage reached
     - synth (UTC)
     - cells synth / placed
     - WNS / TNS func SS (ps)
     - hold func FF (ps)
     - overflow
     - notes
   * - P01
     - make partition-synth, FWD_DEPTH 16
     - 1_synth
     - 23:45
     - 32,245 / -
     - -
     - -
     - -
     - 4,626 flops
   * - P02
     - make partition-synth, FWD_DEPTH 8
     - 1_synth
     - 23:46
     - 27,581 / -
     - -
     - -
     - -
     - 3,426 flops
   * - P03
     - make partition-floorplan
     - failed in 2_1
     - 23:47
     - 27,041 / -
     - -
     - -
     - -
     - 3,410 unconstrained endpoints (open SI pins)
   * - P04
     - make partition-floorplan
     - failed in 2_4
     - 23:47
     - 27,041 / -
     - -
     - -
     - -
     - PSM-0069: VSS rail on the die edge
   * - P05
     - make partition-floorplan
     - 2_floorplan
     - 23:47
     - 27,041 / -
     - -
     - -
     - -
     - checks clean
   * - P06
     - make partition-place
     - failed in 3_3
     - 23:47
     - 27,041 / -
     - -
     - -
     - -
     - stitch: shared tie net of scan_out
   * - P07
     - make partition-place
     - 3_place
     - 23:47
     - 27,041 / 26,250
     - +67.7 / 0
     - -
     - -
     - ideal clock
   * - P08
     - make partition-abstract (from 3_place)
     - views
     - 00:06
     - 27,474 / 26,522
     - +73.9 / 0
     - -
     - -
     - first views, ideal clock
   * - P09
     - signoff run --early on P08
     - sdc failed
     - 00:06
     - -
     - -
     - -
     - -
     - no [[timing.port]]
   * - P10
     - signoff run --early on P08
     - PARTIAL, all 5 groups pass
     - 00:06
     - -
     - -
     - -
     - -
     - budgets of 600 ps
   * - P11
     - make partition-cts
     - 4_cts
     - 00:15
     - 27,180 / 30,746
     - +1.2 / 0
     - +7.2
     - -
     - 3,947 hold buffers
   * - P12
     - make partition-cts
     - 4_cts
     - 00:30
     - 27,180 / 27,869
     - +2.1 / 0
     - +9.3 (shift +15.2)
     - -
     - chains by clock net, HB cells: 1,075 hold buffers
   * - P13
     - signoff run --early on P12's 3_place
     - PARTIAL, all 5 groups pass
     - 00:30
     - - / 26,210
     - -
     - -
     - -
     - 
   * - P14
     - make partition-abstract (from 4_cts)
     - views
     - 00:30
     - -
     - -
     - -
     - -
     - views, replaced since
   * - P15
     - make partition-grt NUM_CORES=4
     - 5_1_grt
     - 00:30
     - - / 28,031
     - +2.0 / 0
     - +2.9
     - 0 (H 0, V 0)
     - M2 47%, M3 52% used
   * - P16
     - make partition-final
     - failed in 5_2_route
     - 00:47
     - 27,548 / -
     - -
     - -
     - -
     - DRT-0255 at the write-mask pins of a north macro
   * - P17
     - make partition-final
     - 6_final
     - 01:02
     - 27,494 / 28,374
     - +29.4 / 0
     - +9.2
     - 0
     - detailed route 0 violations; views from 6_final
   * - S1
     - signoff run --only (13 layout and timing groups) on P17
     - PARTIAL, 13 of 13 pass
     - 01:02
     - 27,488 / 28,374
     - +29.4 / 0
     - +9.2
     - -
     - extracted parasitics, both corners, both modes
   * - P18
     - make partition-final
     - 6_final
     - 01:52
     - 27,710 / 28,326
     - +64.7 / 0
     - +8.2
     - 0
     - ring gate enables from registers (RTL); views from 6_final
   * - S2
     - signoff run --only (the same 13 groups) on P18
     - FAIL: electrical
     - 01:52
     - 27,704 / 28,326
     - +64.7 / 0
     - +8.2
     - -
     - 7 pins at 321 to 323 ps against the 320 ps slew limit
   * - P19
     - make partition-final, SLEW_MARGIN = 20
     - 6_final
     - 02:43
     - 27,710 / 28,332
     - +78.0 / 0
     - +6.6
     - 0
     - 0 router violations; current views and picture
   * - S3
     - signoff run --only (the same 13 groups) on P19
     - PARTIAL, 13 of 13 pass
     - 02:43
     - 27,704 / 28,332
     - +78.0 / 0
     - +6.6
     - -
     - 
   * - E4
     - signoff run --early on P19's 3_place
     - PARTIAL, all 5 groups pass
     - 02:43
     - -
     - -
     - -
     - -
     - 
   * - S4
     - signoff run --only drc,lvs on P19
     - PARTIAL, both pass
     - 02:43
     - -
     - -
     - -
     - -
     - deck on 36 of 108 windows; register files as black boxes


Placed counts leave out taps and end caps (2,206). From P17 on, WNS and hold are with the extracted parasitics of the routed partition (6_final.spef in ``make partition-timing``, sign-off's own extraction in S1 to S3). SLVT is 17.1% of the cells of P12 after the tree (4,757 of 27,863) and 15.9% of the routed P19 (4,501 of 28,332), against the limit of 35%. Placed utilization (cells, taps, macros over the core) 56% in P12 at 3_place, 58% at 4_cts.

Checks of the flow seen to fail
-------------------------------


Each check stops the make. Each was run once on a bad input, in scratch folders under build/dcs_partition/checks (not part of the project):

.. list-table::
   :header-rows: 1

   * - check
     - hook
     - bad input
     - result
   * - name that matches nothing
     - flow/dcs_partition/flow.sdc, read in 1_synth
     - ``rdq_vaild`` for ``rdq_valid`` in a copy of the func SDC
     - ``Error: 1_2_yosys.sdc, 33 get_ports rdq_vaild matches nothing``, make exit 2
   * - unconstrained endpoint
     - flow/scripts/check_constraints.tcl after global placement
     - P12's 2_floorplan.sdc without the ``reg_wdata`` delays
     - ``There are 32 unconstrained endpoints``, ``[ERROR FLW-0951]``, make exit 2 (and P03 on the real netlist)
   * - illegal macro
     - flow/scripts/check_macros.tcl after macro placement
     - plan with a -4 um channel; plan with the north row in R0; the P16 macro placement (pins off track)
     - ``[WARNING FLW-0935] Macros ... overlap``, ``[WARNING FLW-0934] ... pin rdata_out[0] off its east edge (R0)``, ``[WARNING FLW-0938] ... pin rdata_out[0] off the M4 tracks``, each ``[ERROR FLW-0936]``, make exit 2
   * - unconnected supply
     - flow/scripts/check_supply.tcl after the grid, after global and detailed placement
     - core equal to the die (P04)
     - ``[ERROR PSM-0069] Check connectivity failed on VSS``, ``[ERROR FLW-0945]``, make exit 2


P01 and P02: cell count against FWD_DEPTH
-----------------------------------------


The first synthesis gave 32,245 cells with a 16-entry window, against an estimate of 24,000. The window is 4,527 cells a bucket at 16 entries and 2,238 at 8, so each entry costs about 290 cells a bucket, 580 for the partition.

.. list-table::
   :header-rows: 1

   * - FWD_DEPTH
     - cells
     - std-cell area (um2)
     - flops
     - run
   * - 16
     - 32,245
     - 4,079
     - 4,626
     - P01
   * - 8
     - 27,581
     - 3,378
     - 3,426
     - P02
   * - 8
     - 27,180
     - 3,359
     - 3,426
     - P12 (later RTL)


24,000 would need about two entries, outside 8 to 24. FWD_DEPTH is 8, the nearest value in range. Nothing was padded or cut. The outline was derived from P02, and the later RTL fills the same core to 53.8%.

P03: unstitched scan inputs are unconstrained endpoints
-------------------------------------------------------


The constraint check after the scan swap stopped the floorplan:

::

    [INFO FLW-0923] Scan swap: 3410 flops replaced by scan flops.
    Warning: There are 3410 unconstrained endpoints.
    [ERROR FLW-0951] Constraint check: check_setup found unconstrained or unclocked logic.

Every SI pin was open, and each is a timing endpoint. The chains are now stitched by location after global placement (flow/scripts/stitch_scan.tcl, 8 chains of 426 or 427 flops), and the constraint check runs after the stitch in the same hook.

P04: a rail on the die edge loses its vias
------------------------------------------


With the core equal to the die, the supply check after the grid stopped the floorplan:

::

    [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (11.1000 um, 0.0010 um) for VSS
    [WARNING PSM-0038] Unconnected shape on net VSS at (44.172um, -0.009um) - (85.158um, 0.009um), layer: M1.
    [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_0_4_2083/VSS at location (69.174um, 0.000um).
    [ERROR PSM-0069] Check connectivity failed on VSS.
    [ERROR FLW-0945] Supply check: 1 faults.

The VSS rail at y = 0 stood half outside the die and pdngen dropped its vias to M5, so row 0 had no ground. The core now stands one row in from the north and south die edges (core 0 0.27 85.158 110.43 in a die of 85.158 x 110.70 um). Both nets then trace clean (PSM-0040).

P06: scan outputs share one tie net
-----------------------------------


Timing-driven global placement removes the synthesis buffers, which left all eight scan_out ports on one TIELO net. The first stitch took the tie cell off that net and drove all eight ports from chain 0, and the check of chain 1 stopped the run. Each port now moves to a net of its own, driven by a buffer after its chain's last flop, and tie cells and buffers left without loads are removed.

P07 and P08: placed timing
--------------------------


At placement (ideal clock, SS, func, scan flops and clock gates in, 5% derates, 35 ps uncertainty) the worst path ran from the ring SRAM's read data through the window compare, the engine's hit logic and the ring's pointer logic into a ring valid flop: 20 levels, 240 ps of it the SRAM's clock-to-output. Slack +67.7 ps in P07 and +73.9 ps in P08, with no slew or capacitance violation. No path went to the RTL list at this stage.

P09 and P10: early sign-off
---------------------------


P09 failed only the sdc group: the partition's configuration gave no [[timing.port]], so the port delays, drivers and loads had no limit to be held to.

::

    fail input_delay/func: hzn_value[0], hzn_value[10], hzn_value[11] and 194 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.5] ns as written at SS)

We derived the budgets from the top floorplan (600 ps in and out for every port in func and shift, 2.0 ns for the scan ports in shift, BUFx4 drivers, 10 fF), wrote them into signoff/dcs_partition.toml and raised the SDC delays from 500 to 600 ps. P10 and P13 passed lock, placement (taps), constrained, exceptions and sdc, verdict SIGNOFF PARTIAL.

P11 and P12: clock tree and hold repair
---------------------------------------


In P11 hold repair (margin 15 ps, both corners) inserted 3,947 buffers for 1,757 endpoints. Of the buffers, 1,164 drove SI pins and 1,852 drove other hold buffers: most of them served scan hops between flops on different gated branches, built as strings of BUFx2 because the platform's dont-use list (``*xp*``) also bars the HB delay cells.

For P12 the stitch orders the flops of each half band by clock net (the root or a gate's output) before position, and the repair after the tree may use HB1xp67 to HB4xp67.

.. list-table::
   :header-rows: 1

   * - 
     - P11
     - P12
   * - hold endpoints before repair
     - 1,757
     - 941
   * - hold buffers
     - 3,947
     - 1,075
   * - of them at SI pins
     - 1,164
     - 365
   * - cells after the tree (no taps)
     - 30,746
     - 27,869
   * - setup WNS, func SS
     - +1.2 ps
     - +2.1 ps
   * - hold WNS, func FF
     - +7.2 ps
     - +9.3 ps


The worst setup paths after the tree are clock gate enables in the ring (queue head or ring state into ``u_valid_gate`` and ``u_pointer_gate``). The gates sit at 147 ps of insertion and the flops at 310 ps, so each gate enable path loses about 160 ps against a flop path. They meet, and the RTL was restructured for them before run P18.

P15: global route
-----------------


Global route on M2 to M6 finished with no overflow on any layer (usage M2 47.4%, M3 52.3%, M4 25.4%, M5 16.9%, M6 12.6%; 250,788 um of wire). Repair after the route fixed 12 setup endpoints (10 buffers, 18 resized cells) and 141 hold endpoints (153 buffers). With global-route parasitics the worst setup slack at SS is +2.0 ps (a ring valid gate enable) and the worst hold at FF +2.9 ps. Not run yet: detailed routing, extraction, and every sign-off check beyond the early ones.

P16: macro pins off the M4 tracks
---------------------------------


Detailed routing stopped at 20% of the first pass:

::

    [ERROR DRT-0255] Maze Route cannot find path of net u_bucket0/u_state/u_bank1/_0_ in worker of routeBox ( 39900 103740 ) ( 43890 107730 ).

The net is the write-mask tie of the east macro of the north row, whose 64 pins face the logic at x = 43.136 um. With the macro exactly flush with the core's north edge (y = 76.83 um), its M4 pins fell 30 nm off the M4 tracks (pitch 48 nm), and the router had no legal access to the densest run of pins. The macro placement now moves each row off its edge by the pins' offset from the track grid (north row to y = 76.800, south row to y = 0.312), and the macro check fails a macro whose signal pins are off their layer's tracks (FLW-0938, seen on the P16 floorplan: six macros off track, make exit 2).

P17 and S1: routed partition
----------------------------


With the pins on track, detailed routing converged from 10,613 violations after the first pass to 0 (28 minutes with 8 threads), and the flow wrote 6_final.odb, .spef and .gds. Sign-off (S1, ``--only placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,size``) passed all 13 groups, antenna not applicable on ASAP7:

.. list-table::
   :header-rows: 1

   * - figure
     - S1
   * - setup slack, func SS
     - +29.4 ps
   * - hold slack, func FF
     - +9.2 ps
   * - hold slack, shift FF
     - +9.2 ps
   * - clock latency (mean, SS)
     - 262 ps
   * - clock skew
     - 52.7 ps
   * - port register skew
     - 26.7 ps (limit 30 ps)
   * - clock slew
     - 32.1 ps (limit 60 ps)
   * - utilization
     - 60.0%
   * - placed cells
     - 28,374
   * - wire length
     - 189,436 um, no router violation


Paths through the register files rest on their typical-only view with 10% derates and are estimates. Not run: power, ir, drc, lvs, the function and logic groups, and levels.

P18 and S2: slew after extraction
---------------------------------


P18 took the restructured ring (gate enables of the pointer and C1 groups from registers). The gate enables left the worst list, and the worst setup path at SS is now the queue head into the ring SRAM's write pins at +64.7 ps. S2 passed 12 groups and failed electrical:

::

    fail slew/func/SS: 7 pins over; worst u_bucket1/u_queue/_7003_/B 0.3232 ns (at most 0.32), u_bucket1/u_queue/_6975_/B 0.323 ns (at most 0.32)

The repair before and after global routing works on estimated parasitics and fixes slew exactly to the Liberty limit, so a few long nets of the queue came out up to 1% over it once extracted. The repair now aims 20% under the limit (SLEW_MARGIN = 20 in the placement settings, which the flow also applies after global routing). In P19 (same cell count as P18) sign-off S3 passed all 13 groups, electrical included.

.. list-table::
   :header-rows: 1

   * - figure
     - S1 (P17)
     - S2 (P18)
     - S3 (P19)
   * - setup slack, func SS
     - +29.4 ps
     - +64.7 ps
     - +78.0 ps
   * - hold slack, func FF
     - +9.2 ps
     - +8.2 ps
     - +6.6 ps
   * - clock latency (mean, SS / FF)
     - 262 / 163 ps
     - 260 / 162 ps
     - 260 / 162 ps
   * - clock skew
     - 52.7 ps
     - 46.4 ps
     - 45.9 ps
   * - port register skew
     - 26.7 ps
     - 19.0 ps
     - 19.6 ps
   * - clock slew
     - 32.1 ps
     - 32.1 ps
     - 33.2 ps
   * - utilization
     - 60.0%
     - 60.3%
     - 60.3%
   * - placed cells
     - 28,374
     - 28,326
     - 28,332
   * - slew violations
     - 0
     - 7
     - 0


In P19 the worst hold path at FF is ``scan_in[1]`` into the first flop of chain 1 (+6.6 ps, input minimum delay 0), then queue entries into the ring SRAM's write pins (+11 ps). The worst setup path at SS is the queue head into the ring SRAM's write pins (+78.0 ps). S4 passed drc (the deck on 36 of the die's 108 windows, 10,987 markers in 15 rules that stock blocks also break, which sign-off does not judge) and lvs (metal and vias traced to the cells' pins, since ASAP7 has no LVS deck), with the register files taken as their LEF pins. Not run on P19: power, ir, the function and logic groups, levels and a flat timing of the top.


S5: first whole sign-off run
----------------------------

``signoff run signoff/dcs_partition.toml -j 3`` on the routed database of
P19 (04:00 UTC), every check. 24 groups passed, among them drc, lvs, equiv,
crossings, slack, electrical, power, coverage and mutants. Four failed:

::

    fail drop/VSS: 1.292 % (at most 0.6), 9.04 mV at u_bucket1/delaybuf_16_core_clk (15.444, 4.59)
    fail drop/VDD: 1.8466 % (at most 0.6), 12.9 mV at clkbuf_leaf_1_clk (15.444, 108.54)
    fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input": upd0_data[56], ...
    fail synth/test=reset_min: fails from seed1, ones: ... ERROR cycle 4: AXI ready or valid high while the AXI domain is in reset
    error run: runs/signoff.csv has no row for dcs_partition: run once with --record, and commit it

- The static drop is three times the partition's share of 0.6%. Both worst
  points lie in the 9 um channel between the ring and the first state bank,
  next to the north and south edges. The grid is listed as pending and is
  being reworked.
- The update tag crosses the partition edge on both lanes but is not used
  inside, so 16 input pins are unread. Listed as pending; the lane loses
  those pins at the next partition layout.
- ``reset_min`` starts from a random power-up state in the gate-level runs.
  The bench checked the AXI outputs from edge 4, before the AXI reset can
  have taken effect (``div_align`` must first set the divider). The
  interface note now says that the AXI reset takes effect by edge 6 at
  power-up, and the bench checks from there. ``signoff run ... --only
  gatesim`` then passed 24 of 24.

.. list-table:: Figures of S5
   :header-rows: 1

   * - figure
     - S5
   * - setup slack, func SS
     - +78.0 ps
   * - hold slack
     - +6.6 ps
   * - cells after synthesis
     - 27,704
   * - die area
     - 9,427 um2
   * - cell area
     - 3,904 um2
   * - power (workload activity)
     - 51.2 mW
   * - static drop VDD / VSS
     - 1.85% / 1.29% (limit 0.6%)


S6: recorded sign-off run
-------------------------

``signoff run signoff/dcs_partition.toml -j 4 --record`` on the same
database, with the bench change above and the two misses of S5 listed in
``signoff/pending``:

::

    SIGNOFF OPEN dcs_partition (not signed off): 25 passed; open: structure, ir

The run wrote the partition's figures to ``runs/signoff.csv``.

P20: denser M5 straps (not measured)
------------------------------------

The static drop of S5 and S6 comes from the M1 and M2 rails in the macro
channels. The rails stop at the 1 um halo of each register file, so the M5
strap that falls in the halo gets no via stack, and the rows of the 7 um
channel between the first two macros are fed from one stack at x = 11.29 um.
Two clock cells at the east end of the north channel row draw about 90 uA
over 4.15 um of rail (about 116 ohm). OpenROAD's own analysis of P19 with
sign-off's instance powers gives the same 12.9 mV, of which 10.8 mV lies
along the rail.

.. list-table:: Worst static drop of other grids on the P19 placement (own analysis)
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - P19 as built (M5 at 5.4 um)
     - 1.85%
     - 1.29%
   * - M5 at 2.7 um
     - 0.79%
     - 0.58%
   * - M5 at 1.8 um
     - 0.40%
     - 0.36%

P20 rebuilt the partition with M5 straps at 1.8 um and the M6 pins as
before. Its floorplan supply check was clean and global route had no
overflow (M5 usage 23.4% against 18.2%), but detailed routing converged more
slowly than P19 and had not finished when the session ended, so sign-off
never ran on it. The project keeps P19's grid until P20 or a lighter grid
(M5 at 2.7 um with a strap pair inside each halo edge) is measured.



P21 to P23: lane without the tag, input hold budget, channel-aligned grid
-------------------------------------------------------------------------

These runs are the partition stage of ``make signoff`` (run M1, in a clean
clone). The RTL lost the 16 tag pins (commit 0edf3aa, reason from S6), the
input minimum delay became -40 ps (see the plan's port budgets), and the M5
straps went to 1.8 um as measured in P20.

P21 stopped at the clock tree. With ``scan_en`` free in the flow, its new
minimum of -40 ps reached every scan enable pin, and hold repair could not
pad a 3,426-pin net:

::

    [INFO RSZ-0046] Found 1309 endpoints with hold violations.
        final |     632 |       0 |            0 |    +2.3% | -68.722 | -2760.477 | u_ingress/pin_reg_rdata[24]$_DFF_P_/SE
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The -40 ps allows for spine registers that launch ahead of the partition's
mean clock. ``scan_en`` and ``scan_in`` come from the top's test ports, so
they keep a minimum of 0 (commit 1aab9d5).

P22 repaired hold to the 15 ps margin with 1,218 buffers and then failed
global route:

::

    M3              241173        136964           56.79%             0 /  1 /  3
    M5              185082         44414           24.00%             0 /  1 / 19
    [ERROR GRT-0116] Global routing finished with congestion.

All 22 gcells lie in one band at y = 32.5 to 33.6 um, inside the top of the
south macro row (the register files end at 33.9 um). The register files
block M1 to M4, so M5 is the only vertical layer over them, and the nets to
the pins at their top end pass there. At 1.8 um the M5 straps take a third
of M5's tracks. Keeping 15% instead of 25% of M5 in the global router's
adjustment (the straps are already out of its capacity) left 20 gcells
over, so the grid had to change.

We measured other M5 grids with OpenROAD's own static analysis on the P19
placement and sign-off's instance powers, which gives sign-off's 1.85% and
1.29% for the grid as built.

.. list-table:: Static drop of M5 grids on the P19 placement (own analysis)
   :header-rows: 1

   * - M5 pitch and offset (um)
     - VDD
     - VSS
   * - 5.4, 0.3 (P19)
     - 1.85%
     - 1.29%
   * - 5.4, 5.2 (two stacks in each channel)
     - 0.60%
     - 0.59%
   * - 2.7, 0.3
     - 0.79%
     - 0.58%
   * - 2.7, 2.55 (three stacks in each channel)
     - 0.33%
     - 0.25%
   * - 1.8, 0.3 (P20)
     - 0.40%
     - 0.36%

With an offset of 2.55 um the straps at 2.7 um put three via stacks into
each macro channel (at 10.65, 13.35 and 16.05 um, and at 26.85, 29.55 and
32.25 um), within 1.5 um of the ends of its rows. That grid has two thirds
of P20's M5 straps and a lower drop. P23 used it:

.. list-table:: P23 by stage
   :header-rows: 1

   * - stage
     - figure
   * - clock tree, hold repair
     - 905 endpoints, 1,157 buffers, hold +15.0 ps (margin)
   * - global route
     - overflow 0 (M3 51.4%, M5 19.3%), setup +9.1 ps, 124 more hold
       buffers
   * - detailed route
     - 12,320 violations after the first pass, 0 at the end, 28.5 minutes
       with 8 threads
   * - final report (flow)
     - setup +33.8 ps, hold +6.1 ps, 30,736 instances


S7: partition sign-off in make signoff
--------------------------------------

``signoff run signoff/dcs_partition.toml -j 8 --record`` from ``make
signoff`` on P23:

::

    PASS  ir           2 of 2 items passed
            drop/VDD: 0.42029 % (at most 0.6), 2.94 mV at u_bucket0/u_ring/u_sram/u_macro (4.18, 93.744)
            drop/VSS: 0.413 % (at most 0.6), 2.89 mV at u_bucket0/u_ring/u_sram/u_macro (4.18, 93.36)
    SIGNOFF PASS dcs_partition: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

The partition is signed off. The worst setup path at SS now runs from the
ring's base sequence register into the ring register file's read address
(+38.8 ps). The input paths carry the hold padding for the -40 ps budget,
and the worst hold path at FF is a scan hop into the window (+10.2 ps).

.. list-table:: S6 and S7
   :header-rows: 1

   * - figure
     - S6 (P19)
     - S7 (P23)
   * - verdict
     - OPEN (ir, structure)
     - PASS
   * - setup slack, func SS
     - +78.0 ps
     - +38.8 ps
   * - hold slack, worst corner
     - +6.6 ps
     - +10.2 ps (FF)
   * - cells after synthesis
     - 27,704
     - 27,703
   * - placed cells
     - 28,332
     - 28,524
   * - cell area
     - 3,904 um2
     - 3,923 um2
   * - utilization
     - 60.3%
     - 60.5%
   * - power (workload activity)
     - 51.2 mW
     - 51.4 mW
   * - static drop VDD / VSS
     - 1.85% / 1.29%
     - 0.42% / 0.41% (limit 0.6%)
   * - clock latency SS, skew, port skew
     - 260, 46, 20 ps
     - 260, 61, 20 ps
   * - coverage lines / branches
     - 
     - 99.6% / 98.0%
   * - stock DRC markers (not judged)
     - 10,987 on 36 of 108 windows
     - 18,389


S8: scan input minimum
----------------------

The flat budget check (run F4) found ``u_part_ne/scan_in[7]`` 0.2 ps
before the partition's mean clock in ``shift`` at FF. The partition's
``shift`` SDC and its port entry now allow its scan inputs to change 10 ps
before the mean clock. A trial at -40 ps, like the lanes in ``func``, missed
hold on ``scan_in[3]`` by 21.8 ps at FF without a new layout, so the minimum
is -10 ps. ``make partition-signoff-run`` on P23 with that change:

::

    hold/shift/FF: 0.008224 ns (at least 0), scan_in[3] to u_ingress/pin_rdr_data[64]$_DFF_P_/SI
    SIGNOFF PASS dcs_partition: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Only the recorded hold slack moved (+10.2 to +8.2 ps).


S9: record with the new bench
-----------------------------

For release 1.0.1 the partition's sign-off ran again with ``--record`` at
commit 50b5041, on the partition of run M3 and the testbench that now
catches the ring's slot 126 mutant. The partition's flow inputs are those of
release 1.0. The run gave SIGNOFF PASS with 27 passed, and every figure it
wrote to ``runs/signoff.csv`` equals the recorded one, so the partition's
rows did not change. Mutants: 29 of 30 caught (1 more proved equivalent),
20 of 20 in control logic.

::

    SIGNOFF PASS dcs_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
