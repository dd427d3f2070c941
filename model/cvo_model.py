import numpy as np

STRIPE_COLS = 58
SLICES = 8
CHANNELS = 32
SCORE_NONE = -(1 << 20)

# CANDIDATES
CANDIDATE_DX = np.array([index % 7 - 3 for index in range(49)])
CANDIDATE_DY = np.array([index // 7 - 3 for index in range(49)])


def stripe_count(width):
    return -(-width // STRIPE_COLS)


def stripe_columns(width, stripe, frame):
    """First and last frame column of a stripe row on stream 0 or 1."""
    extra = 3 if frame == 1 else 0
    first = max(STRIPE_COLS * stripe - extra, 0)
    last = min(STRIPE_COLS * stripe + STRIPE_COLS - 1 + extra, width - 1)
    return first, last


def slice_of(s0, stripe):
    return (s0 + stripe) % SLICES


def flags(best, second, ratio, margin):
    """RATIO_FLAG and MARGIN_FLAG as arrays of booleans."""
    best = np.asarray(best, dtype=np.int64)
    second = np.asarray(second, dtype=np.int64)
    ratio_flag = (best <= 0) | (second * 256 >= best * ratio)
    margin_flag = best - second < margin
    return ratio_flag, margin_flag


def pack(best, second, dx, dy, edge, ratio, margin):
    ratio_flag, margin_flag = flags(best, second, ratio, margin)
    occluded = ratio_flag | margin_flag
    word = (occluded.astype(np.int64) << 31) | (ratio_flag.astype(np.int64) << 30)
    word |= (margin_flag.astype(np.int64) << 29) | (np.asarray(edge, dtype=np.int64) << 28)
    word |= (np.asarray(dy, dtype=np.int64) + 3) << 25
    word |= (np.asarray(dx, dtype=np.int64) + 3) << 22
    word |= np.asarray(best, dtype=np.int64) & 0x1FFFFF
    return word


def frame_scores(frame0, frame1):
    """Scores [49, H, W] of every candidate and the mask of candidates inside the frame."""
    height, width, _ = frame0.shape
    padded = np.zeros((height + 6, width + 6, CHANNELS), dtype=np.int64)
    padded[3:3 + height, 3:3 + width] = frame1
    inside = np.zeros((height + 6, width + 6), dtype=bool)
    inside[3:3 + height, 3:3 + width] = True
    scores = np.empty((49, height, width), dtype=np.int64)
    included = np.empty((49, height, width), dtype=bool)
    f0 = frame0.astype(np.int64)
    for index in range(49):
        row = 3 + CANDIDATE_DY[index]
        col = 3 + CANDIDATE_DX[index]
        window = padded[row:row + height, col:col + width]
        scores[index] = np.einsum("ywc,ywc->yw", f0, window)
        included[index] = inside[row:row + height, col:col + width]
    return scores, included


def frame_results(frame0, frame1):
    """Best, second, displacement and edge flag of every pixel, each [H, W]."""
    scores, included = frame_scores(frame0, frame1)
    low = np.iinfo(np.int64).min

    # best, ties to the lowest index
    masked = np.where(included, scores, low)
    best_index = np.argmax(masked, axis=0)
    best = np.take_along_axis(masked, best_index[None], axis=0)[0]
    best_dx = CANDIDATE_DX[best_index]
    best_dy = CANDIDATE_DY[best_index]

    # second, outside the best's 3x3 neighbourhood
    near = (np.abs(CANDIDATE_DX[:, None, None] - best_dx[None]) <= 1) & \
           (np.abs(CANDIDATE_DY[:, None, None] - best_dy[None]) <= 1)
    others = np.where(included & ~near, scores, low)
    second = others.max(axis=0)
    second = np.where(second == low, SCORE_NONE, second)

    edge = ~included.all(axis=0)
    return dict(best=best, second=second, dx=best_dx, dy=best_dy, edge=edge,
                best_index=best_index, second_index=np.argmax(others, axis=0))


def frame_words(results, ratio, margin):
    return pack(results["best"], results["second"], results["dx"], results["dy"],
                results["edge"], ratio, margin)


def slice_order(frames, s0):
    """Pixels of every slice in result order.

    frames is a list of (width, height, rows, first, stripes): the frame size,
    the frame-0 rows and the stripes that the feeder sends. Returns, for each
    slice, a list of (frame, stripe, row, column) and the s0 of each frame.
    """
    order = [[] for _ in range(SLICES)]
    starts = []
    for number, (width, height, rows, first_stripe, stripes) in enumerate(frames):
        starts.append(s0)
        for stripe in range(first_stripe, first_stripe + stripes):
            first, last = stripe_columns(width, stripe, 0)
            target = order[slice_of(s0, stripe)]
            for row in range(rows):
                for column in range(first, last + 1):
                    target.append((number, stripe, row, column))
        s0 = (s0 + stripe_count(width)) % SLICES
    return order, starts
