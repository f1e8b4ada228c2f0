# Self-checks of the reference model and the case generator

import filecmp
import os
import random
import sys
import tempfile
import unittest
from dataclasses import replace

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fru_model as fm
import gen_cases as gen

FOVEAL = ((64, 64, 64, 64), (64, 64, 64, 64))


def flat_image(settings, count, colour):
    return fm.HistoryImage(settings.width, settings.bands,
                           [(count, colour)] * (fm.BAND_ROWS * settings.bands * settings.width))


def grey(value):
    return (value, value, value)


def users(geometry, cell):
    return {(x, y) for y in range(fm.BAND_ROWS) for x in range(geometry.width)
            if cell in geometry.neighbours[y][x]}


def undefined_pixels(groups, eye=0):
    return {(group.column, fm.GROUP_ROWS * group.index + lane)
            for group in groups if group.eye == eye and group.delivered
            for lane in range(fm.GROUP_ROWS) if group.undefined >> lane & 1}


class Arithmetic(unittest.TestCase):

    def test_blend_example(self):
        self.assertEqual(fm.blend_channel(2000, 1000, 128), 1500)

    def test_blend_rounds_half_up(self):
        self.assertEqual(fm.blend_channel(1001, 1000, 128), 1001)
        self.assertEqual(fm.blend_channel(999, 1000, 128), 1000)
        self.assertEqual(fm.blend_channel(997, 1000, 128), 999)
        self.assertEqual(fm.blend_channel(998, 1000, 128), 999)
        self.assertEqual(fm.blend_channel(1000, 1000, 255), 1000)
        self.assertEqual(fm.blend_channel(4095, 1000, 0), 1000)

    def test_blend_corners(self):
        self.assertEqual(fm.blend_channel(4095, 0, 255), 4079)
        self.assertEqual(fm.blend_channel(0, 4095, 255), 16)
        self.assertEqual(fm.blend_channel(4095, 4094, 255), 4095)
        self.assertEqual(fm.blend_channel(0, 1, 255), 0)
        for estimate in (0, 1, 2047, 4094, 4095):
            for clamped in (0, 1, 2048, 4094, 4095):
                for weight in (0, 1, 127, 128, 255):
                    value = fm.blend_channel(estimate, clamped, weight)
                    self.assertLessEqual(min(estimate, clamped), value)
                    self.assertLessEqual(value, max(estimate, clamped))

    def test_sat12(self):
        self.assertEqual(fm.sat12(-1), 0)
        self.assertEqual(fm.sat12(4096), 4095)
        self.assertEqual(fm.sat12(17), 17)

    def test_bilinear(self):
        zero, one = grey(0), grey(1)
        self.assertEqual(fm.bilinear(grey(7), one, one, one, 0, 0), grey(7))
        self.assertEqual(fm.bilinear(zero, one, zero, zero, 4, 0), grey(1))
        self.assertEqual(fm.bilinear(zero, zero, zero, grey(31), 1, 1), grey(0))
        self.assertEqual(fm.bilinear(zero, zero, zero, grey(32), 1, 1), grey(1))
        self.assertEqual(fm.bilinear(*[grey(4095)] * 4, 3, 5), grey(4095))
        self.assertEqual(fm.bilinear((0, 100, 4095), (64, 100, 0), (0, 0, 0), (64, 0, 0), 4, 4),
                         (32, 50, 1024))

    def test_signed_motion(self):
        sample = fm.Sample((1, 2, 3), -80, 2047, 9)
        self.assertEqual(fm.Sample.from_word(sample.word()), sample)
        self.assertEqual(sample.word() >> 36 & 0xFFF, 0xFB0)


class Regions(unittest.TestCase):

    def test_fovea_edge_example(self):
        settings = fm.Settings(width=1632, bands=1, fovea=((2000, 12), (2000, 12)),
                               regions=((100, 3, 150, 3), (100, 3, 150, 3)))
        geometry = fm.band_geometry(settings, 0, 0)
        self.assertEqual(geometry.rate[10][1600], 1)
        self.assertEqual(geometry.rate[10][1599], 2)
        self.assertEqual(geometry.neighbours[10][1600][3], (1598, 10))
        self.assertEqual(geometry.neighbours[10][1600][4], (1600, 10))
        self.assertEqual(geometry.neighbours[10][1599],
                         ((1596, 8), (1598, 8), (1600, 8),
                          (1596, 10), (1598, 10), (1600, 10),
                          (1596, 12), (1598, 12), (1600, 12)))

    def test_jitter_example(self):
        middle = fm.Settings(width=128, bands=1, fovea=((0, 0), (0, 0)),
                             regions=((0, 0, 255, 255), (0, 0, 255, 255)))
        outer = replace(middle, regions=((0, 0, 0, 0), (0, 0, 0, 0)))
        self.assertEqual(fm.band_geometry(middle, 0, 0).locate(103, 9, (3, 1)), ((102, 8), True))
        self.assertEqual(fm.band_geometry(middle, 0, 0).locate(102, 9, (3, 1)), ((102, 8), False))
        self.assertEqual(fm.band_geometry(outer, 0, 0).locate(102, 9, (3, 1)), ((100, 8), False))
        self.assertEqual(fm.band_geometry(outer, 0, 0).locate(103, 9, (3, 1)), ((100, 8), True))
        self.assertEqual(fm.band_geometry(outer, 0, 0).locate(103, 9, (1, 1)), ((100, 8), False))

    def test_rate_rule(self):
        settings = fm.Settings(width=64, bands=2, fovea=((32, 24), (0, 0)),
                               regions=((2, 1, 4, 3), (0, 0, 0, 0)))
        self.assertEqual(fm.rate(settings, 0, 24, 20), 1)
        self.assertEqual(fm.rate(settings, 0, 39, 27), 1)
        self.assertEqual(fm.rate(settings, 0, 40, 27), 2)
        self.assertEqual(fm.rate(settings, 0, 23, 20), 2)
        self.assertEqual(fm.rate(settings, 0, 24, 19), 2)
        self.assertEqual(fm.rate(settings, 0, 16, 12), 2)
        self.assertEqual(fm.rate(settings, 0, 15, 12), 4)
        self.assertEqual(fm.rate(settings, 0, 16, 11), 4)
        self.assertEqual(fm.rate(settings, 1, 0, 0), 4)

    def test_cells_tile_the_band(self):
        settings = gen.coarse_case().frames[1]
        for band in range(2):
            geometry = fm.band_geometry(settings, 1, band)
            covered = {}
            for cell, size in geometry.cell_rate.items():
                self.assertEqual((cell[0] % size, cell[1] % size), (0, 0))
                for y in range(cell[1], cell[1] + size):
                    for x in range(cell[0], cell[0] + size):
                        covered[(x, y)] = covered.get((x, y), 0) + 1
                        self.assertEqual(geometry.rate[y][x], size)
            self.assertEqual(len(covered), fm.BAND_ROWS * settings.width)
            self.assertEqual(set(covered.values()), {1})

    def test_registers_round_trip(self):
        for settings in gen.commit_case().frames + gen.coarse_case().frames:
            self.assertEqual(fm.Settings.from_registers(dict(settings.registers())), settings)
        blend = dict(fm.Settings(width=32, bands=1).registers())[fm.BLEND0]
        self.assertEqual(blend, 0x40558000 | 0xFF)


class BandTest(unittest.TestCase):

    settings = fm.Settings(width=64, bands=3)

    def inside(self, x, y, motion_x, motion_y, band=1):
        return fm.reproject(self.settings, band, x, y, motion_x, motion_y)[4]

    def test_columns_at_both_parities(self):
        for x in (20, 21):
            self.assertTrue(self.inside(x, 12, 64, 0))
            self.assertFalse(self.inside(x, 12, 65, 0))
            self.assertTrue(self.inside(x, 12, -48, 0))
            self.assertFalse(self.inside(x, 12, -49, 0))

    def test_rows(self):
        for y in range(fm.BAND_ROWS):
            self.assertTrue(self.inside(30, y, 0, 8 * (y + 2)))
            self.assertFalse(self.inside(30, y, 0, 8 * (y + 2) + 1))
            self.assertTrue(self.inside(30, y, 0, 8 * (y - 25)))
            self.assertFalse(self.inside(30, y, 0, 8 * (y - 25) - 1))

    def test_frame_edges(self):
        last = self.settings.width - 1
        self.assertEqual(fm.reproject(self.settings, 1, 0, 5, 200, 0)[:2], (0, 5))
        self.assertTrue(self.inside(0, 5, 200, 0))
        self.assertFalse(self.inside(0, 5, -56, 0))
        self.assertTrue(self.inside(0, 5, -48, 0))
        self.assertTrue(self.inside(last, 5, -200, 0))
        self.assertFalse(self.inside(last, 5, 72, 0))
        self.assertEqual(fm.reproject(self.settings, 0, 9, 0, 0, 100)[1:4:2], (0, 0))
        self.assertTrue(self.inside(9, 0, 0, 100, band=0))
        self.assertTrue(self.inside(9, 23, 0, -100, band=2))
        self.assertFalse(self.inside(9, 23, 0, -100, band=1))


class Pixels(unittest.TestCase):

    settings = fm.Settings(width=32, bands=1, threshold=256, fovea=((16, 12), (16, 12)),
                           regions=FOVEAL)

    def pixel(self, history, low=1000, high=1000, estimate=1000, motion=(0, 0), flags=5,
              settings=None):
        settings = settings or self.settings
        neighbourhood = [fm.Sample(grey(low), 0, 0, 0)] * 9
        neighbourhood[8] = fm.Sample(grey(high), 0, 0, 0)
        neighbourhood[4] = fm.Sample(grey(estimate), *motion, flags)
        return fm.compute_pixel(settings, 0, 10, 10, neighbourhood, history)

    def test_threshold_edges(self):
        kept = self.pixel(flat_image(self.settings, 3, grey(744)), estimate=1000)
        self.assertEqual((kept.outcome, kept.colour, kept.count), ("clamped", grey(1000), 4))
        rejected = self.pixel(flat_image(self.settings, 3, grey(743)))
        self.assertEqual((rejected.outcome, rejected.count), ("threshold", 1))
        self.assertEqual(self.pixel(flat_image(self.settings, 3, grey(1256))).outcome, "clamped")
        self.assertEqual(self.pixel(flat_image(self.settings, 3, grey(1257))).outcome, "threshold")
        zero = replace(self.settings, threshold=0)
        self.assertEqual(self.pixel(flat_image(zero, 3, grey(999)), settings=zero).outcome,
                         "threshold")

    def test_threshold_has_no_wrap(self):
        settings = replace(self.settings, threshold=4095)
        pixel = self.pixel(flat_image(settings, 2, grey(4095)), low=0, high=0, estimate=0,
                           settings=settings)
        self.assertEqual((pixel.outcome, pixel.colour), ("clamped", grey(0)))

    def test_blend_and_count(self):
        settings = replace(self.settings, blend=(0, 128) + (64,) * 13 + (200,))
        pixel = self.pixel(flat_image(settings, 1, grey(1000)), low=0, high=4095, estimate=2000,
                           settings=settings)
        self.assertEqual((pixel.outcome, pixel.colour, pixel.count, pixel.flags),
                         ("kept", grey(1500), 2, 5))
        pixel = self.pixel(flat_image(settings, 15, grey(1000)), low=0, high=4095, estimate=2000,
                           settings=settings)
        self.assertEqual((pixel.colour, pixel.count), (grey(1781), 15))
        pixel = self.pixel(flat_image(settings, 0, grey(1000)), low=0, high=4095, estimate=2000,
                           settings=settings)
        self.assertEqual((pixel.colour, pixel.count), (grey(1000), 1))

    def test_outside_band_gives_estimate(self):
        pixel = self.pixel(flat_image(self.settings, 9, grey(0)), estimate=321, motion=(80, 0),
                           flags=11)
        self.assertEqual((pixel.outcome, pixel.colour, pixel.count, pixel.flags),
                         ("band", grey(321), 1, 11))

    def test_nearest_count_and_footprint(self):
        image = flat_image(self.settings, 0, grey(0))
        image.write(11, 10, (7, grey(640)))
        image.write(10, 11, (9, grey(0)))
        image.write(11, 11, (11, grey(0)))
        self.assertEqual(self.pixel(image, low=0, high=4095, motion=(-4, 0)).count, 8)
        self.assertEqual(self.pixel(image, low=0, high=4095, motion=(-3, 0)).count, 1)
        self.assertEqual(self.pixel(image, low=0, high=4095, motion=(0, -4)).count, 10)
        self.assertEqual(self.pixel(image, low=0, high=4095, motion=(-4, -4)).count, 12)
        settings = replace(self.settings, blend=(256 - 1,) * 16)
        pixel = self.pixel(image, low=0, high=4095, estimate=0, motion=(-2, 0), settings=settings)
        self.assertEqual(pixel.colour, grey(1))
        image.write(12, 10, None)
        self.assertIsNotNone(self.pixel(image, low=0, high=4095, motion=(-8, 0)))
        self.assertIsNone(self.pixel(image, low=0, high=4095, motion=(-9, 0)))

    def test_image_order_and_parity(self):
        settings = fm.Settings(width=32, bands=2)
        image = fm.HistoryImage(32, 2)
        self.assertEqual(image.index(0, 0), 0)
        self.assertEqual(image.index(0, 23), 23)
        self.assertEqual(image.index(1, 0), 24)
        self.assertEqual(image.index(31, 23), 24 * 32 - 1)
        self.assertEqual(image.index(0, 24), 24 * 32)
        self.assertEqual(image.index(5, 30), 24 * 32 + 24 * 5 + 6)
        initial = [flat_image(settings, 1, grey(eye)) for eye in range(2)]
        memory = fm.HistoryMemory(32, 2, initial)
        self.assertIs(memory.prefetch(0, 1), memory.images[1][1])
        self.assertIs(memory.write_back(0, 1), memory.images[1][0])
        self.assertIs(memory.prefetch(1, 0), memory.write_back(0, 0))
        self.assertIs(memory.prefetch(2, 0), memory.write_back(1, 0))
        self.assertEqual(memory.prefetch(0, 1).texel(3, 3), (1, grey(1)))
        self.assertIsNone(memory.prefetch(1, 0).texel(3, 3))


class Streams(unittest.TestCase):

    settings = fm.Settings(width=96, bands=1, jitter=(3, 2),
                           fovea=((48, 12), (20, 12)), regions=((4, 1, 8, 2), (3, 3, 6, 3)))

    def check_rules(self, beats, settings, eye, band):
        """The render pipe's rules, checked independently of the ingest."""
        geometry = fm.band_geometry(settings, eye, band)
        self.assertTrue(beats[0].band_start)
        self.assertFalse(beats[0].release)
        self.assertEqual((beats[0].frame_start, beats[0].eye, beats[0].band),
                         (eye == 0 and band == 0, eye, band))
        self.assertTrue(all(not beat.band_start for beat in beats[1:]))
        sent = {}
        order = []
        releases = []
        leads = []
        for index, beat in enumerate(beats):
            self.assertLessEqual(len(beat.lanes), 3)
            next_column = len(releases) // fm.GROUPS_PER_COLUMN
            for lane in beat.lanes:
                cell, on_phase = geometry.locate(lane.column, lane.row, settings.jitter)
                self.assertTrue(on_phase)
                self.assertNotIn(cell, sent)
                sent[cell] = index
                order.append(cell)
                first = geometry.first_group[cell] // fm.GROUPS_PER_COLUMN
                leads.append(first - next_column)
            if beat.release:
                releases.append(index)
        self.assertEqual(order, geometry.cells)
        self.assertEqual(len(releases), fm.GROUPS_PER_COLUMN * settings.width)
        self.assertLessEqual(max(leads), fm.LEAD_COLUMNS)
        last = []
        for group, need in enumerate(geometry.needs):
            arrival = max(sent[cell] for cell in need)
            self.assertLessEqual(arrival, releases[group])
            last.append(arrival)
        return releases, last, max(leads)

    def test_schedules_keep_the_rules(self):
        for schedule in ("late", "lead0", "lead8", "lead16", "max"):
            for eye in range(2):
                samples = gen.random_samples(random.Random(eye), gen.Scene(), self.settings,
                                             eye, 0, 0)
                beats = gen.schedule_band(self.settings, eye, 0, samples, schedule)
                with self.subTest(schedule=schedule, eye=eye):
                    releases, last, lead = self.check_rules(beats, self.settings, eye, 0)
                    if schedule == "max":
                        self.assertEqual(lead, fm.LEAD_COLUMNS)
                    if schedule.startswith("lead"):
                        self.assertEqual(len(beats) - len(releases), releases[0])
                        self.assertLessEqual(releases[0], int(schedule[4:]) + 12)

    def test_foveal_release_carries_last_sample(self):
        for schedule in ("late", "lead0"):
            samples = gen.random_samples(random.Random(1), gen.Scene(), self.settings, 1, 0, 0)
            beats = gen.schedule_band(self.settings, 1, 0, samples, schedule)
            releases, last, _ = self.check_rules(beats, self.settings, 1, 0)
            geometry = fm.band_geometry(self.settings, 1, 0)
            foveal_columns = [x for x in range(1, self.settings.width - 1)
                              if all(geometry.rate[y][x + dx] == 1
                                     for y in range(fm.BAND_ROWS) for dx in (-1, 0, 1))]
            self.assertGreater(len(foveal_columns), 10)
            for x in foveal_columns:
                for index in range(fm.GROUPS_PER_COLUMN):
                    group = fm.GROUPS_PER_COLUMN * x + index
                    self.assertEqual(last[group], releases[group], (schedule, x, index))

    def test_beat_layout(self):
        sample = fm.Sample((0x123, 0x456, 0x789), -1, 1, 0xA)
        beat = fm.Beat([fm.Lane(5, 6, sample), fm.Lane(4095, 23, sample)], release=True,
                       band_start=True, frame_start=False, eye=1, band=0x5C)
        word = beat.word()
        self.assertEqual(word >> 258, 0)
        tuser = word >> 192
        self.assertEqual(tuser & 0x3FFFF, 5 | 6 << 12 | 1 << 17)
        self.assertEqual(tuser >> 18 & 0x3FFFF, 4095 | 23 << 12 | 1 << 17)
        self.assertEqual(tuser >> 36 & 0x3FFFF, 0)
        self.assertEqual(tuser >> 54, 1 | 1 << 1 | 0 << 2 | 1 << 3 | 0x5C << 4)
        self.assertEqual(word & (1 << 64) - 1, sample.word())
        self.assertEqual(sample.word(), 0xAFFFFFF789456123 & ~(0xFFF << 48) | 1 << 48)
        self.assertEqual(fm.Beat.from_word(word), beat)

    def test_clean_ingest(self):
        case = gen.reset_case()
        built = gen.build(case)
        for record in built.records:
            self.assertEqual((record.errors_required, record.errors_allowed), (0, 0))
            for (eye, band), band_record in record.bands.items():
                geometry = fm.band_geometry(record.settings, eye, band)
                self.assertEqual(len(fm.usable_samples(geometry, band_record)),
                                 len(geometry.cells))
                self.assertNotIn(None, band_record.releases)
        for frame in built.groups:
            self.assertTrue(all(group.undefined == 0 and group.delivered for group in frame))
        positions = [index for index, beat in enumerate(built.beats) if beat.release]
        released = [group.release_beat for frame in built.groups for group in frame]
        self.assertEqual(released, positions)


class Errors(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.case = gen.errors_case()
        cls.built = gen.build(cls.case)
        cls.settings = cls.case.frames[0]
        cls.geometry = fm.band_geometry(cls.settings, 0, 0)

    def frame(self, number):
        return self.built.groups[number], self.built.records[number]

    def absent(self, groups):
        return [(group.eye, group.column, group.index) for group in groups if not group.delivered]

    def check_missing_cell(self, number, cell, required, allowed):
        groups, record = self.frame(number)
        self.assertEqual(undefined_pixels(groups), users(self.geometry, cell))
        self.assertEqual(undefined_pixels(groups, eye=1), set())
        self.assertEqual((record.errors_required, record.errors_allowed), (required, allowed))
        self.assertEqual(self.absent(groups), [])
        for group in groups:
            self.assertEqual(group.undefined == 7, all(pixel is None for pixel in group.pixels))

    def test_dropped_sample(self):
        self.check_missing_cell(0, (6, 6), 0, 0)

    def test_late_sample(self):
        cell = gen.last_needed_cell(self.geometry, 12)
        self.check_missing_cell(1, cell, 0, 0)
        self.assertIn(cell, self.built.records[1].bands[(0, 0)].arrivals)

    def test_duplicate(self):
        self.check_missing_cell(2, None, fm.SMP_ORDER, fm.SMP_ORDER)

    def test_out_of_window(self):
        self.check_missing_cell(3, (14, 10), 0, fm.SMP_WINDOW | fm.SMP_ORDER)

    def test_wrong_jitter(self):
        self.check_missing_cell(7, (28, 0), fm.SMP_JITTER, fm.SMP_JITTER)

    def test_extra_release(self):
        groups, record = self.frame(4)
        group = 8 * 20 + 3
        self.assertEqual(self.absent(groups), [(1, x, g) for x in range(32) for g in range(8)])
        self.assertEqual(record.errors_required, fm.SMP_MARK)
        self.assertTrue(undefined_pixels(groups))
        self.assertTrue(all(group.undefined == 0 for group in groups[:group]))

    def test_missing_release(self):
        groups, record = self.frame(5)
        self.assertEqual(self.absent(groups),
                         [(0, 31, 7)] + [(1, x, g) for x in range(32) for g in range(8)])
        self.assertEqual(record.errors_required, fm.SMP_MARK)
        self.assertEqual(undefined_pixels(groups), set())
        late = [group.release_beat - group.last_sample_beat for group in groups[8 * 20 + 3:255]]
        self.assertTrue(all(delay > 0 for delay in late))

    def test_band_mark(self):
        groups, record = self.frame(6)
        self.assertEqual(self.absent(groups), [(1, x, g) for x in range(32) for g in range(8)])
        self.assertEqual(record.errors_required, fm.SMP_MARK)
        self.assertEqual(undefined_pixels(groups), set())

    def test_frames_recover(self):
        for number in (5, 6, 7):
            groups, _ = self.frame(number)
            self.assertTrue(all(group.delivered for group in groups[:255]))
        self.assertTrue(all(group.delivered for group in self.frame(7)[0]))


class Cases(unittest.TestCase):

    def test_regions_of_every_case(self):
        mixed = [{1, 2, 4}, {1, 2, 4}]
        expected = {"workload": [mixed], "coarse": [[{2}, {4}], mixed], "motion": [[{1}, {1}]] * 3,
                    "lead": [mixed] * 4, "errors": [mixed] * 8, "commit": [mixed] * 4,
                    "loopback": [mixed] * 3, "reset": [mixed] * 3, "edges_stream": [mixed],
                    "mirror_stall": [[{1}, {1, 2, 4}]], "edge_motion": [[{1}, {1, 2, 4}], [{1, 2, 4}, {1}]],
                    "commit_edge": [mixed] * 4, "band_turn": [mixed] * 4, "band_early": [mixed] * 3,
                    "prefill_hold": [[{2, 4}, {2, 4}]] * 2, "band_start_inside": [[{2, 4}, {4}]] * 5,
                    "slow_prefetch": [[{4}, {4}], [{2}, {2}], mixed]}
        self.assertEqual(set(expected), set(gen.CASES))
        for name, make in gen.CASES.items():
            for number, settings in enumerate(make().frames):
                for eye in range(2):
                    rates = {size for band in range(settings.bands)
                             for row in fm.band_geometry(settings, eye, band).rate for size in row}
                    self.assertEqual(rates, expected[name][number][eye], (name, number, eye))

    def test_motion_sweep_coverage(self):
        built = gen.build(gen.motion_case())
        settings = built.case.frames[0]
        last_row = fm.BAND_ROWS * settings.bands - 1
        seen_x, seen_y, edges = set(), set(), set()
        for number, frame in enumerate(built.groups):
            record = built.records[number]
            for group in frame:
                samples = record.bands[(group.eye, group.band)].arrivals
                for lane in range(3):
                    y = 3 * group.index + lane
                    sample = samples[(group.column, y)][1]
                    frame_row = fm.BAND_ROWS * group.band + y
                    column, row, fx, fy, inside = fm.reproject(
                        settings, group.band, group.column, y, sample.motion_x, sample.motion_y)
                    if -2 <= row and row + (fy != 0) <= 25:
                        seen_x.add((sample.motion_x, group.column % 2))
                    if group.column - 8 <= column and column + (fx != 0) <= group.column + 6:
                        seen_y.add((sample.motion_y, frame_row % 2))
                    if group.column in (0, settings.width - 1):
                        edges.add(("x", group.column, sample.motion_x))
                    if frame_row in (0, last_row):
                        edges.add(("y", frame_row, sample.motion_y))
        for motion in range(-80, 65):
            for parity in range(2):
                self.assertIn((motion, parity), seen_x)
                self.assertIn((motion, parity), seen_y)
            for column in (0, settings.width - 1):
                self.assertIn(("x", column, motion), edges)
            for row in (0, last_row):
                self.assertIn(("y", row, motion), edges)

    def test_motion_band_limits(self):
        # Frame 2 of either eye's band 0 has pixels on both sides of both
        # band limits in every row
        built = gen.build(gen.motion_case())
        record = built.records[2]
        found = set()
        for group in built.groups[2]:
            if group.band != 0:
                continue
            samples = record.bands[(group.eye, 0)].arrivals
            for lane in range(3):
                y = 3 * group.index + lane
                sample = samples[(group.column, y)][1]
                lower = sample.motion_y - 8 * (y - 25)
                upper = sample.motion_y - 8 * (y + 2)
                if -9 <= lower <= -1:
                    found.add((group.eye, y, "below"))
                if 0 <= lower <= 8:
                    found.add((group.eye, y, "above lower"))
                if 1 <= upper <= 8:
                    found.add((group.eye, y, "above"))
                if -9 <= upper <= 0:
                    found.add((group.eye, y, "below upper"))
        for eye in range(2):
            for y in range(fm.BAND_ROWS):
                for side in ("below", "above lower", "above", "below upper"):
                    self.assertIn((eye, y, side), found)

    def test_workload(self):
        built = gen.build(gen.workload_case())
        groups = built.groups[0]
        self.assertGreaterEqual(3 * len(groups) / len(built.beats), 2.99)
        for eye in range(2):
            geometry = fm.band_geometry(built.case.frames[0], eye, 0)
            rates = {size for row in geometry.rate for size in row}
            self.assertEqual(rates, {1, 2, 4})
            vertical = {x for x in range(1, geometry.width)
                        if any(geometry.rate[y][x] != geometry.rate[y][x - 1] for y in range(24))}
            self.assertGreaterEqual(len(vertical), 4)
        left = fm.band_geometry(built.case.frames[0], 0, 0)
        column = [left.rate[y][512] for y in range(24)]
        self.assertEqual(column, [4] * 4 + [2] * 4 + [1] * 8 + [2] * 4 + [4] * 4)
        self.assertTrue(any(group.foveal and group.release_beat == group.last_sample_beat
                            for group in groups))
        outcomes = {outcome for group in groups for outcome in group.outcomes}
        self.assertEqual(outcomes, {"kept", "clamped", "threshold", "band"})

    def test_commit_variant(self):
        built = gen.build(gen.commit_case())
        for number in range(3):
            for group, other in zip(built.groups[number], built.groups_b[number]):
                self.assertEqual((group.pixels, group.texels), (other.pixels, other.texels))
        differ = sum(group.pixels != other.pixels
                     for group, other in zip(built.groups[3], built.groups_b[3]))
        self.assertGreater(differ, 100)
        thresholds = [settings.threshold for settings in built.case.frames]
        self.assertEqual(len(set(thresholds)), 4)
        self.assertEqual({frame for frame, _, _ in built.writes}, {0, 1, 2, 3})

    def test_directed_edges(self):
        settings = gen.edges_stream_case().frames[0]
        columns = {0: [4] * 24, 64: [4] * 4 + [2] * 16 + [4] * 4,
                   96: [4] * 4 + [2] * 4 + [1] * 8 + [2] * 4 + [4] * 4, 160: [4] * 4 + [2] * 16 + [4] * 4,
                   192: [4] * 24}
        right = {0: [4] * 24, 64: [2] * 24, 96: [1] * 24, 160: [2] * 24, 192: [4] * 24}
        for eye, expected in enumerate((columns, right)):
            geometry = fm.band_geometry(settings, eye, 0)
            for x, rates in expected.items():
                self.assertEqual([geometry.rate[y][x] for y in range(24)], rates, (eye, x))
                self.assertEqual([geometry.rate[y][x - 1] for y in range(24)] != rates, x > 0, (eye, x))

    def test_edge_pixels(self):
        built = gen.build(gen.edge_motion_case())
        outside = {(0, 0, 9, 12), (0, 0, 40, 12), (0, 1, 20, 0)}
        for (eye, band, x, y), motion in gen.EDGE_PIXELS.items():
            group = next(group for group in built.groups[0] if (group.eye, group.band, group.column,
                                                                 group.index) == (eye, band, x, y // 3))
            sample = built.records[0].bands[(eye, band)].arrivals[(x, y)][1]
            self.assertEqual((sample.motion_x, sample.motion_y), motion)
            self.assertEqual(group.outcomes[y % 3] == "band", (eye, band, x, y) in outside, (x, y, motion))

    def test_commit_edge_variant(self):
        built = gen.build(gen.commit_edge_case())
        late = built.case.frames[3]
        self.assertEqual(built.records_b[3].settings, built.case.frames[2])
        self.assertEqual(late.jitter, built.case.frames[2].jitter)
        self.assertNotEqual(late.fovea, built.case.frames[2].fovea)
        self.assertEqual((built.records[3].errors_required, built.records[3].errors_allowed), (0, 0))
        self.assertNotEqual(built.records_b[3].errors_allowed, 0)
        defined = sum(3 - bin(group.undefined).count("1") for group in built.groups_b[3])
        self.assertGreater(4 * defined, 3 * len(built.groups_b[3]))

    def test_band_turn_cuts(self):
        built = gen.build(gen.band_turn_case())
        for number, cut in ((0, 1), (1, 2)):
            groups = built.groups[number]
            per_band = 8 * built.case.frames[0].width
            delivered = [all(group.delivered for group in groups[band * per_band:(band + 1) * per_band])
                         for band in range(4)]
            self.assertEqual(delivered, [band < cut for band in range(4)])
            self.assertEqual(built.records[number].errors_required, fm.SMP_MARK)
        self.assertTrue(all(group.delivered and group.undefined == 0
                            for frame in built.groups[2:] for group in frame))
        starts = [index for index, beat in enumerate(built.beats) if beat.band_start]
        for start in starts:
            releases = [index for index in range(start, len(built.beats)) if built.beats[index].release]
            self.assertGreaterEqual(releases[0] - start, 2)

    def test_early_release(self):
        built = gen.build(gen.band_early_case())
        per_band = 8 * built.case.frames[0].width
        starts = [index for index, beat in enumerate(built.beats) if beat.band_start and beat.eye == 1]
        early = [built.beats[start + 1].release for start in starts]
        self.assertEqual(early, [False, True, False])
        groups = built.groups[1]
        self.assertTrue(all(group.delivered and group.undefined == 0 for group in groups[:per_band]))
        self.assertTrue(all(not group.delivered for group in groups[per_band:]))
        self.assertEqual([(record.errors_required, record.errors_allowed) for record in built.records],
                         [(0, 0), (fm.SMP_MARK, fm.SMP_MARK), (0, 0)])
        for number in (0, 2):
            self.assertTrue(all(group.delivered and group.undefined == 0 for group in built.groups[number]))

    def test_band_start_inside(self):
        built = gen.build(gen.band_start_inside_case())
        for number, released in ((1, 8), (3, 7)):
            groups = built.groups[number]
            self.assertEqual([group.delivered for group in groups],
                             [index < released for index in range(len(groups))])
            self.assertTrue(all(group.undefined == 0 for group in groups[:released]))
            first = built.frame_first[number]
            releases = [index for index in range(first, len(built.beats)) if built.beats[index].release]
            inside = built.beats[releases[released - 1] + 1]
            self.assertEqual((inside.band_start, inside.frame_start, inside.eye, inside.band), (True, False, 1, 0))
        self.assertEqual([(record.errors_required, record.errors_allowed) for record in built.records],
                         [(0, 0), (fm.SMP_MARK, fm.SMP_MARK), (0, 0), (fm.SMP_MARK, fm.SMP_MARK), (0, 0)])
        for number in (0, 2, 4):
            self.assertTrue(all(group.delivered and group.undefined == 0 for group in built.groups[number]))

    def test_release_beside_band_start(self):
        settings = fm.Settings(width=32, bands=1, fovea=((16, 12), (16, 12)), regions=FOVEAL)
        samples = {key: gen.random_samples(random.Random(3), gen.Scene(), settings, *key, 0)
                   for key in fm.band_order(1)}

        def frame(change):
            beats = []
            for eye, band in fm.band_order(1):
                band_beats = gen.schedule_band(settings, eye, band, samples[(eye, band)], "lead0")
                change(eye, band_beats)
                beats.extend(band_beats)
            return beats

        def marked(beats):
            return [record.errors_required for record in fm.ingest(beats, [settings] * 2)]

        # The band's last release moves to the beat at the position
        def release_on(moved_eye, position):
            def change(eye, beats):
                if eye == moved_eye:
                    releases = [index for index, beat in enumerate(beats) if beat.release]
                    beats[position].release = True
                    beats[releases[-1]].release = False
            return change

        clean = frame(lambda eye, beats: None)
        self.assertEqual(marked(clean + clean), [0, 0])
        self.assertEqual(marked(frame(release_on(1, 0)) + clean), [fm.SMP_MARK, 0])
        self.assertEqual(marked(frame(release_on(1, 1)) + clean), [fm.SMP_MARK, 0])
        self.assertEqual(marked(clean + frame(release_on(0, 1))), [0, fm.SMP_MARK])

        # After a resynchronizing frame start the unit holds the next cycle
        # off, so a release in the next beat is only early.
        records = fm.ingest(frame(release_on(0, 1)), [settings])
        self.assertEqual(records[0].errors_required, 0)
        self.assertEqual(records[0].bands[(0, 0)].releases[0], 1)

    def test_slow_prefetch_reads_newest_pair(self):
        built = gen.build(gen.slow_prefetch_case())
        width = built.case.frames[0].width
        for number in range(3):
            self.assertTrue(all(group.delivered and group.undefined == 0 for group in built.groups[number]))
            self.assertEqual(built.records[number].errors_allowed, 0)
        for number in (0, 1):
            for (eye, band), record in built.records[number].bands.items():
                for cell, (_, sample) in record.arrivals.items():
                    settings = built.case.frames[number]
                    size = fm.band_geometry(settings, eye, band).cell_rate[cell]
                    for x in range(cell[0], cell[0] + size):
                        column, _, fraction_x, _, inside = fm.reproject(
                            settings, band, x, cell[1], sample.motion_x, sample.motion_y)
                        self.assertTrue(inside)
                        if x + 6 < width:
                            self.assertEqual((column, fraction_x), (x + 5, 7))

    def test_prefill_hold_pauses(self):
        built = gen.build(gen.prefill_hold_case())
        width = built.case.frames[0].width
        self.assertTrue(all(group.delivered and group.undefined == 0
                            for frame in built.groups for group in frame))
        self.assertTrue(all(record.errors_required == 0 and record.errors_allowed == 0
                            for record in built.records))
        for frame in built.groups:
            for eye, columns in ((0, (15, 23)), (1, (7, 15))):
                for x in columns:
                    group = frame[8 * width * eye + 8 * x]
                    self.assertEqual((group.eye, group.column, group.index), (eye, x, 0))
                    before = built.beats[group.release_beat - 24:group.release_beat]
                    self.assertTrue(all(not beat.lanes and not beat.release for beat in before))
                    self.assertTrue(built.beats[group.release_beat - 25].release)

    def test_lead_frames_share_samples(self):
        built = gen.build(gen.lead_case())
        first = [record.bands[(0, 0)].arrivals for record in built.records]
        for arrivals in first[1:]:
            self.assertEqual({cell: sample for cell, (_, sample) in arrivals.items()},
                             {cell: sample for cell, (_, sample) in first[0].items()})

    def test_generation_is_deterministic(self):
        with tempfile.TemporaryDirectory() as one, tempfile.TemporaryDirectory() as two:
            for root in (one, two):
                gen.write_case(gen.build(gen.commit_case()), root)
            names = sorted(os.listdir(os.path.join(one, "commit")))
            match, mismatch, errors = filecmp.cmpfiles(
                os.path.join(one, "commit"), os.path.join(two, "commit"), names, shallow=False)
            self.assertEqual((mismatch, errors), ([], []))
            self.assertIn("pix_b.hex", names)

    def test_committed_cases_are_current(self):
        committed = gen.CASES_DIR
        with tempfile.TemporaryDirectory() as root:
            total = 0
            for name, make in gen.CASES.items():
                info = gen.write_case(gen.build(make()), root)
                total += info[2]
                names = sorted(os.listdir(os.path.join(root, name)))
                with self.subTest(case=name):
                    self.assertTrue(os.path.isdir(os.path.join(committed, name)))
                    self.assertEqual(sorted(os.listdir(os.path.join(committed, name))), names)
                    _, mismatch, errors = filecmp.cmpfiles(
                        os.path.join(root, name), os.path.join(committed, name), names,
                        shallow=False)
                    self.assertEqual((mismatch, errors), ([], []))
                    self.check_format(os.path.join(root, name), info)
            self.assertLessEqual(total, 64000)

    def check_format(self, folder, info):
        frames, beats, groups, width, bands, variant, writes, texels = info
        self.assertEqual(groups, 8 * width * 2 * bands * frames)
        lengths = {"smp.hex": (beats, 65), "frames.hex": (frames, 8), "regs.hex": (writes, 16),
                   "hist.hex": (texels, 10), "pix.hex": (groups, 33), "hwb.hex": (groups, 33),
                   "undef.hex": (groups, 1), "lat.hex": (groups, 16), "fovea.hex": (groups, 1),
                   "errors.hex": (frames, 4), "info.hex": (8, 8)}
        if variant & 1:
            lengths.update({"pix_b.hex": (groups, 33), "hwb_b.hex": (groups, 33)})
        if os.path.exists(os.path.join(folder, "errors_b.hex")):
            lengths.update({"errors_b.hex": (frames, 4), "undef_b.hex": (groups, 1)})
        for name, (count, digits) in lengths.items():
            with open(os.path.join(folder, name)) as handle:
                lines = handle.read().splitlines()
            self.assertEqual(lines[0], gen.HEADER)
            self.assertEqual(len(lines) - 1, count, name)
            self.assertTrue(all(len(line) == digits for line in lines[1:]), name)


def numpy_band(settings, eye, band, samples, image):
    """The same band computed array-wise from the formulas, without the model's cell tables."""
    width = settings.width
    x = np.arange(width)[None, :].repeat(fm.BAND_ROWS, 0)
    y = np.arange(fm.BAND_ROWS)[:, None].repeat(width, 1)

    def rates(column, row):
        centre_x, centre_y = (value // 4 for value in settings.fovea[eye])
        fovea_width, fovea_height, middle_width, middle_height = settings.regions[eye]
        block_x = column // 4
        block_y = (fm.BAND_ROWS * band + row) // 4
        fovea = ((centre_x - fovea_width <= block_x) & (block_x < centre_x + fovea_width)
                 & (centre_y - fovea_height <= block_y) & (block_y < centre_y + fovea_height))
        middle = ((centre_x - middle_width <= block_x) & (block_x < centre_x + middle_width)
                  & (centre_y - middle_height <= block_y) & (block_y < centre_y + middle_height))
        return np.where(fovea, 1, np.where(middle, 2, 4))

    field = np.zeros((6, fm.BAND_ROWS, width), dtype=np.int64)
    for (column, row), sample in samples.items():
        field[:, row, column] = (*sample.colour, sample.motion_x, sample.motion_y, sample.flags)

    size = rates(x, y)
    origin_x = x - x % size
    origin_y = y - y % size
    gathered = []
    for j in (-1, 0, 1):
        for i in (-1, 0, 1):
            column = np.clip(origin_x + i * size, 0, width - 1)
            row = np.clip(origin_y + j * size, 0, fm.BAND_ROWS - 1)
            own = rates(column, row)
            gathered.append(field[:, row - row % own, column - column % own])
    gathered = np.stack(gathered)
    estimate = gathered[4, :3]
    motion_x, motion_y, flags = gathered[4, 3], gathered[4, 4], gathered[4, 5]
    low = gathered[:, :3].min(0)
    high = gathered[:, :3].max(0)

    frame_row = fm.BAND_ROWS * band + y
    history_x = np.clip(8 * x - motion_x, 0, 8 * (width - 1))
    history_y = np.clip(8 * frame_row - motion_y, 0, 8 * (fm.BAND_ROWS * settings.bands - 1))
    fx, ax = history_x >> 3, history_x & 7
    fy, ay = (history_y >> 3) - fm.BAND_ROWS * band, history_y & 7
    inside = (x - 8 <= fx) & (fx + (ax != 0) <= x + 6) & (-2 <= fy) & (fy + (ay != 0) <= 25)

    rows = fm.BAND_ROWS * settings.bands
    words = np.array([[count, *colour] for count, colour in image.words], dtype=np.int64)
    texels = np.zeros((4, rows, width), dtype=np.int64)
    for column in range(width):
        for row in range(rows):
            texels[:, row, column] = words[image.index(column, row)]
    top = np.clip(fm.BAND_ROWS * band + fy, 0, rows - 1)
    below = np.clip(top + (ay != 0), 0, rows - 1)
    right = np.clip(fx + (ax != 0), 0, width - 1)
    t00, t01 = texels[:, top, fx], texels[:, top, right]
    t10, t11 = texels[:, below, fx], texels[:, below, right]
    filtered = ((8 - ax) * (8 - ay) * t00[1:] + ax * (8 - ay) * t01[1:]
                + (8 - ax) * ay * t10[1:] + ax * ay * t11[1:] + 32) >> 6
    nearest = np.where(ay >= 4, np.where(ax >= 4, t11[0], t10[0]), np.where(ax >= 4, t01[0], t00[0]))

    threshold = settings.threshold
    rejected = ~inside | ((filtered < low - threshold) | (filtered > high + threshold)).any(0)
    clamped = np.clip(filtered, low, high)
    weight = np.array(settings.blend)[nearest]
    blended = np.clip(clamped + ((weight * (estimate - clamped) + 128) >> 8), 0, 4095)
    colour = np.where(rejected, estimate, blended)
    count = np.where(rejected, 1, np.minimum(nearest + 1, 15))
    return colour, flags, count


class Independent(unittest.TestCase):

    def test_frames_match_array_evaluation(self):
        for make in (gen.coarse_case, gen.loopback_case, gen.commit_case, gen.workload_case,
                     gen.edge_motion_case):
            built = gen.build(make())
            first = built.case.frames[0]
            memory = fm.HistoryMemory(first.width, first.bands, built.history)
            for number, frame in enumerate(built.groups):
                record = built.records[number]
                for eye, band in fm.band_order(first.bands):
                    samples = {cell: sample for cell, (_, sample)
                               in record.bands[(eye, band)].arrivals.items()}
                    colour, flags, count = numpy_band(record.settings, eye, band, samples,
                                                      memory.prefetch(number, eye))
                    for group in frame:
                        if (group.eye, group.band) != (eye, band):
                            continue
                        for lane in range(3):
                            y = 3 * group.index + lane
                            expected = (tuple(int(value) for value in colour[:, y, group.column]),
                                        int(flags[y, group.column]))
                            with self.subTest(case=built.case.name, frame=number, eye=eye,
                                              band=band, x=group.column, y=y):
                                self.assertEqual(group.pixels[lane], expected)
                                self.assertEqual(group.texels[lane][0],
                                                 int(count[y, group.column]))
                for eye in range(2):
                    fm.write_back(memory.write_back(number, eye),
                                  [group for group in frame if group.eye == eye])


if __name__ == "__main__":
    unittest.main()
