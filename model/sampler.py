TILE_W = 64
TILE_H = 32
BINS = 7
FRAC = 16                 # fraction bits of positions and step vectors
SCALE = 299593            # round(2**22 / 14), also the sum of 8**k for k = 0..6
SCALE_SHIFT = 22

# CYCLE MODEL TIMING, as built in the RTL
SETUP_CYCLES = 32         # kept_read cycle to the first cycle the box vectors are held
ACC_LATENCY = 5           # grant cycle to the cycle the lane result reaches the accumulator
REQUANT_CYCLES = {1: 4, 2: 2, 3: 1, 4: 1}
REQUANT_DEPTH = 2         # cycles from the last group's product to its FIFO write
QUEUE_DEPTH = 3           # completed bin sums held for the requantizer
FIFO_DEPTH = {1: 8, 2: 8, 3: 16, 4: 16}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def decode_entry(entry):
    """Fields of a 128-bit kept entry that the sampler uses."""
    return {
        "cx": signed(entry, 16),
        "cy": signed(entry >> 16, 16),
        "w": (entry >> 32) & 0x1FFF,
        "h": (entry >> 48) & 0x1FFF,
        "cos": signed(entry >> 92, 14),
        "sin": signed(entry >> 106, 14),
    }


def scale14(size, trig):
    """size * trig / 14 in units of 2**-16 pixel, rounded half up."""
    return (size * (trig * SCALE) + (1 << (SCALE_SHIFT - 1))) >> SCALE_SHIFT


def box_setup(entry):
    """Step vectors and first sample position, in units of 2**-16 pixel."""
    f = decode_entry(entry)
    du_x = scale14(f["w"], f["cos"])
    du_y = scale14(f["w"], f["sin"])
    dv_x = scale14(f["h"], -f["sin"])
    dv_y = scale14(f["h"], f["cos"])
    p0_x = (f["cx"] << (FRAC - 4)) - ((13 * (du_x + dv_x)) >> 1)
    p0_y = (f["cy"] << (FRAC - 4)) - ((13 * (du_y + dv_y)) >> 1)
    return {"du": (du_x, du_y), "dv": (dv_x, dv_y), "p0": (p0_x, p0_y)}


def sample_positions(entry):
    """196 sample positions in issue order: bins row-major, then (a, b) = (0,0), (1,0), (0,1), (1,1)."""
    s = box_setup(entry)
    (du_x, du_y), (dv_x, dv_y), (p0_x, p0_y) = s["du"], s["dv"], s["p0"]
    positions = []
    for j in range(BINS):
        for i in range(BINS):
            for b in range(2):
                for a in range(2):
                    col = 2 * i + a
                    row = 2 * j + b
                    positions.append((p0_x + col * du_x + row * dv_x,
                                      p0_y + col * du_y + row * dv_y))
    return positions


def split_position(position):
    """Integer pixel (floor) and the 6 fraction bits below it (truncated)."""
    return position >> FRAC, (position >> (FRAC - 6)) & 63


def pixel(tile, x, y):
    if 0 <= x < TILE_W and 0 <= y < TILE_H:
        word = tile[y * TILE_W + x]
        return [signed(word >> (8 * c), 8) for c in range(8)]
    return [0] * 8


def bilinear(tile, position):
    """Eight channel values of one sample, in units of 1/4096."""
    x0, fx = split_position(position[0])
    y0, fy = split_position(position[1])
    p00 = pixel(tile, x0, y0)
    p10 = pixel(tile, x0 + 1, y0)
    p01 = pixel(tile, x0, y0 + 1)
    p11 = pixel(tile, x0 + 1, y0 + 1)
    values = []
    for c in range(8):
        top = (64 - fx) * p00[c] + fx * p10[c]
        bottom = (64 - fx) * p01[c] + fx * p11[c]
        values.append((64 - fy) * top + fy * bottom)
    return values


def requantize(bin_sum, gain):
    """gain * sum / 2**22, rounded half to even, saturated to INT8."""
    product = bin_sum * gain
    quotient = product >> 22
    remainder = product - (quotient << 22)
    half = 1 << 21
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return max(-128, min(127, quotient))


def bin_sums(entry, tile):
    """Sum of the four samples of each bin, eight channels, in units of 1/4096."""
    positions = sample_positions(entry)
    sums = []
    for index in range(BINS * BINS):
        total = [0] * 8
        for q in range(4):
            for c, value in enumerate(bilinear(tile, positions[4 * index + q])):
                total[c] += value
        sums.append(total)
    return sums


def crop_box(entry, tile, gain):
    """49 output beats of one box, bin (i, j) row-major with i fastest."""
    beats = []
    for total in bin_sums(entry, tile):
        beat = 0
        for c in range(8):
            beat |= (requantize(total[c], gain) & 0xFF) << (8 * c)
        beats.append(beat)
    return beats


# GRANT RULE

def bank_words(position):
    """Bank (0..7) to word of the taps a sample reads. Taps outside the tile use no bank."""
    x0 = position[0] >> FRAC
    y0 = position[1] >> FRAC
    words = {}
    for dy in (0, 1):
        for dx in (0, 1):
            x = x0 + dx
            y = y0 + dy
            if 0 <= x < TILE_W and 0 <= y < TILE_H:
                words[4 * (y & 1) + (x & 3)] = 16 * (y >> 1) + (x >> 2)
    return words


def compatible(first, second):
    """Two samples can be read in one cycle: every bank they share is read at one word."""
    return all(second.get(bank, word) == word for bank, word in first.items())


def grant(candidates, lanes):
    """Oldest first, a candidate is granted if it is compatible with every earlier grant."""
    granted = []
    for key, words in candidates:
        if len(granted) == lanes:
            break
        if all(compatible(words, other) for _, other in granted):
            granted.append((key, words))
    return [key for key, _ in granted]


# CYCLE MODEL

def _bin_words(entries):
    bins = []
    for entry in entries:
        positions = sample_positions(entry)
        for index in range(BINS * BINS):
            bins.append([bank_words(positions[4 * index + q]) for q in range(4)])
    return bins


def pass_cycles(entries, lanes, fifo_depth=None, stats=None):
    """Cycles from crop_start (tile complete, crop_tready always high) to the pass's last beat, inclusive."""
    fifo_depth = FIFO_DEPTH[lanes] if fifo_depth is None else fifo_depth
    requant_cycles = REQUANT_CYCLES[lanes]
    bins = _bin_words(entries)
    total = len(bins)
    last_bin = BINS * BINS - 1

    state = "idle"
    read_index = 0
    setup_left = 0                 # cycles until the running setup's vectors appear
    box_out = None                 # box held in the setup output registers
    gen = None                     # global bin index at the generator output
    gen_box_end = None             # global index of the generator's last bin of the box
    staged = None                  # global bin index in the decode stage
    slot_a = None                  # [bin, untaken mask]
    slot_b = None
    in_flight = 0                  # admitted, not yet written to the FIFO
    lane_pipe = [[] for _ in range(ACC_LATENCY)]
    count = {}
    head = 0
    queue = []
    requant_left = 0
    pop_events = {}
    write_events = {}
    fifo = 0
    out_valid = False
    beats = 0
    max_queue = 0
    cycle = 0
    while True:
        # SCHEDULER
        running = state == "run"
        setup_start = (state in ("wait", "run") and setup_left == 0 and box_out is None
                       and read_index < len(entries))
        box_valid = box_out is not None and running

        # ARBITER
        candidates = []
        for slot in (slot_a, slot_b):
            if slot is not None:
                for q in range(4):
                    if slot[1] >> q & 1:
                        candidates.append(((id(slot), q), bins[slot[0]][q]))
        granted = grant(candidates, lanes)
        taken_a = sum(1 << q for key, q in granted if slot_a is not None and key == id(slot_a))
        taken_b = sum(1 << q for key, q in granted if slot_b is not None and key == id(slot_b))
        issued = [slot_a[0] if slot_a is not None and key == id(slot_a) else slot_b[0]
                  for key, q in granted]
        shift = slot_a is None or slot_a[1] & ~taken_a == 0
        admit = shift and staged is not None and in_flight + fifo < fifo_depth
        take_bin = (staged is None or admit) and gen is not None

        # GENERATOR
        need_box = gen is None or (take_bin and gen == gen_box_end)
        load_box = need_box and box_valid

        # ACCUMULATOR, REQUANTIZER AND OUTPUT
        arriving = lane_pipe[-1]
        push = count.get(head, 0) == 4
        requant_start = requant_left == 0 and bool(queue)
        fifo_write = write_events.pop(cycle, False)
        if out_valid:
            beats += 1
            if beats == total:
                if stats is not None:
                    stats["max_queue"] = max_queue
                return cycle + 1
        load_output = fifo > 0

        # NEXT STATE
        if cycle == 0:
            state = "wait"
        elif state == "wait":
            state = "run"
        if setup_left:
            setup_left -= 1
            if setup_left == 0:
                box_out = read_index - 1
        if setup_start:
            setup_left = SETUP_CYCLES - 1
            read_index += 1

        next_staged = staged
        if take_bin:
            next_staged = gen
        elif admit:
            next_staged = None
        if load_box:
            gen = box_out * (BINS * BINS)
            gen_box_end = gen + last_bin
            box_out = None
        elif take_bin:
            gen = None if gen == gen_box_end else gen + 1

        if shift:
            slot_a = None if slot_b is None else [slot_b[0], slot_b[1] & ~taken_b]
            slot_b = [staged, 15] if admit else None
        else:
            slot_a = [slot_a[0], slot_a[1] & ~taken_a]
            if slot_b is not None:
                slot_b = [slot_b[0], slot_b[1] & ~taken_b]
        staged = next_staged

        lane_pipe = [issued] + lane_pipe[:-1]
        if requant_start:
            requant_left = requant_cycles
            pop_events[cycle + requant_cycles - 1] = True
            write_events[cycle + requant_cycles + REQUANT_DEPTH] = True
        if requant_left:
            requant_left -= 1
        pop = pop_events.pop(cycle, False)
        # A push into a full queue is safe only when the head leaves at the same edge.
        assert not (push and len(queue) == QUEUE_DEPTH and not pop), "completed-sum queue overflow"
        max_queue = max(max_queue, len(queue))
        if pop:
            queue.pop(0)
        if push:
            queue.append(head)
            del count[head]
            head += 1
        for index in arriving:
            assert index >= head and index < head + 2, "accumulator slot reused early"
            count[index] = count.get(index, 0) + 1

        in_flight += int(admit) - int(fifo_write)
        fifo += int(fifo_write) - int(load_output)
        out_valid = load_output
        cycle += 1
