#!/usr/bin/env python3
"""Writes the scan shift testbench for a stitched netlist: scan_shift.py NETLIST CHAINS BENCH."""

import re
import sys

# The longest core_clk chain that the Rushlight-CTB specification allows (section Test)
CORE_CHAIN_LIMIT = 700

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
NET = r"(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*" + NET + r"?\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+" + NET + r"\s*=\s*" + NET + r"\s*;", re.M)


def fail(message):
    sys.exit(f"scan_shift.py: {message}")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, not one flat top")

    ports = {}
    for direction, high, low, name in PORT.findall(text):
        ports[name] = (direction, int(high) - int(low) + 1 if high else 0)

    aliases = {}
    for target, source in ASSIGN.findall(text):
        aliases[target.strip()] = source.strip()

    cells = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body) if net}
        cells[name] = (cell, pins)
    return modules[0], ports, aliases, cells


def main():
    if len(sys.argv) != 4:
        fail("usage: scan_shift.py NETLIST CHAINS BENCH")
    netlist, expected_chains, bench = sys.argv[1], int(sys.argv[2]), sys.argv[3]
    top, ports, aliases, cells = read_netlist(netlist)

    if ports.get("scan_in", ("", 0))[0] != "input" or ports.get("scan_out", ("", 0))[0] != "output":
        fail(f"{netlist} has no scan_in and scan_out buses")
    chains = ports["scan_in"][1]
    if ports["scan_out"][1] != chains or chains == 0:
        fail(f"scan_in has {chains} bits and scan_out {ports['scan_out'][1]}")

    # Drivers and loads of every net
    drivers = {}
    loads = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    scan_flops = [name for name, (cell, _) in cells.items() if cell.startswith("SDFH")]

    # Clock port behind a pin, through buffers, inverters and clock gates
    roots = {}

    def clock_root(net, depth=0):
        if net in roots:
            return roots[net]
        root = ""
        if net in ports and ports[net][0] == "input":
            root = net
        elif net in drivers and depth < 200:
            name, _ = drivers[net]
            cell, pins = cells[name]
            if re.match(r"(BUF|INV|CKINV|HB)", cell):
                root = clock_root(pins.get("A", ""), depth + 1)
            elif cell.startswith("ICG"):
                root = clock_root(pins.get("CLK", ""), depth + 1)
        roots[net] = root
        return root

    # Pins reached from a net through buffers and inverters, with the inverters passed on the way
    def next_loads(net):
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inversions = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in loads.get(current, []):
                cell, pins = cells[name]
                if re.match(r"(BUF|HB|INV|CKINV)", cell) and pin == "A" and "Y" in pins:
                    stack.append((pins["Y"], inversions + bool(re.match(r"(CK)?INV", cell))))
                else:
                    found.append((name, pin, inversions))
        return found

    # Each chain traced from its scan_in bit, for its clocks, its inverters outside the flops and a
    # second count of its length
    clocks = []
    traced = []
    inverters = []
    for chain in range(chains):
        tail_net = aliases.get(f"scan_out[{chain}]", f"scan_out[{chain}]")
        tail_gate = drivers.get(tail_net, ("", ""))[0]
        while tail_gate and re.match(r"(BUF|HB|INV|CKINV)", cells[tail_gate][0]):
            tail_gate = drivers.get(cells[tail_gate][1].get("A", ""), ("", ""))[0]
        net = f"scan_in[{chain}]"
        on_chain = []
        visited = set()
        reached = False
        inversions = 0
        while True:
            following = next_loads(net)
            flops = [(name, count) for name, pin, count in following
                     if pin == "SI" and cells[name][0].startswith("SDFH")]
            for name, _, count in following:
                if name == tail_gate:
                    reached = True
                    inversions += count
            if len(flops) != 1 or flops[0][0] in visited:
                break
            name, count = flops[0]
            visited.add(name)
            on_chain.append(name)
            inversions += count
            net = cells[name][1].get("QN", "")
        domains = sorted({clock_root(cells[name][1].get("CLK", "")) or "unknown" for name in on_chain})
        if not domains:
            label = "none"
        elif len(domains) == 1:
            label = domains[0]
        else:
            label = "mixed:" + ",".join(domains)
        clocks.append(label)
        traced.append(len(on_chain) if reached else -len(on_chain))
        inverters.append(inversions)

    # Bench: every clock pin on one 100 MHz shift clock, resets released, other inputs low
    clock_ports = {root for root in roots.values() if root} | {name for name in ports if "clk" in name}
    connections = []
    for name, (direction, _) in sorted(ports.items()):
        if direction != "input" or name == "scan_in":
            continue
        if name in clock_ports:
            value = "shift_clock"
        elif name == "scan_en":
            value = "scan_enable"
        elif name == "scan_mode":
            value = "scan_mode"
        elif name.endswith("_rst_n"):
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f"    .{name}({value}),")
    connections.append("    .scan_in(scan_in),")
    connections.append("    .scan_out(scan_out)")

    with open(bench, "w") as handle:
        handle.write(
            BENCH.format(
                netlist=netlist,
                chains=chains,
                expected=expected_chains,
                flops=len(scan_flops),
                limit=CORE_CHAIN_LIMIT,
                clocks=", ".join(f'"{label}"' for label in clocks),
                traced=", ".join(str(count) for count in traced),
                inverters=", ".join(str(count) for count in inverters),
                top=top,
                connections="\n".join(connections),
            )
        )
    print(f"scan_shift.py: {top}, {chains} chains, {len(scan_flops)} scan flops, bench {bench}")


BENCH = """\
// Generated by scripts/scan_shift.py from {netlist}; not edited by hand
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = {chains};
  localparam int EXPECTED_CHAINS = {expected};
  localparam int SCAN_FLOPS = {flops};
  localparam int CORE_LIMIT = {limit};
  localparam int PATTERN = 64 + CHAINS + 8;
  localparam string CLOCK [CHAINS] = '{{{clocks}}};
  // Lengths traced through the netlist; negative where the trace did not reach scan_out
  localparam int TRACED [CHAINS] = '{{{traced}}};
  // Inverters between the flops, which repair may put on a shift path
  localparam int INVERTERS [CHAINS] = '{{{inverters}}};

  logic shift_clock = 1'b0;
  logic scan_enable = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  {top} dut (
{connections}
  );

  // Bits driven before each rising edge and seen after it, per chain
  bit applied [CHAINS][$];
  logic observed [CHAINS][$];
  int length [CHAINS];
  logic settled [CHAINS];
  int failures = 0;

  // One shift at 100 MHz: sample the outputs while the clock is low, drive the next bits, then one
  // rising edge
  task automatic shift(input logic [CHAINS-1:0] bits);
    for (int k = 0; k < CHAINS; k++) begin
      observed[k].push_back(scan_out[k]);
      applied[k].push_back(bits[k]);
    end
    scan_in = bits;
    #5 shift_clock = 1'b1;
    #5 shift_clock = 1'b0;
  endtask

  function automatic bit all_known();
    for (int k = 0; k < CHAINS; k++) begin
      if ($isunknown(observed[k][$])) return 0;
    end
    return 1;
  endfunction

  function automatic string pad(input string text);
    string padded = text;
    while (padded.len() < 20) padded = {{padded, " "}};
    return padded;
  endfunction

  task automatic report(input string message);
    $error("%s", message);
    failures++;
  endtask

  initial begin
    int start;
    int found;
    int longest;
    int total;
    int mismatches [CHAINS];
    int unknowns [CHAINS];
    int first_bad [CHAINS];
    logic [CHAINS-1:0] bits;
    logic seen;
    logic expected;
    string result;

    // Fill every chain with zeros until each output is known; from X, that takes the longest chain
    do shift('0); while (!all_known() && observed[0].size() <= SCAN_FLOPS + 1);
    repeat (4) shift('0);
    for (int k = 0; k < CHAINS; k++) settled[k] = observed[k][$];

    // Markers walk across the chains, one shift apart, so that two exchanged outputs show
    start = applied[0].size();
    found = 0;
    for (int k = 0; k < CHAINS; k++) length[k] = 0;
    for (int i = 0; found < CHAINS && i <= SCAN_FLOPS + CHAINS; i++) begin
      bits = '0;
      if (i < CHAINS) bits[i] = 1'b1;
      shift(bits);
      for (int k = 0; k < CHAINS; k++) begin
        seen = observed[k][$];
        if (length[k] == 0 && !$isunknown(seen) && !$isunknown(settled[k]) && seen !== settled[k]) begin
          length[k] = observed[k].size() - 1 - (start + k);
          found++;
        end
      end
    end

    // 0011 repeated, then a one at the chain's own place, then zeros until the longest chain is empty
    longest = 0;
    for (int k = 0; k < CHAINS; k++) longest = length[k] > longest ? length[k] : longest;
    for (int i = 0; i < PATTERN + longest + 1; i++) begin
      bits = '0;
      for (int k = 0; k < CHAINS; k++) begin
        if (i < 64) bits[k] = i % 4 >= 2;
        else if (i < PATTERN) bits[k] = i - 64 == k;
      end
      shift(bits);
    end

    // Every bit seen once the first driven bit has passed through, against what went in. An SDFH
    // has only QN, so each flop inverts, and so does each inverter that the trace found between them.
    for (int k = 0; k < CHAINS; k++) begin
      mismatches[k] = 0;
      unknowns[k] = 0;
      first_bad[k] = -1;
      if (length[k] == 0) continue;
      for (int i = length[k]; i < observed[k].size(); i++) begin
        expected = applied[k][i - length[k]] ^ ((length[k] + INVERTERS[k]) % 2);
        if ($isunknown(observed[k][i])) unknowns[k]++;
        else if (observed[k][i] !== expected) mismatches[k]++;
        else continue;
        if (first_bad[k] < 0) first_bad[k] = i;
      end
    end

    // Table
    total = 0;
    $display("chain  clock                 length  traced  result");
    for (int k = 0; k < CHAINS; k++) begin
      result = "pass";
      total += length[k];
      if (length[k] == 0) result = $isunknown(settled[k]) ? "fail: output unknown after the fill"
                                                          : "fail: no marker came out";
      else if (unknowns[k] > 0) result = $sformatf("fail: %0d unknown bits, first at shift %0d", unknowns[k], first_bad[k]);
      else if (mismatches[k] > 0) result = $sformatf("fail: %0d wrong bits, first at shift %0d", mismatches[k], first_bad[k]);
      else if (CLOCK[k] == "core_clk" && length[k] > CORE_LIMIT) result = $sformatf("fail: over %0d", CORE_LIMIT);
      else if (CLOCK[k].substr(0, 4) == "mixed" || CLOCK[k] == "unknown") result = "fail: not one clock";
      else if (TRACED[k] != length[k]) result = "fail: differs from the trace";
      $display("%5d  %s  %6d  %6d  %s", k, pad(CLOCK[k]), length[k], TRACED[k], result);
      if (result != "pass") report($sformatf("chain %0d: %s", k, result));
    end
    for (int k = CHAINS; k < EXPECTED_CHAINS; k++) begin
      $display("%5d  %s  %6s  %6s  %s", k, pad("-"), "-", "-", "fail: missing");
      report($sformatf("chain %0d: missing, the netlist has %0d scan_in bits", k, CHAINS));
    end
    if (CHAINS > EXPECTED_CHAINS) report($sformatf("%0d chains, %0d expected", CHAINS, EXPECTED_CHAINS));
    $display("scan flops: %0d in the netlist, %0d on the chains", SCAN_FLOPS, total);
    if (total != SCAN_FLOPS) report($sformatf("chain lengths sum to %0d, the netlist has %0d scan flops", total, SCAN_FLOPS));

    // Functional mode holds every scan output low
    scan_mode = 1'b0;
    #1;
    if (scan_out !== '0) report($sformatf("scan_out is %b with scan_mode low", scan_out));

    if (failures == 0) $display("SCAN PASS: %0d chains, %0d scan flops, %0d shifts", CHAINS, total, observed[0].size());
    else $display("SCAN FAIL: %0d problem%s", failures, failures == 1 ? "" : "s");
    $finish;
  end

endmodule
"""

if __name__ == "__main__":
    main()
