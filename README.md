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

| release | commit | tag | what it is | signed off by |
|---|---|---|---|---|
| 1.0 | 2b247f45b0e0a94cb8b33381e930d44216458761 | `v1.0` | the frozen RTL of commit b74456c in both outlines | `signoff/dddc_1.0.toml`, `signoff/dddc_strip_1.0.toml` (as `dddc.toml` and `dddc_strip.toml` then): SIGNOFF PASS in `release-1.0` and `release-1.0s` |
| 1.1 | 57afcf2d274dc59d9a4bfcdf12f101f0ed0eb8c6 (release runs at e3d517aaa14bad5387dd21e4d29b309b9a77cc53, with records only added) | `v1.1` | `LOG_THRESHOLD` and `IRQ_STATUS` bit 3, a functional ECO on the 1.0 layouts, with spare cells | `signoff/dddc_1.1.toml`, `signoff/dddc_strip_1.1.toml` (as `dddc.toml` and `dddc_strip.toml` then): SIGNOFF PASS in `release-1.1r` and `release-1.1s` |
| 1.2 | 59eae3d1705b30befdcada65de6e684e22feecc1 (built and signed off; release runs at a5a6aea74d346c173413f355292d053daafe2c80, with records only added) | `v1.2` | `IRQ_STATUS` bit 4 on each entry that the full error log refuses, a metal-only ECO on the spares of 1.1 | `signoff/dddc_1.2.toml`, `signoff/dddc_strip_1.2.toml`: SIGNOFF PASS in `release-1.2r` and `release-1.2s` |

Each release's record is in `runs/`: `release-1.0.rst`, `release-1.1.rst` and `release-1.2.rst`, with
the whole sign-off records and the ECO records `eco-01-log-threshold.rst` and `eco-02-metal-only.rst`. The commits are given in full
because a tag may not travel with a copy of the repository.

## Status

Release 1.2 sets `IRQ_STATUS` bit 4 on every entry that the full error log refuses, forwards it to
`irq_ce` with `irq_log_en` as bit 3 is, and reads `ID` 0xDDDC0003; no port changes. Its RTL is that of
1.1 with `eco/1.2/rtl.patch`. In both outlines the change is made in metal alone from 12 spare cells
of 1.1 (a scan flop, a buffer and ten gates from the three nearest clusters): every cell, filler and
tie cell of 1.1 stays where it is, and M7 to M9 do not change. The base's patch changes M1 to M4 and
V1 to V3, the second revision's M1 to M6 and V1 to V5 (`runs/eco-02-metal-only.rst`).

- Closed: releases 1.0, 1.1 and 1.2. For 1.2 in both outlines: the specification, the bench case
  (which fails on the RTL of 1.1, `make eco12-bench-bad`), the spare patch and its proofs, the whole
  sign-off from a clean clone (`signoff-05`, `signoff-05s`: SIGNOFF PASS, with the `[frozen]` check
  holding 1.1's cells, fillers, clock tree and untouched layers), the project's checks (proofs, scan
  shift through all 32 chains, pin comparison, chain order, views, top-level reading), and the
  release runs with the lock and record checks (`release-1.2r`, `release-1.2s`: SIGNOFF PASS, 31
  passed each). Tag `v1.2` is on the commit that adds the release record.
- Open: `make signoff SIGNOFF_RELEASE=1.0` and `1.1` were not run whole since the configurations
  were split; partial runs of those configurations on the rebuilt layouts passed (`so-check-10`,
  `so-check-11`), and the 1.0 and 1.1 base layouts rebuild with the sha256 of their records
  (`runs/release-1.2.rst`, `runs/signoff-05-whole.rst`). The weaknesses below stay open.

Known weaknesses:

- The second revision keeps about 0.15 points of IR-drop margin on each rail (2.85% and 2.85% in
  `signoff-05s`), because at its height each rail's nearest bump row is about 43 um from one edge.
- In the second revision the 1.2 patch changes two metal layers and two via layers more than in the
  base: the stub to `net16659`, a net that already ran on M5 and M6, was drawn there by the router's
  second pass. Forcing it below M5 was not tried.
- One mutant in control logic survives (`reg_done` stuck at 1 changes no value at the ports), and one
  hand-made mutant of the 1.1 logic (a clear of bit 3 that wins for one cycle, which the `pclk`
  synchronizer does not sample). All eleven hand-made mutants of the 1.2 logic are caught.
- A refusal after `LOG_DROP_COUNT` has saturated, and a refused scrub line, are reached by no bench run.
- The sign-off's `equiv` compares each layout with the released synthesized netlist carrying the
  patches, not with a resynthesis of the new RTL; the equivalence checker proves the patched netlist
  equal to the resynthesis. A direct proof of a routed netlist against the RTL was undecided after 30
  minutes in 1.0 and was not repeated; the sign-off's `rtl` check leaves 342 of 72,878 compare
  points of the 1.2 base to random cycles.
- The patch generators find changed sinks, patch points and reusable nets by random simulation; a
  wrong match shows only in the proofs that follow, as one did in a try for 1.2.
- The port budgets count from the register nearest the mean clock arrival, and that pick moves the
  worst setup slack by a few ps on a small change of the tree: in 1.2 it moved the base's by +2.6 ps and the second revision's by -1.8 ps, with no cell or delay of either path changed (`runs/signoff-05-whole.rst`).
- About 6,300 hold buffers remain in the base, mostly on input ports. SRAM paths and power rest on
  typical-only macro views, so those figures are estimates. The committed Liberty views are large
  (about 7 MB each).

## Targets and results

| target | limit | base 1.2 | second revision 1.2 | 1.1 (base / second) |
|---|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 889 ps, 27 ps uncertainty, 5% OCV | +25.1 ps | +20.7 ps | +22.5 / +22.5 ps |
| hold at FF, both modes | 8 ps uncertainty | +7.5 ps | +8.5 ps | +7.5 / +8.5 ps |
| clean / corrected read latency | at most 4 / 11 cycles | 4 / 10 (bench) | same netlist | 4 / 10 |
| read and write throughput | 1,000 lines per kcycle each | 1,000 and 1,000 | same netlist | 1,000 and 1,000 |
| cells | about 50,000 planned, limit 100,000 at synthesis | 83,385 in the patched synthesized netlist, 103,985 placed | 105,912 placed | 83,374; 103,985 / 105,912 placed |
| utilization, core less keep-out | 50% base, at most 56% after the strip | 49.3% | 52.2% | 49.3% / 52.2% |
| SLVT share | at most 35% of cells | 14.2% | 13.9% | 14.2% / 13.9% |
| static IR drop, VDD and VSS | 3% per rail | 2.08% and 2.55% | 2.85% and 2.85% | 2.08% and 2.55% / 2.85% and 2.85% |
| power on the workload at TT | no limit | 113.0 mW (64.9 in SRAMs, estimate) | 113.6 mW (64.9 in SRAMs, estimate) | 113.0 / 113.6 mW |
| outline | 4 to 5, strip 5% lower | 220 x 275 um | 220 x 261.25 um | unchanged |
| scan | full scan, 32 chains of at most 750 | 31 `clk` chains of 747 or 748 and one `pclk` chain of 92, all 32 shifted in simulation | the base's chains, shifted | 747 or 748, and 92 |
| ECO against the 1.1 layout | metal only, every 1.1 cell in place | 0 cells added, removed, moved or resized; 12 spares used; 27 nets rerouted; M1 to M4, V1 to V3 | 0 cells added, removed, moved or resized; 12 spares used; 27 nets rerouted; M1 to M6, V1 to V5 | 1.1 against 1.0: 1,492 / 1,515 cells added, 132 removed |
| equivalence | proved | sign-off `rtl` and `equiv` passed; patched netlist equal to the new synthesis | the same, and equal to the base's | the same |
| pins against the base | west, east, south same; north same x, 13.75 um lower | | passes, 2,570 pins | passes |
| DRC, LVS, routing | no class beyond a stock block's | 0 DRC markers beyond a stock block's classes, LVS by trace, 0 router markers | the same | the same |

Figures of 1.2 come from `signoff-05` and `signoff-05s` (`make signoff` on a clean clone of commit
59eae3d; the release runs `release-1.2r` and `release-1.2s` at a5a6aea gave the same figures), those
of 1.1 from `signoff-04` and `signoff-04s`; figures of 1.0 are in
`runs/release-1.0.rst`. Utilization and SLVT share are the project's floorplan check, over the core
less the keep-out. SRAM power adds the specification's `power.macro_mw` to the macros' own Liberty
power. The table of runs is `runs/README.rst`.

## Building and testing

The test command, run by `.ci/run` on every landing, is

    make ci

It runs the sign-off command on the sources of release 1.2 (`signoff run signoff/dddc_1.2.toml
--only lock,design,bench,mutants,coverage`, on the frozen sources with the patches of `eco/` and
`eco/1.2/`), the flow of the released layout through placement with its own stops, the equivalence
proofs of the synthesized netlists (1.0 against its RTL, the syntheses of the 1.1 and 1.2 RTL against
theirs, and each patched netlist against its synthesis), the early sign-off, the floorplan and scan
check, the four-state and scan shift checks, the pin comparison, the bench of each ECO on the RTL
before it, which must fail, and the bad cases of the project's checks.

| target | does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | the flow of release 1.0, each stage saving its database under `build/flow/base` (`VARIANT=strip` for the second outline) |
| `make eco-final`, `make metal-final` | the functional ECO of 1.1 (`7_final`) and the metal-only ECO of 1.2 (`8_final`) on an outline (`eco/README.rst`) |
| `make signoff` | rebuilds both outlines of 1.0 from one netlist, applies the ECOs of 1.1 and 1.2, runs the whole sign-off of each outline with `--record` (`RELEASE=1`: `--release`) and the project's checks; `SIGNOFF_RELEASE=1.0` or `1.1` signs off that release with its own configurations instead |
| `make eco12-points` | chooses the patch points and chain link of 1.2 from both 1.1 layouts (writes `eco/1.2/patch_points.txt`) |
| `make views`, `make views-commit` | the hand-off views of an outline (GDS, abstract LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC), and the copy of its LEF and Liberty into `views/`, which the sign-off's `rebuilt` check holds |
| `make picture`, `make fourstate`, `make scan-shift`, `make model` | the layout picture, the four-state and scan shift checks (with `-bad` targets), the Murphi models (outside CI; Debian package rumur) |

`build/` is best a link to a scratch folder; nothing under it is committed. A stage reruns when the
content of its inputs or settings changes, not their dates (`scripts/stamp.py`).

## What is needed

- The sign-off command `signoff` (version 1.6d was used). Only its verdict SIGNOFF PASS signs the block
  off.
- The synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
  with their versions and the steps each one runs.
- OpenROAD (pictures, `scripts/clock_reference.tcl`), ImageMagick, KLayout with its Python module (GDS
  merge), Verilator, Python 3 and GNU make.
- The ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), from which the flow reads
  the libraries, LEF and macro views at run time.

## Contents

| folder | holds |
|---|---|
| `rtl/`, `tb/`, `tests/`, `model/` | the frozen RTL of 1.0, the testbench, unit and four-state benches, the reference model and the Murphi models |
| `constraints/`, `flow/`, `scripts/` | SDC by mode, the layout stages with the ECO stages of 1.1 and 1.2, and the project's scripts |
| `eco/` | the patches and ECO scripts of 1.1, and of 1.2 in `eco/1.2/` |
| `tools/` | everything that names the team's tools |
| `views/` | the committed hand-off views of release 1.2 (abstract LEF and Liberty at SS, TT and FF of each outline) |
| `signoff/` | one configuration for each release and outline over shared files, and the specification's locked limits |
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the review table, the integration notes and the spare cells (`spares.rst`) |
| `runs/` | the table of runs and a record of each run that decided something |
