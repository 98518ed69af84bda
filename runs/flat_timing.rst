Flat timing across both levels
==============================

Run F1 times the routed top of run top-9 with the four routed partitions of
run P19 inside it, flat, in OpenSTA 3.1.0. Each session loads one corner
(the kit's LVT and SLVT NLDM Liberty at SS or FF, and the register file's
typical view with 10% derate each way), both final netlists and both
extracted SPEF files, and reads the top's SDC of the mode with clocks
propagated. The partition SDC is not read, because the top's clocks reach
the partition registers through the partition clock pins.

Commands
--------

::

    make -f flow/flat.mk flat-timing FLAT_BUILD=build/flat/F1 \
      FLAT_TOP_NETLIST=build/flat/inputs/havelock_dcs.v FLAT_TOP_SPEF=build/flat/inputs/havelock_dcs.spef
    make -f flow/flat.mk check-port-budgets (same settings)
    make -f flow/flat.mk flat-cases (same settings)

The two inputs named on the command line are copies of top-9's
``6_final.v`` and ``6_final.spef`` in which the nets of the two lockup
latches are renamed ``scan_lockup_0_0_q`` and ``scan_lockup_0_1_q``. In
these files each of the two nets has the name of its latch, and OpenSTA then
reads the nets' internal SPEF nodes as pins of the latch (``Warning 1652 ...
pin scan_lockup_0_0:34 not found``, 326 times) and leaves the scan input
behind the latch without parasitics. The routed database of top-9 and the
flow already carry the rename, so the next top run needs no copy.

Parasitics across the partition pins
------------------------------------

The first session read each SPEF as it stands, the partition's with -path
for each instance. It stopped on the annotation check::

    FLAT FAIL: 1203 drivers without parasitics

Most of these drivers have no load at all (216 clock tree dummy loads in
each partition, the unused register file outputs, the four unread AXI
address bits). The check now passes them. The real fault was in the 1,148
partially annotated drivers. OpenSTA keeps one parasitic network for each
driver, so every net that crosses a partition pin lost the partition's side
of its wire, 1,390 loads in all. Those port nets hold up to 13.8 fF
(``scan_out`` stitch nets), and the clock port net 5.7 fF.

``scripts/stitch_spef.py`` therefore appends each of the partition's 329 port
nets to the top's net at that pin (1,316 joins for the four instances), with
coupling capacitance kept to ground as OpenSTA reads it anyway, and leaves
those nets out of the partition SPEF that is read for each instance. After
the join every driver with a load is fully annotated.

Results
-------

WNS and TNS are in ps, with 35 ps setup and 8 ps hold uncertainty, 5%
derates and the register file's 10%.

.. list-table:: Flat timing, run F1
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - ``func``
     - SS
     - +79.8
     - 0
     - +37.7
     - 0
   * - ``func``
     - FF
     - +285.0
     - 0
     - +5.9
     - 0
   * - ``shift``
     - SS
     - +4,886.5
     - 0
     - +39.6
     - 0
   * - ``shift``
     - FF
     - +4,922.9
     - 0
     - +12.3
     - 0

The worst setup path in ``func`` at SS is the one that run P18 showed in the
partition alone, from the queue head into the ring's write enable, now in
all four instances within 1 ps of each other::

    Startpoint: u_part_sw/u_bucket1/u_queue/head[0]$_SDFF_PN0_
    Endpoint: u_part_sw/u_bucket1/u_ring/u_sram/u_macro
      429.9 ^ u_part_sw/u_bucket1/u_queue/head[0]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
     1394.7 ^ u_part_sw/u_bucket1/u_ring/u_sram/u_macro/wen_in (fakeregfile_128x64)
       79.8   slack (MET)

The worst hold path is a spine path at FF, equal to top-9's own sign-off::

    Startpoint: u_ingress/g_rdq_part[2].steered[14]$_DFF_P_
    Endpoint: u_regs/lane_drops[13]$_SDFF_PN0_
        5.9   slack (MET)

In ``shift`` at FF the worst hold is the ``axi_arready`` output (+12.3 ps),
and at SS a partition input register pair (+39.6 ps). The mean clock
arrival over all registers of the flat design is 387.4 ps at SS in
``func``. The top's port budgets count from it here, while the top's own
sign-off counts from its spine registers alone (360 ps in top-9).

Port budgets
------------

``check-port-budgets`` reads the same flat design in ``func`` and compares
every partition pin with the partition's budgets (600 ps in and out,
minimum 0), from the mean clock arrival over the instance's registers. It
fails at SS::

    budget u_part_sw SS mean clock 390.6 ps, 327 pins timed, input_max -24.8 ps (scan_in[0]), output_max -151.5 ps (scan_out[2]), input_min -4.0 ps (rdq_data[13]), output_min 7.9 ps (cmt_pointer[8])
    FLAT FAIL: 205 pin budgets missed at SS (input 600 ps, output 600 ps)

Of the 205 misses, 44 are scan pins against the 600 ps maximum. These
pins run straight to the top's scan ports, with no spine register, and the
top's ``func`` SDC gives those ports the lane budgets. The others are inputs
against the minimum of 0 (151 lane data pins of ``rdq_data``, ``upd0_data``
and ``upd1_data``, and 8 ``scan_in`` pins), arriving up to 11.5 ps before
the partition's mean clock, because the spine registers sit about 30 ps
ahead of it (360 ps against 391 ps at SS). Flat hold passes on the same
paths. Without the scan pins, the worst maximum
margins are +180.9 ps (``u_part_se/reg_ack``) out and +351.5 ps
(``u_part_sw/reg_req``) in. The 16 upper lane data pins of each partition
(``upd0_data[63:56]``, ``upd1_data[63:56]``) have no load inside and
``scan_en`` is held constant, so they are listed and not timed.

At FF the check fails on 484 margins: the same 32 ``scan_out`` pins (down to
-110.8 ps at ``u_part_sw/scan_out[2]``), and 452 inputs against the minimum,
down to -22.2 ps (``u_part_nw/rdq_data[1]``), with the spine 25 ps ahead of
the partitions' mean (225 ps against 249 ps). ``scan_in`` meets its maximum
at FF.

.. list-table:: Worst port margins in run F1, ps (scan pins left out)
   :header-rows: 1

   * - placement
     - SS, max in / out
     - SS, min in / out
     - FF, max in / out
     - FF, min in / out
   * - ``u_part_nw``
     - +376.3 / +343.1
     - -11.5 / +6.9
     - +471.5 / +422.9
     - -22.2 / +2.4
   * - ``u_part_sw``
     - +351.5 / +203.8
     - -4.0 / +7.9
     - +448.3 / +344.2
     - -14.2 / +9.0
   * - ``u_part_ne``
     - +379.6 / +340.0
     - -8.6 / +9.7
     - +471.7 / +425.3
     - -21.2 / +4.5
   * - ``u_part_se``
     - +353.3 / +180.9
     - +1.2 / +12.3
     - +447.1 / +325.5
     - -8.3 / +10.2

Bad inputs
----------

``make -f flow/flat.mk flat-cases`` runs each check on a bad input and
expects it to fail with a given line:

.. list-table:: Bad inputs
   :header-rows: 1

   * - case
     - input
     - expected line
   * - ``flat_partition_one_net``
     - a partition SPEF that holds one net
     - ``without parasitics``
   * - ``flat_missing_spef``
     - a partition SPEF that does not exist
     - ``missing input``
   * - ``flat_untimed_output``
     - the ``func`` SDC with ``rdr_data[0]`` cut from timing
     - ``output ports without a timed path``
   * - ``port_budgets_tight``
     - budgets of 300 ps in and out
     - ``pin budgets missed``

All four fail as expected on the outputs of top-11 and P23 (run F4).

Not run
-------

- The typical corner, and the CCS libraries.
- Coupling capacitance as such (read to ground, no crosstalk).
- Clock slew, capacitance and fanout limits are written to
  ``electrical.rpt`` in each session but not judged here.
- The register file's figures rest on its typical-only view and are
  estimates.
- The budget check takes the mean clock over every register of the
  instance, as the partition SDC does, not over its port registers alone
  (19.6 ps apart at most in the partition's own sign-off, run S3).
- F1 used the SDC's uncertainty, which equals the locked limits. The script
  now sets it from the limits file after the SDC (run F1b, ``func`` at SS
  only, same result).


F2 and F3: the make signoff run
-------------------------------

``make signoff`` (run M1) runs ``flat-timing`` and ``check-port-budgets`` on
its own outputs, with no copied inputs: F2 on top-10 and F3 on top-11, both
with the four copies of partition P23. The budgets are those of the plan:
600 ps in and out in ``func``, minimum -40 ps on inputs and 0 on outputs,
and 4.0 ns for the scan pins in ``shift``.

.. list-table:: Flat timing, runs F2 and F3 (ps, TNS 0 everywhere)
   :header-rows: 1

   * - mode
     - corner
     - F2 setup
     - F2 hold
     - F3 setup
     - F3 hold
   * - ``func``
     - SS
     - +38.8
     - +35.9
     - +38.8
     - +35.9
   * - ``func``
     - FF
     - +307.5
     - +10.2
     - +277.7
     - +10.2
   * - ``shift``
     - SS
     - +4,881.1
     - +37.9
     - +4,881.6
     - +37.4
   * - ``shift``
     - FF
     - +4,919.9
     - +7.1
     - +4,920.1
     - +6.0

The worst setup path at SS lies inside the partitions (ring base sequence
into the ring register file's read address, as in S7). In F2 the budget
check stopped in ``shift`` on registers that the mode's clock does not
reach, whose arrival is infinite; it now leaves them out of the mean.

Port budgets in F3, worst margin over the four placements (ps):

.. list-table::
   :header-rows: 1

   * - check
     - input max
     - output max
     - input min
     - output min
     - result
   * - ``func`` SS
     - +339.8 (``u_part_se/reg_addr[3]``)
     - +215.5 (``u_part_nw/reg_ack``)
     - +29.3 (``u_part_ne/rdq_data[7]``)
     - +10.9 (``u_part_sw/cmt_pointer[6]``)
     - pass, 311 pins each
   * - ``func`` FF
     - +428.0 (``u_part_se/reg_addr[3]``)
     - +352.3 (``u_part_nw/reg_ack``)
     - +19.0 (``u_part_ne/rdq_data[11]``)
     - +10.6 (``u_part_sw/cmt_pointer[8]``)
     - pass
   * - ``shift`` SS, scan pins
     - +1,844.9
     - +1,816.7
     - -8.6 (``u_part_ne/scan_in[7]``)
     - +83.1
     - fail, 18 misses
   * - ``shift`` FF, scan pins
     - +1,888.0
     - +1,855.6
     - -7.9 (``u_part_ne/scan_in[7]``)
     - +49.3
     - fail, 18 misses

Every functional pin meets its budget in all four placements at both
corners. The ``shift`` misses turned out to be a fault of the flat session,
corrected in F4 below.


F4: clock gates open in shift
-----------------------------

``scan_out[6]`` and ``scan_out[7]`` of each partition had no arrival in
``shift`` because the registers at the end of those chains sit behind clock
gates. The top's ``shift`` SDC holds ``scan_en`` at 1, which reaches the
gates' test enable, and a clock gate whose enable is held at 1 passes no
clock edge in OpenSTA. Every register behind a gate was therefore untimed in
the ``shift`` sessions of F1 to F3, and the budget check's mean clock left
them out. Sign-off's own ``shift`` sessions time them: in run M2 every
register clock pin of each level has a clock arrival in ``shift`` (macro
pins aside), and registers behind gates, such as ``stat_ring_hwm`` in the
partition and ``SCRATCH`` at the top, have setup and hold slacks there
(see the M2 section of the run table). The flat session now holds the
scan flops' SE pins at 1 in ``shift`` instead of the port, so the gates stay
open, and it fails when an output port has no timed path (seen on a case
that cuts ``rdr_data[0]`` from timing). F4 reran ``flat-timing`` and
``check-port-budgets`` on the outputs of top-11 and P23:

.. list-table:: Flat timing, run F4 (ps, TNS 0 everywhere)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - ``func``
     - SS
     - +38.8
     - +35.9
   * - ``func``
     - FF
     - +277.7
     - +10.2
   * - ``shift``
     - SS
     - +4,607.1
     - +35.9
   * - ``shift``
     - FF
     - +4,800.3
     - +3.0

The ``shift`` setup figure at SS now equals top-11's own sign-off
(+4,607 ps). All 16 scan pins of each instance are timed. The budgets hold
in ``func`` at both corners and in ``shift`` at SS; at FF one pin misses:

::

    budget u_part_ne shift FF mean clock 247.2 ps, 16 pins timed, input_max 1952.8 ps (scan_in[0]), output_max 1950.4 ps (scan_out[1]), input_min -0.2 ps (scan_in[7]), output_min 35.7 ps (scan_out[7])
    FLAT FAIL: 1 pin budgets missed in shift at FF (input 0 to 4000 ps, output 0 to 4000 ps)

``u_part_ne/scan_in[7]`` comes from the top's ``scan_in`` port near the
north edge and arrives 0.2 ps before the partition's mean clock, against a
minimum of 0. The top's scan ports count from the spine's registers, which
run ahead of the partition's, as for the lanes in ``func``.


F5: scan input minimum of -10 ps
--------------------------------

The partition's scan inputs may now change 10 ps before its mean clock in
``shift`` (commit 99f07d8). The partition's own sign-off S8 passed with it
(hold at FF +8.2 ps, ``scan_in[3]`` into the first flop of its chain).
``flat-timing``, ``check-port-budgets`` and ``flat-cases`` then ran on the
same outputs of top-11 and P23:

::

    FLAT PASS: func SS        setup WNS 38.8    hold WNS 35.9 ps
    FLAT PASS: func FF        setup WNS 277.7   hold WNS 10.2 ps
    FLAT PASS: shift SS       setup WNS 4607.1  hold WNS 35.9 ps
    FLAT PASS: shift FF       setup WNS 4800.3  hold WNS 3.0 ps
    BUDGET PASS: func SS, input -40 to 600 ps, output 0 to 600 ps
    BUDGET PASS: shift SS, input -10 to 4000 ps, output 0 to 4000 ps
    BUDGET PASS: func FF, input -40 to 600 ps, output 0 to 600 ps
    BUDGET PASS: shift FF, input -10 to 4000 ps, output 0 to 4000 ps

The smallest scan input margin is now +9.8 ps (``u_part_ne/scan_in[7]``,
FF).

M2: the release run
-------------------

``make signoff RELEASE=1`` (run M2, commit dd5eb2d) rebuilt both levels from
a clean clone, bit for bit the layouts of P23 and top-11, and ran
``flat-timing`` and ``check-port-budgets`` on them. Every figure equals F5's:

::

    flat func SS setup WNS 38.8 TNS 0.0 hold WNS 35.9 TNS 0.0 ps
    flat func FF setup WNS 277.7 TNS 0.0 hold WNS 10.2 TNS 0.0 ps
    flat shift SS setup WNS 4607.1 TNS 0.0 hold WNS 35.9 TNS 0.0 ps
    flat shift FF setup WNS 4800.3 TNS 0.0 hold WNS 3.0 TNS 0.0 ps
    BUDGET PASS: func SS, input -40 to 600 ps, output 0 to 600 ps
    BUDGET PASS: shift SS, input -10 to 4000 ps, output 0 to 4000 ps
    BUDGET PASS: func FF, input -40 to 600 ps, output 0 to 600 ps
    BUDGET PASS: shift FF, input -10 to 4000 ps, output 0 to 4000 ps

The reports went into the hand-off set under ``block/flat_timing`` and
``block/budgets``.
