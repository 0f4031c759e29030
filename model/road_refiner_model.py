from collections import deque
from dataclasses import dataclass, field, replace


# SIZES

WINDOW = 12
RANGE_CELLS = 64
LATERAL_CELLS = 16
MAP_CELLS = RANGE_CELLS * LATERAL_CELLS
PASS_CYCLES_PER_CELL = 40
STEP_CYCLES = PASS_CYCLES_PER_CELL * MAP_CELLS
RESULT_LATENCY = 18
INVALID_COST = 511
SETUP_CYCLES = 96
DRAIN_CYCLES = 64
INIT_CYCLES = 256

# TIMING BOUNDS OF THE MODEL
# Outcomes are computed only where every time inside these bounds gives the
# same answer. Anything closer raises Ambiguous so that a scenario is moved.

PASS_START_SLACK = DRAIN_CYCLES
# A frame start pixel this long after the last pixel of a frame meets the cycle of its
# warp end. The pass runs on core_clk alone, so the gap holds after every normal frame end.
FRAME_END_TO_WARP_END = 60 + 2 * STEP_CYCLES
STEP_SLACK = 16
SETUP_SURELY_RUNNING = 8
SKY_SETUP_SURELY_RUNNING = 2          # a setup outlasts the pixel slot it starts in
SETUP_SURELY_BUSY = 32                # any setup, from its row end to its earliest finish
SETUP_LAST_READ = 81                  # last prior read of a setup with prior, after its row end
READ_SLACK = 4
INIT_SLACK = 600 - INIT_CYCLES
CONFIG_SLACK = 200
COMMIT_SLACK = 300
STATUS_SLACK = 160
RING_RESET_ECHO = 400
STALL_READ_AHEAD = 120
RANDOM_READY_SPREAD = 3
MBIST_SYNC = (2, 6)
MBIST_RELEASE = (3, 16)
MBIST_CYCLES = (10240, 40000)
MBIST_FIRST_ISSUE = (MBIST_SYNC[0] + 4, MBIST_SYNC[1] + 6)     # from the MBIST command to the first operation
MBIST_FAULT_SLACK = 8                  # the read and its compare, and the next falling edge for a stuck bit
CORE_PERIOD_PS = 7352
SCAN_PERIOD_PS = 40000
SCAN_LEAD_PS = 20000                   # test_mode before the first shift edge
SCAN_EXIT_CYCLES = 4                   # both resets low and test_mode low before the command ends
SCAN_SLACK = 30                        # ring settling, slot alignment and a scan_en that falls after test_mode
RING_CYCLE = (5, 6)
RING_PACKET = (10, 60)
RING_WORD = (4, 12)
# The ring side sees a core reset or BIST hold within three ring cycles, and the core ready again
# after its wait of 32 cycles and two or three ring cycles of synchroniser.
CORE_SEEN_HELD = 3 * RING_CYCLE[1]
CORE_SEEN_READY = (36, 64)
WAIT_BEATS_SLACK = 4

# STREAM CUT
# After a cut the beats held in the output register and the skid buffer are sent.
CUT_PENDING_BEATS = 2

# FRAME TAG
TAG_SHIFT = 58
TAG_COUNT = 16

# COMMAND OPCODES

END = 0x00
WAIT = 0x01
PIXEL = 0x02
RING_WRITE = 0x03
RING_READ = 0x04
TREADY = 0x05
CORE_RESET = 0x06
RING_RESET = 0x07
MBIST = 0x08
WAIT_MBIST = 0x09
WAIT_BEATS = 0x0A
RING_RAW = 0x0B
RING_EXPECT = 0x0C
FIGURE_START = 0x0D
FIGURE_STOP = 0x0E
TEST_MODE = 0x0F
SRAM_FAULT = 0x10

SRAM_MACROS = 16                       # line banks 0 to 7, prior banks 8 to 11, current banks 12 to 15
CLEAR_FAULTS = 0xFF

READY_HIGH = 0
READY_LOW = 1
READY_RANDOM = 2

# STATUS BITS

PIXEL_TOO_SOON = 0
LINE_LENGTH = 1
LINE_BLANKING = 2
SHORT_FRAME = 3
LONG_FRAME = 4
MAP_OVERRUN = 5
STREAM_CUT = 6
NO_MOTION = 7
COMMIT_DROPPED = 8
PASS_SKIPPED = 9
STATUS_WIDTH = 10

# RESULT FIELDS

DISPARITY_MASK = 0x3FF
FULL_MASK = 0xFFFFFFFF
NO_DISPARITY_MASK = FULL_MASK & ~DISPARITY_MASK
ROAD_FLAG_MASK = 0xFFFC0000


class Ambiguous(Exception):
    pass


# FIXED POINT

def sat_u(bits, value):
    return min(max(value, 0), (1 << bits) - 1)


def sat_s(bits, value):
    return min(max(value, -(1 << (bits - 1))), (1 << (bits - 1)) - 1)


def clamp(value, low, high):
    return min(max(value, low), high)


def signed(bits, value):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# MEMORY BIST
# March C- on 256 words, per pass: up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0).
# Passes run on port A with a solid and then a checkerboard background, then the same on port B,
# which only the line banks have. One operation is issued per cycle.

MARCH_WORDS = 256
MARCH_ELEMENTS = ((False, 1, 0), (False, 2, 0), (False, 2, 1), (True, 2, 0), (True, 2, 1), (False, 1, 0))  # down, steps, read
MARCH_PASSES = ((0, 0), (0, 1), (1, 0), (1, 1))      # port, background


def march_reads(macro):
    # issue, address, value and background of each read of the macro
    issue = 0
    for port, background in MARCH_PASSES:
        if port and macro >= 8:
            issue += sum(steps for _, steps, _ in MARCH_ELEMENTS) * MARCH_WORDS
            continue
        for number, (down, steps, value) in enumerate(MARCH_ELEMENTS):
            for count in range(MARCH_WORDS):
                address = MARCH_WORDS - 1 - count if down else count
                if number > 0:
                    yield issue, address, value, background
                issue += steps


def bist_fault_found(macro, address, bit, level, earliest, latest):
    # A bit stuck from some operation between earliest and latest fails BIST if a later read expects the
    # other level. Reads inside that span can go either way, so they must not be the only ones that decide.
    def expected(value, background):
        return value ^ (background if bit % 2 == 0 else 0)

    surely = False
    maybe = False
    for issue, read_address, value, background in march_reads(macro):
        if read_address != address or expected(value, background) == level:
            continue
        if issue > latest:
            surely = True
        elif issue >= earliest:
            maybe = True
    if maybe and not surely:
        raise Ambiguous(f"stuck bit of SRAM macro {macro} planted between operations {earliest} and {latest} "
                        "may or may not meet a read")
    return surely


# REGISTERS

@dataclass(frozen=True)
class Register:
    address: int
    name: str
    reset: int
    width: int
    access: str


REGISTERS = (
    Register(0x00, "IDENT", 0x5248, 16, "RO"),
    Register(0x01, "CONTROL", 0x0003, 3, "RW"),
    Register(0x02, "STATUS", 0, STATUS_WIDTH, "W1C"),
    Register(0x03, "REVISION", 1, 4, "RO"),
    Register(0x04, "FRAME_WIDTH", 1920, 11, "RW"),
    Register(0x05, "FRAME_HEIGHT", 1200, 11, "RW"),
    Register(0x06, "ROI_FIRST_ROW", 0, 11, "RW"),
    Register(0x07, "ROI_LAST_ROW", 1199, 11, "RW"),
    Register(0x08, "ROI_FIRST_COLUMN", 0, 11, "RW"),
    Register(0x09, "ROI_LAST_COLUMN", 1919, 11, "RW"),
    Register(0x0A, "HORIZON_ROW", 8960, 16, "RW"),
    Register(0x0B, "FOCAL_LENGTH", 1400, 16, "RW"),
    Register(0x0C, "ROW_GAIN", 16384, 16, "RW"),
    Register(0x0D, "CAMERA_HEIGHT", 9830, 16, "RW"),
    Register(0x0E, "INV_HEIGHT", 13653, 16, "RW"),
    Register(0x0F, "RANGE_GAIN", 6720, 16, "RW"),
    Register(0x10, "RANGE_OFFSET", 1024, 16, "RW"),
    Register(0x11, "CENTRE_COLUMN", 960, 11, "RW"),
    Register(0x12, "LATERAL_GAIN", 2458, 16, "RW"),
    Register(0x13, "DISP_PRECISION", 1024, 16, "RW"),
    Register(0x14, "PRIOR_GAIN", 4096, 16, "RW"),
    Register(0x15, "PROCESS_NOISE", 105, 16, "RW"),
    Register(0x16, "INITIAL_VARIANCE", 41, 16, "RW"),
    Register(0x17, "UNIQUENESS_MARGIN", 3, 9, "RW"),
    Register(0x18, "MAX_COST", 20, 9, "RW"),
    Register(0x19, "HEIGHT_GATE", 1229, 16, "RW"),
    Register(0x1A, "INV_CELL_LENGTH", 4096, 16, "RW"),
    Register(0x1B, "INV_CELL_WIDTH", 8192, 16, "RW"),
    Register(0x1C, "CELL_ASPECT", 8192, 16, "RW"),
    Register(0x1D, "INV_CELL_ASPECT", 2048, 16, "RW"),
    Register(0x20, "EGO_YAW", 0, 16, "RW"),
    Register(0x21, "EGO_PITCH", 0, 16, "RW"),
    Register(0x22, "EGO_FORWARD", 0, 16, "RW"),
    Register(0x23, "EGO_LATERAL", 0, 16, "RW"),
    Register(0x24, "EGO_COMMIT", 0, 1, "W"),
)

REGISTER_BY_NAME = {register.name: register for register in REGISTERS}
REGISTER_BY_ADDRESS = {register.address: register for register in REGISTERS}
CONFIG_REGISTERS = tuple(
    register.name for register in REGISTERS
    if register.address == 0x01 or 0x04 <= register.address <= 0x1D)
MOTION_REGISTERS = ("EGO_YAW", "EGO_PITCH", "EGO_FORWARD", "EGO_LATERAL")

RING_NODE = 0x21
COMMAND_WRITE = 0b01
COMMAND_READ = 0b10
COMMAND_RESPONSE = 0b11


def ring_header(command, address, node=RING_NODE):
    return (command << 14) | (node << 8) | address


# CONFIGURATION

@dataclass(frozen=True)
class Config:
    fuse_enable: int = 1
    prior_enable: int = 1
    frame_tag: int = 0
    frame_width: int = 1920
    frame_height: int = 1200
    roi_first_row: int = 0
    roi_last_row: int = 1199
    roi_first_column: int = 0
    roi_last_column: int = 1919
    horizon_row: int = 8960
    focal_length: int = 1400
    row_gain: int = 16384
    camera_height: int = 9830
    inv_height: int = 13653
    range_gain: int = 6720
    range_offset: int = 1024
    centre_column: int = 960
    lateral_gain: int = 2458
    disp_precision: int = 1024
    prior_gain: int = 4096
    process_noise: int = 105
    initial_variance: int = 41
    uniqueness_margin: int = 3
    max_cost: int = 20
    height_gate: int = 1229
    inv_cell_length: int = 4096
    inv_cell_width: int = 8192
    cell_aspect: int = 8192
    inv_cell_aspect: int = 2048

    @classmethod
    def from_registers(cls, values):
        fields = {name.lower(): values[name] for name in CONFIG_REGISTERS if name != "CONTROL"}
        control = values["CONTROL"]
        return cls(fuse_enable=control & 1, prior_enable=(control >> 1) & 1, frame_tag=(control >> 2) & 1,
                   **fields)

    def in_region(self, row, column):
        return (self.roi_first_row <= row <= self.roi_last_row
                and self.roi_first_column <= column <= self.roi_last_column)


CONFIG_DEFAULT = Config()
WARP_FIELDS = ("range_offset", "process_noise", "initial_variance", "inv_cell_length",
               "inv_cell_width", "cell_aspect", "inv_cell_aspect")


@dataclass(frozen=True)
class Motion:
    yaw: int = 0
    pitch: int = 0
    forward: int = 0
    lateral: int = 0

    @classmethod
    def from_registers(cls, values):
        return cls(*(signed(16, values[name]) for name in MOTION_REGISTERS))


ZERO_MOTION = Motion()


# ROW SETUP

@dataclass(frozen=True)
class RowFactors:
    row: int
    d0: int
    sky: bool
    map_row: bool = False
    r: int = 0
    inv: int = 0
    k: int = 0
    g: int = 0
    s: int = 0
    w: int = 0
    kk: int = 0
    centre_column: int = 0


def horizon(config, pitch):
    return config.horizon_row - ((config.focal_length * pitch) >> 11)


def row_factors(config, row, pitch):
    dv = 16 * row - horizon(config, pitch)
    d0 = 0 if dv <= 0 else sat_u(12, (config.row_gain * dv) >> 16)
    if d0 < 16:
        return RowFactors(row=row, d0=d0, sky=True)
    inv = (1 << 24) // d0
    k = sat_u(20, (config.camera_height * inv) >> 17)
    g = sat_u(18, (d0 * config.inv_height) >> 10)
    z = ((config.range_gain * inv) >> 16) - config.range_offset
    r = z >> 8
    s = sat_u(20, (config.lateral_gain * inv) >> 16)
    w = sat_u(32, (config.disp_precision * g * g) >> 14)
    kk = sat_u(32, (config.prior_gain * k * k) >> 20)
    return RowFactors(row=row, d0=d0, sky=False, map_row=0 <= r <= RANGE_CELLS - 1,
                      r=r, inv=inv, k=k, g=g, s=s, w=w, kk=kk, centre_column=config.centre_column)


@dataclass(frozen=True)
class PreparedRow:
    factors: RowFactors = None
    with_prior: bool = False
    cache: tuple = None


RESET_ROW = PreparedRow()


def prepare_row(config, row, pitch, with_prior, prior):
    factors = row_factors(config, row, pitch)
    cache = None
    if with_prior and factors.map_row:
        first = LATERAL_CELLS * factors.r
        cache = tuple((cell[0], cell[1]) for cell in prior[first:first + LATERAL_CELLS])
    return PreparedRow(factors=factors, with_prior=with_prior, cache=cache)


# PIXEL PATH

@dataclass(frozen=True)
class Match:
    disparity: int
    cost: int
    unique: bool
    accepted: bool


def lateral_cell(config, factors, column):
    # The setup takes CENTRE_COLUMN with the row's other factors, so a write during
    # the row moves none of its cells. The config argument stays for the case generator.
    x = (column - factors.centre_column) * factors.s
    return (x >> 16) + LATERAL_CELLS // 2


def match_pixel(config, left, codes, column, beyond, centre, weight):
    base = clamp((centre >> 4) - WINDOW // 2, 0, 256 - WINDOW)
    costs = []
    for j in range(WINDOW):
        disparity = base + j
        source = None if beyond else column - disparity
        if source is None or source < 0:
            costs.append(INVALID_COST)
            continue
        hamming = (left ^ codes[source]).bit_count()
        penalty = min(255, (weight * (16 * disparity - centre) ** 2) >> 16)
        costs.append(hamming + penalty)

    best = min(range(WINDOW), key=lambda j: (costs[j], j))
    least = costs[best]
    runner_up = min(costs[j] for j in range(WINDOW) if abs(j - best) >= 2)

    if best in (0, WINDOW - 1):
        return Match(4 * (base + best), least, False, False)

    below, above = costs[best - 1], costs[best + 1]
    numerator = below - above
    denominator = below - 2 * least + above
    step = 0
    if denominator != 0:
        if 4 * abs(numerator) >= 3 * denominator:
            step = 2
        elif 4 * abs(numerator) >= denominator:
            step = 1
    sign = (numerator > 0) - (numerator < 0)
    disparity = 4 * (base + best) + sign * step
    unique = runner_up - least >= config.uniqueness_margin
    return Match(disparity, least, unique, unique and least <= config.max_cost)


def result_word(match, road, cell):
    word = match.disparity & DISPARITY_MASK
    word |= min(match.cost, 63) << 10
    word |= int(match.unique) << 16
    word |= int(match.accepted) << 17
    word |= int(road) << 18
    if road:
        word |= cell << 19
    return word


@dataclass(frozen=True)
class PixelResult:
    value: int
    mask: int
    road: bool = False
    cell: int = 0
    measurement: tuple = None


def measurement(config, factors, disparity):
    height = ((disparity * 4 - factors.d0) * factors.k) >> 8
    if abs(height) > config.height_gate:
        return None
    return factors.w, (factors.w * height) >> 15


def evaluate_pixel(config, prepared, row_mode, row, eligible, column, left, codes):
    beyond = column is None or column >= config.frame_width
    factors = prepared.factors

    if row_mode == "unspecified":
        return PixelResult(value=0, mask=ROAD_FLAG_MASK)

    if factors is None:
        if not beyond:
            return PixelResult(value=0, mask=ROAD_FLAG_MASK)
        match = match_pixel(config, left, codes, column, True, 0, 0)
        return PixelResult(value=result_word(match, False, 0), mask=NO_DISPARITY_MASK)

    centre, weight, road, cell = factors.d0, 0, False, 0
    if row_mode == "prepared" and factors.map_row and column is not None:
        lateral = lateral_cell(config, factors, column)
        in_cell = 0 <= lateral <= LATERAL_CELLS - 1
        if in_cell and prepared.with_prior:
            road = eligible and config.in_region(row, column)
            if beyond:
                if road:
                    raise Ambiguous("road flag of a pixel beyond the line")
            else:
                mean, precision = prepared.cache[lateral]
                centre = clamp(factors.d0 + ((factors.g * mean) >> 16), 0, 4095)
                if config.prior_enable:
                    weight = sat_u(16, (precision * factors.kk) >> 20)
                cell = LATERAL_CELLS * factors.r + lateral

    match = match_pixel(config, left, codes, column, beyond, centre, weight)
    fused = None
    if road and match.accepted:
        fused = measurement(config, factors, match.disparity)
        if fused is not None:
            fused = (cell,) + fused
    return PixelResult(value=result_word(match, road, cell), mask=FULL_MASK,
                       road=road, cell=cell, measurement=fused)


def merge_results(results):
    # A field that one alternative leaves unspecified stays unchecked; every
    # other field must agree.
    results = list(results)
    first = results[0]
    mask = FULL_MASK
    for result in results:
        mask &= result.mask
    for result in results[1:]:
        same_effect = (result.road, result.cell, result.measurement) == (first.road, first.cell, first.measurement)
        if not same_effect or (result.value ^ first.value) & mask:
            return None
    return PixelResult(value=first.value & mask, mask=mask, road=first.road, cell=first.cell,
                       measurement=first.measurement)


# MAP

def initial_precision(config):
    if config.initial_variance == 0:
        return (1 << 24) - 1
    return min((1 << 24) - 1, (1 << 16) // config.initial_variance)


def add_measurement(current, w, wh):
    total, weighted = current
    total += w
    weighted += wh
    if total > 0xFFFFFFFF or not -(1 << 31) <= weighted < (1 << 31):
        return current
    return total, weighted


def convert_cell(prior, current, stale):
    mean, precision, product = prior
    total, weighted = (0, 0) if stale else current
    precision_sum = sat_u(32, (precision << 6) + total)
    height_sum = sat_s(32, (product << 5) + weighted)
    if precision_sum == 0:
        variance = 0xFFFFFFFF
    else:
        variance = min(0xFFFFFFFF, (1 << 34) // precision_sum)
    return sat_s(16, (height_sum * variance) >> 19), variance


def warp_terms(config, motion):
    forward = (motion.forward * config.inv_cell_length) >> 12
    lateral = (motion.lateral * config.inv_cell_width) >> 12
    yaw_range = (motion.yaw * config.inv_cell_aspect) >> 12
    yaw_lateral = (motion.yaw * config.cell_aspect) >> 12
    return forward, lateral, yaw_range, yaw_lateral


def warp_cell(config, terms, posterior, r, l):
    forward, lateral, yaw_range, yaw_lateral = terms
    range_centre = 256 * r + config.range_offset + 128
    lateral_centre = 256 * l - 1920
    source_range = 256 * r + forward - ((yaw_range * lateral_centre) >> 15)
    source_lateral = 256 * l + lateral + ((yaw_lateral * range_centre) >> 15)
    r0, fr = source_range >> 8, source_range & 255
    l0, fl = source_lateral >> 8, source_lateral & 255

    w11 = fr * fl
    weights = {(0, 0): 65536 - 256 * fr - 256 * fl + w11, (1, 0): 256 * fr - w11,
               (0, 1): 256 * fl - w11, (1, 1): w11}
    flat = (0, config.initial_variance << 12)
    mean_sum = 0
    variance_sum = 0
    for (i, j), weight in weights.items():
        rn, ln = r0 + i, l0 + j
        inside = 0 <= rn < RANGE_CELLS and 0 <= ln < LATERAL_CELLS
        mean, variance = posterior[LATERAL_CELLS * rn + ln] if inside else flat
        mean_sum += weight * mean
        variance_sum += weight * variance
    mean = mean_sum >> 16
    variance = sat_u(32, (variance_sum >> 16) + (config.process_noise << 4))
    precision = (1 << 24) - 1 if variance == 0 else min((1 << 24) - 1, (1 << 28) // variance)
    return mean, precision, sat_s(24, (precision * mean) >> 14)


def warp_map(config, motion, posterior):
    terms = warp_terms(config, motion)
    return [warp_cell(config, terms, posterior, cell // LATERAL_CELLS, cell % LATERAL_CELLS)
            for cell in range(MAP_CELLS)]


def metric_cell(config, mean, variance):
    height = config.camera_height
    denominator = max(height + 2 * mean, 1024)
    gain = sat_u(18, (height << 14) // denominator)
    metric_height = sat_s(16, (mean * gain) >> 14)
    metric_variance = sat_u(32, (((variance * gain) >> 14) * gain) >> 14)
    return metric_height, metric_variance


def stream_beat(config, cell, mean, variance):
    metric_height, metric_variance = metric_cell(config, mean, variance)
    data = (cell << 48) | (metric_variance << 16) | (metric_height & 0xFFFF)
    return (int(cell == MAP_CELLS - 1) << 64) | data


CLOSING_BEAT = (1 << 65) | (1 << 64)


def tagged(beat, tag):
    return beat | (tag << TAG_SHIFT)


# TIME

@dataclass(frozen=True)
class When:
    nominal: int
    anchor: int = 0
    spread: int = 0

    def __add__(self, cycles):
        return When(self.nominal + cycles, self.anchor, self.spread)

    def widen(self, cycles):
        return When(self.nominal, self.anchor, self.spread + cycles)

    def earlier(self, cycles):
        return When(self.nominal - cycles, self.anchor, self.spread + cycles)


class Clock:
    # Every stimulus command of inexact length (ring traffic, BIST, waits on
    # the stream) opens a new anchor. Two times share the slack of the
    # anchors before the older one, so their difference carries only the
    # slack opened between them.

    def __init__(self):
        self.slack = [0]

    def anchor(self, width):
        self.slack.append(self.slack[-1] + width)
        return len(self.slack) - 1

    def gap(self, first, second):
        drift = self.slack[second.anchor] - self.slack[first.anchor]
        base = second.nominal - first.nominal
        return base + min(drift, 0) - first.spread, base + max(drift, 0) + second.spread

    def order(self, first, second, margin=0):
        low, high = self.gap(first, second)
        if low > margin:
            return True
        if high < -margin:
            return False
        return None

    def before(self, first, second, what, margin=0):
        answer = self.order(first, second, margin)
        if answer is None:
            low, high = self.gap(first, second)
            raise Ambiguous(f"{what}: gap {low} to {high} cycles")
        return answer

    def latest(self, first, second):
        if first.anchor > second.anchor:
            first, second = second, first
        drift = self.slack[second.anchor] - self.slack[first.anchor]
        low = max(first.nominal - second.nominal - drift, 0)
        high = max(first.nominal - second.nominal + first.spread, second.spread)
        return When(second.nominal + low, second.anchor, high - low)

    def rebase(self, moment):
        drift = self.slack[-1] - self.slack[moment.anchor]
        return When(moment.nominal - drift, self.anchor(drift + moment.spread), 0)


# COMMANDS

@dataclass
class Command:
    op: int
    value: int = 0
    address: int = 0
    mask: int = 0xFFFF
    left: int = 0
    right: int = 0
    frame_start: bool = False
    line_start: bool = False
    valid: bool = True
    seed: int = 0

    def encode(self):
        op = self.op
        if op == PIXEL:
            fields = ((int(self.frame_start) << 65) | (int(self.line_start or self.frame_start) << 64)
                      | (self.left << 32) | self.right)
        elif op == RING_WRITE:
            fields = (self.address << 16) | self.value
        elif op == RING_READ:
            fields = (self.mask << 32) | (self.address << 16) | self.value
        elif op == TREADY:
            fields = (self.seed << 32) | self.value
        elif op == RING_RAW:
            fields = (int(self.valid) << 16) | self.value
        else:
            fields = self.value
        return (op << 120) | fields


# FRAME PASS STATE

@dataclass
class Frame:
    start: When
    fused: bool = None


@dataclass
class Stream:
    words: list
    start: When
    index: int = 0
    present: When = None
    cut: bool = False
    pending: list = field(default_factory=list)
    closing: When = None
    complete: bool = False            # its last beat was read before the cut, so no closing beat follows
    done: bool = False
    tag: int = 0
    closing_tag: int = 0


@dataclass
class Pass:
    start: When
    warp_end: When
    stream: Stream
    warp_done: When = None            # exact after a normal frame end, else as warp_end


@dataclass
class Outcome:
    commands: list
    results: list
    beats: list
    passes: int
    cycles: int
    pixels: int


# MODEL

class RefinerModel:

    def __init__(self):
        self.clock = Clock()
        self.now = When(0)
        self.results = []
        self.result_moments = []
        self.beats = []
        self.last_beat_time = None
        self.pass_count = 0
        self.pixel_count = 0
        self.trace = []
        self.origins = []
        self.frame_count = 0

        # ring domain
        self.registers = {register.name: register.reset for register in REGISTERS}
        self.status_events = []
        self.status_clears = [When(0)] * STATUS_WIDTH
        self.ring_echo = deque()
        self.ring_header = None
        self.ring_ignore = 0
        self.ring_release = None
        self.raw_cycle = 0
        self.raw_linked = False
        self.last_raw_time = None
        self.commit_written = None
        self.commit_raw_cycle = None
        self.commits_in_flight = []
        self.raw_edge = None
        self.raw_tail = None
        self.core_unready = []

        # core and crossing
        self.config_versions = [(When(0), When(0), CONFIG_DEFAULT)]
        self.ready_mode = READY_HIGH
        self.ready_since = When(0)
        self.cut_time = None
        self.bist = False
        self.bist_faulty = False
        self.bist_command = None
        self.faults = {}
        self.core_hold = None
        self.stream = None
        self.stream_queue = []
        self.prior = [(0, initial_precision(CONFIG_DEFAULT), 0)] * MAP_CELLS
        self.current = [(0, 0)] * MAP_CELLS
        self.posterior = [(0, 0)] * MAP_CELLS
        self.stale = [False] * MAP_CELLS
        self._reset_core(When(0), When(0), schedule_init=True)
        self._release_core(When(0))

    # CORE RESET

    def _reset_core(self, asserted, released, schedule_init):
        self._abandon_stream(asserted)
        self.commits_in_flight = [(arrival, motion, certain) for arrival, motion, certain in self.commits_in_flight
                                  if not self.clock.before(arrival, asserted, "commit around a core reset")]

        self.column = None
        self.row = 0
        self.in_frame = False
        self.frame = None
        self.row_complete = False
        self.after_reset = True
        self.row_mode = "prepared"
        self.codes = []
        self.last_taken = None
        self.last_dropped = None
        self.last_ignored = None
        self.last_fusion = None
        self.ignore_until = released + 2
        self.prepared = (RESET_ROW,)
        self.previous_prepared = (RESET_ROW,)
        self.setup_start = None
        self.setup_is_map = False
        self.setup_by_row_end = False
        self.setup_waits = None
        self.blanking_cover = None
        self.latched = ZERO_MOTION
        self.previous_latched = ZERO_MOTION
        self.pending_pass = None
        self.pending_warp_end = None
        self.frame_ends = 0
        self.last_pass = None
        self.warp_running = False
        self.last_warp_end = None
        self.last_warp_done = None
        self.warp_setup = None
        self.clear_finished = asserted
        self.initialised = None
        self.core_hold = None
        self.init_event = (released + INIT_CYCLES).widen(INIT_SLACK) if schedule_init else None

        self.config_versions.append((asserted, asserted, CONFIG_DEFAULT))
        self.config_versions.append((released, released.widen(CONFIG_SLACK), self._ring_config()))

        # Status events in the crossing
        # The core half of the status handshake resets with the core, so an event that
        # may not have reached STATUS yet may be lost.
        kept = []
        for bit, when, certain in self.status_events:
            arrived = bit == COMMIT_DROPPED or self.clock.order(when + STATUS_SLACK, asserted, 0) is True
            kept.append((bit, when, certain and arrived))
        self.status_events = kept
        self.core_events_reset = asserted

    def _abandon_stream(self, moment):
        if self.stream is not None and not self.stream.done:
            take = self._head_take()
            if take is not None:
                self.clock.before(moment, take, "beat taken around a reset or BIST entry", 2)
        self.stream = None
        self.stream_queue = []
        self.cut_time = None

    def _check_results_out(self, moment, what):
        if self.last_taken is not None:
            self.clock.before(self.last_taken + RESULT_LATENCY, moment, what, 1)

    def _ring_config(self):
        return Config.from_registers(self.registers)

    # CORE AS THE RING SIDE SEES IT
    # A hold opened by test mode stays open through the ring reset and closes at the next
    # core release.

    def _hold_core(self, moment):
        self.core_unready = [window for window in self.core_unready
                             if window[1] is None or not self.clock.order(window[1], moment, 0)]
        if self.core_unready and self.core_unready[-1][1] is None:
            return
        self.core_unready.append([moment.widen(CORE_SEEN_HELD), None])

    def _release_core(self, moment):
        low, high = CORE_SEEN_READY
        seen = (moment + low).widen(high - low)
        if self.core_unready and self.core_unready[-1][1] is None:
            self.core_unready[-1][1] = seen
        else:
            self.core_unready.append([moment.earlier(1), seen])

    def _core_ready(self, moment):
        ready = True
        for start, end in self.core_unready:
            began = self.clock.order(start, moment, 0)
            ended = False if end is None else self.clock.order(end, moment, 0)
            if began is False or ended is True:
                continue
            if began and ended is False:
                return False
            ready = None
        return ready

    # CONFIGURATION IN THE CORE

    def configs_at(self, moment):
        versions = self.config_versions
        first = 0
        for index in range(len(versions) - 1, -1, -1):
            if self.clock.order(versions[index][1], moment, 0):
                first = index
                break
        candidates = []
        for start, end, config in versions[first:]:
            if candidates and self.clock.order(moment, start, 0):
                break
            if config not in candidates:
                candidates.append(config)
        return candidates

    def config_at(self, moment, fields, what):
        candidates = self.configs_at(moment)
        for other in candidates[1:]:
            for name in fields:
                if getattr(other, name) != getattr(candidates[0], name):
                    raise Ambiguous(f"{what}: {name} changes around this time")
        return candidates[0]

    def _prune_configs(self):
        versions = self.config_versions
        for index in range(len(versions) - 1, 0, -1):
            if self.clock.order(versions[index][1], self.now, 0):
                del versions[:index]
                return

    # STATUS

    def _note(self, moment, text):
        self.trace.append((moment.nominal, text))

    def _event(self, bit, moment, certain=True):
        self.status_events.append((bit, moment, certain))
        self._note(moment, f"status bit {bit}" + ("" if certain else " (maybe)"))

    def _status_read(self, moment):
        value = 0
        mask = 0
        for bit in range(STATUS_WIDTH):
            clear = self.status_clears[bit]
            slack = 0 if bit == COMMIT_DROPPED else STATUS_SLACK
            surely = False
            maybe = False
            for event_bit, when, certain in self.status_events:
                if event_bit != bit:
                    continue
                latest = (when + slack)
                if self.clock.order(clear, when, -1):
                    after_clear = True
                elif self.clock.order(latest, clear, 0):
                    after_clear = False
                else:
                    after_clear = None
                if self.clock.order(latest, moment, 0):
                    arrived = True
                elif self.clock.order(moment, when, 0):
                    arrived = False
                else:
                    arrived = None
                if after_clear is False or arrived is False:
                    continue
                if after_clear and arrived and certain:
                    surely = True
                else:
                    maybe = True
            if surely:
                value |= 1 << bit
                mask |= 1 << bit
            elif not maybe:
                mask |= 1 << bit
        return value, mask | (0xFFFF & ~((1 << STATUS_WIDTH) - 1))

    # RING REGISTERS

    def _register_read(self, address, moment):
        register = REGISTER_BY_ADDRESS.get(address)
        if register is None:
            return 0, 0xFFFF
        if register.name == "STATUS":
            return self._status_read(moment)
        if register.name == "EGO_COMMIT":
            ready = self._core_ready(moment)
            if ready is False:
                return 1, 0xFFFF
            if ready and (self.commit_written is None or
                          self.clock.order(self.commit_written + COMMIT_SLACK, moment, 0)):
                return 0, 0xFFFF
            return 0, 0xFFFE
        return self.registers[register.name], 0xFFFF

    def _register_write(self, address, data, moment, raw_cycle=None):
        register = REGISTER_BY_ADDRESS.get(address)
        if register is None or register.access == "RO":
            return
        data &= (1 << register.width) - 1
        if register.name == "STATUS":
            for bit in range(STATUS_WIDTH):
                if data >> bit & 1:
                    self.status_clears[bit] = moment
            return
        if register.name == "EGO_COMMIT":
            if data & 1:
                self._commit(moment, raw_cycle)
            return
        self.registers[register.name] = data
        if register.name in CONFIG_REGISTERS:
            self.config_versions.append((moment, moment.widen(CONFIG_SLACK), self._ring_config()))

    def _commit(self, moment, raw_cycle):
        ready = self._core_ready(moment)
        if ready is None:
            raise Ambiguous("commit while the ring side may or may not see the core in reset")
        if not ready:
            self._event(COMMIT_DROPPED, moment)
            return
        if self.commit_written is not None:
            close = (raw_cycle is not None and self.commit_raw_cycle is not None
                     and raw_cycle - self.commit_raw_cycle <= 2)
            if close:
                self._event(COMMIT_DROPPED, moment)
                return
            if not self.clock.order(self.commit_written + COMMIT_SLACK, moment, 0):
                raise Ambiguous("second commit may or may not find the first one pending")
        self.commit_written = moment
        self.commit_raw_cycle = raw_cycle
        self.commits_in_flight.append((moment.widen(COMMIT_SLACK), Motion.from_registers(self.registers), True))

    def _ring_word(self, word, moment, raw_cycle=None):
        if self.ring_header is None:
            self.ring_header = word
            command, node = word >> 14, (word >> 8) & 0x3F
            if node == RING_NODE and command in (COMMAND_WRITE, COMMAND_READ):
                return (COMMAND_RESPONSE << 14) | (word & 0x3FFF)
            return word
        header, self.ring_header = self.ring_header, None
        command, node, address = header >> 14, (header >> 8) & 0x3F, header & 0xFF
        if node != RING_NODE:
            return word
        if command == COMMAND_WRITE:
            self._register_write(address, word, moment, raw_cycle)
        elif command == COMMAND_READ:
            value, mask = self._register_read(address, moment)
            if mask != 0xFFFF:
                raise Ambiguous("raw ring read of a register whose value is not settled")
            return value
        return word

    # INTERNAL EVENTS

    def _next_event(self):
        options = []
        if self.init_event is not None:
            options.append((self.init_event.nominal, 0, "init"))
        if self.pending_pass is not None:
            options.append((self.pending_pass.nominal, 1, "pass"))
        if self.warp_running:
            options.append((self.last_pass.warp_end.nominal, 2, "warp"))
        if self.warp_setup is not None:
            options.append((self.warp_setup.nominal, 2, "warp setup"))
        take = self._head_take()
        if take is not None:
            options.append((take.nominal, 3, "beat"))
        return min(options) if options else None

    def advance(self, until):
        while True:
            event = self._next_event()
            if event is None or event[0] > until.nominal:
                return
            kind = event[2]
            if kind == "init":
                self._init_done()
            elif kind == "pass":
                self._pass_start()
            elif kind == "warp":
                self._warp_done()
            elif kind == "warp setup":
                self._warp_setup()
            else:
                self._take_beat()

    def _init_done(self):
        moment = self.init_event
        self.init_event = None
        config = self.config_at(moment, ("initial_variance",), "initialisation")
        self.prior = [(0, initial_precision(config), 0)] * MAP_CELLS
        self.current = [(0, 0)] * MAP_CELLS
        self.stale = [False] * MAP_CELLS
        self.initialised = moment
        self._note(moment, "initialisation done")
        self.clear_finished = moment
        if not self.in_frame:
            self._setup(moment, 0, kinds={True})

    # ROW SETUP SCHEDULING

    def _setup_kinds(self, moment):
        if self.initialised is None:
            return {False}
        ready = self.clock.order(self.initialised, moment, 0)
        if ready is False:
            return {False}
        running = self._pass_overlaps(moment, moment + SETUP_CYCLES)
        if ready is None or running is None:
            return {True, False}
        return {not running}

    def _pass_overlaps(self, start, end):
        windows = []
        if self.last_pass is not None:
            windows.append((self.last_pass.start, self.last_pass.warp_end))
        if self.pending_pass is not None:
            windows.append((self.pending_pass, (self.pending_pass + 2 * STEP_CYCLES).widen(STEP_SLACK)))
        overlap = False
        for begin, finish in windows:
            if self.clock.order(end, begin, 0) or self.clock.order(finish, start, 0):
                continue
            if self.clock.order(begin, start, -1) and self.clock.order(end, finish, -1):
                overlap = True
                continue
            return None
        return overlap

    def _pitches(self, moment):
        pitches = {self.latched.pitch}
        if self.last_pass is not None and not self.clock.order(self.last_pass.start, moment, 0):
            pitches.add(self.previous_latched.pitch)
        if self.pending_pass is not None and \
                self.clock.order(moment + SETUP_CYCLES, self.pending_pass, 0) is not True:
            pitches.add(0)
            pitches.update(motion.pitch for _, motion, _ in self.commits_in_flight)
        return pitches

    def _setup(self, moment, row, kinds=None):
        self.setup_waits = None
        if self.setup_start is not None and \
                not self.clock.order(self.setup_start + SETUP_CYCLES, moment, 0):
            # A row end that surely meets the running setup of the row end before it
            # waits, and its setup starts when that one finishes.
            if kinds is not None or not self.setup_by_row_end or \
                    not self.clock.order(self.setup_start, moment, 0) or \
                    not self.clock.order(moment, self.setup_start + SETUP_SURELY_BUSY, 0):
                raise Ambiguous("two row setups overlap")
            self.setup_waits = moment
            moment = (self.setup_start + SETUP_SURELY_BUSY).widen(SETUP_CYCLES - SETUP_SURELY_BUSY)
        alternatives = []
        for config in self.configs_at(moment):
            for pitch in self._pitches(moment):
                for with_prior in kinds or self._setup_kinds(moment):
                    prepared = prepare_row(config, row, pitch, with_prior, self.prior)
                    if prepared not in alternatives:
                        alternatives.append(prepared)
        self.previous_prepared = self.prepared
        self.prepared = tuple(alternatives)
        self.setup_start = moment
        self.setup_by_row_end = kinds is None
        self.setup_is_map = any(prepared.factors.map_row for prepared in alternatives)
        self.blanking_cover = None

    def _setup_meets(self, moment):
        # True if a line start surely arrives while the setup runs, False if
        # surely not, None if it may.
        start = self.setup_start
        if start is None:
            return False
        if self.clock.order(moment, start, 0) or self.clock.order(start + SETUP_CYCLES, moment, -1):
            return False
        surely = SETUP_SURELY_RUNNING if self.setup_is_map else SKY_SETUP_SURELY_RUNNING
        if self.setup_by_row_end:
            surely = SETUP_SURELY_BUSY
            if all(prepared.with_prior and prepared.factors.map_row for prepared in self.prepared):
                surely = SETUP_LAST_READ
        if self.clock.order(start, moment, -1) and self.clock.order(moment, start + surely, 0):
            return True
        return None

    def _cover_blanking(self, moment):
        # Line starts that each may meet a setup of uncertain start surely
        # meet it once their sure windows cover every start it can have.
        surely = SETUP_SURELY_RUNNING if self.setup_is_map else SKY_SETUP_SURELY_RUNNING
        if self.blanking_cover is None:
            self.blanking_cover = (moment, [], False)
        first, windows, reported = self.blanking_cover
        low, high = self.clock.gap(first, moment)
        if reported or low != high:
            return
        windows.append((low - surely + 1, low))
        earliest, latest = self.clock.gap(first, self.setup_start)
        covered = earliest
        for begin, end in sorted(windows):
            if begin > covered:
                break
            covered = max(covered, end + 1)
        if covered > latest:
            self.blanking_cover = (first, windows, True)
            self._event(LINE_BLANKING, first.widen(low))

    # FRAME PASS

    def _frame_end(self, moment, short):
        if short and self.last_fusion is not None:
            self.clock.before(self.last_fusion + DRAIN_CYCLES, moment, "fusion draining at a short frame", 0)
        if self.pending_pass is not None:
            raise Ambiguous("two frame ends before one pass start")

        # Frame end during the initialisation
        reached = moment + RESULT_LATENCY
        init_end = self.initialised if self.init_event is None else self.init_event
        if init_end is not None and \
                self.clock.before(reached, init_end, "frame end against the end of the initialisation", 1):
            self.frame_ends = (self.frame_ends + 1) % TAG_COUNT
            self._event(PASS_SKIPPED, reached)
            return

        self.pending_pass = moment.widen(PASS_START_SLACK)
        self.pending_warp_end = None if short else moment + FRAME_END_TO_WARP_END
        self._refuse_reads(reached)

    def _refuse_reads(self, busy):
        # The prior banks turn busy with the result of the frame's last pixel. A setup
        # that has not made its last prior read by then finishes without prior.
        if self.setup_start is None or not self.setup_by_row_end:
            return
        if not any(prepared.with_prior and prepared.factors.map_row for prepared in self.prepared):
            return
        last_read = self.setup_start + SETUP_LAST_READ
        if self.clock.order(last_read, busy, READ_SLACK):
            return
        if not self.clock.order(busy, last_read, READ_SLACK):
            raise Ambiguous("frame end against the prior reads of a row setup")
        self.prepared = tuple(dict.fromkeys(replace(prepared, with_prior=False, cache=None)
                                            for prepared in self.prepared))
        self._note(busy, "row setup refused its prior reads")

    def _pass_start(self):
        start = self.pending_pass
        exact_warp_end = self.pending_warp_end
        self.pending_pass = None
        self.pending_warp_end = None
        self.frame_ends = (self.frame_ends + 1) % TAG_COUNT

        if self.warp_running:
            if self.clock.before(start, self.last_pass.warp_end,
                                 "frame end against the end of the warp", 0):
                self._event(PASS_SKIPPED, start)
                return
            self._warp_done(defer=False)
        elif self.last_warp_end is not None:
            self.clock.before(self.last_warp_end, start, "frame end against the end of the warp", 0)

        outcomes = {(False, ZERO_MOTION)}
        remaining = []
        for arrival, candidate, certain in self.commits_in_flight:
            if self.clock.before(arrival, start, "commit against the pass start", 0):
                outcomes = {(True, candidate)} | (set() if certain else outcomes)
            else:
                remaining.append((arrival, candidate, certain))
        if len(outcomes) > 1:
            raise Ambiguous("pass start after a commit that a ring reset may have cut")
        (fresh, motion), = outcomes
        self.commits_in_flight = remaining
        self.previous_latched = self.latched
        self.latched = motion if fresh else ZERO_MOTION
        if not fresh:
            self._event(NO_MOTION, start)

        self._cut_stream(start)

        warp_end = (start + 2 * STEP_CYCLES).widen(STEP_SLACK)
        config = self.config_at(start, WARP_FIELDS + ("camera_height",), "frame pass start")
        later = self.config_at(warp_end, WARP_FIELDS + ("camera_height",), "end of the warp")
        if later != config and any(getattr(later, name) != getattr(config, name)
                                   for name in WARP_FIELDS + ("camera_height",)):
            raise Ambiguous("pass registers change during the pass")

        self.posterior = [convert_cell(self.prior[cell], self.current[cell], self.stale[cell])
                          for cell in range(MAP_CELLS)]
        self.current = list(self.posterior)
        self.stale = [True] * MAP_CELLS
        self.prior = warp_map(config, self.latched, self.posterior)

        # Tag of the frame end
        enabled = self.config_at(start, ("frame_tag",), "FRAME_TAG at the frame end").frame_tag
        tag = self.frame_ends if enabled else 0
        words = [tagged(stream_beat(config, cell, *self.posterior[cell]), tag) for cell in range(MAP_CELLS)]
        stream = Stream(words=words, start=warp_end, tag=tag)
        warp_done = warp_end if exact_warp_end is None else exact_warp_end
        self.last_pass = Pass(start=start, warp_end=warp_end, stream=stream, warp_done=warp_done)
        self.warp_running = True
        self.clear_finished = None
        self.pass_count += 1
        self._note(start, f"pass {self.pass_count} starts with motion {self.latched} and tag {tag}")

    def _warp_done(self, defer=True):
        self.warp_running = False
        moment = self.last_pass.warp_end
        self.last_warp_end = moment
        self.last_warp_done = self.last_pass.warp_done
        stream = self.last_pass.stream
        if self.stream is None:
            stream.present = stream.start + PASS_CYCLES_PER_CELL
            self.stream = stream
        else:
            self.stream_queue.append(stream)

        # The stream keeps the bounds of the warp end. The row 0 setup waits for the
        # exact cycle where it is known, since a frame may start in between.
        if defer and self.last_warp_done != moment:
            self.warp_setup = self.last_warp_done
            return
        if not self.in_frame:
            self._setup(self.last_warp_done, 0, kinds={True})

    def _warp_setup(self):
        moment = self.warp_setup
        self.warp_setup = None
        if not self.in_frame:
            self._setup(moment, 0, kinds={True})

    # MAP STREAM

    def _head(self):
        stream = self.stream
        if stream is None or stream.done:
            return None
        if stream.cut:
            if stream.pending:
                return stream.pending[0]
            return stream.closing, tagged(CLOSING_BEAT, stream.closing_tag), None
        return stream.present, stream.words[stream.index], stream.index

    def _head_take(self):
        head = self._head()
        if head is None or self.ready_mode == READY_LOW:
            return None
        take = self.clock.latest(head[0], self.ready_since)
        if self.stream.cut and self.last_beat_time is not None:
            # The held beats of a cut packet and its closing beat leave one per cycle.
            take = self.clock.latest(take, self.last_beat_time + 1)
        if self.ready_mode == READY_RANDOM:
            take = take.widen(RANDOM_READY_SPREAD)
        return take

    def _take_beat(self):
        stream = self.stream
        present, word, cell = self._head()
        take = self._head_take()
        self.beats.append(word)
        self.last_beat_time = take

        if stream.cut:
            if cell is None:
                stream.done = True
                self._next_stream(take)
                return
            stream.pending.pop(0)
            self.clock.before(take, self.last_pass.start + PASS_CYCLES_PER_CELL * cell,
                              "beat sent after the cut once the convert reached its cell", 0)
            if stream.pending:
                return
            if stream.complete:
                stream.done = True
                self._next_stream(take)
            else:
                stream.closing = take + 1
            return

        self.current[cell] = (0, 0)
        self.stale[cell] = False
        stream.index += 1
        following = take + PASS_CYCLES_PER_CELL
        if self.ready_mode != READY_RANDOM and self.clock.order(present, take, 1):
            following = following.earlier(STALL_READ_AHEAD)
        stream.present = following
        if stream.index == MAP_CELLS:
            stream.done = True
            self.clear_finished = take
            self._note(take, f"clear finished, {len(self.beats)} beats so far")
            self._next_stream(take)

    def _next_stream(self, take):
        if self.stream_queue:
            stream = self.stream_queue.pop(0)
            stream.present = self.clock.latest(stream.start + PASS_CYCLES_PER_CELL, take + 1)
            self.stream = stream
        else:
            self.stream = None

    def _cut_stream(self, start):
        stream = self.stream
        if stream is None or stream.done:
            return
        if stream.cut:
            self._cut_queued_stream(stream, start)
            return
        self.clock.before(stream.present, start, "beat not yet read at the cut", 0)
        if self.ready_mode == READY_LOW:
            self.cut_time = start
        else:
            self.clock.before(start, self._head_take(), "beat taken around the cut", 2)
        pending = []
        for offset in range(CUT_PENDING_BEATS):
            cell = stream.index + offset
            if cell < MAP_CELLS:
                pending.append((stream.present, stream.words[cell], cell))
        stream.cut = True
        stream.pending = pending

        # A packet whose last beat has been read is complete. Its held beats are sent
        # without clearing their cells, and no closing beat follows. Cell 1023 in the
        # skid register was read one cell step after the head.
        if pending[-1][2] == MAP_CELLS - 1:
            last_read = stream.present + PASS_CYCLES_PER_CELL * (len(pending) - 1)
            if not self.clock.before(last_read, start, "last beat read against the pass start", READ_SLACK):
                raise Ambiguous("pass start before the last beat of a stalled packet is read")
            stream.complete = True
            self._note(start, f"packet complete at the pass start, cells {stream.index} to 1023 held")
            return

        self._note(start, f"stream cut at cell {stream.index}")
        stream.closing = start + 1
        stream.closing_tag = stream.tag
        self._event(STREAM_CUT, start)

    def _cut_queued_stream(self, first, start):
        # The packet of the last pass has started behind the held beats of the one
        # before. Those beats and its closing beat, if it was cut, fill the output and
        # skid registers, so the new packet holds only the cells it read into the
        # room they left.
        if not self.stream_queue or self.stream_queue[-1].cut:
            raise Ambiguous("a cut with no packet started behind the cut one")
        stream = self.stream_queue[-1]
        if self.ready_mode == READY_LOW:
            self.cut_time = start
        else:
            self.clock.before(start, self._head_take(), "beat taken around the cut", 2)
        room = CUT_PENDING_BEATS - len(first.pending) - (0 if first.complete else 1)
        pending = []
        if room > 0:
            opened = stream.start
            if self.last_beat_time is not None:
                opened = self.clock.latest(opened, self.last_beat_time + 1)
            present = opened + PASS_CYCLES_PER_CELL
            if self.clock.before(present, start, "beat read behind a closing beat at the cut", 2):
                pending.append((present, stream.words[0], 0))
        stream.cut = True
        self._note(start, f"stream cut behind a closing beat with {len(pending)} beats held")
        stream.pending = pending
        stream.closing = start + 1

        # One closing-beat tag serves every closing beat not yet pushed. The first
        # closing beat waits while the held beats fill both registers, so the second
        # one takes its tag.
        waiting = not first.complete and len(first.pending) >= CUT_PENDING_BEATS
        stream.closing_tag = first.closing_tag if waiting else stream.tag
        self._event(STREAM_CUT, start)

    def _clear_state(self, moment):
        if self.clear_finished is not None:
            return self.clock.order(self.clear_finished, moment, 0)
        stream = self.last_pass.stream
        if self.ready_mode == READY_LOW or stream.present is None or stream.cut:
            return False
        remaining = MAP_CELLS - stream.index
        earliest = stream.present.earlier(STALL_READ_AHEAD) + PASS_CYCLES_PER_CELL * (remaining - 1)
        if self.clock.order(moment, earliest, 0):
            return False
        return None

    # PIXELS

    def _core_held(self, moment):
        if self.core_hold is not None:
            start, end = self.core_hold
            if end is None:
                held = self.clock.order(start, moment, -1)
                if held is None:
                    raise Ambiguous("pixel around the BIST entry")
                return held
            held = self.clock.order(moment, end, 0)
            if held is None:
                raise Ambiguous("pixel around the end of the BIST hold")
            return held
        return not self.clock.order(self.ignore_until, moment, -1)

    def pixel(self, command):
        moment = self.now
        if self._core_held(moment):
            # The port flops are still in reset on the two edges after a core reset, so a pixel
            # that surely falls there leaves no trace and the next one is not too soon.
            if self.core_hold is not None or not self.clock.order(moment, self.ignore_until, -1):
                self.last_ignored = moment
            return
        if self.faults:
            raise Ambiguous("pixel taken while an SRAM fault stands")
        # A dropped pixel counts as presented, so of a run on consecutive cycles only
        # the first is taken.
        too_soon = False
        for previous, what in ((self.last_taken, "taken"), (self.last_dropped, "dropped")):
            if previous is None:
                continue
            low, high = self.clock.gap(previous, moment)
            if (low, high) == (1, 1):
                too_soon = True
            elif low <= 1 <= high:
                raise Ambiguous(f"pixel perhaps one cycle after a {what} pixel")
        if too_soon:
            if command.frame_start or command.line_start:
                raise Ambiguous("dropped pixel carries a start flag")
            self._event(PIXEL_TOO_SOON, moment)
            self.last_dropped = moment
            return
        if self.last_ignored is not None and self.clock.gap(self.last_ignored, moment)[0] <= 1:
            raise Ambiguous("pixel one cycle after an ignored pixel")
        self.last_taken = moment
        self.pixel_count += 1

        configs = self.configs_at(moment)
        if len(configs) > 1:
            outcomes = {self._census_step(config, command, moment, apply=False) for config in configs}
            if len(outcomes) > 1:
                raise Ambiguous("pixel outcome depends on a configuration change in flight")
        self._census_step(configs[0], command, moment, apply=True)

    def _census_step(self, config, command, moment, apply):
        column, row, in_frame, row_mode = self.column, self.row, self.in_frame, self.row_mode
        line_start = command.line_start or command.frame_start
        events = []
        frame_end = None
        new_frame = False
        first_roi_pixel = False
        meets = False

        # The row that a waiting setup prepares follows the raster until it starts.
        if self.setup_waits is not None and not self.clock.order(self.setup_start, moment, 0):
            raise Ambiguous("pixel while a row setup waits for the one before it")

        if line_start:
            meets = self._setup_meets(moment)
            blanking = meets is True
            if column is None:
                events.append((LINE_LENGTH, False))
            elif not self.row_complete:
                events.append((LINE_LENGTH, True))
            if command.frame_start:
                if in_frame:
                    events.append((SHORT_FRAME, True))
                    frame_end = "short"
                row_mode = "unprepared" if in_frame else "prepared"
                new_frame = True
                in_frame = True
                row = 0
            else:
                if in_frame:
                    row += 1
                    if row > config.frame_height - 1:
                        raise Ambiguous("line start past the last road-eligible row inside a frame")
                else:
                    events.append((LONG_FRAME, not self.after_reset))
                row_mode = "prepared"
            if blanking:
                row_mode = "unspecified"
                events.append((LINE_BLANKING, True))
            elif meets is None:
                # Outside a frame no row is road, so a row that may have been
                # blanked has only its flags specified either way.
                if in_frame:
                    raise Ambiguous("line start while the row setup may still run")
                row_mode = "unspecified"
                events.append((LINE_BLANKING, False))
            elif row_mode == "prepared":
                rows = {prepared.factors.row for prepared in self.prepared if prepared.factors is not None}
                if rows and rows != {row if in_frame else 0}:
                    row_mode = "mismatch"
            column = 0
            first_roi_pixel = in_frame and row == config.roi_first_row
        elif column is not None:
            column += 1

        beyond = column is None or column >= config.frame_width
        if not beyond:
            codes = ([] if line_start else self.codes) + [command.right]
        else:
            codes = [] if line_start else self.codes
            events.append((LINE_LENGTH, column is not None))
        eligible = in_frame and row <= config.frame_height - 1

        options = self.prepared
        if self.setup_start is not None and not line_start and \
                not self.clock.order(self.setup_start + SETUP_CYCLES, moment, -1):
            options = tuple(dict.fromkeys(self.previous_prepared + self.prepared))
        results = {evaluate_pixel(config, prepared, row_mode, row, eligible, column, command.left, codes)
                   for prepared in options}
        result = merge_results(results)
        if result is None:
            raise Ambiguous("pixel outcome depends on which row factors are in place")

        row_end = column is not None and column == config.frame_width - 1
        if row_end and in_frame and row == config.frame_height - 1:
            frame_end = "normal"

        if not apply:
            return (result, tuple(events), column, row, in_frame, row_mode, frame_end,
                    first_roi_pixel, row_end)

        for bit, certain in events:
            self._event(bit, moment, certain)
        if meets is None:
            self._cover_blanking(moment)
        if frame_end == "short":
            self._frame_end(moment, short=True)
        if frame_end == "normal":
            self._note(moment, "frame end")
        self.codes = codes
        self.column, self.row, self.in_frame, self.row_mode = column, row, in_frame, row_mode
        if line_start:
            self.row_complete = False
        if command.frame_start:
            self.after_reset = False
        if new_frame:
            self.frame = Frame(start=moment)
            self.frame_count += 1
            self._note(moment, "frame start" + (" (short frame)" if frame_end == "short" else ""))
        if first_roi_pixel:
            self._decide_fusion(moment, config)
        self.results.append((result.mask, result.value & result.mask))
        self.result_moments.append(moment)
        self.origins.append((self.frame_count, row if in_frame else None, column, row_mode))

        if result.measurement is not None and self.frame is not None and self.frame.fused:
            cell, w, wh = result.measurement
            if self.stale[cell]:
                raise Ambiguous("fusion into a cell that still holds its posterior")
            self.current[cell] = add_measurement(self.current[cell], w, wh)
            self.last_fusion = moment

        if row_end:
            self.row_complete = True
            if frame_end == "normal":
                self.in_frame = False
                self._frame_end(moment, short=False)
            self._setup(moment, self.row + 1 if self.in_frame else 0)
        return None

    def _decide_fusion(self, moment, config):
        frame = self.frame
        enables = {candidate.fuse_enable for candidate in self.configs_at(moment)}
        if len(enables) > 1:
            raise Ambiguous("FUSE_ENABLE changes at the first road row")
        enabled = config.fuse_enable == 1
        initialised = self.initialised is not None and self.clock.before(
            self.initialised, moment, "initialisation against the first road row", 0)
        if self.pending_pass is not None:
            after_warp = False
        elif self.warp_running:
            after_warp = self._began_after_warp(frame.start, self.last_pass.warp_done)
        elif self.last_warp_done is None:
            after_warp = True
        else:
            after_warp = self._began_after_warp(frame.start, self.last_warp_done)
        cleared = self._clear_state(moment)
        if cleared is None:
            raise Ambiguous("clear finishing around the first road row")
        frame.fused = enabled and initialised and after_warp and cleared
        self._note(moment, f"first road row: fused {frame.fused}")
        if enabled and initialised and after_warp and not cleared:
            self._event(MAP_OVERRUN, moment)

    def _began_after_warp(self, start, warp_end):
        # A frame whose first pixel comes in the cycle of the warp end finds the row 0
        # setup of the warp end started, so it counts as begun after the warp.
        low, high = self.clock.gap(warp_end, start)
        if low >= 0:
            return True
        if high < 0:
            return False
        raise Ambiguous(f"frame start against the end of the warp: gap {low} to {high} cycles")

    # COMMANDS

    def _spend(self, cycles):
        self.now = self.now + cycles

    def _spend_uncertain(self, low, high):
        self.now = When(self.now.nominal + low, self.clock.anchor(high - low), 0)

    def run(self, commands):
        out = []
        for index, command in enumerate(commands):
            try:
                out.append(self._execute(replace(command)))
            except Ambiguous as error:
                raise Ambiguous(f"command {index} (opcode {command.op}) near cycle {self.now.nominal}: "
                                f"{error}") from None
        if self.ring_echo:
            raise Ambiguous("ring words come back that no RING_EXPECT checks")
        return Outcome(commands=out, results=self.results, beats=self.beats,
                       passes=self.pass_count, cycles=self.now.nominal, pixels=self.pixel_count)

    def _execute(self, command):
        op = command.op
        if op != RING_RAW:
            self.raw_linked = False
        if op not in (RING_RAW, RING_EXPECT, RING_RESET):
            self.raw_tail = None
        if op == TREADY and command.value == READY_LOW:
            # map_tready is already low at the edge of this command, so a beat due
            # at that edge stays.
            self.advance(replace(self.now, nominal=self.now.nominal - 1))
        else:
            self.advance(self.now)
        self._prune_configs()
        if op == WAIT:
            self._spend(command.value)
        elif op == PIXEL:
            self.pixel(command)
            self._spend(1)
        elif op == RING_WRITE:
            self._ring_ready()
            moment = self.now.widen(RING_PACKET[1])
            self._ring_word(ring_header(COMMAND_WRITE, command.address), moment)
            self._ring_word(command.value, moment)
            self._spend_uncertain(*RING_PACKET)
        elif op == RING_READ:
            self._ring_ready()
            self._ring_read(command, self.now.widen(RING_PACKET[1]))
            self._spend_uncertain(*RING_PACKET)
        elif op == TREADY:
            self._tready(command.value)
            self._spend(1)
        elif op == CORE_RESET:
            self._check_results_out(self.now, "result around a core reset")
            self._reset_core(self.now, self.now + command.value, schedule_init=True)
            self._hold_core(self.now)
            self._release_core(self.now + command.value)
            self._spend(command.value)
        elif op == RING_RESET:
            self._ring_reset(command.value)
        elif op == MBIST:
            self._mbist(command.value)
            self._spend(1)
        elif op == WAIT_MBIST:
            if not self.bist:
                raise Ambiguous("WAIT_MBIST outside BIST")
            if command.value != int(self.bist_faulty):
                raise Ambiguous(f"WAIT_MBIST expects mbist_fail {command.value}, "
                                f"the macros have {len(self.faults)} stuck bits")
            low, high = self.clock.gap(self.bist_command, self.now)
            self._spend_uncertain(max(MBIST_CYCLES[0] - high, 0), MBIST_CYCLES[1] - low)
        elif op == WAIT_BEATS:
            if command.value is None:
                command.value = self.beats_when_drained()
            self._wait_beats(command.value)
        elif op == RING_RAW:
            self._ring_raw(command)
        elif op == RING_EXPECT:
            if not self.ring_echo:
                raise Ambiguous("RING_EXPECT with no word coming back")
            word, _ = self.ring_echo.popleft()
            if command.value is None:
                command.value = word
            elif command.value != word:
                raise Ambiguous(f"RING_EXPECT 0x{command.value:04X}, model has 0x{word:04X}")
            self._spend(1)
        elif op in (FIGURE_START, FIGURE_STOP):
            self._spend(1)
        elif op == TEST_MODE:
            self._test_mode(command.value & 0xFFFF)
        elif op == SRAM_FAULT:
            self._sram_fault(command.value)
            self._spend(1)
        elif op == END:
            self._finish()
        else:
            raise ValueError(f"unknown opcode {op}")
        return command

    def _ring_read(self, command, moment):
        value, mask = self._register_read(command.address, moment)
        if command.value is None:
            command.value = value
            command.mask = mask if command.mask is None else command.mask & mask
            return
        checked = 0xFFFF if command.mask is None else command.mask
        if checked & ~mask & 0xFFFF or (command.value ^ value) & checked:
            raise Ambiguous(f"ring read of 0x{command.address:02X} expects 0x{command.value:04X}, "
                            f"model has 0x{value:04X} with mask 0x{mask:04X}")
        command.mask = checked

    def _finish(self):
        if self.pending_pass is not None or self.warp_running or self._head() is not None:
            raise Ambiguous("END before the last pass has streamed")

    def _ring_ready(self):
        if self.ring_release is not None:
            self.clock.before(self.ring_release + 3 * RING_CYCLE[1], self.now,
                              "ring packet too close to the ring reset release", 0)
        if self.ring_header is not None:
            raise Ambiguous("ring packet while a raw header waits for its data word")

    def _tready(self, mode):
        if self.ready_mode != READY_LOW and mode == READY_LOW:
            take = self._head_take()
            if take is not None and not self._held_take(take):
                self.clock.before(self.now, take, "beat taken as map_tready falls", 2)
        if self.ready_mode == READY_LOW and mode != READY_LOW and self.cut_time is not None:
            self.clock.before(self.cut_time, self.now, "map_tready rises around a cut", 2)
            self.cut_time = None
        self.ready_mode = mode
        self.ready_since = self.now

    def _held_take(self, take):
        # A beat of a cut packet waits in the output or skid register, so its take
        # follows map_tready alone once the time of that take is exact.
        low, high = self.clock.gap(self.now, take)
        return self.stream.cut and low == high

    def _wait_beats(self, target):
        while len(self.beats) < target:
            event = self._next_event()
            if event is None:
                raise Ambiguous(f"WAIT_BEATS {target} never reached ({len(self.beats)} beats)")
            self.advance(When(event[0], self.now.anchor))
        if self.last_beat_time is None:
            return
        taken = self.last_beat_time
        moment = self.clock.latest(self.now, taken + 1)
        self.now = self.clock.rebase(moment.widen(WAIT_BEATS_SLACK))

        # The next beat keeps its exact distance from the beat just waited for,
        # so restate it on the new anchor.
        stream = self.stream
        if stream is not None and not stream.cut and stream.present is not None \
                and self.clock.order(self.now, taken, 0) is not True:
            offset = stream.present.nominal - taken.nominal - 1 - WAIT_BEATS_SLACK
            spread = stream.present.spread - taken.spread + WAIT_BEATS_SLACK
            stream.present = When(self.now.nominal + offset, self.now.anchor, max(spread, WAIT_BEATS_SLACK))

    def beats_when_drained(self):
        while True:
            event = self._next_event()
            if event is None:
                return len(self.beats)
            self.advance(When(event[0], self.now.anchor))

    def _mbist(self, level):
        sync = self.now.widen(MBIST_SYNC[1] - MBIST_SYNC[0]) + MBIST_SYNC[0]
        if level and not self.bist:
            self._check_results_out(sync, "result around the BIST entry")
            self.bist = True
            self.bist_faulty = bool(self.faults)
            self.bist_command = self.now
            self._reset_core(sync, sync, schedule_init=False)
            self.core_hold = (sync, None)
            self._hold_core(sync)
        elif not level and self.bist:
            self.bist = False
            self._reset_core(sync, sync, schedule_init=True)
            # The hold falls a few cycles after the synchronised exit and its reset releases on
            # the second edge after, so pixels are taken as after a core reset.
            self.core_hold = (sync, sync.widen(MBIST_RELEASE[1] - MBIST_RELEASE[0]) + MBIST_RELEASE[0])
            self._release_core(self.core_hold[1])

    # TEST MODE
    # The core and the ring run on the scan clocks with whatever they hold, so all
    # that was in flight is lost. The command ends with both resets asserted, and the
    # RING_RESET and CORE_RESET that follow release them as at power-up.

    def _test_mode(self, periods):
        entry = self.now
        self._lose_results(entry)
        if self.bist:
            raise Ambiguous("test mode during memory BIST")
        self._reset_core(entry, entry, schedule_init=False)
        self.core_hold = (entry, None)
        self._hold_core(entry)
        scan = -(-((periods + 1) * SCAN_PERIOD_PS + SCAN_LEAD_PS) // CORE_PERIOD_PS) + SCAN_EXIT_CYCLES
        self._spend_uncertain(scan, scan + SCAN_SLACK)

    def _lose_results(self, entry):
        # The testbench stops checking results at the entry, so a pixel presented 18
        # cycles or less before it has no result, and one 19 cycles before has one.
        while self.result_moments:
            low, high = self.clock.gap(self.result_moments[-1], entry)
            if low > RESULT_LATENCY:
                return
            if high > RESULT_LATENCY:
                raise Ambiguous(f"result around the test mode entry: gap {low} to {high} cycles")
            self.result_moments.pop()
            self.results.pop()
            self.origins.pop()

    # The testbench holds a bit of a macro's storage array stuck. Only memory BIST
    # reads the macros while a fault stands.

    def _sram_fault(self, value):
        macro, address, bit, level = value >> 24 & 0xFF, value >> 16 & 0xFF, value >> 8 & 0x3F, value & 1
        if macro == CLEAR_FAULTS:
            if self.bist:
                raise Ambiguous("SRAM faults cleared during memory BIST")
            self.faults = {}
            return
        if macro >= SRAM_MACROS or bit >= (32 if macro < 8 else 64):
            raise ValueError(f"no bit {bit} in SRAM macro {macro}")
        if self.bist:
            if macro in self.faults:
                raise Ambiguous("SRAM fault moved during memory BIST")
            low, high = self.clock.gap(self.bist_command, self.now)
            earliest = low - MBIST_FIRST_ISSUE[1] - MBIST_FAULT_SLACK
            latest = high - MBIST_FIRST_ISSUE[0] + MBIST_FAULT_SLACK
            self.bist_faulty |= bist_fault_found(macro, address, bit, level, earliest, latest)
            self.faults[macro] = (address, bit, level)
            return
        if self.pending_pass is not None or self.warp_running or self._head() is not None:
            raise Ambiguous("SRAM fault while the frame pass uses the map")
        self.faults[macro] = (address, bit, level)

    # The configuration transfer and the commit handshake run on through a ring reset, so the
    # core takes the defaults within 1 us of the assertion and a commit in flight is delivered.

    def _ring_reset(self, cycles):
        asserted = self.now
        tail, self.raw_tail = self.raw_tail, None
        if tail is not None:
            # A reset in the ring cycle after the last raw word cuts that word's echo. A
            # data word on that edge may or may not act, which only a commit may leave open.
            last_cycle, data_last, committed = tail
            if data_last and not committed:
                raise Ambiguous("ring reset on the edge after a data word")
            if committed:
                arrival, motion, _ = self.commits_in_flight[-1]
                self.commits_in_flight[-1] = (arrival, motion, False)
            self.ring_echo = deque(entry for entry in self.ring_echo if entry[1] < last_cycle)
        if self.ring_echo:
            raise Ambiguous("ring reset before every raw word has been checked")
        if self.last_raw_time is not None and tail is None:
            self.clock.before(self.last_raw_time + 3 * RING_CYCLE[1], asserted,
                              "ring reset right after a raw word", 0)
        self.registers = {register.name: register.reset for register in REGISTERS}
        self.ring_header = None
        self._spend_uncertain(cycles * RING_CYCLE[0], (cycles + 1) * RING_CYCLE[1])
        released = self.now
        for bit in range(STATUS_WIDTH):
            self.status_clears[bit] = released
        # A set sent again after the release comes from the core's hold, which holds
        # nothing from before the last core reset.
        echoes = [(bit, released, False) for bit, when, _ in self.status_events
                  if not self.clock.order(when, asserted.earlier(RING_RESET_ECHO), 0)
                  and not self.clock.order(when, self.core_events_reset, 0)]
        self.status_events.extend(echoes)
        self.config_versions.append((asserted, asserted.widen(CONFIG_SLACK), CONFIG_DEFAULT))
        self.ring_ignore = 2
        self.ring_release = released

    def _ring_raw(self, command):
        if self.raw_linked:
            self.raw_cycle += 1
            if self.raw_edge is not None:
                self.raw_edge += 1
        else:
            self.raw_cycle += 1000
            self.raw_edge = None
            if self.ring_ignore:
                gap = self.clock.gap(self.ring_release, self.now)
                if gap != (0, 0):
                    if gap[0] < 3 * RING_CYCLE[1]:
                        raise Ambiguous("raw ring word near the ring reset release")
                    self.ring_ignore = 0
                else:
                    self.raw_edge = 1
        self.raw_linked = True
        moment = self.now.widen(RING_WORD[1])
        if self.raw_edge is not None:
            # Words on consecutive edges from a ring release are sampled on known ring_clk edges.
            edge = self.raw_edge
            moment = (self.ring_release + (edge - 1) * RING_CYCLE[0]).widen(
                edge * RING_CYCLE[1] - (edge - 1) * RING_CYCLE[0])
        data = False
        committed = False
        if self.ring_ignore:
            self.ring_ignore -= 1
        elif command.valid:
            data = self.ring_header is not None
            commits = len(self.commits_in_flight)
            self.ring_echo.append((self._ring_word(command.value, moment, self.raw_cycle), self.raw_cycle))
            committed = len(self.commits_in_flight) > commits
        self.raw_tail = (self.raw_cycle, data, committed)
        self.last_raw_time = self.now
        self._spend_uncertain(*RING_WORD)
