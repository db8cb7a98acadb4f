# ---------------------------------------------------------------------------
# test_model.py : property checks of the reference model
# ---------------------------------------------------------------------------
#
# Run from the repository root: python3 -m unittest discover -s model
#
# Every property is a check function that raises AssertionError when the
# property does not hold. Each is run once with the right parameter, where it
# must pass, and once with a deliberately wrong one, where it must fail, so a
# check that can no longer fail is seen at once.

import unittest

import numpy as np

import chain
import coefficients
import timeline as T

RNG_SEED = 7


def random_payload(words, seed=RNG_SEED):
    rng = np.random.default_rng(seed)
    return tuple(int(value) for value in rng.integers(0, 1 << 64, size=words, dtype=np.uint64))


# ---------------------------------------------------------------------------
# Farrow filter
# ---------------------------------------------------------------------------

BAND_TONES = (0.03, 0.071, 0.113, 0.16)
TONE_AMPLITUDE = 600
FARROW_ERROR = 0.01


def band_limited(time):
    return sum(TONE_AMPLITUDE * np.cos(2 * np.pi * tone * time + index) for index, tone in enumerate(BAND_TONES))


def check_farrow_delay(fd_taps, mu, assumed_mu):
    """The Farrow output is the input delayed by base + mu / 256 samples, within 1% of the peak."""
    samples = np.arange(2048)
    signal = np.round(band_limited(samples)).astype(np.int64)
    output = chain.farrow(signal, np.full(len(signal), mu), fd_taps)
    ideal = band_limited(samples - coefficients.farrow_base_delay(fd_taps) - assumed_mu / 256)
    error = np.abs(output - ideal)[32:-32].max()
    peak = TONE_AMPLITUDE * len(BAND_TONES)
    assert error <= FARROW_ERROR * peak, "error %.1f above %.1f" % (error, FARROW_ERROR * peak)


# ---------------------------------------------------------------------------
# NCO and mixer
# ---------------------------------------------------------------------------

NCO_POINTS = 4096


def check_nco_tone(frequency, expected_bin):
    """A constant input leaves the mixer as one tone at F / 2^32 of the sample rate."""
    valid = np.ones(NCO_POINTS, dtype=bool)
    phases = chain.nco_phases(valid, np.full(NCO_POINTS, frequency))
    sine, cosine = chain.nco(phases)
    constant = np.full(NCO_POINTS, 1000, dtype=np.int64)
    out_i, out_q = chain.mix(constant, np.zeros(NCO_POINTS, dtype=np.int64), sine, cosine)
    spectrum = np.abs(np.fft.fft(out_i + 1j * out_q)) ** 2
    peak = int(np.argmax(spectrum))
    assert peak == expected_bin % NCO_POINTS, "tone in bin %d, not %d" % (peak, expected_bin % NCO_POINTS)
    share = spectrum[peak] / spectrum.sum()
    assert share > 0.999, "tone holds only %.4f of the power" % share


# ---------------------------------------------------------------------------
# Mapper and gain
# ---------------------------------------------------------------------------

def check_mapper_levels(gain, assumed_gain):
    """Each axis level leaves the mapper as level * A * gain / 1024."""
    for modulation, mode in chain.MODULATIONS.items():
        for level in mode.levels.values():
            mapped = chain.map_axis(level, mode.amplitude, gain)
            expected = round(level * mode.amplitude * assumed_gain / 1024)
            assert mapped == expected, "%s level %d gives %d, not %d" % (mode.name, level, mapped, expected)


def check_unity_amplitude(gain, assumed_gain):
    """A held QPSK +1 symbol leaves the chain at A * gain / 1024 * 8000 / 8192, within 1%."""
    all_ones = tuple([(1 << 64) - 1] * 10)
    trace = chain.run_trace([chain.ChainFrame(0, 0, 300, all_ones, gain, 0, 0)])
    steady = trace.out_i[400:1000].mean()
    expected = chain.MODULATIONS[0].amplitude * assumed_gain / 1024 * coefficients.NCO_AMPLITUDE / 8192
    assert abs(steady - expected) <= 0.01 * expected, "steady level %.1f, not %.1f" % (steady, expected)


def check_qam_rms(modulation, assumed_rms):
    """Uniform symbols at unity gain have a complex RMS level of about 1024."""
    mode = chain.MODULATIONS[modulation]
    in_phase, quadrature = chain.map_symbols(modulation, 20 * mode.per_word,
                                             random_payload(20), chain.UNITY_GAIN)
    rms = np.sqrt(np.mean(in_phase.astype(float) ** 2 + quadrature.astype(float) ** 2))
    assert abs(rms - assumed_rms) <= 0.05 * assumed_rms, "%s RMS %.0f, not %.0f" % (mode.name, rms, assumed_rms)


# ---------------------------------------------------------------------------
# Advance, valid span and back-to-back frames
# ---------------------------------------------------------------------------

def absolute_output(frame):
    """Output and valid flags in absolute samples, with the coarse start already applied."""
    trace = chain.run_trace([frame])
    coarse, _, _ = chain.advance_parts(frame.advance)
    lead = chain.SAMPLES_PER_SYMBOL * coarse
    pad = np.zeros(64, dtype=np.int64)
    return (np.concatenate([pad[:64 - lead], trace.out_i]),
            np.concatenate([np.zeros(64 - lead, dtype=bool), trace.valid]))


def check_whole_sample_advance(advance, assumed_shift):
    """An advance of a whole number of samples moves the output exactly that many samples earlier."""
    payload = random_payload(4)
    reference, reference_valid = absolute_output(chain.ChainFrame(0, 1, 60, payload, 1024, 0, 0))
    moved, moved_valid = absolute_output(chain.ChainFrame(0, 1, 60, payload, 1024, 0, advance))
    length = min(len(reference), len(moved)) - 8
    assert np.array_equal(moved_valid[:length - assumed_shift], reference_valid[assumed_shift:length]), \
        "valid flags not moved by %d" % assumed_shift
    assert np.array_equal(moved[:length - assumed_shift], reference[assumed_shift:length]), \
        "samples not moved by %d" % assumed_shift


def check_valid_span(symbols, fd_taps, assumed_after_last):
    """The last valid sample comes a fixed count after the start of the last symbol."""
    trace = chain.run_trace([chain.ChainFrame(0, 0, symbols, random_payload(4), 1024, 0, 0)], fd_taps)
    last = int(np.flatnonzero(trace.valid)[-1])
    first = int(np.flatnonzero(trace.valid)[0])
    assert first == 0, "first valid sample %d" % first
    assert last == chain.SAMPLES_PER_SYMBOL * (symbols - 1) + assumed_after_last, \
        "last valid sample %d after the last symbol" % (last - chain.SAMPLES_PER_SYMBOL * (symbols - 1))


def check_back_to_back(second_start):
    """Two frames back to back on one chain leave one unbroken run of valid samples."""
    first = chain.ChainFrame(0, 2, 50, random_payload(5), 1024, 0x01000000, 300)
    second = chain.ChainFrame(second_start, 0, 64, random_payload(2, RNG_SEED + 1), 1024, 0x02000000, 0)
    valid = chain.run_trace([first, second]).valid
    indices = np.flatnonzero(valid)
    assert indices[-1] - indices[0] + 1 == len(indices), "valid run broken"


# ---------------------------------------------------------------------------
# Formulas evaluated one sample at a time
# ---------------------------------------------------------------------------

def round_sat(total, shift, bits):
    return chain.saturate_int((total + (1 << (shift - 1))) >> shift, bits)


def direct_samples(frames, samples, switch_lag=0):
    """tx words of one run from the interface formulas, sample by sample.

    switch_lag moves the change of the parameters in force that many samples
    later than the interface states.
    """
    symbols = {}
    for frame in frames:
        mapped_i, mapped_q = chain.map_symbols(frame.modulation, frame.symbols, frame.payload, frame.gain)
        for index in range(frame.symbols):
            symbols[frame.start + index] = (int(mapped_i[index]), int(mapped_q[index]))

    def symbol(n, axis):
        return symbols.get(n, (0, 0))[axis]

    def rrc(j, axis):
        total = sum(h * symbol((j - k) // 2, axis) for k, h in enumerate(coefficients.RRC)
                    if j - k >= 0 and (j - k) % 2 == 0)
        return round_sat(total, coefficients.RRC_SCALE_BITS, 14)

    def halfband(m, axis):
        total = sum(g * rrc((m - k) // 2, axis) for k, g in enumerate(coefficients.HB)
                    if m - k >= 0 and (m - k) % 2 == 0)
        return round_sat(total, coefficients.HB_SCALE_BITS, 14)

    def in_force(m):
        starts = [frame for frame in frames if 4 * frame.start + switch_lag <= m]
        if not starts:
            return 0, 0, 0
        frame = max(starts, key=lambda frame: frame.start)
        _, delay, mu = chain.advance_parts(frame.advance)
        return delay, mu, frame.frequency

    def covered(m):
        return any(4 * n <= m <= 4 * n + 62 for n in symbols)

    taps = coefficients.FARROW[chain.FD_TAPS_DEFAULT]
    halfband_i = [halfband(m, 0) for m in range(samples)]
    halfband_q = [halfband(m, 1) for m in range(samples)]
    delayed_i, delayed_q, delayed_cover = [], [], []
    for m in range(samples):
        delay, _, _ = in_force(m)
        source = m - delay
        delayed_i.append(halfband_i[source] if source >= 0 else 0)
        delayed_q.append(halfband_q[source] if source >= 0 else 0)
        delayed_cover.append(source >= 0 and covered(source))

    words = []
    phase = 0
    previous_valid = False
    for m in range(samples):
        _, mu, _ = in_force(m)
        farrow = []
        for delayed in (delayed_i, delayed_q):
            branches = [round_sat(sum(c * delayed[m - t] for t, c in enumerate(row) if m - t >= 0), 12, 64)
                        for row in taps]
            y = branches[3]
            for branch in (2, 1, 0):
                y = ((y * mu) >> 8) + branches[branch]
            farrow.append(chain.saturate_int(y, 14))
        valid = any(delayed_cover[m - t] for t in range(chain.FD_TAPS_DEFAULT) if m - t >= 0)
        if valid and not previous_valid:
            phase = 0
        elif m > 0:
            phase = (phase + in_force(m - 1)[2]) & chain.PHASE_MASK
        previous_valid = valid
        if valid:
            sine, cosine = (int(value[0]) for value in chain.nco(np.array([phase], dtype=np.int64)))
            out_i = round_sat(farrow[0] * cosine - farrow[1] * sine, 13, 12)
            out_q = round_sat(farrow[0] * sine + farrow[1] * cosine, 13, 12)
            words.append(chain.tx_word(out_i, out_q))
    return words


def direct_frames():
    return [chain.ChainFrame(0, 2, 33, random_payload(4), 3000, 0x0C000000, 700),
            chain.ChainFrame(33, 1, 32, random_payload(2, RNG_SEED + 1), 900, 0xF3000000, 100)]


def check_direct_evaluation(switch_lag):
    """The array form of the chain gives exactly the words of the formulas taken one sample at a time."""
    frames = direct_frames()
    samples = chain.SAMPLES_PER_SYMBOL * (65 + chain.TAIL_SYMBOLS)
    assert chain.run_words(frames) == direct_samples(frames, samples, switch_lag), "words differ"


# ---------------------------------------------------------------------------
# Timeline
# ---------------------------------------------------------------------------

def frame_steps(seq, symbols, modulation=1, offset=0):
    per_word = chain.MODULATIONS[modulation].per_word
    length = -(-symbols // per_word)
    header = T.FrameHeader(seq, length, offset, modulation, symbols)
    return [T.Step(T.Op.WORD, header.word())] + [T.Step(T.Op.WORD, word) for word in random_payload(length, seq)]


def cutover_program(number):
    """Arm a cutover to number with frames 38 to 41 ready, then play them back to back."""
    steps = frame_steps(38, 320)
    steps += [T.Step(T.Op.WAIT_DAC, 400), T.Step(T.Op.WORD, T.write_word(T.REG_CUTOVER, number))]
    for seq in (39, 40, 41):
        steps += frame_steps(seq, 320)
    steps += [T.Step(T.Op.WAIT_DAC, 800), T.Step(T.Op.STROBE)]
    for _ in range(3):
        steps += [T.Step(T.Op.WAIT_DAC, 700), T.Step(T.Op.STROBE), T.Step(T.Op.WAIT_DAC, 580)]
    return steps + [T.Step(T.Op.WAIT_DAC, 3000), T.Step(T.Op.END)]


def check_cutover_routing(armed_number, assumed_number):
    """Frames before N play on the old chain and frames from N on the new, back to back."""
    result = T.expected(cutover_program(armed_number), readings=8)
    played = [frame for run in result.runs for frame in run]
    assert len(result.runs) == 1, "frames not back to back"
    for frame in played:
        expected_chain = 0 if T.is_before(frame.seq, assumed_number) else 1
        assert frame.chain == expected_chain, "frame %d on chain %d" % (frame.seq, frame.chain)
    assert result.status[0] == T.event_word(T.EVENT_ARMED, 1, assumed_number), "no arming event"
    cutover_at = result.status.index(T.event_word(T.EVENT_CUTOVER, 1, assumed_number))
    assert result.status[cutover_at - 1] == T.event_word(T.EVENT_STARTED, 1, assumed_number), \
        "cutover event does not follow the start of N"


def check_revision(expected_value):
    """REVISION reads its value before and after a write to it, and 0x26 above it reads 0."""
    steps = [T.Step(T.Op.WORD, T.read_word(T.REG_REVISION)),
             T.Step(T.Op.WORD, T.write_word(T.REG_REVISION, 0xFEFA)),
             T.Step(T.Op.WORD, T.read_word(T.REG_REVISION)),
             T.Step(T.Op.WORD, T.read_word(0x26)),
             T.Step(T.Op.END)]
    result = T.expected(steps, readings=8)
    revision = T.readback_word(T.REG_REVISION, expected_value)
    assert result.status == [revision, revision, T.readback_word(0x26, 0)], \
        "status words %s" % " ".join("%08X" % word for word in result.status)


def check_hold_after_hold(assumed_dropped):
    """Words that a hold leaves waiting stay in the status FIFO through the next hold."""
    reads = [T.Step(T.Op.WORD, T.read_word(T.REG_CH0_GAIN))] * 16
    steps = [T.Step(T.Op.STATUS_HOLD, 200)] + reads + [T.Step(T.Op.WAIT_MAC, 192), T.Step(T.Op.STATUS_HOLD, 200)]
    steps += reads + [T.Step(T.Op.WAIT_MAC, 500), T.Step(T.Op.WORD, T.read_word(T.REG_OVERFLOW)), T.Step(T.Op.END)]
    outcome = T.simulate(steps, T.Timing("early"))
    assert outcome.dropped == assumed_dropped, "%d words dropped" % outcome.dropped
    final = outcome.status[-1]
    assert final == T.readback_word(T.REG_OVERFLOW, assumed_dropped), "OVERFLOW read-back %08X" % final


# ---------------------------------------------------------------------------
# Tests
# ---------------------------------------------------------------------------

class ChainProperties(unittest.TestCase):

    def test_farrow_delay(self):
        for fd_taps in coefficients.FARROW_TAPS_RANGE:
            for mu in (0, 37, 64, 128, 200, 255):
                check_farrow_delay(fd_taps, mu, mu)

    def test_farrow_delay_fails_on_wrong_mu(self):
        # The reference is delayed 16/256 sample more than the filter is set to.
        with self.assertRaises(AssertionError):
            check_farrow_delay(6, 128, 144)

    def test_nco_tone(self):
        step = (1 << 32) // NCO_POINTS
        for tone in (1, 100, 1000, -37, -1500, 2047):
            check_nco_tone((tone * step) & chain.PHASE_MASK, tone)

    def test_nco_tone_fails_on_wrong_bin(self):
        # The tone is looked for one bin above the programmed frequency.
        step = (1 << 32) // NCO_POINTS
        with self.assertRaises(AssertionError):
            check_nco_tone(100 * step, 101)

    def test_mapper_levels(self):
        for gain in (1024, 512, 1536, 100):
            check_mapper_levels(gain, gain)

    def test_mapper_levels_fail_on_wrong_gain(self):
        # The mapper is run at gain 1100 but checked against unity.
        with self.assertRaises(AssertionError):
            check_mapper_levels(1100, 1024)

    def test_mapper_saturates(self):
        self.assertEqual(chain.map_axis(7, 158, 4095), 2047)
        self.assertEqual(chain.map_axis(-7, 158, 4095), -2048)

    def test_unity_amplitude(self):
        check_unity_amplitude(1024, 1024)

    def test_unity_amplitude_fails_on_wrong_gain(self):
        # A gain 5% above unity moves the level out of the 1% band.
        with self.assertRaises(AssertionError):
            check_unity_amplitude(1075, 1024)

    def test_qam_rms(self):
        for modulation in chain.MODULATIONS:
            check_qam_rms(modulation, 1024)

    def test_qam_rms_fails_on_wrong_level(self):
        # The RMS is checked against the per-axis level of 724 instead.
        with self.assertRaises(AssertionError):
            check_qam_rms(2, 724)

    def test_whole_sample_advance(self):
        for advance in (256, 512, 768, 1024, 1280, 2048):
            check_whole_sample_advance(advance, advance // 256)

    def test_whole_sample_advance_fails_on_wrong_shift(self):
        # An advance of three samples is checked as a shift of two.
        with self.assertRaises(AssertionError):
            check_whole_sample_advance(768, 2)

    def test_valid_span(self):
        check_valid_span(40, 6, 67)
        check_valid_span(40, 4, 65)

    def test_valid_span_fails_on_wrong_count(self):
        # The interface states 67 for six taps, and 66 is checked here.
        with self.assertRaises(AssertionError):
            check_valid_span(40, 6, 66)

    def test_back_to_back(self):
        check_back_to_back(50)

    def test_back_to_back_fails_with_a_gap(self):
        # The second frame starts 30 symbols after the first ends.
        with self.assertRaises(AssertionError):
            check_back_to_back(80)


    def test_direct_evaluation(self):
        check_direct_evaluation(0)

    def test_direct_evaluation_fails_on_late_switch(self):
        # The second frame's delay, fraction and frequency take over one
        # sample after its first symbol instead of at it.
        with self.assertRaises(AssertionError):
            check_direct_evaluation(1)


class TimelineProperties(unittest.TestCase):

    def test_sequence_order(self):
        self.assertTrue(T.is_before(1021, 2))
        self.assertTrue(T.is_after(0, 1023))
        self.assertFalse(T.is_after(5, 5))
        self.assertTrue(T.is_before(2, 514))
        self.assertFalse(T.is_before(2, 515))

    def test_cutover_routing(self):
        check_cutover_routing(40, 40)

    def test_cutover_routing_fails_on_wrong_number(self):
        # The cutover is armed at 39, so frame 39 already plays on the new chain.
        with self.assertRaises(AssertionError):
            check_cutover_routing(39, 40)

    def test_status_words(self):
        self.assertEqual(T.event_word(T.EVENT_GAP, 300 & 0xFF, 53), 0x2A2C0035)
        self.assertEqual(T.readback_word(T.REG_LAST_SEQ, 0x438), 0x10220438)

    def test_registers(self):
        registers = T.ChainRegisters()
        registers.write(T.REG_CH1_GAIN, 0xFFFFF800)
        registers.write(T.REG_CH1_FREQ, 0x89ABCDEF)
        registers.write(T.REG_CH1_FREQ_HIGH, 0)
        self.assertEqual(registers.read(T.REG_CH1_GAIN), 0x800)
        self.assertEqual(registers.read(T.REG_CH1_FREQ), 0xCDEF)
        self.assertEqual(registers.read(T.REG_CH1_FREQ_HIGH), 0x89AB)
        self.assertEqual(registers.read(0x30), 0)

    def test_revision(self):
        check_revision(0x0106)

    def test_revision_fails_on_wrong_value(self):
        # release 1.5's value
        with self.assertRaises(AssertionError):
            check_revision(0x0105)

    def test_hold_after_hold(self):
        # The second hold starts 8 clk_mac cycles after the first ends, so 9
        # of the first hold's 16 words still wait, and 7 of the 16 that follow
        # find the 18 words of the early reading taken.
        check_hold_after_hold(7)

    def test_hold_after_hold_fails_on_words_leaving_in_a_hold(self):
        # what a model that lets the waiting words leave during the second
        # hold gives
        with self.assertRaises(AssertionError):
            check_hold_after_hold(0)

    def test_timing_race_is_refused(self):
        # A register read sent with a strobe lands next to the strobe's event,
        # so the model must refuse to fix their order.
        steps = [T.Step(T.Op.STROBE), T.Step(T.Op.WORD, T.read_word(T.REG_STATE)), T.Step(T.Op.END)]
        with self.assertRaises(T.TimingError):
            T.expected(steps, readings=16)


if __name__ == "__main__":
    unittest.main()
