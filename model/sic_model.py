import math
from dataclasses import dataclass, field

import numpy as np

FINE_BITS = 8
D_MIN = 64 * 4096
D_MAX = 32704 * 4096
D_FINE_MIN = D_MIN << FINE_BITS
D_FINE_MAX = D_MAX << FINE_BITS
STEP_LIMIT = 65535
FLL_FRACTION = 16
L_A = 9
L_D = 24
L_F = 20
D_FANOUT = 7
MASK24 = (1 << 24) - 1
MASK32 = (1 << 32) - 1
FIFO_DEPTH = 8

# NCO TABLE
COS_TABLE = [math.floor(2047 * math.cos(2 * math.pi * (i + 0.5) / 1024) + 0.5) for i in range(1024)]
SIN_TABLE = [math.floor(2047 * math.sin(2 * math.pi * (i + 0.5) / 1024) + 0.5) for i in range(1024)]


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    if value > high:
        return high
    if value < -high - 1:
        return -high - 1
    return value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def quantize(value):
    if value == 0:
        return 0, 0
    return (1 if value > 0 else -1), abs(value).bit_length() - 1


def farrow(xm1, x0, x1, x2, mu):
    d3 = -xm1 + 3 * x0 - 3 * x1 + x2
    d2 = 3 * xm1 - 6 * x0 + 3 * x1
    d1 = -2 * xm1 - 3 * x0 + 6 * x1 - x2
    d0 = 6 * x0
    h3 = (d3 * mu) >> 12
    h2 = ((h3 + d2) * mu) >> 12
    h1 = ((h2 + d1) * mu) >> 12
    return sat(h1 + d0, 12)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass
class Registers:
    cancel_en: int = 0
    adapt_en: int = 0
    dll_en: int = 0
    fll_en: int = 0
    step: int = 4
    dll_err: int = 0
    dll_tap: int = 0
    tap_min: int = 0
    fll_prop: int = 0
    fll_int: int = 0
    coarse: int = 0x400
    freq_init: int = 0

    def writes(self, tap_clear=True):
        ctrl = self.cancel_en | self.adapt_en << 1 | self.dll_en << 2 | self.fll_en << 3
        return [
            (0x04, self.step),
            (0x08, self.dll_err | self.dll_tap << 8 | self.tap_min << 16),
            (0x0C, self.fll_prop | self.fll_int << 8),
            (0x14, self.freq_init & MASK24),
            (0x10, self.coarse),
            (0x00, ctrl | (0x10 if tap_clear else 0)),
        ]


@dataclass
class Stimulus:
    """Per-cycle stream lines; the first line with rx_valid set is the origin."""
    tx_valid: np.ndarray
    tx_i: np.ndarray
    tx_q: np.ndarray
    rx_valid: np.ndarray
    rx_i: np.ndarray
    rx_q: np.ndarray
    out_ready: np.ndarray = None

    def __post_init__(self):
        if self.out_ready is None:
            self.out_ready = np.ones(len(self.tx_valid), dtype=np.int64)

    @property
    def origin(self):
        return int(np.argmax(self.rx_valid != 0))

    def __len__(self):
        return len(self.tx_valid)


@dataclass
class Result:
    beats: list
    beat_index: list
    registers: dict
    taps: list
    trace: dict = field(default_factory=dict)


def run(registers, stimulus, n_taps=16, tail=4000, trace=False, restart=None, changes=()):
    """restart is None, (line, coarse), or a list of such pairs, each a later restart whose origin is
    that line. changes lists (line, registers) pairs, registers that take effect from that line on."""
    regs = registers
    n_total = len(stimulus)
    origin = stimulus.origin
    c = n_taps // 2
    h_first = n_taps + D_FANOUT
    step = min(regs.step, 11)
    half = min(c, n_taps - 1 - c)
    sweep_set = [k for k in range(n_taps) if abs(k - c) <= half]

    # TRANSMIT HISTORY
    length = n_total - origin + tail
    pad = 32768 + 16
    x_i = [0] * (pad + length + 8)
    x_q = [0] * (pad + length + 8)
    for line in range(n_total):
        if stimulus.tx_valid[line]:
            x_i[pad + line - origin] = int(stimulus.tx_i[line])
            x_q[pad + line - origin] = int(stimulus.tx_q[line])

    rx_valid = [0] * length
    rx_i = [0] * length
    rx_q = [0] * length
    for line in range(origin, n_total):
        rx_valid[line - origin] = int(stimulus.rx_valid[line])
        rx_i[line - origin] = int(stimulus.rx_i[line])
        rx_q[line - origin] = int(stimulus.rx_q[line])

    # STATE
    clamp_flag = 0
    delay = regs.coarse << 20
    if delay < D_FINE_MIN or delay > D_FINE_MAX:
        delay = clamp(delay, D_FINE_MIN, D_FINE_MAX)
        clamp_flag = 1
    clamp_index = 0 if clamp_flag else None
    count_start = 0
    if restart is None:
        restart = []
    elif isinstance(restart[0], (int, np.integer)):
        restart = [restart]
    later_origins = {}
    for line, coarse in restart:
        if not rx_valid_at(stimulus, line):
            raise ValueError("a restart fires only on a receive beat")
        later_origins[line - origin] = coarse
    changed = {line - origin: registers for line, registers in changes}
    delay_after = [delay] * length
    freq_after = [0] * length
    integrator = 0
    theta = 0
    w_i = [0] * n_taps
    w_q = [0] * n_taps
    a_i = [0] * n_taps
    a_q = [0] * n_taps
    pending = {}
    z_i = [0] * (length + h_first + 2)
    z_q = [0] * (length + h_first + 2)
    zbase = h_first + 1
    magnitude = [0] * n_taps
    err_power = 0
    rx_power = 0
    beats = []
    beat_index = []
    tr = {key: [] for key in ("y", "z", "r", "e", "D", "f", "mu")} if trace else None

    for n in range(length):
        # RESTART
        # The old count keeps updates that reach r before the origin. Those in flight are judged in the
        # new count, where they fall before H.
        if n in changed:
            regs = changed[n]
            step = min(regs.step, 11)
        if n in later_origins:
            count_start = n
            delay = later_origins[n] << 20
            if delay < D_FINE_MIN or delay > D_FINE_MAX:
                delay = clamp(delay, D_FINE_MIN, D_FINE_MAX)
                clamp_flag = 1
            theta = 0
            integrator = 0
            pending.clear()
        count = n - count_start

        # READ POSITION
        read_delay = (delay_after[n - L_D] if count >= L_D else delay) >> FINE_BITS
        position = (n + c) * 4096 - read_delay
        k = position >> 12
        mu = position & 4095
        base = pad + k
        y_i = farrow(x_i[base - 1], x_i[base], x_i[base + 1], x_i[base + 2], mu)
        y_q = farrow(x_q[base - 1], x_q[base], x_q[base + 1], x_q[base + 2], mu)

        # ROTATOR
        index = theta >> 14
        cos_value = COS_TABLE[index]
        sin_value = SIN_TABLE[index]
        zi = sat((y_i * cos_value - y_q * sin_value + 1024) >> 11, 12)
        zq = sat((y_i * sin_value + y_q * cos_value + 1024) >> 11, 12)
        z_i[zbase + n] = zi
        z_q[zbase + n] = zq
        if count >= L_F:
            freq = (regs.freq_init + (freq_after[n - L_F] >> FLL_FRACTION)) & MASK24
        else:
            freq = regs.freq_init & MASK24
        theta = (theta + freq) & MASK24

        # REPLICA
        sum_i = 0
        sum_q = 0
        for tap in range(min(n_taps, count + 1)):
            zi_k = z_i[zbase + n - tap]
            zq_k = z_q[zbase + n - tap]
            sum_i += a_i[tap] * zi_k - a_q[tap] * zq_k
            sum_q += a_i[tap] * zq_k + a_q[tap] * zi_k
        r_i = sat((sum_i + 2048) >> 12, 12)
        r_q = sat((sum_q + 2048) >> 12, 12)

        # ERROR AND OUTPUT
        e_i = sat(rx_i[n] - r_i, 12)
        e_q = sat(rx_q[n] - r_q, 12)
        valid = rx_valid[n]
        if valid:
            if regs.cancel_en:
                beats.append((e_i, e_q))
            else:
                beats.append((rx_i[n], rx_q[n]))
            beat_index.append(n)
            err_power = (err_power - (err_power >> 8) + e_i * e_i + e_q * e_q) & MASK32
            rx_power = (rx_power - (rx_power >> 8) + rx_i[n] * rx_i[n] + rx_q[n] * rx_q[n]) & MASK32
        updating = valid and count >= h_first
        s_i, exp_i = quantize(e_i)
        s_q, exp_q = quantize(e_q)

        # TAP UPDATE
        if updating and regs.adapt_en and (s_i or s_q):
            f_i = exp_i + step
            f_q = exp_q + step
            scale_i = s_i << f_i if s_i > 0 else -(1 << f_i) if s_i else 0
            scale_q = s_q << f_q if s_q > 0 else -(1 << f_q) if s_q else 0
            update = []
            for tap in range(n_taps):
                zi_k = z_i[zbase + n - tap]
                zq_k = z_q[zbase + n - tap]
                t_i = ((scale_i * zi_k) >> 12) + ((scale_q * zq_k) >> 12)
                t_q = ((scale_q * zi_k) >> 12) + ((-scale_i * zq_k) >> 12)
                update.append((t_i, t_q))
            pending[n] = update

        # DELAY-LOCK LOOP
        delta = 0
        if updating and regs.dll_en:
            g_i = z_i[zbase + n - c + 1] - z_i[zbase + n - c - 1]
            g_q = z_q[zbase + n - c + 1] - z_q[zbase + n - c - 1]
            u_i = (a_i[c] * g_i - a_q[c] * g_q) >> 12
            u_q = (a_i[c] * g_q + a_q[c] * g_i) >> 12
            xi = s_i * u_i * (1 << exp_i) + s_q * u_q * (1 << exp_q)
            delta -= clamp((xi << regs.dll_err) >> 16, -STEP_LIMIT, STEP_LIMIT)
        sweep_tap = count % n_taps
        magnitude[sweep_tap] = abs(a_i[sweep_tap]) + abs(a_q[sweep_tap])
        if sweep_tap == n_taps - 1 and regs.dll_en and count >= h_first and valid:
            peak = max(magnitude[k] for k in sweep_set)
            if peak >= regs.tap_min:
                cent = sum((k - c) * magnitude[k] for k in sweep_set)
                delta += clamp((cent << regs.dll_tap) >> 12, -STEP_LIMIT, STEP_LIMIT)
        previous = delay_after[n - 1] if count else delay
        moved = previous + delta
        if moved < D_FINE_MIN or moved > D_FINE_MAX:
            moved = clamp(moved, D_FINE_MIN, D_FINE_MAX)
            if not clamp_flag:
                clamp_index = n
            clamp_flag = 1
        delay_after[n] = moved

        # FREQUENCY-LOCK LOOP
        proportional = 0
        if updating and regs.fll_en:
            phi = s_q * r_i * (1 << exp_q) - s_i * r_q * (1 << exp_i)
            integrator = sat(integrator + ((phi << regs.fll_int) >> 14), 40)
            proportional = sat((phi << regs.fll_prop) >> 6, 40)
        freq_after[n] = integrator + proportional

        if trace:
            tr["y"].append((y_i, y_q))
            tr["z"].append((zi, zq))
            tr["r"].append((r_i, r_q))
            tr["e"].append((e_i, e_q))
            tr["D"].append(read_delay)
            tr["f"].append(freq)
            tr["mu"].append(mu)

        # COEFFICIENT ACCUMULATE
        landing = pending.pop(n - (L_A - 1), None)
        if n + 1 in later_origins:
            landing = None
        if landing is not None:
            for tap in range(n_taps):
                t_i, t_q = landing[tap]
                w_i[tap] = sat(w_i[tap] + t_i, 24)
                w_q[tap] = sat(w_q[tap] + t_q, 24)
                a_i[tap] = w_i[tap] >> 8
                a_q[tap] = w_q[tap] >> 8

    registers_out = {
        "DELAY_EST": delay_after[-1] >> FINE_BITS,
        "FREQ_EST": (regs.freq_init + (integrator >> FLL_FRACTION)) & MASK24,
        "ERR_POWER": err_power,
        "RX_POWER": rx_power,
        "CLAMP": clamp_flag,
    }
    result = Result(beats, beat_index, registers_out, list(zip(a_i, a_q)))
    result.delay_fine_after = delay_after
    result.delay_after = [value >> FINE_BITS for value in delay_after]
    result.clamp_index = clamp_index
    result.length_stream = n_total - origin
    if trace:
        result.trace = {key: np.array(value) for key, value in tr.items()}
    return result


def rx_valid_at(stimulus, line):
    return line < len(stimulus) and bool(stimulus.rx_valid[line])


def fifo_drops(beat_lines, out_ready, latency):
    """Dropped beats of the output FIFO when a beat reaches it latency cycles after its line."""
    arrivals = set(line + latency for line in beat_lines)
    last = max(arrivals) + 1 if arrivals else 0
    occupancy = 0
    dropped = []
    for cycle in range(last):
        arrival = 1 if cycle in arrivals else 0
        ready = out_ready[cycle] if cycle < len(out_ready) else 1
        pop = 1 if ready and occupancy + arrival else 0
        occupancy += arrival - pop
        if occupancy > FIFO_DEPTH:
            occupancy = FIFO_DEPTH
            dropped.append(cycle - latency)
    return dropped
