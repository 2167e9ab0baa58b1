Held-out judgement of the grade's credit-loop changes
=====================================================

Changes B, A and C of the grade's credit loop (run record *Credit loop of the 1.2 GHz grade*, "Attempts") are
judged again by the restated keep rule (*Specification of the host-link terminator*, "Keep rule, restated"). The
goal, its figure and the locked bench are unchanged: sign-off reads the workload run at seed 1 and 100 ns and
needs 37.64 GB/s.

Rule, committed before the first held-out run
---------------------------------------------

Designs and pools:

* release 2.0: the grade's sources with the pools bench patch, at 36 command and 28 data credits;
* B: the grant of 37 and 29 (``grade/hlt_1200_pools``), at 37 and 29;
* A: B with the returning credit in the flit being built (``grade/diag/attempts/credit_in_header.patch``), at 37
  and 29;
* C: B with the credit pulse in the cycle of the take (``grade/diag/attempts/credit_at_take.patch``), at 37 and 29.

Seeds: 7 to 56 at 100 ns (120 cycles at 833 ps), 50 runs a design, none run by any design before. Seed 1, the
figure that sign-off reads, is run beside them and is not part of the held-out set.

Bench: the sign-off bench itself, the locked bench with the grade's bench patch and the pools bench patch,
without the diagnostic patch. ``make heldout`` (``grade/heldout/heldout.mk``) copies each design's sources into
``build/heldout/NAME``, builds the bench in Verilator and runs ``+test=workload +seed=N`` with the design's
``+cmd_pool`` and ``+data_pool`` at the clock of its design description. Each log starts with the run's command
line.

Table: ``grade/heldout/heldout_table.py`` prints every run, each design's mean, lowest and count below 37.64 over
the held-out seeds, and for B, A and C the mean and standard error of the 50 paired differences against release
2.0 (same seed), with the three conditions below. It fails on a missing run, a figure that does not parse, a run
without BENCH PASS and runs of one design with different options. ``make heldout-table-bad`` makes each of the
first three on a copy of B's logs and needs the script to fail on each.

A candidate is kept when all three hold:

1. its seed 1 at 100 ns meets 37.64 GB/s;
2. the mean of its 50 paired differences against release 2.0 is above zero by at least three standard errors of
   that mean;
3. its own mean over the 50 seeds, less two standard errors, is at least 37.64 GB/s.

Every run is reported and none is dropped or run again. A candidate with a failing run is rejected. The count of
runs below 37.64 is reported and not judged. B is judged first and, if kept, is the change released; A and C are
run on the same seeds and reported. If B fails, A and C are laid out through placement on the grade's settings
and the one with more setup slack at SS and hold slack at FF on its changed paths goes on.

Sensitivity, no part of the decision: seeds 7 to 16 at 98 to 102 ns for release 2.0 and the kept change, with
the diagnostic patch and ``grade/diag/attempts/round_trip_option.patch``, by ``make diag-grade``.

Before this section was committed, the make rule was tried with seed 1 alone, to build the four benches; no
held-out seed had been run.
