#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_gds_stamps  # noqa: E402

# RUN STAMPS
MONTHS = r"(?:Jan|Feb|Mar|Apr|May|Jun|Jul|Aug|Sep|Oct|Nov|Dec)[a-z]*\.?"
STAMPS = [
    ("time of day", re.compile(r"\b\d{1,2}:\d{2}:\d{2}\b")),
    ("date", re.compile(r"\b(?:19|20)\d{2}[-/.](?:0?[1-9]|1[0-2])[-/.](?:0?[1-9]|[12]\d|3[01])\b")),
    ("date", re.compile(rf"\b{MONTHS}\s+\d{{1,2}}\b|\b\d{{1,2}}\s+{MONTHS}\s+\d{{4}}\b")),
    ("user and host", re.compile(r"\b[\w.-]+@[\w-]+(?:\.[\w-]+)*\b")),
    ("absolute path", re.compile(r"(?:^|[\s\"'=(,:])(/(?:[\w.+-]+/)+[\w.+-]*)")),
]


def stamps_in(text):
    return [f"{name} '{match.group(0).strip()}'" for name, pattern in STAMPS for match in pattern.finditer(text)]


def line_findings(lines):
    findings = []
    for number, text in lines:
        findings += [f"line {number}: {stamp}" for stamp in stamps_in(text)]
    return findings


def numbered(path):
    with open(path, encoding="utf-8", errors="replace") as stream:
        yield from enumerate(stream, 1)


# KINDS OF VIEW
SPEF_HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
               "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}


# Only the header of a SPEF is read for free text, because scanning the nets of the three SPEF files as well
# takes 31 s each.
def check_spef(path):
    header = []
    date = None
    for number, text in numbered(path):
        fields = text.split(maxsplit=1)
        if not fields or fields[0].startswith("//"):
            header.append((number, text))
            continue
        if fields[0] not in SPEF_HEADER:
            break
        header.append((number, text))
        if fields[0] == "*DATE":
            date = (number, fields[1].strip() if len(fields) > 1 else "")
    if not header or header[0][1].split()[:1] != ["*SPEF"]:
        raise ValueError("no SPEF header")
    if date is None:
        raise ValueError("no *DATE line in the SPEF header")
    findings = line_findings(header)
    if date[1] != '""':
        findings.insert(0, f"line {date[0]}: *DATE {date[1]}")
    return findings


def check_sdc(path):
    return line_findings((number, text) for number, text in numbered(path) if text.lstrip().startswith("#"))


def check_lef(path):
    return line_findings((number, text[text.index("#"):]) for number, text in numbered(path) if "#" in text)


# A comment's findings are given at the line where the comment starts.
def comment_findings(path, pattern):
    with open(path, encoding="utf-8", errors="replace") as stream:
        text = stream.read()
    return line_findings((text.count("\n", 0, match.start()) + 1, match.group(0))
                         for match in pattern.finditer(text))


def check_liberty(path):
    findings = comment_findings(path, re.compile(r"/\*.*?\*/|\b(?:comment|revision)\s*:\s*\"[^\"]*\"", re.S))
    with open(path, encoding="utf-8", errors="replace") as stream:
        text = stream.read()
    for match in re.finditer(r"^\s*date\s*:\s*\"([^\"]*)\"", text, re.M):
        if match.group(1):
            findings.insert(0, f"line {text.count(chr(10), 0, match.start()) + 1}: date \"{match.group(1)}\"")
    return findings


def check_verilog(path):
    return comment_findings(path, re.compile(r"/\*.*?\*/|//[^\n]*", re.S))


def check_text(path):
    return line_findings(numbered(path))


def check_checksums(path):
    findings = []
    for number, text in numbered(path):
        if not re.fullmatch(r"[0-9a-f]{64}  [^/\s]\S*\n?", text):
            findings.append(f"line {number}: not a checksum of a file named relative to it")
    return findings + check_text(path)


def check_gds(path):
    _, stamped = check_gds_stamps.check(path)
    return [f"{name} dated {date}" for name, date in stamped]


KINDS = {
    ".spef": check_spef, ".sdc": check_sdc, ".lef": check_lef, ".lib": check_liberty, ".v": check_verilog,
    ".rpt": check_text, ".csv": check_text, ".txt": check_text, ".sha256": check_checksums, ".gds": check_gds,
}


# A view of a kind without a rule fails, so that a new view is not handed off unchecked.
def check_view(path):
    kind = os.path.splitext(path)[1]
    if kind not in KINDS:
        raise ValueError(f"no rule for a view of kind '{kind}'")
    return KINDS[kind](path)


def report_views(paths, name):
    stamped = 0
    for path in paths:
        try:
            findings = check_view(path)
        except (OSError, ValueError) as error:
            findings = [f"unreadable, {error}"]
        if findings:
            stamped += 1
            print(f"HANDOFF stamp {path}: {len(findings)} found")
            for finding in findings[:5]:
                print(f"  {finding}")
    print(f"HANDOFF stamps {name}: {len(paths)} views checked, {stamped} with a run stamp or unreadable")
    return 1 if stamped or not paths else 0


# The views are those that SHA256SUMS lists, named relative to its folder.
def check_listed(sums):
    try:
        with open(sums) as stream:
            names = [line.split(maxsplit=1)[1].strip() for line in stream if line.strip()]
    except (OSError, IndexError) as error:
        print(f"HANDOFF stamps {sums}: unreadable list of views, {error}")
        return 1
    if not names:
        print(f"HANDOFF stamps {sums}: no view listed")
        return 1
    folder = os.path.dirname(sums)
    return report_views([os.path.join(folder, name) for name in names], sums)


# SELF-TEST
# Every case file is checked alone and must pass if its name starts with "good" and fail otherwise. The GDS
# cases are built from gds.json as in the GDS date check's own self-test, and two lists of views are made up:
# one empty and one naming a missing file.
def selftest(folder):
    cases = []
    for name in sorted(os.listdir(folder)):
        if name != "gds.json":
            cases.append((name, os.path.join(folder, name), "pass" if name.startswith("good") else "fail"))
    failed = 0
    with tempfile.TemporaryDirectory() as scratch:
        with open(os.path.join(folder, "gds.json")) as stream:
            for case in json.load(stream):
                path = os.path.join(scratch, case["name"] + ".gds")
                with open(path, "wb") as output:
                    output.write(check_gds_stamps.library(case))
                cases.append((case["name"] + ".gds", path, case["expect"]))
        empty = os.path.join(scratch, "empty", "SHA256SUMS")
        missing = os.path.join(scratch, "missing", "SHA256SUMS")
        for path, text in ((empty, ""), (missing, f"{'0' * 64}  lef/hummock.lef\n")):
            os.makedirs(os.path.dirname(path))
            with open(path, "w") as output:
                output.write(text)

        for name, path, expect in cases:
            result = "pass" if report_views([path], name) == 0 else "fail"
            if result != expect:
                print(f"selftest {name}: expected {expect}, got {result}")
                failed += 1
        for name, path in (("empty_list", empty), ("missing_view", missing)):
            if check_listed(path) == 0:
                print(f"selftest {name}: expected fail, got pass")
                failed += 1
    total = len(cases) + 2
    print(f"{total - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sums", nargs="?", help="SHA256SUMS of the hand-off folder")
    parser.add_argument("--selftest")
    args = parser.parse_args()
    if args.selftest:
        return selftest(args.selftest)
    if not args.sums:
        parser.error("SHA256SUMS or --selftest is needed")
    return check_listed(args.sums)


if __name__ == "__main__":
    sys.exit(main())
