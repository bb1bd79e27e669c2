#!/usr/bin/env python3
"""Verdict of the project's own checks, from the logs that 'make own-checks' leaves.

Each own check is a make target, run with its whole output in LOGS/CHECK.log and its exit status
in LOGS/CHECK.status. A check that exits 0 passes. A check that exits otherwise is open when every
'FAIL item: text' line of its log names an item that the list of own misses gives for that check,
each such item's row is in the sign-off's pending list, and every session that the list names for
the check reached its verdict line; its figures are printed from its FAIL lines. Anything else
fails: a missing log or exit status, an exit without a FAIL line, an item that is not listed, a
listed row that the pending list lacks, or a session without its verdict.

The last line is OWN CHECKS PASS, OWN CHECKS OPEN (exit 0) or OWN CHECKS FAIL (exit 1).

usage: own_checks.py LOGS MISSES PENDING CHECK...
"""

import re
import sys
from pathlib import Path

FAIL_LINE = re.compile(r"^FAIL (.+?): (.*)$")


def read_misses(path):
    """check -> {item: (pending row, [session titles])}; tab-separated, '#' starts a comment."""
    misses = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not all(field.strip() for field in fields):
            raise ValueError(f"{path}:{number}: expected four tab-separated fields: {line!r}")
        check, sessions, item, row = (field.strip() for field in fields)
        titles = [title.strip() for title in sessions.split(",") if title.strip()]
        misses.setdefault(check, {})[item] = (row, titles)
    return misses


def read_pending(path):
    """Row names of the sign-off's pending list: the first word of each line that is not a comment."""
    rows = set()
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            rows.add(line.split()[0])
    return rows


def judge(check, logs, misses, pending):
    """(verdict, lines) for one check; verdict is PASS, OPEN or FAIL."""
    log = logs / f"{check}.log"
    status_file = logs / f"{check}.status"
    if not log.is_file():
        return "FAIL", [f"no log {log}"]
    if not status_file.is_file():
        return "FAIL", [f"no exit status {status_file}"]
    status_text = status_file.read_text().strip()
    if not status_text.isdigit():
        return "FAIL", [f"exit status {status_text!r} in {status_file} is not a number"]
    if int(status_text) == 0:
        return "PASS", []
    text = log.read_text(errors="replace").splitlines()
    fails = [(match.group(1), line) for line in text if (match := FAIL_LINE.match(line))]
    if not fails:
        tail = [f"  | {line}" for line in text[-5:]]
        return "FAIL", [f"exit status {status_text} without a FAIL line; the log {log} ends:"] + tail
    listed = misses.get(check, {})
    problems = []
    notes = []
    for item, line in fails:
        if item not in listed:
            problems.append(f"not a listed miss: {line}")
            continue
        row, titles = listed[item]
        if row not in pending:
            problems.append(f"listed as pending row {row}, which the pending list lacks: {line}")
            continue
        notes.append(f"listed miss (pending row {row}): {line}")
    sessions = {title for titles in (listed[item][1] for item, _ in fails if item in listed) for title in titles}
    for title in sorted(sessions):
        verdict_line = re.compile(rf"^{re.escape(title)} (PASS|FAIL)( \(\d+\))?$")
        if not any(verdict_line.match(line) for line in text):
            problems.append(f"session '{title}' did not reach its verdict line")
    if problems:
        return "FAIL", problems + notes
    return "OPEN", notes


def main(argv):
    if len(argv) < 5:
        print(__doc__.strip().splitlines()[-1])
        print("OWN CHECKS FAIL: no checks given")
        return 1
    logs, misses_path, pending_path, checks = Path(argv[1]), argv[2], argv[3], argv[4:]
    try:
        misses = read_misses(misses_path)
        pending = read_pending(pending_path)
    except (OSError, ValueError) as error:
        print(f"OWN CHECKS FAIL: {error}")
        return 1
    verdicts = {}
    for check in checks:
        verdict, lines = judge(check, logs, misses, pending)
        verdicts[check] = verdict
        print(f"own check {check}: {verdict}" + ("" if verdict == "PASS" else f" ({logs / (check + '.log')})"))
        for line in lines:
            print(f"  {line}")
    passed = [check for check in checks if verdicts[check] == "PASS"]
    opened = [check for check in checks if verdicts[check] == "OPEN"]
    failed = [check for check in checks if verdicts[check] == "FAIL"]
    counts = f"{len(passed)} passed, {len(opened)} open on listed misses" + \
        (f" ({', '.join(opened)})" if opened else "") + f", {len(failed)} failed" + \
        (f" ({', '.join(failed)})" if failed else "")
    if failed:
        print(f"OWN CHECKS FAIL: {counts}")
        return 1
    print(f"OWN CHECKS {'OPEN' if opened else 'PASS'}: {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
