import importlib.util
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "handoff_sdc.py"
spec = importlib.util.spec_from_file_location("handoff_sdc", SCRIPT)
handoff_sdc = importlib.util.module_from_spec(spec)
spec.loader.exec_module(handoff_sdc)

HELPER = "/opt/signoff/sdc.tcl"
SOURCE = f"""\
create_clock -name clk -period 5.0 [get_ports clk]

# port budgets
source {HELPER}
set outside [at_mean_arrival clk]
set_input_delay {{*}}$outside -max 2.0 [get_ports a]
set_output_delay {{*}}$outside -max 2.0 [get_ports y]

# scan
set halves {{clk 2.5}}
foreach port {{s0 s1}} {{
  set scan [at_mean_arrival clk]
  set_input_delay {{*}}$scan -max [dict get $halves clk] [get_ports $port]
}}
set_false_path -hold -from [get_ports a]
"""


def records(pin):
    """What a record session gives for SOURCE, with the helper choosing pin."""
    rows = [["command", "1", "1"], ["command", "4", "4"], ["command", "5", "5"], ["command", "6", "6"],
            ["command", "7", "7"], ["command", "10", "10"], ["command", "11", "14"], ["command", "15", "15"],
            ["arrival", "5", "clk", pin],
            ["delay", "6", "set_input_delay", "-clock", "clk", "-reference_pin", pin, "-max", "value:2.0", "ports:a"],
            ["delay", "7", "set_output_delay", "-clock", "clk", "-reference_pin", pin, "-max", "value:2.0", "ports:y"]]
    for port in ("s0", "s1"):
        rows += [["arrival", "12", "clk", pin],
                 ["delay", "13", "set_input_delay", "-clock", "clk", "-reference_pin", pin, "-max", "value:2.5",
                  f"ports:{port}"]]
    return handoff_sdc.parse_records(rows)


def test_one_pin_at_every_corner_is_written_plain():
    corners = [("slow_1", "slow", records("r_a/CLK")), ("fast_1", "fast", records("r_a/CLK"))]
    text, by_corner = handoff_sdc.write_text(SOURCE, "tiny.func.sdc", corners, HELPER)
    assert not by_corner
    assert handoff_sdc.content_problems(text) == []
    assert "set_input_delay -clock clk -reference_pin {r_a/CLK} -max 2.0 [get_ports a]" in text
    assert "set_input_delay -clock clk -reference_pin {r_a/CLK} -max 2.5 [get_ports {s1}]" in text
    assert "# lines 6 to 7 of the block's tiny.func.sdc" in text
    assert "pass 2 of the loop at line 11" in text
    assert "halves" not in text and "set_false_path -hold -from [get_ports a]" in text


def test_pins_that_differ_by_corner_are_switched():
    corners = [("slow_1", "slow", records("r_a/CLK")), ("fast_1", "fast", records("r_b/CLK"))]
    text, by_corner = handoff_sdc.write_text(SOURCE, "tiny.func.sdc", corners, HELPER)
    assert by_corner
    assert handoff_sdc.content_problems(text) == []
    slow, fast = text.split("  slow - slow_1 {")[1].split("  fast - fast_1 {")
    assert "{r_a/CLK}" in slow and "{r_b/CLK}" not in slow
    assert "{r_b/CLK}" in fast and "{r_a/CLK}" not in fast
    assert text.index("# port budgets") < text.index("switch -- $::rte_corner")
    assert text.index("set_false_path") > text.index("default {")
