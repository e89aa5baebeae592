import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from tpp_model import (Config, Entry, EventQueue, TppModel, accepted_rows, overrun_count, candidate_words, candidates,
                       crosstalk_row, entry_update, filter_row, filter_sample, find_hits, pack_entry, quotient,
                       ranks, readout_words, unpack_entry)


class CheckFailed(AssertionError):
    pass


def expect(name, got, want):
    if got != want:
        raise CheckFailed(f"{name}: got {got!r}, expected {want!r}")


def peaks(centers, height=400):
    z = [0] * 21
    for c in centers:
        z[c] = height
    return z


# filter chain

def test_filter_reset_values():
    cfg = Config()
    tail = [[0, 0] for _ in range(21)]
    expect("unity chain", filter_row(cfg, list(range(0, 1050, 50)), tail), [4 * a for a in range(0, 1050, 50)])
    expect("tail off", tail, [[0, 0]] * 21)


def test_filter_clamps():
    cfg = Config()
    cfg.nl[31] = 63
    cfg.nl[0] = -64
    cfg.ped[3] = 100
    cfg.gain[4] = 511
    expect("nonlinearity high", filter_sample(cfg, 0, 1023, 0, 0)[0], 4092)
    expect("nonlinearity low", filter_sample(cfg, 0, 10, 0, 0)[0], 0)
    expect("pedestal floor", filter_sample(cfg, 3, 20, 0, 0)[0], 0)
    expect("gain ceiling", filter_sample(cfg, 4, 1000, 0, 0)[0], 4095)


def test_tail_cancellation():
    cfg = Config(alpha=64, lambda_long=200, lambda_short=100)
    expect("first sample", filter_sample(cfg, 0, 100, 0, 0), (400, 1250, 1875))
    expect("second sample", filter_sample(cfg, 0, 100, 1250, 1875)[0], 205)


def test_tail_state_outside_event():
    cfg = Config(alpha=64, lambda_long=200, lambda_short=100)
    model = TppModel(cfg)
    model.row([100] * 21, False, 0, 0)
    expect("tail kept", model.tail[7], [1250, 1875])
    model.pretrigger(0, 63, 0)
    expect("tail survives pretrigger", model.tail[7], [1250, 1875])


def test_crosstalk():
    z = crosstalk_row([100, 200, 0] + [0] * 18, 31)
    expect("left edge", z[0], 100 - ((31 * 200 + 128) >> 8))
    expect("both neighbors", z[1], 200 - ((31 * 100 + 128) >> 8))
    expect("floor", z[2], 0)


# cluster finder

def test_cluster_finder():
    expect("all ten odd centers", find_hits(peaks(range(1, 20, 2)), 0), list(range(1, 20, 2)))
    z = peaks([5, 6])
    expect("plateau takes the left", find_hits(z, 0), [5])
    expect("threshold is strict", find_hits(peaks([8], 100), 100), [])
    expect("threshold passed", find_hits(peaks([8], 100), 99), [8])
    expect("channels 0 and 20 are no centers", find_hits(peaks([0, 20]), 0), [])


# hit lanes

def test_quotient():
    expect("DR-4 saturates", quotient(0, 400, 400), 127)
    expect("centered", quotient(50, 400, 50), 0)
    expect("toward left", quotient(399, 400, 0), -127)
    expect("truncates toward zero", quotient(99, 100, 0), -126)
    expect("positive", quotient(10, 100, 60), 64)


def test_dr4_through_model():
    model = TppModel()
    model.set_pos_table([(a * 7) & 0xFFFF for a in range(256)])
    model.pretrigger(1, 63, 5)
    row = [0] * 21
    row[5] = row[6] = 100
    hits = model.row(row, True, 5, 3)
    expect("one hit", [hit.center for hit in hits], [5])
    expect("q", hits[0].q, 127)
    expect("word from address 255", hits[0].word, 255 * 7)
    expect("signed position", hits[0].y, -(64 - ((255 * 7) & 63)))
    expect("charge", hits[0].h, 200)
    expect("other event ignored", model.row(row, True, 6, 4), [])


def test_charge_saturation():
    cfg = Config(q0_first=0, q0_last=63, q1_first=0, q1_last=63, fit_start=40, fit_len_m1=0)
    entry = Entry()
    for t in range(4):
        entry = entry_update(cfg, entry, t, 0, 3000)
    expect("Q0", entry.q0, 4095)
    expect("Q1", entry.q1, 8191)
    expect("outside fit window", entry.n, 0)


def test_windows():
    cfg = Config(fit_start=50, fit_len_m1=31, q1_first=40, q1_last=39)
    entry = entry_update(cfg, Entry(), 63, 3, 10)
    expect("fit window ends at 63", (entry.n, entry.sx, entry.sy, entry.sxy), (1, 13, 3, 39))
    expect("empty charge window", entry.q1, 0)
    expect("outside every window", entry_update(cfg, Entry(), 40, 3, 10), Entry())


# register file entry

def test_entry_extremes():
    cfg = Config()
    for y, sy, sxy in ((-32, -1024, -15872), (31, 992, 15376)):
        entry = Entry()
        for t in range(32):
            entry = entry_update(cfg, entry, t, y, 0)
        expect("fit sums", (entry.n, entry.sx, entry.sxx, entry.sy, entry.sxy), (32, 496, 10416, sy, sxy))
        expect("round trip", unpack_entry(pack_entry(entry)), entry)
    expect("syy", entry.syy, 31 * 31 * 32)


def test_field_packing():
    fields = (("n", 0), ("q0", 6), ("q1", 18), ("sx", 31), ("sxx", 40), ("sy", 54), ("sxy", 65), ("syy", 80))
    for name, lsb in fields:
        expect(name, pack_entry(Entry(**{name: 1})), 1 << lsb)
    expect("sy -1", pack_entry(Entry(sy=-1)), ((1 << 11) - 1) << 54)
    expect("sxy -1", pack_entry(Entry(sxy=-1)), ((1 << 15) - 1) << 65)
    try:
        pack_entry(Entry(q0=4096))
    except ValueError:
        return
    raise CheckFailed("q0 = 4096 packed")


# selector and candidate word

def test_rank_ties():
    entries = [Entry() for _ in range(19)]
    entries[4] = Entry(n=3)
    entries[2] = Entry(n=3)
    entries[9] = Entry(n=7)
    expect("ranks", [ranks(entries)[c - 1] for c in (10, 3, 5)], [0, 1, 2])
    expect("candidates", candidates(entries, 1), [(10, 0), (3, 1), (5, 2)])
    expect("MIN_HITS", candidates(entries, 4), [(10, 0)])
    expect("MIN_HITS 0 acts as 1", candidates(entries, 0), candidates(entries, 1))


def test_four_candidates_at_most():
    entries = [Entry(n=2) for _ in range(19)]
    expect("lowest centers", candidates(entries, 1), [(1, 0), (2, 1), (3, 2), (4, 3)])


def test_candidate_word():
    entries = [Entry() for _ in range(19)]
    entries[6] = Entry(n=2, q0=9)
    words = candidate_words(entries, 1, 3, 63, 0x1ABCD)
    expect("word", words, [pack_entry(entries[6]) | 7 << 96 | 0 << 101 | 3 << 103 | 64 << 105 | 0xABCD << 112])


def test_empty_word():
    words = candidate_words([Entry() for _ in range(19)], 1, 2, 19, 0x1234)
    expect("empty word", words, [2 << 103 | 20 << 105 | 0x1234 << 112])
    expect("bits 102:0", words[0] & ((1 << 103) - 1), 0)


# readout

def test_readout_layout():
    row = [i + 1 for i in range(21)]
    words = readout_words([[0] * 21, row])
    expect("four words per bin", len(words), 8)
    expect("word 0", words[4], sum((i + 1) << (10 * i) for i in range(6)))
    expect("word 2", words[6], sum((i + 13) << (10 * i) for i in range(6)))
    expect("word 3", words[7], 19 | 20 << 10 | 21 << 20 | 1 << 30)


def test_row_acceptance():
    expect("12-cycle rule", accepted_rows([0, 5, 12, 23, 24, 36]), ([0, 12, 24, 36], [5, 23]))


# events

def test_event_queue():
    events = EventQueue()
    first = events.cycle(pretrig=True)
    expect("busy while acquiring", events.cycle(pretrig=True), None)
    expect("ignored", events.pretrig_ignored, 1)
    events.end_of_drift()
    second = events.cycle(pretrig=True, nbins_m1=9)
    events.end_of_drift()
    expect("buffers", (first.buffer, second.buffer, second.number), (0, 1, 1))

    events.cycle(clear=True)
    expect("cleared buffer free", events.free, 0xD)
    third = events.cycle(pretrig=True, accept=True)
    expect("reuse lowest free", third.buffer, 0)
    expect("decision before pretrigger", (second.accepted, third.accepted), (True, False))
    expect("head", events.readout_head(), second)

    events.cycle(accept=True, clear=True)
    expect("clear wins", (events.decision_ignored, [e.number for e in events.queue]), (1, [1]))
    events.cycle(accept=True)
    expect("no undecided", events.decision_ignored, 2)
    expect("read out", events.readout_done(), second)
    expect("all free", events.free, 0xF)


def test_ignored_pretrigger_gets_no_decision():
    events = EventQueue()
    first = events.cycle(pretrig=True)
    expect("pretrigger in the next cycle", events.cycle(pretrig=True), None)
    expect("pretrigger during the drift", events.cycle(pretrig=True), None)
    events.end_of_drift()
    expect("pretrigger with the list pending", events.cycle(pretrig=True, drained=False), None)
    second = events.cycle(pretrig=True)
    events.cycle(accept=True)
    events.cycle(accept=True)
    expect("started events decided", (first.accepted, second.accepted), (True, True))
    expect("numbers", [event.number for event in events.queue], [0, 1])
    expect("ignored", (events.pretrig_ignored, events.decision_ignored), (3, 0))

    # a clear meant for the ignored pretrigger clears the next started event
    events = EventQueue()
    first = events.cycle(pretrig=True)
    events.cycle(pretrig=True)
    events.end_of_drift()
    second = events.cycle(pretrig=True)
    events.cycle(accept=True)
    events.cycle(clear=True)
    events.cycle(accept=True)
    expect("second event cleared", ([event.number for event in events.queue], events.acquiring), ([0], None))
    expect("late accept ignored", events.decision_ignored, 1)


def test_counter_saturation():
    expect("overruns saturate", overrun_count(0x10005), 0xFFFF)
    expect("release 1.1 overruns wrap", overrun_count(0x10005, saturating=False), 5)

    events = EventQueue()
    events.decision_ignored = 0xFFFE
    events.cycle(accept=True, clear=True)
    expect("two from 0xFFFE", events.decision_ignored, 0xFFFF)
    events.cycle(accept=True)
    expect("held at 0xFFFF", events.decision_ignored, 0xFFFF)
    events.pretrig_ignored = 0xFFFF
    events.cycle(pretrig=True, bist=True)
    expect("pretriggers held at 0xFFFF", events.pretrig_ignored, 0xFFFF)

    events = EventQueue(saturating=False)
    events.decision_ignored = 0xFFFE
    events.cycle(accept=True, clear=True)
    expect("release 1.1 wraps", events.decision_ignored, 0)


def test_registers():
    cfg = Config()
    expect("ID", cfg.read(0x000), (0x54505031, False))
    expect("QWIN reset", cfg.read(0x010), (0x3F201F00, False))
    expect("CHAN reset", cfg.read(0x150), (256 << 16, False))
    expect("NL signed", (cfg.write(0x0FC, 0x7F), cfg.nl[31], cfg.read(0x0FC)), (False, -1, (0x7F, False)))
    expect("reserved bits", (cfg.write(0x014, 0xFFFFFFFF), cfg.read(0x014)), (False, (0x1FFFFFFF, False)))
    expect("RO write", cfg.write(0x000, 1), True)
    expect("unmapped", cfg.read(0x040), (0, True))
    model = TppModel(cfg)
    expect("table", (model.apb_write(0x7FE, 0x12345), model.apb_read(0x7FC)), (False, (0x2345, False)))
    expect("beyond table", model.apb_read(0x800), (0, True))


# the checker itself

def test_checker_rejects_wrong_value():
    try:
        expect("DR-4 without saturation", quotient(0, 400, 400), 128)
    except CheckFailed:
        return
    raise AssertionError("a wrong expectation was accepted")


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {test.__name__}: {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
