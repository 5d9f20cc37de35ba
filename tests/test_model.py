"""Reference model tests."""

import math
import random
import shutil
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import gen_cases
from model.engine import CTRL_ORDER, CTRL_RESET, VIEW_RESET, order_of, process_brick, run
from model.hash_grid import BUCKETS, SLOTS, build_grid, cell_key, home_bucket, tag_of
from model.loader import Loader
from model.morton import X_LOWEST, Z_LOWEST, brick_beats, morton, pack_beat, sort_points, unpack_point
from model.normal import (TABLE, initial_label, normal_for_list, normal_stages, rne,
                          rsqrt_table, sat511)
from model.refine import refine_pass
from model.search import probe_keys, search

VIEW = unpack_point(VIEW_RESET)

# Normals agree with the float eigenvector within this angle when the five
# squarings contract the second eigenvector by 1e-3 or more. Over 50,000
# planar and 50,000 random lists the worst angles measured were 0.112 and
# 0.138 degrees, which is the 9-bit fraction's own resolution.
CONTRACTION_LIMIT = 1e-3
ANGLE_TOLERANCE = 0.2


# helpers
def contraction(offsets):
    """Float eigenvalues of C, the smallest one's vector and (mu2/mu1)^32 of A."""
    points = np.array(offsets, dtype=float)
    count = len(offsets)
    s1 = points.sum(axis=0)
    c = count * points.T @ points - np.outer(s1, s1)
    values, vectors = np.linalg.eigh(c)
    shift = values.sum() + 1
    return ((shift - values[1]) / (shift - values[0])) ** 32, vectors[:, 0]


def angle(normal, reference):
    v = np.array(normal, dtype=float)
    r = np.array(reference, dtype=float)
    cosine = abs(v @ r) / np.linalg.norm(v) / np.linalg.norm(r)
    return math.degrees(math.acos(min(1.0, cosine)))


def planar_lists(count, seed):
    rng = random.Random(seed)
    cube = [(x, y, z) for x in range(-3, 4) for y in range(-3, 4) for z in range(-3, 4)]
    lists = []
    while len(lists) < count:
        normal = tuple(rng.randint(-3, 3) for _ in range(3))
        if normal == (0, 0, 0):
            continue
        plane = [o for o in cube if o != (0, 0, 0) and sum(a * b for a, b in zip(o, normal)) == 0]
        size = rng.randint(3, 12)
        if len(plane) >= size:
            lists.append((rng.sample(plane, size), normal))
    return lists


def random_lists(count, seed, low=0):
    rng = random.Random(seed)
    return [[tuple(rng.randint(-3, 3) for _ in range(3)) for _ in range(rng.randint(low, 12))]
            for _ in range(count)]


@pytest.fixture(scope="module")
def workload():
    bricks = {
        "plane": gen_cases.plane_brick(),
        "cap": gen_cases.cap_brick(),
        "box": gen_cases.box_brick(),
        "wave": gen_cases.wave_brick(),
    }
    return {name: process_brick(points) for name, points in bricks.items()}


# point coding
@pytest.mark.parametrize("point, code", [
    ((1, 0, 0), 1), ((0, 1, 0), 2), ((0, 0, 1), 4), ((2, 0, 0), 8),
    ((3, 3, 3), 63), ((1023, 1023, 1023), (1 << 30) - 1), ((0, 0, 512), 1 << 29),
])
def test_morton_examples(point, code):
    assert morton(*point) == code
    assert morton(*point, X_LOWEST) == code


@pytest.mark.parametrize("point, code", [
    ((0, 0, 1), 1), ((0, 1, 0), 2), ((1, 0, 0), 4), ((0, 0, 2), 8),
    ((3, 3, 3), 63), ((1023, 1023, 1023), (1 << 30) - 1), ((512, 0, 0), 1 << 29), ((0, 0, 512), 1 << 27),
])
def test_morton_z_lowest_examples(point, code):
    assert morton(*point, Z_LOWEST) == code


def test_z_lowest_swaps_x_and_z():
    rng = random.Random(5)
    for _ in range(2000):
        x, y, z = (rng.randint(0, 1023) for _ in range(3))
        assert morton(x, y, z, Z_LOWEST) == morton(z, y, x)


def test_order_field_of_ctrl():
    assert order_of(CTRL_RESET) == X_LOWEST
    assert order_of(CTRL_RESET | CTRL_ORDER) == Z_LOWEST
    assert order_of(0xFFFEFFFF) == X_LOWEST


# arithmetic helpers
@pytest.mark.parametrize("value, shift, expected", [
    (13, 0, 13), (-13, 0, -13),
    (5, 1, 2), (7, 1, 4), (6, 2, 2), (10, 2, 2), (14, 2, 4),
    (9, 2, 2), (11, 2, 3), (3, 1, 2), (1, 1, 0),
    (-5, 1, -2), (-3, 1, -2), (-7, 1, -4), (-1, 1, 0), (-9, 2, -2), (-11, 2, -3), (-10, 2, -2),
    ((1 << 40) + (1 << 23), 24, (1 << 16)), ((1 << 40) + (3 << 23), 24, (1 << 16) + 2),
])
def test_rne_examples(value, shift, expected):
    assert rne(value, shift) == expected


def test_sat511():
    assert [sat511(v) for v in (-600, -512, -511, 0, 511, 512, 900)] == [-511, -511, -511, 0, 511, 511, 511]


def test_rsqrt_table():
    table = rsqrt_table()
    assert len(table) == 64 and table == TABLE
    assert table[:16] == [0] * 16
    assert table[16] == 64535 and table[63] == 32897
    for i in range(16, 64):
        exact = math.sqrt(2 ** 37 / (2 * i + 1))
        assert abs(table[i] - exact) <= 0.5


# normals
def test_empty_and_single_lists():
    far = (1023, 1023, 1023)
    for offsets in ([], [(1, 0, 0)], [(-3, 2, 1)]):
        assert normal_stages(offsets, (0, 0, 0), far)["unoriented"] == [511, 0, 0]
        assert normal_for_list(offsets, (0, 0, 0), far) == (-511, 0, 0, 3)
        assert normal_for_list(offsets, far, (0, 0, 0)) == (511, 0, 0, 0)


def test_normals_of_planar_lists():
    checked = 0
    worst = 0.0
    for offsets, normal in planar_lists(2000, 7):
        ratio, _ = contraction(offsets)
        if ratio > CONTRACTION_LIMIT:
            continue
        nx, ny, nz, _ = normal_for_list(offsets, (100, 200, 300), VIEW)
        worst = max(worst, angle((nx, ny, nz), normal))
        checked += 1
    print(f"planar lists: {checked} checked, worst angle {worst:.3f} degrees")
    assert checked > 1000
    assert worst <= ANGLE_TOLERANCE


def test_normals_of_random_lists():
    checked = 0
    worst = 0.0
    for offsets in random_lists(3000, 8, low=3):
        ratio, vector = contraction(offsets)
        if ratio > CONTRACTION_LIMIT:
            continue
        nx, ny, nz, _ = normal_for_list(offsets, (700, 300, 100), VIEW)
        worst = max(worst, angle((nx, ny, nz), vector))
        checked += 1
    print(f"random lists: {checked} checked, worst angle {worst:.3f} degrees")
    assert checked > 1000
    assert worst <= ANGLE_TOLERANCE


def test_orientation_and_initial_label():
    rng = random.Random(9)
    for offsets in random_lists(1000, 10):
        point = tuple(rng.randint(0, 1023) for _ in range(3))
        view = tuple(rng.randint(0, 1023) for _ in range(3))
        nx, ny, nz, label = normal_for_list(offsets, point, view)
        assert max(abs(nx), abs(ny), abs(nz)) <= 511
        assert nx * (view[0] - point[0]) + ny * (view[1] - point[1]) + nz * (view[2] - point[2]) <= 0
        components = (nx, ny, nz, -nx, -ny, -nz)
        assert components[label] == max(components)
        assert components.index(max(components)) == label


def test_initial_label_ties():
    assert initial_label(0, 0, 0) == 0
    assert initial_label(300, 300, 0) == 0
    assert initial_label(-300, 0, -300) == 3
    assert initial_label(0, -400, 400) == 2


# hash grid and search
def lookup_agrees(points, displacement=None):
    """Check each occupied cell's bounded lookup against a full scan of the brick."""
    grid, runs = build_grid(points)
    keys = [cell_key(p) for p in points]
    for key in set(keys):
        for probe in probe_keys(key):
            ranges, read = grid.lookup(probe, displacement)
            assert read <= grid.displacement + 1
            found = sorted(i for start, count in ranges for i in range(start, start + count) if keys[i] == probe)
            assert found == [i for i, k in enumerate(keys) if k == probe], f"cell {probe}"
    return grid


def random_cells_brick(seed):
    rng = random.Random(seed)
    keys = set()
    while len(keys) < 1024:
        keys.add(tuple(rng.randint(0, 40) for _ in range(3)))
    return sort_points([(2 * kx + rng.randint(0, 1), 2 * ky, 2 * kz + 1) for kx, ky, kz in keys])


@pytest.mark.parametrize("name", ["lattice", "displaced", "random", "sparse", "duplicates", "extremes"])
def test_bounded_lookup_matches_brute_force(name):
    points = {
        "lattice": gen_cases.lattice_brick,
        "displaced": gen_cases.displaced_lattice_brick,
        "random": lambda: random_cells_brick(12),
        "sparse": gen_cases.sparse_brick,
        "duplicates": gen_cases.duplicates_brick,
        "extremes": gen_cases.extremes_brick,
    }[name]()
    grid = lookup_agrees(points)
    print(f"{name}: D = {grid.displacement}, {grid.used_slots} slots")
    if grid.displacement > 0:
        with pytest.raises(AssertionError):
            lookup_agrees(points, grid.displacement - 1)


def test_aligned_blocks_fill_every_bucket_four_times():
    # every shape of 1,024 cells, at the origin and at an aligned place with high key bits set
    shapes = [(a, b, 10 - a - b) for a in range(10) for b in range(11 - a) if 10 - a - b <= 9]
    for a, b, c in shapes:
        for origin in ((0, 0, 0), tuple((511 >> n) << n for n in (a, b, c))):
            fill = [0] * BUCKETS
            for i in range(1 << a):
                for j in range(1 << b):
                    for k in range(1 << c):
                        fill[home_bucket((origin[0] + i, origin[1] + j, origin[2] + k))] += 1
            assert set(fill) == {SLOTS}, f"block {a}, {b}, {c} at {origin}"


def surface_brick(origin, height, axis):
    """1,024 points of a surface whose height over (u, v) runs along `axis`."""
    points = []
    for u in range(32):
        for v in range(32):
            x, y, z = origin[0] + u, origin[1] + height(u, v), origin[2] + v
            points.append({0: (y, x, z), 1: (x, y, z), 2: (x, z, y)}[axis])
    return sort_points(points)


def probe_work(points):
    """D, bucket reads of the 27 probes of every occupied cell, and ranges of other cells."""
    grid, runs = build_grid(points)
    keys = [cell_key(p) for p in points]
    reads = 0
    foreign = 0
    for key in set(keys):
        for probe in probe_keys(key):
            ranges, read = grid.lookup(probe)
            reads += read
            foreign += sum(1 for start, count in ranges if keys[start] != probe)
    return grid.displacement, reads, foreign


@pytest.mark.parametrize("axis", [0, 1, 2])
def test_floor_brick_spreads_whichever_axis_it_faces(axis):
    # y = 500 + floor((2u + v - 43) / 10), 316 cells; the old bucket function gave D = 16 and
    # 45,584 bucket reads when it faced y
    points = surface_brick((851, 500, 517), lambda u, v: (2 * u + v - 43) // 10, axis)
    cells = len(set(cell_key(p) for p in points))
    displacement, reads, foreign = probe_work(points)
    print(f"axis {axis}: {cells} cells, D = {displacement}, {reads} bucket reads")
    assert cells == 316
    assert displacement <= 1 and reads <= 9000 and foreign == 0


@pytest.mark.parametrize("axis", [0, 1, 2])
def test_random_surfaces_keep_probe_chains_short(axis):
    rng = random.Random(40 + axis)
    tried = 0
    while tried < 20:
        slope = (rng.uniform(-0.25, 0.25), rng.uniform(-0.25, 0.25), rng.random())
        origin = (rng.randrange(992), rng.randrange(16, 992), rng.randrange(992))
        points = surface_brick(origin, lambda u, v: math.floor(slope[0] * u + slope[1] * v + slope[2]), axis)
        if not 300 <= len(set(cell_key(p) for p in points)) <= 420:
            continue
        tried += 1
        displacement, reads, foreign = probe_work(points)
        assert displacement <= 3 and reads <= 12000 and foreign == 0, f"surface at {origin}, slope {slope}"


def test_floor_lattice_keeps_d_at_zero():
    # one point per cell at (2(ox + i), 2oy, 2(oz + k)), i and k from 0 to 31
    for ox, oy, oz in ((0, 0, 0), (128, 250, 320), (448, 511, 448), (64, 17, 192)):
        points = sort_points([(2 * (ox + i), 2 * oy, 2 * (oz + k)) for i in range(32) for k in range(32)])
        grid, runs = build_grid(points)
        assert grid.displacement == 0 and grid.used_slots == 1024


def test_equal_tags_lie_64_cells_apart():
    rng = random.Random(44)
    for _ in range(2000):
        key = tuple(rng.randrange(512) for _ in range(3))
        other = tuple(rng.randrange(512) for _ in range(3))
        moved = tuple((k + 64 * rng.randrange(8)) % 512 for k in key)
        assert tag_of(key) == tag_of(moved)
        assert (tag_of(key) == tag_of(other)) == all((a - b) % 64 == 0 for a, b in zip(key, other))


def test_runs_hold_at_most_eight_points():
    points = gen_cases.duplicates_brick()
    repeated, full_key = gen_cases.duplicate_choice()
    _, runs = build_grid(points)
    counts = {}
    for key, start, count in runs:
        assert 1 <= count <= 8
        assert all(cell_key(points[i]) == key for i in range(start, start + count))
        counts.setdefault(key, []).append(count)
    assert counts[full_key] == [8, 1]
    assert len(counts[cell_key(repeated)]) >= 2 and sum(counts[cell_key(repeated)]) >= 16
    assert points.count(repeated) == 16


def test_cells_arrive_as_one_run_in_both_orders():
    for brick in (gen_cases.wave_brick(), gen_cases.duplicates_brick(), gen_cases.scatter_brick(116)):
        runs = {}
        for order in (X_LOWEST, Z_LOWEST):
            _, order_runs = build_grid(sort_points(brick, order))
            runs[order] = sorted((key, count) for key, _, count in order_runs)
            assert len(set(key for key, _ in runs[order])) == len(set(cell_key(p) for p in brick))
        assert runs[X_LOWEST] == runs[Z_LOWEST]


def test_search_lists():
    points = gen_cases.extremes_brick()
    grid, _ = build_grid(points)
    lists, _ = search(points, grid)
    for p, neighbors in enumerate(lists):
        assert p not in neighbors and len(neighbors) <= 12
        ranked = [(sum((points[m][i] - points[p][i]) ** 2 for i in range(3)), m) for m in neighbors]
        assert ranked == sorted(ranked)
        for m in neighbors:
            assert all(abs(points[m][i] - points[p][i]) <= 3 for i in range(3))


# refinement
def test_refine_pass_rules():
    lists = [[1, 2], [0], [], [0, 1, 2]]
    labels = [2, 0, 1, 5]
    normals = [(0, 0, 511), (511, 0, 0), (0, 511, 0), (100, 100, 0)]
    # keep the normal's plane at weight 0, and label 1 without neighbors
    assert refine_pass(labels, normals, lists, 0) == [2, 0, 1, 0]
    # let one vote outweigh a full component at weight 255
    assert refine_pass(labels, normals, lists, 255)[0] == 0
    assert refine_pass(labels, normals, lists, 255)[3] == 0

    # find the weight at which one vote beats a full +z (16 * 32 > 511 > 16 * 31)
    assert refine_pass([2, 3], [(0, 0, 511), (-511, 0, 0)], [[1], []], 31) == [2, 3]
    assert refine_pass([2, 3], [(0, 0, 511), (-511, 0, 0)], [[1], []], 32) == [3, 3]


# component walk
def walk_holds(labels, lists, emitted):
    """Check every point once, seeds in index order and breadth-first order.

    A point is queued by the first earlier point of its component that lists
    it, so (position of that parent, place in its list) must rise along the
    output.
    """
    assert sorted(q for q, _, _, _ in emitted) == list(range(len(labels)))
    seeds = []
    order = []
    previous = None
    for position, (q, label, component, first) in enumerate(emitted):
        assert label == labels[q]
        if first:
            assert component == len(seeds)
            seeds.append(q)
            start = position
            previous = None
        else:
            assert component == len(seeds) - 1
            assert label == labels[seeds[-1]]
            parent = next(n for n in range(start, position) if q in lists[order[n]])
            rank = (parent, lists[order[parent]].index(q))
            assert previous is None or rank > previous, f"point {q} out of breadth-first order"
            previous = rank
        order.append(q)
    assert seeds == sorted(seeds)
    for q, _, component, _ in emitted:
        assert q >= seeds[component]


def test_walk_properties(workload):
    for brick in workload.values():
        walk_holds(brick.final_labels, brick.lists, brick.emitted)


def test_walk_of_sparse_brick():
    brick = process_brick(gen_cases.sparse_brick())
    walk_holds(brick.final_labels, brick.lists, brick.emitted)
    assert sorted(len(neighbors) for neighbors in brick.lists)[:3] == [0, 1, 1]


# review cases
def faces_keep_one_sign(brick, reference):
    """Every normal has the sign of its reference direction, and no two final labels are opposite."""
    for p, normal in enumerate(brick.normals):
        direction = reference(brick.points[p])
        assert sum(a * b for a, b in zip(normal, direction)) < 0, f"point {p}"
    labels = set(brick.final_labels)
    assert not any(k in labels and k + 3 in labels for k in range(3))


def test_plane_and_cap_get_one_sign(workload):
    a, b = gen_cases.PLANE_SLOPE
    # the view lies above the plane, so every normal points down
    faces_keep_one_sign(workload["plane"], lambda p: (-a, -b, 1))
    centre = gen_cases.CAP_CENTRE
    faces_keep_one_sign(workload["cap"], lambda p: tuple(p[i] - centre[i] for i in range(3)))


def test_box_faces_do_not_wrap(workload):
    brick = workload["box"]
    corner = gen_cases.BOX_CORNER
    interior = 0
    rounded_up = 0
    for p, neighbors in enumerate(brick.lists):
        point = brick.points[p]
        for axis in range(3):
            on_face = point[axis] == corner[axis] and all(brick.points[m][axis] == corner[axis] for m in neighbors)
            if not on_face or len(neighbors) < 3:
                continue
            offsets = [tuple(brick.points[m][i] - point[i] for i in range(3)) for m in neighbors]
            rounded_up += max(abs(v) for v in normal_stages(offsets, point, VIEW)["rounded"]) == 512
            expected = [0, 0, 0]
            expected[axis] = 511 if VIEW[axis] < corner[axis] else -511
            assert list(brick.normals[p]) == expected, f"point {p}"
            interior += 1
    print(f"box: {interior} face points, {rounded_up} rounded to 512 before saturation")
    assert interior > 100 and rounded_up == interior


def test_clusters_brick_parts():
    points = gen_cases.clusters_brick()
    ctrl = gen_cases.CLUSTERS_CTRL
    brick = process_brick(points, ctrl, VIEW_RESET)
    counts = [len(neighbors) for neighbors in brick.lists]
    kept_ties = 0
    for p, neighbors in enumerate(brick.lists):
        offsets = [tuple(points[m][i] - points[p][i] for i in range(3)) for m in neighbors]
        stages = normal_stages(offsets, points[p], VIEW)
        if gen_cases.kept_xy_tie(stages):
            assert stages["column"] != 0 and brick.labels[0][p] == 1
            kept_ties += 1
    print(f"clusters: {kept_ties} kept ties, {counts.count(0)} lone points, {counts.count(2)} lists of two")

    # a lone point keeps its label only through an odd pass count
    assert brick.passes % 2 == 1 and brick.passes == ctrl & 0xF
    assert counts.count(0) == len(gen_cases.LONE_POINTS)
    assert kept_ties >= gen_cases.KEPT_TIE_CLUSTERS
    assert counts.count(2) > 900



@pytest.mark.parametrize("seed", gen_cases.SCATTER_SEEDS)
def test_scatter_brick_fills_the_table(seed):
    points = gen_cases.scatter_brick(seed)
    grid, runs = build_grid(points)
    print(f"scatter seed {seed}: D = {grid.displacement}, {grid.used_slots} slots")

    # one point in each of 1,024 cells, so no bucket keeps a free slot
    assert len(points) == len(runs) == len(set(cell_key(p) for p in points)) == 1024
    assert grid.used_slots == 1024
    assert all(grid.lookup(probe)[1] == grid.displacement + 1 for probe in probe_keys(cell_key(points[0])))


# port level
def test_loader_discards_without_checks():
    loader = Loader()
    good = gen_cases.plane_brick()
    beats = brick_beats(good, last_beat=None) + gen_cases.junk_beats(5) + brick_beats(good)
    events = [e for e in (loader.feed(t, d) for t, d in beats) if e]
    assert [kind for kind, _ in events] == ["framing", "brick"]
    assert events[0][1] == 511


def test_order_error_wins_over_framing():
    loader = Loader()
    points = gen_cases.swap_within_beat(gen_cases.cap_brick(), 100)
    events = [e for e in (loader.feed(t, d) for t, d in brick_beats(points, last_beat=100)) if e]
    assert events == [("order", 100)]
    assert loader.expect_first


def test_error_cases():
    expected = {"framing": (2, 0, 1), "order": (0, 2, 1), "resend": (2, 0, 2)}
    for name, (framing, order, bricks) in expected.items():
        beats, ctrl, view = gen_cases.CASES[name]()
        result = run(beats, ctrl, view)
        assert (result.framing_errors, result.order_errors, len(result.bricks)) == (framing, order, bricks)


def test_loader_follows_order():
    for order in (X_LOWEST, Z_LOWEST):
        points = sort_points(gen_cases.wave_brick(), order)
        loader = Loader(order)
        events = [e for e in (loader.feed(t, d) for t, d in brick_beats(points)) if e]
        assert [kind for kind, _ in events] == ["brick"]
        loader = Loader(1 - order)
        events = [e for e in (loader.feed(t, d) for t, d in brick_beats(points)) if e]
        assert events == [("order", 0)]
        assert loader.expect_first


def test_order_cases():
    expected = {"order_x": (0, 1, X_LOWEST), "order_z": (0, 1, Z_LOWEST),
                "order_x_dropped": (1, 0, Z_LOWEST), "order_z_dropped": (1, 0, X_LOWEST)}
    for name, (order_errors, bricks, order) in expected.items():
        beats, ctrl, view = gen_cases.CASES[name]()
        result = run(beats, ctrl, view)
        assert (result.framing_errors, result.order_errors, len(result.bricks)) == (0, order_errors, bricks)
        assert order_of(ctrl) == order
        if order_errors:
            assert result.events == [("order", 0)]


def test_order_changes_no_result():
    points = sort_points(gen_cases.wave_brick(), Z_LOWEST)
    beats, ctrl, view = gen_cases.CASES["order_z"]()
    assert run(beats, ctrl, view).results == process_brick(points, ctrl & ~CTRL_ORDER, view).beats
    x_brick = process_brick(gen_cases.wave_brick(), ctrl, view)
    z_brick = process_brick(points, ctrl, view)
    x_labels = dict(zip(x_brick.points, x_brick.final_labels))
    assert x_brick.beats != z_brick.beats
    assert all(x_labels[p] == label for p, label in zip(z_brick.points, z_brick.final_labels))


def test_resent_brick_matches_clean_brick():
    beats, ctrl, view = gen_cases.CASES["resend"]()
    result = run(beats, ctrl, view)
    clean = process_brick(gen_cases.plane_brick(), ctrl, view).beats
    assert result.results == clean + clean


def test_result_beats():
    beats = process_brick(gen_cases.plane_brick()).beats
    assert len(beats) == 1024
    assert [t for t, _ in beats] == [0] * 1023 + [1]
    assert all(data >> 24 == 0 for _, data in beats)
    assert pack_beat((1, 2, 3), (4, 5, 6)) == 1 | 2 << 10 | 3 << 20 | (4 | 5 << 10 | 6 << 20) << 32


def test_normal_unit_file_decodes():
    folder = gen_cases.CASES_DIR / "normal_unit"
    lines = (folder / "lists.hex").read_text().split()
    normals = (folder / "normals.hex").read_text().split()
    meta = [int(v, 16) for v in (folder / "meta.hex").read_text().split()]
    assert meta[0] == len(lines) and meta[1] == len(normals) >= 2000
    view = unpack_point(meta[3])
    offsets = []
    number = 0
    for line in lines:
        assert len(line) == 13
        value = int(line, 16)
        field = value & 0x1FF
        if not value >> 49 & 1:
            offsets.append(tuple(((field >> (3 * i)) & 7) - (8 if (field >> (3 * i)) & 4 else 0) for i in range(3)))
        if value >> 50 & 1:
            assert value >> 39 & 0x3FF == number & 0x3FF
            nx, ny, nz, label = normal_for_list(offsets, unpack_point(value >> 9 & 0x3FFFFFFF), view)
            word = label << 30 | (nz & 0x3FF) << 20 | (ny & 0x3FF) << 10 | nx & 0x3FF
            assert len(normals[number]) == 9 and int(normals[number], 16) == word
            offsets = []
            number += 1
    assert number == len(normals)


def test_committed_cases_match_model(tmp_path):
    gen_cases.generate(tmp_path)
    assert gen_cases.compare(tmp_path, gen_cases.CASES_DIR) == []


def test_compare_flags_a_stray_case_folder_but_not_a_hand_written_one(tmp_path):
    committed = tmp_path / "cases"
    shutil.copytree(gen_cases.CASES_DIR, committed)
    assert gen_cases.compare(gen_cases.CASES_DIR, committed) == []
    (committed / "stray").mkdir()
    assert gen_cases.compare(gen_cases.CASES_DIR, committed) == ["stray: not written by the generator"]
