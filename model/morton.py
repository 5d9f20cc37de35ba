"""Point coding and Morton order."""

COORD_BITS = 10
COORD_MASK = (1 << COORD_BITS) - 1

# CTRL.ORDER values
X_LOWEST = 0
Z_LOWEST = 1


def morton(x, y, z, order=X_LOWEST):
    """Morton code with x in bit 3i (X_LOWEST) or z in bit 3i (Z_LOWEST)."""
    low, high = (z, x) if order == Z_LOWEST else (x, z)
    code = 0
    for i in range(COORD_BITS):
        code |= ((low >> i) & 1) << (3 * i)
        code |= ((y >> i) & 1) << (3 * i + 1)
        code |= ((high >> i) & 1) << (3 * i + 2)
    return code


def pack_point(x, y, z):
    return x | y << 10 | z << 20


def unpack_point(field):
    return field & COORD_MASK, (field >> 10) & COORD_MASK, (field >> 20) & COORD_MASK


def pack_beat(a, b):
    """Input beat data with point a (index 2k) low and point b (2k+1) high."""
    return pack_point(*a) | pack_point(*b) << 32


def unpack_beat(data):
    return unpack_point(data & 0x3FFFFFFF), unpack_point((data >> 32) & 0x3FFFFFFF)


def sort_points(points, order=X_LOWEST):
    return sorted(points, key=lambda p: morton(*p, order))


def brick_beats(points, last_beat=511):
    """Beats (tlast, data) of one brick; tlast goes on `last_beat` only.

    Pass last_beat=None for a brick without tlast. Beats after an early
    tlast are not sent.
    """
    assert len(points) == 1024
    beats = []
    for k in range(512):
        tlast = 1 if k == last_beat else 0
        beats.append((tlast, pack_beat(points[2 * k], points[2 * k + 1])))
        if tlast:
            break
    return beats
