import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "checks"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
TECH_LEF = PLATFORM / "lef" / "asap7_tech_1x_201209.lef"
PYTHON_EXE = os.environ.get("PYTHON_EXE", sys.executable)


def run(*command, **options):
    return subprocess.run([str(part) for part in command], cwd=ROOT, capture_output=True, text=True, **options)


def make(target, tmp_path, **variables):
    settings = [f"{name}={value}" for name, value in {"CHECKS": tmp_path / "checks", **variables}.items()]
    return run("make", "--no-print-directory", "-f", "scripts/checks.mk", target, *settings)


def summary(result, name):
    lines = [line for line in result.stdout.splitlines() if line.startswith(name + ":")]
    assert lines, result.stdout + result.stderr
    return lines[-1]


# share of SLVT cells

def netlist(masters):
    body = "\n".join(f"  {master} u{index} (.A(a), .Y(y{index}));" for index, master in enumerate(masters))
    return f"module top (a);\n  input a;\n{body}\n  TAPCELL_ASAP7_75t_SL tap ();\nendmodule\n"


def test_slvt_share_within_limit(tmp_path):
    design = tmp_path / "top.v"
    design.write_text(netlist(["INVx1_ASAP7_75t_SL"] * 2 + ["INVx1_ASAP7_75t_R"] * 6 + ["BUFx2_ASAP7_75t_L"] * 2))
    result = run(sys.executable, "scripts/slvt_share.py", design)
    assert result.returncode == 0, result.stdout
    assert "pass, 20.0% SLVT" in summary(result, "slvt share")


def test_slvt_share_over_limit_fails(tmp_path):
    design = tmp_path / "top.v"
    design.write_text(netlist(["INVx1_ASAP7_75t_SL"] * 3 + ["INVx1_ASAP7_75t_R"] * 7))
    result = run(sys.executable, "scripts/slvt_share.py", design)
    assert result.returncode == 1
    assert "FAIL, 30.0% SLVT" in summary(result, "slvt share")


def test_slvt_share_reads_def(tmp_path):
    design = tmp_path / "top.def"
    design.write_text("COMPONENTS 3 ;\n- a INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;\n- b INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;\n"
                      "- c FILLER_ASAP7_75t_SL + PLACED ( 0 0 ) N ;\nEND COMPONENTS\n")
    result = run(sys.executable, "scripts/slvt_share.py", design)
    assert result.returncode == 1
    assert "50.0% SLVT" in summary(result, "slvt share") and "1 of 2 cells" in result.stdout


def test_slvt_share_without_cells_cannot_run(tmp_path):
    design = tmp_path / "top.v"
    design.write_text("module top;\nendmodule\n")
    result = run(sys.executable, "scripts/slvt_share.py", design)
    assert result.returncode == 1 and "cannot run" in result.stdout
    assert run(sys.executable, "scripts/slvt_share.py", tmp_path / "missing.v").returncode == 1


# layers above M7 in a GDS

GDS_WRITER = """
import sys
import klayout.db as db
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("top")
child = layout.create_cell("child")
top.shapes(layout.layer(70, 0)).insert(db.Box(0, 0, 2000, 2000))
for pair in sys.argv[2:]:
    layer, datatype = map(int, pair.split("/"))
    child.shapes(layout.layer(layer, datatype)).insert(db.Box(0, 0, 100, 100))
top.insert(db.CellInstArray(child.cell_index(), db.Trans(500, 500)))
layout.write(sys.argv[1])
"""


def gds(tmp_path, *layers):
    path = tmp_path / "block.gds"
    result = run(PYTHON_EXE, "-c", GDS_WRITER, path, *layers)
    assert result.returncode == 0, result.stderr
    return path


def test_gds_up_to_m7_passes(tmp_path):
    result = run(PYTHON_EXE, "scripts/gds_layers.py", gds(tmp_path, "19/0", "65/0"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "pass, 0 shapes" in summary(result, "gds layers")


@pytest.mark.parametrize("layer", ["80/0", "75/0", "90/251", "85/0"])
def test_gds_above_m7_fails(tmp_path, layer):
    result = run(PYTHON_EXE, "scripts/gds_layers.py", gds(tmp_path, "19/0", layer))
    assert result.returncode == 1
    assert "FAIL, 1 shapes" in summary(result, "gds layers")
    assert f"({layer})" in result.stdout


def test_gds_check_without_layer_map_cannot_run(tmp_path):
    lyt = tmp_path / "bare.lyt"
    lyt.write_text("<technology><name>bare</name></technology>\n")
    result = run(PYTHON_EXE, "scripts/gds_layers.py", gds(tmp_path), "--lyt", lyt)
    assert result.returncode == 1 and "cannot run" in result.stdout
    assert run(PYTHON_EXE, "scripts/gds_layers.py", tmp_path / "missing.gds").returncode == 1


# routing track table

def test_track_table_of_a_small_layout(tmp_path):
    rst = tmp_path / "tracks.rst"
    result = run(sys.executable, "scripts/track_table.py", CASES / "tracks_small.def", "--lef", TECH_LEF, "--rst", rst)
    assert result.returncode == 0, result.stdout
    rows = {line.split()[0]: line.split() for line in rst.read_text().splitlines() if re.match(r"M\d ", line)}
    # the M5 strap of 0.216 um at x 5.004 keeps a minimum wire off 5 tracks; 5 um of 208 tracks of 9.984 um
    assert rows["M5"][1:] == ["vertical", "208", "1", "5", "2.4", "0.2"]
    assert rows["M6"][1:] == ["horizontal", "156", "1", "10", "6.4", "0.4"]
    assert rows["M7"][1:] == ["vertical", "156", "1", "9", "5.8", "0.0"]
    assert rst.read_text().startswith(".. generated by scripts/track_table.py")


@pytest.mark.parametrize("edit, reason", [
    (("ROUTED M5 ( 1000 1000 ) ( * 6000 ) VIA56\n      NEW M6 ( 1000 6000 ) ( 8000 * )", "ROUTED M4 ( 1000 1000 ) ( 9000 * )"),
     "not routed"),
    (("TRACKS Y 16 DO 156 STEP 64 LAYER M6 ;\n", ""), "no Y tracks on M6"),
    (("NETS 1 ;", "NETS 1 ;\nEND NETS\nNETS 0 ;"), "cannot run"),
])
def test_track_table_of_a_bad_layout_fails(tmp_path, edit, reason):
    text = (CASES / "tracks_small.def").read_text()
    assert edit[0] in text
    layout = tmp_path / "bad.def"
    layout.write_text(text.replace(*edit))
    result = run(sys.executable, "scripts/track_table.py", layout, "--lef", TECH_LEF)
    assert result.returncode == 1
    assert reason in result.stdout


# clock tree latency and skew

CLOCK_NETS = {
    "clk_core": ["*P clk_core I", "*I root:A I"],
    "c0": ["*I root:Y O", "*I left:A I", "*I right:A I"],
    "c1": ["*I left:Y O", "*I f0:CLK I", "*I f1:CLK I", "*I bank:clk I"],
    "c2": ["*I right:Y O", "*I f2:CLK I", "*I gate:CLK I"],
    "g": ["*I gate:GCLK O", "*I f3:CLK I"],
}


def spef(path, slow_net=None):
    lines = ['*SPEF "IEEE 1481-1998"', '*DESIGN "clock_small"', '*DATE "x"', '*VENDOR "x"', '*PROGRAM "x"',
             '*VERSION "x"', '*DESIGN_FLOW "NETLIST_TYPE_VERILOG"', "*DIVIDER /", "*DELIMITER :",
             "*BUS_DELIMITER [ ]", "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    for net, connections in CLOCK_NETS.items():
        pins = [connection.split()[1] for connection in connections]
        resistance = 20000.0 if net == slow_net else 10.0
        lines += [f"*D_NET {net} {2.0 * len(pins):.1f}", "*CONN", *connections, "*CAP"]
        lines += [f"{index} {pin} 2.0" for index, pin in enumerate(pins, 1)]
        lines += ["*RES"] + [f"{index} {pins[0]} {pin} {resistance}" for index, pin in enumerate(pins[1:], 1)]
        lines += ["*END", ""]
    path.write_text("\n".join(lines))
    return path


def clock_tree(tmp_path, spef_path, netlist=CASES / "clock_small.v"):
    stack = tmp_path / "stack"
    stack.mkdir()
    (stack / "tech.lef").symlink_to(TECH_LEF)
    environment = dict(os.environ, FLOW_PLATFORM=str(PLATFORM), CLOCK_STACK=str(stack), CLOCK_OUT=str(tmp_path / "out"),
                       CLOCK_NETLIST=str(netlist), CLOCK_TOP="clock_small", CLOCK_THRESHOLDS="RVT",
                       CLOCK_NAMES="clk_core 1250")
    if spef_path:
        environment["CLOCK_SPEF"] = str(spef_path)
    return run("openroad", "-exit", "-no_splash", "scripts/clock_tree.tcl", env=environment)


def test_clock_tree_of_a_small_tree(tmp_path):
    result = clock_tree(tmp_path, spef(tmp_path / "good.spef"))
    assert result.returncode == 0, result.stdout[-3000:]
    line = summary(result, "clock tree")
    assert "pass, slow corner" in line and "over 5 sinks" in line
    for corner in ("slow", "typical", "fast"):
        assert re.search(rf"^{corner}\s+clk_core\s+5\s+1\s", result.stdout, re.M), result.stdout


def test_clock_tree_with_a_slow_branch_fails(tmp_path):
    result = clock_tree(tmp_path, spef(tmp_path / "bad.spef", slow_net="c2"))
    assert result.returncode == 1
    skew = float(re.search(r"skew ([\d.]+) ps \(max 80\)", summary(result, "clock tree")).group(1))
    assert skew > 80 and "FAIL" in summary(result, "clock tree")


def test_clock_tree_with_a_macro_off_the_clock_fails(tmp_path):
    netlist = tmp_path / "clock_small.v"
    bank = "  fakeram7_64x256 bank (.clk(c1), .ce_in(en), .we_in(1'b0));\n"
    netlist.write_text((CASES / "clock_small.v").read_text().replace(bank, bank + bank.replace("bank (.clk(c1)", "spare (.clk(d)")))
    result = clock_tree(tmp_path, spef(tmp_path / "good.spef"), netlist)
    assert result.returncode == 1
    assert "only 1 of 2 macro clock pins" in result.stdout


def test_clock_tree_without_parasitics_cannot_run(tmp_path):
    result = clock_tree(tmp_path, None)
    assert result.returncode == 1
    assert "FAIL, no SPEF" in summary(result, "clock tree")


# four-state reset run

def test_xprop_on_the_rtl_passes(tmp_path):
    result = make("checks-xprop", tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "XPROP PASS" in result.stdout


def test_xprop_finds_a_register_left_unknown(tmp_path):
    rtl = tmp_path / "rtl"
    shutil.copytree(ROOT / "rtl", rtl)
    formatter = rtl / "rxe_result_formatter.sv"
    text = formatter.read_text()
    reset = "      out_valid <= 1'b0;\n      skid_valid <= 1'b0;\n"
    assert reset in text
    formatter.write_text(text.replace(reset, "      skid_valid <= 1'b0;\n"))
    sources = [str(rtl / "rxe_pkg.sv")] + sorted(str(path) for path in rtl.glob("*.sv") if path.name != "rxe_pkg.sv")
    result = make("checks-xprop", tmp_path, RTL=" ".join(sources))
    assert result.returncode != 0
    assert "XPROP FAIL" in result.stdout and "res_valid is x" in result.stdout


# scan shift through a small stitched netlist

def stitched(tmp_path, gate_scan_out=False):
    """A netlist with eight chains: clk_pb flip-flops and a lockup latch at the head of chain 0, a buffer in
    chain 1, an inverter in chain 2 and a clock gate in front of chain 3. Returns the netlist and its lengths."""
    lines = ["module rxe_engine (clk_core, clk_pb, rst_core_n, rst_pb_n, desc_valid, desc_ready, desc_data, pay_tvalid,",
             "  pay_tready, pay_tdata, pay_tkeep, pay_tlast, pay_tuser, res_valid, res_ready, res_data, scan_en, scan_in, scan_out);"]
    lines += [f" {declaration};" for declaration in (
        "input clk_core", "input clk_pb", "input rst_core_n", "input rst_pb_n", "input desc_valid", "output desc_ready",
        "input [95:0] desc_data", "input pay_tvalid", "output pay_tready", "input [63:0] pay_tdata", "input [7:0] pay_tkeep",
        "input pay_tlast", "input [15:0] pay_tuser", "output res_valid", "input res_ready", "output [287:0] res_data",
        "input scan_en", "input [7:0] scan_in", "output [7:0] scan_out")]
    lines += [f" TIELOx1_ASAP7_75t_R tie_{name} (.L({name}));" for name in ("desc_ready", "pay_tready", "res_valid", "gate_enable")]
    lines += [" BUFx2_ASAP7_75t_R se_buffer (.A(scan_en), .Y(se));",
              " ICGx1_ASAP7_75t_R u_gate (.CLK(clk_core), .ENA(gate_enable), .SE(se), .GCLK(gated_clk));"]
    lengths = []
    for chain in range(8):
        previous, members = f"scan_in[{chain}]", []
        if chain == 0:
            members = [("pb_0", "clk_pb"), ("pb_1", "clk_pb")]
        members += [(f"c{chain}_{index}", "gated_clk" if chain == 3 else "clk_core") for index in range(chain + 2)]
        for name, clock in members:
            if name == "c0_0":
                lines.append(f" DLLx1_ASAP7_75t_R scan_lockup_0 (.CLK(clk_pb), .D({previous}), .Q(scan_lockup_0_q));")
                previous = "scan_lockup_0_q"
            lines.append(f" SDFHx1_ASAP7_75t_R {name} (.CLK({clock}), .D(1'b0), .SE(se), .SI({previous}), .QN({name}_qn));")
            previous = f"{name}_qn"
            if name in ("c1_0", "c2_1"):
                cell = "BUFx2" if name == "c1_0" else "INVx1"
                lines.append(f" {cell}_ASAP7_75t_R {name}_repeater (.A({previous}), .Y({name}_repeated));")
                previous = f"{name}_repeated"
        if gate_scan_out:
            lines.append(f" AND2x2_ASAP7_75t_R scan_out_gate_{chain} (.A({previous}), .B(se), .Y(scan_out[{chain}]));")
        else:
            lines.append(f" assign scan_out[{chain}] = {previous};")
        lengths.append(len(members))
    lines.append("endmodule")
    path = tmp_path / "stitched.v"
    path.write_text("\n".join(lines) + "\n")
    return path, lengths


def test_scan_shift_through_a_small_netlist(tmp_path):
    design, lengths = stitched(tmp_path)
    result = make("checks-scan", tmp_path, CHECK_NETLIST=design)
    assert result.returncode == 0, result.stdout + result.stderr
    assert f"lengths {' '.join(map(str, lengths))}, inverted 01110101" in summary(result, "scan chains")
    assert "SCAN PASS" in result.stdout and "FIGURE chains_failed 0 of 8" in result.stdout


def test_scan_shift_finds_a_flip_flop_out_of_shift(tmp_path):
    design, _ = stitched(tmp_path)
    text = design.read_text()
    design.write_text(text.replace("c5_3 (.CLK(clk_core), .D(1'b0), .SE(se)", "c5_3 (.CLK(clk_core), .D(1'b0), .SE(1'b0)"))
    result = make("checks-scan", tmp_path, CHECK_NETLIST=design)
    assert result.returncode != 0
    assert "SCAN FAIL" in result.stdout and re.search(r"chain 5: length 7, 66 bits checked, [1-9]\d* wrong", result.stdout)


def test_scan_trace_finds_a_cut_chain(tmp_path):
    design, _ = stitched(tmp_path)
    text = design.read_text()
    design.write_text(text.replace(".SI(c6_2_qn)", ".SI(1'b0)"))
    result = make("checks-scan", tmp_path, CHECK_NETLIST=design)
    assert result.returncode != 0
    assert "chain 6 ends at net c6_2_qn" in result.stdout


def test_scan_trace_compares_the_stitching_log(tmp_path):
    design, lengths = stitched(tmp_path)
    log = tmp_path / "scan_stitch.log"
    log.write_text(f"scan_stitch: chain lengths {' '.join(map(str, lengths))}, 2 clk_pb flip-flops at the head of chain 0\n")
    assert run(sys.executable, "scripts/scan_chains.py", design, "--report", log).returncode == 0
    log.write_text("scan_stitch: chain lengths 4 3 4 5 6 7 8 10, 2 clk_pb flip-flops at the head of chain 0\n")
    result = run(sys.executable, "scripts/scan_chains.py", design, "--report", log)
    assert result.returncode == 1 and "the stitching log gives lengths" in result.stdout


# four-state reset run on a netlist

def test_xprop_on_a_netlist_finds_an_unknown_handshake(tmp_path):
    design, _ = stitched(tmp_path)
    text = design.read_text()
    tie = " TIELOx1_ASAP7_75t_R tie_res_valid (.L(res_valid));"
    assert tie in text
    # a flip-flop with no reset keeps its unknown start for ever
    design.write_text(text.replace(tie, " SDFHx1_ASAP7_75t_R unreset (.CLK(clk_core), .D(res_valid), .SE(1'b0), .SI(1'b0), .QN(res_valid));"))
    result = make("checks-xprop-netlist", tmp_path, CHECK_NETLIST=design)
    assert result.returncode != 0
    assert "XPROP FAIL" in result.stdout and "res_valid is x" in result.stdout


def test_xprop_on_a_netlist_with_gated_scan_outputs_passes(tmp_path):
    design, _ = stitched(tmp_path, gate_scan_out=True)
    result = make("checks-xprop-netlist", tmp_path, CHECK_NETLIST=design)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "XPROP PASS" in result.stdout


# hold buffers

def placed(names):
    rows = "".join(f"- {name} {master} + PLACED ( 0 0 ) N ;\n" for name, master in names)
    return f"COMPONENTS {len(names)} ;\n{rows}END COMPONENTS\n"


def test_hold_count_within_limit(tmp_path):
    design = tmp_path / "top.def"
    design.write_text(placed([("hold1", "HB1xp67_ASAP7_75t_R"), ("hold2", "BUFx2_ASAP7_75t_R"),
                              ("holdup", "BUFx2_ASAP7_75t_R"), ("u1", "INVx1_ASAP7_75t_R")]))
    result = run(sys.executable, "scripts/hold_count.py", design, "--limit", 2)
    assert result.returncode == 0, result.stdout
    assert "pass, 2 (at most 2)" in summary(result, "hold buffers")


def test_hold_count_over_limit_fails(tmp_path):
    design = tmp_path / "top.def"
    design.write_text(placed([(f"hold{index}", "HB1xp67_ASAP7_75t_R") for index in range(3)]))
    result = run(sys.executable, "scripts/hold_count.py", design, "--limit", 2)
    assert result.returncode == 1
    assert "FAIL, 3 (at most 2)" in summary(result, "hold buffers")


def test_hold_count_without_components_fails(tmp_path):
    design = tmp_path / "top.def"
    design.write_text("DESIGN top ;\nEND DESIGN\n")
    result = run(sys.executable, "scripts/hold_count.py", design, "--limit", 2)
    assert result.returncode == 1
    assert "cannot run" in result.stdout
