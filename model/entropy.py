import tables

CONTEXTS = 30
CHUNK_BITS = 60
RAW_TAG = 8
TRAILER_A = 0xE
TRAILER_B = 0xD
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

    for item in bins + [None]:
        if item is None:
            # termination, also for a lane without bins
            span -= 2
            low += span
            span = 2
        else:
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
                bit = 0
            elif low >= 512:
                low -= 512
                bit = 1
            else:
                low -= 256
                outstanding += 1
                span <<= 1
                low <<= 1
                continue
            if first:
                first = False
            else:
                out.append(48 + bit)
            if outstanding:
                out.extend(bytes([49 - bit]) * outstanding)
                outstanding = 0
            span <<= 1
            low <<= 1

    bit = (low >> 9) & 1
    if not first:
        out.append(48 + bit)
    if outstanding:
        out.extend(bytes([49 - bit]) * outstanding)
    out.append(48 + ((low >> 8) & 1))
    out.append(49)
    return out.decode()


def raw_string(raw):
    return "".join(format(value, "0%db" % width) for value, width in raw)


def chunks(bits, tag):
    words = []
    for start in range(0, len(bits), CHUNK_BITS):
        piece = bits[start:start + CHUNK_BITS]
        words.append((tag << 60) | (int(piece, 2) << (CHUNK_BITS - len(piece))))
    last = len(bits) - CHUNK_BITS * (len(words) - 1) if words else 0
    return words, last


def code_segment(component, drained, lanes, revision, stats=None):
    # drained: record words of one region, last produced first
    lane_bins = [[] for _ in range(lanes)]
    raw = []
    record_bins = []
    for k, word in enumerate(drained):
        bins = lane_bins[k % lanes]
        before = len(bins)
        binarize(word, revision, bins, raw)
        record_bins.append(len(bins) - before)

    words = []
    lane_last = []
    for lane in range(lanes):
        lane_words, last = chunks(encode_lane(lane_bins[lane]), lane)
        words += lane_words
        lane_last.append(last)
    raw_words, raw_last = chunks(raw_string(raw), RAW_TAG)
    words += raw_words

    count = len(words) + 2
    assert count < 4096 and 1 <= len(drained) <= 85
    words.append(
        (TRAILER_A << 60) | (component << 58) | (len(drained) << 51) | (count << 39) | (raw_last << 33)
    )
    trailer_b = TRAILER_B << 60
    for lane, last in enumerate(lane_last):
        trailer_b |= last << (54 - 6 * lane)
    words.append(trailer_b)

    if stats is not None:
        stats.segment(component, record_bins, [len(b) for b in lane_bins], sum(w for _, w in raw), count)
    return words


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
