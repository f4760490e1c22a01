# Timing excerpts from the sign-off and flat runs

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--signoff", action="append", required=True, help="LEVEL=FOLDER")
parser.add_argument("--flat", required=True, help="the flat-timing folder")
parser.add_argument("--flat-level", required=True, help="LEVEL=DATABASE that the flat run timed")
parser.add_argument("--corners", nargs="+", required=True, help="CORNER=SIGN-OFF CORNER")
parser.add_argument("--modes", nargs="+", required=True)
arguments = parser.parse_args()

corners = dict(item.split("=", 1) for item in arguments.corners)
signoffs = dict(item.split("=", 1) for item in arguments.signoff)
flat_level, flat_database = arguments.flat_level.split("=", 1)


def git(*words, binary=False):
    result = subprocess.run(["git", *words], capture_output=True, check=True)
    return result.stdout if binary else result.stdout.decode().strip()


def sha256_file(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Find the commits whose committed files match those a run recorded
blob_hashes = {}


def matching_commits(inputs):
    tracked = set(git("ls-files").splitlines())
    paths = sorted(path for path in inputs if path in tracked)
    if not paths:
        return paths, []
    found = []
    for commit in git("rev-list", "HEAD").splitlines():
        listing = git("ls-tree", "-r", commit, "--", *paths).splitlines()
        blobs = {line.split("\t", 1)[1]: line.split()[2] for line in listing}
        same = True
        for path in paths:
            blob = blobs.get(path)
            if blob is None:
                same = False
                break
            if blob not in blob_hashes:
                blob_hashes[blob] = hashlib.sha256(git("cat-file", "blob", blob, binary=True)).hexdigest()
            if blob_hashes[blob] != inputs[path]:
                same = False
                break
        if same:
            found.append(commit)
        elif found:
            break
    return paths, found


def provenance(report):
    paths, found = matching_commits(report.get("inputs", {}))
    if not found:
        return f"none: the run's {len(paths)} committed inputs match no commit of this branch"
    newest = git("log", "-1", "--format=%h %s", found[0])
    if len(found) == 1:
        return newest
    return f"{newest} (its {len(paths)} committed inputs are unchanged from {found[-1][:7]} to {found[0][:7]})"


def need(path, hint):
    if not os.path.isfile(path):
        print(f"timing_excerpts: FAIL missing {path} ({hint})")
        sys.exit(1)
    return path


# Split a path report into paths with their figures
def paths_of(text):
    found = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (\S+)(.*)\n\s*(\(.*\))?", block, re.M)
        end = re.search(r"^Endpoint: (\S+)(.*)\n\s*(\(.*\))?", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        side = re.search(r"^Path Type: (max|min)$", block, re.M)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((\w+)\)", block, re.M)
        arrival = re.search(r"^\s*(-?[0-9.]+)\s+data arrival time", block, re.M)
        required = re.search(r"^\s*(-?[0-9.]+)\s+data required time", block, re.M)
        if not (start and end and slack):
            continue
        kind = ((end.group(2) + " " + (end.group(3) or "")).strip())
        found.append({
            "start": start.group(1), "start_kind": (start.group(2) + " " + (start.group(3) or "")).strip(),
            "end": end.group(1), "end_kind": kind,
            "group": group.group(1) if group else "?", "side": side.group(1) if side else "?", "slack": float(slack.group(1)), "state": slack.group(2),
            "arrival": float(arrival.group(1)) if arrival else None,
            "required": float(required.group(1)) if required else None,
            "launch": clock_at(block, start.group(1), before=True),
            "capture": clock_at(block, end.group(1), before=False),
            "asynchronous": "recovery" in kind or "removal" in kind,
        })
    return found


# Read the clock arrival at a register's clock pin, in the launch or the capture part of a path
def clock_at(block, name, before):
    marker = block.find("data arrival time")
    part = block[:marker] if before else block[marker:]
    for line in part.splitlines():
        fields = line.split()
        for index, field in enumerate(fields):
            if field in ("^", "v") and index + 1 < len(fields) and fields[index + 1].startswith(name + "/"):
                return float(fields[index - 1])
    return None


def worst_paths(paths, count=3):
    timed = [path for path in paths if not path["asynchronous"]]
    return sorted(timed, key=lambda path: path["slack"])[:count]


def describe(paths):
    lines = []
    for number, path in enumerate(paths, 1):
        lines.append(f"  {number}. slack {path['slack']:.4f} ns ({path['state']}), path group {path['group']}")
        lines.append(f"     from {path['start']} {path['start_kind']}")
        lines.append(f"     to   {path['end']} {path['end_kind']}")
        figures = []
        if path["arrival"] is not None:
            figures.append(f"data arrival {path['arrival']:.4f} ns")
        if path["required"] is not None:
            figures.append(f"required {path['required']:.4f} ns")
        if path["launch"] is not None:
            figures.append(f"launch clock {path['launch']:.4f} ns")
        if path["capture"] is not None:
            figures.append(f"capture clock {path['capture']:.4f} ns")
        lines.append("     " + ", ".join(figures))
    return lines or ["  none"]


def write(name, header, body):
    path = os.path.join(arguments.out, name)
    with open(path, "w") as handle:
        handle.write("\n".join(["Written by scripts/timing_excerpts.py", *header, "", *body, ""]))
    print(f"timing_excerpts: wrote {path}")


os.makedirs(arguments.out, exist_ok=True)

# Excerpt each level's sign-off, mode and corner
commits = {}
databases = {}
for level, folder in signoffs.items():
    report = json.load(open(need(os.path.join(folder, "report.json"), "the level's sign-off run")))
    commits[level] = provenance(report)
    databases[level] = next((value for key, value in report.get("inputs", {}).items() if key.endswith("6_final.odb")), None)
    items = {item["name"]: item for item in report.get("checks", {}).get("slack", {}).get("items", [])}
    for mode in arguments.modes:
        for corner, run_corner in corners.items():
            timing = os.path.join(folder, "timing", mode, run_corner)
            setup = open(need(os.path.join(timing, "setup.rpt"), "the sign-off's setup paths")).read()
            hold = open(need(os.path.join(timing, "hold.rpt"), "the sign-off's hold paths")).read()
            summary = []
            for check in ("setup", "output_setup", "recovery", "hold", "output_hold", "removal"):
                item = items.get(f"{check}/{mode}/{run_corner}")
                if item is None:
                    if check in ("setup", "hold"):
                        print(f"timing_excerpts: FAIL no {check}/{mode}/{run_corner} in {folder}/report.json")
                        sys.exit(1)
                    continue
                text = item.get("text", "")
                worst = re.match(r"(-?[0-9.e+-]+) ns", text)
                missed = re.search(r"(\d+) of (\d+) endpoints miss, by ([0-9.e+-]+) ns in all", text)
                counts = (f"{missed.group(1)} of {missed.group(2)} endpoints fail, TNS -{float(missed.group(3)):.4f} ns"
                          if missed else "no endpoint fails, TNS 0")
                summary.append(f"  {check:<13} {item['status']:<5} WNS {float(worst.group(1)) if worst else float('nan'):9.4f} ns, {counts}")
            header = [f"Sign-off timing: {level}, {mode} mode, {corner} corner ({run_corner})",
                      f"Run folder: {os.path.abspath(folder)} (verdict {report.get('verdict')})",
                      f"Commit: {commits[level]}"]
            body = ["Summary", *summary, "", "Worst setup paths", *describe(worst_paths(paths_of(setup))),
                    "", "Worst hold paths", *describe(worst_paths(paths_of(hold)))]
            write(f"{level}_{mode}_{corner}.txt", header, body)

# Excerpt the flat run of the top over its partitions
# The flat log holds the worst path of each path group, so up to three groups are shown.
flat_commit = "unknown: no sign-off run above timed the database that the flat run read"
if os.path.isfile(flat_database) and databases.get(flat_level) == sha256_file(flat_database):
    flat_commit = f"{commits[flat_level]}, the commit of the sign-off run of the same database"
for mode in arguments.modes:
    for corner, run_corner in corners.items():
        log = need(os.path.join(arguments.flat, f"{flat_level}_{corner}_{mode}.log"), "make flat-timing writes it")
        text = open(log).read()
        verdicts = [line[len("flat_timing: "):] for line in text.splitlines()
                    if re.match(r"flat_timing: (pass|FAIL) (setup|hold|insertion|skew)/", line)]
        if not any("setup/" in line for line in verdicts) or not any("hold/" in line for line in verdicts):
            print(f"timing_excerpts: FAIL {log} has no setup or hold verdict")
            sys.exit(1)
        paths = paths_of(text)
        setup = [path for path in paths if path["side"] == "max"]
        hold = [path for path in paths if path["side"] == "min"]
        header = [f"Flat timing: {flat_level} with its partitions, {mode} mode, {corner} corner ({run_corner})",
                  f"Run folder: {os.path.abspath(arguments.flat)} ({os.path.basename(log)})",
                  f"Commit: {flat_commit}"]
        body = ["Summary (the flat run counts no failing endpoints)", *[f"  {line}" for line in verdicts], "",
                "Worst setup paths, one a path group", *describe(worst_paths(setup)), "",
                "Worst hold paths, one a path group", *describe(worst_paths(hold))]
        write(f"flat_{flat_level}_{mode}_{corner}.txt", header, body)
