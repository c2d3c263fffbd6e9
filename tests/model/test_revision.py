# ----------------------------------------------------------------------
# test_revision.py
# REVISION of the block model by build variant
# ----------------------------------------------------------------------

import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path[:0] = [str(ROOT), str(ROOT / "tests" / "cases")]

import pa_crosstalk as pa
from model import dpd_model as dm

RELEASES = {"default": 0x010A, "wide": 0x010B, "1000": 0x010C}
CASES    = {"default": "revision", "wide": "revision_wide", "1000": "revision_1000"}


def read(block, address):
    block.beat(*dm.read_beat(address))
    return block.responses[-1]


def revision_field(line):
    """Read data of one expected response line of a case."""
    return int(line, 16) & 0xFFFF


# ----------------------------------------------------------------------
# Register
# ----------------------------------------------------------------------


def test_releases_of_the_variants():
    assert dm.RELEASES == RELEASES


@pytest.mark.parametrize("variant", sorted(RELEASES))
def test_revision_by_variant(variant):
    block = dm.Block(variant=variant)
    assert read(block, dm.REVISION) == (RELEASES[variant], 0, 1, 1)
    assert block.status == 0
    assert block.variant == variant


def test_default_variant_is_release_1_10():
    assert read(dm.Block(), dm.REVISION)[0] == 0x010A
    assert read(dm.Block(lanes=1), dm.REVISION)[0] == 0x010A


@pytest.mark.parametrize("variant", sorted(RELEASES))
def test_revision_is_read_only_and_kept_over_reset(variant):
    block = dm.Block(variant=variant)
    other = next(value for value in RELEASES.values() if value != RELEASES[variant])
    block.beat(*dm.write_beat(dm.REVISION, other))
    assert block.status == dm.BAD_COMMAND
    assert read(block, dm.REVISION)[0] == RELEASES[variant]
    assert block.status == dm.BAD_COMMAND

    block.reset()
    assert read(block, dm.REVISION)[0] == RELEASES[variant]
    assert block.status == 0


def test_unknown_variant_is_refused():
    with pytest.raises(ValueError):
        dm.Block(variant="narrow")


# ----------------------------------------------------------------------
# Everything else is the same
# ----------------------------------------------------------------------


def test_variants_differ_in_revision_alone():
    rng = np.random.default_rng(11)
    inverse = pa.coefficients(rng)
    x, y = pa.capture_set(12, inverse, (0, 2, 4))
    beats = dm.capture_beats(x, y)
    sequence = [dm.write_beat(dm.ENABLE, 0x08), dm.read_beat(dm.REVISION)] + beats[:300] \
        + [dm.read_beat(dm.REVISION), dm.read_beat(dm.STATUS)] + beats[300:] \
        + [dm.read_beat(dm.REVISION - 1), dm.read_beat(dm.REVISION), dm.read_beat(dm.STATUS),
           dm.coefficient_read_beat(3, 5)]

    blocks = {variant: dm.Block(variant=variant) for variant in RELEASES}
    for block in blocks.values():
        block.beats(sequence)
    default = blocks.pop("default")
    assert len(default.coefficient_beats) == 16
    assert len(default.responses) == 7

    for variant, block in blocks.items():
        assert default.coefficient_beats == block.coefficient_beats
        assert default.status == block.status
        assert len(block.responses) == 7
        changed = [index for index, (first, second) in enumerate(zip(default.responses, block.responses))
                   if first != second]
        assert changed == [0, 1, 4]
        for index in changed:
            assert default.responses[index] == (0x010A, 0, 1, 1)
            assert block.responses[index] == (RELEASES[variant], 0, 1, 1)


# ----------------------------------------------------------------------
# Generated cases
# ----------------------------------------------------------------------


@pytest.mark.parametrize("variant", sorted(set(RELEASES) - {"default"}))
def test_revision_cases_differ_in_revision_alone(variant):
    folders = {name: ROOT / "tests" / "cases" / CASES[name] for name in ("default", variant)}
    for name in ("stimulus.hex", "coefficients.hex"):
        assert (folders["default"] / name).read_text() == (folders[variant] / name).read_text()

    default, other = ((folders[name] / "responses.hex").read_text().splitlines()
                      for name in ("default", variant))
    assert len(default) == len(other)
    changed = [(first, second) for first, second in zip(default, other) if first != second]
    assert changed
    for first, second in changed:
        assert revision_field(first) == RELEASES["default"]
        assert revision_field(second) == RELEASES[variant]
        assert int(first, 16) ^ int(second, 16) == RELEASES["default"] ^ RELEASES[variant]
