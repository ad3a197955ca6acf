#!/usr/bin/env python3
"""Provenance of a level's hand-off views: the sign-off run they come from, and a manifest of every file."""

import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(root, *words):
    return subprocess.run(["git", "-C", root, *words], check=True, capture_output=True, text=True).stdout.rstrip("\n")


def read_report(run):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        sys.exit(f"handoff_manifest: {path} is missing; the sign-off run has not finished")
    with open(path) as handle:
        return json.load(handle)


def check_run(arguments):
    """Every named file must be one that the sign-off run read, byte for byte."""
    report = read_report(arguments.run)
    read = set(report.get("inputs", {}).values())
    stale = [path for path in arguments.files if sha256(path) not in read]
    for path in stale:
        print(f"handoff_manifest: sign-off run {arguments.run} did not read {path} as it is now")
    if stale:
        sys.exit("handoff_manifest: the sign-off run read other files than those handed over; run sign-off again "
                 "before the hand-off")
    print(f"handoff_manifest: sign-off run {arguments.run} ({report.get('verdict')}) read all {len(arguments.files)} files")


def write(arguments):
    report = read_report(arguments.run)
    sources = {}
    for item in arguments.source:
        name, _, text = item.partition("=")
        sources[name] = text
    names = sorted(name for name in os.listdir(arguments.dir) if name != "MANIFEST.json")
    unexplained = [name for name in names if name not in sources]
    missing = [name for name in sources if name not in names]
    if unexplained or missing:
        sys.exit(f"handoff_manifest: files without a source: {unexplained}; sources without a file: {missing}")

    root = arguments.root
    changed = [line[3:] for line in git(root, "status", "--porcelain", "--untracked-files=no").splitlines()]
    manifest = {
        "level": arguments.level,
        "written_utc": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ"),
        "run": arguments.run_name or None,
        "commit": git(root, "rev-parse", "HEAD"),
        "describe": git(root, "describe", "--always", "--tags", "--dirty"),
        "dirty": bool(changed),
        "changed_files": changed,
        "signoff_run": {
            "folder": os.path.relpath(os.path.abspath(arguments.run), root),
            "name": report.get("name"),
            "verdict": report.get("verdict"),
            "signoff_version": report.get("version"),
        },
        "databases": {os.path.relpath(os.path.abspath(path), root): sha256(path) for path in arguments.database},
        "files": [
            {"name": name, "bytes": os.path.getsize(os.path.join(arguments.dir, name)),
             "sha256": sha256(os.path.join(arguments.dir, name)), "made_from": sources[name]}
            for name in names
        ],
    }
    with open(os.path.join(arguments.dir, "MANIFEST.json"), "w") as handle:
        json.dump(manifest, handle, indent=2)
        handle.write("\n")
    print(f"handoff_manifest: {len(names)} files of {arguments.level} from {manifest['describe']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("check-run", help="the sign-off run read these files as they are now")
    run.add_argument("--run", required=True, help="the sign-off run's folder")
    run.add_argument("files", nargs="+")
    run.set_defaults(handler=check_run)

    manifest = commands.add_parser("write", help="MANIFEST.json of one level's folder")
    manifest.add_argument("--dir", required=True)
    manifest.add_argument("--level", required=True)
    manifest.add_argument("--run", required=True, help="the sign-off run's folder")
    manifest.add_argument("--run-name", default="", help="the project's name for the build, if any")
    manifest.add_argument("--root", required=True, help="the checkout")
    manifest.add_argument("--database", action="append", default=[], help="a routed database the views come from")
    manifest.add_argument("--source", action="append", default=[], metavar="FILE=TEXT",
                          help="what a file of the folder is made from")
    manifest.set_defaults(handler=write)

    arguments = parser.parse_args()
    arguments.handler(arguments)


if __name__ == "__main__":
    main()
