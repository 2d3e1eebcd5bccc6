import tables

CONTEXTS = 30
CHUNK_BITS = 60
RAW_TAG = 8
SIDE_TAG = 9
FRAME_TRAILER = 0xF

RANGE_TABLE = [tables.RANGE_LPS[s][q] for s in range(tables.STATES) for q in range(4)]
NEXT_LPS = list(tables.NEXT_LPS)
NEXT_MPS = list(tables.NEXT_MPS)


def binarize(word, revision, modeled, raw):
    # modeled bins go out as context * 2 + bin, raw bits as (value, width)
    if word >> 63:
        return
    level = (word >> 57) & 7
    ll = (word >> 56) & 1
    m_half = (word >> 51) & 15
    x = 5 if ll else level - 1

    def unary(value, limit, base, offset=0):
        for i in range(limit):
            bin = 1 if i < value else 0
            if i + offset < 2:
                modeled.append((base + i + offset) * 2 + bin)
            else:
                raw.append((bin, 1))
            if not bin:
                return

    # half codes of the bottom half
    if (word >> 55) & 1:
        m_top = (word >> 47) & 15
        m_parent = (word >> 43) & 15
        if level == 5:
            raw.append((m_parent, 4))
        unary(m_parent - m_top, m_parent, 6 + 4 * x)
        unary(m_parent - m_half, m_parent, 6 + 4 * x)

    # member codes; revision 1 sends a zero flag first, then the code of a
    # nonzero member with one value less, two modeled bins in all
    if level >= 2 and not ll:
        base = 6 + 4 * x + 2
        for member in ((word >> 39) & 15, (word >> 35) & 15):
            if revision == 1 and m_half >= 1:
                zero = 1 if member == 0 else 0
                modeled.append(base * 2 + zero)
                if not zero:
                    unary(m_half - member, m_half - 1, base, 1)
            else:
                unary(m_half - member, m_half, base)

    # coefficients
    if m_half:
        top = m_half - 1
        for value in ((word >> 16) & 0xFFFF, word & 0xFFFF):
            magnitude = value & 0x7FFF
            modeled.append(x * 2 + ((magnitude >> top) & 1))
            if top:
                raw.append((magnitude & ((1 << top) - 1), top))
            if magnitude:
                raw.append((value >> 15, 1))


def encode_lane(bins):
    if not bins:
        return ""
    state = [0] * CONTEXTS
    mps = [0] * CONTEXTS
    low = 0
    span = 510
    first = True
    outstanding = 0
    out = bytearray()
    table = RANGE_TABLE
    next_lps = NEXT_LPS
    next_mps = NEXT_MPS

    def put(bit):
        nonlocal first, outstanding
        if first:
            first = False
        else:
            out.append(48 + bit)
        if outstanding:
            out.extend(bytes([49 - bit]) * outstanding)
            outstanding = 0

    for item in bins:
        context = item >> 1
        s = state[context]
        r = table[(s << 2) | ((span >> 6) & 3)]
        span -= r
        if (item & 1) != mps[context]:
            low += span
            span = r
            if s == 0:
                mps[context] ^= 1
            state[context] = next_lps[s]
        else:
            state[context] = next_mps[s]
        while span < 256:
            if low < 256:
                put(0)
            elif low >= 512:
                low -= 512
                put(1)
            else:
                low -= 256
                outstanding += 1
            span <<= 1
            low <<= 1

    # two bits name the multiple of 256 in [low, low + span)
    value = (low + 255) & 0x300
    assert low <= value < low + span
    put(value >> 9)
    out.append(48 + ((value >> 8) & 1))
    return out.decode()


def raw_string(raw):
    return "".join(format(value, "0%db" % width) for value, width in raw)


def exp_golomb(n):
    code = format(n + 1, "b")
    return "0" * (len(code) - 1) + code


def chunks(bits, tag):
    return [(tag << 60) | int(bits[start:start + CHUNK_BITS], 2) for start in range(0, len(bits), CHUNK_BITS)]


class SideStream:
    # one bit string per frame, cut into chunks as they fill

    def __init__(self):
        self.bits = ""

    def add(self, bits):
        self.bits += bits
        full = len(self.bits) - len(self.bits) % CHUNK_BITS
        words = chunks(self.bits[:full], SIDE_TAG)
        self.bits = self.bits[full:]
        return words

    def flush(self):
        words = chunks(self.bits.ljust(CHUNK_BITS, "0"), SIDE_TAG) if self.bits else []
        self.bits = ""
        return words


def code_segment(component, drained, lanes, revision, side, stats=None):
    # drained: record words of one region, last produced first
    assert 1 <= len(drained) <= 85
    lane_bins = [[] for _ in range(lanes)]
    raw = []
    record_bins = []
    for k, word in enumerate(drained):
        bins = lane_bins[k % lanes]
        before = len(bins)
        binarize(word, revision, bins, raw)
        record_bins.append(len(bins) - before)

    # full chunks per stream, lengths and tails to the side stream
    words = []
    lengths = []
    tails = []
    streams = [encode_lane(bins) for bins in lane_bins] + [raw_string(raw)]
    for tag, bits in enumerate(streams):
        full = len(bits) - len(bits) % CHUNK_BITS
        words += chunks(bits[:full], RAW_TAG if tag == lanes else tag)
        lengths.append(exp_golomb(len(bits)))
        tails.append(lengths[-1] + bits[full:])
    side_words = side.add("".join(tails))

    if stats is not None:
        stats.segment(component, record_bins, lane_bins, [len(bits) for bits in streams],
                      sum(len(code) for code in lengths), len(words))
    return words + side_words


def frame_trailer(rows, revision, lanes, line_error, frame_error, stripe_rows):
    return (
        (FRAME_TRAILER << 60)
        | (rows << 40)
        | (revision << 36)
        | (lanes << 32)
        | (int(line_error) << 31)
        | (int(frame_error) << 30)
        | (stripe_rows << 18)
    )
