Fourth sign-off: the calibrated flow, SIGNOFF PASS
==================================================

The stages were rebuilt in the project's checkout from commit bd9fc38, which adds the wire calibration and the stage margins of the *stage-correlation* run to the flow of the third sign-off. The whole sign-off ran with ``--record``, and the project's own checks after it. Every check of the command passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  crossings    5 of 5 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD: 2.7656 % (at most 3), 19.4 mV at u_cmd.u_tag_map.u_ram.u_macro (17.425, 74.112)
           drop/VSS: 2.7324 % (at most 3), 19.1 mV at u_cmd.u_tag_map.u_ram.u_macro (17.425, 73.728)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_dram_gbps=34.88 synth_cells=35045 die_area_um2=43161 cell_area_um2=8190.3
            power_mw=110.89 setup_slack_ns=0.015342 hold_slack_ns=0.006909
   SIGNOFF PASS hlt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks all passed:

.. code-block:: text

   PASS scan_shift: every chain shifts with its length and inversions, 10814 of 10814 scan flops in 17 chains
   PASS slvt_share: 0.0% SLVT (0 SLVT, 7019 LVT, 46759 RVT of 53778 cells without fill and taps)
   PASS rc_correlation: R and C of M2, M3, M4, M5, M6, M7 within 5.0% (56317 routed nets)
   PASS stage_margins: place, cts, groute margins within 8% of 909 ps, predicted slack less margin
        optimistic by at most 15 ps at 95% of the endpoints
   PASS scan_enable: scan_en reaches 10847 scan enables, the widest net of its tree has 33 pins

.. list-table::
   :header-rows: 1

   * - Figure
     - Third sign-off (52f0135)
     - Fourth sign-off (bd9fc38)
   * - Setup WNS, func at SS
     - +5.2 ps
     - +15.3 ps
   * - Hold WNS, func at FF
     - +4.5 ps
     - +6.9 ps
   * - Hold WNS, func at SS
     - +0.8 ps
     - +19.1 ps
   * - Placed cells (no fill or taps)
     - 48,506
     - 53,778
   * - Standard-cell area
     - 7,771 um2
     - 8,190 um2
   * - Drop, VDD and VSS
     - 2.76%, 2.73%
     - 2.77%, 2.73%
   * - Own checks failing
     - scan enable tree, RC correlation, stage margins
     - none

The gain in timing and correlation was paid for in hold buffers: the placement stage now repairs hold on the PHY input paths against an estimate of the tree, which added about 5,100 buffers. The four-state check in this run sent its read before the init guard had run out, so the read was dropped and the controller port's data path was not exercised; the check was corrected afterwards (commit 717bfff) and now sees the read at the controller. The figures of ``runs/signoff.csv`` come from this run.
