#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lane_control_all_vectors.py : lane control trace with the pairing passes built
# ----------------------------------------------------------------------------
"""Writes the lane control bench's group trace with every pairing pass compared.

usage: lane_control_all_vectors.py --lanes N --detections D --out FILE

The trace is that of tests/unit/r2/lane_control_vectors.py. The lane control
expands the pairing passes (codes 0x20 to 0x25) through its pairing control, so
their sub-programs are compared too. They hold the groups with more than one
scalar register write, which the scalar write port reservations are made for.
"""

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "tests", "unit", "r2"))

import lane_control_vectors  # noqa: E402

PAIRING = {0x20, 0x21, 0x22, 0x23, 0x24, 0x25}

if __name__ == "__main__":
    lane_control_vectors.BUILT = set(lane_control_vectors.BUILT) | PAIRING
    lane_control_vectors.main()
