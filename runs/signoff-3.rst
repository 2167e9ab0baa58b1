Third sign-off: make signoff from a clean checkout
=================================================

``make signoff`` was run in a fresh clone of commit 52f0135, with an empty build folder and no lock folder beside it, so that every stage from the technology set-up to the hand-off views was rebuilt from committed files. The layout stages took about four minutes and the sign-off command 35 minutes. Every check of the command passed but the run record, which had no first row:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  crossings    5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for hlt: run once with --record, and commit it
   figures: bench_dram_gbps=34.88 synth_cells=35045 die_area_um2=43161 core_area_um2=41280
            power_mw=110.31 setup_slack_ns=0.005232 hold_slack_ns=0.000799
   SIGNOFF FAIL hlt (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The layout equalled that of the second sign-off run, figure for figure, so the flow repeats exactly from a clean checkout. The crossings check passed with the three entries of the register crossing, and the mutation check with one survivor (the staging ring order, see *Verification of the host-link terminator*).

The project's own checks passed scan shift (17 chains, 10,814 flops), the four-state reset check and the SLVT share (0%), and failed three:

.. code-block:: text

   FAIL scan_enable: a net of the scan_en tree has 48 pins
   FAIL rc_correlation: M2 resistance +55.6%, ..., M7 capacitance -19.7%
   FAIL stage_margins: place optimistic by over 15 ps at 750 of 1000 endpoints, cts optimistic by over 15 ps
        at 84 of 1000 endpoints, groute cannot be judged: 70 sign-off endpoints are not in build/hlt/groute/endpoint_slack.txt

The wire calibration and stage margins of the next commits (run *stage-correlation*) address the last two. The fourth run takes the layout of those commits through the whole sign-off with ``--record``.
