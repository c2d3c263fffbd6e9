# ----------------------------------------------------------------------
# dpd_model.py
# Transaction-level model of the DPD estimator
# ----------------------------------------------------------------------

from dataclasses import dataclass, field

import numpy as np

from . import dpd_arith as arith
from .dpd_arith import CHAINS, SAMPLES, TERMS

# ----------------------------------------------------------------------
# Commands and registers
# ----------------------------------------------------------------------

OPCODE_WRITE            = 1
OPCODE_READ             = 2
OPCODE_READ_COEFFICIENT = 3
OPCODE_RESTART          = 4

LAMBDA            = 0x00
INV_LAMBDA        = 0x01
P0_MANT           = 0x02
P0_EXP            = 0x03
SHIFTS            = 0x04
ENABLE            = 0x05
STATUS            = 0x08
UPDATE_CYCLES     = 0x09
PASS_COUNT        = 0x0A
INDEFINITE_CHAINS = 0x0B
EXPONENT          = 0x10
REVISION          = 0x1F

# REVISION by build variant, major in bits 15:8 and minor in bits 7:0:
# release 1.10, its wide-bank derivative, release 1.11, and the latter's
# 1 GHz grade with the engine clock gate, release 1.12
RELEASES = {
    "default": 0x010A,
    "wide":    0x010B,
    "1000":    0x010C,
}

# address: (name, writable mask, reset value)
CONFIG_REGISTERS = {
    LAMBDA:     ("LAMBDA",     0xFFFFFF, 0x7D70A4),
    INV_LAMBDA: ("INV_LAMBDA", 0xFFFFFF, 0x829CBC),
    P0_MANT:    ("P0_MANT",    0x7FFFFF, 0x200000),
    P0_EXP:     ("P0_EXP",     0x3F,     0x08),
    SHIFTS:     ("SHIFTS",     0x777,    0x000),
    ENABLE:     ("ENABLE",     0xFF,     0xFF),
}

SHORT_PACKET = 1 << 0
LONG_PACKET  = 1 << 1
MIXED_PACKET = 1 << 2
BAD_COMMAND  = 1 << 3
EXP_SAT      = 1 << 4
INDEFINITE   = 1 << 5

STATUS_BITS = 0x3F
CHAIN_BITS  = 0xFF

CAPTURE_BEATS     = 4 * SAMPLES
COEFFICIENT_WORDS = CHAINS * TERMS
UPDATE_INTERVAL   = {1: 704, 2: 448}
WORD_MASK_64      = (1 << 64) - 1

# ----------------------------------------------------------------------
# Beat formats
# ----------------------------------------------------------------------


def capture_word(x_even, y_even, x_odd, y_odd):
    """Capture word of one sample of chains 2p and 2p+1."""
    fields = (x_even[0], x_even[1], y_even[0], y_even[1],
              x_odd[0], x_odd[1], y_odd[0], y_odd[1])
    word = 0
    for position, value in enumerate(fields):
        word |= arith.to_unsigned(int(value), 16) << (16 * position)
    return word


def split_capture_word(word):
    """(x, y) of chain 2p and of chain 2p+1 from one capture word."""
    parts = [arith.to_signed(word >> (16 * position), 16) for position in range(8)]
    return ((parts[0], parts[1]), (parts[2], parts[3])), \
           ((parts[4], parts[5]), (parts[6], parts[7]))


def capture_beats(x, y):
    """The 1,024 beats (tdata, tuser, tlast) of one capture set.

    x[ch][n] and y[ch][n] are (I, Q) pairs of the eight chains.
    """
    beats = []
    for n in range(SAMPLES):
        for pair in range(4):
            even, odd = 2 * pair, 2 * pair + 1
            word = capture_word(x[even][n], y[even][n], x[odd][n], y[odd][n])
            last = 1 if len(beats) == CAPTURE_BEATS - 1 else 0
            beats.append((word, 0, last))
    return beats


def command_word(opcode, address=0, data=0):
    return ((opcode & 0xFF) << 120) | ((address & 0xFF) << 112) | (data & 0xFFFFFFFF)


def write_beat(address, data):
    return (command_word(OPCODE_WRITE, address, data), 1, 1)


def read_beat(address):
    return (command_word(OPCODE_READ, address), 1, 1)


def coefficient_read_beat(chain, index):
    return (command_word(OPCODE_READ_COEFFICIENT, TERMS * chain + index), 1, 1)


def restart_beat():
    return (command_word(OPCODE_RESTART), 1, 1)


def coefficient_word(w):
    """conj(w) as sent: W.I in bits 31:0, sat_24(-W.Q) in bits 63:32."""
    real = arith.to_unsigned(int(w[0]), 32)
    imaginary = arith.to_unsigned(arith.sat(-int(w[1]), arith.COEFFICIENT_BITS), 32)
    return real | (imaginary << 32)


def split_coefficient_word(word):
    """(I, Q) of the sent coefficient conj(w), as signed integers."""
    return (arith.to_signed(word, 32), arith.to_signed(word >> 32, 32))


# ----------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------


@dataclass
class PassRecord:
    """What one pass did, for the testbench's timing and status checks."""
    chains:            list
    init:              bool
    update_cycles:     int
    indefinite:        int = 0
    indefinite_chains: int = 0
    exp_sat:           int = 0
    saturations:       dict = field(default_factory=dict)
    branches:          list = field(default_factory=list)


class Block:
    """The estimator at the level of beats, registers and passes."""

    # A pass runs at once when its capture set completes. The hardware
    # accepts configuration beats during a pass, so a read sent before the
    # readout has ended sees here the values after the pass. Vectors should
    # compare such reads only where the interface leaves no choice.

    def __init__(self, lanes=2, variant="default"):
        if lanes not in UPDATE_INTERVAL:
            raise ValueError(f"LANES must be 1 or 2, not {lanes}")
        if variant not in RELEASES:
            raise ValueError(f"variant must be one of {', '.join(RELEASES)}, not {variant!r}")
        self.lanes = lanes
        self.variant = variant
        self.release = RELEASES[variant]
        self.coefficient_beats = []
        self.responses = []
        self.passes = []
        self.reset()

    # reset
    def reset(self):
        """rst_n asserted: the output lists are kept as a record."""
        self.shadow = {address: reset for address, (_, _, reset) in CONFIG_REGISTERS.items()}
        self.active = dict(self.shadow)
        self.status = 0
        self.indefinite_chains = 0
        self.timed = {}
        self.update_cycles = 0
        self.pass_count = 0
        self.restart_pending = True
        self.chains = [None] * CHAINS
        self.beat_index = 0
        self.dropping = False
        self.capture_x = np.zeros((CHAINS, SAMPLES, 2), dtype=np.int64)
        self.capture_y = np.zeros((CHAINS, SAMPLES, 2), dtype=np.int64)

    # west port
    def beat(self, tdata, tuser, tlast):
        """One beat accepted on the west port."""
        if not 0 <= tdata < 1 << 128:
            raise ValueError("tdata outside 128 bits")
        if tuser:
            if self.beat_index > 0 or self.dropping:
                self.status |= MIXED_PACKET
            self._command(tdata)
            return

        if self.dropping:
            if tlast:
                self.dropping = False
            return

        index = self.beat_index
        sample, pair = divmod(index, 4)
        (x_even, y_even), (x_odd, y_odd) = split_capture_word(tdata)
        self.capture_x[2 * pair, sample] = x_even
        self.capture_y[2 * pair, sample] = y_even
        self.capture_x[2 * pair + 1, sample] = x_odd
        self.capture_y[2 * pair + 1, sample] = y_odd

        if index < CAPTURE_BEATS - 1:
            if tlast:
                self.status |= SHORT_PACKET
                self.beat_index = 0
            else:
                self.beat_index = index + 1
            return

        self.beat_index = 0
        if not tlast:
            self.status |= LONG_PACKET
            self.dropping = True
        self.run_pass()

    def beats(self, sequence):
        for tdata, tuser, tlast in sequence:
            self.beat(tdata, tuser, tlast)

    # configuration beats
    def _command(self, tdata):
        opcode = (tdata >> 120) & 0xFF
        address = (tdata >> 112) & 0xFF
        data = tdata & 0xFFFFFFFF
        if opcode == OPCODE_WRITE:
            self._write(address, data)
        elif opcode == OPCODE_READ:
            self._read(address)
        elif opcode == OPCODE_READ_COEFFICIENT:
            self._read_coefficient(address)
        elif opcode == OPCODE_RESTART:
            self.restart_pending = True
        else:
            self.status |= BAD_COMMAND

    def _write(self, address, data):
        if address in CONFIG_REGISTERS:
            self.shadow[address] = data & CONFIG_REGISTERS[address][1]
        elif address == STATUS:
            self.status &= ~data & STATUS_BITS
        elif address == INDEFINITE_CHAINS:
            self.indefinite_chains &= ~data & CHAIN_BITS
        else:
            self.status |= BAD_COMMAND

    def register_value(self, address):
        """The 64-bit read data of a register, or None where undefined."""
        if address in CONFIG_REGISTERS:
            return self.shadow[address]
        if address == STATUS:
            return self.status
        if address == UPDATE_CYCLES:
            return self.update_cycles
        if address == PASS_COUNT:
            return self.pass_count
        if address == INDEFINITE_CHAINS:
            return self.indefinite_chains
        if address == REVISION:
            return self.release
        if EXPONENT <= address < EXPONENT + CHAINS:
            state = self.chains[address - EXPONENT]
            if state is None:
                return None
            return state.exponent & WORD_MASK_64
        raise KeyError(address)

    def _read(self, address):
        try:
            value = self.register_value(address)
        except KeyError:
            self.status |= BAD_COMMAND
            value = 0
        self.responses.append((value, 0, 1, 1))

    def _read_coefficient(self, address):
        if address >= COEFFICIENT_WORDS:
            self.status |= BAD_COMMAND
            self.responses.append((0, 0, 1, 1))
            return
        chain, index = divmod(address, TERMS)
        state = self.chains[chain]
        value = None if state is None else coefficient_word(state.coefficient(index))
        self.responses.append((value, chain, 1, 1))

    # beats at a set edge
    def during_pass(self, update, beat, after_event=False):
        """Carry out a configuration beat in one update of the next pass.

        Updates are counted from 0 over the enabled chains in pass order.
        The beat acts at the clock edge of the update's branch event, where
        a clear meets the set and loses, or with after_event one cycle
        later, which is still before the update's exponent saturation. A
        read of an exponent or coefficient sees the end of the update.
        """
        if not beat[1]:
            raise ValueError("only a configuration beat can be timed within a pass")
        self.timed.setdefault(update, []).append((after_event, beat))

    # pass, init and readout
    def config(self):
        """The arithmetic settings of the active registers."""
        shifts = self.active[SHIFTS]
        return arith.Config(
            lambda_q23=self.active[LAMBDA],
            inv_lambda_q23=self.active[INV_LAMBDA],
            p0_mant=self.active[P0_MANT],
            p0_exp=arith.to_signed(self.active[P0_EXP], 6),
            s1=shifts & 7,
            s3=(shifts >> 4) & 7,
            s5=(shifts >> 8) & 7,
        )

    def enabled_chains(self):
        return [chain for chain in range(CHAINS) if (self.active[ENABLE] >> chain) & 1]

    def run_pass(self):
        """A pass on the held capture set, then its readout."""
        self.active = dict(self.shadow)
        cfg = self.config()

        init = self.restart_pending
        if init:
            self.chains = [arith.init_state(cfg) for _ in range(CHAINS)]
            self.restart_pending = False

        chains = self.enabled_chains()
        record = PassRecord(chains=chains, init=init,
                            update_cycles=UPDATE_INTERVAL[self.lanes] if chains else 0)
        totals = {}
        timed, self.timed = self.timed, {}
        position = 0
        for chain in chains:
            u_i, u_q = self.regressors(chain, cfg)
            state = self.chains[chain]
            targets = self.capture_x[chain].tolist()
            for n in range(SAMPLES):
                result = arith.update(state, (u_i[n], u_q[n]), targets[n], cfg)
                beats = timed.pop(position, [])
                self._timed_beats(beats, after_event=False)
                if result.indefinite:
                    record.indefinite += 1
                    record.indefinite_chains |= 1 << chain
                    record.branches.append((position, chain, n))
                    self.status |= INDEFINITE
                    self.indefinite_chains |= 1 << chain
                self._timed_beats(beats, after_event=True)
                if result.exp_sat:
                    record.exp_sat += 1
                    self.status |= EXP_SAT
                for key, count in result.saturations.items():
                    totals[key] = totals.get(key, 0) + count
                position += 1
        record.saturations = totals
        if timed:
            raise ValueError(f"updates {sorted(timed)} are not in the pass")

        self.update_cycles = record.update_cycles
        self.pass_count = (self.pass_count + 1) & 0xFFFF
        self.passes.append(record)

        for chain in chains:
            state = self.chains[chain]
            for index in range(TERMS):
                last = 1 if index == TERMS - 1 else 0
                self.coefficient_beats.append(
                    (coefficient_word(state.coefficient(index)), chain, 0, last))

    def _timed_beats(self, beats, after_event):
        for after, beat in beats:
            if after == after_event:
                self.beat(*beat)

    def regressors(self, chain, cfg=None):
        """u(n) of one chain from the held capture set, as int64 arrays."""
        cfg = cfg or self.config()
        y = self.capture_y
        cross = np.zeros((SAMPLES, 2), dtype=np.int64)
        if chain > 0:
            cross += y[chain - 1]
        if chain < CHAINS - 1:
            cross += y[chain + 1]
        return arith.regressor_array(y[chain, :, 0], y[chain, :, 1],
                                     cross[:, 0], cross[:, 1],
                                     cfg.s1, cfg.s3, cfg.s5)

    # state for tests
    def state(self, chain):
        return self.chains[chain]
