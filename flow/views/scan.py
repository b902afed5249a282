import argparse
import json
import re
import sys


def quoted(names):
    return " + ".join(f'"{name}"' for name in names)


def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def write_def(path, chains, units):
    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN bme ;",
        f"UNITS DISTANCE MICRONS {units} ;",
        "",
        f"SCANCHAINS {len(chains)} ;",
    ]
    # Each chain has a partition of its own, so that a reordering tool keeps the
    # lengths of the STIL. The OpenROAD DEF reader also fails on a chain without one.
    for chain in chains:
        lines.append(f"  - chain_{chain['index']}")
        lines.append(f"    + PARTITION chain_{chain['index']}")
        lines.append(f"    + START PIN {chain['scan_in']}")
        lines.append("    + ORDERED")
        for flop, output in zip(chain["flops"], chain["outputs"]):
            lines.append(f"      {def_name(flop)} ( IN SI ) ( OUT {output} )")
        lines.append(f"    + STOP PIN {chain['scan_out']} ;")
    lines += ["END SCANCHAINS", "", "END DESIGN"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_stil(path, chains):
    inputs = [chain["scan_in"] for chain in chains]
    outputs = [chain["scan_out"] for chain in chains]
    width = len(chains)
    lines = [
        "STIL 1.0;",
        "",
        "Header {",
        '  Title "bme scan shift";',
        "}",
        "",
        "Signals {",
        '  "clk" In;',
        '  "rst_n" In;',
        '  "scan_en" In;',
    ]
    lines += [f'  "{name}" In {{ ScanIn; }}' for name in inputs]
    lines += [f'  "{name}" Out {{ ScanOut; }}' for name in outputs]
    lines += [
        "}",
        "",
        "SignalGroups {",
        f"""  "_pi" = '"clk" + "rst_n" + "scan_en" + {quoted(inputs)}';""",
        f"""  "_po" = '{quoted(outputs)}';""",
        f"""  "_si" = '{quoted(inputs)}' {{ ScanIn; }}""",
        f"""  "_so" = '{quoted(outputs)}' {{ ScanOut; }}""",
        "}",
        "",
        "ScanStructures {",
    ]
    for chain in chains:
        lines += [
            f'  ScanChain "chain_{chain["index"]}" {{',
            f"    ScanLength {len(chain['flops'])};",
            f'    ScanIn "{chain["scan_in"]}";',
            f'    ScanOut "{chain["scan_out"]}";',
            f"    ScanInversion {int(chain['inverting'])};",
            '    ScanMasterClock "clk";',
            "  }",
        ]
    lines.append("}")

    # Inputs change 3 ns after the rising edge of clk and outputs are strobed
    # 2 ns before it, which keeps the tester inside the 3.0 ns budgets of the
    # shift constraints.
    lines += [
        "",
        "Timing {",
        '  WaveformTable "shift" {',
        "    Period '10ns';",
        "    Waveforms {",
        "      \"clk\" { 0P { '0ns' D; '7ns' D/U; '9ns' D; } }",
        "      \"rst_n\" { 01 { '0ns' D/U; } }",
        "      \"scan_en\" { 01 { '0ns' D/U; } }",
        "      \"_si\" { 01 { '0ns' D/U; } }",
        "      \"_so\" { LHX { '0ns' X; '5ns' L/H/X; } }",
        "    }",
        "  }",
        "}",
    ]

    held = f'"clk" = 0; "rst_n" = 1; "scan_en" = 1; "_si" = {"0" * width}; "_so" = {"X" * width};'
    lines += [
        "",
        "Procedures {",
        '  "load_unload" {',
        '    W "shift";',
        f"    C {{ {held} }}",
        "    Shift {",
        f'      V {{ "_si" = {"#" * width}; "_so" = {"#" * width}; "clk" = P; }}',
        "    }",
        "  }",
        "}",
    ]

    # two pulses release the reset synchronizer, whose flops are not on a chain
    lines += [
        "",
        "MacroDefs {",
        '  "test_setup" {',
        '    W "shift";',
        f"    V {{ {held} }}",
        '    Loop 2 { V { "clk" = P; } }',
        "  }",
        "}",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains-file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--stil", required=True)
    options = parser.parse_args()

    with open(options.chains_file) as handle:
        traced = json.load(handle)
    problems = list(traced["problems"])
    problems += [f"chain {chain['index']} {chain['problem']}" for chain in traced["chains"] if chain["problem"]]
    if traced["uncovered"]:
        problems.append(f"{len(traced['uncovered'])} scan flops in no chain")
    if problems:
        sys.exit(f"scan description not written: {'; '.join(problems)}")

    with open(options.lef) as handle:
        units = re.search(r"DATABASE\s+MICRONS\s+(\d+)", handle.read())
    if not units:
        sys.exit(f"no database units in {options.lef}")

    chains = traced["chains"]
    write_def(options.def_path, chains, units.group(1))
    write_stil(options.stil, chains)
    lengths = [len(chain["flops"]) for chain in chains]
    inverting = sum(chain["inverting"] for chain in chains)
    print(f"scan: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all, "
          f"{inverting} inverting, lengths {' '.join(map(str, lengths))}")


if __name__ == "__main__":
    main()
