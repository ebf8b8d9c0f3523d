# Corncockle-WCB

Corncockle-WCB is the write combiner of one DIMM channel of a persistent-memory
host controller. It gathers 64-byte writeback lines from the host into aligned
256-byte media blocks in a 96-entry, four-way directory, answers snoops from the
lines it holds, and sends each block to the channel as one credit group, with
fences that complete once every older block is on the media side. It is one flat
block in ASAP7 at 900 MHz with 24 SRAM macros and three clocks (clk_core 900 MHz,
clk_cfg 450 MHz, clk_media 1 GHz), in a functional and a scan shift mode.

![Placement at 96 entries (run pnr-2)](runs/pnr-2.png)

The design is **not signed off**. The flow reaches global placement; the clock
tree, routing, GDS and the full sign-off run are still to come.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| clk_core setup at SS, placed | slack >= 0 at 1111 ps | +103.7 ps (ideal clocks) | pnr-2 |
| clk_cfg setup at SS, placed | slack >= 0 at 2222 ps | +85.5 ps (ideal clocks) | pnr-2 |
| clk_media setup at SS, placed | slack >= 0 at 1000 ps | +149.8 ps (ideal clocks) | pnr-2 |
| hold at SS and FF | slack >= 0 | not run | |
| starting utilization | 54% in a 3:2 core | 53.7%, 302.40 x 200.88 um | pnr-2 |
| placed instances | about 50,000 | 56,099 | pnr-2 |
| SLVT share | at most 28% | 0.4% after synthesis | syn-5 |
| core cycles per line | at most 2.0 | 2.000 (2.000 also with snoops in the stride run) | ci-2 |
| media cycles per block | at most 8.0 | 8.000 | ci-2 |
| snoop hit latency | first beat within 6 core cycles without contention | 5 cycles | ci-2, +test=snoop |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 16 of 20 | mut-2 |
| line and branch coverage | at least 90% | 99.5% of lines, 97.7% of branches | cov-1 |
| insertion delay | at most 350 ps | not run | |
| skew | at most 80 ps | not run | |
| gated share of clk_core sinks | at least 40% | 61% estimated from the RTL's flops | doc/specification.rst |
| static IR drop | at most 2% per rail | not run | |
| DRC, LVS, antenna | clean | not run | |

Every figure names the run in [runs/](runs/README.rst) that produced it.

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
  and scan targets, and a run that shows it refuses a misplaced pin.

Other targets: `make synth`, `make floorplan scan pdn place`, `make bench`
(Verilator) and `make bench-sim` (the four-state simulator), `make model` (the
protocol models, outside CI; needs the Debian package rumur).

The project needs the installed sign-off command `signoff`, which is the
project's sign-off: only its SIGNOFF PASS counts as signed off. Which tool runs
each step, with versions, is in [tools/README.rst](tools/README.rst). Everything
that names a particular tool stands in `tools/`.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | the SystemVerilog RTL, one module per file (`rtl/files.f`) |
| macros/ | simulation models of the three SRAM macros |
| tb/ | the self-checking top-level testbench |
| model/ | the reference model and the protocol models |
| constraints/ | SDC for the functional and scan shift modes |
| flow/ | floorplan, scan, power grid and placement scripts |
| scripts/ | checks that the sign-off command does not make |
| signoff/ | sign-off configuration, the specification's limits, open items |
| doc/ | specification, interface, design review |
| runs/ | the table of runs and a record of each |
| tools/ | tool-specific make rules, the synthesis script, tool versions |
