import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from allier_model import (  # noqa: E402
    COLUMNS, DETECTIONS_MAX, STATUS_DET_OVERFLOW, Cascade, DetectionCount, Feature, Rect, band_of,
    bank_conflicts, classify_stripe, conflict_free, detection_word, feature_sum, group_tiles,
    integral, issue_schedule, lane_result, row_group, realistic_cascade, rect_sum, run_stream,
    stage_trace, stream_beats, synthetic_image, to_signed, window_origins, window_result)


def flat(height, value):
    return [[value] * COLUMNS for _ in range(height)]


def one_stage(features, threshold, stages=1):
    features = list(features)
    last = features[-1]
    features[-1] = Feature(last.rects, last.threshold, last.left, last.right, True)
    return Cascade(features, [0] * stages, [threshold] * stages, stages)


def direct_sum(rows, x0, y0, rect):
    return sum(rows[y][x] for y in range(y0 + rect.y, y0 + rect.y + rect.h)
               for x in range(x0 + rect.x, x0 + rect.x + rect.w))


def direct_window(rows, x0, y0, cascade):
    stage_sum = 0
    for s in range(cascade.stages):
        stage_sum = 0
        for feature in cascade.stage_features(s):
            total = sum(rect.weight * direct_sum(rows, x0, y0, rect)
                        for rect in feature.rects if rect.code)
            value = feature.left if total < feature.threshold else feature.right
            stage_sum = max(-32768, min(32767, stage_sum + value))
        if stage_sum < cascade.stage_threshold[s]:
            return False, s
    return True, cascade.stages - 1


# RECTANGLE SUMS

def test_rect_2x2():
    rows = [[x + 10 * y for x in range(COLUMNS)] for y in range(24)]
    I = integral(rows)
    assert rect_sum(I, 0, 0, Rect(1, 1, 2, 2, 1)) == 11 + 12 + 21 + 22
    assert rect_sum(I, 0, 0, Rect(0, 0, 2, 2, 1)) == 0 + 1 + 10 + 11
    assert rect_sum(I, 4, 0, Rect(3, 5, 2, 2, 1)) == 57 + 58 + 67 + 68

    rng = random.Random(5)
    rows = [[rng.randrange(256) for _ in range(COLUMNS)] for _ in range(40)]
    I = integral(rows)
    for _ in range(200):
        rect = Rect(rng.randint(0, 22), rng.randint(0, 22), 2, 2, 1)
        x0, y0 = 2 * rng.randint(0, 52), 2 * rng.randint(0, 8)
        assert rect_sum(I, x0, y0, rect) == direct_sum(rows, x0, y0, rect)


def test_integral_wrap():
    rows = flat(40, 255)
    I = integral(rows)
    assert I[39][127] == (255 * 128 * 40) % (1 << 20) == 257024
    assert I[31][127] == 255 * 128 * 32
    assert I[32][127] == 255 * 128 * 33 - (1 << 20)
    assert rect_sum(I, 104, 16, Rect(0, 0, 24, 24, 1)) == 255 * 576 == 146880


def test_window_against_pixels():
    rows = synthetic_image(11, 40)
    cascade = realistic_cascade(2, stages=4)
    I = integral(rows)
    rng = random.Random(3)
    origins = window_origins(len(rows))
    for x0, y0 in rng.sample(origins, 60):
        detected, last, _ = window_result(I, x0, y0, cascade)
        assert (detected, last) == direct_window(rows, x0, y0, cascade)

    expected = []
    for x0, y0 in origins:
        detected, _, value = window_result(I, x0, y0, cascade)
        if detected:
            expected.append(detection_word(x0, y0, 0, value))
    assert expected and classify_stripe(rows, cascade) == sorted(expected)


# FIRST ROW AND COLUMN

def test_second_stripe_corners():
    first = integral(flat(40, 200))
    second = integral(flat(24, 1))
    band = band_of(first, 40)
    for row in range(24):
        band[row] = list(second[row])
    assert band[31][127] != 0

    feature = Feature((Rect(0, 0, 2, 2, 2),), 9, 100, -100, True)
    assert feature_sum(second, 0, 0, feature) == 8
    assert lane_result(band, 0, 0, True, True, [feature], 100) == (True, 0)
    assert lane_result(band, 0, 0, False, False, [feature], 100)[0] is False

    cascade = one_stage([feature], 100)
    beats = stream_beats([flat(40, 200), flat(24, 1)])
    stripes, error = run_stream(beats, cascade)
    assert not error
    assert len(stripes[1]) == 53
    assert stripes[1][0] == detection_word(0, 0, 0, 0)


def test_lane_matches_window():
    rows = synthetic_image(12, 80)
    cascade = realistic_cascade(4, stages=3)
    I = integral(rows)
    for x0, y0 in window_origins(len(rows))[::7]:
        band = band_of(I, y0 + 24)
        detected, last, value = window_result(I, x0, y0, cascade)
        for s in range(last + 1):
            passed, lane_score = lane_result(band, x0, y0 % 32, y0 == 0, x0 == 0,
                                             cascade.stage_features(s), cascade.stage_threshold[s])
            assert passed == (s < last or detected)
        if detected:
            assert lane_score == value


# ARITHMETIC

def test_stage_saturation():
    always_right = Feature((Rect(0, 0, 1, 1, 1),), -32768, 0, 2047)
    always_left = Feature((Rect(0, 0, 1, 1, 1),), 32767, -2047, 0)
    features = [always_right] * 17 + [always_left]
    I = integral(flat(24, 10))
    cascade = one_stage(features, 30720)
    trace = stage_trace(I, 0, 0, cascade, 0)
    assert trace[15][2] == 32752
    assert trace[16][2] == 32767
    assert trace[17][2] == 30720
    assert window_result(I, 0, 0, cascade) == (True, 0, 0)
    assert window_result(I, 0, 0, one_stage(features, 30721))[0] is False

    falling = [Feature((Rect(0, 0, 1, 1, 1),), 32767, -2047, 0)] * 17
    trace = stage_trace(I, 0, 0, one_stage(falling, -32768), 0)
    assert trace[-1][2] == -32768


def test_weight_codes():
    rows = [[(3 * x + 7 * y) % 256 for x in range(COLUMNS)] for y in range(24)]
    I = integral(rows)
    a, b, c = Rect(0, 0, 4, 4, 1), Rect(5, 2, 3, 6, 2), Rect(10, 10, 5, 1, 3)
    ra, rb, rc = (direct_sum(rows, 2, 0, r) for r in (a, b, c))
    assert feature_sum(I, 2, 0, Feature((a, b, c), 0, 0, 0)) == -ra + 2 * rb + 3 * rc
    assert feature_sum(I, 2, 0, Feature((a, Rect(5, 2, 3, 6, 0), c), 0, 0, 0)) == -ra + 3 * rc
    assert feature_sum(I, 2, 0, Feature((Rect(1, 1, 5, 5, 0),), 0, 0, 0)) == 0

    # 8 * (2^20 - 1) wraps to -8 in 22 bits
    crafted = [[0] * COLUMNS for _ in range(24)]
    crafted[3][5] = (1 << 20) - 1
    whole = Rect(0, 0, 6, 4, 3)
    assert feature_sum(crafted, 0, 0, Feature((Rect(0, 0, 6, 4, 2), whole, whole), 0, 0, 0)) == -8

    # R = -5 is taken modulo 2^20 before the weight
    crafted[3][5] = 0
    crafted[0][1] = 5
    assert rect_sum(crafted, 0, 0, Rect(1, 1, 1, 1, 1)) == (1 << 20) - 5
    assert feature_sum(crafted, 0, 0, Feature((Rect(1, 1, 1, 1, 1),), 0, 0, 0)) == 5 - (1 << 20)
    assert to_signed(0x200000, 22) == -0x200000


def test_feature_word():
    feature = Feature((Rect(1, 2, 3, 4, 2), Rect(31, 31, 31, 31, 3), Rect(0, 0, 0, 0, 1)),
                      -1, -2, 5, True)
    word = feature.encode()
    rect0 = 1 | 2 << 5 | 3 << 10 | 4 << 15 | 2 << 20
    rect1 = 0x3FFFFF
    rect2 = 1 << 20
    expected = (rect0 | rect1 << 22 | rect2 << 44 | 0xFFFF << 66 | 0xFFE << 82 | 5 << 94
                | 1 << 106)
    assert word == expected
    assert Feature.decode(word) == feature
    assert Feature.decode(word | 0xFFFF << 107) == feature

    cascade = one_stage([feature], -5)
    writes = dict(cascade.register_writes())
    assert writes[0x000C] == 1 and writes[0x0008] == 0
    assert writes[0x0100] == 0xFFFB and writes[0x0180] == 0
    assert [writes[0x2000 + 4 * j] for j in range(4)] == [
        word >> (32 * j) & 0xFFFFFFFF for j in range(4)]


def test_leaf_equality():
    I = integral(flat(24, 1))
    feature = Feature((Rect(0, 0, 2, 2, 2),), 8, -7, 7, True)
    assert feature_sum(I, 10, 4, feature) == 8
    assert stage_trace(I, 10, 4, one_stage([feature], 0), 0)[0][1] == 7
    below = Feature((Rect(0, 0, 2, 2, 2),), 9, -7, 7, True)
    assert stage_trace(I, 10, 4, one_stage([below], 0), 0)[0][1] == -7


def test_score_clamp():
    I = integral(flat(24, 1))
    right = Feature((Rect(0, 0, 1, 1, 1),), -32768, 0, 2047)
    for threshold, expected in ((0, 2047), (4093, 2047), (4094, 2047), (4095, 2046), (6141, 0)):
        assert window_result(I, 0, 0, one_stage([right] * 3, threshold)) == (True, 0, expected)
    assert window_result(I, 0, 0, one_stage([right] * 3, 6142))[0] is False
    assert detection_word(104, 1000, 15, 2047) == 104 << 25 | 1000 << 15 | 15 << 11 | 2047


def test_stage_through_511():
    filler = Feature((Rect(0, 0, 1, 1, 1),), -32768, 0, 1)
    cascade = Cascade([filler] * 512, [510, 0], [2, 0], 1)
    assert cascade.stage_indices(0) == [510, 511]
    try:
        Cascade([filler] * 4, [0], [0], 1)
    except ValueError:
        pass
    else:
        raise AssertionError("a stage without an end inside the feature list is refused")


# PIXEL STREAM

def bright_cascade():
    # Passes a window when the mean of its top-left 8x8 exceeds 135, so zero fill shows.
    feature = Feature((Rect(0, 0, 8, 8, 1),), -8640, 1, 0, True)
    return Cascade([feature], [0], [1], 1)


def test_stream_rules():
    cascade = bright_cascade()
    image = flat(30, 150)
    clean = classify_stripe(image, cascade)
    assert len(clean) == 53 * 4

    junk = [(9, 0, 0), (9, 0, 1), (9, 0, 0)]
    stripes, error = run_stream(junk + stream_beats([image, image]), cascade)
    assert stripes == [clean, clean] and not error

    stripes, error = run_stream(stream_beats([image]), cascade, flushed=False)
    assert stripes == [] and not error

    # early tlast on row 3 at column 49
    beats = stream_beats([image])
    row3 = 3 * COLUMNS
    short = beats[:row3 + 49] + [(150, 0, 1)] + beats[row3 + COLUMNS:]
    expected = [list(row) for row in image]
    expected[3][50:] = [0] * (COLUMNS - 50)
    stripes, error = run_stream(short, cascade)
    assert error and stripes == [classify_stripe(expected, cascade)]
    assert stripes[0] != clean

    # missing tlast on row 5, then five extra beats through the next tlast
    row5 = 5 * COLUMNS
    long = (beats[:row5 + 127] + [(150, 0, 0)] + [(0, 0, 0)] * 4 + [(0, 0, 1)]
            + beats[row5 + COLUMNS:])
    stripes, error = run_stream(long, cascade)
    assert error and stripes == [clean]

    # tuser at column 20 of row 26
    row26 = 26 * COLUMNS
    cut = beats[:row26 + 20] + stream_beats([image])
    expected = [list(row) for row in image[:27]]
    expected[26][20:] = [0] * (COLUMNS - 20)
    stripes, error = run_stream(cut, cascade)
    assert error and stripes == [classify_stripe(expected, cascade), clean]

    # flush in mid-line fills the line with zeros and is no line error
    stripes, error = run_stream(beats[:24 * COLUMNS + 10], cascade)
    expected = [list(row) for row in image[:25]]
    expected[24][10:] = [0] * (COLUMNS - 10)
    assert not error and stripes == [classify_stripe(expected, cascade)]

    stripes, error = run_stream(beats[:20 * COLUMNS], cascade)
    assert stripes == [[]] and not error

    # CTRL.flush between beats, then discard until the next tuser
    stripes, error = run_stream(beats + [None] + junk + beats, cascade)
    assert stripes == [clean, clean] and not error

    # a tuser beat inside the discard after a missing tlast starts a new stripe
    late = beats[:127] + [(150, 0, 0), (150, 1, 0), (0, 0, 1)] + beats[COLUMNS:]
    stripes, error = run_stream(late, cascade)
    expected = [[150, 0] + [0] * (COLUMNS - 2)] + [list(row) for row in image[1:]]
    assert error and stripes == [[], classify_stripe(expected, cascade)]


# REALISTIC CASCADE

def test_realistic():
    cascade = realistic_cascade(1)
    assert cascade.stages == 12
    sizes = [len(cascade.stage_features(s)) for s in range(12)]
    assert sizes[0] == 2 and sizes[-1] == 10
    assert all(feature.inside() for feature in cascade.features)
    assert Cascade(cascade.features, cascade.stage_first, cascade.stage_threshold, 12)
    assert realistic_cascade(1).features == cascade.features

    rows = synthetic_image(3, 100)
    assert synthetic_image(3, 100) == rows
    start = time.time()
    words = classify_stripe(rows, cascade)
    assert time.time() - start < 2.0
    assert words == sorted(words)
    for word in words:
        x0, y0 = word >> 25, word >> 15 & 0x3FF
        assert window_result(integral(rows), x0, y0, cascade)[0]


# DETECTION COUNT

def test_detection_count():
    count = DetectionCount()
    assert [count.edge(t) for t in (1, 1, 0, 1, 0, 0)] == [0, 1, 2, 2, 3, 3]

    # A write at the edge that registers a transfer keeps it, one edge later it does not
    count.edge(1)
    assert count.edge(0, write=True) == 1
    count.edge(1)
    count.edge(0)
    assert count.value == 2
    assert count.edge(0, write=True) == 0
    assert count.edge(0, write=True) == 0

    count.value = DETECTIONS_MAX - 1
    assert [count.edge(t) for t in (1, 1, 1, 0)] == [DETECTIONS_MAX - 1, DETECTIONS_MAX,
                                                      DETECTIONS_MAX, DETECTIONS_MAX]
    assert count.edge(0, write=True) == 0


def saturated():
    # The count at 0xFFFF with nothing registered and the flag clear
    count = DetectionCount()
    count.value = DETECTIONS_MAX
    return count


def test_detection_overflow():
    assert STATUS_DET_OVERFLOW == 0x4
    count = DetectionCount()
    assert count.status() == 0

    # Counting up to the limit sets nothing, even with the last transfer registered
    count.value = DETECTIONS_MAX - 2
    assert [count.edge(t) for t in (1, 1, 0)] == [DETECTIONS_MAX - 2, DETECTIONS_MAX - 1,
                                                   DETECTIONS_MAX]
    assert count.status() == 0
    count.edge(0)
    assert count.value == DETECTIONS_MAX and count.status() == 0

    # A transfer at the limit sets the flag at the edge that registers it, not before
    count.edge(1)
    assert count.status() == 0
    count.edge(0)
    assert count.value == DETECTIONS_MAX and count.status() == STATUS_DET_OVERFLOW

    # Kept by a write to STATUS with bit 2 clear and by idle edges, cleared by bit 2
    for data in (0x0, 0x2, 0x1, 0xFFFFFFFB):
        count.edge(0, status_write=data)
        assert count.status() == STATUS_DET_OVERFLOW
    count.edge(0, status_write=0x4)
    assert count.status() == 0 and count.value == DETECTIONS_MAX

    # A clear with no transfer at that edge clears, and a later loss sets it again
    count.edge(1, status_write=0xFFFFFFFF)
    assert count.status() == 0
    count.edge(0)
    assert count.status() == STATUS_DET_OVERFLOW


def test_detection_overflow_edges():
    # A set and a clear at the same edge leave it set
    count = saturated()
    count.edge(1)
    count.edge(0, status_write=0x4)
    assert count.status() == STATUS_DET_OVERFLOW

    # A transfer registered one edge earlier is lost before the clear, which then clears it
    count = saturated()
    count.edge(1)
    count.edge(0)
    count.edge(0, status_write=0x4)
    assert count.status() == 0

    # A transfer registered one edge later is lost after the clear
    count = saturated()
    count.edge(0, status_write=0x4)
    count.edge(1)
    count.edge(0)
    assert count.status() == STATUS_DET_OVERFLOW

    # A transfer registered at the edge of a clearing write is counted after the clear
    count = saturated()
    count.edge(1)
    assert count.edge(0, write=True) == 1
    assert count.status() == 0

    # One edge earlier it is lost before the clear: the flag is set and the count reads 0
    count = saturated()
    count.edge(1)
    count.edge(0)
    assert count.edge(0, write=True) == 0
    assert count.status() == STATUS_DET_OVERFLOW

    # A write to DETECTIONS leaves a set flag, the clearing edge's transfer included
    count = saturated()
    count.edge(1)
    count.edge(1)
    assert count.status() == STATUS_DET_OVERFLOW
    assert count.edge(0, write=True) == 1
    assert count.status() == STATUS_DET_OVERFLOW


def test_detection_overflow_resets():
    count = saturated()
    count.edge(1)
    count.edge(1)
    assert count.status() == STATUS_DET_OVERFLOW

    # A configuration reset alone leaves the flag, the count and the registered transfer
    count.reset(core=False)
    assert count.status() == STATUS_DET_OVERFLOW and count.value == DETECTIONS_MAX
    assert count.registered

    # The core reset clears all three, so the transfer registered before it is not counted
    count.reset()
    assert count.status() == 0 and count.value == 0
    assert count.edge(0) == 0 and count.status() == 0


def test_detection_overflow_saturation_run():
    # The bench's first saturation: the count stops at 0xFFFF with the flag clear, and the
    # first transfer past it sets the flag, which every later one keeps
    count = DetectionCount()
    for _ in range(DETECTIONS_MAX):
        count.edge(1)
    count.edge(0)
    assert count.value == DETECTIONS_MAX and count.status() == 0
    count.edge(1)
    count.edge(0)
    assert count.status() == STATUS_DET_OVERFLOW
    for _ in range(237):
        count.edge(1)
    count.edge(0)
    assert count.value == DETECTIONS_MAX and count.status() == STATUS_DET_OVERFLOW
    assert count.edge(0, write=True) == 0 and count.status() == STATUS_DET_OVERFLOW


def test_every_window_detected():
    # One feature without rectangles against the lowest stage threshold
    cascade = Cascade([Feature((), 0, 0, 0, True)], [0], [-32768], 1)
    assert len(classify_stripe(flat(24, 0), cascade)) == len(window_origins(24)) == 53
    transfers = sum(len(window_origins(height)) for height in (1024, 1024, 500))
    assert transfers == 65773 > DETECTIONS_MAX

    # Release 1.5's saturation run reaches the limit twice, with a transfer past it each time
    transfers = sum(len(window_origins(height)) for height in (1024, 1024, 1024, 1024, 970))
    assert transfers == 131334 > 2 * (DETECTIONS_MAX + 1)


# ISSUE SCHEDULE

def test_schedule():
    feature = Feature((Rect(3, 2, 5, 4, 1), Rect(9, 2, 7, 4, 2)), 0, 0, 0, True)
    tiles = group_tiles(row_group(0, 4, 8), 8)
    requests = issue_schedule(8, tiles, feature)
    assert len(requests) == 4 * 8 * 2 * 4
    tile1 = [r for r in requests if r.tile == 1]
    first = min(tile1, key=lambda r: (r.cycle, r.port))
    assert (first.cycle, first.lane, first.port) == (2, 4, 0)
    assert min(r.cycle for r in tile1 if r.port == 2) == 3
    assert max(r.cycle for r in requests) == 2 * 8 + 2 * 3

    # x0 = 16k + 2 * lane, so tile 0 lane 0 corner 0 reads column 2
    assert [r.column for r in requests if r.cycle == 0] == [2, 7]
    assert bank_conflicts(requests).conflict_cycles > 0
    single = Feature((Rect(3, 2, 5, 4, 1),), 0, 0, 0, True)
    assert conflict_free([single, single], row_group(0, 4, 8), 8)
    assert not conflict_free([single], row_group(0, 4, 6), 6)
    even = Feature((Rect(3, 2, 4, 4, 1),), 0, 0, 0, True)
    assert not conflict_free([even], row_group(0, 4, 8), 8)


TESTS = [value for name, value in sorted(globals().items()) if name.startswith("test_")]


def main():
    for test in TESTS:
        test()
        print(f"ok  {test.__name__}")
    print(f"{len(TESTS)} tests passed")


if __name__ == "__main__":
    main()
