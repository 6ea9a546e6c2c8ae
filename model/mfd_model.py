# Edelweiss-MFD block model

from dataclasses import dataclass, field

import fp32_ops as fp

CLASSES = 8
BANDS = 16
PAIRS = BANDS * (BANDS + 1) // 2
MAX_PIXELS = 4096
MAX_PASS_COUNT = 15
PACKET_BEATS = 145
COMPONENT_MASK = 0xFFF

INVALID_FLAG = 1 << 27
ERROR_WORD = 1 << 28
SCORE_MIN = -(1 << 23)
SCORE_MAX = (1 << 23) - 1
EXPONENT_MIN = -128
MANTISSA_MIN = -32768
MANTISSA_MAX = 32767
COVARIANCE_MIN = -(1 << 31)
COVARIANCE_MAX = (1 << 31) - 1

# Timing figures of the specification, for reference only (not modelled)
LATENCY_CYCLES = 17
ITERATION_CYCLES_PER_PIXEL = 16
COVARIANCE_CYCLES_PER_PIXEL = 33
SCORING_CYCLES_PER_PIXEL = 18
TILE_CYCLES_LIMIT = 600_000
TILE_CYCLES_LIMIT_PIXELS = 4096
TILE_CYCLES_LIMIT_PASS_COUNT = 4
OUTPUT_FIFO_WORDS = 4
RESET_MIN_CYCLES = 4
BIST_ACK_MAX_EDGES = 8


def pair_index(i, j):
    if i > j:
        i, j = j, i
    return 16 * i - i * (i - 1) // 2 + (j - i)


# Classification and iteration

def distance(pixel, centroid):
    return sum((x - m) * (x - m) for x, m in zip(pixel, centroid))


def classify(pixel, centroids):
    best_class = 0
    best_distance = distance(pixel, centroids[0])
    for c in range(1, CLASSES):
        d = distance(pixel, centroids[c])
        if d < best_distance:
            best_class = c
            best_distance = d
    return best_class


def iterate(centroids, pixels):
    """One iteration pass: returns the new centroids, band sums and counts."""
    sums = [[0] * BANDS for _ in range(CLASSES)]
    counts = [0] * CLASSES
    for pixel in pixels:
        c = classify(pixel, centroids)
        counts[c] += 1
        for b in range(BANDS):
            sums[c][b] += pixel[b]

    updated = []
    for c in range(CLASSES):
        n = counts[c]
        if n == 0:
            updated.append(list(centroids[c]))
        else:
            updated.append([(2 * sums[c][b] + n) // (2 * n) for b in range(BANDS)])
    return updated, sums, counts


# Covariance pass

def covariance(centroids, pixels):
    """Covariance words of every class, 136 per class in pair index order, and the counts."""
    words = [[0] * PAIRS for _ in range(CLASSES)]
    counts = [0] * CLASSES
    for pixel in pixels:
        c = classify(pixel, centroids)
        counts[c] += 1
        d = [x - m for x, m in zip(pixel, centroids[c])]
        row = words[c]
        for i in range(BANDS):
            for j in range(i, BANDS):
                p = pair_index(i, j)
                value = row[p] + ((d[i] * d[j]) >> 6)
                row[p] = min(max(value, COVARIANCE_MIN), COVARIANCE_MAX)
    return words, counts


# FP32 phase

@dataclass
class ClassWeights:
    valid: bool
    reason: str = ""
    exponent: int = EXPONENT_MIN
    mantissas: list = field(default_factory=lambda: [0] * BANDS)
    pivots: list = field(default_factory=list)
    offsets: list = field(default_factory=list)
    normalizer: int = None
    weights: list = field(default_factory=list)
    factor: list = None


def describe(a):
    if fp.is_nan(a):
        return "NaN"
    if fp.is_inf(a):
        return "-infinity" if a >> 31 else "+infinity"
    if fp.is_zero(a):
        return "-0" if a >> 31 else "+0"
    return "%.9g (0x%08X)" % (fp.to_float(a), a)


def quantize(weights):
    exponents = [fp.decode(w)[3] + 23 for w in weights if not fp.is_zero(w)]
    exponent = max(max(exponents) - 14, EXPONENT_MIN) if exponents else EXPONENT_MIN

    mantissas = []
    for w in weights:
        kind, sign, significand, power = fp.decode(w)
        if kind == fp.ZERO:
            mantissas.append(0)
            continue
        shift = power - exponent
        if shift >= 0:
            value = significand << shift
        else:
            value = significand >> -shift
            remainder = significand & ((1 << -shift) - 1)
            half = 1 << (-shift - 1)
            if remainder > half or (remainder == half and value & 1):
                value += 1
        if sign:
            value = -value
        mantissas.append(min(max(value, MANTISSA_MIN), MANTISSA_MAX))
    return exponent, mantissas


def class_weights(words, centroid, target):
    """FP32 phase of one class, in the order of operations of the specification."""
    result = ClassWeights(valid=False)

    # convert
    a = [[0] * BANDS for _ in range(BANDS)]
    for i in range(BANDS):
        for j in range(i, BANDS):
            a[i][j] = fp.f_from_int(words[pair_index(i, j)])
            a[j][i] = a[i][j]

    # Cholesky factor
    factor = [[fp.POSITIVE_ZERO] * BANDS for _ in range(BANDS)]
    result.factor = factor
    for j in range(BANDS):
        s = a[j][j]
        for k in range(j):
            p = fp.f_mul(factor[j][k], factor[j][k])
            s = fp.f_sub(s, p)
        result.pivots.append(s)
        if not fp.is_positive(s):
            result.reason = "pivot %d is %s" % (j, describe(s))
            return result
        factor[j][j] = fp.f_sqrt(s)
        for i in range(j + 1, BANDS):
            s = a[i][j]
            for k in range(j):
                p = fp.f_mul(factor[i][k], factor[j][k])
                s = fp.f_sub(s, p)
            factor[i][j] = fp.f_div(s, factor[j][j])

    # target offset
    offsets = [fp.f_from_int(target[b] - centroid[b]) for b in range(BANDS)]
    result.offsets = offsets

    # forward solve
    y = [0] * BANDS
    for i in range(BANDS):
        s = offsets[i]
        for k in range(i):
            p = fp.f_mul(factor[i][k], y[k])
            s = fp.f_sub(s, p)
        y[i] = fp.f_div(s, factor[i][i])

    # normalizer
    q = fp.POSITIVE_ZERO
    for i in range(BANDS):
        p = fp.f_mul(y[i], y[i])
        q = fp.f_add(q, p)
    result.normalizer = q
    if not fp.is_positive(q):
        result.reason = "normalizer is %s" % describe(q)
        return result

    # back solve
    z = [0] * BANDS
    for i in range(BANDS - 1, -1, -1):
        s = y[i]
        for k in range(i + 1, BANDS):
            p = fp.f_mul(factor[k][i], z[k])
            s = fp.f_sub(s, p)
        z[i] = fp.f_div(s, factor[i][i])

    # weights
    weights = [fp.f_div(z[i], q) for i in range(BANDS)]
    result.weights = weights
    for i, w in enumerate(weights):
        if not fp.is_finite(w):
            result.reason = "weight %d is %s" % (i, describe(w))
            return result

    # quantize
    result.exponent, result.mantissas = quantize(weights)
    result.valid = True
    return result


def all_class_weights(words, centroids, target):
    return [class_weights(words[c], centroids[c], target) for c in range(CLASSES)]


# Scoring pass

def score_word(pixel, centroids, classes):
    c = classify(pixel, centroids)
    weights = classes[c]
    if not weights.valid:
        return (c << 24) | INVALID_FLAG

    accumulator = sum(m * (x - mu) for m, x, mu in zip(weights.mantissas, pixel, centroids[c]))
    shift = weights.exponent + 16
    score = accumulator << shift if shift >= 0 else accumulator >> -shift
    score = min(max(score, SCORE_MIN), SCORE_MAX)
    return (c << 24) | (score & 0xFFFFFF)


def score_of(word):
    """Signed score of a result word."""
    score = word & 0xFFFFFF
    return score - (1 << 24) if score >> 23 else score


# Whole tile

@dataclass
class TileDetail:
    pass_count: int
    pixel_count: int
    centroid_history: list
    final_centroids: list
    covariance_words: list
    counts: list
    classes: list


def run_tile(pass_count, centroids, target, pixels):
    """Returns the result words of a tile and a TileDetail with its intermediate values."""
    current = [list(row) for row in centroids]
    history = [current]
    for _ in range(pass_count):
        current, _, _ = iterate(current, pixels)
        history.append(current)

    words, counts = covariance(current, pixels)
    classes = all_class_weights(words, current, target)
    results = [score_word(pixel, current, classes) for pixel in pixels]
    detail = TileDetail(pass_count, len(pixels), history, current, words, counts, classes)
    return results, detail


# Configuration packet

def config_beats(pass_count, centroids, target):
    beats = [pass_count & 0xF]
    for c in range(CLASSES):
        beats.extend(centroids[c][b] & COMPONENT_MASK for b in range(BANDS))
    beats.extend(target[b] & COMPONENT_MASK for b in range(BANDS))
    return beats


def parse_config(beats):
    pass_count = beats[0] & 0xF
    centroids = [[beats[1 + 16 * c + b] & COMPONENT_MASK for b in range(BANDS)] for c in range(CLASSES)]
    target = [beats[129 + b] & COMPONENT_MASK for b in range(BANDS)]
    return pass_count, centroids, target


# Stream

class Tile:
    def __init__(self, config):
        self.pass_count, initial, self.target = config
        self.centroids = [list(row) for row in initial]
        self.classes = None
        self.pass_index = 0
        self.pixel_count = None
        self.pixel_index = 0
        self.components = []
        self.pixels = []

    def scoring(self):
        return self.pass_index == self.pass_count + 1


class StreamModel:
    """Beat-by-beat model of the input stream rules; timing, reset and BIST are not modelled."""

    def __init__(self):
        self.config = None
        self.packet = None
        self.packet_overlong = False
        self.tile = None
        self.words = []
        self.tile_done = 0
        self.events = []
        self.beat_count = 0

    def log(self, text):
        self.events.append("beat %d: %s" % (self.beat_count, text))

    def beat(self, tdata, tuser, tlast):
        tdata &= 0xFFFF
        if tuser:
            if self.tile is not None:
                self.tile_error("configuration beat in a tile")
            self.packet_beat(tdata, tlast)
        else:
            if self.packet is not None or self.packet_overlong:
                self.discard_packet("packet ended by a pixel beat")
            if self.config is not None:
                if self.tile is None:
                    self.tile = Tile(self.config)
                    self.log("tile starts")
                self.tile_beat(tdata & COMPONENT_MASK, tlast)
        self.beat_count += 1

    # configuration packets

    def packet_beat(self, tdata, tlast):
        if self.packet_overlong:
            if tlast:
                self.packet_overlong = False
                self.log("overlong packet ends")
            return

        if self.packet is None:
            if self.config is not None:
                self.log("configuration ended by a packet")
            self.config = None
            self.packet = []
        self.packet.append(tdata)

        length = len(self.packet)
        if tlast:
            if length == PACKET_BEATS:
                self.config = parse_config(self.packet)
                self.log("configuration loaded, P = %d" % self.config[0])
                self.packet = None
            else:
                self.discard_packet("TLAST on packet beat %d" % (length - 1))
        elif length == PACKET_BEATS:
            self.discard_packet("beat 144 without TLAST")
            self.packet_overlong = True

    def discard_packet(self, reason):
        self.log("packet discarded: %s" % reason)
        self.packet = None
        self.packet_overlong = False

    # tiles

    def tile_beat(self, component, tlast):
        tile = self.tile
        tile.components.append(component)
        beat_index = len(tile.components) - 1
        if tlast and beat_index != 15:
            self.tile_error("misplaced TLAST")
            return
        if beat_index < 15:
            return

        pixel = tile.components
        tile.components = []
        n = tile.pixel_index
        if tile.pixel_count is None:
            if not tlast and n == MAX_PIXELS - 1:
                self.tile_error("tile too long")
                return
        else:
            if tlast and n < tile.pixel_count - 1:
                self.tile_error("pass too short")
                return
            if not tlast and n == tile.pixel_count - 1:
                self.tile_error("pass too long")
                return

        tile.pixels.append(pixel)
        if tile.scoring():
            self.words.append((score_word(pixel, tile.centroids, tile.classes), 1 if tlast else 0))
        if tlast:
            self.end_pass()
        else:
            tile.pixel_index += 1

    def end_pass(self):
        tile = self.tile
        if tile.pixel_count is None:
            tile.pixel_count = tile.pixel_index + 1
        if tile.pass_index < tile.pass_count:
            tile.centroids, _, _ = iterate(tile.centroids, tile.pixels)
        elif tile.pass_index == tile.pass_count:
            words, _ = covariance(tile.centroids, tile.pixels)
            tile.classes = all_class_weights(words, tile.centroids, tile.target)
        else:
            self.tile_done += 1
            self.tile = None
            self.log("tile done, N = %d" % tile.pixel_count)
            return
        self.log("pass %d ends" % tile.pass_index)
        tile.pass_index += 1
        tile.pixel_index = 0
        tile.pixels = []

    def tile_error(self, reason):
        self.log("tile error: %s" % reason)
        self.words.append((ERROR_WORD, 1))
        self.tile_done += 1
        self.tile = None
        self.config = None


def run_stream(beats, events=None):
    """Takes (tdata, tuser, tlast) beats; returns the (tdata, tlast) output words and the tile_done count."""
    model = StreamModel()
    for tdata, tuser, tlast in beats:
        model.beat(tdata, tuser, tlast)
    if events is not None:
        events.extend(model.events)
    return model.words, model.tile_done
