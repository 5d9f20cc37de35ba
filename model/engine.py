"""Port-level engine model."""

from dataclasses import dataclass, field

from .hash_grid import build_grid
from .loader import Loader
from .morton import unpack_point
from .normal import normal_for_list
from .refine import passes_of, refine
from .search import search
from .walk import result_beat, walk

CTRL_RESET = 0x0000600A
CTRL_ORDER = 0x00010000
VIEW_RESET = 0x20080200


def order_of(ctrl):
    """CTRL.ORDER: X_LOWEST (0) or Z_LOWEST (1)."""
    return (ctrl >> 16) & 1


@dataclass
class Brick:
    points: list
    runs: list
    grid: object
    lookups: dict
    lists: list
    normals: list
    labels: list
    passes: int
    emitted: list
    beats: list

    @property
    def displacement(self):
        return self.grid.displacement

    @property
    def cells(self):
        return len(set(key for key, _, _ in self.runs))

    @property
    def final_labels(self):
        return self.labels[-1]

    @property
    def final_bank(self):
        """0 for bank A, 1 for bank B."""
        return self.passes & 1


@dataclass
class Run:
    results: list = field(default_factory=list)
    bricks: list = field(default_factory=list)
    framing_errors: int = 0
    order_errors: int = 0
    events: list = field(default_factory=list)


def process_brick(points, ctrl=CTRL_RESET, view=VIEW_RESET, check=True):
    """Run one loaded brick through search, normals, refinement and the walk."""
    view_xyz = unpack_point(view)
    grid, runs = build_grid(points)
    lists, lookups = search(points, grid, check=check)

    # compute normals and initial labels
    normals = []
    initial = []
    for p, neighbors in enumerate(lists):
        offsets = [tuple(points[m][i] - points[p][i] for i in range(3)) for m in neighbors]
        nx, ny, nz, label = normal_for_list(offsets, points[p], view_xyz)
        normals.append((nx, ny, nz))
        initial.append(label)

    # refine and walk
    history = refine(initial, normals, lists, ctrl)
    emitted = walk(history[-1], lists)
    beats = []
    for n, (point, label, component, first) in enumerate(emitted):
        beats.append((1 if n == len(emitted) - 1 else 0, result_beat(point, label, component, first)))

    return Brick(points=points, runs=runs, grid=grid, lookups=lookups, lists=lists,
                 normals=normals, labels=history, passes=passes_of(ctrl),
                 emitted=emitted, beats=beats)


def run(beats, ctrl=CTRL_RESET, view=VIEW_RESET, check=True):
    """Feed input beats (tlast, tdata) through the engine.

    The configuration is the one latched at every first beat; a case uses
    one CTRL and one VIEW throughout.
    """
    loader = Loader(order_of(ctrl))
    result = Run()
    for number, (tlast, data) in enumerate(beats):
        event = loader.feed(tlast, data)
        if event is None:
            continue
        kind, payload = event
        if kind == "brick":
            brick = process_brick(payload, ctrl, view, check)
            result.bricks.append(brick)
            result.results.extend(brick.beats)
            result.events.append(("brick", number))
        elif kind == "framing":
            result.framing_errors += 1
            result.events.append(("framing", number))
        else:
            result.order_errors += 1
            result.events.append(("order", number))
    return result
