# Corncockle-WCB

Corncockle-WCB is the write combiner of one DIMM channel of a persistent-memory
host controller. It gathers 64-byte writeback lines from the host into aligned
256-byte media blocks in a 96-entry, four-way directory, answers snoops from the
lines it holds, and sends each block to the channel as one credit group, with
fences that complete once every older block is on the media side. It is one flat
block in ASAP7 at 900 MHz with 24 SRAM macros and three clocks (clk_core 900 MHz,
clk_cfg 450 MHz, clk_media 1 GHz), in a functional and a scan shift mode.

![Routed layout (run pnr-9)](runs/pnr-9.png)

The layout of run pnr-9 passes the whole sign-off in both modes: run so-3
ended **SIGNOFF PASS** on commit db008dc, and `make signoff` (run ms-1) again
with 29 checks passed and antenna, levels, faults, frozen and rebuilt not
applicable (the kit has no antenna rules, and the other items have nothing to
judge in this block). No
item is open, so the tree has no `signoff/pending`. The RTL is frozen at commit e99eb62
([runs/rtl-freeze.rst](runs/rtl-freeze.rst)), and the die holds the outline
derived from it: 306.72 x 205.20 um.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| clk_core, clk_cfg, clk_media setup, routed, both modes, SS/TT/FF | slack >= 0 | +61.0 ps worst (func, SS); the flow's own timing: clk_core +59.1 ps | so-3, pnr-9 |
| hold, both modes, SS/TT/FF | slack >= 0 | +10.3 ps worst (FF) | so-3 |
| static IR drop | at most 2% per rail | 0.76% VDD, 0.76% VSS | so-3 |
| routing, DRC, LVS | clean | 0 opens, 0 shorts, 0 rule violations; DRC and LVS pass; antenna N/A (no rules in the kit) | so-3 |
| starting utilization | 54% in a 3:2 core | 53.8%, core 302.40 x 200.88 um, die 306.72 x 205.20 um | pnr-9 |
| placed instances | about 50,000 | 53,700 cells, 6,837 taps, 24 macros | pnr-9 |
| SLVT share | at most 28% | 2.1% of standard cells | pnr-9 (`make final-figures`) |
| core cycles per line | at most 2.0 | 2.000 | so-3 |
| media cycles per block | at most 8.0 | 8.000 | so-3 |
| snoop hit latency | first beat within 6 core cycles without contention | 5 cycles | pnr-9 (`make final-figures`) |
| insertion delay | at most 350 ps | 334.4 ps (SS), 220.6 ps (FF) | pnr-9 (`make clock-table`) |
| skew | at most 80 ps | clk_core 32.7 ps (SS), 41.7 ps (FF); with clk_cfg 39.4 and 48.1 ps | pnr-9 (`make clock-table`) |
| gated share of clk_core sinks | at least 40% | 59.5% | pnr-9 (`make clock-table`) |
| line and branch coverage | at least 90% | 99.5% of lines, 97.9% of branches | so-3 |
| mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | so-3 |
| power on the workload | reported | 117.2 mW (TT) | so-3 |

Every figure names the run in [runs/](runs/README.rst) that produced it.

Still open, none of which the sign-off command fails: two mutants survive (the
top bit of the egress reserved-slot sum, which never exceeds 3, and the
inverted restart state in core reset, which no port test shows yet); the
schedule assertion of the bank scheduler can fire from a random start before
reset reaches the logic (one Verilator seed); the DRC deck ran on sampled
windows; the layout picture shows the cells, not the wires. The records in
[runs/rtl-freeze.rst](runs/rtl-freeze.rst) and [runs/mut-2.rst](runs/mut-2.rst)
give the details.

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
  routed DEF.

`make signoff` rebuilds the level from a clean checkout to GDS and the hand-off
views (`make views`: Liberty and SPEF at SS and FF, LEF, SDC and netlist), runs
`signoff run signoff/wcb.toml`, then the project's own checks: the scan shift
and reset simulations, the clock table, the routed floorplan check (which
includes the starting utilization), and `scripts/final_figures.py` (SLVT share
and snoop hit latency). It needs up to 36 GB and about 40 minutes. On pnr-9 it
ended `signoff: every step passed` (run ms-1).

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
| doc/ | specification, interface, design review |
| runs/ | the table of runs and a record of each |
| tools/ | tool-specific make rules, hooks, the synthesis script, tool versions |
