"""Bit-exact model of the box decoder."""

import math

MASK64 = (1 << 64) - 1
SIZE_LIMIT = 0x1FFF

# TABLES
EXP_TABLE = [math.floor(256.0 * math.exp((i - 32) / 16.0) + 0.5) for i in range(64)]
QUARTER_SINE = [math.floor(4096.0 * math.sin(math.pi * k / 256.0) + 0.5) for k in range(129)]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def cosine(angle):
    return math.floor(4096.0 * math.cos(math.pi * angle / 256.0) + 0.5)


def sine(angle):
    return math.floor(4096.0 * math.sin(math.pi * angle / 256.0) + 0.5)


def quarter_wave(angle):
    """Cosine and sine from the 129-entry table, as the RTL folds the angle."""
    if angle <= 128:
        return QUARTER_SINE[128 - angle], QUARTER_SINE[angle]
    return -QUARTER_SINE[angle - 128], QUARTER_SINE[256 - angle]


# BOX BEAT
def unpack_beat(tdata):
    return {
        "acx": signed(tdata, 16),
        "acy": signed(tdata >> 16, 16),
        "aw": (tdata >> 32) & 0xFFFF,
        "ah": (tdata >> 48) & 0xFFFF,
        "aangle": (tdata >> 64) & 0xFF,
        "dx": signed(tdata >> 72, 12),
        "dy": signed(tdata >> 84, 12),
        "wexp": (tdata >> 96) & 0x3F,
        "hexp": (tdata >> 102) & 0x3F,
        "dangle": signed(tdata >> 108, 8),
        "score": (tdata >> 116) & 0xFFF,
    }


def pack_beat(acx, acy, aw, ah, aangle, dx, dy, wexp, hexp, dangle, score):
    return ((acx & 0xFFFF)
            | (acy & 0xFFFF) << 16
            | (aw & 0xFFFF) << 32
            | (ah & 0xFFFF) << 48
            | (aangle & 0xFF) << 64
            | (dx & 0xFFF) << 72
            | (dy & 0xFFF) << 84
            | (wexp & 0x3F) << 96
            | (hexp & 0x3F) << 102
            | (dangle & 0xFF) << 108
            | (score & 0xFFF) << 116)


def beat_score(tdata):
    return (tdata >> 116) & 0xFFF


# DECODED BOX
def decode_fields(tdata):
    b = unpack_beat(tdata)
    w = min((b["aw"] * EXP_TABLE[b["wexp"]]) >> 8, SIZE_LIMIT)
    h = min((b["ah"] * EXP_TABLE[b["hexp"]]) >> 8, SIZE_LIMIT)
    angle = (b["aangle"] + b["dangle"]) & 0xFF
    return {
        "cx": sat16(b["acx"] + ((b["dx"] * b["aw"]) >> 10)),
        "cy": sat16(b["acy"] + ((b["dy"] * b["ah"]) >> 10)),
        "w": w,
        "h": h,
        "area": (w * h) >> 4,
        "cos": cosine(angle),
        "sin": sine(angle),
        "angle": angle,
    }


def pack_entry(box):
    return ((box["cx"] & 0xFFFF)
            | (box["cy"] & 0xFFFF) << 16
            | (box["w"] & 0xFFFF) << 32
            | (box["h"] & 0xFFFF) << 48
            | (box["area"] & 0xFFFFFFF) << 64
            | (box["cos"] & 0x3FFF) << 92
            | (box["sin"] & 0x3FFF) << 106
            | (box["angle"] & 0xFF) << 120)


def decode(tdata):
    """128-bit kept-list entry of a box beat."""
    return pack_entry(decode_fields(tdata))


# KEPT-BOX RECORD
def kept_record(entry, score, index):
    first = entry & MASK64
    angle = (entry >> 120) & 0xFF
    area = (entry >> 64) & 0xFFFFFFF
    second = angle | (score & 0xFFF) << 8 | (index & 0x7F) << 20 | area << 28
    return [first, second]


def end_record(count):
    return [0, (1 << 63) | (count & 0xFF) << 20]
