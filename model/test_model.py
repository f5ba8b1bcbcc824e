# Clover-PVA reference model tests

import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases  # noqa: E402
import pva_model as model  # noqa: E402
from pva_model import join_vector  # noqa: E402

A = join_vector(4, 0)
B = join_vector(-2, 1)


def rows_from(vectors, flags):
    return [(False, [(int(f) << 16) | int(v) for v, f in zip(vrow, frow)])
            for vrow, frow in zip(vectors, flags)]


# vectors and rows

def test_clamping():
    assert model.clamp_vector(join_vector(100, 50)) == join_vector(64, 12)
    assert model.clamp_vector(join_vector(-128, -128)) == join_vector(-64, -12)
    assert model.clamp_vector(join_vector(64, -12)) == join_vector(64, -12)
    assert model.clamp_vector(join_vector(-65, 13)) == join_vector(-64, 12)
    assert model.clamp_vector(join_vector(-7, 3)) == join_vector(-7, 3)
    assert model.split_vector(0x80F3) == (-13, -128)


def test_rows_as_sent():
    full = [(1 << 16) | join_vector(3, 1)] * 128
    rows = [(False, full),
            (False, full[:127]),
            (False, full + [(1 << 16) | join_vector(9, 9)]),
            (True, full)]
    vectors, flags, error = model.receive_rows(rows, 4)
    assert error
    assert flags[0].all() and vectors[0, 127] == join_vector(3, 1)

    # short row: the last block unflagged with a zero vector
    assert flags[1, :127].all() and not flags[1, 127] and vectors[1, 127] == 0

    # extra vector dropped
    assert (vectors[2] == join_vector(3, 1)).all()

    # late row missing whole
    assert not flags[3].any() and not vectors[3].any()

    _, _, error = model.receive_rows(rows[:1] * 4, 4)
    assert not error


def test_late_frame_start():
    full = [join_vector(3, 1)] * 128
    rows = [(True, full), (True, full), (False, full)]
    vectors, flags, error = model.receive_rows(rows, 3)
    assert error and not vectors[:2].any() and (vectors[2] == join_vector(3, 1)).all()

    # the frame start is row 0's first vector, so row 1 can't be on time after it, and no row 0 or 1 loses its mark
    with pytest.raises(ValueError):
        model.receive_rows([(True, full), (False, full), (False, full)], 3)
    with pytest.raises(ValueError):
        model.receive_rows([(False, full), (False, full[1:], ()), (False, full)], 3)


def test_lost_row_mark():
    full = [(1 << 16) | join_vector(3, 1)] * 128
    rows = [(False, full)] * 2 + [(False, full[1:], ()), (False, full)]
    vectors, flags, error = model.receive_rows(rows, 4)
    assert error
    assert not vectors[2].any() and not flags[2].any()
    assert (vectors[3] == join_vector(3, 1)).all() and flags[3].all()

    # a row sent without its first vector ends the same as one not sent at all
    missing, _, error = model.receive_rows(rows[:2] + [(False, [])] + rows[3:], 4)
    assert error and (missing == vectors).all()

    # a later mark starts the row
    vectors, _, _ = model.receive_rows(rows[:2] + [(False, full, (5,)), rows[3]], 4)
    assert not vectors[2, 123:].any() and (vectors[2, :123] == join_vector(3, 1)).all()


def test_extra_row_mark_leaves_the_row_open():
    full = [join_vector(3, 1)] * 128
    rows = [(False, full)] * 3 + [(False, full, (0, 64)), (False, full), (False, full)]
    luma = np.zeros((48, 1024), dtype=np.uint8)
    result = model.run_frame(luma, luma, rows, 5)
    assert result.vector_error and result.unfixed == {3}
    for row in (0, 1, 2, 4, 5):
        assert (result.output[row] == join_vector(3, 1)).all()

    # a flagged block beside the open row would depend on it
    flagged = list(rows)
    flagged[4] = (False, [(1 << 16) | word for word in full])
    with pytest.raises(ValueError):
        model.run_frame(luma, luma, flagged, 5)


# candidates

def test_candidate_order_and_fill():
    v = np.array([[10, 11, 12],
                  [13, 20, 21],
                  [14, 21, 15]])
    cands, distinct = model.select_candidates(v)

    # centre 20, left 13, right 21, up 11, then stop at four
    assert cands[1, 1].tolist() == [20, 13, 21, 11]
    assert distinct[1, 1] == 4

    # corner: centre 10, right 11, down 13, down-right 20
    assert cands[0, 0].tolist() == [10, 11, 13, 20]

    # bottom right: centre 15, left 21, up 21 skipped, up-left 20
    assert cands[2, 2].tolist() == [15, 21, 20, 15]
    assert distinct[2, 2] == 3

    # a uniform neighbourhood repeats c0
    cands, distinct = model.select_candidates(np.full((3, 3), 7))
    assert cands[1, 1].tolist() == [7, 7, 7, 7] and distinct[1, 1] == 1

    # duplicates skipped in order: centre 5, left 5, right 6, up 5, down 7
    v = np.array([[5, 5, 5], [5, 5, 6], [8, 7, 9]])
    cands, _ = model.select_candidates(v)
    assert cands[1, 1].tolist() == [5, 6, 7, 8]


def test_decide_needs_flag_and_two_vectors():
    vectors = np.full((3, 2), B)
    vectors[1, 0] = A
    flags = np.zeros((3, 2), dtype=bool)
    flags[0, 1] = True     # sees A diagonally, decided
    flags[2, 0] = True     # sees A above, decided
    flags[1, 1] = True     # sees A on the left, decided
    luma = np.zeros((24, 16), dtype=np.uint8)
    result = model.run_frame(luma, luma, rows_from(vectors, flags), 8)
    assert result.decided.tolist() == [[False, True], [False, True], [True, False]]

    uniform = np.full((3, 2), B)
    result = model.run_frame(luma, luma, rows_from(uniform, np.ones((3, 2), bool)), 8)
    assert not result.decided.any()
    assert (result.output == B).all()


# pass-through mode

def test_pass_through_sends_block_vectors():
    rng = np.random.RandomState(8)
    vectors = np.array([[A, B, A], [B, A, B], [A, A, B]])
    vectors[1, 2] = join_vector(100, -50)
    rows = rows_from(vectors, np.ones((3, 3), bool))
    luma = rng.randint(0, 256, (24, 24)).astype(np.uint8)
    other = rng.randint(0, 256, (24, 24)).astype(np.uint8)
    assert model.run_frame(luma, other, rows, 8).decided.any()

    result = model.run_frame(luma, other, rows, 8, pass_through=True)
    assert not result.decided.any() and result.flags.all()
    clamped = np.vectorize(model.clamp_vector)(vectors)
    assert (result.output == clamped[:, :, None]).all()
    assert result.output[1, 2, 0] == join_vector(64, -12)

    # the same output as a frame with every flag low
    plain = model.run_frame(luma, other, rows_from(vectors, np.zeros((3, 3), bool)), 31)
    assert model.first_mismatch(plain.output, result.output) is None


def test_pass_through_still_checks_rows():
    full = [(1 << 16) | join_vector(3, 1)] * 128
    rows = [(False, full), (False, full[:100]), (True, full)]
    luma = np.zeros((24, 1024), dtype=np.uint8)
    result = model.run_frame(luma, luma, rows, 8, pass_through=True)
    assert result.vector_error
    assert (result.output[1, 100:] == 0).all() and (result.output[2] == 0).all()
    assert (result.output[0] == join_vector(3, 1)).all()


# STATUS bit 4

def test_active_bit_follows_accepted_frame_starts():
    events = [("start", True), ("start", True), ("start", False), ("start", True), ("start", False)]
    assert model.pass_through_active(events) == [True, True, False, True, False]

    # before the first frame start the bit is clear, whatever MODE holds
    assert model.pass_through_active([]) == []
    assert model.pass_through_active([("memory_test", None)]) == [False]


def test_active_bit_around_resets_and_memory_tests():
    events = [("start", True), ("memory_test", None), ("fabric_reset", None), ("dropped", False),
              ("core_reset", None), ("start", False), ("start", True), ("dropped", False)]
    assert model.pass_through_active(events) == [True, True, True, True, False, False, True, True]
    with pytest.raises(ValueError):
        model.pass_through_active([("mode_write", True)])


def test_active_bit_read_lag():
    assert model.status_read(False, True, 0) == {False}
    assert model.status_read(False, True, 1) == {False, True}
    assert model.status_read(True, False, 2) == {False, True}
    assert model.status_read(True, False, 3) == {False}
    assert model.status_read(False, True, 40) == {True}


def test_active_bit_read_lag_on_silicon():
    reads = [model.status_read(False, True, edge, silicon=True) for edge in (1, 2, 3, 4, 5)]
    assert reads == [{False}, {False}, {False, True}, {True}, {True}]


def test_active_bit_after_fabric_reset():
    reads = [model.status_read_after_fabric_reset(True, edge) for edge in (1, 2, 3, 4)]
    assert reads == [{False}, {False}, {True}, {True}]
    assert model.status_read_after_fabric_reset(False, 2) == {False}
    with pytest.raises(ValueError):
        model.status_read_after_fabric_reset(True, 0)


def test_active_bit_in_the_pass_through_run():
    # frames 2 to 7 of the workload's file, with the run's core reset in frame 3 and fabric reset in frame 4
    frames = gen_cases.read_case(gen_cases.CASE_DIR / "workload.hex")[2:]
    modes = [frame["pass_through"] for frame in frames]
    events = [("start", modes[0]), ("start", modes[1]), ("start", modes[2]), ("start", modes[3]),
              ("core_reset", None), ("start", modes[4]), ("fabric_reset", None), ("start", modes[5])]
    assert model.pass_through_active(events) == [True, True, False, True, False, True, True, False]


# costs

def test_sad_by_hand_at_corners():
    ys, xs = np.mgrid[0:24, 0:16]
    prev_luma = (10 * ys + xs).astype(np.uint8)
    next_luma = (5 * xs + 3 * ys).astype(np.uint8)
    cands = np.zeros((3, 2, 4), dtype=np.int64)
    cands[0, 0] = join_vector(3, -2)
    cands[2, 1] = join_vector(-5, 3)
    costs = model.pixel_costs(prev_luma, next_luma, cands)

    # (0, 0) with v = (3, -2): a = (1, -1), e = (2, -1)
    # prev columns -2..0 clamp to 0, lines 0..2: values 0, 10, 20
    # next columns 1..3, lines -2..0 clamp to 0: values 5, 10, 15
    # 30 + 10 + 30
    assert costs[0, 0, 0] == 70

    # (15, 23) with v = (-5, 3): a = (-3, 1), e = (-2, 2)
    # prev columns 17..19 clamp to 15, lines 21..23: values 225, 235, 245
    # next columns 12..14, lines 24..26 clamp to 23: values 129, 134, 139
    # 273 + 303 + 333
    assert costs[23, 15, 0] == 909


def brute_cost(prev_luma, next_luma, x, y, vector):
    height, width = prev_luma.shape
    vx, vy = model.split_vector(vector)
    ax, ay = vx // 2, vy // 2
    ex, ey = vx - ax, vy - ay
    total = 0
    for dy in (-1, 0, 1):
        for dx in (-1, 0, 1):
            px = min(max(x + dx - ax, 0), width - 1)
            py = min(max(y + dy - ay, 0), height - 1)
            nx = min(max(x + dx + ex, 0), width - 1)
            ny = min(max(y + dy + ey, 0), height - 1)
            total += abs(int(prev_luma[py, px]) - int(next_luma[ny, nx]))
    return total


def test_costs_match_direct_sum():
    rng = np.random.RandomState(5)
    prev_luma = rng.randint(0, 256, (24, 32)).astype(np.uint8)
    next_luma = rng.randint(0, 256, (24, 32)).astype(np.uint8)
    choices = [join_vector(x, y) for x, y in
               ((64, 12), (-64, -12), (-63, 11), (63, -11), (0, 0), (-1, -1), (1, 1), (5, -3))]
    cands = np.array(choices)[rng.randint(len(choices), size=(3, 4, 4))]
    costs = model.pixel_costs(prev_luma, next_luma, cands)
    for y in range(24):
        for x in range(32):
            for k in range(4):
                vector = int(cands[y // 8, x // 8, k])
                assert costs[y, x, k] == brute_cost(prev_luma, next_luma, x, y, vector)
    assert costs.max() <= 2295


# label choice

def test_ties_go_to_lowest_index():
    assert model.choose([5, 3, 3, 9], [0, 0, 0, 0], 8) == 1
    assert model.choose([10, 2, 50, 50], [0, 1, 0, 0], 8) == 0
    assert model.choose([7, 7, 7, 7], [2, 2, 2, 2], 31) == 0

    # flat luma: every cost is zero, and the block keeps c0 against
    # an even split of its neighbours
    vectors = np.full((3, 3), A)
    vectors[1, 1] = B
    flags = np.zeros((3, 3), dtype=bool)
    flags[1, 1] = True
    luma = np.full((24, 24), 90, dtype=np.uint8)
    result = model.run_frame(luma, luma, rows_from(vectors, flags), 31)
    assert result.decided[1, 1]
    assert (result.output[1, 1] == B).all()


def test_narrowed_record_keeps_decisions():
    rng = np.random.RandomState(11)
    for trial in range(20000):
        spread = [2295, 300, 140, 20][trial % 4]
        base = int(rng.randint(0, 2296 - spread))
        costs = [base + int(c) for c in rng.randint(0, spread + 1, 4)]
        mismatches = rng.randint(0, 5, 4).tolist()
        penalty = int(rng.randint(0, 32))
        record = model.narrow_record(costs)
        assert record >> 23 == 0
        relative = model.widen_record(record)
        assert min(relative) == 0 and max(relative) <= 127
        assert (model.choose(relative, mismatches, penalty)
                == model.choose(costs, mismatches, penalty))


def test_record_fields():
    record = model.narrow_record([500, 380, 900, 381])
    assert record >> 21 == 1
    assert (record >> 14) & 127 == 120
    assert (record >> 7) & 127 == 127
    assert record & 127 == 1
    assert model.widen_record(record) == [120, 0, 127, 1]


# smoothing

def neighbour_case(left_decided, passes):
    """Two block columns: (1, 0) holds A, every other block B."""
    vectors = np.full((3, 2), B)
    vectors[1, 0] = A
    flags = np.zeros((3, 2), dtype=bool)
    flags[1, 1] = True
    flags[1, 0] = left_decided
    cands, distinct = model.select_candidates(vectors)
    assert cands[1, 1].tolist() == [B, A, B, B]
    assert cands[1, 0].tolist() == [A, B, A, A]
    decided = flags & (distinct >= 2)

    # block (1, 1) costs nothing, but its pixel (3, 0) favours A by 3 x penalty
    penalty = 8
    costs = np.zeros((24, 16, 4), dtype=np.int32)
    costs[11, 8] = [3 * penalty, 0, 3 * penalty, 3 * penalty]

    # block (1, 0) favours B strongly
    costs[8:16, 0:8] = [200, 0, 200, 200]
    return model.smooth(costs, cands, decided, vectors, penalty, passes)


@pytest.mark.parametrize("passes", [1, 2])
def test_undecided_left_neighbour_gives_block_vector(passes):
    final = neighbour_case(False, passes)

    # pixel (3, 0): left A from the undecided block, others B, so A costs
    # 0 + 3p against 3p + p
    expected = np.full((24, 16), B)
    expected[8:16, 0:8] = A
    expected[11, 8] = A

    # pixel (4, 0) sees A left and above: a tie, kept by B
    assert final[12, 8] == B
    assert (final == expected).all()


@pytest.mark.parametrize("passes", [1, 2])
def test_decided_left_neighbour_gives_its_label(passes):
    final = neighbour_case(True, passes)

    # block (1, 0) chooses B everywhere, so pixel (3, 0) of block (1, 1)
    # sees B on all four sides and A loses, 0 + 4p against 3p
    assert (final == B).all()


def table_smooth(costs, cands, decided, vectors, penalty, passes):
    """Smoothing with one label array a pass, each neighbour as the table gives it."""
    height, width = costs.shape[:2]
    row_count, blocks = vectors.shape
    final = np.zeros((height, width), dtype=np.int64)
    for row in range(row_count):
        labels = [np.argmin(costs[8 * row:8 * row + 8], axis=2)]

        def vector(j, r, x):
            b = x // 8
            return cands[row, b, labels[j][r, x]] if decided[row, b] else vectors[row, b]

        for j in range(1, passes + 1):
            labels.append(labels[j - 1].copy())
            for b in range(blocks):
                if not decided[row, b]:
                    continue
                for r in range(8):
                    for c in range(8):
                        x, y = 8 * b + c, 8 * row + r
                        near = []
                        if x > 0:
                            near.append(vector(j, r, x - 1))
                        if x < width - 1:
                            near.append(vector(j - 1, r, x + 1))
                        if r > 0:
                            near.append(vector(j, r - 1, x))
                        elif row > 0:
                            near.append(final[y - 1, x])
                        if r < 7:
                            near.append(vector(j - 1, r + 1, x))
                        elif row < row_count - 1:
                            near.append(vectors[row + 1, b])
                        totals = [costs[y, x, k] + penalty * sum(n != cands[row, b, k] for n in near)
                                  for k in range(4)]
                        labels[j][r, x] = totals.index(min(totals))

        for r in range(8):
            for x in range(width):
                final[8 * row + r, x] = vector(passes, r, x)
    return final


@pytest.mark.parametrize("seed", range(6))
def test_smoothing_matches_neighbour_table(seed):
    rng = np.random.RandomState(seed)
    height, width = 32, 48
    choices = [join_vector(x, y) for x, y in ((0, 0), (1, 0), (-2, 1), (3, -1), (0, 2))]
    vectors = np.array(choices)[rng.randint(len(choices), size=(4, 6))]
    flags = rng.rand(4, 6) < 0.7

    # low contrast, so that costs are small and ties common
    prev_luma = rng.randint(0, 6, (height, width)).astype(np.uint8)
    next_luma = rng.randint(0, 6, (height, width)).astype(np.uint8)
    penalty = int(rng.randint(0, 32))
    passes = 1 + seed % 3

    cands, distinct = model.select_candidates(vectors)
    decided = flags & (distinct >= 2)
    costs = model.pixel_costs(prev_luma, next_luma, cands)
    final = model.smooth(costs, cands, decided, vectors, penalty, passes)
    assert (final == table_smooth(costs, cands, decided, vectors, penalty, passes)).all()

    result = model.run_frame(prev_luma, next_luma, rows_from(vectors, flags), penalty, passes)
    pixels = result.output.reshape(4, 6, 8, 8).transpose(0, 2, 1, 3).reshape(height, width)
    assert (pixels == final).all()


def test_zero_passes_give_stage0():
    rng = np.random.RandomState(3)
    vectors = np.array([[A, B, A], [B, A, B], [A, A, B]])
    luma = rng.randint(0, 256, (24, 24)).astype(np.uint8)
    other = rng.randint(0, 256, (24, 24)).astype(np.uint8)
    result = model.run_frame(luma, other, rows_from(vectors, np.ones((3, 3), bool)), 8, passes=0)
    costs = model.pixel_costs(luma, other, result.candidates)
    stage0 = np.argmin(costs, axis=2)
    assert result.output[0, 1, 8 * 2 + 5] == result.candidates[0, 1, stage0[2, 13]]


# checks that must fail

def test_wrong_expectation_is_caught():
    expected = np.full((24, 16), B)
    expected[8:16, 0:8] = A
    expected[11, 8] = A
    final = neighbour_case(False, 2)
    assert model.first_mismatch(expected, final) is None

    wrong = expected.copy()
    wrong[11, 8] = B
    assert model.first_mismatch(wrong, final) == (11, 8)
    with pytest.raises(AssertionError):
        assert (final == wrong).all()


# case files

def test_case_file_round_trip():
    path = gen_cases.CASE_DIR / "isolated.hex"
    assert path.exists(), f"{path} is missing"
    frames = gen_cases.read_case(path)
    assert len(frames) == 2
    for frame in frames:
        result = model.run_frame(frame["prev"], frame["next"], frame["rows"], frame["penalty"])
        assert model.first_mismatch(frame["expected"], result.output) is None
        assert int(result.decided.sum()) == frame["decided"]


def test_pass_through_frames_share_their_sources():
    path = gen_cases.CASE_DIR / "workload.hex"
    frames = gen_cases.read_case(path)
    assert [frame["pass_through"] for frame in frames] == [False, False, True, True, False, True, True, False]
    for frame in frames:
        result = model.run_frame(frame["prev"], frame["next"], frame["rows"], frame["penalty"],
                                 pass_through=frame["pass_through"])
        assert model.first_mismatch(frame["expected"], result.output) is None
        assert int(result.decided.sum()) == frame["decided"]

    # crops point into their source's luma and vector rows, and a pass-through crop into its expected output
    words = [int(line, 16) for line in path.read_text().splitlines()[1:]]
    records = [words[words[2 + number]:words[2 + number] + 7] for number in range(words[1])]
    assert records[2][3:5] == records[0][3:5] == records[4][3:5] == records[6][3:5]
    assert records[3][3:5] == records[1][3:5] == records[5][3:5] == records[7][3:5]
    assert records[5][5] == records[3][5] and records[6][5] == records[2][5]
    assert records[4][5] not in (records[0][5], records[2][5])

    # the pass-through mode and each crop's penalty change the output
    first = frames[4]
    for penalty, pass_through in ((12, False), (8, True)):
        other = model.run_frame(first["prev"], first["next"], first["rows"], penalty, pass_through=pass_through)
        assert model.first_mismatch(first["expected"], other.output) is not None


def test_vector_marks_case_file():
    frames = gen_cases.read_case(gen_cases.CASE_DIR / "vector_marks.hex")
    assert [frame["height"] for frame in frames] == [48, 48, 40, 40, 40, 48, 48, 32, 48, 48]

    # frame 9's in_vec_sof is sampled with its in_luma_sof, so row 0 keeps the three vectors sampled up to the
    # second edge after it
    frames[9]["rows"][0] = (False, frames[9]["rows"][0][1][:3])
    for frame in frames:
        result = model.run_frame(frame["prev"], frame["next"], frame["rows"], frame["penalty"])
        assert model.first_mismatch(frame["expected"], result.output) is None
        assert result.vector_error == (frame is not frames[0] and frame is not frames[2])

    # late frame starts: rows 0 and 1 give zero vectors, the others their own
    for frame in (frames[1], frames[3], frames[4]):
        assert not frame["expected"][:2].any() and frame["expected"][2:].all()

    # row 2 without its first vector, not sent, and flagged
    assert (frames[5]["expected"] == frames[6]["expected"]).all()
    for frame in frames[5:7]:
        assert not frame["expected"][2].any() and frame["expected"][3:].all()
    assert not frames[7]["expected"][2].any() and frames[7]["decided"] > 0

    # an extra mark in row 3
    assert frames[8]["rows"][3][2] == (0, 64)
    assert frames[8]["expected"][[0, 1, 2, 4, 5]].all()

    # a frame start with the luma's
    expected = frames[9]["expected"]
    assert expected[0, :3].all() and not expected[0, 3:].any() and not expected[1].any() and expected[2:].all()


def test_undecided_frames_are_listed_once_a_block():
    words = [int(line, 16) for line in (gen_cases.CASE_DIR / "idle.hex").read_text().splitlines()[1:]]
    for number in range(words[1]):
        record = words[words[2 + number]:words[2 + number] + 7]
        assert record[2] & 4 and record[6] == 0


def test_check_fails_on_a_changed_case(tmp_path):
    script = Path(gen_cases.__file__)
    command = [sys.executable, str(script), "--runs", "idle", "--dir", str(tmp_path)]
    subprocess.run(command, check=True, capture_output=True)
    good = subprocess.run(command + ["--check"], capture_output=True, text=True)
    assert good.returncode == 0, good.stdout

    # change one expected vector
    path = tmp_path / "idle.hex"
    lines = path.read_text().splitlines()
    lines[-1] = f"{int(lines[-1], 16) ^ 1:04x}"
    path.write_text("\n".join(lines) + "\n")
    bad = subprocess.run(command + ["--check"], capture_output=True, text=True)
    assert bad.returncode == 1
    assert "FAIL idle" in bad.stdout
