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
BENCH_SOURCES = [ROOT / "rtl/pag_pkg.sv", ROOT / "model/pag_model.sv"]
READ_OUTPUTS = {"fakeregfile_64x64": "rdata_out", "fakeram7_128x64": "rd_out"}
BENCH_TOP = "pag_tb"
BENCH_DUT = "dut"
BENCH_READS_FLAG = "scan_reads_unknown"
EXTRA_CYCLES = 64
QUIET = "'0"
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


def write_bench(path, settings, ports, lengths, holds):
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
    quiet = "\n".join(f"    {name} = {holds[name] if name in holds else QUIET};" for name in others)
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


# Input ports held through the shift, as {name: "1'b0" or "1'b1"}
def read_holds(holds, ports):
    values = {}
    for hold in holds:
        name, _, value = hold.partition("=")
        if value not in ("0", "1"):
            raise ValueError(f"hold {hold} is not PORT=0 or PORT=1")
        if ports.get(name) != ("input", 1):
            raise ValueError(f"the netlist has no one-bit input {name} to hold")
        values[name] = f"1'b{value}"
    return values


# The chains, the scan ports and a model for every cell of the netlist, or a ValueError naming what is wrong.
def write_models(args):
    settings = read_settings()
    lengths = read_chains(args.chains)
    expected = int(settings["core_chains"]) + 1
    if sorted(lengths) != list(range(expected)):
        raise ValueError(f"{args.chains} lists chains {sorted(lengths)}, expected 0 to {expected - 1}")
    ports = read_ports(args.netlist, settings["design_name"])
    for name in (settings["scan_in_port"], settings["scan_out_port"]):
        if ports.get(name, ("", 0))[1] != expected:
            raise ValueError(f"port {name} of the netlist is not {expected} bits wide")

    args.out.mkdir(parents=True, exist_ok=True)
    model_paths, defined = write_kit_models(args.kit_models, args.out)
    for path in MACRO_MODELS:
        defined |= set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    missing = sorted(masters(args.netlist) - defined)
    if missing:
        raise ValueError(f"{len(missing)} cells of the netlist have no model, such as {missing[0]}")
    return settings, lengths, ports, model_paths


def prepare(args):
    settings, lengths, ports, model_paths = write_models(args)
    holds = read_holds(args.hold, ports)
    out_dir = args.out
    bench = out_dir / "scan_shift_tb.sv"
    write_bench(bench, settings, ports, lengths, holds)
    sources = [os.path.abspath(path) for path in (*model_paths, *MACRO_MODELS, args.netlist, bench)]
    (out_dir / "sources.f").write_text("".join(f"{path}\n" for path in sources))
    print(f"{len(lengths)} chains of {min(lengths.values())} to {max(lengths.values())} flops, "
          f"bench {bench}{''.join(f', {hold} held' for hold in args.hold)}")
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


# SCAN TEST AND TRAFFIC
UNKNOWN_REGISTERS_SHOWN = 12


# Flops of each chain from its scan output back, through buffers and inverters, as far as the chain is connected.
def chain_flops(netlist, top, scan_out, chains):
    cell = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
    text = netlist.read_text()
    body = text[text.index(");", text.index(f"module {top}")) + 2:]
    drivers = {}
    for master, name, pins in cell.findall(body):
        connections = dict(pin.findall(pins))
        output = "QN" if master.startswith("SDF") else "Y" if master.startswith(("BUF", "HB", "INV")) else None
        if output in connections:
            drivers[connections[output]] = (master, name.lstrip("\\"), connections)
    flops = {}
    for chain in chains:
        flops[chain] = []
        net = f"{scan_out}[{chain}]"
        while net in drivers:
            master, name, connections = drivers[net]
            if master.startswith("SDF"):
                flops[chain].append(name)
                net = connections["SI"]
            else:
                net = connections["A"]
    return flops


# Unknown captured bits by register. The bench gives each bit's place from the chain's scan input.
def name_unknown(args, settings, lengths, unknown_bits):
    flops = chain_flops(args.netlist, settings["design_name"], settings["scan_out_port"],
                        sorted({chain for _, chain, _ in unknown_bits}))
    for chain, order in flops.items():
        if len(order) != lengths[chain]:
            print(f"FAIL chain {chain} traces back to {len(order)} of its {lengths[chain]} flops in {args.netlist}")
    registers = {}
    for pattern, chain, position in unknown_bits:
        from_output = lengths[chain] - 1 - position
        if 0 <= from_output < len(flops[chain]):
            name = flops[chain][from_output]
            register = re.sub(r"\[\d+\]$", "", re.sub(r"\$_\w+$", "", name))
        else:
            name = f"{chain}:{position}"
            register = f"flops of chain {chain} not reached from its scan output"
        entry = registers.setdefault(register, (set(), set(), set()))
        entry[0].add(name)
        entry[1].add(chain)
        entry[2].add(pattern)
    ranked = sorted(registers.items(), key=lambda item: -len(item[1][0]))
    for register, (names, chains, patterns) in ranked[:UNKNOWN_REGISTERS_SHOWN]:
        print(f"FAIL unknown after capture: {register}, {len(names)} flops on chains "
              f"{', '.join(map(str, sorted(chains)))}, in patterns {', '.join(map(str, sorted(patterns)))}")
    if len(ranked) > UNKNOWN_REGISTERS_SHOWN:
        print(f"FAIL and unknown bits in {len(ranked) - UNKNOWN_REGISTERS_SHOWN} more registers")


# Macro instances of the netlist as [(master, name)], escaped names with their backslash.
def macro_instances(netlist):
    instance = re.compile(rf"^\s*({'|'.join(READ_OUTPUTS)})\s+(\\\S+|\w+)\s*\(", re.M)
    return instance.findall(netlist.read_text())


# UNKNOWN READS
# Bound into the bench, this forces every macro's read outputs unknown while the bench's flag is set. A released
# output keeps the unknown value until the macro's next read.
def write_unknown_reads(path, instances):
    flag = f"{BENCH_TOP}.{BENCH_READS_FLAG}"
    outputs = []
    for master, name in instances:
        # An escaped name ends at white space.
        end = " " if name.startswith("\\") else ""
        outputs.append(f"{BENCH_TOP}.{BENCH_DUT}.{name}{end}.{READ_OUTPUTS[master]}")
    path.write_text(f"""module scan_unknown_reads;
  int captures = 0;

  always @({flag}) begin
    if ({flag}) begin
      captures++;
      $display("SCAN macro read outputs unknown in capture %0d: %0d instances from %0.1f ns", captures,
               {len(outputs)}, $realtime);
{chr(10).join(f"      force {output} = 'x;" for output in outputs)}
    end else begin
      $display("SCAN macro read outputs released at %0.1f ns", $realtime);
{chr(10).join(f"      release {output};" for output in outputs)}
    end
  end
endmodule

bind {BENCH_TOP} scan_unknown_reads unknown_reads ();
""")


# The bench's after_scan test reads the chain lengths as plusargs.
def prepare_traffic(args):
    _, lengths, _, model_paths = write_models(args)
    if not args.bench.is_file():
        raise ValueError(f"no bench {args.bench}")
    extra = []
    if args.unknown_reads:
        instances = macro_instances(args.netlist)
        if not instances:
            raise ValueError(f"no macro instance of {', '.join(READ_OUTPUTS)} in {args.netlist}")
        if BENCH_READS_FLAG not in args.bench.read_text():
            raise ValueError(f"the bench {args.bench} has no flag {BENCH_READS_FLAG}")
        extra.append(args.out / "unknown_reads.sv")
        write_unknown_reads(extra[0], instances)
    sources = [os.path.abspath(path) for path in (*model_paths, *MACRO_MODELS, args.netlist, *BENCH_SOURCES,
                                                   args.bench, *extra)]
    (args.out / "sources.f").write_text("".join(f"{path}\n" for path in sources))
    (args.out / "chains.f").write_text("".join(f"+scan_length_{chain}={length}\n"
                                               for chain, length in sorted(lengths.items())))
    print(f"{len(lengths)} chains of {min(lengths.values())} to {max(lengths.values())} flops, "
          f"bench {args.bench} on {args.netlist}"
          f"{f', read outputs of {len(instances)} macros unknown in capture' if args.unknown_reads else ''}")
    return 0


def judge_traffic(args):
    settings = read_settings()
    lengths = read_chains(args.chains)
    status = args.status.read_text().strip()
    results = {}
    patterns = edges = macro_edges = packets = order = None
    verdicts = []
    traffic_errors = []
    unknown_bits = []
    unknown_reads = []
    released = 0
    for line in open(args.log, errors="replace"):
        match = re.match(r"SCAN chain (\d+) clock (\S+) length (\d+) compared (\d+) captured (\d+) mismatches (\d+) "
                         r"unknown (\d+)", line)
        if match:
            results[int(match.group(1))] = [match.group(2), *map(int, match.groups()[2:])]
        match = re.match(r"SCAN unknown pattern (\d+) chain (\d+) flop (\d+)", line)
        if match:
            unknown_bits.append(tuple(map(int, match.groups())))
        match = re.match(r"SCAN macro read outputs unknown in capture (\d+): (\d+) instances", line)
        if match:
            unknown_reads.append(tuple(map(int, match.groups())))
        released += line.startswith("SCAN macro read outputs released")
        match = re.match(r"SCAN (\d+) patterns of (\d+) shift edges", line)
        if match:
            patterns, edges = map(int, match.groups())
        match = re.match(r"SCAN macro clock edges in the test: (\d+) at register file pins, (\d+) at the peer table",
                         line)
        if match:
            macro_edges = match.groups()
        match = re.match(r"NOTE scan_mode falls (\w+) the resets' release", line)
        if match:
            order = match.group(1)
        match = re.match(r"NOTE (\d+) packets", line)
        if match:
            packets = int(match.group(1))
        if line.startswith("BENCH ERROR") and ": scan test: " not in line:
            traffic_errors.append(line.strip())
        if line.startswith(("BENCH PASS", "BENCH FAIL")):
            verdicts.append(line.strip())

    # RUN
    run_failed = False
    if status != "0":
        print(f"FAIL the simulation ended with code {status}{' (time limit)' if status == '124' else ''}")
        run_failed = True
    if not verdicts:
        print(f"FAIL {args.log} holds no verdict of the bench")
        run_failed = True
    if args.order and order is None:
        print(f"FAIL {args.log} does not show when scan_mode fell, expected {args.order} the resets' release")
        run_failed = True
    elif args.order and order != args.order:
        print(f"FAIL scan_mode fell {order} the resets' release, expected {args.order}")
        run_failed = True

    # UNLOAD
    if args.part == "unload":
        failed = run_failed or patterns is None or patterns < 1 or edges < max(lengths.values())
        print(f"{'chain':>5} {'clock':<9} {'flops':>6} {'compared':>9} {'captured':>9} {'mismatches':>11} "
              f"{'unknown':>8}  result")
        for chain in sorted(lengths):
            if chain not in results:
                print(f"{chain:>5} {'-':<9} {lengths[chain]:>6} {'-':>9} {'-':>9} {'-':>11} {'-':>8}  FAIL (no result)")
                failed = True
                continue
            clock, length, compared, captured, mismatches, unknown = results[chain]
            expected_clock = settings["ring_clock_port"] if chain == int(settings["ring_chain"]) \
                else settings["core_clock_port"]
            passed = (clock == expected_clock and length == lengths[chain] and compared > 0
                      and captured == (patterns or 0) * length and mismatches == 0 and unknown == 0)
            failed |= not passed
            print(f"{chain:>5} {clock:<9} {length:>6} {compared:>9} {captured:>9} {mismatches:>11} {unknown:>8}  "
                  f"{'pass' if passed else 'FAIL'}")
        if patterns is None:
            print(f"FAIL {args.log} does not show the scan patterns")
        else:
            print(f"{len(results)} chains, {patterns} patterns of {edges} shift edges: "
                  f"{edges * (patterns + 1) * len(results)} bits shifted in, "
                  f"{sum(result[3] for result in results.values())} captured bits unloaded, "
                  f"{sum(result[5] for result in results.values())} unknown, "
                  f"{sum(result[4] for result in results.values())} mismatches")
        if args.unknown_reads:
            instances = len(macro_instances(args.netlist))
            expected = [(capture, instances) for capture in range(1, (patterns or 0) + 1)]
            if instances and unknown_reads == expected and released == len(expected):
                print(f"read outputs of {instances} macros unknown in each of {len(unknown_reads)} captures")
            else:
                counts = ", ".join(sorted({str(count) for _, count in unknown_reads})) or "no"
                print(f"FAIL read outputs of {instances} macros expected unknown in {patterns} captures, the log shows "
                      f"{len(unknown_reads)} forced captures of {counts} instances and {released} releases")
                failed = True
        if unknown_bits:
            name_unknown(args, settings, lengths, unknown_bits)
        if macro_edges:
            print(f"macro clock edges in the scan test: {macro_edges[0]} at register file pins, {macro_edges[1]} at "
                  f"the peer table")
        print("scan unload", "failed" if failed else "passed")
        return 1 if failed else 0

    # TRAFFIC
    # Bench errors of the scan test itself belong to the unload's verdict, so a bench that failed on them alone
    # passes here.
    for error in traffic_errors[:3]:
        print(f"FAIL {error}")
    if len(traffic_errors) > 3:
        print(f"FAIL and {len(traffic_errors) - 3} more bench errors in {args.log}")
    if packets:
        print(f"{packets} packets checked against the reference model after the resets")
    elif packets is None:
        print(f"FAIL {args.log} holds no packet count, so the bench stopped before the end of the workload")
    else:
        print("FAIL no packet was checked after the scan test")
    failed = run_failed or bool(traffic_errors) or not packets
    print("traffic after the scan test", "failed" if failed else "passed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare", help="write the testbench and the cell models")
    setup.add_argument("--netlist", type=Path, required=True)
    setup.add_argument("--chains", type=Path, required=True, help="log of the stitch stage")
    setup.add_argument("--kit-models", type=Path, required=True)
    setup.add_argument("--out", type=Path, required=True)
    setup.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                       help="an input held at 0 or 1 through the shift instead of 0")
    result = commands.add_parser("judge", help="read the simulation log")
    result.add_argument("--chains", type=Path, required=True)
    result.add_argument("--log", type=Path, required=True)
    traffic = commands.add_parser("prepare-traffic", help="write the cell models and the file lists of the bench")
    traffic.add_argument("--netlist", type=Path, required=True)
    traffic.add_argument("--chains", type=Path, required=True, help="log of the stitch stage")
    traffic.add_argument("--kit-models", type=Path, required=True)
    traffic.add_argument("--out", type=Path, required=True)
    traffic.add_argument("--bench", type=Path, default=ROOT / "tb/pag_tb.sv")
    traffic.add_argument("--unknown-reads", action="store_true",
                         help=f"force each macro's read outputs unknown while the bench sets {BENCH_READS_FLAG}")
    verdict = commands.add_parser("judge-traffic", help="read the log of the bench's after_scan test")
    verdict.add_argument("--chains", type=Path, required=True)
    verdict.add_argument("--log", type=Path, required=True)
    verdict.add_argument("--netlist", type=Path, required=True, help="to name the flops of unknown bits")
    verdict.add_argument("--status", type=Path, required=True, help="file holding the simulator's exit code")
    verdict.add_argument("--part", choices=("unload", "traffic"), required=True,
                         help="the scan unload after each capture, or the traffic after the scan test")
    verdict.add_argument("--order", choices=("before", "after"),
                         help="when the bench must report scan_mode falling, against the resets' release")
    verdict.add_argument("--unknown-reads", action="store_true",
                         help="every capture must show each macro's read outputs forced unknown")
    args = parser.parse_args()
    steps = {"prepare": prepare, "judge": judge, "prepare-traffic": prepare_traffic, "judge-traffic": judge_traffic}
    try:
        return steps[args.command](args)
    except (OSError, ValueError, subprocess.CalledProcessError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
