#!/usr/bin/env python3
"""Writes every test case into tests/cases/<case>/ from the model, after checking each one."""

import argparse
import os
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from channel import Channel, Echo, Generator, held_high, pattern_26g, random_gaps  # noqa: E402
from xtc_model import (ENABLE, LANE_REGISTERS as LANE, REFLECTION_TAPS,  # noqa: E402
                       TOP_REGISTERS as TOP, SYMBOLS, Cluster, Lane, Top, expect_line, pack_codes)

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_OUTPUT = os.path.join(REPOSITORY, "tests", "cases")

LANE_CASE = 1
VALIDS_DIFFER = 2


class CaseError(AssertionError):
    pass


def require(condition, message):
    if not condition:
        raise CaseError(message)


# runs

class Run:
    """The outcome of one case: per-cycle inputs, per-lane output words and register reads."""

    def __init__(self, valid, ring, reads):
        self.valid = valid
        self.ring = ring
        self.reads = reads
        self.outputs = []
        self.read_values = []
        self.lane_lines = []


def run_cluster(channel, ring, reads):
    cluster = Cluster()
    for hop, address, data in ring:
        cluster.write(hop, address, data)
    run = Run(channel.valid, ring, reads)
    run.outputs = [[] for _ in range(4)]
    for cycle, bits in enumerate(channel.valid):
        records = cluster.step(cycle, bits, channel.samples[cycle])
        for lane, record in enumerate(records):
            if record is not None:
                run.outputs[lane].append(record)
    cluster.finish()
    run.read_values = [(hop, address, cluster.read(hop, address)) for hop, address in reads]
    run.model = cluster
    run.lanes = cluster.lanes
    return run


def run_lane(channel, ring, reads, copies):
    """Lane 0 of the channel is the lane under test. Lanes 1 to 3 are ideal
    aggressors whose windows a top model forms from their transmitted symbols;
    copies maps a crosstalk tap to (copy, delay)."""
    lane = Lane()
    top = Top()
    for hop, address, data in ring:
        lane.write(address, data)
    for tap, (copy, delay) in enumerate(copies):
        top.write(TOP[f"COPY_CTRL_{copy}"], ENABLE | delay)
        top.write(TOP[f"XBAR_SEL_{tap}"], copy)
    run = Run(channel.valid, ring, reads)
    run.outputs = [[]]
    counts = [0] * 4
    for cycle, bits in enumerate(channel.valid):
        valid = bits[0]
        top_bits = (valid,) * 4
        windows = top.windows(cycle, top_bits)[0]
        agg_valid = tuple(windows[t][0] for t in range(2))
        agg_windows = tuple(windows[t][1] for t in range(2))
        record = lane.step(cycle, valid, channel.samples[cycle][0], agg_valid, agg_windows)
        run.lane_lines.append((valid, agg_valid, agg_windows, channel.samples[cycle][0]))
        if record is not None:
            run.outputs[0].append(record)
            decisions = [record["decisions"]]
            for aggressor in range(1, 4):
                decisions.append(channel.symbols(aggressor, counts[aggressor]))
            top.capture(cycle, top_bits, decisions, [record["error_signs"]] * 4)
        for index in range(4):
            counts[index] += bits[index]
    lane.finish()
    run.read_values = [(hop, address, lane.read(address)) for hop, address in reads]
    run.model = lane
    run.lanes = [lane]
    return run


# checks on a run

def wrong_words(run, channel, lane, first_word=0):
    wrong = []
    for record in run.outputs[lane][first_word:]:
        if record["decisions"] != channel.symbols(lane, record["word"]):
            wrong.append(record["word"])
    return wrong


def require_right_decisions(run, channel, lanes, first_word):
    for lane in lanes:
        wrong = wrong_words(run, channel, lane, first_word)
        require(not wrong, f"lane {lane}: wrong decisions from word {first_word} on, "
                f"first at word {wrong[:1]}")


def require_wrong_decisions(run, channel, lanes, what):
    for lane in lanes:
        require(wrong_words(run, channel, lane), f"lane {lane}: {what} gives no wrong decision")


def read_value(run, hop, address):
    for read_hop, read_address, value in run.read_values:
        if (read_hop, read_address) == (hop, address):
            return value
    raise KeyError((hop, address))


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def require_coefficient(run, hop, address, target, tolerance, name):
    value = signed16(read_value(run, hop, address))
    require(abs(value - target) <= tolerance,
            f"{name}: coefficient {value}, echo needs {target} (tolerance {tolerance})")


def drop_enables(ring, addresses):
    """The same ring writes with the enable bit cleared at the given (hop, address) pairs."""
    changed = []
    for hop, address, data in ring:
        if (hop, address) in addresses:
            data &= ~ENABLE
        changed.append((hop, address, data))
    return changed


def without_taps(ring):
    """The same ring writes with every tap and copy left disabled."""
    controls = range(LANE["TAP_CTRL_0"], LANE["XTAP_CTRL_1"] + 1)
    copies = range(TOP["COPY_CTRL_0"], TOP["COPY_CTRL_7"] + 1)
    changed = []
    for hop, address, data in ring:
        if address in (copies if hop == 0 else controls):
            data &= ~ENABLE
        changed.append((hop, address, data))
    return changed


def first_active_word(delay):
    return delay // SYMBOLS + 1


# ring helpers

def tap_writes(hop, taps):
    """taps: (index, delay, coefficient) for reflection taps."""
    writes = []
    for index, delay, coefficient in taps:
        writes.append((hop, LANE[f"TAP_CTRL_{index}"], ENABLE | delay))
        writes.append((hop, LANE[f"COEF_{index}"], coefficient & 0xFFFF))
    return writes


def xtap_writes(hop, taps):
    """taps: (index, coefficient) for crosstalk taps."""
    writes = []
    for index, coefficient in taps:
        writes.append((hop, LANE[f"XTAP_CTRL_{index}"], ENABLE))
        writes.append((hop, LANE[f"XCOEF_{index}"], coefficient & 0xFFFF))
    return writes


def search_writes(hop, base, steps, dwell, registers=LANE, prefix="SEARCH"):
    return [
        (hop, registers[f"{prefix}_BASE"], base),
        (hop, registers[f"{prefix}_STEPS"], steps),
        (hop, registers[f"{prefix}_DWELL"], dwell),
    ]


def lane_reads(hop, names):
    return [(hop, LANE[name]) for name in names]


COEF_NAMES = [f"COEF_{j}" for j in range(REFLECTION_TAPS)] + ["XCOEF_0", "XCOEF_1"]
CROSSTALK_TAP_0 = REFLECTION_TAPS
PEAK_NAMES = [f"PEAK_{kind}_{k}" for k in range(4) for kind in ("DELAY", "VALUE")]
XS_PEAK_NAMES = ["XS_" + name for name in PEAK_NAMES]


def copy_of(lane, second=False):
    return 2 * lane + int(second)


# lane cases

def lane_loop144(gaps):
    cycles = 1300 if gaps else 1000
    valid = pattern_26g(cycles, 4) if gaps else held_high(cycles, 4)
    echo = Echo(0, 144, 12)
    channel = Channel(11 if gaps else 10, valid, [echo])
    ring = tap_writes(0, [(0, 144, echo.coefficient)])
    reads = lane_reads(0, ["ID", "TAP_CTRL_0", "LMS_CTRL"] + COEF_NAMES + ["SEARCH_STATUS"])
    run = run_lane(channel, ring, reads, [])

    require_right_decisions(run, channel, [0], first_active_word(144))
    bare = run_lane(channel, drop_enables(ring, {(0, LANE["TAP_CTRL_0"])}), reads, [])
    require_wrong_decisions(bare, channel, [0], "the 144 UI echo without its tap")
    require_coefficient(run, 0, LANE["COEF_0"], echo.coefficient, 2, "tap 0")
    if gaps:
        require(sum(bits[0] for bits in valid[:432]) == 425, "valid pattern is not 425 in 432")
    return channel, run


def lane_longest():
    cycles = 2000
    valid = random_gaps(cycles, Generator(120), longest_gap=6)
    echoes = [Echo(0, 1559, 7), Echo(0, 1558, -4), Echo(0, 1536, 3)]
    channel = Channel(12, valid, echoes)
    ring = tap_writes(0, [(j, e.delay, e.coefficient) for j, e in enumerate(echoes)])
    reads = lane_reads(0, ["TAP_CTRL_0", "TAP_CTRL_1", "TAP_CTRL_2"] + COEF_NAMES)
    run = run_lane(channel, ring, reads, [])

    require_right_decisions(run, channel, [0], first_active_word(1559))
    bare = run_lane(channel, drop_enables(ring, {(0, LANE[f"TAP_CTRL_{j}"]) for j in range(3)}),
                    reads, [])
    require_wrong_decisions(bare, channel, [0], "the echoes without their taps")
    require(any(record["cycle"] - previous["cycle"] >= 5 and 0 in record["active"]
                for previous, record in zip(run.outputs[0], run.outputs[0][1:])),
            "no word with four empty cycles ahead of it reads at 1559 UI")
    for j, echo in enumerate(echoes):
        require_coefficient(run, 0, LANE[f"COEF_{j}"], echo.coefficient, 2, f"tap {j}")
    return channel, run


LANE_ADAPT_STEP = 6


def lane_adapt():
    cycles = 2000
    valid = pattern_26g(cycles, 4)
    reflections = [Echo(0, 200, 6), Echo(0, 610, -3), Echo(0, 1100, 2), Echo(0, 880, -2)]
    crosstalk = [Echo(0, 300, 4, source=1), Echo(0, 750, -3, source=2)]
    channel = Channel(13, valid, reflections + crosstalk)
    ring = [(0, LANE["LMS_CTRL"], LANE_ADAPT_STEP)]
    ring += [(0, LANE[f"TAP_CTRL_{j}"], ENABLE | e.delay) for j, e in enumerate(reflections)]
    ring += [(0, LANE[f"XTAP_CTRL_{t}"], ENABLE) for t in range(2)]
    reads = lane_reads(0, ["LMS_CTRL", "TAP_CTRL_0", "TAP_CTRL_1", "TAP_CTRL_2", "TAP_CTRL_3",
                           "XTAP_CTRL_0", "XTAP_CTRL_1"] + COEF_NAMES)
    copies = [(copy_of(1), 300), (copy_of(2), 750)]
    run = run_lane(channel, ring, reads, copies)

    for name, echo in zip(COEF_NAMES, reflections + crosstalk):
        require_coefficient(run, 0, LANE[name], echo.coefficient, 3, name)
    require(wrong_words(run, channel, 0), "the echoes are too small to matter before adaptation")
    require_right_decisions(run, channel, [0], len(run.outputs[0]) // 2)
    return channel, run


def lane_search():
    cycles = 1200
    valid = held_high(cycles, 4)
    echo = Echo(0, 1237, 8)
    base = 1224
    dwell = 299
    channel = Channel(14, valid, [echo])
    ring = search_writes(0, base, 3, dwell) + [(0, LANE["SEARCH_CTRL"], 1)]
    reads = lane_reads(0, ["SEARCH_BASE", "SEARCH_STEPS", "SEARCH_DWELL", "SEARCH_STATUS"]
                       + PEAK_NAMES)
    run = run_lane(channel, ring, reads, [])

    search = run.model.search
    require(search.done, "search not done")
    require(search.first_counted == first_active_word(base), "fill rule not applied to the search")
    require(search.peaks.entries[0] == (echo.delay, (dwell + 1) * SYMBOLS),
            f"strongest peak {search.peaks.entries[0]}, echo at {echo.delay}")
    require_right_decisions(run, channel, [0], 0)
    return channel, run


# cluster cases

def cluster_ring_lane(lane, ring):
    return [(lane + 1, address, data) for _, address, data in ring]


def cl_workload():
    cycles = 3000
    valid = held_high(cycles)
    amplitudes = [(6, -4, 3, -2), (-5, 4, 3, 2), (6, 3, -4, -2), (-6, -3, 4, 2)]
    nudges = [1, -2, 2, 1, -1, 1]
    echoes = []
    ring = []
    reads = []
    for lane in range(4):
        hop = lane + 1
        delays = [150 + 11 * lane, 520 + 37 * lane, 1210 + 53 * lane, 900 + 31 * lane]
        reflections = [Echo(lane, d, a) for d, a in zip(delays, amplitudes[lane])]
        near = (lane + 1) % 4
        far = (lane + 3) % 4
        crosstalk = [Echo(lane, 280 + 29 * lane, 3, source=near),
                     Echo(lane, 700 + 41 * lane, -2, source=far)]
        echoes += reflections + crosstalk
        ring += [(0, TOP[f"COPY_CTRL_{copy_of(near)}"], ENABLE | crosstalk[0].delay),
                 (0, TOP[f"XBAR_SEL_{2 * lane}"], copy_of(near)),
                 (0, TOP[f"COPY_CTRL_{copy_of(far, True)}"], ENABLE | crosstalk[1].delay),
                 (0, TOP[f"XBAR_SEL_{2 * lane + 1}"], copy_of(far, True))]
        ring += tap_writes(hop, [(j, e.delay, e.coefficient + nudges[j])
                                 for j, e in enumerate(reflections)])
        ring += xtap_writes(hop, [(t, e.coefficient + nudges[REFLECTION_TAPS + t])
                                  for t, e in enumerate(crosstalk)])
        base = (delays[1] // 8) * 8 - 160
        ring += search_writes(hop, base, 40, 63) + [(hop, LANE["SEARCH_CTRL"], 1)]
        ring += [(hop, LANE["SCRATCH"], 0x5A00 + lane)]
        reads += lane_reads(hop, ["ID", "SCRATCH"] + COEF_NAMES + ["SEARCH_STATUS"] + PEAK_NAMES)
    xs_fields = (0 << 2) | (1 << 4)
    ring += search_writes(0, 264, 20, 63, TOP, "XS")
    ring += [(0, TOP["XS_CTRL"], xs_fields), (0, TOP["XS_CTRL"], xs_fields | 1),
             (0, TOP["SCRATCH"], 0xA55A)]
    reads += [(0, TOP[name]) for name in ["ID", "SCRATCH", "STATUS", "XS_CTRL", "XS_STATUS"]
              + XS_PEAK_NAMES]
    channel = Channel(20, valid, echoes)
    run = run_cluster(channel, ring, reads)

    settle = max(first_active_word(e.delay) for e in echoes)
    require_right_decisions(run, channel, range(4), settle)
    bare = run_cluster(channel, without_taps(ring), reads)
    require_wrong_decisions(bare, channel, range(4), "the echoes without taps")
    for lane in range(4):
        require(len(run.outputs[lane]) == cycles, "a lane missed a word")
        require(run.lanes[lane].search.done, f"lane {lane} search not done")
    require(run.model.top.search.done, "crosstalk search not done")
    for lane in range(4):
        lane_echoes = [e for e in echoes if e.victim == lane]
        for name, echo in zip(COEF_NAMES, lane_echoes):
            require_coefficient(run, lane + 1, LANE[name], echo.coefficient, 3,
                                f"lane {lane} {name}")
    return channel, run


LOOP_REFLECTION = (12, -12, 12, -12)
LOOP_CROSSTALK = (7, -7, -7, 7)


def cl_loops(gaps):
    cycles = 1300 if gaps else 1000
    valid = pattern_26g(cycles) if gaps else held_high(cycles)
    echoes = []
    ring = []
    for lane in range(4):
        aggressor = (lane + 1) % 4
        reflection = Echo(lane, 144, LOOP_REFLECTION[lane])
        crosstalk = Echo(lane, 264, LOOP_CROSSTALK[lane], source=aggressor)
        echoes += [reflection, crosstalk]
        ring += [(0, TOP[f"COPY_CTRL_{copy_of(aggressor)}"], ENABLE | 264),
                 (0, TOP[f"XBAR_SEL_{2 * lane}"], copy_of(aggressor))]
        ring += tap_writes(lane + 1, [(0, 144, reflection.coefficient)])
        ring += xtap_writes(lane + 1, [(0, crosstalk.coefficient)])
    reads = []
    for lane in range(4):
        reads += lane_reads(lane + 1, ["TAP_CTRL_0", "XTAP_CTRL_0", "COEF_0", "XCOEF_0"])
    reads += [(0, TOP["STATUS"])] + [(0, TOP[f"COPY_CTRL_{c}"]) for c in range(8)]
    reads += [(0, TOP[f"XBAR_SEL_{v}"]) for v in range(0, 8, 2)]
    channel = Channel(31 if gaps else 30, valid, echoes)
    run = run_cluster(channel, ring, reads)

    require_right_decisions(run, channel, range(4), first_active_word(264))
    taps = {(lane + 1, LANE["TAP_CTRL_0"]) for lane in range(4)}
    xtaps = {(lane + 1, LANE["XTAP_CTRL_0"]) for lane in range(4)}
    require_wrong_decisions(run_cluster(channel, drop_enables(ring, taps | xtaps), reads),
                            channel, range(4), "no cancellation")
    require_wrong_decisions(run_cluster(channel, drop_enables(ring, taps), reads),
                            channel, range(4), "no reflection cancellation")
    no_crosstalk = run_cluster(channel, drop_enables(ring, xtaps), reads)
    for lane in range(4):
        differ = sum(1 for a, b in zip(run.outputs[lane], no_crosstalk.outputs[lane])
                     if a["error_signs"] != b["error_signs"])
        require(differ > len(run.outputs[lane]) // 2,
                f"lane {lane}: crosstalk cancellation changes only {differ} error words")
        require_coefficient(run, lane + 1, LANE["COEF_0"], 4 * LOOP_REFLECTION[lane], 2,
                            f"lane {lane} tap 0")
        require_coefficient(run, lane + 1, LANE["XCOEF_0"], 4 * LOOP_CROSSTALK[lane], 2,
                            f"lane {lane} crosstalk tap 0")
    return channel, run


def cl_longest():
    cycles = 2000
    valid = random_gaps(cycles, Generator(140), longest_gap=6)
    echoes = []
    ring = []
    reads = []
    for lane in range(4):
        hop = lane + 1
        near = (lane + 1) % 4
        other = (lane + 2) % 4
        reflections = [Echo(lane, 1559, 7), Echo(lane, 1551, -4), Echo(lane, 1537, 2)]
        crosstalk = [Echo(lane, 1559, 3, source=near), Echo(lane, 1540, -2, source=other)]
        echoes += reflections + crosstalk
        ring += [(0, TOP[f"COPY_CTRL_{copy_of(near)}"], ENABLE | 1559),
                 (0, TOP[f"XBAR_SEL_{2 * lane}"], copy_of(near)),
                 (0, TOP[f"COPY_CTRL_{copy_of(other, True)}"], ENABLE | 1540),
                 (0, TOP[f"XBAR_SEL_{2 * lane + 1}"], copy_of(other, True))]
        ring += tap_writes(hop, [(j, e.delay, e.coefficient) for j, e in enumerate(reflections)])
        ring += xtap_writes(hop, [(t, e.coefficient) for t, e in enumerate(crosstalk)])
        reads += lane_reads(hop, COEF_NAMES)
    reads += [(0, TOP["STATUS"])]
    channel = Channel(40, valid, echoes)
    run = run_cluster(channel, ring, reads)

    require_right_decisions(run, channel, range(4), first_active_word(1559))
    bare = run_cluster(channel, without_taps(ring), reads)
    require_wrong_decisions(bare, channel, range(4), "the echoes without taps")
    records = run.outputs[0]
    require(any(record["cycle"] - previous["cycle"] >= 7
                and {0, CROSSTALK_TAP_0} <= set(record["active"])
                for previous, record in zip(records, records[1:])),
            "no word with six empty cycles ahead of it reads at 1559 UI")
    return channel, run


def cl_xsearch(aggressor):
    cycles = 300
    valid = held_high(cycles)
    victim = (aggressor + 1) % 4
    other = (aggressor + 2) % 4
    delay = 293 + 8 * aggressor
    base = (delay // 8) * 8 - 8
    echoes = [Echo(victim, delay, 6, source=aggressor),
              Echo(victim, delay + 13, 3, source=other)]
    fields = (victim << 2) | (aggressor << 4)
    ring = search_writes(0, base, 4, 31, TOP, "XS")
    ring += [(0, TOP["XS_CTRL"], fields), (0, TOP["XS_CTRL"], fields | 1)]
    reads = [(0, TOP[name]) for name in ["XS_CTRL", "XS_BASE", "XS_STEPS", "XS_DWELL",
                                         "XS_STATUS"] + XS_PEAK_NAMES]
    channel = Channel(50 + aggressor, valid, echoes)
    run = run_cluster(channel, ring, reads)

    search = run.model.top.search
    require(search.done, "crosstalk search not done")
    require(search.peaks.entries[0][0] == delay,
            f"strongest peak {search.peaks.entries[0]}, echo at {delay}")
    require(all(entry[0] != delay + 13 for entry in search.peaks.entries[:2]),
            "the other lane's echo shows up in the search")
    require_right_decisions(run, channel, range(4), 0)
    return channel, run


MISMATCH_CYCLES = {400: (1, 1, 1, 0), 700: (0, 0, 0, 1), 950: (1, 0, 1, 0)}


def cl_mismatch():
    cycles = 1200
    valid = random_gaps(cycles, Generator(160), longest_gap=2, longest_run=60)
    for cycle, bits in MISMATCH_CYCLES.items():
        valid[cycle] = bits
    echoes = []
    ring = []
    for lane in range(4):
        aggressor = (lane + 1) % 4
        reflection = Echo(lane, 144, 10)
        crosstalk = Echo(lane, 300, 4, source=aggressor)
        echoes += [reflection, crosstalk]
        ring += [(0, TOP[f"COPY_CTRL_{copy_of(aggressor)}"], ENABLE | 300),
                 (0, TOP[f"XBAR_SEL_{2 * lane}"], copy_of(aggressor))]
        ring += tap_writes(lane + 1, [(0, 144, reflection.coefficient)])
        ring += xtap_writes(lane + 1, [(0, crosstalk.coefficient)])
    reads = [(0, TOP["STATUS"])]
    for lane in range(4):
        reads += lane_reads(lane + 1, ["COEF_0", "XCOEF_0"])
    channel = Channel(60, valid, echoes)
    run = run_cluster(channel, ring, reads)

    require(read_value(run, 0, TOP["STATUS"]) == 1, "sticky mismatch bit not set")
    require(run.model.top.mismatch_cycles == sorted(MISMATCH_CYCLES), "mismatch cycles differ")
    for lane in range(4):
        for record in run.outputs[lane]:
            if record["cycle"] in MISMATCH_CYCLES:
                require(CROSSTALK_TAP_0 not in record["active"],
                        "crosstalk window in a mismatch cycle")
        words = len(run.outputs[lane])
        require(words == sum(bits[lane] for bits in valid), "lost words")
    require_right_decisions(run, channel, range(4), first_active_word(300))
    return channel, run


CASES = {
    "lane_loop144": (LANE_CASE, lambda: lane_loop144(False),
                     "144 UI reflection, coefficient preloaded, valid held high"),
    "lane_loop144_gaps": (LANE_CASE, lambda: lane_loop144(True),
                          "the same with 425 valid cycles in 432"),
    "lane_longest": (LANE_CASE, lane_longest,
                     "reflection taps at 1559, 1558 and 1536 UI, random gaps of 1 to 6 cycles"),
    "lane_adapt": (LANE_CASE, lane_adapt,
                   "four reflection and two crosstalk echoes, LMS from zero at step 6"),
    "lane_search": (LANE_CASE, lane_search,
                    "search from reset over 1224 to 1247 UI with 300-word dwells, echo at 1237 UI"),
    "cl_workload": (0, cl_workload,
                    "valid held high, six echoes a lane, taps adapting, all searches running"),
    "cl_loops_gaps": (0, lambda: cl_loops(True),
                      "144 UI reflection and 264 UI crosstalk a lane, 425 valid cycles in 432"),
    "cl_loops_full": (0, lambda: cl_loops(False),
                      "the same with valid held high"),
    "cl_longest": (0, cl_longest,
                   "taps and copies at 1559 UI and near it, random gaps of 1 to 6 cycles"),
    "cl_xsearch_a0": (0, lambda: cl_xsearch(0), "crosstalk search, lane 0 into lane 1"),
    "cl_xsearch_a1": (0, lambda: cl_xsearch(1), "crosstalk search, lane 1 into lane 2"),
    "cl_xsearch_a2": (0, lambda: cl_xsearch(2), "crosstalk search, lane 2 into lane 3"),
    "cl_xsearch_a3": (0, lambda: cl_xsearch(3), "crosstalk search, lane 3 into lane 0"),
    "cl_mismatch": (VALIDS_DIFFER, cl_mismatch,
                    "three cycles with unequal valid bits, sticky bit read back"),
}


# files

def hex_line(value, digits):
    return f"{value:0{digits}X}"


def pack_samples(values):
    word = 0
    for k, value in enumerate(values or []):
        word |= (value & 0xFF) << (8 * k)
    return word


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def write_case(directory, flags, channel, run):
    os.makedirs(directory, exist_ok=True)
    lane_case = flags & LANE_CASE
    lanes = 1 if lane_case else 4
    counts = [len(run.outputs[lane]) if lane < lanes else 0 for lane in range(4)]
    meta = [len(run.valid), len(run.ring), len(run.read_values)] + counts + [flags]
    write_lines(os.path.join(directory, "meta.hex"), [hex_line(value, 8) for value in meta])
    write_lines(os.path.join(directory, "ring.hex"),
                [hex_line(hop << 24 | address << 16 | data, 8) for hop, address, data in run.ring])
    write_lines(os.path.join(directory, "regs.hex"),
                [hex_line(hop << 24 | address << 16 | value, 8)
                 for hop, address, value in run.read_values])

    if lane_case:
        lines = []
        for valid, agg_valid, agg_windows, samples in run.lane_lines:
            agg_data = 0
            agg_bits = 0
            for t in range(2):
                if valid and agg_valid[t]:
                    agg_bits |= 1 << t
                    agg_data |= pack_codes(agg_windows[t]) << (48 * t)
            rx_data = pack_samples(samples) if valid else 0
            value = (valid << 292) | (agg_bits << 288) | (agg_data << 192) | rx_data
            lines.append(hex_line(value, 74))
        write_lines(os.path.join(directory, "lane_in.hex"), lines)
    else:
        lines = []
        for bits, samples in zip(run.valid, channel.samples):
            valid = sum(bit << lane for lane, bit in enumerate(bits))
            data = 0
            for lane in range(4):
                data |= pack_samples(samples[lane]) << (192 * lane)
            lines.append(hex_line(valid << 768 | data, 193))
        write_lines(os.path.join(directory, "samples.hex"), lines)

    for lane in range(lanes):
        write_lines(os.path.join(directory, f"expect_lane{lane}.hex"),
                    [hex_line(expect_line(record), 18) for record in run.outputs[lane]])


README = """Test cases
==========

The files in these folders are generated by ``model/make_cases.py`` from the
reference model, which also checks that each case shows what its name says.
Do not edit them by hand. To regenerate all of them::

   python3 model/make_cases.py

and to write a copy elsewhere, or only some cases::

   python3 model/make_cases.py --output DIRECTORY lane_loop144 cl_mismatch

The file format is described in the verification document, section Reference
model and vectors.

.. list-table::
   :header-rows: 1

   * - Case
     - Cycles
     - Words a lane
     - Contents
{rows}
"""


def readme_rows(summary):
    rows = []
    for name, cycles, words, text in summary:
        rows.append(f"   * - ``{name}``\n     - {cycles}\n     - {words}\n     - {text}")
    return "\n".join(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", default=DEFAULT_OUTPUT)
    parser.add_argument("cases", nargs="*", help="cases to write (all by default)")
    arguments = parser.parse_args()

    names = arguments.cases or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error(f"unknown cases: {' '.join(unknown)}")

    summary = []
    for name in names:
        flags, build, text = CASES[name]
        channel, run = build()
        directory = os.path.join(arguments.output, name)
        if os.path.isdir(directory):
            shutil.rmtree(directory)
        write_case(directory, flags, channel, run)
        counts = [len(outputs) for outputs in run.outputs]
        words = f"{min(counts)}"
        if max(counts) != min(counts):
            words += f" to {max(counts)}"
        summary.append((name, len(run.valid), words, text))
        print(f"{name}: {len(run.valid)} cycles, {words} words a lane, "
              f"{len(run.ring)} writes, {len(run.read_values)} reads")

    if not arguments.cases:
        with open(os.path.join(arguments.output, "README.rst"), "w") as handle:
            handle.write(README.format(rows=readme_rows(summary)))


if __name__ == "__main__":
    main()
