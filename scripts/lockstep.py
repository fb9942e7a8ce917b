#!/usr/bin/env python3
# Sources and verdict of the lockstep simulation

import argparse
import io
import re
import shutil
import subprocess
import sys
import tarfile
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
OUTPUT = re.compile(r"^\s*output\s+logic\s*(?:\[[^\]]*\]\s*)?(\w+)", re.MULTILINE)
CHECK = re.compile(r"`LOCKSTEP_CHECK\((\w+)\)")
SIMULATOR_ERROR = re.compile(r"^ERROR: (\S+):(\d+): \[(\w+)\] (.*)$")
SCOPE = re.compile(r"^\s+Time: (\d+)\s+Scope: (\S+)")
MISMATCH = re.compile(r"^MISMATCH cycle (\d+) port (\w+) reference (\S+) working (\S+)$")
DESIGNS = ("u_reference", "u_working")
HIERARCHY = re.compile(r"\b(?:u_reference|u_working|DESIGN)\s*\.\s*\w+")

# Mutants of the working RTL, each one exact text replaced once
MUTANTS = {
    "merge_enable": (
        "rtl/mxu_drain.sv",
        "assign merge_enable = merge_loads[1] || merge_loads[2];",
        "assign merge_enable = merge_loads[1];",
    ),
    "drain_enable": (
        "rtl/mxu_slice.sv",
        "assign drain_enable = drain_valid_q || drain_loaded;",
        "assign drain_enable = drain_valid_q;",
    ),
    "buffer_enable": (
        "rtl/mxu_cmd_port.sv",
        ".enable      ((in_valid && push_index == 3'(k)) || buffer_pop),",
        ".enable      (in_valid && push_index == 3'(k)),",
    ),
}


def log(message):
    print(f"lockstep: {message}", flush=True)


def fail(message):
    print(f"lockstep: error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def source_files(root):
    files = sorted((root / "rtl").glob("*.sv")) + sorted((root / "rtl" / "macros").glob("*.sv"))
    if not files:
        fail(f"no RTL under {root / 'rtl'}")
    return files


def write_list(root, files):
    listing = root / "files.f"
    listing.write_text("".join(f"{path.resolve()}\n" for path in files))
    log(f"{len(files)} files listed in {listing}")


# Reference RTL from a commit, every module renamed
def reference(args):
    out = Path(args.out)
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)

    # Read rtl/ of the commit
    archive = subprocess.run(["git", "-C", args.repo, "archive", "--format=tar", args.commit, "rtl"],
                             capture_output=True, check=False)
    if archive.returncode != 0:
        fail(f"git archive {args.commit} rtl: {archive.stderr.decode().strip()}")
    with tarfile.open(fileobj=io.BytesIO(archive.stdout)) as tar:
        tar.extractall(out, filter="data")
    files = source_files(out)
    log(f"read {len(files)} files of rtl/ at {args.commit}")

    # Rename each module that the sources define, at every use
    texts = {path: path.read_text() for path in files}
    names = sorted({name for text in texts.values() for name in MODULE.findall(text)})
    pattern = re.compile(r"\b(" + "|".join(map(re.escape, names)) + r")\b")
    for path, text in texts.items():
        path.write_text(pattern.sub(lambda match: match.group(1) + args.suffix, text))
    log(f"renamed {len(names)} modules with the suffix {args.suffix}")

    # Every output of the top must be compared
    top = f"mxu_top{args.suffix}"
    top_file = out / "rtl" / "mxu_top.sv"
    if top not in MODULE.findall(top_file.read_text()):
        fail(f"{top_file} does not define {top}")
    bench_text = Path(args.bench).read_text()
    checked = set(CHECK.findall(bench_text))
    for label, path in (("reference", top_file), ("working", Path(args.repo) / "rtl" / "mxu_top.sv")):
        outputs = set(OUTPUT.findall(path.read_text()))
        if not outputs:
            fail(f"no output ports found in {path}")
        missing = sorted(outputs - checked)
        extra = sorted(checked - outputs)
        if missing or extra:
            fail(f"{label} top: outputs not compared {missing}, compared but not outputs {extra}")
        log(f"{label} top: all {len(outputs)} outputs are compared")

    # The bench must reach both designs through their ports alone
    lines = bench_text.splitlines()
    reaches = [(number, line.strip()) for number, line in enumerate(lines, 1) if HIERARCHY.search(line)]
    for number, line in reaches:
        log(f"error: {args.bench}:{number}: hierarchical reference into a design: {line}")
    if reaches:
        fail(f"{args.bench}: {len(reaches)} hierarchical references into the designs")
    log("bench: no hierarchical reference into either design")

    write_list(out, files)


# Working RTL with one enable changed
def mutant(args):
    out = Path(args.out)
    path, old, new = MUTANTS[args.name]
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    shutil.copytree(Path(args.repo) / "rtl", out / "rtl")

    target = out / path
    text = target.read_text()
    count = text.count(old)
    if count != 1:
        fail(f"mutant {args.name}: '{old}' occurs {count} times in {path}, not once")
    target.write_text(text.replace(old, new))
    log(f"mutant {args.name}: {path}: '{old}' is now '{new}'")

    write_list(out, source_files(out))


# Judge a run from the bench's last line and the comparison
# RTL assertions that fail after short resets end the simulation with exit
# status 1 in both releases, so an assertion failure is shown as a note and
# the status is accepted when assertions are its only cause.
def verdict(args):
    lines = Path(args.log).read_text(errors="replace").splitlines()
    last = lines[-1].strip() if lines else ""
    problems = []

    # Sort the simulator's error lines into assertions of each design and the rest
    failures = {design: [] for design in DESIGNS}
    assertions = 0
    for index, line in enumerate(lines):
        match = SIMULATOR_ERROR.match(line)
        if not match:
            continue
        path, number, kind, text = match.groups()
        scope = SCOPE.match(lines[index + 1]) if index + 1 < len(lines) else None
        if kind != "ProcAssertFail" or not scope:
            problems.append(f"simulator error: {line.strip()}")
            continue
        time, where = scope.groups()
        design = next((name for name in DESIGNS if f".{name}" in where), None)
        if design is None:
            problems.append(f"assertion outside both designs: {line.strip()} at {time} in {where}")
            continue
        assertions += 1
        source = Path(path).read_text().splitlines()[int(number) - 1].strip()
        failures[design].append((int(time), where.replace(f".{design}", ""), source))

    # Show every assertion failure as a note, naming the designs it fails in
    common = sorted(set(failures["u_reference"]) & set(failures["u_working"]))
    for time, where, source in common:
        log(f"note: assertion fails in both designs at {time} ps under {where}: {source}")
    for design in DESIGNS:
        for time, where, source in sorted(set(failures[design]) - set(common)):
            log(f"note: assertion fails in {design} only at {time} ps under {where}: {source}")

    # Mismatches at the pins
    mismatches = [match.groups() for match in map(MISMATCH.match, lines) if match]
    for cycle, port, reference_value, working_value in mismatches:
        log(f"mismatch in cycle {cycle} on {port}: reference {reference_value}, working {working_value}")

    if args.status not in (0, 1) or (args.status == 1 and assertions == 0):
        problems.append(f"simulator exit status {args.status}, which no failed assertion explains")
    if args.expect == "pass":
        if last != "LOCKSTEP PASS":
            problems.append(f"last line '{last}', not LOCKSTEP PASS")
        if mismatches:
            problems.append(f"{len(mismatches)} mismatches reported")
    else:
        if last != "LOCKSTEP FAIL":
            problems.append(f"last line '{last}', not LOCKSTEP FAIL")
        if not mismatches:
            problems.append("no mismatch reported")
        elif args.port and args.port not in [port for _, port, _, _ in mismatches]:
            problems.append(f"no mismatch on {args.port} in the first mismatching cycle")

    for problem in problems:
        log(f"error: {problem}")
    first = f", first mismatch on {mismatches[0][1]} in cycle {mismatches[0][0]}" if mismatches else ""
    log(f"{'PASS' if not problems else 'FAIL'}  {args.name}: {last or 'no output'}{first} ({args.log})")
    sys.exit(1 if problems else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    parser_reference = commands.add_parser("reference")
    parser_reference.add_argument("--repo", default=".")
    parser_reference.add_argument("--commit", required=True)
    parser_reference.add_argument("--suffix", default="_ref")
    parser_reference.add_argument("--bench", required=True)
    parser_reference.add_argument("--out", required=True)

    parser_mutant = commands.add_parser("mutant")
    parser_mutant.add_argument("--repo", default=".")
    parser_mutant.add_argument("--name", choices=sorted(MUTANTS), required=True)
    parser_mutant.add_argument("--out", required=True)

    parser_verdict = commands.add_parser("verdict")
    parser_verdict.add_argument("--log", required=True)
    parser_verdict.add_argument("--status", type=int, required=True)
    parser_verdict.add_argument("--expect", choices=("pass", "fail"), required=True)
    parser_verdict.add_argument("--port")
    parser_verdict.add_argument("--name", required=True)

    args = parser.parse_args()
    {"reference": reference, "mutant": mutant, "verdict": verdict}[args.command](args)


if __name__ == "__main__":
    main()
