#!/usr/bin/env python3
import argparse
import csv
import hashlib
import itertools
import json
import os
import re
import shutil
import subprocess
import sys

RECORDED = "runs/signoff.csv"


def fail(text):
    print(f"FAIL handoff: {text}")
    sys.exit(1)


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# checksums with the dates that a rebuild of the same view changes masked:
# a GDS file's library and cell dates, and a SPEF file's *DATE line
def dateless(path):
    if path.endswith(".spef"):
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for line in stream:
                digest.update(b"*DATE\n" if line.startswith(b"*DATE") else line)
        return digest.hexdigest()
    return gds_content(path)


def gds_content(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        kind = data[position + 2:position + 4]
        if length < 4 or position + length > len(data):
            fail(f"{path} has an unreadable GDS record at byte {position}")
        record = data[position:position + length]
        if kind in (b"\x01\x02", b"\x05\x02"):
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        position += length
        if kind == b"\x04\x00":
            break
    return digest.hexdigest()


# views of an earlier hand-off, by name
def earlier_views(path, contents):
    found = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 3 and "/" in words[0] and re.fullmatch(r"[0-9a-f]{64}", words[1]):
                found[words[0]] = (words[1], None)
    for line in open(contents) if contents else []:
        words = line.split()
        if len(words) == 2 and words[0] in found:
            found[words[0]] = (found[words[0]][0], words[1])
    return found


# every view of an earlier release's manifest against a hand-off written
# again: equal, equal once the dates of a GDS or SPEF header are masked, or
# for a report of which the release kept a copy, equal but for run time
def compare(args):
    earlier = earlier_views(args.earlier, args.earlier_dateless)
    if not earlier:
        fail(f"{args.earlier} lists no view")
    recorded = dict(pairs(args.recorded, "recorded report"))
    skipped = dict(pairs(args.not_compared, "view not compared"))
    lines = []
    differ = []
    for view, (content, masked) in sorted(earlier.items()):
        path = os.path.join(args.out, view)
        if view in skipped:
            lines.append(f"{view} not compared: {skipped[view]}")
            continue
        if not os.path.isfile(path):
            differ.append(view)
            lines.append(f"{view} missing")
            continue
        if checksum(path) == content:
            lines.append(f"{view} equal")
        elif masked and dateless(path) == masked:
            lines.append(f"{view} equal but for the dates in its header")
        elif view in recorded and checksum(recorded[view]) == content:
            kept = [line for line in open(recorded[view]) if not line.startswith("run time ")]
            written = [line for line in open(path) if not line.startswith("run time ")]
            if kept == written:
                lines.append(f"{view} equal but for its run-time lines")
            else:
                differ.append(view)
                lines.append(f"{view} differs")
        else:
            differ.append(view)
            lines.append(f"{view} differs")
    lines.append(f"{len(earlier) - len(differ) - len(skipped)} of {len(earlier)} views as in {args.earlier}, "
                 f"{len(skipped)} not compared")
    if differ:
        for line in lines:
            print(f"handoff: {line}")
        fail(f"{', '.join(differ)} differ from {args.earlier}")
    return lines


def pairs(entries, what):
    found = []
    for entry in entries or []:
        view, separator, source = entry.partition("=")
        if not separator or not view or not source:
            fail(f"unparsed {what} '{entry}'")
        found.append((view, source))
    return found


# sign-off runs by level, with their verdicts and recorded inputs
def runs(entries):
    found = {}
    for level, folder in pairs(entries, "run"):
        report = os.path.join(folder, "report.json")
        if not os.path.isfile(report):
            fail(f"no sign-off report {report}")
        with open(report) as stream:
            data = json.load(stream)
        if "verdict" not in data or "inputs" not in data:
            fail(f"{report} has no verdict or inputs")
        found[level] = (folder, data["verdict"], data["inputs"], checksum(report))
    return found


# records give paths from the repository root. build/ is a link to a cache
# folder, and a path through its real folder is given as build/ again. Runs
# made in another clone are read with that clone's root and build/ as well.
def places(root=None, build=None):
    here = git("rev-parse", "--show-toplevel").strip()
    found = []
    for top, real in ((root, build), (here, None)):
        if top or real:
            top = os.path.abspath(top or here)
            found.append((top, os.path.abspath(real or os.path.realpath(os.path.join(top, "build")))))
    return found


def shown(path, where):
    absolute = os.path.abspath(path)
    for root, build in where:
        for folder, name in ((build, "build"), (os.path.join(root, "build"), "build"), (root, ".")):
            if absolute == folder or absolute.startswith(folder + os.sep):
                return os.path.normpath(os.path.join(name, os.path.relpath(absolute, folder)))
    return absolute


# the same in a text, such as sign-off's notes. The relative form of the
# real build/ goes first, since the absolute one is part of it.
def unplaced(text, where):
    for root, build in where:
        for prefix, name in ((os.path.relpath(build, root), "build"), (build, "build"), (root + "/", ""), (root, ".")):
            text = re.sub(r"(?<![\w.-])" + re.escape(prefix) + (r"(?![\w.-])" if name else ""), name, text)
    return text


def present(source):
    if not os.path.isfile(source):
        fail(f"{source} is missing")
    if os.path.getsize(source) == 0:
        fail(f"{source} is empty")


# runs that recorded a source
# a source that a run recorded under its path with another checksum is not
# the one that was signed off, and stops the hand-off
def provenance(source, signed, where):
    present(source)
    digest = checksum(source)
    path = shown(source, where)
    recorded = []
    for level, (folder, _, inputs, _) in signed.items():
        if inputs.get(path, digest) != digest:
            fail(f"{source} changed since the sign-off run {folder} recorded it")
        if digest in inputs.values():
            recorded.append(folder)
    return digest, recorded


# abstract without antenna lines
def abstract(path):
    present(path)
    try:
        with open(path, encoding="ascii") as stream:
            lines = [(number, line.rstrip("\n")) for number, line in enumerate(stream, 1)
                     if not re.match(r"\s*ANTENNA", line)]
    except (OSError, UnicodeDecodeError) as error:
        fail(f"{path} is unreadable: {error}")
    keywords = {line.split()[0] for _, line in lines if line.split()}
    for keyword in ("MACRO", "SIZE", "PIN"):
        if keyword not in keywords:
            fail(f"{path} is no abstract, it has no {keyword} statement")
    return lines


# abstracts of a drop-in, equal but for antenna areas
# each reference is checked against the earlier manifest first, so that a
# rebuilt or stale folder cannot stand in for the earlier release
def footprints(args, where):
    compared = []
    if not args.same_footprint:
        return compared
    if not args.earlier:
        fail("--same-footprint needs --earlier")
    earlier = earlier_views(args.earlier, None)
    for view, reference in pairs(args.same_footprint, "footprint"):
        if view not in earlier:
            fail(f"{view} is not in {args.earlier}")
        present(reference)
        if checksum(reference) != earlier[view][0]:
            fail(f"{reference} is not the {view} of {args.earlier}")
        lines = abstract(os.path.join(args.out, view))
        reference_lines = abstract(reference)
        end = (None, None)
        for (number, line), (reference_number, reference_line) in itertools.zip_longest(lines, reference_lines, fillvalue=end):
            if line != reference_line:
                found = f"line {number} '{line}'" if number else "the end of the file"
                expected = f"line {reference_number} '{reference_line}'" if reference_number else "the end of the file"
                fail(f"{view} differs from {reference} beyond its antenna lines, first at {found} against {expected}")
        compared.append(f"{view} equal to {args.earlier} but for its antenna lines, "
                        f"compared with {shown(reference, where)}")
    return compared


def copy(args, signed, where):
    for view, source in pairs(args.copy, "copy") + pairs(args.written, "source"):
        provenance(source, signed, where)
    for view, source in pairs(args.copy, "copy"):
        target = os.path.join(args.out, view)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)
    print(f"handoff: {len(args.copy or [])} views copied into {args.out}")


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(words)} stopped: {result.stderr.strip()}")
    return result.stdout


def manifest(args, signed, where):
    rows = []
    for kind, entries in (("copy", args.copy), ("written", args.written)):
        for view, source in pairs(entries, kind):
            target = os.path.join(args.out, view)
            if not os.path.isfile(target):
                fail(f"{view} is missing from {args.out}")
            if os.path.getsize(target) == 0:
                fail(f"{view} in {args.out} is empty")
            if view.endswith(".sdc"):
                with open(target) as stream:
                    for number, line in enumerate(stream, 1):
                        if re.match(r"\s*source\b", line):
                            fail(f"{view} line {number} sources another file")
            _, recorded = provenance(source, signed, where)
            level = view.split("/")[0]
            if level not in signed:
                fail(f"no sign-off run given for {view}")
            run = ",".join(shown(folder, where) for folder in recorded or [signed[level][0]])
            origin = shown(source, where)
            if kind == "written":
                origin = f"written from {origin}"
            state = "source recorded by sign-off" if recorded else "source not recorded by sign-off"
            rows.append((view, checksum(target), os.path.getsize(target), run, origin, state))

    listed = {row[0] for row in rows}
    for folder, _, names in os.walk(args.out):
        for name in names:
            view = os.path.relpath(os.path.join(folder, name), args.out)
            if view != "MANIFEST" and not view.startswith("logs/") and view not in listed:
                fail(f"{view} in {args.out} is not a listed view")

    # views that must equal an earlier release's
    compared = []
    if args.same:
        if not args.earlier:
            fail("--same needs --earlier")
        earlier = earlier_views(args.earlier, args.earlier_dateless)
        for view, digest, _, _, _, _ in sorted(rows):
            if not any(view.startswith(prefix) for prefix in args.same):
                continue
            if view not in earlier:
                fail(f"{view} is not in {args.earlier}")
            old_digest, old_content = earlier[view]
            if digest == old_digest:
                compared.append(f"{view} equal to {args.earlier}")
            elif view.endswith((".gds", ".spef")) and old_content \
                    and dateless(os.path.join(args.out, view)) == old_content:
                compared.append(f"{view} equal to {args.earlier} but for the dates in its headers")
            else:
                fail(f"{view} differs from {args.earlier}")
    compared += footprints(args, where)

    commit = git("rev-parse", "HEAD").strip()
    changes = git("status", "--porcelain", "--untracked-files=no").strip()
    lines = [f"release {args.release}"] if args.release else []
    lines += [
        f"commit {commit}, {'tree clean' if not changes else 'tree with uncommitted changes'}",
    ]
    for level, (folder, verdict, _, digest) in sorted(signed.items()):
        lines.append(f"{level} sign-off run {shown(folder, where)}, verdict {verdict}, report.json sha256 {digest}")
    lines.append("")
    lines.append("view sha256 bytes run source state")
    for view, digest, size, run, origin, state in sorted(rows):
        lines.append(f"{view} {digest} {size} {run} {origin} ({state})")
    lines.append("")
    lines.append("GDS and SPEF checksums with the dates in their headers masked")
    for view, *_ in sorted(rows):
        if view.endswith((".gds", ".spef")):
            lines.append(f"{view} {dateless(os.path.join(args.out, view))}")
    if compared:
        lines.append("")
        lines.append("views of the earlier release")
        lines.extend(compared)
    with open(os.path.join(args.out, "MANIFEST"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"handoff: {len(rows)} views in {args.out}/MANIFEST, commit {commit}")


# verdict lines of each sign-off run, written from its report.json into
# NAME_signoff.txt, with the checks by finishing time and the figures that
# runs/signoff.csv records for the configuration
def excerpts(args, where):
    recorded = {}
    with open(RECORDED) as stream:
        for row in csv.DictReader(stream):
            recorded.setdefault(row["name"], set()).add(row["figure"])

    reports = []
    for name, folder in pairs(args.run, "run"):
        report = os.path.join(folder, "report.json")
        with open(report) as stream:
            data = json.load(stream)
        if data.get("name") != name:
            fail(f"{report} is the run of {data.get('name')}, not of {name}")
        reports.append((name, folder, data))

    os.makedirs(args.out, exist_ok=True)
    written = []
    for name, folder, data in reports:
        bars = ", release bars" if data.get("release") else ""
        lines = [f"signoff {data.get('version')}: {name} (top {data.get('top')}{bars}); logs in {shown(folder, where)}"]

        tally = {}
        for check, result in data["checks"].items():
            tally.setdefault(result["status"], []).append(check)
        checks = sorted(data["checks"].items(), key=lambda pair: (pair[1].get("seconds", 0) == 0, pair[1].get("seconds", 0)))
        for check, result in checks:
            status = result["status"]
            notes = list(result.get("notes", []))
            if status == "n/a":
                lines.append(f"{'N/A':<6}{check:<13}{notes.pop(0) if notes else ''}".rstrip())
            else:
                items = result.get("items", [])
                passed = sum(item["status"] == "pass" for item in items)
                lines.append(f"{status.upper():<6}{check:<13}{passed} of {len(items)} items passed, "
                             f"{round(result.get('seconds', 0))} s")
                for item in items:
                    if item["status"] != "pass":
                        lines.append(f"        {item['status']}: {item['name']}: {item['text']}")
            lines.extend(f"        note: {note}" for note in notes)

        figures = [f"{key}={value:.5g}" for key, value in data.get("figures", {}).items()
                   if key in recorded.get(name, ())]
        if figures:
            lines.append("figures: " + " ".join(figures))
        parts = [f"{len(tally.pop('pass', []))} passed"]
        not_applicable = tally.pop("n/a", [])
        parts += [f"{status}: {', '.join(names)}" for status, names in sorted(tally.items())]
        if not_applicable:
            parts.append(f"not applicable: {', '.join(not_applicable)}")
        if data.get("not_run"):
            parts.append(f"not run: {', '.join(data['not_run'])}")
        lines.append(f"SIGNOFF {data['verdict']} {name}: {'; '.join(parts)}")

        target = os.path.join(args.out, f"{name}_signoff.txt")
        with open(target, "w") as stream:
            stream.write(unplaced("\n".join(lines), where) + "\n")
        written.append(target)
    print(f"handoff: verdict excerpts {' '.join(written)}")


def main():
    parser = argparse.ArgumentParser(
        description="copy: checks the sources and copies them into the hand-off folder; "
        "manifest: checks every view there and writes MANIFEST; "
        "dateless: prints the checksums of its GDS and SPEF files with the dates in their headers masked; "
        "footprint: compares its abstracts with the earlier release's but for their antenna lines; "
        "excerpts: writes each sign-off run's verdict lines into the folder"
    )
    parser.add_argument("step", choices=["copy", "manifest", "dateless", "footprint", "excerpts", "compare"])
    parser.add_argument("--out", required=True, help="the hand-off folder, or the record folder of the excerpts")
    parser.add_argument("--run", action="append", help="LEVEL=FOLDER of a sign-off run, or NAME=FOLDER for excerpts")
    parser.add_argument("--copy", action="append", help="VIEW=SOURCE, a view copied from SOURCE")
    parser.add_argument("--written", action="append", help="VIEW=SOURCE, a view written from SOURCE")
    parser.add_argument("--release", help="the release that the views belong to")
    parser.add_argument("--earlier", help="MANIFEST of an earlier release")
    parser.add_argument("--earlier-dateless", help="GDS and SPEF checksums with masked dates of the earlier release")
    parser.add_argument("--same", action="append", help="views under this prefix must equal the earlier release's")
    parser.add_argument("--same-footprint", action="append",
                        help="VIEW=REFERENCE, an abstract equal to REFERENCE, the earlier release's view, but for antenna lines")
    parser.add_argument("--recorded", action="append",
                        help="VIEW=COPY, a report of the earlier run that may differ in its run-time lines alone")
    parser.add_argument("--not-compared", action="append", help="VIEW=REASON, a view left out of the comparison")
    parser.add_argument("--root", help="the repository root that the runs' paths start with (this checkout's by default)")
    parser.add_argument("--build", help="the real folder of build/ when the runs were made (where it links now by default)")
    args = parser.parse_args()
    if args.step == "dateless":
        for folder, _, names in sorted(os.walk(args.out)):
            for name in sorted(names):
                if name.endswith((".gds", ".spef")):
                    path = os.path.join(folder, name)
                    print(os.path.relpath(path, args.out), dateless(path))
        return
    if args.step == "compare":
        if not args.earlier:
            fail("no --earlier manifest given")
        for line in compare(args):
            print(f"handoff: {line}")
        return
    if args.step == "footprint":
        if not args.same_footprint:
            fail("no --same-footprint given")
        for line in footprints(args, places(args.root, args.build)):
            print(f"handoff: {line}")
        return
    for _, source in pairs(args.copy, "copy") + pairs(args.written, "source"):
        present(source)
    if not args.run:
        fail("no sign-off run given")
    signed = runs(args.run)
    where = places(args.root, args.build)
    if args.step == "copy":
        copy(args, signed, where)
    elif args.step == "manifest":
        manifest(args, signed, where)
    else:
        excerpts(args, where)


if __name__ == "__main__":
    main()
