import itertools
import random
import unittest

import secded
from driver import Harness
from golden import GoldenTable
from lpm_model import (
    ABSENT, BAD_COMMAND, CLEAR, ECC, INSERT, LEAF, NO_NODE, OK, READ_ENTRY, RESERVED, LpmModel, command,
    delete_command, insert_command, kind, level_banks, nibble, read_count_command, read_entry_command,
    read_status_command, response, response_fields, set_group_command, word_address, write_raw_command,
)


class SizedTest(unittest.TestCase):
    """Runs its tests at NODE_MACROS, and a subclass at another size repeats them."""

    NODE_MACROS = 12

    def harness(self, seed=1, count_fill="random"):
        return Harness(self, seed, self.NODE_MACROS, count_fill)

    def capacity(self, level):
        return 128 * level_banks(self.NODE_MACROS)[level]


class SecdedTest(unittest.TestCase):
    def test_zero_word_is_empty_entry(self):
        self.assertEqual(secded.decode(0), (0, secded.OK))

    def test_single_errors_corrected_and_double_errors_detected(self):
        rng = random.Random(3)
        for data in [0, 0xFFFFFFFF, 0x80000012] + [rng.getrandbits(32) for _ in range(20)]:
            word = secded.encode(data)
            self.assertEqual(secded.decode(word), (data, secded.OK))
            for bit in range(39):
                self.assertEqual(secded.decode(word ^ 1 << bit), (data, secded.CORRECTED))
            for first, second in itertools.combinations(range(39), 2):
                self.assertEqual(secded.decode(word ^ 1 << first ^ 1 << second)[1], secded.UNCORRECTABLE)


class CommandTest(SizedTest):
    def test_response_encoding(self):
        model = LpmModel(self.NODE_MACROS)
        value = model.execute(insert_command(3, 0x0A000000, 8, 0x12345, tag=0x5A))
        self.assertEqual(value, 0x0000_0000_8100_005A)
        value = model.execute(read_entry_command(1, 0, 0x00A, tag=7))
        bank, address = word_address(0, 0xA)
        word = secded.encode(1 << 30 | 8 << 20 | 0x12345)
        self.assertEqual(value, (word & 0xFFFFFFFF) << 32 | 1 << 31 | READ_ENTRY << 24 | (word >> 32) << 8 | 7)
        self.assertEqual(value, response(READ_ENTRY, OK, 7, data=word))

    def test_bad_commands_change_nothing(self):
        harness = self.harness()
        harness.insert(1, 0x0A000000, 8, 5)
        bad = [
            command(0),
            command(11),
            command(15),
            command(INSERT, 1, word1=0x0A000000, word2=33 << 26, tag=1),
            command(INSERT, 1, word2=8 << 26, reserved=1),
            command(CLEAR, 1, reserved=2),
            delete_command(1, 0x0A000000, 8, cover=(8, 3)),
            delete_command(1, 0x0A000000, 8, cover=(9, 3)),
            delete_command(1, 0, 0, cover=(0, 3)),
            read_count_command(0, 0),
            read_status_command(0),
            read_status_command(13),
            read_status_command(0x81),
        ]
        banks = harness.model.banks
        if banks[1] == 1:
            bad += [read_entry_command(1, 1, 0), read_count_command(1, 0x80)]
        if banks[2] == 1:
            bad.append(write_raw_command(2, 1, 0, 0))
        before = [list(bank) for level in harness.model.memory for bank in level]
        for value in bad:
            fields = harness.run(value, BAD_COMMAND)
            self.assertEqual((fields["level"], fields["word1"]), (0, 0))
        self.assertEqual([list(bank) for level in harness.model.memory for bank in level], before)
        self.assertEqual(sum(harness.model.valid), 1)
        harness.check()

    def test_node_macros_bank_rule(self):
        expected = {
            10: [2, 1, 1, 1, 2, 2, 2, 1],
            12: [2, 1, 1, 2, 2, 2, 2, 2],
            14: [2, 2, 2, 2, 2, 2, 2, 2],
        }
        for macros, banks in expected.items():
            self.assertEqual(level_banks(macros), banks)
            self.assertEqual(sum(banks[1:]), macros)
            model = LpmModel(macros)
            for level in range(8):
                status = response_fields(model.execute(read_entry_command(level, 1, 5)))["status"]
                self.assertEqual(status, OK if banks[level] == 2 else BAD_COMMAND)
        for macros in (9, 15):
            self.assertRaises(ValueError, level_banks, macros)

    def test_status_items(self):
        harness = self.harness()
        harness.insert(7, 0xC0A80100, 24, 9)
        harness.insert(130, 0, 0, 1)
        self.assertEqual(harness.run(read_status_command(12), OK)["word1"], 2)
        self.assertEqual([harness.run(read_status_command(level), OK)["word1"] for level in range(1, 8)],
                         [1, 1, 1, 1, 1, 0, 0])
        harness.model.lookup(7, 0xC0A80105)
        harness.model.lookup(7, 0xC0A90105)
        harness.model.lookup(8, 0xC0A80105)
        values = [harness.run(read_status_command(item), OK)["word1"] for item in (8, 9, 10, 11)]
        self.assertEqual(values, [3, 2, 0, 0])

    def test_group_mask_words(self):
        harness = self.harness()
        harness.run(set_group_command(7, 0x80000001), OK)
        harness.run(set_group_command(0x0A, 0x4), OK)  # only ARG[2:0] selects the word
        self.assertEqual(harness.model.group, 1 << 255 | 1 << 224 | 1 << 66)


class EngineTest(SizedTest):
    def test_leaf_pushing_and_fold(self):
        harness = self.harness()
        harness.insert(0, 0x0A000000, 8, 1)
        harness.insert(0, 0x0A010203, 32, 2)
        self.assertEqual(harness.in_use(), [1, 1, 1, 1, 1, 1, 1])
        harness.check()
        harness.delete(0, 0x0A010203, 32)
        self.assertEqual(harness.in_use(), [1, 0, 0, 0, 0, 0, 0])
        harness.check()

    def test_lifted_leaf_is_split_by_delete(self):
        harness = self.harness()
        harness.insert(0, 0x10000000, 5, 7)
        harness.insert(0, 0x18000000, 5, 7)
        self.assertEqual(harness.in_use()[0], 0)
        self.assertEqual(kind(harness.model.stored_entry(0, 0, 1)), LEAF)
        harness.delete(0, 0x10000000, 5)
        harness.check()
        self.assertEqual(harness.model.lookup(0, 0x12000000), (0, 0, 0))
        self.assertEqual(harness.model.lookup(0, 0x1A000000), (1, 0, 7))

    def test_delete_of_everything_frees_every_node(self):
        """DR5: host routes in many /28s without a default route leave no nodes behind."""
        harness = self.harness(seed=5)
        routes = [(0x0A000000 | harness.rng.getrandbits(24) & ~0xF | harness.rng.getrandbits(4), 32)
                  for _ in range(60)]
        for prefix, length in routes:
            harness.insert(2, prefix, length, prefix & 0xFFFFF)
        harness.check()
        self.assertGreater(harness.in_use()[6], 30)
        for prefix, length in routes:
            harness.delete(2, prefix, length)
        self.assertEqual(harness.in_use(), [0] * 7)
        harness.check()

    def test_share_from_invalid_source_is_empty(self):
        """DR7: after a core reset the source's stale root words are not used."""
        harness = self.harness(seed=7)
        harness.insert(5, 0x0A010000, 16, 11)
        harness.insert(6, 0x0A010000, 24, 12)
        harness.model.reset()
        harness.golden = GoldenTable()
        harness.share(6, 5)
        self.assertTrue(harness.model.valid[6])
        self.assertFalse(harness.model.valid[5])
        self.assertEqual([harness.model.stored_entry(0, 6, index) for index in range(16)], [0] * 16)
        self.assertEqual(harness.model.lookup(6, 0x0A010000), (0, 0, 0))
        harness.insert(1, 0x0A010000, 20, 3)
        harness.insert(5, 0x0A020000, 16, 4)
        harness.share(7, 1)
        harness.insert(7, 0x0A010101, 32, 5)
        harness.check()

    def test_counts_written_at_allocation(self):
        """DR1: insert, fold and reuse every node of L1 from all-ones and random count memories."""
        for fill in ("ones", "random"):
            harness = self.harness(seed=11, count_fill=fill)
            vrfs = self.capacity(1) // 16
            for round_number in range(2):
                for vrf, top in itertools.product(range(vrfs), range(16)):
                    harness.insert(vrf, top << 28 | 0x01000000, 8, round_number + 1)
                self.assertEqual(harness.in_use()[0], self.capacity(1))
                harness.check(lookups=20)
                for vrf, top in itertools.product(range(vrfs), range(16)):
                    harness.delete(vrf, top << 28 | 0x01000000, 8)
                self.assertEqual(harness.in_use(), [0] * 7)
                harness.check(lookups=20)

    def test_no_node_then_recover(self):
        harness = self.harness(seed=13)
        full = self.capacity(1) // 16
        for vrf, top in itertools.product(range(full), range(16)):
            harness.insert(vrf, top << 28 | 0x05000000, 8, vrf)
        fields = harness.insert(full, 0x05000000, 8, 1, expect=NO_NODE)
        self.assertEqual(fields["level"], 1)
        harness.check()
        harness.share(full + 1, 0)
        fields = harness.insert(full + 1, 0x0A000000, 8, 1, expect=NO_NODE)
        self.assertEqual(fields["level"], 1)
        harness.check()
        harness.delete(3, 0x75000000, 8)
        harness.insert(full, 0x05000000, 8, 1)
        harness.check()

    def test_bank_fallback(self):
        """DR6: a copy goes to the other bank when it has a free node, else to its own bank."""
        harness = self.harness(seed=17)
        for second, third in itertools.product(range(8), range(16)):
            harness.insert(0, second << 24 | third << 20, 16, 1)
        self.assertEqual(harness.model.allocated(3), list(range(128)))
        harness.insert(0, 0x0B000000, 16, 2)
        self.assertEqual(harness.model.node_of(0, 0x0B000000, 3), 128)

        harness.share(1, 0)
        harness.insert(1, 0x0B000000, 16, 4)
        self.assertEqual(harness.model.node_of(1, 0x0B000000, 3), 129)
        harness.insert(0, 0x00010000, 16, 3)
        self.assertEqual(harness.model.node_of(0, 0x00010000, 3), 130)
        harness.check()

        harness.clear(1)
        self.assertEqual(harness.model.allocated(3), list(range(1, 129)) + [130])
        harness.share(2, 0)
        harness.insert(2, 0x0B000000, 16, 5)
        self.assertEqual(harness.model.node_of(2, 0x0B000000, 3), 0)
        harness.check()

    def test_bank_fallback_first_levels(self):
        """DR6 on L1 and L2 where they have two banks: copies across, then bank 0 full."""
        harness = self.harness(seed=43)
        if harness.model.banks[1] == 1 or harness.model.banks[2] == 1:
            self.skipTest("L1 or L2 has one bank at %d node macros" % self.NODE_MACROS)
        for top in range(16):
            harness.insert(0, top << 28, 12, top)

        # A copy goes to the other bank while its own bank still has room
        harness.share(20, 0)
        harness.insert(20, 0x00100000, 16, 21)
        self.assertEqual([harness.model.node_of(20, 0x00100000, level) for level in (1, 2)], [128, 128])

        # Bank 0 full, then a path in bank 1 is copied into bank 1
        for vrf, top in itertools.product(range(1, 8), range(16)):
            harness.insert(vrf, top << 28, 12, vrf << 4 | top)
        self.assertEqual(harness.model.allocated(1), list(range(129)))
        self.assertEqual(harness.model.allocated(2), list(range(129)))
        harness.insert(8, 0x80000000, 12, 9)
        self.assertEqual([harness.model.node_of(8, 0x80000000, level) for level in (1, 2)], [129, 129])
        harness.share(21, 8)
        harness.insert(21, 0x80100000, 16, 22)
        self.assertEqual([harness.model.node_of(21, 0x80100000, level) for level in (1, 2)], [130, 130])
        self.assertEqual([harness.model.node_of(8, 0x80100000, level) for level in (1, 2)], [129, 129])
        harness.check()

        # Bank 1 full as well: the next copy finds no node
        for index in range(125):
            harness.insert(9 + index // 16, (index % 16) << 28, 12, index)
        self.assertEqual(harness.in_use()[:2], [256, 256])
        harness.share(22, 0)
        self.assertEqual(harness.run(insert_command(22, 0x00200000, 16, 23), NO_NODE)["level"], 1)
        harness.check()

    def test_ecc_in_lookups_and_commands(self):
        harness = self.harness(seed=19)
        model = harness.model
        harness.insert(3, 0, 0, 1)
        harness.insert(3, 0x0A0B0C0D, 32, 2)
        harness.insert(4, 0x0A0B0C0D, 32, 3)
        harness.insert(5, 0x0A0B0C0D, 32, 3)
        for level in range(8):
            node = model.node_of(3, 0x0A0B0C0D, level)
            bank, address = word_address(node, nibble(0x0A0B0C0D, level))
            word = model.memory[level][bank][address] ^ 1 << (level * 5)
            harness.run(write_raw_command(level, bank, address, word), OK)
            self.assertEqual(harness.run(read_entry_command(level, bank, address), OK)["word1"],
                             word & 0xFFFFFFFF)
        self.assertEqual(model.lookup(3, 0x0A0B0C0D), (1, 0, 2))
        self.assertEqual(model.corrected, 1)
        harness.insert(3, 0x0A0B0C0D, 32, 6)
        self.assertEqual(model.lookup(3, 0x0A0B0C0D), (1, 0, 6))

        node = model.node_of(4, 0x0A0B0C0D, 4)
        bank, address = word_address(node, nibble(0x0A0B0C0D, 4))
        harness.run(write_raw_command(4, bank, address, model.memory[4][bank][address] ^ 0x3), OK)
        self.assertEqual(model.lookup(4, 0x0A0B0C0D), (0, 1, 0))
        self.assertEqual(model.lookup(4, 0x0A0B1C0D), (0, 0, 0))
        fields = harness.run(insert_command(4, 0x0A0B0C0D, 32, 9), ECC)
        self.assertEqual(fields["level"], 4)
        fields = harness.run(insert_command(4, 0x0A0B0C00, 24, 9), ECC)
        self.assertEqual(fields["level"], 4)

        node = model.node_of(5, 0x0A0B0C0D, 2)
        bank, address = word_address(node, nibble(0x0A0B0C0D, 2))
        harness.run(write_raw_command(2, bank, address, secded.encode(RESERVED << 30)), OK)
        self.assertEqual(model.lookup(5, 0x0A0B0C0D), (0, 1, 0))
        self.assertEqual(harness.run(insert_command(5, 0x0A0B0000, 20, 1), ECC)["level"], 2)
        self.assertEqual(model.uncorrectable, 2)


class SharingTest(SizedTest):
    def family_with_routes(self, harness, vrfs):
        for prefix, length in [(0x0A000000, 8), (0x0A010000, 16), (0x0A010200, 24), (0xC0A80000, 16),
                               (0xC0A80100, 24), (0xC0A80180, 25), (0xAC100000, 12)]:
            harness.insert(0, prefix, length, prefix >> 8 & 0xFFFFF | length)
        for vrf in vrfs:
            harness.share(vrf, 0)
        harness.check()

    def test_private_route_churn_recovers_with_merge(self):
        harness = self.harness(seed=23)
        vrfs = list(range(1, 41))
        self.family_with_routes(harness, vrfs)
        baseline = harness.in_use()
        for vrf in vrfs:
            harness.insert(vrf, 0x0A010203 + vrf, 32, vrf)
        self.assertGreaterEqual(harness.in_use()[0], baseline[0] + 40)
        harness.check()
        for vrf in vrfs:
            harness.delete(vrf, 0x0A010203 + vrf, 32)
        self.assertGreater(harness.in_use()[0], baseline[0])
        harness.check()
        for vrf in vrfs:
            self.assertEqual(harness.merge(vrf, 0, 0x0A010203 + vrf, 32)["status"], OK)
        self.assertEqual(harness.in_use(), baseline)
        self.assertEqual(harness.merge(5, 0, 0x0A010208, 32)["status"], ABSENT)
        harness.check()

    def test_shared_delete_keeps_shared_node(self):
        harness = self.harness(seed=29)
        harness.insert(0, 0xC0A80100, 24, 77)
        for vrf in range(1, 8):
            harness.share(vrf, 0)
        harness.set_group(range(8))
        root_node = harness.model.node_of(0, 0xC0A80100, 1)
        self.assertEqual(harness.model.counts[1][root_node], 8)
        self.assertEqual(harness.delete(0, 0xC0A80100, 24, shared=True)["status"], OK)
        self.assertEqual(harness.model.node_of(5, 0xC0A80100, 1), root_node)
        self.assertEqual(harness.in_use(), [1, 0, 0, 0, 0, 0, 0])
        harness.check()
        harness.insert(3, 0xC0A80100, 24, 78, shared=True)
        self.assertEqual(harness.in_use(), [1, 1, 1, 1, 1, 0, 0])
        for vrf in range(8):
            self.assertEqual(harness.model.lookup(vrf, 0xC0A80155), (1, 0, 78))
        harness.check()

    def test_shared_default_route_reaches_group(self):
        harness = self.harness(seed=31)
        vrfs = [0, 9, 100, 128, 255]
        self.family_with_routes(harness, vrfs[1:])
        harness.insert(100, 0x0A010203, 32, 500)
        harness.set_group(vrfs)
        before = harness.in_use()
        harness.insert(9, 0, 0, 4242, shared=True)
        self.assertEqual(harness.in_use(), before)
        for vrf in vrfs:
            self.assertEqual(harness.model.lookup(vrf, 0x01020304), (1, 0, 4242))
            self.assertEqual(harness.model.lookup(vrf, 0x0A020304), (1, 0, 0xA0008))
        self.assertEqual(harness.model.lookup(100, 0x0A010203), (1, 0, 500))
        self.assertEqual(harness.model.lookup(200, 0x01020304), (0, 0, 0))
        harness.check()
        harness.delete(0, 0, 0, shared=True)
        harness.check()

    def test_group_order_and_status(self):
        harness = self.harness(seed=41)
        harness.set_group([2, 7])
        harness.insert(5, 0x0A010203, 32, 9, shared=True)
        self.assertEqual([harness.model.node_of(vrf, 0x0A010203, 1) for vrf in (2, 5, 7)], [0, 1, 2])
        harness.insert(7, 0x0B000000, 8, 3)
        self.assertEqual(harness.delete(5, 0x0B000000, 8, shared=True)["status"], OK)
        self.assertEqual(harness.delete(5, 0x0B000000, 8, shared=True)["status"], ABSENT)
        harness.check()

        free = self.capacity(1) - harness.in_use()[0] - 1
        for vrf, top in itertools.islice(itertools.product(range(8, 32), range(16)), free):
            harness.insert(vrf, top << 28, 8, 1)
        self.assertEqual(harness.in_use()[0], self.capacity(1) - 1)
        fields = harness.run(insert_command(5, 0xF0000000, 8, 4, shared=True), NO_NODE)
        self.assertEqual(fields["level"], 1)
        self.assertEqual(harness.model.lookup(2, 0xF0000000), (1, 0, 4))
        self.assertEqual(harness.model.lookup(5, 0xF0000000), (0, 0, 0))
        self.assertEqual(harness.model.audit(), [])

    def test_share_onto_itself_and_clear(self):
        harness = self.harness(seed=37)
        self.family_with_routes(harness, [1, 2])
        harness.share(2, 2)
        harness.clear(1)
        harness.share(3, 2)
        harness.clear(0)
        harness.clear(2)
        harness.clear(3)
        self.assertEqual(harness.in_use(), [0] * 7)
        harness.check()


class RandomTest(SizedTest):
    def random_sequence(self, seed, commands):
        harness = self.harness(seed=seed)
        rng = harness.rng
        vrfs = [0, 1, 2, 3, 64, 130, 200, 255]
        for step in range(commands):
            vrf = rng.choice(vrfs)
            choice = rng.random()
            if choice < 0.35:
                prefix, length = harness.random_route()
                harness.insert(vrf, prefix, length, rng.getrandbits(20))
            elif choice < 0.55:
                prefix, length = harness.existing_route(vrf) if rng.random() < 0.85 else harness.random_route()
                harness.delete(vrf, prefix, length)
            elif choice < 0.65:
                harness.share(vrf, rng.choice(vrfs))
            elif choice < 0.67:
                harness.clear(vrf)
            elif choice < 0.75:
                prefix, length = harness.existing_route(vrf)
                harness.merge(vrf, rng.choice(vrfs), prefix, length)
            elif choice < 0.85:
                harness.set_group(sorted(set(harness.group_of(vrf)) | set(harness.group_of(rng.choice(vrfs)))))
                prefix, length = harness.random_route()
                harness.insert(vrf, prefix, length, rng.getrandbits(20), shared=True)
            else:
                harness.set_group(harness.group_of(vrf))
                prefix, length = harness.existing_route(vrf)
                if harness.shared_cover(vrf, prefix, length, True)[0]:
                    harness.delete(vrf, prefix, length, shared=True)
            harness.test.assertEqual(harness.model.audit(), [], "step %d" % step)
            if step % 25 == 24:
                harness.check()
        harness.check(lookups=500)
        for vrf in vrfs:
            harness.clear(vrf)
        self.assertEqual(harness.in_use(), [0] * 7)

    def test_random_sequences(self):
        for seed in range(4):
            with self.subTest(seed=seed):
                self.random_sequence(100 + seed, 300)


# The derivative's size: every level has two banks
class CommandTestAt14(CommandTest):
    NODE_MACROS = 14


class EngineTestAt14(EngineTest):
    NODE_MACROS = 14


class SharingTestAt14(SharingTest):
    NODE_MACROS = 14


class RandomTestAt14(RandomTest):
    NODE_MACROS = 14


if __name__ == "__main__":
    unittest.main()
