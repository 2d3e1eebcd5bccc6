--- a/tests/cases/make_bench_cases.py
+++ b/tests/cases/make_bench_cases.py
@@ -1,6 +1,7 @@
 #!/usr/bin/env python3
 """Testbench cases beyond those of model/cases.py, written next to this script."""
 
+import argparse
 import os
 import sys
 
@@ -79,11 +80,12 @@
 )
 
 
-def write_case(name, transfers, line_errors, frame_errors):
+def write_case(name, transfers, line_errors, frame_errors, revision):
     frames = split_frames(transfers, STRIPE_ROWS)
     words = []
     for frame in frames:
-        words += encode_frame(frame, LANES, 0)
+        words += encode_frame(frame, LANES, revision)
+    header = HEADER + (f" --revision {revision}" if revision else "")
 
     # the stream decodes back to the padded frames with the intended flags
     decoded = decoder.decode_stream(words)
@@ -92,23 +94,27 @@
         assert np.array_equal(frame.pixels, result.pixels)
     assert tuple(result.line_error for result in decoded) == line_errors
     assert tuple(result.frame_error for result in decoded) == frame_errors
+    assert all(result.revision == revision for result in decoded)
 
     with open(os.path.join(HERE, name + ".pix"), "w") as handle:
-        handle.write(f"// {HEADER}\n")
+        handle.write(f"// {header}\n")
         handle.write("".join(f"{int(word):010x}\n" for word in transfers))
     with open(os.path.join(HERE, name + ".exp"), "w") as handle:
-        handle.write(f"// {HEADER}\n")
+        handle.write(f"// {header}\n")
         handle.write("".join(f"{word:016x}\n" for word in words))
     with open(os.path.join(HERE, name + ".cfg"), "w") as handle:
-        handle.write(f"# {HEADER}\n")
-        handle.write(f"stripe_rows {STRIPE_ROWS}\nlanes {LANES}\nrevision 0\n")
+        handle.write(f"# {header}\n")
+        handle.write(f"stripe_rows {STRIPE_ROWS}\nlanes {LANES}\nrevision {revision}\n")
         handle.write(f"frames {len(frames)}\npixels {len(transfers)}\nwords {len(words)}\n")
     print(f"{name:30} {len(transfers):7d} pixels {len(words):7d} words")
 
 
 def main():
+    parser = argparse.ArgumentParser()
+    parser.add_argument("--revision", type=int, default=0)
+    arguments = parser.parse_args()
     for name, make, line_errors, frame_errors in CASES:
-        write_case(name, make(), line_errors, frame_errors)
+        write_case(name, make(), line_errors, frame_errors, arguments.revision)
 
 
 if __name__ == "__main__":
