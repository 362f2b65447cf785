#!/usr/bin/env python3
# Smolyan-VSMA reference model

import argparse
import random
import sys
from fractions import Fraction
from pathlib import Path

LANES = 6
TILES = 8
ELEMENTS = 16
QUEUE_DEPTH = 4

# sets that a case pushes ahead of each start, within the queue's depth
SETS_AHEAD = 2

# case file records
KIND_LOAD = 1
KIND_RUN = 2
KIND_EXPECT = 3
KIND_END = 15
WORD_DIGITS = 72

TARGET_CHANNEL_SCALE = 6
BROADCAST_ID = 15

# control registers of revision 2, whose REV reads 2 (releases 1.3 and 1.3.1
# read 0 and 1) and whose STATUS bit 3 is STALLED
REVISION = 2
RESULT_DEPTH = 21
INFO_FIELDS = [("macro_id", 0, 4), ("LANES", 8, 4), ("REV", 16, 4)]
STATUS_FIELDS = [("BUSY", 0, 1), ("QUEUED", 1, 1), ("CORE_RESET", 2, 1), ("STALLED", 3, 1),
                 ("CHS_FILL", 4, 3), ("DROPS", 8, 8), ("RUNS", 16, 8)]


def nibble(value, index):
    return (value >> (4 * index)) & 15


def signed4(value):
    return value - 16 if value & 8 else value


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def pack_fields(fields, values):
    return sum(values[name] << low for name, low, _ in fields)


def describe_fields(fields, word):
    return ", ".join(f"{name} {field(word, low, width)}" for name, low, width in fields)


# arithmetic

def dot_product(weights, activations):
    return sum(signed4(nibble(weights, j)) * nibble(activations, j) for j in range(ELEMENTS))


def wrap32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & (1 << 31) else value


def saturate(value):
    return max(-128, min(127, value))


def requantize(acc, scale):
    sign = scale >> 15
    exponent = (scale >> 7) & 0xFF
    mantissa = scale & 0x7F
    if exponent == 0:
        return 0
    if exponent == 255:
        if mantissa != 0 or acc == 0:
            return 0
        return 127 if (acc < 0) == bool(sign) else -128
    product = acc * (128 + mantissa) * (-1 if sign else 1)
    shift = exponent - 134
    if shift >= 0:
        return saturate(product << shift)

    # Python's round() on a Fraction goes to the even neighbour on a tie
    return saturate(round(Fraction(product, 1 << -shift)))


# the macro's state at the ports

class Vsma:
    def __init__(self, macro_id):
        self.macro_id = macro_id
        self.act = [[0] * 256 for _ in range(4)]
        self.act_scale = [0] * 256
        self.wgt = [[0] * 256 for _ in range(3)]
        self.wgt_scale = [0] * 256
        self.queue = []
        self.drops = 0
        self.runs = 0

    def load(self, beat_id, addr, data, room_waited=False):
        if beat_id != self.macro_id and beat_id != BROADCAST_ID:
            return
        target, entry = addr >> 8, addr & 0xFF
        low, high = field(data, 0, 128), field(data, 128, 128)
        if target == 0:
            self.act[0][entry], self.act[1][entry] = low, high
        elif target == 1:
            self.act[2][entry], self.act[3][entry] = low, high
        elif target == 2:
            self.wgt[0][entry], self.wgt[1][entry] = low, high
        elif target == 3:
            self.wgt[2][entry] = low
        elif target == 4:
            self.act_scale[entry] = field(data, 0, 32)
        elif target == 5:
            self.wgt_scale[entry] = field(data, 0, 32)
        elif target == TARGET_CHANNEL_SCALE:
            if len(self.queue) >= QUEUE_DEPTH and not room_waited:
                self.drops = min(self.drops + 1, 255)
            else:
                self.queue.append([field(data, 16 * lane, 16) for lane in range(LANES)])

    def info(self):
        return pack_fields(INFO_FIELDS, {"macro_id": self.macro_id, "LANES": LANES, "REV": REVISION})

    # The model keeps no cycles, so the caller gives the fields that follow
    # the sequencer and the resets. STALLED counts a waiting last entry
    # whatever else holds it, so only the free beats decide.
    def status(self, busy=0, queued=0, core_reset=0, last_entry_waits=0, free_beats=RESULT_DEPTH):
        stalled = int(bool(last_entry_waits) and free_beats < LANES)
        values = {"BUSY": busy, "QUEUED": queued, "CORE_RESET": core_reset, "STALLED": stalled,
                  "CHS_FILL": len(self.queue), "DROPS": self.drops, "RUNS": self.runs}
        return pack_fields(STATUS_FIELDS, values)

    def activation(self, entry, tile):
        column, half = tile % 4, tile // 4
        return field(self.act[column][entry], 64 * half, 64), nibble(self.act_scale[entry], tile)

    def weight(self, entry, lane):
        return field(self.wgt[lane // 2][entry], 64 * (lane % 2), 64), nibble(self.wgt_scale[entry], lane)

    def accumulate(self, act_entries, wgt_entries):
        acc = [[0] * LANES for _ in range(TILES)]
        for act_entry, wgt_entry in zip(act_entries, wgt_entries):
            weights = [self.weight(wgt_entry, lane) for lane in range(LANES)]
            for tile in range(TILES):
                vector, act_scale = self.activation(act_entry, tile)
                for lane, (wgt_vector, wgt_scale) in enumerate(weights):
                    scaled = dot_product(wgt_vector, vector) * (wgt_scale * act_scale)
                    acc[tile][lane] = wrap32(acc[tile][lane] + scaled)
        return acc

    def run(self, config):
        passes, entries, group = config["N"], config["P"], config["G"]
        beats = []
        for number in range(passes):
            act_start = config["act_base"] + number * config["act_step"]
            wgt_start = config["wgt_base"] + number * config["wgt_step"]
            act_entries = [(act_start + e) % 256 for e in range(entries)]
            wgt_entries = [(wgt_start + e) % 256 for e in range(entries)]
            acc = self.accumulate(act_entries, wgt_entries)
            scales = self.queue[0]
            for channel in range(LANES):
                data = 0
                for tile in range(TILES):
                    data |= (requantize(acc[tile][channel], scales[channel]) & 0xFF) << (8 * tile)
                beats.append((data, channel == LANES - 1))
            if number % group == group - 1 or number == passes - 1:
                self.queue.pop(0)
        self.runs = (self.runs + 1) % 256
        return beats


# case files

CONFIG_FIELDS = [("N", 0, 16), ("P", 16, 9), ("G", 32, 16), ("act_base", 48, 8),
                 ("act_step", 56, 8), ("wgt_base", 64, 8), ("wgt_step", 72, 8)]


def pack_config(config):
    return sum(config[name] << low for name, low, _ in CONFIG_FIELDS)


def unpack_config(word):
    return {name: field(word, low, width) for name, low, width in CONFIG_FIELDS}


def record(kind, data, beat_id=0, addr=0):
    return f"{(kind << 284) | (beat_id << 268) | (addr << 256) | data:0{WORD_DIGITS}x}"


class Case:
    def __init__(self, name, seed, macro_id=5):
        self.name = name
        self.random = random.Random(seed)
        self.model = Vsma(macro_id)
        self.lines = []
        self.running = False

    def word(self, bits):
        return self.random.getrandbits(bits)

    def load(self, target, entry, data, beat_id=BROADCAST_ID):
        addr = (target << 8) | entry
        self.model.load(beat_id, addr, data, room_waited=self.running)
        self.lines.append(record(KIND_LOAD, data, beat_id, addr))

    def load_entry(self, entry, act, act_scale, wgt, wgt_scale):
        # fill unused bits with noise, which every target must ignore
        self.load(0, entry, act[0] | (act[1] << 128))
        self.load(1, entry, act[2] | (act[3] << 128))
        self.load(2, entry, wgt[0] | (wgt[1] << 128))
        self.load(3, entry, wgt[2] | (self.word(128) << 128))
        self.load(4, entry, act_scale | (self.word(224) << 32))
        self.load(5, entry, wgt_scale | (self.word(232) << 24))

    def load_random(self, entries):
        for entry in entries:
            self.load_entry(entry, [self.word(128) for _ in range(4)], self.word(32),
                            [self.word(128) for _ in range(3)], self.word(24))

    def push(self, scales):
        data = sum(scale << (16 * lane) for lane, scale in enumerate(scales))
        self.load(TARGET_CHANNEL_SCALE, self.random.randrange(256), data | (self.word(160) << 96))

    def run(self, sets, **config):
        # the bench pushes the sets after the start as credits return
        for scales in sets[:SETS_AHEAD]:
            self.push(scales)
        self.lines.append(record(KIND_RUN, pack_config(config)))
        self.running = True
        for scales in sets[SETS_AHEAD:]:
            self.push(scales)
        for data, last in self.model.run(config):
            self.lines.append(record(KIND_EXPECT, data | (int(last) << 64)))
        self.running = False

    def write(self, folder):
        header = f"// Generated by model/vsma_model.py (case {self.name}); do not edit"
        text = "\n".join([header] + self.lines + [record(KIND_END, 0)]) + "\n"
        (folder / f"{self.name}.hex").write_text(text)


def sets_needed(config):
    return -(-config["N"] // config["G"])


def normal_scale(rng, low, high):
    return (rng.getrandbits(1) << 15) | (rng.randint(low, high) << 7) | rng.getrandbits(7)


def random_sets(case, count, low=110, high=126):
    return [[normal_scale(case.random, low, high) for _ in range(LANES)] for _ in range(count)]


def start(case, sets=None, **config):
    count = sets_needed(config)
    case.run(sets if sets is not None else random_sets(case, count), **config)


def case_k256():
    case = Case("k256", 1)
    case.load_random(range(64))
    start(case, N=4, P=16, G=1, act_base=0, act_step=16, wgt_base=0, wgt_step=16)
    start(case, N=4, P=16, G=4, act_base=48, act_step=0, wgt_base=0, wgt_step=16)
    return case


def case_short():
    case = Case("short", 2)
    case.load_random(range(90, 160))
    start(case, N=12, P=1, G=1, act_base=100, act_step=1, wgt_base=107, wgt_step=3)
    start(case, N=7, P=3, G=2, act_base=90, act_step=2, wgt_base=120, wgt_step=1)
    start(case, N=4, P=5, G=3, act_base=95, act_step=5, wgt_base=91, wgt_step=4)
    start(case, N=3, P=7, G=7, act_base=130, act_step=1, wgt_base=99, wgt_step=7)
    return case


def case_wrap():
    case = Case("wrap", 3)
    case.load_random(range(256))
    start(case, N=2, P=256, G=2, act_base=200, act_step=77, wgt_base=13, wgt_step=250)
    start(case, N=3, P=100, G=1, act_base=200, act_step=100, wgt_base=180, wgt_step=170)
    start(case, N=5, P=9, G=2, act_base=250, act_step=255, wgt_base=3, wgt_step=251)
    return case


def constant_vector(value):
    return sum(value << (4 * j) for j in range(32))


def case_accumulator():
    # weights -8 on even lanes and 7 on odd ones, activations 15, all vector scales 15,
    # except tile 6 (activation scale 0) and tile 7 (activations 0)
    case = Case("accumulator", 4)
    full = constant_vector(15)
    tile_7_zero = full & ~(((1 << 64) - 1) << 64)
    act = [full, full, full, tile_7_zero]
    act_scale = sum((0 if tile == 6 else 15) << (4 * tile) for tile in range(TILES))
    lane_pair = constant_vector(8) & ((1 << 64) - 1) | (constant_vector(7) & ((1 << 64) - 1)) << 64
    for entry in range(256):
        case.load_entry(entry, act, act_scale, [lane_pair] * 3, constant_vector(15) & 0xFFFFFF)

    # 256 x -1,920 x 225 = -110,592,000 and 256 x 1,680 x 225 = 96,768,000
    fine = [0x3580, 0x3500, 0x3600, 0xB580, 0x3380, 0x3F80]
    coarse = [0x3690, 0xB5F4, 0x3581, 0x35FF, 0x3000, 0xBF80]
    start(case, sets=[fine, coarse], N=2, P=256, G=1, act_base=0, act_step=0, wgt_base=0, wgt_step=0)
    start(case, sets=[coarse], N=1, P=256, G=1, act_base=17, act_step=0, wgt_base=211, wgt_step=0)
    return case


SPECIAL_SCALES = [
    0x0000, 0x8000, 0x0001, 0x807F, 0x7F80, 0xFF80,
    0x7FC0, 0x7F81, 0xFFFF, 0x3F00, 0xBF00, 0x3F80,
    0xBF80, 0x3E80, 0x3FC0, 0x4000, 0x7F7F, 0x0080,
    0x3C00, 0x3D80, 0x4300, 0xC2FE, 0x3F40, 0x4B00,
]


def case_special_scales():
    # acc per tile: 0, 1, -1, 3, -5, 225, -225, 63, and three times that on odd lanes
    case = Case("special_scales", 5)
    tiles = [(0, 0, 1), (1, 0, 1), (0, 1, 1), (3, 0, 1), (0, 5, 1), (15, 0, 15), (0, 15, 15), (7, 0, 9)]
    vectors = [first | (second << 4) for first, second, _ in tiles]
    act = [vectors[column] | (vectors[column + 4] << 64) for column in range(4)]
    act_scale = sum(scale << (4 * tile) for tile, (_, _, scale) in enumerate(tiles))
    lane = 0x1 | (0xF << 4)
    wgt = [lane | (lane << 64)] * 3
    wgt_scale = sum((1 if number % 2 == 0 else 3) << (4 * number) for number in range(LANES))
    case.load_entry(42, act, act_scale, wgt, wgt_scale)

    # every scale meets an even and an odd lane
    count = len(SPECIAL_SCALES) // LANES
    sets = [SPECIAL_SCALES[LANES * number:LANES * (number + 1)] for number in range(count)]
    sets += [scales[1:] + scales[:1] for scales in sets]
    start(case, sets=sets, N=len(sets), P=1, G=1, act_base=42, act_step=0, wgt_base=42, wgt_step=0)
    case.load_random([43])
    start(case, sets=sets[:2], N=2, P=2, G=1, act_base=42, act_step=0, wgt_base=42, wgt_step=0)
    return case


def case_random():
    case = Case("random", 6)
    case.load_random(range(256))
    for _ in range(4):
        passes, group = case.random.randint(1, 9), case.random.randint(1, 4)
        start(case, N=passes, P=case.random.randint(1, 48), G=group,
              act_base=case.random.randrange(256), act_step=case.random.randrange(256),
              wgt_base=case.random.randrange(256), wgt_step=case.random.randrange(256))
    any_scale = [[case.word(16) for _ in range(LANES)] for _ in range(3)]
    start(case, sets=any_scale, N=3, P=20, G=1, act_base=7, act_step=31, wgt_base=250, wgt_step=9)
    return case


CASES = [case_k256, case_short, case_wrap, case_accumulator, case_special_scales, case_random]


def generate(folder):
    folder.mkdir(parents=True, exist_ok=True)
    for make in CASES:
        case = make()
        case.write(folder)
        print(f"wrote {folder / case.name}.hex: {len(case.lines)} records")


# checking a case file against the model

def read_records(path):
    for line in path.read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            word = int(text, 16)
            yield word >> 284, field(word, 268, 4), field(word, 256, 12), field(word, 0, 256)


def check_file(path, macro_id=5):
    model = Vsma(macro_id)
    config, expected, failures = None, [], 0
    for kind, beat_id, addr, data in read_records(path):
        if kind == KIND_EXPECT:
            expected.append((field(data, 0, 64), bool(field(data, 64, 1))))
            continue

        # a run ends with its last expected beat
        if expected:
            failures += compare(path, model.run(config), expected)
            config, expected = None, []
        if kind == KIND_LOAD:
            model.load(beat_id, addr, data, room_waited=config is not None)
        elif kind == KIND_RUN:
            config = unpack_config(data)
        elif kind == KIND_END:
            break
    return failures


def compare(path, beats, expected):
    failures = 0
    if len(beats) != len(expected):
        print(f"{path}: {len(expected)} beats in the file, {len(beats)} from the model")
        failures += 1
    for number, (mine, theirs) in enumerate(zip(beats, expected)):
        if mine != theirs:
            print(f"{path}: beat {number} is {theirs[0]:016x}/{int(theirs[1])}, model {mine[0]:016x}/{int(mine[1])}")
            failures += 1
    return failures


def check(folder):
    failures = 0
    for path in sorted(folder.glob("*.hex")):
        found = check_file(path)
        print(f"{path}: {'agrees' if not found else f'{found} disagreements'}")
        failures += found
    return failures


def show_registers(macro_id):
    model = Vsma(macro_id)
    print(f"INFO   {model.info():08x}: {describe_fields(INFO_FIELDS, model.info())}")
    print(f"STATUS {model.status():08x}: {describe_fields(STATUS_FIELDS, model.status())}")


def main():
    parser = argparse.ArgumentParser(description="Smolyan-VSMA reference model")
    parser.add_argument("--generate", type=Path, metavar="FOLDER", help="write the directed cases")
    parser.add_argument("--check", type=Path, metavar="FOLDER", help="recompute the cases' expected beats")
    parser.add_argument("--registers", type=int, metavar="MACRO_ID", help="print INFO and STATUS after a reset")
    args = parser.parse_args()
    if args.registers is not None:
        show_registers(args.registers)
    if args.generate:
        generate(args.generate)
    if args.check:
        sys.exit(1 if check(args.check) else 0)
    if not (args.generate or args.check or args.registers is not None):
        parser.print_help()


if __name__ == "__main__":
    main()
