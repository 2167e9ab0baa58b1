Second sign-off: hold repair on extracted wires, denser bump rows
=================================================================

The stages were rebuilt from the RTL of 56a8bd2 (35,045 synthesized cells) with the repair on extracted
wires in the detailed-route stage, and the supply bumps of each rail in rows 21.6 um apart. Every timing
and layout check passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   figures: setup_slack_ns=0.005232 hold_slack_ns=0.000799 power_mw=110.31 ir_drop_pct=2.76
            clock_skew_ns=0.0232 port_skew_ns=0.0137 clock_latency_ns=0.310 placed_cells=48506
   SIGNOFF FAIL hlt (not signed off): 26 passed; failed: mutants, crossings, record

The worst hold path at SS is a PHY input, with 0.8 ps to spare. The flow's own timing read +10.3 ps there,
because the flow times both corners in one session and picks the reference register of the port budgets
over both, where sign-off picks it at each corner alone. At FF and for setup the flow lay within 1.1 ps of
sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, after extraction
     - Sign-off
   * - Setup WNS at SS
     - +6.1 ps
     - +5.2 ps
   * - Hold WNS at SS
     - +10.3 ps
     - +0.8 ps
   * - Hold WNS at FF
     - +3.4 ps
     - +4.5 ps
   * - Drop on VDD, VSS
     - not computed
     - 2.76%, 2.73%

The three failures lie outside the layout. The mutant check found the workload test failing on the RTL as
Yosys reads it ("sequenced flit sent while the link is down"), though the same test passed in the bench
check of this run. The ring crossings have no entry in the sign-off configuration, and the run record has
no first row.
