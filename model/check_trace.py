#!/usr/bin/env python3
"""Check the selector and read-position trace of a realigner testbench log.

The testbench prints, among other output, one line per event:

    SCENARIO run=<name> seed=<n>
    STIM t=<ns> kind=<kind> key=value ...
    TRACE t=<ns> kind=<select|jump|status> key=value ...

STIM kinds and the keys that the checker reads (other keys are allowed and ignored):

    lane_delay   member=<W0|W1|P0|P1> or lane=<0..15>
    signal_fail  member=<W0|W1|P0|P1> value=<0|1>, or mask=<0x0..0xF> (bit 0 is W0)
    apb_write    addr=<0x...> data=<0x...>
    reset        domain=<core|apb|lane>, lane=<0..15> for a lane reset
    lane_ppm     member=... or lane=...
    valid_stop   member=... or lane=...

TRACE kinds:

    select  group=<W|P|none> pos=<p>   the first output position from the new selection
    jump    from=<p> to=<p>            a discontinuity of the read position
    status  fill_w0= fill_w1= fill_p0= fill_p1= setpoint= governing=<W|P>
            selected=<W|P|none> excess_delay= w_locked= p_locked= w_eligible= p_eligible=
            switch_count=  (any subset)

Times are in ns, which are core_clk cycles at 1.0 GHz.
"""

import argparse
import re
import sys
from dataclasses import dataclass, field

POSITIONS = 1_392_640
HALF = POSITIONS // 2
FRAME = 5440
MEMBERS = ("W0", "W1", "P0", "P1")
GROUP_OF = {"W0": "W", "W1": "W", "P0": "P", "P1": "P"}
STIM_KINDS = ("lane_delay", "signal_fail", "apb_write", "reset", "lane_ppm", "valid_stop")
TRACE_KINDS = ("select", "jump", "status")
LANE_TOUCHING = ("lane_delay", "valid_stop", "lane_ppm")
LINE_KEYWORD = re.compile(r"^\s*(SCENARIO|STIM|TRACE)(\s|$)")
FIELD = re.compile(r"^([a-z_][a-z0-9_]*)=(\S+)$")

# fastest write rate of a member, beats per ns, at +100 ppm
WRITE_RATE = 0.8735 * (1 + 100e-6)

DEFAULTS = {"select": 0, "guard_low": 64, "guard_high": 960}


class ParseError(Exception):
    pass


def number(text):
    try:
        return int(text, 0)
    except ValueError:
        raise ParseError(f"not an integer: {text!r}") from None


def time_value(text):
    try:
        value = float(text)
    except ValueError:
        raise ParseError(f"not a time: {text!r}") from None
    if value < 0:
        raise ParseError(f"negative time: {text!r}")
    return value


def position(text):
    value = number(text)
    if not 0 <= value < POSITIONS:
        raise ParseError(f"position out of range: {text!r}")
    return value


def bit(text):
    value = number(text)
    if value not in (0, 1):
        raise ParseError(f"not 0 or 1: {text!r}")
    return value


def group_name(text, allow_none=False):
    if text in ("W", "P") or (allow_none and text == "none"):
        return text
    raise ParseError(f"not a group: {text!r}")


def member_of(fields):
    """Members that a STIM line touches."""
    if "member" in fields:
        name = fields["member"]
        if name not in MEMBERS:
            raise ParseError(f"not a member: {name!r}")
        return [name]
    if "lane" in fields:
        lane = number(fields["lane"])
        if not 0 <= lane < 16:
            raise ParseError(f"lane out of range: {lane}")
        return [MEMBERS[lane // 4]]
    raise ParseError("needs member= or lane=")


@dataclass
class Record:
    line: int
    keyword: str
    fields: dict
    time: float = 0.0
    kind: str = ""


def parse_line(number_in_file, text):
    match = LINE_KEYWORD.match(text)
    if not match:
        return None
    keyword = match.group(1)
    fields = {}
    for token in text.split()[1:]:
        found = FIELD.match(token)
        if not found:
            raise ParseError(f"not key=value: {token!r}")
        key, value = found.groups()
        if key in fields:
            raise ParseError(f"repeated key {key!r}")
        fields[key] = value
    record = Record(number_in_file, keyword, fields)

    if keyword == "SCENARIO":
        if "run" not in fields or "seed" not in fields:
            raise ParseError("SCENARIO needs run= and seed=")
        number(fields["seed"])
        return record

    if "t" not in fields or "kind" not in fields:
        raise ParseError(f"{keyword} needs t= and kind=")
    record.time = time_value(fields["t"])
    record.kind = fields["kind"]
    if keyword == "STIM":
        validate_stim(record)
    else:
        validate_trace(record)
    return record


def validate_stim(record):
    fields = record.fields
    kind = record.kind
    if kind not in STIM_KINDS:
        raise ParseError(f"unknown STIM kind {kind!r}")
    if kind in LANE_TOUCHING:
        member_of(fields)
    elif kind == "signal_fail":
        if "mask" in fields:
            if not 0 <= number(fields["mask"]) <= 15:
                raise ParseError("mask out of range")
        else:
            member_of(fields)
            if "value" not in fields:
                raise ParseError("signal_fail needs value= or mask=")
            bit(fields["value"])
    elif kind == "apb_write":
        if "addr" not in fields or "data" not in fields:
            raise ParseError("apb_write needs addr= and data=")
        number(fields["addr"])
        number(fields["data"])
    elif kind == "reset":
        domain = fields.get("domain")
        if domain not in ("core", "apb", "lane"):
            raise ParseError("reset needs domain=core, apb or lane")
        if domain == "lane":
            if "lane" not in fields:
                raise ParseError("a lane reset needs lane=")
            member_of({"lane": fields["lane"]})


def validate_trace(record):
    fields = record.fields
    kind = record.kind
    if kind not in TRACE_KINDS:
        raise ParseError(f"unknown TRACE kind {kind!r}")
    if kind == "select":
        if "group" not in fields or "pos" not in fields:
            raise ParseError("select needs group= and pos=")
        group_name(fields["group"], allow_none=True)
        position(fields["pos"])
    elif kind == "jump":
        if "from" not in fields or "to" not in fields:
            raise ParseError("jump needs from= and to=")
        position(fields["from"])
        position(fields["to"])
    else:
        for key, value in fields.items():
            if key.startswith("fill_") or key == "setpoint":
                fill = number(value)
                if not -HALF <= fill <= HALF:
                    raise ParseError(f"{key} out of the signed 21-bit range")
            elif key == "governing":
                group_name(value)
            elif key == "selected":
                group_name(value, allow_none=True)
            elif key in ("excess_delay", "w_locked", "p_locked", "w_eligible", "p_eligible"):
                bit(value)
            elif key in ("switch_count", "frequency"):
                number(value)


# checking

@dataclass
class Scenario:
    name: str
    line: int
    selected: str = "none"
    core_select: int = DEFAULTS["select"]
    apb_select: int = DEFAULTS["select"]
    guard_low: int = DEFAULTS["guard_low"]
    guard_high: int = DEFAULTS["guard_high"]
    apb_guard: tuple = (DEFAULTS["guard_low"], DEFAULTS["guard_high"])
    failed: dict = field(default_factory=lambda: {member: False for member in MEMBERS})
    fail_since: dict = field(default_factory=dict)
    released: dict = field(default_factory=dict)
    disturbed: dict = field(default_factory=dict)
    ineligible_seen: dict = field(default_factory=dict)
    waiting: list = field(default_factory=list)
    last_time: float = 0.0
    switch_count: int | None = None


class Checker:
    def __init__(self, sf_ns, disturb_ns, edge_beats):
        self.sf_ns = sf_ns
        self.disturb_ns = disturb_ns
        self.edge_beats = edge_beats
        self.passed = 0
        self.failed = 0
        self.scenario = None
        self.messages = []

    def check(self, condition, name, record, message):
        if condition:
            self.passed += 1
            return True
        self.failed += 1
        where = f"line {record.line}" if record else "log"
        scenario = f" [{self.scenario.name}]" if self.scenario else ""
        self.messages.append(f"FAIL {name}{scenario} {where}: {message}")
        return False

    # scenario bookkeeping

    def start(self, record):
        self.finish(None)
        self.scenario = Scenario(record.fields["run"], record.line)

    def finish(self, end_time):
        scenario = self.scenario
        if scenario is None:
            return
        for member, since, group in scenario.waiting:
            self.check(False, "signal_fail_reaction", None,
                       f"{member} failed at t={since:g} with {group} selected, and the run ended "
                       f"without a change away from {group}")
        scenario.waiting = []

    def group_failed(self, group, time, settled):
        """True if a member of group has signal fail, asserted at least settled ns before time."""
        scenario = self.scenario
        for member in MEMBERS:
            if GROUP_OF[member] != group or not scenario.failed[member]:
                continue
            if not settled or time - scenario.fail_since[member] >= self.sf_ns:
                return True
        return False

    def maybe_ineligible(self, group, time):
        scenario = self.scenario
        if self.group_failed(group, time, settled=False):
            return True
        if time - scenario.disturbed.get(group, -1e30) <= self.disturb_ns:
            return True
        return time - scenario.ineligible_seen.get(group, -1e30) <= 2000.0

    # records

    def stim(self, record):
        scenario = self.scenario
        fields = record.fields
        time = record.time
        kind = record.kind

        if kind == "signal_fail":
            if "mask" in fields:
                mask = number(fields["mask"])
                values = {member: (mask >> index) & 1 for index, member in enumerate(MEMBERS)}
            else:
                values = {member_of(fields)[0]: bit(fields["value"])}
            for member, value in values.items():
                was = scenario.failed[member]
                scenario.failed[member] = bool(value)
                if value and not was:
                    scenario.fail_since[member] = time
                    group = GROUP_OF[member]
                    if scenario.selected == group:
                        scenario.waiting.append((member, time, group))
                if was and not value:
                    scenario.released[member] = time
        elif kind == "apb_write":
            address = number(fields["addr"])
            data = number(fields["data"])
            if address == 0x004:
                scenario.apb_select = data & 1
            elif address == 0x00C:
                scenario.apb_guard = (data & 0x3FF, (data >> 16) & 0x3FF)
            # every settings write carries the whole APB copy to the core
            if 0x004 <= address <= 0x01C:
                scenario.core_select = scenario.apb_select
                scenario.guard_low, scenario.guard_high = scenario.apb_guard
            if address in (0x008, 0x00C, 0x010, 0x014, 0x018):
                scenario.disturbed["W"] = scenario.disturbed["P"] = time
        elif kind == "reset":
            domain = fields["domain"]
            if domain == "apb":
                scenario.apb_select = DEFAULTS["select"]
                scenario.apb_guard = (DEFAULTS["guard_low"], DEFAULTS["guard_high"])
            elif domain == "core":
                scenario.core_select = scenario.apb_select
                scenario.guard_low, scenario.guard_high = scenario.apb_guard
                scenario.selected = "none"
                scenario.waiting = []
                scenario.switch_count = None
                for group in ("W", "P"):
                    scenario.disturbed[group] = time
            else:
                group = GROUP_OF[member_of({"lane": fields["lane"]})[0]]
                scenario.disturbed[group] = time
        else:
            for member in member_of(fields):
                scenario.disturbed[GROUP_OF[member]] = time

    def select(self, record):
        scenario = self.scenario
        time = record.time
        new = record.fields["group"]
        old = scenario.selected
        pos = position(record.fields["pos"])

        # reaction to a signal fail of the selected group
        still = []
        for member, since, group in scenario.waiting:
            if new != group:
                self.check(time - since <= self.sf_ns, "signal_fail_reaction", record,
                           f"{member} failed at t={since:g}, selection left {group} only at t={time:g}, "
                           f"more than {self.sf_ns:g} ns later")
            elif time - since > self.sf_ns:
                self.check(False, "signal_fail_reaction", record,
                           f"{member} failed at t={since:g} and {group} is still selected at t={time:g}")
            else:
                still.append((member, since, group))
        scenario.waiting = still

        if new != "none":
            self.check(not self.group_failed(new, time, settled=True), "signal_fail_wins", record,
                       f"selected {new} while one of its members has signal fail")

            # stale beats: the group must write at least GUARD.LOW + 1 beats after a release
            # before p_r can pass the recorded position with the fill still in the band
            wait = (scenario.guard_low + 1) / WRITE_RATE
            early = [member for member in MEMBERS
                     if GROUP_OF[member] == new and time - scenario.released.get(member, -1e30) < wait]
            self.check(not early, "stale_beats", record,
                       f"selected {new} less than {wait:.0f} ns after signal fail of "
                       f"{', '.join(early)} cleared")

        if old != "none" and new != "none" and old != new and not self.maybe_ineligible(old, time):
            aligned = pos % FRAME == 0
            self.check(aligned, "frame_start", record,
                       f"change {old} to {new} away from an eligible group at pos={pos}, "
                       f"which is not a frame start (pos % 5440 = {pos % FRAME})")
            preferred = "P" if scenario.core_select else "W"
            self.check(new == preferred, "select_request", record,
                       f"change {old} to {new} away from an eligible group while the preferred group is "
                       f"{preferred} (no CONTROL.SELECT write asked for it)")

        scenario.selected = new

    def jump(self, record):
        self.check(self.scenario.selected == "none", "jump", record,
                   f"read position jumped from {record.fields['from']} to {record.fields['to']} while "
                   f"{self.scenario.selected} is selected")

    def status(self, record):
        scenario = self.scenario
        fields = record.fields
        time = record.time
        low = scenario.guard_low - self.edge_beats
        high = scenario.guard_high + self.edge_beats

        for group in ("W", "P"):
            lower = group.lower()
            if fields.get(f"{lower}_eligible") == "0":
                scenario.ineligible_seen[group] = time
            fills = [number(fields[key]) for key in (f"fill_{lower}0", f"fill_{lower}1") if key in fields]

            if fields.get(f"{lower}_eligible") == "1":
                if f"{lower}_locked" in fields:
                    self.check(fields[f"{lower}_locked"] == "1", "status", record,
                               f"{group} reads eligible but not locked")
                for fill in fills:
                    self.check(low <= fill <= high, "status", record,
                               f"{group} reads eligible with a fill of {fill} outside "
                               f"{scenario.guard_low} to {scenario.guard_high}")
                self.check(not self.group_failed(group, time, settled=True), "status", record,
                           f"{group} reads eligible while one of its members has signal fail")

            if fields.get("selected") == group:
                if f"{lower}_eligible" in fields:
                    self.check(fields[f"{lower}_eligible"] == "1", "status", record,
                               f"{group} reads selected but not eligible")
                for fill in fills:
                    self.check(low <= fill <= high, "status", record,
                               f"{group} reads selected with a fill of {fill} outside the guard band")

        governing = fields.get("governing")
        if governing:
            other = "P" if governing == "W" else "W"
            mine = fields.get(f"{governing.lower()}_locked")
            theirs = fields.get(f"{other.lower()}_locked")
            if mine is not None and theirs is not None:
                self.check(not (mine == "0" and theirs == "1"), "status", record,
                           f"{governing} governs unlocked while {other} is locked")

        if "switch_count" in fields:
            count = number(fields["switch_count"])
            if scenario.switch_count is not None:
                self.check(count >= scenario.switch_count, "status", record,
                           f"SWITCH_COUNT fell from {scenario.switch_count} to {count}")
            scenario.switch_count = count

    def take(self, record):
        if record.keyword == "SCENARIO":
            self.start(record)
            return
        if self.scenario is None:
            self.check(False, "order", record, f"{record.keyword} before any SCENARIO line")
            return
        self.check(record.time >= self.scenario.last_time, "order", record,
                   f"time t={record.time:g} runs backwards from t={self.scenario.last_time:g}")
        self.scenario.last_time = max(self.scenario.last_time, record.time)
        if record.keyword == "STIM":
            self.stim(record)
        elif record.kind == "select":
            self.select(record)
        elif record.kind == "jump":
            self.jump(record)
        else:
            self.status(record)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check a realigner testbench log against the selection rules.")
    parser.add_argument("log")
    parser.add_argument("--sf-ns", type=float, default=32.0,
                        help="largest time from a signal fail of the selected group to the change away from it")
    parser.add_argument("--disturb-ns", type=float, default=200_000.0,
                        help="time after a lane event of a group in which it may be ineligible")
    parser.add_argument("--edge-beats", type=int, default=1,
                        help="fill tolerance at the guard band edges for status reads")
    options = parser.parse_args(argv)

    checker = Checker(options.sf_ns, options.disturb_ns, options.edge_beats)
    scenarios = 0
    traces = 0
    try:
        with open(options.log, errors="replace") as log:
            lines = log.read().splitlines()
    except OSError as error:
        print(f"FAIL log: {error}")
        print("0 passed, 1 failed")
        return 2

    for index, text in enumerate(lines, start=1):
        try:
            record = parse_line(index, text)
        except ParseError as error:
            checker.check(False, "parse", Record(index, "", {}), f"{error}: {text.strip()}")
            continue
        if record is None:
            continue
        scenarios += record.keyword == "SCENARIO"
        traces += record.keyword == "TRACE"
        checker.take(record)
    checker.finish(None)

    if scenarios == 0:
        checker.check(False, "scenario", None, "no SCENARIO line in the log")
    elif traces == 0:
        checker.check(False, "scenario", None, "no TRACE line to check")

    for message in checker.messages:
        print(message)
    print(f"{checker.passed} passed, {checker.failed} failed")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
