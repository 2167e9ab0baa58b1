Layout after the link-restart change
====================================

The host's restart of the link (*Design review*, S3) added four flip-flops and their gates to the frozen RTL (commit 46ad326). Synthesis gave 35,018 cells with 10,818 flip-flops, against 35,056 and 10,814 at the freeze. Four layout runs followed, each from the stage that changed, with the flow's own timing after extraction:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS, extracted
     - Hold WNS
     - Own checks on the routed layout
   * - 1
     - RTL change alone
     - +4.2 ps
     - +4.9 ps
     - not run (outline moved, see below)
   * - 2
     - outline fixed at the freeze
     - +19.7 ps
     - +5.3 ps
     - RC correlation, scan enable tree and four-state check fail
   * - 3
     - scan_en buffers kept after design repair
     - +19.0 ps
     - +5.2 ps
     - scan enable tree still fails (47 pins)
   * - 4
     - scan_en buffers kept at the end of placement
     - +21.3 ps
     - +10.1 ps
     - all pass

Outline. The floorplan stage sized the core from each netlist, so the changed netlist moved the core from 287.388 to 287.334 um wide. The outline is fixed at the freeze, so the stage now builds the frozen outline and fails when utilization leaves 52% by more than 0.25 points. The new netlist fills it to 52.01%.

Scan enable tree. The final floorplan check failed on the second run with ``a net of the scan_en tree has 56 pins``, against a fanout limit of 32. The check passed after placement and failed from the tree stage on. Setup repair after the tree removed 212 buffers. With the tree's buffers marked as fixed the widest net keeps its 33 pins, so buffers of the scan_en tree were among those removed. ``scan_en`` is held at 0 in the functional constraints, so nothing in the functional timing keeps them. Marking the tree's buffers as fixed after design repair (run 3) missed the rebuffers that setup repair at placement adds to the tree, so the tree's buffers are now marked at the end of the placement stage (552 buffers), and the widest net of the tree stays at 33 pins through detailed routing.

RC correlation. On the second run M6 capacitance read -5.6% against extraction, over the 5% limit; on the fourth it read -2.6%, with every layer within 2.6%. The calibrated values in ``flow/rc_layers.tcl`` were not regenerated. M6 carries about 82 mm of wire in either run, so the difference comes from how densely the neighbours of M6 wires run in each routing, and the margin to the limit is small.

.. code-block:: text

   M6          81749     11.880     11.880   +0.0%     0.1769     0.1816   -2.6%
   PASS rc_correlation: R and C of M2, M3, M4, M5, M6, M7 within 5.0% (56906 routed nets ...)

Four-state check. Its stimulus brought the link up with an init flit whose up flag was 0, which is now a request that the block drops while it is down, so the read never reached the controller port. It now sends an answer.

The fourth run's layout went to the sign-off (run *signoff-6*).
