#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SETTINGS = ["core_chains", "ring_chain", "core_clock_port", "ring_clock_port", "scan_in_port", "scan_out_port",
            "scan_enable_port", "design_name"]
KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v"]
THRESHOLD_SUFFIXES = ["L", "SL"]
MACRO_MODELS = [ROOT / "rtl/models/fakeregfile_64x64.sv", ROOT / "rtl/models/fakeram7_128x64.sv"]
EXTRA_CYCLES = 64
HALF_PERIOD_NS = 5


def read_settings():
    output = subprocess.run(["tclsh", str(ROOT / "flow/lib/print_setting.tcl"), *SETTINGS],
                            capture_output=True, text=True, check=True, cwd=ROOT).stdout
    return {name: value for name, _, value in (line.partition("\t") for line in output.splitlines())}


def read_chains(path):
    lengths = {}
    for line in open(path):
        match = re.match(r"chain\s+(\d+):\s+(\d+) flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    return lengths


# Ports of the top module as {name: (direction, width)}
def read_ports(netlist, top):
    ports = {}
    inside = False
    for line in open(netlist):
        words = line.split()
        if words[:2] == ["module", top] or (words and words[0] == "module" and words[1].startswith(top + "(")):
            inside = True
        elif inside and words and words[0] == "endmodule":
            break
        elif inside and words and words[0] in ("input", "output", "inout"):
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;", line)
            if not match:
                raise ValueError(f"unreadable port: {line.strip()}")
            direction, high, low, name = match.groups()
            width = abs(int(high) - int(low)) + 1 if high is not None else 1
            ports[name] = (direction, width)
    if not ports:
        raise ValueError(f"no module {top} in {netlist}")
    return ports


def masters(netlist):
    found = set()
    for line in open(netlist):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(?:\\\S+|\w+)\s*\(", line)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            found.add(match.group(1))
    return found


# The kit models only its RVT cells, whose function the other flavours share.
def write_kit_models(kit_dir, out_dir):
    defined = set()
    paths = []
    for name in KIT_MODELS:
        text = (kit_dir / name).read_text()
        for suffix in THRESHOLD_SUFFIXES:
            copy = text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}")
            path = out_dir / name.replace("RVT", f"{suffix}VT")
            path.write_text(copy)
            paths.append(path)
            defined |= set(re.findall(r"^\s*module\s+(\w+)", copy, re.M))
    return paths, defined


def write_bench(path, settings, ports, lengths):
    top = settings["design_name"]
    chains = len(lengths)
    ring = int(settings["ring_chain"])
    scan_in, scan_out = settings["scan_in_port"], settings["scan_out_port"]
    core_clock, ring_clock = settings["core_clock_port"], settings["ring_clock_port"]
    enable = settings["scan_enable_port"]
    cycles = max(lengths.values()) + EXTRA_CYCLES
    declarations = []
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        kind = "logic" if direction == "input" else "wire"
        declarations.append(f"  {kind} {vector}{name};")
        connections.append(f"    .{name}({name})")
    others = [name for name, (direction, _) in sorted(ports.items())
              if direction == "input" and name not in (core_clock, ring_clock, enable, scan_in)]
    quiet = "\n".join(f"    {name} = '0;" for name in others)
    length_list = ", ".join(str(lengths[index]) for index in range(chains))
    path.write_text(f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {chains};
  localparam int RING_CHAIN = {ring};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{length_list}}};

{chr(10).join(declarations)}

  {top} dut (
{("," + chr(10)).join(connections)}
  );

  bit sent [CHAINS][CYCLES];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int unknown [CHAINS];
  logic [31:0] state = 32'h1d872b41;

  function automatic bit next_bit();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[0];
  endfunction

  // SHIFT
  // Only the phase's clock runs. A chain sees its own input LENGTH edges later, inverted once for each flop,
  // because the scan flops drive the chain from QN.
  task automatic shift(input bit ring_phase);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ((chain == RING_CHAIN) == ring_phase) begin
          sent[chain][cycle] = next_bit();
          {scan_in}[chain] = sent[chain][cycle];
        end
      end
      #{HALF_PERIOD_NS};
      if (ring_phase) {ring_clock} = 1'b1; else {core_clock} = 1'b1;
      #{HALF_PERIOD_NS};
      if (ring_phase) {ring_clock} = 1'b0; else {core_clock} = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ((chain == RING_CHAIN) == ring_phase && cycle >= LENGTH[chain] - 1) begin
          checked[chain]++;
          if ({scan_out}[chain] !== (sent[chain][cycle - LENGTH[chain] + 1] ^ LENGTH[chain][0])) begin
            if (mismatches[chain] == 0) first_mismatch[chain] = cycle;
            mismatches[chain]++;
            if ($isunknown({scan_out}[chain])) unknown[chain]++;
          end
        end
      end
    end
  endtask

  initial begin
{quiet}
    {core_clock} = 1'b0;
    {ring_clock} = 1'b0;
    {enable} = 1'b1;
    {scan_in} = '0;
    shift(1'b0);
    shift(1'b1);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d clock %s length %0d checked %0d mismatches %0d unknown %0d first %0d", chain,
               chain == RING_CHAIN ? "{ring_clock}" : "{core_clock}", LENGTH[chain], checked[chain],
               mismatches[chain], unknown[chain], mismatches[chain] ? first_mismatch[chain] : -1);
    end
    $display("shift simulation done");
    $finish;
  end
endmodule
""")


def prepare(args):
    settings = read_settings()
    lengths = read_chains(args.chains)
    expected = int(settings["core_chains"]) + 1
    if sorted(lengths) != list(range(expected)):
        print(f"FAIL {args.chains} lists chains {sorted(lengths)}, expected 0 to {expected - 1}")
        return 1
    ports = read_ports(args.netlist, settings["design_name"])
    for name in (settings["scan_in_port"], settings["scan_out_port"]):
        if ports.get(name, ("", 0))[1] != expected:
            print(f"FAIL port {name} of the netlist is not {expected} bits wide")
            return 1

    out_dir = args.out
    out_dir.mkdir(parents=True, exist_ok=True)
    model_paths, defined = write_kit_models(args.kit_models, out_dir)
    for path in MACRO_MODELS:
        defined |= set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    missing = sorted(masters(args.netlist) - defined)
    if missing:
        print(f"FAIL {len(missing)} cells of the netlist have no model, such as {missing[0]}")
        return 1

    bench = out_dir / "scan_shift_tb.sv"
    write_bench(bench, settings, ports, lengths)
    sources = [os.path.abspath(path) for path in (*model_paths, *MACRO_MODELS, args.netlist, bench)]
    (out_dir / "sources.f").write_text("".join(f"{path}\n" for path in sources))
    print(f"{len(lengths)} chains of {min(lengths.values())} to {max(lengths.values())} flops, "
          f"bench {bench}")
    return 0


def judge(args):
    settings = read_settings()
    lengths = read_chains(args.chains)
    results = {}
    finished = False
    for line in open(args.log):
        match = re.match(r"chain (\d+) clock (\S+) length (\d+) checked (\d+) mismatches (\d+) unknown (\d+) "
                         r"first (-?\d+)", line)
        if match:
            results[int(match.group(1))] = match.groups()[1:]
        finished |= line.startswith("shift simulation done")
    failed = not finished
    print(f"{'chain':>5} {'clock':<9} {'flops':>6} {'checked':>8} {'mismatches':>11} {'unknown':>8} {'first':>6}  result")
    for chain in sorted(lengths):
        if chain not in results:
            print(f"{chain:>5} {'-':<9} {lengths[chain]:>6} {'-':>8} {'-':>11} {'-':>8} {'-':>6}  FAIL (no result)")
            failed = True
            continue
        clock, length, checked, mismatches, unknown, first = results[chain]
        expected_clock = settings["ring_clock_port"] if chain == int(settings["ring_chain"]) \
            else settings["core_clock_port"]
        passed = int(checked) > 0 and int(mismatches) == 0 and clock == expected_clock
        failed |= not passed
        print(f"{chain:>5} {clock:<9} {length:>6} {checked:>8} {mismatches:>11} {unknown:>8} "
              f"{first if first != '-1' else '-':>6}"
              f"  {'pass' if passed else 'FAIL'}")
    if not finished:
        print(f"FAIL {args.log} does not show the end of the simulation")
    print("scan shift", "failed" if failed else "passed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare", help="write the testbench and the cell models")
    setup.add_argument("--netlist", type=Path, required=True)
    setup.add_argument("--chains", type=Path, required=True, help="log of the stitch stage")
    setup.add_argument("--kit-models", type=Path, required=True)
    setup.add_argument("--out", type=Path, required=True)
    result = commands.add_parser("judge", help="read the simulation log")
    result.add_argument("--chains", type=Path, required=True)
    result.add_argument("--log", type=Path, required=True)
    args = parser.parse_args()
    try:
        return prepare(args) if args.command == "prepare" else judge(args)
    except (OSError, ValueError, subprocess.CalledProcessError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
