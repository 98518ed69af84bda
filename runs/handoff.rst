Havelock-DCS hand-off views
===========================

The hand-off views of run M2 (commit dd5eb2d): how the top's views were
written, how both levels' views were read around one instance, and what the
hand-off set holds. The release run M3 (commit b0c20ad) wrote the same views
byte for byte, read them with the same results, and gathered the same set
under a manifest that names run M3.

V1: the top's views
-------------------

Until M2 the flow wrote no LEF and no Liberty for the top. ``make
top-views`` now writes them from the routed ``6_final.odb`` with the same
script as the partition's, one corner a session, from the functional SDC
without a driving cell on ``clk``.

The first LEF (in a scratch session) gave VDD and VSS as 40 nm stubs where
the M8 straps meet the west and east die edges, with two M6 stubs at mid
height, and obstructed M1 to M9 over the whole block, so the chip grid had
nothing to land on. The session now replaces the supply pin shapes by the
M8 and M9 straps and leaves those two layers unobstructed:

::

    views: 43 VDD strap shapes on M8, M9 written as pin shapes
    views: 43 VSS strap shapes on M8, M9 written as pin shapes
    views: obstructions on M8, M9 left out of .../havelock_dcs/results/havelock_dcs.lef

The first Liberty had no arc at any of the 114 AXI4-Lite pins or at
``rst_axi_n``. OpenSTA's model writer attaches each arc to the pins of its clock,
and ``axi_clk`` is defined on ``u_clock_divider/u_axi_clk_buf/Y``, which is
not a port. The session now cuts that output from its net, drives the net
from a temporary port with a clock of its own, gives that clock the
divided clock's latency up to the cut as source latency, and moves the
arcs to ``clk`` in the written file. The latency is measured before the cut
at a register that ``axi_clk`` captures:

.. list-table:: Divided clock latency up to the divider's buffer (run M2)
   :header-rows: 1

   * - corner
     - early (ps)
     - late (ps)
     - arcs moved to ``clk``
   * - slow
     - 152.7
     - 181.8
     - 180
   * - typical
     - 110.0
     - 130.4
     - 180
   * - fast
     - 85.4
     - 100.9
     - 180

In a first trial the source latency of every clock was set to zero, which
also replaced the divided clock's own latency up to the divider (the early
clock arrival at the measured register fell from 301.3 to 151.7 ps at
slow), so the divided clock is now left out of that setting. With the fix, 444 of the 450 signal pins carry arcs at each
corner; the six without are ``scan_en``, ``test_mode`` and bits 0 and 1 of
``axi_araddr`` and ``axi_awaddr``. The partition's views, written by the
same script, equal M1's byte for byte.

V2: reading the views
---------------------

``make check-views`` in M2 read each level's LEF and each Liberty corner in
OpenROAD around one instance in a wrapper design, and the same Liberty with
the wrapper netlist in OpenSTA alone. Every reading passed.

.. list-table:: The views as read (run M2)
   :header-rows: 1

   * - level
     - outline (um)
     - pins
     - pin shapes by edge
     - supply pins
     - signal pins with arcs
   * - ``havelock_dcs``
     - 200.340 x 229.770
     - 452
     - north 195, south 255
     - M8, M9
     - 444 of 450
   * - ``dcs_partition``
     - 85.158 x 110.700
     - 331
     - east 329
     - M1, M2, M6
     - 328 of 329

M1 to M7 of the top and M1 to M6 of the partition are obstructed over the
block. The partition's obstructions leave 0.211 um at the south edge and
0.247 um at the north edge, where nothing of it is drawn.

With ``clk`` as the clock and every other port at zero delay, paths were
found into and out of the instance at every corner. The worst of them, in
OpenSTA:

.. list-table:: Worst slack around one instance, ports at zero delay (ps)
   :header-rows: 1

   * - level
     - corner
     - setup
     - hold
   * - ``havelock_dcs``
     - slow
     - +494.3 (``upd1_ready``)
     - -106.4 (``rdq_data[7]``)
   * - ``havelock_dcs``
     - typical
     - +662.7
     - -86.5 (``scan_in[25]``)
   * - ``havelock_dcs``
     - fast
     - +759.0
     - -84.1 (``scan_in[25]``)
   * - ``dcs_partition``
     - slow
     - +893.6 (``upd1_data[32]``)
     - +141.9 (``reg_rdata[9]``)
   * - ``dcs_partition``
     - typical
     - +988.5
     - +102.3 (``scan_in[3]``)
   * - ``dcs_partition``
     - fast
     - +1,042.6
     - +73.4 (``scan_in[3]``)

The negative hold figures of the top are what the views should show. Its
input registers are clocked about 350 ps after the ``clk`` pin, so an input
that changes at the pin's clock edge breaks their hold; the top's budgets
count from the mean clock arrival at those registers instead. The
partition's input paths are padded for its -40 ps input minimum, counted
from its own mean clock arrival, so hold passes there at zero delay.

Four bad inputs made the reading fail with the expected line, in M2's
``handoff-cases``:

::

    views_drop_lef_pin: failed as expected: views: FAIL pins of the LEF and the Liberty differ: LEF only , Liberty only div_align
    views_drop_arcs: failed as expected: views: FAIL 1 signal pins have no timing arc: div_align
    views_supply_m8_only: failed as expected: views: FAIL supply pin VDD has no shape on M9
    views_sta_missing_lib: failed as expected: VIEWS FAIL: missing input build/views/cases/absent.lib

Not done: the views were not read in a chip context, with a chip floorplan,
grid or clock tree, and their arcs were not compared path by path with the
flat timing.

V3: the hand-off set
--------------------

``make handoff`` in M2 gathered 32 files (187 MB) under ``build/handoff`` and
wrote ``MANIFEST.tsv``, which names for each file its level, what it is,
run M2, commit dd5eb2d, its source, size and SHA-256:

.. list-table:: Hand-off set of run M2
   :header-rows: 1

   * - folder
     - files
   * - ``havelock_dcs``
     - GDS (partitions merged), LEF, Liberty slow, typical and fast,
       netlist, SPEF, SDC ``func`` and ``shift``
   * - ``dcs_partition``
     - GDS, LEF, Liberty slow, typical and fast, netlist, SPEF, SDC
       ``func`` and ``shift``
   * - ``block``
     - ``south_edge.order``; ``budgets`` (the partition SDC of each mode and
       ``port_budgets.txt``, the 16 placement lines and 4 verdicts of
       ``check-port-budgets``); ``flat_timing`` (summary and the worst
       setup and hold paths of each mode and corner); ``views`` (the lines
       of ``check-views``)

The set is rebuilt by every ``make signoff`` and is not kept in the
project. A spec naming a missing file made ``handoff.py`` fail
(``HANDOFF FAIL: 1 of 2 files missing``), and so did the F4-era budget
reports of a scratch build, whose ``shift`` verdicts were failures.


V4: the set of release 1.0.1
----------------------------

Run M4 wrote the views again from its own layouts and read them the same
way. Every reading passed with the figures of M2 (top 452 pins, arcs at 444
of 450 signal pins; partition 331 pins, arcs at 328 of 329), and ``make
handoff`` gathered 33 files: the set of M2 and ``block/stage_digests.tsv``,
the DEF digest of every flow stage at both levels. The manifest names run
M4 and commit 1458e3c.
