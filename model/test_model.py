"""Unit tests of the reference model: hand-worked examples of each rule, then properties."""

import unittest

import numpy as np

import niltava_model as nm


def flat_reference(values, x0=0, y0=0, extents=None, clamp=0):
    """A reference whose window memory holds values[r][x & 127] for the window at (x0, y0)."""
    window = np.full((nm.WINDOW_HEIGHT, nm.WINDOW_WIDTH), nm.UNKNOWN, dtype=np.int64)
    for r in range(nm.WINDOW_HEIGHT):
        for x in range(x0, x0 + nm.WINDOW_WIDTH):
            window[r, x & 127] = values(x, y0 + r)
    if extents is None:
        extents = [4095] * nm.WINDOW_BANDS
    return nm.Reference(window, x0, y0, extents, clamp)


def textured_picture(seed, height=256, width=384):
    rng = np.random.default_rng(seed)
    y, x = np.mgrid[0:height, 0:width]
    smooth = 128 + 60 * np.sin(x / 23.0) * np.cos(y / 17.0) + 0.15 * (x - y)
    return np.clip(smooth + rng.normal(0, 6, (height, width)), 0, 255).astype(np.int64)


def window_from_picture(picture, x0, y0):
    unit = nm.Unit()
    unit.refill(0xFF, nm.refill_beats(picture, x0, y0, 0xFF))
    return unit.window


class TestArithmetic(unittest.TestCase):

    def test_mvd_bits(self):
        self.assertEqual(nm.mvd_bits(0), 1)
        self.assertEqual(nm.mvd_bits(1), 3)
        self.assertEqual(nm.mvd_bits(-1), 3)
        self.assertEqual(nm.mvd_bits(3), 5)
        self.assertEqual(nm.mvd_bits(4), 7)
        self.assertEqual(nm.mvd_bits(-16), 11)
        self.assertEqual(nm.mvd_bits(-(1 << 18)), 39)

    def test_cost_rounds_down_and_saturates(self):
        self.assertEqual(nm.cost(100, 17, 3), 103)
        self.assertEqual(nm.cost(0, 65535, 78), 319483)
        self.assertEqual(nm.cost(1 << 20, 0, 1), 0xFFFFF)
        self.assertEqual(nm.cost(0xFFFFF - 2, 16, 3), 0xFFFFF)

    def test_rnd_shift_is_symmetric(self):
        self.assertEqual(nm.rnd_shift(3, 1), 2)
        self.assertEqual(nm.rnd_shift(-3, 1), -2)
        self.assertEqual(nm.rnd_shift(-1, 2), 0)
        self.assertEqual(nm.rnd_shift(-2, 2), -1)
        self.assertEqual(nm.rnd_shift(-5, 0), -5)

    def test_div_q16_rounds_half_away_from_zero(self):
        self.assertEqual(nm.div_q16(1, 2), 32768)
        self.assertEqual(nm.div_q16(1, 3), 21845)
        self.assertEqual(nm.div_q16(-1, 3), -21845)
        self.assertEqual(nm.div_q16(2, 3), 43691)
        self.assertEqual(nm.div_q16(-2, 3), -43691)
        self.assertEqual(nm.div_q16(1, 1 << 17), 1)
        self.assertEqual(nm.div_q16(-1, 1 << 17), -1)
        self.assertEqual(nm.div_q16(3, 1 << 17), 2)
        self.assertEqual(nm.div_q16(-3, 1 << 17), -2)
        self.assertEqual(nm.div_q16(0, 7), 0)

    def test_div_q16_saturates(self):
        self.assertEqual(nm.div_q16(1 << 20, 1), (1 << 31) - 1)
        self.assertEqual(nm.div_q16(-(1 << 20), 1), -(1 << 31))
        self.assertEqual(nm.div_q16(-(1 << 15), 1), -(1 << 31))

    def test_bitlen(self):
        self.assertEqual(nm.bitlen(0), 0)
        self.assertEqual(nm.bitlen(1), 1)
        self.assertEqual(nm.bitlen(-(1 << 24)), 25)

    def test_best_prefers_valid_then_cost_then_index(self):
        self.assertTrue(nm.better((True, 0xFFFFF, 9), (False, 0, 1)))
        self.assertTrue(nm.better((True, 5, 9), (True, 6, 1)))
        self.assertTrue(nm.better((True, 5, 1), (True, 5, 9)))
        self.assertFalse(nm.better((True, 5, 9), (True, 5, 1)))


class TestFields(unittest.TestCase):

    def test_search_round_trip(self):
        search = nm.Search(tag=0xA5, cu_x=4095, cu_y=1079, win_x=-1024, win_y=511, ref_idx=3, clamp=1,
                           affine_limit=2, refill_mask=0x81, lambda_=65535, mvp_x=-(1 << 17), mvp_y=(1 << 17) - 1,
                           start_mv_x=-1, start_mv_y=5, cp0_x=-7, cp0_y=8, cp1_x=-(1 << 17), cp1_y=3)
        beats = nm.encode_search(search, reserved0=0x3F, reserved1=0xFFFFF)
        self.assertEqual(nm.decode_search(*beats), search)

    def test_search_bit_positions(self):
        beat0, beat1 = nm.encode_search(nm.Search(cu_x=1, win_y=-1, mvp_y=1))
        self.assertEqual(beat0, 0x1 | 1 << 12 | 0x3FF << 47 | 1 << 104)
        beat0, beat1 = nm.encode_search(nm.Search(cp1_y=-1))
        self.assertEqual(beat1, 0x3FFFF << 90)

    def test_map_write_ignores_high_words(self):
        unit = nm.Unit()
        unit.map_write(nm.encode_map_write(0, 60, [1, 2, 3, 4, 5]))
        self.assertTrue((unit.map == nm.UNKNOWN).all())
        unit.map_write(nm.encode_map_write(2, 3, [1, 2, 3, 4, 4095]))
        self.assertEqual(list(unit.map[1, 2, 15:20]), [1, 2, 3, 4, 4095])

    def test_result_beats(self):
        translational = nm.Translational(True, 0x12345, -16, 40, 527)
        affine = nm.AffineResult(False, evaluations=1, end=nm.END_INVALID, best=0)
        beat0, beat1 = nm.result_beats(0x7E, translational, affine)
        self.assertEqual(beat0, 0x7E | 1 << 9 | 0x12345 << 10 | 0x3FFF0 << 30 | 40 << 48 | 527 << 66)
        self.assertEqual(beat1, 0x7E | 1 << 8 | 1 << 102 | 1 << 104)
        fields = nm.decode_result(beat0)
        self.assertEqual((fields['mv_x'], fields['index']), (-16, 527))

    def test_source_beats_round_trip(self):
        block = np.arange(256).reshape(16, 16) % 251
        beats = nm.source_beats(block)
        self.assertEqual(beats[1] & 0xFF, block[0, 8])
        self.assertEqual(beats[2] >> 56, block[1, 7])
        self.assertTrue((nm.source_from_beats(beats) == block).all())


class TestWindow(unittest.TestCase):

    def test_full_refill_places_columns_by_word(self):
        picture = textured_picture(3)
        x0, y0 = 40, 12
        window = window_from_picture(picture, x0, y0)
        reference = nm.Reference(window, x0, y0, [4095] * 16, 0)
        for x in (40, 47, 48, 127, 167):
            for y in (12, 75):
                self.assertEqual(reference.sample(x, y), picture[y, x])

    def test_slide_by_one_stripe_equals_full_refill(self):
        picture = textured_picture(4)
        unit = nm.Unit()
        x0, y0 = 64, 8
        unit.refill(0xFF, nm.refill_beats(picture, x0, y0, 0xFF))
        for step in range(10):
            new_x0 = x0 + 16
            mask = 1 << nm.stripe_of_column(x0)
            unit.refill(mask, nm.refill_beats(picture, new_x0, y0, mask))
            x0 = new_x0
            self.assertTrue((unit.window == window_from_picture(picture, x0, y0)).all())

    def test_edge_padding(self):
        picture = textured_picture(5)
        window = window_from_picture(picture, -16, -8)
        reference = nm.Reference(window, -16, -8, [4095] * 16, 0)
        self.assertEqual(reference.sample(-16, -8), picture[0, 0])
        self.assertEqual(reference.sample(-1, 3), picture[3, 0])
        self.assertEqual(reference.sample(5, -1), picture[0, 5])

    def test_band_of_row(self):
        self.assertEqual(nm.band(-24), 0)
        self.assertEqual(nm.band(7), 1)
        self.assertEqual(nm.band(1119), 279)
        self.assertEqual(nm.band(2000), 279)


class TestClampAndValidity(unittest.TestCase):

    def reference(self, extents, clamp=1):
        return flat_reference(lambda x, y: (3 * x + y) % 256, x0=0, y0=0, extents=extents, clamp=clamp)

    def test_clamp_replicates_last_clean_column(self):
        reference = self.reference([40] * 16)
        self.assertEqual(reference.sample(50, 5), reference.sample(39, 5))
        self.assertEqual(reference.sample(39, 5), (3 * 39 + 5) % 256)
        self.assertEqual(reference.sample(38, 5), (3 * 38 + 5) % 256)

    def test_extent_inside_the_span(self):
        reasons, kinds = nm.footprint_status(self.reference([40] * 16), 0, 15, 30, 45)
        self.assertEqual((reasons, kinds), (frozenset(), frozenset({'inside'})))

    def test_extent_left_of_the_span(self):
        reasons, kinds = nm.footprint_status(self.reference([20] * 16), 0, 15, 30, 45)
        self.assertEqual((reasons, kinds), (frozenset(), frozenset({'beyond'})))

    def test_extent_left_of_the_window(self):
        extents = [4095] * 16
        extents[2] = 0
        reference = self.reference(extents)
        self.assertEqual(nm.footprint_status(reference, 0, 15, 10, 25)[0], {'zero_extent'})
        self.assertEqual(nm.footprint_status(reference, 0, 7, 10, 25)[0], frozenset())
        reference = flat_reference(lambda x, y: 0, x0=64, y0=0, extents=[40] * 16, clamp=1)
        self.assertEqual(nm.footprint_status(reference, 0, 15, 70, 85)[0], {'extent_left'})

    def test_window_edges(self):
        reference = self.reference([4095] * 16, clamp=0)
        self.assertEqual(nm.footprint_status(reference, -1, 14, 0, 15)[0], {'rows'})
        self.assertEqual(nm.footprint_status(reference, 48, 64, 0, 15)[0], {'rows'})
        self.assertEqual(nm.footprint_status(reference, 0, 15, -1, 14)[0], {'left'})
        self.assertEqual(nm.footprint_status(reference, 0, 15, 113, 128)[0], {'right'})
        self.assertEqual(nm.footprint_status(reference, 48, 63, 112, 127)[0], frozenset())

    def test_clamp_keeps_far_right_footprint_inside(self):
        reference = self.reference([100] * 16)
        self.assertEqual(nm.footprint_status(reference, 0, 15, 120, 140)[0], frozenset())


class TestPrediction(unittest.TestCase):

    def test_half_sample_of_a_ramp(self):
        # Ramp 5x: the half sample between 5x and 5x + 5 is 5x + 3 after rounding.
        reference = flat_reference(lambda x, y: 5 * (x % 40) + 20)
        prediction = nm.interpolate(reference, 10, 10, 8, 0, 16, 16, nm.LUMA_FILTER)
        self.assertEqual(list(prediction[0, :3]), [73, 78, 83])
        reference = flat_reference(lambda x, y: 5 * (y % 40) + 20)
        prediction = nm.interpolate(reference, 10, 10, 0, 8, 16, 16, nm.LUMA_FILTER)
        self.assertEqual(list(prediction[:3, 0]), [73, 78, 83])

    def test_quarter_samples_of_a_ramp(self):
        reference = flat_reference(lambda x, y: 2 * (x % 100))
        quarter = nm.interpolate(reference, 20, 10, 4, 0, 16, 16, nm.LUMA_FILTER)
        three_quarter = nm.interpolate(reference, 20, 10, 12, 0, 16, 16, nm.LUMA_FILTER)
        self.assertEqual(quarter[0, 0], 40)
        self.assertEqual(three_quarter[0, 0], 42)

    def test_integer_position_copies(self):
        reference = flat_reference(lambda x, y: (7 * x + 3 * y) % 256)
        prediction = nm.interpolate(reference, 20, 5, 0, 0, 16, 16, nm.LUMA_FILTER)
        self.assertEqual(prediction[2, 3], (7 * 23 + 3 * 7) % 256)

    def test_six_tap_phase_on_a_step(self):
        # Phase 5 on a step 0 to 100 at tap 3: 100 x (52 + 26 - 8 + 2) / 64 rounds to 113.
        reference = flat_reference(lambda x, y: 100 if x >= 10 else 0)
        prediction = nm.interpolate(reference, 10, 0, 5, 0, 4, 4, nm.AFFINE_FILTER)
        self.assertEqual(prediction[0, 0], 113)

    def test_six_tap_clips_negative(self):
        reference = flat_reference(lambda x, y: 200 if x == 9 else 0)
        prediction = nm.interpolate(reference, 10, 0, 5, 0, 4, 4, nm.AFFINE_FILTER)
        self.assertEqual(prediction[0, 0], 0)

    def test_zero_taps_may_lie_outside_the_window(self):
        reference = flat_reference(lambda x, y: 9, x0=0, y0=0)
        prediction = nm.interpolate(reference, 0, 0, 0, 0, 16, 16, nm.LUMA_FILTER)
        self.assertTrue((prediction == 9).all())
        with self.assertRaises(ValueError):
            nm.interpolate(reference, 0, 0, 8, 0, 16, 16, nm.LUMA_FILTER)


class TestAffine(unittest.TestCase):

    def test_subblock_rounding_toward_zero_at_half(self):
        self.assertEqual(nm.round_subblock_mv(64), 0)
        self.assertEqual(nm.round_subblock_mv(65), 1)
        self.assertEqual(nm.round_subblock_mv(-64), 0)
        self.assertEqual(nm.round_subblock_mv(-65), -1)
        self.assertEqual(nm.round_subblock_mv(-192), -1)
        self.assertEqual(nm.round_subblock_mv(-193), -2)

    def test_subblock_mvs_of_a_rotation(self):
        # v1 - v0 = (0, -1): mx = 8 yc and my = -8 xc before the shift by 7.
        mvs = nm.subblock_mvs((0, 0), (0, -1))
        self.assertEqual(mvs[0], (0, 0))
        self.assertEqual(mvs[15], (1, -1))
        self.assertEqual(mvs[12], (1, 0))
        self.assertEqual(mvs[3], (0, -1))

    def test_subblock_mvs_of_a_translation(self):
        self.assertEqual(set(nm.subblock_mvs((-1, 5), (-1, 5))), {(-1, 5)})

    def test_subblock_mv_clip(self):
        mvs = nm.subblock_mvs(((1 << 17) - 1, 0), ((1 << 17) - 1 + 64, 0))
        self.assertEqual(mvs[15][0], (1 << 17) - 1)

    def test_fallback_bound(self):
        # Past the bound: (9 + |dx + 256| // 64) x (9 + |dy| // 64) > 165 for the difference (dx, dy) = v1 - v0.
        for difference in ((0, 256), (0, -256), (384, 0), (-896, 0), (128, 192)):
            self.assertTrue(nm.fallback_mode((5, -7), (5 + difference[0], -7 + difference[1])), difference)
        for difference in ((0, 255), (383, 0), (-895, 0), (128, 191), (0, 0), (-256, 639)):
            self.assertFalse(nm.fallback_mode((5, -7), (5 + difference[0], -7 + difference[1])), difference)

    def test_fallback_bound_closed_form(self):
        for dx in range(-1200, 700, 7):
            for dy in range(-800, 800, 11):
                product = (9 + abs(dx + 256) // 64) * (9 + abs(dy) // 64)
                self.assertEqual(nm.fallback_mode((0, 0), (dx, dy)), product > 165, (dx, dy))

    def test_fallback_takes_the_centre_mv(self):
        # cp0 (-32, 26), cp1 (-32, 282): every subblock takes the MV at (8, 8).
        self.assertEqual(set(nm.subblock_mvs((-32, 26), (-32, 282))), {(-160, 154)})
        own = nm.subblock_mvs((-32, 26), (-32, 282), fallback=False)
        self.assertEqual((own[0], own[15]), ((-64, 58), (-256, 250)))
        # Just below the bound each subblock keeps its own MV.
        self.assertEqual(len(set(nm.subblock_mvs((-32, 26), (-32, 281)))), 16)

    def test_two_by_two_system_in_the_solve(self):
        a = [[4, 2, 0, 0], [2, 3, 0, 0], [0, 0, 1, 0], [0, 0, 0, 1]]
        b = [0, -4, 0, 0]
        self.assertEqual(nm.solve(a, b), [65536, -131072, 0, 0])
        scale = 1 << 30
        scaled_a = [[v * scale for v in row] for row in a]
        self.assertEqual(nm.solve(scaled_a, [v * scale for v in b]), [65536, -131072, 0, 0])

    def test_solve_zero_pivot(self):
        a = [[4, 0, 0, 0], [0, 0, 0, 0], [0, 0, 1, 0], [0, 0, 0, 1]]
        self.assertIsNone(nm.solve(a, [1, 1, 1, 1]))
        self.assertIsNone(nm.solve([[0] * 4 for _ in range(4)], [0] * 4))

    def test_solve_matches_floating_point(self):
        rng = np.random.default_rng(7)
        for _ in range(20):
            basis = rng.integers(-300, 300, (12, 4))
            a = (basis.T @ basis).tolist()
            exact = rng.uniform(-2, 2, 4)
            b = [int(round(v)) for v in np.array(a) @ exact]
            q = np.array(nm.solve(a, b)) / 65536.0
            self.assertTrue(np.allclose(q, np.linalg.solve(np.array(a, float), np.array(b, float)), atol=2e-3))

    def test_update(self):
        self.assertEqual(nm.update_control_points((3, 4), (5, 6), [0, 0, 0, 0]), ((3, 4), (5, 6)))
        # q0 = 1.0 and q2 = 1/16 give 32 and 32 + 32 in 1/16 sample; q1 = -1024 is -0.5 after the shift.
        self.assertEqual(nm.update_control_points((0, 0), (0, 0), [65536, -1024, 4096, 0]),
                         ((32, -1), (64, -1)))
        self.assertEqual(nm.update_control_points((0, 0), (0, 0), [0, -1023, 0, 0]),
                         ((0, 0), (0, 0)))

    def test_flat_block_is_singular(self):
        prediction = np.full((16, 16), 77)
        a, b = nm.normal_equations(np.full((16, 16), 80), prediction)
        self.assertIsNone(nm.solve(a, b))

    def test_vertical_stripes_are_singular(self):
        prediction = np.tile(np.array([40, 200] * 8), (16, 1))
        a, b = nm.normal_equations(prediction + 1, prediction)
        self.assertIsNone(nm.solve(a, b))


class TestUnit(unittest.TestCase):

    def setUp(self):
        self.picture = textured_picture(12)
        self.search = nm.Search(cu_x=160, cu_y=96, win_x=14, win_y=18, clamp=1, refill_mask=0xFF, lambda_=8)
        self.source = nm.source_beats(self.picture[96:112, 160:176])
        self.refill = nm.refill_beats(self.picture, 112, 72, 0xFF)

    def test_writes_go_to_the_shadow_map(self):
        unit = nm.Unit()
        unit.map_write(nm.encode_map_write(1, 7, [10, 20, 30, 40, 50]))
        self.assertEqual(unit.map[1, 1, 35], 10)
        self.assertEqual(unit.map[0, 1, 35], nm.UNKNOWN)
        unit.map_swap()
        unit.map_write(nm.encode_map_write(1, 7, [11, 21, 31, 41, 51]))
        self.assertEqual((unit.map[0, 1, 35], unit.map[1, 1, 35]), (11, 10))

    def test_reset_selects_map_zero_and_keeps_contents(self):
        unit = nm.Unit()
        unit.map_write(nm.encode_map_write(0, 3, [1, 2, 3, 4, 5]))
        unit.map_swap()
        unit.reset()
        self.assertEqual(unit.active, 0)
        self.assertEqual(unit.map[1, 0, 15], 1)
        self.assertTrue((unit.window == nm.UNKNOWN).all())

    def test_search_needs_its_extents_written(self):
        unit = nm.Unit()
        with self.assertRaises(ValueError):
            unit.run(list(nm.encode_search(self.search)), self.source, self.refill)

    def test_ignored_commands(self):
        extents = [4095] * nm.MAP_BANDS
        commands = nm.map_write_beats(0, extents, nm.map_words_for_window(72)) + [nm.encode_map_swap()]
        expected, _ = nm.Unit().run(commands + list(nm.encode_search(self.search)), self.source, self.refill)
        noise = [0x0, 0x4 | 0xFFFF << 4, 0xF, nm.encode_map_write(0, 60, [0] * 5)]
        results, _ = nm.Unit().run(commands + noise + list(nm.encode_search(self.search)), self.source, self.refill)
        self.assertEqual(results, expected)
        self.assertEqual(nm.decode_result(results[0])['cost'], (8 * 2) >> 4)

    def test_disabled_unit_takes_nothing(self):
        results, _ = nm.Unit(control=0xE).run(list(nm.encode_search(self.search)), self.source, self.refill)
        self.assertEqual(results, [])

    def test_frac_and_cap_from_control(self):
        extents = [4095] * nm.MAP_BANDS
        commands = nm.map_write_beats(0, extents, nm.map_words_for_window(72)) + [nm.encode_map_swap()]
        search = nm.Search(**{**self.search.__dict__, 'affine_limit': 3, 'start_mv_x': 40})
        commands += list(nm.encode_search(search))
        _, traces = nm.Unit(control=0x5).run(commands, self.source, self.refill)
        self.assertEqual((traces[0].half, traces[0].limit), ([], 1))
        _, traces = nm.Unit(control=0xF).run(commands, self.source, self.refill)
        self.assertEqual((len(traces[0].half), traces[0].limit), (8, 3))


class TestProperties(unittest.TestCase):

    def setUp(self):
        self.picture = textured_picture(11)
        self.cu_x, self.cu_y = 160, 96
        self.x0, self.y0 = self.cu_x - 48, self.cu_y - 24
        self.window = window_from_picture(self.picture, self.x0, self.y0)
        self.source = self.picture[self.cu_y:self.cu_y + 16, self.cu_x:self.cu_x + 16]

    def search(self, **fields):
        base = dict(cu_x=self.cu_x, cu_y=self.cu_y, win_x=self.x0 // 8, win_y=self.y0 // 4,
                    lambda_=40, affine_limit=3, start_mv_x=21, start_mv_y=-9, cp0_x=8, cp0_y=-4, cp1_x=12, cp1_y=-4)
        base.update(fields)
        return nm.Search(**base)

    def beats(self, extents, search):
        trace = nm.run_search(self.window, extents, search, self.source)
        return nm.result_beats(search.tag, trace.translational, trace.affine), trace

    def test_clamp_off_ignores_the_map(self):
        rng = np.random.default_rng(2)
        search = self.search(clamp=0)
        reference_beats, _ = self.beats([4095] * 16, search)
        for _ in range(3):
            extents = rng.integers(0, 300, 16).tolist()
            self.assertEqual(self.beats(extents, search)[0], reference_beats)
        self.assertEqual(self.beats([0] * 16, search)[0], reference_beats)

    def test_clamp_on_beyond_the_window_is_no_clamp(self):
        self.assertEqual(self.beats([1920] * 16, self.search(clamp=1))[0],
                         self.beats([1920] * 16, self.search(clamp=0))[0])

    def test_matching_window_gives_zero_sad_at_zero_mv(self):
        _, trace = self.beats([4095] * 16, self.search(start_mv_x=0, start_mv_y=0))
        zero = [c for c in trace.integer if c.mv_x == 0 and c.mv_y == 0]
        self.assertEqual(len(zero), 1)
        self.assertTrue(zero[0].valid)
        self.assertEqual(zero[0].sad, 0)
        self.assertEqual(trace.translational.mv_x, 0)
        self.assertEqual(trace.translational.cost, (40 * 2) >> 4)

    def test_affine_translation_equals_integer_prediction(self):
        reference = nm.Reference(self.window, self.x0, self.y0, [4095] * 16, 0)
        search = self.search()
        for mv_x, mv_y in ((0, 0), (16 * 5, -16 * 3), (-16 * 7, 16 * 2)):
            mvs = nm.subblock_mvs((mv_x, mv_y), (mv_x, mv_y))
            affine = nm.affine_prediction(reference, search, mvs)
            xi = self.cu_x + (mv_x >> 4)
            yi = self.cu_y + (mv_y >> 4)
            translational = nm.interpolate(reference, xi, yi, 0, 0, 16, 16, nm.LUMA_FILTER)
            self.assertTrue((affine == translational).all())
            self.assertTrue((affine == self.picture[yi:yi + 16, xi:xi + 16]).all())

    def test_raster_left_edge_is_word_aligned(self):
        for residue in range(8):
            for start in (16 * residue + 5, -16 * residue - 3, 16 * (residue + 24)):
                search = self.search(start_mv_x=start)
                left, top = nm.raster_origin(search)
                x_start = self.cu_x + (start >> 4)
                self.assertEqual(left % 8, 0)
                self.assertTrue(x_start - 19 <= left <= x_start - 12)

    def test_raster_hand_example(self):
        self.assertEqual(nm.raster_origin(nm.Search(cu_x=100, cu_y=50)), (88, 42))
        self.assertEqual(nm.raster_origin(nm.Search(cu_x=5, cu_y=0, start_mv_y=-1)), (-8, -9))

    def test_invalid_never_wins(self):
        extents = [4095] * 16
        extents[5] = 0
        _, trace = self.beats(extents, self.search(clamp=1))
        self.assertTrue(any(not c.valid for c in trace.integer))
        self.assertTrue(trace.integer_best.valid)
        self.assertNotIn('zero_extent', trace.integer_best.reasons)


if __name__ == '__main__':
    unittest.main()
