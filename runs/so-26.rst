so-26: sign-off of the grade with spare cells
=============================================

Release 2.2 builds the 950 MHz grade in ``build/spare`` with the grade's
constraints, design description and fixed floorplan, and adds islands of
spare cells after legal placement (``flow/spare_islands.tcl``). Everything
else in the flow is the grade's.

Runs on this machine, in order:

- pnr-28: ``make spare-route`` on 64af0c9. Synthesis gave the grade's
  47,235 cells and 6,821.7 um2, so the starting utilization is (6,821.7 +
  26,242.5) / 61,837.9 = 53.5% against the 54% target, as in 2.1. Placement
  read clk_core at -80.5 ps with ideal clocks, the figure of 2.1's pnr-22,
  since the islands only take free sites after legalization. The tree and
  its repair left +40.5 ps and routing +52.5 ps on the router's extraction
  (pnr-22: +79.1 ps), with no overflow and no router violation. The
  shift-mode stage guarded 6,148 nets and cells and added 247 hold buffers
  (pnr-22: 232). 59,080 cells.
- The placed netlist was proved equal to the synthesized one with the 858
  spare instances taken out of the proof's copy (``make spare-ci-equiv``);
  the proof's own way of letting off unread registers refused this design,
  as ``tools/README.rst`` describes.
- pnr-29 and pnr-30: release 2.1 (``make r21-def-check`` in a folder of its
  own) and release 2.0 (``make r2-def-check``) rebuilt after the placement
  and scan stitch scripts learned the spare cells. Both final DEFs are the
  releases' byte for byte (3d2786ff... and d08fa432...).
- so-26: ``make spare-signoff-design SIGNOFF_FLAGS=--record
  LAYOUT_RUN=pnr-28`` on 64af0c9: **SIGNOFF PASS wcb_spare**, 28 checks, and
  the record row written to ``runs/signoff.csv`` (committed in 25bda0b).

Islands
-------

The coverage pass seeded one island in the tag channel and one on the pin
side of each of the four FIFO macros, and covered the remaining sample
points with 61 more, 66 in all. The spare check on the final DEF (``make
spare-spare-check-final``) printed::

  check_spares: mix: PASS (66 islands, 858 cells, 118.4 um2, 1.45% of 59080 placed instances, ...)
  check_spares: placed utilization 56.61% with the spares, 56.42% without, of a 304.56 x 203.04 um core
  check_spares: clocks: PASS (132 spare flops, each on the clock of its island's region, ...)
  check_spares: chains: PASS (132 spare flops with SI tied and QN open; 11755 functional scan flops stitched in 16 chains, no spare among them)
  check_spares: proof: PASS (132 spare registers let off, exactly the two flops of each of 66 islands, with every other register paired)
  check_spares: coverage: PASS (0 of 2196712 standard-cell sites beyond 27 um of an island centre, farthest 25.86 um at (121.31, 74.115))

============ ======= ===========
region       islands spare flops
============ ======= ===========
quadrant_0   4       8
quadrant_1   6       12
quadrant_2   5       10
quadrant_3   7       14
age_scan     10      20
egress       9       18
trunk        18      36
clk_media    7       14
============ ======= ===========

The plan's greedy cover needed about 58 islands at 27 um. The pass here
covers its sample points to 25.8 um, because a sample point lies up to
1.08 um from a site, so it needs a few more. With the tag channel's two
islands removed (``make spare-spare-check-negative``) the check fails on
coverage alone, with 35,312 sites beyond 27 um and the farthest at 42.93 um.

Sign-off figures
----------------

Lines of the report::

  setup/func/SS | 0.055492 ns (at least 0), host_wr_addr[6] to u_ingress.slot_set[2][4]$_DFFE_PP_/D
  hold/func/FF  | 0.00874 ns (at least 0), u_egress_core.release_entry[2]$_DFFE_PP_/QN to u_directory.state[57][0]$_SDFFE_PP0P_/SI
  drop/VDD      | 0.91857 % (at most 2)
  drop/VSS      | 0.87457 % (at most 2)
  all           | 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
  control       | 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
  SIGNOFF PASS wcb_spare: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================================= ===================== =====================
figure                                    release 2.1 (so-19)   release 2.2 (so-26)
========================================= ===================== =====================
setup, worst at SS (func)                 +86.1 ps              +55.5 ps
hold, worst at FF                         +12.1 ps              +8.7 ps
static IR drop, VDD / VSS                 0.97% / 0.80%         0.92% / 0.87%
power on the workload (TT)                121.8 mW              122.4 mW
cells (final netlist)                     58,254                59,080
insertion, SS / FF (region table)         323.2 / 219.1 ps      313.5 / 212.4 ps
clk_core skew, SS / FF                    42.5 / 51.8 ps        52.9 / 56.8 ps
skew with clk_cfg, SS / FF                59.1 / 69.7 ps        52.9 / 63.3 ps
gated share of clk_core sinks             59.8%                 59.9%
SLVT share                                3.3%                  3.8%
line and branch coverage                  99.7% / 98.3%         99.7% / 98.3%
========================================= ===================== =====================

The region table at both corners is in ``doc/region_table_spare.rst``.

Setup is 30.6 ps below 2.1's, where the plan expected 2.1's figure within
the run-to-run spread. The worst path is of the same class, a host input
into an ingress slot register (``make margins``: host inputs +57.5 ps, every
other class +103 ps or more). In 2.1 the repair after the tree had sized
that end up (SDFHx3 behind an SLVT AO32); in 2.2 it ends on an SDFHx1
behind an RVT OAI22, and the end's setup time is 37.5 ps against 20.3 ps.
The islands take no site before legalization, so placement is 2.1's, and
the difference comes from the repair choices after the tree, which the 132
added clock sinks and the sites the islands hold change. The bar is met,
and no further attempt was made.

Own checks
----------

Every own check of so-26 passed but three. The scan shift and four-state
reset simulations stopped before simulating, because the netlist
simulation's chain trace counted the 132 spare flops as scan flops on no
chain. It now keeps them apart and fails if one is on a chain (69be44a);
run again on the same layout, all 16 chains shifted (SCAN PASS) and no
control output was unknown after reset (X CHECK PASS). The hand-off
read-back missed one model figure, as in 2.1: the model gives the hold
constraint of cfg_arvalid 6.3 ps (SS) and 3.2 ps (FF) above flat timing
against the read-back's 3 ps. It is listed in ``tb/pending``. The LEF pins
equalled the final DEF's (1,091 pins, 0 differences).

The others: the region table on so-26's parasitics (PASS), the routed
floorplan check (PASS, 53.5% starting utilization), SLVT share 3.8% and a
snoop hit's first beat in 5 core cycles, the margins, the picture, the age
bound bench (latest 64 and earliest 2 cycles, fence delay -1 to 31 cycles),
the refill and restart benches at 1.0526 ns, and the empty ECO on the
routed database, whose DEF is the final one but its first line. Run after
so-26 on the same layout: the routed netlist proved equal to the
synthesized one with the spares taken out, the spare check on the final
DEF (above), and ``make spare-outline-check``, which rebuilt 2.1 with the
release's DEF and found 2.2's hand-off LEF to be 2.1's abstract byte for
byte, with 1,091 pins, 1,145 shapes and 24 SRAMs in place.

Not run in so-26: the metal-only trial (so-27) and the release bars (the
release run).
