import shutil
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests"))

import gen_cases  # noqa: E402
from model.morwell_model import (  # noqa: E402
    ADDR_CORR_SHIFT, ADDR_CTRL, ADDR_CTX, ADDR_CTX_SCALE_WIN, ADDR_CTX_TIME_WIN, ADDR_CTX_VALID_HI,
    ADDR_CTX_VALID_LO, ADDR_DROP_COUNT, ADDR_ID, ADDR_NOISE_EST, ADDR_NOISE_FLOOR, ADDR_NOISE_INIT, ADDR_RECIP,
    ADDR_REPLICA, ADDR_REPLICA_ALL, ADDR_SET_COUNT, ADDR_STATUS, ADDR_THRESH_MULT, PACKAGE, BusError,
    MorwellModel, interpolate, max_cancel, pack_replica, pack_report, pack_sample, package_lanes, round_shift,
    unpack_report)


def push_set(model, samples, sequence):
    for h, (i, q) in enumerate(samples):
        model.push_word(pack_sample(sequence, h, i, q))


def zero_sets(model, count):
    for n in range(count):
        push_set(model, [(0, 0)] * 8, model.set_count + n)


# one-tap replica: scale 0 at tap 511 is 1+2j, everything else zero
def one_tap_model(noise_init, lanes=8):
    model = MorwellModel(lanes=lanes)
    for tap in range(512):
        model.write(ADDR_REPLICA_ALL + 8 * tap, 0x21 if tap == 511 else 0)
        model.write(ADDR_REPLICA_ALL + 8 * tap + 4, 0)
    model.write(ADDR_RECIP, 0xFFFF)
    model.write(ADDR_THRESH_MULT, 16)
    model.write(ADDR_NOISE_INIT, noise_init)
    model.write(ADDR_CORR_SHIFT, 0)
    model.write(ADDR_CTRL, 1)
    zero_sets(model, 511)
    model.write(ADDR_CTRL, 0)
    return model


def test_rounding():
    assert round_shift(5, 1) == 3
    assert round_shift(-5, 1) == -2
    assert round_shift(-6, 2) == -1
    assert round_shift(-7, 2) == -2
    assert round_shift(40000, 0) == 32767
    assert round_shift(-40000, 0) == -32767
    assert round_shift((1 << 29) - 1, 12) == 32767
    assert round_shift(123, 0) == 123


def test_interpolation():
    metrics = [0, 0, 100, 200, 150, 0, 0, 0]
    assert interpolate(metrics, 3) == (42, "interpolation fraction")
    assert interpolate([0, 0, 150, 200, 100, 0, 0, 0], 3)[0] == -42
    assert interpolate([0, 0, 300, 200, 300, 0, 0, 0], 3)[0] == 0
    assert interpolate([0, 0, 0, 100, 100, 0, 0, 0], 3) == (127, "interpolation clamped")
    assert interpolate([0, 0, 0, 100, 99, 0, 0, 0], 3)[0] == 125
    assert interpolate([9, 1, 0, 0, 0, 0, 0, 0], 0)[0] == 0
    assert interpolate([0, 0, 0, 0, 0, 0, 1, 9], 7)[0] == 0


def test_report_word():
    word = pack_report(5, True, False, 2, 300, 0x12345, (1 << 34) - 1)
    assert word == (5 << 58) | (1 << 57) | (2 << 53) | (300 << 41) | (0x2345 << 25) | 0x1FFFFFF
    fields = unpack_report(word)
    assert (fields["context"], fields["new"], fields["reused"], fields["pass"]) == (5, 1, 0, 2)
    assert (fields["scale"], fields["time"]) == (300, 0x2345)


def test_replica_byte_order():
    word = pack_replica([(1, 2), (-1, -8), (7, 0), (0, 0), (0, 0), (0, 0), (0, 0), (-8, 7)])
    assert word & 0xFFFFFF == 0x078F21
    assert word >> 56 == 0x78


def test_one_tap_detection_and_cancellation():
    # x = (3+4j)*16 on hydrophone 0 against r = 1+2j: c = 16*(11-2j) = 176-32j, M = 32000
    model = one_tap_model(noise_init=30000)
    push_set(model, [(3, 4)] + [(0, 0)] * 7, 511)
    period = model.periods[-1]
    assert period.enabled and period.time == 511
    assert [p.index for p in period.passes] == [0, 1, 2]
    assert period.passes[0].metrics == [32000] + [0] * 7

    # gI = (176*65535 + 2^19) >> 20 = 11, gQ = (-32*65535 + 2^19) >> 20 = -2, q = 15+20j, x' = 47+63j
    assert period.passes[0].gains[0] == (11, -2)
    assert period.passes[0].gains[1:] == [(0, 0)] * 7
    assert period.passes[1].metrics[0] == (47 + 2 * 63) ** 2 + (63 - 2 * 47) ** 2 == 30890
    assert period.passes[1].gains[0] == (11, -2)
    assert period.passes[2].metrics[0] == 29800
    newest = (model.head - 1) % 512
    assert (model.history_i[0, newest], model.history_q[0, newest]) == (46, 62)

    assert model.reports == [pack_report(0, True, False, 0, 0, 511, 32000),
                             pack_report(0, False, False, 1, 0, 511, 30890)]
    context = model.contexts[0]
    assert (context.hits, context.last_pass, context.peak_metric, context.last_metric) == (2, 1, 32000, 30890)

    # noise: scale 0 rises by (32000 - 30000) >> 4, the others fall to the floor
    assert model.noise == [30125] + [256] * 7
    assert model.read(ADDR_NOISE_EST) == 30125 >> 2
    assert model.read(ADDR_NOISE_EST + 4) == 64

    # at 3 lanes the period ends after one cancellation
    model = one_tap_model(noise_init=30000, lanes=3)
    push_set(model, [(3, 4)] + [(0, 0)] * 7, 511)
    assert [p.index for p in model.periods[-1].passes] == [0, 1]
    assert model.periods[-1].passes[0].gains[0] == (11, -2) and model.periods[-1].passes[1].gains is None


def test_threshold_is_strict():
    model = one_tap_model(noise_init=32000)
    push_set(model, [(3, 4)] + [(0, 0)] * 7, 511)
    assert model.reports == []
    model = one_tap_model(noise_init=31999)
    push_set(model, [(3, 4)] + [(0, 0)] * 7, 511)
    assert len(model.reports) == 1


def test_holdoff():
    model = MorwellModel()
    for tap in range(512):
        model.write(ADDR_REPLICA_ALL + 8 * tap, 0x21 if tap == 511 else 0)
    model.write(ADDR_THRESH_MULT, 0)
    zero_sets(model, 510)
    push_set(model, [(100, 100)] * 8, 510)
    assert model.reports == [] and model.noise == [0x10000] * 8
    assert model.read(ADDR_STATUS) == 0b1010
    push_set(model, [(100, 100)] * 8, 511)
    assert len(model.reports) == model.max_cancel + 1
    assert model.read(ADDR_STATUS) == 0b1000


def test_noise_update():
    model = MorwellModel()
    model.noise = [1000] * 8
    model._update_noise([5000, 1500, 400, 100, 1000, 2000, 2031, 0])
    assert model.noise == [1062, 1031, 400, 256, 1000, 1062, 1062, 256]


def test_load_release_and_corr_shift():
    model = MorwellModel()
    model.write(ADDR_CORR_SHIFT, 3)
    assert model.active_shift == 12
    model.noise = [5] * 8
    model.write(ADDR_NOISE_INIT, 777)
    assert model.noise == [5] * 8
    model.write(ADDR_CTRL, 1)
    assert model.read(ADDR_STATUS) & 1
    model.write(ADDR_CTRL, 0)
    assert model.active_shift == 3 and model.noise == [777] * 8


def test_sample_assembly():
    model = MorwellModel()
    # partial set under sequence 1 discarded by sequence 2
    for h in range(5):
        model.push_word(pack_sample(1, h, 2047, 2047))
    for h in range(8):
        model.push_word(pack_sample(2, h, h, -h))
    assert model.set_count == 1
    assert model.history_i[:, 0].tolist() == [16 * h for h in range(8)]
    assert model.history_q[:, 0].tolist() == [-16 * h for h in range(8)]

    # a repeated hydrophone overwrites, order does not matter
    for h in (7, 3, 3, 6, 5, 4, 2, 1, 0):
        model.push_word(pack_sample(3, h, 1, 0))
        if h == 3:
            model.push_word(pack_sample(3, 3, 9, 9))
    assert model.set_count == 2
    assert (model.history_i[3, 1], model.history_q[3, 1]) == (144, 144)

    # the same sequence as the set before starts a new set
    for h in range(8):
        model.push_word(pack_sample(3, h, 5, 5))
    assert model.set_count == 3

    # incomplete set: not counted
    for h in range(7):
        model.push_word(pack_sample(4, h, 5, 5))
    assert model.read(ADDR_SET_COUNT) == 3


def test_contexts_match_allocate_reuse():
    model = MorwellModel()
    model.write(ADDR_CTX_TIME_WIN, 2)
    model.write(ADDR_CTX_SCALE_WIN, 10)
    report = unpack_report(model._track(0, 100, 1000, 50))
    assert (report["context"], report["new"], report["reused"]) == (0, 1, 0)
    report = unpack_report(model._track(1, 110, 900, 52))
    assert (report["context"], report["new"]) == (0, 0)
    assert model.contexts[0].peak_metric == 1000 and model.contexts[0].last_metric == 900
    report = unpack_report(model._track(0, 121, 900, 53))
    assert (report["context"], report["new"]) == (1, 1)
    report = unpack_report(model._track(0, 110, 900, 55))
    assert (report["context"], report["new"]) == (2, 1)

    # fill every context, then reuse the least recently matched, lowest index on a tie
    for index in range(3, 64):
        model._track(0, 200 + 11 * index, 1, 60)
    assert model.read(ADDR_CTX_VALID_LO) == 0xFFFFFFFF and model.read(ADDR_CTX_VALID_HI) == 0xFFFFFFFF
    report = unpack_report(model._track(0, 1500, 1, 61))
    assert (report["context"], report["new"], report["reused"]) == (0, 1, 1)
    model.contexts[5].last_time = 40
    report = unpack_report(model._track(0, 1600, 1, 61))
    assert report["context"] == 5
    model.contexts[1].last_time = 60
    model.contexts[2].last_time = 60
    report = unpack_report(model._track(0, 1650, 1, 61))
    assert (report["context"], report["reused"]) == (1, 1)

    # time window wraps modulo 2^32, hits saturate
    model.contexts[7].last_time = 0xFFFFFFFF
    model.contexts[7].last_scale = 1700
    model.contexts[7].hits = 0xFFFF
    report = unpack_report(model._track(2, 1700, 1, 0))
    assert (report["context"], report["new"]) == (7, 0)
    assert model.contexts[7].hits == 0xFFFF
    assert model.read(ADDR_CTX + 32 * 7 + 12) == (2 << 16) | 0xFFFF
    assert model.read(ADDR_CTX + 32 * 7 + 8) == (1700 << 16) | (200 + 77)


def test_report_hold_drop_and_bist():
    model = MorwellModel()
    model.write(ADDR_CTX_TIME_WIN, 0)
    model.hold_reports()
    for n in range(260):
        model._track(0, 0, 1, n)
    assert len(model.reports) == 256 and model.drop_count == 4
    assert model.read(ADDR_STATUS) & 8 == 0
    model.release_reports()
    assert model.read(ADDR_STATUS) & 8 == 8

    model.hold_reports()
    for n in range(3):
        model._track(0, 0, 1, 1000 + n)
    model.memory_bist()
    assert len(model.reports) == 257
    assert model.read(ADDR_DROP_COUNT) == 0 and model.read(ADDR_CTX_VALID_LO) == 0
    assert model.read(ADDR_CTX) == 0 and model.read(ADDR_REPLICA + 4) == 0


def test_register_file():
    model = MorwellModel()
    assert model.read(ADDR_ID) == 0x4D440400
    assert model.read(ADDR_THRESH_MULT) == 0xA0
    model.write(ADDR_THRESH_MULT, 0xFFFFFFFF)
    assert model.read(ADDR_THRESH_MULT) == 0xFFF
    model.write(ADDR_NOISE_FLOOR, 0x12345678)
    assert model.read(ADDR_NOISE_FLOOR) == 0x12345678
    model.write(ADDR_RECIP + 8, 0x12345)
    assert model.read(ADDR_RECIP + 8) == 0x2345 and model.recip[3][2] == 0x2345
    model.write(ADDR_REPLICA + 0x3000 + 8 * 5 + 4, 0xCAFE)
    assert model.read(ADDR_REPLICA + 0x3000 + 8 * 5 + 4) == 0xCAFE
    assert model.read(ADDR_REPLICA + 0x2000 + 8 * 5 + 4) is None
    assert model.read(ADDR_CTX) is None
    for address in (ADDR_STATUS, ADDR_SET_COUNT, ADDR_NOISE_EST, ADDR_CTX, 0x0038, 0x2000):
        with pytest.raises(BusError):
            model.write(address, 0)
    for address in (ADDR_REPLICA_ALL, 0x0038, 0x00A0, 0xD000, 0x0002):
        with pytest.raises(BusError):
            model.read(address)


def test_max_cancel_by_lanes():
    assert [max_cancel(lanes) for lanes in range(3, 9)] == [1, 2, 2, 2, 2, 4]
    assert MorwellModel().max_cancel == max_cancel(package_lanes())


def test_package_lanes(tmp_path):
    assert package_lanes() == int(PACKAGE.read_text().split("localparam int LANES =")[1].split(";")[0])
    text = PACKAGE.read_text()
    path = tmp_path / "morwell_pkg.sv"
    path.write_text(text.replace("localparam int LANES = ", "localparam int LANES = 0 + "))
    with pytest.raises(RuntimeError):
        package_lanes(path)
    path.write_text(text + text)
    with pytest.raises(RuntimeError):
        package_lanes(path)
    lanes_line = next(line for line in text.splitlines() if "localparam int LANES" in line)
    path.write_text(text.replace(lanes_line, "  localparam int LANES = 9;"))
    with pytest.raises(RuntimeError):
        package_lanes(path)
    path.write_text(text.replace(lanes_line, "  localparam int LANES = 4;"))
    assert package_lanes(path) == 4


# multiuser cancellation with the generated preamble

def multiuser_model(recip=None):
    users = [gen_cases.User(start=40, scale=2.0, amplitude=120, seed=901),
             gen_cases.User(start=40, scale=6.0, amplitude=60, seed=902)]
    case = gen_cases.CaseBuilder("multiuser", gen_cases.Scene(seed=903, users=users))
    case.load_replica()
    if recip is not None:
        for s in range(8):
            case.write(ADDR_RECIP + 4 * s, recip)
    case.write(ADDR_CORR_SHIFT, 8)
    case.write(ADDR_NOISE_INIT, 0xB00000)
    # the first period with a pass is the stronger user's peak
    case.fill_under_load(users[0].peak_time)
    case.release_load()
    case.send_sets(1)
    return case.model, users


def cancelled_energy_factor(model, time):
    """How far the first cancellation of the period lowered the metric at the selected scale."""
    passes = [p for p in model.periods if p.time == time][0].passes
    first = passes[0]
    assert first.scale is not None and len(passes) > 1
    return first.metrics[first.scale] / max(1, passes[1].metrics[first.scale])


def test_multiuser_cancellation():
    model, users = multiuser_model()
    peak = [p for p in model.periods if p.time == users[0].peak_time][0]
    assert peak.passes[0].scale == 2
    assert cancelled_energy_factor(model, users[0].peak_time) > 1000
    # the weaker user (scale 6) shows once the stronger one is cancelled, pulled towards 7 by the projection
    assert peak.passes[1].scale in (5, 6, 7)
    assert 16 * peak.passes[1].metrics[6] > 0xA0 * peak.noise_before[6]
    assert min(1 / r for r in gen_cases.cancellation_ratios(model)) > 1000


def test_cancellation_check_fails_on_wrong_input():
    # RECIP = 0 gives zero gains, so nothing is removed and the check must fail
    model, users = multiuser_model(recip=0)
    with pytest.raises(AssertionError):
        assert cancelled_energy_factor(model, users[0].peak_time) > 1000


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_case_files_replay(name):
    assert gen_cases.replay_case(gen_cases.CASES_DIR / name) == []


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_case_files_match_package_lanes(name):
    assert gen_cases.lanes_mismatches(gen_cases.CASES_DIR / name) == []


def test_case_readme_names_package_lanes():
    text = (gen_cases.CASES_DIR / "README.rst").read_text()
    assert f"for LANES = {package_lanes()}." in text


def test_lanes_check_fails_on_mismatch(tmp_path):
    folder = tmp_path / "midwrite"
    shutil.copytree(gen_cases.CASES_DIR / "midwrite", folder)
    other = 3 if package_lanes() != 3 else 8
    lines = (folder / "lanes.hex").read_text().splitlines()
    (folder / "lanes.hex").write_text("\n".join(lines[:1] + [f"{other:08x}"]) + "\n")
    assert gen_cases.lanes_mismatches(folder) != []
    assert gen_cases.lanes_mismatches(folder, other) == []
    (folder / "lanes.hex").unlink()
    assert gen_cases.lanes_mismatches(folder) != []


def test_replay_fails_on_corrupted_case(tmp_path):
    folder = tmp_path / "midwrite"
    shutil.copytree(gen_cases.CASES_DIR / "midwrite", folder)
    lines = (folder / "reports.hex").read_text().splitlines()
    lines[8] = f"{int(lines[8], 16) ^ (1 << 30):016x}"
    (folder / "reports.hex").write_text("\n".join(lines) + "\n")
    lines = (folder / "commands.hex").read_text().splitlines()
    index = next(i for i, line in enumerate(lines) if line.startswith("0300000040"))
    lines[index] = lines[index][:-1] + ("0" if lines[index][-1] != "0" else "1")
    (folder / "commands.hex").write_text("\n".join(lines) + "\n")
    errors = gen_cases.replay_case(folder)
    assert any(error.startswith("report 7:") for error in errors)
    assert any("read 0x0040" in error for error in errors)


def test_generation_is_reproducible(tmp_path, monkeypatch):
    # main() sets both from its options
    monkeypatch.setattr(gen_cases, "CASES_DIR", gen_cases.CASES_DIR)
    monkeypatch.setattr(gen_cases.CaseBuilder, "lanes", gen_cases.CaseBuilder.lanes)
    monkeypatch.setattr(sys, "argv", ["gen_cases.py", "--out", str(tmp_path)])
    gen_cases.main()
    committed = ROOT / "tests" / "cases"
    names = sorted(path.relative_to(committed) for path in committed.rglob("*") if path.is_file())
    assert names == sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*") if path.is_file())
    for name in names:
        assert (tmp_path / name).read_bytes() == (committed / name).read_bytes(), name
