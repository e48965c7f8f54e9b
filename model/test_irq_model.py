import unittest

from irq_model import (
    CMD_SPACE, ID_VALUE, LOOKUP_ERROR, RSP_WAITING, SET_BOUND, InterruptRegisters, after_clear, envelope,
    fabric_reset_outcome, first_edge_after,
)

HCLK = 2.0
CLK = 0.909


def hclk_edges(count, phase=1.37):
    return [phase + HCLK * i for i in range(count)]


class RegisterTest(unittest.TestCase):
    def test_id_is_version_2(self):
        self.assertEqual(ID_VALUE, 0x4C504D02)

    def test_enable_keeps_three_bits(self):
        registers = InterruptRegisters()
        registers.edge(write_enable=0xFFFFFFFF)
        self.assertEqual(registers.read_enable(), 0x7)

    def test_writes_change_only_bit_2_where_written_1(self):
        registers = InterruptRegisters()
        registers.edge(set_bit=True)
        for value in (0x0, 0x1, 0x2, 0x3, 0xFFFFFFFB):
            registers.edge(write_status=value)
            self.assertEqual(registers.read_status(cmd_space=1), LOOKUP_ERROR | CMD_SPACE)
        registers.edge(write_status=0xFFFFFFFF)
        self.assertEqual(registers.read_status(rsp_waiting=1, cmd_space=1), RSP_WAITING | CMD_SPACE)
        registers.edge(write_status=0x3)
        self.assertEqual(registers.lookup_error, 0)

    def test_set_wins_over_clear_at_one_edge(self):
        registers = InterruptRegisters()
        registers.edge(set_bit=True)
        self.assertEqual(registers.edge(set_bit=True, write_status=LOOKUP_ERROR), 1)
        self.assertEqual(registers.edge(write_status=LOOKUP_ERROR), 0)

    def test_irq_follows_bit_and_enable_one_cycle_later(self):
        registers = InterruptRegisters()
        registers.edge(set_bit=True)
        registers.edge(write_enable=LOOKUP_ERROR)
        self.assertEqual(registers.irq, 0)
        registers.edge()
        self.assertEqual(registers.irq, 1)
        registers.edge(write_status=LOOKUP_ERROR)
        self.assertEqual(registers.irq, 1)
        registers.edge()
        self.assertEqual(registers.irq, 0)

    def test_bit_does_not_depend_on_enable(self):
        registers = InterruptRegisters()
        registers.edge(set_bit=True)
        self.assertEqual(registers.read_status(), LOOKUP_ERROR)
        self.assertEqual(registers.irq, 0)


class EnvelopeTest(unittest.TestCase):
    def test_set_within_eight_edges_and_never_before_the_result(self):
        edges = hclk_edges(20)
        leave = edges[3] + 0.5
        allowed = envelope(edges, [leave])
        first = first_edge_after(edges, leave)
        self.assertEqual(first, 4)
        for x in range(first):
            self.assertEqual(allowed[x], {0})
        for x in range(first, first + SET_BOUND - 1):
            self.assertEqual(allowed[x], {0, 1})
        for x in range(first + SET_BOUND - 1, 20):
            self.assertEqual(allowed[x], {1})

    def test_error_after_clear_always_sets(self):
        edges = hclk_edges(40)
        clear = 10
        for offset in range(0, 21):
            leave = edges[clear] + 0.1 + offset * CLK
            allowed = envelope(edges, [edges[clear] - 3.0, leave], clears=[clear])
            last = first_edge_after(edges, leave) + SET_BOUND - 1
            self.assertEqual(allowed[last], {1}, offset)
            self.assertIn(0, allowed[clear], offset)

    def test_error_eight_cycles_before_clear_is_cleared(self):
        edges = hclk_edges(40)
        clear = 20
        leave = edges[clear] - SET_BOUND * HCLK - 0.2
        allowed = envelope(edges, [leave], clears=[clear])
        self.assertEqual(allowed[clear - 1], {1})
        self.assertEqual(allowed[clear], {0})
        self.assertEqual(after_clear([leave], edges[clear], HCLK), {0})

    def test_error_just_before_clear_is_free(self):
        edges = hclk_edges(40)
        clear = 20
        for offset in range(1, 17):
            leave = edges[clear] - offset * CLK
            allowed = envelope(edges, [leave], clears=[clear])
            self.assertEqual(after_clear([leave], edges[clear], HCLK), {0, 1})
            if first_edge_after(edges, leave) == clear:
                # no hclk edge between the result and the clear: the set can
                # only meet the clear or follow it
                self.assertEqual(allowed[clear + SET_BOUND], {1}, offset)
            else:
                self.assertEqual(allowed[clear + SET_BOUND], {0, 1}, offset)
        self.assertEqual(after_clear([edges[clear] - 1.0, edges[clear] + 0.3], edges[clear], HCLK), {1})

    def test_clear_with_nothing_in_flight(self):
        edges = hclk_edges(10)
        allowed = envelope(edges, [], clears=[5], start=1)
        self.assertEqual(allowed[4], {1})
        self.assertEqual(allowed[5], {0})
        self.assertEqual(allowed[9], {0})


class ResetTest(unittest.TestCase):
    def test_fabric_reset_drops_to_second_clk_edge_after_h16(self):
        first_low = 100.0
        h16 = first_low + (2 * 16 - 1) * HCLK
        self.assertEqual(fabric_reset_outcome(first_low - 0.3, first_low, h16, CLK), "before")
        self.assertEqual(fabric_reset_outcome(first_low + 0.2, first_low, h16, CLK), "dropped")
        self.assertEqual(fabric_reset_outcome(h16 - 0.1, first_low, h16, CLK), "dropped")
        self.assertEqual(fabric_reset_outcome(h16 + 0.3, first_low, h16, CLK), "dropped")
        self.assertEqual(fabric_reset_outcome(h16 + 0.3 + CLK, first_low, h16, CLK), "dropped")
        self.assertEqual(fabric_reset_outcome(h16 + 0.3 + 2 * CLK, first_low, h16, CLK), "synchronizer")
        self.assertEqual(fabric_reset_outcome(h16 + 0.3 + 3 * CLK, first_low, h16, CLK), "set")
        self.assertEqual(fabric_reset_outcome(h16 + 0.3 + 30 * CLK, first_low, h16, CLK), "set")

    def test_reset_clears_bit_and_enable(self):
        registers = InterruptRegisters()
        registers.edge(set_bit=True, write_enable=0x7)
        registers.reset()
        self.assertEqual((registers.read_status(), registers.read_enable(), registers.irq), (0, 0, 0))


if __name__ == "__main__":
    unittest.main()
