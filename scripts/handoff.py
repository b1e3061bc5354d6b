#!/usr/bin/env python3
# Hand-off inputs and manifest

import argparse
import hashlib
import json
import os
import subprocess
import sys
from pathlib import Path


def stop(message):
    print(f"handoff: FAIL, {message}", flush=True)
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_report(run):
    path = Path(run) / "report.json"
    if not path.is_file():
        stop(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        stop(f"cannot read {path}: {error}")
    for key in ("verdict", "top", "inputs"):
        if key not in report:
            stop(f"{path} has no {key}")
    return report


def verdict_line(report):
    return f"SIGNOFF {report['verdict']} {report.get('name', report['top'])}"


def recorded(report, level, name):
    # Digests that the run recorded for a file of a level's flow results (.../LEVEL/VARIANT/NAME)
    return {path: digest for path, digest in report["inputs"].items()
            if Path(path).name == name and len(Path(path).parts) >= 3 and Path(path).parts[-3] == level}


def compare_input(report, run, level, folder, name):
    entries = recorded(report, level, name)
    if not entries:
        stop(f"the run {run} records no {name} of {level}")
    if not (Path(folder) / name).is_file():
        stop(f"{Path(folder) / name} is missing")
    actual = sha256(Path(folder) / name)
    for path, digest in entries.items():
        if digest != actual:
            stop(f"{Path(folder) / name} is not the {path} that the run {run} judged")
    print(f"handoff: {level} {name} is the file that {run} judged")


def check(args):
    signed_off = True
    for level, run, folder in args.level:
        report = read_report(run)
        if report["top"] != level:
            stop(f"the run {run} is of {report['top']}, not {level}")
        line = verdict_line(report)
        print(f"handoff: {level} from {run} ({os.path.realpath(run)}): {line}")
        if report["verdict"] != "PASS":
            signed_off = False
            if report["verdict"] == "OPEN" and args.allow_open == "1":
                print(f"handoff: note, {level} is not signed off; written because HANDOFF_ALLOW_OPEN=1")
            else:
                stop(f"the verdict of {run} is not SIGNOFF PASS: {line}")
        for name in ("6_final.odb", "6_final.gds"):
            compare_input(report, run, level, folder, name)
        if level == "baelo_bsa" and args.tile_views:
            for name in ("6_final.gds", "bsa_tile.lef", "bsa_tile_slow.lib", "bsa_tile_typical.lib",
                         "bsa_tile_fast.lib"):
                compare_input(report, run, "bsa_tile", args.tile_views, name)
        netlist = Path(folder) / "6_final.v"
        exported = Path(run) / "layout" / "final.v"
        for path in (netlist, exported):
            if not path.is_file():
                stop(f"{path} is missing")
        if sha256(netlist) != sha256(exported):
            stop(f"{netlist} differs from {exported}, on which the run's parasitics were extracted")
    print(f"handoff: inputs PASS{'' if signed_off else ' (not signed off)'}")


def level_of(relative):
    parts = relative.parts
    if parts[0] in ("bsa_tile", "baelo_bsa"):
        return parts[0]
    if parts[0] == "definitions":
        stem = parts[-1].split(".")[0]
        if stem in ("bsa_tile", "baelo_bsa"):
            return stem
    stop(f"no level for {relative}")


def git(*command):
    return subprocess.run(["git", *command], capture_output=True, text=True, check=True).stdout.strip()


def manifest(args):
    folder = Path(args.folder)
    runs = {}
    signed_off = True
    for level, run in args.run:
        report = read_report(run)
        runs[level] = {
            "folder": run,
            "resolved": os.path.realpath(run),
            "verdict": verdict_line(report),
            "report_sha256": sha256(Path(run) / "report.json"),
        }
        signed_off = signed_off and report["verdict"] == "PASS"
    if not signed_off and args.allow_open != "1":
        stop("a run is not SIGNOFF PASS and HANDOFF_ALLOW_OPEN is not set")

    files = []
    target = folder / "MANIFEST.json"
    for path in sorted(p for p in folder.rglob("*") if p.is_file() and p != target):
        relative = path.relative_to(folder)
        level = level_of(relative)
        if level not in runs:
            stop(f"no run given for {relative}")
        files.append({
            "path": str(relative),
            "level": level,
            "bytes": path.stat().st_size,
            "sha256": sha256(path),
            "run": runs[level]["folder"],
            "verdict": runs[level]["verdict"],
        })
        print(f"handoff: {relative} {path.stat().st_size} bytes")
    if not files:
        stop(f"{folder} holds no files")
    if args.expect:
        written = {entry["path"] for entry in files}
        missing = sorted(set(args.expect) - written)
        extra = sorted(written - set(args.expect))
        for path in missing:
            print(f"handoff: missing {path}")
        for path in extra:
            print(f"handoff: not in the set {path}")
        if missing or extra:
            stop(f"{folder} holds {len(files)} files, {len(missing)} missing and {len(extra)} not in the set of "
                 f"{len(args.expect)}")
        print(f"handoff: the {len(files)} files are the set")

    dirty = bool(git("status", "--porcelain"))
    record = {
        "design": "baelo_bsa",
        "status": "signed off" if signed_off else "not signed off",
        "commit": git("rev-parse", "HEAD"),
        "work_tree_dirty": dirty,
        "runs": runs,
        "files": files,
    }
    target.write_text(json.dumps(record, indent=2) + "\n")
    print(f"handoff: wrote {target}, {len(files)} files, {record['status']}, commit {record['commit'][:7]}"
          f"{' with a dirty work tree' if dirty else ''}")


parser = argparse.ArgumentParser(description="Check the hand-off inputs or write the manifest.")
commands = parser.add_subparsers(dest="command", required=True)
checking = commands.add_parser("check")
checking.add_argument("--allow-open", default="0")
checking.add_argument("--level", nargs=3, action="append", required=True, metavar=("LEVEL", "RUN", "RESULTS"))
checking.add_argument("--tile-views", help="the tile's flow results that the top takes")
writing = commands.add_parser("manifest")
writing.add_argument("folder")
writing.add_argument("--allow-open", default="0")
writing.add_argument("--run", nargs=2, action="append", required=True, metavar=("LEVEL", "RUN"))
writing.add_argument("--expect", nargs="*", default=[], metavar="PATH", help="every file that the set must hold")
args = parser.parse_args()
check(args) if args.command == "check" else manifest(args)
