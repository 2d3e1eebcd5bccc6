import os

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import argparse
import functools
import multiprocessing
import random
import sys
import tempfile
import time
import zlib

import numpy as np

import bounds
import cases
import counts
import decoder
import tables
from encoder import component_records, encode_frame
from order import production_order
from pixels import Frame, rct, read_pix, split_frames, transfers_for_image
from records import mqd_maps
from stream import stream_records
from wavelet import HH, HL, LEVELS, LH, LL, WIDTH, Exact, Transform, forward, forward_direct, inverse, level_rows, level_width

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..")
WORKERS = 4
INPUTS = ("random", "smooth", "extreme", "padded")
GROUP_INPUTS = ("one_group", "zero_bottom")


# inputs

def smooth_image(rows):
    r, c = np.mgrid[0:rows, 0:WIDTH]
    red = 200 + 3 * c + 7 * r
    green = 4000 - 3 * c + 2 * r
    blue = 2048 + ((c - 512) * (c - 512)) // 300 - 5 * r
    return np.clip(np.stack((red, green, blue), axis=-1), 0, 4095)


@functools.lru_cache(maxsize=None)
def extreme_image():
    return cases.extremes()


def coefficient_frame(stripe_rows, values):
    # gray frame whose luma coefficients are zero except for the given ones
    bands = forward(np.zeros((stripe_rows, WIDTH), dtype=np.int64), stripe_rows)
    for (level, band, row, column), value in values.items():
        bands[(level, band)][row, column] = value
    luma = inverse(bands, stripe_rows, stripe_rows)
    pixels = np.stack((luma + 2048,) * 3, axis=-1)
    assert 0 <= pixels.min() and pixels.max() <= 4095
    return Frame(pixels, stripe_rows, False, False, stripe_rows)


# level 1 HH group (row 5, column 100): top half (5, 0), bottom half (0, 0)
ONE_GROUP = {(1, HH, 10, 200): 5}
# level 5 LH group (row 0, column 3): top half (-9, 0) with a level-4 child
# under member 1, bottom half and its subtree zero
ZERO_BOTTOM = {(5, LH, 0, 6): -9, (4, LH, 0, 14): 3}


@functools.lru_cache(maxsize=None)
def make_frame(name, stripe_rows):
    if name == "one_group":
        return coefficient_frame(stripe_rows, ONE_GROUP)
    if name == "zero_bottom":
        return coefficient_frame(stripe_rows, ZERO_BOTTOM)
    if name == "random":
        pixels = cases.hash_noise((stripe_rows, WIDTH, 3), 99) % 4096
        return Frame(pixels, stripe_rows, False, False, stripe_rows)
    if name == "smooth":
        return Frame(smooth_image(128), stripe_rows, False, False, 128)
    if name == "extreme":
        return Frame(np.concatenate((extreme_image(), extreme_image()[::-1])), stripe_rows, False, False, 128)
    # 100 rows with a short row 7, padded to 128 rows
    transfers = transfers_for_image(cases.textured(100, 21)).reshape(100, WIDTH)
    short = transfers[7, :600].copy()
    short[599] |= np.int64(1) << 36
    transfers = np.concatenate((transfers[:7].reshape(-1), short, transfers[8:].reshape(-1)))
    frames = split_frames(transfers, stripe_rows)
    assert len(frames) == 1 and frames[0].line_error and frames[0].frame_error
    return frames[0]


@functools.lru_cache(maxsize=None)
def frame_records(name, stripe_rows, revision):
    return component_records(make_frame(name, stripe_rows), revision)


def interleave(words, seed):
    # any order of tags within a frame, each tag's words in stream order
    generator = random.Random(seed)
    out = []
    queues = {}
    for word in words:
        tag = word >> 60
        if tag != 0xF:
            queues.setdefault(tag, []).append(word)
            continue
        pending = [list(reversed(queue)) for queue in queues.values()]
        while pending:
            queue = generator.choice(pending)
            out.append(queue.pop())
            if not queue:
                pending.remove(queue)
        queues = {}
        out.append(word)
    return out


# tasks, run in worker processes

def task_round_trip(name, stripe_rows, lanes, revision, inject):
    frame = make_frame(name, stripe_rows)
    _, records = frame_records(name, stripe_rows, revision)
    start = time.time()
    words = encode_frame(frame, lanes, revision, None, records)
    encode_time = time.time() - start
    stream = interleave(words, zlib.crc32(f"{name} {stripe_rows} {lanes} {revision}".encode()))
    saved = decoder.RANGE_TABLE
    if inject == "stream":
        # flip the first payload bit of the middle lane chunk, or of the middle
        # side chunk where every lane fits in the side stream
        chunks = [i for i, word in enumerate(stream) if word >> 60 < lanes]
        chunks = chunks or [i for i, word in enumerate(stream) if word >> 60 == 9]
        stream[chunks[len(chunks) // 2]] ^= 1 << 59
    if inject == "table":
        decoder.RANGE_TABLE = list(saved)
        decoder.RANGE_TABLE[4 * 10 + 2] += 1
    start = time.time()
    try:
        decoded = decoder.decode_stream(stream)
        problem = None
    except decoder.StreamError as error:
        problem = f"stream error: {error}"
    finally:
        decoder.RANGE_TABLE = saved
    decode_time = time.time() - start
    if problem is None:
        result = decoded[0] if len(decoded) == 1 else None
        if result is None:
            problem = f"{len(decoded)} frames decoded"
        elif not np.array_equal(result.pixels, frame.pixels):
            problem = f"{int((result.pixels != frame.pixels).any(axis=-1).sum())} pixels differ"
        elif (result.rows, result.stripe_rows, result.lanes, result.revision, result.line_error, result.frame_error) != (
            frame.pixels.shape[0], stripe_rows, lanes, revision, frame.line_error, frame.frame_error
        ):
            problem = "frame trailer fields differ"
    label = f"{name:8} stripe {stripe_rows:3} lanes {lanes} rev {revision}"
    return label, problem, len(words), encode_time, decode_time


def task_bounds():
    start = time.time()
    engine = bounds.search()
    return engine.proven, engine.observed, bounds.table(engine), bounds.support(), time.time() - start


def task_input_ranges(name, stripe_rows):
    # every value the model computes on a test input stays inside the proven range
    frame = make_frame(name, stripe_rows)
    seen = {}
    for component, plane in zip(("Y", "C", "C"), rct(frame.pixels)):
        def probe(level, value_name, key, value):
            entry = seen.setdefault((component, level, value_name), [0, 0])
            entry[0] = min(entry[0], int(value.min()))
            entry[1] = max(entry[1], int(value.max()))

        transform = Transform(stripe_rows, plane.shape[0] // stripe_rows, Exact, probe, store=False)
        for row in range(plane.shape[0]):
            transform.feed(1, plane[row], row % stripe_rows, row // stripe_rows)
        transform.flush()
    return name, stripe_rows, seen


def task_counts(name, revision):
    if name == "textured":
        frame = Frame(cases.textured(128, 1), 64, False, False, 128)
    elif name == "random":
        frame = make_frame("random", 64)
    else:
        frame = Frame(extreme_image(), 64, False, False, 64)
    return name, revision, counts.frame_counts(frame, 6, revision)


def task_case(case_name):
    case = next(c for c in cases.cases() if c.name == case_name)
    problems = []
    with tempfile.TemporaryDirectory() as scratch:
        cases.write_case(case, scratch)
        for suffix in (".pix", ".exp", ".cfg"):
            committed = os.path.join(cases.CASES, case.name + suffix)
            if not os.path.exists(committed):
                problems.append(f"{case.name}{suffix} missing")
                continue
            with open(committed) as first, open(os.path.join(scratch, case.name + suffix)) as second:
                if first.read() != second.read():
                    problems.append(f"{case.name}{suffix} differs from the generator")
    if problems:
        return case_name, problems

    # the committed stream decodes to the committed pixels
    transfers = read_pix(os.path.join(cases.CASES, case.name + ".pix"))
    frames = split_frames(transfers, case.stripe_rows)
    words = decoder.read_exp(os.path.join(cases.CASES, case.name + ".exp"))
    try:
        decoded = decoder.decode_stream(words)
    except decoder.StreamError as error:
        return case_name, [f"{case.name}.exp: {error}"]
    if len(decoded) != len(frames):
        problems.append(f"{case.name}: {len(decoded)} frames decoded, {len(frames)} sent")
    for frame, result in zip(frames, decoded):
        if not np.array_equal(frame.pixels, result.pixels):
            problems.append(f"{case.name}: decoded pixels differ")
        if (frame.line_error, frame.frame_error, case.revision) != (result.line_error, result.frame_error, result.revision):
            problems.append(f"{case.name}: trailer flags differ")
    settings = dict(line.split() for line in open(os.path.join(cases.CASES, case.name + ".cfg")))
    expected = {"stripe_rows": case.stripe_rows, "lanes": 6, "revision": case.revision, "frames": len(frames),
                "pixels": len(transfers), "words": len(words)}
    if {key: int(value) for key, value in settings.items()} != expected:
        problems.append(f"{case.name}.cfg disagrees with its files")
    return case_name, problems


def task_stream(stripe_rows, stripes):
    # sample-by-sample lifting in event order against the row engine and the record order
    plane = cases.hash_noise((stripe_rows * stripes, WIDTH), 5) % 8191 - 4095
    records = stream_records(plane, stripe_rows)
    bands = forward(plane, stripe_rows)
    order = production_order(stripes, stripe_rows)
    problems = []
    if len(records) != len(order):
        problems.append(f"{len(records)} stream records, {len(order)} in the order table")
    for index, (record, position) in enumerate(zip(records, order)):
        level, band, row, j, first, second = record
        if tuple(int(v) for v in position[:4]) != (level, band, row, j):
            problems.append(f"record {index}: stream {record[:4]}, order table {tuple(position[:4])}")
            break
        values = bands[(level, band)][row, 2 * j:2 * j + 2]
        if (int(values[0]), int(values[1])) != (first, second):
            problems.append(f"record {index}: coefficients differ")
            break
    return stripe_rows, stripes, problems


def overtaking(frame):
    # per level 1 to 4: share of LH and HH parent positions whose m_P differs
    # from the m_top that the next group row of the level writes in the same columns
    maps = [mqd_maps(forward(plane, frame.stripe_rows)) for plane in rct(frame.pixels)]
    shares = []
    for level in range(1, LEVELS):
        differ = total = 0
        for component in maps:
            for band in (LH, HH):
                parent = component[(level, band)]["parent"][:-1]
                top = component[(level, band)]["half"][2::2]
                differ += int((parent != top).sum())
                total += parent.size
        shares.append(differ / total)
    return shares


def task_overtaking(case_name):
    case = next(c for c in cases.cases() if c.name == case_name)
    frames = split_frames(case.transfers, case.stripe_rows)
    return case_name, [overtaking(frame) for frame in frames]


def task_stream_faults():
    # the decoder must reject or misdecode a damaged frame, never return its pixels
    frame = make_frame("smooth", 64)
    words = encode_frame(frame, 6, 0)
    side = [i for i, word in enumerate(words) if word >> 60 == 9]
    lane = [i for i, word in enumerate(words) if word >> 60 < 6]
    faults = {
        "last side chunk dropped": words[:side[-1]] + words[side[-1] + 1:],
        "zero side chunk added": words[:-1] + [9 << 60] + words[-1:],
        "first length code changed": words[:side[0]] + [words[side[0]] ^ (1 << 59)] + words[side[0] + 1:],
        "lane chunk dropped": words[:lane[0]] + words[lane[0] + 1:],
        "chunk of lane 6 added": words[:-1] + [6 << 60] + words[-1:],
        "reserved tag 0xe added": words[:-1] + [0xE << 60] + words[-1:],
    }
    problems = []
    for name, damaged in faults.items():
        try:
            decoded = decoder.decode_stream(damaged)
        except decoder.StreamError:
            continue
        if len(decoded) == 1 and np.array_equal(decoded[0].pixels, frame.pixels):
            problems.append(f"{name}: decoded without an error")
    return len(faults), problems


# checks in the main process

class Report:
    def __init__(self):
        self.failures = []

    def check(self, condition, text):
        if not condition:
            self.failures.append(text)
            print(f"FAIL {text}")
        return condition


def check_table(report):
    path = os.path.join(ROOT, "rtl", "coder_table.v")
    if not os.path.exists(path):
        report.check(False, "rtl/coder_table.v missing")
        return
    with open(path) as handle:
        report.check(handle.read() == tables.verilog(), "rtl/coder_table.v differs from model/tables.py")


def check_transform(report):
    for stripe_rows, stripes in ((64, 3), (128, 2)):
        for seed, span in ((1, 8191), (2, 2)):
            plane = cases.hash_noise((stripe_rows * stripes, WIDTH), seed) % span - span // 2
            if span == 2:
                plane = plane * 8190 + 4095
            bands = forward(plane, stripe_rows)
            direct = forward_direct(plane, stripe_rows)
            report.check(all(np.array_equal(bands[key], direct[key]) for key in direct),
                         f"column-state lifting differs from the 5/3 formulas ({stripe_rows} rows x {stripes})")
            report.check(np.array_equal(inverse(bands, stripe_rows, plane.shape[0]), plane),
                         f"inverse lifting is not exact ({stripe_rows} rows x {stripes})")


def check_order(report):
    for stripes, stripe_rows in ((1, 64), (3, 64), (1, 128), (2, 128)):
        order = production_order(stripes, stripe_rows)
        label = f"order {stripes} x {stripe_rows}"
        report.check(len(order) == 32768 * stripes * stripe_rows // 64, f"{label}: record count {len(order)}")
        index = {}
        for level in range(1, LEVELS + 1):
            for band in (0, 1, 2, 3):
                if band == LL and level != LEVELS:
                    continue
                rows = stripes * (level_rows(level, stripe_rows) // 2)
                table = np.full((rows, level_width(level) // 4), -1, dtype=np.int64)
                select = np.nonzero((order[:, 0] == level) & (order[:, 1] == band))[0]
                table[order[select, 2], order[select, 3]] = select
                report.check(len(select) == table.size and (table >= 0).all(), f"{label}: records of {level}/{band} not unique")
                index[(level, band)] = table
        late_parents = 0
        for (level, band), table in index.items():
            report.check((table[0::2] < table[1::2]).all(), f"{label}: bottom half before top half in {level}/{band}")
            if level == LEVELS:
                continue
            parent = index[(level + 1, band)]
            groups = np.maximum(table[0::2], table[1::2])
            parents = np.repeat(parent, 2, axis=1)
            late_parents += int((groups >= parents).sum())
        report.check(late_parents == 0, f"{label}: {late_parents} parent records produced before a child group")


def check_groups(report):
    # the directed frames hold exactly the intended groups
    for stripe_rows in (64, 128):
        planes = rct(make_frame("one_group", stripe_rows).pixels)
        report.check(not planes[1].any() and not planes[2].any(), "one_group: chroma not zero")
        maps = mqd_maps(forward(planes[0], stripe_rows))
        fields = maps[(1, HH)]
        report.check(fields["half"][10, 100] == 3 and fields["half"][11, 100] == 0 and fields["parent"][5, 100] == 3,
                     f"one_group {stripe_rows}: m_top, m_bot, m_P not 3, 0, 3")
        others = sum(int(np.count_nonzero(maps[(1, band)]["half"])) for band in (HL, LH, HH))
        report.check(others == 1, f"one_group {stripe_rows}: {others} nonzero half-groups at level 1")

        planes = rct(make_frame("zero_bottom", stripe_rows).pixels)
        fields = mqd_maps(forward(planes[0], stripe_rows))[(5, LH)]
        report.check(fields["half"][0, 3] == 4 and fields["half"][1, 3] == 0 and fields["member"][0, 7] == 2,
                     f"zero_bottom {stripe_rows}: level 5 group not top 4 with member 2, bottom 0")


def print_bounds(lines, elapsed):
    print(f"\nworst-case values ({elapsed:.1f} s), proven for every input, seen on concrete inputs")
    bounds.print_table(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--inject", choices=("stream", "table"))
    parser.add_argument("--quick", action="store_true")
    arguments = parser.parse_args()
    report = Report()
    begin = time.time()

    check_table(report)
    check_transform(report)
    check_order(report)
    check_groups(report)
    print(f"tables, lifting, record order and directed groups checked ({time.time() - begin:.1f} s)")

    trips = []
    for name in INPUTS + GROUP_INPUTS:
        for stripe_rows in (64, 128):
            for lanes in range(4, 9):
                for revision in (0, 1):
                    trips.append((name, stripe_rows, lanes, revision, arguments.inject))
    if arguments.quick or arguments.inject:
        trips = [t for t in trips if t[0] in ("smooth",) + GROUP_INPUTS and t[1] == 64 and t[2] in (4, 6)]

    with multiprocessing.Pool(WORKERS) as pool:
        pending_bounds = None if arguments.quick or arguments.inject else pool.apply_async(task_bounds)
        pending_trips = [pool.apply_async(task_round_trip, trip) for trip in sorted(trips, key=lambda t: t[0] != "random")]
        pending_streams = [pool.apply_async(task_stream, (64, 2)), pool.apply_async(task_stream, (128, 1))]
        pending_ranges = [pool.apply_async(task_input_ranges, (name, rows)) for name in INPUTS for rows in (64, 128)]
        full = not (arguments.quick or arguments.inject)
        pending_counts = [pool.apply_async(task_counts, (name, revision))
                          for name in ("textured", "random", "extreme") for revision in (0, 1)] if full else []
        pending_cases = [pool.apply_async(task_case, (case.name,)) for case in cases.cases()] if full else []
        pending_overtaking = [pool.apply_async(task_overtaking, (name,)) for name in ("tall", "alternating")] if full else []
        pending_faults = pool.apply_async(task_stream_faults)

        print("\nround trips (encode s, decode s, words)")
        for pending in pending_trips:
            label, problem, words, encode_time, decode_time = pending.get()
            status = "ok" if problem is None else "FAIL " + problem
            print(f"  {label}: {encode_time:5.2f} {decode_time:5.2f} {words:6d} {status}")
            report.check(problem is None, f"round trip {label}: {problem}")

        count, problems = pending_faults.get()
        for problem in problems:
            report.check(False, f"damaged stream: {problem}")
        print(f"{count - len(problems)} of {count} damaged streams caught")

        for pending in pending_streams:
            stripe_rows, stripes, problems = pending.get()
            report.check(not problems, f"event-order lifting {stripes} x {stripe_rows}: {problems}")
        print("sample-by-sample lifting matches the record order and coefficients")

        if pending_bounds is not None:
            proven, observed, lines, support, elapsed = pending_bounds.get()
            print_bounds(lines, elapsed)
            # heights 64 to 512 cover every stripe height only if no value sees both stripe edges
            report.check(support < 128, f"a value depends on {support} rows of a stripe")
            for key, (lo, hi) in proven.items():
                seen = observed.get(key)
                report.check(seen is not None and lo <= seen[0] and seen[1] <= hi, f"bounds {key}: seen {seen} outside {lo}..{hi}")
                if key[2] in ("HL", "LH", "HH") or (key[1] == LEVELS and key[2] == "LL"):
                    report.check(max(-lo, hi) <= 32767, f"bounds {key}: coefficient exceeds 15 bits")
            for pending in pending_ranges:
                name, stripe_rows, seen = pending.get()
                for key, (lo, hi) in seen.items():
                    report.check(proven[key][0] <= lo and hi <= proven[key][1],
                                 f"input {name}/{stripe_rows}: {key} {lo}..{hi} outside {proven[key]}")
            print("every value on the round-trip inputs lies inside the proven ranges")

        if full:
            print("\nrecords per input row (R1)")
            for stripes, stripe_rows in ((2, 64), (1, 128)):
                for line in counts.record_table(stripes, stripe_rows):
                    print("  " + line)
                per_row, _ = counts.row_records(stripes, stripe_rows)
                report.check(3 * per_row.max() <= counts.CYCLES_PER_ROW, "more than one record per cycle in a row")

            print("\nmodeled bins, LANES = 6 (R11)")
            print(f"  {'data':9} {'rev':>3} {'words':>6} {'bins/rec max':>12} {'mean':>5} {'bins/row max':>12} "
                  f"{'mean':>7} {'flush max':>9} {'bins/pix':>8} {'lane/seg max':>12} {'mean':>5} {'raw bits/pix':>12}")
            for pending in pending_counts:
                name, revision, figures = pending.get()
                print(f"  {name:9} {revision:3d} {figures['words']:6d} {figures['bins_per_record_max']:12d} "
                      f"{figures['bins_per_record_mean']:5.2f} {figures['bins_per_row_max']:12d} "
                      f"{figures['bins_per_row_mean']:7.0f} {figures['bins_per_flush_step_max']:9d} "
                      f"{figures['bins_per_pixel']:8.2f} {figures['lane_bins_max']:12d} {figures['lane_bins_mean']:5.1f} "
                      f"{figures['raw_bits_per_pixel']:12.2f}")
                limit = 9 if revision == 0 else 11
                report.check(figures["bins_per_record_max"] <= limit, f"{name} rev {revision}: more than {limit} bins in a record")
                if revision == 0:
                    report.check(figures["bins_per_pixel"] <= 7.5, f"{name}: more than 7.5 modeled bins per pixel")

            print("\nLH and HH parent positions whose m_P differs from the next group row's m_top, levels 1 to 4")
            for pending in pending_overtaking:
                name, frames = pending.get()
                for shares in frames:
                    print(f"  {name:12} " + " ".join(f"{100 * share:5.1f}%" for share in shares))
                    if name == "alternating":
                        report.check(min(shares) > 0.5, f"alternating: a level below 50% ({shares})")

            print("\ntest cases")
            for pending in pending_cases:
                name, problems = pending.get()
                print(f"  {name:12} {'ok' if not problems else 'FAIL'}")
                for problem in problems:
                    report.check(False, problem)

    print(f"\n{len(report.failures)} failures, {time.time() - begin:.0f} s")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
