# ---------------------------------------------------------------------------
# chain.py : bit-exact pre-compensation chain, sample by sample
# ---------------------------------------------------------------------------

import re
from dataclasses import dataclass
from pathlib import Path

import numpy as np

import coefficients

# ---------------------------------------------------------------------------
# Constants
# ---------------------------------------------------------------------------

PHASE_MASK       = (1 << 32) - 1
SAMPLES_PER_SYMBOL = 4
COVER_SPAN       = 62
UNITY_GAIN       = 1024


def design_fd_taps():
    """FD_TAPS as set in the RTL package, so the model follows the design."""
    package = Path(__file__).resolve().parent.parent / "rtl" / "chitral_pkg.sv"
    found = re.search(r"localparam\s+int\s+FD_TAPS\s*=\s*(\d+)\s*;", package.read_text())
    if found is None:
        raise ValueError("FD_TAPS not found in rtl/chitral_pkg.sv")
    return int(found.group(1))


FD_TAPS_DEFAULT  = design_fd_taps()

# Run tail in symbols, long enough for the half-band span, the integer delay
# and the widest Farrow filter to leave the last sample.
TAIL_SYMBOLS     = 24


@dataclass(frozen=True)
class Modulation:
    name: str
    bits: int
    per_word: int
    amplitude: int
    levels: dict


# Gray-coded field value to axis level
MODULATIONS = {
    0: Modulation("QPSK",   2, 32, 724, {0: -1, 1: +1}),
    1: Modulation("16-QAM", 4, 16, 324, {0b00: -3, 0b01: -1, 0b11: +1, 0b10: +3}),
    2: Modulation("64-QAM", 6, 10, 158, {0b000: -7, 0b001: -5, 0b011: -3, 0b010: -1,
                                         0b110: +1, 0b111: +3, 0b101: +5, 0b100: +7}),
}


# ---------------------------------------------------------------------------
# Fixed-point helpers
# ---------------------------------------------------------------------------

def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def saturate_int(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def stuff_zeros(samples):
    stuffed = np.zeros(2 * len(samples), dtype=np.int64)
    stuffed[0::2] = samples
    return stuffed


def causal_filter(samples, taps):
    return np.convolve(samples, np.asarray(taps, dtype=np.int64))[:len(samples)]


# ---------------------------------------------------------------------------
# Timing advance
# ---------------------------------------------------------------------------

def advance_parts(advance):
    """Coarse clk_qtr cycles, integer delay and Farrow fraction of an advance."""
    coarse = (advance + 1023) // 1024
    remainder = 1024 * coarse - advance
    return coarse, remainder >> 8, remainder & 0xFF


# ---------------------------------------------------------------------------
# Mapper
# ---------------------------------------------------------------------------

def unpack_symbols(modulation, symbol_count, payload):
    """Gray field values (I, Q) of each symbol, from bit 0 upwards in each word."""
    mode = MODULATIONS[modulation]
    half = mode.bits // 2
    field_mask = (1 << half) - 1
    fields = []
    for index in range(symbol_count):
        word = payload[index // mode.per_word]
        bits = word >> (mode.bits * (index % mode.per_word))
        fields.append((bits & field_mask, (bits >> half) & field_mask))
    return fields


def map_axis(level, amplitude, gain):
    return saturate_int(round_shift(level * amplitude * gain, 10), 12)


def map_symbols(modulation, symbol_count, payload, gain):
    mode = MODULATIONS[modulation]
    in_phase = []
    quadrature = []
    for field_i, field_q in unpack_symbols(modulation, symbol_count, payload):
        in_phase.append(map_axis(mode.levels[field_i], mode.amplitude, gain))
        quadrature.append(map_axis(mode.levels[field_q], mode.amplitude, gain))
    return np.array(in_phase, dtype=np.int64), np.array(quadrature, dtype=np.int64)


# ---------------------------------------------------------------------------
# Shaping and interpolation
# ---------------------------------------------------------------------------

def rrc(symbols):
    """Two samples a symbol, output j from symbol j / 2."""
    return saturate(round_shift(causal_filter(stuff_zeros(symbols), coefficients.RRC),
                                coefficients.RRC_SCALE_BITS), 14)


def halfband(samples):
    return saturate(round_shift(causal_filter(stuff_zeros(samples), coefficients.HB),
                                coefficients.HB_SCALE_BITS), 14)


def cover(flags):
    """Half-band samples reached by a frame symbol, 4n to 4n + 62."""
    starts = np.zeros(SAMPLES_PER_SYMBOL * len(flags), dtype=np.int64)
    starts[0::SAMPLES_PER_SYMBOL] = flags
    return causal_filter(starts, np.ones(COVER_SPAN + 1, dtype=np.int64)) > 0


# ---------------------------------------------------------------------------
# Integer delay and Farrow filter
# ---------------------------------------------------------------------------

def integer_delay(samples, delays):
    index = np.arange(len(samples)) - delays
    delayed = np.where(index >= 0, samples[np.maximum(index, 0)], 0)
    return delayed.astype(samples.dtype)


def farrow(samples, mu, fd_taps=FD_TAPS_DEFAULT):
    branches = [round_shift(causal_filter(samples, row), coefficients.FARROW_SCALE_BITS)
                for row in coefficients.FARROW[fd_taps]]
    horner = branches[3]
    for branch in (2, 1, 0):
        horner = ((horner * mu) >> 8) + branches[branch]
    return saturate(horner, 14)


def farrow_valid(flags, fd_taps=FD_TAPS_DEFAULT):
    return causal_filter(flags.astype(np.int64), np.ones(fd_taps, dtype=np.int64)) > 0


# ---------------------------------------------------------------------------
# NCO and mixer
# ---------------------------------------------------------------------------

def nco_phases(valid, frequencies):
    """Phase 0 at the first valid sample after an invalid one, else p + F[m - 1]."""
    phases = np.zeros(len(valid), dtype=np.int64)
    phase = 0
    for m in range(len(valid)):
        if valid[m] and (m == 0 or not valid[m - 1]):
            phase = 0
        elif m > 0:
            phase = (phase + int(frequencies[m - 1])) & PHASE_MASK
        phases[m] = phase
    return phases


def nco(phases):
    table = np.array(coefficients.NCO_SINE, dtype=np.int64)
    quadrant = phases >> 30
    index = (phases >> 24) & 0x3F
    offset = ((phases >> 14) & 0x3FF) - 512
    sine = table[index]
    cosine = table[63 - index]
    s0 = sine + round_shift(cosine * offset * 402, 24)
    c0 = cosine - round_shift(sine * offset * 402, 24)

    # quadrant folding
    sin_out = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [s0, c0, -s0], -c0)
    cos_out = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [c0, -s0, -c0], s0)
    return sin_out, cos_out


def mix(in_phase, quadrature, sine, cosine):
    out_i = saturate(round_shift(in_phase * cosine - quadrature * sine, 13), 12)
    out_q = saturate(round_shift(in_phase * sine + quadrature * cosine, 13), 12)
    return out_i, out_q


def tx_word(out_i, out_q):
    return ((int(out_i) & 0xFFF) << 12) | (int(out_q) & 0xFFF)


# ---------------------------------------------------------------------------
# One chain over one run of frames
# ---------------------------------------------------------------------------

@dataclass(frozen=True)
class ChainFrame:
    """A frame as played by one chain, with the parameters taken at scheduling."""
    start: int
    modulation: int
    symbols: int
    payload: tuple
    gain: int
    frequency: int
    advance: int


@dataclass
class ChainTrace:
    symbols_i: np.ndarray
    symbols_q: np.ndarray
    halfband_i: np.ndarray
    halfband_q: np.ndarray
    delays: np.ndarray
    mu: np.ndarray
    frequencies: np.ndarray
    valid: np.ndarray
    farrow_i: np.ndarray
    farrow_q: np.ndarray
    phases: np.ndarray
    out_i: np.ndarray
    out_q: np.ndarray


def run_trace(frames, fd_taps=FD_TAPS_DEFAULT):
    """Every stage of one chain over a run of frames whose starts are exact.

    Symbol 0 of the run is the first symbol of the earliest frame, and the
    pipeline holds zeros before it.
    """
    frames = sorted(frames, key=lambda frame: frame.start)
    span = max(frame.start + frame.symbols for frame in frames) + TAIL_SYMBOLS
    symbols_i = np.zeros(span, dtype=np.int64)
    symbols_q = np.zeros(span, dtype=np.int64)
    flags = np.zeros(span, dtype=np.int64)
    samples = SAMPLES_PER_SYMBOL * span
    delays = np.zeros(samples, dtype=np.int64)
    mu = np.zeros(samples, dtype=np.int64)
    frequencies = np.zeros(samples, dtype=np.int64)

    # mapper and parameters in force
    for frame in frames:
        mapped_i, mapped_q = map_symbols(frame.modulation, frame.symbols, frame.payload, frame.gain)
        symbols_i[frame.start:frame.start + frame.symbols] = mapped_i
        symbols_q[frame.start:frame.start + frame.symbols] = mapped_q
        flags[frame.start:frame.start + frame.symbols] = 1
        _, delay, fraction = advance_parts(frame.advance)
        first = SAMPLES_PER_SYMBOL * frame.start
        delays[first:] = delay
        mu[first:] = fraction
        frequencies[first:] = frame.frequency

    # shaping and interpolation
    halfband_i = halfband(rrc(symbols_i))
    halfband_q = halfband(rrc(symbols_q))
    covered = cover(flags)

    # advance
    delayed_i = integer_delay(halfband_i, delays)
    delayed_q = integer_delay(halfband_q, delays)
    valid = farrow_valid(integer_delay(covered.astype(np.int64), delays), fd_taps)
    farrow_i = farrow(delayed_i, mu, fd_taps)
    farrow_q = farrow(delayed_q, mu, fd_taps)

    # Doppler
    phases = nco_phases(valid, frequencies)
    sine, cosine = nco(phases)
    out_i, out_q = mix(farrow_i, farrow_q, sine, cosine)
    out_i = np.where(valid, out_i, 0)
    out_q = np.where(valid, out_q, 0)

    return ChainTrace(symbols_i, symbols_q, halfband_i, halfband_q, delays, mu, frequencies,
                      valid, farrow_i, farrow_q, phases, out_i, out_q)


def run_words(frames, fd_taps=FD_TAPS_DEFAULT):
    """tx words of the valid samples of one run, in order."""
    if not frames:
        return []
    trace = run_trace(frames, fd_taps)
    return [tx_word(trace.out_i[m], trace.out_q[m]) for m in np.flatnonzero(trace.valid)]
