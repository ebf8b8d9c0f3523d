# Corncockle-WCB

Corncockle-WCB is the write combiner of one DIMM channel of a persistent-memory
host controller. It gathers 64-byte writeback lines from the host into aligned
256-byte media blocks in a 96-entry, four-way directory, answers snoops from the
lines it holds, and sends each block to the channel as one credit group, with
fences that complete once every older block is on the media side. It is one flat
block in ASAP7 at 900 MHz with 24 SRAM macros and three clocks (clk_core 900 MHz,
clk_cfg 450 MHz, clk_media 1 GHz), in a functional and a scan shift mode.

![Routed layout of release 1.1 (run ms-3, drawn by scripts/layout_picture.py): the clk_core trunk from the southwest corner, the six regional gates, the bank quadrants, the west strip's units and the 18 cells of the ECO](runs/ms-3.png)

The block is signed off, and its current release is 1.1. On commit 28e8174,
`make signoff SIGNOFF_FLAGS=--release` ran from a fresh clone with an empty
build folder (run ms-3). It rebuilt the frozen layout of release 1.0 (run
pnr-13, the same DEF as pnr-9 to pnr-12) and signed it off, **SIGNOFF PASS**
with the release bars (run so-8, 29 checks passed); then it built the ECO of
release 1.1 on that routed database and signed it off, **SIGNOFF PASS** with
the release bars (run so-9, 30 checks passed, the frozen-database check and
the ECO's goals among them), and every own check of both layouts passed. The
ECO's hand-off reads back. Antenna, levels, faults and rebuilt were not
applicable: the kit has no antenna rules, and the other checks have nothing
to judge in this block. No item is open, so the tree has no
`signoff/pending`. The RTL of 1.0 is frozen at commit e99eb62 with assertion
code added since ([runs/rtl-freeze.rst](runs/rtl-freeze.rst)), and the die
holds the outline derived from it, 306.72 x 205.20 um.

## Releases

| release | commit | what | sign-off |
|---|---|---|---|
| 1.0 | a6a3520 | the frozen design, revision 1 (ID 0x5743_4201) | SIGNOFF PASS with the release bars, 29 checks ([runs/release-1.0.rst](runs/release-1.0.rst)); again so-6 and so-8 from clean clones of 170da51 and 28e8174 |
| 1.1 | 28e8174 | revision 2 (ID 0x5743_4202): ERR_STATUS.FENCE_ERROR and its interrupt enable, made as an ECO on the routed database of 1.0 with 4 flops and 14 gates added and nothing removed, resized or moved ([eco/README.rst](eco/README.rst), [runs/eco-2.rst](runs/eco-2.rst)) | SIGNOFF PASS with the release bars for `signoff/wcb_eco.toml`, 30 checks (so-9), inside `make signoff`, which passed every step (ms-3); hand-off of 11 files read back ([runs/release-1.1.rst](runs/release-1.1.rst)) |

Release 1.0 is the frozen base: its RTL and layout scripts are unchanged, and
`make signoff` still rebuilds and signs it off. Release 1.1 is the ECO on it:
`eco/change.patch` changes a copy of the sources, `eco/eco.tcl` edits a copy
of 1.0's routed database, and `signoff/wcb_eco.toml` signs the result off with
the same limits, a table of what must stay as it was in 1.0 and the ECO's own
goals. `make handoff` builds the hand-off of 1.1, and `make handoff-frozen`
that of 1.0. A first attempt at release 1.1, on commit 170da51, was stopped
during a 40-minute build of the patched bench; commit 28e8174 builds the
bench in under a minute, and the release run was made again from the start
([runs/release-1.1.rst](runs/release-1.1.rst)). The commits after 28e8174
add the ECO's planted-fault check and records only. What stands, none of which
fails the sign-off, is listed at the end of the next section.

## Targets and results

| target | limit | release 1.1 (ECO) | release 1.0 | run |
|---|---|---|---|---|
| setup, routed, both modes, SS/TT/FF | slack >= 0 | +60.9 ps worst (func, SS); clk_cfg +502.0 ps, clk_media +187.4 ps; TNS 0 | +61.0 ps; +501.5, +187.4 ps; TNS 0 | so-9, so-8 |
| hold, both modes, SS/TT/FF | slack >= 0 | +10.3 ps worst (FF) | +10.3 ps | so-9, so-8 |
| static IR drop | at most 2% per rail | 0.76% VDD, 0.76% VSS | 0.76%, 0.76% | so-9, so-8 |
| routing, DRC, LVS | clean | 0 opens, 0 shorts, 0 rule violations; DRC and LVS pass; antenna N/A (no rules in the kit) | same | so-9, so-8 |
| die area (frozen outline) | 62,938 to 62,940 um2 | 62,938.9 um2 (306.72 x 205.20 um) | same | so-9, so-8 |
| starting utilization | 54% in a 3:2 core | 53.8%, core 302.40 x 200.88 um | same | ms-3 (`make eco-route-check`, `make route-check`) |
| placed instances | about 50,000 | 53,718 cells, 24 macros; 6,837 taps and end caps in the frozen floorplan | 53,700 cells | so-9, so-8; taps ms-2 |
| ECO cells | as few as the change needs | 18 added (4 flops, 14 gates), 0 removed, resized or moved | | so-9 (goals) |
| SLVT share | at most 28% | 2.1% of standard cells | 2.1% | ms-3 (`make eco-final-figures`, `make final-figures`) |
| core cycles per line | at most 2.0 | 2.000 | 2.000 | so-9, so-8 |
| media cycles per block | at most 8.0 | 8.000 | 8.000 | so-9, so-8 |
| snoop hit latency | first beat within 6 core cycles without contention | 5 cycles | 5 cycles | ms-3 (`make eco-final-figures`, `make final-figures`) |
| insertion delay | at most 350 ps | 344.3 ps (SS), 235.1 ps (FF) | same | ms-3, on so-9's and so-8's parasitics |
| skew | at most 80 ps | clk_core 47.3 ps (SS), 57.6 ps (FF); with clk_cfg 47.3 and 59.7 ps | same | ms-3 |
| gated share of clk_core sinks | at least 40% | 59.5% | 59.5% | ms-3 |
| line and branch coverage | at least 90% | 99.7% of lines, 98.3% of branches | 99.7%, 98.3% | so-9, so-8 |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | 30 of 30 (mutant 2 set aside and redrawn; 29 of 30 in so-6), 20 of 20 | so-9, so-8 |
| faults planted in the ECO's new logic | each caught | 16 of 16 | | mut-4 |
| power on the workload | reported | 117.2 mW (TT) | 117.2 mW | so-9, so-8 |

Every figure names the run in [runs/](runs/README.rst) that produced it. The
region table by gate, with both corners, is in
[doc/integration.rst](doc/integration.rst).

Still open, none of which the sign-off command fails: one mutant survives, bit
3 of the egress reserved-slot sum, which the record
[runs/mut-3.rst](runs/mut-3.rst) argues can never be set, with an assertion
that the sum stays at 3 or less in every run. In so-8 the sign-off set that
mutant aside by its rule for a RAM's idle pins, without proof, and drew
another; in so-4, so-6 and so-9, with that line of the RTL unchanged, it
stayed a survivor, so the sign-off's verdict on it varies from run to run. The insertion delay leaves 5.7
ps to the target at SS, set by the read registers of quadrant 1, which spread
toward the global read mux ([runs/ms-2.rst](runs/ms-2.rst)). The DRC deck ran
on the windows that the sign-off drew, and the kit has no antenna rules.

For release 1.1: none of the 30 mutants that sign-off drew fell in the new
logic, so `make eco-faults` plants sixteen faults there, one rule of the
change each, and all sixteen make a bench run fail (run
[mut-4](runs/mut-4.rst)); four of them are caught by one test alone. They are
chosen from the patch's lines, not drawn, and the target is not part of `make
signoff` or CI (about 15 minutes of builds). The two new tests share one bench
run (`test=errors,fence_error`), because the bench may have twelve runs. `make bench`'s own run list splits a
run name at every comma, so the project's Verilator targets run the two tests
one at a time (`make eco-bench`), while sign-off runs the combined entry. The
frozen layout's routing and shift-hold stages still time on the router's
estimates rather than an extraction ([runs/tc-1.rst](runs/tc-1.rst)); their
scripts are frozen, and sign-off found no miss on their result.

## Using the repository

The test command is `make ci`; `.ci/run` calls it. It runs, in order:

- `signoff run signoff/wcb.toml --only lock,design,bench,mutants,coverage` (the
  locked limits, the design description, every testbench run in Verilator, the
  mutation bars and line and branch coverage),
- the flow through global placement (`make place`, which first synthesizes),
  which fails on an unconstrained endpoint, a constraint that matches nothing,
  an illegal macro or an unconnected supply,
- the equivalence of the placed netlist with the RTL, proved in two steps: the
  synthesized netlist against the RTL, and the placed netlist against the
  synthesized one register by register,
- `signoff run --early` on the placed layout,
- `scripts/check_floorplan.py`, which holds the placed design to the floorplan
  and scan targets, and a run that shows it refuses a misplaced pin,
- the routed layout (`make route`): the clock table by region
  (`scripts/clock_table.py`), the scan shift simulation of every chain, the
  four-state reset simulation of the netlist, and the floorplan check on the
  routed DEF,
- the ECO of release 1.1 on the routed layout (`make ci-eco`): the ECO stage,
  the equivalence of its netlist in the same two steps, the scan shift of its
  chains, and `signoff run signoff/wcb_eco.toml --only lock,design,bench`.

`make signoff` rebuilds the level from a clean checkout to GDS, runs
`signoff run signoff/wcb.toml`, builds the hand-off of release 1.0 (`make
handoff-frozen`: GDS, LEF, netlist, Liberty and SPEF at SS and FF, SDC of both
modes, the region clock table and a manifest), then the project's own checks: the
scan shift and reset simulations, the region clock table on the sign-off's
parasitics, the routed floorplan check (which includes the starting
utilization), `scripts/final_figures.py` (SLVT share and snoop hit latency),
the read-back of the hand-off, the margin report (`make margins`) and the
routed picture. It then builds the ECO of release 1.1 (`make eco eco-bench`),
runs `signoff run signoff/wcb_eco.toml`, builds the hand-off of release 1.1
(`make handoff`, into `build/eco/handoff`), and the same checks on the ECO's
layout, with the check that every changed cell lies in the cone of the change
(`make eco-cone`) and the equivalence in two steps (`make eco-equiv`).
`make signoff SIGNOFF_FLAGS=--release` applies the release bars to both
sign-offs. It needs up to 36 GB.

`make eco` applies the patch and database edits in `eco/` to copies of the
frozen design, and `make eco-signoff` signs the result off with
`signoff/wcb_eco.toml`; `make eco-faults` plants the faults of
`tests/cases/eco_faults/` in the ECO's new logic, one at a time, and passes
when the patched bench catches each ([runs/mut-4.rst](runs/mut-4.rst));
[eco/README.rst](eco/README.rst) lists the ECO's targets. [doc/integration.rst](doc/integration.rst) describes both hand-offs
and the ECO route for chip integration.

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
| eco/ | the patch and database edits of release 1.1, an ECO on the frozen layout |
| tests/cases/ | test inputs that the project writes, such as planted faults |
| runs/ | the table of runs and a record of each |
| tools/ | tool-specific make rules, hooks, the synthesis script, tool versions |
