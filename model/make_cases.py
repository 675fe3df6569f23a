import os

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "4")

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scenario
import sic_model
from sic_model import Registers, run, to_signed

ROOT = Path(__file__).resolve().parent.parent
# The cases are written to tests/cases. SIC_CASES writes them elsewhere, as the
# check that the committed cases regenerate unchanged does.
CASES = Path(os.environ.get("SIC_CASES", ROOT / "tests" / "cases"))
N_TAPS = 13
CENTRE = N_TAPS // 2
MAX_LATENCY = 64
FINAL_TAPS = (CENTRE, CENTRE - 1, CENTRE + 1, 0, N_TAPS - 1)


# HEX FILES
def write_hex(path, width_bits, entries):
    digits = (width_bits + 3) // 4
    with open(path, "w") as handle:
        handle.write(f"{len(entries):0{digits}x}\n")
        for value in entries:
            handle.write(f"{value & ((1 << width_bits) - 1):0{digits}x}\n")


def stimulus_lines(stimulus, seed):
    junk = np.random.default_rng(seed)
    lines = []
    for line in range(len(stimulus)):
        rx_valid = int(stimulus.rx_valid[line])
        tx_valid = int(stimulus.tx_valid[line])
        if rx_valid:
            rx_data = (int(stimulus.rx_q[line]) & 0xFFF) << 12 | (int(stimulus.rx_i[line]) & 0xFFF)
        else:
            rx_data = int(junk.integers(0, 1 << 24))
        if tx_valid:
            tx_data = (int(stimulus.tx_q[line]) & 0xFF) << 8 | (int(stimulus.tx_i[line]) & 0xFF)
        else:
            tx_data = int(junk.integers(0, 1 << 16))
        ready = int(stimulus.out_ready[line])
        lines.append(ready << 42 | rx_valid << 41 | rx_data << 17 | tx_valid << 16 | tx_data)
    return lines


def tap_word(tap):
    a_i, a_q = tap
    return (a_q & 0xFFFF) << 16 | (a_i & 0xFFFF)


# FIGURES
def depth_db(numerator, denominator):
    return 10 * np.log10(max(numerator, 1e-12) / max(denominator, 1e-12))


def suppression(result, echo, origin, start, stop):
    """Echo power over the power of echo minus replica, on valid indices in [start, stop)."""
    r = result.trace["r"]
    replica = r[:, 0] + 1j * r[:, 1]
    beats = np.asarray(result.beat_index)
    index = beats[(beats >= start) & (beats < stop)]
    target = echo[origin + index]
    return depth_db(np.mean(np.abs(target) ** 2), np.mean(np.abs(target - replica[index]) ** 2))


def convergence_index(result, echo, origin, stop, target_db, window=512, first=0):
    for start in range(first, stop - window, window // 4):
        if suppression(result, echo, origin, start, start + window) >= target_db:
            return start + window
    return None


def tap_magnitudes(taps):
    return [abs(a_i) + abs(a_q) for a_i, a_q in taps]


class Case:
    def __init__(self, name, registers, stimulus, echo=None, extra_writes=(), final_taps=FINAL_TAPS,
                 keep_powers=True, note="", restart=None, tail=4000, stim_seed=None):
        self.name = name
        # The filler of lines without a valid beat is seeded by the name's length, unless a case
        # repeats another case's stimulus under a new name.
        self.stim_seed = len(name) if stim_seed is None else stim_seed
        self.registers = registers
        self.stimulus = stimulus
        self.echo = echo
        self.extra_writes = list(extra_writes)
        self.final_taps = final_taps
        self.keep_powers = keep_powers
        self.note = note
        self.checks = []
        self.figures = {}
        self.result = run(registers, stimulus, N_TAPS, tail=tail, trace=True, restart=restart)
        self.origin = stimulus.origin
        self.stream = self.result.length_stream
        self.drops = self.latency_invariant_drops()
        self.expect(self.delay_steady(), "D steady once the receive stream has ended")

    def latency_invariant_drops(self):
        beat_lines = [self.origin + n for n in self.result.beat_index]
        counts = {len(sic_model.fifo_drops(beat_lines, self.stimulus.out_ready, latency))
                  for latency in range(MAX_LATENCY + 1)}
        self.expect(len(counts) == 1, f"drop count independent of the output latency {sorted(counts)}")
        return counts.pop()

    def delay_steady(self):
        return len(set(self.result.delay_fine_after[self.stream - 1:])) == 1

    def expect(self, condition, text):
        self.checks.append((bool(condition), text))

    def delay_samples(self):
        return self.result.registers["DELAY_EST"] / 4096

    def delay_at(self, n):
        return self.result.delay_after[n] / 4096

    def freq_est(self):
        return to_signed(self.result.registers["FREQ_EST"], 24)

    def final_entries(self):
        regs = self.result.registers
        status = regs["CLAMP"] << 2 | (1 if self.drops else 0) << 3 | N_TAPS << 8
        entries = [(0x20, status), (0x24, regs["DELAY_EST"]), (0x28, regs["FREQ_EST"])]
        if self.keep_powers:
            entries.append((0x2C, regs["ERR_POWER"]))
            entries.append((0x30, regs["RX_POWER"]))
        entries.append((0x34, self.drops))
        for tap in self.final_taps:
            entries.append((0x18, tap))
            entries.append((0x38, tap_word(self.result.taps[tap]) if tap < N_TAPS else 0))
        return entries

    def write(self):
        folder = CASES / self.name
        folder.mkdir(parents=True, exist_ok=True)
        writes = self.extra_writes + self.registers.writes()
        write_hex(folder / "writes.hex", 40, [address << 32 | (data & 0xFFFFFFFF) for address, data in writes])
        write_hex(folder / "stim.hex", 43, stimulus_lines(self.stimulus, self.stim_seed))
        write_hex(folder / "expect.hex", 24, [(q & 0xFFF) << 12 | (i & 0xFFF) for i, q in self.result.beats])
        write_hex(folder / "final.hex", 40, [address << 32 | (data & 0xFFFFFFFF)
                                             for address, data in self.final_entries()])

    def register_depth(self):
        regs = self.result.registers
        return depth_db(regs["RX_POWER"], regs["ERR_POWER"])


def scene(seed, lines, origin, delay, gain=8 * np.exp(0.7j), **options):
    rng = np.random.default_rng(seed)
    return scenario.echo_scene(rng, lines, origin, delay, gain, **options)


def tracking_registers(**fields):
    base = dict(cancel_en=1, adapt_en=1, step=8, dll_err=15, dll_tap=12, tap_min=2000)
    base.update(fields)
    return Registers(**base)


# CASES
def case_single_echo():
    origin, stream, delay = 800, 4000, 777
    stimulus, echo, _ = scene(11, origin + stream, origin, delay, white=True, wanted_db=-25)
    case = Case("single_echo", Registers(cancel_en=1, adapt_en=1, step=9, coarse=delay), stimulus, echo)
    magnitudes = tap_magnitudes(case.result.taps)
    peak = int(np.argmax(magnitudes))
    others = max(m for k, m in enumerate(magnitudes) if k != CENTRE)
    depth = suppression(case.result, echo, origin, stream - 1000, stream)
    case.figures.update(peak_tap=peak, peak_over_next_db=depth_db(magnitudes[CENTRE] ** 2, others ** 2),
                        suppression_db=depth, register_depth_db=case.register_depth(),
                        converged_at=convergence_index(case.result, echo, origin, stream, depth - 3))
    case.expect(peak == CENTRE, f"peak on tap {CENTRE} (got {peak})")
    case.expect(magnitudes[CENTRE] >= 8 * others, "centre tap 18 dB above every other tap")
    case.expect(depth >= 25, f"echo suppression {depth:.1f} dB >= 25 dB")
    case.expect(case.result.registers["DELAY_EST"] == delay * 4096, "DELAY_EST equals COARSE with the DLL off")
    return case


def case_converge():
    origin, stream, coarse, delay, doppler = 1530, 12000, 1500, 1500.63, 300
    stimulus, echo, _ = scene(12, origin + stream, origin, delay, doppler_word=doppler)
    registers = tracking_registers(step=7, dll_tap=11, dll_en=1, fll_en=1, fll_prop=12, fll_int=15, coarse=coarse)
    case = Case("converge", registers, stimulus, echo)
    depth = suppression(case.result, echo, origin, stream - 1000, stream)
    error = case.delay_at(case.stream - 1) - delay
    case.figures.update(suppression_db=depth, register_depth_db=case.register_depth(),
                        delay_error=error, freq_est=case.freq_est(), freq_truth=doppler,
                        converged_at=convergence_index(case.result, echo, origin, stream, 15))
    case.expect(depth >= 15, f"echo suppression {depth:.1f} dB >= 15 dB")
    case.expect(abs(error) < 1.0, f"D within 1 sample of {delay} (error {error:+.3f})")
    case.expect(abs(case.freq_est() - doppler) <= 30, f"FREQ_EST within 30 steps of {doppler} "
                                                     f"(got {case.freq_est()})")
    return case


def case_workload():
    origin, stream, delay, doppler = 3030, 36970, 3000.41, 150
    stimulus, echo, _ = scene(13, origin + stream, origin, delay, doppler_word=doppler, order=16, baud=500e6)
    registers = tracking_registers(dll_en=1, fll_en=1, fll_prop=12, fll_int=15, coarse=3000)
    case = Case("workload", registers, stimulus, echo)
    depth_early = suppression(case.result, echo, origin, 4000, 5000)
    depth = suppression(case.result, echo, origin, stream - 1000, stream)
    beats = len(case.result.beats)
    case.figures.update(samples_per_cycle=beats / stream, suppression_5k_db=depth_early,
                        suppression_db=depth, register_depth_db=case.register_depth(),
                        delay_error=case.delay_samples() - delay, freq_est=case.freq_est(), freq_truth=doppler,
                        converged_at=convergence_index(case.result, echo, origin, stream, 15))
    case.expect(len(stimulus) > 32768, "longer than one pass of the delay line")
    case.expect(beats == stream and case.drops == 0, "one output beat per cycle, no drops")
    case.expect(depth_early >= 15, f"echo suppression at 5,000 {depth_early:.1f} dB >= 15 dB")
    case.expect(depth >= 15, f"echo suppression at the end {depth:.1f} dB >= 15 dB")
    return case


def case_recentre():
    origin, hold, ramp = 640, 6000, 12000
    start, rise = 602.4, 2.9
    delay = np.concatenate([np.full(origin + hold, start), start + rise * np.arange(ramp) / ramp])
    stimulus, echo, _ = scene(14, origin + hold + ramp, origin, delay)
    case = Case("recentre", tracking_registers(step=7, dll_en=1, coarse=600), stimulus, echo)
    stream = hold + ramp
    centred = case.delay_at(hold - 1) - start
    final_truth = start + rise
    final_error = case.delay_at(stream - 1) - final_truth
    crossings = len({int(d) >> 12 for d in case.result.delay_after[hold:stream]}) - 1
    depth_hold = suppression(case.result, echo, origin, hold - 1000, hold)
    depth = suppression(case.result, echo, origin, stream - 1000, stream)
    depth_worst = min(suppression(case.result, echo, origin, s, s + 1000) for s in range(hold, stream, 1000))
    magnitudes = tap_magnitudes(case.result.taps)
    case.figures.update(delay_error_after_hold=centred, delay_error=final_error, mu_wraps=crossings,
                        suppression_hold_db=depth_hold, suppression_db=depth, worst_ramp_db=depth_worst,
                        peak_tap=int(np.argmax(magnitudes)),
                        converged_at=convergence_index(case.result, echo, origin, hold, 15))
    case.expect(abs(centred) < 1.0, f"recentred within 1 sample after {hold} cycles ({centred:+.3f})")
    case.expect(crossings >= 3, f"read position crosses at least 3 sample boundaries ({crossings})")
    case.expect(abs(final_error) < 1.0, f"D within 1 sample at the end ({final_error:+.3f})")
    case.expect(depth_worst >= 12, f"suppression holds through the ramp (worst {depth_worst:.1f} dB >= 12 dB)")
    return case


def case_gaps():
    origin, stream, delay = 330, 7000, 300.25
    rng = np.random.default_rng(15)
    lines = origin + stream
    tx_valid = np.ones(lines, dtype=np.int64)
    rx_valid = (np.arange(lines) >= origin).astype(np.int64)
    line = origin + 1500
    while line < lines - 200:
        length = int(rng.integers(1, 40))
        if rng.random() < 0.5:
            rx_valid[line:line + length] = 0
        if rng.random() < 0.6:
            tx_valid[line + int(rng.integers(0, 20)):line + length] = 0
        line += length + int(rng.integers(5, 120))
    stimulus, echo, _ = scene(16, lines, origin, delay, tx_valid=tx_valid, rx_valid=rx_valid)
    registers = tracking_registers(dll_en=1, fll_en=1, fll_prop=10, fll_int=12, coarse=300)
    case = Case("gaps", registers, stimulus, echo)
    valid = int(np.sum(rx_valid))
    depth = suppression(case.result, echo, origin, stream - 1500, stream)
    case.figures.update(rx_gap_cycles=stream - valid, tx_gap_cycles=int(lines - np.sum(tx_valid)),
                        suppression_db=depth, register_depth_db=case.register_depth(),
                        delay_error=case.delay_samples() - delay,
                        converged_at=convergence_index(case.result, echo, origin, stream, 15))
    case.expect(len(case.result.beats) == valid, "one output beat per receive beat")
    case.expect(stream - valid >= 500 and lines - np.sum(tx_valid) >= 500, "at least 500 gap cycles on each stream")
    case.expect(depth >= 10, f"echo suppression with gaps {depth:.1f} dB >= 10 dB")
    return case


def case_overload():
    """A strong echo with a large frequency offset, so that the NCO runs through every quadrant several
    times. The taps converge while the transmit level is low, and then the level rises eightfold, so
    that the replica saturates on both signs in both components."""
    origin, quiet, loud, delay, doppler = 500, 5000, 1500, 410.6, 20000
    lines = origin + quiet + loud
    rng = np.random.default_rng(29)
    level = np.where(np.arange(lines) < origin + quiet, 12.0, 96.0)
    tx_i, tx_q = scenario.to_transmit_samples(scenario.qam_carrier(rng, lines, 400e6) * level, 1.0)
    transmit = tx_i + 1j * tx_q
    index = np.arange(lines) - origin
    gain = 24 * np.exp(0.7j)
    echo = gain * scenario.delayed(transmit, np.full(lines, delay)) * np.exp(2j * np.pi * doppler / 2 ** 24 * index)
    quiet_power = float(np.mean(np.abs(echo[origin:origin + quiet]) ** 2))
    wanted = scenario.qam_carrier(rng, lines, 250e6, 4, offset_hz=80e6) * np.sqrt(quiet_power * 10 ** (-20 / 10))
    rx_i, rx_q = scenario.receive_samples(echo + wanted + scenario.noise(rng, lines, quiet_power * 10 ** (-35 / 10)))
    rx_valid = (index >= 0).astype(np.int64)
    stimulus = scenario.make_stimulus(tx_i, tx_q, np.ones(lines, dtype=np.int64), rx_i, rx_q, rx_valid)
    registers = Registers(cancel_en=1, adapt_en=1, step=10, coarse=round(delay), freq_init=doppler)
    case = Case("overload", registers, stimulus, echo)
    r = case.result.trace["r"][quiet:quiet + loud]
    depth = suppression(case.result, echo, origin, quiet - 1000, quiet)
    turns = doppler * (quiet + loud) / 2 ** 24
    case.figures.update(suppression_quiet_db=depth, nco_turns=turns,
                        replica_at_limits=int(np.sum((r == 2047) | (r == -2048))))
    case.expect(depth >= 15, f"echo suppression before the level rises {depth:.1f} dB >= 15 dB")
    case.expect(turns >= 4, f"the NCO turns at least 4 times ({turns:.1f})")
    for part, name in ((0, "I"), (1, "Q")):
        case.expect(np.any(r[:, part] == 2047) and np.any(r[:, part] == -2048), f"replica {name} saturates on both signs")
    return case


def held_at_limit(case, limit, name, settle=500):
    """The tap term returns D to the limit at every sweep end, the error term dithers it in between."""
    fine = np.array(case.result.delay_fine_after[:case.stream], dtype=np.int64)
    ends = np.arange(settle + N_TAPS - 1 - settle % N_TAPS, case.stream, N_TAPS)
    distance = int(np.max(np.abs(fine[settle:] - limit)))
    case.figures.update(largest_distance_fine=distance)
    case.expect(np.all(fine[ends] == limit), f"D on {name} at every sweep end after index {settle}")
    case.expect(distance < 1 << 14, f"D within 1/64 sample of {name} after index {settle}")


def case_clamp_top():
    origin, stream = 32730, 3000
    delay = 32704.6 + 0.8 * np.arange(origin + stream) / (origin + stream)
    stimulus, echo, _ = scene(17, origin + stream, origin, delay)
    registers = tracking_registers(dll_en=1, dll_err=15, dll_tap=15, tap_min=1000, coarse=0x7FFF)
    case = Case("clamp", registers, stimulus, echo)
    steps = np.diff(np.array(case.result.delay_fine_after[:case.stream], dtype=np.int64))
    case.figures.update(largest_step_fine=int(np.max(np.abs(steps))), final_delay=case.delay_samples(),
                        clamp_index=case.result.clamp_index)
    case.expect(case.result.registers["CLAMP"] == 1, "STATUS.CLAMP set")
    held_at_limit(case, sic_model.D_FINE_MAX, "D_MAX")
    case.expect(max(case.result.delay_after) <= sic_model.D_MAX, "D never above D_MAX")
    case.expect(np.max(np.abs(steps)) <= 2 * sic_model.STEP_LIMIT, "one update moves D by less than 1/8 sample")
    return case


def case_clamp_bottom():
    origin, stream, delay = 100, 3000, 63.3
    stimulus, echo, _ = scene(18, origin + stream, origin, delay)
    registers = tracking_registers(dll_en=1, dll_err=15, dll_tap=15, tap_min=1000, coarse=10)
    case = Case("clamp_bottom", registers, stimulus, echo)
    steps = np.diff(np.array(case.result.delay_fine_after[:case.stream], dtype=np.int64))
    case.figures.update(largest_step_fine=int(np.max(np.abs(steps))), final_delay=case.delay_samples())
    case.expect(case.result.registers["CLAMP"] == 1, "STATUS.CLAMP set")
    case.expect(min(case.result.delay_after) >= sic_model.D_MIN, "D never below D_MIN")
    held_at_limit(case, sic_model.D_FINE_MIN, "D_MIN")
    case.expect(np.max(np.abs(steps)) <= 2 * sic_model.STEP_LIMIT, "one update moves D by less than 1/8 sample")
    return case


def case_reset(name, seed):
    origin, stream, delay = 180, 5000, 150.5
    stimulus, echo, _ = scene(seed, origin + stream, origin, delay)
    keep = name != "reset_cfg"
    case = Case(name, tracking_registers(dll_en=1, coarse=150), stimulus, echo,
                extra_writes=[(0x20, 0xC)], keep_powers=keep)
    depth = suppression(case.result, echo, origin, stream - 1000, stream)
    case.figures.update(suppression_db=depth, delay_error=case.delay_samples() - delay,
                        converged_at=convergence_index(case.result, echo, origin, stream, 15))
    case.expect(depth >= 15, f"echo suppression {depth:.1f} dB >= 15 dB")
    return case


def case_reset_fill():
    """Streamed after a clk_smp reset that leaves old transmit samples in every word of the macros.
    The delay reaches far behind the origin, so for thousands of updating indices the window lies
    before the end of the reset, where every sample counts as 0 and the taps must stay clear."""
    origin, stream, delay = 100, 8000, 4000.3
    stimulus, echo, _ = scene(30, origin + stream, origin, delay)
    case = Case("reset_fill", tracking_registers(dll_en=1, coarse=4000), stimulus, echo)
    y = case.result.trace["y"]
    r = case.result.trace["r"]
    e = case.result.trace["e"]
    first = int(np.argmax(np.any(y != 0, axis=1)))
    blind = np.arange(N_TAPS + sic_model.D_FANOUT, first)
    moved = int(np.sum(np.any(e[blind] != 0, axis=1)))
    depth = suppression(case.result, echo, origin, stream - 1000, stream)
    case.figures.update(first_window_index=first, updating_errors_before=moved, suppression_db=depth,
                        delay_error=case.delay_samples() - delay)
    case.expect(not np.any(r[:first]), f"replica 0 before index {first}")
    case.expect(moved >= 3000, f"{moved} nonzero errors update before index {first}, at least 3000")
    case.expect(depth >= 15, f"echo suppression {depth:.1f} dB >= 15 dB")
    return case


def case_registers():
    origin, stream, delay = 300, 2000, 256.3
    stimulus, echo, _ = scene(21, origin + stream, origin, delay, doppler_word=-100)
    registers = Registers(cancel_en=1, adapt_en=1, dll_en=1, fll_en=1, step=15, dll_err=15, dll_tap=15,
                          tap_min=0xFFFF, fll_prop=15, fll_int=15, coarse=256, freq_init=-100)
    extra = [
        (0x02, 0xFFFFFFFF),
        (0x1C, 0x12345678),
        (0x3C, 0xFFFFFFFF),
        (0x24, 0xFFFFFFFF),
        (0x28, 0xFFFFFFFF),
        (0x38, 0xFFFFFFFF),
        (0x20, 0xFFFFFFFF),
    ]
    case = Case("registers", registers, stimulus, echo, extra_writes=extra,
                final_taps=(0, CENTRE, N_TAPS - 1, N_TAPS, 31))
    case.readback = [
        (0x00, 0x0000000F),
        (0x04, 0x0000000F),
        (0x08, 0xFFFF0F0F),
        (0x0C, 0x00000F0F),
        (0x10, 0x00000100),
        (0x14, (-100) & 0xFFFFFF),
        (0x1C, 0), (0x3C, 0), (0x40, 0), (0xFC, 0), (0x01, 0), (0x02, 0), (0x03, 0), (0x26, 0),
    ]
    case.expect(len(case.result.beats) == stream, "one output beat per receive beat")
    return case


def registers_writes(case):
    """Writes with every unused bit set, so the read-back shows the field masks."""
    regs = case.registers
    return [
        (0x04, 0xFFFFFFFF),
        (0x08, 0xFFFFFFFF),
        (0x0C, 0xFFFFFFFF),
        (0x14, 0xFF000000 | (regs.freq_init & 0xFFFFFF)),
        (0x10, 0xFFFF0000 | regs.coarse),
        (0x00, 0xFFFFFFFF),
    ]


def case_stalls():
    origin, stream, delay = 150, 6000, 120.7
    rng = np.random.default_rng(22)
    lines = origin + stream
    rx_valid = (np.arange(lines) >= origin).astype(np.int64)
    ready = np.ones(lines, dtype=np.int64)

    # random stalls between receive gaps
    line = origin + 500
    while line < origin + 2800:
        burst = int(rng.integers(30, 150))
        gap = int(rng.integers(8 + MAX_LATENCY, 8 + MAX_LATENCY + 30))
        lows = rng.choice(np.arange(line, line + burst + gap), size=int(rng.integers(0, 8)), replace=False)
        ready[lows] = 0
        rx_valid[line + burst:line + burst + gap] = 0
        line += burst + gap

    # nine single stalls at full rate
    first = origin + 3200
    for number in range(9):
        ready[first + 60 * number] = 0

    # receiver waiting for TVALID after a long gap
    gap_start = origin + 4000
    rx_valid[gap_start:gap_start + 100] = 0
    ready[gap_start + 80:gap_start + 100 + 4] = 0

    stimulus, echo, _ = scene(23, lines, origin, delay, rx_valid=rx_valid)
    stimulus.out_ready = ready
    case = Case("stalls", tracking_registers(coarse=120), stimulus, echo)
    case.figures.update(drops=case.drops, low_cycles=int(lines - np.sum(ready)),
                        rx_gap_cycles=int(stream - np.sum(rx_valid)))
    case.expect(case.drops == 1, f"exactly the ninth single stall drops a beat ({case.drops})")
    return case


def case_fade():
    origin, on_first, off, on_last, delay = 430, 5000, 3000, 4000, 400.3
    lines = origin + on_first + off + on_last
    echo_on = np.ones(lines)
    echo_on[origin + on_first:origin + on_first + off] = 0
    stimulus, echo, _ = scene(24, lines, origin, delay, echo_on=echo_on)
    case = Case("fade", tracking_registers(dll_en=1, coarse=400), stimulus, echo)
    stream = case.stream
    fade_start = case.delay_at(on_first - 1)
    fade_end = case.delay_at(on_first + off - 1)
    drift = fade_end - fade_start
    depth_before = suppression(case.result, echo, origin, on_first - 1000, on_first)
    depth = suppression(case.result, echo, origin, stream - 1000, stream)
    recovered = convergence_index(case.result, echo, origin, stream, depth_before - 3, first=on_first + off)
    case.figures.update(drift_in_fade=drift, delay_error=case.delay_at(stream - 1) - delay,
                        suppression_before_db=depth_before, suppression_db=depth,
                        recovered_after=None if recovered is None else recovered - on_first - off)
    case.expect(abs(drift) < 0.25, f"delay drift over the fade {drift:+.3f} samples, within 0.25")
    case.expect(depth >= depth_before - 3, f"suppression recovers ({depth:.1f} dB against {depth_before:.1f} dB)")
    return case


def case_banks():
    """Delay ramps up and down across a multiple of the 128-sample bank cycle, so that reads and writes
    meet on one bank in every alignment, with mu wrapping both ways."""
    origin, hold, rise, fall = 1100, 1500, 14000, 7000
    low, high, end = 1024.3, 1042.6, 1032.2
    delay = np.concatenate([np.full(origin + hold, low), low + (high - low) * np.arange(rise) / rise,
                            high + (end - high) * np.arange(fall) / fall])
    stimulus, echo, _ = scene(25, origin + hold + rise + fall, origin, delay, doppler_word=40)
    registers = tracking_registers(dll_en=1, dll_tap=15, fll_en=1, fll_prop=10, fll_int=12, coarse=1024)
    case = Case("banks", registers, stimulus, echo)
    stream = case.stream
    read_delays = np.array(case.result.delay_after[:stream]) / 4096
    lag = float(np.max(np.abs(read_delays[hold:] - delay[origin + hold:origin + stream])))
    depth_worst = min(suppression(case.result, echo, origin, s, s + 1000) for s in range(hold, stream - 999, 1000))
    case.figures.update(delay_low=read_delays.min(), delay_high=read_delays.max(), largest_lag=lag,
                        worst_ramp_db=depth_worst)
    case.expect(read_delays.min() < 1027 and read_delays.max() >= 1041, "D covers 1027 to 1041")
    case.expect(lag < 2.5, f"D lags the echo by less than 2.5 samples ({lag:.2f})")
    case.expect(depth_worst >= 9, f"suppression holds through the ramps (worst {depth_worst:.1f} dB >= 9 dB)")
    return case


def case_collisions():
    """The echo sits on an integer delay at which the read side's fetches meet the writes on one bank,
    and the error term at its highest gain dithers D across that sample, so that mu wraps both ways
    hundreds of times while the write passes every bank."""
    origin, stream, delay = 1100, 20000, 1037.0
    stimulus, echo, _ = scene(28, origin + stream, origin, delay)
    case = Case("collisions", tracking_registers(dll_en=1, coarse=1037), stimulus, echo)
    fine = np.array(case.result.delay_after[:case.stream], dtype=np.int64)
    whole = -(-fine // 4096)
    wraps = np.nonzero(np.diff(whole))[0] + 1
    per_bank = np.bincount((wraps // 4) % 32, minlength=32)
    settle = 1000
    wander = float(np.max(np.abs(fine[settle:] / 4096 - delay)))
    depth = suppression(case.result, echo, origin, stream - 1000, stream)
    case.figures.update(mu_wraps=len(wraps), fewest_wraps_per_bank=int(per_bank.min()), largest_wander=wander,
                        suppression_db=depth)
    case.expect(set(whole[settle:]) == {1037, 1038}, "D between 1036 and 1038 samples after index 1000")
    case.expect(len(wraps) >= 250, f"mu wraps at least 250 times ({len(wraps)})")
    case.expect(per_bank.min() >= 4, f"at least 4 mu wraps while the write is on each bank ({per_bank.min()})")
    case.expect(wander < 0.25, f"D within 0.25 sample of {delay} after index {settle} ({wander:.3f})")
    case.expect(depth >= 25, f"echo suppression {depth:.1f} dB >= 25 dB")
    return case


class RestartCase:
    """A COARSE write in mid-stream. The origin lands in a window of candidate lines after the write,
    because the bundle crosses the clocks, so every candidate has its own expected tail."""

    def __init__(self, name, registers, stimulus, echo, write_line, coarse, candidates, recovers=True,
                 stim_seed=None):
        self.name = name
        self.write_line = write_line
        self.coarse = coarse
        self.first_line = write_line
        self.cases = [Case(name, registers, stimulus, echo, restart=(write_line + offset, coarse), tail=200,
                           stim_seed=stim_seed)
                      for offset in range(candidates)]
        plain = Case(name, registers, stimulus, echo, tail=200)
        first = self.cases[0]
        self.origin = first.origin
        self.stimulus = stimulus
        self.result = first.result
        self.figures = {}
        self.checks = []
        for case in self.cases:
            self.checks += [check for check in case.checks if not check[0]]
        self.expect(not self.checks, "every candidate passes the common checks")
        self.prefix = sum(1 for n in first.result.beat_index if first.origin + n < self.first_line)
        tails = [tuple(case.result.beats[self.prefix:]) for case in self.cases]
        self.expect(all(case.result.beats[:self.prefix] == first.result.beats[:self.prefix] for case in self.cases),
                    "beats before the first candidate agree")
        self.expect(len(set(tails)) == len(tails), f"all {len(tails)} candidate tails differ")
        self.expect(tuple(plain.result.beats[self.prefix:]) not in tails, "the restart changes the tail")
        index = write_line - self.origin
        after = [suppression(case.result, echo, self.origin, index + 500, index + 1500) for case in self.cases]
        self.figures.update(prefix_beats=self.prefix, candidates=candidates)
        if recovers:
            self.figures.update(worst_after_db=min(after))
            self.expect(min(after) >= 15, f"suppression 500 beats after the restart {min(after):.1f} dB >= 15 dB")

    def expect(self, condition, text):
        self.checks.append((bool(condition), text))

    def write(self):
        first = self.cases[0]
        first.write()
        folder = CASES / self.name
        beats = list(first.result.beats[:self.prefix])
        finals = []
        for case in self.cases:
            beats += case.result.beats[self.prefix:]
            finals += case.final_entries()
        tail_length = len(first.result.beats) - self.prefix
        write_hex(folder / "expect.hex", 24, [(q & 0xFFF) << 12 | (i & 0xFFF) for i, q in beats])
        write_hex(folder / "final.hex", 40, [address << 32 | (data & 0xFFFFFFFF) for address, data in finals])
        control = [1, len(first.final_entries()), len(self.cases),
                   self.write_line + 1, 0, 0x10, self.coarse, self.first_line + 1, len(self.cases), self.prefix,
                   tail_length]
        write_hex(folder / "restart.hex", 32, control)


def case_restart(name="restart"):
    """One COARSE write in mid-stream with the loops at work. Its window of 64 candidate origins does
    not depend on the clock ratio, so the 1.15 GHz grade's copy, restart_1150, holds the same files
    (its stimulus filler keeps this case's seed)."""
    origin, before, after = 1100, 2500, 1500
    stimulus, echo, _ = scene(26, origin + before + after, origin, 1030.4, doppler_word=60)
    registers = tracking_registers(dll_en=1, fll_en=1, fll_prop=10, fll_int=12, coarse=1031)
    return RestartCase(name, registers, stimulus, echo, origin + before, 1029, RESTART_CANDIDATES,
                       stim_seed=len("restart"))


RESTART_CANDIDATES = 64


# RESTART TRAIN
RELEASED_SMP_PERIOD_NS = 0.909
GRADE_SMP_PERIOD_NS = 0.870
CFG_PERIOD_NS = 8.0
TRAIN_RESTARTS = 40
TRAIN_CANDIDATES = 40
TRAIN_LEAD = 8
TRAIN_SETTLE = 16
BANKS = 32
WORD_SAMPLES = 4
BANK_CYCLE = BANKS * WORD_SAMPLES


def train_spacing(smp_period_ns):
    """The clk_cfg cycles between two writes of a restart train at a clk_smp period. The rule: the
    fewest cycles that move the origin a few clk_smp cycles past a whole number of 128-cycle bank
    cycles, from 128/40 = 3.2 cycles (so that the 40 restarts of a run span a bank cycle) up to but not
    including 4 (one word, so that no bank is stepped over). It gives 44 cycles (3.24 past three bank
    cycles) at the released 909 ps and 70 (3.68 past five) at the grade's 870 ps."""
    low, high = BANK_CYCLE / TRAIN_RESTARTS, WORD_SAMPLES
    for spacing in range(1, 1000):
        step = spacing * CFG_PERIOD_NS / smp_period_ns
        if step >= BANK_CYCLE and low <= step % BANK_CYCLE < high:
            return spacing
    raise ValueError(f"no restart train spacing at {smp_period_ns} ns")


def banks_reached(writes, coarses):
    """For each restart latency of 0 to 127 clk_smp cycles, the banks that hold the first word of a
    restart's window over the given restarts. The first sample of the window lies COARSE samples
    before the origin, and the train has a receive beat in every line, so the bank is that sample's
    word modulo 32; a latency adds to every origin alike, and the pattern repeats every bank cycle."""
    return [len({(line + latency - coarse) // WORD_SAMPLES % BANKS for line, coarse in zip(writes, coarses)})
            for latency in range(BANK_CYCLE)]


class RestartTrain:
    """COARSE writes every SPACING clk_cfg cycles with the taps frozen. Each origin lands in a
    window of candidate lines after its write, and with the loops off and no frequency offset a beat
    depends on the origin of the restart before it only within TRAIN_SETTLE lines of that origin. So
    every restart has its own short window of candidate beats, and all other beats are common."""

    def __init__(self, name, registers, frozen, stimulus, freeze_write, freeze_line, first_write, coarses,
                 smp_period_ns, spacing, stim_seed):
        self.name = name
        self.smp_period_ns = smp_period_ns
        self.spacing = spacing
        self.stim_seed = stim_seed
        self.registers = registers
        self.frozen = frozen
        self.stimulus = stimulus
        self.freeze_write = freeze_write
        self.origin = stimulus.origin
        self.coarses = coarses
        self.checks = []
        self.figures = {}
        step = spacing * CFG_PERIOD_NS / smp_period_ns
        self.writes = [first_write + int(step * number) for number in range(len(coarses))]
        self.firsts = [line + TRAIN_LEAD for line in self.writes]
        self.windows = [(first, first + TRAIN_CANDIDATES + TRAIN_SETTLE) for first in self.firsts]
        self.expect(all(self.windows[number][1] < self.writes[number + 1] for number in range(len(coarses) - 1)),
                    "candidate windows end before the next write")
        # The bank sweep (design review DR-18): in each run of TRAIN_RESTARTS restarts the window's
        # first word lies in every bank, at every restart latency.
        self.sweep = []
        for start in range(0, len(coarses), TRAIN_RESTARTS):
            reached = banks_reached(self.writes[start:start + TRAIN_RESTARTS], coarses[start:start + TRAIN_RESTARTS])
            self.sweep.append((min(reached), max(reached)))
            self.expect(min(reached) == BANKS, f"restarts {start + 1} to {start + TRAIN_RESTARTS} put the window's "
                        f"first word in all {BANKS} banks at every latency ({min(reached)} to {max(reached)})")
        self.expect(all(stimulus.rx_valid[self.writes[0]:]), "receive beats in every line of the train")

        changes = [(freeze_line, frozen)]
        self.results = []
        for offset in range(TRAIN_CANDIDATES):
            restarts = [(first + offset, coarse) for first, coarse in zip(self.firsts, coarses)]
            self.results.append(run(registers, stimulus, N_TAPS, tail=200, restart=restarts, changes=changes))
        first = self.results[0]
        self.result = first
        self.beat_lines = [self.origin + n for n in first.beat_index]
        self.window_of = [next((number for number, (low, high) in enumerate(self.windows) if low <= line < high), -1)
                          for line in self.beat_lines]
        common = [tuple(beat for beat, window in zip(result.beats, self.window_of) if window < 0)
                  for result in self.results]
        self.expect(len(set(common)) == 1, "beats outside the windows agree for every candidate")
        self.expect(len({tuple(result.taps) for result in self.results}) == 1, "taps agree for every candidate")
        distinct = True
        for number in range(len(coarses)):
            tails = {tuple(beat for beat, window in zip(result.beats, self.window_of) if window == number)
                     for result in self.results}
            distinct = distinct and len(tails) == TRAIN_CANDIDATES
        self.expect(distinct, f"all {TRAIN_CANDIDATES} candidate windows of each restart differ")
        self.figures.update(restarts=len(coarses), candidates=TRAIN_CANDIDATES, lines=len(stimulus),
                            smp_period_ps=round(smp_period_ns * 1000), spacing_cfg_cycles=spacing, step_cycles=step,
                            past_bank_cycles=step % BANK_CYCLE,
                            banks_reached=" and ".join(f"{low} to {high}" for low, high in self.sweep))

    def expect(self, condition, text):
        self.checks.append((bool(condition), text))

    def final_entries(self):
        regs = self.results[0].registers
        entries = [(0x20, regs["CLAMP"] << 2 | N_TAPS << 8), (0x24, regs["DELAY_EST"]), (0x28, regs["FREQ_EST"]),
                   (0x34, 0)]
        for tap in FINAL_TAPS:
            entries.append((0x18, tap))
            entries.append((0x38, tap_word(self.results[0].taps[tap])))
        return entries

    def write(self):
        folder = CASES / self.name
        folder.mkdir(parents=True, exist_ok=True)
        write_hex(folder / "writes.hex", 40, [address << 32 | (data & 0xFFFFFFFF)
                                              for address, data in self.registers.writes()])
        write_hex(folder / "stim.hex", 43, stimulus_lines(self.stimulus, self.stim_seed))
        first = self.results[0]
        beats = [beat for beat, window in zip(first.beats, self.window_of) if window < 0]
        ctrl = self.frozen.cancel_en | self.frozen.adapt_en << 1 | self.frozen.dll_en << 2 | self.frozen.fll_en << 3
        control = [len(self.coarses) + 1, len(self.final_entries()), 1,
                   self.freeze_write + 1, 0, 0x00, ctrl, 0, 0, 0, 0]
        for number, coarse in enumerate(self.coarses):
            window = [index for index, place in enumerate(self.window_of) if place == number]
            control += [self.writes[number] + 1, self.spacing if number else 0, 0x10, coarse, self.firsts[number] + 1,
                        TRAIN_CANDIDATES, window[0], len(window)]
            for result in self.results:
                beats += [result.beats[index] for index in window]
        write_hex(folder / "expect.hex", 24, [(q & 0xFFF) << 12 | (i & 0xFFF) for i, q in beats])
        write_hex(folder / "final.hex", 40, [address << 32 | (data & 0xFFFFFFFF) for address, data in self.final_entries()])
        write_hex(folder / "restart.hex", 32, control)


def case_restart_far(name="restart_far", smp_period_ns=RELEASED_SMP_PERIOD_NS, spacing=None):
    """The echo sits on tap 0, the taps are frozen in a receive gap, and two runs of forty restarts move
    the read position back and forth by one bank cycle. The new window's words then come from the
    banks of the old window's words. The writes lie train_spacing(period) clk_cfg cycles apart (44 at
    909 ps), which moves the origin by a few cycles (3.24 at 909 ps) against the write counter from one
    restart to the next, so in each run the window's first word lies in every bank for some origin,
    whatever the latency of the restart. In the first run COARSE is 5 modulo 128, where a restart that
    fires in a write cycle loses that word to the write and takes it again later. In the second run
    COARSE is 37 modulo 128, where no restart loses it. The 1.15 GHz grade's copy, restart_1150_far,
    is the same scenario at 870 ps (70 cycles, 3.68 past five bank cycles), with this case's seeds.
    SPACING overrides the rule, to show the sweep check fail."""
    spacing = train_spacing(smp_period_ns) if spacing is None else spacing
    delay = 1023
    coarse = delay + CENTRE
    other = coarse + 32
    origin, converge, gap = 1100, 2000, 200
    freeze_write = origin + converge + 10
    freeze = origin + converge + 100
    first_write = origin + converge + gap + 100
    step = spacing * CFG_PERIOD_NS / smp_period_ns
    lines = first_write + int(step * 2 * TRAIN_RESTARTS) + 200
    rx_valid = (np.arange(lines) >= origin).astype(np.int64)
    rx_valid[origin + converge:origin + converge + gap] = 0
    stimulus, echo, _ = scene(27, lines, origin, delay, white=True, rx_valid=rx_valid)
    registers = Registers(cancel_en=1, adapt_en=1, step=9, coarse=coarse)
    frozen = Registers(cancel_en=1, adapt_en=0, step=9, coarse=coarse)
    coarses = [base + 128 * ((number + 1) % 2) for base in (coarse, other) for number in range(TRAIN_RESTARTS)]
    case = RestartTrain(name, registers, frozen, stimulus, freeze_write, freeze, first_write, coarses,
                        smp_period_ns, spacing, stim_seed=len("restart_far"))
    taps = case.results[0].taps
    magnitudes = tap_magnitudes(taps)
    case.figures.update(tap_0=magnitudes[0], next_tap=max(magnitudes[1:]))
    case.expect(magnitudes[0] >= 8 * max(magnitudes[1:]), "tap 0 18 dB above every other tap")
    return case


def write_readme():
    text = """Generated test cases
====================

Every file in this folder is generated by ``python3 model/make_cases.py``, run from the repository
root, from the reference model in ``model/``. Edit the generator and rerun it rather than editing a
case. Each folder holds ``writes.hex``, ``stim.hex``, ``expect.hex`` and ``final.hex`` in the format
of the testbench. The first line of each file is the entry count. The folder ``route_check/`` is
the exception: it holds hand-written reports of a bad routed layout, on which the route check must
fail.

Both DLL terms need a receive beat, so ``D`` stands still once the stream has ended and every
``final.hex`` checks ``DELAY_EST``. We leave ``ERR_POWER`` and ``RX_POWER`` out of ``reset_cfg``,
because a ``clk_cfg`` reset does not clear them and the bench streams the case after earlier traffic.

``expect.hex`` holds every output beat as if none were dropped. In ``stalls`` the ninth single stall
drops one beat, so the delivered stream is ``expect.hex`` without one beat, and ``OUT_DROPS`` reads 1.

In ``banks`` the delay ramps up and down across a multiple of 128 samples, the cycle of the 32 banks,
so that reads and writes of the delay line meet on one bank in every alignment.

In ``collisions`` the echo sits on 1,037 samples, where the fetches of the read side meet the writes
on one bank, and the error term dithers ``D`` across that sample. So ``mu`` wraps about 300 times,
several times while the write is on each bank.

In ``overload`` the echo is 24 times the transmit level and 1.3 MHz off, so the NCO turns several
times. The taps converge at a low transmit level, and then the level rises eightfold, so that the
replica saturates on both signs in both components.

The testbench streams ``reset_fill`` in ``test=reset_smp``, after more than 32,768 cycles of random
transmit samples and a ``clk_smp`` reset in mid-traffic, so that every word of the macros holds an
old sample. With ``D`` at 4,000 samples the window lies before the first line of the case up to
index 3,894, and before the end of that reset for all but the few hundred cycles of register writes
in between, while the taps adapt from index 20 on. Those samples count as 0, so the replica stays 0
there and every output beat equals its receive sample.

In ``restart`` and ``restart_far`` the testbench makes register writes in mid-stream, listed in
``restart.hex``. The origin of a restart depends on the clock crossing, so each ``COARSE`` write has
one candidate origin for each line of a window after it, and a window of beats that depend on the
origin. ``restart.hex`` holds the number of writes, the number of final reads per set and the
number of sets, and then for each write its line, the ``clk_cfg`` cycles after the write before it
(0 when the write waits for its line instead), the address, the value, the first candidate line,
the number of candidates, the first beat of its window and the number of beats in it (lines and
beats counted from 1 and 0). ``expect.hex`` holds the beats outside every window, and then for
each window the beats of each candidate in turn. Exactly one candidate of each window must match.

In ``restart`` the window runs to the end of the stream, and ``final.hex`` holds the final reads of
each candidate in turn. In ``restart_far`` the echo sits on tap 0, a ``CTRL`` write in a receive gap
freezes the taps, and eighty ``COARSE`` writes, 44 ``clk_cfg`` cycles apart, move the read position
back and forth by one bank cycle. The new window's words then come from the banks of the old
window's words, and in each run of forty the origins step through every bank whatever the latency
of the restart. In the first run a restart that fires in a write cycle loses the window's first
word to the write, and in the second run none does.
"""
    (CASES / "README.rst").write_text(text)


def main():
    builders = {
        "workload": case_workload,
        "converge": case_converge,
        "single_echo": case_single_echo,
        "recentre": case_recentre,
        "gaps": case_gaps,
        "clamp": case_clamp_top,
        "clamp_bottom": case_clamp_bottom,
        "overload": case_overload,
        "reset_smp": lambda: case_reset("reset_smp", 19),
        "reset_cfg": lambda: case_reset("reset_cfg", 20),
        "reset_fill": case_reset_fill,
        "registers": case_registers,
        "stalls": case_stalls,
        "fade": case_fade,
        "banks": case_banks,
        "collisions": case_collisions,
        "restart": case_restart,
        "restart_far": case_restart_far,
        # The 1.15 GHz grade's restart cases (release 1.2.1), at its clk_smp period of 870 ps.
        "restart_1150": lambda: case_restart("restart_1150"),
        "restart_1150_far": lambda: case_restart_far("restart_1150_far", GRADE_SMP_PERIOD_NS),
        # Not written by default: the grade's scenario with the released 44 cycles, on which the
        # sweep check must fail.
        "restart_1150_far_44": lambda: case_restart_far("restart_1150_far_44", GRADE_SMP_PERIOD_NS, spacing=44),
    }
    defaults = [name for name in builders if not name.endswith("_44")]
    names = sys.argv[1:] or defaults
    failures = 0
    CASES.mkdir(parents=True, exist_ok=True)
    for name in names:
        case = builders[name]()
        if case.name == "registers":
            case.extra_writes += registers_writes(case)
            case.write()
            extra = [(address << 32 | data) for address, data in case.readback]
            path = CASES / case.name / "final.hex"
            entries = [int(line, 16) for line in path.read_text().split()[1:]]
            write_hex(path, 40, extra + entries)
        else:
            case.write()
        figures = ", ".join(f"{key} {value:.2f}" if isinstance(value, float) else f"{key} {value}"
                            for key, value in case.figures.items())
        print(f"{case.name}: {len(case.stimulus)} lines, {len(case.result.beats)} beats; {figures}")
        for ok, text in case.checks:
            print(f"  {'ok  ' if ok else 'MISS'} {text}")
            failures += not ok
    write_readme()
    if failures:
        print(f"{failures} intent checks missed")
        sys.exit(1)


if __name__ == "__main__":
    main()
