import os
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "handoff_sdc.py"
HELPER = "/opt/signoff/sdc.tcl"
LIBERTY = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

# three registers one, two and three buffers down the clock, so the middle
# one is nearest the mean arrival
NETLIST = """\
module tiny (clk, a, y);
  input clk;
  input a;
  output y;
  wire c1, c2, c3, q_early, q_middle;
  sg13g2_buf_1 u_tap1 (.A(clk), .X(c1));
  sg13g2_buf_1 u_tap2 (.A(c1), .X(c2));
  sg13g2_buf_1 u_tap3 (.A(c2), .X(c3));
  sg13g2_dfrbpq_1 r_early (.CLK(c1), .D(a), .RESET_B(1'b1), .Q(q_early));
  sg13g2_dfrbpq_1 r_middle (.CLK(c2), .D(q_early), .RESET_B(1'b1), .Q(q_middle));
  sg13g2_dfrbpq_1 r_late (.CLK(c3), .D(q_middle), .RESET_B(1'b1), .Q(y));
endmodule
"""

CLOCK = """\
create_clock -name clk -period 5.0 [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
"""

BLOCK = CLOCK + f"""\

# port budgets
source {HELPER}
set outside [at_mean_arrival clk]
set_input_delay {{*}}$outside -max 2.0 [get_ports a]
set_input_delay {{*}}$outside -min 0.0 [get_ports a]
set_output_delay {{*}}$outside -max 2.0 [get_ports y]
set_output_delay {{*}}$outside -min 0.0 [get_ports y]
"""


def written(pin, max_delay="2.0", extra=""):
    return CLOCK + extra + f"""\

set_input_delay -clock clk -reference_pin {{{pin}}} -max {max_delay} [get_ports a]
set_input_delay -clock clk -reference_pin {{{pin}}} -min 0.0 [get_ports a]
set_output_delay -clock clk -reference_pin {{{pin}}} -max 2.0 [get_ports y]
set_output_delay -clock clk -reference_pin {{{pin}}} -min 0.0 [get_ports y]
"""


def check(tmp_path, text):
    """Exit status and output of the check on the small netlist; no text leaves the written file out."""
    (tmp_path / "tiny.v").write_text(NETLIST)
    (tmp_path / "block.sdc").write_text(BLOCK)
    if text is not None:
        (tmp_path / "written.sdc").write_text(text)
    command = [sys.executable, str(SCRIPT), "check", "--liberty", str(LIBERTY), "--netlist", str(tmp_path / "tiny.v"),
               "--top", "tiny", "--modes", "func", "--corner", "slow", "--source", str(tmp_path / "block.sdc"),
               "--written-file", str(tmp_path / "written.sdc"), "--work", str(tmp_path / "work"), "--threads", "2",
               "--timeout", "60"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=180)
    return result.returncode, result.stdout + result.stderr


def test_helper_pin_written_out_passes(tmp_path):
    status, output = check(tmp_path, written("r_middle/CLK"))
    assert status == 0, output
    assert output.rstrip().endswith("SDC CHECK PASS"), output


def test_another_register_as_reference_fails(tmp_path):
    status, output = check(tmp_path, written("r_late/CLK"))
    assert status == 1, output
    assert "figures differ" in output and output.rstrip().endswith("SDC CHECK FAIL"), output


def test_changed_delay_fails(tmp_path):
    status, output = check(tmp_path, written("r_middle/CLK", max_delay="2.1"))
    assert status == 1, output
    assert "max port a:" in output and output.rstrip().endswith("SDC CHECK FAIL"), output


def test_helper_left_in_fails(tmp_path):
    status, output = check(tmp_path, written("r_middle/CLK", extra=f"source {HELPER}\n"))
    assert status == 1, output
    assert "holds 'source'" in output and "absolute path" in output, output


def test_missing_written_file_fails(tmp_path):
    status, output = check(tmp_path, None)
    assert status == 1, output
    assert "missing" in output and output.rstrip().endswith("SDC CHECK FAIL"), output
