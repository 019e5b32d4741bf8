#!/usr/bin/env python3
# ------------------------------------------------------------------
# stil_write.py  STIL view of a scan pattern set
# ------------------------------------------------------------------

import argparse
import json
import sys
from pathlib import Path

FORMAT = "sorata-scan-patterns 1"
CLOCKS = ("dsp_clk", "hclk")
RESETS = ("dsp_rst_n", "hresetn")
EVENTS = CLOCKS + RESETS

# Tester cycle, in ns from the start of each 40 ns period. Inputs move
# 10 ns after the previous rising edge and outputs are strobed 25 ns
# after the inputs, which keeps the 10 ns input and output budgets of
# the shift and capture modes.
PERIOD = 40
INPUT_EDGE = 0
STROBE = 25
CLOCK_RISE = 30
CLOCK_FALL = 35

CHAIN_TEST_WORD = "0011"
EXPECT = {"0": "L", "1": "H", "X": "X"}


class PatternError(Exception):
    pass


def quoted(name):
    return f'"{name}"'


def group(names):
    return " + ".join(quoted(name) for name in names)


# ==================================================================
# Pattern set file
# ==================================================================

def require(condition, message):
    if not condition:
        raise PatternError(message)


def check_bits(text, allowed, length, where):
    require(isinstance(text, str), f"{where} is not a string")
    require(len(text) == length, f"{where} holds {len(text)} bits, expected {length}")
    stray = set(text) - set(allowed)
    require(not stray, f"{where} holds {''.join(sorted(stray))}")


def read_patterns(path):
    data = json.loads(Path(path).read_text())
    require(data.get("format") == FORMAT, f"format is {data.get('format')!r}, expected {FORMAT!r}")
    require(data.get("period_ns") == PERIOD, f"period is {data.get('period_ns')} ns, the protocol's is {PERIOD} ns")
    for key in ("netlist", "netlist_sha256", "inputs", "outputs", "chains", "patterns", "chain_test_cycles"):
        require(key in data, f"no {key}")

    chains = sorted(data["chains"], key=lambda chain: chain["index"])
    count = len(chains)
    require(count > 0, "no scan chain")
    require([chain["index"] for chain in chains] == list(range(count)), f"chains are not 0 to {count - 1}")

    # Strobed outputs are the primary outputs, then every scan_out in chain order
    scan_in = [f"scan_in[{index}]" for index in range(count)]
    scan_out = [f"scan_out[{index}]" for index in range(count)]
    require(data["outputs"][-count:] == scan_out, "strobed outputs do not end with scan_out[0] and on in order")
    primary = data["outputs"][:-count]
    fixed = set(CLOCKS + RESETS + ("test_mode", "scan_en")) | set(scan_in) | set(scan_out)
    require(data["inputs"] and primary, "no primary input or output")
    for name in data["inputs"] + primary:
        require(name not in fixed, f"{name} is driven or strobed by the protocol, not by a pattern")
    require(len(set(data["inputs"] + primary)) == len(data["inputs"]) + len(primary), "a port is listed twice")
    data["primary_outputs"] = primary
    seen = set()
    for chain in chains:
        where = f"chain {chain['index']}"
        require(chain["scan_in"] == f"scan_in[{chain['index']}]", f"{where} starts at {chain['scan_in']}")
        require(chain["scan_out"] == f"scan_out[{chain['index']}]", f"{where} ends at {chain['scan_out']}")
        require(chain["clock"] in CLOCKS, f"{where} is on {chain['clock']}")
        require(chain["flops"], f"{where} holds no flop")
        require(len(chain["inverted"]) == len(chain["flops"]), f"{where} has {len(chain['inverted'])} inversions")
        require(set(chain["inverted"]) <= {0, 1} and chain["out_inverted"] in (0, 1), f"{where} inversion not 0 or 1")
        for flop in chain["flops"]:
            require(flop not in seen, f"{flop} is on two chains")
            seen.add(flop)

    lengths = [len(chain["flops"]) for chain in chains]
    require(data["chain_test_cycles"] == 2 * max(lengths) + 4,
            f"chain test of {data['chain_test_cycles']} cycles, the protocol's is {2 * max(lengths) + 4}")
    for number, pattern in enumerate(data["patterns"], start=1):
        where = f"pattern {pattern.get('index')}"
        require(pattern.get("index") == number, f"{where} is in place {number}")
        require(pattern["event"] in EVENTS, f"{where} event {pattern['event']}")
        check_bits(pattern["inputs"], "01", len(data["inputs"]), f"{where} inputs")
        check_bits(pattern["outputs"], "01X", len(data["outputs"]), f"{where} outputs")
        if pattern["event"] in RESETS:
            require(set(pattern["outputs"]) <= {"X"}, f"{where} measures outputs in a reset pattern")
        require(len(pattern["load"]) == count and len(pattern["unload"]) == count, f"{where} chain count")
        for index in range(count):
            check_bits(pattern["load"][index], "01", lengths[index], f"{where} load of chain {index}")
            check_bits(pattern["unload"][index], "01X", lengths[index], f"{where} unload of chain {index}")
    require(data["patterns"], "no capture pattern")
    data["chains"] = chains
    return data


# ==================================================================
# Shift data
# ==================================================================

def parities(chain):
    """Inversion from scan_in to each flop, from each flop to scan_out,
    and from scan_in to scan_out."""
    to_flop = []
    parity = 0
    for bit in chain["inverted"]:
        parity ^= bit
        to_flop.append(parity)
    total = parity ^ chain["out_inverted"]
    to_out = [total ^ value for value in to_flop]
    return to_flop, to_out, total


def scan_in_data(chain, load, shifts):
    """Values at scan_in, first applied first, that leave flop i holding
    load[i] after the given number of shifts. A shorter chain takes 0s
    first, which it passes out before its own data."""
    to_flop, _, _ = parities(chain)
    length = len(chain["flops"])
    data = ["0"] * (shifts - length)
    for position in range(length - 1, -1, -1):
        data.append(str(int(load[position]) ^ to_flop[position]))
    return "".join(data)


def scan_out_data(chain, unload, shifts):
    """Expected values at scan_out, first strobed first, before each
    shift edge. The last flop appears first."""
    _, to_out, _ = parities(chain)
    length = len(chain["flops"])
    data = []
    for position in range(length - 1, -1, -1):
        value = unload[position]
        data.append("X" if value == "X" else EXPECT[str(int(value) ^ to_out[position])])
    return "".join(data) + "X" * (shifts - length)


def chain_test_data(chain, shifts):
    _, _, total = parities(chain)
    length = len(chain["flops"])
    applied = "".join(CHAIN_TEST_WORD[cycle % len(CHAIN_TEST_WORD)] for cycle in range(shifts))
    expected = "X" * length + "".join(EXPECT[str(int(bit) ^ total)] for bit in applied[:shifts - length])
    return applied, expected


# ==================================================================
# STIL text
# ==================================================================

def header(data, source, design):
    return [
        "STIL 1.0;",
        "",
        "Header {",
        f'  Title "{design} stuck-at scan patterns";',
        f"  Source {quoted(data['netlist'])};",
        "  History {",
        f"    Ann {{* Generated by scripts/stil_write.py from {source}; not edited by hand. *}}",
        f"    Ann {{* netlist sha256 {data['netlist_sha256']} *}}",
        f"    Ann {{* {len(data['patterns'])} capture patterns after the chain test *}}",
        "  }",
        "}",
        "",
    ]


def signals(data):
    count = len(data["chains"])
    lines = ["Signals {"]
    for name in CLOCKS + RESETS + ("test_mode", "scan_en"):
        lines.append(f"  {quoted(name)} In;")
    for index in range(count):
        lines.append(f'  "scan_in[{index}]" In {{ ScanIn; }}')
    for name in data["inputs"]:
        lines.append(f"  {quoted(name)} In;")
    for index in range(count):
        lines.append(f'  "scan_out[{index}]" Out {{ ScanOut; }}')
    for name in data["primary_outputs"]:
        lines.append(f"  {quoted(name)} Out;")
    lines += ["}", ""]

    scan_in = [f"scan_in[{index}]" for index in range(count)]
    scan_out = [f"scan_out[{index}]" for index in range(count)]
    lines += ["SignalGroups {",
              f"  \"_clk\" = '{group(CLOCKS)}';",
              f"  \"_ctl\" = '{group(RESETS + ('test_mode', 'scan_en'))}';",
              f"  \"_si\" = '{group(scan_in)}';",
              f"  \"_so\" = '{group(scan_out)}';",
              f"  \"_pi\" = '{group(data['inputs'])}';",
              f"  \"_po\" = '{group(data['primary_outputs'])}';",
              "}", ""]
    return lines


def timing():
    return [
        "Timing {",
        '  WaveformTable "tester_cycle" {',
        f"    Period '{PERIOD}ns';",
        "    Waveforms {",
        f"      \"_clk\" {{ 01 {{ '{INPUT_EDGE}ns' D/U; }} }}",
        f"      \"_clk\" {{ P {{ '{INPUT_EDGE}ns' D; '{CLOCK_RISE}ns' U; '{CLOCK_FALL}ns' D; }} }}",
        f"      \"_ctl\" + \"_si\" + \"_pi\" {{ 01 {{ '{INPUT_EDGE}ns' D/U; }} }}",
        f"      \"_so\" + \"_po\" {{ LHX {{ '{INPUT_EDGE}ns' X; '{STROBE}ns' L/H/X; }} }}",
        "    }",
        "  }",
        "}",
        "",
    ]


def scan_structures(data):
    lines = ["ScanStructures {"]
    for chain in data["chains"]:
        _, _, total = parities(chain)
        lines += [f'  ScanChain "chain_{chain["index"]}" {{',
                  f"    ScanLength {len(chain['flops'])};",
                  "    ScanCells"]
        for flop, inverted in zip(chain["flops"], chain["inverted"]):
            lines.append(f"      {'! ' if inverted else ''}{quoted(flop)}")
        lines[-1] += ";"
        lines += [f"    ScanIn {quoted(chain['scan_in'])};",
                  f"    ScanOut {quoted(chain['scan_out'])};",
                  f"    ScanMasterClock {quoted(chain['clock'])};",
                  f"    ScanInversion {total};",
                  "  }"]
    lines += ["}", ""]
    return lines


def procedures(data):
    count = len(data["chains"])
    inputs = len(data["inputs"])
    outputs = len(data["primary_outputs"])
    hold_inputs = f'"_pi" = \\r{inputs} 0;'
    mask_outputs = f'"_po" = \\r{outputs} X;'
    pass_inputs = f'"_pi" = \\r{inputs} #;'
    lines = ["Procedures {",
             '  "load_unload" {',
             '    W "tester_cycle";',
             f'    C {{ "_clk" = 00; "_ctl" = 1111; {hold_inputs} {mask_outputs} }}',
             f'    Shift {{ V {{ "_si" = \\r{count} #; "_so" = \\r{count} #; "_clk" = PP; }} }}',
             "  }"]

    # One capture pulse of one clock, every output strobed before its edge
    for clock in CLOCKS:
        pulses = "".join("P" if name == clock else "0" for name in CLOCKS)
        lines += [f'  "capture_{clock}" {{',
                  '    W "tester_cycle";',
                  f'    C {{ "_ctl" = 1110; "_si" = \\r{count} 0; }}',
                  f'    V {{ {pass_inputs} "_po" = \\r{outputs} #; "_so" = \\r{count} #; "_clk" = {pulses}; }}',
                  "  }"]

    # The reset is held low for two cycles and high for one, with both
    # clocks stopped and no output strobed
    for reset in RESETS:
        lines += [f'  "pulse_{reset}" {{',
                  '    W "tester_cycle";',
                  f'    C {{ "_ctl" = 1110; "_clk" = 00; "_si" = \\r{count} 0; "_so" = \\r{count} X; {mask_outputs} }}',
                  f"    V {{ {pass_inputs} {quoted(reset)} = 0; }}",
                  f"    V {{ {quoted(reset)} = 0; }}",
                  f"    V {{ {quoted(reset)} = 1; }}",
                  "  }"]
    lines += ["}", ""]
    return lines


def macro_definitions(data):
    count = len(data["chains"])
    inputs = len(data["inputs"])
    outputs = len(data["primary_outputs"])
    return ["MacroDefs {",
            '  "test_setup" {',
            '    W "tester_cycle";',
            "    V {",
            '      "_clk" = 00;',
            '      "_ctl" = 1110;',
            f'      "_si" = \\r{count} 0;',
            f'      "_so" = \\r{count} X;',
            f'      "_pi" = \\r{inputs} 0;',
            f'      "_po" = \\r{outputs} X;',
            "    }",
            "  }",
            "}",
            ""]


def load_unload_call(data, label, scan_in, scan_out):
    lines = [f'  "{label}": Call "load_unload" {{']
    for chain in data["chains"]:
        lines.append(f"    {quoted(chain['scan_in'])} = {scan_in[chain['index']]};")
    for chain in data["chains"]:
        lines.append(f"    {quoted(chain['scan_out'])} = {scan_out[chain['index']]};")
    lines.append("  }")
    return lines


def capture_call(data, pattern):
    event = pattern["event"]
    procedure = f"capture_{event}" if event in CLOCKS else f"pulse_{event}"
    arguments = [f'"_pi" = {pattern["inputs"]};']
    if event in CLOCKS:
        count = len(data["chains"])
        strobes = "".join(EXPECT[bit] for bit in pattern["outputs"])
        arguments += [f'"_po" = {strobes[:-count]};', f'"_so" = {strobes[-count:]};']
    return [f'  Call "{procedure}" {{ {" ".join(arguments)} }}']


def pattern_block(data):
    shifts = max(len(chain["flops"]) for chain in data["chains"])
    lines = ['PatternBurst "scan_burst" {',
             '  PatList { "scan_patterns"; }',
             "}",
             "",
             "PatternExec {",
             '  PatternBurst "scan_burst";',
             "}",
             "",
             'Pattern "scan_patterns" {',
             '  W "tester_cycle";',
             '  Macro "test_setup";']

    # Chain test
    test_in = {}
    test_out = {}
    for chain in data["chains"]:
        test_in[chain["index"]], test_out[chain["index"]] = chain_test_data(chain, data["chain_test_cycles"])
    lines += ["  Ann {* chain test *}"]
    lines += load_unload_call(data, "chain_test", test_in, test_out)

    # Each load unloads the pattern before it
    previous = None
    for pattern in data["patterns"]:
        scan_in = {chain["index"]: scan_in_data(chain, pattern["load"][chain["index"]], shifts)
                   for chain in data["chains"]}
        scan_out = {chain["index"]: (scan_out_data(chain, previous["unload"][chain["index"]], shifts)
                                     if previous else "X" * shifts)
                    for chain in data["chains"]}
        lines += [f"  Ann {{* pattern {pattern['index']} {pattern['event']} *}}"]
        lines += load_unload_call(data, f"pattern_{pattern['index']}", scan_in, scan_out)
        lines += capture_call(data, pattern)
        previous = pattern

    scan_in = {chain["index"]: "0" * shifts for chain in data["chains"]}
    scan_out = {chain["index"]: scan_out_data(chain, previous["unload"][chain["index"]], shifts)
                for chain in data["chains"]}
    lines += load_unload_call(data, "final_unload", scan_in, scan_out)
    lines += ["}", ""]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patterns", help="pattern set file")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--design", default="sorata_fft", help="top module named in the title")
    arguments = parser.parse_args()

    try:
        data = read_patterns(arguments.patterns)
    except (PatternError, KeyError, TypeError, ValueError) as error:
        print(f"FAIL {arguments.patterns}: {error}")
        sys.exit(1)

    text = (header(data, Path(arguments.patterns).name, arguments.design) + signals(data) + timing() + scan_structures(data)
            + procedures(data) + macro_definitions(data) + pattern_block(data))
    Path(arguments.output).write_text("\n".join(text))
    flops = sum(len(chain["flops"]) for chain in data["chains"])
    print(f"{arguments.output}: {len(data['patterns'])} patterns and a chain test of {data['chain_test_cycles']} "
          f"cycles, {len(data['chains'])} chains, {flops} flops")


if __name__ == "__main__":
    main()
