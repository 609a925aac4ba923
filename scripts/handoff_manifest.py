#!/usr/bin/env python3
import argparse
import hashlib
import os
import shutil
import sys

# First bytes or words that each kind of view must show, so that a truncated or wrong file is caught
# as well as an empty one.
SIGNATURES = {
    ".gds": (b"\x00\x06\x00\x02", True, "begin with a GDS header record"),
    ".spef": (b"*SPEF", True, "begin with a SPEF header"),
    ".lef": (b"MACRO", False, "hold a MACRO"),
    ".lib": (b"library", False, "hold a library group"),
    ".v": (b"module", False, "hold a module"),
}
SIGNATURE_WINDOW = 1 << 16


class HandoffError(Exception):
    pass


def read_entries(groups):
    entries = []
    for fields in groups:
        if len(fields) < 4:
            raise HandoffError(f"--file takes LEVEL NAME STAGE SOURCE [INPUT ...], got {' '.join(fields)}")
        level, name, stage, source = fields[:4]
        if os.path.isabs(name) or ".." in name.split("/"):
            raise HandoffError(f"{level}: {name} must lie inside the level's folder")
        entries.append({"level": level, "name": name, "stage": stage, "source": source, "inputs": fields[4:]})
    return entries


def expand_folders(entries, problems):
    files = []
    for entry in entries:
        if not os.path.isdir(entry["source"]):
            files.append(entry)
            continue
        names = sorted(name for name in os.listdir(entry["source"])
                       if os.path.isfile(os.path.join(entry["source"], name)))
        if not names:
            problems.append(f"{entry['level']}/{entry['name']}: folder {entry['source']} holds no file")
        for name in names:
            files.append(dict(entry, name=f"{entry['name']}/{name}", source=os.path.join(entry["source"], name)))
    return files


def check_source(entry):
    label = f"{entry['level']}/{entry['name']}"
    source = entry["source"]
    if not os.path.isfile(source):
        return f"{label}: missing {source}"
    if os.path.getsize(source) == 0:
        return f"{label}: empty {source}"
    signature = SIGNATURES.get(os.path.splitext(source)[1])
    if signature:
        with open(source, "rb") as handle:
            head = handle.read(SIGNATURE_WINDOW)
        text, at_start, what = signature
        if not (head.startswith(text) if at_start else text in head):
            return f"{label}: {source} does not {what}"
    for path in entry["inputs"]:
        if os.path.isfile(path) and os.path.getmtime(source) < os.path.getmtime(path):
            return f"{label}: {source} is older than {path}"
    return None


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Copy the hand-off views into one folder per level and "
                                                 "write their manifest.")
    parser.add_argument("--out", required=True, help="hand-off folder")
    parser.add_argument("--manifest", help="manifest file, by default MANIFEST.tsv in the hand-off folder; "
                                           "its rows name each file from the manifest's own folder")
    parser.add_argument("--file", nargs="+", action="append", default=[], metavar="FIELD",
                        help="level, name in the level's folder, stage, source file or folder, and any "
                             "inputs that the source must not be older than")
    arguments = parser.parse_args()

    manifest = arguments.manifest or os.path.join(arguments.out, "MANIFEST.tsv")
    if os.path.exists(manifest):
        os.remove(manifest)

    try:
        entries = read_entries(arguments.file)
    except HandoffError as error:
        print(f"HANDOFF FAIL {error}")
        return 2
    if not entries:
        print("HANDOFF FAIL no view listed")
        return 1

    # CHECK EVERY SOURCE FIRST
    problems = []
    inputs = sorted({path for entry in entries for path in entry["inputs"]})
    problems += [f"missing input {path}" for path in inputs if not os.path.isfile(path)]
    files = expand_folders(entries, problems)
    problems += [problem for problem in map(check_source, files) if problem]
    targets = [(entry["level"], entry["name"]) for entry in files]
    problems += [f"{level}/{name}: listed twice" for level, name in sorted(set(targets))
                 if targets.count((level, name)) > 1]

    # REMOVE THE EARLIER HAND-OFF
    # Removed whether or not this one passes, so that no folder mixes the views of two runs. A level
    # folder that holds a source (with the hand-off folder set to build/, say) is never removed.
    levels = sorted({entry["level"] for entry in entries})
    for level in levels:
        folder = os.path.realpath(os.path.join(arguments.out, level))
        inside = [entry["source"] for entry in entries + files
                  if os.path.realpath(entry["source"]) == folder
                  or os.path.realpath(entry["source"]).startswith(folder + os.sep)]
        if inside:
            print(f"HANDOFF FAIL {folder} holds the source {inside[0]} and is not replaced")
            return 1
    for level in levels:
        shutil.rmtree(os.path.join(arguments.out, level), ignore_errors=True)
    if problems:
        for problem in problems:
            print(f"HANDOFF FAIL {problem}")
        print(f"HANDOFF FAIL {len(problems)} problems in {len(files)} listed files; no manifest written")
        return 1

    # COPY
    rows = []
    for entry in files:
        target = os.path.join(arguments.out, entry["level"], entry["name"])
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(entry["source"], target)
        size = os.path.getsize(target)
        if size != os.path.getsize(entry["source"]):
            print(f"HANDOFF FAIL {entry['level']}/{entry['name']}: {entry['source']} changed while it was copied")
            return 1
        rows.append((entry["level"], os.path.relpath(target, os.path.dirname(manifest)), entry["stage"],
                     entry["source"], str(size), checksum(target)))

    # MANIFEST
    # Written under a temporary name, so that a manifest only exists for a complete hand-off.
    os.makedirs(os.path.dirname(manifest), exist_ok=True)
    partial = manifest + ".partial"
    with open(partial, "w") as handle:
        handle.write("level\tfile\tstage\tsource\tbytes\tsha256\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    os.replace(partial, manifest)

    total = sum(int(row[4]) for row in rows)
    for level in sorted({row[0] for row in rows}):
        count = sum(1 for row in rows if row[0] == level)
        print(f"HANDOFF {level}: {count} files")
    print(f"HANDOFF PASS {len(rows)} files, {total / 1e6:.1f} MB, manifest {manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
