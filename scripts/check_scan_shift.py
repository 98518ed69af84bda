#!/usr/bin/env python3
import fnmatch
import os
import random
import re
import subprocess
import sys

from kit_models import write_kit_models

PERIOD_PS = 10000
EXTRA_SHIFT = 100
HORIZON = 100
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", re.S)


def fail(message):
    print(f"scan shift FAIL: {message}")
    sys.exit(1)


def net_name(text):
    return text.strip().lstrip("\\").strip()


# NETLIST
def connections(text):
    """Pin to net, with a concatenation on a bus pin split into bits, most significant first."""
    pins = {}
    for pin, net in CONNECTION.findall(text):
        if net.startswith("{"):
            bits = [net_name(bit) for bit in net.strip("{}").split(",")]
            for index, bit in enumerate(bits):
                pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
        else:
            pins[pin] = net_name(net)
    return pins


class Module:
    def __init__(self, name, text):
        self.name = name
        self.ports = {}
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            size = int(width[1:].split(":")[0]) + 1 if width else 0
            for port in names.split(","):
                self.ports[port.strip()] = (direction, size)
        self.instances = {}
        for cell, instance, pins in INSTANCE.findall(text):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            self.instances[net_name(instance)] = (cell, connections(pins))
        self.aliases = {net_name(left): net_name(right)
                        for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text, re.M)}


def read_modules(path):
    with open(path) as handle:
        text = handle.read()
    return {name: Module(name, body) for name, body in re.findall(r"^module\s+(\w+)\s*\((.*?)^endmodule", text, re.M | re.S)}


def drivers(module, outputs):
    driven = {}
    for instance, (cell, pins) in module.instances.items():
        for pin, net in pins.items():
            if pin.split("[")[0] in outputs.get(cell, ()):
                driven[net] = (instance, cell, pin)
    return driven


def trace(module, port, outputs, modules, tables):
    """Follow a scan output back to its scan input: (input port, flops, inversions)."""
    if module.name not in tables:
        tables[module.name] = drivers(module, outputs)
    driven = tables[module.name]
    net = port
    flops = 0
    inverted = 0
    for _ in range(100000):
        if net in module.aliases:
            net = module.aliases[net]
            continue
        base = net.split("[")[0]
        if module.ports.get(base, ("",))[0] == "input":
            if base != "scan_in":
                fail(f"{module.name} {port} leads back to input {net}")
            return net, flops, inverted
        if net not in driven:
            fail(f"{module.name} {port} leads back to {net}, which nothing drives")
        instance, cell, pin = driven[net]
        pins = module.instances[instance][1]
        if cell.startswith("SDF"):
            flops += 1
            inverted ^= pin == "QN"
            net = pins["SI"]
        elif cell.startswith("INV"):
            inverted ^= 1
            net = pins["A"]
        elif cell.startswith(("BUF", "HB")):
            net = pins["A"]
        elif cell.startswith(("DLL", "DHL")):
            net = pins["D"]
        elif cell in modules:
            start, inner_flops, inner_inverted = trace(modules[cell], pin, outputs, modules, tables)
            flops += inner_flops
            inverted ^= inner_inverted
            if start not in pins:
                fail(f"{instance} has no connection on {start}")
            net = pins[start]
        else:
            fail(f"{module.name} {port} runs into {cell} {instance}")
    fail(f"{module.name} {port} does not end")


# PLANTED FAULTS
def apply_case(path, netlist):
    """Each line of a case, INSTANCE_PATTERN PIN VALUE, ties that pin of every matching instance."""
    with open(path) as handle:
        rules = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    with open(netlist) as handle:
        text = handle.read()
    for pattern, pin, value in rules:
        count = 0

        def tie(match):
            nonlocal count
            if not fnmatch.fnmatchcase(net_name(match.group(2)), pattern):
                return match.group(0)
            count += 1
            pins = re.sub(rf"\.{pin}\(\s*[^()]*?\s*\)", f".{pin}({value})", match.group(3))
            return match.group(0).replace(match.group(3), pins)

        text = INSTANCE.sub(tie, text)
        if not count:
            fail(f"case {path}: no instance matches {pattern}")
        print(f"case {path}: {pin} of {count} instances matching {pattern} tied to {value}")
    with open(netlist, "w") as handle:
        handle.write(text)


# TESTBENCH
def declare(module):
    lines = []
    for port, (direction, size) in sorted(module.ports.items()):
        width = f"[{size - 1}:0] " if size else ""
        initial = "" if direction == "output" else " = '0"
        lines.append(f"  logic {width}{port}{initial};")
    return "\n".join(lines)


def bench(module, chains, shift):
    top = module.name == "havelock_dcs"
    patterns = []
    for index, (length, inverted) in enumerate(chains):
        bits = "".join(random.choice("01") for _ in range(shift))
        patterns.append(f"    pattern[{index}] = {shift}'b{bits};\n"
                        f"    lengths[{index}] = {length};\n"
                        f"    inverted[{index}] = {inverted};")
    controls = (["upd0_ready", "upd1_ready", "rdq_ready", "rdr_valid", "ord_committed", "axi_awready", "axi_wready",
                 "axi_bvalid", "axi_arready", "axi_rvalid"] if top else
                ["cmt_ready", "cmt_pointer", "rdr_valid", "reg_ack", "reg_err", "upd_credit"])
    unknown = " || ".join(f"$isunknown({name})" for name in controls)
    committed = "ord_committed" if top else "cmt_pointer"
    horizon = "ord_horizon" if top else "hzn_value"
    ready = "upd0_ready && upd1_ready && rdq_ready" if top else "cmt_ready"
    key_width = 11 if top else 9
    return f"""`timescale 1ps/1ps

module scan_shift_tb;

  localparam int CHAINS = {len(chains)};
  localparam int SHIFT = {shift};

{declare(module)}

  {module.name} dut (.*);

  always #{PERIOD_PS // 2} clk = ~clk;

  logic [SHIFT-1:0] pattern [CHAINS];
  int lengths [CHAINS];
  bit inverted [CHAINS];
  int errors = 0;
  int wrong [CHAINS];
  logic [71:0] returned;

  // KEY ACCESS
  // Inputs move on the falling edge. Ready is registered, so its value there
  // is the one that the next rising edge sees.
  task automatic read_key(input int key, input logic [7:0] tag, input logic [63:0] expected);
    {"while (rdq_ready !== 1'b1) @(negedge clk);" if top else ""}
    rdq_data = '0;
    rdq_data[{key_width - 1}:0] = key;
    rdq_data[{key_width + 7}:{key_width}] = tag;
    rdq_valid = 1'b1;
    @(negedge clk);
    rdq_valid = 1'b0;
    returned = 'x;
    for (int wait_cycle = 0; wait_cycle < 12 && returned === 72'bx; wait_cycle++) begin
      @(negedge clk);
      if (rdr_valid === 1'b1) returned = rdr_data;
    end
    if (returned !== {{tag, expected}}) begin
      $display("read of key %0d returned %h, expected %h", key, returned, {{tag, expected}});
      errors++;
    end
  endtask

  initial begin
{chr(10).join(patterns)}

    // SHIFT
    {"test_mode = 1'b1;" if top else ""}
    rst_n = 1'b1;
    {"rst_axi_n = 1'b1;" if top else ""}
    scan_en = 1'b1;
    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) wrong[chain] = 0;
    for (int cycle = 0; cycle < SHIFT; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][cycle];
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= lengths[chain] && scan_out[chain] !== (pattern[chain][cycle + 1 - lengths[chain]] ^ inverted[chain])) begin
          wrong[chain]++;
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain]) begin
        $display("chain %0d of %0d flops: %0d of %0d bits wrong at scan_out", chain, lengths[chain], wrong[chain], SHIFT + 1 - lengths[chain]);
        errors++;
      end
    end
    $display("shift: %0d chains, %0d cycles, %0d chains wrong", CHAINS, SHIFT, errors);

    // RESET OUT OF SCAN
    // Both resets are asserted before test_mode falls and held for more than
    // their minimum lengths, so the scan-loaded state must not survive.
    scan_en = 1'b0;
    scan_in = '0;
    {horizon} = {HORIZON};
    rst_n = 1'b0;
    {"rst_axi_n = 1'b0;" if top else ""}
    repeat (2) @(negedge clk);
    {"test_mode = 1'b0;" if top else ""}
    {"div_align = 1'b1;" if top else ""}
    @(negedge clk);
    {"div_align = 1'b0;" if top else ""}
    repeat (20) @(negedge clk);
    {"rst_axi_n = 1'b1;" if top else ""}
    rst_n = 1'b1;

    // FUNCTIONAL RUN
    begin
      int waited;
      for (waited = 0; waited < 200 && !({ready}); waited++) @(negedge clk);
      repeat (4) @(negedge clk);
      $display("reset: ready after %0d cycles, committed %0d", waited, {committed});
      if (!({ready}) || {committed} !== {HORIZON}) begin
        $display("not ready 200 cycles after reset, or committed is not the horizon {HORIZON}");
        errors++;
      end
    end
    for (int key = 40; key < 48; key++) read_key(key, key, 64'd0);
    $display("reads of keys 40 to 47 after reset: %0d errors so far", errors);

    // One add of 5 to key 41 at the horizon, then the horizon moves past it.
    {"while (upd0_ready !== 1'b1) @(negedge clk);" if top else ""}
    upd0_data = '0;
    upd0_data[11:0] = {HORIZON};
    upd0_data[{12 + key_width - 1}:12] = 41;
    upd0_data[{12 + key_width + 3 + 31}:{12 + key_width + 3}] = 5;
    upd0_valid = 1'b1;
    @(negedge clk);
    upd0_valid = 1'b0;
    {horizon} = {HORIZON + 1};
    for (int cycle = 0; cycle < 50 && {committed} !== {HORIZON + 1}; cycle++) @(negedge clk);
    if ({committed} !== {HORIZON + 1}) begin
      $display("committed %0d after the update, expected %0d", {committed}, {HORIZON + 1});
      errors++;
    end
    read_key(41, 8'h99, 64'd5);
    $display("add of 5 to key 41: committed %0d, read back %h", {committed}, returned[63:0]);
    if ({unknown}) begin
      $display("a control output is unknown at the end of the run");
      errors++;
    end

    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d errors", errors);
    $finish;
  end

endmodule
"""


def main():
    level = os.environ.get("SCAN_LEVEL", "")
    design = os.environ.get("SCAN_DESIGN", "")
    run_folder = os.environ.get("SCAN_RUN", f"build/checks/scan_shift_{level}")
    if level not in ("dcs_partition", "havelock_dcs"):
        fail("SCAN_LEVEL must be dcs_partition or havelock_dcs")
    designs = [design] + ([os.environ.get("SCAN_PARTITION_DESIGN", "")] if level == "havelock_dcs" else [])
    for path in designs:
        if not os.path.isfile(path):
            fail(f"cannot read the netlist or database {path!r}")
    os.makedirs(run_folder, exist_ok=True)

    # NETLISTS
    # A database is written out as a netlist first.
    netlists = []
    for index, path in enumerate(designs):
        netlist = os.path.join(run_folder, f"netlist_{index}.v")
        if os.path.exists(netlist):
            os.remove(netlist)
        if path.endswith(".odb"):
            script = os.path.join(run_folder, "write_netlist.tcl")
            with open(script, "w") as handle:
                handle.write(f"read_db {os.path.abspath(path)}\nwrite_verilog {os.path.abspath(netlist)}\n")
            result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", script],
                                    capture_output=True, text=True)
            if result.returncode or not os.path.isfile(netlist):
                fail(f"openroad could not write a netlist from {path}: {result.stdout[-500:]}{result.stderr[-500:]}")
        else:
            with open(path) as source, open(netlist, "w") as copy:
                copy.write(source.read())
        netlists.append(netlist)
    if os.environ.get("SCAN_CASE"):
        apply_case(os.environ["SCAN_CASE"], netlists[0])

    outputs = write_kit_models(run_folder)
    outputs["fakeregfile_128x64"] = ["rdata_out"]
    modules = {}
    for netlist in netlists:
        modules.update(read_modules(netlist))
    if level not in modules:
        fail(f"{design} holds no module {level}")
    for name, module in modules.items():
        outputs[name] = [port for port, (direction, _) in module.ports.items() if direction == "output"]
    top = modules[level]

    # Physical cells carry no logic and the kit ships no model of them.
    unknown = sorted({cell for module in modules.values() for cell, _ in module.instances.values()} - set(outputs))
    physical = [cell for cell in unknown if re.match(r"(TAPCELL|FILLER|DECAP)", cell)]
    if len(physical) < len(unknown):
        fail(f"no model of {', '.join(sorted(set(unknown) - set(physical))[:5])}")
    with open(os.path.join(run_folder, "physical_cells.v"), "w") as handle:
        handle.writelines(f"module {cell} ();\nendmodule\n" for cell in physical)

    # CHAINS
    count = top.ports.get("scan_out", ("", 0))[1]
    if not count:
        fail(f"{level} has no scan_out port")
    chains = []
    tables = {}
    for index in range(count):
        start, flops, inverted = trace(top, f"scan_out[{index}]", outputs, modules, tables)
        if start != f"scan_in[{index}]":
            fail(f"scan_out[{index}] leads back to {start}")
        if not flops:
            fail(f"chain {index} holds no scan flop")
        chains.append((flops, int(inverted)))
    lengths = [flops for flops, _ in chains]
    print(f"{count} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all, "
          f"{sum(inverted for _, inverted in chains)} inverting")

    # SIMULATION
    random.seed(1)
    with open(os.path.join(run_folder, "scan_shift_tb.sv"), "w") as handle:
        handle.write(bench(top, chains, max(lengths) + EXTRA_SHIFT))
    binary = os.path.join(run_folder, "scan_shift.vvp")
    compiled = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb",
                               os.path.join(run_folder, "kit_cells.v"), os.path.join(run_folder, "physical_cells.v"),
                               "models/fakeregfile_128x64.v",
                               os.path.join(run_folder, "scan_shift_tb.sv")] + netlists,
                              capture_output=True, text=True)
    if compiled.returncode:
        print("\n".join(line for line in compiled.stderr.splitlines()[:20]))
        fail("the netlist does not elaborate in Icarus")
    result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True)
    with open(os.path.join(run_folder, "scan_shift.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    print("\n".join(line for line in result.stdout.splitlines() if "$finish" not in line))
    if "SCAN PASS" not in result.stdout:
        fail(f"see {run_folder}/scan_shift.log")
    print(f"scan shift pass: {level}, {count} chains")


if __name__ == "__main__":
    main()
