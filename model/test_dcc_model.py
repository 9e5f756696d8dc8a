# Phobos-DCC reference model tests

import random

import pytest

import dcc_model as m


def uniform(depth):
    return [depth] * m.SAMPLES


def beat_of(keys_per_beat):
    """Build samples from a list of 32 lists of eight depths."""
    samples = []
    for beat in keys_per_beat:
        samples.extend(beat)
    return samples


# Sample positions

def test_positions():
    assert m.sample_position(0) == (3, 1)
    assert m.sample_position(1) == (7, 3)
    assert m.sample_position(2) == (1, 5)
    assert m.sample_position(3) == (5, 7)
    assert m.sample_position(4) == (11, 1)
    assert m.sample_position(255) == (61, 63)


# Plane evaluation

def test_plane_depth_in_range():
    plane = m.make_plane(0x00100080, 2, -1)
    assert m.plane_depth(plane, 3, 1) == 0x1000
    assert m.plane_depth(plane, 61, 63) == 0x1000
    plane = m.make_plane(0x500, 0x100, 0)
    assert m.plane_depth(plane, 7, 3) == 0xC


def test_plane_clamps_low():
    assert m.plane_depth(m.make_plane(2, -1, 0), 3, 1) == 0
    assert m.plane_depth(m.make_plane(3, -1, 0), 3, 1) == 0
    assert m.plane_depth(m.make_plane(0x200, -16, 0), 3, 1) == 1
    assert m.plane_depth(m.make_plane(0x200, -16, 0), 63, 1) == 0
    assert m.plane_depth(m.make_plane(0, 0, -0x8000), 0, 63) == 0


def test_plane_clamps_high():
    assert m.plane_depth(m.make_plane(0xFFFFFF00, 4, 0), 63, 0) == 0xFFFFFF
    assert m.plane_depth(m.make_plane(0xFFFFFF00, 5, 0), 63, 0) == 0xFFFFFF
    assert m.plane_depth(m.make_plane(0xFFFFFEFF, 0, 1), 0, 1) == 0xFFFFFF
    assert m.plane_depth(m.make_plane(0xFFFFFEFE, 0, 1), 0, 1) == 0xFFFFFE
    assert m.plane_depth(m.make_plane(0xFFFF0000, 0x7FFF, 0x7FFF), 63, 63) == 0xFFFFFF


@pytest.mark.parametrize('z0, clamped', [(0x100000, 0), (0xFFF00000, 0xFFFFFF)])
def test_clamped_plane_tile_encodes_as_one_plane(z0, clamped):
    plane = m.make_plane(z0, 0x7FFF, -0x8000) if clamped else m.make_plane(z0, -0x8000, 0x7FFF)
    depths = m.plane_depths(plane)
    assert clamped in depths and len(set(depths)) > 8
    encoding = m.encode(depths, [plane])
    assert encoding.palette == [('plane', 0)]
    assert encoding.meta == m.META_COMP2
    assert encoding.beats[0] & 0xFFFF == 0x1011
    assert m.decode(encoding.meta, encoding.beats) == depths


# Known encodings

def test_uniform_tile_vector():
    encoding = m.encode(uniform(0x123456), [])
    assert encoding.meta == 0b1010
    assert encoding.beats == [(0x123456 << 32) | 0x1001, 0]
    assert encoding.cycles == 32


def test_two_plane_tile_vector():
    plane0 = m.make_plane(0x10000, 0, 0)
    plane1 = m.make_plane(0x20000, 0x100, 0)
    samples = [0x100] * 128
    samples += [0x200 + m.sample_position(i)[0] for i in range(128, 255)]
    samples += [0x42]
    encoding = m.encode(samples, [plane0, plane1], num_planes=2)

    beat0 = 0x1033 | 0x00010000_00000000 << 32 | 0x00020000_01000000 << 96 | 0x42 << 160
    beat1 = sum(1 << (3 * i - 288) for i in range(128, 255)) | 1 << 478
    assert encoding.meta == 0b1010
    assert encoding.beats == [beat0, beat1]
    assert encoding.cycles == 32


def test_eight_keys_take_three_beats():
    values = list(range(0x10, 0x18))
    samples = [values[i % 8] for i in range(m.SAMPLES)]
    encoding = m.encode(samples, [])
    assert encoding.meta == 0b1011
    assert len(encoding.beats) == 3
    assert encoding.beats[0] & 0xFFFF == 0x1008
    assert (encoding.beats[0] >> (32 + 64 * 7)) & m.DEPTH_MASK == 0x17

    # index string starts at bit 544, sample i at 544 + 3i
    bits = encoding.beats[0] | encoding.beats[1] << 512 | encoding.beats[2] << 1024
    assert (bits >> 544) & 0x7 == 0
    assert (bits >> (544 + 3 * 7)) & 0x7 == 7
    assert bits >> 1312 == 0
    assert encoding.cycles == 32 + 7


def test_four_entries_need_three_beats():
    samples = [(i % 4) + 1 for i in range(m.SAMPLES)]
    assert m.encode(samples, []).meta == 0b1011
    samples = [(i % 3) + 1 for i in range(m.SAMPLES)]
    assert m.encode(samples, []).meta == 0b1010


# Key assignment

def test_lowest_plane_wins():
    plane = m.make_plane(0x123400, 0x40, 0x20)
    depths = m.plane_depths(plane)
    encoding = m.encode(depths, [plane, plane])
    assert encoding.palette == [('plane', 0)]


def test_planes_beyond_num_planes_are_ignored():
    planes = [m.make_plane(0x10000, 0, 0), m.make_plane(0x20000, 0, 0), m.make_plane(0x300000, 0x100, 0)]
    depths = m.plane_depths(planes[2])
    assert all(kind == 'value' for kind, _ in m.sample_keys(depths, planes))
    assert m.encode(depths, planes).meta == m.META_RAW
    assert m.encode(depths, planes, num_planes=3).palette == [('plane', 2)]

    uniform_on_third = uniform(0x3000)
    encoding = m.encode(uniform_on_third, [m.make_plane(0x10000, 0, 0), m.make_plane(0x20000, 0, 0),
                                            m.make_plane(0x300000, 0, 0)])
    assert encoding.palette == [('value', 0x3000)]


def test_value_equal_to_plane_depth_is_a_plane_key():
    plane = m.make_plane(0x50000, 0, 0)
    encoding = m.encode(uniform(0x500), [plane])
    assert encoding.palette == [('plane', 0)]
    encoding = m.encode(uniform(0x500), [plane], num_planes=0)
    assert encoding.palette == [('value', 0x500)]


def test_junk_bits_are_ignored():
    clean = [random.Random(3).randrange(4) + 7 for _ in range(m.SAMPLES)]
    junk = [s | (0xA5 << 24) for s in clean]
    assert m.encode(junk, []).beats == m.encode(clean, []).beats


# Raw tiles

def test_overflow_on_last_beat():
    beats = [[1 + (b % 8)] * 8 for b in range(31)]
    beats.append([1] * 7 + [99])
    encoding = m.encode(beat_of(beats), [])
    assert encoding.overflow
    assert encoding.meta == m.META_RAW
    assert encoding.cycles == 32
    assert encoding.beats[15] >> (32 * 15) == 99


def test_raw_beat_layout():
    samples = [0xAB000000 | i for i in range(m.SAMPLES)]
    encoding = m.encode(samples, [], compress=False)
    assert encoding.meta == m.META_RAW
    assert len(encoding.beats) == 16
    assert encoding.beats[0] & 0xFFFFFFFF == 0
    assert (encoding.beats[0] >> 32) & 0xFFFFFFFF == 1
    assert encoding.beats[15] >> 480 == 255


def test_compress_disabled_is_raw():
    encoding = m.encode(uniform(5), [], compress=False)
    assert encoding.meta == m.META_RAW
    assert not encoding.overflow


# Merge cycles

def test_cycles_one_key_per_beat_is_32():
    beats = [[b // 4] * 8 for b in range(32)]
    assert m.encode(beat_of(beats), []).cycles == 32


def test_cycles_value_spanning_two_beats():
    # five bands, each spanning two beats
    beats = []
    for band in range(5):
        beats += [[band * 100 + 1] * 8] * 2
    beats += [[401] * 8] * 22
    encoding = m.encode(beat_of(beats), [])
    assert len(encoding.palette) == 5
    assert encoding.cycles == 32


def test_cycles_held_beat_then_repeats():
    beats = [[1] * 8, [1, 1, 2, 2, 3, 3, 1, 2], [2, 3, 1, 3, 2, 1, 2, 3]] + [[3] * 8] * 29
    encoding = m.encode(beat_of(beats), [])
    assert len(encoding.palette) == 3
    assert encoding.cycles == 33


def test_cycles_eight_new_keys_in_one_beat():
    beats = [[10, 11, 12, 13, 14, 15, 16, 17]] + [[10] * 8] * 31
    encoding = m.encode(beat_of(beats), [])
    assert encoding.cycles == 39
    assert encoding.meta == m.META_COMP3


def test_cycles_never_exceed_40():
    rng = random.Random(7)
    for _ in range(300):
        choices = rng.randrange(1, 12)
        samples = [rng.randrange(choices) for _ in range(m.SAMPLES)]
        encoding = m.encode(samples, [])
        assert 32 <= encoding.cycles <= 40


# Round trip

@pytest.mark.parametrize('seed', range(20))
def test_round_trip(seed):
    rng = random.Random(seed)
    planes = [m.make_plane(rng.randrange(1 << 32), rng.randrange(-0x8000, 0x8000), rng.randrange(-0x8000, 0x8000))
              for _ in range(rng.randrange(5))]
    values = [rng.randrange(1 << 24) for _ in range(rng.randrange(1, 10))]
    tables = [m.plane_depths(p) for p in planes]
    samples = []
    for i in range(m.SAMPLES):
        if tables and rng.random() < 0.5:
            samples.append(rng.choice(tables)[i] | rng.randrange(256) << 24)
        else:
            samples.append(rng.choice(values) | rng.randrange(256) << 24)
    encoding = m.encode(samples, planes)
    assert m.decode(encoding.meta, encoding.beats) == [s & m.DEPTH_MASK for s in samples]


def test_decode_clear():
    assert m.decode(0b0101, [], 0x654321) == uniform(0x654321)


def test_clear_parity():
    assert m.clear_parity(0) == 0
    assert m.clear_parity(0x000001) == 0b0001
    assert m.clear_parity(0xFFFFFF) == 0
    assert m.clear_parity(0x800000) == 0b1000
