#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys

MANIFEST = "manifest.json"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"view manifest: git {' '.join(args)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def write(options):
    faults = []
    entries = []
    for name, kind, source in options.file:
        path = os.path.join(options.dir, name)
        if not os.path.isfile(path):
            faults.append(f"{name} is missing")
            continue
        if os.path.getsize(path) == 0:
            faults.append(f"{name} is empty")
            continue
        digest = sha256(path)
        if kind == "copy":
            if not os.path.isfile(source):
                faults.append(f"{name}: its source {source} is missing")
                continue
            if sha256(source) != digest:
                faults.append(f"{name} differs from its source {source}")
                continue
        entry = {
            "name": name,
            "bytes": os.path.getsize(path),
            "sha256": digest,
            "copied_from" if kind == "copy" else "written_from": source,
        }
        if name in options.note:
            entry["note"] = options.note[name]
        entries.append(entry)
    if not os.path.isfile(options.database):
        faults.append(f"database {options.database} is missing")
    if faults:
        sys.exit(f"view manifest: {options.dir}: " + "; ".join(faults))

    manifest = {
        "level": options.level,
        "revision": options.revision,
        "made_by": options.made_by,
        "commit": git("rev-parse", "HEAD"),
        "tree": "dirty" if git("status", "--porcelain") else "clean",
        "made_utc": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ"),
        "database": {"path": options.database, "sha256": sha256(options.database)},
        "files": entries,
    }
    # Written aside and moved, so that a folder copied by hard links keeps its own manifest.
    target = os.path.join(options.dir, MANIFEST)
    with open(target + ".new", "w") as handle:
        json.dump(manifest, handle, indent=1)
        handle.write("\n")
    os.replace(target + ".new", target)
    print(f"view manifest: {target}, {len(entries)} files, commit {manifest['commit'][:12]} ({manifest['tree']})")


def check(options):
    target = os.path.join(options.dir, MANIFEST)
    if not os.path.isfile(target):
        sys.exit(f"view manifest: {target} is missing")
    with open(target) as handle:
        manifest = json.load(handle)
    listed = {entry["name"]: entry for entry in manifest["files"]}
    expected = [name for name, _, _ in options.file]
    faults = []
    for name in expected:
        path = os.path.join(options.dir, name)
        if name not in listed:
            faults.append(f"{name} is not in the manifest")
        elif not os.path.isfile(path):
            faults.append(f"{name} is missing")
        elif os.path.getsize(path) != listed[name]["bytes"]:
            faults.append(f"{name} has {os.path.getsize(path)} bytes, the manifest {listed[name]['bytes']}")
        elif sha256(path) != listed[name]["sha256"]:
            faults.append(f"{name} does not match its checksum")
    for name in sorted(set(listed) - set(expected)):
        faults.append(f"{name} is listed but not expected")
    for name in sorted(set(os.listdir(options.dir)) - set(expected) - {MANIFEST}):
        faults.append(f"{name} is in the folder but not expected")
    if faults:
        sys.exit(f"view manifest: {options.dir}: " + "; ".join(faults))
    print(f"view manifest: {options.dir}: {len(expected)} files match")


def main():
    parser = argparse.ArgumentParser(description="manifest of one level's hand-off views")
    parser.add_argument("step", choices=["write", "check"])
    parser.add_argument("--dir", required=True, help="folder of the views")
    parser.add_argument("--file", nargs=3, action="append", default=[], metavar=("NAME", "KIND", "SOURCE"),
                        help="a view, copy or written, and the flow file it comes from")
    parser.add_argument("--note", nargs=2, action="append", default=[], metavar=("NAME", "TEXT"))
    parser.add_argument("--level")
    parser.add_argument("--revision")
    parser.add_argument("--made-by")
    parser.add_argument("--database")
    options = parser.parse_args()
    options.note = dict(options.note)
    for name, kind, _ in options.file:
        if kind not in ("copy", "written"):
            parser.error(f"{name}: kind {kind} is neither copy nor written")
    if not options.file:
        parser.error("no view files given")
    if options.step == "write":
        for field in ("level", "revision", "made_by", "database"):
            if not getattr(options, field):
                parser.error(f"write needs --{field.replace('_', '-')}")
        write(options)
    else:
        check(options)


if __name__ == "__main__":
    main()
