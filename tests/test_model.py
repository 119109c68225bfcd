# ============================================================================
# test_model.py : checks of the reference model
# ============================================================================

import pathlib
import random
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from model import cdeq_model as model

EQ_TAPS_RANGE = (6, 7, 8)
SEEDS         = range(4)


# ============================================================================
# Helpers
# ============================================================================

def random_taps(rng):
    return [(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(model.MAX_TAPS)]


def random_word(rng):
    return [(rng.randint(-32, 31), rng.randint(-32, 31)) for _ in range(model.LANES)]


def flatten(words):
    return [sample for word in words for sample in word]


def steady_state_mismatches(datapath_class, eq_taps, seed, count=40):
    rng = random.Random(seed)
    taps = random_taps(rng)
    words = [random_word(rng) for _ in range(count)]
    expected = model.direct_fir(taps, flatten(words), eq_taps)
    datapath = datapath_class(eq_taps)
    mismatches = 0
    for index, word in enumerate(words):
        new_taps = taps if index == 0 else None
        seen = model.unpack_dout(datapath.push(True, model.pack_din(word), new_taps))
        if seen != expected[6 * index:6 * index + 6]:
            mismatches += 1
    return mismatches


# Direct form, term by term. A product h(t) x(m) carries the taps that were active when
# the word holding x(m) was multiplied. A term that crosses two word boundaries passes
# the transposed state and then a block delay, and is lost if the word in between was
# not valid.
def term_reference(words, valids, taps_of_word, eq_taps):
    outputs = []
    for index in range(len(words)):
        if not valids[index]:
            outputs.append(None)
            continue
        lanes = []
        for lane in range(model.LANES):
            position = model.LANES * index + lane
            real = 0
            imag = 0
            for offset in range(eq_taps):
                source_position = position - offset
                if source_position < 0:
                    break
                source = source_position // model.LANES
                if not valids[source] or taps_of_word[source] is None:
                    continue
                if index - source == 2 and not valids[index - 1]:
                    continue
                tap_real, tap_imag = taps_of_word[source][offset]
                sample_real, sample_imag = words[source][source_position % model.LANES]
                real += tap_real * sample_real - tap_imag * sample_imag
                imag += tap_real * sample_imag + tap_imag * sample_real
            lanes.append((model.round_output(real), model.round_output(imag)))
        outputs.append(lanes)
    return outputs


def load_set(stream, bank, set_number, taps):
    word0, word1 = model.set_to_bank_words(taps)
    stream.banks[bank][2 * set_number] = word0
    stream.banks[bank][2 * set_number + 1] = word1


def idle(stream, cycles, **inputs):
    return [stream.step(**inputs) for _ in range(cycles)]


# ============================================================================
# Formats
# ============================================================================

def test_din_layout():
    samples = [(0, 0)] * 6
    samples[1] = (1, -1)
    word = model.pack_din(samples)
    assert word == (1 << 12) | (0x3F << 18)
    assert model.unpack_din(word) == samples


def test_dout_layout():
    samples = [(0, 0)] * 6
    samples[5] = (-128, 127)
    word = model.pack_dout(samples)
    assert word == (0x80 << 80) | (0x7F << 88)
    assert model.unpack_dout(word) == samples


def test_tap_words():
    taps = [(index, -index - 1) for index in range(8)]
    word0, word1 = model.set_to_bank_words(taps)
    assert (word0 >> 16) & 0xFFFF == (1 | (0xFE << 8))
    assert word1 & 0xFFFF == (4 | (0xFB << 8))
    assert model.set_to_library_word(taps) == word0 | (word1 << 64)
    assert model.taps_from_words(word0, word1) == taps
    assert model.taps_from_words(*model.set_to_bank_words(taps[:6])) == taps[:6] + [(0, 0)] * 2


def test_sizes():
    assert model.EQ_TAPS_DEFAULT in EQ_TAPS_RANGE
    assert [model.sub_taps(taps) for taps in EQ_TAPS_RANGE] == [1, 2, 2]
    assert [model.stream_latency(taps) for taps in EQ_TAPS_RANGE] == [9, 10, 10]
    assert [model.block_latency(taps) for taps in EQ_TAPS_RANGE] == [13, 14, 14]


def test_package_without_eq_taps(tmp_path):
    package = tmp_path / "cdeq_pkg.sv"
    package.write_text("package cdeq_pkg;\nendpackage\n")
    with pytest.raises(RuntimeError):
        model.read_eq_taps(package)


def test_rounding():
    assert model.round_output(15) == 0
    assert model.round_output(16) == 1
    assert model.round_output(-16) == 0
    assert model.round_output(-17) == -1
    assert model.round_output(4080) == 127
    assert model.round_output(4064) == 127
    assert model.round_output(-4096) == -128
    assert model.round_output(-4113) == -128


# ============================================================================
# Fast FIR against the direct form
# ============================================================================

@pytest.mark.parametrize("eq_taps", EQ_TAPS_RANGE)
@pytest.mark.parametrize("seed", SEEDS)
def test_steady_state(eq_taps, seed):
    assert steady_state_mismatches(model.Datapath, eq_taps, seed) == 0


@pytest.mark.parametrize("eq_taps", EQ_TAPS_RANGE)
def test_extreme_values(eq_taps):
    rng = random.Random(eq_taps)
    for _ in range(8):
        taps = [(rng.choice((-128, 127)), rng.choice((-128, 127))) for _ in range(8)]
        words = [[(rng.choice((-32, 31)), rng.choice((-32, 31))) for _ in range(6)]
                 for _ in range(12)]
        expected = model.direct_fir(taps, flatten(words), eq_taps)
        datapath = model.Datapath(eq_taps)
        for index, word in enumerate(words):
            seen = datapath.push(True, model.pack_din(word), taps if index == 0 else None)
            assert model.unpack_dout(seen) == expected[6 * index:6 * index + 6]


def test_products_wrap():
    # Group s, combination 5 at full scale: the imaginary product is beyond 18 bits.
    value = (-192, -192)
    coefficient = (-768, -768)
    imag = value[0] * coefficient[1] + value[1] * coefficient[0]
    assert imag >= 1 << (model.ACC_BITS - 1)
    assert model.multiply(value, coefficient)[1] != imag


# ============================================================================
# Tap swap
# ============================================================================

@pytest.mark.parametrize("eq_taps", EQ_TAPS_RANGE)
def test_swap(eq_taps):
    settle = model.sub_taps(eq_taps)
    mixed_seen = 0
    for seed in range(6):
        rng = random.Random(100 + seed)
        taps_a = random_taps(rng)
        taps_b = random_taps(rng)
        swap = rng.randint(2, 8)
        words = [random_word(rng) for _ in range(swap + 8)]
        pure_a = model.direct_fir(taps_a, flatten(words), eq_taps)
        pure_b = model.direct_fir(taps_b, flatten(words), eq_taps)
        taps_of_word = [taps_a if index < swap else taps_b for index in range(len(words))]
        mixed = term_reference(words, [True] * len(words), taps_of_word, eq_taps)

        datapath = model.Datapath(eq_taps)
        for index, word in enumerate(words):
            new_taps = taps_a if index == 0 else taps_b if index == swap else None
            seen = model.unpack_dout(datapath.push(True, model.pack_din(word), new_taps))
            lanes = slice(6 * index, 6 * index + 6)
            if index < swap:
                assert seen == pure_a[lanes]
            elif index >= swap + settle:
                assert seen == pure_b[lanes]
            else:
                assert seen == mixed[index]
                if seen != pure_a[lanes] and seen != pure_b[lanes]:
                    mixed_seen += 1
    assert mixed_seen > 0


def test_second_transition_word():
    # With EQ_TAPS 8 the second word after a swap still holds h(7) x(6k - 1) of the old set.
    taps_a = [(0, 0)] * 7 + [(100, 0)]
    taps_b = [(0, 0)] * 7 + [(-100, 0)]
    words = [[(20, -9)] * 6 for _ in range(6)]
    pure_b = model.direct_fir(taps_b, flatten(words), 8)
    datapath = model.Datapath(8)
    outputs = []
    for index, word in enumerate(words):
        new_taps = taps_a if index == 0 else taps_b if index == 3 else None
        outputs.append(model.unpack_dout(datapath.push(True, model.pack_din(word), new_taps)))
    assert outputs[4][0] != pure_b[24]
    assert outputs[4][1:] == pure_b[25:30]
    assert outputs[5] == pure_b[30:36]


def test_single_transition_word_at_seven_taps():
    # With EQ_TAPS 7 the old c1 products that reach the second word all carry zero taps.
    for seed in range(20):
        rng = random.Random(300 + seed)
        taps_a = random_taps(rng)
        taps_b = random_taps(rng)
        words = [random_word(rng) for _ in range(6)]
        pure_b = model.direct_fir(taps_b, flatten(words), 7)
        datapath = model.Datapath(7)
        outputs = []
        for index, word in enumerate(words):
            new_taps = taps_a if index == 0 else taps_b if index == 3 else None
            outputs.append(model.unpack_dout(datapath.push(True, model.pack_din(word), new_taps)))
        assert outputs[4] == pure_b[24:30]


@pytest.mark.parametrize("eq_taps", EQ_TAPS_RANGE)
def test_gaps_and_swaps(eq_taps):
    rng = random.Random(200 + eq_taps)
    count = 300
    words = []
    valids = []
    taps_of_word = []
    swaps = {}
    taps = None
    for index in range(count):
        valid = rng.random() < 0.8
        word = random_word(rng) if valid else [(0, 0)] * 6
        if valid and (taps is None or rng.random() < 0.1):
            taps = random_taps(rng)
            swaps[index] = taps
        words.append(word)
        valids.append(valid)
        taps_of_word.append(taps)
    expected = term_reference(words, valids, taps_of_word, eq_taps)

    datapath = model.Datapath(eq_taps)
    for index in range(count):
        data = model.pack_din(words[index]) if valids[index] else rng.getrandbits(72)
        seen = datapath.push(valids[index], data, swaps.get(index))
        if valids[index]:
            assert model.unpack_dout(seen) == expected[index]
        else:
            assert seen == 0


def test_gap_drops_term():
    # One invalid word is not the same as a word of zero samples when EQ_TAPS is 8.
    taps = [(0, 0)] * 7 + [(127, 0)]
    words = [[(31, 0)] * 6, [(0, 0)] * 6, [(0, 0)] * 6]
    zero_filled = model.direct_fir(taps, flatten(words), 8)
    assert zero_filled[12] == (123, 0)

    datapath = model.Datapath(8)
    datapath.push(True, model.pack_din(words[0]), taps)
    assert datapath.push(False, 0) == 0
    assert model.unpack_dout(datapath.push(True, model.pack_din(words[2])))[0] == (0, 0)


def test_words_before_first_swap():
    rng = random.Random(3)
    datapath = model.Datapath(8)
    for _ in range(4):
        assert datapath.push(True, model.pack_din(random_word(rng))) == 0
    taps = random_taps(rng)
    words = [random_word(rng) for _ in range(4)]
    expected = model.direct_fir(taps, flatten(words), 8)
    for index, word in enumerate(words):
        seen = datapath.push(True, model.pack_din(word), taps if index == 0 else None)
        assert model.unpack_dout(seen) == expected[6 * index:6 * index + 6]


# ============================================================================
# Saturation
# ============================================================================

@pytest.mark.parametrize("eq_taps", EQ_TAPS_RANGE)
def test_saturation(eq_taps):
    cases = (
        ([(127, 0)] * 8,     (31, 31),   (127, 127)),
        ([(127, 0)] * 8,     (-32, -32), (-128, -128)),
        ([(-128, -128)] * 8, (-32, -32), (0, 127)),
        ([(-128, 0)] * 8,    (31, -32),  (-128, 127)),
    )
    for taps, sample, result in cases:
        words = [[sample] * 6 for _ in range(4)]
        expected = model.direct_fir(taps, flatten(words), eq_taps)
        datapath = model.Datapath(eq_taps)
        for index, word in enumerate(words):
            seen = model.unpack_dout(datapath.push(True, model.pack_din(word), taps if index == 0 else None))
            assert seen == expected[6 * index:6 * index + 6]
            if index > 0:
                assert seen == [result] * 6


# ============================================================================
# Partition ports
# ============================================================================

@pytest.mark.parametrize("eq_taps", EQ_TAPS_RANGE)
def test_load_swap_and_latency(eq_taps):
    rng = random.Random(eq_taps)
    latency = model.stream_latency(eq_taps)
    stream = model.StreamModel(eq_taps)
    taps = random_taps(rng)
    word0, word1 = model.set_to_bank_words(taps)

    # bank writes go to bank 1 while bank 0 is active
    assert stream.step(rst_n=0)["bank_active"] == 0
    stream.step(bank_wr_en=1, bank_wr_addr=10, bank_wr_data=word0)
    stream.step(bank_wr_en=1, bank_wr_addr=11, bank_wr_data=word1)
    assert stream.banks[1][10:12] == [word0, word1]
    assert stream.banks[0][10:12] == [0, 0]

    # role change while idle
    assert stream.step(cfg_bank_select=1)["bank_active"] == 0
    assert stream.step(cfg_bank_select=1)["bank_active"] == 1

    # load of set 5, cycles 0 to 7
    seen = [stream.step(cfg_bank_select=1, tap_load=1, tap_set=5)]
    seen += idle(stream, 7, cfg_bank_select=1, tap_load=1, tap_set=3)
    assert [out["tap_busy"] for out in seen]    == [0, 1, 1, 1, 1, 1, 1, 1]
    assert [out["tap_pending"] for out in seen] == [0, 0, 0, 0, 0, 1, 1, 1]

    # neither an invalid start of frame nor a valid word without one swaps
    pre_swap_word = random_word(rng)
    out = stream.step(cfg_bank_select=1, din_valid=0, din_sof=1, din_data=model.pack_din(pre_swap_word))
    assert out["tap_pending"] == 1
    out = stream.step(cfg_bank_select=1, din_valid=1, din_sof=0, din_data=model.pack_din(pre_swap_word))
    assert out["tap_pending"] == 1

    # swap word, then a frame
    words = [random_word(rng) for _ in range(12)]
    outputs = []
    for index, word in enumerate(words):
        outputs.append(stream.step(cfg_bank_select=0, din_valid=1, din_sof=int(index == 0),
                                   din_data=model.pack_din(word)))
    outputs += idle(stream, latency + 2)
    assert (outputs[0]["tap_busy"], outputs[0]["tap_pending"]) == (1, 1)
    assert (outputs[1]["tap_busy"], outputs[1]["tap_pending"]) == (0, 0)
    assert [out["bank_active"] for out in outputs[:3]] == [1, 1, 0]

    # the invalid start of frame and the valid word before the swap, ahead of the frame
    invalid = outputs[latency - 2]
    assert (invalid["dout_valid"], invalid["dout_sof"], invalid["dout_data"]) == (0, 0, 0)
    assert (outputs[latency - 1]["dout_valid"], outputs[latency - 1]["dout_data"]) == (1, 0)
    assert outputs[latency - 1]["dout_sof"] == 0

    expected = model.direct_fir(taps, flatten(words), eq_taps)
    for index in range(len(words)):
        out = outputs[index + latency]
        assert out["dout_valid"] == 1
        assert out["dout_sof"] == int(index == 0)
        assert model.unpack_dout(out["dout_data"]) == expected[6 * index:6 * index + 6]
    for out in outputs[len(words) + latency:]:
        assert (out["dout_valid"], out["dout_sof"], out["dout_data"]) == (0, 0, 0)


def test_load_rules():
    stream = model.StreamModel(6)
    stream.step(rst_n=0)

    # set above 47 and a load in reset are ignored
    stream.step(tap_load=1, tap_set=48)
    assert stream.step()["tap_busy"] == 0
    stream.step(rst_n=0, tap_load=1, tap_set=1)
    assert stream.step()["tap_busy"] == 0

    # no role change while busy
    stream.step(tap_load=1, tap_set=0)
    seen = idle(stream, 10, cfg_bank_select=1)
    assert [out["bank_active"] for out in seen] == [0] * 10
    assert [out["tap_busy"] for out in seen] == [1] * 10

    # bank write while busy goes to the inactive bank
    stream.step(cfg_bank_select=1, bank_wr_en=1, bank_wr_addr=127, bank_wr_data=0x1234)
    assert stream.banks[1][127] == 0x1234
    assert stream.banks[0][127] == 0

    # a bank write in reset is ignored
    stream.step(rst_n=0, bank_wr_en=1, bank_wr_addr=126, bank_wr_data=0x55)
    assert stream.banks[1][126] == 0 and stream.banks[0][126] == 0


def test_load_reads_selected_bank():
    rng = random.Random(11)
    taps_bank0 = random_taps(rng)
    taps_bank1 = random_taps(rng)
    taps_written = random_taps(rng)
    word = random_word(rng)

    # load in the cycle of the role change reads the newly selected bank
    stream = model.StreamModel(6)
    load_set(stream, 0, 2, taps_bank0)
    load_set(stream, 1, 2, taps_bank1)
    idle(stream, 2, cfg_bank_select=1)
    stream.step(cfg_bank_select=0, tap_load=1, tap_set=2)
    assert stream.step()["bank_active"] == 0
    idle(stream, 4)
    stream.step(din_valid=1, din_sof=1, din_data=model.pack_din(word))
    out = idle(stream, 9)[-1]
    assert model.unpack_dout(out["dout_data"]) == model.direct_fir(taps_bank0, word, 6)

    # a write in the load cycle lands in the bank that is read next
    stream = model.StreamModel(6)
    load_set(stream, 1, 2, taps_bank1)
    word0, _ = model.set_to_bank_words(taps_written)
    stream.step(cfg_bank_select=1, tap_load=1, tap_set=2, bank_wr_en=1, bank_wr_addr=4, bank_wr_data=word0)
    idle(stream, 5, cfg_bank_select=1)
    stream.step(cfg_bank_select=1, din_valid=1, din_sof=1, din_data=model.pack_din(word))
    out = idle(stream, 9)[-1]
    assert model.unpack_dout(out["dout_data"]) == model.direct_fir(taps_written[:4] + taps_bank1[4:], word, 6)


@pytest.mark.parametrize("eq_taps", (6, 8))
def test_reset_in_traffic(eq_taps):
    rng = random.Random(20 + eq_taps)
    latency = model.stream_latency(eq_taps)
    stream = model.StreamModel(eq_taps)
    taps = random_taps(rng)
    load_set(stream, 0, 0, taps)
    stream.step(tap_load=1, tap_set=0)
    idle(stream, 5)

    # traffic, with reset at cycle 15 of it and a load pending at the reset
    outputs = []
    for cycle in range(40):
        rst_n = 0 if cycle == 15 else 1
        inputs = {"rst_n": rst_n, "din_valid": 1, "din_sof": int(cycle in (0, 8, 16, 24)),
                  "din_data": model.pack_din(random_word(rng))}
        if cycle == 5:
            inputs.update(tap_load=1, tap_set=0)
        outputs.append(stream.step(**inputs))

    assert [out["tap_pending"] for out in outputs[10:17]] == [1, 1, 1, 1, 1, 1, 0]
    assert outputs[15]["dout_valid"] == 1
    for cycle in range(16, 16 + latency):
        assert (outputs[cycle]["dout_valid"], outputs[cycle]["dout_data"]) == (0, 0)
    assert all(out["tap_busy"] == 0 and out["bank_active"] == 0 for out in outputs[16:])

    # after reset, words are zero until the next swap, and the bank survived
    for cycle in range(16 + latency, 40):
        assert (outputs[cycle]["dout_valid"], outputs[cycle]["dout_data"]) == (1, 0)
    assert model.taps_from_words(*stream.banks[0][0:2]) == taps

    words = [random_word(rng) for _ in range(6)]
    stream.step(tap_load=1, tap_set=0)
    idle(stream, 5)
    outputs = [stream.step(din_valid=1, din_sof=int(index == 0), din_data=model.pack_din(word))
               for index, word in enumerate(words)]
    outputs += idle(stream, latency)
    expected = model.direct_fir(taps, flatten(words), eq_taps)
    for index in range(len(words)):
        assert model.unpack_dout(outputs[index + latency]["dout_data"]) == expected[6 * index:6 * index + 6]


def test_block_latency():
    rng = random.Random(5)
    taps = random_taps(rng)
    block = model.BlockDatapath(6)
    words = [random_word(rng) for _ in range(3)]
    seen = []
    for index, word in enumerate(words):
        data = model.pack_din(word) << (72 * 2)
        new_taps = [None, None, taps, None] if index == 0 else None
        seen.append(block.step(0b0100, int(index == 0) << 2, data, new_taps))
    seen += [block.step(0, 0, 0) for _ in range(block.latency)]
    expected = model.direct_fir(taps, flatten(words), 6)
    for index in range(len(words)):
        out = seen[index + block.latency]
        assert (out["eq_valid"], out["eq_sof"]) == (0b0100, int(index == 0) << 2)
        assert model.unpack_dout(out["eq_data"] >> (96 * 2)) == expected[6 * index:6 * index + 6]
    assert all(out["eq_valid"] == 0 for out in seen[:block.latency])


# ============================================================================
# Checks fail on wrong structures
# ============================================================================

class GroupBFromEvenTaps(model.Datapath):

    def half_rate_tap(self, taps, group, phase, tap):
        if group == 1:
            return self.raw_tap(taps, 6 * tap + 2 * phase)
        return super().half_rate_tap(taps, group, phase, tap)


class SumGroupAsDifference(model.Datapath):

    def half_rate_input(self, samples, group, phase):
        if group == 2:
            even = samples[2 * phase]
            odd = samples[2 * phase + 1]
            return (even[0] - odd[0], even[1] - odd[1])
        return super().half_rate_input(samples, group, phase)


@pytest.mark.parametrize("wrong_class", (GroupBFromEvenTaps, SumGroupAsDifference))
@pytest.mark.parametrize("eq_taps", EQ_TAPS_RANGE)
def test_wrong_structure_fails(wrong_class, eq_taps):
    assert steady_state_mismatches(wrong_class, eq_taps, seed=0) > 0
