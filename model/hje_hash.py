# Probe engine hash

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))

from hash_matrix import MATRIX, hash_key  # noqa: E402

BUCKET_BITS = 10
TAG_BITS = 20


def hash_value(key):
    value = 0
    for index, mask in enumerate(MATRIX):
        value |= ((key & mask).bit_count() & 1) << index
    return value


def bucket_and_tag(key):
    value = hash_value(key)
    return value & ((1 << BUCKET_BITS) - 1), value >> BUCKET_BITS


def self_check(keys):
    for key in keys:
        if hash_value(key) != hash_key(key):
            raise AssertionError("hash of %016x differs from the matrix script" % key)
