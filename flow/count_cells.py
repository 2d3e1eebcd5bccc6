import collections
import re
import sys

KINDS = [
    ("macros", re.compile(r"fakeram")),
    ("flops", re.compile(r"^(DFF|SDF|ASYNC_DFF)")),
    ("latches", re.compile(r"^(DHL|DLL)")),
    ("clock gates", re.compile(r"^ICG")),
    ("buffers", re.compile(r"^(BUF|HB)")),
    ("ties", re.compile(r"^TIE")),
    ("taps and fill", re.compile(r"^(TAPCELL|FILLER|DECAP)")),
]

counts = collections.Counter()
flavors = collections.Counter()
cells = collections.Counter()
instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?\S+\s*\($")
for line in open(sys.argv[1]):
    match = instance.match(line)
    if not match or match.group(1) == "module":
        continue
    cell = match.group(1)
    cells[cell] += 1
    kind = next((name for name, pattern in KINDS if pattern.search(cell)), "logic")
    counts[kind] += 1
    flavor = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    if flavor:
        flavors[flavor.group(1) + "VT"] += 1

total = sum(counts.values())
print(f"cells {total}: " + ", ".join(f"{kind} {counts[kind]}" for kind in ["logic"] + [name for name, _ in KINDS] if counts[kind]))
standard = sum(flavors.values())
if standard:
    print("flavors: " + ", ".join(f"{name} {count} ({100.0 * count / standard:.1f}%)" for name, count in sorted(flavors.items())))
