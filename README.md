# Corncockle-WCB

Corncockle-WCB is the write combiner of one DIMM channel of a persistent-memory
host controller. It gathers 64-byte writeback lines from the host into aligned
256-byte media blocks in a 96-entry, four-way directory, answers snoops from the
lines it holds, and sends each block to the channel as one credit group, with
fences that complete once every older block is on the media side. It is one flat
block in ASAP7 at 900 MHz with 24 SRAM macros and three clocks (clk_core 900 MHz,
clk_cfg 450 MHz, clk_media 1 GHz), in a functional and a scan shift mode.

![Routed layout of run pnr-10: the clk_core trunk from the southwest corner, the six regional gates, the bank quadrants and the west strip's units](runs/pnr-10.png)

The block is signed off. On commit 406ee20, `make signoff` ran from a fresh
clone with an empty build folder (run ms-2). It rebuilt the layout (run pnr-10,
the same DEF as pnr-9) and the hand-off, and the sign-off command ended
**SIGNOFF PASS** (run so-4) with 29 checks passed, the locked limits among
them. Antenna, levels, faults, frozen and rebuilt were not applicable: the kit
has no antenna rules, and the other checks have nothing to judge in this
block. Every own check passed too. No item is open, so the tree has no
`signoff/pending`. The RTL is frozen at commit e99eb62 with assertion code
added since ([runs/rtl-freeze.rst](runs/rtl-freeze.rst)), and the die holds
the outline derived from it, 306.72 x 205.20 um.

## Release

Release 1.0 is commit a6a3520. From a fresh clone of it, `signoff run
signoff/wcb.toml --release` ended **SIGNOFF PASS** with the release bars (29
checks passed), and `make handoff handoff-check` built and read back every
hand-off file (run release-1.0, in
[runs/release-1.0.rst](runs/release-1.0.rst)). Nothing is open on the pending
list. What stands, none of which fails the sign-off, is listed at the end of
the next section.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| setup, routed, both modes, SS/TT/FF | slack >= 0 | +61.0 ps worst (func, SS); clk_cfg +501.5 ps, clk_media +187.4 ps; TNS 0 | so-4 |
| hold, both modes, SS/TT/FF | slack >= 0 | +10.3 ps worst (FF) | so-4 |
| static IR drop | at most 2% per rail | 0.76% VDD, 0.76% VSS | so-4 |
| routing, DRC, LVS | clean | 0 opens, 0 shorts, 0 rule violations; DRC and LVS pass; antenna N/A (no rules in the kit) | so-4 |
| die area (frozen outline) | 62,938 to 62,940 um2 | 62,938.9 um2 (306.72 x 205.20 um) | so-4 |
| starting utilization | 54% in a 3:2 core | 53.8%, core 302.40 x 200.88 um | pnr-10 (`make route-check`) |
| placed instances | about 50,000 | 53,700 cells, 6,837 taps, 24 macros | so-4 |
| SLVT share | at most 28% | 2.1% of standard cells | pnr-10 (`make final-figures`) |
| core cycles per line | at most 2.0 | 2.000 | so-4 |
| media cycles per block | at most 8.0 | 8.000 | so-4 |
| snoop hit latency | first beat within 6 core cycles without contention | 5 cycles | ms-2 (`make final-figures`) |
| insertion delay | at most 350 ps | 344.3 ps (SS), 235.1 ps (FF) | pnr-10 on so-4's parasitics (`make clock-table-final`) |
| skew | at most 80 ps | clk_core 47.3 ps (SS), 57.6 ps (FF); with clk_cfg 47.3 and 59.7 ps | pnr-10 on so-4's parasitics |
| gated share of clk_core sinks | at least 40% | 59.5% | pnr-10 |
| line and branch coverage | at least 90% | 99.7% of lines, 98.3% of branches | so-4 |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | so-4 |
| power on the workload | reported | 117.2 mW (TT) | so-4 |

Every figure names the run in [runs/](runs/README.rst) that produced it. The
region table by gate, with both corners, is in
[doc/integration.rst](doc/integration.rst).

Still open, none of which the sign-off command fails: one mutant survives, bit
3 of the egress reserved-slot sum, which the record
[runs/mut-3.rst](runs/mut-3.rst) argues can never be set, with an assertion
that the sum stays at 3 or less in every run. The insertion delay leaves 5.7
ps to the target at SS, set by the read registers of quadrant 1, which spread
toward the global read mux ([runs/ms-2.rst](runs/ms-2.rst)). The DRC deck ran
on the windows that the sign-off drew, and the kit has no antenna rules.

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
handoff`: GDS, LEF, netlist, Liberty and SPEF at SS and FF, SDC of both modes,
the region clock table and a manifest), then the project's own checks: the
scan shift and reset simulations, the region clock table on the sign-off's
parasitics, the routed floorplan check (which includes the starting
utilization), `scripts/final_figures.py` (SLVT share and snoop hit latency),
the read-back of the hand-off, the margin report (`make margins`) and the
routed picture. It then builds the ECO of release 1.1 (`make eco eco-bench`),
runs `signoff run signoff/wcb_eco.toml`, and the same checks on the ECO's
layout, with the check that every changed cell lies in the cone of the change
(`make eco-cone`) and the equivalence in two steps (`make eco-equiv`).
`make signoff SIGNOFF_FLAGS=--release` applies the release bars to both
sign-offs. It needs up to 36 GB.

`make eco` applies the patch and database edits in `eco/` to copies of the
frozen design, and `make eco-signoff` signs the result off with
`signoff/wcb_eco.toml`; [eco/README.rst](eco/README.rst) lists the ECO's
targets. [doc/integration.rst](doc/integration.rst) describes both hand-offs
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
