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

## Releases

| release | commit | tag | what it is | sign-off |
|---|---|---|---|---|
| 1.0 | 2b247f45b0e0a94cb8b33381e930d44216458761 | `v1.0` | the frozen RTL of commit b74456c in both outlines | SIGNOFF PASS in the release runs `release-1.0` and `release-1.0s` (`runs/release-1.0.rst`) |
| 1.2 | not released | | `IRQ_STATUS` bit 4, a metal-only ECO on the spares of 1.1 | not signed off (section Status) |
| 1.1 | 57afcf2d274dc59d9a4bfcdf12f101f0ed0eb8c6 (built and signed off); release runs at e3d517aaa14bad5387dd21e4d29b309b9a77cc53 (57afcf2 with records only) | `v1.1`, on the commit that adds the release record | 1.0 with `LOG_THRESHOLD` and the error log's interrupt, as a functional ECO on the 1.0 layouts, with spare cells | SIGNOFF PASS in `signoff-04` and `signoff-04s` and in the release runs `release-1.1r` (base) and `release-1.1s` (second revision), both with the lock check, and `release-1.1` (base, earlier commit) (`runs/release-1.1.rst`) |

The commits are given in full because a tag may not travel with a copy of the repository.

## Status

Release 1.2 (work in progress, not signed off): `IRQ_STATUS` bit 4 is set on every entry that the full
error log refuses and is forwarded to `irq_ce` with `irq_log_en`; `ID` reads 0xDDDC0003. The RTL and
bench changes are `eco/1.2/rtl.patch` and `eco/1.2/bench.patch`; the metal-only ECO on the spare cells
of 1.1 is `make metal-final` (`eco/README.rst`, `runs/eco-02-metal-only.rst`). Sign-off configurations
now exist for each release and outline (`signoff/dddc_1.0.toml`, `dddc_1.1.toml`, `dddc_1.2.toml` and
the `dddc_strip_*` ones); `make signoff` signs off 1.2 and `SIGNOFF_RELEASE=1.0` or `1.1` an earlier
release.

- Closed: releases 1.0 and 1.1 as below (figures of 1.1 from commit 57afcf2). For 1.2, in working
  runs at commit 59eae3d: the bench case (fails on the RTL of 1.1 in `make eco12-bench-bad`), the
  patched synthesized netlist proved equal to the synthesis of the 1.2 RTL, both outlines patched from
  12 spares each with 0 router markers and the flow's setup and hold equal to 1.1's, and, on the
  previous patch mapping, the project's proofs, scan shift, pin and chain checks and the sign-off's
  frozen check of both outlines.
- Open: the whole sign-off of release 1.2 on commit 59eae3d in both outlines (the runs were started
  from a clean clone and stopped unfinished for want of session time); a whole sign-off of the base on
  the previous patch mapping (commit b5c8e1b) gave SIGNOFF PASS with 30 checks passed, but its output
  was removed with its build folder and that layout is superseded. No release run, no tag `v1.2`, and
  the README's figures below are still those of 1.1. The second revision's patch changes M1 to M6 and
  V1 to V5, the base's M1 to M4 and V1 to V3 (`runs/eco-02-metal-only.rst`).

Known weaknesses:

- The second revision keeps only about 0.15 points of IR-drop margin on each rail (2.85% and 2.85% in run
  `signoff-04s`), because at its height each rail's nearest bump row is about 43 um from one edge.
  Two extra M9 strap sets of the grid land nowhere and could feed those corners; that was not tried.
- One mutant in control logic survives (19 of 20 caught): `reg_done` stuck at 1 in the APB bridge's
  response logic changes no value at the ports, since the response words it reloads take their final
  values at the same edge as before, so no bench check can catch it. Of six hand-made mutants of the
  new logic, one survives for the same kind of reason: a clear of `IRQ_STATUS` bit 3 that wins for one
  cycle dips only the internal level, which the `pclk` synchronizer does not sample.
- The sign-off's `equiv` check compares the layouts with the released synthesized netlist carrying
  the same patch (`dddc_patched.v`), not with the resynthesis of the new RTL: against the resynthesis,
  which maps the encoder's and syndrome's parity trees anew, it left 67 register states undecided
  (run `try-base` in `runs/eco-01-log-threshold.rst`). The equivalence checker proves the patched
  netlist equal to the resynthesis and the resynthesis equal to the new RTL, and the sign-off's `rtl`
  check compares the layouts with the new RTL directly.
- The patch generator finds changed registers and reusable nets by random simulation. It is not a
  proof; a wrong match shows only in the proofs that follow, as one did in a first try.
- The ten new flops end ten `clk` chains, not the short `pclk` chain, whose ends are timed against
  `pclk`; the sign-off's crossing check failed the first placement there (`try-base`).
- The equivalence checker proves the netlists only in functional mode (`scan_en` and `test_mode`
  low) and from reset. A direct proof of a placed or routed netlist against the RTL was not repeated
  for 1.1; in 1.0 it was still undecided after 30 minutes.
- The sign-off's `rtl` check leaves some register next states to its 64 random runs (in 1.0, 336 in
  the base and 351 in the second revision of 23,247).
- The port budgets' reference register is read about 1 to 7 ps apart by the router and by the
  sign-off, depending on the layout, so the hold ECO stage of 1.0 repairs the `clk` ports' hold 8 ps
  early (`runs/route-07-eco.rst`).
- The port budgets count from the register nearest the mean clock arrival, and that pick can change
  on a small change of the tree: in 1.1 it moved the worst setup slack by -1.4 ps in the base and
  +2.6 ps in the second revision with no cell of the path changed (`runs/signoff-04-whole.rst`).
- About 6,300 hold buffers remain in the base, mostly on input ports, whose minimum input delay of 0
  the constraints fix.
- SRAM paths and power rest on typical-only macro views, so those figures are estimates.
- The committed Liberty views are large (about 7 MB each), since they time every one of the 2,570
  ports at each corner.

## Targets and results

| target | limit | base 1.0 | base 1.1 | second revision 1.0 | second revision 1.1 |
|---|---|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 889 ps, 27 ps uncertainty, 5% OCV | +23.9 ps | +22.5 ps | +19.9 ps | +22.5 ps |
| hold at FF, both modes | 8 ps uncertainty | +6.8 ps | +7.5 ps | +8.5 ps | +8.5 ps |
| clean / corrected read latency | at most 4 / 11 cycles | 4 / 10 (bench) | 4 / 10 | same netlist | same netlist |
| read and write throughput | 1,000 lines per kcycle each | 1,000 and 1,000 | 1,000 and 1,000 | same netlist | same netlist |
| cells | about 50,000 planned, limit 100,000 | 83,256 synthesized, 102,625 placed | 83,374 in the patched synthesized netlist, 103,985 placed (1,236 of them spares) | 104,529 placed | 105,912 |
| utilization, core less keep-out | 50% base, at most 56% after the strip | 49.0% | 49.3% | 52.0% | 52.2% |
| SLVT share | at most 35% of cells | 14.3% | 14.2% | 14.1% | 13.9% |
| static IR drop, VDD and VSS | 3% per rail | 2.07% and 2.55% | 2.08% and 2.55% | 2.85% and 2.85% | 2.85% and 2.85% |
| power on the workload at TT | no limit | 112.9 mW (64.9 in SRAMs, estimate) | 113.0 mW (64.9 in SRAMs, estimate) | 113.5 mW | 113.6 mW (64.9 in SRAMs) |
| outline | 4 to 5, strip 5% lower | 220 x 275 um | unchanged | 220 x 261.25 um | unchanged |
| scan | full scan, 32 chains | 31 chains of 746 or 747 flops and one of 92 | 31 of 747 or 748 and one of 92, all shifted in simulation | the base's chains | the base's chains, shifted |
| ECO against the 1.0 layout | every 1.0 cell in place | | 0 moved, 132 removed, 1,492 added, 0 resized, 983 nets rerouted | | 0 moved, 132 removed, 1,515 added, 0 resized, 1,031 nets rerouted |
| equivalence | proved | sign-off rtl and equiv passed | sign-off rtl and equiv passed; patched netlist equal to the new synthesis | sign-off rtl and equiv passed; equal to the base's | sign-off rtl and equiv passed; patched netlist equal to the new synthesis and to the base's |
| pins against the base | west, east, south same; north same x, 13.75 um lower | | | passes, 2,570 pins | passes, 2,570 pins, 149 north pins 13.75 um lower |
| DRC, LVS, routing | no class beyond a stock block's | 0 DRC markers beyond a stock block's classes, LVS by trace, 0 router markers | same | same | 0 DRC markers beyond a stock block's classes, LVS by trace, 0 router markers |

Figures of 1.0 come from `release-1.0` and `release-1.0s`, those of 1.1 from `signoff-04` and
`signoff-04s`; the project's floorplan check gives utilization and SLVT share over the core less the
keep-out. SRAM power uses 5 mW for each 64x256 macro and 2 mW for each other macro, from the
specification's limits (`power.macro_mw`), added to the macros' own Liberty power in the power and
IR-drop analysis. The run records and the table of runs are in `runs/`.

## Building and testing

The test command, run by `.ci/run` on every landing, is

    make ci

It runs the sign-off command on the sources of release 1.1 (`signoff run signoff/dddc_1.2.toml --only
lock,design,bench,mutants,coverage`, on the frozen sources with the patches of `eco/` and `eco/1.2/`), the flow of
the released layout through placement with its own stops (an unconstrained endpoint, a constraint
that matches nothing, an illegal macro, an unconnected supply, a port that meets logic without a
buffer), the equivalence proofs of the released synthesized netlist against the released RTL from
reset (`make equivalence`), of the placed netlist against the synthesized one (`make
equivalence-synthesis`), of the new RTL's synthesized netlist against the new RTL (`make
eco-equivalence`) and of the patched released netlist against that synthesis (`make
eco-netlist-proof`), the early sign-off of the placed DEF, the floorplan and scan check, the
four-state reset check on the new RTL and the scan shift check on the placed netlist, the pin
comparison of the two outlines' floorplans, the new bench on the 1.0 RTL, which must fail (`make
eco-bench-bad`), and the bad cases of the project's checks.

| target | does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | the flow's stages, each saving its database under `build/flow/base` (`VARIANT=strip` for the second outline) |
| `make signoff` | rebuilds both outlines of release 1.0 from one netlist to GDS, applies the functional ECO of release 1.1 to each, runs the whole sign-off of each with `--record` (with `RELEASE=1`, with `--release` against the committed record instead), and the project's checks: floorplan and scan, four-state reset, scan shift, views and top-level reading, the proofs of the patched netlist and its bad case, and for the second revision pin comparison, chain order and netlist equivalence |
| `make eco-sources`, `eco-synth`, `eco-final` | the patched copy of the sources in `build/eco/`, its synthesis, and an outline's functional ECO (`7_0_patch`, `7_1_eco`, `7_final`) on its released layout |
| `make eco-proof`, `eco-proof-bad`, `eco-netlist-proof`, `eco-equivalence`, `eco-bench-bad` | the proofs of release 1.1 and their failing cases (section Status) |
| `make views-commit` | copies an outline's abstract LEF and Liberty views into `views/`, where the sign-off's `rebuilt` check holds them |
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
| `flow/` | the layout stages: floorplan, pins, power grid, scan, placement, clock tree, routing, hold ECO, final, and the functional ECO of release 1.1 |
| `scripts/` | floorplan and scan check, scan shift bench writer, cell counts, GDS merge, picture, bump sources, the port budgets' reference register in a sign-off output (`clock_reference.tcl`) |
| `tools/` | everything that names the team's tools: make include, synthesis script, simulation and equivalence wrappers |
| `eco/` | release 1.1: the RTL and bench patches on the frozen sources, the patch generator and the make rules of the ECO |
| `views/` | the committed hand-off views of release 1.1: abstract LEF and Liberty at SS, TT and FF of each outline (generated by `make views-commit`) |
| `signoff/` | the sign-off configuration of each outline over a shared file, the specification's locked limits and the pending list |
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the review table and the integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
