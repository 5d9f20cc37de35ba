"""Label refinement."""

from .normal import PLANES


def passes_of(ctrl):
    passes = ctrl & 0xF
    return passes if passes else 1


def weight_of(ctrl):
    return (ctrl >> 8) & 0xFF


def components(normal):
    nx, ny, nz = normal
    return (nx, ny, nz, -nx, -ny, -nz)


def refine_pass(labels, normals, lists, weight):
    """One pass: every point reads only the labels of the previous pass."""
    updated = []
    for p, neighbors in enumerate(lists):
        count = len(neighbors)
        if count == 0:
            updated.append(labels[p])
            continue
        votes = [0] * PLANES
        for m in neighbors:
            votes[labels[m]] += 1
        comp = components(normals[p])
        scores = [count * comp[k] + 16 * weight * votes[k] for k in range(PLANES)]
        best = 0
        for k in range(1, PLANES):
            if scores[k] > scores[best]:
                best = k
        updated.append(best)
    return updated


def refine(labels, normals, lists, ctrl):
    """Run every pass; returns the list of label vectors, initial labels first."""
    history = [list(labels)]
    for _ in range(passes_of(ctrl)):
        history.append(refine_pass(history[-1], normals, lists, weight_of(ctrl)))
    return history


def label_word(labels, word):
    """Bank-relative word of a label copy: eight 3-bit labels, bits 31:24 zero."""
    value = 0
    for i in range(8):
        value |= labels[8 * word + i] << (3 * i)
    return value
