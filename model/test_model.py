#!/usr/bin/env python3
"""Self-test of the reference model on small hand-made frames."""

import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import ccl_model as model
from ccl_model import Beat, Settings, LINE_WIDTH

FOREGROUND = 0xA0
SEED = 0xE0


def blank_lines(count):
    return [bytearray(LINE_WIDTH) for _ in range(count)]


def paint(lines, x, y, value=FOREGROUND):
    lines[y][x] = value


def paint_span(lines, y, first, last, value=FOREGROUND):
    for x in range(first, last + 1):
        lines[y][x] = value


def run_frames(frames, frame_lines, **options):
    beats = []
    for lines in frames:
        beats.extend(model.frame_beats(lines))
    settings = Settings(frame_lines=frame_lines, **options)
    return model.run_stream(beats, settings=settings, keep_image=True)


def root_keys(frame):
    return sorted(record.key() for record in frame.roots.values())


def region_keys(frame):
    return sorted(record.key() for record in frame.regions)


def record_key(pixels, seeded):
    xs = [x for x, _ in pixels]
    ys = [y for _, y in pixels]
    return (len(pixels), min(xs), max(xs), min(ys), max(ys), sum(xs), sum(ys), int(seeded))


class LabelTests(unittest.TestCase):

    def check_against_flood_fill(self, frame):
        self.assertFalse(frame.exhausted)
        self.assertEqual(root_keys(frame), model.flood_regions(frame.image))

    def test_diagonal_scratches_keep_one_label(self):
        lines = blank_lines(30)
        for y in range(30):
            paint_span(lines, y, 160 - 2 * y, 161 - 2 * y, SEED)
            paint_span(lines, y, 600 + 2 * y, 601 + 2 * y, SEED)
            paint_span(lines, y, 1040 - 2 * y, 1041 - 2 * y, SEED)
        result = run_frames([lines], 30)
        frame = result.frames[0]
        self.assertEqual(frame.labels_used, [1, 2, 1, 0])
        self.assertEqual(len(frame.regions), 3)
        self.check_against_flood_fill(frame)

    def test_adoption_window_edge(self):
        lines = blank_lines(10)
        for y in range(10):
            paint_span(lines, y, 300 - 9 * y, 308 - 9 * y, SEED)
            paint_span(lines, y, 1400 - 8 * y, 1407 - 8 * y, SEED)
        frame = run_frames([lines], 10).frames[0]
        self.assertEqual(frame.labels_used, [10, 0, 1, 0])
        self.assertEqual(frame.merge_counts, [0, 0, 0, 0])
        self.assertEqual(len(frame.regions), 2)
        self.check_against_flood_fill(frame)

    def test_region_across_frame_cut(self):
        first = blank_lines(6)
        second = blank_lines(6)
        for y in range(6):
            paint(first, 300, y, SEED)
            paint(second, 300, y, SEED)
        paint(first, 511, 5, SEED)
        paint(second, 512, 0, SEED)
        result = run_frames([first, second], 6)
        self.assertEqual(len(result.frames), 2)
        bar = record_key([(300, y) for y in range(6)], True)
        self.assertEqual(region_keys(result.frames[0]), sorted([bar, record_key([(511, 5)], True)]))
        self.assertEqual(region_keys(result.frames[1]), sorted([bar, record_key([(512, 0)], True)]))
        self.assertEqual([frame.number for frame in result.frames], [0, 1])
        self.assertEqual(result.frames[1].boundary_merges, 0)

    def test_join_across_strip_edge_on_last_line(self):
        lines = blank_lines(4)
        for y in range(4):
            paint(lines, 900, y, SEED)
            paint(lines, 1044, y)
        paint_span(lines, 3, 900, 1023)
        paint_span(lines, 3, 1024, 1044)
        for y in range(3):
            paint(lines, 1535, y, SEED)
        paint(lines, 1536, 3)
        frame = run_frames([lines], 4).frames[0]
        self.assertEqual(frame.boundary_merges, 2)
        self.assertEqual(len(frame.regions), 2)
        self.check_against_flood_fill(frame)

    def test_u_shape(self):
        lines = blank_lines(11)
        for y in range(10):
            paint_span(lines, y, 100, 103)
            paint_span(lines, y, 120, 123)
            paint_span(lines, y, 500, 503)
            paint_span(lines, y, 530, 533)
        paint_span(lines, 10, 100, 123, SEED)
        paint_span(lines, 10, 500, 533, SEED)
        frame = run_frames([lines], 11).frames[0]
        self.assertEqual(frame.labels_used, [3, 2, 0, 0])
        self.assertEqual(frame.merge_counts[0], 1)
        self.assertEqual(len(frame.regions), 2)
        self.check_against_flood_fill(frame)

    def test_ymin_from_lower_strip(self):
        lines = blank_lines(7)
        paint_span(lines, 6, 100, 1900)
        for y in range(7):
            paint(lines, 1800, y, SEED)
        frame = run_frames([lines], 7).frames[0]
        self.assertEqual(len(frame.regions), 1)
        region = frame.regions[0]
        self.assertEqual((region.ymin, region.ymax, region.xmin, region.xmax), (0, 6, 100, 1900))
        self.assertEqual(region.area, 1801 + 6)
        self.assertEqual(sorted(frame.roots), [model.global_id(0, 1)])
        self.check_against_flood_fill(frame)

    def test_exhaustion(self):
        lines = blank_lines(4)
        for x in range(0, 512, 2):
            paint(lines, x, 0)
        paint(lines, 300, 1, SEED)
        paint_span(lines, 2, 290, 300)
        paint_span(lines, 3, 280, 289)
        frame = run_frames([lines], 4).frames[0]
        self.assertTrue(frame.exhausted)
        self.assertEqual(frame.labels_used[0], 255)
        self.assertEqual(frame.unlabeled_runs, 2)

        # Entries 290 and 291 of line 2 reach the row buffer as zero, so line 3 sees nothing above.
        expected = record_key([(300, 0), (300, 1)] + [(x, 2) for x in range(290, 301)], True)
        self.assertEqual(region_keys(frame), [expected])
        self.assertEqual(frame.dropped, 254)
        self.assertNotEqual(root_keys(frame), model.flood_regions(frame.image))

    def test_random_frames_match_flood_fill(self):
        generator = random.Random(7)
        for _ in range(6):
            lines = blank_lines(12)
            for _ in range(40):
                x = generator.randrange(LINE_WIDTH)
                y = generator.randrange(12)
                width = generator.randrange(1, 40)
                height = generator.randrange(1, 6)
                for row in range(y, min(12, y + height)):
                    paint_span(lines, row, x, min(LINE_WIDTH - 1, x + width), generator.choice([FOREGROUND, SEED]))
            for _ in range(600):
                paint(lines, generator.randrange(LINE_WIDTH), generator.randrange(12), SEED)
            frame = run_frames([lines], 12).frames[0]
            self.check_against_flood_fill(frame)


class SequencerTests(unittest.TestCase):

    def test_malformed_lines(self):
        full = bytearray([SEED]) * LINE_WIDTH

        # Stray beats, then frame 0 ending on a TUSER at column 200
        beats = [Beat(0, 0, 0xFFFFFFFF)] * 3
        frame_zero = model.line_beats(full, first=True)
        frame_zero += model.line_beats(full)[:100]
        frame_zero[-1] = Beat(0, 1, frame_zero[-1].data)
        frame_zero += [Beat(0, 0, 0)] * 511 + [Beat(0, 0, 0xFFFFFFFF)] * 20 + [Beat(0, 1, 0xFFFFFFFF)]
        frame_zero += model.line_beats(bytearray(LINE_WIDTH))
        frame_zero += [Beat(0, 0, 0xFFFFFFFF)] * 200
        beats += frame_zero

        # Frame 1 ends on a TUSER at column 0, frame 2 on a long last line
        beats += model.line_beats(full, first=True)
        beats += [Beat(1, 0, 0)] + [Beat(0, 0, 0)] * 510 + [Beat(0, 1, 0)]
        for _ in range(6):
            beats += model.line_beats(bytearray(LINE_WIDTH))
        beats += [Beat(0, 0, 0)] * 512
        beats += [Beat(0, 0, 0)] * 5 + [Beat(0, 1, 0)] + [Beat(0, 0, 0)] * 6

        # Frame 3 opens with a one-pixel line
        beats += [Beat(1, 1, 0xFFFFFFFF)]
        for _ in range(7):
            beats += model.line_beats(bytearray(LINE_WIDTH))

        result = model.run_stream(beats, settings=Settings(frame_lines=8), keep_image=True)
        observed = [(frame.lines, frame.short_lines, frame.long_lines, frame.discarded_beats, frame.early_end)
                    for frame in result.frames]
        self.assertEqual(observed, [(5, 2, 1, 3, 1), (1, 0, 0, 0, 1), (8, 0, 0, 0, 0), (8, 1, 0, 12, 0)])
        self.assertFalse(result.unfinished_frame)
        self.assertEqual(result.trailing_discarded, 0)

        # Frame 0: full line, 100 columns, column 511 only, blank, 200 columns.
        zero = result.frames[0]
        self.assertEqual([sum(foreground) for foreground, _ in zero.image], [2048, 400, 4, 0, 800])
        self.assertEqual(len(zero.regions), 6)
        self.assertEqual(zero.boundary_merges, 3 + 3 + 3)
        self.assertEqual(len(result.frames[1].regions), 1)
        self.assertEqual(region_keys(result.frames[3]),
                         sorted(record_key([(x, 0)], True) for x in (0, 512, 1024, 1536)))
        for frame in result.frames:
            self.assertEqual(root_keys(frame), model.flood_regions(frame.image))

    def test_settings_taken_at_frame_start(self):
        lines = blank_lines(4)
        for y in range(4):
            paint_span(lines, y, 10, 12, 0x70)
            paint(lines, 40, y, 0x90)
        paint(lines, 41, 0, 0x80)
        paint(lines, 100, 2, 0x90)
        beats = model.frame_beats(lines) + model.frame_beats(lines)
        writes = [(700, model.GROW_THRESHOLD, 0x60), (700, model.SEED_THRESHOLD, 0x70),
                  (700, model.MIN_AREA, 5), (700, model.FRAME_LINES, 0)]
        result = model.run_stream(beats, writes, Settings(seed=0x90, min_area=4, frame_lines=4))
        first, second = result.frames
        self.assertEqual([region.area for region in first.regions], [5])
        self.assertEqual(first.dropped, 1)
        self.assertEqual([region.area for region in second.regions], [12, 5])
        self.assertEqual(second.dropped, 1)
        self.assertEqual(second.settings.frame_lines, 4)

    def test_summary_packing(self):
        lines = blank_lines(3)
        paint(lines, 5, 0, SEED)
        paint(lines, 9, 2)
        frame_beats = model.frame_beats(lines)
        beats = [Beat(0, 0, 0)] * 70000 + frame_beats[:600] + [Beat(0, 1, 0)] + frame_beats[1024:]
        frame = model.run_stream(beats, settings=Settings(frame_lines=3)).frames[0]
        beat0, beat1 = frame.summary_beats()
        self.assertEqual((beat0.user, beat0.last, beat1.user, beat1.last), (1, 0, 1, 1))
        self.assertEqual(beat0.data, 0 | 3 << 16 | 1 << 27 | 1 << 38 | 2 << 49)
        self.assertEqual(beat1.data, 0 | 1 << 16 | 0xFFFF << 38)

    def test_record_packing(self):
        record = model.Record(area=5, sumx=3000, sumy=40, xmin=598, xmax=602, ymin=8, ymax=8, seed=1)
        beat0, beat1 = model.region_beats(record)
        self.assertEqual(beat0.data & 0x3FFFFF, 5)
        self.assertEqual((beat0.data >> 22) & 0x7FF, 598)
        self.assertEqual((beat0.data >> 33) & 0x7FF, 602)
        self.assertEqual((beat0.data >> 44) & 0x3FF, 8)
        self.assertEqual(beat0.data >> 54, 8)
        self.assertEqual(beat1.data, 3000 | 40 << 31 | 1 << 61)
        self.assertEqual((beat0.user, beat0.last, beat1.user, beat1.last), (0, 0, 0, 1))


if __name__ == "__main__":
    unittest.main()
