#!/usr/bin/env python3
"""Write the scan shift testbench of fec_rx from the chain list and the stitched netlist."""
import argparse
import re
import sys

# Cells the scan path may pass through, by the kit's names
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L"}
MACRO_ENABLES = {"ce_in", "we_in", "wen_in", "ren_in"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|\S")


class Netlist:
    """The flat netlist: each instance's cell and single-net pins, and the driver of each net."""

    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.aliases = {}
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        body = text[text.find(";") + 1:]
        for statement in body.split(";"):
            self.statement(statement.strip())

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def statement(self, statement):
        tokens = TOKEN.findall(statement)
        if len(tokens) < 3 or tokens[0] in ("input", "output", "inout", "wire", "endmodule", "module"):
            return
        if tokens[0] == "assign":
            self.aliases[self.name(tokens[1])] = self.name(tokens[3])
            return
        cell, instance = tokens[0], self.name(tokens[1])
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index] == "." and index + 2 < len(tokens):
                pin = tokens[index + 1]
                depth = 0
                net = []
                index += 3
                while index < len(tokens) and not (depth == 0 and tokens[index] == ")"):
                    depth += {"(": 1, "{": 1, ")": -1, "}": -1}.get(tokens[index], 0)
                    net.append(tokens[index])
                    index += 1
                if len(net) == 1:
                    pins[pin] = self.name(net[0])
            index += 1
        self.cells[instance] = cell
        self.pins[instance] = pins
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                self.drivers[net] = (instance, pin)

    def source(self, net):
        """Walk back from a net through buffers and inverters: (instance, pin) or port, and inversions."""
        inversions = 0
        for _ in range(256):
            net = self.aliases.get(net, net)
            if net not in self.drivers:
                return ("port", net), inversions
            instance, pin = self.drivers[net]
            cell = self.cells[instance]
            if BUFFER.match(cell) or INVERTER.match(cell):
                inversions += 1 if INVERTER.match(cell) else 0
                net = self.pins[instance].get("A")
                if net is None:
                    return ("open", instance), inversions
                continue
            return (instance, pin), inversions
        sys.exit(f"scan path loops at {net}")


def read_chains(path):
    chains = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if fields[0] == "chain":
            number, clock, length, scan_in, scan_out = int(fields[1]), fields[2], int(fields[3]), fields[4], fields[5]
            if number != len(chains):
                sys.exit(f"{path}: chain {number} out of order")
            chains.append({"clock": clock, "length": length, "in": scan_in, "out": scan_out, "flops": []})
        else:
            chains[-1]["flops"].append(fields[0].replace("\\", ""))
    for number, chain in enumerate(chains):
        if len(chain["flops"]) != chain["length"]:
            sys.exit(f"{path}: chain {number} lists {len(chain['flops'])} flops, its header {chain['length']}")
    if not chains:
        sys.exit(f"{path}: no chains")
    return chains


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


def parity(netlist, chain, number):
    """Inversions from scan_in to each flop's state, and from scan_in to scan_out.

    A flop's state is the value it took from SI. Stage i's parity is stage i-1's, plus one if the
    previous flop passes its state on through QN, plus the inverters between; the order comes from
    the chain list, the inversions from the cells that the netlist puts on each SI and scan_out.
    """
    flop_parity = []
    previous = 0
    for flop in chain["flops"]:
        if flop not in netlist.cells:
            sys.exit(f"chain {number}: no flop {flop} in the netlist")
        if not SCAN_FLOP.match(netlist.cells[flop]):
            sys.exit(f"chain {number}: {flop} is a {netlist.cells[flop]}, no scan flop")
        net = netlist.pins[flop].get("SI")
        if net is None:
            print(f"warning: chain {number}: SI of {flop} is open", file=sys.stderr)
        else:
            (driver, pin), inversions = netlist.source(net)
            previous = (previous + inversions + (pin == "QN")) % 2
        flop_parity.append(previous)

    (driver, pin), inversions = netlist.source(chain["out"])
    last = chain["flops"][-1]
    output_parity = (flop_parity[-1] + inversions + (pin == "QN")) % 2
    if driver != last:
        print(f"warning: chain {number}: {chain['out']} is driven from {driver}, not {last}", file=sys.stderr)
    return flop_parity, output_parity


def packed(bits):
    """Bit i of the vector is bits[i]."""
    value = 0
    for index, bit in enumerate(bits):
        value |= bit << index
    return f"{len(bits)}'h{value:x}"


def write_bench(path, netlist, chains, margin, chain_file):
    count = len(chains)
    longest = max(chain["length"] for chain in chains)
    cycles = longest + margin
    parities = [parity(netlist, chain, number) for number, chain in enumerate(chains)]
    enables = sorted((instance, pin) for instance, pins in netlist.pins.items()
                     for pin in pins if pin in MACRO_ENABLES)
    if not enables:
        sys.exit("no macro enable pins in the netlist")

    lines = []
    add = lines.append
    add(f"// Generated from {chain_file}: scan shift through {count} chains")
    add("module fec_rx_scan_shift_tb;")
    add("")
    add("  timeunit 1ns;")
    add("  timeprecision 1ps;")
    add("")
    add(f"  localparam int CHAINS = {count};")
    add(f"  localparam int LONGEST = {longest};")
    add(f"  localparam int CYCLES = {cycles};")
    add("  localparam realtime HALF = 5.0;")
    add("  localparam int REPORT_LIMIT = 20;")
    add("")
    add("  // chain lengths, and the parity of each flop's state and of scan_out against scan_in")
    add(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(chain['length']) for chain in chains)}}};")
    add(f"  localparam bit OUT_PARITY [CHAINS] = '{{{', '.join(str(output) for _, output in parities)}}};")
    add("  localparam bit [LONGEST-1:0] FLOP_PARITY [CHAINS] = '{")
    add(",\n".join(f"    {packed(flops + [0] * (longest - len(flops)))}" for flops, _ in parities))
    add("  };")
    add("")
    add("  logic clk_flit = 1'b0;")
    add("  logic clk_fab = 1'b0;")
    add("  always #(HALF) clk_flit = !clk_flit;")
    add("  always #(HALF) clk_fab = !clk_fab;")
    add("")
    add("  logic [15:0] scan_in = '0;")
    add("  logic [15:0] scan_out;")
    add("  logic        flit_out_valid, flit_out_first, flit_out_last;")
    add("  logic        flit_out_corrected, flit_out_uncorrectable, flit_out_crc_error;")
    add("  logic [127:0] flit_out_data;")
    add("  logic [31:0] ahb_hrdata;")
    add("  logic        ahb_hreadyout, ahb_hresp;")
    add("")
    add("  // Functional inputs are held, so only the scan path moves.")
    add("  fec_rx dut (")
    add("    .clk_flit(clk_flit), .rst_flit_n(1'b1), .flit_in_valid(1'b0), .flit_in_data(128'h0),")
    add("    .flit_out_valid(flit_out_valid), .flit_out_data(flit_out_data), .flit_out_first(flit_out_first),")
    add("    .flit_out_last(flit_out_last), .flit_out_corrected(flit_out_corrected),")
    add("    .flit_out_uncorrectable(flit_out_uncorrectable), .flit_out_crc_error(flit_out_crc_error),")
    add("    .clk_fab(clk_fab), .rst_fab_n(1'b1), .ahb_hsel(1'b0), .ahb_haddr(16'h0), .ahb_htrans(2'b00),")
    add("    .ahb_hwrite(1'b0), .ahb_hsize(3'b010), .ahb_hwdata(32'h0), .ahb_hready(1'b1),")
    add("    .ahb_hrdata(ahb_hrdata), .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp),")
    add("    .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)")
    add("  );")
    add("")
    add("  // state of every flop, position 0 at scan_in")
    add("  wire [LONGEST-1:0] state [CHAINS];")
    for number, chain in enumerate(chains):
        references = [f"dut.{verilog_name(flop)}.QN" for flop in reversed(chain["flops"])]
        padding = longest - chain["length"]
        if padding:
            references.insert(0, f"{padding}'b0")
        add(f"  assign state[{number}] = {{")
        add(",\n".join("    " + reference for reference in references))
        add("  };")
    add("")
    add("  // macro enables, low in shift")
    add(f"  wire [{len(enables) - 1}:0] macro_enables = {{")
    add(",\n".join(f"    dut.{verilog_name(instance)}.{pin}" for instance, pin in enables))
    add("  };")
    add("")
    add(BENCH_BODY)
    add("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    flops = sum(chain["length"] for chain in chains)
    print(f"{count} chains, {flops} flops, longest {longest}, {cycles} shift cycles, {len(enables)} macro enables")
    for number, (chain, (flop_parity, output)) in enumerate(zip(chains, parities)):
        print(f"  chain {number:2d} {chain['clock']:8s} {chain['length']:4d} flops, scan_out parity {output}")


BENCH_BODY = """\
  bit pattern [CHAINS][CYCLES];
  int failures = 0;
  int bits_checked = 0;
  longint states_checked = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= REPORT_LIMIT)
      $error("%s", message);
  endfunction

  // Shift: scan_in changes at the falling edge. After rising edge t, the flop at position i holds
  // the bit taken at edge t - i, and a chain of n flops shows the bit taken at edge t - n + 1 on
  // scan_out. Each flop is compared at every edge once the pattern has reached it.
  initial begin
    bit [LONGEST-1:0] taken [CHAINS];
    bit [LONGEST-1:0] in_chain [CHAINS];
    logic [LONGEST-1:0] reached;
    logic [LONGEST-1:0] expected_qn;
    int first;
    bit expected;

    // A walking one and a walking zero, at a different place in each chain, then random bits
    for (int k = 0; k < CHAINS; k++) begin
      taken[k] = '0;
      in_chain[k] = '0;
      for (int i = 0; i < LENGTH[k]; i++)
        in_chain[k][i] = 1'b1;
      for (int t = 0; t < CYCLES; t++)
        if (t < 64)
          pattern[k][t] = ((t % 32) == (k + t / 32) % 32) ^ (t >= 32);
        else
          pattern[k][t] = 1'($urandom);
    end
    reached = '0;

    for (int t = 0; t < CYCLES; t++) begin
      for (int k = 0; k < CHAINS; k++)
        scan_in[k] = pattern[k][t];
      @(posedge clk_flit);
      @(negedge clk_flit);
      reached = {reached[LONGEST-2:0], 1'b1};

      if (macro_enables !== '0)
        fail($sformatf("edge %0d: macro enables %b in shift", t, macro_enables));
      for (int k = 0; k < CHAINS; k++) begin
        taken[k] = {taken[k][LONGEST-2:0], pattern[k][t]};

        // scan_out
        first = t - LENGTH[k] + 1;
        if (first >= 0) begin
          expected = pattern[k][first] ^ OUT_PARITY[k];
          bits_checked++;
          if (scan_out[k] !== expected)
            fail($sformatf("chain %0d: scan_out %b after edge %0d, expected %b (bit %0d)",
                           k, scan_out[k], t, expected, first));
        end

        // every flop the pattern has reached, by its QN
        expected_qn = ~(taken[k] ^ FLOP_PARITY[k]);
        states_checked += $countones(reached & in_chain[k]);
        if ((state[k] & reached & in_chain[k]) !== (expected_qn & reached & in_chain[k]))
          for (int i = 0; i < LENGTH[k]; i++)
            if (reached[i] && state[k][i] !== expected_qn[i])
              fail($sformatf("chain %0d: flop %0d holds QN %b after edge %0d, expected %b",
                             k, i, state[k][i], t, expected_qn[i]));
      end
    end

    $display("scan shift: %0d chains, %0d cycles, %0d scan_out bits and %0d flop states checked, %0d failures",
             CHAINS, CYCLES, bits_checked, states_checked, failures);
    if (failures == 0 && bits_checked > 0) begin
      $display("TEST PASS");
      $finish;
    end
    $display("TEST FAIL");
    $fatal(1, "%0d scan shift failures", failures);
  end
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chain list written by the stitch step")
    parser.add_argument("--netlist", required=True, help="stitched netlist")
    parser.add_argument("--margin", type=int, default=64, help="shift cycles beyond the longest chain")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chains = read_chains(args.chains)
    netlist = Netlist(args.netlist)
    write_bench(args.out, netlist, chains, args.margin, args.chains)


if __name__ == "__main__":
    main()
