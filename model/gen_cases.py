#!/usr/bin/env python3
import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import cvo_model as model  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

# FEATURE PATTERNS
RANDOM, MOTION, TIES, SMALL, EXTREME, INDEX, NEGATIVE = range(7)

MASK = np.uint64(0xFFFFFFFF)
MIX_KEYS = [0x9E3779B1, 0x85EBCA77, 0xC2B2AE3D, 0x27D4EB2F, 0x165667B1]


def word32(value):
    return np.asarray(value, dtype=np.int64).astype(np.uint64) & MASK


def mix(a, b, c, d, e):
    """32-bit hash, the same as mix() in the testbench package."""
    h = np.uint64(0)
    for value, key in zip((a, b, c, d, e), MIX_KEYS):
        h = h + word32(value) * np.uint64(key)
    h = h & MASK
    h = h ^ (h >> np.uint64(15))
    h = (h * np.uint64(0x2C1B3C6D)) & MASK
    h = h ^ (h >> np.uint64(12))
    h = (h * np.uint64(0x297A2D39)) & MASK
    h = h ^ (h >> np.uint64(15))
    return h.astype(np.int64)


def signed8(h):
    return ((h & 0xFF) ^ 0x80) - 0x80


def features(pattern, seed, number, frame, rows, columns):
    """Features [rows, columns, 32] of one frame, the same as feature() in the testbench package."""
    y = np.arange(rows).reshape(-1, 1, 1)
    x = np.arange(columns).reshape(1, -1, 1)
    c = np.arange(model.CHANNELS).reshape(1, 1, -1)
    tag = 2 * number + frame
    shape = (rows, columns, model.CHANNELS)

    if pattern == MOTION and frame == 1:
        motion = mix(seed, tag, y >> 2, x >> 4, 32)
        move_x = motion % 7 - 3
        move_y = (motion >> 8) % 7 - 3
        source = signed8(mix(seed, tag - 1, y - move_y, x - move_x, c))
        noise = (mix(seed, tag, y, x, c) & 3) - 1
        value = np.clip(source + noise, -128, 127)
    elif pattern in (RANDOM, MOTION):
        value = signed8(mix(seed, tag, y, x, c))
    elif pattern == TIES:
        value = signed8(mix(seed, tag, y >> 2, x >> 2, c)) if frame else signed8(mix(seed, tag, y, x, c))
    elif pattern == SMALL:
        value = ((mix(seed, tag, y, x, c) >> (2 * frame)) & 3) - 1
    elif pattern == EXTREME:
        block = mix(seed, tag, y >> 3, x >> 4, 33)
        single = np.where(mix(seed, tag, y, x, c) & 1, 127, -128)
        if frame == 0:
            value = np.where(block & 1, -128, single)
        else:
            value = np.select([block % 3 == 0, block % 3 == 1], [-128, 127], single)
    elif pattern == INDEX:
        if frame == 0:
            value = np.where(c < 2, 1, 0)
        else:
            slope = 100 - (x & 63) - 2 * (y & 15)
            peak = np.where(mix(seed, tag, y, x, 34) % 23 == 0, 120, 0)
            value = np.select([c == 0, c == 1], [slope, peak], signed8(mix(seed, tag, y, x, c)))
    elif pattern == NEGATIVE:
        value = mix(seed, tag, y, x, c) & 0x7F
        if frame:
            value = -value
    else:
        raise ValueError(f"unknown pattern {pattern}")
    return np.broadcast_to(value, shape).astype(np.int64)


# CASES
def frame(width, height, pattern=MOTION, seed=1, ratio=230, margin=1024, alt=None, rows=None, stripes=None,
          first=0):
    """One frame. rows, stripes and first cut it short, for a frame that a reset abandons."""
    return dict(width=width, height=height, pattern=pattern, seed=seed, ratio=ratio, margin=margin,
                alt=alt or (ratio, margin), rows=rows or height, first=first,
                stripes=stripes or model.stripe_count(width) - first)


def frames_of(count, width, height, patterns, seed, **settings):
    return [frame(width, height, patterns[n % len(patterns)], seed + n, **settings) for n in range(count)]


ALL = [RANDOM, MOTION, TIES, SMALL, EXTREME, INDEX, NEGATIVE]

CASE_TABLE = {
    "workload": (0, frames_of(4, 116, 8, [MOTION], 101, margin=4096)),
    "backpressure": (0, frames_of(8, 12, 8, ALL, 201) + frames_of(8, 16, 8, [MOTION, RANDOM], 211)),
    "edges": (0, [frame(8, 8, RANDOM, 301), frame(13, 11, EXTREME, 303), frame(90, 8, MOTION, 305)]),
    "edges_wide": (4, [frame(1856, 8, RANDOM, 311, rows=1, first=31, stripes=1)]),
    "feeder_rows": (0, frames_of(9, 12, 8, [RANDOM, MOTION, SMALL], 401)),
    "feeder_beats": (1, frames_of(2, 8, 8, [MOTION, SMALL], 411)),
    "arith": (0, frames_of(8, 12, 8, [SMALL, TIES, EXTREME, NEGATIVE, INDEX, SMALL, TIES, EXTREME], 511,
                           ratio=0, margin=0)
              + frames_of(8, 12, 8, [SMALL, INDEX, TIES, EXTREME, NEGATIVE, SMALL, INDEX, RANDOM], 521,
                          ratio=255, margin=(1 << 20) - 1)
              + frames_of(8, 12, 8, [TIES, SMALL, EXTREME, INDEX, NEGATIVE, SMALL, INDEX, TIES], 501)),
    "config": (0, [frame(466, 8, MOTION, 601, ratio=200, margin=3000, alt=(100, 60000)),
                   frame(8, 8, RANDOM, 602, ratio=100, margin=60000)]),
    "resets_traffic": (0, frames_of(8, 12, 8, [MOTION, RANDOM], 901, ratio=180, margin=3000)),
    "resets_first": (0, [frame(960, 540, MOTION, 911, rows=1, stripes=1)]),
    "resets_fabric": (0, frames_of(8, 12, 8, [MOTION, SMALL], 921, ratio=150, margin=2000)),
    "resets_count": (0, frames_of(8, 8, 8, [RANDOM], 931)),
    "resets_end": (0, frames_of(8, 8, 8, [MOTION, EXTREME], 941, ratio=180, margin=500)),
    "resets_commit": (0, [frame(16, 9, RANDOM, 971, ratio=150, margin=20000, alt=(230, 1024), rows=1)]),
    "boundary": (0, frames_of(3, 21, 8, [MOTION], 981)),
    "boundary_tall": (0, [frame(8, 136, MOTION, 991)]),
    "errors_bad": (0, frames_of(4, 12, 8, [MOTION], 951)),
    "errors_clean": (0, frames_of(2, 12, 8, [MOTION, RANDOM], 961)),
    "latency": (0, frames_of(8, 8, 8, [MOTION], 701)),
    "latency_wide": (4, [frame(70, 9, MOTION, 711, first=1, stripes=1)]),
}


def boundary_thresholds(frames, first):
    """RATIO and MARGIN that some pixels of frames[first:] meet exactly."""
    best = []
    second = []
    for number in range(first, len(frames)):
        f = frames[number]
        results = model.frame_results(features(f["pattern"], f["seed"], number, 0, f["height"], f["width"]),
                                      features(f["pattern"], f["seed"], number, 1, f["height"], f["width"]))
        best.append(results["best"].ravel())
        second.append(results["second"].ravel())
    best = np.concatenate(best)
    second = np.concatenate(second)
    ratios = [int(((second * 256 == best * r) & (best > 0)).sum()) for r in range(1, 255)]
    gaps, counts = np.unique(best - second, return_counts=True)
    counts = np.where(gaps > 0, counts, 0)
    return 1 + int(np.argmax(ratios)), int(gaps[np.argmax(counts)])


def case_frames(name):
    s0, frames = CASE_TABLE[name]
    if name == "arith":
        ratio, margin = boundary_thresholds(frames, 16)
        for f in frames[16:]:
            f.update(ratio=ratio, margin=margin, alt=(ratio, margin))
    return s0, frames


def expected(s0, frames):
    """Result words of every slice in order, with the alternative flags above bit 37."""
    order, starts = model.slice_order(
        [(f["width"], f["height"], f["rows"], f["first"], f["stripes"]) for f in frames], s0)
    words = []
    for number, f in enumerate(frames):
        rows = min(f["rows"] + 3, f["height"])
        columns = model.stripe_columns(f["width"], f["first"] + f["stripes"] - 1, 1)[1] + 1
        frame0 = features(f["pattern"], f["seed"], number, 0, rows, columns)
        frame1 = features(f["pattern"], f["seed"], number, 1, rows, columns)
        results = model.frame_results(frame0, frame1)
        word = model.frame_words(results, f["ratio"], f["margin"])
        alt = model.frame_words(results, *f["alt"]) >> 29
        words.append((word | (alt << 37), results))
    lists = []
    for pixels in order:
        lists.append([(int(words[n][0][row, column]) | (stripe << 32)) for n, stripe, row, column in pixels])
    return lists, starts, [w[1] for w in words]


def render(name):
    s0, frames = case_frames(name)
    lists, _, _ = expected(s0, frames)
    lines = [f"// model/gen_cases.py generated this file (python3 model/gen_cases.py), case {name}",
             f"{len(frames):010x}", f"{s0:010x}"]
    for f in frames:
        fields = [f["width"], f["height"], f["pattern"], f["seed"], f["ratio"], f["margin"],
                  f["alt"][0], f["alt"][1], f["rows"], f["first"], f["stripes"]]
        lines.append(" ".join(f"{value:010x}" for value in fields))
    for words in lists:
        lines.append(f"{len(words):010x}")
        lines.extend(f"{w:010x}" for w in words)
    return "\n".join(lines) + "\n"


def statistics(name):
    s0, frames = case_frames(name)
    lists, _, results = expected(s0, frames)
    total = sum(len(words) for words in lists)
    counts = dict(pixels=total, occluded=0, best_not_positive=0, best_ties=0, second_equal=0,
                  second_index_low_pair=0, min_best=None, max_best=None)
    for f, r in zip(frames, results):
        best = r["best"][:f["rows"]]
        second = r["second"][:f["rows"]]
        counts["best_not_positive"] += int((best <= 0).sum())
        rows = min(f["rows"] + 3, f["height"])
        columns = model.stripe_columns(f["width"], f["first"] + f["stripes"] - 1, 1)[1] + 1
        number = frames.index(f)
        scores, included = model.frame_scores(features(f["pattern"], f["seed"], number, 0, rows, columns),
                                              features(f["pattern"], f["seed"], number, 1, rows, columns))
        top = np.where(included, scores, np.iinfo(np.int64).min)[:, :f["rows"]]
        counts["best_ties"] += int(((top == best[None]).sum(axis=0) > 1).sum())
        counts["second_equal"] += int((best == second).sum())
        low = r["second_index"][:f["rows"]] <= 1
        counts["second_index_low_pair"] += int((low[:, 1:] & low[:, :-1]).sum())
        counts["min_best"] = min(int(best.min()), counts["min_best"] if counts["min_best"] is not None else 1 << 30)
        counts["max_best"] = max(int(best.max()), counts["max_best"] if counts["max_best"] is not None else -(1 << 30))
    for words in lists:
        counts["occluded"] += sum(w >> 31 & 1 for w in words)
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--stats", action="store_true")
    args = parser.parse_args()

    failed = []
    for name in CASE_TABLE:
        text = render(name)
        path = CASES / f"{name}.hex"
        if args.check:
            if not path.exists() or path.read_text() != text:
                failed.append(name)
        else:
            path.write_text(text)
        if args.stats:
            print(name, statistics(name))
    if failed:
        print("out of date:", " ".join(failed))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
