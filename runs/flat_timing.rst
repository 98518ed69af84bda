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

Not run
-------

- The typical corner, and the CCS libraries.
- Coupling capacitance as such (read to ground, no crosstalk).
- Clock slew, capacitance and fanout limits are written to
  ``electrical.rpt`` in each session but not judged here.
- The register file's figures rest on its typical-only view and are
  estimates.
