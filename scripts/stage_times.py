#!/usr/bin/env python3
"""Wall time and peak memory of each flow stage.

Reads build/LEVEL/logs/STAGE.seconds (wall time, written by the flow's
stage rule) and STAGE.time (peak resident memory in kB, written by GNU time)
for each level named on the command line, and prints one CSV row a stage:
level, stage, wall time in seconds, peak memory in GB. A stage whose log
exists without a .seconds file did not finish and is printed with empty
figures and the note 'not finished'. Exits 1 if a level has no logs folder.
"""
import os
import sys


def rows(build, level):
    logs = os.path.join(build, level, "logs")
    if not os.path.isdir(logs):
        raise SystemExit(f"stage_times: no logs folder {logs}")
    stages = sorted({name.rsplit(".", 1)[0] for name in os.listdir(logs)
                     if name.endswith((".log", ".seconds"))},
                    key=lambda stage: os.path.getmtime(os.path.join(logs, stage + ".log"))
                    if os.path.exists(os.path.join(logs, stage + ".log")) else 0)
    for stage in stages:
        seconds_file = os.path.join(logs, stage + ".seconds")
        time_file = os.path.join(logs, stage + ".time")
        if not os.path.exists(seconds_file):
            yield level, stage, "", "", "not finished"
            continue
        seconds = open(seconds_file).read().strip()
        peak = ""
        if os.path.exists(time_file):
            lines = [line for line in open(time_file).read().split() if line.isdigit()]
            if lines:
                peak = f"{int(lines[-1]) / 1024 / 1024:.1f}"
        yield level, stage, seconds, peak, ""


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: stage_times.py BUILD LEVEL...")
    build = sys.argv[1]
    print("level,stage,seconds,peak_gb,note")
    for level in sys.argv[2:]:
        for row in rows(build, level):
            print(",".join(row))


if __name__ == "__main__":
    main()
