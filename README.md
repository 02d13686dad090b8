# dddc: double-device data correction codec

`dddc` sits between the scheduler of a lockstep DDR4 server memory controller and its PHY, one codec
for each lockstepped pair of 72-bit channels. It encodes every 64-byte line written to the pair with a
Reed-Solomon code over 8-bit symbols (one symbol per x4 device over two beats, 32 data and 4 check
symbols per codeword, two codewords per line), checks and corrects every line read back, keeps the
marks and error counts of failing devices, scrubs memory in the background and writes corrected lines
back. With no device marked it corrects any one device and detects any two; with one device marked it
corrects the mark plus one other device. It is one flat block in ASAP7 at 1.125 GHz (889 ps) with nine
SRAM macros, and it ships in a base outline and in a second outline with the north edge 5% lower.

![base outline: macros, placed cells, keep-out and the M8 and M9 grid](doc/images/dddc_base.png)

## Status

Release 1.0 (tag `v1.0`): both outlines are **signed off**. The release runs `release-1.0` (base)
and `release-1.0s` (second revision), `signoff run --release` against the committed record, give
SIGNOFF PASS (28 and 29 checks passed, the rest not applicable; the lock check had no locked folder
beside the clone and passes in the checkout), and the project's own checks pass on both.

Figures below come from those release runs, made in a clean clone at commit b302c46 after its
`make signoff` had synthesized the RTL, laid out both outlines, run the recorded whole sign-offs
`signoff-03` and `signoff-03s` and the project's checks in 93 minutes from an empty build folder
(`runs/release-1.0.rst`, `runs/signoff-03-whole.rst`), unless another run is named. Later commits
change the documents, the equivalence proof and the make targets' switches, not the RTL,
constraints or layout flow. Both outlines are built from one synthesized netlist (sha256
1fa7edc1...) of the RTL frozen again at commit b74456c, after the write-back store change that the
failed throughput goal of `signoff-01` called for (`runs/route-06-closure.rst`). The second
revision's two misses of `signoff-02s` were taken at their cause and by a hold ECO stage on the
routed layout (`runs/route-07-eco.rst`).

- Closed: the specification, interface and review table (`doc/`), the reference model and the two
  Murphi protocol models, the RTL, the testbench (12 runs, among them a reset from a random two-state
  start), the write throughput goal (1,000 DFI writes per kcycle), constraints for both modes, the
  flow to GDS for both outlines with the second revision keeping the base's scan chains flop for flop,
  the hold ECO stage and the kept port buffers, the bump map of each outline derived from its
  outline, make stages that follow their inputs' content, the pin comparison of the two revisions,
  the equivalence of their routed netlists, the equivalence checker's proof of the synthesized
  netlist against the RTL from reset (`make equivalence`, 367 s at four threads, with a failing case)
  carried on to the placed netlist (`make equivalence-synthesis`), the hand-off views of each outline
  with their checks and a top-level reading of them, and the release runs.
- Open: the IR-drop margin of the second revision (below).

Known weaknesses:

- The second revision keeps only 0.15 points of IR-drop margin on each rail (2.85% of 3% in run
  `release-1.0s`), because at its height each rail's nearest bump row is about 43 um from one edge.
  Two extra M9 strap sets of the grid land nowhere and could feed those corners; that was not tried.
- One mutant in control logic survives (19 of 20 caught in `release-1.0` and `release-1.0s`):
  `reg_done` stuck at 1 in the APB bridge's response logic changes no value at the ports when worked
  through by hand, since the response words it reloads take their final values at the same edge as
  before, so no bench check can catch it; sign-off's proof of it ended undecided.
- The equivalence checker proves the synthesized netlist against the RTL only in functional mode
  (`scan_en` and `test_mode` low) and from reset. A direct proof of the placed netlist against the
  RTL, with the same settings, was still undecided after 30 minutes.
- The sign-off's `rtl` check proves all 1,258 outputs but leaves 336 (base) and 351 (second revision)
  of 23,247 register next states to its 64 random runs, which found no difference.
- The port budgets' reference register is read about 1 to 7 ps apart by the router and by the
  sign-off, depending on the layout, so the ECO stage repairs the `clk` ports' hold 8 ps early
  (`runs/route-07-eco.rst`). A layout whose gap exceeds 10 ps would need a larger margin.
- About 6,300 hold buffers remain in the base, mostly on input ports, whose minimum input delay of 0
  the constraints fix.
- The sign-off's `frozen` check holds the second revision's ports and pin order only; its logic item
  fails on the router's restructuring, and the project's netlist equivalence stands in for it.
- SRAM paths and power rest on typical-only macro views, so those figures are estimates.

## Targets and results

| target | limit | base | second revision |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 889 ps, 27 ps uncertainty, 5% OCV | +23.9 ps | +19.9 ps |
| hold at FF, both modes | 8 ps uncertainty | +6.8 ps | +8.5 ps |
| clean / corrected read latency | at most 4 / 11 cycles | 4 / 10 (bench) | same netlist |
| read and write throughput | 1,000 lines per kcycle each | 1,000 and 1,000 (763 of the writes from the fabric) | same netlist |
| cells | about 50,000 planned, limit 100,000 | 83,256 synthesized, 102,625 placed | 104,529 placed |
| utilization, core less keep-out | 50% base, at most 56% after the strip | 49.0% | 52.0% |
| SLVT share | at most 35% of cells | 14.3% | 14.1% |
| static IR drop, VDD and VSS | 3% per rail | 2.07% and 2.55% | 2.85% and 2.85% |
| power on the workload at TT | no limit | 112.9 mW (64.9 in SRAMs, estimate) | 113.5 mW |
| outline | 4 to 5, strip 5% lower | 220 x 275 um, 60,500 um2 | 220 x 261.25 um, 57,475 um2 |
| scan | full scan, 32 chains | 31 chains of 746 or 747 flops and one of 92, all shifted in simulation | the base's chains, same order |
| equivalence to the RTL, and between the revisions | proved | sign-off rtl and equiv checks passed | sign-off rtl and equiv checks passed; routed netlist equal to the base's (5.5 s) |
| pins against the base | west, east, south same; north same x, 13.75 um lower | | passes: 2,570 signal pins, 2,421 unchanged and 149 north pins 13.75 um lower |
| DRC, LVS, routing | no class beyond a stock block's | 0 DRC markers beyond a stock block's classes, LVS by trace, 0 router markers | 0 DRC markers beyond a stock block's classes, LVS by trace, 0 router markers |

SRAM power uses 5 mW for each 64x256 macro and 2 mW for each other macro, from the specification's
limits (`power.macro_mw`), added to the macros' own Liberty power in the power and IR-drop analysis.
The run records and the table of runs are in `runs/`.

## Building and testing

The test command, run by `.ci/run` on every landing, is

    make ci

It runs the sign-off command on the sources (`signoff run signoff/dddc.toml --only
lock,design,bench,mutants,coverage`), the flow through placement with its own stops (an unconstrained
endpoint, a constraint that matches nothing, an illegal macro, an unconnected supply, a port that meets logic without a buffer), the equivalence
proof of the synthesized netlist against the RTL from reset (`make equivalence`) and of the placed netlist against the synthesized one (`make equivalence-synthesis`), the early sign-off of the placed DEF, the floorplan and
scan check, the four-state reset check and the scan shift check on the placed netlist, the pin
comparison of the two outlines' floorplans, and the bad cases of the project's checks.

| target | does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | the flow's stages, each saving its database under `build/flow/base` (`VARIANT=strip` for the second outline) |
| `make signoff` | rebuilds both outlines from one netlist to GDS, runs the whole sign-off of each with `--record` (with `RELEASE=1`, with `--release` against the committed record instead), and the project's checks: floorplan and scan, four-state reset, scan shift, views and top-level reading, and for the second revision pin comparison, chain order and netlist equivalence |
| `make views` | the hand-off views of an outline (`VARIANT=base` or `strip`): GDS, abstract LEF, Liberty and SPEF at SS, TT and FF, routed netlist, SDC of both modes |
| `make picture`, `make congestion-picture` | the layout picture in `doc/images/` and the congestion picture of the last global route in `runs/images/` |
| `make hold-buffers` | the hold buffers of a routed outline by class and stage |
| `make fourstate`, `make scan-shift` | the project's four-state reset check and scan shift check (with `-bad` targets that must fail) |
| `make port-buffers-bad` | the flow's port buffer check on a small case, which it must refuse |
| `make model` | the Murphi protocol models (outside CI; needs the Debian package rumur) |
| `make model-reference` | the reference model's self-check |

`build/` is best a link to a scratch folder; nothing under it is committed. A stage reruns when the
content of its inputs or settings changes, not their dates (`scripts/stamp.py`).

## What is needed

- The sign-off command `signoff` (version 1.6d was used). Only its verdict SIGNOFF PASS signs the block
  off.
- The synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
  with their versions and the steps each one runs.
- OpenROAD (pictures), ImageMagick (picture palettes), KLayout with its Python module (GDS merge),
  Verilator, Python 3 and GNU make.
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
| `flow/` | the layout stages: floorplan, pins, power grid, scan, placement, clock tree, routing, hold ECO, final |
| `scripts/` | floorplan and scan check, scan shift bench writer, cell counts, GDS merge, picture, bump sources |
| `tools/` | everything that names the team's tools: make include, synthesis script, simulation and equivalence wrappers |
| `signoff/` | the sign-off configuration of each outline over a shared file, the specification's locked limits and the pending list |
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the review table and the integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
