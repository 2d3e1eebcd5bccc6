import sys
from dataclasses import dataclass

import numpy as np

from entropy import SideStream, code_segment, frame_trailer
from order import production_order
from pixels import read_pix, rct, split_frames
from records import REGION, record_words
from wavelet import forward

COMPONENTS = 3


@dataclass
class SegmentStats:
    component: int
    records: int
    lane_bins: list         # modeled bins per lane
    stream_bits: list       # n_s of the lanes, then of the raw stream
    length_bits: int        # Exp-Golomb codes of the n_s
    chunk_words: int        # lane and raw chunks


class Stats:
    def __init__(self, keep_bins=False):
        self.segments = []
        self.record_bins = [[], [], []]
        self.bins = [] if keep_bins else None

    def segment(self, component, record_bins, lane_bins, stream_bits, length_bits, chunk_words):
        self.segments.append(
            SegmentStats(component, len(record_bins), [len(b) for b in lane_bins], stream_bits, length_bits, chunk_words)
        )
        # drained order is the reverse of production order
        self.record_bins[component].append(record_bins[::-1])
        if self.bins is not None:
            self.bins.append(lane_bins)

    def bins_by_record(self, component):
        return np.concatenate([np.array(b, dtype=np.int64) for b in self.record_bins[component]])


def component_records(frame, revision):
    stripes = frame.pixels.shape[0] // frame.stripe_rows
    order = production_order(stripes, frame.stripe_rows)
    planes = rct(frame.pixels)
    return order, [record_words(forward(plane, frame.stripe_rows), order, revision) for plane in planes]


def encode_frame(frame, lanes=6, revision=0, stats=None, records=None):
    if records is None:
        order, records = component_records(frame, revision)
    total = len(records[0])
    words = []
    side = SideStream()
    for start in range(0, total, REGION):
        for component in range(COMPONENTS):
            region = records[component][start:start + REGION].tolist()
            words += code_segment(component, region[::-1], lanes, revision, side, stats)
    words += side.flush()
    words.append(
        frame_trailer(
            frame.pixels.shape[0], revision, lanes, frame.line_error, frame.frame_error, frame.stripe_rows
        )
    )
    return words


def encode_transfers(transfers, stripe_rows=64, lanes=6, revision=0):
    words = []
    for frame in split_frames(transfers, stripe_rows):
        words += encode_frame(frame, lanes, revision)
    return words


if __name__ == "__main__":
    import argparse

    parser = argparse.ArgumentParser()
    parser.add_argument("pix")
    parser.add_argument("--stripe-rows", type=int, default=64)
    parser.add_argument("--lanes", type=int, default=6)
    parser.add_argument("--revision", type=int, default=0)
    arguments = parser.parse_args()
    for word in encode_transfers(read_pix(arguments.pix), arguments.stripe_rows, arguments.lanes, arguments.revision):
        sys.stdout.write(f"{word:016x}\n")
