Capture cycle timing
====================

The capture cycle of a stuck-at pattern runs with ``test_mode`` high,
``scan_en`` low and ``clk`` at 100 MHz. Sign-off has two modes, and both
hold ``scan_en`` by case analysis: ``func`` at 0 and ``shift`` at 1. We
checked which checks of the capture cycle the two modes already make, and
timed the rest on the layouts of release 1.0.1 (run M4) in runs C1 to C4.
The constraints are those of the current commit, so the partition's
``func`` and ``shift`` figures carry the register file's check derate and
differ from M4's own sign-off.

What each mode times
--------------------

The scan flops are ``SDFH`` cells. Their Liberty gives D a setup and a hold
arc with no condition, beside arcs that hold only while SE is low. With SE
at 1 in ``shift`` the conditional arcs drop out and the plain ones stay, so
every functional D check is made in ``shift`` too, at 10 ns and with the
test-mode clocks. The checks between the AXI4-Lite registers and the core
registers are among them (``u_regs/part_reg_wdata[23]`` holds by +30.2 ps at
FF in ``func`` and by +40.8 ps in ``shift``). In run C1 every D check of the
capture mode has the slack of ``shift`` within 0.1 ps, at both levels.

The scan enable is timed in neither mode. Every SE pin of a scan flop and
of a clock gate is held by case analysis, and the top's flow constraints
cut its hold as well. The counts below come from
``scripts/report_endpoints.tcl`` on M4's databases at SS and agree with
sign-off's own endpoint lists. Hold checks are the same, except that
``func`` has no hold check on the two reset synchronizers' first stages.

::

    ENDPOINT_LEVEL=havelock_dcs ENDPOINT_MODE=shift ENDPOINT_CORNER=SS FLOW_HOME=/opt/orfs/flow \
      openroad -no_splash -no_init -threads 1 -exit scripts/report_endpoints.tcl

.. list-table:: Setup endpoints at SS, M4 databases
   :header-rows: 1

   * - endpoint
     - partition ``func``
     - partition ``shift``
     - partition ``capture``
     - top ``func``
     - top ``shift``
     - top ``capture``
   * - scan flop D
     - 3,426
     - 3,426
     - 3,426
     - 1,828
     - 1,828
     - 1,828
   * - scan flop SI
     - 3,426
     - 3,426
     - 3,426
     - 1,828
     - 1,828
     - 1,828
   * - scan flop SE
     - 0
     - 0
     - 3,426
     - 0
     - 0
     - 1,828
   * - clock gate ENA
     - 44
     - 44
     - 44
     - 34
     - 34
     - 34
   * - clock gate SE
     - 0
     - 0
     - 44
     - 0
     - 0
     - 34
   * - plain flop D (reset synchronizers)
     - 
     - 
     - 
     - 4
     - 4
     - 4
   * - lockup latch D
     - 
     - 
     - 
     - 2
     - 2
     - 2
   * - register file pins
     - 438
     - 438
     - 438
     - 
     - 
     - 
   * - partition pins
     - 
     - 
     - 
     - 788
     - 788
     - 788
   * - output ports
     - 130
     - 130
     - 130
     - 167
     - 167
     - 167

``func`` at the top also has the two ``set_max_delay`` endpoints of the
reset pins.

Capture mode
------------

For runs C1 and C3 the shift constraints of each level were copied with the
scan enable left free, as ``capture`` constraints. ``scan_en`` got the
tester timing of the scan ports (2.0 ns, minimum 0 at the top; 4.0 ns,
minimum -10 ps at the partition's pin). A free scan enable times its whole
tree to the SE pins and enables every D arc, so such a mode covers both
halves of the capture cycle. The copies were not kept, since the choice
below makes them the shift constraints themselves.

We ran three sign-off set-ups, each ``signoff run CONFIG --only timing -j 2``
on M4's layouts at both levels:

- C1: the configuration with a third ``[[mode]]`` named ``capture`` and
  port entries for it.
- C2: C1 with a ``[[timing.clock]]`` entry for ``capture`` (10 ns, 8 and
  35 ps) in the project's configuration.
- C4: no new mode. ``shift`` leaves ``scan_en`` free, with the input delays
  of the capture constraints.

C1 fails at both levels on the locked limits, which give clocks for
``func`` and ``shift`` only::

    FAIL  sdc          27 of 29 items passed
            fail period/capture: core_clk: 10 ns (at most 1.1765, the design's target_ns, where no [[timing.clock]] gives its period_ns)
            fail uncertainty/capture: core_clk: no [[timing.clock]] gives uncertainty_ns (the SDC has [hold, setup] = [0.008, 0.035])

C2 passes every timing check at both levels (``sdc 29 of 29``), but only
because the project's own file sets the bar. C4 passes every timing check at
both levels under the locked limits as they stand.

Run C3 is ``make flat-timing FLAT_MODES=capture`` on the same layouts.

Results
-------

Slacks in ps. C4's ``shift`` figures equal C1's ``capture`` figures at
every level and corner.

.. list-table:: Capture timing, runs C1 (sign-off) and C3 (flat)
   :header-rows: 1

   * - level
     - corner
     - setup WNS
     - hold WNS
     - worst SE setup
     - worst SE hold
   * - partition (C1)
     - SS
     - +5,456.5
     - +35.9
     - +5,456.5
     - +36.6
   * - partition (C1)
     - FF
     - +5,643.6
     - +5.2
     - +5,643.6
     - +22.9
   * - top (C1)
     - SS
     - +4,593.0
     - +1.8
     - +7,266.5
     - +1.8
   * - top (C1)
     - FF
     - +4,796.5
     - +6.7
     - +7,529.5
     - +6.7
   * - flat (C3)
     - SS
     - +4,593.0
     - +24.7
     - +6,966.8
     - +27.8
   * - flat (C3)
     - FF
     - +4,796.5
     - +5.2
     - +7,348.3
     - +29.2

No path fails. The worst hold in C1 that ``shift`` did not already show is
at the top, from ``scan_en`` to the AXI4-Lite read data registers at SS::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_axi_slave/axi_rdata[8]$_DFF_P_
      0.3177 ^ u_regs/lane_drops[62]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
      0.4117 v u_axi_slave/axi_rdata[8]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
      0.1960 ^ u_clock_divider/u_axi_clk_buf/Y (BUFx4_ASAP7_75t_L)
      0.3985 ^ u_axi_slave/axi_rdata[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0018   slack (MET)

The input delay counts from the mean core clock (317.7 ps). These registers
take the test branch of the clock mux and then the result gate's branch,
and are clocked 81 ps after that mean, while ``scan_en`` reaches them
through two buffers. The flow never repaired this hold, because it times
``func`` alone and cuts hold from ``scan_en``. In flat timing the mean is
taken over all registers and the same path has +27.8 ps. In the partitions
``scan_en`` arrives through the top's tree and keeps over 130 ps of hold.

The partition's worst hold at FF (+5.2 ps, a ring register file write data
pin) and the top's SI hold (+24.7 ps at SS) are those of ``func`` and
``shift``.

Closing and choice
------------------

Nothing needs closing. The top's scan enable keeps only 1.8 ps of hold
margin, and the flow does not repair it, because it times ``func`` alone
and cuts hold from ``scan_en``. Keeping more margin would need a second
hold pass with ``test_mode`` high and without that cut, which we have not
added.

The shift constraints of both levels now leave ``scan_en`` free (C4), in
place of a third mode. Capture and shift share the clock, ``test_mode`` and
the tester timing, so one mode with a free scan enable makes every check of
both, and sign-off accepts it under the locked limits. A ``capture`` mode
would need clock entries in the locked limits of both levels and both
grades, and would make each timing run half again as long. The flat timing
script no longer holds the scan flops' SE pins at 1 in ``shift``, since
that would hide the new checks. Run C3 shows that the clock gates pass the
clock in OpenSTA once the scan enable is free.

Not checked in these runs: ``crossings`` with the reset pins as tester
inputs in a test mode, the 900 MHz configurations, and the typical corner's
figures. Release 1.1's sign-off runs ``shift`` with the free scan enable at
both levels and both grades.
