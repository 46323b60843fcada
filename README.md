# Sultrywind-PSE partition search engine

`pse` chooses the AV1 coding-tree partition of each 64x64 superblock in a
cloud transcoding SoC. It forms the rate-distortion cost of every candidate
that mode decision sends, merges the quad tree bottom-up in two merge lanes
and streams the winning partitions, with the mode records of their leaf
blocks, to the entropy coder. The block is hardened flat in ASAP7 at
1.0625 GHz (941 ps on `core_clk`), with eight `fakeregfile_128x64` cost banks
and two `fakeram7_256x256` mode-record buffers, and again, as a speed grade,
at 1.1875 GHz (842 ps) in the same outline and with the same pins. Release
1.4 gates each macro clock pin by its access enable and draws 56.5 mW at TT
where the base grade draws 101.7 mW. The RTL is frozen with the outline
below.

**Release 1.4** is commit 7e8bceb, release run 021
(`runs/021-release-1.4.rst`), which rebuilt releases 1.0 to 1.3, the 2.0
grade and release 1.4 from a clean checkout and ended in SIGNOFF PASS with
the release bars on all six configurations. Release 1.4 is the base grade
with its macro clocks gated: the function
of release 1.3, with each of the 18 macro clock pins behind a clock gate of
its own (`eco/power/rtl.patch`), laid out again at 941 ps with the released
outline, pins and abstract, and signed off by `signoff/pse-power.toml` with
the base grade's limits and a goal of at most 80 mW
(`signoff/pse-power.limits.toml`). Its trials are run 019
(`runs/019-power-trials.rst`) and its record sign-off and checks run 020
(`runs/020-power-signoff.rst`), from which its figures below come. The
layout's tree stage finds each macro pin through its gate and hangs the
gates on one branch off the root buffer's net, each with a pin buffer
(`GATED_MACRO_CLOCKS=1`, `doc/plan.rst`). Run 021 repeated every figure
of run 020, and gives releases 1.3 and 1.4 side by side.

**Release 2.0** is commit f77c1eb, release run 018
(`runs/018-release-2.0.rst`), which rebuilt releases 1.0 to 1.3 and the 2.0
grade from a clean checkout and ended in SIGNOFF PASS with the release bars
on all five configurations. Release 2.0 is the 1.1875 GHz grade: the
function of release 1.3 laid out again for `core_clk` at 842 ps, with the
released outline, pins and abstract (`views/pse.lef`), and signed off by
`signoff/pse-fast.toml` with its own limits
(`signoff/pse-fast.limits.toml`). Its figures, which run 018 repeated, come
from the record sign-off of the 2.0 layout and the project's checks on it
(run 017, `runs/017-fast-signoff.rst`), and its trials from run 016
(`runs/016-fast-trials.rst`). Run 018 gives the two grades side by side.
No RTL change was needed: the 1.3 sources are synthesised at 842 ps with the
area goal, which keeps the cell area within the outline's budget, and laid
out by the 1.0 stages with the spare groups placed after detailed
placement.

**Release 1.3** is commit 9bf06d1, release run 015
(`runs/015-release-1.3.rst`), which rebuilt releases 1.0, 1.1, 1.2 and 1.3
from a clean checkout with the release bars on all four configurations,
`signoff/pse.toml` (1.0), `signoff/pse-status.toml` (1.1),
`signoff/pse-spares.toml` (1.2) and `signoff/pse-stall.toml` (1.3); every
figure of the base grade below comes from that run unless another run is
named, and runs 018 and 021 gave the same verdicts again. Release 1.3
adds the sticky decision-stall bit at STATUS bit 5, made in metal and vias
alone on the 1.2 spare cells (run 014, `runs/014-stall-1.3.rst`).
**Release 1.2** is commit 7efc0bb (release run 013), **release 1.1** is
commit 904758c (release run 011) and **release 1.0** is commit a8f1680
(release run 009).

Release 1.1 added the count of completed superblocks to STATUS bits 31:16
(`doc/interface.rst`) as an ECO on the routed 1.0 database: the RTL, model
and bench changes are patches in `eco/`, applied to a copy in
`build/eco/src`, and 207 cells were added with no 1.0 cell moved, resized or
removed.

Release 1.2 keeps the function of 1.1 and changes the layout once more, on
the 1.1 routed database before fill:

- 656 spare cells in 41 groups of one mix (two scan flops, a clock gate,
  NAND2, NOR2, AOI22, OAI22, XOR2, inverters, buffers, tie-high and
  tie-low), every input tied low and every output open, fixed so that every
  standard-cell site lies within 22.4 um of a group (limit 25 um), for a
  later change in metal and vias alone (`doc/plan.rst`);
- the 1.1 read data flops moved onto clones of their 1.0 clock gates and the
  count flops onto copies of their leaf buffers, the count's reset tap moved
  off the `cand_ready` path: `core_clk` skew at the flops back from 49.5 to
  27.4 ps and the clock insertion of the Liberty view back to that of 1.0;
- no 1.0 cell moved, resized or removed, and of the 1.1 cells only
  `eco_clkbuf_0` removed; the routed netlist is proved equal to the patched
  RTL with the unused spares left out and the gate clones folded;
- the LEF abstract is unchanged; the 1.2 Liberty views are
  `views/pse_ss_1.2.lib` and `views/pse_ff_1.2.lib`
  (`doc/integration.rst` lists every arc that moved against 1.0 and 1.1).

Release 1.3 starts from the 1.2 final database with its fill, once the
rebuilt 1.2 DEF and netlist match release run 013's checksums:

- 11 spares in four groups form the bit (`eco/stall/change.txt`): the
  register, a spare scan flop on the count's leaf `clkfix_clk_3`, takes
  `dec_valid` and `dec_ready` from the east edge through spare buffers, its
  reset and clear from the count's net, and joins read data bit 5 at the
  OA211 input with slack;
- no cell added, removed, moved or resized, filler included; 23 nets touched,
  the number the change file names, routed in a scratch session with every
  other net held and spliced into the 1.2 DEF;
- the masks made again are V1, M2, V2, M3, V3 and M4; M1 and every layer
  from V4 up are unchanged;
- scan chain 2 grows from 584 to 585 flops and its `scan_out` becomes
  inverted;
- the LEF abstract is unchanged; the 1.3 Liberty views are
  `views/pse_ss_1.3.lib` and `views/pse_ff_1.3.lib`, every arc within 5 ps
  of 1.2's (`doc/integration.rst`).

![release 1.4: the 18 macro clock gates and their buffers in red, with the clock branch from the centre of the die to the ten macros, and the 41 spare groups in cyan among the placed cells](doc/img/power.png)

![release 2.0: the 842 ps layout in the released outline, the 41 spare groups in cyan among the placed cells](doc/img/fast.png)

![floorplan: mode buffers 0 and 1 at the sides, cost banks 0 to 7 in the middle, placed cells in grey, signal pins in red, M7 wiring](doc/img/pse.png)

![release 1.3: the 23 nets of the change in green, whole, and the 11 spares in use; the new wires run down the east edge and along the rows below the lower cost banks to the register port](doc/img/stall.png)

![release 1.2: the 41 spare groups in cyan and the clock repair's cells in green among the placed cells](doc/img/spares.png)

![release 1.1: the 207 new cells in magenta, gathered at the register port in the lower left, with buffers beside the 1.0 drivers of the nets they read](doc/img/eco.png)

## Targets and results

| Target | Limit | Release 1.0 | Release 1.1 | Release 1.2 | Release 1.3 | Release 2.0 (842 ps) | Release 1.4 | From |
|---|---|---|---|---|---|---|---|---|
| clock `core_clk`, setup at SS, 5% OCV, 28 ps uncertainty | 941 ps (2.0: 842 ps), slack at least 0 | +31.4 ps (`func`), +3,371.7 ps (`shift`) | +31.4 ps, +3,356.2 ps | +31.1 ps, +3,367.4 ps | +31.1 ps, +3,367.0 ps | +29.0 ps, +3,511.6 ps | +34.8 ps, +3,493.7 ps | sign-off |
| setup at TT / FF, `func` | slack at least 0 | +178.7 / +236.3 ps | +177.0 / +234.7 ps | +177.0 / +234.0 ps | +176.7 / +233.6 ps | +126.6 / +173.5 ps | +154.6 / +216.4 ps | sign-off |
| hold, SS / TT / FF, both modes | slack at least 0 | +15.0 / +10.6 / +6.1 ps | +15.0 / +10.6 / +6.1 ps | +15.0 / +10.6 / +6.2 ps | +15.0 / +10.6 / +6.2 ps | +21.1 / +12.7 / +4.3 ps | +23.5 / +15.4 / +7.7 ps | sign-off |
| cells | about 50,000, ceiling 100,000 | 44,252 synthesised, 54,082 routed | 54,289 routed | 54,953 placed with the spares | 54,953 placed, as 1.2 | 45,247 synthesised, 54,751 routed with the spares | 44,330 synthesised, 54,636 routed with the spares | synthesis and sign-off |
| synthesised cell area | 2.0 and 1.4: at most 6,734.4 um2 (48% +- 1% of the free core) | 6,594.8 um2 | | | | 6,712.7 um2, 48.84% | 6,617.0 um2, 48.15% | outline, floorplan check |
| cells added by a change | 1.1: at most 440; 1.2: at most 900, none moved, only `eco_clkbuf_0` removed | | 207 added | 624 added, 1 removed, 0 moved or resized | 0 added, removed, moved or resized (1.3: all at most 0) | (new layout) | (new layout) | sign-off (`frozen`, goals) |
| spare cells | 443 to 850, every site within 25 um of a group | | | 656 in 41 groups, 22.4 um | 11 in use, 645 unused, 22.4 um | 656 in 41 groups, none in use, 22.8 um | 656 in 41 groups, none in use, 22.9 um | `make spare-cells`, `make stall-spare-cells`, `make fast-spare-cells`, `make power-spare-cells` |
| outline | 1.2:1, die area at most 26,366.6 um2 | 177.876 x 148.230 um | unchanged | unchanged | unchanged | unchanged, LEF equal to 1.0's | unchanged, LEF equal to 1.0's | sign-off goal, `make fast-lef-check`, `make power-lef-check` |
| throughput (`superblock_cycles`) | at most 384 cycles | 342 | 342 | 342 | 342 | 342 | 342 | bench workload run |
| merge latency at the bank pins | at most 11 cycles | 10 | 10 | 10 | 10 | 10 | 10 | latency check |
| static IR drop per rail | at most 3% | 2.03% (`VDD`), 1.94% (`VSS`) | 2.03%, 1.94% | 2.03%, 1.94% | 2.03%, 1.94% | 2.27%, 2.17% | 1.03%, 0.91% | sign-off |
| SLVT share of cells | at most 28% | 11.8% | 11.8% | 11.7% | 11.7% | 16.5% | 9.5% | Vt mix check |
| DRC and router violations | 0 | 0 and 0 | 0 and 0 | 0 and 0; seeds 5 to 15 clean | 0 and 0; eight draws clean | 0 and 0; thirteen draws clean | 0 and 0; thirteen draws clean | sign-off |
| coverage of the RTL by the bench | 90% of lines and branches | 100% and 100% | 100% and 100% | 100% and 100% (the 1.1 bench) | 100% and 100% (the 1.3 bench) | 100% and 100% (the 1.3 bench) | 100% and 100% (the 1.3 bench) | sign-off |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 28 of 30, 19 of 20 | sign-off |
| `core_clk` skew at the flops, SS | 1.2, 2.0 and 1.4: at most 30 ps | 27.2 ps | 49.5 ps | 27.4 ps | 29.1 ps (1.3: at most 30) | 26.0 ps | 22.3 ps | clock check |
| `core_clk` insertion in the SS view, min / max | 1.2: within 5 ps of 1.0 | 187.5 / 230.0 ps | 187.5 / 253.2 ps | 187.6 / 230.0 ps | 187.6 / 231.7 ps (1.3: within 2 ps of 1.2) | 171.9 / 209.9 ps | 167.8 / 209.1 ps | `make spares-arc-targets`, `make fast-liberty-compare` |
| `cand_ready` clock-to-output, SS, late | 1.2: within 5 ps of 1.0 | 586.5 ps | 611.3 ps (+24.7) | 593.4 ps (+6.9), **missed** | within 1 ps of 1.2 | 459.3 ps | 504.5 ps | same |
| other arcs that 1.1 moved by over 5 ps | 1.2: within 5 ps of 1.0, `scan_out` aside | | | 5 pins missed, listed below | every arc within 5 ps of 1.2 (1.3 target) | (new layout, `doc/integration.rst`) | (new layout, `doc/integration.rst`) | same |
| port registers from the mean, SS | within 47 ps (2.0: 42.1 ps) | 11.2 ps | 14.8 ps | 14.0 ps | 15.7 ps | 11.7 ps | 9.6 ps | sign-off |
| power at TT, workload activity, each macro's typical view with its stated figure added | 1.4: at most 80 mW | 101.7 mW | 101.7 mW | 101.7 mW | 101.7 mW | 113.8 mW | 56.5 mW | sign-off |

Release 1.4 (`make hold-classes` on run 020), SS / TT / FF: port inputs
59.4 / 45.2 / 30.1 ps, port outputs 79.6 / 53.9 / 37.3 ps, register to
register 23.5 / 15.4 / 8.6 ps, clock gate enables 135.1 / 92.5 / 65.1 ps,
into macro pins 60.5 / 29.1 / 7.7 ps, out of macro pins 242.6 ps at SS,
synchronisers 36.2 / 23.4 / 14.9 ps. Behind an encoder core's clock tree
(`make core-clock` over 40 to 110 ps at 941 ps) the worst hold is +8.77 ps
(FF, flop to flop).

Release 2.0 (`make hold-classes` on run 017), SS / TT / FF: port inputs
60.4 / 37.9 / 27.8 ps, port outputs 83.4 / 54.1 / 39.0 ps, register to
register 21.1 / 12.7 / 7.3 ps, clock gate enables 115.0 / 77.9 / 56.1 ps,
into macro pins 49.8 / 21.2 / 4.3 ps, out of macro pins 243.4 ps at SS and
214.2 ps at FF, synchronisers 33.5 / 21.6 / 12.8 ps. Behind an encoder
core's clock tree (`make core-clock` at 842 ps) the worst hold is +5.49 ps
(FF, into the mode buffers).

Worst hold slack by class of path end in release 1.2 (`make hold-classes`
on the 1.2 sign-off run, run 012; release 1.0's figures, run 009, in
brackets where they differ):

| Class | SS (ps) | TT (ps) | FF (ps) |
|---|---|---|---|
| port inputs | 67.6 (62.5) | 43.2 (43.1) | 30.0 (29.2) |
| port outputs | 85.3 (83.5) | 57.5 (57.6) | 42.1 (41.3) |
| register to register | 15.0 | 10.6 | 8.3 |
| clock gate enables | 130.6 (121.0) | 87.8 (82.4) | 63.3 (59.0) |
| into macro pins | 49.1 | 21.6 | 6.2 (6.1) |
| out of macro pins | 226.6 (226.5) | | 210.2 |
| synchronisers | 36.4 | 23.6 (23.5) | 14.7 |

The two modes give the same figures, but for port inputs at FF in `shift`
(29.5 ps, at `cfg_rst_n`). On the 1.3 layout (`make hold-classes` on its
sign-off run) the figures are those of 1.2 but port inputs 68.0 ps at SS
(29.7 ps at FF in `shift`) and port outputs 84.9 ps at SS and 41.3 ps at FF,
and the encoder-core clock range again gives +6.72 ps. Behind an encoder core's clock tree
(`make core-clock` on the 1.2 views) the worst hold over the signed-off range
of clock pins is +6.72 ps (flop to flop, FF), as in 1.0.

## What is closed and what is open

Closed for release 1.4 (runs 019 to 021): the whole sign-off run of
`signoff/pse-power.toml` (SIGNOFF PASS, 29 checks, recorded in
`runs/signoff.csv`) with power at TT 56.5 mW against the goal of 80 mW,
setup and hold met in both modes at SS, TT and FF with extracted
parasitics; the gating check, which finds every macro pin's edges equal to
its enabled cycles over the workload on the routed netlist and fails on a
copy with a gate enable held at 1 and on sign-off's surviving mutant 7; the
latency check with the monitor that counts on the ungated `core_clk`
(10 of 11 cycles); the clock check at 22.3 ps against 30; the synthesised
area within the outline's budget (48.15%); the LEF abstract equal to the
released one; every output's transition within 1.3's worst of its port
group; the spare check (656 spares, every site within 22.9 um); the
equivalence proof of the routed 1.4 netlist with every spare left out; scan
shift through all 16 chains; Vt mix, reset from X, the delivered SDC and
model checks; the Liberty comparison against 1.3; the encoder-core clock
range of 40 to 110 ps at 941 ps; the count wrap test; and thirteen clean DRC
draws; and the release run of all six configurations from a clean
checkout (run 021). No item of 1.4 stands in `signoff/pending`.

Open in release 1.4, listed because no check fails on them:

- The macro clock pins arrive 3.6 to 16.3 ps after the flops' mean at SS
  (1.3: -3.9 to +10.6 ps). The tree stage sizes the branch and the macro
  buffers by the placement estimate, which puts them within 2.5 ps of the
  mean for the banks and 8.8 ps for the buffers; the extracted branch net,
  which spans the die, is slower than the estimate.
- The 1.4 `core_clk` pin loads 8.86 fF at SS against 11.46 fF in 1.3, so
  the core clock check's points carry the 2.7 fF difference on each leaf
  (`scripts/core_clock_points_power.txt`) to reach the stated 40 to 110 ps.
- The thirteen DRC draws read 182 of the 270 windows; the 88 that none
  read, 29 of them with logic cells, are listed in `runs/020-drc-windows.txt`.
- The macros' power follows their access duty over the workload run (10.5%
  to 23.2% of the cycles); a top whose traffic accesses the banks more often
  draws more, up to 2.86 mW a pin.

Closed for release 2.0 (runs 017 and 018): the whole sign-off run of
`signoff/pse-fast.toml` at 842 ps (SIGNOFF PASS, 29 checks, recorded in
`runs/signoff.csv`), setup and hold met in both modes at SS, TT and FF with
extracted parasitics; the synthesised area within the outline's budget and
the floorplan check at 48.84%; the LEF abstract equal to the released one;
the spare check (656 spares, every site within 22.8 um); the equivalence
proof of the routed 2.0 netlist with every spare left out; scan shift
through all 16 chains with the spare flops off them; the clock check at
26.0 ps against 30; latency, Vt mix, reset from X, the delivered SDC and
model checks; the Liberty comparison against 1.3; the encoder-core clock
range at 842 ps; the count wrap test; and thirteen clean DRC draws. No item of
2.0 stands in `signoff/pending`.

Open in release 2.0, listed because no check fails on them:

- The 2.0 `core_clk` pin is 1.18 fF heavier than 1.3's (12.64 fF at SS),
  since its wire to the root buffer is about 10 um longer, so the encoder
  cores' trees that the base grade states give 45.1 to 110.5 ps of slew at
  it; the grade is signed off over that range, not the base grade's 40 to
  110 ps (`doc/integration.rst`).
- The thirteen DRC draws read 188 of the 270 windows; the 82 that none
  read, 22 of them with logic cells, are listed in
  `runs/017-drc-windows.txt`.
- Mutant 7 survives sign-off's mutant check on 2.0 as on 1.1 to 1.3. The
  bench cannot hold the 2,048 superblocks that set bit 11 within its 40 s
  on gates, so `make fast-count-wrap` wraps the count at the register port
  alone (70,198 completions driven by the test, not whole superblocks
  through the engine, on the RTL only) and fails on a copy with the
  mutant's change. To place a completion in the cycle of a CLEAR it reads
  the port's internal clear term, and it reads STATUS only while
  completions pause.
- Some read data and scan outputs of 2.0 are driven from an inverter or hold
  buffer away from their pins, so their transitions at SS grew to at most
  129.7 ps (`reg_rdata[27]`) and 248.5 ps (`scan_out[12]`) into 4 fF.

Closed for release 1.3 (release run 015): the change in metal and vias alone with
0 cells added, removed, moved or resized; the whole sign-off run of
`signoff/pse-stall.toml` with the release bars (SIGNOFF PASS, 31 checks); the spare check with
every spare in use held to the change file; the equivalence proof of the
routed 1.3 netlist with the 645 unused spares left out; scan shift through
all 16 chains; the clock check at 29.1 ps against 30; every 1.3 Liberty arc
within 5 ps of 1.2's; the mask comparison; and the project's other checks
on the 1.3 layout.

Closed: the full-size RTL with `LANES` = 2 and its frozen outline, the bench
and reference model, constraints for `func` and `shift`, the layout through
GDS, the hand-off views and their checks, the whole sign-off run with the
release bars on all three releases, and the project's own checks, each seen
to fail on its bad case. For release 1.2 this includes the frozen check
against the 1.1 database, the spare-cell check, the equivalence proof of the
routed netlist, the clock check with its 30 ps limit, and the Liberty and
delivered-SDC checks on the 1.2 views.

Open: six pins of the 1.2 Liberty views miss the clock repair's arc targets
against 1.0, after six layout rounds (`runs/012-spares-1.2.rst`). They stand
in `signoff/pending` with their cause, and `make spares-arc-targets` fails
on any other:

| Pin | Arc, against 1.0 | 1.1 | 1.2 | What limits it |
|---|---|---|---|---|
| `cand_ready` | clock-to-output late, SS | +24.7 ps | +6.9 ps | the read data gate's clone loads the reset stage's branch net (about 3 ps), and the two reset nets that the 1.1 route moved do not return to their 1.0 wires (about 4 ps) |
| `dec_ready` | hold SS / setup FF | +21.2 / +13.9 ps | +17.3 / +15.8 ps | the count's enable crosses about 120 um from the port to the register port; a buffer at the port moved the setup arcs by 9 to 12 ps instead |
| `dec_valid` | clock-to-output early / late, SS | +14.8 / +9.4 ps | +6.8 / +5.7 ps | the count's tap on `out_valid`, and the reset stage's clock and nets as for `cand_ready` |
| `reg_rdata[0]`, `[8]` | clock-to-output and transition, SS | up to +14.7 ps | up to +6.6 ps | 0.43 fF of coupling to the `reg_rdata[31:16]` port nets that 1.1 routed beside them |
| `scan_in[2]` | setup / hold, SS | +13.6 / -12.5 ps | +14.1 / -13.0 ps | 3.3 fF of coupling on the port's long net to 1.1 nets routed along the south edge |

Open in release 1.3, listed because no check fails on them:

- Eight DRC draws, all clean, read 22 of the 24 windows that hold changed
  wiring; column 5 row 2 (the register port, with 13 of the 39 new V1 vias)
  and column 17 row 2 (east edge) were read by none (`runs/014-drc-windows.txt`).
- No ungated leaf within reach of the register port has flops that touch no
  port, so the register takes the count's leaf `clkfix_clk_3`, whose flops
  capture `dec_ready` through the count. The leaf moved 2.9 ps later and the
  register, at 248.3 ps, is the latest flop, 1.8 ps after 1.2's latest:
  skew 29.1 ps against 30. `scan_out[2]` (+4.5 ps at SS) and `dec_valid`
  (+3.9 ps) are the arcs nearest the 5 ps target.
- Of the two bad cases of the 1.3 equivalence proof (`make
  stall-equivalence-bad`), the copy whose register takes its data from its
  scan input is found NOT-EQUIVALENT, but the 1.2 netlist against the 1.3
  RTL, with its own count of 656 spares, ends without a verdict (exit 2), so
  the target fails: the 1.3 register has no partner in the 1.2 netlist, and
  from reset the two differ only after a decision stall. `make signoff`
  runs the proof with its own bad cases (a mutant and a spliced spare), not
  this target.
- No STATUS read of the bench fell in a window in which bit 5 changed, so
  the branch that accepts either value was run only in a trial copy of the
  bench.

Also open, and listed because no check fails on them:

- Mutant 107 (`rtl/pse_merge_lane.sv:180`, `late[12]` stuck at 1 in lane 1)
  survives: it captures the same value one cycle later in every case the
  interface allows (run 006). In releases 1.1 and 1.2 mutant 7 (bit 11 of
  the count held at 0) survives, as would any stuck-at-0 fault on count bits
  6 to 15, which a run reaches only after 2,048 superblocks.
- The project's equivalence proof of the 1.2 netlist folds the two clock
  gate clones into their originals in the checker's copy, because the
  checker found no partner for their latches; the clones' enables and clock
  source are checked to equal the originals' before the fold. Sign-off's
  `equiv` check compares the netlist as it is and passes.
- The SRAM macros have typical timing views only, so paths through macro
  pins, the macro power and the IR drop are estimates.
- The RTL to netlist comparison leaves 1,119 of 27,034 compare points (1.2)
  to random simulation. Each DRC run reads 54 of 270 windows: on the 1.2
  layout twelve draws (the default and seeds 5 to 15) read 190 windows, all
  clean, and the 80 that none read are listed with what lies in them
  (`runs/013-drc-windows.txt`); 22 of them hold logic cells. The kit has
  no LVS deck (sign-off traces metal and vias to the cell pins) and its LEFs
  hold no antenna rules.
- The block is timed for clock pins driven by an encoder core's tree over a
  stated range (`doc/integration.rst`); a slower clock pin or a longer tree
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
| `make test` | the project's test, as CI runs it (`.ci/run`): model and cases, the bench with coverage and mutants of 1.0, of the 1.1 function, of the 2.0 grade (the 1.3 function) and of 1.4, the lock and design checks of 1.2 and 1.3, the bad cases of the spare checks and of the 1.3 view, mask, spare and scan checks, reset from X, the count wrap, the 1.4 gating check on the RTL with its two bad cases, and on the 2.0 grade the flow through placement with its checks of the 842 ps constraints, equivalence, early sign-off, floorplan and Vt mix checks; 18 of 18 steps passed at e6a3493 in 780 s of step time (782 s with the package installation) on the default eight cores, and at 7e8bceb in 1,245 s on three cores beside the release run, each with an empty HOME (`env -i` with only `PATH` set; run 021) |
| `make gds views` | release 1.0 from RTL to GDS and the hand-off views in `build/views/` |
| `make eco-layout eco-views` | release 1.1: the patched copy, its reference netlist, the ECO on the 1.0 database through GDS, and the 1.1 views in `build/eco/views/` |
| `make spares-layout spares-views` | release 1.2: the clock repair and the spare groups on the 1.1 database through GDS, and the 1.2 views in `build/spares/views/` |
| `make stall-layout stall-views` | release 1.3: the change file on the 1.2 database with fill, checked against release run 013's checksums, through GDS, and the 1.3 views in `build/stall/views/` |
| `make power-final power-views` | release 1.4: the 1.3 sources with the macro clock gates, synthesised at 941 ps and laid out by the 1.0 stages with `GATED_MACRO_CLOCKS=1` into `build/power/flow`, and the 1.4 views in `build/power/views/` |
| `make power-own-checks`, `make gating-duty`, `make power-macro-gates`, `make power-drc-windows` | release 1.4: every project check and bad case on the 1.4 layout (the gating check among them), the access duty of each macro clock pin on the 1.3 RTL over every bench run, the gated macro pins at SS, TT and FF, and the DRC windows that the 1.4 draws read |
| `make fast-final fast-views` | release 2.0: the 1.3 sources synthesised at 842 ps and laid out by the 1.0 stages into `build/fast/flow`, and the 2.0 views in `build/fast/views/` |
| `make signoff` | the six configurations built, each one's whole sign-off run and the project's own checks, with the checks that 1.0, 1.1 and 1.2 rebuild to their released layouts |
| `make release` | the same with the release bars, into `build/signoff/release`, `release-status`, `release-spares`, `release-stall`, `release-fast` and `release-power` |
| `make fast-own-checks`, `make fast-count-wrap fast-count-wrap-bad`, `make fast-drc-windows` | release 2.0: every project check and bad case on the 2.0 layout, the count wrap and its mutant case, and the DRC windows that the 2.0 draws read |
| `make path-groups` | setup path groups of a routed layout at SS, with what Vt and sizing gain on each (`doc/plan.rst`) |
| `make stall-equivalence-bad`, `make stall-drc-windows` | release 1.3: the proof's two bad cases (the first ends without a verdict, see above), and the DRC windows with changed wiring that the draws read |
| `make eco-sim` | the patched bench on the patched RTL in the simulator |
| `make sim` | the bench in the simulator, four states, one run per entry of `design.json` |
| `make sim-verilator` | the bench in Verilator, as the sign-off runs it |
| `make lanes` | trial synthesis at `LANES` = 1, 2 and 3 |

`CPUS` and `THREADS` pin a run to a set of cores (default `0-7` and 8). The
released LEF abstract and the Liberty views of the six releases are kept
in `views/`. The 1.1 patches are in `eco/`, its layout stages in
`flow/eco_*.tcl` and its make rules in `scripts/eco*.mk`; the 1.2 stages are
`flow/spares_*.tcl`, with make rules in `scripts/spares*.mk` and
`scripts/spare_checks.mk`. The 1.3 patches, design file and change file are
in `eco/stall/`, its stages in `flow/stall_*.tcl` and its make rules in
`scripts/stall*.mk`. Release 2.0 has its design file in `eco/fast/` (no
patch), its functional constraints in `constraints/pse_fast_func.sdc`, which
read the base grade's, and its make rules in `scripts/fast*.mk` and
`scripts/count_wrap.mk`; its stages are those of 1.0, with
`flow/pins_released.tcl` for the pins. Release 1.4 has its patch and design
file in `eco/power/`, its make rules in `scripts/power*.mk` and
`scripts/gating.mk`, the gating check in `tests/gating/`, and the latency
bench that counts on the ungated clock in
`tests/latency/pse_latency_gated_tb.sv`; its stages are those of 1.0, with
`flow/macro_gates.tcl` in the tree stage.

## Documents

- [doc/plan.rst](doc/plan.rst): specification, floorplan, clocking, derivation of sizes and margins
- [doc/interface.rst](doc/interface.rst): ports, formats, registers and reset behaviour
- [doc/microarchitecture.rst](doc/microarchitecture.rst): units, bank layout and merge pipeline
- [doc/design_review.rst](doc/design_review.rst): review findings with their fixes and tests
- [doc/integration.rst](doc/integration.rst): hand-off views, pins, supply, clocks, budgets and integration notes
- [runs/](runs/): run records and the run table `runs/runs.csv`
