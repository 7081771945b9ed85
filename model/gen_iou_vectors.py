import argparse
import pathlib

import numpy as np

from gen_cases import DIRECTED_PAIRS
from iou import COORD_FRAC, iou_decide, iou_trace, make_box, pack_box, random_box, jitter_box

THRESHOLDS = (0, 1, 128, 255)
PX = 16  # Q.4 pixel


def corner_cases():
    """Pairs (cand, kept) that exercise the geometric special cases."""
    pairs = []
    base = make_box(32 * PX, 16 * PX, 12 * PX, 6 * PX, 0)

    # IDENTICAL
    for angle in (0, 1, 17, 63, 64, 127, 128, 129, 191, 192, 255):
        for w, h in ((12, 6), (4, 4), (32, 5), (0x1FFF / 16, 0x1FFF / 16)):
            box = make_box(32 * PX, 16 * PX, int(w * PX), int(h * PX), angle)
            pairs.append((box, box))

    # CONTAINMENT BOTH WAYS
    for angle in (0, 10, 45, 64, 100, 128, 200):
        small = make_box(33 * PX, 15 * PX, 4 * PX, 3 * PX, angle)
        large = make_box(32 * PX, 16 * PX, 30 * PX, 20 * PX, (angle * 3) & 0xFF)
        pairs.append((small, large))
        pairs.append((large, small))

    # DISJOINT, FAR AND SATURATED
    for dx, dy in ((40, 0), (0, 30), (-40, -30), (1500, 0), (0, -2047), (2047, 2047), (-2048, 1000)):
        for angle in (0, 37, 128):
            cand = make_box(int((32 + dx) * PX) & 0xFFFF, int((16 + dy) * PX) & 0xFFFF, 10 * PX, 8 * PX, angle)
            if cand["cx"] >= 0x8000:
                cand["cx"] -= 0x10000
            if cand["cy"] >= 0x8000:
                cand["cy"] -= 0x10000
            pairs.append((cand, base))
    far = make_box(-2048 * PX, -2048 * PX, 0x1FFF, 0x1FFF, 5)
    near = make_box(2047 * PX, 2047 * PX, 0x1FFF, 0x1FFF, 70)
    pairs.append((far, near))
    pairs.append((near, far))

    # TOUCHING EDGES AND CORNERS
    for angle in (0, 128):
        for dx, dy in ((12, 0), (-12, 0), (0, 6), (0, -6), (12, 6), (-12, -6)):
            w, h = (12, 6) if angle == 0 else (6, 12)
            cand = make_box((32 + dx) * PX, (16 + dy) * PX, w * PX, h * PX, angle)
            pairs.append((cand, base))
    diamond = make_box(32 * PX + 6 * PX + int(3 * 1.41421356 * PX), 16 * PX, 6 * PX, 6 * PX, 64)
    pairs.append((diamond, base))

    # PARALLEL AND 45 DEGREE DIFFERENCES, EDGES ON THE CLIP LINES
    for kept_angle in (0, 30, 77, 200):
        kept = make_box(30 * PX, 14 * PX, 16 * PX, 10 * PX, kept_angle)
        for diff in (0, 64, 128, 192, 1, 255, 127, 129, 63, 65):
            for shift in ((0, 0), (8, 0), (4, 5), (-8, -5), (3, 0), (0, 5), (16, 10), (-2, 1)):
                for w, h in ((16, 10), (10, 16), (8, 4), (24, 12)):
                    cand = make_box(30 * PX + shift[0] * PX, 14 * PX + shift[1] * PX,
                                    w * PX, h * PX, (kept_angle + diff) & 0xFF)
                    pairs.append((cand, kept))

    # ZERO WIDTH OR HEIGHT
    for angle in (0, 20, 64, 128):
        for w, h in ((0, 8), (8, 0), (0, 0)):
            flat = make_box(32 * PX, 16 * PX, w * PX, h * PX, angle)
            pairs.append((flat, base))
            pairs.append((base, flat))
            pairs.append((flat, flat))
    return pairs


def zero_size_pairs(seed=20):
    """Candidates of zero width or height whose folded outline leaves a sliver of area.

    The search draws long and short segments near a kept box and takes, for
    zero width and zero height, with and without the quarter-turn swap, one
    pair whose sliver is large enough to suppress at threshold 1 and two whose
    sliver suppresses at threshold 0 only. A pair from a top-level frame that
    showed the fault at threshold 0 and one at threshold 1 come first. Each
    pair is used at thresholds 0 and 1.
    """
    pairs = [
        (make_box(382, 87, 0, 498, 197), make_box(423, 77, 199, 191, 60)),
        (make_box(525, 1773, 7475, 0, 148), make_box(996, -95, 389, 144, 142)),
    ]
    wanted = {(zero_width, swap, strong): 1 if strong else 2
              for zero_width in (True, False) for swap in (0, 1) for strong in (True, False)}
    rng = np.random.default_rng(seed)
    while any(wanted.values()):
        kept = make_box(int(rng.integers(-1000, 1000)), int(rng.integers(-1000, 1000)),
                        int(rng.integers(16, 800)), int(rng.integers(16, 800)), int(rng.integers(0, 256)))
        zero_width = bool(rng.random() < 0.5)
        length = int(rng.integers(16, 0x2000))
        cand = make_box(kept["cx"] + int(rng.integers(-400, 401)), kept["cy"] + int(rng.integers(-400, 401)),
                        0 if zero_width else length, length if zero_width else 0, int(rng.integers(0, 256)))
        trace = iou_trace(cand, kept, 1)
        sliver = trace["double_area"] >> (2 * COORD_FRAC - 3)
        if sliver <= 0:
            continue
        key = (zero_width, trace["swap"], 256 * sliver > trace["area_sum"] - sliver)
        if wanted[key]:
            wanted[key] -= 1
            pairs.append((cand, kept))
    return pairs


def random_pairs(rng, count):
    pairs = []
    for i in range(count):
        kept = random_box(rng)
        cand = jitter_box(rng, kept) if i % 3 == 0 else random_box(rng)
        pairs.append((cand, kept))
    return pairs


def full_range_box(rng, around=None):
    """Any legal field values: centres over the whole Q12.4 range, sizes up to 0x1FFF."""
    if around is None:
        cx, cy = (int(v) for v in rng.integers(-0x8000, 0x8000, 2))
    else:
        cx = max(-0x8000, min(0x7FFF, around["cx"] + int(rng.integers(-0x2000, 0x2001))))
        cy = max(-0x8000, min(0x7FFF, around["cy"] + int(rng.integers(-0x2000, 0x2001))))
    w, h = (int(v) for v in rng.integers(0, 0x2000, 2))
    return make_box(cx, cy, w, h, int(rng.integers(0, 256)))


def full_range_pairs(rng, count):
    pairs = []
    for i in range(count):
        kept = full_range_box(rng)
        cand = full_range_box(rng, None if i % 4 == 0 else kept)
        pairs.append((cand, kept))
    return pairs


def gap_for(rng, index, total):
    """Back-to-back pairs first, then irregular gaps, with a few long idles."""
    if index < total // 3:
        return 4
    if index % 97 == 0:
        return 40
    return int(rng.choice([4, 4, 5, 6, 7, 9, 13]))


def main():
    parser = argparse.ArgumentParser()
    here = pathlib.Path(__file__).resolve().parent
    parser.add_argument("--out", default=str(here.parent / "tests" / "cases" / "iou"))
    parser.add_argument("--random", type=int, default=12000)
    parser.add_argument("--full-range", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    vectors = []
    for cand, kept in corner_cases():
        for threshold in THRESHOLDS:
            vectors.append((cand, kept, threshold))
    for cand, kept in random_pairs(rng, args.random) + full_range_pairs(rng, args.full_range):
        threshold = int(rng.choice(THRESHOLDS)) if rng.random() < 0.5 else int(rng.integers(0, 256))
        vectors.append((cand, kept, threshold))
    for _, threshold, (kept, cand) in DIRECTED_PAIRS:
        vectors.append((make_box(*cand), make_box(*kept), threshold))
    for cand, kept in zero_size_pairs():
        for threshold in (0, 1):
            vectors.append((cand, kept, threshold))

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = ["// Generated by model/gen_iou_vectors.py; do not edit.",
             "// gap, threshold, suppress, intersection, union, candidate, kept"]
    for index, (cand, kept, threshold) in enumerate(vectors):
        suppress, intersection, union = iou_decide(cand, kept, threshold)
        gap = gap_for(rng, index, len(vectors))
        lines.append(f"{gap:02x}{threshold:02x}{int(suppress):01x}{intersection & 0xFFFFFFFF:08x}"
                     f"{union & 0xFFFFFFFF:08x}{pack_box(cand):032x}{pack_box(kept):032x}")
    (out / "pairs.hex").write_text("\n".join(lines) + "\n")
    (out / "count.hex").write_text("// Generated by model/gen_iou_vectors.py; do not edit.\n"
                                   f"{len(vectors):08x}\n")


if __name__ == "__main__":
    main()
