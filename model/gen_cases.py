#!/usr/bin/env python3
"""Writes the test cases in tests/cases from the reference model and checks that each covers what it is for."""

import argparse
import collections
import dataclasses
import pathlib
import sys

import numpy as np

import niltava_model as nm


WIDTH = 1920
HEIGHT = 1080
NO_CLAMP_EXTENT = 4095
CONTROL_NO_FRAC = 0xD
CONTROL_CAP_ONE = 0x7


# Scene

class Scene:
    """A 1080p reference picture and a current picture that moves against it.

    The background is a sum of sinusoids with noise, moving by a translation plus a small zoom and
    rotation about (centre_x, centre_y). A brighter region above a slanted edge moves by its own shift,
    so CUs on the edge see two motions.
    """

    def __init__(self, seed, translation=(2.75, -1.25), zoom=0.012, rotation=0.018,
                 centre=(680.0, 520.0), object_shift=(-3.5, 2.25), edge=(0.35, 210.0)):
        rng = np.random.default_rng(seed)
        self.phases = rng.uniform(0, 2 * np.pi, 5)
        self.translation = translation
        self.zoom = zoom
        self.rotation = rotation
        self.centre = centre
        self.object_shift = object_shift
        self.edge = edge
        y, x = np.mgrid[0:HEIGHT, 0:WIDTH].astype(np.float64)
        self.picture = self.quantize(self.render(x, y) + rng.normal(0, 2.5, (HEIGHT, WIDTH)))

    @staticmethod
    def quantize(values):
        return np.clip(np.rint(values), 0, 255).astype(np.int64)

    def background(self, x, y):
        p = self.phases
        return (118 + 36 * np.sin(2 * np.pi * (x / 97 + y / 151) + p[0])
                + 24 * np.sin(2 * np.pi * (x / 41 - y / 67) + p[1])
                + 14 * np.sin(2 * np.pi * (x / 13 + y / 19) + p[2])
                + 7 * np.sin(2 * np.pi * (x / 7.3 - y / 9.1) + p[3])
                + 0.02 * (x - y))

    def foreground(self, x, y):
        return 182 + 22 * np.sin(2 * np.pi * (x / 23 + y / 31) + self.phases[4]) + 9 * np.sin(2 * np.pi * y / 11)

    def above_edge(self, x, y):
        slope, offset = self.edge
        return y < slope * x + offset

    def render(self, x, y):
        return np.where(self.above_edge(x, y), self.foreground(x, y), self.background(x, y))

    def displacement(self, x, y):
        tx, ty = self.translation
        cx, cy = self.centre
        return (tx + self.zoom * (x - cx) - self.rotation * (y - cy),
                ty + self.rotation * (x - cx) + self.zoom * (y - cy))

    def current_block(self, cu_x, cu_y, rng, noise=2.5):
        """The 16x16 source CU: every sample is the reference scene at its displaced position."""
        y, x = np.mgrid[cu_y:cu_y + 16, cu_x:cu_x + 16].astype(np.float64)
        dx, dy = self.displacement(x, y)
        moved = self.render(x + dx, y + dy)
        ox, oy = self.object_shift
        inside = self.above_edge(x - ox, y - oy)
        values = np.where(inside, self.foreground(x - ox, y - oy), moved)
        return self.quantize(values + rng.normal(0, noise, (16, 16)))

    def motion(self, cu_x, cu_y):
        """True background MV of the CU centre in 1/16 sample."""
        dx, dy = self.displacement(cu_x + 8.0, cu_y + 8.0)
        return int(round(16 * dx)), int(round(16 * dy))


def flat_picture(value):
    return np.full((HEIGHT, WIDTH), value, dtype=np.int64)


def stripe_picture():
    x = np.arange(WIDTH)
    row = np.where((x // 2) % 2 == 0, 60, 190)
    return np.tile(row, (HEIGHT, 1)).astype(np.int64)


def host_window(picture, x0, y0):
    unit = nm.Unit()
    unit.refill(0xFF, nm.refill_beats(picture, x0, y0, 0xFF))
    return unit.window


def clamped_block(picture, x0, y0, extents16, clamp, x, y):
    """The 16x16 block at (x, y) as the unit sees it through a new window at (x0, y0)."""
    reference = nm.Reference(host_window(picture, x0, y0), x0, y0, extents16, clamp)
    values, readable = reference.plane(x, x + 15, y, y + 15)
    assert readable.all()
    return values


def window_map(y0, extents16, base=NO_CLAMP_EXTENT):
    """A 280-band map holding extents16[k] at band b(y0 + 4 k) and base elsewhere."""
    extents = [base] * nm.MAP_BANDS
    for k, extent in enumerate(extents16):
        extents[nm.band(y0 + 4 * k)] = extent
    return extents


def extents_seen(extents, y0):
    return [extents[nm.band(y0 + 4 * k)] for k in range(nm.WINDOW_BANDS)]


# Case container

class Case:

    def __init__(self, name, control=nm.CONTROL_RESET):
        self.name = name
        self.control = control
        self.cmd = []
        self.src = []
        self.refill = []
        self.segments = []
        self.searches = []
        self.traces = []
        self.results = []
        self.conditions = {}

    def start_segment(self):
        self.segments.append((len(self.cmd), len(self.src), len(self.refill), 2 * len(self.searches)))

    def map_write(self, ref_idx, extents, words, reserved=0):
        for beat in nm.map_write_beats(ref_idx, extents, words):
            self.cmd.append(beat | nm.put_field(reserved, 72, 56))

    def map_swap(self, reserved=0):
        self.cmd.append(nm.encode_map_swap(reserved))

    def ignored(self, beat):
        self.cmd.append(beat)

    def search(self, search, picture, source, reserved=(0, 0)):
        search.tag = len(self.searches) & 0xFF
        self.cmd.extend(nm.encode_search(search, *reserved))
        self.refill.extend(nm.refill_beats(picture, search.x0, search.y0, search.refill_mask))
        self.src.extend(nm.source_beats(source))
        self.searches.append(search)
        return search

    def run(self):
        self.results, self.traces = nm.Unit(self.control).run(self.cmd, self.src, self.refill)
        assert len(self.results) == 2 * len(self.searches)
        self.check_segments()

    def check_segments(self):
        """Every segment must give the same results when replayed alone after a core reset."""
        bounds = self.segments + [(len(self.cmd), len(self.src), len(self.refill), len(self.results))]
        for k in range(len(self.segments)):
            start, end = bounds[k], bounds[k + 1]
            commands = self.cmd[start[0]:end[0]]
            assert commands[0] & 0xF == nm.OP_MAP_WRITE, f'{self.name}: segment {k} does not start with a map write'
            first_search = next(i for i, beat in enumerate(commands) if beat & 0xF == nm.OP_SEARCH)
            assert any(beat & 0xF == nm.OP_MAP_SWAP for beat in commands[:first_search])
            assert nm.decode_search(commands[first_search], commands[first_search + 1]).refill_mask == 0xFF
            results, _ = nm.Unit(self.control).run(commands, self.src[start[1]:end[1]], self.refill[start[2]:end[2]])
            assert results == self.results[start[3]:end[3]], f'{self.name}: segment {k} is not self-contained'

    def rerun(self, index, frac_enable=None, affine_cap=None, extents=None, **changes):
        """The result beats of search index with some of its inputs changed."""
        trace = self.traces[index]
        search = dataclasses.replace(trace.search, **changes)
        frac = self.control >> 1 & 1 if frac_enable is None else frac_enable
        cap = self.control >> 2 & 3 if affine_cap is None else affine_cap
        changed = nm.run_search(trace.window, trace.extents if extents is None else extents, search,
                                trace.source, bool(frac), cap)
        return nm.result_beats(search.tag, changed.translational, changed.affine)

    def beats(self, index):
        return tuple(self.results[2 * index:2 * index + 2])

    def require(self, name, value):
        self.conditions[name] = bool(value)

    def write(self, root):
        directory = root / self.name
        directory.mkdir(parents=True, exist_ok=True)
        counts = [len(self.cmd), len(self.src), len(self.refill), len(self.results), len(self.segments), self.control]
        files = {
            'counts.hex': [f'{value:08x}' for value in counts],
            'cmd.hex': [f'{beat:032x}' for beat in self.cmd],
            'src.hex': [f'{beat:016x}' for beat in self.src],
            'refill.hex': [f'{beat:032x}' for beat in self.refill],
            'res.hex': [f'{beat:032x}' for beat in self.results],
            'seg.hex': [''.join(f'{index:08x}' for index in segment) for segment in self.segments],
        }
        for file_name, lines in files.items():
            (directory / file_name).write_text(''.join(line + '\n' for line in lines))

    def summary(self):
        ends = collections.Counter(trace.affine.end for trace in self.traces)
        evaluations = collections.Counter(trace.affine.evaluations for trace in self.traces)
        reasons = set()
        kinds = set()
        phases = collections.Counter()
        for trace in self.traces:
            for candidate in trace.integer + trace.half + trace.quarter:
                reasons |= candidate.reasons
                if candidate.valid:
                    kinds |= candidate.kinds
            for evaluation in trace.affine.trace:
                reasons |= evaluation.reasons
                kinds |= evaluation.kinds
            if trace.translational.valid:
                index = trace.translational.index
                phases['integer' if index < nm.HALF_INDEX else 'half' if index < nm.QUARTER_INDEX else 'quarter'] += 1
        lines = [
            f'{self.name}: {len(self.searches)} searches, {len(self.segments)} segments, control {self.control:#x}, '
            f'beats cmd {len(self.cmd)} src {len(self.src)} refill {len(self.refill)} res {len(self.results)}',
            f'  t_valid {sum(t.translational.valid for t in self.traces)}, '
            f'a_valid {sum(t.affine.valid for t in self.traces)}, best phase {dict(sorted(phases.items()))}',
            f'  end reasons {dict(sorted(ends.items()))}, evaluations {dict(sorted(evaluations.items()))}, '
            f'clamp on {sum(s.clamp for s in self.searches)}',
            f'  invalid reasons {sorted(reasons)}, clamp kinds on valid footprints {sorted(kinds)}',
        ]
        for name, met in self.conditions.items():
            lines.append(f'  {"met" if met else "MISSED"}: {name}')
        return '\n'.join(lines)


def reasons_of(candidates):
    found = set()
    for candidate in candidates:
        found |= candidate.reasons
    return found


def new_window_search(cu_x, cu_y, **fields):
    base = dict(cu_x=cu_x, cu_y=cu_y, win_x=(cu_x - 48) // 8, win_y=(cu_y - 24) // 4, refill_mask=0xFF)
    base.update(fields)
    return nm.Search(**base)


def natural_search(scene, rng, cu_x, cu_y, residue, **fields):
    """A search whose start MV has integer part residue mod 8 and lies within a few samples of the true motion."""
    true_x, true_y = scene.motion(cu_x, cu_y)
    whole = true_x >> 4
    start_whole = whole + ((residue - whole) % 8) - 4
    start_x = 16 * start_whole + int(rng.integers(0, 16))
    start_y = true_y + int(rng.integers(-24, 25))
    cp0 = (start_x, start_y)
    cp1 = (start_x + int(rng.integers(-4, 5)), start_y + int(rng.integers(-4, 5)))
    base = dict(cu_x=cu_x, cu_y=cu_y, win_x=(cu_x - 48) // 8, win_y=(cu_y - 24) // 4,
                lambda_=int(rng.integers(16, 120)), mvp_x=true_x + int(rng.integers(-12, 13)),
                mvp_y=true_y + int(rng.integers(-12, 13)), start_mv_x=start_x, start_mv_y=start_y,
                cp0_x=cp0[0], cp0_y=cp0[1], cp1_x=cp1[0], cp1_y=cp1[1])
    base.update(fields)
    return nm.Search(**base)


def add_directed(case, picture, search, extents16, source_at=None, source=None):
    """A search with a new window and its own map, written to the shadow map and swapped in just before it."""
    extents = window_map(search.y0, extents16)
    assert extents_seen(extents, search.y0) == list(extents16)
    case.map_write(search.ref_idx, extents, nm.map_words_for_window(search.y0))
    case.map_swap()
    if source is None:
        source = clamped_block(picture, search.x0, search.y0, extents16, search.clamp, *source_at)
    case.search(search, picture, source)
    return len(case.searches) - 1


def trial(picture, search, extents16, source, frac_enable=True, affine_cap=3):
    """The trace a search would give on a new window, to choose directed searches before adding them."""
    return nm.run_search(host_window(picture, search.x0, search.y0), extents16, search, source,
                         frac_enable, affine_cap)


# Cases

def case_workload(scene):
    """24 CUs of one CU row with sliding windows and a map swap for the next picture in the middle."""
    case = Case('workload')
    rng = np.random.default_rng(101)
    cu_y = 512
    first_x = 464
    boundary = 648
    reference_map = [boundary - 40 + (7 * b) % 13 for b in range(nm.MAP_BANDS)]
    next_map = [boundary + (5 * b) % 11 for b in range(nm.MAP_BANDS)]
    words = nm.map_words_for_window(cu_y - 24)

    case.start_segment()
    case.map_write(0, reference_map, words)
    case.map_swap()
    swap_after = 12
    for n in range(24):
        cu_x = first_x + 16 * n
        current_boundary = boundary if n <= swap_after else boundary + 32
        limit = 3 if n % 4 == 0 else int(rng.integers(1, 3))
        search = natural_search(scene, rng, cu_x, cu_y, n % 8, affine_limit=limit,
                                clamp=int(cu_x + 16 <= current_boundary))
        x0 = search.x0
        search.refill_mask = 0xFF if n == 0 else 1 << nm.stripe_of_column(x0 - 16)
        case.search(search, scene.picture, scene.current_block(cu_x, cu_y, rng))
        if n == swap_after:
            case.map_write(0, next_map, words)
            case.map_swap()
    case.run()

    residues = {(s.cu_x + (s.start_mv_x >> 4)) % 8 for s in case.searches}
    kinds = set()
    for trace in case.traces:
        if trace.search.clamp:
            kinds |= trace.integer_best.kinds
    queued = case.traces[swap_after + 1]
    case.require('start MV x at every residue mod 8', residues == set(range(8)))
    case.require('clamp on and off', {s.clamp for s in case.searches} == {0, 1})
    case.require('clamped samples in a best integer candidate', kinds)
    case.require('search after the swap uses the next map',
                 queued.extents == extents_seen(next_map, queued.search.y0))
    case.require('affine limit 3 on every fourth CU',
                 all((s.affine_limit == 3) == (n % 4 == 0) for n, s in enumerate(case.searches)))
    case.require('affine updates move the control points',
                 any(len(t.affine.trace) > 1 and t.affine.trace[1].cp0 != t.affine.trace[0].cp0 for t in case.traces))
    case.require('every result valid', all(t.translational.valid and t.affine.valid for t in case.traces))
    return case


def case_raster(scene):
    """Start MV x at each residue mod 8, with positive and negative MVs and an exact match to find."""
    case = Case('raster')
    rng = np.random.default_rng(202)
    cu_y = 256
    case.start_segment()
    case.map_write(0, [NO_CLAMP_EXTENT] * nm.MAP_BANDS, nm.map_words_for_window(cu_y - 24))
    case.map_swap()
    for n in range(8):
        cu_x = 1104 + 16 * n
        shift_x = int(rng.integers(-24, -5)) if n % 2 else int(rng.integers(-4, 30))
        shift_y = int(rng.integers(-8, 9))
        start_whole = shift_x + ((n - shift_x) % 8) - 4
        start_x = 16 * start_whole + int(rng.integers(0, 16))
        search = new_window_search(cu_x, cu_y, lambda_=24, start_mv_x=start_x, start_mv_y=16 * shift_y + 5,
                                   mvp_x=16 * shift_x, mvp_y=16 * shift_y, affine_limit=1,
                                   cp0_x=16 * shift_x, cp0_y=16 * shift_y, cp1_x=16 * shift_x, cp1_y=16 * shift_y)
        search.refill_mask = 0xFF if n == 0 else 1 << nm.stripe_of_column(search.x0 - 16)
        source = scene.picture[cu_y + shift_y:cu_y + shift_y + 16, cu_x + shift_x:cu_x + shift_x + 16]
        case.search(search, scene.picture, source)
    case.run()

    residues = {(s.cu_x + (s.start_mv_x >> 4)) % 8 for s in case.searches}
    case.require('x_start at every residue mod 8', residues == set(range(8)))
    case.require('negative and positive start MVs', {s.start_mv_x < 0 for s in case.searches} == {True, False})
    case.require('exact match found at integer position',
                 all(t.integer_best.sad == 0 and t.integer_best.valid for t in case.traces))
    return case


def case_clamp(scene):
    """Directed clamp and validity conditions, one search each, with a new map and window per search."""
    case = Case('clamp')
    picture = scene.picture
    case.start_segment()

    def add(cu_x, cu_y, extents16, clamp, source_at, y0=None, **fields):
        y0 = cu_y - 24 if y0 is None else y0
        search = new_window_search(cu_x, cu_y, win_y=y0 // 4, clamp=clamp, **fields)
        return add_directed(case, picture, search, extents16, source_at=source_at)

    common = dict(lambda_=20, affine_limit=1)

    # Extent inside and wholly left of the best span
    inside = add(800, 64, [805] * 16, 1, (802, 66), start_mv_x=16 * 2, start_mv_y=16 * 2,
                 mvp_x=32, mvp_y=32, cp0_x=32, cp0_y=32, cp1_x=32, cp1_y=32, **common)
    beyond = add(800, 192, [790] * 16, 1, (804, 192), start_mv_x=16 * 4, mvp_x=64, cp0_x=64, cp1_x=64, **common)

    # Extent left of the window in the top bands, zero extent in one band
    extent_left = add(800, 320, [700] * 4 + [NO_CLAMP_EXTENT] * 12, 1, (801, 318),
                      start_mv_x=16, start_mv_y=-32, mvp_x=16, mvp_y=-32, cp0_x=16, cp0_y=-32, cp1_x=16, cp1_y=-32,
                      **common)
    zero_band = [NO_CLAMP_EXTENT] * 16
    zero_band[11] = 0
    zero = add(800, 448, zero_band, 1, (800, 447), start_mv_y=-16, mvp_y=-16, cp0_y=-16, cp1_y=-16, **common)

    # Extent at the picture width, and clamp off on a dirty CU
    at_width = add(1888, 576, [WIDTH] * 16, 1, (1898, 577), start_mv_x=160, start_mv_y=16, mvp_x=160, mvp_y=16,
                   cp0_x=160, cp0_y=16, cp1_x=160, cp1_y=16, **common)
    dirty = add(1200, 704, [1000] * 16, 0, (1203, 702), start_mv_x=48, start_mv_y=-32, mvp_x=48, mvp_y=-32,
                cp0_x=48, cp0_y=-32, cp1_x=48, cp1_y=-32, **common)

    # Largest reachable cost against invalid candidates of lower index. With the window right of and above
    # the CU every MV difference to this predictor has 37 bits, so the rate term is 65535 * 74 >> 4.
    far = add(400, 832, [NO_CLAMP_EXTENT] * 16, 1, (406, 770), y0=752, win_x=50, lambda_=65535,
              start_mv_x=16 * 4, start_mv_y=-16 * 60, mvp_x=-(1 << 17), mvp_y=(1 << 17) - 1, affine_limit=1,
              cp0_x=16 * 6, cp0_y=-16 * 62, cp1_x=16 * 6, cp1_y=-16 * 62)

    # Candidates leaving the window at its left edge
    edge = add(600, 960, [NO_CLAMP_EXTENT] * 16, 0, (552, 960), start_mv_x=-16 * 44, mvp_x=-16 * 48,
               cp0_x=-16 * 48, cp1_x=-16 * 48, **common)

    # Window above the picture
    above = add(320, 0, [330] * 7 + [NO_CLAMP_EXTENT] * 9, 1, (324, -6), y0=-24, start_mv_x=16 * 4, start_mv_y=-16 * 6,
                mvp_x=64, mvp_y=-96, cp0_x=64, cp0_y=-96, cp1_x=64, cp1_y=-96, **common)

    # Affine footprint across the clean boundary
    affine_clean = add(576, 128, [600] * 16, 1, (584, 128), lambda_=20, affine_limit=2, start_mv_x=16 * 8,
                       mvp_x=128, cp0_x=16 * 8 + 6, cp0_y=3, cp1_x=16 * 8 + 6, cp1_y=3)

    # Affine positions beyond column 8191 under the clamp: every sample comes from column F - 1
    far_affine = add(1900, 512, [1950] * 16, 1, (1900, 512), lambda_=20, affine_limit=1,
                     cp0_x=(1 << 17) - 1, cp1_x=(1 << 17) - 1)

    # Extents at and just left of an origin X0 = 16k + 8. The first affine set reaches band 10, so it is
    # invalid with F = X0 or X0 - 7 there and valid with F = X0 + 1. The integer raster crosses band 10 too.
    odd_origin = {}
    for cu_x, offset in ((760, 0), (1016, -7), (1272, 1)):
        x0 = cu_x - 48
        extents16 = [NO_CLAMP_EXTENT] * 10 + [x0 + offset] + [NO_CLAMP_EXTENT] * 5
        odd_origin[offset] = add(cu_x, 600, extents16, 1, (cu_x + 2, 598), y0=576, lambda_=20, affine_limit=2,
                                 start_mv_x=32, mvp_x=32, mvp_y=-32, cp0_x=36, cp0_y=16, cp1_x=36, cp1_y=16)

    # Candidates and an affine set leaving the window at its right edge, with the clamp on over a fully clean
    # band and with the clamp off: the window holds columns 512 to 639, and subblock 3 of the set reads 632 to 640
    right_fields = dict(lambda_=20, affine_limit=1, start_mv_x=16 * 70, mvp_x=16 * 70,
                        cp0_x=16 * 62 + 8, cp1_x=16 * 62 + 8)
    right_clean = add(560, 576, [WIDTH] * 16, 1, (600, 576), **right_fields)
    right_dirty = add(560, 704, [WIDTH] * 16, 0, (600, 704), **right_fields)

    # Nothing valid
    nothing = add_directed(case, picture, new_window_search(1000, 256, clamp=1, **common), [0] * 16,
                           source=picture[256:272, 1000:1016])

    # A raster from X0 + 120, so every candidate leaves the window on the right and covers band 11. The clamp
    # brings such a candidate back into the window only while F <= X0 + 128 in all its bands. Band 11 sits at
    # that limit in the first search and one column past it in the second, so all candidates are valid in the
    # first and none in the second.
    free_fields = dict(lambda_=20, affine_limit=1, start_mv_x=16 * 86, start_mv_y=16 * 14, mvp_x=16 * 86,
                       mvp_y=16 * 14, cp0_x=16 * 86, cp0_y=16 * 14, cp1_x=16 * 86, cp1_y=16 * 14)
    free_search = new_window_search(1296, 832, clamp=1, **free_fields)
    free_x0 = free_search.x0
    free_extents = [free_x0 + 128 - (5 * k) % 16 for k in range(16)]
    free_extents[11] = free_x0 + 128
    free_source = clamped_block(picture, free_x0, free_search.y0, free_extents, 1,
                                free_x0 + 127, free_search.y0 + 44)
    free_band = {}
    for past in (0, 1):
        extents16 = list(free_extents)
        extents16[11] += past
        free_band[past] = add_directed(case, picture, dataclasses.replace(free_search), extents16,
                                       source=free_source)

    case.run()
    t = case.traces
    case.require('F inside the best span', 'inside' in t[inside].integer_best.kinds)
    case.require('F wholly left of the best span', 'beyond' in t[beyond].integer_best.kinds)
    case.require('F - 1 left of the window makes candidates invalid',
                 'extent_left' in reasons_of(t[extent_left].integer) and t[extent_left].translational.valid)
    case.require('F = 0 in a band makes candidates invalid',
                 'zero_extent' in reasons_of(t[zero].integer) and t[zero].translational.valid)
    case.require('F at the picture width equals clamp off',
                 case.beats(at_width) == case.rerun(at_width, clamp=0)
                 and any('inside' in c.kinds for c in t[at_width].integer if c.valid))
    case.require('clamp off on a dirty CU differs from clamp on',
                 case.beats(dirty) != case.rerun(dirty, clamp=1) and t[dirty].translational.valid)
    lowest_invalid = min(c.index for c in t[far].integer if not c.valid)
    case.require('valid candidate of large cost beats invalid lower indices',
                 t[far].translational.valid and t[far].translational.cost >= 303099
                 and lowest_invalid < t[far].translational.index)
    case.require('integer and fractional candidates leave the window',
                 'left' in reasons_of(t[edge].integer) and 'left' in reasons_of(t[edge].half + t[edge].quarter)
                 and t[edge].translational.valid)
    rows_above = [c for c in t[above].integer if c.valid and c.mv_y < 0 and c.kinds]
    case.require('Y0 negative with band 0 extent used above the picture',
                 t[above].search.y0 < 0 and rows_above and t[above].translational.valid)
    first = t[affine_clean].affine.trace[0]
    case.require('affine footprint across the clean boundary is valid',
                 first.valid and first.kinds and t[affine_clean].affine.valid)
    case.require('affine positions beyond column 8191 with the clamp on',
                 t[far_affine].affine.valid and t[far_affine].search.clamp == 1)
    for name, index in (('clamp on', right_clean), ('clamp off', right_dirty)):
        first_set = t[index].affine.trace[0]
        case.require(f'integer candidates and an affine set leave the window on the right, {name}',
                     'right' in reasons_of(t[index].integer) and t[index].translational.valid
                     and not first_set.valid and 'right' in first_set.reasons and t[index].affine.end == 1)
    case.require('result with no valid candidate',
                 not t[nothing].translational.valid and not t[nothing].affine.valid)
    for offset, index in odd_origin.items():
        search = t[index].search
        case.require(f'origin X0 = 16k + 8 with F = X0 {offset:+d} in band 10',
                     search.x0 % 16 == 8 and t[index].extents[10] == search.x0 + offset
                     and t[index].translational.valid)
    for offset in (0, -7):
        first = t[odd_origin[offset]].affine.trace[0]
        case.require(f'F = X0 {offset:+d} makes the first affine set invalid',
                     first.reasons == {'extent_left'} and t[odd_origin[offset]].affine.end == nm.END_INVALID
                     and not t[odd_origin[offset]].affine.valid)
        case.require(f'F = X0 {offset:+d} makes integer candidates invalid',
                     'extent_left' in reasons_of(t[odd_origin[offset]].integer))
    alive = t[odd_origin[1]]
    dead_extents = list(alive.extents)
    dead_extents[10] = alive.search.x0
    case.require('F = X0 + 1 keeps the first affine set valid on column X0',
                 alive.affine.trace[0].valid and 'beyond' in alive.affine.trace[0].kinds
                 and case.beats(odd_origin[1]) != case.rerun(odd_origin[1], extents=dead_extents))
    for past, index in free_band.items():
        search = t[index].search
        left, top = nm.raster_origin(search)
        across = (search.y0 + 29 <= top <= search.y0 + 32 and left + 15 > search.x0 + 127
                  and all(t[index].extents[k] <= search.x0 + 128 for k in range(16) if k != 11))
        other = case.rerun(index, extents=t[free_band[1 - past]].extents)
        if past:
            case.require('F = X0 + 129 in band 11 leaves no candidate of a raster right of the window valid',
                         across and t[index].extents[11] == search.x0 + 129
                         and all(c.reasons == {'right'} for c in t[index].integer)
                         and not t[index].translational.valid and case.beats(index) != other)
        else:
            case.require('F = X0 + 128 in band 11 keeps every candidate of a raster right of the window valid',
                         across and t[index].extents[11] == search.x0 + 128
                         and all(c.valid for c in t[index].integer)
                         and t[index].translational.valid and case.beats(index) != other)
    return case


def case_affine(scene):
    """Affine loop endings (limits 0 to 3, best set before the last, zero pivots, an invalid later set) and a
    first set failing on each window band in turn."""
    case = Case('affine')
    picture = scene.picture
    rng = np.random.default_rng(303)
    clean = [NO_CLAMP_EXTENT] * 16
    case.start_segment()

    def natural(cu_x, cu_y, limit):
        return natural_search(scene, rng, cu_x, cu_y, int(rng.integers(0, 8)), affine_limit=limit, refill_mask=0xFF)

    # Best set before the last
    for attempt in range(200):
        cu_x = 16 * int(rng.integers(20, 100))
        cu_y = 16 * int(rng.integers(4, 60))
        search = natural(cu_x, cu_y, 3)
        source = scene.current_block(cu_x, cu_y, rng)
        affine = trial(picture, search, clean, source).affine
        if affine.evaluations == 3 and affine.end == nm.END_LIMIT and affine.best < 3:
            break
    else:
        raise AssertionError('no search found whose best affine set comes before the last')
    best_early = add_directed(case, picture, search, clean, source=source)

    # Zero pivots on a flat block and on vertical stripes
    flat = add_directed(case, flat_picture(90), new_window_search(640, 320, lambda_=30, affine_limit=3),
                        clean, source=np.full((16, 16), 95))
    stripes = stripe_picture()
    stripe_search = new_window_search(672, 320, lambda_=30, affine_limit=2, start_mv_x=32, mvp_x=32,
                                      cp0_x=32, cp1_x=32)
    striped = add_directed(case, stripes, stripe_search, clean, source=stripes[320:336, 674:690])

    # A later set that reaches a band with F = 0
    for attempt in range(200):
        cu_x = 16 * int(rng.integers(20, 100))
        cu_y = 16 * int(rng.integers(4, 60))
        true_x, true_y = scene.motion(cu_x, cu_y)
        whole_y = 16 * (true_y >> 4)
        search = natural(cu_x, cu_y, 3)
        search.cp0_y = search.cp1_y = whole_y
        search.cp1_x = search.cp0_x
        search.clamp = 1
        extents16 = [NO_CLAMP_EXTENT] * 16
        first_row = cu_y + (whole_y >> 4)
        for k in range(16):
            band_top = search.y0 + 4 * k
            if band_top + 3 < first_row or band_top > first_row + 15:
                extents16[k] = 0
        source = scene.current_block(cu_x, cu_y, rng)
        affine = trial(picture, search, extents16, source).affine
        if affine.end == nm.END_INVALID and affine.evaluations >= 2 and 'zero_extent' in affine.trace[-1].reasons:
            break
    else:
        raise AssertionError('no search found whose later affine set touches a band with F = 0')
    zero_later = add_directed(case, picture, search, extents16, source=source)

    # Limits 0 to 3
    limited = {}
    for limit in (1, 2, 3, 0):
        for attempt in range(50):
            cu_x = 16 * int(rng.integers(20, 100))
            cu_y = 16 * int(rng.integers(4, 60))
            search = natural(cu_x, cu_y, limit)
            source = scene.current_block(cu_x, cu_y, rng)
            if trial(picture, search, clean, source).affine.end == (nm.END_LIMIT if limit else nm.END_NOT_RUN):
                break
        limited[limit] = add_directed(case, picture, search, clean, source=source)

    # One band at a time with F at or up to 7 columns left of an origin X0 = 16k + 8, and a first set
    # that covers it among three clean bands. The set must fail its verdict.
    dead_band = {}
    for band_index in range(nm.WINDOW_BANDS):
        cu_x = 16 * int(rng.integers(10, 100))
        cu_y = 16 * int(rng.integers(4, 60))
        first_band = min(max(band_index - int(rng.integers(0, 4)), 0), nm.WINDOW_BANDS - 4)
        mv_x = 16 * int(rng.integers(-8, 9)) + int(rng.integers(1, 16))
        mv_y = 16 * 4 * int(rng.integers(-2, 3))
        x0 = cu_x + (mv_x >> 4) - 8 * int(rng.integers(2, 12))
        x0 += 8 - x0 % 16
        y0 = cu_y + (mv_y >> 4) - 4 * first_band
        extents16 = [NO_CLAMP_EXTENT] * nm.WINDOW_BANDS
        extents16[band_index] = x0 - band_index % 8
        search = nm.Search(cu_x=cu_x, cu_y=cu_y, win_x=x0 // 8, win_y=y0 // 4, clamp=1, affine_limit=1,
                           refill_mask=0xFF, lambda_=20, mvp_x=mv_x, mvp_y=mv_y, start_mv_x=mv_x, start_mv_y=mv_y,
                           cp0_x=mv_x, cp0_y=mv_y, cp1_x=mv_x, cp1_y=mv_y)
        top = cu_y + (mv_y >> 4)
        left = cu_x + (mv_x >> 4)
        dead_band[band_index] = add_directed(case, picture, search, extents16,
                                             source=picture[top:top + 16, left:left + 16])

    case.run()
    t = case.traces
    case.require('best set before the last', t[best_early].affine.best < t[best_early].affine.evaluations == 3)
    case.require('flat block ends on a zero pivot',
                 t[flat].affine.end == nm.END_SINGULAR and t[flat].affine.evaluations == 1 and t[flat].affine.valid)
    case.require('vertical stripes end on a zero pivot',
                 t[striped].affine.end == nm.END_SINGULAR and t[striped].affine.valid)
    zero_trace = t[zero_later].affine
    case.require('invalid later set reports the earlier valid set',
                 zero_trace.end == nm.END_INVALID and zero_trace.valid and zero_trace.best < zero_trace.evaluations
                 and 'zero_extent' in zero_trace.trace[-1].reasons)
    for limit, index in limited.items():
        expected = nm.END_LIMIT if limit else nm.END_NOT_RUN
        case.require(f'limit {limit} runs {limit} evaluations',
                     t[index].affine.evaluations == limit and t[index].affine.end == expected)
    case.require('every end reason', {trace.affine.end for trace in t} == {0, 1, 2, 3})
    for band_index, index in dead_band.items():
        search = t[index].search
        extents = t[index].extents
        dead = [k for k in range(nm.WINDOW_BANDS) if extents[k] <= search.x0]
        case.require(f'first set fails on band {band_index} alone with F = X0 - {band_index % 8}, X0 = 16k + 8',
                     search.x0 % 16 == 8 and dead == [band_index] and extents[band_index] == search.x0 - band_index % 8
                     and t[index].affine.trace[0].reasons == {'extent_left'} and t[index].affine.end == nm.END_INVALID)
    return case


class own_centre_mvs:
    """Within this block the model derives every subblock MV at its own centre, without the fallback mode of
    H.266 8.5.5.9, so that a case can show which of its searches tell the two derivations apart."""

    def __enter__(self):
        self.saved = nm.subblock_mvs
        nm.subblock_mvs = lambda cp0, cp1: self.saved(cp0, cp1, fallback=False)

    def __exit__(self, *exception):
        nm.subblock_mvs = self.saved


def fallback_sets(trace):
    """Evaluation numbers of a search whose control-point set is past the fallback bound."""
    return [evaluation.number for evaluation in trace.affine.trace if nm.fallback_mode(evaluation.cp0, evaluation.cp1)]


def case_affine_fallback(scene):
    """Control-point sets on both sides of the fallback bound of H.266 8.5.5.9, as first sets and as sets reached
    by an update, each search with a new window."""
    case = Case('affine_fallback')
    picture = scene.picture
    rng = np.random.default_rng(909)
    clean = [NO_CLAMP_EXTENT] * 16
    case.start_segment()

    def beats(search, extents16, source):
        trace = trial(picture, search, extents16, source)
        return nm.result_beats(0, trace.translational, trace.affine)

    def differs(search, extents16, source):
        with own_centre_mvs():
            own = beats(search, extents16, source)
        return beats(search, extents16, source) != own

    # The set of the specification's example: cp1 - cp0 = (0, 256), 13 x 13 = 169
    example = nm.Search(cu_x=1659, cu_y=663, win_x=199, win_y=162, affine_limit=1, refill_mask=0xFF, lambda_=40,
                        mvp_x=-20, mvp_y=28, start_mv_x=-32, start_mv_y=26, cp0_x=-32, cp0_y=26, cp1_x=-32, cp1_y=282)
    example_source = scene.current_block(1659, 663, rng)
    example_index = add_directed(case, picture, example, clean, source=example_source)

    # First sets just past the bound and just below it, at limits 1 to 3
    past = ((0, 256), (0, -256), (384, 0), (-896, 0), (128, 192))
    below = ((0, 255), (0, -255), (383, 0), (-895, 0), (128, 191))
    first = {}
    for number, difference in enumerate(past + below):
        limit = 1 + number % 3 if difference in past else 1
        for attempt in range(100):
            cu_x = 16 * int(rng.integers(20, 100))
            cu_y = 16 * int(rng.integers(4, 60))
            search = natural_search(scene, rng, cu_x, cu_y, int(rng.integers(0, 8)), affine_limit=limit,
                                    refill_mask=0xFF)
            # The centre MV near the true motion, so that the set stays inside the window
            true_x, true_y = scene.motion(cu_x, cu_y)
            search.cp0_x = true_x - (difference[0] - difference[1]) // 2 + int(rng.integers(-8, 9))
            search.cp0_y = true_y - (difference[1] + difference[0]) // 2 + int(rng.integers(-8, 9))
            search.cp1_x = search.cp0_x + difference[0]
            search.cp1_y = search.cp0_y + difference[1]
            source = scene.current_block(cu_x, cu_y, rng)
            affine = trial(picture, search, clean, source).affine
            if affine.valid and (difference in below or differs(search, clean, source)):
                break
        first[difference] = add_directed(case, picture, search, clean, source=source)

    # Sets reached by an update, from random positions, control points and band extents
    reached = {'into': [], 'out_of': [], 'verdict': []}
    wanted = {'into': 5, 'out_of': 2, 'verdict': 2}
    for attempt in range(3000):
        if all(len(reached[kind]) >= wanted[kind] for kind in wanted):
            break
        search = random_search(scene, rng)
        search.refill_mask = 0xFF
        search.affine_limit = 3
        if rng.random() < 0.5:
            spread = int(rng.integers(150, 300)) * (1 if rng.random() < 0.5 else -1)
            search.cp1_x = search.cp0_x + int(rng.integers(-40, 41))
            search.cp1_y = search.cp0_y + spread
        extents16 = clean if not search.clamp else [search.x0 + int(rng.integers(40, 200)) for _ in range(16)]
        source = scene.current_block(min(search.cu_x, WIDTH - 16), min(search.cu_y, HEIGHT - 16), rng)
        trace = trial(picture, search, extents16, source)
        sets = fallback_sets(trace)
        if not sets:
            continue
        kinds = []
        if sets[0] > 1:
            kinds.append('into')
        if sets[0] == 1 and len(sets) < trace.affine.evaluations:
            kinds.append('out_of')
        with own_centre_mvs():
            own = trial(picture, search, extents16, source)
        own_reasons = [evaluation.reasons for evaluation in own.affine.trace]
        if any(evaluation.reasons != own_reasons[evaluation.number - 1]
               for evaluation in trace.affine.trace if evaluation.number in sets and evaluation.number <= len(own_reasons)):
            kinds.append('verdict')
        kinds = [kind for kind in kinds if len(reached[kind]) < wanted[kind]]
        if kinds and nm.result_beats(0, trace.translational, trace.affine) != \
                nm.result_beats(0, own.translational, own.affine):
            index = add_directed(case, picture, search, extents16, source=source)
            for kind in kinds:
                reached[kind].append(index)

    case.run()
    t = case.traces
    with own_centre_mvs():
        own_results, _ = nm.Unit(case.control).run(case.cmd, case.src, case.refill)

    def changed(index):
        return case.results[2 * index:2 * index + 2] != own_results[2 * index:2 * index + 2]

    example_mvs = nm.subblock_mvs((example.cp0_x, example.cp0_y), (example.cp1_x, example.cp1_y))
    case.require('example set takes MV (-160, 154) for every subblock', set(example_mvs) == {(-160, 154)})
    case.require('example set is valid and its result changes', t[example_index].affine.valid and changed(example_index))
    for difference, index in first.items():
        first_set = t[index].affine.trace[0]
        side = 'past' if difference in past else 'below'
        case.require(f'first set {side} the bound, v1 - v0 = {difference}, valid, result '
                     f'{"changes" if difference in past else "unchanged"}',
                     nm.fallback_mode(first_set.cp0, first_set.cp1) == (difference in past) and t[index].affine.valid
                     and changed(index) == (difference in past))
    case.require('a first set past the bound with three evaluations', any(
        t[first[d]].affine.evaluations == 3 for d in past))
    for kind, text in (('into', 'an update reaches a set past the bound'),
                       ('out_of', 'an update leaves a first set past the bound'),
                       ('verdict', 'the verdict of a set past the bound differs from per-subblock MVs')):
        case.require(f'{text}, {wanted[kind]} searches, each result changed',
                     len(reached[kind]) >= wanted[kind] and all(changed(index) for index in reached[kind]))
    return case


def case_order(scene):
    """Map writes and a swap behind a queued search: the queued search must still use the old map."""
    case = Case('order')
    rng = np.random.default_rng(505)
    cu_y = 704
    y0 = cu_y - 24
    words = nm.map_words_for_window(y0)
    old_map = window_map(y0, [708 + 3 * k for k in range(16)])
    new_map = window_map(y0, [760 - 2 * k for k in range(16)])
    third_map = window_map(y0, [0] * 7 + [740] * 9)

    case.start_segment()
    case.map_write(0, old_map, words)
    case.map_swap()
    x0 = 656
    searches = []
    for n, cu_x in enumerate((704, 720, 736, 752, 736)):
        search = natural_search(scene, rng, cu_x, cu_y, n, win_x=x0 // 8, clamp=1, affine_limit=2,
                                refill_mask=0xFF if n == 0 else 0)
        searches.append(case.search(search, scene.picture, scene.current_block(cu_x, cu_y, rng)))
        if n == 1:
            case.map_write(0, new_map, words)
            case.map_swap()
        if n == 3:
            case.map_write(0, third_map, words)
            case.map_swap()
    case.run()

    t = case.traces
    case.require('queued search uses the old map', t[1].extents == extents_seen(old_map, y0)
                 and case.beats(1) != case.rerun(1, extents=extents_seen(new_map, y0)))
    case.require('search after the swap uses the new map', t[2].extents == extents_seen(new_map, y0)
                 and case.beats(2) != case.rerun(2, extents=extents_seen(old_map, y0)))
    case.require('second queued search uses the map before it', t[3].extents == extents_seen(new_map, y0)
                 and case.beats(3) != case.rerun(3, extents=extents_seen(third_map, y0)))
    case.require('map with F = 0 bands after the second swap', 'zero_extent' in reasons_of(t[4].integer))
    return case


def sliding_row(case, scene, rng, first_x, cu_y, count, limits, ref_idx=0, full=(0,)):
    """Searches along one CU row, those in full with a whole new window, the others refilling one stripe."""
    for n in range(count):
        cu_x = first_x + 16 * n
        search = natural_search(scene, rng, cu_x, cu_y, int(rng.integers(0, 8)), affine_limit=limits[n],
                                ref_idx=ref_idx)
        search.refill_mask = 0xFF if n in full else 1 << nm.stripe_of_column(search.x0 - 16)
        case.search(search, scene.picture, scene.current_block(cu_x, cu_y, rng))


def case_config_frac(scene):
    case = Case('config_frac', CONTROL_NO_FRAC)
    rng = np.random.default_rng(606)
    cu_y = 384
    case.start_segment()
    case.map_write(0, [NO_CLAMP_EXTENT] * nm.MAP_BANDS, nm.map_words_for_window(cu_y - 24))
    case.map_swap()
    sliding_row(case, scene, rng, 960, cu_y, 4, [1, 2, 1, 0])

    # One search for each raster column, on one window, with the reference block plus noise as the source.
    # Without the fractional steps the integer winner's SAD is reported, and it is never 0.
    x0 = 1152
    y0 = cu_y - 24
    cu_x = x0 + 48
    sweep = []
    for column in rng.permutation(nm.RASTER_COLUMNS):
        left = x0 + 8 * int(rng.integers(0, 11))
        top = y0 + int(rng.integers(0, 34))
        x = left + int(column)
        y = top + int(rng.integers(0, nm.RASTER_ROWS))
        start_x = 16 * (left + 12 + int(rng.integers(0, 8)) - cu_x) + int(rng.integers(0, 16))
        start_y = 16 * (top + 8 - cu_y) + int(rng.integers(0, 16))
        search = nm.Search(cu_x=cu_x, cu_y=cu_y, win_x=x0 // 8, win_y=y0 // 4, lambda_=8,
                           refill_mask=0 if sweep else 0xFF, mvp_x=16 * (x - cu_x), mvp_y=16 * (y - cu_y),
                           start_mv_x=start_x, start_mv_y=start_y)
        noise = np.rint(rng.normal(0, 3.0, (16, 16))).astype(np.int64)
        source = np.clip(scene.picture[y:y + 16, x:x + 16] + noise, 0, 255)
        case.search(search, scene.picture, source)
        sweep.append((len(case.searches) - 1, x, y))
    case.run()

    t = case.traces
    winners = [t[index].integer_best for index, _, _ in sweep]
    case.require('no fractional candidate evaluated', all(not trace.half for trace in case.traces))
    case.require('fractional phase would change a result',
                 any(case.beats(n) != case.rerun(n, frac_enable=1) for n in range(len(case.searches))))
    case.require('integer winner in every raster column',
                 {winner.index % nm.RASTER_COLUMNS for winner in winners} == set(range(nm.RASTER_COLUMNS)))
    case.require('every winner at the source position with a SAD above 0',
                 all(winner.valid and winner.sad > 0
                     and (winner.mv_x, winner.mv_y) == (16 * (x - cu_x), 16 * (y - cu_y))
                     for winner, (_, x, y) in zip(winners, sweep)))
    return case


def case_config_cap(scene):
    case = Case('config_cap', CONTROL_CAP_ONE)
    rng = np.random.default_rng(707)
    cu_y = 448
    case.start_segment()
    case.map_write(0, [NO_CLAMP_EXTENT] * nm.MAP_BANDS, nm.map_words_for_window(cu_y - 24))
    case.map_swap()
    sliding_row(case, scene, rng, 1024, cu_y, 4, [3, 2, 3, 0])
    case.run()
    case.require('at most one evaluation', all(trace.affine.evaluations <= 1 for trace in case.traces))
    case.require('cap 3 would change a result',
                 any(case.beats(n) != case.rerun(n, affine_cap=3) for n in range(len(case.searches))))
    case.require('limit 0 still not run', case.traces[3].affine.end == nm.END_NOT_RUN)
    return case


def random_extent(rng):
    draw = rng.random()
    if draw < 0.08:
        return 0
    if draw < 0.2:
        return NO_CLAMP_EXTENT
    if draw < 0.25:
        return WIDTH
    return int(rng.integers(1, 2000))


def random_maps(rng, searches):
    """Random extents for the four reference pictures, drawn near the window of the search that uses each band."""
    maps = [[random_extent(rng) for _ in range(nm.MAP_BANDS)] for _ in range(4)]
    for search in searches:
        for k in range(nm.WINDOW_BANDS):
            if rng.random() < 0.75:
                extent = max(0, search.x0 + int(rng.integers(-16, 176)))
                maps[search.ref_idx][nm.band(search.y0 + 4 * k)] = min(extent, NO_CLAMP_EXTENT)
    return maps


def random_search(scene, rng, ref_idx=None, cu_y=None, edge=None):
    aligned = rng.random() < 0.5
    cu_x = 16 * int(rng.integers(0, 120)) if aligned else int(rng.integers(0, WIDTH - 15))
    if cu_y is None:
        cu_y = 16 * int(rng.integers(0, 67)) if aligned else int(rng.integers(0, HEIGHT - 15))
    win_x = ((cu_x - 48) >> 3) + int(rng.integers(-3, 4))
    win_y = ((cu_y - 24) >> 2) + int(rng.integers(-3, 4))

    # Raster across the right or left window edge, or anywhere near the CU
    draw = rng.random()
    if edge is not None:
        draw = {'right': 0.0, 'left': 0.3, 'near': 1.0}[edge]
    if draw < 0.25:
        start_x = 16 * (8 * win_x + 127 - 24 - cu_x) + int(rng.integers(0, 16 * 12))
    elif draw < 0.4:
        start_x = 16 * (8 * win_x + 8 - cu_x) - int(rng.integers(0, 16 * 12))
    else:
        start_x = int(rng.integers(-16 * 40, 16 * 40))
    start_y = int(rng.integers(-16 * 20, 16 * 20))
    rotation = int(rng.integers(-48, 49)) if rng.random() < 0.3 else int(rng.integers(-6, 7))
    lambda_ = int(np.exp(rng.uniform(0, np.log(65536)))) - 1
    return nm.Search(
        cu_x=cu_x, cu_y=cu_y, win_x=win_x, win_y=win_y, ref_idx=int(rng.integers(0, 4)) if ref_idx is None else ref_idx,
        clamp=int(rng.integers(0, 2)), affine_limit=int(rng.integers(0, 4)),
        refill_mask=0xFF if rng.random() < 0.6 else int(rng.integers(0, 256)), lambda_=lambda_,
        mvp_x=int(rng.integers(-16 * 64, 16 * 64)), mvp_y=int(rng.integers(-16 * 64, 16 * 64)),
        start_mv_x=start_x, start_mv_y=start_y, cp0_x=start_x + int(rng.integers(-40, 41)),
        cp0_y=start_y + int(rng.integers(-40, 41)), cp1_x=start_x + int(rng.integers(-8, 9)),
        cp1_y=start_y + rotation)


def case_random(scene):
    """Random positions, windows, MVs, lambdas, limits, masks and maps, with ignored commands mixed in."""
    case = Case('random')
    rng = np.random.default_rng(808)
    first = [random_search(scene, rng) for _ in range(6)]
    first[0].refill_mask = 0xFF
    first[1] = random_search(scene, rng, edge='right')
    first[1].clamp = 0
    later = [random_search(scene, rng, ref_idx=1, cu_y=88, edge='near')] + [random_search(scene, rng) for _ in range(5)]
    maps = random_maps(rng, first)
    later_maps = random_maps(rng, later)

    # This search must see a zeroed word 4 of reference 1 if word 60 of reference 0 were written.
    watched = later[0]
    watched.clamp = 1
    watched.start_mv_x = watched.cp0_x = watched.cp1_x = int(rng.integers(-128, 128))
    watched.start_mv_y = watched.cp0_y = watched.cp1_y = int(rng.integers(-128, 128))
    for k in range(nm.WINDOW_BANDS):
        later_maps[1][nm.band(watched.y0 + 4 * k)] = watched.x0 + int(rng.integers(64, 176))

    def needed(searches):
        words = collections.defaultdict(set)
        for search in searches:
            words[search.ref_idx].update(nm.map_words_for_window(search.y0))
        return words

    def write_maps(source_maps, searches):
        for ref_idx, words in sorted(needed(searches).items()):
            case.map_write(ref_idx, source_maps[ref_idx], sorted(words), reserved=int(rng.integers(0, 1 << 56)))

    def add_searches(searches):
        for search in searches:
            source = scene.current_block(min(search.cu_x, WIDTH - 16), min(search.cu_y, HEIGHT - 16), rng)
            case.search(search, scene.picture, source,
                        reserved=(int(rng.integers(0, 64)), int(rng.integers(0, 1 << 20))))
            if rng.random() < 0.5:
                opcode = int(rng.choice([0, 4, 7, 9, 15]))
                case.ignored(opcode | int(rng.integers(0, 1 << 62)) << 4)

    case.start_segment()
    write_maps(maps, first)
    case.map_swap(reserved=int(rng.integers(0, 1 << 60)))
    add_searches(first)
    write_maps(later_maps, later)
    ignored_write = len(case.cmd)
    case.map_write(0, [0] * nm.MAP_BANDS, [60])
    case.map_swap()
    add_searches(later)
    case.run()

    # An RTL that wrote word 60 of reference 0 would reach word 4 of reference 1.
    aliased = list(case.cmd)
    aliased[ignored_write] = nm.encode_map_write(1, 4, [0] * 5)
    aliased_results, _ = nm.Unit(case.control).run(aliased, case.src, case.refill)
    reasons = set()
    for trace in case.traces:
        reasons |= reasons_of(trace.integer + trace.half + trace.quarter)
        for evaluation in trace.affine.trace:
            reasons |= evaluation.reasons
    ends = {trace.affine.end for trace in case.traces}
    case.require('map write to word 60 is ignored', aliased_results != case.results)
    case.require('ignored opcodes present', any(beat & 0xF in (0, 4, 7, 9, 15) for beat in case.cmd))
    case.require('every invalid reason', reasons >= {'rows', 'left', 'right', 'zero_extent', 'extent_left'})
    case.require('three end reasons or more', len(ends) >= 3)
    case.require('partial refill masks', any(s.refill_mask not in (0, 0xFF) for s in case.searches))
    return case


def case_reset(scene):
    """Three self-contained segments, so that the core can be reset between or inside them."""
    case = Case('reset')
    rng = np.random.default_rng(909)
    # The full refill of the last search in segment 0 keeps the refill port open when the first reset comes.
    for cu_y, first_x, ref_idx, full in ((768, 288, 0, (0, 3)), (896, 1312, 2, (0,)), (640, 704, 1, (0,))):
        case.start_segment()
        case.map_write(ref_idx, [1100 + (3 * b) % 17 for b in range(nm.MAP_BANDS)],
                       nm.map_words_for_window(cu_y - 24))
        case.map_swap()
        sliding_row(case, scene, rng, first_x, cu_y, 4, [2, 1, 3, 1], ref_idx=ref_idx, full=full)

    case.run()
    case.require('three segments', len(case.segments) == 3)
    case.require('full refill on the last search of segment 0', case.searches[3].refill_mask == 0xFF)
    return case


CASES = {
    'workload': case_workload,
    'raster': case_raster,
    'clamp': case_clamp,
    'affine': case_affine,
    'order': case_order,
    'config_frac': case_config_frac,
    'config_cap': case_config_cap,
    'random': case_random,
    'reset': case_reset,
    'affine_fallback': case_affine_fallback,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--out', default=str(pathlib.Path(__file__).resolve().parent.parent / 'tests' / 'cases'))
    parser.add_argument('cases', nargs='*', help='case names (default: all)')
    arguments = parser.parse_args()

    scene = Scene(seed=1)
    root = pathlib.Path(arguments.out)
    missed = []
    for name in arguments.cases or CASES:
        case = CASES[name](scene)
        case.write(root)
        print(case.summary())
        missed += [f'{name}: {condition}' for condition, met in case.conditions.items() if not met]
    if missed:
        print('conditions not met:\n  ' + '\n  '.join(missed))
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
