import random
import re
from pathlib import Path

import pytest

import jet_model as m

DEFAULT = m.Config()


def passing(towers, config=DEFAULT):
    return [(window.eta, window.phi) for window in m.passing_windows(m.columns_from_towers(towers), config)]


def window_at(towers, eta, phi, config=DEFAULT):
    windows = m.array_windows(m.columns_from_towers(towers), config)
    tile = windows[(eta // m.LANES, phi // m.TILE_PHI)]
    return next(window for window in tile if window.eta == eta and window.phi == phi)


def candidates(towers, config=DEFAULT, crossing=0):
    return m.evaluate_crossing(m.columns_from_towers(towers), config, crossing).candidates


def stream_inputs(towers, crossing, length=m.STREAM_COLUMNS):
    columns = m.columns_from_towers(towers)
    inputs = []
    for t in range(length):
        tower_et, south, north = m.pack_array_cycle(columns[t % m.STREAM_COLUMNS])
        inputs.append(m.ArrayInputs(1, crossing, tower_et, south, north))
    return inputs


def idle(count):
    return [m.ArrayInputs() for _ in range(count)]


def run(model, inputs):
    return [model.step(cycle) for cycle in inputs]


def valid_cycles(outputs):
    return [(cycle, out.cand_crossing, out.cand_data) for cycle, out in enumerate(outputs) if out.cand_valid]


def diagonal_pair(eta, phi):
    return {
        (eta, phi + 1): (80, 120),
        (eta + 1, phi): (80, 120),
        (eta - 1, phi + 2): (40, 60),
        (eta + 2, phi - 1): (40, 60),
    }


SINGLE = {(6, 30): (200, 400)}


def test_lanes_match_the_rtl_package():
    package = Path(__file__).resolve().parents[1] / "rtl" / "jet_pkg.sv"
    found = re.findall(r"^\s*localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", package.read_text(), re.MULTILINE)
    assert found == [str(m.LANES)]


# windows

def test_single_tower_passes_in_one_window_only():
    containing = [(eta, phi) for eta in (5, 6, 7) for phi in (29, 30, 31)]
    assert all(window_at(SINGLE, eta, phi).et == 600 for eta, phi in containing)
    assert passing(SINGLE) == [(5, 29)]
    assert candidates(SINGLE) == (m.Candidate(600, 200, 5, 29),) + (None,) * 7


def test_single_tower_window_sums():
    window = window_at(SINGLE, 5, 29)
    assert (window.em, window.had, window.et, window.ring) == (200, 400, 600, 0)
    ringed = window_at(SINGLE, 4, 29)
    assert (ringed.et, ringed.ring) == (0, 600)


@pytest.mark.parametrize("tower, expected", [
    ((0, 30), []),
    ((-1, 30), []),
    ((19, 30), [(18, 29)]),
    ((20, 30), [(19, 29)]),
    ((21, 30), []),
])
def test_single_tower_near_array_edge(tower, expected):
    # the winning window of a tower at eta 0 is centred on the south halo row, so no own window passes
    assert passing({tower: (200, 400)}) == expected


@pytest.mark.parametrize("eta, phi, winner", [
    (6, 8, (6, 9)),
    (4, 5, (4, 6)),
    (7, 17, (7, 18)),
    (11, 71, (11, 0)),
], ids=["inside_tile", "row_edge", "column_edge", "phi_seam"])
def test_diagonal_tie_has_one_winner(eta, phi, winner):
    towers = diagonal_pair(eta, phi)
    upper = window_at(towers, eta, (phi + 1) % m.PHI_COUNT)
    lower = window_at(towers, eta + 1, phi % m.PHI_COUNT)
    assert upper.et == lower.et == 500
    assert passing(towers) == [winner]
    assert candidates(towers)[0] == m.Candidate(500, 200, winner[0], winner[1])


def test_design_review_tie_pattern():
    towers = {(3, 6): (80, 120), (4, 5): (80, 120), (2, 7): (40, 60), (5, 4): (40, 60)}
    assert passing(towers) == [(3, 6)]
    window = window_at(towers, 3, 6)
    assert (window.et, window.ring) == (500, 100)


def test_seam_tower_at_phi_71():
    towers = {(8, 71): (200, 400)}
    assert window_at(towers, 7, 71).et == window_at(towers, 7, 0).et == 600
    assert passing(towers) == [(7, 70)]


def test_seam_tower_at_phi_0():
    assert passing({(8, 0): (200, 400)}) == [(7, 71)]


def test_ring_of_equal_windows_has_no_winner():
    loose = m.Config(f=255, g=255, threshold=0)
    band = {(8, phi): (50, 100) for phi in range(m.PHI_COUNT)}
    assert passing(band, loose) == []
    band[(8, 20)] = (50, 110)
    assert passing(band, loose) == [(7, 19)]


# cuts

def test_em_cut_boundary():
    assert passing({(6, 30): (100, 100)}) == []
    assert passing({(6, 30): (99, 101)}) == [(5, 29)]
    assert passing({(6, 30): (0, 200)}, m.Config(f=0)) == []


def ring_case(ring_had):
    towers = {(eta, phi): (10, 30) for eta in (5, 6, 7) for phi in (29, 30, 31)}
    towers[(8, 30)] = (0, ring_had)
    return towers


def test_ring_cut_boundary():
    window = window_at(ring_case(90), 6, 30)
    assert (window.et, window.ring) == (360, 90)
    assert 256 * window.ring == DEFAULT.g * window.et
    assert passing(ring_case(90)) == []
    assert passing(ring_case(89)) == [(6, 30)]
    assert passing(ring_case(0), m.Config(g=0)) == []


def test_threshold_boundary():
    assert passing(SINGLE, m.Config(threshold=600)) == []
    assert passing(SINGLE, m.Config(threshold=599)) == [(5, 29)]


# lists and candidates

def crowded_tile():
    towers = {}
    for phi, et in zip((37, 41, 45, 49, 53), (700, 690, 680, 670, 660)):
        towers[(6, phi)] = (et // 5, et - et // 5)
    towers[(9, 39)] = (300, 600)
    towers[(9, 47)] = (280, 600)
    towers[(11, 10)] = (150, 500)
    towers[(2, 62)] = (100, 500)
    towers[(17, 25)] = (50, 500)
    return towers


def test_tile_keeps_only_its_four():
    config = m.Config(g=255)
    found = passing(crowded_tile(), config)
    in_tile = [window for window in found if window[0] // m.LANES == 1 and window[1] // 18 == 2]
    assert len(in_tile) == 7
    expected = (
        m.Candidate(900, 300, 8, 38),
        m.Candidate(880, 280, 8, 46),
        m.Candidate(700, 140, 5, 36),
        m.Candidate(690, 138, 5, 40),
        m.Candidate(650, 150, 10, 9),
        m.Candidate(600, 100, 1, 61),
        m.Candidate(550, 50, 16, 24),
        None,
    )
    assert candidates(crowded_tile(), config) == expected


def test_equal_windows_in_one_tile_keep_lowest_phi():
    towers = {(6, phi): (100, 600) for phi in (37, 41, 45, 49, 53)}
    towers[(11, 61)] = (100, 600)
    assert passing(towers) == [(5, 36), (5, 40), (5, 44), (5, 48), (5, 52), (10, 60)]
    kept = [(c.eta, c.phi) for c in candidates(towers) if c]
    assert kept == [(5, 36), (5, 40), (5, 44), (5, 48), (10, 60)]


def test_row_list_keeps_four():
    towers = {}
    et = 800
    for column in range(m.COLUMNS):
        for offset in (3, 10):
            towers[(2, 18 * column + offset)] = (100, et - 100)
            et -= 10
    towers[(6, 30)] = (100, 400)
    found = passing(towers)
    assert len(found) == 9
    kept = [(c.et, c.eta, c.phi) for c in candidates(towers) if c]
    assert kept == [(800, 1, 2), (790, 1, 9), (780, 1, 20), (770, 1, 27), (500, 5, 29)]


def test_rank_order_of_equal_et():
    towers = {(9, 50): (100, 400), (5, 60): (100, 400), (5, 20): (100, 400), (12, 3): (100, 500)}
    order = [(c.eta, c.phi) for c in candidates(towers) if c]
    assert order == [(11, 2), (4, 19), (4, 59), (8, 49)]


def test_list_merge_raises_column_count():
    own = (m.ListEntry(500, 100, 1, 3, 0),) + (m.EMPTY_ENTRY,) * 3
    east = (m.ListEntry(500, 100, 1, 2, 0), m.ListEntry(400, 50, 0, 0, 1), m.EMPTY_ENTRY, m.EMPTY_ENTRY)
    merged = m.merge_lists(own, east)
    assert merged == (
        m.ListEntry(500, 100, 1, 3, 0),
        m.ListEntry(500, 100, 1, 2, 1),
        m.ListEntry(400, 50, 0, 0, 2),
        m.EMPTY_ENTRY,
    )


def test_candidate_packing():
    candidate = m.Candidate(et=500, em=200, eta=3, phi=6)
    assert m.pack_candidate(candidate, 0x85) == 0x3E80640C305
    assert m.unpack_candidate(0x3E80640C305) == candidate
    assert m.pack_candidate(None, 0x85) == 0
    data = m.pack_candidates((None, candidate) + (None,) * 6, 0x85)
    assert data == 0x3E80640C305 << 48
    corner = m.Candidate(et=0x7FFF, em=0x3FFF, eta=m.ETA_COUNT - 1, phi=m.PHI_COUNT - 1)
    assert m.pack_candidate(corner, 0) == 0xFFFFFFFCE380
    assert m.unpack_candidate(m.pack_candidate(corner, 0)) == corner


def test_list_entry_packing():
    entry = m.ListEntry(et=500, em=200, lane=3, local_phi=17, count=2)
    assert m.pack_entry(entry) == 0x1F40321C6
    assert m.unpack_entry(0x1F40321C6) == entry
    assert m.pack_entry(m.ListEntry(0, 5, 1, 1, 1)) == 0
    assert m.pack_list((m.EMPTY_ENTRY, entry, m.EMPTY_ENTRY, m.EMPTY_ENTRY)) == 0x1F40321C6 << 39
    top_lane = m.ListEntry(et=1, em=0, lane=m.LANES - 1, local_phi=0, count=0)
    assert m.pack_entry(top_lane) == 0x1000200
    assert m.unpack_entry(0x1000200) == top_lane


def test_port_packing_round_trip():
    rng = random.Random(3)
    vectors = [[rng.randrange(1 << 20) for _ in range(m.STREAM_ETA)] for _ in range(m.COLUMNS)]
    packed = m.pack_array_cycle(vectors)
    assert m.unpack_array_cycle(*packed) == vectors
    tower_et, south, north = packed
    assert tower_et < 1 << 1600 and south < 1 << 160 and north < 1 << 160
    assert (tower_et >> (5 * 100)) & 0xFFFFF == vectors[1][m.HALO + 5]
    assert (tower_et >> 1580) == vectors[3][m.HALO + 19]
    assert (south >> 60) & 0xFFFFF == vectors[1][1]
    assert (north >> (3 * 40)) & 0xFFFFF == vectors[3][22]


# independent check against a direct computation on the whole phi circle

def direct_candidates(towers, config):
    def tower(eta, phi):
        return towers.get((eta, phi % m.PHI_COUNT), (0, 0))

    def box(eta, phi, half):
        cells = [tower(eta + de, phi + dp) for de in range(-half, half + 1) for dp in range(-half, half + 1)]
        return sum(c[0] for c in cells), sum(c[1] for c in cells)

    def total(eta, phi):
        return sum(box(eta, phi, 1))

    found = []
    for eta in range(m.ETA_COUNT):
        for phi in range(m.PHI_COUNT):
            em, had = box(eta, phi, 1)
            et = em + had
            ring = sum(box(eta, phi, 2)) - et
            before = [total(eta - 1, phi - 1), total(eta - 1, phi), total(eta - 1, phi + 1), total(eta, phi - 1)]
            after = [total(eta, phi + 1), total(eta + 1, phi - 1), total(eta + 1, phi), total(eta + 1, phi + 1)]
            if (256 * em < config.f * et and 256 * ring < config.g * et and et > config.threshold
                    and all(et > x for x in before) and all(et >= x for x in after)):
                found.append((-et, eta, phi, em))
    tiles = {}
    for item in sorted(found):
        tiles.setdefault((item[1] // m.LANES, item[2] // 18), []).append(item)
    rows = {}
    for (row, _), items in tiles.items():
        rows.setdefault(row, []).extend(items[:4])
    kept = sorted(item for items in rows.values() for item in sorted(items)[:4])[:8]
    return [m.Candidate(-et, em, eta, phi) for et, eta, phi, em in kept], len(found)


def random_clusters(rng, count):
    towers = {}
    for _ in range(count):
        eta = rng.randrange(-2, m.ETA_COUNT + 2)
        phi = rng.randrange(72)
        towers[(eta, phi)] = (rng.randrange(1024), rng.randrange(1024))
        for _ in range(rng.randrange(4)):
            near = (min(m.ETA_COUNT + 1, max(-2, eta + rng.randrange(-1, 2))), (phi + rng.randrange(-1, 2)) % 72)
            towers[near] = (rng.randrange(300), rng.randrange(300))
    return towers


@pytest.mark.parametrize("seed", range(6))
def test_model_matches_direct_computation(seed):
    rng = random.Random(seed)
    config = m.Config(f=rng.randrange(100, 256), g=rng.randrange(60, 256), threshold=rng.randrange(50, 400))
    towers = random_clusters(rng, 60)
    expected, count = direct_candidates(towers, config)
    assert count >= 8
    assert [c for c in candidates(towers, config) if c] == expected
    assert len(m.passing_windows(m.columns_from_towers(towers), config)) == count


# crossing rules and candidate timing

def test_cand_valid_at_start_plus_46():
    model = m.JetArrayModel()
    outputs = run(model, idle(3) + stream_inputs(SINGLE, 0x85) + idle(60))
    expected = m.pack_candidates((m.Candidate(600, 200, 5, 29),) + (None,) * 7, 0x85)
    assert valid_cycles(outputs) == [(49, 0x85, expected)]
    assert (outputs[48].cand_crossing, outputs[48].cand_data) == (0, 0)
    assert (outputs[80].cand_crossing, outputs[80].cand_data) == (0x85, expected)
    assert model.counters["CNT_CROSSINGS"] == 1
    assert model.counters["CNT_MALFORMED"] == 0


@pytest.mark.parametrize("length", [21, 23])
def test_malformed_length_gives_empty_set(length):
    model = m.JetArrayModel()
    outputs = run(model, idle(2) + stream_inputs(SINGLE, 7, length) + idle(60))
    assert valid_cycles(outputs) == [(48, 7, 0)]
    assert model.counters["CNT_CROSSINGS"] == 1
    assert model.counters["CNT_MALFORMED"] == 1


def test_short_run_after_good_crossing():
    good = stream_inputs(SINGLE, 20)
    short = stream_inputs(SINGLE, 21, 2)
    model = m.JetArrayModel()
    outputs = run(model, idle(1) + good + idle(1) + short + idle(70))
    expected = m.evaluate_crossing(m.columns_from_towers(SINGLE), DEFAULT, 20).cand_data
    assert expected != 0
    assert valid_cycles(outputs) == [(47, 20, expected), (70, 21, 0)]
    assert model.counters["CNT_CROSSINGS"] == 2
    assert model.counters["CNT_MALFORMED"] == 1


def test_rise_inside_crossing_starts_nothing():
    inputs = stream_inputs(SINGLE, 3)
    inputs[10] = m.ArrayInputs(0, 3)
    model = m.JetArrayModel()
    outputs = run(model, idle(1) + inputs + idle(60))
    assert valid_cycles(outputs) == [(47, 3, 0)]
    assert model.counters["CNT_CROSSINGS"] == 1


def test_valid_held_high_needs_a_new_rise():
    model = m.JetArrayModel()
    outputs = run(model, idle(1) + stream_inputs(SINGLE, 4, 30) + idle(1) + stream_inputs(SINGLE, 5) + idle(60))
    expected = m.evaluate_crossing(m.columns_from_towers(SINGLE), DEFAULT, 5).cand_data
    assert valid_cycles(outputs) == [(47, 4, 0), (32 + 46, 5, expected)]
    assert model.counters["CNT_CROSSINGS"] == 2
    assert model.counters["CNT_MALFORMED"] == 1


def test_stream_running_through_reset_is_not_accepted():
    model = m.JetArrayModel()
    running = stream_inputs(SINGLE, 9, 30)
    for cycle in running[:4]:
        cycle.reset = True
    outputs = run(model, running + idle(60))
    assert valid_cycles(outputs) == []
    assert model.counters["CNT_CROSSINGS"] == 0


def test_first_cycle_after_reset_starts_a_crossing():
    model = m.JetArrayModel()
    held = idle(4)
    for cycle in held:
        cycle.reset = True
    outputs = run(model, held + stream_inputs(SINGLE, 9) + idle(50))
    assert [cycle for cycle, _, _ in valid_cycles(outputs)] == [50]


# written flags, missing crossings and readout

def accept(crossing, ro_ready=1):
    return m.ArrayInputs(l1a=1, l1a_crossing=crossing, ro_ready=ro_ready)


def settle(model, count, ro_ready=1):
    return run(model, [m.ArrayInputs(ro_ready=ro_ready) for _ in range(count)])


def xor_bits(value, width):
    result = 0
    for bit in range(width):
        result ^= (value >> bit) & 1
    return result


def header(crossing, stale, words=(0,) * 6):
    fields = crossing | (int(stale) << 8)
    parity = sum(xor_bits(word, 64) << (9 + k) for k, word in enumerate(words))
    return fields | parity | (xor_bits(fields, 9) << 15)


def data_words(data):
    return tuple((data >> (64 * k)) & m.WORD_MASK for k in range(6))


def test_missing_crossings_are_declared_every_25_cycles():
    model = m.JetArrayModel()
    run(model, idle(1) + stream_inputs({}, 41) + idle(2) + stream_inputs({}, 42))
    settle(model, 60)
    assert model.flags[41] and model.flags[42]
    missing = model.counters["CNT_MISSING"]

    start = model.cycle + 1
    run(model, idle(1) + stream_inputs({}, 40))
    settle(model, start + 25 - model.cycle)
    assert model.counters["CNT_MISSING"] == missing
    assert model.flags[41]
    settle(model, 1)
    assert model.counters["CNT_MISSING"] == missing + 1
    assert not model.flags[41] and model.flags[42]
    settle(model, 24)
    assert model.counters["CNT_MISSING"] == missing + 1
    settle(model, 1)
    assert model.counters["CNT_MISSING"] == missing + 2
    assert not model.flags[42]

    # a start restarts the count from its own number
    restart = model.cycle
    run(model, stream_inputs({}, 90))
    settle(model, restart + 25 - model.cycle)
    assert model.counters["CNT_MISSING"] == missing + 2
    settle(model, 1)
    assert model.counters["CNT_MISSING"] == missing + 3
    assert model.missing_crossing == 92


def test_accept_of_crossing_in_pipeline_is_stale():
    model = m.JetArrayModel()
    run(model, idle(1) + stream_inputs(SINGLE, 60))
    run(model, [accept(60)] + idle(1) + [accept(61)])
    settle(model, 40)
    run(model, [accept(60)])
    settle(model, 30)
    expected = m.evaluate_crossing(m.columns_from_towers(SINGLE), DEFAULT, 60).cand_data
    assert [(p.crossing, p.stale) for p in model.packets] == [(60, True), (61, True), (60, False)]
    assert model.packets[0].words == (header(60, True),) + (0,) * 6
    assert model.packets[2].words[0] == header(60, False, model.packets[2].words[1:])
    assert model.packets[2].words[1:] == tuple((expected >> (64 * k)) & m.WORD_MASK for k in range(6))
    assert model.counters["CNT_STALE"] == 2
    assert model.counters["CNT_ACCEPTS"] == 3


def test_rewrite_while_waiting_is_stale():
    model = m.JetArrayModel()
    run(model, idle(1) + stream_inputs(SINGLE, 70) + idle(50))
    outputs = run(model, [accept(70, 0)] + [m.ArrayInputs(ro_ready=0)] * 2
                  + [accept(70, 0)] + stream_inputs({}, 70) + idle(60))
    assert [(p.crossing, p.stale) for p in model.packets] == [(70, False), (70, True)]
    assert model.counters["CNT_STALE"] == 1
    assert valid_cycles(outputs)[0][1:] == (70, 0)


def test_clear_wins_over_write_on_one_address():
    # crossing 30 starts again in the cycle in which the first crossing 30 is written
    model = m.JetArrayModel()
    outputs = run(model, idle(1) + stream_inputs(SINGLE, 30) + idle(24) + stream_inputs({}, 30))
    first = m.evaluate_crossing(m.columns_from_towers(SINGLE), DEFAULT, 30).cand_data
    assert valid_cycles(outputs) == [(47, 30, first)]
    assert not model.flags[30]
    run(model, [accept(30)])
    settle(model, 60)
    assert model.flags[30]
    run(model, [accept(30)])
    settle(model, 20)
    assert [p.words for p in model.packets] == [(header(30, True),) + (0,) * 6, (header(30, False),) + (0,) * 6]
    assert model.counters["CNT_STALE"] == 1


def test_missing_crossing_makes_next_lap_accept_stale():
    model = m.JetArrayModel()
    for number in range(256):
        run(model, idle(1) + stream_inputs({(6, number % 72): (200, 400)}, number) + idle(2))
    assert model.flags[1] and model.flags[2]
    assert model.counters["CNT_MISSING"] == 0

    # lap two stops after crossing 0, so crossing 1 of lap one must not be read out
    start = model.cycle + 1
    run(model, idle(1) + stream_inputs(SINGLE, 0))
    settle(model, start + 25 - model.cycle)
    assert model.counters["CNT_MISSING"] == 0
    settle(model, 1)
    assert model.counters["CNT_MISSING"] == 1
    assert not model.flags[1] and model.flags[2]
    run(model, [accept(1)] + idle(1) + [accept(2)])
    settle(model, 40)
    assert [(p.crossing, p.stale) for p in model.packets] == [(1, True), (2, False)]
    lap_one = m.evaluate_crossing(m.columns_from_towers({(6, 2): (200, 400)}), DEFAULT, 2).cand_data
    assert lap_one != 0
    assert model.packets[0].words == (header(1, True),) + (0,) * 6
    assert model.packets[1].words[0] == header(2, False, model.packets[1].words[1:])
    assert model.packets[1].words[1:] == tuple((lap_one >> (64 * k)) & m.WORD_MASK for k in range(6))
    assert model.counters["CNT_CROSSINGS"] == 257
    assert model.counters["CNT_MISSING"] == 2
    assert model.counters["CNT_STALE"] == 1


def taken_words(outputs, inputs):
    words = []
    for out, given in zip(outputs, inputs):
        if out.ro_valid and given.ro_ready:
            words.append((out.ro_data, out.ro_last))
    return words


def header_cycles(outputs, inputs):
    # the first cycle of each header on the port
    cycles = []
    position = 0
    held = False
    for cycle, (out, given) in enumerate(zip(outputs, inputs)):
        if out.ro_valid and position == 0 and not held:
            cycles.append(cycle)
        held = out.ro_valid and not given.ro_ready
        if out.ro_valid and given.ro_ready:
            position = 0 if out.ro_last else position + 1
    return cycles


def written_crossings(model, count):
    for number in range(count):
        run(model, idle(1) + stream_inputs({(6, 3 * number): (200, 400)}, number) + idle(2))
    settle(model, 50)


def expected_words(crossing):
    data = m.evaluate_crossing(m.columns_from_towers({(6, 3 * crossing): (200, 400)}), DEFAULT, crossing).cand_data
    return [(header(crossing, False, data_words(data)), 0)] + [(word, int(k == 5)) for k, word in enumerate(data_words(data))]


def test_queue_full_drops_accepts():
    model = m.JetArrayModel()
    written_crossings(model, 20)
    run(model, [accept(number, 0) for number in range(20)])
    settle(model, 20, ro_ready=0)
    assert model.counters["CNT_ACCEPTS"] == 9
    assert model.counters["CNT_DROPPED"] == 11
    assert model.packets == []
    assert model.port.packet.crossing == 0 and model.port.index == 0
    assert [entry.crossing for entry in model.queue] == list(range(1, 9))
    inputs = idle(100)
    outputs = run(model, inputs)
    assert [p.crossing for p in model.packets] == list(range(9))
    assert not any(p.stale for p in model.packets)
    assert taken_words(outputs, inputs) == [word for number in range(9) for word in expected_words(number)]

    # after the stalled one, the held packets leave one every 7 cycles
    headers = header_cycles(outputs, inputs)
    assert headers[0] == 0 and len(headers) == 9
    assert [later - earlier for earlier, later in zip(headers[1:], headers[2:])] == [7] * 7


def test_accept_meets_the_queue_as_it_stood_at_the_start_of_its_cycle():
    model = m.JetArrayModel()
    written_crossings(model, 12)
    run(model, [accept(number, 0) for number in range(9)])
    settle(model, 10, ro_ready=0)
    assert len(model.queue) == 8 and model.port.index == 0

    # words 1 to 5 are taken, so word 5 stays on the port and the head is read in its first cycle
    run(model, idle(5))
    assert model.port.index == 5 and len(model.queue) == 8
    run(model, [accept(9, 0), accept(10, 0)])
    assert model.counters["CNT_DROPPED"] == 1
    assert [entry.crossing for entry in model.queue] == list(range(2, 9)) + [10]
    assert model.fetched.crossing == 1


def test_readout_meets_latency_and_rate():
    model = m.JetArrayModel()
    for number in range(8):
        run(model, idle(1) + stream_inputs({}, number) + idle(2))
    settle(model, 50)
    inputs = [accept(number) for number in range(8)] + idle(80)
    outputs = run(model, inputs)
    headers = header_cycles(outputs, inputs)
    assert headers[0] <= 8
    assert [later - earlier for earlier, later in zip(headers, headers[1:])] == [7] * 7
    busy = [out.ro_valid for out in outputs[headers[0]:headers[-1] + 7]]
    assert all(busy) and not outputs[headers[-1] + 7].ro_valid
    assert [out.ro_last for out in outputs[headers[0]:headers[0] + 7]] == [0] * 6 + [1]
    assert [p.crossing for p in model.packets] == list(range(8))
    assert all((out.ro_data, out.ro_last) == (0, 0) for out in outputs if not out.ro_valid)


@pytest.mark.parametrize("idle_before, interval", [(15, 8), (14, 7)])
def test_capture_write_on_word_5_delays_the_next_read(idle_before, interval):
    model = m.JetArrayModel()
    written_crossings(model, 2)

    # crossing 2 is written in cycle 46; with the accepts in cycles 37 and 38 that is word 5 of the first packet
    inputs = stream_inputs({}, 2) + idle(idle_before) + [accept(0), accept(1)] + idle(40)
    outputs = run(model, inputs)
    assert valid_cycles(outputs)[0][:2] == (46, 2)
    headers = header_cycles(outputs, inputs)
    assert headers == [idle_before + 26, idle_before + 26 + interval]
    assert [p.crossing for p in model.packets] == [0, 1]


# header parity

@pytest.mark.parametrize("index", range(6))
@pytest.mark.parametrize("weight", [0, 1, 2, 31, 63, 64])
def test_parity_bit_follows_the_weight_of_its_word(index, weight):
    rng = random.Random(64 * index + weight)
    words = [0] * 6
    for bit in rng.sample(range(64), weight):
        words[index] |= 1 << bit
    assert m.header_word(0x05, False, words) == 0x05 | ((weight & 1) << (9 + index))


def test_parity_bits_of_all_words():
    odd = [1 << (11 * k) for k in range(6)]
    even = [3 << (11 * k) for k in range(6)]
    mixed = [odd[k] if k % 2 else even[k] for k in range(6)]
    assert m.header_word(0x03, False, odd) == 0x03 | (0x3F << 9)
    assert m.header_word(0x03, False, even) == 0x03
    assert m.header_word(0x03, False, mixed) == 0x03 | (0x2A << 9)
    assert m.header_word(0x03, False, [m.WORD_MASK] * 6) == 0x03


# bit 15 covers the crossing number and the stale bit, never the data parity bits
@pytest.mark.parametrize("crossing, stale, bit", [
    (0x00, False, 0), (0x01, False, 1), (0x03, False, 0), (0x7F, False, 1), (0xFF, False, 0),
    (0x00, True, 1), (0x80, True, 0), (0xFE, True, 0), (0xFF, True, 1),
])
def test_header_parity_bit(crossing, stale, bit):
    for words in ([0] * 6, [1] * 6, [1, 0, 0, 0, 0, 0]):
        fields = crossing | (int(stale) << 8)
        parity = sum((word & 1) << (9 + k) for k, word in enumerate(words))
        assert m.header_word(crossing, stale, words) == fields | parity | (bit << 15)


def test_fresh_packets_carry_the_parity_of_the_words_sent():
    rng = random.Random(7)
    config = m.Config(f=0xC0, g=0xC0, threshold=0x20)
    model = m.JetArrayModel(config)
    count = 12
    for number in range(count):
        run(model, idle(1) + stream_inputs(random_clusters(rng, 60), 0x40 + number) + idle(2))
    settle(model, 50)
    inputs = [given for number in range(count) for given in [accept(0x40 + number)] + idle(6)] + idle(30)
    outputs = run(model, inputs)
    words = taken_words(outputs, inputs)
    assert len(words) == 7 * count
    seen = set()
    for first in range(0, len(words), 7):
        sent = tuple(word for word, _ in words[first + 1:first + 7])
        assert words[first][0] == header(0x40 + first // 7, False, sent)
        seen |= {(k, xor_bits(word, 64)) for k, word in enumerate(sent)}
        seen.add(("header", xor_bits(words[first][0], 9)))
    assert seen == {(k, value) for k in range(6) for value in (0, 1)} | {("header", 0), ("header", 1)}


def test_stale_packets_send_no_data_parity():
    model = m.JetArrayModel()
    written_crossings(model, 4)

    # crossing 2 starts again while its accept waits behind a held packet, crossing 9 was never written
    run(model, [accept(1, 0), accept(2, 0)] + [m.ArrayInputs(ro_ready=0)] * 3 + stream_inputs({}, 2)[:3]
        + [accept(9, 0)])
    settle(model, 40)
    assert model.capture[2] != 0
    assert [(p.crossing, p.stale) for p in model.packets] == [(1, False), (2, True), (9, True)]
    assert model.packets[1].words == (header(2, True),) + (0,) * 6
    assert model.packets[2].words == (header(9, True),) + (0,) * 6
    assert model.packets[1].words[0] >> 9 == 0 and model.packets[2].words[0] >> 9 == 0x40


# ro_ready is 0 while the next entry is read, and crossing 2 is written again inside the stall
@pytest.mark.parametrize("word", [5, 6])
@pytest.mark.parametrize("delay", [1, 2, 3])
def test_capture_write_inside_a_stall_keeps_the_words_read(word, delay):
    rng = random.Random(10 * word + delay)
    config = m.Config(f=0xC0, g=0xC0, threshold=0x20)
    model = m.JetArrayModel(config)
    first = random_clusters(rng, 60)
    second = random_clusters(rng, 60)
    streams = (idle(1) + stream_inputs(random_clusters(rng, 60), 1) + idle(3) + stream_inputs(first, 2) + idle(3)
               + stream_inputs(second, 2))
    rewrite = 1 + 25 + 25 + m.CANDIDATE_DELAY
    read = rewrite - delay
    stall = range(read, rewrite + 1) if word == 5 else range(read + 1, rewrite + 1)
    inputs = streams + idle(read - 9 - len(streams)) + [accept(1), accept(2)] + idle(60)
    for cycle in stall:
        inputs[cycle] = m.ArrayInputs(ro_ready=0)

    outputs = []
    read_cycle = None
    for cycle, given in enumerate(inputs):
        outputs.append(model.step(given))
        if read_cycle is None and model.fetched is not None and model.fetched.crossing == 2:
            read_cycle = cycle
    assert read_cycle == read
    assert valid_cycles(outputs)[2][:2] == (rewrite, 2)
    expected = m.evaluate_crossing(m.columns_from_towers(first), config, 2).cand_data
    assert model.capture[2] != expected
    packet = model.packets[1]
    assert (packet.crossing, packet.stale, packet.words[1:]) == (2, False, data_words(expected))
    assert packet.words[0] == header(2, False, data_words(expected))
    assert header_cycles(outputs, inputs)[1] > rewrite


# single tile

def tile_stream(towers, row, crossing, halo_lag=1):
    columns = m.columns_from_towers(towers)
    first = m.LANES * row
    cycles = []
    for t in range(m.STREAM_COLUMNS + halo_lag):
        own = halo_south = halo_north = 0
        valid = 0
        if t < m.STREAM_COLUMNS:
            vector = columns[t][m.COLUMNS - 1]
            own = m.pack_column(vector[first + m.HALO:first + m.HALO + m.LANES])
            valid = 1
        source = t - halo_lag
        if 0 <= source < m.STREAM_COLUMNS:
            vector = columns[source][m.COLUMNS - 1]
            halo_south = m.pack_column(vector[first:first + 2])
            halo_north = m.pack_column(vector[first + m.HALO + m.LANES:first + m.HALO + m.LANES + 2])
        cycles.append((own, valid, crossing, halo_north, halo_south))
    return cycles


def run_tile(model, cycles):
    return [model.step(*cycle) for cycle in cycles]


def test_tile_list_at_u_plus_31():
    towers = {(6, 58): (100, 500), (9, 64): (100, 300), (4, 70): (100, 700), (7, 68): (400, 200)}
    model = m.JetTileModel(row=1)
    outputs = run_tile(model, [(0, 0, 0, 0, 0)] * 2 + tile_stream(towers, 1, 0x9C) + [(0, 0, 0, 0, 0)] * 40)
    expected = m.evaluate_crossing(m.columns_from_towers(towers), DEFAULT, 0x9C).tile_lists[(1, 3)]
    assert expected == (m.ListEntry(600, 100, 0, 3, 0), m.ListEntry(400, 100, 3, 9, 0), m.EMPTY_ENTRY, m.EMPTY_ENTRY)
    listed = [(cycle, out.list_crossing, out.list_data) for cycle, out in enumerate(outputs) if out.list_valid]
    assert listed == [(33, 0x9C, m.pack_list(expected))]


def test_tile_list_holds_until_reset():
    towers = {(6, 58): (100, 500)}
    model = m.JetTileModel(row=1)
    outputs = run_tile(model, tile_stream(towers, 1, 0x21) + [(0, 0, 0, 0, 0)] * 40)
    held = (0x21, m.pack_list(m.evaluate_crossing(m.columns_from_towers(towers), DEFAULT, 0x21).tile_lists[(1, 3)]))
    assert held[1] != 0
    assert all((out.list_crossing, out.list_data) == (0, 0) for out in outputs[:31])
    assert all((out.list_crossing, out.list_data) == held for out in outputs[31:])
    assert [out.list_valid for out in outputs].count(1) == 1
    after = [model.step(0, 0, 0, 0, 0, reset=True), model.step(0, 0, 0, 0, 0)]
    assert [(out.list_valid, out.list_crossing, out.list_data) for out in after] == [(0, 0, 0)] * 2


def test_tile_halo_arrives_one_cycle_late():
    towers = {(10, 60): (100, 500)}
    late = run_tile(m.JetTileModel(row=1), tile_stream(towers, 1, 1) + [(0, 0, 0, 0, 0)] * 40)
    early = run_tile(m.JetTileModel(row=1), tile_stream(towers, 1, 1, halo_lag=0) + [(0, 0, 0, 0, 0)] * 40)
    empty = (m.EMPTY_ENTRY,) * 3
    assert [out.list_data for out in late if out.list_valid] == [m.pack_list((m.ListEntry(600, 100, 4, 5, 0),) + empty)]
    assert [out.list_data for out in early if out.list_valid] == [m.pack_list((m.ListEntry(600, 100, 4, 4, 0),) + empty)]


def test_tile_malformed_gives_empty_list():
    cycles = tile_stream(SINGLE, 1, 5)
    cycles[21] = (0, 0, 5, 0, 0)
    outputs = run_tile(m.JetTileModel(row=1), cycles + [(0, 0, 0, 0, 0)] * 40)
    assert [(cycle, out.list_crossing, out.list_data) for cycle, out in enumerate(outputs) if out.list_valid] \
        == [(31, 5, 0)]
