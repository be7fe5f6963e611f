#!/usr/bin/env python3
"""Lock time of the model's sync search on clean streams, in packets."""
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import receiver  # noqa: E402
import transmitter  # noqa: E402

PACKET_BITS = receiver.PACKET_BITS


def lock_packets(bits, start):
    search = receiver.sync_search(bits[start:], 3, 4)
    if not search.streams:
        raise RuntimeError(f"no lock from bit {start}")
    return search.streams[0].lock_bit / PACKET_BITS


def main():
    random_starts = []
    after_sync = []
    for seed in range(100):
        sent = transmitter.transmit(40, 0, 0, seed=900 + seed)
        bits = np.unpackbits(sent.interleaved).astype(np.int64)
        draw = np.random.default_rng(seed)
        for _ in range(10):
            random_starts.append(lock_packets(bits, int(draw.integers(PACKET_BITS, 3 * PACKET_BITS))))
        after_sync.append(lock_packets(bits, PACKET_BITS + 8 + seed % 8))

    for name, values in (("random start", random_starts), ("start just after a sync byte", after_sync)):
        values = np.array(values)
        print(f"{name}: {len(values)} starts, mean {values.mean():.1f} packets, "
              f"over 15 in {100 * (values > 15).mean():.1f} %, worst {values.max():.1f}")


if __name__ == "__main__":
    main()
