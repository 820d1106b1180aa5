# ----------------------------------------------------------------------
# dcu_model.py    Bit-exact reference model of the correction unit
# ----------------------------------------------------------------------

"""Bit-exact reference model of Echinus-DCU at its ports and registers."""

from dataclasses import dataclass

# ----------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------

GRID           = 0x0000
CTRL           = 0x2000
STATUS         = 0x2004
UNDERRUN       = 0x2008
HOST           = 0x2010
COEF_X         = 0x2100
COEF_Y         = 0x2140
SETTLE         = 0x2200
GAIN           = 0x2300
DECAY          = 0x2400
ADDRESS_SPACE  = 0x4000

GRID_WORDS     = 2048
MAP_WORDS      = 1024
GRID_NODES     = 32
COEFFICIENTS   = 10
SETTLE_ENTRIES = 32
DECAY_ENTRIES  = 32
MAX_SECTIONS   = 4
AXES           = 2
UNDERRUN_MAX   = 0xFFFF

# ----------------------------------------------------------------------
# Shot words
# ----------------------------------------------------------------------

FIRST_BIT      = 52
CAL_BIT        = 53
FIELD_MIN      = -(1 << 19)
FIELD_MAX      = (1 << 19) - 1

# ----------------------------------------------------------------------
# Timing in core clock edges
# ----------------------------------------------------------------------

ENTRY_LATENCY    = 15
LOOP_INTERVAL    = 4
OUTPUT_LATENCY   = 9
OUTPUT_ROOM      = 500
UNDERRUN_WAITING = 3


# ----------------------------------------------------------------------
# Fixed-point helpers
# ----------------------------------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def usat(value, bits):
    return max(0, min((1 << bits) - 1, value))


# ----------------------------------------------------------------------
# Distortion polynomial
# ----------------------------------------------------------------------

def monomials(x, y):
    a = x >> 2
    b = y >> 2
    m3 = sat((a * a) >> 17, 18)
    m4 = sat((a * b) >> 17, 18)
    m5 = sat((b * b) >> 17, 18)
    m6 = sat((m3 * a) >> 17, 18)
    m7 = sat((m3 * b) >> 17, 18)
    m8 = sat((m4 * b) >> 17, 18)
    m9 = sat((m5 * b) >> 17, 18)
    return [a, b, m3, m4, m5, m6, m7, m8, m9]


def distortion(coefficients, terms):
    total = sum(c * m for c, m in zip(coefficients[1:], terms))
    return coefficients[0] + (total >> 17)


# ----------------------------------------------------------------------
# Residual grid
# ----------------------------------------------------------------------

def grid_cell(coordinate):
    offset = (coordinate + (1 << 19)) & 0xFFFFF
    index = offset >> 15
    fraction = offset & 0x7FFF
    if index == GRID_NODES - 1:
        return GRID_NODES - 2, 0x7FFF
    return index, fraction


def lerp(p, q, f):
    return p + (((q - p) * f) >> 15)


def node_address(grid_map, i, j):
    return 4 * (MAP_WORDS * grid_map + GRID_NODES * j + i)


def bilinear(corners, fx, fy):
    low_low, high_low, low_high, high_high = corners
    return lerp(lerp(low_low, high_low, fx), lerp(low_high, high_high, fx), fy)


# ----------------------------------------------------------------------
# Lag section and settle table
# ----------------------------------------------------------------------

def section_update(state, bound, jump, gain, decay, underrun):
    gained = sat((jump * gain) >> 15, 16)
    new_state = sat(((state * decay) >> 15) + gained, 16)
    if underrun:
        bound_in = usat(bound + abs(state), 16)
    else:
        bound_in = bound
    new_bound = usat((bound_in * decay) >> 15, 16)
    return new_state, new_bound


def settle_lookup(metric, thresholds):
    for entry in range(SETTLE_ENTRIES - 1):
        if metric <= thresholds[entry]:
            return entry
    return SETTLE_ENTRIES - 1


# ----------------------------------------------------------------------
# Shot words
# ----------------------------------------------------------------------

def shot_word(x, y, dwell, first=0, cal=0, reserved=0):
    return ((x & 0xFFFFF)
            | (y & 0xFFFFF) << 20
            | (dwell & 0xFFF) << 40
            | (first & 1) << FIRST_BIT
            | (cal & 1) << CAL_BIT
            | (reserved & 0x3FF) << 54)


def output_word(x, y, dwell, settle):
    return ((x & 0xFFFFF)
            | (y & 0xFFFFF) << 20
            | (dwell & 0xFFF) << 40
            | (settle & 0xFFF) << 52)


def split_output(word):
    return (to_signed(word, 20),
            to_signed(word >> 20, 20),
            (word >> 40) & 0xFFF,
            (word >> 52) & 0xFFF)


class UndefinedRead(Exception):
    """A grid word is read that was never written since the last core reset."""


@dataclass
class ShotResult:
    word: int
    field_start: bool
    underrun: bool
    position: tuple
    jump: tuple
    decay_index: int
    lag: tuple
    magnitude: tuple
    metric: int
    settle_entry: int
    settle: int


# ----------------------------------------------------------------------
# Core model
# ----------------------------------------------------------------------

class DcuModel:

    def __init__(self, lag_sections=3):
        if not 2 <= lag_sections <= MAX_SECTIONS:
            raise ValueError(f"LAG_SECTIONS must be 2 to 4, not {lag_sections}")
        self.lag_sections = lag_sections
        self.core_reset()
        self.fabric_reset()

    # Resets

    def core_reset(self):
        sections = range(self.lag_sections)
        self.run = False
        self.map_select = 0
        self.shift = 0
        self.active_map = 0
        self.underruns = 0
        self.coefficients = [[0] * COEFFICIENTS for _ in range(AXES)]
        self.thresholds = [0] * SETTLE_ENTRIES
        self.times = [0] * SETTLE_ENTRIES
        self.gains = [[0 for _ in sections] for _ in range(AXES)]
        self.decays = [[[0] * DECAY_ENTRIES for _ in sections] for _ in range(AXES)]
        self.states = [[0 for _ in sections] for _ in range(AXES)]
        self.bounds = [[0 for _ in sections] for _ in range(AXES)]
        self.position = (0, 0)
        self.elapsed = 0
        self.run_started = False
        self.grid = [None] * GRID_WORDS
        self.core_reset_seen = True

    def fabric_reset(self):
        self.core_reset_seen = False

    # Address decode

    def decode(self, address):
        if address & 3 or not 0 <= address < ADDRESS_SPACE:
            return None
        if address < CTRL:
            return ("grid", address >> 2)
        if address in (CTRL, STATUS, UNDERRUN, HOST):
            return ("control", address)
        for axis, base in enumerate((COEF_X, COEF_Y)):
            if base <= address < base + 4 * COEFFICIENTS:
                return ("coefficient", axis, (address - base) >> 2)
        if SETTLE <= address < SETTLE + 4 * SETTLE_ENTRIES:
            return ("settle", (address - SETTLE) >> 2)
        if GAIN <= address < GAIN + 4 * AXES * MAX_SECTIONS:
            axis, section = divmod((address - GAIN) >> 2, MAX_SECTIONS)
            if section < self.lag_sections:
                return ("gain", axis, section)
            return None
        if DECAY <= address < DECAY + 128 * AXES * MAX_SECTIONS:
            table, index = divmod((address - DECAY) >> 2, DECAY_ENTRIES)
            axis, section = divmod(table, MAX_SECTIONS)
            if section < self.lag_sections:
                return ("decay", axis, section, index)
            return None
        return None

    # Register writes, True for OKAY and False for ERROR

    def write_register(self, address, value):
        value &= 0xFFFFFFFF
        target = self.decode(address)
        if target is None or target == ("control", STATUS):
            return False

        kind = target[0]
        if kind == "grid":
            self.grid[target[1]] = value
        elif target == ("control", CTRL):
            run = bool(value & 1)
            if run and not self.run:
                self.run_started = True
            self.run = run
            self.map_select = (value >> 1) & 1
            self.shift = (value >> 4) & 7
        elif target == ("control", UNDERRUN):
            self.underruns = 0
        elif target == ("control", HOST):
            if value & 1:
                self.core_reset_seen = False
        elif kind == "coefficient":
            self.coefficients[target[1]][target[2]] = to_signed(value, 16)
        elif kind == "settle":
            self.thresholds[target[1]] = value & 0xFFFFF
            self.times[target[1]] = value >> 20
        elif kind == "gain":
            self.gains[target[1]][target[2]] = to_signed(value, 16)
        elif kind == "decay":
            self.decays[target[1]][target[2]][target[3]] = value & 0xFFFF
        return True

    # Register reads, None for ERROR

    def read_register(self, address):
        target = self.decode(address)
        if target is None:
            return None

        kind = target[0]
        if kind == "grid":
            value = self.grid[target[1]]
            if value is None:
                raise UndefinedRead(f"grid word at 0x{address:04x}")
            return value
        if target == ("control", CTRL):
            return int(self.run) | self.map_select << 1 | self.shift << 4
        if target == ("control", STATUS):
            return self.status()
        if target == ("control", UNDERRUN):
            return self.underruns
        if target == ("control", HOST):
            return int(self.core_reset_seen)
        if kind == "coefficient":
            return self.coefficients[target[1]][target[2]] & 0xFFFFFFFF
        if kind == "settle":
            entry = target[1]
            return self.thresholds[entry] | self.times[entry] << 20
        if kind == "gain":
            return self.gains[target[1]][target[2]] & 0xFFFFFFFF
        return self.decays[target[1]][target[2]][target[3]]

    # The model sits between bursts, so IDLE always reads 1.
    def status(self):
        pending = int(self.map_select != self.active_map)
        return self.active_map | pending << 1 | 1 << 2

    # Residual interpolation

    def residual(self, x, y):
        i, fx = grid_cell(x)
        j, fy = grid_cell(y)
        words = []
        for node_j in (j, j + 1):
            for node_i in (i, i + 1):
                words.append(self.read_register(node_address(self.active_map, node_i, node_j)))
        x_corners = [to_signed(word, 16) for word in words]
        y_corners = [to_signed(word >> 16, 16) for word in words]
        return bilinear(x_corners, fx, fy), bilinear(y_corners, fx, fy)

    def is_field_start(self, word):
        return bool((word >> FIRST_BIT) & 1) or self.run_started

    # One shot through the correction, lag and settle steps

    def shot(self, word, underrun=False):
        if not self.run:
            raise RuntimeError("shot offered while CTRL.RUN is 0")
        x = to_signed(word, 20)
        y = to_signed(word >> 20, 20)
        dwell = (word >> 40) & 0xFFF
        cal = bool((word >> CAL_BIT) & 1)
        field_start = self.is_field_start(word)
        if field_start and underrun:
            raise ValueError("a field start is never an underrun shot")
        self.run_started = False

        # Output position
        if field_start:
            self.active_map = self.map_select
        if cal:
            position = (x, y)
        else:
            terms = monomials(x, y)
            residual_x, residual_y = self.residual(x, y)
            position = (sat(x + distortion(self.coefficients[0], terms) + residual_x, 20),
                        sat(y + distortion(self.coefficients[1], terms) + residual_y, 20))

        # Jump
        previous = (0, 0) if field_start else self.position
        jump = (position[0] - previous[0], position[1] - previous[1])

        # Lag sections
        decay_index = min(self.elapsed >> self.shift, DECAY_ENTRIES - 1)
        lags = []
        magnitudes = []
        for axis in range(AXES):
            state_sum = 0
            bound_sum = 0
            for section in range(self.lag_sections):
                if field_start:
                    state, bound = 0, 0
                else:
                    state = self.states[axis][section]
                    bound = self.bounds[axis][section]
                state, bound = section_update(state, bound, jump[axis],
                                              self.gains[axis][section],
                                              self.decays[axis][section][decay_index],
                                              underrun)
                self.states[axis][section] = state
                self.bounds[axis][section] = bound
                state_sum += state
                bound_sum += bound
            lag = sat(state_sum, 16)
            lags.append(lag)
            magnitudes.append(usat(abs(lag) + bound_sum, 16))

        # Settle
        metric = max(abs(jump[0]), abs(jump[1])) + max(magnitudes)
        entry = settle_lookup(metric, self.thresholds)
        settle = self.times[entry]

        self.position = position
        self.elapsed = dwell + settle
        if underrun:
            self.underruns = min(self.underruns + 1, UNDERRUN_MAX)

        return ShotResult(word=output_word(position[0], position[1], dwell, settle),
                          field_start=field_start,
                          underrun=underrun,
                          position=position,
                          jump=jump,
                          decay_index=decay_index,
                          lag=tuple(lags),
                          magnitude=tuple(magnitudes),
                          metric=metric,
                          settle_entry=entry,
                          settle=settle)


# ----------------------------------------------------------------------
# Stream timing
# ----------------------------------------------------------------------

@dataclass
class StreamShot:
    accept: int
    entry: int
    waiting: int
    output: int
    input_word: int
    result: ShotResult

    @property
    def underrun(self):
        return self.result.underrun

    @property
    def output_word(self):
        return self.result.word


def stream(model, shots):
    """Run (gap, word) pairs into an idle block with both readies high.

    Edges count from the edge at which the block was last idle, so the first
    shot is accepted at edge gap and every later one gap edges after the
    shot before it.
    """
    results = []
    accept = 0
    last_entry = None
    outputs = []
    oldest_waiting = 0

    for gap, word in shots:
        if gap < 1:
            raise ValueError("a shot needs a gap of at least one cycle")
        accept += gap

        entry = accept + ENTRY_LATENCY
        if last_entry is not None:
            entry = max(entry, last_entry + LOOP_INTERVAL)

        # Waiting shots are those not taken by edge entry - 1.
        while oldest_waiting < len(outputs) and outputs[oldest_waiting] < entry:
            oldest_waiting += 1
        waiting = len(outputs) - oldest_waiting
        if waiting > OUTPUT_ROOM:
            raise NotImplementedError("output side full, which needs shot_out_ready low")

        spaced = last_entry is None or entry - last_entry > LOOP_INTERVAL
        underrun = (not model.is_field_start(word)
                    and spaced
                    and waiting < UNDERRUN_WAITING)
        result = model.shot(word, underrun)

        output = entry + OUTPUT_LATENCY
        if outputs:
            output = max(output, outputs[-1] + 1)

        outputs.append(output)
        last_entry = entry
        results.append(StreamShot(accept=accept,
                                  entry=entry,
                                  waiting=waiting,
                                  output=output,
                                  input_word=word,
                                  result=result))
    return results
