from dataclasses import dataclass

from bmd_model import (BAND, BAND_ROWS, EOR, HEADER_BITS, PAIR_FIELD_BITS, REF, RESERVED, RUN,
                       RUN2, RUN2_E, RUN_E, SHORT_PAIR, STRIPE, TILE, TILE_ROWS, Ref, Row, Stripe)

ALIGN = -1

FIELD_WIDTHS = {
    RUN: (8, 8), RUN_E: (8, 8), RUN2: (8, 8, 8, 8), RUN2_E: (8, 8, 8, 8), EOR: (),
    REF: (6, 8, 8, 4, 10), TILE: (6,), BAND: (), STRIPE: (8,), RESERVED: (3, 3, 3, 3),
}

# padding after a stripe starts like a RUN of gap 0x81 and length 0x7e
PAD_PATTERN = (0b000 << 16) | (0x81 << 8) | 0x7E
PAD_BITS = 19


@dataclass(frozen=True)
class Token:
    kind: int
    fields: tuple = ()
    payload: tuple = ()

    @property
    def ends_row(self):
        return self.kind in (RUN_E, RUN2_E, EOR)


def ref_token(ref):
    return Token(REF, (ref.tile, ref.x, ref.pitch, ref.count - 1, ref.rows - 1))


def tile_token(ident, pattern):
    return Token(TILE, (ident,), tuple(pattern))


def short(first, second):
    return max(first + second) < 1 << PAIR_FIELD_BITS


def run_tokens(runs, pairs=False):
    """Fewest tokens; with pairs, two runs of 3-bit fields go as SHORT_PAIR, and a row whose
    last two runs went that way ends with EOR."""
    runs = list(runs)
    if not runs:
        return [Token(EOR)]
    tokens = []
    while len(runs) > 2 or (pairs and len(runs) == 2 and short(runs[0], runs[1])):
        kind = SHORT_PAIR if pairs and short(runs[0], runs[1]) else RUN2
        tokens.append(Token(kind, runs[0] + runs[1]))
        runs = runs[2:]
    if len(runs) == 2:
        tokens.append(Token(RUN2_E, runs[0] + runs[1]))
    elif runs:
        tokens.append(Token(RUN_E, runs[0]))
    else:
        tokens.append(Token(EOR))
    return tokens


def row_tokens(row, pairs=False):
    return [ref_token(ref) for ref in row.refs] + run_tokens(row.runs, pairs)


def check_stripe(stripe):
    if not 1 <= len(stripe.bands) <= 256:
        raise ValueError(f"a stripe holds 1 to 256 bands, not {len(stripe.bands)}")
    for ident, pattern in stripe.tiles:
        if not 0 <= ident < 64 or len(pattern) != TILE_ROWS:
            raise ValueError(f"tile {ident} is malformed")
        if any(not 0 <= value < 1 << 32 for value in pattern):
            raise ValueError(f"tile {ident} has a row wider than 32 bits")
    for band in stripe.bands:
        if len(band) != BAND_ROWS:
            raise ValueError(f"a band holds {BAND_ROWS} rows, not {len(band)}")
        for row in band:
            for ref in row.refs:
                if not (0 <= ref.tile < 64 and 0 <= ref.x < 256 and 0 <= ref.pitch < 256
                        and 1 <= ref.count <= 16 and 1 <= ref.rows <= 1024):
                    raise ValueError(f"reference out of range: {ref}")
            for gap, length in row.runs:
                if not (0 <= gap < 256 and 0 <= length < 256):
                    raise ValueError(f"run out of range: {gap}, {length}")


def stripe_tokens(stripe, pairs=False):
    check_stripe(stripe)
    tokens = [Token(STRIPE, (len(stripe.bands) - 1,))]
    tokens += [tile_token(ident, pattern) for ident, pattern in stripe.tiles]
    for band in stripe.bands:
        tokens.append(Token(BAND))
        for row in band:
            tokens += row_tokens(row, pairs)
    tokens.append(Token(ALIGN))
    return tokens


class BitWriter:
    def __init__(self):
        self.words = []
        self.acc = 0
        self.count = 0

    def write(self, value, width):
        self.acc = (self.acc << width) | (value & ((1 << width) - 1))
        self.count += width
        while self.count >= 32:
            self.count -= 32
            self.words.append(self.acc >> self.count)
            self.acc &= (1 << self.count) - 1

    def pad(self):
        missing = -self.count % 32
        while missing:
            width = min(missing, PAD_BITS)
            self.write(PAD_PATTERN >> (PAD_BITS - width), width)
            missing -= width

    def finish(self):
        self.pad()
        return self.words


def pack(tokens):
    writer = BitWriter()
    for token in tokens:
        if token.kind == ALIGN:
            writer.pad()
            continue
        writer.write(token.kind, HEADER_BITS[token.kind])
        for value, width in zip(token.fields, FIELD_WIDTHS[token.kind], strict=True):
            if not 0 <= value < 1 << width:
                raise ValueError(f"field {value} does not fit {width} bits")
            writer.write(value, width)
        for value in token.payload:
            writer.write(value, 32)
    return writer.finish()


def encode(stripes, pairs=False):
    tokens = []
    for stripe in stripes:
        tokens += stripe_tokens(stripe, pairs)
    return pack(tokens)


def token_bits(tokens):
    total = 0
    for token in tokens:
        if token.kind != ALIGN:
            total += HEADER_BITS[token.kind] + sum(FIELD_WIDTHS[token.kind])
            total += 32 * len(token.payload)
    return total


# faulty streams

def reserved_token():
    return Token(RESERVED, (5, 2, 3, 4))


def after_row(tokens, row, extra):
    """Insert tokens right after the ending token of the given row (counted over the list)."""
    seen = -1
    for index, token in enumerate(tokens):
        if token.ends_row:
            seen += 1
            if seen == row:
                return tokens[:index + 1] + list(extra) + tokens[index + 1:]
    raise ValueError(f"the stream has no row {row}")


def before_band(tokens, band, extra):
    seen = -1
    for index, token in enumerate(tokens):
        if token.kind == BAND:
            seen += 1
            if seen == band:
                return tokens[:index] + list(extra) + tokens[index:]
    raise ValueError(f"the stream has no band {band}")


def replace_row(tokens, row, extra):
    """Send one row (counted over the list) with tokens of its own choice."""
    seen = 0
    first = 0
    for index, token in enumerate(tokens):
        if token.kind in (BAND, STRIPE, ALIGN) or (token.kind == TILE):
            first = index + 1
            continue
        if token.ends_row:
            if seen == row:
                return tokens[:first] + list(extra) + tokens[index + 1:]
            seen += 1
            first = index + 1
    raise ValueError(f"the stream has no row {row}")


def with_reserved(stripe, row):
    return pack(after_row(stripe_tokens(stripe), row, [reserved_token()]))


def with_tile_in_band(stripe, row, ident=0):
    return pack(after_row(stripe_tokens(stripe), row, [tile_token(ident, [0] * TILE_ROWS)]))


def with_early_band(stripe, row):
    return pack(after_row(stripe_tokens(stripe), row, [Token(BAND)]))


def with_early_stripe(stripe, row):
    return pack(after_row(stripe_tokens(stripe), row, [Token(STRIPE, (0,))]))


def with_row_outside_band(stripe, band, token=None):
    token = token or Token(RUN_E, (3, 5))
    return pack(before_band(stripe_tokens(stripe), band, [token]))


def with_token_between_stripes(first, second, token=None):
    token = token or Token(BAND)
    return pack(stripe_tokens(first) + [token] + stripe_tokens(second))


def empty_band():
    return [Row() for _ in range(BAND_ROWS)]


def blank_stripe(bands=1):
    return Stripe(tiles=[], bands=[empty_band() for _ in range(bands)])

