Macro clocks in the clock tree
==============================

The first clock tree took the eleven SRAM clock pins off the clock net before the tree was built and hung
each on the nearest leaf of the register tree afterwards, as the plan for the macro clocks had it. Most
registers beside the macros are behind clock gates, so the nearest ungated leaf lay up to 157 um away, and
eight macros shared one leaf net. The macros were clocked 560 ps after the registers that feed them:

.. code-block:: text

   Clock clk
    897.88 source latency u_rob.g_macro[3].u_sram.u_macro/clk ^
   -286.38 target latency u_rob.rsp_data[488]$_DFF_P_/CLK ^

Hanging each macro behind a buffer of its own on the branch one level above the leaves brought the macros
to 40 to 90 ps after the registers' mean, still late, because the branches near the macro band are few.
The tree builder itself, given the macro clock pins as ordinary sinks, balanced them with the registers:
their mid arrivals at the slow corner were 337 to 344 ps against a register mean of 334 ps. The macros
therefore stay on the clock net while the tree is built, and the stage reports their arrivals against the
mean in ``macro_clock.rpt``.

.. list-table:: After the tree, before repair, at the fast corner for hold
   :header-rows: 1

   * - Macro clock pins
     - Macro arrival against the mean
     - Hold WNS
     - Hold TNS
     - Hold buffers after repair
   * - Nearest ungated leaf
     - +560 ps
     - -519 ps
     - -372 ns
     - 9,340 (repair stopped at its buffer limit)
   * - Own buffer on a branch
     - +40 to +90 ps
     - -81 ps
     - -65 ns
     - not repaired
   * - Sinks of the tree
     - +3 to +10 ps
     - -49 ps
     - -21.5 ns
     - 5,717

These runs used the placed database of the synthesized netlist of the time, with the stage scripts before
their first commit. Only the clock-tree stage was run for the first two cases.
