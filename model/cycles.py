#!/usr/bin/env python3
import math
import sys

ENTRIES = 16
KERNELS = 32
LIMIT_AT_FOUR = 16000

# ingest round: 64 loads, 2 x 80 butterflies, 32 combines
INGEST_ROUND = 64 + 160 + 32

# load-to-read 5, butterfly-to-read 6 and combine 5 cycles are not hidden inside an ingest round
INGEST_LATENCY = 5 + 6 + 5

# first replay loads before the first butterfly, and the last kernel's write-back and drain read
REPLAY_FILL = 32 + 5
REPLAY_DRAIN = 6 + 2


def replay_round(units):
    return max(88, 16 * units)


def plan_segment(units):
    ingest = math.ceil(ENTRIES / units) * INGEST_ROUND
    replay = ENTRIES * math.ceil(KERNELS / units) * replay_round(units)
    return ingest + replay


def estimated_segment(units):
    ingest = math.ceil(ENTRIES / units) * (INGEST_ROUND + INGEST_LATENCY)
    replay = ENTRIES * math.ceil(KERNELS / units) * replay_round(units)
    return ingest + REPLAY_FILL + replay + REPLAY_DRAIN + 16 * units


def main():
    print(f"{'units':>5s} {'ingest':>7s} {'replay':>7s} {'round':>5s} {'plan':>7s} {'estimate':>8s} {'at 4':>7s} {'margin':>6s}")
    for units in range(2, 7):
        estimate = estimated_segment(units)
        scaled = estimate * units / 4
        margin = 100 * (1 - scaled / LIMIT_AT_FOUR)
        print(
            f"{units:5d} {math.ceil(ENTRIES / units):7d} {ENTRIES * math.ceil(KERNELS / units):7d} "
            f"{replay_round(units):5d} {plan_segment(units):7d} {estimate:8d} {scaled:7.0f} {margin:5.1f}%"
        )
    return 0


if __name__ == "__main__":
    sys.exit(main())
