from dataclasses import dataclass

import numpy as np

from wavelet import WIDTH

EOL_BIT = 36
EOF_BIT = 37


@dataclass
class Frame:
    pixels: np.ndarray          # (rows, 1024, 3) R, G, B, padding included
    stripe_rows: int
    line_error: bool
    frame_error: bool
    received_rows: int


def rct(pixels):
    red = pixels[..., 0].astype(np.int64)
    green = pixels[..., 1].astype(np.int64)
    blue = pixels[..., 2].astype(np.int64)
    luma = ((red + 2 * green + blue) >> 2) - 2048
    return luma, blue - green, red - green


def inverse_rct(luma, blue_diff, red_diff):
    green = luma + 2048 - ((blue_diff + red_diff) >> 2)
    pixels = np.stack((red_diff + green, green, blue_diff + green), axis=-1)
    return pixels


def pack(pixels, eol=None, eof=None):
    words = (pixels[..., 0].astype(np.int64) << 24) | (pixels[..., 1].astype(np.int64) << 12) | pixels[..., 2]
    words = words.reshape(-1)
    if eol is not None:
        words |= eol.reshape(-1).astype(np.int64) << EOL_BIT
    if eof is not None:
        words |= eof.reshape(-1).astype(np.int64) << EOF_BIT
    return words


def transfers_for_image(pixels):
    # a whole frame, eol on every column 1023, eof on the last pixel
    rows = pixels.shape[0]
    eol = np.zeros((rows, WIDTH), dtype=np.int64)
    eol[:, WIDTH - 1] = 1
    eof = np.zeros((rows, WIDTH), dtype=np.int64)
    eof[rows - 1, WIDTH - 1] = 1
    return pack(pixels, eol, eof)


def split_frames(transfers, stripe_rows):
    # pixel port checks: short rows and short frames are padded with zeros
    frames = []
    rows = []
    row = []
    line_error = False
    for word in (int(v) for v in transfers):
        eol = (word >> EOL_BIT) & 1
        eof = (word >> EOF_BIT) & 1
        row.append(((word >> 24) & 0xFFF, (word >> 12) & 0xFFF, word & 0xFFF))
        column = len(row) - 1
        if not (eol or eof or column == WIDTH - 1):
            continue
        if column != WIDTH - 1 or not eol:
            line_error = True
        row.extend([(0, 0, 0)] * (WIDTH - len(row)))
        rows.append(row)
        row = []
        if not eof:
            continue
        received = len(rows)
        padded = -(-received // stripe_rows) * stripe_rows
        pixels = np.zeros((padded, WIDTH, 3), dtype=np.int64)
        pixels[:received] = np.array(rows, dtype=np.int64)
        frames.append(Frame(pixels, stripe_rows, line_error, padded != received, received))
        rows = []
        line_error = False
    return frames


def read_pix(path):
    with open(path) as handle:
        return np.array([int(line, 16) for line in handle if line.strip()], dtype=np.int64)


def write_pix(path, transfers):
    with open(path, "w") as handle:
        handle.write("".join(f"{int(v):010x}\n" for v in transfers))
