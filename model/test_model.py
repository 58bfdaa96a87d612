#!/usr/bin/env python3

import json
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hsdsch_model as model  # noqa: E402
import gen_vectors  # noqa: E402
import tail_words  # noqa: E402


def least_primitive_root(prime):
    factors = [f for f in range(2, prime) if (prime - 1) % f == 0 and all(f % d for d in range(2, f))]
    for candidate in range(2, prime):
        if all(pow(candidate, (prime - 1) // f, prime) != 1 for f in factors):
            return candidate
    raise ValueError(prime)


class Crc(unittest.TestCase):
    def test_crc24_single_one(self):
        # D^24 mod g = D^23 + D^6 + D^5 + D + 1
        self.assertEqual(model.crc24([1]), 0x800063)

    def test_crc24_one_zero(self):
        # D^25 = D * D^24 = D^24 + D^7 + D^6 + D^2 + D, then D^24 replaced once more
        self.assertEqual(model.crc24([1, 0]), 0x8000A5)

    def test_crc24_zero(self):
        self.assertEqual(model.crc24([0] * 100), 0)

    def test_crc_attached_lowest_degree_first(self):
        attached = model.crc_attach([1])
        self.assertEqual(attached[1:], [1, 1, 0, 0, 0, 1, 1] + [0] * 16 + [1])

    def test_crc24_residue(self):
        # The message with its parity bits in polynomial order divides by g.
        rnd = random.Random(3)
        bits = [rnd.getrandbits(1) for _ in range(200)]
        remainder = model.crc24(bits)
        self.assertEqual(model.crc24(bits + [(remainder >> (23 - i)) & 1 for i in range(24)]), 0)

    def test_crc8_hand(self):
        # x^15 mod (x^8 + x^2 + x + 1) = x^7 + x^3 + 1
        self.assertEqual(model.crc8(0x80, 8), 0x89)
        self.assertEqual(model.crc8(0x01, 8), 0x07)

    def test_descriptor_example(self):
        self.assertEqual(model.pack_descriptor(2, 17, 1, 0, 1, 100, 15, 16384), (0xA48C4064, 0x5F800049))


class Scrambling(unittest.TestCase):
    def test_first_bits(self):
        # y'(-15) = 1 feeds y'(1) through g16. Taps g11, g13, g14, g16 then give
        # ones at 12, 14, 15 and 17 from y'(1) before any other one appears.
        expected = [1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 0, 1, 1, 0, 1]
        self.assertEqual(model.scramble_sequence(17), expected)

    def test_involution(self):
        bits = [1, 0, 1, 1] * 50
        self.assertEqual(model.scramble(model.scramble(bits)), bits)


class Segmentation(unittest.TestCase):
    def test_sizes(self):
        self.assertEqual(model.tb_sizes(16344), {"B": 16368, "C": 4, "K": 4092, "Y": 0, "N_sys": 16384, "N_TTI": 49152})
        self.assertEqual(model.tb_sizes(1)["K"], 40)
        self.assertEqual(model.tb_sizes(1)["Y"], 15)
        self.assertEqual(model.tb_sizes(5090)["C"], 1)
        self.assertEqual(model.tb_sizes(5091)["C"], 2)
        self.assertEqual(model.tb_sizes(5091)["K"], 2558)
        self.assertEqual(model.tb_sizes(5091)["Y"], 1)

    def test_filler_at_front(self):
        bits = [1] * 5115
        blocks = model.segment(bits)
        self.assertEqual(blocks[0][0], 0)
        self.assertEqual(sum(blocks[0]) + sum(blocks[1]), 5115)


class Interleaver(unittest.TestCase):
    def test_primitive_roots(self):
        for prime, root in zip(model.PRIMES, model.PRIMITIVE_ROOTS):
            self.assertEqual(root, least_primitive_root(prime), "prime %d" % prime)

    def test_every_size_is_permutation(self):
        for size in range(40, 5115):
            pattern = model.turbo_interleaver_pattern(size)
            self.assertEqual(len(pattern), size)
            self.assertEqual(len(set(pattern)), size, "K %d" % size)
            self.assertLess(max(pattern), size)

    def test_parameters(self):
        cases = {40: (5, 7, 8), 159: (5, 31, 32), 160: (10, 17, 16), 200: (10, 19, 20),
                 201: (20, 11, 11), 481: (10, 53, 53), 530: (10, 53, 53), 531: (20, 29, 28),
                 5114: (20, 257, 256)}
        for size, (rows, prime, columns) in cases.items():
            params = model.turbo_interleaver_params(size)
            self.assertEqual((params["R"], params["p"], params["C"]), (rows, prime, columns), "K %d" % size)
        self.assertEqual(model.turbo_interleaver_params(2281)["T"], model.ROW_PATTERN_20B)
        self.assertEqual(model.turbo_interleaver_params(3210)["T"], model.ROW_PATTERN_20B)
        self.assertEqual(model.turbo_interleaver_params(3211)["T"], model.ROW_PATTERN_20A)

    def test_k40_exchange_case(self):
        # R 5, p 7, v 3, C = p + 1 = 8 and K = R x C, so U_4(0) and U_4(7) swap.
        # s = 1 3 2 6 4 5. T(i) = 4 - i and r_T(i) = q_i with q = 1 7 11 13 17.
        # Column 0 reads rows T = 4, 3, 2, 1, 0: 4*8 + 7, then 3*8 + s(0), 2*8 + 1, 8 + 1, 1.
        # Column 1 reads s(1 * r mod 6) for r = 1, 7, 11, 13, 17: 3, 3, 5, 3, 5.
        pattern = model.turbo_interleaver_pattern(40)
        self.assertEqual(pattern[:10], [39, 25, 17, 9, 1, 35, 27, 21, 11, 5])

    def test_k185_c_equals_p(self):
        # R 10, p 19, C 19. U_i(0) = s(0) = 1 for every row, rows read 9 down to 0.
        self.assertEqual(model.turbo_interleaver_pattern(185)[:10], [172, 153, 134, 115, 96, 77, 58, 39, 20, 1])

    def test_k5114_c_equals_p_minus_one(self):
        # C = p - 1, so U_i(0) = s(0) - 1 = 0 and column 0 is T(i) x 256.
        expected = [t * 256 for t in model.ROW_PATTERN_20A]
        self.assertEqual(model.turbo_interleaver_pattern(5114)[:20], expected)


class Turbo(unittest.TestCase):
    def test_impulse(self):
        # a_k = u_k + a_(k-2) + a_(k-3), z_k = a_k + a_(k-1) + a_(k-3)
        block = [1] + [0] * 39
        x, z1, z2, tail = model.turbo_encode(block)
        self.assertEqual(z1[:7], [1, 1, 1, 1, 0, 0, 1])
        self.assertEqual(len(tail), 12)

    def test_zero_block(self):
        x, z1, z2, tail = model.turbo_encode([0] * 100)
        self.assertEqual(sum(z1) + sum(z2) + sum(tail), 0)

    def test_termination_returns_to_zero(self):
        rnd = random.Random(5)
        block = [rnd.getrandbits(1) for _ in range(57)]
        parity, tail = model._rsc(block)
        s1 = s2 = s3 = 0
        for u in block + [t[0] for t in tail]:
            a = u ^ s2 ^ s3
            s1, s2, s3 = a, s1, s2
        self.assertEqual((s1, s2, s3), (0, 0, 0))


class RateMatching(unittest.TestCase):
    def test_rm1_dr7_case(self):
        # 7,000-bit TB, N_IR 9,600: K 3,512 in two blocks, N_sys 7,032, 1,284 parity bits each.
        sizes = model.tb_sizes(7000)
        self.assertEqual(model.rm1_lengths(sizes["N_sys"], 9600), (7032, 1284, 1284))

    def test_rm1_lengths_match_pattern(self):
        rnd = random.Random(7)
        for _ in range(200):
            n_sys = rnd.randint(44, 16384)
            n_ir = rnd.randint(n_sys, 16384)
            stored = model.rm1([0] * n_sys, [0] * n_sys, [0] * n_sys, n_ir)
            self.assertEqual(tuple(len(s) for s in stored), model.rm1_lengths(n_sys, n_ir))
            self.assertEqual(sum(len(s) for s in stored), min(n_ir, 3 * n_sys))

    def test_rm2_gives_n_data_for_every_rv(self):
        rnd = random.Random(11)
        tb_sizes = [1, 100, 1000, 4000, 5090, 5091, 10000, 15976, 16344]
        for tb_bits in tb_sizes:
            n_sys = model.tb_sizes(tb_bits)["N_sys"]
            for n_ir in sorted({n_sys, min(n_sys + 2, 16384), rnd.randint(n_sys, 16384), 16384}):
                if model.REJECT_NIR_SYS_PLUS_ONE and n_ir == n_sys + 1:
                    continue
                lengths = model.rm1_lengths(n_sys, n_ir)
                streams = [[0] * n for n in lengths]
                for codes in (1, rnd.randint(2, 14), 15):
                    for qam16 in (0, 1):
                        for xrv in range(8):
                            s, r, b, r_max = model.rv_params(xrv, qam16)
                            data_bits = model.n_data(codes, qam16)
                            v = model.rm2(*streams, data_bits, s, r, r_max)
                            self.assertEqual(sum(len(part) for part in v[:3]), data_bits)

    def test_repetition_keeps_order(self):
        out = model.rate_match([1, 2, 3], 1, 3, 3, True)
        self.assertEqual(sorted(set(out)), [1, 2, 3])
        self.assertEqual(out, sorted(out))

    def test_rv_tables(self):
        self.assertEqual(model.rv_params(0, 1), (1, 0, 0, 2))
        self.assertEqual(model.rv_params(6, 1), (1, 0, 3, 2))
        self.assertEqual(model.rv_params(7, 0), (0, 3, 0, 4))


class Collection(unittest.TestCase):
    def test_sizes_and_placement(self):
        for qam16 in (0, 1):
            rows = 4 if qam16 else 2
            data_bits = model.n_data(3, qam16)
            columns = data_bits // rows
            for t_sys in (0, 5, columns, columns + 7, data_bits - 3, data_bits):
                t_p1 = (data_bits - t_sys) // 2
                t_p2 = data_bits - t_sys - t_p1
                sys_bits = [("s", k) for k in range(t_sys)]
                p1 = [("1", k) for k in range(t_p1)]
                p2 = [("2", k) for k in range(t_p2)]
                matrix, params = model.bit_collection(sys_bits, p1, p2, qam16)
                self.assertEqual(len(matrix), columns)
                self.assertTrue(all(len(column) == rows for column in matrix))
                flat = model.collect_read(matrix)
                self.assertEqual([b for b in flat if b[0] == "s"], sys_bits)
                parity = [b for b in flat if b[0] != "s"]
                if parity:
                    self.assertEqual(parity[0][0], "2")
                for c, column in enumerate(matrix):
                    expected_sys = params["Nr"] + (1 if c < params["Nc"] else 0)
                    self.assertEqual([b[0] for b in column[:expected_sys]], ["s"] * expected_sys)


class RoundTrips(unittest.TestCase):
    def test_descriptor(self):
        rnd = random.Random(13)
        for _ in range(500):
            fields = gen_vectors.random_fields(rnd)
            word0, word1 = model.pack_descriptor(**fields)
            back = model.unpack_descriptor(word0, word1)
            self.assertTrue(back["framing_ok"])
            self.assertTrue(model.field_ok(back))
            for key in model.DESCRIPTOR_FIELDS:
                self.assertEqual(back[key], fields[key])

    def test_payload_bit_order(self):
        self.assertEqual(model.words_to_bits([0x80000001], 32), [1] + [0] * 30 + [1])
        bits = [random.Random(2).getrandbits(1) for _ in range(77)]
        self.assertEqual(model.words_to_bits(model.bits_to_words(bits), 77), bits)

    def test_hsdsch_interleaver_is_permutation(self):
        for qam16, size in ((0, 960), (1, 1920)):
            out = model.hsdsch_interleave(list(range(size)), qam16)
            self.assertEqual(sorted(out), list(range(size)))
        self.assertEqual(model.hsdsch_interleave(list(range(960)), 0)[:3], [0, 30, 60])

    def test_interleaver_rows_read_by_columns(self):
        # Output bit t of an interleaver is column P2(t div 32), row t mod 32. Bit column c
        # of a row sits at word bit c (QPSK), or 4(c div 2) + c mod 2 plus 2 for the
        # second 16QAM interleaver.
        rnd = random.Random(19)
        for qam16 in (0, 1):
            width = 4 if qam16 else 2
            bits = [rnd.getrandbits(1) for _ in range(model.SYMBOLS_PER_CODE * width)]
            rows = model.interleaver_rows(bits, qam16)
            out = []
            for t in range(0, 960, 2):
                column = model.COLUMN_PATTERN[t // 32]
                for half in range(width // 2):
                    position = column if not qam16 else 4 * (column // 2) + column % 2 + 2 * half
                    out += [(rows[t % 32] >> position) & 1, (rows[t % 32 + 1] >> position) & 1]
            self.assertEqual(out, model.hsdsch_interleave(bits, qam16))

    def test_rearrangement(self):
        quad = [1, 0, 1, 1]
        self.assertEqual(model.const_rearrange(quad, 1), [1, 1, 1, 0])
        self.assertEqual(model.const_rearrange(quad, 2), [1, 0, 0, 0])
        self.assertEqual(model.const_rearrange(quad, 3), [1, 1, 0, 1])

    def test_buffer_image(self):
        # Parity 2 starts at bit 3, so its bit 62 is buffer bit 65, word 1 bit 1.
        words = model.buffer_image([1, 0], [1], [0] * 62 + [1])
        self.assertEqual(words[0], 0b101)
        self.assertEqual(words[1], 2)

    def test_beats(self):
        self.assertEqual(model.pack_beats([1] + [0] * 31 + [0] * 31 + [1]), [0x80000000, 1])


class Block(unittest.TestCase):
    def test_bad_kinds(self):
        expected = {"framing": "ERR_FRAMING", "field": "ERR_FIELD", "retx": "ERR_RETX",
                    "length": "ERR_LENGTH"}
        rnd = random.Random(17)
        for kind in gen_vectors.BAD_KINDS:
            block = model.BlockModel()
            block.written[3] = True
            block.buffers[3] = [0] * model.BUFFER_BITS
            words = gen_vectors.bad_packet(rnd, kind, block.written)
            outcome = block._packet(words)
            self.assertEqual(outcome, kind.split("_")[0], kind)
            counted = [name for name in expected.values() if block.counters[name]]
            self.assertEqual(counted, [expected[outcome]], kind)

    def test_retx_after_mbist(self):
        scenario = gen_vectors.Scenario(1)
        scenario.tb({"cell": 0, "buffer": 9, "xrv": 0, "qam16": 0, "tb_bits": 300, "codes": 1})
        self.assertEqual(scenario.retx({"buffer": 9, "xrv": 1}), "accepted")
        scenario.mbist(0x2)
        self.assertEqual(scenario.retx({"buffer": 9, "xrv": 2}), "ERR_RETX")

    def test_cut_packet_is_one_framing_error(self):
        scenario = gen_vectors.Scenario(2)
        scenario.cut({"after": 5, "tb_bits": 2000})
        self.assertEqual(scenario.block.counters["ERR_FRAMING"], 1)

    def test_packet_level_run(self):
        block = model.BlockModel()
        fields = {"cell": 4, "buffer": 2, "new_data": 1, "xrv": 0, "qam16": 0, "tb_bits": 64, "codes": 1, "n_ir": 16384}
        words = list(model.pack_descriptor(**fields)) + [0x12345678, 0x9ABCDEF0]
        jobs, snapshots = block.run([("packet", words), ("mbist", 0xFF),
                                     ("packet", words[:2]), ("core_reset",), ("sync",)])
        self.assertEqual(len(jobs), 1)
        self.assertEqual(snapshots[-1]["ERR_LENGTH"], 0)
        self.assertEqual(block.buffer_words(2), [0] * model.BUFFER_WORDS)

    def test_retx_reproduces_first_transmission(self):
        scenario = gen_vectors.Scenario(3)
        scenario.tb({"cell": 1, "buffer": 4, "xrv": 3, "qam16": 1, "tb_bits": 9000, "codes": 7, "n_ir": 12000})
        scenario.retx({"buffer": 4, "xrv": 3, "qam16": 1, "codes": 7, "cell": 1})
        jobs = scenario.block.jobs
        self.assertEqual(jobs[0]["beats"], jobs[1]["beats"])


class TailWords(unittest.TestCase):
    def test_word_ends_without_puncturing(self):
        # N_sys = 65, so buffer bits 63, 127 and 191 are systematic 63, parity 1 62 and parity 2 61,
        # triples K + 2, K + 1 and K of the one block.
        lengths, ends = tail_words.word_ends(37, 16384)
        self.assertEqual(lengths, [65, 65, 65])
        self.assertEqual(ends, [(0, 63, 0), (0, 62, 1), (0, 61, 2)])
        self.assertEqual(tail_words.tail_holds(37, 16384)[2], [(0, 2)])

    def test_scenario(self):
        path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "tail_words.json")
        with open(path) as handle:
            items = json.load(handle)["items"]
        tbs = [item["tb"] for item in items if "tb" in item]
        self.assertTrue(tbs)
        self.assertEqual(len({tb["buffer"] for tb in tbs}), len(tbs))
        for tb in tbs:
            sizes = model.tb_sizes(tb["tb_bits"])
            self.assertTrue(tail_words.tail_holds(tb["tb_bits"], tb["n_ir"])[2], tb)
            self.assertGreaterEqual(model.n_data(tb["codes"], tb["qam16"]), min(tb["n_ir"], sizes["N_TTI"]), tb)


if __name__ == "__main__":
    unittest.main(verbosity=1)
