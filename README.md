# Sultrywind-PSE partition search engine

`pse` chooses the AV1 coding-tree partition of each 64x64 superblock in a
cloud transcoding SoC. It forms the rate-distortion cost of every candidate
that mode decision sends, merges the quad tree bottom-up in two merge lanes
and streams the winning partitions, with the mode records of their leaf
blocks, to the entropy coder. The block is hardened flat in ASAP7 at
1.0625 GHz (941 ps on `core_clk`), with eight `fakeregfile_128x64` cost banks
and two `fakeram7_256x256` mode-record buffers. The RTL is frozen with the
outline below.

**Release 1.0** is signed off: commit a8f1680, release run 009
(`runs/009-release-1.0.rst`), which rebuilt the level from a clean checkout and
ended in **SIGNOFF PASS** with the release bars. Every figure below comes from
that run unless another run is named. The plain sign-off run 008 of the same
layout (`runs/008-clean-signoff.rst`, commit 417a732, `make signoff` from a
clean checkout without `--record`) gave the same figures.

![floorplan: mode buffers 0 and 1 at the sides, cost banks 0 to 7 in the middle, placed cells in grey, signal pins in red, M7 wiring](doc/img/pse.png)

## Targets and results

| Target | Limit | Measured | From |
|---|---|---|---|
| clock `core_clk`, setup at SS, 5% OCV, 28 ps uncertainty | 941 ps, slack at least 0 | +31.4 ps (`func`), +3,371.7 ps (`shift`) | sign-off |
| hold, SS / TT / FF, both modes | slack at least 0 | +15.0 / +10.6 / +6.1 ps | sign-off |
| placed timing at SS (`func`) | WNS no worse than -47 ps | +8.0 ps | flow |
| cells | about 50,000, ceiling 100,000 | 44,252 synthesised at `LANES` = 2, 54,082 routed | synthesis and flow |
| outline | 1.2:1, cells at 48% of the area left by macros and halos, die area at most 26,366.6 um2 | 177.876 x 148.230 um = 26,366.6 um2, 47.98% | floorplan check and sign-off goal |
| throughput (`superblock_cycles`) | at most 384 cycles | 342 | bench workload run |
| merge latency at the bank pins | at most 11 cycles | 10 (1,700 nodes, routed netlist) | latency check |
| static IR drop per rail | at most 3% | 2.03% (`VDD`), 1.94% (`VSS`) | sign-off |
| SLVT share of cells | at most 28% | 11.8% routed | Vt mix check |
| DRC and router violations | 0 | 0 and 0 | sign-off |
| LVS | clean | 7 of 7 items | sign-off |
| coverage of the RTL by the bench | 90% of lines and branches | 100% and 100% | sign-off |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | sign-off |
| clock skew at the flops, SS | (no limit) | 27.2 ps, port registers within 9.7 ps of the mean (limit 47 ps) | clock check and sign-off |
| power at TT, workload activity | (no limit) | 101.7 mW, 94.9 mW of it the macros' stated figures | sign-off |

Worst hold slack by class of path end (`make hold-classes`, release run):

| Class | SS (ps) | TT (ps) | FF (ps) |
|---|---|---|---|
| port inputs | 62.5 | 43.1 | 29.2 |
| port outputs | 83.5 | 57.6 | 41.3 |
| register to register | 15.0 | 10.6 | 8.3 |
| clock gate enables | 121.0 | 82.4 | 59.0 |
| into macro pins | 49.1 | 21.6 | 6.1 |
| out of macro pins | 226.5 | | 210.2 |
| synchronisers | 36.4 | 23.5 | 14.7 |

The two modes give the same figures. The paths out of the macros are timed on
the routed database at SS and FF, since the sign-off facts class each end by
its worst path only.

## What is closed and what is open

Closed: the full-size RTL with `LANES` = 2 and its frozen outline, the bench
and reference model, constraints for `func` and `shift`, the layout through
GDS, the hand-off views and their checks (delivered SDC against the
project's constraints, Liberty against flat timing, the block behind an
encoder core's clock tree), the whole sign-off run with the release bars
(every group passes), and the project's own checks, each seen to fail on its
bad case. `signoff/pending` does not exist, because no check is missed.

Open, and listed here because no check fails on them:

- Mutant 107 (`rtl/pse_merge_lane.sv:180`, `late[12]` stuck at 1 in lane 1)
  survives. It captures the same value one cycle later in every case the
  interface allows, so no bench case can catch it (run 006 gives the
  reasoning). The mutation check passes at 19 of 20 in control logic.
- The SRAM macros have typical timing views only, so every path through a
  macro pin, the macro power and the IR drop are estimates.
- The RTL to netlist comparison leaves 1,125 of 26,890 compare points to
  random simulation, the DRC deck samples 54 of 270 windows, and the kit has
  no LVS deck (sign-off traces metal and vias to the cell pins).
- No antenna repair or check runs, because the kit's LEFs hold no antenna
  rules.
- The block is timed for clock pins driven by an encoder core's tree over a
  stated range (`doc/integration.rst`). A slower clock pin or a longer tree
  needs a new timing run.

## Using the repository

Needed tools: the `signoff` command, which is the project's sign-off, and
the synthesis, layout, simulation and equivalence tools listed with their
versions and steps in [tools/README.rst](tools/README.rst). The ASAP7
platform is read from `FLOW_HOME` (default `/opt/orfs/flow`). Verilator (the
bench as the sign-off runs it), KLayout's Python module (GDS merge) and
OpenROAD (pictures) are also used. `build/` holds every result and is never
committed.

| Command | Does |
|---|---|
| `make test` | the project's test, as CI runs it (`.ci/run`): model and cases, the bench with coverage and mutants, reset from X, the flow through placement with its checks, equivalence, early sign-off, floorplan and Vt mix checks; about 15 minutes on eight cores |
| `make gds views` | the level from RTL to GDS and the hand-off views in `build/views/` |
| `make signoff` | the above, the whole sign-off run and the project's own checks |
| `make release` | the same with the release bars, into `build/signoff/release` |
| `make sim` | the bench in the simulator, four states, one run per entry of `design.json` |
| `make sim-verilator` | the bench in Verilator, as the sign-off runs it |
| `make lanes` | trial synthesis at `LANES` = 1, 2 and 3 |

`CPUS` and `THREADS` pin a run to a set of cores (default `0-7` and 8). The
released LEF abstract and Liberty views are kept in `views/`.

## Documents

- [doc/plan.rst](doc/plan.rst): specification, floorplan, clocking, derivation of sizes and margins
- [doc/interface.rst](doc/interface.rst): ports, formats, registers and reset behaviour
- [doc/microarchitecture.rst](doc/microarchitecture.rst): units, bank layout and merge pipeline
- [doc/design_review.rst](doc/design_review.rst): review findings with their fixes and tests
- [doc/integration.rst](doc/integration.rst): hand-off views, pins, supply, clocks, budgets and integration notes
- [runs/](runs/): run records and the run table `runs/runs.csv`
