import math
import random
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
import llrc_model as model

ROOT = Path(__file__).resolve().parent.parent


# LLR FUNCTION

def test_log_value():
    assert [model.log_value(x) for x in (1, 2, 3, 4, 5, 7)] == [0, 16, 24, 32, 36, 44]
    assert model.log_value(32768) == 240
    assert model.log_value(65535) == 255
    for bad in (0, 65536):
        try:
            model.log_value(bad)
        except ValueError:
            continue
        raise AssertionError(f"log_value({bad}) accepted")


def test_llr_rounding_and_clamp():
    assert model.llr_of_counts(0, 0) == 0
    assert model.llr_of_counts(1, 0) == 2
    assert model.llr_of_counts(0, 1) == -2
    assert model.llr_of_counts(4, 3) == 1       # D = 4 rounds up
    assert model.llr_of_counts(3, 4) == 0       # D = -4 rounds up to 0
    assert model.llr_of_counts(18, 15) == 0     # D = 3
    assert model.llr_of_counts(15, 20) == -1    # D = -5
    assert model.llr_of_counts(65534, 0) == 31
    assert model.llr_of_counts(0, 65534) == -31
    assert model.llr_of_counts(32767, 0) == 30


def test_llr_follows_log_ratio():
    rng = random.Random(1)
    for _ in range(2000):
        n0 = rng.randrange(65535)
        n1 = rng.randrange(65535)
        exact = 2 * (math.log2(n0 + 1) - math.log2(n1 + 1))
        if abs(exact) < 30:
            assert abs(model.llr_of_counts(n0, n1) - exact) <= 1.0, (n0, n1)


def test_halving():
    assert model.saturate(65535, 10) == (32767, 5)
    assert model.saturate(11, 65535) == (5, 32767)
    assert model.saturate(65534, 3) == (65534, 3)


# INDEX FORMING

def column_formula(page, offset, fill, x):
    column = x + offset
    return (page >> column) & 1 if 0 <= column < model.COLUMNS else fill


# word j + 1 + (o >> 6) over the word before it, shifted right by o & 63
def window_method(page, offset, fill, beat):
    def word(number):
        if 0 <= number < model.WORDS:
            return (page >> (64 * number)) & ((1 << 64) - 1)
        return (1 << 64) - 1 if fill else 0
    upper = word(beat + 1 + (offset >> 6))
    lower = word(beat + (offset >> 6))
    window = (upper << 64) | lower
    return (window >> (offset & 63)) & ((1 << 64) - 1)


def test_neighbor_page_against_column_formula():
    rng = random.Random(2)
    page = rng.getrandbits(model.COLUMNS)
    for offset in (-256, -255, -64, -63, -1, 0, 1, 63, 64, 255, rng.randrange(-256, 256)):
        for fill in (0, 1):
            neighbor = model.neighbor_page(page, offset, fill)
            for x in list(range(300)) + list(range(model.COLUMNS - 300, model.COLUMNS)) + rng.sample(range(model.COLUMNS), 500):
                assert (neighbor >> x) & 1 == column_formula(page, offset, fill, x), (offset, fill, x)


def test_neighbor_page_against_window_method():
    rng = random.Random(3)
    page = rng.getrandbits(model.COLUMNS)
    for offset in (-256, -65, -64, -1, 0, 1, 63, 64, 200, 255):
        for fill in (0, 1):
            neighbor = model.neighbor_page(page, offset, fill)
            for beat in range(model.WORDS):
                assert (neighbor >> (64 * beat)) & ((1 << 64) - 1) == window_method(page, offset, fill, beat), (offset, beat)


def uniform_codeword(entries, pages, offsets=None, fill=None):
    config = model.AlignerConfig(entries)
    if offsets is not None:
        config.offsets = list(offsets)
    if fill is not None:
        config.fill = fill
    sense = [[cell % 8 for cell in range(model.CELLS)] for _ in range(model.WORDS)]
    return model.form_indices(pages, sense, config)


def test_index_fields_and_page_order():
    ones = (1 << model.COLUMNS) - 1
    # one page high at a time (pages 0 to 5), then all six, under the reset maps
    expected = {
        32: ([0, 0, 0, 0, 8, 16], 24),
        64: ([0, 0, 8, 0, 16, 32], 56),
        128: ([0, 8, 16, 0, 32, 64], 120),
    }
    for entries, (single, every) in expected.items():
        zero = [0] * model.PAGES
        assert uniform_codeword(entries, zero)[5][13] == 13 % 8
        for page, field in enumerate(single):
            pages = list(zero)
            pages[page] = ones
            assert uniform_codeword(entries, pages)[7][2] == field | 2, (entries, page)
        assert uniform_codeword(entries, [ones] * model.PAGES)[0][7] == every | 7


def test_fill_outside_codeword():
    zero = [0] * model.PAGES
    indices = uniform_codeword(64, zero, offsets=[-1] * 6, fill=0x3F)
    assert indices[0][0] == (3 << 4) | (1 << 3)          # column -1 reads the fill state 7
    assert indices[0][1] == 1                             # column 0 reads the page
    indices = uniform_codeword(64, zero, offsets=[255] * 6, fill=0x3F)
    assert indices[252][0] == 0                           # column 16,128 + 255 is the last one
    assert indices[252][1] == (3 << 4) | (1 << 3) | 1


def test_register_decode():
    config = model.AlignerConfig(64)
    config.write(model.ADDR_PAGE_OFFSET + 3, 0xFFFFFF00)
    config.write(model.ADDR_PAGE_OFFSET + 4, 0x1FF)
    config.write(model.ADDR_PAGE_OFFSET + 6, 5)
    config.write(model.ADDR_FILL, 0xFFFFFF15)
    config.write(model.ADDR_PREV_CLASS_MAP, 0xABCD)
    assert config.offsets == [0, 0, 0, -256, -1, 0]
    assert config.fill == 0x15
    assert config.prev_class_map == 0xCD
    assert model.decode(model.ADDR_COUNT + 63, 64) == ("count", 63)
    assert model.decode(model.ADDR_COUNT + 64, 64) is None


# UPDATE LOOP

def beat_by_owner(entries_by_slice, bits=0):
    indices = []
    for source in range(model.SLICES):
        entry = entries_by_slice[source]
        indices += entry if isinstance(entry, list) else [entry] * model.SLICE_CELLS
    return model.ReturnBeat(indices, bits, 0)


def run(loop, edges, **inputs):
    for _ in range(edges):
        loop.step(**inputs)


def test_loop_latency_and_credit_return():
    loop = model.UpdateLoop(64)
    loop.step(return_beat=beat_by_owner([8, 13, 22, 31]))           # edge 0, one event to each owner
    run(loop, 10)                                                   # edges 1 to 10
    assert loop.credits[0][0] == 3
    loop.step()                                                     # edge 11, credit counted
    assert loop.credits[0][0] == 4
    loop.drain()
    assert sorted(loop.write_log) == [(15, 8, 2), (15, 13, 2), (15, 22, 2), (15, 31, 2)]
    assert loop.lookup(8, 15) == model.default_llr(8)
    assert loop.lookup(8, 16) == 2
    # latency at the ports: u - 1 - (t + 5) with t = 0 and u = 16
    assert 16 - 1 - (0 + 5) == 10


def test_credit_limits_one_pair_to_four_events_in_seven_cycles():
    loop = model.UpdateLoop(64)
    for _ in range(40):
        loop.step(return_beat=beat_by_owner([4, 1, 2, 3]))
    loop.drain()
    captures = sorted(edge - 10 for edge, entry, _ in loop.write_log if entry == 4)
    assert captures[:12] == [5, 6, 7, 8, 12, 13, 14, 15, 19, 20, 21, 22]


def test_round_robin_and_count_write_priority():
    loop = model.UpdateLoop(64)
    loop.step(return_beat=beat_by_owner([0, 4, 8, 12]))             # edge 0, four events to owner 0
    run(loop, 7)                                                    # edges 1 to 7, queued at edge 7
    loop.step(config=(model.ADDR_COUNT + 16, 0x00030005, True))     # edge 8, first pick (source 0)
    loop.drain()
    order = [(edge, entry) for edge, entry, _ in loop.write_log]
    # source 0 at pick 8, the COUNT write at 10 ahead of sources 1 to 3
    assert order == [(15, 0), (16, 4), (17, 16), (18, 8), (19, 12)]
    assert loop.counts[16] == [5, 3]
    assert loop.pointer[0] == 0


def test_back_to_back_events_to_one_entry_both_count():
    loop = model.UpdateLoop(64)
    loop.step(return_beat=beat_by_owner([20, 20, 20, 20], bits=0x0001_0000_0001_0000))
    loop.drain()
    assert loop.counts[20] == [2, 2]
    assert loop.table[20] == 0


def test_halving_on_event_and_on_write():
    loop = model.UpdateLoop(64)
    loop.step(config=(model.ADDR_COUNT + 5, (7 << 16) | 65534, False))
    loop.step(config=(model.ADDR_COUNT + 6, (65535 << 16) | 9, True))
    loop.drain()
    assert loop.counts[6] == [4, 32767]
    loop.step(return_beat=beat_by_owner([5, 1, 2, 3]))
    loop.drain()
    assert loop.counts[5] == [32767, 3]
    assert loop.table[5] == model.llr_of_counts(32767, 3)


def test_rotating_start_skips_failed_beats():
    lanes = [4 * lane for lane in range(model.SLICE_CELLS)]
    loop = model.UpdateLoop(64)
    picked = []
    for number in range(20):
        fail = number == 3
        beat = beat_by_owner([lanes, 1, 2, 3])
        beat.fail = fail
        loop.step(return_beat=beat)
        loop.drain()
        if not fail:
            picked.append(loop.write_log[-4:])
    entries = [next(entry for _, entry, _ in writes if entry % 4 == 0) for writes in picked]
    assert entries == [4 * (number % 16) for number in range(19)]


def test_generation_rule():
    loop = model.UpdateLoop(64)
    loop.step(config=(model.ADDR_COUNT + 1, 1, True))               # no sense beat yet
    assert loop.generation == 0
    tag = loop.step(sense_beat=True)
    assert tag == 0
    loop.step(config=(model.ADDR_FILL, 0, False))
    loop.step(config=(model.ADDR_COUNT + 2, 1, False))              # first COUNT write advances
    loop.step(config=(model.ADDR_COUNT + 3, 1, True))
    loop.step(config=(model.ADDR_COUNT + 4, 1, True))               # next packet, no sense beat
    assert loop.generation == 1
    loop.drain()
    stale = beat_by_owner([8, 9, 10, 11])
    stale.generation = tag
    loop.step(return_beat=stale)
    loop.drain()
    assert loop.events_dropped == 4
    assert loop.counts[8] == [0, 0] and loop.table[8] == model.default_llr(8)
    assert loop.credits == [[model.EVENT_CREDITS] * 4 for _ in range(4)]
    for _ in range(3):
        loop.step(sense_beat=True)
        loop.step(config=(model.ADDR_COUNT, 0, True))
    assert loop.generation == 0                                    # wraps after four advances


def test_event_picked_before_a_generation_change_reaches_the_tables():
    loop = model.UpdateLoop(64)
    tag = loop.step(sense_beat=True)                                # edge 0
    loop.step(return_beat=beat_by_owner([8, 13, 22, 31]))           # edge 1, events picked at 9
    run(loop, 9)                                                    # edges 2 to 10
    loop.step(config=(model.ADDR_COUNT + 2, 0x00030005, True))      # edge 11, broadcasts land at 16
    assert tag == 0 and loop.generation == 1
    loop.drain()
    assert loop.events_dropped == 0
    for entry in (8, 13, 22, 31):
        assert loop.counts[entry] == [1, 0]
        assert loop.table[entry] == model.llr_of_counts(1, 0)
    assert loop.counts[2] == [5, 3] and loop.table[2] == model.llr_of_counts(5, 3)


def test_sample_enable():
    loop = model.UpdateLoop(64)
    loop.step(config=(model.ADDR_SAMPLE_ENABLE, 0xFFFFFFFE, True))
    loop.step(return_beat=beat_by_owner([0, 1, 2, 3]))
    loop.drain()
    assert loop.events_sent == 0 and loop.start == 1


def test_return_shapes():
    assert len(model.return_shape(0x00)) == 256 and model.return_shape(0x00)[-1] == (255, True, False)
    assert model.return_shape(0x01) == [(0, True, True)]
    assert model.return_shape(0xFF)[-1] == (255, False, False)
    assert model.return_shape(0x02) == [(0, True, False)]
    assert model.return_shape(0x66)[-1] == (100, True, False)


# CASES

# returns separated by exactly `gap` idle edges, with no drain in between
def continuous_run(case, gap):
    loop = model.UpdateLoop(case.entries)
    tags = {}
    for kind, position in model.default_schedule(len(case.codewords), set(case.packets)):
        if kind == "packet":
            for packet in case.packets[position]:
                for number, (address, data) in enumerate(packet):
                    loop.step(config=(address, data, number == len(packet) - 1))
                loop.drain()
        elif kind == "sense":
            tags[position] = loop.sense()
        else:
            codeword = case.codewords[position]
            for beat, last, fail in model.return_shape(codeword["fail"]):
                indices = case.indices[position][beat]
                loop.step(return_beat=model.ReturnBeat(indices, codeword["bits"][beat], tags[position], fail))
            run(loop, gap)
    loop.drain()
    return loop


def test_stated_gap_is_enough():
    for name in ("one_owner", "return_errors"):
        build, seed = gen_cases.CASES[name]
        case = gen_cases.Case(name, 64, seed)
        build(case)
        case.solve()
        loop = continuous_run(case, case.gap)
        assert loop.table == case.table and [list(pair) for pair in loop.counts] == case.counts, name
        early = continuous_run(case, 0)
        assert early.counts != loop.counts, f"{name}: a gap of 0 should change the counts"


def test_every_page_maps():
    for entries in (64, 128):
        bits = model.prev_class_bits(entries)
        writes = dict(gen_cases.every_page_maps(entries))
        fields = ((writes[model.ADDR_NEXT_CLASS_MAP], 2), (writes[model.ADDR_PREV_CLASS_MAP], bits))
        for value, width in fields:
            classes = [(value >> (width * state)) & ((1 << width) - 1) for state in range(8)]
            for state in range(8):
                for bit in range(3):
                    assert classes[state] != classes[state ^ (1 << bit)], (entries, width, state, bit)
    assert dict(gen_cases.every_page_maps(32))[model.ADDR_PREV_CLASS_MAP] == 0


def test_distinct_counts():
    for entries, shared in ((32, 0), (64, 1), (128, 65)):
        counts = gen_cases.distinct_counts(entries, random.Random(entries))
        values = [model.llr_of_counts(*pair) for pair in counts]
        assert entries - len(set(values)) == shared, entries
        assert all(max(pair) < model.COUNT_LIMIT for pair in counts)


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def test_case_files_at_every_table_size():
    for entries in model.TABLE_SIZES:
        out = ROOT / "build" / "model" / f"cases_{entries}"
        subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--out", str(out),
                        "--entries", str(entries), "early_read", "generation"],
                       check=True, capture_output=True)
        width = model.index_bits(entries)
        for name in ("early_read", "generation"):
            case = out / name
            info = read_hex(case / "info.hex")
            count, records = info[0], info[1]
            assert info[2:4] == [width, entries] and len(info) == 8
            lengths = {"pages.hex": 256 * count, "sense.hex": 256 * count, "index.hex": 256 * count,
                       "bits.hex": 256 * count, "fail.hex": count, "config.hex": max(records, 1),
                       "table.hex": entries, "counts.hex": entries}
            digits = {"pages.hex": 96, "sense.hex": 48, "index.hex": 16 * width, "bits.hex": 16,
                      "fail.hex": 2, "config.hex": 16, "table.hex": 2, "counts.hex": 8, "info.hex": 8}
            for file, length in lengths.items():
                lines = (case / file).read_text().split("\n")[:-1]
                assert len(lines) == length, (entries, name, file)
                assert {len(line) for line in lines} == {digits[file]}, (entries, name, file)

            # indices agree with the model's own forming from the written pages and sense
            pages = read_hex(case / "pages.hex")
            sense = read_hex(case / "sense.hex")
            index = read_hex(case / "index.hex")
            config = model.AlignerConfig(entries)
            for address, data in [(word >> 32 & 0xFFFF, word & 0xFFFFFFFF)
                                  for word in read_hex(case / "config.hex") if word >> 48 == 0]:
                config.write(address, data)
            page_bits = [sum(((pages[beat] >> (64 * page)) & ((1 << 64) - 1)) << (64 * beat)
                             for beat in range(256)) for page in range(6)]
            regions = [[(sense[beat] >> (3 * cell)) & 7 for cell in range(64)] for beat in range(256)]
            formed = model.form_indices(page_bits, regions, config)
            for beat in (0, 1, 128, 255):
                assert index[beat] == gen_cases.pack(formed[beat], width), (entries, name, beat)


def main():
    tests = [(name, function) for name, function in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
        else:
            print(f"pass {name}")
    print(f"{len(tests) - failed} of {len(tests)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
