import argparse
import importlib.util
import os
import sys
from pathlib import Path

import numpy as np

REPO = Path(__file__).resolve().parents[2]
CASES_DIR = REPO / "tests" / "cases" / "edge_hold"
MODEL_VARIABLE = "CHERT_CT_MODEL"
TRACK, EDGE_HOLD = 1, 2


def load(source, name):
    if not source.is_file():
        sys.exit(f"gen_cases: {source} is missing")
    spec = importlib.util.spec_from_file_location(name, source)
    module = importlib.util.module_from_spec(spec)
    sys.modules[name] = module
    spec.loader.exec_module(module)
    return module


parser = argparse.ArgumentParser()
parser.add_argument("cases", nargs="*")
parser.add_argument("--model", type=Path, default=os.environ.get(MODEL_VARIABLE),
                    help=f"folder of the release 1.2 chert_ct_model.py (default ${MODEL_VARIABLE})")
parser.add_argument("--output", type=Path, default=CASES_DIR)
arguments = parser.parse_args()
if arguments.model is None:
    parser.error(f"give --model or set {MODEL_VARIABLE}")

# the release 1.2 model goes in under the plain name first, so that tests/gen_cases.py, which puts
# model/ at the front of the path, still picks it up from the module cache
model = load(arguments.model / "chert_ct_model.py", "chert_ct_model")
release = load(REPO / "model" / "chert_ct_model.py", "chert_ct_model_release_1_1")
base = load(REPO / "tests" / "gen_cases.py", "release_gen_cases")

if base.ChertCT is not model.ChertCT:
    sys.exit("gen_cases: tests/gen_cases.py did not take the model given with --model")

COPY, SEARCH, RELEASE = base.COPY, base.SEARCH, base.RELEASE
PI_X = (0x3000, -0x2000, 0, 0x4000, 0)
LAG_Y = (0x2800, -0x1C00, 0x0200, 0x3800, 0x0400)
SCENE = 101


def hold_config(hold=True, **settings):
    settings.setdefault("x", PI_X)
    settings.setdefault("y", LAG_Y)
    return base.config(track=TRACK | (EDGE_HOLD if hold else 0), **settings)


# streaky frames, constant along one axis, so that one axis is flagged at any prediction

def rows_frame(frame):
    means = np.asarray(frame, dtype=np.int64).mean(axis=1).round().astype(np.uint8)
    return np.repeat(means[:, None], base.FRAME_SIZE, axis=1)


def columns_frame(frame):
    means = np.asarray(frame, dtype=np.int64).mean(axis=0).round().astype(np.uint8)
    return np.repeat(means[None, :], base.FRAME_SIZE, axis=0)


# cases, each with its flags per searched frame: - none, x, y, b both, X x or both, Y y or both

X_EDGE = [(1.3, -0.8), (9.6, 0.4), (10.2, -0.5), (9.1, 1.2), (1.8, 0.6)]
Y_EDGE = [(-0.9, 1.1), (0.4, 9.7), (-0.6, 10.3), (1.1, -9.4), (0.3, 0.8)]
BOTH_EDGES = [(0.8, 1.2), (9.8, -9.9), (-10.1, 9.6), (0.5, 0.4)]
FLAT_VALUES = (0, 128, 255)


def case_x_edge():
    frames = base.textured(SCENE, [(0, 0)] + X_EDGE)
    return frames, [COPY] + [SEARCH] * 5, [hold_config()], "-xxx-"


def case_y_edge():
    frames = base.textured(SCENE, [(0, 0)] + Y_EDGE)
    return frames, [COPY] + [SEARCH] * 5, [hold_config()], "-yyy-"


def case_both_edges():
    frames = base.textured(SCENE, [(0, 0)] + BOTH_EDGES)
    return frames, [COPY] + [SEARCH] * 4, [hold_config()], "-bb-"


def case_flat():
    textured = base.textured(SCENE, [(0, 0), (1.4, -1.1), (0.9, 0.7)])
    frames = textured[:2] + [base.flat_frame(value) for value in FLAT_VALUES] + textured[2:]
    return frames, [COPY] + [SEARCH] * 5, [hold_config()], "-bbb-"


def case_run():
    # a steady drift, hidden by two flat frames and then two frames beyond the x range
    drift = [(1.2 * n, -0.9 * n) for n in range(11)]
    frames = base.textured(SCENE, drift[:4])
    frames += [base.flat_frame(90), base.flat_frame(160)]
    frames += base.textured(SCENE, [(drift[6][0] + 10.5, drift[6][1]), (drift[7][0] + 10.5, drift[7][1])])
    frames += base.textured(SCENE, drift[8:11])
    settings = dict(k_pos=0x3000, k_vel=0x1800)
    return frames, [COPY] + [SEARCH] * 10, [hold_config(**settings)], "---bbxx---"


def case_saturate():
    # a negative position gain and the largest velocity gain build a velocity of about 28 pixels per
    # frame, so the coasted position reaches the limit within five flat frames
    frames = base.textured(SCENE, [(0, 0), (6.0, -6.0), (6.0, -6.0), (14.0, -14.0)])
    frames += [base.flat_frame(value) for value in (40, 200, 0, 255, 120, 70)]
    frames += base.textured(SCENE, [(14.0, -14.0)])
    settings = dict(k_pos=-0x8000, k_vel=0x7FFF)
    return frames, [COPY] + [SEARCH] * 10, [hold_config(**settings)], "---bbbbbb-"


def case_clear():
    frames = base.textured(SCENE, [(0, 0)] + X_EDGE[:4] + Y_EDGE[:4] + BOTH_EDGES[:3])
    frames += [base.flat_frame(value) for value in FLAT_VALUES]
    return frames, [COPY] + [SEARCH] * 14, [hold_config(hold=False)], "-x--xy-b-ybbbb"


def case_capture():
    positions = [(0, 0), (1.1, -0.7), (2.0, -1.3), (12.4, -1.8), (2.9, -2.0), (13.1, -2.4), (3.0, -2.0),
                 (13.6, -2.6), (3.7, -2.9)]
    frames = base.textured(SCENE, positions)
    roles = [COPY, SEARCH, SEARCH, SEARCH, RELEASE, SEARCH, COPY, SEARCH, SEARCH]
    return frames, roles, [hold_config()], "--xxx-"


def case_apply():
    textured = base.textured(SCENE, [(0, 0), (1.6, -2.2), (-2.1, 1.4), (3.3, 0.8)])
    frames = [textured[0], rows_frame(textured[1]), base.flat_frame(70), columns_frame(textured[2]),
              rows_frame(textured[3]), columns_frame(textured[1]), base.flat_frame(180)]
    return frames, [COPY] + [SEARCH] * 6, [hold_config(hold=False), hold_config()], "XbYXYb"


CASES = {
    "x_edge": (case_x_edge, "x beyond the search range and y inside, so that x alone is held"),
    "y_edge": (case_y_edge, "y beyond the search range and x inside, so that y alone is held"),
    "both_edges": (case_both_edges, "both axes beyond the search range"),
    "flat": (case_flat, "flat live frames, every score equal, so that both axes are flagged"),
    "run": (case_run, "a drift hidden by four held frames in a row, then recovery at the coasted position"),
    "saturate": (case_saturate, "extreme gains, then held frames that coast the position into the sat16 limit"),
    "clear": (case_clear, "frames of x_edge, y_edge, both_edges and flat with EDGE_HOLD clear"),
    "capture": (case_capture, "a released frame and a reference copy between held frames"),
    "apply": (case_apply, "frames constant along x, along y or along both, so that the flags do not depend on the "
                          "prediction, with EDGE_HOLD set before any one of them"),
}


# expectations

def run(module, frames, roles, configs, switch_after):
    engine = module.ChertCT()
    engine.apply(module.Config(configs[0].words))
    results = []
    coast_limits = 0
    for frame, role in zip(frames, roles):
        if len(results) == switch_after:
            engine.apply(module.Config(configs[-1].words))
        if role == COPY:
            engine.command(capture=True)
        elif role == RELEASE:
            engine.apply(engine.config.with_words(CTRL=engine.config.words[0] & ~TRACK))

        before = {axis: (unit.position, unit.velocity) for axis, unit in engine.predictors.items()}
        outcome, measurement = engine.claim(frame)
        if outcome != ("copied", "searched", "released")[role]:
            raise RuntimeError(f"frame claimed as {outcome}, role {role}")

        if role == RELEASE:
            engine.apply(engine.config.with_words(CTRL=engine.config.words[0] | TRACK))
        if measurement is not None:
            results.append(measurement)
            held = {"X": measurement.edge_x, "Y": measurement.edge_y}
            for axis, (position, velocity) in before.items():
                if engine.config.words[0] & EDGE_HOLD and held[axis] and not -32768 <= position + velocity <= 32767:
                    coast_limits += 1
    return results, engine, coast_limits


def expectations(module, frames, roles, configs):
    if len(configs) == 1:
        return [run(module, frames, roles, configs, None)]
    return [run(module, frames, roles, configs, j) for j in range(roles.count(SEARCH) + 1)]


def flag_errors(pattern, results):
    allowed = {"-": ("--",), "x": ("x-",), "y": ("-y",), "b": ("xy",), "X": ("x-", "xy"), "Y": ("-y", "xy")}
    flags = [("x" if m.edge_x else "-") + ("y" if m.edge_y else "-") for m in results]
    if len(flags) != len(pattern):
        return f"{len(flags)} searched frames, {len(pattern)} expected"
    wrong = [f"frame {n} {flag}" for n, (flag, want) in enumerate(zip(flags, pattern)) if flag not in allowed[want]]
    return ", ".join(wrong)


def words(alternatives):
    return [m.expect_word() for results, _, _ in alternatives for m in results]


def check_case(name, frames, roles, configs, pattern, alternatives):
    problems = []
    for j, (results, _, _) in enumerate(alternatives):
        wrong = flag_errors(pattern, results)
        if wrong:
            problems.append(f"alternative {j} flags differ from {pattern}: {wrong}")

    # the bench tells the alternatives apart by their mirror commands alone
    commands = [[(m.mir_tip, m.mir_tilt) for m in results] for results, _, _ in alternatives]
    for j in range(len(commands)):
        for other in range(j + 1, len(commands)):
            if commands[j] == commands[other]:
                problems.append(f"alternatives {j} and {other} give the same mirror commands")

    released = expectations(release, frames, roles, configs)
    holding = any(config.words[0] & EDGE_HOLD for config in configs)
    if holding and words(alternatives) == words(released):
        problems.append("the expectations equal release 1.1's, so no axis is ever held")
    if not holding:
        if words(alternatives) != words(released):
            problems.append("with EDGE_HOLD clear the expectations differ from release 1.1's")
        held = [config.with_words(CTRL=config.words[0] | EDGE_HOLD) for config in configs]
        if words(expectations(model, frames, roles, held)) == words(alternatives):
            problems.append("the same frames with EDGE_HOLD set give the same expectations")
    if name == "saturate" and alternatives[0][2] == 0:
        problems.append("no held axis coasts into the sat16 limit")
    if problems:
        sys.exit(f"gen_cases: case {name}: " + "; ".join(problems))


# files

README_HEAD = """\
These files are generated by ``python3 eco/edge_hold/gen_cases.py --model DIR`` from the repository root, where
``DIR`` holds ``chert_ct_model.py`` of release 1.2 (``model/`` with ``eco/edge_hold/model.patch`` applied). The
variable ``CHERT_CT_MODEL`` may name the folder instead.

Edge-hold cases
===============

Each folder holds one case of the ``EDGE_HOLD`` bit (``CTRL`` bit 1) for the top-level testbench, in the file format
of ``tests/cases/README.rst``. The expectations come from the release 1.2 model. ``CTRL`` in ``config.hex`` is
``0x0003`` unless the case says otherwise, so every flagged axis is held. A frame of role 2 is sent with ``TRACK``
cleared and ``EDGE_HOLD`` kept, and ``TRACK`` is set again after it.

The generator stops with an error when a case does not show what it is made for. The flags of every searched frame
must be those listed below, a case with ``EDGE_HOLD`` set must give expectations that differ from those of the
release 1.1 model, and the ``clear`` case must give exactly the expectations of the release 1.1 model. The
alternatives of ``apply`` must differ pairwise in their mirror commands, and in ``saturate`` a held axis must coast
into the ``sat16`` limit.

.. list-table:: Cases
   :header-rows: 1

   * - case
     - N
     - M
     - K
     - flags
     - content
"""

README_TAIL = """
The flags column gives the edge flags of each searched frame in order: ``-`` none, ``x`` x only, ``y`` y only, ``b``
both, and for ``apply``, whose predictions depend on where ``EDGE_HOLD`` changes, ``X`` or ``Y`` for that axis with
or without the other. ``apply`` has ``CTRL`` ``0x0001`` in ``config.hex`` and ``0x0003`` in ``config_b.hex``.

Runs
----

The testbench plays the cases inside the twelve runs of release 1.1. Each of the runs below first does its release
1.1 body unchanged and then one part after another, with both resets before each part as between the cases of
``cases_a``. A part prints ``part NAME`` when it starts and its count of errors when it ends, and the message of
each of its error lines begins with its name. The ``ring`` run also expects ``CTRL`` to read back ``0x0002`` and
``0x0003`` after writes of ``0xFFFE`` and ``0xFFFF``.

.. list-table:: Parts
   :header-rows: 1

   * - run
     - part
     - case
     - content
   * - ``apply``
     - ``hold_apply``
     - ``apply``
     - one ``APPLY`` of ``config_b.hex`` near the end of a random searched frame, judged by the alternatives, then
       ``EDGE_HOLD`` toggled once in each of 32 frames, the ``APPLY`` moving 6 cycles later every second frame
       across the start of the predictor update
   * - ``reset``
     - ``hold_ring_reset``
     - ``apply``
     - a ring reset with ``EDGE_HOLD`` applied, after which the core keeps the bit until the next ``APPLY``
   * - ``reset_apply``
     - ``hold_core_reset``
     - ``apply``
     - a core reset with ``EDGE_HOLD`` applied and ``CTRL`` since written as ``0x0001`` without ``APPLY``, after
       which the core restarts with the applied set, and one ``APPLY`` then takes ``CTRL`` as written
   * - ``cases_a``
     - ``hold_x_edge``, ``hold_y_edge``, ``hold_both_edges``, ``hold_saturate``
     - the part's name without ``hold_``
     - the case's frames, with the registers read after every searched frame
   * - ``cases_b``
     - ``hold_flat``, ``hold_run``, ``hold_clear``, ``hold_capture``
     - the part's name without ``hold_``
     - as in ``cases_a``
"""


def write_readme(output, rows):
    lines = [README_HEAD]
    for name, frames, searched, alternative_count, pattern in rows:
        lines.append(f"   * - ``{name}``\n     - {frames}\n     - {searched}\n     - {alternative_count}\n"
                     f"     - ``{pattern}``\n     - {CASES[name][1]}\n")
    lines.append(README_TAIL)
    (output / "README.rst").write_text("".join(lines))


def main():
    names = arguments.cases or list(CASES)
    unknown = sorted(set(names) - set(CASES))
    if unknown:
        sys.exit(f"gen_cases: unknown cases {', '.join(unknown)}")

    rows = []
    for name in CASES:
        if name not in names:
            continue
        frames, roles, configs, pattern = CASES[name][0]()
        alternatives = expectations(model, frames, roles, configs)
        check_case(name, frames, roles, configs, pattern, alternatives)
        base.write_case(arguments.output, name, frames, roles, configs, [a[:2] for a in alternatives])
        rows.append((name, len(frames), roles.count(SEARCH), len(alternatives), pattern))
        print(base.summary(name, [a[:2] for a in alternatives]))

    if len(rows) == len(CASES):
        write_readme(arguments.output, rows)


if __name__ == "__main__":
    main()
