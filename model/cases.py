import os

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import argparse
import functools
import sys
from dataclasses import dataclass

import numpy as np

import bounds
from encoder import encode_frame
from pixels import inverse_rct, split_frames, transfers_for_image, write_pix
from wavelet import LEVELS, WIDTH, forward, inverse

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "..", "tests", "cases")
LANES = 6


def hash_noise(shape, seed):
    # splitmix64 of the sample index, so the texture never depends on a library generator
    count = int(np.prod(shape))
    with np.errstate(over="ignore"):
        x = (np.arange(count, dtype=np.uint64) + np.uint64(seed) * np.uint64(1 << 32)) * np.uint64(0x9E3779B97F4A7C15)
        x = (x ^ (x >> np.uint64(30))) * np.uint64(0xBF58476D1CE4E5B9)
        x = (x ^ (x >> np.uint64(27))) * np.uint64(0x94D049BB133111EB)
        x = x ^ (x >> np.uint64(31))
    return (x >> np.uint64(32)).astype(np.int64).reshape(shape)


def textured(rows, seed):
    # gradients in every color, texture of growing amplitude from left to right
    r, c = np.mgrid[0:rows, 0:WIDTH]
    amplitude = np.where(c < 341, 2, np.where(c < 682, 6, 24))
    texture = hash_noise((3, rows, WIDTH), seed) % (2 * amplitude + 1) - amplitude
    red = 600 + 2 * c + 12 * r + texture[0]
    green = 2600 - c + 5 * r + texture[1]
    blue = 1200 + (c * c) // 700 + 3 * r + texture[2]
    return np.clip(np.stack((red, green, blue), axis=-1), 0, 4095)


def gray(luma_pixels):
    return np.stack((luma_pixels,) * 3, axis=-1)


def smoke():
    pixels = np.full((64, WIDTH, 3), 2048, dtype=np.int64)
    r, c = np.mgrid[0:64, 0:64]
    texture = hash_noise((3, 64, 64), 7) % 17 - 8
    for color in range(3):
        pixels[:, 448:512, color] = 1500 + 9 * r + 5 * c + 100 * color + texture[color]
    pixels[20, 700] = (4095, 0, 4095)
    return pixels


def chroma_pixels(sign):
    # Cb = Cr = 4095 * sign: R = B = 4095, G = 0 or R = B = 0, G = 4095
    positive = sign > 0
    red = np.where(positive, 4095, 0)
    green = np.where(positive, 0, 4095)
    return np.stack((red, green, red), axis=-1)


WORST_VALUES = ((2, "v"), (4, "w1"), (4, "HH"), (5, "ssum"))


def extremes():
    rows = 64
    r, c = np.mgrid[0:rows, 0:WIDTH]
    sign = np.ones((rows, WIDTH), dtype=np.int64)

    # alternation at every phase in the left half
    band = c // 128
    sign = np.where(band == 0, 1 - 2 * ((r + c) % 2), sign)
    sign = np.where(band == 1, 1 - 2 * ((r + c + 1) % 2), sign)
    sign = np.where(band == 2, 1 - 2 * (c % 2), sign)
    sign = np.where(band == 3, 1 - 2 * (r % 2), sign)

    # right half: the input that drives one wide value to its extreme, per 128 columns
    search = bounds.Search()
    vertical = search.prove(rows)
    for window, (level, name) in enumerate(WORST_VALUES):
        first = 512 + 128 * window
        _, _, key, _ = search.worst[("C", level, name, 1)]
        if name in bounds.HORIZONTAL_NAMES:
            a = vertical[(level, "row", key)]
            horizontal = search.horizontal[(level, name)]
        else:
            a = vertical[(level, name, key)]
            horizontal = search.horizontal[(level, "input")]
        inside = np.all(horizontal[:, :first] == 0, axis=1) & np.all(horizontal[:, first + 128:] == 0, axis=1)
        linear = np.abs(horizontal).sum(axis=1) * np.abs(a).sum()
        position = int(np.argmax(np.where(inside, linear, -1)))
        u = np.where(np.sign(a) < 0, -1, 1)
        v = np.where(np.sign(horizontal[position]) < 0, -1, 1)
        sign[:, first:first + 128] = np.outer(u, v[first:first + 128])
    return chroma_pixels(sign)


def histories():
    # two column histories that meet the same (w, v) after an odd row, at the
    # top and at the bottom of the stripe, in luma only
    luma = np.zeros((64, WIDTH), dtype=np.int64)
    first = np.array([0, 0, 100, 0])
    second = np.array([0, 350, 0, -50])
    columns = np.arange(WIDTH)
    pick = ((columns // 32) % 2)[None, :]
    block = np.where(pick == 0, first[:, None], second[:, None])
    luma[0:4] = block
    luma[60:64] = block
    return gray(2048 + luma)


def alternating(rows=128):
    # in every component and band of levels 1 to 4, even group rows carry
    # coefficients one bit longer than their subtree, odd group rows none, so
    # each group row's m_P differs from the next row's m_top
    planes = []
    for component in range(3):
        bands = forward(np.zeros((rows, WIDTH), dtype=np.int64), rows)
        for (level, band), array in bands.items():
            if level == LEVELS:
                continue
            noise = hash_noise((2,) + array.shape, 30 + 4 * component + band)
            magnitude = (1 << level) + noise[0] % (1 << level)
            signed = np.where(noise[1] & 1, -magnitude, magnitude)
            even = (np.arange(array.shape[0]) // 2) % 2 == 0
            array[even] = signed[even]
        planes.append(inverse(bands, rows, rows))
    pixels = inverse_rct(*planes)
    assert 0 <= pixels.min() and pixels.max() <= 4095
    return pixels


def short_line_transfers():
    pixels = textured(64, 11)
    words = transfers_for_image(pixels).reshape(64, WIDTH)
    # row 5 ends after 1000 pixels
    row = words[5, :1000].copy()
    row[999] |= np.int64(1) << 36
    return np.concatenate((words[:5].reshape(-1), row, words[6:].reshape(-1)))


def short_frame_transfers():
    return transfers_for_image(textured(32, 13))


@dataclass
class Case:
    name: str
    text: str
    make: object
    stripe_rows: int = 64
    revision: int = 0

    @functools.cached_property
    def transfers(self):
        return self.make()


def cases():
    yield Case("smoke", "One 64-row frame, flat gray with one textured 64 x 64 block and one saturated pixel.",
               lambda: transfers_for_image(smoke()))
    yield Case("textured", "One 128-row frame (two stripes): color gradients with seeded texture.",
               lambda: transfers_for_image(textured(128, 1)))
    yield Case("extremes", "One 64-row frame, Cb = Cr = +-4095: alternation at every row and column phase in "
               "columns 0 to 511, worst-case sign patterns of four wide values in columns 512 to 1023.",
               lambda: transfers_for_image(extremes()))
    yield Case("histories", "One 64-row gray frame: luma column histories (0, 0, 100, 0) and (0, 350, 0, -50) "
               "in rows 0 to 3 and 60 to 63, in alternate 32-column blocks.",
               lambda: transfers_for_image(histories()))
    yield Case("frames2", "Two 64-row frames back to back, different texture.",
               lambda: np.concatenate((transfers_for_image(textured(64, 2)), transfers_for_image(textured(64, 3)))))
    yield Case("short_line", "One 64-row frame, row 5 ends with eol after 1,000 pixels (line error, padded).",
               short_line_transfers)
    yield Case("short_frame", "Frame ends with eof after row 31 (frame error, padded to 64 rows).",
               short_frame_transfers)
    yield Case("tall", "One 128-row frame coded with STRIPE_ROWS = 128.",
               lambda: transfers_for_image(textured(128, 4)), stripe_rows=128)
    yield Case("alternating", "One 128-row frame coded with STRIPE_ROWS = 128, built from coefficients: at levels 1 "
               "to 4 every other group row has no coefficients of its own and the rows between have coefficients one "
               "bit longer than their subtree, so every m_P differs from the next group row's m_top.",
               lambda: transfers_for_image(alternating()), stripe_rows=128)
    yield Case("zerotree", "Revision 1, one 64-row gray frame (Cb = Cr = 0) with textured luma.",
               lambda: transfers_for_image(gray(textured(64, 5)[..., 1])), revision=1)


def encode(case):
    words = []
    frames = split_frames(case.transfers, case.stripe_rows)
    for frame in frames:
        words += encode_frame(frame, LANES, case.revision)
    return frames, words


def settings(case, frames, words):
    return (f"stripe_rows {case.stripe_rows}\nlanes {LANES}\nrevision {case.revision}\n"
            f"frames {len(frames)}\npixels {len(case.transfers)}\nwords {len(words)}\n")


def readme(rows):
    lines = [
        "Test cases",
        "==========",
        "",
        "The cases in the table below are generated by ``python3 model/cases.py`` from",
        "the reference model and carry no header line. The cases line_and_frame_errors,",
        "missing_eol_then_short_frame and textured_and_flat_frames are generated by",
        "``python3 tests/cases/make_bench_cases.py``, which names itself in the first",
        "line of each file. A case NAME has three files:",
        "",
        "* ``NAME.pix``: one pixel transfer per line, 10 hex digits,",
        "  {2'b00, eof, eol, R[11:0], G[11:0], B[11:0]}.",
        "* ``NAME.exp``: the expected coded words, 16 hex digits per line. Each",
        "  segment gives its lane chunks by tag (lane 0 to LANES-1), then its raw chunks",
        "  (tag 8), then the side chunks (tag 9) it completes. The last side chunk and",
        "  the frame trailer end a frame. Only the order of the words within one tag",
        "  and the frame trailer's place are binding on a design.",
        "* ``NAME.cfg``: one setting per line (stripe_rows, lanes, revision, frames,",
        "  pixels, words).",
        "",
        "All cases use LANES = 6.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Case",
        "     - Content",
        "     - Words",
        "     - Generator",
    ]
    for name, text, count in rows:
        lines += [f"   * - {name}", f"     - {text}", f"     - {count}", f"     - ``python3 model/cases.py --only {name}``"]
    return "\n".join(lines) + "\n"


def write_case(case, target):
    frames, words = encode(case)
    write_pix(os.path.join(target, case.name + ".pix"), case.transfers)
    with open(os.path.join(target, case.name + ".exp"), "w") as handle:
        handle.write("".join(f"{word:016x}\n" for word in words))
    with open(os.path.join(target, case.name + ".cfg"), "w") as handle:
        handle.write(settings(case, frames, words))
    return len(words)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", action="append")
    parser.add_argument("--target", default=CASES)
    arguments = parser.parse_args()
    os.makedirs(arguments.target, exist_ok=True)
    rows = []
    for case in cases():
        if arguments.only and case.name not in arguments.only:
            rows.append((case.name, case.text, None))
            continue
        count = write_case(case, arguments.target)
        print(f"{case.name:12} {len(case.transfers):7d} pixels {count:7d} words")
        rows.append((case.name, case.text, count))
    if all(count is not None for _, _, count in rows):
        with open(os.path.join(arguments.target, "README.rst"), "w") as handle:
            handle.write(readme(rows))


if __name__ == "__main__":
    sys.exit(main())
