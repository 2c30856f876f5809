# =============================================================================
# test_model.py
# Hand-computed checks of the reference model
# =============================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ptpm_model as model
from ptpm_model import (ASYMMETRY, DELAY_REQ, DELAY_RESP, FOLLOW_UP, MEAN_PATH_DELAY,
                        NS_SCALE, RESIDENCE_ERROR, SYNC, TIME_ERROR, Record)

SECOND = 1_700_000_123
MASTER = (0x001B19FFFE000A01 << 16) | 1
SLAVE  = (0x0A0B0CFFFE000001 << 16) | 1


def ns(value):
    return value * NS_SCALE


def record(message_type, port, nanoseconds, correction, two_step=False, identity=MASTER,
           sequence=5, domain=0, seconds=SECOND):
    return Record(message_type, port, two_step, domain, identity, sequence, seconds,
                  nanoseconds, correction)


def results_of(lanes, records):
    results = []
    for item in records:
        results.extend(lanes.process(item).results)
    return results


# -----------------------------------------------------------------------------
# Residence error of a two-step clock
# -----------------------------------------------------------------------------


def test_two_step_clock_gives_zero_residence_error():
    # The clock holds the Sync 1,200 ns and adds that to the Follow_Up only
    config = model.Config()
    config.write(0x0003, 0x3322_8100)
    lanes  = model.Lanes(config)
    upstream_correction = ns(40) + 0x1234
    results = results_of(lanes, [
        record(SYNC,      0, 100_000,          upstream_correction, two_step=True),
        record(SYNC,      1, 101_200,          upstream_correction, two_step=True),
        record(FOLLOW_UP, 0, 99_000,           ns(7)),
        record(FOLLOW_UP, 1, 99_000,           ns(7) + ns(1_200)),
    ])
    residence = [result for result in results if result.kind == RESIDENCE_ERROR]
    assert residence == [model.Result(RESIDENCE_ERROR, 0, 1, 0)]

    # Differencing the Sync corrections alone reports the whole residence as error
    naive = (upstream_correction - upstream_correction) - ns(101_200 - 100_000)
    assert naive == ns(-1_200)


def test_one_step_clock_gives_zero_residence_error():
    config = model.Config()
    config.write(0x0003, 0xA322_1100)
    lanes  = model.Lanes(config)
    results = results_of(lanes, [
        record(SYNC, 2, 500_000, ns(15)),
        record(SYNC, 3, 503_000, ns(15) + ns(3_000)),
    ])
    assert results == [model.Result(RESIDENCE_ERROR, 0, 3, 0)]


def test_upstream_copy_last_gives_every_residence_at_once():
    # Ports 1 to 3 behind port 0, whose copy arrives last and again later
    config = model.Config()
    config.write(0x0003, 0x8382_8100)
    lanes = model.Lanes(config)
    results = results_of(lanes, [
        record(SYNC, 1, 501_000, ns(15) + ns(1_000) + ns(2)),
        record(SYNC, 2, 502_000, ns(15) + ns(2_000) - ns(3)),
        record(SYNC, 3, 503_000, ns(15) + ns(3_000)),
    ])
    assert results == []
    assert lanes.process(record(SYNC, 0, 500_000, ns(15))).results == [
        model.Result(RESIDENCE_ERROR, 0, 1, ns(2)),
        model.Result(RESIDENCE_ERROR, 0, 2, ns(-3)),
        model.Result(RESIDENCE_ERROR, 0, 3, 0),
    ]
    assert lanes.process(record(SYNC, 0, 500_010, ns(15))).results == [
        model.Result(RESIDENCE_ERROR, 0, 1, ns(12)),
        model.Result(RESIDENCE_ERROR, 0, 2, ns(7)),
        model.Result(RESIDENCE_ERROR, 0, 3, ns(10)),
    ]


# -----------------------------------------------------------------------------
# Path delay behind a one-step clock
# -----------------------------------------------------------------------------


def test_one_step_clock_between_slave_and_probe_gives_true_path_delay():
    # True delay 500 ns each way, the clock adds 3,000 ns to the Delay_Req correction
    config = model.Config()
    config.write(0x0002, 0x100)
    config.write(0x0010, ns(500))
    lanes = model.Lanes(config)
    results = results_of(lanes, [
        record(SYNC,       0, 20_500,  0, two_step=True),
        record(FOLLOW_UP,  0, 20_000,  0),
        record(DELAY_REQ,  0, 700_000, ns(3_000), identity=SLAVE, sequence=9),
        record(DELAY_RESP, 0, 700_500, ns(3_000), identity=SLAVE, sequence=9),
    ])
    assert model.Result(TIME_ERROR, 0, 0, 0) in results
    assert model.Result(MEAN_PATH_DELAY, 0, 0, ns(500)) in results
    assert model.Result(ASYMMETRY, 0, 0, 0) in results

    # The uncorrected form, t4 - cf_resp - t_req, gives -1,000 ns
    naive = (ns(500) + (ns(700_500 - 700_000) - ns(3_000))) >> 1
    assert naive == ns(-1_000)


def test_domains_keep_their_own_d_ms():
    config = model.Config()
    config.write(0x0002, 0x0101_0100)
    lanes = model.Lanes(config)
    results = results_of(lanes, [
        record(SYNC,       0, 10_700, 0, two_step=True, domain=0),
        record(FOLLOW_UP,  0, 10_000, 0, domain=0),
        record(SYNC,       0, 11_900, 0, two_step=True, domain=1),
        record(FOLLOW_UP,  0, 11_000, 0, domain=1),
        record(DELAY_REQ,  0, 50_000, 0, identity=SLAVE, domain=0),
        record(DELAY_RESP, 0, 50_700, 0, identity=SLAVE, domain=0),
    ])
    assert model.Result(MEAN_PATH_DELAY, 0, 0, ns(700)) in results


# -----------------------------------------------------------------------------
# Pairing rules from the model checks
# -----------------------------------------------------------------------------


def test_port_that_is_its_own_upstream_gives_no_residence():
    config = model.Config()
    config.write(0x0003, 0xB322_1100)
    lanes = model.Lanes(config)
    results = results_of(lanes, [
        record(SYNC, 2, 400_000, ns(10)),
        record(SYNC, 3, 401_000, ns(10) + ns(1_000)),
    ])
    assert results == []


def test_one_step_sync_then_two_requests_both_pair():
    config = model.Config()
    config.write(0x0002, 0x100)
    lanes = model.Lanes(config)
    lanes.dms[0][0] = ns(600)
    sequence = 0x0123
    first    = record(DELAY_REQ, 0, 900_000, 0, identity=SLAVE, sequence=sequence)
    second   = record(DELAY_REQ, 0, 901_000, 0, identity=SLAVE, sequence=sequence ^ 0x401)
    assert model.key_hash(first.key) == model.key_hash(second.key)
    results = results_of(lanes, [
        record(SYNC, 0, 800_000, 0, sequence=sequence),
        first,
        second,
        record(DELAY_RESP, 0, 901_400, 0, identity=SLAVE, sequence=sequence ^ 0x401),
        record(DELAY_RESP, 0, 900_600, 0, identity=SLAVE, sequence=sequence),
    ])
    assert model.Result(MEAN_PATH_DELAY, 0, 0, ns(500)) in results
    assert model.Result(MEAN_PATH_DELAY, 0, 0, ns(600)) in results
    assert lanes.counter_words()[1:3] == [0, 0]


def test_waiting_sync_replaced_by_another_key_counts_one_eviction():
    lanes = model.Lanes(model.Config())
    sequence = 0x0040
    results_of(lanes, [
        record(SYNC, 1, 100_000, 0, two_step=True, sequence=sequence),
        record(SYNC, 1, 200_000, 0, two_step=True, sequence=sequence ^ 0x401),
        record(FOLLOW_UP, 1, 99_000, 0, sequence=sequence),
    ])
    assert lanes.counter_words()[1:3] == [1, 1]


# -----------------------------------------------------------------------------
# Key hash
# -----------------------------------------------------------------------------


def key(domain, identity, sequence):
    return (domain << 96) | (identity << 16) | sequence


def test_hash_of_known_keys():
    # Worked by hand from the 10-bit fold
    assert model.key_hash(key(0, 0, 0x0401)) == 0x000
    assert model.key_hash(key(0, 0, 0xFFFF)) == 0x3C0
    assert model.key_hash(key(0xFF, 0, 0)) == 0x3CF
    assert model.key_hash(key(0xFF, 0, 0xFFFF)) == 0x00F
    assert model.key_hash(key(0, 1, 0)) == 0x040
    assert model.lane_of(key(0xFF, 0, 0), 4) == 3
    assert model.lane_of(key(0xFF, 0, 0), 2) == 1
    assert model.set_of(key(0xFF, 0, 0)) == 0xF3


# -----------------------------------------------------------------------------
# Parsing and statistics
# -----------------------------------------------------------------------------


def test_parse_tagged_ipv4_sync():
    import gen_cases

    message = gen_cases.ptp_message(SYNC, 3, MASTER, 0x1234, -ns(2), (0, 0), True)
    frame   = gen_cases.ptp_frame(message, "ipv4", 2, 128, 55)
    outcome, parsed = model.parse_frame(frame, 2, SECOND, 42)
    assert outcome == model.PARSE_RECORD
    assert parsed == record(SYNC, 2, 42, -ns(2), True, MASTER, 0x1234, 3)
    assert model.parse_frame(frame[:89], 2, SECOND, 42)[0] == model.PARSE_SHORT
    assert model.parse_frame(frame[:90], 2, SECOND, 42)[0] == model.PARSE_RECORD


def test_percentile_skips_empty_bins():
    stream = model.Stream()
    for sample in (300, 300, 700, 700, 700, 2_000):
        stream.add(sample, 0, 8)
    assert stream.percentile(0) == (1 << 63) | (1 << 48) | 6
    assert stream.percentile(333) == (1 << 63) | (1 << 48) | 6
    assert stream.percentile(334) == (1 << 63) | (2 << 48) | 6
    assert stream.percentile(999) == (1 << 63) | (7 << 48) | 6
    assert model.Stream().percentile(500) == 0


# -----------------------------------------------------------------------------
# Plain runner
# -----------------------------------------------------------------------------


if __name__ == "__main__":
    passed = failed = 0
    for name, function in sorted(globals().items()):
        if not name.startswith("test_"):
            continue
        try:
            function()
            passed += 1
        except AssertionError as error:
            failed += 1
            print(f"FAILED {name} {error}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
