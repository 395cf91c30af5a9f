R02: first runs of the top-level bench
======================================

The bench, written from the interface specification, ran on the first
complete RTL (R = 16) in Verilator and in the simulator.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - 11 runs (Verilator)
     - 9 pass
     - 11 pass (sign-off bench check, R = 12)
   * - ``cap_reset``
     - FAIL: page aborted with ``gap`` after a capture reset with nothing lost
     - PASS
   * - ``both_resets``
     - FAIL at 0.471 ns: design assertions on a random start state
     - PASS

``cap_reset`` failed because the capture FIFO writes a gap marker after every
reset of its write side, while the first interface specification wrote one
only after a loss::

  got  5012007100025000 status g2 page 2 N 3 S 0 compared 226 waited 4 flags 10100 dropped 0

Whether a FIFO held words when it was reset can't be seen across the two
clocks without a register that survives the reset, and that register would be
unknown from a four-state start. The specification now says that every reset
of the write side leaves a marker (written on its own, ahead of the first word
taken after the reset), and that the tester resyncs after every reset.

``both_resets`` starts from Verilator's random state. The partitions' reset
register is random for the first two edges, so assertions evaluated random
state. The bench now holds the design's assertions off until 20 core cycles
after the power-up reset's release, and the RTL's assertions are written to
tolerate an unknown reset. A copy of the RTL with the parity bound cut to 60
cycles still fails ``random`` at 251 ns, so later assertions are live.
