import random

import pytest

from mxu import (
    OKAY,
    SCALE_ADDRESS,
    SLVERR,
    STATUS_BANK1_IN_USE,
    STATUS_BUSY,
    STATUS_CHAIN_DROP,
    STATUS_DONE,
    STATUS_NONFINITE,
    Bank,
    ChainBeat,
    Instance,
    Registers,
    load_beats,
    run_chain,
    weight_word,
)


def random_bank(rng):
    bank = Bank()
    bank.weights = [[rng.randrange(-8, 8) for _ in range(1024)] for _ in range(8)]
    bank.scales = [rng.randrange(0x10000) for _ in range(8)]
    return bank


# Chain

def test_hop_zero_is_consumed_by_the_first_instance():
    column = [Instance(), Instance()]
    leaving = run_chain(column, [ChainBeat(0, 0, SCALE_ADDRESS, 0x1234)])
    assert leaving == []
    assert column[0].banks[0].scales[0] == 0x1234
    assert column[1].banks[0].scales[0] == 0


def test_each_instance_decrements_the_hop():
    column = [Instance() for _ in range(3)]
    beats = [ChainBeat(hop, 1, SCALE_ADDRESS, 0x100 + hop) for hop in range(5)]
    leaving = run_chain(column, beats)
    for index, instance in enumerate(column):
        assert instance.banks[1].scales[0] == 0x100 + index
    assert leaving == [ChainBeat(0, 1, SCALE_ADDRESS, 0x103), ChainBeat(1, 1, SCALE_ADDRESS, 0x104)]


def test_single_instance_forwards_with_hop_minus_one():
    instance = Instance()
    assert instance.chain_step(ChainBeat(15, 0, 7, 9)) == ChainBeat(14, 0, 7, 9)
    assert instance.chain_step(ChainBeat(1, 1, 200, 5)) == ChainBeat(0, 1, 200, 5)


def test_weight_layout_in_a_row():
    # Weight (channel 4h + j, element 16k + e) sits in data bits [(16j + e) * 4 +: 4] of row k, half h.
    instance = Instance()
    half, row, j, e = 1, 5, 2, 9
    data = 0xB << ((16 * j + e) * 4)
    run_chain([instance], [ChainBeat(0, 0, (half << 6) | row, data)])
    weights = instance.banks[0].weights
    assert weights[4 * half + j][16 * row + e] == -5
    assert weights[4 * half + j][16 * row + e + 1] == 0
    assert weights[j][16 * row + e] is None


def test_full_load_round_trip():
    rng = random.Random(3)
    bank = random_bank(rng)
    instance = Instance()
    run_chain([instance], load_beats(1, bank))
    assert instance.banks[1].weights == bank.weights
    assert instance.banks[1].scales == bank.scales
    assert instance.banks[0].scales == [0] * 8
    assert all(w is None for w in instance.banks[0].weights[0])
    assert weight_word(instance.banks[1], 0, 63) == weight_word(bank, 0, 63)


@pytest.mark.parametrize("address", [129, 130, 200, 255])
def test_unused_addresses_are_ignored(address):
    instance = Instance()
    before = instance.banks[0].copy()
    run_chain([instance], [ChainBeat(0, 0, address, (1 << 256) - 1)])
    assert instance.banks[0] == before


def test_scale_word_takes_the_low_128_bits():
    instance = Instance()
    data = sum((0x1000 + c) << (16 * c) for c in range(8)) | (0xFFFF << 128)
    run_chain([instance], [ChainBeat(0, 1, SCALE_ADDRESS, data)])
    assert instance.banks[1].scales == [0x1000 + c for c in range(8)]


def test_write_to_a_bank_in_use_is_dropped():
    instance = Instance()
    instance.bank_in_use = [False, True]
    run_chain([instance], [ChainBeat(0, 1, SCALE_ADDRESS, 0x3C00), ChainBeat(0, 0, SCALE_ADDRESS, 0x4000)])
    assert instance.banks[1].scales[0] == 0
    assert instance.banks[0].scales[0] == 0x4000
    assert instance.chain_drop


def test_forwarded_beat_is_never_dropped():
    instance = Instance()
    instance.bank_in_use = [True, True]
    assert instance.chain_step(ChainBeat(1, 0, SCALE_ADDRESS, 1)) == ChainBeat(0, 0, SCALE_ADDRESS, 1)
    assert not instance.chain_drop


# Registers

def test_reset_values():
    registers = Registers()
    assert registers.read(0x00) == (1024, OKAY)
    assert registers.read(0x04) == (0, OKAY)
    assert registers.read(0x08) == (0, OKAY)


@pytest.mark.parametrize("value", [256, 272, 512, 1008, 1024])
def test_token_length_accepted(value):
    registers = Registers()
    assert registers.write(0x00, value) == OKAY
    assert registers.read(0x00) == (value, OKAY)


@pytest.mark.parametrize("value", [0, 16, 240, 255, 257, 264, 1023, 1040, 2048, 0x10000400, 0xFFFFFFFF])
def test_token_length_refused(value):
    registers = Registers()
    registers.write(0x00, 512)
    assert registers.write(0x00, value) == SLVERR
    assert registers.read(0x00) == (512, OKAY)


def test_token_length_strobes_merge_before_the_check():
    registers = Registers()
    assert registers.write(0x00, 0x0100, strobes=0b0010) == OKAY
    assert registers.read(0x00) == (256, OKAY)
    assert registers.write(0x00, 0x0010, strobes=0b0001) == OKAY
    assert registers.read(0x00) == (272, OKAY)
    assert registers.write(0x00, 0x0007, strobes=0b0001) == SLVERR
    assert registers.write(0x00, 0xFFFF0000, strobes=0b0000) == OKAY
    assert registers.read(0x00) == (272, OKAY)
    assert registers.write(0x00, 0x0100_0000, strobes=0b1000) == SLVERR
    assert registers.read(0x00) == (272, OKAY)


def test_bank_keeps_bit_zero_only():
    registers = Registers()
    assert registers.write(0x04, 0xFFFFFFFF) == OKAY
    assert registers.read(0x04) == (1, OKAY)
    assert registers.write(0x04, 0, strobes=0b1110) == OKAY
    assert registers.read(0x04) == (1, OKAY)
    assert registers.write(0x04, 2) == OKAY
    assert registers.read(0x04) == (0, OKAY)


def test_status_write_one_to_clear():
    registers = Registers()
    registers.nonfinite = True
    registers.chain_drop = True
    registers.bank_in_use = [False, True]
    registers.busy = True
    everything = STATUS_NONFINITE | STATUS_CHAIN_DROP | STATUS_BANK1_IN_USE | STATUS_BUSY
    assert registers.read(0x08) == (everything, OKAY)
    assert registers.write(0x08, STATUS_CHAIN_DROP | STATUS_BUSY | STATUS_BANK1_IN_USE) == OKAY
    assert registers.read(0x08) == (everything & ~STATUS_CHAIN_DROP, OKAY)
    assert registers.write(0x08, STATUS_NONFINITE, strobes=0b1110) == OKAY
    assert registers.read(0x08)[0] & STATUS_NONFINITE
    assert registers.write(0x08, 0xFFFFFFFF) == OKAY
    assert registers.read(0x08) == (STATUS_BANK1_IN_USE | STATUS_BUSY, OKAY)


def test_done_set_by_a_result_and_cleared_apart():
    registers = Registers()
    registers.result_transferred()
    registers.nonfinite = True
    assert registers.read(0x08) == (STATUS_DONE | STATUS_NONFINITE, OKAY)
    assert registers.write(0x08, STATUS_DONE, strobes=0b1110) == OKAY
    assert registers.write(0x08, ~STATUS_DONE & 0xFFFFFFFF) == OKAY
    assert registers.write(0x00, STATUS_DONE) == SLVERR
    assert registers.write(0x09, STATUS_DONE) == SLVERR
    assert registers.read(0x08) == (STATUS_DONE, OKAY)
    assert registers.write(0x08, STATUS_DONE, strobes=0b0001) == OKAY
    assert registers.read(0x08) == (0, OKAY)
    registers.result_transferred()
    registers.result_transferred()
    assert registers.read(0x08) == (STATUS_DONE, OKAY)


@pytest.mark.parametrize("offset", [0x01, 0x02, 0x05, 0x0C, 0x10, 0x80, 0xFC])
def test_other_offsets_answer_slverr(offset):
    registers = Registers()
    assert registers.read(offset) == (0, SLVERR)
    assert registers.write(offset, 0x400) == SLVERR
    assert registers.read(0x00) == (1024, OKAY)


def test_each_reset_alone():
    registers = Registers()
    registers.write(0x00, 256)
    registers.write(0x04, 1)
    registers.nonfinite = True
    registers.chain_drop = True
    registers.result_transferred()

    registers.core_reset()
    assert registers.read(0x08) == (0, OKAY)
    assert registers.read(0x00) == (256, OKAY)
    assert registers.read(0x04) == (1, OKAY)

    registers.nonfinite = True
    registers.result_transferred()
    registers.axi_reset()
    assert registers.read(0x00) == (1024, OKAY)
    assert registers.read(0x04) == (0, OKAY)
    assert registers.read(0x08) == (STATUS_NONFINITE | STATUS_DONE, OKAY)
