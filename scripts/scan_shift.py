#!/usr/bin/env python3
"""Build the scan shift bench for a netlist with stitched chains."""

import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDFH")
PASS_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
CHAIN_LINE = re.compile(r"^scan chain (\d+): (\d+) flops")
PORTS = 32
PATTERN_CYCLES = 128


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    loads = {}
    cells = {}
    unconnected = set()
    for statement in body.split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "assign"):
            if "assign" in statement.split():
                sys.exit(f"netlist has an assign, which the tracer does not follow: {statement.strip()}")
            continue
        master, name, pins = match.group(1), net_name(match.group(2)), match.group(3)
        connections = {pin: net_name(net) for pin, net in PIN.findall(pins)}
        if not connections and not pins.strip():
            unconnected.add(master)
        cells[name] = (master, connections)
        for pin, net in connections.items():
            loads.setdefault(net, []).append((name, pin))
    return cells, loads, unconnected


def trace(cells, loads, port):
    """Flops and inverters from scan_in[port] to the scan_out port that the path reaches."""
    reaches = {}
    net = f"scan_in[{port}]"
    flops = []
    inverters = 0
    seen = set()
    while True:
        if net.startswith("scan_out["):
            return flops, inverters, int(net[9:-1])
        if net in seen:
            return flops, inverters, None
        seen.add(net)
        step = None
        for name, pin in loads.get(net, []):
            master, connections = cells[name]
            if pin == "SI" and SCAN_FLOP.match(master):
                step = ("flop", name, connections.get("QN"))
                break
            if pin == "A" and PASS_CELL.match(master) and scan_path(cells, loads, connections.get("Y"), reaches):
                step = ("pass", master, connections.get("Y"))
        if step is None:
            return flops, inverters, None
        kind, what, net = step
        if kind == "flop":
            flops.append(what)
        elif INVERTING.match(what):
            inverters += 1
        if net is None:
            return flops, inverters, None


def scan_path(cells, loads, net, reaches):
    """Whether a net leads, through buffers and inverters only, to an SI pin or a scan_out port."""
    if net is None:
        return False
    if net in reaches:
        return reaches[net]
    reaches[net] = False
    found = net.startswith("scan_out[")
    for name, pin in loads.get(net, []):
        if found:
            break
        master, connections = cells[name]
        if pin == "SI" and SCAN_FLOP.match(master):
            found = True
        elif pin == "A" and PASS_CELL.match(master):
            found = scan_path(cells, loads, connections.get("Y"), reaches)
    reaches[net] = found
    return found


def read_chain_list(path):
    """The last full set of 'scan chain K: N flops' lines in the stage log."""
    lengths = {}
    for line in Path(path).read_text().splitlines():
        match = CHAIN_LINE.match(line.strip())
        if match:
            chain, length = int(match.group(1)), int(match.group(2))
            if chain == 0:
                lengths = {}
            lengths[chain] = length
    if sorted(lengths) != list(range(PORTS)):
        sys.exit(f"{path}: no list of {PORTS} chains")
    return [lengths[k] for k in range(PORTS)]


def write_models(models, work, netlist_masters):
    """Run-time copies of the kit's RVT models under the flavours that the netlist uses."""
    flavours = sorted({m.rsplit("_", 1)[1] for m in netlist_masters if "_ASAP7_75t_" in m})
    written = []
    for flavour in flavours:
        for model in models:
            text = Path(model).read_text()
            target = work / f"{Path(model).stem}_{flavour}.v"
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            written.append(target)
    return written


def write_stubs(work, unconnected, models):
    # fill, tap and decap cells have no model and no pins
    modelled = set()
    for model in models:
        modelled.update(re.findall(r"^\s*module\s+(\w+)", Path(model).read_text(), re.M))
    path = work / "physical_cells.v"
    path.write_text("".join(f"module {master};\nendmodule\n\n" for master in sorted(unconnected - modelled)))
    return path


def write_bench(path, lengths, polarity, faults, seed):
    cycles = max(lengths) + PATTERN_CYCLES
    length_list = ", ".join(str(n) for n in lengths)
    polarity_bits = "".join(str(p) for p in reversed(polarity))
    path.write_text(f"""`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = {PORTS};
  localparam int CYCLES = {cycles};
  localparam int LENGTH[CHAINS] = '{{{length_list}}};
  localparam logic [CHAINS-1:0] INVERTED = {PORTS}'b{polarity_bits};
  localparam int TRACE_FAULTS = {faults};
  localparam int MAX_REPORTS = 20;

  logic clk = 0;
  logic pclk = 0;
  logic [31:0] scan_in = '0;
  wire [31:0] scan_out;
  logic [31:0] pattern[CYCLES];
  int mismatches[CHAINS];
  int compared[CHAINS];
  int reports = 0;

  dddc dut (
    .clk(clk), .pclk(pclk), .rst_n(1'b1), .presetn(1'b1), .scan_en(1'b1), .test_mode(1'b1),
    .scan_in(scan_in), .scan_out(scan_out),
    .dfi_rddata('0), .dfi_rddata_valid(1'b0), .dfi_wrdata(), .dfi_wrdata_en(),
    .fab_wr_valid(1'b0), .fab_wr_ready(), .fab_wr_addr('0), .fab_wr_tag('0), .fab_wr_data('0),
    .fab_rd_valid(), .fab_rd_ready(1'b0), .fab_rd_addr(), .fab_rd_tag(), .fab_rd_data(), .fab_rd_status(),
    .cmd_rd_valid(1'b0), .cmd_rd_addr('0), .cmd_rd_rank_bank('0), .cmd_rd_tag('0), .cmd_rd_scrub(1'b0),
    .cmd_rd_credit(), .cmd_wr_valid(1'b0), .cmd_wr_slot('0),
    .cmd_wq_valid(), .cmd_wq_ready(1'b0), .cmd_wq_slot(), .cmd_wq_addr(), .cmd_wq_tag(), .cmd_wq_corrected(),
    .cmd_scrub_valid(), .cmd_scrub_ready(1'b0), .cmd_scrub_addr(),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr('0), .apb_pwdata('0), .apb_prdata(),
    .apb_pready(), .apb_pslverr(), .irq_ce(), .irq_ue()
  );

  // both clocks from the tester, in phase
  always #5.0 clk = ~clk;
  always #5.0 pclk = ~pclk;

  initial begin
    int failed;
    void'($urandom({seed}));
    foreach (pattern[t]) pattern[t] = $urandom();

    // shift: sample what the last rising edge gave, then drive the next bit
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (t >= LENGTH[k]) begin
          compared[k]++;
          if (scan_out[k] !== (pattern[t - LENGTH[k]][k] ^ INVERTED[k])) begin
            mismatches[k]++;
            reports++;
            if (reports <= MAX_REPORTS)
              $error("chain %0d, cycle %0d: scan_out is %b, expected %b", k, t, scan_out[k],
                     pattern[t - LENGTH[k]][k] ^ INVERTED[k]);
          end
        end
      end
      scan_in = pattern[t];
    end

    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d  length %0d  inverted %0d  compared %0d  mismatches %0d  %s", k, LENGTH[k], INVERTED[k],
               compared[k], mismatches[k], mismatches[k] || !compared[k] ? "FAIL" : "pass");
      if (mismatches[k] || !compared[k]) failed++;
    end
    if (TRACE_FAULTS) $error("%0d chains in the netlist differ from the chain list", TRACE_FAULTS);
    if (failed) $error("%0d of %0d chains fail", failed, CHAINS);
    $display("%0d chains shifted, %0d fail", CHAINS, failed);
    if (failed || TRACE_FAULTS) $display("BENCH FAIL");
    else $display("BENCH PASS");
    $finish;
  end

endmodule
""")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="log of the stage that stitched or reordered the chains")
    parser.add_argument("--models", nargs="+", required=True, help="the kit's RVT cell models")
    parser.add_argument("--macros", nargs="+", required=True, help="behavioural models of the macros")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    cells, loads, unconnected = read_netlist(args.netlist)
    lengths = read_chain_list(args.chains)

    # structure, and the polarity of each chain: every QN output and every inverter on the way inverts.
    # A chain that misses its port keeps the polarity of its listed length, and fails on its trace anyway.
    polarity = []
    faults = 0
    for k in range(PORTS):
        flops, inverters, end = trace(cells, loads, k)
        inverted = (len(flops) + inverters) % 2
        polarity.append(inverted if end == k else lengths[k] % 2)
        verdict = "pass"
        if end != k or len(flops) != lengths[k]:
            verdict = "FAIL"
            faults += 1
        ending = "no scan_out" if end is None else f"scan_out[{end}]"
        print(f"chain {k}  listed {lengths[k]}  traced {len(flops)} flops, {inverters} inverters, to {ending}  {verdict}")
    print(f"{PORTS - faults} of {PORTS} chains traced as listed")

    masters = {master for master, _ in cells.values()}
    sources = write_models(args.models, work, masters)
    sources.append(write_stubs(work, unconnected, sources))
    sources += [Path(m).resolve() for m in args.macros]
    sources.append(Path(args.netlist).resolve())
    bench = work / "scan_shift_tb.sv"
    write_bench(bench, lengths, polarity, faults, args.seed)
    sources.append(bench)
    (work / "files.f").write_text("".join(f"{Path(s).resolve()}\n" for s in sources))


if __name__ == "__main__":
    main()
