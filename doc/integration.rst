Havelock-DCS integration notes
==============================

These notes are for the chip team that places ``havelock_dcs`` in a
stateful match-action stage. Port behaviour is in the interface note, and
the floorplan, clocking and budgets are in the plan.

Views
-----

``make signoff`` rebuilds both levels from the checkout and runs sign-off,
and ``make handoff`` then gathers the views under ``build/handoff``:

.. list-table:: Hand-off views
   :header-rows: 1

   * - view
     - ``dcs_partition``
     - ``havelock_dcs``
   * - GDS
     - routed partition
     - routed top with the four partitions merged
   * - LEF
     - abstract, pins on the east edge (M4, M6), M6 supply pins
     - not written; the top is the chip's block
   * - Liberty
     - slow, typical and fast, each written in a session of its own
     - not written
   * - netlist, SPEF
     - final netlist and extracted parasitics
     - final netlist and extracted parasitics
   * - SDC
     - ``func`` and ``shift``
     - ``func`` and ``shift``
   * - pin order
     -
     - ``south_edge.order``, the south edge from west to east

The register files inside the partition have a typical view only, so every
timing figure through them is an estimate with a 10% derate each way.

Clocks
------

``clk`` enters at the middle of the north edge. ``axi_clk`` is made inside
the block by dividing ``clk`` by two, and the AXI4-Lite master outside must
run on exactly its edges:

- Clock the master from the same ``clk`` net, on every second rising edge.
- Drive ``div_align`` high for one cycle on a rising edge of ``clk`` at
  which the master's clock rises, at least once after ``clk`` starts and
  before ``rst_axi_n`` is released. Driving it on every rising edge of the
  master's clock is also allowed and keeps the phase.
- Never drive ``div_align`` high on two consecutive edges of ``clk``, and
  never move the phase while ``rst_axi_n`` is released.

``div_align`` has the timing of an update lane input and sits on the south
edge, at the west end of the lane pins. The AXI4-Lite ports are timed
against ``axi_clk`` with 940 ps in and out.

Under ``test_mode`` the divider and both reset synchronizers are bypassed,
and ``axi_clk`` is ``clk``. Hold both resets while ``test_mode`` falls.

Resets
------

Assert ``rst_n`` for at least 16 cycles of ``clk`` and ``rst_axi_n`` for at
least 8, both together at power-up. Assertion and release are both
synchronized inside, so a reset pin may change at any time. The lanes
become ready within 150 cycles of ``rst_n`` rising, after the counter clear.
While the core is reset, ``ord_committed`` follows ``ord_horizon`` 8 cycles
late, so a running ordering unit sees no jump.

Pins and wiring
---------------

- South edge: ``div_align``, the lane handshakes, then the lane, read and
  ordering buses interleaved bit by bit, in the order of
  ``south_edge.order``. The thread array and the ordering unit connect in
  that order without crossing.
- North edge: AXI4-Lite, ``clk``, both resets, ``test_mode`` and the scan
  ports (38 chains, 6 in the spine and 8 in each partition).
- Budgets at the ports, counted from the mean clock arrival at the port
  registers: 470 ps in on the lanes, 590 ps out on read data and the lane
  ``ready`` outputs, 640 ps both ways to the ordering unit, 940 ps both ways
  on AXI4-Lite, 2.0 ns on the scan ports in shift at 10 ns.

Power
-----

The top's mesh is on M8 and M9 and is fed at bump sites, each rail's bumps
50 um apart, on the M9 straps under each 16 um pad. The sign-off
configuration assumes VDD bumps at (25 + 50i, 25 + 50j) um and VSS bumps at
(50i, 50j) um in the block's frame; the chip's bump map must match that, or
the drop must be measured again on the real map. The static drop limit of
3% per rail is shared as 0.6% inside the partition and 2.4% at the top.
Each register file is counted with its Liberty power and 3 mW more, which
gives 209 mW for the block on the workload (run top-11). The measured drops
are 0.42% (partition, run S8) and 1.85% (top, run top-11) at worst.
