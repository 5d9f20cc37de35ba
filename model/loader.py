"""Brick loader."""

from .morton import X_LOWEST, morton, unpack_beat

BEATS_PER_BRICK = 512


class Loader:
    """Beat checker that turns the input stream into bricks and error events.

    feed() takes one accepted beat and returns None, ("brick", points),
    ("framing", beat_index) or ("order", beat_index). An order error takes
    precedence over a framing error on the same beat. After a dropped brick
    whose failing beat had no tlast, beats are discarded unchecked up to and
    including the next beat with tlast.

    The order rule holds within a brick only, so the first point of a brick
    is never compared with the brick before it. A brick still open when the
    stream ends produces no event. `order` is the Morton convention of
    CTRL.ORDER, which the engine latches at a brick's first beat; one loader
    checks every brick with one setting.
    """

    def __init__(self, order=X_LOWEST):
        self.order = order
        self.discarding = False
        self.points = []
        self.previous = None

    def feed(self, tlast, data):
        if self.discarding:
            if tlast:
                self.discarding = False
            return None

        index = len(self.points) // 2
        a, b = unpack_beat(data)
        code_a = morton(*a, self.order)
        code_b = morton(*b, self.order)

        # check order against the previous point and within the beat
        order_error = code_b < code_a
        if self.previous is not None and code_a < self.previous:
            order_error = True
        framing_error = False
        if not order_error:
            if tlast and index < BEATS_PER_BRICK - 1:
                framing_error = True
            if not tlast and index == BEATS_PER_BRICK - 1:
                framing_error = True

        if order_error or framing_error:
            self.points = []
            self.previous = None
            self.discarding = not tlast
            return ("order" if order_error else "framing", index)

        self.points.extend((a, b))
        self.previous = code_b
        if index == BEATS_PER_BRICK - 1:
            points = self.points
            self.points = []
            self.previous = None
            return ("brick", points)
        return None

    @property
    def expect_first(self):
        return not self.discarding and not self.points
