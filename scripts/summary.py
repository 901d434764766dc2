#!/usr/bin/env python3
# Sign-off summary

import argparse
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

PASS_VERDICT = "SIGNOFF PASS"
OPEN_VERDICT = re.compile(r"SIGNOFF OPEN \S+ \(not signed off\): .*?; open: ([^;]+)(?:;.*)?")
JUDGED = re.compile(r"(PASS|FAIL) (\w+) (-?\d+(?:\.\d+)?) ps \(limit (\d+(?:\.\d+)?) ps\)(?: .*)?")
RESULT = re.compile(r"\s*(PASS|FAIL)\b")
LISTED_OPTIONS = ("pending_key", "database", "closing", "passes")
ERROR_LINE = re.compile(r"([\w-]+): error: (.*)")


class Miss(Exception):
    pass


class Parser(argparse.ArgumentParser):
    # Exit 1 on a bad call too, so that the summary has only two exit statuses
    def error(self, message):
        self.print_usage(sys.stderr)
        print(f"summary: {message}", file=sys.stderr)
        sys.exit(1)


def row(name, code, result):
    print(f"  {name:<20} exit {code:<7} {result}", flush=True)


# Read the exit status that signoff_step kept
def read_status(folder, name):
    path = folder / f"{name}.status"
    if not path.is_file():
        return None, "missing"
    text = path.read_text(errors="replace").strip()
    if not re.fullmatch(r"\d+", text):
        return None, "garbled"
    return int(text), text


# Read the last line that signoff_step kept
def read_verdict(folder, name):
    path = folder / f"{name}.verdict"
    if not path.is_file():
        return None, "no verdict"
    text = path.read_text(errors="replace").rstrip("\n")
    if not text:
        return None, "no verdict"
    if "\n" in text:
        return None, "garbled verdict, more than one line"
    return text, text


# A level passes on SIGNOFF PASS, and stands open on SIGNOFF OPEN, with which the
# command says that all that failed is on the pending list
def judge_level(folder, level):
    code, shown = read_status(folder, level)
    verdict, verdict_text = read_verdict(folder, level)
    row(level, shown, verdict_text)
    if code != 0 or verdict is None:
        return False, []
    if verdict == PASS_VERDICT or verdict.startswith(PASS_VERDICT + " "):
        return True, []
    found = OPEN_VERDICT.fullmatch(verdict)
    if found:
        return True, [f"{level} SIGNOFF OPEN on {found.group(1).strip()}"]
    return False, []


def judge_plain(folder, name):
    code, shown = read_status(folder, name)
    row(name, shown, "PASS" if code == 0 else "FAIL")
    return code == 0


# Read the rows of signoff/pending under the given keys
def pending_texts(path, keys):
    if not path.is_file():
        raise Miss(f"{path} not found")
    texts = []
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if not line.strip():
            continue
        parts = line.split(None, 1)
        if len(parts) < 2:
            raise Miss(f"{path} line {number} has a key and no text")
        if parts[0] in keys:
            texts.append(parts[1])
    return texts


def words(text):
    return text.replace("_", " ").split()


# Match a rule name against the pending rows, underscores read as spaces
# A row lists only the rule that its text begins with, because the text may
# mention other rules of the check in passing (every skew rule, say).
def is_listed(rule, texts):
    phrase = words(rule)
    return any(words(text)[:len(phrase)] == phrase for text in texts)


# Decide whether a failed check stands open on its pending rows
def judge_open(folder, check, listed, pending):
    log = folder / f"{check}.log"
    if not log.is_file():
        raise Miss("no log")
    closing = listed["closing"]
    tool = closing.split(":", 1)[0]

    # Collect the judged rules, databases and closing lines
    passes = Counter()
    fails = []
    databases = []
    closings = 0
    for number, line in enumerate(log.read_text(errors="replace").splitlines(), 1):
        if RESULT.match(line):
            judged = JUDGED.fullmatch(line)
            if not judged:
                raise Miss(f"unreadable result on line {number}: {line.strip()}")
            if judged.group(1) == "PASS":
                passes[judged.group(2)] += 1
            else:
                fails.append(judged)
        elif line.startswith(f"{tool}: reading ") and line.endswith(".odb"):
            databases.append(line[len(f"{tool}: reading "):])
        elif line == closing:
            closings += 1

    # Check the database and the closing line
    if len(databases) != 1:
        raise Miss(f"{len(databases)} databases read, expected 1")
    if not fnmatch.fnmatchcase(databases[0], listed["database"]):
        raise Miss(f"read {databases[0]}, expected {listed['database']}")
    if closings != 1:
        raise Miss(f"closing line '{closing}' found {closings} times")

    # Check each failed rule against the pending rows
    if not fails:
        raise Miss("no FAIL line")
    counts = Counter(judged.group(2) for judged in fails)
    repeated = [rule for rule, count in counts.items() if count > 1]
    if repeated:
        raise Miss(f"FAIL {repeated[0]} printed {counts[repeated[0]]} times")
    texts = pending_texts(pending, listed["pending_key"])
    for judged in fails:
        if not is_listed(judged.group(2), texts):
            raise Miss(f"{judged.group(2)} is not listed under {' or '.join(listed['pending_key'])} in {pending}")

    # Check that every other rule passed once
    for rule in listed["passes"]:
        if passes[rule] != 1:
            raise Miss(f"PASS {rule} printed {passes[rule]} times, expected once")
    unexpected = sorted(set(passes) - set(listed["passes"]))
    if unexpected:
        raise Miss(f"PASS {unexpected[0]} is not an expected rule")

    return [f"{judged.group(2)} {judged.group(3)} ps (limit {judged.group(4)} ps)" for judged in fails]


# Decide whether a check that failed with one error stands open on a pending row
# The check must have exited with status 1 and printed exactly one error line, and
# a row under one of the keys must begin with that error's text, figures and all.
def judge_error_open(folder, check, keys, pending):
    log = folder / f"{check}.log"
    if not log.is_file():
        raise Miss("no log")
    errors = []
    for line in log.read_text(errors="replace").splitlines():
        found = ERROR_LINE.fullmatch(line.strip())
        if found:
            errors.append(found.group(2).strip())
    if len(errors) != 1:
        raise Miss(f"{len(errors)} error lines, expected 1")
    texts = pending_texts(pending, keys)
    if not any(text.startswith(errors[0]) for text in texts):
        raise Miss(f"'{errors[0]}' is not listed under {' or '.join(keys)} in {pending}")
    return errors[0]


def judge_check(folder, check, listed, pending, error_keys=None):
    code, shown = read_status(folder, check)
    if code == 0:
        row(check, shown, "PASS")
        return True, []
    if error_keys and code == 1:
        try:
            error = judge_error_open(folder, check, error_keys, pending)
        except Miss as miss:
            row(check, shown, f"FAIL, not open: {miss}")
            return False, []
        row(check, shown, f"OPEN {error}, listed in {pending}")
        return True, [f"{check} {error}"]
    if listed is None or code is None:
        row(check, shown, "FAIL")
        return False, []
    try:
        items = judge_open(folder, check, listed, pending)
    except Miss as miss:
        row(check, shown, f"FAIL, not open: {miss}")
        return False, []
    row(check, shown, f"OPEN {', '.join(items)}, listed in {pending}")
    return True, [f"{check} {item}" for item in items]


# Gather the per-check options into one table
def listed_checks(parser, arguments):
    table = {}
    for option in LISTED_OPTIONS:
        flag = "--" + option.replace("_", "-")
        for value in getattr(arguments, option) or []:
            check, separator, text = value.partition("=")
            if not separator or not check:
                parser.error(f"{flag} {value}: expected CHECK=VALUE")
            entry = table.setdefault(check, {})
            if option in ("pending_key", "passes"):
                entry[option] = entry.get(option, []) + text.split()
            elif option in entry:
                parser.error(f"{flag} given twice for {check}")
            else:
                entry[option] = text

    # Every check that may stand open needs all four options
    for check, entry in table.items():
        if check not in arguments.checks:
            parser.error(f"{check} is not in --checks")
        for option in LISTED_OPTIONS:
            if option not in entry:
                parser.error(f"{check} has no --{option.replace('_', '-')}")
        if not entry["pending_key"]:
            parser.error(f"{check} has an empty --pending-key")
        if ":" not in entry["closing"]:
            parser.error(f"{check}: the closing line must begin with the script's name and a colon")
    if table and arguments.pending is None:
        parser.error("--pending is needed with --pending-key")
    return table


def main():
    parser = Parser(description="Print one line per level, step and own check of a sign-off folder, "
                                "and exit 1 unless all passed or stand open in the pending list.")
    parser.add_argument("--title", required=True, help="name of the sign-off, such as 'ECO 1 sign-off'")
    parser.add_argument("--folder", required=True, type=Path, help="summary folder that signoff_step writes")
    parser.add_argument("--levels", nargs="+", required=True, help="sign-off runs, each with .status and .verdict")
    parser.add_argument("--steps", nargs="*", default=[], help="further steps, passed on exit 0")
    parser.add_argument("--checks", nargs="*", default=[], help="own checks, passed on exit 0 or open")
    parser.add_argument("--pending", type=Path, help="pending list, such as signoff/pending")
    parser.add_argument("--pending-key", action="append", metavar="CHECK=KEY ...",
                        help="pending row keys that may hold a check open")
    parser.add_argument("--database", action="append", metavar="CHECK=PATTERN",
                        help="glob that the database in the check's reading line must match")
    parser.add_argument("--closing", action="append", metavar="CHECK=LINE",
                        help="the check's closing line on a failure, such as 'clock_tree: gbx_top FAIL'")
    parser.add_argument("--passes", action="append", metavar="CHECK=RULE ...",
                        help="rules of the check that must print PASS exactly once")
    parser.add_argument("--error-key", action="append", metavar="CHECK=KEY ...",
                        help="pending row keys under which a check that fails with one error line may stand open")
    arguments = parser.parse_args()
    listed = listed_checks(parser, arguments)
    error_keys = {}
    for value in arguments.error_key or []:
        check, separator, text = value.partition("=")
        if not separator or not check or not text.split():
            parser.error(f"--error-key {value}: expected CHECK=KEY ...")
        if check not in arguments.checks:
            parser.error(f"{check} is not in --checks")
        if check in listed:
            parser.error(f"{check} is given both --error-key and --pending-key")
        if arguments.pending is None:
            parser.error("--pending is needed with --error-key")
        error_keys[check] = error_keys.get(check, []) + text.split()

    # Judge every level, step and own check
    print(f"{arguments.title} summary from {arguments.folder}", flush=True)
    if not arguments.folder.is_dir():
        print(f"{arguments.title} fails: {arguments.folder} not found")
        return 1
    passed = True
    open_items = []
    for level in arguments.levels:
        level_passed, items = judge_level(arguments.folder, level)
        passed &= level_passed
        open_items += items
    for step in arguments.steps:
        passed &= judge_plain(arguments.folder, step)
    for check in arguments.checks:
        check_passed, items = judge_check(arguments.folder, check, listed.get(check), arguments.pending,
                                          error_keys.get(check))
        passed &= check_passed
        open_items += items

    # Give the verdict
    if not passed:
        print(f"{arguments.title} fails: see the lines above and the logs in {arguments.folder}")
        return 1
    if open_items:
        for item in open_items:
            print(f"  open: {item}")
        plural = "" if len(open_items) == 1 else "s"
        print(f"{arguments.title} passes with {len(open_items)} open item{plural} listed in {arguments.pending}")
        return 0
    print(f"{arguments.title} passes: every level gave SIGNOFF PASS and every check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
