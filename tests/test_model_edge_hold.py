import importlib.util
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

REPO = Path(__file__).resolve().parent.parent
PATCHED = REPO / "build" / "eco_edge_hold" / "src" / "model"


def load(source, name):
    spec = importlib.util.spec_from_file_location(name, source)
    module = importlib.util.module_from_spec(spec)
    sys.modules[name] = module
    spec.loader.exec_module(module)
    return module


# make writes the patched copy, so a missing one fails the collection instead of skipping
if not (PATCHED / "chert_ct_model.py").is_file():
    pytest.fail(f"{PATCHED / 'chert_ct_model.py'} is missing: run make eco-edge-hold-sources first", pytrace=False)

model = load(PATCHED / "chert_ct_model.py", "chert_ct_model_edge_hold")
release = load(REPO / "model" / "chert_ct_model.py", "chert_ct_model_release_1_1")

TRACK, EDGE_HOLD = 1, 2
GAINS = dict(K_POS=0x3000, K_VEL=0x1000)
COEFFICIENTS = dict(X_B0=0x3000, X_B1=-0x2000, X_A1=0x4000,
                    Y_B0=0x2800, Y_B1=-0x1C00, Y_B2=0x0200, Y_A1=0x3800, Y_A2=0x0400)
FLAT, COPY = "flat", "copy"


def settings(module, ctrl):
    return module.Config().with_words(CTRL=ctrl, **GAINS, **COEFFICIENTS)


def texture(seed):
    return np.random.default_rng(seed).integers(0, 256, (80, 80), dtype=np.uint8)


def moved(frame, x, y):
    return np.roll(frame, (y, x), axis=(0, 1))


SCENE = texture(7)


def tracking(module, ctrl):
    engine = module.ChertCT()
    engine.apply(settings(module, ctrl))
    engine.command(capture=True)
    assert engine.claim(SCENE)[0] == "copied"
    return engine


def play(engine, steps):
    # a step (dx, dy) puts the exact match at that shift from the prediction, so +-7 flags the axis
    for step in steps:
        if step == COPY:
            engine.command(capture=True)
            frame = moved(SCENE, 1, -2)
        elif step == FLAT:
            frame = np.full((80, 80), 90, dtype=np.uint8)
        else:
            pred_x, pred_y = engine.pred
            frame = moved(SCENE, pred_x + step[0], pred_y + step[1])
        outcome, measurement = engine.claim(frame)
        assert outcome == ("copied" if step == COPY else "searched")
        yield measurement


def axis_state(engine, axis):
    predictor = engine.predictors[axis]
    controller = engine.controllers[axis]
    return (predictor.position, predictor.velocity,
            controller.x1, controller.x2, controller.y1, controller.y2)


def replay(measurements, axis, config, hold):
    # release 1.1's units on the engine's measurements, a held axis with zero gains and no controller step
    predictor = release.Predictor(release.SatCounter())
    controller = release.Biquad(release.SatCounter())
    command = 0
    expected = []
    for measurement in measurements:
        if axis == "X":
            meas, edge = measurement.meas_x, measurement.edge_x
        else:
            meas, edge = measurement.meas_y, measurement.edge_y
        if hold and edge:
            predictor.update(meas, 0, 0)
        else:
            predictor.update(meas, config["K_POS"], config["K_VEL"])
            command = controller.update(meas, config.axis_coefficients(axis))
        expected.append((predictor.pred, command))
    return expected


def outputs(measurements, axis):
    if axis == "X":
        return [(measurement.pred_x, measurement.mir_tip) for measurement in measurements]
    return [(measurement.pred_y, measurement.mir_tilt) for measurement in measurements]


# ctrl bits

@pytest.mark.parametrize("ctrl, track, edge_hold", [
    (0x0000, False, False), (0x0001, True, False), (0x0002, False, True), (0x0003, True, True),
    (0xFFFC, False, False), (0xFFFE, False, True),
])
def test_ctrl_bits(ctrl, track, edge_hold):
    config = model.Config().with_words(CTRL=ctrl)
    assert (config.track, config.edge_hold) == (track, edge_hold)


def packet(op, address=0, data=0, hop=0):
    return [hop, op, address, data >> 16 & 0xFF, data >> 8 & 0xFF, data & 0xFF, 0]


def read_ctrl(module, node):
    out, node = module.ring_packet(packet(module.OP_READ, 0x00), node)
    assert out[6] == module.OK
    out, node = module.ring_packet(packet(module.OP_FETCH), node)
    assert out[6] == module.OK
    return out[3] << 16 | out[4] << 8 | out[5], node


@pytest.mark.parametrize("value, patched, released", [
    (0xFFFF, 0x0003, 0x0001), (0xFFFE, 0x0002, 0x0000), (0x0001, 0x0001, 0x0001), (0xFFFC, 0x0000, 0x0000),
])
def test_ring_ctrl_keeps_two_bits(value, patched, released):
    for module, expected in ((model, patched), (release, released)):
        out, node = module.ring_packet(packet(module.OP_WRITE, 0x00, value), module.RingNode())
        assert out[6] == module.OK
        assert read_ctrl(module, node)[0] == expected


def test_apply_carries_edge_hold():
    node = model.RingNode()
    _, node = model.ring_packet(packet(model.OP_WRITE, 0x00, TRACK | EDGE_HOLD), node)
    _, node = model.ring_packet(packet(model.OP_WRITE, model.ADDR_APPLY, 1), node)
    assert node.transfer_busy
    assert node.holding.track and node.holding.edge_hold


def test_edge_hold_alone_does_not_track():
    engine = tracking(model, EDGE_HOLD)
    assert not engine.sts_tracking
    assert engine.claim(moved(SCENE, 7, 0))[0] == "released"
    assert engine.frame_count == 0


# predictor coast

@pytest.mark.parametrize("position, velocity, coasted, pred", [
    (0, 0, 0, 0),
    (500, 125, 625, 3),
    (-700, -300, -1000, -5),
    (32000, 1000, 32767, 9),
    (-32668, -500, -32768, -9),
])
def test_coast_takes_error_as_zero(position, velocity, coasted, pred):
    predictor = model.Predictor(model.SatCounter())
    predictor.position, predictor.velocity = position, velocity
    assert predictor.coast() == pred
    assert (predictor.position, predictor.velocity, predictor.pred) == (coasted, velocity, pred)


def test_coast_equals_update_with_zero_gains():
    rng = np.random.default_rng(11)
    edges = [-32768, -32767, -1, 0, 1, 32766, 32767]
    states = [(p, v) for p in edges for v in edges]
    states += [tuple(int(x) for x in rng.integers(-32768, 32768, 2)) for _ in range(300)]
    for position, velocity in states:
        coasted = model.Predictor(model.SatCounter())
        updated = release.Predictor(release.SatCounter())
        coasted.position = updated.position = position
        coasted.velocity = updated.velocity = velocity
        coasted.coast()
        updated.update(int(rng.integers(-32768, 32768)), 0, 0)
        assert (coasted.position, coasted.velocity, coasted.pred) == \
            (updated.position, updated.velocity, updated.pred), (position, velocity)


# flags that hold an axis

def test_fit_flags_zero_curvature():
    scores = [1000] * 225
    centre = model.score_index(2, -3)
    scores[centre] = 10
    scores[model.score_index(1, -3)] = 10
    scores[model.score_index(3, -3)] = 10
    scores[model.score_index(2, -4)] = 40
    scores[model.score_index(2, -2)] = 20
    _, _, fraction_x, fraction_y, edge_x, edge_y = model.fit(scores, centre)
    assert fraction_x == 0 and edge_x
    assert fraction_y == 64 and not edge_y


@pytest.mark.parametrize("axis, step", [("X", (7, 0)), ("X", (-7, 1)), ("Y", (0, -7)), ("Y", (-2, 7))])
def test_edge_holds_flagged_axis(axis, step):
    other = "Y" if axis == "X" else "X"
    engine = tracking(model, TRACK | EDGE_HOLD)
    first = next(play(engine, [(2, -1)]))
    assert not first.edge_x and not first.edge_y
    held = axis_state(engine, axis)
    command = engine.mir_tip if axis == "X" else engine.mir_tilt

    measurement = next(play(engine, [step]))

    assert (measurement.edge_x, measurement.edge_y) == (axis == "X", axis == "Y")
    position, velocity = held[:2]
    assert axis_state(engine, axis) == (model.sat16(position + velocity), velocity, *held[2:])
    assert (measurement.mir_tip if axis == "X" else measurement.mir_tilt) == command
    assert (engine.mir_tip if axis == "X" else engine.mir_tilt) == command
    config = settings(model, TRACK | EDGE_HOLD)
    assert outputs([first, measurement], other) == replay([first, measurement], other, config, hold=True)


def test_flat_frame_holds_both_axes():
    # every score is equal, so both curvatures are zero and the minimum is also the (-7, -7) corner. a search
    # never gives zero curvature inside the range, because the neighbour at the lower index would be the minimum.
    engine = tracking(model, TRACK | EDGE_HOLD)
    first = next(play(engine, [(3, 2)]))
    held = {axis: axis_state(engine, axis) for axis in "XY"}
    pred_x, pred_y = engine.pred

    measurement = next(play(engine, [FLAT]))

    assert measurement.min_index == 0 and measurement.edge_x and measurement.edge_y
    assert (measurement.meas_x, measurement.meas_y) == (256 * (pred_x - 7), 256 * (pred_y - 7))
    for axis in "XY":
        position, velocity = held[axis][:2]
        assert axis_state(engine, axis) == (model.sat16(position + velocity), velocity, *held[axis][2:])
    assert (measurement.mir_tip, measurement.mir_tilt) == (first.mir_tip, first.mir_tilt)


def test_hold_keeps_measurement_and_status():
    steps = [(2, -1), (7, 0)]
    patched = tracking(model, TRACK | EDGE_HOLD)
    released = tracking(release, TRACK)
    for ours, theirs in zip(play(patched, steps), play(released, steps)):
        for name in ("min_index", "min_score", "meas_x", "meas_y", "edge_x", "edge_y", "scores"):
            assert getattr(ours, name) == getattr(theirs, name), name

    assert patched.sts_edge and patched.sts_tracking
    for address in (0x10, 0x11, 0x12, 0x13, 0x14, 0x16, 0x17):
        assert patched.core_register(address) == released.core_register(address), hex(address)
    assert patched.core_register(0x15) != released.core_register(0x15)
    assert ours.mir_tip != theirs.mir_tip and ours.mir_tilt == theirs.mir_tilt


@pytest.mark.parametrize("hold", [True, False])
def test_sequence_follows_replay(hold):
    steps = [(2, -1), (7, 0), (7, 1), (-1, 2), (1, -7), (0, 7), (3, 2), FLAT, FLAT, (7, -7), (-2, 1), (0, 0)]
    ctrl = TRACK | (EDGE_HOLD if hold else 0)
    measurements = list(play(tracking(model, ctrl), steps))
    assert sum(m.edge_x for m in measurements) == 5 and sum(m.edge_y for m in measurements) == 5
    config = settings(model, ctrl)
    for axis in "XY":
        assert outputs(measurements, axis) == replay(measurements, axis, config, hold)


@pytest.mark.parametrize("position, velocity, limit, pred", [(32500, 700, 32767, 9), (-32500, -700, -32768, -9)])
def test_held_axis_saturates(position, velocity, limit, pred):
    engine = tracking(model, TRACK | EDGE_HOLD)
    for predictor in engine.predictors.values():
        predictor.position, predictor.velocity = position, velocity
        predictor.pred = pred

    for _ in play(engine, [FLAT, FLAT]):
        for predictor in engine.predictors.values():
            assert (predictor.position, predictor.velocity, predictor.pred) == (limit, velocity, pred)
    assert (engine.mir_tip, engine.mir_tilt) == (0, 0)


# edge hold clear

def test_clear_matches_release_1_1():
    steps = [(2, -1), (7, 0), (-3, 7), FLAT, (1, 1), COPY, (-7, -7), (4, -2), (0, 7), FLAT]
    patched = tracking(model, TRACK)
    released = tracking(release, TRACK)
    for ours, theirs in zip(play(patched, steps), play(released, steps)):
        if theirs is not None:
            assert ours.expect_word() == theirs.expect_word()
            assert ours.scores == theirs.scores
        for address in range(0x10, 0x18):
            assert patched.core_register(address) == released.core_register(address), hex(address)
        for axis in "XY":
            assert axis_state(patched, axis) == axis_state(released, axis)

    # the same steps with the bit set must give another result, or the steps held nothing
    held = [m.expect_word() for m in play(tracking(model, TRACK | EDGE_HOLD), steps) if m is not None]
    clear = [m.expect_word() for m in play(tracking(model, TRACK), steps) if m is not None]
    assert held != clear


def test_apply_takes_effect_at_next_search():
    engine = tracking(model, TRACK | EDGE_HOLD)
    before = next(play(engine, [(2, -1)]))
    held = next(play(engine, [FLAT]))
    assert (held.mir_tip, held.mir_tilt) == (before.mir_tip, before.mir_tilt)

    engine.apply(settings(model, TRACK))
    coasted = {axis: model.sat16(sum(axis_state(engine, axis)[:2])) for axis in "XY"}
    updated = next(play(engine, [FLAT]))
    assert updated.edge_x and updated.edge_y
    for axis in "XY":
        assert axis_state(engine, axis)[0] != coasted[axis]
    assert updated.mir_tip != held.mir_tip and updated.mir_tilt != held.mir_tilt


# copies and resets

def test_copy_zeroes_predictor_and_keeps_held_controllers():
    engine = tracking(model, TRACK | EDGE_HOLD)
    list(play(engine, [(2, -1), (7, 0), FLAT]))
    controllers = {axis: axis_state(engine, axis)[2:] for axis in "XY"}
    assert next(play(engine, [COPY])) is None
    assert engine.pred == (0, 0)
    for axis in "XY":
        assert axis_state(engine, axis) == (0, 0, *controllers[axis])


def test_core_reset_clears_edge_hold_until_apply():
    node = model.RingNode()
    _, node = model.ring_packet(packet(model.OP_WRITE, 0x00, TRACK | EDGE_HOLD), node)
    _, node = model.ring_packet(packet(model.OP_WRITE, model.ADDR_APPLY, 1), node)
    engine = model.ChertCT()
    engine.apply(node.holding)
    node.transfer_done()
    _, node = model.ring_packet(packet(model.OP_WRITE, 0x00, TRACK), node)

    engine.reset()
    assert not engine.config.edge_hold and not engine.config.track

    # the holding register is offered again unchanged, so the core takes the last applied bit and
    # never the CTRL written since
    engine.apply(node.holding)
    assert engine.config.edge_hold and engine.config.track
    assert read_ctrl(model, node)[0] == TRACK


def test_ring_reset_keeps_core_edge_hold():
    node = model.RingNode()
    _, node = model.ring_packet(packet(model.OP_WRITE, 0x00, TRACK | EDGE_HOLD), node)
    _, node = model.ring_packet(packet(model.OP_WRITE, model.ADDR_APPLY, 1), node)
    engine = tracking(model, TRACK)
    engine.apply(node.holding)

    node.reset()
    assert read_ctrl(model, node)[0] == 0x0000
    assert node.holding is None and not node.transfer_busy
    assert engine.config.edge_hold
    before = next(play(engine, [(2, -1)]))
    held = next(play(engine, [(7, 0)]))
    assert held.edge_x and held.mir_tip == before.mir_tip


# generated cases

def test_edge_hold_cases_are_current(tmp_path):
    subprocess.run([sys.executable, str(REPO / "eco" / "edge_hold" / "gen_cases.py"), "--model", str(PATCHED),
                    "--output", str(tmp_path)], check=True, capture_output=True)
    committed = REPO / "tests" / "cases" / "edge_hold"
    names = sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*") if path.is_file())
    assert names
    for name in names:
        assert (tmp_path / name).read_bytes() == (committed / name).read_bytes(), name
