"""Tests of the reference model and of the trace checker."""

import os
import subprocess
import sys
from pathlib import Path

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import check_trace, flexo, member  # noqa: E402
from model import realigner as R  # noqa: E402

CASES = ROOT / "tests" / "cases"
US = 1000
MS = 1_000_000


def report(name, **figures):
    print(f"\n{name}: " + ", ".join(f"{key}={value}" for key, value in figures.items()))


# FlexO framing

def test_crc_matches_the_standard_check_value():
    # CRC-16 with x^16 + x^12 + x^5 + 1, zero start, no reflection gives 0x31C3 on "123456789"
    assert flexo.crc16(int.from_bytes(b"123456789", "big"), 72) == 0x31C3


def test_header_round_trip_and_crc_error():
    header = flexo.Header(mfas=200, stat=0x5A, iid=7, map=3, gid=0xABCDE, avail=0x81, management=0xDEADBEEF)
    words = header.words()
    parsed, good = flexo.parse_header(words)
    assert good
    assert (parsed.mfas, parsed.stat, parsed.iid, parsed.map, parsed.gid, parsed.avail) == (200, 0x5A, 7, 3, 0xABCDE, 0x81)
    assert words[1] & 0xF00 == 0
    assert words[3] >> 16 == 0

    for lane, bit in ((0, 31), (1, 12), (2, 0), (3, 15)):
        damaged = list(words)
        damaged[lane] ^= 1 << bit
        assert not flexo.parse_header(damaged)[1]


def test_marker_rotations_stay_ten_bits_apart():
    for lane in range(4):
        pattern = flexo.marker(lane)
        for shift in range(1, 32):
            rotated = ((pattern << shift) | (pattern >> (32 - shift))) & 0xFFFFFFFF
            for other in range(4):
                assert bin(rotated ^ flexo.marker(other)).count("1") >= 10


def test_rotation_is_found_at_every_offset():
    beats = flexo.frames(3, 2)
    words = beats[:, 1]
    for offset in range(32):
        received = flexo.rotate(words, offset)
        assert np.array_equal(flexo.align(received, offset)[1:-1], words[1:-1])
        index, found = flexo.marker_hits(received)
        assert set(zip(index.tolist(), found.tolist())) == {(0, offset), (flexo.FRAME_BEATS, offset)}


def test_positions_wrap_without_a_step_in_the_buffer_address():
    last = flexo.position(255, 5439)
    assert last == flexo.POSITIONS - 1 == 1_392_639
    assert flexo.POSITIONS == 1360 * 1024
    assert (last % 1024, flexo.wrap(last + 1) % 1024) == (1023, 0)
    assert flexo.split_position(flexo.position(17, 42)) == (17, 42)
    assert flexo.signed_distance(100, 1_392_540) == 200
    assert flexo.signed_distance(1_392_540, 100) == -200
    assert flexo.signed_distance(flexo.HALF_POSITIONS, 0) == 696_320
    assert flexo.signed_distance(flexo.HALF_POSITIONS + 1, 0) == -696_319
    assert flexo.buffer_address(5) == (0, 1, 1)
    assert flexo.buffer_address(1024 + 6) == (1, 1, 0)


# member_rx

def run_member(beats, config=None, **lanes):
    return member.Member(config).run(flexo.member_lanes(beats, **lanes))


def test_member_locks_through_skew_rotation_and_lane_swap():
    header = flexo.Header(stat=1, iid=2, map=3, gid=0x12345, avail=7)
    beats = flexo.frames(250, 8, header=header)
    result = run_member(beats, lane_map=(2, 0, 3, 1), rotation=(5, 0, 31, 17), skew_ns=(0.0, 13.7, 4.0, 8.0),
                        start_ns=100.0)
    assert result.lane_map == [2, 0, 3, 1]
    assert result.count("deskew_error") == 0
    assert result.count("mf_lock") == 1

    locked = result.beat_pos >= 0
    positions = result.beat_pos[locked]
    assert np.all(np.diff(positions) % flexo.POSITIONS == 1)
    payload = (positions % flexo.FRAME_BEATS) >= 2
    expected = flexo.payload(positions[payload])
    assert np.array_equal(result.beat_data[locked][payload], expected)
    assert result.overhead["header"].gid == 0x12345

    # the multiframe wraps from 255 to 0 inside this run
    assert (flexo.POSITIONS - 1) in positions and 0 in positions


@pytest.mark.parametrize("skew", [13.7, 14.9])
def test_member_deskew_tolerance(skew):
    beats = flexo.frames(0, 5)
    for order in ((0.0, skew, 3.0, 5.0), (skew, 0.0, skew - 1.0, 2.0)):
        result = run_member(beats, skew_ns=order, rotation=(3, 9, 0, 30))
        if skew < 13.74:
            assert result.count("deskew_error") == 0 and result.count("mf_lock") == 1
        else:
            assert result.count("deskew_error") > 0 and result.count("deskew_aligned") == 0


@pytest.mark.parametrize("missing", [2, 3])
def test_lane_loses_lock_after_three_missed_markers(missing):
    corrupt = {frame: {"marker": [2]} for frame in range(3, 3 + missing)}
    result = run_member(flexo.frames(0, 9, corrupt=corrupt))
    assert result.count("lane_unlock") == (1 if missing == 3 else 0)


@pytest.mark.parametrize("check", [True, False])
def test_frame_lock_drops_after_frame_loss_crc_errors(check):
    corrupt = {frame: {"crc": True} for frame in range(4, 7)}
    config = member.MemberConfig(crc_check=check)
    result = run_member(flexo.frames(0, 9, corrupt=corrupt), config)
    if check:
        assert result.count("crc_error") == 3
        assert result.count("frame_unlock") == 1
    else:
        assert result.count("crc_error") == 0
        assert result.count("frame_unlock") == 0
    updates = [event.value.mfas for event in result.events if event.kind == "oh_update"]
    if check:
        assert not {4, 5, 6} & set(updates)
    else:
        assert {4, 5, 6} <= set(updates)


def test_unexpected_mfas_drops_multiframe_lock_only_after_frame_loss_frames():
    corrupt = {frame: {"mfas": 99} for frame in (5, 6)}
    result = run_member(flexo.frames(0, 8, corrupt=corrupt))
    assert result.count("mf_lock") == 1 and result.count("mf_unlock") == 0
    corrupt[7] = {"mfas": 99}
    result = run_member(flexo.frames(0, 8, corrupt=corrupt))
    assert result.count("mf_unlock") == 1
    assert result.count("frame_unlock") == 0


@pytest.mark.parametrize("gap_ns, rule", [(20.0, 32), (60.0, 32), (60.0, None)])
def test_no_beat_rule_clears_beat_locked(gap_ns, rule):
    beats = flexo.frames(0, 9)
    stop_word = 6 * flexo.FRAME_BEATS + 100
    config = member.MemberConfig(no_beat_cycles=rule)
    result = run_member(beats, config, stops=[(stop_word, gap_ns)])
    stopped = [event.cycle for event in result.events if event.kind == "beat_unlock" and event.value == "no beat"]
    if gap_ns > 32 * flexo.BEATS_PER_CYCLE and rule is not None:
        assert len(stopped) >= 1
        gaps = np.diff(result.beat_cycle)
        last_before = result.beat_cycle[np.argmax(gaps > 32)]
        assert stopped[0] == last_before + 32

        # back only through a new multiframe lock
        relock = [cycle for cycle in result.times("beat_lock") if cycle > stopped[0]]
        assert relock and relock[0] - stopped[0] > flexo.FRAME_BEATS
    else:
        assert stopped[:1] == [] or stopped[0] > result.beat_cycle[-1]


def test_lane_reset_clears_beat_locked_and_relocks():
    lanes = flexo.member_lanes(flexo.frames(0, 14))
    lanes[1].resets.append((40_000.0, 40_020.0))
    result = member.Member().run(lanes)
    resets = result.times("lane_reset")
    assert result.times("beat_lock")[0] < resets[0]
    assert resets[0] in result.times("beat_unlock")
    assert resets[0] in result.times("mf_unlock")
    relocked = [cycle for cycle in result.times("beat_lock") if cycle > resets[0]]
    assert len(relocked) == 1
    after = result.beat_locked & (result.beat_cycle > relocked[0])
    positions = result.beat_pos[after]
    assert np.all(np.diff(positions) == 1)
    assert np.array_equal(result.beat_data[after][positions % flexo.FRAME_BEATS >= 2][:, 0],
                          flexo.payload(positions[positions % flexo.FRAME_BEATS >= 2])[:, 0])


# realigner: ordinary operation

def make(offsets, settings=None, rules=None, ppm=0.0, jitter=0.0, locked=True, no_beat_cycles=32,
         sample_every=1000):
    lines = [R.Line(offset, ppm, locked=locked, no_beat_cycles=no_beat_cycles, jitter=jitter, seed=index + 1)
             for index, offset in enumerate(offsets)]
    return R.Realigner(lines, settings or R.Settings(), rules or R.Rules(), sample_every=sample_every)


def test_nominal_word():
    assert R.NOMINAL_WORD == int(0.8735 * 2**48)


def test_power_up_acquires_and_output_rate_tracks_the_line():
    model = make([50_000, 50_000, 49_990, 49_990], ppm=37.0)
    model.run(20 * US)
    assert model.jumps[0][:1] == (0,) and model.jumps[0][2] == 50_000 - 512

    # P's lock record is passed first, so P is taken from none and W at the next frame start
    first_cycle, first_position, _, group = model.segments[0]
    assert group == R.PROTECT and 49_991 <= first_position <= 49_993
    assert first_cycle >= (49_991 - 49_488) / 0.8736
    assert model.selections[1][1:] == (10 * flexo.FRAME_BEATS, R.WORKING)
    before = model.words_out
    model.run(1 * MS, step=16)
    rate = (model.words_out - before) / (1 * MS - 20 * US)
    report("output rate", words_per_cycle=f"{rate:.6f}", expected=f"{0.8735 * (1 + 37e-6):.6f}")
    assert rate == pytest.approx(0.8735 * (1 + 37e-6), abs=3e-6)
    assert not model.slips


def test_select_write_switches_at_the_next_frame_start():
    model = make([50_000, 50_000, 49_990, 49_990])
    model.run(30 * US)
    assert model.selected == R.WORKING
    model.write_at(30 * US + 5, 0x004, 1)
    model.run(45 * US)
    cycle, position, group = model.selections[-1]
    assert group == R.PROTECT and position % flexo.FRAME_BEATS == 0
    assert cycle - (30 * US + 5) <= flexo.FRAME_BEATS / 0.8735 + 2
    assert all(count > 0 for _, _, count, _ in model.segments)
    assert not model.jumps[1:]


def test_signal_fail_switches_in_the_next_cycle_and_both_fail_stops_output():
    model = make([50_000, 50_000, 49_990, 49_990])
    model.run(30 * US)
    model.fail_at(30 * US, 0, True)
    model.run(30 * US + 10)
    assert model.selections[-1][:1] == (30 * US + 1,) and model.selections[-1][2] == R.PROTECT

    model.fail_at(31 * US, 2, True)
    model.run(31 * US + 10)
    assert model.selections[-1][0] == 31 * US + 1 and model.selections[-1][2] is None
    registers = model.register_status()
    assert registers["STATUS"] & 0xC3 == 0 and registers["SWITCH_COUNT"] == len(model.selections)
    before = (model.p_r, model.words_out)
    model.run(32 * US)
    assert model.p_r != before[0] and len(model.jumps) == 1
    assert model.words_out == before[1]


def test_fill_is_right_across_the_multiframe_wrap():
    start = R.POSITIONS - 2_000
    model = make([start, start, start - 30, start - 30])
    model.run(40 * US)
    assert model.selections[-1][2] == R.WORKING and len(model.selections) <= 3
    assert all(abs(fill - 512) <= 32 for fill in model.fill)
    assert model.positions[0] < 100_000
    assert not model.slips and len(model.jumps) == 1


# review case 1: near-equal delays, governance and the 100 ppm line

CASE1 = dict(offsets=[10_000, 10_000, 9_999.5, 9_999.5], ppm=100.0, jitter=1.0)


def case1(rules, until, step, sample_every=10_000):
    model = make(CASE1["offsets"], R.Settings(fill_target=500, guard_high=900), rules, ppm=CASE1["ppm"],
                 jitter=CASE1["jitter"], sample_every=sample_every)
    return model.run(until, step)


@pytest.fixture(scope="module")
def case1_specified():
    # a 32-cycle step of the control law; test_case1_step_does_not_change_the_result covers it
    return case1(R.Rules(), 5 * MS, 32)


def test_case1_fills_hold_the_setpoint_for_5_ms(case1_specified):
    model = case1_specified
    fills = np.array(model.samples.fill)
    settled = fills[np.array(model.samples.cycle) >= 100 * US]
    report("case 1, specified", fills_after_5ms=model.fill, low=int(settled.min()), high=int(settled.max()),
           governance_changes=model.governance_changes, switches=model.switch_count)
    assert settled.min() >= 497 and settled.max() <= 503
    assert model.governance_changes == 1
    assert len(model.jumps) == 1
    assert set(model.samples.selected[10:]) == {R.WORKING}


def test_case1_step_does_not_change_the_result():
    fine = case1(R.Rules(), 150 * US, 1)
    coarse = case1(R.Rules(), 150 * US, 32)
    fine_fills = np.array(fine.samples.fill)[5:]
    coarse_fills = np.array(coarse.samples.fill)[5:]
    assert np.abs(fine_fills - coarse_fills).max() <= 2
    assert fine.governance_changes == coarse.governance_changes == 1


def test_case1_without_hysteresis_leaves_the_guard_band():
    rules = R.Rules(hysteresis=False, keep_error=False)
    model = case1(rules, 300 * US, 2, sample_every=1000)
    fills = np.array(model.samples.fill)
    outside = np.flatnonzero((fills.min(axis=1) < 64) | (fills.max(axis=1) > 900))
    stops = [cycle for cycle, _, group in model.selections if group is None]
    report("case 1, smaller fill governs and setpoint from the present fill",
           governance_changes=model.governance_changes, lowest=int(fills.min()), highest=int(fills.max()),
           first_outside_us=model.samples.cycle[outside[0]] / US if len(outside) else None,
           output_stops=len(stops), reloads=len(model.jumps) - 1)
    assert len(stops) > 0 and len(model.jumps) > 1


def test_case1_clearing_the_error_at_each_hand_over_drifts():
    rules = R.Rules(hysteresis=False, keep_error=False, handover_keeps_word=False)
    model = case1(rules, 1 * MS, 16)
    fills = np.array(model.samples.fill)
    report("case 1, error cleared at each hand-over", fill_after_1ms=model.fill, highest=int(fills.max()))
    assert fills.max() >= 540


# review case 2: a member that stops delivering beats

def case2(no_beat_cycles):
    # P is 200 beats later than W and governs, so W sits near 700 and P near T = 500
    model = make([100_000, 100_000, 99_800, 99_800], R.Settings(fill_target=500), no_beat_cycles=no_beat_cycles,
                 sample_every=100)
    model.run(400 * US, step=16)
    before = list(model.fill)
    model.line_event_at(400 * US, 2, "valid_stop", R.Line.stop)
    model.line_event_at(450 * US, 2, "valid_stop", R.Line.resume)
    model.run(405 * US)
    model.run(600 * US, step=16)
    return model, before


def test_case2_no_beat_rule_hands_the_dpll_to_the_live_group():
    model, before = case2(32)
    fills = np.array(model.samples.fill)
    after = np.array(model.samples.cycle) >= 400 * US
    report("case 2, no-beat rule", fills_before=before, fills_at_end=model.fill,
           w_range=(int(fills[after, :2].min()), int(fills[after, :2].max())))
    assert model.selections[-1][2] == R.WORKING and model.selections[-1][0] < 400 * US
    assert fills[after, :2].max() <= 960 and fills[after, :2].min() >= 64
    assert not model.slips

    # P0 relocks after its beats resume, and P, the later group, governs again
    governing = np.array(model.samples.governing)
    cycles = np.array(model.samples.cycle)
    assert set(governing[(cycles > 401 * US) & (cycles < 450 * US)]) == {R.WORKING}
    assert model.governing == R.PROTECT and model.eligible == [True, True]


def test_case2_without_the_rule_the_stopped_member_takes_the_good_group_out():
    model, _ = case2(None)
    fills = np.array(model.samples.fill)
    stops = [cycle for cycle, _, group in model.selections if group is None and cycle > 400 * US]
    report("case 2, no rule", w_fill_peak=int(fills[:, :2].max()), output_stops=len(stops),
           first_output_stop_us=(stops[0] - 400 * US) / US if stops else None, reloads=len(model.jumps) - 1)
    assert stops and fills[:, :2].max() > 960


# review case 3: beats received during a fault

def case3(stale_beats):
    model = make([100_000, 100_000, 99_900, 99_900], R.Settings(fill_target=500), R.Rules(stale_beats=stale_beats))
    model.run(300 * US, step=16)
    start = 300 * US
    for member_index in (2, 3):
        model.fail_at(start, member_index, True)
        model.fail_at(start + 2 * US, member_index, False)
    model.fail_at(start + 2 * US + 100, 0, True)
    model.run(start)
    first = model.lines[2].position(start)
    model.run(start + 2 * US)
    last = model.lines[2].position(start + 2 * US)
    model.run(start + 10 * US)
    return model, first, last, start


def test_case3_recovered_group_waits_for_its_stale_beats():
    model, first, last, start = case3(True)
    bad = model.words_from(R.PROTECT, first + 1, last)
    taken = [(cycle, group) for cycle, _, group in model.selections if cycle > start]
    gap = taken[-1][0] - taken[-2][0]
    report("case 3, stale-beat rule", fill_p=model.fill[2], bad_words_out=bad,
           output_gap_ns=gap, p_selected_after_release_ns=taken[-1][0] - (start + 2 * US))
    assert bad == 0
    assert taken[-2][1] is None and taken[-1][1] == R.PROTECT


def test_case3_without_the_rule_beats_from_the_fault_leave_as_valid_data():
    model, first, last, _ = case3(False)
    bad = model.words_from(R.PROTECT, first + 1, last)
    report("case 3, no rule", bad_words_out=bad)
    assert bad > 300


# review case 4: a path that returns earlier

def case4(goal, jitter=1.0, p1_earlier=0, margin=16):
    settings = R.Settings(fill_target=300, guard_high=900)
    offsets = [200_000, 200_000, 199_600, 199_600 + p1_earlier]
    model = make(offsets, settings, R.Rules(setpoint_goal=goal, guard_margin=margin), jitter=jitter,
                 sample_every=500)
    for member_index in (2, 3):
        model.lines[member_index].locked = False
        model.line_event_at(20 * US, member_index, "lane_delay", R.Line.lose)
    model.run(650 * US, step=32)
    before = list(model.fill)

    # P is rerouted 800 beats shorter, so it comes back 400 beats ahead of W
    for member_index in (2, 3):
        model.line_event_at(650 * US, member_index, "lane_delay", R.Line.reroute, -800, 10 * US)
    model.run(1300 * US, step=32)
    cycles = np.array(model.samples.cycle)
    eligible = np.array(model.samples.eligible)[:, 1]
    return model, before, cycles, eligible


def test_case4_returning_group_gets_back_into_the_guard_band():
    model, before, cycles, eligible = case4("guard")
    back = cycles[(cycles > 670 * US) & eligible]
    report("case 4, specified", fills_before=before, fills_at_end=model.fill, setpoint=model.setpoint,
           p_eligible_after_us=(back[0] - 650 * US) / US if len(back) else None)
    assert before[0] == pytest.approx(700, abs=3) and before[2] == pytest.approx(300, abs=3)
    assert len(back) and back[0] - 650 * US < 300 * US

    # the setpoint comes down until P is 16 beats inside its upper guard, not to T
    assert model.fill[2] == pytest.approx(884, abs=2) and model.fill[0] == pytest.approx(484, abs=2)
    assert eligible[cycles > 1100 * US].all()


def test_case4_goal_right_at_the_guard_leaves_the_group_on_its_edge():
    model, _, cycles, eligible = case4("guard", margin=0)
    late = eligible[cycles > 1100 * US]
    toggles = int(np.abs(np.diff(late.astype(int))).sum())
    report("case 4, goal rule at GUARD.HIGH itself", fills=model.fill, p_eligible_share=f"{late.mean():.2f}",
           eligibility_changes_in_200us=toggles)
    assert model.fill[2] == pytest.approx(900, abs=2)
    assert 0 < late.mean() < 1 and toggles > 10


def test_case4_setpoint_held_above_t_shuts_the_group_out():
    model, _, _, eligible = case4("hold")
    report("case 4, setpoint never lowered", fills_at_end=model.fill)
    assert model.fill[2] > 1000 and not eligible[-200:].any()


def test_case4_goal_of_t_returns_to_t_and_t_plus_the_delay():
    model, _, cycles, eligible = case4("target")
    report("case 4, goal always T", fills_at_end=model.fill)
    assert model.fill[0] == pytest.approx(300, abs=2) and model.fill[2] == pytest.approx(700, abs=2)
    assert eligible[cycles > 1100 * US].all()


@pytest.mark.parametrize("goal", ["guard", "target"])
def test_case4_member_skew_inside_the_returning_group(goal):
    # P1 arrives 60 beats before P0. The guard rules watch the larger member fill, so the
    # setpoint comes down until P1 is back inside the band.
    model, _, cycles, eligible = case4(goal, jitter=0.0, p1_earlier=60)
    report(f"case 4, P1 60 beats ahead of P0, goal {goal}", fills_at_end=model.fill)
    assert model.fill[3] <= 900
    assert eligible[cycles > 1100 * US].all()


# a late group brought in against the other group's upper guard

def excess(margin):
    model = make([100_000, 100_000, 99_400, 99_400], rules=R.Rules(guard_margin=margin), jitter=1.0,
                 sample_every=500)
    for member_index in (2, 3):
        model.lines[member_index].locked = False
        model.line_event_at(20 * US, member_index, "lane_delay", R.Line.lose)
    model.run(900 * US, step=32)
    switches = model.switch_count
    model.run(1200 * US, step=32)
    cycles = np.array(model.samples.cycle)
    eligible = np.array(model.samples.eligible)[cycles > 900 * US, 0]
    return model, model.switch_count - switches, eligible


def test_excess_delay_stops_the_rise_inside_the_earlier_group_band():
    model, switches, eligible = excess(16)
    report("excess delay, specified", fills=model.fill, excess_delay=model.excess_delay, switches_in_300us=switches)
    assert model.excess_delay
    assert model.fill[0] == pytest.approx(944, abs=2) and model.fill[2] == pytest.approx(344, abs=2)
    assert switches == 0 and eligible.all()


def test_excess_delay_stopped_at_the_guard_itself_rests_on_the_edge():
    # Without the 16-beat margin the earlier group rests on its band edge. It stays eligible
    # here, and the margin is kept for the overshoot of a faster ramp.
    model, switches, eligible = excess(0)
    report("excess delay, rise stopped at GUARD.HIGH itself", fills=model.fill,
           w_eligible_share=f"{eligible.mean():.2f}", switches_in_300us=switches)
    assert model.fill[0] == pytest.approx(960, abs=1)
    assert model.excess_delay


# review case 5: the only healthy group is locked but outside the guard band

def case5(reload_outside_guard):
    settings = R.Settings(fill_target=300)
    model = make([300_000, 300_000, 301_500, 301_500], settings, R.Rules(reload_outside_guard=reload_outside_guard))
    model.run(50 * US, step=16)
    before = list(model.fill)
    for member_index in (0, 1):
        model.line_event_at(50 * US, member_index, "lane_delay", R.Line.lose, 10 * MS)
    model.run(50 * US + 2)
    words = model.words_out
    model.run(1 * MS, step=16)
    return model, before, model.words_out - words


def test_case5_reload_from_the_group_outside_the_band_recovers():
    model, before, _ = case5(True)
    resumed = [cycle for cycle, _, group in model.selections if group == R.PROTECT]
    report("case 5, specified", fills_before=before, fills_after=model.fill[2:],
           recovery_cycles=resumed[0] - 50 * US if resumed else None)
    assert before[2] == pytest.approx(1800, abs=2)
    assert resumed and resumed[0] - 50 * US <= 4
    assert model.fill[2] == pytest.approx(300, abs=3) and model.selected == R.PROTECT


def test_case5_waiting_for_a_lock_event_leaves_the_output_dead():
    model, _, words = case5(False)
    report("case 5, load only on a lock event", output_words_after_loss=words)
    assert model.selected is None and words == 0


def test_case5_short_fault_on_both_groups_keeps_the_read_position():
    model = make([100_000, 100_000, 99_950, 99_950])
    model.run(40 * US, step=16)
    for member_index in range(4):
        model.fail_at(40 * US, member_index, True)
        model.fail_at(41 * US, member_index, False)
    model.run(50 * US)
    assert len(model.jumps) == 1 and not model.slips
    assert model.selected == R.WORKING

    # nothing written during the fault is read out, and the stream resumes right after it
    for group, line in ((R.WORKING, model.lines[0]), (R.PROTECT, model.lines[2])):
        assert model.words_from(group, line.position(40 * US) + 1, line.position(41 * US)) == 0
    resumed = [segment for segment in model.segments if segment[0] > 40 * US][0]
    assert resumed[3] == R.PROTECT
    assert 1 <= resumed[1] - model.lines[2].position(41 * US) <= 2


# trace checker

def run_checker(path, *options):
    return subprocess.run([sys.executable, "-m", "model.check_trace", str(path), *options], cwd=ROOT,
                          capture_output=True, text=True, timeout=60)


def test_checker_passes_the_good_log():
    result = run_checker(CASES / "trace_good.log")
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines()[-1].endswith(" 0 failed")


@pytest.mark.parametrize("name, rule", [
    ("trace_no_scenario.log", "scenario"),
    ("trace_unparsed.log", "parse"),
    ("trace_switch_not_at_frame_start.log", "frame_start"),
    ("trace_late_signal_fail.log", "signal_fail_reaction"),
    ("trace_jump_while_selected.log", "jump"),
    ("trace_status_inconsistent.log", "status"),
    ("trace_stale_select.log", "stale_beats"),
])
def test_checker_fails_the_bad_logs(name, rule):
    result = run_checker(CASES / name)
    assert result.returncode != 0
    assert f"FAIL {rule}" in result.stdout, result.stdout
    closing = result.stdout.splitlines()[-1]
    assert closing.endswith("failed") and not closing.endswith(" 0 failed")


def test_checker_fails_on_a_missing_log(tmp_path):
    result = run_checker(tmp_path / "absent.log")
    assert result.returncode != 0


def test_checker_passes_a_trace_of_the_model(tmp_path):
    model = make([50_000, 50_000, 49_990, 49_990])
    model.run(20 * US)
    model.status_at(20 * US)
    model.write_at(20 * US + 3, 0x004, 1)
    model.run(30 * US)
    model.fail_at(30 * US, 2, True)
    model.status_at(30 * US + 50)
    model.fail_at(31 * US, 2, False)
    model.fail_at(31 * US + 10, 0, True)
    model.fail_at(31 * US + 10, 1, True)
    model.run(36 * US)
    model.status_at(36 * US)
    model.run(36 * US + 1)
    log = tmp_path / "model.log"
    log.write_text("\n".join(["other output"] + model.trace("model_switches", 3)) + "\n")
    result = run_checker(log)
    assert result.returncode == 0, log.read_text() + result.stdout
    assert check_trace.main([str(log)]) == 0
