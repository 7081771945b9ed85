import math

import numpy as np

# FORMATS
COORD_FRAC = 8            # kept-frame coordinates, Q.8 pixels
GUARD_BITS = 2            # extra fraction bits of the centre and half extents
COT_MANT_BITS = 11        # stored cot mantissa, hidden leading one
OFFSET_BITS = COORD_FRAC + 10   # clip offsets fed to the products
CORNER_BITS = COORD_FRAC + 12   # corner coordinates
CLIPPED_BITS = COORD_FRAC + 10  # coordinates after the x slab (x) and y slab (x, y)
SHIFTED_BITS = OFFSET_BITS + 3  # clip offsets scaled by the cot exponent
VERTICAL_BITS = COORD_FRAC + 11 # vertical joint sum
OFFSET_LIMIT = (1 << 14) - 1    # centre offset saturation, 1024 px in Q.4


def wrap(value, bits):
    """Two's complement wrap to a signed field of the given width."""
    mask = (1 << bits) - 1
    value &= mask
    return value - (1 << bits) if value >> (bits - 1) else value


def round_half_up(x):
    return math.floor(x + 0.5)


# TABLES
def table_angle(r):
    return r * math.pi / 256.0


def cot_entry(r):
    """14-bit cot magnitude {exponent[2:0], fraction[10:0]}, zero for r = 0."""
    if r == 0:
        return 0
    value = abs(1.0 / math.tan(table_angle(r)))
    exponent = max(0, math.floor(math.log2(value)))
    mantissa = round_half_up(value * 2.0 ** (COT_MANT_BITS - exponent))
    if mantissa >= 1 << (COT_MANT_BITS + 1):
        exponent += 1
        mantissa = round_half_up(value * 2.0 ** (COT_MANT_BITS - exponent))
    if mantissa < 1 << COT_MANT_BITS:
        mantissa = 1 << COT_MANT_BITS
    assert exponent < 8
    return (exponent << COT_MANT_BITS) | (mantissa - (1 << COT_MANT_BITS))


def build_tables():
    """Tables indexed by the normalised angle difference r in [-64, 63]."""
    tables = {}
    for r in range(-64, 64):
        angle = table_angle(r)
        tables[r] = {
            "tan": round_half_up(8192.0 * math.tan(angle)),
            "cot": cot_entry(r),
            "sin": round_half_up(8192.0 * math.sin(angle)),
            "cos": round_half_up(8192.0 * math.cos(angle)),
        }
    return tables


TABLES = build_tables()


# BOX FIELDS
FIELDS = (
    ("cx", 0, 16, True),
    ("cy", 16, 16, True),
    ("w", 32, 16, False),
    ("h", 48, 16, False),
    ("area", 64, 28, False),
    ("cos", 92, 14, True),
    ("sin", 106, 14, True),
    ("angle", 120, 8, False),
)


def unpack_box(word):
    box = {}
    for name, low, bits, signed in FIELDS:
        value = (word >> low) & ((1 << bits) - 1)
        box[name] = wrap(value, bits) if signed else value
    return box


def pack_box(box):
    word = 0
    for name, low, bits, _ in FIELDS:
        word |= (box[name] & ((1 << bits) - 1)) << low
    return word


def make_box(cx, cy, w, h, angle):
    """Decoded box from raw Q12.4 centre, Q.4 size and angle code, as the decoder builds it."""
    w = min(w, 0x1FFF)
    h = min(h, 0x1FFF)
    theta = math.pi * angle / 256.0
    return {
        "cx": cx, "cy": cy, "w": w, "h": h,
        "area": (w * h) >> 4,
        "cos": round_half_up(4096.0 * math.cos(theta)),
        "sin": round_half_up(4096.0 * math.sin(theta)),
        "angle": angle & 0xFF,
    }


def as_fields(box):
    return unpack_box(box) if isinstance(box, int) else box


# FIXED-POINT PIECES
def saturate(value, limit):
    return max(-limit, min(limit, value))


def crossing(base, offset, mantissa, shift, negate, bits):
    """base + round(offset * slope), slope = +-mantissa * 2^(shift - 13), wrapped to bits.

    The offset is scaled by 2^shift before the product. Where the edge does
    cross the line, |offset * slope| is below 2^17 and the mantissa is at
    least 2^11, so the scaled offset fits SHIFTED_BITS; elsewhere the result
    is never used.
    """
    operand = wrap(offset << shift, SHIFTED_BITS) if shift else offset
    product = -operand * mantissa if negate else operand * mantissa
    return wrap(base + ((product + (1 << 12)) >> 13), bits)


def side(value, half):
    """-1 below the low line, +1 on or beyond the high line, 0 inside."""
    if value + half < 0:
        return -1
    if value - half >= 0:
        return 1
    return 0


def clamp_line(value, cls, half):
    return value if cls == 0 else cls * half


def slope_operands(lane, clip, table, r):
    """Mantissa, shift and sign for a lane's product in the x or y clip.

    Even lanes are u edges (direction cos, sin), odd lanes v edges
    (-sin, cos). Offsets are taken as point minus line, so the u edges use
    -tan in the x clip and -cot in the y clip, the v edges +cot and +tan.
    """
    uses_cot = (lane % 2 == 1) if clip == "x" else (lane % 2 == 0)
    base_negate = (lane % 2 == 0)
    if uses_cot:
        entry = table["cot"]
        exponent = entry >> COT_MANT_BITS
        mantissa = 0 if r == 0 else (1 << COT_MANT_BITS) | (entry & ((1 << COT_MANT_BITS) - 1))
        return mantissa, exponent + 2, base_negate ^ (r < 0)
    return table["tan"], 0, base_negate


def iou_trace(cand, kept, threshold):
    """Every intermediate value of one pair, in pipeline order."""
    cand = as_fields(cand)
    kept = as_fields(kept)
    t = {}

    # OFFSETS AND ANGLE DIFFERENCE
    dx = saturate(cand["cx"] - kept["cx"], OFFSET_LIMIT)
    dy = saturate(cand["cy"] - kept["cy"], OFFSET_LIMIT)
    diff = (cand["angle"] - kept["angle"]) & 0xFF
    area_sum = cand["area"] + kept["area"]
    t.update(dx=dx, dy=dy, diff=diff, area_sum=area_sum)

    # TABLE LOOKUP
    swap = ((diff + 64) >> 7) & 1
    r = ((diff + 64) & 127) - 64
    table = TABLES[r]
    width, height = cand["w"] & 0x1FFF, cand["h"] & 0x1FFF
    if swap:
        width, height = height, width
    t.update(r=r, swap=swap, width=width, height=height)

    # CENTRE AND HALF EXTENTS
    cos_k, sin_k = kept["cos"], kept["sin"]
    # Centre and half extents carry GUARD_BITS more fraction bits, so each
    # corner is rounded once.
    centre_shift = 16 - COORD_FRAC - GUARD_BITS
    centre_x = (dx * cos_k + dy * sin_k + (1 << (centre_shift - 1))) >> centre_shift
    centre_y = (dy * cos_k - dx * sin_k + (1 << (centre_shift - 1))) >> centre_shift
    half_shift = 18 - COORD_FRAC - GUARD_BITS
    ax = (width * table["cos"] + (1 << (half_shift - 1))) >> half_shift
    ay = (width * table["sin"] + (1 << (half_shift - 1))) >> half_shift
    hs = (height * table["sin"] + (1 << (half_shift - 1))) >> half_shift
    hc = (height * table["cos"] + (1 << (half_shift - 1))) >> half_shift
    f_x, f_y = ax + hs, ay - hc
    g_x, g_y = ax - hs, ay + hc
    half_unit = 1 << (GUARD_BITS - 1)
    corners = [
        ((centre_x - g_x + half_unit) >> GUARD_BITS, (centre_y - g_y + half_unit) >> GUARD_BITS),
        ((centre_x + f_x + half_unit) >> GUARD_BITS, (centre_y + f_y + half_unit) >> GUARD_BITS),
        ((centre_x + g_x + half_unit) >> GUARD_BITS, (centre_y + g_y + half_unit) >> GUARD_BITS),
        ((centre_x - f_x + half_unit) >> GUARD_BITS, (centre_y - f_y + half_unit) >> GUARD_BITS),
    ]
    t.update(centre_x=centre_x, centre_y=centre_y, ax=ax, ay=ay, hs=hs, hc=hc, corners=corners)

    half_w = (kept["w"] & 0x1FFF) << (COORD_FRAC - 5)
    half_h = (kept["h"] & 0x1FFF) << (COORD_FRAC - 5)

    # X SLAB
    side_x = [side(px, half_w) for px, _ in corners]
    x_clip = []
    for lane in range(4):
        start, end = corners[lane], corners[(lane + 1) % 4]
        s_side, e_side = side_x[lane], side_x[(lane + 1) % 4]
        mantissa, shift, negate = slope_operands(lane, "x", table, r)
        cross_l = crossing(start[1], wrap(start[0] + half_w, OFFSET_BITS), mantissa, shift, negate, CORNER_BITS)
        cross_r = crossing(start[1], wrap(start[0] - half_w, OFFSET_BITS), mantissa, shift, negate, CORNER_BITS)
        cross_y = {-1: cross_l, 1: cross_r}
        if s_side == 0:
            a = (wrap(start[0], CLIPPED_BITS), start[1])
        elif s_side == e_side:
            a = (s_side * half_w, start[1])
        else:
            a = (s_side * half_w, cross_y[s_side])
        if e_side == 0:
            b = (wrap(end[0], CLIPPED_BITS), end[1])
        elif s_side == e_side:
            b = (e_side * half_w, end[1])
        else:
            b = (e_side * half_w, cross_y[e_side])
        x_clip.append({
            "cross_l": cross_l, "cross_r": cross_r, "a": a, "b": b,
            "vertical": s_side == e_side and s_side != 0, "joint": e_side,
        })
    t["side_x"] = side_x
    t["x_clip"] = x_clip

    # Y SLAB
    y_clip = []
    for lane in range(4):
        a, b = x_clip[lane]["a"], x_clip[lane]["b"]
        s_side, e_side = side(a[1], half_h), side(b[1], half_h)
        mantissa, shift, negate = slope_operands(lane, "y", table, r)
        if x_clip[lane]["vertical"]:
            mantissa = 0
        cross_b = crossing(a[0], wrap(a[1] + half_h, OFFSET_BITS), mantissa, shift, negate, CLIPPED_BITS)
        cross_t = crossing(a[0], wrap(a[1] - half_h, OFFSET_BITS), mantissa, shift, negate, CLIPPED_BITS)
        cross_x = {-1: cross_b, 1: cross_t}
        if s_side == 0:
            a_out = (a[0], wrap(a[1], CLIPPED_BITS))
        elif s_side == e_side:
            a_out = (a[0], s_side * half_h)
        else:
            a_out = (cross_x[s_side], s_side * half_h)
        if e_side == 0:
            b_out = (b[0], wrap(b[1], CLIPPED_BITS))
        elif s_side == e_side:
            b_out = (b[0], e_side * half_h)
        else:
            b_out = (cross_x[e_side], e_side * half_h)
        y_clip.append({
            "side_a": s_side, "side_b": e_side, "cross_b": cross_b, "cross_t": cross_t,
            "a": a_out, "b": b_out,
            "clamp_a": clamp_line(a[1], s_side, half_h), "clamp_b": clamp_line(b[1], e_side, half_h),
        })
    t["y_clip"] = y_clip

    # AREA
    vertical_sum = 0
    for lane in range(4):
        joint = x_clip[lane]["joint"]
        step = y_clip[(lane + 1) % 4]["clamp_a"] - y_clip[lane]["clamp_b"]
        vertical_sum += joint * step
    # A convex outline runs at most the kept height along each x line.
    vertical_sum = wrap(vertical_sum, VERTICAL_BITS)
    edge_terms = [(c["a"][0] + c["b"][0]) * (c["b"][1] - c["a"][1]) for c in y_clip]
    double_area = sum(edge_terms) + ((kept["w"] & 0x1FFF) * vertical_sum << (COORD_FRAC - 4))
    # A candidate of zero width or height folds onto one segment, which the
    # two lanes along it clip with different table rounding, so the sliver
    # they leave is cleared.
    zero_size = width == 0 or height == 0
    intersection = 0 if zero_size else max(0, double_area >> (2 * COORD_FRAC - 3))
    union = area_sum - intersection
    margin = 256 * intersection - threshold * union
    t.update(vertical_sum=vertical_sum, edge_terms=edge_terms, double_area=double_area, zero_size=zero_size,
             intersection=intersection, union=union, margin=margin, suppress=margin > 0)
    return t


def iou_decide(cand, kept, threshold):
    """Suppression decision, intersection and union, both in Q.4 pixel^2."""
    t = iou_trace(cand, kept, threshold)
    return t["suppress"], t["intersection"], t["union"]


# FLOATING-POINT REFERENCE
def box_polygon(box):
    box = as_fields(box)
    theta = math.pi * box["angle"] / 256.0
    cx, cy = box["cx"] / 16.0, box["cy"] / 16.0
    hw, hh = (box["w"] & 0x1FFF) / 32.0, (box["h"] & 0x1FFF) / 32.0
    ux, uy = math.cos(theta), math.sin(theta)
    vx, vy = -uy, ux
    return [(cx + sx * hw * ux + sy * hh * vx, cy + sx * hw * uy + sy * hh * vy)
            for sx, sy in ((-1, -1), (1, -1), (1, 1), (-1, 1))]


def clip_convex(subject, clip):
    """Sutherland-Hodgman of a polygon against a counter-clockwise convex polygon."""
    output = list(subject)
    for i in range(len(clip)):
        if not output:
            break
        (x1, y1), (x2, y2) = clip[i], clip[(i + 1) % len(clip)]

        def inside(p):
            return (x2 - x1) * (p[1] - y1) - (y2 - y1) * (p[0] - x1) >= 0

        def cut(p, q):
            dp = (x2 - x1) * (p[1] - y1) - (y2 - y1) * (p[0] - x1)
            dq = (x2 - x1) * (q[1] - y1) - (y2 - y1) * (q[0] - x1)
            k = dp / (dp - dq)
            return (p[0] + k * (q[0] - p[0]), p[1] + k * (q[1] - p[1]))

        source, output = output, []
        for j in range(len(source)):
            p, q = source[j - 1], source[j]
            if inside(q):
                if not inside(p):
                    output.append(cut(p, q))
                output.append(q)
            elif inside(p):
                output.append(cut(p, q))
    return output


def polygon_area(points):
    total = 0.0
    for i in range(len(points)):
        x1, y1 = points[i - 1]
        x2, y2 = points[i]
        total += x1 * y2 - x2 * y1
    return abs(total) / 2.0


def iou_float(cand, kept):
    """Rotated IoU in double precision from the box fields and exact angles."""
    cand, kept = as_fields(cand), as_fields(kept)
    area_c = (cand["w"] & 0x1FFF) * (cand["h"] & 0x1FFF) / 256.0
    area_k = (kept["w"] & 0x1FFF) * (kept["h"] & 0x1FFF) / 256.0
    if area_c == 0.0 or area_k == 0.0:
        return 0.0
    inter = polygon_area(clip_convex(box_polygon(cand), box_polygon(kept)))
    union = area_c + area_k - inter
    return inter / union if union > 0.0 else 0.0


def iou_fixed(cand, kept):
    _, inter, union = iou_decide(cand, kept, 0)
    return inter / union if union > 0 else 0.0


# WORKLOAD
def random_box(rng, tile_w=64, tile_h=32, size_min=4, size_max=32):
    cx = int(rng.integers(0, tile_w * 16))
    cy = int(rng.integers(0, tile_h * 16))
    w = int(rng.integers(size_min * 16, size_max * 16 + 1))
    h = int(rng.integers(size_min * 16, size_max * 16 + 1))
    return make_box(cx, cy, w, h, int(rng.integers(0, 256)))


def jitter_box(rng, box, shift=32, scale=0.2, turn=8):
    """A near duplicate of a box, as NMS mostly sees."""
    w = max(16, int(box["w"] * (1.0 + rng.uniform(-scale, scale))))
    h = max(16, int(box["h"] * (1.0 + rng.uniform(-scale, scale))))
    return make_box(box["cx"] + int(rng.integers(-shift, shift + 1)),
                    box["cy"] + int(rng.integers(-shift, shift + 1)),
                    w, h, (box["angle"] + int(rng.integers(-turn, turn + 1))) & 0xFF)


def error_study(count=100_000, seed=1, threshold=128, mix="tile"):
    """Fixed-point against float IoU over random pairs.

    mix "tile" draws both boxes independently in a 64 x 32 tile, "near"
    draws the candidate as a jittered copy of the kept box.
    """
    rng = np.random.default_rng(seed)
    errors = np.empty(count)
    overlap = np.zeros(count, dtype=bool)
    mismatches = 0
    for i in range(count):
        kept = random_box(rng)
        cand = jitter_box(rng, kept) if mix == "near" else random_box(rng)
        exact = iou_float(cand, kept)
        suppress, inter, union = iou_decide(cand, kept, threshold)
        fixed = inter / union if union > 0 else 0.0
        errors[i] = fixed - exact
        overlap[i] = exact > 0.0
        if suppress != (exact * 256.0 > threshold):
            mismatches += 1
    magnitude = np.abs(errors)
    return {
        "count": count,
        "overlapping": int(overlap.sum()),
        "max_abs": float(magnitude.max()),
        "p999_abs": float(np.percentile(magnitude, 99.9)),
        "p999_abs_overlapping": float(np.percentile(magnitude[overlap], 99.9)) if overlap.any() else 0.0,
        "mean": float(errors.mean()),
        "mismatches": mismatches,
        "mismatch_rate": mismatches / count,
    }
