import argparse
import os
import random
import sys
from pathlib import Path

# the arrays are small integer work, so no BLAS thread pool is wanted
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

REPO = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPO / "model"))

from chert_ct_model import FRAME_SIZE, ChertCT, Config, frame_words  # noqa: E402

CASES_DIR = REPO / "tests" / "cases"
CASE_FILES = ("info.hex", "frames.hex", "roles.hex", "config.hex", "config_b.hex", "expect.hex", "scores.hex")

SCENE_SIZE = 208
SCENE_ORIGIN = (SCENE_SIZE - FRAME_SIZE) // 2
SUBPIXEL = 256
COPY, SEARCH, RELEASE = 0, 1, 2


# scene synthesis

def box_blur(field, width, axis):
    padded = np.concatenate([field.take(range(-(width // 2), 0), axis=axis), field,
                             field.take(range(width // 2), axis=axis)], axis=axis)
    total = np.zeros_like(field)
    for offset in range(width):
        total += padded.take(range(offset, offset + field.shape[axis]), axis=axis)
    return total


def granulation(seed, size=SCENE_SIZE, passes=3, width=5):
    rng = random.Random(seed)
    field = np.array([[rng.randrange(4096) for _ in range(size)] for _ in range(size)], dtype=np.int64)
    for _ in range(passes):
        field = box_blur(field, width, 0)
        field = box_blur(field, width, 1)

    # stretch the central 99 % of the values to 8 bits and clip the tails
    ordered = np.sort(field, axis=None)
    low = int(ordered[len(ordered) // 200])
    high = int(ordered[-len(ordered) // 200])
    return (np.clip(field, low, high) - low) * (255 * 256) // (high - low)


def render(scene, shift_x, shift_y, noise_seed=None, noise=0):
    # shifts are in 1/256 pixel and move the content towards positive x and y
    columns = (np.arange(FRAME_SIZE) + SCENE_ORIGIN) * SUBPIXEL - shift_x
    rows = (np.arange(FRAME_SIZE) + SCENE_ORIGIN) * SUBPIXEL - shift_y
    cx, fx = columns >> 8, columns & 0xFF
    ry, fy = rows >> 8, rows & 0xFF

    top = scene[ry][:, cx] * (256 - fx) + scene[ry][:, cx + 1] * fx
    bottom = scene[ry + 1][:, cx] * (256 - fx) + scene[ry + 1][:, cx + 1] * fx
    value = top * (256 - fy)[:, None] + bottom * fy[:, None]
    pixels = (value + (1 << 23)) >> 24

    if noise:
        rng = random.Random(noise_seed)
        pixels = pixels + np.array([[rng.randint(-noise, noise) for _ in range(FRAME_SIZE)]
                                    for _ in range(FRAME_SIZE)], dtype=np.int64)
    return np.clip(pixels, 0, 255).astype(np.uint8)


def flat_frame(value):
    return np.full((FRAME_SIZE, FRAME_SIZE), value, dtype=np.uint8)


def path(points):
    return [(round(x * SUBPIXEL), round(y * SUBPIXEL)) for x, y in points]


def drift(count, velocity, jitter, seed):
    rng = random.Random(seed)
    vx, vy = velocity
    return [(vx * n + rng.uniform(-jitter, jitter), vy * n + rng.uniform(-jitter, jitter))
            for n in range(count)]


def textured(scene_seed, positions, noise=1):
    scene = granulation(scene_seed)
    return [render(scene, x, y, noise_seed=scene_seed * 1000 + n, noise=noise)
            for n, (x, y) in enumerate(path(positions))]


def config(track=1, k_pos=0x2000, k_vel=0x0800, x=(0x4000, 0, 0, 0, 0), y=(0x4000, 0, 0, 0, 0)):
    return Config((track, k_pos, k_vel, *x, *y))


# cases

def case_track():
    frames = textured(11, drift(12, (0.35, -0.27), 0.3, seed=12))
    pi_x = (0x3000, -0x2000, 0, 0x4000, 0)
    lag_y = (0x2800, -0x1C00, 0x0200, 0x3800, 0x0400)
    return frames, [COPY] + [SEARCH] * 11, [config(x=pi_x, y=lag_y)]


def case_clamp():
    positions = [(0, 0), (1.3, -0.6), (3.1, -1.2), (5.4, -11.3), (7.6, -11.6), (9.8, -11.1),
                 (12.2, -12.4), (14.7, -12.9), (17.4, -13.3), (20.1, -13.0), (23.6, -12.7),
                 (24.9, -12.5), (-2.4, 4.7), (-1.2, 3.3)]
    frames = textured(21, positions)
    return frames, [COPY] + [SEARCH] * 13, [config(k_pos=0x3000, k_vel=0x1000, x=(0x2000, 0x1000, 0, 0x2000, 0))]


def case_edge():
    positions = [(0, 0), (10.2, -10.6), (10.4, -10.3), (-3.3, 8.7), (12.6, 0.4), (12.4, -12.2),
                 (-12.5, 12.8), (0.2, -0.3)]
    frames = textured(31, positions)
    return frames, [COPY] + [SEARCH] * 7, [config()]


def case_flat():
    frames = textured(41, [(0, 0)]) + [flat_frame(value) for value in (0, 128, 255, 37, 200)]
    return frames, [COPY] + [SEARCH] * 5, [config(x=(0x4000, 0x1000, 0, 0x2000, 0))]


def case_maxscore():
    frames = [flat_frame(255), flat_frame(0), flat_frame(0), flat_frame(0), flat_frame(255), flat_frame(255)]
    roles = [COPY, SEARCH, SEARCH, COPY, SEARCH, SEARCH]
    return frames, roles, [config(x=(0x4000, 0, 0, 0x3000, 0), y=(0x2000, 0x2000, 0, 0x2000, 0x1000))]


def case_saturate():
    positions = [(0, 0), (5.6, -5.2), (-5.1, 5.8), (5.3, -4.9), (-4.4, 5.1), (4.8, -5.5), (-5.7, 4.6),
                 (5.2, -5.3), (-4.9, 5.4), (3.7, -3.1), (-5.5, 5.6), (4.6, -4.2), (-3.9, 4.4), (5.0, -5.1)]
    frames = textured(51, positions)
    extreme = config(k_pos=-0x8000, k_vel=0x7FFF,
                     x=(0x7FFF, -0x8000, 0x7FFF, -0x8000, 0x7FFF),
                     y=(-0x8000, -0x8000, 0x7FFF, -0x8000, 0x7FFF))
    return frames, [COPY] + [SEARCH] * 13, [extreme]


def case_phases():
    frames = textured(61, drift(7, (1.1, 0.8), 0.25, seed=62))
    first = config(x=(0x3000, -0x2000, 0, 0x4000, 0), y=(0x2800, -0x1C00, 0x0200, 0x3800, 0x0400))
    second = config(k_pos=0x3800, k_vel=0x1800,
                    x=(0x5000, -0x3000, 0x0400, 0x3000, 0x0800), y=(0x1800, 0x0800, 0, 0x2000, -0x0800))
    return frames, [COPY] + [SEARCH] * 6, [first, second]


def case_roles():
    frames = textured(71, drift(9, (-0.6, 0.45), 0.3, seed=72))
    roles = [COPY, SEARCH, SEARCH, RELEASE, RELEASE, SEARCH, COPY, SEARCH, SEARCH]
    return frames, roles, [config(x=(0x3000, -0x2000, 0, 0x4000, 0))]


def case_ties():
    # every line repeats with a period of five columns, so scores five shifts apart are exactly equal
    pattern = granulation(81, size=SCENE_SIZE, passes=1, width=3)[:, :5]
    scene = np.tile(pattern, (1, SCENE_SIZE // 5 + 1))[:, :SCENE_SIZE]
    positions = path([(0, 0), (1.4, 0.6), (-2.3, 1.7), (3.2, -2.6), (0.5, -0.5)])
    frames = [render(scene, x, y) for x, y in positions]
    return frames, [COPY] + [SEARCH] * 4, [config()]


def case_halfpixel():
    # even pixel values and repeated boundary columns make the half-pixel shift exact, so the score
    # right of the minimum equals it and the x fraction is exactly 128
    scene = granulation(91)
    reference = render(scene, 0, 0) & 0xFE
    reference[:, 15] = reference[:, 16]
    reference[:, 63] = reference[:, 64]
    between = reference.astype(np.int64)
    between[:, 1:] = (between[:, 1:] + between[:, :-1]) // 2
    frames = [reference] + [np.roll(between, rows, axis=0).astype(np.uint8) for rows in (2, -1)]
    return frames, [COPY] + [SEARCH] * 2, [config()]


CASES = {
    "track": (case_track, "sub-pixel drift and jitter with a PI controller on x"),
    "clamp": (case_clamp, "fast motion that drives the prediction to its clamp and the minimum to the search edge"),
    "edge": (case_edge, "jumps beyond the search range, so the minimum lies on the edge"),
    "flat": (case_flat, "flat live frames after a textured reference, every score equal"),
    "maxscore": (case_maxscore, "white reference against black frames and the reverse"),
    "saturate": (case_saturate, "extreme gains and coefficients that saturate the predictor and controllers"),
    "phases": (case_phases, "two configurations, with the change falling before any one of the searched frames"),
    "roles": (case_roles, "re-capture and released frames between searches"),
    "ties": (case_ties, "a scene with a period of five columns, so minima tie"),
    "halfpixel": (case_halfpixel, "an exact half-pixel shift, so the x fraction is 128"),
}


# expectations

def run(frames, roles, configs, switch_after):
    engine = ChertCT()
    engine.apply(configs[0])
    results = []
    for frame, role in zip(frames, roles):
        if len(results) == switch_after:
            engine.apply(configs[-1])
        if role == COPY:
            engine.command(capture=True)
        elif role == RELEASE:
            engine.apply(engine.config.with_words(CTRL=0))

        outcome, measurement = engine.claim(frame)
        if outcome != ("copied", "searched", "released")[role]:
            raise RuntimeError(f"frame claimed as {outcome}, role {role}")

        if role == RELEASE:
            engine.apply(engine.config.with_words(CTRL=1))
        if measurement is not None:
            results.append(measurement)
    return results, engine


def expectations(frames, roles, configs):
    searched = roles.count(SEARCH)
    if len(configs) == 1:
        return [run(frames, roles, configs, switch_after=None)]
    return [run(frames, roles, configs, switch_after=j) for j in range(searched + 1)]


# files

def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def write_case(output, name, frames, roles, configs, alternatives):
    directory = output / name
    directory.mkdir(parents=True, exist_ok=True)
    for file_name in CASE_FILES:
        (directory / file_name).unlink(missing_ok=True)

    searched = roles.count(SEARCH)
    write_lines(directory / "info.hex", [len(frames), searched, len(alternatives)], 8)
    write_lines(directory / "frames.hex", [data for frame in frames for data, _, _ in frame_words(frame)], 16)
    write_lines(directory / "roles.hex", roles, 1)
    write_lines(directory / "config.hex", configs[0].words, 4)
    if len(alternatives) > 1:
        write_lines(directory / "config_b.hex", configs[1].words, 4)
    write_lines(directory / "expect.hex", [m.expect_word() for results, _ in alternatives for m in results], 32)
    write_lines(directory / "scores.hex", [score for m in alternatives[0][0] for score in m.scores], 6)


def summary(name, alternatives):
    measurements = [m for results, _ in alternatives for m in results]
    preds = [m.pred_x for m in measurements] + [m.pred_y for m in measurements]
    flags = [(m.edge_x, m.edge_y) for m in measurements]

    def directions(counter):
        return ("+" if counter.high else "") + ("-" if counter.low else "") or "none"

    predictor = [directions(engine.predictor_saturation) for _, engine in alternatives]
    controller = [directions(engine.controller_saturation) for _, engine in alternatives]
    return (f"{name:9s} alternatives {len(alternatives):2d}  pred x {min(m.pred_x for m in measurements):+d}.."
            f"{max(m.pred_x for m in measurements):+d}  y {min(m.pred_y for m in measurements):+d}.."
            f"{max(m.pred_y for m in measurements):+d}  |pred|=9 {sum(abs(p) == 9 for p in preds):2d}  "
            f"edge x {sum(x for x, _ in flags):2d} y {sum(y for _, y in flags):2d} of {len(flags):2d}  "
            f"sat16 predictor {','.join(sorted(set(predictor)))} controllers {','.join(sorted(set(controller)))}  "
            f"tied minima {sum(m.scores.count(m.min_score) > 1 for m in measurements):2d}  "
            f"fraction 128 {sum((m.meas_x & 0xFF) == 0x80 and not m.edge_x for m in measurements):2d}  "
            f"max score {max(max(m.scores) for m in measurements)}")


README_HEAD = """\
These files are generated by ``python3 tests/gen_cases.py`` from the repository root.

Test cases
==========

Each folder holds one case for the top-level testbench. The frames are synthetic granulation-like scenes, rendered at sub-pixel shifts by bilinear interpolation and quantized to 8 bits, or flat frames. The expectations come from the bit-exact model in ``model/chert_ct_model.py``. Every file is plain hex with one value per line, so ``$readmemh`` reads it into a fixed-size array.

.. list-table:: Files
   :header-rows: 1

   * - file
     - lines
     - content
   * - ``info.hex``
     - 3
     - 32-bit words: frame count N, searched frame count M, alternative count K
   * - ``frames.hex``
     - 800·N
     - 64-bit camera words, word ``w`` of line ``y`` of frame ``n`` at line ``800n + 10y + w``
   * - ``roles.hex``
     - N
     - 0 reference copy, 1 searched, 2 released
   * - ``config.hex``
     - 13
     - 16-bit ring registers ``CTRL`` to ``Y_A2`` (addresses 0x00 to 0x0C)
   * - ``config_b.hex``
     - 13
     - second configuration set, present only when K is above 1
   * - ``expect.hex``
     - K·M
     - 128-bit expectation for each searched frame, alternative ``j`` at lines ``jM`` to ``jM + M − 1``
   * - ``scores.hex``
     - 225·M
     - 24-bit scores of each searched frame of alternative 0, index ``15(dy + 7) + (dx + 7)``

Both resets are applied at the start and ``config.hex`` is applied before the first frame. ``CAPTURE`` is sent before every frame of role 0 while the camera is idle. A frame of role 2 is sent with ``TRACK`` cleared and changes nothing, and ``TRACK`` is set again after it. When K is M + 1, alternative ``j`` assumes that the first ``j`` searched frames use ``config.hex`` and the rest use ``config_b.hex``, so alternative 0 runs entirely on ``config_b.hex``.

.. list-table:: Expectation word
   :header-rows: 1

   * - bits
     - field
   * - 127:120
     - ``MIN_INDEX``
   * - 119:96
     - ``MIN_SCORE``
   * - 95:80
     - ``MEAS_X``, Q8.8
   * - 79:64
     - ``MEAS_Y``, Q8.8
   * - 63:56
     - ``PRED_X`` after the frame, signed
   * - 55:48
     - ``PRED_Y`` after the frame, signed
   * - 41
     - edge flag y
   * - 40
     - edge flag x
   * - 31:16
     - ``mir_tip``
   * - 15:0
     - ``mir_tilt``

The remaining bits are zero. ``sts_edge`` after a frame is the OR of bits 40 and 41.

.. list-table:: Cases
   :header-rows: 1

   * - case
     - N
     - M
     - K
     - content
"""


README_TAIL = """
Layout cases
------------

``antenna_strict/bad_gds.py`` is not a testbench case and is not written by ``gen_cases.py``: it
writes, at run time and outside the repository, a small GDS that the strict antenna check
(``tests/signoff/antenna_strict.sh``) must fail, from the kit's standard-cell layout where it lies.
Run it as ``$PYTHON_EXE tests/cases/antenna_strict/bad_gds.py OUT.gds`` and give ``OUT.gds`` to the
check as ``CHECK_GDS``.
"""


def write_readme(output, rows):
    lines = [README_HEAD]
    for name, frames, searched, alternatives in rows:
        lines.append(f"   * - ``{name}``\n     - {frames}\n     - {searched}\n     - {alternatives}\n"
                     f"     - {CASES[name][1]}\n")
    lines.append(README_TAIL)
    (output / "README.rst").write_text("".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", default=list(CASES))
    parser.add_argument("--output", type=Path, default=CASES_DIR)
    arguments = parser.parse_args()

    rows = []
    for name in CASES:
        if name not in arguments.cases:
            continue
        frames, roles, configs = CASES[name][0]()
        alternatives = expectations(frames, roles, configs)
        write_case(arguments.output, name, frames, roles, configs, alternatives)
        rows.append((name, len(frames), roles.count(SEARCH), len(alternatives)))
        print(summary(name, alternatives))

    if len(rows) == len(CASES):
        write_readme(arguments.output, rows)


if __name__ == "__main__":
    main()
