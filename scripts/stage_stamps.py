#!/usr/bin/env python3
"""Keeps flow stages whose inputs are unchanged in content, whatever their dates.

make compares dates, and a fresh checkout dates every file anew. Before a flow stage runs,
'check' compares each stage's input hash with the one recorded after its last run: stages
up to the first change get their outputs re-dated in their old order, so make skips them,
and the outputs of the changed stage and all later ones are removed. 'check' also keeps the
hashes that it saw in stamps/pending. 'record' stores the hashes of the stages whose results
exist, but only up to the first stage whose inputs differ from the pending ones: an input
edited while the stages ran would leave outputs made from a mix of old and new files, so that
stage and all later ones get no stamp, and 'record' fails, and the next run redoes them.
"""

import glob
import hashlib
import os
import sys
import time

# Each stage's own inputs; a stage also depends on everything before it. Scripts that no stage
# runs (pictures, reports, views, ECO rounds) are left out, so editing them redoes nothing.
STAGES = [
    ("1", ["design.json", "rtl/*.sv", "flow/config.mk", "constraints/*.sdc"]),
    ("2", ["flow/floorplan.tcl", "flow/join_nets.tcl", "flow/join_keep.tcl", "flow/macros.tcl", "flow/pdn.tcl", "flow/flow.sdc"]),
    ("3", ["flow/pins.tcl", "flow/spare_plan.tcl", "flow/spares.tcl", "flow/scan_chains.tcl", "flow/place_post.tcl"]),
    ("4", ["flow/cts_pre.tcl", "flow/cts_post.tcl", "flow/scan_restitch.tcl"]),
    ("5", []),
    ("6", ["flow/final_pre.tcl"]),
]
FOLDERS = ["results", "logs", "reports", "objects"]


def stage_hashes():
    digest = hashlib.sha256()
    hashes = []
    for stage, patterns in STAGES:
        for pattern in patterns:
            for path in sorted(glob.glob(pattern)):
                digest.update(path.encode())
                with open(path, "rb") as handle:
                    digest.update(handle.read())
        hashes.append((stage, digest.copy().hexdigest()))
    return hashes


def outputs(work, stage):
    found = []
    for folder in FOLDERS:
        for path in glob.glob(os.path.join(work, folder, "**", stage + "_*"), recursive=True):
            if os.path.isfile(path):
                found.append(path)
    # synthesis keeps its intermediate files in objects/ without a stage prefix
    if stage == "1":
        for path in glob.glob(os.path.join(work, "objects", "**", "*"), recursive=True):
            if os.path.isfile(path):
                found.append(path)
        for path in glob.glob(os.path.join(work, "results", "**", "*"), recursive=True):
            if os.path.isfile(path) and not os.path.basename(path)[0].isdigit():
                found.append(path)
    return found


def check(work):
    stamps = os.path.join(work, "stamps")
    changed = False
    kept = []
    hashes = stage_hashes()
    for stage, digest in hashes:
        stamp = os.path.join(stamps, stage)
        recorded = open(stamp).read().strip() if os.path.exists(stamp) else None
        files = outputs(work, stage)
        if not changed and recorded == digest and files:
            kept.extend(files)
            continue
        changed = True
        for path in files:
            os.remove(path)
        if os.path.exists(stamp):
            os.remove(stamp)
        if files:
            print(f"stage {stage}: inputs changed, {len(files)} outputs removed")
    os.makedirs(stamps, exist_ok=True)
    with open(os.path.join(stamps, "pending"), "w") as handle:
        for stage, digest in hashes:
            handle.write(f"{stage} {digest}\n")
    kept.sort(key=os.path.getmtime)
    start = time.time()
    for rank, path in enumerate(kept):
        moment = start + rank * 0.001
        os.utime(path, (moment, moment))
    print(f"{len(kept)} outputs of unchanged stages kept")


def record(work):
    stamps = os.path.join(work, "stamps")
    pending_file = os.path.join(stamps, "pending")
    if not os.path.exists(pending_file):
        sys.exit(f"stage_stamps: {pending_file} is missing, so the stages ran without a check; nothing recorded")
    pending = {}
    with open(pending_file) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"stage_stamps: unparsed line in {pending_file}: {line.rstrip()}")
            pending[fields[0]] = fields[1]
    os.remove(pending_file)
    changed = None
    for stage, digest in stage_hashes():
        stamp = os.path.join(stamps, stage)
        if changed is None and pending.get(stage) != digest:
            changed = stage
        if changed is not None:
            if os.path.exists(stamp):
                os.remove(stamp)
            continue
        if outputs(work, stage):
            with open(stamp, "w") as handle:
                handle.write(digest + "\n")
    if changed is not None:
        sys.exit(f"stage_stamps: inputs of stage {changed} changed while the stages ran; "
                 f"stage {changed} and later are not recorded and will be redone")


if __name__ == "__main__":
    if len(sys.argv) != 3 or sys.argv[1] not in ("check", "record"):
        sys.exit("usage: stage_stamps.py check|record WORK")
    if sys.argv[1] == "check":
        check(sys.argv[2])
    else:
        record(sys.argv[2])
