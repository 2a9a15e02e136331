"""Self-test of the reference model; run with python3 -m unittest discover -s tests/model from the root."""

import contextlib
import io
import os
import random
import sys
import tempfile
import unittest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, ROOT)

from model import dp, frl, gen_cases, packets, rs  # noqa: E402


def random_codeword(generator):
    return rs.encode([generator.randrange(256) for _ in range(rs.K)])


class ReedSolomon(unittest.TestCase):
    def test_field(self):
        self.assertEqual(rs.EXP[8], 0x1D)
        self.assertEqual(len(set(rs.EXP[:255])), 255)
        for value in range(1, 256):
            self.assertEqual(rs.mul(value, rs.div(1, value)), 1)

    def test_generator_roots(self):
        for root in range(4):
            value = 0
            for coefficient in rs.GENERATOR:
                value = rs.mul(value, rs.alpha_power(root)) ^ coefficient
            self.assertEqual(value, 0)

    def test_encode_gives_zero_syndromes(self):
        generator = random.Random(1)
        for _ in range(50):
            self.assertEqual(rs.syndromes(random_codeword(generator)), [0, 0, 0, 0])

    def test_every_single_error(self):
        generator = random.Random(2)
        codeword = random_codeword(generator)
        for position in range(rs.N):
            for value in (1, 0x80, generator.randrange(1, 256)):
                received = list(codeword)
                received[position] ^= value
                status, fixed, errors = rs.decode(received)
                self.assertEqual(status, "corrected")
                self.assertEqual(fixed, codeword)
                self.assertEqual(errors, [(position, value)])

    def test_random_double_errors(self):
        generator = random.Random(3)
        for _ in range(400):
            codeword = random_codeword(generator)
            received = list(codeword)
            positions = generator.sample(range(rs.N), 2)
            for position in positions:
                received[position] ^= generator.randrange(1, 256)
            status, fixed, errors = rs.decode(received)
            self.assertEqual(status, "corrected")
            self.assertEqual(fixed, codeword)
            self.assertEqual(sorted(position for position, _ in errors), sorted(positions))

    def test_triple_errors_never_pass_unnoticed(self):
        # A full-length t = 2 code flags about half of all triple errors and
        # decodes the rest to another codeword; it never calls them clean.
        generator = random.Random(4)
        flagged = 0
        for _ in range(400):
            codeword = random_codeword(generator)
            received = list(codeword)
            for position in generator.sample(range(rs.N), 3):
                received[position] ^= generator.randrange(1, 256)
            status, fixed, _ = rs.decode(received)
            self.assertNotEqual(status, "clean")
            if status == "uncorrectable":
                flagged += 1
            else:
                self.assertNotEqual(fixed, codeword)
                self.assertEqual(rs.syndromes(fixed), [0, 0, 0, 0])
        self.assertGreater(flagged, 150)

    def test_chosen_triple_pattern_is_flagged(self):
        generator = random.Random(5)
        data = [generator.randrange(256) for _ in range(rs.K)]
        pattern = gen_cases.three_error_pattern(generator, data, must_hit=40)
        received = rs.encode(data)
        for position, value in pattern:
            received[position] ^= value
        self.assertEqual(len(pattern), 3)
        self.assertIn(40, [position for position, _ in pattern])
        self.assertEqual(rs.classify(received), "locator without roots")
        self.assertEqual(rs.decode(received)[0], "uncorrectable")

    def test_block_interleave(self):
        generator = random.Random(6)
        data = bytes(generator.randrange(256) for _ in range(rs.BLOCK_DATA))
        symbols = rs.encode_block(data)
        self.assertEqual(bytes(symbols[:rs.BLOCK_DATA]), data)
        for codeword in range(4):
            self.assertEqual(rs.syndromes(symbols[codeword::4]), [0, 0, 0, 0])
        symbols[4 * 7 + 2] ^= 0x40
        symbols[4 * 9 + 2] ^= 0x02
        symbols[4 * 100 + 3] ^= 0x99
        good, fixed, corrected, _ = rs.decode_block(symbols)
        self.assertTrue(good)
        self.assertEqual(bytes(fixed), data)
        self.assertEqual(corrected, 3)


class FrlLink(unittest.TestCase):
    def test_scrambler_reload_and_continuation(self):
        key, state = frl.scrambler_key(0xFFFF)
        self.assertEqual(key & 1, 1)
        self.assertNotEqual(state, 0xFFFF)
        keys = set()
        state = 0xFFFF
        for _ in range(4096):
            key, state = frl.scrambler_key(state)
            keys.add(key)
        self.assertGreater(len(keys), 3000)

    def test_lanes_round_trip_with_skew_and_stalls(self):
        spec = gen_cases.SCENARIOS["small"]
        blocks, _ = gen_cases.build_blocks(spec)
        lanes, sent = frl.build_lane_streams(blocks, gen_cases.starts_for(spec["superblocks"]))
        words = frl.lane_words(lanes, spec["skew"], spec["gaps"])
        seen = frl.split_lanes(words, 3 * len(words))
        delivered = frl.Receiver().run(seen)
        self.assertGreaterEqual(len(delivered), 2 * spec["superblocks"])
        flat = [block for superblock in delivered for block in superblock]
        blocks_per_loop = len(blocks)
        # the first start character on every lane belongs to superblock 0, which is spent on lock
        for index, symbols in enumerate(flat):
            self.assertEqual(symbols, sent[(index + frl.BLOCKS) % blocks_per_loop])
            good, data, corrected, _ = rs.decode_block(symbols)
            self.assertTrue(good)
            self.assertEqual(corrected, 0)

    def test_illegal_character_reads_as_zero(self):
        spec = gen_cases.SCENARIOS["small"]
        blocks, _ = gen_cases.build_blocks(spec)
        starts = gen_cases.starts_for(spec["superblocks"])
        lanes, _ = frl.build_lane_streams(blocks, starts, invalid=[(1, 3, 5)])
        receiver = frl.Receiver(lock_superblocks=0)
        superblocks = receiver.run(lanes)
        self.assertEqual(receiver.char_errors, 1)
        good, data, corrected, _ = rs.decode_block(superblocks[1][0])
        self.assertTrue(good)
        self.assertEqual(bytes(data), blocks[4])
        self.assertGreaterEqual(corrected, 1)


class Deframing(unittest.TestCase):
    def test_lines_and_islands_match_the_generator(self):
        for name in ("small", "islands"):
            spec = gen_cases.SCENARIOS[name]
            blocks, builder = gen_cases.build_blocks(spec)
            view = packets.Deframer()
            for block in blocks:
                view.block(block)
            timing = spec["timing"]
            self.assertEqual(len(view.lines), timing.v_active * spec["frames"])
            tags = [line["groups"][0] & 0xFFFFF for line in view.lines]
            self.assertEqual(tags, list(range(len(tags))))
            self.assertEqual(len(view.sdps), builder.island_tag)
            self.assertEqual(view.parse_errors, 0)
            starts = [line for line in view.lines if line["frame_start"]]
            self.assertEqual(len(starts), spec["frames"])
            self.assertEqual([line["index"] for line in view.lines[:timing.v_active]], list(range(timing.v_active)))
            measured = (timing.h_total, timing.h_active, timing.h_sync, timing.v_total, timing.v_active, timing.v_sync)
            self.assertIsNone(starts[0]["measured"])
            for line in starts[1:]:
                self.assertEqual(line["measured"], measured)

    def test_lost_block_effect(self):
        # block 5 of the small loop holds the end of one line, three whole lines and two islands
        spec = gen_cases.SCENARIOS["small"]
        blocks, _ = gen_cases.build_blocks(spec)
        self.assertEqual(gen_cases.loss_effect(blocks, spec, 5), (1, 3, 2))
        # a block of filler loses nothing
        self.assertEqual(gen_cases.loss_effect(blocks, spec, 15), (0, 0, 0))

    def test_no_packet_crosses_a_block(self):
        spec = gen_cases.SCENARIOS["workload"]
        blocks, _ = gen_cases.build_blocks(spec)
        self.assertTrue(all(len(block) == 4 * packets.BLOCK_WORDS for block in blocks))
        view = packets.Deframer()
        for block in blocks:
            view.block(block)
        self.assertEqual(view.parse_errors, 0)
        self.assertTrue(all(len(line["groups"]) == 960 for line in view.lines))


class Encoder(unittest.TestCase):
    def test_mtp_round_trip(self):
        generator = random.Random(8)
        for scramble in (True, False):
            slots = [(0, False)] + [(generator.getrandbits(128), generator.random() < 0.6) for _ in range(63)]
            slots = [(word if flag else 0, flag) for word, flag in slots]
            phy = dp.encode_mtp(slots, 0x1234, scramble)
            self.assertEqual(len(phy), 66)
            words, marks = dp.decode_mtp(phy, scramble)
            self.assertEqual(words[0], dp.header_word(0x1234))
            self.assertTrue(marks[0])
            self.assertEqual(words[1:], [word for word, _ in slots[1:]])
            self.assertEqual(marks[1:], [flag for _, flag in slots[1:]])

    def test_header_layout_on_lane_zero(self):
        phy = dp.encode_mtp([(0, False)] * 64, 0, scramble=False)
        lane0 = phy[0] & 0xFFFFFFFF
        self.assertEqual(lane0 & 0xF, 0b0001)
        self.assertEqual(lane0 >> 4, dp.MTP_HEADER_TEXT & 0x0FFFFFFF)

    def test_scrambler_reloads_every_mtp(self):
        empty = [(0, False)] * 64
        self.assertEqual(dp.encode_mtp(empty, 5)[1:], dp.encode_mtp(empty, 5)[1:])
        self.assertNotEqual(dp.LANE_KEYS[0], dp.LANE_KEYS[1])

    def test_pacing_and_units(self):
        spec = gen_cases.SCENARIOS["small"]
        blocks, _ = gen_cases.build_blocks(spec)
        view = packets.Deframer()
        for block in blocks:
            view.block(block)
        groups = spec["timing"].h_active // 4
        payload = dp.unit_stream(view, groups)
        allocation = dp.Allocation(start=5, end=20, whole=7, fraction=0x80)
        mtps, left = dp.pace(payload, allocation, 400)
        self.assertEqual(left, [])
        received = []
        for count, mtp in enumerate(mtps):
            for slot, (word, flag) in enumerate(mtp):
                if flag:
                    self.assertTrue(5 <= slot <= 20)
                    self.assertLessEqual(slot - 5, 7)
            words, marks = dp.decode_mtp(dp.encode_mtp(mtp, count))
            received += [word for word, mark in zip(words[1:], marks[1:]) if mark]
        self.assertEqual(received, payload)
        units = dp.parse_units(received, groups)
        self.assertEqual(sum(1 for unit in units if unit[0] == "line"), len(view.lines))
        self.assertEqual(sum(1 for unit in units if unit[0] == "sdp"), len(view.sdps))


class Cases(unittest.TestCase):
    def test_committed_cases_are_current(self):
        with tempfile.TemporaryDirectory() as scratch:
            saved = sys.argv
            sys.argv = ["gen_cases", "--root", scratch]
            try:
                with contextlib.redirect_stdout(io.StringIO()):
                    gen_cases.main()
            finally:
                sys.argv = saved
            for folder, _, files in os.walk(os.path.join(scratch, "tests", "cases")):
                for name in files:
                    fresh = os.path.join(folder, name)
                    committed = os.path.join(ROOT, os.path.relpath(fresh, scratch))
                    with open(fresh) as left, open(committed) as right:
                        self.assertEqual(left.read(), right.read(), committed)


if __name__ == "__main__":
    unittest.main()
