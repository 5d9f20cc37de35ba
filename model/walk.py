"""Component walk."""

from collections import deque


def result_beat(point, label, component, first):
    return point | label << 10 | component << 13 | (1 if first else 0) << 23


def walk(labels, lists):
    """Breadth-first walk over same-label neighbors.

    Returns the emitted (point, label, component, first) tuples in order.
    A point is marked when it is queued, so every point is emitted once.
    """
    count = len(labels)
    visited = [False] * count
    emitted = []
    component = 0
    for seed in range(count):
        if visited[seed]:
            continue
        visited[seed] = True
        queue = deque([seed])
        while queue:
            q = queue.popleft()
            emitted.append((q, labels[q], component, q == seed))
            for m in lists[q]:
                if not visited[m] and labels[m] == labels[q]:
                    visited[m] = True
                    queue.append(m)
        component += 1
    return emitted
