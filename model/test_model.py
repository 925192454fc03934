"""Checks of the reference model against hand-derived results."""

import filecmp
import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases  # noqa: E402
from channel import Channel, Echo, Generator, held_high, pattern_26g, random_gaps  # noqa: E402
from xtc_model import (ENABLE, LANE_REGISTERS as LANE, LEVEL, SIGN, SYMBOLS,  # noqa: E402
                       TOP_REGISTERS as TOP, Cluster, History, Lane, MemoryTimingError,
                       PeakList, slice_symbol)

FREEZE_ALL = 0x3F0


def run_lane(channel, ring, cycles=None):
    lane = Lane()
    for address, data in ring:
        lane.write(address, data)
    records = []
    for cycle, bits in enumerate(channel.valid[:cycles]):
        record = lane.step(cycle, bits[0], channel.samples[cycle][0])
        if record is not None:
            records.append(record)
    lane.finish()
    return lane, records


def run_cluster(channel, ring):
    cluster = Cluster()
    for hop, address, data in ring:
        cluster.write(hop, address, data)
    outputs = [[] for _ in range(4)]
    for cycle, bits in enumerate(channel.valid):
        for lane, record in enumerate(cluster.step(cycle, bits, channel.samples[cycle])):
            if record is not None:
                outputs[lane].append(record)
    cluster.finish()
    return cluster, outputs


# slicer

def test_slicer_thresholds():
    amp = 32
    assert [slice_symbol(y, amp) for y in (-257, -256, -1, 0, 255, 256)] == [0, 1, 1, 2, 2, 3]
    assert slice_symbol(-81, 10) == 0 and slice_symbol(80, 10) == 3


# cancellation

def test_echo_144_cancelled_with_right_coefficient():
    valid = held_high(400, 1)
    echo = Echo(0, 144, 8)
    channel = Channel(1, valid, [echo], noise=2, lanes=1)
    clean = Channel(1, valid, [], noise=2, lanes=1)
    ring = [(LANE["LMS_CTRL"], FREEZE_ALL), (LANE["TAP_CTRL_0"], ENABLE | 144),
            (LANE["COEF_0"], echo.coefficient)]
    _, records = run_lane(channel, ring)
    for record in records[7:]:
        cycle = record["cycle"]
        assert record["active"] == [0]
        assert record["sums"] == [4 * x for x in clean.samples[cycle][0]]


def test_decisions_equal_symbols_on_clean_channel():
    valid = pattern_26g(700)
    echoes = []
    ring = []
    for lane in range(4):
        aggressor = (lane + 2) % 4
        reflections = [Echo(lane, 170 + lane, 5), Echo(lane, 900, -3)]
        crosstalk = Echo(lane, 400 + 5 * lane, 2, source=aggressor)
        echoes += reflections + [crosstalk]
        hop = lane + 1
        ring += [(hop, LANE["LMS_CTRL"], FREEZE_ALL)]
        ring += make_cases.tap_writes(hop, [(j, e.delay, e.coefficient)
                                            for j, e in enumerate(reflections)])
        ring += make_cases.xtap_writes(hop, [(1, crosstalk.coefficient)])
        ring += [(0, TOP[f"COPY_CTRL_{2 * aggressor + 1}"], ENABLE | crosstalk.delay),
                 (0, TOP[f"XBAR_SEL_{2 * lane + 1}"], 2 * aggressor + 1)]
    channel = Channel(2, valid, echoes, noise=0)
    _, outputs = run_cluster(channel, ring)
    for lane in range(4):
        for record in outputs[lane][900 // SYMBOLS + 1:]:
            symbols = channel.symbols(lane, record["word"])
            assert record["decisions"] == symbols
            assert record["sums"] == [128 * LEVEL[code] for code in symbols]
            assert record["active"] == [0, 1, 5]


def test_wrong_coefficient_is_caught():
    channel, run = make_cases.lane_loop144(False)
    make_cases.require_right_decisions(run, channel, [0], 7)
    wrong_ring = make_cases.tap_writes(0, [(0, 144, -4 * 12)])
    wrong = make_cases.run_lane(channel, wrong_ring, [], [])
    with pytest.raises(make_cases.CaseError):
        make_cases.require_right_decisions(wrong, channel, [0], 7)


def test_crosstalk_window_is_aggressor_delayed():
    valid = random_gaps(500, Generator(3), longest_gap=6)
    channel = Channel(3, valid, [], noise=0)
    delay = 333
    ring = [(0, TOP["COPY_CTRL_5"], ENABLE | delay), (0, TOP["XBAR_SEL_1"], 5)]
    cluster = Cluster()
    for hop, address, data in ring:
        cluster.write(hop, address, data)
    word = 0
    seen = 0
    for cycle, bits in enumerate(valid):
        windows = cluster.top.windows(cycle, bits)
        if bits[0]:
            agg_valid, window = windows[0][1]
            assert agg_valid == (word >= delay // SYMBOLS + 1)
            if agg_valid:
                stream = channel.transmitted[2]
                start = word * SYMBOLS - delay
                assert window == stream[start:start + SYMBOLS]
                seen += 1
            cluster.top.capture(cycle, bits, [channel.symbols(lane, word) for lane in range(4)],
                                [[1] * SYMBOLS] * 4)
            word += 1
    assert seen > 300


# fill rule

def test_fill_rule_blocks_reads_until_history_full():
    valid = random_gaps(900, Generator(4), longest_gap=6)
    channel = Channel(4, valid, [], noise=2, lanes=1)
    ring = [(LANE["TAP_CTRL_1"], ENABLE | 1000), (LANE["SEARCH_BASE"], 1000),
            (LANE["SEARCH_STEPS"], 2), (LANE["SEARCH_DWELL"], 20), (LANE["SEARCH_CTRL"], 1)]
    lane, records = run_lane(channel, ring)
    active = [record["word"] for record in records if 1 in record["active"]]
    assert active[0] == 1000 // SYMBOLS + 1
    assert active == list(range(active[0], len(records)))
    assert lane.search.first_counted == 1000 // SYMBOLS + 1
    assert lane.search.done


def test_delay_out_of_range_is_inactive():
    channel = Channel(5, held_high(200, 1), [], lanes=1)
    ring = [(LANE["TAP_CTRL_0"], ENABLE | 143), (LANE["TAP_CTRL_1"], ENABLE | 1560),
            (LANE["TAP_CTRL_2"], 144)]
    _, records = run_lane(channel, ring)
    assert all(record["active"] == [] for record in records)


# memory timing

def history_with_cycles(cycles, write_edge, read_edge):
    history = History(write_edge, read_edge)
    for word, cycle in enumerate(cycles):
        history.append([word % 4] * SYMBOLS, cycle)
    return history


def test_shortest_reflection_delay_is_six_words():
    cycles = list(range(20))
    history = history_with_cycles(cycles, 7, 2)
    history.pair(19, 6, 19)
    with pytest.raises(MemoryTimingError):
        history.read(19 - 5, 19)


def test_longest_delay_holds_after_four_empty_cycles():
    # words 0 to 99 back to back, then four empty cycles before word 100
    cycles = list(range(100)) + [104]
    history = history_with_cycles(cycles[:100], 7, 2)
    reader = cycles[100]
    history.read(100 - 64, reader)
    with pytest.raises(MemoryTimingError):
        history.read(100 - 65, reader)


def test_longest_delay_in_top_copies():
    # the copies write three edges later than the lane, so six empty cycles are the worst case
    cycles = list(range(100)) + [106]
    history = history_with_cycles(cycles[:100], 8, 1)
    history.read(100 - 64, cycles[100])
    with pytest.raises(MemoryTimingError):
        history.read(100 - 65, cycles[100])


# LMS

@pytest.mark.parametrize("gaps", [False, True])
def test_lms_update_reaches_word_seven_cycles_later(gaps):
    cycles = 600
    valid = random_gaps(cycles, Generator(6), longest_gap=3) if gaps else held_high(cycles, 1)
    channel = Channel(6, valid, [Echo(0, 240, 6)], noise=2, lanes=1)
    ring = [(LANE["LMS_CTRL"], 8), (LANE["TAP_CTRL_0"], ENABLE | 240), (LANE["COEF_0"], 20)]
    lane, records = run_lane(channel, ring)
    q = 240 // SYMBOLS
    counts = {}
    for record in records:
        if record["active"] == [0]:
            window = records[record["word"] - q]["decisions"]
            counts[record["word"]] = sum(e * SIGN[code]
                                         for e, code in zip(record["error_signs"], window))
    for record in records:
        total = sum(count for word, count in counts.items()
                    if records[word]["cycle"] <= record["cycle"] - 7)
        assert record["coefficients"][0] == ((20 << 11) + (total << 8)) >> 11
    assert records[-1]["coefficients"][0] != 20


def test_lms_converges_from_zero():
    channel, run = make_cases.lane_adapt()
    for name, target in zip(make_cases.COEF_NAMES, (24, -12, 8, -8, 16, -12)):
        value = make_cases.signed16(make_cases.read_value(run, 0, LANE[name]))
        assert abs(value - target) <= 3


def test_steady_words_toggle_coefficient():
    # the cluster bench's snapshot bursts: every sample +32, one word every 47 cycles
    lane = Lane()
    lane.write(LANE["LMS_CTRL"], 9)
    lane.write(LANE["TAP_CTRL_0"], ENABLE | 144)
    for cycle in range(8):
        lane.step(cycle, 1, [32] * SYMBOLS)
    lane.finish()
    lane.write(LANE["COEF_0"], 0)
    values = []
    for word in range(6):
        record = lane.step(60 + 47 * word, 1, [32] * SYMBOLS)
        assert record["active"] == [0]
        lane.finish()
        values.append(lane.read(LANE["COEF_0"]))
    assert values == [6, 0, 6, 0, 6, 0]


def test_frozen_tap_keeps_coefficient():
    channel = Channel(7, held_high(300, 1), [Echo(0, 200, 9)], lanes=1)
    ring = [(LANE["LMS_CTRL"], 0x10 | 8), (LANE["TAP_CTRL_0"], ENABLE | 200),
            (LANE["COEF_0"], 0x1F0)]
    lane, _ = run_lane(channel, ring)
    assert lane.read(LANE["COEF_0"]) == 0xFFF0


# searches

def test_search_finds_planted_echo():
    channel = Channel(8, held_high(700, 1), [Echo(0, 611, 8)], lanes=1)
    ring = [(LANE["SEARCH_BASE"], 580), (LANE["SEARCH_STEPS"], 6), (LANE["SEARCH_DWELL"], 40),
            (LANE["SEARCH_CTRL"], 1)]
    lane, _ = run_lane(channel, ring)
    assert lane.read(LANE["SEARCH_STATUS"]) == 2
    assert lane.read(LANE["SEARCH_BASE"]) == 576
    assert lane.search.peaks.entries[0] == (611, 41 * SYMBOLS)
    assert lane.read(LANE["PEAK_DELAY_0"]) == 0x8000 | 611


def test_search_skips_first_word_of_each_group():
    channel = Channel(9, held_high(300, 1), [], lanes=1)
    ring = [(LANE["SEARCH_BASE"], 144), (LANE["SEARCH_STEPS"], 3), (LANE["SEARCH_DWELL"], 9),
            (LANE["SEARCH_CTRL"], 1)]
    lane, _ = run_lane(channel, ring)
    # group 0 counts words 7 to 16, and groups 1 and 2 skip their first word
    assert lane.search.first_counted == 7
    assert [(base, first, last) for base, _, first, last in lane.search.group_log] == [
        (144, 7, 16), (152, 18, 27), (160, 29, 38)]


def test_search_ends_at_range_limit():
    channel = Channel(10, held_high(400, 1), [], lanes=1)
    ring = [(LANE["SEARCH_BASE"], 1536), (LANE["SEARCH_STEPS"], 9), (LANE["SEARCH_DWELL"], 0),
            (LANE["SEARCH_CTRL"], 1)]
    lane, _ = run_lane(channel, ring)
    assert [entry[0] for entry in lane.search.group_log] == [1536, 1544, 1552]
    assert lane.search.status() == 2


def test_peak_list_keeps_first_of_equal_peaks():
    peaks = PeakList()
    for delay, value in [(300, 5), (301, -9), (302, 9), (303, 1), (304, 7), (305, -7), (306, 2)]:
        peaks.offer(delay, value)
    assert peaks.entries == [(301, -9), (302, 9), (304, 7), (305, -7)]
    assert peaks.value_register(0) == 0xFFF7
    assert peaks.delay_register(3) == 0x8000 | 305


# top

def test_valid_mismatch_sets_sticky_bit_and_drops_windows():
    valid = held_high(400)
    valid[350] = (1, 1, 0, 1)
    channel = Channel(11, valid, [], noise=1)
    ring = [(0, TOP["COPY_CTRL_0"], ENABLE | 264), (0, TOP["XBAR_SEL_2"], 0),
            (2, LANE["XTAP_CTRL_0"], ENABLE), (2, LANE["XCOEF_0"], 4)]
    cluster, outputs = run_cluster(channel, ring)
    assert cluster.read(0, TOP["STATUS"]) == 1
    assert cluster.top.count == 399
    by_cycle = {record["cycle"]: record for record in outputs[1]}
    assert by_cycle[349]["active"] == [4]
    assert by_cycle[350]["active"] == []
    cluster.write(0, TOP["STATUS"], 1)
    assert cluster.read(0, TOP["STATUS"]) == 0


def test_registers_read_back():
    lane = Lane()
    lane.write(LANE["TAP_CTRL_0"], 0xFFFF)
    lane.write(LANE["COEF_1"], 0x0123)
    lane.write(LANE["LMS_CTRL"], 0xFFFF)
    assert lane.read(LANE["ID"]) == 0x584C
    assert lane.read(LANE["TAP_CTRL_0"]) == 0x87FF
    assert lane.read(LANE["COEF_1"]) == 0xFF23
    assert lane.read(LANE["LMS_CTRL"]) == 0x03FF
    assert lane.read(LANE["AMP"]) == 32
    cluster = Cluster()
    cluster.write(0, TOP["XS_CTRL"], 0x3F)
    assert cluster.read(0, TOP["XS_CTRL"]) == 0x3C
    assert cluster.read(0, TOP["ID"]) == 0x5854


# vectors

def test_case_files_match_model(tmp_path):
    committed = os.path.join(make_cases.REPOSITORY, "tests", "cases")
    names = sorted(make_cases.CASES)
    for name in names:
        flags, build, _ = make_cases.CASES[name]
        channel, run = build()
        make_cases.write_case(str(tmp_path / name), flags, channel, run)
        files = sorted(os.listdir(tmp_path / name))
        assert sorted(os.listdir(os.path.join(committed, name))) == files
        match, mismatch, errors = filecmp.cmpfiles(tmp_path / name,
                                                   os.path.join(committed, name), files,
                                                   shallow=False)
        assert not mismatch and not errors, f"{name}: {mismatch + errors} differ"


def test_line_widths(tmp_path):
    widths = {"meta.hex": 8, "ring.hex": 8, "regs.hex": 8, "samples.hex": 193,
              "lane_in.hex": 74, "expect_lane0.hex": 18}
    for name in ("lane_search", "cl_xsearch_a2"):
        flags, build, _ = make_cases.CASES[name]
        channel, run = build()
        make_cases.write_case(str(tmp_path / name), flags, channel, run)
        for file_name, width in widths.items():
            path = tmp_path / name / file_name
            if path.exists():
                lines = path.read_text().splitlines()
                assert lines and all(len(line) == width for line in lines)
        meta = [int(line, 16) for line in (tmp_path / name / "meta.hex").read_text().split()]
        assert len(meta) == 8
        assert meta[0] == len(run.valid) and meta[7] == flags
