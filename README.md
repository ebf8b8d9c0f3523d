# Corncockle-WCB

Corncockle-WCB is the write combiner of one DIMM channel of a persistent-memory
host controller. It gathers 64-byte writeback lines from the host into aligned
256-byte media blocks in a 128-entry, four-way directory, answers snoops from the
lines it holds, and sends each block to the channel as one credit group, with
fences that complete once every older block is on the media side. It is one flat
block in ASAP7 with 24 SRAM macros and three clocks (clk_core 950 MHz, clk_cfg
475 MHz, clk_media 1 GHz), in a functional and a scan shift mode. Release 2.2
is release 2.1, the 950 MHz grade of release 2.0, with 66 islands of spare
cells in its base layers, so that a later fix can be made in the metal and via
layers alone. Its abstract is 2.1's byte for byte. **Release 2.2 is commit
25bda0b.** From a fresh clone of it with an empty build folder, `signoff run
signoff/wcb_spare.toml --release` ended **SIGNOFF PASS** with 29 checks (run
so-28), every item of the spare check was met, the hand-off LEF was 2.1's byte
for byte, the metal-only trial passed its frozen check, release 2.1 signed off
again with the release bars (so-29), and releases 2.0, 1.0 and 1.1 rebuilt
with their released DEFs and signed off again with the release bars (so-31,
so-30, so-32; [runs/release-2.2.rst](runs/release-2.2.rst)).

![Routed layout of release 2.2 (run pnr-28, signed off in so-26, drawn by scripts/layout_picture.py): the clk_core trunk from the southwest corner, the six regional gates, the bank quadrants and the 66 spare-cell islands](runs/so-26.png)

## Targets and results

| target | limit | release 2.2 (so-26; so-28 the same) | release 2.1 (so-19; so-22 the same) | run |
|---|---|---|---|---|
| setup, routed, both modes, SS/TT/FF | slack >= 0 | +55.5 ps worst (func, SS); TNS 0 | +86.1 ps worst (func, SS); TNS 0 | so-26, so-19 |
| hold, both modes, SS/TT/FF | slack >= 0 | +8.7 ps worst (FF) | +12.1 ps worst (FF) | so-26, so-19 |
| static IR drop | at most 2% per rail | 0.92% VDD, 0.87% VSS | 0.97% VDD, 0.80% VSS | so-26, so-19 |
| routing, DRC, LVS | clean | clean; DRC and LVS pass; antenna N/A | clean; DRC and LVS pass; antenna N/A | so-26, so-19 |
| die area | release 2.0's outline, 64,049 to 64,050 um2 | 64,049.4 um2, release 2.1's outline and LEF (goal met) | 64,049.4 um2, release 2.0's outline (goal met) | so-26, so-19 |
| starting utilization | 54% in a 3:2 core | 53.5% in 2.1's core; placed 56.6% with the spares, 56.4% without | 53.5% in 2.0's core | so-26, so-19 |
| placed instances | about 50,000 | 59,080 cells (858 spares in 66 islands), 24 macros | 58,254 cells, 24 macros | so-26, so-19 |
| SLVT share | at most 28% | 3.8% | 3.3% | so-26, so-19 |
| core cycles per line | at most 2.0 | 2.000 at 1.053 ns | 2.000 at 1.053 ns | so-26, so-19 |
| media cycles per block | at most 8.0 | 8.000 | 8.000 | so-26, so-19 |
| snoop hit latency | first beat within 6 core cycles without contention | 5 cycles | 5 cycles | so-26, so-19 |
| insertion delay | at most 350 ps | 313.5 ps (SS), 212.4 ps (FF) | 323.2 ps (SS), 219.1 ps (FF) | on so-26's and so-19's parasitics |
| skew | at most 80 ps | clk_core 52.9 ps (SS), 56.8 ps (FF); with clk_cfg 52.9 and 63.3 ps | clk_core 42.5 ps (SS), 51.8 ps (FF); with clk_cfg 59.1 and 69.7 ps | on so-26's and so-19's parasitics |
| gated share of clk_core sinks | at least 40% | 59.9% | 59.8% | so-26, so-19 |
| line and branch coverage | at least 90% | 99.7% of lines, 98.3% of branches | 99.7% of lines, 98.3% of branches | so-26, so-19 |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 with the extra benches; 28 and 18 of 20 on the locked bench alone (so-28) | 29 of 30, 19 of 20 with the restart bench (mut-5); 28 of 30 in so-19; 28 and 18 of 20 on the locked bench alone | so-26, mut-5, so-19 |
| age bound at 32 sets | the interface's exact window | latest 64 and earliest 2 cycles at 1.053 ns | latest 64 and earliest 2 cycles at 1.053 ns | so-26, so-19 (`make bench-age`) |
| power on the workload | reported | 122.4 mW (TT) | 121.8 mW (TT) | so-26, so-19 |

Every figure names the run in [runs/](runs/README.rst) that produced it. The
figures of 2.2 are those of so-26 (commit 64af0c9, layout pnr-28), with its
region table in [doc/region_table_spare.rst](doc/region_table_spare.rst). The
figures of 2.1 are those of so-19 (commit 358ee6c, layout pnr-22), which the
release run so-22 on 0236383 repeated exactly. Its region table is in
[doc/region_table_950.rst](doc/region_table_950.rst).

## Releases

| release | commit | sign-off | record |
|---|---|---|---|
| 1.0 | a6a3520 | SIGNOFF PASS with the release bars, `signoff/wcb.toml` (release-1.0) | [release-1.0](runs/release-1.0.rst) |
| 1.1 | 28e8174 | SIGNOFF PASS with the release bars, `signoff/wcb_eco.toml` (so-9) | [release-1.1](runs/release-1.1.rst) |
| 2.0 | 2d34046 | SIGNOFF PASS with the release bars, `signoff/wcb_128.toml` (so-15) | [release-2.0](runs/release-2.0.rst) |
| 2.1 | 0236383 | SIGNOFF PASS with the release bars, `signoff/wcb_950.toml` (so-22) | [release-2.1](runs/release-2.1.rst) |
| 2.2 | 25bda0b | SIGNOFF PASS with the release bars, `signoff/wcb_spare.toml` (so-28) | [release-2.2](runs/release-2.2.rst) |

[doc/releases.rst](doc/releases.rst) gives the figures of releases 2.0, 1.1 and
1.0, how you rebuild them from this checkout and what stayed open in each, and
[doc/integration.rst](doc/integration.rst) the hand-off and what differs between
releases 2.0, 2.1 and 2.2.

## What is open

Release 2.2's setup slack reads 30.6 ps below 2.1's, on the same class of path,
a host input into an ingress slot register; the bar is met and no further
attempt was made ([so-26](runs/so-26.rst)). The metal-only trial's sign-off
(so-27) passed every check but the record, which had no row because that run
had no `--record`; the item stands in `tb/pending` ([metal-1](runs/metal-1.rst)).

In releases 2.1 and 2.2 the hand-off read-back (`make handoff-check-2.1`, `make
handoff-check`) fails on one model figure, so `make signoff-2.1` and `make
signoff` end in FAIL although the sign-off command passed. The timing model
gives the hold constraint of cfg_arvalid 6.3 ps (SS) and 3.1 to 3.2 ps (FF)
above flat timing, against a tolerance of 3 ps. The model is pessimistic there,
and the miss stays listed in `tb/pending` ([so-19](runs/so-19.rst),
[so-26](runs/so-26.rst)). Mutant 28 (the core reset's restart state inverted)
survives the locked bench at 950 MHz. The restart bench catches it
([mut-5](runs/mut-5.rst)), but at a release only the locked bench counts (28 of
30 and 18 of 20 in so-22 and so-28).

## Using the repository

The test command is `make ci`, which `.ci/run` calls. CI runs the steps listed
in `scripts/ci.py`: release 2.2 through global placement with its spare
islands, the sign-off command's lock, design, bench, mutant and coverage
checks, the equivalence of the placed netlist in two steps, the early sign-off,
and the floorplan, scan and spare checks, each with its negative case.

`make signoff` signs off release 2.2. It rebuilds it in `build/spare` from a
clean checkout to GDS, runs the sign-off command on it, builds the hand-off and
runs the project's own checks, the spare check on the final layout and the
outline check against release 2.1, which rebuilds 2.1 and compares its DEF with
the release's. `make signoff-2.1`, `make signoff-2.0` and `make signoff-1x`
rebuild and sign off the earlier releases, `make r21-def-check`, `make
r2-def-check` and `make r1-def-check` rebuild them and compare their DEFs, and
`SIGNOFF_FLAGS=--release` applies the release bars. `make metal-trial` and `make
signoff-metal` repeat the metal-only trial on release 2.2's routed layout in
`build/metal`. Each whole sign-off needs up to 36 GB.

Other targets: `make synth`, `make floorplan scan pdn place stitch cts route`,
`make bench` and `make bench-sim` (the four-state simulator), `make handoff`
and `make handoff-check` (release 2.2's hand-off and its read-back), and `make model` (the protocol models, outside CI,
which need the Debian package rumur). `make g950-TARGET` and `make
spare-TARGET` run a target in the build folder of release 2.1 or 2.2. Each check
that the project writes has a `-negative` target that shows it failing on a bad
input.

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, and only its SIGNOFF PASS counts as signed off. Which tool
runs each step, with versions, is in [tools/README.rst](tools/README.rst), and
everything that names a particular tool stands in `tools/`.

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
| doc/ | specification, interface, design review, integration notes, releases |
| eco/ | the ECO's patch and database edits, empty for release 2.0 (1.1's are in its commit) |
| tests/ | the age bound, refill and restart benches, and test inputs that the project writes, such as planted faults |
| runs/ | the table of runs and a record of each |
| tools/ | tool-specific make rules, hooks, the synthesis script, tool versions |
