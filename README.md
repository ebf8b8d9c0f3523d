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
clocks, modes and targets. **Release 2.0 is commit 2d34046.** From a fresh
clone of it with an empty build folder, `signoff run signoff/wcb_128.toml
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

Releases 1.0 and 1.1 are kept as they were released: `make signoff-1x`
checks out commit 28e8174 under `build/r1/tree` (its RTL, model, bench,
design description, macros, constraints, layout and synthesis scripts are
those of 1.0, and it holds 1.1's ECO), builds it there with its own make
files, signs off 1.0 with `signoff/wcb.toml` and the ECO with
`signoff/wcb_eco.toml`, which read that tree's design description and bench,
and compares both DEFs with the releases' (`runs/r1.sha256`). In run r1-1
both DEFs were the releases' byte for byte and both sign-offs passed
([runs/r1-1.rst](runs/r1-1.rst)). `make handoff-1x` builds 1.1's hand-off.

## Targets and results

| target | limit | release 2.0 (so-14) | release 1.1 (ECO) | release 1.0 | run |
|---|---|---|---|---|---|
| setup, routed, both modes, SS/TT/FF | slack >= 0 | +82.0 ps worst (func, SS); TNS 0 | +60.9 ps; clk_cfg +502.0, clk_media +187.4 ps; TNS 0 | +61.0 ps; +501.5, +187.4 ps | so-14, so-9, so-8 |
| hold, both modes, SS/TT/FF | slack >= 0 | +11.8 ps worst (FF) | +10.3 ps | +10.3 ps | so-14, so-9, so-8 |
| static IR drop | at most 2% per rail | 0.92% VDD, 0.76% VSS | 0.76%, 0.76% | 0.76%, 0.76% | so-14, so-9, so-8 |
| routing, DRC, LVS | clean | clean; DRC and LVS pass; antenna N/A (no rules in the kit) | same | same | so-14, so-9, so-8 |
| die area | derived outline | 64,049.4 um2 (308.88 x 207.36 um), goal of the RTL freeze met | 62,938.9 um2 (306.72 x 205.20 um), frozen goal met | same | so-14, so-9, so-8 |
| starting utilization | 54% in a 3:2 core | 53.5%, core 304.56 x 203.04 um | 53.8%, core 302.40 x 200.88 um | same | so-14 (`make route-check`), ms-3 |
| placed instances | about 50,000 | 57,822 cells, 24 macros | 53,718 cells | 53,700 cells | so-14, so-9, so-8 |
| SLVT share | at most 28% | 3.1% | 2.1% | 2.1% | so-14, ms-3 |
| core cycles per line | at most 2.0 | 2.000 | 2.000 | 2.000 | so-14, so-9, so-8 |
| media cycles per block | at most 8.0 | 8.000 | 8.000 | 8.000 | so-14, so-9, so-8 |
| snoop hit latency | first beat within 6 core cycles without contention | 5 cycles | 5 cycles | 5 cycles | so-14, ms-3 |
| insertion delay | at most 350 ps (aim 330 in 2.0) | 319.6 ps (SS), 216.2 ps (FF) | 344.3 ps, 235.1 ps | same | on so-14's, so-9's and so-8's parasitics |
| skew | at most 80 ps (aim 70 in 2.0) | clk_core 52.4 ps (SS), 54.0 ps (FF); with clk_cfg 57.5 and 61.1 ps | 47.3, 57.6 ps; 47.3 and 59.7 ps | same | same |
| gated share of clk_core sinks | at least 40% | 59.8% | 59.5% | 59.5% | so-14, ms-3 |
| line and branch coverage | at least 90% | 99.7% of lines, 98.3% of branches | 99.7%, 98.3% | 99.7%, 98.3% | so-14, so-9, so-8 |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 (18 of 20 on the locked bench alone) | 29 of 30, 20 of 20 | 30 of 30, 20 of 20 | so-14, so-9, so-8 |
| age bound at 32 sets | the interface's exact window | latest 64 and earliest 2 cycles at LIMIT 1, PRESCALE 32, set 31; fence delay -1 to 31 cycles | | | so-14 (`make bench-age`) |
| power on the workload | reported | 117.9 mW (TT) | 117.2 mW | 117.2 mW | so-14, so-9, so-8 |

Every figure names the run in [runs/](runs/README.rst) that produced it. The
region table of release 2.0, with both corners, is in
[doc/region_table.rst](doc/region_table.rst), and
[doc/integration.rst](doc/integration.rst) describes the hand-off. The
figures of 2.0 come from commit 6e4bea7 (so-14), which the release run on
2d34046 (so-15) repeated exactly, and those of 1.0 and 1.1
from their release runs, rebuilt again in r1-1.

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
30 and 18 of 20 (so-15). `tb/pending` holds only its locked row, with no item
listed under it, and `signoff/pending` has no rows.

## Using the repository

The test command is `make ci`; `.ci/run` calls it. It runs, in order:

- `signoff run signoff/wcb_128.toml --only lock,design,bench,mutants,coverage`
  (the locked limits and bench, the design description, every testbench run
  in Verilator, with the age bound bench and the refill run of `tests/` counted for coverage and
  mutants, the mutation bars and line and branch coverage),
- the flow of release 2.0 through global placement (`make place`, which first
  synthesizes), which fails on an unconstrained endpoint, a constraint that
  matches nothing, an illegal macro or an unconnected supply,
- the equivalence of the placed netlist with the RTL, proved in two steps: the
  synthesized netlist against the RTL, and the placed netlist against the
  synthesized one register by register,
- `signoff run --early` on the placed layout,
- `scripts/check_floorplan.py`, which holds the placed design to the floorplan
  and scan targets, and a run that shows it refuses a misplaced pin,
- the routed layout (`make route`): the clock table by region
  (`scripts/clock_table.py`), the scan shift simulation of every chain, the
  four-state reset simulation of the netlist, the floorplan check on the
  routed DEF, the routed netlist proved equal to the synthesized one, the
  SLVT share and snoop latency, the age bound bench (`make bench-age`) and
  the refill bench (`make bench-refill`),
- release 1.0 rebuilt from its commit, with its final DEF compared with the
  release's (`make r1-layout-check`),
- the ECO of release 1.1 on that layout (`make ci-eco`): the ECO stage on
  1.0's sources, the equivalence of its netlist in the same two steps, the
  scan shift of its chains, and `signoff run signoff/wcb_eco.toml --only
  lock,design,bench`.

`make signoff` rebuilds release 2.0 from a clean checkout to GDS, runs
`signoff run signoff/wcb_128.toml`, builds the hand-off (`make handoff`: GDS,
LEF, netlist, Liberty and SPEF at SS and FF, SDC of both modes with the port
drivers, the region clock table and a manifest naming the commit and layout
run), then the project's own checks: the scan shift and reset simulations,
the region clock table on the sign-off's parasitics, the routed floorplan
check (which includes the starting utilization), `scripts/final_figures.py`
(SLVT share and snoop hit latency), the read-back of the hand-off (`make
handoff-check`), the margin report (`make margins`), the routed picture, the
age bound and refill benches, and the ECO stage with the empty change of `eco/` on the
routed database (`make eco eco-unchanged`). `make signoff-1x` rebuilds and
signs off releases 1.0 and 1.1 the same way. `SIGNOFF_FLAGS=--release` applies
the release bars. Each whole sign-off needs up to 36 GB.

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
| constraints/ | SDC for the functional and scan shift modes |
| flow/ | floorplan, scan, power grid, placement, clock tree, routing, ECO and view scripts |
| scripts/ | checks that the sign-off command does not make |
| signoff/ | sign-off configuration and the specification's limits |
| doc/ | specification, interface, design review, integration notes |
| eco/ | the ECO's patch and database edits, empty for release 2.0 (1.1's are in its commit) |
| tests/ | the age bound bench, and test inputs that the project writes, such as planted faults |
| runs/ | the table of runs and a record of each |
| tools/ | tool-specific make rules, hooks, the synthesis script, tool versions |
