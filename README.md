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
| 1.0 | 2b247f45b0e0a94cb8b33381e930d44216458761 | `v1.0` | the frozen RTL of commit b74456c in both outlines | `signoff/dddc_1.0.toml`, `signoff/dddc_strip_1.0.toml` (as `dddc.toml` and `dddc_strip.toml` then): SIGNOFF PASS in `release-1.0` and `release-1.0s`; whole again in `whole-1.0` and `whole-1.0s` |
| 1.1 | 57afcf2d274dc59d9a4bfcdf12f101f0ed0eb8c6 (release runs at e3d517aaa14bad5387dd21e4d29b309b9a77cc53, with records only added) | `v1.1` | `LOG_THRESHOLD` and `IRQ_STATUS` bit 3, a functional ECO on the 1.0 layouts, with spare cells | `signoff/dddc_1.1.toml`, `signoff/dddc_strip_1.1.toml` (as `dddc.toml` and `dddc_strip.toml` then): SIGNOFF PASS in `release-1.1r` and `release-1.1s`; whole again in `whole-1.1` and `whole-1.1s` |
| 1.2 | 59eae3d1705b30befdcada65de6e684e22feecc1 (built and signed off; release runs at a5a6aea74d346c173413f355292d053daafe2c80, with records only added) | `v1.2` | `IRQ_STATUS` bit 4 on each entry that the full error log refuses, a metal-only ECO on the spares of 1.1 | `signoff/dddc_1.2.toml`, `signoff/dddc_strip_1.2.toml`: SIGNOFF PASS in `release-1.2r` and `release-1.2s`; whole again in `whole-1.2` (base); the second outline's whole run did not finish |
| 2.0 | not released; built and signed off at 0e56dff5386d8fb670fe6fe26dfc1c7109784475 | none | the RTL of 1.2 with the read return mend, laid out anew for power in both outlines with the pins of 1.2, the `presetn` bound of one `clk` period and no supply pin in the keep-out | `signoff/dddc_2.0.toml`, `signoff/dddc_strip_2.0.toml`: SIGNOFF PASS in `signoff-09` and `signoff-09s` (30 passed each) (whole runs with `--record`; no release run) |

Each release's record is in `runs/`: `release-1.0.rst`, `release-1.1.rst` and `release-1.2.rst`, with
the whole sign-off records and the ECO records `eco-01-log-threshold.rst` and `eco-02-metal-only.rst`.
Release 2.0 has the baseline `power-01.rst`, the implementation records `v2-01-implementation.rst`,
`v2-02-clock-gates.rst` and `v2-03-read-return.rst`, the test record `v2-04-mark-command.rst`, and the
whole sign-off records `signoff-06-whole.rst` to `signoff-09-whole.rst`. The commits are given in full
because a tag may not travel with a copy of the repository. `make signoff` signs off 2.0;
`SIGNOFF_RELEASE=1.0`, `1.1` or `1.2` signs off an earlier release with its own configurations.

Releases 1.0 to 1.2 carry three faults that 2.0 mends. A waiting line of the read return buffer leaves
only when two cycles in a row bring no fresh line, so under steady traffic waiting lines and their
credits can be held for as long as the traffic lasts. Their constraints bound `presetn` to 10 ns
instead of one `clk` period. Their grid and abstracts have `VDD` and `VSS` pin shapes, and their bump
maps feed points, inside the keep-out (`signoff/pending`, row `release_1.x_keepout_pins`).

## Status

The figures below come from `signoff-09` and `signoff-09s`, `make signoff` on a clean clone of commit
0e56dff5386d8fb670fe6fe26dfc1c7109784475; later commits add tests, documents and records, and change
no RTL, constraint or layout script.

Release 2.0 is a new layout in both outlines of the RTL of 1.2 with the read return mend
(`eco/2.0/rtl.patch`; `ID` stays 0xDDDC0003), with the pins, pin order, outline and ports of 1.2 in
each outline. Its functional constraints are those of 1.2 with `presetn` bounded to one `clk` period
(`eco/2.0/constraints.patch`). Synthesis puts clock gates on the enables of register banks; every clock
gate is resized to one SLVT `ICGx5` before the clock tree, which is built from SLVT buffers; hold is
padded mostly on routed wires; SLVT cells of the data paths go back to LVT after route where 30 ps of
setup slack stays; the grid has M8 and M9 straps under the bump columns, whose pins stop at the
keep-out. The testbench, the bench patches and the bench's code vectors are locked and unchanged; the
new tests are files and patches of their own.

- Closed in this work: a test for the one-line fault of the register block that clears a waiting
  `MARK_CMD` when the table's engine does not take it, which the locked testbench passes. No RTL was
  changed. The port-level bench `tests/mark_cmd` gives `MARK_CMD` writes and reads while error events
  keep the engine at work and while a read in every cycle holds buffered writes from the table. `make
  mark-cmd` passes both cases on 2.0, and `make mark-cmd-bad` requires both to fail on a copy of the
  register block with the fault (17 of 32 entry reads wrong and 1,024 lines decoded without their
  mark; the read command not held under the lookups); both run in CI (`runs/v2-04-mark-command.rst`).
- Closed in the work before, at the commit of the figures: the read return order (a waiting line leaves
  in every cycle in which `out` is free and no fresh line arrives; `make read-return` passes five cases
  on 2.0, and each fails on 1.2, `runs/v2-03-read-return.rst`); `presetn` bounded to 889 ps like
  `rst_n`, met in both outlines; no pin shape in the keep-out, with the views check, the pin comparison
  and the floorplan check failing on any, and the bump map and IR analysis feeding no point there; the
  floorplan check reads the routing layers of the flow of the release it checks; the four-state check
  runs from the release of `rst_n` and holds the valid, ready, enable and credit outputs low while the
  codec is closed. Each new check has a bad case in CI. Both outlines are laid out again from one
  netlist: SIGNOFF PASS in `signoff-09` and `signoff-09s`, and every project check of `make signoff`
  passed.
- The ECO scripts of 1.1 (`eco/patch.py`, `flow/functional_eco.tcl`) and 1.2 (`eco/1.2/`,
  `flow/metal_*.tcl`, `scripts/splice_routes.py`) are outside the build of 2.0 and outside CI: 2.0
  holds its pins to the 1.0 floorplan of each outline, which those ECOs kept. They ran at the commits
  of 1.1 and 1.2 in the table above, and `make signoff SIGNOFF_RELEASE=1.1` or `1.2` runs them again.
  The RTL patches of 1.1 and 1.2 stay in the build, since the RTL of 2.0 is made from them.
- Open: the hold buffer target (6,440 and 6,591 against at most 3,163 and 4,035; `signoff/pending`);
  no release run of 2.0 and no tag `v2.0`, since a release run needs an empty pending list; the whole
  run of `SIGNOFF_RELEASE=1.2` in the second outline (`runs/signoff-07-whole.rst`).

Known weaknesses:

- The hold buffers of 2.0 are about as many as in 1.2 (6,440 and 6,591 against 6,326 and 8,070): the
  port class follows from the minimum input delay of 0 against the register at the mean arrival, and
  the gated registers hang on branches that part high in the tree (`runs/v2-01-implementation.rst`).
- The Vt recovery spends setup slack down to 30 ps by the flow's extraction; the sign-off's worst setup
  is +29.6 and +33.0 ps.
- `ID` reads 0xDDDC0003 in 2.0 as in 1.2, because the locked testbench expects that value, so software
  cannot tell from `ID` whether the read return mend is present.
- The head register adds 512 flops, so the 31 `clk` scan chains hold 763 or 764 flops, past the 750 of
  earlier plans; the plan now allows 770.
- The Liberty views leave out the exception that bounds `presetn` to `apb_pready` and the interrupts:
  the timing model writer warns that it drops exceptions with `-to`, so a top that times those arcs from
  the views may see them tighter than the constraints do.
- The read return bench uses clean and correctable lines only: no uncorrectable lines, marked devices,
  fabric writes or scrub, and its random runs have low coverage minimums.
- The mark command bench keeps automatic marks and the manager's updates off the entries that it
  writes, so their meeting with an APB write of the same entry is not checked there; it gives no
  `COUNT_CMD` (the locked testbench fails on the same fault on the count command's line, `mc-06` in
  `runs/v2-04-mark-command.rst`), and no other one-line fault of the register block was tried.
- The four-state bench ends its closed window when `fab_wr_ready` rises, since the opening is not seen
  at the pins, so the opening cycle is checked as closed; the time while `rst_n` is low and a reset in
  mid-run are not checked.
- The spare clusters of 2.0 were measured against the cells of the placement stage, not against the
  clock and hold buffers added later.
- `make signoff SIGNOFF_RELEASE=1.2` writes 1.2's layout pictures over the committed pictures of 2.0,
  which share their paths.
- In the second revision of 1.2 the patch changes two metal layers and two via layers more than in the
  base (the stub to `net16659`, drawn on M5 and M6 by the router's second pass).
- One mutant in control logic survives (`reg_done` stuck at 1 changes no value at the ports), and one
  hand-made mutant of the 1.1 logic (a clear of bit 3 that wins for one cycle, which the `pclk`
  synchronizer does not sample).
- A refusal after `LOG_DROP_COUNT` has saturated, and a refused scrub line, are reached by no bench run.
- A direct proof of a routed netlist against the RTL is not made: the equivalence checker proves the
  synthesized netlist of 2.0 equal to the RTL of 2.0, and the sign-off's `equiv` holds each layout to
  that netlist; the sign-off's `rtl` check leaves some compare points to random cycles.
- The patch generators of 1.1 and 1.2 find changed sinks, patch points and reusable nets by random
  simulation; a wrong match shows only in the proofs that follow.
- The port budgets count from the register nearest the mean clock arrival, and that pick moves the
  worst setup slack by a few ps on a small change of the tree (`runs/signoff-05-whole.rst`).
- SRAM paths and power rest on typical-only macro views, so those figures are estimates. The committed
  Liberty views are large (about 7 MB each).

## Targets and results

| target | limit or aim of 2.0 | 2.0 base | 2.0 second revision | 1.2 (base / second) |
|---|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 889 ps, 27 ps uncertainty, 5% OCV; at least +20 ps | +29.6 ps | +33.0 ps | +25.1 / +20.7 ps |
| hold at FF, both modes | 8 ps uncertainty; at least +5 ps | +9.1 ps | +9.1 ps | +7.5 / +8.5 ps |
| power at TT on the workload outside the SRAMs | at most 43.3 / 43.8 mW | 40.9 mW (-15.0%) | 40.9 mW (-16.0%) | 48.1 / 48.7 mW |
| power at TT on the workload, total | below 1.2's | 105.8 mW (64.9 in SRAMs, estimate) | 105.8 mW | 113.0 / 113.6 mW |
| clock insertion delay at SS, mean | at most 240 ps; sign-off `clocks` passes | 233.4 ps (`clocks` passes) | 232.3 ps (`clocks` passes) | 292 / 323 ps |
| hold buffers, project's classes | at most half of 1.2's | 6,440 (missed) | 6,591 (missed) | 6,326 / 8,070 |
| static IR drop, VDD and VSS | 3% per rail; at most 2.5% | 1.00% and 1.49% | 1.52% and 1.04% | 2.08% and 2.55% / 2.85% and 2.85% |
| SLVT share | at most 35% of cells; not above 1.2's | 3.0% | 4.2% | 14.2% / 13.9% |
| utilization, core less keep-out | 50% base, at most 56% after the strip | 48.7% | 51.4% | 49.3% / 52.2% |
| clean / corrected read latency | at most 4 / 11 cycles | 4 / 10 (bench) | same netlist | 4 / 10 |
| read and write throughput | 1,000 lines per kcycle each | 1,000 and 1,000 | same netlist | 1,000 and 1,000 |
| waiting lines of the read return buffer | leave in every free cycle without a fresh line | 5 of 5 cases pass (`make read-return`) | same netlist | each case fails |
| cells | about 50,000 planned, limit 100,000 at synthesis | 77,988 synthesized, 96,661 placed | 97,271 placed | 83,385; 103,985 / 105,912 placed |
| clock gates | clock gating throughout | 789 `ICGx5` SLVT (245 of the RTL, 544 from synthesis) | the same | 245 |
| scan | full scan, 32 chains of at most 770 | 31 `clk` chains of 763 or 764 and one `pclk` chain of 92, all shifted in simulation | the base's chains, shifted | 747 or 748 |
| spares | the mix of 1.1, a cluster within about 20 um of every cell | 102 clusters, every placed cell within 19.3 um after placement | 104 clusters, within 18.7 um | 103 / 105 clusters, within 19.1 / 19.0 um |
| pins against 1.2 and the base | 1.2's pins, order, outline and ports; north 13.75 um lower in the second; no pin shape in the keep-out | `frozen` against the 1.0 floorplan passes; 0 pin shapes in the keep-out | `frozen` passes; pin comparison passes, 2,570 pins, 0 shapes in the keep-out | |
| reset bounds | `rst_n` and `presetn` within one `clk` period | both met (sign-off `slack`) | both met | `presetn` bounded to 10 ns |
| equivalence | proved | synthesized netlist equal to the RTL of 2.0; sign-off `rtl` and `equiv` passed | the same, and equal to the base's | the same |
| DRC, LVS, routing | no class beyond a stock block's | 0 DRC markers beyond a stock block's classes, LVS by trace, 0 router markers | the same | the same |

Figures of 2.0 come from `signoff-09` and `signoff-09s` (`make signoff` on a clean clone of commit
0e56dff5386d8fb670fe6fe26dfc1c7109784475), the hold buffers from `make hold-buffers` on the same layouts' working build, those of 1.2
from `signoff-05` and `signoff-05s` and `power-01` and `power-01s`; figures of 1.0 and 1.1 are in their
run records. Utilization and SLVT share are the project's floorplan check, over the core less the
keep-out. Power is split by `make power-split`, the clock tree measured by `make clock-report` and the
hold buffers counted by `make hold-buffers`, each on the layout that the sign-off judged. SRAM power
adds the specification's `power.macro_mw` to the macros' own Liberty power. The table of runs is
`runs/README.rst`.

## Building and testing

The test command, run by `.ci/run` on every landing, is

    make ci

It runs the sign-off command on the sources of release 2.0 (`signoff run signoff/dddc_2.0.toml --only
lock,design,bench,mutants,coverage`, on the frozen sources with the patches of `eco/`, `eco/1.2/` and
`eco/2.0/`), the flows of 1.0 and 2.0 through placement with their own stops, the equivalence proofs of
the synthesized netlists of 1.0 and 2.0 against their RTL, the early sign-off, the floorplan and scan
check, the four-state checks of the sources of 1.1, 1.2 and 2.0, the scan shift check, the read return
cases on 2.0 and 1.2, the mark command cases on 2.0 and on a copy with a fault, the pin comparison, the
bench of each ECO on the RTL before it, which must fail, and the bad cases of the project's checks.

| target | does |
|---|---|
| `make v2-synth`, `v2-floorplan`, `v2-place`, `v2-cts`, `v2-grt`, `v2-route`, `v2-eco`, `v2-final` | the flow of release 2.0 (`flow/2.0/`), each stage saving its database under `build/flow/2.0/base` (`VARIANT=strip` for the second outline) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | the flow of release 1.0, each stage saving its database under `build/flow/base` |
| `make eco-final`, `make metal-final` | the functional ECO of 1.1 (`7_final`) and the metal-only ECO of 1.2 (`8_final`) on an outline (`eco/README.rst`) |
| `make signoff` | builds release 2.0 in both outlines, and the 1.0 floorplans, against whose pins 2.0 is held; runs the whole sign-off of each outline with `--record` (`RELEASE=1`: `--release`) and the project's checks; `SIGNOFF_RELEASE=1.0`, `1.1` or `1.2` signs off that release with its own configurations instead |
| `make clock-tree-trial TRIAL=NAME` | one trial of the tree builder on the 2.0 placement of an outline, with the clock gates resized (`TRIAL_GATE`) and other options, for judging trees before any route (`tools/README.rst`) |
| `make power-split`, `make clock-report`, `make hold-buffers` | the power by class and the clock tree at SS and FF from a sign-off output folder (`SIGNOFF_OUT`), and the hold buffers by class |
| `make eco12-points` | chooses the patch points and chain link of 1.2 from both 1.1 layouts (writes `eco/1.2/patch_points.txt`) |
| `make views`, `make views-commit` | the hand-off views of an outline (GDS, abstract LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC), and the copy of its LEF and Liberty into `views/`, which the sign-off's `rebuilt` check holds |
| `make picture`, `make fourstate`, `make scan-shift`, `make model` | the layout picture, the four-state and scan shift checks (with `-bad` targets), the Murphi models (outside CI; Debian package rumur) |
| `make read-return`, `make read-return-bad` | the read return order on the sources of 2.0, and on those of 1.2, where each case must fail |
| `make mark-cmd`, `make mark-cmd-bad` | the mark table commands while the table's engine is at work, on the sources of 2.0, and on a copy of their register block that drops a waiting `MARK_CMD`, where each case must fail |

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
| `rtl/`, `tb/`, `tests/`, `model/` | the frozen RTL of 1.0, the testbench, the unit, four-state, read return and mark command benches, the reference model and the Murphi models |
| `constraints/`, `flow/`, `scripts/` | SDC by mode, the layout stages of 1.0 with the ECO stages of 1.1 and 1.2, those of 2.0 in `flow/2.0/`, and the project's scripts |
| `eco/` | the patches and ECO scripts of 1.1, of 1.2 in `eco/1.2/`, and the RTL, constraints and bench patches of 2.0 in `eco/2.0/` |
| `tools/` | everything that names the team's tools |
| `views/` | the committed hand-off views of release 2.0 (abstract LEF and Liberty at SS, TT and FF of each outline), and those of 1.2 under `views/1.2/` |
| `signoff/` | one configuration for each release and outline over shared files, and the specification's locked limits |
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the review table, the integration notes and the spare cells (`spares.rst`) |
| `runs/` | the table of runs and a record of each run that decided something |
