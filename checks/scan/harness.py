import argparse
import os
import re
import sys

from netlist import Design, NetlistError, hierarchical, read_cell_outputs, read_netlist

REPORT_LINE = re.compile(r"^(\d+)\s+(\S+)\s+(\d+)\s+(\S+) \.\. (\S+)$")
REPORT_HEADER = re.compile(r"^chain\s+clock\s+flops\s+first \.\. last$")
REPEATER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


def fail(message):
    print(f"scan harness: {message}", file=sys.stderr)
    sys.exit(2)


def read_chains(path):
    if not os.path.isfile(path):
        fail(f"no chain report {path}")
    chains = {}
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    if not lines or not REPORT_HEADER.match(lines[0]):
        fail(f"{path}: no header line")
    for line in lines[1:]:
        match = REPORT_LINE.match(line)
        if not match:
            fail(f"{path}: unparsed line: {line}")
        chain, clock, flops, first, last = match.groups()
        chains[int(chain)] = {
            "clock": clock,
            "length": int(flops),
            "first": first.replace("\\", ""),
            "last": last.replace("\\", ""),
        }
    if sorted(chains) != list(range(len(chains))) or not chains:
        fail(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    return chains


class Tracer:
    def __init__(self, design):
        self.design = design
        self.sources = {}

    def cell(self, module, instance):
        return self.design.modules[module].cells[instance]

    # port reached through repeaters, inverters and clock gates
    def source(self, module, path, net, through_gates):
        key = (module, path, net, through_gates)
        if key in self.sources:
            return self.sources[key]
        module, path, instance, pin = self.design.driver(module, path, net)
        if instance == "port":
            result = pin
        elif instance == "constant":
            result = f"tied to {pin.split()[1]}"
        elif instance is None:
            result = f"undriven net {pin}"
        else:
            cell = self.cell(module, instance)
            name = hierarchical(path, instance)
            if REPEATER.match(cell):
                result = self.source(module, path, self.design.net(module, instance, "A"), through_gates)
            elif INVERTER.match(cell):
                inner = self.source(module, path, self.design.net(module, instance, "A"), through_gates)
                result = inner[1:] if inner.startswith("~") else "~" + inner
            elif through_gates and cell.startswith("ICG") and pin == "GCLK":
                enable = self.source(module, path, self.design.net(module, instance, "SE"), False)
                if enable != "scan_en":
                    result = f"clock gate {name} with test enable from {enable}"
                else:
                    result = self.source(module, path, self.design.net(module, instance, "CLK"), True)
            else:
                result = f"{cell} {name}.{pin}"
        self.sources[key] = result
        return result

    def chain(self, port):
        design = self.design
        module, path, net = design.top, (), f"scan_out[{port}]"
        stages = []
        inverters = 0
        seen = set()
        while True:
            module, path, instance, pin = design.driver(module, path, net)
            if instance == "port":
                return stages[::-1], inverters, pin, None
            if instance == "constant":
                return stages[::-1], inverters, None, f"tied to {pin.split()[1]}"
            if instance is None:
                return stages[::-1], inverters, None, f"undriven net {pin}"
            key = (path, instance)
            if key in seen:
                return stages[::-1], inverters, None, f"loop at {hierarchical(path, instance)}"
            seen.add(key)
            cell = self.cell(module, instance)
            name = hierarchical(path, instance)
            if cell.startswith("SDFH") and pin == "QN":
                stages.append((module, path, instance))
                net = design.net(module, instance, "SI")
                if net is None:
                    return stages[::-1], inverters, None, f"SI of {name} open"
            elif REPEATER.match(cell):
                net = design.net(module, instance, "A")
            elif INVERTER.match(cell):
                inverters += 1
                net = design.net(module, instance, "A")
            else:
                return stages[::-1], inverters, None, f"passes through {cell} {name}.{pin}"


def check_trace(tracer, port, expected):
    stages, inverters, source, fault = tracer.chain(port)
    faults = []
    if fault:
        faults.append(f"from scan_out[{port}] back {len(stages)} flops, then {fault}")
    elif source != f"scan_in[{port}]":
        faults.append(f"starts at {source}, not scan_in[{port}]")
    if not fault and len(stages) != expected["length"]:
        faults.append(f"{len(stages)} flops in the netlist, {expected['length']} in the report")
    if stages and not fault:
        for (module, path, instance), end in ((stages[0], "first"), (stages[-1], "last")):
            relative = hierarchical(path[expected["depth"]:], instance)
            if relative != expected[end]:
                faults.append(f"{end} flop {relative}, report {expected[end]}")
    clocks = {}
    enables = {}
    for module, path, instance in stages:
        name = hierarchical(path, instance)
        clock = tracer.source(module, path, tracer.design.net(module, instance, "CLK"), True)
        clocks.setdefault(clock, name)
        enable = tracer.source(module, path, tracer.design.net(module, instance, "SE"), False)
        enables.setdefault(enable, name)
    for clock, name in clocks.items():
        if clock != expected["clock"]:
            faults.append(f"{name} clocked by {clock}, report {expected['clock']}")
    for enable, name in enables.items():
        if enable != "scan_en":
            faults.append(f"SE of {name} from {enable}")
    return stages, inverters, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--partition", nargs="*", default=[],
                        help="instance=report:first port, for partitions' chains at a top")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--resets", nargs="*", default=[])
    parser.add_argument("--window", type=int, default=128)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for path in arguments.netlist + [arguments.cells] + arguments.models:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    with open(arguments.cells) as handle:
        cell_files = [line.strip() for line in handle if line.strip()]
    for path in cell_files:
        if not os.path.isfile(path):
            fail(f"no cell model {path}")

    modules = {}
    try:
        for path in arguments.netlist:
            read_netlist(path, modules)
        if arguments.level not in modules:
            fail(f"no module {arguments.level} in {' '.join(arguments.netlist)}")
        design = Design(arguments.level, modules, read_cell_outputs(cell_files + arguments.models))
    except NetlistError as error:
        fail(str(error))
    top = modules[arguments.level]

    # expected chain at every scan port
    expected = {}
    for chain, entry in read_chains(arguments.chains).items():
        expected[chain] = dict(entry, owner=arguments.level, chain=chain, depth=0)
    for item in arguments.partition:
        match = re.match(r"^(\w+)=(\S+):(\d+)$", item)
        if not match:
            fail(f"unparsed partition argument {item}")
        instance, report, base = match.group(1), match.group(2), int(match.group(3))
        if instance not in top.cells:
            fail(f"no instance {instance} in {arguments.level}")
        for chain, entry in read_chains(report).items():
            if base + chain in expected:
                fail(f"scan port {base + chain} claimed twice")
            expected[base + chain] = dict(entry, owner=instance, chain=chain, depth=1)
    width = len(top.port_bits("scan_in"))
    if len(top.port_bits("scan_out")) != width or "scan_en" not in top.ports:
        fail(f"{arguments.level} has no matching scan_in, scan_out and scan_en ports")
    if sorted(expected) != list(range(width)):
        fail(f"chain reports cover ports {sorted(expected)}, scan_in has {width} bits")

    # netlist trace of every chain
    tracer = Tracer(design)
    chained = set()
    rows = []
    for port in range(width):
        entry = expected[port]
        stages, inverters, faults = check_trace(tracer, port, entry)
        chained.update((path, instance) for _, path, instance in stages)
        entry["inverted"] = (entry["length"] + inverters) % 2
        entry["inverters"] = inverters
        entry["faults"] = faults
        rows.append(entry)
    unchained = []
    for module, path in design.instances():
        for instance, cell in modules[module].cells.items():
            if cell.startswith("SDFH") and (path, instance) not in chained:
                unchained.append(hierarchical(path, instance))

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "expected.txt"), "w") as handle:
        handle.write(f"level {arguments.level}\n")
        handle.write(f"netlists {' '.join(arguments.netlist)}\n")
        handle.write(f"reports {' '.join([arguments.chains] + arguments.partition)}\n")
        for port, entry in enumerate(rows):
            trace = "; ".join(entry["faults"]) or "ok"
            handle.write(f"port {port}\t{entry['owner']}\t{entry['chain']}\t{entry['length']}\t"
                         f"{'inverted' if entry['inverted'] else 'true'}\t{entry['clock']}\t{trace}\n")
        handle.write(f"unchained {len(unchained)}\t{' '.join(unchained[:5])}\n")

    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        for path in cell_files + arguments.models + arguments.netlist:
            handle.write(os.path.abspath(path) + "\n")
        handle.write(os.path.abspath(os.path.join(arguments.out, "scan_shift.sv")) + "\n")

    with open(os.path.join(arguments.out, "scan_shift.sv"), "w") as handle:
        handle.write(harness(arguments, top, rows))


def harness(arguments, top, rows):
    width = len(rows)
    connections = []
    for port, direction in top.ports.items():
        if port in arguments.clocks:
            value = "clock"
        elif port in arguments.resets:
            value = "1'b1"
        elif port == "scan_en":
            value = "1'b1"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    lengths = ", ".join(str(entry["length"]) for entry in rows)
    inverted = ", ".join(str(entry["inverted"]) for entry in rows)
    return TEMPLATE.format(
        chains=width,
        window=arguments.window,
        longest=max(entry["length"] for entry in rows),
        lengths=lengths,
        inverted=inverted,
        level=arguments.level,
        connections=",\n".join(connections),
    )


TEMPLATE = """`timescale 1ns/10ps

// written by checks/scan/harness.py from the netlist and its chain reports
module scan_shift;

  localparam int CHAINS = {chains};
  localparam int WINDOW = {window};
  localparam int CYCLES = {longest} + WINDOW;
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{inverted}}};

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  bit stimulus [CHAINS][CYCLES];
  logic response [CHAINS][CYCLES];

  {level} dut (
{connections}
  );

  // shift clock, 100 MHz
  always #5 clock = ~clock;

  function automatic string follows(int chain);
    for (int delay = 1; delay < CYCLES - WINDOW / 2; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        bit match = 1'b1;
        for (int edge_index = delay - 1; edge_index < CYCLES && match; edge_index++) begin
          if (response[chain][edge_index] !== (stimulus[chain][edge_index - delay + 1] ^ flip[0])) begin
            match = 1'b0;
          end
        end
        if (match) begin
          return $sformatf("scan_out follows scan_in after %0d cycles, %s", delay, flip ? "inverted" : "true");
        end
      end
    end
    return "scan_out follows scan_in at no delay";
  endfunction

  initial begin
    bit [31:0] state [CHAINS];
    int failures;
    int unknown;
    int wrong;
    int first_unknown;
    int first_wrong;
    logic expected;
    string detail;

    failures = 0;

    // a different xorshift sequence on every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 ^ (chain * 32'h01000193 + 1);
    end

    // drive on the falling edge, sample after the rising edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        stimulus[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      @(posedge clock);
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain][cycle] = scan_out[chain];
      end
    end

    // the bit taken at edge k leaves the chain after edge k + LENGTH - 1
    for (int chain = 0; chain < CHAINS; chain++) begin
      unknown = 0;
      wrong = 0;
      first_unknown = -1;
      first_wrong = -1;
      for (int edge_index = LENGTH[chain] - 1; edge_index < CYCLES; edge_index++) begin
        expected = stimulus[chain][edge_index - LENGTH[chain] + 1] ^ INVERTED[chain];
        if ($isunknown(response[chain][edge_index])) begin
          unknown++;
          if (first_unknown < 0) first_unknown = edge_index + 1;
        end else if (response[chain][edge_index] !== expected) begin
          wrong++;
          if (first_wrong < 0) first_wrong = edge_index + 1;
        end
      end
      if (unknown == 0 && wrong == 0) begin
        $display("scan chain %0d: PASS, %0d bits compared", chain, CYCLES - LENGTH[chain] + 1);
      end else begin
        failures++;
        detail = $sformatf("%0d of %0d bits wrong", wrong, CYCLES - LENGTH[chain] + 1);
        if (wrong > 0) detail = {{detail, $sformatf(", the first after cycle %0d", first_wrong)}};
        if (unknown > 0) detail = {{detail, $sformatf(", %0d unknown, the first after cycle %0d", unknown, first_unknown)}};
        $error("scan chain %0d: FAIL, %s; %s", chain, detail, follows(chain));
      end
    end
    $display("scan shift done: %0d chains, %0d cycles, %0d failed", CHAINS, CYCLES, failures);
    $finish;
  end

endmodule
"""


if __name__ == "__main__":
    main()
