"""Hand-worked checks of the parser model."""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import prs_model as m  # noqa: E402
from prs_model import ACCEPT_STATE, Field, Rule, field_of  # noqa: E402


def words(table):
    """Extract program lookup from {row: (field0, field1)}."""
    return lambda row: m.extract_word(*table.get(row, ()))


def head_with(values, filler=0x00):
    head = bytearray([filler] * m.HEAD_BYTES)
    for index, value in values.items():
        head[index] = value
    return bytes(head)


ETHERNET_TO_IPV4 = Rule(key_value=0x0800, key_mask=0xFFFF, state_value=0, state_mask=0x3F,
                        valid=1, next_state=1, key_offset=9, advance=14)


class ParseTest(unittest.TestCase):

    def test_next_key_after_ethernet(self):
        # EtherType 0x0800 at byte 12 moves to 14, key is protocol 6 at 23 and byte 24
        rules = [ETHERNET_TO_IPV4,
                 Rule(key_value=0x0600, key_mask=0xFF00, state_value=1, state_mask=0x3F,
                      valid=1, next_state=ACCEPT_STATE)]
        head = head_with({12: 0x08, 13: 0x00, 23: 0x06, 24: 0xAB})
        vector = m.parse(head, 100, 0, 12, rules, 0, words({}))
        self.assertEqual(vector.error, m.ACCEPT)
        self.assertEqual([(step.row, step.key_position, step.key) for step in vector.steps],
                         [(0, 12, 0x0800), (1, 23, 0x06AB)])
        self.assertEqual(vector.mask, 0)

    def test_field_widths(self):
        # IPv4 header at 14: 45 00 00 54, protocol 06 at 23
        rules = [ETHERNET_TO_IPV4,
                 Rule(state_value=1, state_mask=0x3F, valid=1, next_state=ACCEPT_STATE)]
        head = head_with({12: 0x08, 13: 0x00, 14: 0x45, 16: 0x00, 17: 0x54, 23: 0x06})
        program = words({1: (field_of(0, 0, 1), field_of(1, 2, 7))})
        vector = m.parse(head, 64, 0, 12, rules, 0, program)
        self.assertEqual(vector.containers[0], 4)
        self.assertEqual(vector.containers[1], 84)
        self.assertEqual(vector.mask, 0b11)

        program = words({1: (field_of(2, 9, 3), field_of(3, 0, 4))})
        vector = m.parse(head, 64, 0, 12, rules, 0, program)
        self.assertEqual(vector.containers[2], 6)
        self.assertEqual(vector.containers[3], 0x4500 >> 6)
        self.assertEqual(vector.data, (0x4500 >> 6) << 48 | 6 << 32)

    def test_later_write_wins(self):
        # row 0 revisited twice: container 5 ends with the second window
        loop = Rule(key_mask=0, state_mask=0, valid=1, next_state=1, key_offset=0, advance=4)
        stop = Rule(key_value=0xFFFF, key_mask=0xFFFF, valid=1, next_state=ACCEPT_STATE)
        head = head_with({0: 0x11, 1: 0x22, 4: 0x33, 5: 0x44, 8: 0xFF, 9: 0xFF})
        program = words({1: (field_of(5, 0, 7), field_of(6, 1, 3)), 0: (field_of(7, 0, 7), field_of(7, 0, 3))})
        vector = m.parse(head, 64, 0, 0, [stop, loop], 0, program)
        self.assertEqual(vector.error, m.ACCEPT)
        self.assertEqual([step.row for step in vector.steps], [1, 1, 0])
        self.assertEqual(vector.containers[5], 0x3344)
        self.assertEqual(vector.containers[6], 0x44)
        self.assertEqual(vector.containers[7], 0xFF)
        self.assertEqual(vector.mask, 1 << 5 | 1 << 6 | 1 << 7)

    def test_accept_before_next_key(self):
        # advance 63 and key offset 31 would read bytes 94 and 95 of a 40-byte packet
        rules = [Rule(valid=1, next_state=ACCEPT_STATE, key_offset=31, advance=63)]
        vector = m.parse(head_with({}), 40, 0, 0, rules, 0, words({}))
        self.assertEqual((vector.error, vector.transitions), (m.ACCEPT, 1))

    def test_field_before_accept(self):
        rules = [Rule(valid=1, next_state=ACCEPT_STATE, advance=8)]
        program = words({0: (field_of(0, 0, 7), field_of(1, 30, 7))})
        vector = m.parse(head_with({}), 31, 0, 0, rules, 0, program)
        self.assertEqual(vector.error, m.FIELD_BEYOND_PACKET)
        self.assertEqual(vector.mask, 0)
        vector = m.parse(head_with({}), 32, 0, 0, rules, 0, program)
        self.assertEqual(vector.error, m.ACCEPT)
        self.assertEqual(vector.mask, 0b11)

    def test_key_boundary_packet_or_head(self):
        # cursor 63 then 64, key at 127 and 128
        rules = [Rule(key_value=0x0101, key_mask=0xFFFF, valid=1, next_state=1, advance=63),
                 Rule(valid=1, next_state=1, advance=64)]
        head = head_with({0: 0x01, 1: 0x01})
        for in_len, ending in ((128, m.KEY_BEYOND_PACKET), (129, m.KEY_BEYOND_HEAD), (4000, m.KEY_BEYOND_HEAD)):
            vector = m.parse(head, in_len, 0, 0, rules, 0, words({}))
            self.assertEqual((vector.error, vector.transitions), (ending, 2))

    def test_field_boundary_packet_or_head(self):
        # field of 10 bits at window offset 30 of cursor 97 reads bytes 127 and 128
        rules = [Rule(key_value=0x0101, key_mask=0xFFFF, valid=1, next_state=1, advance=97),
                 Rule(valid=1, next_state=ACCEPT_STATE)]
        head = head_with({0: 0x01, 1: 0x01})
        for width, in_len, ending in ((4, 128, m.FIELD_BEYOND_PACKET), (4, 129, m.FIELD_BEYOND_HEAD),
                                      (3, 128, m.ACCEPT)):
            program = words({1: (Field(), field_of(9, 30, width))})
            vector = m.parse(head, in_len, 0, 0, rules, 0, program)
            self.assertEqual(vector.error, ending)

    def test_start_entry_endings(self):
        rules = [Rule(valid=1, next_state=ACCEPT_STATE)]
        self.assertEqual(m.parse(head_with({}), 0, ACCEPT_STATE, 31, rules, 0, words({})).error, m.ACCEPT)
        self.assertEqual(m.parse(head_with({}), 0, m.REJECT_STATE, 0, rules, 0, words({})).error, m.REJECT)
        self.assertEqual(m.parse(head_with({}), 13, 0, 12, rules, 0, words({})).error, m.KEY_BEYOND_PACKET)
        self.assertEqual(m.parse(head_with({}), 14, 0, 12, rules, 0, words({})).error, m.ACCEPT)

    def test_depth_and_key_at_eighth(self):
        # advance 8 from cursor 0: the eighth transition leaves the key at 64 and 65
        rules = [Rule(valid=1, next_state=1, advance=8)]
        self.assertEqual(m.parse(head_with({}), 66, 0, 0, rules, 0, words({})).error, m.DEPTH)
        self.assertEqual(m.parse(head_with({}), 65, 0, 0, rules, 0, words({})).error, m.KEY_BEYOND_PACKET)

    def test_bank_valid_bits_and_first_match(self):
        rules = [Rule(valid=2, next_state=m.REJECT_STATE),
                 Rule(key_value=0x8000, key_mask=0x8000, valid=1, next_state=m.REJECT_STATE),
                 Rule(valid=3, next_state=ACCEPT_STATE)]
        head = head_with({0: 0x80})
        self.assertEqual(m.parse(head, 64, 0, 0, rules, 0, words({})).steps[0].row, 1)
        self.assertEqual(m.parse(head, 64, 0, 0, rules, 1, words({})).steps[0].row, 0)
        self.assertEqual(m.parse(head_with({}), 64, 0, 0, rules, 0, words({})).steps[0].row, 2)
        self.assertEqual(m.parse(head, 64, 0, 0, rules[:2], 1, words({})).error, m.REJECT)
        self.assertEqual(m.parse(head, 64, 5, 0, [Rule(state_value=4, state_mask=0x3F, valid=1)], 0,
                                 words({})).error, m.NO_MATCH)

    def test_wrong_expectation_is_caught(self):
        # the third transition moves the key to byte 189 of a 128-byte packet
        rules = [Rule(valid=1, next_state=1, advance=63)]
        vector = m.parse(head_with({}), 128, 0, 0, rules, 0, words({}))
        self.assertEqual((vector.error, vector.transitions), (m.KEY_BEYOND_PACKET, 3))
        with self.assertRaises(self.failureException):
            self.assertEqual(vector.error, m.KEY_BEYOND_HEAD)


class BlockTest(unittest.TestCase):

    def setUp(self):
        self.block = m.Prs()
        block = self.block
        for word, data in ((0, 0x00000000), (1, 0x00013F00), (2, ACCEPT_STATE)):
            self.assertEqual(block.write(m.rule_address(0, word), data), m.OKAY)
        for engine in range(m.ENGINES):
            block.write(m.extract_address(engine, 0, 0), m.extract_word(field_of(0, 0, 7)))

    def beats(self, *beats):
        vectors = []
        for sop, port, in_len, fill in beats:
            vectors += self.block.beat(sop, port, in_len, bytes([fill]) * m.BEAT_BYTES)
        return vectors

    def test_framing_and_dropped_beat(self):
        vectors = self.beats((0, 0, 64, 0x11), (1, 0, 64, 0x22), (1, 0, 64, 0x33), (0, 0, 64, 0x44))
        self.assertEqual([vector.error for vector in vectors], [m.FRAMING, m.ACCEPT])
        self.assertEqual((vectors[0].mask, vectors[0].data), (0, 0))
        self.assertEqual((vectors[1].mask, vectors[1].containers[0]), (1, 0x3333))
        counters = [self.block.read(address)[1] for address in m.COUNTER_ADDRESSES]
        self.assertEqual(counters, [2, 2, 1, 1, 1, 0])

    def test_bank_and_start_taken_at_beat0(self):
        block = self.block
        block.write(m.start_address(1, 3), m.start_entry(m.REJECT_STATE, 0))
        vectors = self.beats((1, 3, 64, 0x11))
        block.write(m.CONTROL, 1)
        vectors += self.beats((0, 3, 64, 0x22), (1, 3, 64, 0x33), (0, 3, 64, 0x44))
        self.assertEqual([vector.error for vector in vectors], [m.ACCEPT, m.REJECT])

    def test_staged_row_write(self):
        block = self.block
        self.assertEqual(block.write(m.rule_address(5, 0), 0xFFFF1234), m.OKAY)
        self.assertEqual(block.write(m.rule_address(9, 1), 0xFFFF3F07), m.OKAY)
        self.assertEqual(block.read(m.rule_address(5, 0)), (m.OKAY, 0))
        self.assertEqual(block.write(m.rule_address(3, 2), 0xFFFFFFFF), m.OKAY)
        self.assertEqual([block.read(m.rule_address(3, word))[1] for word in range(3)],
                         [0xFFFF1234, 0x00033F07, 0x003F1F3F])
        self.assertEqual(block.rules[5], Rule())
        self.assertEqual(block.rules[9], Rule())

    def test_slverr(self):
        block = self.block
        self.assertEqual(block.write(m.CONTROL + 1, 1), m.SLVERR)
        self.assertEqual(block.write(m.CONTROL, 1, strobe=0x7), m.SLVERR)
        self.assertEqual(block.write(m.BLOCK_ID, 1), m.SLVERR)
        self.assertEqual(block.write(m.HEADS_IN, 1), m.SLVERR)
        self.assertEqual(block.write(m.RULE_BASE + 0xC, 1), m.SLVERR)
        self.assertEqual(block.write(0x2400, 1), m.SLVERR)
        self.assertEqual(block.read(0x0028), (m.SLVERR, 0))
        self.assertEqual(block.read(m.BLOCK_ID), (m.OKAY, 0x50525301))
        self.assertEqual(block.read(m.CONTROL), (m.OKAY, 0))

    def test_no_match_counter(self):
        # row 0 takes any key in state 0 only, so port 1 starting in state 1 finds no row
        block = self.block
        block.write(m.start_address(0, 1), m.start_entry(1, 0))
        self.assertEqual(block.read(m.NO_MATCHES), (m.OKAY, 0))
        vectors = self.beats((1, 0, 64, 0x11), (0, 0, 64, 0x11), (1, 1, 64, 0x11), (0, 1, 64, 0x11),
                             (1, 1, 1, 0x11), (0, 1, 1, 0x11), (1, 1, 64, 0x11), (1, 1, 64, 0x11), (0, 1, 64, 0x11))
        self.assertEqual([vector.error for vector in vectors],
                         [m.ACCEPT, m.NO_MATCH, m.KEY_BEYOND_PACKET, m.FRAMING, m.NO_MATCH])
        self.assertEqual(block.read(m.NO_MATCHES), (m.OKAY, 2))
        self.assertEqual(block.read(m.PARSE_ERRORS), (m.OKAY, 4))

        # read-only, cleared by a core reset, wraps at 2^32
        self.assertEqual(block.write(m.NO_MATCHES, 0), m.SLVERR)
        self.assertEqual(block.read(m.NO_MATCHES), (m.OKAY, 2))
        block.reset_core()
        self.assertEqual(block.read(m.NO_MATCHES), (m.OKAY, 0))
        block.write(m.start_address(0, 1), m.start_entry(1, 0))
        block.counters[m.NO_MATCHES] = 0xFFFFFFFF
        self.beats((1, 1, 64, 0x11), (0, 1, 64, 0x11))
        self.assertEqual(block.read(m.NO_MATCHES), (m.OKAY, 0))

    def test_programs_lost_after_bist(self):
        block = self.block
        block.memory_bist()
        self.assertEqual(block.read(m.STATUS), (m.OKAY, 0b1001))
        self.assertEqual(block.write(m.STATUS, 0xFFFFFFF7), m.OKAY)
        self.assertEqual(block.read(m.STATUS), (m.OKAY, 0b1001))
        self.assertEqual(block.write(m.STATUS, 0b1000), m.OKAY)
        self.assertEqual(block.read(m.STATUS), (m.OKAY, 0b0001))
        block.beat(1, 0, 64, bytes(64))
        self.assertEqual(block.read(m.STATUS), (m.OKAY, 0b0010))
        with self.assertRaises(m.UndefinedOutcome):
            block.beat(0, 0, 64, bytes(64))

    def test_unwritten_extract_word(self):
        block = m.Prs()
        block.write(m.rule_address(0, 1), 0x00010000)
        block.write(m.rule_address(0, 2), ACCEPT_STATE)
        with self.assertRaises(m.UndefinedOutcome):
            block.beat(1, 0, 64, bytes(64))
            block.beat(0, 0, 64, bytes(64))


if __name__ == "__main__":
    unittest.main()
