#!/usr/bin/env python3
import os
import subprocess
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rsi_model import RsiIndex, pack_row, unpack_row


def feature(bank, bucket, tag):
    return (tag << 11) | (bucket << 3) | bank


def sketch(features, chunk, advance=0, lookup_only=0, force_insert=0, user=0):
    word = 0
    for i, f in enumerate(features):
        word |= f << (32 * i)
    word |= chunk << 96
    word |= advance << 124
    word |= lookup_only << 125
    word |= force_insert << 126
    word |= user << 127
    return word


def result(base=0, chunk=0, votes=0, found=0, inserted=0, stream=0):
    return base | (chunk << 28) | (votes << 56) | (found << 58) | (inserted << 59) | (stream << 60)


def weight_of(index, bank, bucket, way):
    return unpack_row(index.rows[bank][bucket][way])[4]


A = feature(0, 1, 0x100)
B = feature(1, 2, 0x200)
C = feature(2, 3, 0x300)
D = feature(3, 4, 0x400)
ELSEWHERE = feature(7, 255, 0x1FFFFF)


class InsertAndHit(unittest.TestCase):

    def test_insert_then_hit(self):
        index = RsiIndex()
        self.assertEqual(index.process(sketch([A, B, C], 0x1234)), result(chunk=0x1234, inserted=1))
        self.assertEqual(index.rows[0][1][0], pack_row(1, 0x100, 0x1234, 0, 1))
        self.assertEqual(index.rows[1][2][0], pack_row(1, 0x200, 0x1234, 0, 1))

        self.assertEqual(index.process(sketch([A, B, C], 0x55)), result(0x1234, 0x55, votes=3, found=1))
        for bank, bucket in ((0, 1), (1, 2), (2, 3)):
            self.assertEqual(weight_of(index, bank, bucket, 0), 2)
            self.assertEqual(index.rows[bank][bucket][1], 0)

    def test_partial_hit_bumps_only_voters(self):
        index = RsiIndex()
        index.process(sketch([A, B, C], 0x10))
        self.assertEqual(index.process(sketch([A, D, ELSEWHERE], 0x11)), result(0x10, 0x11, votes=1, found=1))
        self.assertEqual(weight_of(index, 0, 1, 0), 2)
        self.assertEqual(weight_of(index, 1, 2, 0), 1)
        self.assertEqual(index.rows[3][4][0], 0)

    def test_stream_bits_carried(self):
        index = RsiIndex()
        self.assertEqual(index.process(sketch([A, B, C], 7, user=1)), result(chunk=7, inserted=1, stream=0x8))
        self.assertEqual(index.process(sketch([A, B, C], 8, advance=1, user=1)),
                         result(7, 8, votes=3, found=1, stream=0x9))


class VotesAndTies(unittest.TestCase):

    def setUp(self):
        self.index = RsiIndex()
        self.index.epoch = 10

    def test_votes_before_age(self):
        self.index.write(0, 0, 0, pack_row(1, 0x10, 0xA, 3, 1))
        self.index.write(1, 0, 0, pack_row(1, 0x11, 0xA, 2, 1))
        self.index.write(2, 0, 0, pack_row(1, 0x12, 0xB, 10, 60))
        features = [feature(0, 0, 0x10), feature(1, 0, 0x11), feature(2, 0, 0x12)]
        self.assertEqual(self.index.process(sketch(features, 0x99)), result(0xA, 0x99, votes=2, found=1))
        self.assertEqual(weight_of(self.index, 0, 0, 0), 2)
        self.assertEqual(weight_of(self.index, 1, 0, 0), 2)
        self.assertEqual(weight_of(self.index, 2, 0, 0), 60)

    def test_newer_before_weight(self):
        self.index.write(0, 0, 0, pack_row(1, 0x10, 0xA, 8, 40))
        self.index.write(1, 0, 0, pack_row(1, 0x11, 0xB, 9, 1))
        features = [feature(0, 0, 0x10), feature(1, 0, 0x11), ELSEWHERE]
        self.assertEqual(self.index.process(sketch(features, 1)), result(0xB, 1, votes=1, found=1))

    def test_weight_before_feature_order(self):
        self.index.write(0, 0, 0, pack_row(1, 0x10, 0xA, 9, 5))
        self.index.write(1, 0, 0, pack_row(1, 0x11, 0xB, 9, 7))
        features = [feature(0, 0, 0x10), feature(1, 0, 0x11), ELSEWHERE]
        self.assertEqual(self.index.process(sketch(features, 1)), result(0xB, 1, votes=1, found=1))

    def test_lower_feature_then_lower_way(self):
        self.index.write(0, 0, 3, pack_row(1, 0x10, 0xA, 9, 5))
        self.index.write(1, 0, 0, pack_row(1, 0x11, 0xB, 9, 5))
        features = [feature(0, 0, 0x10), feature(1, 0, 0x11), ELSEWHERE]
        self.assertEqual(self.index.process(sketch(features, 1)), result(0xA, 1, votes=1, found=1))

        self.index.write(2, 5, 1, pack_row(1, 0x12, 0xC, 9, 5))
        self.index.write(2, 5, 3, pack_row(1, 0x12, 0xD, 9, 5))
        self.assertEqual(self.index.process(sketch([feature(2, 5, 0x12)] * 3, 2)), result(0xC, 2, votes=1, found=1))
        self.assertEqual(weight_of(self.index, 2, 5, 1), 6)
        self.assertEqual(weight_of(self.index, 2, 5, 3), 5)

    def test_vote_min(self):
        self.index.write(0, 0, 0, pack_row(1, 0x10, 0xA, 10, 1))
        features = [feature(0, 0, 0x10), ELSEWHERE, D]
        self.index.vote_min = 2
        self.assertEqual(self.index.process(sketch(features, 0x20, lookup_only=1)), result(chunk=0x20, votes=1, stream=0x2))
        self.index.vote_min = 0
        self.assertEqual(self.index.process(sketch(features, 0x21, lookup_only=1)), result(0xA, 0x21, votes=1, found=1, stream=0x2))
        self.index.vote_min = 2
        self.assertEqual(self.index.process(sketch(features, 0x22)), result(chunk=0x22, votes=1, inserted=1))
        self.assertEqual(self.index.rows[0][0][1], pack_row(1, 0x10, 0x22, 10, 1))


class Victim(unittest.TestCase):

    def setUp(self):
        self.index = RsiIndex()
        self.index.epoch = 200

    def fill(self, ages, weights):
        for way, (age, weight) in enumerate(zip(ages, weights)):
            self.index.write(4, 9, way, pack_row(1, 0x40 + way, 0x70 + way, (200 - age) % 256, weight))

    def insert(self, tag):
        self.index.process(sketch([feature(4, 9, tag)] * 3, 0x5))

    def test_first_not_live(self):
        self.fill([3, 130, 1, 2], [1, 1, 1, 1])
        self.index.rows[4][9][2] = 0
        self.insert(0x7)
        self.assertEqual(unpack_row(self.index.rows[4][9][1])[1], 0x7)
        self.assertEqual(unpack_row(self.index.rows[4][9][2])[0], 0)

    def test_oldest_then_lightest_then_lowest(self):
        self.fill([3, 5, 5, 1], [1, 4, 2, 1])
        self.insert(0x7)
        self.assertEqual(unpack_row(self.index.rows[4][9][2])[1], 0x7)

        self.fill([4, 4, 4, 4], [3, 3, 3, 3])
        self.insert(0x8)
        self.assertEqual(unpack_row(self.index.rows[4][9][0])[1], 0x8)

    def test_second_insert_of_sketch_sees_first(self):
        features = [feature(5, 6, 0x1), feature(5, 6, 0x2), ELSEWHERE]
        self.index.process(sketch(features, 0x30))
        self.assertEqual(unpack_row(self.index.rows[5][6][0])[1], 0x1)
        self.assertEqual(unpack_row(self.index.rows[5][6][1])[1], 0x2)

    def test_second_insert_can_evict_first(self):
        self.fill([0, 0, 0, 0], [1, 1, 1, 1])
        features = [feature(4, 9, 0x1), feature(4, 9, 0x2), ELSEWHERE]
        self.index.process(sketch(features, 0x31))
        self.assertEqual(self.index.rows[4][9][0], pack_row(1, 0x2, 0x31, 200, 1))
        self.assertEqual(unpack_row(self.index.rows[4][9][1])[1], 0x41)


class Ageing(unittest.TestCase):

    def advance(self, index, count):
        for _ in range(count):
            index.process(sketch([ELSEWHERE] * 3, 0, advance=1, lookup_only=1))

    def test_age_127_and_128(self):
        index = RsiIndex()
        index.process(sketch([A, B, C], 0x42))
        self.advance(index, 127)
        self.assertEqual(index.epoch, 127)
        self.assertEqual(index.process(sketch([A, B, C], 1, lookup_only=1)),
                         result(0x42, 1, votes=3, found=1, stream=0x2))

        self.assertEqual(index.process(sketch([A, B, C], 2, advance=1, lookup_only=1)), result(chunk=2, stream=0x3))

        self.advance(index, 128)
        self.assertEqual(index.epoch, 0)
        self.assertEqual(index.process(sketch([A, B, C], 3, lookup_only=1)), result(chunk=3, stream=0x2))

    def test_aged_way_is_victim_and_age_is_newest_first(self):
        index = RsiIndex()
        index.process(sketch([A, ELSEWHERE, D], 0x1))
        self.advance(index, 1)
        index.process(sketch([A, B, C], 0x2, force_insert=1))
        self.assertEqual(index.process(sketch([A, A, A], 3, lookup_only=1)), result(0x2, 3, votes=1, found=1, stream=0x2))

        self.advance(index, 127)
        index.process(sketch([feature(0, 1, 0x555), B, C], 0x4, force_insert=1))
        self.assertEqual(unpack_row(index.rows[0][1][0])[1], 0x555)
        self.assertEqual(unpack_row(index.rows[0][1][1])[2], 0x2)


class Saturation(unittest.TestCase):

    def test_weight_saturates(self):
        index = RsiIndex()
        index.write(0, 1, 0, pack_row(1, 0x100, 0x9, 0, 62))
        index.process(sketch([A, ELSEWHERE, D], 1))
        self.assertEqual(weight_of(index, 0, 1, 0), 63)
        index.process(sketch([A, ELSEWHERE, D], 2))
        self.assertEqual(weight_of(index, 0, 1, 0), 63)


class Duplicates(unittest.TestCase):

    def test_all_three_equal(self):
        index = RsiIndex()
        self.assertEqual(index.process(sketch([A, A, A], 0x6)), result(chunk=0x6, inserted=1))
        self.assertEqual(index.rows[0][1][1], 0)
        self.assertEqual(index.process(sketch([A, A, A], 0x7)), result(0x6, 0x7, votes=1, found=1))
        self.assertEqual(weight_of(index, 0, 1, 0), 2)

    def test_first_and_last_equal(self):
        index = RsiIndex()
        index.process(sketch([A, B, A], 0x6))
        self.assertEqual(index.rows[0][1][1], 0)
        self.assertEqual(index.process(sketch([A, B, A], 0x7)), result(0x6, 0x7, votes=2, found=1))
        self.assertEqual(weight_of(index, 0, 1, 0), 2)


class StreamControl(unittest.TestCase):

    def test_lookup_only(self):
        index = RsiIndex()
        self.assertEqual(index.process(sketch([A, B, C], 0x1, lookup_only=1)), result(chunk=0x1, stream=0x2))
        self.assertEqual(index.rows[0][1][0], 0)
        index.process(sketch([A, B, C], 0x2))
        self.assertEqual(index.process(sketch([A, B, C], 0x3, lookup_only=1)),
                         result(0x2, 0x3, votes=3, found=1, stream=0x2))
        self.assertEqual(weight_of(index, 0, 1, 0), 1)

    def test_force_insert(self):
        index = RsiIndex()
        index.process(sketch([A, B, C], 0x2))
        self.assertEqual(index.process(sketch([A, B, C], 0x3, force_insert=1)),
                         result(chunk=0x3, votes=3, inserted=1, stream=0x4))
        self.assertEqual(index.rows[0][1][1], pack_row(1, 0x100, 0x3, 0, 1))
        self.assertEqual(weight_of(index, 0, 1, 0), 1)

        self.assertEqual(index.process(sketch([A, B, C], 0x4, force_insert=1, lookup_only=1)),
                         result(chunk=0x4, votes=3, stream=0x6))
        self.assertEqual(index.rows[0][1][2], 0)

    def test_advance_and_clear(self):
        index = RsiIndex()
        index.process(sketch([A, B, C], 0x2, advance=1))
        self.assertEqual(index.epoch, 1)
        self.assertEqual(unpack_row(index.rows[0][1][0])[3], 1)
        index.clear()
        self.assertEqual(index.epoch, 0)
        self.assertEqual(index.process(sketch([A, B, C], 0x3, lookup_only=1)), result(chunk=0x3, stream=0x2))


class CommandLine(unittest.TestCase):

    def test_hex_stream(self):
        words = [sketch([A, B, C], 0x1234), sketch([A, B, C], 0x55), "clear", sketch([A, B, C], 0x56)]
        text = "\n".join(w if isinstance(w, str) else f"{w:032x}" for w in words) + "\n"
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "rsi_model.py")
        output = subprocess.run([sys.executable, script, "--vote-min", "2"], input=text, capture_output=True,
                                text=True, check=True).stdout.split()
        expected = [result(chunk=0x1234, inserted=1), result(0x1234, 0x55, votes=3, found=1),
                    result(chunk=0x56, inserted=1)]
        self.assertEqual(output, [f"{w:016x}" for w in expected])


if __name__ == "__main__":
    unittest.main()
