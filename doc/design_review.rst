Havelock-DCS design review
==========================

The plan was reviewed against the requirements before design work, by
working concrete cases through it. A second review of the plan added rows
S1 to S4, and the protocol models added the rows marked M. Each row gives
the failing case, its severity, the fix, and the test or run that covers
it. Bench runs are named by their ``+test=`` argument (see the verification
plan).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Keys k, j, k commit back to back in one bucket. The third compares
       the window in C1 before the first is inserted, its SRAM read meets
       the first's write on one edge, and the counter misses an update.
     - serious
     - Window written on the same edge as the result register; C1 compares
       against the window and the index in C2; the SRAM model reads a wrong
       word on a same-edge read and write.
     - ``directed`` (k, j, k with j a commit and with j a counter write);
       pipeline model; mutants in the bypass select
   * - R2
     - A thread reading one bank every cycle stops every commit to it, and
       ``ord_committed`` freezes.
     - serious
     - Hits skip the state read; ``rdq_ready`` gap after four reads in a
       row to one bank.
     - ``directed`` (reads to one bank every cycle with commits);
       ``workload`` and ``hotkey`` rates
   * - R3
     - ``ord_committed`` taken from the C0 pointer runs ahead of what a read
       can see while a commit stalls.
     - serious
     - A bucket reports the oldest sequence number whose result is not yet
       in the window.
     - read rule check in every run; message model
   * - R4
     - A late, duplicate or out-of-window update drags the horizon and the
       pointers backwards.
     - serious
     - Window and opcode checks at the lane input stage; failures never
       join the horizon; buckets drop updates outside their own window;
       pointers only move forward.
     - ``errors``; message model
   * - R5
     - AXI counter accesses during the clear or the core reset are lost or
       read power-up contents.
     - serious
     - Core-side accesses wait for core ready and end with SLVERR in core
       reset.
     - ``reset_core``, ``reset_first``
   * - R6
     - A lane accepts on the edge where reset takes hold.
     - serious
     - Synchronizers of non-scan flops; every ``ready`` and ``valid``
       gated by the synchronized reset.
     - ``reset_xfer``; four-state reset simulation (``make
       check-reset-xstate``, in CI)
   * - R7
     - AXI counter writes break the read rule as first written.
     - minor
     - The read rule counts counter writes as events between commits.
     - ``axi``, ``directed``
   * - R8
     - Leaving ``test_mode`` hands back scan-loaded state.
     - minor
     - Both resets held while ``test_mode`` falls.
     - scan shift simulation, which ends with a reset and a short
       functional run (``make check-scan-shift``); ``test_mode`` run
   * - R9
     - Nothing ties the AXI master's clock phase to the divider.
     - minor
     - ``div_align`` input sets the phase (see S2).
     - ``phase``; flat timing of the AXI ports (run F1)
   * - R10
     - Two updates with one sequence number share a ring slot.
     - minor
     - A second update of one sequence number is a duplicate and is
       dropped by its bucket.
     - ``errors``
   * - R11
     - The platform's SRAM model has the wrong ports and cannot show R1.
     - minor
     - Own model from the LEF and Liberty pins.
     - sign-off macros check; ``directed``
   * - R12
     - 6 um macro channels are too narrow for the nets and hold buffers.
     - minor
     - Channels of about 9 um; one tie net for each macro's write mask.
     - partition global route (run P15: no overflow on M2 to M6)
   * - R13
     - The IR split of 0.7% and 2.3% is off.
     - minor
     - Split 0.6% and 2.4%; the top fed at bump sites 50 um apart.
     - sign-off ir at each level (run S6: partition 1.85%, over its
       0.6% share and listed; top-9: 0.84%); ``check-ir-sum`` (2.54%)
   * - R14
     - The pointer search with a nine-way serial minimum in one cycle is
       too slow.
     - minor
     - Bucket horizon registered, with below-horizon flags per slot.
     - partition placed timing (run P07: +67.7 ps at SS in ``func``)
   * - S1
     - With ``FWD_DEPTH`` = 16, counter A commits, then 16 other counters
       of the bucket, then A again. When A's second update is in C1, A's
       result is the oldest window entry and it is shifted out on the edge
       that registers the match flags, while the second update skips its
       state read. C2 then has no operand.
     - serious
     - A match on the oldest entry is not a hit while C2 holds a writing
       operation; the commit reads the SRAM instead.
     - ``directed`` (reuse distances 0 to ``FWD_DEPTH``
       + 2, and ``model_01.vec`` with a counter write to A); pipeline
       model, which finds the fault with the rule removed
   * - S2
     - The AXI master cannot know the phase of the internally divided
       clock, so it can take one write twice.
     - serious
     - ``div_align`` input on ``clk`` sets the divider's phase, with its own
       timing; the master is clocked by the same rule.
     - ``phase``
   * - S3
     - ``ord_committed`` is undefined during core reset and clear, and a
       reset value of 0 makes a running ordering unit drop its own window.
     - serious
     - The pointers follow the horizon through reset and clear, so
       ``ord_committed`` follows the horizon; lanes become ready only after
       the loaded pointers are on ``ord_committed``.
     - ``reset_core`` (horizon held at 3000)
   * - S4
     - An asynchronous reset assertion reaches ``ready`` outputs in
       mid-cycle and corrupts the neighbours' state.
     - serious
     - Assertion synchronized as well as release; outputs gated from the
       synchronizer flops; the minimum reset length includes the delay.
     - ``reset_xfer``, ``reset_min``
   * - M1
     - A sequence number used twice: the first copy waits for a credit on
       lane 0, the second is accepted later on lane 1, reaches the ring
       first, and the first is dropped. The interface note said the
       second is dropped.
     - minor
     - Rule restated: exactly one copy is committed in a bucket, and which
       one is free.
     - ``directed`` (``model_03.vec``); message model
   * - M2
     - With a one-entry window, a counter write to k, a commit to j behind
       it and a read of k sampled on the edge of k's SRAM write: the read
       gets an unknown word and the window no longer holds k.
     - serious for a window below 2
     - Derivation of the minimum depth corrected; the minimum stays 2.
     - pipeline model with ``FWD_DEPTH`` = 1 (``make -C model faults``);
       ``directed`` (``model_02.vec``)
   * - M3
     - With the oldest-entry rule removed, a counter write to A followed
       by two commits and a commit to A loses A's written value.
     - serious
     - Already covered by the S1 rule, which counts counter writes as
       writing operations.
     - pipeline model (rule removed fails); ``directed``
       (``model_01.vec``)

The move of the core reset synchronizer to the foot of the spine, for
release 1.0.1, was reviewed the same way, against the requirements and the
plan alone. The review worked the ready outputs' budget, the ``rst_n`` wire
across the spine, the core reset's other loads, the AXI side's use of the
core reset, the partitions' reset register against its port budget, the
reset sequence edge by edge, ``shift`` with the bypass, and hold. It found
no failing case. It named three figures that only a run of the new
placement gives, and run M4 covers them: flat timing, the port budgets in
the four placements, and the slew of ``test_mode``'s net.

The 900 MHz grade of release 1.1 was reviewed against the budgets before
the work began, with the requirements, the plan and the run records. The
rows below are its findings. It found no fault in the partition port
budgets at 900 MHz, the divided clock and ``div_align``, or the IR sum.

.. list-table:: Review of the 900 MHz grade
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The 850 MHz port delays scaled by the period ratio give 443.87,
       557.20, 604.42 and 887.75 ps, each under the 900 MHz limit (444, 558,
       605 and 888 ps), and a period of 1e6/900 ps lies above the limit of
       1.1111 ns.
     - medium
     - The 900 MHz values are written as the limits give them, in the table
       at the top of each SDC, with periods of 1111.1 and 2222.2 ps.
     - ``sdc`` check of ``havelock_dcs_900`` (run B1 and every later run)
   * - G2
     - The register file's 10% derate was on its arcs only, so its typical
       50 ps setup and hold on the address and write pins had no margin, and
       the worst class at 900 MHz would be judged without it.
     - medium
     - ``set_timing_derate -cell_check`` makes those checks 10% longer at
       both grades, before the 900 MHz baseline.
     - run B1 (partition setup -31.6 ps at 900 MHz with the derate)
   * - G3
     - A 900 MHz miss could leave the grade pending after one attempt, and a
       release run with an open item cannot pass, so release 1.1 had no
       defined outcome.
     - medium
     - Three well-founded attempts before the grade stays open; the release
       run then applies the release bars to the 850 MHz names alone.
     - ``make signoff RELEASE=1`` (``GRADE_900_OPEN`` for that case)
   * - G4
     - The capture-cycle item named paths that ``shift`` already times (the
       reset pins behind the bypass, the test mux branch).
     - low
     - Narrowed to ``scan_en`` itself and the functional D paths with
       ``scan_en`` low.
     - runs C1 to C4

The ECO readiness plan of release 1.2 (spare cells at both levels and 10 ps
margins for a later metal-only change) had the same kind of review against
its budgets and limits. Each row is fixed in the plan.

.. list-table:: Review of the ECO readiness plan
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The stitch puts every ``SDF*`` flop on a chain after global
       placement, where the spares are made. Spares made before the stitch
       lose their tied SI to a chain, and spares made after it fail the
       floorplan check in CI, which counts every ``SDF*`` flop as a chain
       member (3,426 of 3,468 in the partition).
     - high
     - Spares are named ``spare_*`` and made after the stitch, which skips
       them. The floorplan check counts spare flops apart and requires SI,
       SE and D on the cluster's tie net. Full scan excludes them.
     - CI floorplan check (with a planted case of a spare flop's SI on a
       chain) and the scan shift runs of run M6 (8 and 38 chains clean)
   * - E2
     - The budget check reads a partition input's arrival at its pin, which
       only the top's wire sets. Repair inside the partition adds delay
       behind the pin and, through a looser arc in the partition's view,
       lets the top add less, so ``u_part_ne/scan_in[7]`` (+0.7 ps) cannot
       reach a higher margin that way.
     - medium
     - The port budgets are hold targets of the top's flow: every partition
       input must arrive 10 ps after its budget minimum and every output is
       timed as if it changed at the mean clock arrival.
     - port budget check in run M6 (scan inputs +28.0 ps over their
       minimum)
   * - E3
     - An ECO route on ASAP7 can force a reroute of untouched nets, after
       which slack moved by up to 7 ps. A floor of +5 ps would leave
       ``scan_en`` to ``u_regs/part_reg_req[0]``, beside the ``dcs_regs``
       cluster, at about -2 ps with only the change's own spares to mend it.
     - medium
     - Setup and hold keep at least +10 ps at both grades, in every mode and
       corner, at both levels, in flat timing and at every partition pin.
     - sign-off of all four names (slack goals) and flat timing in run M6
       (worst setup +23.9 ps, worst hold +13.0 ps)
   * - E4
     - Clusters on a regular grid cannot meet a 15 um reach: at a 21 x 22 um
       pitch a central cell lies 21.7 um from a cluster along a route. Two
       plain clusters beside ``dcs_part_regs`` hold 18 logic gates against
       about 20 for a new register word.
     - low
     - Reach is measured as Manhattan distance, 20 um to a spare of each
       kind, on a grid of about 16 um. Register clusters hold twice the
       gates, three flops and a tie-high.
     - reach check in run M6 (worst 16.9 um)

The metal-only change of release 1.2.1 (``ERROR_INFO`` write-1-to-clear
with ``MORE``, ``RING_HWM`` reload) was reviewed in the same way, at limits,
on errors and at mode changes, against the plan, the specification, the
spare and scan scripts and the sign-off notes on ECOs. Each row is fixed in
the plan and the specification.

.. list-table:: Review of the metal-only change
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The frozen table's ``layers`` named the layers that the change routes
       on. The check holds what it names unchanged, so the decode's M2 and M3
       wires, its V1 and V2 cuts and the cut tie pieces fail ``frozen`` on
       all four change names by construction, and held nets left as special
       wires would read as changed on any frozen layer.
     - high
     - ``layers`` names what the change leaves alone: M5, M6, V4 and V5 in
       the partition, M5 to M9 and V4 to V8 at the top. Held nets are
       special only in the route step's scratch session, and the changed
       wiring is written back into the patched database.
     - ``frozen`` in sign-off of the four change names (E3)
   * - C2
     - Used spares keep their ``spare_*`` names, so on the changed database
       the spare check fails every used input, output and lifted
       ``dont_touch``, and the scan check fails ``MORE`` (SI, SE and D off
       the tie net, one flop more on its chain than it counts). Run on the
       base instead, the hand-off list would offer the used cells again.
     - medium
     - The change step writes the list of used spares. The spare and
       floorplan checks read it, count a used flop as a scan flop on its
       chain, skip the tie, output and ``dont_touch`` tests for used cells,
       and leave them out of the reach figure and the free list.
     - the spare and floorplan checks on the changed layouts, with their bad
       cases (a used spare left off the list, a used flop off its chain)
   * - C3
     - "Both writes complete OKAY" contradicted the specification, which
       answers a core-side write during core reset or with a byte strobe
       low with SLVERR and no effect. A bench test of a clearing write
       during core reset written from the plan would expect OKAY and fail.
     - low
     - Both writes respond as every other core-side write does.
     - ``error_info`` and ``ring_hwm`` bench tests (writes during core
       reset and with a strobe low)
   * - C4
     - "Writing back the value read clears exactly what was read" fails
       across a core reset: capture A is read, core reset clears it, drop B
       is captured with ``MORE`` 0, and the write-back clears B unseen.
     - low
     - The specification gives this case, and that only a ``CNT_*``
       register loaded before the read shows such a reset afterwards.
     - ``error_info`` bench test (write-back across a core reset)

The counter access mend added to release 1.2.1 (a loaded flag for each of
``CNT_INDEX``, ``CNT_DATA_LO`` and ``CNT_DATA_HI``, and SLVERR for an
access that needs an unloaded register) was reviewed at limits, on errors
and at mode changes, against the plan, the specification, the patched RTL,
the spare-cell script and the bench. Its gate equations were compared with
the patched RTL over every input, with no difference.

.. list-table:: Review of the counter access mend
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C5
     - The bench did not know the rule. ``reset_core`` loads the twelve
       ``CNT_*`` registers, resets the core and expects OKAY and 0 on each
       read, which the mended RTL answers with SLVERR, and no test checked
       a refused command or the data of a refused read.
     - high
     - The reference model keeps the loaded state of each partition's
       registers, and the new ``counter_access`` test covers each refusal,
       each register loaded alone, a read split by a core reset and the
       first access after core ready.
     - ``counter_access`` after ``reset_core``, which fails on the RTL
       without the mend
   * - C6
     - The status documents called release 1.2.1 two register fixes signed
       off in run E3, which predates the mend, and the spare counts left
       out the flags' spares.
     - medium
     - The status, release note and spare tables say what the runs that
       build the mend (E4, E5, M7) have reached, and the spare tables come
       from E5's logic steps, which M7 repeats.
     - runs E4, E5 and M7
   * - C7
     - The software note of the integration notes left out the refusal, so
       a release 1.2 driver that reads ``CNT_*`` back after a core reset
       would meet SLVERR unwarned.
     - medium
     - The integration notes and the release note give the refusal and
       what software does.
     - document review
   * - C8
     - The plan gave as the reason for an unchanged spine that the
       partition already returned an error on reads, which release 1.2
       never did.
     - low
     - The reason is the spine's response path, which passes a partition's
       error on any acknowledged access.
     - ``counter_access`` (SLVERR at the AXI master on refused reads)
   * - C9
     - The cause of the hold miss at ``MORE``'s scan input was stated the
       wrong way round. A later launch clock raises hold slack, so the miss
       means that ``MORE``'s clock arrives later than its predecessor's.
     - low
     - The plan, the stitch script and the run record state it the right
       way round. Each new flop's scan input keeps its two buffers, and
       sign-off holds every scan hop to 10 ps of hold.
     - sign-off of the change's names and the slack comparison in runs E5
       and M7 (worst new scan hop +13.7 ps of hold in the partition, +16.2 ps at
       the top)
   * - C10
     - The third flag's flop sits in bucket 0's statistics cluster, but its
       gates and scan buffers came from around ``dcs_part_regs``, so its
       D, QN and SI wires crossed between the two areas.
     - low
     - Each flag takes its next-state gates and scan buffers from around
       its own flop.
     - the change's logic step in runs E4 and E5
   * - C11
     - An AXI reset alone leaves the flags as they are, and a ``CNT_*``
       write cut by it may or may not have loaded its register, so a later
       command can answer OKAY on a half-written sequence. This predates
       the mend.
     - low
     - The specification tells software to start a counter access sequence
       again after an AXI reset. The bench marks an access cut by a reset
       as unknown until a later response settles it.
     - ``counter_access`` (flags kept through an AXI reset)
