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
@@ -134,6 +135,136 @@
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
+    # per component, block of four root groups and level: marked records,
+    # half-groups that are zero under a nonzero m_P, zero roots and member flags
+    counts = {}
+    frame = split_frames(transfers_for_image(pixels), stripe_rows)[0]
+    order, records = component_records(frame, 1)
+    for component, words in enumerate(records):
+        for (level, band, row, j, _), word in zip(order.tolist(), words.tolist()):
+            m_half = (word >> 51) & 15
+            m_parent = (word >> 43) & 15
+            key = (component, (j >> (LEVELS - level)) >> 2, level)
+            entry = counts.setdefault(key, {"records": 0, "marked": 0, "top_zero": 0, "bottom_zero": 0,
+                                            "zero_root": 0, "flag_one": 0, "flag_zero": 0})
+            entry["records"] += 1
+            entry["marked"] += word >> 63
+            if row & 1:
+                m_top = (word >> 47) & 15
+                entry["top_zero"] += m_top == 0 and m_parent > 0
+                entry["bottom_zero"] += m_half == 0 and m_parent > 0
+                entry["zero_root"] += level == LEVELS and m_parent == 0
+            if level >= 2 and band != LL and m_half >= 1 and not word >> 63:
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
+    # only the eight records above the two nonzero level-1 and level-4 pairs
+    # are unmarked below level 5
+    assert total(counts, "bottom_zero", level=1, component=1) > 0
+    assert total(counts, "bottom_zero", level=LEVELS, component=1) > 0
+    unmarked = sum(total(counts, "records", level=level, component=1) - total(counts, "marked", level=level, component=1)
+                   for level in range(1, LEVELS))
+    assert unmarked == 8 and total(counts, "marked", level=LEVELS, component=1) == 0
+    for component in (0, 2):
+        for level in range(1, LEVELS + 1):
+            assert total(counts, "top_zero", 0, level, component) > 0
+            assert total(counts, "bottom_zero", 1, level, component) > 0
+        for level in range(1, LEVELS):
+            assert total(counts, "marked", 0, level, component) > 0
+            assert total(counts, "marked", 3, level, component) > 0
+        for level in range(2, LEVELS + 1):
+            assert total(counts, "flag_one", 3, level, component) > 0
+            assert total(counts, "flag_zero", 3, level, component) > 0
+        assert total(counts, "zero_root", 2, LEVELS, component) > 0
+
+
+def check_dense(pixels):
+    counts = census(pixels, 64)
+    assert total(counts, "marked") == 0 and total(counts, "flag_one") == 0
+    for level in range(2, LEVELS + 1):
+        assert total(counts, "flag_zero", level=level) > 0
+
+
 def short_line_transfers():
     pixels = textured(64, 11)
     words = transfers_for_image(pixels).reshape(64, WIDTH)
@@ -154,6 +285,7 @@
     make: object
     stripe_rows: int = 64
     revision: int = 0
+    check: object = None
 
     @functools.cached_property
     def transfers(self):
@@ -185,30 +317,54 @@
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
@@ -223,6 +379,15 @@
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
@@ -232,17 +397,24 @@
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
 
 
@@ -250,6 +422,7 @@
     parser = argparse.ArgumentParser()
     parser.add_argument("--only", action="append")
     parser.add_argument("--target", default=CASES)
+    parser.add_argument("--revision", type=int, default=0)
     arguments = parser.parse_args()
     os.makedirs(arguments.target, exist_ok=True)
     rows = []
@@ -257,12 +430,12 @@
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
