# Sultrywind-PSE partition search engine

`pse` chooses the AV1 coding-tree partition of each 64x64 superblock in a
cloud transcoding SoC. It costs every candidate that mode decision sends,
merges the quad tree bottom-up in two merge lanes and streams the winning
partitions with their mode records to the entropy coder. The block is
hardened flat in ASAP7 with eight `fakeregfile_128x64` cost banks and two
`fakeram7_256x256` mode-record buffers, at 1.0625 GHz (941 ps on `core_clk`)
and, as a speed grade, at 1.1875 GHz (842 ps) in the same outline and pins.
Releases 1.4 and 2.1 gate each macro clock pin by its access enable, and
releases 1.5 and 2.2 mend the register port for requests that meet a core
reset. Releases 1.6 and 2.3, the ones delivered now, are 1.5 and 2.2 with
headers held while a table or mask write waits behind an earlier request,
each laid out again.

![release 2.3: the 842 ps layout with its macro clock gates, in the released outline](doc/img/fast-admit.png)

## Releases

| Release | What it is | Sign-off configuration | Commit | Release run |
|---|---|---|---|---|
| 1.0 | base grade at 941 ps | `signoff/pse.toml` | a8f1680 | `runs/009-release-1.0.rst` |
| 1.1 | superblock count in STATUS 31:16, ECO on 1.0 | `signoff/pse-status.toml` | 904758c | `runs/011-release-1.1.rst` |
| 1.2 | 656 spare cells and the clock repair, on 1.1 | `signoff/pse-spares.toml` | 7efc0bb | `runs/013-release-1.2.rst` |
| 1.3 | decision-stall bit in STATUS, metal and vias on 1.2 | `signoff/pse-stall.toml` | 9bf06d1 | `runs/015-release-1.3.rst` |
| 2.0 | the 1.3 function at 842 ps | `signoff/pse-fast.toml` | f77c1eb | `runs/018-release-2.0.rst` |
| 1.4 | the 1.3 function with macro clock gates | `signoff/pse-power.toml` | 7e8bceb | `runs/021-release-1.4.rst` |
| 2.1 | the 1.4 function at 842 ps | `signoff/pse-fast-power.toml` | 4df7ca6 | `runs/024-release-2.1.rst` |
| 1.5 | 1.4 with the register port mended across a core reset | `signoff/pse-reg.toml` | e04f9a8 | `runs/026-release-1.5-2.2.rst` |
| 2.2 | the 1.5 function at 842 ps | `signoff/pse-fast-reg.toml` | e04f9a8 | `runs/026-release-1.5-2.2.rst` |
| 1.6 | 1.5 with headers held for a waiting table or mask write | `signoff/pse-admit.toml` | 4411cfe | `runs/028-release-1.6-2.3.rst` |
| 2.3 | the 1.6 function at 842 ps | `signoff/pse-fast-admit.toml` | 4411cfe | `runs/028-release-1.6-2.3.rst` |

## Targets and results

| Target | Limit | 1.0 to 1.3 | 2.0 | 1.4 | 2.1 | 1.5 | 2.2 | 1.6 | 2.3 | From |
|---|---|---|---|---|---|---|---|---|---|---|
| setup at SS, 5% OCV, 28 ps uncertainty, `func` / `shift` | 941 ps (2.0, 2.1, 2.2, 2.3: 842 ps), slack at least 0 | +31.1 / +3,367.0 ps | +29.0 / +3,511.6 ps | +34.8 / +3,493.7 ps | +25.0 / +3,459.8 ps | +34.9 / +3,490.3 ps | +40.4 / +3,486.3 ps | +37.8 / +3,630.9 ps | +21.3 / +3,694.4 ps | sign-off |
| setup at TT / FF, `func` | slack at least 0 | +176.7 / +233.6 ps | +126.6 / +173.5 ps | +154.6 / +216.4 ps | +127.9 / +165.6 ps | +153.8 / +219.1 ps | +128.8 / +174.9 ps | +165.9 / +224.3 ps | +129.7 / +174.5 ps | sign-off |
| hold, SS / TT / FF, both modes | slack at least 0 | +15.0 / +10.6 / +6.2 ps | +21.1 / +12.7 / +4.3 ps | +23.5 / +15.4 / +7.7 ps | +23.1 / +14.4 / +8.5 ps | +26.0 / +15.1 / +7.0 ps | +26.3 / +15.9 / +7.9 ps | +18.8 / +13.5 / +8.0 ps | +25.3 / +13.7 / +8.0 ps | sign-off |
| cells | about 50,000, ceiling 100,000 | 54,953 placed (1.0: 54,082 routed) | 54,751 routed | 54,636 routed | 55,101 routed | 55,007 routed | 56,137 routed | 55,978 routed | 55,530 routed | sign-off |
| synthesised cell area | 2.0 and later: at most 6,734.4 um2 | 6,594.8 um2 (1.0) | 6,712.7 um2 | 6,617.0 um2 | 6,687.4 um2, 48.66% | 6,595.6 um2, 47.99% | 6,699.7 um2, 48.75% | 6,607.7 um2, 48.08% | 6,672.3 um2, 48.55% | floorplan check |
| cells added by a change | at most 440 (1.1), 900 (1.2), 0 (1.3) | 0 (1.1: 207, 1.2: 624 and 1 removed) | new layout | new layout | new layout | new layout | new layout | new layout | new layout | sign-off |
| spare cells | 443 to 850, every site within 25 um | 11 in use, 645 unused, 22.4 um | 656, 22.8 um | 656, 22.9 um | 656, 22.6 um | 656, 22.5 um | 656, 22.8 um | 656, 22.6 um | 656, 22.6 um | spare check |
| outline | 1.2:1, at most 26,366.6 um2 | 177.876 x 148.230 um | unchanged | unchanged | unchanged | unchanged | unchanged | unchanged | unchanged | sign-off |
| throughput (`superblock_cycles`) | at most 384 | 342 | 342 | 342 | 342 | 342 | 342 | 342 | 342 | workload run |
| merge latency at the bank pins | at most 11 cycles | 10 | 10 | 10 | 10 | 10 | 10 | 10 | 10 | latency check |
| static IR drop, `VDD` / `VSS` | at most 3% | 2.03% / 1.94% | 2.27% / 2.17% | 1.03% / 0.91% | 0.99% / 0.97% | 0.94% / 0.93% | 1.05% / 0.94% | 1.04% / 0.88% | 0.99% / 0.94% | sign-off |
| SLVT share of cells | at most 28% | 11.7% | 16.5% | 9.5% | 18.6% | 13.0% | 19.4% | 12.2% | 18.1% | Vt mix check |
| DRC and router violations | 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | sign-off |
| bench coverage, lines and branches | 90% | 100% | 100% | 100% | 100% | 100% | 100% | 100% | 100% | sign-off |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 (1.0: 30 of 30) | 29 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | sign-off |
| `core_clk` skew at the flops, SS | 1.2 and later: at most 30 ps | 29.1 ps (1.1: 49.5 ps) | 26.0 ps | 22.3 ps | 18.8 ps | 20.3 ps | 16.1 ps | 24.6 ps | 17.4 ps | clock check |
| `core_clk` insertion, SS view, min / max | 1.2: within 5 ps of 1.0 | 187.6 / 231.7 ps (1.1: 253.2 ps max) | 171.9 / 209.9 ps | 167.8 / 209.1 ps | 185.5 / 216.3 ps | 193.1 / 226.2 ps | 233.2 / 262.8 ps | 188.2 / 229.3 ps | 203.4 / 234.8 ps | Liberty comparison |
| `cand_ready` clock-to-output, SS, late | 1.2: within 5 ps of 1.0 | within 1 ps of 1.2 (1.2: +6.9 ps, **missed**) | 459.3 ps | 504.5 ps | 499.0 ps | 475.8 ps | 540.0 ps | 539.7 ps | 499.4 ps | Liberty comparison |
| other arcs that 1.1 moved by over 5 ps | 1.2: within 5 ps of 1.0 | within 5 ps of 1.2 (1.2: 5 pins **missed**) | new layout | new layout | new layout | new layout | new layout | new layout | new layout | Liberty comparison |
| port registers from the mean, SS | within 47 ps (2.0, 2.1, 2.2, 2.3: 42.1 ps) | 15.7 ps | 11.7 ps | 9.6 ps | 9.1 ps | 9.9 ps | 6.4 ps | 11.5 ps | 7.8 ps | sign-off |
| power at TT, workload activity | 1.4 and later: at most 80 mW | 101.7 mW | 113.8 mW | 56.5 mW | 62.8 mW | 57.2 mW | 63.6 mW | 57.2 mW | 63.5 mW | sign-off |

The 1.0 to 1.3 column gives release 1.3 (commit 9bf06d1, run 015), 2.0 comes
from runs 017 and 018 (f77c1eb), 1.4 from runs 020 and 021 (7e8bceb), 2.1
from runs 023 and 024 (4df7ca6), 1.5 and 2.2 from runs 025 and 026
(e04f9a8), and 1.6 and 2.3 from runs 027 and 028 (4411cfe), and each release's full
figures are given in [doc/releases.rst](doc/releases.rst).

## What is closed and what is open

Releases 1.0 to 2.3 are signed off in their release runs (SIGNOFF PASS with
the release bars), with the project's own checks, each seen to fail on its
bad case. Releases 1.6 and 2.3 (commit 4411cfe) were signed off by
`make release` from a clean checkout in run 028, which rebuilt both layouts
and views byte for byte equal to those of their record run 027; CI passed
at 4411cfe. No check fails on the open items below, which are described
under their release in [doc/releases.rst](doc/releases.rst).

- 1.2: six pins (`cand_ready`, `dec_ready`, `dec_valid`, `reg_rdata[0]`,
  `reg_rdata[8]`, `scan_in[2]`) miss the arc targets against 1.0
  (`signoff/pending`, `runs/012-spares-1.2.rst`).
- 1.2: the project's equivalence proof folds the two clock gate clones.
- 1.2: 1,119 of 27,034 compare points are left to random simulation.
- 1.3: `make stall-equivalence-bad` fails, as its 1.2-netlist case ends
  without a verdict (`runs/015-release-1.3.rst`).
- 1.3: the register's leaf `clkfix_clk_3` gives 29.1 ps of skew against 30.
- 1.3: no bench STATUS read falls where bit 5 changes
  (`runs/014-stall-1.3.rst`).
- 2.0: the `core_clk` pin loads 12.64 fF, so the grade is signed off for
  encoder-core trees of 45.1 to 110.5 ps (`doc/integration.rst`).
- 2.0: output transitions reach 129.7 ps (`reg_rdata[27]`) and 248.5 ps
  (`scan_out[12]`) at SS (`runs/017-fast-signoff.rst`).
- 1.4: the macro clock pins arrive 3.6 to 16.3 ps after the flops' mean at
  SS (`runs/020-power-signoff.rst`).
- 1.4: the `core_clk` pin loads 8.86 fF, and the core clock points carry
  2.7 fF a leaf (`scripts/core_clock_points_power.txt`).
- 1.4 and 2.1: macro power follows the workload's access duty (10.5% to
  23.2%), up to 2.86 mW a pin at 941 ps and 3.2 mW at 842 ps.
- DRC draws read 54 of 270 windows each. Windows that none read: 80 of 1.2,
  two changed ones of 1.3, 82 of 2.0, 88 of 1.4, 80 of 2.1,
  108 of 1.5 and 109 of 2.2 (seven draws each), 137 of 1.6 and 139 of 2.3
  (four draws each) (`runs/*-drc-windows*.txt`).
- Mutant 107 survives (run 006; 108 in 1.5 and 2.2, 109 in 1.6 and 2.3),
  and so does the count's bit 11 (mutant 7, in 1.4 to 2.3 mutant 8), which
  the count wrap test covers on the RTL only.
- The SRAM macros have typical views only, so macro paths, macro power and
  IR drop are estimates.
- The kit has no LVS deck, and its LEFs hold no antenna rules.
- The block is timed for encoder-core clock trees over a stated range
  (`doc/integration.rst`).
- 2.1: the `cfg_clk` pin loads 7.99 fF (1.3: 4.62 fF) and its tree is
  longer than 2.0's, so the register port's outputs leave up to 128 ps later
  (`runs/023-fast-power-signoff.rst`).
- 2.1 and 2.2: the macro pins' aim of -8 ps under the placement estimate
  comes from trials in which the routed pins came 1 to 16 ps later than the
  estimate (`runs/022-fast-power-trials.rst`); the macro gate report holds
  the band.
- 1.0 to 2.1: a register request that meets a core reset can be
  acknowledged inside the reset with the state from before it, and one
  released during the reset is not carried out again; 1.5 and 2.2 mend this
  (`runs/025-reg-signoff.rst`).
- 1.5 and 2.2: the views add the recovery and removal arcs of `core_rst_n`
  against `cfg_clk`, which now also clears a reset synchroniser on
  `cfg_clk`; the Liberty comparison takes exactly these two from
  `eco/reg/liberty_added.txt`.
- 1.5 and 2.2: the `core_clk` trees are longer than in 1.4 and 2.1 (SS
  view insertion up to 226.2 and 262.8 ps); no target covers it.
- 2.2: the `core_clk` pin loads 2.74 fF, so the core clock points carry
  8.72 fF a leaf.
- 1.5 to 2.3: where `reg_ack` rises within one `cfg_clk` period of the
  fall of `core_rst_n`, the bench's reset sweep accepts the value from
  before or after the reset, and a write stored or lost.
- 1.0 to 2.2: a RATE or MASK write raised while an earlier request is still
  being finished (a repeat after a core reset, or a request that a cfg reset
  left in the core side) can be overtaken by a header, which is then merged
  with the old table or mask; 1.6 and 2.3 mend this
  (`runs/027-admit-signoff.rst`).
- 1.6 and 2.3: the bench's write wait sweep uses one superblock and one
  value for each write kind, covers every second header distance for each
  kind, and leaves headers within twelve cycles of the write unchecked, as
  the rule allows.
- 1.6: the macro clock pins arrive 6.3 to 18.4 ps after the flops' mean at
  SS (1.5: -1.8 to +7.5 ps); the base grade's macro gate report sets no
  band.
- 1.6 and 2.3: the setup of `reg_req`, `reg_we` and `reg_addr` against
  `cfg_clk` grows to 172 and 193 ps at SS, as these inputs now also reach
  the header hold level; the delivered SDC leaves them 1,800 ps outside
  the block, and `cand_ready`'s clock-to-output in 1.6 grows from 475.8 to
  539.7 ps, within its budget.
- 1.6 and 2.3: the `core_clk` root buffer is moved to within 60 um of the
  pin (`CLOCK_ROOT_REACH`), which the tree builder had placed 78.8 um away
  in 2.3; the pins load 10.29 and 9.94 fF.

## Tools

The `signoff` command is the project's sign-off and must be installed. The
synthesis, layout, simulation and equivalence tools, with their versions and
the step that each runs, are listed in [tools/README.rst](tools/README.rst).
The ASAP7 platform is read from `FLOW_HOME` (default `/opt/orfs/flow`).
Verilator (the bench as the sign-off runs it), KLayout's Python module (GDS
merge) and OpenROAD (pictures) are also used.

## Build, test and sign off

| Command | Does |
|---|---|
| `make test` | the project's test, as CI runs it (`.ci/run`): 14 steps, 2,867 s on seven cores at 4411cfe (run 027) |
| `make` | releases 1.6 and 2.3 through GDS, and their views |
| `make signoff` | releases 1.6 and 2.3 built, each with its whole sign-off run and the project's own checks |
| `make release` | the same with the release bars, into `build/signoff/release-admit` and `release-fast-admit` |
| `make admit-final admit-views` | release 1.6 through GDS, and its views |
| `make fast-admit-final fast-admit-views` | release 2.3 through GDS, and its views |
| `make admit-own-checks`, `make fast-admit-own-checks` | every project check and bad case on the 1.6 and the 2.3 layout |
| `make admit-before` | the bench's `trees` run on the 1.5 RTL and its `core_reset` run on the 1.4 RTL, at 941 and 842 ps, which must fail |

Releases 1.0 to 2.2 and the scripts and patches of their ECOs, spare cells
and metal change (`eco/`, `flow/eco_*.tcl`, `flow/spares_*.tcl`,
`flow/stall_*.tcl`, `scripts/`) stay in the tree for reference. `make`,
`make signoff`, `make release` and CI no longer run them: releases 1.5 and
2.2 run at commit e04f9a8 (release run 026), and 1.0 to 2.1 at commit
4df7ca6, where `make release` rebuilt and signed off all seven (run 024).
The targets of each release are listed in
[doc/releases.rst](doc/releases.rst). `CPUS` and `THREADS` pin a run to a set
of cores (default `0-7` and 8). `build/` holds every result and is never
committed.

## Documents

- [doc/plan.rst](doc/plan.rst): specification, floorplan, clocking, derivation of sizes and margins
- [doc/interface.rst](doc/interface.rst): ports, formats, registers and reset behaviour
- [doc/microarchitecture.rst](doc/microarchitecture.rst): units, bank layout and merge pipeline
- [doc/design_review.rst](doc/design_review.rst): review findings with their fixes and tests
- [doc/integration.rst](doc/integration.rst): hand-off views, pins, supply, clocks, budgets and integration notes
- [doc/releases.rst](doc/releases.rst): each release's change, figures, open items and targets
- [runs/](runs/): run records and the run table `runs/runs.csv`
