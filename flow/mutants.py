#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import io
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = Path("tests/mutants/table.csv")
WORK = Path("build/mutants")
COLUMNS = ["id", "file", "line", "original", "operator", "mutated", "seed", "check", "outcome", "reason"]
DRAWN = [column for column in COLUMNS if column != "outcome"]
RETIRED = ("not built", "line gone")

# unit target that reads each file
CHECKS = {
    "rtl/reg_cdc.sv": "ctrl-sim",
    "rtl/event_timing.sv": "ctrl-sim",
    "rtl/reg_bus.sv": "ctrl-sim",
    "rtl/proc_regs.sv": "ctrl-sim",
    "rtl/tg_unit.sv": "gather-sim",
    "rtl/col_program.sv": "gather-sim",
    "rtl/table_net.sv": "gather-sim",
    "rtl/col_slice.sv": "columns-sim",
    "rtl/reduce_net.sv": "columns-sim",
    "rtl/lane_tail.sv": "columns-sim",
    "rtl/udp_regs.sv": "eth-sim",
    "rtl/eth_rx.sv": "eth-sim",
    "rtl/link_rx.sv": "io-link",
    "constraints/pins.csv": "io-pins-check",
    "constraints/node.lpf": "io-pins-check",
}
RTL_POOL = [name for name in CHECKS if name.startswith("rtl/")]
CONSTRAINT_POOL = [name for name in CHECKS if name.startswith("constraints/")]


# line scanning

def code_part(line):
    return line.split("//", 1)[0]


def closing_paren(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return position
    return None


OPERATOR_TOKEN = re.compile(r"<<<=|>>>=|<<<|>>>|<<=|>>=|<->|\|->|\|=>|->|=>|<<|>>|<=|>=|===|!==|==|!=|\|\||&&|[<>=|&(){}\[\];?:,~!^]")


def tokens_with_depth(code):
    depth = 0
    for match in OPERATOR_TOKEN.finditer(code):
        token = match.group()
        if token in "([{":
            depth += 1
        elif token in ")]}":
            depth -= 1
        yield match, token, depth


def assignment_match(code):
    # the first <= at depth zero, with nothing assigned before it, is a nonblocking assignment
    for match, token, depth in tokens_with_depth(code):
        if token in ("=", "<<=", ">>=", "<<<=", ">>>="):
            return None
        if token == "<=" and depth == 0:
            return match
    return None


# rtl operators, each returning every (start, end, replacement) site in a line

def sites_invert_condition(line, context):
    code = code_part(line)
    sites = []
    for match in re.finditer(r"\bif\s*\(", code):
        opening = match.end() - 1
        closing = closing_paren(code, opening)
        if closing is None:
            continue
        condition = code[opening + 1:closing]
        sites.append((opening, closing + 1, f"(!({condition}))"))
    return sites


def sites_swap_relational(line, context):
    code = code_part(line)
    assignment = assignment_match(code)
    swap = {"<": "<=", "<=": "<", ">": ">=", ">=": ">"}
    sites = []
    for match, token, depth in tokens_with_depth(code):
        if token not in swap or (assignment is not None and match.start() == assignment.start()):
            continue
        sites.append((match.start(), match.end(), swap[token]))
    return sites


def sites_swap_equality(line, context):
    code = code_part(line)
    swap = {"==": "!=", "!=": "=="}
    return [(match.start(), match.end(), swap[token])
            for match, token, depth in tokens_with_depth(code) if token in swap]


BASED_LITERAL = re.compile(r"(?<![\w$'])(\d+)?'([sS]?)([bBoOdDhH])([0-9a-fA-F_]+)\b")
DECIMAL_LITERAL = re.compile(r"(?<![\w$'.])(\d+)(?![\w'.])")
RADIX = {"b": 2, "o": 8, "d": 10, "h": 16}


def format_based(value, base, digits):
    if base == "d":
        return str(value)
    text = format(value, {"b": "b", "o": "o", "h": "X"}[base])
    return text.zfill(digits)


def sites_off_by_one(line, context):
    code = code_part(line)
    if code.lstrip().startswith("`"):
        return []
    sites = []
    based_spans = []
    for match in BASED_LITERAL.finditer(code):
        size, signed, base, digits = match.groups()
        base_lower = base.lower()
        clean = digits.replace("_", "")
        try:
            value = int(clean, RADIX[base_lower]) + 1
        except ValueError:
            continue
        if size:
            value %= 1 << int(size)
        text = format_based(value, base_lower, len(clean))
        sites.append((match.start(), match.end(), f"{size or ''}'{signed}{base}{text}"))
        based_spans.append(match.span())
    for match in DECIMAL_LITERAL.finditer(code):
        if any(start <= match.start() < end for start, end in based_spans):
            continue
        sites.append((match.start(), match.end(), str(int(match.group(1)) + 1)))
    return sorted(sites)


def sites_and_or(line, context):
    code = code_part(line)
    swap = {"&&": "||", "||": "&&"}
    return [(match.start(), match.end(), swap[token])
            for match, token, depth in tokens_with_depth(code) if token in swap]


def sites_negate_assignment(line, context):
    code = code_part(line)
    assignment = assignment_match(code)
    if assignment is None:
        return []
    target = re.search(r"(?:^|[\s)])([A-Za-z_]\w*)\s*$", code[:assignment.start()])
    if target is None or target.group(1) not in context["one_bit"]:
        return []
    before = code[:target.start(1)].strip()
    if before and not (before.endswith(")") or before.endswith("else") or before.endswith("begin") or before.endswith(";")):
        return []
    depth = 0
    for position in range(assignment.end(), len(code)):
        character = code[position]
        if character in "([{":
            depth += 1
        elif character in ")]}":
            depth -= 1
        elif character == ";" and depth == 0:
            value = code[assignment.end():position].strip()
            if not value:
                return []
            start = assignment.end() + code[assignment.end():].index(value[0])
            return [(start, position, f"!({value})")]
    return []


PRIMARY = re.compile(r"\s*[~!]?\s*(?:[A-Za-z_][\w.]*(?:::\w+)?(?:\s*\[[^\]]*\])*|\d*'[sS]?[bBoOdDhH][0-9a-fA-F_]+|\d+)")


def sites_drop_term(line, context):
    code = code_part(line)
    sites = []
    for match, token, depth in tokens_with_depth(code):
        before = code[:match.start()].rstrip()
        # a unary reduction has no left operand
        if token not in ("|", "&") or not before or not re.search(r"[\w)\]}]$", before):
            continue
        rest = code[match.end():]
        if rest.lstrip().startswith("("):
            closing = closing_paren(code, match.end() + rest.index("("))
            end = None if closing is None else closing + 1
        else:
            term = PRIMARY.match(rest)
            end = None if term is None else match.end() + term.end()
        if end is not None:
            sites.append((len(before), end, ""))
    return sites


# constraint operators

CSV_FIELDS = ["port", "pin", "bank", "io_standard", "direction", "pair"]
NEXT_STANDARD = {"LVDS": "LVCMOS25", "LVCMOS25": "LVCMOS33", "LVCMOS33": "LVCMOS25"}


def csv_row(line):
    if not line.strip() or line.startswith("port,"):
        return None
    fields = line.split(",")
    return fields if len(fields) == len(CSV_FIELDS) else None


def next_ball(pin):
    match = re.fullmatch(r"([A-Z]+)(\d+)", pin)
    return None if match is None else f"{match.group(1)}{int(match.group(2)) + 1}"


def sites_change_site(line, context):
    if context["kind"] == "csv":
        fields = csv_row(line)
        if fields is None or next_ball(fields[1]) is None:
            return []
        start = len(fields[0]) + 1
        return [(start, start + len(fields[1]), next_ball(fields[1]))]
    match = re.search(r'\bSITE\s+"([A-Z]+\d+)"', line)
    if match is None:
        return []
    return [(match.start(1), match.end(1), next_ball(match.group(1)))]


def sites_change_io_type(line, context):
    if context["kind"] == "csv":
        fields = csv_row(line)
        if fields is None or fields[3] not in NEXT_STANDARD:
            return []
        start = len(",".join(fields[:3])) + 1
        return [(start, start + len(fields[3]), NEXT_STANDARD[fields[3]])]
    match = re.search(r"\bIO_TYPE=(\w+)", line)
    if match is None or match.group(1) not in NEXT_STANDARD:
        return []
    return [(match.start(1), match.end(1), NEXT_STANDARD[match.group(1)])]


def sites_change_frequency(line, context):
    # halved, which loosens the constraint, so no timing run would notice it
    match = re.search(r'^\s*FREQUENCY\s+(?:PORT|NET)\s+"[^"]+"\s+(\d+(?:\.\d+)?)\s+MHZ', line)
    if match is None:
        return []
    half = float(match.group(1)) / 2
    text = str(int(half)) if half == int(half) else str(half)
    return [(match.start(1), match.end(1), text)]


def sites_remove_line(line, context):
    if context["kind"] != "csv" or csv_row(line) is None:
        return []
    return [(0, len(line), None)]


OPERATORS = {
    "invert_condition": ("rtl", sites_invert_condition),
    "swap_relational": ("rtl", sites_swap_relational),
    "swap_equality": ("rtl", sites_swap_equality),
    "off_by_one": ("rtl", sites_off_by_one),
    "and_or": ("rtl", sites_and_or),
    "negate_assignment": ("rtl", sites_negate_assignment),
    "drop_term": ("rtl", sites_drop_term),
    "change_site": ("constraint", sites_change_site),
    "change_io_type": ("constraint", sites_change_io_type),
    "change_frequency": ("constraint", sites_change_frequency),
    "remove_line": ("constraint", sites_remove_line),
}


def file_context(name, lines):
    if name.endswith(".csv"):
        return {"kind": "csv", "group": "constraint"}
    if name.endswith(".lpf"):
        return {"kind": "lpf", "group": "constraint"}
    one_bit = set()
    for line in lines:
        code = code_part(line)
        match = re.match(r"\s*(?:(?:input|output|inout)\s+)?(?:logic|wire|reg|bit)\s+(?!\[)(?:signed\s+)?([A-Za-z_][\w\s,]*?)\s*(?:[;,)=]|$)", code)
        if match:
            one_bit.update(part.strip() for part in match.group(1).split(",") if part.strip())
    return {"kind": "rtl", "group": "rtl", "one_bit": one_bit}


def mutations(line, operator, context):
    group, finder = OPERATORS[operator]
    if group != context["group"]:
        return []
    result = []
    for start, end, replacement in finder(line, context):
        result.append(None if replacement is None else line[:start] + replacement + line[end:])
    return [text for text in dict.fromkeys(result) if text != line]


def eligible_lines(name, lines):
    context = file_context(name, lines)
    conditional = 0
    for number, line in enumerate(lines, start=1):
        stripped = line.strip()
        # lines under `ifdef are left out, because the unit testbench compiles only one branch
        if re.match(r"`(ifdef|ifndef)\b", stripped):
            conditional += 1
            continue
        if re.match(r"`endif\b", stripped):
            conditional = max(0, conditional - 1)
            continue
        if conditional or not code_part(line).strip() or stripped.startswith("#"):
            continue
        choices = {operator: mutations(line, operator, context) for operator in OPERATORS}
        choices = {operator: texts for operator, texts in choices.items() if texts}
        if choices:
            yield number, line, choices


# table

def read_table(path):
    if not path.exists():
        return []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        rows = list(reader)
    if reader.fieldnames not in (None, COLUMNS):
        raise SystemExit(f"error: {path}: columns must be {','.join(COLUMNS)}")
    for number, row in enumerate(rows, start=2):
        if None in row or None in row.values():
            raise SystemExit(f"error: {path}:{number}: expected {len(COLUMNS)} fields")
    return rows


def write_table(path, rows):
    path.parent.mkdir(parents=True, exist_ok=True)
    temporary = path.with_suffix(".tmp")
    with open(temporary, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    temporary.replace(path)


def committed_table(path):
    result = subprocess.run(["git", "show", f"HEAD:{path.as_posix()}"], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"error: {path} is not in the last commit, so no row may run: {result.stderr.strip()}")
    return list(csv.DictReader(io.StringIO(result.stdout)))


def read_lines(name):
    return (ROOT / name).read_text().split("\n")


# draw

def draw(arguments):
    table_path = ROOT / arguments.table
    rows = read_table(table_path)
    pool = arguments.files or RTL_POOL
    for name in pool:
        if name not in CHECKS:
            raise SystemExit(f"error: {name} has no check, the files that can be drawn are {', '.join(CHECKS)}")
        if not (ROOT / name).exists():
            raise SystemExit(f"error: {name} does not exist")
    seed = arguments.seed if arguments.seed is not None else 1 + max((int(row["seed"]) for row in rows), default=0)
    taken = {(row["file"], row["original"]) for row in rows}

    candidates = []
    for name in pool:
        for number, line, choices in eligible_lines(name, read_lines(name)):
            if (name, line) not in taken:
                candidates.append((name, number, line, choices))
    if len(candidates) < arguments.count:
        raise SystemExit(f"error: {len(candidates)} eligible lines left, {arguments.count} asked for")

    generator = random.Random(seed)
    picked = generator.sample(candidates, arguments.count)
    next_number = 1 + max((int(row["id"][1:]) for row in rows), default=0)
    for name, number, line, choices in picked:
        operator = generator.choice(sorted(choices, key=list(OPERATORS).index))
        mutated = generator.choice(choices[operator])
        row = {"id": f"m{next_number:03d}", "file": name, "line": str(number), "original": line,
               "operator": operator, "mutated": "" if mutated is None else mutated, "seed": str(seed),
               "check": CHECKS[name], "outcome": "", "reason": ""}
        rows.append(row)
        next_number += 1
        print(f"{row['id']} {name}:{number} {operator}")
        print(f"  - {line.strip()}")
        print(f"  + {row['mutated'].strip() if mutated is not None else '(line removed)'}")
    write_table(table_path, rows)
    print(f"{arguments.count} rows added to {arguments.table} with seed {seed}, {len(candidates)} lines were eligible")


# run

def drawn_key(row):
    return tuple(row[column] for column in DRAWN)


def locate(row):
    lines = read_lines(row["file"])
    number = int(row["line"])
    if 1 <= number <= len(lines) and lines[number - 1] == row["original"]:
        return lines, number
    found = [index + 1 for index, line in enumerate(lines) if line == row["original"]]
    if len(found) == 1:
        return lines, found[0]
    return lines, None


def copy_tree(destination):
    if destination.exists():
        shutil.rmtree(destination)
    shutil.copytree(ROOT, destination, symlinks=True,
                    ignore=lambda folder, names: [name for name in names
                                                  if name in (".git", "__pycache__")
                                                  or (Path(folder) == ROOT and name == "build")])


def parses(folder, name):
    if not name.endswith(".sv"):
        return True, ""
    cells = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
    module = Path(name).stem
    command = ["verilator", "--lint-only", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timing",
               "-y", "rtl", "-y", "sim/ecp5", "-v", f"{cells}/ecp5/cells_bb.v",
               "--top-module", module, "rtl/l1t_pkg.sv", name]
    result = subprocess.run(command, cwd=folder, capture_output=True, text=True)
    return result.returncode == 0, result.stdout + result.stderr


EVIDENCE = re.compile(r"%Error|%Warning|\bERROR\b|^error:|FAIL|^[-+][^-+ ]")
CANNOT_RUN = re.compile(r"No rule to make target|command not found|No such file or directory.*(verilator|yosys|python3)")


def run_check(folder, target, timeout, log):
    start = time.monotonic()
    process = subprocess.Popen(["make", "--no-print-directory", target], cwd=folder, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, start_new_session=True)
    try:
        text, _ = process.communicate(timeout=timeout)
        status = process.returncode
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        text, _ = process.communicate()
        status = "timeout"
    seconds = round(time.monotonic() - start)
    log.write_text(f"$ make {target}\n{text}\nexit {status} after {seconds} s\n")
    if status == "timeout":
        return "cannot run", f"timed out after {timeout} s"
    if status in (126, 127) or CANNOT_RUN.search(text):
        return "cannot run", f"exit {status}, the check could not run"
    if status == 0:
        return "passes", f"exit 0, {seconds} s"
    first = next((line.strip() for line in text.splitlines() if EVIDENCE.search(line)), "no error line")
    return "fails", f"exit {status}, {seconds} s, {first[:120]}"


def run(arguments):
    table_path = ROOT / arguments.table
    rows = read_table(table_path)
    if not rows:
        raise SystemExit(f"error: {arguments.table} holds no rows, draw them first")
    for tool in ("make", "git", "verilator", "yosys-config"):
        if shutil.which(tool) is None:
            raise SystemExit(f"error: {tool} not found, no row can run")
    work = ROOT / WORK
    work.mkdir(parents=True, exist_ok=True)
    failures = []

    # rows must be in the committed table as drawn
    if arguments.uncommitted:
        print("warning: rows are taken from the working tree, this run does not count as a CI run")
        saved = {drawn_key(row) for row in rows}
    else:
        saved = {drawn_key(row) for row in committed_table(arguments.table)}
    if len({row["id"] for row in rows}) != len(rows):
        raise SystemExit("error: row ids are not unique")

    live = []
    for row in rows:
        label = f"{row['id']} {row['file']}:{row['line']} {row['operator']}"
        if drawn_key(row) not in saved:
            failures.append(f"{label}: refused, the row differs from the committed table")
            continue
        if row["operator"] not in OPERATORS or row["file"] not in CHECKS or not re.fullmatch(r"[a-z0-9-]+", row["check"]):
            failures.append(f"{label}: refused, unknown operator, file or check")
            continue
        expected = mutations(row["original"], row["operator"], file_context(row["file"], read_lines(row["file"])))
        if (None if row["operator"] == "remove_line" else row["mutated"]) not in expected:
            failures.append(f"{label}: refused, the mutated line is not what the operator gives")
            continue
        if row["outcome"] in RETIRED:
            print(f"{label}: left the table earlier ({row['outcome']}), not run")
            continue
        lines, number = locate(row)
        if number is None:
            row["outcome"] = "line gone"
            print(f"{label}: its line is gone, the row leaves the table")
            continue
        if number != int(row["line"]):
            print(f"{label}: its line moved to {number}")
        folder = work / row["id"]
        copy_tree(folder)
        if row["operator"] == "remove_line":
            lines = lines[:number - 1] + lines[number:]
        else:
            lines = lines[:number - 1] + [row["mutated"]] + lines[number:]
        (folder / row["file"]).write_text("\n".join(lines))
        built, text = parses(folder, row["file"])
        if not built:
            (work / f"{row['id']}.log").write_text(text)
            row["outcome"] = "not built"
            print(f"{label}: does not build, the row leaves the table")
            continue
        live.append(row)

    # every check must pass on the unchanged tree, or its failures mean nothing
    baseline = work / "baseline"
    targets = sorted({row["check"] for row in live})
    if targets:
        copy_tree(baseline)
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        base_jobs = {target: pool.submit(run_check, baseline, target, arguments.timeout,
                                         work / f"baseline-{target}.log") for target in targets}
        row_jobs = {row["id"]: pool.submit(run_check, work / row["id"], row["check"], arguments.timeout,
                                           work / f"{row['id']}.log") for row in live}
        base_result = {target: job.result() for target, job in base_jobs.items()}
        row_result = {name: job.result() for name, job in row_jobs.items()}

    for target, (state, detail) in base_result.items():
        print(f"baseline {target}: {state} ({detail})")
        if state != "passes":
            failures.append(f"baseline {target}: the check does not pass on the unchanged tree")

    for row in live:
        label = f"{row['id']} {row['file']}:{row['line']} {row['operator']} by {row['check']}"
        state, detail = row_result[row["id"]]
        if base_result[row["check"]][0] != "passes" or state == "cannot run":
            row["outcome"] = "missed"
        elif state == "fails":
            row["outcome"] = "caught"
        elif row["reason"].strip():
            row["outcome"] = "equivalent"
        else:
            row["outcome"] = "missed"
        print(f"{label}: {row['outcome']} ({detail})")
        if row["outcome"] == "missed":
            failures.append(f"{row['id']}: missed")

    write_table(table_path, rows)

    # three caught faults, one of them in the constraints
    caught = [row for row in rows if row["outcome"] == "caught"]
    constraint = [row for row in caught if row["file"] in CONSTRAINT_POOL]
    print(f"{len(caught)} caught, {len(constraint)} of them in constraints, "
          f"{sum(row['outcome'] == 'equivalent' for row in rows)} equivalent, "
          f"{sum(row['outcome'] in RETIRED for row in rows)} left the table")
    if len(caught) < 3:
        failures.append(f"only {len(caught)} faults caught, at least 3 are required")
    if not constraint:
        failures.append("no caught fault in the constraints")
    for row in rows:
        if row["outcome"] == "equivalent" and not any(int(other["seed"]) > int(row["seed"]) for other in rows):
            failures.append(f"{row['id']} is equivalent and no later draw replaces it")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Planted faults in copies of the tree.")
    parser.add_argument("--table", type=Path, default=TABLE)
    commands = parser.add_subparsers(dest="command", required=True)

    draw_parser = commands.add_parser("draw", help="add rows to the table")
    draw_parser.add_argument("count", type=int)
    draw_parser.add_argument("--seed", type=int)
    draw_parser.add_argument("--files", nargs="+")

    run_parser = commands.add_parser("run", help="apply every row to a copy of the tree and run its check")
    run_parser.add_argument("--jobs", type=int, default=4)
    run_parser.add_argument("--timeout", type=int, default=900)
    run_parser.add_argument("--uncommitted", action="store_true",
                            help="take the rows from the working tree, for a trial before the table is committed")

    arguments = parser.parse_args()
    if arguments.command == "draw":
        if arguments.count < 1:
            raise SystemExit("error: draw at least one row")
        draw(arguments)
        return 0
    return run(arguments)


if __name__ == "__main__":
    sys.exit(main())
