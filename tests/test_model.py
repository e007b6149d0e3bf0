import re
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPO / "model"))

from akaroa_model import (  # noqa: E402
    C,
    COUNTER_NAMES,
    CROSSINGS,
    DROP_HIT_C,
    DROP_HIT_U,
    DROP_SLICE,
    SLICES,
    U,
    V,
    AkaroaModel,
    CollectionHit,
    MapField,
    Segment,
    compare_records,
    crossing_record,
    encode_beat,
    end_record,
    geometry_word,
    is_later,
    map_word,
    read_lanes,
    solve_slice,
)


# HELPERS
def seg(coord, hit, face=0, charge=100):
    return Segment(coord=coord, face=face, charge=charge, hit=hit)


def col(expected_sum, face=0, charge=300, tick=1, channel=7):
    return CollectionHit(expected_sum=expected_sum, face=face, charge=charge, tick=tick, channel=channel)


def pairs(solution):
    return [(crossing.hit, crossing.u_segment, crossing.v_segment) for crossing in solution.crossings]


def small_model():
    """Block model with four lanes (16 segments a slice) and simple tables."""
    model = AkaroaModel(lanes=4)
    for channel in range(256):
        u_fields = [MapField(channel, 0)]
        v_fields = [MapField(channel, 0)]
        if channel == 1:
            u_fields = [MapField(10, 0), MapField(110, 1), MapField(210, 0)]
        if channel == 3:
            u_fields = []
            v_fields = []
        model.write_map(U, channel, map_word(u_fields))
        model.write_map(V, channel, map_word(v_fields))
    for wire in range(512):
        model.write_geometry(wire, geometry_word(wire & 0xFF, wire >> 8))
    model.write_ctrl(run=True, tol=0)
    return model


def hit(model, plane, number, channel, charge=100, tick=0):
    model.beat(plane, encode_beat(charge, channel, 4 * number + tick))


def trailer(model, plane, number):
    model.beat(plane, encode_beat(0, 0, 4 * number + 3), tlast=True)


def trailers(model, number, planes=(U, V, C)):
    for plane in planes:
        trailer(model, plane, number)


def started(model):
    return [result.number for result in model.results]


def crossing_hits(model, number):
    hit(model, U, number, 5)
    hit(model, V, number, 5)
    hit(model, C, number, 10)


# GREEDY SEARCH
def test_greedy_takes_first_free_pair_in_row_major_order():
    # Sum 50 is met by U lane 0 + V lane 2 (10 + 40) and by U lane 1 + V lane 0 (20 + 30).
    # The lowest U lane wins even though the other pair has the lower V lane.
    u_segments = [seg(10, 0), seg(20, 1)]
    v_segments = [seg(30, 0), seg(20, 1), seg(40, 2)]
    hits = [col(50), col(50)]
    solution = solve_slice(3, 0, u_segments, v_segments, hits, lanes=4)
    assert pairs(solution) == [(0, 0, 2), (1, 1, 0)]


def test_u_chunk_is_the_outer_loop():
    # Two lanes: U chunks {0,1} {2}, V chunks {0,1} {2}. Passes run (0,0) (0,1) (1,0) (1,1).
    # Sum 205 is met by U0+V2 (pass 1) and by U2+V0 (pass 2). Hit 0 takes U0+V2 in pass 1,
    # hit 1 finds U0 used there and takes U2+V0 in pass 2.
    u_segments = [seg(100, 0), seg(400, 1), seg(200, 2)]
    v_segments = [seg(5, 0), seg(450, 1), seg(105, 2)]
    hits = [col(205), col(205)]
    solution = solve_slice(3, 0, u_segments, v_segments, hits, lanes=2)
    assert pairs(solution) == [(0, 0, 2), (1, 2, 0)]
    assert [crossing.pass_number for crossing in solution.crossings] == [1, 2]


def test_used_hit_marks_every_segment_of_a_wrapped_hit():
    # U hit 1 has segments on lanes 1 and 2. Hit 0 takes lane 2 (100 + 50), which marks lane 1
    # (coordinate 200) used as well, so hit 1 must take lane 3 (U hit 2, also 200) with V lane 1.
    u_segments = [seg(400, 0), seg(200, 1), seg(100, 1), seg(200, 2)]
    v_segments = [seg(50, 0), seg(50, 1)]
    hits = [col(150), col(250)]
    solution = solve_slice(3, 0, u_segments, v_segments, hits, lanes=4)
    assert pairs(solution) == [(0, 2, 0), (1, 3, 1)]


def test_used_mark_reaches_a_wrapped_segment_in_the_next_chunk():
    # V hit 1 has its segments on lane 1 (chunk 0) and lane 2 (chunk 1). Hit 0 takes it in pass 0,
    # so in pass 1 hit 1 skips lane 2 and takes lane 3 (V hit 2).
    u_segments = [seg(100, 0), seg(100, 1)]
    v_segments = [seg(0, 0), seg(60, 1), seg(70, 1), seg(70, 2)]
    hits = [col(160), col(170)]
    solution = solve_slice(3, 0, u_segments, v_segments, hits, lanes=2)
    assert pairs(solution) == [(0, 0, 1), (1, 1, 3)]


def test_tolerance_boundaries():
    # U 100 + V 200 = 300. Distance 1 crosses with TOL 1 only, distance 2 never.
    u_segments = [seg(100, 0)]
    v_segments = [seg(200, 0)]
    for expected_sum, crossings_tol0, crossings_tol1 in ((300, 1, 1), (301, 0, 1), (299, 0, 1), (302, 0, 0),
                                                          (298, 0, 0)):
        for tol, crossings in ((0, crossings_tol0), (1, crossings_tol1)):
            solution = solve_slice(3, tol, u_segments, v_segments, [col(expected_sum)], lanes=4)
            assert len(solution.crossings) == crossings, (expected_sum, tol)


def test_faces_must_all_agree():
    cases = (
        (0, 0, 1, 0),       # induction faces agree with each other but not with the wire
        (1, 0, 0, 0),
        (0, 1, 0, 0),
        (1, 1, 1, 1),
    )
    for face_u, face_v, face_c, crossings in cases:
        solution = solve_slice(3, 1, [seg(100, 0, face_u)], [seg(200, 0, face_v)], [col(300, face_c)], lanes=4)
        assert len(solution.crossings) == crossings


def test_record_bits():
    # slice 341 = 0x155 at [62:52], tick 2 at [51:50], channel 300 at [49:41], charge 513 at [40:31],
    # face 1 at [30], U 257 at [29:21], V 3 at [20:12], (100 + 201) >> 1 = 150 at [9:0]
    hit_c = col(260, face=1, charge=513, tick=2, channel=300)
    record = crossing_record(341, hit_c, seg(257, 0, 1, 100), seg(3, 0, 1, 201))
    assert record == 0x155A5900E0203096
    # kind 1, slice 5, crossings 3 at [51:45], hits 64 at [44:38], U 64 at [37:31], V 7 at [30:24]
    assert end_record(5, 3, 64, 64, 7) == 0x8050702007000000


def test_no_passes_without_hits_or_segments():
    for u_segments, v_segments, hits in (([], [seg(1, 0)], [col(1)]), ([seg(1, 0)], [], [col(1)]),
                                         ([seg(0, 0)], [seg(1, 0)], [])):
        solution = solve_slice(9, 0, u_segments, v_segments, hits, lanes=4)
        assert solution.crossings == []
        assert solution.records == [end_record(9, 0, len(hits), len(u_segments), len(v_segments))]


# HIT INTAKE
def test_segment_limit_drop_keeps_a_later_smaller_hit():
    # Four lanes give 16 segments. Five 3-segment hits make 15, the sixth would make 18 and is
    # dropped, a 1-segment hit still fits (16, hit index 5), the next one does not, and the
    # unmapped channel 3 is dropped as well.
    model = small_model()
    trailers(model, 9)
    for _ in range(6):
        hit(model, U, 10, 1)
    hit(model, U, 10, 2)
    hit(model, U, 10, 2)
    hit(model, U, 10, 3)
    hit(model, V, 10, 5)
    hit(model, C, 10, 15)
    trailers(model, 10)
    assert model.counter(DROP_HIT_U) == 3
    result = model.results[0]
    assert len(result.u_segments) == 16
    assert [segment.hit for segment in result.u_segments[-4:]] == [4, 4, 4, 5]
    assert result.records[-1] == end_record(10, 1, 1, 16, 1)


def test_65th_collection_hit_is_dropped():
    model = small_model()
    trailers(model, 9)
    for channel in range(65):
        hit(model, C, 10, channel)
    trailers(model, 10)
    assert model.counter(DROP_HIT_C) == 1
    assert [h.channel for h in model.results[0].hits] == list(range(64))


def test_arming_after_reset_keeps_the_first_whole_slice():
    # U sees a trailer of 20 first. V sees hits of 20 and then a hit of 21, which closes 20
    # and is kept. C sees hits of 20 and its trailer. Every plane keeps 21, nothing is counted.
    model = small_model()
    hit(model, U, 20, 4)
    trailer(model, U, 20)
    hit(model, V, 20, 4)
    hit(model, V, 21, 8)
    hit(model, C, 20, 4)
    hit(model, C, 20, 5)
    trailer(model, C, 20)
    hit(model, U, 21, 8)
    hit(model, C, 21, 16)
    trailers(model, 21)
    assert started(model) == [21]
    assert model.results[0].records == [
        crossing_record(21, col(16, charge=100, tick=0, channel=16), seg(8, 0), seg(8, 0)),
        end_record(21, 1, 1, 1, 1),
    ]
    assert all(model.counter(address) == 0 for address in COUNTER_NAMES if address not in (SLICES, CROSSINGS))


def test_arming_beat_that_skips_slices_closes_them_all():
    # U sees a hit of 30 and then the trailer of 32, V a hit of 30 and then a hit of 33, and C
    # only the trailer of 32. U and C keep 33 on. The hit of 33 closes 30 to 32 on V and is kept,
    # and V keeps 31 and 32 as well, which come before the first common slice 33 and are counted.
    model = small_model()
    hit(model, U, 30, 4)
    trailer(model, U, 32)
    hit(model, V, 30, 4)
    hit(model, V, 33, 4)
    trailer(model, C, 32)
    trailers(model, 33)
    assert started(model) == [33]
    assert model.counter(DROP_SLICE) == 2
    assert len(model.results[0].v_segments) == 1


def test_arming_hit_keeps_the_slices_after_the_first_beat_seen():
    # U's first beat is a hit of 10, its trailers of 10 and 11 are lost, and its next beat is a
    # hit of 12. V and C close 10 and 11. U keeps 11 as an empty slice, so 11 is the first common
    # slice and nothing is counted.
    model = small_model()
    hit(model, U, 10, 4)
    trailers(model, 10, (V, C))
    hit(model, V, 11, 6)
    hit(model, C, 11, 12)
    trailers(model, 11, (V, C))
    for plane in (U, V, C):
        hit(model, plane, 12, 5)
    trailers(model, 12)
    assert started(model) == [11, 12]
    assert model.results[0].records == [end_record(11, 0, 1, 0, 1)]
    assert model.counter(DROP_SLICE) == 0
    assert model.counter(SLICES) == 2


def test_reset_between_the_trailers_of_a_slice_drops_one_slice():
    # rst_n after the U trailer of 41: V and C arm on their trailers of 41 and keep 42,
    # U discards 42 until its trailer and keeps 43. The sequencer starts at 43 and counts 42.
    model = small_model()
    trailers(model, 39)
    for number in (40, 41):
        hit(model, U, number, 5)
        hit(model, V, number, 5)
        hit(model, C, number, 10)
    trailers(model, 40)
    trailer(model, U, 41)
    model.reset()
    for view in (U, V):
        for channel in range(256):
            model.write_map(view, channel, map_word([MapField(channel, 0)]))
    for wire in range(512):
        model.write_geometry(wire, geometry_word(wire & 0xFF, wire >> 8))
    model.write_ctrl(run=True, tol=0)
    trailers(model, 41, (V, C))
    for number in (42, 43):
        hit(model, U, number, 5)
        hit(model, V, number, 5)
        hit(model, C, number, 10)
        trailers(model, number)
    assert model.counter(DROP_SLICE) == 1
    assert model.counter(SLICES) == 1
    assert started(model) == [40, 43]
    assert [result.number for result in model.checked_results()] == [43]


def test_tables_must_be_loaded_again_after_reset():
    model = small_model()
    model.reset()
    model.write_ctrl(run=True, tol=0)
    trailers(model, 1)
    try:
        hit(model, U, 2, 5)
    except RuntimeError:
        return
    raise AssertionError("a map read after rst_n passed without a reload")


def test_slice_numbers_compare_modulo_2048():
    assert is_later(0, 2047)
    assert is_later(1023, 0)
    assert not is_later(1024, 0)
    assert not is_later(2047, 0)
    assert not is_later(5, 5)

    # a hit of slice 0 closes 2047 on every plane
    model = small_model()
    trailers(model, 2046)
    hit(model, C, 2047, 9)
    for plane in (U, V, C):
        hit(model, plane, 0, 9)
    trailers(model, 0)
    assert started(model) == [2047, 0]


def test_skipped_slices_end_as_empty_slices():
    model = small_model()
    trailers(model, 50)
    for plane in (U, V, C):
        hit(model, plane, 53, 20)
    trailers(model, 53)
    assert started(model) == [51, 52, 53]
    assert model.results[0].records == [0x8330000000000000]
    assert model.counter(SLICES) == 3


def test_earlier_slice_hits_are_counted_and_trailers_ignored():
    model = small_model()
    trailers(model, 60)
    hit(model, U, 61, 4)
    trailer(model, U, 61)
    hit(model, U, 61, 4)     # its slice is closed already
    hit(model, U, 60, 4)
    trailer(model, U, 60)
    trailers(model, 61, (V, C))
    assert model.counter(DROP_HIT_U) == 2
    assert started(model) == [61]
    assert len(model.results[0].u_segments) == 1


def test_run_clear_drops_partly_received_slices_only():
    # Slice 71 is closed everywhere and finishes. U has closed 72 and opened 73, V and C are
    # inside 72, so 72 and 73 are dropped. After RUN rises, U keeps 74 and V and C keep 73,
    # which the start at 74 drops once more.
    model = small_model()
    trailers(model, 70)
    trailers(model, 71)
    hit(model, U, 72, 5)
    trailer(model, U, 72)
    hit(model, U, 73, 5)
    hit(model, V, 72, 5)
    model.write_ctrl(run=False, tol=0)
    model.write_ctrl(run=True, tol=0)
    hit(model, U, 73, 6)
    trailer(model, U, 73)
    trailers(model, 72, (V, C))
    for number in (73, 74):
        trailers(model, number, (V, C))
    trailer(model, U, 74)
    assert model.counter(DROP_SLICE) == 3
    assert started(model) == [71, 74]
    assert all(result.checked for result in model.results)


def test_run_set_again_at_once_keeps_closed_slices_and_arms():
    # RUN falls with 101 closed on every plane and 102 kept on U alone, and rises in the next
    # access. 101 is processed, 102 is dropped once, and the planes arm again: the beats of 102
    # close nothing they keep, and 103 is the first slice of the new run.
    model = small_model()
    trailers(model, 100)
    for plane in (U, V, C):
        hit(model, plane, 101, 5)
    trailers(model, 101)
    hit(model, U, 102, 5)
    model.write_ctrl(run=False, tol=0)
    model.write_ctrl(run=True, tol=0)
    hit(model, U, 102, 6)
    hit(model, V, 102, 6)
    trailers(model, 102)
    for plane in (U, V, C):
        hit(model, plane, 103, 5)
    trailers(model, 103)
    assert started(model) == [101, 103]
    assert model.counter(DROP_SLICE) == 1
    assert all(result.checked for result in model.results)


def test_closed_slices_after_a_gap_finish_across_a_run_pulse():
    # The beats of 2029 close 2026 to 2028 with no hits. RUN falls and rises with all five closed,
    # so every one of them is processed and the next run starts at 2036.
    model = small_model()
    trailers(model, 2024)
    for plane in (U, V, C):
        hit(model, plane, 2025, 5)
    trailers(model, 2025)
    for plane in (U, V, C):
        hit(model, plane, 2029, 6)
    trailers(model, 2029)
    model.write_ctrl(run=False, tol=0)
    model.write_ctrl(run=True, tol=0)
    trailers(model, 2035)
    for plane in (U, V, C):
        hit(model, plane, 2036, 5)
    trailers(model, 2036)
    assert started(model) == [2025, 2026, 2027, 2028, 2029, 2036]
    assert model.counter(DROP_SLICE) == 0
    assert all(result.checked for result in model.results)


def test_slice_cut_by_a_stop_is_counted_again_by_the_next_run():
    # U and V have closed 100 and hold hits of 101 when RUN falls, C has not closed 100, and the
    # stop counts 100 and 101. In the next run C arms on its trailer of 100 and keeps 101, U and V
    # arm on their trailers of 101, and 101 comes before the first common slice 102.
    model = small_model()
    trailers(model, 99)
    for plane in (U, V, C):
        hit(model, plane, 100, 5)
    trailers(model, 100, (U, V))
    hit(model, U, 101, 5)
    hit(model, V, 101, 5)
    model.write_ctrl(run=False, tol=0)
    assert model.counter(DROP_SLICE) == 2
    model.write_ctrl(run=True, tol=0)
    trailer(model, C, 100)
    trailers(model, 101, (U, V))
    hit(model, C, 101, 5)
    trailer(model, C, 101)
    for plane in (U, V, C):
        hit(model, plane, 102, 5)
    trailers(model, 102)
    assert started(model) == [102]
    assert model.counter(DROP_SLICE) == 3
    assert model.counter(DROP_HIT_U) == 0


def test_second_stop_keeps_the_closed_slices_of_the_run_in_between():
    # RUN falls with 101 closed and rises again. The next run closes 111 and 112 and holds a hit of
    # 113 when RUN falls once more, so 111 and 112 are processed and only 113 is counted.
    model = small_model()
    trailers(model, 100)
    for plane in (U, V, C):
        hit(model, plane, 101, 5)
    trailers(model, 101)
    model.write_ctrl(run=False, tol=0)
    model.write_ctrl(run=True, tol=0)
    trailers(model, 110)
    for number in (111, 112):
        for plane in (U, V, C):
            hit(model, plane, number, 5)
        trailers(model, number)
    hit(model, U, 113, 5)
    model.write_ctrl(run=False, tol=0)
    assert started(model) == [101, 111, 112]
    assert model.counter(DROP_SLICE) == 1
    assert all(result.checked for result in model.results)


def test_stop_behind_two_waiting_runs_keeps_its_closed_slices():
    # The first run still has 1290 to process and the second waits with 1292 and 1293 when the third,
    # numbered behind, stops. C keeps 1282, U and V only from 1283, 1283 and 1284 close with a crossing
    # each, and U holds a hit of 1285. 1283 and 1284 are processed like the others, 1282 and 1285 are
    # counted, and the fourth run is processed as usual.
    model = small_model()
    trailers(model, 1289)
    crossing_hits(model, 1290)
    trailers(model, 1290)
    model.write_ctrl(run=False, tol=0)
    model.write_ctrl(run=True, tol=0)
    trailers(model, 1291)
    for number in (1292, 1293):
        crossing_hits(model, number)
        trailers(model, number)
    model.write_ctrl(run=False, tol=0)
    model.write_ctrl(run=True, tol=0)
    trailer(model, C, 1281)
    trailers(model, 1282, (U, V))
    hit(model, C, 1282, 10)
    trailer(model, C, 1282)
    for number in (1283, 1284):
        crossing_hits(model, number)
        trailers(model, number)
    hit(model, U, 1285, 6)
    model.write_ctrl(run=False, tol=0)
    assert started(model) == [1290, 1292, 1293, 1283, 1284]
    assert model.counter(DROP_SLICE) == 2
    assert model.counter(SLICES) == 5
    assert model.counter(CROSSINGS) == 5
    model.write_ctrl(run=True, tol=0)
    trailers(model, 1300)
    crossing_hits(model, 1301)
    trailers(model, 1301)
    assert started(model) == [1290, 1292, 1293, 1283, 1284, 1301]
    assert model.counter(DROP_SLICE) == 2
    assert all(result.checked for result in model.results)


def test_every_stopped_run_keeps_its_closed_slices():
    # Nine runs in a row each close one slice and hold part of the next when RUN falls.
    model = small_model()
    for run in range(9):
        first = 100 * run + 10
        trailers(model, first - 1)
        for plane in (U, V, C):
            hit(model, plane, first, 5)
        trailers(model, first)
        hit(model, V, first + 1, 5)
        model.write_ctrl(run=False, tol=0)
        model.write_ctrl(run=True, tol=0)
    assert started(model) == [100 * run + 10 for run in range(9)]
    assert model.counter(DROP_SLICE) == 9


def test_stop_in_bring_up_counts_only_slices_that_a_plane_kept():
    # V arms on a trailer of 1253 and keeps 1254, U and C arm on trailers of 1251 and keep 1252, and
    # each has hits of its slice when RUN falls. 1252 and 1254 are counted, 1253 is not, since no
    # plane has received it.
    model = small_model()
    trailer(model, V, 1253)
    trailers(model, 1251, (U, C))
    hit(model, V, 1254, 5)
    hit(model, U, 1252, 5)
    hit(model, C, 1252, 9)
    hit(model, V, 1254, 6)
    model.write_ctrl(run=False, tol=0)
    assert model.counter(DROP_SLICE) == 2
    assert started(model) == []


def test_stop_in_bring_up_with_a_silent_plane():
    # The same with no beat on C, which never arms.
    model = small_model()
    trailer(model, V, 1253)
    trailer(model, U, 1251)
    hit(model, V, 1254, 5)
    hit(model, U, 1252, 5)
    model.write_ctrl(run=False, tol=0)
    assert model.counter(DROP_SLICE) == 2


def test_stop_in_bring_up_after_the_lagging_planes_reach_every_slice():
    # U has closed 1252 and holds a hit of 1253 when RUN falls, so 1252 to 1254 are counted once each.
    model = small_model()
    trailer(model, V, 1253)
    trailers(model, 1251, (U, C))
    hit(model, V, 1254, 5)
    hit(model, U, 1252, 5)
    hit(model, C, 1252, 9)
    trailer(model, U, 1252)
    hit(model, U, 1253, 6)
    model.write_ctrl(run=False, tol=0)
    assert model.counter(DROP_SLICE) == 3


def test_bring_up_that_goes_on_counts_every_slice_before_the_first_common():
    # With V two slices ahead, 1252 and 1253 are counted as the lagging planes reach them, and 1254 is
    # the first common slice.
    model = small_model()
    trailer(model, V, 1253)
    trailers(model, 1251, (U, C))
    assert model.counter(DROP_SLICE) == 0
    hit(model, U, 1252, 5)
    hit(model, C, 1252, 9)
    assert model.counter(DROP_SLICE) == 1
    trailers(model, 1252, (U, C))
    trailers(model, 1253, (U, C))
    assert model.counter(DROP_SLICE) == 2
    for plane in (U, V, C):
        hit(model, plane, 1254, 5)
    trailers(model, 1254)
    assert started(model) == [1254]
    assert model.counter(DROP_SLICE) == 2


def test_new_run_numbered_behind_the_stopped_one():
    model = small_model()
    trailers(model, 766)
    for number in (767, 768):
        for plane in (U, V, C):
            hit(model, plane, number, 5)
        trailers(model, number)
    model.write_ctrl(run=False, tol=0)
    model.write_ctrl(run=True, tol=0)
    trailers(model, 165)
    for number in (166, 167):
        for plane in (U, V, C):
            hit(model, plane, number, 6)
        trailers(model, number)
    assert started(model) == [767, 768, 166, 167]
    assert model.counter(DROP_SLICE) == 0
    assert model.counter(DROP_HIT_U) == 0


def test_slices_go_on_past_1024_from_the_first():
    model = small_model()
    trailers(model, 530)
    for k in range(1100):
        trailers(model, (531 + k) % 2048)
    assert started(model) == [(531 + k) % 2048 for k in range(1100)]
    assert model.counter(DROP_SLICE) == 0


def test_late_close_after_a_lost_trailer_loses_nothing():
    # U loses the trailer of 81, and no plane has a beat of 82. V and C close 82 with their first
    # beat of 83, U closes 81 and 82 with its first beat of 83.
    model = small_model()
    trailers(model, 80)
    for plane in (U, V, C):
        hit(model, plane, 81, 5)
    trailers(model, 81, (V, C))
    hit(model, V, 83, 6)
    hit(model, C, 83, 6)
    hit(model, U, 83, 6)
    trailers(model, 83)
    assert started(model) == [81, 82, 83]
    assert model.results[0].records == [end_record(81, 0, 1, 1, 1)]
    assert model.results[1].records == [end_record(82, 0, 0, 0, 0)]
    assert model.counter(DROP_SLICE) == 0


def test_presetn_changes_nothing():
    model = small_model()
    trailers(model, 80)
    hit(model, U, 81, 5)
    model.preset()
    hit(model, V, 81, 5)
    hit(model, C, 81, 10)
    trailers(model, 81)
    assert started(model) == [81]
    assert len(model.results[0].solution.crossings) == 1


def test_clear_zeroes_the_counters():
    model = small_model()
    trailers(model, 90)
    hit(model, U, 91, 3)
    trailers(model, 91)
    assert model.counter(DROP_HIT_U) == 1 and model.counter(SLICES) == 1
    model.clear_counters()
    assert all(model.counter(address) == 0 for address in COUNTER_NAMES)


# CHECKS
def test_comparison_fails_on_a_wrong_expectation():
    u_segments = [seg(100, 0)]
    v_segments = [seg(200, 0)]
    actual = solve_slice(3, 0, u_segments, v_segments, [col(300)], lanes=4).records
    assert compare_records(actual, actual) == []
    wrong = [actual[0] ^ (1 << 21), actual[1]]      # U coordinate off by one
    differences = compare_records(wrong, actual)
    assert len(differences) == 1 and "u 101" in differences[0] and "u 100" in differences[0]
    assert compare_records(actual[:1], actual)


def test_case_files_are_current():
    # Every generated case is replayed through the model from its own lines.
    lanes = read_lanes()
    cases = sorted((REPO / "tests" / "cases").glob("*.hex"))
    assert cases, "no generated cases"
    for path in cases:
        text = path.read_text().splitlines()
        match = re.search(r"LANES = (\d+)", text[0])
        assert match and int(match.group(1)) == lanes, f"{path.name} is stale, run python3 model/make_cases.py"
        words = [int(line, 16) for line in text if not line.startswith("//")]
        if path.name.startswith("tile_"):
            check_tile_case(path.name, words, lanes)
        else:
            check_top_case(path.name, words, lanes)


def check_tile_case(name, words, lanes):
    index = 0
    while words[index] >> 120 == 0x10:
        header = words[index]
        number = (header >> 48) & 0x7FF
        counts = [(header >> shift) & 0x7F for shift in (40, 33, 26)]
        index += 1
        groups = {}
        for kind, count in ((0x11, counts[1]), (0x12, counts[2]), (0x13, counts[0])):
            groups[kind] = [word & 0xFFFFFFFF for word in words[index:index + count]]
            assert all(word >> 120 == kind for word in words[index:index + count])
            index += count
        expected = []
        while words[index] >> 120 == 0x14:
            expected.append(words[index] & ((1 << 64) - 1))
            index += 1
        solution = solve_slice(
            number,
            (header >> 47) & 1,
            [Segment.from_word(word) for word in groups[0x11]],
            [Segment.from_word(word) for word in groups[0x12]],
            [CollectionHit.from_word(word) for word in groups[0x13]],
            lanes,
        )
        assert compare_records(expected, solution.records) == [], f"{name} slice {number}"
    assert words[index] == 0


def check_top_case(name, words, lanes):
    kinds = [word >> 120 for word in words]
    field = [word & ((1 << 120) - 1) for word in words]
    tables = [(kind, value) for kind, value in zip(kinds, field) if kind in (0x20, 0x21, 0x22)]
    tol = next(value for kind, value in zip(kinds, field) if kind == 0x23) & 1

    def load(model):
        for kind, value in tables:
            if kind == 0x22:
                model.write_geometry((value >> 64) & 0x1FF, value & 0xFFFFFFFF)
            else:
                model.write_map(U if kind == 0x20 else V, (value >> 64) & 0xFF, value & ((1 << 48) - 1))
        model.write_ctrl(run=False, tol=tol)
        model.write_ctrl(run=True, tol=tol)

    model = AkaroaModel(lanes)
    load(model)
    for kind, value in zip(kinds, field):
        if kind == 0x24:
            model.beat((value >> 104) & 3, value & 0xFFFFFFFF, (value >> 32) & 1)
        elif kind == 0x25 and (value >> 64) & 0xFF in (1, 6):
            model.reset()
            load(model)
        elif kind == 0x25 and (value >> 64) & 0xFF == 2:
            model.preset()
        elif kind == 0x25 and (value >> 64) & 0xFF in (3, 4):
            model.write_ctrl(run=False, tol=tol)
            model.write_ctrl(run=True, tol=tol)
        elif kind == 0x25 and (value >> 64) & 0xFF in (7, 8):
            model.write_ctrl(run=(value >> 64) & 0xFF == 8, tol=tol)
    expected = [value & ((1 << 64) - 1) for kind, value in zip(kinds, field) if kind == 0x26]
    actual = [record for result in model.checked_results() for record in result.records]
    assert compare_records(expected, actual) == [], name
    counters = {(value >> 64) & 0xFFFF: value & 0xFFFF for kind, value in zip(kinds, field) if kind == 0x27}
    assert counters == {address: model.counter(address) for address in COUNTER_NAMES}, name
    optional = {value & 0x7FF for kind, value in zip(kinds, field) if kind == 0x28}
    assert optional <= {result.number for result in model.checked_results()}, name
    dropped = {value & 0x7FF for kind, value in zip(kinds, field) if kind == 0x2A}
    assert not dropped & {result.number for result in model.results}, name
    assert kinds[-1] == 0
