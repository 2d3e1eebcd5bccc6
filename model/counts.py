import numpy as np

from encoder import COMPONENTS, Stats, component_records, encode_frame
from order import production_order
from wavelet import WIDTH

CYCLES_PER_ROW = 2 * WIDTH


def row_records(stripes, stripe_rows):
    # records of one component that each input row (then each flush step) triggers
    order = production_order(stripes, stripe_rows)
    rows = stripes * stripe_rows
    counts = np.bincount(order[:, 4], minlength=rows + 10)
    return counts[:rows], counts[rows:]


def frame_counts(frame, lanes=6, revision=0):
    stats = Stats()
    order, records = component_records(frame, revision)
    words = encode_frame(frame, lanes, revision, stats, records)
    rows = frame.pixels.shape[0]
    trigger = order[:, 4]
    record_bins = np.stack([stats.bins_by_record(c) for c in range(COMPONENTS)])
    row_bins = np.bincount(trigger, weights=record_bins.sum(axis=0), minlength=rows + 10)
    lane_bins = np.array([segment.lane_bins for segment in stats.segments])
    return {
        "words": len(words),
        "bins_per_record_max": int(record_bins.max()),
        "bins_per_record_mean": float(record_bins.mean()),
        "bins_per_row_max": int(row_bins[:rows].max()),
        "bins_per_row_mean": float(row_bins[:rows].mean()),
        "bins_per_flush_step_max": int(row_bins[rows:].max()),
        "bins_per_pixel": float(record_bins.sum() / (rows * WIDTH)),
        "lane_bins_max": int(lane_bins.max()),
        "lane_bins_mean": float(lane_bins.mean()),
        "segment_bins_max": int(lane_bins.sum(axis=1).max()),
        "raw_bits_per_pixel": float(sum(segment.stream_bits[-1] for segment in stats.segments) / (rows * WIDTH)),
    }


def record_table(stripes, stripe_rows):
    per_row, flush = row_records(stripes, stripe_rows)
    total = COMPONENTS * per_row
    lines = [
        f"stripe rows {stripe_rows}, stripes {stripes}: records per input row per component "
        f"max {per_row.max()}, mean {per_row.mean():.1f}; all components max {total.max()} "
        f"({total.max() / CYCLES_PER_ROW:.3f} per cycle at {CYCLES_PER_ROW} cycles per row), "
        f"mean {total.mean():.1f} ({total.mean() / CYCLES_PER_ROW:.3f} per cycle)",
        "  records per component by row within the stripe (first 8 rows and the last 2):",
        "  " + " ".join(str(v) for v in per_row[:8]) + " ... " + " ".join(str(v) for v in per_row[stripe_rows - 2:stripe_rows]),
        f"  next stripe rows 0..3: " + (" ".join(str(v) for v in per_row[stripe_rows:stripe_rows + 4]) if stripes > 1 else "-"),
        f"  frame-end flush steps (level 1 row 0, 1, level 2 row 0, 1, ...): " + " ".join(str(v) for v in flush),
    ]
    return lines
