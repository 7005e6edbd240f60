import numpy as np

import rpr_model as model


def configuration(**changes):
    config = {"lags": 32, "line_length": 512, "line_period": 576, "frame_lines": 16,
              "contrast_min": 128, "depth": 4, "vote_min": 16}
    config.update(changes)
    return config


def triangle(length, period):
    return np.array([30 + 20 * abs(x % period - period // 2) for x in range(length)], dtype=np.int64)


# correlation

def test_period_20_texture_has_zero_sum_at_lag_20():
    table = model.sums(triangle(512, 20), 32)
    for x in range(40, 470):
        assert table[20, x] == 0
        assert table[19, x] > 0 and table[21, x] > 0


def test_period_20_is_deep_for_any_depth():
    config = configuration()
    table = model.sums(triangle(512, 20), 32)
    for depth in range(16):
        assert model.period_at(table[:, 256], 32, config["contrast_min"], depth) == 20


def test_sums_follow_the_formula():
    rng = np.random.default_rng(5)
    line = rng.integers(0, 256, size=64)

    def y(c):
        return int(line[c]) if 0 <= c < 64 else 0

    table = model.sums(line, 32)
    for k in (1, 2, 7, 20, 31, 32):
        for x in (0, 5, 17, 40, 63):
            direct = sum(abs(y(x + j - k // 2) - y(x + j + (k + 1) // 2)) for j in range(-8, 8))
            assert table[k, x] == direct


def test_valid_lags_at_line_edges():
    assert model.valid_lags(8, 512, 32) == 1
    assert model.valid_lags(9, 512, 32) == 3
    assert model.valid_lags(23, 512, 32) == 31
    assert model.valid_lags(24, 512, 32) == 32
    assert model.valid_lags(488, 512, 32) == 32
    assert model.valid_lags(489, 512, 32) == 30
    assert model.valid_lags(502, 512, 32) == 4
    assert model.valid_lags(503, 512, 32) == 2


def test_no_period_where_fewer_than_three_lags():
    config = configuration(line_length=16)
    line = {"columns": [(x, int(v), (0, 0)) for x, v in enumerate(triangle(16, 4))]}
    assert model.periods(line, config) == [0] * 16


# vote

def test_boundary_weights_at_lags_32_length_512():
    weights = model.vote_weights(512, 32)
    assert weights[24] == 9
    assert weights[488] == 8
    assert weights[16:24] == [0] * 8
    assert weights[489:496] == [0] * 7
    assert weights[0:16] == [1] * 16 and weights[496:512] == [1] * 16
    assert weights[25:488] == [1] * 463
    for block in range(32):
        assert sum(weights[16 * block:16 * block + 16]) == 16


def test_no_boundary_weights_when_first_lies_after_last():
    assert model.vote_weights(32, 32) == [1] * 32


def test_one_full_column_counts_once_for_both_sides():
    weights = model.vote_weights(48, 32)
    assert weights[24] == 16
    assert weights[16:24] == [0] * 8 and weights[25:32] == [0] * 7
    assert weights[0:16] == [1] * 16 and weights[32:48] == [1] * 16


def test_every_block_line_casts_16_votes():
    for lags in range(28, 41):
        for length in range(16, 513, 16):
            weights = model.vote_weights(length, lags)
            for block in range(length // 16):
                assert sum(weights[16 * block:16 * block + 16]) == 16, (lags, length, block)


def test_bins_saturate_and_peak_takes_smallest_lag():
    row_periods = [[20] * 16 + [0] * 496] * 4
    bins = model.vote(row_periods, 512, 32)
    assert bins[0, 20] == 63
    assert model.peak(bins[0], 63) == 20

    tied = np.zeros(33, dtype=np.int64)
    tied[9] = tied[7] = 30
    assert model.peak(tied, 16) == 7
    assert model.peak(tied, 31) == 0


def test_no_votes_no_peak_at_any_vote_min():
    empty = np.zeros(41, dtype=np.int64)
    for vote_min in (0, 1, 16, 63):
        assert model.peak(empty, vote_min) == 0

    single = empty.copy()
    single[23] = 1
    assert model.peak(single, 0) == 23
    assert model.peak(single, 1) == 23
    assert model.peak(single, 2) == 0


# selection

def test_incoming_vector_wins_a_tie():
    assert model.select((10, 1), 20, [0, 20]) == (10, 1)


def test_first_in_order_wins_a_tie_between_aliases():
    assert model.select((0, 0), 10, [10, 20]) == (10, 0)
    assert model.select((0, 0), 10, [-10, -20]) == (-10, 0)


def test_missing_neighbours_and_range():
    assert model.select((6, 0), 20, []) == (6, 0)
    assert model.select((30, 0), 12, [6]) == (6, 0)
    assert model.select((2030, 0), 20, [2047, 2047]) == (2030, 0)
    assert model.select((6, 0), 0, [50]) == (6, 0)


# replacement

def test_rounding_at_phase_16():
    assert model.rounded(3, 16) == 1
    assert model.rounded(-3, 16) == -2
    assert model.offsets((3, -3), 16) == ((-1, 2), (2, -1))


def test_reach_checks():
    config = configuration()
    assert model.within_reach((2, 0), 16, 1, 1, config)
    assert not model.within_reach((2, 0), 16, 1, 0, config)
    assert not model.within_reach((2, 1), 16, 3, 5, config)
    assert not model.within_reach((2, 2), 16, 0, 5, config)
    assert model.within_reach((2, 3), 16, 1, 5, config)
    assert not model.within_reach((2, 4), 16, 1, 5, config)


def test_chroma_keeps_parity():
    previous_rows = {0: [(2 * x) << 8 | x for x in range(32)]}
    next_rows = {0: [(2 * x + 1) << 8 | x for x in range(32)]}
    pixel = model.replaced_pixel(10, 0, (-3, 0), 0, previous_rows, next_rows)
    assert pixel & 0xFF == (10 + 7 + 1) >> 1
    assert pixel >> 8 == (20 + 13 + 1) >> 1


# whole stream

def test_pass_through_latency():
    config = configuration(line_length=16, line_period=256, frame_lines=4)
    stripe = []
    reference = []
    for row in range(4):
        for x in range(16):
            cycle = 20 + 256 * row + x
            stripe.append((cycle, int(row == 0 and x == 0), int(x == 0), 0x8000 + x, 0x00005, 16))
            reference.append((cycle, int(row == 0 and x == 0), int(x == 0), 0x8000))
    expect, _ = model.run(config, stripe, reference, reference)
    assert len(expect) == 64
    for entry, source in zip(expect, stripe):
        assert entry[0] - entry[1] == 3 * 256 + 112
        assert entry[4] == source[3] and entry[5] == 0x00005 and entry[6] == 0 and entry[7] == 7


def test_cut_fourth_line_keeps_the_earlier_decisions():
    # the fourth line is cut at column 232 by an early sol; the correlation takes the rest as luma 0
    config = configuration(lags=40, line_length=256, line_period=320, frame_lines=8)
    luma = triangle(256, 14)
    vectors = [(18, 0) if block % 2 or block == 14 else (4, 0) for block in range(16)]

    def line(count):
        columns = [(x, int(luma[x]), vectors[x // 16]) for x in range(count)]
        return {"columns": columns, "breach": False, "short": count < 256}

    upper = [{"corrected": (4, 0)}] * 16
    tables = []
    for count in (256, 232):
        lines = [line(256)] * 3 + [line(count)]
        row_periods = [model.periods(each, config) for each in lines]
        table, _ = model.decide_block_row(lines, row_periods, 1, 16, upper, config)
        tables.append(table)
    whole, cut = tables

    # blocks 0 to 13 decide as on the whole line, up to the block beside the cut
    for block in range(14):
        assert cut[block]["peak"] == whole[block]["peak"]
        assert cut[block]["corrected"] == whole[block]["corrected"]
        assert cut[block]["replaced"] == whole[block]["replaced"]
    for block in range(1, 14, 2):
        assert cut[block]["peak"] == 14
        assert cut[block]["replaced"] and cut[block]["corrected"] == (4, 0)

    # block 14 holds the first missing column and passes unchanged, and so does block 15 with the
    # vector of the third line
    assert whole[14]["replaced"] and whole[14]["corrected"] == (4, 0)
    assert cut[14]["replaced"] is False and cut[14]["corrected"] == (18, 0)
    assert cut[15]["replaced"] is False and cut[15]["corrected"] == (18, 0)


def test_missing_first_column_takes_the_last_line_that_holds_it():
    config = configuration(lags=40, line_length=64, line_period=256, frame_lines=4)

    def line(count, vy):
        return {"columns": [(x, 0, (x // 16, vy)) for x in range(count)], "breach": False, "short": count < 64}

    # block 1's first column is on the fourth line, blocks 2 and 3 take the third line's vectors
    lines = [line(64, 0), line(64, 1), line(64, 2), line(20, 3)]
    table, _ = model.decide_block_row(lines, [[0] * 64] * 4, 1, 16, None, config)
    assert [entry["incoming"] for entry in table] == [(0, 3), (1, 3), (2, 2), (3, 2)]
    assert [entry["corrected"] for entry in table] == [(0, 3), (1, 3), (2, 2), (3, 2)]

    # further back where the third line is short too, and 0 where no line holds the column
    lines = [line(64, 0), line(40, 1), line(33, 2), line(20, 3)]
    table, _ = model.decide_block_row(lines, [[0] * 64] * 4, 1, 16, None, config)
    assert [entry["incoming"] for entry in table] == [(0, 3), (1, 3), (2, 2), (3, 0)]
    lines = [line(40, 0), line(40, 1), line(33, 2), line(20, 3)]
    table, _ = model.decide_block_row(lines, [[0] * 64] * 4, 1, 16, None, config)
    assert table[3]["incoming"] == (0, 0) and table[3]["replaced"] is False


def sols_stripe(sols, counts, length):
    stripe = []
    for row, (sol, count) in enumerate(zip(sols, counts)):
        for x in range(min(count, length)):
            stripe.append((sol + x, int(row == 0 and x == 0), int(x == 0), 0x8000, 0x00005, 16))
    return stripe


def timed_frames(config, frame_sols):
    # the stripe lines of frames at the given sols, each cut by the next where that comes sooner
    length = config["line_length"]
    frames = []
    for sols in frame_sols:
        lines = []
        for row, sol in enumerate(sols):
            following = sols[row + 1] if row + 1 < len(sols) else None
            count = length if following is None else min(length, following - sol)
            lines.append({"row": row, "sol": sol, "columns": [None] * count,
                          "cut": following if count < length else None,
                          "breach": row > 0 and sol - sols[row - 1] != config["line_period"],
                          "short": count < length})
        frames.append({"sof": sols[0], "lines": lines})
    return frames


def early_sols(config, moves, first=32):
    # moves: row -> cycles off the time T after the row before
    sols = [first]
    for row in range(1, config["frame_lines"]):
        sols.append(sols[-1] + config["line_period"] + moves.get(row, 0))
    return sols


def test_slots_follow_the_line_length():
    assert [model.stripe_slots(length) for length in (16, 192, 384, 400, 432, 448, 512)] == [8, 8, 8, 7, 7, 6, 6]


def test_timed_frames_are_the_lines_of_the_stream():
    config = configuration(line_length=192, line_period=256, frame_lines=16)
    sols = early_sols(config, {row: -111 for row in range(5, 11)})
    counts = [min(192, later - sol) for sol, later in zip(sols, sols[1:])] + [192]
    split = model.split_stripe(sols_stripe(sols, counts, 192), config)[0]["lines"]
    timed = timed_frames(config, [sols])[0]["lines"]
    for line, other in zip(split, timed):
        assert (line["row"], line["sol"], line["breach"], line["short"], len(line["columns"])) == (
            other["row"], other["sol"], other["breach"], other["short"], len(other["columns"]))


def test_six_early_lines_are_all_stored():
    # Rows 5 to 10 come 111 cycles early, each cutting the one before after 145 pixels, so seven
    # lines wait at once. Eight slots hold them, and no row that a line can use is kept out.
    config = configuration(line_length=192, line_period=256, frame_lines=16)
    sols = early_sols(config, {row: -111 for row in range(5, 11)})
    counts = [min(192, later - sol) for sol, later in zip(sols, sols[1:])] + [192]
    frames = model.split_stripe(sols_stripe(sols, counts, 192), config)
    outcomes = model.mark_at_risk(frames, config)
    lines = frames[0]["lines"]
    assert all(outcome["stored"] and not outcome["kept_out"] and not outcome["overrun"] for outcome in outcomes)
    assert not any(line["lost"] or line["at_risk"] for line in lines)
    assert [row for row, line in enumerate(lines) if line["replaceable"]] == [0, 1, 2, 3, 12, 13, 14, 15]

    # with six slots rows 8 to 11 would be lost
    outcomes = model.mark_at_risk(frames, config, slots=6)
    assert [row for row, outcome in enumerate(outcomes) if not outcome["stored"]] == [8, 9, 10, 11]

    # every line leaves D after it came in, the cut ones with their own columns only
    expect, stats = model.run(config, sols_stripe(sols, counts, 192), [], [])
    assert stats["at_risk"] == 0
    latency = model.delay(config)
    starts = [entry[1] for entry in expect if entry[3]]
    assert starts == sols
    assert all(entry[0] - entry[1] == latency and entry[7] == 7 for entry in expect)
    assert len(expect) == sum(counts)


def test_a_line_is_lost_while_its_slot_or_the_next_one_waits():
    # Rows 1 to 8 come 20 cycles apart, and rows 9 on at their times after row 8. At L 64 there
    # are eight slots and a line waits 873 cycles. Row 7 finds row 0 of the next slot waiting,
    # row 8 row 0 of its own, and rows 9 to 11 rows 1 to 3 of theirs. Row 12 comes 1104 cycles
    # after row 4.
    config = configuration(line_length=64, line_period=256, frame_lines=16)
    sols = early_sols(config, {row: 20 - 256 for row in range(1, 9)})
    frames = timed_frames(config, [sols])
    outcomes = model.mark_at_risk(frames, config)
    lines = frames[0]["lines"]
    assert [row for row, outcome in enumerate(outcomes) if not outcome["stored"]] == [7, 8, 9, 10, 11]
    assert all(outcomes[row]["overrun"] for row in (7, 8, 9, 10, 11))
    assert [row for row, line in enumerate(lines) if line["lost"]] == [7, 8, 9, 10, 11]
    assert all(lines[row]["at_risk"] for row in (7, 8, 9, 10, 11))


def test_soft_slots_free_two_cycles_sooner():
    # A frame's row 0 takes slot 0 D - 8 cycles after the last frame's: lost in the base, whose
    # output starts 7 cycles ahead of D, and stored in the soft revision, whose output starts 9 ahead.
    config = configuration(line_length=64, line_period=256, frame_lines=1)
    latency = model.delay(config)
    for gap, base, soft in ((latency - 8, False, True), (latency - 7, True, True)):
        frames = timed_frames(config, [[32], [32 + gap]])
        assert model.mark_at_risk(frames, config)[1]["stored"] is base
        assert model.mark_at_risk(frames, config, soft=True)[1]["stored"] is soft


def waiting_reader_sols(config, late_row=None):
    # Rows 0 to 7 at their times, rows 8 to 11 within 90 cycles, and rows 12 on at their times
    # after row 11, which comes 896 cycles after row 4. Line 4 reads row 3, the old row of
    # row 11's slot, and waits until 1024 + 64 + 873 = 1961, after row 11's sol at 1920.
    sols = [256 * row for row in range(8)] + [1830, 1860, 1890, 1920]
    sols += [1920 + 256 * (row - 11) for row in range(12, config["frame_lines"])]
    if late_row is not None:
        sols[late_row:] = [sol + 1 for sol in sols[late_row:]]
    return sols


def test_references_wait_for_a_line_that_reads_the_old_row():
    # Line 4 can be replaced and still waits, and line 12, which reads row 11, can be replaced too:
    # row 11 is not written, lines 9 to 12 pass unchanged, and OVERRUN is set. Rows 12 to 14 come
    # in the same way while lines 5 to 7 still wait, so lines 9 to 15 can pass unchanged.
    config = configuration(line_length=64, line_period=256, frame_lines=16)
    frames = timed_frames(config, [waiting_reader_sols(config)])
    outcomes = model.mark_at_risk(frames, config)
    lines = frames[0]["lines"]
    assert all(outcome["stored"] for outcome in outcomes)
    assert [row for row, outcome in enumerate(outcomes) if outcome["kept_out"]] == [11, 12, 13, 14]
    assert [row for row, outcome in enumerate(outcomes) if outcome["overrun"]] == [11, 12, 13, 14]
    assert [[line["row"] for line in outcomes[row]["conflict"]] for row in range(11, 15)] == [[4], [5], [6], [7]]
    assert [row for row, line in enumerate(lines) if line["at_risk"]] == [4, 5, 6, 7] + list(range(9, 16))


def test_a_reader_that_cannot_be_replaced_does_not_hold_the_row():
    # The same with row 6 a cycle late: block row 1 is broken, line 4 needs no reference row, and
    # row 11 is written.
    config = configuration(line_length=64, line_period=256, frame_lines=16)
    frames = timed_frames(config, [waiting_reader_sols(config, late_row=6)])
    outcomes = model.mark_at_risk(frames, config)
    assert all(outcome["stored"] and not outcome["kept_out"] and not outcome["overrun"] for outcome in outcomes)
    assert outcomes[11]["written"] and outcomes[11]["conflict"] == []
    assert not any(line["at_risk"] for line in frames[0]["lines"])


def test_a_row_that_no_line_can_use_is_not_written_and_sets_nothing():
    # Row 10 comes while line 3, which reads row 2, still waits, but lines 8 to 11, which read row
    # 10, are all of block row 2, which row 8 has broken.
    config = configuration(line_length=64, line_period=256, frame_lines=16)
    sols = [256 * row for row in range(5)] + [1100, 1110, 1120, 1130, 1400, 1650]
    sols += [1650 + 256 * (row - 10) for row in range(11, 16)]
    frames = timed_frames(config, [sols])
    outcomes = model.mark_at_risk(frames, config)
    assert all(outcome["stored"] for outcome in outcomes)
    assert not outcomes[10]["written"] and not outcomes[10]["kept_out"] and not outcomes[10]["overrun"]
    assert not any(line["at_risk"] for line in frames[0]["lines"])


def test_lines_at_their_times_are_never_lost():
    config = configuration(line_length=192, line_period=256, frame_lines=16)
    sols = [32 + 256 * row for row in range(16)]
    frames = model.split_stripe(sols_stripe(sols, [192] * 16, 192), config)
    model.mark_at_risk(frames, config)
    assert not any(line["at_risk"] for line in frames[0]["lines"])


def move_patterns(rng, frame_lines):
    # runs of lines early or late by up to 111 cycles, and lines moved at random
    patterns = []
    for move in (-111, -100, -83, -56, 111):
        for first in range(1, frame_lines):
            for count in range(1, frame_lines - first + 1):
                patterns.append({row: move for row in range(first, first + count)})
    for _ in range(100):
        patterns.append({row: int(rng.integers(-111, 112)) for row in range(1, frame_lines) if rng.random() < 0.7})
    return patterns


def test_moves_below_p_lose_no_line_and_keep_no_row_out():
    # At T of at least 256 and L + 64, lines that each move by less than P: every line is stored,
    # every row that a line can use is written, OVERRUN stays clear and no line is at risk. Each
    # pattern is played in two frames, the second as soon after the first as the rules allow.
    rng = np.random.default_rng(12)
    frame_lines = 16
    for length in range(16, 513, 16):
        tightest = max(256, length + 64)
        for period in (tightest, tightest + 48):
            config = configuration(line_length=length, line_period=period, frame_lines=frame_lines)
            latency = model.delay(config)
            for moves in move_patterns(rng, frame_lines):
                first = early_sols(config, moves)
                second = early_sols(config, moves, first[-1] + latency + length + 16)
                for soft in (False, True):
                    frames = timed_frames(config, [first, second])
                    outcomes = model.mark_at_risk(frames, config, soft)
                    lines = [line for frame in frames for line in frame["lines"]]
                    lines.sort(key=lambda line: line["sol"])
                    for line, outcome in zip(lines, outcomes):
                        where = (length, period, soft, moves, line["frame"], line["row"])
                        assert outcome["stored"], where
                        assert not outcome["kept_out"], where
                        assert not outcome["overrun"], where
                        assert not line["at_risk"], where


# soft revision

def example_sums():
    # the specification's example: contrast 900, candidates 7, 12, 19 and 24
    column = np.full(33, 900, dtype=np.int64)
    for lag, value in ((7, 410), (12, 150), (19, 300), (24, 60)):
        column[lag] = value
    return column


def test_runner_up_is_the_least_shallow_candidate():
    assert model.soft_period_at(example_sums(), 32, 128, 4) == (12, 19, 9)


def test_runner_up_tie_takes_the_smaller_lag():
    column = example_sums()
    column[7] = 300
    assert model.soft_period_at(column, 32, 128, 4) == (12, 7, 9)


def test_missing_runner_up_measures_against_the_contrast():
    column = example_sums()
    column[7] = column[19] = 900
    assert model.soft_period_at(column, 32, 128, 4) == (12, 0, (900 - 150) >> 4)


def test_no_margin_without_a_period():
    column = example_sums()
    assert model.soft_period_at(column, 32, 901, 4) == (0, 0, 0)
    assert model.soft_period_at(column, 2, 128, 4) == (0, 0, 0)


def test_periods_are_those_of_the_base():
    rng = np.random.default_rng(9)
    config = configuration(line_length=128)
    line = {"columns": [(x, int(v), (0, 0)) for x, v in enumerate(rng.integers(0, 256, size=128))]}
    texture = {"columns": [(x, int(v), (0, 0)) for x, v in enumerate(triangle(128, 14))]}
    for sample in (line, texture):
        assert [p for p, _, _ in model.soft_periods(sample, config)] == model.periods(sample, config)


def test_summed_margin_takes_the_column_weights():
    margins = [[1] * 512] * 4
    totals = model.summed_margins(margins, 512, 32)
    assert totals == [64] * 32
    margins = [[0] * 24 + [255] + [0] * 487] * 4
    assert model.summed_margins(margins, 512, 32)[1] == 4 * 9 * 255


def test_margin_weight_saturates():
    assert model.margin_weight(1190, 7, 63) == 9
    assert model.margin_weight(1920, 7, 63) == 15
    assert model.margin_weight(16320, 0, 63) == 15
    assert model.margin_weight(16320, 10, 63) == 15
    assert model.margin_weight(15359, 10, 63) == 14


def test_margin_weight_is_limited_by_the_peak_count():
    # full weight needs 60 votes on the peak; a block split in halves gets at most 8
    assert model.margin_weight(16320, 0, 59) == 14
    assert model.margin_weight(16320, 0, 60) == 15
    assert model.margin_weight(16320, 0, 32) == 8
    assert model.margin_weight(16320, 0, 3) == 0
    assert model.margin_weight(16320, 7, 0) == 0


def test_margin_shift_is_held_to_10():
    assert [model.stored_shift(value) for value in range(16)] == list(range(11)) + [10] * 5
    assert model.stored_shift(0xFFFFFFFF) == 10
    assert model.margin_weight(16320, 15, 63) == model.margin_weight(16320, 10, 63) == 15
    assert model.margin_weight(1023, 11, 63) == 0


def test_edge_weights_of_a_block_replaced_alone():
    assert model.sample_weights(16 * 3 + 1, 9, 9) == (8, 4)
    assert model.sample_weights(16 * 3 + 6, 11, 9) == (9, 9)
    assert model.sample_weights(0, 0, 15) == (4, 4)
    assert model.sample_weights(14, 0, 15) == (4, 4)
    assert model.sample_weights(7, 1, 15) == (12, 12)

    # the lower side is never softened, so the last line is like the third
    assert model.sample_weights(15, 3, 15) == (4, 4)
    assert model.sample_weights(7, 3, 15) == (15, 15)

    # 4 on the first line, 12 on the second, and 4, 8 and 12 from each side below
    assert [model.sample_weights(cx, 0, 15)[0] for cx in range(16)] == [4] * 16
    assert [model.sample_weights(cx, 1, 15)[0] for cx in range(16)] == [4, 8] + [12] * 12 + [8, 4]
    for cy in (2, 3):
        assert [model.sample_weights(cx, cy, 15)[0] for cx in range(16)] == [4, 8, 12] + [15] * 10 + [12, 8, 4]
        assert [model.sample_weights(cx, cy, 15)[1] for cx in range(16)] == [4, 4, 12, 12] + [15] * 8 + [12, 12, 4, 4]


def test_edge_weights_follow_the_softened_sides():
    inside = (False, False, False)
    for cx in range(16):
        for cy in range(4):
            assert model.sample_weights(cx, cy, 11, inside) == (11, 11)

    # left only: the same on every line, chroma by pairs
    left = (True, False, False)
    for cy in range(4):
        assert [model.sample_weights(cx, cy, 15, left)[0] for cx in range(16)] == [4, 8, 12] + [15] * 13
        assert [model.sample_weights(cx, cy, 15, left)[1] for cx in range(16)] == [4, 4, 12, 12] + [15] * 12

    # upper only: weight 4 on the first line and 12 on the second across the block
    upper = (False, True, False)
    assert [model.sample_weights(cx, 0, 15, upper) for cx in range(16)] == [(4, 4)] * 16
    assert [model.sample_weights(cx, 1, 15, upper) for cx in range(16)] == [(12, 12)] * 16
    assert [model.sample_weights(cx, 2, 15, upper) for cx in range(16)] == [(15, 15)] * 16
    assert [model.sample_weights(cx, 3, 15, upper) for cx in range(16)] == [(15, 15)] * 16
    assert model.sample_weights(0, 0, 2, upper) == (2, 2)
    assert model.sample_weights(5, 1, 13, upper) == (12, 12)
    assert model.sample_weights(5, 1, 11, upper) == (11, 11)

    # right only, then with the upper side: the nearer edge counts
    right = (False, False, True)
    assert [model.sample_weights(cx, 1, 15, right) for cx in (12, 13, 14, 15)] == [
        (15, 12), (12, 12), (8, 4), (4, 4)]
    assert [model.sample_weights(cx, 0, 15, (False, True, True)) for cx in (12, 13, 14, 15)] == [(4, 4)] * 4
    assert [model.sample_weights(cx, 1, 15, (False, True, True)) for cx in (12, 13, 14, 15)] == [
        (12, 12), (12, 12), (8, 4), (4, 4)]


def block_entry(corrected, replaced=True):
    return {"incoming": corrected if replaced is False else (0, 0), "corrected": corrected, "replaced": replaced}


def test_sides_are_softened_against_a_different_corrected_vector():
    # blocks 0 and 6 are the stripe's overlap
    row = [block_entry((5, 0)), block_entry((5, 0)), block_entry((5, 0)), block_entry((5, 1)),
           block_entry((5, 1), False), block_entry((7, 0)), block_entry((9, 0), False)]
    upper = [block_entry((3, 0)), block_entry((9, 0)), block_entry((5, 0), False), block_entry((5, 1)),
             block_entry((0, 0), False), block_entry((7, 0), False), block_entry((0, 0), False)]
    assert model.block_sides(row, upper, 1) == (False, True, False)
    assert model.block_sides(row, upper, 2) == (False, False, True)
    assert model.block_sides(row, upper, 3) == (True, False, False)
    assert model.block_sides(row, upper, 5) == (True, False, False)

    # The overlap blocks' outer and upper sides and block row 0's upper side are never softened.
    # Their sides towards the inner blocks are compared like any other.
    assert model.block_sides(row, upper, 0) == (False, False, False)
    assert model.block_sides(row, None, 1) == (False, False, False)
    row[1] = block_entry((6, 0))
    assert model.block_sides(row, upper, 0) == (False, False, True)
    assert model.block_sides(row, upper, 1) == (False, True, True)
    assert model.block_sides(row, upper, 6) == (True, False, False)
    row[5] = block_entry((9, 0))
    assert model.block_sides(row, upper, 6) == (False, False, False)


def test_two_block_stripe_is_all_overlap():
    row = [block_entry((5, 0)), block_entry((9, 0))]
    assert model.block_sides(row, [block_entry((1, 0))] * 2, 0) == (False, False, False)
    assert model.block_sides(row, [block_entry((1, 0))] * 2, 1) == (False, False, False)
    assert model.block_sides(row, None, 1) == (False, False, False)


def test_blend_of_the_example():
    assert model.blend(200, 120, 8) == 160
    assert model.blend(128, 135, 4) == 130
    assert model.blend(200, 120, 9) == 155
    assert model.blend(128, 135, 9) == 132


def test_blend_ends_and_range():
    for original in (0, 1, 127, 254, 255):
        for replaced in (0, 3, 128, 255):
            assert model.blend(original, replaced, 0) == original
            assert model.blend(original, replaced, 15) == replaced
            for weight in range(16):
                value = model.blend(original, replaced, weight)
                assert min(original, replaced) <= value <= max(original, replaced)


def test_soft_pass_through_is_the_base():
    config = configuration(line_length=16, line_period=256, frame_lines=4)
    stripe = []
    reference = []
    for row in range(4):
        for x in range(16):
            cycle = 20 + 256 * row + x
            stripe.append((cycle, int(row == 0 and x == 0), int(x == 0), 0x8000 + x, 0x00005, 16))
            reference.append((cycle, int(row == 0 and x == 0), int(x == 0), 0x8000))
    base, _ = model.run(config, stripe, reference, reference)
    soft, _ = model.run(dict(config, margin_shift=7), stripe, reference, reference, soft=True)
    assert soft == base


def candidate_sums(candidates, contrast=900, lags=32):
    column = np.full(lags + 1, contrast, dtype=np.int64)
    for lag, value in candidates:
        column[lag] = value
    return column


def test_runner_up_example_of_the_margin_section():
    # lag 24 is a multiple of the period, lag 17 the runner-up
    column = candidate_sums(((12, 150), (17, 330), (24, 60)))
    assert model.soft_period_at(column, 32, 128, 4) == (12, 17, 11)


def test_lags_near_a_multiple_are_left_out():
    assert [k for k in range(2, 41) if model.near_multiple(k, 12)] == [23, 24, 25, 34, 35, 36, 37, 38]
    assert [k for k in range(2, 41) if model.near_multiple(k, 13)] == [25, 26, 27, 37, 38, 39, 40]
    assert not model.near_multiple(12, 12) and not model.near_multiple(17, 12)


def test_near_multiple_of_a_period_of_12_and_a_half_is_no_runner_up():
    # the deep 25 stands one off the multiple 24 and does not count, nor 37
    column = candidate_sums(((12, 100), (19, 400), (25, 20), (37, 60)), lags=40)
    assert model.soft_period_at(column, 40, 128, 4) == (12, 19, (400 - 100) >> 4)
    column = candidate_sums(((12, 100), (25, 20), (37, 60), (39, 500)), lags=40)
    assert model.soft_period_at(column, 40, 128, 4) == (12, 39, (500 - 100) >> 4)
    column = candidate_sums(((13, 100), (22, 400), (24, 300), (27, 20)), lags=40)
    assert model.soft_period_at(column, 40, 128, 4) == (13, 24, (300 - 100) >> 4)


def test_runner_up_on_a_texture_of_period_12_and_a_half():
    config = configuration(line_length=128, lags=40)
    values = [int(round(128 + 100 * np.sin(2 * np.pi * x / 12.5))) for x in range(128)]
    line = {"columns": [(x, value, (0, 0)) for x, value in enumerate(values)]}
    found = [(period, runner) for period, runner, _ in model.soft_periods(line, config) if period]
    assert found and {period for period, _ in found} <= {12, 13}
    assert not any(runner and model.near_multiple(runner, period) for period, runner in found)


def test_deep_runner_up_below_the_period_gives_margin_0():
    column = candidate_sums(((12, 150), (17, 100), (24, 60)))
    assert model.soft_period_at(column, 32, 128, 4) == (12, 17, 0)


def test_deep_candidate_that_is_no_multiple_counts():
    # both deep, the period 8 and a deep 12 above it; 16 and 24 are multiples
    column = candidate_sums(((8, 100), (12, 180), (16, 20), (24, 40)))
    assert model.soft_period_at(column, 32, 128, 4) == (8, 12, 5)
    column = candidate_sums(((8, 100), (16, 20), (24, 40)))
    assert model.soft_period_at(column, 32, 128, 4) == (8, 0, (900 - 100) >> 4)


def test_example_block_weight_and_blend():
    # M = 1,190 with 52 of the 64 votes on lag 12, at MARGIN_SHIFT 7
    weight = model.margin_weight(1190, 7, 52)
    assert weight == 9
    # second line at cx 1, then the last line at cx 6, of a block replaced alone
    luma_weight, chroma_weight = model.sample_weights(16 * 3 + 1, 9, weight)
    assert (luma_weight, chroma_weight) == (8, 4)
    assert model.soft_pixel(128 << 8 | 200, 135 << 8 | 120, 16 * 3 + 1, 9, weight) == 130 << 8 | 160
    assert model.sample_weights(16 * 3 + 6, 11, weight) == (9, 9)
    assert model.soft_pixel(128 << 8 | 200, 135 << 8 | 120, 16 * 3 + 6, 11, weight) == 132 << 8 | 155


def test_block_of_weight_0_is_not_replaced():
    # block 1 carries the period 10 on every pixel and would take the alias of block 0's vector
    config = configuration(line_length=48, line_period=256, frame_lines=4, vote_min=16, margin_shift=0)
    vectors = [(2, 0)] * 16 + [(12, 0)] * 16 + [(2, 0)] * 16
    lines = [{"columns": [(x, 0, vectors[x]) for x in range(48)], "breach": False, "short": False}
             for _ in range(4)]
    row_periods = [[0] * 16 + [10] * 16 + [0] * 16] * 4
    for margin, replaced in ((0, False), (1, True)):
        row_margins = [[0] * 16 + [margin] * 16 + [0] * 16] * 4
        table, _ = model.decide_block_row(lines, row_periods, 0, 16, None, config, row_margins)
        assert table[1]["weight"] == (15 if margin else 0)
        assert table[1]["replaced"] is replaced
        assert table[1]["corrected"] == ((2, 0) if replaced else (12, 0))

    # a block of weight 0 stands as not replaced for the block to its right
    row_periods = [[0] * 16 + [10] * 32] * 4
    vectors = [(2, 0)] * 16 + [(12, 0)] * 32
    lines = [{"columns": [(x, 0, vectors[x]) for x in range(48)], "breach": False, "short": False}
             for _ in range(4)]
    row_margins = [[0] * 32 + [1] * 16] * 4
    table, _ = model.decide_block_row(lines, row_periods, 0, 16, None, config, row_margins)
    assert [entry["replaced"] for entry in table] == [False, False, False]
    assert table[2]["weight"] == 15 and table[2]["corrected"] == (12, 0)
