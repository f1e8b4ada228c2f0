# Bit-exact reference model of karshi-fru

from dataclasses import dataclass, field

BAND_ROWS = 24
GROUP_ROWS = 3
GROUPS_PER_COLUMN = 8
LEAD_COLUMNS = 64
WINDOW_RIGHT = 76
COLOUR_MAX = 4095
COUNT_MAX = 15

# ERRORS bits
SMP_WINDOW = 1 << 0
SMP_ORDER = 1 << 1
SMP_JITTER = 1 << 2
SMP_MARK = 1 << 3

# Register offsets
GEOMETRY = 0x020
JITTER = 0x024
THRESHOLD = 0x028
FOVEA_LEFT = 0x030
FOVEA_RIGHT = 0x034
REGION_LEFT = 0x038
REGION_RIGHT = 0x03C
BLEND0 = 0x040

RESET_BLEND = (255, 128, 85, 64, 51, 43, 37, 32, 28, 26, 23, 21, 20, 18, 17, 16)


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def sat12(value):
    return clamp(value, 0, COLOUR_MAX)


def colour_word(colour):
    red, green, blue = colour
    return red | green << 12 | blue << 24


def word_colour(word):
    return (word & 0xFFF, word >> 12 & 0xFFF, word >> 24 & 0xFFF)


def signed12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


@dataclass(frozen=True)
class Sample:
    colour: tuple
    motion_x: int
    motion_y: int
    flags: int

    def word(self):
        return (colour_word(self.colour)
                | (self.motion_x & 0xFFF) << 36
                | (self.motion_y & 0xFFF) << 48
                | (self.flags & 0xF) << 60)

    @classmethod
    def from_word(cls, word):
        return cls(word_colour(word & (1 << 36) - 1), signed12(word >> 36),
                   signed12(word >> 48), word >> 60 & 0xF)


@dataclass(frozen=True)
class Settings:
    width: int
    bands: int
    jitter: tuple = (0, 0)
    threshold: int = 256
    fovea: tuple = ((1920, 1920), (1920, 1920))
    regions: tuple = ((16, 16, 64, 64), (16, 16, 64, 64))
    blend: tuple = RESET_BLEND

    def __post_init__(self):
        assert self.width % 4 == 0 and 32 <= self.width <= 3840
        assert 1 <= self.bands <= 160
        assert all(0 <= phase < 4 for phase in self.jitter)
        assert 0 <= self.threshold <= COLOUR_MAX
        assert all(0 <= value < 4096 for centre in self.fovea for value in centre)
        assert all(0 <= value < 256 for region in self.regions for value in region)
        assert len(self.blend) == 16 and all(0 <= value < 256 for value in self.blend)

    def registers(self):
        jitter_x, jitter_y = self.jitter
        values = [
            (GEOMETRY, self.width // 4 | self.bands << 16),
            (JITTER, jitter_x | jitter_y << 2),
            (THRESHOLD, self.threshold),
        ]
        for offset, (column, row) in zip((FOVEA_LEFT, FOVEA_RIGHT), self.fovea):
            values.append((offset, column | row << 16))
        for offset, region in zip((REGION_LEFT, REGION_RIGHT), self.regions):
            fovea_width, fovea_height, middle_width, middle_height = region
            values.append((offset, fovea_width | fovea_height << 8
                           | middle_width << 16 | middle_height << 24))
        for index in range(4):
            entries = self.blend[4 * index:4 * index + 4]
            values.append((BLEND0 + 4 * index,
                           sum(entry << 8 * lane for lane, entry in enumerate(entries))))
        return values

    @classmethod
    def from_registers(cls, values):
        geometry = values[GEOMETRY]
        jitter = values[JITTER]
        fovea = tuple((values[offset] & 0xFFF, values[offset] >> 16 & 0xFFF)
                      for offset in (FOVEA_LEFT, FOVEA_RIGHT))
        regions = tuple(tuple(values[offset] >> 8 * lane & 0xFF for lane in range(4))
                        for offset in (REGION_LEFT, REGION_RIGHT))
        blend = tuple(values[BLEND0 + 4 * (entry // 4)] >> 8 * (entry % 4) & 0xFF
                      for entry in range(16))
        return cls(width=4 * (geometry & 0x3FF), bands=geometry >> 16 & 0xFF,
                   jitter=(jitter & 3, jitter >> 2 & 3),
                   threshold=values[THRESHOLD] & 0xFFF,
                   fovea=fovea, regions=regions, blend=blend)


# Rate regions and cells

def rate(settings, eye, column, frame_row):
    centre_x, centre_y = settings.fovea[eye]
    fovea_width, fovea_height, middle_width, middle_height = settings.regions[eye]
    block_x = column // 4
    block_y = frame_row // 4
    centre_block_x = centre_x // 4
    centre_block_y = centre_y // 4
    if (centre_block_x - fovea_width <= block_x < centre_block_x + fovea_width
            and centre_block_y - fovea_height <= block_y < centre_block_y + fovea_height):
        return 1
    if (centre_block_x - middle_width <= block_x < centre_block_x + middle_width
            and centre_block_y - middle_height <= block_y < centre_block_y + middle_height):
        return 2
    return 4


class BandGeometry:
    """Rates, cells, neighbourhoods and needs of one band."""

    def __init__(self, settings, eye, band):
        self.width = settings.width
        self.eye = eye
        self.band = band
        width = self.width
        self.rate = [[rate(settings, eye, x, BAND_ROWS * band + y) for x in range(width)]
                     for y in range(BAND_ROWS)]

        cell_rate = {}
        for y in range(BAND_ROWS):
            for x in range(width):
                cell_rate[self.cell(x, y)] = self.rate[y][x]
        self.cell_rate = cell_rate
        self.cells = sorted(cell_rate)
        self.order = {cell: index for index, cell in enumerate(self.cells)}

        self.neighbours = [[self._neighbourhood(x, y) for x in range(width)]
                           for y in range(BAND_ROWS)]

        self.needs = []
        self.first_group = {}
        for x in range(width):
            for group in range(GROUPS_PER_COLUMN):
                need = set()
                for row in range(GROUP_ROWS * group, GROUP_ROWS * group + GROUP_ROWS):
                    need.update(self.neighbours[row][x])
                index = len(self.needs)
                for cell in need:
                    self.first_group.setdefault(cell, index)
                self.needs.append(sorted(need))

    def cell(self, x, y):
        size = self.rate[y][x]
        return (x - x % size, y - y % size)

    def _neighbourhood(self, x, y):
        size = self.rate[y][x]
        origin_x = x - x % size
        origin_y = y - y % size
        positions = []
        for j in (-1, 0, 1):
            for i in (-1, 0, 1):
                column = clamp(origin_x + i * size, 0, self.width - 1)
                row = clamp(origin_y + j * size, 0, BAND_ROWS - 1)
                positions.append(self.cell(column, row))
        return tuple(positions)

    def sample_position(self, cell, jitter):
        size = self.cell_rate[cell]
        return (cell[0] + jitter[0] % size, cell[1] + jitter[1] % size)

    def locate(self, column, row, jitter):
        """Cell of a sample position and whether its offset matches the jitter phase."""
        size = self.rate[row][column]
        cell = (column - column % size, row - row % size)
        on_phase = column % size == jitter[0] % size and row % size == jitter[1] % size
        return cell, on_phase


_geometry_cache = {}


def band_geometry(settings, eye, band):
    key = (settings.width, settings.bands, settings.fovea[eye], settings.regions[eye], band)
    if key not in _geometry_cache:
        _geometry_cache[key] = BandGeometry(settings, eye, band)
    return _geometry_cache[key]


# Arithmetic

def reproject(settings, band, x, y, motion_x, motion_y):
    frame_row = BAND_ROWS * band + y
    history_x = clamp(8 * x - motion_x, 0, 8 * (settings.width - 1))
    history_y = clamp(8 * frame_row - motion_y, 0, 8 * (BAND_ROWS * settings.bands - 1))
    column = history_x >> 3
    fraction_x = history_x & 7
    row = (history_y >> 3) - BAND_ROWS * band
    fraction_y = history_y & 7
    inside = (x - 8 <= column and column + (fraction_x != 0) <= x + 6
              and -2 <= row and row + (fraction_y != 0) <= 25)
    return column, row, fraction_x, fraction_y, inside


def bilinear(t00, t01, t10, t11, fraction_x, fraction_y):
    return tuple(((8 - fraction_x) * (8 - fraction_y) * a + fraction_x * (8 - fraction_y) * b
                  + (8 - fraction_x) * fraction_y * c + fraction_x * fraction_y * d + 32) >> 6
                 for a, b, c, d in zip(t00, t01, t10, t11))


def blend_channel(estimate, clamped, weight):
    # Python's >> floors negative values, which is the arithmetic shift required
    return sat12(clamped + ((weight * (estimate - clamped) + 128) >> 8))


@dataclass
class Pixel:
    colour: tuple
    flags: int
    count: int
    outcome: str


def compute_pixel(settings, band, x, y, neighbourhood, history):
    """One pixel from its nine samples (own cell in the middle) and the eye's history image.

    Returns None when a history texel that the pixel reads is undefined.
    """
    own = neighbourhood[4]
    estimate = own.colour
    low = tuple(min(sample.colour[channel] for sample in neighbourhood) for channel in range(3))
    high = tuple(max(sample.colour[channel] for sample in neighbourhood) for channel in range(3))

    column, row, fraction_x, fraction_y, inside = reproject(
        settings, band, x, y, own.motion_x, own.motion_y)
    if not inside:
        return Pixel(estimate, own.flags, 1, "band")

    frame_row = BAND_ROWS * band + row
    right = column + (fraction_x != 0)
    below = frame_row + (fraction_y != 0)
    footprint = [history.texel(column, frame_row), history.texel(right, frame_row),
                 history.texel(column, below), history.texel(right, below)]
    if any(texel is None for texel in footprint):
        return None

    filtered = bilinear(*(texel[1] for texel in footprint), fraction_x, fraction_y)
    nearest = footprint[(2 if fraction_y >= 4 else 0) + (1 if fraction_x >= 4 else 0)]
    count = nearest[0]

    threshold = settings.threshold
    if any(value < lo - threshold or value > hi + threshold
           for value, lo, hi in zip(filtered, low, high)):
        return Pixel(estimate, own.flags, 1, "threshold")

    clamped = tuple(clamp(value, lo, hi) for value, lo, hi in zip(filtered, low, high))
    weight = settings.blend[count]
    colour = tuple(blend_channel(e, c, weight) for e, c in zip(estimate, clamped))
    outcome = "clamped" if clamped != filtered else "kept"
    return Pixel(colour, own.flags, min(count + 1, COUNT_MAX), outcome)


# History memory image

class HistoryImage:
    """One eye's image: texels (count, colour) in band-column word order, None if undefined."""

    def __init__(self, width, bands, words=None):
        self.width = width
        self.bands = bands
        size = BAND_ROWS * bands * width
        self.words = list(words) if words is not None else [None] * size
        assert len(self.words) == size

    def index(self, x, frame_row):
        return (frame_row // BAND_ROWS) * BAND_ROWS * self.width + BAND_ROWS * x + frame_row % BAND_ROWS

    def texel(self, x, frame_row):
        return self.words[self.index(x, frame_row)]

    def write(self, x, frame_row, texel):
        self.words[self.index(x, frame_row)] = texel

    def copy(self):
        return HistoryImage(self.width, self.bands, self.words)


class HistoryMemory:
    """The DMA's two images per eye: frame n writes image n mod 2 and reads image (n + 1) mod 2."""

    def __init__(self, width, bands, initial):
        self.images = [[HistoryImage(width, bands), initial[eye].copy()] for eye in range(2)]

    def prefetch(self, frame, eye):
        return self.images[eye][(frame + 1) % 2]

    def write_back(self, frame, eye):
        return self.images[eye][frame % 2]


# Frame function

@dataclass
class Group:
    eye: int
    band: int
    column: int
    index: int
    pixels: list
    texels: list
    undefined: int
    foveal: bool
    delivered: bool = True
    release_beat: int = None
    last_sample_beat: int = None
    outcomes: list = field(default_factory=list)


def compute_band(settings, eye, band, samples, history, delivered=None):
    """Pixels and texels of every group of one band.

    samples maps cell origin to Sample for every usable sample. delivered, if
    given, lists for each group in band order whether it leaves the unit.
    """
    geometry = band_geometry(settings, eye, band)
    groups = []
    for x in range(settings.width):
        for index in range(GROUPS_PER_COLUMN):
            number = GROUPS_PER_COLUMN * x + index
            present = delivered is None or delivered[number]
            pixels, texels, outcomes = [], [], []
            undefined = 0
            foveal = True
            for lane in range(GROUP_ROWS):
                y = GROUP_ROWS * index + lane
                foveal = foveal and geometry.rate[y][x] == 1
                cells = geometry.neighbours[y][x]
                pixel = None
                if present and all(cell in samples for cell in cells):
                    pixel = compute_pixel(settings, band, x, y,
                                          [samples[cell] for cell in cells], history)
                if pixel is None:
                    undefined |= 1 << lane
                    pixels.append(None)
                    texels.append(None)
                    outcomes.append(None)
                else:
                    pixels.append((pixel.colour, pixel.flags))
                    texels.append((pixel.count, pixel.colour))
                    outcomes.append(pixel.outcome)
            groups.append(Group(eye, band, x, index, pixels, texels, undefined, foveal,
                                present, outcomes=outcomes))
    return groups


def band_order(bands):
    return [(eye, band) for band in range(bands) for eye in (0, 1)]


def run_frame(settings, samples, history, delivered=None):
    """Every group of a frame in stream order.

    samples[(eye, band)] maps cell origin to Sample, history[eye] is the image
    that the frame's prefetch reads, delivered[(eye, band)] as in compute_band.
    """
    groups = []
    for eye, band in band_order(settings.bands):
        groups.extend(compute_band(settings, eye, band, samples[(eye, band)], history[eye],
                                   None if delivered is None else delivered[(eye, band)]))
    return groups


def write_back(image, groups):
    """Texels of the delivered groups into an image; the others keep what the image held."""
    for group in groups:
        if not group.delivered:
            continue
        for lane, texel in enumerate(group.texels):
            image.write(group.column, BAND_ROWS * group.band + GROUP_ROWS * group.index + lane, texel)


# Sample stream

@dataclass
class Lane:
    column: int
    row: int
    sample: Sample


@dataclass
class Beat:
    lanes: list = field(default_factory=list)
    release: bool = False
    band_start: bool = False
    frame_start: bool = False
    eye: int = 0
    band: int = 0

    def tuser(self):
        value = 0
        for number, lane in enumerate(self.lanes):
            value |= (lane.column | lane.row << 12 | 1 << 17) << 18 * number
        value |= self.release << 54
        if self.band_start:
            value |= 1 << 55 | self.frame_start << 56 | self.eye << 57 | (self.band & 0xFF) << 58
        return value

    def tdata(self):
        return sum(lane.sample.word() << 64 * number for number, lane in enumerate(self.lanes))

    def word(self):
        return self.tuser() << 192 | self.tdata()

    @classmethod
    def from_word(cls, word):
        tdata = word & (1 << 192) - 1
        tuser = word >> 192
        lanes = []
        for number in range(3):
            field_bits = tuser >> 18 * number & 0x3FFFF
            if field_bits >> 17 & 1:
                lanes.append(Lane(field_bits & 0xFFF, field_bits >> 12 & 0x1F,
                                  Sample.from_word(tdata >> 64 * number & (1 << 64) - 1)))
        band_start = bool(tuser >> 55 & 1)
        return cls(lanes, bool(tuser >> 54 & 1), band_start,
                   band_start and bool(tuser >> 56 & 1),
                   tuser >> 57 & 1 if band_start else 0,
                   tuser >> 58 & 0xFF if band_start else 0)


@dataclass
class BandRecord:
    arrivals: dict
    releases: list


@dataclass
class FrameRecord:
    settings: Settings
    bands: dict
    errors_required: int = 0
    errors_allowed: int = 0


class Ingest:
    """The unit's view of a sample stream, fed in pieces.

    frame_settings[f] is the set that the f-th frame-start beat of the stream
    applies. frames gets a FrameRecord for each frame start, holding every
    accepted sample with the index of its beat, the beat that released each
    group (None if the group never leaves) and the ERRORS bits. Bits raised by
    a sample that fails one check only are required; a sample that fails
    several checks must raise at least one of them, so those are allowed.
    """

    def __init__(self, frame_settings):
        self.frame_settings = frame_settings
        self.frames = []
        self.beats = 0
        self.synced = False
        self.current = None
        self.expected = None
        self.count = 0
        self.last_cell = None
        self.after_start = False

    def flag(self, bits):
        frame = self.frames[-1]
        if bin(bits).count("1") == 1:
            frame.errors_required |= bits
        frame.errors_allowed |= bits

    def lose_sync(self):
        self.flag(SMP_MARK)
        self.synced = False
        self.current = None
        self.expected = None

    def start_band(self, eye, band):
        self.current = (eye, band)
        self.count = 0
        self.last_cell = None

    def feed(self, beats):
        for beat in beats:
            self.step(self.beats, beat)
            self.beats += 1
        return self

    def step(self, index, beat):
        after_start = self.after_start
        self.after_start = False
        if beat.frame_start:
            settings = self.frame_settings[len(self.frames)]
            frame = FrameRecord(settings, {})
            for eye, band in band_order(settings.bands):
                frame.bands[(eye, band)] = BandRecord(
                    {}, [None] * (GROUPS_PER_COLUMN * settings.width))
            self.frames.append(frame)
        if not self.frames:
            return
        frame = self.frames[-1]

        if not self.synced:
            if not beat.frame_start:
                return
            self.synced = True
            self.start_band(0, 0)
        elif self.current is None:
            if beat.band_start and (beat.frame_start, beat.eye, beat.band) == self.expected:
                self.start_band(beat.eye, beat.band)
                self.after_start = True
            elif beat.band_start or beat.release:
                self.lose_sync()
                return
            else:
                return
        elif beat.band_start:
            self.lose_sync()
            return

        # A band laid out ahead takes the beat after its band-start beat in
        # the next cycle, unchecked, so a release there is a mark error. The
        # band after a resynchronizing frame start holds that cycle off.
        if beat.release and (beat.band_start or after_start):
            self.lose_sync()
            return

        settings = frame.settings
        record = frame.bands[self.current]
        geometry = band_geometry(settings, *self.current)
        next_column = self.count // GROUPS_PER_COLUMN
        for lane in beat.lanes:
            failed = 0
            if not next_column <= lane.column <= next_column + WINDOW_RIGHT:
                failed |= SMP_WINDOW
            if lane.column < settings.width and lane.row < BAND_ROWS:
                cell, on_phase = geometry.locate(lane.column, lane.row, settings.jitter)
                if self.last_cell is not None and cell <= self.last_cell:
                    failed |= SMP_ORDER
                if not on_phase:
                    failed |= SMP_JITTER
            else:
                failed |= SMP_WINDOW
            if failed:
                self.flag(failed)
                continue
            record.arrivals[cell] = (index, lane.sample)
            self.last_cell = cell

        if beat.release:
            record.releases[self.count] = index
            self.count += 1
            if self.count == GROUPS_PER_COLUMN * settings.width:
                eye, band = self.current
                self.current = None
                if eye == 0:
                    self.expected = (False, 1, band)
                elif band + 1 < settings.bands:
                    self.expected = (False, 0, band + 1)
                else:
                    self.expected = (True, 0, 0)


def ingest(beats, frame_settings):
    return Ingest(frame_settings).feed(beats).frames


def usable_samples(geometry, record):
    """Samples that were in the buffer by the release of the first group that needs them."""
    usable = {}
    for cell, (beat, sample) in record.arrivals.items():
        release = record.releases[geometry.first_group[cell]]
        if release is not None and beat <= release:
            usable[cell] = sample
    return usable


def run_stream_frame(record, history):
    """run_frame for one ingested frame, with its release and last-sample beats."""
    settings = record.settings
    samples = {}
    delivered = {}
    for (eye, band), band_record in record.bands.items():
        geometry = band_geometry(settings, eye, band)
        samples[(eye, band)] = usable_samples(geometry, band_record)
        delivered[(eye, band)] = [beat is not None for beat in band_record.releases]
    groups = run_frame(settings, samples, history, delivered)
    for group in groups:
        band_record = record.bands[(group.eye, group.band)]
        number = GROUPS_PER_COLUMN * group.column + group.index
        group.release_beat = band_record.releases[number]
        if group.release_beat is not None:
            geometry = band_geometry(settings, group.eye, group.band)
            arrived = [band_record.arrivals[cell][0] for cell in geometry.needs[number]
                       if cell in band_record.arrivals]
            group.last_sample_beat = max(arrived) if arrived else None
    return groups
