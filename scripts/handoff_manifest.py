#!/usr/bin/env python3
# ===================================================================
# handoff_manifest.py  Run name, file records and manifest of a hand-off
# ===================================================================

import argparse
import hashlib
import os
import subprocess
import sys

COLUMNS = ("file", "target", "commit", "sha256", "estimate", "note")


def run_name(root):
    head = subprocess.run(["git", "-C", root, "rev-parse", "HEAD"], check=True,
                          capture_output=True, text=True).stdout.strip()
    changes = subprocess.run(["git", "-C", root, "status", "--porcelain"], check=True,
                             capture_output=True, text=True).stdout.strip()
    return head + ("-dirty" if changes else "")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def clean(text):
    return " ".join(text.split()) if text else "-"


# ===================================================================
# Commands
# ===================================================================

def start(options):
    os.makedirs(options.handoff, exist_ok=True)
    name = run_name(options.root)
    with open(os.path.join(options.handoff, "run.txt"), "w") as handle:
        handle.write(name + "\n")
    with open(os.path.join(options.handoff, "records.tsv"), "w") as handle:
        handle.write("\t".join(("file", "target", "estimate", "note")) + "\n")
    print("hand-off run %s" % name)


def record(options):
    records = os.path.join(options.handoff, "records.tsv")
    if not os.path.isfile(records):
        sys.exit("handoff_manifest.py: no %s, run 'start' first" % records)
    with open(records, "a") as handle:
        for path in options.files:
            if not os.path.isfile(path):
                sys.exit("handoff_manifest.py: %s was not made" % path)
            relative = os.path.relpath(path, options.handoff)
            handle.write("\t".join((relative, options.target, clean(options.estimate), clean(options.note))) + "\n")


def manifest(options):
    with open(os.path.join(options.handoff, "run.txt")) as handle:
        name = handle.read().strip()
    # A target run again records its files again, and the last record holds
    latest = {}
    with open(os.path.join(options.handoff, "records.tsv")) as handle:
        next(handle)
        for line in handle:
            relative, target, estimate, note = line.rstrip("\n").split("\t")
            latest[relative] = (target, estimate, note)
    rows = []
    for relative, (target, estimate, note) in latest.items():
        path = os.path.join(options.handoff, relative)
        if not os.path.isfile(path):
            sys.exit("handoff_manifest.py: %s is recorded but missing" % relative)
        rows.append((relative, target, name, digest(path), estimate, note))

    recorded = {row[0] for row in rows}
    skip = {"run.txt", "records.tsv", os.path.basename(options.out)}
    stray = []
    for folder, _, files in os.walk(options.handoff):
        for file in files:
            relative = os.path.relpath(os.path.join(folder, file), options.handoff)
            if relative not in recorded and relative not in skip and not relative.startswith("work" + os.sep):
                stray.append(relative)
    if stray:
        sys.exit("handoff_manifest.py: files without a record: %s" % ", ".join(sorted(stray)))

    with open(options.out, "w") as handle:
        handle.write("# Hand-off of run %s\n" % name)
        handle.write("\t".join(COLUMNS) + "\n")
        for row in sorted(rows):
            handle.write("\t".join(row) + "\n")
    estimates = sum(1 for row in rows if row[4] != "-")
    print("manifest %s: %d files, %d estimates, run %s" % (options.out, len(rows), estimates, name))


def main():
    parser = argparse.ArgumentParser(description="Name a hand-off run, record its files and write its manifest.")
    parser.add_argument("--handoff", required=True, help="the hand-off folder")
    commands = parser.add_subparsers(dest="command", required=True)

    starter = commands.add_parser("start")
    starter.add_argument("--root", default=".")

    recorder = commands.add_parser("record")
    recorder.add_argument("--target", required=True, help="make target that made the files")
    recorder.add_argument("--estimate", default="", help="why the files are only an estimate")
    recorder.add_argument("--note", default="")
    recorder.add_argument("files", nargs="+")

    writer = commands.add_parser("manifest")
    writer.add_argument("--out", required=True)

    options = parser.parse_args()
    {"start": start, "record": record, "manifest": manifest}[options.command](options)
    return 0


if __name__ == "__main__":
    sys.exit(main())
