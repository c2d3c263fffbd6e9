# ----------------------------------------------------------------------
# test_block.py
# Packets, registers, passes and readout of the block model
# ----------------------------------------------------------------------

import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path[:0] = [str(ROOT), str(ROOT / "tests" / "cases")]

import pa_crosstalk as pa
from model import dpd_arith as arith
from model import dpd_model as dm
from model.dpd_arith import CHAINS, SAMPLES, TERMS

SHIFTS = (0, 2, 4)
SHIFTS_REGISTER = SHIFTS[0] | SHIFTS[1] << 4 | SHIFTS[2] << 8


@pytest.fixture(scope="module")
def inverse():
    return pa.coefficients(np.random.default_rng(7))


def capture(inverse, seed, **options):
    x, y = pa.capture_set(seed, inverse, SHIFTS, **options)
    return dm.capture_beats(x, y)


def block_with(*settings, lanes=2):
    block = dm.Block(lanes=lanes)
    block.beats([dm.write_beat(dm.SHIFTS, SHIFTS_REGISTER)])
    block.beats([dm.write_beat(address, value) for address, value in settings])
    return block


def estimates(beats):
    """Readout coefficients as complex values, one row per chain."""
    rows = {}
    for tdata, tdest, tuser, _ in beats:
        assert tuser == 0
        real, imaginary = dm.split_coefficient_word(tdata)
        rows.setdefault(tdest, []).append(complex(real, imaginary) / (1 << 20))
    return {chain: np.array(values) for chain, values in rows.items()}


# ----------------------------------------------------------------------
# Beat formats
# ----------------------------------------------------------------------


def test_capture_word_layout():
    word = dm.capture_word((1, -2), (3, -4), (-32768, 32767), (0, -1))
    assert word & 0xFFFF == 1
    assert (word >> 16) & 0xFFFF == 0xFFFE
    assert (word >> 32) & 0xFFFF == 3
    assert (word >> 48) & 0xFFFF == 0xFFFC
    assert (word >> 64) & 0xFFFF == 0x8000
    assert (word >> 80) & 0xFFFF == 0x7FFF
    assert (word >> 96) & 0xFFFF == 0
    assert word >> 112 == 0xFFFF
    assert dm.split_capture_word(word) == (((1, -2), (3, -4)), ((-32768, 32767), (0, -1)))


def test_capture_beat_order():
    x = [[(chain, n) for n in range(SAMPLES)] for chain in range(CHAINS)]
    y = [[(-chain, -n) for n in range(SAMPLES)] for chain in range(CHAINS)]
    beats = dm.capture_beats(x, y)
    assert len(beats) == 1024
    assert [beat[2] for beat in beats].count(1) == 1 and beats[-1][2] == 1
    (x_even, _), (x_odd, y_odd) = dm.split_capture_word(beats[4 * 17 + 2][0])
    assert x_even == (4, 17) and x_odd == (5, 17) and y_odd == (-5, -17)


def test_command_and_coefficient_words():
    assert dm.command_word(1, 0x05, 0x3) == (1 << 120) | (5 << 112) | 3
    assert dm.coefficient_read_beat(7, 15)[0] >> 112 == (3 << 8) | 127
    assert dm.coefficient_word((5, 7)) == (5 | ((-7 & 0xFFFFFFFF) << 32))
    assert dm.split_coefficient_word(dm.coefficient_word((-1, -(1 << 23)))) == (-1, (1 << 23) - 1)
    assert dm.split_coefficient_word(dm.coefficient_word(((1 << 23) - 1, 0))) == ((1 << 23) - 1, 0)


# ----------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------


def read(block, address):
    block.beat(*dm.read_beat(address))
    return block.responses[-1]


def test_reset_values():
    block = dm.Block()
    expected = {dm.LAMBDA: 0x7D70A4, dm.INV_LAMBDA: 0x829CBC, dm.P0_MANT: 0x200000,
                dm.P0_EXP: 0x08, dm.SHIFTS: 0, dm.ENABLE: 0xFF, dm.STATUS: 0,
                dm.UPDATE_CYCLES: 0, dm.PASS_COUNT: 0, dm.INDEFINITE_CHAINS: 0}
    for address, value in expected.items():
        assert read(block, address) == (value, 0, 1, 1)
    assert read(block, dm.EXPONENT + 3) == (None, 0, 1, 1)
    assert block.status == 0


def test_writes_load_shadows_only():
    block = dm.Block()
    block.beats([dm.write_beat(dm.LAMBDA, 0xFF7D0000),
                 dm.write_beat(dm.P0_MANT, 0xFFFFFFFF),
                 dm.write_beat(dm.SHIFTS, 0xFFFF),
                 dm.write_beat(dm.P0_EXP, 0x3D)])
    assert read(block, dm.LAMBDA)[0] == 0x7D0000
    assert read(block, dm.P0_MANT)[0] == 0x7FFFFF
    assert read(block, dm.SHIFTS)[0] == 0x777
    assert read(block, dm.P0_EXP)[0] == 0x3D
    assert block.active[dm.LAMBDA] == 0x7D70A4
    assert block.status == 0


def test_bad_commands():
    block = dm.Block()
    block.beat(*dm.write_beat(dm.PASS_COUNT, 5))
    assert block.status == dm.BAD_COMMAND
    block.beat(*dm.write_beat(dm.STATUS, dm.BAD_COMMAND))
    assert block.status == 0

    for address in (0x06, 0x07, 0x0C, 0x18, 0xFF):
        assert read(block, address) == (0, 0, 1, 1)
        assert block.status == dm.BAD_COMMAND
        block.beat(*dm.write_beat(dm.STATUS, 0xFF))
        block.beat(*dm.write_beat(address, 1))
        assert block.status == dm.BAD_COMMAND
        block.beat(*dm.write_beat(dm.STATUS, 0xFF))

    for opcode in (0, 5, 0xFF):
        block.beat(dm.command_word(opcode, 0, 0), 1, 1)
        assert block.status == dm.BAD_COMMAND
        block.beat(*dm.write_beat(dm.STATUS, dm.BAD_COMMAND))

    block.beat(dm.command_word(dm.OPCODE_READ_COEFFICIENT, 128), 1, 1)
    assert block.responses[-1] == (0, 0, 1, 1)
    assert block.status == dm.BAD_COMMAND


def test_status_is_sticky_and_cleared_by_ones(inverse):
    block = dm.Block()
    beats = capture(inverse, 11)
    block.beats(beats[:10])
    block.beat(beats[10][0], 0, 1)
    block.beat(*dm.write_beat(0x06, 1))
    assert block.status == dm.SHORT_PACKET | dm.BAD_COMMAND
    block.beat(*dm.write_beat(dm.STATUS, dm.SHORT_PACKET))
    assert block.status == dm.BAD_COMMAND
    block.beat(*dm.write_beat(dm.STATUS, 0))
    assert block.status == dm.BAD_COMMAND


# ----------------------------------------------------------------------
# Packets
# ----------------------------------------------------------------------


def reference_readout(inverse, seeds, *settings):
    block = block_with(*settings)
    for seed in seeds:
        block.beats(capture(inverse, seed))
    return block.coefficient_beats


def test_short_packet_is_discarded(inverse):
    block = block_with()
    short = capture(inverse, 12)[:600]
    block.beats(short[:599])
    block.beat(short[599][0], 0, 1)
    assert block.status == dm.SHORT_PACKET
    assert block.passes == []
    block.beats(capture(inverse, 13))
    assert len(block.passes) == 1
    assert block.coefficient_beats == reference_readout(inverse, [13])


def test_long_packet_completes_at_beat_1023(inverse):
    block = block_with()
    beats = capture(inverse, 14)
    block.beats(beats[:-1])
    block.beat(beats[-1][0], 0, 0)
    assert block.status == dm.LONG_PACKET
    assert len(block.passes) == 1
    block.beats(beats[:3])
    block.beat(*dm.read_beat(dm.PASS_COUNT))
    assert block.status == dm.LONG_PACKET | dm.MIXED_PACKET
    block.beat(beats[5][0], 0, 1)
    assert block.responses[-1] == (1, 0, 1, 1)
    assert block.coefficient_beats == reference_readout(inverse, [14])

    block.beats(capture(inverse, 15))
    assert len(block.passes) == 2
    assert block.coefficient_beats == reference_readout(inverse, [14, 15])


def test_configuration_inside_packet(inverse):
    lambda_q23, inv_lambda = arith.lambda_registers(0.995)
    block = block_with()
    beats = capture(inverse, 16)
    block.beats(beats[:300])
    block.beats([dm.write_beat(dm.LAMBDA, lambda_q23), dm.write_beat(dm.INV_LAMBDA, inv_lambda)])
    assert block.status == dm.MIXED_PACKET
    block.beats(beats[300:])
    assert len(block.passes) == 1
    expected = reference_readout(inverse, [16], (dm.LAMBDA, lambda_q23),
                                 (dm.INV_LAMBDA, inv_lambda))
    assert block.coefficient_beats == expected
    assert expected != reference_readout(inverse, [16])


def test_reset_discards_partial_capture(inverse):
    block = block_with()
    block.beats(capture(inverse, 17)[:700])
    block.beat(*dm.write_beat(dm.ENABLE, 0x0F))
    block.reset()
    assert block.shadow[dm.ENABLE] == 0xFF and block.restart_pending
    block.beats([dm.write_beat(dm.SHIFTS, SHIFTS_REGISTER)] + capture(inverse, 18))
    assert block.status == 0
    assert block.coefficient_beats == reference_readout(inverse, [18])


# ----------------------------------------------------------------------
# Pass, init and readout
# ----------------------------------------------------------------------


def test_readout_order_and_flags(inverse):
    block = block_with((dm.ENABLE, 0b10100101))
    block.beats(capture(inverse, 19))
    beats = block.coefficient_beats
    assert len(beats) == 4 * TERMS
    assert [beat[1] for beat in beats] == [chain for chain in (0, 2, 5, 7) for _ in range(TERMS)]
    assert all(beat[2] == 0 for beat in beats)
    assert [beat[3] for beat in beats] == ([0] * 15 + [1]) * 4
    for chain in (0, 2, 5, 7):
        for index in (0, 9, 15):
            block.beat(*dm.coefficient_read_beat(chain, index))
            word = dm.coefficient_word(block.state(chain).coefficient(index))
            assert block.responses[-1] == (word, chain, 1, 1)
            assert word in [beat[0] for beat in beats if beat[1] == chain]


@pytest.mark.parametrize("lanes, interval", [(2, 448), (1, 704)])
def test_counters(inverse, lanes, interval):
    block = block_with((dm.ENABLE, 0x01), lanes=lanes)
    block.beats(capture(inverse, 20))
    assert read(block, dm.UPDATE_CYCLES)[0] == interval
    assert read(block, dm.PASS_COUNT)[0] == 1
    assert block.passes[-1].init and block.passes[-1].chains == [0]
    block.beats(capture(inverse, 21))
    assert read(block, dm.PASS_COUNT)[0] == 2
    assert not block.passes[-1].init


def test_all_chains_disabled(inverse):
    block = block_with((dm.ENABLE, 0x00), (dm.P0_EXP, 0x3D))
    block.beats(capture(inverse, 22))
    assert block.coefficient_beats == []
    assert block.passes[-1].init and block.passes[-1].chains == []
    assert not block.restart_pending
    assert read(block, dm.UPDATE_CYCLES)[0] == 0
    assert read(block, dm.PASS_COUNT)[0] == 1
    assert read(block, dm.EXPONENT + 6)[0] == (1 << 64) - 3
    block.beat(*dm.coefficient_read_beat(6, 4))
    assert block.responses[-1] == (0, 6, 1, 1)


def test_chain_enabled_after_restart(inverse):
    """Mask 0x01, pass, mask 0x03: chain 1 starts from init (review R3)."""
    block = block_with((dm.ENABLE, 0x01))
    block.beats(capture(inverse, 23))
    initial = arith.init_state(block.config())
    assert block.state(1).same_as(initial)
    block.beat(*dm.write_beat(dm.ENABLE, 0x03))
    block.beats(capture(inverse, 24))
    assert not block.passes[-1].init

    fresh = block_with((dm.ENABLE, 0x02))
    fresh.beats(capture(inverse, 24))
    assert block.state(1).same_as(fresh.state(1))
    assert block.coefficient_beats[-TERMS:] == fresh.coefficient_beats

    alone = block_with((dm.ENABLE, 0x01))
    alone.beats(capture(inverse, 23) + capture(inverse, 24))
    assert block.state(0).same_as(alone.state(0))


def test_restart_runs_init_at_next_pass(inverse):
    block = block_with((dm.ENABLE, 0x10))
    block.beats(capture(inverse, 25))
    block.beat(*dm.restart_beat())
    assert block.restart_pending
    block.beats(capture(inverse, 26))
    assert block.passes[-1].init
    assert block.coefficient_beats[-TERMS:] == \
        reference_readout(inverse, [26], (dm.ENABLE, 0x10))


def test_regressor_uses_neighbours_and_group_ends(inverse):
    x, y = pa.capture_set(27, inverse, SHIFTS)
    block = block_with((dm.ENABLE, 0x00))
    block.beats(dm.capture_beats(x, y))
    y_chains = [[tuple(sample) for sample in chain.tolist()] for chain in y]
    for chain in (0, 4, 7):
        u_i, u_q = block.regressors(chain, arith.Config(s1=1, s3=2, s5=4))
        expected = arith.chain_regressors(y_chains, chain, 1, 2, 4)
        for n in (0, 1, 2, 3, 200, 255):
            assert list(zip(u_i[n].tolist(), u_q[n].tolist())) == expected[n]


# ----------------------------------------------------------------------
# Indefinite and exponent status
# ----------------------------------------------------------------------


def test_indefinite_sets_status(inverse):
    block = block_with((dm.ENABLE, 0x04))
    block.beats(capture(inverse, 28))
    state = block.state(2)
    state.m_i = -state.m_i
    block.beats(capture(inverse, 29))
    assert block.status == dm.INDEFINITE
    assert block.passes[-1].indefinite == 1


def indefinite_pass(inverse, enable, chain, seeds=(28, 29)):
    """Two passes, the second with chain's P made negative definite."""
    block = block_with((dm.ENABLE, enable))
    block.beats(capture(inverse, seeds[0]))
    state = block.state(chain)
    state.m_i = -state.m_i
    block.beats(capture(inverse, seeds[1]))
    return block


@pytest.mark.parametrize("chain", [0, 3, 7])
def test_indefinite_sets_chain_bit(inverse, chain):
    enable = (1 << chain) | 0x24
    block = indefinite_pass(inverse, enable, chain)
    record = block.passes[-1]
    assert record.branches == [(record.chains.index(chain) * SAMPLES, chain, 0)]
    assert record.indefinite_chains == 1 << chain
    assert read(block, dm.INDEFINITE_CHAINS) == (1 << chain, 0, 1, 1)
    assert block.status == dm.INDEFINITE


def test_indefinite_chains_are_sticky(inverse):
    block = indefinite_pass(inverse, 0x0C, 3)
    block.beats(capture(inverse, 32))
    assert block.passes[-1].indefinite == 0
    assert read(block, dm.INDEFINITE_CHAINS)[0] == 0x08

    block.beat(*dm.write_beat(dm.STATUS, dm.STATUS_BITS))
    block.beat(*dm.write_beat(dm.INDEFINITE_CHAINS, 0))
    block.beat(*dm.write_beat(dm.INDEFINITE_CHAINS, 0xFFFFFFF7))
    assert read(block, dm.INDEFINITE_CHAINS)[0] == 0x08
    block.beat(*dm.write_beat(dm.INDEFINITE_CHAINS, 0x08))
    assert read(block, dm.INDEFINITE_CHAINS)[0] == 0
    assert block.status == 0


def test_indefinite_chains_is_not_a_bad_command():
    block = dm.Block()
    assert read(block, dm.INDEFINITE_CHAINS) == (0, 0, 1, 1)
    block.beat(*dm.write_beat(dm.INDEFINITE_CHAINS, 0xFF))
    assert block.status == 0
    block.beat(*dm.write_beat(dm.INDEFINITE_CHAINS - 1, 1))
    assert block.status == dm.BAD_COMMAND


def test_revision_is_read_only():
    block = dm.Block()
    assert read(block, dm.REVISION) == (0x010A, 0, 1, 1)
    assert block.status == 0

    block.beat(*dm.write_beat(dm.REVISION, 0xFFFFFFFF))
    assert block.status == dm.BAD_COMMAND
    assert read(block, dm.REVISION) == (0x010A, 0, 1, 1)
    assert block.status == dm.BAD_COMMAND

    for address in (dm.REVISION - 1, dm.REVISION + 1):
        block.beat(*dm.write_beat(dm.STATUS, dm.BAD_COMMAND))
        assert read(block, address) == (0, 0, 1, 1)
        assert block.status == dm.BAD_COMMAND


def negative_chain_5(inverse):
    """Chains 4 and 5, with chain 5 taking the branch at update 256."""
    block = block_with((dm.ENABLE, 0x30))
    block.beats(capture(inverse, 28))
    state = block.state(5)
    state.m_i = -state.m_i
    return block


@pytest.mark.parametrize("address, bit", [(dm.INDEFINITE_CHAINS, 0x20), (dm.STATUS, dm.INDEFINITE)])
@pytest.mark.parametrize("after_event", [False, True])
def test_clear_in_the_cycle_of_a_set(inverse, address, bit, after_event):
    block = negative_chain_5(inverse)
    block.during_pass(SAMPLES, dm.write_beat(address, bit), after_event)
    block.beats(capture(inverse, 29))
    assert block.passes[-1].branches == [(SAMPLES, 5, 0)]
    assert read(block, address)[0] & bit == (0 if after_event else bit)


def test_read_in_the_cycle_of_a_set(inverse):
    block = negative_chain_5(inverse)
    block.during_pass(SAMPLES, dm.read_beat(dm.INDEFINITE_CHAINS))
    block.during_pass(SAMPLES, dm.read_beat(dm.INDEFINITE_CHAINS), after_event=True)
    block.during_pass(SAMPLES + 1, dm.write_beat(dm.INDEFINITE_CHAINS, 0x20))
    block.beats(capture(inverse, 29))
    assert [response[0] for response in block.responses] == [0x00, 0x20]
    assert block.indefinite_chains == 0
    assert block.status == dm.INDEFINITE


def test_timed_beat_outside_the_pass(inverse):
    block = block_with((dm.ENABLE, 0x01))
    block.during_pass(SAMPLES, dm.read_beat(dm.STATUS))
    with pytest.raises(ValueError):
        block.beats(capture(inverse, 28))
    with pytest.raises(ValueError):
        block.during_pass(0, capture(inverse, 28)[0])


def test_reset_clears_indefinite_chains(inverse):
    block = indefinite_pass(inverse, 0x81, 7)
    assert block.indefinite_chains == 0x80
    block.reset()
    assert read(block, dm.INDEFINITE_CHAINS)[0] == 0
    assert block.status == 0


def test_restart_keeps_indefinite_chains(inverse):
    block = indefinite_pass(inverse, 0x81, 0)
    block.beat(*dm.restart_beat())
    block.beat(*dm.write_beat(dm.ENABLE, 0x00))
    block.beats(capture(inverse, 32))
    assert block.passes[-1].init
    assert read(block, dm.INDEFINITE_CHAINS)[0] == 0x01

    block.beat(*dm.restart_beat())
    block.beat(*dm.write_beat(dm.ENABLE, 0x80))
    block.beats(capture(inverse, 33))
    assert block.passes[-1].init and block.passes[-1].indefinite == 0
    assert read(block, dm.INDEFINITE_CHAINS)[0] == 0x01


def test_exponent_saturation_sets_status(inverse):
    block = block_with((dm.ENABLE, 0x08), (dm.LAMBDA, 0x400001), (dm.INV_LAMBDA, 0xFFFFFC))
    x, y = pa.capture_set(30, inverse, SHIFTS)
    y[2:5] = 0
    block.beats(dm.capture_beats(x, y))
    assert block.status & dm.EXP_SAT
    assert read(block, dm.EXPONENT + 3)[0] == 31


# ----------------------------------------------------------------------
# Readout conjugation and convergence
# ----------------------------------------------------------------------


def test_readout_is_conjugate(inverse):
    """x = j y: term 0 reads out near +j, and the actuator's sum gives x."""
    rng = np.random.default_rng(31)
    y = pa.feedback(rng, 0.5)
    x = np.stack([-y[..., 1], y[..., 0]], axis=-1)
    block = block_with()
    block.beats(dm.capture_beats(x, y))
    coefficients = estimates(block.coefficient_beats)

    for chain in range(CHAINS):
        readout = coefficients[chain]
        assert abs(readout[0] - 1j) < 1e-3
        assert np.abs(readout[1:]).max() < 1e-3
        u_i, u_q = block.regressors(chain)
        actuator = ((u_i + 1j * u_q) * readout).sum(axis=1)
        target = x[chain, :, 0] + 1j * x[chain, :, 1]
        assert np.abs(actuator - target).max() < 0.002 * np.abs(target).max()
        assert np.abs(((u_i + 1j * u_q) * readout.conj()).sum(axis=1) - target).max() > 1000


def test_convergence_with_crosstalk(inverse):
    """Normalized coefficient error falls pass over pass, without restart."""
    lambda_q23, inv_lambda = arith.lambda_registers(0.999)
    block = block_with((dm.LAMBDA, lambda_q23), (dm.INV_LAMBDA, inv_lambda))
    errors = []
    for index in range(4):
        block.beats(capture(inverse, 40 + index))
        coefficients = estimates(block.coefficient_beats[-CHAINS * TERMS:])
        errors.append(np.mean([pa.coefficient_error(coefficients[chain], inverse[chain])
                               for chain in range(CHAINS)]))
        assert not any(block.passes[-1].saturations.values())
    assert block.status == 0
    assert all(later < earlier for earlier, later in zip(errors, errors[1:])), errors
    assert errors[0] < 0.02
    assert errors[-1] < 0.003
