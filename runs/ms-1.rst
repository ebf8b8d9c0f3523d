ms-1: make signoff as one command
=================================

``make signoff`` ran from 17:54 to 18:33 on commit d6a1dcc, with every layout
stage and view up to date from pnr-9. It rebuilt the bench, ran the whole
sign-off command and then the project's own checks, and ended
``signoff: every step passed``::

  SIGNOFF PASS wcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       19 of 19 items passed
  SCAN PASS
  X CHECK PASS
  clock_table: PASS
  check_floorplan: PASS
  final_figures: PASS

Against so-3, the record check now compared the run's main figures with
``runs/signoff.csv`` and found them within 2%. The figures are those of so-3
and pnr-9.
