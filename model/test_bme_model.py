import random

import bme_model as m


def flat(size, value):
    return [[value] * size for _ in range(size)]


def textured_picture(seed, size=48):
    generator = random.Random(seed)
    return [[generator.randrange(256) for _ in range(size)] for _ in range(size)]


def window_at(picture, x, y):
    return [row[x:x + m.WINDOW_SIZE] for row in picture[y:y + m.WINDOW_SIZE]]


def test_golomb_lengths():
    assert m.golomb_length(0) == 1
    assert m.golomb_length(1) == 3
    assert m.golomb_length(-1) == 3
    assert m.golomb_length(2) == 5
    assert m.golomb_length(-2) == 5
    assert m.golomb_length(3) == 5
    assert m.golomb_length(4) == 7
    assert m.golomb_length(-4) == 7
    assert m.golomb_length(520) == 21
    assert m.golomb_length(-519) == 21


def test_widths_bound():
    worst = 128 * 255 + ((4095 * 4 * m.golomb_length(520)) >> 4)
    assert worst == 54138
    assert worst < m.INVALID_COST


def test_displaced_reference_is_found():
    # the block lies at offset (+1, -1) in the L0 window and (-1, +1) in the L1 window
    picture = textured_picture(1)
    windows = (window_at(picture, 9, 9), window_at(picture, 11, 7))
    current = [row[18:34] for row in picture[16:32]]
    l0, l1, cost, _ = m.search(windows, current, (0, 0, 0, 0), 0, 8, 8)
    assert l0 == (1, -1)
    assert l1 == (-1, 1)
    assert cost == 0


def test_exact_match_at_centre_stays():
    picture = textured_picture(2)
    windows = (window_at(picture, 0, 0), window_at(picture, 0, 0))
    current = [row[8:24] for row in picture[8:24]]
    l0, l1, cost, iterations = m.search(windows, current, (0, 0, 0, 0), 0, 8, 8)
    assert l0 == (0, 0) and l1 == (0, 0) and cost == 0
    assert all(it.winner == 0 for it in iterations)


def test_tie_goes_to_lowest_index():
    # flat content and lambda 0 give nine equal costs, so the centre wins
    windows = (flat(32, 90), flat(32, 90))
    current = flat(16, 100)
    l0, l1, cost, iterations = m.search(windows, current, (0, 0, 0, 0), 0, 8, 8)
    assert (l0, l1) == ((0, 0), (0, 0))
    assert cost == 128 * 10
    assert all(it.tied and it.winner == 0 for it in iterations)


def test_tie_between_neighbours():
    # every window row is constant, so the three candidates of a row are equal;
    # the top rows match best and the lowest index (-1, -1) wins each time
    windows = tuple([[100 if r < 14 else 200] * 32 for r in range(32)] for _ in range(2))
    current = flat(16, 100)
    l0, l1, _, iterations = m.search(windows, current, (0, 0, 0, 0), 0, 8, 8)
    assert iterations[0].winner == 1
    assert l1 == (-3, -3) and l0 == (-3, -3)


def test_rate_term_and_predictor_pull():
    windows = (flat(32, 50), flat(32, 50))
    current = flat(16, 50)
    l0, l1, cost, iterations = m.search(windows, current, (2, -2, -1, 2), 4095, 8, 8)
    assert l0 == (2, -2)
    assert l1 == (-1, 2)
    assert cost == (4095 * 4) >> 4
    first = iterations[0]
    assert first.costs[0] == (4095 * (5 + 5 + 3 + 5)) >> 4


def test_invalid_neighbour_at_window_edge():
    assert m.candidate_valid((8, 8), 8, 8)
    assert not m.candidate_valid((9, 0), 8, 8)
    assert not m.candidate_valid((0, -9), 15, 15)
    windows = (flat(32, 0), flat(32, 0))
    current = flat(16, 0)
    start = ((0, 0), (8, 0))
    _, l1, _, iterations = m.search(windows, current, (0, 0, 20, 0), 16, 8, 8, start=start)
    for k in (3, 5, 8):
        assert iterations[0].costs[k] == m.INVALID_COST
    assert l1 == (8, 0)


def test_limits_of_zero_hold_the_centre():
    windows = (flat(32, 50), flat(32, 50))
    current = flat(16, 50)
    l0, l1, _, iterations = m.search(windows, current, (2, -2, -1, 2), 4095, 0, 0)
    assert (l0, l1) == ((0, 0), (0, 0))
    assert all(c == m.INVALID_COST for c in iterations[0].costs[1:])
    l0, l1, _, _ = m.search(windows, current, (2, -2, -1, 2), 4095, 1, 0)
    assert (l0, l1) == ((1, 0), (-1, 0))


def test_command_decoding():
    decoder = m.CommandDecoder()
    head = m.head_word(7, 3, 12, True, False)
    assert decoder.accept(m.configuration_word(40, 9, 2)) is None
    assert decoder.accept(head) is None
    job = decoder.accept(m.predictor_word(-2, 0, 511, -512))
    assert (job.tag, job.slot, job.block, job.release_slot, job.release_block) == (7, 3, 12, True, False)
    assert job.predictors == (-2, 0, 511, -512)
    assert (job.lam, job.hlimit, job.vlimit) == (40, 8, 2)

    # lone predictor, head followed by a reserved word, head followed by a configuration
    assert decoder.accept(m.predictor_word(1, 1, 1, 1)) is None
    decoder.accept(head)
    assert decoder.accept(3 << 62) is None
    assert decoder.accept(m.predictor_word(1, 1, 1, 1)) is None
    decoder.accept(head)
    decoder.accept(m.configuration_word(5, 1, 1))
    assert decoder.accept(m.predictor_word(1, 1, 1, 1)) is None

    # unnamed bits are ignored
    job = decoder.accept(head | (0x1234 << 40)) or decoder.accept(m.predictor_word(0, 0, 0, 0) | (0xFF << 44))
    assert job.tag == 7 and job.predictors == (0, 0, 0, 0) and job.lam == 5


def test_result_word_layout():
    word = m.result_word(0xA5, (-8, 8), (3, -1), 54138)
    fields = m.decode_result(word)
    assert fields == {"tag": 0xA5, "l0": (-8, 8), "l1": (3, -1), "cost": 54138, "upper": 0}


def test_ctu_pairing():
    pairing = m.CtuPairing()
    assert pairing.accept(2, 3, 0x33) is None
    assert pairing.accept(2, 4, 0x44) is None
    assert pairing.accept(1, 5, 0x55) is None
    assert pairing.accept(2, 6, 0x66) is None
    assert pairing.accept(2, 7, 0x77) == (2, 6, 0x66, 0x77)
    assert pairing.accept(2, 7, 0x78) is None


def test_configuration_after_reset():
    decoder = m.CommandDecoder()
    decoder.accept(m.configuration_word(99, 1, 1))
    decoder.reset()
    decoder.accept(m.head_word(1, 0, 0, False, False))
    job = decoder.accept(m.predictor_word(0, 0, 0, 0))
    assert (job.lam, job.hlimit, job.vlimit) == (0, 8, 8)
