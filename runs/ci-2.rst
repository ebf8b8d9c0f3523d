ci-2: first whole CI run
========================

``make ci`` ran on the RTL at 96 entries once the snoop wait and the earlier
ingress free had brought the stride runs to one line every two cycles. Every
step passed but the equivalence of the placed netlist::

  ci: signoff lock, design and bench: passed in 123 s
  ci: flow through global placement: passed in 58 s
  ci: equivalence of the placed netlist: FAILED (exit 2) after 866 s
  ci: early sign-off on the placed layout: passed in 166 s
  ci: floorplan and scan targets: passed in 3 s
  ci: floorplan check fails on a bad input: passed in 3 s

The check compared the placed netlist, with scan flops swapped in and
repair buffers added, straight with the RTL, and ended::

  Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The synthesized netlist keeps every register of the RTL under its name and
polarity, and the layout only swaps flops for their scan twins and adds
buffers, so the proof was split in two. The synthesized netlist is proved
equal to the RTL as before (16 s), and the placed netlist equal to the
synthesized one register by register::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register,
  assuming inputs held at constants: scan_en=0; ... instances dropped: 0 in the golden, 6837 in the candidate

That took 4 s. With one NAND2x1 of the placed netlist changed to an AND2x2
the same check answers NOT-EQUIVALENT, so it does not pass a wrong netlist.

The mutation run mut-1 left nine survivors, which are getting sharper tests
in the bench.
