#!/usr/bin/env python3
"""nokomis-fbp reference model"""

import argparse
import random
import sys

TAPS_HALF = 16
TILE_WIDTH = 64
TILE_ROWS = 4
PLANES = 16
PROJECTIONS = 32
BANK_WORDS = 256
GEOMETRY_ENTRIES = PLANES * PROJECTIONS
TILE_BEATS = PLANES * TILE_WIDTH

IRQ_OVERFLOW = 1
IRQ_LENGTH = 2
IRQ_TILE_DONE = 4


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clip(value, low, high):
    return max(low, min(high, value))


def sat16(value):
    return clip(value, -32768, 32767)


# Beat packing

def beat_to_samples(beat):
    return [signed(beat >> (16 * i), 16) for i in range(4)]


def samples_to_beat(samples):
    beat = 0
    for i, sample in enumerate(samples):
        beat |= (sample & 0xFFFF) << (16 * i)
    return beat


def beats_to_samples(beats):
    samples = []
    for beat in beats:
        samples.extend(beat_to_samples(beat))
    return samples


def samples_to_beats(samples):
    assert len(samples) % 4 == 0
    return [samples_to_beat(samples[i:i + 4]) for i in range(0, len(samples), 4)]


# Filter mode

def fir_row(samples, coef, shift):
    """Filter one row of samples with the 33-tap symmetric FIR."""
    assert len(coef) == TAPS_HALF + 1
    length = len(samples)

    def x(j):
        return samples[j] if 0 <= j < length else 0

    round_term = (1 << (shift - 1)) if shift > 0 else 0
    out = []
    for j in range(length):
        acc = coef[16] * x(j)
        for k in range(TAPS_HALF):
            acc += coef[k] * (x(j - 16 + k) + x(j + 16 - k))
        assert -(1 << 37) <= acc < (1 << 37)
        out.append(sat16((acc + round_term) >> shift))
    return out


def fir_beats(beats, coef, shift):
    return samples_to_beats(fir_row(beats_to_samples(beats), coef, shift))


# Header and geometry formats

class Header:
    def __init__(self, proj=0, pitch=1, u0=0, v0=0, x0=0, y0=0):
        self.proj = proj
        self.pitch = pitch
        self.u0 = u0
        self.v0 = v0
        self.x0 = x0
        self.y0 = y0

    def pack(self):
        assert 0 <= self.proj < 32 and 0 <= self.pitch < 128
        for field in (self.u0, self.v0, self.x0, self.y0):
            assert 0 <= field < 4096
        return (self.proj | self.pitch << 8 | self.u0 << 16 | self.v0 << 28
                | self.x0 << 40 | self.y0 << 52)

    @classmethod
    def unpack(cls, beat):
        return cls(proj=beat & 0x1F, pitch=(beat >> 8) & 0x7F,
                   u0=(beat >> 16) & 0xFFF, v0=(beat >> 28) & 0xFFF,
                   x0=(beat >> 40) & 0xFFF, y0=(beat >> 52) & 0xFFF)


class Geometry:
    """One table entry: SCALE u2.12, OFFSET_U and OFFSET_V s13.6, WEIGHT u1.11."""

    def __init__(self, scale=4096, offset_u=0, offset_v=0, weight=2048):
        self.scale = scale
        self.offset_u = offset_u
        self.offset_v = offset_v
        self.weight = weight

    def pack(self):
        assert 0 <= self.scale < (1 << 14)
        assert -(1 << 18) <= self.offset_u < (1 << 18)
        assert -(1 << 18) <= self.offset_v < (1 << 18)
        assert 0 <= self.weight < (1 << 12)
        return (self.scale | (self.offset_u & 0x7FFFF) << 14
                | (self.offset_v & 0x7FFFF) << 33 | self.weight << 52)

    @classmethod
    def unpack(cls, entry):
        return cls(scale=entry & 0x3FFF,
                   offset_u=signed(entry >> 14, 19),
                   offset_v=signed(entry >> 33, 19),
                   weight=(entry >> 52) & 0xFFF)


def entry_index(proj, plane):
    return proj * PLANES + plane


SHIFT_MIN = -(1 << 23)
SHIFT_MAX = (1 << 23) - 1


def plane_shifts(geometry, header):
    shift_u = geometry.offset_u * 64 + geometry.scale * header.x0 - header.u0 * 4096
    shift_v = geometry.offset_v * 64 + geometry.scale * header.y0 - header.v0 * 4096
    return clip(shift_u, SHIFT_MIN, SHIFT_MAX), clip(shift_v, SHIFT_MIN, SHIFT_MAX)


# Footprint reception

class Footprint:
    """A received footprint: header, sample beats and the drop decision."""

    def __init__(self, header_beat, sample_beats):
        self.header = Header.unpack(header_beat)
        self.beats = list(sample_beats)
        self.errors = 0
        pitch = self.header.pitch
        count = len(self.beats)

        # Judge an illegal pitch alone, since rows and addresses are undefined then
        if pitch == 0 or pitch > 64:
            self.errors |= IRQ_OVERFLOW
        else:
            for k in range(count):
                if self.bank_address(k) > BANK_WORDS - 1:
                    self.errors |= IRQ_OVERFLOW
                    break
            if count == 0 or count % pitch != 0:
                self.errors |= IRQ_LENGTH

        self.dropped = self.errors != 0
        self.rows = count // pitch if not self.dropped else 0

    def bank_address(self, k):
        pitch = self.header.pitch
        row, word = divmod(k, pitch)
        return (row >> 1) * pitch + word

    def banks(self):
        """Bank contents as written: (even, odd) dicts of address to word."""
        even, odd = {}, {}
        for k, beat in enumerate(self.beats):
            row = k // self.header.pitch
            (odd if row & 1 else even)[self.bank_address(k)] = beat
        return even, odd

    def sample(self, row, column):
        pitch = self.header.pitch
        if row < 0 or row >= self.rows or column < 0 or column >= 4 * pitch:
            return 0
        beat = self.beats[row * pitch + column // 4]
        return signed(beat >> (16 * (column % 4)), 16)


# Backprojection

def voxel_update(footprint, shift_u, shift_v, scale, weight, x, y):
    u = shift_u + scale * x
    v = shift_v + scale * y
    c = u >> 12
    r = v >> 12
    fu = (u >> 4) & 0xFF
    fv = (v >> 4) & 0xFF
    s00 = footprint.sample(r, c)
    s01 = footprint.sample(r, c + 1)
    s10 = footprint.sample(r + 1, c)
    s11 = footprint.sample(r + 1, c + 1)
    a0 = s00 * 256 + fu * (s01 - s00)
    a1 = s10 * 256 + fu * (s11 - s10)
    t = a0 * 256 + fv * (a1 - a0)
    i = (t + 2048) >> 12
    return (i * weight + 1024) >> 11


def backproject(footprint, table, accumulators, first):
    """Add one computed footprint into accumulators[plane][y][x]."""
    for plane in range(PLANES):
        geometry = Geometry.unpack(table[entry_index(footprint.header.proj, plane)])
        shift_u, shift_v = plane_shifts(geometry, footprint.header)
        for y in range(TILE_ROWS):
            row = accumulators[plane][y]
            for x in range(TILE_WIDTH):
                d = voxel_update(footprint, shift_u, shift_v, geometry.scale,
                                 geometry.weight, x, y)
                row[x] = signed(d if first else row[x] + d, 32)


def drain(accumulators):
    """Drain beats of one tile in output order, the last one with tlast."""
    beats = []
    for plane in range(PLANES):
        for x in range(TILE_WIDTH):
            samples = [sat16((accumulators[plane][y][x] + 8) >> 4) for y in range(TILE_ROWS)]
            beats.append(samples_to_beat(samples))
    return beats


FULL_RATE_SCALE = 4608


def max_scale(footprint, table):
    return max(Geometry.unpack(table[entry_index(footprint.header.proj, q)]).scale
               for q in range(PLANES))


def issue_bound(footprint, table, lanes=4):
    """The specification's longest issue window of one computed footprint, in cycles."""
    scale = max_scale(footprint, table)
    steps = 4 // lanes
    return 256 * max(steps * 2 * 4096, 3 * scale) // (2 * 4096) + 64


# Register map

ID_VALUE = 0x4E4B4642
REG_ID = 0x000
REG_MODE = 0x004
REG_STATUS = 0x008
REG_IRQ_STATUS = 0x00C
REG_IRQ_ENABLE = 0x010
REG_PROJ_COUNT = 0x014
REG_FIR_SHIFT = 0x018
REG_ISSUE_CYCLES = 0x01C
REG_TILES = 0x020
REG_FIR_COEF = 0x040
REG_GEOMETRY = 0x1000


def coef_address(k):
    return REG_FIR_COEF + 4 * k


def geometry_address(entry, high):
    return REG_GEOMETRY + 8 * entry + (4 if high else 0)


# Engine at the stream level

class Engine:
    """Configuration state and stream behaviour of nokomis_fbp."""

    def __init__(self):
        self.reset()
        self.geometry = [0] * GEOMETRY_ENTRIES

    def reset(self):
        """Core reset: registers return to reset values, the geometry SRAMs keep theirs."""
        self.mode = 0
        self.coef = [0] * (TAPS_HALF + 1)
        self.fir_shift = 0
        self.proj_count = 1
        self.irq_status = 0
        self.irq_enable = 0
        self.issue_cycles = 0
        self.tiles = 0
        self.tile = []
        self.geometry_low = 0

    def apb_write(self, address, data, busy=False):
        """Carry out an APB write; return its pslverr."""
        address &= 0x1FFC
        changes_operation = (address in (REG_MODE, REG_PROJ_COUNT, REG_FIR_SHIFT)
                             or REG_FIR_COEF <= address <= coef_address(16)
                             or address >= REG_GEOMETRY)
        if changes_operation and busy:
            return 1
        if address == REG_MODE:
            self.mode = data & 1
        elif address == REG_IRQ_STATUS:
            self.irq_status &= ~data & 7
        elif address == REG_IRQ_ENABLE:
            self.irq_enable = data & 7
        elif address == REG_PROJ_COUNT:
            if not 1 <= data & 0x3F <= 32:
                return 1
            self.proj_count = data & 0x3F
        elif address == REG_FIR_SHIFT:
            self.fir_shift = data & 0x1F
        elif REG_FIR_COEF <= address <= coef_address(16):
            self.coef[(address - REG_FIR_COEF) // 4] = signed(data, 16)
        elif address >= REG_GEOMETRY:
            entry, high = divmod(address - REG_GEOMETRY, 8)
            if high:
                self.geometry[entry] = (data & 0xFFFFFFFF) << 32 | self.geometry_low
            else:
                self.geometry_low = data & 0xFFFFFFFF
        else:
            return 1
        return 0

    def apb_read(self, address, busy=False):
        """Carry out an APB read; return (prdata, pslverr). ISSUE_CYCLES reads as the model's count."""
        address &= 0x1FFC
        registers = {
            REG_ID: ID_VALUE,
            REG_MODE: self.mode,
            REG_STATUS: 1 if busy else 0,
            REG_IRQ_STATUS: self.irq_status,
            REG_IRQ_ENABLE: self.irq_enable,
            REG_PROJ_COUNT: self.proj_count,
            REG_FIR_SHIFT: self.fir_shift,
            REG_ISSUE_CYCLES: self.issue_cycles,
            REG_TILES: self.tiles,
        }
        if address in registers:
            return registers[address], 0
        if REG_FIR_COEF <= address <= coef_address(16):
            return self.coef[(address - REG_FIR_COEF) // 4] & 0xFFFF, 0
        if address >= REG_GEOMETRY:
            if busy:
                return 0, 1
            entry, high = divmod(address - REG_GEOMETRY, 8)
            return (self.geometry[entry] >> (32 if high else 0)) & 0xFFFFFFFF, 0
        return 0, 1

    def filter_rows(self, rows):
        """Filter whole rows, each a list of beats, and return the output beats with tlast."""
        out = []
        for row in rows:
            filtered = fir_beats(row, self.coef, self.fir_shift)
            out.extend((beat, index == len(filtered) - 1) for index, beat in enumerate(filtered))
        return out

    def footprint(self, header_beat, sample_beats):
        """Receive one footprint transfer; return the tile's drain beats once it is complete."""
        received = Footprint(header_beat, sample_beats)
        self.irq_status |= received.errors
        self.tile.append(received)
        if len(self.tile) < self.proj_count:
            return [], received

        accumulators = [[[0] * TILE_WIDTH for _ in range(TILE_ROWS)] for _ in range(PLANES)]
        first = True
        for footprint in self.tile:
            if footprint.dropped:
                continue
            backproject(footprint, self.geometry, accumulators, first)
            first = False
        self.tile = []
        self.tiles += 1
        self.irq_status |= IRQ_TILE_DONE
        beats = drain(accumulators)
        return [(beat, index == TILE_BEATS - 1) for index, beat in enumerate(beats)], received


# Self-test

def self_test(seed):
    rng = random.Random(seed)
    failures = 0

    def expect(name, seen, wanted):
        nonlocal failures
        if seen != wanted:
            failures += 1
            print(f"FAIL {name}: seen {seen}, expected {wanted}")
        else:
            print(f"ok   {name}")

    # Check an impulse response against the coefficients
    coef = [rng.randint(-300, 300) for _ in range(17)]
    impulse = [0] * 40
    impulse[20] = 1
    response = fir_row(impulse, coef, 0)
    expect("fir impulse", response[4:37], coef[:16] + [coef[16]] + coef[15::-1])

    # Check rounding and saturation of the filter
    expect("fir round", fir_row([3, 0, 0, 0], [0] * 16 + [1], 1), [2, 0, 0, 0])
    expect("fir negative round", fir_row([-3, 0, 0, 0], [0] * 16 + [1], 1), [-1, 0, 0, 0])
    expect("fir saturate", fir_row([32767] * 4, [0] * 16 + [32767], 0), [32767] * 4)

    # Check that no tap reaches past the row ends
    row = [rng.randint(-32768, 32767) for _ in range(8)]
    expect("fir row ends", fir_row(row, [1] * 17, 6), fir_row(row + [0] * 20, [1] * 17, 6)[:8])

    # Check the header and geometry round trips
    header = Header(proj=17, pitch=37, u0=4095, v0=101, x0=64, y0=2048)
    expect("header round trip", vars(Header.unpack(header.pack())), vars(header))
    geometry = Geometry(scale=4608, offset_u=-(1 << 18), offset_v=12345, weight=4095)
    expect("geometry round trip", vars(Geometry.unpack(geometry.pack())), vars(geometry))

    # Check the shift clip at both ends
    wide = Geometry(scale=8192, offset_u=(1 << 18) - 1, offset_v=-(1 << 18), weight=2048)
    expect("shift clip", plane_shifts(wide, Header(u0=0, v0=4095, x0=4095, y0=0)),
           (SHIFT_MAX, SHIFT_MIN))

    # Check the drop rules
    header_beat = Header(pitch=4).pack()
    expect("no sample beat", Footprint(header_beat, []).errors, IRQ_LENGTH)
    expect("partial row", Footprint(header_beat, [0] * 6).errors, IRQ_LENGTH)
    expect("pitch zero", Footprint(Header(pitch=0).pack(), [0] * 4).errors, IRQ_OVERFLOW)
    expect("pitch 65", Footprint(Header(pitch=65).pack(), [0] * 65).errors, IRQ_OVERFLOW)
    expect("512 words", Footprint(Header(pitch=64).pack(), [0] * 512).errors, 0)
    expect("513 words", Footprint(Header(pitch=64).pack(), [0] * 513).errors,
           IRQ_OVERFLOW | IRQ_LENGTH)
    expect("bank address", Footprint(Header(pitch=3).pack(), [0] * 9).bank_address(8), 5)

    # Check interpolation at integer, half and outside coordinates
    samples = [[100 * r + c for c in range(8)] for r in range(4)]
    footprint = Footprint(Header(pitch=2).pack(), [samples_to_beat(row[i:i + 4])
                                                   for row in samples for i in (0, 4)])
    expect("integer sample", voxel_update(footprint, 2 << 12, 1 << 12, 4096, 2048, 3, 1), 205 * 16)
    expect("half sample", voxel_update(footprint, 2048, 2048, 4096, 2048, 0, 0), 5050 * 16 // 100)
    expect("left edge", voxel_update(footprint, -4096, 0, 4096, 2048, 0, 0), 0)
    expect("right edge", voxel_update(footprint, 7 << 12, 0, 4096, 2048, 0, 0), 7 * 16)
    expect("weight", voxel_update(footprint, 0, 0, 4096, 1024, 1, 2), 201 * 8)

    # Check write in place, accumulation and drain rounding
    engine = Engine()
    engine.proj_count = 3
    engine.geometry = [Geometry().pack()] * GEOMETRY_ENTRIES
    flat = samples_to_beat([16] * 4)
    engine.footprint(Header(pitch=64).pack(), [0] * 7)
    engine.footprint(Header(pitch=1).pack(), [flat] * 4)
    out, _ = engine.footprint(Header(pitch=1).pack(), [flat] * 4)
    expect("tile length", len(out), TILE_BEATS)
    expect("tile tlast", [last for _, last in out].count(True), 1)
    expect("accumulate", beat_to_samples(out[0][0]), [32, 32, 32, 32])
    expect("outside zero", beat_to_samples(out[5][0]), [0, 0, 0, 0])
    expect("tile errors", engine.irq_status, IRQ_LENGTH | IRQ_TILE_DONE)
    corner = [[[value] + [0] * 63 for value in (8, -8, -9, 0x7FFFFFFF)] for _ in range(PLANES)]
    expect("drain rounding", beat_to_samples(drain(corner)[0]), [1, 0, -1, 32767])

    # Check the register map
    engine = Engine()
    expect("id", engine.apb_read(REG_ID), (ID_VALUE, 0))
    expect("proj count reset", engine.apb_read(REG_PROJ_COUNT), (1, 0))
    expect("proj count 0", engine.apb_write(REG_PROJ_COUNT, 0), 1)
    expect("proj count 33", engine.apb_write(REG_PROJ_COUNT, 33), 1)
    expect("proj count high bits", engine.apb_write(REG_PROJ_COUNT, 0x45), 0)
    expect("proj count value", engine.proj_count, 5)
    expect("busy write", engine.apb_write(REG_MODE, 1, busy=True), 1)
    expect("busy enable write", engine.apb_write(REG_IRQ_ENABLE, 0xFF, busy=True), 0)
    expect("enable field", engine.apb_read(REG_IRQ_ENABLE), (7, 0))
    engine.apb_write(coef_address(16), 0xFFFF8001)
    expect("coef field", (engine.coef[16], engine.apb_read(coef_address(16))), (-32767, (0x8001, 0)))
    expect("unlisted", (engine.apb_write(0x024, 1), engine.apb_read(0x084)), (1, (0, 1)))
    expect("read only", engine.apb_write(REG_TILES, 1), 1)
    engine.apb_write(geometry_address(300, False), 0x12345678)
    expect("low word held", engine.apb_read(geometry_address(300, False)), (0, 0))
    engine.apb_write(geometry_address(300, True), 0x9ABCDEF0)
    expect("entry committed", engine.geometry[300], 0x9ABCDEF012345678)
    expect("busy geometry read", engine.apb_read(geometry_address(300, True), busy=True), (0, 1))
    engine.irq_status = 7
    engine.apb_write(REG_IRQ_STATUS, 5)
    expect("write one to clear", engine.irq_status, 2)

    print(f"{failures} failures")
    return failures


def main():
    parser = argparse.ArgumentParser(description="nokomis-fbp reference model")
    parser.add_argument("--self-test", action="store_true", help="run the model's own checks")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if args.self_test:
        sys.exit(1 if self_test(args.seed) else 0)
    parser.print_help()


if __name__ == "__main__":
    main()
