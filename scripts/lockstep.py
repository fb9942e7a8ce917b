#!/usr/bin/env python3
# Sources and verdict of the lockstep simulation

import argparse
import io
import json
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
CONCURRENT = re.compile(r"^[ \t]*(?:\w+[ \t]*:[ \t]*)?(?:assert|assume|cover)[ \t]+property\b", re.MULTILINE)
CONCURRENT_ANYWHERE = re.compile(r"\b(?:assert|assume|cover)\s+property\b")
RELEASE_CONSTANT = r"localparam\s+logic\s*\[7:0\]\s*{name}\s*=\s*8'([hd])([0-9a-fA-F_]+)\s*;"
REVISION_READ = re.compile(r"REG_REVISION\s*:\s*read_data\s*=\s*\{16'd0,\s*BASE_RELEASE,\s*METAL_REVISION\};")
KNOWN = re.compile(r"^known difference: REVISION 0x([0-9a-f]{8}) against 0x([0-9a-f]{8}), (\d+) reads$")
NO_KNOWN = re.compile(r"^no known difference: REVISION 0x([0-9a-f]{8}) in both designs, (\d+) reads$")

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
    "unused_read": (
        "rtl/mxu_ring_node.sv",
        "default:            read_data = 32'd0;",
        "default:            read_data = {16'd0, BASE_RELEASE, METAL_REVISION};",
    ),
    "swaps_read": (
        "rtl/mxu_ring_node.sv",
        "REG_SWAPS:          read_data = swaps;",
        "REG_SWAPS:          read_data = stalls;",
    ),
    "revision_metal": (
        "rtl/mxu_ring_node.sv",
        "localparam logic [7:0] METAL_REVISION = 8'd0;",
        "localparam logic [7:0] METAL_REVISION = 8'd1;",
    ),
    "credit_check": (
        "rtl/mxu_drain.sv",
        "disable iff (rst_n !== 1'b1) credit_count <= CREDITS_FULL);",
        "disable iff (rst_n !== 1'b1) !credit_overflow);",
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


# Blank out each concurrent assertion, up to its semicolon outside
# parentheses and strings, and keep the line numbers
def strip_concurrent(text, path):
    pieces = []
    position = 0
    count = 0
    for match in CONCURRENT.finditer(text):
        if match.start() < position:
            continue
        depth = 0
        quoted = False
        end = match.end()
        while end < len(text):
            char = text[end]
            if quoted:
                quoted = char != '"' or text[end - 1] == "\\"
            elif char == '"':
                quoted = True
            elif char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            elif char == ";" and depth == 0:
                break
            end += 1
        if end == len(text):
            fail(f"{path}: no end of the assertion at offset {match.start()}")
        pieces.append(text[position:match.start()])
        pieces.append("\n" * text.count("\n", match.start(), end + 1))
        position = end + 1
        count += 1
    pieces.append(text[position:])
    stripped = "".join(pieces)
    left = CONCURRENT_ANYWHERE.search(stripped)
    if left:
        line = stripped.count("\n", 0, left.start()) + 1
        fail(f"{path}:{line}: a concurrent assertion is left after stripping")
    return stripped, count


# REVISION as the ring node of an RTL tree reads it
def revision_of(path):
    text = path.read_text()
    if not REVISION_READ.search(text):
        fail(f"{path}: register 5 is not read as {{16'd0, BASE_RELEASE, METAL_REVISION}}")
    fields = []
    for name in ("BASE_RELEASE", "METAL_REVISION"):
        match = re.search(RELEASE_CONSTANT.format(name=name), text)
        if not match:
            fail(f"{path}: no 8-bit localparam {name}")
        base, digits = match.groups()
        fields.append(int(digits.replace("_", ""), 16 if base == "h" else 10))
    if any(value > 0xFF for value in fields):
        fail(f"{path}: BASE_RELEASE or METAL_REVISION does not fit 8 bits")
    return (fields[0] << 8) | fields[1]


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

    # Take the concurrent assertions out, since the fold's fail after short
    # core resets and the run judges only the working design's
    texts = {}
    removed = {}
    for path in files:
        texts[path], count = strip_concurrent(path.read_text(), path)
        if count:
            removed[path.name] = count
    total = sum(removed.values())
    if total == 0:
        fail(f"no concurrent assertion found in rtl/ at {args.commit}")
    listing = ", ".join(f"{name} {count}" for name, count in sorted(removed.items()))
    log(f"removed {total} concurrent assertions from the reference ({listing})")

    # Rename each module that the sources define, at every use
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

    # REVISION of both releases, the one difference that the run allows
    reference_revision = revision_of(out / "rtl" / "mxu_ring_node.sv")
    if args.revision_working:
        working_revision = int(args.revision_working, 16)
        log(f"working REVISION 0x{working_revision:08x} from the command line")
    else:
        working_revision = revision_of(Path(args.repo) / "rtl" / "mxu_ring_node.sv")
    for label, value in (("reference", reference_revision), ("working", working_revision)):
        if value >> 16:
            fail(f"{label} REVISION 0x{value:08x} has bits above 15 set")
    revision = {"reference": f"{reference_revision:08x}", "working": f"{working_revision:08x}"}
    (out / "revision.json").write_text(json.dumps(revision) + "\n")
    (out / "revision.args").write_text(
        f"+revision_reference={revision['reference']} +revision_working={revision['working']}\n")
    if reference_revision != working_revision:
        log(f"REVISION reads 0x{revision['reference']} in the reference and 0x{revision['working']} in the "
            "working RTL, the one known difference")
    else:
        log(f"REVISION reads 0x{revision['working']} in both, so no difference is allowed")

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


# Judge a run from the bench's last line, the comparison, the known
# difference and the assertions of the working design
def verdict(args):
    lines = Path(args.log).read_text(errors="replace").splitlines()
    last = lines[-1].strip() if lines else ""
    problems = []
    revision = json.loads(Path(args.revision).read_text())

    # Sort the simulator's error lines into assertions of each design and the rest
    failures = {design: [] for design in DESIGNS}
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
        source = Path(path).read_text().splitlines()[int(number) - 1].strip()
        failures[design].append((int(time), where.replace(f".{design}", ""), f"{path}:{number}", source))

    # Every assertion failure counts, the first few in full
    assertions = failures["u_working"] + failures["u_reference"]
    for design in DESIGNS:
        for time, where, place, source in failures[design][:5]:
            log(f"assertion fails in {design} at {time} ps under {where}: {place}: {source}")
        if len(failures[design]) > 5:
            log(f"{len(failures[design]) - 5} more assertion failures in {design}")
    if failures["u_reference"]:
        problems.append(f"{len(failures['u_reference'])} assertion failures in the reference, which should have none")
    sources = sorted({source for _, _, _, source in failures["u_working"]})

    # Mismatches at the pins
    mismatches = [match.groups() for match in map(MISMATCH.match, lines) if match]
    for cycle, port, reference_value, working_value in mismatches:
        log(f"mismatch in cycle {cycle} on {port}: reference {reference_value}, working {working_value}")

    # The known difference, with the values that the reference step read
    known = [match.groups() for match in map(KNOWN.match, lines) if match]
    none_known = [match.groups() for match in map(NO_KNOWN.match, lines) if match]
    summary = ""
    if revision["reference"] != revision["working"]:
        if known:
            reference_value, working_value, reads = known[-1]
            summary = f"known difference: REVISION 0x{reference_value} against 0x{working_value}, {reads} reads"
            log(summary)
            if (reference_value, working_value) != (revision["reference"], revision["working"]):
                problems.append(f"the bench allowed 0x{reference_value} against 0x{working_value}, not "
                                f"0x{revision['reference']} against 0x{revision['working']}")
            elif int(reads) == 0 and args.expect != "fail":
                problems.append("the known difference was never seen: no REVISION read")
        elif not mismatches:
            problems.append("no line of the known difference in the log")
    elif none_known:
        value, reads = none_known[-1]
        summary = f"no known difference: REVISION 0x{value} in both designs, {reads} reads"
        log(summary)
    elif not mismatches:
        problems.append("no line of the REVISION reads in the log")

    if args.expect == "pass":
        if args.status != 0:
            problems.append(f"simulator exit status {args.status}")
        if assertions:
            problems.append(f"{len(assertions)} assertion failures")
        if last != "LOCKSTEP PASS":
            problems.append(f"last line '{last}', not LOCKSTEP PASS")
        if mismatches:
            problems.append(f"{len(mismatches)} mismatches reported")
    elif args.expect == "fail":
        if args.status not in (0, 1) or (args.status == 1 and not assertions):
            problems.append(f"simulator exit status {args.status}, which no failed assertion explains")
        if last != "LOCKSTEP FAIL":
            problems.append(f"last line '{last}', not LOCKSTEP FAIL")
        if not mismatches:
            problems.append("no mismatch reported")
        elif args.port and args.port not in [port for _, port, _, _ in mismatches]:
            problems.append(f"no mismatch on {args.port} in the first mismatching cycle")
    else:
        # The assertion alone must fail the run: the bench itself passes
        if not args.assertion:
            problems.append("no assertion text given to look for")
        if args.status != 1:
            problems.append(f"simulator exit status {args.status}, not 1")
        if not any(args.assertion in source for source in sources):
            problems.append(f"no failure of the assertion '{args.assertion}' in u_working")
        if last != "LOCKSTEP PASS" or mismatches:
            problems.append(f"last line '{last}' with {len(mismatches)} mismatches, so the assertion is not the "
                            "only fault")

    for problem in problems:
        log(f"error: {problem}")
    first = f", first mismatch on {mismatches[0][1]} in cycle {mismatches[0][0]}" if mismatches else ""
    failed = f", {len(assertions)} assertion failures" if assertions else ""
    known_note = f", {summary}" if summary else ""
    log(f"{'PASS' if not problems else 'FAIL'}  {args.name}: {last or 'no output'}{first}{failed}{known_note} "
        f"({args.log})")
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
    parser_reference.add_argument("--revision-working")

    parser_mutant = commands.add_parser("mutant")
    parser_mutant.add_argument("--repo", default=".")
    parser_mutant.add_argument("--name", choices=sorted(MUTANTS), required=True)
    parser_mutant.add_argument("--out", required=True)

    parser_verdict = commands.add_parser("verdict")
    parser_verdict.add_argument("--log", required=True)
    parser_verdict.add_argument("--status", type=int, required=True)
    parser_verdict.add_argument("--expect", choices=("pass", "fail", "assertion"), required=True)
    parser_verdict.add_argument("--port")
    parser_verdict.add_argument("--assertion", default="")
    parser_verdict.add_argument("--revision", required=True)
    parser_verdict.add_argument("--name", required=True)

    args = parser.parse_args()
    {"reference": reference, "mutant": mutant, "verdict": verdict}[args.command](args)


if __name__ == "__main__":
    main()
