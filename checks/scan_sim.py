#!/usr/bin/env python3
# ==============================================================================
# scan_sim.py : shift testbench and cell models for scan chains
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

CHAINS = 16
COMPARED_BITS = 64
HALF_PERIOD_NS = 5
MODEL_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")


def read_chains(path):
    chains = {}
    flops = {}
    current = None
    for line in path.read_text().splitlines():
        match = re.match(r"chain (\d+) (\S+) (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]", line)
        if match:
            index, clock, length, port_in, port_out = match.groups()
            if port_in != index or port_out != index:
                raise ValueError(f"chain {index} is not on scan_in[{index}] and scan_out[{index}]")
            current = int(index)
            chains[current] = (clock, int(length))
            flops[current] = []
        elif line.startswith("  ") and current is not None:
            flops[current].append(line.strip().replace("\\", ""))
    return chains, flops


def tie_scan_inputs(netlist, faults, flops, target):
    """Netlist copy with the scan input of each listed stage tied low."""
    text = netlist.read_text()
    for chain, stage in faults:
        name = flops[chain][stage]
        pattern = re.compile(r"(\\" + re.escape(name) + r"\s+\(.*?\.SI\()[^)]*(\))", re.S)
        text, count = pattern.subn(r"\g<1>1'b0\g<2>", text, count=1)
        if count != 1:
            raise ValueError(f"no scan input of {name} in {netlist}")
        print(f"scan: fault, chain {chain} stage {stage} ({name}) scan input tied low")
    target.write_text(text)


def write_models(model_dir, out_dir):
    """Copies of the kit's RVT models under the LVT and SLVT names.

    Flop outputs get 10 ps, because the clock tree buffers have no delay in
    these models and a flop late in the tree would otherwise take its
    neighbour's new value in the same time step.
    """
    files = []
    for source in sorted(model_dir.glob("asap7sc7p5t_*_RVT_TT_*.v")):
        group = source.name.split("_")[1]
        if group not in MODEL_GROUPS:
            continue
        text = source.read_text()
        if group == "SEQ":
            text = re.sub(r"buf \((QN?), (int_fwire_IQN?)\);", r"buf #(0.01) (\1, \2);", text)
        for flavour in ("R", "L", "SL"):
            target = out_dir / source.name.replace("_RVT_", f"_{flavour}VT_")
            target.write_text(text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavour} ")
                              .replace("_ASAP7_75t_R(", f"_ASAP7_75t_{flavour}("))
            files.append(target)
    return files


def write_testbench(path, chains):
    longest = max(length for _, length in chains.values())
    cycles = longest + COMPARED_BITS
    lengths = ", ".join(str(chains[index][1]) for index in range(CHAINS))
    path.write_text(f"""\
`timescale 1ns/10ps
module scan_tb;

  localparam int CHAINS = {CHAINS};
  localparam int CYCLES = {cycles};
  localparam int COMPARED = {COMPARED_BITS};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  hwc u_dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .hclk     (hclk),
    .hresetn  (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #{HALF_PERIOD_NS} clk = ~clk;
  always #{HALF_PERIOD_NS} hclk = ~hclk;

  // Pattern bits by chain, from a 16-bit LFSR seeded by the chain number
  logic pattern [CHAINS][CYCLES];
  int   matched [CHAINS];
  int   unknown [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr;
      lfsr = 16'hACE1 ^ 16'(chain * 16'h1111);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = lfsr[0];
        lfsr = {{lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]}};
      end
      matched[chain] = 0;
      unknown[chain] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        first = LENGTH[chain];
        if (cycle >= first && cycle < first + COMPARED) begin
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] == (pattern[chain][cycle - first] ^ LENGTH[chain][0])) begin
            matched[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (matched[chain] == COMPARED) begin
        $display("scan: chain %0d length %0d PASS, %0d bits out as shifted in", chain, LENGTH[chain], COMPARED);
      end else begin
        $error("scan: chain %0d length %0d FAIL, %0d of %0d bits right, %0d unknown",
               chain, LENGTH[chain], matched[chain], COMPARED, unknown[chain]);
      end
    end
    $finish;
  end

endmodule
""")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", help="scan_chains.txt of the layout")
    parser.add_argument("netlist")
    parser.add_argument("out", help="folder for the testbench, models and file list")
    parser.add_argument("--models", required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("--macros", nargs="+", required=True, help="simulation models of the macros")
    parser.add_argument("--fault", help="lines 'chain N stage K' whose scan input is tied low")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    (out / "models").mkdir(parents=True, exist_ok=True)
    chains, flops = read_chains(Path(args.chains))
    if sorted(chains) != list(range(CHAINS)):
        print(f"scan: FAIL, {len(chains)} chains listed where {CHAINS} are needed")
        return 1
    netlist = Path(args.netlist)
    if not netlist.exists():
        print(f"scan: FAIL, no netlist {netlist}")
        return 1

    if args.fault:
        faults = [tuple(int(word) for word in re.findall(r"\d+", line))
                  for line in Path(args.fault).read_text().splitlines()
                  if line.startswith("chain")]
        faulty = out / "netlist_fault.v"
        tie_scan_inputs(netlist, faults, flops, faulty)
        netlist = faulty

    models = write_models(Path(args.models), out / "models")
    write_testbench(out / "scan_tb.sv", chains)
    files = [out / "scan_tb.sv", netlist.resolve(), *models, *(Path(m).resolve() for m in args.macros)]
    (out / "files.f").write_text("".join(f"{file}\n" for file in files))
    for index in range(CHAINS):
        clock, length = chains[index]
        print(f"scan: chain {index:2d} {clock:4s} {length:5d} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
