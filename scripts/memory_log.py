"""Log the machine's memory in use, and that of named process trees, while a
command runs.

    python3 scripts/memory_log.py LOG [--every SECONDS] -- COMMAND ...

Runs COMMAND, and every SECONDS (default 10) appends a line to LOG with the
time, the memory in use (MemTotal - MemAvailable, in MB), the resident memory of
COMMAND's own process tree ('target'), and that of each tree within it whose
command line holds 'signoff run CONFIG' (not a shell that starts one), summed
over the tree and named by CONFIG's file name. Processes outside COMMAND's tree
are counted only in the machine's figure. At the end it appends the peak of each
column and the command's length, and exits with the command's status. Resident
memory counts pages shared between processes once for each, so a tree's sum can
exceed what it takes alone; the machine's figure is the one that decides."""

import os
import re
import subprocess
import sys
import time

# A shell that starts a sign-off run holds its command line too; the run's own
# process is the root of its tree.
SHELL = re.compile(r"^(/bin/|/usr/bin/)?(ba)?sh -c ")

def machine_mb():
    fields = {}
    with open("/proc/meminfo") as handle:
        for line in handle:
            name, value = line.split(":", 1)
            fields[name] = int(value.split()[0])
    return (fields["MemTotal"] - fields["MemAvailable"]) // 1024


def processes():
    """(pid, parent, resident MB, command line) of every process that can be read."""
    table = []
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                stat = handle.read()
            with open(f"/proc/{entry}/cmdline", "rb") as handle:
                command = handle.read().replace(b"\0", b" ").decode(errors="replace")
        except OSError:
            continue
        fields = stat[stat.rindex(")") + 2:].split()
        parent, pages = int(fields[1]), int(fields[21])
        table.append((int(entry), parent, pages * os.sysconf("SC_PAGE_SIZE") // 2**20, command))
    return table


def descendants(table, root):
    """The processes below root, root included."""
    children = {}
    for pid, parent, _, _ in table:
        children.setdefault(parent, []).append(pid)
    found, stack = set(), [root]
    while stack:
        node = stack.pop()
        found.add(node)
        stack += children.get(node, [])
    return found


def trees(table, root):
    """Resident MB of root's tree, and of each 'signoff run CONFIG' tree below
    root, by CONFIG's name. A run inside another run counts in the outer one."""
    resident = {pid: mb for pid, _, mb, _ in table}
    parents = {pid: parent for pid, parent, _, _ in table}
    below = descendants(table, root)
    runs = {}
    for pid, _, _, command in table:
        match = re.search(r"signoff run (\S+)", command)
        if pid in below and match and "memory_log" not in command and not SHELL.match(command):
            runs[pid] = os.path.basename(match.group(1)).removesuffix(".toml")
    sums = {}
    for pid, name in runs.items():
        ancestor = parents.get(pid)
        while ancestor in below and ancestor not in runs:
            ancestor = parents.get(ancestor)
        if ancestor in runs:
            continue
        sums[name] = sums.get(name, 0) + sum(resident.get(node, 0) for node in descendants(table, pid))
    return {"target": sum(resident.get(pid, 0) for pid in below), **dict(sorted(sums.items()))}


def main():
    args = sys.argv[1:]
    if len(args) < 3 or "--" not in args:
        sys.exit(__doc__.split("\n\n")[1])
    split = args.index("--")
    options, command = args[:split], args[split + 1:]
    log, every = options[0], 10.0
    if "--every" in options:
        every = float(options[options.index("--every") + 1])
    start = time.time()
    child = subprocess.Popen(command)
    peaks = {"machine": 0}
    with open(log, "a") as handle:
        handle.write(f"# {time.strftime('%Y-%m-%d %H:%M:%S')} memory_log: {' '.join(command)}\n")
        while True:
            status = child.poll()
            used = machine_mb()
            sums = trees(processes(), child.pid)
            peaks["machine"] = max(peaks["machine"], used)
            for name, mb in sums.items():
                peaks[name] = max(peaks.get(name, 0), mb)
            columns = " ".join(f"{name}={mb}" for name, mb in sums.items())
            handle.write(f"{time.strftime('%H:%M:%S')} machine={used} {columns}\n")
            handle.flush()
            if status is not None:
                break
            time.sleep(every)
        length = time.time() - start
        summary = " ".join(f"{name}={mb}" for name, mb in peaks.items())
        handle.write(f"# peak MB: {summary}; {length:.0f} s; exit {status}\n")
    print(f"memory_log: peak MB {summary}; {length:.0f} s; exit {status} (log {log})")
    sys.exit(status)


if __name__ == "__main__":
    main()
