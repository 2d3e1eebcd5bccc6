from wavelet import HH, HIGH, HL, LEVELS, LH, LL, LOW, level_rows, level_width


class StreamLevel:
    def __init__(self, level, stripe_rows):
        self.level = level
        self.width = level_width(level)
        self.rows = level_rows(level, stripe_rows)
        self.a = [0] * self.width
        self.b = [0] * self.width
        self.pending = False
        self.out = None
        self.r = 0
        self.even = 0
        self.odd = 0
        self.previous_d = None


class Stream:
    # sample-by-sample lifting in event order: one column step per input
    # sample, pair events as they complete, cascades depth first

    def __init__(self, stripe_rows):
        self.stripe_rows = stripe_rows
        self.levels = [None] + [StreamLevel(level, stripe_rows) for level in range(1, LEVELS + 1)]
        self.records = []
        self.held = {}

    def start_row(self, state, stripe, r):
        state.r = r
        half_rows = state.rows // 2
        if r < 2:
            state.out = None
            if state.pending:
                state.out = (LOW if r == 0 else HIGH, (stripe - 1) * half_rows + half_rows - 1, stripe - 1)
        elif r % 2 == 0:
            state.out = (LOW, stripe * half_rows + r // 2 - 1, stripe)
        else:
            state.out = (HIGH, stripe * half_rows + (r - 3) // 2, stripe)
        state.previous_d = None

    def sample(self, level, x, c, stripe, r):
        state = self.levels[level]
        if c == 0:
            self.start_row(state, stripe, r)
        a = state.a[c]
        b = state.b[c]
        last = state.rows - 1
        if r == 0:
            y = a
            state.a[c] = x
        elif r == 1:
            y = b
            state.a[c] = 2 * x - a
            state.b[c] = 4 * a + 2
            if c == state.width - 1:
                state.pending = False
        elif r % 2 == 0:
            d = (a - x + 1) >> 1
            y = (b + (2 * d if r == 2 else d)) >> 2
            state.a[c] = x
            state.b[c] = d
        elif r < last:
            y = b
            state.a[c] = 2 * x - a
            state.b[c] = 4 * a + b + 2
        else:
            y = b
            dl = x - a
            state.a[c] = (4 * a + b + dl + 2) >> 2
            state.b[c] = dl
            if c == state.width - 1:
                state.pending = True
        if state.out is not None:
            self.horizontal(state, y, c)

    def horizontal(self, state, y, c):
        if c % 2 == 0:
            if c >= 2:
                self.pair(state, c // 2 - 1, state.odd - ((state.even + y) >> 1))
            state.even = y
            return
        state.odd = y
        if c == state.width - 1:
            self.pair(state, c // 2, y - state.even)

    def pair(self, state, k, d):
        previous = d if state.previous_d is None else state.previous_d
        s = state.even + ((previous + d + 2) >> 2)
        state.previous_d = d
        kind, row, stripe = state.out
        level = state.level
        if kind == LOW:
            self.coefficient(level, HL, row, k, d)
            if level == LEVELS:
                self.coefficient(level, LL, row, k, s)
        else:
            self.coefficient(level, LH, row, k, s)
            self.coefficient(level, HH, row, k, d)
        if kind == LOW and level < LEVELS:
            half_rows = state.rows // 2
            self.sample(level + 1, s, k, stripe, row - stripe * half_rows)

    def coefficient(self, level, band, row, k, value):
        if k & 1 == 0:
            self.held[(level, band)] = value
            return
        self.records.append((level, band, row, k >> 1, self.held[(level, band)], value))

    def row(self, samples, stripe, r):
        for c, x in enumerate(samples):
            self.sample(1, x, c, stripe, r)

    def flush(self, stripes):
        for level in range(1, LEVELS + 1):
            state = self.levels[level]
            half_rows = state.rows // 2
            row = stripes * half_rows - 1
            for virtual_row, kind in ((0, LOW), (1, HIGH)):
                state.out = (kind, row, stripes - 1)
                state.previous_d = None
                words = state.a if virtual_row == 0 else state.b
                for c in range(state.width):
                    self.horizontal(state, words[c], c)
            state.pending = False


def stream_records(plane, stripe_rows):
    stream = Stream(stripe_rows)
    stripes = plane.shape[0] // stripe_rows
    for frame_row in range(plane.shape[0]):
        stripe, r = divmod(frame_row, stripe_rows)
        stream.row([int(v) for v in plane[frame_row]], stripe, r)
    stream.flush(stripes)
    return stream.records
