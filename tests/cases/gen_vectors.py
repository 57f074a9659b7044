import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "model"))

import jet_model as m

SEED = 1
ARRAY_CONFIG = m.Config(f=0xA0, g=0x60, threshold=0x190)
TILE_CONFIG = m.Config(f=0x90, g=0x70, threshold=0x12C)
FIRST_CROSSING = 0xF0
TILE_ROW = 1
GENERATOR = "tests/cases/gen_vectors.py"

ARRAY_TOWER_BITS = m.ROWS * m.COLUMNS * m.COLUMN_BITS
ARRAY_HALO_BITS = m.COLUMNS * m.HALO_BITS
CONTROL_BITS = 16


# tower maps

def put(towers, eta, phi, em, had):
    if -m.HALO <= eta < m.ETA_COUNT + m.HALO:
        towers[(eta, phi % m.PHI_COUNT)] = (max(0, min(1023, em)), max(0, min(1023, had)))


def split(energy, fraction):
    em = int(round(energy * fraction))
    return em, energy - em


def add_jet(rng, towers, eta, phi):
    core = rng.randrange(120, 1024)
    fraction = rng.choice((0.1, 0.3, 0.45, 0.55, 0.65, 0.8, 0.95))
    put(towers, eta, phi, *split(core, fraction))
    for de in (-1, 0, 1):
        for dp in (-1, 0, 1):
            if (de or dp) and rng.random() < 0.6:
                energy = int(core * rng.uniform(0.0, 0.45))
                put(towers, eta + de, phi + dp, *split(energy, min(1.0, fraction + rng.uniform(-0.2, 0.2))))
    for _ in range(rng.randrange(3)):
        de, dp = rng.choice(((2, 0), (-2, 0), (0, 2), (0, -2), (2, 2), (-2, 1), (1, -2)))
        energy = int(core * rng.uniform(0.0, 0.35))
        put(towers, eta + de, phi + dp, *split(energy, fraction))


def add_noise(rng, towers, count):
    for _ in range(count):
        eta = rng.randrange(-m.HALO, m.ETA_COUNT + m.HALO)
        phi = rng.randrange(m.PHI_COUNT)
        if (eta, phi) not in towers:
            put(towers, eta, phi, rng.randrange(25), rng.randrange(25))


def jets_map(rng, count):
    towers = {}
    for _ in range(count):
        add_jet(rng, towers, rng.randrange(-1, m.ETA_COUNT + 1), rng.randrange(m.PHI_COUNT))
    add_noise(rng, towers, 60)
    return towers


def crowded_map(rng):
    towers = {}
    for phi in range(0, m.PHI_COUNT, 4):
        for row in range(m.ROWS):
            et = rng.randrange(450, 1024)
            put(towers, m.LANES * row + 2, phi + 1 + row % 2 * 2, *split(et, 0.3))
    add_noise(rng, towers, 40)
    return towers


def diagonal_pair(towers, eta, phi, scale):
    put(towers, eta, phi + 1, 80 * scale, 120 * scale)
    put(towers, eta + 1, phi, 80 * scale, 120 * scale)
    put(towers, eta - 1, phi + 2, 40 * scale, 60 * scale)
    put(towers, eta + 2, phi - 1, 40 * scale, 60 * scale)


TIE_PAIRS = ((6, 8), (4, 25), (7, 17), (11, 71), (9, 44), (14, 53), (1, 35), (16, 62))
EDGE_SINGLES = ((18, 3), (0, 50), (18, 30))


def ties_map():
    towers = {}
    for eta, phi in TIE_PAIRS:
        diagonal_pair(towers, eta, phi, 2)
    for eta, phi in EDGE_SINGLES:
        put(towers, eta + 1, phi + 1, 300, 700)
    return towers


def seam_map(rng):
    towers = {}
    put(towers, 10, 71, 200, 400)
    put(towers, 2, 0, 250, 450)
    for eta, phi in ((16, 69), (-1, 40), (20, 2), (0, 35), (19, 18), (15, 53), (5, 54), (11, 17)):
        add_jet(rng, towers, eta, phi)
    for phi in range(m.PHI_COUNT):
        put(towers, -2, phi, 15, 15)
        put(towers, m.ETA_COUNT + 1, phi, 10, 30)
    return towers


def boundary_map(config):
    towers = {}

    # em fraction at the cut and one count below
    for phi, less in ((4, 0), (12, 1)):
        et = 256 * 4
        em = config.f * 4 - less
        put(towers, 2, phi, em, et - em)

    # ring at the cut and one count below, two ring towers keep the centre a local maximum
    for phi, less in ((22, 0), (32, 1)):
        core = (20, 60)
        et = 9 * sum(core)
        ring = config.g * et // 256
        assert 256 * ring == config.g * et
        for de in (-1, 0, 1):
            for dp in (-1, 0, 1):
                put(towers, 7 + de, phi + dp, *core)
        put(towers, 9, phi, 0, ring // 2)
        put(towers, 5, phi, 0, ring - ring // 2 - less)

    # threshold and one count above
    for phi, more in ((44, 0), (52, 1)):
        et = config.threshold + more
        put(towers, 13, phi, et // 4, et - et // 4)
    return towers


def saturated_map():
    return {(eta, phi): (1023, 1023) for eta in range(-m.HALO, m.ETA_COUNT + m.HALO) for phi in range(m.PHI_COUNT)}


def block_map():
    towers = {}
    blocks = ((0, 4, (1023, 1023)), (0, 12, (1023, 0)), (0, 20, (0, 1023)), (1, 30, (1023, 1023)),
              (2, 40, (1023, 1023)), (3, 50, (1023, 1023)), (1, 60, (1023, 1023)), (2, 68, (700, 1023)))
    for row, phi, tower in blocks:
        eta = m.LANES * row + 2
        for de in (-1, 0, 1):
            for dp in (-1, 0, 1):
                put(towers, eta + de, phi + dp, *tower)
    return towers


# array stream

class Stream:
    def __init__(self, rng):
        self.rng = rng
        self.cycles = []
        self.starts = []

    def idle(self, count):
        for _ in range(count):
            self.cycles.append(self.garbage(0))

    def garbage(self, valid):
        if self.rng.random() < 0.5:
            return m.ArrayInputs(valid, self.rng.randrange(256))
        vectors = [[self.rng.randrange(1 << 20) for _ in range(m.STREAM_ETA)] for _ in range(m.COLUMNS)]
        return m.ArrayInputs(valid, self.rng.randrange(256), *m.pack_array_cycle(vectors))

    def crossing(self, towers, number, pattern=None, length=m.STREAM_COLUMNS):
        columns = m.columns_from_towers(towers)
        pattern = pattern or [1] * length
        self.starts.append((len(self.cycles), number))
        for t, valid in enumerate(pattern):
            if not valid:
                self.cycles.append(self.garbage(0))
                continue
            crossing = number if t == 0 else self.rng.randrange(256)
            self.cycles.append(m.ArrayInputs(1, crossing, *m.pack_array_cycle(columns[t % m.STREAM_COLUMNS])))


def build_array_stream(rng):
    stream = Stream(rng)
    number = FIRST_CROSSING
    stream.idle(5)

    def slot(towers, pattern=None, length=m.STREAM_COLUMNS, interval=25):
        nonlocal number
        stream.crossing(towers, number, pattern, length)
        used = len(pattern) if pattern else length
        stream.idle(interval - used)
        number = (number + 1) & 0xFF

    plan = [
        ("single", {(6, 30): (200, 400)}),
        ("empty", {}),
        ("jets", None),
        ("ties", ties_map()),
        ("jets", None),
        ("seam", seam_map(rng)),
        ("boundary", boundary_map(ARRAY_CONFIG)),
        ("crowded", crowded_map(rng)),
        ("malformed_21", None),
        ("jets", None),
        ("blocks", block_map()),
        ("saturated", saturated_map()),
        ("jets", None),
        ("interval_23", None),
        ("jets", None),
        ("malformed_23", None),
        ("jets", None),
        ("crowded", crowded_map(rng)),
        ("short_after_good", None),
        ("jets", None),
        ("glitch", None),
        ("jets", None),
        ("interval_24", None),
        ("jets", None),
        ("gap", None),
        ("jets", None),
        ("held_high", None),
        ("ties", ties_map()),
        ("jets", None),
        ("crowded", crowded_map(rng)),
        ("jets", None),
        ("seam", seam_map(rng)),
        ("jets", None),
        ("jets", None),
        ("blocks", block_map()),
        ("jets", None),
    ]
    for kind, towers in plan:
        if kind == "jets":
            slot(jets_map(rng, rng.randrange(25, 45)))
        elif kind == "malformed_21":
            slot(jets_map(rng, 30), length=21)
        elif kind == "malformed_23":
            slot(jets_map(rng, 30), length=23)
        elif kind == "interval_23":
            slot(jets_map(rng, 35), interval=23)
        elif kind == "interval_24":
            slot(jets_map(rng, 35), interval=24)
        elif kind == "short_after_good":
            slot(jets_map(rng, 35), interval=23)
            slot(jets_map(rng, 10), length=2)
        elif kind == "glitch":
            pattern = [1] * 9 + [0] + [1] * 12
            slot(jets_map(rng, 30), pattern=pattern)
        elif kind == "held_high":
            slot(jets_map(rng, 30), length=24)
        elif kind == "gap":
            slot(jets_map(rng, 35), interval=75)
            number = (number + 2) & 0xFF
        else:
            slot(towers)

    last_start = stream.starts[-1][0]
    stream.idle(last_start + m.CANDIDATE_DELAY + 3 - len(stream.cycles))
    return stream


# single tile stream

def tile_jets(rng, count):
    towers = {}
    centres = []
    for _ in range(200):
        if len(centres) == count:
            break
        doubled = [lane for lane in range(1, m.LANES + 1) for _ in range(2)]
        eta = rng.choice([-1, 0] + doubled + [m.LANES + 1])
        t = rng.randrange(1, m.STREAM_COLUMNS)
        if all(abs(eta - e) >= 3 or abs(t - p) >= 4 for e, p in centres):
            centres.append((eta, t))
    for eta, t in centres:
        core = rng.randrange(150, 1024)
        fraction = rng.choice((0.2, 0.3, 0.45, 0.55, 0.7))
        put(towers, eta, t, *split(core, fraction))
        for de, dp in rng.sample(((-1, 0), (1, 0), (0, -1), (0, 1), (1, 1), (-1, -1)), rng.randrange(3)):
            put(towers, eta + de, t + dp, *split(int(core * rng.uniform(0.0, 0.4)), fraction))
    return towers


def tile_ties():
    towers = {}
    for t in (3, 7, 11, 15, 19):
        put(towers, 1, t + 1, 150, 450)
    return towers


def tile_crowded(rng):
    towers = {}
    for eta, t in ((1, 3), (1, 11), (1, 19), (m.LANES, 7), (m.LANES, 15), (2, 21), (m.LANES - 1, 0)):
        put(towers, eta, t, *split(rng.randrange(350, 1024), rng.choice((0.2, 0.4, 0.5))))
    for _ in range(10):
        put(towers, rng.randrange(-2, m.LANES + 2), rng.randrange(m.STREAM_COLUMNS), rng.randrange(20), rng.randrange(20))
    return towers


def tile_halo():
    towers = {}
    for t in range(m.STREAM_COLUMNS):
        put(towers, -2, t, 20, 20)
        if t < 10:
            put(towers, m.LANES + 1, t, 20, 20)
    put(towers, -1, 6, 300, 500)
    put(towers, m.LANES, 15, 200, 600)
    put(towers, 2, 0, 150, 500)
    put(towers, 1, 21, 150, 500)
    put(towers, 3, 1, 100, 300)
    return towers


def tile_boundary(config):
    towers = {}
    for t, less in ((4, 0), (9, 1)):
        em = config.f * 4 - less
        put(towers, 1, t, em, 1024 - em)
    for t, more in ((13, 0), (18, 1)):
        et = config.threshold + more
        put(towers, 3, t, et // 4, et - et // 4)
    return towers


def tile_blocks():
    towers = {}
    for lane, t, tower in ((1, 3, (1023, 1023)), (2, 9, (0, 1023)), (1, 15, (1023, 1023))):
        for de in (-1, 0, 1):
            for dp in (-1, 0, 1):
                put(towers, lane + de, t + dp, *tower)
    return towers


def tile_line(tower_in, valid, crossing, halo_north, halo_south):
    south = CONTROL_BITS + m.COLUMN_BITS
    north = south + m.HALO_BITS
    return (halo_north << north) | (halo_south << south) | (tower_in << CONTROL_BITS) | (crossing << 8) | valid


class TileStream:
    def __init__(self, rng):
        self.rng = rng
        self.own = []
        self.halo = []
        self.halo_override = {}
        self.starts = []

    def idle(self, count):
        for _ in range(count):
            self.own.append((self.rng.randrange(1 << m.COLUMN_BITS), 0, self.rng.randrange(256)))
            self.halo.append((self.rng.randrange(1 << m.HALO_BITS), self.rng.randrange(1 << m.HALO_BITS)))

    def crossing(self, towers, number, pattern):
        first = len(self.own)
        self.starts.append(first)
        self.idle(len(pattern))
        for t, valid in enumerate(pattern):
            column = [tower(towers, eta, t) for eta in range(-m.HALO, m.LANES + m.HALO)]
            if valid:
                crossing = number if t == 0 else self.rng.randrange(256)
                self.own[first + t] = (m.pack_column(column[m.HALO:m.HALO + m.LANES]), 1, crossing)

            # the halo of column t reaches the tile one cycle after column t
            north = m.pack_column(column[m.HALO + m.LANES:])
            south = m.pack_column(column[:m.HALO])
            self.halo_override[first + t + 1] = (north, south)

    def lines(self):
        lines = []
        for index, own in enumerate(self.own):
            lines.append(own + self.halo_override.get(index, self.halo[index]))
        return lines


def tower(towers, eta, t):
    return m.tower_word(*towers.get((eta, t), (0, 0)))


def build_tile_stream(rng):
    stream = TileStream(rng)
    number = 0x7A
    stream.idle(4)
    plan = [
        (tile_jets(rng, 8), 22, 25, None),
        ({}, 22, 25, None),
        (tile_crowded(rng), 22, 25, None),
        (tile_ties(), 22, 25, None),
        (tile_halo(), 22, 25, None),
        (tile_boundary(TILE_CONFIG), 22, 25, None),
        (tile_jets(rng, 16), 21, 25, None),
        (tile_blocks(), 22, 25, None),
        (tile_jets(rng, 9), 22, 23, None),
        (tile_jets(rng, 6), 2, 25, None),
        (tile_jets(rng, 14), 23, 25, None),
        (tile_jets(rng, 9), 22, 24, None),
        (tile_jets(rng, 9), 22, 25, None),
        (tile_jets(rng, 9), 22, 25, 12),
        (tile_crowded(rng), 22, 25, None),
        (tile_jets(rng, 10), 24, 25, None),
        (tile_jets(rng, 9), 22, 25, None),
    ]
    for towers, length, interval, hole in plan:
        pattern = [1] * length
        if hole is not None:
            pattern[hole] = 0
        stream.crossing(towers, number, pattern)
        stream.idle(interval - len(pattern))
        number = (number + 1) & 0xFF
    stream.idle(m.TILE_LIST_DELAY + 4)
    return stream


# outputs

def field(name, width):
    return (f"{name}[{width - 1}:0]" if width > 1 else name, width)


def write_hex(name, lines, fields):
    bits = sum(width for _, width in fields)
    digits = (bits + 3) // 4
    layout = ", ".join(label for label, _ in fields)
    with (HERE / name).open("w") as handle:
        handle.write(f"// {GENERATOR}: {{{layout}}}, {bits} bits, {digits} hex digits a line\n")
        for value in lines:
            assert value < 1 << bits
            handle.write(f"{value:0{digits}x}\n")


def write_cycles(name, lines, event):
    with (HERE / name).open("w") as handle:
        layout = f"stimulus line index of each {event}, the first data line is 0, 32 bits, 8 hex digits a line"
        handle.write(f"// {GENERATOR}: {layout}\n")
        for value in lines:
            handle.write(f"{value:08x}\n")


def write_config(name, config):
    with (HERE / name).open("w") as handle:
        handle.write(f"// {GENERATOR}: f[7:0], g[7:0], threshold[14:0], one field a line\n")
        handle.write(f"{config.f:02x}\n{config.g:02x}\n{config.threshold:04x}\n")


def array_stimulus_line(cycle):
    south = CONTROL_BITS + ARRAY_TOWER_BITS
    north = south + ARRAY_HALO_BITS
    return ((cycle.tower_halo_north << north) | (cycle.tower_halo_south << south) | (cycle.tower_et << CONTROL_BITS)
            | ((cycle.tower_crossing & 0xFF) << 8) | (cycle.tower_valid & 1))


def window_statistics(columns_by_start, config):
    stats = dict(passing=0, local_maxima=0, em_fail=0, ring_fail=0, threshold_fail=0, crowded_tiles=0)
    for columns in columns_by_start:
        for windows in m.array_windows(columns, config).values():
            passed = [window for window in windows if window.passes]
            stats["passing"] += len(passed)
            stats["crowded_tiles"] += len(passed) > m.KEPT
            for window in windows:
                if window.local_maximum and window.et:
                    stats["local_maxima"] += 1
                    stats["em_fail"] += not window.em_cut
                    stats["ring_fail"] += not window.ring_cut
                    stats["threshold_fail"] += not window.above_threshold
    return stats


def check_special_maps():
    for seed in range(20):
        columns = m.columns_from_towers(seam_map(random.Random(seed)))
        found = [(w.eta, w.phi) for w in m.passing_windows(columns, ARRAY_CONFIG)]
        assert (9, 70) in found and (1, 71) in found

    columns = m.columns_from_towers(ties_map())
    found = [(w.eta, w.phi) for w in m.passing_windows(columns, ARRAY_CONFIG)]
    winners = [(eta, (phi + 1) % m.PHI_COUNT) for eta, phi in TIE_PAIRS] + list(EDGE_SINGLES)
    assert sorted(found) == sorted(winners)

    columns = m.columns_from_towers(boundary_map(ARRAY_CONFIG))
    assert [(w.eta, w.phi) for w in m.passing_windows(columns, ARRAY_CONFIG)] == [(1, 11), (7, 32), (12, 51)]
    windows = {(w.eta, w.phi): w for tile in m.array_windows(columns, ARRAY_CONFIG).values() for w in tile}
    assert 256 * windows[(1, 3)].em == ARRAY_CONFIG.f * windows[(1, 3)].et
    assert 256 * windows[(7, 22)].ring == ARRAY_CONFIG.g * windows[(7, 22)].et
    assert windows[(12, 43)].et == ARRAY_CONFIG.threshold

    towers = tile_boundary(TILE_CONFIG)
    view = [[tower(towers, eta, t) for eta in range(-m.HALO, m.LANES + m.HALO)] for t in range(m.STREAM_COLUMNS)]
    passed = [(w.lane, w.local_phi) for w in m.evaluate_tile(view, TILE_ROW, m.COLUMNS - 1, TILE_CONFIG) if w.passes]
    assert sorted(passed) == [(0, 6), (2, 15)]


def generate_array(rng):
    check_special_maps()
    stream = build_array_stream(rng)
    model = m.JetArrayModel(ARRAY_CONFIG)
    expected = []
    expected_cycles = []
    for index, cycle in enumerate(stream.cycles):
        out = model.step(cycle)
        if out.cand_valid:
            expected.append((out.cand_data << 8) | out.cand_crossing)
            expected_cycles.append(index)

    assert [start + m.CANDIDATE_DELAY for start, _ in stream.starts] == expected_cycles
    assert [result.crossing for result in model.results] == [number for _, number in stream.starts]

    write_config("array_config.hex", ARRAY_CONFIG)
    write_hex("array_stimulus.hex", [array_stimulus_line(cycle) for cycle in stream.cycles], [
        field("tower_halo_north", ARRAY_HALO_BITS),
        field("tower_halo_south", ARRAY_HALO_BITS),
        field("tower_et", ARRAY_TOWER_BITS),
        field("tower_crossing", 8),
        ("7'b0", 7),
        field("tower_valid", 1),
    ])
    write_hex("array_expected.hex", expected, [
        field("cand_data", m.CANDIDATE_COUNT * m.CANDIDATE_BITS),
        field("cand_crossing", 8),
    ])
    write_cycles("array_expected_cycles.hex", expected_cycles, "cand_valid")

    well_formed = []
    for start, _ in stream.starts:
        cycles = stream.cycles[start:start + m.STREAM_COLUMNS]
        if all(cycle.tower_valid for cycle in cycles) and not stream.cycles[start + m.END_SLOT].tower_valid:
            well_formed.append([m.unpack_array_cycle(c.tower_et, c.tower_halo_south, c.tower_halo_north)
                                for c in cycles])
    stats = window_statistics(well_formed, ARRAY_CONFIG)
    stats.update(
        lines=len(stream.cycles),
        crossings=model.counters["CNT_CROSSINGS"],
        malformed=model.counters["CNT_MALFORMED"],
        missing=model.counters["CNT_MISSING"],
        candidate_sets=len(expected),
        empty_sets=sum(1 for result in model.results if not any(result.candidates)),
        candidates=sum(1 for result in model.results for candidate in result.candidates if candidate),
    )
    return stats


def generate_tile(rng):
    stream = build_tile_stream(rng)
    model = m.JetTileModel(TILE_CONFIG, row=TILE_ROW)
    lines = stream.lines()
    expected = []
    expected_cycles = []
    for index, (own, valid, crossing, halo_north, halo_south) in enumerate(lines):
        out = model.step(own, valid, crossing, halo_north, halo_south)
        if out.list_valid:
            expected.append((out.list_data << 8) | out.list_crossing)
            expected_cycles.append(index)

    assert [start + m.TILE_LIST_DELAY for start in stream.starts] == expected_cycles

    write_config("tile_config.hex", TILE_CONFIG)
    write_hex("tile_stimulus.hex", [tile_line(*line) for line in lines], [
        field("halo_north_in", m.HALO_BITS),
        field("halo_south_in", m.HALO_BITS),
        field("tower_in", m.COLUMN_BITS),
        field("tower_crossing_in", 8),
        ("7'b0", 7),
        field("tower_valid_in", 1),
    ])
    write_hex("tile_expected.hex", expected, [
        field("list_out", m.KEPT * m.ENTRY_BITS),
        field("list_crossing_out", 8),
    ])
    write_cycles("tile_expected_cycles.hex", expected_cycles, "list_valid_out")

    entries = [entry for _, listed in model.lists for entry in listed if entry.et]
    return dict(lines=len(lines), crossings=len(model.lists), lists=len(expected),
                empty_lists=sum(1 for _, listed in model.lists if not listed[0].et), entries=len(entries))


def main():
    rng = random.Random(SEED)
    array = generate_array(rng)
    tile = generate_tile(rng)
    print("array " + " ".join(f"{key}={value}" for key, value in array.items()))
    print("tile " + " ".join(f"{key}={value}" for key, value in tile.items()))


if __name__ == "__main__":
    main()
