"""Reads a level's settings.tcl, which holds plain `set name value` lines."""

import re
from pathlib import Path

SET_LINE = re.compile(r"^\s*set\s+(\w+)\s+(.+?)\s*$")


def parse_value(text):
    if text.startswith("{") and text.endswith("}"):
        return [parse_value(word) for word in text[1:-1].split()]
    try:
        return int(text)
    except ValueError:
        pass
    try:
        return float(text)
    except ValueError:
        return text


def read_settings(path):
    settings = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        match = SET_LINE.match(stripped)
        if not match:
            raise ValueError(f"{path}:{number}: not a plain set line: {line}")
        settings[match.group(1)] = parse_value(match.group(2))
    return settings


def read_table(path):
    lines = Path(path).read_text().splitlines()
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:] if line]


def snap(value, offset, pitch):
    return offset + round((value - offset) / pitch) * pitch
