import hashlib
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_vectors  # noqa: E402
import tern_model as tm  # noqa: E402


def window(gamma_pair, count=64):
    """count copies of one (fwd, rev) pair."""
    return [gamma_pair] * count


class CaptureDepthTest(unittest.TestCase):
    def test_config_reads_depth_code(self):
        self.assertEqual(tm.config_value(2, tm.REVISION_FRAME_ENABLE), 0x0003_0042)
        self.assertEqual(tm.config_value(2, tm.REVISION_FRAME_ENABLE, 1024), 0x0003_0242)
        self.assertEqual(tm.depth_from_config(0x0003_0242), 1024)
        self.assertEqual(tm.depth_from_config(0x0001_0042), 256)
        with self.assertRaises(ValueError):
            tm.config_value(2, tm.REVISION_BASE, 512)

    def test_correlation_cycles(self):
        self.assertEqual(tm.correlation_cycles(2), 3596)
        self.assertEqual(tm.correlation_cycles(2, 1024), 14349)
        with self.assertRaises(ValueError):
            tm.correlation_cycles(3, 1024)

    def test_capture_windows(self):
        self.assertEqual(tm.capture_addresses("drive", 0), [0x2000])
        self.assertEqual(tm.capture_addresses("fwd", 255, 1024), [0x27FC, 0x53FC])
        self.assertEqual(tm.capture_addresses("rev", 1023, 1024), [0x6FFC])
        with self.assertRaises(ValueError):
            tm.capture_addresses("drive", 256)
        self.assertTrue(tm.capture_unmapped(0x7000))
        self.assertFalse(tm.capture_unmapped(0x6FFC))

    def test_four_repeats_with_shift_two_keep_the_scale(self):
        rng = random.Random(7)
        fwd = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(256)]
        drive = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(256)]
        # A zero last row makes each repeat's first tap-1 product zero, as on row 0
        fwd[-1] = (0, 0)
        before = [(0, 0)] * tm.NEQ_ENTRIES
        short, _ = tm.correlate(fwd, drive, 2, 4, 0, before)
        deep, saturations = tm.correlate(fwd * 4, drive * 4, 2, 6, 0, before)
        self.assertEqual(saturations, 0)
        # Each row's shift floors, so four rows shifted by two more differ by at most 3 per row.
        for word in range(tm.NEQ_ENTRIES):
            for part in range(2):
                self.assertLessEqual(abs(deep[word][part] - short[word][part]), 3 * 256)


class PredistorterTest(unittest.TestCase):
    def test_identity_set_gives_input(self):
        rng = random.Random(1)
        samples = [(0, 0), (32767, -32768), (-32768, -32768), (1, -1), (-1, 32767)]
        samples += [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(200)]
        for num_orders in (2, 3, 4):
            predistorter = tm.Predistorter(num_orders)
            for sample in samples:
                self.assertEqual(predistorter.accept(sample), sample)

    def test_output_saturates(self):
        # a = 0x7fff (just under 2.0): 30000 * 32767 / 2^14 is about 60000
        coefficients = [(0x7FFF, 0), (0, 0), (0, 0), (0, 0), (0, 0), (0, 0)]
        out = tm.predistort_sample(coefficients, 3, (30000, -30000), (0, 0))
        self.assertEqual(out, (32767, -32768))
        out = tm.predistort_sample(coefficients, 3, (8000, -8000), (0, 0))
        self.assertEqual(out, (16000, -16000))

    def test_gain_saturates_at_18_bits(self):
        # e = 2 * 32767^2 >> 15 = 65532; g climbs 32767 -> 98297 -> 229349, which clips
        coefficients = [(0x7FFF, -0x8000)] * 6
        energy = tm.sample_energy((32767, 32767))
        self.assertEqual(energy, 65532)
        self.assertEqual(tm.tap_gain(coefficients, 3, 0, energy), (131071, -131072))

    def test_horner_matches_direct_polynomial(self):
        coefficients = gen_vectors.FPD_COEFFICIENTS
        rng = random.Random(2)
        previous = (0, 0)
        for _ in range(500):
            current = (rng.randint(-8192, 8192), rng.randint(-8192, 8192))
            out = tm.predistort_sample(coefficients, 3, current, previous)

            direct = 0j
            for tap, sample in enumerate((current, previous)):
                v = complex(*sample) / 2 ** 15
                for order in range(3):
                    a = complex(*coefficients[2 * order + tap]) / 2 ** 14
                    direct += a * v * abs(v) ** (2 * order)
            self.assertLessEqual(abs(out[0] - direct.real * 2 ** 15), 2.0)
            self.assertLessEqual(abs(out[1] - direct.imag * 2 ** 15), 2.0)
            previous = current

    def test_previous_sample_tap(self):
        coefficients = [(0, 0), (0x4000, 0), (0, 0), (0, 0)]
        predistorter = tm.Predistorter(2, coefficients)
        self.assertEqual(predistorter.accept((100, -200)), (0, 0))
        self.assertEqual(predistorter.accept((5, 6)), (100, -200))

    def test_bypass_keeps_input(self):
        predistorter = tm.Predistorter(3, gen_vectors.FPD_COEFFICIENTS)
        predistorter.enabled = False
        self.assertEqual(predistorter.accept((32767, -32768)), (32767, -32768))


class FrameEnableTest(unittest.TestCase):
    SET = [(0x5000, -0x0800), (0x0400, 0x0200), (-0x0600, 0x0100), (0x0080, -0x0040)]
    SAMPLE = (12000, -9000)

    def predistorted(self):
        return tm.predistort_sample(self.SET, 2, self.SAMPLE, (0, 0))

    def test_earlier_revisions_switch_at_once(self):
        for revision in (tm.REVISION_BASE, tm.REVISION_ROUNDING):
            predistorter = tm.Predistorter(2, self.SET, revision, enabled=False)
            self.assertEqual(predistorter.accept(self.SAMPLE), self.SAMPLE)
            predistorter.write_enable(True)
            predistorter.previous = (0, 0)
            self.assertEqual(predistorter.accept(self.SAMPLE), self.predistorted())

    def test_enable_waits_for_the_next_load(self):
        predistorter = tm.Predistorter(2, self.SET, tm.REVISION_FRAME_ENABLE, enabled=False)
        predistorter.write_enable(True)
        self.assertTrue(predistorter.fpd_en)
        self.assertEqual(predistorter.accept(self.SAMPLE), self.SAMPLE)
        predistorter.load(self.SET)
        predistorter.previous = (0, 0)
        self.assertEqual(predistorter.accept(self.SAMPLE), self.predistorted())

        # Switched off the same way: still on until the load
        predistorter.write_enable(False)
        predistorter.previous = (0, 0)
        self.assertEqual(predistorter.accept(self.SAMPLE), self.predistorted())
        predistorter.load(self.SET)
        self.assertEqual(predistorter.accept(self.SAMPLE), self.SAMPLE)

    def test_load_takes_the_enable_as_it_stands(self):
        predistorter = tm.Predistorter(2, self.SET, tm.REVISION_FRAME_ENABLE, enabled=False)
        predistorter.write_enable(True)
        predistorter.write_enable(False)
        predistorter.load(self.SET)
        self.assertFalse(predistorter.enabled)

    def test_core_reset_clears_the_enable(self):
        for revision in tm.REVISIONS:
            predistorter = tm.Predistorter(2, self.SET, revision)
            self.assertTrue(predistorter.enabled)
            predistorter.reset()
            self.assertFalse(predistorter.enabled)
            self.assertFalse(predistorter.fpd_en)
            self.assertEqual(predistorter.accept(self.SAMPLE), self.SAMPLE)

    def test_reset_enable_is_hidden_by_the_identity_set(self):
        # The active set is the identity set after a reset too, so the enable's own reset value
        # cannot be seen before the first load.
        rng = random.Random(4)
        for _ in range(200):
            sample = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
            previous = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
            self.assertEqual(tm.predistort_sample(tm.identity_set(2), 2, sample, previous), sample)

    def test_load_edges(self):
        # Idle grid: from f + 2
        self.assertEqual(tm.load_edge(100), 102)
        # Interpolation issued at 100, complete at 110, runs at edges 101 to 110
        self.assertEqual(tm.load_edge(99, (100, 110)), 101)
        self.assertEqual(tm.load_edge(100, (100, 110)), 111)
        self.assertEqual(tm.load_edge(109, (100, 110)), 111)
        self.assertEqual(tm.load_edge(110, (100, 110)), 112)
        # Held load released by an abort at edge a: from a + 1
        self.assertEqual(tm.load_edge(103, (100, 110), abort_edge=106), 107)
        with self.assertRaises(ValueError):
            tm.load_edge(103, (100, 110), abort_edge=103)

    def test_write_against_an_edge(self):
        # Setup phase from 100 ns, PREADY sampled at 200 ns
        self.assertIs(tm.write_seen(100.0, 200.0, 200.5), True)
        self.assertIs(tm.write_seen(100.0, 200.0, 99.5), False)
        self.assertIsNone(tm.write_seen(100.0, 200.0, 150.0))
        self.assertIsNone(tm.write_seen(100.0, 200.0, 200.0))
        self.assertIsNone(tm.write_seen(100.0, 200.0, 100.0))


class EstimatorTest(unittest.TestCase):
    def test_reflection_0p1_0p05(self):
        # C / P = 0.1 + 0.05j: 0.1 * 43691 = 4369.1 and 0.05 * 43691 = 2184.55
        estimator = tm.ReflectionEstimator(smooth=0)
        self.assertEqual(estimator.end_window(window(((1000, 0), (100, 50)))), (4369, 2184))

        # the same load seen with fwd turned by 90 degrees
        estimator = tm.ReflectionEstimator(smooth=0)
        self.assertEqual(estimator.end_window(window(((0, 1000), (-50, 100)))), (4369, 2184))

    def test_filter_from_reset(self):
        # S = 2: F = 4369 * 128 / 4 = 139808, estimate 1092; im 2184 * 32 = 69888, estimate 546
        estimator = tm.ReflectionEstimator(smooth=2)
        self.assertEqual(estimator.end_window(window(((1000, 0), (100, 50)))), (1092, 546))
        self.assertEqual((estimator.state_re, estimator.state_im), (139808, 69888))

    def test_negative_quotient_truncates_toward_zero(self):
        estimator = tm.ReflectionEstimator(smooth=0)
        self.assertEqual(estimator.end_window(window(((1000, 0), (-100, -50)))), (-4369, -2184))

    def test_quotient_saturates(self):
        estimator = tm.ReflectionEstimator(smooth=0)
        self.assertEqual(estimator.end_window(window(((1000, 0), (800, -500)))), (16384, -16384))

    def test_floor_rejects_window(self):
        estimator = tm.ReflectionEstimator(smooth=0, floor=0x100)
        estimator.end_window(window(((1000, 0), (100, 50))))

        # P = 16^2 = 256 equals the floor and is rejected, 257 is taken
        pairs = [((16, 0), (8, 0))] + [((0, 0), (0, 0))] * 63
        self.assertIsNone(estimator.end_window(pairs))
        self.assertEqual(estimator.estimate, (4369, 2184))
        self.assertIsNone(estimator.end_window(window(((0, 0), (30, -7)))))
        pairs = [((16, 1), (8, 0))] + [((0, 0), (0, 0))] * 63
        self.assertIsNotNone(estimator.end_window(pairs))


class GridTest(unittest.TestCase):
    def test_cell_of_codes(self):
        self.assertEqual(tm.cell_position(16384), (7, 4096))
        self.assertEqual(tm.cell_position(20000), (7, 4096))
        self.assertEqual(tm.cell_position(12287), (6, 4095))
        self.assertEqual(tm.cell_position(0), (4, 0))
        self.assertEqual(tm.cell_position(-1), (3, 4095))
        self.assertEqual(tm.cell_position(-16384), (0, 0))
        self.assertEqual(tm.cell_position(-30000), (0, 0))

    def test_weights_sum_to_one(self):
        for code_re, code_im in [(0, 0), (16384, 16384), (-5000, 7321), (1, -4095)]:
            self.assertEqual(sum(tm.cell_weights(code_re, code_im)[2]), 1 << 24)

    def test_constant_grid_interpolates_exactly(self):
        word = tm.pack_iq(1234, -567)
        grid = [word] * tm.GRID_WORDS
        for code in [(0, 0), (-5000, 7321), (16384, -16384), (3, 4093), (-20000, 20000)]:
            self.assertEqual(tm.interpolate(grid, *code), [word] * 8)

    def test_interpolation_rounds_half_up(self):
        grid = [0] * tm.GRID_WORDS
        grid[tm.grid_word_index(4, 4, 0)] = tm.pack_iq(1, -1)
        grid[tm.grid_word_index(4, 5, 0)] = tm.pack_iq(0, 0)
        grid[tm.grid_word_index(4, 4, 1)] = tm.pack_iq(1, -3)
        grid[tm.grid_word_index(4, 5, 1)] = tm.pack_iq(2, 0)
        result = tm.interpolate(grid, 2048, 0)
        self.assertEqual(tm.unpack_iq(result[0]), (1, 0))
        self.assertEqual(tm.unpack_iq(result[1]), (2, -1))

    def test_grid_point_and_upper_edge(self):
        rng = random.Random(3)
        grid = [rng.getrandbits(32) for _ in range(tm.GRID_WORDS)]
        start = tm.grid_word_index(2, 5, 0)
        self.assertEqual(tm.interpolate(grid, 4096, -8192), grid[start:start + 8])
        start = tm.grid_word_index(8, 8, 0)
        self.assertEqual(tm.interpolate(grid, 16384, 16384), grid[start:start + 8])

    def test_bank_addresses(self):
        self.assertEqual(tm.bank_address(0, 0, 0), (0, 0))
        self.assertEqual(tm.bank_address(1, 2, 3), (2, 0x0B))
        self.assertEqual(tm.bank_address(3, 7, 5), (3, (1 * 5 + 3) * 8 + 5))
        self.assertEqual(tm.bank_address(8, 8, 7), (0, 24 * 8 + 7))
        places = {tm.bank_address(r, c, k) for r in range(9) for c in range(9) for k in range(8)}
        self.assertEqual(len(places), tm.GRID_WORDS)
        self.assertTrue(all(word < 256 for _, word in places))

    def test_corners_lie_in_four_banks(self):
        for row in range(8):
            for column in range(8):
                banks = {tm.bank_address(r, c, 0)[0] for r, c in tm.corner_points(row, column)}
                self.assertEqual(banks, {0, 1, 2, 3})

    def test_firmware_address(self):
        self.assertEqual(tm.firmware_address(0, 0, 0), 0x1000)
        self.assertEqual(tm.firmware_address(8, 8, 7), 0x1A1C)
        self.assertEqual(tm.grid_point_from_address(0x1000 + 4 * (13 * 8 + 6)), (1, 4, 6))
        with self.assertRaises(ValueError):
            tm.grid_point_from_address(0x1000 + 4 * 81 * 8)


class BlendTest(unittest.TestCase):
    def test_unit_gain_on_grid_point_gives_solution(self):
        rng = random.Random(4)
        grid = [rng.getrandbits(32) for _ in range(tm.GRID_WORDS)]
        solutions = [rng.getrandbits(32) for _ in range(8)]
        after = tm.blend(grid, solutions, 0x8000, 4096, -8192, 3)
        for k in range(8):
            index = tm.grid_word_index(2, 5, k)
            self.assertEqual(after[index], solutions[k] if k < 6 else grid[index])
        changed = [index for index in range(tm.GRID_WORDS) if after[index] != grid[index]]
        self.assertTrue(all(index // 8 == tm.point_index(2, 5) for index in changed))

    def test_half_gain_truncates(self):
        # gw = 16384: 1000 + 1001 / 2 = 1500.5 -> 1500, and -1500.5 -> -1501
        self.assertEqual(tm.blend_value(1000, 2001, 16384), 1500)
        self.assertEqual(tm.blend_value(-1000, -2001, 16384), -1501)

    def test_gain_near_two_wraps(self):
        # -30000 + 60000 * 65535 / 32768 = 89998.2 -> 89998, stored as 89998 - 65536
        self.assertEqual(tm.blend_gain_weights(0xFFFF, [1 << 24, 0, 0, 0]), [65535, 0, 0, 0])
        self.assertEqual(tm.blend_value(-30000, 30000, 65535), 24462)

    def test_only_first_k_coefficients_change(self):
        grid = [tm.pack_iq(100, 100)] * tm.GRID_WORDS
        solutions = [tm.pack_iq(-100, 300)] * 8
        after = tm.blend(grid, solutions, 0x8000, 0, 0, 2)
        for k in range(8):
            expected = tm.pack_iq(-100, 300) if k < 4 else tm.pack_iq(100, 100)
            self.assertEqual(after[tm.grid_word_index(4, 4, k)], expected)

    def test_base_revision_is_the_default(self):
        self.assertEqual(tm.blend_value(-30000, 30000, 65535),
                         tm.blend_value(-30000, 30000, 65535, tm.REVISION_BASE))
        self.assertEqual(tm.blend_part(-30000, 30000, 65535), (24462, True))
        self.assertEqual(tm.blend_part(1000, 2001, 16384), (1500, False))

    def test_unknown_revision_is_refused(self):
        for revision in (0, 4):
            with self.assertRaises(ValueError):
                tm.blend_part(0, 0, 0, revision)
            with self.assertRaises(ValueError):
                tm.Predistorter(2, revision=revision)

    def test_frame_enable_revision_rounds(self):
        for full in (5 * 32768 + 16384, -4 * 32768 - 16384, 40000 * 32768, -32768 * 32768 - 16384):
            self.assertEqual(tm.blend_part(0, full, 32768, tm.REVISION_FRAME_ENABLE),
                             tm.blend_part(0, full, 32768, tm.REVISION_ROUNDING))


class RoundingTest(unittest.TestCase):
    """Write-back of the rounding revision, with full given as a multiple of 2^-15 of the stored LSB."""

    @staticmethod
    def stored(full, revision=tm.REVISION_ROUNDING):
        # old = 0 and gw = 1 make full equal to the solution
        return tm.blend_part(0, full, 1, revision)

    def test_ties_round_to_even(self):
        self.assertEqual(self.stored(5 * 32768 + 16384), (6, False))
        self.assertEqual(self.stored(4 * 32768 + 16384), (4, False))
        self.assertEqual(self.stored(0 * 32768 + 16384), (0, False))
        self.assertEqual(self.stored(1 * 32768 + 16384), (2, False))

    def test_one_lsb_either_side_of_a_tie(self):
        self.assertEqual(self.stored(4 * 32768 + 16385), (5, False))
        self.assertEqual(self.stored(4 * 32768 + 16383), (4, False))
        self.assertEqual(self.stored(5 * 32768 + 16385), (6, False))
        self.assertEqual(self.stored(5 * 32768 + 16383), (5, False))

    def test_negative_values(self):
        self.assertEqual(self.stored(-4 * 32768 - 16384), (-4, False))
        self.assertEqual(self.stored(-5 * 32768 - 16384), (-6, False))
        self.assertEqual(self.stored(-4 * 32768 - 16385), (-5, False))
        self.assertEqual(self.stored(-4 * 32768 - 16383), (-4, False))
        self.assertEqual(self.stored(-1), (0, False))
        self.assertEqual(self.stored(-16384), (0, False))
        self.assertEqual(self.stored(-16385), (-1, False))

    def test_base_truncates_the_same_values(self):
        self.assertEqual(self.stored(5 * 32768 + 16384, tm.REVISION_BASE), (5, False))
        self.assertEqual(self.stored(4 * 32768 + 16385, tm.REVISION_BASE), (4, False))
        self.assertEqual(self.stored(-4 * 32768 - 16384, tm.REVISION_BASE), (-5, False))
        self.assertEqual(self.stored(-1, tm.REVISION_BASE), (-1, False))

    def test_saturation_at_both_limits(self):
        self.assertEqual(self.stored(32767 * 32768), (32767, False))
        self.assertEqual(self.stored(32767 * 32768 + 16383), (32767, False))
        self.assertEqual(self.stored(32767 * 32768 + 16384), (32767, True))
        self.assertEqual(self.stored(40000 * 32768), (32767, True))
        self.assertEqual(self.stored(-32768 * 32768), (-32768, False))
        self.assertEqual(self.stored(-32768 * 32768 - 16384), (-32768, False))
        self.assertEqual(self.stored(-32768 * 32768 - 16385), (-32768, True))
        self.assertEqual(self.stored(-40000 * 32768), (-32768, True))

    def test_base_wraps_where_rounding_saturates(self):
        self.assertEqual(self.stored(32767 * 32768 + 16384, tm.REVISION_BASE), (32767, False))
        self.assertEqual(self.stored(40000 * 32768, tm.REVISION_BASE), (-25536, True))
        self.assertEqual(self.stored(-32768 * 32768 - 16384, tm.REVISION_BASE), (32767, True))

    def test_gain_above_one_saturates(self):
        # -30000 + 60000 * 65535 / 32768 = 89998.2
        self.assertEqual(tm.blend_part(-30000, 30000, 65535, tm.REVISION_ROUNDING), (32767, True))
        self.assertEqual(tm.blend_part(30000, -30000, 65535, tm.REVISION_ROUNDING), (-32768, True))

    def test_write_back_flag(self):
        grid = [tm.pack_iq(-30000, 5)] * tm.GRID_WORDS
        solutions = [tm.pack_iq(30000, 5)] + [tm.pack_iq(-30000, 5)] * 7
        after, beyond = tm.write_back(grid, solutions, 0xFFFF, 0, 0, 2, tm.REVISION_ROUNDING)
        self.assertTrue(beyond)
        self.assertEqual(after[tm.grid_word_index(4, 4, 0)], tm.pack_iq(32767, 5))
        self.assertEqual(after[tm.grid_word_index(4, 4, 1)], grid[0])
        after, beyond = tm.write_back(grid, [grid[0]] * 8, 0xFFFF, 0, 0, 2, tm.REVISION_ROUNDING)
        self.assertFalse(beyond)
        self.assertEqual(after, grid)


class CorrelationTest(unittest.TestCase):
    def test_upper_triangle_order(self):
        order = tm.upper_triangle(6)
        self.assertEqual(len(order), 21)
        self.assertEqual(order[:7], [(0, 0), (0, 1), (0, 2), (0, 3), (0, 4), (0, 5), (1, 1)])
        self.assertEqual(order[-1], (5, 5))

    def test_single_nonzero_row(self):
        # f[5] = 1024 + 512j: ef = 1310720 >> 11 = 640, phi = 1024+512j, 320+160j, 100+50j
        fwd = [(0, 0)] * 256
        drive = [(0, 0)] * 256
        fwd[5] = (1024, 512)
        drive[5] = (2000, -1000)
        before = [(7, -7)] * 64
        entries, saturations = tm.correlate(fwd, drive, 3, 0, 0, before)
        self.assertEqual(saturations, 0)

        self.assertEqual(entries[0], (1310720, 0))        # R00 from row 5
        self.assertEqual(entries[1], (0, 0))              # R01, taps never meet
        self.assertEqual(entries[2], (409600, 0))         # R02 = conj(phi0) * phi2
        self.assertEqual(entries[4], (128000, 0))         # R04 = 1024*100 + 512*50
        self.assertEqual(entries[6], (1310720, 0))        # R11 from row 6
        self.assertEqual(entries[20], (12500, 0))         # R55 = 100^2 + 50^2
        self.assertEqual(entries[48], (1536000, -2048000))
        self.assertEqual(entries[49], (0, 0))             # x[6] = 0
        self.assertEqual(entries[21], (7, -7))            # not written
        self.assertEqual(entries[47], (7, -7))
        self.assertEqual(entries[54], (7, -7))

        entries, _ = tm.correlate(fwd, drive, 3, 8, 0, before)
        self.assertEqual(entries[0], (1310720 >> 8, 0))
        self.assertEqual(entries[48], (6000, -8000))

    def test_shift_floors_each_product(self):
        accumulator = tm.Accumulator(1)
        accumulator.add((-3, 3))
        accumulator.add((-3, 3))
        self.assertEqual(accumulator.value, [-4, 2])

    def test_saturation_at_32_bits(self):
        accumulator = tm.Accumulator(0, (0x7FFFFFF0, -0x7FFFFFF0))
        accumulator.add((100, -100))
        self.assertEqual(accumulator.value, [0x7FFFFFFF, -0x80000000])
        accumulator.add((-5, 5))
        self.assertEqual(accumulator.value, [0x7FFFFFFA, -0x7FFFFFFB])
        self.assertEqual(accumulator.saturations, 2)

    def test_added_correlation_saturates(self):
        fwd = [(2047, 2047)] * 256
        drive = [(0, 0)] * 256
        before = [(0x7FF00000, 0)] * 64
        entries, saturations = tm.correlate(fwd, drive, 3, 0, 1, before)
        self.assertEqual(entries[0], (0x7FFFFFFF, 0))
        self.assertGreater(saturations, 0)
        entries, _ = tm.correlate(fwd, drive, 3, 0, 0, before)
        self.assertEqual(entries[0], (256 * 2 * 2047 * 2047, 0))


class VectorTest(unittest.TestCase):
    EXPECTED_WORDS = {
        "fpd_orders2.hex": 1 + 4 + 2 * 512,
        "est_windows.hex": 4 + 8 * 128 + 8,
        "interp_cases.hex": 648 + 1 + 8 * (128 + 1 + 8),
        "blend_cases.hex": 1 + 3 * (648 + 8 + 1 + 1 + 648),
        "corr_cases.hex": 1 + 2 * (2 + 256 + 256 + 128 + 128),
        "est_limits.hex": 4 + 8 * 128 + 8,
        "wb_round_cases.hex": 1 + 12 * (2 + 32 + 8 + 32 + 32 + 1),
        "corr_limits.hex": 1 + 2 * (2 + 256 + 256 + 128 + 128),
    }

    @staticmethod
    def committed(name):
        with open(os.path.join(gen_vectors.CASES_DIR, name)) as handle:
            return handle.read()

    def test_committed_files_are_current(self):
        for name, text in gen_vectors.generate().items():
            with self.subTest(name=name):
                words = gen_vectors.parse_words(self.committed(name))
                self.assertEqual(len(words), self.EXPECTED_WORDS[name])
                self.assertEqual(gen_vectors.word_mismatches(gen_vectors.parse_words(text), words), [])

    def test_file_format(self):
        for name in gen_vectors.VECTOR_FILES:
            lines = self.committed(name).splitlines()
            self.assertEqual(lines[0], gen_vectors.HEADER)
            for line in lines[1:]:
                self.assertRegex(line, r"^[0-9a-f]{8}$")

    def test_generation_repeats(self):
        self.assertEqual(gen_vectors.generate(), gen_vectors.generate())

    def test_mismatch_is_reported(self):
        words = gen_vectors.parse_words(self.committed("est_windows.hex"))
        wrong = list(words)
        wrong[-2] ^= 0x00010000
        problems = gen_vectors.word_mismatches(wrong, words)
        self.assertEqual(len(problems), 1)
        self.assertIn("word %d" % (len(words) - 2), problems[0])
        self.assertNotEqual(gen_vectors.word_mismatches(words, words[:-1]), [])

    def test_mutated_blend_changes_file(self):
        def rounded(old, solution, gain_weight, revision=tm.REVISION_BASE):
            full = tm.blend_full(old, solution, gain_weight)
            return tm.to_signed((full + (1 << 14)) >> 15, 16), False

        reference = hashlib.sha256(self.committed("blend_cases.hex").encode()).hexdigest()
        original = tm.blend_part
        tm.blend_part = rounded
        try:
            mutated = gen_vectors.format_words(gen_vectors.blend_vectors())
        finally:
            tm.blend_part = original
        self.assertNotEqual(hashlib.sha256(mutated.encode()).hexdigest(), reference)

    def test_ties_away_from_zero_change_rounding_file(self):
        def half_up(value, shift):
            return (value + (1 << (shift - 1))) >> shift

        original = tm.round_half_even
        tm.round_half_even = half_up
        try:
            mutated = gen_vectors.format_words(gen_vectors.write_back_vectors())
        finally:
            tm.round_half_even = original
        self.assertNotEqual(mutated, self.committed("wb_round_cases.hex"))

    def test_quotient_compare_changes_limit_file(self):
        def clamp_below(c_part, power):
            return tm.clamp(tm.divide_toward_zero(c_part * tm.CODES_PER_UNIT, power), -tm.CODE_LIMIT + 1,
                            tm.CODE_LIMIT - 1)

        original = tm.scaled_quotient
        tm.scaled_quotient = clamp_below
        try:
            mutated = gen_vectors.format_words(gen_vectors.est_limit_vectors())
        except AssertionError:
            mutated = None
        finally:
            tm.scaled_quotient = original
        self.assertNotEqual(mutated, self.committed("est_limits.hex"))

    def test_mutated_quotient_changes_file(self):
        def floored(c_part, power):
            return tm.clamp((c_part * tm.CODES_PER_UNIT) // power, -tm.CODE_LIMIT, tm.CODE_LIMIT)

        original = tm.scaled_quotient
        tm.scaled_quotient = floored
        try:
            mutated = gen_vectors.format_words(gen_vectors.est_vectors())
        finally:
            tm.scaled_quotient = original
        self.assertNotEqual(mutated, self.committed("est_windows.hex"))


if __name__ == "__main__":
    unittest.main()
