"""One session of sta or openroad for a timing check, with a time limit and a verdict on its log."""

import math
import os
import re
import subprocess

ERROR_LINE = re.compile(r"^(Error\b|\[ERROR|CHECK-FAIL)")


def run(tool, script, settings, log_path, timeout_s, threads):
    """Runs the script and returns None when it ended cleanly, or the reason it did not."""
    command = [tool, "-no_init", "-no_splash", "-threads", str(threads), "-exit", script]
    environment = dict(os.environ, **settings)
    with open(log_path, "w") as log:
        try:
            completed = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                       stdin=subprocess.DEVNULL, timeout=timeout_s)
        except subprocess.TimeoutExpired:
            return f"{tool} timed out after {timeout_s} s (see {log_path})"
        except OSError as error:
            return f"{tool} did not start: {error}"
    with open(log_path, errors="replace") as log:
        lines = log.read().split("\n")
    for line in lines:
        if ERROR_LINE.match(line):
            return f"{line.strip()} (see {log_path})"
    if completed.returncode != 0:
        return f"{tool} exited with {completed.returncode} (see {log_path})"
    if not any(line.startswith("CHECK-DONE") for line in lines):
        return f"{tool} ended before the script's end (see {log_path})"
    return None


def read_table(path, columns):
    """Rows of a tab-separated file whose header must be exactly the given columns."""
    with open(path) as table:
        lines = [line.rstrip("\n") for line in table if line.strip()]
    if not lines or lines[0].split("\t") != columns:
        raise ValueError(f"{path} does not start with the header {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        values = line.split("\t")
        if len(values) != len(columns):
            raise ValueError(f"{path} line {number} is not parsed: {line}")
        rows.append(dict(zip(columns, values)))
    return rows


def number(text):
    """A finite number from a table cell, else ValueError."""
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(f"'{text}' is not a finite number")
    return value


def format_table(header, rows):
    """Lines of a table in columns, the header first."""
    rows = [tuple(row) for row in rows]
    widths = [max(len(str(row[i])) for row in rows + [tuple(header)]) for i in range(len(header))]
    return ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
            for row in [tuple(header)] + rows]


def print_table(header, rows):
    for line in format_table(header, rows):
        print(line)
