"""Hashed grid of occupied cells."""

BUCKETS = 256
SLOTS = 4
RUN_MAX = 8
KEY_MAX = 511


def cell_key(point):
    x, y, z = point
    return x >> 1, y >> 1, z >> 1


# Key bits (axis, bit) XORed into each bucket bit, bucket bit 0 first. The low eight bits of
# the axes form a digital (0, 8, 3)-net, so every aligned block of 2^a x 2^b x 2^c cells
# with a + b + c = 10 puts exactly four cells in each bucket.
BUCKET_TERMS = (
    ((0, 0), (1, 3), (2, 4)),
    ((0, 3), (0, 8), (1, 4), (2, 0), (2, 2)),
    ((0, 6), (1, 0), (1, 2), (1, 8), (2, 1)),
    ((0, 4), (1, 1), (2, 2), (2, 6), (2, 8)),
    ((0, 4), (0, 5), (1, 0), (1, 6), (2, 3)),
    ((0, 1), (0, 4), (0, 7), (1, 0), (2, 0)),
    ((0, 0), (0, 1), (1, 2), (1, 7), (2, 5)),
    ((0, 0), (0, 2), (1, 5), (2, 2), (2, 7)),
)


def home_bucket(key):
    bucket = 0
    for bit, terms in enumerate(BUCKET_TERMS):
        parity = 0
        for axis, index in terms:
            parity ^= (key[axis] >> index) & 1
        bucket |= parity << bit
    return bucket


def tag_of(key):
    kx, ky, kz = key
    return (kz & 0x3F) << 12 | (ky & 0x3F) << 6 | (kx & 0x3F)


def slot_word(tag, start, count):
    return 1 << 31 | tag << 13 | start << 3 | (count - 1)


def split_runs(points):
    """Split a Morton-ordered brick into runs: (key, start, count), count <= 8."""
    runs = []
    for index, point in enumerate(points):
        key = cell_key(point)
        if runs and runs[-1][0] == key and runs[-1][2] < RUN_MAX:
            key_, start, count = runs[-1]
            runs[-1] = (key, start, count + 1)
        else:
            runs.append((key, index, 1))
    return runs


class HashGrid:
    """The 256 x 4 slot table with linear probing, as the loader fills it.

    slots[b][s] is the 32-bit slot word (0 = free). The table starts clear,
    which is what the hardware guarantees for every brick it completes.
    """

    def __init__(self):
        self.slots = [[0] * SLOTS for _ in range(BUCKETS)]
        self.displacement = 0
        self.insert_reads = 0

    def insert(self, key, start, count):
        home = home_bucket(key)
        tag = tag_of(key)
        for skipped in range(BUCKETS):
            bucket = (home + skipped) % BUCKETS
            self.insert_reads += 1
            row = self.slots[bucket]
            for s in range(SLOTS):
                if row[s] == 0:
                    row[s] = slot_word(tag, start, count)
                    self.displacement = max(self.displacement, skipped)
                    return skipped
        raise AssertionError("hash grid full")

    def lookup(self, key, displacement=None):
        """Return (ranges, buckets_read) for one probed cell.

        The lookup reads buckets from the home bucket until one has a free
        slot or D + 1 buckets have been read. The bucket with the free slot is
        searched too. Ranges are (start, count) of every valid slot whose tag
        matches, tag collisions included.
        """
        if displacement is None:
            displacement = self.displacement
        home = home_bucket(key)
        tag = tag_of(key)
        ranges = []
        read = 0
        for step in range(displacement + 1):
            row = self.slots[(home + step) % BUCKETS]
            read += 1
            has_free = False
            for word in row:
                if word == 0:
                    has_free = True
                elif (word >> 13) & 0x3FFFF == tag:
                    ranges.append(((word >> 3) & 0x3FF, (word & 7) + 1))
            if has_free:
                break
        return ranges, read

    def word(self, bucket):
        """The 128-bit u_hash_grid word of one bucket (slot s in bits 32s+31..32s)."""
        value = 0
        for s, slot in enumerate(self.slots[bucket]):
            value |= slot << (32 * s)
        return value

    @property
    def used_slots(self):
        return sum(1 for row in self.slots for word in row if word)


def build_grid(points):
    grid = HashGrid()
    runs = split_runs(points)
    for key, start, count in runs:
        grid.insert(key, start, count)
    return grid, runs
