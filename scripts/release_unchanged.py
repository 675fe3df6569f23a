#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import json
import os
import re
import shlex
import struct
import subprocess
import sys
import tomllib
from dataclasses import dataclass, field
from datetime import datetime
from pathlib import Path

MANIFESTS = Path("runs/released")


@dataclass
class Release:
    number: str
    config: str
    commit: str
    run: str
    routed: str
    copy: tuple = ()
    records: dict = field(default_factory=dict)


# EARLIER RELEASES
# The commit that each release run built, the routed netlist that the project's
# checks and faults read, the sources of the RTL copy behind a built design
# file, and the sums that a release run recorded. Release 1.0's hand-off
# manifest of r11_release was not kept; r14_release signed 1.0 off again at
# 0925fc1 and kept both releases' manifests.
# A GDS holds the time it was written, in its library and in every structure,
# so a sum is taken with those dates set: to the time at which the release run
# wrote it where the run recorded its sum, else to zero. r14_release's times
# were found by trying every second from commit 0925fc1 (22:49:14) to the
# hand-off of 1.1 (23:08:53); the sum checks them on every run.
# Releases 1.2.1 and 1.3 are not listed: releases 1.2.2 and 1.3.1 take their
# build folders and configurations, so they rebuild only at their release
# commits, d9b1705 and 4e700b5.
HANDOFF_1_0 = "runs/r14_release/handoff_1_0.MANIFEST"
HANDOFF_1_1 = "runs/r14_release/handoff_1_1.MANIFEST"
RELEASES = {
    "sic": Release(
        "1.0", "signoff/sic.toml", "b74daac", "r11_release", "build/checks/netlist.v",
        records={"build/flow/10_eco.odb": (HANDOFF_1_0, "layout"),
                 "build/flow/10_eco.gds": (HANDOFF_1_0, "sic.gds", "2026-12-20T22:59:43"),
                 "build/checks/netlist.v": (HANDOFF_1_0, "sic.v")}),
    "sic_macro_gating": Release(
        "1.1", "signoff/sic_macro_gating.toml", "0925fc1", "r14_release",
        "build/eco/macro_gating/checks/netlist.v", ("design.json", "eco/macro_gating.patch"),
        records={"build/eco/macro_gating/2_repair.odb": (HANDOFF_1_1, "layout"),
                 "build/eco/macro_gating/2_repair.gds": (HANDOFF_1_1, "sic.gds", "2026-12-20T23:04:38"),
                 "build/eco/macro_gating/checks/netlist.v": (HANDOFF_1_1, "sic.v")}),
}

# Keys whose strings name files, in a sign-off configuration and in a design
# file. Commands are split into words, and NAME=PATH words give their path.
CONFIG_KEYS = {"include", "design", "synth", "def", "gds", "odb", "lef", "lib", "extra_lib", "rcx", "model",
               "netlist", "sdc", "patch", "build", "command", "needs", "start", "committed", "built", "models"}
DESIGN_KEYS = {"files", "inc", "data", "verilog", "model", "config", "sdc"}

# The design file's specification and documents are named only to exist: the
# design check reads no more of them, and the specification gains a section
# with every release.
DOCUMENT_KEYS = {"spec", "documents"}


def fail(message):
    print(f"released-unchanged: FAIL: {message}")
    sys.exit(1)


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode:
        fail(f"git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout


def expand(text, variables):
    return re.sub(r"\$(\w+)", lambda m: variables.get(m.group(1), m.group(0)), text)


def load_config(path):
    """The configuration with its included files, and the files it includes."""
    if not Path(path).is_file():
        fail(f"{path} is missing")
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    includes = config.get("include", [])
    return config, [includes] if isinstance(includes, str) else includes


def strings(node, keys, key=None):
    """(key, string) of every string under the given keys, at any depth."""
    if isinstance(node, dict):
        for name, value in node.items():
            yield from strings(value, keys, name)
    elif isinstance(node, list):
        for value in node:
            yield from strings(value, keys, key)
    elif isinstance(node, str) and key in keys:
        yield key, node


def paths_in(text, tracked):
    """Tracked files and folders that a path or a command names; built files are left out."""
    try:
        words = shlex.split(text)
    except ValueError:
        words = text.split()
    found = set()
    for word in words:
        for part in word.split("="):
            part = part.rstrip("/")
            if not part or part.startswith(("build/", "/", "-")):
                continue
            if any(mark in part for mark in "*?["):
                found.update(name for name in tracked if fnmatch.fnmatchcase(name, part))
            elif part in tracked or ("/" in part and any(name.startswith(part + "/") for name in tracked)):
                found.add(part)
    return found


# SOURCES
def named_sources(name, release, tracked):
    """Files and folders that the release's configuration and design file name,
    and the documents among them, which are not compared."""
    named, documents = {release.config}, set()
    config, includes = load_config(release.config)
    variables = config.get("vars", {})
    for include in includes:
        included, _ = load_config(include)
        for _, text in strings(included, CONFIG_KEYS):
            named |= paths_in(expand(text, variables), tracked)
    for _, text in strings(config, CONFIG_KEYS):
        named |= paths_in(expand(text, variables), tracked)

    design = expand(config.get("design", ""), variables)
    if design.startswith("build/"):
        if not release.copy:
            fail(f"{release.config}: the design file {design} is built, and no sources are known for it")
        sources = release.copy
    else:
        sources = (design,)
    for source in sources:
        if source not in tracked:
            fail(f"{release.config}: {source} is not in the repository")
        named.add(source)
        if not source.endswith(".json"):
            continue
        with open(source) as handle:
            design_file = json.load(handle)
        for key, text in strings(design_file, DESIGN_KEYS | DOCUMENT_KEYS):
            (documents if key in DOCUMENT_KEYS else named).update(paths_in(text, tracked))
    return sorted(named - documents), sorted(documents)


# A constraint file whose commands are those of the release commit, with only
# comment lines changed, constrains as it did. Sign-off reads comments only for
# the reason beside each exception, so every command that had a comment right
# above it must keep one.
def constraint_commands(text):
    lines = text.splitlines()
    commands, commented = [], []
    for number, line in enumerate(lines):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            if number and lines[number - 1].rstrip().endswith("\\"):
                return None, None
            continue
        commands.append(stripped)
        commented.append(number > 0 and lines[number - 1].strip().startswith("#"))
    return commands, commented


def comments_only(path, commit):
    if not path.endswith(".sdc"):
        return False
    then_commands, then_commented = constraint_commands(git("show", f"{commit}:{path}"))
    now_commands, now_commented = constraint_commands(Path(path).read_text())
    if then_commands is None or now_commands is None or then_commands != now_commands:
        return False
    return all(now or not then for then, now in zip(then_commented, now_commented))


def check_sources(name, release):
    git("rev-parse", "--verify", "--quiet", f"{release.commit}^{{commit}}")
    record = Path(f"runs/{release.run}.rst")
    if not record.is_file() or release.commit not in record.read_text():
        fail(f"release {release.number}: runs/{release.run}.rst does not name commit {release.commit}")
    tracked = set(git("ls-files").split("\n")) | set(git("ls-tree", "-r", "--name-only", release.commit).split("\n"))
    tracked.discard("")
    named, documents = named_sources(name, release, tracked)
    exact = {path for path in named if path in tracked}
    then = set(git("ls-tree", "-r", "--name-only", release.commit, "--", *named).split("\n")) - {""}

    changed, added, commented = [], [], []
    for line in git("diff", "--name-status", "--no-renames", release.commit, "--", *named).splitlines():
        status, path = line.split("\t", 1)
        if status == "A" and path not in exact:
            added.append(path)
        elif status == "M" and comments_only(path, release.commit):
            commented.append(path)
        else:
            changed.append(f"{status} {path}")
    for path in git("ls-files", "--others", "--exclude-standard", "--", *named).splitlines():
        changed.append(f"? {path}")

    print(f"released-unchanged: release {release.number} ({release.config}) sources against {release.commit}, "
          f"the commit of its release run {release.run}")
    for entry in changed:
        status, path = entry.split(" ", 1)
        what = {"M": "", "D": " (removed)", "A": " (added, not in the release)", "?": " (untracked)"}.get(status, f" ({status})")
        print(f"  CHANGED     {path}{what}")
        if status == "M":
            lines = [line for line in git("diff", "-U0", release.commit, "--", path).splitlines()
                     if line[:1] in "+-" and not line.startswith(("+++", "---"))]
            for line in lines[:6]:
                print(f"              {line}")
            if len(lines) > 6:
                print(f"              ({len(lines) - 6} more lines)")
    for path in commented:
        print(f"  COMMENTS    {path}: only comment lines differ, its commands and their comments' places are "
              f"those of {release.commit}")
    groups = {}
    for path in added:
        folder = next(n for n in named if path.startswith(n + "/"))
        member = path[len(folder) + 1:].split("/")[0]
        groups.setdefault(folder, {}).setdefault(member, 0)
        groups[folder][member] += 1
    for folder, members in groups.items():
        listed = ", ".join(f"{member} ({count} files)" for member, count in sorted(members.items()))
        print(f"  added       in {folder} since {release.commit}: {listed}; the release's files there are unchanged")
    for path in documents:
        moved = "changed" if git("diff", "--name-only", release.commit, "--", path).strip() else "unchanged"
        present = "present" if Path(path).is_file() else "MISSING"
        print(f"  document    {path}, {present}, not compared ({moved} since {release.commit}): the design file "
              f"names it, and sign-off checks only that it exists")
        if present == "MISSING":
            changed.append(f"D {path}")
    if changed:
        print(f"released-unchanged: FAIL release {release.number}: {len(changed)} of the {len(then)} named files "
              f"differ from {release.commit}; a changed release is signed off whole by make signoff-all")
        return False
    print(f"released-unchanged: PASS release {release.number}: the {len(then)} files that {release.config} and its "
          f"design file name are unchanged since {release.commit}"
          + (f", {len(commented)} of them in commands with changed comments" if commented else "")
          + (f"; {len(added)} files added in named folders" if added else ""))
    return True


# BUILT FILES
def built_files(release):
    config, _ = load_config(release.config)
    variables = config.get("vars", {})
    files = {expand(path, variables) for path in config.get("files", {}).values()}
    files.add(release.routed)
    files |= set(release.records)
    design = expand(config.get("design", ""), variables)
    if design.startswith("build/"):
        files.add(design)
    return sorted(files)


GDS_DATES = {0x0102, 0x0502}


def gds_dates(data, written):
    """The GDS with the dates of its library and structures set to written, or to zero."""
    if written:
        when = datetime.fromisoformat(written)
        stamp = struct.pack(">6H", when.year, when.month, when.day, when.hour, when.minute, when.second) * 2
    else:
        stamp = bytes(24)
    view, offset, found = memoryview(data), 0, 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", view, offset)
        if length < 4:
            break
        if kind in GDS_DATES and length == 28:
            data[offset + 4:offset + 28] = stamp
            found += 1
        offset += length
    view.release()
    if not found:
        fail("a GDS file has no library date")
    return data


def file_sum(path, written=None):
    with open(path, "rb") as handle:
        data = bytearray(handle.read())
    if path.endswith(".gds"):
        data = gds_dates(data, written)
    return hashlib.sha256(data).hexdigest()


def recorded(path, release):
    """(digits, run, where, written) that a release run recorded for the file."""
    record, key, *written = release.records[path]
    written = written[0] if written else None
    text = Path(record).read_text() if Path(record).is_file() else ""
    if record.endswith(".MANIFEST"):
        run = re.search(r"^run: (\S+)$", text, re.M)
        if key == "layout":
            match = re.search(rf"^layout: ([0-9a-f]{{64}})  {re.escape(path)}$", text, re.M)
        else:
            match = re.search(rf"^([0-9a-f]{{64}})  {re.escape(key)}$", text, re.M)
        where = f"{record}, {key}"
    else:
        run = re.search(r"^(r\d+_\w+):", text, re.M)
        match = re.search(rf"{re.escape(key)}\s+\(``([0-9a-f]{{8,64}})\.\.\.``\)", text)
        where = f"{record}, the {key}'s first digits"
    if not run or not match:
        fail(f"{record} gives no sum for {path} ({key})")
    if written:
        where += f", dates set to {written}"
    return match.group(1), run.group(1), where, written


def read_manifest(name):
    path = MANIFESTS / f"{name}.sha256"
    entries = {}
    if path.is_file():
        for line in path.read_text().splitlines():
            if line.startswith("#") or not line.strip():
                continue
            digits, file, origin = line.split("  ", 2)
            entries[file] = (digits, origin)
    return path, entries


def check_sums(name, release):
    manifest, entries = read_manifest(name)
    print(f"released-unchanged: release {release.number} ({release.config}) built files against {manifest}")
    if not entries:
        print(f"  FAIL        {manifest} is missing or empty")
        return False
    failures, from_runs, first = 0, set(), set()
    files = built_files(release)
    for path in sorted(set(entries) - set(files)):
        print(f"  FAIL        {path}: in {manifest}, but {release.config} no longer reads it")
        failures += 1
    for path in files:
        if not Path(path).is_file():
            print(f"  FAIL        {path} is missing")
            failures += 1
            continue
        if path not in entries:
            print(f"  FAIL        {path}: no recorded sum, neither a release run's nor in {manifest}")
            failures += 1
            continue
        digits, origin = entries[path]
        if path in release.records:
            record, run, where, written = recorded(path, release)
            actual = file_sum(path, written)
            if not digits.startswith(record):
                print(f"  FAIL        {path}: {manifest} gives {digits[:16]}, {run} recorded {record[:16]} ({where})")
                failures += 1
                continue
            if not actual.startswith(record):
                print(f"  FAIL        {path} is {actual[:16]}, {run} recorded {record[:16]} ({where})")
                failures += 1
                continue
            whole = ""
            if len(record) < 64:
                whole = f"; {run} recorded {len(record)} digits only, and the whole sum equals the one " \
                        f"{origin.split(';')[0]}"
                if actual != digits:
                    print(f"  FAIL        {path} is {actual[:16]}, {origin.split(';')[0]} as {digits[:16]}")
                    failures += 1
                    continue
            print(f"  {run:<11} {path} {actual[:16]} equals {run}'s sum ({where}){whole}")
            from_runs.add(run)
            continue
        actual = file_sum(path)
        if actual != digits:
            print(f"  FAIL        {path} is {actual[:16]}, {origin} as {digits[:16]}")
            failures += 1
            continue
        print(f"  first       {path} {actual[:16]} equals the sum {origin}; no release run recorded it")
        first.add(path)
    if failures:
        print(f"released-unchanged: FAIL release {release.number}: {failures} of {len(files)} built files differ "
              f"or have no recorded sum")
        return False
    runs = " and ".join(sorted(from_runs)) or "no release run"
    print(f"released-unchanged: PASS release {release.number}: {len(files) - len(first)} of {len(files)} sums "
          f"equal {runs}'s, {len(first)} equal sums first recorded after the release run")
    return True


def write_sums(name, release):
    if git("status", "--porcelain", "--untracked-files=no").strip():
        fail("the tree has uncommitted changes; first sums are recorded only on a committed tree")
    commit = git("rev-parse", "--short=7", "HEAD").strip()
    manifest, entries = read_manifest(name)
    lines = []
    for path in built_files(release):
        if not Path(path).is_file():
            fail(f"{path} is missing")
        origin = f"first recorded at commit {commit}"
        if path.endswith(".gds"):
            origin += ", with the GDS's dates set to zero"
        actual = file_sum(path)
        if path in release.records:
            record, run, where, written = recorded(path, release)
            actual = file_sum(path, written)
            if not actual.startswith(record):
                fail(f"{path} is {actual[:16]}, {run} recorded {record[:16]} ({where}); nothing written")
            if len(record) == 64:
                origin = f"{run}, {where}"
            else:
                origin += f"; {run} recorded its first {len(record)} digits"
        if path in entries and origin.startswith("first recorded"):
            if entries[path][0] != actual:
                fail(f"{path} is {actual[:16]}, {entries[path][1]} as {entries[path][0][:16]}; nothing written")
            origin = entries[path][1]
        lines.append(f"{actual}  {path}  {origin}")
    manifest.parent.mkdir(parents=True, exist_ok=True)
    manifest.write_text(
        f"# Release {release.number} ({release.config}): sums of the built files that its sign-off reads,\n"
        f"# generated by scripts/release_unchanged.py write; checked by make released-sums.\n"
        + "\n".join(lines) + "\n")
    print(f"released-unchanged: wrote {manifest}, {len(lines)} sums")
    return True


def main():
    parser = argparse.ArgumentParser(description="Show that earlier releases are unchanged.")
    parser.add_argument("mode", choices=["sources", "sums", "write"])
    parser.add_argument("names", nargs="*", default=list(RELEASES), help="configuration names")
    args = parser.parse_args()
    os.chdir(git("rev-parse", "--show-toplevel").strip())
    unknown = [name for name in args.names if name not in RELEASES]
    if unknown:
        fail(f"no earlier release is signed off by {' '.join(unknown)}; known: {' '.join(RELEASES)}")
    action = {"sources": check_sources, "sums": check_sums, "write": write_sums}[args.mode]
    results = [action(name, RELEASES[name]) for name in args.names]
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
