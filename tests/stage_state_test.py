#!/usr/bin/env python3
"""Checks flow/scripts/stage_state.py on a folder of small files.

    stage_state_test.py [SCRIPT]

A stage run again must start from the files it first found, not from what it
wrote; once an earlier stage writes its output again, the files as they are
become the start state; a missing file stops the stage, and so does a
finished stage with no saved state, whose files are its own output. Prints one line a
case and exits 1 if any case fails.
"""
import os
import subprocess
import sys
import tempfile
import time
from pathlib import Path

SCRIPT = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).resolve().parents[1] / "flow/scripts/stage_state.py"
FILES = ["6_1_fill.odb", "6_1_fill.sdc", "6_final.spef"]


def begin(folder, after, done=None):
    finished = ["--done", str(done)] if done else []
    return subprocess.run([sys.executable, str(SCRIPT), "begin", "--dir", str(folder), "--stage", "7_eco_2",
                           *finished, "--after", str(after), "--", *FILES], capture_output=True, text=True)


def dated(path, offset):
    stamp = time.time() + offset
    os.utime(path, (stamp, stamp))


def contents(folder):
    return [(folder / name).read_text() for name in FILES]


def write(folder, tag):
    for name in FILES:
        (folder / name).write_text(f"{name} {tag}\n")


def written_again(path, saved):
    # The earlier output written after the saved state, whatever the file
    # system's resolution: the saved state is dated back instead of the
    # output forward, so that a state saved from now on is the newer.
    dated(saved, -10)
    path.write_text("")


def main():
    failures = 0

    def case(name, ok, detail=""):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail and not ok else ''}")
        failures += 0 if ok else 1

    with tempfile.TemporaryDirectory() as tmp:
        folder = Path(tmp)
        done = folder / "7_eco.done"
        done.write_text("")
        write(folder, "round 1")
        first = begin(folder, done)
        case("first start saves", first.returncode == 0 and (folder / "7_eco_2.start").is_dir(), first.stderr)

        write(folder, "round 2, part written")
        again = begin(folder, done)
        case("second start puts the first start's files back",
             again.returncode == 0 and contents(folder) == [f"{name} round 1\n" for name in FILES],
             f"{again.stdout}{again.stderr}{contents(folder)}")

        write(folder, "round 1 again")
        written_again(done, folder / "7_eco_2.start")
        redone = begin(folder, done)
        case("an earlier stage written again makes the files as they are the start",
             redone.returncode == 0 and contents(folder) == [f"{name} round 1 again\n" for name in FILES],
             f"{redone.stdout}{redone.stderr}{contents(folder)}")
        write(folder, "round 2, part written")
        kept = begin(folder, done)
        case("the new start is put back",
             kept.returncode == 0 and contents(folder) == [f"{name} round 1 again\n" for name in FILES],
             f"{kept.stdout}{kept.stderr}{contents(folder)}")

        (folder / "7_eco_2.start" / FILES[2]).unlink()
        write(folder, "round 1, third")
        partial = begin(folder, done)
        case("an incomplete saved state is taken again from the files",
             partial.returncode == 0 and contents(folder) == [f"{name} round 1, third\n" for name in FILES]
             and all((folder / "7_eco_2.start" / name).is_file() for name in FILES),
             f"{partial.stdout}{partial.stderr}")

        (folder / FILES[0]).unlink()
        missing = begin(folder, done)
        case("a missing file stops the stage", missing.returncode != 0, missing.stdout)

        write(folder, "round 1, fourth")
        done.unlink()
        no_after = begin(folder, done)
        case("a missing earlier output stops the stage", no_after.returncode != 0, no_after.stdout)

    with tempfile.TemporaryDirectory() as tmp:
        folder = Path(tmp)
        previous = folder / "7_eco.done"
        done = folder / "7_eco_2.done"
        previous.write_text("")
        done.write_text("")
        write(folder, "round 2, finished")
        dated(previous, -20)
        dated(done, -10)
        own = begin(folder, previous, done)
        case("a finished stage with no saved state stops the stage",
             own.returncode != 0 and not (folder / "7_eco_2.start").exists(), own.stdout)

        write(folder, "round 1, after round 2")
        dated(previous, -5)
        fresh = begin(folder, previous, done)
        case("an earlier stage written after the finished stage makes the files the start",
             fresh.returncode == 0 and (folder / "7_eco_2.start" / FILES[0]).read_text() == f"{FILES[0]} round 1, after round 2\n",
             f"{fresh.stdout}{fresh.stderr}")

    print(f"stage_state_test: {'FAIL' if failures else 'PASS'}, {failures} of 9 cases failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
