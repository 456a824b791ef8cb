#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import subprocess
import sys
from pathlib import Path

# A fresh checkout dates every source now, so make would rebuild a restored build
# folder from synthesis. After a successful build every output written since
# --since is tagged with the digest of the flow's inputs; before the next build,
# if every output of every level carries the digest of the inputs as they are, the
# inputs are dated back to 2000 so make takes the outputs as up to date. In any
# other case the dates stay and make decides as usual.
INPUT_ROOTS = ["rtl", "flow", "designs", "sim", "mk", "Makefile"]
OLD_DATE = 946684800  # 2000-01-01


def tracked_inputs(repo):
    listed = subprocess.run(["git", "-C", str(repo), "ls-files", "--", *INPUT_ROOTS],
                            check=True, capture_output=True, text=True).stdout.split()
    return sorted(path for path in listed if (repo / path).is_file())


def digest(repo, inputs):
    total = hashlib.sha256()
    for path in inputs:
        total.update(path.encode())
        total.update(hashlib.sha256((repo / path).read_bytes()).digest())
    return total.hexdigest()


def outputs(work, variant):
    # With its modification time, or None for a file that another step of a
    # parallel build removed while the folder was read.
    def dated(path):
        try:
            return path, path.stat().st_mtime
        except FileNotFoundError:
            return path, None

    for folder in ("objects", "results", "logs", "reports"):
        for base in (work / folder).glob(f"*/*/{variant}"):
            for path in base.rglob("*"):
                if path.is_file():
                    yield dated(path)
    for path in work.glob(f"floorplan_{variant}.mk"):
        yield dated(path)


def tags_file(work, variant):
    return work / f"stamps_{variant}.json"


def load_tags(work, variant):
    if tags_file(work, variant).is_file():
        return json.loads(tags_file(work, variant).read_text())
    return {}


def record(work, variant, current, since):
    tags = load_tags(work, variant)
    written = 0
    for path, mtime in outputs(work, variant):
        if mtime is not None and mtime >= since:
            tags[str(path.relative_to(work))] = current
            written += 1
    # Written whole under another name and renamed, so that records of parallel
    # stages never leave a torn file: the last one stands.
    staging = tags_file(work, variant).with_suffix(f".{os.getpid()}.tmp")
    staging.write_text(json.dumps(tags, indent=0, sort_keys=True))
    os.replace(staging, tags_file(work, variant))
    print(f"stage_stamps: {work.name}: {written} outputs tagged {current[:12]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["record", "restore"])
    parser.add_argument("--work", action="append", required=True, help="a level's work folder")
    parser.add_argument("--variant", required=True, help="the flow variant")
    parser.add_argument("--since", type=float, default=0.0, help="start time of the build, for record")
    args = parser.parse_args()
    repo = Path(__file__).resolve().parents[2]
    works = [Path(work) for work in args.work if Path(work).is_dir()]
    inputs = tracked_inputs(repo)
    current = digest(repo, inputs)
    if args.action == "record":
        for work in works:
            record(work, args.variant, current, args.since)
        return 0
    # Inputs are shared by the levels, so they are dated back only when every level agrees.
    verdicts = [(work, restore_check(work, args.variant, current)) for work in works]
    if verdicts and all(ok for _, (ok, _) in verdicts):
        for path in inputs:
            os.utime(repo / path, (OLD_DATE, OLD_DATE))
    for work, (ok, message) in verdicts:
        print(f"stage_stamps: {work.name}: {message}", file=sys.stderr)
    return 0


def restore_check(work, variant, current):
    tags = load_tags(work, variant)
    present = [str(path.relative_to(work)) for path, mtime in outputs(work, variant) if mtime is not None]
    if not present:
        return False, "no outputs"
    stale = [name for name in present if tags.get(name) != current]
    if stale:
        return False, f"{len(stale)} of {len(present)} outputs not built from these inputs"
    return True, f"{len(present)} outputs built from these inputs, inputs dated back"


if __name__ == "__main__":
    sys.exit(main())
