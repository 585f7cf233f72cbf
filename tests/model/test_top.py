# ---------------------------------------------------------------------------
# test_top.py  pass schedule, lane mapping and result beats
# ---------------------------------------------------------------------------

import random
import unittest

from model import (
    BOX, TRIANGLE, box_query, triangle_query, passes, wave_results, lane_flags,
    result_beats, pack_beat, unpack_beat, random_wave, MAX_FINITE,
)


class PassTest(unittest.TestCase):

    def test_full_wave_on_sixteen_lanes(self):
        schedule = passes(0xFFFFFFFF, 0xFFFF)
        self.assertEqual(len(schedule), 2)
        self.assertEqual(schedule[0], ({thread: thread for thread in range(16)}, 0x0000FFFF))
        self.assertEqual(schedule[1], ({thread: thread - 16 for thread in range(16, 32)}, 0xFFFF0000))

    def test_sparse_mask_on_sparse_lanes(self):
        # five threads on lanes 0, 2, 13, 15: the first four take the lanes in order,
        # the fifth goes to lane 0 in a second pass
        mask = (1 << 3) | (1 << 4) | (1 << 9) | (1 << 20) | (1 << 31)
        schedule = passes(mask, 0xA005)
        self.assertEqual(schedule, [
            ({3: 0, 4: 2, 9: 13, 20: 15}, (1 << 3) | (1 << 4) | (1 << 9) | (1 << 20)),
            ({31: 0}, 1 << 31),
        ])

    def test_pass_count(self):
        # max(1, ceil(n / E))
        rng = random.Random(3)
        for _ in range(200):
            mask = rng.getrandbits(32)
            vector = rng.randrange(1, 1 << 16)
            count = bin(mask).count("1")
            lanes = bin(vector).count("1")
            self.assertEqual(len(passes(mask, vector)), max(1, -(-count // lanes)))

    def test_empty_mask(self):
        self.assertEqual(passes(0, 0xFFFF), [({}, 0)])

    def test_twelve_lanes(self):
        schedule = passes(0xFFFFFFFF, 0xFFF, lanes=12)
        self.assertEqual([bin(write_mask).count("1") for _, write_mask in schedule], [12, 12, 8])
        with self.assertRaises(ValueError):
            passes(0xFFFFFFFF, 0x1000, lanes=12)

    def test_no_enabled_lane(self):
        with self.assertRaises(ValueError):
            passes(0xFFFFFFFF, 0)


class WaveTest(unittest.TestCase):

    def test_results_do_not_depend_on_lanes(self):
        rng = random.Random(4)
        for op in (BOX, TRIANGLE):
            mask, registers = random_wave(rng, op, "corner")
            reference = wave_results(op, mask, registers, 0xFFFF)
            self.assertEqual(wave_results(op, mask, registers, 0x0421), reference)
            self.assertEqual(sorted(reference), [thread for thread in range(32) if (mask >> thread) & 1])
            for thread, words in reference.items():
                operands = [beat[thread] for beat in registers]
                if op == BOX:
                    self.assertEqual(words, [box_query(operands)[0]])
                else:
                    self.assertEqual(words, triangle_query(operands)[0])

    def test_packed_beats(self):
        rng = random.Random(5)
        mask, registers = random_wave(rng, BOX, "hit-biased")
        packed = [pack_beat(beat) for beat in registers]
        self.assertEqual(unpack_beat(packed[7]), registers[7])
        self.assertEqual(wave_results(BOX, mask, packed), wave_results(BOX, mask, registers))

    def test_triangle_beats(self):
        # threads 0-3 and 16-19 on three lanes take three passes of four beats:
        # {0, 1, 2}, {3, 16, 17}, {18, 19}; registers wrap modulo 256; unwritten threads are 0
        rng = random.Random(6)
        mask, registers = random_wave(rng, TRIANGLE, "hit-biased", mask=0x000F000F)
        beats = result_beats(TRIANGLE, mask, registers, 0x0007, destination=254, tag=0x5A)
        self.assertEqual([beat["register"] for beat in beats], [254, 255, 0, 1] * 3)
        self.assertEqual([beat["mask"] for beat in beats], [0x7] * 4 + [0x00030008] * 4 + [0x000C0000] * 4)
        self.assertTrue(all(beat["tag"] == 0x5A for beat in beats))
        results = wave_results(TRIANGLE, mask, registers, 0x0007)
        for beat_index, beat in enumerate(beats):
            words = unpack_beat(beat["data"])
            for thread in range(32):
                if (beat["mask"] >> thread) & 1:
                    self.assertEqual(words[thread], results[thread][beat_index % 4])
                else:
                    self.assertEqual(words[thread], 0)

    def test_empty_wave_beats(self):
        rng = random.Random(7)
        _, registers = random_wave(rng, BOX, "hit-biased")
        beats = result_beats(BOX, 0, registers, 0xFFFF, destination=9)
        self.assertEqual(beats, [{"mask": 0, "register": 9, "data": 0, "tag": 0}])

    def test_lane_flags(self):
        # thread 2 overflows its first plane (max * 2^127); threads 0 and 2 go to lanes 4 and 6
        rng = random.Random(8)
        _, registers = random_wave(rng, BOX, "hit-biased")
        for beat in registers:
            beat[2] = beat[0]
        registers[0][2] = 0
        registers[3][2] = 0x7F000000
        registers[8][2] = MAX_FINITE
        flags = lane_flags(BOX, 0b101, registers, 0b1010000)
        self.assertEqual(flags, {4: (False, False), 6: (False, True)})

    def test_register_count(self):
        with self.assertRaises(ValueError):
            wave_results(BOX, 1, [[0] * 32] * 17)


if __name__ == "__main__":
    unittest.main()
