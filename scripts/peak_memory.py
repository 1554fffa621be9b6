#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import time


def tree_rss_kib(root):
    children = {}
    rss = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/status") as handle:
                fields = dict(line.split(":", 1) for line in handle if ":" in line)
        except OSError:
            continue
        pid = int(entry)
        children.setdefault(int(fields["PPid"]), []).append(pid)
        rss[pid] = int(fields.get("VmRSS", "0 kB").split()[0])
    total = 0
    pending = [root]
    while pending:
        pid = pending.pop()
        total += rss.get(pid, 0)
        pending.extend(children.get(pid, []))
    return total


def available_gib():
    with open("/proc/meminfo") as handle:
        for line in handle:
            if line.startswith("MemAvailable:"):
                return int(line.split()[1]) / 2**20
    raise SystemExit("no MemAvailable in /proc/meminfo")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fit", type=float, metavar="GIB",
                        help="print how many runs of this peak the free memory holds, at least 1 and at most --most")
    parser.add_argument("--most", type=int, default=2)
    parser.add_argument("--record", metavar="FILE", help="file for the peak and the wall time of the command")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()

    if arguments.fit:
        print(max(1, min(arguments.most, int(available_gib() // arguments.fit))))
        return
    if arguments.command[:1] == ["--"]:
        arguments.command = arguments.command[1:]
    if not arguments.command or not arguments.record:
        parser.error("give --record FILE and a command, or --fit GIB")

    # The sum of resident sets over the command's process tree, sampled every second. Pages shared between
    # processes count once for each, so the figure errs high.
    start = time.time()
    process = subprocess.Popen(arguments.command)
    peak = 0
    while process.poll() is None:
        peak = max(peak, tree_rss_kib(process.pid))
        time.sleep(1)
    wall = time.time() - start
    with open(arguments.record, "w") as handle:
        handle.write(f"peak {peak / 2**20:.1f} GiB, wall {wall / 60:.1f} min, exit {process.returncode}: "
                     f"{' '.join(arguments.command)}\n")
    sys.exit(process.returncode)


if __name__ == "__main__":
    main()
