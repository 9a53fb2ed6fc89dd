import sys
import tempfile
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import ebuf_model as model
import generate_cases
from ebuf_model import Word


def burst_words(count, alloc_id=0x155, nbytes=3, eob=True, first_data=0, err_at=()):
    words = []
    for i in range(count):
        data = int.from_bytes(bytes((4 * (first_data + i) + b) & 0xFF for b in range(4)), "little")
        last = eob and i == count - 1
        words.append(Word(data=data, sob=i == 0, eob=last, err=i in err_at,
                          nbytes=nbytes if last else 3, alloc_id=alloc_id))
    return words


def run(words, drops=None, disabled=()):
    bursts = model.parse_bursts(words, disabled)
    return bursts, model.port_lines(bursts, drops), model.port_counters(bursts, drops)


class HandWorked(unittest.TestCase):
    def test_three_word_burst(self):
        _, lines, counters = run(burst_words(3, nbytes=1))
        self.assertEqual(len(lines), 1)
        line = lines[0]
        self.assertEqual(line.data, int.from_bytes(bytes(range(10)), "little"))
        self.assertEqual(line.nbytes, 9)
        self.assertEqual((line.sop, line.eop, line.sob, line.eob, line.err, line.dropped),
                         (True, True, True, True, False, False))
        self.assertEqual(line.alloc_id, 0x155)
        self.assertEqual(counters, model.Counters(1, 0, 0))

    def test_129_words_cut_at_512_bytes(self):
        bursts, lines, _ = run(burst_words(129, nbytes=2))
        self.assertEqual([len(s.words) for s in bursts[0].segments], [128, 1])
        self.assertEqual(len(lines), 33)
        first, last = lines[:32], lines[32]
        self.assertTrue(first[0].sop and not first[0].eop)
        self.assertTrue(first[31].eop and first[31].nbytes == 15)
        self.assertTrue(all(line.sob and not line.eob for line in first))
        self.assertEqual((last.sop, last.eop, last.sob, last.eob, last.nbytes), (True, True, False, True, 2))
        self.assertEqual(last.data, int.from_bytes(bytes(range(512 & 0xFF, (512 & 0xFF) + 3)), "little"))

    def test_line_data_realigned(self):
        # A burst of 5 words gives one full line and one of 4 bytes.
        _, lines, _ = run(burst_words(5))
        self.assertEqual(lines[0].data, int.from_bytes(bytes(range(16)), "little"))
        self.assertEqual(lines[1].data, int.from_bytes(bytes(range(16, 20)), "little"))
        self.assertEqual((lines[0].nbytes, lines[1].nbytes), (15, 3))

    def test_partial_end_word_masked(self):
        words = [Word(data=0xDDCCBBAA, sob=True, eob=True, nbytes=0, alloc_id=7)]
        _, lines, _ = run(words)
        self.assertEqual((lines[0].data, lines[0].nbytes), (0xAA, 0))

    def test_forced_close(self):
        words = burst_words(5, eob=False) + burst_words(2, alloc_id=9)
        bursts, lines, counters = run(words)
        self.assertTrue(bursts[0].truncated)
        self.assertEqual(len(lines), 3)
        self.assertTrue(all(line.err and line.eob and line.sob for line in lines[:2]))
        self.assertEqual(lines[1].nbytes, 3)
        self.assertEqual((lines[2].burst_index, lines[2].alloc_id, lines[2].err), (1, 9, False))
        self.assertEqual(counters, model.Counters(2, 0, 1))

    def test_one_word_burst_after_forced_close_at_cut(self):
        words = burst_words(128, eob=False) + burst_words(1, alloc_id=3, nbytes=0)
        _, lines, counters = run(words)
        self.assertEqual(len(lines), 34)
        self.assertFalse(any(line.eob or line.err for line in lines[:32]))
        closing = lines[32]
        self.assertEqual((closing.sop, closing.eop, closing.dropped, closing.sob, closing.eob, closing.err),
                         (True, True, True, False, True, True))
        self.assertEqual((closing.burst_index, closing.data, closing.nbytes), (0, 0, 0))
        single = lines[33]
        self.assertEqual((single.burst_index, single.sob, single.eob, single.nbytes), (1, True, True, 0))
        self.assertEqual(counters, model.Counters(2, 0, 1))

    def test_drop_after_queued_segment_gives_marker(self):
        words = burst_words(300, alloc_id=0x2001) + burst_words(2)
        bursts, lines, counters = run(words, drops={0: 1})
        self.assertEqual(len(lines), 32 + 1 + 1)
        marker = lines[32]
        self.assertEqual((marker.sop, marker.eop, marker.dropped, marker.sob, marker.eob, marker.err),
                         (True, True, True, False, True, False))
        self.assertEqual((marker.alloc_id, marker.data, marker.nbytes), (0x2001, 0, 0))
        self.assertEqual(counters, model.Counters(1, 1, 0))

    def test_drop_in_first_segment_leaves_nothing(self):
        _, lines, counters = run(burst_words(300) + burst_words(1), drops={0: 0})
        self.assertEqual([line.burst_index for line in lines], [1])
        self.assertEqual(counters, model.Counters(1, 1, 0))

    def test_drop_outcomes(self):
        bursts = model.parse_bursts(burst_words(200))
        outcomes = model.drop_outcomes(bursts[0])
        self.assertEqual([len(lines) for lines in outcomes], [0, 33])
        with self.assertRaises(ValueError):
            model.burst_lines(bursts[0], 2)

    def test_stray_words_discarded(self):
        stray = [Word(data=1, eob=True), Word(data=2, err=True)]
        words = stray + burst_words(2) + stray + burst_words(1)
        bursts, lines, counters = run(words)
        self.assertEqual(len(bursts), 2)
        self.assertEqual([line.burst_index for line in lines], [0, 1])
        self.assertEqual(counters, model.Counters(2, 0, 0))

    def test_disabled_burst_keeps_its_index(self):
        words = burst_words(3) + burst_words(6, alloc_id=1) + burst_words(2, alloc_id=2)
        bursts, lines, counters = run(words, disabled={1})
        self.assertEqual([line.burst_index for line in lines], [0, 2])
        self.assertEqual(counters, model.Counters(2, 0, 0))

    def test_err_per_segment(self):
        _, lines, counters = run(burst_words(200, err_at=(130,)))
        self.assertFalse(any(line.err for line in lines[:32]))
        self.assertTrue(all(line.err for line in lines[32:]))
        self.assertEqual(counters, model.Counters(1, 0, 1))

    def test_counters(self):
        words = (burst_words(4) + burst_words(3, err_at=(1,)) + burst_words(9, eob=False)
                 + burst_words(130) + burst_words(2) + burst_words(1))
        _, _, counters = run(words, drops={3: 1}, disabled={4})
        self.assertEqual(counters, model.Counters(bursts=4, drops=1, errors=2))


def disable_run(words, close, drops=None):
    bursts = model.parse_bursts(words, closes=(close,), disable_rule=model.CLOSE_RULE)
    return bursts, model.port_lines(bursts, drops), model.port_counters(bursts, drops)


def trial_store():
    return model.PortStore()


class PortDisable(unittest.TestCase):
    def test_release_rule_completes_the_burst(self):
        words = burst_words(300)
        bursts = model.parse_bursts(words, closes=(200,))
        self.assertEqual([len(s.words) for s in bursts[0].segments], [128, 128, 44])
        self.assertFalse(bursts[0].truncated)

    def test_close_in_mid_segment(self):
        bursts, lines, counters = disable_run(burst_words(300, eob=False), 200)
        self.assertEqual([len(s.words) for s in bursts[0].segments], [128, 72])
        self.assertEqual(len(lines), 32 + 18)
        self.assertTrue(all(line.eob and line.err and not line.sob for line in lines[32:]))
        self.assertFalse(any(line.eob or line.err for line in lines[:32]))
        self.assertEqual(counters, model.Counters(1, 0, 1))

    def test_close_in_closed_cycle_after_cut(self):
        _, lines, counters = disable_run(burst_words(300, eob=False), 128)
        self.assertEqual(len(lines), 33)
        closer = lines[32]
        self.assertEqual((closer.sop, closer.eop, closer.dropped, closer.sob, closer.eob, closer.err),
                         (True, True, True, False, True, True))
        self.assertFalse(lines[31].eob)
        self.assertEqual(counters, model.Counters(1, 0, 1))

    def test_close_on_the_end_word(self):
        words = burst_words(132)
        _, lines, counters = disable_run(words, 131)
        self.assertEqual((lines[-1].nbytes, lines[-1].eob, lines[-1].err), (11, True, True))
        self.assertEqual(counters, model.Counters(1, 0, 1))
        _, lines, counters = disable_run(words, 132)
        self.assertEqual((lines[-1].nbytes, lines[-1].eob, lines[-1].err), (15, True, False))
        self.assertEqual(counters, model.Counters(1, 0, 0))

    def test_words_after_close_ignored(self):
        # The burst goes on after the port is enabled again, and only a new sob is taken.
        words = burst_words(40, eob=False) + burst_words(20, first_data=40)[1:] + burst_words(3, alloc_id=7)
        bursts, lines, counters = disable_run(words, 30)
        self.assertEqual([len(s.words) for b in bursts for s in b.segments], [30, 3])
        self.assertEqual([line.burst_index for line in lines], [0] * 8 + [1])
        self.assertEqual(counters, model.Counters(2, 0, 1))

    def test_idle_stream_closes(self):
        for count, segments, last_lines in ((300, [128, 128, 44], 11), (256, [128, 128, 0], 1)):
            words = burst_words(count, eob=False)
            bursts, lines, counters = disable_run(words, len(words))
            self.assertEqual([len(s.words) for s in bursts[0].segments], segments)
            self.assertEqual(len(lines), 64 + last_lines)
            self.assertTrue(lines[-1].eob and lines[-1].err)
            self.assertEqual(counters, model.Counters(1, 0, 1))
            self.assertEqual(model.parse_bursts(words)[0].complete, False)

    def test_skid_full_at_close(self):
        # Both banks keep 23 free lines, so the ninth line past them finds the skid full.
        fill = []
        for count in [128] * 14 + [36] * 2:
            fill += burst_words(count)
        words = fill + burst_words(208, eob=False)
        outcomes = model.close_outcomes(words, len(fill) + 120, len(fill) + 132, store=trial_store)
        for close, (lines, counters) in outcomes.items():
            taken = close - len(fill)
            if taken <= 124:
                self.assertEqual(lines[-1].eob and lines[-1].err, True, taken)
                self.assertEqual(counters, model.Counters(17, 0, 1), taken)
            else:
                self.assertEqual(lines[-1].burst_index, 15, taken)
                self.assertEqual(counters, model.Counters(16, 1, 0), taken)

    def test_queue_reserve_at_close(self):
        fill = []
        for _ in range(63):
            fill += burst_words(1)
        words = fill + burst_words(208, eob=False)
        outcomes = model.close_outcomes(words, len(fill) + 60, len(fill) + 140, store=trial_store)
        for close, (lines, counters) in outcomes.items():
            self.assertEqual(len(lines), 63, close)
            self.assertEqual(counters, model.Counters(63, 1, 0), close)

    def test_queue_reserve_after_one_cut(self):
        # With two entries free the first cut and its closer both fit, and the second cut drops.
        fill = []
        for _ in range(62):
            fill += burst_words(1)
        words = fill + burst_words(340, eob=False)
        outcomes = model.close_outcomes(words, len(fill) + 127, len(fill) + 300, store=trial_store)
        for close, (lines, counters) in outcomes.items():
            taken = close - len(fill)
            if taken <= 128:
                self.assertTrue(lines[-1].eob and lines[-1].err, taken)
                self.assertEqual(counters, model.Counters(63, 0, 1), taken)
            else:
                self.assertEqual(len(lines), 62 + 32 + 1, taken)
                self.assertTrue(lines[-1].dropped and not lines[-1].err, taken)
                self.assertEqual(counters, model.Counters(62, 1, 0), taken)
        self.assertTrue(outcomes[len(fill) + 128][0][-1].dropped)

    def test_unknown_rule(self):
        with self.assertRaises(ValueError):
            model.parse_bursts([], disable_rule="wait")


class Records(unittest.TestCase):
    def test_stimulus_record(self):
        word = Word(data=0xDEADBEEF, sob=True, eob=True, nbytes=1, alloc_id=0x1234, idle=2)
        self.assertEqual(model.stimulus_record(word), "0002c11234deadbeef")
        self.assertEqual(model.unpack_stimulus("0002c11234deadbeef"), word)

    def test_expected_record(self):
        line = model.Line(1, True, True, True, False, True, False, 0, 0x2ABC, 0)
        value = (1 << 156) | (0b111010 << 150) | (0x2ABC << 128)
        self.assertEqual(model.expected_record(line), f"{value:043x}")
        self.assertEqual(model.unpack_expected(model.expected_record(line)), line)

    def test_idle_overflow(self):
        with self.assertRaises(ValueError):
            model.stimulus_record(Word(data=0, idle=1 << 16))

    def test_generated_case_matches_model(self):
        with tempfile.TemporaryDirectory() as folder:
            case = generate_cases.Case("errors", 1)
            generate_cases.case_errors(case)
            generate_cases.write_case(case, Path(folder))
            root = Path(folder) / "errors"
            for port in range(model.PORTS):
                stimulus = read_records(root / f"stimulus_p{port}.hex")
                expected = read_records(root / f"expected_p{port}.hex")
                words = [model.unpack_stimulus(text) for text in stimulus]
                lines = model.port_lines(model.parse_bursts(words))
                self.assertEqual([model.expected_record(line) for line in lines] or ["0" * 43], expected)
            self.assertEqual(len(read_records(root / "counters.hex")), 8)
            self.assertEqual(read_records(root / "drops.hex"), ["000000"])


def read_records(path):
    text = path.read_text().splitlines()
    if text[0] != generate_cases.HEADER:
        raise ValueError(f"{path}: no generator header")
    return text[1:]


class GeneratorChecks(unittest.TestCase):
    def test_window_check_catches_overload(self):
        stream = generate_cases.Stream(generate_cases.random.Random(5))
        generate_cases.line_rate_traffic(stream, 7000)
        generate_cases.window_check(stream.words, 2200)
        with self.assertRaises(ValueError):
            generate_cases.window_check(stream.words, 5000)

    def test_queue_peak_catches_dense_short_bursts(self):
        stream = generate_cases.Stream(generate_cases.random.Random(6))
        for _ in range(200):
            stream.burst(3, pace="peak")
            stream.gap(2)
        self.assertGreater(generate_cases.queue_peak(stream.words), 48)

    def test_sweep_drops_when_queue_full(self):
        words = [Word(data=i, sob=True, eob=True, nbytes=3) for i in range(80)]
        kinds = generate_cases.sweep(words)
        self.assertNotIn(60, kinds)
        self.assertEqual(kinds[70][0], 2)


def one_word_bursts(count, gap=3):
    return [Word(data=i, sob=True, eob=True, nbytes=3, idle=gap if i else 0) for i in range(count)]


def stall(lane, first, end):
    def ready(which, cycle):
        return not (which == lane and first <= cycle < end)
    return ready


class HeldPort(unittest.TestCase):
    def test_taken_segment_frees_its_entry(self):
        # 63 descriptors wait behind the one a stalled lane took; the 64th close finds one entry free.
        drops = model.PortStore(taken=1).run(one_word_bursts(81))
        self.assertEqual(sorted(drops), list(range(64, 81)))
        self.assertTrue(all(queued == 0 for queued in drops.values()))

    def test_without_taken_segment(self):
        drops = model.PortStore().run(one_word_bursts(81))
        self.assertEqual(sorted(drops), list(range(63, 81)))


def full_banks():
    # Sixteen 512-byte segments, alternating, leave both banks at exactly 256 lines.
    return burst_words(2048)


def skid_lines(store):
    return [(entry.bank, entry.line, entry.ends) for entry in store.skid]


class SharedSkid(unittest.TestCase):
    def test_shared_line_takes_one_entry(self):
        # The singles alternate between the banks. Line 256 of each bank takes its oldest entry and
        # one more behind it, and every later line takes one entry, so the 19th single drops.
        store = model.PortStore()
        drops = store.run(full_banks() + one_word_bursts(30))
        self.assertEqual(sorted(drops), list(range(19, 31)))

        store = model.PortStore()
        store.run(full_banks() + one_word_bursts(8))
        self.assertEqual(skid_lines(store), [(0, 256, 1), (1, 256, 1), (0, 256, 3), (1, 256, 3)])

    def test_short_segments_share_entries(self):
        # One-word and three-word bursts take 8 entries for the lines of the first ten.
        words = full_banks()
        for size in (1, 3) * 10:
            words += burst_words(size)
        drops = model.PortStore().run(words)
        self.assertEqual(sorted(drops), list(range(11, 21)))

    def test_blocked_bank_does_not_hold_the_other(self):
        # Bank 0 leaves 7 lines of the third burst waiting past its 36 lines, while the
        # fourth burst fits the 4 lines that bank 1 has left. The third burst is not complete.
        store = model.PortStore(bank_lines=36)
        words = burst_words(128) + burst_words(128) + burst_words(44) + burst_words(16)
        self.assertEqual(store.run(words), {})
        self.assertEqual([entry.line for entry in store.skid], list(range(36, 43)))
        self.assertEqual(store.complete, [1, 2])

    def test_oldest_entry_not_updated(self):
        # With 5 entries, singles 5 to 8 update the line 256 entries behind each bank's oldest, and
        # the ninth single's line 257 fills the skid. Updating the oldest as well would let 17 pass.
        drops = model.PortStore(skid_lines=5).run(full_banks() + one_word_bursts(30))
        self.assertEqual(sorted(drops), list(range(10, 31)))

    def test_drop_keeps_updated_entry(self):
        # The 30-word burst updates the third single's entry, takes four more and drops. Its four
        # are freed, and the third single's entry stays with its end count for the sixth to raise.
        store = model.PortStore()
        words = full_banks() + one_word_bursts(4) + burst_words(30) + one_word_bursts(2)
        self.assertEqual(store.run(words), {5: 0})
        self.assertEqual(len(store.skid), 4)
        self.assertEqual(skid_lines(store), [(0, 256, 1), (1, 256, 1), (0, 256, 2), (1, 256, 2)])
        self.assertEqual(store.complete, [8, 8])


class LaneReplay(unittest.TestCase):
    def run_replay(self, segments, ready, rule, until=400):
        return model.Replay(segments, ready, rule).run(until)

    def test_lone_segment_latency(self):
        segment = model.Replayed(3, 0, 100, 4)
        self.run_replay([segment], stall(0, 0, 0), model.READY_RULE)
        self.assertEqual(segment.first_valid - segment.close, 16)
        self.assertEqual(segment.grant + 7, segment.first_valid)
        self.assertEqual(segment.done, segment.first_valid + 3)

    def test_ready_lane_wins_over_stalled_empty_lane(self):
        for rule in model.RULES:
            segment = model.Replayed(3, 0, 100, 4)
            self.run_replay([segment], stall(0, 50, 300), rule)
            self.assertEqual((segment.lane, segment.waited()), (1, 0), rule)

    def test_stalled_empty_lane_takes_segment_beside_busy_lane(self):
        for rule, lane, waited in ((model.EMPTY_RULE, 0, True), (model.READY_RULE, 1, False)):
            busy = model.Replayed(1, 0, 100, 32)
            single = model.Replayed(5, 0, 115, 1)
            self.run_replay([busy, single], stall(0, 50, 300), rule)
            self.assertEqual(busy.lane, 1)
            self.assertEqual((single.lane, single.waited() > 40), (lane, waited), rule)
            if waited:
                self.assertEqual(single.first_moved, 300)

    def test_port_replays_one_segment_at_a_time(self):
        first = model.Replayed(2, 0, 100, 8)
        second = model.Replayed(2, 1, 101, 1)
        self.run_replay([first, second], stall(0, 0, 0), model.EMPTY_RULE)
        self.assertGreater(second.grant, first.done)

    def test_unknown_rule(self):
        with self.assertRaises(ValueError):
            model.Replay([], stall(0, 0, 0), "late")


class StalledCase(unittest.TestCase):
    def test_catches_and_drops(self):
        case = generate_cases.Case("stalled_engine", 114)
        generate_cases.case_stalled_engine(case)
        generate_cases.classify(case)
        self.assertEqual(set(case.holds), set(generate_cases.STALL_CATCH_PORTS))
        drops = sorted(index for (port, index) in case.drop_kinds if port == 5)
        self.assertEqual(len(drops), 18)
        self.assertEqual(case.listed(2, 2), [11, 15])
        self.assertEqual(case.outcomes[(2, 11)], [1])

    def test_release_rule_takes_nothing(self):
        # Under the release 1.0 rule the stalled lane takes no segment, which the case refuses.
        case = generate_cases.Case("stalled_engine", 114)
        generate_cases.case_stalled_engine(case)
        case.rule = model.READY_RULE
        with self.assertRaises(ValueError):
            generate_cases.classify(case)

    def test_waiting_case_cannot_drop(self):
        case = generate_cases.Case("waiting_engine", 113)
        generate_cases.case_waiting_engine(case)
        for stream in case.streams:
            self.assertEqual(generate_cases.sweep(stream.words), {})


if __name__ == "__main__":
    unittest.main()
