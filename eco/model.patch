--- a/model/cases.py
+++ b/model/cases.py
@@ -10,9 +10,10 @@
 import numpy as np
 
 import bounds
-from encoder import encode_frame
-from pixels import inverse_rct, split_frames, transfers_for_image, write_pix
-from wavelet import LEVELS, WIDTH, forward, inverse
+import decoder
+from encoder import component_records, encode_frame
+from pixels import inverse_rct, rct, split_frames, transfers_for_image, write_pix
+from wavelet import HH, LEVELS, LH, LL, WIDTH, forward, inverse
 
 HERE = os.path.dirname(os.path.abspath(__file__))
 CASES = os.path.join(HERE, "..", "tests", "cases")
@@ -134,6 +135,137 @@
     return pixels
 
 
+def from_coefficients(rows, value):
+    # pixels whose three components hold the given wavelet coefficients, one stripe
+    planes = []
+    for component in range(3):
+        bands = forward(np.zeros((rows, WIDTH), dtype=np.int64), rows)
+        for (level, band), array in bands.items():
+            r, c = np.mgrid[0:array.shape[0], 0:array.shape[1]]
+            array[...] = value(component, level, band, r, c)
+        planes.append(inverse(bands, rows, rows))
+    pixels = inverse_rct(*planes)
+    assert 0 <= pixels.min() and pixels.max() <= 4095
+    return pixels
+
+
+def dense_values(component, level, band, r, c):
+    # nonzero everywhere, magnitudes 1 to 2^(level+1)
+    noise = hash_noise((2,) + r.shape, 60 + 16 * component + 4 * level + band)
+    magnitude = 1 + noise[0] % (2 << level)
+    return np.where(noise[1] & 1, -magnitude, magnitude)
+
+
+# the two groups of review R17, as in the directed round trips of model/check.py:
+# a level-1 HH group with top half (5, 0) and bottom half (0, 0), and a level-5
+# LH group with top half (-9, 0), a level-4 child under member 1 and a zero bottom half
+REVIEW_GROUPS = {(1, HH, 10, 200): 5, (5, LH, 0, 6): -9, (4, LH, 0, 14): 3}
+
+
+def zero_groups_values(component, level, band, r, c):
+    # Cb holds only the review groups. Y and Cr have four blocks of four root
+    # groups: top halves zero, bottom halves zero, zero root groups, and zero
+    # and nonzero subtrees alternating at every level.
+    if component == 1:
+        values = np.zeros(r.shape, dtype=np.int64)
+        for (at_level, at_band, row, column), value in REVIEW_GROUPS.items():
+            if (at_level, at_band) == (level, band):
+                values[row, column] = value
+        return values
+    values = dense_values(component, level, band, r, c)
+    shift = LEVELS - level
+    block = (c >> shift) >> 3
+    keep = np.ones(r.shape, dtype=bool)
+    for above in range(level, LEVELS + 1):
+        # the coefficient at level 'above' over this one, and its group
+        row = r >> (above - level)
+        column = c >> (above - level)
+        group = (row >> 1) + (column >> 1) + above
+        top_zero = (block == 0) & (row % 2 == 0) & (group % 3 == 0)
+        bottom_zero = (block == 1) & (row % 2 == 1) & (group % 3 == 0)
+        keep &= ~top_zero & ~bottom_zero
+        if above > level:
+            # a coefficient below an odd one of block 3 lies in a zero subtree
+            keep &= ~((block == 3) & ((row + column) % 2 == 1))
+    root = (c >> shift) >> 1
+    keep &= ~((block == 2) & (root % 2 == 0))
+    return np.where(keep, values, 0)
+
+
+def zero_groups():
+    return from_coefficients(64, zero_groups_values)
+
+
+def dense():
+    return from_coefficients(64, dense_values)
+
+
+def census(pixels, stripe_rows):
+    # per component, block of four root groups and level: records without a
+    # bin below level 5, half-groups that are zero under a nonzero m_P, zero
+    # roots and member flags
+    counts = {}
+    frame = split_frames(transfers_for_image(pixels), stripe_rows)[0]
+    order, records = component_records(frame)
+    for component, words in enumerate(records):
+        for (level, band, row, j, _), word in zip(order.tolist(), words.tolist()):
+            m_half = (word >> 51) & 15
+            m_parent = (word >> 43) & 15
+            key = (component, (j >> (LEVELS - level)) >> 2, level)
+            entry = counts.setdefault(key, {"records": 0, "silent": 0, "top_zero": 0, "bottom_zero": 0,
+                                            "zero_root": 0, "flag_one": 0, "flag_zero": 0})
+            entry["records"] += 1
+            entry["silent"] += level < LEVELS and (m_parent if row & 1 else m_half) == 0
+            if row & 1:
+                m_top = (word >> 47) & 15
+                entry["top_zero"] += m_top == 0 and m_parent > 0
+                entry["bottom_zero"] += m_half == 0 and m_parent > 0
+                entry["zero_root"] += level == LEVELS and m_parent == 0
+            if level >= 2 and band != LL and m_half >= 1:
+                for member in ((word >> 39) & 15, (word >> 35) & 15):
+                    entry["flag_one" if member == 0 else "flag_zero"] += 1
+    return counts
+
+
+def total(counts, field, block=None, level=None, component=None):
+    return sum(entry[field] for (c, b, l), entry in counts.items()
+               if block in (None, b) and level in (None, l) and component in (None, c))
+
+
+def check_zero_stripe(pixels):
+    assert all(not array.any() for plane in rct(pixels) for array in forward(plane, 64).values())
+
+
+def check_zero_groups(pixels):
+    counts = census(pixels, 64)
+    # Cb: the review groups' bottom halves are zero under a nonzero m_P, and
+    # below level 5 only the eight records above the nonzero level-1 and
+    # level-4 pairs have bins
+    assert total(counts, "bottom_zero", level=1, component=1) > 0
+    assert total(counts, "bottom_zero", level=LEVELS, component=1) > 0
+    coded = sum(total(counts, "records", level=level, component=1) - total(counts, "silent", level=level, component=1)
+                for level in range(1, LEVELS))
+    assert coded == 8
+    for component in (0, 2):
+        for level in range(1, LEVELS + 1):
+            assert total(counts, "top_zero", 0, level, component) > 0
+            assert total(counts, "bottom_zero", 1, level, component) > 0
+        for level in range(1, LEVELS):
+            assert total(counts, "silent", 0, level, component) > 0
+            assert total(counts, "silent", 3, level, component) > 0
+        for level in range(2, LEVELS + 1):
+            assert total(counts, "flag_one", 3, level, component) > 0
+            assert total(counts, "flag_zero", 3, level, component) > 0
+        assert total(counts, "zero_root", 2, LEVELS, component) > 0
+
+
+def check_dense(pixels):
+    counts = census(pixels, 64)
+    assert total(counts, "silent") == 0 and total(counts, "flag_one") == 0
+    for level in range(2, LEVELS + 1):
+        assert total(counts, "flag_zero", level=level) > 0
+
+
 def short_line_transfers():
     pixels = textured(64, 11)
     words = transfers_for_image(pixels).reshape(64, WIDTH)
@@ -154,6 +286,7 @@
     make: object
     stripe_rows: int = 64
     revision: int = 0
+    check: object = None
 
     @functools.cached_property
     def transfers(self):
@@ -185,30 +318,54 @@
                lambda: transfers_for_image(alternating()), stripe_rows=128)
     yield Case("zerotree", "Revision 1, one 64-row gray frame (Cb = Cr = 0) with textured luma.",
                lambda: transfers_for_image(gray(textured(64, 5)[..., 1])), revision=1)
+    yield Case("zero_stripe", "Revision 1, one 64-row frame of flat gray 2048, so every coefficient of every "
+               "component is zero.",
+               lambda: transfers_for_image(np.full((64, WIDTH, 3), 2048, dtype=np.int64)), revision=1,
+               check=check_zero_stripe)
+    yield Case("zero_groups", "Revision 1, one 64-row frame built from coefficients. Cb is zero but for the two "
+               "groups of review R17 (the one_group and zero_bottom frames of model/check.py). Y and Cr have four "
+               "blocks of four root groups (256 columns): groups whose top half alone is zero at every level, groups "
+               "whose bottom half is zero under a nonzero m_P at every level, zero root groups of every band at "
+               "level 5, and zero and nonzero subtrees alternating at every level. Every other coefficient is nonzero.",
+               lambda: transfers_for_image(zero_groups()), revision=1, check=check_zero_groups)
+    yield Case("dense", "Revision 1, one 64-row frame built from coefficients, every one nonzero, so no subtree is "
+               "zero and every member flag is 0.",
+               lambda: transfers_for_image(dense()), revision=1, check=check_dense)
 
 
-def encode(case):
+def encode(case, revision):
     words = []
     frames = split_frames(case.transfers, case.stripe_rows)
     for frame in frames:
-        words += encode_frame(frame, LANES, case.revision)
+        words += encode_frame(frame, LANES, revision)
     return frames, words
 
 
-def settings(case, frames, words):
-    return (f"stripe_rows {case.stripe_rows}\nlanes {LANES}\nrevision {case.revision}\n"
+def settings(case, revision, frames, words):
+    return (f"stripe_rows {case.stripe_rows}\nlanes {LANES}\nrevision {revision}\n"
             f"frames {len(frames)}\npixels {len(case.transfers)}\nwords {len(words)}\n")
 
 
-def readme(rows):
+def round_trip(case, revision, frames, words):
+    # the model's decoder gives back every padded frame and its flags
+    decoded = decoder.decode_stream(words)
+    assert len(decoded) == len(frames), case.name
+    for frame, result in zip(frames, decoded):
+        assert np.array_equal(frame.pixels, result.pixels), case.name
+        assert (result.revision, result.line_error, result.frame_error) == (
+            revision, frame.line_error, frame.frame_error), case.name
+
+
+def readme(rows, revision):
+    option = f" --revision {revision}" if revision else ""
     lines = [
         "Test cases",
         "==========",
         "",
-        "The cases in the table below are generated by ``python3 model/cases.py`` from",
+        f"The cases in the table below are generated by ``python3 model/cases.py{option}`` from",
         "the reference model and carry no header line. The cases line_and_frame_errors,",
         "missing_eol_then_short_frame and textured_and_flat_frames are generated by",
-        "``python3 tests/cases/make_bench_cases.py``, which names itself in the first",
+        f"``python3 tests/cases/make_bench_cases.py{option}``, which names itself in the first",
         "line of each file. A case NAME has three files:",
         "",
         "* ``NAME.pix``: one pixel transfer per line, 10 hex digits,",
@@ -223,6 +380,15 @@
         "",
         "All cases use LANES = 6.",
         "",
+    ]
+    if revision:
+        lines += [
+            f"Every case is coded in revision {revision}. Each stream is decoded by the model's decoder",
+            "as it is written and must give back its frames, and the zero_stripe, zero_groups and",
+            "dense cases are also checked to hold the zero trees that their text gives.",
+            "",
+        ]
+    lines += [
         ".. list-table::",
         "   :header-rows: 1",
         "",
@@ -232,17 +398,24 @@
         "     - Generator",
     ]
     for name, text, count in rows:
-        lines += [f"   * - {name}", f"     - {text}", f"     - {count}", f"     - ``python3 model/cases.py --only {name}``"]
+        lines += [f"   * - {name}", f"     - {text}", f"     - {count}",
+                  f"     - ``python3 model/cases.py{option} --only {name}``"]
     return "\n".join(lines) + "\n"
 
 
-def write_case(case, target):
-    frames, words = encode(case)
+def write_case(case, target, revision=0, check_stream=False):
+    # a case of revision 1 keeps it
+    revision = case.revision or revision
+    frames, words = encode(case, revision)
+    if check_stream:
+        round_trip(case, revision, frames, words)
+    if case.check is not None:
+        case.check(frames[0].pixels)
     write_pix(os.path.join(target, case.name + ".pix"), case.transfers)
     with open(os.path.join(target, case.name + ".exp"), "w") as handle:
         handle.write("".join(f"{word:016x}\n" for word in words))
     with open(os.path.join(target, case.name + ".cfg"), "w") as handle:
-        handle.write(settings(case, frames, words))
+        handle.write(settings(case, revision, frames, words))
     return len(words)
 
 
@@ -250,6 +423,7 @@
     parser = argparse.ArgumentParser()
     parser.add_argument("--only", action="append")
     parser.add_argument("--target", default=CASES)
+    parser.add_argument("--revision", type=int, default=0)
     arguments = parser.parse_args()
     os.makedirs(arguments.target, exist_ok=True)
     rows = []
@@ -257,12 +431,12 @@
         if arguments.only and case.name not in arguments.only:
             rows.append((case.name, case.text, None))
             continue
-        count = write_case(case, arguments.target)
+        count = write_case(case, arguments.target, arguments.revision, arguments.revision != 0)
         print(f"{case.name:12} {len(case.transfers):7d} pixels {count:7d} words")
         rows.append((case.name, case.text, count))
     if all(count is not None for _, _, count in rows):
         with open(os.path.join(arguments.target, "README.rst"), "w") as handle:
-            handle.write(readme(rows))
+            handle.write(readme(rows, arguments.revision))
 
 
 if __name__ == "__main__":
--- a/model/check.py
+++ b/model/check.py
@@ -17,6 +17,7 @@
 import cases
 import counts
 import decoder
+import entropy
 import tables
 from encoder import component_records, encode_frame
 from order import production_order
@@ -89,8 +90,8 @@
 
 
 @functools.lru_cache(maxsize=None)
-def frame_records(name, stripe_rows, revision):
-    return component_records(make_frame(name, stripe_rows), revision)
+def frame_records(name, stripe_rows):
+    return component_records(make_frame(name, stripe_rows))
 
 
 def interleave(words, seed):
@@ -118,7 +119,7 @@
 
 def task_round_trip(name, stripe_rows, lanes, revision, inject):
     frame = make_frame(name, stripe_rows)
-    _, records = frame_records(name, stripe_rows, revision)
+    _, records = frame_records(name, stripe_rows)
     start = time.time()
     words = encode_frame(frame, lanes, revision, None, records)
     encode_time = time.time() - start
@@ -179,21 +180,54 @@
     return name, stripe_rows, seen
 
 
-def task_counts(name, revision):
+# faults for --inject, each breaking one bound of revision 1 in the bin counts
+
+def flag_ahead(word, revision, modeled, raw, binarize=entropy.binarize):
+    # the flag goes in front of the whole member code of revision 0, so a
+    # member code can take three modeled bins
+    binarize(word, 0, modeled, raw)
+    level = (word >> 57) & 7
+    m_half = (word >> 51) & 15
+    if revision == 1 and level >= 2 and not (word >> 56) & 1 and m_half >= 1:
+        base = 6 + 4 * (level - 1) + 2
+        modeled += [base * 2 + (member == 0) for member in ((word >> 39) & 15, (word >> 35) & 15)]
+
+
+def level1_flags(word, revision, modeled, raw, binarize=entropy.binarize):
+    # level-1 records send the two member flags too, although their members have no MQD
+    binarize(word, revision, modeled, raw)
+    if revision == 1 and (word >> 57) & 7 == 1 and (word >> 51) & 15 >= 1:
+        modeled += [(6 + 2) * 2 + 1] * 2
+
+
+FAULTS = {"flag_ahead": flag_ahead, "level1_flags": level1_flags}
+
+
+def task_counts(name, revision, inject):
     if name == "textured":
         frame = Frame(cases.textured(128, 1), 64, False, False, 128)
     elif name == "random":
         frame = make_frame("random", 64)
     else:
         frame = Frame(extreme_image(), 64, False, False, 64)
-    return name, revision, counts.frame_counts(frame, 6, revision)
+    saved = entropy.binarize
+    entropy.binarize = FAULTS.get(inject, saved)
+    try:
+        return name, revision, counts.frame_counts(frame, 6, revision)
+    finally:
+        entropy.binarize = saved
 
 
 def task_case(case_name):
     case = next(c for c in cases.cases() if c.name == case_name)
     problems = []
+    # the folder holds the vectors of one revision, which each case's settings name
+    settings_path = os.path.join(cases.CASES, case.name + ".cfg")
+    revision = case.revision
+    if os.path.exists(settings_path):
+        revision = case.revision or int(dict(line.split() for line in open(settings_path)).get("revision", 0))
     with tempfile.TemporaryDirectory() as scratch:
-        cases.write_case(case, scratch)
+        cases.write_case(case, scratch, revision)
         for suffix in (".pix", ".exp", ".cfg"):
             committed = os.path.join(cases.CASES, case.name + suffix)
             if not os.path.exists(committed):
@@ -218,10 +252,10 @@
     for frame, result in zip(frames, decoded):
         if not np.array_equal(frame.pixels, result.pixels):
             problems.append(f"{case.name}: decoded pixels differ")
-        if (frame.line_error, frame.frame_error, case.revision) != (result.line_error, result.frame_error, result.revision):
+        if (frame.line_error, frame.frame_error, revision) != (result.line_error, result.frame_error, result.revision):
             problems.append(f"{case.name}: trailer flags differ")
     settings = dict(line.split() for line in open(os.path.join(cases.CASES, case.name + ".cfg")))
-    expected = {"stripe_rows": case.stripe_rows, "lanes": 6, "revision": case.revision, "frames": len(frames),
+    expected = {"stripe_rows": case.stripe_rows, "lanes": 6, "revision": revision, "frames": len(frames),
                 "pixels": len(transfers), "words": len(words)}
     if {key: int(value) for key, value in settings.items()} != expected:
         problems.append(f"{case.name}.cfg disagrees with its files")
@@ -285,6 +319,7 @@
         "lane chunk dropped": words[:lane[0]] + words[lane[0] + 1:],
         "chunk of lane 6 added": words[:-1] + [6 << 60] + words[-1:],
         "reserved tag 0xe added": words[:-1] + [0xE << 60] + words[-1:],
+        "revision 2 in the trailer": words[:-1] + [words[-1] | (2 << 36)],
     }
     problems = []
     for name, damaged in faults.items():
@@ -386,7 +421,7 @@
 
 def main():
     parser = argparse.ArgumentParser()
-    parser.add_argument("--inject", choices=("stream", "table"))
+    parser.add_argument("--inject", choices=("stream", "table") + tuple(FAULTS))
     parser.add_argument("--quick", action="store_true")
     arguments = parser.parse_args()
     report = Report()
@@ -406,6 +441,8 @@
                     trips.append((name, stripe_rows, lanes, revision, arguments.inject))
     if arguments.quick or arguments.inject:
         trips = [t for t in trips if t[0] in ("smooth",) + GROUP_INPUTS and t[1] == 64 and t[2] in (4, 6)]
+    if arguments.inject in FAULTS:
+        trips = []
 
     with multiprocessing.Pool(WORKERS) as pool:
         pending_bounds = None if arguments.quick or arguments.inject else pool.apply_async(task_bounds)
@@ -413,8 +450,9 @@
         pending_streams = [pool.apply_async(task_stream, (64, 2)), pool.apply_async(task_stream, (128, 1))]
         pending_ranges = [pool.apply_async(task_input_ranges, (name, rows)) for name in INPUTS for rows in (64, 128)]
         full = not (arguments.quick or arguments.inject)
-        pending_counts = [pool.apply_async(task_counts, (name, revision))
-                          for name in ("textured", "random", "extreme") for revision in (0, 1)] if full else []
+        counted = full or arguments.inject in FAULTS
+        pending_counts = [pool.apply_async(task_counts, (name, revision, arguments.inject))
+                          for name in ("textured", "random", "extreme") for revision in (0, 1)] if counted else []
         pending_cases = [pool.apply_async(task_case, (case.name,)) for case in cases.cases()] if full else []
         pending_overtaking = [pool.apply_async(task_overtaking, (name,)) for name in ("tall", "alternating")] if full else []
         pending_faults = pool.apply_async(task_stream_faults)
@@ -453,14 +491,7 @@
                                  f"input {name}/{stripe_rows}: {key} {lo}..{hi} outside {proven[key]}")
             print("every value on the round-trip inputs lies inside the proven ranges")
 
-        if full:
-            print("\nrecords per input row (R1)")
-            for stripes, stripe_rows in ((2, 64), (1, 128)):
-                for line in counts.record_table(stripes, stripe_rows):
-                    print("  " + line)
-                per_row, _ = counts.row_records(stripes, stripe_rows)
-                report.check(3 * per_row.max() <= counts.CYCLES_PER_ROW, "more than one record per cycle in a row")
-
+        if pending_counts:
             print("\nmodeled bins, LANES = 6 (R11)")
             print(f"  {'data':9} {'rev':>3} {'words':>6} {'bins/rec max':>12} {'mean':>5} {'bins/row max':>12} "
                   f"{'mean':>7} {'flush max':>9} {'bins/pix':>8} {'lane/seg max':>12} {'mean':>5} {'raw bits/pix':>12}")
@@ -471,10 +502,17 @@
                       f"{figures['bins_per_row_mean']:7.0f} {figures['bins_per_flush_step_max']:9d} "
                       f"{figures['bins_per_pixel']:8.2f} {figures['lane_bins_max']:12d} {figures['lane_bins_mean']:5.1f} "
                       f"{figures['raw_bits_per_pixel']:12.2f}")
-                limit = 9 if revision == 0 else 11
-                report.check(figures["bins_per_record_max"] <= limit, f"{name} rev {revision}: more than {limit} bins in a record")
-                if revision == 0:
-                    report.check(figures["bins_per_pixel"] <= 7.5, f"{name}: more than 7.5 modeled bins per pixel")
+                # both revisions keep the bounds of the specification
+                report.check(figures["bins_per_record_max"] <= 9, f"{name} rev {revision}: more than 9 modeled bins in a record")
+                report.check(figures["bins_per_pixel"] <= 6.75, f"{name} rev {revision}: more than 6.75 modeled bins per pixel")
+
+        if full:
+            print("\nrecords per input row (R1)")
+            for stripes, stripe_rows in ((2, 64), (1, 128)):
+                for line in counts.record_table(stripes, stripe_rows):
+                    print("  " + line)
+                per_row, _ = counts.row_records(stripes, stripe_rows)
+                report.check(3 * per_row.max() <= counts.CYCLES_PER_ROW, "more than one record per cycle in a row")
 
             print("\nLH and HH parent positions whose m_P differs from the next group row's m_top, levels 1 to 4")
             for pending in pending_overtaking:
--- a/model/counts.py
+++ b/model/counts.py
@@ -17,7 +17,7 @@
 
 def frame_counts(frame, lanes=6, revision=0):
     stats = Stats()
-    order, records = component_records(frame, revision)
+    order, records = component_records(frame)
     words = encode_frame(frame, lanes, revision, stats, records)
     rows = frame.pixels.shape[0]
     trigger = order[:, 4]
--- a/model/encoder.py
+++ b/model/encoder.py
@@ -41,16 +41,16 @@
         return np.concatenate([np.array(b, dtype=np.int64) for b in self.record_bins[component]])
 
 
-def component_records(frame, revision):
+def component_records(frame):
     stripes = frame.pixels.shape[0] // frame.stripe_rows
     order = production_order(stripes, frame.stripe_rows)
     planes = rct(frame.pixels)
-    return order, [record_words(forward(plane, frame.stripe_rows), order, revision) for plane in planes]
+    return order, [record_words(forward(plane, frame.stripe_rows), order) for plane in planes]
 
 
 def encode_frame(frame, lanes=6, revision=0, stats=None, records=None):
     if records is None:
-        order, records = component_records(frame, revision)
+        order, records = component_records(frame)
     total = len(records[0])
     words = []
     side = SideStream()
--- a/model/entropy.py
+++ b/model/entropy.py
@@ -13,8 +13,6 @@
 
 def binarize(word, revision, modeled, raw):
     # modeled bins go out as context * 2 + bin, raw bits as (value, width)
-    if word >> 63:
-        return
     level = (word >> 57) & 7
     ll = (word >> 56) & 1
     m_half = (word >> 51) & 15
--- a/model/records.py
+++ b/model/records.py
@@ -35,7 +35,7 @@
     return ((values < 0).astype(np.int64) << 15) | np.abs(values)
 
 
-def record_words(bands, order, revision=0):
+def record_words(bands, order):
     # reversal buffer words of one component in production order
     maps = mqd_maps(bands)
     words = np.zeros(len(order), dtype=np.uint64)
@@ -65,11 +65,6 @@
             | (sign_magnitude(coefficients[rows, 2 * groups]) << 16)
             | sign_magnitude(coefficients[rows, 2 * groups + 1])
         ).astype(np.uint64)
-        if revision == 1 and level < LEVELS:
-            # revision 1 marks a top half with m_top = 0 and a bottom half with
-            # m_P = 0 in a non-root group; neither has bins
-            marked = np.where(bottom == 1, m_parent, m_half) == 0
-            value |= marked.astype(np.uint64) << np.uint64(63)
         words[index] = value
     assert max(int(f["half"].max()) for f in maps.values()) <= 15
     return words
