#!/usr/bin/env python3
import random
import re
import sys
import traceback
from pathlib import Path

import bmd_model as model
from bmd_model import (BAND_ROWS, ECO, SHORT_PAIR, Config, Ref, Row, Stripe, decode, evaluate,
                       simulate)
from encoder import (PAD_PATTERN, BitWriter, Token, blank_stripe, encode, pack, replace_row,
                     run_tokens, stripe_tokens, token_bits, with_early_band, with_early_stripe,
                     with_reserved, with_row_outside_band, with_tile_in_band,
                     with_token_between_stripes)

ENABLED = Config(short_run_enable=True)


def random_stripe(rng, bands):
    idents = rng.sample(range(64), 3)
    tiles = [(ident, tuple(rng.getrandbits(32) for _ in range(32))) for ident in idents]
    rows = []
    for _ in range(bands):
        band = []
        for _ in range(BAND_ROWS):
            refs = [Ref(rng.choice(idents), rng.randrange(256), rng.randrange(256),
                        rng.randint(1, 16), rng.randint(1, 40))
                    for _ in range(rng.choice((0, 0, 1)))]
            runs = [(rng.randrange(256), rng.randrange(256)) for _ in range(rng.randrange(12))]
            band.append(Row(refs, runs))
        rows.append(band)
    return Stripe(tiles=tiles, bands=rows)


def one_row_stripe(row, tiles=(), config=Config()):
    stripe = blank_stripe()
    stripe.tiles = list(tiles)
    stripe.bands[0][0] = row
    return evaluate(encode([stripe]), [config])


def first_row(row, tiles=(), config=Config()):
    return one_row_stripe(row, tiles, config).rows[0].value


def test_round_trip():
    rng = random.Random(7)
    for trial in range(6):
        stripes = [random_stripe(rng, rng.randint(1, 3)) for _ in range(rng.randint(1, 3))]
        assert decode(encode(stripes)) == stripes


def test_token_choice():
    tokens = stripe_tokens(blank_stripe())
    assert len(tokens) == 1 + 1 + BAND_ROWS + 1
    row = Row([], [(1, 1)] * 7)
    stripe = blank_stripe()
    stripe.bands[0][0] = row
    names = [model.TOKEN_NAMES[token.kind] for token in stripe_tokens(stripe)[2:6]]
    assert names == ["RUN2", "RUN2", "RUN2", "RUN_E"]
    stripe.bands[0][0] = Row([], [(1, 1)] * 8)
    names = [model.TOKEN_NAMES[token.kind] for token in stripe_tokens(stripe)[2:6]]
    assert names == ["RUN2", "RUN2", "RUN2", "RUN2_E"]


def test_known_rows():
    assert first_row(Row([], [(2, 3)])) == 0b11100
    assert first_row(Row([], [(2, 3), (1, 0), (0, 2)])) == 0b11011100
    assert first_row(Row([], [(250, 10), (9, 9)])) == 0x3F << 250
    assert first_row(Row([], [(255, 255), (0, 255)])) == 1 << 255

    tile = (7, tuple([0x1] + [0x80000000] * 31))
    assert first_row(Row([Ref(7, 10, 100, 3, 1)], []), [tile]) == (1 << 10) | (1 << 110) | (1 << 210)
    assert first_row(Row([Ref(7, 5, 0, 16, 1)], []), [tile]) == 1 << 5
    wide = (8, tuple([0xFF] * 32))
    assert first_row(Row([Ref(8, 250, 0, 1, 1)], []), [wide]) == 0x3F << 250

    both = Row([Ref(8, 0, 0, 1, 1)], [(4, 8)])
    assert first_row(both, [wide]) == 0xFF ^ 0xFF0
    assert first_row(both, [wide], Config(refs_off=True)) == 0xFF0
    assert first_row(both, [wide], Config(runs_off=True)) == 0xFF
    assert first_row(both, [wide], Config(invert=True)) == model.ROW_MASK ^ 0xF0F


def test_output_words():
    result = one_row_stripe(Row([], [(63, 2)]))
    words = result.words()
    assert len(words) == 4 * BAND_ROWS
    assert words[0] == (1 << 63, False) and words[1] == (1, False)
    assert words[-1][1] and not any(last for _, last in words[:-1])
    assert (result.row_count, result.stripe_count, result.error_bits) == (32, 1, 0)


def test_tile_row_wrap():
    pattern = tuple(1 << row for row in range(32))
    stripe = blank_stripe(2)
    stripe.tiles = [(3, pattern)]
    stripe.bands[0][1] = Row([Ref(3, 0, 0, 1, 40)], [])
    rows = evaluate(encode([stripe])).rows
    assert rows[1].value == 1
    assert rows[32].value == 1 << 31
    assert rows[33].value == 1
    assert rows[40].value == 1 << 7
    assert rows[41].value == 0


def test_alignment():
    stripe = blank_stripe()
    stripe.bands[0][3] = Row([], [(1, 1)] * 3)
    bits = token_bits(stripe_tokens(stripe))
    assert bits % 32 != 0
    words = encode([stripe, stripe])
    assert len(words) == 2 * (-(-bits // 32))
    result = evaluate(words)
    assert result.stripes_done == 2 and result.error_bits == 0
    writer = BitWriter()
    writer.write(1, 13)
    writer.pad()
    assert writer.words[0] == (1 << 19) | PAD_PATTERN
    assert PAD_PATTERN >> 16 == model.RUN


def test_format_errors():
    rng = random.Random(11)
    stripe = random_stripe(rng, 2)
    cases = {
        "reserved": (with_reserved(stripe, 4), 5),
        "tile in band": (with_tile_in_band(stripe, 6, 0), 7),
        "early band": (with_early_band(stripe, 9), 10),
        "early stripe": (with_early_stripe(stripe, 2), 3),
        "row before band 1": (with_row_outside_band(stripe, 1), 32),
        "row before band 0": (with_row_outside_band(stripe, 0), 0),
        "between stripes": (with_token_between_stripes(stripe, stripe), 64),
    }
    for name, (words, rows) in cases.items():
        result = evaluate(words)
        assert result.error_bits == 1, name
        assert len(result.rows) == rows, name


def test_run_overflow():
    stripe = blank_stripe()
    for row in range(BAND_ROWS):
        stripe.bands[0][row] = Row([], [(0, 1)] * 32)
    assert evaluate(encode([stripe])).error_bits == 0
    stripe.bands[0][31] = Row([], [(0, 1)] * 33)
    result = evaluate(encode([stripe]))
    assert result.error_bits == 4 and len(result.rows) == 31


def test_ref_overflow():
    stripe = blank_stripe()
    stripe.tiles = [(0, tuple(range(32)))]
    for row in range(4):
        stripe.bands[0][row] = Row([Ref(0, row, 1, 1, 32)] * 4, [])
    assert evaluate(encode([stripe])).error_bits == 0
    stripe.bands[0][6] = Row([Ref(0, 0, 0, 1, 1)], [])
    result = evaluate(encode([stripe]))
    assert result.error_bits == 2 and len(result.rows) == 6


def steady_gaps(stripe):
    result = evaluate(encode([stripe]))
    first = simulate(result).first_word
    return [b - a for a, b in zip(first[8:24], first[9:25])]


def test_row_rate():
    stripe = blank_stripe()
    assert set(steady_gaps(stripe)) == {4}

    stripe.tiles = [(0, tuple(range(32)))]
    counts = (16, 12, 9)
    stripe.bands[0][0] = Row([Ref(0, index, 1, count, 32) for index, count in enumerate(counts)], [])
    fetches = sum(-(-count // model.LANES) for count in counts)
    assert set(steady_gaps(stripe)) == {max(4, fetches)}

    # thirty runs a row need fifteen decoder cycles, but the stream brings only 32 of a row's
    # 525 bits a cycle, with up to 160 bits held ahead in the parser and input buffers
    stripe = blank_stripe()
    for row in range(BAND_ROWS):
        stripe.bands[0][row] = Row([], [(0, 1)] * 30)
    gaps = steady_gaps(stripe)
    assert min(gaps) >= 15 and 32 * sum(gaps) + 160 >= 525 * len(gaps)


def test_start_lead():
    # a second row of one fetch and no runs, then rows of three references with one carried into
    # the next row, so that row 3 needs four fetches; every row has four tokens and 120 bits
    stripe = blank_stripe()
    stripe.tiles = [(7, tuple(range(32)))]
    for row, (xs, pitch, carried) in enumerate((((10, 80, 150), 3, 0), ((5, 90, 160), 5, 1),
                                                 ((20, 90, 160), 2, 0)), start=1):
        stripe.bands[0][row] = Row([Ref(7, x, pitch, 10, 2 if index < carried else 1)
                                    for index, x in enumerate(xs)], [])
    timing = simulate(evaluate(encode([stripe])))
    first = timing.first_word
    assert [word - first[1] for word in first[1:6]] == [0, 4, 8, 12, 16]


def rate_gaps(timing, stripes):
    """Cycles lost from each stripe's second row to its last, where rows should leave 4 apart."""
    lost = []
    for stripe in range(stripes):
        first = timing.first_word[stripe * BAND_ROWS:(stripe + 1) * BAND_ROWS]
        lost.append(first[-1] - first[1] - 4 * (BAND_ROWS - 2))
    return lost


def test_start_lead_run_path():
    # row 2 ends with RUN2_E, whose first run is the band's run 3 in a bank word's high half, and
    # row 4's RUN_E writes the high half of the word that holds run 4 in the cycle in which run 4
    # would be read, so row 2 leaves L_run + 2 + L_mask after its ending token
    stripe = blank_stripe()
    stripe.tiles = [(7, tuple(range(32)))]
    stripe.bands[0][4] = Row([], [(5, 5)])
    row_two = [Token(model.RUN, (5, 5))] * 3 + [Token(model.RUN2_E, (5, 5, 5, 5))]
    timing = simulate(evaluate(pack(replace_row(stripe_tokens(stripe), 2, row_two))))
    first = timing.first_word
    assert [word - first[1] for word in first[1:6]] == [0, 4, 8, 12, 16]
    assert rate_gaps(timing, 1) == [0]


# rows within the promise, as tokens: at most four tokens and 128 bits, at most eight runs, and
# references of one fetch each; the run fields of a pair fit its 3-bit fields
PROMISE_RUN = (5, 5)
PROMISE_PAIR = (1, 2, 3, 1)


def promise_row(rng, revision):
    refs = rng.choice((0, 0, 0, 1, 2, 3))
    tokens = [Token(model.REF, (7, rng.randrange(256), rng.randrange(24), rng.randrange(model.LANES), 0))
              for _ in range(refs)]
    middle = [model.RUN, model.RUN2] + ([SHORT_PAIR] if revision == ECO else [])
    while len(tokens) < 3 and rng.random() < 0.8:
        tokens.append(Token(kind := rng.choice(middle),
                            PROMISE_PAIR if kind == SHORT_PAIR else
                            PROMISE_RUN * (2 if kind == model.RUN2 else 1)))
    kind = rng.choice((model.EOR, model.RUN_E, model.RUN2_E))
    tokens.append(Token(kind, () if kind == model.EOR else PROMISE_RUN * (2 if kind == model.RUN2_E else 1)))
    runs = sum(len(token.fields) // 2 for token in tokens if token.kind != model.REF)
    if token_bits(tokens) > 128 or runs > 8:
        return promise_row(rng, revision)
    return tokens


def promise_stripes(seed, count, revision):
    """One-band stripes whose rows 2 to 7 are drawn within the promise after a second row of EOR
    or REF EOR; the other rows end with EOR."""
    rng = random.Random(seed)
    tokens = []
    for _ in range(count):
        stripe = blank_stripe()
        stripe.tiles = [(7, tuple(range(32)))]
        stripe_list = stripe_tokens(stripe)
        if rng.random() < 0.5:
            stripe_list = replace_row(stripe_list, 1, [Token(model.REF, (7, 3, 5, 2, 0)), Token(model.EOR)])
        for row in range(2, 8):
            stripe_list = replace_row(stripe_list, row, promise_row(rng, revision))
        tokens += stripe_list
    return pack(tokens)


def test_lead_covers_promise():
    # the lead covers the slowest row within the promise in each revision, with pairs in the ECO
    for revision, config, seed in ((model.BASE, Config(), 501), (ECO, ENABLED, 502)):
        count = 1000
        timing = simulate(evaluate(promise_stripes(seed, count, revision), [config] * count, revision))
        lost = rate_gaps(timing, count)
        assert lost == [0] * count, f"revision {revision}: {sum(map(bool, lost))} stripes lose cycles"


def test_lead_matches_rtl():
    package = Path(__file__).resolve().parent.parent / "rtl" / "bmd_pkg.sv"
    found = re.search(r"parameter int START_LEAD = (\d+);", package.read_text())
    assert found and int(found.group(1)) == model.START_LEAD


def test_first_row_latency():
    timing = simulate(one_row_stripe(Row([], [])))
    assert len(timing.first_word) == BAND_ROWS

    # STRIPE, BAND and EOR share the first word and decode in three cycles
    row_end = model.INPUT_TO_PARSER + 2
    assert timing.first_word[0] == row_end + model.L_ISSUE + model.L_OUT


def pair_stripe(rows):
    stripe = blank_stripe()
    for index, runs in enumerate(rows):
        stripe.bands[0][index] = Row([], runs)
    return stripe


def test_pair_fields():
    # STRIPE, BAND and one pair fill the first word; gap0, len0, gap1, len1 = 1, 2, 3, 4
    words = [(0b1110 << 28) | (0b1101 << 16) | (0b1111 << 12) | 0b001_010_011_100]
    words += pack([Token(4)] * 32)
    result = evaluate(words, [ENABLED], ECO)
    assert result.error_bits == 0 and result.stripes_done == 1
    assert result.rows[0].value == 0b1111000110
    assert result.rows[0].runs == 2


def test_pair_is_run2():
    runs = [(7, 7), (0, 0), (5, 1), (6, 2), (0, 7)]
    stripe = pair_stripe([runs, runs[:2], runs[:4], []])
    plain = evaluate(encode([stripe]))
    paired_words = encode([stripe], pairs=True)
    assert paired_words != encode([stripe])
    paired = evaluate(paired_words, [ENABLED], ECO)
    assert [row.value for row in paired.rows] == [row.value for row in plain.rows]
    assert paired.error_bits == 0 and len(paired.rows) == BAND_ROWS
    kinds = [token.kind for token in run_tokens(runs[:4], pairs=True)]
    assert kinds == [SHORT_PAIR, SHORT_PAIR, model.EOR]


def test_pair_round_trip():
    rng = random.Random(13)
    stripes = []
    for _ in range(3):
        stripe = random_stripe(rng, 2)
        for band in stripe.bands:
            for row in band:
                row.runs = [(rng.randrange(8), rng.randrange(8)) if rng.random() < 0.7 else run
                            for run in row.runs]
        stripes.append(stripe)
    words = encode(stripes, pairs=True)
    assert decode(words, ECO, [ENABLED] * 3) == stripes
    assert decode(encode(stripes), ECO, [ENABLED] * 3) == stripes


def test_pair_needs_enable_and_revision():
    stripe = pair_stripe([[(1, 1), (2, 2)]] * 4)
    words = encode([stripe], pairs=True)
    for revision, config in ((model.BASE, ENABLED), (ECO, Config()), (model.BASE, Config())):
        result = evaluate(words, [config], revision)
        assert result.error_bits == 1 and result.rows == [], (revision, config)
    assert evaluate(words, [ENABLED], ECO).error_bits == 0

    # the enable is read per stripe: set for the first and clear for the second
    words = encode([stripe, stripe], pairs=True)
    result = evaluate(words, [ENABLED, Config()], ECO)
    assert result.error_bits == 1 and result.stripes_done == 1 and len(result.rows) == BAND_ROWS


def test_pair_outside_band():
    stripe = pair_stripe([[(1, 1)]])
    pair = Token(SHORT_PAIR, (1, 2, 3, 4))
    for words, rows in ((with_row_outside_band(stripe, 0, pair), 0),
                        (with_token_between_stripes(stripe, stripe, pair), BAND_ROWS)):
        result = evaluate(words, [ENABLED, ENABLED], ECO)
        assert result.error_bits == 1 and len(result.rows) == rows


def test_pair_run_overflow():
    # 1,023 runs, then a pair whose second run is the 1,025th
    stripe = pair_stripe([[(0, 1)] * 32] * 31 + [[(0, 1)] * 31])
    tokens = stripe_tokens(stripe)
    last = [index for index, token in enumerate(tokens) if token.ends_row][-1]
    tokens = tokens[:last] + [Token(SHORT_PAIR, (0, 1, 0, 1))] + tokens[last:]
    result = evaluate(pack(tokens), [ENABLED], ECO)
    assert result.error_bits == 4 and len(result.rows) == 31


def test_pair_rows_rate():
    # a row of n pairs and EOR is n + 1 tokens, and the parser takes one a cycle
    for count in (1, 3, 4, 8, 16):
        stripe = pair_stripe([[(1, 2)] * (2 * count)] * BAND_ROWS)
        result = evaluate(encode([stripe], pairs=True), [ENABLED], ECO)
        first = simulate(result).first_word
        gaps = {b - a for a, b in zip(first[8:24], first[9:25])}
        assert gaps == {max(4, count + 1)}, (count, gaps)


def test_pair_check_fails_on_a_bad_stream():
    # the pair's fields read in the wrong order must change the rows, so a bench that
    # compares against the model sees a parser that takes gap0 from the wrong bits
    runs = [(3, 5), (1, 6)]
    stripe = pair_stripe([runs] * 4)
    good = evaluate(encode([stripe], pairs=True), [ENABLED], ECO)
    swapped = pair_stripe([[(5, 3), (1, 6)]] * 4)
    bad = evaluate(encode([swapped], pairs=True), [ENABLED], ECO)
    assert [row.value for row in good.rows[:4]] != [row.value for row in bad.rows[:4]]
    try:
        assert [row.value for row in bad.rows] == [row.value for row in good.rows]
    except AssertionError:
        return
    raise AssertionError("the row comparison passed a stream with the pair's fields swapped")


def test_unknown_revision():
    try:
        evaluate(encode([blank_stripe()]), revision="eco2")
    except ValueError:
        return
    raise AssertionError("an unknown revision was accepted")


def test_lanes_match_rtl():
    package = Path(__file__).resolve().parent.parent / "rtl" / "bmd_pkg.sv"
    found = re.search(r"parameter int LANES = (\d+);", package.read_text())
    assert found and int(found.group(1)) == model.LANES


def run_all():
    failed = 0
    tests = [(name, item) for name, item in sorted(globals().items())
             if name.startswith("test_") and callable(item)]
    for name, test in tests:
        try:
            test()
            print(f"pass  {name}")
        except Exception:
            failed += 1
            print(f"FAIL  {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} of {len(tests)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(run_all())
