import subprocess
import sys
from pathlib import Path

import pytest

from spf_model import Former, pairing_time

CTRL = 0x0000
STATUS = 0x0004
WINDOW = 0x0008
WEIGHTS = 0x000C
PAIR_CYCLES = 0x0010
SLICES = 0x0014
DROPS = 0x0018
ERRORS = 0x001C
CLEAR = 0x0020


# field packing, kept apart from the model on purpose

def cluster(centroid, charge, tag, width=1):
    return centroid << 19 | width << 15 | charge << 4 | tag


def marker(tag):
    return 1 << 4 | tag


def entry(x0, slope_u, slope_v, half_width, valid=1):
    return x0 << 19 | (slope_u & 0x3F) << 13 | (slope_v & 0x3F) << 7 | half_width << 1 | valid


def point(x, y, charge, score, u, v, x_index, tag):
    return x << 51 | (y & 0xFFF) << 39 | charge << 27 | score << 22 | u << 16 | v << 10 | x_index << 4 | tag


def end_of_slice(tag, points, candidates, overflow=(0, 0, 0), tag_change=0):
    return (
        overflow[0] << 63 | overflow[1] << 62 | overflow[2] << 61 | tag_change << 60
        | points << 51 | candidates << 42 | tag
    )


def slice_words(tag, clusters):
    return [cluster(centroid, charge, tag) for centroid, charge in clusters] + [marker(tag)]


def window(low, high):
    return low | high << 16


def weights(w_res, w_chg, q_exp):
    return w_res | w_chg << 8 | q_exp << 16


# drivers

def drive(former, view, words):
    words = list(words)
    if len(words) % 2:
        words.append(0)
    for n in range(0, len(words), 2):
        former.push(view, words[n] | words[n + 1] << 32)


def setup(tables, window_word=None, weights_word=None, lanes=4):
    former = Former(lanes)
    for index, word in tables.items():
        assert not former.apb_write(0x1000 + 4 * index, word)
    if window_word is not None:
        assert not former.apb_write(WINDOW, window_word)
    if weights_word is not None:
        assert not former.apb_write(WEIGHTS, weights_word)
    assert not former.apb_write(CTRL, 1)
    return former


def run(streams, tables, window_word=None, weights_word=None, lanes=4):
    former = setup(tables, window_word, weights_word, lanes)
    for view in "uvx":
        drive(former, view, [marker(15)] + streams[view])
    return former


def read(former, address):
    data, error = former.apb_read(address)
    assert not error
    return data


SIMPLE_TABLE = {0x00: entry(1000, 0, 0, 4)}


def simple_slice(tag):
    return {
        "u": slice_words(tag, [(100, 1)]),
        "v": slice_words(tag, [(200, 1)]),
        "x": slice_words(tag, [(1000, 1)]),
    }


def simple_point(tag):
    return point(1000, -29, 3, 0, 0, 0, 0, tag)


def join(*slices):
    return {view: sum((part[view] for part in slices), []) for view in "uvx"}


# ranking and arbitration

def test_equal_scores_rank_lower_partner_first():
    streams = {
        "u": slice_words(0, [(100, 5)]),
        "v": slice_words(0, [(10, 6), (20, 6), (30, 6), (40, 6), (50, 6), (60, 6)]),
        "x": slice_words(0, [(1000, 7)]),
    }
    former = run(streams, {0x00: entry(1000, 0, 0, 16)})

    # six ties at score 0, four kept and two extras, all written
    assert former.output == [
        point(1000, 26, 18, 0, 0, 0, 0, 0),
        end_of_slice(0, 1, 6),
    ]


def test_two_to_five_entries_in_one_score():
    scores = [4, 3, 2, 1, 4, 3, 2, 4, 3, 4, 1, 2, 3, 4]
    x_centroids = [2004, 2035, 2066, 2097, 2132, 2163, 2194, 2228, 2259, 2292, 2321, 2354, 2387, 2420]
    y_values = [-139, -121, -102, -84, -65, -47, -28, -10, 9, 27, 46, 64, 83, 101]
    streams = {
        "u": slice_words(0, [(32 * i, 10) for i in range(14)]),
        "v": slice_words(0, [(480 - 32 * i, 20) for i in range(14)]),
        "x": slice_words(0, [(centroid, 30) for centroid in x_centroids]),
    }
    former = run(streams, {0x00: entry(2000, 16, 0, 8)}, window(480, 480))

    order = [10, 3, 11, 6, 2, 12, 8, 5, 1, 13, 9, 7, 4, 0]
    expected = [point(x_centroids[i], y_values[i], 60, scores[i], i, i, i, 0) for i in order]
    assert former.output == expected + [end_of_slice(0, 14, 14)]


def test_score_order_is_exact_and_clamped():
    def shared_v(tag, u_charges):
        return {
            "u": slice_words(tag, [(0, u_charges[0]), (100, u_charges[1])]),
            "v": slice_words(tag, [(10, 0)]),
            "x": slice_words(tag, [(1000, u_charges[0]), (1100, u_charges[1])]),
        }

    streams = join(shared_v(0, (10, 12)), shared_v(1, (80, 92)))
    former = run(streams, {0x00: entry(1000, 16, 0, 8)}, weights_word=weights(16, 64, 0))

    # slice 1 scores 40 and 46 both read 31, so the newer wins
    assert former.output == [
        point(1000, -3, 20, 5, 0, 0, 0, 0),
        end_of_slice(0, 1, 2),
        point(1100, 26, 184, 31, 1, 0, 1, 1),
        end_of_slice(1, 1, 2),
    ]


def test_second_best_sharing_x_leaves_no_ghost():
    streams = {
        "u": slice_words(0, [(0, 100), (100, 100)]),
        "v": slice_words(0, [(50, 200), (60, 200)]),
        "x": slice_words(0, [(1002, 300), (1103, 300)]),
    }
    former = run(streams, {0x00: entry(1000, 16, 0, 8)}, window(0, 150))

    # taking u0's second best first would free v0 for u1
    assert former.output == [
        point(1002, -15, 600, 2, 0, 0, 0, 0),
        end_of_slice(0, 1, 3),
    ]


# extra candidates

SUM_TABLE = {0x00: entry(1000, 16, 16, 2)}


def test_true_point_beyond_four_ghosts_is_stored():
    streams = {
        "u": slice_words(0, [(0, 1), (100, 1), (200, 1), (300, 1), (400, 1)]),
        "v": slice_words(0, [(0, 1), (10, 1), (20, 1), (30, 1), (40, 1)]),
        "x": slice_words(0, [(centroid, 1) for centroid in (1000, 1110, 1220, 1330, 1401, 1411, 1421, 1431, 1442)]),
    }
    former = run(streams, SUM_TABLE)

    # u4 meets v0 to v3 at score 1 through stray x hits, and its own v4 at score 2 as its fifth
    assert former.output == [
        point(1330, 78, 3, 0, 3, 3, 3, 0),
        point(1220, 52, 3, 0, 2, 2, 2, 0),
        point(1110, 26, 3, 0, 1, 1, 1, 0),
        point(1000, 0, 3, 0, 0, 0, 0, 0),
        point(1442, 104, 3, 2, 4, 4, 8, 0),
        end_of_slice(0, 5, 9),
    ]


def fifth_behind_blocked_four(tag, fillers):
    # u0 ranks v0 to v3 at score 1 and v4 at score 2, and every filler u has four at score 0
    return {
        "u": slice_words(tag, [(101, 1)] + [(100, 1)] * fillers),
        "v": slice_words(tag, [(10, 1), (20, 1), (30, 1), (40, 1), (50, 1)]),
        "x": slice_words(tag, [(1110, 1), (1120, 1), (1130, 1), (1140, 1), (1153, 1)]),
    }


def test_extras_only_up_to_32_u_clusters():
    former = run(join(fifth_behind_blocked_four(0, 31), fifth_behind_blocked_four(1, 32)), SUM_TABLE)

    # with 32 u clusters u0's fifth is stored and taken, with 33 it is not stored
    assert former.output == [
        point(1110, 26, 3, 0, 31, 0, 0, 0),
        point(1120, 23, 3, 0, 30, 1, 1, 0),
        point(1130, 20, 3, 0, 29, 2, 2, 0),
        point(1140, 17, 3, 0, 28, 3, 3, 0),
        point(1153, 14, 3, 2, 0, 4, 4, 0),
        end_of_slice(0, 5, 129),
        point(1110, 26, 3, 0, 32, 0, 0, 1),
        point(1120, 23, 3, 0, 31, 1, 1, 1),
        point(1130, 20, 3, 0, 30, 2, 2, 1),
        point(1140, 17, 3, 0, 29, 3, 3, 1),
        end_of_slice(1, 4, 132),
    ]


def shared_partners(tag, u_count):
    # every u pairs with v0 to v15 at score 0, and v j meets x j exactly
    return {
        "u": slice_words(tag, [(100, 1)] * u_count),
        "v": slice_words(tag, [(10 * j, 1) for j in range(16)]),
        "x": slice_words(tag, [(1000 + 10 * j, 1) for j in range(16)]),
    }


def test_32_u_clusters_store_eight_each():
    former = run(join(shared_partners(0, 32), shared_partners(1, 33)), {0x00: entry(1000, 0, 16, 2)})

    # the newest u clusters take v0 to v7 in turn, v4 to v7 from their extras, and with 33 u only v0 to v3
    y = [28, 26, 23, 20, 17, 14, 11, 8]
    assert former.output == [
        point(1000 + 10 * k, y[k], 3, 0, 31 - k, k, k, 0) for k in range(8)
    ] + [end_of_slice(0, 8, 256)] + [
        point(1000 + 10 * k, y[k], 3, 0, 32 - k, k, k, 1) for k in range(4)
    ] + [end_of_slice(1, 4, 132)]


def test_full_slice_half_without_triplets_keeps_four_per_u():
    u = [(512 * (i // 16) + 100, 1) for i in range(64)]
    v = [(512 * (7 - j // 16) + 100, 1) for j in range(64)]
    x = [(3000, 1), (4000, 1)]
    streams = {"u": slice_words(0, u), "v": slice_words(0, v), "x": slice_words(0, x)}
    tables = {
        0x07: entry(1000, 0, 0, 8, valid=0),
        0x16: entry(2000, 0, 0, 8, valid=0),
        0x25: entry(3000, 0, 0, 8),
        0x34: entry(4000, 0, 0, 8),
    }
    former = run(streams, tables, window(3784, 3784))

    # u0 to u31 have 16 partners and no triplet, u32 to u63 sixteen triplets, of which four are stored
    assert former.output == [
        point(4000, -148, 3, 0, 63, 48, 1, 0),
        point(3000, -444, 3, 0, 47, 32, 0, 0),
        end_of_slice(0, 2, 128),
    ]
    assert read(former, PAIR_CYCLES) == 256


def test_extras_tie_with_kept_entries():
    v = [(0, 1), (20, 1), (40, 1), (60, 1), (80, 1)]
    alone = {
        "u": slice_words(0, [(0, 1)]),
        "v": slice_words(0, v),
        "x": slice_words(0, [(1001, 1), (1021, 1), (1041, 1), (1061, 1), (1081, 1)]),
    }
    x = [1001, 1021, 1041, 1061, 1081, 1101, 1223, 1345, 1467, 1581]
    crossed = {
        "u": slice_words(1, [(500, 1), (0, 1), (101, 1), (203, 1), (305, 1), (407, 1)]),
        "v": slice_words(1, v),
        "x": slice_words(1, [(centroid, 1) for centroid in x]),
    }
    former = run(join(alone, crossed), {0x00: entry(1000, 16, 16, 1)})

    # u0's extra is written ahead of its kept four, so its best is still met first at score 1,
    # and in slice 1 the extra of u1 on v4 is newer than the only triplet of u0 on v4
    assert former.output == [
        point(1001, 0, 3, 1, 0, 0, 0, 0),
        end_of_slice(0, 1, 5),
        point(1467, 100, 3, 0, 5, 3, 8, 1),
        point(1345, 76, 3, 0, 4, 2, 7, 1),
        point(1223, 52, 3, 0, 3, 1, 6, 1),
        point(1101, 29, 3, 0, 2, 0, 5, 1),
        point(1081, -24, 3, 1, 1, 4, 4, 1),
        end_of_slice(1, 5, 10),
    ]


# precision limits

def test_widest_separation():
    streams = {
        "u": slice_words(0, [(8191, 1), (0, 1)]),
        "v": slice_words(0, [(0, 1), (8191, 1)]),
        "x": slice_words(0, [(4000, 1), (5000, 1)]),
    }
    tables = {0xF0: entry(4000, 0, 0, 4), 0x0F: entry(5000, 0, 0, 4)}
    former = run(streams, tables, window(8191, 8191))

    assert former.output == [
        point(5000, -2048, 3, 0, 1, 1, 1, 0),
        point(4000, 2047, 3, 0, 0, 0, 0, 0),
        end_of_slice(0, 2, 2),
    ]


def test_y_next_to_its_limits():
    def one(tag, u, v):
        return {
            "u": slice_words(tag, [(u, 1)]),
            "v": slice_words(tag, [(v, 1)]),
            "x": slice_words(tag, [(1000, 1)]),
        }

    streams = join(one(0, 7081, 0), one(1, 0, 7080), one(2, 0, 7090))
    tables = {0xD0: entry(1000, 0, 0, 4), 0x0D: entry(1000, 0, 0, 4)}
    former = run(streams, tables)

    assert former.output == [
        point(1000, 2046, 3, 0, 0, 0, 0, 0),
        end_of_slice(0, 1, 1),
        point(1000, -2047, 3, 0, 0, 0, 0, 1),
        end_of_slice(1, 1, 1),
        point(1000, -2048, 3, 0, 0, 0, 0, 2),
        end_of_slice(2, 1, 1),
    ]


def test_largest_charges():
    def one(tag, charges):
        return {
            "u": slice_words(tag, [(100, charges[0])]),
            "v": slice_words(tag, [(200, charges[1])]),
            "x": slice_words(tag, [(1000, charges[2])]),
        }

    streams = join(one(0, (2047, 2047, 2047)), one(1, (2047, 2047, 1)), one(2, (1000, 1000, 1000)))
    former = run(streams, SIMPLE_TABLE, weights_word=weights(16, 1, 0))

    assert former.output == [
        point(1000, -29, 4095, 15, 0, 0, 0, 0),
        end_of_slice(0, 1, 1),
        point(1000, -29, 4095, 15, 0, 0, 0, 1),
        end_of_slice(1, 1, 1),
        point(1000, -29, 3000, 11, 0, 0, 0, 2),
        end_of_slice(2, 1, 1),
    ]


def test_zero_charges():
    def one(tag, u_charge):
        return {
            "u": slice_words(tag, [(100, u_charge)]),
            "v": slice_words(tag, [(200, 0)]),
            "x": slice_words(tag, [(1000, 0)]),
        }

    streams = join(one(0, 0), one(1, 1))
    former = run(streams, SIMPLE_TABLE, weights_word=weights(16, 64, 100))

    # both words carry charge 1, but q = 0 scores 100*64/256 and q = 1 scores 99*64/256
    assert former.output == [
        point(1000, -29, 1, 25, 0, 0, 0, 0),
        end_of_slice(0, 1, 1),
        point(1000, -29, 1, 24, 0, 0, 0, 1),
        end_of_slice(1, 1, 1),
    ]


@pytest.mark.parametrize("lanes, cycles", [(1, 1024), (2, 512), (3, 384), (4, 256), (5, 256)])
def test_full_store_of_256_candidates(lanes, cycles):
    u = [(512 * (i // 16) + 100, 1) for i in range(64)]
    v = [(512 * (7 - j // 16) + 100, 1) for j in range(64)]
    x = [(1000 * (g + 1), 1) for g in range(4)]
    streams = {"u": slice_words(0, u), "v": slice_words(0, v), "x": slice_words(0, x)}
    tables = {
        0x07: entry(1000, 0, 0, 8),
        0x16: entry(2000, 0, 0, 8),
        0x25: entry(3000, 0, 0, 8),
        0x34: entry(4000, 0, 0, 8),
    }
    former = run(streams, tables, window(3784, 3784), lanes=lanes)

    assert former.output == [
        point(4000, -148, 3, 0, 63, 48, 3, 0),
        point(3000, -444, 3, 0, 47, 32, 2, 0),
        point(2000, -740, 3, 0, 31, 16, 1, 0),
        point(1000, -1036, 3, 0, 15, 0, 0, 0),
        end_of_slice(0, 4, 256),
    ]
    assert read(former, PAIR_CYCLES) == cycles


# tag check

def test_missing_slice_drops_the_views_behind():
    streams = join(simple_slice(0), simple_slice(1), simple_slice(2))
    streams["v"] = simple_slice(0)["v"] + simple_slice(2)["v"]
    former = run(streams, SIMPLE_TABLE)

    assert former.output == [
        simple_point(0), end_of_slice(0, 1, 1),
        simple_point(2), end_of_slice(2, 1, 1),
    ]
    assert read(former, DROPS) == 0x010001
    assert read(former, SLICES) == 2


def test_lost_end_marker_closes_by_tag_change():
    streams = join(simple_slice(0), simple_slice(1))
    streams["u"] = [cluster(100, 1, 0), cluster(100, 1, 1), marker(1)]
    former = run(streams, SIMPLE_TABLE)

    assert former.output == [
        simple_point(0), end_of_slice(0, 1, 1, tag_change=1),
        simple_point(1), end_of_slice(1, 1, 1),
    ]
    assert read(former, ERRORS) == 1
    assert read(former, DROPS) == 0


def test_marker_of_another_tag_closes_the_slot():
    streams = join(simple_slice(0), simple_slice(1))
    streams["u"] = [cluster(100, 1, 0), marker(1)] + simple_slice(1)["u"]
    former = run(streams, SIMPLE_TABLE)

    assert former.output == [
        simple_point(0), end_of_slice(0, 1, 1, tag_change=1),
        simple_point(1), end_of_slice(1, 1, 1),
    ]
    assert read(former, ERRORS) == 1


def test_tag_distance_wraps_modulo_16():
    streams = join(simple_slice(14), simple_slice(15), simple_slice(0))
    streams["v"] = simple_slice(14)["v"] + simple_slice(0)["v"]
    former = run(streams, SIMPLE_TABLE)

    assert former.output == [
        simple_point(14), end_of_slice(14, 1, 1),
        simple_point(0), end_of_slice(0, 1, 1),
    ]
    assert read(former, DROPS) == 0x010001


def test_tag_distance_of_eight_is_behind_both_ways():
    # oldest tags 0, 8 and 4: v is 8 behind u, so all three are dropped at once
    streams = {
        "u": [marker(0)] + slice_words(8, [(100, 1)]),
        "v": [marker(8)] + slice_words(8, [(200, 1)]),
        "x": [marker(4)] + slice_words(8, [(1000, 1)]),
    }
    former = run(streams, SIMPLE_TABLE)

    assert former.output == [simple_point(8), end_of_slice(8, 1, 1)]
    assert read(former, DROPS) == 0x010101


def test_tag_distance_of_nine_is_ahead():
    streams = simple_slice(0)
    streams["v"] = [marker(9)] + streams["v"]
    former = run(streams, SIMPLE_TABLE)

    assert former.output == [simple_point(0), end_of_slice(0, 1, 1)]
    assert read(former, DROPS) == 0x000100


# ingress

def test_overflow():
    first = {
        "u": slice_words(0, [(100, 1)] * 63 + [(600, 1)] * 3),
        "v": slice_words(0, [(50, 1)]),
        "x": slice_words(0, [(1000, 1)]),
    }
    second = {
        "u": slice_words(1, [(600, 1)]),
        "v": slice_words(1, [(50, 1)]),
        "x": slice_words(1, [(3000, 1)] * 64 + [(1000, 1)]),
    }
    tables = {0x00: entry(1000, 0, 0, 4, valid=0), 0x10: entry(1000, 0, 0, 4)}
    former = run(join(first, second), tables)

    # u cluster 63 is the last one kept
    assert former.output == [
        point(1000, 158, 3, 0, 63, 0, 0, 0),
        end_of_slice(0, 1, 1, overflow=(1, 0, 0)),
        end_of_slice(1, 0, 0, overflow=(0, 0, 1)),
    ]
    assert read(former, ERRORS) == 0x0200
    assert read(former, PAIR_CYCLES) == 64


def test_idle_words_are_dropped():
    streams = simple_slice(0)
    streams["u"] = [0, cluster(300, 1, 0), 2 << 4 | 3, 0x7FF << 4, cluster(100, 1, 0), marker(0)]
    former = run(streams, SIMPLE_TABLE)

    assert former.output == [point(1000, -29, 3, 0, 1, 0, 0, 0), end_of_slice(0, 1, 2)]


def test_words_before_first_end_marker_are_dropped():
    former = setup(SIMPLE_TABLE)
    drive(former, "u", [cluster(100, 1, 0), 2 << 4, cluster(300, 1, 0), marker(15)] + simple_slice(0)["u"])
    drive(former, "v", [marker(15)] + simple_slice(0)["v"])
    drive(former, "x", [marker(15)] + simple_slice(0)["x"])

    assert former.output == [simple_point(0), end_of_slice(0, 1, 1)]
    assert read(former, ERRORS) == 0


def test_cut_slice_ends_at_a_cluster_of_another_tag():
    former = setup(SIMPLE_TABLE)
    drive(former, "u", [cluster(100, 1, 15), cluster(300, 1, 15)] + simple_slice(0)["u"])
    drive(former, "v", [marker(15)] + simple_slice(0)["v"])
    drive(former, "x", [marker(15)] + simple_slice(0)["x"])

    assert former.output == [simple_point(0), end_of_slice(0, 1, 1)]
    assert read(former, DROPS) == 0


def test_empty_slices():
    empty = {view: [marker(1)] for view in "uvx"}
    no_v = {
        "u": slice_words(3, [(100, 1)]),
        "v": [marker(3)],
        "x": slice_words(3, [(1000, 1)]),
    }
    former = run(join(simple_slice(0), empty, simple_slice(2), no_v), SIMPLE_TABLE)

    assert former.output == [
        simple_point(0), end_of_slice(0, 1, 1),
        end_of_slice(1, 0, 0),
        simple_point(2), end_of_slice(2, 1, 1),
        end_of_slice(3, 0, 0),
    ]
    assert read(former, SLICES) == 4
    assert read(former, PAIR_CYCLES) == 1


# pairing

def test_window_bounds_are_inclusive():
    streams = {
        "u": slice_words(0, [(100, 1)]),
        "v": slice_words(0, [(199, 1), (200, 1), (201, 1), (202, 1)]),
        "x": slice_words(0, [(1000, 1)]),
    }
    former = run(streams, SIMPLE_TABLE, window(300, 301))

    assert former.output == [point(1000, -29, 3, 0, 0, 1, 0, 0), end_of_slice(0, 1, 2)]


def test_nearest_x_and_road_edge():
    def one(tag, centroid, x_centroids):
        return {
            "u": slice_words(tag, [(centroid, 1)]),
            "v": slice_words(tag, [(centroid, 1)]),
            "x": slice_words(tag, [(x, 1) for x in x_centroids]),
        }

    streams = join(
        one(0, 100, [1010, 997, 1003, 1005]),
        one(1, 600, [2003]),
        one(2, 1100, [3003]),
        one(3, 1600, [4000]),
    )
    tables = {
        0x00: entry(1000, 0, 0, 8),
        0x11: entry(2000, 0, 0, 3),
        0x22: entry(3000, 0, 0, 2),
        0x33: entry(4000, 0, 0, 8, valid=0),
    }
    former = run(streams, tables)

    assert former.output == [
        point(997, 0, 3, 3, 0, 0, 1, 0),
        end_of_slice(0, 1, 1),
        point(2003, 0, 3, 3, 0, 0, 0, 1),
        end_of_slice(1, 1, 1),
        end_of_slice(2, 0, 0),
        end_of_slice(3, 0, 0),
    ]


def test_prediction_floors_signed_slopes():
    first = {
        "u": slice_words(0, [(1, 1)]),
        "v": slice_words(0, [(0, 1)]),
        "x": slice_words(0, [(999, 1)]),
    }
    second = {
        "u": slice_words(1, [(612, 1)]),
        "v": slice_words(1, [(562, 1)]),
        "x": slice_words(1, [(2010, 1), (2009, 1)]),
    }
    tables = {0x00: entry(1000, -1, 0, 8), 0x11: entry(2000, 5, -7, 8)}
    former = run(join(first, second), tables)

    # 1000 + floor(-1/16) = 999, and 2000 + floor((5*100 - 7*50)/16) = 2009
    assert former.output == [
        point(999, 0, 3, 0, 0, 0, 0, 0),
        end_of_slice(0, 1, 1),
        point(2009, 14, 3, 0, 0, 0, 1, 1),
        end_of_slice(1, 1, 1),
    ]


def test_score_formula():
    def one(tag, charges, x):
        return {
            "u": slice_words(tag, [(100, charges[0])]),
            "v": slice_words(tag, [(100, charges[1])]),
            "x": slice_words(tag, [(x, charges[2])]),
        }

    streams = join(one(0, (100, 100, 100), 1003), one(1, (20, 20, 10), 1003), one(2, (400, 300, 300), 1008))
    former = run(streams, {0x00: entry(1000, 0, 0, 8)}, weights_word=weights(24, 10, 100))

    # 72/16 + 2000/256 = 4 + 7, 4 + 500/256 = 4 + 1, and 12 + 9000/256 clamps
    assert former.output == [
        point(1003, 0, 300, 11, 0, 0, 0, 0),
        end_of_slice(0, 1, 1),
        point(1003, 0, 50, 5, 0, 0, 0, 1),
        end_of_slice(1, 1, 1),
        point(1008, 0, 1000, 31, 0, 0, 0, 2),
        end_of_slice(2, 1, 1),
    ]


# pairing time

@pytest.mark.parametrize("lanes, cycles", [(1, 1024), (2, 512), (3, 384), (4, 256), (5, 256)])
def test_pairing_time_of_full_slice(lanes, cycles):
    assert pairing_time([16] * 64, lanes) == (cycles, cycles)


def test_pairing_time_of_partial_slice():
    assert pairing_time([0, 5, 0, 3, 0], 4) == (3, 4)
    assert pairing_time([0, 5, 0, 3, 0], 1) == (8, 9)
    assert pairing_time([0, 0, 0], 4) == (0, 0)
    assert pairing_time([], 4) == (0, 0)


def test_command_line_prints_full_slice_times():
    script = Path(__file__).with_name("spf_model.py")
    result = subprocess.run([sys.executable, str(script)], capture_output=True, text=True, check=True)
    rows = [line.split() for line in result.stdout.splitlines()[1:]]
    assert rows == [["1", "1024"], ["2", "512"], ["3", "384"], ["4", "256"], ["5", "256"]]


def test_pair_cycles_keeps_largest_until_clear():
    five = {
        "u": slice_words(0, [(100, 1)]),
        "v": slice_words(0, [(200 + i, 1) for i in range(5)]),
        "x": slice_words(0, [(1000, 1)]),
    }
    former = run(join(five, simple_slice(1)), SIMPLE_TABLE)
    assert read(former, PAIR_CYCLES) == 2

    assert not former.apb_write(CLEAR, 1)
    assert read(former, PAIR_CYCLES) == 0
    drive(former, "u", simple_slice(2)["u"])
    drive(former, "v", simple_slice(2)["v"])
    drive(former, "x", simple_slice(2)["x"])
    assert read(former, PAIR_CYCLES) == 1


# registers

def test_register_reset_values():
    former = Former()
    expected = {
        CTRL: 0, STATUS: 0, WINDOW: 0x3FFF0000, WEIGHTS: 0x00000010,
        PAIR_CYCLES: 0, SLICES: 0, DROPS: 0, ERRORS: 0, CLEAR: 0,
    }
    assert {address: read(former, address) for address in expected} == expected


def test_unlisted_bits_read_zero():
    former = Former()
    assert not former.apb_write(WINDOW, 0xFFFFFFFF)
    assert not former.apb_write(WEIGHTS, 0xFFFFFFFF)
    assert not former.apb_write(CTRL, 0xFFFFFFFF)
    assert not former.apb_write(STATUS, 0xFFFFFFFF)
    assert read(former, WINDOW) == 0x3FFF3FFF
    assert read(former, WEIGHTS) == 0x0FFFFFFF
    assert read(former, CTRL) == 1
    assert read(former, STATUS) == 0


def test_guarded_access_while_enabled():
    former = Former()
    assert not former.apb_write(0x1000 + 4 * 7, 0x12345679)
    assert not former.apb_write(CTRL, 1)

    assert former.apb_write(WINDOW, 0x00100010)
    assert former.apb_write(WEIGHTS, 0x00000001)
    assert former.apb_write(0x1000 + 4 * 7, 0x0BADF00D)
    assert former.apb_read(0x1000 + 4 * 7) == (0, True)
    assert read(former, WINDOW) == 0x3FFF0000
    assert read(former, WEIGHTS) == 0x00000010

    assert not former.apb_write(CTRL, 0)
    assert former.apb_read(0x1000 + 4 * 7) == (0x12345679, False)


@pytest.mark.parametrize("address", [0x0024, 0x0002, 0x0FFC, 0x1002, 0x1400, 0x3000, 0x8000])
def test_other_addresses_end_with_error(address):
    former = Former()
    assert former.apb_write(address, 0xFFFFFFFF)
    assert former.apb_read(address) == (0, True)
    assert read(former, CTRL) == 0


def test_table_copies():
    former = Former(lanes=4)
    assert not former.apb_write(0x1000 + 4 * 5, 0x11111111)
    assert not former.apb_write(0x2000 + 0x400 * 2 + 4 * 5, 0x22222222)
    assert read(former, 0x1000 + 4 * 5) == 0x11111111
    assert read(former, 0x2000 + 0x400 * 1 + 4 * 5) == 0x11111111
    assert read(former, 0x2000 + 0x400 * 2 + 4 * 5) == 0x22222222

    assert not former.apb_write(0x1000 + 4 * 5, 0x33333333)
    assert read(former, 0x2000 + 0x400 * 2 + 4 * 5) == 0x33333333
    assert read(former, 0x2000 + 0x400 * 3 + 4 * 5) == 0x33333333

    five = Former(lanes=5)
    assert not five.apb_write(0x3000 + 4 * 5, 0x44444444)
    assert read(five, 0x3000 + 4 * 5) == 0x44444444


def test_clear():
    streams = join(simple_slice(0), simple_slice(1))
    streams["u"] = [cluster(100, 1, 0), cluster(100, 1, 1), marker(1)]
    streams["x"] = [marker(14)] + streams["x"]
    former = run(streams, SIMPLE_TABLE)
    assert [read(former, address) for address in (PAIR_CYCLES, SLICES, DROPS, ERRORS)] == [1, 2, 0x010000, 1]

    assert not former.apb_write(CLEAR, 0)
    assert read(former, SLICES) == 2
    assert not former.apb_write(CLEAR, 1)
    assert [read(former, address) for address in (PAIR_CYCLES, SLICES, DROPS, ERRORS)] == [0, 0, 0, 0]


def test_drops_saturate():
    streams = simple_slice(1)
    streams["u"] = [marker(0)] * 300 + streams["u"]
    former = run(streams, SIMPLE_TABLE)

    assert former.output == [simple_point(1), end_of_slice(1, 1, 1)]
    assert read(former, DROPS) == 255


def test_tag_changes_saturate():
    former = setup(SIMPLE_TABLE)
    drive(former, "u", [marker(15)] + [cluster(100, 1, n % 2) for n in range(300)])

    assert read(former, ERRORS) == 255


def test_slices_wrap():
    former = setup(SIMPLE_TABLE)
    for view in "uvx":
        drive(former, view, [marker(15)] + [marker(n % 16) for n in range(65537)])

    assert len(former.output) == 65537
    assert read(former, SLICES) == 1


def test_reset_loses_queued_slices_and_keeps_tables():
    former = setup(SIMPLE_TABLE, window(0, 1000), weights(8, 0, 0))
    assert not former.apb_write(CTRL, 0)
    drive(former, "u", [marker(15)] + slice_words(0, [(100, 1), (150, 1)]))
    drive(former, "v", [marker(15)])

    former.reset()
    expected = {CTRL: 0, WINDOW: 0x3FFF0000, WEIGHTS: 0x00000010, 0x1000: entry(1000, 0, 0, 4)}
    assert {address: read(former, address) for address in expected} == expected

    # every ingress drops up to its first end marker again
    assert not former.apb_write(CTRL, 1)
    drive(former, "u", [cluster(300, 1, 0), marker(7)] + simple_slice(0)["u"])
    drive(former, "v", simple_slice(0)["v"])
    drive(former, "x", [marker(15)] + simple_slice(0)["x"])
    assert former.output == []

    drive(former, "v", simple_slice(0)["v"])
    assert former.output == [simple_point(0), end_of_slice(0, 1, 1)]
    assert read(former, DROPS) == 0
