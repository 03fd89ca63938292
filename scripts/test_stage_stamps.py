#!/usr/bin/env python3
"""Runs scripts/stage_stamps.py on a small tree of its own and checks what it keeps and records.

Cases: a first run records every stage with outputs; a repeat keeps them; an edit of a stage-3
input between 'check' and 'record' (an edit during a run) leaves stages 3 and later without a
stamp and makes 'record' fail, and the next 'check' removes their outputs; 'record' without a
'check' fails. Prints one line per case and STAGE STAMPS PASS or STAGE STAMPS FAIL (exit 1).
"""

import os
import shutil
import subprocess
import sys
import tempfile

SCRIPT = os.path.abspath(os.path.join(os.path.dirname(__file__), "stage_stamps.py"))
failures = 0


def report(name, ok, text):
    global failures
    print(("pass " if ok else "FAIL ") + f"{name}: {text}")
    if not ok:
        failures += 1


def run(tree, command):
    return subprocess.run([sys.executable, SCRIPT, command, "work"], cwd=tree,
                          capture_output=True, text=True)


def write(path, text):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def stamps(tree):
    folder = os.path.join(tree, "work", "stamps")
    return sorted(name for name in os.listdir(folder) if name != "pending") if os.path.isdir(folder) else []


tree = tempfile.mkdtemp(prefix="stage_stamps_")
try:
    # inputs of stages 1 to 3, and outputs of stages 1 to 3
    write(os.path.join(tree, "design.json"), "{}\n")
    write(os.path.join(tree, "rtl", "top.sv"), "module top; endmodule\n")
    write(os.path.join(tree, "flow", "floorplan.tcl"), "# floorplan\n")
    write(os.path.join(tree, "flow", "pins.tcl"), "# pins\n")
    results = os.path.join(tree, "work", "results", "asap7", "top", "base")

    def flow(stages):
        # the flow's outputs, made between 'check' and 'record'
        for name in ("1_synth.v", "2_floorplan.odb", "3_place.odb")[3 - stages:]:
            write(os.path.join(results, name), name + "\n")

    check = run(tree, "check")
    flow(3)
    record = run(tree, "record")
    report("first run", check.returncode == 0 and record.returncode == 0 and stamps(tree) == ["1", "2", "3"],
           f"stamps {stamps(tree)}, rc {check.returncode} and {record.returncode}")

    check = run(tree, "check")
    record = run(tree, "record")
    report("repeat", record.returncode == 0 and "3 outputs of unchanged stages kept" in check.stdout
           and stamps(tree) == ["1", "2", "3"], check.stdout.strip())

    # an edit of a stage-3 input while the stages run
    check = run(tree, "check")
    write(os.path.join(tree, "flow", "pins.tcl"), "# pins, edited during the run\n")
    record = run(tree, "record")
    report("edit during a run", record.returncode != 0 and stamps(tree) == ["1", "2"]
           and "inputs of stage 3 changed" in record.stderr, f"stamps {stamps(tree)}, {record.stderr.strip()}")

    check = run(tree, "check")
    report("next run redoes stage 3", not os.path.exists(os.path.join(results, "3_place.odb"))
           and os.path.exists(os.path.join(results, "2_floorplan.odb")), check.stdout.strip())
    flow(1)
    record = run(tree, "record")
    report("stage 3 redone and recorded", record.returncode == 0 and stamps(tree) == ["1", "2", "3"],
           f"stamps {stamps(tree)}")

    # record without a check
    record = run(tree, "record")
    report("record without a check", record.returncode != 0 and "missing" in record.stderr, record.stderr.strip())
finally:
    shutil.rmtree(tree)

if failures:
    print(f"STAGE STAMPS FAIL: {failures} cases")
    sys.exit(1)
print("STAGE STAMPS PASS")
