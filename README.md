# Havelock-DCS

Havelock-DCS is the deferred-commit state-update serializer of one stateful
match-action stage of a switch NPU. Packet threads post counter and state
updates out of order on two lanes, each tagged with a 12-bit sequence
number. The block holds every update until the ordering unit's horizon shows
that no earlier sequence number can still arrive, and then commits it to one
of 2,048 64-bit counters, so each key's updates commit in sequence order. A
read lane returns a counter with every commit already made, and AXI4-Lite
gives access to status, statistics and the counters.

The design is built in ASAP7 at 850 MHz: four instances of one hardened
partition (`dcs_partition`, two buckets and six SRAM macros each) around a
spine that holds the top's own logic (`havelock_dcs`).

## Status

The design is not signed off. This section is rewritten at every landing.

## Documents

- `doc/plan.rst`: the specification, with the data flow, the pipeline, the
  clocking, the floorplan and the derived sizes and margins.
- `doc/interface.rst`: ports and registers, fully enough to verify from.
- `doc/design_review.rst`: the review table and the test or run of each row.
- `doc/verification.rst`: the testbench runs and what each covers.
- `doc/models.rst`: the protocol models.

## Tools

The project needs the installed tools of this machine kind: `signoff` (the
project's sign-off command, required), OpenROAD with OpenROAD-flow-scripts
(`FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout,
and Rumur (Debian package `rumur`) for `make model`.

## Test command

```
make test
```

It runs `signoff run --only lock,design,bench,mutants` at both levels. CI
(`.ci/run`) runs `make ci`, which adds the partition flow through global
placement, the early constraint checks of both levels and the floorplan
check.
