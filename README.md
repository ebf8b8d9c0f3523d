# Corncockle-WCB

Corncockle-WCB is the write combiner of one DIMM channel of a persistent-memory
host controller. It gathers 64-byte writeback lines from the host into aligned
256-byte media blocks in a 128-entry, four-way directory (96 entries in releases
1.0 and 1.1), answers snoops from the
lines it holds, and sends each block to the channel as one credit group, with
fences that complete once every older block is on the media side. It is one flat
block in ASAP7 at 900 MHz with 24 SRAM macros and three clocks (clk_core 900 MHz,
clk_cfg 450 MHz, clk_media 1 GHz), in a functional and a scan shift mode.

![Routed layout of release 2.0 (run pnr-18, signed off in so-14, drawn by scripts/layout_picture.py): the clk_core trunk from the southwest corner, the six regional gates, the bank quadrants with their registers held in the channels, and the west strip's units](runs/so-14.png)

The main sources hold release 2.0, the derivative at the plan's size: 128
entries in 32 sets of four ways, so that every row of the tag and data macros
is used, with the function of revision 2 and the same ports, registers,
clocks, modes and targets. **Release 2.0 is commit 2d34046.** The same sources
also build release 2.1, the 950 MHz grade of release 2.0 (clk_core 950 MHz,
clk_cfg 475 MHz, clk_media 1 GHz), in 2.0's outline and with 2.0's pins.
**Release 2.1 is commit 0236383.** From a fresh clone of it with an empty
build folder, `signoff run signoff/wcb_950.toml --release` ended **SIGNOFF
PASS** with 29 checks (run so-22), the grade's hand-off abstract was release
2.0's in outline, pins and SRAM places, and release 2.0 (so-23), 1.0 (so-24)
and 1.1 (so-25) rebuilt with their released DEFs and signed off with the
release bars; the grade's hand-off read-back failed on one listed model
figure (below, [runs/release-2.1.rst](runs/release-2.1.rst)). From a fresh
clone of release 2.0 with an empty build folder, `signoff run signoff/wcb_128.toml
--release` ended **SIGNOFF PASS** with 29 checks (run so-15), every own check
and the hand-off read-back passed, and releases 1.0 and 1.1 rebuilt with
their released DEFs and signed off with the release bars
([runs/release-2.0.rst](runs/release-2.0.rst)). Its layout has its own
outline, 308.88 x 207.36 um. Releases 1.0 and 1.1 are rebuilt
and signed off from this checkout (`make signoff-1x`), from release 1.1's
commit in the repository's history.

## Releases

| release | commit | what | sign-off |
|---|---|---|---|
| 1.0 | a6a3520 | the frozen design, 96 entries, revision 1 (ID 0x5743_4201) | SIGNOFF PASS with the release bars, 29 checks ([runs/release-1.0.rst](runs/release-1.0.rst)); again so-6 and so-8 from clean clones of 170da51 and 28e8174, and so-10 from this checkout's history tree ([runs/r1-1.rst](runs/r1-1.rst)) |
| 1.1 | 28e8174 | revision 2 (ID 0x5743_4202): ERR_STATUS.FENCE_ERROR and its interrupt enable, made as an ECO on the routed database of 1.0 with 4 flops and 14 gates added and nothing removed, resized or moved ([runs/eco-2.rst](runs/eco-2.rst)) | SIGNOFF PASS with the release bars for `signoff/wcb_eco.toml`, 30 checks (so-9), inside `make signoff`, which passed every step (ms-3); hand-off of 11 files read back ([runs/release-1.1.rst](runs/release-1.1.rst)); again so-11 from this checkout's history tree, with eco-2's DEF |
| 2.0 | 2d34046 | 128 entries, revision 2, in its own outline (308.88 x 207.36 um) | SIGNOFF PASS with the release bars for `signoff/wcb_128.toml`, 29 checks (so-15), inside `make signoff`, which passed every step; hand-off of 11 files read back; 1.0 and 1.1 rebuilt from the same clone with their DEFs and signed off with the release bars (so-16, so-17) ([runs/release-2.0.rst](runs/release-2.0.rst)) |
| 2.1 | 0236383 | the 950 MHz grade of 2.0: the same RTL and ID at clk_core 950 MHz and clk_cfg 475 MHz, in 2.0's outline, pins and SRAM places, with its own netlist, tree and routes | SIGNOFF PASS with the release bars for `signoff/wcb_950.toml`, 29 checks (so-22); hand-off of 11 files with 2.0's LEF byte for byte, read back but for one listed model figure (cfg_arvalid hold, 6.3 ps SS and 3.1 ps FF beyond the 3 ps tolerance, pessimistic); 2.0, 1.0 and 1.1 rebuilt from the same clone with their DEFs and signed off with the release bars (so-23, so-24, so-25) ([runs/release-2.1.rst](runs/release-2.1.rst)) |

Releases 1.0 and 1.1 are kept as they were released: `make signoff-1x`
checks out commit 28e8174 under `build/r1/tree` (its RTL, model, bench,
design description, macros, constraints, layout and synthesis scripts are
those of 1.0, and it holds 1.1's ECO), builds it there with its own make
files, signs off 1.0 with `signoff/wcb.toml` and the ECO with
`signoff/wcb_eco.toml`, which read that tree's design description and bench,
and compares both DEFs with the releases' (`runs/releases.sha256`, which also holds release 2.0's). In run r1-1
both DEFs were the releases' byte for byte and both sign-offs passed
([runs/r1-1.rst](runs/r1-1.rst)). `make handoff-1x` builds 1.1's hand-off.

## Targets and results

| target | limit | release 2.1, 950 MHz (so-19; so-22 the same) | release 2.0 (so-14) | release 1.1 (ECO) | release 1.0 | run |
|---|---|---|---|---|---|---|
| setup, routed, both modes, SS/TT/FF | slack >= 0 | +86.1 ps worst (func, SS); TNS 0 | +82.0 ps worst (func, SS); TNS 0 | +60.9 ps; clk_cfg +502.0, clk_media +187.4 ps; TNS 0 | +61.0 ps; +501.5, +187.4 ps | so-19, so-14, so-9, so-8 |
| hold, both modes, SS/TT/FF | slack >= 0 | +12.1 ps worst (FF) | +11.8 ps worst (FF) | +10.3 ps | +10.3 ps | so-19, so-14, so-9, so-8 |
| static IR drop | at most 2% per rail | 0.97% VDD, 0.80% VSS | 0.92% VDD, 0.76% VSS | 0.76%, 0.76% | 0.76%, 0.76% | so-19, so-14, so-9, so-8 |
| routing, DRC, LVS | clean | clean; DRC and LVS pass; antenna N/A | clean; DRC and LVS pass; antenna N/A (no rules in the kit) | same | same | so-19, so-14, so-9, so-8 |
| die area | derived outline (2.1: 2.0's, 64,049 to 64,050 um2) | 64,049.4 um2, release 2.0's outline (goal met) | 64,049.4 um2 (308.88 x 207.36 um), goal of the RTL freeze met | 62,938.9 um2 (306.72 x 205.20 um), frozen goal met | same | so-19, so-14, so-9, so-8 |
| starting utilization | 54% in a 3:2 core | 53.5% in 2.0's core | 53.5%, core 304.56 x 203.04 um | 53.8%, core 302.40 x 200.88 um | same | so-19, so-14 (`make route-check`), ms-3 |
| placed instances | about 50,000 | 58,254 cells, 24 macros | 57,822 cells, 24 macros | 53,718 cells | 53,700 cells | so-19, so-14, so-9, so-8 |
| SLVT share | at most 28% | 3.3% | 3.1% | 2.1% | 2.1% | so-19, so-14, ms-3 |
| core cycles per line | at most 2.0 | 2.000 at 1.053 ns | 2.000 | 2.000 | 2.000 | so-19, so-14, so-9, so-8 |
| media cycles per block | at most 8.0 | 8.000 | 8.000 | 8.000 | 8.000 | so-19, so-14, so-9, so-8 |
| snoop hit latency | first beat within 6 core cycles without contention | 5 cycles | 5 cycles | 5 cycles | 5 cycles | so-19, so-14, ms-3 |
| insertion delay | at most 350 ps (aim 330 in 2.0) | 323.2 ps (SS), 219.1 ps (FF) | 319.6 ps (SS), 216.2 ps (FF) | 344.3 ps, 235.1 ps | same | on so-19's, so-14's, so-9's and so-8's parasitics |
| skew | at most 80 ps (aim 70 in 2.0) | clk_core 42.5 ps (SS), 51.8 ps (FF); with clk_cfg 59.1 and 69.7 ps | clk_core 52.4 ps (SS), 54.0 ps (FF); with clk_cfg 57.5 and 61.1 ps | 47.3, 57.6 ps; 47.3 and 59.7 ps | same | same |
| gated share of clk_core sinks | at least 40% | 59.8% | 59.8% | 59.5% | 59.5% | so-19, so-14, ms-3 |
| line and branch coverage | at least 90% | 99.7% of lines, 98.3% of branches | 99.7% of lines, 98.3% of branches | 99.7%, 98.3% | 99.7%, 98.3% | so-19, so-14, so-9, so-8 |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 with the restart bench (mut-5); 28 of 30 in so-19; 28 and 18 of 20 on the locked bench alone | 29 of 30, 19 of 20 (18 of 20 on the locked bench alone) | 29 of 30, 20 of 20 | 30 of 30, 20 of 20 | mut-5, so-19, so-14, so-9, so-8 |
| age bound at 32 sets | the interface's exact window | latest 64 and earliest 2 cycles at 1.053 ns | latest 64 and earliest 2 cycles at LIMIT 1, PRESCALE 32, set 31; fence delay -1 to 31 cycles | | | so-19, so-14 (`make bench-age`) |
| power on the workload | reported | 121.8 mW (TT) | 117.9 mW (TT) | 117.2 mW | 117.2 mW | so-19, so-14, so-9, so-8 |

Every figure names the run in [runs/](runs/README.rst) that produced it. The
region tables with both corners are in
[doc/region_table.rst](doc/region_table.rst) (2.0) and
[doc/region_table_950.rst](doc/region_table_950.rst) (2.1), and
[doc/integration.rst](doc/integration.rst) describes the hand-off and what
differs between 2.0 and 2.1. The figures of 2.1 come from commit 358ee6c
(so-19, layout pnr-22, picture [runs/so-19.png](runs/so-19.png)), which the
release run on 0236383 (so-22, layout pnr-25) repeated exactly; those of
2.0 from commit 6e4bea7 (so-14), which the release run on 2d34046 (so-15)
repeated exactly, and those of 1.0 and 1.1 from their release runs, rebuilt
again in r1-1. What limits the 950 MHz grade, and what 975 MHz and 1 GHz
would need, is in [runs/gl-1.rst](runs/gl-1.rst).

Open in release 2.1: its hand-off read-back (`make handoff-check`) fails on one model figure, in so-19 and in the release run alike:
the timing model gives the hold constraint of cfg_arvalid 6.3 ps above flat
timing at SS and 3.1 ps at FF, against the read-back's 3 ps, because the model
writer credits an AO32 gate with two of its inputs switching together where
the timer does not; the model is pessimistic there, and the miss stays listed
([runs/so-19.rst](runs/so-19.rst)). Mutant 28 (the core reset's restart state
inverted), which the locked bench caught at 900 MHz, survives the locked
bench at 950 MHz, since no run meets the phase of the restart acknowledge that
shows it; the restart bench (`make bench-restart`, an extra bench of the
grade) sweeps core resets across that handshake and catches it
([runs/mut-5.rst](runs/mut-5.rst)), but at a release only the locked bench
counts (28 of 30 and 18 of 20 in so-22).

Open items, none of which fails a sign-off: mutant 101 of the 2.0 draw (one
entry kept EVICTING where it should become ISSUED) survives the sign-off's
benches, because no port tells the two states apart; the state-order run of
`make bench-refill` catches it by reading the directory's state, which the
sign-off's flattened build cannot see ([runs/so-14.rst](runs/so-14.rst)).
As before: mutant 2 (bit 3 of the egress reserved-slot sum) survives, argued
unreachable in [runs/mut-3.rst](runs/mut-3.rst); the DRC deck ran on the
windows that the sign-off drew, and the kit has no antenna rules; the planted
faults of `make eco-faults` were chosen for 1.1's ECO and are outside `make
signoff` and CI. The routing and shift-hold stages now time on the router's
extraction read back, and the shift-hold repair keeps off the functional
paths within 150 ps of setup ([runs/pnr-17.rst](runs/pnr-17.rst)).
At the release only the locked bench counts for mutants, which catches 29 of
30 and 18 of 20 (so-15). The hand-off manifests that release 1.1's make
files write (`make signoff-1x`, `make handoff-1x`) name no layout run, since
those files take it only from the command line; the main make include now
names the final DEF by its checksum when no run is given
([runs/release-2.1.rst](runs/release-2.1.rst)). `tb/pending` holds only its locked row, with no item
listed under it, and `signoff/pending` has no rows.

## Using the repository

The test command is `make ci`; `.ci/run` calls it. It runs, in order:

- the check that the grade's design description and shared sign-off settings
  are what `scripts/grade_inputs.py` writes from release 2.0's
  (`make grade-inputs-check`),
- for release 2.1, in `build/g950` (`make g950-TARGET` runs a target there):
  `signoff run signoff/wcb_950.toml --only
  lock,design,bench,mutants,coverage` (the locked limits and bench, the
  design description, every testbench run in Verilator at 1.053 ns, with the
  age bound bench and the refill run of `tests/` counted for coverage and
  mutants, the mutation bars and line and branch coverage); the flow through
  global placement, which fails on an unconstrained endpoint, a constraint
  that matches nothing, an illegal macro or an unconnected supply; the
  equivalence of the placed netlist with the RTL, proved in two steps (the
  synthesized netlist against the RTL, and the placed netlist against the
  synthesized one register by register); `signoff run --early` on the placed
  layout; `scripts/check_floorplan.py` on the placed design, and a run that
  shows it refuses a misplaced pin; and the routed layout with the clock table
  by region, the scan shift simulation of every chain, the four-state reset
  simulation, the floorplan check on the routed DEF, the routed netlist proved
  equal to the synthesized one, the SLVT share and snoop latency, and the age
  bound, refill and restart benches at the grade's period,
- release 2.0 rebuilt from the main sources to GDS, with its final DEF
  compared with the release's (`make r2-def-check`),
- the grade's fixed floorplan held to release 2.0's DEF, and its abstract and
  SRAM placement compared with release 2.0's (`make outline-check`), with a
  run that shows the comparison refuses a pin moved by one track,
- `signoff run signoff/wcb_128.toml --only lock,design,bench` for release 2.0,
- release 1.0 rebuilt from its commit, with its final DEF compared with the
  release's (`make r1-layout-check`),
- the ECO of release 1.1 on that layout (`make ci-eco`): the ECO stage on
  1.0's sources, the equivalence of its netlist in the same two steps, the
  scan shift of its chains, and `signoff run signoff/wcb_eco.toml --only
  lock,design,bench`.

`make signoff` signs off release 2.1. It rebuilds the grade from a clean
checkout to GDS in `build/g950`, runs `signoff run signoff/wcb_950.toml`,
builds the hand-off (GDS, LEF, netlist, Liberty and SPEF at SS and FF, SDC of
both modes with the port drivers, the region clock table and a manifest
naming the commit, layout run and grade), then the project's own checks: the
scan shift and reset simulations, the region clock table on the sign-off's
parasitics, the routed floorplan check (which includes the starting
utilization), `scripts/final_figures.py` (SLVT share and snoop hit latency),
the read-back of the hand-off, the margin report (`make margins`), the routed
picture, the age bound, refill and restart benches, the ECO stage with the empty change
of `eco/` on the routed database (`make eco eco-unchanged`), the grade's inputs
and the outline check, which builds release 2.0 to GDS. `make signoff-2.0`
signs off release 2.0 with `signoff/wcb_128.toml` and the same own checks,
and compares its DEF with the release's; `make handoff` and `make
handoff-check` build and read back 2.1's hand-off, `make handoff-2.0` and
`make handoff-check-2.0` 2.0's. `make signoff-1x` rebuilds and signs off
releases 1.0 and 1.1 the same way. `SIGNOFF_FLAGS=--release` applies the
release bars. Each whole sign-off needs up to 36 GB.

Other targets: `make synth`, `make floorplan scan pdn place stitch cts route`,
`make bench` (Verilator) and `make bench-sim` (the four-state simulator),
`make model` (the protocol models, outside CI; needs the Debian package rumur).
Each check that the project writes has a `-negative` target that shows it
failing on a bad input.

The project needs the installed sign-off command `signoff`, which is the
project's sign-off: only its SIGNOFF PASS counts as signed off. Which tool runs
each step, with versions, is in [tools/README.rst](tools/README.rst). Everything
that names a particular tool stands in `tools/`.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | the SystemVerilog RTL, one module per file (`rtl/files.f`) |
| macros/ | simulation models of the three SRAM macros |
| tb/ | the self-checking top-level testbench, the scan shift and reset benches of the netlist |
| model/ | the reference model and the protocol models |
| constraints/ | SDC for the functional and scan shift modes, and the 950 MHz grade's functional mode |
| flow/ | floorplan, scan, power grid, placement, clock tree, routing, ECO and view scripts |
| scripts/ | checks that the sign-off command does not make |
| signoff/ | sign-off configurations and the specification's limits |
| designs/ | the 950 MHz grade's design description, written by `scripts/grade_inputs.py` |
| doc/ | specification, interface, design review, integration notes |
| eco/ | the ECO's patch and database edits, empty for release 2.0 (1.1's are in its commit) |
| tests/ | the age bound, refill and restart benches, and test inputs that the project writes, such as planted faults |
| runs/ | the table of runs and a record of each |
| tools/ | tool-specific make rules, hooks, the synthesis script, tool versions |
