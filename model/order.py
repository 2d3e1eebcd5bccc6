import sys
from functools import lru_cache

import numpy as np

from wavelet import HH, HIGH, HL, LEVELS, LH, LL, LOW, level_rows, level_width


def vertical_case(level, stripe, r, stripe_rows):
    # vertical row (kind, global subband row) that input row r of a level emits
    half_rows = level_rows(level, stripe_rows) // 2
    if r < 2:
        if stripe == 0:
            return None
        kind = LOW if r == 0 else HIGH
        return (kind, stripe * half_rows - 1)
    if r % 2 == 0:
        return (LOW, stripe * half_rows + r // 2 - 1)
    return (HIGH, stripe * half_rows + (r - 3) // 2)


@lru_cache(maxsize=8)
def production_order(stripes, stripe_rows):
    # records of one component in production order, with the input row that
    # triggered them (rows past the end of the frame are flush steps)
    level_out = [None] * (LEVELS + 2)
    records = []
    trigger = [0]

    def start_rows(level, stripe, r):
        # a low row of one level starts the next level's input row
        while True:
            case = vertical_case(level, stripe, r, stripe_rows)
            level_out[level] = case
            if case is None or case[0] == HIGH or level == LEVELS:
                return
            kind, row = case
            half_rows = level_rows(level, stripe_rows) // 2
            stripe, r = divmod(row, half_rows)
            level += 1

    def column(level, c):
        case = level_out[level]
        if case is None:
            return
        last = level_width(level) - 1
        if c % 2 == 0 and c >= 2:
            event(level, case, c // 2 - 1)
        elif c == last:
            event(level, case, last // 2)

    def event(level, case, k):
        kind, row = case
        if k & 1:
            j = k >> 1
            if kind == LOW:
                records.append((level, HL, row, j, trigger[0]))
                if level == LEVELS:
                    records.append((level, LL, row, j, trigger[0]))
            else:
                records.append((level, LH, row, j, trigger[0]))
                records.append((level, HH, row, j, trigger[0]))
        if kind == LOW and level < LEVELS:
            column(level + 1, k)

    rows = stripes * stripe_rows
    for frame_row in range(rows):
        stripe, r = divmod(frame_row, stripe_rows)
        trigger[0] = frame_row
        start_rows(1, stripe, r)
        for c in range(level_width(1)):
            column(1, c)

    # frame-end flush, level by level
    step = rows
    for level in range(1, LEVELS + 1):
        half_rows = level_rows(level, stripe_rows) // 2
        for virtual_row in (0, 1):
            trigger[0] = step
            step += 1
            row = stripes * half_rows - 1
            level_out[level] = (LOW if virtual_row == 0 else HIGH, row)
            if virtual_row == 0 and level < LEVELS:
                next_rows = level_rows(level + 1, stripe_rows)
                level_out[level + 1] = vertical_case(level + 1, stripes - 1, next_rows - 1, stripe_rows)
            for c in range(level_width(level)):
                column(level, c)

    table = np.array(records, dtype=np.int64)
    table.setflags(write=False)
    return table


if __name__ == "__main__":
    stripes = int(sys.argv[1]) if len(sys.argv) > 1 else 1
    stripe_rows = int(sys.argv[2]) if len(sys.argv) > 2 else 64
    table = production_order(stripes, stripe_rows)
    print(len(table), "records per component")
