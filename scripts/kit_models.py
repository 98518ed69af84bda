import glob
import os
import re

BLOCK = re.compile(r"(module|primitive)\s+(\w+)\b.*?\b(endmodule|endprimitive)", re.S)
THRESHOLDS = ("R", "L", "SL")


def pins(body, direction):
    groups = re.findall(rf"^\s*{direction}\s+([^;]+);", body, re.M)
    return [pin.strip() for group in groups for pin in group.split(",")]


def write_kit_models(run_folder):
    """Copy the ASAP7 cell models into run_folder as one file, for every threshold voltage.

    Returns the output pins of each cell.
    """
    if "FLOW_HOME" not in os.environ:
        raise SystemExit("FLOW_HOME is not set, so the ASAP7 cell models cannot be found")
    source = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
    paths = sorted(glob.glob(os.path.join(source, "asap7sc7p5t_*.v")))
    if not paths:
        raise SystemExit(f"no ASAP7 cell models in {source}")

    # The models are shipped for RVT only, and the other threshold voltages
    # have the same function. Specify blocks go, so the delayed inputs that
    # their timing checks drove become plain copies of the inputs.
    seen = set()
    blocks = []
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in BLOCK.finditer(text):
            kind, name = match.group(1), match.group(2)
            body = match.group(0)
            if kind == "primitive":
                if name not in seen:
                    seen.add(name)
                    blocks.append(body)
                continue
            body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", body, flags=re.S)
            delayed = {f"delayed_{pin}" for pin in pins(body, "input")}
            for declaration in re.findall(r"^\s*wire\s+delayed_[^;]*;", body, re.M):
                names = [word.strip() for word in declaration.strip()[4:-1].split(",")]
                if set(names) <= delayed:
                    copies = "".join(f" assign {word} = {word[8:]};" for word in names)
                    body = body.replace(declaration, declaration + copies, 1)
            # Flops and latches get 10 ps from clock to output. Clock buffers
            # have no delay here, so without it a flop deep in a tree samples
            # the new output of a flop nearer the root in the same edge.
            if re.search(r"\baltos_(dff|latch)\b", body):
                body = re.sub(r"^(\s*)buf \((Q|QN), ", r"\1buf #0.01 (\2, ", body, flags=re.M)
            for threshold in THRESHOLDS:
                cell = re.sub(r"_R$", "_" + threshold, name)
                if cell in seen:
                    continue
                seen.add(cell)
                outputs[cell] = pins(body, "output")
                blocks.append(body.replace(name, cell, 1))

    os.makedirs(run_folder, exist_ok=True)
    with open(os.path.join(run_folder, "kit_cells.v"), "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        handle.write("\n\n".join(blocks) + "\n")
    return outputs
