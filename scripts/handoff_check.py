# Hand-off views read back

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("handoff")
parser.add_argument("--top", required=True, help="NAME:ODB:SIGN-OFF FOLDER")
parser.add_argument("--partition", required=True, help="NAME:ODB:SIGN-OFF FOLDER")
parser.add_argument("--partition-views", required=True, help="the partition's views target folder")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--libs", action="append", required=True, help="CORNER:SIGN-OFF CORNER:LIBRARY...")
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--pads", required=True)
parser.add_argument("--supply-pins", required=True)
parser.add_argument("--partitions", type=int, required=True)
parser.add_argument("--python", default=os.environ.get("PYTHON_EXE", "python3"))
arguments = parser.parse_args()

handoff = arguments.handoff
scripts = os.path.dirname(os.path.abspath(__file__))
logs = os.path.join(handoff, "logs", "check")
os.makedirs(logs, exist_ok=True)
corners = {}
for item in arguments.libs:
    corner, run_corner, libs = item.split(":", 2)
    corners[corner] = (run_corner, libs.split())
top, top_odb, top_signoff = arguments.top.split(":")
partition, partition_odb, partition_signoff = arguments.partition.split(":")
levels = {top: (top_odb, top_signoff), partition: (partition_odb, partition_signoff)}
results = []


def record(ok, name, detail):
    results.append((ok, name))
    print(f"handoff_check: {'pass' if ok else 'FAIL'} {name} ({detail})", flush=True)


def view(level, suffix):
    return os.path.join(handoff, level, level + suffix)


def run(name, command, environment):
    log = os.path.join(logs, name + ".log")
    print(f"handoff_check: reading back {name}", flush=True)
    with open(log, "w") as handle:
        handle.write("+ " + " ".join(f"{key}={value!r}" for key, value in environment.items()) + " " + " ".join(command) + "\n")
        handle.flush()
        status = subprocess.run(command, env={**os.environ, **environment}, stdout=handle, stderr=subprocess.STDOUT).returncode
    text = open(log).read()
    for line in text.splitlines():
        if line.startswith("handoff_check: FAIL") or line.startswith("handoff_check: note"):
            print("  " + line[len("handoff_check: "):], flush=True)
    passed = len(re.findall(r"^handoff_check: pass", text, re.M))
    failed = len(re.findall(r"^handoff_check: FAIL", text, re.M))
    record(status == 0 and failed == 0 and passed > 0, name, f"{passed} passed, {failed} failed, exit {status}, {log}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Look for every view
expected = []
for level in levels:
    expected += [view(level, suffix) for suffix in (".gds", ".lef", ".v", ".pg.v")]
    for corner in corners:
        expected += [view(level, f"_{corner}.lib"), view(level, f"_{corner}.spef")]
        expected += [view(level, f"_{mode}_{corner}.sdc") for mode in arguments.modes]
missing = [path for path in expected if not os.path.isfile(path) or os.path.getsize(path) == 0]
record(not missing, "views", f"{len(expected) - len(missing)} of {len(expected)} present"
       + (f", missing {' '.join(os.path.relpath(path, handoff) for path in missing)}" if missing else ""))
if missing:
    print("handoff_check: FAIL, views missing")
    sys.exit(1)

# Check that each sign-off run judged the databases, layouts and partition views handed off
# The partition's abstract gains its antenna figures in the hand-off, so its views target's
# own copy is compared.
handed = {}
for level, (odb, signoff) in levels.items():
    handed[(level, "6_final.odb")] = odb
    handed[(level, "6_final.gds")] = view(level, ".gds")
    for corner in corners:
        handed[(partition, f"{partition}_{corner}.lib")] = view(partition, f"_{corner}.lib")
handed[(partition, f"{partition}.lef")] = os.path.join(arguments.partition_views, f"{partition}.lef")
reports = {}
hashes = {}
for level, (odb, signoff) in levels.items():
    report = json.load(open(os.path.join(signoff, "report.json")))
    reports[level] = report
    compared = 0
    differ = []
    for key, recorded in report.get("inputs", {}).items():
        match = next((path for (owner, name), path in handed.items()
                      if os.path.basename(key) == name and f"/{owner}/" in f"/{key}"), None)
        if match is None:
            continue
        if match not in hashes:
            hashes[match] = sha256(match) if os.path.isfile(match) else "missing"
        compared += 1
        if hashes[match] != recorded:
            differ.append(key)
    record(compared > 0 and not differ, f"{level}/signoff_inputs",
           f"{signoff} ({report.get('verdict')}), {compared} inputs compared"
           + (f", judged other files than these: {' '.join(differ)}" if differ else ", the same files"))

# Read back the abstracts and timing views
for level in levels:
    environment = {
        "CHECK_LEVEL": level,
        "CHECK_TECH_LEF": arguments.tech_lef,
        "CHECK_LEF": view(level, ".lef"),
        "CHECK_LIBERTY": " ".join(f"{corner}={view(level, f'_{corner}.lib')}" for corner in corners),
    }
    if level == top:
        environment["CHECK_PADS"] = arguments.pads
    run(f"{level}_abstract", ["openroad", "-python", "-no_init", "-no_splash", "-threads", "2",
                              os.path.join(scripts, "handoff_check_abstract.py")], environment)

# Read back each layout
for level in levels:
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", open(view(level, ".lef")).read(), re.M)
    environment = {
        "CHECK_LEVEL": level,
        "CHECK_GDS": view(level, ".gds"),
        "CHECK_WIDTH": size.group(1) if size else "0",
        "CHECK_HEIGHT": size.group(2) if size else "0",
    }
    if level == top:
        environment.update(CHECK_PARTITION=partition, CHECK_PARTITION_COUNT=str(arguments.partitions),
                           CHECK_PARTITION_GDS=view(partition, ".gds"))
    run(f"{level}_gds", [arguments.python, os.path.join(scripts, "handoff_check_gds.py")], environment)

# Link both netlists, and time each corner and mode from the netlist, parasitics and constraints
# The slacks must come out as the sign-off's, which timed the same wires and constraints.
sta = ["sta", "-no_init", "-no_splash", "-exit", os.path.join(scripts, "handoff_check_timing.tcl")]
for level in levels:
    for corner, (run_corner, libs) in corners.items():
        if level == top:
            libs = libs + [view(partition, f"_{corner}.lib")]
        environment = {"CHECK_LEVEL": level, "CHECK_LIBS": " ".join(libs)}
        if corner == next(iter(corners)):
            run(f"{level}_pg_netlist", sta, {**environment, "CHECK_NETLIST": view(level, ".pg.v"),
                                             "CHECK_SUPPLY_PINS": arguments.supply_pins})
        figures = reports[level].get("figures", {})
        for mode in arguments.modes:
            setup = figures.get(f"setup_slack_{mode}_{run_corner}_ns")
            hold = figures.get(f"hold_slack_{mode}_{run_corner}_ns")
            if setup is None or hold is None:
                record(False, f"{level}_{mode}_{corner}", f"no slack figures for {mode} at {run_corner} in the sign-off report")
                continue
            run(f"{level}_{mode}_{corner}", sta, {
                **environment,
                "CHECK_NETLIST": view(level, ".v"),
                "CHECK_SPEF": view(level, f"_{corner}.spef"),
                "CHECK_SDC": view(level, f"_{mode}_{corner}.sdc"),
                "CHECK_SETUP_NS": str(setup),
                "CHECK_HOLD_NS": str(hold),
                "CHECK_TOLERANCE_NS": "0.001",
            })

# Time the top's view against the top's own sign-off at the slow and fast corners
for corner in ("slow", "fast"):
    run_corner, libs = corners[corner]
    run(f"{top}_liberty_{corner}", ["sta", "-no_init", "-no_splash", "-exit", os.path.join(scripts, "handoff_check_liberty.tcl")], {
        "CHECK_LEVEL": top,
        "CHECK_LIBS": libs[0],
        "CHECK_LIBERTY": view(top, f"_{corner}.lib"),
        "CHECK_NETLIST": view(top, ".v"),
        "CHECK_SIGNOFF_TIMING": os.path.join(top_signoff, "timing", arguments.modes[0], run_corner),
        "CHECK_TOLERANCE_PCT": "1",
    })

failed = [name for ok, name in results if not ok]
print(f"handoff_check: {len(results) - len(failed)} passed, {len(failed)} failed")
sys.exit(1 if failed else 0)
