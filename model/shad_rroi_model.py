"""Bit-exact frame-level model of Shad-RROI: decoder, suppression and crop passes."""

from decoder import beat_score, decode, end_record, kept_record
from iou import iou_decide
from sampler import crop_box

KEPT_CAPACITY = 128
TILE_BEATS = 2048
BIN_COUNT = 49


def suppress_frame(beats, threshold):
    """Kept entries and their scores for one frame's box beats, in list order."""
    kept = []
    for tdata, _ in beats:
        score = beat_score(tdata)
        if score == 0 or len(kept) == KEPT_CAPACITY:
            continue
        entry = decode(tdata)
        suppressed = False
        for kept_entry, _ in kept:
            if iou_decide(entry, kept_entry, threshold)[0]:
                suppressed = True
                break
        if not suppressed:
            kept.append((entry, score))
    return kept


def kept_stream(kept):
    """Kept-box output beats as (tlast, tdata)."""
    beats = []
    for index, (entry, score) in enumerate(kept):
        beats += [(0, word) for word in kept_record(entry, score, index)]
    first, second = end_record(len(kept))
    return beats + [(0, first), (1, second)]


def crop_stream(kept, tiles, gain):
    """Crop output beats of one frame, one pass a tile."""
    beats = []
    for tile in tiles:
        for entry, _ in kept:
            bins = crop_box(entry, tile, gain)
            assert len(bins) == BIN_COUNT
            beats += [(int(i == BIN_COUNT - 1), word) for i, word in enumerate(bins)]
    return beats


def run_frame(beats, threshold, groups, gain, tiles):
    """One frame. beats are (tdata, tlast), tiles the frame's own tiles in pass order."""
    assert len(tiles) == groups
    assert beats and beats[-1][1] == 1
    assert all(last == 0 for _, last in beats[:-1])
    kept = suppress_frame(beats, threshold)
    return {
        "kept": kept,
        "kept_beats": kept_stream(kept),
        "crop_beats": crop_stream(kept, tiles, gain),
    }


def run_case(frames, tiles):
    """Frames in order. Each frame is a dict with beats, threshold, groups and gain."""
    results = []
    next_tile = 0
    for frame in frames:
        groups = frame["groups"]
        own_tiles = tiles[next_tile:next_tile + groups]
        next_tile += groups
        results.append(run_frame(frame["beats"], frame["threshold"], groups, frame["gain"], own_tiles))
    assert next_tile == len(tiles)
    return results
