from dataclasses import dataclass, field

import numpy as np

FRAME_SIZE = 80
WORDS_PER_LINE = 10
REF_SIZE = 48
REF_ORIGIN = 16
SEARCH_RANGE = 7
SHIFTS = 2 * SEARCH_RANGE + 1
SCORE_COUNT = SHIFTS * SHIFTS
PRED_LIMIT = 9

CONFIG_NAMES = (
    "CTRL", "K_POS", "K_VEL",
    "X_B0", "X_B1", "X_B2", "X_A1", "X_A2",
    "Y_B0", "Y_B1", "Y_B2", "Y_A1", "Y_A2",
)
CONFIG_DEFAULTS = (
    0x0000, 0x2000, 0x0800,
    0x4000, 0, 0, 0, 0,
    0x4000, 0, 0, 0, 0,
)

ADDR_XFER = 0x0E
ADDR_APPLY = 0x0F
CORE_READ_ADDRS = range(0x10, 0x18)
ADDR_COMMAND = 0x18

OP_NOP = 0x00
OP_WRITE = 0x01
OP_READ = 0x02
OP_FETCH = 0x03
OP_SCORE_READ = 0x06

OK = 0x01
BUSY = 0x02
NOT_READY = 0x03
NO_RESULT = 0x04
BAD_ADDRESS = 0x05
BAD_OP = 0x06
CORE_RESET = 0x07
CORE_BUSY = 0x08


# fixed-point helpers

def sat16(value):
    return max(-32768, min(32767, value))


def rnd14(value):
    return (value + 8192) >> 14


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator < 0) == (denominator < 0) else -quotient


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


class SatCounter:
    def __init__(self):
        self.high = 0
        self.low = 0

    def __call__(self, value):
        if value > 32767:
            self.high += 1
        elif value < -32768:
            self.low += 1
        return sat16(value)


# configuration set

class Config:
    def __init__(self, words=CONFIG_DEFAULTS):
        self.words = tuple(word & 0xFFFF for word in words)
        if len(self.words) != len(CONFIG_NAMES):
            raise ValueError("a configuration set has 13 words")

    def __getitem__(self, name):
        return to_signed16(self.words[CONFIG_NAMES.index(name)])

    @property
    def track(self):
        return bool(self.words[0] & 1)

    def axis_coefficients(self, axis):
        return tuple(self[f"{axis}_{name}"] for name in ("B0", "B1", "B2", "A1", "A2"))

    def with_words(self, **changes):
        words = list(self.words)
        for name, value in changes.items():
            words[CONFIG_NAMES.index(name)] = value & 0xFFFF
        return Config(words)


# correlation and fit

def score_index(dx, dy):
    return SHIFTS * (dy + SEARCH_RANGE) + (dx + SEARCH_RANGE)


def compute_scores(reference, live, pred_x, pred_y):
    reference = np.asarray(reference, dtype=np.int64)
    live = np.asarray(live, dtype=np.int64)
    scores = np.zeros(SCORE_COUNT, dtype=np.int64)
    for dy in range(-SEARCH_RANGE, SEARCH_RANGE + 1):
        for dx in range(-SEARCH_RANGE, SEARCH_RANGE + 1):
            row = REF_ORIGIN + pred_y + dy
            column = REF_ORIGIN + pred_x + dx
            window = live[row:row + REF_SIZE, column:column + REF_SIZE]
            scores[score_index(dx, dy)] = np.abs(reference - window).sum()
    return [int(score) for score in scores]


def first_minimum(scores):
    best = 0
    for index, score in enumerate(scores):
        if score < scores[best]:
            best = index
    return best


def fit(scores, min_index):
    mx = min_index % SHIFTS - SEARCH_RANGE
    my = min_index // SHIFTS - SEARCH_RANGE
    centre = scores[min_index]

    def fraction(offset, before, after):
        if abs(offset) == SEARCH_RANGE:
            return 0, True
        curvature = scores[before] + scores[after] - 2 * centre
        if curvature == 0:
            return 0, True
        return trunc_div(128 * (scores[before] - scores[after]), curvature), False

    fraction_x, edge_x = fraction(mx, min_index - 1, min_index + 1)
    fraction_y, edge_y = fraction(my, min_index - SHIFTS, min_index + SHIFTS)
    return mx, my, fraction_x, fraction_y, edge_x, edge_y


# predictor and controllers

class Predictor:
    def __init__(self, saturation):
        self.saturation = saturation
        self.clear()

    def clear(self):
        self.position = 0
        self.velocity = 0
        self.pred = 0

    def update(self, meas, k_pos, k_vel):
        sat = self.saturation
        prior = sat(self.position + self.velocity)
        error = sat(meas - prior)
        self.position = sat(prior + rnd14(k_pos * error))
        self.velocity = sat(self.velocity + rnd14(k_vel * error))
        following = sat(self.position + self.velocity)
        self.pred = min(PRED_LIMIT, max(-PRED_LIMIT, (following + 128) >> 8))
        return self.pred


class Biquad:
    def __init__(self, saturation):
        self.saturation = saturation
        self.clear()

    def clear(self):
        self.x1 = self.x2 = self.y1 = self.y2 = 0

    def update(self, meas, coefficients):
        b0, b1, b2, a1, a2 = coefficients
        total = (rnd14(b0 * meas) + rnd14(b1 * self.x1) + rnd14(b2 * self.x2)
                 + rnd14(a1 * self.y1) + rnd14(a2 * self.y2))
        output = self.saturation(total)
        self.x2, self.x1 = self.x1, meas
        self.y2, self.y1 = self.y1, output
        return output


# engine

@dataclass
class Measurement:
    min_index: int
    min_score: int
    meas_x: int
    meas_y: int
    pred_x: int
    pred_y: int
    edge_x: bool
    edge_y: bool
    mir_tip: int
    mir_tilt: int
    scores: list = field(default_factory=list)

    def expect_word(self):
        word = (self.min_index & 0xFF) << 120
        word |= (self.min_score & 0xFFFFFF) << 96
        word |= (self.meas_x & 0xFFFF) << 80
        word |= (self.meas_y & 0xFFFF) << 64
        word |= (self.pred_x & 0xFF) << 56
        word |= (self.pred_y & 0xFF) << 48
        word |= int(self.edge_y) << 41
        word |= int(self.edge_x) << 40
        word |= (self.mir_tip & 0xFFFF) << 16
        word |= self.mir_tilt & 0xFFFF
        return word


class ChertCT:
    def __init__(self):
        self.predictor_saturation = SatCounter()
        self.controller_saturation = SatCounter()
        self.predictors = {axis: Predictor(self.predictor_saturation) for axis in "XY"}
        self.controllers = {axis: Biquad(self.controller_saturation) for axis in "XY"}
        self.reset()

    def reset(self):
        self.config = Config()
        self.reference = None
        self.capture_pending = False
        for unit in (*self.predictors.values(), *self.controllers.values()):
            unit.clear()
        self.mir_tip = 0
        self.mir_tilt = 0
        self.sts_edge = False
        self.sts_error = False
        self.meas_x = 0
        self.meas_y = 0
        self.min_index = 0
        self.min_score = 0
        self.frame_count = 0
        self.drop_count = 0
        self.scores = [0] * SCORE_COUNT

    # commands and status

    def apply(self, config):
        self.config = config

    def command(self, capture=False, clear_error=False):
        if capture:
            self.capture_pending = True
        if clear_error:
            self.sts_error = False

    def record_drops(self, count):
        self.drop_count = (self.drop_count + count) & 0xFFFF
        if count:
            self.sts_error = True

    @property
    def sts_ref_valid(self):
        return self.reference is not None

    @property
    def sts_tracking(self):
        return self.config.track and self.sts_ref_valid

    @property
    def pred(self):
        return self.predictors["X"].pred, self.predictors["Y"].pred

    def core_register(self, address):
        pred_x, pred_y = self.pred
        values = {
            0x10: (int(self.sts_ref_valid) | int(self.sts_tracking) << 1 | int(self.sts_edge) << 2
                   | int(self.sts_error) << 3 | int(self.capture_pending) << 4),
            0x11: self.frame_count,
            0x12: self.drop_count,
            0x13: self.meas_x & 0xFFFF,
            0x14: self.meas_y & 0xFFFF,
            0x15: (pred_y & 0xFF) << 8 | (pred_x & 0xFF),
            0x16: self.min_index,
            0x17: self.min_score,
        }
        return values[address]

    # frame claims

    def claim(self, frame):
        frame = np.asarray(frame, dtype=np.uint8)
        if frame.shape != (FRAME_SIZE, FRAME_SIZE):
            raise ValueError("a frame is 80 by 80 pixels")
        if self.capture_pending:
            self.copy_reference(frame)
            return "copied", None
        if self.sts_tracking:
            return "searched", self.search(frame)
        return "released", None

    def copy_reference(self, frame):
        self.capture_pending = False
        self.reference = frame[REF_ORIGIN:REF_ORIGIN + REF_SIZE, REF_ORIGIN:REF_ORIGIN + REF_SIZE].copy()
        for predictor in self.predictors.values():
            predictor.clear()

    def search(self, frame):
        pred_x, pred_y = self.pred
        self.scores = compute_scores(self.reference, frame, pred_x, pred_y)
        self.min_index = first_minimum(self.scores)
        self.min_score = self.scores[self.min_index]
        mx, my, fraction_x, fraction_y, edge_x, edge_y = fit(self.scores, self.min_index)
        self.meas_x = 256 * (pred_x + mx) + fraction_x
        self.meas_y = 256 * (pred_y + my) + fraction_y

        config = self.config
        self.predictors["X"].update(self.meas_x, config["K_POS"], config["K_VEL"])
        self.predictors["Y"].update(self.meas_y, config["K_POS"], config["K_VEL"])
        self.mir_tip = self.controllers["X"].update(self.meas_x, config.axis_coefficients("X"))
        self.mir_tilt = self.controllers["Y"].update(self.meas_y, config.axis_coefficients("Y"))

        self.sts_edge = edge_x or edge_y
        self.frame_count = (self.frame_count + 1) & 0xFFFF
        next_x, next_y = self.pred
        return Measurement(
            min_index=self.min_index, min_score=self.min_score,
            meas_x=self.meas_x, meas_y=self.meas_y,
            pred_x=next_x, pred_y=next_y,
            edge_x=edge_x, edge_y=edge_y,
            mir_tip=self.mir_tip, mir_tilt=self.mir_tilt,
            scores=list(self.scores),
        )


# camera stream

def frame_words(frame):
    frame = np.asarray(frame, dtype=np.uint8)
    words = []
    for y in range(FRAME_SIZE):
        for w in range(WORDS_PER_LINE):
            pixels = frame[y, 8 * w:8 * w + 8]
            data = int.from_bytes(pixels.tobytes(), "little")
            words.append((data, y == 0 and w == 0, w == WORDS_PER_LINE - 1))
    return words


def receive_frames(words):
    frames = []
    dropped = 0
    position = None
    pixels = np.zeros((FRAME_SIZE, FRAME_SIZE), dtype=np.uint8)

    # a sof inside a frame drops it and starts a new frame on the same word, whose eol is then checked too
    for data, sof, eol in words:
        if sof:
            if position is not None:
                dropped += 1
            position = 0
        elif position is None:
            continue

        y, w = divmod(position, WORDS_PER_LINE)
        if eol != (w == WORDS_PER_LINE - 1):
            dropped += 1
            position = None
            continue

        pixels[y, 8 * w:8 * w + 8] = np.frombuffer(int(data).to_bytes(8, "little"), dtype=np.uint8)
        position += 1
        if position == FRAME_SIZE * WORDS_PER_LINE:
            frames.append(pixels.copy())
            position = None

    return frames, dropped


# register ring node

class RingNode:
    def __init__(self):
        self.reset()

    def reset(self):
        self.registers = list(CONFIG_DEFAULTS)
        self.result = None
        self.outstanding = None
        self.transfer_busy = False
        self.holding = None

    def copy(self):
        other = RingNode()
        other.registers = list(self.registers)
        other.result = self.result
        other.outstanding = self.outstanding
        other.transfer_busy = self.transfer_busy
        other.holding = self.holding
        return other

    def core_answer(self, status, data=0):
        self.outstanding = None
        self.result = (status, data if status == OK else 0)

    def transfer_done(self):
        self.transfer_busy = False

    def ring_register(self, address):
        if address < len(self.registers):
            return self.registers[address]
        return int(self.transfer_busy)

    def send_to_core(self, access):
        if self.outstanding is not None or self.result is not None:
            return BUSY
        self.outstanding = access
        return OK

    def write(self, address, value):
        if address == 0:
            self.registers[0] = value & 1
            return OK
        if address < len(self.registers):
            self.registers[address] = value
            return OK
        if address == ADDR_APPLY:
            if not value & 1:
                return OK
            if self.transfer_busy:
                return BUSY
            self.holding = Config(self.registers)
            self.transfer_busy = True
            return OK
        if address == ADDR_COMMAND:
            return self.send_to_core(("write", address, value))
        return BAD_ADDRESS

    def read(self, address):
        ring_readable = address < len(self.registers) or address == ADDR_XFER
        if not ring_readable and address not in CORE_READ_ADDRS:
            return BAD_ADDRESS

        # a ring register read also fills the single holder, so it waits for the holder like a core access
        if self.outstanding is not None or self.result is not None:
            return BUSY
        if ring_readable:
            self.result = (OK, self.ring_register(address))
            return OK
        return self.send_to_core(("read", address, 0))


def ring_packet(packet, node):
    hop, op, address, d2, d1, d0, status = (byte & 0xFF for byte in packet)
    node = node.copy()
    outgoing = [(hop - 1) & 0xFF, op, address, d2, d1, d0, status]
    if hop != 0:
        return outgoing, node

    if op == OP_NOP:
        status = OK
    elif op == OP_WRITE:
        status = node.write(address, d1 << 8 | d0)
    elif op == OP_READ:
        status = node.read(address)
    elif op == OP_SCORE_READ:
        status = BAD_ADDRESS if address >= SCORE_COUNT else node.send_to_core(("score", address, 0))
    elif op == OP_FETCH:
        if node.result is not None:
            status, data = node.result
            outgoing[3:6] = [data >> 16 & 0xFF, data >> 8 & 0xFF, data & 0xFF]
            node.result = None
        else:
            status = NOT_READY if node.outstanding is not None else NO_RESULT
    else:
        status = BAD_OP

    outgoing[6] = status
    return outgoing, node
