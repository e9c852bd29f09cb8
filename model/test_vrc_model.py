import pathlib
import subprocess
import sys

import pytest

from model.vrc_model import (
    MISS_ENTRIES, QUEUE_DEPTH, REQUEST_RISE_EDGE, FunctionalModel, Hang, PipelineModel, PortError, ScrubCase,
    Triangle, cold_stream, index_for, index_hash, is_old, mesh, pack_position, pack_primitive, position, set_of,
    slice_of)

ROOT = pathlib.Path(__file__).resolve().parents[1]


def fixed(latency):
    return lambda number, rng: latency


# Hash and data


def test_index_for_lands_in_its_slice_and_set():
    for slice_number in range(8):
        for set_number in (0, 17, 63):
            index = index_for(slice_number, set_number, 0x12345)
            assert slice_of(index) == slice_number
            assert set_of(index) == set_number
            assert index >> 9 == 0x12345


def test_remainder_and_hash_rebuild_the_index():
    for index in (0, 1, 511, 512, 0x7FFFFFFF, 0xFFFFFFFF, 0x12345678, 0xDEADBEEF):
        upper = index & ~0x1FF
        assert upper | (index_hash(upper) ^ index_hash(index)) == index


def test_neighbouring_indices_use_every_slice():
    assert sorted(slice_of(index) for index in range(1000, 1008)) == list(range(8))


def test_position_words_sit_from_the_bottom():
    x, y, z, w = position(0x1234)
    packed = pack_position(0x1234)
    assert [(packed >> (32 * word)) & 0xFFFFFFFF for word in range(4)] == [x, y, z, w]
    assert pack_primitive((1, 2, 3)) >> 256 == pack_position(3)


def test_age_test_window():
    assert not is_old(10, 10)
    assert is_old(10, 9)
    assert is_old(10, (10 - 224) % 256)
    assert not is_old(10, (10 - 225) % 256)
    assert not is_old(10, 11)


# Functional model


def test_primitives_leave_in_order_with_their_positions():
    model = FunctionalModel()
    model.accept(Triangle((1, 2, 3), 7))
    model.accept(Triangle((4, 5, 6), 8))
    for tag, index in enumerate((1, 2, 3, 4, 5, 6)):
        model.request(index, (slice_of(index) << 6) | tag)
    with pytest.raises(PortError):
        model.primitive(pack_primitive((4, 5, 6)), 8)


def test_request_checks():
    model = FunctionalModel()
    model.accept(Triangle((1, 2, 1)))
    with pytest.raises(PortError, match="no queued triangle"):
        model.request(9, slice_of(9) << 6)
    model.request(1, slice_of(1) << 6)
    with pytest.raises(PortError, match="while it is fetched"):
        model.request(1, (slice_of(1) << 6) | 1)
    with pytest.raises(PortError, match="reused"):
        model.request(2, slice_of(1) << 6)
    with pytest.raises(PortError, match="no miss entry"):
        model.request(2, (slice_of(2) << 6) | MISS_ENTRIES)


def test_fill_of_a_free_entry_is_dropped_and_counted():
    model = FunctionalModel()
    model.accept(Triangle((1, 2, 3), 4))
    tags = [(slice_of(index) << 6) | 5 for index in (1, 2, 3)]
    for index, tag in zip((1, 2, 3), tags):
        model.request(index, tag)
    assert model.fill(tags[0]) == pack_position(1)
    assert model.fill(tags[0]) is None
    assert model.expected_counters()["FILLS_DROPPED"] == 1


def test_draw_start_needs_new_requests():
    model = FunctionalModel()
    model.accept(Triangle((1, 2, 3)))
    for number, index in enumerate((1, 2, 3)):
        model.request(index, (slice_of(index) << 6) | number)
        model.fill((slice_of(index) << 6) | number)
    model.accept(Triangle((1, 2, 3), 1, draw_start=True))
    model.primitive(pack_primitive((1, 2, 3)), 0)
    with pytest.raises(PortError, match="without a request"):
        model.primitive(pack_primitive((1, 2, 3)), 1)


def test_counters_after_drain():
    model = FunctionalModel()
    model.accept(Triangle((1, 2, 1)))
    model.request(1, slice_of(1) << 6)
    model.request(2, slice_of(2) << 6)
    model.primitive(pack_primitive((1, 2, 1)), 0)
    counters = model.expected_counters()
    assert (counters["HITS"], counters["MISSES"], counters["TRIANGLES_OUT"]) == (1, 2, 1)


# Pipeline timing


def spaced(edge):
    return edge % 40 == 0


def test_conflict_free_latencies():
    triangles = [Triangle((1000 + 3 * n, 1001 + 3 * n, 1002 + 3 * n)) for n in range(8)]
    model = PipelineModel(triangles, shader_latency=fixed(10), idx_valid=spaced).run()
    assert set(model.lookup_latencies()) == {REQUEST_RISE_EDGE}
    assert set(model.retire_latencies()) == {7}


def test_three_reads_in_one_slice_just_meet_the_retire_bound():
    indices = tuple(index_for(0, set_number, 5) for set_number in range(3))
    model = PipelineModel([Triangle(indices)] * 6, idx_valid=spaced).run()
    assert max(model.retire_latencies()) == 9


def test_hit_workload_reaches_one_triangle_per_clock():
    warm = mesh(64, 16)
    model = PipelineModel(warm + mesh(64, 16), shader_latency=fixed(16)).run()
    assert model.leave_rate(len(warm) + 100, len(model.done) - 100) >= 0.99
    assert model.stall_cycles == 0


def test_spread_misses_run_at_one_per_clock():
    model = PipelineModel(cold_stream(300, 0x200000), shader_latency=fixed(32)).run()
    assert model.request_rate(100, 800) >= 0.99


def test_single_slice_misses_stay_under_the_table_depth_per_entry_life():
    """An entry lives R + 9 cycles at best, and longer when retire reads hold up its fill write."""
    latency = 256
    model = PipelineModel(cold_stream(100, 0x300000, single_slice=0), shader_latency=fixed(latency)).run()
    # whole waves only, from the first request of the third wave to that of the eighth
    rate = model.request_rate(2 * MISS_ENTRIES, 7 * MISS_ENTRIES)
    assert rate <= MISS_ENTRIES / (latency + 9)
    assert rate / (MISS_ENTRIES / latency) >= 0.85


def test_back_pressure_and_random_fills_lose_nothing():
    triangles = mesh(40, 10, 0x5000)
    model = PipelineModel(triangles, shader_latency=lambda number, rng: rng.randint(1, 60),
                          prim_ready=lambda edge: (edge // 37) % 3 != 0,
                          shreq_ready=lambda edge: edge % 5 != 0).run()
    assert [flight.triangle for flight in model.done] == triangles


# Review findings that the workloads must expose


def grid_run(flaws=()):
    return PipelineModel(mesh(512, 9, 0x100000), shader_latency=fixed(8), flaws=flaws).run()


def test_grid_is_stall_free_and_requests_each_index_once():
    model = grid_run()
    assert model.stall_cycles == 0
    assert len(model.requests_sent) == 9 * 512


def test_grid_without_the_scrub_stalls():
    assert grid_run(("no_scrub",)).stall_cycles > 1000


def test_invalid_ways_that_take_the_age_test_hang_a_cold_start():
    with pytest.raises(Hang):
        PipelineModel(mesh(40, 12, 0x10000), shader_latency=fixed(8), flaws=("invalid_ages",)).run()


def scrub_run(flaws=()):
    """The testbench's order of steps: load, then rounds of drift, hold, fill, release and misses."""
    case = ScrubCase()
    hold = [False]
    model = PipelineModel(case.load(), shader_latency=fixed(8), flaws=flaws, prim_ready=lambda edge: not hold[0])
    for round_number, busy in enumerate(case.BUSY_LENGTHS):
        model.stream.extend(case.drift(busy))
        model.run(patience=5000, until=lambda: not model.stream)
        hold[0] = True
        model.step()
        model.step()
        fillers = QUEUE_DEPTH - len(model.queue) - len(model.input_buffer) - 4
        model.stream.extend(case.fill(fillers, round_number))
        model.run(patience=5000, until=lambda: not model.stream)
        for _ in range(40):
            model.step()
        hold[0] = False
        model.stream.extend(case.misses(round_number))
        model.run(patience=5000)
    return model


def test_scrub_case_passes_when_the_scrub_takes_its_cycle():
    model = scrub_run()
    assert model.stall_cycles > 0


def test_scrub_case_hangs_when_a_stall_keeps_the_scrub_out():
    with pytest.raises(Hang):
        scrub_run(("scrub_yields",))


# Expectations written for the testbench


def test_testbench_expectations_are_current():
    script = ROOT / "tests" / "cases" / "make_cases.py"
    subprocess.run([sys.executable, str(script), "--check"], check=True)
