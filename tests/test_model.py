import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

from txdfe_model import (Access, Inputs, NoiseShaper, Txdfe, gain_address, gain_index, gain_word, level_address,
                         predistort)


def unity_gains(taps, gi=1024, gq=0):
    return [[(gi, gq) if tap == 0 else (0, 0) for _ in range(16)] for tap in range(taps)]


# index

def test_index_of_most_negative_sample():
    assert gain_index(-32768, 0) == 15
    assert gain_index(0, -32768) == 15


def test_index_of_small_and_mid_samples():
    assert gain_index(0, 0) == 0
    assert gain_index(-1, -1) == 0
    assert gain_index(8192, 0) == 1
    assert gain_index(-8193, 0) == 1
    assert gain_index(16384, 16384) == 8


# products, rounding and saturation

def test_round_half_up():
    assert predistort([(1, 0)], [[(512, 0)] * 16]) == (1, 0)
    assert predistort([(-1, 0)], [[(512, 0)] * 16]) == (0, 0)
    assert predistort([(-1, 0)], [[(513, 0)] * 16]) == (-1, 0)


def test_saturation_at_full_scale():
    assert predistort([(32767, 0)], [[(2047, 0)] * 16]) == (32767, 0)
    assert predistort([(-32768, 0)], [[(1024, 0)] * 16]) == (-32768, 0)
    assert predistort([(-32768, -32768)], [[(-2048, 0)] * 16]) == (32767, 32767)
    assert predistort([(-32768, -32768)], [[(0, -2048)] * 16]) == (-32768, 32767)


def test_complex_product_of_two_taps():
    gains = [[(1024, 0)] * 16, [(0, 512)] * 16]
    assert predistort([(1000, -2000), (4000, 6000)], gains) == (1000 - 3000, -2000 + 2000)


# modulator

def test_zero_input_with_zero_table_gives_code_16():
    shaper = NoiseShaper()
    table = [0] * 32
    assert [shaper.step(0, table) for _ in range(8)] == [16] * 8
    assert shaper.errors == [0, 0, 0, 0]


def test_one_step_gives_code_17():
    shaper = NoiseShaper()
    table = [0] * 32
    assert shaper.step(2048, table) == 17
    assert shaper.errors[0] == -2048
    assert shaper.step(0, table) == 14
    assert shaper.errors[0] == 0


def test_level_error_enters_the_residue():
    shaper = NoiseShaper()
    table = [0] * 32
    table[16] = 5
    assert shaper.step(0, table) == 16
    assert shaper.errors[0] == -40


def test_code_and_residue_saturate():
    shaper = NoiseShaper()
    table = [0] * 32
    shaper.errors = [8191, -8192, 8191, -8192]
    assert shaper.step(32767, table) == 31
    assert shaper.errors[0] == 8191
    shaper.errors = [-8192, 8191, -8192, 8191]
    assert shaper.step(-32768, table) == 0
    assert shaper.errors[0] == -8192


# stream timing

def loaded_model(taps=2, level=1):
    model = Txdfe(taps)
    accesses = []
    for bank in range(2):
        for tile in range(8):
            for tap in range(taps):
                for entry in range(16):
                    accesses.append(Access(True, gain_address(tile, tap, entry), gain_word(1024 if tap == 0 else 0, 0)))
        accesses.append(Access(True, 0x10, 0xFF))
    for tile in range(8):
        for rail in range(2):
            for entry in range(32):
                accesses.append(Access(True, level_address(tile, rail, entry), 0))
    accesses.append(Access(True, 0x8, level))
    assert all(resp == 0 for resp, _ in model.preload(accesses))
    return model


def first_change(model, beat_edge, edges=40):
    sync = 0xFF
    for edge in range(edges):
        valid = edge == beat_edge
        outputs, _ = model.step(Inputs(valid, 0x40004000 if valid else 0, 0, sync))
        if outputs.dac != sum(0x210 << 10 * chain for chain in range(8)):
            return edge
    return None


def test_latency_with_start_level_one():
    assert first_change(loaded_model(level=1), 20) == 32


def test_latency_with_start_level_three():
    assert first_change(loaded_model(level=3), 20) == 34


# resets

def test_core_reset_returns_the_banks_to_bank_0_and_keeps_the_tables():
    model = Txdfe(2)
    accesses = []
    # bank 1 gets gain +1, made active, then bank 0 gets gain -1, as the shadow
    for gi in (1024, -1024):
        for tile in range(8):
            for tap in range(2):
                for entry in range(16):
                    accesses.append(Access(True, gain_address(tile, tap, entry), gain_word(gi if tap == 0 else 0, 0)))
        if gi > 0:
            accesses.append(Access(True, 0x10, 0xFF))
    for tile in range(8):
        for rail in range(2):
            for entry in range(32):
                accesses.append(Access(True, level_address(tile, rail, entry), 0))
    assert all(resp == 0 for resp, _ in model.preload(accesses))
    assert model.execute(Access(False, 0xC)) == (0, 0xFF00)

    def code_of(beat_edge, edges=40):
        """I code of chain 0 for a beat of I = 16384 alone, offered at beat_edge."""
        codes = []
        for edge in range(edges):
            valid = edge == beat_edge
            outputs, _ = model.step(Inputs(valid, 0x4000 if valid else 0, valid, 0xFF))
            codes.append(outputs.dac & 0x1F)
        changed = [code for code in codes if code != 16]
        return changed[0] if changed else None

    assert code_of(10) == 20

    # core reset alone, then the release
    for _ in range(4):
        model.step(Inputs(reset=1))
    assert code_of(10) == 12
    assert model.execute(Access(False, 0xC)) == (0, 0)
    assert model.gains[0][1][0][0] == (1024, 0)
