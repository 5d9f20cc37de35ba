"""Normal pipeline."""

from math import isqrt

SQUARINGS = 5
MANTISSA_BITS = 16
TABLE_FIRST = 16
TABLE_SIZE = 64
NORMAL_MAX = 511

# planes 0..5 are +x, +y, +z, -x, -y, -z
PLANES = 6


def bitlen(value):
    """Bit length of a non-negative integer (bitlen(0) = 0)."""
    assert value >= 0
    return value.bit_length()


def rne(value, shift):
    """Shift right by `shift` bits, rounding to nearest with ties to even.

    The floor and the remainder are taken on the two's complement value, so
    negative ties also go to the even quotient (rne(-3, 1) = -2, rne(-5, 1) = -2).
    """
    assert shift >= 0
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        return quotient + 1
    return quotient


def sat511(value):
    return max(-NORMAL_MAX, min(NORMAL_MAX, value))


def rsqrt_entry(index):
    return (isqrt((1 << 39) // (2 * index + 1)) + 1) >> 1


def rsqrt_table():
    """Reciprocal square root seed table, indexed by F >> 10.

    The list has 64 entries so that it can be indexed directly. Only entries
    16..63 are ever addressed (2^14 <= F < 2^16); entries 0..15 are 0.
    """
    return [rsqrt_entry(i) if i >= TABLE_FIRST else 0 for i in range(TABLE_SIZE)]


TABLE = rsqrt_table()


def covariance(offsets):
    """Return (C, S1, S2) as 3x3 lists; C = n*S2 - S1*S1^T."""
    count = len(offsets)
    s1 = [sum(o[i] for o in offsets) for i in range(3)]
    s2 = [[sum(o[i] * o[k] for o in offsets) for k in range(3)] for i in range(3)]
    c = [[count * s2[i][k] - s1[i] * s1[k] for k in range(3)] for i in range(3)]
    for row in c:
        for entry in row:
            assert abs(entry) <= 1296
    return c, s1, s2


def square(matrix):
    """One squaring step: exact product, then block renormalization to 16 bits."""
    product = [[sum(matrix[i][m] * matrix[m][k] for m in range(3)) for k in range(3)]
               for i in range(3)]
    largest = max(abs(product[i][k]) for i in range(3) for k in range(i, 3))
    shift = max(0, bitlen(largest) - MANTISSA_BITS)
    result = [[rne(product[i][k], shift) for k in range(3)] for i in range(3)]
    for row in result:
        for entry in row:
            assert abs(entry) <= 1 << MANTISSA_BITS
    return result, product, shift


def initial_label(nx, ny, nz):
    components = (nx, ny, nz, -nx, -ny, -nz)
    best = 0
    for k in range(1, PLANES):
        if components[k] > components[best]:
            best = k
    return best


def normal_stages(offsets, point_xyz, view_xyz):
    """Run the normal computation and return every intermediate value.

    `offsets` is the neighbor list as (ox, oy, oz) tuples in list order (the
    order does not change the result). The returned dictionary lets a
    testbench compare the RTL stage by stage.

    Five squarings raise the shifted matrix to the 32nd power, which does not
    separate two nearly equal small eigenvalues. On such lists (a near-line
    of neighbors, for example) the normal can lie far from the float
    eigenvector. That is the specified result, not an error.
    """
    assert len(offsets) <= 12
    for o in offsets:
        assert all(-3 <= v <= 3 for v in o)
    stages = {}

    # form covariance and shifted matrix
    c, s1, s2 = covariance(offsets)
    trace = c[0][0] + c[1][1] + c[2][2]
    a = [[(trace + 1 if i == k else 0) - c[i][k] for k in range(3)] for i in range(3)]
    for row in a:
        for entry in row:
            assert -(1 << 17) <= entry < (1 << 17)
    stages.update(s1=s1, s2=s2, c=c, trace=trace, shifted=[row[:] for row in a])

    # square five times
    shifts = []
    matrices = []
    for _ in range(SQUARINGS):
        a, _, shift = square(a)
        shifts.append(shift)
        matrices.append([row[:] for row in a])
    stages.update(shifts=shifts, squares=matrices)

    # pick the column with the largest diagonal
    column = 0
    for k in (1, 2):
        if a[k][k] > a[column][column]:
            column = k
    v = [a[0][column], a[1][column], a[2][column]]
    largest = max(abs(x) for x in v)
    assert largest >= 1
    u = [x << (17 - bitlen(largest)) for x in v]
    assert all(abs(x) < 1 << 17 for x in u)
    assert max(abs(x) for x in u) >= 1 << 16
    stages.update(column=column, v=v, u=u)

    # take reciprocal square root, one Newton step
    norm2 = u[0] * u[0] + u[1] * u[1] + u[2] * u[2]
    assert (1 << 32) <= norm2 < 3 * (1 << 34)
    width = bitlen(norm2)
    exponent = width - 1 if (width - 1) % 2 == 0 else width - 2
    assert exponent in (32, 34)
    fraction = norm2 >> (exponent - 14)
    assert (1 << 14) <= fraction < (1 << 16)
    y0 = TABLE[fraction >> 10]
    q = (y0 * y0) >> 16
    r = (fraction * q) >> 14
    w = 3 * (1 << 16) - r
    y1 = (y0 * w) >> 17
    stages.update(norm2=norm2, exponent=exponent, fraction=fraction,
                  y0=y0, q=q, r=r, w=w, y1=y1)

    # scale, round and saturate
    out_shift = 16 + exponent // 2 - 9
    rounded = [rne(x * y1, out_shift) for x in u]
    n = [sat511(x) for x in rounded]
    stages.update(rounded=rounded, unoriented=n[:])

    # orient away from the viewpoint
    d = [view_xyz[i] - point_xyz[i] for i in range(3)]
    if n[0] * d[0] + n[1] * d[1] + n[2] * d[2] > 0:
        n = [-x for x in n]
    stages["normal"] = n
    stages["label"] = initial_label(*n)
    return stages


def normal_for_list(offsets, point_xyz, view_xyz):
    """Return (nx, ny, nz, label) for one neighbor list."""
    stages = normal_stages(offsets, point_xyz, view_xyz)
    nx, ny, nz = stages["normal"]
    return nx, ny, nz, stages["label"]


def normal_word(nx, ny, nz):
    """Pack a normal into its 30-bit field of a u_normals word."""
    return (nx & 0x3FF) | (ny & 0x3FF) << 10 | (nz & 0x3FF) << 20


def unpack_normal(field):
    def signed(v):
        return v - 1024 if v & 512 else v
    return signed(field & 0x3FF), signed(field >> 10 & 0x3FF), signed(field >> 20 & 0x3FF)
