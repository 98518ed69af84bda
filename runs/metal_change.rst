Metal-only change runs (release 1.2.1)
======================================

These runs made the release 1.2.1 change (``ERROR_INFO`` write-1-to-clear
with ``MORE``, ``RING_HWM`` reload, and from E4 the counter access flags)
from spares on the final databases of release 1.2 (run M6, whose every
stage equals P31 and top-18), with the steps of the plan's section
"Metal-only change (release 1.2.1)". The route step ran at 4 threads up to
E3 and at 8 from E4, sign-off at 8.

E1: spares rewired, changed nets routed with the rest held
----------------------------------------------------------

The logic step took 15 spares in the partition (11 from the register
cluster beside ``dcs_part_regs``, 2 from each bucket's statistics cluster)
and 15 in the spine (13 from the ``dcs_regs`` cluster, 2 from the nearest
plain cluster, ``spare_plain_grid_8_1``), with 33 changed nets at each
level. Sign-off's ``equiv`` passed at once on the patched databases of
both levels against the patched RTL's netlists, and failed, as it must, on
the base's top (``1 registers of the synthesised netlist have no partner:
u_regs.error_more``).

In the partition, routing on M2 and M3 alone did not converge::

    [INFO DRT-0195] Start 7th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 30.

and we stopped it. Opened to M4, which the change alters anyway where it
reroutes nets that ran on M4, the scratch route came clean in round 0. The
top routed clean on M2 and M3. Sign-off then found violations between
changed and held nets that the scratch session had not seen, and one hold
miss::

    fail rules/Corner_Spacing/M3: 13 in .../routing/violations.txt: bus_rdata[26] and eco1_hwm_enable0_n at 66.015 92.189 um, ...
    fail rules/Lef58EolKeepOut/M4: 3 in .../routing/violations.txt: net4679 and u_bucket0/u_queue/net2746 at 70.531 74.400 um, ...
    fail rule/M3.S.6: 6 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (67.17, 65.74) in dcs_partition, ...
    fail hold/func/FF: -0.000909 ns (at least 0), u_regs/lane_drops[60]$_SDFF_PN0_/QN to spare_register_u_regs_sdfh_19/SI

.. list-table:: E1 sign-off, where it failed
   :header-rows: 1

   * - level
     - ``routing``
     - ``drc``
     - setup / hold (850 MHz)
   * - ``dcs_partition_eco1``
     - 21 (corner spacing 4 on M2 and 13 on M3, end of line 4 on M4)
     - 8 (M2.S.6 2, M3.S.6 6)
     - +65.3 / +13.0 ps
   * - ``havelock_dcs_eco1``
     - 4 (corner spacing 3 on M2 and 1 on M3)
     - not run
     - +163.0 / -0.9 ps

Cause: the detailed router holds special wires as fixed shapes but applies
neither corner spacing nor the end-of-line rules against them, so the
scratch session reported 0 where the design with every net regular has 21
and 4. The hold miss is the scan hop into ``MORE``: ``MORE``'s ungated clock
arrives later than that of the chain flop before it
(``u_regs/lane_drops[60]``), and the new SI wire is short.

Fix: the route step checks the spliced design with every net regular
(``drt::check_drc`` over the changed nets' area), turns each marker on a
changed net into a routing obstruction in a new scratch session and routes
the nets it names again, until no marker is left. ``MORE``'s SI takes two
spare buffers of the cluster.

E2: the change with check rounds (first record run)
---------------------------------------------------

Logic step as in E1, with the two scan buffers in the spine (17 spares).
The route step's rounds in the partition::

    check 0: box 53.55 56.36 85.16 96.36 um, 21 markers on changed nets, 59 between held nets
    check 1: box 53.55 56.36 85.16 96.36 um, 12 markers on changed nets, 59 between held nets
    check 2: box 53.55 56.36 85.16 96.36 um, 2 markers on changed nets, 59 between held nets
    check 5: box 53.55 56.36 85.16 96.36 um, 0 markers on changed nets, 59 between held nets
    held nets compared with the input: 30518, differing: 0

The partition came clean after five rerouting rounds (37 obstructions, 20
minutes), the top after three (6 obstructions, 13 minutes). The 59 and 15
markers between held nets lie on the base's databases over the same box
too. All four change names gave SIGNOFF PASS with ``--record`` (partition
setup +65.3 / +23.9 ps, hold +13.0 ps; top setup +161.1 / +127.7 ps, hold
+14.4 ps), and flat timing and the port budgets passed. The spare check
failed::

    FAIL  reach oai22: 120 cells over 20.0 um, worst 22.032 um at u_bucket0/u_engine/_1975_ (56.322, 70.335) to spare_plain_grid_5_3_oai22_10
    spare cells FAIL: dcs_partition, ... worst reach in um ... nand2 21.0, nor2 21.9, ... oai22 22.0, ...
    spare cells FAIL: havelock_dcs, ... oai22 20.4, ...

Cause: the change took every NAND2, NOR2 and OAI22 of the partition's
``dcs_part_regs`` cluster, and its plain neighbours had been thinned from
the grid because that cluster covered their cells. In the spine it took
both OAI22 of the ``dcs_regs`` cluster and the only one of the nearest
plain cluster. The IR sum also failed, on the names of the change's reports
(``is the report of dcs_partition_eco1, not dcs_partition``).

Fix: a cluster keeps its last spare of each kind. The decode's sixth NAND2
is an AOI22 with its inputs in pairs, the spine's OAI22 terms are an AOI22
and two-input gates from three plain clusters, and the IR sum takes its
reports' names.

E3: the change with every cluster keeping its last spare (record run)
---------------------------------------------------------------------

The logic step with the rule that a cluster keeps its last spare of each
kind took 15 spares in the partition and 18 in the spine, with 34 and 38
changed nets. In the partition's second round the router left three
end-of-line violations between a held net and a changed tie net that had
kept its wiring from the round before, and the first attempt failed after
its repair rounds::

    route 1.4: 15 DRC violations, 0 antenna violations
    FAILED: DRC or antenna violations left after 4 repair rounds

The step now routes such a net again and, where the router still reports a
violation against held special wires, leaves it to the check with every
net regular, which decides. With that, the rounds were::

    check 0: box 45.59 56.46 85.16 96.36 um, 22 markers on changed nets, 108 between held nets
    route 1.5: 3 DRC violations left to the check with every net regular
    check 1: box 45.59 56.46 85.16 96.36 um, 8 markers on changed nets, 108 between held nets
    check 2: box 45.59 56.46 85.16 96.36 um, 3 markers on changed nets, 108 between held nets
    check 3: box 45.59 56.46 85.16 96.36 um, 0 markers on changed nets, 108 between held nets

in the partition (33 obstructions, 26 minutes, most of it in the repair
rounds of round 1), and 3, 1, 1 and 0 markers at the top (5 obstructions,
13 minutes). Sign-off of the four names with ``--record``::

    SIGNOFF PASS dcs_partition_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dcs_partition_eco1_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS havelock_dcs_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS havelock_dcs_eco1_900: 30 passed; not applicable: antenna, rebuilt, faults, record
    spare cells pass: dcs_partition, 36 clusters (3 register), 495 cells, 57.78 um2, worst reach in um ... oai22 16.9 ...
    spare cells pass: havelock_dcs, 32 clusters (2 register), 434 cells, 50.42 um2, worst reach in um ... oai22 15.6 ...
    pass  scan: 1 of 1 used spare flops on a chain, 0 on none

.. list-table:: Run E3 against release 1.2 (M6), ps unless given
   :header-rows: 1

   * - figure
     - M6
     - E3
   * - partition setup 850 / 900 MHz, hold
     - +65.3 / +23.9, +13.0
     - +65.3 / +23.9, +13.0
   * - top setup 850 / 900 MHz, hold
     - +163.2 / +132.0, +14.4
     - +159.3 / +125.9, +14.4
   * - flat func SS 850 / 900 MHz, hold (FF)
     - +95.2 / +29.8, +13.0
     - +95.2 / +29.8, +13.0
   * - partition pins over their minimum, scan / functional
     - +28.0 / +33.3
     - +28.1 / +33.4
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - nets rerouted, partition / top
     -
     - 34 / 38
   * - spare reach, worst kind, partition / spine
     - 16.9 / 15.7 um
     - 16.9 / 15.7 um
   * - block power 850 MHz (sign-off, TT)
     - 210.3 mW
     - 210.3 mW

The new paths, from ``make eco-slack`` (worst over both grades and
corners; setup at SS, hold at FF):

.. list-table:: New paths of the change
   :header-rows: 1

   * - endpoint
     - setup
     - hold
   * - ``u_bucket0/u_stats/u_hwm_gate/u_icg/ENA``
     - +275.5
     - +129.3
   * - ``u_bucket1/u_stats/u_hwm_gate/u_icg/ENA``
     - +235.5
     - +142.5
   * - ``u_regs/error_valid`` D
     - +339.6
     - +74.8
   * - ``u_regs/u_capture_gate/u_icg/ENA``
     - +271.6
     - +109.1
   * - ``MORE`` (``spare_register_u_regs_sdfh_19``) D
     - +365.2
     - +38.8
   * - ``MORE`` SI
     - +847.0
     - +37.1
   * - ``u_regs/core_rdata[28]`` D
     - +284.6
     - +75.2

Untouched endpoints moved by at most -5.9 ps of setup and +4.3 ps of hold
in the partition, and -11.9 ps of setup and +5.4 ps of hold at the top, on
``u_regs/core_resp[1]`` with 417 ps left, beside the rerouted nets of the
``top_hit`` decode. Where the base had under 100 ps of slack, no untouched
endpoint moved by more than 3.2 ps. The partition's ``scan_out[4]`` lost
78 ps of setup (347 to 269 ps at SS), because one of the address taps is a
hold buffer on the chain that ends there, and the top's ``scan_out`` ports
fed by it count as changed.

Not run in E3: the hand-off of the change was gathered, but stage digests
of the change are not written; the change was not rebuilt from a clean
clone (that is M7).

E4: the counter access flags (stopped)
--------------------------------------

E4 adds the counter access mend to the change. The machine had been
replaced, so the base was built again from commit 800e402 with
``make partition-views`` and ``make top-final`` at 8 threads (1 h 46 min).
The top's final DEF gives the digest of M6 (``279cf123...``), so the base is
release 1.2's.

The logic step took 35 more spares in the partition (3 SDFH, 11 NAND2,
10 NOR2, 5 INV, 6 BUF; 50 with the ``RING_HWM`` decode) and changed 96
nets. Two of its taps had to change on the routed database: the inverse of
address bit 0 routes on M5 wherever an existing inverter drives it, so a
spare inverter makes it, and the third flag's gates now come from around
its own flop in bucket 0's statistics cluster. The spine's step took the
same 18 spares as E3, through the shared stitch procedure::

    50 spares used, 96 nets changed, released wiring on M1,M2,M3,M4
    stitch u_bucket0/u_window/entry_value\[0\]\[50\]$_DFF_P_ -> spare_register_u_regs_sdfh_19 -> ...
    stitch u_bucket0/u_window/entry_value\[0\]\[51\]$_DFF_P_ -> spare_register_u_regs_sdfh_20 -> ...
    stitch u_bucket1/u_stats/stat_commits\[9\]$_SDFF_PN0_ -> spare_register_u_bucket0_u_stats_sdfh_19 -> ...
    18 spares used, 38 nets changed, released wiring on M1,M2,M3,M4

The partition's first route attempt, at 4 threads, spent an hour in its
second check round on repair passes that never lowered the scratch
session's count (6, 9, 12, 15, 18 violations), all against obstructions or
held special wires, and was stopped in its third round. The step now ends
the repairs at the first pass that removes no violation and leaves the rest
to the check with every net regular. The second attempt, at 8 threads::

    check 0: box 17.94 36.92 85.16 110.70 um, 64 markers on changed nets, 266 between held nets
    round 0 done after 681 s
    route 1.1: 9 DRC violations after a pass that removed none, left to the check with every net regular
    check 1: box 17.94 36.92 85.16 110.70 um, 45 markers on changed nets, 266 between held nets
    check 2: box 17.94 36.92 85.16 110.70 um, 19 markers on changed nets, 266 between held nets
    check 3: box 17.94 36.92 85.16 110.70 um, 11 markers on changed nets, 266 between held nets
    check 4: box 17.94 36.92 85.16 110.70 um, 4 markers on changed nets, 266 between held nets
    check 5: box 17.94 36.69 85.16 110.70 um, 2 markers on changed nets, 266 between held nets

Most markers are corner spacing and end-of-line rules between a changed
net and a held one, which the router does not apply against special wires.
The flags' gates sit in eleven plain clusters, so the checked box is most
of the partition and each round costs about 25 minutes. Two markers did not
go away: a short on M2 between ``u_bucket1/u_stats/_0090_`` and the held
``net2403`` at the A1 pin of an OAI21, at the same place in rounds 2, 4 and
5, and a short or spacing marker between the read refusal net and a held
clock wire beside ``spare_plain_grid_2_3``, moving by a few tenths of a
micrometre each round::

    Short M2 66127 94032 66164 94050 {net2403 u_bucket1/u_stats/_0090_}
    Short M2 49855 39366 50135 39384 {clknet_leaf_30_clk_regs eco1_read_space_refused_n}

``_0090_`` is the QN net of ``stat_commits[9]``, the chain flop before the
third flag, and the stitch tapped it, so it was routed again whole through
dense logic; the obstruction that each round put on the marker covers the
pin's only access. The read refusal net ran 62 um, from
``spare_plain_grid_2_3`` (y = 39 um) to ``_6_3`` (y = 101 um), because each
gate took the first free spare in order of distance from the register
cluster, and once the near clusters' single free NAND2 and NOR2 were used
a chain of gates zigzagged across the partition. The run was stopped in
round 6. Two changes followed (E5): a gate takes its spare from the plain
cluster nearest the pins of its inputs, which cut the new nets from 1,415
to 1,147 um of half-perimeter, and a new flop joins a chain at a scan net
that drives the next SI alone (a hold buffer's output), so no functional
net is tapped for the stitch. The top's route
ran beside it against release 1.2's partition LEF, which the change's
equals byte for byte, and came clean in four rounds (3, 1, 1, 0 markers on
changed nets, 11 minutes; 11,205 held nets compared, none differing).

On the rebuilt base, with ``scan_en`` added to the shift run of
``make check-port-budgets``, every pin passes at SS and FF::

    budget u_part_sw/scan_en shift SS, input_max 1399.0 ps, input_min 430.3 ps
    budget u_part_ne/scan_en shift FF, input_max 1753.1 ps, input_min 172.0 ps
    BUDGET PASS: shift FF, input -10 to 4000 ps, output 0 to 4000 ps, 10 ps over each

and the new bad case (``scan_en`` alone against a 1,000 ps maximum) fails
with ``4 pin budgets missed``.

Not run in E4: the end of the partition's route, the final reports and
views, sign-off of the four change names, flat timing, budgets, slack
against the base, the own checks and the hand-off on the changed layouts.

E5: spares by their inputs, stitch at scan nets, held nets routed again (record run)
------------------------------------------------------------------------------------

E5 runs the change's steps again on E4's base with the two changes above.
The logic steps took 50 spares in the partition (12 plain clusters) and 18
in the spine (five plain clusters, no longer the same as E3's), with 97 and
40 changed nets::

    stitch hold5070 -> spare_register_u_regs_sdfh_19 -> u_bucket0/u_window/entry_value\[0\]\[52\]$_DFF_P_, SE on net2993
    stitch hold5752 -> spare_register_u_regs_sdfh_20 -> u_bucket0/u_window/entry_value\[0\]\[56\]$_DFF_P_, SE on net2993
    stitch hold4422 -> spare_register_u_bucket0_u_stats_sdfh_19 -> u_bucket0/u_stats/stat_drops\[19\]$_SDFF_PN0_, SE on net2967
    stitch hold3890 -> spare_register_u_regs_sdfh_19 -> u_ingress\/g_steer_lane\[0\].g_steer_part\[2\].steered\[50\]$_DFF_P_, SE on net1449

The top's route came clean in two rounds (3 and 0 markers on changed
nets, 393 s). The partition's checks fell from 57 to 34 and 10 markers in
the first three rounds, fewer than E4's, but rounds 1 and 2 left the same
two shorts on M2::

    Short/M2: eco1_lo_idle and u_bucket0/u_queue/_0915_ at 64.490 54.765 um
    Short/M2: clknet_leaf_15_clk_regs and eco1_hwm_zero_10_n at 78.314 55.035 um

Each lies on the output pin of a spare gate (``spare_plain_grid_3_4_nor2_7``
and ``spare_plain_grid_3_5_nand2_4``). The second pin lies under the M2
wire of the clock leaf net that serves the cluster's own flop, so no access
to it was left while that wire stayed held, and the obstruction that each
round added there only moved the short. The route step was changed (commit
e5f02d4): from the fourth round on, a held signal or clock net that a
marker names is routed again with the changed nets when its wiring lies on
M1 to M4, and a route stopped between rounds goes on from its last round.
The route had been stopped twice between rounds, once when a session
ended and once to change the step, so it went on from rounds 2 and 3.
Rounds 0 to 2 are the same under the changed step, since it pulls nothing
in before round 3::

    check 3: box 31.73 36.74 85.16 104.26 um, 7 markers on changed nets, 200 between held nets
    check 4: box 31.73 36.74 85.16 104.26 um, 9 markers on changed nets, 200 between held nets
    check 5: box 31.73 32.36 85.16 104.26 um, 2 markers on changed nets, 201 between held nets
    check 6: box 31.73 32.47 85.16 104.26 um, 1 markers on changed nets, 201 between held nets
    check 7: box 31.73 32.47 85.16 104.26 um, 0 markers on changed nets, 201 between held nets
    metal layers touched: M1 M2 M3 M4
    via layers touched: V1 V2 V3
    held nets compared with the input: 30470, differing: 0

The rounds from 3 on took 12 to 15 minutes each at 8 threads, and the
partition's route about 2 h 8 min in all. Nineteen held nets were routed
again, two of them clock leaf nets (``clknet_leaf_15_clk_regs`` and the
leaf of ``u_bucket0/u_queue`` entry 7's gated clock), all on M1 to M4.
Sign-off counts 115 rerouted nets in the partition. The top's route, run
again against the change's partition LEF, went on from its last round and
came clean as before.

Sign-off of the four names with ``--record`` (the 850 MHz names from one
clone and the 900 MHz names from a second sharing its build folder, so the
lock was compared by ``signoff lock`` in the project itself)::

    SIGNOFF PASS dcs_partition_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dcs_partition_eco1_900: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS havelock_dcs_eco1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    SIGNOFF PASS havelock_dcs_eco1_900: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    spare cells pass: dcs_partition, 36 clusters (3 register), 495 cells, 57.78 um2, worst reach in um ... oai22 16.9 ...
    spare cells pass: havelock_dcs, 32 clusters (2 register), 434 cells, 50.42 um2, worst reach in um ... xor2 15.7 ...
    pass  scan: 3 of 3 used spare flops on a chain, 0 on none
    scan shift pass: havelock_dcs, 38 chains

.. list-table:: Run E5 against release 1.2 (M6), ps unless given
   :header-rows: 1

   * - figure
     - M6
     - E5
   * - partition setup 850 / 900 MHz, hold
     - +65.3 / +23.9, +13.0
     - +65.4 / +24.0, +13.0
   * - top setup 850 / 900 MHz, hold
     - +163.2 / +132.0, +14.4
     - +157.4 / +124.0, +14.4
   * - flat func SS 850 / 900 MHz, hold (FF)
     - +95.2 / +29.8, +13.0
     - +95.1 / +29.7, +13.0
   * - partition pins over their minimum, scan / functional
     - +28.0 / +33.3
     - +27.7 / +32.5
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - nets rerouted, partition / top (sign-off)
     -
     - 115 / 40
   * - spare reach, worst kind, partition / spine
     - 16.9 / 15.7 um
     - 16.9 / 15.7 um
   * - block power 850 MHz (sign-off, TT)
     - 210.3 mW
     - 210.3 mW

The new paths and the moves of untouched endpoints, from ``make
eco-slack`` (worst over both grades and corners; setup at SS, hold at FF):

.. list-table:: Endpoints of the change
   :header-rows: 1

   * - endpoint
     - base
     - E5
   * - worst changed endpoint, partition setup (``u_bucket1/u_queue/hzn_bucket[2]`` D, SS, 900 MHz)
     - +29.8
     - +29.7
   * - worst changed endpoint, partition hold (``u_bucket0/u_stats/stat_drops[19]`` SI, the chain flop after the third flag, FF)
     - +56.1
     - +13.7
   * - worst changed endpoint, top setup (``scan_out[18]``, SS, 900 MHz)
     - +198.9
     - +116.4
   * - worst changed endpoint, top hold (``steered[50]`` SI after ``MORE``, FF)
     - +53.4
     - +16.2
   * - largest move of an untouched endpoint, partition setup / hold
     -
     - -7.7 (460.6 left) / -3.1 (50.7 left)
   * - the same where the base had under 100 ps, partition setup / hold
     -
     - -4.4 / -3.1
   * - largest move of an untouched endpoint, top setup / hold
     -
     - -12.0 (``u_regs/core_resp[1]``, 416.7 left) / +6.0
   * - the same where the base had under 100 ps, top setup / hold
     -
     - no untouched endpoint has under 100 ps of setup slack / +2.5

The two hold figures of 13.7 and 16.2 ps are new scan paths, a flag's or
``MORE``'s QN straight into the next chain flop's SI, and keep the 10 ps
margin. The endpoints in the fanout of a rerouted held net count as
untouched, so the largest moves above include the nineteen held nets
routed again.

``make eco-flat``, ``eco-slack``, ``eco-checks``, ``eco-cases`` and
``eco-views-compare`` passed on the same outputs (both LEFs byte-equal to
release 1.2's), and ``make eco-handoff HANDOFF_RUN=E5`` gathered 42 files
with ``HANDOFF PASS``, from a clone at b636740 carrying the route step of
e5f02d4.

Not run in E5: the change was not rebuilt from a clean clone in one
uninterrupted run (that is M7), sign-off's ``lock`` check was not
applicable in the clones, and no stage digest of the change was written.

M7: the change in the release run
---------------------------------

The release run M7 (run table and record in ``README.rst``) built release
1.2 again and made the change on it within one ``make signoff RELEASE=1``
from a clean clone of commit 58e08cb. The partition's route went through
E5's eight check rounds with the same marker counts, in 86 minutes without
a stop, and the top's came clean in two rounds. Every figure of the four
change names, the slack comparison and the flat timing and budget reports
equal E5's, and the change's GDS and SPEF differ from E5's only in the
dates of their headers.
