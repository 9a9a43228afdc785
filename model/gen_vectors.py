#!/usr/bin/env python3
import argparse
import re
import json
import os
import random
import sys
import time
from pathlib import Path

# Nothing here uses BLAS, so its thread pool is held to one thread.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
import numpy as np  # noqa: E402

sys.path.insert(0, str(Path(__file__).resolve().parent))
import efw_model as model  # noqa: E402

FORMAT = """\
A scenario file is JSON with an integer "seed" and a list "frames". Each frame
has these keys:

  lines         frame height H, a multiple of 4 from 8 to the largest height
                (FRAME_LINES)
  image         random, ramp, flat, bars or extremes
  config        {"gains": [g0, g1, g2], "curve": "reset" | "random" | [64 points]},
                the committed set that the frame's tuser beat loads
                (reset gains and curve where a key is left out)
  lead_beats    beats without tuser sent just before the frame's tuser beat;
                the last of them carries tlast (default 0)
  cut_after     null, N, or {"row": R, "col": C}: only the first N, or
                R x W + C, beats of the frame are sent
  cut_by        "tuser" (the next tuser beat abandons the frame) or
                "core_reset" (the bench resets the core after the N beats)
  tlast_errors  [[row, col], ...] beats whose tlast is inverted

The folder named after the scenario, beside it, receives these files. Every
value is hex and every file opens with a // line that $readmemh skips. Indices
count entries from 0 and leave out that line.

  beats.hex   one input beat a line in sending order, 17 digits
              {tuser, tlast, tdata[63:0]}
  frames.hex  one line a frame: index of its tuser beat, beats sent from the
              tuser beat on, index of its first entry in expect.hex, expected
              output count (H x W), cut flag (0 none, 1 tuser, 2 core
              reset), H, lead beats, frame index
  config.hex  one line a frame: FRAME_LINES, GAINS, CURVE0 to CURVE15
  expect.hex  one output beat a line, 5 digits {tuser, tlast, tdata[15:0]},
              frames in order; a cut frame is listed whole and the block
              sends a prefix of it
  status.hex  STATUS at the end of the case if never cleared, total beats,
              total frames; STATUS is bits [2:0] for revision 1 and [3:0],
              DONE included, for revision 2

The expected outputs come from the reference model applying the framing rules
to beats.hex (lead beats that follow a frame cut by tuser are pixels of that
frame, not dropped). Pixels that a cut frame never received are taken as zero,
which changes only the part of its output that the block does not send.

The revision changes status.hex alone. Revision 1 (the default) is the
released block. In revision 2 every whole frame sets DONE, and the frames
with cut flag 0 in frames.hex are the flushes that end.

The line width W is 1280 and the largest height 1024 unless --width and
--lines-max give the block's LINE_WIDTH and LINES_MAX. A cut given as a row
and a column lands at the same place in a line at every width, so a case
written that way keeps its outcome when the width changes.
"""

IMAGES = ("random", "ramp", "flat", "bars", "extremes")
FRAME_KEYS = {"lines", "image", "config", "lead_beats", "cut_after", "cut_by", "tlast_errors"}
CUT_FLAGS = {"tuser": 1, "core_reset": 2}


class ScenarioError(Exception):
    pass


# SCENARIO CHECKS

def require(condition, message):
    if not condition:
        raise ScenarioError(message)


def is_byte(value):
    return isinstance(value, int) and not isinstance(value, bool) and 0 <= value <= 255


def read_config(frame, name, rng):
    config = frame.get("config", {})
    require(isinstance(config, dict), f"{name}: config must be an object")
    require(set(config) <= {"gains", "curve"}, f"{name}: unknown config keys {sorted(set(config) - {'gains', 'curve'})}")

    gains = config.get("gains", list(model.RESET_GAINS))
    require(isinstance(gains, list) and len(gains) == 3 and all(map(is_byte, gains)),
            f"{name}: gains must be three values 0 to 255")

    curve = config.get("curve", "reset")
    if curve == "reset":
        curve = list(model.RESET_CURVE)
    elif curve == "random":
        curve = [rng.randrange(256) for _ in range(64)]
    require(isinstance(curve, list) and len(curve) == 64 and all(map(is_byte, curve)),
            f"{name}: curve must be reset, random or 64 values 0 to 255")

    return model.Config(frame["lines"], tuple(gains), tuple(curve))


def is_count(value):
    return isinstance(value, int) and not isinstance(value, bool) and value >= 0


def cut_beats(frame, name, width):
    cut = frame.get("cut_after")
    if isinstance(cut, dict):
        require(set(cut) == {"row", "col"} and is_count(cut["row"]) and is_count(cut["col"]) and cut["col"] < width,
                f"{name}: cut_after {cut} must hold a row and a column from 0 to {width - 1}")
        return cut["row"] * width + cut["col"]
    return cut


def check_frame(frame, name, width, lines_max):
    require(isinstance(frame, dict), f"{name}: must be an object")
    require(set(frame) <= FRAME_KEYS, f"{name}: unknown keys {sorted(set(frame) - FRAME_KEYS)}")

    lines = frame.get("lines")
    require(isinstance(lines, int) and model.LINES_MIN <= lines <= lines_max and lines % 4 == 0,
            f"{name}: lines must be 8 to {lines_max} and a multiple of 4, not {lines}")
    require(frame.get("image") in IMAGES, f"{name}: image must be one of {', '.join(IMAGES)}")

    lead = frame.get("lead_beats", 0)
    require(isinstance(lead, int) and lead >= 0, f"{name}: lead_beats must be 0 or more")

    size = lines * width
    cut = cut_beats(frame, name, width)
    require(cut is None or (isinstance(cut, int) and 1 <= cut < size),
            f"{name}: cut_after must be null or 1 to {size - 1}")
    require(frame.get("cut_by", "tuser") in CUT_FLAGS, f"{name}: cut_by must be tuser or core_reset")

    sent = size if cut is None else cut
    for error in frame.get("tlast_errors", []):
        require(isinstance(error, list) and len(error) == 2, f"{name}: tlast error {error} is not [row, col]")
        row, col = error
        require(0 <= row < lines and 0 <= col < width and row * width + col < sent,
                f"{name}: tlast error {error} is outside the beats sent")


# IMAGES

def field_array(rng, count, bits):
    raw = np.frombuffer(rng.randbytes(2 * count), dtype="<u2").astype(np.uint64)
    return raw & np.uint64((1 << bits) - 1)


def random_words(rng, count):
    return np.frombuffer(rng.randbytes(8 * count), dtype="<u8").astype(np.uint64)


def make_image(kind, lines, rng, width):
    shape = (lines, width)
    row, col = np.indices(shape, dtype=np.uint64)

    if kind == "random":
        return random_words(rng, lines * width).reshape(shape)

    if kind == "flat":
        word = model.pack_pixel(rng.randrange(1024), rng.randrange(256), rng.randrange(256),
                                rng.randrange(1024), rng.randrange(256), rng.randrange(256))
        return np.full(shape, word, dtype=np.uint64)

    if kind == "ramp":
        y_long = col * np.uint64(1023) // np.uint64(width - 1)
        y_short = (y_long + row * np.uint64(37)) % np.uint64(1024) >> np.uint64(2)
        cb = (np.uint64(64) + row * np.uint64(9) + (col >> np.uint64(3))) % np.uint64(256)
        cr = np.uint64(255) - (col >> np.uint64(2)) % np.uint64(256)
        return model.pack_pixel(y_long, cb, cr, y_short, cr, cb)

    if kind == "bars":
        # Bars 160 columns wide that move one place every 4 rows.
        palette = np.array([model.pack_pixel(rng.randrange(1024), rng.randrange(256), rng.randrange(256),
                                             rng.randrange(1024), rng.randrange(256), rng.randrange(256))
                            for _ in range(8)], dtype=np.uint64)
        return palette[(col // np.uint64(160) + row // np.uint64(4)) % np.uint64(8)]

    # extremes
    count = lines * width
    lumas = np.array([0, 1023, 0, 1023, 15, 1008], dtype=np.uint64)
    chromas = np.array([0, 255, 128, 128], dtype=np.uint64)

    def pick(table):
        return table[field_array(rng, count, 16) % np.uint64(len(table))].reshape(shape)

    return model.pack_pixel(pick(lumas), pick(chromas), pick(chromas), pick(lumas), pick(chromas), pick(chromas))


# STIMULUS

def build_case(scenario, width=model.WIDTH, lines_max=model.LINES_MAX):
    require(isinstance(scenario, dict) and set(scenario) <= {"seed", "frames"}, "scenario must hold seed and frames only")
    seed = scenario.get("seed")
    require(isinstance(seed, int), "seed must be an integer")
    frames = scenario.get("frames")
    require(isinstance(frames, list) and frames, "frames must be a non-empty list")

    rng = random.Random(seed)
    tuser_parts, tlast_parts, data_parts = [], [], []
    resets = []
    layout = []
    configs = []
    sent_total = 0

    for number, frame in enumerate(frames):
        name = f"frame {number}"
        check_frame(frame, name, width, lines_max)
        config = read_config(frame, name, rng)
        configs.append(config)
        lines = frame["lines"]

        lead = frame.get("lead_beats", 0)
        lead_tlast = np.zeros(lead, dtype=np.uint64)
        if lead:
            lead_tlast[-1] = 1
        tuser_parts.append(np.zeros(lead, dtype=np.uint64))
        tlast_parts.append(lead_tlast)
        data_parts.append(random_words(rng, lead))
        sent_total += lead

        image = make_image(frame["image"], lines, rng, width).reshape(-1)
        tuser = np.zeros(image.size, dtype=np.uint64)
        tuser[0] = 1
        tlast = np.zeros((lines, width), dtype=np.uint64)
        tlast[:, -1] = 1
        for row, col in frame.get("tlast_errors", []):
            tlast[row, col] ^= np.uint64(1)
        tlast = tlast.reshape(-1)

        cut = cut_beats(frame, name, width)
        sent = image.size if cut is None else cut
        cut_flag = 0 if cut is None else CUT_FLAGS[frame.get("cut_by", "tuser")]
        tuser_parts.append(tuser[:sent])
        tlast_parts.append(tlast[:sent])
        data_parts.append(image[:sent])
        layout.append((sent_total, sent, cut_flag, lines, lead))
        sent_total += sent
        if cut_flag == 2:
            resets.append(sent_total)

    tuser = np.concatenate(tuser_parts)
    tlast = np.concatenate(tlast_parts)
    data = np.concatenate(data_parts)
    return tuser, tlast, data, resets, layout, configs


def check_against_model(result, layout):
    require(len(result.frames) == len(layout),
            f"the model found {len(result.frames)} frames in the beats, the scenario has {len(layout)}")
    expected_end = {0: ("complete",), 1: ("tuser", "open"), 2: ("reset",)}
    for number, (frame, (first, sent, cut_flag, lines, lead)) in enumerate(zip(result.frames, layout)):
        require(frame.first_beat == first, f"frame {number}: the model starts it at beat {frame.first_beat}, not {first}")
        require(frame.end in expected_end[cut_flag],
                f"frame {number}: the model ends it by {frame.end}, which contradicts its cut flag {cut_flag}"
                " (lead beats of the next frame are taken as its pixels)")


# OUTPUT FILES

def write_hex(path, header, rows):
    with open(path, "w") as handle:
        handle.write(header)
        for row in rows:
            handle.write(row)
            handle.write("\n")


def rtl_levels():
    top = Path(__file__).resolve().parent.parent / "rtl" / "efw.sv"
    found = re.search(r"parameter\s+int\s+LEVELS\s*=\s*(\d+)", top.read_text())
    if not found:
        raise SystemExit(f"no LEVELS default in {top}")
    return int(found.group(1))


def generate(scenario_path, output=None, levels=None, revision=1, width=model.WIDTH, lines_max=model.LINES_MAX):
    if levels is None:
        levels = rtl_levels()
    scenario_path = Path(scenario_path)
    with open(scenario_path) as handle:
        scenario = json.load(handle)
    output = Path(output) if output else scenario_path.with_suffix("")

    tuser, tlast, data, resets, layout, configs = build_case(scenario, width, lines_max)
    beats = [model.Beat(*beat) for beat in zip(tuser.tolist(), tlast.tolist(), data.tolist())]
    result = model.run_stream(beats, configs, resets, levels, revision, width, lines_max)
    check_against_model(result, layout)

    output.mkdir(parents=True, exist_ok=True)
    header = f"// generated by model/gen_vectors.py from {scenario_path.name}, LEVELS {levels}\n"

    flags = tuser << np.uint64(1) | tlast  # leading digit holds bits 67:64
    write_hex(output / "beats.hex", header,
              (f"{flag:01x}{word:016x}" for flag, word in zip(flags.tolist(), data.tolist())))

    frame_rows = []
    expect_parts = []
    expect_index = 0
    for number, (frame, (first, sent, cut_flag, lines, lead)) in enumerate(zip(result.frames, layout)):
        count = lines * width
        frame_rows.append(" ".join(f"{value:x}" for value in
                                   (first, sent, expect_index, count, cut_flag, lines, lead, number)))
        expect_parts.append(model.output_beats(frame.weights))
        expect_index += count
    write_hex(output / "frames.hex", header, frame_rows)

    write_hex(output / "config.hex", header,
              (" ".join(f"{value:08x}" for value in
                        [config.lines, model.gains_register(config.gains)] + model.curve_registers(config.curve))
               for config in configs))

    expect = np.concatenate(expect_parts)
    write_hex(output / "expect.hex", header, (f"{value:05x}" for value in expect.tolist()))

    write_hex(output / "status.hex", header, [f"{result.status:x} {len(beats):x} {len(layout):x}"])
    return output, len(beats), expect.size


def main():
    parser = argparse.ArgumentParser(
        description="Write the test vectors of each scenario from the reference model.",
        epilog=FORMAT, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("scenario", nargs="+", help="scenario JSON file")
    parser.add_argument("--levels", type=int, choices=(2, 3), default=rtl_levels(),
                        help="pyramid depth (default: the LEVELS default of the RTL top, rtl/efw.sv)")
    parser.add_argument("--revision", type=int, choices=model.REVISIONS, default=1,
                        help="block revision: 1, the released block (default), or 2, which adds STATUS.DONE")
    parser.add_argument("--width", type=int, default=model.WIDTH,
                        help=f"line width in pixels, LINE_WIDTH of the block (default {model.WIDTH})")
    parser.add_argument("--lines-max", type=int, default=model.LINES_MAX,
                        help=f"largest frame height, LINES_MAX of the block (default {model.LINES_MAX})")
    parser.add_argument("--output", help="output folder (one scenario only; default beside the scenario)")
    arguments = parser.parse_args()
    if arguments.output and len(arguments.scenario) > 1:
        parser.error("--output takes one scenario")
    if arguments.width < 8 or arguments.width % 4:
        parser.error("--width must be a multiple of 4 from 8 on, for the two decimations")
    if arguments.lines_max < model.LINES_MIN or arguments.lines_max % 4 or arguments.lines_max > 0x7FC:
        parser.error("--lines-max must be a multiple of 4 from 8 to 2044")

    for path in arguments.scenario:
        start = time.perf_counter()
        try:
            folder, beat_count, output_count = generate(path, arguments.output, arguments.levels, arguments.revision,
                                                        arguments.width, arguments.lines_max)
        except (ScenarioError, json.JSONDecodeError) as error:
            print(f"{path}: {error}", file=sys.stderr)
            return 1
        print(f"{folder}: {beat_count} beats, {output_count} outputs, {time.perf_counter() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
