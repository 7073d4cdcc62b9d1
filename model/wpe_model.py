# ==============================================================================
# wpe_model.py
# Bit-exact reference model of Baddeck-WPE
# ==============================================================================

from collections import namedtuple
from dataclasses import dataclass, fields

# ------------------------------------------------------------------------------
# Stream and record constants
# ------------------------------------------------------------------------------

BEATS_PER_RR   = 96
PAIRS_PER_BEAT = 16
PLANE_BEATS    = (64, 16, 16)
PLANE_SAMPLES  = (1024, 256, 256)
PLANE_NAMES    = ("y", "cb", "cr")
ROW_NAMES      = ("identity", "offset", "fit")
HIST_BINS      = 32
SATD_MAX       = 2047
RECORD_BITS    = 192
BEAT_BITS      = 272

DEFAULT_T_FADE  = 0x080
DEFAULT_T_FLASH = 0x200

Beat = namedtuple("Beat", "ref plane region pairs")
Region = namedtuple("Region", "tag ref error beats")

ZERO_PAIRS = ((0, 0),) * PAIRS_PER_BEAT

HADAMARD = (
    (1,  1,  1,  1),
    (1, -1,  1, -1),
    (1,  1, -1, -1),
    (1, -1, -1,  1),
)


def plane_of_position(position):
    if position < 64:
        return 0
    if position < 80:
        return 1
    return 2


# ------------------------------------------------------------------------------
# Integer arithmetic
# ------------------------------------------------------------------------------

def rnd_div(numerator, denominator):
    """Quotient rounded half away from zero, for a positive denominator."""
    assert denominator > 0
    magnitude = (2 * abs(numerator) + denominator) // (2 * denominator)
    return -magnitude if numerator < 0 else magnitude


def clip8(value):
    return max(-128, min(127, value))


def clip255(value):
    return max(0, min(255, value))


def predict(x, w, o):
    return clip255(((x * w + 32) >> 6) + o)


# ------------------------------------------------------------------------------
# Framing
# ------------------------------------------------------------------------------

def frame(beats):
    """Splits a beat stream into completed region-references.

    A trailing region-reference that has not reached 96 beats is not returned,
    because the block keeps waiting for its remaining beats.
    """
    regions = []
    current = []
    error = False
    previous = None

    for beat in beats:
        position = len(current)

        # early end on a new tag or reference
        if position > 0 and (beat.region, beat.ref) != previous:
            tag, ref = current[0].region, current[0].ref
            while len(current) < BEATS_PER_RR:
                current.append(Beat(ref, plane_of_position(len(current)), tag, ZERO_PAIRS))
            regions.append(Region(tag, ref, True, tuple(current)))
            current = []
            error = False
            position = 0

        if beat.plane != plane_of_position(position):
            error = True
        current.append(beat)
        previous = (beat.region, beat.ref)

        if len(current) == BEATS_PER_RR:
            regions.append(Region(current[0].region, current[0].ref, error, tuple(current)))
            current = []
            error = False

    return regions


def plane_beats(region, plane):
    start = sum(PLANE_BEATS[:plane])
    return region.beats[start:start + PLANE_BEATS[plane]]


# ------------------------------------------------------------------------------
# Least-squares fit
# ------------------------------------------------------------------------------

def plane_sums(beats):
    sx = sy = sxx = sxy = 0
    for beat in beats:
        for y, x in beat.pairs:
            sx += x
            sy += y
            sxx += x * x
            sxy += x * y
    return sx, sy, sxx, sxy


def fit_plane(sx, sy, sxx, sxy, n):
    """Returns (W, O, O0, flat) of one plane."""
    o0 = clip8(rnd_div(sy - sx, n))
    d = n * sxx - sx * sx
    if d == 0:
        return 64, o0, o0, True
    w = clip8(rnd_div(64 * (n * sxy - sx * sy), d))
    o = clip8(rnd_div(sxx * sy - sx * sxy, d))
    return w, o, o0, False


# ------------------------------------------------------------------------------
# Histograms and classification
# ------------------------------------------------------------------------------

def histograms(luma_beats):
    current = [0] * HIST_BINS
    reference = [0] * HIST_BINS
    for beat in luma_beats:
        for y, x in beat.pairs:
            current[y >> 3] += 1
            reference[x >> 3] += 1
    return current, reference


def remap(reference, w, o):
    remapped = [0] * HIST_BINS
    for b in range(HIST_BINS):
        remapped[predict(8 * b + 4, w, o) >> 3] += reference[b]
    return remapped


def histogram_distance(first, second):
    return sum(abs(a - b) for a, b in zip(first, second))


def classify(m_id, m_fit, t_fade, t_flash):
    fade = m_id > t_fade and m_fit <= t_fade
    flash = m_id > t_flash and m_fit > t_fade
    return fade, flash


def luma_distances(region, w, o):
    """Returns (M_id, M_fit) of the luma histograms."""
    current, reference = histograms(plane_beats(region, 0))
    m_id = histogram_distance(current, reference)
    m_fit = histogram_distance(current, remap(reference, w, o))
    return m_id, m_fit


# ------------------------------------------------------------------------------
# SATD
# ------------------------------------------------------------------------------

def block_satd(pairs, w, o):
    d = [[0] * 4 for _ in range(4)]
    for i, (y, x) in enumerate(pairs):
        d[i // 4][i % 4] = y - predict(x, w, o)

    # H d H, H being symmetric
    hd = [[sum(HADAMARD[r][k] * d[k][c] for k in range(4)) for c in range(4)] for r in range(4)]
    t = [[sum(hd[r][k] * HADAMARD[k][c] for k in range(4)) for c in range(4)] for r in range(4)]

    return (sum(abs(v) for row in t for v in row) + 1) >> 1


def satd_field(total, plane):
    """Returns the rounded mean per block, limited to 2047, and whether it was limited."""
    if plane == 0:
        mean = (total + 32) >> 6
    else:
        mean = (total + 8) >> 4
    return min(SATD_MAX, mean), mean > SATD_MAX


# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

@dataclass
class Record:
    tag: int = 0
    ref: int = 0
    error: int = 0
    fade: int = 0
    flash: int = 0
    flat_y: int = 0
    flat_cb: int = 0
    flat_cr: int = 0
    satd_sat: int = 0
    w_y: int = 0
    w_cb: int = 0
    w_cr: int = 0
    o_y: int = 0
    o_cb: int = 0
    o_cr: int = 0
    o0_y: int = 0
    o0_cb: int = 0
    o0_cr: int = 0
    satd_identity_y: int = 0
    satd_identity_cb: int = 0
    satd_identity_cr: int = 0
    satd_offset_y: int = 0
    satd_offset_cb: int = 0
    satd_offset_cr: int = 0
    satd_fit_y: int = 0
    satd_fit_cb: int = 0
    satd_fit_cr: int = 0

    def __str__(self):
        return " ".join(f"{f.name}={getattr(self, f.name)}" for f in fields(self))


def _record_layout():
    layout = [
        ("tag",      0, 12, False),
        ("ref",     12,  2, False),
        ("error",   14,  1, False),
        ("fade",    15,  1, False),
        ("flash",   16,  1, False),
        ("flat_y",  17,  1, False),
        ("flat_cb", 18,  1, False),
        ("flat_cr", 19,  1, False),
        ("satd_sat", 20, 1, False),
    ]
    for group, base in (("w", 21), ("o", 45), ("o0", 69)):
        for p, plane in enumerate(PLANE_NAMES):
            layout.append((f"{group}_{plane}", base + 8 * p, 8, True))
    for r, row in enumerate(ROW_NAMES):
        for p, plane in enumerate(PLANE_NAMES):
            layout.append((f"satd_{row}_{plane}", 93 + 11 * (3 * r + p), 11, False))
    return tuple(layout)


RECORD_LAYOUT = _record_layout()


def pack_record(record):
    word = 0
    for name, lsb, width, signed in RECORD_LAYOUT:
        value = getattr(record, name)
        if signed:
            assert -(1 << (width - 1)) <= value < (1 << (width - 1)), name
            value &= (1 << width) - 1
        else:
            assert 0 <= value < (1 << width), name
        word |= value << lsb
    return word


def unpack_record(word):
    record = Record()
    for name, lsb, width, signed in RECORD_LAYOUT:
        value = (word >> lsb) & ((1 << width) - 1)
        if signed and value >> (width - 1):
            value -= 1 << width
        setattr(record, name, value)
    return record


# ------------------------------------------------------------------------------
# Region-reference evaluation
# ------------------------------------------------------------------------------

def evaluate(region, t_fade, t_flash):
    record = Record(tag=region.tag, ref=region.ref, error=int(region.error))

    # fit per plane
    weights = []
    for p, plane in enumerate(PLANE_NAMES):
        w, o, o0, flat = fit_plane(*plane_sums(plane_beats(region, p)), PLANE_SAMPLES[p])
        setattr(record, f"w_{plane}", w)
        setattr(record, f"o_{plane}", o)
        setattr(record, f"o0_{plane}", o0)
        setattr(record, f"flat_{plane}", int(flat))
        weights.append(((64, 0), (64, o0), (w, o)))

    # fade and flash
    m_id, m_fit = luma_distances(region, record.w_y, record.o_y)
    fade, flash = classify(m_id, m_fit, t_fade, t_flash)
    record.fade = int(fade)
    record.flash = int(flash)

    # candidate rows
    for r, row in enumerate(ROW_NAMES):
        for p, plane in enumerate(PLANE_NAMES):
            w, o = weights[p][r]
            total = sum(block_satd(beat.pairs, w, o) for beat in plane_beats(region, p))
            field, saturated = satd_field(total, p)
            setattr(record, f"satd_{row}_{plane}", field)
            record.satd_sat |= int(saturated)

    return record


def records(beats, t_fade=DEFAULT_T_FADE, t_flash=DEFAULT_T_FLASH):
    """Expected records of a beat stream that starts from reset."""
    return [evaluate(region, t_fade, t_flash) for region in frame(beats)]


def record_words(beats, t_fade=DEFAULT_T_FADE, t_flash=DEFAULT_T_FLASH):
    return [pack_record(record) for record in records(beats, t_fade, t_flash)]


# ------------------------------------------------------------------------------
# Beat encoding
# ------------------------------------------------------------------------------

def pack_beat(beat):
    data = 0
    for i, (y, x) in enumerate(beat.pairs):
        data |= (y | (x << 8)) << (16 * i)
    return (beat.ref << 270) | (beat.plane << 268) | (beat.region << 256) | data


def unpack_beat(word):
    pairs = tuple(((word >> (16 * i)) & 0xFF, (word >> (16 * i + 8)) & 0xFF) for i in range(PAIRS_PER_BEAT))
    return Beat((word >> 270) & 3, (word >> 268) & 3, (word >> 256) & 0xFFF, pairs)
