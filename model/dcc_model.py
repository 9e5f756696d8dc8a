# Phobos-DCC reference model

from dataclasses import dataclass, field

NUM_PLANES = 1
SAMPLES = 256
TILE_BEATS = 32
LANES = 8
MAX_ENTRIES = 8
L2_BEAT_BITS = 512
RAW_BEATS = 16
HEADER_FORMAT = 0x1

DEPTH_MASK = (1 << 24) - 1
DEPTH_MAX = DEPTH_MASK
BEAT_MASK = (1 << L2_BEAT_BITS) - 1

META_COMP2 = 0b1010
META_COMP3 = 0b1011
META_RAW = 0b1111

CMD_WRITE = 1
CMD_READ = 2
CMD_CLEAR = 3

SX = (3, 7, 1, 5)
SY = (1, 3, 5, 7)


# Sample positions

def sample_position(i):
    pixel = i // 4
    s = i % 4
    x = 8 * (pixel % 8) + SX[s]
    y = 8 * (pixel // 8) + SY[s]
    return x, y


POSITIONS = tuple(sample_position(i) for i in range(SAMPLES))


# Plane evaluation

def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def make_plane(z0, dzdx, dzdy):
    return ((z0 & 0xFFFFFFFF) << 32) | ((dzdx & 0xFFFF) << 16) | (dzdy & 0xFFFF)


def split_plane(plane):
    return (plane >> 32) & 0xFFFFFFFF, signed16(plane >> 16), signed16(plane)


def plane_depth(plane, x, y):
    z0, dzdx, dzdy = split_plane(plane)
    acc = z0 + dzdx * x + dzdy * y
    if acc < 0:
        return 0
    if acc >= 1 << 32:
        return DEPTH_MAX
    return acc >> 8


def plane_depths(plane):
    return [plane_depth(plane, x, y) for x, y in POSITIONS]


# Key assignment

def sample_keys(samples, planes, num_planes=NUM_PLANES):
    """Give each sample its key: ('plane', k) or ('value', depth)."""
    usable = planes[:min(len(planes), num_planes)]
    tables = [plane_depths(p) for p in usable]
    keys = []
    for i, sample in enumerate(samples):
        depth = sample & DEPTH_MASK
        key = ('value', depth)
        for k, table in enumerate(tables):
            if table[i] == depth:
                key = ('plane', k)
                break
        keys.append(key)
    return keys


# Merge loop timing

def merge_cycles(keys):
    """Cycles of the merge loop for one tile, and whether it overflowed.

    A beat takes max(1, k) cycles for k new keys. The beat that overflows
    inserts what fits and spends one more cycle finding the key that does not,
    and every later beat takes one cycle.
    """
    entries = set()
    cycles = 0
    overflow = False
    for beat in range(TILE_BEATS):
        if overflow:
            cycles += 1
            continue
        new = []
        for key in keys[LANES * beat:LANES * (beat + 1)]:
            if key not in entries and key not in new:
                new.append(key)
        room = MAX_ENTRIES - len(entries)
        if len(new) <= room:
            entries.update(new)
            cycles += max(1, len(new))
        else:
            overflow = True
            cycles += room + 1
    return cycles, overflow


# Encoding

@dataclass
class Encoding:
    meta: int
    beats: list
    cycles: int
    overflow: bool
    palette: list = field(default_factory=list)
    indices: list = field(default_factory=list)

    @property
    def beat_count(self):
        return len(self.beats)

    def padded_beats(self, count=RAW_BEATS):
        return self.beats + [0] * (count - len(self.beats))


def raw_beats(samples):
    beats = []
    for j in range(RAW_BEATS):
        word = 0
        for m in range(16):
            word |= (samples[16 * j + m] & DEPTH_MASK) << (32 * m)
        beats.append(word)
    return beats


def build_palette(keys):
    palette = []
    indices = []
    for key in keys:
        if key not in palette:
            palette.append(key)
        indices.append(palette.index(key))
    return palette, indices


def pack_compressed(palette, indices, planes):
    n = len(palette)
    kinds = 0
    for e, (kind, _) in enumerate(palette):
        if kind == 'plane':
            kinds |= 1 << e
    bits = n | (kinds << 4) | (HEADER_FORMAT << 12)

    # append entries
    position = 32
    for kind, value in palette:
        entry = planes[value] if kind == 'plane' else value & DEPTH_MASK
        bits |= entry << position
        position += 64

    # append indices
    for index in indices:
        bits |= index << position
        position += 3

    beat_count = (position + L2_BEAT_BITS - 1) // L2_BEAT_BITS
    return [(bits >> (L2_BEAT_BITS * j)) & BEAT_MASK for j in range(beat_count)]


def encode(samples, planes, compress=True, num_planes=NUM_PLANES):
    """Encode one tile of 256 samples written with the given planes."""
    samples = [s & DEPTH_MASK for s in samples]
    keys = sample_keys(samples, planes, num_planes)
    cycles, overflow = merge_cycles(keys)
    if not compress or overflow:
        return Encoding(META_RAW, raw_beats(samples), cycles, overflow)

    palette, indices = build_palette(keys)
    beats = pack_compressed(palette, indices, planes)
    meta = META_COMP2 if len(beats) == 2 else META_COMP3
    return Encoding(meta, beats, cycles, overflow, palette, indices)


# Decoding

def decode(meta, beats, clear_value=0):
    """Expand one tile from its metadata code and L2 beats to 256 depths."""
    if meta < 8:
        return [clear_value & DEPTH_MASK] * SAMPLES

    if meta == META_RAW:
        return [(beats[i // 16] >> (32 * (i % 16))) & DEPTH_MASK for i in range(SAMPLES)]

    if meta not in (META_COMP2, META_COMP3):
        raise ValueError(f'metadata code {meta:#x} is never written')
    count = 2 if meta == META_COMP2 else 3
    bits = 0
    for j in range(count):
        bits |= (beats[j] & BEAT_MASK) << (L2_BEAT_BITS * j)

    # read header
    n = bits & 0xF
    kinds = (bits >> 4) & 0xFF
    if (bits >> 12) & 0xF != HEADER_FORMAT or not 1 <= n <= MAX_ENTRIES:
        raise ValueError('bad compressed header')

    # expand entries
    entries = []
    for e in range(n):
        entry = (bits >> (32 + 64 * e)) & ((1 << 64) - 1)
        if kinds >> e & 1:
            entries.append(plane_depths(entry))
        else:
            entries.append([entry & DEPTH_MASK] * SAMPLES)

    base = 32 + 64 * n
    samples = []
    for i in range(SAMPLES):
        index = (bits >> (base + 3 * i)) & 7
        if index >= n:
            raise ValueError(f'sample {i} has index {index} past {n} entries')
        samples.append(entries[index][i])
    return samples


# RB interface words

def write_command(tile, plane_count):
    return CMD_WRITE | (tile & 0xFFF) << 2 | (plane_count & 7) << 17


def read_command(tile):
    return CMD_READ | (tile & 0xFFF) << 2


def clear_command(tile, slot):
    return CMD_CLEAR | (tile & 0xFFF) << 2 | (slot & 7) << 14


def plane_beats(planes):
    beats = []
    for plane in planes:
        beats.append((plane >> 32) & 0xFFFFFFFF)
        beats.append(plane & 0xFFFFFFFF)
    return beats


def data_beats(samples):
    """Pack 256 32-bit containers into 32 top-port beats of 256 bits."""
    beats = []
    for b in range(TILE_BEATS):
        word = 0
        for lane in range(LANES):
            word |= (samples[LANES * b + lane] & 0xFFFFFFFF) << (32 * lane)
        beats.append(word)
    return beats


def clear_parity(depth):
    parity = 0
    for j in range(4):
        parity |= (bin((depth >> (6 * j)) & 0x3F).count('1') & 1) << j
    return parity
