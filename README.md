# Sultrywind-PSE partition search engine

`pse` chooses the AV1 coding-tree partition of each 64x64 superblock in a
cloud transcoding SoC. It forms the rate-distortion cost of every candidate
that mode decision sends, merges the quad tree bottom-up in two merge lanes
and streams the winning partitions, with the mode records of their leaf
blocks, to the entropy coder. The block is hardened flat in ASAP7 at
1.0625 GHz (941 ps on `core_clk`), with eight `fakeregfile_128x64` cost banks
and two `fakeram7_256x256` mode-record buffers. The RTL is frozen with the
outline below.

![routed layout](doc/img/pse.png)

## Targets and results

The figures come from the layout built from an empty build folder at commit
123588d and its whole sign-off run, which ended in **SIGNOFF PASS** (run 006,
`runs/006-signoff-pass.rst`, figures in `runs/signoff.csv`). The RTL, flow
and constraints have not changed since.

| Target | Limit | Measured | From |
|---|---|---|---|
| clock `core_clk`, setup at SS, 5% OCV, 28 ps uncertainty | 941 ps, slack at least 0 | +20.9 ps (`func`), +3,469 ps (`shift`) | sign-off, run 006 |
| hold, SS / TT / FF, both modes | slack at least 0 | +3.6 / +4.5 / +3.9 ps | sign-off, run 006 |
| placed timing at SS (`func`) | WNS no worse than -47 ps | +8.0 ps | flow, run 006 |
| cells | about 50,000, ceiling 100,000 | 44,252 synthesised at `LANES` = 2, 53,533 routed | synthesis and flow, run 006 |
| outline | 1.2:1, cells at 48% of the area left by macros and halos | 177.876 x 148.230 um, 47.98% | floorplan check, run 006 |
| throughput (`superblock_cycles`) | at most 384 cycles | 342 | bench workload run, sign-off run 006 |
| merge latency at the bank pins | at most 11 cycles | 10 (1,700 nodes, routed netlist) | latency check, run 006 |
| static IR drop per rail | at most 3% | 2.03% (`VDD`), 1.94% (`VSS`) | sign-off, run 006 |
| SLVT share of cells | at most 28% | 12.5% routed | Vt mix check, run 006 |
| DRC and router violations | 0 | 0 and 0 | sign-off, run 006 |
| LVS | clean | 7 of 7 items | sign-off, run 006 |
| coverage of the RTL by the bench | 90% of lines and branches | 100% and 100% | sign-off, run 006 |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | sign-off, run 006 |
| clock skew at the flops, SS | (no limit) | 26.1 ps, port registers within 11.7 ps of the mean | sign-off, run 006 |
| power at TT, workload activity | (no limit) | 101.6 mW, 94.9 mW of it the macros' stated figures | sign-off, run 006 |

## What is closed and what is open

Closed: the full-size RTL with `LANES` = 2 and its frozen outline, the bench
and reference model, constraints for `func` and `shift`, the layout through
GDS and hand-off views, the whole sign-off run (every group passes), and the
project's own checks (reset from X, scan shift, merge latency, Vt mix,
floorplan, clock at the registers), each seen to fail on its bad case.

Open, and listed here because no check fails on them:

- Mutant 107 (`rtl/pse_merge_lane.sv:180`, `late[12]` stuck at 1 in lane 1)
  survives. It captures the same value one cycle later in every case the
  interface allows, so no bench case can catch it (run 006 gives the
  reasoning). The mutation check passes at 19 of 20 in control logic.
- The SRAM macros have typical timing views only, so every path through a
  macro pin, the macro power and the IR drop are estimates.
- The RTL to netlist comparison leaves 1,128 of 26,890 compare points to
  random simulation, the DRC deck samples 54 of 270 windows, and the kit has
  no LVS deck (sign-off traces metal and vias to the cell pins).

- No antenna repair or check runs, because the kit's LEFs hold no antenna
  rules.
- The same-cycle assertion in `pse_mode_buffer` is gated only by the
  synchronised reset. In a simulation whose registers start at random or
  all-ones values, it can fire at the first clock edge, before any reset
  has been applied. The bench and sign-off runs start from zeros and pass.

`signoff/pending` does not exist, because no check is missed.

## Using the repository

Needed tools: the `signoff` command, which is the project's sign-off, and
the synthesis, layout, simulation and equivalence tools listed with their
versions and steps in [tools/README.rst](tools/README.rst). The ASAP7
platform is read from `FLOW_HOME` (default `/opt/orfs/flow`). Verilator,
Yosys (cell models for netlist simulation), KLayout's Python module (GDS
merge) and OpenROAD (pictures) are also used. `build/` holds every result
and is never committed.

| Command | Does |
|---|---|
| `make test` | the project's test, as CI runs it (`.ci/run`): model and cases, the bench with coverage and mutants, reset from X, the flow through placement with its checks, equivalence, early sign-off, floorplan and Vt mix checks; about 15 minutes on eight cores |
| `make gds views` | the level from RTL to GDS and the hand-off views in `build/views/` |
| `make signoff` | the above, the whole sign-off run and the project's own checks on the routed design |
| `make sim` | the bench in Verilator |
| `make lanes` | trial synthesis at `LANES` = 1, 2 and 3 |

`CPUS` and `THREADS` pin a run to a set of cores (default `0-7` and 8).

## Documents

- [doc/plan.rst](doc/plan.rst): specification, floorplan, clocking, derivation of sizes and margins
- [doc/interface.rst](doc/interface.rst): ports, formats, registers and reset behaviour
- [doc/microarchitecture.rst](doc/microarchitecture.rst): units, bank layout and merge pipeline
- [doc/design_review.rst](doc/design_review.rst): review findings with their fixes and tests
- [doc/integration.rst](doc/integration.rst): hand-off views, port budgets and integration notes
- [runs/](runs/): run records and the run table `runs/runs.csv`
