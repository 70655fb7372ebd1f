#!/usr/bin/env python3
"""Sequential reference model of the Fruiteater-RSI index.

Sketches are processed one at a time, wholly, in acceptance order, as the
Fruiteater-RSI Specification, section Sequential Semantics, defines.
"""

import argparse
import sys

NUM_BANKS = 8
NUM_BUCKETS = 256
NUM_WAYS = 4
NUM_FEATURES = 3
EPOCH_MOD = 256
AGE_LIMIT = 128
WEIGHT_MAX = 63

ADVANCE = 1 << 124
LOOKUP_ONLY = 1 << 125
FORCE_INSERT = 1 << 126


def feature_fields(feature):
    return feature & 0x7, (feature >> 3) & 0xFF, feature >> 11


def pack_row(valid, tag, base, epoch, weight):
    return (valid << 63) | (tag << 42) | (base << 14) | (epoch << 6) | weight


def unpack_row(row):
    return ((row >> 63) & 1, (row >> 42) & 0x1FFFFF, (row >> 14) & 0xFFFFFFF,
            (row >> 6) & 0xFF, row & 0x3F)


class RsiIndex:

    def __init__(self, vote_min=1):
        self.vote_min = vote_min
        self.clear()

    def clear(self):
        self.rows = [[[0] * NUM_WAYS for _ in range(NUM_BUCKETS)] for _ in range(NUM_BANKS)]
        self.epoch = 0
        self.written_at = [set() for _ in range(EPOCH_MOD)]

    def row(self, bank, bucket):
        return list(self.rows[bank][bucket])

    def age(self, epoch, reference):
        return (reference - epoch) % EPOCH_MOD

    def live(self, row, reference):
        valid, _, _, epoch, _ = unpack_row(row)
        return valid == 1 and self.age(epoch, reference) < AGE_LIMIT

    def advance(self):
        self.epoch = (self.epoch + 1) % EPOCH_MOD

        # A way that reaches age 128 is dropped here so that it never looks young again once the
        # epoch wraps. The scrubber and the epoch hold give the hardware the same behaviour.
        expired = (self.epoch - AGE_LIMIT) % EPOCH_MOD
        for bank, bucket, way in self.written_at[expired]:
            valid, _, _, epoch, _ = unpack_row(self.rows[bank][bucket][way])
            if valid and epoch == expired:
                self.rows[bank][bucket][way] = 0
        self.written_at[expired] = set()

    def write(self, bank, bucket, way, row):
        self.rows[bank][bucket][way] = row
        self.written_at[unpack_row(row)[3]].add((bank, bucket, way))

    def process(self, sketch):
        features = [(sketch >> (32 * i)) & 0xFFFFFFFF for i in range(NUM_FEATURES)]
        chunk = (sketch >> 96) & 0xFFFFFFF
        lookup_only = bool(sketch & LOOKUP_ONLY)
        force_insert = bool(sketch & FORCE_INSERT)

        if sketch & ADVANCE:
            self.advance()
        epoch = self.epoch

        voters = [i for i in range(NUM_FEATURES) if features[i] not in features[:i]]

        # candidates
        candidates = []
        for i in voters:
            bank, bucket, tag = feature_fields(features[i])
            for way, row in enumerate(self.rows[bank][bucket]):
                _, row_tag, base, row_epoch, weight = unpack_row(row)
                if self.live(row, epoch) and row_tag == tag:
                    candidates.append((i, way, base, row_epoch, weight))

        # votes and ranking
        votes = {}
        for base in {c[2] for c in candidates}:
            votes[base] = len({c[0] for c in candidates if c[2] == base})
        best = None
        if candidates:
            best = max(candidates, key=lambda c: (votes[c[2]], -self.age(c[3], epoch), c[4], -c[0], -c[1]))
        best_votes = votes[best[2]] if best else 0
        found = best is not None and best_votes >= max(self.vote_min, 1) and not force_insert
        inserted = not found and not lookup_only

        result = best[2] if found else 0
        result |= chunk << 28
        result |= best_votes << 56
        result |= int(found) << 58
        result |= int(inserted) << 59
        result |= (sketch >> 124) << 60

        if lookup_only:
            return result

        # bump the voting ways
        if found:
            for i in sorted({c[0] for c in candidates if c[2] == best[2]}):
                bank, bucket, tag = feature_fields(features[i])
                for way, row in enumerate(self.rows[bank][bucket]):
                    _, row_tag, base, row_epoch, weight = unpack_row(row)
                    if self.live(row, epoch) and row_tag == tag and base == best[2]:
                        self.write(bank, bucket, way, pack_row(1, tag, base, row_epoch, min(weight + 1, WEIGHT_MAX)))
                        break
            return result

        # insert every distinct feature
        for i in voters:
            bank, bucket, tag = feature_fields(features[i])
            way = self.victim(self.rows[bank][bucket], epoch)
            self.write(bank, bucket, way, pack_row(1, tag, chunk, epoch, 1))
        return result

    def victim(self, row, epoch):
        for way in range(NUM_WAYS):
            if not self.live(row[way], epoch):
                return way
        ways = [unpack_row(row[way]) for way in range(NUM_WAYS)]
        return max(range(NUM_WAYS), key=lambda w: (self.age(ways[w][3], epoch), -ways[w][4], -w))


def main():
    parser = argparse.ArgumentParser(description="Read sketch words (hex, one per line) and print result words.")
    parser.add_argument("input", nargs="?", default="-", help="sketch file, or - for standard input")
    parser.add_argument("--vote-min", type=int, default=1, choices=range(4), help="CONFIG.VOTE_MIN (default 1)")
    args = parser.parse_args()

    index = RsiIndex(args.vote_min)
    stream = sys.stdin if args.input == "-" else open(args.input)
    for line in stream:
        word = line.split("#")[0].strip()
        if not word:
            continue
        if word.lower() == "clear":
            index.clear()
            continue
        print(f"{index.process(int(word, 16) & ((1 << 128) - 1)):016x}")


if __name__ == "__main__":
    main()
