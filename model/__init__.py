# ----------------------------------------------------------------------
# __init__.py
# Bit-exact reference model of the DPD estimator
# ----------------------------------------------------------------------

from . import dpd_arith, dpd_model
from .dpd_model import Block

__all__ = ["Block", "dpd_arith", "dpd_model"]
