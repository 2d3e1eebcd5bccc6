import os

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import argparse
import sys

import numpy as np

import cases
from check import smooth_image
from encoder import Stats, encode_frame
from entropy import encode_lane
from pixels import Frame
from wavelet import WIDTH

STRIPE_ROWS = 64


def noise(levels):
    return 2048 - levels // 2 + cases.hash_noise((64, WIDTH, 3), 41) % levels


def inputs():
    yield "flat", np.full((64, WIDTH, 3), 2048, dtype=np.int64)
    yield "smooth", smooth_image(128)
    yield "textured", cases.textured(128, 1)
    yield "noise 16", noise(16)
    yield "noise 4", noise(4)


def measure(pixels, lanes, revision):
    frame = Frame(pixels, STRIPE_ROWS, False, False, pixels.shape[0])
    stats = Stats(keep_bins=True)
    words = encode_frame(frame, lanes, revision, stats)
    coded = sum(sum(segment.stream_bits[:lanes]) for segment in stats.segments)
    raw = sum(segment.stream_bits[lanes] for segment in stats.segments)
    lengths = sum(segment.length_bits for segment in stats.segments)
    tags = 4 * len(words)

    # the same bins through one coder per lane that never restarts
    continuous = 0
    for lane in range(lanes):
        continuous += len(encode_lane([b for segment in stats.bins for b in segment[lane]]))

    pixel_count = pixels.shape[0] * WIDTH
    split = [coded, raw, lengths, tags, 64 * len(words) - coded - raw - lengths - tags]
    return [bits / pixel_count for bits in split], coded, continuous


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=6)
    parser.add_argument("--revision", type=int, default=0)
    arguments = parser.parse_args()

    print(f"bits per pixel, LANES = {arguments.lanes}, revision {arguments.revision}, {STRIPE_ROWS}-row stripes")
    print(f"{'input':10} {'rows':>4} {'coded':>7} {'raw':>7} {'lengths':>7} {'tags':>7} {'padding':>7} {'total':>7}"
          f"   {'restart':>9} {'one coder':>9} {'share':>6}")
    for name, pixels in inputs():
        split, coded, continuous = measure(pixels, arguments.lanes, arguments.revision)
        share = f"{100 * (coded - continuous) / coded:5.1f}%" if coded else "     -"
        print(f"{name:10} {pixels.shape[0]:4d} " + " ".join(f"{value:7.3f}" for value in split) + f" {sum(split):7.3f}"
              f"   {coded:9d} {continuous:9d} {share}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
