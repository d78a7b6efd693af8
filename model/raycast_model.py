import math
from collections import namedtuple

MAP_CELLS = 128
POSITION_MAX = 16383
OBSTACLE_BELOW = 4
RANGE_MAX = 1023
DIRECTION_MAX = 2047
DIRECTION_MIN = -2048
TABLE_ENTRIES = 64
MAX_RANGE_ENTRY = 63

HIT = 0
MAXIMUM_RANGE = 1
OFF_MAP = 2
REASON_NAMES = {HIT: "hit", MAXIMUM_RANGE: "maximum range", OFF_MAP: "off map"}

Job = namedtuple("Job", "x y dx dy measured particle")
Trace = namedtuple("Trace", "expected reason steps")
Scan = namedtuple("Scan", "weights steps dropout_seen")


# BIT FIELDS

def field(value, low, width):
    return value >> low & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def unsigned(value, width):
    return value & ((1 << width) - 1)


def saturate(value, low, high):
    return max(low, min(high, value))


# DIRECTION TABLE

def direction_entry(entry):
    angle = math.radians(entry * 90.0 / 256.0)
    cosine = math.floor(2048.0 * math.cos(angle) + 0.5)
    sine = math.floor(2048.0 * math.sin(angle) + 0.5)
    return cosine | sine << 16


def direction_table():
    return [direction_entry(entry) for entry in range(256)]


def direction(angle, directions):
    angle &= 0xFFFF
    quadrant = angle >> 14
    entry = field(angle, 6, 8)
    cosine = field(directions[entry], 0, 12)
    sine = field(directions[entry], 16, 12)
    dx, dy = ((cosine, sine), (-sine, cosine), (-cosine, -sine), (sine, -cosine))[quadrant]

    # Entries above 2048 are outside the table's range, and both ends clamp so that they still fit 12 bits.
    return (saturate(dx, DIRECTION_MIN, DIRECTION_MAX),
            saturate(dy, DIRECTION_MIN, DIRECTION_MAX))


# BEAM JOB

def beam_angle_register(start, increment):
    return unsigned(start, 16) | unsigned(increment, 16) << 16


def beam_angle(heading, beam, beam_angle_value):
    start = field(beam_angle_value, 0, 16)
    increment = field(beam_angle_value, 16, 16)
    return (heading + start + beam * increment) & 0xFFFF


def beam_job(pose, beam, beam_angle_value, directions, range_value, particle):
    x, y, heading = pose
    dx, dy = direction(beam_angle(heading, beam, beam_angle_value), directions)
    measured = min(unsigned(range_value, 16), RANGE_MAX)
    return Job(unsigned(x, 14), unsigned(y, 14), dx, dy, measured, unsigned(particle, 8))


# TRACE

def cell_of(x, y):
    return x >> 7, y >> 7


def trace(job, clearance, max_range, path=None):
    x, y, travelled = job.x, job.y, 0
    steps = 0
    while True:
        cell_x, cell_y = cell_of(x, y)
        if path is not None:
            path.append((cell_x, cell_y))
        value = clearance[cell_y][cell_x]
        steps += 1
        if value < OBSTACLE_BELOW:
            return Trace(travelled, HIT, steps)

        travelled += value
        x += (value * job.dx) >> 6
        y += (value * job.dy) >> 6
        if travelled >= max_range:
            return Trace(max_range, MAXIMUM_RANGE, steps)
        if not (0 <= x <= POSITION_MAX and 0 <= y <= POSITION_MAX):
            return Trace(max_range, OFF_MAP, steps)


# SCORE

def score_index(measured, expected, max_range):
    if measured >= max_range:
        return MAX_RANGE_ENTRY
    quarter_difference = measured - expected
    return saturate(quarter_difference // 4, -31, 31) + 31


def score(measured, expected, max_range, likelihood):
    # a dropout, range 0 as loaded, adds nothing
    if measured == 0:
        return 0
    return signed(likelihood[score_index(measured, expected, max_range)], 16)


# dropout_seen is STATUS bit 7 as it reads after the scan
def scan(poses, ranges, beam_angle_value, max_range, directions, likelihood, clearance):
    weights = []
    steps = 0
    dropout_seen = False
    for particle, pose in enumerate(poses):
        total = 0
        for beam, range_value in enumerate(ranges):
            job = beam_job(pose, beam, beam_angle_value, directions, range_value, particle)
            result = trace(job, clearance, max_range)
            steps += result.steps
            total += score(job.measured, result.expected, max_range, likelihood)
            dropout_seen |= job.measured == 0
        weights.append(unsigned(total, 32))
    return Scan(weights, steps, dropout_seen)


# MAP ORGANISATION

def bank_of(cell_x, cell_y):
    return (cell_y & 1) << 1 | (cell_x >> 3 & 1)


def word_address(cell_x, cell_y):
    return (cell_y & 0x7F) << 4 | (cell_x >> 3 & 0xF)


def byte_offset(cell_x):
    return cell_x & 7


# PARTITION WORDS

def pack_dispatch(job):
    return (unsigned(job.x, 14)
            | unsigned(job.y, 14) << 14
            | unsigned(job.dx, 12) << 28
            | unsigned(job.dy, 12) << 40
            | unsigned(job.measured, 10) << 52
            | unsigned(job.particle, 8) << 62)


def unpack_dispatch(word):
    return Job(field(word, 0, 14), field(word, 14, 14),
               signed(field(word, 28, 12), 12), signed(field(word, 40, 12), 12),
               field(word, 52, 10), field(word, 62, 8))


def pack_result(particle, measured, expected, reason):
    return (unsigned(particle, 8)
            | unsigned(expected, 10) << 8
            | unsigned(measured, 10) << 18
            | unsigned(reason, 2) << 28)


def unpack_result(word):
    return field(word, 0, 8), field(word, 18, 10), field(word, 8, 10), field(word, 28, 2)


def result_word(job, result):
    return pack_result(job.particle, job.measured, result.expected, result.reason)


def pack_map_write(address, data, setting=False):
    return unsigned(data, 64) | unsigned(address, 11) << 64 | int(setting) << 75


def max_range_setting(max_range):
    return pack_map_write(0, unsigned(max_range, 10), setting=True)


# LOAD WORDS

MAP_LOAD = 0
RANGE_LOAD = 1
POSE_LOAD = 2
TABLE_LOAD = 3
LIKELIHOOD_BASE = 256


def map_words(clearance):
    words = []
    for address in range(2048):
        cell_y = address >> 4
        first_x = (address & 0xF) * 8
        word = 0
        for offset in range(8):
            word |= unsigned(clearance[cell_y][first_x + offset], 8) << (8 * offset)
        words.append(word)
    return words


def range_words(ranges):
    padded = list(ranges) + [0] * (len(ranges) & 1)
    return [unsigned(padded[index], 16) | unsigned(padded[index + 1], 16) << 16
            for index in range(0, len(padded), 2)]


def pose_word(x, y, heading):
    return unsigned(x, 14) | unsigned(y, 14) << 16 | unsigned(heading, 16) << 32


def unpack_pose(word):
    return field(word, 0, 14), field(word, 16, 14), field(word, 32, 16)


def likelihood_words(likelihood):
    words = []
    for address in range(TABLE_ENTRIES // 4):
        word = 0
        for offset in range(4):
            word |= unsigned(likelihood[4 * address + offset], 16) << (16 * offset)
        words.append(word)
    return words


def table_words(directions, likelihood):
    return list(directions) + likelihood_words(likelihood)


# MAP FILE

def clearance_from_words(words):
    clearance = [[0] * MAP_CELLS for _ in range(MAP_CELLS)]
    for address, word in enumerate(words):
        cell_y = address >> 4
        first_x = (address & 0xF) * 8
        for offset in range(8):
            clearance[cell_y][first_x + offset] = field(word, 8 * offset, 8)
    return clearance


def read_hex(path):
    values = []
    with open(path) as stream:
        for line in stream:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values
