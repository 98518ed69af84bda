The 900 MHz grade
=================

Release 1.1 adds a 900 MHz grade from the layout of the 850 MHz grade. The
core clock is 1111.1 ps, the AXI4-Lite clock 2222.2 ps, and the port delays
are 444 ps (lane inputs), 558 ps (read data and lane ``ready``), 605 ps
(ordering unit) and 888 ps (AXI4-Lite). The partition's own budgets are
576 ps at this grade (plan, "Port budgets"). Each SDC holds both grades in
one table, and the sign-off configurations ``dcs_partition_900`` and
``havelock_dcs_900`` select the 900 MHz row.

Every path that starts or ends at a register file rests on its typical-only
view with 10% derate, on its arcs and, from run B1 on, on its setup and hold
checks. Those figures are estimates.

Run B1: release 1.0.1 at 900 MHz
--------------------------------

Run B1 times the routed databases of run M4 (commit 1458e3c) with the SDCs of
commit b947e51, which add the register file's check derate. Each level was
timed with ``signoff run ... --only timing`` (extracted parasitics, SS and
FF), the flat design with ``make flat-timing`` at GRADE=900. The endpoint
classes were listed from signoff's own databases and parasitics with a
short OpenSTA query (worst path to each endpoint, 4,000 endpoints a level).

The check derate alone costs 5.0 ps of setup and 3.0 ps of hold inside the
partition at 850 MHz (setup +38.8 to +33.8 ps, hold +8.2 to +5.2 ps), because
the register file's address and write pins carry a 50 ps check at every
corner.

.. list-table:: Setup at SS, partition, run B1 (ps)
   :header-rows: 1

   * - class
     - worst slack, 900 MHz
     - endpoints failing
   * - ring base sequence to the register file's read address and enable
     - -31.6 (estimate)
     - 3
   * - queue entries to the bucket horizon register
     - -9.1
     - 12
   * - ring base sequence to the C1 sequence register
     - -0.1
     - 1
   * - pointer search loop (base sequence to base sequence)
     - +3.0
     - 0
   * - queue head to the ring's valid bits
     - +6.9
     - 0
   * - window insert (commit select to window entries), the commit-to-forward side
     - +15.1
     - 0
   * - queue head to the ring's write pins
     - +29.8 (estimate)
     - 0
   * - clock gate enables
     - +156.9
     - 0
   * - partition port paths
     - +127.9
     - 0

Every failing endpoint lies in bucket 0, whose ring logic stands farther
from its register file than bucket 1's. The result register loop of the
commit engine keeps over 400 ps. At the top, the worst path is
``u_part_sw/scan_out[0]`` to ``scan_out[14]`` (+133.7 ps), the spine's
port paths keep +154.5 ps (``div_align``) or more and the paths through the
partitions' views +249.1 ps. Hold is as at 850 MHz, since no port's minimum
changed: +5.2 ps inside the partition (FF), +9.7 ps at the top.

.. list-table:: Run B1, worst slack (ps)
   :header-rows: 1

   * - level
     - setup SS, 850 MHz
     - setup SS, 900 MHz
     - hold FF
   * - ``dcs_partition``
     - +33.8
     - -31.6 (16 endpoints, TNS -140.4)
     - +5.2
   * - ``havelock_dcs``
     - +167.1
     - +133.7
     - +9.7
   * - flat
     - +33.8
     - -31.6 (TNS -475.2, the same classes in all four instances)
     - +5.2

Run P24: the partition built at 900 MHz
---------------------------------------

Run P24 is ``make partition-final NUM_CORES=4`` at commit b947e51, the first
build with ``GRADE`` = 900 in the flow, so that synthesis, placement, the
tree and every repair work to 1111.1 ps. The RTL, floorplan and flow
scripts are those of release 1.0.1. The flow's own reports, at 900 MHz:

.. list-table:: Flow reports, setup at SS (ps)
   :header-rows: 1

   * - stage
     - M4 (850 MHz)
     - P24 (900 MHz)
   * - detailed placement
     - +136.9
     - +90.2
   * - clock tree
     - +24.4
     - -3.9
   * - global route
     - +9.1
     - +0.9
   * - final
     - +33.8
     - +2.5

Repair closed every class without a change of RTL or floorplan, for 196
more cells than M4's partition (30,926 against 30,730, of which 2,684 are
timing repair buffers) and 20 um2 of cell area (4,007.2 um2, utilization
60.7%). Sign-off timing on P24 (``signoff run ... --only timing``, run
S10t):

.. list-table:: Setup at SS, partition, before and after (ps)
   :header-rows: 1

   * - class
     - B1 (M4 layout)
     - S10t (P24 layout)
   * - ring base sequence to the register file's read address (estimate)
     - -31.6
     - +29.1
   * - ring base sequence to the read enable (estimate)
     - -18.5
     - +45.6
   * - queue entries to the bucket horizon register
     - -9.1
     - +38.6
   * - ring base sequence to the C1 sequence register
     - -0.1
     - +65.0
   * - pointer search loop
     - +3.0
     - +68.9
   * - queue head to the ring's valid bits
     - +6.9
     - +37.3
   * - queue head to the ring's write data and enable (estimate)
     - +29.8
     - +13.6
   * - window insert, the commit-to-forward side
     - +15.1
     - +48.4
   * - clock gate enables
     - +156.9
     - +229.0
   * - partition port paths
     - +127.9
     - +127.2

The partition signs off its timing at both grades on the one layout:
setup +13.6 ps at 900 MHz and +79.0 ps at 850 MHz, hold +2.5 ps. The worst
setup path is now the ring's write data from the queue head, on the
register file's derated check. The worst hold is a scan input in ``shift``
at FF (``scan_in[3]`` to ``u_ingress/rd_data[15]``, minimum -10 ps at the
pin), which the flow does not see, because its constraints give the scan
inputs the ``func`` minimum of 0. The commit-to-forward loop and the pointer
search stay one cycle, and neither needed an attempt of its own.

Run top-13: the top on P24
--------------------------

Run top-13 is ``make top-final`` on P24's partition and its views, at the
same commit, with ``GRADE`` = 900 in the top's flow. The flow's final report
gives setup +111.9 ps at 900 MHz. The top's setup keeps its margin at both
grades, and its worst paths stay the scan outputs of ``u_part_sw``.

Record runs S10 and top-14
--------------------------

The record was renewed from sign-off of P24 and top-13 with ``--record``
under all four names (S10 for the partition, top-14 for the top), each on
the commit that gave the top configurations the partition report of their
own grade. All four give SIGNOFF PASS.

.. list-table:: Sign-off of P24 and top-13 (ps, mW)
   :header-rows: 1

   * - name
     - setup SS
     - hold
     - power
   * - ``dcs_partition``
     - +79.0
     - +2.5
     - 51.37
   * - ``dcs_partition_900``
     - +13.6
     - +2.5
     - 53.24
   * - ``havelock_dcs``
     - +153.6
     - +0.6
     - 209.39
   * - ``havelock_dcs_900``
     - +114.2
     - +0.6
     - 217.10

The top's hold is the new ``shift`` check of the scan enable, from
``scan_en`` to ``u_regs/part_reg_req[0]`` at FF. It passes with 0.6 ps. The
flow times ``func`` alone and cuts hold from ``scan_en``, so no repair saw
it; on M4's layout the same class kept 1.8 ps (run C4). The partition's
power rises by 3.6% from 850 to 900 MHz and the block's by 3.7%, since the
register files' 3 mW each and the leakage do not scale with the clock.

Two record attempts failed first. The partition's 900 MHz run stopped in
``power`` and ``ir``, because the workload ran at the bench's default
period::

    fail period/clk: the workload test=workload runs clk at 1.176 ns, and the mode func signs it off at 1.1111 ns

The 900 MHz configurations now pass ``+period_ns=1.1111`` to the workload.
The 850 MHz top then failed ``levels``, because with two partition runs
under ``build/signoff`` it read the 900 MHz one, and took no power for the
partitions (3.9 mW for the block)::

    fail dcs_partition: build/signoff/dcs_partition_900/report.json says FAIL

Each top configuration now names the partition report of its own grade.
