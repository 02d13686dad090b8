# dddc: double-device data correction codec

`dddc` sits between the scheduler of a lockstep DDR4 server memory controller and its PHY, one codec
for each lockstepped pair of 72-bit channels. It encodes every 64-byte line written to the pair with a
Reed-Solomon code over 8-bit symbols (one symbol per x4 device over two beats, 32 data and 4 check
symbols per codeword, two codewords per line), checks and corrects every line read back, keeps the
marks and error counts of failing devices, scrubs memory in the background and writes corrected lines
back. With no device marked it corrects any one device and detects any two; with one device marked it
corrects the mark plus one other device. It is one flat block in ASAP7 at 1.125 GHz (889 ps) with nine
SRAM macros, and it ships in a base outline and in a second outline with the north edge 5% lower.

![base outline, routed](doc/images/dddc_base.png)

## Status

The block is **not signed off**. The whole sign-off run `signoff-01` (49 minutes, on the layout
`route-04` built from the RTL of commit a7a3a9b, recorded in `runs/signoff.csv`) passed 26 checks and
failed two: gate simulation of one bench run, a fault of the bench that has since been mended (the
`--only gatesim` run `signoff-01g` then passed all 22 items), and the write throughput goal, which stays
open at 999 lines per kcycle against 1,000 (`signoff/pending`, record `runs/signoff-01-whole.rst`). The
whole run has not been repeated since the bench fix.

- Closed: the specification, interface and review table (`doc/`), the reference model and its vectors,
  the two Murphi protocol models, the RTL of every unit, the testbench (11 runs, 30 of 30 and 19 of 20
  mutants caught, 97.4% of lines and 99.1% of branches), constraints for both modes, the flow from
  synthesis to GDS for the base outline, and the project's own checks (floorplan and scan targets,
  four-state reset, scan shift through all 32 chains).
- RTL freeze: the RTL is frozen at commit a7a3a9b. A later change needs a failing test, a report or a
  review behind it.
- Open: the write throughput goal; the second outline (`VARIANT=strip` routes with no overflow and no
  router markers in run `route-04s`, but has no sign-off configuration, bump list or pin comparison yet,
  and its chains are stitched from its own placement rather than taken from the frozen base netlist);
  the hand-off views (`make views`: abstract LEF, netlist, SDC, and Liberty and SPEF at SS, TT and FF)
  were written for the base outline but not yet checked against the layout or read at a top level.

Known weaknesses: the longest scan chain has exactly the 750 flops allowed and utilization is 49.5%
against 50%, so neither has margin; hold at FF is +4.5 ps and the VSS drop 2.81% of 3%; the RTL's
immediate assertions can fire at the first clock edge before reset acts when a simulation starts from a
random two-state state (not seen by the sign-off's runs, which pass); and make redoes a stage when an
input's date changes, not only its content.

Figures below come from run `signoff-01` unless another run is named. Its layout was built from the RTL
of commit a7a3a9b with the flow committed in 87685e7. The commits after those change the bench, the
documents and the records, not the RTL or the flow.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 889 ps, 27 ps uncertainty, 5% OCV | +26.9 ps worst slack, TNS 0 | signoff-01 |
| hold at FF, both modes | 8 ps uncertainty | +4.5 ps worst slack (func and shift) | signoff-01 |
| clean read latency | at most 4 cycles | 4 | signoff-01 bench |
| corrected read latency | at most 11 cycles | 10 | signoff-01 bench |
| read throughput | 1,000 lines per kcycle | 1,000 | signoff-01 bench (workload) |
| write throughput (lines written on DFI) | 1,000 lines per kcycle | **999, open** | signoff-01 bench (workload) |
| cells | about 50,000 planned, limit 100,000 | 83,588 synthesized, 105,159 placed with tree and hold buffers | signoff-01 |
| utilization, core less keep-out | 50% base | 49.5% | floorplan check on route-04 |
| utilization after the strip | at most 56% | 52.2% (router figures, not signed off) | route-04s |
| SLVT share | at most 35% of cells | 15.3% | floorplan check on route-04 |
| static IR drop | 3% per rail | VDD 1.39%, VSS 2.81% | signoff-01 |
| routing layers | signal M1 to M7 | signal M2 to M7, supply on M8 and M9 | signoff-01 |
| DRC, LVS, routing | no class beyond a stock block's | 0 deck violations, LVS by trace passes, 0 router markers | signoff-01 |
| scan | full scan, 32 chains | 32 chains, longest 750 flops, all shifted in simulation | scan shift check on the placed netlist |
| outline | 4 to 5 | 220 x 275 um (60,500 um2), keep-out 36.67 um square | signoff-01 |
| power (workload, TT) | no limit | 114.1 mW, 64.8 mW in the SRAM macros (estimate: typical-only macro views) | signoff-01 |

Paths through the SRAM macros rest on their typical-only timing views, so those slacks are estimates.
The per-unit cell counts and every run are in `runs/`.

## Building and testing

The test command, run by `.ci/run` on every landing, is

    make ci

It runs the sign-off command on the sources (`signoff run signoff/dddc.toml --only
lock,design,bench,mutants,coverage`), the flow through placement with its own stops (an unconstrained
endpoint, a constraint that matches nothing, an illegal macro, an unconnected supply), the equivalence
proof of the placed netlist against the RTL, the early sign-off of the placed DEF, the floorplan and
scan check with its bad case, the four-state reset check and the scan shift check on the placed
netlist.

| target | does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow's stages, each saving its database under `build/flow/base` (`VARIANT=strip` for the second outline) |
| `make signoff` | rebuilds the base outline to GDS and runs the whole sign-off and the floorplan check on it |
| `make views` | the hand-off views of the routed outline in its build folder's `views/` |
| `make fourstate`, `make scan-shift` | the project's four-state reset check and scan shift check (with `-bad` targets that must fail) |
| `make model` | the Murphi protocol models (outside CI; needs the Debian package rumur) |
| `make model-reference` | the reference model's self-check |

`build/` is best a link to a scratch folder; nothing under it is committed.

## What is needed

- The sign-off command `signoff` (version 1.6d was used). Only its verdict SIGNOFF PASS signs the block
  off.
- The synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
  with their versions and the steps each one runs.
- OpenROAD (pictures), KLayout with its Python module (GDS merge), Verilator, Python 3 and GNU make.
- The ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), from which the flow reads
  the libraries, LEF and macro views at run time.

## Contents

| folder | holds |
|---|---|
| `rtl/` | the RTL, one module per file, with the SRAM, clock gate and synchronizer wrappers |
| `tb/` | the top-level testbench and the behavioural models of the four SRAM macros |
| `tests/` | unit benches, the four-state reset bench, vectors from the reference model (`tests/cases/`) |
| `model/` | the Python reference model of the code, the vector generator and the Murphi protocol models |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | the layout stages: floorplan, pins, power grid, scan, placement, clock tree, routing, final |
| `scripts/` | floorplan and scan check, scan shift bench writer, cell counts, GDS merge, picture, bump sources |
| `tools/` | everything that names the team's tools: make include, synthesis script, simulation and equivalence wrappers |
| `signoff/` | the sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the review table and the integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
