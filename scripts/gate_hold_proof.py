#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gate_hold_proof.py  Proof that a closed clock gate hides no change
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile

FLOP_TYPES = ("$dff", "$adff", "$aldff", "$dffe", "$adffe", "$aldffe")

parser = argparse.ArgumentParser(
    description="Prove on a unit with its gate cells passed through that every flop behind the named "
                "gates has a next value equal to its value in every cycle in which the gate's enable "
                "and scan enable are 0, so that a gate held open changes no register.")
parser.add_argument("rtl", type=pathlib.Path, help="RTL folder of the 2K sources")
parser.add_argument("--unit", choices=("slot", "seq"), required=True)
parser.add_argument("--exclude", action="append", default=[],
                    help="flop name prefix left out of the hold check")
parser.add_argument("--drop-term", default=None,
                    help="slot unit only: term removed from the slot gate's enable, for the bad run")
parser.add_argument("--timeout", type=int, default=600, help="seconds before the proof counts as failed")
parser.add_argument("--yosys", default="yosys")
parser.add_argument("--sby", default="sby")
args = parser.parse_args()


def fail(message):
    print(f"ERROR {message}")
    sys.exit(2)


# ============================================================================
# Unit under proof
# ============================================================================

# The slot unit is rebuilt from the enable lines of sfft_sw.sv, which must
# be found exactly as written below, so that the proof follows the RTL.
def slot_unit():
    source = (args.rtl / "sfft_sw.sv").read_text()
    lines = {}
    for name in ("reset_flush", "slot_enable", "xbar_enable"):
        found = re.findall(rf"^\s*assign {name}\s*=.*;$", source, re.MULTILINE)
        if len(found) != 1:
            fail(f"assign {name} is not found exactly once in sfft_sw.sv")
        lines[name] = found[0].strip()
    for instance, clock in (("u_slot_ctrl", "slot_clk"), ("u_xbar", "xbar_clk"),
                            ("u_slot_gate", "dsp_clk"), ("u_xbar_gate", "dsp_clk")):
        block = re.search(rf"\b{instance} \((.*?)\);", source, re.DOTALL)
        if block is None or not re.search(rf"\.clk\s*\({clock}\)", block.group(1)):
            fail(f"{instance} in sfft_sw.sv is not clocked by {clock}")
    if args.drop_term:
        changed = lines["slot_enable"].replace(f" | {args.drop_term}", "", 1)
        if changed == lines["slot_enable"]:
            fail(f"term {args.drop_term} is not in the slot gate's enable")
        lines["slot_enable"] = changed

    unit = f"""
module slot_gate_unit
  import sfft_pkg::*;
(
  input  logic dsp_clk,
  input  logic rst_n,
  input  logic enable,
  input  logic sw_ready,
  input  logic scan_en
);
  logic       reset_flush;
  logic       slot_enable;
  logic       xbar_enable;
  logic       slot_clk;
  logic       xbar_clk;
  logic       running;
  logic       slot_quiet;
  logic       xbar_settled;
  logic [1:0] role_fill;
  logic [1:0] role_xform;
  logic [1:0] role_drain;
  logic       rx_samp_done;
  logic       tx_tone_done;
  logic       xform_done;
  logic       rx_tone_done;
  logic       tx_samp_done;
  logic       rx_samp_active;
  logic       tx_tone_active;
  logic       xform_active;
  logic       rx_tone_active;
  logic       tx_samp_active;

  {lines["reset_flush"]}
  {lines["slot_enable"]}
  {lines["xbar_enable"]}

  sfft_clock_gate u_slot_gate (.clk(dsp_clk), .enable(slot_enable), .scan_en(scan_en), .gclk(slot_clk));
  sfft_clock_gate u_xbar_gate (.clk(dsp_clk), .enable(xbar_enable), .scan_en(scan_en), .gclk(xbar_clk));

  sfft_slot_ctrl u_slot_ctrl (.clk(slot_clk), .sync_clk(dsp_clk), .rst_n, .enable, .running,
                              .quiet(slot_quiet), .role_fill, .role_xform, .role_drain,
                              .rx_samp_done, .tx_tone_done, .xform_done, .rx_tone_done, .tx_samp_done,
                              .rx_samp_active, .tx_tone_active, .xform_active, .rx_tone_active,
                              .tx_samp_active);

  sfft_xbar u_xbar (.clk(xbar_clk), .rst_n, .settled(xbar_settled), .role_xform, .role_fill, .role_drain);
endmodule
"""
    return unit, ["sfft_pkg.sv", "sfft_clock_gate.sv", "sfft_sync.sv", "sfft_slot_ctrl.sv", "sfft_xbar.sv"]


# Each stream unit and the address generator report done only while the
# slot controller holds their activity flag. The slot unit leaves those
# units out, so this is assumed and not proved here.
SLOT_ASSUMPTIONS = [
    ("rx_samp_done", "rx_samp_active"),
    ("tx_tone_done", "tx_tone_active"),
    ("xform_done", "xform_active"),
    ("rx_tone_done", "rx_tone_active"),
    ("tx_samp_done", "tx_samp_active"),
]

# While the sequencer's gate is closed its dsp_clk inputs have settled
# into both stages of their synchronizers (sequencer_inputs_settled in the
# RTL states it for the output stage). They come from another clock, so
# this is assumed and not proved here.
SEQ_SETTLED = [
    ("hs_open", "u_hs_open_sync.meta"),
    ("hs_open", "u_hs_open_sync.q"),
    ("data_open", "u_data_open_sync.meta"),
    ("data_open", "u_data_open_sync.q"),
    ("root_enable_dsp", "u_root_on_sync.meta"),
    ("root_enable_dsp", "u_root_on_sync.q"),
]

# A supply fault or the stop timeout resets the stream gate and clears the
# root gate's synchronizer in sfft_aon without a clock edge, so all of
# the sequencer's dsp_clk inputs are 0 while either is set. sfft_aon is
# left out of the unit, so this is assumed here. test_mode is held at 0,
# because it opens the gate by itself and is a static pin in operation.
SEQ_CLOSE_HELD = ["hs_open", "data_open", "root_enable_dsp"]

if args.unit == "slot":
    unit_text, files = slot_unit()
    top = "slot_gate_unit"
    gates = ["u_slot_gate", "u_xbar_gate"]
    reset = "rst_n"
else:
    unit_text, files = "", ["sfft_pkg.sv", "sfft_clock_gate.sv", "sfft_sync.sv", "sfft_power_seq.sv"]
    top = "sfft_power_seq"
    gates = ["u_seq_gate"]
    reset = "rst_n"

for name in files:
    if not (args.rtl / name).is_file():
        fail(f"{args.rtl / name} is missing")
for tool in (args.yosys, args.sby):
    if shutil.which(tool) is None:
        fail(f"{tool} is not found")

work = pathlib.Path(tempfile.mkdtemp(prefix="gate_hold_"))

# ============================================================================
# Flattened unit
# ============================================================================

# The gate cell stays a black box until its clock pins are known
(work / "gate_cell.v").write_text(
    "(* blackbox *)\nmodule sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);\nendmodule\n")
sources = [str(args.rtl / name) for name in files]
if unit_text:
    (work / "unit.sv").write_text(unit_text)
    sources.append(str(work / "unit.sv"))

read_script = f"""
read_verilog {work / 'gate_cell.v'}
read_slang {' '.join(sources)} --top {top} --ignore-assertions
hierarchy -top {top}
proc
flatten
setundef -undriven -anyseq
setattr -set keep 1 t:*dff*
opt_clean
write_rtlil {work / 'unit.il'}
"""
(work / "read.ys").write_text(read_script)
result = subprocess.run([args.yosys, "-q", "-l", str(work / "read.log"), "-s", str(work / "read.ys")],
                        capture_output=True, text=True)
if result.returncode != 0:
    print(result.stderr.strip()[-2000:])
    fail(f"the unit did not read (log in {work})")

# ============================================================================
# Hold assertions
# ============================================================================

text = (work / "unit.il").read_text()
module = re.search(rf"^module \\{re.escape(top)}$(.*?)^end$", text, re.MULTILINE | re.DOTALL)
if module is None:
    fail(f"module {top} is not in the flattened unit")
body = module.group(1)

cells = []
for found in re.finditer(r"^  cell (\S+) (\S+)$(.*?)^  end$", body, re.MULTILINE | re.DOTALL):
    kind, name, inner = found.groups()
    params = dict(re.findall(r"^    parameter \\(\S+) (.+)$", inner, re.MULTILINE))
    ports = dict(re.findall(r"^    connect \\(\S+) (.+)$", inner, re.MULTILINE))
    cells.append((kind, name, params, ports, found.group(0)))

flop_kinds = {kind for kind, *_ in cells if kind.startswith("$") and ("dff" in kind or "dlatch" in kind)}
unknown = flop_kinds - set(FLOP_TYPES)
if unknown:
    fail(f"flop types {sorted(unknown)} are not handled")

gate_cells = {}
for kind, name, params, ports, whole in cells:
    if kind == "\\sg13g2_slgcp_1":
        for gate in gates:
            if name.startswith(f"\\{gate}."):
                gate_cells[gate] = (name, ports, whole)
missing = [gate for gate in gates if gate not in gate_cells]
if missing:
    fail(f"gate cells of {missing} are not found")

serial = 0


def new_wire(width=1):
    global serial
    serial += 1
    return f"$hold${serial}", f"  wire width {width} $hold${serial}\n"


def cell(kind, params, ports, name=None):
    global serial
    serial += 1
    lines = [f"  cell {kind} {name or f'$hold$cell${serial}'}"]
    lines += [f"    parameter \\{key} {value}" for key, value in params.items()]
    lines += [f"    connect \\{key} {value}" for key, value in ports.items()]
    return "\n".join(lines + ["  end"]) + "\n"


def logic(kind, a, b=None):
    name, declare = new_wire()
    ports = {"A": a, "Y": name} if b is None else {"A": a, "B": b, "Y": name}
    params = {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1}
    if b is not None:
        params.update({"B_SIGNED": 0, "B_WIDTH": 1})
    return name, declare + cell(kind, params, ports)


def equal(a, b, width):
    name, declare = new_wire()
    params = {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": width, "B_WIDTH": width, "Y_WIDTH": 1}
    return name, declare + cell("$eq", params, {"A": a, "B": b, "Y": name})


added = ""
checked = []
skipped = []
for gate in gates:
    name, ports, whole = gate_cells[gate]

    # Closed: neither the enable nor scan enable
    opened, text_add = logic("$or", ports["GATE"], ports["SCE"])
    added += text_add
    closed, text_add = logic("$logic_not", opened)
    added += text_add

    for kind, flop, params, flop_ports, _ in cells:
        if kind not in FLOP_TYPES or flop_ports["CLK"] != ports["GCLK"]:
            continue
        register = flop_ports["Q"]
        label = re.sub(r"[\\ ]", "", register)
        if any(label.startswith(prefix) for prefix in args.exclude):
            skipped.append(label)
            continue
        width = int(params["WIDTH"])

        # Next value, with the flop's own enable and reset
        condition = closed
        next_value = flop_ports["D"]
        if kind.endswith("dffe"):
            enable = flop_ports["EN"] if params["EN_POLARITY"].strip() in ("1", "1'1") else None
            if enable is None:
                fail(f"{label} has an inverted enable")
            mux, declare = new_wire(width)
            added += declare + cell("$mux", {"WIDTH": width},
                                    {"A": register, "B": next_value, "S": enable, "Y": mux})
            next_value = mux
        if kind.startswith(("$adff", "$aldff")):
            pin = "ARST" if kind.startswith("$adff") else "ALOAD"
            inactive = flop_ports[pin]
            if params[f"{pin}_POLARITY"].strip() in ("1", "1'1"):
                inactive, text_add = logic("$logic_not", inactive)
                added += text_add
            condition, text_add = logic("$logic_and", condition, inactive)
            added += text_add

        holds, text_add = equal(next_value, register, width)
        added += text_add
        added += cell("$assert", {}, {"A": holds, "EN": condition}, f"\\hold.{re.sub(r'[^A-Za-z0-9_.]', '_', label)}")
        checked.append(f"{gate} {label}")

    # Gate passed through, as the mutant holds it open
    added += f"  connect {ports['GCLK']} {ports['CLK']}\n"
    body = body.replace(whole + "\n", "", 1)

if not checked:
    fail("no flop is found behind the gates")


# ============================================================================
# Assumptions
# ============================================================================

def wire_of(name):
    if not re.search(rf"^  wire (width \d+ )?(\S+ \d+ )*\\{re.escape(name)}$", body, re.MULTILINE):
        fail(f"wire {name} is not in the flattened unit")
    return f"\\{name}"


# Reset in the first cycle
first, declare = new_wire()
added += declare + f"  cell $initstate $hold$init\n    connect \\Y {first}\n  end\n"
in_reset, text_add = logic("$logic_not", wire_of(reset))
added += text_add + cell("$assume", {}, {"A": in_reset, "EN": first})

if args.unit == "slot":
    for done, active in SLOT_ASSUMPTIONS:
        added += cell("$assume", {}, {"A": wire_of(active), "EN": wire_of(done)})
else:
    closed_wire = None
    gate_ports = gate_cells["u_seq_gate"][1]
    opened, text_add = logic("$or", gate_ports["GATE"], gate_ports["SCE"])
    added += text_add
    closed_wire, text_add = logic("$logic_not", opened)
    added += text_add
    for source, stage in SEQ_SETTLED:
        same, text_add = equal(wire_of(source), wire_of(stage), 1)
        added += text_add + cell("$assume", {}, {"A": same, "EN": closed_wire})
    functional, text_add = logic("$logic_not", wire_of("test_mode"))
    added += text_add + cell("$assume", {}, {"A": functional, "EN": "1'1"})
    close_request, text_add = logic("$or", wire_of("fault"), wire_of("forced_close"))
    added += text_add
    for source in SEQ_CLOSE_HELD:
        low, text_add = logic("$logic_not", wire_of(source))
        added += text_add + cell("$assume", {}, {"A": low, "EN": close_request})

text = text.replace(module.group(1), body + added, 1)
(work / "proof.il").write_text(text)

# ============================================================================
# Unbounded proof
# ============================================================================

# PDR finds its own invariant, so the proof needs no induction depth
(work / "hold.sby").write_text(f"""[options]
mode prove

[engines]
abc pdr

[script]
read_rtlil proof.il
prep -top {top}

[files]
{work / 'proof.il'}
""")
try:
    result = subprocess.run([args.sby, "-f", "hold.sby"], cwd=work, capture_output=True, text=True,
                            timeout=args.timeout)
    output = result.stdout
except subprocess.TimeoutExpired:
    print(f"ERROR the proof ran past {args.timeout} s (files in {work})")
    sys.exit(2)

for line in output.splitlines():
    if re.search(r"returned|failed assertion|DONE", line):
        print(line.split("] ", 1)[-1].strip() if "] " in line else line.strip())

print(f"{len(checked)} flops checked behind {', '.join(gates)}")
for label in skipped:
    print(f"left out {label}")

status = re.search(r"DONE \((\w+), rc=(\d+)\)", output)
if status and status.group(1) == "PASS" and result.returncode == 0:
    print(f"PASS every flop behind {', '.join(gates)} holds while its gate is closed")
    shutil.rmtree(work)
elif status and status.group(1) == "FAIL":
    trace = next(work.glob("hold/engine_*/trace.vcd"), None)
    print(f"FAIL a flop behind {', '.join(gates)} changes while its gate is closed (trace {trace})")
    sys.exit(1)
else:
    print(output.strip()[-2000:])
    print(f"ERROR the proof ended without an answer (files in {work})")
    sys.exit(2)
