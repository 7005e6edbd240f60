import argparse
import bisect
import sys
from pathlib import Path

import numpy as np

P = 112
BIN_MAX = 63

# Mask bits of an expected output: pixel, vector and replaced are checked, and AT_RISK marks a line
# that may be lost or pass unchanged, which then sets STATUS.OVERRUN.
AT_RISK = 8


# stream fields

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_vector(word):
    return signed(word, 12), signed(word >> 12, 8)


def pack_vector(vector):
    vx, vy = vector
    return (vy & 0xFF) << 12 | (vx & 0xFFF)


def luma(pixel):
    return pixel & 0xFF


def chroma(pixel):
    return pixel >> 8 & 0xFF


def delay(config):
    return 3 * config["line_period"] + P


# stripe line rules

def split_stripe(stripe, config):
    length = config["line_length"]
    period = config["line_period"]
    frames = []
    line = None
    last_cycle = None
    for cycle, sof, sol, pixel, vector, phase in stripe:
        starts = bool(sof or sol)

        # a line ends at its L-th pixel, when valid drops, or at a new sol
        if line is not None and line["open"] and (starts or cycle != last_cycle + 1):
            line["open"] = False
            if starts and len(line["columns"]) < length:
                line["cut"] = cycle

        if sof:
            frames.append({"sof": cycle, "phase": phase, "lines": []})
        if starts and frames:
            lines = frames[-1]["lines"]
            previous = None if sof or not lines else lines[-1]["sol"]
            line = {
                "row": len(lines),
                "sol": cycle,
                "columns": [],
                "open": True,
                "cut": None,
                "breach": previous is not None and cycle - previous != period,
            }
            lines.append(line)

        # valid cycles after the L-th or without a line are ignored
        if line is not None and line["open"]:
            line["columns"].append((cycle, pixel, unpack_vector(vector)))
            if len(line["columns"]) == length:
                line["open"] = False
        last_cycle = cycle

    for frame in frames:
        for line in frame["lines"]:
            line["short"] = len(line["columns"]) < length
    return frames


# reference rows and windows

def split_reference(stream, length):
    frames = []
    row = None
    last_cycle = None
    for cycle, sof, sol, pixel in stream:
        starts = bool(sof or sol)
        if row is not None and row["open"] and (starts or cycle != last_cycle + 1):
            row["open"] = False
        if sof:
            frames.append([])
        if starts and frames:
            row = {"sol": cycle, "pixels": [], "open": True}
            frames[-1].append(row)
        if row is not None and row["open"]:
            row["pixels"].append((cycle, pixel))
            if len(row["pixels"]) == length:
                row["open"] = False
        last_cycle = cycle
    return frames


def windows(frames, config):
    sols = sorted(line["sol"] for frame in frames for line in frame["lines"])
    result = []
    for frame in frames:
        frame_windows = []
        for line in frame["lines"]:
            opening = line["sol"]
            closing = opening + config["line_period"]
            following = bisect.bisect_right(sols, opening)
            if following < len(sols):
                closing = min(closing, sols[following])
            frame_windows.append((opening, closing))
        result.append(frame_windows)
    return result


def row_arrived(row, window, length):
    if row is None or len(row["pixels"]) < length:
        return False
    opening, closing = window
    return row["sol"] >= opening and row["pixels"][-1][0] < closing


def good_rows(reference_frame, frame_windows, length):
    rows = reference_frame or []
    return [
        row_arrived(rows[r] if r < len(rows) else None, window, length)
        for r, window in enumerate(frame_windows)
    ]


# correlation

def valid_lags(x, length, lags):
    return min(lags, 2 * (x - 8) + 1, 2 * (length - 8 - x))


def sums(line_luma, lags):
    length = len(line_luma)
    pad = 8 + lags
    padded = np.zeros(length + 2 * pad, dtype=np.int64)
    padded[pad:pad + length] = line_luma
    columns = np.arange(length) + pad
    table = np.zeros((lags + 1, length), dtype=np.int64)
    for k in range(1, lags + 1):
        for j in range(-8, 8):
            table[k] += np.abs(padded[columns + j - k // 2] - padded[columns + j + (k + 1) // 2])
    return table


def period_at(column_sums, valid, contrast_min, depth):
    if valid < 3:
        return 0
    contrast = int(max(column_sums[1:valid + 1]))
    if contrast < contrast_min:
        return 0
    threshold = contrast * depth >> 4
    for k in range(2, valid):
        here = column_sums[k]
        if here < column_sums[k - 1] and here <= column_sums[k + 1] and here <= threshold:
            return k
    return 0


def line_luma(line, length):
    values = np.zeros(length, dtype=np.int64)
    for column, (_, pixel, _) in enumerate(line["columns"]):
        values[column] = luma(pixel)
    return values


def periods(line, config):
    length = config["line_length"]
    lags = config["lags"]
    table = sums(line_luma(line, length), lags)
    return [
        period_at(table[:, x], valid_lags(x, length, lags), config["contrast_min"], config["depth"])
        for x in range(length)
    ]


# vote

def vote_weights(length, lags):
    weights = [1] * length
    first = 8 + lags // 2
    last = length - 8 - (lags + 1) // 2
    if first <= last:
        for x in range(16, length - 16):
            if x <= first or x >= last:
                weights[x] = 0
        if first == last:
            weights[first] = length - 32
        else:
            weights[first] = first - 15
            weights[last] = length - 16 - last
    return weights


def vote(row_periods, length, lags):
    weights = vote_weights(length, lags)
    bins = np.zeros((length // 16, lags + 1), dtype=np.int64)
    for line_periods in row_periods:
        for x, lag in enumerate(line_periods):
            if lag and weights[x]:
                block = x // 16
                bins[block, lag] = min(BIN_MAX, bins[block, lag] + weights[x])
    return bins


def peak(block_bins, vote_min):
    counts = block_bins[1:]
    best = int(counts.max())
    return int(counts.argmax()) + 1 if best >= max(vote_min, 1) else 0


# selection

def select(incoming, lag, neighbours):
    vx, vy = incoming
    steps = (0, 1, -1, 2, -2) if lag else (0,)
    chosen = None
    least = None
    for m in steps:
        cx = vx + m * lag
        if not -2048 <= cx <= 2047:
            continue
        cost = sum(abs(cx - nx) for nx in neighbours)
        if least is None or cost < least:
            chosen, least = cx, cost
    return chosen, vy


# replacement

def rounded(n, phase):
    return (phase * n + 15) >> 5


def offsets(vector, phase):
    vx, vy = vector
    rx = rounded(vx, phase)
    ry = rounded(vy, phase)
    return (-rx, -ry), (vx - rx, vy - ry)


def within_reach(vector, phase, block_row, block, config):
    for dx, dy in offsets(vector, phase):
        if not -1 <= dy <= 2:
            return False
        if 4 * block_row + dy < 0 or 4 * block_row + 3 + dy >= config["frame_lines"]:
            return False
        if 16 * block + (dx & ~1) < 0 or 16 * block + 15 + dx > config["line_length"] - 1:
            return False
    return True


def average(first, second):
    return (first + second + 1) >> 1


def replaced_pixel(x, y, vector, phase, previous_rows, next_rows):
    samples = []
    for (dx, dy), rows in zip(offsets(vector, phase), (previous_rows, next_rows)):
        row = rows[y + dy]
        samples.append((luma(row[x + dx]), chroma(row[x + (dx & ~1)])))
    (previous_luma, previous_chroma), (next_luma, next_chroma) = samples
    return average(previous_chroma, next_chroma) << 8 | average(previous_luma, next_luma)


# block row decision

def incoming_vector(lines, column):
    # The fourth line's vector, else that of the last line of the block row that holds the column.
    # A lost line writes nothing into the block table, so it holds no column here.
    for line in reversed(lines):
        if line.get("lost"):
            continue
        if column < len(line["columns"]):
            return line["columns"][column][2]
    return (0, 0)


def decide_block_row(lines, row_periods, block_row, phase, upper_table, config, row_margins=None):
    length = config["line_length"]
    bins = vote(row_periods, length, config["lags"])
    totals = summed_margins(row_margins, length, config["lags"]) if row_margins is not None else None
    fourth = lines[3]
    row_held = any(line["breach"] for line in lines) or any(line["short"] for line in lines[:3])
    first_held = len(fourth["columns"]) // 16 if fourth["short"] else length // 16

    table = []
    for block in range(length // 16):
        incoming = incoming_vector(lines, 16 * block)
        lag = peak(bins[block], config["vote_min"])
        entry = {"incoming": incoming, "corrected": incoming, "replaced": False, "peak": lag}
        if totals is not None:
            count = int(bins[block, lag]) if lag else 0
            entry.update(margin=totals[block], count=count,
                         weight=margin_weight(totals[block], config["margin_shift"], count))
        table.append(entry)
        if row_held or block >= first_held:
            continue

        neighbours = []
        if block > 0:
            neighbours.append(table[block - 1]["corrected"])
        if upper_table is not None:
            neighbours.append(upper_table[block]["corrected"])

        # in the soft revision a block of weight 0 is not replaced
        chosen = select(incoming, lag, [vector[0] for vector in neighbours])
        weighted = totals is None or entry["weight"] > 0
        if chosen != incoming and within_reach(chosen, phase, block_row, block, config) and weighted:
            entry.update(corrected=chosen, replaced=True)
    return table, bins


# output

def line_output(line, y, table, lines_ok, phase, previous_rows, next_rows, config):
    length = config["line_length"]
    latency = delay(config)
    end = line.get("output_end", line["sol"] + output_length(line, length)) - line["sol"]
    first = max(0, line.get("covered_until", line["sol"]) - line["sol"])
    entries = []
    for x in range(first, end):
        entry = table[x // 16]
        present = x < len(line["columns"])
        in_cycle = line["columns"][x][0] if present else -1
        mask = 7
        pixel = 0
        replaced = entry["replaced"] and lines_ok
        if replaced:
            vector = entry["corrected"]
            pixel = replaced_pixel(x, y, vector, phase, previous_rows, next_rows)
        else:
            vector = entry["incoming"]
            if present:
                pixel = line["columns"][x][1]
            else:
                mask &= ~1

        if line["at_risk"]:
            mask |= AT_RISK
        entries.append((
            line["sol"] + x + latency, in_cycle, int(y == 0 and x == 0), int(x == 0),
            pixel, pack_vector(vector), int(replaced), mask,
        ))
    return entries


def output_length(line, length):
    return length if line["cut"] is None else min(length, line["cut"] - line["sol"])


# The stripe delay and both reference strips hold N lines, in slots taken in turn from slot 0 at
# each sof. A stored line waits from its sol until its output starts, which the output path begins
# 7 cycles ahead of D (9 in the soft revision), and is output until its last column.
OUTPUT_LEAD = 7
SOFT_OUTPUT_LEAD = 9

# The strips' reach: line y reads rows y - 1 to y + 2, so row n is read by lines n - 2 to n + 1.
READ_ABOVE = 1
READ_BELOW = 2

# The conflict with the slot's old row is taken this many cycles wider at each end for the lines
# at risk, since the specification does not give the cycle at which it is judged.
CONFLICT_MARGIN = 2


def stripe_slots(length):
    # slots of 384, 432 or 512 pixels in the 1,536 words of a stream
    if length <= 384:
        return 8
    if length <= 432:
        return 7
    return 6


def mark_block_rows(frames):
    # A line can be replaced while its block row has broken no rule, a short fourth line aside.
    # known_broken is the first cycle from which the block row is seen to be broken.
    for index, frame in enumerate(frames):
        lines = frame["lines"]
        for first in range(0, len(lines), 4):
            row_lines = lines[first:first + 4]
            seen = [line["sol"] for line in row_lines if line["breach"]]
            seen += [line["sol"] + len(line["columns"]) for line in row_lines[:3] if line["short"]]
            for line in row_lines:
                line["frame"] = index
                line["replaceable"] = not seen
                line["known_broken"] = min(seen) if seen else None


def replaceable_at(line, cycle):
    return line["known_broken"] is None or line["known_broken"] > cycle


def slot_outcomes(lines, config, lead, slots=None):
    """Per line in sol order, the slot rules' outcome.

    stored: the line is stored (else lost); written: its row's references are written; kept_out:
    a line that can be replaced reads the row, which is not written; overrun: the line sets
    STATUS.OVERRUN; conflict: lines that read the slot's old row and hold it, judged
    CONFLICT_MARGIN cycles wider. A line being output counts whatever its reference rows, so
    conflict and kept_out are supersets of the specification's.
    """
    latency = delay(config)
    length = config["line_length"]
    slots = slots or stripe_slots(length)
    wait = latency - lead
    by_row = {(line["frame"], line["row"]): line for line in lines}
    last_stored = {}
    last_taken = {}
    previous_stored = None
    outcomes = []
    for line in lines:
        slot = line["row"] % slots
        sol = line["sol"]

        # a line is stored only where neither its slot's last stored line nor the next slot's waits
        waiting = [last_stored.get(slot), last_stored.get((slot + 1) % slots)]
        stored = not any(other is not None and sol - other["sol"] < wait for other in waiting)
        if stored:
            if previous_stored is not None:
                previous_stored["output_end"] = min(previous_stored["sol"] + length, sol)
            line["output_end"] = sol + length
            previous_stored = line

        # lines n - 2 to n + 1 read the new row, and the lines round the slot's old row read that
        readers = [by_row.get((line["frame"], line["row"] + step)) for step in range(-READ_BELOW, READ_ABOVE + 1)]
        readers = [reader for reader in readers if reader is not None]
        usable = any(reader["replaceable"] for reader in readers)
        usable_now = any(replaceable_at(reader, sol) for reader in readers)
        old = last_taken.get(slot)
        holding = []
        exact = False
        if old is not None:
            for step in range(-READ_BELOW, READ_ABOVE + 1):
                reader = by_row.get((old["frame"], old["row"] + step))
                if reader is None or not reader["stored"] or not reader["replaceable"]:
                    continue
                busy_until = reader["output_end"] + wait
                if sol < busy_until:
                    exact = True
                if sol - CONFLICT_MARGIN < busy_until + CONFLICT_MARGIN:
                    holding.append(reader)

        written = stored and usable and not exact
        outcomes.append({
            "stored": stored,
            "written": written,
            "kept_out": usable and not written,
            "overrun": not stored or (usable_now and exact),
            "conflict": holding if stored and usable_now else [],
            "readers": readers,
        })
        line["stored"] = stored
        last_taken[slot] = line
        if stored:
            last_stored[slot] = line
    return outcomes


def mark_at_risk(frames, config, soft=False, slots=None):
    # A lost line never leaves. Where a row's references are not written, or may not be, lines
    # n - 2 to n + 1 can pass unchanged, and so can the lines that read the slot's old row.
    mark_block_rows(frames)
    lines = sorted((line for frame in frames for line in frame["lines"]), key=lambda line: line["sol"])
    for line in lines:
        line.pop("output_end", None)
        line.pop("covered_until", None)
    lead = SOFT_OUTPUT_LEAD if soft else OUTPUT_LEAD
    outcomes = slot_outcomes(lines, config, lead, slots)
    at_risk = set()
    for line, outcome in zip(lines, outcomes):
        if not outcome["stored"]:
            at_risk.add(id(line))
        if outcome["kept_out"] or outcome["conflict"]:
            at_risk.update(id(reader) for reader in outcome["readers"])
            at_risk.update(id(reader) for reader in outcome["conflict"])
    for line, outcome in zip(lines, outcomes):
        line["lost"] = not outcome["stored"]
        line["at_risk"] = id(line) in at_risk

    # A line's output runs on until the next stored line's starts, so a line cut by a lost line
    # leaves its missing columns too, in cycles of the lost line.
    covered = None
    for line in lines:
        if line["lost"] and covered is not None:
            line["covered_until"] = covered
        elif not line["lost"]:
            covered = line["output_end"]
    return outcomes


def row_pixels(reference_frame, frame_lines, length):
    rows = {}
    for r, row in enumerate(reference_frame or []):
        if r < frame_lines and len(row["pixels"]) >= length:
            rows[r] = [pixel for _, pixel in row["pixels"][:length]]
    return rows


def run(config, stripe, previous, next_, soft=False):
    length = config["line_length"]
    frame_lines = config["frame_lines"]
    frames = split_stripe(stripe, config)
    mark_at_risk(frames, config, soft)
    frame_windows = windows(frames, config)
    references = [split_reference(previous, length), split_reference(next_, length)]

    expect = []
    stats = {"periods": 0, "peaks": 0, "replaced": 0, "held_rows": 0, "held_lines": 0,
             "at_risk": sum(1 for frame in frames for line in frame["lines"] if line["at_risk"])}
    for index, frame in enumerate(frames):
        lines = frame["lines"]
        if len(lines) % 4:
            raise ValueError(f"frame {index} has {len(lines)} lines, not a multiple of four")
        phase = frame["phase"]
        reference_frames = [side[index] if index < len(side) else None for side in references]
        good = [good_rows(reference, frame_windows[index], length) for reference in reference_frames]
        previous_rows, next_rows = (row_pixels(reference, frame_lines, length) for reference in reference_frames)

        upper_table = None
        for block_row in range(len(lines) // 4):
            row_lines = lines[4 * block_row:4 * block_row + 4]
            row_margins = None
            if soft:
                row_results = [soft_periods(line, config) for line in row_lines]
                row_periods = [[period for period, _, _ in results] for results in row_results]
                row_margins = [[margin for _, _, margin in results] for results in row_results]
            else:
                row_periods = [periods(line, config) for line in row_lines]
            table, _ = decide_block_row(row_lines, row_periods, block_row, phase, upper_table, config, row_margins)

            stats["periods"] += sum(1 for line_periods in row_periods for lag in line_periods if lag)
            stats["peaks"] += sum(1 for entry in table if entry["peak"])
            stats["replaced"] += sum(1 for entry in table if entry["replaced"])
            if any(line["breach"] for line in row_lines) or any(line["short"] for line in row_lines):
                stats["held_rows"] += 1

            for y in range(4 * block_row, 4 * block_row + 4):
                needed = [r for r in range(y - 1, y + 3) if 0 <= r < frame_lines]
                lines_ok = all(side[r] if r < len(side) else False for side in good for r in needed)
                if not lines_ok and any(entry["replaced"] for entry in table):
                    stats["held_lines"] += 1
                entries = line_output(lines[y], y, table, lines_ok, phase, previous_rows, next_rows, config)
                expect += soften(entries, lines[y], y, table, upper_table) if soft else entries
            upper_table = table

    expect.sort()
    for earlier, later in zip(expect, expect[1:]):
        if later[0] <= earlier[0]:
            raise ValueError(f"two outputs in cycle {later[0]}")
    return expect, stats


# soft revision: runner-up, summed margin and blend

SOFT_RECORD_WORDS = 8
MARGIN_SHIFT_RESET = 7
MARGIN_SHIFT_MAX = 10
EDGE_WEIGHTS = (4, 8, 12)


def candidates(column_sums, valid):
    return [k for k in range(2, valid)
            if column_sums[k] < column_sums[k - 1] and column_sums[k] <= column_sums[k + 1]]


def near_multiple(lag, period):
    # within n lags of n times the period, n from 2
    return any(abs(lag - n * period) < n for n in range(2, lag + 2))


def soft_period_at(column_sums, valid, contrast_min, depth):
    """Period, runner-up lag (0 for none) and margin of one pixel."""
    period = period_at(column_sums, valid, contrast_min, depth)
    if period == 0:
        return 0, 0, 0
    contrast = int(max(column_sums[1:valid + 1]))

    # every candidate but the period and the lags near its multiples, deep or shallow
    runner = 0
    for k in candidates(column_sums, valid):
        if k == period or near_multiple(k, period):
            continue
        if runner == 0 or column_sums[k] < column_sums[runner]:
            runner = k
    runner_sum = int(column_sums[runner]) if runner else contrast
    return period, runner, max(0, runner_sum - int(column_sums[period])) >> 4


def soft_periods(line, config):
    length = config["line_length"]
    lags = config["lags"]
    table = sums(line_luma(line, length), lags)
    return [
        soft_period_at(table[:, x], valid_lags(x, length, lags), config["contrast_min"], config["depth"])
        for x in range(length)
    ]


def summed_margins(row_margins, length, lags):
    weights = vote_weights(length, lags)
    totals = [0] * (length // 16)
    for line_margins in row_margins:
        for x, margin in enumerate(line_margins):
            totals[x // 16] += weights[x] * margin
    return totals


def stored_shift(written):
    # the register holds 4 bits and takes 0 to 10
    return min(written & 0xF, MARGIN_SHIFT_MAX)


def margin_weight(total, shift, count):
    return min(15, total >> stored_shift(shift), count >> 2)


def edge_weight(distance):
    return EDGE_WEIGHTS[distance] if distance < len(EDGE_WEIGHTS) else 15


def sample_weights(x, y, block_weight, sides=(True, True, True)):
    # sides: left, upper and right softened
    left, upper, right = sides
    cx = x % 16
    cy = y % 4
    pair = cx >> 1
    luma_distance = min([3] + [cx] * left + [15 - cx] * right)
    chroma_distance = min([3] + [2 * pair] * left + [2 * (7 - pair)] * right)
    vertical = 2 * cy if upper else 3
    return (min(block_weight, edge_weight(min(luma_distance, vertical))),
            min(block_weight, edge_weight(min(chroma_distance, vertical))))


def blend(original, replaced, weight):
    factor = 16 if weight == 15 else weight
    return original + ((factor * (replaced - original) + 8) >> 4)


def soft_pixel(original, replaced, x, y, block_weight, sides=(True, True, True)):
    luma_weight, chroma_weight = sample_weights(x, y, block_weight, sides)
    return (blend(chroma(original), chroma(replaced), chroma_weight) << 8
            | blend(luma(original), luma(replaced), luma_weight))


def side_softened(entry, across):
    return across is not None and across["corrected"] != entry["corrected"]


def block_sides(table, upper_table, block):
    # The picture's edge and the overlap blocks count as the same vector, so an overlap block's upper
    # side is never softened. The lower side is never softened either.
    entry = table[block]
    last = len(table) - 1
    left = table[block - 1] if 0 < block - 1 < last else None
    upper = upper_table[block] if upper_table is not None and 0 < block < last else None
    right = table[block + 1] if 0 < block + 1 < last else None
    return tuple(side_softened(entry, across) for across in (left, upper, right))


def soften(entries, line, y, table, upper_table=None):
    # replaced pixels of a line, blended with the stripe pixels they stand for
    softened = []
    for x, entry in enumerate(entries):
        if entry[6]:
            out_cycle, in_cycle, sof, sol, pixel, vector, replaced, mask = entry
            block = table[x // 16]
            original = line["columns"][x][1]
            sides = block_sides(table, upper_table, x // 16)
            entry = (out_cycle, in_cycle, sof, sol, soft_pixel(original, pixel, x, y, block["weight"], sides),
                     vector, replaced, mask)
        softened.append(entry)
    return softened


# case files

def read_rows(path):
    for text in Path(path).read_text().splitlines():
        text = text.strip()
        if text and not text.startswith("#"):
            yield text.split()


def read_config(folder):
    return {key: int(value) for key, value in read_rows(Path(folder) / "config.txt")}


def read_stripe(folder):
    return [
        (int(cycle), int(sof), int(sol), int(pixel, 16), int(vector, 16), int(phase, 16))
        for cycle, sof, sol, pixel, vector, phase in read_rows(Path(folder) / "stripe.txt")
    ]


def read_reference(folder, name):
    return [
        (int(cycle), int(sof), int(sol), int(pixel, 16))
        for cycle, sof, sol, pixel in read_rows(Path(folder) / f"{name}.txt")
    ]


def expect_line(entry):
    out_cycle, in_cycle, sof, sol, pixel, vector, replaced, mask = entry
    return f"{out_cycle} {in_cycle} {sof} {sol} {pixel:04x} {vector:05x} {replaced} {mask:x}"


def main():
    parser = argparse.ArgumentParser(description="Run the RPR model on a case folder and compare with its expect.txt.")
    parser.add_argument("case", type=Path)
    parser.add_argument("--streams", type=Path, help="folder of the input streams, if not the case's own")
    args = parser.parse_args()

    config = read_config(args.case)
    streams = args.streams or args.case
    expect, _ = run(config, read_stripe(streams), read_reference(streams, "prev"), read_reference(streams, "next"),
                    soft="margin_shift" in config)
    computed = [expect_line(entry) for entry in expect]
    stored = [" ".join(fields) for fields in read_rows(args.case / "expect.txt")]
    if computed == stored:
        print(f"{args.case}: {len(computed)} outputs match")
        return 0
    for index, (mine, theirs) in enumerate(zip(computed, stored)):
        if mine != theirs:
            print(f"{args.case}: first difference at output {index}: model '{mine}', file '{theirs}'")
            break
    else:
        print(f"{args.case}: model gives {len(computed)} outputs, file has {len(stored)}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
