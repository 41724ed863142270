#!/usr/bin/env python3
import pathlib
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from gab_model import (ATOMIC_DATA, ATOMIC_ERROR, COMPARE_SWAP, FETCH_ADD, OKAY, READ, READ_DATA,
                       READ_ERROR, SLVERR, STORE, STORE64, STORE_ACK, STORE_ERROR, SWAP, Flit, Memory,
                       Requester, Segment, Target, atomic_payload, store_payload, translate)

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "model"
OPCODES = {"READ": READ, "STORE": STORE, "STORE64": STORE64, "FETCH_ADD": FETCH_ADD, "SWAP": SWAP,
           "COMPARE_SWAP": COMPARE_SWAP, "READ_DATA": READ_DATA, "READ_ERROR": READ_ERROR,
           "STORE_ACK": STORE_ACK, "STORE_ERROR": STORE_ERROR, "ATOMIC_DATA": ATOMIC_DATA,
           "ATOMIC_ERROR": ATOMIC_ERROR}
LOCAL = 1
REMOTE = 2
WINDOW = 0x05_0000_0000


def bridge_pair():
    requester = Requester(LOCAL)
    requester.segments[5] = Segment(True, True, True, REMOTE, 0x1000_0000, 0xFFFF)
    return requester, Target(REMOTE)


def exchange(requester, target):
    for flit in requester.outbox:
        target.take(flit)
    requester.outbox = []
    target.run()
    for flit in target.responses:
        requester.response(flit)
    target.responses = []


class Translation(unittest.TestCase):
    def test_remote_address(self):
        segment = Segment(True, True, True, 7, 0x1234_5678_9A7F, 0xFFFF_FFFF)
        self.assertEqual(translate(segment, 0x05_0000_0100, 0, 4, 1, False),
                         (7, 0x1234_5678_9A40 + 0x100))

    def test_remote_address_wraps_at_48_bits(self):
        segment = Segment(True, True, True, 7, 0xFFFF_FFFF_FFC0, 0xFFFF_FFFF)
        self.assertEqual(translate(segment, 0x05_0000_0080, 0, 4, 1, False)[1], 0x40)

    def test_checks(self):
        segment = Segment(True, True, False, 7, 0, 0x7F)
        self.assertIsNotNone(translate(segment, 0x40, 3, 4, 1, False))
        self.assertIsNone(translate(segment, 0x40, 3, 4, 1, True))
        self.assertIsNone(translate(segment, 0x40, 0, 5, 1, False))
        self.assertIsNone(translate(segment, 0x40, 1, 4, 2, False))
        self.assertIsNone(translate(segment, 0x50, 3, 4, 1, False))
        self.assertIsNone(translate(segment, 0x80, 0, 0, 1, False))
        self.assertIsNone(translate(Segment(), 0x40, 0, 4, 1, False))

    def test_limit_is_the_last_byte(self):
        segment = Segment(True, True, True, 7, 0, 0x4F)
        self.assertIsNotNone(translate(segment, 0x40, 0, 4, 1, False))
        self.assertIsNone(translate(segment, 0x40, 1, 4, 1, False))

    def test_segment_encoding(self):
        segment = Segment(True, False, True, 0xABC, 0x1234_5678_9AC0, 0xDEAD_BEEF)
        self.assertEqual(Segment.decode(segment.encode()), segment)

    def test_head_encoding(self):
        flit = Flit(0xABC, 0x123, STORE64, 0x5A, True, False, 6)
        self.assertEqual(Flit.from_head(flit.head()), flit)
        self.assertEqual(flit.head() >> 41, 0)


class Requests(unittest.TestCase):
    def test_read_returns_lanes(self):
        requester, target = bridge_pair()
        for i in range(8):
            target.memory.write_word(0x1000_0040 + 8 * i, 0x1111 * (i + 1))
        requester.ar(3, WINDOW + 0x50, length=1, size=4)
        exchange(requester, target)
        self.assertEqual(len(requester.r_beats), 2)
        self.assertEqual(requester.r_beats[0][1], 0x4444 << 64 | 0x3333)
        self.assertEqual(requester.r_beats[1][3], True)

    def test_per_id_order_and_free_order_across_ids(self):
        requester, target = bridge_pair()
        first = requester.ar(1, WINDOW)
        requester.ar(2, WINDOW + 0x40)
        second = requester.ar(1, WINDOW + 0x80)
        target_flits = requester.outbox
        requester.outbox = []
        for flit in reversed(target_flits):
            target.take(flit)
        target.run()
        for flit in target.responses:
            requester.response(flit)
        self.assertEqual([beat[0] for beat in requester.r_beats], [2, 1, 1])
        self.assertLess(first, second)

    def test_invalid_read_completes_in_order(self):
        requester, target = bridge_pair()
        requester.ar(1, WINDOW)
        requester.ar(1, WINDOW + 0x10_0000)
        self.assertEqual(requester.r_beats, [])
        exchange(requester, target)
        self.assertEqual([beat[2] for beat in requester.r_beats], [OKAY, SLVERR])

    def test_b_in_aw_order_and_not_posted(self):
        requester, target = bridge_pair()
        requester.aw(4, WINDOW)
        requester.w(0xAA, 0xFFFF, True)
        requester.aw(5, WINDOW + 0x100_0000)
        requester.w(0xBB, 0xFFFF, True)
        self.assertEqual(requester.b_responses, [])
        exchange(requester, target)
        self.assertEqual(requester.b_responses, [(4, OKAY), (5, SLVERR)])
        self.assertEqual(target.memory.read_word(0x1000_0000), 0xAA)

    def test_burst_write_is_store64(self):
        requester, target = bridge_pair()
        requester.aw(0, WINDOW + 0x20, length=1, size=4)
        requester.w(0x11, 0x0001, False)
        requester.w(0x22, 0x0001, True)
        self.assertEqual([flit.opcode for flit in requester.outbox], [STORE64] * 3)
        exchange(requester, target)
        self.assertEqual(target.memory.read(0x1000_0020, 17), bytes([0x11] + [0] * 15 + [0x22]))


class Service(unittest.TestCase):
    def serve(self, memory, *requests):
        target = Target(REMOTE, memory)
        for tag, (opcode, payload) in enumerate(requests):
            target.take(Flit(REMOTE, LOCAL, opcode, tag, True, True, 0, payload))
        target.run()
        return target.responses

    def test_atomics(self):
        memory = Memory()
        memory.write_word(0x100, 5)
        responses = self.serve(memory,
                               (FETCH_ADD, atomic_payload(0x100, 3)),
                               (SWAP, atomic_payload(0x100, 9)),
                               (COMPARE_SWAP, atomic_payload(0x100, 1, 8)),
                               (COMPARE_SWAP, atomic_payload(0x100, 2, 9)),
                               (FETCH_ADD, atomic_payload(0x100, -1)))
        self.assertEqual([flit.data for flit in responses], [5, 8, 9, 9, 2])
        self.assertEqual(memory.read_word(0x100), 1)

    def test_misaligned_atomic(self):
        memory = Memory()
        responses = self.serve(memory, (FETCH_ADD, atomic_payload(0x104, 1)))
        self.assertEqual(responses[0].opcode, ATOMIC_ERROR)
        self.assertEqual(memory.bytes, {})

    def test_memory_errors(self):
        memory = Memory()
        memory.error_blocks.add(0x100 >> 6)
        responses = self.serve(memory, (READ, 0x100), (STORE, store_payload(0x110, 1)),
                               (SWAP, atomic_payload(0x108, 1)))
        self.assertEqual([flit.opcode for flit in responses], [READ_ERROR, STORE_ERROR, ATOMIC_ERROR])

    def test_unexpected_flits(self):
        target = Target(REMOTE)
        target.take(Flit(REMOTE, LOCAL, STORE64, 0, False, False, 0))
        target.take(Flit(REMOTE, LOCAL, STORE_ACK, 0, True, True, 0))
        target.take(Flit(REMOTE, LOCAL, READ, 0, True, False, 0))
        target.take(Flit(REMOTE, LOCAL, READ, 0, False, True, 0))
        self.assertEqual([reason for _, reason in target.dropped],
                         ["body flit with no open packet", "not a request", "wrong flit count"])


class Drops(unittest.TestCase):
    def test_stale_epoch_after_core_reset(self):
        requester, target = bridge_pair()
        requester.ar(0, WINDOW)
        old = requester.outbox
        requester.core_reset()
        requester.ar(0, WINDOW)
        for flit in old:
            target.take(flit)
        target.run()
        self.assertEqual(requester.response(target.responses[0]), "stale epoch")
        self.assertEqual(requester.r_beats, [])

    def test_epoch_wraps_after_eight_resets(self):
        requester = Requester(LOCAL, epoch=7)
        requester.core_reset()
        self.assertEqual(requester.epoch, 0)

    def test_second_half_dropped(self):
        requester, target = bridge_pair()
        requester.ar(0, WINDOW)
        exchange(requester, target)
        requester.ar(0, WINDOW)
        flit = requester.outbox[0]
        half = Flit(LOCAL, REMOTE, READ_DATA, flit.tag, True, False, requester.epoch, 1)
        self.assertIsNone(requester.response(half))
        self.assertEqual(requester.response(half), "half already arrived")

    def test_timeout_and_hold(self):
        requester, target = bridge_pair()
        tag = requester.ar(0, WINDOW)
        flits = requester.outbox
        requester.outbox = []
        for _ in range(3):
            requester.tick()
        self.assertEqual(requester.r_beats, [(0, 0, SLVERR, True)])
        self.assertNotEqual(requester.free_tag(), tag)
        for flit in flits:
            target.take(flit)
        target.run()
        self.assertEqual(requester.response(target.responses[0]), "tag not waiting")
        for _ in range(3):
            requester.tick()
        self.assertEqual(requester.free_tag(), tag)

    def test_timeout_zero_stops_the_tick(self):
        requester, _ = bridge_pair()
        requester.timeout = 0
        requester.aw(0, WINDOW)
        requester.w(1, 0xFFFF, True)
        for _ in range(10):
            requester.tick()
        self.assertEqual(requester.b_responses, [])


def run_case(path):
    requester, target = bridge_pair()
    expected_responses = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        command, args = words[0], [int(word, 0) if word[0].isdigit() or word[0] == "-" else word
                                   for word in words[1:]]
        where = f"{path.name}:{number}"
        if command == "memory":
            target.memory.write_word(args[0], args[1])
        elif command == "flit":
            src, opcode, tag, first, last, epoch, payload = args
            target.take(Flit(REMOTE, src, OPCODES[opcode], tag, bool(first), bool(last), epoch, payload))
        elif command == "target-reset":
            target.core_reset()
        elif command == "run":
            target.run()
            expected_responses = list(target.responses)
            target.responses = []
        elif command == "expect-response":
            src, opcode, tag, data = args
            flit = expected_responses.pop(0)
            assert (flit.dest, flit.opcode, flit.tag, flit.data) == (src, OPCODES[opcode], tag, data), \
                f"{where}: response {flit}"
        elif command == "expect-no-response":
            assert not expected_responses, f"{where}: responses left {expected_responses}"
        elif command == "expect-dropped":
            reason = " ".join(words[1:])
            assert target.dropped and target.dropped.pop(0)[1] == reason, f"{where}: drops {target.dropped}"
        elif command == "expect-memory":
            value = target.memory.read_word(args[0])
            assert value == args[1], f"{where}: memory {value:#x}"
        elif command == "ar":
            requester.ar(*args)
        elif command == "aw":
            requester.aw(*args)
        elif command == "w":
            requester.w(args[0], args[1], bool(args[2]))
        elif command == "exchange":
            exchange(requester, target)
        elif command == "respond":
            opcode, tag, first, last, data = args
            requester.outbox = [flit for flit in requester.outbox if flit.tag != tag]
            requester.response(Flit(LOCAL, REMOTE, OPCODES[opcode], tag, bool(first), bool(last),
                                    requester.epoch, data))
        elif command == "requester-reset":
            requester.core_reset()
        elif command == "tick":
            requester.tick()
        elif command == "expect-r":
            beat = requester.r_beats.pop(0)
            assert beat == tuple(args[:3]) + (bool(args[3]),), f"{where}: R beat {beat}"
        elif command == "expect-b":
            response = requester.b_responses.pop(0)
            assert response == tuple(args), f"{where}: B {response}"
        else:
            raise ValueError(f"{where}: unknown command {command}")


class Counterexamples(unittest.TestCase):
    def test_cases(self):
        paths = sorted(CASES.glob("*.txt"))
        self.assertTrue(paths, f"no cases in {CASES}")
        for path in paths:
            with self.subTest(case=path.name):
                run_case(path)


if __name__ == "__main__":
    unittest.main()
