# Clover-PVA reference model

from dataclasses import dataclass

import numpy as np

WIDTH = 1024
BLOCK = 8
BLOCKS = WIDTH // BLOCK
X_LIMIT = 64
Y_LIMIT = 12
SMOOTH_PASSES = 2
CANDIDATES = 4
RECORD_LIMIT = 127

# centre, left, right, up, down, up-left, up-right, down-left, down-right
NEIGHBOURHOOD = ((0, 0), (0, -1), (0, 1), (-1, 0), (1, 0),
                 (-1, -1), (-1, 1), (1, -1), (1, 1))


@dataclass
class FrameResult:
    output: np.ndarray      # (rows, blocks, 64) output vectors
    vectors: np.ndarray     # (rows, blocks) clamped block vectors
    flags: np.ndarray       # (rows, blocks) flags as received
    candidates: np.ndarray  # (rows, blocks, 4)
    decided: np.ndarray     # (rows, blocks)
    vector_error: bool
    unfixed: frozenset = frozenset()    # rows whose output the specification leaves open


# vector words

def split_vector(word):
    x = word & 0xFF
    y = (word >> 8) & 0xFF
    return x - 256 if x & 0x80 else x, y - 256 if y & 0x80 else y


def join_vector(x, y):
    return ((y & 0xFF) << 8) | (x & 0xFF)


def clamp_vector(word):
    x, y = split_vector(word)
    x = min(max(x, -X_LIMIT), X_LIMIT)
    y = min(max(y, -Y_LIMIT), Y_LIMIT)
    return join_vector(x, y)


def vector_components(words):
    words = np.asarray(words, dtype=np.int64)
    x = ((words & 0xFF) ^ 0x80) - 0x80
    y = (((words >> 8) & 0xFF) ^ 0x80) - 0x80
    return x, y


# vector rows as received
#
# A row is (late, words) or (late, words, marks), marks being the indices of the words that carry in_vec_sol, (0,)
# unless given. A late row arrives after its deadline. Row 0 is the frame's vector frame start, so when it is late
# the frame start comes after the luma's and row 1 is late as well.

def row_marks(row):
    return tuple(row[2]) if len(row) > 2 else (0,)


def check_rows(rows):
    if rows and rows[0][0] and not (len(rows) > 1 and rows[1][0]):
        raise ValueError("a late frame start needs row 1 late as well")
    for number, row in enumerate(rows):
        marks = row_marks(row)
        if number < 2 and 0 not in marks:
            raise ValueError(f"row {number} needs in_vec_sol on its first vector")
        if len(row) > 2 and (any(not 0 <= mark < len(row[1]) for mark in marks) or len(set(marks)) != len(marks)):
            raise ValueError(f"row {number}: marks {marks} outside its {len(row[1])} vectors")


def unfixed_rows(rows):
    """Rows with an extra in_vec_sol, whose output is damaged but not fixed."""
    return frozenset(number for number, row in enumerate(rows)
                     if not row[0] and 0 in row_marks(row) and len(row_marks(row)) > 1)


def receive_rows(rows, row_count, blocks=BLOCKS):
    """rows: one row a block row, as above, words being (flag << 16) | vector."""
    if len(rows) != row_count:
        raise ValueError(f"{len(rows)} vector rows for {row_count} block rows")
    check_rows(rows)
    vectors = np.zeros((row_count, blocks), dtype=np.int64)
    flags = np.zeros((row_count, blocks), dtype=bool)
    error = False
    unfixed = unfixed_rows(rows)

    for row, sent in enumerate(rows):
        late, words = sent[0], sent[1]
        marks = row_marks(sent)

        # drop a late row whole, so it reads as empty
        if late:
            error = True
            continue

        # Vectors before the row's first mark continue the row before after its deadline, and are dropped. A row
        # with an extra mark is damaged, and it is given here as empty.
        if marks != (0,):
            error = True
            if row in unfixed:
                continue
            words = words[min(marks):] if marks else []
        if len(words) != blocks:
            error = True
        for block, word in enumerate(words[:blocks]):
            flags[row, block] = bool((word >> 16) & 1)
            vectors[row, block] = clamp_vector(word & 0xFFFF)

    return vectors, flags, error


# candidates and decide

def select_candidates(vectors):
    row_count, blocks = vectors.shape
    candidates = np.zeros((row_count, blocks, CANDIDATES), dtype=np.int64)
    distinct = np.zeros((row_count, blocks), dtype=np.int64)

    for row in range(row_count):
        for block in range(blocks):
            found = []
            for drow, dblock in NEIGHBOURHOOD:
                r, b = row + drow, block + dblock
                if not (0 <= r < row_count and 0 <= b < blocks):
                    continue
                vector = int(vectors[r, b])
                if vector not in found and len(found) < CANDIDATES:
                    found.append(vector)
            distinct[row, block] = len(found)
            found += [found[0]] * (CANDIDATES - len(found))
            candidates[row, block] = found

    return candidates, distinct


# pixel costs

def pixel_costs(prev_luma, next_luma, candidates):
    """3x3 bidirectional SAD of every pixel and candidate, shape (H, W, 4)."""
    height, width = prev_luma.shape
    prev_luma = prev_luma.astype(np.int32)
    next_luma = next_luma.astype(np.int32)

    # spread each block's candidates over its pixels
    per_pixel = np.repeat(np.repeat(candidates, BLOCK, axis=0), BLOCK, axis=1)
    vx, vy = vector_components(per_pixel)
    ax, ay = vx >> 1, vy >> 1
    ex, ey = vx - ax, vy - ay

    ys = np.arange(height)[:, None, None]
    xs = np.arange(width)[None, :, None]
    costs = np.zeros((height, width, CANDIDATES), dtype=np.int32)
    for dy in (-1, 0, 1):
        for dx in (-1, 0, 1):
            prev_y = np.clip(ys + dy - ay, 0, height - 1)
            prev_x = np.clip(xs + dx - ax, 0, width - 1)
            next_y = np.clip(ys + dy + ey, 0, height - 1)
            next_x = np.clip(xs + dx + ex, 0, width - 1)
            costs += np.abs(prev_luma[prev_y, prev_x] - next_luma[next_y, next_x])

    return costs


# label choice

def choose(costs, mismatches, penalty):
    """Index of the lowest cost + penalty x mismatches, ties to the lowest index."""
    best = 0
    best_total = costs[0] + penalty * mismatches[0]
    for k in range(1, len(costs)):
        total = costs[k] + penalty * mismatches[k]
        if total < best_total:
            best, best_total = k, total
    return best


def narrow_record(costs):
    """Pack four costs into the 24-bit cost record."""
    best = choose(costs, [0] * CANDIDATES, 0)
    record = best << 21
    for shift, k in zip((14, 7, 0), (k for k in range(CANDIDATES) if k != best)):
        record |= min(costs[k] - costs[best], RECORD_LIMIT) << shift
    return record


def widen_record(record):
    """Relative costs of a record, indexed by candidate."""
    best = (record >> 21) & 3
    relative = [0] * CANDIDATES
    for shift, k in zip((14, 7, 0), (k for k in range(CANDIDATES) if k != best)):
        relative[k] = (record >> shift) & RECORD_LIMIT
    return relative


# smoothing

def smooth(costs, candidates, decided, vectors, penalty, passes=SMOOTH_PASSES):
    """Final vector of every pixel, shape (H, W)."""
    height, width = costs.shape[:2]
    row_count, blocks = vectors.shape
    final = np.zeros((height, width), dtype=np.int64)

    for row in range(row_count):
        top = row * BLOCK

        # start from stage 0 in decided blocks, the block vector elsewhere
        stage0 = np.argmin(costs[top:top + BLOCK], axis=2)
        cand_pixels = np.repeat(candidates[row], BLOCK, axis=0)
        current = cand_pixels[np.arange(width)[None, :], stage0]
        keep = ~np.repeat(decided[row], BLOCK)
        current[:, keep] = np.repeat(vectors[row], BLOCK)[keep]
        current = current.tolist()

        row_costs = costs[top:top + BLOCK].tolist()
        row_cands = candidates[row].tolist()
        above = final[top - 1].tolist() if row > 0 else None
        below = np.repeat(vectors[row + 1], BLOCK).tolist() if row < row_count - 1 else None
        decided_blocks = [b for b in range(blocks) if decided[row, b]]

        # update in place, so left and upper neighbours already hold this
        # pass's vectors and right and lower ones still hold the last pass's
        for _ in range(passes):
            for block in decided_blocks:
                cands = row_cands[block]
                for r in range(BLOCK):
                    line = current[r]
                    for x in range(block * BLOCK, block * BLOCK + BLOCK):
                        neighbours = []
                        if x > 0:
                            neighbours.append(line[x - 1])
                        if x < width - 1:
                            neighbours.append(line[x + 1])
                        if r > 0:
                            neighbours.append(current[r - 1][x])
                        elif above is not None:
                            neighbours.append(above[x])
                        if r < BLOCK - 1:
                            neighbours.append(current[r + 1][x])
                        elif below is not None:
                            neighbours.append(below[x])
                        mismatches = [sum(n != c for n in neighbours) for c in cands]
                        line[x] = cands[choose(row_costs[r][x], mismatches, penalty)]

        final[top:top + BLOCK] = current

    return final


# whole frame

def run_frame(prev_luma, next_luma, rows, penalty, passes=SMOOTH_PASSES, pass_through=False):
    """Output of one frame from its luma (H, W) and vector rows as sent, in the
    pass-through mode or not."""
    height, width = prev_luma.shape
    if height % BLOCK or width % BLOCK or next_luma.shape != prev_luma.shape:
        raise ValueError(f"bad picture size {prev_luma.shape}")
    if not 0 <= penalty <= 31:
        raise ValueError(f"penalty {penalty} out of range")
    row_count, blocks = height // BLOCK, width // BLOCK

    vectors, flags, vector_error = receive_rows(rows, row_count, blocks)
    candidates, distinct = select_candidates(vectors)

    # an open row must not reach a decided block's candidates or neighbours
    unfixed = unfixed_rows(rows)
    for row in unfixed:
        if flags[max(row - 1, 0):row + 2].any() and not pass_through:
            raise ValueError(f"row {row} has an open output, so rows {row - 1} to {row + 1} must be unflagged")

    # the pass-through mode treats every block as unflagged, but still checks the rows
    decided = flags & (distinct >= 2) & (not pass_through)

    # skip the costs when no block needs them
    if decided.any():
        costs = pixel_costs(prev_luma, next_luma, candidates)
    else:
        costs = np.zeros((height, width, CANDIDATES), dtype=np.int32)
    final = smooth(costs, candidates, decided, vectors, penalty, passes)

    output = final.reshape(row_count, BLOCK, blocks, BLOCK).transpose(0, 2, 1, 3)
    output = output.reshape(row_count, blocks, BLOCK * BLOCK)
    return FrameResult(output, vectors, flags, candidates, decided, vector_error, unfixed)


# STATUS bit 4, PASS_THROUGH_ACTIVE

STATUS_PASS_THROUGH_ACTIVE = 1 << 4

# A read whose address phase ends at this hclk edge after the core's change, or later, returns the new value in
# simulation. On silicon the edges count from the change's arrival at the first stage, which can settle to the
# old value and take the new one an edge later.
STATUS_LAG_EDGES = 3
SILICON_LAG_EDGES = 4

FRAME_EVENTS = ("start", "dropped", "core_reset", "fabric_reset", "memory_test")


def pass_through_active(events):
    """Settled STATUS bit 4 after each event. An event is ("start", mode) for an accepted in_vec_sof, with
    the mode that its frame runs in, ("dropped", mode) for one dropped as late, or ("core_reset", None),
    ("fabric_reset", None) or ("memory_test", None)."""
    active = False
    values = []
    for kind, mode in events:
        if kind not in FRAME_EVENTS:
            raise ValueError(f"unknown event {kind}")
        if kind == "start":
            active = bool(mode)
        elif kind == "core_reset":
            active = False
        values.append(active)
    return values


def status_read(before, after, edges, silicon=False):
    """Values of bit 4 that a read may return when its address phase ends at the given hclk edge after
    the core's copy changed from before to after. In simulation either value passes inside the lag. On
    silicon, with the edges counted from the change's arrival at the first stage, the first and second
    edges still read the old value and the third either."""
    if edges <= 0:
        return {bool(before)}
    if silicon:
        if edges < STATUS_LAG_EDGES:
            return {bool(before)}
        if edges < SILICON_LAG_EDGES:
            return {bool(before), bool(after)}
        return {bool(after)}
    if edges < STATUS_LAG_EDGES:
        return {bool(before), bool(after)}
    return {bool(after)}


def status_read_after_fabric_reset(active, edges):
    """Values of bit 4 that a read may return when its address phase ends at the given hclk edge after
    hresetn is released. The synchronizer restarts from 0, so the reads at the first and second edges
    return 0 whatever the core's mode."""
    if edges < 1:
        raise ValueError("no read is accepted during the fabric reset")
    if edges < STATUS_LAG_EDGES:
        return {False}
    return {bool(active)}


def first_mismatch(expected, actual):
    """Index of the first differing output vector, or None."""
    expected = np.asarray(expected)
    actual = np.asarray(actual)
    if expected.shape != actual.shape:
        raise ValueError(f"shapes differ: {expected.shape} and {actual.shape}")
    where = np.argwhere(expected != actual)
    return tuple(int(i) for i in where[0]) if len(where) else None
