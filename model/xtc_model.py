"""Bit-exact, cycle-accurate model of the cluster: lanes, the top, searches and registers.

The model steps one input line at a time, as the macro launches it. Words are
counted on valid only, and every decision that depends on timing (LMS updates,
fill, the top's common valid) is taken from the cycle at which a word was
launched, so valid gaps are handled exactly.
"""

from collections import deque

SYMBOLS = 24
HISTORY_WORDS = 64
LONGEST_DELAY = HISTORY_WORDS * SYMBOLS + SYMBOLS - 1
REFLECTION_SHORTEST = 144
REFLECTION_TAPS = 4
CROSSTALK_SHORTEST = 264

LANE_ID = 0x584C
TOP_ID = 0x5854

# register addresses
LANE_REGISTERS = {
    "ID": 0x00, "SCRATCH": 0x01, "AMP": 0x04, "LMS_CTRL": 0x05,
    "TAP_CTRL_0": 0x10, "TAP_CTRL_1": 0x11, "TAP_CTRL_2": 0x12, "TAP_CTRL_3": 0x13,
    "XTAP_CTRL_0": 0x14, "XTAP_CTRL_1": 0x15,
    "COEF_0": 0x18, "COEF_1": 0x19, "COEF_2": 0x1A, "COEF_3": 0x1B,
    "XCOEF_0": 0x1C, "XCOEF_1": 0x1D,
    "SEARCH_CTRL": 0x20, "SEARCH_BASE": 0x21, "SEARCH_STEPS": 0x22,
    "SEARCH_DWELL": 0x23, "SEARCH_STATUS": 0x24,
}
TOP_REGISTERS = {
    "ID": 0x00, "SCRATCH": 0x01, "STATUS": 0x02,
    "XS_CTRL": 0x20, "XS_BASE": 0x21, "XS_STEPS": 0x22, "XS_DWELL": 0x23, "XS_STATUS": 0x24,
}
for _k in range(4):
    LANE_REGISTERS[f"PEAK_DELAY_{_k}"] = 0x28 + 2 * _k
    LANE_REGISTERS[f"PEAK_VALUE_{_k}"] = 0x29 + 2 * _k
    TOP_REGISTERS[f"XS_PEAK_DELAY_{_k}"] = 0x28 + 2 * _k
    TOP_REGISTERS[f"XS_PEAK_VALUE_{_k}"] = 0x29 + 2 * _k
for _c in range(8):
    TOP_REGISTERS[f"COPY_CTRL_{_c}"] = 0x10 + _c
    TOP_REGISTERS[f"XBAR_SEL_{_c}"] = 0x18 + _c
ENABLE = 0x8000

ACC_BITS = 20
ACC_MAX = (1 << (ACC_BITS - 1)) - 1
ACC_MIN = -(1 << (ACC_BITS - 1))
COEF_SHIFT = 11

# decision code to PAM4 level and to the sign used by LMS and the searches
LEVEL = (-3, -1, 1, 3)
SIGN = (-1, -1, 1, 1)

# pipeline edges after the launch edge c
LANE_MEMORY_WRITE = 7
LANE_MEMORY_READ = 2
TOP_MEMORY_WRITE = 8
TOP_MEMORY_READ = 1
LMS_LAG = 7


class MemoryTimingError(AssertionError):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def slice_symbol(y, amp):
    if y < -8 * amp:
        return 0
    if y < 0:
        return 1
    if y < 8 * amp:
        return 2
    return 3


def pack_codes(codes):
    word = 0
    for k, code in enumerate(codes):
        word |= code << (2 * k)
    return word


def unpack_codes(word):
    return [(word >> (2 * k)) & 3 for k in range(SYMBOLS)]


def pack_bits(bits):
    word = 0
    for k, bit in enumerate(bits):
        word |= bit << k
    return word


class History:
    """Decision words in order of their valid count, with the edges at which
    a 64-word memory writes and reads them.

    Every read is checked against the memory's timing: the word must have been
    written at an earlier edge, and its address must not have been written
    again by then. A failure means that a delay outside the specification's
    range was used, or that the derivation of the range is wrong.
    """

    def __init__(self, write_edge, read_edge):
        self.write_edge = write_edge
        self.read_edge = read_edge
        self.words = []
        self.cycles = []

    def __len__(self):
        return len(self.words)

    def append(self, codes, cycle):
        self.words.append(codes)
        self.cycles.append(cycle)

    def read(self, index, reader_cycle):
        read_at = reader_cycle + self.read_edge
        written_at = self.cycles[index] + self.write_edge
        if written_at >= read_at:
            raise MemoryTimingError(
                f"word {index} written at edge {written_at}, read at edge {read_at}")
        later = index + HISTORY_WORDS
        if later < len(self.cycles):
            overwritten_at = self.cycles[later] + self.write_edge
            if overwritten_at <= read_at:
                raise MemoryTimingError(
                    f"word {index} overwritten by word {later} at edge {overwritten_at}, "
                    f"read at edge {read_at}")
        return self.words[index]

    def pair(self, word, q, reader_cycle):
        """Words word - q and word - q - 1, the second as read for the previous valid word."""
        current = self.read(word - q, reader_cycle)
        previous = self.read(word - q - 1, self.cycles[word - 1])
        return previous, current

    def window(self, word, q, offset, reader_cycle):
        previous, current = self.pair(word, q, reader_cycle)
        both = previous + current
        return both[SYMBOLS - offset:2 * SYMBOLS - offset]


class PeakList:

    SIZE = 4

    def __init__(self):
        self.entries = []

    def clear(self):
        self.entries = []

    def offer(self, delay, value):
        # a candidate goes above the first empty or strictly smaller entry
        for position in range(self.SIZE):
            if position >= len(self.entries) or abs(self.entries[position][1]) < abs(value):
                self.entries.insert(position, (delay, value))
                del self.entries[self.SIZE:]
                return

    def delay_register(self, k):
        if k < len(self.entries):
            return 0x8000 | self.entries[k][0]
        return 0

    def value_register(self, k):
        if k < len(self.entries):
            return self.entries[k][1] & 0xFFFF
        return 0


class Search:
    """Correlation search over groups of eight candidate delays.

    Settings are copied at the start. A word counts toward the running group
    when it meets the fill rule for the group's base and the previous valid
    word was read at the same base, so the first word after a start or a group
    change is read but not counted.
    """

    CANDIDATES = 8

    def __init__(self, shortest):
        self.shortest = shortest
        self.base = 0
        self.steps = 0
        self.dwell = 0
        self.busy = False
        self.done = False
        self.peaks = PeakList()
        self.group_log = []

    def start(self):
        self.run_base = self.base & 0x7F8
        self.run_steps = self.steps & 0xFF
        self.run_dwell = max(self.dwell & 0x3FF, 7) + 1
        self.peaks.clear()
        self.group = 0
        self.counted = 0
        self.sums = [0] * self.CANDIDATES
        self.last_base = None
        self.first_counted = None
        self.group_log = []
        self.busy = True
        self.done = False
        self._check_group()

    def group_base(self):
        return self.run_base + self.CANDIDATES * self.group

    def _check_group(self):
        base = self.group_base()
        in_range = base >= self.shortest and base + self.CANDIDATES - 1 <= LONGEST_DELAY
        if self.group >= self.run_steps or not in_range:
            self.busy = False
            self.done = True

    def word(self, index, history, cycle, error_signs):
        if not self.busy:
            return
        base = self.group_base()
        q, offset = divmod(base, SYMBOLS)
        counts = index >= q + 1 and self.last_base == base
        self.last_base = base
        if not counts:
            return
        if self.first_counted is None:
            self.first_counted = index
        if self.counted == 0:
            self.group_first = index
        previous, current = history.pair(index, q, cycle)
        both = [SIGN[code] for code in previous + current]
        for i in range(self.CANDIDATES):
            start = SYMBOLS - offset - i
            window = both[start:start + SYMBOLS]
            self.sums[i] += sum(e * d for e, d in zip(error_signs, window))
        self.counted += 1
        if self.counted == self.run_dwell:
            for i in range(self.CANDIDATES):
                self.peaks.offer(base + i, self.sums[i])
            self.group_log.append((base, list(self.sums), self.group_first, index))
            self.group += 1
            self.counted = 0
            self.sums = [0] * self.CANDIDATES
            self._check_group()

    def status(self):
        return int(self.busy) | (int(self.done) << 1)


class Lane:
    """One lane partition: taps, slicer, LMS, search and its ring registers."""

    def __init__(self, reflection_taps=REFLECTION_TAPS):
        if not 2 <= reflection_taps <= 4:
            raise ValueError("reflection_taps must be 2 to 4")
        self.reflection_taps = reflection_taps
        self.tap_count = reflection_taps + 2
        self.scratch = 0
        self.amp = 32
        self.lms_ctrl = 4
        self.tap_ctrl = [0] * reflection_taps
        self.xtap_ctrl = [0, 0]
        self.acc = [0] * self.tap_count
        self.pending = deque()
        self.tap_last_delay = [None] * reflection_taps
        self.search = Search(REFLECTION_SHORTEST)
        self.history = History(LANE_MEMORY_WRITE, LANE_MEMORY_READ)
        self.count = 0
        self.words = []

    # freeze bit of tap index (reflection taps first, then crosstalk taps at bits 8 and 9)
    def freeze_bit(self, index):
        if index < self.reflection_taps:
            return 4 + index
        return 8 + index - self.reflection_taps

    def lms_mask(self):
        mask = 0xF
        for index in range(self.tap_count):
            mask |= 1 << self.freeze_bit(index)
        return mask

    def coefficient(self, index):
        return self.acc[index] >> COEF_SHIFT

    # ring access
    def write(self, address, data):
        data &= 0xFFFF
        taps = self.reflection_taps
        if address == 0x01:
            self.scratch = data
        elif address == 0x04:
            self.amp = data & 0xFF
        elif address == 0x05:
            self.lms_ctrl = data & self.lms_mask()
        elif 0x10 <= address < 0x10 + taps:
            self.tap_ctrl[address - 0x10] = data & 0x87FF
        elif address in (0x14, 0x15):
            self.xtap_ctrl[address - 0x14] = data & 0x8000
        elif 0x18 <= address < 0x18 + taps:
            self.acc[address - 0x18] = signed(data, 9) << COEF_SHIFT
        elif address in (0x1C, 0x1D):
            self.acc[taps + address - 0x1C] = signed(data, 9) << COEF_SHIFT
        elif address == 0x20:
            if data & 1:
                self.search.start()
        elif address == 0x21:
            self.search.base = data & 0x7F8
        elif address == 0x22:
            self.search.steps = data & 0xFF
        elif address == 0x23:
            self.search.dwell = data & 0x3FF

    def read(self, address):
        taps = self.reflection_taps
        if address == 0x00:
            return LANE_ID
        if address == 0x01:
            return self.scratch
        if address == 0x04:
            return self.amp
        if address == 0x05:
            return self.lms_ctrl
        if 0x10 <= address < 0x10 + taps:
            return self.tap_ctrl[address - 0x10]
        if address in (0x14, 0x15):
            return self.xtap_ctrl[address - 0x14]
        if 0x18 <= address < 0x18 + taps:
            return self.coefficient(address - 0x18) & 0xFFFF
        if address in (0x1C, 0x1D):
            return self.coefficient(taps + address - 0x1C) & 0xFFFF
        if address == 0x21:
            return self.search.base
        if address == 0x22:
            return self.search.steps
        if address == 0x23:
            return self.search.dwell
        if address == 0x24:
            return self.search.status()
        if 0x28 <= address <= 0x2F:
            k, is_value = divmod(address - 0x28, 2)
            if is_value:
                return self.search.peaks.value_register(k)
            return self.search.peaks.delay_register(k)
        return 0

    # LMS updates reach the products of words launched 7 or more cycles later
    def _apply_updates(self, cycle):
        while self.pending and self.pending[0][0] <= cycle - LMS_LAG:
            _, index, delta = self.pending.popleft()
            self.acc[index] = min(ACC_MAX, max(ACC_MIN, self.acc[index] + delta))

    def finish(self):
        self._apply_updates(float("inf"))

    def step(self, cycle, valid, samples, agg_valid=(0, 0), agg_windows=(None, None)):
        if not valid:
            return None
        word = self.count
        taps = self.reflection_taps
        self._apply_updates(cycle)
        coefficients = [self.coefficient(index) for index in range(self.tap_count)]

        # reflection taps
        windows = [None] * self.tap_count
        for j in range(taps):
            control = self.tap_ctrl[j]
            delay = control & 0x7FF
            same_delay = self.tap_last_delay[j] == delay
            self.tap_last_delay[j] = delay
            q, offset = divmod(delay, SYMBOLS)
            if (control & 0x8000 and REFLECTION_SHORTEST <= delay <= LONGEST_DELAY
                    and word >= q + 1 and same_delay):
                windows[j] = self.history.window(word, q, offset, cycle)

        # crosstalk taps
        for t in range(2):
            if self.xtap_ctrl[t] & 0x8000 and agg_valid[t]:
                windows[taps + t] = agg_windows[t]

        # sum, slicer and error
        active = [index for index in range(self.tap_count) if windows[index] is not None]
        decisions = []
        error_signs = []
        sums = []
        for k in range(SYMBOLS):
            y = 4 * samples[k]
            for index in active:
                y -= coefficients[index] * LEVEL[windows[index][k]]
            assert -(1 << 13) <= y < (1 << 13)
            code = slice_symbol(y, self.amp)
            error = y - 4 * self.amp * LEVEL[code]
            sums.append(y)
            decisions.append(code)
            error_signs.append(-1 if error < 0 else 1)

        # sign-sign LMS
        step = min(self.lms_ctrl & 0xF, 11)
        for index in active:
            if self.lms_ctrl >> self.freeze_bit(index) & 1:
                continue
            count = sum(e * SIGN[code] for e, code in zip(error_signs, windows[index]))
            self.pending.append((cycle, index, count * (1 << step)))

        self.search.word(word, self.history, cycle, error_signs)
        self.history.append(decisions, cycle)
        self.count += 1
        record = {
            "word": word,
            "cycle": cycle,
            "decisions": decisions,
            "error_signs": error_signs,
            "sums": sums,
            "active": active,
            "coefficients": coefficients,
        }
        self.words.append(record)
        return record


def expect_line(record):
    """{err_sign[23:0], dec_data[47:0]} of one output word."""
    error_bits = [1 if e < 0 else 0 for e in record["error_signs"]]
    return (pack_bits(error_bits) << 48) | pack_codes(record["decisions"])


class Top:
    """The cluster top: common valid, copies, crossbar, crosstalk search and registers."""

    LANES = 4
    COPIES = 8

    def __init__(self):
        self.scratch = 0
        self.mismatch = 0
        self.copy_ctrl = [0] * self.COPIES
        self.xbar_sel = [0] * self.COPIES
        self.xs_victim = 0
        self.xs_aggressor = 0
        self.run_victim = 0
        self.run_aggressor = 0
        self.search = Search(CROSSTALK_SHORTEST)
        self.histories = [History(TOP_MEMORY_WRITE, TOP_MEMORY_READ) for _ in range(self.LANES)]
        self.copy_last_delay = [None] * self.COPIES
        self.count = 0
        self.mismatch_cycles = []

    def write(self, address, data):
        data &= 0xFFFF
        if address == 0x01:
            self.scratch = data
        elif address == 0x02:
            if data & 1:
                self.mismatch = 0
        elif 0x10 <= address <= 0x17:
            self.copy_ctrl[address - 0x10] = data & 0x87FF
        elif 0x18 <= address <= 0x1F:
            self.xbar_sel[address - 0x18] = data & 0x7
        elif address == 0x20:
            self.xs_victim = (data >> 2) & 3
            self.xs_aggressor = (data >> 4) & 3
            if data & 1:
                self.run_victim = self.xs_victim
                self.run_aggressor = self.xs_aggressor
                self.search.start()
        elif address == 0x21:
            self.search.base = data & 0x7F8
        elif address == 0x22:
            self.search.steps = data & 0xFF
        elif address == 0x23:
            self.search.dwell = data & 0x3FF

    def read(self, address):
        if address == 0x00:
            return TOP_ID
        if address == 0x01:
            return self.scratch
        if address == 0x02:
            return self.mismatch
        if 0x10 <= address <= 0x17:
            return self.copy_ctrl[address - 0x10]
        if 0x18 <= address <= 0x1F:
            return self.xbar_sel[address - 0x18]
        if address == 0x20:
            return (self.xs_victim << 2) | (self.xs_aggressor << 4)
        if address == 0x21:
            return self.search.base
        if address == 0x22:
            return self.search.steps
        if address == 0x23:
            return self.search.dwell
        if address == 0x24:
            return self.search.status()
        if 0x28 <= address <= 0x2F:
            k, is_value = divmod(address - 0x28, 2)
            if is_value:
                return self.search.peaks.value_register(k)
            return self.search.peaks.delay_register(k)
        return 0

    def windows(self, cycle, valid_bits):
        """Aggressor windows for every lane's word launched at this cycle:
        [lane][tap] -> (agg_valid, codes or None)."""
        result = [[(0, None), (0, None)] for _ in range(self.LANES)]
        common = all(valid_bits)
        if any(valid_bits) and not common:
            self.mismatch = 1
            self.mismatch_cycles.append(cycle)
        if not common:
            return result
        word = self.count
        copies = [None] * self.COPIES
        for c in range(self.COPIES):
            control = self.copy_ctrl[c]
            delay = control & 0x7FF
            same_delay = self.copy_last_delay[c] == delay
            self.copy_last_delay[c] = delay
            q, offset = divmod(delay, SYMBOLS)
            if (control & 0x8000 and CROSSTALK_SHORTEST <= delay <= LONGEST_DELAY
                    and word >= q + 1 and same_delay):
                copies[c] = self.histories[c // 2].window(word, q, offset, cycle)
        for victim in range(self.COPIES):
            window = copies[self.xbar_sel[victim]]
            if window is not None:
                result[victim // 2][victim % 2] = (1, window)
        return result

    def capture(self, cycle, valid_bits, decisions, error_signs):
        """Takes the lanes' words of a common-valid cycle into the copies and the search."""
        if not all(valid_bits):
            return
        word = self.count
        self.search.word(word, self.histories[self.run_aggressor], cycle,
                         error_signs[self.run_victim])
        for lane in range(self.LANES):
            self.histories[lane].append(decisions[lane], cycle)
        self.count += 1


class Cluster:
    """Four lanes and the top, stepped one macro launch at a time."""

    LANES = 4

    def __init__(self, reflection_taps=REFLECTION_TAPS):
        self.top = Top()
        self.lanes = [Lane(reflection_taps) for _ in range(self.LANES)]

    def node(self, hop):
        return self.top if hop == 0 else self.lanes[hop - 1]

    def write(self, hop, address, data):
        self.node(hop).write(address, data)

    def read(self, hop, address):
        return self.node(hop).read(address)

    def step(self, cycle, valid_bits, samples):
        windows = self.top.windows(cycle, valid_bits)
        records = []
        for lane in range(self.LANES):
            agg_valid = tuple(windows[lane][t][0] for t in range(2))
            agg_windows = tuple(windows[lane][t][1] for t in range(2))
            records.append(self.lanes[lane].step(
                cycle, valid_bits[lane], samples[lane], agg_valid, agg_windows))
        if all(valid_bits):
            self.top.capture(cycle, valid_bits,
                             [record["decisions"] for record in records],
                             [record["error_signs"] for record in records])
        return records

    def finish(self):
        for lane in self.lanes:
            lane.finish()
