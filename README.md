# Sultrywind-PSE partition search engine

`pse` chooses the AV1 coding-tree partition of each 64x64 superblock in a
cloud transcoding SoC. It forms the rate-distortion cost of every candidate
that mode decision sends, merges the quad tree bottom-up in two merge lanes
and streams the winning partitions, with the mode records of their leaf
blocks, to the entropy coder. The block is hardened flat in ASAP7 at
1.0625 GHz (941 ps on `core_clk`), with eight `fakeregfile_128x64` cost banks
and two `fakeram7_256x256` mode-record buffers. The RTL is frozen with the
outline below.

**Release 1.1** is signed off: commit 904758c, release run 011
(`runs/011-release-1.1.rst`), which rebuilt release 1.0 and the ECO of 1.1
from a clean checkout and ended in **SIGNOFF PASS** with the release bars on
both configurations, `signoff/pse.toml` (1.0) and `signoff/pse-status.toml`
(1.1). Every figure below comes from that run unless another run is named.
**Release 1.0** is commit a8f1680, release run 009
(`runs/009-release-1.0.rst`).

Release 1.1 adds the count of completed superblocks to STATUS bits 31:16
(`doc/interface.rst`). It is made as an ECO on the routed 1.0 database, so
the RTL, bench and scripts of 1.0 stay as released and `make` still rebuilds
1.0 exactly:

- the RTL, model and bench changes are patches in `eco/`, applied to a copy
  in `build/eco/src`;
- a script copies the new logic from the patched RTL's netlist into the 1.0
  database (153 cells), and the ECO stages place it between the fixed 1.0
  cells, stitch and clock it, route only new and changed nets and repair new
  cells only: 207 cells added, none moved, resized or removed;
- the routed ECO netlist is proved equal to the patched RTL;
- the LEF abstract is unchanged, and the 1.1 Liberty views
  (`views/pse_ss_1.1.lib`, `views/pse_ff_1.1.lib`) add the arcs of
  `reg_rdata[31:16]` (`doc/integration.rst` lists every arc that moved).

![floorplan: mode buffers 0 and 1 at the sides, cost banks 0 to 7 in the middle, placed cells in grey, signal pins in red, M7 wiring](doc/img/pse.png)

![release 1.1: the 207 new cells in magenta, gathered at the register port in the lower left, with buffers beside the 1.0 drivers of the nets they read](doc/img/eco.png)

## Targets and results

| Target | Limit | Release 1.0 | Release 1.1 | From |
|---|---|---|---|---|
| clock `core_clk`, setup at SS, 5% OCV, 28 ps uncertainty | 941 ps, slack at least 0 | +31.4 ps (`func`), +3,371.7 ps (`shift`) | +31.4 ps, +3,356.2 ps | sign-off |
| hold, SS / TT / FF, both modes | slack at least 0 | +15.0 / +10.6 / +6.1 ps | +15.0 / +10.6 / +6.1 ps | sign-off |
| placed timing at SS (`func`) | WNS no worse than -47 ps | +8.0 ps | (placement of 1.0) | flow |
| cells | about 50,000, ceiling 100,000 | 44,252 synthesised at `LANES` = 2, 54,082 routed | 54,289 routed | synthesis and flow |
| ECO cells | at most 440 added apart from filler, none moved or removed | | 207 added, 0 moved, 0 removed, 0 resized | sign-off (`frozen`, goals) and `make eco-cells` |
| outline | 1.2:1, cells at 48% of the area left by macros and halos, die area at most 26,366.6 um2 | 177.876 x 148.230 um = 26,366.6 um2, 47.98% | unchanged | floorplan check and sign-off goal |
| throughput (`superblock_cycles`) | at most 384 cycles | 342 | 342 | bench workload run |
| merge latency at the bank pins | at most 11 cycles | 10 (1,700 nodes, routed netlist) | 10 | latency check |
| static IR drop per rail | at most 3% | 2.03% (`VDD`), 1.94% (`VSS`) | 2.03%, 1.94% | sign-off |
| SLVT share of cells | at most 28% | 11.8% routed | 11.8% | Vt mix check |
| DRC and router violations | 0 | 0 and 0 | 0 and 0 | sign-off |
| LVS | clean | 7 of 7 items | 7 of 7 | sign-off |
| coverage of the RTL by the bench | 90% of lines and branches | 100% and 100% | 100% and 100% | sign-off |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | 29 of 30, 19 of 20 | sign-off |
| clock skew at the flops, SS | (no limit) | 27.2 ps, port registers within 11.2 ps of the mean (limit 47 ps) | 49.5 ps, port registers within 14.8 ps | clock check and sign-off |
| power at TT, workload activity | (no limit) | 101.7 mW, 94.9 mW of it the macros' stated figures | 101.7 mW | sign-off |

Worst hold slack by class of path end in release 1.0 (`make hold-classes`,
run 009; the ECO's checks do not run it):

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
bad case. For release 1.1 the same holds on the ECO layout, with its own
configuration, the frozen check judged, the equivalence proof of the routed
ECO netlist, and the Liberty and delivered-SDC checks on the 1.1 views.
`signoff/pending` does not exist, because no check is missed.

Open, and listed here because no check fails on them:

- Mutant 107 (`rtl/pse_merge_lane.sv:180`, `late[12]` stuck at 1 in lane 1)
  survives. It captures the same value one cycle later in every case the
  interface allows, so no bench case can catch it (run 006 gives the
  reasoning). The mutation check passes at 19 of 20 in control logic.
- In release 1.1 mutant 7 (`pse_reg_port.sv:242`, bit 11 of the count held
  at 0) survives, and so would any stuck-at-0 fault on count bits 6 to 15.
  A run would need 2,048 superblocks (about 700,000 cycles) to reach bit 11,
  far beyond the bench's time limit; the longest run ends with a count of
  32. The mutation check passes at 29 of 30.
- The ECO clocks the new read data flops about 30 ps after the other flops,
  through a new buffer under their clock gate, so `core_clk` skew at the
  flops rises from 27.2 to 49.5 ps at SS, and `cand_ready` leaves 24.7 ps
  later at SS (97.7 ps of slack left against its budget). Hold by class of
  path end and the encoder-core clock range were checked for 1.0 only.
- The SRAM macros have typical timing views only, so every path through a
  macro pin, the macro power and the IR drop are estimates.
- The RTL to netlist comparison leaves 1,125 of 26,890 compare points (1.1:
  1,119 of 27,034) to random simulation, the DRC deck samples 54 of 270
  windows in each run (on the 1.1 layout the default draw and four further seeds
  read 146 of them, all clean, run 011), and the kit has no LVS deck
  (sign-off traces metal and vias to the cell pins).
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
| `make test` | the project's test, as CI runs it (`.ci/run`): model and cases, the bench with coverage and mutants of both releases, reset from X, the flow through placement with its checks, equivalence, early sign-off, floorplan and Vt mix checks; about 17 minutes on eight cores |
| `make gds views` | release 1.0 from RTL to GDS and the hand-off views in `build/views/` |
| `make eco-layout eco-views` | release 1.1: the patched copy, its reference netlist, the ECO on the 1.0 database through GDS, and the 1.1 views in `build/eco/views/` |
| `make signoff` | both releases built, each one's whole sign-off run and the project's own checks, with the check that 1.0 rebuilds to the released layout |
| `make release` | the same with the release bars, into `build/signoff/release` and `build/signoff/release-status` |
| `make eco-sim` | the patched bench on the patched RTL in the simulator |
| `make sim` | the bench in the simulator, four states, one run per entry of `design.json` |
| `make sim-verilator` | the bench in Verilator, as the sign-off runs it |
| `make lanes` | trial synthesis at `LANES` = 1, 2 and 3 |

`CPUS` and `THREADS` pin a run to a set of cores (default `0-7` and 8). The
released LEF abstract and the Liberty views of both releases are kept in
`views/`. The ECO's patches are in `eco/`, its layout stages in
`flow/eco_*.tcl` and its make rules in `scripts/eco*.mk`.

## Documents

- [doc/plan.rst](doc/plan.rst): specification, floorplan, clocking, derivation of sizes and margins
- [doc/interface.rst](doc/interface.rst): ports, formats, registers and reset behaviour
- [doc/microarchitecture.rst](doc/microarchitecture.rst): units, bank layout and merge pipeline
- [doc/design_review.rst](doc/design_review.rst): review findings with their fixes and tests
- [doc/integration.rst](doc/integration.rst): hand-off views, pins, supply, clocks, budgets and integration notes
- [runs/](runs/): run records and the run table `runs/runs.csv`
