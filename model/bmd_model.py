from collections import deque
from dataclasses import dataclass, field

# sizes
LANES = 10
REF_QUEUE = 8
ACTIVE_REFS = 16
BAND_RUNS = 1024
ROW_BITS = 256
BAND_ROWS = 32
TILE_ROWS = 32
WORDS_PER_ROW = ROW_BITS // 64
ROW_COUNT_BITS = 24
STRIPE_COUNT_BITS = 16

# latencies in clk cycles, measured on the RTL
INPUT_TO_PARSER = 2
ROW_END_TO_FETCH = 1
FETCH_TO_S0 = 1
FETCH_TO_IMAGE = 5
REF_TO_QUEUE = 1
ADMIT_TO_FETCH = 1
RUN_TO_STORED = 2
ROW_END_TO_SEND = 1
SEND_TO_TRANSFER = 1
TRANSFER_TO_MASK = 2
MOVE_TO_WORD = 2
MOVE_TO_CREDIT = 2
LAST_WORD_TO_DRAINED = 1

# parser bit buffer; the append is decided on the fill left after the cycle's token
PARSER_BUFFER_BITS = 96
APPEND_AFTER_DECODE = True

# buffering between the units
ROW_CREDITS = 2
RUN_QUEUE_ENTRIES = 8

# cycles that a stripe's second row waits after its image and run mask are ready
START_LEAD = 4

# the skid buffer takes one cycle of the input latency, the parser's append the rest
INPUT_TO_HEAD = 1
APPEND_TO_DECODE = INPUT_TO_PARSER - INPUT_TO_HEAD
L_IN = INPUT_TO_PARSER
L_ISSUE = ROW_END_TO_FETCH + FETCH_TO_S0
L_OUT = FETCH_TO_IMAGE - FETCH_TO_S0 + MOVE_TO_WORD

ROW_MASK = (1 << ROW_BITS) - 1
WORD_MASK = (1 << 64) - 1

# token headers
RUN, RUN_E, RUN2, RUN2_E, EOR, REF = range(6)
TILE, BAND, STRIPE, RESERVED = 12, 13, 14, 15
TOKEN_NAMES = {RUN: "RUN", RUN_E: "RUN_E", RUN2: "RUN2", RUN2_E: "RUN2_E", EOR: "EOR",
               REF: "REF", TILE: "TILE", BAND: "BAND", STRIPE: "STRIPE",
               RESERVED: "reserved"}

# the ECO revision gives the reserved code to the short run pair, while short_run_enable is set
BASE, ECO = "base", "eco"
REVISIONS = (BASE, ECO)
SHORT_PAIR = RESERVED
PAIR_FIELD_BITS = 3
HEADER_BITS = {RUN: 3, RUN_E: 3, RUN2: 3, RUN2_E: 3, EOR: 3, REF: 3,
               TILE: 4, BAND: 4, STRIPE: 4, RESERVED: 4}
TOKEN_BITS = {RUN: 19, RUN_E: 19, RUN2: 35, RUN2_E: 35, EOR: 3, REF: 39,
              TILE: 10, BAND: 4, STRIPE: 12, RESERVED: 16}
ROW_TOKENS = {RUN, RUN_E, RUN2, RUN2_E, EOR, REF}


class ModelError(Exception):
    pass


@dataclass(frozen=True)
class Config:
    invert: bool = False
    runs_off: bool = False
    refs_off: bool = False
    halt: bool = False
    short_run_enable: bool = False


@dataclass(frozen=True)
class Ref:
    tile: int
    x: int
    pitch: int
    count: int
    rows: int


@dataclass
class Row:
    refs: list = field(default_factory=list)
    runs: list = field(default_factory=list)


@dataclass
class Stripe:
    tiles: list = field(default_factory=list)
    bands: list = field(default_factory=list)


@dataclass
class Item:
    kind: str
    start: int
    length: int
    row: int = -1
    band: int = -1
    entries: int = 0
    ends_row: bool = False
    last_row: int = -1
    count: int = 0


@dataclass
class OutputRow:
    value: int
    last: bool
    stripe: int
    row: int
    runs: int


@dataclass
class Result:
    input_words: int = 0
    rows: list = field(default_factory=list)
    stripes: list = field(default_factory=list)
    items: list = field(default_factory=list)
    format_error: bool = False
    ref_overflow: bool = False
    run_overflow: bool = False
    error_bit: int = -1
    stripes_done: int = 0

    @property
    def row_count(self):
        return len(self.rows) % (1 << ROW_COUNT_BITS)

    @property
    def stripe_count(self):
        return self.stripes_done % (1 << STRIPE_COUNT_BITS)

    @property
    def error_bits(self):
        return (self.run_overflow << 2) | (self.ref_overflow << 1) | int(self.format_error)

    def words(self):
        out = []
        for row in self.rows:
            for index in range(WORDS_PER_ROW):
                data = (row.value >> (64 * index)) & WORD_MASK
                out.append((data, row.last and index == WORDS_PER_ROW - 1))
        return out


class BitStream:
    def __init__(self, words):
        self.words = [w & 0xFFFFFFFF for w in words] + [0, 0, 0]
        self.total = 32 * len(words)

    def take(self, pos, width):
        index = pos >> 5
        offset = pos & 31
        chunk = (self.words[index] << 64) | (self.words[index + 1] << 32) | self.words[index + 2]
        return (chunk >> (96 - offset - width)) & ((1 << width) - 1)


def tile_image(active, row, tiles):
    image = 0
    for start, ref in active:
        if ref.tile not in tiles:
            raise ModelError(f"row {row} uses tile {ref.tile}, which was never loaded")
        pattern = tiles[ref.tile][(row - start) % TILE_ROWS]
        for copy in range(ref.count):
            position = ref.x + copy * ref.pitch
            if position >= ROW_BITS:
                break
            image |= pattern << position
    return image & ROW_MASK


def run_mask(runs):
    mask = 0
    x = 0
    for gap, length in runs:
        start = x + gap
        end = start + length
        mask |= ((1 << end) - 1) ^ ((1 << start) - 1)
        x = end
    return mask & ROW_MASK


def row_value(image, mask, config):
    value = 0 if config.refs_off else image
    if not config.runs_off:
        value ^= mask
    if config.invert:
        value ^= ROW_MASK
    return value


IDLE, HEADER, IN_BAND, BAND_DONE = range(4)


def evaluate(words, configs=(), revision=BASE, tiles=None):
    """Decode a stream and give every row that leaves, the errors and the counters."""
    if revision not in REVISIONS:
        raise ValueError(f"unknown revision {revision!r}")
    eco = revision == ECO
    stream = BitStream(words)
    result = Result(input_words=len(words))
    tiles = {} if tiles is None else tiles
    configs = list(configs)

    pos = 0
    state = IDLE
    stripe_index = -1
    config = Config()
    stripe = None
    stripe_first_row = 0
    stripe_last_row = -1
    bands_m1 = 0
    band_in_stripe = -1
    band_global = -1
    row_global = 0
    rows_in_band = 0
    runs_in_band = 0
    active = []
    current = Row()

    def stop_with(kind):
        result.items.append(Item(kind, pos, 0))
        result.error_bit = pos

    while True:
        if stream.total - pos < 3:
            break
        code = stream.take(pos, 3)
        if code >= 6:
            if stream.total - pos < 4:
                break
            code = stream.take(pos, 4)

        short_pair = code == SHORT_PAIR and eco and config.short_run_enable
        legal = {
            STRIPE: state == IDLE,
            TILE: state == HEADER,
            BAND: state in (HEADER, BAND_DONE),
            RESERVED: short_pair and state == IN_BAND,
        }.get(code, state == IN_BAND)
        if not legal:
            result.format_error = True
            stop_with("format_error")
            break

        length = TOKEN_BITS[code]
        if code == TILE:
            length += TILE_ROWS * 32
        if stream.total - pos < length:
            break
        body = pos + HEADER_BITS[code]

        if code == STRIPE:
            stripe_index += 1
            config = configs[stripe_index] if stripe_index < len(configs) else Config()
            if config.halt:
                stop_with("halt")
                break
            bands_m1 = stream.take(body, 8)
            result.items.append(Item("stripe", pos, length))
            stripe = Stripe()
            result.stripes.append(stripe)
            stripe_first_row = row_global
            stripe_last_row = row_global + BAND_ROWS * (bands_m1 + 1) - 1
            band_in_stripe = -1
            active = []
            state = HEADER
            pos += length
            continue

        if code == TILE:
            ident = stream.take(body, 6)
            result.items.append(Item("tile_head", pos, TOKEN_BITS[TILE]))
            pattern = []
            for index in range(TILE_ROWS):
                row_pos = body + 6 + 32 * index
                pattern.append(stream.take(row_pos, 32))
                result.items.append(Item("tile_row", row_pos, 32))
            tiles[ident] = tuple(pattern)
            stripe.tiles.append((ident, tuple(pattern)))
            pos += length
            continue

        if code == BAND:
            band_in_stripe += 1
            band_global += 1
            rows_in_band = 0
            runs_in_band = 0
            stripe.bands.append([])
            current = Row()
            result.items.append(Item("band", pos, length, band=band_global))
            state = IN_BAND
            pos += length
            continue

        row = row_global - stripe_first_row
        if code == REF:
            ref = Ref(tile=stream.take(body, 6), x=stream.take(body + 6, 8),
                      pitch=stream.take(body + 14, 8), count=stream.take(body + 22, 4) + 1,
                      rows=stream.take(body + 26, 10) + 1)
            active = [(start, r) for start, r in active if start + r.rows > row]
            active.append((row, ref))
            if len(active) > ACTIVE_REFS:
                result.ref_overflow = True
                stop_with("ref_overflow")
                break
            current.refs.append(ref)
            last = min(row_global + ref.rows - 1, stripe_last_row)
            result.items.append(Item("ref", pos, length, row=row_global, band=band_global,
                                     last_row=last, count=ref.count))
            pos += length
            continue

        if code in (RUN, RUN_E):
            entries = [(stream.take(body, 8), stream.take(body + 8, 8))]
        elif code in (RUN2, RUN2_E):
            entries = [(stream.take(body, 8), stream.take(body + 8, 8)),
                       (stream.take(body + 16, 8), stream.take(body + 24, 8))]
        elif code == SHORT_PAIR:
            entries = [(stream.take(body + offset, PAIR_FIELD_BITS),
                        stream.take(body + offset + PAIR_FIELD_BITS, PAIR_FIELD_BITS))
                       for offset in (0, 2 * PAIR_FIELD_BITS)]
        else:
            entries = []
        overflow = False
        for entry in entries:
            runs_in_band += 1
            if runs_in_band > BAND_RUNS:
                overflow = True
                break
            current.runs.append(entry)
        if overflow:
            result.run_overflow = True
            stop_with("run_overflow")
            break

        ends = code in (RUN_E, RUN2_E, EOR)
        result.items.append(Item("run", pos, length, row=row_global, band=band_global,
                                 entries=len(entries), ends_row=ends))
        pos += length
        if not ends:
            continue

        active = [(start, r) for start, r in active if start + r.rows > row]
        value = row_value(tile_image(active, row, tiles), run_mask(current.runs), config)
        rows_in_band += 1
        row_global += 1
        last_of_stripe = rows_in_band == BAND_ROWS and band_in_stripe == bands_m1
        result.rows.append(OutputRow(value, last_of_stripe, stripe_index, row, len(current.runs)))
        stripe.bands[-1].append(current)
        current = Row()
        if rows_in_band < BAND_ROWS:
            continue
        if not last_of_stripe:
            state = BAND_DONE
            continue

        result.stripes_done += 1
        padding = -pos % 32
        result.items.append(Item("align", pos, padding))
        pos += padding
        state = IDLE

    return result


def decode(words, revision=BASE, configs=()):
    """Stripe descriptions as the stream gives them."""
    return evaluate(words, configs, revision).stripes


@dataclass
class Timing:
    first_word: list
    last_word: int
    cycles: int
    input_done: int


def simulate(result, max_cycles=2_000_000, trace=None):
    """Cycle of every row's first output word with in_valid and out_ready held high."""
    items = [item for item in result.items
             if item.kind not in ("format_error", "ref_overflow", "run_overflow", "halt")]
    rows_total = len(result.rows)
    if rows_total == 0:
        return Timing([], -1, 0, -1)
    row_runs = [row.runs for row in result.rows]
    refs_in_row = {}
    for item in items:
        if item.kind == "ref":
            refs_in_row[item.row] = refs_in_row.get(item.row, 0) + 1

    never = max_cycles * 4
    words_total = result.input_words
    events = {}

    def later(cycle, action):
        events.setdefault(cycle, []).append(action)

    # input buffer and parser
    next_word = 0
    skid = deque()
    appended = deque()
    avail = 0
    used = 0
    index = 0
    between_stripes = True
    cfg_load_before = True

    # scheduler
    queue = deque()
    queued = 0
    table = []
    admitted_in_row = {}
    admitted_ready = {}
    issue_row = 0
    fetches_left = 0
    issued = 0
    credit_events = deque()
    credits_back = 0
    images = deque()

    # run queue: packer and bank writes
    row_end = {}
    write_band = 0
    write_index = 0
    pending = None
    stored = [0, 0]
    band_closed = [False, False]
    band_total = [0, 0]
    writes = {}

    # run queue: reads of committed entries and delivery to the decoder
    fetch_band = 0
    fetch_index = 0
    read_count = 0
    capture_count = 0
    queue_level = 0
    deliver_row = 0
    deliver_busy = False
    deliver_left = 0
    rq_valid = False
    rq_row_end = False

    # run decoder, row builder and output
    position_valid = False
    position_row_end = False
    mask_valid = False
    row_free = 0
    moved = 0
    lead_start = None
    first_word = []
    left_events = deque()
    rows_left_seen = 0
    last_word = -1
    input_done = -1

    def add_stored(bank, count):
        stored[bank] += count

    def close_bank(bank):
        band_closed[bank] = True

    cycle = 0
    while True:
        if cycle > max_cycles:
            raise ModelError(f"timing model stalled at cycle {cycle}: item {index} of {len(items)}, "
                             f"{len(first_word)} of {rows_total} rows out")

        # start of cycle
        for action in events.pop(cycle, ()):
            action()
        while appended and appended[0] <= cycle:
            appended.popleft()
            avail += 32
        fill = avail - used
        skid_start = len(skid)
        while credit_events and credit_events[0] <= cycle:
            credit_events.popleft()
            credits_back += 1
        while left_events and left_events[0] <= cycle:
            left_events.popleft()
            rows_left_seen += 1
        drained = rows_left_seen == len(row_end) and not queue and not table
        cfg_load = between_stripes and drained
        deliver_band = deliver_row // BAND_ROWS
        writing = writes.pop(cycle, ())

        # row builder: an image meets its mask once the row register is free
        # a stripe's second row starts the lead that its later rows draw on
        lead_hold = False
        if moved < rows_total and result.rows[moved].row == 1:
            if lead_start is None and images and images[0] <= cycle and mask_valid:
                lead_start = cycle
            lead_hold = lead_start is None or cycle < lead_start + START_LEAD
        mask_ready = (bool(images) and images[0] <= cycle and row_free <= cycle
                      and not lead_hold)
        move = mask_ready and mask_valid

        # run decoder: a finished row waits in the position registers while the mask is held
        advance = not (position_valid and position_row_end and mask_valid and not mask_ready)
        take = rq_valid and advance

        # run queue: delivery of up to two entries of the oldest open row
        send = False
        send_count = 0
        send_last = False
        left = 0
        if deliver_row < rows_total:
            closed = row_end.get(deliver_row, never) + ROW_END_TO_SEND <= cycle
            left = deliver_left if deliver_busy else row_runs[deliver_row]
            send_count = min(2, left)
            send_last = left <= 2
            send = ((deliver_busy or closed) and queue_level >= send_count
                    and (not rq_valid or advance))
        popped = send_count if send else 0

        # run queue: read of committed entries into the entry queue
        bank = fetch_band % 2
        available = stored[bank] - fetch_index
        fetch_count = 1 if fetch_index % 2 or available == 1 else 2
        conflict = (bank, fetch_index // 2) in writing
        reserved = queue_level - popped + capture_count + read_count
        issue = available > 0 and not conflict and reserved + fetch_count <= RUN_QUEUE_ENTRIES
        fetch_next = fetch_index + fetch_count if issue else fetch_index
        next_band = (band_closed[bank] and fetch_next == band_total[bank]
                     and fetch_band == deliver_band)

        # parser: one token
        decoded = ""
        entries = 0
        closes_band = False
        if index < len(items):
            item = items[index]
            ready = avail >= item.start + item.length
            if item.kind == "stripe":
                ready = ready and drained and cfg_load_before
            elif item.kind == "ref":
                ready = ready and queued < REF_QUEUE
            elif item.kind == "run":
                ready = ready and write_band - deliver_band < 2
            elif item.kind == "align":
                ready = True
            if ready:
                decoded = item.kind
                used = item.start + item.length
                index += 1
                if item.kind == "stripe":
                    between_stripes = False
                elif item.kind == "align":
                    between_stripes = True
                elif item.kind == "ref":
                    queue.append((cycle + REF_TO_QUEUE, item.row, item.last_row, item.count))
                    queued += 1
                elif item.kind == "run":
                    entries = item.entries
                    if item.ends_row:
                        row_end[item.row] = cycle
                        closes_band = item.row % BAND_ROWS == BAND_ROWS - 1
        cfg_load_before = cfg_load
        if trace is not None:
            trace.append((cycle, fill, skid_start, queued, len(table), issue_row, deliver_row,
                          decoded))

        # run queue: packer, two entries a word; a third entry, or a second one that starts
        # in a high half, is written in the next cycle
        write_bank = write_band % 2
        current = pending if pending and pending[0] == write_bank else None
        first_index = write_index - (1 if current else 0)
        listed = (1 if current else 0) + entries
        if first_index % 2:
            written = min(listed, 1)
            carry = listed == 2
        else:
            written = min(listed, 2)
            carry = listed == 3
        if listed:
            writes.setdefault(cycle + 1, set()).add((write_bank, first_index // 2))
            later(cycle + RUN_TO_STORED, lambda b=write_bank, n=written: add_stored(b, n))
        if pending and not current:
            writes.setdefault(cycle + 1, set()).add(pending)
            later(cycle + RUN_TO_STORED, lambda b=pending[0]: add_stored(b, 1))
        pending = (write_bank, first_index // 2 + 1) if carry else None
        write_index += entries
        if closes_band:
            band_total[write_bank] = write_index
            later(cycle + 1, lambda b=write_bank: close_bank(b))
            write_band += 1
            write_index = 0

        # parser: append a word
        level = avail - used if APPEND_AFTER_DECODE else fill
        if skid and skid[0] <= cycle and level <= PARSER_BUFFER_BITS - 32:
            skid.popleft()
            appended.append(cycle + APPEND_TO_DECODE)

        # input port
        if skid_start < 2 and next_word < words_total:
            skid.append(cycle + INPUT_TO_HEAD)
            next_word += 1
            if next_word == words_total:
                input_done = cycle

        # scheduler: admission
        table = [entry for entry in table if entry[3] > cycle]
        if queue and queue[0][0] <= cycle and len(table) < ACTIVE_REFS:
            visible, start, last, count = queue[0]
            if start <= issue_row + 1:
                queue.popleft()
                queued -= 1
                table.append((start, last, count, never))
                admitted_in_row[start] = admitted_in_row.get(start, 0) + 1
                admitted_ready[start] = cycle + ADMIT_TO_FETCH

        # scheduler: fetches; only a row's last fetch needs a credit
        if fetches_left == 0 and issue_row < rows_total:
            end = row_end.get(issue_row, never)
            refs_done = admitted_in_row.get(issue_row, 0) == refs_in_row.get(issue_row, 0)
            refs_usable = admitted_ready.get(issue_row, 0) <= cycle
            if end + ROW_END_TO_FETCH <= cycle and refs_done and refs_usable:
                fetches = 0
                for start, last, count, retire in table:
                    if start <= issue_row <= last:
                        fetches += -(-count // LANES)
                fetches_left = max(1, fetches)
        credits = ROW_CREDITS - issued + credits_back
        if fetches_left > 1:
            fetches_left -= 1
        elif fetches_left == 1 and credits > 0:
            fetches_left = 0
            images.append(cycle + FETCH_TO_IMAGE)
            table = [(start, last, count, cycle + 1 if last == issue_row else retire)
                     for start, last, count, retire in table]
            issue_row += 1
            issued += 1

        # end of cycle: output and row builder
        if move:
            images.popleft()
            moved += 1
            lead_start = None
            row_free = cycle + WORDS_PER_ROW
            word = cycle + MOVE_TO_WORD
            first_word.append(word)
            last_word = word + WORDS_PER_ROW - 1
            credit_events.append(cycle + MOVE_TO_CREDIT)
            left_events.append(last_word + LAST_WORD_TO_DRAINED)

        # end of cycle: run decoder
        if position_valid and advance and position_row_end:
            mask_valid = True
        elif mask_ready:
            mask_valid = False
        if advance:
            position_valid = rq_valid
        if take:
            position_row_end = rq_row_end

        # end of cycle: delivery and entry queue
        if send:
            rq_valid = True
            rq_row_end = send_last
            deliver_busy = not send_last
            deliver_left = left - 2
            if send_last:
                deliver_row += 1
                if deliver_row % BAND_ROWS == 0:
                    released = (deliver_row // BAND_ROWS - 1) % 2
                    stored[released] = 0
                    band_closed[released] = False
        elif advance:
            rq_valid = False
        queue_level += capture_count - popped
        capture_count = read_count
        read_count = fetch_count if issue else 0
        if next_band:
            fetch_band += 1
            fetch_index = 0
        else:
            fetch_index = fetch_next

        if len(first_word) == rows_total and index == len(items) and cycle >= last_word:
            break
        cycle += 1

    return Timing(first_word, last_word, cycle + 1, input_done)
