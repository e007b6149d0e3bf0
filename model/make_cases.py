import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from akaroa_model import (  # noqa: E402
    C,
    COUNTER_NAMES,
    MAX_HITS,
    PACKAGE_PATH,
    U,
    V,
    AkaroaModel,
    MapField,
    SliceInput,
    encode_beat,
    geometry_word,
    is_later,
    map_fields,
    map_word,
    read_lanes,
    segment_limit,
    solve_slice,
)

REPO = Path(__file__).resolve().parent.parent
CASE_DIR = REPO / "tests" / "cases"

SLICE_CYCLES = 280
WRAP_STEP = 96      # coordinate step between the segments of a wrapped wire
TIMED_CODES = (7, 8)

# Burst regions. Sums of two coordinates of one region cannot be reached by a
# pair that has a coordinate outside it, as long as the other segments of the
# slice keep out of the guard band next to the region.
HIGH = "high"
LOW = "low"
REGION_COORDS = {HIGH: (448, 511), LOW: (0, 63)}
GUARD_LIMIT = {HIGH: 382, LOW: 129}

DEFAULT_MIX = {"match": 0.6, "near": 0.15, "face": 0.15, "none": 0.1}
DENSE_MIX = {"match": 0.85, "near": 0.05, "face": 0.05, "none": 0.05}
DISTANCE_MIX = {"d0": 0.35, "d1": 0.35, "d2": 0.1, "face": 0.1, "none": 0.1}


# TABLES
@dataclass
class Tables:
    map_u: list
    map_v: list
    geometry: list
    dead: dict
    wires: list = None      # collection wires that hits may use, all when None

    def fields(self, view, channel):
        table = self.map_u if view == U else self.map_v
        return map_fields(table[channel])


def channel_fields(rng, view, channel):
    draw = rng.random()
    count = 1 if draw < 0.66 else 2 if draw < 0.83 else 3
    fields = []
    for k in range(count):
        jitter = rng.randrange(2)
        if view == U:
            coord = (2 * channel + WRAP_STEP * k + jitter) % 512
        else:
            coord = (511 - 2 * channel - WRAP_STEP * k - jitter) % 512
        fields.append(MapField(coord=coord, face=(channel + k + view) & 1))
    return fields


def wire_sum(wire):
    face = wire >> 8
    return 4 * (wire & 0xFF) + 3 - 2 * face


def make_tables(seed):
    rng = random.Random(seed)
    maps = {}
    dead = {}
    for view in (U, V):
        words = [map_word(channel_fields(rng, view, channel)) for channel in range(256)]
        dead[view] = sorted(rng.sample(range(256), 3))
        for channel in dead[view]:
            words[channel] = 0
        maps[view] = words
    geometry = [geometry_word(wire_sum(wire), wire >> 8) for wire in range(512)]
    return Tables(map_u=maps[U], map_v=maps[V], geometry=geometry, dead=dead)


def wires_near(face, total, tol, region=None):
    """Wires of a face whose expected sum is within tol of total."""
    wires = []
    for expected in range(total - tol, total + tol + 1):
        offset = expected - 3 + 2 * face
        if offset % 4 or not 0 <= offset // 4 <= 255:
            continue
        if region == HIGH and expected < 894 + tol:
            continue
        if region == LOW and expected > 128 - tol:
            continue
        wires.append(face * 256 + offset // 4)
    return wires


# SLICE CONTENT
@dataclass
class Hit:
    channel: int
    charge: int
    tick: int


@dataclass
class Burst:
    region: str
    u_chunk: int
    v_chunk: int
    hits: list          # collection indices that must cross in this pass


@dataclass
class SliceHits:
    u: list
    v: list
    c: list
    bursts: list = field(default_factory=list)


def new_hit(rng, channel):
    return Hit(channel=channel, charge=rng.randrange(20, 1024), tick=rng.randrange(4))


def assemble(hits, tables, lanes, number=0):
    """Buffer contents of a slice, through the same intake rules as the model."""
    slice_input = SliceInput(number)
    dropped = [0, 0, 0]
    for view, view_hits in ((U, hits.u), (V, hits.v)):
        for hit in view_hits:
            fields = tables.fields(view, hit.channel & 0xFF)
            if not slice_input.add_induction_hit(view, fields, hit.charge, segment_limit(lanes)):
                dropped[view] += 1
    for hit in hits.c:
        if not slice_input.add_collection_hit(tables.geometry[hit.channel], hit.charge, hit.tick, hit.channel):
            dropped[C] += 1
    return slice_input, dropped


class PairIndex:
    """Segment pairs of a slice by their faces and coordinate sum."""

    def __init__(self, u_segments, v_segments, lanes):
        self.u_segments = u_segments
        self.v_segments = v_segments
        v_chunks = -(-len(v_segments) // lanes)
        self.sums = {}
        for i, u_segment in enumerate(u_segments):
            for j, v_segment in enumerate(v_segments):
                pass_number = (i // lanes) * v_chunks + j // lanes
                key = (u_segment.face, v_segment.face, u_segment.coord + v_segment.coord)
                self.sums.setdefault(key, []).append((pass_number, i, j))

    def matches(self, face, expected, tol):
        pairs = []
        for total in range(expected - tol, expected + tol + 1):
            pairs.extend(self.sums.get((face, face, total), []))
        return sorted(pairs)

    def distance(self, face, expected, limit=3):
        for distance in range(limit + 1):
            if self.sums.get((face, face, expected - distance)) or self.sums.get((face, face, expected + distance)):
                return distance
        return None

    def other_face(self, face, expected, tol):
        for face_u in (0, 1):
            for face_v in (0, 1):
                if face_u == face and face_v == face:
                    continue
                for total in range(expected - tol, expected + tol + 1):
                    if self.sums.get((face_u, face_v, total)):
                        return True
        return False


def wire_categories(index, tol, avoid_u=(), avoid_v=(), wires=None):
    """Collection wires of a slice sorted into crossing categories."""
    categories = {name: [] for name in ("match", "near", "face", "none", "d0", "d1", "d2")}
    for wire in range(512) if wires is None else wires:
        expected = wire_sum(wire)
        face = wire >> 8
        pairs = index.matches(face, expected, tol)
        touches = any(
            index.u_segments[i].hit in avoid_u or index.v_segments[j].hit in avoid_v for _, i, j in pairs
        )
        distance = index.distance(face, expected)
        other = index.other_face(face, expected, tol)
        if pairs:
            if not touches:
                categories["match"].append(wire)
        elif distance == tol + 1:
            categories["near"].append(wire)
        elif other:
            categories["face"].append(wire)
        else:
            categories["none"].append(wire)
        if distance is not None and distance <= 2 and not touches:
            categories[f"d{distance}"].append(wire)
    return categories


def draw_category(rng, mix, categories):
    names = list(mix)
    name = rng.choices(names, weights=[mix[n] for n in names])[0]
    if not categories.get(name):
        name = "none" if categories["none"] else "near"
    return name


def view_pool(tables, view, allowed):
    pool = []
    for channel in range(256):
        if channel in tables.dead[view]:
            continue
        fields = tables.fields(view, channel)
        if all(allowed(f.coord) for f in fields):
            pool.append((channel, len(fields)))
    return pool


def region_pool(tables, view, region):
    low, high = REGION_COORDS[region]
    pool = []
    for channel in range(256):
        fields = tables.fields(view, channel)
        if len(fields) == 1 and low <= fields[0].coord <= high:
            pool.append(channel)
    return pool


def pick_channel(rng, candidates, used):
    fresh = [channel for channel in candidates if channel not in used]
    channel = rng.choice(fresh if fresh else candidates)
    used.add(channel)
    return channel


def fill_view(rng, tables, view, total, fixed, allowed, wrap_at=()):
    """Channels of one view giving exactly total segments; fixed maps a position to its channel."""
    pool = view_pool(tables, view, allowed)
    used = set(fixed.values())
    channels = []
    position = 0
    while position < total:
        if position in fixed:
            channels.append(fixed[position])
            position += 1
            continue
        run = 0
        while position + run < total and position + run not in fixed:
            run += 1
        candidates = [channel for channel, count in pool if count <= run]
        if position in wrap_at:
            wrapped = [channel for channel, count in pool if 2 <= count <= run]
            candidates = wrapped or candidates
        channel = pick_channel(rng, candidates, used)
        channels.append(channel)
        position += len(tables.fields(view, channel))
    return channels


def chunk_positions(chunk, lanes, total):
    return list(range(chunk * lanes, min((chunk + 1) * lanes, total)))


def build_slice(rng, tables, lanes, tol, nu, nv, nc, bursts=(), mix=DEFAULT_MIX, wrap_at=()):
    """Hits of one slice with nu and nv segments, nc collection hits and the given bursts."""
    regions = {burst.region for burst in bursts}

    def allowed(coord):
        if HIGH in regions and coord > GUARD_LIMIT[HIGH]:
            return False
        if LOW in regions and coord < GUARD_LIMIT[LOW]:
            return False
        return True

    # burst lanes
    fixed_u = {}
    fixed_v = {}
    burst_pairs = []
    used_u = set()
    used_v = set()
    for burst in bursts:
        free_u = [p for p in chunk_positions(burst.u_chunk, lanes, nu) if p not in fixed_u]
        free_v = [p for p in chunk_positions(burst.v_chunk, lanes, nv) if p not in fixed_v]
        size = len(burst.hits)
        assert size <= len(free_u) and size <= len(free_v), "burst larger than its chunks"
        u_positions = sorted(rng.sample(free_u, size))
        v_positions = sorted(rng.sample(free_v, size))
        u_region = region_pool(tables, U, burst.region)
        v_region = region_pool(tables, V, burst.region)
        options = []
        for u_channel in u_region:
            u_field = tables.fields(U, u_channel)[0]
            for v_channel in v_region:
                v_field = tables.fields(V, v_channel)[0]
                if v_field.face != u_field.face:
                    continue
                if wires_near(u_field.face, u_field.coord + v_field.coord, tol, burst.region):
                    options.append((u_channel, v_channel))

        # The m-th U lane of the burst is paired with its m-th V lane. Each burst hit then
        # finds its own pair first, because every earlier burst lane is used by then.
        pairs = []
        for m in range(size):
            fresh = [o for o in options if o[0] not in used_u and o[1] not in used_v]
            u_channel, v_channel = rng.choice(fresh or options)
            used_u.add(u_channel)
            used_v.add(v_channel)
            fixed_u[u_positions[m]] = u_channel
            fixed_v[v_positions[m]] = v_channel
            pairs.append((u_channel, v_channel))
        burst_pairs.append(pairs)

    u_channels = fill_view(rng, tables, U, nu, fixed_u, allowed, wrap_at)
    v_channels = fill_view(rng, tables, V, nv, fixed_v, allowed, wrap_at)
    hits = SliceHits(
        u=[new_hit(rng, channel) for channel in u_channels],
        v=[new_hit(rng, channel) for channel in v_channels],
        c=[],
        bursts=list(bursts),
    )
    slice_input, dropped = assemble(hits, tables, lanes)
    assert dropped == [0, 0, 0]

    # burst hits are the hit indices of the fixed positions
    avoid_u = {slice_input.u_segments[p].hit for p in fixed_u}
    avoid_v = {slice_input.v_segments[p].hit for p in fixed_v}
    wires = [None] * nc
    for burst, pairs in zip(bursts, burst_pairs):
        for c, (u_channel, v_channel) in zip(burst.hits, pairs):
            u_field = tables.fields(U, u_channel)[0]
            v_field = tables.fields(V, v_channel)[0]
            options = wires_near(u_field.face, u_field.coord + v_field.coord, tol, burst.region)
            wires[c] = rng.choice(options)

    index = PairIndex(slice_input.u_segments, slice_input.v_segments, lanes)
    categories = wire_categories(index, tol, avoid_u, avoid_v, tables.wires)
    for c in range(nc):
        if wires[c] is None:
            name = draw_category(rng, mix, categories)
            wires[c] = rng.choice(categories[name])
    hits.c = [new_hit(rng, wire) for wire in wires]
    return hits


def sized_slice(rng, tables, lanes, tol, counts, mix=DEFAULT_MIX):
    nu, nv, nc = counts
    return build_slice(rng, tables, lanes, tol, nu, nv, nc, mix=mix, wrap_at=chunk_edges(lanes))


def chunk_edges(lanes):
    edges = set()
    for chunk in range(1, 4):
        edges.update({chunk * lanes - 2, chunk * lanes - 1})
    return edges


def pass_chunks(pass_number, v_chunks):
    return pass_number // v_chunks, pass_number % v_chunks


def check_bursts(hits, tables, lanes, tol, number):
    """Confirm that every burst hit crosses in its pass."""
    slice_input, _ = assemble(hits, tables, lanes, number)
    solution = solve_slice(number, tol, slice_input.u_segments, slice_input.v_segments, slice_input.hits, lanes)
    v_chunks = -(-len(slice_input.v_segments) // lanes)
    passes = {crossing.hit: crossing.pass_number for crossing in solution.crossings}
    for burst in hits.bursts:
        target = burst.u_chunk * v_chunks + burst.v_chunk
        for c in burst.hits:
            assert passes.get(c) == target, f"slice {number}: hit {c} crosses in pass {passes.get(c)}, not {target}"
    return solution


def straddles(slice_input, lanes):
    count = 0
    for segments in (slice_input.u_segments, slice_input.v_segments):
        for k in range(1, len(segments)):
            if k % lanes == 0 and segments[k].hit == segments[k - 1].hit:
                count += 1
    return count


# CASE FILES
def line(kind, value):
    return f"{(kind << 120) | value:032x}"


def header_lines(lanes, purpose):
    return [
        f"// Generated by model/make_cases.py from the model in model/akaroa_model.py with LANES = {lanes}"
        " read from rtl/akaroa_pkg.sv; regenerate all cases with python3 model/make_cases.py.",
        f"// {purpose}",
    ]


def write_case(name, lines):
    path = CASE_DIR / f"{name}.hex"
    path.write_text("\n".join(lines) + "\n")
    return path


# TILE CASES
@dataclass
class TileSlice:
    number: int
    tol: int
    hits: SliceHits
    tables: Tables = None       # other tables than the case's own


def tile_lines(tile_slices, tables, lanes):
    lines = []
    totals = {"slices": 0, "crossings": 0, "straddles": 0}
    for tile_slice in tile_slices:
        slice_tables = tile_slice.tables or tables
        slice_input, dropped = assemble(tile_slice.hits, slice_tables, lanes, tile_slice.number)
        assert dropped == [0, 0, 0]
        solution = check_bursts(tile_slice.hits, slice_tables, lanes, tile_slice.tol, tile_slice.number)
        nu = len(slice_input.u_segments)
        nv = len(slice_input.v_segments)
        nc = len(slice_input.hits)
        header = tile_slice.number << 48 | tile_slice.tol << 47 | nc << 40 | nu << 33 | nv << 26
        lines.append(line(0x10, header))
        lines.extend(line(0x11, segment.word()) for segment in slice_input.u_segments)
        lines.extend(line(0x12, segment.word()) for segment in slice_input.v_segments)
        lines.extend(line(0x13, hit.word()) for hit in slice_input.hits)
        lines.extend(line(0x14, record) for record in solution.records)
        totals["slices"] += 1
        totals["crossings"] += len(solution.crossings)
        totals["straddles"] += straddles(slice_input, lanes)
    lines.append(line(0x00, 0))
    return lines, totals


def slice_numbers(rng, count):
    numbers = {0, 2047}
    while len(numbers) < count:
        numbers.add(rng.randrange(2048))
    numbers = sorted(numbers)
    rng.shuffle(numbers)
    return numbers


def tile_random(tables, lanes):
    rng = random.Random(11)
    limit = segment_limit(lanes)
    shapes = [
        (0, 0, 0), (0, limit, limit), (12, 0, 20), (12, 20, 0), (1, 1, 1), (64, limit, limit),
        (64, 0, 0), (0, 5, 5), (2, 3, 1), (64, limit, 1), (64, 1, limit), (33, lanes, lanes),
        (5, lanes + 1, lanes - 1), (20, 2 * lanes, 3 * lanes + 1), (64, lanes, limit),
    ]
    while len(shapes) < 40:
        shapes.append((rng.randrange(65), rng.randrange(limit + 1), rng.randrange(limit + 1)))
    numbers = slice_numbers(rng, len(shapes))
    tile_slices = []
    for number, (nc, nu, nv) in zip(numbers, shapes):
        tol = rng.randrange(2)
        hits = sized_slice(rng, tables, lanes, tol, (nu, nv, nc))
        tile_slices.append(TileSlice(number, tol, hits))
    return tile_slices


def boundary_bursts(nc, pass_number, v_chunks, last_count, first_count):
    a, b = pass_chunks(pass_number, v_chunks)
    next_a, next_b = pass_chunks(pass_number + 1, v_chunks)
    return [
        Burst(HIGH, a, b, list(range(nc - last_count, nc))),
        Burst(LOW, next_a, next_b, list(range(first_count))),
    ]


def tile_passes(tables, lanes):
    rng = random.Random(12)
    limit = segment_limit(lanes)
    v_full = -(-limit // lanes)
    # (nc, nu, nv, pass, hits at the end of the pass, hits at the start of the next)
    shapes = [
        (64, limit, limit, 0, 2, 2),
        (64, limit, limit, v_full - 1, 2, 2),
        (64, limit, limit, 2 * v_full + 1, 2, 2),
        (64, limit, limit, 3 * v_full - 1, 2, 2),
        (16, 2 * lanes, 2 * lanes, 0, 2, 2),
        (16, 2 * lanes, 2 * lanes, 1, 2, 2),
        (6, lanes, 3 * lanes, 1, 2, 2),
        (4, 2 * lanes, lanes, 0, 2, 2),
        (5, 3 * lanes, 2 * lanes, 3, 2, 2),
        (4, 4 * lanes - 3 if 4 * lanes <= limit else limit, 2 * lanes, 4, 2, 2),
        (3, 2 * lanes, 2 * lanes, 2, 1, 2),
        (2, 2 * lanes, 2 * lanes, 0, 1, 1),
        (2, lanes, lanes + 3, 0, 1, 1),
        (8, lanes // 2, lanes // 2 + lanes, 0, 2, 2),
    ]
    tile_slices = []
    numbers = slice_numbers(rng, len(shapes) + 10)
    for number, (nc, nu, nv, pass_number, last_count, first_count) in zip(numbers, shapes):
        tol = rng.randrange(2)
        v_chunks = -(-nv // lanes)
        bursts = boundary_bursts(nc, pass_number, v_chunks, last_count, first_count)
        hits = build_slice(rng, tables, lanes, tol, nu, nv, nc, bursts, DEFAULT_MIX, chunk_edges(lanes))
        tile_slices.append(TileSlice(number, tol, hits))

    # one-hit slices
    single_shapes = [(limit, limit, 0), (limit, limit, 1), (limit, limit, 5), (limit, limit, 15),
                     (2 * lanes, 2 * lanes, 2), (1, 1, 0), (lanes, 2 * lanes, 1)]
    for number, (nu, nv, pass_number) in zip(numbers[len(shapes):], single_shapes):
        tol = rng.randrange(2)
        v_chunks = -(-nv // lanes)
        if pass_number >= -(-nu // lanes) * v_chunks:
            pass_number = -(-nu // lanes) * v_chunks - 1
        a, b = pass_chunks(pass_number, v_chunks)
        hits = build_slice(rng, tables, lanes, tol, nu, nv, 1, [Burst(HIGH, a, b, [0])], DEFAULT_MIX)
        tile_slices.append(TileSlice(number, tol, hits))
    for number in numbers[len(shapes) + len(single_shapes):]:
        tol = rng.randrange(2)
        hits = sized_slice(rng, tables, lanes, tol, (rng.randrange(1, limit + 1), rng.randrange(1, limit + 1), 1),
                           {"near": 0.5, "face": 0.5})
        tile_slices.append(TileSlice(number, tol, hits))
    return tile_slices


def tile_full(tables, lanes):
    rng = random.Random(13)
    limit = segment_limit(lanes)
    chunks = -(-limit // lanes)
    last_lanes = limit - (chunks - 1) * lanes
    tile_slices = []
    numbers = slice_numbers(rng, 6)

    # U-chunk boundary bursts of up to 2L records
    for number, tol, a in ((numbers[0], 0, 1), (numbers[1], 1, 0)):
        size = lanes
        bursts = [
            Burst(HIGH, a, chunks - 1, list(range(MAX_HITS - min(size, last_lanes), MAX_HITS))),
            Burst(LOW, a + 1, 0, list(range(size))),
        ]
        hits = build_slice(rng, tables, lanes, tol, limit, limit, MAX_HITS, bursts, DENSE_MIX)
        tile_slices.append(TileSlice(number, tol, hits))

    # last pass and first pass bursts
    size = min(lanes, last_lanes)
    bursts = [
        Burst(LOW, 0, 0, list(range(size))),
        Burst(HIGH, chunks - 1, chunks - 1, list(range(MAX_HITS - size, MAX_HITS))),
    ]
    hits = build_slice(rng, tables, lanes, 0, limit, limit, MAX_HITS, bursts, DENSE_MIX)
    tile_slices.append(TileSlice(numbers[2], 0, hits))

    for number, tol in ((numbers[3], 0), (numbers[4], 1), (numbers[5], 1)):
        hits = sized_slice(rng, tables, lanes, tol, (limit, limit, MAX_HITS), {"match": 1.0})
        tile_slices.append(TileSlice(number, tol, hits))
    return tile_slices


def tile_latency(tables, lanes):
    rng = random.Random(14)
    tile_slices = []
    numbers = slice_numbers(rng, 14)
    for k, number in enumerate(numbers):
        tol = k % 2
        nu = lanes if k < 6 else rng.randrange(1, lanes + 1)
        nv = lanes if k < 6 else rng.randrange(1, lanes + 1)
        nc = (MAX_HITS, MAX_HITS, 1, 2, 3, 8)[k] if k < 6 else rng.randrange(1, MAX_HITS + 1)
        size = min(nu, nv, nc, lanes)
        if k % 3 == 0:
            start = rng.randrange(nc - size + 1)
            bursts = [Burst(HIGH, 0, 0, list(range(start, start + size)))]
            hits = build_slice(rng, tables, lanes, tol, nu, nv, nc, bursts, DENSE_MIX)
        else:
            hits = sized_slice(rng, tables, lanes, tol, (nu, nv, nc), {"match": 0.9, "near": 0.1})
        tile_slices.append(TileSlice(number, tol, hits))
    return tile_slices


# SAME-HIT PROBES
# The view under test holds one segment every PROBE_STEP coordinates in segment order, so the
# expected sum of a collection hit names one of its segments. The other view holds single-segment
# hits whose odd coordinate gives their chunk, so the sum also names the one pass in which the
# collection hit can cross, at either tolerance. Collection hits of face 1 never cross.
PROBE_STEP = 8
PROBE_SIZES = (1, 2, 3)
PROBE_SIZE_WEIGHTS = (0.4, 0.3, 0.3)
PROBE_DISTANCES = (-2, -1, 1, 2)


def probe_channel(start, size):
    """Channel whose fields are the segments start to start + size - 1 of the view under test."""
    return (0, 64, 127)[size - 1] + start


def partner_channel(chunk):
    """Channel of a hit of the other view in this chunk, after the 189 channels above."""
    return 189 + chunk


def probe_wire(position, chunk):
    return 4 * position + chunk


def make_probe_tables():
    maps = {}
    for view in (U, V):
        words = [0] * 256
        for size in PROBE_SIZES:
            for start in range(MAX_HITS - size + 1):
                fields = [MapField(PROBE_STEP * (start + k), 0) for k in range(size)]
                words[probe_channel(start, size)] = map_word(fields)
        for chunk in range(4):
            words[partner_channel(chunk)] = map_word([MapField(2 * chunk + 1, 0)])
        maps[view] = words
    geometry = [geometry_word(PROBE_STEP * (wire // 4) + 2 * (wire % 4) + 1, 0) for wire in range(256)]
    geometry += [geometry_word((37 * wire) % 1024, 1) for wire in range(256, 512)]
    return Tables(map_u=maps[U], map_v=maps[V], geometry=geometry, dead={U: [], V: []})


@dataclass
class Probe:
    view: int           # view under test
    sizes: list         # segments of each of its hits, in order
    others: int         # single-segment hits of the other view
    targets: list       # per collection hit: (segment, chunk of the other view), or None
    tol: int

    def owners(self):
        """Hit of every segment of the view under test."""
        return [hit for hit, size in enumerate(self.sizes) for _ in range(size)]

    def passes(self, lanes):
        """(chunk of the view under test, chunk of the other view) of every pass, in pass order."""
        own = -(-sum(self.sizes) // lanes)
        other = -(-self.others // lanes)
        if self.view == U:
            return [(a, b) for a in range(own) for b in range(other)]
        return [(b, a) for a in range(other) for b in range(own)]

    def hits(self, rng, lanes):
        own = []
        start = 0
        for size in self.sizes:
            own.append(new_hit(rng, probe_channel(start, size)))
            start += size
        lanes_other = [new_hit(rng, partner_channel(j // lanes)) for j in range(self.others)]
        collection = []
        for target in self.targets:
            if target is None:
                collection.append(new_hit(rng, rng.randrange(256, 260)))
            else:
                collection.append(new_hit(rng, probe_wire(*target)))
        if self.view == U:
            return SliceHits(u=own, v=lanes_other, c=collection)
        return SliceHits(u=lanes_other, v=own, c=collection)


def probe_events(probe, lanes):
    """Replay the greedy order and list what the probes show: for a segment taken and a later test
    of a segment up to two away, whether it shares the hit, was refused or taken as it must be,
    and whether it came in the next cycle of the sweep."""
    owners = probe.owners()
    count = len(owners)
    nc = len(probe.targets)
    free = {}
    for chunk in range(-(-probe.others // lanes)):
        free[chunk] = min(lanes, probe.others - chunk * lanes)
    taken = {}          # segment -> sweep slot of its take
    used = set()
    used_c = set()
    events = set()
    for k, (own_chunk, other_chunk) in enumerate(probe.passes(lanes)):
        for c in range(nc):
            target = probe.targets[c]
            if c in used_c or target is None or target[1] != other_chunk or target[0] // lanes != own_chunk:
                continue
            if free[other_chunk] == 0:
                continue
            slot = k * nc + c
            segment = target[0]
            crossed = owners[segment] not in used
            for before, before_slot in taken.items():
                distance = segment - before
                if distance not in PROBE_DISTANCES:
                    continue
                shared = owners[before] == owners[segment]
                if shared != crossed:
                    timing = "next" if slot == before_slot + 1 else "later"
                    events.add((probe.view, before, distance, shared, timing))
            if crossed:
                used.add(owners[segment])
                used_c.add(c)
                free[other_chunk] -= 1
                taken[segment] = slot
                events.add(("index", c))
                if segment == count - 1:
                    events.add((probe.view, "last", count))
    return events


def probe_goals(lanes):
    """Every event that probe slices can show."""
    limit = segment_limit(lanes)
    goals = set()
    for view in (U, V):
        for count in range(1, limit + 1):
            goals.add((view, "last", count))
        for segment in range(limit):
            for distance in PROBE_DISTANCES:
                other = segment + distance
                if not 0 <= other < limit:
                    continue
                cross = other // lanes - segment // lanes
                for shared in (False, True):
                    goals.add((view, segment, distance, shared, "later"))
                    # In the next cycle a U segment can be tested only in its own chunk or the one
                    # above, and a V segment also in the one below when there are two V chunks.
                    if cross == 0 or cross == 1 or (view == V and cross == -1 and other // lanes == 0):
                        goals.add((view, segment, distance, shared, "next"))
    for c in range(MAX_HITS):
        goals.add(("index", c))
    return goals


def probe_layout(rng, count):
    sizes = []
    while sum(sizes) < count:
        size = rng.choices(PROBE_SIZES, weights=PROBE_SIZE_WEIGHTS)[0]
        sizes.append(min(size, count - sum(sizes)))
    return sizes


def build_probe(rng, lanes, view, count, others, tol, covered):
    """Collection hits that take segments of the view under test and then test segments up to
    two away, in the next cycle or later, preferring what is not covered yet."""
    probe = Probe(view, probe_layout(rng, count), others, [], tol)
    owners = probe.owners()
    passes = probe.passes(lanes)
    if not passes:
        return probe
    free = {chunk: min(lanes, others - chunk * lanes) for chunk in range(-(-others // lanes))}
    used = set()
    taken = {}

    def wanted(key):
        return 4.0 if key not in covered else 0.3

    # A segment is worth taking when tests of its neighbours would show something new.
    def promise(segment):
        value = 0.2
        for distance in PROBE_DISTANCES:
            other = segment + distance
            if 0 <= other < count and (owners[other] == owners[segment] or owners[other] not in used):
                shared = owners[other] == owners[segment]
                for timing in ("next", "later"):
                    if (view, segment, distance, shared, timing) not in covered:
                        value += 1.0
        return value

    # Two consecutive passes meet in the sweep: the last collection hit of the first and
    # hit 0 of the second are tested in consecutive cycles.
    hot = rng.randrange(len(passes) - 1) if len(passes) > 1 else None
    active = sorted(set(rng.sample(range(len(passes)), min(len(passes), rng.randrange(2, 7)))))
    if hot is not None:
        active = sorted(set(active) | {hot, hot + 1})
    share = max(3, MAX_HITS // len(active))
    blocks = {}
    last_take = None
    for k in active:
        own_chunk, other_chunk = passes[k]
        low = own_chunk * lanes
        high = min(count, low + lanes)
        attempts = []
        recent = None
        adjacent = False
        if hot is not None and k == hot + 1 and last_take is not None:
            recent, adjacent = last_take, True
        else:
            edge = [s for s in taken if low - 2 <= s < low or high <= s < high + 2]
            if edge and rng.random() < 0.7:
                recent = rng.choice(edge)
        last_take = None
        length = share if k != hot else share - 1
        while len(attempts) < length and free[other_chunk] > 0:
            options = []
            if recent is not None:
                for distance in PROBE_DISTANCES:
                    segment = recent + distance
                    if not low <= segment < high:
                        continue
                    shared = owners[segment] == owners[recent]
                    if not shared and owners[segment] in used:
                        continue
                    key = (view, recent, distance, shared, "next" if adjacent else "later")
                    options.append((segment, wanted(key)))
            if options and rng.random() < 0.85:
                segment = rng.choices([o[0] for o in options], weights=[o[1] for o in options])[0]
            else:
                fresh = [s for s in range(low, high) if owners[s] not in used]
                if not fresh:
                    break
                if count - 1 in fresh and (view, "last", count) not in covered:
                    segment = count - 1
                else:
                    segment = rng.choices(fresh, weights=[promise(s) for s in fresh])[0]
            attempts.append((segment, other_chunk))
            if owners[segment] not in used:
                used.add(owners[segment])
                free[other_chunk] -= 1
                taken[segment] = k
                recent, adjacent = segment, True
            else:
                adjacent = False
            if rng.random() < 0.12 and len(attempts) < length:
                attempts.append(None)
                adjacent = False

        # The last hit of the first hot pass takes a segment next to the chunk of the second.
        if k == hot and free[other_chunk] > 0:
            next_low = passes[hot + 1][0] * lanes
            next_high = min(count, next_low + lanes)
            fresh = [s for s in range(low, high) if owners[s] not in used]
            near = [s for s in fresh if next_low - 2 <= s < next_high + 2]
            if fresh:
                segment = rng.choice(near or fresh)
                attempts.append((segment, other_chunk))
                used.add(owners[segment])
                free[other_chunk] -= 1
                taken[segment] = k
                last_take = segment
        blocks[k] = attempts

    # Blocks in pass order, turned so that the second hot pass holds hit 0 and the first the last hit
    order = list(active)
    if hot is not None:
        turn = order.index(hot + 1)
        order = order[turn:] + order[:turn]
    for k in order:
        probe.targets.extend(blocks[k])
    probe.targets = probe.targets[:MAX_HITS]
    return probe


def fold_events(events, lanes):
    """Events by lane and without their timing, for the few probe slices that one tile of the top gets."""
    folded = set()
    for event in events:
        if event[0] in (U, V) and event[1] != "last":
            event = (event[0], event[1] % lanes) + event[2:4]
        folded.add(event)
    return folded


def unfold_events(events, lanes):
    unfolded = set()
    for event in events:
        if event[0] in (U, V) and event[1] != "last":
            for chunk in range(4):
                for timing in ("next", "later"):
                    unfolded.add((event[0], event[1] + chunk * lanes) + event[2:] + (timing,))
        else:
            unfolded.add(event)
    return unfolded


def best_probe(rng, lanes, view, count, tol, covered, goals, tries=8, folded=False):
    """The probe slice, of several drawn, that adds the most events not covered yet; its events are
    added to covered. With count None the view under test has more than one chunk, and with folded
    set it has segments in every chunk."""
    limit = segment_limit(lanes)
    best = None
    known = unfold_events(covered, lanes) if folded else covered
    shortest = limit - lanes + 1 if folded else lanes + 1
    for _ in range(tries):
        size = count if count is not None else rng.randrange(shortest, limit + 1)
        others = rng.choice((rng.randrange(1, lanes + 1), rng.randrange(lanes + 1, limit + 1), limit))
        candidate = build_probe(rng, lanes, view, size, others, rng.randrange(2) if tol is None else tol, known)
        events = probe_events(candidate, lanes)
        if folded:
            events = fold_events(events, lanes)
        gain = len((events & goals) - covered)
        if best is None or gain > best[0]:
            best = (gain, candidate, events)
    covered |= best[2] & goals
    return best[1]


def probe_slices(rng, lanes, extra):
    """Probe slices of both views with every segment count, then more while they add events."""
    goals = probe_goals(lanes)
    covered = set()
    probes = []
    for view in (U, V):
        counts = list(range(1, segment_limit(lanes) + 1))
        rng.shuffle(counts)
        for count in counts:
            for _ in range(4):
                probes.append(best_probe(rng, lanes, view, count, None, covered, goals))
                if (view, "last", count) in covered:
                    break
    for k in range(extra):
        probes.append(best_probe(rng, lanes, (U, V)[k % 2], None, None, covered, goals))
    return probes, covered, goals


def tile_links(tables, lanes):
    rng = random.Random(15)
    probe_tables = make_probe_tables()
    probes, covered, goals = probe_slices(rng, lanes, 100)
    numbers = slice_numbers(rng, len(probes))
    tile_slices = []
    for number, probe in zip(numbers, probes):
        tile_slices.append(TileSlice(number, probe.tol, probe.hits(rng, lanes), probe_tables))
    return tile_slices


# TOP STREAMS
@dataclass
class Stream:
    name: str
    purpose: str
    tol: int
    tables: Tables
    events: list = field(default_factory=list)     # (cycle, order, kind, values)
    optional: set = field(default_factory=set)     # slices that a busy slot may drop
    dropped: set = field(default_factory=set)      # slices that must send no record

    def beat(self, cycle, plane, tdata, last=False):
        self.events.append((cycle, 1 + plane, "beat", (plane, tdata, int(last))))

    def hit(self, cycle, plane, number, hit):
        self.beat(cycle, plane, encode_beat(hit.charge, hit.channel, 4 * number + hit.tick))

    def trailer(self, cycle, plane, number, charge=0, channel=0):
        self.beat(cycle, plane, encode_beat(charge, channel, 4 * number + 3), last=True)

    def control(self, cycle, code):
        # A control event sits before every beat of its cycle.
        self.events.append((cycle, 0, "control", (code,)))

    def deadline(self, cycle, number):
        """The end record of slice number must have been taken by this cycle."""
        self.events.append((cycle, 4, "deadline", (number,)))

    def ordered(self):
        return sorted(self.events, key=lambda event: (event[0], event[1]))

    def place(self, plane, number, hits, cycles):
        assert len(hits) == len(cycles)
        for hit, cycle in zip(hits, cycles):
            self.hit(cycle, plane, number, hit)


def check_stream(stream):
    """The sender rules: one beat per plane and cycle, trailers of successive slices 280 cycles apart."""
    taken = set()
    last_trailer = {}
    arming = {U: None, V: None, C: None}
    for cycle, _, kind, values in stream.ordered():
        # Beats are discarded while RUN is low, and the arming rule starts again when it rises.
        if kind == "control" and values[0] == 7:
            arming = {U: False, V: False, C: False}
        elif kind == "control" and values[0] in (1, 3, 4, 6, 8):
            arming = {U: None, V: None, C: None}
        if kind != "beat":
            continue
        plane, tdata, last = values
        assert (cycle, plane) not in taken, f"{stream.name}: two beats on plane {plane} in cycle {cycle}"
        taken.add((cycle, plane))

        # A plane that arms on a trailer gets a hit of the next slice straight after it, so
        # the case holds whether or not a trailer seen first while arming closes its slice.
        number = (tdata >> 21) & 0x7FF
        if arming[plane] is None:
            arming[plane] = number if last else False
        elif arming[plane] is not False:
            assert not last and number == (arming[plane] + 1) % 2048, f"{stream.name}: plane {plane} arming"
            arming[plane] = False

        if not last:
            continue
        if plane in last_trailer:
            previous_cycle, previous_number = last_trailer[plane]
            if not is_later(number, previous_number):
                continue
            assert cycle - previous_cycle >= SLICE_CYCLES, f"{stream.name}: trailers {cycle - previous_cycle} apart"
        last_trailer[plane] = (cycle, number)


def load_tables(model, tables):
    for channel in range(256):
        model.write_map(U, channel, tables.map_u[channel])
        model.write_map(V, channel, tables.map_v[channel])
    for wire in range(512):
        model.write_geometry(wire, tables.geometry[wire])


def run_stream(stream, lanes):
    """Drive the model with a stream, as the top bench drives the block."""
    model = AkaroaModel(lanes)
    load_tables(model, stream.tables)
    model.write_ctrl(run=False, tol=stream.tol)
    model.write_ctrl(run=True, tol=stream.tol)
    for _, _, kind, values in stream.ordered():
        if kind == "beat":
            model.beat(*values)
            continue
        if kind == "deadline":
            continue
        code = values[0]
        if code in (1, 6):
            model.reset()
            load_tables(model, stream.tables)
            model.write_ctrl(run=False, tol=stream.tol)
            model.write_ctrl(run=True, tol=stream.tol)
        elif code == 2:
            model.preset()
        elif code in (3, 4):
            model.write_ctrl(run=False, tol=stream.tol)
            model.write_ctrl(run=True, tol=stream.tol)
        elif code in TIMED_CODES:
            model.write_ctrl(run=code == 8, tol=stream.tol)
        # Code 5 only holds rec_tready, which changes no result.
    return model


def top_lines(stream, model):
    lines = []
    tables = stream.tables
    for channel in range(256):
        lines.append(line(0x20, channel << 64 | tables.map_u[channel]))
    for channel in range(256):
        lines.append(line(0x21, channel << 64 | tables.map_v[channel]))
    for wire in range(512):
        lines.append(line(0x22, wire << 64 | tables.geometry[wire]))
    lines.append(line(0x23, stream.tol))
    for cycle, _, kind, values in stream.ordered():
        if kind == "beat":
            plane, tdata, last = values
            lines.append(line(0x24, plane << 104 | cycle << 64 | last << 32 | tdata))
        elif kind == "deadline":
            lines.append(line(0x29, cycle << 64 | values[0]))
        elif values[0] in TIMED_CODES:
            lines.append(line(0x25, values[0] << 64 | cycle << 32))
        else:
            lines.append(line(0x25, values[0] << 64))
    for result in model.checked_results():
        lines.extend(line(0x26, record) for record in result.records)
    checked = {result.number for result in model.checked_results()}
    for number in sorted(stream.optional):
        assert number in checked, f"{stream.name}: optional slice {number} is not checked"
        lines.append(line(0x28, number))
    started = {result.number for result in model.results}
    for number in sorted(stream.dropped):
        assert number not in started, f"{stream.name}: dropped slice {number} is started by the model"
        lines.append(line(0x2A, number))
    for _, _, kind, values in stream.ordered():
        if kind == "deadline":
            assert values[0] in checked and values[0] not in stream.optional, \
                f"{stream.name}: deadline of slice {values[0]}, which is not a checked slice that must be processed"
    for address in COUNTER_NAMES:
        lines.append(line(0x27, address << 64 | model.counter(address)))
    lines.append(line(0x00, 0))
    return lines


def spread(rng, count, first, last):
    """count distinct sorted cycles from first to last."""
    return sorted(rng.sample(range(first, last + 1), count))


def block(start, count):
    return list(range(start, start + count))


def leading_trailers(stream, number, cycle=0):
    for plane in (U, V, C):
        stream.trailer(cycle, plane, number)


def place_regular(stream, rng, number, hits, window_start, window_end, trailer_cycles, u_offset=None,
                  v_offset=None):
    """Hits of one slice inside its window, U and V as compact bursts when an offset is given."""
    length = window_end - window_start
    for plane, view_hits, offset in ((U, hits.u, u_offset), (V, hits.v, v_offset)):
        if offset is None:
            cycles = spread(rng, len(view_hits), window_start + 1, window_end - 1)
        else:
            start = window_start + 1 + offset % max(1, length - 1 - len(view_hits))
            cycles = block(start, len(view_hits))
        stream.place(plane, number, view_hits, cycles)
    stream.place(C, number, hits.c, spread(rng, len(hits.c), window_start + 1, window_end - 1))
    for plane in (U, V, C):
        if trailer_cycles[plane] is not None:
            stream.trailer(trailer_cycles[plane], plane, number)


def aligned_bursts(start, lanes, limit):
    """Bursts covering sweep positions start onward, one record per collection hit."""
    chunks = -(-limit // lanes)
    chunk_lanes = [min(lanes, limit - a * lanes) for a in range(chunks)]
    pass_number, first = divmod(start, MAX_HITS)
    a, b = pass_chunks(pass_number, chunks)
    size = min(chunk_lanes[a], chunk_lanes[b])
    bursts = []
    if first + size <= MAX_HITS:
        return [Burst(HIGH, a, b, list(range(first, first + size)))]
    head = MAX_HITS - first
    bursts.append(Burst(HIGH, a, b, list(range(first, MAX_HITS))))
    next_a, next_b = pass_chunks(pass_number + 1, chunks)
    tail = min(size - head, chunk_lanes[next_a] - (head if next_a == a else 0), chunk_lanes[next_b])
    bursts.append(Burst(LOW, next_a, next_b, list(range(tail))))
    return bursts


def boundary_burst_pair(a, lanes, limit):
    chunks = -(-limit // lanes)
    chunk_lanes = [min(lanes, limit - k * lanes) for k in range(chunks)]
    high = min(chunk_lanes[a], chunk_lanes[chunks - 1])
    low = min(chunk_lanes[a + 1], chunk_lanes[0])
    return [
        Burst(HIGH, a, chunks - 1, list(range(MAX_HITS - high, MAX_HITS))),
        Burst(LOW, a + 1, 0, list(range(low))),
    ]


def three_segment_burst(rng, tables, view, limit, used):
    """Hits of one view giving exactly limit segments with as many wrapped three-segment hits as fit."""
    pool = [ch for ch in range(256) if ch not in tables.dead[view] and len(tables.fields(view, ch)) == 3]
    singles = [ch for ch in range(256) if ch not in tables.dead[view] and len(tables.fields(view, ch)) == 1]
    doubles = [ch for ch in range(256) if ch not in tables.dead[view] and len(tables.fields(view, ch)) == 2]
    channels = [pick_channel(rng, pool, used) for _ in range(limit // 3)]
    remainder = limit % 3
    if remainder:
        channels.insert(rng.randrange(len(channels) + 1), pick_channel(rng, singles if remainder == 1 else doubles,
                                                                      used))
    return channels


def top_workload(tables, lanes):
    rng = random.Random(21)
    limit = segment_limit(lanes)
    chunks = -(-limit // lanes)
    stream = Stream(
        "top_workload",
        "Sustained workload: full slices every 280 cycles, segment bursts back to back across slice ends, "
        "and crossings placed so that all four tiles send records together. Expected drop counters are 0.",
        0,
        tables,
    )
    base = 100
    count = 27
    leading_trailers(stream, base - 1)
    trailers = [SLICE_CYCLES * (k + 1) for k in range(count)]
    review_pairs = {8, 20}

    # Tile r runs slice k with k mod 4 = r and starts 280 cycles after tile r - 1,
    # so sweep position g of tile 0 meets position g - 280 r of tile r.
    last_sweep = chunks * chunks * MAX_HITS
    aligned_start = last_sweep - min(lanes, limit - (chunks - 1) * lanes)
    plans = {}
    for k in range(count):
        group = k // 4
        tile = k % 4
        if k in review_pairs or k - 1 in review_pairs:
            plans[k] = "review"
        elif k >= 26 or k in (10, 11):
            plans[k] = "dense"
        elif group % 2 == 0 or tile == 3:
            plans[k] = ("aligned", aligned_start - SLICE_CYCLES * tile)
        else:
            plans[k] = ("boundary", 2 - tile)

    for k in range(count):
        number = base + k
        window_start = trailers[k - 1] if k else 0
        window_end = trailers[k]
        trailer_cycles = {U: window_end, V: window_end, C: window_end}
        plan = plans[k]
        if plan == "review":
            used = set()
            u_hits = [new_hit(rng, ch) for ch in three_segment_burst(rng, tables, U, limit, used)]
            v_hits = [new_hit(rng, ch) for ch in three_segment_burst(rng, tables, V, limit, used)]
            hits = SliceHits(u=u_hits, v=v_hits, c=[])
            slice_input, _ = assemble(hits, tables, lanes)
            index = PairIndex(slice_input.u_segments, slice_input.v_segments, lanes)
            categories = wire_categories(index, stream.tol)
            hits.c = [
                new_hit(rng, rng.choice(categories[draw_category(rng, DENSE_MIX, categories)]))
                for _ in range(MAX_HITS)
            ]
            if k in review_pairs:
                u_cycles = block(window_end - len(u_hits), len(u_hits))
                v_cycles = block(window_end - len(v_hits), len(v_hits))
            else:
                u_cycles = block(window_start + 1, len(u_hits))
                v_cycles = block(window_start + 1, len(v_hits))
            stream.place(U, number, hits.u, u_cycles)
            stream.place(V, number, hits.v, v_cycles)
            stream.place(C, number, hits.c, spread(rng, MAX_HITS, window_start + 1, window_end - 1))
            for plane in (U, V, C):
                stream.trailer(trailer_cycles[plane], plane, number)
            continue

        if plan == "dense":
            hits = sized_slice(rng, tables, lanes, stream.tol, (limit, limit, MAX_HITS), DENSE_MIX)
        elif plan[0] == "aligned":
            bursts = aligned_bursts(plan[1], lanes, limit)
            hits = build_slice(rng, tables, lanes, stream.tol, limit, limit, MAX_HITS, bursts, DENSE_MIX,
                               chunk_edges(lanes))
        else:
            bursts = boundary_burst_pair(plan[1], lanes, limit)
            hits = build_slice(rng, tables, lanes, stream.tol, limit, limit, MAX_HITS, bursts, DENSE_MIX,
                               chunk_edges(lanes))
        check_bursts(hits, tables, lanes, stream.tol, number)
        place_regular(stream, rng, number, hits, window_start, window_end, trailer_cycles,
                      u_offset=37 * k + 11, v_offset=37 * k + 101)
    return stream


def top_overload(tables, lanes):
    rng = random.Random(22)
    limit = segment_limit(lanes)
    stream = Stream(
        "top_overload",
        "Overload: a hit on every beat of every slice on each plane, so the drop counters count every hit "
        "beyond 64 collection hits and beyond the segment limit while the inputs stay ready.",
        1,
        tables,
    )
    base = 300
    leading_trailers(stream, base - 1)
    for k in range(12):
        number = base + k
        window_start = SLICE_CYCLES * k
        hits = SliceHits(
            u=[new_hit(rng, rng.randrange(256)) for _ in range(SLICE_CYCLES - 1)],
            v=[new_hit(rng, rng.randrange(256)) for _ in range(SLICE_CYCLES - 1)],
            c=[],
        )
        slice_input, _ = assemble(hits, tables, lanes)
        index = PairIndex(slice_input.u_segments, slice_input.v_segments, lanes)
        categories = wire_categories(index, stream.tol)
        hits.c = [new_hit(rng, rng.choice(categories[draw_category(rng, DENSE_MIX, categories)]))
                  for _ in range(MAX_HITS)]
        hits.c += [new_hit(rng, rng.randrange(512)) for _ in range(SLICE_CYCLES - 1 - MAX_HITS)]
        cycles = block(window_start + 1, SLICE_CYCLES - 1)
        for plane, view_hits in ((U, hits.u), (V, hits.v), (C, hits.c)):
            stream.place(plane, number, view_hits, cycles)
            stream.trailer(window_start + SLICE_CYCLES, plane, number)
    return stream


def offered_hits(rng, tables, view, segments, extra):
    """Random hits offering at least segments + extra segments."""
    hits = []
    total = 0
    while total < segments + extra:
        channel = rng.randrange(256)
        hits.append(new_hit(rng, channel))
        total += len(tables.fields(view, channel))
    return hits


def channels_with(tables, view, count):
    return [ch for ch in range(256) if ch not in tables.dead[view] and len(tables.fields(view, ch)) == count]


def top_overflow(tables, lanes):
    rng = random.Random(23)
    limit = segment_limit(lanes)
    stream = Stream(
        "top_overflow",
        "Overflow: slices with more than 64 collection hits, more segments than the limit and unmapped "
        "channels, where a later smaller hit still fits after a larger one is dropped.",
        0,
        tables,
    )
    base = 500
    leading_trailers(stream, base - 1)
    for k in range(9):
        number = base + k
        window_start = SLICE_CYCLES * k
        window_end = window_start + SLICE_CYCLES
        if k == 1:
            # fill to limit - 2, then a three-segment hit is dropped and a two-segment one fits
            hits = sized_slice(rng, tables, lanes, stream.tol, (limit - 2, lanes, 64))
            hits.u.append(new_hit(rng, rng.choice(channels_with(tables, U, 3))))
            hits.u.append(new_hit(rng, rng.choice(channels_with(tables, U, 2))))
            hits.u.append(new_hit(rng, rng.choice(channels_with(tables, U, 1))))
            hits.v.insert(3, new_hit(rng, tables.dead[V][0]))
            hits.v.append(new_hit(rng, tables.dead[V][1]))
        elif k == 4:
            hits = sized_slice(rng, tables, lanes, stream.tol, (limit - 1, limit - 1, 64))
            hits.v.append(new_hit(rng, rng.choice(channels_with(tables, V, 2))))
            hits.v.append(new_hit(rng, rng.choice(channels_with(tables, V, 1))))
            hits.u.insert(5, new_hit(rng, tables.dead[U][0]))
            hits.c += [new_hit(rng, rng.randrange(512)) for _ in range(36)]
        elif k == 6:
            hits = sized_slice(rng, tables, lanes, stream.tol, (limit // 2, limit // 2, 40))
        else:
            hits = sized_slice(rng, tables, lanes, stream.tol, (limit, limit, 64))
            extra_hits = (20, 0, 0, 30, 0, 7, 0, 50, 12)[k]
            hits.c += [new_hit(rng, rng.randrange(512)) for _ in range(extra_hits)]
            if k in (0, 3, 7):
                hits.u += offered_hits(rng, tables, U, 0, 10 + 4 * k)
            if k in (0, 5, 7, 8):
                hits.v += offered_hits(rng, tables, V, 0, 6 + 3 * k)
        place_regular(stream, rng, number, hits, window_start, window_end,
                      {U: window_end, V: window_end, C: window_end})
    return stream


def top_tolerance(tables, lanes, tol):
    rng = random.Random(24)
    limit = segment_limit(lanes)
    stream = Stream(
        f"top_tol{tol}",
        f"Tolerance {tol}: the same stream as the other tolerance case, with many pairs at distance 0, 1 "
        "and 2 from the expected sum.",
        tol,
        tables,
    )
    base = 700
    leading_trailers(stream, base - 1)
    for k in range(10):
        number = base + k
        window_start = SLICE_CYCLES * k
        window_end = window_start + SLICE_CYCLES
        counts = (rng.randrange(limit // 3, limit + 1), rng.randrange(limit // 3, limit + 1), rng.randrange(16, 65))
        hits = sized_slice(rng, tables, lanes, 1, counts, DISTANCE_MIX)
        place_regular(stream, rng, number, hits, window_start, window_end,
                      {U: window_end, V: window_end, C: window_end})
    return stream


def moderate_slice(rng, tables, lanes, tol, mix=DEFAULT_MIX):
    limit = segment_limit(lanes)
    counts = (rng.randrange(8, limit + 1), rng.randrange(8, limit + 1), rng.randrange(8, 65))
    return sized_slice(rng, tables, lanes, tol, counts, mix)


def top_reset(tables, lanes):
    rng = random.Random(25)
    limit = segment_limit(lanes)
    stream = Stream(
        "top_reset",
        "rst_n pulses in mid-traffic: first in the middle of a slice, then after the U trailer of a slice and "
        "before its V and collection trailers, which drops one slice; slices after it are exact. Last, RUN "
        "cleared once the tiles are idle, and a reset pulse in test mode while all four tiles sweep full slices.",
        1,
        tables,
    )
    base = 900
    leading_trailers(stream, base - 1)
    lead = 30       # U trailers come this many cycles before the V and collection ones
    for k in range(25):
        number = base + k
        end = SLICE_CYCLES * (k + 1) + 40
        trailer_cycles = {U: end - lead, V: end, C: end}
        start = end - SLICE_CYCLES
        if 15 <= k < 19:
            hits = sized_slice(rng, tables, lanes, stream.tol, (limit, limit, MAX_HITS))
        else:
            hits = moderate_slice(rng, tables, lanes, stream.tol)
        for plane, view_hits in ((U, hits.u), (V, hits.v), (C, hits.c)):
            stop = trailer_cycles[plane]
            first = stop - SLICE_CYCLES + 1
            stream.place(plane, number, view_hits, spread(rng, len(view_hits), first, stop - 1))
            stream.trailer(stop, plane, number)
        if k == 4:
            stream.control(start + SLICE_CYCLES // 2, 1)
        if k == 8:
            stream.control(end - lead + 1, 1)
        if k == 14:
            # RUN is cleared and set again once the tiles are idle, so the slices before are
            # certain and checked. The planes arm on this slice.
            stream.control(start + 1, 3)
        if k == 19:
            # The tile of the last full slice has its first chunks by now, and the first has not
            # finished its 16 passes.
            stream.control(start + 110, 6)
    return stream


def top_runclear(tables, lanes):
    rng = random.Random(26)
    stream = Stream(
        "top_runclear",
        "RUN cleared in mid-traffic with the collection plane ahead of V and V ahead of U, then set again, "
        "so closed slices finish and partly received ones are dropped, with slice numbers wrapping; then "
        "RUN toggled while all planes arm, and while one plane keeps and the others arm.",
        0,
        tables,
    )
    base = 2042
    leading_trailers(stream, base - 1)

    # Each plane's trailers come this many cycles before those of U. RUN falls once after the
    # collection trailer alone and once after the V trailer too, and each plane that has closed the
    # slice has taken a hit of the next one by then.
    lead = {U: 0, V: 40, C: 100}
    clears = {5: 50, 9: 20}     # slice, cycles before the U trailer
    count = 12
    for k in range(count):
        number = (base + k) % 2048
        end = SLICE_CYCLES * (k + 1) + 100
        for plane in (U, V, C):
            hits = moderate_slice(rng, tables, lanes, stream.tol)
            view_hits = (hits.u, hits.v, hits.c)[plane]
            stop = end - lead[plane]
            first = stop - SLICE_CYCLES + 1
            cycles = spread(rng, len(view_hits), first + 1, stop - 1)
            if k - 1 in clears and view_hits:
                cycles = [first] + spread(rng, len(view_hits) - 1, first + 1, stop - 1)
            stream.place(plane, number, view_hits, cycles)
            stream.trailer(stop, plane, number)
        if k in clears:
            stream.control(end - clears[k], 3)

    # ARMING
    # RUN toggles with nothing in flight, so every plane arms again. Each plane then sees hits of one
    # slice, RUN toggles, and its next beats are hits of the slice after, whose first closes nothing.
    number = (base + count) % 2048
    cycle = SLICE_CYCLES * count + 100 + 2000
    stream.control(cycle, 4)
    for plane in (U, V, C):
        stream.place(plane, number, arming_hits(rng, tables, plane, 3), spread(rng, 3, cycle + 10, cycle + 60))
    stream.control(cycle + 70, 4)
    cycle = arming_slices(stream, rng, tables, lanes, (number + 1) % 2048, cycle + 80, 3)

    # Now the collection plane has closed a slice and taken a hit of the next when RUN toggles,
    # while U and V still arm. That slice is dropped.
    number = (number + 4) % 2048
    cycle += 2000
    stream.control(cycle, 4)
    for plane in (U, V):
        stream.place(plane, number, arming_hits(rng, tables, plane, 3), spread(rng, 3, cycle + 10, cycle + 60))
    stream.place(C, number, arming_hits(rng, tables, C, 2), [cycle + 10, cycle + 20])
    stream.trailer(cycle + 40, C, number)
    stream.place(C, (number + 1) % 2048, arming_hits(rng, tables, C, 1), [cycle + 41])
    stream.control(cycle + 70, 4)
    arming_slices(stream, rng, tables, lanes, (number + 1) % 2048, cycle + 80, 3)
    return stream


def arming_hits(rng, tables, plane, count):
    if plane == C:
        return [new_hit(rng, rng.randrange(512)) for _ in range(count)]
    live = [channel for channel in range(256) if channel not in tables.dead[plane]]
    return [new_hit(rng, rng.choice(live)) for _ in range(count)]


def arming_slices(stream, rng, tables, lanes, number, cycle, count):
    """count slices from cycle on, with trailers 280 cycles apart; returns the cycle after them."""
    for k in range(count):
        hits = moderate_slice(rng, tables, lanes, stream.tol)
        window_end = cycle + SLICE_CYCLES * (k + 1)
        place_regular(stream, rng, (number + k) % 2048, hits, window_end - SLICE_CYCLES, window_end,
                      {U: window_end, V: window_end, C: window_end})
    return cycle + SLICE_CYCLES * count


def top_presetn(tables, lanes):
    rng = random.Random(27)
    probe_tables = make_probe_tables()
    stream = Stream(
        "top_presetn",
        "presetn pulsed in the middle of a slice: the solver is not disturbed and every slice is exact. The "
        "slices are same-hit probes for every tile, in tables of their own: segments of one, two and "
        "three-segment hits taken, then their neighbours up to two segments away tested in the next cycle "
        "or later.",
        1,
        probe_tables,
    )
    base = 1300
    count = 48
    unmapped = 255
    leading_trailers(stream, base - 1)
    goals = fold_events(probe_goals(lanes), lanes)
    covered = [set() for _ in range(4)]
    for k in range(count):
        number = base + k
        window_start = SLICE_CYCLES * k
        window_end = window_start + SLICE_CYCLES
        view = (U, V)[(k // 4) % 2]
        probe = best_probe(rng, lanes, view, None, stream.tol, covered[number % 4], goals, tries=16, folded=True)
        hits = probe.hits(rng, lanes)
        if k in (3, 7):
            hits.u.append(new_hit(rng, unmapped))
        place_regular(stream, rng, number, hits, window_start, window_end,
                      {U: window_end, V: window_end, C: window_end})
        if k == 4:
            stream.control(window_start + SLICE_CYCLES // 2, 2)
    return stream


def light_slice(rng, tables, lanes, tol, number, crossings=(3, 6)):
    """A slice with few crossings, so two slices of records and their end records fit a tile's FIFO."""
    while True:
        counts = (rng.randrange(6, 25), rng.randrange(6, 25), rng.randrange(6, 13))
        hits = sized_slice(rng, tables, lanes, tol, counts)
        slice_input, _ = assemble(hits, tables, lanes, number)
        solution = solve_slice(number, tol, slice_input.u_segments, slice_input.v_segments, slice_input.hits, lanes)
        if crossings[0] <= len(solution.crossings) <= crossings[1]:
            return hits


def top_hold(tables, lanes):
    rng = random.Random(29)
    stream = Stream(
        "top_hold",
        "Light slices with rec_tready held low across eight slice starts, twice, so every tile starts a "
        "slice while the records of its previous slice wait, once with each slice number slot waiting.",
        1,
        tables,
    )

    # Slice base + k goes to tile k mod 4. A hold begins before the first of eight starts and ends
    # after the last, and the records drain before the next start needs the tile.
    base = 1600
    holds = {0: 7, 12: 19}
    leading_trailers(stream, base - 1)
    for k in range(24):
        number = base + k
        window_start = SLICE_CYCLES * k
        window_end = window_start + SLICE_CYCLES
        hits = light_slice(rng, tables, lanes, stream.tol, number)
        place_regular(stream, rng, number, hits, window_start, window_end,
                      {U: window_end, V: window_end, C: window_end})
        if k in holds:
            stream.control(window_end - 10, 5)
        if k in holds.values():
            stream.control(window_end + 60, 5)
    return stream


def top_random(tables, lanes):
    rng = random.Random(28)
    stream = Stream(
        "top_random",
        "Small random slices with gaps, skipped slice numbers, lost trailers and late beats of an earlier "
        "slice, with slice numbers wrapping from 2047 to 0.",
        1,
        tables,
    )
    base = 2040
    leading_trailers(stream, base - 1)
    offsets = {U: 0, V: 3, C: 7}
    count = 15
    skipped_all = {5, 11}
    skipped = {U: {3}, V: {9}, C: {7}}
    lost = {U: {2, 8}, V: {6}, C: {12}}
    numbers = [(base + j) % 2048 for j in range(count)]
    taken = {U: {0}, V: {0}, C: {0}}
    first_beat = {}
    for j, number in enumerate(numbers):
        window_start = SLICE_CYCLES * j + 10
        window_end = window_start + SLICE_CYCLES
        hits = sized_slice(rng, tables, lanes, stream.tol,
                           (rng.randrange(0, 16), rng.randrange(0, 16), rng.randrange(0, 24)), DENSE_MIX)
        if j == 4:
            hits.v.insert(1, new_hit(rng, tables.dead[V][2]))
        for plane, view_hits in ((U, hits.u), (V, hits.v), (C, hits.c)):
            if j in skipped_all or j in skipped[plane]:
                continue
            stop = window_end - offsets[plane]
            first = window_start - offsets[plane] + 12
            gap = rng.randrange(first, stop - 40)
            free = [cycle for cycle in range(first, stop) if not gap <= cycle < gap + 40]
            cycles = sorted(rng.sample(free, len(view_hits)))
            stream.place(plane, number, view_hits, cycles)
            taken[plane].update(cycles)
            if j not in lost[plane] or j == count - 1:
                stream.trailer(stop, plane, number, rng.randrange(1024), rng.randrange(512))
                taken[plane].add(stop)
            beats = cycles + ([stop] if stop in taken[plane] else [])
            if beats:
                first_beat[(plane, j)] = min(beats)

    # late beats of the slice before, once the plane has moved on
    for plane in (U, V, C):
        for j in range(1, count):
            if (plane, j) not in first_beat or rng.random() < 0.4:
                continue
            cycle = first_beat[(plane, j)] + 1
            while cycle in taken[plane]:
                cycle += 1
            taken[plane].add(cycle)
            channel = rng.randrange(512 if plane == C else 256)
            stream.hit(cycle, plane, numbers[j - 1], new_hit(rng, channel))

    # a second trailer of a slice that V has closed already
    cycle = first_beat[(V, 8)] + 1
    while cycle in taken[V]:
        cycle += 1
    stream.trailer(cycle, V, numbers[7])
    return stream


# LONG RUNS, LATE CLOSES, RESTARTS AND SKEW
def narrow_tables(tables, seed, live=40, wires=160):
    """The same tables with only some channels of each view mapped and some collection wires used, so
    that a run loads fewer words."""
    rng = random.Random(seed)
    maps = {U: list(tables.map_u), V: list(tables.map_v)}
    dead = {}
    for view in (U, V):
        mapped = [channel for channel in range(256) if channel not in tables.dead[view]]
        kept = set(rng.sample(mapped, live))
        dead[view] = [channel for channel in range(256) if channel not in kept]
        for channel in dead[view]:
            maps[view][channel] = 0
    used_wires = sorted(rng.sample(range(512), wires))
    return Tables(map_u=maps[U], map_v=maps[V], geometry=tables.geometry, dead=dead, wires=used_wires)


def full_slice(rng, tables, lanes, tol):
    limit = segment_limit(lanes)
    return sized_slice(rng, tables, lanes, tol, (limit, limit, MAX_HITS), DENSE_MIX)


def wrapped_slice(rng, tables, lanes, tol):
    """A full slice whose U and V segments come from as many three-segment hits as fit."""
    limit = segment_limit(lanes)
    used = set()
    hits = SliceHits(
        u=[new_hit(rng, channel) for channel in three_segment_burst(rng, tables, U, limit, used)],
        v=[new_hit(rng, channel) for channel in three_segment_burst(rng, tables, V, limit, used)],
        c=[],
    )
    slice_input, _ = assemble(hits, tables, lanes)
    index = PairIndex(slice_input.u_segments, slice_input.v_segments, lanes)
    categories = wire_categories(index, tol, wires=tables.wires)
    hits.c = [new_hit(rng, rng.choice(categories[draw_category(rng, DENSE_MIX, categories)]))
              for _ in range(MAX_HITS)]
    return hits


def crossing_slice(rng, tables, lanes, tol):
    """A full slice of one-segment hits, each U hit paired with a V hit of its own by a collection wire, so
    that most collection hits cross and the records fill a tile's record FIFO early in the sweep."""
    limit = segment_limit(lanes)
    channels = {}
    fields = {}
    for view in (U, V):
        single = [channel for channel, count in view_pool(tables, view, lambda coord: True) if count == 1]
        channels[view] = [rng.choice(single) for _ in range(limit)]
        fields[view] = [tables.fields(view, channel)[0] for channel in channels[view]]
    wires = []
    free_v = list(range(limit))
    for u_field in fields[U]:
        options = [(j, wire) for j in free_v if fields[V][j].face == u_field.face
                   for wire in wires_near(u_field.face, u_field.coord + fields[V][j].coord, tol)]
        if options:
            j, wire = rng.choice(options)
            free_v.remove(j)
            wires.append(wire)
    while len(wires) < MAX_HITS:
        wires.append(rng.choice(wires))
    rng.shuffle(wires)
    return SliceHits(
        u=[new_hit(rng, channel) for channel in channels[U]],
        v=[new_hit(rng, channel) for channel in channels[V]],
        c=[new_hit(rng, wire) for wire in wires],
    )


def small_slice(rng, tables, lanes, tol):
    return sized_slice(rng, tables, lanes, tol, (rng.randrange(4, 13), rng.randrange(4, 13), rng.randrange(4, 13)))


def all_trailers(stream, number, cycle):
    for plane in (U, V, C):
        stream.trailer(cycle, plane, number)


def top_longrun(tables, lanes):
    rng = random.Random(30)
    stream = Stream(
        "top_longrun",
        "Continuous running past 1,025 slices: full slices from the first common slice 531 on and again "
        "from 1549 to 1570, empty slices closed by their trailers between, every slice processed.",
        0,
        narrow_tables(tables, 30),
    )
    count = 1040
    continuous_run(stream, rng, lanes, 531, count, set(range(8)) | set(range(count - 22, count)))
    return stream


def continuous_run(stream, rng, lanes, first, count, full):
    """count slices from first on, one every 280 cycles: the full ones by index, the others closed by
    their trailers alone."""
    leading_trailers(stream, first - 1)
    for k in range(count):
        number = first + k
        window_start = SLICE_CYCLES * k
        window_end = window_start + SLICE_CYCLES
        if k not in full:
            all_trailers(stream, number, window_end)
            continue
        hits = full_slice(rng, stream.tables, lanes, stream.tol)
        place_regular(stream, rng, number, hits, window_start, window_end,
                      {U: window_end, V: window_end, C: window_end}, u_offset=37 * k + 11, v_offset=37 * k + 101)


def top_longrun_stop(tables, lanes):
    rng = random.Random(32)
    stream = Stream(
        "top_longrun_stop",
        "Continuous running from slice 680 to 1719, 1,040 slices, every 64th and the last 23 full and the "
        "others closed by their trailers alone, then RUN cleared once every record has left: no slice is "
        "partly received at the stop, so DROP_SLICE stays 0.",
        0,
        narrow_tables(tables, 32),
    )
    count = 1040
    continuous_run(stream, rng, lanes, 680, count,
                   {k for k in range(count) if k % 64 == 0} | set(range(count - 23, count)))
    stream.control(SLICE_CYCLES * count + 10000, 7)
    return stream


def late_window(stream, rng, number, hits, window_start, window_end, first_cycle):
    """V and collection hits from first_cycle on, U hits packed into the last 64 cycles."""
    for plane, view_hits in ((V, hits.v), (C, hits.c)):
        cycles = [first_cycle] + spread(rng, len(view_hits) - 1, first_cycle + 1, window_end - 1)
        stream.place(plane, number, view_hits, cycles)
    stream.place(U, number, hits.u, spread(rng, len(hits.u), window_end - 64, window_end - 1))


def top_late(tables, lanes):
    rng = random.Random(31)
    stream = Stream(
        "top_late",
        "Slices that close late: U loses the trailer of 81, no plane has a beat of 82, and U closes both "
        "with its beats of 83 just before their trailer. After RUN is cleared and set again, U loses the "
        "trailer of 1240 and has no hit of 1241, so 1240 closes with the trailer of 1241. No slice is lost.",
        1,
        narrow_tables(tables, 31),
    )
    leading_trailers(stream, 75)
    cycle = 0
    for number in range(76, 93):
        window_start = cycle
        window_end = cycle + SLICE_CYCLES
        cycle = window_end
        if number == 82:
            continue
        hits = full_slice(rng, stream.tables, lanes, stream.tol)
        if number == 83:
            late_window(stream, rng, number, hits, window_start, window_end, window_start + 2)
            all_trailers(stream, number, window_end)
            continue
        place_regular(stream, rng, number, hits, window_start, window_end,
                      {U: None if number == 81 else window_end, V: window_end, C: window_end},
                      u_offset=29 * number, v_offset=29 * number + 90)

    # New run from slice 1235
    cycle += 100
    stream.control(cycle, 3)
    cycle += 2000
    leading_trailers(stream, 1234, cycle)
    for number in range(1235, 1253):
        window_start = cycle
        window_end = cycle + SLICE_CYCLES
        cycle = window_end
        hits = full_slice(rng, stream.tables, lanes, stream.tol)
        if number == 1241:
            hits.u = []
        place_regular(stream, rng, number, hits, window_start, window_end,
                      {U: None if number == 1240 else window_end, V: window_end, C: window_end},
                      u_offset=29 * number, v_offset=29 * number + 90)
    return stream


def restart_slice(stream, rng, lanes, number, window_start, window_end, collection_from):
    """A full slice with its U and V hits as a burst just before the trailer, which the segment queues
    take about 45 cycles after the trailer to write."""
    hits = wrapped_slice(rng, stream.tables, lanes, stream.tol)
    for plane, view_hits in ((U, hits.u), (V, hits.v)):
        stream.place(plane, number, view_hits, block(window_end - len(view_hits), len(view_hits)))
    stream.place(C, number, hits.c, spread(rng, len(hits.c), collection_from, window_end - 1))
    all_trailers(stream, number, window_end)


def top_restart(tables, lanes):
    rng = random.Random(32)
    stream = Stream(
        "top_restart",
        "RUN cleared and set again before the old run has stopped: with a closed slice of bank B waiting "
        "for its tile, whose end record must come before the next run's first close, 20 cycles after a "
        "trailer while the segment bursts are still queued, then with the next slice partly received, then "
        "with rec_tready low and two closed slices waiting for their tiles, and once more while those still "
        "wait and a second run has part of a slice. Slices that find their slot busy, or wait for a busy "
        "tile while a plane opens the slice seven after them, may be dropped.",
        0,
        narrow_tables(tables, 32),
    )

    # Beats keep clear of the two CTRL writes, which take about 50 cycles from the trailer's 20th.
    toggle = 20
    quiet = 100

    # Waiting slice of bank B
    # Tile 1 sweeps the full slice 2025 while 2029, whose segments are all written, waits for it across
    # the RUN pulse, so it starts after the write progress has gone void. Its end record must be out
    # before the next run's first close at cycle 2,600, which leaves 1,143 cycles for the end record of
    # each slice after 2025 closes, and 34 for the start of 2029.
    waiting_rng = random.Random(132)
    leading_trailers(stream, 2024)
    restart_slice(stream, waiting_rng, lanes, 2025, 0, SLICE_CYCLES, quiet)
    hits = small_slice(waiting_rng, stream.tables, lanes, stream.tol)
    place_regular(stream, waiting_rng, 2029, hits, SLICE_CYCLES, 2 * SLICE_CYCLES,
                  {U: 2 * SLICE_CYCLES, V: 2 * SLICE_CYCLES, C: 2 * SLICE_CYCLES})
    stream.control(2 * SLICE_CYCLES + toggle, 7)
    stream.control(2 * SLICE_CYCLES + toggle + 1, 8)
    cycle = 2600
    stream.deadline(cycle, 2029)

    number = 2036
    leading_trailers(stream, number - 1, cycle)

    # Nothing of the next slice received
    for k in range(6):
        restart_slice(stream, rng, lanes, number, cycle, cycle + SLICE_CYCLES, cycle + quiet)
        cycle += SLICE_CYCLES
        if k == 1:
            stream.control(cycle + toggle, 7)
            stream.control(cycle + toggle + 1, 8)
        number = (number + 1) % 2048

    # Next slice partly received
    for k in range(6):
        window_start = cycle
        cycle += SLICE_CYCLES
        if k != 2:
            restart_slice(stream, rng, lanes, number, window_start, cycle, window_start + quiet)
            number = (number + 1) % 2048
            continue
        hits = wrapped_slice(rng, stream.tables, lanes, stream.tol)
        for plane, view_hits in ((U, hits.u), (V, hits.v), (C, hits.c)):
            early = 6 if plane == C else 12
            cycles = block(window_start + 1, early) + block(window_start + quiet, len(view_hits) - early)
            stream.place(plane, number, view_hits, cycles)
        all_trailers(stream, number, cycle)
        stream.control(window_start + toggle, 7)
        stream.control(window_start + toggle + 1, 8)
        number = (number + 1) % 2048

    # Two closed slices waiting behind a low rec_tready. The hold also keeps the records of the
    # slices before, so these two may be dropped for a busy slot or a busy tile.
    cycle += 3000
    stream.control(cycle, 5)
    for k in range(6):
        restart_slice(stream, rng, lanes, number, cycle, cycle + SLICE_CYCLES, cycle + 1)
        if k >= 4:
            stream.optional.add(number)
        cycle += SLICE_CYCLES
        number = (number + 1) % 2048
    stream.control(cycle + 200, 7)
    stream.control(cycle + 400, 8)

    # A second run receives part of one slice, and RUN falls and rises again while the first run's
    # slices still wait for their tiles.
    cycle += 450
    leading_trailers(stream, number, cycle)
    number = (number + 1) % 2048
    hits = small_slice(rng, stream.tables, lanes, stream.tol)
    for plane, view_hits in ((U, hits.u[:3]), (V, hits.v[:3]), (C, hits.c[:3])):
        stream.place(plane, number, view_hits, block(cycle + 1, len(view_hits)))
    stream.control(cycle + 100, 7)
    stream.control(cycle + 300, 8)

    # The third run opens one slice number on. Its slices may find the slots of the first run busy.
    number = (number + 1) % 2048
    cycle += 350
    leading_trailers(stream, number, cycle)
    release = cycle + 1000
    for k in range(10):
        number = (number + 1) % 2048
        window_start = cycle
        cycle += SLICE_CYCLES
        hits = small_slice(rng, stream.tables, lanes, stream.tol)
        place_regular(stream, rng, number, hits, window_start, cycle, {U: cycle, V: cycle, C: cycle})
        stream.optional.add(number)
        if window_start < release <= cycle:
            stream.control(release, 5)
    return stream


def top_skew(tables, lanes):
    rng = random.Random(33)
    stream = Stream(
        "top_skew",
        "Full slices every 280 cycles on every plane; the bench delays one plane by the skew it is given, "
        "and every slice must be processed.",
        1,
        narrow_tables(tables, 33),
    )
    regular_slices(stream, rng, lanes, 1540, 32)
    return stream


def top_skew_far(tables, lanes):
    rng = random.Random(35)
    stream = Stream(
        "top_skew_far",
        "Full slices every 280 cycles on every plane, for a plane delayed beyond the interface's bound. Every "
        "slice either gives its records or is dropped for a busy slot or a busy tile.",
        0,
        narrow_tables(tables, 35),
    )
    first = 610
    count = 40
    regular_slices(stream, rng, lanes, first, count)
    stream.optional.update((first + k) % 2048 for k in range(count))
    return stream


def regular_slices(stream, rng, lanes, first, count):
    leading_trailers(stream, first - 1)
    for k in range(count):
        window_start = SLICE_CYCLES * k
        window_end = window_start + SLICE_CYCLES
        hits = full_slice(rng, stream.tables, lanes, stream.tol)
        place_regular(stream, rng, first + k, hits, window_start, window_end,
                      {U: window_end, V: window_end, C: window_end}, u_offset=41 * k + 3, v_offset=41 * k + 77)


def top_burst(tables, lanes):
    rng = random.Random(34)
    stream = Stream(
        "top_burst",
        "Full slices with their U and V hits as a burst right after the previous trailer and the collection "
        "plane 253 to 269 cycles behind, for the delay from a slice's last trailer to its records.",
        0,
        narrow_tables(tables, 34),
    )
    first = 200
    count = 100
    lags = [253 + k % 17 for k in range(count)]

    # The collection lag grows by one a slice, so its trailers are 281 cycles apart. When the lag
    # falls back, the U and V trailers wait 16 cycles more to keep the collection ones 280 apart.
    for plane in (U, V):
        stream.trailer(0, plane, first - 1)
    stream.trailer(lags[0], C, first - 1)
    trailer = 0
    for k in range(count):
        previous = trailer
        trailer += SLICE_CYCLES + (lags[k - 1] - lags[k] if k and lags[k] < lags[k - 1] else 0)
        number = first + k
        hits = full_slice(rng, stream.tables, lanes, stream.tol)
        for plane, view_hits in ((U, hits.u), (V, hits.v)):
            stream.place(plane, number, view_hits, block(previous + 1, len(view_hits)))
            stream.trailer(trailer, plane, number)
        collection_start = previous + (lags[k - 1] if k else lags[0])
        collection_end = trailer + lags[k]
        stream.place(C, number, hits.c, spread(rng, len(hits.c), collection_start + 1, collection_end - 1))
        stream.trailer(collection_end, C, number)
    return stream


def top_jitter(tables, lanes):
    rng = random.Random(14)
    stream = Stream(
        "top_jitter",
        "Full slices whose hits come on every plane as a burst right after the previous trailer, with "
        "trailers 280 cycles apart and now and then up to 39 cycles more. The bench delays one plane by the "
        "skew it is given, and every slice must be processed.",
        0,
        narrow_tables(tables, 37),
    )
    first = 500
    count = 60
    leading_trailers(stream, first - 1)
    trailer = 0
    for k in range(count):
        previous = trailer
        trailer += SLICE_CYCLES
        if rng.random() < 0.25:
            trailer += rng.randrange(1, 40)
        number = first + k
        hits = full_slice(rng, stream.tables, lanes, stream.tol)
        for plane, view_hits in ((U, hits.u), (V, hits.v), (C, hits.c)):
            stream.place(plane, number, view_hits, block(previous + 1, len(view_hits)))
            stream.trailer(trailer, plane, number)
    return stream


# ARMING AND STOPS
def toggle_run(stream, cycle):
    """RUN cleared and set again 20 cycles after a trailer of every plane, with nothing of the next slice
    received. The next trailers come a slice period after the last."""
    stream.control(cycle + 20, 7)
    stream.control(cycle + 21, 8)
    return cycle + SLICE_CYCLES


def top_arming(tables, lanes):
    rng = random.Random(38)
    stream = Stream(
        "top_arming",
        "RUN falls while U and V have closed 100 and hold hits of 101 and the collection plane has not "
        "closed 100, so the next run keeps 101 on the collection plane alone and 101 is counted twice. "
        "Then U arms on a hit of 212 after a hit of 210, and keeps 211 with no hits.",
        0,
        narrow_tables(tables, 38),
    )

    # Slice 101 counted at the stop and again by the next run
    cycle = 0
    leading_trailers(stream, 98, cycle)
    hits = small_slice(rng, stream.tables, lanes, stream.tol)
    place_regular(stream, rng, 99, hits, cycle, cycle + SLICE_CYCLES,
                  {U: cycle + SLICE_CYCLES, V: cycle + SLICE_CYCLES, C: cycle + SLICE_CYCLES})
    cycle += SLICE_CYCLES
    trailer = cycle + SLICE_CYCLES
    hits = small_slice(rng, stream.tables, lanes, stream.tol)
    for plane, view_hits in ((U, hits.u), (V, hits.v)):
        stream.place(plane, 100, view_hits, spread(rng, len(view_hits), cycle + 1, trailer - 1))
        stream.trailer(trailer, plane, 100)
    stream.place(C, 100, hits.c, spread(rng, len(hits.c), cycle + 1, trailer + 29))
    following = small_slice(rng, stream.tables, lanes, stream.tol)
    for plane, view_hits in ((U, following.u), (V, following.v)):
        stream.place(plane, 101, view_hits[:3], block(trailer + 1, 3))
    stream.control(trailer + 40, 7)
    stream.control(trailer + 41, 8)

    restart = trailer + 140
    stream.trailer(restart, C, 100)
    stream.place(C, 101, following.c, spread(rng, len(following.c), restart + 1, restart + SLICE_CYCLES - 1))
    stream.trailer(restart + SLICE_CYCLES, C, 101)
    stream.trailer(trailer + SLICE_CYCLES, U, 101)
    stream.trailer(trailer + SLICE_CYCLES, V, 101)
    end = restart + 2 * SLICE_CYCLES
    hits = small_slice(rng, stream.tables, lanes, stream.tol)
    for plane, view_hits, start in ((U, hits.u, trailer + SLICE_CYCLES), (V, hits.v, trailer + SLICE_CYCLES),
                                    (C, hits.c, restart + SLICE_CYCLES)):
        stream.place(plane, 102, view_hits, spread(rng, len(view_hits), start + 1, end - 1))
    all_trailers(stream, 102, end)

    # U arms on a later hit. Its trailers of 210 and 211 are lost, so its first beat of 210 and its
    # next beat, a hit of 212, are all that it sends of these slices.
    cycle = toggle_run(stream, end)
    seen = small_slice(rng, stream.tables, lanes, stream.tol)
    stream.hit(cycle + 1, U, 210, seen.u[0])
    stream.trailer(cycle, V, 210)
    stream.trailer(cycle, C, 210)
    hits = small_slice(rng, stream.tables, lanes, stream.tol)
    stream.place(V, 211, hits.v, block(cycle + 10, len(hits.v)))
    stream.place(C, 211, hits.c, block(cycle + 10, len(hits.c)))
    stream.trailer(cycle + SLICE_CYCLES, V, 211)
    stream.trailer(cycle + SLICE_CYCLES, C, 211)
    hits = small_slice(rng, stream.tables, lanes, stream.tol)
    for plane, view_hits in ((U, hits.u), (V, hits.v), (C, hits.c)):
        stream.place(plane, 212, view_hits, block(cycle + 2 * SLICE_CYCLES + 20, len(view_hits)))
    all_trailers(stream, 212, cycle + 3 * SLICE_CYCLES)
    return stream


def held_slices(stream, rng, lanes, first, cycle, count, make=full_slice):
    """Full slices closed every 280 cycles while rec_tready is held low, so that the last of them wait
    for their tiles."""
    stream.control(cycle, 5)
    leading_trailers(stream, first - 1, cycle)
    for k in range(count):
        hits = make(rng, stream.tables, lanes, stream.tol)
        window_end = cycle + SLICE_CYCLES
        place_regular(stream, rng, first + k, hits, cycle, window_end, {U: window_end, V: window_end, C: window_end},
                      u_offset=43 * k + 5, v_offset=43 * k + 61)
        cycle = window_end
    return cycle


def top_waiting(tables, lanes):
    rng = random.Random(39)
    stream = Stream(
        "top_waiting",
        "Full slices closed while rec_tready is low, RUN cleared and set again while the last of them wait "
        "for their tiles, with the next run's first trailers 2,400 cycles after rec_tready rises, and then "
        "the same with RUN cleared again before the next run has closed a slice. Every closed slice is "
        "processed or dropped for a busy slot.",
        0,
        narrow_tables(tables, 39),
    )

    # Next run closing late
    last = held_slices(stream, rng, lanes, 500, 0, 10)
    stream.optional.add(509)
    stream.control(last + 200, 7)
    stream.control(last + 400, 8)

    # A lone hit closes nothing while U arms, and only holds the release of rec_tready back until the
    # new run has begun, so that the waiting slices start in it.
    stream.hit(last + 800, U, 512, small_slice(rng, stream.tables, lanes, stream.tol).u[0])
    stream.control(last + 801, 5)

    # The first trailers of the next run are the deadline of the stopped run's slices. Once rec_tready
    # rises, a tile's slice in hand needs at most 1,120 cycles, the waiting slice's end record follows
    # within 1,143 cycles, and the held records leave meanwhile.
    cycle = last + 801 + 2400
    for number in range(500, 509):
        stream.deadline(cycle, number)
    leading_trailers(stream, 520, cycle)
    for number in (521, 522):
        hits = small_slice(rng, stream.tables, lanes, stream.tol)
        place_regular(stream, rng, number, hits, cycle, cycle + SLICE_CYCLES,
                      {U: cycle + SLICE_CYCLES, V: cycle + SLICE_CYCLES, C: cycle + SLICE_CYCLES})
        cycle += SLICE_CYCLES

    # RUN cleared again before the next run's first close
    start = toggle_run(stream, cycle)
    last = held_slices(stream, rng, lanes, 600, start, 10)
    stream.optional.update((608, 609))
    stream.control(last + 200, 7)
    stream.control(last + 400, 8)
    stream.control(last + 600, 7)
    for number in range(612, 615):
        all_trailers(stream, number, start + (number - 599) * SLICE_CYCLES)
    stream.control(start + 15 * SLICE_CYCLES + 1, 5)
    return stream


def run_in_between(stream, rng, lanes, last):
    """RUN cleared 106 cycles after the trailer of 1719 and set in the next access, and a new run that opens
    with a trailer of 1720 and closes 1721 on every plane. Returns the trailer cycle of 1721."""
    stream.control(last + 106, 7)
    stream.control(last + 107, 8)
    cycle = last + SLICE_CYCLES
    leading_trailers(stream, 1720, cycle)
    hits = sized_slice(rng, stream.tables, lanes, stream.tol, (8, 8, 8))
    place_regular(stream, rng, 1721, hits, cycle, cycle + SLICE_CYCLES,
                  {U: cycle + SLICE_CYCLES, V: cycle + SLICE_CYCLES, C: cycle + SLICE_CYCLES})
    return cycle + SLICE_CYCLES


def top_refall(tables, lanes):
    rng = random.Random(40)
    stream = Stream(
        "top_refall",
        "RUN cleared and set again while slice 1719 waits for tile 3 behind a low rec_tready, and cleared "
        "again once the run in between has closed 1721 and 1722 on every plane. All seven slices are "
        "processed and none is counted as dropped.",
        1,
        narrow_tables(tables, 40),
    )
    last = held_slices(stream, rng, lanes, 1715, 0, 5, crossing_slice)
    cycle = run_in_between(stream, rng, lanes, last)
    hits = sized_slice(rng, stream.tables, lanes, stream.tol, (8, 8, 8))
    place_regular(stream, rng, 1722, hits, cycle, cycle + SLICE_CYCLES,
                  {U: cycle + SLICE_CYCLES, V: cycle + SLICE_CYCLES, C: cycle + SLICE_CYCLES})
    cycle += SLICE_CYCLES
    stream.control(cycle + 40, 7)

    # The senders go on while RUN is low. Their trailers of 1723 hold the release of rec_tready back
    # until the second stop has been taken.
    cycle += SLICE_CYCLES
    all_trailers(stream, 1723, cycle)
    stream.control(cycle + 1, 5)
    return stream


def top_refall_partial(tables, lanes):
    rng = random.Random(41)
    stream = Stream(
        "top_refall_partial",
        "RUN cleared and set again while slice 1719 waits for tile 3 behind a low rec_tready, and cleared "
        "again once the run in between has closed 1721 and received part of 1722. 1715 to 1721 are "
        "processed, and 1722 is dropped and counted.",
        1,
        narrow_tables(tables, 41),
    )
    last = held_slices(stream, rng, lanes, 1715, 0, 5, crossing_slice)
    cycle = run_in_between(stream, rng, lanes, last)

    # Four hits of 1722 on every plane before the stop, the rest and the trailers after it
    hits = sized_slice(rng, stream.tables, lanes, stream.tol, (8, 8, 8))
    stop = cycle + 140
    for plane, view_hits in ((U, hits.u), (V, hits.v), (C, hits.c)):
        before, after = view_hits[:4], view_hits[4:]
        stream.place(plane, 1722, before, spread(rng, len(before), cycle + 1, cycle + 100))
        stream.place(plane, 1722, after, spread(rng, len(after), stop + 60, cycle + SLICE_CYCLES - 1))
    stream.control(stop, 7)
    cycle += SLICE_CYCLES
    all_trailers(stream, 1722, cycle)
    stream.control(cycle + 1, 5)
    return stream


def top_behind(tables, lanes):
    rng = random.Random(42)
    stream = Stream(
        "top_behind",
        "RUN cleared and set again while slices 767 to 771 wait behind a low rec_tready, and a new run "
        "numbered 606 slices behind them. Its slices whose slot is held by 767 to 771 at their first beat "
        "may be dropped, and every other slice is processed.",
        1,
        narrow_tables(tables, 42),
    )
    last = held_slices(stream, rng, lanes, 767, 0, 5, crossing_slice)
    stream.control(last + 200, 7)
    stream.control(last + 400, 8)

    # rec_tready rises 1,000 cycles after RUN. Tile 2 may then take up to 1,120 cycles to finish 770,
    # so the first trailers come late enough that 166 no longer waits for it when 173 opens.
    stream.control(last + 1400, 5)
    cycle = last + 700
    leading_trailers(stream, 165, cycle)
    for number in range(166, 176):
        hits = sized_slice(rng, stream.tables, lanes, stream.tol, (10, 10, 10))
        place_regular(stream, rng, number, hits, cycle, cycle + SLICE_CYCLES,
                      {U: cycle + SLICE_CYCLES, V: cycle + SLICE_CYCLES, C: cycle + SLICE_CYCLES})
        cycle += SLICE_CYCLES

    # 767 to 771 hold slots 7 and 0 to 3 until their tiles finish them, after rec_tready rises,
    # which may be after the first beats of 167 to 171.
    stream.optional.update(range(167, 172))
    return stream


def top_refall_third(tables, lanes):
    rng = random.Random(43)
    stream = Stream(
        "top_refall_third",
        "RUN cleared three times while slice 1719 waits for tile 3 behind a low rec_tready. The second run "
        "closes 1722 and is queued. The third closes 1728 and holds part of 1729 when it stops behind two "
        "waiting runs, so 1728 is processed after 1722 and 1729 is dropped and counted. A later run has "
        "empty views in their slots.",
        1,
        narrow_tables(tables, 43),
    )
    last = held_slices(stream, rng, lanes, 1715, 0, 5, crossing_slice)
    stream.control(last + 106, 7)
    stream.control(last + 107, 8)

    # Second run, queued behind the first
    cycle = last + SLICE_CYCLES
    leading_trailers(stream, 1721, cycle)
    hits = sized_slice(rng, stream.tables, lanes, stream.tol, (8, 8, 8))
    place_regular(stream, rng, 1722, hits, cycle, cycle + SLICE_CYCLES,
                  {U: cycle + SLICE_CYCLES, V: cycle + SLICE_CYCLES, C: cycle + SLICE_CYCLES})
    cycle += SLICE_CYCLES
    stream.control(cycle + 40, 7)
    stream.control(cycle + 41, 8)

    # Third run in the free slots 0 and 1
    cycle += SLICE_CYCLES
    leading_trailers(stream, 1727, cycle)
    hits = sized_slice(rng, stream.tables, lanes, stream.tol, (8, 8, 8))
    place_regular(stream, rng, 1728, hits, cycle, cycle + SLICE_CYCLES,
                  {U: cycle + SLICE_CYCLES, V: cycle + SLICE_CYCLES, C: cycle + SLICE_CYCLES})
    cycle += SLICE_CYCLES
    hits = sized_slice(rng, stream.tables, lanes, stream.tol, (8, 8, 8))
    stop = cycle + 140
    for plane, view_hits in ((U, hits.u), (V, hits.v), (C, hits.c)):
        before, after = view_hits[:4], view_hits[4:]
        stream.place(plane, 1729, before, spread(rng, len(before), cycle + 1, cycle + 100))
        stream.place(plane, 1729, after, spread(rng, len(after), stop + 60, cycle + SLICE_CYCLES - 1))
    stream.control(stop, 7)
    stream.dropped.add(1729)
    cycle += SLICE_CYCLES
    all_trailers(stream, 1729, cycle)
    stream.control(cycle + 1, 5)
    stream.control(cycle + 100, 8)

    # The fourth run's first trailers are the deadline of every slice before it, as in top_waiting,
    # so its slots are free. A kept hit rewrites the count of its slot, so 1736 has no hits and 1737
    # only collection hits, which leaves the counts of slots 0 and 1 as 1728 and the stop left them.
    cycle += 1 + 2400
    for number in (1715, 1716, 1717, 1718, 1719, 1722, 1728):
        stream.deadline(cycle, number)
    leading_trailers(stream, 1734, cycle)
    for number in range(1735, 1740):
        if number == 1736:
            hits = SliceHits(u=[], v=[], c=[])
        else:
            hits = sized_slice(rng, stream.tables, lanes, stream.tol, (6, 6, 6))
        if number == 1737:
            hits.u = []
            hits.v = []
        place_regular(stream, rng, number, hits, cycle, cycle + SLICE_CYCLES,
                      {U: cycle + SLICE_CYCLES, V: cycle + SLICE_CYCLES, C: cycle + SLICE_CYCLES})
        cycle += SLICE_CYCLES
    return stream


def top_empty_queued(tables, lanes):
    rng = random.Random(44)
    stream = Stream(
        "top_empty_queued",
        "RUN cleared three times while slice 1719 waits for tile 3 behind a low rec_tready. The second run "
        "arms on trailers of 1720 and stops before it keeps a slice, so it has nothing to start and takes no "
        "place in the queue. The third closes 1722 and 1723 and stops behind the first alone, so 1722 is "
        "processed. 1723 finds slot 3 held by 1715 and may be dropped.",
        1,
        narrow_tables(tables, 44),
    )
    last = held_slices(stream, rng, lanes, 1715, 0, 5, crossing_slice)
    stream.control(last + 106, 7)
    stream.control(last + 107, 8)

    # Second run, with no kept slice
    cycle = last + SLICE_CYCLES
    leading_trailers(stream, 1720, cycle)
    stream.control(cycle + 40, 7)
    stream.control(cycle + 41, 8)

    # Third run
    cycle += SLICE_CYCLES
    leading_trailers(stream, 1721, cycle)
    for number in (1722, 1723):
        hits = sized_slice(rng, stream.tables, lanes, stream.tol, (8, 8, 8))
        place_regular(stream, rng, number, hits, cycle, cycle + SLICE_CYCLES,
                      {U: cycle + SLICE_CYCLES, V: cycle + SLICE_CYCLES, C: cycle + SLICE_CYCLES})
        cycle += SLICE_CYCLES
    stream.optional.add(1723)
    stream.control(cycle + 40, 7)
    cycle += SLICE_CYCLES
    all_trailers(stream, 1724, cycle)
    stream.control(cycle + 1, 5)
    return stream

def zero_sum_tables(seed, live=40, wires=160):
    """Tables in which every mapped U and V channel has one segment at coordinate 0 and every collection
    wire the sum 0, all on face 0, so that each collection hit crosses while free segments last."""
    rng = random.Random(seed)
    word = map_word([MapField(coord=0, face=0)])
    maps = {}
    dead = {}
    for view in (U, V):
        kept = set(rng.sample(range(256), live))
        dead[view] = [channel for channel in range(256) if channel not in kept]
        maps[view] = [word if channel in kept else 0 for channel in range(256)]
    geometry = [geometry_word(0, 0)] * 512
    used_wires = sorted(rng.sample(range(512), wires))
    return Tables(map_u=maps[U], map_v=maps[V], geometry=geometry, dead=dead, wires=used_wires)


def zero_sum_hits(rng, tables, counts):
    """Hits of one slice on the mapped channels and used wires, counts giving U, V and collection hits."""
    mapped = {view: [channel for channel in range(256) if channel not in tables.dead[view]] for view in (U, V)}
    return SliceHits(
        u=[new_hit(rng, rng.choice(mapped[U])) for _ in range(counts[0])],
        v=[new_hit(rng, rng.choice(mapped[V])) for _ in range(counts[1])],
        c=[new_hit(rng, rng.choice(tables.wires)) for _ in range(counts[2])],
    )


def full_zero_sum_slice(rng, tables, lanes, tol):
    limit = segment_limit(lanes)
    return zero_sum_hits(rng, tables, (limit, limit, MAX_HITS))


def top_refall_behind_third(tables, lanes):
    rng = random.Random(46)
    stream = Stream(
        "top_refall_behind_third",
        "RUN cleared three times while 1290 waits for tile 2 behind a low rec_tready. The second run closes "
        "1292 and 1293 in slots 4 and 5 and waits for its tiles. The third run, numbered behind, closes 1283 "
        "in the free slot 3 and 1284 in slot 4 before it stops. 1283 is processed after the earlier runs, and "
        "1284 may be dropped for its busy slot.",
        0,
        zero_sum_tables(46),
    )

    # Full slices 1286 to 1290, 64 crossings each
    last = held_slices(stream, rng, lanes, 1286, 0, 5, full_zero_sum_slice)
    stream.control(last + 178, 7)
    stream.control(last + 179, 8)

    # Second run
    cycle = last + SLICE_CYCLES
    leading_trailers(stream, 1291, cycle)
    for number in (1292, 1293):
        hits = zero_sum_hits(rng, stream.tables, (8, 8, 8))
        place_regular(stream, rng, number, hits, cycle, cycle + SLICE_CYCLES,
                      {U: cycle + SLICE_CYCLES, V: cycle + SLICE_CYCLES, C: cycle + SLICE_CYCLES})
        cycle += SLICE_CYCLES
    stop = cycle + 27
    stream.control(stop, 7)
    stream.control(stop + 1, 8)

    # Third run, numbered behind. Its trailers wait until both CTRL writes have ended, since the bench
    # cannot send a beat during one.
    cycle = stop + 80
    leading_trailers(stream, 1282, cycle)
    for number in (1283, 1284):
        hits = zero_sum_hits(rng, stream.tables, (8, 8, 8))
        place_regular(stream, rng, number, hits, cycle, cycle + SLICE_CYCLES,
                      {U: cycle + SLICE_CYCLES, V: cycle + SLICE_CYCLES, C: cycle + SLICE_CYCLES})
        cycle += SLICE_CYCLES
    stream.optional.add(1284)
    stream.control(cycle + 38, 7)

    # The senders go on while RUN is low. Their trailers of 1285 hold the release of rec_tready back
    # until the third stop has been taken.
    cycle += SLICE_CYCLES
    all_trailers(stream, 1285, cycle)
    stream.control(cycle + 1, 5)
    return stream


def bring_up_stop(stream, rng, lanes, lagging):
    """V arms on a trailer of 1253 and the planes in lagging on trailers of 1251, each sends one to six hits
    of the slice that it keeps, and RUN is cleared 102 cycles after the trailers."""
    hits = small_slice(rng, stream.tables, lanes, stream.tol)
    kept = {U: (1252, hits.u), V: (1254, hits.v), C: (1252, hits.c)}
    for plane in (V, *lagging):
        number, plane_hits = kept[plane]
        stream.trailer(8, plane, number - 1)
        count = min(rng.randrange(1, 7), len(plane_hits))
        stream.place(plane, number, plane_hits[:count], spread(rng, count, 9, 78))
    stream.control(110, 7)
    stream.control(111, 8)


def top_bringup_stop(tables, lanes):
    rng = random.Random(47)
    stream = Stream(
        "top_bringup_stop",
        "RUN cleared during bring-up with V two slices ahead: V keeps 1254, U and the collection plane keep "
        "1252, and each has a few hits of it. The stop counts 1252 and 1254 but not 1253, which no plane has "
        "received. The next run arms with V two slices ahead again and goes on, so 1300 and 1301 are counted "
        "and 1302 to 1305 are processed.",
        0,
        narrow_tables(tables, 47),
    )
    bring_up_stop(stream, rng, lanes, (U, C))

    # V arms two slices ahead and closes every slice 560 cycles before the others
    cycle = 400
    lead = {U: 0, V: 2 * SLICE_CYCLES, C: 0}
    stream.trailer(cycle, U, 1299)
    stream.trailer(cycle, V, 1301)
    stream.trailer(cycle, C, 1299)
    for number in range(1300, 1306):
        hits = small_slice(rng, stream.tables, lanes, stream.tol)
        for plane, plane_hits in ((U, hits.u), (V, hits.v), (C, hits.c)):
            if plane == V and number < 1302:
                continue
            window_end = cycle + SLICE_CYCLES * (number - 1299) - lead[plane]
            stream.place(plane, number, plane_hits, spread(rng, len(plane_hits), window_end - SLICE_CYCLES + 1,
                                                           window_end - 1))
            stream.trailer(window_end, plane, number)
    return stream


def top_bringup_stop_unarmed(tables, lanes):
    rng = random.Random(48)
    stream = Stream(
        "top_bringup_stop_unarmed",
        "RUN cleared during bring-up with the collection plane silent: V keeps 1254 and U 1252, each with a "
        "few hits of it. The stop counts 1252 and 1254 but not 1253. The next run closes 1300 and 1301 on "
        "every plane, and both are processed.",
        0,
        narrow_tables(tables, 48),
    )
    bring_up_stop(stream, rng, lanes, (U,))
    cycle = 400
    leading_trailers(stream, 1299, cycle)
    for number in (1300, 1301):
        hits = small_slice(rng, stream.tables, lanes, stream.tol)
        place_regular(stream, rng, number, hits, cycle, cycle + SLICE_CYCLES,
                      {U: cycle + SLICE_CYCLES, V: cycle + SLICE_CYCLES, C: cycle + SLICE_CYCLES})
        cycle += SLICE_CYCLES
    return stream


# MAIN
def main():
    lanes = read_lanes(PACKAGE_PATH)
    tables = make_tables(100)
    CASE_DIR.mkdir(parents=True, exist_ok=True)
    for stale in CASE_DIR.glob("*.hex"):
        stale.unlink()

    tile_cases = {
        "tile_random": ("Random slices of every size, with empty views, slices without collection hits and "
                        "wrapped hits across chunk boundaries.", tile_random),
        "tile_passes": ("Crossings in the last hits of a pass and the first hits of the next, at V-chunk and "
                        "U-chunk boundaries, and one-hit slices.", tile_passes),
        "tile_full": ("Full slices with dense crossings, including record bursts of up to 2L across a U-chunk "
                      "boundary.", tile_full),
        "tile_latency": ("Slices of one pass (at most L segments per view) with dense crossings, for record "
                         "latency.", tile_latency),
        "tile_links": ("Segments of one, two and three-segment hits taken, then their neighbours up to two "
                       "segments away tested in the next cycle or later, across chunk edges and pass boundaries, "
                       "with every segment count and every collection hit index taking a crossing.", tile_links),
    }
    for name, (purpose, maker) in tile_cases.items():
        lines, totals = tile_lines(maker(tables, lanes), tables, lanes)
        path = write_case(name, header_lines(lanes, purpose) + lines)
        print(f"{path.relative_to(REPO)}: {len(lines) + 2} lines, {totals['slices']} slices, "
              f"{totals['crossings']} crossings, {totals['straddles']} chunk-straddling hits")

    streams = [
        top_workload(tables, lanes),
        top_overload(tables, lanes),
        top_overflow(tables, lanes),
        top_tolerance(tables, lanes, 0),
        top_tolerance(tables, lanes, 1),
        top_reset(tables, lanes),
        top_runclear(tables, lanes),
        top_presetn(tables, lanes),
        top_random(tables, lanes),
        top_hold(tables, lanes),
        top_longrun(tables, lanes),
        top_longrun_stop(tables, lanes),
        top_late(tables, lanes),
        top_restart(tables, lanes),
        top_skew(tables, lanes),
        top_skew_far(tables, lanes),
        top_burst(tables, lanes),
        top_jitter(tables, lanes),
        top_arming(tables, lanes),
        top_waiting(tables, lanes),
        top_refall(tables, lanes),
        top_refall_partial(tables, lanes),
        top_behind(tables, lanes),
        top_refall_third(tables, lanes),
        top_empty_queued(tables, lanes),
        top_refall_behind_third(tables, lanes),
        top_bringup_stop(tables, lanes),
        top_bringup_stop_unarmed(tables, lanes),
    ]
    for stream in streams:
        check_stream(stream)
        model = run_stream(stream, lanes)
        lines = top_lines(stream, model)
        path = write_case(stream.name, header_lines(lanes, stream.purpose) + lines)
        last_cycle = max(event[0] for event in stream.events)
        checked = model.checked_results()
        counters = " ".join(f"{name}={model.counter(address)}" for address, name in COUNTER_NAMES.items())
        print(f"{path.relative_to(REPO)}: {len(lines) + 2} lines, last beat at cycle {last_cycle}, "
              f"{len(checked)} checked slices, {counters}")


if __name__ == "__main__":
    main()
