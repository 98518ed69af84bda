#!/usr/bin/env python3
import json
import os
import re
import subprocess
import sys

from kit_models import write_kit_models


def module_names(path):
    with open(path) as handle:
        return re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M)


def main():
    run_folder = os.environ.get("XSTATE_RUN", "build/checks/reset_xstate")
    with open("design.json") as handle:
        design = json.load(handle)
    sources = os.environ.get("XSTATE_SOURCES", "").split() or design["files"] + ["models/fakeregfile_128x64.v"]

    # A replacement file takes the place of the source that defines the same
    # module, which is how the bad cases plant their faults.
    for replacement in os.environ.get("XSTATE_REPLACE", "").split():
        replaced = set(module_names(replacement))
        matching = [source for source in sources if replaced & set(module_names(source))]
        if not matching:
            sys.exit(f"XSTATE FAIL: {replacement} replaces no module of the sources")
        sources = [source for source in sources if source not in matching] + [replacement]
    missing = [source for source in sources if not os.path.isfile(source)]
    if missing:
        sys.exit(f"XSTATE FAIL: missing sources {' '.join(missing)}")

    write_kit_models(run_folder)
    binary = os.path.join(run_folder, "reset_xstate.vvp")
    compile_command = ["iverilog", "-g2012", "-o", binary, "-s", "reset_xstate_tb",
                       os.path.join(run_folder, "kit_cells.v"), "scripts/reset_xstate_tb.sv"] + sources
    compiled = subprocess.run(compile_command, capture_output=True, text=True)
    errors = [line for line in compiled.stderr.splitlines() if "sorry:" not in line]
    if compiled.returncode:
        print("\n".join(errors[:20]))
        sys.exit("XSTATE FAIL: the sources do not elaborate in Icarus")

    result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True)
    with open(os.path.join(run_folder, "reset_xstate.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    print("\n".join(line for line in result.stdout.splitlines() if "$finish" not in line))
    verdicts = [line for line in result.stdout.splitlines() if line.startswith("XSTATE ")]
    if result.returncode or not verdicts or not verdicts[-1].startswith("XSTATE PASS"):
        sys.exit(1)


if __name__ == "__main__":
    main()
