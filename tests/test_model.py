import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

REPO = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPO / "model"))

from chert_ct_model import (  # noqa: E402
    BAD_ADDRESS, BAD_OP, BUSY, NO_RESULT, NOT_READY, OK, OP_FETCH, OP_NOP, OP_READ, OP_SCORE_READ, OP_WRITE,
    Biquad, ChertCT, Config, Measurement, Predictor, RingNode, SatCounter,
    compute_scores, first_minimum, fit, frame_words, receive_frames, ring_packet, rnd14, sat16, score_index,
)


# arithmetic

@pytest.mark.parametrize("value, expected", [
    (8191, 0), (8192, 1), (24576, 2),
    (-8192, 0), (-8193, -1), (-24576, -1), (-24577, -2), (-40960, -2),
])
def test_rnd14_rounds_halves_up(value, expected):
    assert rnd14(value) == expected


def test_sat16_limits():
    assert sat16(32767) == 32767
    assert sat16(32768) == 32767
    assert sat16(-32768) == -32768
    assert sat16(-32769) == -32768


def test_biquad_saturates_both_ways():
    counter = SatCounter()
    biquad = Biquad(counter)
    assert biquad.update(20000, (0x7FFF, 0, 0, 0, 0)) == 32767
    assert biquad.update(-20000, (0x7FFF, 0, 0, 0, 0)) == -32768
    assert (counter.high, counter.low) == (1, 1)


# minimum and fit

def test_first_minimum_takes_lowest_index():
    scores = [50] * 225
    scores[40] = 7
    scores[17] = 7
    scores[200] = 7
    assert first_minimum(scores) == 17


def test_fit_truncates_toward_zero():
    scores = [1000] * 225
    centre = score_index(2, -3)
    scores[centre] = 0
    scores[score_index(1, -3)] = 10
    scores[score_index(3, -3)] = 13
    scores[score_index(2, -4)] = 13
    scores[score_index(2, -2)] = 10

    mx, my, fraction_x, fraction_y, edge_x, edge_y = fit(scores, centre)

    # 128 * -3 / 23 is -16.7 and 128 * 3 / 23 is 16.7
    assert (mx, my) == (2, -3)
    assert (fraction_x, fraction_y) == (-16, 16)
    assert not edge_x and not edge_y


def test_fit_flags_search_edge():
    scores = [1000] * 225
    centre = score_index(7, 0)
    scores[centre] = 0
    scores[score_index(6, 0)] = 10
    _, _, fraction_x, fraction_y, edge_x, edge_y = fit(scores, centre)
    assert fraction_x == 0 and edge_x
    assert fraction_y == 0 and not edge_y


# scores

def test_score_single_pixel_by_hand():
    reference = np.full((48, 48), 2, dtype=np.uint8)
    reference[0, 0] = 100
    live = np.full((80, 80), 5, dtype=np.uint8)
    live[16 - 1 - 7, 16 + 2 - 7] = 200

    scores = compute_scores(reference, live, pred_x=2, pred_y=-1)

    # 2,303 pixels differ by 3, and R[0][0] differs by 95 except at (-7, -7), where it meets the 200
    assert scores[score_index(-7, -7)] == 2303 * 3 + 100
    assert set(scores[1:]) == {2303 * 3 + 95}
    assert first_minimum(scores) == 1


def test_scores_match_brute_force():
    rng = np.random.default_rng(5)
    reference = rng.integers(0, 256, (48, 48), dtype=np.uint8)
    live = rng.integers(0, 256, (80, 80), dtype=np.uint8)
    pred_x, pred_y = -9, 4

    scores = compute_scores(reference, live, pred_x, pred_y)

    for dx, dy in ((-7, -7), (0, 0), (7, 3), (-2, 7)):
        total = 0
        for r in range(48):
            for c in range(48):
                total += abs(int(reference[r][c]) - int(live[16 + r + pred_y + dy][16 + c + pred_x + dx]))
        assert scores[score_index(dx, dy)] == total


def test_largest_score():
    scores = compute_scores(np.full((48, 48), 255), np.zeros((80, 80)), 9, -9)
    assert set(scores) == {587520}


# predictor

@pytest.mark.parametrize("meas, expected", [
    (2560, 9), (-2560, -9), (2175, 8), (2176, 9), (-2432, -9), (-2433, -9), (-2176, -8), (-2177, -9),
])
def test_prediction_rounds_and_clamps(meas, expected):
    predictor = Predictor(SatCounter())
    assert predictor.update(meas, 0x4000, 0) == expected


def test_predictor_steps_by_hand():
    predictor = Predictor(SatCounter())
    predictor.update(1000, 0x2000, 0x0800)
    assert (predictor.position, predictor.velocity, predictor.pred) == (500, 125, 2)
    predictor.update(700, 0x2000, 0x0800)
    assert (predictor.position, predictor.velocity, predictor.pred) == (663, 134, 3)


# engine

def test_copy_clears_predictor_and_keeps_controllers():
    engine = ChertCT()
    engine.apply(Config((1, 0x4000, 0, 0x4000, 0, 0, 0x2000, 0, 0x4000, 0, 0, 0, 0)))
    frame = np.arange(6400, dtype=np.int64).reshape(80, 80) % 251
    engine.command(capture=True)
    assert engine.claim(frame.astype(np.uint8))[0] == "copied"

    shifted = np.roll(frame, 3, axis=1).astype(np.uint8)
    outcome, measurement = engine.claim(shifted)
    assert outcome == "searched"
    assert (measurement.min_index, measurement.min_score) == (score_index(3, 0), 0)
    assert measurement.pred_x == 3

    engine.command(capture=True)
    engine.claim(frame.astype(np.uint8))
    assert engine.pred == (0, 0)
    assert engine.controllers["X"].y1 == measurement.meas_x


def test_released_frame_changes_nothing():
    engine = ChertCT()
    engine.command(capture=True)
    engine.claim(np.zeros((80, 80), dtype=np.uint8))
    assert engine.claim(np.ones((80, 80), dtype=np.uint8))[0] == "released"
    assert engine.frame_count == 0


def test_expect_word_layout():
    measurement = Measurement(min_index=224, min_score=587520, meas_x=-1, meas_y=0x1234, pred_x=-9, pred_y=9,
                              edge_x=True, edge_y=False, mir_tip=-32768, mir_tilt=32767)
    assert f"{measurement.expect_word():032x}" == "e008f700ffff1234f709010080007fff"


# camera

def test_camera_stream_rules():
    frame = (np.arange(6400).reshape(80, 80) % 256).astype(np.uint8)
    words = frame_words(frame)
    assert words[0] == (0x0706050403020100, True, False)

    missing_eol = list(words)
    missing_eol[19] = (missing_eol[19][0], False, False)
    early_sof = words[:300] + words
    stray = [(1, False, True)] * 3

    assert len(receive_frames(words)[0]) == 1
    frames, dropped = receive_frames(stray + missing_eol + words[5:] + words)
    assert (len(frames), dropped) == (1, 1)
    assert np.array_equal(frames[0], frame)
    assert receive_frames(early_sof)[1] == 1
    assert len(receive_frames(early_sof)[0]) == 1


# ring node

def packet(op, address=0, data=0, hop=0):
    return [hop, op, address, data >> 16 & 0xFF, data >> 8 & 0xFF, data & 0xFF, 0]


def test_ring_register_access():
    node = RingNode()
    out, node = ring_packet(packet(OP_WRITE, 0x01, 0x1234), node)
    assert out == [0xFF, OP_WRITE, 0x01, 0, 0x12, 0x34, OK]
    out, node = ring_packet(packet(OP_READ, 0x01), node)
    assert out[6] == OK
    out, node = ring_packet(packet(OP_FETCH), node)
    assert out[3:] == [0, 0x12, 0x34, OK]
    out, node = ring_packet(packet(OP_FETCH), node)
    assert out[6] == NO_RESULT


def test_ring_errors_and_forwarding():
    node = RingNode()
    assert ring_packet(packet(OP_WRITE, 0x0E, 1), node)[0][6] == BAD_ADDRESS
    assert ring_packet(packet(OP_READ, 0x0F), node)[0][6] == BAD_ADDRESS
    assert ring_packet(packet(OP_SCORE_READ, 225), node)[0][6] == BAD_ADDRESS
    assert ring_packet(packet(0x04), node)[0][6] == BAD_OP
    assert ring_packet(packet(OP_NOP, hop=3), node)[0] == [2, OP_NOP, 0, 0, 0, 0, 0]


def test_ring_core_access_and_apply():
    node = RingNode()
    out, node = ring_packet(packet(OP_SCORE_READ, 224), node)
    assert out[6] == OK
    assert ring_packet(packet(OP_READ, 0x11), node)[0][6] == BUSY
    out, node = ring_packet(packet(OP_FETCH, data=0xABCDEF), node)
    assert out[3:] == [0xAB, 0xCD, 0xEF, NOT_READY]
    node.core_answer(OK, 587520)
    out, node = ring_packet(packet(OP_FETCH), node)
    assert out[3:] == [0x08, 0xF7, 0x00, OK]

    out, node = ring_packet(packet(OP_WRITE, 0x0F, 1), node)
    assert out[6] == OK and node.transfer_busy
    assert ring_packet(packet(OP_WRITE, 0x0F, 1), node)[0][6] == BUSY


# generated cases

def test_cases_are_current(tmp_path):
    subprocess.run([sys.executable, str(REPO / "tests" / "gen_cases.py"), "--output", str(tmp_path)],
                   check=True, capture_output=True)
    committed = REPO / "tests" / "cases"
    names = sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*") if path.is_file())
    assert names
    for name in names:
        assert (tmp_path / name).read_bytes() == (committed / name).read_bytes(), name
