import re
from dataclasses import dataclass, field
from pathlib import Path

PACKAGE_PATH = Path(__file__).resolve().parent.parent / "rtl" / "akaroa_pkg.sv"

SLICE_COUNT = 2048
MAX_HITS = 64
MAX_SEGMENTS = 64
CHANNELS = 256
WIRES = 512
COUNTER_MASK = 0xFFFF

U, V, C = 0, 1, 2

# COUNTER ADDRESSES
DROP_HIT_U = 0x10
DROP_HIT_V = 0x14
DROP_HIT_C = 0x18
DROP_SLICE = 0x1C
SLICES = 0x20
CROSSINGS = 0x24
COUNTER_NAMES = {
    DROP_HIT_U: "DROP_HIT_U",
    DROP_HIT_V: "DROP_HIT_V",
    DROP_HIT_C: "DROP_HIT_C",
    DROP_SLICE: "DROP_SLICE",
    SLICES: "SLICES",
    CROSSINGS: "CROSSINGS",
}


def read_lanes(path=PACKAGE_PATH):
    """Return LANES as set in the shared package."""
    text = Path(path).read_text()
    match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"LANES is not set in {path}")
    return int(match.group(1))


def segment_limit(lanes):
    """Segments that one slice keeps per view."""
    # The hit index is 6 bits and a buffer slot holds 64 words, so 4L stops at 64.
    return min(4 * lanes, MAX_SEGMENTS)


def is_later(a, b):
    """True when slice a is later than slice b, modulo 2048."""
    distance = (a - b) % SLICE_COUNT
    return 1 <= distance <= 1023


def next_slice(number):
    """The slice number after this one."""
    return (number + 1) % SLICE_COUNT


def latest_slice(numbers):
    """The latest of some slice numbers, modulo 2048."""
    result = numbers[0]
    for number in numbers[1:]:
        if is_later(number, result):
            result = number
    return result


# HIT BEATS
@dataclass(frozen=True)
class Beat:
    charge: int
    channel: int
    tick: int
    last: bool

    @property
    def slice_number(self):
        return self.tick >> 2

    @property
    def slice_tick(self):
        return self.tick & 3


def decode_beat(tdata, tlast):
    """Split a 32-bit hit beat into its fields."""
    return Beat(
        charge=tdata & 0x3FF,
        channel=(tdata >> 10) & 0x1FF,
        tick=(tdata >> 19) & 0x1FFF,
        last=bool(tlast),
    )


def encode_beat(charge, channel, tick):
    """Pack charge, channel and tick into a 32-bit hit beat."""
    return (tick & 0x1FFF) << 19 | (channel & 0x1FF) << 10 | (charge & 0x3FF)


# TABLE WORDS
@dataclass(frozen=True)
class MapField:
    coord: int
    face: int


def map_fields(word):
    """Valid fields of a 48-bit channel map word, in field order 0, 1, 2."""
    fields = []
    for k in range(3):
        value = (word >> (16 * k)) & 0xFFFF
        if value >> 15:
            fields.append(MapField(coord=value & 0x1FF, face=(value >> 9) & 1))
    return fields


def map_word(fields):
    """48-bit channel map word holding these fields, the rest invalid."""
    word = 0
    for k, map_field in enumerate(fields):
        value = 1 << 15 | (map_field.face & 1) << 9 | (map_field.coord & 0x1FF)
        word |= value << (16 * k)
    return word


def geometry_word(expected_sum, face):
    """32-bit geometry word of one collection wire."""
    return (face & 1) << 10 | (expected_sum & 0x3FF)


# BUFFER WORDS
@dataclass(frozen=True)
class Segment:
    coord: int
    face: int
    charge: int
    hit: int

    def word(self):
        return self.hit << 20 | self.charge << 10 | self.face << 9 | self.coord

    @classmethod
    def from_word(cls, word):
        return cls(
            coord=word & 0x1FF,
            face=(word >> 9) & 1,
            charge=(word >> 10) & 0x3FF,
            hit=(word >> 20) & 0x3F,
        )


@dataclass(frozen=True)
class CollectionHit:
    expected_sum: int
    face: int
    charge: int
    tick: int
    channel: int

    def word(self):
        return (
            self.channel << 23
            | self.tick << 21
            | self.charge << 11
            | self.face << 10
            | self.expected_sum
        )

    @classmethod
    def from_word(cls, word):
        return cls(
            expected_sum=word & 0x3FF,
            face=(word >> 10) & 1,
            charge=(word >> 11) & 0x3FF,
            tick=(word >> 21) & 3,
            channel=(word >> 23) & 0x1FF,
        )


# RECORDS
def crossing_record(slice_number, hit, u_segment, v_segment):
    """64-bit crossing record."""
    induction_charge = (u_segment.charge + v_segment.charge) >> 1
    return (
        (slice_number & 0x7FF) << 52
        | hit.tick << 50
        | hit.channel << 41
        | hit.charge << 31
        | hit.face << 30
        | u_segment.coord << 21
        | v_segment.coord << 12
        | induction_charge
    )


def end_record(slice_number, crossings, hits, u_segments, v_segments):
    """64-bit end record of a slice."""
    return (
        1 << 63
        | (slice_number & 0x7FF) << 52
        | crossings << 45
        | hits << 38
        | u_segments << 31
        | v_segments << 24
    )


def record_text(record):
    """Readable form of a record, for messages."""
    number = (record >> 52) & 0x7FF
    if record >> 63:
        return (
            f"{record:016x} (end slice {number} crossings {(record >> 45) & 0x7F} "
            f"hits {(record >> 38) & 0x7F} useg {(record >> 31) & 0x7F} "
            f"vseg {(record >> 24) & 0x7F})"
        )
    return (
        f"{record:016x} (slice {number} tick {(record >> 50) & 3} "
        f"channel {(record >> 41) & 0x1FF} charge {(record >> 31) & 0x3FF} "
        f"face {(record >> 30) & 1} u {(record >> 21) & 0x1FF} "
        f"v {(record >> 12) & 0x1FF} q {record & 0x3FF})"
    )


def compare_records(expected, actual):
    """List the differences between two record sequences; empty when they agree."""
    differences = []
    for index in range(max(len(expected), len(actual))):
        want = expected[index] if index < len(expected) else None
        got = actual[index] if index < len(actual) else None
        if want == got:
            continue
        want_text = "nothing" if want is None else record_text(want)
        got_text = "nothing" if got is None else record_text(got)
        differences.append(f"record {index}: expected {want_text}, got {got_text}")
    return differences


# GREEDY SEARCH
@dataclass(frozen=True)
class Crossing:
    hit: int            # collection hit index
    u_segment: int      # index into the slice's U segments
    v_segment: int
    pass_number: int
    record: int


@dataclass
class SliceSolution:
    crossings: list
    records: list       # crossing records in order, end record last


def _first_free_pair(hit, u_lanes, v_lanes, used_u, used_v, tol):
    for i, u_segment in u_lanes:
        if u_segment.face != hit.face or u_segment.hit in used_u:
            continue
        for j, v_segment in v_lanes:
            if v_segment.face != hit.face or v_segment.hit in used_v:
                continue
            if abs(u_segment.coord + v_segment.coord - hit.expected_sum) <= tol:
                return i, j
    return None


def solve_slice(slice_number, tol, u_segments, v_segments, hits, lanes):
    """Greedy crossing search of one slice, with its records."""
    crossings = []
    used_u = set()
    used_v = set()
    used_c = set()
    u_chunks = -(-len(u_segments) // lanes)
    v_chunks = -(-len(v_segments) // lanes)
    if not hits:
        u_chunks = 0

    for a in range(u_chunks):
        u_lanes = [(i, u_segments[i]) for i in range(a * lanes, min((a + 1) * lanes, len(u_segments)))]
        for b in range(v_chunks):
            v_lanes = [(j, v_segments[j]) for j in range(b * lanes, min((b + 1) * lanes, len(v_segments)))]
            pass_number = a * v_chunks + b
            for c, hit in enumerate(hits):
                if c in used_c:
                    continue
                pair = _first_free_pair(hit, u_lanes, v_lanes, used_u, used_v, tol)
                if pair is None:
                    continue
                i, j = pair
                used_c.add(c)
                used_u.add(u_segments[i].hit)
                used_v.add(v_segments[j].hit)
                record = crossing_record(slice_number, hit, u_segments[i], v_segments[j])
                crossings.append(Crossing(c, i, j, pass_number, record))

    records = [crossing.record for crossing in crossings]
    records.append(end_record(slice_number, len(crossings), len(hits), len(u_segments), len(v_segments)))
    return SliceSolution(crossings=crossings, records=records)


# SLICE ASSEMBLY
@dataclass
class SliceInput:
    number: int
    u_segments: list = field(default_factory=list)
    v_segments: list = field(default_factory=list)
    hits: list = field(default_factory=list)
    u_hits: int = 0                                 # kept U hits, the next hit index
    v_hits: int = 0
    closed: set = field(default_factory=set)        # planes that closed the slice

    def add_induction_hit(self, view, fields, charge, limit):
        """Append the segments of a U or V hit; False when the hit is dropped."""
        segments = self.u_segments if view == U else self.v_segments
        if not fields or len(segments) + len(fields) > limit:
            return False
        index = self.u_hits if view == U else self.v_hits
        for map_field in fields:
            segments.append(Segment(map_field.coord, map_field.face, charge, index))
        if view == U:
            self.u_hits += 1
        else:
            self.v_hits += 1
        return True

    def add_collection_hit(self, geometry, charge, tick, channel):
        """Append a collection hit; False when the slice already has 64."""
        if len(self.hits) >= MAX_HITS:
            return False
        hit = CollectionHit(geometry & 0x3FF, (geometry >> 10) & 1, charge, tick, channel)
        self.hits.append(hit)
        return True


# WHOLE BLOCK
@dataclass
class SliceResult:
    number: int
    tol: int
    u_segments: list
    v_segments: list
    hits: list
    solution: SliceSolution
    checked: bool = True

    @property
    def records(self):
        return self.solution.records


@dataclass
class PlaneState:
    armed: bool = False
    seen: int = None            # slice of the first beat while discarding
    last_closed: int = None
    open: int = None            # slice being received
    first_kept: int = None


@dataclass
class Counters:
    drop_hit: list = field(default_factory=lambda: [0, 0, 0])
    drop_slice: int = 0
    slices: int = 0
    crossings: int = 0


class AkaroaModel:
    """Transaction-level model of akaroa_xs: hit beats and APB writes in, records and counters out."""

    def __init__(self, lanes=None):
        self.lanes = read_lanes() if lanes is None else lanes
        self.limit = segment_limit(self.lanes)
        self.results = []
        self._certain = 0
        self.reset()

    # CONTROL
    def reset(self):
        """Pulse rst_n: clear the clk domain, leaving RUN low and the tables undefined."""
        for result in self.results[self._certain:]:
            result.checked = False
        self._certain = len(self.results)
        self.run = False
        self.tol = 0
        self.counters = Counters()
        self.map_u = [None] * CHANNELS
        self.map_v = [None] * CHANNELS
        self.geometry = [None] * WIRES
        self._restart_intake()

    def preset(self):
        """Pulse presetn, which leaves the solver alone."""

    def write_ctrl(self, run, tol):
        """Write CTRL (RUN and TOL)."""
        self.tol = tol & 1
        if self.run and not run:
            # A stopped run keeps its closed slices however many earlier runs still wait. At most
            # eight can wait, one for each slot, and the cases mark what a busy slot or tile may drop.
            self._drop_partial_slices()
            self._restart_intake()
            # Every slice started so far is processed to the end, whenever RUN
            # is set again, so a later reset cannot cut its records.
            self._certain = len(self.results)
        if run and not self.run:
            self._restart_intake()
        self.run = bool(run)

    def clear_counters(self):
        """Write 1 to CLEAR bit 0."""
        self.counters = Counters()

    def write_map(self, view, channel, word):
        """Write the 48-bit channel map word of a U or V channel."""
        table = self.map_u if view == U else self.map_v
        table[channel] = word & ((1 << 48) - 1)

    def write_geometry(self, wire, word):
        """Write the geometry word of a collection wire."""
        self.geometry[wire] = word & 0xFFFFFFFF

    def counter(self, address):
        """Value of a counter register, as read over APB."""
        counters = self.counters
        values = {
            DROP_HIT_U: counters.drop_hit[U],
            DROP_HIT_V: counters.drop_hit[V],
            DROP_HIT_C: counters.drop_hit[C],
            DROP_SLICE: counters.drop_slice,
            SLICES: counters.slices,
            CROSSINGS: counters.crossings,
        }
        return values[address] & COUNTER_MASK

    def checked_results(self):
        """Slices whose records are certain, in start order."""
        return [result for result in self.results if result.checked]

    # HIT INTAKE
    def beat(self, plane, tdata, tlast=False):
        """Accept one beat on plane U, V or C."""
        if not self.run:
            return
        beat = decode_beat(tdata, tlast)
        state = self.planes[plane]
        if not state.armed and not self._arming_beat(plane, state, beat):
            return
        self._kept_beat(plane, state, beat)

    def _restart_intake(self):
        self.planes = [PlaneState() for _ in range(3)]
        self.slices = {}
        self.next_start = None
        self._dropped_before_start = set()

    def _arming_beat(self, plane, state, beat):
        # Returns True when the beat is a hit of a later slice, which is kept.
        number = beat.slice_number
        if beat.last:
            if state.seen is None or not is_later(state.seen, number):
                self._arm(plane, state, number)
            return False
        if state.seen is None:
            state.seen = number
            return False
        if is_later(number, state.seen):
            # Every slice after the one first seen is kept, those before the hit's own with no hits here.
            self._arm(plane, state, state.seen)
            return True
        return False

    def _arm(self, plane, state, closed):
        state.armed = True
        state.last_closed = closed
        state.first_kept = next_slice(closed)
        if not all(other.armed for other in self.planes):
            return

        # start slice
        start = latest_slice([other.first_kept for other in self.planes])
        self.next_start = start
        for number in list(self.slices):
            if is_later(start, number):
                self._drop_before_start(number)
                del self.slices[number]

    # A slice before the first common slice is counted when the first plane keeps it, and not at
    # arming, so that a stop in bring-up leaves out the numbers that no plane has reached yet.
    def _drop_before_start(self, number):
        if number not in self._dropped_before_start:
            self._dropped_before_start.add(number)
            self.counters.drop_slice += 1

    def _kept_beat(self, plane, state, beat):
        number = beat.slice_number
        if state.open is not None and number == state.open:
            if beat.last:
                self._close(plane, state, number)
            else:
                self._add_hit(plane, number, beat)
            return

        reference = state.open if state.open is not None else state.last_closed
        if not is_later(number, reference):
            if not beat.last:
                self.counters.drop_hit[plane] += 1
            return

        if state.open is not None:
            self._close(plane, state, state.open)
        skipped = next_slice(reference)
        while skipped != number:
            self._open(state, skipped)
            self._close(plane, state, skipped)
            skipped = next_slice(skipped)
        self._open(state, number)
        if beat.last:
            self._close(plane, state, number)
        else:
            self._add_hit(plane, number, beat)

    def _slice(self, number):
        if number not in self.slices:
            self.slices[number] = SliceInput(number)
        return self.slices[number]

    def _open(self, state, number):
        state.open = number
        if self.next_start is not None and is_later(self.next_start, number):
            self._drop_before_start(number)
        self._slice(number)

    def _close(self, plane, state, number):
        state.open = None
        state.last_closed = number
        self._slice(number).closed.add(plane)
        if self.next_start is not None and is_later(self.next_start, number):
            del self.slices[number]
            return
        self._start_ready_slices()

    def _add_hit(self, plane, number, beat):
        slice_input = self._slice(number)
        if plane == C:
            # wire bit 8 selects the hi or lo geometry SRAM, which together act as one table
            geometry = self._table_word(self.geometry, beat.channel)
            kept = slice_input.add_collection_hit(geometry, beat.charge, beat.slice_tick, beat.channel)
        else:
            table = self.map_u if plane == U else self.map_v
            fields = map_fields(self._table_word(table, beat.channel & 0xFF))
            kept = slice_input.add_induction_hit(plane, fields, beat.charge, self.limit)
        if not kept:
            self.counters.drop_hit[plane] += 1

    @staticmethod
    def _table_word(table, address):
        word = table[address]
        if word is None:
            raise RuntimeError(f"table word {address} is read before it is loaded")
        return word

    # SEQUENCER
    def _start_ready_slices(self):
        while self.next_start is not None:
            slice_input = self.slices.get(self.next_start)
            if slice_input is None or len(slice_input.closed) < 3:
                return
            del self.slices[self.next_start]
            self._start(slice_input)
            self.next_start = next_slice(self.next_start)

    def _start(self, slice_input):
        solution = solve_slice(
            slice_input.number,
            self.tol,
            slice_input.u_segments,
            slice_input.v_segments,
            slice_input.hits,
            self.lanes,
        )
        self.results.append(
            SliceResult(
                number=slice_input.number,
                tol=self.tol,
                u_segments=slice_input.u_segments,
                v_segments=slice_input.v_segments,
                hits=slice_input.hits,
                solution=solution,
            )
        )
        self.counters.slices += 1
        self.counters.crossings += len(solution.crossings)

    def _drop_partial_slices(self):
        for number in self.slices:
            if self.next_start is None or not is_later(self.next_start, number):
                self.counters.drop_slice += 1
