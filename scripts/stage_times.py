#!/usr/bin/env python3
"""Stage wall times of a build"""
import pathlib
import sys


def main():
    build = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow")
    log = build / "stage_times.log"
    if not log.is_file():
        sys.exit(f"stage_times: {log} is missing")
    entries = []
    for number, line in enumerate(log.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2 or not fields[0].isdigit():
            sys.exit(f"stage_times: {log}:{number} cannot be read: {line!r}")
        entries.append((int(fields[0]), fields[1]))
    if not entries:
        sys.exit(f"stage_times: {log} is empty")
    # End the last stage at the newest log
    logs = [path.stat().st_mtime for path in (build / "logs").rglob("*.log")]
    last_end = max([entries[-1][0]] + [int(time) for time in logs])
    total = 0
    print(f"{'stage':28} {'minutes':>8}")
    for index, (start, name) in enumerate(entries):
        end = entries[index + 1][0] if index + 1 < len(entries) else last_end
        if name == "end":
            break
        minutes = (end - start) / 60
        total += end - start
        print(f"{name:28} {minutes:8.1f}")
    print(f"{'total':28} {total / 60:8.1f}")


if __name__ == "__main__":
    main()
