#!/usr/bin/env python3
import argparse
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dgs_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
REGISTER_LINES = 32

SHAPE_CONFIG = model.Config(width=512, height=64, gain_short=4096, gain_long=256, clip_level=4000,
                            dark_level=64, score_weights=0x1010, thresholds=(256,) * 16)
SCENE_CONFIG = model.Config(width=512, height=64, gain_short=4096, gain_long=256, clip_level=4000,
                            dark_level=64, score_weights=0x0810,
                            thresholds=tuple(256 + 48 * band for band in range(16)))


def sized(config, width, height, **changes):
    values = dict(config.__dict__)
    values.update(width=width, height=height, **changes)
    return model.Config(**values)


# QUAD RECIPES
# Each kind is one quad (short, medium, long x Gr, R, B, Gb) for gains 4x and
# 1/4 and clip level 4000. The bits each kind must give are checked against
# the model's mask when a grid is built.

KINDS = {
    #          short                 medium                 long
    "bg":    ([200, 180, 150, 200], [800, 720, 600, 800],  [3200, 2880, 2400, 3200]),
    "plain": ([200, 200, 200, 200], [800, 800, 800, 800],  [1600, 1600, 1600, 1600]),
    "mclip": ([1024, 225, 225, 225], [4095, 900, 900, 900], [3240, 3240, 3240, 3240]),
    "sdark": ([50, 50, 50, 50],     [200, 200, 200, 200],  [1600, 1600, 1600, 1600]),
    "lclip": ([137, 137, 137, 137], [1100, 1100, 1100, 1100], [4095, 4095, 4095, 4095]),
    "ldark": ([200, 200, 200, 200], [800, 800, 800, 800],  [40, 40, 40, 40]),
    "mdark": ([100, 100, 100, 100], [40, 40, 40, 40],      [160, 160, 160, 160]),
    "sclip": ([4095, 225, 225, 225], [900, 900, 900, 900], [3600, 3600, 3600, 3600]),
    "mclip_ldark": ([1024, 225, 225, 225], [4095, 900, 900, 900], [40, 40, 40, 40]),
    "sdark_ldark": ([50, 50, 50, 50], [200, 200, 200, 200], [40, 40, 40, 40]),
}
KIND_NAMES = list(KINDS)
KIND_BITS = {
    # flag, clipped s m l, dark s m l
    "bg": (0, 0, 0, 0, 0, 0, 0),
    "plain": (1, 0, 0, 0, 0, 0, 0),
    "mclip": (1, 0, 1, 0, 0, 0, 0),
    "sdark": (1, 0, 0, 0, 1, 0, 0),
    "lclip": (1, 0, 0, 1, 0, 0, 0),
    "ldark": (1, 0, 0, 0, 0, 0, 1),
    "mdark": (1, 0, 0, 0, 0, 1, 0),
    "sclip": (1, 1, 0, 0, 0, 0, 0),
    "mclip_ldark": (1, 0, 1, 0, 0, 0, 1),
    "sdark_ldark": (1, 0, 0, 0, 1, 0, 1),
}
KIND_RAW = np.asarray([KINDS[name] for name in KIND_NAMES], dtype=np.int64)


def kind_grid(height, width, fill="bg"):
    return np.full((height, width), KIND_NAMES.index(fill), dtype=np.int64)


def put(grid, y, x, kind):
    grid[y, x] = KIND_NAMES.index(kind)


def recipe_quads(grid, config, rng, jitter=8):
    """Pixels for a grid of kinds, with a small jitter that keeps every kind's bits."""
    raw = KIND_RAW[grid].copy()
    noise = rng.integers(-jitter, jitter + 1, size=raw.shape)
    keep = (raw >= 4000) | (raw <= 64)
    raw = np.where(keep, raw, raw + noise)
    raw = np.clip(raw, 0, 4095)
    flat = raw.reshape(-1, 3, 4)
    flag, clipped, dark = model.mask(flat, config)
    got = np.concatenate([flag[:, None], clipped, dark], axis=1).astype(np.int64)
    want = np.asarray([KIND_BITS[name] for name in KIND_NAMES], dtype=np.int64)[grid.reshape(-1)]
    bad = np.flatnonzero((got != want).any(axis=1))
    if len(bad):
        raise AssertionError("recipe bits differ at %d quads, first kind %s" %
                             (len(bad), KIND_NAMES[grid.reshape(-1)[bad[0]]]))
    return raw.astype(np.uint16)


# SCENES

def scene_quads(config, rng, frame_index=0, blobs=4, dark_patch=True, highlights=2, motion=1.0,
                edge_blob=False, scale=1.0):
    """Pixels of a smooth scene with moving blobs, highlights and a dark patch."""
    height, width = config.height, config.width
    yy, xx = np.mgrid[0:height, 0:width].astype(np.float64)
    scene_rng = np.random.default_rng(1000 + width * 7 + height)

    base = (500 + 250 * np.sin(xx / width * 2.4 + 0.6) * np.cos(yy / height * 1.7)
            + 180 * (xx / width) + 60 * np.sin((xx + 2 * yy) / 37.0))

    if dark_patch:
        cx, cy = scene_rng.uniform(0.15, 0.35) * width, scene_rng.uniform(0.5, 0.8) * height
        inside = ((xx - cx) / (0.12 * width)) ** 2 + ((yy - cy) / (0.35 * height)) ** 2
        base = base * np.where(inside < 1, 0.04, 1.0)

    for _ in range(highlights):
        cx, cy = scene_rng.uniform(0.55, 0.95) * width, scene_rng.uniform(0.1, 0.9) * height
        radius = scene_rng.uniform(6, 14) * scale
        distance = np.hypot(xx - cx, yy - cy)
        base = base + 9000 * np.clip(1.2 - distance / radius, 0, 1)

    exposures = []
    blob_specs = []
    for b in range(blobs):
        cx = scene_rng.uniform(0.1, 0.9) * width
        cy = scene_rng.uniform(0.2, 0.8) * height
        vx = scene_rng.uniform(-12, 12) * motion * scale
        vy = scene_rng.uniform(-4, 4) * motion * scale
        radius = scene_rng.uniform(10, 28) * scale
        level = (25.0, 80.0, 1800.0, 3000.0, 6000.0)[b % 5]
        blob_specs.append((cx, cy, vx, vy, radius, level))
    if edge_blob:
        blob_specs.append((width - 12, height - 10, 4.0 * motion, 1.5 * motion, 10.0, 2200.0))

    for exposure_time in (0.0, 1.0, 2.0):
        radiance = base.copy()
        for cx, cy, vx, vy, radius, level in blob_specs:
            t = exposure_time + 3.0 * frame_index
            distance = np.hypot(xx - (cx + vx * t), yy - (cy + vy * t))
            cover = np.clip(radius - distance, 0, 1)
            radiance = radiance * (1 - cover) + level * cover
        exposures.append(radiance)

    ratio = (1024.0 / config.gain_short, 1.0, 1024.0 / config.gain_long)
    channel = np.tile(np.array([[1.0, 0.62], [0.55, 1.0]]), (height // 2, width // 2))
    planes = []
    for radiance, scale in zip(exposures, ratio):
        signal = radiance * channel * scale
        noisy = signal + rng.normal(0, 1.0, signal.shape) * np.sqrt(0.25 * signal + 4)
        planes.append(np.clip(np.rint(noisy), 0, 4095).astype(np.int64))

    quads = np.zeros((height // 2, width // 2, 3, 4), dtype=np.uint16)
    for e, plane in enumerate(planes):
        quads[:, :, e, 0] = plane[0::2, 0::2]
        quads[:, :, e, 1] = plane[0::2, 1::2]
        quads[:, :, e, 2] = plane[1::2, 0::2]
        quads[:, :, e, 3] = plane[1::2, 1::2]
    return quads


# STREAMS

def pass_stream(grid, pass_bit):
    hq, wq = grid.shape[:2]
    count = hq * wq
    raw = grid.reshape(count, 3, 4)
    sof = np.zeros(count, dtype=bool)
    sof[0] = True
    eol = np.zeros(count, dtype=bool)
    eol[wq - 1::wq] = True
    return [raw, np.full(count, bool(pass_bit)), sof, eol]


def stray_quads(count, rng):
    raw = rng.integers(0, 4096, size=(count, 3, 4)).astype(np.uint16)
    return [raw, np.zeros(count, bool), np.zeros(count, bool), np.zeros(count, bool)]


def concat(*parts):
    return [np.concatenate([p[i] for p in parts]) for i in range(4)]


def cut(part, first, last):
    return [array[first:last] for array in part]


def committed_set(config):
    """The set that a commit leaves in the pixel domain: None for a width or height outside its range or odd."""
    try:
        config.check()
    except ValueError:
        return None
    return config


def status_mask(stream, frame):
    """The model's mask, with NUMBERS also left out when pass one ends early, because the status then goes out
    whether or not every number request has been served."""
    mask = frame.status_mask()
    if not stream.pass_bit[frame.start] and model.walk_pass(stream, frame.start, frame.config).early_sof:
        mask &= ~(0xFFFFFFFF << 32)
    return mask


class Case:
    def __init__(self, name, labels=None):
        self.name = name
        self.labels = labels       # None takes LABELS from the command line
        self.frames = []           # (config, [raw, pass, sof, eol])
        self.overflowing = set()

    def add(self, config, quads, engine_overflow=False):
        if engine_overflow:
            self.overflowing.add(len(self.frames))
        self.frames.append((config, quads))

    def add_two_pass(self, config, grid, engine_overflow=False):
        self.add(config, concat(pass_stream(grid, 0), pass_stream(grid, 1)), engine_overflow)

    def build(self):
        parts = [quads for _, quads in self.frames]
        raw, pass_bit, sof, eol = concat(*parts)
        starts = np.cumsum([0] + [len(p[0]) for p in parts])
        commits = [(int(starts[i]), committed_set(config)) for i, (config, _) in enumerate(self.frames)]
        stream = model.Stream(raw, pass_bit, sof, eol, commits)
        overflow = [int(starts[i]) for i in sorted(self.overflowing)]
        labels = self.labels if self.labels is not None else model.LABELS_DEFAULT
        result = model.run(stream, labels=labels, engine_overflow=overflow)
        if result.unfinished is not None:
            raise AssertionError("%s: a frame is left unfinished" % self.name)
        if len(result.frames) != len(self.frames):
            raise AssertionError("%s: %d frames end, %d sent" % (self.name, len(result.frames), len(self.frames)))
        for i, frame in enumerate(result.frames):
            if not starts[i] <= frame.start < starts[i + 1]:
                raise AssertionError("%s: frame %d starts outside its quads" % (self.name, i))
        return stream, starts, result

    def write(self, folder):
        stream, starts, result = self.build()
        os.makedirs(folder, exist_ok=True)

        with open(os.path.join(folder, "in.hex"), "wb") as f:
            f.write(model.input_hex(stream.raw, stream.pass_bit, stream.sof, stream.eol))
        with open(os.path.join(folder, "out.hex"), "wb") as f:
            f.write(model.output_hex(result.out_data, result.out_sof, result.out_eol))

        outputs = np.searchsorted(result.out_index, starts)
        with open(os.path.join(folder, "frames.hex"), "w") as f:
            for i in range(len(self.frames)):
                f.write("%08x%08x\n" % (starts[i + 1] - starts[i], outputs[i + 1] - outputs[i]))

        with open(os.path.join(folder, "regs.hex"), "w") as f:
            previous = model.Config()
            for i, (config, _) in enumerate(self.frames):
                now = config.registers()
                before = previous.registers()
                writes = [(model.REGISTER_ADDRESS[name], value) for name, value in now.items()
                          if i == 0 or before[name] != value]
                lines = ["%02x%08x" % write for write in writes]
                lines += ["ff00000000"] * (REGISTER_LINES - len(lines))
                f.write("\n".join(lines) + "\n")
                previous = config

        with open(os.path.join(folder, "status.hex"), "w") as f:
            for frame in result.frames:
                f.write("%032x\n" % frame.status_line())
        with open(os.path.join(folder, "mask.hex"), "w") as f:
            for frame in result.frames:
                f.write("%032x\n" % status_mask(stream, frame))

        size = sum(os.path.getsize(os.path.join(folder, n)) for n in os.listdir(folder))
        lines = []
        for i, frame in enumerate(result.frames):
            config = frame.config
            lines.append("  frame %d: %dx%d in %d out %d causes %s fallback %d sideband %d regions %d numbers %d "
                         "peak %d busiest row %d" % (
                             i, config.width, config.height, starts[i + 1] - starts[i], outputs[i + 1] - outputs[i],
                             format(frame.causes, "07b")[::-1], frame.fell_back, frame.sideband, frame.regions,
                             frame.numbers, frame.peak_labels, frame.busiest_row))
        print("%s: %d input quads, %d output quads, %.2f MB" % (
            self.name, len(stream.sof), len(result.out_index), size / 1e6))
        print("\n".join(lines))
        return result


# WORKLOAD

def case_workload():
    case = Case("workload")
    config = sized(SCENE_CONFIG, 512, 80)
    for frame in range(3):
        rng = np.random.default_rng(10 + frame)
        case.add_two_pass(config, scene_quads(config, rng, frame_index=frame, blobs=5))
    return case


# SHAPES

def striped(grid, ys, xs, kinds, rng):
    """Fills the cells (ys, xs) with kinds drawn in the given proportions."""
    names, weights = zip(*kinds)
    picks = rng.choice(len(names), size=len(ys), p=np.asarray(weights) / sum(weights))
    for y, x, pick in zip(ys, xs, picks):
        put(grid, y, x, names[pick])


def cells(rows, columns):
    ys, xs = np.meshgrid(list(rows), list(columns), indexing="ij")
    return ys.ravel(), xs.ravel()


def shapes_stripes_and_comb(rng):
    """Stripes C, B, A joined A into B and B into C in row 5, and a comb of 64 bars."""
    grid = kind_grid(32, 512)

    # stripe C from row 0, B from row 1, A from row 2, joined by row 5
    striped(grid, *cells(range(0, 32), range(80, 86)), [("lclip", 6), ("plain", 4)], rng)
    striped(grid, *cells(range(1, 32), range(50, 56)), [("mclip", 7), ("plain", 3)], rng)
    striped(grid, *cells(range(2, 32), range(20, 26)), [("sdark", 5), ("ldark", 5)], rng)
    striped(grid, *cells([5], range(20, 86)), [("plain", 1)], rng)

    # separate stripe C' keeps its own source to show the merged one differs
    striped(grid, *cells(range(0, 32), range(100, 106)), [("lclip", 6), ("plain", 4)], rng)

    # comb of 64 one-quad bars, joined by row 20, with teeth below the join too
    comb_columns = range(124, 124 + 128, 2)
    for x in comb_columns:
        striped(grid, *cells(range(0, 32), [x]), [("mclip", 2), ("plain", 5), ("sdark", 3)], rng)
    striped(grid, *cells([20], range(124, 124 + 127)), [("lclip", 1)], rng)
    return grid


def shapes_stairs_and_reuse(rng):
    """Staircases, diagonal-only contacts and many short-lived regions."""
    grid = kind_grid(32, 256)

    # staircase descending to the left: every step is a new region merged into the one above
    for step in range(14):
        y = 1 + step
        x = 60 - 3 * step
        striped(grid, *cells([y], range(x, x + 3)), [("mclip", 1), ("plain", 1)], rng)

    # staircase descending to the right: every step joins through up-left
    for step in range(14):
        y = 17 + step
        x = 4 + 3 * step
        striped(grid, *cells([y], range(x, x + 3)), [("sdark", 1), ("plain", 2)], rng)

    # single-quad diagonal, anti-diagonal and a cross
    for i in range(10):
        put(grid, 2 + i, 70 + i, "lclip")
        put(grid, 2 + i, 92 - i, "ldark")
    for i in range(9):
        put(grid, 18 + i, 70 + i, "plain")
        put(grid, 18 + i, 78 - i, "mdark")

    # two bars joined only through an up-right corner at row 24
    for y in range(14, 31):
        put(grid, y, 84, "sclip")
    for y in range(14, 24):
        put(grid, y, 86, "mclip")
    put(grid, 24, 85, "plain")

    # short-lived regions over the right part: bands of blobs every third row,
    # some of them pairs that merge at the bottom of a V
    for band, y in enumerate(range(0, 31, 3)):
        offset = band % 2
        for x in range(110 + offset, 250, 4):
            if (x // 4 + band) % 5 == 0 and y + 1 < 32:
                put(grid, y, x, "plain")
                put(grid, y, x + 2, "mclip")
                put(grid, y + 1, x + 1, "sdark")
            else:
                put(grid, y, x, ("plain", "lclip", "ldark")[(x + band) % 3])
    return grid


def shapes_joined_specks(rng):
    """Rows of 128 specks joined by a full row and closed by an empty row, eight times over."""
    grid = kind_grid(32, 256)
    for first in range(0, 32, 4):
        striped(grid, *cells([first], range(0, 256, 2)), [("mclip", 2), ("plain", 3), ("sdark", 2), ("lclip", 1)], rng)
        striped(grid, *cells([first + 1], range(0, 256)), [("plain", 3), ("ldark", 1), ("mclip", 1)], rng)
    return grid


def shapes_label_reuse_after_merge(rng):
    """A merge's survivor label freed and taken again before the next merge, which has it as loser.

    A (1, 0) and B (3, 0) meet at (2, 1): B keeps its label and takes A's number. Both labels are free
    again by row 4, where two specks take the two labels held ready, so that R (3, 5) takes A's label
    and L (1, 6) the one B had. At (2, 7) L merges into R, with no merge in between, so L's entry must
    read as the new region's (no number), not B's. R and L start in tile (0, 0), whose first labeled
    quad was A, so neither has a number."""
    grid = kind_grid(32, 256)
    put(grid, 0, 1, "plain")
    put(grid, 0, 3, "mclip")
    for x in (1, 2, 3):
        put(grid, 1, x, "mclip")
    put(grid, 4, 10, "plain")
    put(grid, 4, 12, "plain")
    put(grid, 5, 3, "lclip")
    put(grid, 6, 3, "lclip")
    put(grid, 6, 1, "sdark")
    for x in (1, 2, 3):
        put(grid, 7, x, "sdark")
    return grid


def shapes_merge_after_requests(rng):
    """Two merges in a row that share a label, with five numbers given out between them.

    The arch L (legs at columns 65 and 233, top in row 20) and the bars P (column 63) and Q (column
    235) start below row 0's specks, one in each tile column, so none of them has a number in tile
    row 0. In row 32, the first of tile row 1, P merges into L at (64, 32), which then requests L's
    first number; four specks in tile columns 3 to 6 take four more; and at (234, 32) L merges into Q,
    which must take L's number."""
    grid = kind_grid(64, 256)
    for column in range(8):
        put(grid, 0, 32 * column + 1, "plain")
    for y in range(20, 32):
        put(grid, y, 65, "mclip")
        put(grid, y, 233, "mclip")
    striped(grid, *cells([20], range(65, 234)), [("mclip", 1)], rng)
    for y in range(25, 33):
        put(grid, y, 63, "sdark")
    for y in range(25, 32):
        put(grid, y, 235, "lclip")
    put(grid, 32, 34, "plain")
    put(grid, 32, 64, "mclip")
    for x in (112, 144, 176, 208):
        put(grid, 32, x, "ldark")
    put(grid, 32, 234, "lclip")
    return grid


def case_shapes():
    case = Case("shapes")
    rng = np.random.default_rng(20)
    # the comb frame is 1,024 pixels wide, so its 63 merges in one row have
    # 512 cycles a row; the joined specks have 127 merges in a row of 256 quads,
    # the narrowest frame, where queued merges meet the next row end soonest
    for build, width in ((shapes_stripes_and_comb, 1024), (shapes_stairs_and_reuse, 512),
                         (shapes_joined_specks, 512)):
        config = sized(SHAPE_CONFIG, width, 64)
        grid = build(rng)
        case.add_two_pass(config, recipe_quads(grid, config, rng))
    # merges that share a label with the merge before them
    for build in (shapes_label_reuse_after_merge, shapes_merge_after_requests):
        grid = build(rng)
        config = sized(SHAPE_CONFIG, 512, 2 * grid.shape[0])
        case.add_two_pass(config, recipe_quads(grid, config, rng))
    return case


# CREATION NUMBERS

SOURCE_KINDS = {
    "short": [("mclip", 1)],
    "medium": [("plain", 3), ("lclip", 1)],
    "long": [("mclip", 1), ("sdark", 1)],
}


def blob(grid, rows, columns, source, rng):
    """A region of the given source; "long" needs two quads or more."""
    ys, xs = cells(rows, columns)
    if source == "long":
        put(grid, ys[0], xs[0], "mclip")
        put(grid, ys[-1], xs[-1], "sdark")
        striped(grid, ys[1:-1], xs[1:-1], [("plain", 1)], rng)
    else:
        striped(grid, ys, xs, SOURCE_KINDS[source], rng)


def numbers_label_overflow(rng):
    """256 bars kept open from row 0, so the new region after LABELS - 3 live ones has no label."""
    grid = kind_grid(32, 512)
    for x in range(0, 512, 2):
        for y in range(32):
            put(grid, y, x, ("plain", "mclip", "lclip")[(x // 2 + y) % 3])
    return grid


def numbers_specks(rows):
    """32 isolated specks in every row, each live for three rows, so at most 96 labels are live."""
    grid = kind_grid(rows, 256)
    for y in range(rows):
        for x in range(4 * (y % 2), 256, 8):
            put(grid, y, x, ("plain", "sdark", "mclip", "lclip")[(x // 8 + y) % 4])
    return grid


def numbers_every_tile(rng, tile_rows, tile_columns):
    """A region of its own as the first flagged quad of every tile, then a second region lower in
    the tile, both kept one quad clear of the tile's edges so that no region reaches two tiles."""
    grid = kind_grid(32 * tile_rows, 32 * tile_columns)
    sources = list(SOURCE_KINDS)
    for ty in range(tile_rows):
        for tx in range(tile_columns):
            y, x = 32 * ty, 32 * tx
            top = int(rng.integers(0, 14))
            height, width = int(rng.integers(1, 4)), int(rng.integers(2, 5))
            left = int(rng.integers(1, 31 - width))
            blob(grid, range(y + top, y + top + height), range(x + left, x + left + width),
                 sources[(tx + 2 * ty) % 3], rng)
            top2 = top + height + 1 + int(rng.integers(0, 12))
            height2, width2 = int(rng.integers(2, 31 - top2)) if top2 < 29 else 1, int(rng.integers(2, 20))
            left2 = int(rng.integers(1, 31 - width2))
            blob(grid, range(y + top2, min(y + top2 + height2, y + 31)), range(x + left2, x + left2 + width2),
                 sources[(tx + 2 * ty + 1) % 3], rng)
    return grid


def numbers_tile_starts(rng):
    """Number requests at tile row boundaries, in stream order with merges and closes.

    Tile row 0: specks Q1 (number 0), Q2 (none) and P (number 1) close at one row end. Row 32: a tile's
    first quad at a merge of two roots, with neither, one or both numbered. Row 64: row 62's specks
    close as the row starts, quad (3, 64) is tile (0, 2)'s first, and two bars enter tiles (5, 2)
    and (7, 2) from above, one numbered and one not. Row 96: stripes in columns 222, 224 and 226 are
    joined, two merges and two requests in four quads. Rows 127 and 159, the last rows of tile rows 3
    and 4: requests behind the closes of the specks two rows up.
    """
    grid = kind_grid(160, 256)

    # tile row 0: closes of numbered and numberless specks in one row
    blob(grid, [0], [2], "short", rng)
    blob(grid, [0], [6], "medium", rng)
    blob(grid, [0], [34], "short", rng)
    blob(grid, [0], [10], "medium", rng)
    blob(grid, [0], [38], "medium", rng)

    # row 32: neither root numbered (tile 1, whose first region is P), one (tile 3), both (tiles 4 and 5)
    for left, right, sources in ((40, 42, ("long", "short")), (100, 102, ("short", "medium")),
                                 (158, 160, ("medium", "short"))):
        blob(grid, range(27, 32), [left], sources[0], rng)
        blob(grid, range(28, 32), [right], sources[1], rng)
        put(grid, 32, left + 1, "plain")
        put(grid, 33, left + 2, "mclip")

    # row 64: closes of row 62's specks as tile (0, 2)'s first quad arrives
    for x in range(8, 150, 2):
        put(grid, 62, x, ("plain", "mclip", "lclip")[x % 3])
    put(grid, 64, 3, "mclip")
    put(grid, 65, 4, "plain")

    # bars into tile row 2: column 162 has no number above (tile (5, 1) starts with another
    # region), column 230 is tile (7, 1)'s first region
    blob(grid, range(50, 72), [162], "short", rng)
    blob(grid, range(56, 70), [230], "long", rng)

    # row 96: stripes joined across the boundary of tile columns 6 and 7
    blob(grid, range(80, 96), [222], "short", rng)
    blob(grid, range(82, 96), [224], "medium", rng)
    blob(grid, range(84, 96), [226], "long", rng)
    blob(grid, [96], range(222, 227), "medium", rng)

    # last rows of tile rows 3 and 4: requests early in the row, behind the closes of the specks
    for y in (127, 159):
        for x in range(64, 220, 2):
            put(grid, y - 2, x, ("mclip", "plain", "lclip", "sdark")[x % 4])
        blob(grid, [y], [2, 3], "long", rng)
        blob(grid, [y], [33], "short", rng)
    return grid


def numbers_scored_closes(rng):
    """30 numbered specks, the first regions of their tiles, and 60 numberless ones close at the end of row 30,
    so row 31, the last of tile row 0, starts with 90 closes of which a third are scored. Tiles (0, 0) and
    (0, 16) request numbers in row 31 behind them. Tile row 1 holds regions of other sources under them."""
    grid = kind_grid(64, 1024)
    for t in range(1, 32):
        if t == 16:
            continue
        blob(grid, [29], [32 * t + 2], ("short", "medium")[t % 2], rng)
        blob(grid, [29], [32 * t + 6], ("medium", "short")[t % 2], rng)
        blob(grid, [29], [32 * t + 10], ("medium", "short")[t % 2], rng)
    for x in (20, 532):
        blob(grid, [31], [x, x + 1], "long", rng)
        blob(grid, range(40, 44), range(x - 8, x + 8), "short", rng)
    return grid


def case_numbers():
    case = Case("numbers")
    rng = np.random.default_rng(30)

    config = sized(SHAPE_CONFIG, 1024, 64)
    case.add_two_pass(config, recipe_quads(numbers_label_overflow(rng), config, rng))

    config = sized(SHAPE_CONFIG, 512, 264)
    case.add_two_pass(config, recipe_quads(numbers_specks(132), config, rng, jitter=0))

    config = sized(SHAPE_CONFIG, 4096, 128)
    case.add_two_pass(config, recipe_quads(numbers_every_tile(rng, 2, 64), config, rng, jitter=0))

    config = sized(SHAPE_CONFIG, 512, 320)
    case.add_two_pass(config, recipe_quads(numbers_tile_starts(rng), config, rng))

    config = sized(SHAPE_CONFIG, 2048, 128)
    case.add_two_pass(config, recipe_quads(numbers_scored_closes(rng), config, rng))
    return case


# FRAMES

def case_frames():
    case = Case("frames")
    configs = [
        sized(SCENE_CONFIG, 512, 64),
        sized(SCENE_CONFIG, 520, 64, gain_short=8192, gain_long=512, clip_level=3800, dark_level=100,
              score_weights=0x2008),
        sized(SCENE_CONFIG, 600, 64, gain_short=2048, gain_long=128, clip_level=4095, dark_level=32,
              score_weights=0x0420, thresholds=tuple(180 + 30 * band for band in range(16))),
    ]
    for index, config in enumerate(configs):
        rng = np.random.default_rng(40 + index)
        case.add_two_pass(config, scene_quads(config, rng, frame_index=index, blobs=4))
    return case


# SMALL

def case_small():
    case = Case("small")
    for index, (width, height) in enumerate([(512, 64), (520, 66), (1000, 64)]):
        config = sized(SCENE_CONFIG, width, height)
        rng = np.random.default_rng(50 + index)
        case.add_two_pass(config, scene_quads(config, rng, frame_index=index, blobs=3, edge_blob=True))

    # tile rows that end in entry 1 and in entry 2 of a tile map word (10 and 11 tile columns)
    for index, (width, height) in enumerate([(616, 64), (680, 70)]):
        config = sized(SHAPE_CONFIG, width, height)
        rng = np.random.default_rng(55 + index)
        case.add_two_pass(config, recipe_quads(small_last_tiles(config.wq, config.hq, rng), config, rng))
    return case


def small_last_tiles(wq, hq, rng):
    """One region in each of the last three tiles of every tile row, each with its own source and coverage, the
    last one reaching the right edge, so every entry of the tile row's last tile map word is flagged."""
    grid = kind_grid(hq, wq)
    ntx, nty = -(-wq // 32), -(-hq // 32)
    sources = ("short", "medium", "long")
    for ty in range(nty):
        top, rows = 32 * ty, min(32, hq - 32 * ty)
        for k, tx in enumerate(range(ntx - 3, ntx)):
            left = 32 * tx
            right = wq if tx == ntx - 1 else left + 30
            height = max(1, min(rows - 2, (30, 11, 21)[(k + ty) % 3]))
            blob(grid, range(top + 1, top + 1 + height), range(left + 1, right), sources[(k + ty) % 3], rng)
    return grid


# ERRORS

def quiet_grid(rng, rows_with_blobs):
    """Background with a few small regions only in the given rows."""
    grid = kind_grid(32, 256)
    for y0 in rows_with_blobs:
        for x0 in range(10, 240, 40):
            striped(grid, *cells(range(y0, y0 + 3), range(x0, x0 + 4)),
                    [("plain", 3), ("mclip", 1), ("sdark", 1)], rng)
    return grid


def case_errors():
    case = Case("errors")
    rng = np.random.default_rng(60)
    config = SHAPE_CONFIG
    wq = config.wq

    # F0: stray quads in idle, then pass one with a missing eol in row 10 and
    # a short row 20; regions only in rows 0..4 and 27..31
    quads = quiet_grid(rng, [0, 27])
    one = pass_stream(recipe_quads(quads, config, rng), 0)
    one[3][10 * wq + wq - 1] = False
    row20 = 20 * wq
    keep = np.ones(len(one[0]), dtype=bool)
    keep[row20 + 100:row20 + wq] = False
    one = [array[keep] for array in one]
    one[3][row20 + 99] = True
    two = pass_stream(recipe_quads(quads, config, rng), 1)
    case.add(config, concat(stray_quads(3, rng), one, two))

    # F1: stray quads in waiting, and a short row 12 in pass two
    grid = recipe_quads(quiet_grid(rng, [2, 14, 25]), config, rng)
    two = pass_stream(grid, 1)
    row12 = 12 * wq
    keep = np.ones(len(two[0]), dtype=bool)
    keep[row12 + 151:row12 + wq] = False
    two = [array[keep] for array in two]
    two[3][row12 + 150] = True
    case.add(config, concat(pass_stream(grid, 0), stray_quads(4, rng), two))

    # F2: pass one cut by the next frame's sof in row 10, at the column before the last but one, where a
    # column count kept from the cut would end the next frame's first row after its second quad
    grid = recipe_quads(quiet_grid(rng, [1, 6]), config, rng)
    case.add(config, cut(pass_stream(grid, 0), 0, 10 * wq + wq - 2))

    # F3: new gains; pass two cut by the next frame's sof in row 15
    config3 = sized(config, 512, 64, gain_long=240, clip_level=3900)
    grid = recipe_quads(quiet_grid(rng, [3, 12, 20]), config3, rng)
    case.add(config3, concat(pass_stream(grid, 0), cut(pass_stream(grid, 1), 0, 15 * wq + 11)))

    # F4: new clip level; pass two never starts, the next pass one ends the frame
    config4 = sized(config, 512, 64, clip_level=4050)
    grid = recipe_quads(quiet_grid(rng, [5, 18]), config4, rng)
    case.add(config4, pass_stream(grid, 0))

    # F5: pass one cut by a pass-two sof after five rows
    grid = recipe_quads(quiet_grid(rng, [0]), config, rng)
    case.add(config, cut(pass_stream(grid, 0), 0, 5 * wq))

    # F6: pass two without pass one
    grid = scene_quads(config, rng, frame_index=1, blobs=3)
    case.add(config, pass_stream(grid, 1))

    # F7 to F9: an odd width makes the committed set invalid, so its frames run with every register's reset
    # value. Short, medium and long are equal in every pixel, which unity gains leave unflagged and the reset
    # gains flag. F7, a pass one of three rows, is cut by F8, a pass two alone of two rows, which F9 cuts in turn.
    invalid = sized(config, 513, 64, gain_short=1024, gain_long=1024, clip_level=1200, dark_level=500,
                    score_weights=0x0101, thresholds=(50,) * 16)
    reset_wq = model.Config().wq
    equal = np.random.default_rng(61).integers(1100, 2500, size=(3, reset_wq, 1, 4))
    equal = np.repeat(equal, 3, axis=2).astype(np.uint16)
    case.add(invalid, pass_stream(equal, 0))
    case.add(invalid, pass_stream(equal[:2], 1))

    # F9: a valid set again
    grid = recipe_quads(quiet_grid(rng, [4, 22]), config, rng)
    case.add(config, concat(pass_stream(grid, 0), pass_stream(grid, 1)))
    return case


# LIMITS

def threshold_quads(config, rng, long_side, count, margin=40):
    """Quads whose long or short sum lies within a few codes of the threshold, on either side.

    The other comparison is switched off: short is dark for the long side, and long is
    clipped for the short side. Half the quads come out flagged.
    """
    gain = config.gain_long if long_side else config.gain_short
    thresholds = np.asarray(config.thresholds, dtype=np.int64)
    quads = []
    while len(quads) < count:
        medium = rng.integers(250, 2600, size=4)
        sum_medium = int(medium.sum()) << 4
        limit = int(thresholds[int(medium.sum()) >> 10]) << 4
        target = sum_medium + int(rng.choice([-1, 1])) * (limit + int(rng.integers(-margin, margin + 1)))
        level = target / 4 * 64 / gain
        pixels = np.clip(rng.normal(level, level * 0.15, size=3), 1, 4094).astype(np.int64)
        rest = target - int(((pixels * gain) >> 6).sum())
        last = (rest << 6) // gain
        candidates = [last + step for step in range(-2, 3)]
        best = None
        for value in candidates:
            if not 0 < value < config.clip_level:
                continue
            total = int(((pixels * gain) >> 6).sum()) + ((value * gain) >> 6)
            if best is None or abs(total - target) < abs(best[1] - target):
                best = (value, total)
        if best is None:
            continue
        side = np.append(pixels, best[0])
        if long_side:
            short = rng.integers(0, config.dark_level, size=4)
            long = side
        else:
            short = side
            long = rng.integers(1000, 4096, size=4)
            long[rng.integers(0, 4)] = 4095
        quad = np.stack([short, medium, long])
        if (quad[1] >= config.clip_level).any() or (quad >= 4096).any():
            continue
        quads.append(quad)
    raw = np.asarray(quads, dtype=np.int64)
    short_n, medium_n, long_n = model.normalize(raw, config)
    sums = (long_n if long_side else short_n).sum(axis=1)
    band = raw[:, 1].sum(axis=1) >> 10
    edge = np.abs(sums - medium_n.sum(axis=1)) - (thresholds[band] << 4)
    if np.abs(edge).max() > margin + gain // 64 + 1:
        raise AssertionError("threshold quad %d codes from the threshold" % np.abs(edge).max())
    return raw.astype(np.uint16)


def limits_thresholds(config, rng):
    """Isolated specks on both sides of the threshold, so a sum off by one bit moves the region count."""
    hq, wq = config.hq, config.wq
    raw = np.zeros((hq, wq, 3, 4), dtype=np.uint16)
    raw[:, :, 0] = rng.integers(0, config.dark_level, size=(hq, wq, 4))
    raw[:, :, 1] = rng.integers(0, config.dark_level, size=(hq, wq, 4))
    raw[:, :, 2] = rng.integers(0, 4096, size=(hq, wq, 4))
    places = [(y, x) for y in range(hq) for x in range(4 * (y % 2), wq, 8)]
    longs = threshold_quads(config, rng, True, (len(places) + 1) // 2)
    shorts = threshold_quads(config, rng, False, len(places) // 2)
    for i, (y, x) in enumerate(places):
        raw[y, x] = longs[i // 2] if i % 2 == 0 else shorts[i // 2]
    return raw


def limits_label_waves(rng, bars=115):
    """Two waves of bars that each keep nearly every label live, the second after the first is freed."""
    grid = kind_grid(32, 256)
    kinds = [("plain", 3), ("mclip", 2), ("lclip", 2), ("sdark", 1)]
    for first in (0, 14):
        for i in range(bars):
            striped(grid, *cells(range(first, first + 3 + i % 4), [2 * i]), kinds, rng)
    return grid


def limits_creation_numbers(rng, per_row=56):
    """Specks on every second row, over 1,024 regions, so the right tiles of the lower tile row
    take their regions from creation numbers 1,024 and above."""
    grid = kind_grid(64, 256)
    names = ["mclip", "plain", "lclip", "mclip", "sdark", "mclip_ldark"]
    for y in range(0, 64, 2):
        for k in range(per_row):
            x = 4 * k + 2 * ((y // 2) % 2)
            if y >= 32 and x >= 128 and y < 42:
                continue
            put(grid, y, x, names[(k + y // 2) % len(names)])
    return grid


def limits_merge_lookups(rng):
    """Merges across a tile boundary, each followed 1 to 4 quads later by the tile's lookup of
    the survivor's creation number. The loser is older than the last four table writes, and
    it is the first region of the left tile, so that tile's source comes only through the link
    that the merge writes."""
    grid = kind_grid(32, 256)
    y = 4
    for pair in range(4):
        boundary = 32 * (2 * pair + 1)
        striped(grid, *cells(range(y - 3, y + 1), [boundary - 2]), [("mclip", 1), ("plain", 1)], rng)
        put(grid, y, boundary - 1, "lclip")
        striped(grid, *cells([y - 1], range(boundary, boundary + pair + 2)), [("mclip", 1)], rng)
        put(grid, y, boundary + pair, "mclip")
    return grid


def limits_loser_held(rng):
    """A merge whose loser holds number 0 and whose survivor has none, read while new specks keep the table
    reads paused every second cycle. Closes of 51 specks from row 18 keep the queue full as row 20 starts, so
    the loser and survivor reads of the merge at (25, 20) are split by the clear of a new label. The speck
    at (128, 18) takes number 4 with another source."""
    grid = kind_grid(32, 256)
    blob(grid, range(2, 21), [24], "short", rng)
    blob(grid, range(3, 20), [26], "medium", rng)
    put(grid, 20, 25, "mclip")
    for x in range(40, 142, 2):
        put(grid, 18, x, "plain")
    for x in list(range(0, 24, 2)) + list(range(28, 82, 2)):
        put(grid, 20, x, ("plain", "lclip", "sdark")[x % 3])
    return grid


def limits_label_112_numbered():
    """112 specks in row 0, one label each, the last of them (label 112) the first region of tile 7, so that the
    equivalence table keeps number 7 for label 112 after the frame."""
    grid = kind_grid(32, 256)
    for x in list(range(0, 222, 2)) + [224]:
        put(grid, 0, x, "plain")
    return grid


def limits_one_region_a_tile(rng):
    """One region in each of the eight tiles, numbers 0 to 7 in tile order, tile 7's short. Fewer than 112 labels
    are taken, so a label of the frame before that is never allocated here must stay out of every close."""
    grid = kind_grid(32, 256)
    for tx in range(8):
        blob(grid, range(4, 7), range(32 * tx + 8, 32 * tx + 12), ("medium", "long", "short")[tx % 3], rng)
    return grid


def limits_late_labels():
    """Label 83 on a short-dark bar and label 125 on a block P that loses a merge, both looked up from the row
    buffer in the rows after the merge. P's last two rows are medium-clipped, so P joined to the long-clipped bar
    Q (tile 7's region) is short. Bar 83 joined to them, or P's last rows left out, makes it long or medium.
    Row 2 ends with 125 labels taken, and new regions start at quads 0, 2 and 4 of row 3, so both prefetched
    labels are needed before the labels freed at that row end reach the prefetch."""
    grid = kind_grid(32, 256)
    for x in range(0, 224, 2):
        put(grid, 0, x, "plain")
    for x in range(30, 52, 2):
        put(grid, 2, x, "plain")
    for x in (0, 2, 4):
        put(grid, 3, x, "plain")
    for y in range(32):
        put(grid, y, 164, "sdark")
    for y in range(13):
        put(grid, y, 250, "lclip")
    for y in range(2, 13):
        for x in range(240, 249):
            put(grid, y, x, "mclip" if y > 10 else "plain")
    put(grid, 10, 249, "plain")
    return grid


def limits_merged_labels_freed():
    """124 specks joined by one row, so every label but two is merged away, then 125 bars open at once, the most
    that LABELS = 128 allows. A merged-away label that is never freed makes the last bar fall back (cause 0)."""
    grid = kind_grid(32, 256)
    for x in range(0, 248, 2):
        put(grid, 0, x, "mclip")
    for x in range(0, 248):
        put(grid, 1, x, "plain")
    for x in range(0, 250, 2):
        for y in range(6, 20):
            put(grid, y, x, ("plain", "lclip", "mclip")[(x // 2 + y) % 3])
    return grid


def limits_long_runs():
    """Two blocks whose row runs carry 100 medium-clipped and 100 short-dark quads, above 64, in one row each, and
    every other count in runs below 64. The source of each turns on the long run's count."""
    grid = kind_grid(32, 256)
    for left, long_kind, short_kind in ((10, "mclip", "sdark"), (140, "sdark", "mclip")):
        for y in range(4, 14):
            for x in range(left, left + 110):
                put(grid, y, x, "plain")
        for x in range(left, left + 100):
            put(grid, 4, x, long_kind)
        for y in range(5, 14):
            for k in range(8):
                put(grid, y, left + 3 * k, short_kind)
            for k in range(22):
                put(grid, y, left + 30 + 3 * k, "ldark")
    return grid


def limits_clip_edges(config):
    """Regions of three quads: a plain quad whose short pixel p sits at the clip level or one below it, then a
    medium-clipped and a long-clipped quad. At the clip level all three scores tie and the source is medium,
    one below it short wins. Each region is the first of its own tile. The clip level must be odd."""
    grid = kind_grid(32, 256)
    places = []
    for k in range(8):
        x = 32 * k + 4
        put(grid, 5, x, "plain")
        put(grid, 5, x + 1, "mclip")
        put(grid, 5, x + 2, "lclip")
        places.append((x, k % 4, config.clip_level - k // 4))
    raw = KIND_RAW[grid].astype(np.uint16)
    for x, pixel, value in places:
        raw[5, x, 0, pixel] = value
    return raw


def limits_request_pair(rng, delay, column):
    """Tile (0, 2)'s region in rows 10 and 11, then tile (0, 0)'s first quad delay rows later in the given column,
    so the second request follows the first by a set number of cycles."""
    grid = kind_grid(32, 256)
    blob(grid, range(10, 12), range(84, 87), "medium", rng)
    blob(grid, range(10 + delay, 12 + delay), [column, column + 1], "long", rng)
    return grid


def case_limits():
    case = Case("limits")
    rng = np.random.default_rng(100)

    # two requests three rows apart as the first frame after reset, a stall seen at full size
    config = sized(SHAPE_CONFIG, 512, 64)
    case.add_two_pass(config, recipe_quads(limits_request_pair(np.random.default_rng(105), 3, 1), config,
                                           np.random.default_rng(106)))

    config = sized(SCENE_CONFIG, 512, 64, gain_short=1337, gain_long=701, clip_level=4000, dark_level=64,
                   thresholds=tuple(200 + 37 * band for band in range(16)))
    case.add_two_pass(config, limits_thresholds(config, rng))

    config = sized(SHAPE_CONFIG, 512, 64)
    case.add_two_pass(config, recipe_quads(limits_label_waves(rng), config, rng))

    config = sized(SHAPE_CONFIG, 512, 128)
    case.add_two_pass(config, recipe_quads(limits_creation_numbers(rng), config, rng))

    config = sized(SHAPE_CONFIG, 512, 64)
    case.add_two_pass(config, recipe_quads(limits_merge_lookups(rng), config, rng))

    case.add_two_pass(config, recipe_quads(limits_merged_labels_freed(), config, rng))
    case.add_two_pass(config, recipe_quads(limits_long_runs(), config, rng))

    clip_config = sized(SHAPE_CONFIG, 512, 64, clip_level=4001)
    case.add_two_pass(clip_config, limits_clip_edges(clip_config))

    # request pairs, each after a frame without flagged quads
    for delay in range(1, 7):
        for column in (0, 1):
            case.add_two_pass(config, recipe_quads(kind_grid(32, 256), config, rng))
            case.add_two_pass(config, recipe_quads(limits_request_pair(rng, delay, column), config, rng))

    # a merge's table reads split by a new label's clear
    case.add_two_pass(config, recipe_quads(limits_loser_held(np.random.default_rng(107)), config,
                                           np.random.default_rng(108)))

    # a label numbered in one frame and never allocated in the next
    case.add_two_pass(config, recipe_quads(limits_label_112_numbered(), config, np.random.default_rng(109)))
    case.add_two_pass(config, recipe_quads(limits_one_region_a_tile(np.random.default_rng(110)), config,
                                           np.random.default_rng(111)))

    # labels 83 and 125 after a merge
    case.add_two_pass(config, recipe_quads(limits_late_labels(), config, np.random.default_rng(112)))
    return case


# TALL FRAME

def tall_tile_rows(rng):
    """Regions on both sides of the boundary between tile rows 15 and 16, where the second tile
    map bank starts, and one small region in every tile row."""
    grid = kind_grid(544, 256)
    short, medium, long = [("mclip", 1)], [("plain", 3), ("lclip", 1)], [("mclip", 1), ("sdark", 1)]

    # one region a tile row, its tile column stepping right
    for ty in range(17):
        y, x = 32 * ty + 10, 32 * (ty % 8) + 12
        striped(grid, *cells(range(y, y + 4), range(x, x + 5)), (short, medium, long)[ty % 3], rng)

    # a block over tile columns 1 and 2 of both tile rows, and a bar from tile row 14 down
    striped(grid, *cells(range(496, 528), range(36, 76)), long, rng)
    striped(grid, *cells(range(460, 541), range(100, 104)), short, rng)

    # tile column 4: separate regions of different sources above and below the boundary
    striped(grid, *cells(range(480, 506), range(128, 160)), short, rng)
    striped(grid, *cells(range(516, 544), range(128, 156)), medium, rng)

    # tile row 16 only: a full tile, and a region at the right and bottom edges
    striped(grid, *cells(range(512, 544), range(160, 192)), long, rng)
    striped(grid, *cells(range(530, 544), range(230, 256)), medium, rng)
    return grid


def case_tall():
    case = Case("tall")
    rng = np.random.default_rng(110)
    config = sized(SHAPE_CONFIG, 512, 1088)
    # Without jitter the background repeats one quad, so the 278,528 input lines pack well in git.
    case.add_two_pass(config, recipe_quads(tall_tile_rows(rng), config, rng, jitter=0))
    return case


# LABELS = 256

def specks_every_second_row(counts):
    """Isolated specks in every second row of 256 quads, counts[i] of them in row 2i from column 0, so each row's
    specks close at the end of the next row while the row after it starts new ones."""
    grid = kind_grid(32, 256)
    names = ["plain", "mclip", "lclip", "sdark"]
    for i, count in enumerate(counts):
        for k in range(count):
            put(grid, 2 * i, 2 * k, names[(k + i) % len(names)])
    return grid


def case_labels_256():
    """Specks up to the label limit of a LABELS = 256 build, run by its own testbench build.

    126 specks in every second row keep 252 labels live, and rows of 127 and 126 keep 253, the limit
    (LABELS - 3). Neither frame may fall back."""
    case = Case("labels_256", labels=256)
    config = sized(SHAPE_CONFIG, 512, 64)
    rng = np.random.default_rng(140)
    case.add_two_pass(config, recipe_quads(specks_every_second_row([126] * 16), config, rng))
    case.add_two_pass(config, recipe_quads(specks_every_second_row([127, 126] * 8), config, rng))
    return case


def numbered_bars(labels, closing=23, join_row=512):
    """Bars one quad wide that keep LABELS - 3 labels live, each the first region of its own tile and so numbered.

    The bars at odd columns reach row join_row - 1, and a run in row join_row joins them one after another, each
    merge linking two numbers. The last `closing` bars, at even columns to their right, end in row join_row - 2
    and close while the run goes on."""
    live = labels - 3
    joined = live - closing
    columns = [2 * i + 1 for i in range(joined)] + [2 * joined + 2 + 2 * i for i in range(closing)]
    grid = kind_grid(join_row + 3, max(2 * live + 1, 256))
    names = ["plain", "mclip", "lclip", "sdark"]
    for i, x in enumerate(columns):
        # the bar at column x starts in the tile row where it is the leftmost
        first = 32 * ((31 - x % 32) // 2)
        last = join_row - 1 if i < joined else join_row - 2
        grid[first:last + 1, x] = KIND_NAMES.index(names[i % len(names)])
    grid[join_row, :2 * joined + 1] = KIND_NAMES.index("plain")
    return grid


def bars_case(labels, closing=23):
    """The numbered bars at the label limit of one LABELS, run by that build of the full-size testbench."""
    name = "labels_%d_bars" % labels if closing == 23 else "labels_%d_bars_c%d" % (labels, closing)
    case = Case(name, labels=labels)
    grid = numbered_bars(labels, closing=closing)
    config = sized(SHAPE_CONFIG, 2 * grid.shape[1], 2 * grid.shape[0])
    # Without jitter each bar repeats one quad, so the input lines pack well in git.
    case.add_two_pass(config, recipe_quads(grid, config, np.random.default_rng(150 + labels), jitter=0))
    return case


def case_labels_256_bars():
    return bars_case(256)


def case_labels_128_bars():
    return bars_case(128)


# The same bars with other shares of closes and merges in the joining row
def case_labels_256_bars_c60():
    return bars_case(256, closing=60)


def case_labels_256_bars_c120():
    return bars_case(256, closing=120)


def case_labels_256_bars_c200():
    return bars_case(256, closing=200)


def case_labels_256_bars_c250():
    return bars_case(256, closing=250)


def case_labels_128_bars_c60():
    return bars_case(128, closing=60)


def case_labels_128_bars_c110():
    return bars_case(128, closing=110)


# LARGE CASES (project tests, not the testbench)

def case_full_frame():
    case = Case("full_frame")
    config = sized(SCENE_CONFIG, 4096, 3072)
    case.add_two_pass(config, scene_quads(config, np.random.default_rng(70), blobs=24, highlights=10, scale=5.0))
    return case


def case_review_region():
    """A 1,024 x 512 quad region that reaches the scaled accumulator range.

    Medium is clipped in 300,000 quads and short dark in 150,000, and long is
    clipped or dark in every quad. Every quad must stay flagged, so long is dark
    where medium is clipped or short is dark. Unit weights give the scores
    short 16 x 374,288, medium 16 x 224,288 and long 0, so the source is short.
    """
    case = Case("review_region")
    config = sized(SHAPE_CONFIG, 2560, 1280)
    rng = np.random.default_rng(80)
    kinds = np.asarray([KIND_NAMES.index("mclip_ldark")] * 300_000
                       + [KIND_NAMES.index("sdark_ldark")] * 150_000
                       + [KIND_NAMES.index("lclip")] * (524_288 - 450_000))
    rng.shuffle(kinds)
    grid = kind_grid(640, 1280)
    grid[64:64 + 512, 128:128 + 1024] = kinds.reshape(512, 1024)
    case.add_two_pass(config, recipe_quads(grid, config, rng))
    return case


def case_comb_region():
    """A full frame whose row 0 is flagged and every second quad below (x + y even)."""
    case = Case("comb_region")
    config = sized(SHAPE_CONFIG, 4096, 3072, score_weights=0x0810)
    rng = np.random.default_rng(90)
    hq, wq = config.hq, config.wq
    picks = rng.choice([KIND_NAMES.index(k) for k in ("plain", "mclip", "lclip")], size=(hq, wq),
                       p=[0.5, 0.3, 0.2])
    yy, xx = np.mgrid[0:hq, 0:wq]
    flagged = ((xx + yy) % 2 == 0) | (yy == 0)
    grid = np.where(flagged, picks, KIND_NAMES.index("bg"))
    case.add_two_pass(config, recipe_quads(grid, config, rng))
    return case


def case_specks_frame():
    """40 isolated specks in every second row, 30,720 regions with at most 80 labels live."""
    case = Case("specks_frame")
    config = sized(SHAPE_CONFIG, 4096, 3072)
    grid = kind_grid(1536, 2048)
    names = ["mclip", "plain", "lclip", "sdark", "mdark", "mclip_ldark"]
    for y in range(0, 1536, 2):
        columns = (np.arange(40) * 51 + 7 * (y // 2)) % 2040
        for k, x in enumerate(columns):
            put(grid, y, int(x), names[(k + y // 2) % len(names)])
    case.add_two_pass(config, recipe_quads(grid, config, np.random.default_rng(120), jitter=0))
    return case


def case_every_number():
    """A different first region in each of the 3,072 tiles, so every creation number is used."""
    case = Case("every_number")
    config = sized(SHAPE_CONFIG, 4096, 3072)
    rng = np.random.default_rng(130)
    case.add_two_pass(config, recipe_quads(numbers_every_tile(rng, 48, 64), config, rng))
    return case


BENCH_CASES = [case_workload, case_shapes, case_numbers, case_frames, case_small, case_errors, case_limits,
               case_tall, case_labels_256]
# Too large to keep in the repository: written into the build folder by their make targets
BUILD_CASES = [case_labels_256_bars, case_labels_128_bars, case_labels_256_bars_c60, case_labels_256_bars_c120,
               case_labels_256_bars_c200, case_labels_256_bars_c250, case_labels_128_bars_c60,
               case_labels_128_bars_c110]
LARGE_CASES = [case_full_frame, case_review_region, case_comb_region, case_specks_frame, case_every_number]


def main():
    parser = argparse.ArgumentParser(description="Writes the test cases from the reference model.")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"),
                        help="folder for the testbench cases")
    parser.add_argument("--large", metavar="FOLDER", help="write the full-size cases into FOLDER instead")
    parser.add_argument("--only", nargs="*", help="case names to write")
    parser.add_argument("--labels", type=int, default=model.LABELS_DEFAULT, help="LABELS of the design")
    arguments = parser.parse_args()

    makers = LARGE_CASES if arguments.large else BENCH_CASES
    if arguments.only:
        makers = makers + BUILD_CASES
    folder = arguments.large or arguments.out
    for maker in makers:
        name = maker.__name__[len("case_"):]
        if arguments.only and name not in arguments.only:
            continue
        started = time.time()
        case = maker()
        if case.labels is None:
            case.labels = arguments.labels
        case.write(os.path.join(folder, name))
        print("  %.1f s" % (time.time() - started))


if __name__ == "__main__":
    main()
