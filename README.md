# Corncockle-WCB

Corncockle-WCB is the write combiner of one DIMM channel of a persistent-memory
host controller. It gathers 64-byte writeback lines from the host into aligned
256-byte media blocks in a 128-entry, four-way directory, answers snoops from the
lines it holds, and sends each block to the channel as one credit group, with
fences that complete once every older block is on the media side. It is one flat
block in ASAP7 with 24 SRAM macros and three clocks (clk_core 950 MHz, clk_cfg
475 MHz, clk_media 1 GHz), in a functional and a scan shift mode.

This checkout holds release 2.2's design with the fence loss flag mended: a
fence that a media reset fails now leaves the next fence to report a block read
out after a younger line, as the interface's section Fence port describes. It
is laid out anew in release 2.2's configuration, with 66 islands of spare cells
for later fixes in the metal layers, and its abstract is release 2.1's byte for
byte. `make signoff` ended **SIGNOFF PASS** with every own step passed (run
so-33, layout pnr-35), and so did the metal-only trial on its routed database
(so-37). The same sources' 950 MHz grade without spares and 900 MHz design
signed off too (so-34, so-35). It is not a release. **Release 2.2 is commit
25bda0b**, which holds the fault, as every release before it does
([doc/releases.rst](doc/releases.rst)).

![Routed layout of the mended spare-cell grade (run pnr-35, signed off in so-33, drawn by scripts/layout_picture.py): the clk_core trunk from the southwest corner, the six regional gates, the bank quadrants and the 66 spare-cell islands](runs/so-33.png)

## Targets and results

| target | limit | mended spare-cell grade (so-33) | release 2.2 (so-26; so-28 the same) | run |
|---|---|---|---|---|
| setup, routed, both modes, SS/TT/FF | slack >= 0 | +52.9 ps worst (func, SS); TNS 0 | +55.5 ps worst (func, SS); TNS 0 | so-33, so-26 |
| hold, both modes, SS/TT/FF | slack >= 0 | +11.0 ps worst (FF) | +8.7 ps worst (FF) | so-33, so-26 |
| static IR drop | at most 2% per rail | 1.01% VDD, 1.25% VSS | 0.92% VDD, 0.87% VSS | so-33, so-26 |
| routing, DRC, LVS | clean | clean; DRC and LVS pass; antenna N/A | clean; DRC and LVS pass; antenna N/A | so-33, so-26 |
| die area | release 2.0's outline, 64,049 to 64,050 um2 | 64,049.4 um2, release 2.1's LEF byte for byte (goal met) | 64,049.4 um2, release 2.1's outline and LEF (goal met) | so-33, so-26 |
| starting utilization | 54% in a 3:2 core | 53.5% in 2.1's core; placed 56.5% with the spares, 56.4% without | 53.5% in 2.1's core; placed 56.6% with the spares, 56.4% without | so-33, so-26 |
| placed instances | about 50,000 | 58,999 cells (858 spares in 66 islands), 24 macros | 59,080 cells (858 spares in 66 islands), 24 macros | so-33, so-26 |
| SLVT share | at most 28% | 3.5% | 3.8% | so-33, so-26 |
| core cycles per line | at most 2.0 | 2.000 at 1.053 ns | 2.000 at 1.053 ns | so-33, so-26 |
| media cycles per block | at most 8.0 | 8.000 | 8.000 | so-33, so-26 |
| snoop hit latency | first beat within 6 core cycles without contention | 5 cycles | 5 cycles | so-33, so-26 |
| insertion delay | at most 350 ps | 335.2 ps (SS), 222.6 ps (FF) | 313.5 ps (SS), 212.4 ps (FF) | on so-33's and so-26's parasitics |
| skew | at most 80 ps | clk_core 50.3 ps (SS), 48.1 ps (FF); with clk_cfg 53.4 and 57.7 ps | clk_core 52.9 ps (SS), 56.8 ps (FF); with clk_cfg 52.9 and 63.3 ps | on so-33's and so-26's parasitics |
| gated share of clk_core sinks | at least 40% | 59.7% | 59.9% | so-33, so-26 |
| line and branch coverage | at least 90% | 99.7% of lines, 98.3% of branches | 99.7% of lines, 98.3% of branches | so-33, so-26 |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 with the extra benches; 28 and 18 of 20 on the locked bench alone | 29 of 30, 19 of 20 with the extra benches; 28 and 18 of 20 on the locked bench alone (so-28) | so-33, so-26 |
| age bound at 32 sets | the interface's exact window | latest 64 and earliest 2 cycles at 1.053 ns | latest 64 and earliest 2 cycles at 1.053 ns | so-33, so-26 (`make bench-age`) |
| power on the workload | reported | 122.1 mW (TT) | 122.4 mW (TT) | so-33, so-26 |

Every figure names the run in [runs/](runs/README.rst) that produced it. The
figures of the mended design are those of so-33 (commit cb1a8cb, layout
pnr-35), with its region table in
[doc/region_table_spare.rst](doc/region_table_spare.rst). The figures of 2.2
are those of so-26 (commit 64af0c9, layout pnr-28), which the release run so-28
on 25bda0b repeated exactly. [doc/releases.rst](doc/releases.rst) gives the
figures of the earlier releases and of the main sources' other two
configurations.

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

The mended design is not a release: no fresh clone of it was signed off with
the release bars. Its latest clock region reads 335.2 ps of insertion at SS,
14.8 ps inside the limit, where release 2.2's tree gave 313.5 ps
([so-33](runs/so-33.rst)). The 900 MHz design's hand-off read-back (`make
handoff-check-2.0`) misses one model figure, cfg_arvalid hold 4.6 ps (SS) and
4.0 ps (FF) above flat timing against a tolerance of 3 ps, on the pessimistic
side, so `make signoff-2.0` ends in FAIL although the sign-off command passed
([so-35](runs/so-35.rst)). The item stands in `tb/pending`.

Releases 1.0 to 2.2 hold the fault of the fence loss flag that the main sources
mend, and the hand-off read-backs of releases 2.1 and 2.2 missed the same model
figure by up to 6.3 ps, as [doc/releases.rst](doc/releases.rst) lists. Mutant
28 (the core reset's restart state inverted) survives the locked bench at 950
MHz. The restart bench catches it ([mut-5](runs/mut-5.rst)), but at a release
only the locked bench counts (28 of 30 and 18 of 20 in so-33).
A core reset that no longer clears the egress's block-complete flag passes the
locked bench as the sign-off command runs it. The restart bench's read-out run
and the four-state runs of the locked bench catch it ([mut-6](runs/mut-6.rst)).

## Using the repository

The test command is `make ci`, which `.ci/run` calls. CI runs the steps listed
in `scripts/ci.py`: the spare-cell grade through global placement with its
spare islands, the sign-off command's lock, design, bench, mutant and coverage
checks, the restart bench and the locked bench's runs in the four-state
simulator, the equivalence of the placed netlist in two steps, the early
sign-off, and the floorplan, scan and spare checks. The restart bench, the
four-state runs and the floorplan, scan and spare checks run with their
negative cases. The sign-off command's bench check runs the locked bench
alone, and the extra benches count only for mutants and coverage, so CI runs
the restart bench itself.

`make signoff` signs off the spare-cell grade. It rebuilds it in `build/spare`
from a clean checkout to GDS, runs the sign-off command on it, builds the
hand-off and runs the project's own checks, the spare check on the final
layout and the outline check against release 2.1. `make signoff-2.1` and `make
signoff-2.0` sign off the main sources' 950 MHz grade without spares and their
900 MHz design, each in release 2.0's outline and pins. `make metal-trial` and
`make signoff-metal` repeat the metal-only trial on the spare-cell grade's
routed layout in `build/metal`. `SIGNOFF_FLAGS=--release` applies the release
bars, and each whole sign-off needs up to 36 GB.

The releases are rebuilt from their own commits: `make r2-def-check`, `make
r21-def-check` and `make r22-def-check` build releases 2.0, 2.1 and 2.2 from
commit 25bda0b under `build/r22` and compare their DEFs with the releases',
and `make r1-def-check` and `make signoff-1x` rebuild releases 1.0 and 1.1 from
commit 28e8174 under `build/r1`.

Other targets: `make synth`, `make floorplan scan pdn place stitch cts route`,
`make bench` and `make bench-sim` (the four-state simulator), `make handoff`
and `make handoff-check` (the spare-cell grade's hand-off and its read-back),
and `make model` (the protocol models, outside CI, which need the Debian
package rumur). `make g950-TARGET` and `make spare-TARGET` run a target in the
build folder of the 950 MHz grade or the spare-cell grade. Each check that the
project writes has a `-negative` target that shows it failing on a bad input.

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
