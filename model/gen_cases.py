#!/usr/bin/env python3
# ==============================================================================
# gen_cases.py
# Writes the testbench cases from the reference model
# ==============================================================================

import random
import sys
import time
from pathlib import Path

import wpe_model as model
from wpe_model import Beat, clip255, rnd_div

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

DEFAULTS = (model.DEFAULT_T_FADE, model.DEFAULT_T_FLASH)

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

def natural(rng, size, level, spread, noise):
    """A smooth picture: a gradient, a soft blob, sometimes an edge, plus noise."""
    slope_x = rng.randint(-spread, spread)
    slope_y = rng.randint(-spread, spread)
    blob_x = rng.randrange(size)
    blob_y = rng.randrange(size)
    blob = rng.randint(-spread, spread)
    radius2 = size * size // 2
    edge = rng.choice((0, 0, rng.randint(-spread, spread)))
    edge_row = rng.randint(-size, size)
    edge_column = rng.randint(-size, size)
    half = size // 2

    picture = []
    for i in range(size):
        row = []
        for j in range(size):
            value = level + (slope_x * (j - half) + slope_y * (i - half)) // size
            value += blob * max(0, radius2 - (i - blob_y) ** 2 - (j - blob_x) ** 2) // radius2
            if edge_row * (i - half) + edge_column * (j - half) > 0:
                value += edge
            value += rng.randint(-noise, noise)
            row.append(clip255(value))
        picture.append(row)
    return picture


def constant(size, value):
    return [[value] * size for _ in range(size)]


def mapped(picture, function):
    return [[clip255(function(value, i, j)) for j, value in enumerate(row)] for i, row in enumerate(picture)]


def noisy(rng, picture, noise):
    return mapped(picture, lambda v, i, j: v + rng.randint(-noise, noise))


def fade(a_num, a_den, b):
    """y = round(a*x + b), a = a_num/a_den."""
    return lambda v, i, j: rnd_div(a_num * v + b * a_den, a_den)


def chroma_fade(a_num, a_den):
    return lambda v, i, j: rnd_div(a_num * (v - 128), a_den) + 128


# ------------------------------------------------------------------------------
# Beats
# ------------------------------------------------------------------------------

def blocks(current, reference):
    """4x4 blocks of a plane in raster order, pair i = 4*row + column."""
    size = len(current)
    result = []
    for block_row in range(0, size, 4):
        for block_column in range(0, size, 4):
            result.append(tuple(
                (current[block_row + r][block_column + c], reference[block_row + r][block_column + c])
                for r in range(4) for c in range(4)))
    return result


def rr_beats(tag, ref, planes):
    """96 beats of one region-reference from (current, reference) pictures of Y, Cb and Cr."""
    beats = []
    for plane, (current, reference) in enumerate(planes):
        beats.extend(Beat(ref, plane, tag, pairs) for pairs in blocks(current, reference))
    assert len(beats) == model.BEATS_PER_RR
    return beats


# ------------------------------------------------------------------------------
# Region-reference content
# ------------------------------------------------------------------------------

def natural_chroma(rng):
    cb = natural(rng, 16, rng.randint(96, 136), 40, 2)
    cr = natural(rng, 16, rng.randint(112, 168), 56, 4)
    return cb, cr


def still(rng):
    """Motion-compensated match with residual noise and a slight level change."""
    x = natural(rng, 32, rng.randint(50, 200), 120, 5)
    gain = rng.randint(60, 68)
    shift = rng.randint(-6, 6)
    y = mapped(x, lambda v, i, j: rnd_div(gain * v, 64) + shift + rng.randint(-3, 3))
    cb, cr = natural_chroma(rng)
    return [(y, x), (noisy(rng, cb, 2), cb), (noisy(rng, cr, 5), cr)]


def motion(rng):
    """Poor match: the current picture shows other content."""
    x = natural(rng, 32, rng.randint(50, 200), 120, 5)
    y = natural(rng, 32, rng.randint(50, 200), 120, 5)
    cb, cr = natural_chroma(rng)
    cb_current, cr_current = natural_chroma(rng)
    return [(y, x), (cb_current, cb), (cr_current, cr)]


def fading(rng, a_num, a_den, b, noise=0):
    x = natural(rng, 32, rng.randint(60, 190), 110, 4)
    linear = fade(a_num, a_den, b)
    y = mapped(x, lambda v, i, j: linear(v, i, j) + (rng.randint(-noise, noise) if noise else 0))
    cb, cr = natural_chroma(rng)
    toward_grey = chroma_fade(a_num, a_den)
    return [(y, x), (mapped(cb, toward_grey), cb), (mapped(cr, toward_grey), cr)]


def flashing(rng, strength):
    """A bright flash over most of the region, saturating the highlights."""
    x = natural(rng, 32, rng.randint(70, 170), 100, 5)
    y = mapped(x, lambda v, i, j: v + (strength if i + j < 44 else strength // 4) + rng.randint(-4, 4))
    cb, cr = natural_chroma(rng)
    return [(y, x), (mapped(cb, lambda v, i, j: v + 4), cb), (mapped(cr, lambda v, i, j: v + 6), cr)]


def varied(rng):
    kind = rng.randrange(6)
    if kind == 0:
        return still(rng)
    if kind == 1:
        return motion(rng)
    if kind == 2:
        return fading(rng, 1, 1, 8 * rng.randint(-3, 3), 0)
    if kind == 3:
        return fading(rng, rng.choice((40, 48, 56, 72, 80)), 64, rng.randint(-20, 20), 1)
    if kind == 4:
        return fading(rng, 1, 2, 8 * rng.randint(0, 6), 0)
    return flashing(rng, rng.randint(70, 120))


def tags(first, count):
    """Region tags in stream order, each region against references 0 to 3."""
    return [(first + n // 4, n % 4) for n in range(count)]


# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

def workload():
    """Twelve regions against four references each, the change growing with the reference index."""
    rng = random.Random(481)
    plan = [
        lambda r, k: still(r),
        lambda r, k: motion(r),
        lambda r, k: fading(r, 1, 1, 8 * (k + 1)),
        lambda r, k: fading(r, 60 - 4 * k, 64, -4 * (k + 1), 1),
        lambda r, k: still(r),
        lambda r, k: flashing(r, 70 + 15 * k),
        lambda r, k: fading(r, 1, 2, 16 + 8 * k),
        lambda r, k: motion(r),
        lambda r, k: fading(r, 67 + 3 * k, 64, 2 * k, 1),
        lambda r, k: still(r),
        lambda r, k: fading(r, 1, 1, -8 * (k + 1)),
        lambda r, k: fading(r, 59 - 5 * k, 64, 5 * (k + 1)),
    ]
    beats = []
    for n, (tag, ref) in enumerate(tags(0x040, 48)):
        beats += rr_beats(tag, ref, plan[n // 4](rng, ref))
    return [(beats, DEFAULTS)], DEFAULTS, "48 region-references of stills, motion, fades and one flashed region"


def backpressure():
    rng = random.Random(2417)
    beats = []
    for tag, ref in tags(0x200, 24):
        beats += rr_beats(tag, ref, varied(rng))
    return [(beats, DEFAULTS)], DEFAULTS, "24 region-references of varied content"


PROGRAMMED = (0x1C0, 0x400)
ALTERNATIVE = (0x060, 0x0C0)


def reset_segment(rng, first_tag, count):
    beats = []
    for n, (tag, ref) in enumerate(tags(first_tag, count)):
        if n % 3 == 2:
            content = varied(rng)
        else:
            offset = rng.choice((-1, 1)) * rng.randint(24, 40)
            content = fading(rng, rng.choice((44, 52, 56, 72, 80)), 64, offset, 1)
        beats += rr_beats(tag, ref, content)
    return beats


def reset_compute():
    rng = random.Random(3301)
    segments = [(reset_segment(rng, 0x300, 12), PROGRAMMED), (reset_segment(rng, 0x310, 8), PROGRAMMED)]
    return segments, DEFAULTS, "compute reset, both segments with the programmed pair, alternative the defaults"


def reset_fabric():
    rng = random.Random(3302)
    segments = [(reset_segment(rng, 0x320, 12), PROGRAMMED), (reset_segment(rng, 0x330, 8), DEFAULTS)]
    return segments, PROGRAMMED, "fabric reset, segment B with the defaults, alternative the programmed pair"


def thresholds():
    rng = random.Random(4409)
    beats = []
    for n, (tag, ref) in enumerate(tags(0x400, 16)):
        if n in (5, 11):
            content = still(rng)
        else:
            content = fading(rng, rng.choice((44, 52, 60, 68, 76)), 64, rng.randint(-24, 24), 1)
        beats += rr_beats(tag, ref, content)
    return [(beats, PROGRAMMED)], ALTERNATIVE, "fades whose fade and flash flags depend on the threshold pair"


def malformed():
    rng = random.Random(5501)
    beats = []

    def region(tag, ref, length=model.BEATS_PER_RR):
        return rr_beats(tag, ref, varied(rng))[:length]

    beats += region(0x500, 0)

    # short region-references
    beats += region(0x501, 1, 40)
    beats += region(0x502, 2, 70)
    beats += region(0x503, 3, 1)
    beats += region(0x504, 0, 50)
    beats += region(0x504, 1)

    # long region-reference, the extra beat repeats the last Cr block
    long_rr = region(0x505, 2)
    beats += long_rr + [long_rr[-1]]

    # wrong planes, data used as is
    wrong = region(0x506, 3)
    wrong[10] = wrong[10]._replace(plane=1)
    wrong[70] = wrong[70]._replace(plane=0)
    wrong[90] = wrong[90]._replace(plane=3)
    beats += wrong
    wrong = region(0x507, 0)
    wrong[0] = wrong[0]._replace(plane=3)
    beats += wrong

    for ref in (1, 2, 3):
        beats += region(0x507, ref)
    return [(beats, DEFAULTS)], DEFAULTS, "short, long and wrong-plane region-references, then normal ones"


def saturating(size):
    """y = 255 - x with x at 0 or 255 in the sign pattern of H, so identity SATD is 8160 per block.

    H d H with d = 255 H is 1020 H, which spreads the block over all 16 terms.
    """
    x = [[0 if model.HADAMARD[i % 4][j % 4] > 0 else 255 for j in range(size)] for i in range(size)]
    return mapped(x, lambda v, i, j: 255 - v), x


def near_limit(size, step):
    """x = 0 and y = 255 but for one sample of the plane, which is lowered by step.

    A block of d = 255 has SATD 2040 and lowering one sample by s adds 7s, so s = 64 gives a luma
    mean of exactly 2047 and s = 69 one of 2048. For chroma the steps are 16 and 18.
    """
    y = constant(size, 255)
    y[0][0] = 255 - step
    return y, constant(size, 0)


def corner():
    rng = random.Random(6607)
    regions = []

    # flat planes
    cb, cr = natural_chroma(rng)
    regions.append([(natural(rng, 32, 120, 100, 4), constant(32, 100)),
                    (cb, constant(16, 90)), (cr, constant(16, 160))])
    regions.append([(constant(32, 0), constant(32, 0)), (constant(16, 0), constant(16, 0)),
                    (constant(16, 0), constant(16, 0))])
    regions.append([(constant(32, 255), constant(32, 0)), (constant(16, 255), constant(16, 0)),
                    (constant(16, 255), constant(16, 0))])
    regions.append([(constant(32, 0), constant(32, 255)), (constant(16, 0), constant(16, 255)),
                    (constant(16, 0), constant(16, 255))])
    content = still(rng)
    regions.append(content[:2] + [(natural(rng, 16, 130, 40, 3), constant(16, 128))])

    # SATD limit: luma and chroma means of 2047 (kept) and 2048 (saturated)
    cb, cr = natural_chroma(rng)
    regions.append([near_limit(32, 64), (noisy(rng, cb, 3), cb), (noisy(rng, cr, 3), cr)])
    cb, cr = natural_chroma(rng)
    regions.append([near_limit(32, 69), (noisy(rng, cb, 3), cb), (noisy(rng, cr, 3), cr)])
    content = still(rng)
    regions.append([content[0], near_limit(16, 16), content[2]])
    content = still(rng)
    regions.append([content[0], content[1], near_limit(16, 18)])
    regions.append([saturating(32), saturating(16), still(rng)[2]])
    content = still(rng)
    regions.append([content[0], saturating(16), content[2]])

    # Cb and Cr far apart
    x = natural(rng, 32, 120, 100, 4)
    cb = natural(rng, 16, 110, 60, 20)
    cr = natural(rng, 16, 150, 20, 1)
    regions.append([(noisy(rng, x, 2), x), (mapped(cb, fade(48, 64, 30)), cb), (mapped(cr, fade(80, 64, -20)), cr)])

    # W and O clipped at both ends
    for luma, chroma_b, chroma_r in (
        (fade(3, 1, 4), fade(3, 1, 0), fade(-3, 1, 250)),
        (fade(-3, 1, 255), fade(5, 2, 10), fade(-5, 2, 240)),
    ):
        x = natural(rng, 32, 40, 40, 3)
        cb = natural(rng, 16, 40, 30, 2)
        cr = natural(rng, 16, 40, 30, 2)
        regions.append([(mapped(x, luma), x), (mapped(cb, chroma_b), cb), (mapped(cr, chroma_r), cr)])
    for levels, luma, chroma_b, chroma_r in (
        ((60, 60, 200), fade(1, 2, 200), fade(1, 4, 190), fade(1, 1, -140)),
        ((164, 150, 40), fade(2, 1, -200), fade(3, 2, -170), fade(-1, 2, 160)),
    ):
        x = natural(rng, 32, levels[0], 30, 3)
        cb = natural(rng, 16, levels[1], 20, 2)
        cr = natural(rng, 16, levels[2], 20, 2)
        regions.append([(mapped(x, luma), x), (mapped(cb, chroma_b), cb), (mapped(cr, chroma_r), cr)])

    beats = []
    for (tag, ref), content in zip(tags(0x600, len(regions)), regions):
        beats += rr_beats(tag, ref, content)
    return [(beats, DEFAULTS)], DEFAULTS, ("flat planes, SATD at and past its limit, Cb unlike Cr, "
                                           "W and O clipped at both ends")


CASES = [
    ("workload", workload),
    ("backpressure", backpressure),
    ("reset_compute", reset_compute),
    ("reset_fabric", reset_fabric),
    ("thresholds", thresholds),
    ("malformed", malformed),
    ("corner", corner),
]


# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def complete(beats):
    """True when the stream ends on a region-reference boundary.

    A beat with another tag ends a partial region-reference early and so adds a
    record, while after a boundary it only opens a region-reference that never
    completes.
    """
    last = beats[-1]
    sentinel = Beat(last.ref, 0, last.region ^ 1, model.ZERO_PAIRS)
    return len(model.frame(beats + [sentinel])) == len(model.frame(beats))


def write_case(name, segments, alternative):
    beats, expected, expected_alt = [], [], []
    splits = []
    for segment_beats, pair in segments:
        assert complete(segment_beats), name
        splits.append((len(beats), len(expected)))
        beats += segment_beats
        expected += model.records(segment_beats, *pair)
        expected_alt += model.records(segment_beats, *alternative)
    split_beat, split_record = splits[1] if len(splits) > 1 else (len(beats), len(expected))
    pairs = [pair for _, pair in segments]
    pair_b = pairs[-1]

    directory = CASES_DIR / name
    directory.mkdir(parents=True, exist_ok=True)
    (directory / "beats.hex").write_text(hex_lines(map(model.pack_beat, beats), model.BEAT_BITS // 4))
    (directory / "records.hex").write_text(hex_lines(map(model.pack_record, expected), model.RECORD_BITS // 4))
    (directory / "records_alt.hex").write_text(
        hex_lines(map(model.pack_record, expected_alt), model.RECORD_BITS // 4))
    (directory / "count.hex").write_text(hex_lines((len(beats), len(expected), split_beat, split_record), 8))
    (directory / "thresholds.hex").write_text(hex_lines((*pairs[0], *pair_b, *alternative), 3))

    return beats, expected, expected_alt, split_beat, split_record, pairs[0], pair_b


def flag_counts(records):
    return {
        "fade": sum(r.fade for r in records),
        "flash": sum(r.flash for r in records),
        "flat": sum(1 for r in records if r.flat_y or r.flat_cb or r.flat_cr),
        "error": sum(r.error for r in records),
        "sat": sum(r.satd_sat for r in records),
    }


README_HEAD = """\
Test cases
==========

The files in this folder are generated by ``model/gen_cases.py`` from the reference model in
``model/wpe_model.py``, with fixed seeds, and are not edited by hand. The command
``python3 model/gen_cases.py``, run from the repository root, writes them again.

1 Files
-------

Each case has its own folder with the files below. Every file is read by ``$readmemh`` and holds one
hexadecimal value a line.

=================== ============================================================================
File                Content
=================== ============================================================================
``beats.hex``       One beat a line, 68 digits: {px_ref[1:0], px_plane[1:0], px_region[11:0], px_data[255:0]}
``records.hex``     One expected record a line, 48 digits (rec_data[191:0])
``records_alt.hex`` The same records computed with the alternative threshold pair
``count.hex``       Beats, records, and the beat and record at which segment B starts
``thresholds.hex``  T_fade and T_flash of segment A, of segment B, and of the alternative pair
=================== ============================================================================

A case with two segments is meant for a reset in mid-traffic. Segment B starts from a fresh state,
and its records are computed with its own thresholds. In a case with one segment, both split indices
equal the totals and segment B repeats the pair of segment A.

2 Cases
-------

The table below lists the cases, with the thresholds of segment A, segment B and the alternative pair
in hexadecimal.

"""


def readme(rows):
    headers = ("Case", "Beats", "Records", "Thresholds", "Content")
    table = [headers] + rows
    widths = [max(len(row[k]) for row in table) for k in range(len(headers))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        return " ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    body = [rule, line(headers), rule] + [line(row) for row in rows] + [rule]
    return README_HEAD + "\n".join(body) + "\n"


def pair_text(pair):
    return f"{pair[0]:03x}/{pair[1]:03x}"


def main():
    started = time.perf_counter()
    rows = []
    print(f"{'case':<14}{'beats':>6}{'recs':>6}{'split':>11}"
          f"{'fade':>6}{'flash':>6}{'flat':>6}{'error':>6}{'sat':>5}"
          f"{'alt fade':>10}{'alt flash':>10}{'differ':>8}")
    for name, build in CASES:
        segments, alternative, description = build()
        beats, expected, expected_alt, split_beat, split_record, pair_a, pair_b = \
            write_case(name, segments, alternative)
        counts = flag_counts(expected)
        counts_alt = flag_counts(expected_alt)
        differ = sum(1 for a, b in zip(expected, expected_alt) if (a.fade, a.flash) != (b.fade, b.flash))
        print(f"{name:<14}{len(beats):>6}{len(expected):>6}{f'{split_beat}/{split_record}':>11}"
              f"{counts['fade']:>6}{counts['flash']:>6}{counts['flat']:>6}{counts['error']:>6}{counts['sat']:>5}"
              f"{counts_alt['fade']:>10}{counts_alt['flash']:>10}{differ:>8}")
        thresholds_text = " ".join(pair_text(pair) for pair in (pair_a, pair_b, alternative))
        rows.append((f"``{name}``", str(len(beats)), str(len(expected)), thresholds_text,
                     description[0].upper() + description[1:]))

    (CASES_DIR / "README.rst").write_text(readme(rows))
    print(f"time {time.perf_counter() - started:.2f} s")


if __name__ == "__main__":
    sys.exit(main())
