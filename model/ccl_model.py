#!/usr/bin/env python3
"""Timing-free reference model of Baikal-CCL, from pixel beats to output records."""

import sys
from dataclasses import dataclass, field, replace
from pathlib import Path

STRIPS = 4
STRIP_WIDTH = 512
LINE_WIDTH = STRIPS * STRIP_WIDTH
LAST_COLUMN = STRIP_WIDTH - 1
LABEL_LIMIT = 256
ROW_BUFFER_DELAY = 8
MAX_FRAME_LINES = 1024

# Register addresses
ID = 0x000
GROW_THRESHOLD = 0x004
SEED_THRESHOLD = 0x008
MIN_AREA = 0x00C
FRAME_LINES = 0x010

ID_VALUE = 0x0CC10001


@dataclass(frozen=True)
class Settings:
    grow: int = 0x80
    seed: int = 0xC0
    min_area: int = 1
    frame_lines: int = 1024


@dataclass(frozen=True)
class Beat:
    user: int
    last: int
    data: int


def write_register(settings, address, value):
    """Return the settings after one APB write. Illegal writes leave them unchanged."""
    if address == GROW_THRESHOLD:
        return replace(settings, grow=value & 0xFF)
    if address == SEED_THRESHOLD:
        return replace(settings, seed=value & 0xFF)
    if address == MIN_AREA:
        return replace(settings, min_area=value & 0x3FFFFF)
    if address == FRAME_LINES:
        lines = value & 0x7FF
        if 1 <= lines <= MAX_FRAME_LINES:
            return replace(settings, frame_lines=lines)
    return settings


def global_id(strip, label):
    return (strip << 8) | label


@dataclass
class Record:
    area: int
    sumx: int
    sumy: int
    xmin: int
    xmax: int
    ymin: int
    ymax: int
    seed: int

    def add(self, other):
        self.area += other.area
        self.sumx += other.sumx
        self.sumy += other.sumy
        self.xmin = min(self.xmin, other.xmin)
        self.xmax = max(self.xmax, other.xmax)
        self.ymin = min(self.ymin, other.ymin)
        self.ymax = max(self.ymax, other.ymax)
        self.seed |= other.seed

    def key(self):
        return (self.area, self.xmin, self.xmax, self.ymin, self.ymax, self.sumx, self.sumy, self.seed)


class StripLabeler:
    """Labels one strip line by line, the way one PE does.

    Each run is handled at its first pixel and then at every upper run it meets, in column
    order. The allocator hands out labels upward from 1 and only ever takes back its newest one.
    The row written for the next line holds what the row buffer holds, including the zeros
    left in front of an unlabeled run that picked up a label late.
    """

    def __init__(self, strip):
        self.strip = strip
        self.next_label = 1
        self.records = {}
        self.parents = []
        self.merges = []
        self.unlabeled_runs = 0
        self.unlabeled_starts = 0
        self.adoptions = 0
        self.max_line_merges = 0

    def labels_used(self):
        return self.next_label - 1

    def label_line(self, line, foreground, seed, previous):
        row = [0] * STRIP_WIDTH
        merges_before = len(self.merges)
        column = 0
        while column < STRIP_WIDTH:
            if not foreground[column]:
                column += 1
                continue
            end = column
            while end + 1 < STRIP_WIDTH and foreground[end + 1]:
                end += 1
            self.label_run(line, column, end, seed, previous, row)
            column = end + 1
        self.max_line_merges = max(self.max_line_merges, len(self.merges) - merges_before)
        return row

    def label_run(self, line, start, end, seed, previous, row):
        """Choose the label of one run, record its merges and write its row and record update.

        The first pixel takes the first labeled neighbor among up-left, up and up-right, else
        a new label, else none. Any other upper run is met at the first pixel that has it as
        up-right neighbor, and it either gives the run its label or raises a merge.
        """
        def upper(column):
            if 0 <= column < STRIP_WIDTH:
                return previous[column]
            return 0

        up_left = upper(start - 1)
        up = upper(start)
        up_right = upper(start + 1)

        met = []
        anchor = 0
        parent = 0
        written_from = start
        if up_left or up or up_right:
            label = up_left or up or up_right
            kind = "upper"
            anchor = label
            if up_left and not up and up_right and up_right != up_left:
                met.append((start, up_right))
        elif self.next_label < LABEL_LIMIT:
            label = self.next_label
            self.next_label += 1
            kind = "new"
        else:
            label = 0
            kind = "unlabeled"
            self.unlabeled_starts += 1

        for column in range(start + 1, end + 1):
            if upper(column + 1) and not upper(column):
                met.append((column, upper(column + 1)))

        for column, other in met:
            if anchor == 0 and kind == "new":
                if column - start < ROW_BUFFER_DELAY:
                    assert label == self.next_label - 1
                    self.next_label -= 1
                    label = other
                    kind = "adopted"
                    self.adoptions += 1
                else:
                    parent = global_id(self.strip, other)
                anchor = other
            elif anchor == 0:
                # Entries more than seven columns behind are already in the row buffer as zero.
                label = other
                kind = "rescued"
                anchor = other
                written_from = max(start, column - (ROW_BUFFER_DELAY - 1))
            elif other != anchor:
                self.merges.append((global_id(self.strip, anchor), global_id(self.strip, other)))

        if label == 0:
            self.unlabeled_runs += 1
            return

        for column in range(written_from, end + 1):
            row[column] = label

        area = end - start + 1
        update = Record(
            area=area,
            sumx=(start + end) * area // 2,
            sumy=line * area,
            xmin=start,
            xmax=end,
            ymin=line,
            ymax=line,
            seed=int(any(seed[start:end + 1])),
        )
        if kind == "new":
            self.records[label] = update
            if parent:
                self.parents.append((global_id(self.strip, label), parent))
        else:
            self.records[label].add(update)


@dataclass
class FrameResult:
    number: int
    settings: Settings
    lines: int
    early_end: int
    short_lines: int
    long_lines: int
    discarded_beats: int
    labels_used: list
    unlabeled_runs: int
    roots: dict
    regions: list
    dropped: int
    exhausted: bool
    merge_counts: list
    boundary_merges: int
    max_line_merges: list
    adoptions: list
    first_beat: int
    end_beat: int
    image: list = field(repr=False, default_factory=list)

    def summary_beats(self):
        beat0 = (self.number & 0xFFFF)
        beat0 |= self.lines << 16
        beat0 |= len(self.regions) << 27
        beat0 |= self.dropped << 38
        beat0 |= sum(self.labels_used) << 49
        beat0 |= self.early_end << 60
        beat1 = min(self.unlabeled_runs, 0xFFFF)
        beat1 |= self.short_lines << 16
        beat1 |= self.long_lines << 27
        beat1 |= min(self.discarded_beats, 0xFFFF) << 38
        return [Beat(1, 0, beat0), Beat(1, 1, beat1)]

    def beats(self):
        result = []
        for record in self.regions:
            result.extend(region_beats(record))
        result.extend(self.summary_beats())
        return result


def region_beats(record):
    assert record.area < 1 << 22 and record.sumx < 1 << 31 and record.sumy < 1 << 30
    beat0 = record.area | record.xmin << 22 | record.xmax << 33 | record.ymin << 44 | record.ymax << 54
    beat1 = record.sumx | record.sumy << 31 | record.seed << 61
    return [Beat(0, 0, beat0), Beat(0, 1, beat1)]


class Frame:
    """One frame from its first beat to its fold: four strip labelers and the boundary joins."""

    def __init__(self, number, settings, discarded_beats, first_beat, keep_image=False):
        self.number = number
        self.settings = settings
        self.discarded_beats = discarded_beats
        self.first_beat = first_beat
        self.labelers = [StripLabeler(strip) for strip in range(STRIPS)]
        self.previous_rows = None
        self.boundary_merges = []
        self.lines = 0
        self.short_lines = 0
        self.long_lines = 0
        self.keep_image = keep_image
        self.image = []

    def add_line(self, foreground, seed):
        if self.keep_image:
            self.image.append((bytes(foreground), bytes(seed)))
        line = self.lines
        rows = []
        for strip, labeler in enumerate(self.labelers):
            low = strip * STRIP_WIDTH
            high = low + STRIP_WIDTH
            previous = self.previous_rows[strip] if self.previous_rows else [0] * STRIP_WIDTH
            rows.append(labeler.label_line(line, foreground[low:high], seed[low:high], previous))

        for strip in range(STRIPS - 1):
            left_now = rows[strip][LAST_COLUMN]
            right_now = rows[strip + 1][0]
            left_before = self.previous_rows[strip][LAST_COLUMN] if self.previous_rows else 0
            right_before = self.previous_rows[strip + 1][0] if self.previous_rows else 0
            linked = (left_now and right_now) or (left_now and right_before) or (left_before and right_now)
            if linked:
                left = global_id(strip, left_now or left_before)
                right = global_id(strip + 1, right_now or right_before)
                self.boundary_merges.append((left, right))

        self.previous_rows = rows
        self.lines += 1

    def finish(self, early_end, end_beat):
        """Fold every label into its root and pick the roots to report.

        Roots are joined larger id under smaller, so every root ends as the smallest global
        id of its region. Records are moved to frame-wide x before they are added up.
        """
        parent = {}
        for strip, labeler in enumerate(self.labelers):
            for label in range(1, labeler.next_label):
                parent[global_id(strip, label)] = global_id(strip, label)

        def find(node):
            while parent[node] != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        joins = list(self.boundary_merges)
        for labeler in self.labelers:
            joins.extend(labeler.parents)
            joins.extend(labeler.merges)
        for first, second in joins:
            first_root = find(first)
            second_root = find(second)
            if first_root != second_root:
                parent[max(first_root, second_root)] = min(first_root, second_root)

        roots = {}
        for node in sorted(parent):
            strip = node >> 8
            local = self.labelers[strip].records[node & 0xFF]
            offset = strip * STRIP_WIDTH
            folded = replace(local, sumx=local.sumx + offset * local.area,
                             xmin=local.xmin + offset, xmax=local.xmax + offset)
            root = find(node)
            if root in roots:
                roots[root].add(folded)
            else:
                roots[root] = folded

        regions = []
        for root in sorted(roots):
            record = roots[root]
            if record.seed and record.area >= self.settings.min_area:
                regions.append(record)

        return FrameResult(
            number=self.number & 0xFFFF,
            settings=self.settings,
            lines=self.lines,
            early_end=int(early_end),
            short_lines=self.short_lines,
            long_lines=self.long_lines,
            discarded_beats=self.discarded_beats,
            labels_used=[labeler.labels_used() for labeler in self.labelers],
            unlabeled_runs=sum(labeler.unlabeled_runs for labeler in self.labelers),
            roots=roots,
            regions=regions,
            dropped=len(roots) - len(regions),
            exhausted=any(labeler.unlabeled_starts for labeler in self.labelers),
            merge_counts=[len(labeler.merges) for labeler in self.labelers],
            boundary_merges=len(self.boundary_merges),
            max_line_merges=[labeler.max_line_merges for labeler in self.labelers],
            adoptions=[labeler.adoptions for labeler in self.labelers],
            first_beat=self.first_beat,
            end_beat=end_beat,
            image=self.image,
        )


@dataclass
class StreamResult:
    frames: list
    unfinished_frame: bool
    trailing_discarded: int

    def beats(self):
        result = []
        for frame in self.frames:
            result.extend(frame.beats())
        return result


def run_stream(beats, writes=(), settings=None, keep_image=False):
    """Run the line and frame sequencer over a beat stream and label every frame it finds.

    A write (index, address, value) is in force from beat index onward. A frame takes its
    settings at its first beat. A frame still open when the stream ends gives no output.
    """
    settings = settings or Settings()
    pending_writes = sorted(writes, key=lambda write: write[0])
    write_position = 0

    frames = []
    frame = None
    frame_count = 0
    discarded = 0
    dropping = False
    column = 0
    foreground = seed = None

    def new_line():
        return bytearray(LINE_WIDTH), bytearray(LINE_WIDTH)

    def end_frame(early_end):
        nonlocal frame, frame_count
        frames.append(frame.finish(early_end, index))
        frame = None
        frame_count += 1

    def end_line():
        nonlocal column, foreground, seed
        frame.add_line(foreground, seed)
        column = 0
        foreground, seed = new_line()
        if frame.lines == frame.settings.frame_lines:
            end_frame(False)
            return True
        return False

    index = 0
    while index < len(beats):
        while write_position < len(pending_writes) and pending_writes[write_position][0] <= index:
            _, address, value = pending_writes[write_position]
            settings = write_register(settings, address, value)
            write_position += 1
        beat = beats[index]

        if frame is None:
            if not beat.user:
                discarded += 1
                index += 1
                continue
            frame = Frame(frame_count, settings, discarded, index, keep_image)
            discarded = 0
            dropping = False
            column = 0
            foreground, seed = new_line()
        elif beat.user:
            # The TUSER beat stays at the head and starts the next frame.
            if column > 0:
                frame.short_lines += 1
                frame.add_line(foreground, seed)
            end_frame(True)
            continue
        elif dropping:
            if beat.last:
                dropping = False
            index += 1
            continue

        frame_settings = frame.settings
        for strip in range(STRIPS):
            pixel = (beat.data >> (8 * strip)) & 0xFF
            if pixel >= frame_settings.grow:
                position = strip * STRIP_WIDTH + column
                foreground[position] = 1
                seed[position] = int(pixel >= frame_settings.seed)
        index += 1

        if column < LAST_COLUMN:
            if beat.last:
                frame.short_lines += 1
                end_line()
            else:
                column += 1
            continue

        long_line = not beat.last
        if not end_line() and long_line:
            frame.long_lines += 1
            dropping = True

    return StreamResult(frames, frame is not None, discarded)


def flood_regions(image):
    """Regions of a frame by a plain 8-connected flood fill, as sorted record keys."""
    lines = len(image)
    seen = [bytearray(LINE_WIDTH) for _ in range(lines)]
    keys = []
    for y in range(lines):
        for x in range(LINE_WIDTH):
            if not image[y][0][x] or seen[y][x]:
                continue
            record = Record(0, 0, 0, x, x, y, y, 0)
            seen[y][x] = 1
            stack = [(x, y)]
            while stack:
                px, py = stack.pop()
                record.add(Record(1, px, py, px, px, py, py, image[py][1][px]))
                for ny in (py - 1, py, py + 1):
                    if not 0 <= ny < lines:
                        continue
                    for nx in (px - 1, px, px + 1):
                        if 0 <= nx < LINE_WIDTH and image[ny][0][nx] and not seen[ny][nx]:
                            seen[ny][nx] = 1
                            stack.append((nx, ny))
            keys.append(record.key())
    return sorted(keys)


# Stimulus and case files

def pack_beat(pixels, column):
    data = 0
    for strip in range(STRIPS):
        data |= (pixels[strip * STRIP_WIDTH + column] & 0xFF) << (8 * strip)
    return data


def line_beats(pixels, first=False):
    """The 512 beats of one well-formed line of 2048 pixel values."""
    beats = []
    for column in range(STRIP_WIDTH):
        user = int(first and column == 0)
        beats.append(Beat(user, int(column == LAST_COLUMN), pack_beat(pixels, column)))
    return beats


def frame_beats(lines):
    beats = []
    for number, pixels in enumerate(lines):
        beats.extend(line_beats(pixels, number == 0))
    return beats


def read_cfg(path):
    """Initial writes as (address, value) and mid-stream writes as (stream line, address, value)."""
    initial = []
    middle = []
    for text in Path(path).read_text().splitlines():
        fields = text.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "MID":
            middle.append((int(fields[1]), int(fields[2], 16), int(fields[3], 16)))
        else:
            initial.append((int(fields[0], 16), int(fields[1], 16)))
    return initial, middle


def read_in(path):
    beats = []
    for text in Path(path).read_text().splitlines():
        fields = text.split()
        if not fields or fields[0].startswith("#") or fields[0] == "GAP":
            continue
        beats.append(Beat(int(fields[0], 16), int(fields[1], 16), int(fields[2], 16)))
    return beats


def line_starts(beats):
    """Beat index at which each stream line begins, counting lines by TLAST beats."""
    starts = [0]
    for index, beat in enumerate(beats):
        if beat.last:
            starts.append(index + 1)
    return starts


def run_case(stem, keep_image=False):
    initial, middle = read_cfg(f"{stem}.cfg")
    beats = read_in(f"{stem}.in")
    settings = Settings()
    for address, value in initial:
        settings = write_register(settings, address, value)
    starts = line_starts(beats)
    writes = [(starts[line], address, value) for line, address, value in middle]
    return run_stream(beats, writes, settings, keep_image)


def format_beat(beat):
    return f"{beat.user:x} {beat.last:x} {beat.data:016x}"


def main(arguments):
    if len(arguments) != 1:
        print("usage: ccl_model.py tests/cases/NAME", file=sys.stderr)
        return 2
    result = run_case(arguments[0])
    for beat in result.beats():
        print(format_beat(beat))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
