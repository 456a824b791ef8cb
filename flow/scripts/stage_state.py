#!/usr/bin/env python3
"""The start state of a stage that rewrites its inputs in place.

The hold sessions rewrite 5_1_grt.odb, and each ECO round rewrites
6_1_fill.odb, 6_1_fill.sdc and 6_final.spef. Run again, such a stage would
start from its own output: after a stop part way, or when one of its scripts
changed. `begin` therefore saves the files the first time the stage starts
and puts them back each later time, so every run of the stage starts from the
same files. The saved copy stands only while it is newer than each --after
file, the outputs of the stages before it that it does not rewrite: once one
of those is written again, the files are taken as they are and saved anew.
With no saved copy, a stage whose --done file is newer than every --after
file has already run on these files, which are then its own output: begin
fails, and the stage before it must run again (a build folder from before
this script).

    stage_state.py begin --dir RESULTS --stage NAME --done FILE --after FILE... -- FILE...
"""
import argparse
import shutil
import sys
from pathlib import Path


def begin(folder, stage, done, after, names):
    saved = folder / f"{stage}.start"
    files = [folder / name for name in names]
    upstream = [Path(path) for path in after]
    missing = [str(path) for path in files + upstream if not path.is_file()]
    if missing:
        print(f"stage_state: {stage}: missing {' '.join(missing)}", file=sys.stderr)
        return 1
    if saved.is_dir():
        stamp = saved.stat().st_mtime
        newer = [path.name for path in upstream if path.stat().st_mtime >= stamp]
        complete = all((saved / name).is_file() for name in names)
        if complete and not newer:
            for name in names:
                shutil.copy2(saved / name, folder / name)
            print(f"stage_state: {stage}: {len(names)} files put back as the stage first found them")
            return 0
        reason = f"{', '.join(newer)} written since" if newer else "incomplete"
        print(f"stage_state: {stage}: saved start state dropped ({reason})")
        shutil.rmtree(saved)
    finished = Path(done) if done else None
    if finished is not None and finished.is_file() and \
            all(path.stat().st_mtime < finished.stat().st_mtime for path in upstream):
        print(f"stage_state: {stage}: no saved start state, and the stage has run since "
              f"{', '.join(path.name for path in upstream)}: its files are its own output; "
              "run the stage before it again", file=sys.stderr)
        return 1
    staging = folder / f"{stage}.start.tmp"
    shutil.rmtree(staging, ignore_errors=True)
    staging.mkdir()
    for path in files:
        shutil.copy2(path, staging / path.name)
    staging.rename(saved)
    print(f"stage_state: {stage}: {len(names)} files saved as the stage's start state")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["begin"])
    parser.add_argument("--dir", required=True, help="the results folder that holds the files")
    parser.add_argument("--stage", required=True, help="the stage's name")
    parser.add_argument("--done", help="the file that the stage writes when it ends")
    parser.add_argument("--after", nargs="*", default=[], help="outputs of earlier stages")
    parser.add_argument("files", nargs="+", help="files in --dir that the stage rewrites")
    args = parser.parse_args()
    return begin(Path(args.dir), args.stage, args.done, args.after, args.files)


if __name__ == "__main__":
    sys.exit(main())
