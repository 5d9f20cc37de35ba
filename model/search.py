"""Neighbor search."""

from .hash_grid import KEY_MAX, cell_key

LIST_MAX = 12

NEIGHBOR_CELLS = [(dx, dy, dz) for dz in (-1, 0, 1) for dy in (-1, 0, 1) for dx in (-1, 0, 1)]


def probe_keys(key):
    """Keys of the 27 cells around `key`, without those outside 0..511."""
    kx, ky, kz = key
    keys = []
    for dx, dy, dz in NEIGHBOR_CELLS:
        probe = (kx + dx, ky + dy, kz + dz)
        if all(0 <= k <= KEY_MAX for k in probe):
            keys.append(probe)
    return keys


def offset(points, query, candidate):
    o = tuple(points[candidate][i] - points[query][i] for i in range(3))
    assert all(-3 <= v <= 3 for v in o)
    return o


def squared(o):
    return o[0] * o[0] + o[1] * o[1] + o[2] * o[2]


def hashed_candidates(points, keys, grid, query, lookups):
    """Candidates of one query through the bounded hash lookup.

    `lookups` caches the ranges of each probed cell, as the hardware probes
    the 27 cells once per occupied cell.
    """
    candidates = []
    for probe in probe_keys(keys[query]):
        if probe not in lookups:
            lookups[probe] = grid.lookup(probe)
        ranges, _ = lookups[probe]
        for start, count in ranges:
            for index in range(start, start + count):
                if keys[index] == probe and index != query:
                    candidates.append(index)
    return candidates


def exhaustive_candidates(keys, query):
    """Every point of the brick in the 27 cells around the query, by full scan."""
    kx, ky, kz = keys[query]
    return [j for j, (x, y, z) in enumerate(keys)
            if j != query and abs(x - kx) <= 1 and abs(y - ky) <= 1 and abs(z - kz) <= 1]


def nearest(points, query, candidates):
    ranked = sorted((squared(offset(points, query, j)), j) for j in candidates)
    return [j for _, j in ranked[:LIST_MAX]]


def search(points, grid, check=True):
    """Neighbor lists of a brick, one list of indices per point in index order.

    With check=True every query's candidate set from the bounded lookup is
    compared with a full scan of the brick, so a wrong bound fails at once.
    Returns (lists, lookups); lookups maps each probed key to (ranges, buckets read).
    """
    keys = [cell_key(p) for p in points]
    lookups = {}
    lists = []
    for query in range(len(points)):
        candidates = hashed_candidates(points, keys, grid, query, lookups)
        if check:
            expected = exhaustive_candidates(keys, query)
            assert sorted(candidates) == expected, f"lookup misses candidates of point {query}"
        lists.append(nearest(points, query, candidates))
    return lists, lookups


def neighbor_word(indices):
    """One 128-bit half of a u_neighbors word."""
    value = len(indices) << 120
    for j, index in enumerate(indices):
        value |= index << (10 * j)
    return value
