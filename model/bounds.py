import math
import sys

import numpy as np

from wavelet import LEVELS, LOW, WIDTH, Column, Exact, Transform, horizontal, level_rows

# a lifting value is its linear part, a constant, and every floor residue in
# [0, (k - 1) / k] times its gain; linear part and gains are separable, so one
# vertical and one horizontal symbolic run bound every value in a stripe

RANGES = {"Y": (-2048, 2047), "C": (-4095, 4095)}
STRIPE_HEIGHTS = (64, 128, 256, 512)
VERTICAL_NAMES = ("x", "w1", "v1", "dsum", "d", "ssum", "s", "w", "v", "dl", "slsum", "sl")
HORIZONTAL_NAMES = ("hsum", "lsum", "HL", "LH", "HH", "LL")


class Symbols:
    def __init__(self, size, categories):
        self.category = np.zeros(size, dtype=np.int64)
        self.weight = np.zeros(size)
        self.count = 0
        self.categories = categories

    def allocate(self, count, category, weight):
        start = self.count
        self.count += count
        self.category[start:self.count] = category
        self.weight[start:self.count] = weight
        return np.arange(start, self.count)

    def sums(self, values):
        # per category: weighted sums of the positive and of the negative gains
        onehot = np.zeros((len(self.category), self.categories))
        onehot[np.arange(len(self.category)), self.category] = self.weight
        return np.maximum(values, 0) @ onehot, np.maximum(-values, 0) @ onehot


class Symbolic:
    __slots__ = ("v",)

    def __init__(self, v):
        self.v = v

    def __add__(self, other):
        return Symbolic(self.v + other.v) if isinstance(other, Symbolic) else self

    __radd__ = __add__

    def __sub__(self, other):
        return Symbolic(self.v - other.v) if isinstance(other, Symbolic) else self

    def __rsub__(self, other):
        return Symbolic(-self.v)

    def __mul__(self, factor):
        return Symbolic(self.v * factor)

    __rmul__ = __mul__

    def __getitem__(self, index):
        return Symbolic(self.v[index])


class SymbolicOps:
    def __init__(self, symbols, floor_category):
        self.symbols = symbols
        self.floor_category = floor_category
        self.level = 1

    def floor(self, value, divisor):
        v = value.v / divisor
        count = 1 if v.ndim == 1 else v.shape[0]
        new = self.symbols.allocate(count, self.floor_category(self.level), (divisor - 1) / divisor)
        if v.ndim == 1:
            v[new[0]] -= 1
        else:
            v[np.arange(count), new] -= 1
        return Symbolic(v)

    def half(self, value):
        return self.floor(value, 2)

    def quarter(self, value):
        return self.floor(value, 4)

    @staticmethod
    def join(first, second):
        return Symbolic(np.concatenate((first.v, second.v)))


class Rational:
    # constants only: exact division, no rounding
    @staticmethod
    def half(value):
        return value / 2

    @staticmethod
    def quarter(value):
        return value / 4

    @staticmethod
    def join(first, second):
        return np.concatenate((first, second))


# vertical symbol categories: 0 input row, L floor of level L, 5 + L vertical row of level L
# horizontal categories: L - 1 column of level L (level 1 is the input), 4 + L floor of level L

def vertical_gains(stripe_rows):
    size = 16 * stripe_rows + 64
    symbols = Symbols(size, 11)
    ops = SymbolicOps(symbols, lambda level: level)
    symbols.allocate(stripe_rows, 0, 1.0)
    captured = {}

    def probe(level, name, key, value):
        captured[(level, name, key)] = value.v

    columns = [None] + [Column(level, level_rows(level, stripe_rows), ops, probe) for level in range(1, LEVELS + 1)]

    def feed(level, x, r):
        ops.level = level
        out = columns[level].step(x, r)
        if out is not None:
            emit(level, out)

    def emit(level, out):
        kind, n, y, carried = out
        # rounding of the horizontal step enters through this row
        new = symbols.allocate(1, 5 + level, 1.0)
        v = y.v.copy()
        v[new[0]] += 1
        captured[(level, "row", (kind, n))] = v
        if kind == LOW and level < LEVELS:
            feed(level + 1, Symbolic(v), n)

    identity = np.eye(stripe_rows, size)
    for r in range(stripe_rows):
        feed(1, Symbolic(identity[r].copy()), r)
    for level in range(1, LEVELS + 1):
        for virtual_row in (0, 1):
            emit(level, columns[level].flush(virtual_row))
    keys = list(captured)
    plus, minus = symbols.sums(np.array([captured[key] for key in keys]))
    gains = {key: (plus[i], minus[i]) for i, key in enumerate(keys)}
    responses = {key: value[:stripe_rows] for key, value in captured.items()}
    return gains, responses


def horizontal_gains():
    size = 4 * WIDTH
    symbols = Symbols(size, 10)
    ops = SymbolicOps(symbols, lambda level: 4 + level)
    symbols.allocate(WIDTH, 0, 1.0)
    gains = {}
    responses = {}
    y = Symbolic(np.eye(WIDTH, size))
    for level in range(1, LEVELS + 1):
        ops.level = level
        if level > 1:
            # rounding of the vertical step of this level enters through its columns
            new = symbols.allocate(len(y.v), level - 1, 1.0)
            y.v[np.arange(len(y.v)), new] += 1
        captured = {"input": y.v}
        s, d, hsum, lsum = horizontal(y, ops)
        captured.update({"LL": s.v, "LH": s.v, "HL": d.v, "HH": d.v, "hsum": hsum.v, "lsum": lsum.v})
        for name, values in captured.items():
            if name not in ("LH", "HH"):
                gains[(level, name)] = symbols.sums(values)
            responses[(level, name)] = values[:, :WIDTH]
        gains[(level, "LH")] = gains[(level, "LL")]
        gains[(level, "HH")] = gains[(level, "HL")]
        y = s
    return gains, responses


def combine(vertical, horizontal_part, constant, lo, hi):
    vertical_plus, vertical_minus = vertical
    horizontal_plus, horizontal_minus = horizontal_part
    positive = vertical_plus[0] * horizontal_plus[:, 0] + vertical_minus[0] * horizontal_minus[:, 0]
    negative = vertical_plus[0] * horizontal_minus[:, 0] + vertical_minus[0] * horizontal_plus[:, 0]
    upper = hi * positive - lo * negative + constant
    lower = lo * positive - hi * negative + constant
    for level in range(1, LEVELS + 1):
        # vertical floors of a level meet that level's columns
        a_plus, a_minus = vertical_plus[level], vertical_minus[level]
        h_plus, h_minus = horizontal_plus[:, level - 1], horizontal_minus[:, level - 1]
        upper = upper + a_plus * h_plus + a_minus * h_minus
        lower = lower - a_plus * h_minus - a_minus * h_plus
        # horizontal floors of a level meet that level's rows
        r_plus, r_minus = vertical_plus[5 + level], vertical_minus[5 + level]
        f_plus, f_minus = horizontal_plus[:, 4 + level], horizontal_minus[:, 4 + level]
        upper = upper + r_plus * f_plus + r_minus * f_minus
        lower = lower - r_plus * f_minus - r_minus * f_plus
    return upper, lower


class Search:
    def __init__(self):
        self.proven = {}      # (class, level, name) -> [lo, hi]
        self.worst = {}       # (class, level, name, side) -> (stripe_rows, name, key, position)
        self.observed = {}
        self.horizontal_gains, self.horizontal = horizontal_gains()

    def prove(self, stripe_rows):
        vertical, responses = vertical_gains(stripe_rows)

        def probe(level, name, key, constant):
            if name in HORIZONTAL_NAMES:
                vertical_part = vertical[(level, "row", key)]
                horizontal_part = self.horizontal_gains[(level, name)]
            else:
                vertical_part = vertical[(level, name, key)]
                horizontal_part = self.horizontal_gains[(level, "input")]
            for component, (lo, hi) in RANGES.items():
                upper, lower = combine(vertical_part, horizontal_part, constant, lo, hi)
                high_at = int(np.argmax(upper))
                low_at = int(np.argmin(lower))
                high = math.floor(upper[high_at] + 1e-9)
                low = math.ceil(lower[low_at] - 1e-9)
                entry = self.proven.setdefault((component, level, name), [low, high])
                if high >= entry[1]:
                    entry[1] = high
                    self.worst[(component, level, name, 1)] = (stripe_rows, name, key, high_at)
                if low <= entry[0]:
                    entry[0] = low
                    self.worst[(component, level, name, 0)] = (stripe_rows, name, key, low_at)

        transform = Transform(stripe_rows, 1, Rational, probe, store=False)
        zero = np.zeros(WIDTH)
        for r in range(stripe_rows):
            transform.feed(1, zero, r, 0)
        transform.flush()
        return responses

    def sign_patterns(self, stripe_rows, vertical):
        # separable inputs that drive the linear part of each worst value to its extreme
        patterns = []
        for (component, level, name, side), (height, _, key, position) in self.worst.items():
            if height != stripe_rows:
                continue
            if name in HORIZONTAL_NAMES:
                a = vertical[(level, "row", key)]
                b = self.horizontal[(level, name)][position]
            else:
                a = vertical[(level, name, key)]
                b = self.horizontal[(level, "input")][position]
            u = np.sign(a) if side else -np.sign(a)
            patterns.append((component, u, np.sign(b)))
        return patterns

    def observe(self, stripe_rows, patterns):
        for component, (lo, hi) in RANGES.items():
            chosen = [(u, v) for c, u, v in patterns if c == component]
            if not chosen:
                continue
            vertical_signs = np.stack([u for u, _ in chosen], axis=-1)
            horizontal_signs = np.stack([v for _, v in chosen], axis=-1)
            observed = self.observed

            def probe(level, name, key, value):
                entry = observed.setdefault((component, level, name), [0, 0])
                entry[0] = min(entry[0], int(value.min()))
                entry[1] = max(entry[1], int(value.max()))

            transform = Transform(stripe_rows, 1, Exact, probe, store=False)
            for r in range(stripe_rows):
                row = np.where(vertical_signs[r][None, :] * horizontal_signs > 0, hi, lo).astype(np.int64)
                transform.feed(1, row, r, 0)
            transform.flush()


def classic_patterns(stripe_rows):
    # alternating extremes, checkerboards and square waves at every phase
    rows = np.arange(stripe_rows)
    columns = np.arange(WIDTH)
    patterns = []
    for component in RANGES:
        for period in (1, 2, 4, 8, 16, 32):
            for phase in range(2 * period):
                u = 1 - 2 * (((rows + phase) // period) % 2)
                v = 1 - 2 * (((columns + phase) // period) % 2)
                for vertical, horizontal_wave in ((u, v), (u, np.ones(WIDTH)), (np.ones(stripe_rows), v)):
                    patterns.append((component, vertical, horizontal_wave))
                    patterns.append((component, -vertical, horizontal_wave))
    return patterns


def search(heights=STRIPE_HEIGHTS, classic=True):
    engine = Search()
    verticals = {}
    for stripe_rows in heights:
        verticals[stripe_rows] = engine.prove(stripe_rows)
    for stripe_rows in heights:
        patterns = engine.sign_patterns(stripe_rows, verticals[stripe_rows])
        if classic and stripe_rows == heights[0]:
            patterns += classic_patterns(stripe_rows)
        engine.observe(stripe_rows, patterns)
    return engine


def width(lo, hi):
    return max(int(hi).bit_length(), int(-lo - 1).bit_length() if lo < 0 else 0) + (1 if lo < 0 else 0)


NAME_TEXT = {
    "x": "x (A, even rows)",
    "w1": "w row 1 (A)",
    "v1": "v row 1 (B)",
    "w": "w odd rows (A)",
    "v": "v odd rows (B)",
    "dsum": "w - x + 1",
    "d": "d (B, even rows)",
    "ssum": "v + d'",
    "s": "s (L row sample)",
    "dl": "d_last (B)",
    "slsum": "4A + B + d_last + 2",
    "sl": "s_last (A)",
    "hsum": "y[2k] + y[2k+2]",
    "lsum": "d[k-1] + d[k] + 2",
    "HL": "HL coefficient",
    "LH": "LH coefficient",
    "HH": "HH coefficient",
    "LL": "LL output",
}


def table(engine):
    lines = []
    for component in RANGES:
        for level in range(1, LEVELS + 1):
            for name in VERTICAL_NAMES + HORIZONTAL_NAMES:
                key = (component, level, name)
                if key not in engine.proven:
                    continue
                lo, hi = engine.proven[key]
                seen = engine.observed.get(key, [None, None])
                lines.append((component, level, NAME_TEXT[name], lo, hi, seen[0], seen[1], width(lo, hi)))
    return lines


def print_table(lines, out=sys.stdout):
    out.write(f"{'comp':4} {'lvl':>3} {'value':22} {'proven min':>11} {'proven max':>11} "
              f"{'seen min':>9} {'seen max':>9} {'bits':>4}\n")
    for component, level, text, lo, hi, seen_lo, seen_hi, bits in lines:
        out.write(f"{component:4} {level:3d} {text:22} {lo:11d} {hi:11d} {seen_lo:9d} {seen_hi:9d} {bits:4d}\n")




def state_widths(lines):
    # A holds x, w or s_last; B holds v, d or d_last
    members = {"A": ("x", "w1", "w", "sl"), "B": ("v1", "v", "d", "dl")}
    widths = {}
    for component, level, text, lo, hi, _, _, bits in lines:
        for word, names in members.items():
            if any(NAME_TEXT[name] == text for name in names):
                key = (component, level, word)
                widths[key] = max(widths.get(key, 0), bits)
    return widths


def support(stripe_rows=512):
    # longest run of input rows that any vertical value depends on
    _, responses = vertical_gains(stripe_rows)
    longest = 0
    for values in responses.values():
        rows = np.nonzero(values)[0]
        if len(rows):
            longest = max(longest, int(rows[-1] - rows[0] + 1))
    return longest


def markdown(engine):
    lines = table(engine)
    widths = state_widths(lines)
    out = []
    out.append("# Harbinger-ENC worst-case value ranges (model/bounds.py)\n")
    out.append("Proven: a bound that holds for every input. Each value is written as its linear part in the")
    out.append("component samples, plus its constant, minus the rounding residue of every floor on its path")
    out.append("times that residue's gain. The linear part is maximised exactly over the box of samples")
    out.append("(Y -2048..2047, Cb and Cr -4095..4095, every pixel free), and every residue is taken at the")
    out.append("worst end of [0, (k-1)/k] independently, so the bound is sound but may lie a few units above")
    out.append("the true extreme. Computed for stripe heights 64, 128, 256 and 512; no value depends on more")
    out.append("than 125 rows of a stripe, so every stripe height that is a multiple of 64 is covered.\n")
    out.append("Observed: the extreme actually reached by the integer model on concrete inputs (for every")
    out.append("value, the separable +-extreme sign pattern that maximises its linear part, plus alternating,")
    out.append("checkerboard and square-wave patterns of period 1 to 32 at every phase). The true extreme lies")
    out.append("between observed and proven. Bits are the two's-complement width of the proven range.\n")
    out.append("## Column state word widths (bits, from the proven ranges)\n")
    out.append("| level | Y: A | Y: B | Cb, Cr: A | Cb, Cr: B |")
    out.append("|---|---|---|---|---|")
    for level in range(1, LEVELS + 1):
        out.append(f"| {level} | {widths[('Y', level, 'A')]} | {widths[('Y', level, 'B')]} | "
                   f"{widths[('C', level, 'A')]} | {widths[('C', level, 'B')]} |")
    out.append("")
    out.append("A holds x (rows 0 and even rows), w (row 1 and odd rows) or s_last (pending); B holds v, d or")
    out.append("d_last. Coefficient magnitude: proven at most "
               f"{max(max(-lo, hi) for c, l, t, lo, hi, *_ in lines if 'coefficient' in t or (l == 5 and t == 'LL output'))}"
               " (HH5 of Cb or Cr), so every coefficient fits 15 bits of magnitude.\n")
    out.append("## All values\n")
    out.append("| comp | level | value | proven min | proven max | observed min | observed max | bits |")
    out.append("|---|---|---|---|---|---|---|---|")
    for component, level, text, lo, hi, seen_lo, seen_hi, bits in lines:
        name = "Y" if component == "Y" else "Cb, Cr"
        out.append(f"| {name} | {level} | {text} | {lo} | {hi} | {seen_lo} | {seen_hi} | {bits} |")
    return "\n".join(out) + "\n"


if __name__ == "__main__":
    import argparse

    parser = argparse.ArgumentParser()
    parser.add_argument("--markdown")
    arguments = parser.parse_args()
    engine = search()
    print_table(table(engine))
    if arguments.markdown:
        with open(arguments.markdown, "w") as handle:
            handle.write(markdown(engine))
