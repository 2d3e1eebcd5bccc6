import numpy as np

WIDTH = 1024
LEVELS = 5
LOW = 0
HIGH = 1
HL, LH, HH, LL = 0, 1, 2, 3


def level_width(level):
    return WIDTH >> (level - 1)


def level_rows(level, stripe_rows):
    return stripe_rows >> (level - 1)


class Exact:
    @staticmethod
    def half(value):
        return value >> 1

    @staticmethod
    def quarter(value):
        return value >> 2

    @staticmethod
    def join(first, second):
        return np.concatenate((first, second))


def _ignore(level, name, key, value):
    pass


class Column:
    # vertical column state (A, B) of one level, vectorized over columns

    def __init__(self, level, rows, ops=Exact, probe=None):
        self.level = level
        self.rows = rows
        self.ops = ops
        self.probe = probe or _ignore
        self.a = None
        self.b = None
        self.pending = False

    def step(self, x, r):
        ops = self.ops
        probe = self.probe
        level = self.level
        a, b = self.a, self.b
        last = self.rows - 1
        carried_row = self.rows // 2 - 1

        if r == 0:
            out = (LOW, carried_row, a, True) if self.pending else None
            self.a = x
            probe(level, "x", r, x)
            return out

        if r == 1:
            out = (HIGH, carried_row, b, True) if self.pending else None
            self.pending = False
            self.a = 2 * x - a
            self.b = 4 * a + 2
            probe(level, "w1", r, self.a)
            probe(level, "v1", r, self.b)
            return out

        if r % 2 == 0:
            dsum = a - x + 1
            d = ops.half(dsum)
            ssum = b + (2 * d if r == 2 else d)
            s = ops.quarter(ssum)
            self.a, self.b = x, d
            probe(level, "x", r, x)
            probe(level, "dsum", r, dsum)
            probe(level, "d", r, d)
            probe(level, "ssum", r, ssum)
            probe(level, "s", r, s)
            return (LOW, r // 2 - 1, s, False)

        out = (HIGH, (r - 3) // 2, b, False)
        if r < last:
            self.a = 2 * x - a
            self.b = 4 * a + b + 2
            probe(level, "w", r, self.a)
            probe(level, "v", r, self.b)
            return out

        dl = x - a
        slsum = 4 * a + b + dl + 2
        sl = ops.quarter(slsum)
        self.a, self.b = sl, dl
        self.pending = True
        probe(level, "dl", r, dl)
        probe(level, "slsum", r, slsum)
        probe(level, "sl", r, sl)
        return out

    def flush(self, virtual_row):
        # frame end: pending rows leave as virtual rows 0 and 1, nothing is stored
        carried_row = self.rows // 2 - 1
        if virtual_row == 0:
            return (LOW, carried_row, self.a, True)
        self.pending = False
        return (HIGH, carried_row, self.b, True)


def horizontal(y, ops=Exact):
    even = y[0::2]
    odd = y[1::2]
    right = ops.join(even[1:], even[-1:])
    hsum = even + right
    d = odd - ops.half(hsum)
    left = ops.join(d[:1], d[:-1])
    lsum = left + d + 2
    s = even + ops.quarter(lsum)
    return s, d, hsum, lsum


class Transform:
    # five-level lifting of one component over the stripes of one frame

    def __init__(self, stripe_rows, stripes, ops=Exact, probe=None, store=True):
        self.stripe_rows = stripe_rows
        self.stripes = stripes
        self.ops = ops
        self.probe = probe or _ignore
        self.columns = [None] + [
            Column(level, level_rows(level, stripe_rows), ops, self.probe)
            for level in range(1, LEVELS + 1)
        ]
        self.bands = {}
        if store:
            for level in range(1, LEVELS + 1):
                rows = stripes * (level_rows(level, stripe_rows) // 2)
                shape = (rows, level_width(level) // 2)
                for band in (HL, LH, HH):
                    self.bands[(level, band)] = np.zeros(shape, dtype=np.int64)
            self.bands[(LEVELS, LL)] = np.zeros(
                (stripes * (level_rows(LEVELS, stripe_rows) // 2), level_width(LEVELS) // 2),
                dtype=np.int64,
            )
        self.store = store

    def feed(self, level, x, r, stripe):
        out = self.columns[level].step(x, r)
        if out is not None:
            self.emit(level, out, stripe)

    def emit(self, level, out, stripe):
        kind, n, y, carried = out
        if carried:
            stripe -= 1
        s, d, hsum, lsum = horizontal(y, self.ops)
        probe = self.probe
        key = (kind, n)
        probe(level, "hsum", key, hsum)
        probe(level, "lsum", key, lsum)
        row = stripe * (level_rows(level, self.stripe_rows) // 2) + n
        if kind == LOW:
            probe(level, "HL", key, d)
            probe(level, "LL", key, s)
            if self.store:
                self.bands[(level, HL)][row] = d
            if level == LEVELS:
                if self.store:
                    self.bands[(level, LL)][row] = s
            else:
                self.feed(level + 1, s, n, stripe)
        else:
            probe(level, "LH", key, s)
            probe(level, "HH", key, d)
            if self.store:
                self.bands[(level, LH)][row] = s
                self.bands[(level, HH)][row] = d

    def flush(self):
        for level in range(1, LEVELS + 1):
            for virtual_row in (0, 1):
                out = self.columns[level].flush(virtual_row)
                self.emit(level, out, self.stripes)


def forward(plane, stripe_rows, ops=Exact, probe=None):
    rows = plane.shape[0]
    stripes = rows // stripe_rows
    transform = Transform(stripe_rows, stripes, ops, probe)
    for stripe in range(stripes):
        for r in range(stripe_rows):
            transform.feed(1, plane[stripe * stripe_rows + r], r, stripe)
    transform.flush()
    return transform.bands


# direct 5/3 formulas, used by the decoder and as a cross-check of the column scheme

def analysis(x):
    even = x[0::2]
    odd = x[1::2]
    right = np.concatenate((even[1:], even[-1:]))
    d = odd - ((even + right) >> 1)
    left = np.concatenate((d[:1], d[:-1]))
    s = even + ((left + d + 2) >> 2)
    return s, d


def synthesis(s, d):
    left = np.concatenate((d[:1], d[:-1]))
    even = s - ((left + d + 2) >> 2)
    right = np.concatenate((even[1:], even[-1:]))
    odd = d + ((even + right) >> 1)
    x = np.empty((2 * even.shape[0],) + even.shape[1:], dtype=even.dtype)
    x[0::2] = even
    x[1::2] = odd
    return x


def forward_direct(plane, stripe_rows):
    rows = plane.shape[0]
    stripes = rows // stripe_rows
    bands = {}
    parts = {}
    for stripe in range(stripes):
        low = plane[stripe * stripe_rows:(stripe + 1) * stripe_rows].astype(np.int64)
        for level in range(1, LEVELS + 1):
            vertical_low, vertical_high = analysis(low)
            low, hl = analysis(vertical_low.T)
            lh, hh = analysis(vertical_high.T)
            parts.setdefault((level, HL), []).append(hl.T)
            parts.setdefault((level, LH), []).append(lh.T)
            parts.setdefault((level, HH), []).append(hh.T)
            low = low.T
        parts.setdefault((LEVELS, LL), []).append(low)
    for key, pieces in parts.items():
        bands[key] = np.concatenate(pieces)
    return bands


def inverse(bands, stripe_rows, rows):
    stripes = rows // stripe_rows
    plane = np.zeros((rows, WIDTH), dtype=np.int64)
    for stripe in range(stripes):
        def take(level, band):
            count = level_rows(level, stripe_rows) // 2
            return bands[(level, band)][stripe * count:(stripe + 1) * count]

        low = take(LEVELS, LL)
        for level in range(LEVELS, 0, -1):
            vertical_low = synthesis(low.T, take(level, HL).T).T
            vertical_high = synthesis(take(level, LH).T, take(level, HH).T).T
            low = synthesis(vertical_low, vertical_high)
        plane[stripe * stripe_rows:(stripe + 1) * stripe_rows] = low
    return plane
