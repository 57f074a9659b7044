from collections import deque
from dataclasses import dataclass

LANES = 5
ROWS = 4
COLUMNS = 4
ETA_COUNT = ROWS * LANES
PHI_COUNT = 72
TILE_PHI = 18
HALO = 2
STREAM_COLUMNS = TILE_PHI + 2 * HALO
STREAM_ETA = ETA_COUNT + 2 * HALO
VIEW_ROWS = LANES + 2 * HALO

TOWER_BITS = 20
ENERGY_MASK = 0x3FF
COLUMN_BITS = TOWER_BITS * LANES
HALO_BITS = 2 * TOWER_BITS

KEPT = 4
CANDIDATE_COUNT = 8
CANDIDATE_BITS = 48
ENTRY_BITS = 39

CANDIDATE_DELAY = 46
TILE_LIST_DELAY = 31
END_SLOT = STREAM_COLUMNS
MISSING_INTERVAL = 25
QUEUE_DEPTH = 8
PACKET_WORDS = 7
LAST_WORD = PACKET_WORDS - 1
READ_WORDS = (5, 6)

# readout pipeline, an accept is readable two cycles after it and a header leaves two cycles after its read
ACCEPT_TO_READ = 2
READ_TO_HEADER = 2
WORD_BITS = 64
WORD_MASK = (1 << WORD_BITS) - 1
HEADER_FIELDS = 0x1FF
PARITY_BIT = 9
HEADER_PARITY_BIT = 15
COUNTER_MASK = 0xFFFF

COUNTER_ADDRESSES = {
    "CNT_CROSSINGS": 0x0010,
    "CNT_MALFORMED": 0x0011,
    "CNT_MISSING": 0x0012,
    "CNT_ACCEPTS": 0x0013,
    "CNT_DROPPED": 0x0014,
    "CNT_STALE": 0x0015,
}


@dataclass(frozen=True)
class Config:
    f: int = 0x80
    g: int = 0x40
    threshold: int = 0x40


# towers and streams

def tower_word(em, had):
    return ((had & ENERGY_MASK) << 10) | (em & ENERGY_MASK)


def tower_em(word):
    return word & ENERGY_MASK


def tower_had(word):
    return (word >> 10) & ENERGY_MASK


def stream_phi(column, t):
    return (TILE_PHI * column - HALO + t) % PHI_COUNT


def columns_from_towers(towers):
    # keys are (eta, phi) with eta -2 to ETA_COUNT + 1 and phi taken modulo 72, values are (em, had)
    words = {}
    for (eta, phi), (em, had) in towers.items():
        words[(eta, phi % PHI_COUNT)] = tower_word(em, had)
    columns = []
    for t in range(STREAM_COLUMNS):
        cycle = []
        for column in range(COLUMNS):
            phi = stream_phi(column, t)
            cycle.append([words.get((index - HALO, phi), 0) for index in range(STREAM_ETA)])
        columns.append(cycle)
    return columns


def pack_array_cycle(vectors):
    tower_et = 0
    halo_south = 0
    halo_north = 0
    for column, vector in enumerate(vectors):
        halo_south |= (vector[0] | (vector[1] << TOWER_BITS)) << (HALO_BITS * column)
        top = HALO + ETA_COUNT
        halo_north |= (vector[top] | (vector[top + 1] << TOWER_BITS)) << (HALO_BITS * column)
        for row in range(ROWS):
            slot = 0
            for lane in range(LANES):
                slot |= vector[HALO + LANES * row + lane] << (TOWER_BITS * lane)
            tower_et |= slot << (COLUMN_BITS * (COLUMNS * row + column))
    return tower_et, halo_south, halo_north


def unpack_array_cycle(tower_et, halo_south, halo_north):
    mask = (1 << TOWER_BITS) - 1
    vectors = []
    for column in range(COLUMNS):
        south = halo_south >> (HALO_BITS * column)
        north = halo_north >> (HALO_BITS * column)
        vector = [south & mask, (south >> TOWER_BITS) & mask]
        for row in range(ROWS):
            slot = tower_et >> (COLUMN_BITS * (COLUMNS * row + column))
            vector.extend((slot >> (TOWER_BITS * lane)) & mask for lane in range(LANES))
        vector.extend([north & mask, (north >> TOWER_BITS) & mask])
        vectors.append(vector)
    return vectors


def pack_column(words):
    value = 0
    for lane, word in enumerate(words):
        value |= word << (TOWER_BITS * lane)
    return value


def unpack_column(value, count):
    mask = (1 << TOWER_BITS) - 1
    return [(value >> (TOWER_BITS * index)) & mask for index in range(count)]


def tile_view(columns, row, column):
    first = LANES * row
    return [columns[t][column][first:first + VIEW_ROWS] for t in range(STREAM_COLUMNS)]


# windows

@dataclass(frozen=True)
class Window:
    eta: int
    phi: int
    lane: int
    local_phi: int
    em: int
    had: int
    et: int
    ring: int
    em_cut: bool
    ring_cut: bool
    above_threshold: bool
    local_maximum: bool

    @property
    def passes(self):
        return self.em_cut and self.ring_cut and self.above_threshold and self.local_maximum


def window_rank(window):
    return (-window.et, window.eta, window.phi)


def evaluate_tile(view, row, column, config):
    em = [[tower_em(view[t][i]) for t in range(STREAM_COLUMNS)] for i in range(VIEW_ROWS)]
    had = [[tower_had(view[t][i]) for t in range(STREAM_COLUMNS)] for i in range(VIEW_ROWS)]
    total = [[em[i][t] + had[i][t] for t in range(STREAM_COLUMNS)] for i in range(VIEW_ROWS)]

    # column sums over three and five rows
    em3 = {}
    had3 = {}
    for i in range(1, VIEW_ROWS - 1):
        em3[i] = [em[i - 1][t] + em[i][t] + em[i + 1][t] for t in range(STREAM_COLUMNS)]
        had3[i] = [had[i - 1][t] + had[i][t] + had[i + 1][t] for t in range(STREAM_COLUMNS)]
    total5 = {}
    for i in range(HALO, HALO + LANES):
        total5[i] = [sum(total[i + d][t] for d in range(-2, 3)) for t in range(STREAM_COLUMNS)]

    # 3x3 sums, halo windows included
    window_em = {}
    window_et = {}
    for i in em3:
        window_em[i] = {}
        window_et[i] = {}
        for t in range(1, STREAM_COLUMNS - 1):
            em_sum = em3[i][t - 1] + em3[i][t] + em3[i][t + 1]
            had_sum = had3[i][t - 1] + had3[i][t] + had3[i][t + 1]
            window_em[i][t] = em_sum
            window_et[i][t] = em_sum + had_sum

    windows = []
    for lane in range(LANES):
        i = HALO + lane
        for p in range(TILE_PHI):
            t = HALO + p
            em_sum = window_em[i][t]
            et = window_et[i][t]
            ring = sum(total5[i][t - 2:t + 3]) - et
            before = (window_et[i - 1][t - 1], window_et[i - 1][t], window_et[i - 1][t + 1], window_et[i][t - 1])
            after = (window_et[i][t + 1], window_et[i + 1][t - 1], window_et[i + 1][t], window_et[i + 1][t + 1])
            windows.append(Window(
                eta=LANES * row + lane,
                phi=TILE_PHI * column + p,
                lane=lane,
                local_phi=p,
                em=em_sum,
                had=et - em_sum,
                et=et,
                ring=ring,
                em_cut=256 * em_sum < config.f * et,
                ring_cut=256 * ring < config.g * et,
                above_threshold=et > config.threshold,
                local_maximum=all(et > other for other in before) and all(et >= other for other in after),
            ))
    return windows


def array_windows(columns, config):
    return {(row, column): evaluate_tile(tile_view(columns, row, column), row, column, config)
            for row in range(ROWS) for column in range(COLUMNS)}


def passing_windows(columns, config):
    found = [window for windows in array_windows(columns, config).values() for window in windows if window.passes]
    return sorted(found, key=window_rank)


# lists and candidates

@dataclass(frozen=True)
class ListEntry:
    et: int = 0
    em: int = 0
    lane: int = 0
    local_phi: int = 0
    count: int = 0


EMPTY_ENTRY = ListEntry()
EMPTY_LIST = (EMPTY_ENTRY,) * KEPT


def list_rank(entry):
    return (-entry.et, entry.lane, entry.count, entry.local_phi)


def own_list(windows):
    kept = sorted((window for window in windows if window.passes), key=window_rank)[:KEPT]
    entries = [ListEntry(window.et, window.em, window.lane, window.local_phi, 0) for window in kept]
    return tuple(entries + [EMPTY_ENTRY] * (KEPT - len(entries)))


def merge_lists(own, east):
    raised = [ListEntry(entry.et, entry.em, entry.lane, entry.local_phi, entry.count + 1) if entry.et else entry
              for entry in east]
    return tuple(sorted(list(own) + raised, key=list_rank)[:KEPT])


def row_list(own_lists):
    merged = EMPTY_LIST
    for own in reversed(own_lists):
        merged = merge_lists(own, merged)
    return merged


@dataclass(frozen=True)
class Candidate:
    et: int
    em: int
    eta: int
    phi: int


def candidate_rank(candidate):
    return (-candidate.et, candidate.eta, candidate.phi)


def top_candidates(row_lists):
    found = []
    for row, entries in enumerate(row_lists):
        for entry in entries:
            if entry.et:
                found.append(Candidate(entry.et, entry.em, LANES * row + entry.lane,
                                       TILE_PHI * entry.count + entry.local_phi))
    found.sort(key=candidate_rank)
    kept = found[:CANDIDATE_COUNT]
    return tuple(kept + [None] * (CANDIDATE_COUNT - len(kept)))


@dataclass(frozen=True)
class CrossingResult:
    crossing: int
    well_formed: bool
    tile_lists: dict
    row_lists: tuple
    candidates: tuple

    @property
    def cand_data(self):
        return pack_candidates(self.candidates, self.crossing)


def evaluate_crossing(columns, config, crossing, well_formed=True):
    if well_formed:
        windows = array_windows(columns, config)
        tile_lists = {position: own_list(found) for position, found in windows.items()}
    else:
        tile_lists = {(row, column): EMPTY_LIST for row in range(ROWS) for column in range(COLUMNS)}
    row_lists = tuple(row_list([tile_lists[(row, column)] for column in range(COLUMNS)]) for row in range(ROWS))
    return CrossingResult(crossing, well_formed, tile_lists, row_lists, top_candidates(row_lists))


# packing

def pack_candidate(candidate, crossing):
    if candidate is None or candidate.et == 0:
        return 0
    return ((candidate.et << 33) | (candidate.em << 19) | (candidate.eta << 14)
            | (candidate.phi << 7) | (crossing & 0x7F))


def unpack_candidate(value):
    if value == 0:
        return None
    return Candidate(et=(value >> 33) & 0x7FFF, em=(value >> 19) & 0x3FFF,
                     eta=(value >> 14) & 0x1F, phi=(value >> 7) & 0x7F)


def pack_candidates(candidates, crossing):
    data = 0
    for rank, candidate in enumerate(candidates):
        data |= pack_candidate(candidate, crossing) << (CANDIDATE_BITS * rank)
    return data


def pack_entry(entry):
    if entry.et == 0:
        return 0
    return (entry.et << 24) | (entry.em << 10) | (entry.lane << 7) | (entry.local_phi << 2) | entry.count


def unpack_entry(value):
    return ListEntry(et=(value >> 24) & 0x7FFF, em=(value >> 10) & 0x3FFF, lane=(value >> 7) & 0x7,
                     local_phi=(value >> 2) & 0x1F, count=value & 0x3)


def pack_list(entries):
    value = 0
    for index, entry in enumerate(entries):
        value |= pack_entry(entry) << (ENTRY_BITS * index)
    return value


# crossing rules

@dataclass
class CrossingEvent:
    started: bool = False
    position: int = None
    finished: bool = False
    crossing: int = 0
    well_formed: bool = True


class CrossingDetector:
    def __init__(self):
        self.previous_valid = 0
        self.active = False
        self.position = 0
        self.crossing = 0
        self.well_formed = True

    def reset(self, valid):
        self.active = False
        self.previous_valid = valid

    def step(self, valid, crossing):
        event = CrossingEvent()
        if self.active:
            self.position += 1
            if self.position < END_SLOT:
                if not valid:
                    self.well_formed = False
            else:
                if valid:
                    self.well_formed = False
                self.active = False
                event.finished = True
        elif valid and not self.previous_valid:
            self.active = True
            self.position = 0
            self.crossing = crossing & 0xFF
            self.well_formed = True
            event.started = True
        self.previous_valid = valid
        event.position = self.position if (self.active or event.finished) else None
        event.crossing = self.crossing
        event.well_formed = self.well_formed
        return event


# array ports

@dataclass
class ArrayInputs:
    tower_valid: int = 0
    tower_crossing: int = 0
    tower_et: int = 0
    tower_halo_south: int = 0
    tower_halo_north: int = 0
    l1a: int = 0
    l1a_crossing: int = 0
    ro_ready: int = 1
    reset: bool = False


@dataclass
class ArrayOutputs:
    cand_valid: int
    cand_crossing: int
    cand_data: int
    ro_valid: int = 0
    ro_data: int = 0
    ro_last: int = 0


@dataclass(frozen=True)
class Packet:
    crossing: int
    stale: bool
    words: tuple


@dataclass
class QueueEntry:
    crossing: int
    stale: bool
    readable: int


@dataclass
class PortWord:
    packet: Packet
    index: int = 0


class JetArrayModel:
    def __init__(self, config=Config()):
        self.config = config
        self.cycle = 0
        self.detector = CrossingDetector()
        self.capture = {}
        self.results = []
        self.clear_state()

    def clear_state(self):
        self.columns = []
        self.crossing_config = self.config
        self.scheduled = {}
        self.cand_crossing = 0
        self.cand_data = 0
        self.flags = [False] * 256
        self.missing_cycle = None
        self.missing_crossing = 0
        self.queue = deque()
        self.fetched = None
        self.header_from = 0
        self.port = None
        self.packets = []
        self.counters = dict.fromkeys(COUNTER_ADDRESSES, 0)

    def count(self, name):
        self.counters[name] = (self.counters[name] + 1) & COUNTER_MASK

    def step(self, inputs):
        cycle = self.cycle
        self.cycle += 1

        # crossings in flight are dropped at once, the reset is not followed through the tile pipeline
        if inputs.reset:
            self.detector.reset(inputs.tower_valid)
            self.clear_state()
            return ArrayOutputs(0, 0, 0)

        port = self.port
        if port is None:
            ro_valid, ro_data, ro_last = 0, 0, 0
        else:
            ro_valid, ro_data, ro_last = 1, port.packet.words[port.index], int(port.index == LAST_WORD)

        clears = set()
        writes = set()

        # crossing rules
        event = self.detector.step(inputs.tower_valid, inputs.tower_crossing)
        if event.started:
            self.count("CNT_CROSSINGS")
            self.crossing_config = self.config
            self.columns = []
            clears.add(event.crossing)
            self.missing_cycle = cycle + MISSING_INTERVAL
            self.missing_crossing = (event.crossing + 1) & 0xFF
        if event.position is not None and event.position < END_SLOT and inputs.tower_valid:
            self.columns.append(unpack_array_cycle(inputs.tower_et, inputs.tower_halo_south, inputs.tower_halo_north))
        if event.finished:
            if not event.well_formed:
                self.count("CNT_MALFORMED")
            result = evaluate_crossing(self.columns, self.crossing_config, event.crossing, event.well_formed)
            self.results.append(result)
            start = cycle - END_SLOT
            self.scheduled[start + CANDIDATE_DELAY] = result

        # missing crossings
        if not event.started and self.missing_cycle == cycle:
            clears.add(self.missing_crossing)
            self.count("CNT_MISSING")
            self.missing_cycle += MISSING_INTERVAL
            self.missing_crossing = (self.missing_crossing + 1) & 0xFF

        # candidates and capture write
        cand_valid = 0
        result = self.scheduled.pop(cycle, None)
        if result is not None:
            cand_valid = 1
            self.cand_crossing = result.crossing
            self.cand_data = result.cand_data
            self.capture[result.crossing] = result.cand_data
            writes.add(result.crossing)

        # head read, after capture writes and once the header of the packet read before has reached the port
        # an accept is judged against the entries that wait at the start of its cycle, a head read then included
        waiting = len(self.queue)
        port_free = port is None or port.index in READ_WORDS
        if self.queue and self.queue[0].readable <= cycle and not writes and self.fetched is None and port_free:
            self.fetched = self.read_packet(self.queue.popleft())
            self.header_from = cycle + READ_TO_HEADER

        # next word on the port, held while ro_ready is 0
        if port is not None and inputs.ro_ready:
            if port.index < LAST_WORD:
                port.index += 1
            else:
                self.packets.append(port.packet)
                self.port = None
        if self.port is None and self.fetched is not None and self.header_from <= cycle + 1:
            self.port = PortWord(self.fetched)
            self.fetched = None

        # accepts
        if inputs.l1a:
            address = inputs.l1a_crossing & 0xFF
            if waiting >= QUEUE_DEPTH:
                self.count("CNT_DROPPED")
            else:
                self.queue.append(QueueEntry(address, not self.flags[address], cycle + ACCEPT_TO_READ))
                self.count("CNT_ACCEPTS")

        # flag events of this cycle, a clear wins over a write in the same cycle
        touched = clears | writes
        for entry in self.queue:
            if entry.crossing in touched:
                entry.stale = True
        for address in writes:
            self.flags[address] = True
        for address in clears:
            self.flags[address] = False

        return ArrayOutputs(cand_valid, self.cand_crossing, self.cand_data, ro_valid, ro_data, ro_last)

    def read_packet(self, entry):
        if entry.stale:
            self.count("CNT_STALE")
            data = 0
        else:
            data = self.capture[entry.crossing]
        words = [(data >> (WORD_BITS * index)) & WORD_MASK for index in range(PACKET_WORDS - 1)]
        return Packet(entry.crossing, entry.stale, (header_word(entry.crossing, entry.stale, words),) + tuple(words))

    def counter_registers(self):
        return {COUNTER_ADDRESSES[name]: value for name, value in self.counters.items()}


# readout header, with the even parity of each data word as sent and of the header fields

def parity(value):
    return bin(value).count("1") & 1


def header_word(crossing, stale, words):
    header = (crossing & 0xFF) | (int(stale) << 8)
    for index, word in enumerate(words):
        header |= parity(word) << (PARITY_BIT + index)
    return header | (parity(header & HEADER_FIELDS) << HEADER_PARITY_BIT)


# single tile as tile (r, 3), east list tied empty and valid

@dataclass
class TileOutputs:
    list_valid: int
    list_crossing: int
    list_data: int


class JetTileModel:
    def __init__(self, config=Config(), row=0):
        self.config = config
        self.row = row
        self.cycle = 0
        self.detector = CrossingDetector()
        self.clear_state()

    def clear_state(self):
        self.own = []
        self.halo = []
        self.crossing_config = self.config
        self.scheduled = {}
        self.lists = []
        self.list_crossing = 0
        self.list_data = 0

    def step(self, tower_in, tower_valid, tower_crossing, halo_north, halo_south, reset=False):
        cycle = self.cycle
        self.cycle += 1
        if reset:
            self.detector.reset(tower_valid)
            self.clear_state()
            return TileOutputs(0, 0, 0)

        event = self.detector.step(tower_valid, tower_crossing)
        if event.started:
            self.own = []
            self.halo = []
            self.crossing_config = self.config

        # halo of column t arrives one cycle after its own towers
        if event.position is not None:
            if event.position < END_SLOT and tower_valid:
                self.own.append(unpack_column(tower_in, LANES))
            if event.position >= 1:
                self.halo.append((unpack_column(halo_south, 2), unpack_column(halo_north, 2)))

        if event.finished:
            entries = EMPTY_LIST
            if event.well_formed:
                view = [south + own + north for own, (south, north) in zip(self.own, self.halo)]
                entries = own_list(evaluate_tile(view, self.row, COLUMNS - 1, self.crossing_config))
            listed = merge_lists(entries, EMPTY_LIST)
            self.lists.append((event.crossing, listed))
            start = cycle - END_SLOT
            self.scheduled[start + TILE_LIST_DELAY] = (event.crossing, pack_list(listed))

        # outputs hold between lists
        found = self.scheduled.pop(cycle, None)
        if found is None:
            return TileOutputs(0, self.list_crossing, self.list_data)
        self.list_crossing, self.list_data = found
        return TileOutputs(1, self.list_crossing, self.list_data)
