Metal-only change runs (release 1.2.1)
======================================

These runs made the release 1.2.1 change (``ERROR_INFO`` write-1-to-clear
with ``MORE``, ``RING_HWM`` reload) from spares on the final databases of
release 1.2 (run M6, whose every stage equals P31 and top-18), with the
steps of the plan's section "Metal-only change (release 1.2.1)". The route
step runs at 4 threads, sign-off at 8.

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
and 4. The hold miss is the scan hop into ``MORE``: the chain flop before it
(``u_regs/lane_drops[60]``) is on a gated branch that arrives later than
``MORE``'s ungated clock, and the new SI wire is short.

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

E3: the change as released (record run)
---------------------------------------

The logic step with the rule that a cluster keeps its last spare of each
kind takes 15 spares in the partition and 18 in the spine. On the patched
databases the spare check gives the worst reach of release 1.2 for every
kind (partition 16.9 um for OAI22, spine 15.7 um). In the partition's
second round the router left three end-of-line violations between a held
net and a changed tie net that had kept its wiring from the round before,
and the step failed after its repair rounds::

    route 1.4: 15 DRC violations, 0 antenna violations
    FAILED: DRC or antenna violations left after 4 repair rounds

The step now routes such a changed net again with the rest. The run is in
work.
