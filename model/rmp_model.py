#!/usr/bin/env python3
"""rmp port reference model"""

import argparse
import sys
from dataclasses import dataclass

ADDRESS_BITS = 48
ADDRESS_MASK = (1 << ADDRESS_BITS) - 1
LANES = 8
MAX_ELEMENTS = 256
CONTEXTS = 2
NODES = 16


@dataclass(frozen=True)
class Descriptor:
    base: int
    stride: int = 1
    indexed: bool = False
    count: int = MAX_ELEMENTS
    mask: int = (1 << MAX_ELEMENTS) - 1
    id: int = 0


@dataclass(frozen=True)
class Request:
    element: int
    lane: int
    address: int
    node: int
    tag: int


@dataclass(frozen=True)
class DrainBeat:
    id: int
    last: bool
    enable: int
    addresses: tuple


@dataclass
class Vector:
    descriptor: Descriptor
    context: int
    requests: list
    beats: list
    misaligned: bool


def element_count(count):
    return min(count, MAX_ELEMENTS)


def group_count(count):
    return max(1, (element_count(count) + LANES - 1) // LANES)


def enabled(descriptor, element):
    return element < element_count(descriptor.count) and (descriptor.mask >> element) & 1 == 1


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def node_of(address, respin=False):
    node = (address >> 3) & 0xF
    if respin:
        node ^= (address >> 11) & 0x3
    return node


def tag_of(context, element):
    return (context << 8) | element


def pack_index_beat(indices):
    if len(indices) != LANES:
        raise ValueError("an index beat holds exactly 8 indices")
    beat = 0
    for k, index in enumerate(indices):
        beat |= (index & 0xFFFFFFFF) << (32 * k)
    return beat


def unpack_index_beat(beat):
    if isinstance(beat, (list, tuple)):
        return [sign_extend(index, 32) for index in beat]
    return [sign_extend(beat >> (32 * k), 32) for k in range(LANES)]


def raw_address(descriptor, element, index=None):
    if descriptor.indexed:
        offset = index
    else:
        offset = 8 * element * sign_extend(descriptor.stride, 32)
    return (descriptor.base + offset) & ADDRESS_MASK


def expand(descriptors, index_beats=(), contexts=CONTEXTS, respin=False):
    """Return one Vector per descriptor, in drain order, as seen after a clk reset."""
    beats_left = list(index_beats)
    vectors = []

    for number, descriptor in enumerate(descriptors):
        context = number % contexts
        groups = group_count(descriptor.count)
        requests = []
        beats = []
        misaligned = False

        for group in range(groups):
            indices = [None] * LANES
            if descriptor.indexed:
                if not beats_left:
                    raise ValueError(f"vector {number} waits for index beat {group}")
                indices = unpack_index_beat(beats_left.pop(0))

            # form the addresses of the enabled elements
            enable = 0
            addresses = [0] * LANES
            for lane in range(LANES):
                element = LANES * group + lane
                if not enabled(descriptor, element):
                    continue
                address = raw_address(descriptor, element, indices[lane])
                if address & 0x7:
                    misaligned = True
                address &= ~0x7 & ADDRESS_MASK
                enable |= 1 << lane
                addresses[lane] = address
                requests.append(Request(element, lane, address, node_of(address, respin),
                                        tag_of(context, element)))

            beats.append(DrainBeat(descriptor.id & 0xFF, group == groups - 1, enable,
                                   tuple(addresses)))

        vectors.append(Vector(descriptor, context, requests, beats, misaligned))

    if beats_left:
        print(f"rmp_model: {len(beats_left)} index beats left over", file=sys.stderr)
    return vectors


# Self-check

def _check(results, name, condition):
    results.append(condition)
    print(f"{'PASS' if condition else 'FAIL'} {name}")


def self_check():
    results = []

    # unit stride
    vector = expand([Descriptor(base=0x1000, count=16, id=7)])[0]
    _check(results, "unit stride addresses",
           [r.address for r in vector.requests] == [0x1000 + 8 * e for e in range(16)])
    _check(results, "unit stride nodes", [r.node for r in vector.requests] == list(range(16)))
    _check(results, "two beats, last on the second",
           [(b.id, b.last, b.enable) for b in vector.beats] == [(7, False, 0xFF), (7, True, 0xFF)])

    # negative stride wraps at 48 bits
    vector = expand([Descriptor(base=0x8, stride=-1, count=3)])[0]
    _check(results, "negative stride wraps",
           [r.address for r in vector.requests] == [0x8, 0x0, ADDRESS_MASK & ~0x7])

    # count and mask
    vector = expand([Descriptor(base=0, count=9, mask=(1 << 256) - 1 - 0x2)])[0]
    _check(results, "count 9 gives two groups", len(vector.beats) == 2)
    _check(results, "masked element not requested",
           [r.element for r in vector.requests] == [0, 2, 3, 4, 5, 6, 7, 8])
    _check(results, "beat enables", [b.enable for b in vector.beats] == [0xFD, 0x01])
    vector = expand([Descriptor(base=0, count=0)])[0]
    _check(results, "count 0 gives one empty group",
           len(vector.beats) == 1 and vector.beats[0].enable == 0 and not vector.requests)

    # indexed, misaligned index, tags
    beat = pack_index_beat([0, -8, 16, 0x13, 0, 0, 0, 0])
    vectors = expand([Descriptor(base=0x100, count=4), Descriptor(base=0x100, indexed=True, count=4)],
                     [beat], contexts=1)
    vector = vectors[1]
    _check(results, "indexed addresses",
           [r.address for r in vector.requests] == [0x100, 0xF8, 0x110, 0x110])
    _check(results, "misaligned index flagged", vector.misaligned and not vectors[0].misaligned)
    _check(results, "tag holds the context", vector.requests[3].tag == (0 << 8) | 3)
    _check(results, "contexts taken in turn",
           [v.context for v in expand([Descriptor(base=0, count=1)] * 6, contexts=4)]
           == [0, 1, 2, 3, 0, 1])

    # respin hash folds address bits 12 and 11
    _check(results, "base hash", node_of(0x1808) == 1)
    _check(results, "respin hash", node_of(0x1808, respin=True) == 1 ^ 3)

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description="rmp port reference model")
    parser.add_argument("--self-check", action="store_true", help="run the built-in checks")
    arguments = parser.parse_args()
    if arguments.self_check:
        return 0 if self_check() else 1
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
