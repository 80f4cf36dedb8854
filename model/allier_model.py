import math
import random
import re
import sys
from collections import namedtuple
from dataclasses import dataclass


# SIZES
# Lanes per tile come from the RTL package, so that the model and the design share one value.
PACKAGE = __import__("pathlib").Path(__file__).resolve().parent.parent / "rtl" / "allier_pkg.sv"
LANES = int(re.search(r"localparam int LANES = (\d+);", PACKAGE.read_text())[1])
TILES = 4
BANKS = 16
COLUMNS = 128
BAND_ROWS = 32
WINDOW = 24
STEP = 2
MAX_X0 = COLUMNS - WINDOW
FEATURES = 512
MAX_STAGES = 32
MAX_HEIGHT = 1024

INTEGRAL_MASK = (1 << 20) - 1
ACC_BITS = 22
SCORE_MAX = 2047
WEIGHTS = (0, -1, 2, 3)

# REGISTER MAP
CTRL = 0x0000
STATUS = 0x0004
SCALE = 0x0008
STAGES = 0x000C
LATENCY = 0x0010
DETECTIONS = 0x0014
STAGE_THRESHOLD = 0x0100
STAGE_FIRST = 0x0180
FEATURE = 0x2000
DETECTIONS_MAX = 0xFFFF
STATUS_DET_OVERFLOW = 1 << 2


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >= 1 << (bits - 1):
        value -= 1 << bits
    return value


def sat16(value):
    return max(-32768, min(32767, value))


def _field(value, bits, name, signed=False):
    low, high = (-(1 << (bits - 1)), (1 << (bits - 1)) - 1) if signed else (0, (1 << bits) - 1)
    if not low <= value <= high:
        raise ValueError(f"{name} = {value} outside {low} to {high}")
    return value & ((1 << bits) - 1)


# FEATURES AND CASCADE

@dataclass(frozen=True)
class Rect:
    x: int
    y: int
    w: int
    h: int
    code: int = 0

    @property
    def weight(self):
        return WEIGHTS[self.code]

    def inside(self):
        return self.x + self.w <= WINDOW and self.y + self.h <= WINDOW


UNUSED = Rect(0, 0, 0, 0, 0)


@dataclass(frozen=True)
class Feature:
    rects: tuple
    threshold: int
    left: int
    right: int
    stage_end: bool = False

    def __post_init__(self):
        rects = tuple(self.rects) + (UNUSED,) * (3 - len(self.rects))
        if len(rects) != 3:
            raise ValueError("a feature has three rectangles")
        object.__setattr__(self, "rects", rects)

    def encode(self):
        word = 0
        for k, rect in enumerate(self.rects):
            fields = (_field(rect.x, 5, "x") | _field(rect.y, 5, "y") << 5
                      | _field(rect.w, 5, "w") << 10 | _field(rect.h, 5, "h") << 15
                      | _field(rect.code, 2, "code") << 20)
            word |= fields << (22 * k)
        word |= _field(self.threshold, 16, "threshold", True) << 66
        word |= _field(self.left, 12, "left", True) << 82
        word |= _field(self.right, 12, "right", True) << 94
        word |= int(bool(self.stage_end)) << 106
        return word

    @staticmethod
    def decode(word):
        rects = []
        for k in range(3):
            fields = word >> (22 * k)
            rects.append(Rect(fields & 31, fields >> 5 & 31, fields >> 10 & 31,
                              fields >> 15 & 31, fields >> 20 & 3))
        return Feature(tuple(rects), to_signed(word >> 66, 16), to_signed(word >> 82, 12),
                       to_signed(word >> 94, 12), bool(word >> 106 & 1))

    def used(self):
        # A feature with no weight reads rectangle 0 with weight 0, as the tile does.
        used = [(k, rect) for k, rect in enumerate(self.rects) if rect.code]
        return used or [(0, self.rects[0])]

    def inside(self):
        return all(rect.inside() for rect in self.rects if rect.code)


class Cascade:
    def __init__(self, features, stage_first, stage_threshold, stages, scale=0):
        self.features = list(features)
        self.stage_first = list(stage_first)
        self.stage_threshold = list(stage_threshold)
        self.stages = stages
        self.scale = scale
        if not 1 <= stages <= MAX_STAGES:
            raise ValueError(f"stages = {stages} outside 1 to {MAX_STAGES}")
        if len(self.features) > FEATURES:
            raise ValueError("more than 512 features")
        if len(self.stage_first) < stages or len(self.stage_threshold) < stages:
            raise ValueError("stage tables shorter than the stage count")
        _field(scale, 4, "scale")
        for s in range(stages):
            _field(self.stage_first[s], 9, "stage_first")
            _field(self.stage_threshold[s], 16, "stage_threshold", True)
            self.stage_features(s)

    def stage_indices(self, s):
        indices = []
        index = self.stage_first[s]
        while True:
            if index >= len(self.features):
                raise ValueError(f"stage {s} runs past feature {len(self.features) - 1}"
                                 " without a stage end")
            indices.append(index)
            if self.features[index].stage_end or index == FEATURES - 1:
                return indices
            index += 1

    def stage_features(self, s):
        return [self.features[i] for i in self.stage_indices(s)]

    def register_writes(self):
        writes = [(STAGES, self.stages), (SCALE, self.scale)]
        for s in range(self.stages):
            writes.append((STAGE_THRESHOLD + 4 * s, self.stage_threshold[s] & 0xFFFF))
            writes.append((STAGE_FIRST + 4 * s, self.stage_first[s]))
        for i, feature in enumerate(self.features):
            word = feature.encode()
            for j in range(4):
                writes.append((FEATURE + 16 * i + 4 * j, word >> (32 * j) & 0xFFFFFFFF))
        return writes

    def compiled(self):
        return [[_compile(feature) for feature in self.stage_features(s)]
                for s in range(self.stages)]


def _compile(feature):
    rects = tuple((rect.weight, rect.x, rect.y, rect.w, rect.h)
                  for rect in feature.rects if rect.code)
    return rects, feature.threshold, feature.left, feature.right, feature.inside()


# INTEGRAL IMAGE

def integral(rows):
    result = []
    above = [0] * COLUMNS
    for row in rows:
        if len(row) != COLUMNS:
            raise ValueError(f"row of {len(row)} pixels, expected {COLUMNS}")
        line = []
        running = 0
        for x in range(COLUMNS):
            running += row[x]
            line.append((running + above[x]) & INTEGRAL_MASK)
        result.append(line)
        above = line
    return result


def _padded(I):
    # Row 0 and column 0 stand for row -1 and column -1, which read zero.
    padded = [[0] * (COLUMNS + 1)]
    for line in I:
        padded.append([0] + line)
    return padded


# WINDOWS

def _corner(I, x0, y0, cx, cy):
    column = x0 + cx
    row = y0 + cy
    if column == -1 or row == -1:
        return 0
    column %= COLUMNS
    top = y0 + WINDOW - 1
    if not y0 - 1 <= row <= top:
        # Outside the window the band row depends on timing. Take the band as it is
        # when row y0 + 23 completes, and read rows older than the stripe as zero.
        row = top - (top - row) % BAND_ROWS
        if row < 0:
            return 0
    return I[row][column]


def rect_sum(I, x0, y0, rect):
    x, y, w, h = rect.x, rect.y, rect.w, rect.h
    value = (_corner(I, x0, y0, x + w - 1, y + h - 1) - _corner(I, x0, y0, x + w - 1, y - 1)
             - _corner(I, x0, y0, x - 1, y + h - 1) + _corner(I, x0, y0, x - 1, y - 1))
    return value & INTEGRAL_MASK


def feature_sum(I, x0, y0, feature):
    total = 0
    for rect in feature.rects:
        if rect.code:
            total += rect.weight * rect_sum(I, x0, y0, rect)
    return to_signed(total, ACC_BITS)


def leaf(feature, total):
    return feature.left if total < feature.threshold else feature.right


def stage_trace(I, x0, y0, cascade, s):
    stage_sum = 0
    trace = []
    for feature in cascade.stage_features(s):
        total = feature_sum(I, x0, y0, feature)
        value = leaf(feature, total)
        stage_sum = sat16(stage_sum + value)
        trace.append((total, value, stage_sum))
    return trace


def score(stage_sum, threshold):
    return min(SCORE_MAX, stage_sum - threshold)


def window_result(I, x0, y0, cascade):
    return _window(I, None, x0, y0, cascade, cascade.compiled())


def _window(I, P, x0, y0, cascade, compiled):
    stage_sum = 0
    for s, features in enumerate(compiled):
        stage_sum = 0
        for rects, threshold, left, right, inside in features:
            total = 0
            if inside and P:
                for weight, x, y, w, h in rects:
                    a = x0 + x
                    b = y0 + y
                    top = P[b]
                    bottom = P[b + h]
                    total += weight * ((bottom[a + w] - top[a + w] - bottom[a] + top[a])
                                       & INTEGRAL_MASK)
            else:
                for weight, x, y, w, h in rects:
                    total += weight * rect_sum(I, x0, y0, Rect(x, y, w, h, 1))
            total = to_signed(total, ACC_BITS)
            stage_sum = sat16(stage_sum + (left if total < threshold else right))
        if stage_sum < cascade.stage_threshold[s]:
            return False, s, 0
    return True, cascade.stages - 1, score(stage_sum, cascade.stage_threshold[cascade.stages - 1])


def detection_word(x0, y0, scale, value):
    return (x0 & 0x7F) << 25 | (y0 & 0x3FF) << 15 | (scale & 0xF) << 11 | (value & 0x7FF)


# DETECTION COUNT

class DetectionCount:
    """DETECTIONS and, from release 1.5, STATUS.det_overflow, edge by edge."""

    def __init__(self):
        self.reset()

    # Every register is in the core domain: the core reset clears the count, the registered
    # handshake and the flag, and a configuration reset alone leaves them.
    def reset(self, core=True):
        if core:
            self.value = 0
            self.registered = False
            self.overflow = False

    # One clk edge. The handshake is registered first, so a transfer is counted at the next
    # edge, after a clear by a write at that edge. A registered transfer that finds the count
    # at 0xFFFF with no write to DETECTIONS at that edge is lost and sets the flag. A write
    # to STATUS (status_write, its data) with bit 2 set clears the flag, and a set at the
    # same edge wins over the clear.
    def edge(self, transfer, write=False, status_write=None):
        lost = self.registered and not write and self.value == DETECTIONS_MAX
        if write:
            self.value = int(self.registered)
        elif self.registered:
            self.value = min(self.value + 1, DETECTIONS_MAX)
        if lost:
            self.overflow = True
        elif status_write is not None and status_write & STATUS_DET_OVERFLOW:
            self.overflow = False
        self.registered = bool(transfer)
        return self.value

    # Bit 2 of a STATUS read, the value before the edge that takes the read
    def status(self):
        return STATUS_DET_OVERFLOW if self.overflow else 0


def window_origins(height):
    return [(x0, y0) for y0 in range(0, height - WINDOW + 1, STEP)
            for x0 in range(0, MAX_X0 + 1, STEP)]


def classify_stripe(rows, cascade):
    if len(rows) > MAX_HEIGHT:
        raise ValueError(f"stripe of {len(rows)} rows, at most {MAX_HEIGHT}")
    if len(rows) < WINDOW:
        return []
    I = integral(rows)
    P = _padded(I)
    compiled = cascade.compiled()
    words = []
    for x0, y0 in window_origins(len(rows)):
        detected, _, value = _window(I, P, x0, y0, cascade, compiled)
        if detected:
            words.append(detection_word(x0, y0, cascade.scale, value))
    return sorted(words)


def lane_result(I_band, x0, row_slot, first_row, first_col, features, stage_threshold):
    def corner(cx, cy):
        if (first_col and cx == -1) or (first_row and cy == -1):
            return 0
        return I_band[(row_slot + cy) % BAND_ROWS][(x0 + cx) % COLUMNS]

    stage_sum = 0
    for feature in features:
        total = 0
        for rect in feature.rects:
            if not rect.code:
                continue
            x, y, w, h = rect.x, rect.y, rect.w, rect.h
            value = (corner(x + w - 1, y + h - 1) - corner(x + w - 1, y - 1)
                     - corner(x - 1, y + h - 1) + corner(x - 1, y - 1)) & INTEGRAL_MASK
            total += rect.weight * value
        total = to_signed(total, ACC_BITS)
        stage_sum = sat16(stage_sum + leaf(feature, total))
    passed = stage_sum >= stage_threshold
    return passed, score(stage_sum, stage_threshold) if passed else 0


def band_of(I, rows_written):
    # Band contents once rows 0 .. rows_written - 1 of the stripe are complete.
    band = [[0] * COLUMNS for _ in range(BAND_ROWS)]
    for row in range(max(0, rows_written - BAND_ROWS), rows_written):
        band[row % BAND_ROWS] = list(I[row])
    return band


# PIXEL STREAM

def run_stream(beats, cascade, flushed=True):
    stripes = []
    line_error = False
    rows = None
    line = []
    skipping = False

    def end_line():
        nonlocal line
        if line:
            rows.append(line + [0] * (COLUMNS - len(line)))
        line = []

    def end_stripe():
        if rows is not None:
            stripes.append(classify_stripe(rows, cascade))

    def flush():
        nonlocal rows, skipping, line_error
        if rows is None:
            return
        # A flush fills a partial line with zeros. The host chose to end it, so it is no error.
        if line:
            end_line()
        end_stripe()
        rows = None
        skipping = False

    for beat in beats:
        if beat is None:
            flush()
            continue
        tdata, tuser, tlast = beat
        if rows is None and not tuser:
            continue
        if skipping and not tuser:
            if tlast:
                skipping = False
            continue
        skipping = False
        if tuser:
            if line:
                line_error = True
                end_line()
            end_stripe()
            rows = []
        line.append(tdata & 0xFF)
        if tlast:
            if len(line) < COLUMNS:
                line_error = True
            end_line()
        elif len(line) == COLUMNS:
            line_error = True
            skipping = True
            end_line()

    if flushed:
        flush()
    return stripes, line_error


def stream_beats(stripes):
    beats = []
    for rows in stripes:
        for y, row in enumerate(rows):
            for x, pixel in enumerate(row):
                beats.append((pixel, int(x == 0 and y == 0), int(x == COLUMNS - 1)))
    return beats


# SYNTHETIC IMAGES

def synthetic_image(seed, height, width=COLUMNS):
    rng = random.Random(seed)
    base = rng.uniform(60, 190)
    slope_x = rng.uniform(-0.6, 0.6)
    slope_y = rng.uniform(-0.6, 0.6)
    field = [[base + slope_x * (x - width / 2) + slope_y * (y - height / 2)
              for x in range(width)] for y in range(height)]

    # blobs
    for _ in range(max(3, width * height // 1500)):
        cx = rng.uniform(0, width)
        cy = rng.uniform(0, height)
        sigma = rng.uniform(2.0, 10.0)
        amplitude = rng.uniform(-90, 90)
        reach = int(3 * sigma) + 1
        for y in range(max(0, int(cy) - reach), min(height, int(cy) + reach + 1)):
            for x in range(max(0, int(cx) - reach), min(width, int(cx) + reach + 1)):
                d2 = (x - cx) ** 2 + (y - cy) ** 2
                field[y][x] += amplitude * math.exp(-d2 / (2 * sigma * sigma))

    # edges
    for _ in range(rng.randint(1, 3)):
        angle = rng.uniform(0, math.pi)
        nx, ny = math.cos(angle), math.sin(angle)
        offset = rng.uniform(0, width * abs(nx) + height * abs(ny))
        step = rng.uniform(-40, 40)
        for y in range(height):
            for x in range(width):
                if x * nx + y * ny > offset:
                    field[y][x] += step

    noise = rng.uniform(2, 10)
    return [[max(0, min(255, int(round(value + rng.gauss(0, noise))))) for value in line]
            for line in field]


# REALISTIC CASCADE

def _random_feature(rng):
    kind = rng.choice(("edge_x", "edge_y", "line_x", "line_y", "centre", "diagonal"))
    if kind == "edge_x":
        a, h = rng.randint(1, 11), rng.randint(2, 24)
        x, y = rng.randint(0, WINDOW - 2 * a), rng.randint(0, WINDOW - h)
        half = Rect(x + a * rng.randint(0, 1), y, a, h, 2)
        return (Rect(x, y, 2 * a, h, 1), half)
    if kind == "edge_y":
        w, b = rng.randint(2, 24), rng.randint(1, 11)
        x, y = rng.randint(0, WINDOW - w), rng.randint(0, WINDOW - 2 * b)
        half = Rect(x, y + b * rng.randint(0, 1), w, b, 2)
        return (Rect(x, y, w, 2 * b, 1), half)
    if kind == "line_x":
        a, h = rng.randint(1, 8), rng.randint(2, 24)
        x, y = rng.randint(0, WINDOW - 3 * a), rng.randint(0, WINDOW - h)
        return (Rect(x, y, 3 * a, h, 1), Rect(x + a, y, a, h, 3))
    if kind == "line_y":
        w, b = rng.randint(2, 24), rng.randint(1, 8)
        x, y = rng.randint(0, WINDOW - w), rng.randint(0, WINDOW - 3 * b)
        return (Rect(x, y, w, 3 * b, 1), Rect(x, y + b, w, b, 3))
    if kind == "centre":
        # The inner rectangle appears twice for a weight of +4 against the outer -1.
        a, b = 2 * rng.randint(1, 6), 2 * rng.randint(1, 6)
        x, y = rng.randint(0, WINDOW - 2 * a), rng.randint(0, WINDOW - 2 * b)
        inner = Rect(x + a // 2, y + b // 2, a, b, 2)
        return (Rect(x, y, 2 * a, 2 * b, 1), inner, inner)
    a, b = rng.randint(1, 12), rng.randint(1, 12)
    x, y = rng.randint(0, WINDOW - 2 * a), rng.randint(0, WINDOW - 2 * b)
    return (Rect(x, y, 2 * a, 2 * b, 1), Rect(x, y, a, b, 2), Rect(x + a, y + b, a, b, 2))


def _sample_windows(seed, images=16, height=64):
    samples = []
    for n in range(images):
        I = integral(synthetic_image(seed * 1000 + 17 + n, height))
        P = _padded(I)
        for x0, y0 in window_origins(height):
            samples.append((P, x0, y0))
    return samples


def _fast_sum(rects, P, x0, y0):
    total = 0
    for rect in rects:
        a = x0 + rect.x
        b = y0 + rect.y
        top = P[b]
        bottom = P[b + rect.h]
        total += rect.weight * ((bottom[a + rect.w] - top[a + rect.w] - bottom[a] + top[a])
                                & INTEGRAL_MASK)
    return to_signed(total, ACC_BITS)


def _threshold_for(sums, rate):
    # Choose among the distinct stage sums the threshold whose pass share is nearest the target.
    ordered = sorted(sums, reverse=True)
    best = None
    for k in range(1, len(ordered) + 1):
        if k < len(ordered) and ordered[k] == ordered[k - 1]:
            continue
        share = k / len(ordered)
        if best is None or abs(share - rate) < abs(best[1] - rate):
            best = (ordered[k - 1], share)
    return best


def realistic_cascade(seed, stages=12):
    rng = random.Random(seed)
    samples = _sample_windows(seed)
    features = []
    stage_first = []
    stage_threshold = []

    for s in range(stages):
        count = 2 + round(8 * s / max(1, stages - 1))
        rate = rng.uniform(0.5, 0.62)
        for _ in range(20):
            stage = []
            sums = [0] * len(samples)
            for _ in range(count):
                rects = _random_feature(rng)
                totals = [_fast_sum(rects, *sample) for sample in samples]
                ordered = sorted(totals)
                threshold = ordered[int(rng.uniform(0.25, 0.75) * (len(ordered) - 1))]
                threshold = max(-32768, min(32767, threshold))
                left = rng.randint(-500, 500)
                right = rng.randint(-500, 500)
                if abs(left - right) < 100:
                    right = left + (100 if left < 0 else -100)
                stage.append(Feature(rects, threshold, left, right))
                for n, total in enumerate(totals):
                    sums[n] = sat16(sums[n] + (left if total < threshold else right))
            value, share = _threshold_for(sums, rate)
            passed = [sample for sample, total in zip(samples, sums) if total >= value]
            if 0.4 <= share <= 0.65 and len(passed) >= 3:
                break
        stage[-1] = Feature(stage[-1].rects, stage[-1].threshold, stage[-1].left,
                            stage[-1].right, True)
        stage_first.append(len(features))
        stage_threshold.append(value)
        features.extend(stage)
        samples = passed

    return Cascade(features, stage_first, stage_threshold, stages)


def stage_pass_rates(cascade, images):
    reached = [0] * cascade.stages
    passed = [0] * cascade.stages
    compiled = cascade.compiled()
    for rows in images:
        I = integral(rows)
        P = _padded(I)
        for x0, y0 in window_origins(len(rows)):
            detected, last, _ = _window(I, P, x0, y0, cascade, compiled)
            for s in range(last + 1):
                reached[s] += 1
                passed[s] += 1 if s < last or detected else 0
    return reached, passed


# ISSUE SCHEDULE AND BANKS

# A beat takes two cycles to cross a tile: its input register, then its output register.
HOP = 2

Request = namedtuple("Request", "cycle tile port lane feature rect column row null")


def start_step(lanes):
    return 2 if lanes == 10 else 4


def start_lanes_for(lanes, tiles=TILES):
    return [start_step(lanes) * k % lanes for k in range(tiles)]


def group_tiles(windows, lanes, tiles=TILES):
    tile_windows = [[None] * lanes for _ in range(tiles)]
    for w, window in enumerate(windows[:lanes * tiles]):
        tile_windows[w // lanes][w % lanes] = window
    return tile_windows


def _items(feature, lanes, start):
    return [(k, rect, (start + n) % lanes) for k, rect in feature.used() for n in range(lanes)]


def group_schedule(lanes, tile_windows, features, start_lanes=None):
    if start_lanes is None:
        start_lanes = start_lanes_for(lanes, len(tile_windows))
    requests = []
    for tile, windows in enumerate(tile_windows):
        items = []
        for f, feature in enumerate(features):
            items.extend((f,) + item for item in _items(feature, lanes, start_lanes[tile]))
        for i, (f, k, rect, lane) in enumerate(items):
            window = windows[lane]
            x0, y0 = window if window else (0, 0)
            corners = ((rect.x - 1, rect.y - 1), (rect.x + rect.w - 1, rect.y - 1),
                       (rect.x - 1, rect.y + rect.h - 1),
                       (rect.x + rect.w - 1, rect.y + rect.h - 1))
            for port, (cx, cy) in enumerate(corners):
                cycle = HOP * tile + i + (1 if port >= 2 else 0)
                null = window is None or x0 + cx == -1 or y0 + cy == -1
                requests.append(Request(cycle, tile, port, lane, f, k,
                                        (x0 + cx) % COLUMNS, y0 + cy, null))
    requests.sort(key=lambda r: (r.cycle, r.tile, r.port))
    return requests


def issue_schedule(lanes, tile_windows, feature, start_lanes=None):
    return group_schedule(lanes, tile_windows, [feature], start_lanes)


def by_cycle(requests):
    cycles = {}
    for request in requests:
        cycles.setdefault(request.cycle, []).append(request)
    return cycles


def _clashes(cycle_requests):
    banks = {}
    for request in cycle_requests:
        if not request.null:
            banks.setdefault(request.column % BANKS, []).append(request)
    return [group for group in banks.values() if len(group) > 1]


Conflicts = namedtuple("Conflicts", "cycles conflict_cycles requests retries")


def bank_conflicts(requests):
    cycles = conflict_cycles = sent = retries = 0
    for cycle_requests in by_cycle(requests).values():
        real = [r for r in cycle_requests if not r.null]
        if not real:
            continue
        cycles += 1
        sent += len(real)
        clashes = _clashes(real)
        if clashes:
            conflict_cycles += 1
            retries += sum(len(group) - 1 for group in clashes)
    return Conflicts(cycles, conflict_cycles, sent, retries)


def steady(cycle_requests):
    return len({(r.feature, r.rect) for r in cycle_requests}) == 1


def first_conflict(features, windows, lanes=LANES, steady_only=False):
    requests = group_schedule(lanes, group_tiles(windows, lanes), features)
    for cycle, cycle_requests in sorted(by_cycle(requests).items()):
        if steady_only and not steady(cycle_requests):
            continue
        clashes = _clashes(cycle_requests)
        if clashes:
            return cycle, clashes[0]
    return None


def conflict_free(features, windows, lanes=LANES):
    return first_conflict(features, windows, lanes) is None


# STUDY

def row_group(base, y0, lanes):
    return [(base + STEP * w, y0) for w in range(TILES * lanes)]


def cycles_per_feature(lanes):
    feature = Feature((Rect(1, 1, 5, 5, 1), Rect(7, 1, 5, 5, 2)), 0, 0, 0, True)
    windows = row_group(0, 2, lanes)
    requests = group_schedule(lanes, group_tiles(windows, lanes), [feature, feature])
    starts = [min(r.cycle for r in requests if r.feature == f and r.tile == 0 and r.port == 0)
              for f in (0, 1)]
    pitch = starts[1] - starts[0]
    single = group_schedule(lanes, group_tiles(windows, lanes), [feature])
    span = max(r.cycle for r in single) + 1
    scale = 32 / (TILES * lanes)
    return pitch * scale, span * scale


def odd_width_counterexample(lanes, seed=1, trials=300):
    # Exhaustive over one rectangle (bank depends on x0 + x and w mod 16), then random features.
    for base in range(0, 16, STEP):
        for x in range(2):
            for w in range(1, 32, 2):
                feature = Feature((Rect(x, 3, w, 4, 1),), 0, 0, 0, True)
                found = first_conflict([feature], row_group(base, 2, lanes), lanes, True)
                if found:
                    return feature, base, found
    rng = random.Random(seed)
    for _ in range(trials):
        rects = []
        for code in rng.sample((1, 2, 3), rng.randint(1, 3)):
            w = rng.randrange(1, 24, 2)
            h = rng.randint(1, 24)
            rects.append(Rect(rng.randint(0, WINDOW - w), rng.randint(0, WINDOW - h), w, h, code))
        features = [Feature(tuple(rects), 0, 0, 0, True) for _ in range(2)]
        base = STEP * rng.randint(0, (MAX_X0 - STEP * (TILES * lanes - 1)) // STEP)
        y0 = STEP * rng.randint(0, 8)
        found = first_conflict(features, row_group(base, y0, lanes), lanes, True)
        if found:
            return features[0], base, found
    return None


def raster_groups(height, lanes):
    origins = window_origins(height)
    size = TILES * lanes
    return [origins[n:n + size] for n in range(0, len(origins) - size + 1, size)]


def study(seed=1, height=96):
    cascade = realistic_cascade(seed)
    stage0 = cascade.stage_features(0)
    every = cascade.features
    print(f"realistic_cascade({seed}): {len(every)} features in {cascade.stages} stages, "
          f"stage 0 has {len(stage0)}; stage-0 groups in raster order over a {height}-row stripe")
    print()
    widths = (5, 6, 15, 6, 8, 12, 11, 11, 10)
    header = ("LANES", "groups", "conflict cycles", "share", "retried", "all features",
              "feat2 pitch", "feat2 alone", "odd widths")
    print("  ".join(title.rjust(width) for title, width in zip(header, widths)))
    notes = []
    for lanes in (6, 8, 10):
        groups = raster_groups(height, lanes)
        total = Conflicts(0, 0, 0, 0)
        deep = Conflicts(0, 0, 0, 0)
        for windows in groups:
            tiles = group_tiles(windows, lanes)
            total = Conflicts(*map(sum, zip(total, bank_conflicts(
                group_schedule(lanes, tiles, stage0)))))
            deep = Conflicts(*map(sum, zip(deep, bank_conflicts(
                group_schedule(lanes, tiles, every)))))
        pitch, span = cycles_per_feature(lanes)
        found = odd_width_counterexample(lanes)
        cells = (lanes, len(groups), f"{total.conflict_cycles}/{total.cycles}",
                 f"{100 * total.conflict_cycles / total.cycles:.1f}%",
                 f"{100 * total.retries / total.requests:.1f}%",
                 f"{100 * deep.conflict_cycles / deep.cycles:.1f}%",
                 f"{pitch:.1f}", f"{span:.1f}", "holds" if found is None else "FAILS")
        print("  ".join(str(cell).rjust(width) for cell, width in zip(cells, widths)))
        if found:
            feature, base, (cycle, clash) = found
            rect = feature.rects[clash[0].rect]
            parts = ", ".join(f"tile {r.tile} port {r.port} lane {r.lane} column {r.column}"
                              for r in clash)
            last = base + STEP * (TILES * lanes - 1)
            notes.append(f"LANES = {lanes}: group x0 = {base} to {last} in one row,"
                         f" rectangle x={rect.x} y={rect.y} w={rect.w} h={rect.h},"
                         f" cycle {cycle}: {parts}, all on bank {clash[0].column % BANKS}")
    print()
    print("conflict cycles: stage-0 cycles in which two requests meet on one bank,"
          " over cycles with a request")
    print("retried: stage-0 requests refused in their cycle, over requests sent")
    print("all features: conflict cycles when the groups run every feature of the cascade")
    print("odd widths: claim that a one-row group with odd widths only is conflict-free")
    print("feat2 pitch: steady issue pitch of a two-rectangle feature, scaled to 32 windows")
    print("feat2 alone: one two-rectangle feature from first request to last, scaled to 32 windows")
    if notes:
        print()
        print("The odd-width claim fails:")
        for note in notes:
            print("  " + note)


def main(argv):
    command = argv[1] if len(argv) > 1 else "study"
    if command == "study":
        study(*(int(value) for value in argv[2:4]))
    elif command == "selftest":
        import os
        sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
        import test_allier_model
        test_allier_model.main()
    elif command == "rates":
        seed = int(argv[2]) if len(argv) > 2 else 1
        cascade = realistic_cascade(seed)
        images = [synthetic_image(500 + n, 100) for n in range(4)]
        reached, passed = stage_pass_rates(cascade, images)
        for s in range(cascade.stages):
            share = passed[s] / reached[s] if reached[s] else 0.0
            print(f"stage {s:2d}  {len(cascade.stage_features(s)):2d} features  "
                  f"{passed[s]:5d}/{reached[s]:<5d} {100 * share:5.1f}%")
        for n, rows in enumerate(images):
            print(f"image {500 + n}: {len(classify_stripe(rows, cascade))} detections")
    else:
        print("usage: allier_model.py study [seed height] | selftest | rates [seed]")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
