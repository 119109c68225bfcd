# ============================================================================
# cdeq_model.py : bit-exact model of the equalizer
# ============================================================================

import pathlib
import re
from collections import deque


# ============================================================================
# Sizes
# ============================================================================

LANES        = 6
GROUPS       = 3
COMBINATIONS = ((0,), (1,), (2,), (0, 1), (1, 2), (0, 1, 2))
SUBFILTERS   = GROUPS * len(COMBINATIONS)
MAX_TAPS     = 8
DIN_BITS     = 6
DOUT_BITS    = 8
TAP_BITS     = 8
PRE_BITS     = 9
COEF_BITS    = 11
ACC_BITS     = 18
OUT_SHIFT    = 5
DIN_WIDTH    = LANES * 2 * DIN_BITS
DOUT_WIDTH   = LANES * 2 * DOUT_BITS
BANK_WORDS   = 128
BANK_BITS    = 64
BANK_SETS    = 48
LIB_BITS     = 128
STREAMS      = 4
PORT_STAGES  = 2
ZERO         = (0, 0)

PACKAGE_FILE = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "cdeq_pkg.sv"


def read_eq_taps(package_file=PACKAGE_FILE):
    text = pathlib.Path(package_file).read_text()
    match = re.search(r"localparam\s+int\s+EQ_TAPS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise RuntimeError(f"no EQ_TAPS parameter in {package_file}")
    return int(match.group(1))


EQ_TAPS_DEFAULT = read_eq_taps()


def sub_taps(eq_taps):
    if not 1 <= eq_taps <= MAX_TAPS:
        raise ValueError(f"EQ_TAPS {eq_taps} outside 1..{MAX_TAPS}")
    return (eq_taps + 5) // 6


def stream_latency(eq_taps):
    return 8 + sub_taps(eq_taps)


def block_latency(eq_taps):
    return stream_latency(eq_taps) + 2 * PORT_STAGES


# ============================================================================
# Fields
# ============================================================================

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def check_range(value, bits, name):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ValueError(f"{name} {value} does not fit {bits} signed bits")


def pack_complex(samples, bits, count, name):
    if len(samples) != count:
        raise ValueError(f"{name}: {len(samples)} values, {count} expected")
    mask = (1 << bits) - 1
    word = 0
    for index, (real, imag) in enumerate(samples):
        check_range(real, bits, name)
        check_range(imag, bits, name)
        field = (real & mask) | ((imag & mask) << bits)
        word |= field << (2 * bits * index)
    return word


def unpack_complex(word, bits, count):
    samples = []
    for index in range(count):
        field = word >> (2 * bits * index)
        samples.append((to_signed(field, bits), to_signed(field >> bits, bits)))
    return samples


def pack_din(samples):
    return pack_complex(samples, DIN_BITS, LANES, "input sample")


def unpack_din(word):
    return unpack_complex(word, DIN_BITS, LANES)


def pack_dout(samples):
    return pack_complex(samples, DOUT_BITS, LANES, "output sample")


def unpack_dout(word):
    return unpack_complex(word, DOUT_BITS, LANES)


def full_tap_set(taps):
    if len(taps) > MAX_TAPS:
        raise ValueError(f"{len(taps)} taps, at most {MAX_TAPS}")
    return list(taps) + [(0, 0)] * (MAX_TAPS - len(taps))


def set_to_library_word(taps):
    return pack_complex(full_tap_set(taps), TAP_BITS, MAX_TAPS, "tap")


def set_to_bank_words(taps):
    word = set_to_library_word(taps)
    return word & ((1 << BANK_BITS) - 1), word >> BANK_BITS


def taps_from_words(word0, word1):
    return unpack_complex(word0 | (word1 << BANK_BITS), TAP_BITS, MAX_TAPS)


# ============================================================================
# Arithmetic
# ============================================================================

def wrap(value):
    return to_signed(value, ACC_BITS)


def add(first, second):
    return (wrap(first[0] + second[0]), wrap(first[1] + second[1]))


def sub(first, second):
    return (wrap(first[0] - second[0]), wrap(first[1] - second[1]))


def multiply(first, second):
    real = first[0] * second[0] - first[1] * second[1]
    imag = first[0] * second[1] + first[1] * second[0]
    return (wrap(real), wrap(imag))


def saturate(value):
    return max(-(1 << (DOUT_BITS - 1)), min((1 << (DOUT_BITS - 1)) - 1, value))


def round_output(value):
    return saturate((value + (1 << (OUT_SHIFT - 1))) >> OUT_SHIFT)


def round_sample(sample):
    return (round_output(sample[0]), round_output(sample[1]))


# ============================================================================
# Direct form
# ============================================================================

def direct_fir(taps, samples, eq_taps):
    taps = full_tap_set(taps)[:eq_taps]
    outputs = []
    for index in range(len(samples)):
        real = 0
        imag = 0
        for offset, (tap_real, tap_imag) in enumerate(taps):
            if index - offset < 0:
                break
            sample_real, sample_imag = samples[index - offset]
            real += tap_real * sample_real - tap_imag * sample_imag
            imag += tap_real * sample_imag + tap_imag * sample_real
        outputs.append((round_output(real), round_output(imag)))
    return outputs


# ============================================================================
# Fast FIR data path
# ============================================================================

class Datapath:

    def __init__(self, eq_taps=EQ_TAPS_DEFAULT):
        self.eq_taps = eq_taps
        self.sub_taps = sub_taps(eq_taps)
        self.reset()

    def reset(self):
        self.loaded       = False
        self.coefficients = [[ZERO] * self.sub_taps for _ in range(SUBFILTERS)]
        self.state        = [ZERO] * SUBFILTERS
        self.delay_cross  = [ZERO] * GROUPS
        self.delay_p2     = [ZERO] * GROUPS
        self.delay_ub2    = ZERO

    # ------------------------------------------------------------ taps

    def raw_tap(self, taps, index):
        if index >= self.eq_taps:
            return ZERO
        return taps[index]

    def half_rate_tap(self, taps, group, phase, tap):
        even = self.raw_tap(taps, 6 * tap + 2 * phase)
        odd  = self.raw_tap(taps, 6 * tap + 2 * phase + 1)
        if group == 0:
            return even
        if group == 1:
            return odd
        return (even[0] + odd[0], even[1] + odd[1])

    def form_coefficients(self, taps):
        taps = full_tap_set(taps)
        for real, imag in taps:
            check_range(real, TAP_BITS, "tap")
            check_range(imag, TAP_BITS, "tap")
        coefficients = []
        for group in range(GROUPS):
            for phases in COMBINATIONS:
                subfilter = []
                for tap in range(self.sub_taps):
                    real = 0
                    imag = 0
                    for phase in phases:
                        tap_real, tap_imag = self.half_rate_tap(taps, group, phase, tap)
                        real += tap_real
                        imag += tap_imag
                    check_range(real, COEF_BITS, "coefficient")
                    check_range(imag, COEF_BITS, "coefficient")
                    subfilter.append((real, imag))
                coefficients.append(subfilter)
        return coefficients

    # ------------------------------------------------------------ pre-add

    def half_rate_input(self, samples, group, phase):
        even = samples[2 * phase]
        odd  = samples[2 * phase + 1]
        if group == 0:
            return even
        if group == 1:
            return odd
        return (even[0] + odd[0], even[1] + odd[1])

    def pre_add(self, samples):
        inputs = []
        for group in range(GROUPS):
            for phases in COMBINATIONS:
                real = 0
                imag = 0
                for phase in phases:
                    sample_real, sample_imag = self.half_rate_input(samples, group, phase)
                    real += sample_real
                    imag += sample_imag
                check_range(real, PRE_BITS, "pre-add sum")
                check_range(imag, PRE_BITS, "pre-add sum")
                inputs.append((real, imag))
        return inputs

    # ------------------------------------------------------------ subfilters

    def subfilters(self, inputs, valid):
        products = []
        for index, value in enumerate(inputs):
            taps = self.coefficients[index]
            product = multiply(taps[0], value)
            if self.sub_taps == 2:
                product = add(product, self.state[index])
                self.state[index] = multiply(taps[1], value) if valid else ZERO
            products.append(product)
        return products

    # ------------------------------------------------------------ post-add

    def post_add(self, products, valid):
        results = []
        for group in range(GROUPS):
            p0, p1, p2, p3, p4, p5 = products[6 * group:6 * group + 6]
            cross = sub(sub(p4, p1), p2)
            u0 = add(p0, self.delay_cross[group])
            u1 = add(sub(sub(p3, p0), p1), self.delay_p2[group])
            u2 = add(sub(sub(p5, p3), p4), add(p1, p1))
            self.delay_cross[group] = cross if valid else ZERO
            self.delay_p2[group]    = p2 if valid else ZERO
            results.append((u0, u1, u2))

        (ua0, ua1, ua2), (ub0, ub1, ub2), (us0, us1, us2) = results
        lanes = [
            add(ua0, self.delay_ub2),
            sub(sub(us0, ua0), ub0),
            add(ua1, ub0),
            sub(sub(us1, ua1), ub1),
            add(ua2, ub1),
            sub(sub(us2, ua2), ub2),
        ]
        self.delay_ub2 = ub2 if valid else ZERO
        return lanes

    # ------------------------------------------------------------ one word

    def push(self, valid, data, new_taps=None):
        valid = bool(valid)
        if new_taps is not None:
            if not valid:
                raise ValueError("a swap word must be valid")
            self.coefficients = self.form_coefficients(new_taps)
            self.loaded = True

        if valid and self.loaded:
            samples = unpack_din(data)
        else:
            samples = [ZERO] * LANES

        inputs   = self.pre_add(samples)
        products = self.subfilters(inputs, valid)
        lanes    = self.post_add(products, valid)

        if not valid:
            return 0
        return pack_dout([round_sample(lane) for lane in lanes])


# ============================================================================
# Partition ports
# ============================================================================

class StreamModel:

    def __init__(self, eq_taps=EQ_TAPS_DEFAULT):
        self.eq_taps  = eq_taps
        self.latency  = stream_latency(eq_taps)
        self.banks    = [[0] * BANK_WORDS for _ in range(2)]
        self.datapath = Datapath(eq_taps)
        self.reset()

    def reset(self):
        self.pipeline    = deque([(0, 0, 0)] * self.latency)
        self.bank_active = 0
        self.tap_busy    = 0
        self.tap_pending = 0
        self.load_age    = 0
        self.load_bank   = 0
        self.load_set    = 0
        self.load_words  = [0, 0]
        self.datapath.reset()

    def outputs(self):
        dout_valid, dout_sof, dout_data = self.pipeline[0]
        return {
            "dout_valid":  dout_valid,
            "dout_sof":    dout_sof,
            "dout_data":   dout_data,
            "bank_active": self.bank_active,
            "tap_busy":    self.tap_busy,
            "tap_pending": self.tap_pending,
        }

    def step(self, rst_n=1, din_valid=0, din_sof=0, din_data=0, bank_wr_en=0, bank_wr_addr=0,
             bank_wr_data=0, cfg_bank_select=0, tap_load=0, tap_set=0):
        seen = self.outputs()

        # Reset acts at this edge, so the outputs of this cycle still show the state before it.
        if not rst_n:
            self.reset()
            return seen

        # combiner reads, one bank word a cycle
        if self.tap_busy:
            if self.load_age in (1, 2):
                address = 2 * self.load_set + self.load_age - 1
                self.load_words[self.load_age - 1] = self.banks[self.load_bank][address]
            swap = bool(din_valid and din_sof and self.tap_pending)
        else:
            swap = False

        # data path
        new_taps = taps_from_words(*self.load_words) if swap else None
        dout_data = self.datapath.push(din_valid, din_data, new_taps)
        dout_valid = 1 if din_valid else 0
        dout_sof = 1 if din_valid and din_sof else 0
        self.pipeline.append((dout_valid, dout_sof, dout_data))
        self.pipeline.popleft()

        # bank write to the inactive bank
        write_bank = 1 - self.bank_active
        if bank_wr_en:
            self.banks[write_bank][bank_wr_addr % BANK_WORDS] = bank_wr_data & ((1 << BANK_BITS) - 1)

        # combiner state and bank role
        if self.tap_busy:
            if swap:
                self.tap_busy = 0
                self.tap_pending = 0
            else:
                if self.load_age == 4:
                    self.tap_pending = 1
                self.load_age += 1
        else:
            self.bank_active = 1 if cfg_bank_select else 0
            if tap_load and tap_set < BANK_SETS:
                self.tap_busy  = 1
                self.load_age  = 1
                self.load_bank = self.bank_active
                self.load_set  = tap_set

        return seen


# ============================================================================
# Block data path
# ============================================================================

class BlockDatapath:

    def __init__(self, eq_taps=EQ_TAPS_DEFAULT):
        self.eq_taps = eq_taps
        self.latency = block_latency(eq_taps)
        self.streams = [Datapath(eq_taps) for _ in range(STREAMS)]
        self.reset()

    def reset(self):
        for datapath in self.streams:
            datapath.reset()
        self.pipeline = deque([(0, 0, 0)] * self.latency)

    def push(self, stream, valid, sof, data, new_taps=None):
        if new_taps is not None and not sof:
            raise ValueError("a swap word must start a frame")
        return self.streams[stream].push(valid, data, new_taps)

    # Cycle view of the eq_ ports: inputs as at the rx_ ports, new_taps a list of four
    # (None where that stream does not swap on this word).
    def step(self, rx_valid, rx_sof, rx_data, new_taps=None):
        eq_valid = 0
        eq_sof   = 0
        eq_data  = 0
        for stream in range(STREAMS):
            valid = (rx_valid >> stream) & 1
            sof = (rx_sof >> stream) & 1 & valid
            data = (rx_data >> (DIN_WIDTH * stream)) & ((1 << DIN_WIDTH) - 1)
            taps = new_taps[stream] if new_taps is not None else None
            word = self.push(stream, valid, sof, data, taps)
            eq_valid |= valid << stream
            eq_sof   |= sof << stream
            eq_data  |= word << (DOUT_WIDTH * stream)
        seen = self.pipeline[0]
        self.pipeline.append((eq_valid, eq_sof, eq_data))
        self.pipeline.popleft()
        return {"eq_valid": seen[0], "eq_sof": seen[1], "eq_data": seen[2]}
