"""Helicon-GRF test workloads"""

import random
from dataclasses import dataclass, field

REGION_BASE = 0x5A5C300000
REGION_BYTES = 1 << 20
RECORD_BYTES = 16


@dataclass
class Draw:
    indices: list
    size: int = 2
    tile_end: bool = False
    align: int = 0
    draw_id: int = 0
    address: int = 0


@dataclass
class Workload:
    draws: list
    list_base: int = 0
    region_base: int = REGION_BASE
    memory: dict = field(default_factory=dict)
    return_faults: list = field(default_factory=lambda: [0, 0, 0, 0])
    axi_error_beats: int = 0
    dispatch_holds: int = 0


def store(memory, address, data):
    for offset, byte in enumerate(data):
        word, lane = divmod(address + offset, 16)
        memory.setdefault(word, bytearray(16))[lane] = byte


def place(draws, rng, list_offset=0, region_base=REGION_BASE):
    """Lay the tile list and index buffers out in the L2 image."""
    workload = Workload(draws, region_base + list_offset, region_base)
    used_ids = set()
    for draw in draws:
        while draw.draw_id == 0 or draw.draw_id in used_ids:
            draw.draw_id = rng.getrandbits(32)
        used_ids.add(draw.draw_id)

    # Place index buffers after the list, each at its own offset within 64 bytes
    cursor = list_offset + RECORD_BYTES * len(draws) + 64
    for draw in draws:
        assert draw.align % draw.size == 0
        cursor = (cursor + 63) // 64 * 64 + draw.align
        draw.address = cursor
        data = b"".join(index.to_bytes(draw.size, "little") for index in draw.indices)
        store(workload.memory, cursor, data)
        cursor += len(data)
    assert cursor < REGION_BYTES

    # Write the draw records
    for number, draw in enumerate(draws):
        record = (region_base + draw.address)
        record |= len(draw.indices) << 48
        record |= (1 if draw.size == 4 else 0) << 72
        record |= int(draw.tile_end) << 73
        record |= int(number == len(draws) - 1) << 74
        record |= draw.draw_id << 96
        store(workload.memory, list_offset + RECORD_BYTES * number, record.to_bytes(16, "little"))
    return workload


def grid(width, height, base):
    """Triangles of a vertex grid, row by row, two per quad."""
    indices = []
    for row in range(height - 1):
        for column in range(width - 1):
            a = base + row * width + column
            b = a + 1
            c = a + width
            d = c + 1
            indices += [a, b, c, c, b, d]
    return indices


def soup(rng, triangles, pool):
    indices = []
    for _ in range(triangles):
        indices += rng.sample(pool, 3)
    return indices


def index_size(rng, largest):
    if largest > 0xFFFF:
        return 4
    return rng.choice([2, 4])


def mesh_draw(rng, width, height, tile_end=False):
    size = rng.choice([2, 4])
    top = 0xFFFF if size == 2 else 0xFFFFFFFF
    base = rng.randrange(0, top - width * height)
    return Draw(grid(width, height, base), size, tile_end, rng.randrange(0, 64, size))


def random_draw(rng, tile_end=False):
    """A draw of random length whose reuse ranges from all hits to all misses."""
    count = rng.choice([0, 1, 2, 3, 4, 5, 7, 8, 14, 48, 60, 96, 151, 200, 299])
    pool_size = rng.choice([3, 4, 6, 16, 40, 100, 5000])
    size = rng.choice([2, 4])
    top = 0xFFFF if size == 2 else 0xFFFFFFFF
    base = rng.randrange(0, top - pool_size)
    pool = list(range(base, base + pool_size))
    indices = soup(rng, count // 3 + 1, pool)[:count]
    return Draw(indices, size, tile_end, rng.randrange(0, 64, size))


def realistic(rng, tiles, draws_per_tile, sizes):
    draws = []
    for _ in range(tiles):
        for number in range(draws_per_tile):
            width, height = rng.choice(sizes)
            draws.append(mesh_draw(rng, width, height, number == draws_per_tile - 1))
    return draws


def case_hits(rng):
    pool = list(range(0x3000, 0x3000 + 12))
    return place([Draw(soup(rng, 4500, pool), 2, True)], rng)


def case_mix(rng):
    draws = realistic(rng, 3, 5, [(16, 8), (12, 12), (24, 6), (8, 20), (20, 10)])
    draws.insert(4, random_draw(rng))
    draws.insert(9, Draw(soup(rng, 60, list(range(40, 140))), 4, False, 12))
    return place(draws, rng)


def case_random(seed):
    def build(rng):
        rng.seed(seed)
        draws = [random_draw(rng, rng.random() < 0.3) for _ in range(24)]
        draws.insert(7, mesh_draw(rng, 14, 9, True))
        return place(draws, rng)
    return build


def case_reset_a(rng):
    return place(realistic(rng, 3, 4, [(16, 8), (12, 12), (24, 6)]), rng)


def case_reset_b(rng):
    draws = realistic(rng, 2, 2, [(10, 6), (8, 8)])
    draws.insert(1, random_draw(rng))
    return place(draws, rng)


def case_fabric(rng):
    draws = realistic(rng, 3, 4, [(16, 8), (12, 12), (20, 6)])
    draws.insert(5, Draw(soup(rng, 120, list(range(7000, 9000))), 2, False, 30))
    return place(draws, rng)


def case_boundaries(rng):
    draws = []
    counts = [3, 4, 5, 6, 7, 8, 9, 15, 16, 17, 18, 30, 31, 32, 33, 34, 47, 48, 49, 51, 99, 100]

    # Start 16-bit ranges at every 2-byte offset within 64 bytes
    for align in range(0, 64, 2):
        count = counts[align // 2 % len(counts)]
        pool = list(range(0xFFF0, 0x10000)) if align % 8 == 0 else list(range(align, align + 30))
        indices = soup(rng, count // 3 + 1, pool)[:count]
        draws.append(Draw(indices, 2, align % 16 == 14, align))

    # Start 32-bit ranges at every 4-byte offset, with indices that share their low half
    for align in range(0, 64, 4):
        count = counts[(align // 4 + 5) % len(counts)]
        pool = [0xFFFFFFFF, 0xFFFFFFFE, 0, 1, 0x00010000, 0x00010001, 0x80000000, 0x7FFFFFFF]
        pool += [0x00020000 | low for low in range(12)] + list(range(12))
        indices = soup(rng, count // 3 + 1, pool)[:count]
        draws.append(Draw(indices, 4, align % 16 == 12, align))

    # Put short draws among normal ones, some carrying the tile end
    short = [
        Draw([], 2, True), Draw([5], 4), Draw([6, 7], 2, True), Draw([1, 2, 3, 4], 2),
        Draw([1, 2, 3, 4, 5], 4, True), Draw([9, 8, 7, 6], 4, True), Draw([], 4),
        Draw([3, 2, 1, 2, 3], 2, False, 62), Draw([0xFFFF, 0, 1, 2], 2, False, 62),
    ]
    for number, draw in enumerate(short):
        draws.insert(3 + 5 * number, draw)

    # End the list on a skipped draw
    draws.append(Draw([11, 12], 2, True))
    return place(draws, rng)


def case_empty(rng):
    return place([Draw([], 2, True)], rng)


def case_errors(rng):
    draws = [
        mesh_draw(rng, 6, 5),
        Draw([1, 2, 3, 3, 2, 4, 4, 5, 6], 2, True, 6),
        mesh_draw(rng, 5, 4, True),
        Draw([10, 11, 12, 12, 11, 13], 4, False, 8),
        mesh_draw(rng, 4, 6, True),
        Draw(full_batches(0x1000, 12), 4, True, 4),
    ]
    workload = place(draws, rng)

    # Hold dispatch three times, at packets 16, 23 and 30, for beats ahead of the header (DR8)
    workload.return_faults = [3, 3, 3, 3]
    workload.axi_error_beats = 5
    workload.dispatch_holds = 3
    return workload


def full_batches(first, batches):
    """Triangles of new vertices only, which fill a batch every 16 vertices."""
    return list(range(first, first + 48 * batches + 6))


def case_directed(rng):
    draws = []

    # DR5: a draw whose last index is new
    draws.append(Draw([0, 1, 2, 1, 2, 3, 2, 3, 4], 2))

    # DR5: a 32-triangle batch whose last index is new, then hits on it
    indices = [10, 11, 12, 11, 12, 13] * 15 + [10, 13, 12, 10, 11, 14]
    indices += [11, 14, 10, 14, 13, 12, 12, 10, 14]
    draws.append(Draw(indices, 2, True, 2))

    # DR5: a 32-triangle batch that also ends its draw on a new index
    indices = [20, 21, 22, 21, 22, 23] * 15 + [20, 23, 22, 20, 21, 24]
    draws.append(Draw(indices, 4, False, 4))

    # DR11: 16 new vertices at a triangle end, hits, then a miss mid-triangle
    fill = list(range(16)) + [0, 1]
    hits = [5, 6, 7, 8, 9, 10, 0, 5, 9, 1, 0, 15, 2, 3, 4, 15, 14, 13, 0, 1, 2]
    draws.append(Draw(fill + hits + [3, 4, 99, 99, 0, 1, 1, 2, 0], 2, False, 6))

    # Miss at 16 new vertices on the first corner of a triangle
    draws.append(Draw(list(range(15)) + [15, 0, 1, 16, 17, 18, 16, 0, 15], 2, False, 8))

    # Miss at 16 new vertices on the last corner, after the 16th on the first
    draws.append(Draw(list(range(15)) + [15, 0, 16, 16, 15, 0], 4, True, 12))

    # Exactly 16 new vertices at the end of a draw
    draws.append(Draw(list(range(100, 115)) + [115, 100, 101], 2, False, 10))

    # A hit-only batch of one triangle at draw end (DR10)
    draws.append(Draw([30, 31, 32, 31, 32, 30] * 16 + [32, 31, 30], 2, True, 14))

    # Window eviction: reuse vertices from nine and eight batches back
    indices = full_batches(0x20000, 9)
    indices += [0x20000, 0x20010, 0x20010 + 16 * 7, 0x20011, 0x20000, 0x20001]
    draws.append(Draw(indices, 4, True, 16))

    # Every window bank busy across a long draw
    draws.append(Draw(soup(rng, 200, list(range(500, 700))), 2, True, 20))
    return place(draws, rng)


def case_misses(rng):
    draws = []
    for number in range(6):
        pool = list(range(number * 4000, number * 4000 + 3000))
        indices = soup(rng, 120, pool)
        indices += soup(rng, 30, indices[-60:])
        draws.append(Draw(indices, rng.choice([2, 4]), number % 2 == 1, rng.randrange(0, 64, 4)))
    return place(draws, rng)


def case_starve(rng):
    draws = []
    for number in range(12):
        pool = list(range(number * 10, number * 10 + 6))
        triangles = [33, 34, 35, 64, 33, 36][number % 6]
        draws.append(Draw(soup(rng, triangles, pool), 2, number % 3 == 2, (number * 6) % 64))
    return place(draws, rng)


def case_small_a(rng):
    draws = realistic(rng, 2, 3, [(12, 10), (16, 8)])
    return place(draws, rng, 0)


def case_small_b(rng):
    draws = realistic(rng, 1, 3, [(10, 8), (8, 6)])
    return place(draws, rng, 0x40000)


CASES = {
    "hits": case_hits,
    "mix": case_mix,
    "random1": case_random(1),
    "random2": case_random(2),
    "reset_a": case_reset_a,
    "reset_b": case_reset_b,
    "fabric": case_fabric,
    "boundaries": case_boundaries,
    "empty": case_empty,
    "errors": case_errors,
    "directed": case_directed,
    "misses": case_misses,
    "starve": case_starve,
    "small_a": case_small_a,
    "small_b": case_small_b,
}


def build(name):
    rng = random.Random(name)
    return CASES[name](rng)
