import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import ats_model as ats  # noqa: E402
import gen_cases  # noqa: E402
import gen_kernels  # noqa: E402


def run_script(*args):
    return subprocess.run([sys.executable, *map(str, args)], cwd=ROOT, capture_output=True, text=True)


# KERNELS
def test_kernel_tables_match_generator():
    assert run_script(ROOT / "model" / "gen_kernels.py", "--check").returncode == 0
    assert ats.KERNELS == {int(size): tables for size, tables in gen_kernels.tables().items()}


def test_kernel_values():
    assert ats.KERNELS[8][0][1] == [89, 75, 50, 18, -18, -50, -75, -89]
    assert ats.KERNELS[16][0][1][:4] == [90, 87, 80, 70]
    assert ats.KERNELS[16][1][0][:4] == [8, 17, 25, 33]
    assert ats.KERNELS[16][1][0][-2:] == [88, 89]
    assert ats.KERNELS[16][2][0][:4] == [89, 88, 87, 84]
    assert max(abs(v) for size in (8, 16) for t in range(3) for row in ats.KERNELS[size][t] for v in row) == 90


def test_dct8_rows_are_reversed_dst7_rows():
    for size in (8, 16):
        dst7, dct8 = ats.KERNELS[size][1], ats.KERNELS[size][2]
        for k in range(size):
            assert dct8[k] == [(-1) ** k * v for v in reversed(dst7[k])]


def test_kernel_check_fails_on_edited_table(tmp_path, monkeypatch):
    (tmp_path / "rtl").mkdir()
    (tmp_path / "model").mkdir()
    shutil.copy(ROOT / "rtl" / "ats_kernel_pkg.sv", tmp_path / "rtl")
    text = (ROOT / "model" / "kernels.json").read_text()
    (tmp_path / "model" / "kernels.json").write_text(text.replace("89", "88", 1))
    monkeypatch.setattr(gen_kernels, "ROOT", tmp_path)
    monkeypatch.setattr(sys, "argv", ["gen_kernels.py", "--check"])
    assert gen_kernels.main() == 1


# ORDER RULE
def test_order_accepts_z_order():
    descs = [ats.make_desc(16, 0, 0, 0, 0), ats.make_desc(16, 2, 0, 0, 1),
             ats.make_desc(16, 0, 2, 1, 0), ats.make_desc(16, 2, 2, 1, 1),
             ats.make_desc(8, 4, 0, 0, 1), ats.make_desc(8, 5, 0, 0, 1),
             ats.make_desc(8, 4, 1, 1, 1), ats.make_desc(8, 5, 1, 1, 1)]
    ats.check_order(descs)


def test_order_rejects_unit_below_previous():
    descs = [ats.make_desc(16, 0, 0, 0, 0), ats.make_desc(16, 0, 2, 1, 0)]
    with pytest.raises(AssertionError):
        ats.check_order(descs)


def test_order_rejects_partial_column_overlap():
    descs = [ats.make_desc(8, 3, 4, 1, 1), ats.make_desc(16, 2, 6, 1, 1)]
    with pytest.raises(AssertionError):
        ats.check_order(descs)


def test_order_rejects_ctu_row_wrap():
    descs = [ats.make_desc(8, 7, 15, 1, 1), ats.make_desc(8, 7, 0, 1, 1)]
    with pytest.raises(AssertionError):
        ats.check_order(descs)


# FORWARD TRANSFORM
@pytest.mark.parametrize("size", [8, 16])
def test_forward_constant_block(size):
    res = [[5] * size for _ in range(size)]
    coefs = ats.forward(res, 0, size)
    assert coefs[0][0] == 80
    assert all(coefs[j][k] == 0 for j in range(size) for k in range(size) if (j, k) != (0, 0))


# QUANTIZATION, RATE AND DISTORTION
def test_quantize_single_values():
    # qp 4, 16x16: Q 16384, qbits 14, offset 5440
    assert ats.quantize_one(10, 4, 16) == (10, 10, 0)
    assert ats.quantize_one(-3, 4, 16) == (-3, 6, 0)
    # qp 10, 16x16: Q 16384, qbits 15, offset 10880
    assert ats.quantize_one(1, 10, 16) == (0, 1, 64)
    # qp 0, 8x8: Q 26214, qbits 15, offset 10880
    assert ats.quantize_one(5, 0, 8) == (4, 8, -1)
    assert ats.quantize_one(-1, 0, 8) == (-1, 4, -26)


def test_quantize_block():
    coefs = [[0] * 8 for _ in range(8)]
    coefs[0][0] = 5
    coefs[2][3] = -1
    levels, rate, dist, last = ats.quantize(coefs, 0, 8)
    assert levels[0][0] == 4 and levels[2][3] == -1
    assert sum(abs(v) for row in levels for v in row) == 5
    assert rate == 62 + 8 + 4
    assert dist == 1 + 676
    assert last == 19


def test_quantize_zero_block():
    levels, rate, dist, last = ats.quantize([[0] * 16 for _ in range(16)], 51, 16)
    assert (rate, dist, last) == (256, 0, 0)


# TEMPLATE COST, RANKING AND DECISION
def test_template_cost_single_sample():
    err_above = [[0] * 8 for _ in range(4)]
    err_above[0][0] = 1
    err_left = [[0] * 4 for _ in range(8)]
    err_left[0][3] = 64
    horizontal, vertical = ats.template_costs(err_above, err_left, 8, True, True)
    assert horizontal[0] == 2 + 2 + 2 + 2 + 2 + 1 + 1 + 0
    assert vertical[0] == 2 * (64 + 89 + 84 + 75 + 64 + 50 + 35 + 18)
    assert ats.template_costs(err_above, err_left, 8, False, False) == ([0, 0, 0], [0, 0, 0])


def test_rank_and_decide_ties():
    assert ats.rank([0, 0, 0], [0, 0, 0]) == [0, 1, 2, 3]
    assert ats.rank([5, 1, 1], [2, 0, 9]) == [4, 7, 3, 6]
    assert ats.decide([(10, 100), (5, 260), (10, 100), (1, 2000)], 32) == 0
    assert ats.decide([(10, 100), (5, 259), (10, 100), (1, 2000)], 32) == 1


# UNIT
def test_zero_residual_unit_reconstructs_prediction():
    model = ats.AtsModel()
    size = 16
    res_beats = [0] * (size * size // 4)
    pred_beats = [ats.pack_samples([100 + i, 200, 300, 1023], 10) for i in range(2 * size - 4)]
    tpl_beats = [0] * (2 * size)
    ec_beats, info = model.process_unit(ats.make_desc(size, 2, 4, 1, 1), res_beats, pred_beats, tpl_beats, 32, 64)
    assert len(ec_beats) == 64
    assert all(levels == 0 for levels, _ in ec_beats)
    assert ec_beats[0][1] == (1 << 13) | (1 << 4)
    assert ec_beats[-1][1] == (1 << 14) | (1 << 4)
    assert info["ranking"] == [0, 1, 2, 3] and info["winner"] == 0
    assert model.above[0][16:20] == [100 + 12, 200, 300, 1023]
    assert [model.left[b][32] for b in range(4)] == [100, 200, 300, 1023]
    assert model.above_valid[2] and model.above_valid[3] and model.left_valid[4] and model.left_valid[5]
    assert model.read(ats.REG_UNIT_COUNT) == 1


def test_registers():
    model = ats.AtsModel()
    assert [model.read(a) for a in range(6)] == [ats.ATS_ID, 0, 32, 64, 0, 2]
    model.write(ats.REG_QP, 63)
    model.write(ats.REG_LAMBDA, 0x12345678)
    model.write(ats.REG_ID, 0)
    assert (model.read(ats.REG_QP), model.read(ats.REG_LAMBDA), model.read(ats.REG_ID)) == (51, 0x5678, ats.ATS_ID)
    model.reset()
    assert model.read(ats.REG_QP) == 32


# GENERATED CASES
def test_cases_match_generator():
    result = run_script(ROOT / "model" / "gen_cases.py", "--check")
    assert result.returncode == 0, result.stdout


def test_case_check_fails_on_edited_file(tmp_path):
    shutil.copytree(ROOT / "tests" / "cases", tmp_path / "cases")
    ec = tmp_path / "cases" / "workload" / "ec.mem"
    lines = ec.read_text().splitlines()
    lines[5] = f"{int(lines[5], 16) ^ 1:020x}"
    ec.write_text("\n".join(lines) + "\n")
    result = run_script(ROOT / "model" / "gen_cases.py", "--check", "--out", tmp_path / "cases")
    assert result.returncode == 1
    assert "workload/ec.mem" in result.stdout


# RACING BIST START
def race_case(left):
    case = gen_cases.Case("race", 1)
    case.add([gen_cases.Unit(16, 0, 0, 0, 0), gen_cases.Unit(16, 0, 0, 2, 0, left=left)])
    case.units(1)
    case.drain()
    return case


def test_race_accepts_unit_without_neighbours():
    case = race_case(left=False)
    case.bist_race(1, 0)
    assert case.words["ops"][-1] == (gen_cases.OP_BIST << 56) | (2 << 32) | 2


def test_race_rejects_unit_that_reads_the_store():
    case = race_case(left=True)
    with pytest.raises(AssertionError, match="outcome of a BIST start"):
        case.bist_race(1, 0)


def test_race_rejects_outcome_dependent_read():
    case = race_case(left=False)
    case.bist_race(1, 0)
    case.drain()
    with pytest.raises(AssertionError, match="outcome of a BIST start"):
        case.read(ats.REG_BIST_STATUS)
    case.read_mask(ats.REG_BIST_STATUS, 0, ats.BIST_RUNNING)


def test_ack_reset_needs_drained_pipe():
    case = race_case(left=False)
    case.ack_reset(ats.REG_QP, 7, 4)
    assert case.model.read(ats.REG_QP) == ats.QP_RESET
    case.units(1)
    with pytest.raises(AssertionError, match="units in flight"):
        case.ack_reset(ats.REG_QP, 7, 4)
