# ----------------------------------------------------------------------
# router_log.py
# Lines of the router's global-route log that the project's checks read
# ----------------------------------------------------------------------

"""Patterns of laypnr's own global-route messages (LPN-0155, GRT-9010).

scripts/grt_overflow_check.py takes them from here, so that a change of
router changes this file alone.
"""

import re

# Total of the edges over their adjusted capacity, after each global route
SUMMARY = re.compile(r"\b(\d+) gcell edges exceed the adjusted capacity by (\d+) tracks")

# The layer adjustments that the router took
ADJUSTMENTS = re.compile(r"Adjustments of layers:\s*(.*?)\.?\s*$")

# A route that stored no congestion markers, whose report repeats those
# of an earlier route (GRT-1279)
NO_MARKERS = re.compile(r"stored no congestion markers\. The (\d+) markers .* are from an earlier global route")

# The router's note of each file that it writes; it writes a congestion
# report only for a route that stored markers
WROTE = re.compile(r"^wrote (\S+) sha256=")
