import sys
from dataclasses import dataclass

import numpy as np

from entropy import CHUNK_BITS, FRAME_TRAILER, NEXT_LPS, NEXT_MPS, RANGE_TABLE, RAW_TAG, SIDE_TAG
from order import production_order
from pixels import inverse_rct
from records import REGION
from wavelet import HH, HL, LEVELS, LH, LL, inverse, level_rows, level_width

COMPONENTS = 3


class StreamError(Exception):
    pass


@dataclass
class DecodedFrame:
    pixels: np.ndarray
    rows: int
    revision: int
    lanes: int
    line_error: bool
    frame_error: bool
    stripe_rows: int
    segments: int


def split_stream(words):
    # frames of (words per tag, frame trailer); the words of a tag keep their order
    frames = []
    streams = {}
    for word in words:
        tag = word >> 60
        payload = word & ((1 << 60) - 1)
        if tag <= SIDE_TAG:
            streams.setdefault(tag, []).append(payload)
        elif tag == FRAME_TRAILER:
            frames.append((streams, payload))
            streams = {}
        else:
            raise StreamError(f"unknown tag {tag:x}")
    if streams:
        raise StreamError("stream ends inside a frame")
    return frames


class SideReader:
    def __init__(self, chunks):
        self.bits = "".join(format(chunk, "060b") for chunk in chunks)
        self.position = 0

    def read(self, width):
        end = self.position + width
        if end > len(self.bits):
            raise StreamError("side stream exhausted")
        text = self.bits[self.position:end]
        self.position = end
        return text

    def length(self):
        zeros = 0
        while self.read(1) == "0":
            zeros += 1
            if zeros > 20:
                raise StreamError("length code too long")
        return int("1" + self.read(zeros), 2) - 1

    def finish(self):
        if not self.bits:
            raise StreamError("frame without side chunks")
        rest = self.bits[self.position:]
        if len(rest) >= CHUNK_BITS or "1" in rest:
            raise StreamError(f"{len(rest)} side bits left over")


class LaneDecoder:
    def __init__(self, bits):
        self.bits = bits
        self.position = 9
        self.offset = int(bits[:9].ljust(9, "0"), 2)
        self.span = 510
        self.state = [0] * 30
        self.mps = [0] * 30
        self.bins = 0

    def bin(self, context):
        if not self.bits:
            raise StreamError("bin from a lane without bits")
        self.bins += 1
        s = self.state[context]
        r = RANGE_TABLE[(s << 2) | ((self.span >> 6) & 3)]
        span = self.span - r
        offset = self.offset
        if offset >= span:
            value = 1 - self.mps[context]
            offset -= span
            span = r
            if s == 0:
                self.mps[context] ^= 1
            self.state[context] = NEXT_LPS[s]
        else:
            value = self.mps[context]
            self.state[context] = NEXT_MPS[s]
        if span < 256:
            bits = self.bits
            position = self.position
            while span < 256:
                span <<= 1
                offset = (offset << 1) | (1 if position < len(bits) and bits[position] == "1" else 0)
                position += 1
            self.position = position
        self.span = span
        self.offset = offset
        return value

    def finish(self):
        # a terminated lane leaves the offset below 256 and the 9-bit window
        # ending 8 bits past the lane's last bit
        if self.bits and not self.bins:
            raise StreamError("lane bits without bins")
        if self.bins and (self.offset >= 256 or self.position != len(self.bits) + 8):
            raise StreamError(f"lane termination not found (offset {self.offset}, bit {self.position} of {len(self.bits)})")


class RawReader:
    def __init__(self, bits):
        self.bits = bits
        self.position = 0

    def read(self, width):
        end = self.position + width
        if end > len(self.bits):
            raise StreamError("raw stream exhausted")
        value = int(self.bits[self.position:end], 2)
        self.position = end
        return value


class ComponentDecoder:
    def __init__(self, stripes, stripe_rows, revision):
        self.revision = revision
        self.shapes = {}
        for level in range(1, LEVELS + 1):
            rows = stripes * (level_rows(level, stripe_rows) // 2)
            for band in (HL, LH, HH, LL):
                if band != LL or level == LEVELS:
                    self.shapes[(level, band)] = (rows, level_width(level) // 2)
        self.values = {}
        self.parent_mqd = {}
        self.top_mqd = {}
        self.decoded = set()

    def bands(self):
        bands = {key: np.zeros(shape, dtype=np.int64) for key, shape in self.shapes.items()}
        if self.values:
            keys = np.array(list(self.values.keys()), dtype=np.int64)
            pairs = np.array(list(self.values.values()), dtype=np.int64)
            for (level, band), array in bands.items():
                select = (keys[:, 0] == level) & (keys[:, 1] == band)
                rows = keys[select, 2]
                columns = 2 * keys[select, 3]
                array[rows, columns] = pairs[select, 0]
                array[rows, columns + 1] = pairs[select, 1]
        return bands

    def record(self, level, band, row, j, lane, raw):
        group = (level, band, row >> 1, j)
        root = level == LEVELS
        x = 5 if band == LL else level - 1

        def unary(limit, base, offset=0):
            value = 0
            for i in range(offset, limit + offset):
                bin = lane.bin(base + i) if i < 2 else raw.read(1)
                if not bin:
                    break
                value += 1
            return value

        if not root and (level + 1, band, row >> 1, j >> 1) not in self.decoded:
            # the parent's member code gives this group's m_P
            raise StreamError(f"record {(level, band, row, j)} decoded before its parent")
        if row & 1:
            m_parent = raw.read(4) if root else self.parent_mqd[group]
            m_top = m_parent - unary(m_parent, 6 + 4 * x)
            m_half = m_parent - unary(m_parent, 6 + 4 * x)
            if max(m_top, m_half) != m_parent:
                raise StreamError("half codes disagree with m_P")
            self.top_mqd[group] = m_top
        elif group in self.top_mqd:
            m_half = self.top_mqd[group]
        else:
            raise StreamError(f"top half {(level, band, row, j)} decoded before its bottom half")

        members = (0, 0)
        if level >= 2 and band != LL:
            base = 6 + 4 * x + 2
            members = []
            for i in range(2):
                if self.revision == 1 and m_half >= 1:
                    member = 0 if lane.bin(base) else m_half - unary(m_half - 1, base, 1)
                else:
                    member = m_half - unary(m_half, base)
                self.parent_mqd[(level - 1, band, row, 2 * j + i)] = member
                members.append(member)

        values = (0, 0)
        if m_half:
            top = m_half - 1
            values = []
            for i in range(2):
                magnitude = (lane.bin(x) << top) | (raw.read(top) if top else 0)
                if magnitude and raw.read(1):
                    magnitude = -magnitude
                values.append(magnitude)
            self.values[(level, band, row, j)] = values
        size = max(members[0], members[1], abs(values[0]).bit_length(), abs(values[1]).bit_length())
        if size != m_half:
            raise StreamError(f"record {(level, band, row, j)} m_half {m_half}, members give {size}")
        self.decoded.add((level, band, row, j))


def segment_streams(streams, lanes, segments):
    # every segment's stream bits, lanes then raw, in production order
    if any(lanes <= tag < RAW_TAG for tag in streams):
        raise StreamError("chunk tag beyond LANES")
    side = SideReader(streams.get(SIDE_TAG, []))
    taken = [0] * (lanes + 1)
    result = []
    for _ in range(segments):
        bits = []
        for stream in range(lanes + 1):
            n = side.length()
            chunks = streams.get(RAW_TAG if stream == lanes else stream, [])
            first = taken[stream]
            taken[stream] += n // CHUNK_BITS
            if taken[stream] > len(chunks):
                raise StreamError(f"stream {stream} runs out of chunks")
            full = "".join(format(chunk, "060b") for chunk in chunks[first:taken[stream]])
            bits.append(full + side.read(n % CHUNK_BITS))
        result.append(bits)
    side.finish()
    for stream, count in enumerate(taken):
        if count != len(streams.get(RAW_TAG if stream == lanes else stream, [])):
            raise StreamError(f"stream {stream} has chunks left over")
    return result


def decode_frame(streams, trailer):
    rows = (trailer >> 40) & 0xFFFFF
    revision = (trailer >> 36) & 15
    lanes = (trailer >> 32) & 15
    line_error = bool((trailer >> 31) & 1)
    frame_error = bool((trailer >> 30) & 1)
    stripe_rows = (trailer >> 18) & 0xFFF
    if trailer & ((1 << 18) - 1):
        raise StreamError("frame trailer spare bits set")
    if revision not in (0, 1) or not 4 <= lanes <= 8:
        raise StreamError(f"revision {revision}, lanes {lanes}")
    if stripe_rows == 0 or stripe_rows % 64 or rows == 0 or rows % stripe_rows:
        raise StreamError(f"rows {rows}, stripe rows {stripe_rows}")
    stripes = rows // stripe_rows
    order = production_order(stripes, stripe_rows)[:, :4].tolist()
    total = len(order)
    regions = -(-total // REGION)
    segments = segment_streams(streams, lanes, COMPONENTS * regions)

    decoders = [ComponentDecoder(stripes, stripe_rows, revision) for _ in range(COMPONENTS)]
    # segments of a component are decoded from the frame's end backwards
    for region in range(regions - 1, -1, -1):
        start = region * REGION
        count = min(REGION, total - start)
        for component in range(COMPONENTS):
            bits = segments[region * COMPONENTS + component]
            lane_decoders = [LaneDecoder(lane_bits) for lane_bits in bits[:lanes]]
            raw = RawReader(bits[lanes])
            decoder = decoders[component]
            for k in range(count):
                level, band, row, j = order[start + count - 1 - k]
                decoder.record(level, band, row, j, lane_decoders[k % lanes], raw)
            for lane in lane_decoders:
                lane.finish()
            if raw.position != len(raw.bits):
                raise StreamError("raw bits left over")

    planes = [inverse(decoder.bands(), stripe_rows, rows) for decoder in decoders]
    pixels = inverse_rct(*planes)
    return DecodedFrame(pixels, rows, revision, lanes, line_error, frame_error, stripe_rows, len(segments))


def decode_stream(words):
    return [decode_frame(segments, trailer) for segments, trailer in split_stream(words)]


def read_exp(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


if __name__ == "__main__":
    for number, frame in enumerate(decode_stream(read_exp(sys.argv[1]))):
        print(f"frame {number}: rows {frame.rows}, stripe rows {frame.stripe_rows}, lanes {frame.lanes}, "
              f"revision {frame.revision}, line error {int(frame.line_error)}, frame error {int(frame.frame_error)}")
