import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "flow" / "lean_netlist.py"
INPUTS = 12
STEPS = 1500


def yosys_data():
    result = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True)
    return Path(result.stdout.strip()) / "ecp5"


def cell(kind, name, parameters, ports):
    lines = []
    if parameters:
        lines.append(f"  {kind} #(")
        lines.append(",\n".join(f"    .{key}({value})" for key, value in parameters.items()))
        lines.append(f"  ) {name} (")
    else:
        lines.append(f"  {kind} {name} (")
    lines.append(",\n".join(f"    .{key}({value})" for key, value in sorted(ports.items())))
    lines.append("  );")
    return "\n".join(lines)


def netlist(seed):
    # a netlist in the form write_verilog -noattr gives after synth_ecp5
    chooser = random.Random(seed)
    cells = []
    outputs = 0

    def source():
        pick = chooser.random()
        if pick < 0.1:
            return chooser.choice(["1'h0", "1'h1"])
        if pick < 0.5 and outputs:
            return f"\\o.bus [{chooser.randrange(outputs)}]"
        return f"in[{chooser.randrange(4, INPUTS)}]"

    def target():
        nonlocal outputs
        outputs += 1
        return f"\\o.bus [{outputs - 1}]"

    for index in range(40):
        init = chooser.choice([0x0000, 0xFFFF, 0xAAAA, 0x00FF, 0x8000, chooser.randrange(1 << 16)])
        ports = {name: source() for name in "ABCD"}
        ports["Z"] = target()
        cells.append(cell("LUT4", f"\\lut.{index} ", {"INIT": f"16'h{init:04x}"}, ports))
    for index in range(8):
        cells.append(cell("PFUMX", f"\\mux.{index} ", {},
                          {"ALUT": source(), "BLUT": source(), "C0": source(), "Z": target()}))
        cells.append(cell("L6MUX21", f"_wide{index}_", {},
                          {"D0": source(), "D1": source(), "SD": source(), "Z": target()}))
    carry = source()
    for index in range(8):
        ports = {f"{name}{half}": source() for name in "ABCD" for half in (0, 1)}
        ports.update({"CIN": carry, "S0": target(), "S1": target(), "COUT": target()})
        carry = ports["COUT"]
        parameters = {"INIT0": f"16'h{chooser.randrange(1 << 16):04x}",
                      "INIT1": f"16'h{chooser.randrange(1 << 16):04x}",
                      "INJECT1_0": chooser.choice(['"YES"', '"NO"']),
                      "INJECT1_1": chooser.choice(['"YES"', '"NO"'])}
        cells.append(cell("CCU2C", f"\\carry.{index} ", parameters, ports))
    index = 0
    for enable in ("1", "0", "CE", "INV"):
        for clock in ("CLK", "INV"):
            for reset in ("LSR", "INV"):
                for mode in ("LSR_OVER_CE", "ASYNC"):
                    for value in ("RESET", "SET"):
                        parameters = {"CEMUX": f'"{enable}"', "CLKMUX": f'"{clock}"',
                                      "GSR": '"DISABLED"', "LSRMUX": f'"{reset}"', "REGSET": f'"{value}"'}
                        if mode != "LSR_OVER_CE" or index % 2:
                            parameters["SRMODE"] = f'"{mode}"'
                        ports = {"CLK": chooser.choice(["in[0]", "in[1]"]),
                                 "LSR": chooser.choice(["in[2]", "in[3]", "1'h0"]),
                                 "DI": source(), "Q": target()}
                        if enable in ("CE", "INV"):
                            ports["CE"] = source()
                        cells.append(cell("TRELLIS_FF", f"\\flop.{index} ", parameters, ports))
                        index += 1
    cells.append(cell("LUT4", "\\open ", {"INIT": "16'h6996"}, {"A": "in[4]", "B": "in[5]", "Z": target()}))

    text = [f"module cells(in, out);",
            f"  input [{INPUTS - 1}:0] in;",
            f"  wire [{INPUTS - 1}:0] in;",
            f"  output [{outputs - 1}:0] out;",
            f"  wire [{outputs - 1}:0] out;",
            f"  wire [{outputs - 1}:0] \\o.bus ;"]
    text += cells
    text += ["  assign out = \\o.bus ;", "endmodule", ""]
    return "\n".join(text), outputs


def comparison_bench(outputs):
    # data, then resets, then clocks change, so that no flip-flop sees a race
    return f"""`timescale 1ns / 1ps
module compare;
  reg [{INPUTS - 1}:0] in;
  wire [{outputs - 1}:0] library_out, lean_out;
  integer step, mismatches;
  cells library_cells (.in(in), .out(library_out));
  cells_lean lean_cells (.in(in), .out(lean_out));

  task change(input integer first, input integer last);
    integer position;
    begin
      for (position = first; position <= last; position = position + 1)
        case ($unsigned($random) % 16)
          0: in[position] = 1'bx;
          1: in[position] = 1'bz;
          2, 3, 4, 5, 6, 7: in[position] = 1'b0;
          default: in[position] = 1'b1;
        endcase
      #5;
      if (library_out !== lean_out) begin
        mismatches = mismatches + 1;
        if (mismatches < 5) $display("step %0d: library %b lean %b", step, library_out, lean_out);
      end
    end
  endtask

  initial begin
    mismatches = 0;
    in = {INPUTS}'b0;
    for (step = 0; step < {STEPS}; step = step + 1) begin
      change(4, {INPUTS - 1});
      change(2, 3);
      change(0, 1);
    end
    if (mismatches == 0) $display("compare: %0d steps equal", {STEPS});
    $finish;
  end
endmodule
"""


def run(*args):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, args)], capture_output=True, text=True)


def test_same_four_state_outputs_as_the_library(tmp_path):
    for seed in (1, 2):
        text, outputs = netlist(seed)
        original = tmp_path / f"cells_{seed}.v"
        original.write_text(text)
        lean = tmp_path / f"lean_{seed}.v"
        result = run(original, "--out", lean)
        assert result.returncode == 0, result.stderr
        assert "TRELLIS_FF rewritten" in result.stdout
        body = lean.read_text()
        for kind in ("LUT4", "PFUMX", "L6MUX21", "CCU2C", "TRELLIS_FF"):
            assert f"  {kind} " not in body
        renamed = tmp_path / f"renamed_{seed}.v"
        renamed.write_text(body.replace("module cells(", "module cells_lean(", 1))
        bench = tmp_path / f"compare_{seed}.v"
        bench.write_text(comparison_bench(outputs))

        data = yosys_data()
        program = tmp_path / f"compare_{seed}.vvp"
        subprocess.run(["iverilog", "-g2012", f"-I{data}", "-o", program, bench, original, renamed,
                        data / "common_sim.vh", data / "ccu2c_sim.vh"], check=True)
        simulation = subprocess.run(["vvp", "-n", program], capture_output=True, text=True)
        assert f"compare: {STEPS} steps equal" in simulation.stdout, simulation.stdout


def test_unsupported_flip_flop_mode(tmp_path):
    text = "\n".join(["module cells(d, q);", "  input d;", "  wire d;", "  output q;", "  wire q;",
                      cell("TRELLIS_FF", "\\flop ", {"LSRMODE": '"PRLD"'},
                           {"CLK": "d", "DI": "d", "LSR": "d", "M": "d", "Q": "q"}),
                      "endmodule", ""])
    original = tmp_path / "prld.v"
    original.write_text(text)
    lean = tmp_path / "prld_lean.v"
    result = run(original, "--out", lean)
    assert result.returncode != 0
    assert "LSRMODE PRLD is not supported" in result.stderr
    assert not lean.exists()


def test_unknown_init_bits_and_parameters(tmp_path):
    for name, parameters, kind, message in (
            ("init", {"INIT": "16'hx234"}, "LUT4", "not a constant without x or z bits"),
            ("width", {"INIT": "8'h34"}, "LUT4", "is not 16 bits wide"),
            ("flop", {"CEMUX": '"CE"', "DELAY": '"ON"'}, "TRELLIS_FF", "unknown parameter DELAY")):
        ports = {"A": "a", "Z": "z"} if kind == "LUT4" else {"CLK": "a", "DI": "a", "Q": "z"}
        text = "\n".join(["module cells(a, z);", "  input a;", "  wire a;", "  output z;", "  wire z;",
                          cell(kind, "\\bad ", parameters, ports), "endmodule", ""])
        original = tmp_path / f"{name}.v"
        original.write_text(text)
        result = run(original, "--out", tmp_path / f"{name}_lean.v")
        assert result.returncode != 0
        assert message in result.stderr
