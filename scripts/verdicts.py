# Verdicts against the pending list

import os
import re

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")


# Rows of the pending list are keyed by their first word. Keys with a colon belong to the
# sign-off command and are not ours.
def read_pending(path):
    rows = {}
    if path and os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                if not text or text.startswith("#"):
                    continue
                key, _, reason = text.partition(" ")
                if ":" not in key:
                    rows[key] = reason.strip()
    return rows


class Verdicts:
    def __init__(self, pending_path):
        self.pending = read_pending(pending_path)
        self.pending_path = pending_path
        self.passes = 0
        self.failures = 0
        self.open = 0

    # A miss listed as pending is open; a listed item that passes is a stale row and fails
    def item(self, key, ok, detail):
        if ok and key in self.pending:
            print(f"FAIL {key}: {detail}; it passes, so remove its row from {self.pending_path}")
            self.failures += 1
        elif ok:
            print(f"PASS {key}: {detail}")
            self.passes += 1
        elif key in self.pending:
            print(f"OPEN {key}: {detail}; pending: {self.pending[key]}")
            self.open += 1
        else:
            print(f"FAIL {key}: {detail}")
            self.failures += 1

    # An item that cannot be judged fails, listed or not
    def broken(self, key, detail):
        print(f"FAIL {key}: {detail}")
        self.failures += 1

    def close(self):
        if self.open:
            print(f"{self.open} open items are listed as pending")
        print(f"{self.passes} passed, {self.failures} failed")
        return 1 if self.failures else 0


# Split a report into its header lines and its sections, which start with '== title'.
# Returns None for a missing file; complete is False when the end line is missing.
def read_report(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError:
        return None
    report = {"header": {}, "sections": {}, "order": [], "complete": False}
    title = None
    for line in text.splitlines():
        if line.startswith("== "):
            title = line[3:].strip()
            if title == "end of report":
                report["complete"] = True
                break
            report["sections"][title] = []
            report["order"].append(title)
        elif title is None:
            key, _, value = line.partition(" ")
            report["header"][key] = value.strip()
        else:
            report["sections"][title].append(line)
    return report


# Return the last lines of a session's log, to show why its report is missing
def log_tail(path, count=5):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError:
        return f"no log at {path}"
    return "\n".join("    " + line for line in lines[-count:])


def number(text):
    try:
        value = float(text)
    except (TypeError, ValueError):
        return None
    return value if value == value and abs(value) != float("inf") else None


# Check that a report is there, whole, and of the level, mode and corner asked for
def open_report(path, expected):
    report = read_report(path)
    if report is None:
        log = re.sub(r"\.txt$", ".log", path)
        print(f"no report {path}; the session failed or did not run, its log ends:\n{log_tail(log)}")
        return None, f"no report {path}"
    if not report["complete"]:
        return None, f"{path} ends before its last line"
    for key, value in expected.items():
        if report["header"].get(key) != value:
            return None, f"{path} is for {key} {report['header'].get(key)}, not {value}"
    return report, ""
