from typing import NamedTuple

import numpy as np

WIDTH = 1280
LEVELS = 3
LINES_MIN = 8
LINES_MAX = 1024
BINOMIAL = (1, 4, 6, 4, 1)

RESET_LINES = 960
RESET_GAINS = (86, 85, 85)
RESET_CURVE = tuple(max(0, 255 - 8 * abs(k - 32)) for k in range(64))

# STATUS bits
LINE_ERR = 1
FRAME_ABORT = 2
DROPPED = 4
DONE = 8          # revision 2 only

# Block revisions: 1 is the released block, 2 adds STATUS.DONE.
REVISIONS = (1, 2)


# CONFIGURATION

class Config(NamedTuple):
    lines: int = RESET_LINES      # FRAME_LINES register value
    gains: tuple = RESET_GAINS    # g0, g1, g2
    curve: tuple = RESET_CURVE    # P[0..63]


def core_lines(register_value, lines_max=LINES_MAX):
    lines = register_value & 0x7FC
    return min(lines_max, max(LINES_MIN, lines))


def gains_register(gains):
    return gains[0] | gains[1] << 8 | gains[2] << 16


def curve_registers(curve):
    return [sum(curve[4 * k + b] << 8 * b for b in range(4)) for k in range(16)]


# PIXEL FORMAT

class Level(NamedTuple):
    y_long: np.ndarray
    y_short: np.ndarray
    sat_long: np.ndarray
    sat_short: np.ndarray


def saturation(cb, cr):
    return np.minimum(63, (np.abs(cb - 128) + np.abs(cr - 128)) >> 2)


def unpack_pixels(data):
    data = np.asarray(data, dtype=np.uint64)

    def field(low, bits):
        return ((data >> np.uint64(low)) & np.uint64((1 << bits) - 1)).astype(np.int64)

    return Level(
        y_long=field(0, 10),
        y_short=field(26, 10),
        sat_long=saturation(field(10, 8), field(18, 8)),
        sat_short=saturation(field(36, 8), field(44, 8)),
    )


def pack_pixel(y_long, cb_long, cr_long, y_short, cb_short, cr_short):
    return (y_long | cb_long << 10 | cr_long << 18
            | y_short << 26 | cb_short << 36 | cr_short << 44)


# ARITHMETIC

def clamped(indices, size):
    return np.clip(indices, 0, size - 1)


def decimate(channel):
    rows, cols = channel.shape
    centre_rows = 2 * np.arange(rows // 2)
    centre_cols = 2 * np.arange(cols // 2)
    total = np.zeros((rows // 2, cols // 2), dtype=np.int64)
    for a in range(-2, 3):
        for b in range(-2, 3):
            row = clamped(centre_rows + a, rows)
            col = clamped(centre_cols + b, cols)
            total += BINOMIAL[a + 2] * BINOMIAL[b + 2] * channel[np.ix_(row, col)]
    return (total + 128) >> 8


def decimate_level(level):
    return Level(*(decimate(channel) for channel in level))


def contrast(luma):
    rows, cols = luma.shape
    row = np.arange(rows)
    col = np.arange(cols)
    above = luma[clamped(row - 1, rows), :]
    below = luma[clamped(row + 1, rows), :]
    left = luma[:, clamped(col - 1, cols)]
    right = luma[:, clamped(col + 1, cols)]
    lap = np.abs(4 * luma - above - below - left - right)
    return np.minimum(255, lap >> 2) + 1


def exposedness(luma, curve):
    points = np.asarray(curve, dtype=np.int64)
    k = luma >> 4
    t = luma & 15
    # The last segment is flat: luma 1008 to 1023 reads P[63] on both sides.
    upper = points[np.minimum(k + 1, 63)]
    return ((16 - t) * points[k] + t * upper + 8) >> 4


def exposure_weight(luma, sat, curve):
    return contrast(luma) * (sat + 1) * exposedness(luma, curve)


def normalize(w_long, w_short):
    total = w_long + w_short
    ratio = (256 * w_long) // np.maximum(total, 1)
    return np.where(total == 0, 128, np.minimum(255, ratio))


def level_weight(level, curve):
    w_long = exposure_weight(level.y_long, level.sat_long, curve)
    w_short = exposure_weight(level.y_short, level.sat_short, curve)
    return normalize(w_long, w_short)


def upsample_taps(size, factor, coarse_size):
    position = np.arange(size)
    near = position // factor
    phase = position % factor
    # A neighbour with a zero factor is read at the nearer sample, so no
    # output touches a coarse row or column beyond the one it needs.
    far = np.where(phase == 0, near, np.minimum(near + 1, coarse_size - 1))
    return near, far, phase


def upsample(weights, factor, lines, width=WIDTH):
    i0, i1, fy = upsample_taps(lines, factor, weights.shape[0])
    j0, j1, fx = upsample_taps(width, factor, weights.shape[1])
    fy = fy[:, None]
    fx = fx[None, :]
    total = ((factor - fy) * (factor - fx) * weights[np.ix_(i0, j0)]
             + (factor - fy) * fx * weights[np.ix_(i0, j1)]
             + fy * (factor - fx) * weights[np.ix_(i1, j0)]
             + fy * fx * weights[np.ix_(i1, j1)])
    return (total + factor * factor // 2) >> (2 * (factor.bit_length() - 1))


def recombine(w0, u1, u2, gains):
    g0, g1, g2 = gains
    return np.minimum(1023, (g0 * w0 + g1 * u1 + g2 * u2 + 32) >> 6)


# FRAME

def pyramid(data, levels=LEVELS):
    result = [unpack_pixels(data)]
    for _ in range(levels - 1):
        result.append(decimate_level(result[-1]))
    return result


def frame_weights(data, config, levels=LEVELS, width=WIDTH, lines_max=LINES_MAX):
    lines = core_lines(config.lines, lines_max)
    data = np.asarray(data, dtype=np.uint64).reshape(lines, width)
    if levels not in (2, 3):
        raise ValueError(f"LEVELS must be 2 or 3, not {levels}")

    weights = [level_weight(level, config.curve) for level in pyramid(data, levels)]
    u1 = upsample(weights[1], 2, lines, width)
    if levels == 3:
        u2 = upsample(weights[2], 4, lines, width)
    else:
        u2 = np.zeros_like(u1)
    return recombine(weights[0], u1, u2, config.gains)


# FRAMING

class Beat(NamedTuple):
    tuser: int
    tlast: int
    data: int


class Frame(NamedTuple):
    first_beat: int      # index of the tuser beat
    beats: int           # beats taken as pixels of this frame
    end: str             # complete, tuser, reset or open
    config: Config
    weights: np.ndarray  # lines x width, for the whole frame


class StreamResult(NamedTuple):
    frames: list
    status: int


def run_stream(beats, configs, resets=(), levels=LEVELS, revision=1, width=WIDTH, lines_max=LINES_MAX):
    """Apply the framing rules to a beat list.

    configs[k] is the core copy that the k-th tuser beat loads, and resets
    holds beat indices before which the core is reset (the beat count for a
    reset after the last beat). Pixels that an abandoned frame never received
    are zero in its weights, so only the prefix that the block emits is
    defined.

    From revision 2 on, every whole frame sets DONE, because its flush ends
    before the next beat can be taken. A reset listed right after a whole
    frame therefore comes after its flush.

    width and lines_max are the line width and the largest frame height of
    the block (LINE_WIDTH and LINES_MAX of its RTL).
    """
    if revision not in REVISIONS:
        raise ValueError(f"revision must be one of {REVISIONS}, not {revision}")
    resets = set(resets)
    frames = []
    status = 0
    current = None

    def close(end):
        nonlocal current
        if current is not None:
            config, first, pixels, taken = current
            weights = frame_weights(pixels, config, levels, width, lines_max)
            frames.append(Frame(first, taken, end, config, weights))
        current = None

    for index, (tuser, tlast, data) in enumerate(beats):
        if index in resets:
            close("reset")
            status = 0

        if tuser:
            if current is not None:
                status |= FRAME_ABORT
                close("tuser")
            config = configs[len(frames)]
            pixels = np.zeros(core_lines(config.lines, lines_max) * width, dtype=np.uint64)
            current = [config, index, pixels, 0]
        elif current is None:
            status |= DROPPED
            continue

        config, first, pixels, taken = current
        if bool(tlast) != (taken % width == width - 1):
            status |= LINE_ERR
        pixels[taken] = data
        current[3] = taken + 1
        if current[3] == len(pixels):
            close("complete")
            if revision >= 2:
                status |= DONE

    if len(beats) in resets:
        close("reset")
        status = 0
    close("open")
    return StreamResult(frames, status)


def output_beats(weights):
    shape = weights.shape
    tuser = np.zeros(shape, dtype=np.int64)
    tuser[0, 0] = 1
    tlast = np.zeros(shape, dtype=np.int64)
    tlast[:, -1] = 1
    return (tuser << 17 | tlast << 16 | weights).reshape(-1)
