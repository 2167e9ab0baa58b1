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

Result
------

Run *heldout-1*: ``make heldout`` on commit d1d187c, the commit of the rule above. It copied each design's sources
again, found the four benches unchanged since the trial with seed 1 and did not build them again, removed the
trial's logs and ran seed 1 and seeds 7 to 56 for each design, 204 runs in 3 seconds on four threads, every one
ending in BENCH PASS, and printed the table below, which is copied here unchanged. No run was dropped or run
again. ``make heldout-table-bad`` then failed the script on each of its three cases, as it must.

No candidate is kept. Each meets conditions 1 and 3, and none meets condition 2: B's paired differences have a
mean of 0.073 GB/s with a standard error of 0.040 (1.8 standard errors), A's and C's 0.082 with 0.030 (2.7). B
raises 29 seeds, lowers 18 and leaves 3; A and C raise 29, lower 16 and leave 5. A and C give the same figure in
every seed, as they did in seeds 1 to 6. Since neither passes the rule, the timing choice between them, which the
rule makes only for a change that is to go on, was not made, and neither was laid out. No release 2.1 is made,
and the goal stays open for release 2.0 with this table.

Over the held-out seeds release 2.0 itself reads 37.97 GB/s on average, with 5 of 50 runs below 37.64, and those five
are also below its seed 1 (37.60), the figure that sign-off reads. The gains of the three changes, 0.07 to 0.08 GB/s on average,
are a third of the 0.23 GB/s that seeds 1 to 6 suggested.

::

   release-2.0: obj/hlt_tb +test=workload +cmd_pool=36 +data_pool=28 +period_ns=0.833
   b: obj/hlt_tb +test=workload +cmd_pool=37 +data_pool=29 +period_ns=0.833
   a: obj/hlt_tb +test=workload +cmd_pool=37 +data_pool=29 +period_ns=0.833
   c: obj/hlt_tb +test=workload +cmd_pool=37 +data_pool=29 +period_ns=0.833

   GB/s of the workload run at 100 ns; transfers of 1,650 slots in brackets; goal 37.64
   seed       release-2.0               b               a               c
      1      37.60 (1615)    37.65 (1617)    38.14 (1638)    38.14 (1638)   sign-off's seed, not held out
      7      38.30 (1645)    38.35 (1647)    38.07 (1635)    38.07 (1635)
      8      37.76 (1622)    37.79 (1623)    37.76 (1622)    37.76 (1622)
      9      38.07 (1635)    38.09 (1636)    38.14 (1638)    38.14 (1638)
     10      38.18 (1640)    38.16 (1639)    38.11 (1637)    38.11 (1637)
     11      38.35 (1647)    38.32 (1646)    38.30 (1645)    38.30 (1645)
     12      37.81 (1624)    38.16 (1639)    38.11 (1637)    38.11 (1637)
     13      37.46 (1609)    38.02 (1633)    37.93 (1629)    37.93 (1629)
     14      38.14 (1638)    38.30 (1645)    38.21 (1641)    38.21 (1641)
     15      38.04 (1634)    38.07 (1635)    37.90 (1628)    37.90 (1628)
     16      38.30 (1645)    38.23 (1642)    38.30 (1645)    38.30 (1645)
     17      38.02 (1633)    38.21 (1641)    38.18 (1640)    38.18 (1640)
     18      38.18 (1640)    38.35 (1647)    38.37 (1648)    38.37 (1648)
     19      37.86 (1626)    38.18 (1640)    37.55 (1613)    37.55 (1613)
     20      38.16 (1639)    38.04 (1634)    38.02 (1633)    38.02 (1633)
     21      38.00 (1632)    38.18 (1640)    38.16 (1639)    38.16 (1639)
     22      37.72 (1620)    37.44 (1608)    37.74 (1621)    37.74 (1621)
     23      37.67 (1618)    37.95 (1630)    38.00 (1632)    38.00 (1632)
     24      38.00 (1632)    38.25 (1643)    38.11 (1637)    38.11 (1637)
     25      38.00 (1632)    38.21 (1641)    38.18 (1640)    38.18 (1640)
     26      38.11 (1637)    37.65 (1617)    38.11 (1637)    38.11 (1637)
     27      37.83 (1625)    37.65 (1617)    37.88 (1627)    37.88 (1627)
     28      38.11 (1637)    37.97 (1631)    38.11 (1637)    38.11 (1637)
     29      38.21 (1641)    38.07 (1635)    38.23 (1642)    38.23 (1642)
     30      37.74 (1621)    38.09 (1636)    37.95 (1630)    37.95 (1630)
     31      38.14 (1638)    37.58 (1614)    38.16 (1639)    38.16 (1639)
     32      38.18 (1640)    37.90 (1628)    38.21 (1641)    38.21 (1641)
     33      38.11 (1637)    37.90 (1628)    38.04 (1634)    38.04 (1634)
     34      38.21 (1641)    38.11 (1637)    38.04 (1634)    38.04 (1634)
     35      38.16 (1639)    38.18 (1640)    38.07 (1635)    38.07 (1635)
     36      37.81 (1624)    37.90 (1628)    37.95 (1630)    37.95 (1630)
     37      38.07 (1635)    38.16 (1639)    38.16 (1639)    38.16 (1639)
     38      37.69 (1619)    37.51 (1611)    37.81 (1624)    37.81 (1624)
     39      38.16 (1639)    38.04 (1634)    38.00 (1632)    38.00 (1632)
     40      38.09 (1636)    38.14 (1638)    37.83 (1625)    37.83 (1625)
     41      38.09 (1636)    38.09 (1636)    38.04 (1634)    38.04 (1634)
     42      37.25 (1600)    38.16 (1639)    37.93 (1629)    37.93 (1629)
     43      37.76 (1622)    38.11 (1637)    38.02 (1633)    38.02 (1633)
     44      38.21 (1641)    38.23 (1642)    38.21 (1641)    38.21 (1641)
     45      38.18 (1640)    38.00 (1632)    38.09 (1636)    38.09 (1636)
     46      38.00 (1632)    38.00 (1632)    37.97 (1631)    37.97 (1631)
     47      37.79 (1623)    38.18 (1640)    38.21 (1641)    38.21 (1641)
     48      37.97 (1631)    37.90 (1628)    38.18 (1640)    38.18 (1640)
     49      37.58 (1614)    38.30 (1645)    37.90 (1628)    37.90 (1628)
     50      37.55 (1613)    38.23 (1642)    38.23 (1642)    38.23 (1642)
     51      38.04 (1634)    38.09 (1636)    38.16 (1639)    38.16 (1639)
     52      37.95 (1630)    37.72 (1620)    37.81 (1624)    37.81 (1624)
     53      38.14 (1638)    38.14 (1638)    38.11 (1637)    38.11 (1637)
     54      37.76 (1622)    37.83 (1625)    38.04 (1634)    38.04 (1634)
     55      37.53 (1612)    37.76 (1622)    37.86 (1626)    37.86 (1626)
     56      37.95 (1630)    38.16 (1639)    38.02 (1633)    38.02 (1633)

   held-out seeds 7 to 56 (50 runs a design)
   design            mean  std err  lowest  below goal
   release-2.0     37.968    0.034   37.25           5
   b               38.041    0.031   37.44           3
   a               38.049    0.023   37.55           1
   c               38.049    0.023   37.55           1

   paired differences against release-2.0 over the held-out seeds, and the keep rule:
     1. seed 1 meets the goal; 2. mean difference at least 3 standard errors above zero;
     3. own mean less 2 standard errors at least the goal
   design         mean diff  std err  diff/err  seed 1  mean-2se   1   2   3  verdict
   b                  0.073    0.040       1.8   37.65    37.979 yes  no yes  not kept
   a                  0.082    0.030       2.7   38.14    38.003 yes  no yes  not kept
   c                  0.082    0.030       2.7   38.14    38.003 yes  no yes  not kept

Not run
-------

* The sensitivity table at 98 to 102 ns, which the rule asks for release 2.0 and the kept change: no change was
  kept.
* The placement trials of A and C, which choose between them only for a change that goes on: neither passed.
* Any implementation, sign-off or release of a change: no release 2.1 was made.
* Seeds other than 1 and 7 to 56, and round trips other than 100 ns, in the judgement.
