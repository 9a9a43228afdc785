import random
import sys
import tempfile
from functools import lru_cache
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
import efw_model as model  # noqa: E402
import gen_vectors  # noqa: E402

WIDTH = model.WIDTH
RESET = model.Config(lines=8)


def flat_frame(lines, y_long, cb_long, cr_long, y_short, cb_short, cr_short):
    word = model.pack_pixel(y_long, cb_long, cr_long, y_short, cb_short, cr_short)
    return np.full((lines, WIDTH), word, dtype=np.uint64)


def frame_beats(data, tuser=True):
    beats = []
    for index, word in enumerate(np.asarray(data).reshape(-1).tolist()):
        first = tuser and index == 0
        beats.append(model.Beat(int(first), int(index % WIDTH == WIDTH - 1), word))
    return beats


# FORMULAS

def test_saturation():
    cb = np.array([168, 0, 0, 128, 131])
    cr = np.array([108, 255, 0, 128, 124])
    # (40 + 20) >> 2, (128 + 127) >> 2, 256 >> 2 clamped, 0, 7 >> 2
    assert model.saturation(cb, cr).tolist() == [15, 63, 63, 0, 1]


def test_flat_frame():
    # Long: Y 600 sits between P[37] = 215 and P[38] = 207, so E = 211, and
    # sat = (40 + 20) >> 2 = 15, so w = 1 * 16 * 211 = 3376.
    # Short: Y 200 between P[12] = 95 and P[13] = 103 gives E = 99 and w = 99.
    # W = 256 * 3376 // 3475 = 248 at every level, and U1 = U2 = 248.
    data = flat_frame(16, 600, 168, 108, 200, 128, 128)
    config = model.Config(lines=16)
    for level in model.pyramid(data):
        assert np.all(model.level_weight(level, config.curve) == 248)

    # (256 * 248 + 32) >> 6 = 992, and (171 * 248 + 32) >> 6 = 663 without level 2
    assert np.all(model.frame_weights(data, config) == 992)
    assert np.all(model.frame_weights(data, config, levels=2) == 663)


def test_dark_short_exposure():
    # With Y 0 the reset curve gives E = 0, so the short weight vanishes and
    # W = min(255, 256 w / w) = 255 wherever the long weight is non-zero.
    rng = np.random.default_rng(3)
    y_long = rng.integers(32, 1001, size=(16, WIDTH)).astype(np.uint64)
    cb_long = rng.integers(0, 256, size=(16, WIDTH)).astype(np.uint64)
    cr_long = rng.integers(0, 256, size=(16, WIDTH)).astype(np.uint64)
    data = model.pack_pixel(y_long, cb_long, cr_long, 0, 128, 128)
    config = model.Config(lines=16)

    for level in model.pyramid(data):
        w_long = model.exposure_weight(level.y_long, level.sat_long, config.curve)
        w_short = model.exposure_weight(level.y_short, level.sat_short, config.curve)
        assert np.all(w_long > 0)
        assert np.all(w_short == 0)
        assert np.all(model.normalize(w_long, w_short) == 255)

    # (256 * 255 + 32) >> 6 = 1020
    assert np.all(model.frame_weights(data, config) == 1020)


def test_curve_last_segment():
    curve = [0] * 64
    curve[61] = 10
    curve[62] = 40
    curve[63] = 200
    luma = np.array([1008, 1015, 1023, 1000, 1007, 992, 984])
    # 1008 to 1023 read P[63] on both sides.
    # 1000: (8 * 40 + 8 * 200 + 8) >> 4 = 120, 1007: (40 + 15 * 200 + 8) >> 4 = 190
    # 992 is point 62, 984: (8 * 10 + 8 * 40 + 8) >> 4 = 25
    assert model.exposedness(luma, curve).tolist() == [200, 200, 200, 120, 190, 40, 25]


def test_zero_over_zero():
    assert model.normalize(np.array([0, 5, 1, 2]), np.array([0, 0, 2, 1])).tolist() == [128, 255, 85, 170]

    # Both lumas 0 give E = 0 in both exposures at every level, so W = 128
    # everywhere and the output is (256 * 128 + 32) >> 6 = 512.
    data = flat_frame(8, 0, 30, 200, 0, 250, 5)
    assert np.all(model.frame_weights(data, RESET) == 512)


def test_edge_replication():
    # Single pixels at two corners of a 1280 x 8 frame.
    luma = np.zeros((8, WIDTH), dtype=np.int64)
    luma[0, 0] = 1023
    luma[7, WIDTH - 1] = 1023
    level1 = model.decimate(luma)
    level2 = model.decimate(level1)

    # Rows and columns -2 and -1 read row and column 0, so pixel (0, 0) enters
    # L1(0, 0) with 11 * 11, L1(0, 1) and L1(1, 0) with 11 and L1(1, 1) with 1.
    assert level1[0:2, 0:3].tolist() == [[484, 44, 0], [44, 4, 0]]
    assert level1[2, 0] == 0
    # Rows 8 and column 1280 read the last ones, so (7, 1279) enters
    # L1(3, 639) with 5 * 5: (25575 + 128) >> 8 = 100.
    assert level1[3, 639] == 100
    assert level1[3, 638] == 0 and level1[2, 639] == 0

    # Level 2 has two rows: (121 * 484 + 2 * 44 * 44 + 16 * 4 + 128) >> 8 = 244
    # and (25 * 100 + 128) >> 8 = 10.
    assert level2.shape == (2, 320)
    assert level2[0, 0] == 244
    assert level2[1, 319] == 10

    # Laplacian at the corner: |400 - 100 - 0 - 100 - 0| = 200 gives C = 51,
    # its neighbours see |0 - 100| = 100 and C = 26.
    small = np.zeros((8, WIDTH), dtype=np.int64)
    small[0, 0] = 100
    small[7, WIDTH - 1] = 100
    contrast = model.contrast(small)
    assert contrast[0, 0] == 51
    assert contrast[0, 1] == 26 and contrast[1, 0] == 26
    assert contrast[7, WIDTH - 1] == 51
    assert contrast[1, 1] == 1


def test_upsampling_edges():
    # Neighbours: a zero phase reads the near sample, the last row reads itself.
    near, far, phase = model.upsample_taps(8, 2, 4)
    assert near.tolist() == [0, 0, 1, 1, 2, 2, 3, 3]
    assert far.tolist() == [0, 1, 1, 2, 2, 3, 3, 3]
    assert phase.tolist() == [0, 1, 0, 1, 0, 1, 0, 1]
    near, far, phase = model.upsample_taps(8, 4, 2)
    assert near.tolist() == [0, 0, 0, 0, 1, 1, 1, 1]
    assert far.tolist() == [0, 1, 1, 1, 1, 1, 1, 1]

    w1 = np.zeros((4, 640), dtype=np.int64)
    w1[:, :] = np.array([0, 40, 80, 120])[:, None]
    w1[:, 638] = 10
    w1[:, 639] = 30
    u1 = model.upsample(w1, 2, 8)
    # (2 * 0 + 2 * 40 + 2) >> 2 = 20, (2 * 80 + 2 * 120 + 2) >> 2 = 100
    assert u1[:, 0].tolist() == [0, 20, 40, 60, 80, 100, 120, 120]
    # (2 * 10 + 2 * 30 + 2) >> 2 = 20 and the last column reads 639 twice
    assert u1[0, 1276:].tolist() == [10, 20, 30, 30]

    w2 = np.array([[0] * 320, [160] * 320], dtype=np.int64)
    u2 = model.upsample(w2, 4, 8)
    # (4 - py) * 4 * 0 + py * 4 * 160 + 8 >> 4
    assert u2[:, 5].tolist() == [0, 40, 80, 120, 160, 160, 160, 160]


def test_recombine_clamp():
    w = np.array([255])
    assert model.recombine(w, w, w, (255, 255, 255)).tolist() == [1023]
    assert model.recombine(w, w, w, (86, 85, 85)).tolist() == [1020]
    assert model.recombine(np.array([1]), np.array([0]), np.array([0]), (32, 0, 0)).tolist() == [1]
    assert model.recombine(np.array([1]), np.array([0]), np.array([0]), (31, 0, 0)).tolist() == [0]


def test_registers():
    assert model.curve_registers(model.RESET_CURVE) == [
        0x170F0700, 0x372F271F, 0x574F473F, 0x776F675F, 0x978F877F, 0xB7AFA79F, 0xD7CFC7BF, 0xF7EFE7DF,
        0xE7EFF7FF, 0xC7CFD7DF, 0xA7AFB7BF, 0x878F979F, 0x676F777F, 0x474F575F, 0x272F373F, 0x070F171F]
    assert model.gains_register(model.RESET_GAINS) == 0x555556
    assert [model.core_lines(value) for value in (960, 0x3C3, 0, 4, 2044)] == [960, 960, 8, 8, 1024]


# POINTWISE RECOMPUTATION

def scalar_output(rows, config, y, x, levels):
    """One output pixel straight from the formulas, one pixel at a time."""
    lines = len(rows)
    taps = (1, 4, 6, 4, 1)
    points = config.curve

    @lru_cache(maxsize=None)
    def pixel(level, r, c):
        r = min(max(r, 0), (lines >> level) - 1)
        c = min(max(c, 0), (WIDTH >> level) - 1)
        if level == 0:
            word = rows[r][c]
            sat_long = min(63, (abs((word >> 10 & 255) - 128) + abs((word >> 18 & 255) - 128)) >> 2)
            sat_short = min(63, (abs((word >> 36 & 255) - 128) + abs((word >> 44 & 255) - 128)) >> 2)
            return (word & 1023, word >> 26 & 1023, sat_long, sat_short)
        sums = [0, 0, 0, 0]
        for a in range(5):
            for b in range(5):
                source = pixel(level - 1, 2 * r + a - 2, 2 * c + b - 2)
                for channel in range(4):
                    sums[channel] += taps[a] * taps[b] * source[channel]
        return tuple((value + 128) >> 8 for value in sums)

    def weight(level, r, c):
        w = []
        for exposure in range(2):
            luma = pixel(level, r, c)[exposure]
            around = sum(pixel(level, r + dr, c + dc)[exposure] for dr, dc in ((-1, 0), (1, 0), (0, -1), (0, 1)))
            contrast = min(255, abs(4 * luma - around) >> 2) + 1
            k, t = luma >> 4, luma & 15
            upper = points[k + 1] if k < 63 else points[63]
            exposed = ((16 - t) * points[k] + t * upper + 8) >> 4
            w.append(contrast * (pixel(level, r, c)[2 + exposure] + 1) * exposed)
        if w[0] + w[1] == 0:
            return 128
        return min(255, 256 * w[0] // (w[0] + w[1]))

    def upsampled(level):
        factor = 1 << level
        i0, fy = y // factor, y % factor
        j0, fx = x // factor, x % factor
        i1 = min(i0 + 1, (lines >> level) - 1) if fy else i0
        j1 = min(j0 + 1, (WIDTH >> level) - 1) if fx else j0
        total = ((factor - fy) * (factor - fx) * weight(level, i0, j0) + (factor - fy) * fx * weight(level, i0, j1)
                 + fy * (factor - fx) * weight(level, i1, j0) + fy * fx * weight(level, i1, j1))
        return (total + factor * factor // 2) // (factor * factor)

    g0, g1, g2 = config.gains
    u2 = upsampled(2) if levels == 3 else 0
    return min(1023, (g0 * weight(0, y, x) + g1 * upsampled(1) + g2 * u2 + 32) >> 6)


def test_pointwise_recomputation():
    rng = random.Random(5)
    lines = 12
    noise = [[rng.getrandbits(64) for _ in range(WIDTH)] for _ in range(lines)]
    extremes = [[model.pack_pixel(1023 * ((r + c) & 1), 0, 255, 1023 * ((r + c + 1) & 1), 255, 0)
                 for c in range(WIDTH)] for r in range(lines)]
    corners = [(0, 0), (0, WIDTH - 1), (lines - 1, 0), (lines - 1, WIDTH - 1), (lines - 2, WIDTH - 2), (1, 1)]

    checked = 0
    for rows in (noise, extremes):
        config = model.Config(lines, tuple(rng.randrange(256) for _ in range(3)),
                              tuple(rng.randrange(256) for _ in range(64)))
        for levels in (3, 2):
            weights = model.frame_weights(np.array(rows, dtype=np.uint64), config, levels)
            samples = corners + [(rng.randrange(lines), rng.randrange(WIDTH)) for _ in range(20)]
            for y, x in samples:
                assert weights[y, x] == scalar_output(rows, config, y, x, levels), (levels, y, x)
                checked += 1
    assert checked == 2 * 2 * 26


# FRAMING

def test_wait_drops_beats():
    data = flat_frame(8, 500, 100, 140, 300, 128, 128)
    data[3, 17] = model.pack_pixel(900, 0, 0, 10, 128, 128)
    lead = [model.Beat(0, 0, 123), model.Beat(0, 1, 456), model.Beat(0, 0, 789)]
    result = model.run_stream(lead + frame_beats(data), [RESET])
    assert result.status == model.DROPPED
    assert len(result.frames) == 1
    frame = result.frames[0]
    assert (frame.first_beat, frame.beats, frame.end) == (3, 8 * WIDTH, "complete")
    assert np.array_equal(frame.weights, model.frame_weights(data, RESET))


def test_tlast_errors_keep_geometry():
    data = np.arange(8 * WIDTH, dtype=np.uint64).reshape(8, WIDTH) * np.uint64(0x9E3779B97F4A7C15)
    beats = frame_beats(data)
    for position in (5, 2 * WIDTH + WIDTH - 1, 8 * WIDTH - 1):
        beats[position] = beats[position]._replace(tlast=1 - beats[position].tlast)
    result = model.run_stream(beats, [RESET])
    assert result.status == model.LINE_ERR
    assert [frame.end for frame in result.frames] == ["complete"]
    assert np.array_equal(result.frames[0].weights, model.frame_weights(data, RESET))

    clean = model.run_stream(frame_beats(data), [RESET])
    assert clean.status == 0


def test_tuser_abandons_frame():
    rng = np.random.default_rng(8)
    first = rng.integers(0, 1 << 63, size=(24, WIDTH), dtype=np.uint64)
    second = np.full((16, WIDTH), model.pack_pixel(300, 128, 128, 100, 150, 128), dtype=np.uint64)
    configs = [model.Config(24), model.Config(16, (100, 80, 76))]
    sent = 14 * WIDTH + 16 + 3000
    result = model.run_stream(frame_beats(first)[:sent] + frame_beats(second), configs)

    assert result.status == model.FRAME_ABORT
    assert [(frame.first_beat, frame.beats, frame.end) for frame in result.frames] == [
        (0, sent, "tuser"), (sent, 16 * WIDTH, "complete")]
    assert np.array_equal(result.frames[1].weights, model.frame_weights(second, configs[1]))

    # Outputs that are read 14 rows and 16 columns behind the input do not
    # depend on the pixels that were never sent.
    partial = first.copy().reshape(-1)
    partial[sent:] = 0
    abandoned = result.frames[0].weights.reshape(-1)
    assert np.array_equal(abandoned, model.frame_weights(partial, configs[0]).reshape(-1))
    full = model.frame_weights(first, configs[0]).reshape(-1)
    assert np.array_equal(abandoned[:3000], full[:3000])
    assert not np.array_equal(abandoned[:sent], full[:sent])


def test_core_reset_clears_status():
    data = flat_frame(8, 400, 128, 128, 100, 128, 128)
    beats = [model.Beat(0, 0, 1)] + frame_beats(data)[:2000]
    beats[10] = beats[10]._replace(tlast=1)
    after = [model.Beat(0, 1, 2)] + frame_beats(data)
    result = model.run_stream(beats + after, [RESET, RESET], resets=[len(beats)])
    assert [frame.end for frame in result.frames] == ["reset", "complete"]
    assert result.status == model.DROPPED

    tail = model.run_stream(beats, [RESET], resets=[len(beats)])
    assert [frame.end for frame in tail.frames] == ["reset"]
    assert tail.status == 0


def test_beats_after_frame_wait():
    data = flat_frame(8, 400, 128, 128, 100, 128, 128)
    extra = [model.Beat(0, 0, 5), model.Beat(0, 0, 6)]
    result = model.run_stream(frame_beats(data) + extra, [RESET])
    assert result.status == model.DROPPED
    assert [(frame.beats, frame.end) for frame in result.frames] == [(8 * WIDTH, "complete")]


def test_output_beats():
    weights = np.full((8, WIDTH), 0x3FF, dtype=np.int64)
    beats = model.output_beats(weights)
    assert beats.size == 8 * WIDTH
    assert beats[0] == 0x203FF
    assert beats[1] == 0x003FF
    assert beats[WIDTH - 1] == 0x103FF
    assert beats[WIDTH] == 0x003FF


# VECTOR FILES

def read_hex(path):
    with open(path) as handle:
        header = handle.readline()
        return header, [[int(value, 16) for value in line.split()] for line in handle]


def test_vector_files_round_trip():
    scenario = ROOT / "tests" / "cases" / "model_framing.json"
    committed = ROOT / "tests" / "cases" / "model_framing"
    with tempfile.TemporaryDirectory() as folder:
        gen_vectors.generate(scenario, folder)
        names = ["beats.hex", "frames.hex", "config.hex", "expect.hex", "status.hex"]
        files = {name: read_hex(Path(folder) / name) for name in names}
        for name in names:
            assert (committed / name).read_text() == (Path(folder) / name).read_text(), f"{name} is stale"

    for header, _ in files.values():
        assert header == f"// generated by model/gen_vectors.py from model_framing.json, LEVELS {gen_vectors.rtl_levels()}\n"

    # Rebuild the expected stream from beats.hex, frames.hex and config.hex alone.
    beats = [model.Beat(word >> 65 & 1, word >> 64 & 1, word & (1 << 64) - 1) for (word,) in files["beats.hex"][1]]
    frames = files["frames.hex"][1]
    configs = []
    for row in files["config.hex"][1]:
        assert len(row) == 18
        curve = tuple(word >> 8 * b & 255 for word in row[2:] for b in range(4))
        configs.append(model.Config(row[0], (row[1] & 255, row[1] >> 8 & 255, row[1] >> 16 & 255), curve))
    resets = [first + sent for first, sent, _, _, cut, *_ in frames if cut == 2]
    result = model.run_stream(beats, configs, resets, gen_vectors.rtl_levels())

    expect = [value for (value,) in files["expect.hex"][1]]
    assert len(expect) == sum(row[3] for row in frames)
    for frame, (first, sent, start, count, cut, lines, lead, number) in zip(result.frames, frames):
        assert frame.first_beat == first and count == lines * WIDTH
        assert model.output_beats(frame.weights).tolist() == expect[start:start + count]
    assert files["status.hex"][1] == [[result.status, len(beats), len(frames)]]
    assert result.status == model.LINE_ERR | model.FRAME_ABORT | model.DROPPED


def test_scenario_checks():
    bad_frames = [
        {"lines": 10, "image": "flat"},
        {"lines": 8, "image": "noise"},
        {"lines": 8, "image": "flat", "cut_after": 8 * WIDTH},
        {"lines": 8, "image": "flat", "cut_after": 100, "tlast_errors": [[0, 100]]},
        {"lines": 8, "image": "flat", "config": {"gains": [86, 85, 256]}},
        {"lines": 8, "image": "flat", "lead_beat": 3},
    ]
    for frame in bad_frames:
        try:
            gen_vectors.build_case({"seed": 1, "frames": [frame]})
        except gen_vectors.ScenarioError:
            continue
        raise AssertionError(f"accepted {frame}")

    # Lead beats that complete a frame cut by tuser contradict its cut flag.
    frames = [{"lines": 8, "image": "flat", "cut_after": 8 * WIDTH - 2},
              {"lines": 8, "image": "flat", "lead_beats": 2}]
    tuser, tlast, data, resets, layout, configs = gen_vectors.build_case({"seed": 1, "frames": frames})
    beats = [model.Beat(*beat) for beat in zip(tuser.tolist(), tlast.tolist(), data.tolist())]
    try:
        gen_vectors.check_against_model(model.run_stream(beats, configs, resets), layout)
    except gen_vectors.ScenarioError:
        return
    raise AssertionError("a completed frame passed as cut")


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:  # every failure counts, including a crash
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
        else:
            print(f"PASS {name}")
    print(f"{len(tests) - failed} of {len(tests)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
