# Hand-off manifest

import hashlib
import os
import subprocess
import sys

handoff = sys.argv[1]
steps = os.path.join(handoff, "logs", "steps.tsv")


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout.rstrip("\n")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Read the commands that made each file or folder, in the order they ran
made = {}
for line in open(steps):
    path, command = line.rstrip("\n").split("\t", 1)
    made.setdefault(path.rstrip("/"), []).append(command)

# Find the command behind every file: its own, its folder's, or, for a log, its view's
rows = []
orphans = []
for folder, _, names in sorted(os.walk(handoff)):
    for name in sorted(names):
        path = os.path.relpath(os.path.join(folder, name), handoff)
        if path == "MANIFEST":
            continue
        owner = next((key for key in (path, os.path.dirname(path)) if key in made), None)
        if owner is None and path.startswith("logs/") and path.endswith(".log"):
            owner = next((key for key in made if os.path.basename(key) == name[:-len(".log")]), None)
        if path == "logs/steps.tsv":
            command = "scripts/handoff_step.sh, one line for each command above"
        elif owner is None:
            orphans.append(path)
            continue
        else:
            command = " && ".join(made[owner])
            if owner != path:
                command = f"output of: {command}"
        full = os.path.join(handoff, path)
        rows.append((path, os.path.getsize(full), sha256(full), command))
if orphans:
    print(f"handoff_manifest: FAIL {len(orphans)} files without a command: {' '.join(orphans[:5])}")
    sys.exit(1)

# Write the manifest
commit = git("rev-parse", "HEAD")
changed = git("status", "--porcelain", "--untracked-files=no").splitlines()
with open(os.path.join(handoff, "MANIFEST"), "w") as handle:
    handle.write("# Noumea-DLE hand-off views, written by scripts/handoff_manifest.py\n")
    handle.write(f"commit {commit}" + (f" with {len(changed)} changed files: {' '.join(line[3:] for line in changed)}" if changed else "") + "\n")
    handle.write("# file\tbytes\tsha256\tcommand\n")
    for row in rows:
        handle.write("\t".join(str(value) for value in row) + "\n")
print(f"handoff_manifest: {len(rows)} files at commit {commit[:12]}{' with changes' if changed else ''}, written to {handoff}/MANIFEST")
