"""Bit-exact transaction-level model of the tracklet preprocessor (tpp)."""

from collections import namedtuple
from dataclasses import dataclass, field

CHANNELS = 21
CENTERS = 19
ID_VALUE = 0x54505031

# field name, lsb, width, signed
ENTRY_FIELDS = (
    ("n", 0, 6, False),
    ("q0", 6, 12, False),
    ("q1", 18, 13, False),
    ("sx", 31, 9, False),
    ("sxx", 40, 14, False),
    ("sy", 54, 11, True),
    ("sxy", 65, 15, True),
    ("syy", 80, 16, False),
)

Entry = namedtuple("Entry", [name for name, *_ in ENTRY_FIELDS], defaults=(0,) * len(ENTRY_FIELDS))
Entry.__doc__ = "Fit sums and charges of one center."

Hit = namedtuple("Hit", "center time_bin left middle right q word y h")
Hit.__doc__ = "One flagged center with its lane results."

# register fields: address -> (name, lsb, width)
REGISTER_FIELDS = {
    0x004: (("nbins_m1", 0, 6),),
    0x008: (("threshold", 0, 14), ("min_hits", 16, 6)),
    0x00C: (("fit_start", 0, 6), ("fit_len_m1", 8, 5)),
    0x010: (("q0_first", 0, 6), ("q0_last", 8, 6), ("q1_first", 16, 6), ("q1_last", 24, 6)),
    0x014: (("alpha", 0, 8), ("lambda_long", 8, 8), ("lambda_short", 16, 8), ("xtalk", 24, 5)),
}
STATUS_ADDRESSES = (0x020, 0x024, 0x028, 0x02C, 0x030)
NL_BASE = 0x080
CHAN_BASE = 0x100
POS_BASE = 0x400


def to_signed(value, width):
    """Read the low width bits of value as a two's complement number."""
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


@dataclass
class Config:
    """Every configuration register with its reset value."""
    nbins_m1: int = 63
    threshold: int = 0
    min_hits: int = 1
    fit_start: int = 0
    fit_len_m1: int = 31
    q0_first: int = 0
    q0_last: int = 31
    q1_first: int = 32
    q1_last: int = 63
    alpha: int = 0
    lambda_long: int = 0
    lambda_short: int = 0
    xtalk: int = 0
    nl: list = field(default_factory=lambda: [0] * 32)  # signed, -64 to 63
    ped: list = field(default_factory=lambda: [0] * CHANNELS)
    gain: list = field(default_factory=lambda: [256] * CHANNELS)

    def read(self, address):
        """APB read of a configuration register: (data, pslverr); data is None for status and counters."""
        address &= 0xFFC
        if address == 0x000:
            return ID_VALUE, False
        if address in REGISTER_FIELDS:
            return sum(getattr(self, name) << lsb for name, lsb, _ in REGISTER_FIELDS[address]), False
        if address in STATUS_ADDRESSES:
            return None, False
        if NL_BASE <= address < NL_BASE + 4 * 32:
            return self.nl[(address - NL_BASE) >> 2] & 0x7F, False
        if CHAN_BASE <= address < CHAN_BASE + 4 * CHANNELS:
            i = (address - CHAN_BASE) >> 2
            return self.ped[i] | self.gain[i] << 16, False
        return 0, True

    def write(self, address, data):
        """APB write of a configuration register; returns pslverr."""
        address &= 0xFFC
        if address in REGISTER_FIELDS:
            for name, lsb, width in REGISTER_FIELDS[address]:
                setattr(self, name, data >> lsb & ((1 << width) - 1))
            return False
        if NL_BASE <= address < NL_BASE + 4 * 32:
            self.nl[(address - NL_BASE) >> 2] = to_signed(data, 7)
            return False
        if CHAN_BASE <= address < CHAN_BASE + 4 * CHANNELS:
            i = (address - CHAN_BASE) >> 2
            self.ped[i] = data & 0xFFF
            self.gain[i] = data >> 16 & 0x1FF
            return False
        return True

    def writes(self):
        """(address, data) of every read-write configuration register, position table excluded."""
        addresses = list(REGISTER_FIELDS)
        addresses += [NL_BASE + 4 * k for k in range(32)]
        addresses += [CHAN_BASE + 4 * i for i in range(CHANNELS)]
        return [(address, self.read(address)[0]) for address in addresses]


# filter chain

def filter_sample(cfg, channel, sample, long_state, short_state):
    """Filter one raw sample: returns (y, new long state, new short state)."""
    n = min(1023, max(0, sample + cfg.nl[sample >> 5]))
    p = max(0, 4 * n - cfg.ped[channel])
    g = min(4095, (p * cfg.gain[channel] + 128) >> 8)
    c = (long_state + short_state + 8) >> 4
    y = max(0, g - c)
    long_share = (cfg.alpha * y + 8) >> 4
    short_share = ((256 - cfg.alpha) * y + 8) >> 4
    long_state = min(65535, (cfg.lambda_long * (long_state + long_share) + 128) >> 8)
    short_state = min(65535, (cfg.lambda_short * (short_state + short_share) + 128) >> 8)
    return y, long_state, short_state


def filter_row(cfg, samples, tail):
    """Filter a row of 21 raw samples, updating tail ([long, short] per channel) in place."""
    out = []
    for i, sample in enumerate(samples):
        y, tail[i][0], tail[i][1] = filter_sample(cfg, i, sample, tail[i][0], tail[i][1])
        out.append(y)
    return out


def crosstalk_row(y, xtalk):
    """Subtract the neighbors' crosstalk from a filtered row."""
    padded = [0] + list(y) + [0]
    return [max(0, padded[i + 1] - ((xtalk * (padded[i] + padded[i + 2]) + 128) >> 8)) for i in range(len(y))]


def find_hits(z, threshold):
    """Centers (1 to 19) flagged by the cluster finder."""
    return [c for c in range(1, CENTERS + 1)
            if z[c] > z[c - 1] and z[c] >= z[c + 1] and z[c - 1] + z[c] + z[c + 1] > threshold]


# hit lanes

def quotient(left, middle, right):
    """q = sign(R - L) * floor(128 * |R - L| / C), magnitude saturated to 127."""
    magnitude = min(127, 128 * abs(right - left) // middle)
    return -magnitude if right < left else magnitude


def position(word):
    """Sub-pad position y: bits 5:0 of a position word, signed."""
    return to_signed(word, 6)


def hit_terms(z, center, time_bin, pos_table):
    """Lane results of a flagged center."""
    left, middle, right = z[center - 1], z[center], z[center + 1]
    q = quotient(left, middle, right)
    word = pos_table[q + 128]
    return Hit(center, time_bin, left, middle, right, q, word, position(word), (left + middle + right) >> 2)


def entry_update(cfg, entry, time_bin, y, h):
    """Entry after one hit of bin time_bin with position y and charge h."""
    t = time_bin
    if cfg.fit_start <= t <= cfg.fit_start + cfg.fit_len_m1:
        x = t - cfg.fit_start
        entry = entry._replace(n=entry.n + 1, sx=entry.sx + x, sxx=entry.sxx + x * x,
                               sy=entry.sy + y, sxy=entry.sxy + x * y, syy=entry.syy + y * y)
    if cfg.q0_first <= t <= cfg.q0_last:
        entry = entry._replace(q0=min(4095, entry.q0 + h))
    if cfg.q1_first <= t <= cfg.q1_last:
        entry = entry._replace(q1=min(8191, entry.q1 + h))
    return entry


def pack_entry(entry):
    """96-bit register-file word of an entry; a field out of its range raises ValueError."""
    word = 0
    for name, lsb, width, signed in ENTRY_FIELDS:
        value = getattr(entry, name)
        low, high = (-(1 << (width - 1)), (1 << (width - 1)) - 1) if signed else (0, (1 << width) - 1)
        if not low <= value <= high:
            raise ValueError(f"entry field {name} = {value} out of range")
        word |= (value & ((1 << width) - 1)) << lsb
    return word


def unpack_entry(word):
    """Entry of a 96-bit register-file word."""
    values = {}
    for name, lsb, width, signed in ENTRY_FIELDS:
        raw = word >> lsb & ((1 << width) - 1)
        values[name] = to_signed(raw, width) if signed else raw
    return Entry(**values)


# selector

def ranks(entries):
    """Rank of each of the 19 entries (index center - 1)."""
    return [sum(1 for j, other in enumerate(entries) if other.n > entry.n or (other.n == entry.n and j < i))
            for i, entry in enumerate(entries)]


def candidates(entries, min_hits):
    """(center, rank) of the candidates in rank order."""
    least = max(1, min_hits)
    chosen = [(rank, i + 1) for i, rank in enumerate(ranks(entries)) if rank < 4 and entries[i].n >= least]
    return [(center, rank) for rank, center in sorted(chosen)]


def candidate_word(entry, center, rank, buffer, nbins_m1, event_number):
    """128-bit candidate word; center 0 with a zero entry gives the empty word."""
    return (pack_entry(entry) | center << 96 | rank << 101 | buffer << 103
            | (nbins_m1 + 1) << 105 | (event_number & 0xFFFF) << 112)


def candidate_words(entries, min_hits, buffer, nbins_m1, event_number):
    """Candidate list of an event, the last word is sent with cand_last."""
    chosen = candidates(entries, min_hits)
    if not chosen:
        return [candidate_word(Entry(), 0, 0, buffer, nbins_m1, event_number)]
    return [candidate_word(entries[center - 1], center, rank, buffer, nbins_m1, event_number)
            for center, rank in chosen]


# rows and readout

def pack_row(samples):
    """210-bit adc_row of 21 samples."""
    return sum((sample & 0x3FF) << (10 * i) for i, sample in enumerate(samples))


def unpack_row(word):
    """21 samples of a 210-bit adc_row."""
    return [word >> (10 * i) & 0x3FF for i in range(CHANNELS)]


def readout_word(samples, time_bin, index):
    """Readout word index (0 to 3) of one bin, which is also its SRAM word at address 4b + index."""
    if index < 3:
        return pack_row(samples[6 * index:6 * index + 6])
    return pack_row(samples[18:21]) | (time_bin & 0x3F) << 30


def readout_words(rows):
    """Readout stream of an event from its raw rows in bin order; ro_last is on the last word."""
    return [readout_word(samples, b, w) for b, samples in enumerate(rows) for w in range(4)]


def accepted_rows(valid_cycles):
    """Split the cycles with adc_valid high into (accepted, dropped) by the 12-cycle rule."""
    accepted, dropped = [], []
    for cycle in sorted(valid_cycles):
        if accepted and cycle - accepted[-1] < 12:
            dropped.append(cycle)
        else:
            accepted.append(cycle)
    return accepted, dropped


def overrun_count(dropped, saturating=True):
    """OVERRUNS after the given number of dropped rows; release 1.1 wraps (saturating=False)."""
    return min(dropped, 0xFFFF) if saturating else dropped & 0xFFFF


def status_word(busy, free, queued, acquiring, list_pending, readout, bist):
    """STATUS register value."""
    return (int(busy) | (free & 0xF) << 1 | (queued & 0x7) << 5 | int(acquiring) << 8
            | int(list_pending) << 9 | int(readout) << 10 | int(bist) << 11)


class TppModel:
    """Filter state, register file and position table of one tpp."""

    def __init__(self, cfg=None):
        self.cfg = cfg if cfg is not None else Config()
        self.pos = [0] * 256
        self.reset()

    def reset(self):
        """rst_n: clears the tail state, the entries and the current event; the position table is kept."""
        self.tail = [[0, 0] for _ in range(CHANNELS)]
        self.entries = [Entry() for _ in range(CENTERS)]
        self.event = None

    def set_pos_table(self, words):
        """Load all 256 position words."""
        if len(words) != 256:
            raise ValueError("position table has 256 words")
        self.pos = [word & 0xFFFF for word in words]

    def row(self, samples, in_event, event_bits, time_bin):
        """Filter an accepted row (always) and apply its hits if tagged for the current event; returns them."""
        z = crosstalk_row(filter_row(self.cfg, samples, self.tail), self.cfg.xtalk)
        if not in_event or self.event is None or event_bits & 3 != self.event[2] & 3:
            return []
        hits = [hit_terms(z, center, time_bin, self.pos) for center in find_hits(z, self.cfg.threshold)]
        for hit in hits:
            i = hit.center - 1
            self.entries[i] = entry_update(self.cfg, self.entries[i], hit.time_bin, hit.y, hit.h)
        return hits

    def pretrigger(self, buffer, nbins_m1, event_number):
        """Taken pretrigger: clears the entries and makes the event current."""
        self.entries = [Entry() for _ in range(CENTERS)]
        self.event = (buffer, nbins_m1, event_number & 0xFFFF)

    def candidate_list(self):
        """Candidate words of the current entries and event."""
        buffer, nbins_m1, event_number = self.event
        return candidate_words(self.entries, self.cfg.min_hits, buffer, nbins_m1, event_number)

    def apb_read(self, address):
        """APB read: (data, pslverr); data is None for status and counters."""
        address &= 0xFFC
        if POS_BASE <= address < POS_BASE + 4 * 256:
            return self.pos[(address - POS_BASE) >> 2], False
        return self.cfg.read(address)

    def apb_write(self, address, data):
        """APB write; returns pslverr. A table write goes to both copies."""
        address &= 0xFFC
        if POS_BASE <= address < POS_BASE + 4 * 256:
            self.pos[(address - POS_BASE) >> 2] = data & 0xFFFF
            return False
        return self.cfg.write(address, data)


@dataclass
class QueuedEvent:
    """Event in the order queue."""
    number: int
    buffer: int
    nbins_m1: int
    accepted: bool = False
    written: bool = False


class EventQueue:
    """Buffer allocation, decisions and readout order, one sideband action cycle per call.

    Only started events are decided. An ignored pretrigger leaves no trace in the queue, so a decision sent for
    it decides the oldest started event that has none.
    """

    def __init__(self, saturating=True):
        self.saturating = saturating
        self.free = 0xF
        self.queue = []
        self.acquiring = None
        self.events = 0
        self.pretrig_ignored = 0
        self.decision_ignored = 0

    def count(self, value, step):
        """Release 1.2 counters saturate at 0xFFFF; saturating=False gives release 1.1's wrapping ones."""
        if self.saturating:
            return min(value + step, 0xFFFF)
        return (value + step) & 0xFFFF

    def cycle(self, pretrig=False, accept=False, clear=False, drained=True, nbins_m1=63, bist=False):
        """Apply one cycle's sideband inputs; drained is no list pending and no tagged sample left.

        Returns the started event, which sb_taken reports, or None.
        """
        take = pretrig and self.free != 0 and self.acquiring is None and drained and not bist
        if pretrig and not take:
            self.pretrig_ignored = self.count(self.pretrig_ignored, 1)

        # decision on the queue as it was before the pretrigger
        undecided = next((event for event in self.queue if not event.accepted), None)
        ignored = int(accept) + int(clear) if undecided is None else int(accept and clear)
        self.decision_ignored = self.count(self.decision_ignored, ignored)
        if undecided is not None and clear:
            self.queue.remove(undecided)
            self.free |= 1 << undecided.buffer
            if undecided is self.acquiring:
                self.acquiring = None
        elif undecided is not None and accept:
            undecided.accepted = True

        if not take:
            return None
        buffer = (self.free & -self.free).bit_length() - 1
        event = QueuedEvent(self.events, buffer, nbins_m1)
        self.free &= ~(1 << buffer)
        self.queue.append(event)
        self.acquiring = event
        self.events = (self.events + 1) & 0xFFFF
        return event

    def end_of_drift(self):
        """The last row of the event in acquisition has been written."""
        self.acquiring.written = True
        self.acquiring = None

    def readout_head(self):
        """Event that the readout sends next, or None."""
        if self.queue and self.queue[0].accepted and self.queue[0].written:
            return self.queue[0]
        return None

    def readout_done(self):
        """The last readout word of the head event was transferred; returns that event."""
        event = self.queue.pop(0)
        self.free |= 1 << event.buffer
        return event
