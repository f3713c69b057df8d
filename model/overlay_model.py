#!/usr/bin/env python3
# ==============================================================================
# overlay_model.py   Bit-exact reference model of overlay_engine
# ==============================================================================

import random
import sys
from fractions import Fraction

ROWS = 64
PIXELS = 64
BEATS = 512
BANK_WORDS = 256

WINDOW_MIN = 1
WINDOW_MAX = 12
START_MIN = 12
START_LIMIT = 52
LANES_MIN = 24
LANES_MAX = 40

# Register map
CONTROL = 0x00
WINDOW = 0x04
SEARCH_START = 0x08
STATUS = 0x0C
TARGETS = 0x10
DROPS = 0x14
CONFIG = 0x18

OKAY = 0
SLVERR = 2
DECERR = 3

FLUSH = 0x1
CLEAR = 0x2

# STATUS fields
BUSY = 1 << 0
OPEN = 1 << 1
INPUT_EMPTY = 1 << 2
STICKY_BACKPRESSURE = 1 << 3
STICKY_DROPPED = 1 << 4
STICKY_MISSING = 1 << 5
STICKY_FIT = 1 << 6
STICKY_STRAY = 1 << 7

# CONTROL.CLEAR also zeroes TARGETS and DROPS, so that a target emitted as
# CLEAR acts is either counted after it or cleared with it.
CLEAR_ZEROES_COUNTERS = True

# DROPS holds at this value from register-map revision 1.3. TARGETS wraps,
# because the sequence number is its low byte.
DROPS_MAX = 0xFFFF

PASS0_OPEN = "pass0_open"
PASS0_CLOSED = "pass0_closed"
PASS180_OPEN = "pass180_open"


# ------------------------------------------------------------------------------
# Correlation and fit
# ------------------------------------------------------------------------------

def lane_scores(image, start, window, lanes):
    scores = []
    for lane in range(lanes):
        candidate = start + lane
        total = 0
        for row in image:
            for tap in range(1, window + 1):
                total += row[candidate + tap] * row[candidate - tap]
        scores.append(total)
    return scores


def peak_lane(scores):
    best = 0
    for lane, score in enumerate(scores):
        if score > scores[best]:
            best = lane
    return best


def fraction(left, middle, right):
    """Parabola fraction in 1/256 pixel and whether the fit is flat."""
    denominator = 2 * middle - left - right
    numerator = 128 * (right - left)
    if denominator == 0:
        return 0, True
    magnitude = (2 * abs(numerator) + denominator) // (2 * denominator)
    return (magnitude if numerator >= 0 else -magnitude), False


def fit_scores(scores, start):
    """Center in 1/256 pixel and FIT bit of one ROI."""
    lanes = len(scores)
    lane = peak_lane(scores)
    if lane == 0 or lane == lanes - 1:
        return 256 * (start + lane), True, lane, 0
    frac, flat = fraction(scores[lane - 1], scores[lane], scores[lane + 1])
    return 256 * (start + lane) + frac, flat, lane, frac


def to_word(value):
    return value & 0xFFFFFFFF


# ------------------------------------------------------------------------------
# Targets and ROIs
# ------------------------------------------------------------------------------

class Target:
    def __init__(self, number, start, window):
        self.number = number
        self.start = start
        self.window = window
        self.pass0 = set()
        self.pass180 = set()
        self.dropped = 0
        self.fit = 0
        self.centers = {}

    def types(self):
        return self.pass0 | self.pass180


class Roi:
    def __init__(self, roi_type, target):
        self.roi_type = roi_type
        self.target = target
        self.pair = roi_type & 3
        self.beats = 0
        self.image = [[0] * PIXELS for _ in range(ROWS)]
        self.scores = None
        self.lane = None
        self.frac = None
        self.center = None
        self.fit = False


# ------------------------------------------------------------------------------
# Engine
# ------------------------------------------------------------------------------

class OverlayEngine:
    def __init__(self, lanes=32):
        if not LANES_MIN <= lanes <= LANES_MAX:
            raise ValueError(f"LANES {lanes} outside {LANES_MIN} to {LANES_MAX}")
        self.lanes = lanes
        self.start_max = START_LIMIT - lanes
        self.words = []
        self.roi_log = []
        self.reset_cfg()
        self.reset_core()

    # Resets

    def reset_core(self):
        self.banks = [[0] * BANK_WORDS for _ in range(8)]
        self.roi = None
        self.target = None
        self.phase = None
        self.closed = []
        self.opened = 0
        self.sticky = 0
        self.last_missing = 0
        self.last_dropped = 0
        self.targets = 0
        self.drops = 0
        self.fit_targets = set()

    def reset_cfg(self):
        self.window = 12
        self.start = 12

    def reset_both(self):
        self.reset_cfg()
        self.reset_core()

    # Pixel port

    def pixel_beat(self, data, user, last):
        first = (user >> 3) & 1
        roi_type = user & 7

        if self.roi is not None and first:
            self.drop_roi()
        elif self.roi is not None and roi_type != self.roi.roi_type:
            self.drop_roi()
            return
        elif self.roi is None and not first:
            self.sticky |= STICKY_STRAY
            return

        if first:
            self.open_roi(roi_type)
        self.write_beat(data)

        if self.roi.beats < BEATS:
            if last:
                self.drop_roi()
        elif last:
            self.finish_roi()
        else:
            self.drop_roi()

    def write_beat(self, data):
        roi = self.roi
        row, beat = divmod(roi.beats, 8)
        if beat < 4:
            self.banks[2 * roi.pair][4 * row + beat] = data
        else:
            self.banks[2 * roi.pair + 1][4 * row + beat - 4] = data
        for index in range(8):
            roi.image[row][8 * beat + index] = (data >> (8 * index)) & 0xFF
        roi.beats += 1

    def read_pair(self, pair):
        """Rows of a full pair, as the mirror feeder reads them."""
        rows = []
        for row in range(ROWS):
            pixels = []
            for bank in (2 * pair, 2 * pair + 1):
                for word in range(4):
                    data = self.banks[bank][4 * row + word]
                    pixels.extend((data >> (8 * index)) & 0xFF for index in range(8))
            rows.append(pixels)
        return rows

    # Passes and targets

    def new_target(self):
        target = Target(self.opened, self.start, self.window)
        self.opened += 1
        self.target = target
        return target

    def close_target(self):
        self.closed.append(self.target)
        self.target = None
        self.phase = None
        self.emit_ready()

    def open_roi(self, roi_type):
        orientation = roi_type >> 2

        if self.target is None:
            target = self.new_target()
            if orientation == 0:
                target.pass0.add(roi_type)
                self.phase = PASS0_OPEN
            else:
                target.pass180.add(roi_type)
                self.phase = PASS180_OPEN

        elif self.phase == PASS0_OPEN and orientation == 0:
            if roi_type in self.target.pass0:
                self.close_target()
                self.new_target().pass0.add(roi_type)
                self.phase = PASS0_OPEN
            else:
                self.target.pass0.add(roi_type)
                if len(self.target.pass0) == 4:
                    self.phase = PASS0_CLOSED

        elif self.phase in (PASS0_OPEN, PASS0_CLOSED) and orientation == 1:
            self.target.pass180.add(roi_type)
            self.phase = PASS180_OPEN

        elif self.phase == PASS0_CLOSED:
            self.close_target()
            self.new_target().pass0.add(roi_type)
            self.phase = PASS0_OPEN

        elif orientation == 1 and roi_type not in self.target.pass180:
            self.target.pass180.add(roi_type)

        elif orientation == 1:
            self.close_target()
            self.new_target().pass180.add(roi_type)
            self.phase = PASS180_OPEN

        else:
            self.close_target()
            self.new_target().pass0.add(roi_type)
            self.phase = PASS0_OPEN

        target = self.target
        self.roi = Roi(roi_type, target)
        self.roi_log.append(self.roi)

        # The fourth ROI of the 180 degree pass closes the target at once,
        # while that ROI is still being written.
        if len(target.pass180) == 4:
            self.close_target()

    def drop_roi(self):
        roi = self.roi
        roi.target.dropped |= 1 << roi.roi_type
        self.drops = min(self.drops + 1, DROPS_MAX)
        self.sticky |= STICKY_DROPPED
        self.roi = None
        self.emit_ready()

    def finish_roi(self):
        roi = self.roi
        target = roi.target
        rows = self.read_pair(roi.pair)
        if rows != roi.image:
            raise AssertionError(f"bank mapping of pair {roi.pair} lost pixels")

        roi.scores = lane_scores(rows, target.start, target.window, self.lanes)
        roi.center, roi.fit, roi.lane, roi.frac = fit_scores(roi.scores, target.start)
        target.centers[roi.roi_type] = roi.center
        if roi.fit:
            target.fit |= 1 << roi.roi_type
            self.sticky |= STICKY_FIT
            self.fit_targets.add(target.number)
        self.roi = None
        self.emit_ready()

    def emit_ready(self):
        while self.closed:
            target = self.closed[0]
            if self.roi is not None and self.roi.target is target:
                return
            self.closed.pop(0)
            self.emit(target)

    def emit(self, target):
        present = 0
        for roi_type in target.types():
            present |= 1 << roi_type
        missing = 0xFF & ~present
        dropped = target.dropped

        center = [target.centers.get(index, 0) for index in range(8)]
        results = []
        for axis in (0, 1):
            d0 = center[2 + axis] - center[axis]
            d180 = center[6 + axis] - center[4 + axis]
            results.append((d0 - d180, d0 + d180))

        head = missing | (dropped << 8) | (target.fit << 16) | ((self.targets & 0xFF) << 24)
        data = [head, results[0][0], results[1][0], results[0][1], results[1][1]]
        for index, word in enumerate(data):
            self.words.append(((1 if index == 4 else 0) << 32) | to_word(word))

        self.targets = (self.targets + 1) & 0xFFFF
        self.last_missing = missing
        self.last_dropped = dropped
        if missing:
            self.sticky |= STICKY_MISSING

    # Result stream

    def result_stall(self):
        """A rising edge of core_clk with res_tvalid high and res_tready low."""
        self.sticky |= STICKY_BACKPRESSURE

    # Register port

    def config_word(self):
        return self.lanes | (WINDOW_MAX << 8) | (self.start_max << 16) | (START_MIN << 24)

    def status_word(self):
        busy = self.target is not None or self.closed or self.roi is not None
        value = INPUT_EMPTY | self.sticky
        value |= self.last_missing << 8
        value |= self.last_dropped << 16
        if busy:
            value |= BUSY
        if self.target is not None:
            value |= OPEN
        return value

    def status_settled_mask(self):
        """STATUS bits that a read after every word and INPUT_EMPTY can rely on.

        An ROI of the open target may be fitted after the read, so its FIT
        bit can reach STATUS late, unless another target already set it.
        """
        mask = 0xFFFFFFFF
        if self.target is not None and self.fit_targets == {self.target.number}:
            mask &= ~STICKY_FIT
        return mask

    def csr_write(self, address, value, strobes=0xF):
        if address & 3 or address > CONFIG:
            return DECERR
        if strobes != 0xF or address in (STATUS, TARGETS, DROPS, CONFIG):
            return SLVERR

        if address == WINDOW:
            if not WINDOW_MIN <= value <= WINDOW_MAX:
                return SLVERR
            self.window = value
        elif address == SEARCH_START:
            if not START_MIN <= value <= self.start_max:
                return SLVERR
            self.start = value
        else:
            if value & ~(FLUSH | CLEAR):
                return SLVERR
            if value & CLEAR:
                self.clear()
            if value & FLUSH and self.target is not None:
                self.close_target()
        return OKAY

    def clear(self):
        self.sticky = 0
        self.last_missing = 0
        self.last_dropped = 0
        self.fit_targets = set()
        if CLEAR_ZEROES_COUNTERS:
            self.targets = 0
            self.drops = 0

    def csr_read(self, address):
        if address & 3 or address > CONFIG:
            return DECERR, 0
        value = {
            CONTROL: 0,
            WINDOW: self.window,
            SEARCH_START: self.start,
            STATUS: self.status_word(),
            TARGETS: self.targets,
            DROPS: self.drops,
            CONFIG: self.config_word(),
        }[address]
        return OKAY, value


# ------------------------------------------------------------------------------
# Stimulus helpers
# ------------------------------------------------------------------------------

def beat_data(row, beat):
    data = 0
    for index in range(8):
        data |= row[8 * beat + index] << (8 * index)
    return data


def roi_beats(image):
    for row in range(ROWS):
        for beat in range(8):
            yield beat_data(image[row], beat)


def send_roi(engine, image, roi_type):
    for index, data in enumerate(roi_beats(image)):
        user = roi_type | (8 if index == 0 else 0)
        engine.pixel_beat(data, user, index == BEATS - 1)


def signed(word):
    word &= 0xFFFFFFFF
    return word - (1 << 32) if word & 0x80000000 else word


# ------------------------------------------------------------------------------
# Self-check
# ------------------------------------------------------------------------------

def check(condition, message):
    if not condition:
        raise AssertionError(message)


def check_fraction():
    cases = [
        ((1000, 1257, 1002), (1, False)),
        ((1002, 1257, 1000), (-1, False)),
        ((1000, 1258, 1002), (0, False)),
        ((1000, 1383, 1254), (64, False)),
        ((1254, 1383, 1000), (-64, False)),
        ((100, 200, 200), (128, False)),
        ((69999, 70000, 0), (-128, False)),
        ((500, 500, 500), (0, True)),
        ((0, 0, 0), (0, True)),
        ((0, 10, 3), (23, False)),
        ((3, 10, 0), (-23, False)),
    ]
    for (left, middle, right), expected in cases:
        got = fraction(left, middle, right)
        check(got == expected, f"fraction{(left, middle, right)} = {got}, not {expected}")

    rng = random.Random(5)
    for _ in range(20000):
        middle = rng.randrange(1, 1 << 28)
        left = rng.randrange(middle)
        right = rng.randrange(middle + 1)
        exact = Fraction(128 * (right - left), 2 * middle - left - right)
        rounded = int(abs(exact) + Fraction(1, 2))
        expected = rounded if exact >= 0 else -rounded
        got, _ = fraction(left, middle, right)
        check(got == expected, f"fraction rounding at {(left, middle, right)}")
        check(-128 <= got <= 128, "fraction out of range")

    lanes = 32
    scores = [10 * lane for lane in range(lanes)]
    check(fit_scores(scores, 12) == (256 * 43, True, 31, 0), "last lane peak")
    scores.reverse()
    check(fit_scores(scores, 12) == (256 * 12, True, 0, 0), "lane 0 peak")
    scores = [0] * lanes
    scores[7] = scores[20] = 9
    scores[8] = 5
    check(fit_scores(scores, 16)[2] == 7, "tie goes to the lowest lane")


def check_target(lanes):
    import patterns

    rng = random.Random(11)
    engine = OverlayEngine(lanes)
    start = (START_MIN + START_LIMIT - lanes) // 2
    check(engine.csr_write(SEARCH_START, start) == OKAY, "search start write")
    overlay = (1.37, -0.82)
    tis = (0.21, -0.13)
    images, truth = patterns.overlay_target((31.6, 32.2), overlay, tis, rng)
    for roi_type in range(8):
        send_roi(engine, images[roi_type], roi_type)

    check(len(engine.words) == 5, "one target, five words")
    for roi in engine.roi_log:
        error = roi.center / 256 - truth[roi.roi_type]
        check(abs(error) < 1.0, f"ROI {roi.roi_type} center off by {error:.3f} pixel")
        check(not roi.fit, f"ROI {roi.roi_type} fitted on an edge")
    words = [signed(word) for word in engine.words]
    check(words[0] == 0, "status word of a clean target")
    check(engine.words[4] >> 32 == 1, "tlast on the fifth word")
    for axis in (0, 1):
        check(abs(words[1 + axis] / 512 - overlay[axis]) < 1.0, "overlay")
        check(abs(words[3 + axis] / 512 - tis[axis]) < 1.0, "TIS")


def check_registers(lanes):
    engine = OverlayEngine(lanes)
    reset_values = {
        CONTROL: 0, WINDOW: 12, SEARCH_START: 12, STATUS: INPUT_EMPTY,
        TARGETS: 0, DROPS: 0,
        CONFIG: lanes | 12 << 8 | (52 - lanes) << 16 | 12 << 24,
    }
    for address, value in reset_values.items():
        check(engine.csr_read(address) == (OKAY, value), f"reset value at {address:#x}")

    writes = [
        (WINDOW, 0, 0xF, SLVERR), (WINDOW, 1, 0xF, OKAY), (WINDOW, 12, 0xF, OKAY),
        (WINDOW, 13, 0xF, SLVERR), (WINDOW, 0x1C, 0xF, SLVERR), (WINDOW, 5, 0x7, SLVERR),
        (SEARCH_START, 11, 0xF, SLVERR), (SEARCH_START, 52 - lanes, 0xF, OKAY),
        (SEARCH_START, 53 - lanes, 0xF, SLVERR), (SEARCH_START, 0x4C, 0xF, SLVERR),
        (CONTROL, 4, 0xF, SLVERR), (CONTROL, 0, 0xF, OKAY), (CONTROL, 1, 0x1, SLVERR),
        (STATUS, 0, 0xF, SLVERR), (TARGETS, 0, 0xF, SLVERR), (DROPS, 0, 0xF, SLVERR),
        (CONFIG, 0, 0xF, SLVERR), (0x1C, 0, 0xF, DECERR), (0x05, 3, 0xF, DECERR),
        (0xFC, 0, 0xF, DECERR),
    ]
    for address, value, strobes, response in writes:
        got = engine.csr_write(address, value, strobes)
        check(got == response, f"write {value:#x} to {address:#x}: {got}, not {response}")
    check(engine.csr_read(WINDOW) == (OKAY, 12), "WINDOW kept")
    check(engine.csr_read(SEARCH_START) == (OKAY, 52 - lanes), "SEARCH_START kept")
    check(engine.csr_read(0x02) == (DECERR, 0), "unaligned read")
    check(engine.csr_read(0x40) == (DECERR, 0), "unmapped read")


def check_framing_and_counters(lanes):
    engine = OverlayEngine(lanes)
    image = [[(x * 7 + row) & 0xFF for x in range(PIXELS)] for row in range(ROWS)]

    engine.pixel_beat(0, 0, 0)
    check(engine.status_word() & STICKY_STRAY, "stray beat while idle")

    engine.pixel_beat(0, 8 | 1, 1)
    engine.pixel_beat(0, 8 | 0, 0)
    engine.pixel_beat(0, 2, 0)
    check(engine.drops == 2 and engine.roi is None, "early tlast and changed type")
    check(engine.words == [], "target stays open")
    engine.csr_write(CONTROL, FLUSH)
    check(engine.words[0] & 0xFFFF == 0xFC | 0x03 << 8, "dropped ROIs flagged, not missing")

    # 65,535 is poked in to see TARGETS and the sequence number wrap.
    engine.targets = 0xFFFF
    engine.drops = DROPS_MAX
    send_roi(engine, image, 6)
    engine.pixel_beat(0, 8 | 3, 1)
    engine.csr_write(CONTROL, FLUSH)
    check(engine.words[5] >> 24 & 0xFF == 0xFF, "sequence number before wrap")
    check(engine.words[10] >> 24 & 0xFF == 0, "sequence number after wrap")
    check(engine.targets == 1 and engine.drops == DROPS_MAX, "TARGETS wraps and DROPS holds")
    check(engine.words[6] == to_word(-engine.roi_log[-2].center), "overlay X of outer X 180 alone")

    engine.csr_write(CONTROL, CLEAR)
    check(engine.status_word() == INPUT_EMPTY, "CLEAR")


def check_backpressure(lanes):
    engine = OverlayEngine(lanes)
    image = [[(x * 3 + row * 7) & 0xFF for x in range(PIXELS)] for row in range(ROWS)]
    send_roi(engine, image, 0)
    engine.csr_write(CONTROL, FLUSH)
    check(len(engine.words) == 5, "one target emitted")
    check(not engine.status_word() & STICKY_BACKPRESSURE, "words alone leave BACKPRESSURE clear")

    engine.result_stall()
    send_roi(engine, image, 1)
    engine.csr_write(CONTROL, FLUSH)
    check(engine.status_word() & STICKY_BACKPRESSURE, "BACKPRESSURE held after the stall")

    engine.reset_cfg()
    check(engine.status_word() & STICKY_BACKPRESSURE, "cfg reset keeps BACKPRESSURE")
    engine.csr_write(CONTROL, CLEAR)
    check(engine.status_word() == INPUT_EMPTY, "CLEAR clears BACKPRESSURE")

    engine.result_stall()
    engine.reset_core()
    check(engine.status_word() == INPUT_EMPTY, "core reset clears BACKPRESSURE")


def check_drops(lanes):
    engine = OverlayEngine(lanes)

    # 65,534 is poked in, because the model keeps every ROI with its pixels.
    engine.drops = DROPS_MAX - 1
    engine.pixel_beat(0, 8 | 0, 1)
    check(engine.csr_read(DROPS) == (OKAY, DROPS_MAX), "DROPS reaches 65535")
    for roi_type in range(1, 8):
        engine.pixel_beat(0, 8 | roi_type, 1)
    check(engine.drops == DROPS_MAX and engine.targets == 1, "DROPS holds, TARGETS counts")
    check(engine.status_word() & STICKY_DROPPED, "DROPPED set")

    engine.reset_cfg()
    check(engine.drops == DROPS_MAX, "cfg reset keeps DROPS")
    engine.csr_write(CONTROL, CLEAR)
    check(engine.drops == 0, "CLEAR at 65535")
    engine.pixel_beat(0, 8 | 0, 1)
    check(engine.drops == 1, "DROPS counts again after CLEAR")

    engine.drops = DROPS_MAX
    engine.csr_write(CONTROL, CLEAR)
    engine.pixel_beat(0, 8 | 1, 1)
    check(engine.drops == 1, "a drop after CLEAR at 65535 counts from 0")

    engine.drops = DROPS_MAX
    engine.reset_core()
    check(engine.drops == 0, "core reset at 65535")


def check_resets(lanes):
    engine = OverlayEngine(lanes)
    image = [[(x * 5 + row * 3) & 0xFF for x in range(PIXELS)] for row in range(ROWS)]
    engine.csr_write(WINDOW, 7)
    engine.csr_write(SEARCH_START, engine.start_max)
    send_roi(engine, image, 0)
    engine.csr_write(WINDOW, 9)

    engine.reset_cfg()
    check((engine.window, engine.start) == (12, 12), "cfg reset restores defaults")
    check(engine.target.window == 7 and engine.target.start == engine.start_max,
          "open target keeps its values")
    send_roi(engine, image, 1)
    check(engine.roi_log[-1].target.window == 7, "later ROI of the open target")
    engine.csr_write(CONTROL, FLUSH)
    send_roi(engine, image, 2)
    check(engine.target.window == 12, "next target takes the defaults")

    engine.csr_write(WINDOW, 3)
    for index, data in enumerate(list(roi_beats(image))[:100]):
        engine.pixel_beat(data, 3 | (8 if index == 0 else 0), 0)
    engine.reset_core()
    check(engine.target is None and engine.roi is None, "core reset drops the target")
    check(engine.targets == 0 and engine.drops == 0 and engine.status_word() == INPUT_EMPTY,
          "core reset clears STATUS and counters")
    check(engine.window == 3, "core reset keeps the registers")
    engine.pixel_beat(0, 3, 1)
    check(engine.roi is None and engine.status_word() & STICKY_STRAY, "port waits for a first beat")

    engine.reset_both()
    check(engine.window == 12 and engine.status_word() == INPUT_EMPTY, "both resets")


def main():
    checks = [("fraction", check_fraction)]
    for lanes in (LANES_MIN, 32, LANES_MAX):
        checks.append((f"target at LANES {lanes}", lambda lanes=lanes: check_target(lanes)))
        checks.append((f"registers at LANES {lanes}", lambda lanes=lanes: check_registers(lanes)))
        checks.append((f"framing at LANES {lanes}", lambda lanes=lanes: check_framing_and_counters(lanes)))
        checks.append((f"DROPS at LANES {lanes}", lambda lanes=lanes: check_drops(lanes)))
        checks.append((f"resets at LANES {lanes}", lambda lanes=lanes: check_resets(lanes)))
        checks.append((f"backpressure at LANES {lanes}", lambda lanes=lanes: check_backpressure(lanes)))

    failed = 0
    for name, function in checks:
        try:
            function()
            print(f"PASS {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {error}")
    print(f"{len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
