import os
import random
import sys
from collections import deque

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import allier_model as model
from allier_model import Cascade, Feature, Rect

CASES = os.path.join(ROOT, "tests", "cases")
LIST_BASE = 16
WINDOW = model.WINDOW
COLUMNS = model.COLUMNS
LANES = model.LANES
GROUP = 4 * LANES
ROW_WINDOWS = len(model.window_origins(WINDOW))


# FILES

def write_hex(path, words, digits):
    with open(path, "w") as out:
        for word in words:
            out.write(f"{word:0{digits}x}\n")


def folder(name):
    path = os.path.join(CASES, name)
    os.makedirs(path, exist_ok=True)
    return path


def write_case(name, cascade, beats, lists, line_error=False, params=None, later=()):
    path = folder(name)
    writes = cascade.register_writes()
    for more in later:
        writes += more.register_writes()
    meta = [0] * (LIST_BASE + len(lists))
    meta[0] = len(writes)
    meta[1] = len(beats)
    meta[2] = len(lists)
    meta[3] = int(line_error)
    for index, value in (params or {}).items():
        meta[index] = value
    for n, words in enumerate(lists):
        meta[LIST_BASE + n] = len(words)
    words = [word for words in lists for word in words] or [0]
    write_hex(os.path.join(path, "meta.hex"), meta, 8)
    write_hex(os.path.join(path, "regs.hex"), [addr << 32 | data for addr, data in writes], 12)
    write_hex(os.path.join(path, "pix.hex"),
              [tlast << 9 | tuser << 8 | data for data, tuser, tlast in beats], 3)
    write_hex(os.path.join(path, "det.hex"), words, 8)
    sizes = "/".join(str(len(words)) for words in lists)
    print(f"{name}: {len(cascade.features)} features in {cascade.stages} stages, "
          f"{len(beats)} beats, detections {sizes}, line_error {int(line_error)}")


def with_scale(cascade, scale):
    return Cascade(cascade.features, cascade.stage_first, cascade.stage_threshold,
                   cascade.stages, scale)


def stream(cascade, beats):
    return model.run_stream(beats, cascade, flushed=True)


# CASCADES

def samples_of(images):
    samples = []
    for rows in images:
        I = model.integral(rows)
        samples.extend((I, x0, y0) for x0, y0 in model.window_origins(len(rows)))
    return samples


def random_rects(rng, widths=None):
    count = rng.choice((1, 2, 2, 3))
    rects = []
    for code in rng.sample((1, 2, 3), count):
        w = rng.choice(widths) if widths else rng.randint(1, 16)
        h = rng.randint(1, 16)
        rects.append(Rect(rng.randint(0, WINDOW - w), rng.randint(0, WINDOW - h), w, h, code))
    return tuple(rects)


def edge_rects(rng):
    w = rng.randint(1, 12)
    h = rng.randint(1, 12)
    kind = rng.randrange(3)
    x = 0 if kind != 1 else rng.randint(1, WINDOW - w)
    y = 0 if kind != 0 else rng.randint(1, WINDOW - h)
    return (Rect(x, y, w, h, rng.choice((1, 2))),)


def calibrated_cascade(rng, images, counts, make_rects, rate):
    # Feature thresholds at a random quantile of the sums, stage thresholds for the pass
    # share rate, or for every window when rate is None.
    samples = samples_of(images)
    features = []
    stage_first = []
    stage_threshold = []
    for s, count in enumerate(counts):
        sums = [0] * len(samples)
        stage = []
        for f in range(count):
            rects = make_rects(rng, s)
            probe = Feature(rects, 0, 0, 0)
            totals = [model.feature_sum(I, x0, y0, probe) for I, x0, y0 in samples]
            ordered = sorted(totals) or [0]
            threshold = ordered[int(rng.uniform(0.3, 0.7) * (len(ordered) - 1))]
            threshold = max(-32768, min(32767, threshold))
            left = rng.randint(-400, 400)
            right = rng.randint(-400, 400)
            if abs(left - right) < 80:
                right = left + (120 if left < 0 else -120)
            stage.append(Feature(rects, threshold, left, right, f == count - 1))
            for n, total in enumerate(totals):
                sums[n] = model.sat16(sums[n] + (left if total < threshold else right))
        ordered = sorted(sums, reverse=True)
        if not ordered:
            value = 0
        elif rate is None:
            value = ordered[-1]
        else:
            share = rate[s] if isinstance(rate, tuple) else rate
            value = ordered[max(0, int(share * len(ordered)) - 1)]
        stage_first.append(len(features))
        stage_threshold.append(value)
        features.extend(stage)
        samples = [sample for sample, total in zip(samples, sums) if total >= value]
    return Cascade(features, stage_first, stage_threshold, len(counts))


def richest_images(cascade, seeds, height, count):
    scored = []
    for seed in seeds:
        rows = model.synthetic_image(seed, height)
        scored.append((len(model.classify_stripe(rows, cascade)), seed, rows))
    scored.sort(key=lambda item: (-item[0], item[1]))
    return [rows for _, _, rows in scored[:count]]


def feature_index_write(cascade, feature, word):
    return 2 + 2 * cascade.stages + 4 * feature + word


# CROSSBAR TIMING
# One group of one stage, cycle by cycle, from the step list of the bank crossbar and the
# issue rules of the classifier tile. Every bank pointer starts at port 0, as after a reset,
# and the builder does not write. Cycle t runs from edge t to edge t + 1.

PORTS = 16
BANKS = 16
CREDITS = 4
RETURN_DEPTH = 8
LATENCY_MAX = 15


def port_items(tile_windows, features):
    items = [[] for _ in range(PORTS)]
    for r in sorted(model.group_schedule(LANES, tile_windows, features), key=lambda r: r.cycle):
        items[4 * r.tile + r.port].append((r.column % BANKS, r.null))
    return items


def crossbar(tile_windows, features, fault=None, limit=20000):
    # fault names a wrong arbiter that the directed groups must expose: "pointer_5" inverts
    # bank 15's pointer bit for port 5, "pointer_idle" clears bank 11's pointer in a cycle
    # without a head, "fixed" never moves a pointer, and "starve" serves port 3 at bank 7
    # only when no other port asks.
    items = port_items(tile_windows, features)
    count = len(items[0])
    start = [2 * (p // 4) + int(p % 4 >= 2) for p in range(PORTS)]
    issued = [0] * PORTS
    credits = [CREDITS] * PORTS
    queued = [0] * PORTS
    ready = [[None] * count for _ in range(PORTS)]
    hub = [deque() for _ in range(PORTS)]
    arriving = deque()
    credit_back = [False] * PORTS
    responses = [deque() for _ in range(PORTS)]
    mask = [0] * BANKS                  # ports after the last grant
    outstanding = [0] * PORTS
    measuring = [False] * PORTS
    edges = [0] * PORTS
    combined = [0] * 4
    waited = [0] * PORTS
    result = dict(latency=0, longest_wait=0, most_heads=0)
    t = 0
    while min(combined) < count:
        if t > limit:
            raise SystemExit("crossbar model did not finish")

        # Hub queues and arbiters
        while arriving and arriving[0][0] == t:
            _, p, bank, j = arriving.popleft()
            hub[p].append((bank, j))
        heads = {}
        for p in range(PORTS):
            if hub[p]:
                heads.setdefault(hub[p][0][0], []).append(p)
        grant = [False] * PORTS
        for bank in range(BANKS):
            ports = heads.get(bank, [])
            if not ports:
                if fault == "pointer_idle" and bank == 11:
                    mask[bank] = 0
                continue
            eligible = sum(1 << p for p in ports)
            if fault == "starve" and bank == 7 and eligible != 1 << 3:
                eligible &= ~(1 << 3)
            pick = eligible & mask[bank] or eligible
            granted = (pick & -pick).bit_length() - 1
            grant[granted] = True
            mask[bank] = ((1 << PORTS) - 1) & ~((2 << granted) - 1)
            if fault == "pointer_5" and bank == 15:
                mask[bank] ^= 1 << 5
            if fault == "fixed":
                mask[bank] = 0
            result["most_heads"] = max(result["most_heads"], len(ports))
            for p in ports:
                waited[p] = 0 if p == granted else waited[p] + 1
                result["longest_wait"] = max(result["longest_wait"], waited[p])

        # Responses registered at edge t, then combiners and issue
        response = [bool(responses[p]) and responses[p][0][0] == t for p in range(PORTS)]
        for p in range(PORTS):
            if response[p]:
                ready[p][responses[p].popleft()[1]] = t
        pop = [combined[k] < count and all(issued[p] > combined[k] and ready[p][combined[k]] is not None
                                           and ready[p][combined[k]] <= t
                                           for p in range(4 * k, 4 * k + 4)) for k in range(4)]
        issue = [False] * PORTS
        real = [False] * PORTS
        for p in range(PORTS):
            room = queued[p] != RETURN_DEPTH or pop[p // 4]
            if t >= start[p] and issued[p] < count and room:
                null = items[p][issued[p]][1]
                issue[p] = null or credits[p] > 0
                real[p] = issue[p] and not null

        # Corner latency, timed for a request issued with nothing outstanding
        for p in range(PORTS):
            if measuring[p] and response[p]:
                result["latency"] = max(result["latency"], edges[p])
            if real[p] and outstanding[p] == int(response[p]):
                measuring[p] = True
                edges[p] = 0
            else:
                measuring[p] = measuring[p] and not response[p]
                edges[p] = min(edges[p] + 1, LATENCY_MAX)
            outstanding[p] += int(real[p]) - int(response[p])

        # Edge t + 1
        for p in range(PORTS):
            if issue[p]:
                bank, null = items[p][issued[p]]
                if null:
                    ready[p][issued[p]] = t + 1
                else:
                    arriving.append((t + 2, p, bank, issued[p]))
                issued[p] += 1
            credits[p] += int(credit_back[p]) - int(real[p])
            queued[p] += int(issue[p]) - int(pop[p // 4])
            if grant[p]:
                responses[p].append((t + 5, hub[p].popleft()[1]))
        arriving = deque(sorted(arriving))
        for k in range(4):
            combined[k] += int(pop[k])
        credit_back = grant
        t += 1
    return result


# TOP CASES

def workload():
    cascade = with_scale(model.realistic_cascade(1, 12), 3)
    images = richest_images(cascade, range(1000, 1040), 48, 3)
    beats = model.stream_beats(images)
    lists, line_error = stream(cascade, beats)
    write_case("workload", cascade, beats, lists, line_error)


def peak_features(rng, windows, count, name="peak"):
    # Conflict-free features alone and in pairs, chained so that every neighbour pair is too
    good = []
    for _ in range(2500):
        rects = []
        for code in (1, 2):
            w = rng.randrange(1, 12, 2)
            h = rng.randint(1, 12)
            rects.append(Rect(rng.randint(1, WINDOW - w), rng.randint(1, WINDOW - h), w, h, code))
        candidate = Feature(tuple(rects), rng.randint(-2000, 2000), rng.randint(-300, 300),
                            rng.randint(-300, 300))
        if model.conflict_free([candidate, candidate], windows):
            good.append(candidate)
    pairs = {i: [j for j in range(len(good)) if j != i
                 and model.conflict_free([good[i], good[j]], windows)] for i in range(len(good))}
    chain = [max(pairs, key=lambda i: len(pairs[i]))]
    used = {chain[0]: 1}
    while len(chain) < count:
        options = pairs[chain[-1]] or [chain[-1]]
        pick = min(options, key=lambda j: (used.get(j, 0), j))
        used[pick] = used.get(pick, 0) + 1
        chain.append(pick)
    features = [good[i] for i in chain]
    if not model.conflict_free(features, windows):
        raise SystemExit(f"{name}: no conflict-free chain")
    print(f"{name}: {len(good)} conflict-free features, {len(used)} of them in the chain")
    return features


def column_features(rng, windows, count, codes):
    # Rectangles on the columns of one conflict-free rectangle, so that no port meets another
    # bank when it moves to the next rectangle or feature
    for _ in range(200):
        w = rng.randrange(1, 12, 2)
        x = rng.randint(1, WINDOW - w)
        features = []
        for _ in range(count):
            rects = []
            for code in codes:
                h = rng.randint(1, 12)
                rects.append(Rect(x, rng.randint(1, WINDOW - h), w, h, code))
            features.append(Feature(tuple(rects), rng.randint(-2000, 2000), rng.randint(-300, 300),
                                    rng.randint(-300, 300)))
        if model.conflict_free(features, windows):
            return features
    raise SystemExit(f"peak: no conflict-free chain of {len(codes)} rectangles")


def peak():
    rng = random.Random(12)
    windows = model.row_group(0, 0, LANES)
    chosen = peak_features(rng, windows, 24)
    three = column_features(random.Random(121), windows, 24, (1, 2, 3))
    one = column_features(random.Random(122), windows, 24, (2,))
    short, long = 8, 24
    filler = Feature((Rect(1, 1, 3, 3, 1),), 0, 1, 1, True)

    def chain(features, n):
        return [Feature(f.rects, f.threshold, f.left, f.right, k == n - 1)
                for k, f in enumerate(features[:n])]

    features = chain(chosen, short) + [filler] * (32 - short) + chain(chosen, long)
    features += chain(three, short) + chain(three, long) + chain(one, short) + chain(one, long)
    firsts = (0, 32, 56, 64, 88, 96)
    rows = model.synthetic_image(7, 24)
    beats = model.stream_beats([rows])
    lists = []
    for first in firsts:
        more, _ = stream(Cascade(features, [first], [-32768], 1, 1), beats)
        lists += more
    for name, group in (("two rectangles", chosen), ("three rectangles", three),
                        ("one rectangle", one)):
        for n in (short, long):
            requests = model.group_schedule(LANES, model.group_tiles(windows, LANES), group[:n])
            print(f"peak: {n} features of {name}, "
                  f"{model.bank_conflicts(requests).retries} retries")
    write_case("peak", Cascade(features, [0], [-32768], 1, 1), beats, lists,
               params={4: short, 5: firsts[1], 6: long, 7: firsts[2], 8: firsts[3], 9: firsts[4],
                       10: firsts[5]})


def reset_core():
    cascade = with_scale(model.realistic_cascade(2, 6), 5)
    first = model.synthetic_image(2001, 40)
    second = richest_images(cascade, range(2100, 2120), 32, 1)[0]
    beats = model.stream_beats([first]) + model.stream_beats([second])
    lists, _ = stream(cascade, model.stream_beats([second]))
    write_case("reset_core", cascade, beats, lists, params={4: 30 * COLUMNS + 40, 5: 40 * COLUMNS})


def reset_cfg():
    cascade = with_scale(model.realistic_cascade(3, 8), 2)
    images = richest_images(cascade, range(3000, 3030), 40, 2)
    beats = model.stream_beats(images)
    lists, line_error = stream(cascade, beats)
    write_case("reset_cfg", cascade, beats, lists, line_error, params={4: 30 * COLUMNS})


def reset_sweep():
    cascade = with_scale(model.realistic_cascade(4, 3), 9)
    rows = richest_images(cascade, range(4000, 4040), 24, 1)[0]
    beats = model.stream_beats([rows])
    lists, line_error = stream(cascade, beats)
    index = feature_index_write(cascade, cascade.stage_first[0], 1)
    addr, _ = cascade.register_writes()[index]
    assert addr == model.FEATURE + 16 * cascade.stage_first[0] + 4
    write_case("reset_sweep", cascade, beats, lists, line_error, params={4: index})


def border_sensitivity(cascade, first, second):
    # Windows of the second stripe at x0 = 0 or y0 = 0 whose last stage would change if
    # row -1 and column -1 read the band instead of zero.
    I1 = model.integral(first)
    I2 = model.integral(second)
    last = cascade.stages - 1
    head = Cascade(cascade.features, cascade.stage_first, cascade.stage_threshold, last)
    features = cascade.stage_features(last)
    changed = reached = 0
    for x0, y0 in model.window_origins(len(second)):
        if x0 and y0:
            continue
        if last and not model.window_result(I2, x0, y0, head)[0]:
            continue
        band = [[0] * COLUMNS for _ in range(model.BAND_ROWS)]
        for y, line in enumerate(I1):
            band[y % model.BAND_ROWS] = line
        for y in range(y0 + WINDOW):
            band[y % model.BAND_ROWS] = I2[y]
        slot = y0 % model.BAND_ROWS
        good = model.lane_result(band, x0, slot, y0 == 0, x0 == 0, features,
                                 cascade.stage_threshold[last])
        bad = model.lane_result(band, x0, slot, False, False, features,
                                cascade.stage_threshold[last])
        reached += 1
        changed += good != bad
    return changed, reached


def stripes():
    rng = random.Random(16)
    first = model.synthetic_image(6001, 36)
    second = model.synthetic_image(6002, 30)

    def make(rng, s):
        return edge_rects(rng) if s == 3 else random_rects(rng)

    cascade = with_scale(calibrated_cascade(rng, [first, second], (3, 4, 5, 8), make, 0.62), 6)
    beats = model.stream_beats([first, second])
    lists, line_error = stream(cascade, beats)
    changed, reached = border_sensitivity(cascade, first, second)
    print(f"stripes: {changed} of {reached} border windows reaching the last stage depend on"
          " zero reads")
    write_case("stripes", cascade, beats, lists, line_error, params={4: len(first) * COLUMNS})


def holdoff():
    rng = random.Random(17)
    rows = model.synthetic_image(7001, 32)
    cascade = with_scale(calibrated_cascade(rng, [rows], (2, 2, 3), lambda r, s: random_rects(r),
                                            None), 4)
    beats = model.stream_beats([rows])
    lists, line_error = stream(cascade, beats)
    assert len(lists[0]) == len(model.window_origins(32))
    write_case("holdoff", cascade, beats, lists, line_error)


def crossbar_feature(rng, widths):
    rects = []
    for code in rng.sample((1, 2, 3), rng.choice((1, 2, 3))):
        h = rng.randint(1, 12)
        rects.append(Rect(rng.randint(0, WINDOW - 1), rng.randint(0, WINDOW - h), rng.choice(widths),
                          h, code))
    return Feature(tuple(rects), rng.randint(-2000, 2000), rng.randint(-300, 300),
                   rng.randint(-300, 300), True)


CROSSBAR_FAULTS = ("pointer_5", "pointer_idle", "fixed", "starve")


def crossbar_directed(tile_windows):
    # The worst meeting of heads on one bank among widths that are mostly multiples of 8, then
    # for each wrong arbiter that none of the chosen groups exposes yet, the first feature
    # whose LATENCY it changes. Every choice keeps LATENCY below its saturation at 15.
    rng = random.Random(181)
    worst = None
    for _ in range(1500):
        feature = crossbar_feature(rng, (16, 16, 16, 8, 24) + tuple(range(1, 32)))
        timing = crossbar(tile_windows, [feature])
        key = (timing["most_heads"], timing["longest_wait"])
        if timing["latency"] < LATENCY_MAX and (worst is None or key > worst[0]):
            worst = (key, feature)
    chosen = [worst[1]]

    def exposes(feature, fault):
        good = crossbar(tile_windows, [feature])["latency"]
        return good < LATENCY_MAX and crossbar(tile_windows, [feature], fault)["latency"] != good

    for fault in CROSSBAR_FAULTS:
        tries = 0
        while not any(exposes(feature, fault) for feature in chosen):
            tries += 1
            if tries > 5000:
                raise SystemExit(f"conflicts: no directed group exposes {fault}")
            feature = crossbar_feature(rng, tuple(range(1, 21)) + (16, 8, 4))
            if exposes(feature, fault):
                chosen.append(feature)
    return chosen


def conflicts(directed=None):
    rng = random.Random(18)
    rows = model.synthetic_image(8001, 56)

    def make(rng, s):
        return random_rects(rng, widths=(2, 4, 4, 8, 12, 16, 16, 20))

    cascade = with_scale(calibrated_cascade(rng, [rows], (4, 5, 6, 6), make, 0.55), 7)
    beats = model.stream_beats([rows])
    lists, line_error = stream(cascade, beats)
    windows = model.row_group(0, 0, LANES)
    requests = model.group_schedule(LANES, model.group_tiles(windows, LANES),
                                    cascade.stage_features(0))
    found = model.bank_conflicts(requests)
    print(f"conflicts: stage 0 on the first group: {found.conflict_cycles} of {found.cycles}"
          f" cycles in conflict, {found.retries} of {found.requests} requests retried")

    # Directed groups, one feature each on the first group of a 24-row stripe
    tile_windows = model.group_tiles(windows, LANES)
    if directed is None:
        directed = crossbar_directed(tile_windows)
    short = model.synthetic_image(8002, WINDOW)
    latencies = [0] * 8
    for n, feature in enumerate(directed):
        timing = crossbar(tile_windows, [feature])
        latencies[n // 8] |= timing["latency"] << (4 * (n % 8))
        single = Cascade([feature], [0], [-32768], 1)
        more, _ = stream(single, model.stream_beats([short]))
        lists += more
        wrong = ", ".join(f"{fault} {crossbar(tile_windows, [feature], fault)['latency']}"
                          for fault in CROSSBAR_FAULTS)
        print(f"conflicts: directed group {n}: LATENCY {timing['latency']} ({wrong}), longest"
              f" wait {timing['longest_wait']}, {timing['most_heads']} heads on one bank, rectangles"
              f" {[(r.x, r.y, r.w, r.h) for r in feature.rects if r.code]}")
    combined = Cascade(cascade.features + list(directed), cascade.stage_first,
                       cascade.stage_threshold, cascade.stages, cascade.scale)
    params = {4: len(directed), 5: len(beats), 6: WINDOW * COLUMNS, 7: len(cascade.features)}
    params.update({8 + k: word for k, word in enumerate(latencies)})
    write_case("conflicts", combined, beats + model.stream_beats([short]), lists, line_error,
               params)


def malformed():
    cascade = with_scale(model.realistic_cascade(9, 4), 1)
    first = model.synthetic_image(9001, 30)
    second = model.synthetic_image(9002, 26)
    beats = [(17 * n & 0xFF, 0, int(n == 5)) for n in range(9)]
    for y, line in enumerate(first[:28]):
        for x, pixel in enumerate(line):
            beat = (pixel, int(x == 0 and y == 0), int(x == COLUMNS - 1))
            if y == 5 and x == 70:
                beats.append((pixel, 0, 1))
                break
            if y == 9 and x == COLUMNS - 1:
                beats.append((pixel, 0, 0))
                beats.extend([(200, 0, 0), (201, 0, 0), (202, 0, 1)])
                break
            if y == 27 and x == 50:
                break
            beats.append(beat)
    beats.extend(model.stream_beats([second]))
    lists, line_error = stream(cascade, beats)
    assert line_error and len(lists) == 2
    write_case("malformed", cascade, beats, lists, line_error)


def axil():
    cascade = with_scale(model.realistic_cascade(10, 5), 12)
    rows = richest_images(cascade, range(10000, 10020), 40, 1)[0]
    beats = model.stream_beats([rows])
    lists, line_error = stream(cascade, beats)
    write_case("axil", cascade, beats, lists, line_error)


def disable():
    rng = random.Random(21)
    first = model.synthetic_image(11001, 40)
    second = model.synthetic_image(11002, 26)
    cascade = with_scale(calibrated_cascade(rng, [first, second], (2, 3),
                                            lambda r, s: random_rects(r), None), 8)
    beats = model.stream_beats([first]) + model.stream_beats([second])
    fresh, _ = stream(cascade, model.stream_beats([second]))
    interrupted = [model.classify_stripe(first, cascade)]
    write_case("disable", cascade, beats, fresh + interrupted,
               params={4: 34 * COLUMNS, 5: 40 * COLUMNS})


def top_rects(rng, s):
    # One rectangle on the top window edge, so windows with y0 > 0 read row y0 - 1
    w = rng.randint(1, 16)
    rects = [Rect(rng.randint(0, WINDOW - w), 0, w, rng.randint(1, 12), rng.choice((1, 2)))]
    w = rng.randint(1, 16)
    h = rng.randint(1, 16)
    rects.append(Rect(rng.randint(0, WINDOW - w), rng.randint(0, WINDOW - h), w, h, 3))
    return tuple(rects)


def band_result(band, x0, y0, cascade):
    value = 0
    for s in range(cascade.stages):
        passed, value = model.lane_result(band, x0, y0 % model.BAND_ROWS, y0 == 0, x0 == 0,
                                          cascade.stage_features(s), cascade.stage_threshold[s])
        if not passed:
            return None
    return value


def early_overwrite(cascade, rows):
    # Windows whose result would change if row y0 + 31 had overwritten row y0 - 1
    I = model.integral(rows)
    changed = tried = 0
    for x0, y0 in model.window_origins(len(rows)):
        if y0 == 0 or y0 + 31 >= len(rows):
            continue
        band = [[0] * COLUMNS for _ in range(model.BAND_ROWS)]
        for y in range(y0 - 1, y0 + WINDOW):
            band[y % model.BAND_ROWS] = I[y]
        good = band_result(band, x0, y0, cascade)
        band[(y0 - 1) % model.BAND_ROWS] = I[y0 + 31]
        tried += 1
        changed += good != band_result(band, x0, y0, cascade)
    return changed, tried


def protocols():
    rng = random.Random(22)
    first = model.synthetic_image(12001, 24)
    second = model.synthetic_image(12002, 24)
    tall = model.synthetic_image(12003, 64)
    held = model.synthetic_image(12004, 80)

    # Top-edge cascade for stripes 1 to 3
    edge = with_scale(calibrated_cascade(rng, [first, second] * 10 + [tall], (4, 4),
                                           top_rects, 0.7), 2)
    cut = 23 * COLUMNS + 50
    beats = model.stream_beats([first]) + model.stream_beats([second])[:cut]
    second_start = len(first) * COLUMNS
    tall_start = len(beats)
    beats += model.stream_beats([tall])
    lists, line_error = stream(edge, beats)
    assert len(lists) == 3 and line_error
    assert sum(word >> 15 & 0x3FF == 0 for word in lists[1]) > 16
    changed, tried = early_overwrite(edge, tall)
    print(f"protocols: {changed} of {tried} windows of the tall stripe change if row y0 - 1 is"
          " overwritten by row y0 + 31")
    assert changed > tried // 4

    # Sparse cascade for stripe 4. Stage 0 is one feature on small rectangles, which vary
    # most from row to row, passing about one window per origin row.
    samples = samples_of([held])
    best = None
    for _ in range(200):
        rects = tuple(Rect(rng.randint(0, WINDOW - 4), rng.randint(0, WINDOW - 4),
                           rng.randint(1, 4), rng.randint(1, 4), code) for code in (1, 2))
        probe = Feature(rects, 0, 0, 0)
        sums = [model.feature_sum(I, x0, y0, probe) for I, x0, y0 in samples]
        threshold = sorted(sums, reverse=True)[len(sums) // ROW_WINDOWS - 1]
        spread = len({y0 for (I, x0, y0), total in zip(samples, sums) if total >= threshold})
        if abs(threshold) < 32768 and (best is None or spread > best[0]):
            best = (spread, Feature(rects, threshold, -200, 200, True))
    gate = best[1]
    later = calibrated_cascade(rng, [held], (1, 3), lambda r, s: random_rects(r), 0.7)
    sparse = Cascade([gate] + later.features[1:], [0, 1], [0, later.stage_threshold[1]], 2, 3)
    head = Cascade(sparse.features, sparse.stage_first, sparse.stage_threshold, 1)
    I = model.integral(held)
    rows = [y0 for x0, y0 in model.window_origins(len(held))
            if model.window_result(I, x0, y0, head)[0]]
    print(f"protocols: stage 0 passes {len(rows)} windows on {len(set(rows))} of "
          f"{(len(held) - WINDOW) // 2 + 1} origin rows, first at y0 = {min(rows)}")
    assert 10 < len(rows) < GROUP and min(rows) + 31 < len(held)

    more, _ = stream(sparse, model.stream_beats([held]))

    # Slow cascade for stripe 5: one stage of 12 features that every window passes takes each
    # tile 240 cycles a group, longer than the input needs for 40 windows, so the builder runs
    # into the lifetime limit again and again with the raster anywhere in its row.
    ahead = model.synthetic_image(12005, 64)
    chain = peak_features(random.Random(221), model.row_group(0, 0, LANES), 12, "protocols")
    slow = Cascade([Feature(f.rects, f.threshold, f.left, f.right, k == len(chain) - 1)
                    for k, f in enumerate(chain)], [0], [-32768], 1, 4)
    last, _ = stream(slow, model.stream_beats([ahead]))
    spanning = sum(1 for k in range(len(model.window_origins(len(ahead))) // GROUP)
                   if GROUP * k % ROW_WINDOWS > ROW_WINDOWS - GROUP)
    print(f"protocols: stripe 5 has {len(last[0])} windows, {spanning} raster groups reach into"
          " the next origin row")

    params = {4: len(edge.register_writes()), 5: second_start, 6: tall_start, 7: len(beats),
              8: len(edge.register_writes()) + len(sparse.register_writes()),
              9: len(beats) + len(held) * COLUMNS}
    write_case("protocols", edge, beats + model.stream_beats([held]) + model.stream_beats([ahead]),
               lists + more + last, line_error, params, later=(sparse, slow))


def random_rows(rng, height):
    return [[rng.randrange(256) for _ in range(COLUMNS)] for _ in range(height)]


def empty_rects():
    # Features 2n and 2n + 1 hold the same empty rectangle, and both set their bit of the
    # score only when its sum is 0, so every window scores 1023. The first three rectangles
    # have all four corners in column -1 or row -1 on the first window column or row. A 40-row
    # stripe under a stage of its own (STAGE_FIRST at feature 11) goes first, so that band row
    # 31 and column 127 hold data when the empty rectangles are read.
    empty = (Rect(3, 0, 5, 0, 2), Rect(0, 3, 0, 5, 2), Rect(0, 0, 0, 0, 3), Rect(7, 9, 4, 0, 1),
             Rect(6, 2, 0, 9, 3))
    features = []
    for n, rect in enumerate(empty):
        features.append(Feature((rect,), 0, 0, 1 << 2 * n))
        features.append(Feature((rect,), 1, 1 << 2 * n + 1, 0))
    features.append(Feature((), 0, 0, 0, True))
    fill_first = len(features)
    features.append(Feature((), 0, 0, 5, True))
    cascade = Cascade(features, [0], [0], 1, 0)
    fill = Cascade(features, [fill_first], [0], 1, 0)

    rng = random.Random(24)
    band = random_rows(rng, 40)
    rows = random_rows(rng, 28)
    fill_beats = model.stream_beats([band])
    beats = model.stream_beats([rows])
    first, _ = stream(fill, fill_beats)
    second, _ = stream(cascade, beats)
    assert len(second[0]) == len(model.window_origins(len(rows)))
    assert all(word & 0x7FF == 1023 for word in second[0])
    write_case("empty_rects", cascade, fill_beats + beats, first + second,
               params={4: fill_first, 5: len(fill_beats)})


def flush_beats():
    # Eleven features, each a bit of the score from one rectangle on the window's bottom rows,
    # so that row 31 of a 32-row stripe sets the scores of y0 = 8. Every window passes. The
    # first two set their bits when one pixel of the last row, in column 0 or 1, is not zero,
    # so that the scores also tell how many beats of row 31 were taken.
    rng = random.Random(25)
    first = model.synthetic_image(15001, 32)
    second = model.synthetic_image(15002, 32)
    samples = samples_of([first, second])
    features = []
    for k in range(11):
        w = rng.randint(2, 8)
        h = rng.randint(1, 4)
        rect = Rect(rng.randint(0, WINDOW - w), WINDOW - h, w, h, rng.choice((1, 2, 3)))
        if k < 2:
            rect = Rect(k, WINDOW - 1, 1, 1, 2)
        probe = Feature((rect,), 0, 0, 0)
        sums = sorted(model.feature_sum(I, x0, y0, probe) for I, x0, y0 in samples)
        threshold = max(-32768, min(32767, sums[len(sums) // 2])) if k >= 2 else 1
        features.append(Feature((rect,), threshold, 0, 1 << k, k == 10))
    cascade = Cascade(features, [0], [0], 1, 13)

    # Input A: rows 0 to 30 and two beats of row 31 are taken before the flush, and the third
    # beat is offered and discarded after it
    held = model.stream_beats([first])[:31 * COLUMNS + 3]
    taken = len(held) - 1
    lists, _ = stream(cascade, held[:taken] + [None] + held[taken:])

    # Input B: row 30 is one beat with tlast, and one or two beats of row 31 are taken during
    # its zero fill, ahead of the flush
    short = model.stream_beats([second])[:30 * COLUMNS] + [(second[30][0], 0, 1)]
    tail = [(pixel, 0, int(x == COLUMNS - 1)) for x, pixel in enumerate(second[31])]
    for count in (1, 2):
        more, line_error = stream(cascade, short + tail[:count] + [None] + tail[count:])
        assert line_error
        lists += more
    assert lists[1] != lists[2]
    assert all(len(words) == len(model.window_origins(32)) for words in lists)

    full = set(model.classify_stripe(first, cascade))
    changed = sum(1 for word in lists[0] if word not in full)
    print(f"flush_beats: {changed} words of input A change with the zero fill of row 31")
    assert changed > 0
    write_case("flush_beats", cascade, held + short + tail, lists, True,
               params={4: len(held), 5: taken, 6: len(held) + len(short) - 1})


# TILE CASES

FWD_W = max(144, 15 * LANES + 4)


def tile_case(name, rng, band, groups):
    # groups: (windows, start lane, features, stage threshold); windows hold (x0, y0) or None
    path = folder(name)
    beats = []
    counts = []
    expect = []
    requests = []
    request_counts = []
    for windows, start, features, threshold in groups:
        load = start << (15 * LANES)
        for lane, window in enumerate(windows):
            if window:
                x0, y0 = window
                fields = 1 << 14 | int(y0 == 0) << 13 | int(x0 == 0) << 12 | (y0 % 32) << 7 | x0
                load |= fields << (15 * lane)
        group_beats = [load]
        for _ in range(3):
            group_beats.append(rng.getrandbits(15 * LANES + 4))
        for k, feature in enumerate(features):
            word = feature.encode()
            if k == len(features) - 1:
                word |= (threshold & 0xFFFF) << 128
            group_beats.append(1 << FWD_W | word)
        beats.extend(group_beats)
        counts.append(len(group_beats))

        result = 0
        for lane, window in enumerate(windows):
            if window:
                x0, y0 = window
                passed, value = model.lane_result(band, x0, y0 % 32, y0 == 0, x0 == 0, features,
                                                  threshold)
                result |= (int(passed) << 11 | value) << (12 * lane)
        expect.append(result)

        schedule = model.group_schedule(LANES, [windows], features, [start])
        for port in range(4):
            sent = [r for r in schedule if r.port == port and not r.null]
            sent.sort(key=lambda r: r.cycle)
            request_counts.append(len(sent))
            for r in sent:
                requests.append((r.column % 16) << 8 | (r.row % 32) << 3 | r.column >> 4)

    meta = [0] * (LIST_BASE + len(groups))
    meta[0] = len(groups)
    meta[1] = len(beats)
    for n, count in enumerate(counts):
        meta[LIST_BASE + n] = count
    write_hex(os.path.join(path, "meta.hex"), meta, 8)
    write_hex(os.path.join(path, "beats.hex"), beats, (FWD_W + 4) // 4)
    write_hex(os.path.join(path, "expect.hex"), expect, (12 * LANES + 3) // 4)
    write_hex(os.path.join(path, "reqs.hex"), request_counts, 4)
    write_hex(os.path.join(path, "req.hex"), requests or [0], 3)
    write_hex(os.path.join(path, "band.hex"), [band[y][x] for y in range(32) for x in range(COLUMNS)],
              5)
    print(f"{name}: {len(groups)} groups, {len(beats)} beats, {len(requests)} requests")


def tile_band(seed):
    # Integral rows of a synthetic image in slots 0 to 31, so sums inside a window are plausible
    I = model.integral(model.synthetic_image(seed, 48))
    return model.band_of(I, 48)


def lane_threshold(band, windows, features):
    # Stage threshold near the median stage sum of the valid lanes
    valid = [w for w in windows if w]
    low, high = -32768, 32767
    while low < high:
        middle = (low + high + 1) // 2
        passed = sum(model.lane_result(band, x0, y0 % 32, y0 == 0, x0 == 0, features, middle)[0]
                     for x0, y0 in valid)
        if 2 * passed >= len(valid):
            low = middle
        else:
            high = middle - 1
    return low


def tile_feature(rng, band, windows, kind):
    if kind == "none":
        rects = (Rect(rng.randint(0, 31), rng.randint(0, 31), rng.randint(0, 31),
                      rng.randint(0, 31), 0),)
    elif kind == "three":
        rects = tuple(Rect(rng.randint(0, 20), rng.randint(0, 20), rng.randint(1, 12),
                           rng.randint(1, 12), code) for code in (1, 2, 3))
    elif kind == "border":
        rects = (Rect(0, 0, rng.randint(1, 12), rng.randint(1, 12), 2),
                 Rect(rng.randint(0, 8), 0, rng.randint(1, 12), rng.randint(1, 12), 1))
    elif kind == "wide":
        rects = tuple(Rect(rng.randint(0, 31), rng.randint(0, 31), rng.randint(0, 31),
                           rng.randint(0, 31), rng.randint(1, 3)) for _ in range(rng.randint(1, 3)))
    else:
        rects = random_rects(rng)
    valid = [w for w in windows if w]
    # Feature threshold near the median of the lane sums, found through the stage result
    low, high = -32768, 32767
    while low < high:
        middle = (low + high + 1) // 2
        trial = [Feature(rects, middle, 0, 1)]
        right = sum(model.lane_result(band, x0, y0 % 32, y0 == 0, x0 == 0, trial, 1)[0]
                    for x0, y0 in valid)
        if 2 * right >= len(valid):
            low = middle
        else:
            high = middle - 1
    left = rng.randint(-2048, 2047)
    right = rng.randint(-2048, 2047)
    return Feature(rects, low, left, right)


def tile_windows(rng, masked, border):
    windows = []
    for lane in range(LANES):
        if rng.random() < masked:
            windows.append(None)
            continue
        x0 = 0 if rng.random() < border else 2 * rng.randint(0, 52)
        y0 = 0 if rng.random() < border else 2 * rng.randint(0, 40)
        windows.append((x0, y0))
    if not any(windows):
        windows[rng.randrange(LANES)] = (2 * rng.randint(0, 52), 2 * rng.randint(0, 40))
    return windows


def tile_features():
    rng = random.Random(31)
    band = tile_band(31001)
    kinds = ("two", "two", "three", "none", "border", "wide")
    groups = []
    for g in range(48):
        masked = 0.0 if g < 4 else 0.25
        windows = tile_windows(rng, masked, 0.2)
        count = rng.randint(1, 6)
        features = [tile_feature(rng, band, windows, rng.choice(kinds)) for _ in range(count)]
        features[-1] = Feature(features[-1].rects, features[-1].threshold, features[-1].left,
                               features[-1].right, True)
        groups.append((windows, rng.randrange(LANES), features,
                       lane_threshold(band, windows, features)))
    tile_case("tile_features", rng, band, groups)


def tile_peak():
    rng = random.Random(33)
    band = tile_band(33001)
    groups = []
    for count in (4, 20):
        windows = [(2 * lane + 10, 6) for lane in range(LANES)]
        features = []
        for k in range(count):
            rects = tuple(Rect(rng.randint(1, 12), rng.randint(1, 12), rng.randrange(1, 12, 2),
                               rng.randint(1, 12), code) for code in (1, 2))
            features.append(Feature(rects, rng.randint(-3000, 3000), rng.randint(-300, 300),
                                    rng.randint(-300, 300), k == count - 1))
        groups.append((windows, 0, features, -32768))
    tile_case("tile_peak", rng, band, groups)


def main():
    # "crossbar SEED COUNT" writes the conflicts case with COUNT random directed groups instead,
    # to hold the crossbar timing against the RTL. Run the generator again afterwards.
    if sys.argv[1:2] == ["crossbar"]:
        rng = random.Random(int(sys.argv[2]))
        conflicts([crossbar_feature(rng, tuple(range(1, 21)) + (16, 8, 4))
                   for _ in range(int(sys.argv[3]))])
        return
    for make in (workload, peak, reset_core, reset_cfg, reset_sweep, stripes, holdoff, conflicts,
                 malformed, axil, disable, protocols, empty_rects, flush_beats, tile_features,
                 tile_peak):
        make()


if __name__ == "__main__":
    main()
