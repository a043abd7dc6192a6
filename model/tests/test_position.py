"""Scale factors and start positions"""

import random
import shutil
import subprocess
from pathlib import Path

import pytest

from fme_model import round2, round2_signed, scale_factor, scaled_start, scaled_step

PACKAGE = Path(__file__).resolve().parents[2] / "rtl" / "fme_pkg.sv"
START_BITS = 26
STEP_BITS = 12


def test_rounding():
    assert round2(5, 1) == 3
    assert round2(-3, 1) == -1
    assert round2_signed(3, 1) == 2
    assert round2_signed(-3, 1) == -2
    assert round2_signed(-5, 2) == -1
    assert round2_signed(-6, 2) == -2


@pytest.mark.parametrize(
    "ref_size, frame_size, expected",
    [(256, 128, 32768), (128, 128, 16384), (128, 96, 21845), (16, 256, 1024), (1920, 1440, 21845)],
)
def test_scale_factor(ref_size, frame_size, expected):
    assert scale_factor(ref_size, frame_size) == expected


def test_scale_factor_limits():
    with pytest.raises(ValueError):
        scale_factor(257, 128)
    with pytest.raises(ValueError):
        scale_factor(15, 256)


def test_steps():
    assert scaled_step(16384) == 1024
    assert scaled_step(32768) == 2048
    assert scaled_step(1024) == 64
    assert scaled_step(21845) == 1365


def test_start_phase_depends_on_position():
    # A 4:3 reference puts x = 8 at phase 13 and x = 16 at phase 8
    assert (scaled_start(8, 0, 21845) >> 6) & 15 == 13
    assert (scaled_start(16, 0, 21845) >> 6) & 15 == 8
    # At 2:1 every block position gives the same phase
    assert {(scaled_start(x, 0, 32768) >> 6) & 15 for x in range(0, 256, 8)} == {(scaled_start(0, 0, 32768) >> 6) & 15}


def test_unscaled_start():
    # At 1:1 the start is 1024 * position + 128 * mv_eighths + 32
    for position, mv in [(0, 0), (64, 3), (8, -13), (4000, 16383)]:
        assert scaled_start(position, mv, 16384) == 1024 * position + 128 * mv + 32


def test_header_ranges_fit():
    # Check the extremes of the header fields against the RTL widths
    starts = [
        scaled_start(position, mv, scale)
        for position in (0, 8184)
        for mv in (-16384, 16383)
        for scale in (1024, 32768)
    ]
    assert all(-(1 << (START_BITS - 1)) <= start < (1 << (START_BITS - 1)) for start in starts)
    assert scaled_step(32768) < (1 << STEP_BITS)


def _vectors(count):
    rng = random.Random(7)
    vectors = [(0, 0, 1024), (8184, 16383, 32768), (0, -16384, 32768), (8191, -16384, 1024), (13, -1, 21845)]
    while len(vectors) < count:
        vectors.append((rng.randrange(0, 8192), rng.randrange(-16384, 16384), rng.randrange(1024, 32769)))
    return vectors


def test_matches_rtl_package(tmp_path):
    # Run scaled_start and scaled_step of rtl/fme_pkg.sv in Icarus Verilog
    assert PACKAGE.is_file(), f"{PACKAGE} is missing"
    assert shutil.which("iverilog") and shutil.which("vvp"), "iverilog and vvp are needed for this check"
    vectors = _vectors(2000)
    lines = ["module model_pkg_check;", "  initial begin"]
    for position, mv, scale in vectors:
        mv_literal = f"-15'sd{-mv}" if mv < 0 else f"15'sd{mv}"
        lines.append(
            f'    $display("%0d %0d", fme_pkg::scaled_start(13\'d{position}, {mv_literal}, 16\'d{scale}),'
            f" fme_pkg::scaled_step(16'd{scale}));"
        )
    lines += ["    $finish;", "  end", "endmodule", ""]
    bench = tmp_path / "model_pkg_check.sv"
    bench.write_text("\n".join(lines))
    image = tmp_path / "model_pkg_check.vvp"
    subprocess.run(["iverilog", "-g2012", "-o", str(image), str(PACKAGE), str(bench)], check=True)
    result = subprocess.run(["vvp", "-n", str(image)], check=True, capture_output=True, text=True)
    outputs = [line.split() for line in result.stdout.splitlines() if line and line[0] in "-0123456789"]
    assert len(outputs) == len(vectors)
    mismatches = [
        (vector, output)
        for vector, output in zip(vectors, outputs)
        if (int(output[0]), int(output[1])) != (scaled_start(*vector), scaled_step(vector[2]))
    ]
    assert not mismatches, f"{len(mismatches)} mismatches, first {mismatches[0]}"
