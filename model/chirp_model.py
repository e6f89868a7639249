"""Bit-exact reference model of the chirp acquisition engine, from one rst_n to the next."""

import math
from collections import namedtuple

import numpy as np

CHANNELS = 8
SUM_MAX = 65535

Report = namedtuple("Report", "channel timing doppler score symbol")


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


CHIRP_COS = np.array([round_half_away(32767 * math.cos(2 * math.pi * p / 1024)) for p in range(1024)], dtype=np.int64)
CHIRP_SIN = np.array([round_half_away(32767 * math.sin(2 * math.pi * p / 1024)) for p in range(1024)], dtype=np.int64)
TWIDDLE_COS = np.array([round_half_away(32767 * math.cos(2 * math.pi * k / 512)) for k in range(512)], dtype=np.int64)
TWIDDLE_SIN = np.array([round_half_away(-32767 * math.sin(2 * math.pi * k / 512)) for k in range(512)], dtype=np.int64)


# registers

ADDRESS_ID = 0x000
ADDRESS_CONTROL = 0x004
ADDRESS_SPREAD = 0x008
ADDRESS_SYMBOLS = 0x00C
ADDRESS_WINDOW = 0x010
ADDRESS_GUARD = 0x014
ADDRESS_THRESHOLD = 0x018
ADDRESS_POWER_SHIFT = 0x01C
ADDRESS_STATUS = 0x020
ADDRESS_SNAPSHOT = 0x024

# address: (field width, lowest value, highest value, reset value)
SETTING_FIELDS = {
    ADDRESS_SPREAD: (4, 7, 9, 9),
    ADDRESS_SYMBOLS: (4, 2, 8, 8),
    ADDRESS_WINDOW: (7, 0, 127, 16),
    ADDRESS_GUARD: (8, 0, 255, 2),
    ADDRESS_THRESHOLD: (8, 0, 255, 64),
    ADDRESS_POWER_SHIFT: (6, 0, 63, 28),
}
CONTROL_RESET = 0x0000FF00
CONTROL_BITS = 0x0000FF01
READ_ONLY = {ADDRESS_ID, ADDRESS_STATUS, 0x028, 0x02C, 0x030, 0x034, 0x038}


class Settings:
    """The pclk register file as far as it holds settings."""

    def __init__(self, candidates=8):
        self.candidates = candidates
        self.control = CONTROL_RESET
        self.fields = {address: field[3] for address, field in SETTING_FIELDS.items()}

    def write(self, address, data):
        """Apply an APB write and return apb_pslverr."""
        address &= 0xFFC
        if address == ADDRESS_CONTROL:
            self.control = data & CONTROL_BITS
            return False
        if address in SETTING_FIELDS:
            width, lowest, highest, _ = SETTING_FIELDS[address]
            value = data & ((1 << width) - 1)
            self.fields[address] = min(highest, max(lowest, value))
            return False
        if address == ADDRESS_SNAPSHOT:
            return False
        return True

    def read(self, address):
        """Return (apb_prdata, apb_pslverr) for the registers that hold settings."""
        address &= 0xFFC
        if address == ADDRESS_ID:
            return (0x434141 << 8) | self.candidates, False
        if address == ADDRESS_CONTROL:
            return self.control, False
        if address in SETTING_FIELDS:
            return self.fields[address], False
        if address == ADDRESS_SNAPSHOT:
            return 0, False
        if address in READ_ONLY:
            raise ValueError("register 0x%03x depends on timing and is not modelled" % address)
        return 0, True

    @property
    def enable(self):
        return self.control & 1

    @property
    def channel_mask(self):
        return (self.control >> 8) & 0xFF

    @property
    def spread(self):
        return self.fields[ADDRESS_SPREAD]

    @property
    def symbols(self):
        return self.fields[ADDRESS_SYMBOLS]

    @property
    def window(self):
        return self.fields[ADDRESS_WINDOW]

    @property
    def guard(self):
        return self.fields[ADDRESS_GUARD]

    @property
    def threshold(self):
        return self.fields[ADDRESS_THRESHOLD]

    @property
    def power_shift(self):
        return self.fields[ADDRESS_POWER_SHIFT]


# dechirp and transform

def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def chirp_phase(sf):
    n = np.arange(1 << sf, dtype=np.int64)
    return (n * n * (1 << (9 - sf))) % 1024


def dechirp(i, q, sf, down):
    """Dechirp output in natural order, 16 bits each part."""
    xr = np.asarray(i, dtype=np.int64)
    xi = np.asarray(q, dtype=np.int64)
    phase = chirp_phase(sf)
    c = CHIRP_COS[phase]
    s = CHIRP_SIN[phase]
    if down:
        yr = xr * c - xi * s
        yi = xi * c + xr * s
    else:
        yr = xr * c + xi * s
        yi = xi * c - xr * s
    return (yr + 4096) >> 13, (yi + 4096) >> 13


def largest_size(re, im):
    return max(int(np.max(re ^ (re >> 63))), int(np.max(im ^ (im >> 63))))


def stage_shift(re, im):
    size = largest_size(re, im)
    if size >= 16384:
        return 2
    if size >= 8192:
        return 1
    return 0


def transform(load_re, load_im, sf):
    """In-place radix-2 transform of the dechirp output; returns (re, im, E)."""
    n = 1 << sf
    order = np.array([bit_reverse(index, sf) for index in range(n)])
    re = np.zeros(n, dtype=np.int64)
    im = np.zeros(n, dtype=np.int64)
    re[order] = load_re
    im[order] = load_im

    exponent = 0
    butterfly = np.arange(n // 2, dtype=np.int64)
    for stage in range(sf):
        half = 1 << stage
        shift = stage_shift(re, im)
        exponent += shift

        j = butterfly % half
        top = (butterfly >> stage) * 2 * half + j
        bottom = top + half
        wr = TWIDDLE_COS[j << (8 - stage)]
        wi = TWIDDLE_SIN[j << (8 - stage)]

        ar, ai = re[top], im[top]
        br, bi = re[bottom], im[bottom]
        pr = br * wr - bi * wi
        pi = br * wi + bi * wr
        bias = 1 << (14 + shift)
        scale = 15 + shift
        re[top] = ((ar << 15) + pr + bias) >> scale
        im[top] = ((ai << 15) + pi + bias) >> scale
        re[bottom] = ((ar << 15) - pr + bias) >> scale
        im[bottom] = ((ai << 15) - pi + bias) >> scale

        assert largest_size(re, im) < 19777, "butterfly output out of range"
    return re, im, exponent


def power(re, im, exponent, power_shift):
    """Scaled squared magnitude q of every bin."""
    energy = (re * re + im * im).tolist()
    return [min(SUM_MAX, (value << (2 * exponent)) >> power_shift) for value in energy]


def combine(old, q, first):
    if first:
        return list(q)
    return [min(SUM_MAX, a + b) for a, b in zip(old, q)]


# peak search

def candidates(sums):
    """Bins that are local maxima, in insertion order 1 .. N-1, 0."""
    n = len(sums)
    found = []
    for k in list(range(1, n)) + [0]:
        if sums[k] > sums[(k - 1) % n] and sums[k] >= sums[(k + 1) % n]:
            found.append(k)
    return found


def top_list(sums, bins, size):
    """Top-K insert: descending score, an equal score goes below."""
    entries = []
    for k in bins:
        score = sums[k]
        position = len(entries)
        for index, (_, held) in enumerate(entries):
            if score > held:
                position = index
                break
        if position < size:
            entries.insert(position, (k, score))
            del entries[size:]
    return entries


def threshold_prefix(entries, floor, sf, threshold):
    passed = []
    for bin_index, score in entries:
        if score * (1 << (sf + 4)) <= threshold * floor:
            break
        passed.append((bin_index, score))
    return passed


# pairing and extraction

def circular_distance(a, b, modulus):
    difference = (a - b) % modulus
    return min(difference, modulus - difference)


def persistent(bin_index, previous, n):
    return any(circular_distance(bin_index, held, n) <= 1 for held, _ in previous)


def pair_root(u, d, n, window):
    """The (Doppler, timing) root of a pair that lies in the window, in half bins, or None."""
    f1 = (u + d) % n
    t1 = (u - d) % n
    if (f1 + t1) % (2 * n) == (2 * u) % (2 * n):
        roots = ((f1, t1), (f1 + n, t1 + n))
    else:
        roots = ((f1, t1 + n), (f1 + n, t1))
    limit = 2 * min(window, n // 4 - 1)
    for frequency, timing in roots:
        doppler = frequency if frequency < n else frequency - 2 * n
        if abs(doppler) <= limit:
            return doppler, timing
    return None


def detections(up_list, down_list, previous_down, n, window):
    """Every in-window pair of an up entry with a persistent down entry, in extraction order."""
    found = []
    for j, (d, down_score) in enumerate(down_list):
        if not persistent(d, previous_down, n):
            continue
        for i, (u, up_score) in enumerate(up_list):
            root = pair_root(u, d, n, window)
            if root is not None:
                found.append((up_score + down_score, j, i, root[0], root[1]))
    found.sort(key=lambda item: (-item[0], item[1], item[2]))
    return found


def extract(found, guard, n):
    """Report the strongest remaining detection and remove those within the guard, until none remains."""
    reported = []
    remaining = list(found)
    while remaining:
        chosen = remaining[0]
        reported.append(chosen)
        remaining = [item for item in remaining if circular_distance(item[4], chosen[4], 2 * n) > 2 * guard]
    return reported


# engine

class ChirpModel:
    """The clk domain of the engine from one rst_n to the next."""

    def __init__(self, settings=None, candidates=8):
        self.settings = settings if settings is not None else Settings(candidates)
        self.candidates = candidates
        self.reset()

    def reset(self):
        self.block_samples = []
        self.block_channel = None
        self.block_sf = None
        self.block_mixed = False
        self.count = [0] * CHANNELS
        self.sums_sf = [None] * CHANNELS
        self.sums = {}
        self.up_list = [[] for _ in range(CHANNELS)]
        self.down_list = [[] for _ in range(CHANNELS)]
        self.blocks = [0] * CHANNELS
        self.discarded = 0

    def write(self, address, data):
        return self.settings.write(address, data)

    def sample(self, channel, i, q, last):
        """Take one transferred sample; returns the reports of a block that it completes."""
        if self.block_channel is None:
            self.block_channel = channel
            self.block_sf = self.settings.spread
            self.block_samples = []
            self.block_mixed = False
        if channel != self.block_channel:
            self.block_mixed = True
        self.block_samples.append((i, q))
        if not last:
            return []

        channel = self.block_channel
        sf = self.block_sf
        samples = self.block_samples
        complete = (
            len(samples) == (1 << sf)
            and not self.block_mixed
            and self.settings.enable
            and (self.settings.channel_mask >> channel) & 1
        )
        self.block_channel = None
        self.block_samples = []
        if not complete:
            self.discarded += 1
            return []
        return self.process_block(channel, [s[0] for s in samples], [s[1] for s in samples], sf)

    def run(self, samples):
        reports = []
        for channel, i, q, last in samples:
            reports.extend(self.sample(channel, i, q, last))
        return reports

    def process_block(self, channel, i, q, sf):
        settings = self.settings
        n = 1 << sf
        symbol = self.blocks[channel] % 65536
        self.blocks[channel] += 1

        first = self.count[channel] == 0 or self.count[channel] >= settings.symbols or sf != self.sums_sf[channel]
        if sf != self.sums_sf[channel]:
            self.down_list[channel] = []
        self.count[channel] = 1 if first else self.count[channel] + 1
        self.sums_sf[channel] = sf

        self.up_list[channel] = self.spectrum(channel, False, i, q, sf, first)
        down_list = self.spectrum(channel, True, i, q, sf, first)

        found = detections(self.up_list[channel], down_list, self.down_list[channel], n, settings.window)
        self.down_list[channel] = down_list

        reports = []
        for score, _, _, doppler, timing in self.extract(found, settings.guard, n):
            reports.append(Report(channel, timing, doppler, score, symbol))
        return reports

    def extract(self, found, guard, n):
        return extract(found, guard, n)

    def spectrum(self, channel, down, i, q, sf, first):
        re, im = dechirp(i, q, sf, down)
        re, im, exponent = transform(re, im, sf)
        q_values = power(re, im, exponent, self.settings.power_shift)
        sums = combine(self.sums.get((channel, down)), q_values, first)
        self.sums[(channel, down)] = sums
        return self.peak_search(channel, down, sums, sf)

    def peak_search(self, channel, down, sums, sf):
        floor = sum(sums)
        entries = top_list(sums, candidates(sums), self.candidates)
        return threshold_prefix(entries, floor, sf, self.settings.threshold)
