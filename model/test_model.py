import pathlib
import sys
import tempfile
import unittest

import numpy

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import make_cases
from demod_model import (
    BL, BLOCKED, CONFIG, CTRL, FREQ, HOP_BLOCKED, INFO, SCHED, STALE, STATUS, THRESH, TT,
    Demodulator, Frame, TimingError, close_value, config_fields, config_value, magnitude, pack_beat,
    pack_result, phase, rotate, round_shift, sched_value, table_word,
)


class Arithmetic(unittest.TestCase):
    def test_rotate(self):
        word = table_word(100, -200)
        self.assertEqual(rotate(word, 0), (100, -200))
        self.assertEqual(rotate(word, 1), (200, 100))
        self.assertEqual(rotate(word, 2), (-100, 200))
        self.assertEqual(rotate(word, 3), (-200, -100))

    def test_negate_minimum(self):
        word = table_word(-512, -512)
        self.assertEqual(rotate(word, 2), (-512, -512))
        self.assertEqual(rotate(word, 1), (-512, -512))

    def test_spare_bits_ignored(self):
        self.assertEqual(rotate(0xFC00FC00 | table_word(7, -3), 0), (7, -3))

    def test_phase(self):
        self.assertEqual(phase(3, 400), 176)
        self.assertEqual(phase(1023, 2), 1022)

    def test_round_half_up(self):
        self.assertEqual(round_shift(6, 2), 2)
        self.assertEqual(round_shift(5, 2), 1)
        self.assertEqual(round_shift(-6, 2), -1)
        self.assertEqual(round_shift(-7, 2), -2)
        self.assertEqual(round_shift(-3, 1), -1)
        self.assertEqual(round_shift(-3, 0), -3)
        self.assertEqual(round_shift((1 << 27) - 1, 12), 32768)

    def test_close(self):
        self.assertEqual(close_value(0, 0, -32768), 32767)
        self.assertEqual(close_value(100, 0, 32767), -32667)
        self.assertEqual(close_value(-(1 << 27), 12, 0), -32768)
        self.assertEqual(close_value(-(1 << 27), 12, 1), -32768)
        self.assertEqual(close_value(40000, 0, 7233), 32767)
        self.assertEqual(close_value(40000, 1, -12767), 32767)
        self.assertEqual(close_value(40002, 1, -12766), 32767)

    def test_magnitude(self):
        self.assertEqual(magnitude(-32768, 5), 32770)
        self.assertEqual(magnitude(3, -7), 8)

    def test_packing(self):
        self.assertEqual(pack_result((1, -1), (-2, 3)), 0x0003FFFEFFFF0001)
        self.assertEqual(pack_result((-32768, 32767), None), 0x000000007FFF8000)
        self.assertEqual(pack_beat([1, -1, -512, 511]), 0x7FE00FFC01)


class Registers(unittest.TestCase):
    def setUp(self):
        self.model = Demodulator(26)

    def test_reset_values(self):
        self.assertEqual(self.model.read(INFO), 26)
        self.assertEqual(self.model.read(THRESH + 4 * 15), 0xFFFFFFFF)
        self.assertEqual(self.model.read(STATUS), 0)

    def test_config(self):
        good = config_value(blocks=3, windows=2, shift=12, slots=5)
        self.assertTrue(self.model.write(CONFIG, good | 0xFFF0F008))
        self.assertEqual(self.model.read(CONFIG), good)
        self.assertEqual(config_fields(good), {"blocks": 3, "windows": 2, "shift": 12, "slots": 5})
        self.assertFalse(self.model.write(CONFIG, config_value(blocks=1, windows=1, shift=13, slots=1)))
        self.assertEqual(self.model.read(CONFIG), good)

    def test_schedule(self):
        self.assertFalse(self.model.write(SCHED, sched_value([3, 4, 3, 5])))
        self.assertFalse(self.model.write(SCHED, sched_value([3, 26, None, 5])))
        self.assertEqual(self.model.read(SCHED), 0)
        value = sched_value([3, 4, 3, 5], [True, True, False, True])
        self.assertTrue(self.model.write(SCHED + 4, value | 0x60606060))
        self.assertEqual(self.model.read(SCHED + 4), 0x85038483)

    def test_map_limits(self):
        self.assertTrue(self.model.write(FREQ + 4 * 25, 0xFFFFF))
        self.assertEqual(self.model.read(FREQ + 4 * 25), 0x3FF)
        self.assertFalse(self.model.write(FREQ + 4 * 26, 1))
        self.assertIsNone(self.model.read(FREQ + 4 * 26))
        self.assertIsNone(self.model.read(0x020))
        self.assertIsNone(self.model.read(0xC00))
        self.assertTrue(self.model.write(TT + 0xC00 + 4 * 255, 0xDEADBEEF))
        self.assertEqual(self.model.read(TT + 0xC00 + 4 * 255), 0xDEADBEEF)
        self.assertTrue(self.model.write(BL + 4 * 255, 0x12345678))
        self.assertEqual(self.model.read(BL + 4 * 255), 0x12345678)


class Window(unittest.TestCase):
    # Bin 0 at code 0 always reads TT0[0] = (2, -1). Bin 21 at code 256 reads
    # TT2[0] = (3, 5) and turns one quadrant a vector, and the samples are
    # nonzero only at n = 1 mod 4, where it gives (-5, 3). Eight such vectors
    # of value r + 1 make bin 0 (16, -8) and bin 21 (-40, 24) for r = 0.
    def test_hand_window(self):
        model = Demodulator(24)
        model.write(CONFIG, config_value(blocks=1, windows=1, shift=0, slots=1))
        model.write(SCHED, sched_value([0, None, 21, None], [True, False, True, False]))
        model.write(FREQ + 4 * 21, 256)
        for lane in range(4):
            for address in range(256):
                model.write(TT + 0x400 * lane + 4 * address, 0)
        model.write(TT, table_word(2, -1))
        model.write(TT + 0x800, table_word(3, 5))
        for index in range(256):
            model.write(BL + 4 * index, 0x000AFFF6)
        model.write(BL, 0xFFF6000A)
        model.write(CTRL, 1)

        for vector in range(32):
            value = [receiver + 1 for receiver in range(16)] if vector % 4 == 1 else [0] * 16
            for beat in range(4):
                model.beat(pack_beat(value[4 * beat:4 * beat + 4]), vector == 0 and beat == 0)
        model.finish()

        self.assertEqual(len(model.results), 16 * 12)
        self.assertEqual(model.results[0], 0xFFF6000A00020006)
        self.assertEqual(model.results[1], 0xFFF6000AFFF6000A)
        self.assertEqual(model.results[10], 0x0018FFD800000000)
        self.assertEqual(model.results[12 + 10], 0x0030FFB000000000)
        self.assertEqual(model.read(STATUS), 0)
        self.assertEqual(model.hops, [])


class Hopping(unittest.TestCase):
    def step(self, model, index, sums, scheduled):
        frame = Frame(index, list(model.freq), config_fields(0), [(0, 0, number) for number in scheduled], 0)
        frame.sums = {number: 0 for number in list(range(16)) + list(range(20, model.bins))}
        frame.sums.update(sums)
        model.hop_step(frame)

    def test_hand_steps(self):
        model = Demodulator(24)
        model.freq = [100 + number for number in range(24)]
        for tone in range(16):
            model.thresh[tone] = 100
        scheduled = list(range(16)) + [21, 22, 23]
        listen = {21: 50, 22: 30, 23: 30}

        self.step(model, 0, {0: 101, 2: 100, 5: 500, **listen}, scheduled)
        self.assertEqual(model.hops, [(0, 122), (5, 123)])
        self.assertEqual(model.freq[0], 122)
        self.assertEqual(model.freq[22], 100)
        self.assertEqual(model.read(STALE), 0x21)

        self.step(model, 1, {0: 900, 7: 200, 9: 200, **listen}, scheduled)
        self.assertEqual(model.hops[2:], [(7, 121)])
        self.assertEqual(model.read(BLOCKED), 0x200)
        self.assertEqual(model.read(STATUS), HOP_BLOCKED)

        model.activate(2)
        self.step(model, 2, {0: 900, 4: 200, 21: 50, 22: 10, 23: 40}, scheduled)
        self.assertEqual(model.hops[3:], [(4, 100)])
        self.assertEqual(model.freq[4], 100)
        self.assertEqual(model.freq[22], 104)

        self.step(model, 3, {0: 900, 8: 200, **listen}, scheduled)
        self.assertEqual(model.hops[4:], [(0, 105), (8, 107)])
        self.assertEqual(model.read(BLOCKED), 0x200)
        self.assertEqual(model.frames, 4)

    def test_unscheduled_bins(self):
        model = Demodulator(24)
        model.freq = list(range(24))
        model.thresh = [0] * 16
        self.step(model, 0, {1: 50, 3: 5, 20: 0, 21: 7, 22: 9, 23: 9}, [3, 21, 22, 23, 6])
        self.assertEqual(model.hops, [(3, 21)])


class Timing(unittest.TestCase):
    def frame_model(self):
        model = Demodulator(24)
        model.write(CONFIG, config_value(blocks=1, windows=1, shift=0, slots=1))
        model.write(SCHED, sched_value([0, 20, None, None], [True, True, False, False]))
        model.write(FREQ, 5)
        model.write(FREQ + 4 * 20, 9)
        model.write(THRESH, 0)
        for lane in range(4):
            for address in range(256):
                model.write(TT + 0x400 * lane + 4 * address, table_word(1, 1))
        for index in range(256):
            model.write(BL + 4 * index, 0x00010001)
        model.write(CTRL, 1)
        return model

    def send_frame(self, model):
        for vector in range(32):
            for beat in range(4):
                model.beat(0, vector == 0 and beat == 0)

    def test_back_to_back(self):
        model = self.frame_model()
        for _ in range(3):
            self.send_frame(model)
        model.finish()
        self.assertEqual([table[0] for table in model.frame_tables], [5, 5, 9])
        self.assertEqual(model.hops, [(0, 9)])

    def test_long_idle(self):
        model = self.frame_model()
        self.send_frame(model)
        model.idle(10000)
        self.send_frame(model)
        model.finish()
        self.assertEqual([table[0] for table in model.frame_tables], [5, 9])

    def test_start_in_hop_step(self):
        # An exchange used from frame 1 lets tone 0 hop back in frame 2's step.
        for before, code, hops in ((0, 5, [(0, 9)]), (1, 9, [(0, 9), (0, 5)])):
            model = self.frame_model()
            self.send_frame(model)
            model.start_in_hop_step(before)
            self.send_frame(model)
            self.send_frame(model)
            model.finish()
            self.assertEqual([table[0] for table in model.frame_tables], [5, code, 9])
            self.assertEqual(model.hops, hops)

        model = self.frame_model()
        self.send_frame(model)
        model.start_in_hop_step(2)
        with self.assertRaises(TimingError):
            self.send_frame(model)

    def test_gap_outside_rules(self):
        model = self.frame_model()
        self.send_frame(model)
        model.idle(500)
        with self.assertRaises(TimingError):
            self.send_frame(model)


def signed_array(values, width):
    values = numpy.asarray(values, dtype=numpy.int64) & ((1 << width) - 1)
    return numpy.where(values >> (width - 1), values - (1 << width), values)


def vectorized_results(folder, bins, after_pause=False):
    # A second, array-based reading of one single-frame case from its files. With after_pause, only the frame
    # after the case's last pause is read, with the registers as the last writes left them.
    writes = {}
    for line in (folder / "setup.mem").read_text().split("\n")[1:]:
        if line and int(line[:2], 16) == 1:
            writes[int(line[2:8], 16)] = int(line[8:], 16)
    fields = config_fields(writes[CONFIG])
    tables = numpy.array([[writes[TT + 0x400 * lane + 4 * address] for address in range(256)] for lane in range(4)])
    baselines = numpy.array([writes[BL + 4 * index] for index in range(256)]).reshape(16, 16)
    codes = numpy.array([writes.get(FREQ + 4 * number, 0) & 0x3FF for number in range(bins)])

    lines = (folder / "beats.mem").read_text().split("\n")[1:]
    if after_pause:
        lines = lines[max(index for index, line in enumerate(lines) if line.startswith("2")) + 1:]
    beats = []
    started = False
    for line in lines:
        if line and line[0] == "0":
            started = started or int(line[1], 16) & 1
            if started:
                beats.append(int(line, 16) & ((1 << 40) - 1))
    samples = signed_array([[beat >> (10 * index) for index in range(4)] for beat in beats], 10).reshape(-1, 16)
    vectors = numpy.arange(len(samples))

    accumulators = numpy.zeros((len(samples), 16, bins, 2), dtype=numpy.int64)
    for slot in range(fields["slots"]):
        value = writes[SCHED + 4 * slot]
        for lane in range(4):
            if value >> (8 * lane + 7) & 1:
                number = value >> (8 * lane) & 0x1F
                angle = codes[number] * vectors % 1024
                words = tables[lane][angle & 0xFF]
                cosine = signed_array(words, 10)
                sine = signed_array(words >> 16, 10)
                turns = [(cosine, sine), (-sine, cosine), (-cosine, -sine), (sine, -cosine)]
                quadrant = angle >> 8
                for part in range(2):
                    choice = numpy.choose(quadrant, [signed_array(turn[part], 10) for turn in turns])
                    accumulators[:, :, number, part] += samples * choice[:, None]

    window = fields["blocks"] * 32
    sums = accumulators.reshape(-1, window, 16, bins, 2).sum(axis=1)
    sums = signed_array(sums, 28)
    shift = fields["shift"]
    rounded = sums if shift == 0 else (sums + (1 << (shift - 1))) >> shift
    base = numpy.zeros((16, bins, 2), dtype=numpy.int64)
    base[:, :16, 0] = signed_array(baselines, 16)
    base[:, :16, 1] = signed_array(baselines >> 16, 16)
    closed = numpy.clip(rounded - base[None], -32768, 32767) & 0xFFFF
    if bins % 2:
        closed = numpy.concatenate([closed, numpy.zeros((closed.shape[0], 16, 1, 2), dtype=numpy.int64)], axis=2)
    closed = closed.reshape(closed.shape[0], 16, -1, 4)
    packed = closed[..., 0] | closed[..., 1] << 16 | closed[..., 2] << 32 | closed[..., 3] << 48
    return [int(value) & ((1 << 64) - 1) for value in packed.reshape(-1)]


class Files(unittest.TestCase):
    def test_cases_match_array_model(self):
        with tempfile.TemporaryDirectory() as folder:
            for bins in (25, 28):
                for name in ("workload", "short", "long", "twice", "saturate", "idle_start", "worst_schedule",
                             "swap_order", "one_slot"):
                    case = make_cases.Case(name, bins, 1)
                    make_cases.BUILDERS[name](case)
                    path = pathlib.Path(folder) / f"{name}_{bins}"
                    case.write_files(path)
                    lines = (path / "results.mem").read_text().split("\n")[1:-1]
                    expected = vectorized_results(path, bins)
                    self.assertEqual([int(line, 16) for line in lines], expected, f"{name} at {bins} bins")


    def test_second_schedule_alone(self):
        # The second frame of reschedule gives what a case holding that frame alone would give.
        with tempfile.TemporaryDirectory() as folder:
            for bins in (24, 30):
                case = make_cases.Case("reschedule", bins, 1)
                make_cases.BUILDERS["reschedule"](case)
                path = pathlib.Path(folder) / f"reschedule_{bins}"
                case.write_files(path)
                lines = (path / "results.mem").read_text().split("\n")[1:-1]
                expected = vectorized_results(path, bins, after_pause=True)
                self.assertEqual(len(lines), 3 * len(expected) // 2, f"{bins} bins")
                self.assertEqual([int(line, 16) for line in lines[-len(expected):]], expected, f"{bins} bins")


class Schedules(unittest.TestCase):
    def test_reschedule_names_new_bins(self):
        for bins in range(24, 31):
            case = make_cases.Case("reschedule", bins, 1)
            make_cases.BUILDERS["reschedule"](case)
            frames = [[], []]
            for index, (kind, address, data) in enumerate(case.setup):
                if kind == make_cases.WRITE and SCHED <= address < SCHED + 32:
                    frames[len(frames[0]) == 8].append(
                        [data >> (8 * lane) & 0x1F for lane in range(4) if data >> (8 * lane + 7) & 1])
            first = [number for slot in frames[0] for number in slot]
            second = [number for slot in frames[1] for number in slot]
            self.assertTrue(all(len(set(slot)) == len(slot) for slot in frames[0] + frames[1]), f"{bins} bins")
            self.assertEqual(sorted(first), sorted(2 * list(range(bins - 16))), f"{bins} bins")
            self.assertEqual(sorted(second), sorted(2 * list(range(bins - 16, bins))), f"{bins} bins")


    def test_worst_schedule_legal(self):
        for bins in range(24, 31):
            case = make_cases.Case("worst_schedule", bins, 1)
            make_cases.BUILDERS["worst_schedule"](case)
            slots = []
            for kind, address, data in case.setup:
                if kind == make_cases.WRITE and SCHED <= address < SCHED + 32:
                    slots.append([data >> (8 * lane) & 0x1F for lane in range(4) if data >> (8 * lane + 7) & 1])
            named = [number for slot in slots for number in slot]
            self.assertEqual(len(slots), 8, f"{bins} bins")
            self.assertTrue(all(len(set(slot)) == len(slot) for slot in slots), f"{bins} bins")
            self.assertEqual(set(named), set(range(bins)), f"{bins} bins")
            self.assertGreater(len(named), bins, f"{bins} bins")
            pairs = set(range((bins + 1) // 2))
            self.assertEqual({number // 2 for slot in slots[:4] for number in slot}, pairs, f"{bins} bins")
            self.assertEqual({number // 2 for slot in slots[4:] for number in slot}, pairs, f"{bins} bins")
            self.assertEqual(slots[0][0], bins - 2 + bins % 2, f"{bins} bins")


if __name__ == "__main__":
    unittest.main()
