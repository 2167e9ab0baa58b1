Staging read order: the last surviving mutant
=============================================

The sign-off mutation check, run with ``--only design,bench,mutants`` on commit 11649e1, caught 29 of the 30 mutants drawn over all modules and 20 of 20 in control logic. One mutant survived, as in every earlier sign-off:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 153 s
           note: survivor 8 (all): rtl/hlt_rx_stage.sv:102: 'cmd_grant | data_grant' inverted, in the logic of u_rx_stage.last_read_cmd

With its enable inverted, the register that holds the ring read last is written only in cycles without a read, and then with 0, so it keeps its reset value and every tie between two registers 4 in the same state goes to the command ring. The staging run held its rounds only to a bound that every order meets. Commit 11649e1 fixed the order in the specification (*Specification of the host-link terminator*, "Staging reads"), so the bench can now time it.

The reference model gained the order of staging reads, applied cycle by cycle to the arrivals at staging and to the flits that the command layer takes from each register 4. The staging run gained a read-order phase (commit d9dd8c2). With the controller port closed, the host sends 16 command flits of one read each, waits 8 cycles, in which only the command ring can be read, and then sends 8 data flits with seven lines ahead of their writes. The credits returned show how many flits the command layer took (3 command and 2 data flits with seed 1), so both rings still hold flits with both registers 4 full. In the first cycle after the last arrival both rings ask, and the data ring must be read because the command ring was read last. From then on the reads alternate. When the port opens, every command flit is taken as soon as it is in register 4, so each read from the command ring must reach the controller pins five cycles after its staging read. On the design all 12 such reads met their cycle, in Verilator with seeds 1 to 11 and in the simulator with seed 1.

A copy of the RTL with the mutation applied, kept outside the repository, fails the staging run in Verilator and in the simulator with the same lines. Every read from the command ring arrives one cycle late:

.. code-block:: text

   read order: 16 command and 8 data flits arrived, the command layer took 3 and 2 with its port closed
   read order: both rings ask in cycle 3344, 1 after the last arrival, and the data ring is read
   ERROR 3174228 ns cycle 3492: read of command flit 5 reached the controller in cycle 3409, expected 3408 from the command ring's read in cycle 3403
   ERROR 3174228 ns cycle 3492: read of command flit 6 reached the controller in cycle 3411, expected 3410 from the command ring's read in cycle 3405
   ...
   ERROR 3174228 ns cycle 3492: read of command flit 16 reached the controller in cycle 3431, expected 3430 from the command ring's read in cycle 3425
   read order: port open from cycle 3404, 12 flits read from the command ring, 12 of their commands checked
   BENCH FAIL staging: 12 errors

The mutant run of the staging read-order check, with ``--only design,bench,coverage,mutants`` on commit d9dd8c2, then caught the mutant in the staging run:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 92 s
   PASS  coverage     3 of 3 items passed, 101 s
   PASS  mutants      2 of 2 items passed, 163 s
   mutants all pass 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
   mutants control pass 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Mutants caught, all modules
     - 29 of 30
     - 30 of 30
   * - Mutants caught, control logic
     - 20 of 20
     - 20 of 20
   * - Line coverage
     - 99.6% (run *signoff-7*)
     - 99.56%
   * - Branch coverage
     - 98.4% (run *signoff-7*)
     - 98.38%
   * - Cycles of the staging run
     - 6,528
     - 6,946
   * - Bench time in sign-off, twelve runs in Verilator
     - 1.80 s
     - 1.54 s

The bench times depend on the machine's load. In the simulator the twelve runs took 6.8 s, the staging run 0.40 s of it.

The phase times one case of the order, two full registers 4 after a read of the command ring. The rule that an empty register 4 is read first, two empty registers 4, the command ring first after a reset, and the cycle of a write whose line comes from the data ring are not timed. Whether a flit that reaches an empty ring in the cycle in which its register 4 is emptied takes the port is not plain from the specification and was not checked. The phase does not depend on it, because only the command ring asks while its data flits bypass.
