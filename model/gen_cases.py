"""Test case generator.

Writes tests/cases/NAME/ for every case below. Every random choice uses its
own fixed seed, so the output is the same on every run.

Port-level cases hold three files of hex lines for $readmemh:

- beats.hex: one input beat a line, 17 digits, tlast then the 64-bit tdata
- expect.hex: one result beat a line, 9 digits, tlast then the 32-bit tdata
- meta.hex: seven 8-digit values: input beats, result beats, CTRL, VIEW,
  framing errors, order errors, bricks completed

The normal pipeline's unit case (normal_unit) holds:

- lists.hex: one list beat a line, 13 digits holding the 51-bit value
  {last, empty, point[9:0], coord[29:0], offset[8:0]}, so offset is bits 8:0
  ({oz, oy, ox}, 3-bit two's complement each), coord bits 38:9 (x, y, z),
  point bits 48:39, empty bit 49 and last bit 50. A list of n >= 1 neighbors
  is n beats with last on the final one; an empty list is one beat with
  empty = 1, last = 1 and offset 0.
- normals.hex: one line a list, 9 digits holding the 33-bit value
  {label[2:0], nz[9:0], ny[9:0], nx[9:0]}, normal fields in two's complement.
- meta.hex: the same seven values, with list beats, lists, the reset CTRL,
  the VIEW used for every list and three zeros.
"""

import argparse
import math
import random
import shutil
import sys
import tempfile
from pathlib import Path

from .engine import CTRL_ORDER, CTRL_RESET, VIEW_RESET, process_brick, run
from .hash_grid import cell_key, home_bucket
from .morton import X_LOWEST, Z_LOWEST, brick_beats, morton, pack_beat, pack_point, sort_points
from . import normal
from .normal import normal_for_list, normal_stages, rne, square as exact_square
from .refine import refine

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
POINTS = 1024

# plane used by the workload, the framing case and the resend case
PLANE_ORIGIN = (200, 300, 150)
PLANE_SLOPE = (0.35, 0.6)

# sphere cap centre and radius
CAP_CENTRE = (511.5, 511.5, 260)
CAP_RADIUS = 40

# box corner, faces at the minimum x, y and z
BOX_CORNER = (600, 200, 400)
BOX_SIZE = 21


# surface bricks
def select(voxels, seed, count=POINTS):
    """Pick `count` distinct voxels with a seeded draw and sort them by Morton code."""
    voxels = sorted(set(voxels))
    assert len(voxels) >= count, f"only {len(voxels)} voxels"
    return sort_points(random.Random(seed).sample(voxels, count))


def plane_voxels():
    x0, y0, z0 = PLANE_ORIGIN
    a, b = PLANE_SLOPE
    return [(x, y, z0 + round(a * (x - x0) + b * (y - y0)))
            for x in range(x0, x0 + 32) for y in range(y0, y0 + 32)]


def plane_brick():
    return select(plane_voxels(), 101)


def cap_brick():
    cx, cy, cz = CAP_CENTRE
    voxels = []
    for x in range(496, 528):
        for y in range(496, 528):
            height = math.sqrt(CAP_RADIUS ** 2 - (x - cx) ** 2 - (y - cy) ** 2)
            voxels.append((x, y, cz + round(height)))
    return select(voxels, 102)


def box_brick():
    x0, y0, z0 = BOX_CORNER
    voxels = []
    for i in range(BOX_SIZE):
        for j in range(BOX_SIZE):
            voxels.append((x0, y0 + i, z0 + j))
            voxels.append((x0 + i, y0, z0 + j))
            voxels.append((x0 + i, y0 + j, z0))
    return select(voxels, 103)


def wave_brick():
    voxels = [(x, y, 850 + round(3 * math.sin(2 * math.pi * x / 24) + 2 * math.cos(2 * math.pi * y / 20)))
              for x in range(480, 512) for y in range(560, 592)]
    return select(voxels, 104)


# 45-degree face and near ties
DIAGONAL_ORIGIN = (300, 400, 600)
TIE_CLUSTERS = 16
TIE_SPACING = 8


def diagonal_voxels():
    """A face of the plane y - x = 100, whose normal has equal x and y components."""
    x0, y0, z0 = DIAGONAL_ORIGIN
    return [(x, y0 + x - x0, z) for x in range(x0, x0 + 32) for z in range(z0, z0 + 32)]


def near_tie(offsets, point, view):
    """True when the two largest normal components differ by at most 1 in size."""
    sizes = sorted((abs(v) for v in normal_for_list(offsets, point, view)[:3]), reverse=True)
    return sizes[0] - sizes[1] <= 1


def coarse_square(matrix):
    """A squaring whose shift is 2 too large when bit 1 of the diagonal's bit length is clear."""
    product = [[sum(matrix[i][m] * matrix[m][k] for m in range(3)) for k in range(3)] for i in range(3)]
    width = max(product[i][i].bit_length() for i in range(3))
    shift = (width | 2) - 16 if width > 16 else 0
    return [[rne(product[i][k], shift) for k in range(3)] for i in range(3)], product, shift


def shift_sensitive(offsets, point, view):
    """True when the coarse squaring gives the list another label."""
    label = normal_for_list(offsets, point, view)[3]
    normal.square = coarse_square
    try:
        coarse_label = normal_for_list(offsets, point, view)[3]
    finally:
        normal.square = exact_square
    return label != coarse_label


def tie_clusters(view):
    """Isolated clusters of 4 to 13 points in a 4 x 4 x 4 block of even origin.

    Each cluster is drawn again until the normal of its first point lies
    within one step of a tie and its label changes with the coarse squaring,
    so the label depends on the exact shift of every squaring. The blocks are
    8 apart, so no cluster sees another one.
    """
    view_xyz = (view & 0x3FF, (view >> 10) & 0x3FF, (view >> 20) & 0x3FF)
    rng = random.Random(112)
    x0, y0, z0 = DIAGONAL_ORIGIN
    points = []
    for n in range(TIE_CLUSTERS):
        base = (x0 + 48 + TIE_SPACING * (n % 4), y0 + TIE_SPACING * (n // 4 % 4), z0 + TIE_SPACING * (n // 16))
        while True:
            size = rng.randint(4, 13)
            block = [(rng.randint(0, 3), rng.randint(0, 3), rng.randint(0, 3)) for _ in range(size)]
            if rng.random() < 0.5:
                block = [(a, a if rng.random() < 0.8 else b, c) for a, b, c in block]
            offsets = [tuple(q[i] - block[0][i] for i in range(3)) for q in block[1:]]
            point = tuple(base[i] + block[0][i] for i in range(3))
            if near_tie(offsets, point, view_xyz) and shift_sensitive(offsets, point, view_xyz):
                break
        points += [tuple(base[i] + q[i] for i in range(3)) for q in block]
    return points


def diagonal_brick(view):
    """Near-tie clusters, and the 45-degree face for the rest of the brick."""
    clusters = tie_clusters(view)
    face = random.Random(113).sample(diagonal_voxels(), POINTS - len(clusters))
    return sort_points(clusters + face)


# isolated clusters
CLUSTERS_CTRL = 0x00006003
KEPT_TIE_ORIGIN = (300, 600, 200)
KEPT_TIE_CLUSTERS = 8
LONE_POINTS = [(100, 900, 800), (160, 900, 820), (900, 100, 100), (960, 100, 120)]
TRIPLE_ORIGIN = (150, 160, 170)
TRIPLE_STRIDE = 3
TRIPLE_SIDE = 7
CELL_CORNERS = [(dx, dy, dz) for dz in (0, 1) for dy in (0, 1) for dx in (0, 1)]


def kept_xy_tie(stages):
    """True for an unflipped normal with nx = -ny < 0 and a smaller z size.

    Its x and y sizes tie, and the lower plane +y must win over -x. Such a
    normal comes from column 1 or 2 of the fifth square, since column 0
    would give a positive x.
    """
    nx, ny, nz = stages["normal"]
    return stages["normal"] == stages["unoriented"] and nx == -ny < 0 and abs(nz) < ny


def kept_tie_decides(points, ctrl, view):
    """True when the cluster's final labels change if its kept ties start on -x."""
    brick = process_brick(points, ctrl, view, check=False)
    view_xyz = (view & 0x3FF, (view >> 10) & 0x3FF, (view >> 20) & 0x3FF)
    initial = list(brick.labels[0])
    for p, neighbors in enumerate(brick.lists):
        offsets = [tuple(points[m][i] - points[p][i] for i in range(3)) for m in neighbors]
        if kept_xy_tie(normal_stages(offsets, points[p], view_xyz)):
            initial[p] = 3
    return refine(initial, brick.normals, brick.lists, ctrl)[-1] != brick.final_labels


def kept_tie_clusters(ctrl, view):
    """Isolated clusters near the plane y = x, in 4 x 4 x 4 blocks 8 apart.

    Each cluster is drawn again until its final labels depend on the
    tie-break of a kept normal with equal x and y sizes. The blocks lie
    where VIEW - p has a positive x and a negative y, so such a normal
    keeps its sign.
    """
    rng = random.Random(114)
    x0, y0, z0 = KEPT_TIE_ORIGIN
    points = []
    for n in range(KEPT_TIE_CLUSTERS):
        base = (x0 + 8 * (n % 4), y0 + 8 * (n // 4), z0)
        for _ in range(10000):
            size = rng.randint(5, 13)
            block = set()
            while len(block) < size:
                x = rng.randint(0, 3)
                y = min(3, max(0, x + rng.choice((0, 0, 0, 1, -1))))
                block.add((x, y, rng.randint(0, 3)))
            cluster = sort_points([tuple(base[i] + q[i] for i in range(3)) for q in block])
            if kept_tie_decides(cluster, ctrl, view):
                break
        else:
            raise RuntimeError(f"no cluster with a deciding kept tie at {base}")
        points += cluster
    return points


def clusters_brick():
    """Kept-tie clusters, lone points, and cells of three points for the rest.

    The three-point cells stand 3 cells apart, so each list holds two
    neighbors and the search hands the normal pipeline a list every few
    cycles. Both slots of the squaring loop are then in flight together.
    A lone point has no neighbors and keeps its label in every pass.
    """
    points = kept_tie_clusters(CLUSTERS_CTRL, VIEW_RESET) + list(LONE_POINTS)
    rng = random.Random(115)
    x0, y0, z0 = TRIPLE_ORIGIN
    cells = (POINTS - len(points)) // 3
    assert cells <= TRIPLE_SIDE ** 3
    for n in range(cells):
        i, j, k = n % TRIPLE_SIDE, n // TRIPLE_SIDE % TRIPLE_SIDE, n // TRIPLE_SIDE ** 2
        key = (x0 + TRIPLE_STRIDE * i, y0 + TRIPLE_STRIDE * j, z0 + TRIPLE_STRIDE * k)
        size = 3 if n < cells - 1 else POINTS - len(points)
        points += [tuple(2 * key[a] + c[a] for a in range(3)) for c in rng.sample(CELL_CORNERS, size)]
    return sort_points(points)


# full tables
def lattice_keys():
    """1,024 cells of a 16 x 8 x 8 block; the hash puts exactly four in every bucket."""
    return [(32 + i, 64 + j, 128 + k) for i in range(16) for j in range(8) for k in range(8)]


def lattice_brick():
    return sort_points([(2 * kx, 2 * ky, 2 * kz) for kx, ky, kz in lattice_keys()])


def release_14_bucket(key):
    """Home bucket of releases 1.0 to 1.4, whose benches read these cases too."""
    kx, ky, kz = key
    rotated_y = ((ky & 0x1F) << 3) | ((ky >> 5) & 0x7)
    rotated_z = ((kz & 0x3) << 6) | ((kz >> 2) & 0x3F)
    high = ((kx >> 8) & 1) << 7 | ((ky >> 8) & 1) << 6 | ((kz >> 8) & 1) << 5
    return (kx & 0xFF) ^ rotated_y ^ rotated_z ^ high


def displaced_lattice_brick():
    """Full table with short probe chains.

    Three lattice cells are replaced by cells whose home buckets lie 3, 2 and 1
    buckets before the freed slot, so the table stays full and D is 3. Each moved
    cell also lies 1 to 3 buckets before its freed slot by release 1.4's bucket
    function, and no two moves share a bucket by either function, so the brick
    keeps short probe chains on the benches of the earlier releases as well.
    """
    keys = set(lattice_keys())
    spares = [(32 + i, 72 + j, 128 + k) for i in range(16) for j in range(8) for k in range(8)]
    by_homes = {}
    for spare in spares:
        by_homes.setdefault((home_bucket(spare), release_14_bucket(spare)), []).append(spare)
    used = [set(), set()]
    for distance in (3, 2, 1):
        for cell in sorted(keys):
            homes = (home_bucket(cell), release_14_bucket(cell))
            found = None
            for earlier in (1, 2, 3):
                target = ((homes[0] - distance) % 256, (homes[1] - earlier) % 256)
                chains = [{(target[0] + step) % 256 for step in range(distance + 1)},
                          {(target[1] + step) % 256 for step in range(earlier + 1)}]
                if by_homes.get(target) and not (chains[0] & used[0]) and not (chains[1] & used[1]):
                    found = by_homes[target][0], chains
                    break
            if found:
                break
        spare, chains = found
        keys.discard(cell)
        keys.add(spare)
        by_homes[(home_bucket(spare), release_14_bucket(spare))].remove(spare)
        used[0] |= chains[0]
        used[1] |= chains[1]
    rng = random.Random(106)
    return sort_points([(2 * kx + rng.randint(0, 1), 2 * ky + rng.randint(0, 1), 2 * kz + rng.randint(0, 1))
                        for kx, ky, kz in sorted(keys)])


# scattered cells
SCATTER_SEEDS = (116, 117)
KEY_SPACE = 512 ** 3


def scatter_brick(seed):
    """1,024 distinct cells drawn uniformly from the whole frame, one point each.

    The 1,024 runs fill every slot of the table, so no bucket has a free
    slot and every lookup reads D + 1 buckets.
    """
    rng = random.Random(seed)
    points = []
    for key in rng.sample(range(KEY_SPACE), POINTS):
        kx, ky, kz = key & 0x1FF, (key >> 9) & 0x1FF, key >> 18
        points.append((2 * kx + rng.randint(0, 1), 2 * ky + rng.randint(0, 1), 2 * kz + rng.randint(0, 1)))
    return sort_points(points)


# special bricks
def duplicate_choice():
    """The repeated point and the key of the full cell of the duplicates brick."""
    plane = sorted(set(plane_voxels()))
    return plane[300], cell_key(plane[600])


def duplicates_brick():
    """16 copies of one point, a full cell plus one duplicate, and plane points."""
    plane = sorted(set(plane_voxels()))
    repeated, full_key = duplicate_choice()
    full_cell = [(2 * full_key[0] + dx, 2 * full_key[1] + dy, 2 * full_key[2] + dz)
                 for dz in (0, 1) for dy in (0, 1) for dx in (0, 1)]
    others = [p for p in plane if p != repeated and cell_key(p) != full_key]
    chosen = random.Random(107).sample(others, POINTS - 16 - 9)
    return sort_points(chosen + [repeated] * 16 + full_cell + [full_cell[5]])


def extremes_brick():
    """Clusters of 128 points in the eight corners of the frame."""
    rng = random.Random(108)
    points = []
    for corner in [(cx, cy, cz) for cz in (0, 1) for cy in (0, 1) for cx in (0, 1)]:
        def coordinate(c, offset):
            return 1023 - offset if c else offset
        block = [(coordinate(corner[0], i), coordinate(corner[1], j), coordinate(corner[2], k))
                 for i in range(6) for j in range(6) for k in range(6)]
        tip = block[0]
        points.append(tip)
        points.extend(rng.sample(block[1:], 127))
    return sort_points(points)


def sparse_brick():
    """One lone point, one lone pair and the rest in eight cells.

    Two pairs of the eight cells touch, the other four stand alone.
    """
    rng = random.Random(109)
    points = [(900, 40, 40), (40, 900, 40), (41, 900, 40)]
    cells = [(100, 100, 100), (101, 100, 100), (200, 150, 100), (200, 151, 101),
             (300, 100, 300), (100, 300, 300), (400, 400, 50), (50, 400, 400)]
    rest = POINTS - len(points)
    for n, (kx, ky, kz) in enumerate(cells):
        share = rest // len(cells) + (1 if n < rest % len(cells) else 0)
        for _ in range(share):
            points.append((2 * kx + rng.randint(0, 1), 2 * ky + rng.randint(0, 1), 2 * kz + rng.randint(0, 1)))
    return sort_points(points)


def plane_cells_brick():
    """1,024 single-point cells around the plane, its own cells first."""
    plane_keys = sorted(set(cell_key(p) for p in plane_brick()))
    x0, y0, z0 = PLANE_ORIGIN
    region = [(kx, ky, kz) for kx in range(x0 // 2, x0 // 2 + 16) for ky in range(y0 // 2, y0 // 2 + 16)
              for kz in range(z0 // 2, z0 // 2 + 16)]
    extra = [k for k in region if k not in set(plane_keys)]
    keys = plane_keys + random.Random(110).sample(extra, POINTS - len(plane_keys))
    return sort_points([(2 * kx + 1, 2 * ky, 2 * kz + 1) for kx, ky, kz in keys])


def junk_beats(count):
    """Beats in falling Morton order, with tlast on the last one only."""
    beats = []
    for n in range(count):
        a = (1023 - n, 1023 - n, 1023 - n)
        b = (n, n, n)
        beats.append((1 if n == count - 1 else 0, pack_beat(a, b)))
    return beats


def swap_across_beats(points, beat):
    """Swap the last point of beat-1 and the first point of `beat` (an order error)."""
    points = list(points)
    first = 2 * beat
    assert morton(*points[first - 1]) < morton(*points[first])
    points[first - 1], points[first] = points[first], points[first - 1]
    return points


def swap_within_beat(points, beat):
    points = list(points)
    first = 2 * beat
    assert morton(*points[first]) < morton(*points[first + 1])
    points[first], points[first + 1] = points[first + 1], points[first]
    return points


# port-level cases: name -> (beats, CTRL, VIEW)
def case_workload():
    beats = []
    for brick in (plane_brick(), cap_brick(), box_brick(), wave_brick()):
        beats += brick_beats(brick)
    return beats, CTRL_RESET, VIEW_RESET


def case_full_table():
    return brick_beats(lattice_brick()) + brick_beats(displaced_lattice_brick()), CTRL_RESET, VIEW_RESET


def case_scatter():
    beats = []
    for seed in SCATTER_SEEDS:
        beats += brick_beats(scatter_brick(seed))
    return beats, CTRL_RESET, VIEW_RESET


def case_duplicates():
    return brick_beats(duplicates_brick()), CTRL_RESET, VIEW_RESET


def case_extremes():
    return brick_beats(extremes_brick()), CTRL_RESET, VIEW_RESET


def case_sparse():
    return brick_beats(sparse_brick()), CTRL_RESET, VIEW_RESET


def case_framing():
    beats = brick_beats(cap_brick(), last_beat=200)
    beats += brick_beats(box_brick(), last_beat=None) + junk_beats(16)
    beats += brick_beats(plane_brick())
    return beats, CTRL_RESET, VIEW_RESET


def case_order():
    wave = wave_brick()
    beats = brick_beats(swap_across_beats(wave, 300))
    beats += brick_beats(swap_within_beat(cap_brick(), 100), last_beat=100)
    beats += brick_beats(wave)
    return beats, CTRL_RESET, VIEW_RESET


def case_resend():
    # The discarded tail beat ends the discard after the missing tlast, so
    # that the resent brick starts on a first beat.
    plane = plane_brick()
    beats = brick_beats(plane, last_beat=None) + junk_beats(1)
    beats += brick_beats(plane)
    beats += brick_beats(plane_cells_brick(), last_beat=400)
    beats += brick_beats(plane)
    return beats, CTRL_RESET, VIEW_RESET


def config_case(ctrl):
    """The box brick, whose edges make every refinement setting give its own result."""
    return lambda: (brick_beats(box_brick()), ctrl, VIEW_RESET)


def case_diagonal():
    return brick_beats(diagonal_brick(VIEW_RESET)), CTRL_RESET, VIEW_RESET


def case_clusters():
    return brick_beats(clusters_brick()), CLUSTERS_CTRL, VIEW_RESET


def case_view_corner():
    return brick_beats(cap_brick()), CTRL_RESET, 0x00000000


# point order
ORDER_CTRL = 0x00006001


def falling_beats(points, order):
    """Beats of a brick at which the order rule of `order` fails."""
    codes = [morton(*p, order) for p in points]
    return [k for k in range(len(points) // 2)
            if codes[2 * k + 1] < codes[2 * k] or (k > 0 and codes[2 * k] < codes[2 * k - 1])]


def order_brick(order):
    """The wave brick in the order of `order`.

    The other convention rejects it at beat 0 and at least once in every
    8 beats, so a check with the wrong setting from any beat on drops it.
    A drop at the first beat shows that the check of that beat already uses
    the setting latched with it.
    """
    points = sort_points(wave_brick(), order)
    other = falling_beats(points, Z_LOWEST if order == X_LOWEST else X_LOWEST)
    assert not falling_beats(points, order) and other[0] == 0
    assert all(b - a <= 8 for a, b in zip(other, other[1:] + [512]))
    return points


def order_case(order, ctrl):
    """The wave brick in one convention, run with one CTRL; one pass keeps the bench short."""
    return lambda: (brick_beats(order_brick(order)), ctrl, VIEW_RESET)


# floors: surface bricks whose height axis is y, as the ground of a scene gives them
FLOOR_ORIGIN = (851, 500, 517)
FLOOR_SEED = 120
FLOOR_RANDOM = 16
FLOOR_SLOPE_MAX = 0.25
FLOOR_CELLS = (300, 420)
LATTICE_ORIGINS = ((64, 100, 192), (128, 150, 320))


def facing(across, height, axis):
    """A point of a surface over two axes, with `height` on `axis`."""
    a, b = across
    return {"x": (height, a, b), "y": (a, height, b), "z": (a, b, height)}[axis]


def sloped_floor(axis="y"):
    """The floor sloping 0.2 and 0.1 voxel per voxel, 316 occupied cells, turned to face `axis`."""
    x0, y0, z0 = FLOOR_ORIGIN
    return sort_points([facing((x0 + u, z0 + v), y0 + (2 * u + v - 43) // 10, axis)
                        for u in range(32) for v in range(32)])


def random_floors():
    """Floors at random places with slopes up to 0.25 on both axes, 300 to 420 cells each."""
    rng = random.Random(FLOOR_SEED)
    floors = []
    while len(floors) < FLOOR_RANDOM:
        x0, y0, z0 = rng.randrange(0, 992), rng.randrange(8, 1016), rng.randrange(0, 992)
        a = rng.uniform(-FLOOR_SLOPE_MAX, FLOOR_SLOPE_MAX)
        b = rng.uniform(-FLOOR_SLOPE_MAX, FLOOR_SLOPE_MAX)
        offset = rng.random()
        points = [(x0 + u, y0 + math.floor(a * u + b * v + offset), z0 + v) for u in range(32) for v in range(32)]
        cells = len({cell_key(p) for p in points})
        if all(0 <= p[1] <= 1023 for p in points) and FLOOR_CELLS[0] <= cells <= FLOOR_CELLS[1]:
            floors.append(sort_points(points))
    return floors


def lattice_floor(origin):
    """One point per cell on a floor, at (2(ox + i), 2oy, 2(oz + k)) with ox and oz multiples of 64."""
    ox, oy, oz = origin
    assert ox % 64 == 0 and oz % 64 == 0
    return sort_points([(2 * (ox + i), 2 * oy, 2 * (oz + k)) for i in range(32) for k in range(32)])


def case_floors():
    bricks = [sloped_floor()] * 3 + [sloped_floor("x"), sloped_floor("z")] + random_floors()
    for brick in bricks:
        assert FLOOR_CELLS[0] <= len({cell_key(p) for p in brick}) <= FLOOR_CELLS[1]
    return [beat for brick in bricks for beat in brick_beats(brick)], CTRL_RESET, VIEW_RESET


def case_floor_lattices():
    return [beat for origin in LATTICE_ORIGINS for beat in brick_beats(lattice_floor(origin))], CTRL_RESET, VIEW_RESET


CASES = {
    "workload": case_workload,
    "full_table": case_full_table,
    "duplicates": case_duplicates,
    "extremes": case_extremes,
    "sparse": case_sparse,
    "framing": case_framing,
    "order": case_order,
    "resend": case_resend,
    "cfg_p0": config_case(0x00006000),
    "cfg_p1": config_case(0x00006001),
    "cfg_p15_w0": config_case(0x0000000F),
    "cfg_w255": config_case(0x0000FF0A),
    "view_corner": case_view_corner,
    "diagonal": case_diagonal,
    "clusters": case_clusters,
    "scatter": case_scatter,
    "order_x": order_case(X_LOWEST, ORDER_CTRL),
    "order_z": order_case(Z_LOWEST, ORDER_CTRL | CTRL_ORDER),
    "order_x_dropped": order_case(X_LOWEST, ORDER_CTRL | CTRL_ORDER),
    "order_z_dropped": order_case(Z_LOWEST, CTRL_RESET),
    "floors": case_floors,
    "floor_lattices": case_floor_lattices,
}


# normal unit lists
NORMAL_UNIT_VIEW = VIEW_RESET
RANDOM_LISTS = 2000


def edge_lists():
    """Hand-picked lists: (offsets, point)."""
    centre = (512, 512, 512)
    lists = [([], (10, 20, 30)), ([], centre), ([(1, 0, 0)], (10, 20, 30)), ([(0, 0, 0)], (1023, 0, 1023)),
             ([(-3, 3, -3)], (0, 0, 0)), ([(0, 0, 0)] * 12, (700, 100, 300))]

    # collinear
    for direction in [(1, 0, 0), (0, 1, 0), (0, 0, 1), (1, 1, 0), (1, -1, 1), (1, 2, 3), (0, 1, -2)]:
        line = [tuple(k * d for d in direction) for k in (-3, -2, -1, 1, 2, 3)
                if all(abs(k * d) <= 3 for d in direction)]
        lists.append((line, (300, 400, 500)))
        lists.append(((line * 4)[:12], (800, 100, 900)))

    # planar, axis-aligned and tilted
    for normal in [(0, 0, 1), (0, 1, 0), (1, 0, 0), (1, 1, 0), (1, 1, 1), (1, -1, 2), (2, 1, -1), (3, 0, 1)]:
        plane = [(x, y, z) for x in range(-3, 4) for y in range(-3, 4) for z in range(-3, 4)
                 if normal[0] * x + normal[1] * y + normal[2] * z == 0 and (x, y, z) != (0, 0, 0)]
        plane.sort(key=lambda o: (o[0] ** 2 + o[1] ** 2 + o[2] ** 2, o))
        for point in [(100, 200, 300), (900, 800, 700), centre]:
            lists.append((plane[:12], point))
        lists.append((plane[-12:], (512, 0, 512)))

    # largest covariance entries
    lists.append(([(3, 3, 3)] * 6 + [(-3, -3, -3)] * 6, (10, 10, 10)))
    lists.append(([(3, -3, 3)] * 6 + [(-3, 3, -3)] * 6, (1000, 10, 10)))
    lists.append(([(3, 0, 0)] * 6 + [(-3, 0, 0)] * 6, (10, 1000, 10)))
    lists.append(([(3, 3, 0), (-3, -3, 0), (3, -3, 0), (-3, 3, 0)] * 3, (10, 10, 1000)))
    lists.append(([(3, 3, 3), (-3, -3, -3), (3, -3, 3), (-3, 3, -3), (3, 3, -3), (-3, -3, 3)] * 2, centre))
    return lists


def brick_lists(points, count, view):
    """The first `count` lists of a real brick."""
    brick = process_brick(points, CTRL_RESET, view)
    lists = []
    for p in range(count):
        offsets = [tuple(points[m][i] - points[p][i] for i in range(3)) for m in brick.lists[p]]
        lists.append((offsets, points[p]))
    return lists


def normal_unit_lists():
    lists = edge_lists()
    lists += brick_lists(box_brick(), 128, NORMAL_UNIT_VIEW)
    lists += brick_lists(cap_brick(), 128, NORMAL_UNIT_VIEW)
    rng = random.Random(111)
    for _ in range(RANDOM_LISTS):
        count = rng.randint(0, 12)
        offsets = [tuple(rng.randint(-3, 3) for _ in range(3)) for _ in range(count)]
        point = tuple(rng.randint(0, 1023) for _ in range(3))
        lists.append((offsets, point))
    return lists


def offset_field(o):
    return (o[0] & 7) | (o[1] & 7) << 3 | (o[2] & 7) << 6


def list_lines(number, offsets, point):
    head = (number & 0x3FF) << 39 | pack_point(*point) << 9
    if not offsets:
        return [f"{1 << 50 | 1 << 49 | head:013x}"]
    lines = []
    for j, o in enumerate(offsets):
        last = 1 if j == len(offsets) - 1 else 0
        lines.append(f"{last << 50 | head | offset_field(o):013x}")
    return lines


def write_normal_unit(folder):
    view = ((NORMAL_UNIT_VIEW & 0x3FF), (NORMAL_UNIT_VIEW >> 10) & 0x3FF, (NORMAL_UNIT_VIEW >> 20) & 0x3FF)
    list_file = []
    normal_file = []
    lists = normal_unit_lists()
    for number, (offsets, point) in enumerate(lists):
        list_file += list_lines(number, offsets, point)
        nx, ny, nz, label = normal_for_list(offsets, point, view)
        word = label << 30 | (nz & 0x3FF) << 20 | (ny & 0x3FF) << 10 | (nx & 0x3FF)
        normal_file.append(f"{word:09x}")
    meta = [len(list_file), len(normal_file), CTRL_RESET, NORMAL_UNIT_VIEW, 0, 0, 0]
    write_lines(folder / "lists.hex", list_file)
    write_lines(folder / "normals.hex", normal_file)
    write_lines(folder / "meta.hex", [f"{v:08x}" for v in meta])
    print(f"normal_unit: {len(lists)} lists, {len(list_file)} list beats")


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def write_case(folder, name):
    beats, ctrl, view = CASES[name]()
    result = run(beats, ctrl, view)
    write_lines(folder / "beats.hex", [f"{tlast:1x}{data:016x}" for tlast, data in beats])
    write_lines(folder / "expect.hex", [f"{tlast:1x}{data:08x}" for tlast, data in result.results])
    meta = [len(beats), len(result.results), ctrl, view,
            result.framing_errors, result.order_errors, len(result.bricks)]
    write_lines(folder / "meta.hex", [f"{v:08x}" for v in meta])
    cells = ", ".join(f"{b.cells} cells D={b.displacement}" for b in result.bricks)
    print(f"{name}: {len(beats)} beats, {len(result.bricks)} bricks ({cells}), "
          f"framing {result.framing_errors}, order {result.order_errors}")
    return result


def generate(out, names=None):
    out.mkdir(parents=True, exist_ok=True)
    for name in names or CASES:
        folder = out / name
        folder.mkdir(exist_ok=True)
        write_case(folder, name)
    if names is None or "normal_unit" in names:
        folder = out / "normal_unit"
        folder.mkdir(exist_ok=True)
        write_normal_unit(folder)


def case_names():
    return list(CASES) + ["normal_unit"]


# Folders of tests/cases that tests write by hand, not the generator; the check leaves them alone
HAND_WRITTEN = {
    "drc_tiles": "the one-rule DRC deck of tests/test_drc_tiles.py",
}


def compare(expected_dir, actual_dir):
    """Return a list of differences between two case folders."""
    problems = []
    if actual_dir.is_dir():
        for folder in sorted(p.name for p in actual_dir.iterdir() if p.is_dir()):
            if folder not in case_names() and folder not in HAND_WRITTEN:
                problems.append(f"{folder}: not written by the generator")
    for name in case_names():
        fresh = expected_dir / name
        committed = actual_dir / name
        fresh_files = sorted(p.name for p in fresh.iterdir())
        committed_files = sorted(p.name for p in committed.iterdir()) if committed.is_dir() else []
        for missing in sorted(set(fresh_files) - set(committed_files)):
            problems.append(f"{name}/{missing}: missing")
        for extra in sorted(set(committed_files) - set(fresh_files)):
            problems.append(f"{name}/{extra}: not written by the generator")
        for file_name in sorted(set(fresh_files) & set(committed_files)):
            new = (fresh / file_name).read_text().splitlines()
            old = (committed / file_name).read_text().splitlines()
            if new == old:
                continue
            line = next((i for i, (a, b) in enumerate(zip(new, old)) if a != b), min(len(new), len(old)))
            problems.append(f"{name}/{file_name}: differs from line {line + 1} "
                            f"({len(old)} lines committed, {len(new)} generated)")
    return problems


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the test cases from the reference model.")
    parser.add_argument("--out", type=Path, default=CASES_DIR, help="case folder (default tests/cases)")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare with --out")
    args = parser.parse_args(argv)

    if not args.check:
        generate(args.out)
        return 0

    scratch = Path(tempfile.mkdtemp(prefix="cases_"))
    try:
        generate(scratch)
        problems = compare(scratch, args.out)
    finally:
        shutil.rmtree(scratch)
    if problems:
        print(f"FAIL: {len(problems)} case files differ from the model in {args.out}:")
        for problem in problems:
            print(f"  {problem}")
        print("Run `python3 -m model.gen_cases` and commit the result if the model change is intended.")
        return 1
    print(f"PASS: every case file in {args.out} matches the model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
