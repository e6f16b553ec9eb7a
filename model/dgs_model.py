import numpy as np
from dataclasses import dataclass, field

SAT20 = (1 << 20) - 1
TILE = 32
LABELS_DEFAULT = 128
CHUNK = 1 << 20

# Engine overflow (cause 2) depends on the cycle timing of the merge and close
# queue, which this model does not have. It sets cause 2 only where a case says
# so, and other cases must keep every row's queue work well inside the engine's
# rate. Cause 1 (creation numbers) can no longer happen and is never set.


# REGISTERS

REGISTER_MAP = [
    (0x02, "FRAME_WIDTH", 4096, 0x1FFF),
    (0x03, "FRAME_HEIGHT", 3072, 0xFFF),
    (0x04, "GAIN_SHORT", 16384, 0xFFFF),
    (0x05, "GAIN_LONG", 256, 0xFFFF),
    (0x06, "CLIP_LEVEL", 4000, 0xFFF),
    (0x07, "DARK_LEVEL", 64, 0xFFF),
    (0x08, "SCORE_WEIGHTS", 0x0810, 0xFFFF),
] + [(0x10 + i, "THRESHOLD%d" % i, 256, 0xFFFF) for i in range(16)]

REGISTER_ADDRESS = {name: address for address, name, _, _ in REGISTER_MAP}
REGISTER_RESET = {name: reset for _, name, reset, _ in REGISTER_MAP}


@dataclass(frozen=True)
class Config:
    width: int = 4096
    height: int = 3072
    gain_short: int = 16384
    gain_long: int = 256
    clip_level: int = 4000
    dark_level: int = 64
    score_weights: int = 0x0810
    thresholds: tuple = (256,) * 16

    @classmethod
    def from_registers(cls, registers):
        values = dict(REGISTER_RESET)
        values.update(registers)
        masked = {name: values[name] & mask for _, name, _, mask in REGISTER_MAP}
        return cls(
            width=masked["FRAME_WIDTH"],
            height=masked["FRAME_HEIGHT"],
            gain_short=masked["GAIN_SHORT"],
            gain_long=masked["GAIN_LONG"],
            clip_level=masked["CLIP_LEVEL"],
            dark_level=masked["DARK_LEVEL"],
            score_weights=masked["SCORE_WEIGHTS"],
            thresholds=tuple(masked["THRESHOLD%d" % i] for i in range(16)),
        )

    def registers(self):
        values = {
            "FRAME_WIDTH": self.width,
            "FRAME_HEIGHT": self.height,
            "GAIN_SHORT": self.gain_short,
            "GAIN_LONG": self.gain_long,
            "CLIP_LEVEL": self.clip_level,
            "DARK_LEVEL": self.dark_level,
            "SCORE_WEIGHTS": self.score_weights,
        }
        for i, threshold in enumerate(self.thresholds):
            values["THRESHOLD%d" % i] = threshold
        return values

    def check(self):
        # The specification leaves widths and heights outside the legal range
        # undefined, so the model refuses them rather than guess.
        if not (512 <= self.width <= 4096 and self.width % 2 == 0):
            raise ValueError("frame width %d outside 512..4096 or odd" % self.width)
        if not (64 <= self.height <= 3072 and self.height % 2 == 0):
            raise ValueError("frame height %d outside 64..3072 or odd" % self.height)

    @property
    def wq(self):
        return self.width // 2

    @property
    def hq(self):
        return self.height // 2

    @property
    def clip_weight(self):
        return self.score_weights & 0xFF

    @property
    def dark_weight(self):
        return (self.score_weights >> 8) & 0xFF


# NORMALIZATION

def normalize(raw, config):
    """raw: (N, 3, 4) pixels, exposure short/medium/long, pixel Gr/R/B/Gb."""
    raw = raw.astype(np.int64)
    short = np.minimum((raw[:, 0] * config.gain_short) >> 6, SAT20)
    medium = raw[:, 1] << 4
    long = np.minimum((raw[:, 2] * config.gain_long) >> 6, SAT20)
    return short, medium, long


# MASK

def mask(raw, config):
    """Returns flag (N,), clipped (N, 3) and dark (N, 3), exposures short/medium/long."""
    raw = raw.astype(np.int64)
    short, medium, long = normalize(raw, config)
    clipped = (raw >= config.clip_level).any(axis=2)
    dark = (raw < config.dark_level).all(axis=2)

    sum_short = short.sum(axis=1)
    sum_medium = medium.sum(axis=1)
    sum_long = long.sum(axis=1)
    band = raw[:, 1].sum(axis=1) >> 10
    threshold = np.asarray(config.thresholds, dtype=np.int64)[band] << 4

    short_differs = ~clipped[:, 1] & ~dark[:, 0] & (np.abs(sum_short - sum_medium) > threshold)
    long_differs = ~clipped[:, 2] & ~dark[:, 1] & (np.abs(sum_long - sum_medium) > threshold)
    return short_differs | long_differs, clipped, dark


# REGIONS

@dataclass
class Labeling:
    """Streaming 8-connected labeling of one pass one, kept as horizontal runs."""
    rows: int
    width: int
    new_per_row: np.ndarray            # regions started in each row
    merges_per_row: np.ndarray         # unions of two open regions in each row
    run_starts: list                   # per row, first column of each run
    run_component: list                # per row, component index of each run
    component_last_row: np.ndarray     # last row holding a quad of the component
    totals: np.ndarray                 # (components, 7): A, C(s), C(m), C(l), D(s), D(m), D(l)
    requests_per_row: np.ndarray       # number requests made in each row
    numbers_used: int                  # creation numbers handed out over the frame
    tile_numbers: dict                 # (ty, tx): creation number returned to the tile

    def component_at(self, y, x):
        starts = self.run_starts[y]
        index = np.searchsorted(starts, x, side="right") - 1
        return self.run_component[y][index]


def find_runs(row):
    edges = np.diff(np.concatenate(([0], row.astype(np.int8), [0])))
    starts = np.flatnonzero(edges == 1)
    ends = np.flatnonzero(edges == -1) - 1
    return starts, ends


def label_regions(flags, clipped, dark):
    """flags (rows, width) bool; clipped, dark (rows, width, 3) bool.

    Creation numbers are handed out on demand. The first flagged quad of each tile requests one for
    its root, after that quad's own merge. Merges and requests are served in stream order: a request
    keeps the root's number or takes the next one, and a merge keeps the smaller of two numbers.
    """
    rows, width = flags.shape
    parent = []
    last_row = []
    number = []

    def find(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    bits = np.concatenate([flags[..., None], clipped, dark], axis=2).astype(np.int64)
    new_per_row = np.zeros(rows, dtype=np.int64)
    merges_per_row = np.zeros(rows, dtype=np.int64)
    requests_per_row = np.zeros(rows, dtype=np.int64)
    run_starts, run_nodes, run_sums = [], [], []
    previous_starts = np.zeros(0, dtype=np.int64)
    previous_ends = np.zeros(0, dtype=np.int64)
    previous_nodes = []
    tile_columns = -(-width // TILE)
    found = np.zeros(tile_columns, dtype=bool)
    numbers_used = 0
    tile_numbers = {}

    for y in range(rows):
        if y % TILE == 0:
            found[:] = False
        starts, ends = find_runs(flags[y])
        first = np.searchsorted(previous_ends, starts - 1, side="left")
        beyond = np.searchsorted(previous_starts, ends + 1, side="right")
        nodes = []
        for i in range(len(starts)):
            s, e = int(starts[i]), int(ends[i])
            a, b = int(first[i]), int(beyond[i])
            is_new = a >= b or previous_starts[a] > s + 1
            if is_new:
                current = len(parent)
                parent.append(current)
                last_row.append(y)
                number.append(-1)
                new_per_row[y] += 1
                joins = range(a, b)
            else:
                current = find(previous_nodes[a])
                joins = range(a + 1, b)

            # events of the run in stream order, a quad's merge ahead of its request
            events = [(max(s, int(previous_starts[j]) - 1), 0, j) for j in joins]
            for column in range(s // TILE, e // TILE + 1):
                if not found[column]:
                    found[column] = True
                    events.append((max(s, column * TILE), 1, column))
            events.sort()

            for _, kind, item in events:
                if kind == 0:
                    other = find(previous_nodes[item])
                    if other == current:
                        continue
                    # the older region keeps the root
                    keep, lose = min(current, other), max(current, other)
                    parent[lose] = keep
                    last_row[keep] = max(last_row[keep], last_row[lose])
                    numbered = [n for n in (number[keep], number[lose]) if n >= 0]
                    number[keep] = min(numbered) if numbered else -1
                    merges_per_row[y] += 1
                    current = keep
                else:
                    root = find(current)
                    if number[root] < 0:
                        number[root] = numbers_used
                        numbers_used += 1
                    tile_numbers[(y // TILE, item)] = number[root]
                    requests_per_row[y] += 1
            last_row[current] = y
            nodes.append(current)

        cumulative = np.concatenate([np.zeros((1, 7), np.int64), np.cumsum(bits[y], axis=0)])
        run_sums.append(cumulative[ends + 1] - cumulative[starts])
        run_starts.append(starts)
        run_nodes.append(np.asarray(nodes, dtype=np.int64))
        previous_starts, previous_ends, previous_nodes = starts, ends, nodes

    roots = np.asarray([find(node) for node in range(len(parent))], dtype=np.int64)
    root_ids, component_of_node = np.unique(roots, return_inverse=True)
    components = len(root_ids)
    last = np.asarray(last_row, dtype=np.int64)[root_ids] if components else np.zeros(0, np.int64)

    totals = np.zeros((components, 7), dtype=np.int64)
    run_component = []
    for nodes, sums in zip(run_nodes, run_sums):
        component = component_of_node[nodes] if len(nodes) else np.zeros(0, np.int64)
        run_component.append(component)
        if len(nodes):
            np.add.at(totals, component, sums)

    return Labeling(rows, width, new_per_row, merges_per_row, run_starts, run_component, last, totals,
                    requests_per_row, numbers_used, tile_numbers)


def refused_after_labels(flags, row, granted):
    """Flags of the quads that take a label once the labels run out in the given row.

    The first granted new regions of that row still take one. From then on a quad that would start a
    region is refused and counts as unflagged, for its neighbours too, so a run is labeled only from
    its first quad that touches a labeled quad in the row above.
    """
    labeled = flags.copy()
    rows, width = flags.shape
    for y in range(row, rows):
        above = labeled[y - 1] if y > 0 else np.zeros(width, dtype=bool)
        padded = np.concatenate(([False], above, [False]))
        touches = padded[:-2] | padded[1:-1] | padded[2:]
        starts, ends = find_runs(flags[y])
        new_seen = 0
        for s, e in zip(starts, ends):
            if touches[s]:
                continue
            new_seen += 1
            if y == row and new_seen <= granted:
                continue
            hits = np.flatnonzero(touches[s:e + 1])
            stop = s + int(hits[0]) if len(hits) else e + 1
            labeled[y, s:stop] = False
    return labeled


def region_sources(totals, config):
    """Source of each region: 1 short, 2 medium, 3 long. Ties prefer medium, short, long."""
    area = totals[:, 0]
    scores = np.stack([
        16 * area - config.clip_weight * totals[:, 1 + e] - config.dark_weight * totals[:, 4 + e]
        for e in range(3)
    ], axis=1)
    order = [1, 0, 2]
    best = scores[:, order].argmax(axis=1)
    return np.asarray(order, dtype=np.int64)[best] + 1, scores


# LABEL LIFE

@dataclass
class LabelCount:
    regions: int
    peak: int
    labels_exhausted: bool
    exhausted_row: int = -1     # row in which the labels ran out
    granted_in_row: int = 0     # new regions of that row that still took a label


def count_labels(labeling, labels=LABELS_DEFAULT):
    """Regions created and most labels live, with cause 0, in stream order."""
    rows = labeling.rows
    freed = np.zeros(rows + 2, dtype=np.int64)

    # merged-away labels are freed one row end after the merge, closed roots
    # two row ends after their last row
    freed[1:rows + 1] += labeling.merges_per_row
    closing = labeling.component_last_row + 2
    closing = closing[closing < rows + 2]
    np.add.at(freed, closing, 1)

    limit = labels - 3
    live = created = peak = 0
    for y in range(rows):
        if y > 0:
            live -= freed[y - 1]
        wanted = int(labeling.new_per_row[y])
        granted = min(wanted, limit - live)
        created += granted
        live += granted
        peak = max(peak, live)
        if wanted > granted:
            return LabelCount(created, peak, True, y, granted)
    return LabelCount(created, peak, False)


def engine_load(labeling):
    """Merges, number requests and closes that each row hands to the merge and close queue."""
    load = labeling.merges_per_row + labeling.requests_per_row
    closing = labeling.component_last_row + 1
    closing = closing[closing < labeling.rows]
    np.add.at(load, closing, 1)
    return load


# TILE MAP

@dataclass
class TileMap:
    count: np.ndarray     # (NTY, NTX)
    coverage: np.ndarray
    source: np.ndarray    # 0 where the tile has no flagged quad


def tile_map(flags, labeling, sources, config):
    wq, hq = config.wq, config.hq
    ntx = -(-wq // TILE)
    nty = -(-hq // TILE)
    padded = np.zeros((nty * TILE, ntx * TILE), dtype=bool)
    padded[:flags.shape[0], :wq] = flags[:, :wq]
    tiles = padded.reshape(nty, TILE, ntx, TILE).transpose(0, 2, 1, 3).reshape(nty, ntx, TILE * TILE)

    count = tiles.sum(axis=2)
    first = tiles.argmax(axis=2)
    coverage = np.minimum(15, (count + 63) >> 6)
    source = np.zeros((nty, ntx), dtype=np.int64)
    for ty, tx in zip(*np.nonzero(count)):
        y = ty * TILE + first[ty, tx] // TILE
        x = tx * TILE + first[ty, tx] % TILE
        source[ty, tx] = sources[labeling.component_at(y, x)]
    return TileMap(count, coverage, source)


# TILE WEIGHTS

def tile_weights(tiles, shape=None):
    """(NTY, NTX, 4) weights wn, ws, wm, wl. tiles None gives the fallback weights."""
    if tiles is None:
        weights = np.zeros(shape + (4,), dtype=np.int64)
        weights[..., 0] = 16
        return weights
    nty, ntx = tiles.coverage.shape
    weights = np.zeros((nty, ntx, 4), dtype=np.int64)
    weights[..., 0] = 16 - tiles.coverage
    ty, tx = np.nonzero(tiles.coverage)
    weights[ty, tx, tiles.source[ty, tx]] = tiles.coverage[ty, tx]
    return weights


# INTERPOLATION

def axis_ramp(position, tiles):
    offset = position & 31
    tile = position >> 5
    low = offset < 16
    near = np.where(low, np.maximum(tile - 1, 0), tile)
    far = np.where(low, tile, np.minimum(tile + 1, tiles - 1))
    distance = np.where(low, offset + 16, offset - 16)
    fraction = np.clip(distance - 8, 0, 16)
    return near, far, fraction


def quad_weights(x, y, weights):
    """W (N, 4) for quads at (x, y); each row sums to 4096."""
    nty, ntx, _ = weights.shape
    left, right, fx = axis_ramp(np.asarray(x, np.int64), ntx)
    top, bottom, fy = axis_ramp(np.asarray(y, np.int64), nty)
    fx = fx[:, None]
    fy = fy[:, None]
    return ((16 - fx) * (16 - fy) * weights[top, left] + fx * (16 - fy) * weights[top, right]
            + (16 - fx) * fy * weights[bottom, left] + fx * fy * weights[bottom, right])


# NOMINAL MERGE AND BLEND

def blend(raw, quad_w, config):
    """Output pixels (N, 4) from raw (N, 3, 4) and W (N, 4) = (Wn, Ws, Wm, Wl)."""
    raw = raw.astype(np.int64)
    short, medium, long = normalize(raw, config)
    clip = config.clip_level
    wn, ws, wm, wl = (quad_w[:, i:i + 1] for i in range(4))
    medium_raw = raw[:, 1]
    long_raw = raw[:, 2]

    k = np.where(long_raw >= clip, 0, np.minimum(16, (clip - long_raw) >> 4))
    medium_clipped = medium_raw >= clip
    e_long = 16 * wl + wn * k
    e_medium = 16 * wm + np.where(medium_clipped, 0, wn * (16 - k))
    e_short = 16 * ws + np.where(medium_clipped, wn * (16 - k), 0)
    return np.minimum((e_short * short + e_medium * medium + e_long * long + 32768) >> 16, SAT20)


# FRAME PROTOCOL

CAUSE_LABELS, CAUSE_NUMBERS, CAUSE_ENGINE, CAUSE_ROW_LENGTH, CAUSE_EARLY_END, CAUSE_NO_CONFIG, CAUSE_NO_PASS_ONE = range(7)


@dataclass
class Stream:
    """Input quads in acceptance order, and the commits that reach the pixel domain.

    commits: list of (index, Config or None); a commit at index i is held by the
    pixel domain before quad i arrives. None models a pixel reset (no valid set).
    """
    raw: np.ndarray        # (N, 3, 4)
    pass_bit: np.ndarray   # (N,) bool
    sof: np.ndarray
    eol: np.ndarray
    commits: list = field(default_factory=list)


@dataclass
class FrameStatus:
    start: int
    causes: int = 0
    sideband: bool = False
    regions: int = 0
    numbers: int = 0
    peak_labels: int = 0
    pass_one_row_error: bool = False
    config: Config = None
    fallback_at_pass_two: bool = False
    busiest_row: int = 0        # most merges and closes queued by one row

    @property
    def fell_back(self):
        return self.causes != 0

    def status_word(self):
        return (int(self.fell_back) << 16) | (int(self.sideband) << 17)

    def numbers_word(self):
        return (self.numbers & 0xFFF) | (min(self.peak_labels, 255) << 16)

    def regions_word(self):
        return self.regions & 0xFFFFF

    def status_line(self):
        """{STATUS & 32'h0003_0000, CAUSES, NUMBERS, REGIONS} as one 128-bit value."""
        return ((int(self.status_word()) << 96) | (int(self.causes) << 64) | (int(self.numbers_word()) << 32)
                | int(self.regions_word()))

    def status_mask(self):
        """Bits of the status line that the interface defines for this frame."""
        mask = (1 << 128) - 1
        if self.pass_one_row_error:
            mask &= ~((0x7 << 64) | (0xFFFFFFFF << 32) | 0xFFFFFFFF)
        if self.causes & (1 << CAUSE_ENGINE):
            mask &= ~(0xFFFFFFFF << 32)
        return mask


@dataclass
class Result:
    out_index: np.ndarray   # input quad of each output quad
    out_data: np.ndarray    # (M, 4)
    out_sof: np.ndarray
    out_eol: np.ndarray
    frames: list            # FrameStatus in the order the frames end
    unfinished: FrameStatus = None


@dataclass
class PassRows:
    start: int
    end: int                # one past the last accepted quad
    x: np.ndarray
    y: np.ndarray
    first_error: int        # index of the first row length error, or -1
    complete: bool
    early_sof: bool


def walk_pass(stream, start, config):
    """Rows of one pass from its sof quad: the quads it accepts and where they sit."""
    wq, hq = config.wq, config.hq
    total = len(stream.sof)
    eol_index = np.flatnonzero(stream.eol)
    sof_index = np.flatnonzero(stream.sof)
    later = sof_index[sof_index > start]
    next_sof = int(later[0]) if len(later) else total

    rows = []
    first_error = -1
    position = start
    y = 0
    complete = early_sof = False
    while True:
        if y == hq:
            complete = True
            break
        if position >= total or position == next_sof:
            early_sof = position == next_sof and position < total
            break
        following = np.searchsorted(eol_index, position)
        by_eol = int(eol_index[following]) if following < len(eol_index) else total
        by_count = position + wq - 1
        end = min(by_eol, by_count)
        if end >= next_sof or end >= total:
            stop = min(next_sof, total)
            rows.append((position, stop, y))
            early_sof = next_sof < total
            position = stop
            break
        if stream.eol[end] != (end == by_count) and first_error < 0:
            first_error = end
        rows.append((position, end + 1, y))
        position = end + 1
        y += 1

    lengths = np.asarray([b - a for a, b, _ in rows], dtype=np.int64)
    x = np.concatenate([np.arange(n, dtype=np.int64) for n in lengths]) if rows else np.zeros(0, np.int64)
    y_all = np.repeat(np.asarray([r for _, _, r in rows], dtype=np.int64), lengths)
    return PassRows(start, position, x, y_all, first_error, complete, early_sof)


def config_at(stream, index):
    active = None
    for position, config in stream.commits:
        if position <= index:
            active = config
    return active


def run_pass_one(stream, rows, config, labels):
    """Labels pass one. Returns the label count and, for a clean pass, the tile map."""
    height = int(rows.y.max()) + 1 if len(rows.y) else 0
    flags = np.zeros((height, config.wq), dtype=bool)
    clipped = np.zeros((height, config.wq, 3), dtype=bool)
    dark = np.zeros((height, config.wq, 3), dtype=bool)
    for first in range(rows.start, rows.end, CHUNK):
        last = min(first + CHUNK, rows.end)
        flag, clip, drk = mask(stream.raw[first:last], config)
        y = rows.y[first - rows.start:last - rows.start]
        x = rows.x[first - rows.start:last - rows.start]
        flags[y, x] = flag
        clipped[y, x] = clip
        dark[y, x] = drk

    labeling = label_regions(flags, clipped, dark)
    count = count_labels(labeling, labels)
    numbers = labeling.numbers_used
    if count.labels_exhausted:
        labeled = refused_after_labels(flags, count.exhausted_row, count.granted_in_row)
        numbers = label_regions(labeled, clipped, dark).numbers_used
    return labeling, count, flags, numbers


def run_pass_two(stream, rows, config, weights):
    """Blends pass two. weights None means nominal merge for the whole pass."""
    outputs = []
    for first in range(rows.start, rows.end, CHUNK):
        last = min(first + CHUNK, rows.end)
        x = rows.x[first - rows.start:last - rows.start]
        y = rows.y[first - rows.start:last - rows.start]
        if weights is None:
            quad_w = np.zeros((last - first, 4), dtype=np.int64)
            quad_w[:, 0] = 4096
        else:
            quad_w = quad_weights(x, y, weights)
            if rows.first_error >= 0:
                nominal = np.arange(first, last) >= rows.first_error
                quad_w[nominal] = (4096, 0, 0, 0)
        outputs.append(blend(stream.raw[first:last], quad_w, config))
    return np.concatenate(outputs) if outputs else np.zeros((0, 4), np.int64)


def run(stream, labels=LABELS_DEFAULT, engine_overflow=()):
    """Runs the frame protocol over a whole stream.

    engine_overflow holds the first quads of frames whose pass one is known to overflow the merge and
    close queue. The model has no queue timing, so it takes cause 2 for those frames as given.
    """
    total = len(stream.sof)
    sof_index = np.flatnonzero(stream.sof)
    out_index, out_data = [], []
    frames = []
    sideband = False
    position = 0

    def next_sof(index):
        later = sof_index[sof_index >= index]
        return int(later[0]) if len(later) else total

    while position < total:
        # idle: quads without sof are dropped
        start = next_sof(position)
        if start > position:
            sideband = True
        if start >= total:
            break

        frame = FrameStatus(start=start)
        # Without a valid set a frame runs with the reset values. Cause 5 is set only when pass one starts,
        # so a pass two without pass one reports cause 6 alone.
        config = config_at(stream, start)
        if config is None:
            if not stream.pass_bit[start]:
                frame.causes |= 1 << CAUSE_NO_CONFIG
            config = Config()
        config.check()
        frame.config = config
        pass_two_start = None
        weights = None

        if not stream.pass_bit[start]:
            one = walk_pass(stream, start, config)
            labeling, count, flags, numbers = run_pass_one(stream, one, config, labels)
            frame.regions = count.regions
            frame.numbers = numbers
            frame.peak_labels = count.peak
            frame.busiest_row = int(engine_load(labeling).max(initial=0))
            frame.causes |= count.labels_exhausted << CAUSE_LABELS
            if start in engine_overflow:
                frame.causes |= 1 << CAUSE_ENGINE
            if one.first_error >= 0:
                frame.causes |= 1 << CAUSE_ROW_LENGTH
                frame.pass_one_row_error = True
            position = one.end
            if one.early_sof:
                frame.causes |= 1 << CAUSE_EARLY_END
            elif one.complete:
                # waiting: quads without sof are dropped, a pass-one sof ends the frame
                waiting_end = next_sof(position)
                if waiting_end > position:
                    sideband = True
                position = waiting_end
                if position < total and stream.pass_bit[position]:
                    pass_two_start = position
                elif position < total:
                    frame.causes |= 1 << CAUSE_EARLY_END
            if pass_two_start is None and position >= total:
                frame.sideband = sideband
                return finish(out_index, out_data, stream, frames, frame)
            if frame.causes == 0:
                sources, _ = region_sources(labeling.totals, config)
                tiles = tile_map(flags, labeling, sources, config)
                weights = tile_weights(tiles)
        else:
            frame.causes |= 1 << CAUSE_NO_PASS_ONE
            pass_two_start = start

        if pass_two_start is not None:
            frame.fallback_at_pass_two = frame.causes != 0
            two = walk_pass(stream, pass_two_start, config)
            if frame.fallback_at_pass_two:
                weights = None
            out_index.append(np.arange(two.start, two.end))
            out_data.append(run_pass_two(stream, two, config, weights))
            if two.first_error >= 0:
                frame.causes |= 1 << CAUSE_ROW_LENGTH
            if two.early_sof:
                frame.causes |= 1 << CAUSE_EARLY_END
            position = two.end
            if not two.complete and not two.early_sof:
                frame.sideband = sideband
                return finish(out_index, out_data, stream, frames, frame)

        frame.sideband = sideband
        sideband = False
        frames.append(frame)

    return finish(out_index, out_data, stream, frames, None)


def finish(out_index, out_data, stream, frames, unfinished):
    index = np.concatenate(out_index) if out_index else np.zeros(0, np.int64)
    data = np.concatenate(out_data) if out_data else np.zeros((0, 4), np.int64)
    return Result(index, data, stream.sof[index], stream.eol[index], frames, unfinished)


# HEX FORMATS

HEX_DIGITS = np.frombuffer(b"0123456789abcdef", dtype=np.uint8)


def hex_lines(fields):
    """fields: list of (values (N,), digits) from the most significant; returns bytes."""
    columns = []
    for values, digits in fields:
        values = np.asarray(values, dtype=np.uint64)
        for d in range(digits - 1, -1, -1):
            columns.append(HEX_DIGITS[((values >> np.uint64(4 * d)) & np.uint64(15)).astype(np.int64)])
    if not columns:
        return b""
    columns.append(np.full(len(columns[0]), ord("\n"), dtype=np.uint8))
    return np.stack(columns, axis=1).tobytes()


def input_hex(raw, pass_bit, sof, eol):
    top = (pass_bit.astype(np.int64) << 2) | (sof.astype(np.int64) << 1) | eol.astype(np.int64)
    fields = [(top, 1)]
    for exposure in (2, 1, 0):
        for pixel in (3, 2, 1, 0):
            fields.append((raw[:, exposure, pixel], 3))
    return hex_lines(fields)


def output_hex(data, sof, eol):
    top = (sof.astype(np.int64) << 1) | eol.astype(np.int64)
    return hex_lines([(top, 1)] + [(data[:, pixel], 5) for pixel in (3, 2, 1, 0)])


def pack_input(raw, pass_bit, sof, eol):
    """One quad as the 148-bit integer of the test files."""
    value = (int(pass_bit) << 146) | (int(sof) << 145) | (int(eol) << 144)
    for exposure in range(3):
        for pixel in range(4):
            value |= int(raw[exposure, pixel]) << (48 * exposure + 12 * pixel)
    return value
