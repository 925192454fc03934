"""Stimulus for the model and the testbenches: PAM4 lanes with echoes, noise and valid patterns."""

from dataclasses import dataclass

from xtc_model import LEVEL, SYMBOLS

MASK64 = (1 << 64) - 1
AMPLITUDE = 32
PERIOD_26G = 432
EMPTY_26G = 7


class Generator:
    """splitmix64, so that the cases do not depend on a library's random streams."""

    def __init__(self, seed):
        self.state = seed & MASK64

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK64
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
        return z ^ (z >> 31)

    def below(self, bound):
        return self.next() % bound

    def between(self, low, high):
        return low + self.below(high - low + 1)


@dataclass
class Echo:
    """A delayed, scaled copy of a lane's transmitted symbols in the victim's samples.

    source None is a reflection of the victim's own symbols. The amplitude is
    in sample units per PAM4 level, so the coefficient that cancels it is four
    times the amplitude.
    """
    victim: int
    delay: int
    amplitude: int
    source: int = None

    @property
    def coefficient(self):
        return 4 * self.amplitude


# valid patterns, one tuple of lane bits per cycle
def held_high(cycles, lanes=4):
    return [(1,) * lanes for _ in range(cycles)]


def empty_slots_26g():
    """The 7 empty cycles of each 432, spread evenly."""
    return {(PERIOD_26G * (2 * i + 1)) // (2 * EMPTY_26G) for i in range(EMPTY_26G)}


def pattern_26g(cycles, lanes=4):
    empty = empty_slots_26g()
    return [(0,) * lanes if c % PERIOD_26G in empty else (1,) * lanes for c in range(cycles)]


def random_gaps(cycles, generator, longest_gap=6, shortest_gap=1, longest_run=16, lanes=4):
    pattern = []
    while len(pattern) < cycles:
        pattern.extend([(1,) * lanes] * generator.between(1, longest_run))
        pattern.extend([(0,) * lanes] * generator.between(shortest_gap, longest_gap))
    return pattern[:cycles]


class Channel:
    """Transmitted symbols and received samples of every lane over a valid pattern.

    Delays count symbols of valid words, as the lanes do. A crosstalk echo takes
    the aggressor's symbol stream at the aggressor's own word count in the
    victim's cycle, which equals the victim's count whenever the valid bits
    agree. The line is silent before traffic starts.
    """

    def __init__(self, seed, valid, echoes=(), noise=2, lanes=4):
        self.valid = valid
        self.echoes = list(echoes)
        self.noise = noise
        self.lanes = lanes
        self.words = [sum(bits[lane] for bits in valid) for lane in range(lanes)]
        self.transmitted = []
        for lane in range(lanes):
            generator = Generator(seed * 1000 + lane)
            count = self.words[lane] * SYMBOLS
            self.transmitted.append([generator.below(4) for _ in range(count)])
        self.samples = self._receive(Generator(seed * 1000 + 999))

    def _receive(self, noise_generator):
        counts = [0] * self.lanes
        samples = []
        for bits in self.valid:
            cycle_samples = []
            for lane in range(self.lanes):
                if not bits[lane]:
                    cycle_samples.append(None)
                    continue
                start = counts[lane] * SYMBOLS
                values = []
                for k in range(SYMBOLS):
                    t = start + k
                    x = AMPLITUDE * LEVEL[self.transmitted[lane][t]]
                    for echo in self.echoes:
                        if echo.victim != lane:
                            continue
                        if echo.source is None:
                            source = t - echo.delay
                            stream = self.transmitted[lane]
                        else:
                            source = counts[echo.source] * SYMBOLS + k - echo.delay
                            stream = self.transmitted[echo.source]
                        if source >= 0:
                            x += echo.amplitude * LEVEL[stream[source]]
                    if self.noise:
                        x += noise_generator.between(-self.noise, self.noise)
                    values.append(max(-128, min(127, x)))
                cycle_samples.append(values)
            samples.append(cycle_samples)
            for lane in range(self.lanes):
                counts[lane] += bits[lane]
        return samples

    def symbols(self, lane, word):
        return self.transmitted[lane][word * SYMBOLS:(word + 1) * SYMBOLS]
